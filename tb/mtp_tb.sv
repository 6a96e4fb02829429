`timescale 1ns/1ps
// Top-level testbench of mtp: +test=NAME, or a list NAME,NAME,... run in turn

module mtp_tb;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_INVALIDATE = 12'h008;
  localparam logic [11:0] REG_SELECT = 12'h010;
  localparam logic [11:0] REG_PC = 12'h014;
  localparam logic [11:0] REG_STREAM_STATUS = 12'h018;
  localparam logic [11:0] REG_RUN_SET = 12'h020;
  localparam logic [11:0] REG_RUN_CLEAR = 12'h030;
  localparam logic [11:0] REG_STOPPED = 12'h040;
  localparam logic [11:0] REG_CYCLES = 12'h080;
  localparam logic [11:0] REG_ISSUED = 12'h084;
  localparam logic [11:0] REG_MULS = 12'h088;
  localparam logic [11:0] REG_FILLS = 12'h08C;
  localparam logic [11:0] REG_STALE = 12'h090;
  localparam logic [11:0] REG_REQUESTS = 12'h094;
  localparam logic [11:0] REG_RESPONSES = 12'h098;
  localparam logic [11:0] REG_PERF_CONTROL = 12'h09C;
  localparam logic [31:0] ID_VALUE = 32'h4D54_5031;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // clocks: aclk toggles on every clk rising edge, so it rises on alternate ones
  real    period_ns = 1.25;
  real    drive_delay = 0.3;
  logic   clk = 1'b0;
  logic   aclk = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = period_ns / 4.0;
    u_axi.drive_delay = drive_delay;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // dut ports
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [40:0] scan_in = '0;
  logic [40:0] scan_out;

  logic        req_valid;
  logic        req_ready;
  logic [47:0] req_addr;
  logic [63:0] req_data;
  logic [7:0]  req_op;
  logic [11:0] req_tag;
  logic        rsp_valid;
  logic        rsp_ready;
  logic [63:0] rsp_data;
  logic [47:0] rsp_addr;
  logic [11:0] rsp_tag;
  logic        rsp_full;
  logic        rsp_fail;

  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  // bench state read by the monitors
  logic   check_enable = 1'b0;
  logic   hold_check_off = 1'b0;
  logic   expected_gen = 1'b0;
  logic   axi_reset_window = 1'b0;
  longint core_assert_edge = -1;
  longint core_release_edge = NEVER;
  longint axi_assert_edge = -1;
  longint axi_release_edge = NEVER;

  mtp dut (
    .clk(clk),
    .rst_n(rst_n),
    .aclk(aclk),
    .aresetn(aresetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_addr(req_addr),
    .req_data(req_data),
    .req_op(req_op),
    .req_tag(req_tag),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .rsp_addr(rsp_addr),
    .rsp_tag(rsp_tag),
    .rsp_full(rsp_full),
    .rsp_fail(rsp_fail),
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
    .s_axi_rresp(s_axi_rresp)
  );

  mtp_tb_memory u_memory (
    .clk(clk),
    .cycle(cycle),
    .check_enable(check_enable),
    .hold_check_off(hold_check_off),
    .expected_gen(expected_gen),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_addr(req_addr),
    .req_data(req_data),
    .req_op(req_op),
    .req_tag(req_tag),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .rsp_addr(rsp_addr),
    .rsp_tag(rsp_tag),
    .rsp_full(rsp_full),
    .rsp_fail(rsp_fail)
  );

  mtp_tb_axi u_axi (
    .aclk(aclk),
    .cycle(cycle),
    .check_enable(check_enable),
    .reset_window(axi_reset_window),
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
    .s_axi_rresp(s_axi_rresp)
  );

  // run settings
  string  test_name = "";
  string  case_directory = "tests/cases";
  string  case_prefix;
  longint cycle_limit = 150000;
  bit     failed = 0;

  logic [31:0]  start_words [128];
  logic [127:0] start_mask;
  logic [127:0] stopped_seen = '0;

  function automatic void fail(string message);
    if (!failed) begin
      $display("BENCH FAIL %s: %s (cycle %0d)", test_name, message, cycle);
    end
    failed = 1;
    $finish;
  endfunction

  // watchdog
  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
    end
  end

  // ports stay quiet while the logic behind them is in reset
  function automatic bit core_quiet(longint at);
    return core_assert_edge >= 0 && at >= core_assert_edge + 4 && at <= core_release_edge + 2;
  endfunction

  function automatic bit core_axi_quiet(longint at);
    return core_assert_edge >= 0 && at >= core_assert_edge + 7 && at <= core_release_edge + 2;
  endfunction

  function automatic bit axi_quiet(longint at);
    return axi_assert_edge >= 0 && at >= axi_assert_edge + 8 && at <= axi_release_edge + 4;
  endfunction

  always @(posedge clk) begin
    if (check_enable && core_quiet(cycle)) begin
      if (req_valid) fail($sformatf("req_valid high %0d cycles after rst_n fell", cycle - core_assert_edge));
      if (rsp_ready) fail($sformatf("rsp_ready high %0d cycles after rst_n fell", cycle - core_assert_edge));
    end
  end

  always @(posedge aclk) begin
    if (check_enable && core_axi_quiet(cycle)) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready) begin
        fail($sformatf("awready/wready/arready %0d%0d%0d while the core is in reset", s_axi_awready, s_axi_wready, s_axi_arready));
      end
    end
    if (check_enable && axi_quiet(cycle)) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        fail($sformatf("slave output high while aresetn is asserted (awready %0d wready %0d arready %0d bvalid %0d rvalid %0d)",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
    end
  end

  // clock waits
  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic to_aclk_edge();
    @(posedge aclk);
  endtask

  // register access
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] expected = OKAY,
                           input logic [3:0] strb = 4'hF, input longint limit = 20000);
    logic [1:0] resp;
    bit aborted;
    u_axi.write(addr, data, strb, limit, resp, aborted);
    if (aborted) fail($sformatf("write to 0x%03x aborted", addr));
    if (resp !== expected) begin
      fail($sformatf("write 0x%08x to 0x%03x (wstrb 0x%x) gave bresp %0d, expected %0d", data, addr, strb, resp, expected));
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input logic [1:0] expected = OKAY,
                          input longint limit = 20000);
    logic [1:0] resp;
    bit aborted;
    u_axi.read(addr, limit, data, resp, aborted);
    if (aborted) fail($sformatf("read of 0x%03x aborted", addr));
    if (resp !== expected) begin
      fail($sformatf("read of 0x%03x gave rresp %0d (data 0x%08x), expected %0d", addr, resp, data, expected));
    end
    if (resp == SLVERR && data !== '0) begin
      fail($sformatf("refused read of 0x%03x returned 0x%08x, expected 0", addr, data));
    end
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("register 0x%03x reads 0x%08x, expected 0x%08x (mask 0x%08x)", addr, data, value, mask));
    end
  endtask

  function automatic logic [31:0] mask_word(logic [127:0] mask, int k);
    return mask[32 * k +: 32];
  endfunction

  // case files
  task automatic load_case(input string name);
    int fd;
    case_prefix = {case_directory, "/", name};
    fd = $fopen({case_prefix, ".start"}, "r");
    if (fd == 0) fail({"missing case file ", case_prefix, ".start"});
    $fclose(fd);
    for (int s = 0; s < 128; s++) start_words[s] = 'x;
    $readmemh({case_prefix, ".start"}, start_words);
    start_mask = '0;
    for (int s = 0; s < 128; s++) begin
      if ($isunknown(start_words[s])) fail($sformatf("%s.start has no line for stream %0d", case_prefix, s));
      start_mask[s] = start_words[s][31];
      if (start_words[s][31] && start_words[s][29:16] != '0) begin
        fail($sformatf("stream %0d starts at PC 0x%08x, outside the test memory", s, start_words[s][29:0]));
      end
    end
    if (start_mask == '0) fail({case_prefix, ".start starts no stream"});
    u_memory.load_image(case_prefix);
    u_memory.load_expected(case_prefix);
  endtask

  // resets
  task automatic power_on_reset();
    rst_n = 1'b0;
    aresetn = 1'b0;
    core_assert_edge = 0;
    core_release_edge = NEVER;
    axi_assert_edge = 0;
    axi_release_edge = NEVER;
    axi_reset_window = 1'b1;
    clocks(6);
    check_enable = 1'b1;
    hold_check_off = 1'b1;
    clocks(10);
    to_aclk_edge();
    release_both();
  endtask

  task automatic release_both();
    core_release_edge = cycle;
    axi_release_edge = cycle;
    #(drive_delay);
    rst_n = 1'b1;
    aresetn = 1'b1;
    expected_gen = 1'b0;
    axi_reset_window = 1'b0;
    fork
      begin
        clocks(8);
        hold_check_off = 1'b0;
      end
    join_none
  endtask

  // after a reset: an access in the first aclk cycle, then the state every reset leaves
  task automatic first_access_after_reset();
    logic [31:0] data;
    reg_read(REG_ID, data);
    if (data !== ID_VALUE) fail($sformatf("ID read first after reset gave 0x%08x", data));
  endtask

  task automatic wait_cache_ready(input longint limit = 5000);
    logic [31:0] data;
    longint start;
    start = cycle;
    forever begin
      reg_read(REG_STATUS, data);
      if (data[0]) return;
      if (cycle - start > limit) fail($sformatf("STATUS bit0 (cache ready) still 0 after %0d cycles", limit));
      clocks(16);
    end
  endtask

  task automatic check_reset_state(input bit counters);
    for (int k = 0; k < 4; k++) begin
      reg_expect(REG_STOPPED + 12'(4 * k), 32'hFFFF_FFFF);
      reg_expect(REG_RUN_SET + 12'(4 * k), 32'h0);
      reg_expect(REG_RUN_CLEAR + 12'(4 * k), 32'h0);
    end
    if (counters) begin
      reg_expect(REG_PERF_CONTROL, 32'h0, 32'h1);
      reg_expect(REG_CYCLES, 32'h0);
      reg_expect(REG_ISSUED, 32'h0);
      reg_expect(REG_MULS, 32'h0);
      reg_expect(REG_FILLS, 32'h0);
      reg_expect(REG_REQUESTS, 32'h0);
      reg_expect(REG_RESPONSES, 32'h0);
    end
  endtask

  // program start and end
  task automatic write_pcs();
    logic [31:0] data;
    for (int s = 0; s < 128; s++) begin
      if (start_mask[s]) begin
        reg_write(REG_SELECT, 32'(s));
        reg_write(REG_PC, {2'b00, start_words[s][29:0]});
        reg_read(REG_PC, data);
        if (data[29:0] !== start_words[s][29:0]) begin
          fail($sformatf("PC of stream %0d reads 0x%08x after writing 0x%08x", s, data, start_words[s][29:0]));
        end
      end
    end
  endtask

  // every case starts with a cache miss, so no started stream can have stopped by the read back
  task automatic start_streams(input logic [127:0] mask);
    logic [31:0] data;
    for (int k = 0; k < 4; k++) begin
      if (mask_word(mask, k) != 0) begin
        reg_write(REG_RUN_SET + 12'(4 * k), mask_word(mask, k));
        reg_read(REG_RUN_SET + 12'(4 * k), data);
        if ((data & mask_word(mask, k)) != mask_word(mask, k)) begin
          fail($sformatf("RUN_SET[%0d] reads 0x%08x after writing 0x%08x", k, data, mask_word(mask, k)));
        end
      end
    end
  endtask

  task automatic poll_stopped(output logic [127:0] stopped);
    logic [31:0] data;
    for (int k = 0; k < 4; k++) begin
      if (mask_word(start_mask, k) != 0) begin
        reg_read(REG_STOPPED + 12'(4 * k), data);
        stopped[32 * k +: 32] = data;
      end else begin
        stopped[32 * k +: 32] = 32'hFFFF_FFFF;
      end
    end
    stopped_seen = stopped;
  endtask

  task automatic wait_stopped(input longint limit);
    logic [127:0] stopped;
    longint start;
    start = cycle;
    forever begin
      poll_stopped(stopped);
      if ((stopped & start_mask) == start_mask) return;
      if (cycle - start > limit) begin
        fail($sformatf("streams not stopped after %0d cycles: running %032x of %032x", limit, start_mask & ~stopped, start_mask));
      end
      clocks(64);
    end
  endtask

  // some streams only, reading just their STOPPED words
  task automatic wait_streams_stopped(input logic [127:0] mask, input longint limit);
    logic [127:0] stopped;
    logic [31:0] data;
    longint start;
    start = cycle;
    forever begin
      stopped = '1;
      for (int k = 0; k < 4; k++) begin
        if (mask_word(mask, k) != 0) begin
          reg_read(REG_STOPPED + 12'(4 * k), data);
          stopped[32 * k +: 32] = data;
        end
      end
      if ((stopped & mask) == mask) return;
      if (cycle - start > limit) begin
        fail($sformatf("streams not stopped after %0d cycles: running %032x of %032x", limit, mask & ~stopped, mask));
      end
      clocks(16);
    end
  endtask

  task automatic wait_network_idle(input longint limit = 20000);
    longint start;
    start = cycle;
    while (!u_memory.idle()) begin
      if (cycle - start > limit) begin
        fail($sformatf("%0d requests still unanswered %0d cycles after every stream stopped", u_memory.pending.size(), limit));
      end
      clocks(1);
    end
    clocks(8);
  endtask

  task automatic check_memory();
    int mismatches;
    int checked;
    mismatches = u_memory.compare_expected(checked);
    if (checked == 0) fail({case_prefix, ".check flags no word"});
    if (mismatches != 0) fail($sformatf("%0d of %0d checked memory words differ from %s.expect", mismatches, checked, case_prefix));
    $display("memory check: %0d words match", checked);
  endtask

  task automatic check_all_stopped();
    for (int k = 0; k < 4; k++) begin
      reg_expect(REG_STOPPED + 12'(4 * k), 32'hFFFF_FFFF);
      reg_expect(REG_RUN_SET + 12'(4 * k), 32'h0);
    end
  endtask

  // one program from a clean state to its memory check
  task automatic run_program(input longint limit);
    write_pcs();
    start_streams(start_mask);
    wait_stopped(limit);
    wait_network_idle();
    check_all_stopped();
    check_memory();
  endtask

  // counting windows: each counter write takes effect somewhere between its issue and its response
  longint window_issue [2];
  longint window_done [2];
  longint window_requests [2][2];
  longint window_responses [2][2];
  longint window_fills [2][2];

  task automatic perf_control(input int which, input bit value);
    window_issue[which] = cycle;
    window_requests[which][0] = u_memory.requests;
    window_responses[which][0] = u_memory.responses;
    window_fills[which][0] = u_memory.fill_requests;
    reg_write(REG_PERF_CONTROL, {31'b0, value});
    window_done[which] = cycle;
    window_requests[which][1] = u_memory.requests;
    window_responses[which][1] = u_memory.responses;
    window_fills[which][1] = u_memory.fill_requests;
  endtask

  function automatic void check_bounds(string name, logic [31:0] value, longint low, longint high);
    if (longint'(value) < low || longint'(value) > high) begin
      fail($sformatf("%s counter reads %0d, the ports show %0d to %0d", name, value, low, high));
    end
  endfunction

  logic [31:0] counter_cycles;
  logic [31:0] counter_issued;
  logic [31:0] counter_muls;
  logic [31:0] counter_fills;
  logic [31:0] counter_requests;
  logic [31:0] counter_responses;

  task automatic read_counters();
    reg_read(REG_CYCLES, counter_cycles);
    reg_read(REG_ISSUED, counter_issued);
    reg_read(REG_MULS, counter_muls);
    reg_read(REG_FILLS, counter_fills);
    reg_read(REG_REQUESTS, counter_requests);
    reg_read(REG_RESPONSES, counter_responses);
    reg_expect(REG_PERF_CONTROL, 32'h0, 32'h1);
    check_bounds("CYCLES", counter_cycles, window_issue[1] - window_done[0] - 2, window_done[1] - window_issue[0] + 2);
    check_bounds("REQUESTS", counter_requests, window_requests[1][0] - window_requests[0][1] - 1,
                 window_requests[1][1] - window_requests[0][0] + 1);
    check_bounds("RESPONSES", counter_responses, window_responses[1][0] - window_responses[0][1] - 1,
                 window_responses[1][1] - window_responses[0][0] + 1);
    if (counter_issued > counter_cycles) fail($sformatf("ISSUED %0d exceeds CYCLES %0d", counter_issued, counter_cycles));
    if (counter_muls > counter_issued) fail($sformatf("MULS %0d exceeds ISSUED %0d", counter_muls, counter_issued));
  endtask

  // fill words are requested eight to a line, so a window over a whole program counts them exactly
  task automatic check_fill_count();
    longint words;
    words = window_fills[1][1] - window_fills[0][0];
    if (longint'(counter_fills) * 8 != words) begin
      fail($sformatf("FILLS reads %0d, the ports show %0d fill words", counter_fills, words));
    end
  endtask

  // a program measured over all of it
  task automatic run_counted_program(input longint limit);
    write_pcs();
    perf_control(0, 1'b1);
    start_streams(start_mask);
    wait_stopped(limit);
    wait_network_idle();
    perf_control(1, 1'b0);
    read_counters();
    check_fill_count();
    if (counter_issued == 0) fail("ISSUED reads 0 after a whole program");
    check_all_stopped();
    check_memory();
  endtask

  // warm-up ends when fills (or all requests) have stopped for a while
  task automatic wait_warm(input longint quiet, input longint limit, input bit all_requests = 0);
    longint start;
    start = cycle;
    while (u_memory.fill_requests == 0 || cycle - u_memory.last_fill_edge < quiet
           || (all_requests && cycle - u_memory.last_request_edge < quiet)) begin
      if (cycle - start > limit) fail($sformatf("warm-up traffic still running %0d cycles after the start", limit));
      clocks(8);
    end
  endtask

  // a counting window inside the program; every started stream must still run at its end
  task automatic measured_window(input longint length);
    longint fills_before;
    logic [31:0] data;
    perf_control(0, 1'b1);
    fills_before = u_memory.fill_requests;
    clocks(int'(length));
    perf_control(1, 1'b0);
    for (int k = 0; k < 4; k++) begin
      if (mask_word(start_mask, k) != 0) begin
        reg_read(REG_RUN_SET + 12'(4 * k), data);
        if (data !== mask_word(start_mask, k)) begin
          fail($sformatf("streams %0d..%0d running 0x%08x at the end of the counting window, started 0x%08x (program too short for the window)",
                         32 * k, 32 * k + 31, data, mask_word(start_mask, k)));
        end
      end
    end
    if (u_memory.fill_requests != fills_before) begin
      fail($sformatf("%0d fill words requested inside the counting window", u_memory.fill_requests - fills_before));
    end
    read_counters();
  endtask

  function automatic real ratio(logic [63:0] numerator, logic [63:0] denominator);
    if (denominator == 0) return 0.0;
    return real'(numerator) / real'(denominator);
  endfunction

  // rate at full issue is exactly one, so the printed figure must read 1.000
  task automatic require_full_rate(string what, real rate);
    if ($rtoi(rate * 1000.0 + 0.5) < 1000) begin
      fail($sformatf("%s issue rate %.4f (ISSUED %0d, CYCLES %0d), required 1.000", what, rate, counter_issued, counter_cycles));
    end
  endtask

  // runs

  task automatic run_sustain();
    real rate;
    load_case("sustain");
    u_memory.latency_min = 30;
    u_memory.latency_max = 30;
    write_pcs();
    start_streams(start_mask);
    wait_warm(200, 20000, 1);
    measured_window(4096);
    rate = ratio(counter_issued, counter_cycles);
    $display("FIGURE issue_rate %.3f", rate);
    require_full_rate("sustained", rate);
    wait_stopped(40000);
    wait_network_idle();
    check_all_stopped();
    check_memory();
  endtask

  // every started stream stores each iteration; a gap longer than this is starvation
  localparam longint STORE_GAP_LIMIT = 1500;
  bit store_gap_check = 0;

  longint longest_store_gap = 0;

  always @(posedge clk) begin
    if (store_gap_check) begin
      for (int s = 0; s < 128; s++) begin
        if (start_mask[s] && !stopped_seen[s] && u_memory.store_count[s] > 0) begin
          if (cycle - u_memory.last_store_edge[s] > longest_store_gap) longest_store_gap = cycle - u_memory.last_store_edge[s];
          if (cycle - u_memory.last_store_edge[s] > STORE_GAP_LIMIT) begin
            fail($sformatf("stream %0d starved: no store for %0d cycles after store %0d", s, STORE_GAP_LIMIT, u_memory.store_count[s]));
          end
        end
      end
    end
  end

  task automatic run_irregular();
    real rate;
    load_case("irregular");
    u_memory.latency_min = 40;
    u_memory.latency_max = 40;
    write_pcs();
    stopped_seen = '0;
    store_gap_check = 1;
    start_streams(start_mask);
    wait_warm(300, 20000);
    measured_window(4096);
    for (int s = 0; s < 128; s++) begin
      if (start_mask[s] && u_memory.store_count[s] == 0) fail($sformatf("stream %0d has not stored by the end of the window", s));
    end
    rate = ratio(counter_issued, counter_cycles);
    $display("FIGURE irregular_issue_rate %.3f", rate);
    require_full_rate("irregular set", rate);
    wait_stopped(40000);
    store_gap_check = 0;
    $display("irregular: longest gap between two stores of a running stream %0d cycles", longest_store_gap);
    wait_network_idle();
    check_all_stopped();
    check_memory();
  endtask

  // the design's multiplier step; a local copy, because netlist simulations see no RTL package
  localparam int MUL_STEP = 8;

  task automatic run_virus();
    longint started;
    longint length;
    load_case("virus");
    u_memory.latency_min = 20;
    u_memory.latency_max = 20;
    write_pcs();
    start_streams(start_mask);
    started = cycle;
    wait_warm(1000, 20000);
    measured_window(4096);
    $display("FIGURE issue_rate %.3f", ratio(counter_issued, counter_cycles));
    $display("FIGURE mul_duty %.3f", ratio(longint'(counter_muls) * (64 / MUL_STEP), longint'(counter_cycles) * 8));
    $display("FIGURE port_req_duty %.3f", ratio(counter_requests, counter_cycles));
    $display("FIGURE port_rsp_duty %.3f", ratio(counter_responses, counter_cycles));
    wait_stopped(60000);
    length = cycle - started;
    $display("FIGURE virus_cycles %0d", length);
    if (length >= 50000) fail($sformatf("virus ran %0d cycles, limit 50000", length));
    wait_network_idle();
    check_all_stopped();
    check_memory();
  endtask

  // sync: streams 56 to 60 run one race at a time after the rest of the case
  // has stopped, then every stream is started again for the code after its STOP
  localparam int PLAIN_ROUNDS = 7;
  localparam int PLAIN_COUNT_WORD = 246;
  localparam int FAIL_OWNER = 56;
  localparam int FAIL_FILLER = 57;
  localparam int PAIR_STREAM = 58;
  localparam int DRAIN_STREAM = 59;
  localparam int WAIT_STREAM = 60;
  localparam int PAIR_ROUNDS = 12;
  localparam int DRAIN_ROUNDS = 12;
  localparam int WAIT_ROUNDS = 32;
  localparam int PAIR_COUNT_WORD = 'h8000 + 256 * PAIR_STREAM + 247;
  localparam logic [7:0] NET_LD = 8'h30;
  localparam logic [7:0] NET_ST = 8'h31;
  localparam logic [7:0] NET_LDFE = 8'h32;

  // A stream that is picked as soon as it is ready runs one instruction every
  // REPICK cycles. A reference whose response is taken RACE_SPAN cycles after
  // its request then retires at the tile's FIFO head in the cycle that the
  // stream's instruction two places later executes. Both are the design's own
  // timing, taken from the RTL.
  localparam int REPICK = 10;
  localparam int RACE_SPAN = 11;

  // picks and request slots a stream may still have under way when its failed LDFE reaches the tile
  localparam int RETRY_GRACE = 32;

  // a race offset is the retirement cycle less the execute cycle of the next instruction
  function automatic int race_offset(longint request_edge, longint response_edge);
    return int'(response_edge - request_edge) - RACE_SPAN;
  endfunction

  task automatic start_race(input logic [127:0] mask);
    u_memory.watch_events.delete();
    for (int s = 0; s < 128; s++) u_memory.watched[s] = mask[s];
    start_streams(mask);
  endtask

  task automatic finish_race(input logic [127:0] mask);
    wait_streams_stopped(mask, 20000);
    wait_network_idle();
    for (int s = 0; s < 128; s++) u_memory.watched[s] = 0;
  endtask

  // Planned latencies of one op of a stream, for the first of every per_round
  // requests. The first round fills the cache and gets latency 0, so that it
  // cannot race. The later ones step through the offsets from first_offset up.
  task automatic plan_sweep(input int stream, input logic [7:0] op, input int rounds, input int first_offset,
                            input int per_round = 1);
    u_memory.plan_op[stream] = op;
    u_memory.latency_plan[stream].delete();
    for (int k = 0; k < rounds; k++) begin
      for (int n = 0; n < per_round; n++) begin
        if (n == 0) begin
          u_memory.latency_plan[stream].push_back(k == 0 ? 0 : RACE_SPAN - 1 + first_offset + k - 1);
        end else begin
          u_memory.latency_plan[stream].push_back(-1);
        end
      end
    end
  endtask

  // every offset from -3 to 3 must have been met
  function automatic void require_offsets(string what, string from, bit seen [-3:3]);
    for (int d = -3; d <= 3; d++) begin
      if (!seen[d]) fail($sformatf("%s: no round retired %0d cycles from %s", what, d, from));
    end
  endfunction

  // A failed LDFE stops its stream until the retry succeeds: no other request
  // of the stream may leave, and STREAM_STATUS shows the retry wait.
  task automatic sync_fail_race();
    logic [31:0] status;
    longint read_from;
    longint read_to;
    longint opened;
    longint closed;
    int retries;
    reg_write(REG_SELECT, FAIL_OWNER);
    start_race((128'(1) << FAIL_OWNER) | (128'(1) << FAIL_FILLER));
    begin
      longint start;
      start = cycle;
      while (u_memory.sync_state[FAIL_OWNER] != 2) begin
        if (cycle - start > 5000) fail($sformatf("LDFE of stream %0d did not fail within 5000 cycles", FAIL_OWNER));
        clocks(1);
      end
    end
    clocks(RETRY_GRACE);
    read_from = cycle;
    reg_read(REG_STREAM_STATUS, status);
    read_to = cycle;
    finish_race((128'(1) << FAIL_OWNER) | (128'(1) << FAIL_FILLER));

    opened = -1;
    closed = -1;
    retries = 0;
    for (int i = 0; i < u_memory.watch_events.size(); i++) begin
      if (u_memory.watch_events[i].stream == 7'(FAIL_OWNER) && u_memory.watch_events[i].op == NET_LDFE) begin
        if (u_memory.watch_events[i].response && u_memory.watch_events[i].fail && opened < 0) opened = u_memory.watch_events[i].at;
        if (u_memory.watch_events[i].response && !u_memory.watch_events[i].fail && closed < 0) closed = u_memory.watch_events[i].at;
        if (!u_memory.watch_events[i].response && u_memory.watch_events[i].retry) retries++;
      end
    end
    for (int i = 0; i < u_memory.watch_events.size(); i++) begin
      if (u_memory.watch_events[i].stream == 7'(FAIL_OWNER) && !u_memory.watch_events[i].response && !u_memory.watch_events[i].retry
          && u_memory.watch_events[i].at > opened + RETRY_GRACE && u_memory.watch_events[i].at < closed) begin
        fail($sformatf("stream %0d sent op 0x%02x at cycle %0d while its failed LDFE (cycle %0d) waited for a retry",
                       FAIL_OWNER, u_memory.watch_events[i].op, u_memory.watch_events[i].at, opened));
      end
    end
    if (read_to >= closed) fail($sformatf("LDFE of stream %0d succeeded before STREAM_STATUS was read", FAIL_OWNER));
    if (!status[3]) fail($sformatf("STREAM_STATUS of stream %0d reads 0x%02x while its LDFE waits for a retry", FAIL_OWNER, status));
    $display("sync: stream %0d waited %0d cycles on its failed LDFE (%0d retries), STREAM_STATUS 0x%02x at cycle %0d",
             FAIL_OWNER, closed - opened, retries, status, read_from);
  endtask

  // LDFE without wait, then LDFE with wait: the second is held back exactly
  // when the first retires after the second's execute cycle, and goes out once
  task automatic sync_pair_race();
    longint first_request;
    longint first_response;
    int requests;
    int round;
    int held;
    int offset;
    bit seen [-3:3];
    logic [63:0] instructions;
    for (int d = -3; d <= 3; d++) seen[d] = 0;
    plan_sweep(PAIR_STREAM, NET_LDFE, PAIR_ROUNDS, -5, 2);
    perf_control(0, 1'b1);
    start_race(128'(1) << PAIR_STREAM);
    finish_race(128'(1) << PAIR_STREAM);
    perf_control(1, 1'b0);
    read_counters();

    requests = 0;
    held = 0;
    first_request = -1;
    first_response = -1;
    for (int i = 0; i < u_memory.watch_events.size(); i++) begin
      if (u_memory.watch_events[i].op != NET_LDFE || u_memory.watch_events[i].retry) continue;
      if (u_memory.watch_events[i].response) begin
        if (requests % 2 == 1) first_response = u_memory.watch_events[i].at;
      end else begin
        round = requests / 2;
        if (requests % 2 == 0) begin
          first_request = u_memory.watch_events[i].at;
        end else if (round > 0) begin
          bit was_held;
          offset = race_offset(first_request, first_response);
          was_held = u_memory.watch_events[i].at != first_request + 2 * REPICK;
          if (was_held != (offset > 0)) begin
            fail($sformatf("round %0d: the second LDFE went out %0d cycles after the first (%0d unless held) with the first retiring %0d cycles after its execute",
                           round, u_memory.watch_events[i].at - first_request, 2 * REPICK, offset));
          end
          if (offset >= -3 && offset <= 3) seen[offset] = 1;
          held += int'(was_held);
        end
        requests++;
      end
    end
    require_offsets("LDFE pair", "the second one's execute", seen);
    if (requests != 2 * PAIR_ROUNDS) fail($sformatf("stream %0d sent %0d LDFE requests, %0d expected", PAIR_STREAM, requests, 2 * PAIR_ROUNDS));
    instructions = u_memory.words[PAIR_COUNT_WORD];
    if (64'(counter_issued) != instructions + 64'(held)) begin
      fail($sformatf("ISSUED reads %0d for %0d instructions and %0d held picks", counter_issued, instructions, held));
    end
    $display("sync: LDFE pair swept over %0d rounds, %0d second LDFEs held back, ISSUED %0d", PAIR_ROUNDS - 1, held, counter_issued);
  endtask

  // A store's response around the execute cycle of a DRAIN or a waiting load
  // two instructions later. The DRAIN completes at once when the store has
  // retired by then, else in the cycle after it retires, which moves the
  // stream's next store by as much.
  task automatic sync_store_race(input int stream, input int rounds, input bit drain);
    longint store_request [$];
    longint store_response [$];
    longint load_request [$];
    longint load_response [$];
    string what;
    int offset;
    int shortest;
    int stores;
    int swept;
    bit seen [-3:3];
    bit beside [-3:3];
    for (int d = -3; d <= 3; d++) begin
      seen[d] = 0;
      beside[d] = d == 0;
    end
    what = drain ? "store then DRAIN" : "store then waiting load";
    plan_sweep(stream, NET_ST, rounds, -5);
    start_race(128'(1) << stream);
    finish_race(128'(1) << stream);

    for (int i = 0; i < u_memory.watch_events.size(); i++) begin
      if (u_memory.watch_events[i].op == NET_ST) begin
        if (u_memory.watch_events[i].response) store_response.push_back(u_memory.watch_events[i].at);
        else store_request.push_back(u_memory.watch_events[i].at);
      end else if (u_memory.watch_events[i].op == NET_LD) begin
        if (u_memory.watch_events[i].response) load_response.push_back(u_memory.watch_events[i].at);
        else load_request.push_back(u_memory.watch_events[i].at);
      end
    end

    // the waiting-load program ends with one more store
    swept = store_response.size() - (drain ? 0 : 1);
    if (!drain && load_response.size() < swept) swept = load_response.size();
    if (swept < 3) fail($sformatf("stream %0d sent %0d stores in %0d rounds", stream, store_request.size(), rounds));
    shortest = int'(store_request[2] - store_request[1]);
    for (int k = 1; k < swept - 1; k++) begin
      if (store_request[k + 1] - store_request[k] < shortest) shortest = int'(store_request[k + 1] - store_request[k]);
    end
    for (int k = 1; k < swept; k++) begin
      offset = race_offset(store_request[k], store_response[k]);
      if (offset >= -3 && offset <= 3) seen[offset] = 1;
      if (drain && k < swept - 1 && store_request[k + 1] - store_request[k] != longint'(shortest + (offset > 0 ? offset : 0))) begin
        fail($sformatf("round %0d: store retiring %0d cycles from the DRAIN's execute, next store %0d cycles later, at once %0d",
                       k, offset, store_request[k + 1] - store_request[k], shortest));
      end
      if (!drain && store_response[k] - load_response[k] >= -3 && store_response[k] - load_response[k] <= 3) begin
        beside[store_response[k] - load_response[k]] = 1;
      end
    end
    require_offsets(what, drain ? "the DRAIN's execute" : "the load's execute", seen);
    if (!drain) require_offsets(what, "the load's own response", beside);
    stores = drain ? rounds : rounds + 1;
    if (store_request.size() != stores || load_request.size() != (drain ? 0 : rounds)) begin
      fail($sformatf("stream %0d sent %0d stores and %0d loads in %0d rounds", stream, store_request.size(), load_request.size(), rounds));
    end
    $display("sync: %s swept over %0d rounds", what, rounds - 1);
  endtask

  // A stream started again after its STOP, alone: a waiting load completes
  // on its own response, and each later round's load without wait retires
  // from 0 to 2 * (PLAIN_ROUNDS - 2) cycles after the next instruction
  // executes. A pick of the stream while it is still under way shows in
  // ISSUED, which must equal the instructions that the case gives for this
  // part in word 246 of the stream's block.
  task automatic sync_plain_race(input int stream);
    logic [63:0] instructions;
    instructions = u_memory.words['h8000 + 256 * stream + PLAIN_COUNT_WORD];
    u_memory.plan_op[stream] = NET_LD;
    u_memory.latency_plan[stream].delete();
    for (int n = 0; n < 3; n++) u_memory.latency_plan[stream].push_back(-1);
    for (int k = 0; k < PLAIN_ROUNDS; k++) u_memory.latency_plan[stream].push_back(k == 0 ? 0 : 2 * (k - 1));
    perf_control(0, 1'b1);
    start_race(128'(1) << stream);
    finish_race(128'(1) << stream);
    perf_control(1, 1'b0);
    reg_read(REG_ISSUED, counter_issued);
    if (64'(counter_issued) != instructions) begin
      fail($sformatf("stream %0d started again: ISSUED reads %0d for %0d instructions", stream, counter_issued, instructions));
    end
  endtask

  task automatic run_sync();
    logic [127:0] races;
    races = '0;
    for (int s = FAIL_OWNER; s <= WAIT_STREAM; s++) races[s] = 1'b1;
    load_case("sync");
    if (start_mask != '1) fail("the sync case must start every stream");
    cycle_limit = cycle + 300000;
    u_memory.latency_min = 10;
    u_memory.latency_max = 120;
    u_memory.ready_percent = 90;
    write_pcs();
    perf_control(0, 1'b1);
    start_streams(start_mask & ~races);
    wait_streams_stopped(start_mask & ~races, 40000);
    wait_network_idle();
    perf_control(1, 1'b0);
    read_counters();
    check_fill_count();
    if (counter_issued == 0) fail("ISSUED reads 0 after a whole program");
    if (u_memory.failed_responses == 0) fail("no synchronizing reference failed, so no retry was exercised");
    $display("sync: %0d failed synchronizing responses retried", u_memory.failed_responses);

    // every data bit of every group's retry register, as 0 and as 1
    for (int g = 0; g < 8; g++) begin
      if (~u_memory.retried_store_ones[g] != '0 || ~u_memory.retried_store_zeros[g] != '0) begin
        fail($sformatf("group %0d: STEFs stored on a retry never had data bits 0x%016x at 1 or 0x%016x at 0", g,
                       ~u_memory.retried_store_ones[g], ~u_memory.retried_store_zeros[g]));
      end
    end

    // the races, alone on a network of fixed latency
    u_memory.latency_min = 12;
    u_memory.latency_max = 12;
    u_memory.ready_percent = 100;
    sync_fail_race();
    sync_pair_race();
    sync_store_race(DRAIN_STREAM, DRAIN_ROUNDS, 1);
    sync_store_race(WAIT_STREAM, WAIT_ROUNDS, 0);
    for (int s = 0; s < 128; s++) sync_plain_race(s);
    check_all_stopped();
    check_memory();
  endtask

  // invalidates while streams keep missing; each must finish in bounded time
  localparam longint INVALIDATE_LIMIT = 4000;
  localparam int INVALIDATE_SETTLE = 16;

  task automatic run_cache();
    logic [31:0] data;
    bit invalidate_done;
    load_case("cache");
    u_memory.latency_min = 20;
    u_memory.latency_max = 20;
    write_pcs();
    perf_control(0, 1'b1);
    start_streams(start_mask);
    for (int n = 0; n < 3; n++) begin
      longint accepted;
      longint starts;
      int outstanding;
      clocks(1500);
      begin
        longint start;
        start = cycle;
        while (u_memory.outstanding_count(1, 0) == 0) begin
          if (cycle - start > 2000) fail("no fill outstanding in 2000 cycles before the invalidate");
          clocks(1);
        end
      end
      outstanding = u_memory.outstanding_count(1, 0);
      invalidate_done = 0;
      fork
        begin
          reg_write(REG_INVALIDATE, 32'h1, OKAY, 4'hF, INVALIDATE_LIMIT);
          invalidate_done = 1;
        end
      join_none

      // the write is pending in the core a few cycles after the slave took it; from then on no fill may start
      while (u_axi.writes_accepted == u_axi.writes_answered && !invalidate_done) clocks(1);
      accepted = cycle;
      clocks(INVALIDATE_SETTLE);
      starts = u_memory.fill_starts;
      while (!invalidate_done) clocks(1);
      if (u_memory.fill_starts != starts) begin
        fail($sformatf("%0d line fills started while invalidate %0d was pending (taken at cycle %0d, answered at %0d)",
                       u_memory.fill_starts - starts, n, accepted, cycle));
      end
      $display("invalidate %0d: %0d fill words outstanding, answered %0d cycles after it was taken", n, outstanding, cycle - accepted);
      reg_read(REG_STATUS, data);
      if (!data[0]) fail("STATUS bit0 clear after the invalidate was answered");
    end
    wait_stopped(60000);
    wait_network_idle();
    perf_control(1, 1'b0);
    read_counters();
    check_fill_count();
    check_all_stopped();
    check_memory();
  endtask

  task automatic run_burst();
    load_case("burst");
    u_memory.latency_min = 20;
    u_memory.latency_max = 20;
    u_memory.burst_size = 32;
    u_memory.burst_hold = 3000;
    run_counted_program(40000);
    if (u_memory.bursts == 0) fail("no burst of 32 responses to one group could be formed");
    $display("FIGURE rsp_rate %.3f", real'(32 * u_memory.bursts) / real'(u_memory.burst_edges));
    $display("burst: %0d bursts of 32 delivered, the first at %.3f responses per cycle", u_memory.bursts, u_memory.first_burst_rate);
  endtask

  task automatic run_reqstall();
    longint waiting_before;
    longint requests_before;
    int requests_at_release [128];
    logic [127:0] stopped;
    load_case("reqstall");
    u_memory.latency_min = 10;
    u_memory.latency_max = 60;
    write_pcs();
    perf_control(0, 1'b1);
    start_streams(start_mask);
    clocks(1500);
    u_memory.ready_hold_low = 1;
    clocks(1);
    waiting_before = u_memory.waiting_edges;
    requests_before = u_memory.requests;
    clocks(1000);
    if (u_memory.requests != requests_before) fail("request taken while req_ready was held low");
    if (u_memory.waiting_edges - waiting_before < 500) begin
      fail($sformatf("req_valid high in only %0d of the 1000 stalled cycles: not under load", u_memory.waiting_edges - waiting_before));
    end
    if (u_memory.overdue_count(cycle - 200) != 0) begin
      fail($sformatf("%0d responses left untaken for over 200 cycles while requests were stalled", u_memory.overdue_count(cycle - 200)));
    end
    u_memory.ready_hold_low = 0;
    for (int s = 0; s < 128; s++) requests_at_release[s] = u_memory.request_count[s];
    $display("reqstall: req_valid waited %0d of 1000 stalled cycles, %0d requests outstanding at the release",
             u_memory.waiting_edges - waiting_before, u_memory.pending.size());
    poll_stopped(stopped);
    wait_stopped(30000);
    for (int s = 0; s < 128; s++) begin
      if (start_mask[s] && !stopped[s] && u_memory.request_count[s] == requests_at_release[s]) begin
        fail($sformatf("stream %0d sent no request after the stall", s));
      end
    end
    wait_network_idle();
    perf_control(1, 1'b0);
    read_counters();
    check_fill_count();
    check_all_stopped();
    check_memory();
  endtask

  // the axi case keeps a routine here that no stream starts: it stores 0x600D to PARK_WORD and stops
  localparam logic [29:0] PARK_PC = 30'h200;
  localparam int PARK_WORD = 'h7FF0;

  task automatic run_axi();
    logic [31:0] data;
    int running_stream;
    int idle_stream;
    int paused_stream;
    load_case("axi");
    u_memory.latency_min = 20;
    u_memory.latency_max = 20;
    u_axi.ready_percent = 70;
    u_axi.write_order = 3;

    // reset values
    check_reset_state(1);
    reg_expect(REG_STALE, 32'h0);

    // write strobes and unmapped addresses
    reg_write(REG_SELECT, 32'h2A);
    reg_write(REG_SELECT, 32'h15, SLVERR, 4'h7);
    reg_write(REG_SELECT, 32'h15, SLVERR, 4'h0);
    reg_write(REG_SELECT, 32'h15, SLVERR, 4'h8);
    reg_expect(REG_SELECT, 32'h2A, 32'h7F);
    reg_read(12'h00C, data, SLVERR);
    reg_read(12'h01C, data, SLVERR);
    reg_read(12'h050, data, SLVERR);
    reg_read(12'h0A0, data, SLVERR);
    reg_read(12'hFFC, data, SLVERR);
    reg_write(12'h0A0, 32'h1, SLVERR);
    reg_write(12'h7F0, 32'h1, SLVERR);

    // a read and a write at once
    fork
      reg_write(REG_SELECT, 32'h33);
      reg_expect(REG_ID, ID_VALUE);
    join
    reg_expect(REG_SELECT, 32'h33, 32'h7F);

    // PCs of stopped streams
    write_pcs();
    running_stream = -1;
    idle_stream = -1;
    for (int s = 0; s < 128; s++) begin
      if (start_mask[s] && running_stream < 0) running_stream = s;
      if (!start_mask[s]) idle_stream = s;
    end
    paused_stream = -1;
    for (int s = 127; s >= 0; s--) begin
      if (start_mask[s] && s != running_stream && paused_stream < 0) paused_stream = s;
    end
    if (idle_stream < 0 || paused_stream < 0) fail("the axi case must start at least two streams and leave one stopped");

    perf_control(0, 1'b1);
    reg_expect(REG_PERF_CONTROL, 32'h1, 32'h1);
    start_streams(start_mask);
    for (int k = 0; k < 4; k++) begin
      reg_expect(REG_RUN_SET + 12'(4 * k), mask_word(start_mask, k));
      reg_expect(REG_RUN_CLEAR + 12'(4 * k), mask_word(start_mask, k));
    end
    for (int k = 0; k < 4; k++) begin
      reg_expect(REG_STOPPED + 12'(4 * k), ~mask_word(start_mask, k), ~mask_word(start_mask, k) | mask_word(start_mask, k));
    end

    // status and PC of a running stream, and a refused PC write
    reg_write(REG_SELECT, 32'(running_stream));
    reg_expect(REG_STREAM_STATUS, 32'h01, 32'h21);
    for (int n = 0; n < 8; n++) begin
      reg_read(REG_PC, data);
      if (data[29:16] != '0) fail($sformatf("PC of running stream %0d reads 0x%08x", running_stream, data));
    end
    reg_write(REG_PC, {2'b00, PARK_PC}, SLVERR);
    reg_read(REG_PC, data);
    if (data[29:0] == PARK_PC) fail($sformatf("refused PC write to running stream %0d took effect", running_stream));

    // a stopped stream's PC while the others run, then that stream runs the parked routine
    if (u_memory.words[PARK_WORD] == 64'h600D) fail("park word already holds 0x600D");
    reg_write(REG_SELECT, 32'(idle_stream));
    reg_expect(REG_STREAM_STATUS, 32'h20, 32'h3F);
    reg_write(REG_PC, {2'b00, PARK_PC});
    reg_expect(REG_PC, {2'b00, PARK_PC}, 32'h3FFF_FFFF);
    start_streams(128'(1) << idle_stream);
    start_mask[idle_stream] = 1'b1;

    // pause one stream, rewrite its own PC, resume it
    reg_write(REG_RUN_CLEAR + 12'(4 * (paused_stream / 32)), 32'h1 << (paused_stream % 32));
    begin
      longint start;
      start = cycle;
      forever begin
        reg_read(REG_STOPPED + 12'(4 * (paused_stream / 32)), data);
        if (data[paused_stream % 32]) break;
        if (cycle - start > 5000) fail($sformatf("stream %0d not stopped 5000 cycles after RUN_CLEAR", paused_stream));
        clocks(16);
      end
    end
    reg_write(REG_SELECT, 32'(paused_stream));
    reg_expect(REG_STREAM_STATUS, 32'h20, 32'h3F);
    reg_read(REG_PC, data);
    reg_write(REG_PC, data);
    reg_expect(REG_PC, data, 32'h3FFF_FFFF);
    start_streams(128'(1) << paused_stream);

    wait_stopped(30000);
    wait_network_idle();
    perf_control(1, 1'b0);
    read_counters();
    check_fill_count();
    check_all_stopped();
    check_memory();
    if (u_memory.words[PARK_WORD] != 64'h600D) begin
      fail($sformatf("stream %0d started at PC 0x%03x left 0x%016x in word 0x%04x, expected 0x600D", idle_stream, PARK_PC,
                     u_memory.words[PARK_WORD], PARK_WORD));
    end
  endtask

  task automatic run_mixed();
    load_case("mixed");
    u_memory.latency_min = 10;
    u_memory.latency_max = 10;
    u_memory.burst_size = 8;
    u_memory.burst_hold = 300;
    run_counted_program(30000);
    if (u_memory.bursts == 0) fail("no burst of 8 responses to one group could be formed");
    $display("mixed: %0d bursts of 8 delivered", u_memory.bursts);
  endtask

  task automatic run_order();
    load_case("order");
    u_memory.latency_min = 1;
    u_memory.latency_max = 300;
    u_memory.youngest_first = 1;
    u_memory.ready_percent = 75;
    run_counted_program(80000);
    if (u_memory.overtakes == 0) fail("no response overtook an older one of its stream");
    $display("order: %0d responses overtook an older one of the same stream", u_memory.overtakes);
  endtask

  // both domains together in mid-traffic, while the network discards what it holds of this block
  // both reset pins low together, at the current aclk edge
  task automatic assert_both();
    core_assert_edge = cycle;
    core_release_edge = NEVER;
    axi_assert_edge = cycle;
    axi_release_edge = NEVER;
    axi_reset_window = 1'b1;
    #(drive_delay);
    rst_n = 1'b0;
    aresetn = 1'b0;
    clocks(3);
    hold_check_off = 1'b1;
  endtask

  task automatic reset_both_in_traffic();
    int outstanding;
    u_memory.load_image(case_prefix);
    write_pcs();
    start_streams(start_mask);
    wait_warm(50, 20000);
    while (u_memory.outstanding_count(0, 1) < 4) clocks(1);
    to_aclk_edge();
    outstanding = u_memory.pending.size();
    u_axi.forget_accesses();
    assert_both();
    clocks(1);
    u_memory.discard_all();
    u_memory.freeze = 1;
    clocks(12);
    u_memory.discard_all();
    u_memory.freeze = 0;
    u_memory.load_image(case_prefix);
    to_aclk_edge();
    release_both();
    first_access_after_reset();
    $display("both resets with %0d requests discarded by the network", outstanding);
    check_reset_state(1);
    reg_expect(REG_STALE, 32'h0);
    wait_cache_ready();
    run_program(30000);
    reg_expect(REG_STALE, 32'h0);
  endtask

  // core reset alone with loads, a fill and an AXI write outstanding
  task automatic run_reset_core();
    logic [31:0] data;
    logic [1:0] invalidate_resp;
    bit invalidate_aborted;
    bit invalidate_done;
    bit id_done;
    int extra_stream;
    load_case("reset_core");
    u_memory.latency_min = 600;
    u_memory.latency_max = 600;
    write_pcs();
    start_streams(start_mask);
    begin
      longint start;
      start = cycle;
      while (u_memory.outstanding_count(0, 1) < 4) begin
        if (cycle - start > 20000) fail("fewer than 4 loads ever outstanding");
        clocks(4);
      end
    end

    // a stream that only misses keeps fills outstanding
    extra_stream = -1;
    for (int s = 127; s >= 0; s--) begin
      if (!start_mask[s] && extra_stream < 0) extra_stream = s;
    end
    if (extra_stream < 0) fail("reset_core needs one stream that the case does not start");
    for (int i = 'hF000; i < 'hF100; i++) begin
      if (u_memory.words[i] != '0) fail($sformatf("word 0x%04x is not empty, but the missing stream runs there", i));
    end
    reg_write(REG_SELECT, 32'(extra_stream));
    reg_write(REG_PC, 32'h0000_F000);
    start_streams(128'(1) << extra_stream);
    begin
      longint start;
      start = cycle;
      while (u_memory.outstanding_count(1, 0) == 0) begin
        if (cycle - start > 2000) fail("no fill outstanding");
        clocks(1);
      end
    end

    // invalidate waits for those fills, so it is pending across the reset
    invalidate_done = 0;
    fork
      begin
        u_axi.write(REG_INVALIDATE, 32'h1, 4'hF, 20000, invalidate_resp, invalidate_aborted);
        invalidate_done = 1;
      end
    join_none
    clocks(60);
    if (invalidate_done) fail("invalidate answered while fills were outstanding");
    if (u_memory.outstanding_count(0, 1) == 0 || u_memory.outstanding_count(1, 0) == 0) begin
      fail("loads or fills no longer outstanding at the reset");
    end

    // hold responses back over the reset edge, so every old one arrives after it
    u_memory.freeze = 1;
    while (u_memory.presenting) clocks(1);
    @(posedge clk);
    if (aclk) @(posedge clk);
    core_assert_edge = cycle;
    core_release_edge = NEVER;
    #(drive_delay);
    rst_n = 1'b0;
    clocks(3);
    hold_check_off = 1'b1;
    clocks(1);
    u_memory.make_old();
    u_memory.load_image(case_prefix);
    u_memory.freeze = 0;

    // an access presented during the reset is taken only after it
    id_done = 0;
    fork
      begin
        logic [31:0] id;
        clocks(4);
        reg_read(REG_ID, id);
        if (id !== ID_VALUE) fail($sformatf("ID read across the reset gave 0x%08x", id));
        id_done = 1;
      end
    join_none
    clocks(12);
    to_aclk_edge();
    core_release_edge = cycle;
    expected_gen = 1'b1;
    #(drive_delay);
    rst_n = 1'b1;
    reg_write(REG_SELECT, 32'h5A);
    while (!id_done || !invalidate_done) clocks(1);
    if (!invalidate_done) fail("invalidate pending across the core reset never answered");
    if (invalidate_resp !== SLVERR) fail($sformatf("invalidate pending across the core reset ended with bresp %0d, expected SLVERR", invalidate_resp));
    reg_expect(REG_SELECT, 32'h5A, 32'h7F);
    clocks(4);
    hold_check_off = 1'b0;

    // state after the reset, then the whole program again
    check_reset_state(1);
    wait_cache_ready();
    run_program(40000);
    reg_read(REG_STALE, data);
    if (u_memory.old_responses == 0) fail("no old response was delivered after the reset");
    if (data != 32'(u_memory.old_responses)) begin
      fail($sformatf("STALE reads %0d, %0d old-generation responses were delivered after the reset", data, u_memory.old_responses));
    end
    $display("reset_core: %0d old responses dropped", data);

    // the generation goes back to zero only when both domains are reset
    reset_both_in_traffic();
  endtask

  // AXI reset alone in mid-traffic
  task automatic run_reset_axi();
    logic [31:0] data;
    logic [1:0] resp;
    bit aborted;
    bit write_done;
    longint transfers_before;
    load_case("reset_axi");
    u_memory.latency_min = 20;
    u_memory.latency_max = 80;
    u_memory.ready_percent = 80;
    write_pcs();
    start_streams(start_mask);
    wait_warm(50, 20000);
    reg_write(REG_SELECT, 32'h2A);
    while (cycle - u_memory.last_request_edge > 2) clocks(1);

    // an access in the core when aresetn falls
    write_done = 0;
    fork
      begin
        u_axi.write(REG_INVALIDATE, 32'h1, 4'hF, 20000, resp, aborted);
        write_done = 1;
      end
    join_none
    begin
      longint start;
      start = cycle;
      while (u_axi.writes_accepted == u_axi.writes_answered) begin
        if (cycle - start > 2000) fail("invalidate write not accepted within 2000 cycles");
        clocks(1);
      end
    end
    clocks(8);
    to_aclk_edge();
    axi_assert_edge = cycle;
    axi_release_edge = NEVER;
    axi_reset_window = 1'b1;
    u_axi.abort = 1;
    u_axi.forget_accesses();
    #(drive_delay);
    aresetn = 1'b0;
    transfers_before = u_memory.requests + u_memory.responses;
    repeat (16) to_aclk_edge();
    while (!write_done) clocks(1);
    u_axi.abort = 0;
    if (!aborted) fail($sformatf("write pending at the AXI reset was answered (bresp %0d) instead of abandoned", resp));
    if (u_memory.requests + u_memory.responses == transfers_before) fail("no network transfer while aresetn was asserted: the core stopped");
    to_aclk_edge();
    axi_release_edge = cycle;
    axi_reset_window = 1'b0;
    #(drive_delay);
    aresetn = 1'b1;
    reg_expect(REG_SELECT, 32'h2A, 32'h7F);
    reg_write(REG_SELECT, 32'h2B);
    reg_expect(REG_SELECT, 32'h2B, 32'h7F);
    reg_expect(REG_ID, ID_VALUE);
    wait_stopped(30000);
    wait_network_idle();
    check_all_stopped();
    check_memory();
    reg_expect(REG_STALE, 32'h0);
  endtask

  // network settings of a test, whatever the test before it left
  task automatic plain_network(input int latency_min, input int latency_max);
    u_memory.latency_min = latency_min;
    u_memory.latency_max = latency_max;
    u_memory.ready_percent = 100;
    u_memory.ready_hold_low = 0;
    u_memory.youngest_first = 0;
    u_memory.burst_size = 0;
    u_memory.burst_hold = 0;
    u_memory.random_state = 32'h1234_5678;
  endtask

  function automatic int tag_stream(logic [11:0] tag);
    return int'({tag[7:4], tag[10:8]});
  endfunction

  // Fetch bound of the specification (Fetch and the instruction cache, Guard
  // and forward progress): a stream that misses and is not held back issues
  // within W = 128 E + 128 cycles of its miss, E = 5F + 7G + 3P + 13,
  // G = P + 5, and with req_ready always high F = 90 + R and P = 256. We take
  // R as the longest time from a fill word's request to its response at the
  // ports so far, plus 2 cycles to the fetch unit (Response path) and 8 for
  // the up to four responses ahead of it in the response buffer. From one
  // instruction's pick to the next one's, a stream needs the loop of 10
  // cycles, a pick wait P, 4 cycles to its miss at P4, and W.
  localparam longint FETCH_LOOP = 10;
  localparam longint FETCH_PICK = 256;
  localparam longint FETCH_MISS = 4;
  localparam longint FETCH_RESPONSE_PATH = 2 + 8;

  // A store is at the port at most 84 cycles after its pick (P10, two cycles
  // to req_valid, then it and up to seven entries ahead of it in the tile's
  // queue, each granted within nine transfers). A STOP shows in STOPPED once
  // the stream's stores are answered and our next poll comes. We allow 256
  // for either.
  localparam longint FETCH_SETTLE = 256;

  longint fill_requested [2048];
  longint fill_longest = 0;

  always @(posedge clk) begin
    if (req_valid && req_ready && req_tag[11]) fill_requested[req_tag[10:0]] = cycle;
    if (rsp_valid && rsp_ready && rsp_tag[11] && cycle - fill_requested[rsp_tag[10:0]] > fill_longest) begin
      fill_longest = cycle - fill_requested[rsp_tag[10:0]];
    end
  end

  function automatic longint fetch_r();
    return fill_longest + FETCH_RESPONSE_PATH;
  endfunction

  function automatic longint fetch_w();
    longint fill;
    longint guard;
    fill = 90 + fetch_r();
    guard = FETCH_PICK + 5;
    return 128 * (5 * fill + 7 * guard + 3 * FETCH_PICK + 13) + 128;
  endfunction

  function automatic longint instruction_bound();
    return FETCH_LOOP + FETCH_PICK + FETCH_MISS + fetch_w();
  endfunction

  // Streams under watch, each with the instructions it must issue before
  // its next event at the ports: a store, or its stop once none is left.
  bit     progress_watch = 0;
  bit     progress_watched [128];
  longint progress_since [128];
  int     progress_instructions [128];
  int     progress_events [128];
  longint progress_worst_cycles;
  int     progress_worst_instructions;
  int     progress_worst_stream;

  function automatic void progress_begin();
    for (int s = 0; s < 128; s++) progress_watched[s] = 0;
    progress_worst_cycles = 0;
    progress_worst_instructions = 1;
    progress_worst_stream = -1;
  endfunction

  function automatic void progress_start(int s, int instructions);
    progress_watched[s] = 1;
    progress_since[s] = cycle;
    progress_instructions[s] = instructions;
    progress_events[s] = 0;
  endfunction

  // an event of stream s, and the instructions before its next one (none when 0)
  function automatic void progress_event(int s, int instructions);
    longint taken;
    if (!progress_watched[s]) fail($sformatf("stream %0d has an event at the ports after its last one", s));
    taken = cycle - progress_since[s];
    if (taken * progress_worst_instructions > progress_worst_cycles * progress_instructions[s]) begin
      progress_worst_cycles = taken;
      progress_worst_instructions = progress_instructions[s];
      progress_worst_stream = s;
    end
    progress_events[s]++;
    progress_since[s] = cycle;
    progress_instructions[s] = instructions;
    progress_watched[s] = instructions != 0;
  endfunction

  function automatic void report_progress(string what);
    $display("%s: longest wait %0d cycles for %0d instructions of stream %0d, %0d per instruction, bound %0d per instruction (W %0d, R %0d)",
             what, progress_worst_cycles, progress_worst_instructions, progress_worst_stream,
             progress_worst_cycles / progress_worst_instructions, instruction_bound(), fetch_w(), fetch_r());
  endfunction

  always @(posedge clk) begin
    if (progress_watch) begin
      longint bound;
      bound = instruction_bound();
      for (int s = 0; s < 128; s++) begin
        if (progress_watched[s] && cycle > progress_since[s] + progress_instructions[s] * bound + FETCH_SETTLE) begin
          string since;
          since = "its start";
          if (progress_events[s] != 0) since = $sformatf("its event %0d at the ports", progress_events[s]);
          fail($sformatf("stream %0d made no store or stop in the %0d cycles after %s, over the fetch bound for %0d instructions (%0d each, W %0d, R %0d)%s",
                         s, cycle - progress_since[s], since, progress_instructions[s], bound, fetch_w(), fetch_r(), progress_detail(s)));
        end
      end
    end
  end

  // fetch_livelock, fetch_two_indexes, fetch_third_line and fetch_entry_one:
  // loop streams keep missing on lines of their own, and stream 0, started
  // later, runs eight stores from a line that no other stream uses
  localparam int LIVELOCK_STREAM = 0;
  localparam int LIVELOCK_DELAY = 500;
  localparam int LIVELOCK_STORES = 8;
  localparam int LIVELOCK_STORE_WORD = 'h8000;
  localparam int LIVELOCK_FIRST_STORE = 3;
  localparam int LIVELOCK_NEXT_STORE = 2;
  localparam int LIVELOCK_STOP = 1;
  localparam int LIVELOCK_INSTRUCTIONS = LIVELOCK_FIRST_STORE + (LIVELOCK_STORES - 1) * LIVELOCK_NEXT_STORE + LIVELOCK_STOP;
  localparam int FETCH_LATENCIES [3] = '{1, 5, 20};

  // A store at the tile port in cycle t is on mreq_* in t + 3 and on
  // req_valid two cycles later, after at most one turn of the fetch unit, so
  // it reaches the network port well within this many cycles.
  localparam int LIVELOCK_STORE_DELAY = 16;

  bit     livelock_watch = 0;
  longint livelock_line;
  int     livelock_fills [3];
  int     livelock_index_fills;
  int     livelock_checked_fills;
  int     livelock_stores;
  longint livelock_start;
  longint livelock_fill_edges [$];

  function automatic string progress_detail(int s);
    if (livelock_watch && s == LIVELOCK_STREAM) begin
      return $sformatf(": %0d stores, %0d fills of its first line and %0d of cache index %0d since its start",
                       livelock_stores, livelock_fills[0], livelock_index_fills, livelock_line[6:0]);
    end
    return $sformatf(": %0d stores", u_memory.store_count[s]);
  endfunction

  always @(posedge clk) begin
    if (livelock_watch) begin
      // fills of the index and of stream 0's lines
      if (req_valid && req_ready && req_tag[11] && req_addr[5:3] == 3'd0) begin
        if (req_addr[12:6] == livelock_line[6:0]) livelock_index_fills++;
        for (int k = 0; k < 3; k++) begin
          if (longint'(req_addr[47:6]) == livelock_line + k) livelock_fills[k]++;
        end
        if (longint'(req_addr[47:6]) == livelock_line) livelock_fill_edges.push_back(cycle);
      end

      // stream 0's stores in program order
      if (req_valid && req_ready && !req_tag[11] && tag_stream(req_tag) == LIVELOCK_STREAM) begin
        if (livelock_stores >= LIVELOCK_STORES || req_op != NET_ST) begin
          fail($sformatf("stream %0d sent op 0x%02x to 0x%012x after %0d stores", LIVELOCK_STREAM, req_op, req_addr, livelock_stores));
        end
        if (req_addr != 48'((LIVELOCK_STORE_WORD + livelock_stores) * 8) || req_data != 64'(livelock_stores)) begin
          fail($sformatf("store %0d of stream %0d wrote 0x%016x to 0x%012x, expected %0d to 0x%012x", livelock_stores,
                         LIVELOCK_STREAM, req_data, req_addr, livelock_stores, (LIVELOCK_STORE_WORD + livelock_stores) * 8));
        end
        livelock_stores++;
        progress_event(LIVELOCK_STREAM, livelock_stores == LIVELOCK_STORES ? LIVELOCK_STOP : LIVELOCK_NEXT_STORE);
      end

      // Only stream 0 misses on its own line, so each fill of that line
      // follows a miss of stream 0, and the line is not replaced before the
      // stream has fetched from it once. Before fill j starts, the stream has
      // therefore issued j - 1 instructions. Only its stores show at the
      // port, and with n stores seen it has issued at most 2 + 2n (two
      // before the first store and one between stores).
      while (livelock_fill_edges.size() != 0 && cycle >= livelock_fill_edges[0] + LIVELOCK_STORE_DELAY) begin
        longint started;
        started = livelock_fill_edges.pop_front();
        livelock_checked_fills++;
        if (livelock_checked_fills > 3 + 2 * livelock_stores) begin
          fail($sformatf("fill %0d of stream %0d's line 0x%07x started at cycle %0d, but the stream had made %0d stores by %0d cycles later, so it issued at most %0d instructions from the %0d fills of its line before (%0d fills of cache index %0d since its start)",
                         livelock_checked_fills, LIVELOCK_STREAM, livelock_line, started, livelock_stores, LIVELOCK_STORE_DELAY,
                         2 + 2 * livelock_stores, livelock_checked_fills - 1, livelock_index_fills, livelock_line[6:0]));
        end
      end
    end
  end

  // The PC of a running stream moves with each instruction it issues, so we
  // read it until it moves. Each read takes an empty slot, which delays a
  // pick by a cycle at most (Two-level pick), and the bound grows by as much.
  longint probe_worst;

  task automatic probe_loop_stream(input int stream);
    logic [31:0] first;
    logic [31:0] pc;
    longint start;
    longint began;
    int reads;
    reg_write(REG_SELECT, 32'(stream));
    start = cycle;
    reg_read(REG_PC, first);
    reads = 1;
    forever begin
      began = cycle;
      reg_read(REG_PC, pc);
      reads++;
      if (pc != first) break;
      if (began > start + instruction_bound() + FETCH_SETTLE + reads) begin
        fail($sformatf("loop stream %0d still at PC 0x%08x %0d cycles after the first of %0d reads, over the fetch bound of one instruction (%0d, W %0d, R %0d)",
                       stream, pc, began - start, reads, instruction_bound(), fetch_w(), fetch_r()));
      end
    end
    if (cycle - start > probe_worst) probe_worst = cycle - start;
  endtask

  task automatic require_running(input logic [127:0] mask, input string when);
    logic [31:0] data;
    for (int k = 0; k < 4; k++) begin
      if (mask_word(mask, k) != 0) begin
        reg_read(REG_RUN_SET + 12'(4 * k), data);
        if ((data & mask_word(mask, k)) != mask_word(mask, k)) begin
          fail($sformatf("loop streams %0d..%0d running 0x%08x %s, started 0x%08x (loops too short)",
                         32 * k, 32 * k + 31, data, when, mask_word(mask, k)));
        end
      end
    end
  endtask

  // One round at a fixed latency. The loop streams must still run when
  // stream 0 stops, or its lines had no contender at the end, and then each
  // must issue within the bound too before we stop them.
  task automatic fetch_round(input string name, input int latency, input bit probe);
    logic [127:0] loopers;
    logic [31:0] data;
    int first_line;
    load_case(name);
    plain_network(latency, latency);
    fill_longest = latency + 1;
    write_pcs();
    loopers = start_mask & ~(128'(1) << LIVELOCK_STREAM);
    start_streams(loopers);
    clocks(LIVELOCK_DELAY);

    // stream 0 under watch
    livelock_line = longint'(start_words[LIVELOCK_STREAM][29:3]);
    for (int k = 0; k < 3; k++) livelock_fills[k] = 0;
    livelock_index_fills = 0;
    livelock_checked_fills = 0;
    livelock_stores = 0;
    livelock_fill_edges.delete();
    livelock_watch = 1;
    progress_begin();
    reg_write(REG_RUN_SET + 12'(4 * (LIVELOCK_STREAM / 32)), 32'h1 << (LIVELOCK_STREAM % 32));
    livelock_start = cycle;
    progress_start(LIVELOCK_STREAM, LIVELOCK_FIRST_STORE);
    progress_watch = 1;
    cycle_limit = cycle + 2 * LIVELOCK_INSTRUCTIONS * instruction_bound();
    forever begin
      reg_read(REG_STOPPED + 12'(4 * (LIVELOCK_STREAM / 32)), data);
      if (data[LIVELOCK_STREAM % 32]) break;
      clocks(16);
    end
    if (livelock_stores != LIVELOCK_STORES) begin
      fail($sformatf("stream %0d stopped after %0d of its %0d stores", LIVELOCK_STREAM, livelock_stores, LIVELOCK_STORES));
    end
    progress_event(LIVELOCK_STREAM, 0);
    progress_watch = 0;
    livelock_watch = 0;
    $display("%s at latency %0d: stream %0d stopped %0d cycles after its start, %0d fills of its first line and %0d of cache index %0d",
             name, latency, LIVELOCK_STREAM, cycle - livelock_start, livelock_fills[0], livelock_index_fills, livelock_line[6:0]);
    report_progress($sformatf("%s at latency %0d", name, latency));
    first_line = 8 - int'(start_words[LIVELOCK_STREAM][2:0]);
    if (livelock_fills[0] > first_line || livelock_fills[1] != 1 || livelock_fills[2] != 1) begin
      fail($sformatf("stream %0d's three lines were filled %0d, %0d and %0d times, at most %0d, 1 and 1 expected",
                     LIVELOCK_STREAM, livelock_fills[0], livelock_fills[1], livelock_fills[2], first_line));
    end
    require_running(loopers, $sformatf("when stream %0d stopped", LIVELOCK_STREAM));

    // each loop stream issues while the others go on missing
    if (probe) begin
      probe_worst = 0;
      for (int s = 0; s < 128; s++) begin
        if (loopers[s]) probe_loop_stream(s);
      end
      require_running(loopers, "after their PCs were read");
      $display("%s at latency %0d: every loop stream's PC moved within %0d cycles of its first read, bound %0d",
               name, latency, probe_worst, instruction_bound() + FETCH_SETTLE);
    end

    for (int k = 0; k < 4; k++) begin
      if (mask_word(loopers, k) != 0) reg_write(REG_RUN_CLEAR + 12'(4 * k), mask_word(loopers, k));
    end
    wait_stopped(20000);
    wait_network_idle();
    check_all_stopped();
    check_memory();
  endtask

  task automatic run_fetch_livelock();
    fetch_round("fetch_livelock", 1, 0);
  endtask

  // every latency, or the one given by +fetch_latency=N
  task automatic run_fetch_latencies(input string name);
    int only;
    bit first;
    only = 0;
    void'($value$plusargs("fetch_latency=%d", only));
    first = 1;
    foreach (FETCH_LATENCIES[k]) begin
      if (only == 0 || only == FETCH_LATENCIES[k]) begin
        if (!first) reset_between_tests();
        fetch_round(name, FETCH_LATENCIES[k], 1);
        first = 0;
      end
    end
    if (first) fail($sformatf("fetch_latency=%0d is none of the test's latencies", only));
  endtask

  // fetch_livelock_128: every stream enters at its own line, streams s and
  // s + 64 on one cache index, and jumps to shared code on indexes 0 to 3,
  // whose loop stores its count
  localparam int LIVELOCK_128_BLOCK = 'h8000;
  localparam int LIVELOCK_128_FIRST_STORE = 10;
  localparam int LIVELOCK_128_NEXT_STORE = 17;

  bit     livelock_128_watch = 0;
  int     livelock_128_loop_stores;
  int     livelock_128_counts [128];
  longint livelock_128_second [128];

  always @(posedge clk) begin
    if (livelock_128_watch && req_valid && req_ready && !req_tag[11]) begin
      int s;
      logic [47:0] base;
      s = tag_stream(req_tag);
      base = 48'((LIVELOCK_128_BLOCK + 256 * s) * 8);
      if (req_op != NET_ST) begin
        fail($sformatf("stream %0d sent op 0x%02x to 0x%012x, only stores expected", s, req_op, req_addr));
      end else if (req_addr != base || livelock_128_counts[s] >= livelock_128_loop_stores) begin
        fail($sformatf("stream %0d stored 0x%016x to 0x%012x after %0d counts, only the %0d counts of its loop expected",
                       s, req_data, req_addr, livelock_128_counts[s], livelock_128_loop_stores));
      end else begin
        if (req_data != 64'(livelock_128_counts[s])) begin
          fail($sformatf("store %0d of stream %0d wrote %0d, expected %0d", livelock_128_counts[s], s, req_data, livelock_128_counts[s]));
        end
        livelock_128_counts[s]++;
        if (livelock_128_counts[s] == 1) progress_event(s, LIVELOCK_128_NEXT_STORE);
        if (livelock_128_counts[s] == 2) begin
          livelock_128_second[s] = cycle;
          progress_event(s, 0);
        end
      end
    end
  end

  // One round from a cold cache, stopped once every stream has made its
  // second store. Whether a stream starves depends on the latencies drawn, so
  // the test runs three rounds on three sequences of them.
  localparam int LIVELOCK_128_ROUNDS = 3;
  localparam logic [31:0] LIVELOCK_128_SEEDS [LIVELOCK_128_ROUNDS] = '{32'h1234_5678, 32'h9E37_79B9, 32'hDEAD_BEEF};

  task automatic livelock_128_round(input int round);
    longint start;
    longint last_second;
    int short;
    logic [31:0] data;
    load_case("fetch_livelock_128");
    if (start_mask != '1) fail("the fetch_livelock_128 case must start every stream");
    plain_network(20, 40);
    u_memory.random_state = LIVELOCK_128_SEEDS[round];
    fill_longest = 41;
    write_pcs();

    // the loop's store count is the final value of each stream's first word
    livelock_128_loop_stores = int'(u_memory.expected_words[LIVELOCK_128_BLOCK]);
    for (int s = 0; s < 128; s++) livelock_128_counts[s] = 0;
    livelock_128_watch = 1;
    progress_begin();
    start_streams(start_mask);
    start = cycle;
    for (int s = 0; s < 128; s++) progress_start(s, LIVELOCK_128_FIRST_STORE);
    progress_watch = 1;
    cycle_limit = cycle + 2 * (LIVELOCK_128_FIRST_STORE + LIVELOCK_128_NEXT_STORE) * instruction_bound();

    // second stores
    forever begin
      short = 0;
      for (int s = 0; s < 128; s++) short += int'(livelock_128_counts[s] < 2);
      if (short == 0) break;
      clocks(16);
    end
    progress_watch = 0;
    last_second = 0;
    for (int s = 0; s < 128; s++) begin
      if (livelock_128_second[s] - start > last_second) last_second = livelock_128_second[s] - start;
    end

    // every stream must still be looping, so the others kept missing to the end
    for (int k = 0; k < 4; k++) begin
      reg_read(REG_RUN_SET + 12'(4 * k), data);
      if (data != '1) fail($sformatf("round %0d: streams %0d..%0d running 0x%08x at the last second store (loops too short)", round, 32 * k, 32 * k + 31, data));
    end

    // stop every stream
    for (int k = 0; k < 4; k++) reg_write(REG_RUN_CLEAR + 12'(4 * k), 32'hFFFF_FFFF);
    wait_stopped(20000);
    wait_network_idle();
    livelock_128_watch = 0;
    check_all_stopped();

    // the network performs a stream's stores in order, so its word holds its last count
    for (int s = 0; s < 128; s++) begin
      if (u_memory.words[LIVELOCK_128_BLOCK + 256 * s] != 64'(livelock_128_counts[s] - 1)) begin
        fail($sformatf("round %0d: stream %0d's word holds %0d after %0d stores of its count", round, s,
                       u_memory.words[LIVELOCK_128_BLOCK + 256 * s], livelock_128_counts[s]));
      end
    end
    $display("fetch_livelock_128 round %0d: every stream made its second store within %0d cycles of the start", round, last_second);
    report_progress($sformatf("fetch_livelock_128 round %0d", round));
  endtask

  task automatic run_fetch_livelock_128();
    for (int round = 0; round < LIVELOCK_128_ROUNDS; round++) begin
      if (round > 0) reset_between_tests();
      livelock_128_round(round);
    end
  endtask

  // credit_rate: the 16 streams of group 0 spin on synchronizing loads of
  // empty words, so tile 0 sends only retries, against its two credits
  localparam int CREDIT_FILLER = 1;
  localparam int CREDIT_WINDOW = 4000;

  // The spine returns a credit in the first cycle in which its request is on
  // req_valid, which with req_ready high is the cycle the network takes it.
  // The send that uses it is on mreq_valid two cycles later and on req_valid
  // two more cycles later.
  localparam int CREDIT_LOOP = 4;

  // A failed response taken at the port is in the tile's retry register
  // within this many cycles: r5 of the response path, plus a few cycles
  // behind other responses in the response buffer. Of the retries counted
  // as waiting, up to three may already be on their way to the port, so the
  // rule is checked only when more are counted.
  localparam int CREDIT_PARK = 16;
  localparam int CREDIT_WAITING = 4;

  bit     credit_watch = 0;
  bit     credit_failed_seen [128];
  longint credit_previous [2];
  longint credit_expected [$];
  int     credit_expected_waiting [$];
  longint credit_missed;
  int     credit_missed_waiting;
  int     credit_checked;
  int     credit_unchecked;

  function automatic bit credit_spinner(int s);
    return s % 8 == 0;
  endfunction

  always @(posedge clk) begin
    if (rsp_valid && rsp_ready && rsp_fail && !rsp_tag[11]) credit_failed_seen[tag_stream(rsp_tag)] = 1;
    if (credit_watch) begin
      bit taken;
      taken = req_valid && req_ready;
      if (taken) begin
        int waiting;
        if (req_tag[11] || !credit_spinner(tag_stream(req_tag))) begin
          fail($sformatf("request tag 0x%03x addr 0x%012x in the measurement, only tile 0's retries expected", req_tag, req_addr));
        end
        if (cycle - credit_previous[1] < CREDIT_LOOP) begin
          fail($sformatf("tile 0's requests reached the port in cycles %0d, %0d and %0d, more than its two credits allow",
                         credit_previous[1], credit_previous[0], cycle));
        end
        credit_previous[1] = credit_previous[0];
        credit_previous[0] = cycle;
        if (credit_missed >= 0) begin
          fail($sformatf("credit on mreq_credit in cycle %0d (its request reached req_valid then) with %0d retries waiting, the next send reached req_valid in %0d, so mreq_valid came %0d cycles after the credit (2 required)",
                         credit_missed, credit_missed_waiting, cycle, cycle - 2 - credit_missed));
        end
        waiting = 0;
        for (int s = 0; s < 128; s += 8) begin
          if (u_memory.sync_state[s] == 2 && u_memory.failed_edge[s] <= cycle - CREDIT_PARK) waiting++;
        end
        if (waiting >= CREDIT_WAITING) begin
          credit_expected.push_back(cycle + CREDIT_LOOP);
          credit_expected_waiting.push_back(waiting);
        end else begin
          credit_unchecked++;
        end
      end
      if (credit_expected.size() != 0 && credit_expected[0] == cycle) begin
        longint credit;
        int waiting;
        credit = credit_expected.pop_front() - CREDIT_LOOP;
        waiting = credit_expected_waiting.pop_front();
        if (taken) begin
          credit_checked++;
        end else if (credit_missed < 0) begin
          credit_missed = credit;
          credit_missed_waiting = waiting;
        end
      end
      if (credit_missed >= 0 && cycle - credit_missed > 4 * CREDIT_LOOP) begin
        fail($sformatf("credit on mreq_credit in cycle %0d with %0d retries waiting, and no send reached req_valid in the %0d cycles after",
                       credit_missed, credit_missed_waiting, 4 * CREDIT_LOOP));
      end
    end
  end

  task automatic run_credit_rate();
    logic [127:0] spinners;
    longint start;
    real rate;
    load_case("credit_rate");
    plain_network(1, 1);
    write_pcs();
    spinners = '0;
    for (int s = 0; s < 128; s++) begin
      spinners[s] = credit_spinner(s);
      credit_failed_seen[s] = 0;
    end
    if ((start_mask & ~spinners) != 128'(1) << CREDIT_FILLER) fail("the credit_rate case must start group 0 and its filler only");
    start_streams(spinners);

    // steady once every spinner has failed and the fills are over
    start = cycle;
    forever begin
      bit all_failed;
      all_failed = 1;
      for (int s = 0; s < 128; s += 8) all_failed &= credit_failed_seen[s];
      if (all_failed && cycle - u_memory.last_fill_edge > 200) break;
      if (cycle - start > 20000) fail("group 0's streams were not all spinning 20000 cycles after the start");
      clocks(8);
    end

    // counting window
    credit_previous[0] = -CREDIT_LOOP;
    credit_previous[1] = -CREDIT_LOOP;
    credit_expected.delete();
    credit_expected_waiting.delete();
    credit_missed = -1;
    credit_checked = 0;
    credit_unchecked = 0;
    credit_watch = 1;
    perf_control(0, 1'b1);
    clocks(CREDIT_WINDOW);
    perf_control(1, 1'b0);
    credit_watch = 0;
    read_counters();
    rate = ratio(counter_requests, counter_cycles);
    $display("credit_rate: REQUESTS %0d in CYCLES %0d, %.3f a cycle; %0d credits used two cycles after they came back, %0d with too few retries waiting to judge",
             counter_requests, counter_cycles, rate, credit_checked, credit_unchecked);
    if (longint'(counter_requests) * 2 < longint'(counter_cycles) - 4 || longint'(counter_requests) * 2 > longint'(counter_cycles) + 4) begin
      fail($sformatf("tile 0 got %0d requests in %0d cycles (%.3f a cycle), 2 in every 4 required", counter_requests, counter_cycles, rate));
    end
    if (credit_checked < counter_requests / 2) begin
      fail($sformatf("only %0d of %0d sends were judged against their credits", credit_checked, counter_requests));
    end

    // the filler ends the spin
    start_streams(128'(1) << CREDIT_FILLER);
    wait_stopped(20000);
    wait_network_idle();
    check_all_stopped();
    check_memory();
  endtask

  // The last two picks before a sweep read the cache in its first two cycles
  // and must get their own words. We invalidate only once no line has been
  // filled for a whole pass of the longest loop, so that every loop line, those
  // at the last four indexes included, is valid. A wrong word shows as a wrong
  // sum.
  localparam int INVALIDATE_ROUNDS = 6;
  localparam longint INVALIDATE_REFILL = 32;
  localparam longint INVALIDATE_QUIET = 400;

  task automatic run_invalidate_reads();
    logic [31:0] data;
    logic [127:0] running;
    longint last;
    load_case("invalidate_reads");
    u_memory.latency_min = 4;
    u_memory.latency_max = 4;
    write_pcs();
    start_streams(start_mask);
    for (int n = 0; n < INVALIDATE_ROUNDS; n++) begin
      // Wait for the misses after the last sweep to start their fills, or the
      // quiet time would count from the fills before it.
      clocks(INVALIDATE_REFILL);
      wait_warm(INVALIDATE_QUIET, 5000);

      // another phase of the loops each round
      clocks(1 + 5 * n);
      reg_write(REG_INVALIDATE, 32'h1, OKAY, 4'hF, INVALIDATE_LIMIT);
    end

    // A stream that stopped early has either run a wrong word, which the
    // memory check reports first, or a program too short for the rounds.
    for (int k = 0; k < 4; k++) begin
      reg_read(REG_RUN_SET + 12'(4 * k), data);
      running[32 * k +: 32] = data;
    end
    last = cycle;

    wait_stopped(30000);
    $display("invalidate_reads: %0d invalidates, the last answered at cycle %0d, every stream stopped by cycle %0d",
             INVALIDATE_ROUNDS, last, cycle);
    wait_network_idle();
    check_all_stopped();
    check_memory();
    if (running != start_mask) begin
      fail($sformatf("streams %032x had stopped by the last invalidate (program too short)", start_mask & ~running));
    end
  endtask

  // between two tests of a list: both domains reset while the network holds nothing of the block
  task automatic reset_between_tests();
    wait_network_idle();
    to_aclk_edge();
    u_axi.ready_percent = 100;
    u_axi.write_order = 0;
    assert_both();
    clocks(13);
    to_aclk_edge();
    release_both();
    first_access_after_reset();
    check_reset_state(1);
    wait_cache_ready();
  endtask

  // sequence
  string test_list;
  string tests [$];

  function automatic void split_tests(string list);
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        tests.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_list)) begin
      test_name = "none";
      fail("no +test=NAME given");
    end
    split_tests(test_list);
    void'($value$plusargs("cases=%s", case_directory));
    if ($test$plusargs("verbose")) u_memory.verbose = 1;
    if ($test$plusargs("axi_verbose")) u_axi.verbose = 1;

    power_on_reset();
    first_access_after_reset();
    wait_cache_ready();

    foreach (tests[k]) begin
      test_name = tests[k];
      if (k > 0) reset_between_tests();
      cycle_limit = cycle + 150000;
      case (test_name)
        "sustain": run_sustain();
        "irregular": run_irregular();
        "virus": run_virus();
        "sync": run_sync();
        "cache": run_cache();
        "burst": run_burst();
        "reqstall": run_reqstall();
        "axi": run_axi();
        "reset_core": run_reset_core();
        "reset_axi": run_reset_axi();
        "mixed": run_mixed();
        "order": run_order();
        "fetch_livelock": run_fetch_livelock();
        "fetch_livelock_128": run_fetch_livelock_128();
        "fetch_two_indexes": run_fetch_latencies("fetch_two_indexes");
        "fetch_third_line": run_fetch_latencies("fetch_third_line");
        "fetch_entry_one": run_fetch_latencies("fetch_entry_one");
        "credit_rate": run_credit_rate();
        "invalidate_reads": run_invalidate_reads();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      reg_expect(REG_STALE, 32'h0);
      reg_expect(REG_STATUS, 32'h1, 32'h1);
      clocks(4);
      if (u_axi.writes_accepted != u_axi.writes_answered || u_axi.reads_accepted != u_axi.reads_answered) begin
        fail($sformatf("AXI accesses without a response: writes %0d/%0d reads %0d/%0d", u_axi.writes_answered,
                       u_axi.writes_accepted, u_axi.reads_answered, u_axi.reads_accepted));
      end
    end
    $display("FIGURE cycles %0d", cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
