// Network request arbiter. Each tile's one-cycle request pulses land in a
// 2-entry buffer of its own, and every entry that leaves the buffer returns a
// credit to its tile, which starts with two. Fill requests from the fetch unit
// wait in a buffer of the same depth, and a round-robin over the nine buffer
// heads loads the request register, which holds until req_ready.
module mtp_req_arbiter
  import mtp_pkg::GROUPS;
  import mtp_pkg::NET_LD;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        gen,
  input  logic        scan_en,
  input  logic [7:0]  tile_valid,
  input  logic [47:0] tile_addr [8],
  input  logic [63:0] tile_data [8],
  input  logic [2:0]  tile_kind [8],
  input  logic [6:0]  tile_tag [8],
  output logic [7:0]  tile_credit,
  input  logic        fetch_valid,
  input  logic [47:0] fetch_addr,
  input  logic [10:0] fetch_tag,
  output logic        fetch_ready,
  output logic        req_valid,
  input  logic        req_ready,
  output logic [47:0] req_addr,
  output logic [63:0] req_data,
  output logic [7:0]  req_op,
  output logic [11:0] req_tag,
  output logic        req_taken
);

  localparam int SOURCES = GROUPS + 1;
  localparam int FETCH = GROUPS;

  typedef struct packed {
    logic [47:0] addr;
    logic [63:0] data;
    logic [2:0]  kind;
    logic [6:0]  tag;
  } tile_request_t;

  typedef struct packed {
    logic [47:0] addr;
    logic [10:0] tag;
  } fetch_request_t;

  // buffer heads, tiles first and fetch last
  logic [SOURCES-1:0] head_valid;
  logic [47:0]        head_addr [SOURCES];
  logic [63:0]        head_data [SOURCES];
  logic [7:0]         head_op [SOURCES];
  logic [10:0]        head_tag [SOURCES];
  logic [SOURCES-1:0] pop;

  // tile buffers
  for (genvar g = 0; g < GROUPS; g++) begin : g_tile_buffer
    logic [1:0]    entry_valid;
    logic          write_pointer;
    logic          read_pointer;
    logic [1:0]    push_mask;
    logic [1:0]    pop_mask;
    tile_request_t incoming;
    tile_request_t entry [2];
    tile_request_t head;

    // the tile sends only with a credit, so a push never finds the buffer full
    assign push_mask = tile_valid[g] ? 2'b01 << write_pointer : 2'b00;
    assign pop_mask = pop[g] ? 2'b01 << read_pointer : 2'b00;

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid <= 2'b00;
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
      end
      else begin
        entry_valid <= (entry_valid | push_mask) & ~pop_mask;
        write_pointer <= write_pointer ^ tile_valid[g];
        read_pointer <= read_pointer ^ pop[g];
      end
    end

    assign incoming = {tile_addr[g], tile_data[g], tile_kind[g], tile_tag[g]};

    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic          entry_clk;
      tile_request_t stored;

      mtp_clock_gate u_entry_gate (
        .clk(clk),
        .enable(push_mask[e]),
        .test_enable(scan_en),
        .gclk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= incoming;
      end

      assign entry[e] = stored;
    end

    assign head = entry[read_pointer];
    assign head_valid[g] = entry_valid[read_pointer];
    assign head_addr[g] = head.addr;
    assign head_data[g] = head.data;
    assign head_op[g] = {NET_LD[7:3], head.kind};
    assign head_tag[g] = {1'b0, 3'(g), head.tag};
  end

  // fetch buffer
  logic [1:0]     fetch_entry_valid;
  logic           fetch_write_pointer;
  logic           fetch_read_pointer;
  logic           fetch_push;
  logic [1:0]     fetch_push_mask;
  logic [1:0]     fetch_pop_mask;
  fetch_request_t fetch_entry [2];
  fetch_request_t fetch_head;

  assign fetch_ready = ~&fetch_entry_valid;
  assign fetch_push = fetch_valid & fetch_ready;
  assign fetch_push_mask = fetch_push ? 2'b01 << fetch_write_pointer : 2'b00;
  assign fetch_pop_mask = pop[FETCH] ? 2'b01 << fetch_read_pointer : 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_entry_valid <= 2'b00;
      fetch_write_pointer <= 1'b0;
      fetch_read_pointer <= 1'b0;
    end
    else begin
      fetch_entry_valid <= (fetch_entry_valid | fetch_push_mask) & ~fetch_pop_mask;
      fetch_write_pointer <= fetch_write_pointer ^ fetch_push;
      fetch_read_pointer <= fetch_read_pointer ^ pop[FETCH];
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_fetch_entry
    logic           entry_clk;
    fetch_request_t stored;

    mtp_clock_gate u_entry_gate (
      .clk(clk),
      .enable(fetch_push_mask[e]),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {fetch_addr, fetch_tag};
    end

    assign fetch_entry[e] = stored;
  end

  assign fetch_head = fetch_entry[fetch_read_pointer];
  assign head_valid[FETCH] = fetch_entry_valid[fetch_read_pointer];
  assign head_addr[FETCH] = fetch_head.addr;
  assign head_data[FETCH] = 64'd0;
  assign head_op[FETCH] = NET_LD;
  assign head_tag[FETCH] = fetch_head.tag;

  // round-robin: sources after the last grant first, then from source 0
  logic [SOURCES-1:0] after_last;
  logic [SOURCES-1:0] head_valid_after;
  logic [SOURCES-1:0] grant;
  logic               advance;
  logic               load;

  assign head_valid_after = head_valid & after_last;
  assign grant = |head_valid_after ? head_valid_after & -head_valid_after : head_valid & -head_valid;
  assign advance = ~req_valid | req_ready;
  assign load = advance & |head_valid;
  assign pop = load ? grant : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      after_last <= '1;
    end
    else if (load) begin
      after_last <= ~(grant | (grant - 1'b1));
    end
  end

  // selected head
  logic [47:0] selected_addr;
  logic [63:0] selected_data;
  logic [7:0]  selected_op;
  logic [10:0] selected_tag;

  always_comb begin
    selected_addr = '0;
    selected_data = '0;
    selected_op = '0;
    selected_tag = '0;
    for (int s = 0; s < SOURCES; s++) begin
      selected_addr |= head_addr[s] & {48{grant[s]}};
      selected_data |= head_data[s] & {64{grant[s]}};
      selected_op |= head_op[s] & {8{grant[s]}};
      selected_tag |= head_tag[s] & {11{grant[s]}};
    end
  end

  // request register
  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
    end
    else if (advance) begin
      req_valid <= |head_valid;
    end
  end

  // The request register takes a flop enable rather than a clock gate. Its
  // enable follows req_ready, which arrives 500 ps into the cycle, too late
  // for a gate that is clocked ahead of the registers.
  always_ff @(posedge clk) begin
    if (load) begin
      req_addr <= selected_addr;
      req_data <= selected_data;
      req_op <= selected_op;
      req_tag <= {selected_tag, gen};
    end
  end

  assign req_taken = req_valid & req_ready;

  // credit pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_credit <= '0;
    end
    else begin
      tile_credit <= pop[GROUPS-1:0];
    end
  end

endmodule
