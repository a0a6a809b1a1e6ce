Top, placed with the readies and valids cut at reset
====================================================

``rov_top`` of commit f23f406, which ANDs the top's readies and valids with the
synchronized core reset ``core_rst_n`` itself, so that they fall on the edge
that asserts the reset. The partitions and their abstracts are those of
``slice_place_4`` and ``ticket_place_3``, placed again with bit-identical
databases. Synthesis gave 12,243 cells, and the outline, the reset flops and
the chains are as in ``top_place_3``.

The new gating puts the core reset synchronizer in front of every such port.
It stands at the middle of the band, near ``rst_n``, at (177, 136) um, and
``l2b3_valid`` leaves the south edge under slice 3 at x = 335 um. The path
crosses about 290 um of the die through three buffers::

    setup wns 25.3 ps
    setup tns 0.0 ps
    hold wns -1.1 ps
    cells 13909, cell area 2248 um2, macros 41789 um2
    utilization 74.9%
    slvt 11.6% of cells

       slack  at 1 ns  depth  startpoint                          endpoint
        25.3    -16.3      7  u_core_reset.stage2$_DFF_PN0_/QN    l2b3_valid
        42.5      0.8      7  u_core_reset.stage2$_DFF_PN0_/QN    l2b0_valid
        46.1      4.4      7  u_core_reset.stage2$_DFF_PN0_/QN    l2b2_valid
        68.5     26.9      7  u_core_reset.stage2$_DFF_PN0_/QN    td_valid
       110.1     68.4      1  l2b0_ready                          u_slice0/l2_ready
       175.2    133.5      9  u_crossbar.g_port[1].u_port.request[0]$_SDFFE_PN0P_/QN
                              u_crossbar.g_slice[0].u_output.xw_write[19]$_DFF_P_/D

::

    u_core_reset.stage2$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_R)    80.82
    _16539_/Y (AO21x2_ASAP7_75t_L)                                126.75
    _16540_/Y (INVx8_ASAP7_75t_L)                                 140.95
    place3606/Y (BUFx24_ASAP7_75t_L)                              171.41
    place3605/Y (BUFx6f_ASAP7_75t_L)                              257.84
    place3604/Y (BUFx6f_ASAP7_75t_L)                              317.27
    _16559_/Y (AND3x1_ASAP7_75t_R)                                383.36
    output1720/Y (BUFx2_ASAP7_75t_L)                              435.38
    l2b3_valid (out)                                              436.32
    data required time                                            461.66

The path meets 960 MHz by 25.3 ps and misses 1.0 GHz by 16.3 ps. One flop
cannot stand near the north, west and south edges at once, so this is for the
RTL, for example with a copy of the synchronizer's last stage beside each group
of ports, each cleared by ``rst_n`` like the first.

==================== =========== ===========
                     top         top
                     place 3     place 4
==================== =========== ===========
own cells, synthesis 12,411      12,243
setup WNS (ps)       +109.6      +25.3
worst path at 1.0 ns +68.0       -16.3
cells placed         14,040      13,909
SLVT share           12.6%       11.6%
==================== =========== ===========

``make check-floorplan`` passes all 22 items. ``signoff run --early`` passed
(SIGNOFF PARTIAL) on this database and on the netlist, with ``[[macro]]``
entries for the two partitions added to a copy of the top's configuration;
without them it stops on the partitions' masters. Hold, the clock trees and
routing were not run.
