// Ticket unit. Each rasterizer stamp gets, for every covered quad, the next
// ticket of that quad from the quad's issue counter, and the tickets return to
// shader dispatch in stamp order. A stamp is registered in S0, where the banks
// read its counters from the head of the queue, is checked in S1 and is taken
// in S2. It waits in S2 while a covered quad has 255 tickets outstanding or,
// for a tile start, while its slot has any.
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

  localparam int STAMP_BITS = 36;
  localparam int RETURN_BITS = 43;

  // Pin reset
  logic rst_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q;

  // S0 stamp input. The queue also holds the quad decoded as one-hot row and
  // column, so that the banks read from its head without a decoder.
  logic                  rs_ready_q;
  logic                  stamp_push;
  logic                  stamp_pop;
  logic                  stamp_full_next;
  logic [15:0]           rs_row;
  logic [7:0]            rs_column;
  logic [1:0]            stamp_occupied;
  logic [STAMP_BITS-1:0] stamp_head;

  assign stamp_push = rs_valid & rs_ready_q;
  assign rs_row = 16'd1 << {rs_slot, rs_y};
  assign rs_column = 8'd1 << rs_x;

  rov_ticket_fifo #(
    .WIDTH(STAMP_BITS),
    .DEPTH(2)
  ) u_stamp (
    .clk      (clk),
    .reset    (reset),
    .push     (stamp_push),
    .push_data({rs_start, rs_mask, rs_slot, rs_y, rs_x, rs_row, rs_column}),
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

  // Head of the queue
  logic        s0_start;
  logic [3:0]  s0_mask;
  logic        s0_slot;
  logic [2:0]  s0_y;
  logic [2:0]  s0_x;
  logic [15:0] s0_row;
  logic [7:0]  s0_column;

  assign {s0_start, s0_mask, s0_slot, s0_y, s0_x, s0_row, s0_column} = stamp_head;

  // S1 and S2 stamp registers
  logic        s1_valid;
  logic        s1_start;
  logic [3:0]  s1_mask;
  logic        s1_slot;
  logic [2:0]  s1_y;
  logic [2:0]  s1_x;
  logic        take;
  logic        retry;
  logic        s2_start;
  logic [3:0]  s2_mask;
  logic        s2_slot;
  logic [2:0]  s2_y;
  logic [2:0]  s2_x;
  logic [2:0]  s2_tickets;
  logic        s1_load;
  logic        check_valid;
  logic        verdict;

  // S2 holds the checked stamp, marked as taken or to be retried. A stamp
  // whose verdict failed stays in S2 and is checked again while S0 and S1
  // hold. Every stage enable then comes from registers, and the verdict
  // reaches only take, retry and the banks' full flags.
  assign s1_load = ~retry | ~s1_valid;
  assign stamp_pop = stamp_occupied[0] & s1_load;
  assign check_valid = retry | s1_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      take <= 1'b0;
      retry <= 1'b0;
    end else begin
      if (s1_load) begin
        s1_valid <= stamp_occupied[0];
      end
      take <= check_valid & verdict;
      retry <= check_valid & ~verdict;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_load) begin
      s1_start <= s0_start;
      s1_mask <= s0_mask;
      s1_slot <= s0_slot;
      s1_y <= s0_y;
      s1_x <= s0_x;
    end
  end

  always_ff @(posedge clk) begin
    if (~retry) begin
      s2_start <= s1_start;
      s2_mask <= s1_mask;
      s2_slot <= s1_slot;
      s2_y <= s1_y;
      s2_x <= s1_x;
      s2_tickets <= 3'(s1_mask[0]) + 3'(s1_mask[1]) + 3'(s1_mask[2]) + 3'(s1_mask[3]);
    end
  end

  // Stamp under check
  logic       check_start;
  logic [3:0] check_mask;
  logic       check_slot;

  assign check_start = retry ? s2_start : s1_start;
  assign check_mask = retry ? s2_mask : s1_mask;
  assign check_slot = retry ? s2_slot : s1_slot;

  // Quads of the three stages
  logic [6:0] read_quad;
  logic [6:0] check_quad;
  logic [6:0] take_quad;

  assign read_quad = {s0_slot, s0_y, s0_x};
  assign check_quad = {s1_slot, s1_y, s1_x};
  assign take_quad = {s2_slot, s2_y, s2_x};

  // Retire links, registered at the pins
  logic [3:0]       rt_valid_in;
  logic [3:0][6:0]  rt_quad_in;
  logic             rt_ready_q;
  logic [3:0]       retire_q;
  logic [3:0][6:0]  retire_quad_q;
  logic [3:0][15:0] retire_row_q;
  logic [3:0][7:0]  retire_column_q;

  assign rt_valid_in = {rt3_valid, rt2_valid, rt1_valid, rt0_valid};
  assign rt_quad_in = {rt3_quad, rt2_quad, rt1_quad, rt0_quad};

  always_ff @(posedge clk) begin
    rt_ready_q <= rst_n_q;
    retire_quad_q <= rt_quad_in;
  end

  // The retire quads are also kept decoded, which takes the decoders out of the drain read.
  for (genvar p = 0; p < 4; p++) begin : g_retire
    always_ff @(posedge clk) begin
      retire_row_q[p] <= 16'd1 << rt_quad_in[p][6:3];
      retire_column_q[p] <= 8'd1 << rt_quad_in[p][2:0];
    end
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

  // Bypasses from S2. The quads of S2 and S1 are compared a cycle ahead, so
  // that the check's bypass select comes from registers.
  logic       read_same_quad;
  logic [6:0] checked_quad;
  logic [6:0] s1_quad_next;
  logic [3:0] check_same_q;

  assign read_same_quad = take_quad == read_quad;
  assign checked_quad = retry ? take_quad : check_quad;
  assign s1_quad_next = s1_load ? read_quad : check_quad;

  always_ff @(posedge clk) begin
    check_same_q <= check_mask & {4{checked_quad == s1_quad_next}};
  end

  // Ticket banks
  logic [3:0]      bank_full;
  logic [3:0][7:0] bank_ticket;

  for (genvar p = 0; p < 4; p++) begin : g_bank
    rov_ticket_bank u_bank (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .read_row     (s0_row),
      .read_column  (s0_column),
      .read_quad    (read_quad),
      .read_bypass  (take & s2_mask[p] & read_same_quad),
      .read_load    (s1_load),
      .check_quad   (check_quad),
      .check_bypass (take & check_same_q[p]),
      .check_again  (retry),
      .check_full   (bank_full[p]),
      .take         (take & s2_mask[p]),
      .take_quad    (take_quad),
      .take_ticket  (bank_ticket[p]),
      .retire       (retire_q[p]),
      .retire_row   (retire_row_q[p]),
      .retire_column(retire_column_q[p]),
      .retire_quad  (retire_quad_q[p])
    );
  end

  // Outstanding tickets per slot. Retires are counted a cycle late, which only
  // holds a tile start a cycle longer.
  logic [1:0][15:0] outstanding_q;
  logic [1:0][2:0]  retired_q;
  logic [1:0]       slot_empty;
  logic [3:0]       retire_slot;

  assign retire_slot = {retire_quad_q[3][6], retire_quad_q[2][6], retire_quad_q[1][6], retire_quad_q[0][6]};

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [3:0] slot_retire;
    logic [2:0] issued;
    logic [3:0] change;

    assign slot_retire = retire_q & (s == 1 ? retire_slot : ~retire_slot);
    assign issued = (take & (s2_slot == 1'(s))) ? s2_tickets : 3'd0;
    assign change = 4'(issued) - 4'(retired_q[s]);

    always_ff @(posedge clk) begin
      if (reset) begin
        retired_q[s] <= '0;
        outstanding_q[s] <= '0;
      end else begin
        retired_q[s] <= 3'(slot_retire[0]) + 3'(slot_retire[1]) + 3'(slot_retire[2]) + 3'(slot_retire[3]);
        outstanding_q[s] <= outstanding_q[s] + {{12{change[3]}}, change};
      end
    end

    assign slot_empty[s] = outstanding_q[s] == '0;
  end

  // A slot holds at most 256 quads with 255 tickets each, which 16 bits count.
  assign st_outstanding0 = outstanding_q[0];
  assign st_outstanding1 = outstanding_q[1];

  // Verdict on the stamp in S1, or on the stamp in S2 once more
  logic [2:0] return_occupied;
  logic       guard_clear;
  logic       slot_clear;
  logic       return_room;

  assign guard_clear = ~|(bank_full & check_mask);

  // A new tile also waits for a stamp of its slot that S2 is taking now.
  assign slot_clear = ~check_start | (slot_empty[check_slot] & ~(take & (s2_slot == check_slot) & |s2_mask));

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
