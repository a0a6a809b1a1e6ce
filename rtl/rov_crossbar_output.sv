// Oldest-first arbiter, credit counter and output register of one slice.
// Every cycle the arbiter grants the oldest input-stage entry that requests this slice,
// as long as a credit is left. The granted write is muxed into the output register,
// and each credit that the slice returns is registered before it is counted.
module rov_crossbar_output
  import rov_pkg::*;
#(
  parameter int ENTRIES    = 8,
  parameter int WRITE_BITS = 17 + ADDR_BITS + DATA_BITS + BE_BITS
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Input-stage entries
  input  logic [ENTRIES-1:0]               request,
  input  logic [ENTRIES-1:0][ENTRIES-1:0]  older,
  input  logic [ENTRIES-1:0][WRITE_BITS-1:0] write,
  output logic [ENTRIES-1:0]               grant,

  // Slice input
  output logic                             xw_valid,
  output logic [WRITE_BITS-1:0]            xw_write,
  input  logic                             xw_credit,
  input  logic                             slice_edge_passed
);

  localparam int CREDIT_BITS = $clog2(SLICE_SLOTS + 1);

  logic [ENTRIES-1:0]     oldest;
  logic                   grant_any;
  logic                   credit_return;
  logic                   credit_available;
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_next;
  logic [WRITE_BITS-1:0]  selected;
  logic                   output_clk;

  // Oldest requester
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [ENTRIES-1:0] older_than_entry;

    for (genvar j = 0; j < ENTRIES; j++) begin : g_other
      assign older_than_entry[j] = older[j][i];
    end

    assign oldest[i] = request[i] & !(|(request & older_than_entry));
  end

  // Exactly one requester is oldest, so any request wins when a credit is left.
  assign grant = oldest & {ENTRIES{credit_available}};
  assign grant_any = credit_available & |request;

  // Credit return stage
  // A gated slice holds its last xw_credit, so only a value launched on an edge
  // that reached the slice is counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= xw_credit & slice_edge_passed;
    end
  end

  // Credits
  assign credits_next = credits - CREDIT_BITS'(grant_any) + CREDIT_BITS'(credit_return);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(SLICE_SLOTS);
      credit_available <= 1'b1;
    end else begin
      credits <= credits_next;
      credit_available <= credits_next != '0;
    end
  end

  // Write mux
  always_comb begin
    selected = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      selected = selected | (write[i] & {WRITE_BITS{oldest[i]}});
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xw_valid <= 1'b0;
    end else begin
      xw_valid <= grant_any;
    end
  end

  rov_clock_gate u_gate (
    .clk        (clk),
    .enable     (grant_any),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    xw_write <= selected;
  end

endmodule
