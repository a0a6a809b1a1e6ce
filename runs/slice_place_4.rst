Slice, placed with stitched scan chains
=======================================

``rov_slice`` of commit ff5f90e, with ``PENDING_ENTRIES`` at 38 and
``cf_merge_enable`` registered at its pin. Synthesis gave 19,294 cells, 4,817
of them flops, and the outline shrank to 62.208 by 129.6 um at 51.8% before
placement. The run was repeated on commit 96fd01a, whose RTL changes only the
top, and gave the same netlist and a bit-identical placed database.

Two things changed in the flow. The constraints now hold ``scan_en`` and
``test_mode`` at 0 in func mode for the flow as well. Before, the flow left
them free, so every SE pin was a setup endpoint behind the scan port's 700 ps
budget and a net of some 4,800 pins, and the setup repair had to hold them by
hand. The SI checks of SDFH carry no condition on SE, so the shift paths are
still timed in func mode, for setup and for hold::

    u_tags.g_succ[8].pslot[5]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)   11.80   12.20    0.40 (MET)
    u_tags.g_succ[8].pslot[5]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  978.55  725.29  253.26 (MET)

The scan chains are now stitched by location right after the global placement
without pins, each running in from the north edge through one half of its
stripe and back through the other, so that the pin placer puts both ends on
that edge::

    [INFO FLW-0944] Scan chain 0: 1204 flops on clk, 1543 um from flop to flop
    [INFO FLW-0944] Scan chain 1: 1204 flops on clk, 1582 um from flop to flop
    [INFO FLW-0944] Scan chain 2: 1204 flops on clk, 1544 um from flop to flop
    [INFO FLW-0944] Scan chain 3: 1205 flops on clk, 1321 um from flop to flop

With the merge enable registered and the SE pins out of the timing-driven
placement, setup repair had nothing to do (``RSZ-0098 No setup violations
found``), where ``slice_place_3`` repaired 308 endpoints from -103.6 ps::

    setup wns 42.4 ps
    setup tns 0.0 ps
    hold wns -2.9 ps
    cells 19198, cell area 3270 um2, macros 702 um2
    utilization 52.1%
    slvt 14.4% of cells

       slack  at 1 ns  depth  startpoint                 endpoint
        42.4      0.7      5  l2_ready                   u_l2fifo.out_data[185]$_DFFE_PP_/D
       151.7    110.0     14  in_quad[1]$_DFF_P_/QN      u_tags.elig_q[7]$_DFF_P_/D

The worst path is the L2 ready input, which enables the 188 bits of the L2
FIFO's output register through a buffer of fanout 79. It keeps +0.7 ps at
1.0 GHz with the L2 budget as it is. The drain loop, from the input register
to ``elig_q``, keeps +110 ps at 1.0 GHz.

=========================== ============ ============
                            slice        slice
                            place 3      place 4
=========================== ============ ============
PENDING_ENTRIES             48           38
synthesized cells           23,159       19,294
die (um)                    67.0 x 140.4 62.2 x 129.6
endpoints repaired          308          0
setup WNS placed (ps)       +7.9         +42.4
drain loop slack (ps)       +75.4        +151.7
cells placed                23,535       19,198
utilization                 52.1%        52.1%
SLVT share                  11.2%        14.4%
scan chains                 unstitched   4 x 1,204
=========================== ============ ============

``make check-floorplan`` passes all 17 items on this database. The bad case
of the check, made from it, fails on the six items it names once the case
steps through the input buffer that placement puts on ``scan_in[2]``. As
committed, the case stops at that buffer. ``make early-rov_slice`` passed
(SIGNOFF PARTIAL). Hold repair, the clock tree and routing were not run, and
no shift simulation has flushed the chains.
