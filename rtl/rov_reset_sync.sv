// Two-flop reset synchronizer: asserts at once, releases on the clock. With COPIES
// above one, a third stage of COPIES registers, all loaded from the single second
// stage, gives each group of ports that the reset gates a copy of its own beside
// it, and every copy releases on the same edge. The first stage feeds the second
// stage alone, as a synchronizer must; synthesis keeps the copies apart.
module rov_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] sync_reset_n
);

  logic              stage1;
  logic              stage2;
  logic [COPIES-1:0] released_n;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  if (COPIES == 1) begin : g_single
    assign released_n = stage2;
  end else begin : g_copies
    logic [COPIES-1:0] stage3;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        stage3 <= '0;
      end else begin
        stage3 <= {COPIES{stage2}};
      end
    end

    assign released_n = stage3;
  end

  // In test mode the reset follows the port, so scan controls it
  assign sync_reset_n = test_mode ? {COPIES{reset_n}} : released_n;

endmodule
