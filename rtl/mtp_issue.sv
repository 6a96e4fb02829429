// Decode and operand pipeline from P3 to the issue register. A hit at P3 is
// decoded into the P4 register; the bank of the stream's group reads the rs1
// row at P4 and the rs2 row at P5, and each operand comes back one cycle after
// its read, from the row or from the bank's write queue. The instruction with
// both operands is loaded into the shared iss_ register at the end of P6 and
// reaches the tiles during P7.
module mtp_issue (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  // P3
  input  logic              p3_valid,
  input  logic [6:0]        p3_stream,
  input  logic [29:0]       p3_pc,
  input  logic              p3_hit,
  input  logic [63:0]       p3_instruction,
  output logic              p3_multiply,
  // bank count returns at P4
  output logic [7:0]        result_return,
  // bank reads and operand lookups
  output logic              p4_valid,
  output logic [8:0]        p4_key,
  output logic              p5_valid,
  output logic [8:0]        p5_key,
  input  logic [7:0][63:0]  bank_operand,
  // issue register
  output logic [7:0]        iss_valid,
  output logic [3:0]        iss_entry,
  output logic [5:0]        iss_op,
  output logic [4:0]        iss_rd,
  output logic              iss_wait,
  output logic [31:0]       iss_imm,
  output logic [29:0]       iss_pc,
  output logic [63:0]       iss_a,
  output logic [63:0]       iss_b,
  output logic              issued,
  output logic              issued_multiply
);

  import mtp_pkg::*;

  logic p4_pick;
  logic [6:0] p4_stream;
  logic [5:0] p4_op;
  logic [4:0] p4_rd;
  logic [4:0] p4_rs1;
  logic [4:0] p4_rs2;
  logic p4_wait;
  logic [31:0] p4_imm;
  logic [29:0] p4_pc;

  logic [6:0] p5_stream;
  logic [5:0] p5_op;
  logic [4:0] p5_rd;
  logic [4:0] p5_rs2;
  logic p5_wait;
  logic [31:0] p5_imm;
  logic [29:0] p5_pc;

  logic p6_valid;
  logic [6:0] p6_stream;
  logic [5:0] p6_op;
  logic [4:0] p6_rd;
  logic p6_wait;
  logic [31:0] p6_imm;
  logic [29:0] p6_pc;
  logic [63:0] p6_a;

  logic p4_clock;
  logic p5_clock;
  logic p6_clock;
  logic iss_clock;

  logic [9:0] unused_instruction;

  assign p3_multiply = is_multiply(p3_instruction[OP_MSB:OP_LSB]);
  assign unused_instruction = p3_instruction[41:32];

  // valid bits; P4 also keeps picks cancelled by a miss for the count return
  always_ff @(posedge clk) begin
    if (rst) begin
      p4_pick <= 1'b0;
      p4_valid <= 1'b0;
      p5_valid <= 1'b0;
      p6_valid <= 1'b0;
      iss_valid <= '0;
    end else begin
      p4_pick <= p3_valid;
      p4_valid <= p3_valid & p3_hit;
      p5_valid <= p4_valid;
      p6_valid <= p5_valid;
      for (int g = 0; g < 8; g++) begin
        iss_valid[g] <= p6_valid & (p6_stream[2:0] == 3'(g));
      end
    end
  end

  // P4: decoded fields
  mtp_clock_gate u_p4_gate (
    .clk(clk),
    .enable(p3_valid),
    .test_enable(scan_en),
    .gclk(p4_clock)
  );

  always_ff @(posedge p4_clock) begin
    p4_stream <= p3_stream;
    p4_op <= p3_instruction[OP_MSB:OP_LSB];
    p4_rd <= p3_instruction[RD_MSB:RD_LSB];
    p4_rs1 <= p3_instruction[RS1_MSB:RS1_LSB];
    p4_rs2 <= p3_instruction[RS2_MSB:RS2_LSB];
    p4_wait <= p3_instruction[WAIT_BIT];
    p4_imm <= p3_instruction[31:0];
    p4_pc <= p3_pc;
  end

  // a pick that was cancelled or writes no result gives its reservation back
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      result_return[g] = p4_pick & (p4_stream[2:0] == 3'(g)) & ~(p4_valid & writes_result(p4_op));
    end
  end

  assign p4_key = {p4_stream[6:3], p4_rs1};

  // P5
  mtp_clock_gate u_p5_gate (
    .clk(clk),
    .enable(p4_valid),
    .test_enable(scan_en),
    .gclk(p5_clock)
  );

  always_ff @(posedge p5_clock) begin
    p5_stream <= p4_stream;
    p5_op <= p4_op;
    p5_rd <= p4_rd;
    p5_rs2 <= p4_rs2;
    p5_wait <= p4_wait;
    p5_imm <= p4_imm;
    p5_pc <= p4_pc;
  end

  assign p5_key = {p5_stream[6:3], p5_rs2};

  // P6: rs1 operand from the bank at P5
  mtp_clock_gate u_p6_gate (
    .clk(clk),
    .enable(p5_valid),
    .test_enable(scan_en),
    .gclk(p6_clock)
  );

  always_ff @(posedge p6_clock) begin
    p6_stream <= p5_stream;
    p6_op <= p5_op;
    p6_rd <= p5_rd;
    p6_wait <= p5_wait;
    p6_imm <= p5_imm;
    p6_pc <= p5_pc;
    p6_a <= bank_operand[p5_stream[2:0]];
  end

  // issue register: rs2 operand from the bank at P6
  mtp_clock_gate u_iss_gate (
    .clk(clk),
    .enable(p6_valid),
    .test_enable(scan_en),
    .gclk(iss_clock)
  );

  always_ff @(posedge iss_clock) begin
    iss_entry <= p6_stream[6:3];
    iss_op <= p6_op;
    iss_rd <= p6_rd;
    iss_wait <= p6_wait;
    iss_imm <= p6_imm;
    iss_pc <= p6_pc;
    iss_a <= p6_a;
    iss_b <= bank_operand[p6_stream[2:0]];
  end

  assign issued = |iss_valid;
  assign issued_multiply = issued & is_multiply(iss_op);

endmodule
