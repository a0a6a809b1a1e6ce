// Drain counter table: one 8-bit count per quad, the ticket that the quad
// drains next. Each word is a bank of plain flops behind its own clock gate,
// and all words share one write-data bus. Reset opens every gate and drives
// the bus to zero, so no flop carries a reset of its own.
module rov_slice_drain (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  // Write of one quad's new count
  input  logic       write_enable,
  input  logic [6:0] write_quad,
  input  logic [7:0] write_count,

  // Read for the insert-time eligibility check
  input  logic [6:0] read_quad,
  output logic [7:0] read_count
);

  localparam int QUADS = 128;

  logic [7:0] bus;
  logic [7:0] count [QUADS];

  assign bus = rst ? 8'd0 : write_count;

  for (genvar w = 0; w < QUADS; w++) begin : g_word
    logic       word_clk;
    logic [7:0] word;

    rov_clock_gate u_cg (
      .clk        (clk),
      .enable     (rst | (write_enable & (write_quad == 7'(w)))),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= bus;
    end

    assign count[w] = word;
  end

  // Read as a decoded AND-OR: the library has no multiplexer cells
  always_comb begin
    read_count = '0;
    for (int w = 0; w < QUADS; w++) begin
      read_count = read_count | ({8{read_quad == 7'(w)}} & count[w]);
    end
  end

endmodule
