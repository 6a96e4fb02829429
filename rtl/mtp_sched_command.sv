// Core side of the AXI4-Lite registers. A command from the slave is executed
// once and answered with cmd_ack, which is held until the slave drops
// cmd_valid. PC accesses wait for an empty pick slot (scheduler SRAM read one
// cycle after it, write nine cycles after it, when that slot's next-PC write
// would have come) and INVALIDATE waits for the cache sweep. When cmd_valid
// falls before the answer the command is abandoned: an access already under
// way finishes, but no answer is given.
module mtp_sched_command (
  input  logic         clk,
  input  logic         rst,
  // command from the slave
  input  logic         cmd_valid,
  input  logic         cmd_write,
  input  logic [11:0]  cmd_addr,
  input  logic [31:0]  cmd_wdata,
  output logic         cmd_ack,
  output logic [31:0]  cmd_rdata,
  output logic         cmd_err,
  // stream state
  input  logic [127:0] running,
  input  logic [127:0] inflight,
  input  logic [127:0] sts_cnt_full,
  input  logic [127:0] sts_retry,
  input  logic [127:0] sts_busy,
  output logic [127:0] run_set,
  output logic [127:0] run_clear,
  // PC access in an empty pick slot
  output logic         slot_request,
  input  logic         slot_grant,
  output logic         pc_read,
  output logic         pc_write,
  output logic [6:0]   select,
  output logic [29:0]  pc_value,
  input  logic [29:0]  pc_rdata,
  // cache
  output logic         invalidate,
  input  logic         invalidate_done,
  input  logic         cache_ready,
  // counted events
  input  logic         issued,
  input  logic         issued_multiply,
  input  logic         fill_done,
  input  logic         stale,
  input  logic         req_taken,
  input  logic         rsp_taken
);

  localparam logic [31:0] ID_VALUE = 32'h4D545031;

  // pick to next-PC write: iss_ reaches the tile at P7 and its outcome two cycles later
  localparam int WRITE_BACK = 9;

  // register word addresses (byte address [11:2])
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_INVALIDATE = 10'h002;
  localparam logic [9:0] ADDR_SELECT = 10'h004;
  localparam logic [9:0] ADDR_PC = 10'h005;
  localparam logic [9:0] ADDR_STREAM_STATUS = 10'h006;
  localparam logic [9:0] ADDR_RUN_SET = 10'h008;
  localparam logic [9:0] ADDR_RUN_CLEAR = 10'h00C;
  localparam logic [9:0] ADDR_STOPPED = 10'h010;
  localparam logic [9:0] ADDR_CYCLES = 10'h020;
  localparam logic [9:0] ADDR_ISSUED = 10'h021;
  localparam logic [9:0] ADDR_MULS = 10'h022;
  localparam logic [9:0] ADDR_FILLS = 10'h023;
  localparam logic [9:0] ADDR_STALE = 10'h024;
  localparam logic [9:0] ADDR_REQUESTS = 10'h025;
  localparam logic [9:0] ADDR_RESPONSES = 10'h026;
  localparam logic [9:0] ADDR_PERF_CONTROL = 10'h027;

  typedef enum logic [2:0] {
    IDLE,
    SLOT,
    READ,
    WRITE,
    FLUSH,
    ANSWER
  } state_t;

  // command as seen in the clk domain, one cycle after the slave's flops
  logic command_valid;
  logic command_write;
  logic [11:0] command_addr;
  logic [31:0] command_wdata;

  // status of the selected stream, one cycle old
  logic [5:0] selected_status;

  state_t state;
  logic armed;
  logic abandoned;
  logic slot_write;
  logic [3:0] step;

  logic start;
  logic [9:0] word;
  logic [1:0] quarter;
  logic [127:0] stopped;
  logic [31:0] read_value;
  logic read_ok;
  logic write_ok;
  logic is_pc;
  logic is_invalidate;
  logic is_select;
  logic is_run_set;
  logic is_run_clear;
  logic is_perf_control;
  logic refused;
  logic finish;

  logic counting;
  logic [31:0] cycle_count;
  logic [31:0] issue_count;
  logic [31:0] mul_count;
  logic [31:0] fill_count;
  logic [31:0] stale_count;
  logic [31:0] request_count;
  logic [31:0] response_count;
  logic perf_clear;
  logic [1:0] unused_byte;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    command_write <= cmd_write;
    command_addr <= cmd_addr;
    command_wdata <= cmd_wdata;
  end

  assign start = (state == IDLE) & armed & command_valid;
  // byte address bits [1:0] are ignored
  assign word = command_addr[11:2];
  assign unused_byte = command_addr[1:0];
  assign quarter = command_addr[3:2];
  assign stopped = ~running & ~inflight & ~sts_busy;

  // A stream that is stopped stays stopped until a command starts it, so a
  // status one cycle old is safe for the PC write check.
  always_ff @(posedge clk) begin
    selected_status <= {stopped[select], sts_busy[select], sts_retry[select],
                        sts_cnt_full[select], inflight[select], running[select]};
  end

  // register map
  always_comb begin
    read_value = '0;
    read_ok = 1'b0;
    write_ok = 1'b0;
    is_pc = 1'b0;
    is_invalidate = 1'b0;
    is_select = 1'b0;
    is_run_set = 1'b0;
    is_run_clear = 1'b0;
    is_perf_control = 1'b0;
    case (word)
      ADDR_ID: begin
        read_ok = 1'b1;
        read_value = ID_VALUE;
      end
      ADDR_STATUS: begin
        read_ok = 1'b1;
        read_value = {31'b0, cache_ready};
      end
      ADDR_INVALIDATE: begin
        write_ok = 1'b1;
        is_invalidate = 1'b1;
      end
      ADDR_SELECT: begin
        read_ok = 1'b1;
        write_ok = 1'b1;
        is_select = 1'b1;
        read_value = {25'b0, select};
      end
      ADDR_PC: begin
        read_ok = 1'b1;
        write_ok = 1'b1;
        is_pc = 1'b1;
      end
      ADDR_STREAM_STATUS: begin
        read_ok = 1'b1;
        read_value = {26'b0, selected_status};
      end
      ADDR_RUN_SET, ADDR_RUN_SET + 10'd1, ADDR_RUN_SET + 10'd2, ADDR_RUN_SET + 10'd3: begin
        read_ok = 1'b1;
        write_ok = 1'b1;
        is_run_set = 1'b1;
        read_value = running[quarter * 32 +: 32];
      end
      ADDR_RUN_CLEAR, ADDR_RUN_CLEAR + 10'd1, ADDR_RUN_CLEAR + 10'd2, ADDR_RUN_CLEAR + 10'd3: begin
        read_ok = 1'b1;
        write_ok = 1'b1;
        is_run_clear = 1'b1;
        read_value = running[quarter * 32 +: 32];
      end
      ADDR_STOPPED, ADDR_STOPPED + 10'd1, ADDR_STOPPED + 10'd2, ADDR_STOPPED + 10'd3: begin
        read_ok = 1'b1;
        read_value = stopped[quarter * 32 +: 32];
      end
      ADDR_CYCLES: begin
        read_ok = 1'b1;
        read_value = cycle_count;
      end
      ADDR_ISSUED: begin
        read_ok = 1'b1;
        read_value = issue_count;
      end
      ADDR_MULS: begin
        read_ok = 1'b1;
        read_value = mul_count;
      end
      ADDR_FILLS: begin
        read_ok = 1'b1;
        read_value = fill_count;
      end
      ADDR_STALE: begin
        read_ok = 1'b1;
        read_value = stale_count;
      end
      ADDR_REQUESTS: begin
        read_ok = 1'b1;
        read_value = request_count;
      end
      ADDR_RESPONSES: begin
        read_ok = 1'b1;
        read_value = response_count;
      end
      ADDR_PERF_CONTROL: begin
        read_ok = 1'b1;
        write_ok = 1'b1;
        is_perf_control = 1'b1;
        read_value = {31'b0, counting};
      end
      default: begin
        read_ok = 1'b0;
      end
    endcase
  end

  // A PC write to a stream that is not stopped is refused. Only a command
  // can start a stream, so the check still holds when the write is done.
  assign refused = command_write ? (~write_ok | (is_pc & ~selected_status[5])) : ~read_ok;

  // Register writes that take effect at once. The word is placed with a
  // shift, because Yosys writes a variable part-select on the left-hand side
  // back out as a 128-bit select of the 32-bit word at a negative offset,
  // which Verilator reads as offset zero.
  always_comb begin
    run_set = '0;
    run_clear = '0;
    if (start & command_write & is_run_set) begin
      run_set = 128'(command_wdata) << (quarter * 32);
    end
    if (start & command_write & is_run_clear) begin
      run_clear = 128'(command_wdata) << (quarter * 32);
    end
  end

  assign invalidate = start & command_write & is_invalidate;

  // PC access steps
  assign pc_read = (state == READ) & (step == 4'd0);
  assign pc_write = (state == WRITE) & (step == 4'd0);
  assign finish = ((state == READ) & (step == 4'd1)) | pc_write | ((state == FLUSH) & invalidate_done);

  // command state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      armed <= 1'b0;
      abandoned <= 1'b0;
      slot_request <= 1'b0;
      cmd_ack <= 1'b0;
      cmd_err <= 1'b0;
      select <= '0;
      step <= '0;
    end else begin
      // After a core reset a command still shown by the slave belongs to the
      // time before it, so we wait to see cmd_valid low once.
      if (!command_valid) begin
        armed <= 1'b1;
      end

      // An empty slot at cycle c gives the SRAM read at c+1 and the write at c+9.
      if (slot_grant) begin
        step <= slot_write ? 4'(WRITE_BACK - 1) : 4'd0;
      end else if (state == READ) begin
        step <= 4'd1;
      end else if (step != 4'd0) begin
        step <= step - 4'd1;
      end

      case (state)
        IDLE: begin
          abandoned <= 1'b0;
          if (start) begin
            cmd_err <= refused;
            if (refused) begin
              state <= ANSWER;
              cmd_ack <= 1'b1;
            end else if (is_pc) begin
              state <= SLOT;
              slot_request <= 1'b1;
            end else if (is_invalidate) begin
              state <= FLUSH;
            end else begin
              state <= ANSWER;
              cmd_ack <= 1'b1;
            end
            if (command_write & is_select & ~refused) begin
              select <= command_wdata[6:0];
            end
          end
        end
        SLOT: begin
          if (!command_valid) begin
            state <= IDLE;
            slot_request <= 1'b0;
          end else if (slot_grant) begin
            if (slot_write) begin
              state <= WRITE;
            end else begin
              state <= READ;
            end
            slot_request <= 1'b0;
          end
        end
        READ, WRITE, FLUSH: begin
          if (!command_valid) begin
            abandoned <= 1'b1;
          end
          if (finish) begin
            if (abandoned | ~command_valid) begin
              state <= IDLE;
            end else begin
              state <= ANSWER;
              cmd_ack <= 1'b1;
            end
          end
        end
        ANSWER: begin
          if (!command_valid) begin
            state <= IDLE;
            cmd_ack <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // command data
  always_ff @(posedge clk) begin
    if (start) begin
      slot_write <= command_write;
      pc_value <= command_wdata[29:0];
      cmd_rdata <= (command_write | refused) ? '0 : read_value;
    end else if ((state == READ) & (step == 4'd1)) begin
      cmd_rdata <= {2'b0, pc_rdata};
    end
  end

  // performance counters; a write of 1 clears them in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      counting <= 1'b0;
      perf_clear <= 1'b0;
    end else begin
      perf_clear <= start & command_write & is_perf_control & command_wdata[0];
      if (start & command_write & is_perf_control) begin
        counting <= command_wdata[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || perf_clear) begin
      cycle_count <= '0;
      issue_count <= '0;
      mul_count <= '0;
      fill_count <= '0;
      request_count <= '0;
      response_count <= '0;
    end else if (counting) begin
      cycle_count <= cycle_count + 32'd1;
      issue_count <= issue_count + 32'(issued);
      mul_count <= mul_count + 32'(issued_multiply);
      fill_count <= fill_count + 32'(fill_done);
      // The network handshakes come from input ports late in the cycle,
      // so they select the incremented count instead of entering the
      // adder's carry chain.
      if (req_taken) begin
        request_count <= request_count + 32'd1;
      end
      if (rsp_taken) begin
        response_count <= response_count + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stale_count <= '0;
    end else begin
      stale_count <= stale_count + 32'(stale);
    end
  end

endmodule
