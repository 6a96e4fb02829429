// Barrel shifter for SLL, SRL and SRA
module mtp_tile_shift (
  input  logic [63:0] value,
  input  logic [5:0]  amount,
  input  logic        left,
  input  logic        arithmetic,
  output logic [63:0] result
);

  logic [63:0]        value_reversed;
  logic [63:0]        operand;
  logic signed [64:0] extended;
  logic [64:0]        shifted;
  logic [63:0]        shifted_reversed;

  // a left shift is a right shift of the bit-reversed value
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      value_reversed[i] = value[63 - i];
    end
  end

  assign operand = left ? value_reversed : value;
  assign extended = {arithmetic && value[63], operand};
  assign shifted = extended >>> amount;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      shifted_reversed[i] = shifted[63 - i];
    end
  end

  assign result = left ? shifted_reversed : shifted[63:0];

endmodule
