Top, placed with the partition resets apart
===========================================

``rov_top`` of commit ff5f90e around the abstracts of ``slice_place_4`` and
``ticket_place_3``. The smaller slice makes the outline 366.336 by 164.16 um,
2.23 times as wide as it is tall, with slices every 72.576 um from x =
76.032 um and channels of 10.368 um.

In ``top_place_2`` synthesis had merged ``slice_rst_n[3:0]`` and
``ticket_rst_n`` into one flop, whose path to ``l2b3_valid`` was the worst. A
keep attribute alone did not stop it: it kept the ticket unit's flop apart, but
``wreduce`` still folded the four equal bits of the slices' register into one.
The synthesis hook now maps the five flops to single bits before it sets the
attribute, and synthesis keeps all five. Before the first global placement each
is put on the nearest row site beside its partition's ``rst_n`` pin and held
there until the legalizer takes it::

    [INFO FLW-0951] slice_rst_n\[0\]$_DFF_P_ placed 0.7 um from u_slice0/rst_n
    [INFO FLW-0951] ticket_rst_n$_DFF_P_ placed 1.7 um from u_ticket/rst_n

The top's own chains are stitched like the partitions', three on ``clk`` and
the register block's 45 flops on ``aclk``::

    [INFO FLW-0944] Scan chain 0: 1050 flops on clk, 1844 um from flop to flop
    [INFO FLW-0944] Scan chain 3: 45 flops on aclk, 105 um from flop to flop

Timing is at the slow corner in the functional mode, with ideal clocks and
the partitions as their Liberty views::

    setup wns 109.6 ps
    setup tns 0.0 ps
    hold wns -1.2 ps
    cells 14040, cell area 2278 um2, macros 41789 um2
    utilization 74.9%
    slvt 12.6% of cells

       slack  at 1 ns  depth  startpoint                     endpoint
       109.6     68.0      1  l2b0_ready                     u_slice0/l2_ready
       180.0    138.3      4  slice_rst_n[1]$_DFF_P_/QN      l2b1_valid
       182.4    140.7     10  u_crossbar.g_row[2].g_column[7].g_pair.first_older$_SDFFE_PP1P_/QN
                              u_crossbar.g_slice[0].u_output.xw_write[94]$_DFF_P_/D

The reset paths to the L2 valids now have 180 ps. The worst path is an L2
ready port straight into its slice: the top's 550 ps budget, the port buffer,
and the slice's own path from its pin, which was built against 625 ps
outside.

==================== =========== ===========
                     top         top
                     place 2     place 3
==================== =========== ===========
die (um)             381.5 x     366.3 x
                     175.0       164.2
own cells, synthesis 12,364      12,411
reset flops          1           5
setup WNS (ps)       +14.0       +109.6
reset path slack     +14.0       +180.0
cells placed         14,202      14,040
==================== =========== ===========

``make check-floorplan`` passes all 22 items on this database. Paths inside
the partitions are not in these figures, and their views rest on ideal clocks
inside the partitions. Hold, the clock trees and routing were not run.
