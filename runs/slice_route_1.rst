Slice routed to GDS, and its first whole sign-off run
=====================================================

``rov_slice`` of commit 245ab8d (RTL of 6b5c30f) from the placed database of
``slice_place_4``: clock tree on the clock port's net and the large gates only,
hold repaired to 8 ps, global route with no overflow (M2 47%, M3 58% of
capacity), and detailed route on four threads. The router needed seven passes
and about three and a half hours on a loaded machine, most of it at pin access
(M2 end-of-line keep-outs)::

    iteration   0       1      2      3     4 ... 6
    violations  11,458  2,408  2,031  113   ... 0

The flow's final report, extracted, in the functional mode: setup -5.9 ps
(TNS -70.2 ps) at SS, hold +5.6 ps at SS and +2.5 ps at FF.

The whole ``signoff run`` on this database (``-j 4 --record``) ended FAIL.
Routing, DRC, LVS, power, crossings, equivalence and the function checks pass.
The misses, each on the pending list:

=========== ==============================================================
check       result
=========== ==============================================================
structure   ``test_mode`` unread in the slice
slack       setup -1.0 ps at SS in func, ``l2_ready`` to the L2 FIFO, 3 endpoints
clocks      clock-pin slew 177 ps at TT against 60 ps, 1,183 of 4,817 pins
electrical  16 pins up to 0.343 ns against the 0.32 ns slew limit
ir          1.011% of VDD against 1%
=========== ==============================================================

Other figures of the run: 22,098 placed cells, 3,631 um2 of cells, 56.8%
utilization with taps and macros, 187,288 um of signal wire, 34.3 mW in the
sustained workload, clock skew 110 ps and latency 305 ps at SS.

The clock-pin slew comes from the word and tag gates, which drive their flops
without a tree. On a copy of the final database, ICGx4 in place of ICGx1 on
the 174 gates without a tree took the worst clock-pin slew at TT from 177 to
87 ps and the pins over 60 ps from 1,183 to 24; the remaining 24 are on the
register leaves that also carry the SRAM clock pins. That change has not been
routed yet.

The setup miss is the ``l2_ready`` input, whose 625 ps budget counts from the
mean clock arrival (335 ps at SS), into the output register of the L2 FIFO,
whose clock arrives 68 ps before that mean. Repair at global route had left it
at +0.3 ps, and the extracted wires took the rest.

========================== ============ ============ ============
                           placed       global route routed,
                           (place 4)                 sign-off
========================== ============ ============ ============
setup WNS at SS (ps)       +42.4        +0.3         -1.0
hold WNS (ps)              -2.9         +8.0         +2.5 (FF)
overflow / DRC markers     0.099 / -    0 / -        0 / 0
cells placed               19,198       22,098       22,098
cell area (um2)            3,270        3,631        3,631
utilization                52.1%        56.8%        56.8%
========================== ============ ============ ============
