Top: the timing ECO routes only the nets that it changed (top_route_13)
======================================================================

``make build/rov_top/final.gds`` at commit c80378e, on 8 threads, from the
routed database of ``top_route_12`` (the partitions of ``slice_route_8`` and
``ticket_route_9``). The stamps of every stage up to the route were unchanged,
so the make ran the timing ECO (``flow/top_eco.tcl``) and then the finishing
stage. It started at 09:30.

What changed
------------

Until commit c80378e the top's ECO destroyed every net's wire after its edits
and routed the whole top again. In ``top_route_11`` that route took 20 passes
and 3 h 26 min on 8 threads, and it still left 7 violations at ``u_slice1``'s
north-east corner. On this machine the main route alone took 5 h 12 min
(``top_route_12``).

Now every net that the edits did not change keeps its wire and the guides
that it was routed on. The changed and added nets get the guides of a full
global route of the whole top with no wire in place. That route runs in a
session of its own on a copy of the database, with the flow's layer settings
(``flow/top_full_route.tcl``). This keeps the one property that the earlier
runs showed matters: the changed nets' guides come from a global route with
no wire in place. With the other wires in place, the global route sent those
nets across the die (``top_route_6`` to ``top_route_8``).

In a scratch session on the slice's routed database with 43 nets unrouted:

- the guide step took 256 s;
- the router's first pass kept the other wires and read 147 violations, where
  the flow's own first pass from no wire read 9,473.

Edits
-----

The ECO's readings up to its route are those of ``top_route_11``
(``5_2_eco.log``)::

    [INFO FLW-0990] extracted slow: setup -42.6 ps, hold 5.5 ps, setup tns -547.1 ps
    [INFO FLW-0990] extracted fast: setup 187.2 ps, hold -8.9 ps, setup tns 0.0 ps
    [INFO FLW-0977] extracted: 65 slew and 0 capacitance violations
    [INFO FLW-0966] 64 nets over 290 ps: 41 drivers resized, 32 repeaters added, 4 left: ...
    [INFO FLW-0990] repaired slow: setup 21.3 ps, hold 8.1 ps, setup tns 0.0 ps
    [INFO FLW-0990] repaired fast: setup 200.0 ps, hold 0.1 ps, setup tns 0.0 ps
    [INFO FLW-0977] repaired: 0 slew and 0 capacitance violations
    [INFO FLW-0994] 264 cells added, 400 nets changed and 264 added

The edits and repair took about 9 min. The guide session's global route
routed 21,414 nets with no overflow after 18 extra iterations (3 min 19 s
of routing; M2 23.6%, M4 25.2%, M6 25.2%). Then::

    [INFO FLW-0954] 664 nets without a wire routed on the guides of a global route with no wire in place; 20750 nets keep their wires and guides

The merged guide file was compared with the guides of ``top_route_12``'s
routed database. 20,809 nets have the same guides and 341 differ, and all
341 are among the 664 nets that had lost their wires.

Detailed route
--------------

Each attempt's log is ``5_2_eco_route_N.log``.

Attempts 0 and 1 stopped on DRT-1231 at the two pins where ``top_route_5``
and ``top_route_6`` stopped:

- ``u_crossbar.g_port[3].u_port.g_entry[0].entry_write[154]``'s SE, at the
  start of attempt 0's first pass;
- ``u_status.g_slice[3].u_writes_out.count[8]``'s SI, in attempt 1's third
  pass, after 51 min.

Attempt 2 unroutes the nets of both registers (10 nets) and reads::

    pass:        0      1     2     3    4    5    6     7    8    9     10   11   15   16
    violations:  6644   1309  1051  208  86   86   5     3    3    2     2    2    2
    minutes:     25.5   27.1  15.6  13.4 7.9  50.2 46.0  1.2  0    20.2  0    3.7  0

Passes 5, 7, 8, 10 and 15 are "guides tiles" passes, and 6, 9, 11 and 16
"stubborn tiles" passes; the router skipped passes 12 to 14. For comparison,
the main route of ``top_route_12`` read 14,035, 4,320, 3,299, 304 and 95
violations in its first five passes.

The pass-5 report puts all 86 violations at x 200 to 225 um and y 125 to
165 um:

- 41 within 10 um of (210, 140) um;
- 21 within 10 um of (220, 130) um;
- 31 end-of-line keep-out, 30 shorts, 9 metal spacing, 8 cut spacing and
  8 end-of-line spacing.

