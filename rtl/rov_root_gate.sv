// Root clock gate of one partition with its wake hold and registered enable.
// Any wake term opens the gate on the next edge and keeps it open for HOLD_CYCLES more,
// which covers the round trip of the partition's idle flag through its own and our registers.
// The enable resets to open, so a synchronous reset reaches a gated partition.
// COPIES registers beside the retire stages hold the same enable, so that the stages'
// gate enables and handshakes start from a flop next to them; synthesis keeps them apart.
module rov_root_gate #(
  parameter int HOLD_CYCLES = 4,
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              wake,
  output logic              enable,
  output logic [COPIES-1:0] enable_copy,
  output logic              gated_clk
);

  localparam int HOLD_BITS = $clog2(HOLD_CYCLES + 1);

  logic [HOLD_BITS-1:0] hold;
  logic                 enable_next;

  // Hold counter and enable
  assign enable_next = wake | (hold != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= HOLD_BITS'(HOLD_CYCLES);
      enable <= 1'b1;
      enable_copy <= '1;
    end else begin
      if (wake) begin
        hold <= HOLD_BITS'(HOLD_CYCLES);
      end else if (hold != '0) begin
        hold <= hold - 1'b1;
      end
      enable <= enable_next;
      enable_copy <= {COPIES{enable_next}};
    end
  end

  rov_clock_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

endmodule
