// Clock gates of the top, watched by hierarchical reference through the top bench's runs
module rov_top_gating_tb;

  // The sign-off bench may not reach inside the design, and nothing at the
  // ports shows a gate that opens too often, so this bench wraps it and is
  // run by make check-gating instead.
  rov_top_tb u_bench ();

  localparam int SETTLE_EDGES = 32;
  localparam int REPORT_LIMIT = 4;

  localparam int TICKET_READY = 0;
  localparam int SLICE_READY = 1;
  localparam int MAIN_GATE = 2;
  localparam int ROOT_CLOCK = 3;
  localparam int STAGE_CLOCK = 4;
  localparam int KINDS = 5;

  logic [3:0] slice_clocks;
  logic [3:0] main_clocks;
  logic [3:0] skid_clocks;
  logic [3:0] main_allowed;
  int unsigned released_edges;
  int unsigned idle_edges;
  int unsigned idle_pulses;
  int unsigned faults [KINDS];

  assign slice_clocks = u_bench.dut.slice_clk;

  for (genvar s = 0; s < 4; s++) begin : g_stage
    assign main_clocks[s] = u_bench.dut.g_retire[s].u_stage.main_clk;
    assign skid_clocks[s] = u_bench.dut.g_retire[s].u_stage.skid_clk;
  end

  initial begin
    released_edges = 0;
    idle_edges = 0;
    idle_pulses = 0;
    main_allowed = '0;
    for (int kind = 0; kind < KINDS; kind++) begin
      faults[kind] = 0;
    end
  end

  // A gate held open fails on every edge, so only the first faults of each kind are printed
  function automatic void fault(int kind, string message);
    faults[kind]++;
    if (faults[kind] <= REPORT_LIMIT) begin
      u_bench.fail(message);
    end else begin
      u_bench.errors++;
    end
  endfunction

  // Edges since the core reset ended
  always @(posedge u_bench.clk) begin
    if (!u_bench.rst_n) begin
      released_edges = 0;
    end else if (released_edges < SETTLE_EDGES) begin
      released_edges++;
    end
  end

  // Retire links, judged at the strobe before each edge. A ready that
  // reaches a stopped partition would complete a transfer that it never sees.
  always @(posedge u_bench.strobe) begin
    if (released_edges >= SETTLE_EDGES) begin
      for (int s = 0; s < 4; s++) begin
        if (u_bench.dut.retire_ready[s] && !u_bench.dut.ticket_enable) begin
          fault(TICKET_READY, $sformatf("retire stage %0d sees the ticket unit ready on an edge that its gate holds back", s));
        end
        if (u_bench.dut.slice_rt_ready[s] && !u_bench.dut.slice_enable[s]) begin
          fault(SLICE_READY, $sformatf("slice %0d sees its retire stage ready on an edge that its gate holds back", s));
        end
      end
    end
    for (int s = 0; s < 4; s++) begin
      main_allowed[s] = u_bench.dut.retire_valid[s] ? u_bench.dut.retire_ready[s] : u_bench.dut.slice_rt_valid[s];
    end
  end

  // Main register of each retire stage, clocked only to pass a retire on or to take one
  for (genvar s = 0; s < 4; s++) begin : g_main
    always @(posedge main_clocks[s]) begin
      if (released_edges >= SETTLE_EDGES && !main_allowed[s]) begin
        fault(MAIN_GATE, $sformatf("retire stage %0d's main gate passed an edge with no retire to take or pass on", s));
      end
    end
  end

  // Idle run: no root gate and no retire stage gate passes an edge
  always @(posedge u_bench.clk) begin
    if (u_bench.idle_window) begin
      idle_edges++;
    end
  end

  always @(posedge u_bench.dut.ticket_clk) begin
    if (u_bench.idle_window) begin
      idle_pulses++;
      fault(ROOT_CLOCK, "the ticket unit's clock ran while the interlock was idle");
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_idle
    always @(posedge slice_clocks[s]) begin
      if (u_bench.idle_window) begin
        idle_pulses++;
        fault(ROOT_CLOCK, $sformatf("slice %0d's clock ran while the interlock was idle", s));
      end
    end

    always @(posedge main_clocks[s] or posedge skid_clocks[s]) begin
      if (u_bench.idle_window) begin
        idle_pulses++;
        fault(STAGE_CLOCK, $sformatf("retire stage %0d's clock ran while the interlock was idle", s));
      end
    end
  end

  always @(negedge u_bench.idle_window) begin
    $display("FIGURE gated_idle_edges %0d", idle_edges);
    $display("FIGURE gated_idle_pulses %0d", idle_pulses);
  end

endmodule
