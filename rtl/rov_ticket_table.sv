// Counter table of one ticket bank: 128 words of 8 bits, one clock gate a word
module rov_ticket_table (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             write_enable,
  input  logic [6:0]       write_address,
  input  logic [7:0]       write_data,
  output logic [127:0][7:0] words
);

  // Reset clears every word through the shared bus while all word gates are open.
  logic [7:0] write_bus;

  assign write_bus = reset ? 8'd0 : write_data;

  for (genvar i = 0; i < 128; i++) begin : g_word
    logic       word_enable;
    logic       word_clk;
    logic [7:0] word_q;

    assign word_enable = reset | (write_enable & (write_address == 7'(i)));

    rov_clock_gate u_gate (
      .clk        (clk),
      .enable     (word_enable),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= write_bus;
    end

    assign words[i] = word_q;
  end

endmodule
