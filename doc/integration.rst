Integration notes
=================

``rov_top`` is a hard macro of 365.9 by 164.2 um (record ``top_place_5``)
that stands in front of the GPU's four L2 banks. It holds four interlock
slices (``rov_slice``) and the ticket unit (``rov_ticket``) as hardened
partitions, and its own crossbar, register block and root clock gates. It is
delivered in two revisions. The base revision runs ``clk`` at 960 MHz. The
ECO revision runs it at 1.0 GHz, after timing ECO rounds on the base's routed
databases that only resize cells, swap their threshold voltage, insert
buffers and move cells, so its logic, outline, pins, macro placement and
clock trees are those of the base. Ports, registers, port budgets in
picoseconds and supplies are the same in both. The ports, registers and
ordering rules are in the interface document, and the design is in the
specification.

What the GPU must guarantee
---------------------------

The interlock keeps primitive order only if its neighbours keep three rules.

* Shader dispatch keeps every write within ``PENDING_ENTRIES`` places ahead of
  the ending writes of all older tickets of its quad, counted among the writes
  to its slice in the order in which the ``sw`` ports take them (interface
  document, Reordering bound). ``PENDING_ENTRIES`` is 38 in both revisions,
  and ``PARAMS`` reads it. A slice that is pushed beyond what it can hold
  sets ``STATUS.order_overflow``, stops taking writes, and needs a core reset.
* The rasterizer sets ``rs_start`` on the first stamp of every tile that it
  places in a slot, and sends no other stamp of that tile before it. A tile
  that is the latest one in a slot stays in that slot, and moves to the other
  slot only after another tile has been placed in its old one.
* ``rst_n`` is part of the GPU pipeline reset. The rasterizer and the shaders
  drop every ticket that they hold when it asserts.

Views
-----

``make handoff-base`` writes the base revision's views from the flow's final
databases, and ``make handoff`` writes both revisions'. They lie in
``build/handoff/REVISION/LEVEL/`` for ``rov_top``, ``rov_slice`` and
``rov_ticket``, and are never committed. Each build ends with a check that
every view is there, is not empty and is of its kind, and that the
constraints carry the revision's clock periods.

=========================== ==========================================================
file                        contents
=========================== ==========================================================
``LEVEL.gds``               layout, with the partitions' inside ``rov_top``'s
``LEVEL.lef``               abstract: outline, pins, and obstructions over every layer
                            that the level uses
``LEVEL_CORNER.lib``        timing view at SS (``slow``, 0.63 V, 100 C), TT
                            (``typical``, 0.70 V, 25 C) and FF (``fast``, 0.77 V, 0 C)
``LEVEL.v``                 netlist of the final database, without fill, taps and
                            other physical-only cells
``LEVEL_CORNER.spef``       extracted parasitics of the final database, for each corner
``LEVEL_MODE.sdc``          constraints of each mode, ``func`` and ``shift``
=========================== ==========================================================

========== ================= ================= ==================================================
revision   ``clk`` in func   ``aclk`` in func  databases
========== ================= ================= ==================================================
``base``   1041.665 ps       2083.33 ps        the flow's final databases (``make gds``)
``eco``    1000 ps           2000 ps           the ECO rounds' final databases, not built yet
========== ================= ================= ==================================================

In shift mode both clocks run at 10 ns in both revisions. ``clk`` is rounded
down to 1041.665 ps so that ``aclk`` is exactly twice it. The shift
constraints also hold every clock gate's ``SE`` pin at 0 for the timer: the
kit's ``ICGx1`` arcs from ``CLK`` to ``GCLK`` are conditional, and with ``SE``
at a constant 1 OpenSTA passes no clock to the registers behind a gate. In
silicon ``scan_en`` holds every gate open through a shift. Chip-level shift
timing needs the same case on the gates' ``SE`` pins.

The partitions' abstracts and timing views in the base revision are the ones
that the top is built and timed on (``make abstracts``). The hand-off
writes the top's, and those of the ECO revision, in the same way: on the final
database with its extracted parasitics, one OpenROAD session for each corner,
from the constraints read without the ports' driving cells. With several
corners loaded, the fast view takes the slow clock-to-output, and a driving
cell would be counted into every arc. The timing views count from the clock
ports, so their arcs include the insertion delays below.

The parasitics come from one OpenRCX extraction with the kit's rules, which
have a single process corner, so the three corners' files are one file under
three names, and the corners differ only in the cells' Liberty. In the base
revision the flow's final report writes it. On ``slice_route_3`` it matches sign-off's own
extraction in everything but the date line.

Each mode's constraints are the committed ones, read over the built tree on
the final database with its parasitics, and written out whole, so they need
neither the shared settings nor the sign-off command's helper. Each port
budget counts from the register clock pin nearest the mean clock arrival at
all three corners (``-reference_pin``). Sign-off chooses that register at each
corner on its own, so it may time against another register of nearly the same
arrival. A partition's constraints budget its pins against the top, half the
period for a pin with registers on both sides and a port's budget plus 75 ps
for a pin that leads straight to a port, so they serve only for timing the
partition alone.

The ECO revision's rows in ``flow/handoff.mk`` name its final databases and
constraints once the ECO rounds have built them. Until then ``make handoff``
builds the base revision and then stops, naming the levels that the ECO
revision lacks.

Clocks
------

``clk`` enters at the centre of the north edge and ``aclk`` on the east edge.
``aclk`` must come from the same source as ``clk`` at half its frequency, with
its rising edges on every second rising edge of ``clk``, because paths between
the two are timed as synchronous. Scan shift runs both clocks at 100 MHz with
``scan_en`` and ``test_mode`` high.

