// Two-flop reset synchronizer: asserts at once, releases on the clock. COPIES second
// stages hold the same value, so that each group of ports that a reset gates can have
// its own beside it; synthesis keeps them apart.
module rov_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] sync_reset_n
);

  logic              stage1;
  logic [COPIES-1:0] stage2;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b0;
      stage2 <= '0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= {COPIES{stage1}};
    end
  end

  // In test mode the reset follows the port, so scan controls it
  assign sync_reset_n = test_mode ? {COPIES{reset_n}} : stage2;

endmodule
