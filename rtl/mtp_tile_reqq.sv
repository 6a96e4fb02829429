// Request queue and request port.
// New references wait in an 8-entry queue while retries wait in the
// tracker's retry registers. The port sends one request per cycle while a
// credit is left, and when both a retry and the queue head are waiting it
// takes them in turn so neither can hold the other off.
module mtp_tile_reqq (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // new references from the execute stage
  input  logic        push,
  input  logic [47:0] push_addr,
  input  logic [63:0] push_data,
  input  logic [2:0]  push_kind,
  input  logic [6:0]  push_tag,

  // retries from the tracker
  input  logic        retry_valid,
  input  logic [47:0] retry_addr,
  input  logic [63:0] retry_data,
  input  logic [2:0]  retry_kind,
  input  logic [6:0]  retry_tag,
  output logic        retry_taken,

  // request port
  output logic        mreq_valid,
  output logic [47:0] mreq_addr,
  output logic [63:0] mreq_data,
  output logic [2:0]  mreq_kind,
  output logic [6:0]  mreq_tag,
  input  logic        mreq_credit,
  output logic [3:0]  sts_reqq_free
);

  typedef struct packed {
    logic [47:0] addr;
    logic [63:0] data;
    logic [2:0]  kind;
    logic [6:0]  tag;
  } request_t;

  request_t request_in;
  request_t queue_head;
  logic     queue_valid;
  logic     queue_full;
  logic     credit_returned;
  logic [1:0] credits;
  logic     retry_turn;
  logic     choose_retry;
  logic     send;
  logic     send_queue;
  logic     output_clock;

  // queue
  assign request_in = '{addr: push_addr, data: push_data, kind: push_kind, tag: push_tag};

  mtp_tile_fifo #(
    .ENTRY(request_t),
    .DEPTH(mtp_pkg::REQ_QUEUE_DEPTH)
  ) u_queue (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(push),
    .push_entry(request_in),
    .pop(send_queue),
    .valid(queue_valid),
    .full(queue_full),
    .head(queue_head)
  );

  // credit return, captured at the port
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_returned <= 1'b0;
    end else begin
      credit_returned <= mreq_credit;
    end
  end

  // selection between the queue head and a retry
  assign choose_retry = retry_valid && (retry_turn || !queue_valid);
  // A credit counts in the cycle after its pulse, before it reaches the
  // counter, so a credit in cycle x can be used by mreq_valid in x + 2.
  assign send = (credits != 2'd0 || credit_returned) && (queue_valid || retry_valid);
  assign send_queue = send && !choose_retry;
  assign retry_taken = send && choose_retry;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 2'(mtp_pkg::MREQ_CREDITS);
      retry_turn <= 1'b0;
      sts_reqq_free <= 4'(mtp_pkg::REQ_QUEUE_DEPTH);
      mreq_valid <= 1'b0;
    end else begin
      credits <= credits - {1'b0, send} + {1'b0, credit_returned};
      if (send_queue) begin
        retry_turn <= 1'b1;
      end else if (retry_taken) begin
        retry_turn <= 1'b0;
      end
      sts_reqq_free <= sts_reqq_free - {3'b0, push} + {3'b0, send_queue};
      mreq_valid <= send;
    end
  end

  // request registers at the port
  mtp_clock_gate u_output_gate (
    .clk(clk),
    .enable(send),
    .test_enable(scan_en),
    .gclk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (choose_retry) begin
      mreq_addr <= retry_addr;
      mreq_data <= retry_data;
      mreq_kind <= retry_kind;
      mreq_tag <= retry_tag;
    end else begin
      mreq_addr <= queue_head.addr;
      mreq_data <= queue_head.data;
      mreq_kind <= queue_head.kind;
      mreq_tag <= queue_head.tag;
    end
  end

`ifndef SYNTHESIS
  // The checks wait for the first reset: a netlist simulation starts the
  // reset register and the state behind it from random values.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      checks_on <= 1'b1;
  end

  // the pick keeps four entries free, so a push never meets a full queue
  assert property (@(posedge clk) disable iff (reset || !checks_on) !(push && queue_full));
`endif

endmodule
