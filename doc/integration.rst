Integration notes
=================

These notes are for the team that places ``rov_top`` in the GPU. The ports,
registers and ordering rules are in the interface document, and the design is
in the specification.

What the GPU must guarantee
---------------------------

The interlock keeps primitive order only if its neighbours keep three rules.

* Shader dispatch keeps every write within ``PENDING_ENTRIES`` places ahead of
  the ending writes of all older tickets of its quad, counted among the writes
  to its slice in the order in which the ``sw`` ports take them (interface
  document, Reordering bound). A slice that is pushed beyond what it can hold
  sets ``STATUS.order_overflow`` and needs a core reset.
* The rasterizer sets ``rs_start`` on the first stamp of every tile that it
  places in a slot, and sends no other stamp of that tile before it. A tile
  that is the latest one in a slot stays in that slot, and moves to the other
  slot only after another tile has been placed in its old one.
* ``rst_n`` is part of the GPU pipeline reset. The rasterizer and the shaders
  drop every ticket that they hold when it asserts.

Clocks and resets
-----------------

``clk`` enters at the centre of the north edge and ``aclk`` on the east edge.
``aclk`` must come from the same source as ``clk`` at half its frequency, with
its rising edges on every second rising edge of ``clk``, because paths between
the two are timed as synchronous. Both resets may assert at any time and are
synchronized inside the block. Scan shift runs both clocks at 100 MHz with
``scan_en`` and ``test_mode`` high.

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
arrival at the block's registers. Minimum delays are zero. Inputs are timed
with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a 10 fF load.

Scan
----

The block has 28 chains. Chains 0 to 2 hold the top's ``clk`` registers, chain
3 its ``aclk`` registers, chains ``4+4j`` to ``7+4j`` slice ``j`` and chains 20
to 27 the ticket unit. Flops are mux-D scan flops, and every clock gate opens
while ``scan_en`` is high. The reset synchronizers are not on a chain.
