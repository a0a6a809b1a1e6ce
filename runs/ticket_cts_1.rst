Partition clock trees: trees under the word gates, and the hold margin
======================================================================

The first clock tree of both partitions ran from the placed databases of
``slice_place_4`` and ``ticket_place_4`` with the stock tree builder, CORNERS
slow and fast, the constraints read again over the tree, and hold repaired to a
margin of 15 ps. Both runs stopped in hold repair::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 5816 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The builder had given every clock gate a tree of its own, a root buffer and two
leaves, all BUFx24, the only buffer it chose. The ticket unit has 1,024 word
gates of 8 flops each, so it took 3,412 clock buffers of 1,492 um2, which is 29%
on top of its 5,168 um2 of placed cells, and legalization around them added 28%
to the wire length. The slice took 937.

The hold misses were mostly scan links, where a flop's QN drives the next
flop's SI directly. At the fast corner such a link keeps only a few picoseconds
when both flops see the same clock, so a margin of 15 ps asked for a buffer on
almost every link::

    endpoints under      0 ps    8 ps    15 ps
    SI pins              1,641   4,334   6,681
    D pins                  56      73     100

We tried two trees on the ticket unit's placement, timed with the constraints
over the tree and without repair:

=============================== ============ ============ ============
                                stock        buffer list  port net and
                                             BUFx4/8/12   large gates
=============================== ============ ============ ============
clock buffers                   3,412        3,623        486
clock buffer area (um2)         1,492        629          80
wire length added by the tree   28%          10%          2%
register clock arrival at SS,   362 to 388   351 to 397   387 to 436
10th to 90th percentile (ps)
hold endpoints under 8 ps (FF)  4,407        3,222        3,188
setup WNS before repair (ps)    -12.0        -4.2         -18.3
=============================== ============ ============ ============

The third tree spreads the registers' clock arrival about twice as wide as the
stock one, mostly by the delay of the word gates that now drive their flops
without a buffer, and needs no more hold buffers. The flow now builds trees only
on the clock port's net and on gated nets of more than 12 registers
(``flow/cts_pre.tcl``), from BUFx4, BUFx8 and BUFx12. A word gate drives its 8
flops itself. In the slice that leaves 51 tree nets, the core clock, the 46 tag
gates of 17 flops and 4 large gates. Hold is repaired to 8 ps, which covers the
few picoseconds by which flat timing of the top reads hold inside a partition
worse, and hold repair may use the kit's HB hold buffers.

Placement had left ``scan_en`` driving every SE pin without a buffer (9,822 pins
in the ticket unit), because case analysis holds it constant in both modes and
``repair_design`` passes over constant nets. The hook now buffers it with the
case taken off, which took 410 buffers in the ticket unit and 225 in the slice.

With these changes the tree step finished on both partitions:

=========================== ======== ========
                            slice    ticket
=========================== ======== ========
tree nets                   51       1
scan_en buffers             225      410
hold buffers                1,735    3,158
setup WNS after repair (ps) +3.4     -0.3
hold WNS after repair (ps)  +7.7     +7.5
=========================== ======== ========

These figures come from placement parasitics with clock wires estimated on M5.
The clock slew at the word gates' flops and the tree's skew were not checked at
this stage.
