Ticket unit with its word gates' registers drawn in to their buffers
====================================================================

``rov_ticket`` of commit 55992c4 (RTL and netlist of ``ticket_route_3``), built
from an empty build folder by ``make build/rov_ticket/final.gds
build/rov_ticket/rov_ticket.lef`` on eight threads, then ``signoff run
signoff/rov_ticket.toml --record``.

Change
------

``ticket_route_3`` missed clock-pin slew at TT on the six flops of one word
gate (78.2 ps against 60 ps), whose flops placement had set in a ring about
70 um across, and read 8 drain-copy D pins 1.2 ps over the slew limit at FF.
The tree stage now draws each register on a gate buffer's net to within
``ROV_GATE_REACH`` (16 um) of the buffer (``flow/gate_buffers_drawn.tcl``)::

    [INFO FLW-0994] 1257 registers drawn in to within 16 um of their gate buffer (farthest was 30.1 um)
    [INFO FLW-0994] 645 registers drawn in to within 16 um of their gate buffer (farthest was 16.0 um)

Global route read +7.9 ps of setup at SS; detailed route took 63 min on eight
threads.

Sign-off
--------

::

    OPEN  clocks       8 of 10 items passed
            fail slew/func/TT: 78.424 ps (at most 60), g_bank[1].u_bank.u_drain.g_word[1].word_q[5]$_DFF_P_/CLK; 4 of 8798 pins over
    SIGNOFF OPEN rov_ticket (not signed off): 26 passed; open: clocks

=============================== ================ ================
figure                          ticket_route_3   ticket_route_4
=============================== ================ ================
setup at SS                     +21.2 ps         +22.1 ps
hold at FF                      +7.9 ps          +8.1 ps
clock pins over 60 ps at TT     6 (78.2 ps)      4 (78.4 ps)
data pins over the slew limit   8 (0.3212 ns)    0
cell area                       5,594.3 um2      5,581.7 um2
power                           6.886 mW         6.880 mW
=============================== ================ ================

The electrical item passes, so its pending row is gone. The clock-pin miss is
on the same word. On the final database its eight flops stand in a ring about
22 by 25 um around the word's ICG (44.9, 139.9 um), and the gate buffer,
a BUFx16f since the ECO swapped it, stands at the ring's west side
(36.3, 135.3 um), 18 um from the farthest flop: the buffer went to the flops'
middle at the tree stage, where the ICG already stood, and legalization set it
beside. Drawing in to 16 um therefore did not shorten that leaf. The next
attempt is a reach near 8 um, or the buffer placed at the middle with the ICG
moved beside it.
