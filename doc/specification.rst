Specification
=============

The rasterizer-ordered write interlock sits between the GPU's four shader
clusters and its four L2 banks. Fragment shaders that use rasterizer-ordered
views finish out of order, and the interlock holds their writes until every
older primitive's write to the same pixel quad has gone, so that L2 sees them in
primitive order for each quad. The rasterizer hands us each 4x4-pixel stamp in
primitive order, the ticket unit gives each of its four quads a ticket, and the
shaders return the ticket with every write. The ports, registers and ordering
rules are in the interface document, and this one describes how the block
meets them.

The block is built on ASAP7. It is signed off at 960 MHz and then taken to
1.0 GHz by timing ECO on the routed databases, so every pipeline decision
below is judged against a 1.0 ns period.

Hierarchy
---------

========= ============== ========================== ==========================================
level     module         instances                  contains
========= ============== ========================== ==========================================
top       ``rov_top``    1                          crossbar, register block, root clock
                                                    gates and wake logic, reset
                                                    synchronizers, retire and credit stages,
                                                    event counters
partition ``rov_ticket`` ``u_ticket``               stamp input, four ticket banks, ticket
                                                    return
partition ``rov_slice``  ``u_slice0`` to            input stage, tag table, drain counters,
                         ``u_slice3``               three payload SRAMs, drain loop, merge,
                                                    L2 output
========= ============== ========================== ==========================================

The planned sizes are 19,000 cells for a slice, 22,000 for the ticket unit and
9,000 of the top's own, about 50,000 unique and 107,000 placed cells, with 12
SRAMs. Each partition is hardened once. The slice is placed four times in the
same orientation, so the top sees one pin order.

The slice's sizing parameter is ``PENDING_ENTRIES``, the reordering bound of
the interface, planned at 48 and allowed from 32 to 64. A slice holds
``SLICE_SLOTS = PENDING_ENTRIES + SLOT_MARGIN`` writes, which must fit the
SRAM's 64 words, so with ``SLOT_MARGIN`` at 8 the largest value is 56. The
first synthesis of the slice, at the slow corner with the flow's settings, gave
these counts of standard cells:

=================== ======= ======= ======= ======= ======= ======= =======
``PENDING_ENTRIES`` 32      36      37      38      40      48      56
=================== ======= ======= ======= ======= ======= ======= =======
cells               17,167  18,841  19,154  19,070  20,116  23,159  29,150
=================== ======= ======= ======= ======= ======= ======= =======

``PENDING_ENTRIES`` is therefore 38, which brings the slice nearest the
estimate of 19,000 cells, and ``SLICE_SLOTS`` is 46. The value is the default
in ``rov_pkg``, because the top instantiates the partitions without
overrides. The ticket unit came to 26,206 cells against 22,000 and the top's
own logic to 12,364 against 9,000, before the scan swap and placement.

Tickets and quads
-----------------

A tile is 32x32 pixels and two tiles are in flight, told apart by the slot
bit. A stamp at position (x, y) inside its tile covers 2x2 quads, and the quad
position ``p = {qy, qx}`` picks both the ticket bank and the slice. Every stamp
therefore sends exactly one quad to each bank. A bank or a slice names a quad
by ``{slot, y, x}``, which gives 128 quads.

Tickets are 8 bits and wrap. Each bank keeps an issue counter for each of its
128 quads and a copy of the slice's drain counter, which the slice's retire
events advance. Outstanding tickets are the difference of the two, and a stamp
waits while a quad that it covers has 255, so the slice's equality test
between a write's ticket and its quad's drain counter never aliases.

A slot is reused only after it has drained. The rasterizer marks the first
stamp of each tile in a slot with ``rs_start``, and the ticket unit holds that
stamp until the slot has no ticket outstanding. At that point every issue
counter of the slot equals its drain copy, so the new tile starts from the old
counts without clearing anything. Without the rule, a tile that returns in the
other slot would use a second set of counters, and its new writes could reach
L2 before its old ones.

