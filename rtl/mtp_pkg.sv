// Shared sizes, instruction fields and opcodes
package mtp_pkg;

  // streams and groups
  localparam int STREAMS = 128;
  localparam int GROUPS = 8;
  localparam int ENTRIES = 16;

  // addresses and tags
  localparam int PC_BITS = 30;
  localparam int ADDR_BITS = 48;
  localparam int TAG_BITS = 12;
  localparam int TILE_TAG_BITS = 7;
  localparam int SLOTS = 8;

  // scan chains at the top: 4 per tile, then the core's own, then one for aclk
  localparam int TILE_CHAINS = 4;
  localparam int TOP_CLK_CHAINS = 8;
  localparam int SCAN_CHAINS = GROUPS * TILE_CHAINS + TOP_CLK_CHAINS + 1;

  // multiplier bits retired per cycle: the tile's default, which the spine's
  // bank-busy rule follows; set by the first synthesis to bring the tile
  // nearest its planned size
  localparam int MUL_STEP = 8;

  // flow control between spine and tiles
  localparam int MREQ_CREDITS = 2;
  localparam int RSP_FIFO_DEPTH = 4;
  localparam int REQ_QUEUE_DEPTH = 8;
  localparam int WRITE_QUEUE_DEPTH = 8;

  // instruction word fields
  localparam int OP_MSB = 63;
  localparam int OP_LSB = 58;
  localparam int RD_MSB = 57;
  localparam int RD_LSB = 53;
  localparam int RS1_MSB = 52;
  localparam int RS1_LSB = 48;
  localparam int RS2_MSB = 47;
  localparam int RS2_LSB = 43;
  localparam int WAIT_BIT = 42;

  // opcodes: register forms
  localparam logic [5:0] OP_NOP = 6'h00;
  localparam logic [5:0] OP_ADD = 6'h01;
  localparam logic [5:0] OP_SUB = 6'h02;
  localparam logic [5:0] OP_AND = 6'h03;
  localparam logic [5:0] OP_OR = 6'h04;
  localparam logic [5:0] OP_XOR = 6'h05;
  localparam logic [5:0] OP_SLT = 6'h06;
  localparam logic [5:0] OP_SLTU = 6'h07;
  localparam logic [5:0] OP_SLL = 6'h08;
  localparam logic [5:0] OP_SRL = 6'h09;
  localparam logic [5:0] OP_SRA = 6'h0A;
  localparam logic [5:0] OP_MUL = 6'h0B;

  // opcodes: immediate forms are the register forms with bit 4 set
  localparam logic [5:0] OP_ADDI = 6'h11;
  localparam logic [5:0] OP_SUBI = 6'h12;
  localparam logic [5:0] OP_ANDI = 6'h13;
  localparam logic [5:0] OP_ORI = 6'h14;
  localparam logic [5:0] OP_XORI = 6'h15;
  localparam logic [5:0] OP_SLTI = 6'h16;
  localparam logic [5:0] OP_SLTIU = 6'h17;
  localparam logic [5:0] OP_SLLI = 6'h18;
  localparam logic [5:0] OP_SRLI = 6'h19;
  localparam logic [5:0] OP_SRAI = 6'h1A;
  localparam logic [5:0] OP_MULI = 6'h1B;
  localparam logic [5:0] OP_LUI = 6'h1C;

  // opcodes: branches and jumps
  localparam logic [5:0] OP_BEQ = 6'h20;
  localparam logic [5:0] OP_BNE = 6'h21;
  localparam logic [5:0] OP_BLT = 6'h22;
  localparam logic [5:0] OP_BGE = 6'h23;
  localparam logic [5:0] OP_BLTU = 6'h24;
  localparam logic [5:0] OP_BGEU = 6'h25;
  localparam logic [5:0] OP_JAL = 6'h26;
  localparam logic [5:0] OP_JALR = 6'h27;

  // opcodes: memory references, drain and stop
  localparam logic [5:0] OP_LD = 6'h30;
  localparam logic [5:0] OP_ST = 6'h31;
  localparam logic [5:0] OP_LDFE = 6'h32;
  localparam logic [5:0] OP_STEF = 6'h33;
  localparam logic [5:0] OP_LDFF = 6'h34;
  localparam logic [5:0] OP_DRAIN = 6'h38;
  localparam logic [5:0] OP_STOP = 6'h3F;

  // network request opcodes
  localparam logic [7:0] NET_LD = 8'h30;
  localparam logic [7:0] NET_ST = 8'h31;
  localparam logic [7:0] NET_LDFE = 8'h32;
  localparam logic [7:0] NET_STEF = 8'h33;
  localparam logic [7:0] NET_LDFF = 8'h34;

  function automatic logic is_memory(input logic [5:0] op);
    return op >= OP_LD && op <= OP_LDFF;
  endfunction

  function automatic logic is_sync(input logic [5:0] op);
    return op >= OP_LDFE && op <= OP_LDFF;
  endfunction

  function automatic logic is_load(input logic [5:0] op);
    return op == OP_LD || op == OP_LDFE || op == OP_LDFF;
  endfunction

  function automatic logic is_multiply(input logic [5:0] op);
    return op == OP_MUL || op == OP_MULI;
  endfunction

  // instructions whose result comes back on wb_reg (loads excluded)
  function automatic logic writes_result(input logic [5:0] op);
    return (op >= OP_ADD && op <= OP_MUL) || (op >= OP_ADDI && op <= OP_LUI) || op == OP_JAL || op == OP_JALR;
  endfunction

endpackage
