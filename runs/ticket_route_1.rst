Ticket unit routed to GDS, and its first whole sign-off run
===========================================================

``rov_ticket`` of commit 245ab8d from the placed database of ``ticket_place_4``:
a clock tree on the clock port's net only, since none of the 1,024 word gates
drives more than 12 flops, 410 buffers on ``scan_en``, hold repaired to 8 ps
with 3,388 hold buffers in all, global route with no overflow (M2 52%, M3 63% of
capacity), and detailed route on four threads beside the slice. The router took
3 h 45 min on the loaded machine. Iteration 0 left 24,158 violations, 7,764 of
them end-of-line keep-outs on M2 at the cells' pins::

    iteration   0       1      2      3    4   5
    violations  24,158  5,768  5,469  265  2   0

After the tree and its buffers the cells fill 63.1% of the core, against 57.5%
when placed, and 66 of the 360 bins of 5 by 5 um were over 75% at global route.

The flow's final report, extracted, in the functional mode: setup -2.3 ps at SS,
hold -12.1 ps at SS and -1.5 ps at FF. Sign-off read setup at +2.9 ps.

The whole ``signoff run`` on this database (``-j 4 --record``) ended FAIL.
Routing, DRC, LVS, drop, gate-level simulation, mutants, equivalence,
crossings, power and the bench pass, and these checks failed::

    FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    FAIL  electrical   fail slew/func/SS: 1359 pins over; worst g_bank[1].u_bank.u_drain.g_word[36].word_q[3]$_DFF_P_/CLK 0.5344 ns (at most 0.32)
    FAIL  slack        fail hold/func/SS: -0.012084 ns (at least 0), g_bank[1].u_bank.drain_q[3]$_DFFE_PP_/QN to g_bank[1].u_bank.u_drain.g_word[36].word_q[4]$_DFF_P_/D; 2 of 18620 endpoints miss
    FAIL  slack        fail hold/func/FF: -0.001487 ns (at least 0), g_bank[2].u_bank.u_issue.g_word[13].word_q[7]$_DFF_P_/QN to g_bank[2].u_bank.u_issue.g_word[48].word_q[6]$_DFF_P_/SI; 3 of 18620 endpoints miss
    FAIL  clocks       fail slew/func/TT: 348.59 ps (at most 60), g_bank[1].u_bank.u_drain.g_word[36].word_q[3]$_DFF_P_/CLK; 8192 of 8798 pins over
    FAIL  clocks       fail port_skew/func/SS/clk: 0.12532 ns (at most 0.052084), g_bank[1].u_bank.u_drain.g_word[36].word_q[3]$_DFF_P_/CLK at 0.5273, mean 0.402; 2 of 384 port registers over

The slew, port skew and hold misses all come from the word gates, which drive
their 8 flops without a buffer. The flops of one word lie far apart, so a gated
net carries about 30 fF of wire. On word 36 of bank 1 the gate's output reaches
the flops 229 ps after its input with a slew of 523 ps at SS::

    8   33.5550    0.5236    0.2291    0.5208 ^ g_bank[1].u_bank.u_drain.g_word[36].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)

A larger gate does not cure it. On this database, with its extracted wires, the
worst clock-pin slew at TT is:

============ ======= ===================
word gate    worst   pins over 60 ps
============ ======= ===================
ICGx1        349 ps  8,192 of 8,798
ICGx2        204 ps  8,105
ICGx4        141 ps  2,107
ICGx5        131 ps  880
============ ======= ===================

The word gates therefore need buffers under them, as the stock tree and the
buffer-list trial of ``ticket_cts_1`` gave (3,623 buffers of 629 um2 in that
trial), or their flops placed together beside the gate. ``test_mode`` is now
allowed by name, as in the slice. None of this has been rerun.

========================== ============ ============ ============
                           placed       global route routed,
                           (place 4)                 sign-off
========================== ============ ============ ============
setup WNS at SS (ps)       +49.3        +0.9         +2.9
hold WNS (ps)              -1.1         +8.0         -12.1 (SS)
overflow / DRC markers     0.099 / -    0 / -        0 / 0
cells placed               23,893       28,189       28,189
cell area (um2)            5,168        5,674        5,674
utilization                57.5%        63.1%        63.1%
========================== ============ ============ ============

Other figures of the run: 9,473 um2 of die, 287,610 um of signal wire and
5.6 mW in the sustained workload. The run wrote its figures to
``runs/signoff.csv``.
