// Retire FIFO of the interlock slice: one event (the quad) for each retired
// `last` write or release token, towards the ticket bank. Entries shift
// towards the head, so rt_valid and rt_quad come straight from flops.
module rov_slice_rtfifo #(
  parameter int DEPTH = 3
) (
  input  logic       clk,
  input  logic       rst,

  input  logic       push,
  input  logic [6:0] push_quad,

  output logic       out_valid,
  input  logic       out_ready,
  output logic [6:0] out_quad,

  output logic       nearly_full,  // one entry left
  output logic       full,
  output logic       empty
);

  logic [DEPTH-1:0] held;           // thermometer: entry i holds an event
  logic [6:0]       quad [DEPTH];
  logic             pop;
  logic [DEPTH-1:0] held_shift;     // after the pop
  logic [DEPTH-1:0] write_here;

  assign pop        = held[0] & out_ready;
  assign held_shift = pop ? (held >> 1) : held;
  // The push lands on the first entry that is empty after the pop
  assign write_here = {DEPTH{push}} & ~held_shift & {held_shift[DEPTH-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
    end else begin
      held <= held_shift | write_here;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_here[i]) begin
        quad[i] <= push_quad;
      end else if (pop && i < DEPTH - 1) begin
        quad[i] <= quad[(i < DEPTH - 1) ? i + 1 : i];
      end
    end
  end

  assign out_valid   = held[0];
  assign out_quad    = quad[0];
  assign nearly_full = held[DEPTH-2];
  assign full        = held[DEPTH-1];
  assign empty       = ~held[0];

`ifndef SYNTHESIS
  // Checks start once a reset has been seen
  logic checks_on;
  initial checks_on = 1'b0;
  always @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
    if (!rst && checks_on) begin
      // The pick never retires an ending write that the link could not take
      assert (!(push && full))
        else $error("rov_slice_rtfifo: push into a full retire FIFO");
    end
  end
`endif

endmodule
