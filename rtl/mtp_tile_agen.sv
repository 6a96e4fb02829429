// Address generation for memory references and the JALR target
module mtp_tile_agen (
  input  logic [47:0] base,
  input  logic [31:0] offset,
  output logic [47:0] address,
  output logic [29:0] jump_target
);

  logic [47:0] sum;

  assign sum = base + {{16{offset[31]}}, offset};

  // word address of the reference, byte offset forced to zero
  assign address = {sum[47:3], 3'b000};
  assign jump_target = sum[29:0];

endmodule
