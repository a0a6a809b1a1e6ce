Top with the dense supply mesh and repair over the global route
===============================================================

``rov_top`` of commit f1b1c87, built by ``make build/rov_top/grt.odb
FLOW_CORES=4`` around the views of ``slice_route_2`` and ``ticket_route_2``.
The floorplan and placement come from the first of three passes (25 min 49 s
from the floorplan), the tree and global route from the third (11 min 43 s).
Global route, run again from the same tree after the fourth pass (7 min 44 s),
gave the same figures to the picosecond. The partitions were not rebuilt. Against ``top_grt_2`` the grid and the
global-route stage changed, and nothing else: placement read the same
figures (14,140 cells, setup +108.7 ps), and the tree stage the same slack
and the same 137 hold buffers.

=================================== ================= =========================
                                    top_grt_2         top_grt_3
=================================== ================= =========================
setup WNS at SS, end of repair      -87.4 ps          -53.6 ps (7 endpoints)
hold WNS, end of repair             -72.1 ps          +8.0 ps (margin 8 ps met)
setup after the last route          not reported      -75.2 ps, TNS -556 ps
hold after the last route           not reported      +7.3 ps
overflow                            0                 0
top cells, cell area                22,015, 3,046 um2 21,891, 3,035 um2
hold buffers at the top             7,045             6,941
repair buffers: design, setup, hold 42, 19, 25        32, 10, 296
static drop, estimate               6.99%, 6.08%      1.59%, 1.76% (VDD, VSS)
=================================== ================= =========================

Supply mesh
-----------

M8 and M9 now carry 1.8 um straps every 6.48 um, VDD and VSS half a pitch
apart, in place of 1.6 um every 21.6 um. The width stays under the deck's
2.0 um (M8.W.5, M9.W.5) and under the 1.805 um from which the technology LEF
wants two cuts, and 1.44 um remain between the edges of neighbouring straps.
The cut pitches stay at 0.078 um (V6) and 0.114 um (V8). The bump array is
the same, and ``flow/rov_top/feed_points.py`` now gives each pad four points
on every strap of its net under it: 184 VDD and 168 VSS points, where there
were 72 of each. On the old grid the script still writes the committed
points exactly.

The drop is an estimate from ``make ir-estimate`` (OpenROAD's
``analyze_power_grid``) on the global-route database, not a sign-off figure.
It feeds the TOML's points at 0.7 V, gives M8 and M9 sign-off's 0.4 ohm a
square and the other layers and cuts the platform's values, draws the top's
own cells at TT with the timer's default activity (23.2 mW) and each
partition at its recorded power (34.36 mW a slice, 5.66 mW the ticket unit)
through its M6 pins, so the partitions' own grids are left out. To compare
the grids on one database, both were built again on ``top_grt_2``'s
database with the same currents::

    old grid  VDD 48.95 mV at u_slice2 (251.856, 68.397)   VSS 42.57 mV at u_slice1 (179.280, 68.013)
    new grid  VDD 11.15 mV at u_slice0 (106.704, 68.397)   VSS 12.35 mV at u_slice0 (106.704, 68.013)

For the old grid these are the nodes where ``top_route_1``'s sign-off found
its worst drop (46.7 and 41.1 mV), and the estimate is 4 to 5% above those
figures. On ``top_grt_3``'s own database the estimate is 11.1 mV (1.59%) and
12.3 mV (1.76%), so VSS keeps 0.24 points against the limit of 2%.

A flat GDS of the supply nets' M7, V7, M8, V8 and M9 shapes, taken from the
database, was checked with the full ``asap7.lydrc`` in KLayout. The new grid
gives one marker kind, V7.M8.AUX.2, once for every V7 cut (268,226), which
the old grid gives as well (79,968) because the rule expects V7 as wide as a
minimum M8 line. The old grid also breaks M8.S.8 and M9.S.8 along every VDD
and VSS pair (0.4 um between 1.6 um straps); ``top_route_1``'s DRC did not
report that, and why was not looked into.

