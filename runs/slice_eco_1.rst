Slice, timing ECO on the routed database, and its second whole sign-off run
==========================================================================

``rov_slice`` of commit 51bc851: the routed database of ``slice_route_1``
taken through the new timing ECO stage (``flow/eco.tcl``, ``make
build/rov_slice/eco.odb`` on four threads), then finishing, GDS and the three
views, one corner a session.

What the ECO did
----------------

The clock gates of the slice's words and tags drove their 7 or 8 flops
without a buffer, which gave 177 ps of clock-pin slew at TT in
``slice_route_1``. The ECO put a BUFx8 at the middle of the flops of each gate
whose flops lie 5 um or more from each other and from the gate, and a BUFx4
beside each SRAM's two clock pins, then repaired slew, setup and hold on
estimated wires, as the clock tree stage does::

    [INFO FLW-0991] before: clock-pin slew worst 286.2 ps at u_drain.g_word[32].word[1]$_DFF_P_/CLK, 1365 pins over 60 ps
    [INFO FLW-0992] 170 clock gates got a buffer under them (BUFx8_ASAP7_75t_R), 0 of them two
    [INFO FLW-0993] 3 SRAM clock nets got a buffer
    [INFO FLW-0991] clock buffers: clock-pin slew worst 68.2 ps at u_tags.g_succ[8].pslot[4]$_DFF_P_/CLK, 28 pins over 60 ps
    [INFO RSZ-0032] Inserted 371 hold buffers.
    [INFO FLW-0994] 544 cells added, 540 nets changed and 544 added

(slews of the slow corner, the worst of those loaded). Unchanged cells were
locked while the new ones were legalized, the wires of the 1,084 changed and
new nets were removed, and the global router's incremental mode gave them
guides. Buffer removal stays off in repair, since the incremental global
router stopped on it (GRT-0703) in a trial. The detailed router kept the other
wires and took 1 h 47 min, pin access included::

    iteration   0      1    2    3   4   5
    violations  2,344  411  378  19  1   0

The flow's final report, extracted: setup -4.7 ps at SS (TNS -43.9 ps), hold
+8.2 ps at SS and -3.9 ps at FF. The slow view's clock insertion delay rose
from 339 to 401 ps.

Whole sign-off run
------------------

``signoff run signoff/rov_slice.toml -j 4 --record`` ended FAIL::

    SIGNOFF FAIL rov_slice (not signed off): 23 passed; failed: ir; open: slack, clocks, electrical

``ir`` failed only because its pending row no longer matched a miss: the
drop is now 0.882% on VDD and 0.827% on VSS (at most 1%), and the row is
gone. Clock-pin slew passes at 43.9 ps at TT (0 of 4,817 pins over 60 ps).
The misses left, each a row in ``signoff/pending``::

    fail setup/func/SS: -0.000387 ns (at least 0), l2_ready to u_l2fifo.out_data[178]$_DFFE_PP_/D; 1 of 10088 endpoints miss
    fail hold/func/FF: -0.003938 ns (at least 0), u_drain.g_word[92].word[0]$_DFF_P_/QN to u_drain.g_word[52].word[0]$_DFF_P_/SI; 3 of 10088 endpoints miss
    fail port_skew/func/SS/clk: 0.054162 ns (at most 0.052084), u_tags.g_succ[8].pslot[5]$_DFF_P_/CLK at 0.2547, mean 0.3088; 1 of 449 port registers over
    fail slew/func/SS: 16 pins over; worst _23088_/B 0.3429 ns (at most 0.32)

The port-skew miss is a tag gate whose flops lie within 5 um of it: the ECO
left it without a buffer, so its flops now arrive 54 ps before the mean,
which the buffered words raised. The hold misses are scan links, and the
repair judged them on estimated wires with 8 ps to spare. The signal-slew
pins are those of ``slice_route_1``, which the ECO's repair on estimated
wires did not see. Routing, DRC, LVS, the bench, mutants (28 of 30, 19 of 20
in control), coverage, gate-level simulation, equivalence, crossings and
power (34.4 mW) pass.

Other figures of the run: cell area 3,699 um2 on a die of 8,062 um2, 190,330
um of signal wire. ``make check-scan-rov_slice`` passes on this database
(4 chains of 1,204 to 1,205 flops, 83 s in Icarus).
