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

Sign-off
--------

::

    FAIL  clocks       10 of 11 items passed
            fail pending/*: nothing fails under the pending row rov_ticket:clocks: remove the row
    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 30 pins over; worst g_bank[1].u_bank.u_drain.g_word[70].word_q[1]$_DFF_P_/D 0.3344 ns (at most 0.32)
            fail slew/func/FF: 36 pins over; worst _27813_/A1 0.3341 ns (at most 0.32)
    SIGNOFF FAIL rov_ticket (not signed off): 25 passed; failed: clocks, electrical

Every clock item passes (clock-pin slew 59.2 ps at TT, port skew 25.9 ps), so
the pending row for clocks is removed. The 30 pins over at SS are all loads of
one net, ``net4235`` in the final netlist, bit 1 of the data into
``g_bank[1]``'s drain-copy words; it also reaches
``g_word[1].word_q[1]``, one of the 15 registers that the ECO moved. The ECO's
slew repair judged that changed net on its estimate, and the extraction of the
routed net read it 14 ps over the limit. The pins at FF were not traced.

=============================== ================ ================
figure                          ticket_route_4   ticket_route_5
=============================== ================ ================
setup at SS                     +22.1 ps         +20.5 ps
hold at FF                      +8.1 ps          +8.1 ps
clock-pin slew at TT            78.4 ps (4 over) 59.2 ps
port skew at SS                 26.6 ps          25.9 ps
data pins over the slew limit   0                30 at SS, 36 at FF
power                           6.880 mW         6.880 mW
=============================== ================ ================

Next: in the ECO, the data nets whose loads its draw-in moved get the far-load
buffer of the 1.0 GHz round (``ECO_SLEW_SPLIT`` in ``eco/electrical.tcl``),
or their slew is repaired to a margin on the estimate.
