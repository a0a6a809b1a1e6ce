Ticket unit: the clock-pin slew miss taken up by the timing ECO
===============================================================

``rov_ticket`` of commit 4306ec1, built from an empty build folder by ``make
build/rov_ticket/final.gds build/rov_ticket/rov_ticket.lef`` on eight
threads, beside the slice's rebuild on four, then ``signoff run
signoff/rov_ticket.toml --record``.

The miss
--------

``ticket_route_4`` read 78.4 ps of clock-pin slew at TT (limit 60 ps) on four
flops of word gate ``g_bank[1].u_bank.u_drain.g_word[1]``. Its eight flops
stood in a ring about 22 by 25 um around the word's ICG, and the gate buffer,
which the tree stage had put where the ICG stood, at the ring's side, 18 um
from the farthest flop. The ECO's swap of that buffer to a BUFx16f did not
clear it: the leaf's wire held the slew, not its driver.

Attempt: draw-in to 8 um at the tree stage (stopped)
-----------------------------------------------------

``ROV_GATE_REACH`` = 8 at the tree stage moved far more registers than 16 did::

    [INFO FLW-0994] 3472 registers drawn in to within 8 um of their gate buffer (farthest was 30.1 um)
    [INFO FLW-0994] 2220 registers drawn in to within 8 um of their gate buffer (farthest was 13.0 um)

Global route needed 22 extra iterations to clear overflow in its first pass
(M3 at 75.2% of its resources), and after the tree stage's setup and hold
repair its incremental route kept overflow::

    [ERROR GRT-0116] Global routing finished with congestion.

So the tree stage keeps 16 um (``flow/rov_ticket/config.mk``).

Change: draw-in in the timing ECO, only where the slew is over
---------------------------------------------------------------

The timing ECO (``flow/eco.tcl``) already swaps a gate buffer whose clock pins
read over ``ECO_CLOCK_SLEW`` (75 ps at SS) on the extracted wires. It now also
draws the registers of those buffers' leaves in to within ``ECO_CLOCK_REACH``
(8 um) of the buffer, and legalizes and routes them with its other changes.
With the tree stage back at 16 um, the tree, global route and detailed route
repeat ``ticket_route_4`` (the same 1,257 and 645 registers drawn in, global
route without overflow after its third extra iteration). The ECO's lines::

    [INFO FLW-0991] extracted: clock-pin slew worst 99.2 ps at g_bank[1].u_bank.u_drain.g_word[1].word_q[0]$_DFF_P_/CLK, 79 pins over 60 ps
    [INFO FLW-0978] 2 gate buffers with clock pins over 75 ps became BUFx16f_ASAP7_75t_R
    [INFO FLW-0979] 15 registers of those buffers drawn in to within 8 um of them
    [INFO FLW-0991] clock buffers: clock-pin slew worst 70.6 ps at g_bank[2].u_bank.u_drain.g_word[46].word_q[1]$_DFF_P_/CLK, 63 pins over 60 ps
    [INFO FLW-0990] repaired slow: setup 15.0 ps, hold 31.8 ps, setup tns 0.0 ps
    [INFO FLW-0990] repaired fast: setup 164.7 ps, hold 8.1 ps, setup tns 0.0 ps

These slews are at SS, with the changed nets estimated; sign-off judges clock
pins at TT.

Detailed route took 2 h 39 min on eight threads here (63 min in
``ticket_route_4``, the same database), with the slice's route running beside
it.
