// Merge register of the interlock slice. It holds one L2 write. A write of
// the same quad and line merges into it byte by byte, the newer bytes winning,
// up to four writes. A write that does not match, a release token or a cycle
// with no write sends the held write to the L2 output FIFO; a held write of
// four is sent on the next cycle whatever comes. Bytes whose enable is low
// arrive as zero from the payload SRAMs, so they stay zero here.
module rov_slice_merge
  import rov_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 merge_enable,

  // Retired write whose payload the SRAMs return in this cycle
  input  logic                 in_valid,
  input  logic [6:0]           in_quad,
  input  logic [ADDR_BITS-1:0] in_addr,
  input  logic [DATA_BITS-1:0] in_data,
  input  logic [BE_BITS-1:0]   in_be,

  // Held write
  output logic                 held_valid,
  output logic [ADDR_BITS-1:0] held_addr,
  output logic [DATA_BITS-1:0] held_data,
  output logic [BE_BITS-1:0]   held_be,

  output logic                 flush,     // the held write goes to the FIFO on this edge
  output logic                 merged     // the incoming write merges on this edge
);

  logic [6:0] held_quad;
  logic [1:0] held_count;  // writes merged into the held one

  assign merged = held_valid & merge_enable & in_valid & (held_count != 2'd3) &
                  (held_quad == in_quad) & (held_addr == in_addr);
  assign flush  = held_valid & ~merged;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= in_valid;
    end
  end

  // Payload: quad and line are equal when merging, so they load every cycle
  always_ff @(posedge clk) begin
    held_quad  <= in_quad;
    held_addr  <= in_addr;
    held_count <= merged ? held_count + 2'd1 : 2'd0;
    held_be    <= in_be | (held_be & {BE_BITS{merged}});
    for (int b = 0; b < BE_BITS; b++) begin
      if (!(merged && !in_be[b])) begin
        held_data[8*b +: 8] <= in_data[8*b +: 8];
      end
    end
  end

endmodule
