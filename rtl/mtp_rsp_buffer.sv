// Network response buffer. A response taken at the port goes to an input
// register and from there into an 8-entry FIFO the next cycle, unless its
// generation bit is stale, in which case it is dropped and counted. The FIFO
// head leaves strictly in order: load data and acknowledges go to their
// group's tile once the bank has room, fill words go to the fetch unit.
module mtp_rsp_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        gen,
  input  logic        scan_en,
  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [63:0] rsp_data,
  input  logic [47:0] rsp_addr,
  input  logic [11:0] rsp_tag,
  input  logic        rsp_full,
  input  logic        rsp_fail,
  input  logic [7:0]  group_room,
  output logic [7:0]  tile_rsp_valid,
  output logic [63:0] tile_rsp_data,
  output logic [47:0] tile_rsp_addr,
  output logic [6:0]  tile_rsp_tag,
  output logic        tile_rsp_full,
  output logic        tile_rsp_fail,
  output logic        fill_valid,
  output logic [63:0] fill_data,
  output logic [47:0] fill_addr,
  output logic [6:0]  fill_line,
  output logic [2:0]  fill_word,
  input  logic        fill_ready,
  output logic        stale,
  output logic        rsp_taken
);

  localparam int DEPTH = 8;

  // rsp_ready stays high while at least this many entries are free
  localparam int READY_FREE = 4;

  // the generation bit is checked before the FIFO and not stored
  typedef struct packed {
    logic [63:0] data;
    logic [47:0] addr;
    logic [11:1] tag;
    logic        full;
    logic        fail;
  } response_t;

  // input register
  logic      input_valid;
  logic      input_gen;
  response_t input_response;

  assign rsp_taken = rsp_valid & rsp_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end
    else begin
      input_valid <= rsp_taken;
    end
  end

  // The input register samples the port in every cycle and input_valid
  // marks a response. A clock gate here would be enabled by rsp_valid,
  // which arrives 500 ps into the cycle, too late for a gate that is
  // clocked ahead of the registers.
  always_ff @(posedge clk) begin
    input_response <= {rsp_data, rsp_addr, rsp_tag[11:1], rsp_full, rsp_fail};
    input_gen <= rsp_tag[0];
  end

  // generation check
  logic push;

  assign stale = input_valid & (input_gen != gen);
  assign push = input_valid & (input_gen == gen);

  // FIFO
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  logic [3:0] count_next;
  logic [3:0] occupancy_next;
  logic [3:0] free_next;
  logic       pop;
  response_t  entry [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic      entry_clk;
    response_t stored;

    mtp_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && write_pointer == 3'(e)),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= input_response;
    end

    assign entry[e] = stored;
  end

  // The response taken at this edge is counted now, before it reaches the
  // input register, so rsp_ready is high exactly when at least READY_FREE of
  // the eight entries are free, with the input register counted as an entry.
  assign count_next = count + 4'(push) - 4'(pop);
  assign occupancy_next = count_next + 4'(rsp_taken);
  assign free_next = 4'(DEPTH) - occupancy_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      rsp_ready <= 1'b0;
    end
    else begin
      write_pointer <= write_pointer + 3'(push);
      read_pointer <= read_pointer + 3'(pop);
      count <= count_next;
      rsp_ready <= free_next >= 4'(READY_FREE);
    end
  end

  // head
  response_t  head;
  logic       head_valid;
  logic       head_fill;
  logic [2:0] head_group;
  logic       release_data;

  assign head = entry[read_pointer];
  assign head_valid = count != 4'd0;
  assign head_fill = head.tag[11];
  assign head_group = head.tag[10:8];
  assign release_data = head_valid & ~head_fill & group_room[head_group];
  assign pop = release_data | (fill_valid & fill_ready);

  // fill words
  assign fill_valid = head_valid & head_fill;
  assign fill_data = head.data;
  assign fill_addr = head.addr;
  assign fill_line = head.tag[10:4];
  assign fill_word = head.tag[3:1];

  // release register, broadcast to every tile
  logic release_clk;

  mtp_clock_gate u_release_gate (
    .clk(clk),
    .enable(release_data),
    .test_enable(scan_en),
    .gclk(release_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_rsp_valid <= '0;
    end
    else begin
      tile_rsp_valid <= release_data ? 8'b1 << head_group : '0;
    end
  end

  always_ff @(posedge release_clk) begin
    tile_rsp_data <= head.data;
    tile_rsp_addr <= head.addr;
    tile_rsp_tag <= head.tag[7:1];
    tile_rsp_full <= head.full;
    tile_rsp_fail <= head.fail;
  end

endmodule
