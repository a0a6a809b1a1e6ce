Slice at 1.0 GHz, first ECO round with the don't-use list
=========================================================

``rov_slice`` of ``slice_route_3`` (commit 625d3e2), taken to 1.0 GHz by
``make eco-revision`` with the ECO scripts of commit 7f46e53, on four
threads. This is ``slice_eco1g_1`` again, now with the flow's don't-use list
set in the round, which that run had left out. The database that it writes is
the slice's 1.0 GHz revision.

Before the round
----------------

On the base's sign-off parasitics at 1.000 ns the slice misses by 30.9 ps at
SS on 165 endpoints, all on paths from pins (``slice_eco1g_1`` has the
classes and the specification's section on timing at 1.0 GHz the table). The
worst is ``l2_ready`` into the L2 output FIFO's output register, whose shared
part (the pin's BUFx2, an OR2x4 and a BUFx6f with 49 loads) gives each bit's
RVT OA211x2 a 64 ps slew and 124 ps of delay.

What the round did
------------------

::

    [INFO FLW-0902] extracted slow: setup -30.9 ps, tns -1941.5 ps, hold 31.2 ps, tns 0.0 ps
    [INFO RSZ-0051] Resized 94 instances: 4 up, 0 up match, 0 down, 90 VT
    [INFO RSZ-0032] Inserted 5 hold buffers.
    [INFO FLW-0903] 5 cells added, 6 resized, 86 swapped to another Vt, 0 moved
    [INFO FLW-0904] 29206 of 29217 fillers kept
    [INFO FLW-0902] legalized, 22 nets estimated slow: setup 10.1 ps, tns 0.0 ps, hold 31.2 ps, tns 0.0 ps

The swaps are 71 OA211x2 and 7 AO21x1 of the FIFO bits and eight buffers and
gates of the ready paths, all to SLVT. The shared part of the ``l2_ready``
path became a BUFx3, an OR2x6 and a BUFx10, and two of the base's HB3xp67
hold buffers on failing paths became BUFx3 (SLVT), where the first run had
kept them and swapped them to SLVT. A NAND2x1 became a NAND2x2 (LVT), where
the first run had taken a NAND2x1p5 from the don't-use list. The five new
hold buffers stand at SRAM write pins, whose hold of 5.9 ps at FF lay under
the flow's 8 ps margin.

The detailed route stopped on its first attempt after two passes (620 and 55
violations)::

    [ERROR DRT-1231] Pin u_l2fifo.out_data\[139\]$_DFFE_PP_/SI does not have access point
    [WARNING FLW-0984] detailed route attempt 0 stopped on DRT-1231; attempt 1 unroutes the nets of u_l2fifo.out_data\[139\]$_DFFE_PP_
    [INFO FLW-0982] 5 nets unrouted on the instances where an earlier attempt found no access point

That flop is not among the changed cells. The second attempt
routed clean in 14 min 10 s (635, 57, 35, 2, 2, 0 violations), and 14 new
fillers close the gaps that the 11 displaced fillers left.

Figures
-------

========================= ================== ================== ==================
                          base at 1.0 ns     round 1, its own   sign-off of
                                             extraction         round 1
========================= ================== ================== ==================
func setup WNS, SS (ps)   -30.9              +10.1              +12.6
func setup TNS, SS (ps)   -1,941.5           0                  0
failing endpoints, SS     165                0                  0
func setup WNS, TT, FF    +66.4, +118.2      +96.1, +136.0      +95.7, +136.0
func hold WNS, SS, TT, FF +31.2, +16.3, +5.9 +31.4, +18.5, +8.1 +33.2, +18.5, +8.1
shift setup WNS, SS       +4,516.5           +4,534.7           +4,533.5
shift hold WNS, FF        +5.9               +7.2               +8.1
SLVT share                13.2%              13.6%              13.6%
========================= ================== ================== ==================

``make check-eco-changes`` counts 97 of the base's 21,430 cells changed
(0.45%, against 3%): 86 Vt swaps, 6 resized and 5 added, none moved or
removed. ``make check-eco-changes-bad`` fails a copy with 850 more cells
swapped from RVT to SLVT (947 cells, 4.42%). No cell of the ECO is on the
flow's don't-use list but the hold buffers, which the flow's repair is given
for hold, as in the base.

Sign-off
--------

``signoff run signoff/rov_slice_eco.toml --only equiv,frozen --out
build/signoff/rov_slice_eco_proof2``::

    PASS  equiv        6 of 6 items passed, 35 s
    PASS  frozen       4 of 4 items passed, 43 s

with ``cells_added`` 5, ``cells_removed`` 0, ``cells_resized`` 92 (the Vt
swaps among them), ``cells_moved`` 0 and ``nets_rerouted`` 247. The whole
run, ``signoff run signoff/rov_slice_eco.toml -j 4 --record``::

    SIGNOFF PASS rov_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Its other figures: clock latency 308.1 ps (308.8 ps in the base), clock skew
53.8 ps, port skew 24.7 ps against 50 ps, clock-pin slew 47.8 ps at TT, drop
0.90% against 1%, no DRC or router violation, 3,603.8 um2 of cells, 56.4%
utilization and 35.30 mW at 1.0 GHz (34.39 mW at 960 MHz in the base). The
worst setup paths (+12.6 ps) are ``l2_ready`` and ``rt_ready`` into their
FIFOs, which the round repaired to its margin, and the first path between
registers follows at +13.2 ps, from the input register's ``in_ticket`` into
a tag's successor index, the class that the outlook read at +9.7 ps.

``scripts/scan_shift.py`` on the ECO database shifts all four chains (1,403
cycles in 36 s).

Unchecked
---------

The lock check was not applicable in the build's worktree, which has no lock
folder beside it. On an export of the commit beside the lock it passes
(``0 of 3 locked files are missing or changed``). Not run on the ECO
database: the project's utilization and gating check, which reads the top,
and flat timing, skew and idle power across the hierarchy, which wait for
the top's ECO.
