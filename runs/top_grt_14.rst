Top: the register tree's repair buffers and the leaf balance
============================================================

``rov_top`` on the views of ``slice_route_5`` and ``ticket_route_5``
(``top_grt_12``, commit 3c9a712), then on those of ``slice_route_5`` and
``ticket_route_6`` (``top_grt_13``, commit 3c5dfed; ``top_grt_14``, commit
dcb4a3b), each built with ``make build/rov_top/grt.odb`` on eight threads.
Each was read with a probe that loads the stage's database, reports the worst
paths with the clock expanded, and walks every register's clock pin up to the
port, listing the cells that the tree stages did not name.

top_grt_12: one endpoint at -55.5 ps
------------------------------------

After the global route stage's repair, setup read -55.5 ps at SS on one
endpoint; the next one was at -0.2 ps. The endpoint was a crossbar output
register, ``u_crossbar.g_slice[0].u_output.xw_write[146]``. Its data came
from port 3's request register, which was clocked at 757.8 ps, while the
capturing register was clocked at 585.5 ps. The launch clock's path, from
the probe::

    clkbuf_1_0_0_clk_regs/Y (BUFx24_ASAP7_75t_R)        46.9  525.5
    leaf_delay5099/Y (BUFx2_ASAP7_75t_R)                 54.2  579.6
    leaf_delay5100/Y (BUFx2_ASAP7_75t_R)                 32.9  612.5
    wire4864/Y (BUFx16f_ASAP7_75t_SL)          10 loads  23.5  636.1
    clkbuf_leaf_8_clk_regs/Y (BUFx24_ASAP7_75t_R)       114.8  750.8

Four cells in the register tree had been put there by the tree stage's slew
repair, not by the tree builder: ``wire4864``, ``max_length4863``,
``max_length4865`` and ``max_length4866``, all SLVT BUFx16f or BUFx12f. The
stage's repair runs after the tree is built, to buffer the test pins' nets,
and it also buffered the register tree's long branches. ``wire4864`` drove
registers and nine leaf buffers, up to 155 ps of wire away. The leaf
balance took every buffer that drives registers for a leaf. So it put two
delay stages (87 ps) ahead of ``wire4864``, and those stages delayed the nine
leaves behind it too. Leaf balancing took 55 minutes, since each leaf
estimated the whole top's parasitics again, about 30 s a leaf.

top_grt_13: repair kept off the clock nets (stopped)
----------------------------------------------------

The first change kept both hooks' repair off the clock nets (dont-touch on
every net from the clock pins up to the port) and set ``CTS_BUF_DISTANCE`` =
60, so that the builder would buffer its own branches. The builder made 17
nets in place of 19 and buffered none of those branches. The unrepaired
branch stayed slow, so the leaf balance aimed at 808.7 ps in place of
655.3 ps. The tree stage's hold repair then added 6,323 buffers in place of
4,026, and global route stopped with 11 overflows at the shader ports::

    [ERROR GRT-0116] Global routing finished with congestion.

top_grt_14: the leaf balance counts true leaves
-----------------------------------------------

The tree stage's repair buffers the long branches again, and
``CTS_BUF_DISTANCE`` is gone. The leaf balance now takes a buffer for a leaf
only if it drives registers alone (``drives_only_registers``), so delay
stages never go ahead of other leaves. The global route stage's repair still
keeps off the clock nets (``tree_nets_dont_touch``), so that the tree that
the balance left stays as it is. Each leaf now estimates only the nets that
its stages changed. On the tree stage's database this gave the same arrival
as a full estimate (777.3 ps and 476.4 ps at SS and FF, both ways), and the
whole leaf balance now takes a few minutes::

    [INFO FLW-0987] round 0, top registers: 2 10 delay stages for 292.6 and 171.1 ps at the slow and fast corners
    [INFO FLW-0967] leaves: 36 of 67 delayed toward 667.9 and 385.5 ps at the slow and fast corners
    [INFO RSZ-0032] Inserted 3546 hold buffers.

Global route needed 12 extra iterations and ended without overflow. After
the stage's repair::

    worst slack max 0.9
    worst slack min -16.9
    tns max 0.0
    tns min -31.4

The worst setup endpoint is ``u_slice3/l2_ready`` (+0.9 ps). The hold misses
are at crossbar entry registers of port 0: -16.9 ps on a scan input, and up
to -5.6 ps on data inputs. Repair stopped there (RSZ-0064). The timing ECO
repairs hold again on the extracted wires. Detailed routing was started from
this database.
