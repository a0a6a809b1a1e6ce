Shift mode with every gated register clocked (slice_route_8, ticket_route_9, slice_eco1g_7)
===========================================================================================

The constraints of every level in both revisions now hold the clock gates'
``SE`` pins at 0 in shift mode (commit 77475c2, ``rov_open_clock_gates`` in the
mode settings). Before that, the shift mode's case analysis of 1 on
``scan_en`` reached each ``ICGx1``'s ``SE``, and OpenSTA disabled the gate's
conditional ``CLK`` to ``GCLK`` arcs, so no register behind a gate had a clock
and no scan link between gated flops was timed. The flow times func mode with
the test pins free, so the layout does not change with the mend; each stage's
stamp hashes the constraints, so every level was laid out again at commit
45e3bcb, on an empty build folder, on 4 threads (slice) and 8 (ticket unit).

The project's check
-------------------

``make check-shift-clocks`` times shift mode under each level's base and ECO
constraints: every register's clock pin must see both edges of its clock, and
every scan input of a register behind a gate must have a hold check.
``make check-shift-clocks-bad`` runs it on copies of the constraints without
the mend (``tests/cases/shift_gates_closed.py``) and must fail.

================ ======== =========== =========== ======================= ==========================
level            database clock pins  gated       gated scan inputs timed without the mend
                                      registers   (both constraint sets)
================ ======== =========== =========== ======================= ==========================
``rov_slice``    placed   4,820       2,880       2,880                   2,880 unclocked, 2,880 untimed
``rov_slice``    final    4,820       2,880       2,880                   2,880 unclocked, 2,880 untimed
``rov_ticket``   placed   8,798       8,192       8,192                   8,192 unclocked, 8,192 untimed
================ ======== =========== =========== ======================= ==========================

The placed figures are from the runs of commit 77475c2 and from CI's run at
45e3bcb (the slice); the slice's final figures from this build's final
database. The top has not been checked: the check reads the top flat with both
partitions, and the top has no database of this build.

Sign-off on the mended constraints
----------------------------------

``signoff run signoff/rov_slice.toml -j 4 --record`` on the slice's final
database, and ``signoff/rov_slice_eco.toml`` on its 1.0 GHz round (``make
build/eco/rov_slice/final.gds``), slack in ps:

=================== ====== ======================== ======================== ==============
run                 mode   setup at SS, TT, FF      hold at SS, TT, FF       verdict
=================== ====== ======================== ======================== ==============
``slice_route_8``   func   +13.2, +108.2, +161.6    +32.7, +16.3, +5.9       ``SIGNOFF PASS``, 28 passed
``slice_route_8``   shift  +4,515.0, +4,655.4,      +32.7, +16.3, +5.9
                           +4,729.4
``slice_eco1g_7``   func   +12.6, +95.7, +136.0     +33.2, +18.5, +8.1       ``SIGNOFF PASS``, 29 passed
``slice_eco1g_7``   shift  +4,533.5, +4,668.0,      +33.2, +18.5, +8.1
                           +4,735.9
=================== ====== ======================== ======================== ==============

Every figure equals the one recorded before the mend (``slice_route_7``,
``slice_eco1g_6``) except the exception count, which is now 2 at the slice:
the gates' ``SE`` case is counted beside the test pins' case. The worst shift
hold at each corner is on the same path as func hold (at FF,
``in_addr[30]`` into ``u_sram_tag``'s write data in the base, and
``u_tags.ins_slot[0]`` into ``u_sram_lo``'s write address at 1.0 GHz), so
every scan link behind a gate, now timed, holds at least that slack, and no
link needed an ECO. The slice's detailed route passed through the same violation counts as ``slice_route_3`` (9,473 and 2,072 in its
first two passes) and its ECO met DRT-1231 once and routed on the second
attempt, as before. On this machine the detailed routes took about twice
the records' time: the slice's 1 h 15 min on 4 threads (31 to 35 min
before), the ticket unit's 2 h 27 min on 8 (66 to 68 min before).

Not run in this build
---------------------

- The ticket unit's sign-off and the check on its final database: its layout
  (``ticket_route_9``) was still in the routed-slew step's second detailed
  route attempt, after DRT-1231 in the first, when this record was written.
- The ticket unit's 1.0 GHz rounds and their sign-off on the mended
  constraints.
- The top in both revisions: its build, the check on its flat netlist and its
  sign-off.
