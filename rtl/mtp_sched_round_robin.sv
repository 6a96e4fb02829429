// Round-robin arbiter; the pointer is kept outside as a mask of the positions at or above it
module mtp_sched_round_robin #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] mask,
  output logic [WIDTH-1:0] grant,
  output logic [WIDTH-1:0] next_mask
);

  // prefix OR levels over 2*WIDTH bits (WIDTH up to 32)
  localparam int LEVELS = (WIDTH <= 4) ? 3 : (WIDTH <= 8) ? 4 : (WIDTH <= 16) ? 5 : 6;

  logic [2*WIDTH-1:0] doubled;
  logic [2*WIDTH-1:0] seen [LEVELS+1];
  logic [2*WIDTH-1:0] first;
  logic [WIDTH-1:0] granted_or_below [LEVELS+1];

  // requests at or above the pointer come before the others
  assign doubled = {request, request & mask};
  assign seen[0] = doubled;
  assign granted_or_below[0] = grant;

  // prefix ORs in log depth
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    assign seen[level+1] = seen[level] | (seen[level] << (1 << level));
    assign granted_or_below[level+1] = granted_or_below[level] | (granted_or_below[level] << (1 << level));
  end

  assign first = doubled & ~(seen[LEVELS] << 1);
  assign grant = first[WIDTH-1:0] | first[2*WIDTH-1:WIDTH];

  // the new pointer sits just above the grant
  assign next_mask = granted_or_below[LEVELS] << 1;

endmodule
