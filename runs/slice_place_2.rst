Slice, placed
=============

The second placement of ``rov_slice`` (same RTL and constraints as the first)
is the one whose abstract the top uses for now. The die is 64.368 by
133.92 um, from the synthesized cell area with scan flops at 52%
utilization and a height of 2.1 times the width. The three SRAMs stand at
the east edge in orientation R0, and the pins of the writes, the retire link
and the register fields are on the north edge, the L2 pins on the south.

Timing is at the slow corner in the functional mode, with ideal clocks, 5%
derates and 30 ps of setup uncertainty, against 1.04167 ns::

    setup wns 0.6 ps
    setup tns 0.0 ps
    hold wns -0.4 ps
    cells 23436, cell area 3747 um2, macros 702 um2
    utilization 54.4%
    slvt 12.6% of cells

Setup repair on the global placement took 395 endpoints from -54.7 ps to
+0.96 ps, and legalization gave back 0.4 ps. The worst paths start at the
``cf_merge_enable`` pin, whose budget leaves half the period inside, and end
in the merge register (12 cells). The drain loop comes next::

        4.9     21  u_tags.elig_q[15]$_DFF_P_/QN   u_tags.elig_q[0]$_DFF_P_/D

============================ =========== ===========
                             before      after
                             repair      placement
============================ =========== ===========
setup WNS (ps)               -54.7       +0.6
TNS (ps)                     -8,842.8    0.0
============================ =========== ===========

The drain loop has 4.9 ps at 960 MHz, so it misses 1.0 GHz by about 37 ps
with the same cells. Hold, the clock tree and routing were not run.