Ticket unit
-----------

The stamp is registered at the west edge (S0) in a two-entry queue that also
keeps its quad decoded. Every bank reads the issue counter and the drain copy
of the quad at the head of the queue into S1, and takes a counter that S2
writes in the same cycle from S2 instead. In S1 each bank compares the ticket
to give (again from S2 when S2 writes the same quad) with its drain copy minus
one, and the four full flags, the ``rs_start`` rule and the room in the
``td_`` queue form the verdict that S2 registers as take or retry. In S2 each
covered bank of a taken stamp writes its incremented issue counter, and the
tickets go to the three-entry ``td_`` queue.

The quads of S1 and S2 are compared a cycle ahead, so the only single-cycle
loop is take and retry through the bypass mux, an 8-bit equality and the
cross-bank combine. A stamp that fails stays in S2 and is checked again from
per-bank full flags, which a drain write to its quad clears, while S0 and S1
hold and their drain values follow every drain write. Back-to-back stamps on
one quad therefore run at one per cycle. After placement at the slow corner the
loop has 321 ps of slack at 1.0 ns, where the first version, which read and
compared in one step, had -33 ps.

Each counter word has its own clock gate, which opens for a write to that word
and during reset. A bank's words share one write-data bus, so the reset clears
them through that bus rather than through a gate on every flop.

Each bank takes one retire event per cycle from its slice, on a valid/ready
link through the top's retire stage. The quad is decoded at the pin register,
and the drain copy is incremented in the following write cycle. The unit
also keeps the outstanding count of each slot (up to 256 quads x 255, 16 bits). It
reports ``idle`` only when both counts are zero and no stamp or ticket is held
in S0 to S2 or the skid buffer, so it keeps its clock while any ordered work is
in flight.

``rs_ready`` and ``td_valid`` come from registers.

Interlock slice
---------------

Input and slots
^^^^^^^^^^^^^^^

