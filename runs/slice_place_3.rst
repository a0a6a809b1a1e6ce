Slice, placed on the committed RTL
==================================

``rov_slice`` of commit d351ef5, with ``PENDING_ENTRIES`` at 48, through the
same flow as ``slice_place_2``. Synthesis gave 23,159 cells, and the
outline grew to 66.96 by 140.4 um at 51.1% before placement. Timing is at the
slow corner in the functional mode, with ideal clocks::

    setup wns 7.9 ps
    setup tns 0.0 ps
    hold wns -0.3 ps
    cells 23535, cell area 3950 um2, macros 702 um2
    utilization 52.1%
    slvt 11.2% of cells

Setup repair on the global placement took 308 endpoints from -103.6 ps, the
worst at the L2 FIFO's count, to +2.1 ps. The worst paths after placement
all start at ``cf_merge_enable`` and cross 11 to 12 cells into the merge
register and the L2 FIFO's count. The pin has half the period outside, and
no register behind it inside. The drain loop now has 75.4 ps (14 cells, from
the input register's quad to ``elig_q``), where the previous RTL had 4.9 ps
over 21 cells::

        7.9     12  cf_merge_enable     u_merge.held_data[67]$_DFFE_PN_/D
       13.6     11  cf_merge_enable     u_l2fifo.count[0]$_SDFF_PN0_/D
       75.4     14  in_quad[4]$_DFF_P_/QN     u_tags.elig_q[41]$_DFF_P_/D

=========================== ============ ============
                            slice        slice
                            place 2      place 3
=========================== ============ ============
synthesized cells           21,895       23,159
die (um)                    64.4 x 133.9 67.0 x 140.4
setup WNS before repair     -54.7        -103.6
setup WNS placed (ps)       +0.6         +7.9
drain loop slack (ps)       +4.9         +75.4
cells placed                23,436       23,535
utilization                 54.4%        52.1%
=========================== ============ ============

Hold, the clock tree and routing were not run.
