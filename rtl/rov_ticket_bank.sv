// One ticket bank: issue counters and drain copies of the 128 quads at one
// quad position. In S1 the bank reads both counters of the stamp's quad, taking
// the issue value from S2 when S2 is about to write the same quad, and flags a
// quad with 255 tickets outstanding. In S2 it writes the incremented issue
// counter. A retire event reads and increments the drain copy of its quad in
// one cycle and writes it in the next, which keeps the 128-word write bus off
// the read path.
module rov_ticket_bank (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Lookup, with the quad given as one-hot row {slot, y} and column x
  input  logic [15:0] lookup_row,
  input  logic [7:0]  lookup_column,
  input  logic        lookup_bypass,
  output logic        lookup_full,

  // Issue for the stamp in S2
  input  logic        take,
  input  logic [6:0]  take_quad,
  output logic [7:0]  take_ticket,

  // Retire events from the slice
  input  logic        retire,
  input  logic [6:0]  retire_quad
);

  logic [127:0][7:0] issue_words;
  logic [127:0][7:0] drain_words;
  logic [7:0]        ticket_q;
  logic [7:0]        next_ticket;
  logic [7:0]        lookup_issue;
  logic [7:0]        lookup_drain;
  logic [7:0]        outstanding;
  logic [127:0]      lookup_select;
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
    assign lookup_select[i] = lookup_row[i/8] & lookup_column[i%8];
    assign retire_select[i] = retire_quad == 7'(i);
  end

  // S1 lookup with bypass from S2
  assign next_ticket = ticket_q + 8'd1;
  assign lookup_issue = lookup_bypass ? next_ticket : read_word(issue_words, lookup_select);
  assign lookup_drain = read_word(drain_words, lookup_select);
  assign outstanding = lookup_issue - lookup_drain;
  assign lookup_full = &outstanding;

  // The register loads on every edge and only matters while S2 holds a stamp.
  always_ff @(posedge clk) begin
    ticket_q <= lookup_issue;
  end

  assign take_ticket = ticket_q;

  // Issue counters
  rov_ticket_table u_issue (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .write_enable (take),
    .write_address(take_quad),
    .write_data   (next_ticket),
    .words        (issue_words)
  );

  // Drain copies. A retire on the quad that is being written takes the
  // written value, since the table still holds the old one.
  logic       drain_write_q;
  logic [6:0] drain_quad_q;
  logic [7:0] drain_data_q;
  logic [7:0] drain_read;

  assign drain_read = (drain_write_q & (drain_quad_q == retire_quad)) ? drain_data_q : read_word(drain_words, retire_select);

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
      drain_data_q <= drain_read + 8'd1;
    end
  end

  rov_ticket_table u_drain (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .write_enable (drain_write_q),
    .write_address(drain_quad_q),
    .write_data   (drain_data_q),
    .words        (drain_words)
  );

endmodule
