Top, placed with a core reset second stage for each port group
==============================================================

``rov_top`` of commit 6b5c30f, whose core reset synchronizer has seven second
stages: one for the logic inside the top and one each for the shader ports,
the rasterizer and ticket ports and the four L2 bank ports. The partitions are
the placed views of ``slice_place_4`` and ``ticket_place_4``, and the outline,
pins and chains are those of ``top_place_5``. Synthesis keeps the seven flops
apart::

    [INFO FLW-0913] Scan swap: 10 DFFASRHQNx1_ASAP7_75t_R left as they are

The placer put each copy between the first stage and its ports without any
help, so no placement hook was needed. Timing is at the slow corner in the
functional mode, with ideal clocks and the partitions as their Liberty views::

    setup wns 86.1 ps
    setup tns 0.0 ps
    hold wns -1.3 ps
    cells 13808, cell area 2220 um2, macros 41722 um2
    utilization 74.8%
    slvt 15.4% of cells

       slack  at 1 ns  depth  startpoint                          endpoint
        86.1     44.4      4  l2b3_ready                          u_status.write_out_seen[3]$_SDFF_PN0_/D
        87.3     45.7      1  l2b2_ready                          u_slice2/l2_ready
       145.0    103.3      3  u_core_reset.stage2[5]$_DFF_PN0_/QN l2b2_valid

The core reset paths to their ports, from a query of each second stage's worst
path at the slow corner:

=============== ============ =========== ===========
second stage    port         slack (ps)  at 1 ns
=============== ============ =========== ===========
``stage2[1]``   ``sw1_ready``  234.1       192.4
``stage2[2]``   ``td_valid``   231.9       190.2
``stage2[2]``   ``rs_ready``   279.9       238.2
``stage2[3]``   ``l2b0_valid`` 186.0       144.3
``stage2[4]``   ``l2b1_valid`` 175.1       133.5
``stage2[5]``   ``l2b2_valid`` 145.0       103.3
``stage2[6]``   ``l2b3_valid`` 175.5       133.8
=============== ============ =========== ===========

The worst of them now keeps 103 ps at 1.0 GHz, where the single second stage of
``top_place_5`` missed by 37.4 ps. The worst path of the top is now an L2 ready
input into the status block, +44.4 ps at 1.0 GHz.

==================== =========== ===========
                     top         top
                     place 5     place 6
==================== =========== ===========
setup WNS (ps)       +4.3        +86.1
worst path at 1.0 ns -37.4       +44.4
core reset at 1.0 ns -37.4       +103.3
cells placed         13,776      13,808
SLVT share           11.7%       15.4%
==================== =========== ===========

The placement took 10.5 minutes on four threads. Paths inside the partitions
are not in these figures, and ``make check-floorplan`` was not run on this
database.
