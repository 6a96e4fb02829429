// Behavioral model of the kit macro fakeram7_64x21 for simulation.
// A read returns the old contents; rd_out holds between accesses.
module fakeram7_64x21 (
  output reg [20:0] rd_out,
  input      [5:0] addr_in,
  input            we_in,
  input      [20:0] wd_in,
  input            clk,
  input            ce_in
);

  reg [20:0] mem [0:63];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
