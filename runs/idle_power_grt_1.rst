Idle power on the global-route netlists
=======================================

``make check-idle-power CHECK_STAGE=grt TIMING_THREADS=2`` on the
global-route databases of the three levels, those of ``slice_route_2``,
``ticket_route_2`` and ``top_grt_2``. They carry the clock trees, the hold and
repair buffers and the global routes, about 141,000 cells over the hierarchy
once the physical cells are left out (22,333 in each slice, 29,804 in the
ticket unit and 22,015 in the top, of which 9,418 are BUFx2). The top has no
detailed route yet, so these are not the final netlists, and the export
estimates every level's wires from placement, because a global-route database
holds no wires.

Cause
-----

Run as it stood, the check passed in 35 min 48 s. Nothing hung and no run
came near the hour that ``scripts/idle_power.py`` allows each step. Two thirds
of the time went into building the bench, and most of that into its trace
code::

    - Verilator: Built from 102.447 MB sources in 620 modules, into 819.794 MB in 556 C++ files
    - Verilator: Walltime 1422.858 s (elab=8.353, cvt=427.916, bld=960.267); cpu 489.968 s on 2 threads

The trace functions came to 704 of those 820 MB, for 1.43 million traced
signals and 472,000 distinct values. Most of the values were the cell models'
own nets and state (the gates that Yosys builds from each Liberty function,
and a second state register in every flop), which OpenSTA never reads,
because it takes a cell's activity at its pins only. The same signals made the
two recorded runs 11 and 17 times slower than the plain runs, and doubled the
SAIF files. The trace grows with every cell, and the tree and the repair have
taken the hierarchy from about 114,500 placed cells to 141,000. Why the
earlier runs on routed netlists had not finished was not recorded, and we did
not find out.

Fix
---

``scripts/cell_models.py`` now declares every model's pins first and wraps
the rest of the model in ``/*verilator tracing_off*/`` and
``/*verilator tracing_on*/``, so that each pin is still traced under its
cell's instance. It stops if a port is not declared on a line of its own. The
two windows and then their two OpenSTA sessions now run side by side within
``TIMING_THREADS``, and a step past the hour fails with its own message. The
workload and idle windows, the power sessions and the count of annotated pins
are unchanged.

======================================== ======================= =======================
phase (two threads)                      before                  after
======================================== ======================= =======================
export of three levels                   33 s                    38 s
Verilator conversion                     428 s                   306 s
C++ of the bench                         820 MB, 960 s           367 MB, 358 s
four bench runs                          301 s, in turn          53 s, two at a time
SAIF of the workload and idle windows    99 and 95 MB            51 and 49 MB
two OpenSTA sessions                     388 s, in turn          179 s, side by side
whole check                              35 min 48 s             16 min 3 s
======================================== ======================= =======================

Both power reports came out identical to the byte, with activity on all
537,322 pins in each window::

    FIGURE workload_cell_power_mw 50.091
    FIGURE idle_cell_power_mw 1.708
    FIGURE idle_power_pct 3.41
    idle power: PASS

Idle standard-cell power is 3.41% of the workload's against the limit of 15%.
Before a clock tree it was 3.1% (0.58 of 18.6 mW). The clock tree accounts for
most of the rise in both windows, 20.3 of the workload's 50.1 mW and 1.13 of
the idle window's 1.71 mW.

``make check-idle-power-bad CHECK_STAGE=grt`` fails as it must, on the same
windows swapped::

    FAIL  idle standard-cell power is 2933.33% of the workload's, limit 15.0%

As a partial test of the routed netlists, the slice's and the ticket unit's
final databases were exported with extracted parasitics (22 s and 32 s on one
thread, 46 and 81 MB of SPEF) and simulated with the top's global-route
netlist, outside make. On three threads the bench built in 514 s and the runs
and power sessions took 323 s. Idle power was 3.39% (1.708 of 50.462 mW), with
activity on all 539,332 pins.

Each power session took 3 min 45 s on one thread when timed alone, of which
116 s went into the top's constraints (they time the design to find their
reference registers) and 92 s into ``report_power``. Both were left as they
are.
