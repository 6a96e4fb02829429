// Reset synchronizer. Assertion and release both pass two flops, so every
// register of the domain enters and leaves reset on the same edge. In
// test_mode the pin drives the reset directly.
module mtp_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic meta_n;
  logic sync_n;

  always_ff @(posedge clk) begin
    meta_n <= rst_n_pin;
    sync_n <= meta_n;
  end

  assign rst = test_mode ? ~rst_n_pin : ~sync_n;

endmodule
