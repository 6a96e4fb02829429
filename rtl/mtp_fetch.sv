// Instruction fetch and the 8 KB direct-mapped cache. A pick reads its word
// and tag at P2 and compares at P3; a miss is handled at P4, where the stream
// joins the fill of its index or starts one of the two fills and stays in
// flight. A fill requests the eight words of its line, collects them in a line
// buffer and writes the line in two empty pick slots, then releases its
// waiting streams. The entry then guards its index until each released stream
// has fetched once or is held back, and no line is written there before. A
// stream that has to wait for another line or index is marked, and a turn
// pointer gives the marked streams in turn the right to reserve an entry's
// next fill for their own line. Reset and INVALIDATE clear the 128 tags in a
// sweep during which no stream is picked.
module mtp_fetch (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  // pipeline
  input  logic              p2_valid,
  input  logic [9:0]        p2_pc,
  input  logic              p3_valid,
  input  logic [6:0]        p3_stream,
  input  logic [29:0]       p3_pc,
  input  logic [127:0]      stream_held,
  output logic              p3_hit,
  output logic [63:0]       p3_instruction,
  output logic [127:0]      release_streams,
  output logic              fill_slot,
  output logic              pick_hold,
  output logic              cache_ready,
  output logic              fill_done,
  input  logic              invalidate,
  output logic              invalidate_done,
  // cache macros
  output logic [3:0]        data_ce,
  output logic              data_we,
  output logic [7:0]        data_addr,
  output logic [3:0][63:0]  data_wdata,
  input  logic [3:0][63:0]  data_rdata,
  output logic [1:0]        tag_ce,
  output logic              tag_we,
  output logic [5:0]        tag_addr,
  output logic [20:0]       tag_wdata,
  input  logic [1:0][20:0]  tag_rdata,
  // fill requests and words
  output logic              fetch_valid,
  output logic [47:0]       fetch_addr,
  output logic [10:0]       fetch_tag,
  input  logic              fetch_ready,
  input  logic              fill_valid,
  input  logic [63:0]       fill_data,
  input  logic [47:0]       fill_addr,
  input  logic [6:0]        fill_line,
  input  logic [2:0]        fill_word,
  output logic              fill_ready
);

  // miss taken from P3
  logic miss_valid;
  logic [6:0] miss_stream;
  logic [26:0] miss_line;
  logic [127:0] miss_onehot;
  logic [127:0] fetched_onehot;

  // fills; a line is PC[29:3] and its cache index is PC[9:3]
  logic [1:0] fill_active;
  logic [26:0] fill_base [2];
  logic [3:0] fill_sent [2];
  logic [127:0] waiters_next [2];
  logic [1:0] guarding;
  logic [1:0] guard_end;
  logic [1:0] holds_index;
  logic [1:0] busy;
  logic [1:0] current_match;
  logic [1:0] reserve_match;
  logic [1:0] index_match;
  logic [1:0] own_fill;
  logic [1:0] wait_entry;
  logic [1:0] start_miss;
  logic [1:0] join_fill;
  logic [1:0] start_fill;
  logic [1:0] complete;
  logic [1:0] line_full;
  logic [1:0] line_ready;
  logic [1:0] want_request;
  logic [1:0] sent_request;
  logic request_load;
  logic request_fill;

  // waits for another line, turn and reservations
  logic [127:0] waiting_q;
  logic [127:0] hit_onehot;
  logic [6:0] turn_q;
  logic [6:0] turn_next;
  logic turn_valid;
  logic waits_other;
  logic take_turn;
  logic [1:0] reserved;
  logic [26:0] reserve_line [2];
  logic [127:0] reserve_onehot [2];
  logic [1:0] reserve_set;
  logic [1:0] reserve_start;

  // line buffers
  logic [1:0] word_match;
  logic [7:0] word_write [2];
  logic [63:0] line_buffer [2][8];

  // line writer: two slot cycles, then the two halves
  logic [3:0] write_stage;
  logic write_fill;
  logic [1:0] write_last;
  logic [26:0] write_base;
  logic write_half;

  // invalidate and sweep
  logic flush_pending;
  logic join_flush;
  logic [127:0] flush_waiters;
  logic [127:0] flush_next;
  logic sweeping;
  logic [6:0] sweep_index;
  logic sweep_write;
  logic sweep_end;

  logic [20:0] tag_word;
  logic unused_pc;

  // tag compare and instruction at P3
  assign tag_word = tag_rdata[p3_pc[3]];
  assign p3_hit = tag_word == {1'b1, p3_pc[29:10]};
  assign p3_instruction = data_rdata[p3_pc[1:0]];
  assign unused_pc = p3_pc[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_valid <= 1'b0;
    end else begin
      miss_valid <= p3_valid & ~p3_hit;
    end
  end

  always_ff @(posedge clk) begin
    miss_stream <= p3_stream;
    miss_line <= p3_pc[29:3];
  end

  always_comb begin
    miss_onehot = '0;
    miss_onehot[miss_stream] = miss_valid;
  end

  always_comb begin
    fetched_onehot = '0;
    fetched_onehot[p3_stream] = p3_valid;
  end

  assign hit_onehot = p3_hit ? fetched_onehot : '0;

  // miss at P4: wait for the invalidate, wait on the entry that holds or has
  // reserved the index (starting the stream's fill if the entry only guards
  // the index and has no reservation), start a fill in a free entry, or wait
  // on entry 0 when both are busy with other indexes
  assign holds_index = fill_active | guarding;
  assign busy = holds_index | reserved;

  for (genvar k = 0; k < 2; k++) begin : g_match
    assign current_match[k] = holds_index[k] & (fill_base[k][6:0] == miss_line[6:0]);
    assign reserve_match[k] = reserved[k] & (reserve_line[k][6:0] == miss_line[6:0]);
    assign own_fill[k] = fill_active[k] & (fill_base[k] == miss_line);
  end

  assign index_match = current_match | reserve_match;

  always_comb begin
    join_flush = 1'b0;
    wait_entry = '0;
    start_miss = '0;
    if (miss_valid) begin
      if (flush_pending) begin
        join_flush = 1'b1;
      end else if (index_match[0]) begin
        wait_entry = 2'b01;
        start_miss = {1'b0, ~fill_active[0] & ~reserved[0]};
      end else if (index_match[1]) begin
        wait_entry = 2'b10;
        start_miss = {~fill_active[1] & ~reserved[1], 1'b0};
      end else if (!busy[0]) begin
        wait_entry = 2'b01;
        start_miss = 2'b01;
      end else if (!busy[1]) begin
        wait_entry = 2'b10;
        start_miss = 2'b10;
      end else begin
        wait_entry = 2'b01;
      end
    end
  end

  // A miss that neither starts nor joins a fill of its own line waits for
  // another line or index and marks its stream. The mark clears when the
  // stream hits at P3. The turn pointer steps one stream a cycle and rests on
  // a marked stream that is not held back. When that stream misses and would
  // wait, it reserves the entry it would wait on (entry 1 if entry 0 is
  // already reserved and neither holds the index) and is attached to the
  // entry's next fill instead, which is a fill of its line. The turn is
  // decided on the mark and hold bits of the cycle before, since the hold
  // bits come late from the tiles and the join fans out across the spine.
  assign waits_other = (wait_entry != '0) && (start_miss == '0) && ((wait_entry & own_fill) == '0);
  assign take_turn = waits_other & turn_valid & (miss_stream == turn_q);
  assign turn_next = turn_valid ? turn_q : turn_q + 7'd1;

  always_comb begin
    reserve_set = '0;
    if (take_turn) begin
      if (index_match != '0) begin
        reserve_set = wait_entry & ~reserved;
      end else if (!reserved[0]) begin
        reserve_set = 2'b01;
      end else if (!reserved[1]) begin
        reserve_set = 2'b10;
      end
    end
  end

  assign join_fill = (reserve_set != '0) ? 2'b00 : wait_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_q <= '0;
      turn_q <= '0;
      turn_valid <= 1'b0;
    end else begin
      waiting_q <= (waiting_q | (waits_other ? miss_onehot : '0)) & ~hit_onehot;
      turn_q <= turn_next;
      turn_valid <= waiting_q[turn_next] & ~stream_held[turn_next];
    end
  end

  // A stream that joins a fill in the cycle the fill completes is released
  // with the others; its fetch read the tag before the line was written.
  assign complete = write_last;
  assign flush_next = flush_waiters | (join_flush ? miss_onehot : '0);
  assign release_streams = (complete[0] | guard_end[0] ? waiters_next[0] : '0)
    | (complete[1] | guard_end[1] ? waiters_next[1] : '0)
    | (sweep_end & flush_pending ? flush_next : '0);
  assign fill_done = |complete;

  // word requests, fill 0 first
  assign request_load = ~fetch_valid | fetch_ready;
  assign request_fill = ~want_request[0];
  assign sent_request[0] = request_load & want_request[0];
  assign sent_request[1] = request_load & want_request[1] & ~want_request[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else if (request_load) begin
      fetch_valid <= |want_request;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      fetch_addr <= {15'b0, fill_base[request_fill], fill_sent[request_fill][2:0], 3'b000};
      fetch_tag <= {1'b1, fill_base[request_fill][6:0], fill_sent[request_fill][2:0]};
    end
  end

  // Fill words are always taken. A word that does not match the address of
  // an active fill, or that came already, is dropped.
  assign fill_ready = 1'b1;

  for (genvar k = 0; k < 2; k++) begin : g_fill
    logic active_q;
    logic [26:0] base_q;
    logic [3:0] sent_q;
    logic [7:0] received_q;
    logic [127:0] waiters_q;
    logic [127:0] guard_q;
    logic [127:0] guard_next;
    logic reserve_q;
    logic [26:0] reserve_line_q;
    logic [6:0] reserve_stream_q;

    // entry state
    always_ff @(posedge clk) begin
      if (rst) begin
        active_q <= 1'b0;
        sent_q <= '0;
        received_q <= '0;
        waiters_q <= '0;
        guard_q <= '0;
        reserve_q <= 1'b0;
      end else begin
        if (start_fill[k]) begin
          active_q <= 1'b1;
          sent_q <= '0;
          received_q <= '0;
        end else begin
          if (complete[k]) begin
            active_q <= 1'b0;
          end
          if (sent_request[k]) begin
            sent_q <= sent_q + 4'd1;
          end
          received_q <= received_q | word_write[k];
        end
        waiters_q <= (complete[k] | guard_end[k]) ? '0 : waiters_next[k];
        if (reserve_set[k]) begin
          reserve_q <= 1'b1;
        end else if (reserve_start[k]) begin
          reserve_q <= 1'b0;
        end
        guard_q <= complete[k] ? (waiters_next[k] & ~stream_held) : guard_next;
      end
    end

    // A released stream leaves the guard at its next P3, or when it is
    // stopped or held back by a retry or a full counter. Without the guard a
    // miss of another line could replace the line before the stream fetches
    // it, again and again.
    assign guard_next = guard_q & ~fetched_onehot & ~stream_held;
    assign guarding[k] = guard_q != '0;
    assign guard_end[k] = ~active_q & ~start_fill[k] & guarding[k] & (guard_next == '0);

    always_ff @(posedge clk) begin
      if (start_fill[k]) begin
        base_q <= reserve_start[k] ? reserve_line_q : miss_line;
      end
      if (reserve_set[k]) begin
        reserve_line_q <= miss_line;
        reserve_stream_q <= miss_stream;
      end
    end

    // The reserved fill starts as soon as the entry has no fill and guards
    // no other index, unless an invalidate is pending. Until then the entry
    // starts no other fill.
    assign reserved[k] = reserve_q;
    assign reserve_line[k] = reserve_line_q;
    assign reserve_start[k] = reserve_q & ~flush_pending & ~active_q
      & (~guarding[k] | (base_q[6:0] == reserve_line_q[6:0]));
    assign start_fill[k] = start_miss[k] | reserve_start[k];

    always_comb begin
      reserve_onehot[k] = '0;
      reserve_onehot[k][reserve_stream_q] = reserve_start[k];
    end

    assign fill_active[k] = active_q;
    assign fill_base[k] = base_q;
    assign fill_sent[k] = sent_q;
    assign waiters_next[k] = waiters_q | (join_fill[k] ? miss_onehot : '0) | reserve_onehot[k];
    assign want_request[k] = active_q & ~sent_q[3];
    assign line_full[k] = active_q & sent_q[3] & (&received_q);
    assign line_ready[k] = line_full[k] & ~guarding[k];

    // fill words
    assign word_match[k] = fill_valid & active_q & (fill_line == base_q[6:0])
      & (fill_addr == {15'b0, base_q, fill_word, 3'b000})
      & ~received_q[fill_word];

    for (genvar w = 0; w < 8; w++) begin : g_word
      logic word_clock;
      logic [63:0] word_q;

      assign word_write[k][w] = word_match[k] & (fill_word == 3'(w));

      mtp_clock_gate u_gate (
        .clk(clk),
        .enable(word_write[k][w]),
        .test_enable(scan_en),
        .gclk(word_clock)
      );

      always_ff @(posedge word_clock) begin
        word_q <= fill_data;
      end

      assign line_buffer[k][w] = word_q;
    end
  end

  // line writer
  always_ff @(posedge clk) begin
    if (rst) begin
      write_stage <= '0;
      write_fill <= 1'b0;
      write_last <= '0;
    end else begin
      if ((write_stage == '0) && (line_ready != '0)) begin
        write_stage <= 4'b0001;
        write_fill <= ~line_ready[0];
        write_base <= line_ready[0] ? fill_base[0] : fill_base[1];
      end else begin
        write_stage <= write_stage << 1;
      end
      // the fill completes with its second half
      write_last[0] <= write_stage[2] & ~write_fill;
      write_last[1] <= write_stage[2] & write_fill;
    end
  end

  assign fill_slot = write_stage[0] | write_stage[1];
  assign write_half = write_stage[3];

  // invalidate: wait for the fills, hold picks for two cycles so that no
  // fetch is left at P2, then write 64 entries in each tag macro
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_pending <= 1'b0;
      flush_waiters <= '0;
      sweeping <= 1'b1;
      sweep_index <= 7'h7E;
    end else begin
      if (invalidate) begin
        flush_pending <= 1'b1;
      end else if (sweep_end) begin
        flush_pending <= 1'b0;
      end
      flush_waiters <= (sweep_end & flush_pending) ? '0 : flush_next;
      if (sweeping) begin
        sweep_index <= sweep_index + 7'd1;
        if (sweep_end) begin
          sweeping <= 1'b0;
        end
      end else if (flush_pending && (fill_active == '0) && (write_stage == '0)) begin
        sweeping <= 1'b1;
        sweep_index <= 7'h7E;
      end
    end
  end

  assign sweep_write = sweeping & ~sweep_index[6];
  assign sweep_end = sweeping & (sweep_index == 7'd63);
  assign invalidate_done = sweep_end & flush_pending;
  assign pick_hold = sweeping;
  assign cache_ready = ~sweeping & ~flush_pending;

  // line data, word d of the half for macro d
  for (genvar d = 0; d < 4; d++) begin : g_data
    logic [3:0] word_select;

    // Each macro has its own copy of the word select, one flop per fill and
    // half, so that a copy beside the macro drives only its 64 data bits. The
    // keep attribute stops synthesis from merging the four equal copies.
    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        word_select <= '0;
      end else begin
        word_select <= {write_stage[2] & write_fill, write_stage[1] & write_fill,
          write_stage[2] & ~write_fill, write_stage[1] & ~write_fill};
      end
    end

    assign data_wdata[d] = ({64{word_select[0]}} & line_buffer[0][d])
      | ({64{word_select[1]}} & line_buffer[0][d + 4])
      | ({64{word_select[2]}} & line_buffer[1][d])
      | ({64{word_select[3]}} & line_buffer[1][d + 4]);
  end

  // macro ports: line writes and sweep in empty slots, else the P2 read
  always_comb begin
    data_ce = '0;
    data_we = 1'b0;
    data_addr = p2_pc[9:2];
    tag_ce = '0;
    tag_we = 1'b0;
    tag_addr = p2_pc[9:4];
    tag_wdata = '0;
    if (write_stage[2] | write_stage[3]) begin
      // half 0 also clears the tag, so the old line never hits on new words
      data_ce = 4'hF;
      data_we = 1'b1;
      data_addr = {write_base[6:0], write_half};
      tag_ce[write_base[0]] = 1'b1;
      tag_we = 1'b1;
      tag_addr = write_base[6:1];
      tag_wdata = write_half ? {1'b1, write_base[26:7]} : '0;
    end else if (sweep_write) begin
      tag_ce = 2'b11;
      tag_we = 1'b1;
      tag_addr = sweep_index[5:0];
    end else if (p2_valid) begin
      data_ce[p2_pc[1:0]] = 1'b1;
      tag_ce[p2_pc[3]] = 1'b1;
    end
  end

endmodule
