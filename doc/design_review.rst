Design review
=============

The plan was reviewed before any design work by three passes that had only the
requirements and the plan, a second review later added four cases, and the
RTL changes after the freeze had a review of their own. Each finding below was
worked through a concrete case. The fixes are part of the specification, and
the last column names the testbench run (``+test=NAME``) or the flow result
that covers the finding.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - The ticket unit idles and its gate closes while slices still retire its tickets, so every retire is lost and a quad hangs after 255 lost retires.
     - The unit is idle only with no ticket outstanding, a retire in the top's retire stage wakes it, and ``rt_`` is a valid/ready link.
     - ``guard``: long gaps between retires while the ticket unit may idle, then past 255 tickets on one quad, and every quad position taken to the guard
   * - R2
     - serious
     - The first stamp after idle completes on an edge that the closed gate holds back, so it is lost, or its tickets leave twice.
     - The top ANDs each partition's registered ready with its registered gate enable, and every gate stays open four cycles after its last wake term.
     - ``latency``: lone stamps after idle gaps, with ``td_ready`` low during the wake
   * - R3
     - serious
     - A write reaches a cold slice, whose gate closes again before ``idle`` falls, and the write is stranded.
     - A write for the slice in the crossbar's input stage or output register wakes it, and the four-cycle hold covers the ``idle`` round trip.
     - ``latency``: lone writes to cold slices
   * - R4
     - serious
     - With 48 entries, tickets 1 to 47 fill the table, the write for 48 cannot enter, and the write for 0 waits behind it for ever.
     - The reordering bound is part of the interface, the slot pool has room for writes in flight and held after retire, and a full table with nothing eligible sets a sticky ``order_overflow``.
     - ``reorder``: exactly ``PENDING_ENTRIES`` places at full rate, then ``SLICE_SLOTS`` places, which sets ``order_overflow``; slice pipeline model
   * - R5
     - serious
     - One queue per port for four slices takes two writes a cycle for heads aimed at {0,0,1,1}, and random targets saturate near 2.6.
     - The sustained workload is warp-order traffic. The crossbar grants the oldest entry for each slice from both entries of each port, so a port's second entry can go to another slice.
     - ``workload`` from random start phases; ``random`` prints its rate; ``backpressure``: other slices pass a stuck port
   * - R6
     - serious
     - A gated slice misses the synchronous reset and keeps an old drain count, so later writes drain out of order or hang.
     - An asserted core reset is a wake term of every root and word gate, and the enable flops reset to open.
     - ``core_reset``: core reset in mid-traffic with idle, gated slices
   * - R7
     - serious
     - A gate enable flop on the ungated root sits about 200 ps early, against the skew limit and the port-register window.
     - Enable flops sit on balanced leaves beside their gates, with about 500 ps of setup into the early gate clock.
     - placed timing of the gate enables and the skew script (clock tree stage)
   * - R8
     - serious
     - A 40 by 160 um ticket core cannot hold 58% with 8,192 scan flops and 1,024 gates.
     - The outline is derived from the first synthesis.
     - first synthesis and the floorplan check; no bench case
   * - R9
     - serious
     - A flop-to-flop path has about 770 ps at 1.0 GHz, not 800, and the bank's loop held the cross-bank accept and 1,024 enables.
     - Budgets restated; the ticket bank's accept is registered out of the write-enable path.
     - placed timing of both loops against 1.0 ns; ``overlap``: one drain per cycle per slice and back-to-back stamps on one quad
   * - R10
     - moderate
     - Backpressure stops only the pick while three picks are already committed, and a skid buffer overflows.
     - The L2 output FIFO holds every committed stage plus the ready round trip, and the pick stops at that free count.
     - ``backpressure``: long and random L2 stalls while streaming, and every slot held by chained writes; FIFO assertion
   * - R11
     - moderate
     - With root gates only, 89.6% of flops sit behind gates.
     - The top's input stages, output registers, retire stage and counters are gated by their load enables.
     - gated-flop count on the final netlists; ``idle`` gives the idle activity
   * - R12
     - moderate
     - After a core reset alone, a write with an old ticket drains in place of a new one.
     - The core reset is part of the GPU pipeline reset, and the shaders drop their tickets with it.
     - ``core_reset``: the shaders drop their tickets, numbering restarts at 0, with a stamp offered in the first cycle after the reset
   * - R13
     - moderate
     - The crossbar's arbitration loop crosses the band twice.
     - The arbiters, input stages and credit counters sit together at the band's centre.
     - placed timing of the top against 1.0 ns
   * - R14
     - moderate
     - Seven stages, merge hold and a band stage reach exactly 12 cycles.
     - The latency is measured on lone writes to cold slices and with merges.
     - ``latency``
   * - R15
     - minor
     - Every bank increments on every stamp, so an uncovered quad's ticket is never released.
     - Only covered quads take a ticket.
     - ``ordering``: partial masks; ``guard``: a partial stamp passes a full quad

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - L2 bank 1 stalls. Port 0 holds V for slice 1 and then W0 (ticket 0) for slice 0. Ports 1 to 3 send tickets 1 to 49 to slice 0, which fill its table while W0 waits behind V. The slice hangs, although the ports saw perfect order.
     - Each slice's arbiter grants the oldest entry aimed at it across all ports, so a slice takes writes in the order the ``sw`` ports took them, and W0 passes V. The bound is stated at the ``sw`` ports.
     - ``backpressure``: one bank stalls while ordered writes for one quad arrive on the other ports; message model
   * - S2
     - serious
     - Tile A in slot 0 has ticket 5 outstanding. Tile C reuses slot 0 at once, and A comes back in slot 1 with fresh counters, so its new write passes ticket 5.
     - ``rs_start`` marks a tile's first stamp in a slot, and the ticket unit holds it until that slot has no ticket outstanding.
     - ``ordering``: tile starts wait for their slot, and a tile returns in the other slot; message model
   * - S3
     - serious
     - Tickets 1 to 48 of one quad fill 48 entries, and ticket 0, 48 places late and within the bound, finds no entry.
     - The slice holds ``SLICE_SLOTS`` writes, more than ``PENDING_ENTRIES`` by the writes in flight and held after retire.
     - ``reorder``; slice pipeline model
   * - S4
     - serious
     - The grant waits for ``xw_ready`` from a distant slice and returns across the band, so the loop crosses it twice.
     - Slices return credits instead of a ready, and the arbiters, entries and credit counters sit at the band's centre.
     - placed timing of the top

