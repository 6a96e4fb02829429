`timescale 1ns/1ps
// AXI4-Lite master with response checks

module mtp_tb_axi (
  input  logic        aclk,
  input  longint      cycle,
  input  logic        check_enable,
  input  logic        reset_window,

  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [11:0] s_axi_awaddr,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  input  logic [1:0]  s_axi_bresp,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  output logic [11:0] s_axi_araddr,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp
);

  // behaviour, set by the test sequence; inputs of the slave change this long after an edge
  real drive_delay = 0.3;
  bit  abort = 0;
  int  ready_percent = 100;
  int  write_order = 0;
  bit  verbose = 0;
  logic [31:0] random_state = 32'h9e37_79b9;

  // accepted accesses and their responses
  longint writes_accepted = 0;
  longint writes_answered = 0;
  longint reads_accepted = 0;
  longint reads_answered = 0;
  longint aw_count = 0;
  longint w_count = 0;
  bit     failed = 0;

  // previous edge, for the hold rule
  logic        b_waiting = 0;
  logic [1:0]  b_previous;
  logic        r_waiting = 0;
  logic [31:0] r_previous_data;
  logic [1:0]  r_previous_resp;

  initial begin
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
  end

  function automatic void fail(string message);
    if (!failed) begin
      $display("BENCH FAIL axi: %s (cycle %0d)", message, cycle);
    end
    failed = 1;
    $finish;
  endfunction

  function automatic logic [31:0] next_random();
    logic [31:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  // a reset of the slave ends every access it had
  function automatic void forget_accesses();
    writes_accepted = 0;
    writes_answered = 0;
    reads_accepted = 0;
    reads_answered = 0;
    aw_count = 0;
    w_count = 0;
    b_waiting = 0;
    r_waiting = 0;
  endfunction

  // monitor
  always @(posedge aclk) begin
    if (verbose) begin
      $display("%0d: aclk aw %0d/%0d w %0d/%0d b %0d/%0d ar %0d/%0d r %0d/%0d rdata %08x", cycle, s_axi_awvalid, s_axi_awready,
               s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready, s_axi_arvalid, s_axi_arready, s_axi_rvalid, s_axi_rready, s_axi_rdata);
    end
    if (check_enable && !reset_window) begin
      if (s_axi_bvalid && writes_answered >= writes_accepted) begin
        fail($sformatf("bvalid (bresp %0d) without an accepted write", s_axi_bresp));
      end
      if (s_axi_rvalid && reads_answered >= reads_accepted) begin
        fail($sformatf("rvalid (rdata 0x%08x) without an accepted read", s_axi_rdata));
      end
      if (b_waiting && (!s_axi_bvalid || s_axi_bresp != b_previous)) begin
        fail("write response changed or withdrawn before bready");
      end
      if (r_waiting && (!s_axi_rvalid || s_axi_rdata != r_previous_data || s_axi_rresp != r_previous_resp)) begin
        fail("read response changed or withdrawn before rready");
      end
      b_waiting = s_axi_bvalid && !s_axi_bready;
      b_previous = s_axi_bresp;
      r_waiting = s_axi_rvalid && !s_axi_rready;
      r_previous_data = s_axi_rdata;
      r_previous_resp = s_axi_rresp;

      if (s_axi_bvalid && s_axi_bready) begin
        writes_answered++;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        reads_answered++;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        aw_count++;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_count++;
      end
      writes_accepted = aw_count < w_count ? aw_count : w_count;
      if (s_axi_arvalid && s_axi_arready) begin
        reads_accepted++;
      end
    end else begin
      b_waiting = 0;
      r_waiting = 0;
    end
    s_axi_bready <= (next_random() % 100) < ready_percent;
    s_axi_rready <= (next_random() % 100) < ready_percent;
  end

  // one write; aborted when the bench resets the slave
  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, input longint limit,
                       output logic [1:0] resp, output bit aborted);
    int order;
    int delay;
    bit aw_done;
    bit w_done;
    bit aw_valid;
    bit w_valid;
    longint start;
    order = write_order == 3 ? int'(next_random() % 3) : write_order;
    delay = order == 0 ? 0 : int'(next_random() % 4) + 1;
    aborted = 0;
    resp = 2'bxx;
    aw_done = 0;
    w_done = 0;
    aw_valid = order != 2;
    w_valid = order != 1;
    start = cycle;
    #(drive_delay);
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_awvalid = aw_valid;
    s_axi_wvalid = w_valid;
    forever begin
      @(posedge aclk);
      if (abort) begin
        aborted = 1;
        #(drive_delay);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        if (!aw_done || !w_done) fail($sformatf("write response to 0x%03x before both address and data were taken", addr));
        resp = s_axi_bresp;
        return;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        aw_done = 1;
        aw_valid = 0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_done = 1;
        w_valid = 0;
      end
      if (delay > 0) begin
        delay--;
        if (delay == 0) begin
          if (order == 2) aw_valid = 1;
          if (order == 1) w_valid = 1;
        end
      end
      if (cycle - start > limit) begin
        fail($sformatf("write to 0x%03x data 0x%08x not answered within %0d cycles (address %0s, data %0s)", addr, data, limit,
                       aw_done ? "taken" : "waiting", w_done ? "taken" : "waiting"));
      end
      #(drive_delay);
      s_axi_awvalid = aw_valid;
      s_axi_wvalid = w_valid;
    end
  endtask

  task automatic read(input logic [11:0] addr, input longint limit, output logic [31:0] data, output logic [1:0] resp,
                      output bit aborted);
    bit ar_done;
    longint start;
    aborted = 0;
    data = 'x;
    resp = 2'bxx;
    ar_done = 0;
    start = cycle;
    #(drive_delay);
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    forever begin
      @(posedge aclk);
      if (abort) begin
        aborted = 1;
        #(drive_delay);
        s_axi_arvalid = 1'b0;
        return;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        if (!ar_done) fail($sformatf("read response to 0x%03x before its address was taken", addr));
        data = s_axi_rdata;
        resp = s_axi_rresp;
        return;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        ar_done = 1;
        #(drive_delay);
        s_axi_arvalid = 1'b0;
      end
      if (cycle - start > limit) begin
        fail($sformatf("read of 0x%03x not answered within %0d cycles (address %0s)", addr, limit, ar_done ? "taken" : "waiting"));
      end
    end
  endtask

endmodule
