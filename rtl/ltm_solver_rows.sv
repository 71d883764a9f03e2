// Solver row buffers
module ltm_solver_rows #(
  parameter int unsigned GRID_COLS = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        shift,
  input  logic [2:0]  words_m1,
  input  logic [15:0] insert,
  output logic [15:0] centre,
  output logic [15:0] north_next,
  output logic [15:0] centre_next,
  output logic [15:0] east_next
);

  localparam int unsigned WPR = (GRID_COLS + 7) / 8;

  // Both rows are shift registers that move one column per step. A row
  // enters at the top of the last word in use, so that after one row of
  // steps it sits in entries 0 to cols-1 whatever the grid width.
  logic [15:0] above_head [WPR];
  logic [15:0] middle_head [WPR];

  for (genvar k = 0; k < WPR; k++) begin : g_word
    logic             group_clk;
    logic             group_enable;
    logic [7:0][15:0] above;
    logic [7:0][15:0] middle;
    logic [15:0]      above_top;
    logic [15:0]      middle_top;

    // gate the words past the grid width
    if (k == 0) begin : g_first
      assign group_enable = shift;
    end else begin : g_next
      assign group_enable = shift && (3'(k) <= words_m1);
    end

    ltm_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    // take the new column at the tail, else the next word's head
    if (k == WPR - 1) begin : g_top
      assign above_top = middle_head[0];
      assign middle_top = insert;
    end else begin : g_inner
      assign above_top = (words_m1 == 3'(k)) ? middle_head[0] : above_head[k + 1];
      assign middle_top = (words_m1 == 3'(k)) ? insert : middle_head[k + 1];
    end

    always_ff @(posedge group_clk) begin
      above  <= {above_top, above[7:1]};
      middle <= {middle_top, middle[7:1]};
    end

    assign above_head[k] = above[0];
    assign middle_head[k] = middle[0];

    // Give the taps of the step after the next shift, in which the centre
    // becomes the west neighbour and every other tap moves one entry down.
    if (k == 0) begin : g_taps
      assign north_next = above[1];
      assign centre_next = middle[1];
      assign east_next = middle[2];
    end
  end

  assign centre = middle_head[0];

endmodule
