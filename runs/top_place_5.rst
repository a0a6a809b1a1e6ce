Top, placed around the restructured ticket unit
===============================================

``rov_top`` of commit dd2b360, whose top RTL is that of ``top_place_4``,
around the abstracts of ``slice_place_4`` and ``ticket_place_4``. The ticket
unit is 0.432 um narrower, so the outline is 365.904 by 164.16 um with slices
every 72.576 um from x = 75.6 um.

The core reset synchronizer landed 50 um further west this time, at (127,
138) um, and its path to ``l2b3_valid`` at x = 334 um on the south edge lost
another 21 ps::

    setup wns 4.3 ps
    setup tns 0.0 ps
    hold wns -1.2 ps
    cells 13776, cell area 2245 um2, macros 41722 um2
    utilization 74.9%
    slvt 11.7% of cells

       slack  at 1 ns  depth  startpoint                          endpoint
         4.3    -37.4      7  u_core_reset.stage2$_DFF_PN0_/QN    l2b3_valid
        13.1    -28.6      7  u_core_reset.stage2$_DFF_PN0_/QN    l2b2_valid
        64.1     22.4      6  u_core_reset.stage2$_DFF_PN0_/QN    l2b1_valid
       110.2     68.6      1  l2b3_ready                          u_slice3/l2_ready
       191.9    150.2      9  u_crossbar.g_port[1].u_port.request[4]$_SDFFE_PN0P_/QN
                              u_crossbar.g_slice[0].u_output.xw_write[203]$_DFF_P_/D

    u_core_reset.stage2$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_R)    81.15
    _16540_/Y (INVx8_ASAP7_75t_L)                                153.06
    place3445/Y (BUFx6f_ASAP7_75t_L)                             344.56
    _16559_/Y (AND3x1_ASAP7_75t_R)                               413.65
    l2b3_valid (out)                                             457.39
    data required time                                           461.66

The slack of this path follows wherever the placer puts one flop among
ports on three edges, +25.3 and +4.3 ps in two runs with the same top RTL. At
1.0 GHz the paths to ``l2b3_valid`` and ``l2b2_valid`` miss by 37.4 and
28.6 ps, and they need the RTL change named in ``top_place_4``. Every path
that does not start at the synchronizer keeps at least +65 ps at 1.0 GHz.

==================== =========== ===========
                     top         top
                     place 4     place 5
==================== =========== ===========
die (um)             366.3 x     365.9 x
                     164.2       164.2
setup WNS (ps)       +25.3       +4.3
worst path at 1.0 ns -16.3       -37.4
cells placed         13,909      13,776
SLVT share           11.6%       11.7%
==================== =========== ===========

``make check-floorplan`` passes all 22 items, and ``signoff run --early``
passed (SIGNOFF PARTIAL) with the partitions' ``[[macro]]`` entries added to a
copy of the top's configuration. Hold, the clock trees and routing were not
run.
