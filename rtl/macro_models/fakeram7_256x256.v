// Behavioural model of fakeram7_256x256, with the pin names of its LEF
module fakeram7_256x256 (
  input              clk,
  input              ce_in,
  input              we_in,
  input  [7:0]       addr_in,
  input  [255:0]     wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] mem [0:255];

  // Write the whole word. The read port returns the old word on a write
  // cycle and, like the kit's view, is unknown after a cycle without ce_in.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
