Ticket unit rebuilt with buffered word gates, routed, ECO and sign-off
=====================================================================

``rov_ticket`` of commit 9f2fa39 (RTL of 718a7e5), built from its netlist by
``make build/rov_ticket/rov_ticket.lef build/rov_ticket/final.gds`` on four
threads, with the clock tree stage of ``ticket_eco_1``: a BUFx8 under each
word gate whose flops lie 5 um or more apart, put in ahead of repair, and the
partitions' global-route adjustments.

========================== =========== =========== =========== ===================
                           placed      clock tree  global      final, extracted
                                                   route
========================== =========== =========== =========== ===================
setup WNS at SS (ps)       +49.3       +0.8        +7.6        +6.1
hold WNS (ps)              -1.1        +5.6        not read    +7.6 SS, -2.0 FF
cells placed, cell area    23,893,     -           -           (sign-off below)
                           5,168 um2
hold buffers added         -           3,286       702         61 (ECO)
utilization                57.5%       -           -           66%
========================== =========== =========== =========== ===================

Placement and global route came out as in ``ticket_place_4`` and
``ticket_eco_1``. The tree stage buffered all 1,024 word gates (2 of them
with two buffers). Global route used 55% of M2 and 65% of M3 with no
overflow. Detailed routing took 1 h 51 min on four threads in twelve passes
(24,934, 7,020, 5,974, 374, 42, 17, 14, 14, 8, 1, 1, 0 violations), against
3 h 45 min for ``ticket_route_1`` on a loaded machine; the buffers and the
layer adjustments did not lower the first pass's count.

The timing ECO found every clock pin within 60 ps (56.8 ps worst at the slow
corner) and added 61 hold buffers::

    [INFO FLW-0990] before slow: setup 3.6 ps, hold 26.4 ps, setup tns 0.0 ps
    [INFO FLW-0990] repaired fast: setup 167.0 ps, hold 8.0 ps, setup tns 0.0 ps

Its route stopped twice on DRT-1231, each time at the D pin of a drain-copy
flop that the ECO had not touched (``g_bank[3].u_bank.u_drain.g_word[25]``
and ``g_bank[0]...g_word[23]`` first, then ``g_bank[1]...g_word[68]``). The
third attempt, in a session of its own with the nets of those three flops
unrouted, routed clean in 32 minutes (343, 71, 47, 3, 3, 0 violations).

Whole sign-off run
------------------

``signoff run signoff/rov_ticket.toml -j 6 --record``::

    SIGNOFF OPEN rov_ticket (not signed off): 23 passed; open: slack, clocks, electrical; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Clock-pin slew now passes (52.1 ps at TT, against 349 ps in
``ticket_route_1``), as do routing, DRC, LVS, drop (0.122%), power (5.66 mW),
crossings, equivalence and every function check. The three open checks are
rows of ``signoff/pending`` whose text now gives these figures::

    fail hold/func/FF: -0.001982 ns (at least 0), g_bank[1].u_bank.u_drain.g_word[44].word_q[0]$_DFF_P_/QN to g_bank[1].u_bank.u_drain.g_word[20].word_q[0]$_DFF_P_/SI; 1 of 18620 endpoints miss
    fail port_skew/func/SS/clk: 0.12851 ns (at most 0.052084), g_bank[1].u_bank.u_drain.g_word[36].word_q[4]$_DFF_P_/CLK at 0.5481, mean 0.4196; 2 of 384 port registers over
    fail slew/func/SS: 53 pins over; worst g_bank[2].u_bank.u_drain.g_word[99].word_q[4]$_DFF_P_/D 0.3833 ns (at most 0.32)

Setup is +4.0 ps at SS and hold +7.6 ps at SS. The slew misses are at the
drain-copy words' data pins, which the ECO's repair judged on estimated
wires; the port-skew miss is one drain word whose clock comes 128 ps after
the mean, which has not been traced. Other figures of the run: 29,865 placed
cells, 5,905 um2 of cells on a die of 9,473 um2 (65.6% utilization, a
pending row), 311,931 um of signal wire, clock skew 184 ps and latency 420
ps at SS. ``make check-scan-rov_ticket`` passes on this database: 8 chains, all 8,798 flops traced, 1,403 shift cycles in Icarus in 164 s.
