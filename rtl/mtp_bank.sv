// One register bank: its 256x128 macro, an 8-entry write queue and the free
// count. An issue owns the macro for four cycles (rs1 row at P4, rs2 row at
// P5, the row of the oldest queued write at P6 and the merged write at P7);
// outside those windows the queue drains in read and write pairs. Each
// operand register is looked up in the queue in the cycle of its row read,
// and the next cycle takes the newest matching entry or else its half of the
// row. The free count covers queued writes, picked results not yet queued,
// and responses released to the tile and not yet retired.
module mtp_bank (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  // issue windows
  input  logic          window_start,
  input  logic          p4_valid,
  input  logic [8:0]    p4_key,
  input  logic          p5_valid,
  input  logic [8:0]    p5_key,
  output logic [63:0]   operand,
  // results and load data from the tile
  input  logic          wb_valid,
  input  logic [3:0]    wb_entry,
  input  logic [4:0]    wb_rd,
  input  logic [63:0]   wb_data,
  input  logic          wb_load,
  input  logic          rsp_retire,
  // accounting
  input  logic          pick,
  input  logic          result_return,
  input  logic          release_valid,
  output logic          room,
  output logic          count_ok,
  // macro
  output logic          ram_ce,
  output logic          ram_we,
  output logic [7:0]    ram_addr,
  output logic [127:0]  ram_wdata,
  input  logic [127:0]  ram_rdata
);

  // window cycles of this bank's issue
  logic window_p4;
  logic window_p5;
  logic read_rs1;
  logic read_rs2;

  // write queue; a key is {entry, register}, so key[8:1] is the row and key[0] the half
  logic [7:0] entry_valid;
  logic [7:0][8:0] entry_key;
  logic [7:0][63:0] entry_data;
  logic [7:0] entry_clock;
  logic [7:0] entry_load;
  logic [2:0] head;
  logic [2:0] tail;
  logic [7:0] head_onehot;
  logic [8:0] head_key;
  logic read_head;
  logic merge;

  // lookup; an operand register is {entry, register}, like a queue key
  logic [8:0] key;
  logic [7:0] match;
  logic [7:0] match_by_age;
  logic [7:0] newest_by_age;
  logic [7:0] newest;
  logic [7:0] found;
  logic found_any;
  logic found_half;
  logic [7:0] data_select;
  logic [63:0] selected;
  logic [63:0] row_half;

  // accounting
  logic [3:0] count;
  logic [3:0] count_free;
  logic [2:0] transit;
  logic [1:0] returned;
  logic retire_without_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_p4 <= 1'b0;
      window_p5 <= 1'b0;
    end else begin
      window_p4 <= window_start;
      window_p5 <= window_p4;
    end
  end

  assign read_rs1 = window_p4 & p4_valid;
  assign read_rs2 = window_p5 & p5_valid;

  // The oldest entry's row is read only when the port is free in this cycle
  // and the next, so no entry leaves the queue between an operand's row read
  // at P4 or P5 and its use one cycle later.
  assign read_head = entry_valid[head] & ~merge & ~window_start & ~window_p4 & ~window_p5;

  always_ff @(posedge clk) begin
    if (rst) begin
      merge <= 1'b0;
    end else begin
      merge <= read_head;
    end
  end

  // queue
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      entry_load[i] = wb_valid & (tail == 3'(i));
      head_onehot[i] = head == 3'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      if (wb_valid) begin
        tail <= tail + 3'd1;
      end
      if (merge) begin
        head <= head + 3'd1;
      end
      for (int i = 0; i < 8; i++) begin
        if (entry_load[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (merge & head_onehot[i]) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_entry
    mtp_clock_gate u_gate (
      .clk(clk),
      .enable(entry_load[i]),
      .test_enable(scan_en),
      .gclk(entry_clock[i])
    );

    logic [8:0] key_q;
    logic [63:0] data_q;

    always_ff @(posedge entry_clock[i]) begin
      key_q <= {wb_entry, wb_rd};
      data_q <= wb_data;
    end

    assign entry_key[i] = key_q;
    assign entry_data[i] = data_q;
  end

  // Newest matching entry, ranked by age from the head. The lookup is done
  // in the cycle of the row read and used in the next one. An entry that
  // arrives in between can only be load data that the software rule forbids
  // the stream to read, and no entry leaves the queue from P4 to P6.
  assign key = window_p4 ? p4_key : p5_key;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      match[i] = entry_valid[i] & (entry_key[i] == key);
    end
    for (int age = 0; age < 8; age++) begin
      match_by_age[age] = match[3'(head + 3'(age))];
    end
    for (int age = 0; age < 8; age++) begin
      newest_by_age[age] = match_by_age[age];
      for (int later = 0; later < 8; later++) begin
        if (later > age) begin
          newest_by_age[age] = newest_by_age[age] & ~match_by_age[later];
        end
      end
    end
    newest = '0;
    for (int age = 0; age < 8; age++) begin
      newest[3'(head + 3'(age))] = newest_by_age[age];
    end
  end

  always_ff @(posedge clk) begin
    found <= newest;
    found_any <= |match;
    found_half <= key[0];
  end

  // one data mux, shared by the operands at P5 and P6 and the merged write
  assign data_select = merge ? head_onehot : found;

  always_comb begin
    selected = '0;
    for (int i = 0; i < 8; i++) begin
      selected = selected | ({64{data_select[i]}} & entry_data[i]);
    end
  end

  assign row_half = found_half ? ram_rdata[127:64] : ram_rdata[63:0];
  assign operand = found_any ? selected : row_half;

  // macro port
  assign head_key = entry_key[head];
  assign ram_ce = read_rs1 | read_rs2 | read_head | merge;
  assign ram_we = merge;
  assign ram_addr = (read_head | merge) ? head_key[8:1] : key[8:1];
  assign ram_wdata = head_key[0] ? {selected, ram_rdata[63:0]} : {ram_rdata[127:64], selected};

  // free count and release room
  assign retire_without_data = rsp_retire & ~(wb_valid & wb_load);
  assign returned = 2'(result_return) + 2'(merge) + 2'(retire_without_data);
  assign count_free = count + 4'(returned) - 4'(release_valid);
  assign count_ok = count_free >= 4'd4;
  assign room = (count >= 4'd1 + 4'(release_valid)) & (transit + 3'(release_valid) < 3'd4);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 4'd8;
      transit <= '0;
    end else begin
      count <= count_free - 4'(pick);
      transit <= transit + 3'(release_valid) - 3'(rsp_retire);
    end
  end

endmodule
