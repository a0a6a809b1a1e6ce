Top on the current views: the timing ECO's route sent its nets around the partitions
===================================================================================

``make build/rov_top/final.gds`` ran the top's timing ECO (``flow/top_eco.tcl``)
on the routed database of ``top_route_5`` (the partitions of ``slice_route_6``
and ``ticket_route_7``), on eight threads, with the scripts of commit 86766db.
Two steps were new. A net that read over 290 ps of slew at SS on the extracted
wires, with the test pins free, got a stronger driver or, for one load over
100 um away, BUFx6f repeaters; and the clock pins over 65 ps (75 ps before)
got a leaf buffer. The ECO's log::

    [INFO FLW-0977] extracted: 65 slew and 0 capacitance violations
    [INFO FLW-0998] 11 clock nets got a buffer beside their pins over 65 ps
    [INFO FLW-0966] 64 nets over 290 ps: 41 drivers resized, 32 repeaters added, 4 left: ...
    [INFO FLW-0990] repaired slow: setup 4.2 ps, hold 8.1 ps, setup tns 0.0 ps
    [INFO FLW-0990] repaired fast: setup 200.0 ps, hold 0.1 ps, setup tns 0.0 ps
    [INFO FLW-0977] repaired: 0 slew and 0 capacitance violations
    [INFO FLW-0994] 261 cells added, 380 nets changed and 261 added

The detailed route stopped on DRT-1231 twice, at the same two pins as in
``top_route_5`` (an entry register's SE and a status counter's SI), and the
third attempt ended clean after five passes (``5_2_eco_route_2.log``)::

    [INFO DRT-0199]   Number of violations = 0.

The final report then read::

    slow setup wns -1576.3 ps
    slow hold wns -1496.9 ps
    fast hold wns -1287.7 ps

with 72 pins over the slew limit, up to 2.37 ns at the repeaters' inputs and at
the leaf nets that the ECO buffered. Sign-off was stopped once this was read.

Cause
-----

The rerouted nets ran far from their pins. Over the final database, 64 nets
with a span of 20 um or more were routed at over 2.5 times their pins'
half-perimeter, up to 10.5 times; over the routed database before the ECO,
17 were, and none over 3.3 times. All of the worst were nets that the ECO
had changed: the scan inputs' repeater nets, the leaf nets of the new clock
buffers, and the crossbar outputs whose inverters it resized. One repeater net
whose two pins lie 92 um apart on one row ran 555 um, on M2 to M7 through 128
vias, and read 11.9 kohm in sign-off's extraction. Its guides, written by the
ECO's incremental global route, spanned 137 by 158 um of the die's 164 um
height; the same was read for four more such nets.

In a session of its own on the ECO's database, a full global route with the
flow's routing layers and adjustments (``flow/top_grt_pre.tcl``) gave those
five nets guides of 92 x 3, 105 x 6, 35 x 13, 87 x 2 and 53 x 3 um, against
pins' spans of 92 x 0, 105 x 1, 34 x 13, 86 x 0 and 52 x 0 um. The
incremental global route, repeated in the same way, gave the same detoured
guides with or without those settings.

Fix
---

The top's ECO now plans every net's guides with a full global route, with
the flow's layer settings, after its incremental one and before the detailed
route, which still routes only the nets whose wires the ECO destroyed
(``flow/top_eco.tcl``). The top's 1.0 GHz round does the same
(``eco/rov_top/round.tcl``).

``top_route_7`` ran the ECO again with that change (commit c23d79e). Repair and
the DRT-1231 retries were the same, and the third attempt routed clean, but the
guides stayed as they were: the global route that follows the incremental one
in the same session did not plan the destroyed nets again. 92 nets ran over 2.5
times their pins' span, up to 14.3 times, and the final report read setup
-1423.9 ps at SS with 153 slew violations. The finishing stage of the top now
reads the ECO's routed database in a session of its own, destroys the wires of
every net routed over 2.5 times its pins' span, plans every net's guides with a
full global route there, as the session that read the five nets above did, and
routes those nets again (``flow/top_reroute.tcl``, commit 867a37d). The
in-session global route of ``flow/top_eco.tcl`` stays, since removing it would
run the ECO again.
