// Velvetleaf-MTP top: eight execution tiles around the spine. The spine holds
// the scheduler, fetch with the instruction cache, the eight register banks,
// the network request arbiter and response buffer, the AXI4-Lite slave and all
// fifteen SRAM macros. The issue register and the response register are each
// one broadcast to all tiles with a valid bit per tile.
module mtp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aclk,
  input  logic         aresetn,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [40:0]  scan_in,
  output logic [40:0]  scan_out,
  // network requests
  output logic         req_valid,
  input  logic         req_ready,
  output logic [47:0]  req_addr,
  output logic [63:0]  req_data,
  output logic [7:0]   req_op,
  output logic [11:0]  req_tag,
  // network responses
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [63:0]  rsp_data,
  input  logic [47:0]  rsp_addr,
  input  logic [11:0]  rsp_tag,
  input  logic         rsp_full,
  input  logic         rsp_fail,
  // AXI4-Lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  // resets and generation
  logic core_rst;
  logic core_rst_delayed;
  logic slave_core_rst;
  logic axi_rst;
  logic gen;
  logic [7:0] tile_rst_n;

  // tile outputs
  logic [7:0] wb_npc_valid;
  logic [7:0][3:0] wb_npc_entry;
  logic [7:0][29:0] wb_npc_pc;
  logic [7:0] wb_npc_done;
  logic [7:0] wb_npc_stop;
  logic [7:0] wb_reg_valid;
  logic [7:0][3:0] wb_reg_entry;
  logic [7:0][4:0] wb_reg_rd;
  logic [7:0][63:0] wb_reg_data;
  logic [7:0] wb_reg_load;
  logic [7:0] wb_reg_done;
  logic [7:0] wb_rsp_ret;
  logic [7:0] wb_done_valid;
  logic [7:0][3:0] wb_done_entry;
  logic [7:0] reg_done;
  logic [7:0] mreq_valid;
  logic [47:0] mreq_addr [8];
  logic [63:0] mreq_data [8];
  logic [2:0] mreq_kind [8];
  logic [6:0] mreq_tag [8];
  logic [7:0] mreq_credit;
  logic [7:0][15:0] sts_cnt_full;
  logic [7:0][15:0] sts_retry;
  logic [7:0][15:0] sts_busy;
  logic [7:0][3:0] sts_reqq_free;
  logic [127:0] stream_cnt_full;
  logic [127:0] stream_retry;
  logic [127:0] stream_busy;

  // issue registers, west and east halves of the spine
  logic [7:0] iss_valid;
  logic [1:0][3:0] iss_entry;
  logic [1:0][5:0] iss_op;
  logic [1:0][4:0] iss_rd;
  logic [1:0] iss_wait;
  logic [1:0][31:0] iss_imm;
  logic [1:0][29:0] iss_pc;
  logic [1:0][63:0] iss_a;
  logic [1:0][63:0] iss_b;
  logic issued;
  logic issued_multiply;

  // response broadcast
  logic [7:0] group_room;
  logic [7:0] tile_rsp_valid;
  logic [63:0] tile_rsp_data;
  logic [47:0] tile_rsp_addr;
  logic [6:0] tile_rsp_tag;
  logic tile_rsp_full;
  logic tile_rsp_fail;
  logic stale;
  logic rsp_taken;
  logic req_taken;

  // fills
  logic fetch_valid;
  logic [47:0] fetch_addr;
  logic [10:0] fetch_tag;
  logic fetch_ready;
  logic fill_valid;
  logic [63:0] fill_data;
  logic [47:0] fill_addr;
  logic [6:0] fill_line;
  logic [2:0] fill_word;
  logic fill_ready;

  // register commands
  logic cmd_valid;
  logic cmd_write;
  logic [11:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic cmd_ack;
  logic [31:0] cmd_rdata;
  logic cmd_err;

  // scheduler and fetch
  logic [7:0] pick_group;
  logic [7:0] window_start;
  logic [7:0] bank_count_ok;
  logic [127:0] fetch_release;
  logic [127:0] stream_held;
  logic fill_slot;
  logic pick_hold;
  logic cache_ready;
  logic fill_done;
  logic invalidate;
  logic invalidate_done;
  logic p2_valid;
  logic p3_valid;
  logic [6:0] p3_stream;
  logic [29:0] p3_pc;
  logic p3_hit;
  logic p3_multiply;
  logic [63:0] p3_instruction;

  // operand pipeline
  logic [7:0] result_return;
  logic p4_valid;
  logic [8:0] p4_key;
  logic p5_valid;
  logic [8:0] p5_key;
  logic [7:0][63:0] bank_operand;

  // macro ports
  logic sched_re;
  logic [6:0] sched_raddr;
  logic [63:0] sched_rdata;
  logic sched_we;
  logic [6:0] sched_waddr;
  logic [63:0] sched_wdata;
  logic [3:0] icache_ce;
  logic icache_we;
  logic [7:0] icache_addr;
  logic [3:0][63:0] icache_wdata;
  logic [3:0][63:0] icache_rdata;
  logic [1:0] tag_ce;
  logic tag_we;
  logic [5:0] tag_addr;
  logic [20:0] tag_wdata;
  logic [1:0][20:0] tag_rdata;

  logic [8:0] unused_scan;

  // resets
  mtp_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_pin(rst_n),
    .test_mode(test_mode),
    .rst(core_rst)
  );

  mtp_reset_sync u_axi_reset (
    .clk(aclk),
    .rst_n_pin(aresetn),
    .test_mode(test_mode),
    .rst(axi_rst)
  );

  // The slave sees the core reset for at least two clk cycles, so at least
  // one aclk edge catches it.
  assign slave_core_rst = core_rst | core_rst_delayed;

  // A core reset alone flips the generation bit once; a reset of both
  // domains clears it.
  always_ff @(posedge clk) begin
    core_rst_delayed <= core_rst;
    if (core_rst && axi_rst) begin
      gen <= 1'b0;
    end else if (core_rst && !core_rst_delayed) begin
      gen <= ~gen;
    end
  end

  always_ff @(posedge clk) begin
    tile_rst_n <= {8{~core_rst}};
  end

  // tile status by stream number
  for (genvar g = 0; g < 8; g++) begin : g_status
    for (genvar e = 0; e < 16; e++) begin : g_entry
      assign stream_cnt_full[e * 8 + g] = sts_cnt_full[g][e];
      assign stream_retry[e * 8 + g] = sts_retry[g][e];
      assign stream_busy[e * 8 + g] = sts_busy[g][e];
    end
  end

  assign reg_done = wb_reg_valid & wb_reg_done;

  // scheduler
  mtp_sched u_sched (
    .clk(clk),
    .rst(core_rst),
    .sts_cnt_full(stream_cnt_full),
    .sts_retry(stream_retry),
    .sts_busy(stream_busy),
    .sts_reqq_free(sts_reqq_free),
    .npc_valid(wb_npc_valid),
    .npc_entry(wb_npc_entry),
    .npc_pc(wb_npc_pc),
    .npc_done(wb_npc_done),
    .npc_stop(wb_npc_stop),
    .reg_done(reg_done),
    .reg_entry(wb_reg_entry),
    .done_valid(wb_done_valid),
    .done_entry(wb_done_entry),
    .bank_count_ok(bank_count_ok),
    .pick_group(pick_group),
    .window_start(window_start),
    .fetch_release(fetch_release),
    .stream_held(stream_held),
    .fill_slot(fill_slot),
    .pick_hold(pick_hold),
    .cache_ready(cache_ready),
    .fill_done(fill_done),
    .invalidate(invalidate),
    .invalidate_done(invalidate_done),
    .p2_valid(p2_valid),
    .p3_valid(p3_valid),
    .p3_stream(p3_stream),
    .p3_pc(p3_pc),
    .p3_multiply(p3_multiply),
    .ram_re(sched_re),
    .ram_raddr(sched_raddr),
    .ram_rdata(sched_rdata),
    .ram_we(sched_we),
    .ram_waddr(sched_waddr),
    .ram_wdata(sched_wdata),
    .issued(issued),
    .issued_multiply(issued_multiply),
    .stale(stale),
    .req_taken(req_taken),
    .rsp_taken(rsp_taken),
    .cmd_valid(cmd_valid),
    .cmd_write(cmd_write),
    .cmd_addr(cmd_addr),
    .cmd_wdata(cmd_wdata),
    .cmd_ack(cmd_ack),
    .cmd_rdata(cmd_rdata),
    .cmd_err(cmd_err)
  );

  mtp_sram_sched u_sched_ram (
    .clk(clk),
    .re(sched_re),
    .raddr(sched_raddr),
    .rdata(sched_rdata),
    .we(sched_we),
    .waddr(sched_waddr),
    .wdata(sched_wdata)
  );

  // fetch and instruction cache
  mtp_fetch u_fetch (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .p2_valid(p2_valid),
    .p2_pc(sched_rdata[9:0]),
    .p3_valid(p3_valid),
    .p3_stream(p3_stream),
    .p3_pc(p3_pc),
    .stream_held(stream_held),
    .p3_hit(p3_hit),
    .p3_instruction(p3_instruction),
    .release_streams(fetch_release),
    .fill_slot(fill_slot),
    .pick_hold(pick_hold),
    .cache_ready(cache_ready),
    .fill_done(fill_done),
    .invalidate(invalidate),
    .invalidate_done(invalidate_done),
    .data_ce(icache_ce),
    .data_we(icache_we),
    .data_addr(icache_addr),
    .data_wdata(icache_wdata),
    .data_rdata(icache_rdata),
    .tag_ce(tag_ce),
    .tag_we(tag_we),
    .tag_addr(tag_addr),
    .tag_wdata(tag_wdata),
    .tag_rdata(tag_rdata),
    .fetch_valid(fetch_valid),
    .fetch_addr(fetch_addr),
    .fetch_tag(fetch_tag),
    .fetch_ready(fetch_ready),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_addr(fill_addr),
    .fill_line(fill_line),
    .fill_word(fill_word),
    .fill_ready(fill_ready)
  );

  for (genvar d = 0; d < 4; d++) begin : g_icache
    mtp_sram_icache u_ram (
      .clk(clk),
      .ce(icache_ce[d]),
      .we(icache_we),
      .addr(icache_addr),
      .wdata(icache_wdata[d]),
      .rdata(icache_rdata[d])
    );
  end

  for (genvar t = 0; t < 2; t++) begin : g_tag
    mtp_sram_tag u_ram (
      .clk(clk),
      .ce(tag_ce[t]),
      .we(tag_we),
      .addr(tag_addr),
      .wdata(tag_wdata),
      .rdata(tag_rdata[t])
    );
  end

  // decode and operands
  mtp_issue u_issue (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .p3_valid(p3_valid),
    .p3_stream(p3_stream),
    .p3_pc(p3_pc),
    .p3_hit(p3_hit),
    .p3_instruction(p3_instruction),
    .p3_multiply(p3_multiply),
    .result_return(result_return),
    .p4_valid(p4_valid),
    .p4_key(p4_key),
    .p5_valid(p5_valid),
    .p5_key(p5_key),
    .bank_operand(bank_operand),
    .iss_valid(iss_valid),
    .iss_entry(iss_entry),
    .iss_op(iss_op),
    .iss_rd(iss_rd),
    .iss_wait(iss_wait),
    .iss_imm(iss_imm),
    .iss_pc(iss_pc),
    .iss_a(iss_a),
    .iss_b(iss_b),
    .issued(issued),
    .issued_multiply(issued_multiply)
  );

  // register banks
  for (genvar g = 0; g < 8; g++) begin : g_bank
    logic ram_ce;
    logic ram_we;
    logic [7:0] ram_addr;
    logic [127:0] ram_wdata;
    logic [127:0] ram_rdata;

    mtp_bank u_bank (
      .clk(clk),
      .rst(core_rst),
      .scan_en(scan_en),
      .window_start(window_start[g]),
      .p4_valid(p4_valid),
      .p4_key(p4_key),
      .p5_valid(p5_valid),
      .p5_key(p5_key),
      .operand(bank_operand[g]),
      .wb_valid(wb_reg_valid[g]),
      .wb_entry(wb_reg_entry[g]),
      .wb_rd(wb_reg_rd[g]),
      .wb_data(wb_reg_data[g]),
      .wb_load(wb_reg_load[g]),
      .rsp_retire(wb_rsp_ret[g]),
      .pick(pick_group[g]),
      .result_return(result_return[g]),
      .release_valid(tile_rsp_valid[g]),
      .room(group_room[g]),
      .count_ok(bank_count_ok[g]),
      .ram_ce(ram_ce),
      .ram_we(ram_we),
      .ram_addr(ram_addr),
      .ram_wdata(ram_wdata),
      .ram_rdata(ram_rdata)
    );

    mtp_sram_bank u_ram (
      .clk(clk),
      .ce(ram_ce),
      .we(ram_we),
      .addr(ram_addr),
      .wdata(ram_wdata),
      .rdata(ram_rdata)
    );
  end

  // network
  mtp_req_arbiter u_req_arbiter (
    .clk(clk),
    .rst(core_rst),
    .gen(gen),
    .scan_en(scan_en),
    .tile_valid(mreq_valid),
    .tile_addr(mreq_addr),
    .tile_data(mreq_data),
    .tile_kind(mreq_kind),
    .tile_tag(mreq_tag),
    .tile_credit(mreq_credit),
    .fetch_valid(fetch_valid),
    .fetch_addr(fetch_addr),
    .fetch_tag(fetch_tag),
    .fetch_ready(fetch_ready),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_addr(req_addr),
    .req_data(req_data),
    .req_op(req_op),
    .req_tag(req_tag),
    .req_taken(req_taken)
  );

  mtp_rsp_buffer u_rsp_buffer (
    .clk(clk),
    .rst(core_rst),
    .gen(gen),
    .scan_en(scan_en),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .rsp_addr(rsp_addr),
    .rsp_tag(rsp_tag),
    .rsp_full(rsp_full),
    .rsp_fail(rsp_fail),
    .group_room(group_room),
    .tile_rsp_valid(tile_rsp_valid),
    .tile_rsp_data(tile_rsp_data),
    .tile_rsp_addr(tile_rsp_addr),
    .tile_rsp_tag(tile_rsp_tag),
    .tile_rsp_full(tile_rsp_full),
    .tile_rsp_fail(tile_rsp_fail),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_addr(fill_addr),
    .fill_line(fill_line),
    .fill_word(fill_word),
    .fill_ready(fill_ready),
    .stale(stale),
    .rsp_taken(rsp_taken)
  );

  // AXI4-Lite
  mtp_axi_slave u_axi_slave (
    .aclk(aclk),
    .arst(axi_rst),
    .core_rst(slave_core_rst),
    .scan_en(scan_en),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .cmd_valid(cmd_valid),
    .cmd_write(cmd_write),
    .cmd_addr(cmd_addr),
    .cmd_wdata(cmd_wdata),
    .cmd_ack(cmd_ack),
    .cmd_rdata(cmd_rdata),
    .cmd_err(cmd_err)
  );

  // tiles
  for (genvar g = 0; g < 8; g++) begin : g_tile
    mtp_tile u_tile (
      .clk(clk),
      .rst_n(tile_rst_n[g]),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .scan_in(scan_in[4 * g +: 4]),
      .scan_out(scan_out[4 * g +: 4]),
      .iss_valid(iss_valid[g]),
      .iss_entry(iss_entry[(g % 4) / 2]),
      .iss_op(iss_op[(g % 4) / 2]),
      .iss_rd(iss_rd[(g % 4) / 2]),
      .iss_wait(iss_wait[(g % 4) / 2]),
      .iss_imm(iss_imm[(g % 4) / 2]),
      .iss_pc(iss_pc[(g % 4) / 2]),
      .iss_a(iss_a[(g % 4) / 2]),
      .iss_b(iss_b[(g % 4) / 2]),
      .wb_npc_valid(wb_npc_valid[g]),
      .wb_npc_entry(wb_npc_entry[g]),
      .wb_npc_pc(wb_npc_pc[g]),
      .wb_npc_done(wb_npc_done[g]),
      .wb_npc_stop(wb_npc_stop[g]),
      .wb_reg_valid(wb_reg_valid[g]),
      .wb_reg_entry(wb_reg_entry[g]),
      .wb_reg_rd(wb_reg_rd[g]),
      .wb_reg_data(wb_reg_data[g]),
      .wb_reg_load(wb_reg_load[g]),
      .wb_reg_done(wb_reg_done[g]),
      .wb_rsp_ret(wb_rsp_ret[g]),
      .wb_done_valid(wb_done_valid[g]),
      .wb_done_entry(wb_done_entry[g]),
      .mreq_valid(mreq_valid[g]),
      .mreq_addr(mreq_addr[g]),
      .mreq_data(mreq_data[g]),
      .mreq_kind(mreq_kind[g]),
      .mreq_tag(mreq_tag[g]),
      .mreq_credit(mreq_credit[g]),
      .mrsp_valid(tile_rsp_valid[g]),
      .mrsp_data(tile_rsp_data),
      .mrsp_addr(tile_rsp_addr),
      .mrsp_tag(tile_rsp_tag),
      .mrsp_full(tile_rsp_full),
      .mrsp_fail(tile_rsp_fail),
      .sts_cnt_full(sts_cnt_full[g]),
      .sts_retry(sts_retry[g]),
      .sts_busy(sts_busy[g]),
      .sts_reqq_free(sts_reqq_free[g])
    );
  end

  // core and aclk chains are stitched after synthesis
  assign scan_out[40:32] = '0;
  assign unused_scan = scan_in[40:32];

endmodule
