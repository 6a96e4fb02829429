// AXI4-Lite register slave on aclk. It takes one access at a time, alternating
// between reads and writes when both wait, and passes it to the core as a
// command with a four-phase cmd_valid/cmd_ack handshake. The core's signals
// are levels held across the handshake, so they are sampled at aclk edges as
// ordinary timed paths. A core reset ends the pending command with SLVERR.
module mtp_axi_slave (
  input  logic        aclk,
  input  logic        arst,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [11:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        cmd_ack,
  input  logic [31:0] cmd_rdata,
  input  logic        cmd_err
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    ACCEPT,
    COMMAND,
    RESPOND
  } state_t;

  state_t state;
  logic   last_write;

  // access choice, writes and reads taking turns
  logic write_waiting;
  logic read_waiting;
  logic start_write;
  logic start_read;

  assign write_waiting = s_axi_awvalid & s_axi_wvalid;
  assign read_waiting = s_axi_arvalid;
  assign start_write = write_waiting & (~read_waiting | ~last_write);
  assign start_read = read_waiting & (~write_waiting | last_write);

  // outcome decided at the accepting edge or from the core
  logic        bad_strobe;
  logic        refuse;
  logic        finish;
  logic        finish_error;
  logic [31:0] finish_rdata;

  assign bad_strobe = cmd_write & (s_axi_wstrb != 4'hF);
  assign refuse = state == ACCEPT && (bad_strobe || core_rst);
  assign finish = state == COMMAND && (core_rst || (cmd_valid && cmd_ack));
  assign finish_error = refuse || core_rst || cmd_err;
  assign finish_rdata = finish_error ? 32'd0 : cmd_rdata;

  // control
  always_ff @(posedge aclk) begin
    if (arst) begin
      state <= IDLE;
      last_write <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      cmd_valid <= 1'b0;
      cmd_write <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          if (!core_rst && (start_write || start_read)) begin
            state <= ACCEPT;
            last_write <= start_write;
            s_axi_awready <= start_write;
            s_axi_wready <= start_write;
            s_axi_arready <= start_read;
            cmd_write <= start_write;
          end
        end

        // the master holds valid, so the transfer completes in this cycle
        ACCEPT: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          s_axi_arready <= 1'b0;
          if (refuse) begin
            state <= RESPOND;
            s_axi_bvalid <= cmd_write;
            s_axi_rvalid <= ~cmd_write;
          end
          else begin
            state <= COMMAND;
            cmd_valid <= ~cmd_ack;
          end
        end

        // An acknowledge still high from an abandoned command must fall
        // before cmd_valid rises, or it would be taken as this reply.
        COMMAND: begin
          if (finish) begin
            state <= RESPOND;
            cmd_valid <= 1'b0;
            s_axi_bvalid <= cmd_write;
            s_axi_rvalid <= ~cmd_write;
          end
          else if (!cmd_valid && !cmd_ack) begin
            cmd_valid <= 1'b1;
          end
        end

        RESPOND: begin
          if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
            state <= IDLE;
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  // command payload, loaded at the accepting edge
  logic command_clk;

  mtp_clock_gate u_command_gate (
    .clk(aclk),
    .enable(arst | (state == ACCEPT)),
    .test_enable(scan_en),
    .gclk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (arst) begin
      cmd_addr <= '0;
      cmd_wdata <= '0;
    end
    else begin
      cmd_addr <= cmd_write ? s_axi_awaddr : s_axi_araddr;
      cmd_wdata <= s_axi_wdata;
    end
  end

  // response payload
  logic response_clk;

  mtp_clock_gate u_response_gate (
    .clk(aclk),
    .enable(arst | refuse | finish),
    .test_enable(scan_en),
    .gclk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (arst) begin
      s_axi_bresp <= RESP_OKAY;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= '0;
    end
    else begin
      s_axi_bresp <= finish_error ? RESP_SLVERR : RESP_OKAY;
      s_axi_rresp <= finish_error ? RESP_SLVERR : RESP_OKAY;
      s_axi_rdata <= finish_rdata;
    end
  end

endmodule
