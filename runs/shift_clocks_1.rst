Shift mode with every gated register clocked (slice_route_8, ticket_route_9, slice_eco1g_7, ticket_eco1g_4)
===========================================================================================================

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
``rov_ticket``   final    8,798       8,192       8,192                   8,192 unclocked, 8,192 untimed
================ ======== =========== =========== ======================= ==========================

The placed figures are from the runs of commit 77475c2 and from CI's run at
45e3bcb (the slice); the final figures from this build's final databases.
The top has not been checked: the check reads the top flat with both
partitions, and the top has no database of this build.

Sign-off on the mended constraints
----------------------------------

``signoff run signoff/LEVEL.toml --record`` on each partition's final
database (``-j 4`` for the slice, ``-j 8`` for the ticket unit), and
``signoff/rov_slice_eco.toml`` on the slice's 1.0 GHz round (``make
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
``ticket_route_9``  func   +21.3, +118.0, +166.9    +30.1, +18.6, +8.1       ``SIGNOFF PASS``, 27 passed
``ticket_route_9``  shift  +4,556.6, +4,689.7,      +30.1, +18.6, +8.1
                           +4,761.8
``ticket_eco1g_4``  func   +10.7, +97.4, +137.3     +31.2, +18.6, +8.1       ``SIGNOFF PASS``, 28 passed
``ticket_eco1g_4``  shift  +4,556.9, +4,689.5,      +31.2, +18.6, +8.1
                           +4,761.9
=================== ====== ======================== ======================== ==============

``ticket_eco1g_4`` is ``signoff run signoff/rov_ticket_eco.toml -j 4 --record``
on the ticket unit's two 1.0 GHz rounds (``make build/eco/rov_ticket/final.gds``
at commit ef3d217, on 8 threads over ``ticket_route_9``). Round 1 made the
changes of ``ticket_eco1g_3`` (3 cells added, 3 resized, 18 Vt swaps, 2
moved) and its route ended clean after 22 passes; round 2 resized one cell,
and its route ended clean after 7.

Every figure that ``runs/signoff.csv`` holds equals the one recorded before
the mend (``slice_route_7``, ``slice_eco1g_6``, ``ticket_route_8``,
``ticket_eco1g_3``) except the exception count, which is now 2 at both
partitions in both revisions: the gates' ``SE`` case is
counted beside the test pins' case. At every corner the worst shift hold is
on the same path as the worst func hold. In the slice that is at FF
``in_addr[30]`` into ``u_sram_tag``'s write data in the base, and
``u_tags.ins_slot[0]`` into ``u_sram_lo``'s write address at 1.0 GHz. In the
ticket unit, at TT and FF, it is a scan link between two gated issue-word
registers (at FF ``g_bank[2].u_bank.u_issue.g_word[70].word_q[7]`` into
``g_word[40].word_q[0]``'s scan input), +8.1 ps, which shift mode now times,
in the base and at 1.0 GHz. No scan link needed an ECO.

The slice's detailed route passed through the same violation counts as
``slice_route_3`` (9,473 and 2,072 in its first two passes), and its ECO met
DRT-1231 once and routed on the second attempt, as before. The ticket unit's
timing ECO routed on its first attempt, and its routed-slew step met DRT-1231
once and routed clean on the second. On this machine the detailed routes took
about twice the records' time: the slice's 1 h 15 min on 4 threads (31 to
35 min before), the ticket unit's 2 h 27 min on 8 (66 to 68 min before).

Not run in this build
---------------------

- The top in both revisions: its build, the check on its flat netlist and its
  sign-off (record ``top_grt_15``).
