Ticket unit: timing ECO on the routed database stopped, buffers moved to the clock tree stage
==========================================================================================

The timing ECO (``flow/eco.tcl``, the content of commit 51bc851) ran on the
routed database of ``ticket_route_1``, beside the slice's, on four threads.
On estimated wires it did what the word gates needed, with a BUFx8 under each
of the 1,024 word gates (two under the 2 gates whose flops lie more than 70 um
apart)::

    [INFO FLW-0991] before: clock-pin slew worst 479.6 ps at g_bank[1].u_bank.u_drain.g_word[36].word_q[4]$_DFF_P_/CLK, 8192 pins over 60 ps
    [INFO FLW-0992] 1024 clock gates got a buffer under them (BUFx8_ASAP7_75t_R), 2 of them two
    [INFO FLW-0991] clock buffers: clock-pin slew worst 62.3 ps at g_bank[3].u_bank.u_drain.g_word[16].word_q[6]$_DFF_P_/CLK, 2 pins over 60 ps
    [INFO FLW-0990] repaired slow: setup 2.1 ps, hold 23.0 ps, setup tns 0.0 ps
    [INFO FLW-0994] 1902 cells added, 1906 nets changed and 1902 added

(slews of the slow corner). A trial at the typical corner alone gave 48.6 ps
at worst with the same buffers. The incremental global route of the 3,808
changed and new nets took about 20 minutes on one thread, and the detailed
router's first pass then ended with 41,697 violations, against 24,158 when the
whole unit was routed from scratch in ``ticket_route_1``. At 63% of the core
filled, the 1,902 new cells went into the gaps between locked cells, where
their pins were hard to reach. The run was stopped there, since it could not
have ended within the session, and its database was not kept.

The word-gate buffers therefore move to the ticket unit's clock tree stage
(``flow/cts_post_gates.tcl`` with ``flow/gate_buffers.tcl``), ahead of the
stage's repair, and global routing keeps more room on M2 and M3
(``flow/grt_partition.tcl``). That rebuild has reached global route:

=============================== ============== ==============
                                clock tree     global route
=============================== ============== ==============
word gates buffered             1,024 (2 split)
setup WNS at SS (ps)            +2.1           +7.6
hold WNS (ps)                   +8.0           +8.0
hold buffers added              3,286          702
overflow                                       0
M2 / M3 / M6 use of capacity                   55% / 65% / 13%
=============================== ============== ==============

It has not been routed, so the ticket unit's figures of record remain those
of ``ticket_route_1``, and the top of ``top_route_1`` and ``top_eco_1`` uses
its views.
