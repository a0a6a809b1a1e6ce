// One ticket bank: issue counters and drain copies of the 128 quads at one
// quad position. The bank reads both counters for the stamp at the head of S0
// into S1, flags in S1 a quad that has 255 tickets outstanding, and writes the
// incremented issue counter of the stamp that S2 takes. A retire event reads
// the drain copy of its quad in one cycle and writes it incremented in the next.
module rov_ticket_bank (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Read for the stamp at the head of S0, with the quad also as one-hot row {slot, y} and column x
  input  logic [15:0] read_row,
  input  logic [7:0]  read_column,
  input  logic [6:0]  read_quad,
  input  logic        read_bypass,
  input  logic        read_load,

  // Check of the stamp in S1, or of the stamp in S2 once more
  input  logic [6:0]  check_quad,
  input  logic        check_bypass,
  input  logic        check_again,
  output logic        check_full,

  // Issue for the stamp in S2
  input  logic        take,
  input  logic [6:0]  take_quad,
  output logic [7:0]  take_ticket,

  // Retire events from the slice
  input  logic        retire,
  input  logic [15:0] retire_row,
  input  logic [7:0]  retire_column,
  input  logic [6:0]  retire_quad
);

  logic [127:0][7:0] issue_words;
  logic [127:0][7:0] drain_words;
  logic [127:0]      read_select;
  logic [127:0]      retire_select;

  // One-hot reads map to AND-OR cells rather than a tree of muxes.
  function automatic logic [7:0] read_word(logic [127:0][7:0] words, logic [127:0] select);
    logic [7:0] value;
    value = '0;
    for (int i = 0; i < 128; i++) begin
      value = value | (words[i] & {8{select[i]}});
    end
    return value;
  endfunction

  for (genvar i = 0; i < 128; i++) begin : g_select
    assign read_select[i] = read_row[i/8] & read_column[i%8];
    assign retire_select[i] = retire_row[i/8] & retire_column[i%8];
  end

  // Drain write in flight
  logic       drain_write_q;
  logic [6:0] drain_quad_q;
  logic [7:0] drain_q;
  logic [7:0] drain_written;

  assign drain_written = drain_q + 8'd1;

  // S0 read
  logic [7:0] ticket_q;
  logic [7:0] next_ticket_q;
  logic [7:0] read_issue;
  logic [7:0] read_drain;

  assign read_issue = read_bypass ? next_ticket_q : read_word(issue_words, read_select);
  assign read_drain = (drain_write_q & (drain_quad_q == read_quad)) ? drain_written : read_word(drain_words, read_select);

  // S1 counters. A held drain value takes every drain write to its quad, so
  // that each check sees the table as it is now. An older value could show a
  // quad with 255 tickets outstanding as empty, because the count wraps.
  logic [7:0] check_issue;
  logic [7:0] check_drain;
  logic       check_drained;

  assign check_drained = drain_write_q & (drain_quad_q == check_quad);

  always_ff @(posedge clk) begin
    if (read_load) begin
      check_issue <= read_issue;
      check_drain <= read_drain;
    end else if (check_drained) begin
      check_drain <= drain_written;
    end
  end

  // S1 check. The quad is full when the ticket to give is one below the drain
  // count, and the decrement keeps the adder off the bypass select.
  logic [7:0] check_ticket;
  logic [7:0] full_ticket;
  logic       full_q;

  assign check_ticket = check_bypass ? next_ticket_q : check_issue;
  assign full_ticket = check_drain - 8'd1;
  assign check_full = check_again ? full_q : (check_ticket == full_ticket);

  // S2 ticket, its successor for the counter write and the bypasses, and the
  // full flag. While the stamp waits in S2 no issue counter changes, so only a
  // drain write to its quad can clear the flag.
  logic [6:0] taken_quad_next;
  logic       taken_drained;

  assign taken_quad_next = check_again ? take_quad : check_quad;
  assign taken_drained = drain_write_q & (drain_quad_q == taken_quad_next);

  always_ff @(posedge clk) begin
    if (~check_again) begin
      ticket_q <= check_ticket;
      next_ticket_q <= check_ticket + 8'd1;
    end
    full_q <= check_full & ~taken_drained;
  end

  assign take_ticket = ticket_q;

  // Issue counters
  rov_ticket_table u_issue (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .write_enable (take),
    .write_address(take_quad),
    .write_data   (next_ticket_q),
    .words        (issue_words)
  );

  // Drain copies. A retire on the quad that is being written takes the
  // written value, since the table still holds the old one.
  logic [7:0] drain_read;

  assign drain_read = (drain_write_q & (drain_quad_q == retire_quad)) ? drain_written : read_word(drain_words, retire_select);

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_write_q <= 1'b0;
    end else begin
      drain_write_q <= retire;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      drain_quad_q <= retire_quad;
      drain_q <= drain_read;
    end
  end

  rov_ticket_table u_drain (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .write_enable (drain_write_q),
    .write_address(drain_quad_q),
    .write_data   (drain_written),
    .words        (drain_words)
  );

endmodule
