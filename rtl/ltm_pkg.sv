// Concarneau-LTM shared types
package ltm_pkg;

  // pixel latency, input port to output port
  localparam int unsigned LATENCY = 8;

  localparam int unsigned GRID_ROWS_MAX = 32;

  // settings as written in the configuration domain
  typedef struct packed {
    logic              freeze;
    logic              enable;
    logic [12:0]       width;
    logic [12:0]       height;
    logic [7:0]        block_w;
    logic [7:0]        block_h;
    logic [2:0]        passes_m1;
    logic [8:0]        smooth;
    logic [8:0]        temporal;
    logic [15:0]       margin;
    logic [32:0][15:0] tone;
    logic [16:0][8:0]  strength;
  } settings_t;

  // geometry derived in the core after each copy
  typedef struct packed {
    logic              valid;
    logic [5:0]        cols;
    logic [5:0]        rows;
    logic [7:0]        last_w;
    logic [7:0]        last_h;
    logic [15:0]       hstep;
    logic [15:0]       hstart;
    logic [15:0]       vstep;
    logic [15:0]       vstart;
    // index {last row, last column}
    logic [3:0][40:0]  recip;
  } geom_t;

endpackage
