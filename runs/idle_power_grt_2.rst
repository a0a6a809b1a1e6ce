Idle power on the post-freeze RTL, at global route
==================================================

``make check-idle-power CHECK_STAGE=grt TIMING_THREADS=2`` on the
global-route databases of ``slice_route_2``, ``ticket_route_2`` and
``top_grt_4`` (commit bf84969, RTL of e573293). It ran beside the top's
detailed route and took 20 min. As in ``idle_power_grt_1``, the export
estimates every level's wires from placement.

==================================== ===================== =====================
                                     ``idle_power_grt_1``  this run
==================================== ===================== =====================
top's RTL                            718a7e5               e573293
workload standard-cell power         51.217 mW             49.823 mW
idle standard-cell power             1.747 mW              3.952 mW
idle share (limit 15%)               3.41%                 7.93%
==================================== ===================== =====================

The rise is the cost that the design review's finding P2 foresaw. Each
shader port's input stage now opens the gate of the entry that would take the
next write whenever the port is ready, so in idle one entry of each of the
four ports clocks its 205 payload flops on every edge, 820 flops in all. The
review estimated 0.46 to 1.55 mW for them without wires or clock tree; the
measured rise is 2.2 mW with the gated subtrees' buffers and wires. The bench's
idle window holds each port's payload at its last write, so the flops do not
toggle. The share stays under the limit. The final netlists have not been
measured on this RTL.
