Top routed to GDS, and its first whole sign-off run
===================================================

``rov_top`` of commit 4b47f96's top flow (``make build/rov_top/final.gds
FLOW_CORES=8``), built from the floorplan on the partitions' views of
``slice_route_1`` and ``ticket_route_1``, the routed and extracted partitions
before the slice's timing ECO.

Clock tree and global route
---------------------------

The tree stage balanced each partition by hand against the top's registers
through the latest clock tree path of its view, as in ``top_cts_1``::

    [INFO FLW-0987] top registers: 13 delay buffers for 420.9 ps
    [INFO FLW-0988] u_slice0: 7 delay buffers for 187.3 ps
    [INFO FLW-0988] u_slice1: 6 delay buffers for 152.2 ps
    [INFO FLW-0988] u_slice2: 8 delay buffers for 199.0 ps
    [INFO FLW-0988] u_slice3: 3 delay buffers for 73.8 ps
    [INFO FLW-0988] u_ticket: 0 delay buffers for 0.0 ps
    [INFO FLW-0983] aclk: 15 delay buffers for 407.3 ps

Global route at a placement density of 0.40 had no overflow (14.4% of the
capacity used, M7 almost empty). Its repair ended at setup -57.7 ps, on the
ticket unit's ``td_ready`` pin, and hold -14.1 ps, on ``u_slice3/l2_ready``,
after 975 hold buffers; 8,781 repair buffers stand at the top in all.

Detailed route
--------------

Eight threads, 2 h 44 min, beside the partitions' ECOs::

    iteration   0       1      2      3    4   5   6   7   8  9  10  11
    violations  13,170  3,620  2,608  112  47  42  41  41  1  1  1    0

The 40 violations that outlived iterations 4 to 7 lay at the clock entry
(x = 184.5, y = 160.6 um), where the tree stage stacks its 13 delay buffers
for the top's registers beside the ``clk`` port.

The flow's final report read setup -42.9 ps at SS, hold -42.7 ps at SS and
-46.0 ps at FF. By then the slice's views were those of ``slice_eco_1``,
whose clock insertion delay is 62 ps longer, and the ticket unit's were still
those of ``ticket_route_1``. Its clock report stopped: the flattened SDC of the
final report does not source the constraints' helpers, which
``flow/top_clock_report.tcl`` now does. Cell use at the top: 5 macros, 3,206
flops, 39 clock gates, 8,781 repair buffers, 20,629 of its own cells with
2,912 um2, beside 60,888 fill cells.

Whole sign-off run
------------------

