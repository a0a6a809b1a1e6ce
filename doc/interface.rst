Interface
=========

This is what the rasterizer-ordered write interlock (``rov_top``) shows at its
ports and registers. A testbench that drives the ports and reads the registers
should be able to check every rule here without looking inside the block.

Conventions
-----------

Every data link is valid/ready. A transfer happens on a rising edge of its
clock where ``valid`` and ``ready`` are both high. The sender keeps ``valid``
and the payload steady until the transfer, and ``valid`` never depends on
``ready``. The interlock drives every ``ready`` and ``valid`` output from a
register, apart from an AND with the partition's clock enable and its core
reset, described under `Clock gating at the ports`_ and `Resets`_.

``clk`` times every port except ``axi_*``, which is timed by ``aclk``. ``aclk``
runs at half the frequency of ``clk``, from the same source, and its rising
edges coincide with every second rising edge of ``clk``.

A quad is a 2x2 pixel block. A shader names it in 9 bits as
``{slot, y[2:0], x[2:0], p[1:0]}``: the tile slot, the stamp position in the
tile and the quad position in the stamp, ``p = {qy, qx}``. The quad position
``p`` selects the ticket bank and the interlock slice, and also the L2 port
``l2b<p>_``. Inside a bank or a slice the quad is named by the 7 bits
``{slot, y, x}``.

Ports
-----

Shader writes (north edge, ``k`` = 0 to 3)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

================== ===== ====== ===============================================
port               dir   width  meaning
================== ===== ====== ===============================================
``sw<k>_valid``    in    1      write or release token offered
``sw<k>_ready``    out   1      port can take one transfer on this edge
``sw<k>_quad``     in    9      ``{slot, y, x, p}``
``sw<k>_ticket``   in    8      ticket that the ticket unit gave this quad
``sw<k>_last``     in    1      last write of the invocation for this ticket
``sw<k>_release``  in    1      release token: no payload, ends the ticket
``sw<k>_addr``     in    44     line address, in 16-byte units
``sw<k>_data``     in    128    write data, byte ``b`` in bits ``8b+7:8b``
``sw<k>_be``       in    16     byte enables
================== ===== ====== ===============================================

A release token ends its ticket like a ``last`` write. Its ``last``,
``addr``, ``data`` and ``be`` are ignored and it never reaches L2. A write
with ``be`` all zero is legal and reaches L2 as it is, unless it merges.

Each port takes at most one transfer per cycle. After a transfer,
``sw<k>_ready`` stays high as long as the port's two-entry input stage has
room at the next edge.

Rasterizer stamps (west edge)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

================ ===== ====== =================================================
port             dir   width  meaning
================ ===== ====== =================================================
``rs_valid``     in    1      stamp offered
``rs_ready``     out   1      stamp taken on this edge
``rs_slot``      in    1      tile slot
``rs_x``         in    3      stamp column in the tile
``rs_y``         in    3      stamp row in the tile
``rs_mask``      in    4      covered quads, bit ``p`` for quad position ``p``
``rs_start``     in    1      first stamp of a tile that takes this slot
================ ===== ====== =================================================

Ticket return to shader dispatch (west edge)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

================ ===== ====== =================================================
port             dir   width  meaning
================ ===== ====== =================================================
``td_valid``     out   1      tickets of one stamp offered
``td_ready``     in    1      dispatch takes them on this edge
``td_slot``      out   1      stamp's tile slot
``td_x``         out   3      stamp column
``td_y``         out   3      stamp row
``td_mask``      out   4      covered quads, as in ``rs_mask``
``td_ticket``    out   32     ticket of quad position ``p`` in bits ``8p+7:8p``
================ ===== ====== =================================================

Stamps leave on ``td_`` in the order in which ``rs_`` took them. The ticket
field of an uncovered quad position is zero.

L2 bank ports (south edge, ``j`` = 0 to 3)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

================ ===== ====== =================================================
port             dir   width  meaning
================ ===== ====== =================================================
``l2b<j>_valid`` out   1      write offered to L2 bank ``j``
``l2b<j>_ready`` in    1      L2 takes it on this edge
``l2b<j>_addr``  out   44     line address
``l2b<j>_data``  out   128    data
``l2b<j>_be``    out   16     byte enables
================ ===== ====== =================================================

Slice ``j`` serves quad position ``j`` and drives ``l2b<j>_``. Bytes whose
enable is low carry zero.

Register port (east edge, ``aclk``)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

