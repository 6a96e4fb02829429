// ALU for the register and immediate forms, and the branch compare
module mtp_tile_alu (
  input  logic [3:0]  operation,
  input  logic [63:0] a,
  input  logic [63:0] b,
  input  logic [63:0] operand,
  output logic [63:0] result,
  output logic        taken
);

  logic [63:0] sum;
  logic [63:0] difference;
  logic        no_borrow;
  logic        less_signed;
  logic        less_unsigned;
  logic        branch_equal;
  logic        branch_less_signed;
  logic        branch_less_unsigned;

  // Add and subtract have their own adders, and branches their own compare
  // on the register operands, so no opcode decode sits ahead of a carry chain.
  assign sum = a + operand;
  assign {no_borrow, difference} = {1'b0, a} + {1'b0, ~operand} + 65'd1;
  assign less_unsigned = !no_borrow;
  assign less_signed = (a[63] != operand[63]) ? a[63] : less_unsigned;

  // result by the low opcode bits
  always_comb begin
    case (operation)
      4'h1: result = sum;
      4'h2: result = difference;
      4'h3: result = a & operand;
      4'h4: result = a | operand;
      4'h5: result = a ^ operand;
      4'h6: result = {63'b0, less_signed};
      4'h7: result = {63'b0, less_unsigned};
      default: result = 64'b0;
    endcase
  end

  // branch compare, signed and unsigned agree when the signs do
  assign branch_equal = a == b;
  assign branch_less_unsigned = a < b;
  assign branch_less_signed = (a[63] != b[63]) ? a[63] : branch_less_unsigned;

  // bit 0 inverts the condition
  always_comb begin
    case (operation[2:1])
      2'b00: taken = branch_equal ^ operation[0];
      2'b01: taken = branch_less_signed ^ operation[0];
      2'b10: taken = branch_less_unsigned ^ operation[0];
      default: taken = 1'b0;
    endcase
  end

endmodule
