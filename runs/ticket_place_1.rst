Ticket unit, placed
===================

``rov_ticket`` was placed on the RTL and constraints of the working tree
ahead of commit 722bf89. The die is 59.184 by 159.84 um: its height is the
top's core height less the strips above and below, and its width follows
from the synthesized area with scan flops at 58%. The rasterizer and
dispatch pins are on the west edge, the retire links, register fields,
clock, reset and test pins on the east edge beside the top's band.

::

    setup wns -27.5 ps
    setup tns -1289.4 ps
    hold wns -0.2 ps
    cells 27087, cell area 5389 um2, macros 0 um2
    utilization 60.0%
    slvt 9.6% of cells

Setup repair on the global placement brought 82 endpoints from -157.4 ps to
+0.1 ps, and legalization at 60% gave back 27.6 ps. Every failing path
starts at the S1 stamp register and ends in the input queue of stamps, with
about 21 cells: the S1 lookup reads the issue and drain counters of four
banks through a 128-way multiplexer, forms the verdict and stalls, and the
stall shifts the queue in the same cycle::

      -27.5     21  s1_y[1]$_DFFE_PP_/QN    u_stamp.entry[1][9]$_DFFE_PP_/D
      -23.6     20  s1_y[1]$_DFFE_PP_/QN    u_stamp.entry[0][0]$_DFFE_PP_/D

========================== ============ ============ ==============
                           before       after        after
                           repair       repair       legalization
========================== ============ ============ ==============
setup WNS (ps)             -157.4       +0.1         -27.5
TNS (ps)                   -11,757.8    0.0          -1,289.4
========================== ============ ============ ==============

The miss is 2.6% of the period, inside the 5% aimed at for placement, but
the path is an RTL matter: the verdict reaches the queue's shift enable in
the cycle of the lookup. Hold, the clock tree and routing were not run.