AXI4-Lite with a 12-bit address and 32-bit data: ``axi_awvalid``,
``axi_awready``, ``axi_awaddr[11:0]``, ``axi_awprot[2:0]``, ``axi_wvalid``,
``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``,
``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``,
``axi_araddr[11:0]``, ``axi_arprot[2:0]``, ``axi_rvalid``, ``axi_rready``,
``axi_rdata[31:0]`` and ``axi_rresp[1:0]``.

The register block takes one write and one read at a time. It raises
``axi_awready`` and ``axi_wready`` together, for one cycle, once both
``axi_awvalid`` and ``axi_wvalid`` are high and no write response is waiting.
It raises ``axi_arready`` once ``axi_arvalid`` is high and no read response is
waiting. The response follows in the next ``aclk`` cycle at the earliest.
The read address is sampled on the edge that raises ``axi_arready``, one edge
before the handshake, so a master must hold ``axi_araddr`` steady while
``axi_arvalid`` is high, as AXI requires. If it changes the address in the
handshake cycle, the response still belongs to the address sampled before.
``axi_awprot`` and ``axi_arprot`` are ignored, and the address bits 1:0 are
ignored. ``axi_bresp`` and ``axi_rresp`` are OKAY (0) or SLVERR (2), as the
register map gives.

Clocks, resets and test
^^^^^^^^^^^^^^^^^^^^^^^

=============== ===== ====== ==================================================
port            dir   width  meaning
=============== ===== ====== ==================================================
``clk``         in    1      core clock, 960 MHz (1.0 GHz in the ECO revision)
``rst_n``       in    1      core reset, active low, asynchronous assertion
``aclk``        in    1      register clock, half of ``clk``
``aresetn``     in    1      register reset, active low, asynchronous assertion
``scan_en``     in    1      scan shift enable, 0 in functional mode
``test_mode``   in    1      test mode, 0 in functional mode
``scan_in``     in    28     scan chain inputs
``scan_out``    out   28     scan chain outputs
=============== ===== ====== ==================================================

Chains 0 to 2 are the top's ``clk`` registers and chain 3 its ``aclk``
registers. Chains ``4+4j`` to ``7+4j`` belong to slice ``j``, and chains 20 to
27 to the ticket unit.

Ordering
--------

Tickets
^^^^^^^

Every quad has its own ticket sequence, kept separately for each tile slot.
After a core reset the first ticket of every quad is 0, and tickets count up by
one and wrap at 256. A stamp that the ticket unit takes gives each covered
quad the next ticket of that quad. An uncovered quad keeps its sequence.
A stamp with ``rs_mask`` zero takes no ticket and leaves on ``td_`` in order,
with mask and tickets zero.

The ticket unit takes stamps into a two-entry input queue and issues their
tickets in order. A ticket is outstanding from the moment it is issued until
its ending write retires in the slice. The ending write is the write with
``last`` set, or the release token, that carries the ticket. A stamp is not
issued while any quad that it covers has 255 tickets outstanding, and waits in
the ticket unit, so ``rs_ready`` falls once the queue is full.

A stamp with ``rs_start`` set is not issued until no ticket of its slot is
outstanding. Neither rule is visible at ``rs_`` directly. Seen from the ports,
a stamp's tickets are offered on ``td_`` only after the ending writes of all
but 254 older tickets of each covered quad have been taken at the ``sw`` ports, and
after those of every older ticket of the slot for a stamp with
``rs_start``. The rasterizer sets ``rs_start`` on the first stamp of every tile
that it places in a slot, and it must not send a stamp of that tile before it.
A tile that is the latest one placed in a slot continues in that slot, without
``rs_start``. It may move to the other slot, with ``rs_start``, only after
another tile has been placed in its old slot. Without these rules a tile that
comes back in the other slot would have a second set of counters, and its new
writes could pass its old ones. For example, tile A in slot 0 still has ticket
5 of a quad outstanding. If A were placed again in slot 1, which is empty, its
start stamp would not wait, and its new write could reach L2 before ticket 5.
Because A must first be followed by another tile in slot 0, whose start waits
for ticket 5, that cannot happen.

Order at L2
^^^^^^^^^^^

The interlock issues the writes of a quad to L2 in ticket order. Writes with
one ticket go in the order in which the ``sw`` ports took them. Writes taken
in the same cycle count in port order, port 0 first. Writes of different quads
are not ordered against each other.

A shader invocation sends all of its writes for one quad under one ticket,
with ``last`` on the final one, or a single release token if it writes
nothing. It may use any ``sw`` port, but sends the writes of one ticket
through one port, or in order across ports by the rule above.

Merging
^^^^^^^

A slice merges successive writes of one quad to one line address into one L2
write, up to four writes. The merged write has the OR of the byte enables, and
each byte comes from the newest write that enables it. A write that does not
match the held one, a release token, a cycle with no retiring write, or a
fourth write ends the merge and sends the held write. Writes of different
quads never merge. Setting ``CONTROL.merge_enable`` to 0 sends every write
alone.

