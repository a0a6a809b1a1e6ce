Top: timing ECO on the routed database, stopped by the detailed router
=====================================================================

``flow/top_eco.tcl`` on the routed database of ``top_route_1``, against the
slice's views of ``slice_eco_1`` and the ticket unit's of ``ticket_route_1``,
with the settings of ``flow/rov_top/config.mk`` (root gates ICGx4, a BUFx8
beside clock pins over 75 ps at SS, a route of at most 10 iterations), run by
hand with the command that ``flow/flow.mk`` gives the stage, on eight threads.

Of two earlier starts, one stopped at once on a brace in a regular
expression, and one was stopped by hand because its delay buffers would have
borne their nets' names. A first version,
which kept each partition's clock pin where it was, made setup worse (-69.0
ps against -51.0 ps on estimated wires), because the tree stage had balanced
each partition's latest clock path rather than its registers' mean. The
version of record balances each partition through the middle of its view's
earliest and latest clock tree paths, which is close to the mean arrival that
its port budgets count from (305 ps against the slice's 309 ps in
``slice_eco_1``)::

    [INFO FLW-0998] 4 clock nets got a buffer beside their pins over 75 ps
    [INFO FLW-0997] u_slice0: ICGx4_ASAP7_75t_R; clock at its pin 428.7 ps (slew 160.9 ps) before, 458.7 ps (slew 46.3 ps) with 3 delay buffers added and 0 removed, against 452.1 ps for registers at 757.2 ps through 305.1 ps of mean insertion
    [INFO FLW-0997] u_slice1: ... 437.7 ps (slew 261.1 ps) before, 441.9 ps (slew 29.8 ps) with 2 delay buffers added
    [INFO FLW-0997] u_slice2: ... 440.5 ps (slew 194.4 ps) before, 462.1 ps (slew 57.4 ps) with 3 delay buffers added
    [INFO FLW-0997] u_slice3: ... 441.9 ps (slew 90.0 ps) before, 460.6 ps (slew 29.8 ps) with 1 delay buffers added
    [INFO FLW-0997] u_ticket: ... 272.2 ps (slew 209.8 ps) before, 367.6 ps (slew 58.7 ps) with 6 delay buffers added, against 361.6 ps ... through 395.6 ps of mean insertion
    [INFO RSZ-0032] Inserted 9 hold buffers.
    [INFO FLW-0990] repaired slow: setup 0.9 ps, hold 8.3 ps, setup tns 0.0 ps
    [INFO FLW-0990] repaired fast: setup 211.2 ps, hold -4.2 ps, setup tns 0.0 ps
    [INFO FLW-0994] 29 cells added, 85 nets changed and 29 added

On estimated wires this took setup at SS from -51.0 to +0.9 ps and the
partitions' clock-pin slew from up to 261 ps to 59 ps at SS; the top's
register clock pins stay at 71.3 ps at SS at worst. Hold at the fast corner
kept -4.2 ps.

The detailed router reworked the whole die in its first passes (23 min each:
853, then 518 violations) and stopped in its third::

    [ERROR DRT-1231] Pin u_status.u_stamps.count\[11\]$_SDFF_PP0_/D does not have access point

on a flop that the ECO did not touch. The database was not written, so the
top of record stays that of ``top_route_1``. The ECO's route needs the retry
that the tool notes describe for DRT-1231 (the wires of the pin's nets
removed, and the router run again), and the stage is to be run again once the
top is rebuilt on the partitions' final views.
