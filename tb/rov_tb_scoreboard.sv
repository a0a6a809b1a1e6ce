// Ticket, order, merge, latency and reset checks on the interlock's ports
module rov_tb_scoreboard
  import rov_tb_pkg::*;
(
  input  logic              strobe,
  input  logic [31:0]       cycle,
  input  logic              rst_n,

  input  logic [3:0]        sw_valid,
  input  logic [3:0]        sw_ready,
  input  logic [3:0][8:0]   sw_quad,
  input  logic [3:0][7:0]   sw_ticket,
  input  logic [3:0]        sw_last,
  input  logic [3:0]        sw_token,
  input  logic [3:0][43:0]  sw_addr,
  input  logic [3:0][127:0] sw_data,
  input  logic [3:0][15:0]  sw_be,

  input  logic              rs_valid,
  input  logic              rs_ready,
  input  logic              rs_slot,
  input  logic [2:0]        rs_x,
  input  logic [2:0]        rs_y,
  input  logic [3:0]        rs_mask,
  input  logic              rs_start,

  input  logic              td_valid,
  input  logic              td_ready,
  input  logic              td_slot,
  input  logic [2:0]        td_x,
  input  logic [2:0]        td_y,
  input  logic [3:0]        td_mask,
  input  logic [31:0]       td_ticket,

  input  logic [3:0]        l2_valid,
  input  logic [3:0]        l2_ready,
  input  logic [3:0][43:0]  l2_addr,
  input  logic [3:0][127:0] l2_data,
  input  logic [3:0][15:0]  l2_be
);

  // Netlist runs start from random flops, so outputs are judged only from
  // the eighth edge of the power-up reset
  localparam int POWER_UP_EDGES = 8;
  localparam int READY_DEADLINE = 8;
  localparam int ERROR_LIMIT = 40;

  typedef struct packed {
    logic [31:0]  number;
    logic         last;
    logic         token;
    logic [43:0]  addr;
    logic [127:0] data;
    logic [15:0]  be;
    logic [31:0]  taken_edge;
    logic [31:0]  stamp;
  } entry_t;

  typedef struct packed {
    logic        slot;
    logic [2:0]  x;
    logic [2:0]  y;
    logic [3:0]  mask;
    logic [31:0] ticket;
  } td_expect_t;

  // What a stamp's issue must wait for, seen from the ports
  typedef struct packed {
    logic            start;
    logic [31:0]     slot_older;
    logic [3:0][8:0] quad;
    logic [3:0][31:0] number;
  } issue_rule_t;

  int errors;
  bit trace;

  // Ticket model
  int unsigned issued [QUADS];
  int unsigned endings_taken [QUADS];
  int unsigned slot_issued [2];
  int unsigned slot_endings [2];
  td_expect_t expected_td [$];
  issue_rule_t issue_rules [$];
  int unsigned stamp_of [longint];
  int unsigned stamp_count;

  // Order model
  entry_t stream [QUADS][$];
  int unsigned drain_number [QUADS];
  int unsigned low_unended [QUADS];
  bit ended_early [longint];
  int unsigned pixel_stamp [longint];
  int unsigned waiting_on [4];
  bit merge_forbidden;

  // Reordering bound, in places of each slice's input order: the place of
  // the first write of each ticket taken while an older ticket was open
  longint unsigned places [4];
  longint unsigned first_place [QUADS][int unsigned];
  int unsigned max_distance [4];

  // Event counts as the registers keep them
  longint unsigned count_stamps;
  longint unsigned count_in [4];
  longint unsigned count_out [4];
  longint unsigned count_merges [4];

  // Totals for rates, never cleared
  longint unsigned total_accepted;
  longint unsigned total_issued;
  longint unsigned issued_on [4];

  // Latency of writes that arrive eligible on an idle interlock
  bit measure_latency;
  int unsigned latency_max;
  int unsigned latency_last;
  logic [31:0] appear_edge [4];

  // Output stability and reset tracking
  logic [3:0] previous_l2_waiting;
  logic [3:0][43:0] previous_l2_addr;
  logic [3:0][127:0] previous_l2_data;
  logic [3:0][15:0] previous_l2_be;
  logic previous_td_waiting;
  td_expect_t previous_td;
  bit in_reset;
  bit powered_up;
  int unsigned reset_edges;
  int unsigned release_edges;

  initial begin
    errors = 0;
    trace = $test$plusargs("trace");
    merge_forbidden = 1'b0;
    measure_latency = 1'b0;
    latency_max = 0;
    latency_last = 0;
    total_accepted = 0;
    total_issued = 0;
    for (int j = 0; j < 4; j++) begin
      issued_on[j] = 0;
    end
    in_reset = 1'b0;
    powered_up = 1'b0;
    reset_edges = 0;
    release_edges = 0;
    clear_model();
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR %0t edge %0d: %s", $realtime, cycle + 1, message);
    end
  endfunction

  function automatic void clear_counts();
    count_stamps = 0;
    for (int j = 0; j < 4; j++) begin
      count_in[j] = 0;
      count_out[j] = 0;
      count_merges[j] = 0;
    end
  endfunction

  // A core reset drops every ticket and write, inside and outside
  function automatic void clear_model();
    for (int q = 0; q < QUADS; q++) begin
      issued[q] = 0;
      endings_taken[q] = 0;
      drain_number[q] = 0;
      low_unended[q] = 0;
      stream[q].delete();
      first_place[q].delete();
    end
    for (int slot = 0; slot < 2; slot++) begin
      slot_issued[slot] = 0;
      slot_endings[slot] = 0;
    end
    expected_td.delete();
    issue_rules.delete();
    stamp_of.delete();
    ended_early.delete();
    pixel_stamp.delete();
    stamp_count = 0;
    for (int j = 0; j < 4; j++) begin
      places[j] = 0;
      waiting_on[j] = 0;
      max_distance[j] = 0;
      appear_edge[j] = '0;
    end
    previous_l2_waiting = '0;
    previous_td_waiting = 1'b0;
    clear_counts();
  endfunction

  function automatic int unsigned outstanding_in(int slot);
    return slot_issued[slot] - slot_endings[slot];
  endfunction

  function automatic bit ended(logic [8:0] quad, int unsigned number);
    return number < low_unended[quad] || ended_early.exists({32'(quad), number});
  endfunction

  // Writes taken at the sw ports but not yet seen at L2
  function automatic int unsigned writes_waiting();
    return waiting_on[0] + waiting_on[1] + waiting_on[2] + waiting_on[3];
  endfunction

  function automatic int unsigned writes_waiting_on(int slice);
    return waiting_on[slice];
  endfunction

  // Release tokens never reach L2; once nothing else waits they have retired
  function automatic void drop_retired_tokens(logic [8:0] quad);
    while (stream[quad].size() > 0 && stream[quad][0].token && stream[quad][0].number == drain_number[quad]) begin
      stamp_of.delete({32'(quad), drain_number[quad]});
      void'(stream[quad].pop_front());
      drain_number[quad]++;
    end
  endfunction

  function automatic void settle_tokens();
    for (int q = 0; q < QUADS; q++) begin
      drop_retired_tokens(9'(q));
    end
  endfunction

  // Tickets are numbered in the order rs_ takes stamps
  function automatic void take_stamp();
    td_expect_t expect_td;
    issue_rule_t rule;
    stamp_count++;
    count_stamps++;
    expect_td.slot = rs_slot;
    expect_td.x = rs_x;
    expect_td.y = rs_y;
    expect_td.mask = rs_mask;
    expect_td.ticket = '0;
    rule.start = rs_start;
    rule.slot_older = slot_issued[rs_slot];
    rule.quad = '0;
    rule.number = '0;
    for (int p = 0; p < 4; p++) begin
      if (rs_mask[p]) begin
        logic [8:0] quad = quad_of(rs_slot, rs_y, rs_x, 2'(p));
        expect_td.ticket[8*p +: 8] = issued[quad][7:0];
        rule.quad[p] = quad;
        rule.number[p] = issued[quad];
        stamp_of[{32'(quad), issued[quad]}] = stamp_count;
        issued[quad]++;
        slot_issued[rs_slot]++;
      end
    end
    expected_td.push_back(expect_td);
    issue_rules.push_back(rule);
  endfunction

  // The 255 guard and rs_start, as td_ shows them: a stamp's tickets leave
  // only once all but 254 older tickets of each covered quad, and for a tile
  // start every older ticket of the slot, have had their ending writes taken
  function automatic void check_issue(td_expect_t seen, issue_rule_t rule);
    for (int p = 0; p < 4; p++) begin
      if (seen.mask[p] && rule.number[p] - endings_taken[rule.quad[p]] > TICKET_LIMIT - 1) begin
        fail($sformatf("td_ returned ticket %0d of quad 0x%03x with %0d older tickets open", rule.number[p] % 256,
                       rule.quad[p], rule.number[p] - endings_taken[rule.quad[p]]));
      end
    end
    if (rule.start && slot_endings[seen.slot] < rule.slot_older) begin
      fail($sformatf("td_ returned a tile start in slot %0d with %0d older tickets of the slot open", seen.slot,
                     rule.slot_older - slot_endings[seen.slot]));
    end
  endfunction

  // Ticket return on td_
  function automatic void check_td();
    td_expect_t seen;
    seen.slot = td_slot;
    seen.x = td_x;
    seen.y = td_y;
    seen.mask = td_mask;
    seen.ticket = td_ticket;
    if (previous_td_waiting && (!td_valid || seen !== previous_td)) begin
      fail("td_ payload changed or valid fell before dispatch took it");
    end
    previous_td_waiting = td_valid && !td_ready;
    previous_td = seen;
    if (!(td_valid && td_ready)) begin
      return;
    end
    if (expected_td.size() == 0) begin
      fail($sformatf("td_ returned a stamp that rs_ never took: slot %0d x %0d y %0d", td_slot, td_x, td_y));
      return;
    end
    if (seen === expected_td[0]) begin
      check_issue(seen, issue_rules[0]);
    end else begin
      fail($sformatf("td_ returned slot %0d x %0d y %0d mask %b tickets %08x, expected slot %0d x %0d y %0d mask %b tickets %08x",
                     td_slot, td_x, td_y, td_mask, td_ticket, expected_td[0].slot, expected_td[0].x,
                     expected_td[0].y, expected_td[0].mask, expected_td[0].ticket));

      // Stamps skipped on td_ are reported once and passed over
      for (int i = 1; i < expected_td.size() && i < 8; i++) begin
        if (seen === expected_td[i]) begin
          $display("  %0d stamps taken at rs_ never came back on td_", i);
          repeat (i) begin
            void'(expected_td.pop_front());
            void'(issue_rules.pop_front());
          end
          break;
        end
      end
    end
    void'(expected_td.pop_front());
    void'(issue_rules.pop_front());
  endfunction

  // One write or token taken at sw port k
  function automatic void take_write(int k);
    logic [8:0] quad = sw_quad[k];
    int slice = int'(quad[1:0]);
    int unsigned base = low_unended[quad];
    int unsigned number = base + int'(8'(sw_ticket[k] - base[7:0]));
    entry_t entry;
    int at;
    int unsigned closed [$];
    places[slice]++;
    count_in[slice]++;
    total_accepted++;
    if (number >= issued[quad] || ended(quad, number)) begin
      fail($sformatf("bench sent quad 0x%03x ticket %0d, which is not outstanding", quad, sw_ticket[k]));
      return;
    end

    // Distance to the last ending write of the older tickets
    if (number > low_unended[quad] && !first_place[quad].exists(number)) begin
      first_place[quad][number] = places[slice];
    end
    if (sw_last[k] || sw_token[k]) begin
      endings_taken[quad]++;
      slot_endings[quad[8]]++;
      if (number == low_unended[quad]) begin
        low_unended[quad]++;
        while (ended_early.exists({32'(quad), low_unended[quad]})) begin
          ended_early.delete({32'(quad), low_unended[quad]});
          low_unended[quad]++;
        end
        foreach (first_place[quad][waiting]) begin
          if (waiting <= low_unended[quad]) begin
            closed.push_back(waiting);
          end
        end
        foreach (closed[i]) begin
          if (places[slice] - first_place[quad][closed[i]] > max_distance[slice]) begin
            max_distance[slice] = int'(places[slice] - first_place[quad][closed[i]]);
          end
          first_place[quad].delete(closed[i]);
        end
      end else begin
        ended_early[{32'(quad), number}] = 1'b1;
      end
    end

    entry.number = number;
    entry.last = sw_last[k];
    entry.token = sw_token[k];
    entry.addr = sw_addr[k];
    entry.data = sw_data[k];
    entry.be = sw_be[k];
    entry.taken_edge = cycle + 1;
    entry.stamp = stamp_of.exists({32'(quad), number}) ? stamp_of[{32'(quad), number}] : 0;

    // Ticket order first, then the order of acceptance
    at = stream[quad].size();
    while (at > 0 && stream[quad][at - 1].number > number) begin
      at--;
    end
    stream[quad].insert(at, entry);
    if (!entry.token) begin
      waiting_on[slice]++;
    end
  endfunction

  // One write taken at L2 bank j: it must be the next one or up to four
  // successive ones of its quad, merged by byte enable
  function automatic void take_l2(int j);
    logic [8:0] quad = l2_addr[j][8:0];
    int candidates;
    int matched;
    logic [15:0] merged_be;
    logic [127:0] merged_data;
    int unsigned latency;
    longint pixel;

    count_out[j]++;
    total_issued++;
    issued_on[j]++;
    if (quad[1:0] != 2'(j)) begin
      fail($sformatf("l2b%0d carried a write of quad 0x%03x, which belongs to bank %0d", j, quad, quad[1:0]));
      return;
    end
    drop_retired_tokens(quad);

    // A line shared by two quads names only one of them; the other is found
    // by its oldest write
    if (stream[quad].size() == 0 || stream[quad][0].token || stream[quad][0].addr != l2_addr[j]) begin
      for (int other = j; other < QUADS; other += 4) begin
        drop_retired_tokens(9'(other));
        if (stream[other].size() > 0 && !stream[other][0].token && stream[other][0].addr == l2_addr[j]) begin
          quad = 9'(other);
          break;
        end
      end
    end
    if (stream[quad].size() == 0 || stream[quad][0].token) begin
      fail($sformatf("l2b%0d wrote line 0x%011x, which no shader sent or which already went", j, l2_addr[j]));
      return;
    end
    if (stream[quad][0].number != drain_number[quad]) begin
      fail($sformatf("l2b%0d wrote quad 0x%03x ticket %0d before ticket %0d ended", j, quad,
                     stream[quad][0].number % 256, drain_number[quad] % 256));
      return;
    end

    candidates = 1;
    while (candidates < 4 && candidates < stream[quad].size()) begin
      entry_t previous = stream[quad][candidates - 1];
      entry_t next = stream[quad][candidates];
      if (next.token || next.addr != stream[quad][0].addr) begin
        break;
      end
      if (next.number != previous.number
          && !((previous.last || previous.token) && next.number == previous.number + 1)) begin
        break;
      end
      candidates++;
    end
    if (merge_forbidden) begin
      candidates = 1;
    end

    matched = 0;
    merged_be = '0;
    merged_data = '0;
    for (int n = 0; n < candidates; n++) begin
      for (int b = 0; b < 16; b++) begin
        if (stream[quad][n].be[b]) begin
          merged_data[8*b +: 8] = stream[quad][n].data[8*b +: 8];
        end
      end
      merged_be |= stream[quad][n].be;
      if (l2_addr[j] == stream[quad][0].addr && l2_be[j] == merged_be && l2_data[j] == merged_data) begin
        matched = n + 1;
        break;
      end
    end
    if (matched == 0) begin
      fail($sformatf("l2b%0d wrote line 0x%011x be %04x data %032x; quad 0x%03x ticket %0d expected line 0x%011x be %04x data %032x alone or merged with %0d more",
                     j, l2_addr[j], l2_be[j], l2_data[j], quad, stream[quad][0].number % 256,
                     stream[quad][0].addr, stream[quad][0].be,
                     stream[quad][0].data & expand_enables(stream[quad][0].be), candidates - 1));
      matched = 1;
    end

    latency = appear_edge[j] - stream[quad][0].taken_edge;
    latency_last = latency;
    if (measure_latency) begin
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("l2b%0d: an eligible write on an idle interlock took %0d cycles", j, latency));
      end
    end

    // Primitive order for each pixel quad of a tile, across tile slots
    pixel = {52'(stream[quad][0].addr[12:9]), quad[7:0]};
    if (pixel_stamp.exists(pixel) && pixel_stamp[pixel] > stream[quad][0].stamp) begin
      fail($sformatf("l2b%0d: tile %0d quad 0x%02x wrote stamp %0d after stamp %0d", j, stream[quad][0].addr[12:9],
                     quad[7:0], stream[quad][0].stamp, pixel_stamp[pixel]));
    end

    count_merges[j] += matched - 1;
    for (int n = 0; n < matched; n++) begin
      entry_t done = stream[quad].pop_front();
      waiting_on[j]--;
      pixel_stamp[pixel] = done.stamp;
      if (done.last) begin
        stamp_of.delete({32'(quad), done.number});
        drain_number[quad]++;
      end
    end
  endfunction

  function automatic logic [127:0] expand_enables(logic [15:0] be);
    logic [127:0] mask;
    for (int b = 0; b < 16; b++) begin
      mask[8*b +: 8] = {8{be[b]}};
    end
    return mask;
  endfunction

  // Ready and valid outputs while the core reset lasts
  function automatic void check_reset_outputs();
    if (sw_ready != '0) begin
      fail($sformatf("sw ready %b during a core reset", sw_ready));
    end
    if (rs_ready) begin
      fail("rs_ready high during a core reset");
    end
    if (td_valid) begin
      fail("td_valid high during a core reset");
    end
    if (l2_valid != '0) begin
      fail($sformatf("l2b valid %b during a core reset", l2_valid));
    end
  endfunction

  // Handshakes of the coming edge, with +trace
  function automatic void print_handshakes();
    if (rs_valid && rs_ready) begin
      $display("edge %0d rs slot %0d x %0d y %0d mask %b start %b", cycle + 1, rs_slot, rs_x, rs_y, rs_mask, rs_start);
    end
    if (td_valid && td_ready) begin
      $display("edge %0d td slot %0d x %0d y %0d mask %b tickets %08x", cycle + 1, td_slot, td_x, td_y, td_mask,
               td_ticket);
    end
    for (int k = 0; k < 4; k++) begin
      if (sw_valid[k] && sw_ready[k]) begin
        $display("edge %0d sw%0d quad 0x%03x ticket %0d last %b release %b line 0x%011x be %04x", cycle + 1, k,
                 sw_quad[k], sw_ticket[k], sw_last[k], sw_token[k], sw_addr[k], sw_be[k]);
      end
    end
    for (int j = 0; j < 4; j++) begin
      if (l2_valid[j] && l2_ready[j]) begin
        $display("edge %0d l2b%0d line 0x%011x be %04x", cycle + 1, j, l2_addr[j], l2_be[j]);
      end
    end
  endfunction

  always begin
    @(posedge strobe);
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_edges = 0;
      end
      reset_edges++;
      if (powered_up || reset_edges > POWER_UP_EDGES) begin
        check_reset_outputs();
      end
    end else begin
      if (in_reset) begin
        in_reset = 1'b0;
        powered_up = 1'b1;
        release_edges = 0;
        clear_model();
      end
      release_edges++;
      if (release_edges == READY_DEADLINE + 1 && sw_ready != 4'hF) begin
        fail($sformatf("sw ready %b eight cycles after a core reset", sw_ready));
      end
      sample_ports();
    end
  end

  function automatic void sample_ports();
    if (trace) begin
      print_handshakes();
    end
    if (rs_valid && rs_ready) begin
      take_stamp();
    end
    check_td();

    for (int k = 0; k < 4; k++) begin
      if (sw_valid[k] && sw_ready[k]) begin
        take_write(k);
      end
    end

    for (int j = 0; j < 4; j++) begin
      if (previous_l2_waiting[j] && (!l2_valid[j] || l2_addr[j] != previous_l2_addr[j]
          || l2_data[j] != previous_l2_data[j] || l2_be[j] != previous_l2_be[j])) begin
        fail($sformatf("l2b%0d payload changed or valid fell before L2 took it", j));
      end
      if (l2_valid[j] && !previous_l2_waiting[j]) begin
        appear_edge[j] = cycle;
      end
      previous_l2_waiting[j] = l2_valid[j] && !l2_ready[j];
      previous_l2_addr[j] = l2_addr[j];
      previous_l2_data[j] = l2_data[j];
      previous_l2_be[j] = l2_be[j];
      if (l2_valid[j] && l2_ready[j]) begin
        take_l2(j);
      end
    end
  endfunction

endmodule
