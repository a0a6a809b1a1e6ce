// Self-checking bench of rov_top: shader clusters, rasterizer, dispatch, L2 banks and an AXI master
//
// Design review findings and the runs that cover them:
//   R1  retires while the ticket unit idles         guard: long gaps between retires, then past 255 tickets,
//                                                   and each bank alone holding full stamps at the guard
//   R2  first stamp after idle                      latency: lone stamps after idle gaps, td_ready low in the wake
//   R3  write stranded in a slice gone to sleep     latency: lone writes to cold slices
//   R4  ordering deadlock at a full tag table       reorder: PENDING_ENTRIES places at full rate, SLICE_SLOTS overflows
//   R5  head-of-line blocking in the crossbar       workload, random: rates; backpressure: other slices pass a stuck port
//   R6  reset of a gated partition                  core_reset: reset in mid-traffic with idle slices
//   R7  gate enable flop on the ungated root        no bench case; placed timing of the gate enables
//   R8  ticket unit outline                         no bench case; the first synthesis sets the outline
//   R9  single-cycle loops                          overlap: one drain per cycle per slice, back-to-back stamps on one quad
//   R10 L2 backpressure and the output FIFO         backpressure: long and random L2 stalls while streaming
//   R11 flops behind clock gates                    idle: activity with clocks running and no ordered traffic
//   R12 stale tickets after a core reset            core_reset: tickets dropped, numbering from 0, a stamp in the first cycle
//   R13 crossbar band stage                         no bench case; placed timing, and latency shows a stage if one is added
//   R14 latency margin with merges                  latency: lone writes merged two to four deep
//   R15 uncovered quads take tickets                ordering: partial masks; guard: a partial stamp passes a full quad
//   S1  older write behind a stalled bank           backpressure: ticket 0 behind a write for a full slice
//   S2  tile back in the other slot                 ordering: tile starts wait for their slot
//   S3  ticket 0 late within the bound              reorder: PENDING_ENTRIES places at full rate
//   S4  grant loop across the band                  no bench case; placed timing of the top
//   M1  returning tile placed in an empty slot      ordering: a tile returns only after another took its slot
//   M2  chains of waiting writes                    reorder: runs sent newest first; bound counted from all older tickets
//   P1  held crossbar entry overwritten             random, backpressure: a port takes a write while its other entry waits
//   P2  entries clocked while every port idles      no bench case; idle gives the activity, payloads held
//   P3  retire stage main register reloaded         no bench case; no stimulus holds a retire against a low ready,
//                                                   and make check-gating judges every edge of the main gate
//   P4  root-gate enable copies disagree            no bench case; the copies share the original's D net, and
//                                                   make check-gating fails a retire ready that a stopped gate lets through
//   P5  read selects stale at the handshake         registers: every register, a write and a read in one cycle
//   P6  read address changed before handshake       no bench case; the AXI master holds the address
//   P7  ticket unit's clock never stops             latency: the first stamp after idle waits exactly one cycle
module rov_top_tb;
  import rov_tb_pkg::*;

  localparam int WATCHDOG_CYCLES = 120000;
  localparam int DRAIN_LIMIT = 4000;

  localparam int PORT_WARP = 0;
  localparam int PORT_RANDOM = 1;
  localparam int PORT_SLICE = 2;

  localparam int MASK_FULL = 0;
  localparam int MASK_RANDOM = 1;
  localparam int MASK_FIXED = 2;

  // Clocks, resets and the sample strobe
  logic clk;
  logic aclk;
  logic strobe;
  logic [31:0] cycle;
  logic rst_n;
  logic aresetn;
  logic test_mode;
  real period_ns;

  // Agent wiring
  logic [3:0]        sw_valid;
  logic [3:0]        sw_ready;
  logic [3:0][8:0]   sw_quad;
  logic [3:0][7:0]   sw_ticket;
  logic [3:0]        sw_last;
  logic [3:0]        sw_token;
  logic [3:0][43:0]  sw_addr;
  logic [3:0][127:0] sw_data;
  logic [3:0][15:0]  sw_be;

  logic        rs_valid;
  logic        rs_ready;
  logic        rs_slot;
  logic [2:0]  rs_x;
  logic [2:0]  rs_y;
  logic [3:0]  rs_mask;
  logic        rs_start;
  logic        td_valid;
  logic        td_ready;
  logic        td_slot;
  logic [2:0]  td_x;
  logic [2:0]  td_y;
  logic [3:0]  td_mask;
  logic [31:0] td_ticket;

  logic [3:0]        l2_valid;
  logic [3:0]        l2_ready;
  logic [3:0][43:0]  l2_addr;
  logic [3:0][127:0] l2_data;
  logic [3:0][15:0]  l2_be;

  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic [2:0]  axi_awprot;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic [2:0]  axi_arprot;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  // aclk rises on every second clk rising edge, from this one process. The
  // strobe at three quarters of each clk period is where every agent
  // samples the handshakes that the next rising edge completes.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.04167;
    end
    clk = 1'b0;
    aclk = 1'b0;
    strobe = 1'b0;
    cycle = '0;
    #(period_ns / 2.0);
    forever begin
      clk = 1'b1;
      aclk = !aclk;
      cycle = cycle + 1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 4.0);
      strobe = 1'b1;
      #(period_ns / 4.0);
      strobe = 1'b0;
    end
  end

  rov_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .aclk        (aclk),
    .aresetn     (aresetn),
    .sw0_valid   (sw_valid[0]),
    .sw0_ready   (sw_ready[0]),
    .sw0_quad    (sw_quad[0]),
    .sw0_ticket  (sw_ticket[0]),
    .sw0_last    (sw_last[0]),
    .sw0_release (sw_token[0]),
    .sw0_addr    (sw_addr[0]),
    .sw0_data    (sw_data[0]),
    .sw0_be      (sw_be[0]),
    .sw1_valid   (sw_valid[1]),
    .sw1_ready   (sw_ready[1]),
    .sw1_quad    (sw_quad[1]),
    .sw1_ticket  (sw_ticket[1]),
    .sw1_last    (sw_last[1]),
    .sw1_release (sw_token[1]),
    .sw1_addr    (sw_addr[1]),
    .sw1_data    (sw_data[1]),
    .sw1_be      (sw_be[1]),
    .sw2_valid   (sw_valid[2]),
    .sw2_ready   (sw_ready[2]),
    .sw2_quad    (sw_quad[2]),
    .sw2_ticket  (sw_ticket[2]),
    .sw2_last    (sw_last[2]),
    .sw2_release (sw_token[2]),
    .sw2_addr    (sw_addr[2]),
    .sw2_data    (sw_data[2]),
    .sw2_be      (sw_be[2]),
    .sw3_valid   (sw_valid[3]),
    .sw3_ready   (sw_ready[3]),
    .sw3_quad    (sw_quad[3]),
    .sw3_ticket  (sw_ticket[3]),
    .sw3_last    (sw_last[3]),
    .sw3_release (sw_token[3]),
    .sw3_addr    (sw_addr[3]),
    .sw3_data    (sw_data[3]),
    .sw3_be      (sw_be[3]),
    .rs_valid    (rs_valid),
    .rs_ready    (rs_ready),
    .rs_slot     (rs_slot),
    .rs_x        (rs_x),
    .rs_y        (rs_y),
    .rs_mask     (rs_mask),
    .rs_start    (rs_start),
    .td_valid    (td_valid),
    .td_ready    (td_ready),
    .td_slot     (td_slot),
    .td_x        (td_x),
    .td_y        (td_y),
    .td_mask     (td_mask),
    .td_ticket   (td_ticket),
    .l2b0_valid  (l2_valid[0]),
    .l2b0_ready  (l2_ready[0]),
    .l2b0_addr   (l2_addr[0]),
    .l2b0_data   (l2_data[0]),
    .l2b0_be     (l2_be[0]),
    .l2b1_valid  (l2_valid[1]),
    .l2b1_ready  (l2_ready[1]),
    .l2b1_addr   (l2_addr[1]),
    .l2b1_data   (l2_data[1]),
    .l2b1_be     (l2_be[1]),
    .l2b2_valid  (l2_valid[2]),
    .l2b2_ready  (l2_ready[2]),
    .l2b2_addr   (l2_addr[2]),
    .l2b2_data   (l2_data[2]),
    .l2b2_be     (l2_be[2]),
    .l2b3_valid  (l2_valid[3]),
    .l2b3_ready  (l2_ready[3]),
    .l2b3_addr   (l2_addr[3]),
    .l2b3_data   (l2_data[3]),
    .l2b3_be     (l2_be[3]),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_in     ('0),
    .scan_out    (),
    .scan_en     (1'b0),
    .test_mode   (test_mode)
  );

  rov_tb_shaders u_shaders (
    .clk    (clk),
    .strobe (strobe),
    .cycle  (cycle),
    .valid  (sw_valid),
    .ready  (sw_ready),
    .quad   (sw_quad),
    .ticket (sw_ticket),
    .last   (sw_last),
    .token  (sw_token),
    .addr   (sw_addr),
    .data   (sw_data),
    .be     (sw_be)
  );

  rov_tb_rasterizer u_rasterizer (
    .clk       (clk),
    .strobe    (strobe),
    .cycle     (cycle),
    .rs_valid  (rs_valid),
    .rs_ready  (rs_ready),
    .rs_slot   (rs_slot),
    .rs_x      (rs_x),
    .rs_y      (rs_y),
    .rs_mask   (rs_mask),
    .rs_start  (rs_start),
    .td_valid  (td_valid),
    .td_ready  (td_ready),
    .td_slot   (td_slot),
    .td_x      (td_x),
    .td_y      (td_y),
    .td_mask   (td_mask),
    .td_ticket (td_ticket)
  );

  rov_tb_l2_banks u_l2 (
    .clk   (clk),
    .cycle (cycle),
    .ready (l2_ready)
  );

  rov_tb_axi_master u_axi (
    .clk     (clk),
    .aclk    (aclk),
    .strobe  (strobe),
    .aresetn (aresetn),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .awprot  (axi_awprot),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arprot  (axi_arprot),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp)
  );

  rov_tb_scoreboard u_scoreboard (
    .strobe    (strobe),
    .cycle     (cycle),
    .rst_n     (rst_n),
    .sw_valid  (sw_valid),
    .sw_ready  (sw_ready),
    .sw_quad   (sw_quad),
    .sw_ticket (sw_ticket),
    .sw_last   (sw_last),
    .sw_token  (sw_token),
    .sw_addr   (sw_addr),
    .sw_data   (sw_data),
    .sw_be     (sw_be),
    .rs_valid  (rs_valid),
    .rs_ready  (rs_ready),
    .rs_slot   (rs_slot),
    .rs_x      (rs_x),
    .rs_y      (rs_y),
    .rs_mask   (rs_mask),
    .rs_start  (rs_start),
    .td_valid  (td_valid),
    .td_ready  (td_ready),
    .td_slot   (td_slot),
    .td_x      (td_x),
    .td_y      (td_y),
    .td_mask   (td_mask),
    .td_ticket (td_ticket),
    .l2_valid  (l2_valid),
    .l2_ready  (l2_ready),
    .l2_addr   (l2_addr),
    .l2_data   (l2_data),
    .l2_be     (l2_be)
  );

  int errors;
  int pending_entries;
  int slice_slots;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t edge %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic int total_errors();
    return errors + u_scoreboard.errors + u_axi.errors;
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Traffic engine: keeps the rasterizer fed and turns returned tickets into shader work
  bit engine_on;
  bit dispatch_auto;
  int engine_port_mode;
  int engine_mask_mode;
  logic [3:0] engine_mask;
  int engine_writes_max;
  int engine_token_percent;
  int engine_same_line_percent;
  int engine_zero_be_percent;
  int engine_queue_limit;
  logic [6:0] positions [$];
  int position_index;
  int port_phase [4];
  int dispatch_count;
  int unsigned received [QUADS];
  int unsigned unused [QUADS][$];
  int unsigned write_serial [QUADS];
  logic [43:0] last_line [QUADS];
  bit has_line [QUADS];
  logic [22:0] line_count;
  logic [3:0] tile_of_slot [2];
  bit slot_started [2];

  function automatic void engine_defaults();
    engine_on = 1'b0;
    dispatch_auto = 1'b1;
    engine_port_mode = PORT_RANDOM;
    engine_mask_mode = MASK_FULL;
    engine_mask = 4'hF;
    engine_writes_max = 1;
    engine_token_percent = 0;
    engine_same_line_percent = 0;
    engine_zero_be_percent = 0;
    engine_queue_limit = 64;
    positions.delete();
    for (int i = 0; i < 128; i++) begin
      positions.push_back(7'(i));
    end
    for (int k = 0; k < 4; k++) begin
      port_phase[k] = k;
    end
    u_shaders.gap_percent = 0;
    u_shaders.in_order = 1'b1;
    u_rasterizer.td_ready_percent = 100;
    u_l2.set_percent(100);
    u_l2.burst_percent = 0;
  endfunction

  // Tickets held by the shaders are dropped with a core reset
  function automatic void engine_forget();
    for (int q = 0; q < QUADS; q++) begin
      received[q] = 0;
      unused[q].delete();
      has_line[q] = 1'b0;
    end
    slot_started[0] = 1'b0;
    slot_started[1] = 1'b0;
  endfunction

  function automatic logic [43:0] fresh_line(logic [8:0] quad);
    line_count++;
    return line_address({8'($urandom), line_count}, tile_of_slot[quad[8]], quad);
  endfunction

  function automatic shader_write_t make_write(logic [8:0] quad, int unsigned number, bit last,
                                               logic [43:0] addr, logic [15:0] be);
    shader_write_t write;
    write.quad = quad;
    write.number = number;
    write.last = last;
    write.token = 1'b0;
    write.addr = addr;
    write.be = be;
    write.data = write_data(write_serial[quad]);
    write.not_before = '0;
    write_serial[quad]++;
    return write;
  endfunction

  // A release token's last, addr, data and be are don't-care, so they carry noise
  function automatic shader_write_t make_token(logic [8:0] quad, int unsigned number);
    shader_write_t write;
    write.quad = quad;
    write.number = number;
    write.last = 1'($urandom);
    write.token = 1'b1;
    write.addr = {12'($urandom), 32'($urandom)};
    write.data = {$urandom, $urandom, $urandom, $urandom};
    write.be = 16'($urandom);
    write.not_before = '0;
    return write;
  endfunction

  function automatic void push_invocation(logic [8:0] quad, int unsigned number, int port);
    int writes;
    if ($urandom_range(0, 99) < engine_token_percent) begin
      u_shaders.push(port, make_token(quad, number));
      return;
    end
    writes = $urandom_range(1, engine_writes_max);
    for (int i = 0; i < writes; i++) begin
      logic [43:0] addr;
      logic [15:0] be;
      if ($urandom_range(0, 99) < engine_zero_be_percent) begin
        addr = fresh_line(quad);
        be = '0;
        has_line[quad] = 1'b0;
      end else begin
        if (has_line[quad] && $urandom_range(0, 99) < engine_same_line_percent) begin
          addr = last_line[quad];
        end else begin
          addr = fresh_line(quad);
        end
        last_line[quad] = addr;
        has_line[quad] = 1'b1;
        be = random_enables();
      end
      u_shaders.push(port, make_write(quad, number, i == writes - 1, addr, be));
    end
  endfunction

  function automatic void note_return(ticket_return_t tickets);
    for (int p = 0; p < 4; p++) begin
      if (tickets.mask[p]) begin
        logic [8:0] quad = quad_of(tickets.slot, tickets.y, tickets.x, 2'(p));
        unused[quad].push_back(received[quad]);
        received[quad]++;
      end
    end
  endfunction

  // Every stamp that the rasterizer has taken back so far
  function automatic void note_returns();
    ticket_return_t tickets;
    while (u_rasterizer.next_return(tickets)) begin
      note_return(tickets);
    end
  endfunction

  function automatic int unsigned next_ticket(logic [8:0] quad);
    if (unused[quad].size() == 0) begin
      fail($sformatf("bench has no ticket for quad 0x%03x", quad));
      return 0;
    end
    return unused[quad].pop_front();
  endfunction

  // Returned tickets become shader work. In warp order a port takes whole
  // stamps and walks the slices from its own phase.
  function automatic void dispatch(ticket_return_t tickets);
    int port = dispatch_count % 4;
    note_return(tickets);
    for (int i = 0; i < 4; i++) begin
      int p = (engine_port_mode == PORT_WARP) ? (port_phase[port] + i) % 4 : i;
      logic [8:0] quad = quad_of(tickets.slot, tickets.y, tickets.x, 2'(p));
      int target;
      if (!tickets.mask[p]) begin
        continue;
      end
      case (engine_port_mode)
        PORT_WARP: target = port;
        PORT_SLICE: target = p;
        default: target = $urandom_range(0, 3);
      endcase
      push_invocation(quad, next_ticket(quad), target);
    end
    dispatch_count++;
  endfunction

  function automatic logic [8:0] quad_at(logic [6:0] position, logic [1:0] p);
    return {position, p};
  endfunction

  function automatic stamp_t make_stamp(logic [6:0] position, logic [3:0] mask);
    stamp_t stamp;
    stamp.slot = position[6];
    stamp.y = position[5:3];
    stamp.x = position[2:0];
    stamp.mask = mask;
    stamp.start = !slot_started[position[6]];
    stamp.not_before = '0;
    slot_started[position[6]] = 1'b1;
    return stamp;
  endfunction

  function automatic void feed();
    while (u_rasterizer.pending() < 4 && u_shaders.pending_all() < engine_queue_limit) begin
      logic [3:0] mask;
      case (engine_mask_mode)
        MASK_FULL: mask = 4'hF;
        MASK_FIXED: mask = engine_mask;
        default: mask = 4'($urandom_range(1, 15));
      endcase
      u_rasterizer.push(make_stamp(positions[position_index % positions.size()], mask));
      position_index++;
    end
  endfunction

  always begin
    @(negedge clk);
    if (engine_on) begin
      feed();
    end
    if (dispatch_auto) begin
      ticket_return_t tickets;
      while (u_rasterizer.next_return(tickets)) begin
        dispatch(tickets);
      end
    end
  end

  // Waiting and draining
  function automatic bit traffic_done();
    return u_rasterizer.pending() == 0 && u_rasterizer.returned.size() == 0
           && u_shaders.pending_all() == 0 && u_scoreboard.expected_td.size() == 0
           && u_scoreboard.writes_waiting() == 0;
  endfunction

  task automatic wait_drained(string what);
    int waited = 0;
    engine_on = 1'b0;
    while (!traffic_done() && waited < DRAIN_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= DRAIN_LIMIT) begin
      fail($sformatf("%s: traffic did not drain: %0d stamps, %0d shader writes, %0d writes short of L2",
                     what, u_rasterizer.pending(), u_shaders.pending_all(), u_scoreboard.writes_waiting()));
      for (int k = 0; k < 4; k++) begin
        $display("  %s", u_shaders.describe(k));
      end
    end
    wait_cycles(16);
    u_scoreboard.settle_tokens();
  endtask

  task automatic wait_stamp_return(output ticket_return_t tickets);
    int waited = 0;
    while (!u_rasterizer.next_return(tickets)) begin
      @(negedge clk);
      waited++;
      if (waited > 400) begin
        fail("no ticket return");
        return;
      end
    end
  endtask

  task automatic get_tickets(logic [6:0] position, logic [3:0] mask, bit start = 1'b0);
    ticket_return_t tickets;
    stamp_t stamp = make_stamp(position, mask);
    stamp.start = stamp.start || start;
    u_rasterizer.push(stamp);
    wait_stamp_return(tickets);
    note_return(tickets);
  endtask

  // Several stamps, their tickets kept for the test
  task automatic get_many(logic [6:0] first, int count, int step, logic [3:0] mask);
    ticket_return_t tickets;
    for (int i = 0; i < count; i++) begin
      u_rasterizer.push(make_stamp(first + 7'(step * i), mask));
    end
    for (int i = 0; i < count; i++) begin
      wait_stamp_return(tickets);
      note_return(tickets);
    end
  endtask

  task automatic wait_writes_on(int slice, int limit, string what);
    int waited = 0;
    while ((u_shaders.pending_for(slice) > 0 || u_scoreboard.writes_waiting_on(slice) > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: %0d writes still short of l2b%0d", what, u_scoreboard.writes_waiting_on(slice), slice));
    end
  endtask

  // Register access
  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    logic [1:0] response;
    bit dropped;
    u_axi.read(address, value, response, dropped);
    if (dropped || response !== RESP_OKAY) begin
      fail($sformatf("read of 0x%03x answered %0d", address, response));
    end
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value, logic [3:0] strobes = 4'hF,
                                logic [1:0] expected = RESP_OKAY);
    logic [1:0] response;
    bit dropped;
    u_axi.write(address, value, strobes, response, dropped);
    if (dropped || response !== expected) begin
      fail($sformatf("write of 0x%08x to 0x%03x answered %0d, expected %0d", value, address, response, expected));
    end
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what,
                                 logic [31:0] mask = '1);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x", what, address, value & mask,
                     expected & mask));
    end
  endtask

  task automatic expect_error_read(logic [11:0] address);
    logic [31:0] value;
    logic [1:0] response;
    bit dropped;
    u_axi.read(address, value, response, dropped);
    if (dropped || response !== RESP_SLVERR || value !== '0) begin
      fail($sformatf("read of unmapped 0x%03x gave 0x%08x response %0d", address, value, response));
    end
  endtask

  task automatic read_params();
    logic [31:0] value;
    expect_register(REG_ID, ID_VALUE, "ID");
    read_register(REG_PARAMS, value);
    pending_entries = int'(value[7:0]);
    slice_slots = int'(value[15:8]);
    $display("PENDING_ENTRIES %0d, SLICE_SLOTS %0d", pending_entries, slice_slots);
    if (pending_entries < 32 || pending_entries > 64 || slice_slots <= pending_entries || slice_slots > 64
        || value[31:16] != 16'h0) begin
      fail($sformatf("PARAMS reads 0x%08x", value));
    end
    u_scoreboard.merge_forbidden = 1'b0;
  endtask

  // Counters, status and outstanding tickets once traffic has stopped
  task automatic check_counters(string what);
    expect_register(REG_STAMPS, 32'(u_scoreboard.count_stamps), {what, " STAMPS"});
    for (int j = 0; j < 4; j++) begin
      expect_register(REG_WRITES_IN0 + 12'(4 * j), 32'(u_scoreboard.count_in[j]), $sformatf("%s WRITES_IN%0d", what, j));
      expect_register(REG_WRITES_OUT0 + 12'(4 * j), 32'(u_scoreboard.count_out[j]), $sformatf("%s WRITES_OUT%0d", what, j));
      expect_register(REG_MERGES0 + 12'(4 * j), 32'(u_scoreboard.count_merges[j]), $sformatf("%s MERGES%0d", what, j));
    end
  endtask

  task automatic check_quiet_status(string what);
    logic [31:0] expected;
    wait_cycles(16);
    expected = 32'h0000_000F;
    if (u_scoreboard.outstanding_in(0) == 0 && u_scoreboard.outstanding_in(1) == 0) begin
      expected[4] = 1'b1;
    end
    expect_register(REG_STATUS, expected, {what, " STATUS"});
    expect_register(REG_OUTSTANDING, {16'(u_scoreboard.outstanding_in(1)), 16'(u_scoreboard.outstanding_in(0))},
                    {what, " OUTSTANDING"});
    for (int j = 0; j < 4; j++) begin
      expect_register(REG_PENDING0 + 12'(4 * j), 32'h0, $sformatf("%s PENDING%0d", what, j));
    end
  endtask

  // Ordered traffic ends with every ticket used, so the ticket unit can idle
  task automatic end_open_tickets();
    for (int q = 0; q < QUADS; q++) begin
      while (unused[q].size() > 0) begin
        u_shaders.push(q % 4, make_token(9'(q), unused[q].pop_front()));
      end
    end
  endtask

  // Core reset alone. The shaders and the rasterizer drop their work with
  // it, and a stamp is offered in the first cycle after rst_n rises.
  // core_reset_wait keeps the edges from rst_n rising to the stamp taken.
  int core_reset_wait;

  task automatic core_reset(int cycles, logic [6:0] position);
    logic [31:0] released;
    stamp_t stamp;
    engine_on = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    u_shaders.flush();
    u_rasterizer.flush();
    engine_forget();
    wait_cycles(cycles);
    u_shaders.flush();
    u_rasterizer.flush();
    engine_forget();
    rst_n = 1'b1;
    released = cycle;
    stamp = make_stamp(position, 4'hF);
    u_rasterizer.offer_now(stamp);
    while (u_rasterizer.taken_edge <= released) begin
      @(negedge clk);
      if (cycle - released > 40) begin
        fail("stamp offered after a core reset was not taken");
        break;
      end
    end
    core_reset_wait = int'(u_rasterizer.taken_edge - released);
    $display("stamp offered as a core reset ended was taken %0d edges later", core_reset_wait);
    if (u_rasterizer.taken_edge - released > 9) begin
      fail("stamp offered as a core reset ended waited more than eight cycles");
    end
    if (!dispatch_auto) begin
      ticket_return_t tickets;
      wait_stamp_return(tickets);
      note_return(tickets);
      end_open_tickets();
    end
  endtask

  // Run setup
  typedef enum int {
    RUN_NONE,
    RUN_WORKLOAD,
    RUN_OVERLAP,
    RUN_LATENCY,
    RUN_RANDOM,
    RUN_REORDER,
    RUN_ORDERING,
    RUN_BACKPRESSURE,
    RUN_GUARD,
    RUN_CORE_RESET,
    RUN_AXI_RESET,
    RUN_REGISTERS,
    RUN_IDLE
  } run_t;

  string test_name;
  int unsigned seed;
  run_t run;

  initial begin
    run = RUN_NONE;
    rst_n = 1'b0;
    aresetn = 1'b0;
    test_mode = 1'b0;
    errors = 0;
    pending_entries = 0;
    slice_slots = 0;
    position_index = 0;
    dispatch_count = 0;
    line_count = '0;
    tile_of_slot[0] = 4'd0;
    tile_of_slot[1] = 4'd1;
    for (int q = 0; q < QUADS; q++) begin
      write_serial[q] = 0;
    end
    engine_forget();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    engine_defaults();

    wait_cycles(16);
    rst_n = 1'b1;
    u_axi.to_drive_point();
    aresetn = 1'b1;
    wait_cycles(16);

    case (test_name)
      "workload": run = RUN_WORKLOAD;
      "overlap": run = RUN_OVERLAP;
      "latency": run = RUN_LATENCY;
      "random": run = RUN_RANDOM;
      "reorder": run = RUN_REORDER;
      "ordering": run = RUN_ORDERING;
      "backpressure": run = RUN_BACKPRESSURE;
      "guard": run = RUN_GUARD;
      "core_reset": run = RUN_CORE_RESET;
      "axi_reset": run = RUN_AXI_RESET;
      "registers": run = RUN_REGISTERS;
      "idle": run = RUN_IDLE;
      default: begin
        fail($sformatf("no test named %s", test_name));
        finish_run();
      end
    endcase
  end

  // Every run is a process of its own, which Verilator builds as a coroutine
  // of its own. With all runs in one process the bench took 15 to 20 minutes
  // to compile.
  initial begin
    wait (run == RUN_WORKLOAD);
    test_workload();
    finish_run();
  end

  initial begin
    wait (run == RUN_OVERLAP);
    test_overlap();
    finish_run();
  end

  initial begin
    wait (run == RUN_LATENCY);
    test_latency();
    finish_run();
  end

  initial begin
    wait (run == RUN_RANDOM);
    test_random();
    finish_run();
  end

  initial begin
    wait (run == RUN_REORDER);
    test_reorder();
    finish_run();
  end

  initial begin
    wait (run == RUN_ORDERING);
    test_ordering();
    finish_run();
  end

  initial begin
    wait (run == RUN_BACKPRESSURE);
    test_backpressure();
    finish_run();
  end

  initial begin
    wait (run == RUN_GUARD);
    test_guard();
    finish_run();
  end

  initial begin
    wait (run == RUN_CORE_RESET);
    test_core_reset();
    finish_run();
  end

  initial begin
    wait (run == RUN_AXI_RESET);
    test_axi_reset();
    finish_run();
  end

  initial begin
    wait (run == RUN_REGISTERS);
    test_registers();
    finish_run();
  end

  initial begin
    wait (run == RUN_IDLE);
    test_idle();
    finish_run();
  end

  task automatic finish_run();
    wait_cycles(8);
    $display("FIGURE cycles %0d", cycle);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail($sformatf("watchdog: %s still running after %0d cycles", test_name, WATCHDOG_CYCLES));
    $display("BENCH FAIL");
    $finish;
  end

  always @(negedge clk) begin
    if (u_scoreboard.errors > 2 * u_scoreboard.ERROR_LIMIT) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Sustained warp-order workload
  task automatic test_workload();
    longint unsigned accepted_start;
    longint unsigned issued_start;
    real start_ns;
    real accepted_rate;
    real issued_rate;
    localparam int WINDOW = 2400;

    read_params();
    engine_port_mode = PORT_WARP;
    for (int k = 0; k < 4; k++) begin
      port_phase[k] = $urandom_range(0, 3);
    end
    $display("port phases %0d %0d %0d %0d", port_phase[0], port_phase[1], port_phase[2], port_phase[3]);
    engine_on = 1'b1;
    wait_cycles(400);

    accepted_start = u_scoreboard.total_accepted;
    issued_start = u_scoreboard.total_issued;
    start_ns = $realtime;
    wait_cycles(WINDOW);
    accepted_rate = real'(u_scoreboard.total_accepted - accepted_start) / WINDOW;
    issued_rate = real'(u_scoreboard.total_issued - issued_start) / WINDOW;
    $display("FIGURE workload_start_ns %.1f", start_ns);
    $display("FIGURE workload_end_ns %.1f", $realtime);
    $display("FIGURE accepted_per_cycle %.3f", accepted_rate);
    $display("FIGURE issued_per_cycle %.3f", issued_rate);
    if (accepted_rate < 3.9 || issued_rate < 3.9) begin
      fail($sformatf("warp-order workload ran at %.3f in and %.3f out per cycle", accepted_rate, issued_rate));
    end

    wait_drained("workload");
    check_counters("workload");
    check_quiet_status("workload");
  endtask

  // One quad per slice from overlapping primitives
  task automatic test_overlap();
    longint unsigned issued_start [4];
    real rate;
    real slowest;
    localparam int WINDOW = 2200;

    read_params();
    positions.delete();
    positions.push_back({1'b0, 3'd5, 3'd3});
    engine_port_mode = PORT_SLICE;
    engine_queue_limit = 96;
    engine_on = 1'b1;
    wait_cycles(300);

    for (int j = 0; j < 4; j++) begin
      issued_start[j] = u_scoreboard.issued_on[j];
    end
    wait_cycles(WINDOW);
    slowest = 4.0;
    for (int j = 0; j < 4; j++) begin
      rate = real'(u_scoreboard.issued_on[j] - issued_start[j]) / WINDOW;
      $display("slice %0d drains %.3f writes per cycle of one quad", j, rate);
      if (rate < slowest) begin
        slowest = rate;
      end
    end
    $display("FIGURE overlap_drain_per_cycle %.3f", slowest);
    if (slowest < 0.97) begin
      fail($sformatf("overlapping primitives drained at %.3f per cycle", slowest));
    end

    // Same quads with merges, several writes and release tokens
    engine_writes_max = 3;
    engine_token_percent = 20;
    engine_same_line_percent = 50;
    wait_cycles(600);
    wait_drained("overlap");
    check_counters("overlap");
    check_quiet_status("overlap");
  endtask

  // Lone writes to cold slices, alone and merged, and stamps after idle gaps
  task automatic test_latency();
    ticket_return_t tickets;
    int unsigned longest_wait;
    int unsigned shortest_wait;
    int unsigned cold_latency [4];
    int position;
    longint unsigned issued_before;
    longint unsigned merges_before;

    read_params();
    dispatch_auto = 1'b0;
    wait_cycles(100);
    expect_register(REG_STATUS, 32'h0000_001F, "STATUS after reset");

    // Stamps after idle gaps, dispatch not ready during the wake
    longest_wait = 0;
    shortest_wait = 1000;
    for (int i = 0; i < 6; i++) begin
      stamp_t stamp = make_stamp(7'(64 + i), 4'hF);
      wait_cycles($urandom_range(50, 150));
      u_rasterizer.td_hold_until = cycle + 2 + i;
      u_rasterizer.push(stamp);
      wait_stamp_return(tickets);
      note_return(tickets);
      if (u_rasterizer.taken_edge - u_rasterizer.offered_edge > longest_wait) begin
        longest_wait = u_rasterizer.taken_edge - u_rasterizer.offered_edge;
      end
      if (u_rasterizer.taken_edge - u_rasterizer.offered_edge < shortest_wait) begin
        shortest_wait = u_rasterizer.taken_edge - u_rasterizer.offered_edge;
      end
      end_open_tickets();
      wait_drained("stamp after idle");
    end
    $display("first stamp after idle waited %0d to %0d cycles", shortest_wait, longest_wait);
    if (longest_wait > 1) begin
      fail($sformatf("first stamp after idle waited %0d cycles at rs_", longest_wait));
    end

    // The ticket unit's clock has stopped in each gap, so no such stamp is taken at once
    if (shortest_wait < 1) begin
      fail("first stamp after idle taken on its first edge, with the ticket unit's clock running");
    end

    // One write to each cold slice from each port
    position = 0;
    for (int j = 0; j < 4; j++) begin
      cold_latency[j] = 0;
      for (int k = 0; k < 4; k++) begin
        logic [8:0] quad = quad_of(1'b0, 3'(position / 8), 3'(position % 8), 2'(j));
        get_tickets(7'(position), 4'hF);
        wait_cycles(40);
        u_scoreboard.measure_latency = 1'b1;
        u_shaders.push(k, make_write(quad, next_ticket(quad), 1'b1, fresh_line(quad), random_enables()));
        wait_writes_on(j, 100, "lone write");
        u_scoreboard.measure_latency = 1'b0;
        $display("lone write port %0d slice %0d: %0d cycles", k, j, u_scoreboard.latency_last);
        if (u_scoreboard.latency_last > cold_latency[j]) begin
          cold_latency[j] = u_scoreboard.latency_last;
        end
        end_open_tickets();
        wait_drained("lone write");
        position++;
      end
    end

    // Clock gating is not visible: a slice held on gives the same latency
    write_register(REG_CONTROL, 32'h0000_011F);
    for (int j = 0; j < 4; j++) begin
      logic [8:0] quad = quad_of(1'b0, 3'(position / 8), 3'(position % 8), 2'(j));
      get_tickets(7'(position), 4'hF);
      wait_cycles(40);
      u_shaders.push(3 - j, make_write(quad, next_ticket(quad), 1'b1, fresh_line(quad), random_enables()));
      wait_writes_on(j, 100, "lone write to a running slice");
      if (u_scoreboard.latency_last != cold_latency[j]) begin
        fail($sformatf("slice %0d takes %0d cycles running and %0d cold", j, u_scoreboard.latency_last,
                       cold_latency[j]));
      end
      end_open_tickets();
      wait_drained("lone write to a running slice");
      position++;
    end
    write_register(REG_CONTROL, CONTROL_RESET);

    // Two to five writes of one line back to back; four merge into one
    for (int count = 2; count <= 5; count++) begin
      int j = $urandom_range(0, 3);
      logic [8:0] quad = quad_of(1'b0, 3'(position / 8), 3'(position % 8), 2'(j));
      logic [43:0] line = fresh_line(quad);
      int unsigned number;
      get_tickets(7'(position), 4'hF);
      number = next_ticket(quad);
      wait_cycles(40);
      issued_before = u_scoreboard.issued_on[j];
      merges_before = u_scoreboard.count_merges[j];
      u_scoreboard.measure_latency = 1'b1;
      for (int i = 0; i < count; i++) begin
        u_shaders.push(j, make_write(quad, number, i == count - 1, line, random_enables()));
      end
      wait_writes_on(j, 100, "merged writes");
      u_scoreboard.measure_latency = 1'b0;
      $display("%0d writes of one line: %0d L2 writes, first took %0d cycles", count,
               u_scoreboard.issued_on[j] - issued_before, u_scoreboard.latency_max);
      if (u_scoreboard.issued_on[j] - issued_before != (count > 4 ? 2 : 1)) begin
        fail($sformatf("%0d back-to-back writes of one line gave %0d L2 writes", count,
                       u_scoreboard.issued_on[j] - issued_before));
      end
      if (u_scoreboard.count_merges[j] - merges_before != (count > 4 ? 3 : count - 1)) begin
        fail($sformatf("%0d back-to-back writes of one line counted %0d merges", count,
                       u_scoreboard.count_merges[j] - merges_before));
      end
      end_open_tickets();
      wait_drained("merged writes");
      position++;
    end
    $display("FIGURE eligible_latency_cycles %0d", u_scoreboard.latency_max);

    // Merges end on an idle cycle, another quad and a release token
    begin
      logic [8:0] first = quad_of(1'b0, 3'(position / 8), 3'(position % 8), 2'd2);
      logic [8:0] second = quad_of(1'b0, 3'((position + 1) / 8), 3'((position + 1) % 8), 2'd2);
      logic [43:0] first_line = fresh_line(first);
      logic [43:0] second_line = fresh_line(second);
      shader_write_t write;
      get_tickets(7'(position), 4'hF);
      get_tickets(7'(position + 1), 4'hF);
      get_tickets(7'(position), 4'hF);
      get_tickets(7'(position), 4'hF);
      wait_cycles(20);

      issued_before = u_scoreboard.issued_on[2];
      write = make_write(first, next_ticket(first), 1'b0, first_line, 16'h00FF);
      u_shaders.push(1, write);
      write = make_write(first, write.number, 1'b1, first_line, 16'hFF00);
      write.not_before = cycle + 8;
      u_shaders.push(1, write);
      wait_drained("merge after a gap");
      if (u_scoreboard.issued_on[2] - issued_before != 2) begin
        fail("writes of one line eight cycles apart merged");
      end

      issued_before = u_scoreboard.issued_on[2];
      u_shaders.push(0, make_write(first, next_ticket(first), 1'b1, first_line, 16'h0F0F));
      u_shaders.push(0, make_write(second, next_ticket(second), 1'b1, second_line, 16'hFFFF));
      write = make_write(first, next_ticket(first), 1'b0, first_line, 16'hF0F0);
      u_shaders.push(0, write);
      u_shaders.push(0, make_write(first, write.number, 1'b1, first_line, 16'h00FF));
      wait_drained("merge across quads");
      if (u_scoreboard.issued_on[2] - issued_before != 3) begin
        fail($sformatf("writes of two quads on one slice gave %0d L2 writes", u_scoreboard.issued_on[2] - issued_before));
      end
      position += 2;
    end

    begin
      logic [8:0] quad = quad_of(1'b0, 3'(position / 8), 3'(position % 8), 2'd1);
      logic [43:0] line = fresh_line(quad);
      for (int i = 0; i < 3; i++) begin
        get_tickets(7'(position), 4'hF);
      end
      wait_cycles(20);
      issued_before = u_scoreboard.issued_on[1];
      u_shaders.push(3, make_write(quad, next_ticket(quad), 1'b1, line, 16'h000F));
      u_shaders.push(3, make_token(quad, next_ticket(quad)));
      u_shaders.push(3, make_write(quad, next_ticket(quad), 1'b1, line, 16'h00F0));
      end_open_tickets();
      wait_drained("merge across a release token");
      if (u_scoreboard.issued_on[1] - issued_before != 2) begin
        fail("writes of one line merged across a release token");
      end
      position++;
    end

    // merge_enable off sends every write alone
    write_register(REG_CONTROL, 32'h0000_0000);
    u_scoreboard.merge_forbidden = 1'b1;
    begin
      logic [8:0] quad = quad_of(1'b0, 3'(position / 8), 3'(position % 8), 2'd3);
      logic [43:0] line = fresh_line(quad);
      int unsigned number;
      get_tickets(7'(position), 4'hF);
      number = next_ticket(quad);
      issued_before = u_scoreboard.issued_on[3];
      for (int i = 0; i < 4; i++) begin
        u_shaders.push(2, make_write(quad, number, 1'b0, line, random_enables()));
      end
      u_shaders.push(2, make_write(quad, number, 1'b1, line, 16'h0000));
      end_open_tickets();
      wait_drained("merge disabled");
      if (u_scoreboard.issued_on[3] - issued_before != 5) begin
        fail($sformatf("five writes of one line with merging off gave %0d L2 writes",
                       u_scoreboard.issued_on[3] - issued_before));
      end
    end
    u_scoreboard.merge_forbidden = 1'b0;
    write_register(REG_CONTROL, CONTROL_RESET);
    end_open_tickets();
    wait_drained("latency");
    check_counters("latency");
    check_quiet_status("latency");
  endtask

  // Random targets: their rate, then mixed traffic under backpressure
  task automatic test_random();
    longint unsigned accepted_start;
    longint unsigned issued_start;
    localparam int WINDOW = 2000;

    read_params();
    engine_port_mode = PORT_RANDOM;
    engine_on = 1'b1;
    wait_cycles(300);
    accepted_start = u_scoreboard.total_accepted;
    issued_start = u_scoreboard.total_issued;
    wait_cycles(WINDOW);
    $display("FIGURE random_accepted_per_cycle %.3f", real'(u_scoreboard.total_accepted - accepted_start) / WINDOW);
    $display("FIGURE random_issued_per_cycle %.3f", real'(u_scoreboard.total_issued - issued_start) / WINDOW);

    engine_mask_mode = MASK_RANDOM;
    engine_writes_max = 3;
    engine_token_percent = 15;
    engine_same_line_percent = 40;
    engine_zero_be_percent = 2;
    u_shaders.gap_percent = 10;
    u_rasterizer.td_ready_percent = 80;
    u_l2.set_percent(75);
    u_l2.burst_percent = 2;
    u_l2.burst_cycles = 60;
    wait_cycles(3000);
    wait_drained("random");
    check_counters("random");
    check_quiet_status("random");
  endtask

  // Reordering at exactly PENDING_ENTRIES places, then at SLICE_SLOTS places
  task automatic test_reorder();
    localparam int PAIRS = 34;
    longint unsigned accepted_start;
    longint unsigned issued_start;
    logic [31:0] window_start;
    real accepted_rate;
    real issued_rate;
    logic [31:0] status;

    read_params();
    dispatch_auto = 1'b0;
    u_shaders.in_order = 1'b0;

    // Ticket 2m+1 of every quad goes PENDING_ENTRIES places ahead of ticket 2m.
    // The last pairs carry tickets past 63, so that every slot holds a waiting
    // write with ticket bit 6 set, and the last pair's early halves are release
    // tokens, which then wait in every slot too.
    for (int g = 0; g < 2 * PAIRS; g++) begin
      for (int i = 0; i < pending_entries; i++) begin
        u_rasterizer.push(make_stamp(7'(i), 4'hF));
      end
    end
    for (int m = 0; m < PAIRS; m++) begin
      while (u_rasterizer.tickets_returned < longint'((2 * m + 2) * pending_entries)) begin
        @(negedge clk);
      end
      note_returns();
      if (m == 1) begin
        accepted_start = u_scoreboard.total_accepted;
        issued_start = u_scoreboard.total_issued;
        window_start = cycle;
      end
      for (int half = 1; half >= 0; half--) begin
        for (int i = 0; i < pending_entries; i++) begin
          for (int k = 0; k < 4; k++) begin
            logic [8:0] quad = quad_of(1'b0, 3'(i / 8), 3'(i % 8), 2'(k));
            int unsigned number = unused[quad][half];
            if (half == 1 && m == PAIRS - 1) begin
              u_shaders.push(k, make_token(quad, number));
            end else begin
              u_shaders.push(k, make_write(quad, number, 1'b1, fresh_line(quad), random_enables()));
            end
          end
        end
      end
      for (int i = 0; i < pending_entries; i++) begin
        for (int k = 0; k < 4; k++) begin
          logic [8:0] quad = quad_of(1'b0, 3'(i / 8), 3'(i % 8), 2'(k));
          void'(unused[quad].pop_front());
          void'(unused[quad].pop_front());
        end
      end
      while (u_shaders.pending(0) > pending_entries) begin
        @(negedge clk);
      end
      if (m == PAIRS - 2) begin
        accepted_rate = real'(u_scoreboard.total_accepted - accepted_start) / real'(cycle - window_start);
        issued_rate = real'(u_scoreboard.total_issued - issued_start) / real'(cycle - window_start);
      end
    end
    wait_drained("reorder at the bound");
    $display("FIGURE reorder_accepted_per_cycle %.3f", accepted_rate);
    $display("FIGURE reorder_issued_per_cycle %.3f", issued_rate);
    for (int j = 0; j < 4; j++) begin
      if (u_scoreboard.max_distance[j] != pending_entries) begin
        fail($sformatf("bench reordered slice %0d by %0d places, not %0d", j, u_scoreboard.max_distance[j],
                       pending_entries));
      end
    end
    if (accepted_rate < 3.9 || issued_rate < 3.9) begin
      fail($sformatf("writes PENDING_ENTRIES places out of order ran at %.3f in and %.3f out per cycle",
                     accepted_rate, issued_rate));
    end
    check_counters("reorder");
    check_quiet_status("reorder");

    // Runs of two to four tickets sent newest first, so that waiting writes
    // and their successors land in every slot with ticket numbers around the
    // whole 8-bit range. Each round interleaves a third of PENDING_ENTRIES
    // quads from a pool of 24 positions, which keeps the order in bound.
    for (int round = 0; round < 170; round++) begin
      logic [6:0] chosen [$];
      int run_length [$];
      get_runs(pending_entries / 3, 64, 87, 4, chosen, run_length);
      for (int k = 0; k < 4; k++) begin
        int order [$];
        foreach (chosen[r]) begin
          order.push_back(r);
        end
        order.shuffle();
        for (int step = 0; step < 4; step++) begin
          foreach (order[n]) begin
            int r = order[n];
            logic [8:0] quad = quad_at(chosen[r], 2'(k));
            if (step < run_length[r]) begin
              u_shaders.push(k, make_write(quad, unused[quad][run_length[r] - 1 - step], 1'b1, fresh_line(quad),
                                           random_enables()));
            end
          end
        end
        foreach (chosen[r]) begin
          logic [8:0] quad = quad_at(chosen[r], 2'(k));
          repeat (run_length[r]) begin
            void'(unused[quad].pop_front());
          end
        end
      end
    end
    wait_drained("reversed runs");
    for (int j = 0; j < 4; j++) begin
      $display("slice %0d saw writes up to %0d places ahead", j, u_scoreboard.max_distance[j]);
      if (u_scoreboard.max_distance[j] > pending_entries) begin
        fail($sformatf("bench reordered slice %0d by %0d places", j, u_scoreboard.max_distance[j]));
      end
    end
    check_quiet_status("reversed runs");

    overfill(0);
    overfill(1);
    dispatch_auto = 1'b1;
    u_shaders.in_order = 1'b1;
    engine_on = 1'b1;
    engine_writes_max = 2;
    wait_cycles(500);
    wait_drained("after overflow");
    check_counters("after overflow");
    check_quiet_status("after overflow");
  endtask

  // SLICE_SLOTS writes that all wait fill two slices for good. The port of
  // the first one still carries writes for the other two, and a core reset
  // then clears the overflow.
  task automatic overfill(int first);
    int full [2] = '{first, first + 2};
    int other [2] = '{1 - first, 3 - first};
    logic [3:0] flags = 4'(5 << first);
    logic [31:0] status;
    longint unsigned issued_start;

    for (int g = 0; g < 2; g++) begin
      for (int i = 0; i < slice_slots; i++) begin
        get_tickets(7'(i), flags);
      end
    end
    get_tickets(7'd127, ~flags);
    get_tickets(7'd127, ~flags);
    for (int i = 0; i < slice_slots; i++) begin
      foreach (full[n]) begin
        logic [8:0] quad = quad_of(1'b0, 3'(i / 8), 3'(i % 8), 2'(full[n]));
        u_shaders.push(full[n], make_write(quad, unused[quad][1], 1'b1, fresh_line(quad), random_enables()));
      end
    end
    foreach (full[n]) begin
      logic [8:0] quad = quad_of(1'b0, 3'd0, 3'd0, 2'(full[n]));
      u_shaders.push(full[n], make_write(quad, unused[quad][0], 1'b1, fresh_line(quad), random_enables()));
    end
    for (int i = 0; i < 2; i++) begin
      foreach (other[n]) begin
        logic [8:0] quad = quad_of(1'b1, 3'd7, 3'd7, 2'(other[n]));
        u_shaders.push(first, make_write(quad, next_ticket(quad), 1'b1, fresh_line(quad), random_enables()));
      end
    end

    status = '0;
    for (int tries = 0; tries < 40 && status[11:8] != flags; tries++) begin
      wait_cycles(10);
      read_register(REG_STATUS, status);
    end
    if (status[11:8] != flags || status[full[0]] || status[full[1]]) begin
      fail($sformatf("STATUS reads 0x%08x after slices %0d and %0d were overfilled", status, full[0], full[1]));
    end
    foreach (full[n]) begin
      expect_register(REG_PENDING0 + 12'(4 * full[n]), 32'(slice_slots), $sformatf("PENDING%0d when overfilled", full[n]));
    end
    foreach (other[n]) begin
      wait_writes_on(other[n], 200, "a port behind an overfilled slice");
    end
    issued_start = u_scoreboard.issued_on[full[0]] + u_scoreboard.issued_on[full[1]];
    wait_cycles(200);
    if (u_scoreboard.issued_on[full[0]] + u_scoreboard.issued_on[full[1]] != issued_start) begin
      fail("an overfilled slice issued writes");
    end
    if (u_scoreboard.writes_waiting_on(first) != slice_slots + 1) begin
      fail($sformatf("slice %0d holds %0d writes, expected %0d", first, u_scoreboard.writes_waiting_on(first),
                     slice_slots + 1));
    end

    core_reset(12, 7'(100 + first));
    wait_cycles(16);
    expect_register(REG_STATUS, 32'h0000_0000, "STATUS overflow after a core reset", 32'h0000_0F00);
  endtask

  // Directed ordering cases
  task automatic test_ordering();
    logic [43:0] line;
    shader_write_t write;
    int unsigned number;

    read_params();
    dispatch_auto = 1'b0;
    u_shaders.in_order = 1'b0;

    // Several writes under one ticket, a release token, lines apart and alike
    get_tickets(7'd9, 4'hF);
    begin
      logic [8:0] a = quad_of(1'b0, 3'd1, 3'd1, 2'd0);
      logic [8:0] b = quad_of(1'b0, 3'd1, 3'd1, 2'd1);
      logic [8:0] c = quad_of(1'b0, 3'd1, 3'd1, 2'd2);
      logic [8:0] d = quad_of(1'b0, 3'd1, 3'd1, 2'd3);
      logic [43:0] line_a = fresh_line(d);
      logic [43:0] line_b = fresh_line(d);
      number = next_ticket(a);
      for (int i = 0; i < 3; i++) begin
        u_shaders.push(1, make_write(a, number, i == 2, fresh_line(a), random_enables()));
      end
      number = next_ticket(b);
      line = fresh_line(b);
      u_shaders.push(2, make_write(b, number, 1'b0, line, 16'hFFFF));
      u_shaders.push(2, make_write(b, number, 1'b1, line, 16'h0F00));
      u_shaders.push(3, make_token(c, next_ticket(c)));
      number = next_ticket(d);
      for (int i = 0; i < 4; i++) begin
        u_shaders.push(0, make_write(d, number, i == 3, i % 2 == 0 ? line_a : line_b, random_enables()));
      end
    end
    wait_drained("writes under one ticket");

    // Writes of one ticket in one cycle count in port order
    get_tickets(7'd10, 4'hF);
    get_tickets(7'd10, 4'hF);
    begin
      logic [8:0] a = quad_of(1'b0, 3'd1, 3'd2, 2'd0);
      logic [8:0] b = quad_of(1'b0, 3'd1, 3'd2, 2'd1);
      logic [31:0] when = cycle + 4;
      number = next_ticket(a);
      line = fresh_line(a);
      write = make_write(a, number, 1'b0, line, 16'h00FF);
      write.not_before = when;
      u_shaders.push(1, write);
      write = make_write(a, number, 1'b1, line, 16'h0FF0);
      write.not_before = when;
      u_shaders.push(3, write);
      number = next_ticket(a);
      write = make_write(a, number, 1'b0, line, 16'hF000);
      write.not_before = when;
      u_shaders.push(0, write);
      write = make_write(a, number, 1'b1, line, 16'h3C3C);
      write.not_before = when;
      u_shaders.push(2, write);

      number = next_ticket(b);
      line = fresh_line(b);
      write = make_write(b, number, 1'b0, line, 16'hFFFF);
      write.not_before = when + 10;
      u_shaders.push(2, write);
      write = make_write(b, number, 1'b1, line, 16'h00F0);
      write.not_before = when + 11;
      u_shaders.push(0, write);
      number = next_ticket(b);
      u_shaders.push(3, make_token(b, number));
    end
    end_open_tickets();
    wait_drained("writes of one ticket across ports");

    // Release tokens and writes out of ticket order on one quad
    for (int i = 0; i < 6; i++) begin
      get_tickets(7'd11, 4'b0001);
    end
    begin
      logic [8:0] a = quad_of(1'b0, 3'd1, 3'd3, 2'd0);
      int unsigned tickets [6];
      for (int i = 0; i < 6; i++) begin
        tickets[i] = next_ticket(a);
      end
      line = fresh_line(a);
      u_shaders.push(1, make_write(a, tickets[1], 1'b1, line, 16'h00FF));
      u_shaders.push(2, make_write(a, tickets[3], 1'b1, line, 16'hFF00));
      u_shaders.push(3, make_write(a, tickets[5], 1'b1, line, 16'hFFFF));
      wait_cycles(20);
      u_shaders.push(0, make_token(a, tickets[0]));
      wait_cycles(20);
      u_shaders.push(0, make_token(a, tickets[2]));
      u_shaders.push(0, make_write(a, tickets[4], 1'b1, line, 16'h0001));
    end
    wait_drained("release tokens out of order");

    // Partial masks leave uncovered quads alone
    begin
      logic [3:0] masks [10] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b1100, 4'b0110,
                                 4'b0000, 4'b1001, 4'b1111};
      for (int i = 0; i < 10; i++) begin
        get_tickets(7'd12, masks[i]);
      end
      for (int p = 0; p < 4; p++) begin
        logic [8:0] quad = quad_of(1'b0, 3'd1, 3'd4, 2'(p));
        while (unused[quad].size() > 0) begin
          u_shaders.push(p, make_write(quad, next_ticket(quad), 1'b1, fresh_line(quad), random_enables()));
        end
      end
    end
    wait_drained("partial masks");

    // Back-to-back stamps on one quad, drained with merges across tickets
    for (int i = 0; i < 4; i++) begin
      u_rasterizer.push(make_stamp(7'd13, 4'hF));
    end
    for (int i = 0; i < 4; i++) begin
      ticket_return_t tickets;
      wait_stamp_return(tickets);
      note_return(tickets);
    end
    for (int p = 0; p < 4; p++) begin
      logic [8:0] quad = quad_of(1'b0, 3'd1, 3'd5, 2'(p));
      line = fresh_line(quad);
      for (int i = 0; i < 4; i++) begin
        u_shaders.push(p, make_write(quad, next_ticket(quad), 1'b1, line, random_enables()));
      end
    end
    wait_drained("back-to-back stamps");

    // Two quads writing one line never merge
    get_tickets(7'd15, 4'b0100);
    get_tickets(7'd16, 4'b0100);
    begin
      logic [8:0] first = quad_of(1'b0, 3'd1, 3'd7, 2'd2);
      logic [8:0] second = quad_of(1'b0, 3'd2, 3'd0, 2'd2);
      longint unsigned issued_before = u_scoreboard.issued_on[2];
      line = fresh_line(first);
      number = next_ticket(first);
      u_shaders.push(1, make_write(first, number, 1'b1, line, 16'h00FF));
      number = next_ticket(second);
      u_shaders.push(1, make_write(second, number, 1'b0, line, 16'hFF00));
      u_shaders.push(1, make_write(second, number, 1'b1, line, 16'h0FF0));
      wait_drained("two quads on one line");
      if (u_scoreboard.issued_on[2] - issued_before != 2) begin
        fail($sformatf("writes of two quads to one line gave %0d L2 writes", u_scoreboard.issued_on[2] - issued_before));
      end
    end

    // The same for quads that differ in one bit only, every bit both ways
    for (int b = 0; b < 7; b++) begin
      for (int high_first = 0; high_first < 2; high_first++) begin
        logic [6:0] first = 7'($urandom_range(0, 127));
        logic [6:0] second;
        longint unsigned issued_before [4];
        first[b] = 1'(high_first);
        second = first ^ 7'(1 << b);
        get_tickets(first, 4'hF);
        get_tickets(second, 4'hF);
        for (int j = 0; j < 4; j++) begin
          logic [8:0] quad = quad_at(first, 2'(j));
          logic [8:0] other = quad_at(second, 2'(j));
          issued_before[j] = u_scoreboard.issued_on[j];
          line = fresh_line(quad);
          u_shaders.push(j, make_write(quad, next_ticket(quad), 1'b1, line, 16'h00FF));
          u_shaders.push(j, make_write(other, next_ticket(other), 1'b1, line, 16'hFF00));
        end
        wait_drained("quads one bit apart on one line");
        for (int j = 0; j < 4; j++) begin
          if (u_scoreboard.issued_on[j] - issued_before[j] != 2) begin
            fail($sformatf("quads 0x%02x and 0x%02x on one line gave %0d L2 writes on l2b%0d", first, second,
                           u_scoreboard.issued_on[j] - issued_before[j], j));
          end
        end
      end
    end

    // A write with no enabled byte goes to L2 as it is
    get_tickets(7'd14, 4'b0100);
    begin
      logic [8:0] quad = quad_of(1'b0, 3'd1, 3'd6, 2'd2);
      u_shaders.push(2, make_write(quad, next_ticket(quad), 1'b1, fresh_line(quad), 16'h0000));
    end
    wait_drained("empty byte enables");

    // Tiles in both slots, a start that waits for its slot, and a tile back in the other slot
    test_tile_starts();

    // Successor links made at either end, with slots low and high in the table
    predecessor_after_successors();
    for (int top = pending_entries; top < slice_slots; top++) begin
      successors_below_predecessor(top);
    end
    for (int j = 0; j < 4; j++) begin
      if (u_scoreboard.max_distance[j] > pending_entries) begin
        fail($sformatf("bench reordered slice %0d by %0d places", j, u_scoreboard.max_distance[j]));
      end
    end

    // Random shuffles well inside the bound
    dispatch_auto = 1'b0;
    for (int round = 0; round < 20; round++) begin
      logic [8:0] quads [4];
      int unsigned order [$];
      for (int i = 0; i < 4; i++) begin
        get_tickets(7'(20 + round % 4), 4'hF);
      end
      for (int p = 0; p < 4; p++) begin
        quads[p] = quad_of(1'b0, 3'((20 + round % 4) / 8), 3'((20 + round % 4) % 8), 2'(p));
        for (int i = 0; i < 4; i++) begin
          order.push_back(next_ticket(quads[p]));
        end
        order.shuffle();
        while (order.size() > 0) begin
          u_shaders.push($urandom_range(0, 3), make_write(quads[p], order.pop_front(), 1'b1,
                                                            fresh_line(quads[p]), random_enables()));
        end
      end
      wait_cycles($urandom_range(0, 6));
    end
    wait_drained("shuffled tickets");
    for (int j = 0; j < 4; j++) begin
      $display("slice %0d saw writes up to %0d places ahead", j, u_scoreboard.max_distance[j]);
    end
    check_counters("ordering");
    check_quiet_status("ordering");
  endtask

  // Writes of one ticket wait in the lowest slots when the ending write of
  // the ticket ahead of them arrives, which links them all to its slot. The
  // input then idles while it still holds that write's tags, and a write of
  // another quad takes the next slot and retires at once. No linked write may
  // leave before its predecessor. As many writes wait as the bound allows
  // with the three that follow them.
  task automatic predecessor_after_successors();
    int linked = pending_entries - 2;

    for (int n = 0; n < 3; n++) begin
      get_tickets(7'd24, 4'hF);
    end
    get_tickets(7'd25, 4'hF);
    for (int j = 0; j < 4; j++) begin
      logic [8:0] quad = quad_at(7'd24, 2'(j));
      for (int n = 0; n < linked; n++) begin
        u_shaders.push(j, make_write(quad, unused[quad][2], n == linked - 1, fresh_line(quad), random_enables()));
      end
      u_shaders.push(j, make_write(quad, unused[quad][1], 1'b1, fresh_line(quad), random_enables()));
    end
    while (u_shaders.pending_all() > 0) begin
      @(negedge clk);
    end
    wait_cycles(4);

    for (int j = 0; j < 4; j++) begin
      logic [8:0] other = quad_at(7'd25, 2'(j));
      u_shaders.push(j, make_write(other, next_ticket(other), 1'b1, fresh_line(other), random_enables()));
    end
    wait_cycles(30);
    for (int j = 0; j < 4; j++) begin
      logic [8:0] quad = quad_at(7'd24, 2'(j));
      u_shaders.push(j, make_token(quad, next_ticket(quad)));
      repeat (2) begin
        void'(next_ticket(quad));
      end
    end
    wait_drained("a predecessor after its successors");
  endtask

  // An ending write that has to wait takes slot top, above writes that a
  // stalled L2 bank holds although they are eligible. Once the bank has taken
  // them, the slots below it fill with waiting writes of other quads and then
  // with writes of the next ticket, each linked to it as it is placed. The
  // other quad's write in slot 0 then retires, and the rest only after the
  // linked writes, which must leave behind their predecessor and in the
  // order that they came in.
  task automatic successors_below_predecessor(int top);
    localparam logic [6:0] FILLERS = 7'd64;
    localparam logic [6:0] OTHERS = 7'd48;
    localparam logic [6:0] LINKED = 7'd120;
    int placed = pending_entries - 5;
    int others = placed / 2;
    int used [4];
    logic [31:0] value;
    int waited;

    get_many(FILLERS, top + 8, 1, 4'hF);
    get_many(OTHERS, others, 1, 4'hF);
    get_many(OTHERS, others, 1, 4'hF);
    for (int n = 0; n < 3; n++) begin
      get_tickets(LINKED, 4'hF);
    end

    // Eligible writes behind the stalled bank, topped up to top of them
    for (int j = 0; j < 4; j++) begin
      u_l2.stall(j, 1000000);
      used[j] = 0;
    end
    for (int round = 0; round < 2; round++) begin
      for (int j = 0; j < 4; j++) begin
        int missing = top;
        if (round > 0) begin
          read_register(REG_PENDING0 + 12'(4 * j), value);
          missing = top - int'(value);
        end
        for (int n = 0; n < missing && used[j] < top + 8; n++) begin
          logic [8:0] quad = quad_at(FILLERS + 7'(used[j]), 2'(j));
          u_shaders.push(j, make_write(quad, next_ticket(quad), 1'b1, fresh_line(quad), random_enables()));
          used[j]++;
        end
      end
      while (u_shaders.pending_all() > 0) begin
        @(negedge clk);
      end
      wait_cycles(20);
    end
    for (int j = 0; j < 4; j++) begin
      logic [8:0] quad = quad_at(LINKED, 2'(j));
      expect_register(REG_PENDING0 + 12'(4 * j), 32'(top), $sformatf("PENDING%0d behind a stalled bank", j));
      u_shaders.push(j, make_write(quad, unused[quad][1], 1'b1, fresh_line(quad), random_enables()));
    end
    while (u_shaders.pending_all() > 0) begin
      @(negedge clk);
    end
    wait_cycles(8);

    // The bank takes the eligible writes, and the waiting one stays in its slot
    for (int j = 0; j < 4; j++) begin
      u_l2.stall(j, 0);
    end
    waited = 0;
    while (u_scoreboard.writes_waiting() > 4 && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(8);

    for (int j = 0; j < 4; j++) begin
      logic [8:0] quad = quad_at(LINKED, 2'(j));
      for (int n = 0; n < others; n++) begin
        logic [8:0] other = quad_at(OTHERS + 7'(n), 2'(j));
        u_shaders.push(j, make_write(other, unused[other][1], 1'b1, fresh_line(other), random_enables()));
      end
      for (int n = others; n < placed; n++) begin
        u_shaders.push(j, make_write(quad, unused[quad][2], n == placed - 1, fresh_line(quad), random_enables()));
      end
      u_shaders.push(j, make_token(quad_at(OTHERS, 2'(j)), next_ticket(quad_at(OTHERS, 2'(j)))));
    end
    while (u_shaders.pending_all() > 0) begin
      @(negedge clk);
    end
    wait_cycles(30);
    for (int j = 0; j < 4; j++) begin
      logic [8:0] quad = quad_at(LINKED, 2'(j));
      u_shaders.push(j, make_token(quad, next_ticket(quad)));
      repeat (2) begin
        void'(next_ticket(quad));
      end
      void'(next_ticket(quad_at(OTHERS, 2'(j))));
      for (int n = 1; n < others; n++) begin
        logic [8:0] other = quad_at(OTHERS + 7'(n), 2'(j));
        u_shaders.push(j, make_token(other, next_ticket(other)));
        void'(next_ticket(other));
      end
    end
    end_open_tickets();
    wait_drained($sformatf("writes linked below a waiting write in slot %0d", top));
  endtask

  task automatic test_tile_starts();
    stamp_t stamp;
    longint unsigned returns_before;
    logic [31:0] last_write_edge;

    // Tile 5 in slot 0 keeps its tickets; tile 6 in slot 1 drains
    tile_of_slot[0] = 4'd5;
    tile_of_slot[1] = 4'd6;
    for (int i = 0; i < 4; i++) begin
      get_tickets({1'b0, 6'(40 + i)}, 4'hF, i == 0);
    end
    for (int i = 0; i < 4; i++) begin
      get_tickets({1'b1, 6'(40 + i)}, 4'hF, i == 0);
    end
    for (int i = 0; i < 4; i++) begin
      for (int p = 0; p < 4; p++) begin
        logic [8:0] quad = quad_of(1'b1, 3'((40 + i) / 8), 3'((40 + i) % 8), 2'(p));
        u_shaders.push(p, make_write(quad, next_ticket(quad), 1'b1, fresh_line(quad), random_enables()));
      end
    end
    wait_cycles(40);

    // Tile 7 starts in slot 0 and must wait for tile 5
    tile_of_slot[0] = 4'd7;
    returns_before = u_rasterizer.tickets_returned;
    stamp = make_stamp({1'b0, 6'd40}, 4'hF);
    stamp.start = 1'b1;
    u_rasterizer.push(stamp);
    wait_cycles(150);
    if (u_rasterizer.tickets_returned != returns_before) begin
      fail("tile start issued while its slot still had tickets outstanding");
    end
    expect_register(REG_OUTSTANDING, 32'd16, "OUTSTANDING with a tile waiting");

    for (int i = 0; i < 4; i++) begin
      for (int p = 0; p < 4; p++) begin
        logic [8:0] quad = quad_of(1'b0, 3'((40 + i) / 8), 3'((40 + i) % 8), 2'(p));
        shader_write_t write = make_write(quad, next_ticket(quad), 1'b1,
                                          line_address({8'($urandom), ++line_count}, 4'd5, quad), random_enables());
        write.not_before = cycle + 20 * i;
        u_shaders.push(p, write);
      end
    end
    while (u_shaders.pending_all() > 0 || u_scoreboard.writes_waiting() > 0) begin
      @(negedge clk);
    end
    last_write_edge = cycle;
    while (u_rasterizer.tickets_returned == returns_before && cycle - last_write_edge < 60) begin
      @(negedge clk);
    end
    if (u_rasterizer.tickets_returned == returns_before) begin
      fail("tile start still waiting after its slot drained");
    end

    // Tile 5 comes back in slot 1; slot 0 has tickets out, which must not hold it
    begin
      ticket_return_t tickets;
      wait_stamp_return(tickets);
      note_return(tickets);
    end
    tile_of_slot[1] = 4'd5;
    get_tickets({1'b1, 6'd40}, 4'hF, 1'b1);
    if (u_rasterizer.returned_edge - u_rasterizer.offered_edge > 12) begin
      fail("tile start waited on the other slot's tickets");
    end
    for (int p = 0; p < 4; p++) begin
      logic [8:0] old_quad = quad_of(1'b0, 3'd5, 3'd0, 2'(p));
      logic [8:0] new_quad = quad_of(1'b1, 3'd5, 3'd0, 2'(p));
      u_shaders.push(p, make_write(new_quad, next_ticket(new_quad), 1'b1, fresh_line(new_quad), random_enables()));
      u_shaders.push(p, make_write(old_quad, next_ticket(old_quad), 1'b1, fresh_line(old_quad), random_enables()));
    end
    wait_drained("tile starts");
    tile_of_slot[0] = 4'd0;
    tile_of_slot[1] = 4'd1;
  endtask

  // Long and random backpressure at L2 and dispatch
  task automatic test_backpressure();
    logic [31:0] status;

    read_params();
    engine_port_mode = PORT_RANDOM;
    engine_mask_mode = MASK_RANDOM;
    engine_writes_max = 3;
    engine_token_percent = 10;
    engine_same_line_percent = 30;
    u_l2.set_percent(60);
    u_l2.burst_percent = 5;
    u_l2.burst_cycles = 200;
    u_rasterizer.td_ready_percent = 70;
    engine_on = 1'b1;
    wait_cycles(1500);

    // Every bank and dispatch held for hundreds of cycles
    u_l2.burst_percent = 0;
    u_l2.set_percent(100);
    for (int j = 0; j < 4; j++) begin
      u_l2.stall(j, 400);
    end
    wait_cycles(200);
    u_rasterizer.td_hold_until = cycle + 300;
    wait_cycles(500);
    wait_drained("long stalls");
    check_counters("long stalls");

    // Bank 1 stalls until slice 1 is full. Port 0 then holds a write for
    // slice 1 ahead of ticket 0 of a quad in slice 0, and the other ports
    // bring that quad's later tickets in order: ticket 0 must go first.
    dispatch_auto = 1'b0;
    u_rasterizer.td_ready_percent = 100;
    u_l2.stall(1, 4000);
    get_many(7'd0, 64, 1, 4'b0010);
    get_many(7'd100, 1, 0, 4'b0010);
    get_many(7'd118, 50, 0, 4'b0001);
    begin
      logic [31:0] in_use = '0;
      for (int i = 0; i < 64 && in_use < slice_slots; i++) begin
        logic [8:0] quad = quad_of(1'b0, 3'(i / 8), 3'(i % 8), 2'd1);
        u_shaders.push(0, make_write(quad, next_ticket(quad), 1'b1, fresh_line(quad), random_enables()));
        if (i >= slice_slots - 8) begin
          wait_cycles(12);
          read_register(REG_PENDING0 + 12'h4, in_use);
        end
      end
      if (in_use != slice_slots) begin
        fail($sformatf("slice 1 holds %0d writes with its bank stalled", in_use));
      end
    end
    begin
      logic [8:0] stuck = quad_of(1'b1, 3'd4, 3'd4, 2'd1);
      logic [8:0] quad = quad_of(1'b1, 3'd6, 3'd6, 2'd0);
      u_shaders.push(0, make_write(stuck, next_ticket(stuck), 1'b1, fresh_line(stuck), random_enables()));
      u_shaders.push(0, make_write(quad, next_ticket(quad), 1'b1, fresh_line(quad), random_enables()));
      for (int n = 1; n < 50; n++) begin
        u_shaders.push(1 + n % 3, make_write(quad, next_ticket(quad), 1'b1, fresh_line(quad), random_enables()));
      end
    end
    wait_writes_on(0, 400, "ordered writes with another bank stalled");
    read_register(REG_STATUS, status);
    if (status[11:8] != 4'b0000) begin
      fail($sformatf("ordered traffic with another bank stalled set order_overflow: STATUS 0x%08x", status));
    end
    u_l2.stall(1, 0);
    wait_drained("one bank stalled");

    // A port with one write stuck for a full slice still serves the others
    u_l2.stall(0, 1000);
    get_many(7'd0, 80, 1, 4'b0001);
    get_many(7'd99, 1, 0, 4'b0001);
    get_many(7'd80, 6, 1, 4'b1110);
    for (int i = 0; i < 80; i++) begin
      logic [8:0] quad = quad_of(1'(i / 64), 3'((i % 64) / 8), 3'(i % 8), 2'd0);
      u_shaders.push(i % 3 == 0 ? 0 : 1 + i % 3, make_write(quad, next_ticket(quad), 1'b1, fresh_line(quad),
                                                              random_enables()));
    end
    wait_cycles(200);
    begin
      logic [8:0] quad = quad_of(1'b1, 3'd4, 3'd3, 2'd0);
      u_shaders.push(1, make_write(quad, next_ticket(quad), 1'b1, fresh_line(quad), random_enables()));
    end
    for (int i = 0; i < 6; i++) begin
      for (int p = 1; p < 4; p++) begin
        logic [8:0] quad = quad_of(1'b1, 3'((16 + i) / 8), 3'((16 + i) % 8), 2'(p));
        u_shaders.push(1, make_write(quad, next_ticket(quad), 1'b1, fresh_line(quad), random_enables()));
      end
    end
    for (int p = 1; p < 4; p++) begin
      wait_writes_on(p, 150, "writes behind a write for a full slice");
    end
    if (u_scoreboard.writes_waiting_on(0) == 0) begin
      fail("slice 0 drained with its bank stalled");
    end
    u_l2.stall(0, 0);
    wait_drained("one slice full");

    chained_slots(40);
    wait_drained("chained slots");
    check_counters("backpressure");
    check_quiet_status("backpressure");
  endtask

  // Runs of two to longest tickets at distinct positions between lowest and
  // highest. A position whose next ticket ends in 111 gets a run of two.
  task automatic get_runs(int runs, int lowest, int highest, int longest, output logic [6:0] chosen [$],
                          output int length [$]);
    int stamps = 0;
    chosen.delete();
    length.delete();
    while (chosen.size() < runs) begin
      logic [6:0] position = 7'($urandom_range(lowest, highest));
      if (!(position inside {chosen})) begin
        chosen.push_back(position);
        length.push_back((received[quad_at(position, 2'd0)] % 8 == 7) ? 2 : $urandom_range(2, longest));
        stamps += length[$];
      end
    end
    foreach (chosen[r]) begin
      for (int n = 0; n < length[r]; n++) begin
        u_rasterizer.push(make_stamp(chosen[r], 4'hF));
      end
    end
    for (int n = 0; n < stamps; n++) begin
      ticket_return_t tickets;
      wait_stamp_return(tickets);
      note_return(tickets);
    end
  endtask

  // Chains of writes in every slot of every slice. Each slice takes chains of
  // two to five tickets of one quad, interleaved, so that a write's
  // predecessor waits in some other slot when it arrives. A chain of two now
  // and then comes newest first, which links the older write later. The banks
  // take a write in most cycles and stall often and at random, so each table
  // stays nearly full while it drains, and its free slots open anywhere among
  // the taken ones.
  task automatic chained_slots(int rounds);
    u_shaders.in_order = 1'b0;
    u_l2.set_percent(60);
    u_l2.burst_percent = 40;
    u_l2.burst_cycles = 80;
    for (int round = 0; round < rounds; round++) begin
      logic [6:0] chosen [$];
      int length [$];
      get_runs(14, 0, 127, 5, chosen, length);
      for (int j = 0; j < 4; j++) begin
        push_chains(j, chosen, length);
      end
      while (u_shaders.pending_all() > 160) begin
        @(negedge clk);
      end
    end
    for (int j = 0; j < 4; j++) begin
      wait_writes_on(j, 1000, "chained writes");
    end
    u_l2.set_percent(100);
    u_l2.burst_percent = 0;
    u_shaders.in_order = 1'b1;
  endtask

  // Chains go out in ticket order, interleaved. A chain of two may instead
  // come newest first, and most of those wait for the end of the round so
  // that they take the high slots. Older tickets that end in 111 carry into
  // bit 3 and beyond of the ticket-plus-one test, so their chains are always
  // of two and always newest first. A longer chain may go out whole with its
  // oldest ticket last, so that its writes link to a predecessor that is not
  // eligible yet, and a link that points at the wrong slot wakes a write
  // while its predecessor still waits.
  function automatic void push_chains(int j, logic [6:0] chosen [$], int length [$]);
    int left [$] = length;
    int open [$];
    int reversed [$];
    foreach (chosen[r]) begin
      logic [8:0] quad = quad_at(chosen[r], 2'(j));
      if (length[r] == 2 && (unused[quad][0] % 8 == 7 || $urandom_range(0, 2) == 0)) begin
        reversed.push_back(r);
      end else begin
        open.push_back(r);
      end
    end
    while (open.size() > 0) begin
      int pick = $urandom_range(0, open.size() - 1);
      int r = open[pick];
      logic [8:0] quad = quad_at(chosen[r], 2'(j));
      if (left[r] == length[r] && length[r] > 2 && $urandom_range(0, 2) == 0) begin
        push_oldest_last(j, quad, length[r]);
        left[r] = 0;
      end else begin
        u_shaders.push(j, make_write(quad, next_ticket(quad), 1'b1, fresh_line(quad), random_enables()));
        left[r]--;
      end
      if (left[r] == 0) begin
        open.delete(pick);
      end
      if (reversed.size() > 0 && $urandom_range(0, 9) == 0) begin
        push_oldest_last(j, quad_at(chosen[reversed[0]], 2'(j)), 2);
        void'(reversed.pop_front());
      end
    end
    foreach (reversed[n]) begin
      push_oldest_last(j, quad_at(chosen[reversed[n]], 2'(j)), 2);
    end
  endfunction

  // Tickets of one quad with the oldest sent last; with two, newest first
  function automatic void push_oldest_last(int j, logic [8:0] quad, int count);
    int unsigned oldest = next_ticket(quad);
    for (int n = 1; n < count; n++) begin
      u_shaders.push(j, make_write(quad, next_ticket(quad), 1'b1, fresh_line(quad), random_enables()));
    end
    u_shaders.push(j, make_write(quad, oldest, 1'b1, fresh_line(quad), random_enables()));
  endfunction

  // The 255-outstanding guard, with long gaps between retires
  task automatic test_guard();
    logic [6:0] position = {1'b0, 3'd2, 3'd6};
    logic [8:0] quads [4];
    int unsigned first_start [64];
    int unsigned second_start [64];
    longint unsigned returns_before;
    logic [31:0] expected;

    read_params();
    dispatch_auto = 1'b0;
    for (int p = 0; p < 4; p++) begin
      quads[p] = quad_of(1'b0, 3'd2, 3'd6, 2'(p));
    end

    // Quads 0 to 2 reach 255 outstanding; quad 3 still takes its ticket
    for (int i = 0; i < TICKET_LIMIT; i++) begin
      u_rasterizer.push(make_stamp(position, 4'b0111));
    end
    u_rasterizer.push(make_stamp(position, 4'b1000));
    while (u_rasterizer.pending() > 0) begin
      @(negedge clk);
      note_returns();
      if (cycle > 2000) begin
        fail("stamps up to the guard were not taken");
        break;
      end
    end
    wait_cycles(20);
    note_returns();
    expected = 3 * TICKET_LIMIT + 1;
    expect_register(REG_OUTSTANDING, expected, "OUTSTANDING at the guard");
    expect_register(REG_STATUS, 32'h0000_000F, "STATUS at the guard");

    // Retires trickle in with several hundred idle cycles between them
    for (int r = 0; r < 3; r++) begin
      wait_cycles(300 + $urandom_range(0, 100));
      u_shaders.push(r, make_write(quads[r], next_ticket(quads[r]), 1'b1, fresh_line(quads[r]), random_enables()));
      wait_writes_on(r, 100, "retire after a gap");
      wait_cycles(20);
      expected--;
      expect_register(REG_OUTSTANDING, expected, "OUTSTANDING after a lone retire");
    end

    // Quad 0 is back under the guard, quad 1 is full again after this stamp
    get_tickets(position, 4'b0011);
    returns_before = u_rasterizer.tickets_returned;
    u_rasterizer.push(make_stamp(position, 4'b0010));
    wait_cycles(200);
    if (u_rasterizer.tickets_returned != returns_before) begin
      fail("tickets issued on a quad with 255 tickets outstanding");
    end

    // Later stamps queue behind the held one until rs_ready falls
    for (int i = 0; i < 4; i++) begin
      u_rasterizer.push(make_stamp(7'(40 + i), 4'b0001));
    end
    wait_cycles(50);
    if (u_rasterizer.pending() == 0 || u_rasterizer.tickets_returned != returns_before) begin
      fail("stamps behind a held stamp were all taken or issued");
    end
    u_shaders.push(3, make_write(quads[1], next_ticket(quads[1]), 1'b1, fresh_line(quads[1]), random_enables()));
    wait_writes_on(1, 100, "retire under the guard");
    wait_cycles(40);
    if (u_rasterizer.tickets_returned != returns_before + 5) begin
      fail("stamps still waiting after their quad went under 255 tickets");
    end

    // Two stamps on one full quad of each bank. The second waits in the check
    // stage while the first waits to be taken, and must count both the retire
    // that frees the first and the ticket that the first then takes, so each
    // retire lets exactly one stamp through.
    note_returns();
    get_tickets(position, 4'b0100);
    for (int p = 0; p < 3; p++) begin
      returns_before = u_rasterizer.tickets_returned;
      u_rasterizer.push(make_stamp(position, 4'(1 << p)));
      u_rasterizer.push(make_stamp(position, 4'(1 << p)));
      wait_cycles(50);
      for (int retires = 0; retires <= 2; retires++) begin
        if (retires > 0) begin
          u_shaders.push(p, make_write(quads[p], next_ticket(quads[p]), 1'b1, fresh_line(quads[p]),
                                       random_enables()));
          wait_writes_on(p, 100, "retire under two held stamps");
          wait_cycles(40);
        end
        if (u_rasterizer.tickets_returned != returns_before + retires) begin
          fail($sformatf("%0d retires on quad 0x%03x at the guard let %0d of two stamps through", retires,
                         quads[p], u_rasterizer.tickets_returned - returns_before));
        end
      end
      note_returns();
    end

    // Resume on the same quads far past 255 tickets
    note_returns();
    for (int p = 0; p < 4; p++) begin
      while (unused[quads[p]].size() > 0) begin
        push_invocation(quads[p], next_ticket(quads[p]), $urandom_range(0, 3));
      end
    end
    end_open_tickets();
    positions.delete();
    positions.push_back(position);
    engine_token_percent = 20;
    engine_writes_max = 2;
    engine_queue_limit = 300;
    dispatch_auto = 1'b1;
    engine_on = 1'b1;
    while (received[quads[0]] < 700 && cycle < 30000) begin
      wait_cycles(50);
    end
    wait_drained("past 255 tickets");

    // Every quad of every bank up to the guard with its drain copy at 127.
    // Each quad takes 128 tickets and its 127 oldest end before it is filled
    // up to the guard, which it reaches before its issue counter wraps. A
    // copy that lags behind, or a bit of it that cannot rise, then shows as
    // 255 tickets outstanding too early, even where another bank still lets
    // the stamp pass. The two positions of a pair end their tickets taking
    // turns, so that every retire reads its copy from the table, and then in
    // one run each, which the bank passes from retire to retire. The guard
    // reads a copy from the table only once the quad's retires have stopped,
    // so a pair is filled while the next pair's tickets end.
    dispatch_auto = 1'b0;
    for (int i = 0; i <= 128; i += 2) begin
      logic [6:0] first = 7'(i);
      logic [6:0] second = 7'(i + 1);
      logic [6:0] filled_first = 7'(i - 2);
      logic [6:0] filled_second = 7'(i - 1);

      if (i < 128) begin
        first_start[i / 2] = received[quad_at(first, 2'd0)];
        second_start[i / 2] = received[quad_at(second, 2'd0)];
        push_stamps(first, 128);
        push_stamps(second, 128);
        wait_issued(first, first_start[i / 2] + 128);
        wait_issued(second, second_start[i / 2] + 128);
      end
      while (u_shaders.pending_all() > 0) begin
        @(negedge clk);
      end
      wait_cycles(8);

      if (i < 128) begin
        end_pair(first, second, 127);
      end
      if (i > 0) begin
        push_stamps(filled_first, TICKET_LIMIT);
        wait_issued(filled_first, first_start[i / 2 - 1] + 128 + TICKET_LIMIT - 1);
        if (i >= 4) begin
          end_position(7'(i - 3), TICKET_LIMIT);
        end
        push_stamps(filled_second, TICKET_LIMIT);
        end_position(filled_first, TICKET_LIMIT);
        wait_issued(filled_second, second_start[i / 2 - 1] + 128 + TICKET_LIMIT - 1);
        end_position(filled_first, TICKET_LIMIT);
        end_position(filled_second, TICKET_LIMIT);
      end
      u_scoreboard.settle_tokens();
    end
    begin
      ticket_return_t tickets;
      wait_stamp_return(tickets);
      note_return(tickets);
    end
    end_position(7'd127, TICKET_LIMIT);
    wait_drained("every quad at the guard");

    each_bank_alone({1'b1, 3'd4, 3'd2});
    wait_drained("each bank alone at the guard");
    check_counters("guard");
    check_quiet_status("guard");
  endtask

  // Full stamps that only one bank may hold. Every quad of the position is
  // filled to the guard, then the other three end two tickets each, so a
  // bank that issues early on its own is not hidden behind the others.
  // The second stamp is checked while the first is taken, which makes the
  // held bank count the first stamp's ticket.
  task automatic each_bank_alone(logic [6:0] position);
    int unsigned start;
    longint unsigned returns_before;

    end_position(position, TICKET_LIMIT);
    wait_shaders_idle();
    start = received[quad_at(position, 2'd0)];
    push_stamps(position, TICKET_LIMIT);
    wait_issued(position, start + TICKET_LIMIT);

    for (int j = 0; j < 4; j++) begin
      for (int p = 0; p < 4; p++) begin
        if (p != j) begin
          repeat (2) begin
            u_shaders.push(p, make_token(quad_at(position, 2'(p)), next_ticket(quad_at(position, 2'(p)))));
          end
        end
      end
      wait_shaders_idle();

      returns_before = u_rasterizer.tickets_returned;
      push_stamps(position, 2);
      wait_cycles(50);
      for (int retires = 0; retires <= 2; retires++) begin
        if (retires > 0) begin
          u_shaders.push(j, make_token(quad_at(position, 2'(j)), next_ticket(quad_at(position, 2'(j)))));
          wait_shaders_idle();
        end
        if (u_rasterizer.tickets_returned != returns_before + retires) begin
          fail($sformatf("bank %0d alone at the guard: %0d retires let %0d of two full stamps through", j, retires,
                         u_rasterizer.tickets_returned - returns_before));
        end
      end
      note_returns();
    end

    end_position(position, TICKET_LIMIT);
  endtask

  // Until the shaders' queues are empty and their retires have reached the ticket unit
  task automatic wait_shaders_idle();
    while (u_shaders.pending_all() > 0) begin
      @(negedge clk);
    end
    wait_cycles(40);
  endtask

  function automatic void push_stamps(logic [6:0] position, int stamps);
    for (int n = 0; n < stamps; n++) begin
      u_rasterizer.push(make_stamp(position, 4'hF));
    end
  endfunction

  // Until the position has taken expected tickets in all, counted from the
  // start of the run; then no more may come while the guard holds its stamp
  task automatic wait_issued(logic [6:0] position, int unsigned expected);
    logic [8:0] quad = quad_at(position, 2'd0);
    int waited = 0;
    int quiet = 0;
    while (quiet < 8 && waited < 2000) begin
      @(negedge clk);
      waited++;
      quiet = (received[quad] >= expected) ? quiet + 1 : 0;
      note_returns();
    end
    if (received[quad] != expected) begin
      fail($sformatf("position %0d took %0d tickets where %0d fit under the guard", position, received[quad],
                     expected));
    end
  endtask

  // Release tokens for up to count of the oldest tickets that each quad of
  // the position holds
  function automatic void end_position(logic [6:0] position, int count);
    for (int p = 0; p < 4; p++) begin
      logic [8:0] quad = quad_at(position, 2'(p));
      int tokens = (unused[quad].size() < count) ? unused[quad].size() : count;
      for (int n = 0; n < tokens; n++) begin
        u_shaders.push(p, make_token(quad, next_ticket(quad)));
      end
    end
  endfunction

  // Release tokens for the count oldest tickets of two positions. For the
  // first half they take turns on each port, so that no retire in a bank
  // follows one of its own quad; the rest go in one run per quad.
  function automatic void end_pair(logic [6:0] first, logic [6:0] second, int count);
    for (int p = 0; p < 4; p++) begin
      logic [8:0] pair [2];
      pair[0] = quad_at(first, 2'(p));
      pair[1] = quad_at(second, 2'(p));
      for (int n = 0; n < count / 2; n++) begin
        foreach (pair[k]) begin
          u_shaders.push(p, make_token(pair[k], next_ticket(pair[k])));
        end
      end
      foreach (pair[k]) begin
        for (int n = count / 2; n < count; n++) begin
          u_shaders.push(p, make_token(pair[k], next_ticket(pair[k])));
        end
      end
    end
  endfunction

  // Core reset alone in mid-traffic, with some partitions idle
  task automatic test_core_reset();
    logic [31:0] value;

    read_params();
    write_register(REG_CONTROL, 32'h0000_0108);
    engine_port_mode = PORT_RANDOM;
    engine_writes_max = 2;
    engine_token_percent = 10;
    engine_same_line_percent = 30;
    u_l2.set_percent(80);

    // Slices 2 and 3 idle, slice 3 held on by force_on
    engine_mask_mode = MASK_FIXED;
    engine_mask = 4'b0011;
    engine_on = 1'b1;
    wait_cycles(600);
    fork
      begin
        wait_cycles(4);
        read_register(REG_CONTROL, value);
        if (value !== 32'h0000_0108) begin
          fail($sformatf("CONTROL reads 0x%08x during a core reset", value));
        end
      end
    join_none
    core_reset(14, 7'd70);
    expect_register(REG_CONTROL, 32'h0000_0108, "CONTROL after a core reset");
    engine_mask_mode = MASK_RANDOM;
    engine_on = 1'b1;
    wait_cycles(600);
    wait_drained("first core reset");
    check_counters("first core reset");

    // Slices 0 and 1 idle
    engine_mask_mode = MASK_FIXED;
    engine_mask = 4'b1100;
    engine_on = 1'b1;
    wait_cycles(500);
    core_reset(5, 7'd71);
    engine_mask_mode = MASK_FULL;
    engine_on = 1'b1;
    wait_cycles(400);
    wait_drained("second core reset");
    check_counters("second core reset");
    check_quiet_status("second core reset");

    // Everything gated
    wait_cycles(300);
    core_reset(8, 7'd72);
    engine_on = 1'b1;
    wait_cycles(300);
    wait_drained("core reset while idle");
    check_counters("core reset while idle");
    check_quiet_status("core reset while idle");

    // In test mode the synchronized core reset follows rst_n and bypasses the
    // synchronizer's three stages, so the stamp offered as the reset ends is taken
    // three edges sooner than in the functional mode
    begin
      int func_wait;
      func_wait = core_reset_wait;
      @(negedge clk);
      test_mode = 1'b1;
      core_reset(8, 7'd73);
      @(negedge clk);
      test_mode = 1'b0;
      $display("core reset release: stamp taken %0d edges after rst_n in func, %0d in test mode",
               func_wait, core_reset_wait);
      if (core_reset_wait != func_wait - 3) begin
        fail($sformatf("core reset in test mode: stamp taken %0d edges after rst_n, against %0d in func",
                       core_reset_wait, func_wait));
      end
    end
    engine_on = 1'b1;
    wait_cycles(300);
    wait_drained("core reset in test mode");
    check_counters("core reset in test mode");
    check_quiet_status("core reset in test mode");
    write_register(REG_CONTROL, CONTROL_RESET);
  endtask

  // Register reset alone in mid-traffic
  task automatic test_axi_reset();
    int reset_write_wait;
    logic [31:0] value;
    logic [1:0] response;
    bit dropped;
    longint unsigned issued_before;

    read_params();
    engine_port_mode = PORT_WARP;
    engine_writes_max = 2;
    engine_same_line_percent = 30;
    u_l2.set_percent(90);
    engine_on = 1'b1;
    wait_cycles(300);
    write_register(REG_CONTROL, 32'h0000_011F);
    expect_register(REG_CONTROL, 32'h0000_011F, "CONTROL before a register reset");

    // A read whose response waits is dropped by the reset
    u_axi.rready_delay = 12;
    fork
      begin
        logic [31:0] lost;
        logic [1:0] lost_response;
        bit lost_dropped;
        u_axi.read(REG_STATUS, lost, lost_response, lost_dropped);
        if (!lost_dropped) begin
          fail("read answered across a register reset");
        end
      end
    join_none
    wait_cycles(10);
    u_axi.to_drive_point();
    aresetn = 1'b0;
    issued_before = u_scoreboard.total_issued;
    wait_cycles(20);
    if (u_scoreboard.total_issued == issued_before) begin
      fail("L2 traffic stopped during a register reset");
    end
    u_axi.rready_delay = 0;
    u_axi.to_drive_point();
    aresetn = 1'b1;
    u_axi.read(REG_CONTROL, value, response, dropped, 1'b1);
    if (dropped || response !== RESP_OKAY || value !== CONTROL_RESET) begin
      fail($sformatf("first read after a register reset: 0x%08x response %0d", value, response));
    end
    if (u_axi.address_wait > 4) begin
      fail($sformatf("first read after a register reset waited %0d aclk cycles", u_axi.address_wait));
    end

    // A write in flight is dropped as well, and CONTROL is back to its reset value
    write_register(REG_CONTROL, 32'h0000_001F);
    u_axi.bready_delay = 20;
    fork
      begin
        logic [1:0] lost_response;
        bit lost_dropped;
        u_axi.write(REG_CONTROL, 32'h0000_0003, 4'hF, lost_response, lost_dropped);
        if (!lost_dropped) begin
          fail("write answered across a register reset");
        end
      end
    join_none
    wait_cycles(12);
    u_axi.to_drive_point();
    aresetn = 1'b0;
    wait_cycles(9);
    u_axi.bready_delay = 0;
    u_axi.to_drive_point();
    aresetn = 1'b1;
    u_axi.write(REG_CONTROL, 32'h0000_0110, 4'h3, response, dropped, 1'b1);
    if (dropped || response !== RESP_OKAY) begin
      fail($sformatf("first write after a register reset answered %0d", response));
    end
    if (u_axi.address_wait > 4) begin
      fail($sformatf("first write after a register reset waited %0d aclk cycles", u_axi.address_wait));
    end
    reset_write_wait = u_axi.address_wait;
    expect_register(REG_CONTROL, 32'h0000_0110, "CONTROL after a register reset and a write");

    // In test mode the synchronized register reset follows aresetn and bypasses the
    // synchronizer's two stages, so the first write after the reset waits two aclk
    // cycles less than in the functional mode
    begin
      int func_wait;
      func_wait = reset_write_wait;
      u_axi.to_drive_point();
      test_mode = 1'b1;
      aresetn = 1'b0;
      wait_cycles(9);
      u_axi.to_drive_point();
      aresetn = 1'b1;
      u_axi.write(REG_CONTROL, 32'h0000_0110, 4'h3, response, dropped, 1'b1);
      u_axi.to_drive_point();
      test_mode = 1'b0;
      $display("register reset release: first write waited %0d aclk cycles in func, %0d in test mode",
               func_wait, u_axi.address_wait);
      if (dropped || response !== RESP_OKAY) begin
        fail($sformatf("first write after a register reset in test mode answered %0d", response));
      end
      if (u_axi.address_wait != func_wait - 2) begin
        fail($sformatf("register reset in test mode: first write waited %0d aclk cycles, against %0d in func",
                       u_axi.address_wait, func_wait));
      end
      expect_register(REG_CONTROL, 32'h0000_0110, "CONTROL after a register reset in test mode and a write");
    end

    wait_cycles(300);
    write_register(REG_CONTROL, CONTROL_RESET);
    wait_drained("register reset");
    check_counters("register reset");
    check_quiet_status("register reset");
  endtask

  // Every register
  task automatic test_registers();
    logic [11:0] read_only [$];
    logic [11:0] unmapped [$];
    logic [31:0] previous_value;
    logic [31:0] value;
    logic [31:0] read_value;
    logic [1:0] write_response;
    logic [1:0] read_response;
    longint write_edge;
    longint read_edge;
    longint unsigned counts_before [4];
    longint unsigned counts_after [4];

    read_params();
    expect_register(12'h003, ID_VALUE, "ID with address bits 1:0 set");
    expect_register(REG_CONTROL, CONTROL_RESET, "CONTROL reset value");
    expect_register(REG_CLEAR, 32'h0, "CLEAR");
    expect_register(REG_STATUS, 32'h0000_001F, "STATUS after reset");
    expect_register(REG_OUTSTANDING, 32'h0, "OUTSTANDING after reset");

    // CONTROL fields and byte strobes
    write_register(REG_CONTROL, 32'hFFFF_FFFF);
    expect_register(REG_CONTROL, CONTROL_FIELDS, "CONTROL all ones");
    write_register(REG_CONTROL, 32'h0000_0000, 4'b0001);
    expect_register(REG_CONTROL, 32'h0000_0100, "CONTROL byte 0 cleared");
    write_register(REG_CONTROL, 32'h0000_0000, 4'b0010);
    expect_register(REG_CONTROL, 32'h0000_0000, "CONTROL byte 1 cleared");
    write_register(REG_CONTROL, 32'hFFFF_FF15, 4'b0001);
    expect_register(REG_CONTROL, 32'h0000_0015, "CONTROL byte 0 written");
    write_register(REG_CONTROL, 32'hFFFF_FFFF, 4'b1100);
    expect_register(REG_CONTROL, 32'h0000_0015, "CONTROL upper bytes written");
    write_register(REG_CONTROL, 32'h0000_0100, 4'b0010);
    expect_register(REG_CONTROL, 32'h0000_0115, "CONTROL byte 1 written");
    write_register(REG_CONTROL, 32'h0000_0000, 4'b0000);
    expect_register(REG_CONTROL, 32'h0000_0115, "CONTROL with no strobe");

    // Read-only registers refuse writes and keep their value
    read_only = '{REG_ID, REG_PARAMS, REG_STATUS, REG_PENDING0, 12'h034, 12'h038, 12'h03C, REG_OUTSTANDING,
                  REG_STAMPS, REG_WRITES_IN0, 12'h114, 12'h118, 12'h11C, REG_WRITES_OUT0, 12'h124, 12'h128,
                  12'h12C, REG_MERGES0, 12'h134, 12'h138, 12'h13C};
    foreach (read_only[i]) begin
      read_register(read_only[i], previous_value);
      write_register(read_only[i], ~previous_value, 4'hF, RESP_SLVERR);
      expect_register(read_only[i], previous_value, $sformatf("read-only 0x%03x after a write", read_only[i]));
    end

    // Unmapped addresses
    unmapped = '{12'h008, 12'h00C, 12'h018, 12'h01C, 12'h024, 12'h02C, 12'h044, 12'h048, 12'h0FC, 12'h104,
                 12'h108, 12'h10C, 12'h140, 12'h144, 12'h200, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      expect_error_read(unmapped[i]);
      write_register(unmapped[i], 32'($urandom), 4'hF, RESP_SLVERR);
    end
    expect_register(REG_CONTROL, 32'h0000_0115, "CONTROL after unmapped writes");

    // A write and a read in one cycle: the read sees the value before the write
    u_axi.write_and_read(REG_CONTROL, 32'h0000_0003, 4'hF, REG_CONTROL, write_response, read_value, read_response,
                         write_edge, read_edge);
    $display("write taken at aclk edge %0d, read at %0d", write_edge, read_edge);
    if (write_response !== RESP_OKAY || read_response !== RESP_OKAY) begin
      fail("write and read in one cycle answered an error");
    end
    if (read_edge <= write_edge && read_value !== 32'h0000_0115) begin
      fail($sformatf("read with a write in the same cycle returned 0x%08x", read_value));
    end
    if (read_edge > write_edge && read_value !== 32'h0000_0003) begin
      fail($sformatf("read after a write returned 0x%08x", read_value));
    end
    expect_register(REG_CONTROL, 32'h0000_0003, "CONTROL after write and read");

    // One access of each kind at a time
    u_axi.one_at_a_time(REG_CONTROL, REG_ID);
    expect_register(REG_CONTROL, CONTROL_RESET, "CONTROL after queued writes");

    // PENDING, STATUS and OUTSTANDING with tickets and writes held
    dispatch_auto = 1'b0;
    u_shaders.in_order = 1'b0;
    for (int i = 0; i < 5; i++) begin
      get_tickets(7'(i), 4'hF);
    end
    for (int i = 0; i < 3; i++) begin
      get_tickets({1'b1, 6'(i)}, 4'b0011);
    end
    for (int i = 0; i < 3; i++) begin
      get_tickets(7'(i), 4'b0010);
    end
    wait_cycles(16);
    expect_register(REG_OUTSTANDING, {16'd6, 16'd23}, "OUTSTANDING with tickets held");
    expect_register(REG_STATUS, 32'h0000_000F, "STATUS with tickets held");
    for (int i = 0; i < 3; i++) begin
      logic [8:0] quad = quad_of(1'b0, 3'd0, 3'(i), 2'd1);
      u_shaders.push(1, make_write(quad, unused[quad][1], 1'b1, fresh_line(quad), random_enables()));
    end
    wait_cycles(30);
    expect_register(REG_PENDING0 + 12'h4, 32'd3, "PENDING1 with writes waiting");
    expect_register(REG_STATUS, 32'h0000_000D, "STATUS with writes waiting");
    for (int i = 0; i < 3; i++) begin
      logic [8:0] quad = quad_of(1'b0, 3'd0, 3'(i), 2'd1);
      u_shaders.push(2, make_token(quad, unused[quad][0]));
      void'(unused[quad].pop_front());
      void'(unused[quad].pop_front());
    end
    end_open_tickets();
    wait_drained("held tickets");
    check_quiet_status("held tickets");
    u_shaders.in_order = 1'b1;

    // Counters against the scoreboard, CLEAR and force_on
    write_register(REG_CONTROL, 32'h0000_011F);
    dispatch_auto = 1'b1;
    engine_mask_mode = MASK_RANDOM;
    engine_writes_max = 3;
    engine_token_percent = 10;
    engine_same_line_percent = 50;
    engine_on = 1'b1;
    wait_cycles(500);
    wait_drained("counters");
    check_counters("counters");
    check_quiet_status("force_on");
    write_register(REG_CLEAR, 32'h0000_0000);
    check_counters("CLEAR of 0");
    write_register(REG_CLEAR, 32'hFFFF_FFFE, 4'hF);
    check_counters("CLEAR without bit 0");
    write_register(REG_CLEAR, 32'h0000_0001, 4'b1110);
    check_counters("CLEAR without the strobe of byte 0");
    write_register(REG_CLEAR, 32'h0000_0001);
    u_scoreboard.clear_counts();
    wait_cycles(16);
    check_counters("after CLEAR");

    // CLEAR while the counters count
    engine_on = 1'b1;
    wait_cycles(200);
    counts_before[0] = u_scoreboard.count_stamps;
    counts_before[1] = u_scoreboard.count_in[0];
    counts_before[2] = u_scoreboard.count_out[1];
    counts_before[3] = u_scoreboard.count_merges[2];
    write_register(REG_CLEAR, 32'h0000_0001);
    wait_cycles(8);
    counts_after[0] = u_scoreboard.count_stamps;
    counts_after[1] = u_scoreboard.count_in[0];
    counts_after[2] = u_scoreboard.count_out[1];
    counts_after[3] = u_scoreboard.count_merges[2];
    wait_cycles(200);
    wait_drained("CLEAR in traffic");
    begin
      logic [11:0] addresses [4] = '{REG_STAMPS, REG_WRITES_IN0, 12'h124, 12'h138};
      longint unsigned finals [4];
      finals[0] = u_scoreboard.count_stamps;
      finals[1] = u_scoreboard.count_in[0];
      finals[2] = u_scoreboard.count_out[1];
      finals[3] = u_scoreboard.count_merges[2];
      for (int i = 0; i < 4; i++) begin
        read_register(addresses[i], value);
        if (value > finals[i] - counts_before[i] || value < finals[i] - counts_after[i]) begin
          fail($sformatf("counter 0x%03x reads %0d after a CLEAR in traffic, expected %0d to %0d", addresses[i],
                         value, finals[i] - counts_after[i], finals[i] - counts_before[i]));
        end
      end
    end

    // merge_enable off under heavy same-line traffic
    write_register(REG_CONTROL, 32'h0000_0000);
    u_scoreboard.merge_forbidden = 1'b1;
    write_register(REG_CLEAR, 32'h0000_0001);
    u_scoreboard.clear_counts();
    engine_writes_max = 4;
    engine_same_line_percent = 80;
    engine_on = 1'b1;
    wait_cycles(600);
    wait_drained("merging off");
    u_scoreboard.merge_forbidden = 1'b0;
    check_counters("merging off");
    write_register(REG_CONTROL, CONTROL_RESET);
    check_quiet_status("registers");
  endtask

  // Clocks running with no ordered traffic. The gating bench reads
  // idle_window to judge the gates in the quiet part of the run.
  bit idle_window;

  task automatic test_idle();
    read_params();
    engine_writes_max = 2;
    engine_on = 1'b1;
    wait_cycles(300);
    wait_drained("before idle");
    check_quiet_status("before idle");
    wait_cycles(100);
    $display("FIGURE idle_start_ns %.1f", $realtime);
    idle_window = 1'b1;
    wait_cycles(3000);
    idle_window = 1'b0;
    $display("FIGURE idle_end_ns %.1f", $realtime);
    if (u_scoreboard.total_issued != u_scoreboard.count_out[0] + u_scoreboard.count_out[1]
        + u_scoreboard.count_out[2] + u_scoreboard.count_out[3]) begin
      fail("L2 counts disagree");
    end
    check_quiet_status("after idle");
    check_counters("idle");
  endtask

endmodule