That is ``u_slice1``'s north-east corner, where the main route's and
``top_route_11``'s ECO route spent their long single-thread passes. Pass 5
ran on one thread (cpu 50.5 min in 50.2 min) and removed none of them. Pass
6, on all threads, took them to 5.

From pass 9 on, the two violations left are one place: a metal spacing and
an end-of-line spacing on M6, 4 nm wide, between the crossbar's output net
``u_crossbar.g_slice[1].u_output.xw_write[99]`` and ``u_slice1``'s
obstruction at (210.16, 133.44) um, its north-east corner (the pass-15
report).

End of the route
----------------

Pass 16 and the passes after it kept the 2 violations. Pass 21, a "stubborn tiles" pass,
cleared them::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

Attempt 2 took 3 h 51 min in all (``DRT-0267``, cpu 21 h 16 min), and it
wrote the ECO's routed database, ``5_2_eco.odb``, at 14:46.

The session then stopped on an error of its own: ``invalid command name "ute"``
at line 180 of ``eco_route_resume.tcl``. During the run, that file had been
edited in place at 13:11 and restored from git at 13:13 as a new file. The
attempt's session reads its script as it goes, so after the route it went on
reading the edited copy at its old offset. The database had already been
written whole, and only the session's end was left.

The make rule's two remaining steps were then run by hand, as the rule runs
them:

- ``flow/top_detours.py`` on ``5_2_eco.odb`` with a ratio of 2.5;
- the copy of ``5_2_eco.odb`` to ``build/rov_top/eco.odb``.

The detour listing reads::

    top_detours: 17 nets routed over 2.5 times their pins' span, the worst 3.3 times

Before the ECO, ``top_route_6``'s record counted 17 such nets, none over 3.3
times. Its ECO's route had run 64 nets over 2.5 times, up to 10.5 times, and
``top_route_8``'s 70 nets, up to 13.7 times.

Finishing stage
---------------

``make build/rov_top/final.gds`` was run again at 14:50, and it started at
the finishing stage. Fill, extraction, the final report and the GDS ended at
14:56. Its final report (``6_final_timing.rpt``)::

    slow setup wns -20.2 ps
    slow setup tns -71.6 ps
    slow hold wns -35.4 ps
    slow hold tns -140.5 ps
    fast setup wns 193.9 ps
    fast hold wns -54.0 ps
    fast hold tns -2655.9 ps

The worst setup path runs from ``u_crossbar.g_port[0].u_port.request[4]`` to
``u_crossbar.g_slice[0].u_output.xw_write[161]`` (-20.2 ps), and the worst hold
path is a crossbar scan link into ``g_port[0].u_port.g_entry[0].entry_write[98]``'s
SI (-54.0 ps). The reports list their path groups in turn. An earlier reading
of this record named the first path of each report as the worst: ``rst_n``
into a core-reset copy, which meets its 1 ns bound by 752 ps, and
``axi_araddr[8]`` into ``u_registers.read_select[4]``, the worst of the
``aclk`` group at -0.8 ps. The electrical report lists 6 pins over the 320 ps
slew limit, the worst a leaf clock buffer's input at 388.6 ps.

Sign-off
--------

``signoff run signoff/rov_top.toml -j 8 --record`` on this database, at commit
c0459b7, took about 55 min (drc 3,256 s of it)::

    SIGNOFF OPEN rov_top (not signed off): 26 passed; open: slack, clocks, electrical

Every other check passed: drc (0 violations in 126 of the die's 629
windows), lvs, routing (0 router violations), grid, ir (drop 1.70%, 11.9 mV,
against 2%), equiv, rtl, gatesim, crossings, macros, bench, coverage (lines
99.2%, branches 99.0%), mutants, power (158.3 mW), sdc, constrained,
exceptions, corners, structure, design, size, placement and levels
(104,159 cells in all levels).

Slack, in ns, as sign-off reads it:

===== ====== ========== ========== ========== ==========
mode  corner setup WNS  hold WNS   setup miss hold miss
===== ====== ========== ========== ========== ==========
func  SS     -0.0202    -0.0354    6          5
func  TT     +0.1361    -0.0480               76
func  FF     +0.1989    -0.0540               174
shift SS     +0.0636    -0.0354               5
shift TT     +0.2746    -0.0480               76
shift FF     +0.4031    -0.0540               174
===== ====== ========== ========== ========== ==========