A write enters through a register at the slice's north edge. The top sends a
write only when it holds a credit for the slice, so the slice always has a free
slot for it and needs no ready. A free slot is taken from a bitmap, and the slot
number is also the SRAM word address. The payload goes to the three
``fakeregfile_64x64`` macros behind the ``rov_sram_64x64`` wrapper:
``data[63:0]``, ``data[127:64]``, and ``{4'b0, be, addr}``. Release tokens take
a slot but write no payload.

Each slot is free, waiting in the tag table, or held after its retire until its
payload has been read. A slot goes back to the bitmap, and a credit goes back to
the top on ``xw_credit``, only after its read, so no word is written and read in
the same cycle.

Tag table
^^^^^^^^^

For each slot the table holds valid, quad, ticket, ``last``, ``release`` and
eligible, and an age matrix orders the slots by arrival. A write is eligible on
insertion when its ticket equals its quad's drain counter, or when a retire in
the same cycle advances that counter to its ticket.

Drain loop
^^^^^^^^^^

The drain loop closes in one cycle. It picks the oldest eligible slot, retires
it, and when that write is ``last`` or a release it advances the quad's drain
counter and sets eligible on every slot of the same quad whose ticket is one
higher. Writes to one quad from overlapping primitives therefore drain at one
per cycle. The pick stops while the L2 output or the retire link could not take
what it would start.

Muxing the picked slot's quad and ticket out of every slot and comparing them
in every slot took about 1.2 ns at 56 slots, so the successor search happens at insert
instead. A new write looks for the slot that holds the ending write of its
quad's previous ticket and records that slot's index. A new ending write
records its own index in the slots that already wait for it. Inside the loop
the one-hot pick is only encoded to six bits and compared with each slot's
stored index. The ticket-plus-one tests use a carry-free equality, so the loop
has no adder. Two ending writes for one ticket are a fault of the sender, with
undefined effect.

The drain counter is written one edge after the retire, and the insert reads it
through a bypass for that edge.

Payload read and merge
^^^^^^^^^^^^^^^^^^^^^^

The payload read and the merge are pipelined behind the loop. The merge
register holds one L2 write. A retired write of the same quad and line merges
into it by byte enable, with the newer bytes winning, up to four writes. Any
other write, a release, a cycle in which no payload reaches the merge register,
or a fourth write sends the register to the L2 output FIFO; a held write of four
leaves on the next edge. The pick stops unless the FIFO's registered free
count exceeds the number of writes already committed behind the pick (at most
three), and the FIFO has five entries; four lose full rate. A release token
takes the same pick, read and slot-free timing as a write, so its credit also
returns at edge 5.

Each retire of a ``last`` write or a release token is queued one edge after the
retire in a three-entry FIFO and sent on ``rt_`` to the ticket bank. The pick
stops unless the FIFO has room for the event in the retire register and one
more. The ticket unit's guard and ``rs_start`` test use its drain copy, which
lags the slice's retire by a few cycles and so only errs on the side of
waiting.

Overflow
^^^^^^^^

When every slot holds a waiting write and none of them is eligible, nothing can
retire and no credit can return. The slice then sets a sticky
``order_overflow`` bit, which only a core reset clears.

Top
---

Crossbar
^^^^^^^^

Each ``sw<k>_`` port has a two-entry input stage at the centre of the north
edge, and ``sw<k>_ready`` comes from a register. The four ports' eight entries
carry an age matrix in the order in which they were taken, writes taken in one
cycle in port order. Each slice has an arbiter that grants, once per cycle, the
oldest entry aimed at that slice, when the top holds a credit for it. A granted
entry is muxed into the slice's output register, which is placed above the
slice's north pins.

Granting the oldest entry per slice, rather than the head of each port, has two
effects. A slice takes its writes in exactly the order in which the ``sw`` ports
took them, so the reordering bound that shader dispatch keeps at the ports is
the bound that the slice sees, and a stalled L2 bank cannot let other ports'
writes overtake an older one without limit. And a port's second entry can go to
another slice while its first waits, so one busy slice does not stall the other
slices' traffic in that port.

Each entry's payload (205 bits) sits behind a clock gate of its own. The
gate of the entry that would take the port's next write opens on registered
state alone: entry 0's while ``sw<k>_ready`` is high and entry 0 is empty,
entry 1's while ``sw<k>_ready`` is high and entry 0 holds a write. So
``sw<k>_valid`` reaches only the entries' ungated request registers, the ready
register and the age matrix. A registered ``sw<k>_ready`` is high only when at
most one entry holds a write, so the gate that opens always belongs to a free
entry. An entry that loads while ``sw<k>_valid`` is low keeps a zero request,
no arbiter grants it, and the output mux passes nothing of it. When the gates
followed the port's accept instead, the enable reached them through the
port's budget of 450 ps after the mean clock arrival, and the gates' clock,
about 230 ps ahead of the mean, left them up to 79.8 ps short of setup, with
hold buffers for the entries on the port's trunk (record ``top_route_2``).

The price is clocking while idle. A ready port clocks one entry's 205
payload flops on every edge, whether a write comes or not, so four idle ports
clock 820 flops that a gate on the accept would hold. Under traffic those
entries load on most edges anyway. A shader cluster that changes its payload
while ``sw<k>_valid`` is low also toggles those flops' data. The idle figure
is measured with each port's payload held at its last write.

The arbiters, the input stages and the credit counters sit together at the
centre of the band, beside the ``sw`` pins. The request and grant loop is
therefore short, and no grant waits for a signal from a distant slice. Each
slice returns one credit per freed slot on ``xw_credit``, through a register
stage at the top, and the top starts with ``SLICE_SLOTS`` credits per slice.

Retire stage
^^^^^^^^^^^^

The top registers each slice's retire link on its way west to the ticket unit,
in a stage with its own valid/ready handshake and a skid entry. A retire moves
on an edge only if that edge reaches the partition on its side, so the stage
reads both root gates' enables, from copies of their registers that stand
beside it (see `Root clock gates`_).

The stage's main register sits behind a clock gate that opens while the stage
holds a retire and the ticket unit is ready for it, or while the stage is empty
and the slice offers one. Both are supersets of the register's load, since a
register that is empty after the edge may take any value, and neither needs the
slice's enable or the skid entry. The enable is therefore a mux and an AND
behind registers. When it was the load itself, the enable of
``g_retire[3]``'s gate came from the slice's root-gate enable through about
eight cells and two long nets, and missed setup against the gate's early
clock by 74.2 ps (record ``top_route_2``). The gate opens only while a
slice retires, so it costs nothing while idle.

Root clock gates
^^^^^^^^^^^^^^^^

One root gate serves each slice and one the ticket unit. They sit at the centre
of the band beside the clock entry. A slice's gate opens when the slice is busy
(its ``idle`` output is low), when a write for it is in the crossbar's input
stage or output register, while the core reset is asserted, or when its
``force_on`` bit is set. The ticket unit's gate opens on its own ``idle`` being
low, on ``rs_valid``, on a retire in the top's retire stage, during reset, or on
``force_on``. Every gate stays open for four cycles after its last wake term,
which covers the round trip of ``idle`` through the partition's and the top's
registers.

The enable is registered in a flop beside the gate, clocked from a balanced
leaf like every other top register, and reset to open. Each retire stage has
copies of its own slice's enable register and of the ticket unit's, loaded
from the same wake terms and reset alike, so all copies hold the same value on
every edge. They stand beside the stage's gates, and synthesis is told to keep
them apart from the registers beside the root gates. Each partition's
registered ready outputs (``rs_ready`` and ``rt<j>_ready`` of the ticket unit)
are ANDed with that partition's registered enable, so no transfer completes on
an edge that the gate holds back. A write for a cold slice wakes it from the
crossbar's input stage, two edges before the slice's input register needs its
clock, so a cold slice costs no cycle.

Gating relies on each partition keeping its outputs quiet while it reports
idle. A slice's ``idle`` falls within three of its own edges after it takes a
write, and while it is high ``xw_credit``, ``st_merge``, ``rt_valid`` and
``l2_valid`` are low. While the ticket unit reports idle, ``td_valid`` is low.
A stopped partition holds its outputs, so the top counts a ``xw_credit`` or
``st_merge`` pulse only in a cycle that follows an edge that reached the slice.
The top also ANDs ``rs_ready``, ``td_valid`` and ``l2b<j>_valid`` with the
partition's registered core reset, because a partition sees the reset two
registers after the top does.

The top's own output registers, counters and the retire stages' skid entries
are gated by their load enables, and the input stages and the retire stages'
main registers by the registered supersets described above.

Register block
^^^^^^^^^^^^^^

The AXI4-Lite register block runs on ``aclk`` and is the only ``aclk`` logic.
Its paths to and from ``clk`` logic are timed as synchronous, since ``aclk`` is
``clk`` divided by two from the same source. ``CONTROL`` lives there. Status
and event counters are ``clk`` registers at the top, which the block reads.

The read address is decoded into one select bit for each register that reads
something other than zero (23 with the unmapped flag), and the selects are
registered on every edge that sees ``axi_arvalid`` high and ``axi_arready``
low, which includes the edge that raises ``axi_arready``. AXI keeps the
address steady from then to the handshake, so on the handshake edge the
selects hold the request's decode, and the read data, registered on that edge
as before, is an AND-OR of registers. The read latency and the order of a read
against a write in the same cycle are unchanged. The port used to be decoded
straight into the read mux, and the read paths from ``axi_araddr`` and from
the status counters into ``axi_rdata`` missed setup by up to 60.9 ps (record
``top_route_2``). The counters' path crosses from ``clk`` to ``aclk`` and is
timed at one ``clk`` period, so it keeps the AND-OR alone. The select
register's gate opens only while a read waits, so it costs nothing while idle.

Clocks, resets and modes
------------------------

========== ========== ======================= ============== ===================================
clock      port       base period             ECO period     notes
========== ========== ======================= ============== ===================================
``clk``    ``clk``    1.04167 ns (960 MHz)    1.000 ns       core, every partition
``aclk``   ``aclk``   2.08333 ns              2.000 ns       register block, half of ``clk``
========== ========== ======================= ============== ===================================

There are two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0. In
``shift`` both are 1, and ``clk`` and ``aclk`` both run at 10 ns. Scan is full
scan with mux-D flops (``SDFH``), which have no asynchronous reset, so every
functional flop that needs a reset uses a synchronous one. Every clock gate is
``rov_clock_gate``, a wrapper around ``ICGx1`` whose test enable is
``scan_en``. No chain mixes ``clk`` and ``aclk``, no chain ends on a
synchronizer, and chains are at most about 1,250 flops long: four in a slice,
eight in the ticket unit and four of the top's own.

In layout, each clock gate without a tree of its own stands at the middle of
its registers, where placement had put it by its enable logic up to 48 um
away, and the scan chains are stitched in clock-gate order, so that most scan
links join two flops of one gate and need no hold buffer. The ticket unit's
word gates stay ``ICGx1`` and drive their 8 flops through a BUFx8 at that
middle, or a BUFx4 where the flops lie within 30 um, since an ICGx5 driving
them directly left too little clock slew margin where they lie 40 um apart.
In the slice the word and tag gates, of 7 to 17 flops, become ``ICGx5`` and
drive their flops directly, and each FIFO entry gate of 188 flops gets a tree
of its own, whose clock pin is taken up the clock tree by as many levels as
make up for that tree. The tree builder balances the gates' clock pins against
the ungated registers, the register tree's delay buffers then bring the gated
and ungated registers together, and delay buffers at the clock pin bring the
mean register clock arrival at the slow corner to the partition's insertion
delay of the clock plan. The timing ECO on the routed database gives each
SRAM's two clock pins a buffer of their own. At the top the root gates
become ``ICGx4``, which drive a partition's 14 fF clock pin, and each
partition is balanced against the top's registers through the middle of its
view's earliest and latest clock tree paths, which stands for the mean arrival
at its registers that its port budgets count from.

``rst_n`` and ``aresetn`` each pass a two-flop synchronizer in ``rov_top``
(``rov_reset_sync``), asserted at once and released on the clock, and in
``test_mode`` the synchronized reset follows the port. The partitions receive
the synchronized core reset through a register at the top, and register it
again at their own pin.

The core reset's synchronizer has one second stage, which loads a third stage
of seven copies. One copy serves the logic inside the top, and the others each
stand beside a group of ports that the reset gates at once: the shader
ports, the rasterizer and ticket ports, and each of the four L2 bank ports.
With a single register there, the path from it to the farthest L2 bank valid
crossed the die and missed 1.0 ns by 37 ps at placement. The copies form a
stage of their own because a synchronizer's first stage must feed one flop
and nothing else: with seven second stages loaded from the first, the
sign-off crossing check failed the routed top (record ``top_route_1``), and
seven separate synchronizers could release their groups on different edges.
All seven copies release on the same edge. Synthesis is told to keep the
copies apart. The register reset's synchronizer keeps two stages.

Clock tree plan
---------------

Core clock skew must stay within 100 ps across the hierarchy, so every tree is
built to an insertion delay that is fixed here, at the slow corner (SS,
0.63 V, 100 C), and checked at the slow and fast corners. Insertion is the
clock arrival at a register's clock pin, counted from the partition's own
``clk`` pin inside a partition and from the ``clk`` port at the top. Spread is
the latest arrival less the earliest over a tree's registers. The SRAMs'
clock pins are not counted, as sign-off's figures leave macros out.

=========================== ============================== ============= =============
tree                        mean insertion at SS           spread at SS  spread at FF
=========================== ============================== ============= =============
``rov_slice``               330 ps, within 30 ps           60 ps         40 ps
``rov_ticket``              330 ps, within 30 ps           60 ps         40 ps
top, own ``clk`` registers  each gate group within 15 ps   60 ps         40 ps
                            of the ungated registers
whole ``clk`` design        partitions' means within 15 ps 100 ps        100 ps
                            of the top's registers
``aclk``                    mean within 15 ps of ``clk``'s 30 ps         30 ps
=========================== ============================== ============= =============

The partitions' spread of 60 ps leaves 40 ps for the offsets between the
partitions' means, the top's gate groups and the top's ungated registers. A
partition's 330 ps is about six stages at SS: the root buffer, two or three
levels of the tree, a clock gate and its BUFx8. The two partitions may differ
within their band, because the top balances each one on its own.

At the top, the root gates are left off the clock net while the tree is built,
so that the tree builder sees only the top's own registers and gates. A common
chain of delay buffers at the clock entry then brings the top's registers to
the latest partition, each root gate gets delay buffers until its partition's
pin arrival plus the middle of its view's earliest and latest clock tree paths
lands on the top's registers, and ``aclk`` gets a chain of its own at its port
up to ``clk``'s mean. The tree stage does this on estimated wires. The timing
ECO repeats it on the routed database's extracted wires, because routed clock
wires came out up to 100 ps away from their estimates in ``top_route_2``.
There each of the top's own gates also gets delay buffers ahead of its clock
pin until its registers' mean arrival lies within 10 ps of the ungated
registers', since a gate's clock pin sits ahead of its own subtree and the
builder balances gated and free branches only coarsely. The middle of a view's
paths stands for the mean arrival at the partition's registers. The gate
groups are balanced on the extracted wires only, since at the tree stage their
estimates were the ones that came out furthest off. Sign-off checks port skew
and clock-pin slew at each level, and the project's skew check reads the
spread over every ``clk`` register of the flat design at SS and FF.

Timing budget
-------------

At the slow corner a 1,041.67 ps period loses 30 ps to uncertainty, about
120 ps to the scan flop's clock-to-output, about 40 ps to setup and 5% to the
OCV derates. That leaves about 810 ps of logic between flops at 960 MHz and
770 ps at 1.0 GHz, and about 710 ps for a path that ends at a clock gate's
enable. The single-cycle loops (the slice's pick, retire and wake, and the
ticket bank's read, increment and write) are built for those figures.

Timing at 1.0 GHz
-----------------

The ECO revision is judged on the base revision's routed databases, timed at
1.000 ns (``aclk`` 2.000 ns) on the parasitics that the base's sign-off
extracted. The pin budgets keep their picoseconds, so a path from or to a pin
loses the whole 41.7 ps of the shorter period inside the partition, as a path
between registers does. Hold does not depend on the period.

On the slice's base database (``slice_route_3``) setup misses by 30.9 ps at
SS on 165 endpoints, 1,941.5 ps in all, and every failing path starts at a
pin:

=================================== ======== ============ ========= ==========
class                               failing  within 50 ps WNS (ps)  TNS (ps)
=================================== ======== ============ ========= ==========
``l2_ready`` into the L2 FIFO       156      34           -30.9     -1,879.7
``rt_ready`` into the retire FIFO   7        14           -8.2      -47.6
``scan_in`` into the tag table      2        2            -7.4      -14.2
input register into the tag table   0        171          +9.7      0
=================================== ======== ============ ========= ==========

``l2_ready`` reaches the L2 FIFO's output register through the pin's buffer,
an OR and a buffer with 49 loads, and ``rt_ready`` the retire FIFO's entries
through a buffer, an AND and an AO21 with 13 loads. The scan input reaches the
first flop of its chain, which func times with the test budget. Each class is
a few cells deep between the pin and the flops, so the ECO recovers it by Vt
swaps and sizing on those cells, about 100 cells against the 642 (3%) of the
slice's 21,430 instances that it may change (record ``slice_eco1g_2``). The
SLVT share is 13.2% on the base, far from the cap of 35%. The paths between
registers keep at least 9.7 ps, so no class needs the RTL, the floorplan or
the tree.

Latency
-------

For a write that is eligible on arrival, with no other traffic in its slice and
its L2 port ready:

======================================================= =====================
step                                                    edges after the ``sw``
                                                        port takes the write
======================================================= =====================
input stage at the top                                  0
crossbar output register                                1
slice input register                                    2
tag table insert and SRAM write                         3
pick and retire register                                4
SRAM read; slot freed, ``xw_credit`` and retire event   5
merge register                                          6
L2 output register, ``l2b`` valid                       7
with three writes merged behind it                      10
======================================================= =====================

A slot freed at edge 5 sends its credit on ``xw_credit`` from a register. The
top registers the pulse once and adds it to the slice's counter, so the credit
can be granted again 7 cycles after the grant that used it. ``SLOT_MARGIN`` is
8, which covers those 7 slots and one more.

Model checking
--------------

Two Murphi models check the ordering rules before and alongside the RTL
(``make model``). Each runs in under five minutes on two threads.

The message model has three stamps, shaders that finish in any order, the
crossbar's oldest-first grant, one slice per quad position and the ticket
unit's guard at a reduced ticket width. Any message that a state does not
expect is an error, and it checks order per quad at L2, ticket aliasing, slot
reuse and deadlock. It found that ``rs_start`` alone lets a tile that returns
in the other slot pass its own old writes, which led to the slot rule of the
interface document. It sends one message per invocation, one step at a time,
and has no crossbar output register and instant credits.

The pipeline model follows one slice cycle by cycle: slots, tag table, drain
counter, eligibility with the insert bypass, oldest-eligible pick, wake, slot
free after read, the L2 and retire FIFOs with their stop rules, and credits
with the top's seven-cycle loop. It checks order, that no slot is written
before its read, slot ownership, full rate within the bound and that the slice
deadlocks only with every slot waiting. It found that the reordering bound
must count from the last ending write of all older tickets, and it confirmed
the slot margin of 7 (8 leaves one spare), five L2 FIFO entries and three
retire FIFO entries as the smallest that keep full rate. It has one quad, so
wake by quad and the order between quads rest on the message model, and it
holds tickets relative to the drain counter, so wrap-around rests on the
message model too.

Neither model proves liveness, which rumur checks too slowly at these sizes.
Deadlock is found as a state with no move (messages) or that only repeats
itself (pipeline). The models' counterexamples are kept as cases of the Python
reference model's tests.

Test plan
---------

The top-level testbench drives the ports as shader clusters, a rasterizer,
shader dispatch, L2 banks and an AXI master, and checks every rule of the
interface document. It has these runs:

* the sustained workload: warp-order traffic from random start phases, which
  prints ``FIGURE accepted_per_cycle`` and ``FIGURE issued_per_cycle`` over a
  steady window of at least 2,000 cycles and gives the activity for power;
* overlapping primitives on one quad per slice (``FIGURE
  overlap_drain_per_cycle``);
* lone writes to cold slices and with merges (``FIGURE
  eligible_latency_cycles``);
* random targets, which prints its rate;
* reordering at exactly ``PENDING_ENTRIES`` places at full rate, and at
  ``SLICE_SLOTS`` places, one beyond what a slice can hold, which sets
  ``order_overflow`` and is cleared by a core reset;
* release tokens and several writes under one ticket;
* partial stamp masks and tile starts that wait for their slot to drain;
* L2 and ticket-return backpressure held long and at random, and an L2 stall
  on one bank with perfectly ordered traffic on the others;
* the 255-outstanding guard with idle gaps during retires;
* a core reset alone in mid-traffic while some partitions are gated, and an
  AXI reset alone in mid-traffic, each with an access in the first cycle after
  it ends, and each once more in ``test_mode``, where the access must be
  taken as many cycles sooner as the synchronizer has stages (three for the
  core reset, two for the register reset);
* idle with clocks running and no ordered traffic (activity for idle power);
* every register.

Each finding of the design review has its case, which the review table names.