Repair over the global route
----------------------------

``flow/top_grt_post.tcl`` reads ``constraints/rov_top.sdc`` again after the
stage's own estimate, so the reference register is chosen over the global
route, and then runs the stock stage's repair, which
``SKIP_INCREMENTAL_REPAIR`` turns off. It writes the guides again, since the
stage writes them ahead of the hook, and reports slack at the end. Setup at
the end of repair improved by 34 ps, and hold repair, which stopped at
-72.1 ps on a scan link of ``u_status`` before, met its margin with 296
buffers. The worst setup after the last route::

    u_crossbar.g_port[3].u_port.g_entry[1].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1455.6 1530.8  -75.2 (VIOLATED)
    u_slice3/l2_ready (rov_slice)        1345.8 1399.4  -53.6 (VIOLATED)
    u_crossbar.g_port[2].u_port.g_entry[0].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1465.5 1510.4  -44.9 (VIOLATED)

The legalization and incremental route after repair cost 22 ps here. In the
first pass the same step took setup from -61.0 to -139.7 ps through one
124 um net of the crossbar (205 ps of wire after a BUFx3), so this number
moves by tens of picoseconds between passes.

A global route made afresh in a separate session (pin access, the same layer
adjustments, the SDC that each stage wrote) on both databases does not
confirm the gain:

=============================== ===================== =====================
                                top_grt_2             top_grt_3
=============================== ===================== =====================
setup at SS, failing, TNS       -75.7 ps, 17, -630 ps -88.7 ps, 57, -1046 ps
hold at FF, failing, TNS        -82.8 ps, 7, -175 ps  -54.1 ps, 203, -4332 ps
``sw2_valid`` to its gate's ENA -70.7 ps              -27.2 ps
=============================== ===================== =====================

On that route the hold misses of ``top_grt_3`` are the root gates' enable
registers (``u_ticket_gate.hold``, ``g_slice_gate[1].u_gate.hold``) and the
crossbar's age matrix, which the stage's own route had met. Which route the
extracted layout follows is for the detailed route to show.

What limits it
--------------

The input-entry gates' enables are still the worst paths. Their trunk from
the port still carries hold buffers ahead of its first branch: four on
``sw2_valid`` (``hold6970`` and ``hold9071`` from the tree stage, two from
global route), where ``top_grt_2`` had five. The first two passes tried to
keep them off with a setup margin on hold repair: 50 ps at the tree stage,
then 100 ps there and 40 ps at global route (the second pass ran from the
tree, 18 min 32 s). ``hold6970`` was inserted in both, and hold repair then
stopped short (-62.5 and -67.1 ps, TNS -945 ps in the second). Setup at the
end of repair (-61.0 and -45.6 ps, against -53.6 ps without margins) moved
less than the passes scatter after the last route (-139.7, -48.8 and
-75.2 ps), so the margins were dropped.

A fourth pass, from global route, was to take the hold buffers off every
enable path that missed setup and keep those nets from repair. It did not
get through: OpenROAD's ``remove_buffers`` removed every buffer of the
design whatever instances it was given (28,829 to 18,353 instances in a
trial session), taking them out through odb left the parasitics
inconsistent for ``repair_timing`` (EST-0104), and ``repair_timing`` stopped
with ODB-0372 on a net set dont_touch rather than going around it. On
placement wires, with the buffers taken out through odb, ``sw2_valid``'s
enable path read +90 ps; what that costs in hold was not measured. A shallower gated subtree under these gates, or hold delay placed
on the register branches by ``insert_buffer -load_pins``, has not been
tried.

The ``l2b3_ready`` pin into ``u_slice3`` (-53.6 ps) is as in ``top_grt_2``.
The status read path into the register block met setup here (+4.2 ps) and
missed by 69.3 and 15.2 ps in the other two passes.

Not checked: detailed routing, extraction and any sign-off check on this
database, the drop with sign-off's workload, the partitions' own drop under
the new mesh, the DRC deck on a streamed GDS of the whole top, and current
density in the new straps and cuts.
