// Scheduler: stream flags, the issue pick and the front of the pipeline (P0 to P3).
// The pick reads flops only. Each stream's ready bit and each group's free bit
// are computed a cycle ahead from the next state of the flags, the tile status
// and the bank counts. Picks are left out to give empty slots to fill writes
// and register accesses, and completions from the tiles and from fetch clear
// the in-flight flags.
module mtp_sched (
  input  logic              clk,
  input  logic              rst,
  // tile status and completions
  input  logic [127:0]      sts_cnt_full,
  input  logic [127:0]      sts_retry,
  input  logic [127:0]      sts_busy,
  input  logic [7:0][3:0]   sts_reqq_free,
  input  logic [7:0]        npc_valid,
  input  logic [7:0][3:0]   npc_entry,
  input  logic [7:0][29:0]  npc_pc,
  input  logic [7:0]        npc_done,
  input  logic [7:0]        npc_stop,
  input  logic [7:0]        reg_done,
  input  logic [7:0][3:0]   reg_entry,
  input  logic [7:0]        done_valid,
  input  logic [7:0][3:0]   done_entry,
  // banks
  input  logic [7:0]        bank_count_ok,
  output logic [7:0]        pick_group,
  output logic [7:0]        window_start,
  // fetch
  input  logic [127:0]      fetch_release,
  output logic [127:0]      stream_held,
  input  logic              fill_slot,
  input  logic              pick_hold,
  input  logic              cache_ready,
  input  logic              fill_done,
  output logic              invalidate,
  input  logic              invalidate_done,
  output logic              p2_valid,
  output logic              p3_valid,
  output logic [6:0]        p3_stream,
  output logic [29:0]       p3_pc,
  input  logic              p3_multiply,
  // scheduler SRAM
  output logic              ram_re,
  output logic [6:0]        ram_raddr,
  input  logic [63:0]       ram_rdata,
  output logic              ram_we,
  output logic [6:0]        ram_waddr,
  output logic [63:0]       ram_wdata,
  // counted events
  input  logic              issued,
  input  logic              issued_multiply,
  input  logic              stale,
  input  logic              req_taken,
  input  logic              rsp_taken,
  // register commands
  input  logic              cmd_valid,
  input  logic              cmd_write,
  input  logic [11:0]       cmd_addr,
  input  logic [31:0]       cmd_wdata,
  output logic              cmd_ack,
  output logic [31:0]       cmd_rdata,
  output logic              cmd_err
);

  // The multiplier step is the tile's default. Above four cycles per multiply
  // the group's bank stays busy until the multiplier is free again.
  localparam int MUL_CYCLES = 64 / mtp_pkg::MUL_STEP;
  localparam int BUSY_BITS = (MUL_CYCLES > 4) ? 3 : 2;

  logic [127:0] running;
  logic [127:0] running_next;
  logic [127:0] inflight;
  logic [127:0] inflight_kept;
  logic [127:0] ready;
  logic [127:0] complete;
  logic [127:0] stop;
  logic [127:0] run_set;
  logic [127:0] run_clear;

  logic [7:0][BUSY_BITS-1:0] busy;
  logic [7:0] mul_hold;
  logic [7:0] group_free;
  logic [7:0] group_free_next;

  logic pick_enable;
  logic pick_valid;
  logic [6:0] pick_stream;
  logic [127:0] pick_onehot;

  logic command_slot;
  logic command_grant;
  logic command_read;
  logic command_write;
  logic [6:0] select;
  logic [29:0] command_pc;

  logic p1_valid;
  logic [6:0] p1_stream;
  logic [6:0] p2_stream;

  logic npc_any;
  logic [6:0] npc_stream;
  logic [29:0] npc_value;

  logic [33:0] unused_rdata;

  // completions and STOP
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      for (int e = 0; e < 16; e++) begin
        complete[e * 8 + g] = fetch_release[e * 8 + g]
          | (npc_valid[g] & npc_done[g] & (npc_entry[g] == 4'(e)))
          | (reg_done[g] & (reg_entry[g] == 4'(e)))
          | (done_valid[g] & (done_entry[g] == 4'(e)));
        stop[e * 8 + g] = npc_valid[g] & npc_stop[g] & (npc_entry[g] == 4'(e));
      end
    end
  end

  // stream flags
  assign running_next = (running & ~stop & ~run_clear) | run_set;
  assign inflight_kept = inflight & ~complete;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= '0;
      inflight <= '0;
      ready <= '0;
    end else begin
      running <= running_next;
      inflight <= inflight_kept | pick_onehot;
      ready <= running_next & ~inflight_kept & ~sts_cnt_full & ~sts_retry & ~pick_onehot;
    end
  end

  // streams that the pick passes over for reasons other than flight
  assign stream_held = ~running | sts_cnt_full | sts_retry;

  // bank busy and group free
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      mul_hold[g] = (MUL_CYCLES > 4) && p3_valid && p3_multiply && (p3_stream[2:0] == 3'(g));
      group_free_next[g] = ~pick_group[g] & ~mul_hold[g] & (busy[g] <= BUSY_BITS'(1))
        & bank_count_ok[g] & (sts_reqq_free[g] >= 4'd4);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      group_free <= '0;
    end else begin
      group_free <= group_free_next;
      for (int g = 0; g < 8; g++) begin
        if (pick_group[g]) begin
          busy[g] <= BUSY_BITS'(3);
        end else if (mul_hold[g]) begin
          busy[g] <= BUSY_BITS'(MUL_CYCLES - 4);
        end else if (busy[g] != '0) begin
          busy[g] <= busy[g] - 1'b1;
        end
      end
    end
  end

  // pick, left out for an empty slot or a cache sweep
  assign pick_enable = ~fill_slot & ~command_slot & ~pick_hold;
  assign command_grant = command_slot & ~fill_slot;

  mtp_sched_pick u_pick (
    .clk(clk),
    .rst(rst),
    .ready(ready),
    .group_free(group_free),
    .enable(pick_enable),
    .pick_valid(pick_valid),
    .pick_stream(pick_stream),
    .pick_onehot(pick_onehot),
    .pick_group(pick_group)
  );

  // P1 to P3
  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
    end else begin
      p1_valid <= pick_valid;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    p1_stream <= pick_stream;
    p2_stream <= p1_stream;
    p3_stream <= p2_stream;
    p3_pc <= ram_rdata[29:0];
  end

  assign unused_rdata = ram_rdata[63:30];

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      window_start[g] = p3_valid & (p3_stream[2:0] == 3'(g));
    end
  end

  // scheduler SRAM: PC read at P1, next-PC write two cycles after issue (P9)
  assign ram_re = p1_valid | command_read;
  assign ram_raddr = p1_valid ? p1_stream : select;

  always_comb begin
    npc_any = 1'b0;
    npc_stream = '0;
    npc_value = '0;
    for (int g = 0; g < 8; g++) begin
      npc_any = npc_any | npc_valid[g];
      npc_stream = npc_stream | ({7{npc_valid[g]}} & {npc_entry[g], 3'(g)});
      npc_value = npc_value | ({30{npc_valid[g]}} & npc_pc[g]);
    end
  end

  assign ram_we = npc_any | command_write;
  assign ram_waddr = command_write ? select : npc_stream;
  assign ram_wdata = {34'b0, command_write ? command_pc : npc_value};

  // register commands
  mtp_sched_command u_command (
    .clk(clk),
    .rst(rst),
    .cmd_valid(cmd_valid),
    .cmd_write(cmd_write),
    .cmd_addr(cmd_addr),
    .cmd_wdata(cmd_wdata),
    .cmd_ack(cmd_ack),
    .cmd_rdata(cmd_rdata),
    .cmd_err(cmd_err),
    .running(running),
    .inflight(inflight),
    .sts_cnt_full(sts_cnt_full),
    .sts_retry(sts_retry),
    .sts_busy(sts_busy),
    .run_set(run_set),
    .run_clear(run_clear),
    .slot_request(command_slot),
    .slot_grant(command_grant),
    .pc_read(command_read),
    .pc_write(command_write),
    .select(select),
    .pc_value(command_pc),
    .pc_rdata(ram_rdata[29:0]),
    .invalidate(invalidate),
    .invalidate_done(invalidate_done),
    .cache_ready(cache_ready),
    .issued(issued),
    .issued_multiply(issued_multiply),
    .fill_done(fill_done),
    .stale(stale),
    .req_taken(req_taken),
    .rsp_taken(rsp_taken)
  );

endmodule
