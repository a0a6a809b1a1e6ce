Top, first clock tree and global route
======================================

``rov_top`` of commit 6b5c30f from the placement of ``top_place_6``, with
trial views of both partitions. The placed views have no clock tree, so their
``clk`` pins carry the whole clock net (1,480 fF on the slice, 2,385 fF on the
ticket unit) and a root gate into them gave 10 to 16 ns at the pin. For this
run each partition's placed database got a tree without repair, and its three
views were written from that, one corner a session. They give the partitions'
insertion delay as:

=========== ============ ============ ============
partition   slow (ps)    fast (ps)    clk pin (fF)
=========== ============ ============ ============
slice       353.6        190.3        13.5
ticket unit 488.3        255.8        16.7
=========== ============ ============ ============

Clock tree
----------

The stock tree builder read those delays and balanced the top against them
branch by branch. It put 102 delay buffers into the branches of the 34 load
gates and the free registers, the registers' mean arrival came to 758.5 ps at
the slow corner, and hold repair then stopped::

    [INFO RSZ-0032] Inserted 4307 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

with -74.6 ps left on scan links. The root gates now leave the clock net
while the tree is built (``flow/top_cts_pre.tcl``). Afterwards a buffer at the
clock entry feeds a buffer beside each root gate, and the hook balances by
hand at the slow corner. Each partition's registers are reached at its pin's
late arrival plus its view's insertion delay, and the latest of those and the
top's own registers sets the target. The top's tree gets one delay chain
ahead of its root, and each earlier partition a short chain at its root gate::

    [INFO FLW-0987] top registers: 15 delay buffers for 491.3 ps
    [INFO FLW-0988] u_slice0: 6 delay buffers for 157.3 ps
    [INFO FLW-0988] u_ticket: 0 delay buffers for 0.0 ps
    [INFO FLW-0983] aclk: 19 delay buffers for 523.0 ps

The register block's ``aclk`` tree is brought to ``clk``'s mean arrival in
the same way, since paths between the two clocks are timed as synchronous and
lost 315 ps of setup without it. From ``top_clock.rpt`` (late arrivals):

=========== ========= ========= ========= =========
            gate      pin       view      pin and
            (ps)      (ps)      (ps)      view (ps)
=========== ========= ========= ========= =========
u_slice0    320.8     439.5     353.6     793.1
u_slice3    337.0     450.8     353.6     804.4
u_ticket    170.5     305.9     488.3     794.2
=========== ========= ========= ========= =========

The top's own registers arrive at 778.6 ps on average at the slow corner
(403.8 ps at the fast corner, against 421.6 to 438.5 ps for the partitions),
and the means of the 34 gated groups and the free registers lie between 750
and 807 ps. Repair then left 495 hold buffers and three output ports short::

    final |  43 resized | WNS -29.086 | l2b2_valid

The L2 valid outputs start inside a slice, whose flops are clocked about 70 ps
after the mean of early and late arrival that the port budgets count from.

Root gate enables
-----------------

========= ================== =================
gate      setup, slow (ps)   hold, fast (ps)
========= ================== =================
slices    182.2 to 285.6     238.5 to 284.2
ticket    36.4               359.3
========= ================== =================

The ticket unit's gate is clocked about 600 ps ahead of its enable flop,
which sits on a balanced leaf, because the view's insertion delay is 488 ps.
At 1.0 GHz this enable would miss by about 5 ps.

Global route
------------

The crossbar at the centre of the band overflows the horizontal layers. The
platform reduces every layer by 25%, and with M4 to M7 at 10% instead
(``flow/top_grt_pre.tcl``) the total overflow fell but stopped falling:

==================== ============= =============
iteration            0.25 on M2-M7 M4-M7 at 0.10
==================== ============= =============
5                    8,363         1,191
10                                 805
15                                 889
==================== ============= =============

Nine tenths of it lies between x = 180 and 240 um and y = 120 and 160 um,
where the four slices' output multiplexers read the eight input entries. The
run was stopped there, and detailed routing was not started. A run placed at
a density of 0.40 instead of 0.55 is under way. Clock nets held to M5 and up
left M6 as the only horizontal clock layer in the band and detoured over the
slices, so the clocks keep the platform's M4 to M7.