The port budgets count from the mean clock arrival at the block's registers,
so the GPU's clock tree should treat each clock port as a sink with that
arrival as its own insertion delay. The GPU's registers on the interlock's
ports are then clocked with the interlock's, and any offset between the two
comes out of the budgets below. The top's budgets count from its own
registers, and each partition is balanced against them (specification, Clock
tree plan), so the top's figure serves the whole block.

=================== ========= ========= ========= ================ ======================
tree                mean, SS  mean, TT  mean, FF  spread, SS / FF  source
=================== ========= ========= ========= ================ ======================
``rov_slice``       308.8 ps  222.2 ps  174.4 ps  53.5 / 45.6 ps   ``slice_route_3``
``rov_ticket``      330.1 ps  234.9 ps  182.2 ps  77.7 / 47.1 ps   ``ticket_route_3``
=================== ========= ========= ========= ================ ======================

The partitions' figures count from the partition's own ``clk`` pin, and come
from the sign-off run of each record and, for the spread at FF, from ``make
clock-report-LEVEL``. The top's figures for ``clk`` and ``aclk`` will come
from the sign-off run of the top rebuilt on these partitions, which has not
run yet. Its last sign-off run, ``top_route_2``, on the frozen RTL and the partitions'
earlier views, read a mean ``clk`` arrival of 723.6 ps at SS, 520.6 ps at TT
and 402.6 ps at FF, and a mean ``aclk`` arrival of 648.6, 446.2 and 328.9 ps.
Those figures do not describe the delivered database. The ECO revision keeps
the clock trees, and its figures will come from the sign-off runs of its
three levels.

Port timing
-----------

========================== ============ ============== ==============
ports                      edge         input budget   output budget
========================== ============ ============== ==============
``sw0_`` to ``sw3_``       north        450 ps         450 ps
``rs_``                    west         400 ps         400 ps
``td_``                    west         450 ps         450 ps
``l2b0_`` to ``l2b3_``     south        550 ps         550 ps
``axi_`` (on ``aclk``)     east         800 ps         800 ps
scan (shift mode)          east         3 ns           3 ns
========================== ============ ============== ==============

A budget is the time taken outside the block, counted from the mean clock
arrival at the block's registers. An input must have settled by its budget
after that edge, and an output may be captured outside by a path of at most
its budget. Minimum delays are zero, so an input may change as soon as that
edge has passed, and so may an output, whose capture register outside must
therefore meet hold on its own path. Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs with
a 10 fF load. The budgets stay the same in picoseconds at 1.0 GHz, so the
ECO revision keeps the same share outside the block and leaves less inside.

``rst_n`` and ``aresetn`` have no budget. Each is bounded to 1 ns from its
pin to every register that it reaches, and has no hold or removal check,
since the block releases it through its own synchronizer.

Supplies
--------

The block has one supply, ``VDD`` at 0.7 V nominal, and its ground ``VSS``.
``rov_top`` brings both out on its M9 straps, 1.8 um wide every 6.48 um, with
``VDD`` and ``VSS`` half a pitch apart across the core, and an M8 mesh of the
same straps under them. Its drop was computed with the supply fed from
a bump array: 16 um pads every 43.2 um in rows and columns, from
(6.864, 17.0) um, alternating ``VDD`` and ``VSS`` along each row and column
(4 rows of 9). A package that feeds the straps less densely is not covered
by the figures below. Inside, M7 straps over the partitions reach their
``VDD`` and ``VSS`` pins on M6.

The static drop limit of 3% of each rail is shared out: 2% for the top's
grid from the bumps down to the partitions' pins, and 1% inside each
partition, with every SRAM taken at 4 mW. The drop up to the bumps is the
GPU's.

============== ============ ============================================================
grid           limit        result
============== ============ ============================================================
``rov_slice``  1%           0.88% (``slice_route_3``)
``rov_ticket`` 1%           0.19% (``ticket_route_3``)
``rov_top``    2%           1.70%, 11.9 mV (``top_route_8``, a run that fails timing)
============== ============ ============================================================

The top's figure is sign-off's drop on the dense M8 and M9 mesh in
``top_route_8``, whose run fails on timing, so it is not signed off. The
sparser mesh that came before read 6.72% and 5.91% in ``top_route_2``. The
ECO revision's drop will come from its own sign-off runs.

Resets
------

``rst_n`` resets the core and ``aresetn`` the register block. Both are
active low and may assert at any time, without regard to the clocks. Each
passes a synchronizer in ``rov_top``, which asserts the reset at once and
releases it on the clock, so the release needs no timing against the clock
at the port. Every functional register resets synchronously, so the clocks
must run while a reset is asserted, and the root clock gates open for a core
reset so that it reaches every partition.

A core reset alone drops every stamp, ticket and write in the block, holds
the ``sw`` and ``rs`` readies and the ``l2b`` and ``td`` valids low from the
moment ``rst_n`` falls, and leaves the registers alone. A register reset
alone returns the registers to their reset values and holds the AXI ready
and valid outputs low, while traffic on the other ports goes on. After
either, a sender may offer a transfer in the first cycle, and it is taken
within the cycles that the interface document gives (Resets).

In ``test_mode`` the synchronizers are bypassed and each reset follows its
port. The tester holds ``rst_n`` and ``aresetn`` steady through a shift.

Scan
----

The block has 28 chains. Chains 0 to 2 hold the top's ``clk`` registers, chain
3 its ``aclk`` registers, chains ``4+4j`` to ``7+4j`` slice ``j`` and chains 20
to 27 the ticket unit. Flops are mux-D scan flops, and every clock gate opens
while ``scan_en`` is high. The reset synchronizers are not on a chain.
