Shift-mode clocking of the top, read flat with both partitions (top_route_13)
=============================================================================

``make check-shift-clocks check-shift-clocks-bad TIMING_THREADS=3`` at commit
c0459b7, on the final databases of ``top_route_13``, ``slice_route_8`` and
``ticket_route_9``. The check reads every level's netlist and extracted
parasitics as the flow left them (``scripts/export_level.tcl``) and times
shift mode under each level's base constraints and its 1.0 GHz constraints
(``scripts/shift_clocks.tcl``). The top is read flat with both partitions'
netlists. Every session passed, and each ``-bad`` case failed as it must.

================ =========== =========== ======================= ============================
level            clock pins  gated       gated scan inputs timed without the mend
                             registers   (both constraint sets)
================ =========== =========== ======================= ============================
``rov_slice``    4,820       2,880       2,880 of 2,880          2,880 unclocked, 2,880 untimed
``rov_ticket``   8,798       8,192       8,192 of 8,192          8,192 unclocked, 8,192 untimed
``rov_top``      31,316      31,065      31,053 of 31,053        31,065 unclocked, 31,053 untimed
================ =========== =========== ======================= ============================

No register clock pin was left without a clock, and no gated scan input
without a hold check, at any level under either constraint set. The top's
figures count the partitions' registers too, since it is read flat. Of its
31,065 gated registers, 31,053 have a scan input.

The ``-bad`` column is ``make check-shift-clocks-bad``. It runs the same
check on copies of the constraints in which shift mode leaves the gates'
``SE`` pins at 1 (``tests/cases/shift_gates_closed.py``). Every gated
register then loses its clock and every gated scan input its check, and each
level fails.

The logs are ``build/timing/final/shift_clocks_LEVEL_CONSTRAINTS.log``, and the
bad cases' logs are ``shift_clocks_LEVEL_gates_closed.log``.
