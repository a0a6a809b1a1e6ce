Top on the frozen RTL and the partitions' signed-off views, to global route
==========================================================================

``rov_top`` of commit 9f2fa39 (RTL of 718a7e5), built by ``make
build/rov_top/grt.odb`` on eight threads around the views of
``slice_route_2`` and ``ticket_route_2``. It was stopped at global route
because its detailed route (2 h 44 min in ``top_route_1``) could not end
before this revision landed.

========================== =========== =========== ===================
                           placed      clock tree  global route
========================== =========== =========== ===================
setup WNS at SS (ps)       +108.7      -           -87.4 (9 endpoints)
hold WNS (ps)              -44.1       -           -72.1
overflow                   -           -           0
cells, cell area           14,140,     -           -
                           2,282 um2
========================== =========== =========== ===================

The tree stage balanced as before: 10 delay buffers ahead of the top's
registers, 5 or 6 ahead of each slice's root gate, none for the ticket unit,
and 19 on ``aclk``. Its hold repair stopped short (RSZ-0064, 137 buffers) and
so did the global-route repair (RSZ-0062 and RSZ-0064). M2 to M7 carry 21%,
19%, 23%, 7%, 20% and 0.5% of their capacity.

What limits it, from ``report_checks`` on estimated global-route wires:

- Shader inputs into the crossbar's input-entry gate enables, -90.4 ps
  (``sw2_valid`` to ``u_crossbar.g_port[2].u_port.g_entry[0].u_gate.u_icg``).
  The budget counts from the reference register that ``at_mean_arrival clk``
  chose among the top's own registers, ``u_crossbar.g_slice[1].u_output.
  xw_write[170]``, whose late arrival here is 852 ps, while that gate's clock
  pin sits on an ungated leaf at 530 ps. That register was chosen when the
  tree stage read the constraints, and the flow's later stages read the SDC
  that it wrote, with the pin named in it. Read again from
  ``constraints/rov_top.sdc`` on this database and its global-route
  estimate, the helper chooses ``u_crossbar.g_port[3].u_port.g_entry[0].
  entry_write[103]`` at the mean of 775.7 ps (midway between early and late
  at SS), and this path's slack goes from -90.4 to -72.2 ps. The rest of the
  miss is the gate's early clock pin.
- ``l2b3_ready`` into ``u_slice3``, -87.4 ps: the same 852 ps reference
  against the slice's clock pin at 371 ps plus its view's setup arc.
- Status counters into the register block's read data, -89.9 ps: a path of
  about 200 um that ends in two BUFx2 with 290 ps of delay on one of them,
  launched 200 ps later in the tree (clk at 833 ps behind the counters'
  gates) than ``aclk`` captures it (634 ps).
- Hold -72.1 ps on a scan link of ``u_status`` that repair left.

The same input-gate paths missed by 41.8 ps in ``top_route_1``. They call
for the constraints to be read again from their source at each stage after
the tree, as sign-off does, for delay on the input gates' clock pins, and
for stronger repeaters on the status read path. Reading the constraints again
in the global-route stage's hook, over the placement's wires and ahead of
global routing, was tried: the stage came out the same to the picosecond
(-87.4 ps and -72.1 ps), since the helper then chooses the register that the
tree stage chose. The choice would have to be made over the global route's
own parasitics, after routing and ahead of repair, where the stock stage has
no hook; that and the other two have not been tried.
