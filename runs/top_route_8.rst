Top on the current views: the ECO's detoured nets routed again
===============================================================

``make build/rov_top/final.gds`` at commit 867a37d ran the top's new finishing
step (``flow/top_reroute.tcl``) on the ECO database of ``top_route_7``, on eight
threads, then fill, extraction, the final report and the GDS. The step read::

    top_detours: 92 nets routed over 2.5 times their pins' span, the worst 14.3 times
    [INFO FLW-0959] 92 nets over 2.5 times their pins' span lose their wires

and its detailed route ended clean on its first attempt, after seven passes,
without DRT-1231. The final report still read::

    slow setup wns -1338.6 ps
    slow setup tns -91235.7 ps
    fast hold wns -1007.5 ps

with 112 pins over the slew limit, the worst at two clock gates' enables (2.97
and 2.67 ns) and at the scan inputs' repeaters (up to 2.26 ns).

What was read
-------------

Over the final database, 70 nets with a span of 20 um or more still run over
2.5 times their pins' span, up to 13.7 times. The guides that the step's full
global route wrote for the nets it routed again span 136 by 150 to 161 um, as
the incremental route's did: a net whose pins lie 34 by 13 um apart had 268
guides, from M1 to M7. So the global route in the step's session, with the
flow's layer settings, detours these nets too. The sessions that gave five of
them straight guides (``top_route_6``'s record) read the ECO's database with
``read_db`` alone, destroyed those five nets' wires and ran the same full
global route; one of them was repeated after this run, without the technology
LEF that the first had also read, and gave 92 x 1, 105 x 1, 35 x 13, 87 x 1
and 53 x 1 um. The step's session differs in that it sources the flow's
``load.tcl`` and the ECO's route procedures, destroys 92 nets' wires, and saves
the guides in the database that its route attempt reads; which of these sets
it apart is not known. The cause of the detours is therefore still
open: the channel between the partition rows, which every changed net of the
crossbar's outputs and of the scan inputs runs along, is the common place, and
the global router's view of its capacity next to the partitions' obstructions
is the next thing to read (its congestion map, with verbose output, around
y = 134 um).

``signoff run signoff/rov_top.toml -j 12 --record`` ran on this database.

Its verdict::

    SIGNOFF FAIL rov_top (not signed off): 24 passed; failed: ir, levels; open: slack, clocks, electrical

``ir`` and ``levels`` failed only because their pending rows had nothing left
to fail under them: the drop reads 1.70% (11.9 mV) against 2% on the dense M8
and M9 mesh, and the partitions' runs pass on the same GDS and RTL. Those rows
are removed. Slack, clocks and electrical fail at registers and pins on the
detoured nets: setup -1.320 ns at SS in func (slice_rst_n[2] to l2b2_valid),
hold -1.152 ns at SS, clock-pin slew 1631 ps at TT on 65 pins, port skew
1.046 ns, 87 pins over the slew limit and 25 over their capacitance limit. DRC,
LVS, equivalence, crossings, gate-level simulation, bench, coverage and mutants
pass; sign-off counts 104,159 cells over all levels.
