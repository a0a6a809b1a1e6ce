// Two-entry input stage of one shader write port
module rov_crossbar_port
  import rov_pkg::*;
#(
  parameter int WRITE_BITS = 17 + ADDR_BITS + DATA_BITS + BE_BITS
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Shader port
  input  logic                       sw_valid,
  output logic                       sw_ready,
  input  logic [1:0]                 sw_slice,
  input  logic [WRITE_BITS-1:0]      sw_write,

  // Entries
  output logic [1:0]                 taken,
  output logic [1:0][3:0]            request,
  output logic [1:0][WRITE_BITS-1:0] write,
  input  logic [1:0]                 granted
);

  logic       accept;
  logic [1:0] valid;
  logic [1:0] valid_next;
  logic [1:0] open_entry;
  logic [3:0] slice_select;

  // Entry choice
  assign accept = sw_valid & sw_ready;
  assign taken[0] = accept & !valid[0];
  assign taken[1] = accept & valid[0];

  // Entry gates open on registered state alone, so that sw_valid reaches only the ungated
  // request registers. A registered sw_ready leaves at most one entry valid, so only a free
  // entry opens, and one loaded without a write keeps a zero request.
  assign open_entry[0] = sw_ready & !valid[0];
  assign open_entry[1] = sw_ready & valid[0];

  always_comb begin
    slice_select = '0;
    slice_select[sw_slice] = 1'b1;
  end

  // Entries
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic                  entry_clk;
    logic [WRITE_BITS-1:0] entry_write;

    assign valid[e] = |request[e];
    assign valid_next[e] = taken[e] | (valid[e] & !granted[e]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request[e] <= '0;
      end else if (taken[e]) begin
        request[e] <= slice_select;
      end else if (granted[e]) begin
        request[e] <= '0;
      end
    end

    rov_clock_gate u_gate (
      .clk        (clk),
      .enable     (open_entry[e]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_write <= sw_write;
    end

    assign write[e] = entry_write;
  end

  // Ready for the next edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sw_ready <= 1'b0;
    end else begin
      sw_ready <= !(valid_next[0] & valid_next[1]);
    end
  end

endmodule
