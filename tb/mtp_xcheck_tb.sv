`timescale 1ns/1ps
// Four-state check: no control output of mtp is unknown once the resets have acted

module mtp_xcheck_tb;

  localparam integer HALF_PERIOD_PS = 625;

  reg         clk = 1'b0;
  reg         aclk = 1'b0;
  reg         rst_n = 1'b0;
  reg         aresetn = 1'b0;
  reg         test_mode = 1'b0;
  reg         scan_en = 1'b0;
  reg  [40:0] scan_in = 41'b0;
  wire [40:0] scan_out;

  wire        req_valid;
  reg         req_ready = 1'b1;
  wire [47:0] req_addr;
  wire [63:0] req_data;
  wire [7:0]  req_op;
  wire [11:0] req_tag;
  reg         rsp_valid = 1'b0;
  wire        rsp_ready;
  reg  [63:0] rsp_data = 64'b0;
  reg  [47:0] rsp_addr = 48'b0;
  reg  [11:0] rsp_tag = 12'b0;
  reg         rsp_full = 1'b0;
  reg         rsp_fail = 1'b0;

  reg         s_axi_awvalid = 1'b0;
  wire        s_axi_awready;
  reg  [11:0] s_axi_awaddr = 12'b0;
  reg         s_axi_wvalid = 1'b0;
  wire        s_axi_wready;
  reg  [31:0] s_axi_wdata = 32'b0;
  reg  [3:0]  s_axi_wstrb = 4'b0;
  wire        s_axi_bvalid;
  reg         s_axi_bready = 1'b1;
  wire [1:0]  s_axi_bresp;
  reg         s_axi_arvalid = 1'b0;
  wire        s_axi_arready;
  reg  [11:0] s_axi_araddr = 12'b0;
  wire        s_axi_rvalid;
  reg         s_axi_rready = 1'b1;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;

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

  // aclk rises on every other clk rising edge
  always begin
    #(HALF_PERIOD_PS / 1000.0);
    clk = 1'b1;
    aclk = ~aclk;
    #(HALF_PERIOD_PS / 1000.0);
    clk = 1'b0;
  end

  integer cycle = 0;
  integer errors = 0;
  reg     checking = 1'b0;
  reg     checking_axi = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // control outputs, and payloads while they are valid
  always @(posedge clk) begin
    if (checking) begin
      if (^{req_valid, rsp_ready, scan_out} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10) $display("XCHECK FAIL cycle %0d: req_valid %b rsp_ready %b scan_out %b", cycle, req_valid, rsp_ready, scan_out);
      end
    end
    if (checking_axi) begin
      if (^{s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("XCHECK FAIL cycle %0d: awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
                   cycle, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp);
        end
      end
      if (s_axi_rvalid === 1'b1 && ^s_axi_rdata === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10) $display("XCHECK FAIL cycle %0d: rdata %h while rvalid", cycle, s_axi_rdata);
      end
      if (req_valid === 1'b1 && ^{req_addr, req_op, req_tag} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10) $display("XCHECK FAIL cycle %0d: request addr %h op %h tag %h", cycle, req_addr, req_op, req_tag);
      end
    end
  end

  // inputs change a quarter period after the edge
  task wait_aclk;
    begin
      @(posedge aclk);
      #(HALF_PERIOD_PS / 2000.0);
    end
  endtask

  task axi_write;
    input [11:0] addr;
    input [31:0] data;
    input [3:0]  strb;
    integer      wait_cycles;
    reg          aw_done;
    reg          w_done;
    begin
      #(HALF_PERIOD_PS / 2000.0);
      s_axi_awaddr = addr;
      s_axi_wdata = data;
      s_axi_wstrb = strb;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      aw_done = 1'b0;
      w_done = 1'b0;
      wait_cycles = 0;
      while (!(aw_done && w_done) && wait_cycles < 200) begin
        @(posedge aclk);
        if (s_axi_awvalid && s_axi_awready === 1'b1) aw_done = 1'b1;
        if (s_axi_wvalid && s_axi_wready === 1'b1) w_done = 1'b1;
        #(HALF_PERIOD_PS / 2000.0);
        if (aw_done) s_axi_awvalid = 1'b0;
        if (w_done) s_axi_wvalid = 1'b0;
        wait_cycles = wait_cycles + 1;
      end
      while (s_axi_bvalid !== 1'b1 && wait_cycles < 400) begin
        wait_aclk;
        wait_cycles = wait_cycles + 1;
      end
      if (wait_cycles >= 400) begin
        errors = errors + 1;
        $display("XCHECK FAIL write to %h not answered", addr);
      end
      wait_aclk;
    end
  endtask

  task axi_read;
    input [11:0] addr;
    integer      wait_cycles;
    begin
      #(HALF_PERIOD_PS / 2000.0);
      s_axi_araddr = addr;
      s_axi_arvalid = 1'b1;
      wait_cycles = 0;
      while (s_axi_arvalid && wait_cycles < 200) begin
        @(posedge aclk);
        if (s_axi_arready === 1'b1) begin
          #(HALF_PERIOD_PS / 2000.0);
          s_axi_arvalid = 1'b0;
        end else begin
          #(HALF_PERIOD_PS / 2000.0);
        end
        wait_cycles = wait_cycles + 1;
      end
      while (s_axi_rvalid !== 1'b1 && wait_cycles < 400) begin
        wait_aclk;
        wait_cycles = wait_cycles + 1;
      end
      if (wait_cycles >= 400) begin
        errors = errors + 1;
        $display("XCHECK FAIL read of %h not answered", addr);
      end
      wait_aclk;
    end
  endtask

  integer k;

  initial begin
    // both resets for 8 clk cycles; the core has reset after 4, the aclk side after 8
    repeat (4) @(posedge clk);
    checking = 1'b1;
    repeat (4) @(posedge clk);
    checking_axi = 1'b1;
    wait_aclk;
    rst_n = 1'b1;
    aresetn = 1'b1;

    // idle
    repeat (200) @(posedge clk);

    // register accesses, about 200 cycles
    axi_read(12'h000);
    axi_read(12'h004);
    axi_write(12'h010, 32'h0000_0005, 4'hF);
    axi_read(12'h010);
    axi_write(12'h014, 32'h0000_0100, 4'hF);
    axi_read(12'h014);
    axi_read(12'h018);
    axi_write(12'h010, 32'h0000_0006, 4'h3);
    axi_read(12'h0A0);
    for (k = 0; k < 4; k = k + 1) begin
      axi_read(12'h040 + 4 * k);
    end
    axi_read(12'h020);
    axi_write(12'h09C, 32'h1, 4'hF);
    axi_read(12'h080);
    axi_read(12'h090);
    repeat (20) @(posedge clk);

    if (errors == 0) begin
      $display("XCHECK PASS after %0d cycles", cycle);
    end else begin
      $display("XCHECK FAIL %0d unknown outputs", errors);
    end
    $finish;
  end

endmodule