Model checking
--------------

The Murphi models of the specification's model-checking section found two
more faults in the rules, after the second review.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - M1
     - serious
     - Tile A in slot 0 still has a ticket outstanding, and A is placed again in slot 1, which is empty. Its start stamp does not wait, and its new write retires before its old one.
     - A tile that is the latest in a slot continues there without ``rs_start``, and moves to the other slot only after another tile has been placed in its old one.
     - message model; ``ordering``: a tile returns in the other slot
   * - M2
     - serious
     - With a bound of 4 and 6 slots, the order t2, t2, t2, t1, t1 (last), t2 (last), t3 (last), t0 (last) keeps every write within 4 places of the ending write of the ticket before it, yet 7 writes wait and the slice overflows.
     - The bound counts from the last ending write of all older tickets of the quad, and then at most ``PENDING_ENTRIES`` writes wait.
     - slice pipeline model; ``reorder``

Review of the post-freeze changes
---------------------------------

The RTL changes after the freeze took clock gate enables and the register
read decode off the late paths of ``top_route_2``. They are the crossbar's
entry gates, the retire stages' main gates with their copies of the root-gate
enables, and the register block's registered read selects, and a stricter
bench check of the first stamp after idle came with them. Each was reviewed
from the specification, the interface and the RTL, with the cases below worked
through at the ports. The runs named were made on this revision of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - serious
     - Port 0 holds write A for slice 2 in entry 0, slice 2 has no credit, and ``sw0_ready`` is high. In cycle c the port takes write B into entry 1. A gate that opened on ``sw0_ready`` alone would load B's payload into entry 0 on the same edge, so slice 2 later gets B's quad, ticket and data under A's request, and A is lost. An entry that loads while ``sw0_valid`` is low holds whatever the port carries, which must never reach a slice.
     - Entry 0's gate opens only while entry 0 is empty and entry 1's only while entry 0 holds a write. A registered ``sw<k>_ready`` is high only while at most one entry holds a write, so only a free entry is clocked. The request register loads only on an accept, so an entry loaded without a write keeps a zero request and the output mux passes nothing of it.
     - ``random``, ``backpressure``, ``ordering`` and seven more runs fail with entry 0's gate opened on ``sw<k>_ready`` alone, and nine runs with entry 1's. Every run fails with the request loaded on an open gate.
   * - P2
     - moderate
     - With no ordered traffic and every port ready, each port's entry 0 loads on every edge, so 820 flops behind four ICGx1 gates that used to stay closed now run. At the typical corner, before wires and clock tree, OpenSTA gives them 0.46 mW on this revision's synthesized top with each payload held, and 1.55 mW with every payload bit changing every second cycle while ``sw<k>_valid`` is low, which the interface allows. The idle figure of ``top_route_2`` was 1.747 mW, or 3.41% of 51.217 mW, and the bench's ``idle`` run holds each payload at its last write.
     - No RTL change. Added to the idle figure of ``top_route_2``, the estimates give about 4.3% and 6.4% of the workload's power before wires and clock tree, against 15%. The idle figure is measured again on a top built from this RTL, and the specification says that it is taken with the payloads held.
     - open: ``make check-idle-power`` on a top routed from this RTL
   * - P3
     - serious
     - Slice 1's retire stage holds R1 while the ticket unit's ``rt1_ready`` is low, and slice 1 offers R2. A main gate that opened on ``in_valid`` whatever the stage holds would load R2's quad over R1 while the skid entry took R2 too, so R1's quad would lose a retire and R2's would get two.
     - The main gate opens on the ticket unit's ready while the stage holds a retire, and on the slice's offer only while it is empty. Each is a superset of the load that leaves a held retire alone, and the skid entry keeps its load as its enable.
     - open: the ticket unit's ready is low only in the edges after a core reset, and its enable only while no ticket is outstanding, so no retire waits against either. No run reaches the case, and coverage finds the skid entry's lines alone unreached (lines 99.2%, branches 99.0%). The case rests on the argument in the fix. A main gate open on every edge passes all twelve runs of the sign-off bench, and ``make check-gating`` fails it, since its idle and latency runs watch the gate and require it to pass no edge without a retire to take or pass on.
   * - P4
     - serious
     - ``g_retire[3]``'s copy of the ticket unit's enable reads 0 on an edge that the ticket unit's gate passes, with ``rt3_ready`` high. The ticket unit takes the retire while the stage keeps it and offers it again, so the ticket unit counts it on every following edge, its drain copy runs ahead of the slice, and stamps stop. With that copy held at 0, the workload runs at 0 writes a cycle.
     - Each copy is loaded from the D net of the register beside the root gate, takes the same synchronous reset and runs on the ungated clock. The copies can therefore differ from it only through a timing miss, which sign-off checks at every register, or after scan shift until the functional reset. Synthesis is told to keep them apart.
     - synthesis of this revision: the four slice enables with four copies and the ticket unit's enable with four, each group on one D net; ``make check-gating``, which fails on copies of the RTL with either copy held at 1 in the AND with its ready, or with the copies loaded a cycle late; their timing, and their place beside the retire stages, are open until the top is routed and signed off
   * - P5
     - moderate
     - The last read was of ``STAMPS``, and the master raises ``axi_arvalid`` for ``ID``. If the selects loaded on the handshake edge, the read data registered on that edge would still come from ``STAMPS``'s select.
     - The selects load on every edge that sees ``axi_arvalid`` high and ``axi_arready`` low, which includes the edge that raises ``axi_arready``. The read data is formed on the handshake edge from the registers' values before that edge, so a write of the same register in that cycle is not seen. A register reset between the two edges drops the read, and the next request loads the selects again.
     - ``registers``: every register and unmapped address, a write and a read of ``CONTROL`` in one cycle, and a read that waits for the previous response; ``axi_reset``: reads after each register reset. Selects loaded on the handshake fail every run at its first read.
   * - P6
     - minor
     - A master, against the AXI rules, raises ``axi_arvalid`` with the address of ``ID`` and changes it to an unmapped address in the handshake cycle. The read returns the ``ID`` value with OKAY rather than SLVERR, because the address was sampled one edge earlier. Reads change no state, and the next read is decoded afresh.
     - The interface states that the read address is sampled on the edge that raises ``axi_arready`` and what a changed address then returns.
     - no bench case, since a compliant master holds the address
   * - P7
     - moderate
     - The ticket unit's wake is held at 1, so its root gate never closes and its clock runs through every idle gap. Every run of the bench passed with it.
     - ``latency`` requires each stamp offered after an idle gap to wait exactly one cycle at ``rs_``, which it does only when the ticket unit's clock has stopped.
     - ``latency``, which fails on the first stamp after idle with the wake held at 1
