Slice rebuilt with its gate buffers at the clock tree stage: SIGNOFF PASS
=======================================================================

``rov_slice`` of commit 9f2fa39 (RTL of 718a7e5), built from the netlist by
``make build/rov_slice/rov_slice.lef build/rov_slice/final.gds`` on eight
threads, on a machine whose build folder had been lost.

What changed against ``slice_eco_1``
------------------------------------

Every clock gate with two or more flops now drives them through a BUFx8 at
their middle, put in at the clock tree stage ahead of repair
(``flow/cts_post_gates.tcl`` with a span limit of 0), where the ECO used to
add them with a 5 um limit and left one tag gate without one. Global route
takes the partitions' layer adjustments (``flow/grt_partition.tcl``)::

    [INFO FLW-0992] 174 clock gates got a buffer under them (BUFx8_ASAP7_75t_R), 0 of them two
    [INFO RSZ-0032] Inserted 1779 hold buffers.

========================== =========== =========== =========== ===================
                           placed      clock tree  global      final, extracted
                                                   route
========================== =========== =========== =========== ===================
setup WNS at SS (ps)       +42.4       +0.6        +2.0        +8.2
hold WNS (ps)              -2.9        +5.7        not read    +10.9 SS, +1.0 FF
overflow, violations       0.193       -           0           0 after the ECO
cells placed, cell area    19,198,     22,191      22,333      3,691 um2 (sign-off)
                           3,270 um2
utilization                52.1%       -           -           57% routed, 58% after the ECO
========================== =========== =========== =========== ===================

Placement came out as in ``slice_place_4`` to the picosecond, although that
run had four threads.

Global route used 51% of M2 and 58% of M3. Detailed routing took 58 minutes
in seven passes (10,048, 2,117, 1,759, 71, 8, 1, 0 violations), against
three and a half hours on four threads for ``slice_route_1``.

The timing ECO
--------------

The ECO found no gate left without a tree, gave each SRAM's clock pins a
BUFx4, and repaired hold on estimated wires (233 hold buffers)::

    [INFO FLW-0991] before: clock-pin slew worst 129.2 ps at in_data[10]$_DFF_P_/CLK, 19 pins over 60 ps
    [INFO FLW-0991] clock buffers: clock-pin slew worst 51.0 ps at u_drain.g_word[62].u_cg.u_icg/CLK, 0 pins over 60 ps
    [INFO FLW-0990] repaired slow: setup 31.2 ps, hold 13.8 ps, setup tns 0.0 ps

Its detailed route stopped on DRT-1231 (a pin without access point) at the
SE pin of ``u_drain.g_word[99].word[1]``, a flop that the ECO had not
touched. The first form of the retry destroyed that flop's five nets and ran
``detailed_route`` again in the same session. It ended with 243 violations,
unchanged from its fourth pass to its 64th, most of them at clock buffers of
the tag trees far from any new cell, and the stage wrote that database as
routed. A new detailed route in a session of its own on that database still
had 156 violations in each pass that it ran before it was stopped. The retry
now writes the database before routing and runs each attempt in a new
session (``flow/eco_route.tcl``), and an attempt that leaves a violation
stops the ECO. Rerun so, the second attempt routed clean in 27 minutes
(774, 359, 348, 25, 0 violations).

Whole sign-off run
------------------

The first ``signoff run signoff/rov_slice.toml -j 6 --record`` failed only
on the pending rows of ``slack``, ``clocks`` and ``electrical``, because
nothing failed under them any more. With the rows removed, the second run::

    SIGNOFF PASS rov_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures of the run: setup +8.4 ps at SS and hold +1.0 ps at FF, 3,691 um2 of
cells on a die of 8,062 um2, 189,600 um of signal wire and 34.4 mW in the
sustained workload. ``make check-scan-rov_slice`` passes on this database:
four chains of 1,204 to 1,205 flops, 1,403 shift cycles in Icarus in 56 s.
Utilization from the database is still 58% against 52% within 4 points, a
row of ``signoff/pending``. The hold margin at FF is 1 ps, below the 4 to 6
ps that flat timing of a top usually takes from a block.
