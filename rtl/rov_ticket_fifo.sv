// Shift queue whose head entry and occupancy come straight from flops
module rov_ticket_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [DEPTH-1:0] occupied,
  output logic [WIDTH-1:0] head
);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] shifted;
  logic [DEPTH-1:0] load;

  // Occupancy after the pop, then the first free entry takes the push
  assign shifted = pop ? (occupied >> 1) : occupied;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    if (i == 0) begin : g_head
      assign load[i] = push & ~shifted[i];
    end else begin : g_tail
      assign load[i] = push & ~shifted[i] & shifted[i-1];
    end

    if (i == DEPTH - 1) begin : g_last
      always_ff @(posedge clk) begin
        if (load[i]) begin
          entry[i] <= push_data;
        end
      end
    end else begin : g_inner
      always_ff @(posedge clk) begin
        if (load[i]) begin
          entry[i] <= push_data;
        end else if (pop) begin
          entry[i] <= entry[i+1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= '0;
    end else begin
      occupied <= shifted | load;
    end
  end

  assign head = entry[0];

endmodule
