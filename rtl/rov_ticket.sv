// Ticket unit. Each rasterizer stamp gets, for every covered quad, the next
// ticket of that quad from the quad's issue counter, and the tickets return to
// shader dispatch in stamp order. A stamp is registered in S0, looked up in the
// four banks in S1 and taken in S2, and it waits while a covered quad has 255
// tickets outstanding or, for a tile start, while its slot has any.
module rov_ticket
  import rov_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Rasterizer stamps
  input  logic                    rs_valid,
  output logic                    rs_ready,
  input  logic                    rs_slot,
  input  logic [2:0]              rs_x,
  input  logic [2:0]              rs_y,
  input  logic [3:0]              rs_mask,
  input  logic                    rs_start,

  // Tickets to shader dispatch
  output logic                    td_valid,
  input  logic                    td_ready,
  output logic                    td_slot,
  output logic [2:0]              td_x,
  output logic [2:0]              td_y,
  output logic [3:0]              td_mask,
  output logic [31:0]             td_ticket,

  // Retire events, one link per bank
  input  logic                    rt0_valid,
  output logic                    rt0_ready,
  input  logic [6:0]              rt0_quad,
  input  logic                    rt1_valid,
  output logic                    rt1_ready,
  input  logic [6:0]              rt1_quad,
  input  logic                    rt2_valid,
  output logic                    rt2_ready,
  input  logic [6:0]              rt2_quad,
  input  logic                    rt3_valid,
  output logic                    rt3_ready,
  input  logic [6:0]              rt3_quad,

  // Register fields
  output logic [15:0]             st_outstanding0,
  output logic [15:0]             st_outstanding1,
  output logic                    idle,

  // Scan
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TICKET_SCAN_CHAINS-1:0] scan_in,
  output logic [TICKET_SCAN_CHAINS-1:0] scan_out,
  input  logic                    scan_en,
  input  logic                    test_mode
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int STAMP_BITS = 12;
  localparam int RETURN_BITS = 43;

  // Pin reset
  logic rst_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q;

  // S0 stamp input
  logic                  rs_ready_q;
  logic                  stamp_push;
  logic                  stamp_pop;
  logic                  stamp_full_next;
  logic [1:0]            stamp_occupied;
  logic [STAMP_BITS-1:0] stamp_head;

  assign stamp_push = rs_valid & rs_ready_q;

  rov_ticket_fifo #(
    .WIDTH(STAMP_BITS),
    .DEPTH(2)
  ) u_stamp (
    .clk      (clk),
    .reset    (reset),
    .push     (stamp_push),
    .push_data({rs_start, rs_mask, rs_slot, rs_y, rs_x}),
    .pop      (stamp_pop),
    .occupied (stamp_occupied),
    .head     (stamp_head)
  );

  // rs_ready stays high while the second entry will still be free after this edge.
  assign stamp_full_next = ~stamp_pop & (stamp_occupied[1] | (stamp_push & stamp_occupied[0]));

  always_ff @(posedge clk) begin
    rs_ready_q <= ~reset & ~stamp_full_next;
  end

  assign rs_ready = rs_ready_q;

  // S1 and S2 stamp registers
  logic        s1_valid;
  logic        s1_start;
  logic [3:0]  s1_mask;
  logic        s1_slot;
  logic [2:0]  s1_y;
  logic [2:0]  s1_x;
  logic [15:0] s1_row;
  logic [7:0]  s1_column;
  logic        s2_start;
  logic [3:0]  s2_mask;
  logic        s2_slot;
  logic [2:0]  s2_y;
  logic [2:0]  s2_x;
  logic [15:0] s2_row;
  logic [7:0]  s2_column;
  logic        take;
  logic        retry;
  logic        lookup_valid;
  logic        verdict;

  // S2 holds the looked-up stamp, marked as taken or to be retried. A stamp
  // whose registered verdict failed stays in S2 and is looked up again while
  // S1 holds. Every stage enable is then a register, and the late verdict
  // reaches only these two flops and the bank ticket registers.
  assign lookup_valid = retry | s1_valid;
  assign stamp_pop = stamp_occupied[0] & (~s1_valid | ~retry);

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      take <= 1'b0;
      retry <= 1'b0;
    end else begin
      if (~retry) begin
        s1_valid <= stamp_occupied[0];
      end
      take <= lookup_valid & verdict;
      retry <= lookup_valid & ~verdict;
    end
  end

  // The quad is also kept decoded, which takes the decoder out of the lookup loop.
  always_ff @(posedge clk) begin
    if (stamp_pop) begin
      {s1_start, s1_mask, s1_slot, s1_y, s1_x} <= stamp_head;
      s1_row <= 16'd1 << stamp_head[6:3];
      s1_column <= 8'd1 << stamp_head[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (~retry) begin
      s2_start <= s1_start;
      s2_mask <= s1_mask;
      s2_slot <= s1_slot;
      s2_y <= s1_y;
      s2_x <= s1_x;
      s2_row <= s1_row;
      s2_column <= s1_column;
    end
  end

  // Lookup target
  logic        lookup_start;
  logic [3:0]  lookup_mask;
  logic        lookup_slot;
  logic [15:0] lookup_row;
  logic [7:0]  lookup_column;
  logic        same_quad;

  assign lookup_start = retry ? s2_start : s1_start;
  assign lookup_mask = retry ? s2_mask : s1_mask;
  assign lookup_slot = retry ? s2_slot : s1_slot;
  assign lookup_row = retry ? s2_row : s1_row;
  assign lookup_column = retry ? s2_column : s1_column;
  assign same_quad = {s2_slot, s2_y, s2_x} == {s1_slot, s1_y, s1_x};

  // Retire links, registered at the pins
  logic [3:0]      rt_valid_in;
  logic [3:0][6:0] rt_quad_in;
  logic            rt_ready_q;
  logic [3:0]      retire_q;
  logic [3:0][6:0] retire_quad_q;

  assign rt_valid_in = {rt3_valid, rt2_valid, rt1_valid, rt0_valid};
  assign rt_quad_in = {rt3_quad, rt2_quad, rt1_quad, rt0_quad};

  always_ff @(posedge clk) begin
    rt_ready_q <= rst_n_q;
    retire_quad_q <= rt_quad_in;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_q <= '0;
    end else begin
      retire_q <= rt_valid_in & {4{rt_ready_q}};
    end
  end

  // One register drives all four ready outputs, since the links never push back.
  assign rt0_ready = rt_ready_q;
  assign rt1_ready = rt_ready_q;
  assign rt2_ready = rt_ready_q;
  assign rt3_ready = rt_ready_q;

  // Ticket banks
  logic [3:0]      quad_full;
  logic [3:0][7:0] bank_ticket;

  for (genvar p = 0; p < 4; p++) begin : g_bank
    rov_ticket_bank u_bank (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .lookup_row   (lookup_row),
      .lookup_column(lookup_column),
      .lookup_bypass(take & s2_mask[p] & same_quad),
      .lookup_full  (quad_full[p]),
      .take         (take & s2_mask[p]),
      .take_quad    ({s2_slot, s2_y, s2_x}),
      .take_ticket  (bank_ticket[p]),
      .retire       (retire_q[p]),
      .retire_quad  (retire_quad_q[p])
    );
  end

  // Outstanding tickets per slot
  logic [1:0][15:0] outstanding_q;
  logic [1:0]       slot_empty;
  logic [2:0]       stamp_tickets;
  logic [3:0]       retire_slot;

  assign stamp_tickets = 3'(s2_mask[0]) + 3'(s2_mask[1]) + 3'(s2_mask[2]) + 3'(s2_mask[3]);
  assign retire_slot = {retire_quad_q[3][6], retire_quad_q[2][6], retire_quad_q[1][6], retire_quad_q[0][6]};

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [2:0] issued;
    logic [3:0] slot_retire;
    logic [2:0] retired;

    assign issued = (take & (s2_slot == 1'(s))) ? stamp_tickets : 3'd0;
    assign slot_retire = retire_q & (s == 1 ? retire_slot : ~retire_slot);
    assign retired = 3'(slot_retire[0]) + 3'(slot_retire[1]) + 3'(slot_retire[2]) + 3'(slot_retire[3]);

    always_ff @(posedge clk) begin
      if (reset) begin
        outstanding_q[s] <= '0;
      end else begin
        outstanding_q[s] <= outstanding_q[s] + 16'(issued) - 16'(retired);
      end
    end

    assign slot_empty[s] = outstanding_q[s] == '0;
  end

  // A slot can hold 256 x 255 tickets, more than 15 bits can count. The
  // register fields saturate rather than wrap.
  assign st_outstanding0 = outstanding_q[0];
  assign st_outstanding1 = outstanding_q[1];

  // Verdict
  logic [2:0] return_occupied;
  logic       guard_clear;
  logic       slot_clear;
  logic       return_room;

  assign guard_clear = ~|(quad_full & lookup_mask);

  // A new tile also waits for a stamp of its slot that S2 is taking now.
  assign slot_clear = ~lookup_start | (slot_empty[lookup_slot] & ~(take & (s2_slot == lookup_slot) & |s2_mask));

  // The return queue must hold this stamp two edges from now, without counting on a pop.
  assign return_room = take ? ~return_occupied[1] : ~return_occupied[2];

  assign verdict = guard_clear & slot_clear & return_room;

  // Ticket return
  logic [31:0]            covered_ticket;
  logic [RETURN_BITS-1:0] return_head;

  for (genvar p = 0; p < 4; p++) begin : g_covered
    assign covered_ticket[8*p +: 8] = s2_mask[p] ? bank_ticket[p] : 8'd0;
  end

  rov_ticket_fifo #(
    .WIDTH(RETURN_BITS),
    .DEPTH(3)
  ) u_return (
    .clk      (clk),
    .reset    (reset),
    .push     (take),
    .push_data({s2_slot, s2_y, s2_x, s2_mask, covered_ticket}),
    .pop      (td_valid & td_ready),
    .occupied (return_occupied),
    .head     (return_head)
  );

  assign td_valid = return_occupied[0];
  assign {td_slot, td_y, td_x, td_mask, td_ticket} = return_head;

  // Idle
  logic idle_q;

  always_ff @(posedge clk) begin
    idle_q <= &slot_empty & ~stamp_occupied[0] & ~s1_valid & ~take & ~retry & ~return_occupied[0];
  end

  assign idle = idle_q;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
