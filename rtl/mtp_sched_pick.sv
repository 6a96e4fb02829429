// One-cycle issue pick over the 128 streams in two round-robin levels.
// Each group chooses its next ready entry with its own 16-way pointer, and an
// 8-way pointer chooses among the groups that have a ready stream and a free
// bank. Both levels work in parallel from flops, and a group's pointer moves
// only when that group issues, so a busy bank never makes a stream lose its turn.
module mtp_sched_pick (
  input  logic         clk,
  input  logic         rst,
  input  logic [127:0] ready,
  input  logic [7:0]   group_free,
  input  logic         enable,
  output logic         pick_valid,
  output logic [6:0]   pick_stream,
  output logic [127:0] pick_onehot,
  output logic [7:0]   pick_group
);

  logic [7:0][15:0] entry_ready;
  logic [7:0][15:0] entry_mask;
  logic [7:0][15:0] entry_grant;
  logic [7:0][15:0] entry_next_mask;
  logic [7:0] group_request;
  logic [7:0] group_mask;
  logic [7:0] group_next_mask;

  // first level: one entry per group; stream s is entry s[6:3] of group s[2:0]
  for (genvar g = 0; g < 8; g++) begin : g_group
    for (genvar e = 0; e < 16; e++) begin : g_entry
      assign entry_ready[g][e] = ready[e * 8 + g];
      assign pick_onehot[e * 8 + g] = pick_group[g] & entry_grant[g][e];
    end

    mtp_sched_round_robin #(
      .WIDTH(16)
    ) u_entry_rr (
      .request(entry_ready[g]),
      .mask(entry_mask[g]),
      .grant(entry_grant[g]),
      .next_mask(entry_next_mask[g])
    );

    assign group_request[g] = enable & group_free[g] & (|entry_ready[g]);

    // pointer of the group
    logic [15:0] mask_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        mask_q <= '0;
      end else if (pick_group[g]) begin
        mask_q <= entry_next_mask[g];
      end
    end

    assign entry_mask[g] = mask_q;
  end

  // second level: one group
  mtp_sched_round_robin #(
    .WIDTH(8)
  ) u_group_rr (
    .request(group_request),
    .mask(group_mask),
    .grant(pick_group),
    .next_mask(group_next_mask)
  );

  assign pick_valid = |group_request;

  always_comb begin
    pick_stream = '0;
    for (int s = 0; s < 128; s++) begin
      pick_stream = pick_stream | ({7{pick_onehot[s]}} & 7'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_mask <= '0;
    end else if (pick_valid) begin
      group_mask <= group_next_mask;
    end
  end

endmodule
