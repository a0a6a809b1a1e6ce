Ticket unit: data slew repaired on the timing ECO's routed wires
================================================================

``rov_ticket`` of commit 3c5dfed, from ``ticket_route_5``'s timing ECO
database: ``make build/rov_ticket/final.gds build/rov_ticket/rov_ticket.lef``
reran only the finishing stage, on eight threads, beside the top's tree
stage. Then ``signoff run signoff/rov_ticket.toml --record``.

The miss
--------

``ticket_route_5`` failed electrical on 30 D pins of ``g_bank[1]``'s
drain-copy words at SS, up to 0.3344 ns against 0.32 ns, and on 36 pins at
FF. The flow's own final report read the same 334.4 ps. The timing ECO had
moved 15 registers, one of them on that net, and judged the changed net on
its estimate, which met the limit.

Change
------

The finishing stage of a level whose settings name ``ROUTED_SLEW_SPLIT``
first runs ``flow/routed_slew.tcl`` on the ECO's routed database. It extracts
the wires in a session of its own, lifts the test pins' case analysis so
that the nets behind them are judged too, and gives the loads of each data
net that read over 300 ps at SS or FF a BUFx10 at their middle. Then it
legalizes only the new cells and routes the changed nets as the ECO does.
The ticket unit sets the threshold. The slice doesn't, and its stage is
unchanged. The step's lines::

    [INFO FLW-0970] extracted: 47 slew and 0 capacitance violations
    [INFO FLW-0972] net6966: 33 loads over 300 ps get a BUFx10_ASAP7_75t_R at 29.9 10.9
    [INFO FLW-0972] net5248: 17 loads over 300 ps get a BUFx10_ASAP7_75t_R at 55.0 6.6
    [INFO FLW-0972] _17492_: 3 loads over 300 ps get a BUFx10_ASAP7_75t_R at 11.4 37.2
    [INFO FLW-0972] net4651: 5 loads over 300 ps get a BUFx10_ASAP7_75t_R at 55.3 90.2
    [INFO FLW-0972] net4235: 52 loads over 300 ps get a BUFx10_ASAP7_75t_R at 44.5 150.2
    [INFO FLW-0990] split slow: setup 12.0 ps, hold 31.6 ps, setup tns 0.0 ps
    [INFO FLW-0970] split: 0 slew and 0 capacitance violations
    [WARNING FLW-0984] detailed route attempt 0 stopped on DRT-1231; attempt 1 unroutes the nets of g_bank\[1\].u_bank.u_drain.g_word\[125\].word_q\[4\]$_DFF_P_

The 47 violations counted there include the nets behind the test pins,
since the step lifts their case analysis. The first route attempt stopped
after about 30 minutes on a pin that the step had not touched (DRT-1231).
The second attempt unrouted that flop's five nets and routed clean in
44 minutes. The flow's final report then listed no slew or capacitance
violation.

Sign-off
--------

The first run failed only on the pending row ``rov_ticket:electrical``
(nothing fails under it), with every slew check met: the worst data pin was
0.2961 ns at SS and 0.2893 ns at FF. The row was removed and the whole run
repeated. Its result is in the table below and in ``runs/signoff.csv``.

The repeated run (``SIGNOFF PASS``, 27 passed)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    SIGNOFF PASS rov_ticket: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

=============================== ================ ================
figure                          ticket_route_5   ticket_route_6
=============================== ================ ================
setup at SS                     +20.5 ps         +21.3 ps
hold at FF                      +8.1 ps          +8.1 ps
data pins over 0.32 ns, SS/FF   30 / 36          0 / 0
worst data slew, SS             0.3344 ns        0.2961 ns
clock-pin slew at TT            59.2 ps          59.2 ps
port skew at SS                 25.9 ps          26.2 ps
power                           --               6.881 mW
=============================== ================ ================
