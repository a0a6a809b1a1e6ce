Top, placed on the committed RTL
================================

``rov_top`` of commit d351ef5 around the abstracts of ``slice_place_3`` and
``ticket_place_2``. The taller slice makes the outline 381.456 by 174.96 um,
2.18 times as wide as it is tall, with slices every 77.328 um from x =
72.144 um and channels of 10.368 um. Synthesis gave 12,364 cells of the
top's own. Both supply nets pass the grid check on the floorplan, with the
partitions' M6 pins reached from the M7 straps::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Timing is at the slow corner in the functional mode, with ideal clocks and
the partitions as their Liberty views::

    setup wns 14.0 ps
    setup tns 0.0 ps
    hold wns 1.6 ps
    cells 14202, cell area 2271 um2, macros 47161 um2
    utilization 75.7%
    slvt 14.5% of cells

       14.0      5  ticket_rst_n$_DFF_P_/QN     l2b3_valid
       32.4      5  ticket_rst_n$_DFF_P_/QN     l2b2_valid

Synthesis merges the five registered core resets (``slice_rst_n[3:0]`` and
``ticket_rst_n``) into one flop, because they hold the same value. That flop
gates ``l2b<j>_valid``, ``td_valid`` and ``rs_ready`` and drives every
partition's reset, so the worst path runs from it to the L2 valid at the
east end of the south edge. Keeping the five registers apart would let each
sit beside its partition.

==================== =========== ===========
                     top         top
                     place 1     place 2
==================== =========== ===========
die (um)             372.8 x     381.5 x
                     168.5       175.0
own cells, synthesis 12,609      12,364
setup WNS (ps)       +27.3       +14.0
==================== =========== ===========

Paths inside the partitions are not in these figures, and their views rest
on ideal clocks inside the partitions. Hold, the clock trees and routing
were not run.
