// 32-bit event counter, clocked only when it counts or clears
module rov_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        increment,
  output logic [31:0] count
);

  logic load;
  logic counter_clk;

  assign load = !rst_n | clear | increment;

  rov_clock_gate u_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else begin
      count <= count + 1'b1;
    end
  end

endmodule
