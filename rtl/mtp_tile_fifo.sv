// Small FIFO with a clock gate per entry, used for responses and requests
module mtp_tile_fifo #(
  parameter type ENTRY = logic [7:0],
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic push,
  input  ENTRY push_entry,
  input  logic pop,
  output logic valid,
  output logic full,
  output ENTRY head
);

  function automatic int index_bits(input int depth);
    int bits;
    bits = 1;
    while ((1 << bits) < depth) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int INDEX_BITS = index_bits(DEPTH);

  logic [INDEX_BITS-1:0] write_pointer;
  logic [INDEX_BITS-1:0] read_pointer;
  logic [INDEX_BITS:0]   count;
  ENTRY                  stored [DEPTH];

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + {{INDEX_BITS{1'b0}}, push} - {{INDEX_BITS{1'b0}}, pop};
    end
  end

  assign valid = count != '0;
  assign full = count == (INDEX_BITS + 1)'(DEPTH);

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clock;
    ENTRY value;

    mtp_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == INDEX_BITS'(i)),
      .test_enable(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= push_entry;
    end

    assign stored[i] = value;
  end

  assign head = stored[read_pointer];

endmodule