``signoff run signoff/rov_top.toml -j 6 --record`` on this database, with the
slice of ``slice_eco_1`` and the ticket unit of ``ticket_route_1``, found a
fault of the tree stage before anything else: it named each delay buffer and
its output net alike (``insert_buffer -buffer_name clock_delay -net_name
clock_delay`` gave both ``clock_delay4489``), which no Verilog netlist can
hold::

    ERROR rtl   error run: yosys exited with 1: .../layout/final.v:54773: ERROR: Cannot add cell `\clock_delay4489' because a signal with the same name was already created

so ``rtl``, ``structure``, ``crossings``, ``equiv``, ``power``, ``ir`` and the
final netlist's ``gatesim`` could not run, and 46 clock nets were read
without parasitics. ``flow/top_cts_post.tcl`` now names the nets apart, and
the timing ECO renames them in this database (``top_eco_1``). The verdict::

    SIGNOFF FAIL rov_top (not signed off): 15 passed; failed: gatesim, equiv, rtl, structure, crossings, macros, power, ir, lvs, parasitics, slack, clocks, electrical, levels

Of the rest, these pass: placement, grid, size, design, corners, bench,
coverage (lines 99.1%, branches 98.5%), mutants (29 of 30, 18 of 20 in
control), routing, constrained, sdc, exceptions, goals, and DRC on the 126 of
the die's 629 windows that the run drew (1 h 20 min). The misses::

    FAIL  parasitics  46 of 22282 loaded nets have no or partial parasitics: clock_delay4489 ... (the nets above)
    FAIL  electrical  slew/func/SS: 54 pins over; worst _16532_/A 1.127 ns (at most 0.32)
    FAIL  slack       setup/func/SS: -0.041811 ns, sw1_valid to u_crossbar.g_port[1].u_port.g_entry[1].u_gate.u_icg/ENA; 13 of 7352 endpoints miss
    FAIL  slack       hold/func/SS: -0.043872 ns, l2b3_ready to u_slice3/l2_ready; 3 of 7350 endpoints miss
    FAIL  clocks      slew/func/TT: 102.82 ps (at most 60), u_core_reset.stage2[3]$_DFF_PN0_/CLK; 2 of 3206 pins over
    FAIL  clocks      port_skew/func/SS/clk: 0.10978 ns (at most 0.052084), u_core_reset.stage2[5]$_DFF_PN0_/CLK at 0.5349, mean 0.6447; 5 of 1729 port registers over
    FAIL  macros      lef/rov_slice: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
    FAIL  lvs         shorts: 1 shorts: VDD to the inside of u_slice3
    FAIL  levels      rov_slice: build/signoff/rov_slice/report.json says FAIL (and rov_ticket)

Hold at FF misses by 46.2 ps on 87 endpoints, all inputs into ``u_slice3``
(``l2b3_ready`` to ``u_slice3/l2_ready`` the worst), and setup in the shift
mode by 36.2 ps on ``rst_n`` paths. Sign-off reads 137 ps of clock skew and
645 ps of clock latency. The die is 60,067 um2 (365.9 x 164.2 um), with 256,023 um
of signal wire at the top.

The ``macros`` miss comes from building the top on the slice's earlier
abstract: after the slice's ECO its cells reach 0.23 um from its west edge,
where the old abstract's obstructions began at 0.86 um. The LVS short lies
inside ``u_slice3``; where, and whether it has the same cause, was not traced
in this session.

Nets renamed, and the checks that could not run
-----------------------------------------------

``flow/rename_nets.tcl`` then gave the 46 nets a suffix in this database
(wires, cells and places unchanged), and ``signoff run --only
rtl,structure,crossings,equiv,power,ir,gatesim,parasitics,slack,clocks,electrical,macros``
ran on it (no verdict: a partial run). RTL, equivalence, parasitics, power and
the final netlist's gate-level simulation pass. Structure passes once the
register block's unread inputs (address bits 1:0, protection, data bits and
strobes that no writable field uses) and its two constant response bits are
listed under ``[[allow]]`` with the register map as reason. The others::

    fail reset/rst_n: rst_n to u_core_reset.stage1: stage 1 of 2 (u_core_reset.stage1) must feed one flip-flop of its own clock and nothing else, and feeds u_core_reset.stage2[0], u_core_reset.stage2[1], u_core_reset.stage2[2] and 4 more
    fail drop/VDD: 6.6737 % (at most 2), 46.7 mV at u_slice2 (251.856, 68.397)
    fail drop/VSS: 5.8721 % (at most 2), 41.1 mV at u_slice1 (179.28, 68.013)
    fail setup/func/SS: -0.046786 ns (at least 0), sw1_valid to u_crossbar.g_port[1].u_port.g_entry[1].u_gate.u_icg/ENA; 23 of 7352 endpoints miss
    fail hold/func/FF: -0.022927 ns (at least 0), l2b3_ready to u_slice3/l2_ready; 8 of 7350 endpoints miss

With every net annotated, hold at FF is -22.9 ps on 8 endpoints rather than
-46.2 ps on 87. The reset synchronizer's structure is an RTL matter (see the
README's RTL freeze). The project's flat timing (``make check-flat-timing``)
on this database with the partitions of ``slice_eco_1`` and
``ticket_route_1`` reads setup -171.0 ps at SS, on ``scan_in[20]`` into a
ticket word flop's scan input through 600 ps of the ticket unit's hold
buffers, and hold -35.7 ps. The scan check traces all 28 chains with all
3,196 of the top's flops and shifts 2,806 cycles through them in Icarus (563 s).
Clock skew over all registers is 292.3 ps at SS and 183.0 ps at FF.