These equal the flow's final report at SS and FF. The worst hold, in both
modes, is the scan link from ``u_crossbar.g_port[1].u_port.g_entry[1].entry_write[99]``
into ``g_port[0].u_port.g_entry[0].entry_write[98]``'s SI: the capturing
register's clock comes through one of the ECO's clock-pin buffers
(``eco_leaf_buf10211``), whose input sits at the far end of a 150 um branch
net on M2 to M6 and reads 215 ps of slew at FF, so its clock arrives 117 ps
after the branch driver's.

- **clocks:** port skew 92.2 ps at SS against 52.1 ps (139 of 1,734 port
  registers over; the latest is ``g_port[0].u_port.g_entry[0].entry_write[115]``
  at 727.3 ps against a mean of 635.2 ps), 86.3 ps at TT and 86.0 ps at FF.
  Clock-pin slew is 85.5 ps at TT against 60 ps, at ``slice_rst_n[2]`` (2 of
  3,238 pins). Clock skew is 171.5 ps.
- **electrical:** 6 pins over the 320 ps slew limit at SS. The worst is
  ``clkbuf_leaf_12_clk_regs/A`` at 388.6 ps, 114 um east of its branch
  driver; the other five are data pins at 322.8 to 330.3 ps.

The constraints count the port budgets from the register at the mean clock
arrival (``at_mean_arrival``), which they pick when they are read. The timing
ECO reads them on the estimated wires, before its extraction. Read that way
on this database, the reference lies 21.7 ps earlier, and hold at FF reads
-66.2 ps with 944 endpoints missing, against sign-off's -54.0 ps and 174.
Read again after the extraction, as sign-off reads them, the same session
gave sign-off's figures at both corners. So the ECO's readings of the top's
port paths are not sign-off's. ``top_route_14`` repairs on the routed
database with the constraints read after the extraction.

Own checks across the hierarchy
-------------------------------

``make check-flat-timing`` and ``make check-skew`` at commit a7eca5b (the
checks' scripts unchanged since c0459b7), on the final databases of this run,
``slice_route_8`` and ``ticket_route_9``, read flat with each level's own
extracted parasitics. Both fail (``build/timing/final/*.log``; ps)::

    flat timing   func  SS: setup -59.3 (TNS -375.8), hold -58.5    FF: setup +175.3, hold -54.0 (TNS -4,039.6)
                  shift SS: setup +63.6, hold -58.5                 FF: setup +403.1, hold -54.0
    clock skew    clk 265.4 at SS, 164.0 at FF (limit 100); aclk 74.3 and 65.5
    root gates    enables' setup +227.6 at SS and +555.8 at FF, hold +401.0 and +227.7

- The worst setup in func at SS ends at ``u_ticket/retire_row_q[6]``'s SI, a
  scan input's path into the ticket unit, as in ``top_route_2``. Sign-off's
  worst setup on the same databases is -20.2 ps, on a crossbar path; why the
  two readings of that scan path differ was not examined.
- The worst hold at SS, in both modes, ends inside ``u_slice3``
  (``u_l2fifo.read_ptr[0]``, from ``l2b3_ready``). Its capturing clock
  passes the ECO's clock-pin buffer ahead of ``u_slice3``'s clock pin
  (``eco_leaf_buf10216``, 158.1 ps at SS; see ``top_route_14``'s record for
  its input slew). At FF the worst is sign-off's scan link into
  ``g_port[0].u_port.g_entry[0].entry_write[98]``.
- In shift mode, 5 endpoints are unconstrained: the D pins of the four
  ``slice_rst_n`` registers and of ``ticket_rst_n``, so that check fails on
  its constraints item too.

``make check-scan-rov_top check-structure-rov_top`` and ``make check-idle-power``
on the same databases pass:

- scan shift: all 28 chains, 3,227 of the top's scan flops on them, 2,806
  shift cycles through the top and its partitions in Icarus (535 s);
- structure: SLVT 8.4% of the top's cells and 11.2% of the design's; 92.2%
  of the top's own flops (2,987 of 3,238) and 99.2% of the design's behind a
  clock gate; outline 2.23 to 1, widest channel 10.37 um;
- idle standard-cell power 8.33% of the workload's (4.407 of 52.879 mW),
  against 15%.
