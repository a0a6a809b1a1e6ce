Slice at 1.0 GHz, first ECO round
=================================

``rov_slice`` of ``slice_route_3`` (commit 625d3e2, ``SIGNOFF PASS`` at
960 MHz), taken to 1.0 GHz by the ECO scripts of commit d37ec57 with
``make eco-revision``, on four threads. The round reads the base's final
database with the parasitics that the base's sign-off extracted, and sign-off
reads the result with ``signoff/rov_slice_eco.toml``. The run passed
sign-off, but its round had left the flow's don't-use list unset, and it was
run again with the list as ``slice_eco1g_2``.

Before the round
----------------

``make eco-outlook-rov_slice`` times the base at 1.000 ns on those
parasitics::

    [INFO FLW-0901] func SS setup: wns -30.9 ps, tns -1941.5 ps, 165 failing endpoints
    [INFO FLW-0901] func FF hold: wns 5.9 ps, tns 0.0 ps, 0 failing endpoints
    [INFO FLW-0901]   port l2_* to u_l2fifo                          156    34    -30.9   -1879.7
    [INFO FLW-0901]   port rt_* to u_rtfifo                            7    14     -8.2     -47.6
    [INFO FLW-0901]   port scan_* to u_tags                            2     2     -7.4     -14.2
    [INFO FLW-0901]   slice to u_tags                                  0   171      9.7       0.0
    [INFO FLW-0901] SLVT: 2830 of 21430 cells, 13.2%

The base's sign-off read +13.2 ps at 1,041.7 ps, which is -28.5 ps at
1,000 ps for every path, since the pin budgets keep their picoseconds. Our
session reads 2.4 ps less than that. Every failing path starts at a pin. The
worst is ``l2_ready`` into the L2 output FIFO's ``out_data``, where the pin's
BUFx2 drives an OR2x4 and a BUFx6f with 49 loads, whose 64 ps slew makes each
bit's OA211x2 (RVT) take 124 ps. ``rt_ready`` into the retire FIFO and
``scan_in`` into a chain's first flop miss by less.

What the round did
------------------

Setup is repaired to 10 ps with Vt swaps, sizing and buffering only, then
hold to the flow's 8 ps, and only the changed cells are legalized::

    [INFO RSZ-0100] Repair move sequence: VTSwapSpeed SizeUpMove BufferMove SplitLoadMove
    [INFO RSZ-0051] Resized 93 instances: 4 up, 0 up match, 0 down, 89 VT
    [INFO RSZ-0032] Inserted 5 hold buffers.
    [INFO FLW-0903] 5 cells added, 4 resized, 88 swapped to another Vt, 0 moved
    [INFO FLW-0904] 29206 of 29217 fillers kept
    [INFO FLW-0902] legalized, 18 nets estimated slow: setup 10.1 ps, tns 0.0 ps, hold 31.2 ps, tns 0.0 ps

The shared part of the ``l2_ready`` path became a BUFx3, an OR2x6 and a
BUFx10, all SLVT, and the bits' OA211x2 and AO21 cells took SLVT. The five
hold buffers stand at SRAM write pins, whose hold of 5.9 ps at FF was under
the flow's margin. A Vt swap keeps the cell's layout, so only the 18 nets of
the resized and new cells lost their wires. The detailed route took 15 min
21 s on its first attempt (613, 51, 33, 2, 2, 0 violations). Of the fillers,
11 gave way to the new cells and 15 new ones fill the gaps.

Figures
-------

========================= ================== ================= ====================
                          base at 1.0 ns     round 1, its own  sign-off of
                                             extraction        round 1
========================= ================== ================= ====================
func setup WNS, SS (ps)   -30.9              +10.1             +12.4
func setup TNS, SS (ps)   -1,941.5           0                 0
failing endpoints, SS     165                0                 0
func setup WNS, TT, FF    +66.4, +118.2      +95.7, +135.7     +95.7, +135.7
func hold WNS, SS, TT, FF +31.2, +16.3, +5.9 +31.4, +18.5, +8. 2 +33.2, +18.5, +8.2
shift setup WNS, SS       +4,516.5           +4,534.7          +4,533.5
shift hold WNS, FF        +5.9               +7.2              +8.2
SLVT share                13.2%              13.6%             13.6%
========================= ================== ================= ====================

The worst path at sign-off runs between registers, from the input register's
``in_ticket`` into a tag's successor index (+12.4 ps), the class that the
outlook read at +9.7 ps.

``eco/eco_changes.py`` (``make check-eco-changes``) counts 97 of the base's
21,430 cells changed (0.45%, against 3%): 88 Vt swaps, 4 resized, 5 added,
none moved or removed. The frozen check counts the same cells, with the Vt
swaps among ``cells_resized`` (92). ``make check-eco-changes-bad`` swaps 850
more cells from RVT to SLVT in a copy, and the count then fails at 4.42%.

Sign-off
--------

``signoff run signoff/rov_slice_eco.toml --only equiv,frozen --out
build/signoff/rov_slice_eco_proof1``::

    PASS  equiv        6 of 6 items passed, 44 s
    PASS  frozen       4 of 4 items passed, 55 s

with ``cells_added`` 5, ``cells_removed`` 0, ``cells_resized`` 92,
``cells_moved`` 0 and ``nets_rerouted`` 240. The whole run, ``signoff run
signoff/rov_slice_eco.toml -j 4 --record``::

    SIGNOFF PASS rov_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Its other figures: clock latency 308.1 ps, clock skew 53.8 ps, port skew
24.7 ps, clock-pin slew 47.8 ps at TT, drop 0.90%, no DRC or router
violation, 3,603.9 um2 of cells, 56.4% utilization and 35.30 mW at 1.0 GHz
(34.39 mW at 960 MHz). ``scripts/scan_shift.py`` on the ECO database shifts all
four chains (1,403 cycles in 37 s).

What was wrong
--------------

The flow's own stages set ``DONT_USE_CELLS`` themselves, and a round in a
session of its own did not. The repair therefore sized one NAND2x1 to a
NAND2x1p5, which the flow keeps out, and swapped two of the base's HB3xp67
hold buffers to SLVT. Flops and clock gates could have been sized too, and
no flop was. Commit 7f46e53 sets the list in the round.

Unchecked
---------

The lock check was not applicable in the build's worktree, which has no lock
folder beside it. On an export of the same commit beside the lock it passes
(``0 of 3 locked files are missing or changed``). Not run on the ECO
database: the project's utilization and gating check, which reads the top,
and flat timing, skew and idle power across the hierarchy, which wait for
the top's ECO.