Reordering bound
^^^^^^^^^^^^^^^^

Count the writes and release tokens that go to one slice in the order in which
the ``sw`` ports take them, as above. A write with ticket ``t`` of quad ``q``
may be taken at most ``PENDING_ENTRIES`` places before the last of the ending
writes of tickets older than ``t`` of quad ``q``. Shader dispatch must keep
every slice's writes within this bound. Within it, at most
``PENDING_ENTRIES`` writes ever wait in a slice, every slice accepts and
drains one write per cycle, and a write never waits for one that is behind
it.

Counting only from the ending write of ticket ``t-1`` is not enough, because
chains of waiting writes then add up. With a bound of 4, the order t2, t2, t2,
t1, t1 (last), t2 (last), t3 (last), t0 (last) keeps every write within 4
places of the ending write of the ticket before it, yet 7 writes wait at
once.

A slice can hold ``SLICE_SLOTS`` writes, which is more than
``PENDING_ENTRIES`` by the writes on their way in and the slots that retired
writes hold until their payload has been read. When a slice holds
``SLICE_SLOTS`` writes and none of them is eligible, because each waits for
the ending write of an older ticket, it sets its ``STATUS.order_overflow``
bit. A stalled L2 port never sets it. Such a slice stops taking writes for
good, and only a core reset clears the bit and the slice. Writes that wait
for another slice's space do not hold up writes for other slices in the same
``sw`` port, as long as the port's input stage has a free entry; such a port
takes one write every second cycle.

Writes with a ticket that is not outstanding are a fault of the sender. The
interlock then holds the write until its quad's sequence reaches that ticket,
which can be never.

Throughput and latency
^^^^^^^^^^^^^^^^^^^^^^

With every ``l2b`` port ready, the interlock takes one write per port and per
cycle, and issues one write per slice and per cycle, while each port sends its
successive writes to the slices in turn (0, 1, 2, 3, 0, ...), from any
starting slice. Writes of one quad from overlapping primitives drain at one
per cycle per slice.

A write that is eligible on arrival, with no other traffic, appears on its
``l2b`` port at most 12 cycles after the edge that took it at the ``sw`` port,
including a cold slice and three writes merged behind it.

Clock gating at the ports
^^^^^^^^^^^^^^^^^^^^^^^^^

The ticket unit stops its clock on the 8th ``clk`` edge after the one from which
it holds no stamp and no outstanding ticket. A stamp offered before then is
taken at once. The first stamp after that waits one cycle at ``rs_`` while the
clock starts, so ``rs_ready`` is low for one cycle. With no other traffic in
its slice and its L2 port ready, an outstanding ticket whose ending write is
eligible on arrival ends 9 edges after that write was taken at a ``sw`` port;
when the last ticket ends so, a stamp offered up to the 16th edge after that
take does not wait, and one offered from the 17th waits one cycle.
Slices start their clock without a cycle of delay. Nothing else about clock
gating is visible at the ports.

Registers
---------

Addresses are byte offsets. Fields not listed read as zero and ignore writes.
An address that is not listed answers SLVERR to reads and writes, with
``axi_rdata`` zero. A write to a read-only register answers SLVERR and changes
nothing. Writes to ``CONTROL`` and ``CLEAR`` honour ``axi_wstrb``.

========= ================ ===== ==================================================
address   name             type  contents
========= ================ ===== ==================================================
``0x000`` ``ID``           RO    ``0x524F5601``
``0x004`` ``PARAMS``       RO    bits 7:0 ``PENDING_ENTRIES``, bits 15:8 ``SLICE_SLOTS``
``0x010`` ``CONTROL``      RW    bits 3:0 ``force_on`` for slices 0 to 3, bit 4
                                 ``force_on`` for the ticket unit, bit 8
                                 ``merge_enable``; reset value ``0x100``
``0x014`` ``CLEAR``        WO    writing 1 to bit 0 clears every event counter;
                                 reads as zero and answers OKAY
``0x020`` ``STATUS``       RO    bits 3:0 slice idle, bit 4 ticket unit idle, bits
                                 11:8 ``order_overflow`` of slices 0 to 3
``0x030`` ``PENDING0``     RO    bits 6:0 slots in use in slice 0; ``0x034``,
                                 ``0x038`` and ``0x03C`` for slices 1 to 3
``0x040`` ``OUTSTANDING``  RO    bits 15:0 tickets outstanding in slot 0, bits
                                 31:16 in slot 1
