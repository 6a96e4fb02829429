// Carry-save reduction tree: rows of 3:2 compressors down to a sum and a carry
module mtp_tile_csa #(
  parameter int ROWS = 18,
  parameter int WIDTH = 64
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // rows left after one level
  function automatic int reduce(input int count);
    return (count / 3) * 2 + count % 3;
  endfunction

  // rows entering a level
  function automatic int level_rows(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = reduce(count);
    end
    return count;
  endfunction

  // first node of a level in the flat node array
  function automatic int level_base(input int level);
    int base;
    base = 0;
    for (int l = 0; l < level; l++) begin
      base += level_rows(l);
    end
    return base;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = reduce(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int NODES = level_base(LEVELS) + 2;

  logic [WIDTH-1:0] node [NODES];

  for (genvar row = 0; row < ROWS; row++) begin : g_input
    assign node[row] = rows[row];
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_BASE = level_base(level);
    localparam int IN_ROWS = level_rows(level);
    localparam int OUT_BASE = level_base(level + 1);
    localparam int GROUPS = IN_ROWS / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_compress
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-2:0] majority;

      assign first = node[IN_BASE + 3 * group];
      assign second = node[IN_BASE + 3 * group + 1];
      assign third = node[IN_BASE + 3 * group + 2];
      assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]);
      assign node[OUT_BASE + 2 * group] = first ^ second ^ third;
      assign node[OUT_BASE + 2 * group + 1] = {majority, 1'b0};
    end

    for (genvar rest = 0; rest < IN_ROWS % 3; rest++) begin : g_pass
      assign node[OUT_BASE + 2 * GROUPS + rest] = node[IN_BASE + 3 * GROUPS + rest];
    end
  end

  assign sum = node[NODES - 2];
  assign carry = node[NODES - 1];

endmodule
