// Retire link register stage with a registered ready and a skid entry
module rov_retire_stage (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       in_valid,
  input  logic       in_enable,
  output logic       in_ready,
  input  logic [6:0] in_quad,

  output logic       out_valid,
  input  logic       out_ready,
  output logic [6:0] out_quad
);

  logic       skid_valid;
  logic [6:0] skid_quad;
  logic       take_in;
  logic       take_out;
  logic       main_load;
  logic       main_open;
  logic       skid_load;
  logic       main_clk;
  logic       skid_clk;

  // Handshakes, taken in only on an edge that reaches the slice
  assign in_ready = !skid_valid;
  assign take_in = in_valid & in_enable & !skid_valid;
  assign take_out = out_valid & out_ready;
  assign main_load = (skid_valid & take_out) | (take_in & (!out_valid | take_out));
  assign skid_load = take_in & out_valid & !take_out;

  // Valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_load) begin
        out_valid <= 1'b1;
      end else if (take_out) begin
        out_valid <= 1'b0;
      end

      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (take_out) begin
        skid_valid <= 1'b0;
      end
    end
  end

  // Payload
  // The main register may load on any edge after which it is empty, so its gate opens on
  // every take of a held retire and on every offer to an empty stage. That keeps the slice's
  // enable and the rest of the handshake off the gate's enable.
  assign main_open = out_valid ? out_ready : in_valid;

  rov_clock_gate u_main_gate (
    .clk        (clk),
    .enable     (main_open),
    .test_enable(scan_en),
    .gated_clk  (main_clk)
  );

  always_ff @(posedge main_clk) begin
    out_quad <= skid_valid ? skid_quad : in_quad;
  end

  rov_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_quad <= in_quad;
  end

endmodule