``0x100`` ``STAMPS``       RO    stamps taken at ``rs_``
``0x110`` ``WRITES_IN0``   RO    writes and release tokens that the crossbar has
                                 passed to slice 0;
                                 ``0x114`` to ``0x11C`` for slices 1 to 3
``0x120`` ``WRITES_OUT0``  RO    writes taken at ``l2b0_``; ``0x124`` to ``0x12C``
                                 for ports 1 to 3
``0x130`` ``MERGES0``      RO    writes merged into a held write in slice 0;
                                 ``0x134`` to ``0x13C`` for slices 1 to 3
========= ================ ===== ==================================================

Event counters are 32 bits wide and wrap. ``STATUS``, ``PENDING``,
``OUTSTANDING`` and the counters are core state, and a core reset clears them.
They follow the core clock domain with a delay of at most 5 ``clk`` cycles
before the edge that completes the read handshake, counted from the edge at
which the state changes in the core. Counted from the ports, a ``STATUS`` read
whose handshake is 4 ``clk`` edges after a write for an idle slice was taken
can still show that slice idle, and one 5 edges after cannot. The same 5 edges
hold for ``PENDING``, ``WRITES_IN``, ``STAMPS`` and a rise of
``OUTSTANDING``. Some events take longer inside the core. With no other
traffic in its slice and its L2 port ready, an ending write that is eligible
on arrival leaves ``OUTSTANDING`` 11 edges after it was taken at its ``sw``
port, and a merge shows in ``MERGES`` 9 edges after the merging write was
taken. ``order_overflow`` shows 6 edges after the write that filled the slice.
``CONTROL`` is register state, which only ``aresetn`` resets.

``force_on`` keeps a partition's clock running. It changes no function and is
there for debug and for measuring power.

Resets
------

``rst_n`` and ``aresetn`` assert at once. A reset pulse of any length above
the synchronizer flops' minimum pulse width acts fully. ``rst_n`` releases on
the third rising edge of ``clk`` after the port rises, and ``aresetn`` on the
second rising edge of ``aclk``. In ``test_mode`` the release follows the port
directly.

A core reset alone drops every stamp, ticket and write inside the interlock,
sets every ticket sequence and drain count to zero, clears the status and the
event counters, and keeps ``CONTROL``. ``sw<k>_ready``, ``rs_ready``,
``td_valid`` and ``l2b<j>_valid`` fall as soon as ``rst_n`` falls and stay low
while it lasts. The rasterizer and
the shaders drop their own tickets with it, because it is part of the GPU
pipeline reset. A sender may offer a transfer in the first cycle after
``rst_n`` rises. ``sw<k>_ready`` and ``rs_ready`` rise at most 8 ``clk``
cycles after ``rst_n`` rises, and the offered transfer is then taken.

A register reset alone sets ``CONTROL`` to its reset value, drops a transfer
that the register block has not answered, and holds ``axi_awready``,
``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` low from the
moment ``aresetn`` falls until it ends. Traffic on the other ports goes on.
A request may be offered in the first ``aclk`` cycle after ``aresetn`` rises,
and is taken at most 4 ``aclk`` cycles later.

Where requests meet
-------------------

=============================================== ==================================================
case                                            outcome
=============================================== ==================================================
two ports take writes to one quad in one cycle  they count in port order, port 0 first, both for
                                                the reordering bound and for order within a ticket
two ports' writes for one slice wait together   the slice takes the one that its port took first;
                                                in a tie, the lower port
a stamp and a retire on one quad in one cycle   the order is free: the retire reaches the
                                                ticket unit's drain copy a few cycles later. A
                                                stamp that waits only for one ending write can
                                                leave on ``td_`` at the 12th ``clk`` edge after
                                                the one that took that write at the ``sw`` port,
                                                when the write is eligible on arrival, its slice
                                                has no other traffic, its L2 port is ready and
                                                no older stamp waits on ``td_``
back-to-back stamps on one quad                 the second stamp gets the first stamp's ticket
                                                plus one
a write arrives as its predecessor retires      it is eligible at once, and can drain on the next
                                                cycle
two eligible writes of different quads          the older one drains first
merge candidates                                as in `Merging`_; the newer write's bytes win
AXI write and read of one register, one cycle   the read returns the value before the write
AXI write of ``CLEAR`` while a counter counts   the counter reads zero afterwards; an event
                                                within two ``clk`` cycles of the handshake may or
                                                may not count
core reset during a transfer                    readies and valids fall as soon as ``rst_n``
                                                falls, so no transfer completes on an edge that
                                                sees it low; what is already inside is dropped
register reset during a transfer                the same with ``aresetn``; a request that was
                                                taken gets no response
=============================================== ==================================================
