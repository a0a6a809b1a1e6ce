Top on the post-freeze RTL, to global route
===========================================

``rov_top`` of commit bf84969 (the RTL of e573293), built by ``make
build/rov_top/grt.odb`` on eight threads from synthesis, around the views of
``slice_route_2`` and ``ticket_route_2``. Synthesis, floorplan and placement
took 4 min, the tree stage 2.6 min and global route with its repair 3.9 min.
Four attempts before it stopped early, and each is described below.

Status counters apart from their leaf
-------------------------------------

In ``top_route_2`` the flop ``u_status.g_slice[0].u_merges.count[0]`` stood
70 um from the rest of its leaf net, with 271 ps of clock slew at TT and the
top's worst hold miss on the scan link into it. The placed database shows why.
The placer puts the status counters in the 10.4 um channels between the
slices, and this counter lies in two of them: 29 flops at x = 212 um over
y = 50 to 120 um, and ``count[0]``, ``count[8]`` and ``count[9]`` at x = 142 to
146 um. The tree builder then clustered ``count[0]`` with flops 70 um away.

We first kept the counters in an inclusive region east of the last slice and
at the band's east end, beside the register block (commits 28d8fa0 to
a3f5e5f). Placement crowded the counters' flops against the region's west
edge and stretched each writes-out counter up to 140 um along the 7 um strip,
while their logic stayed outside. The tree stage then stopped, because the
legalizer keeps cells that belong to no group out of a region, and the
counters' clock buffers belong to none::

    [ERROR DPL-0036] Detailed placement failed.

The region was withdrawn. The tree builder's leaf clusters are now held to
20 um across (``CTS_CLUSTER_DIAMETER``), so that a flop far from its fellows
gets a leaf buffer of its own.

Hold repair at the tree stage
-----------------------------

On the new RTL the tree stage's hold repair stopped at the resizer's limit of
buffers, twice::

    [INFO RSZ-0046] Found 2173 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4283 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The first attempt (e537623) had delayed 22 of the top's gate groups to its
ungated registers, the second (df47f6d) none, and both stopped the same way,
so the gate delays were not the cause. The worst hold paths ahead of repair
are the shader ports' entry registers, with their budgets' minimum of 0::

    Startpoint: sw1_addr[37] (input port clocked by clk)
    Endpoint: u_crossbar.g_port[1].u_port.g_entry[0].entry_write[181]$_DFF_P_
                              0.00  654.59 v input external delay
                                    678.22   data arrival time
                                    807.00   data required time
                                   -128.78   slack (VIOLATED)

The reference register is clocked at 654.6 ps early and the entry register at
788.4 ps late. Part of that is the common chain of delay buffers at the clock
entry (459 ps), which brought the top's registers to the ticket unit's latest
clock tree path and which OpenSTA derates both ways without crediting the
shared path to an input delay with a reference pin. The tree stage now
balances each partition through the middle of its view's earliest and latest
paths, as the ECO already did, which shortens the chain to 358 ps, and hold
repair may use up to 40% of the cells (``-max_buffer_percent 40``). It then
met its margin less 3.7 ps with 4,310 buffers.

Results
-------

========================================== ==================== ====================
                                           ``top_grt_3``        ``top_grt_4``
========================================== ==================== ====================
RTL                                        718a7e5              e573293
setup WNS at SS, end of repair             -53.6 ps             -20.4 ps, TNS -35.1 ps
worst setup endpoint                       input-entry gate ENA ``l2b1_valid`` output
hold WNS, end of repair                    +8.0 ps              +1.4 ps
overflow                                   0                    0
top cells, cell area (no taps or fill)     21,876, 3,035 um2    19,326, 2,897 um2
hold buffers at the top                    6,941                4,903
common delay chain at the clock entry      not read             358 ps (11 BUFx2)
========================================== ==================== ====================

The input-entry gates' enables and the register read path no longer appear
among the worst paths. The worst endpoints left are the L2 banks' valid
outputs, from the slices' ``l2_valid`` pins through one buffer to the port
(-20.4 and -14.7 ps), whose 550 ps output budget counts from the top's
registers' mean.

Not checked here: detailed routing, extraction and sign-off on this database.
The gate groups are balanced only in the ECO, on extracted wires.
