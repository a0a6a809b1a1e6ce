// Rasterizer on rs_ and shader dispatch on td_
module rov_tb_rasterizer
  import rov_tb_pkg::*;
(
  input  logic        clk,
  input  logic        strobe,
  input  logic [31:0] cycle,

  output logic        rs_valid,
  input  logic        rs_ready,
  output logic        rs_slot,
  output logic [2:0]  rs_x,
  output logic [2:0]  rs_y,
  output logic [3:0]  rs_mask,
  output logic        rs_start,

  input  logic        td_valid,
  output logic        td_ready,
  input  logic        td_slot,
  input  logic [2:0]  td_x,
  input  logic [2:0]  td_y,
  input  logic [3:0]  td_mask,
  input  logic [31:0] td_ticket
);

  stamp_t stamps [$];
  ticket_return_t returned [$];
  logic rs_taken;
  logic td_taken;
  int unsigned td_ready_percent;
  logic [31:0] td_hold_until;
  logic [31:0] offered_edge;
  logic [31:0] taken_edge;
  logic [31:0] returned_edge;
  longint unsigned tickets_returned;

  initial begin
    rs_valid = 1'b0;
    rs_slot = 1'b0;
    rs_x = '0;
    rs_y = '0;
    rs_mask = '0;
    rs_start = 1'b0;
    td_ready = 1'b0;
    rs_taken = 1'b0;
    td_taken = 1'b0;
    td_ready_percent = 100;
    td_hold_until = '0;
    offered_edge = '0;
    taken_edge = '0;
    returned_edge = '0;
    tickets_returned = 0;
  end

  function automatic void push(stamp_t stamp);
    stamps.push_back(stamp);
  endfunction

  function automatic int pending();
    return stamps.size();
  endfunction

  function automatic bit next_return(output ticket_return_t tickets);
    if (returned.size() == 0) begin
      return 1'b0;
    end
    tickets = returned.pop_front();
    return 1'b1;
  endfunction

  task automatic flush();
    stamps.delete();
    returned.delete();
    rs_valid = 1'b0;
    rs_taken = 1'b0;
  endtask

  function automatic void drive(stamp_t stamp);
    rs_valid = 1'b1;
    rs_slot = stamp.slot;
    rs_x = stamp.x;
    rs_y = stamp.y;
    rs_mask = stamp.mask;
    rs_start = stamp.start;
    offered_edge = cycle + 1;
  endfunction

  // Offer a stamp at once, in the cycle in which the caller runs
  task automatic offer_now(stamp_t stamp);
    stamps.push_front(stamp);
    if (!rs_valid) begin
      drive(stamp);
    end
  endtask

  always begin
    @(negedge clk);

    if (rs_taken) begin
      void'(stamps.pop_front());
      taken_edge = cycle;
      rs_valid = 1'b0;
      rs_taken = 1'b0;
    end
    if (!rs_valid && stamps.size() > 0 && stamps[0].not_before <= cycle) begin
      drive(stamps[0]);
    end
    td_ready = (cycle >= td_hold_until) && ($urandom_range(0, 99) < td_ready_percent);

    @(posedge strobe);
    rs_taken = rs_valid && rs_ready;
    td_taken = td_valid && td_ready;
    if (td_taken) begin
      ticket_return_t tickets;
      tickets.slot = td_slot;
      tickets.x = td_x;
      tickets.y = td_y;
      tickets.mask = td_mask;
      tickets.ticket = td_ticket;
      returned.push_back(tickets);
      tickets_returned++;
      returned_edge = cycle + 1;
    end
  end

endmodule
