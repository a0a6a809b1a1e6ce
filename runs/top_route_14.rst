Top: slew, setup and hold on the timing ECO's routed wires (top_route_14)
=========================================================================

``make build/rov_top/final.gds`` at commit d8f096d, on 8 threads, from the timing ECO's routed
database of ``top_route_13`` (``build/rov_top/eco.odb``). The finishing stage's
stamp changed and no other, so the make ran the new routed-timing step
(``flow/top_routed_timing.tcl``) and then the finishing stage. The step's
session started at 15:40.

Why
---

Sign-off of ``top_route_13`` (its record) was open on slack, clocks and
electrical alone. Every miss sat on nets that the timing ECO had added and
judged on their estimate:

- the ECO's clock-pin buffers (``eco_leaf_buf*``) at the far ends of long
  branch wires on M2 to M6, whose inputs read 207 to 224 ps of slew;
- the leaf buffers that share those branches;
- the hold buffers.

The ECO had read setup +21.3 ps and hold +0.1 ps. Sign-off read setup
-20.2 ps at SS, hold -54.0 ps at FF on 174 endpoints, and 6 pins over the slew
limit.

The step
--------

The step reads the ECO's routed database and extracts it in a session of its
own, as the final report does. It then reads the constraints again over the
extracted wires (see below) and, on those wires:

1. gives a buffer of its own to the loads of each data net over 300 ps, and
   of each clock net over 200 ps. The buffer stands halfway from the driver
   to the loads' middle, one for the loads west of the driver and one for
   those east of it;
2. repairs setup by Vt swaps and sizing alone, to 10 ps;
3. repairs hold with the flow's hold buffers, to the 8 ps margin. An endpoint
   that the repair leaves gets delay cells ahead of its pin, as far as its
   setup allows.

It then routes the changed nets as the ECO does: guides from a full global
route with no wire in place, and attempts that resume from one that ends with
violations. A Vt swap keeps the cell's layout, and its nets keep their wires.
The nets of the two registers at whose pins the ECO's routes stopped on
DRT-1231 are routed again from the start.

Three sessions
--------------

The first session read hold at FF as -66.2 ps with 944 endpoints missing,
against sign-off's -54.0 ps and 174. The constraints count the port budgets
from the register at the mean clock arrival (``at_mean_arrival``), which they
pick when they are read. The session had read them on the estimated wires,
before the extraction, so the reference register lay 21.7 ps earlier than the
one sign-off picks. Read again after the extraction, the same database gave
sign-off's figures exactly: -20.2 ps, -35.4 ps and -54.0 ps. The ECO
(``flow/top_eco.tcl``) reads the constraints the same way as that first
session, so its readings of the top's port paths are not sign-off's either.

The second session read the constraints after the extraction. With one
threshold of 300 ps for every net, it buffered the far loads of seven nets,
one of them the register tree's far leaf. It then swapped 13 cells' Vt
(setup +10.5 ps) and inserted 299 hold buffers. That left
``l2b3_ready`` into ``u_slice3/l2_ready`` at -40.4 ps. The delay cell that
then closed that hold cost 39 ps of setup on the same pin, so the session was
stopped before its route.

The cause of that pin's miss is the slice's clock. It reaches ``u_slice3/clk``
through an ECO clock-pin buffer at the end of 160 um of wire. That buffer's
input reads 223.5 ps at SS, and the clock arrives 70 ps after the ECO's
balance at FF (264.2 ps against 194.2 ps). A crossbar entry's branch had four
loads at 210 to 215 ps, and the scan link that missed by 54.0 ps captures
behind one of them. Those are clock-net loads, so the third session, this run,
gives clock loads over 200 ps a buffer too. Its delay cells take the longest
of ``HB4xp67`` to ``HB1xp67`` that keeps the endpoint's setup at 10 ps, and
are undone where none does.

The third session's readings (``5_2_routed_timing.log``; ps; the nets that
the step changed are estimated, the rest extracted)::

    extracted   slow: setup -20.2, hold -35.4   fast: setup 198.3, hold -54.0   (6 and 174 endpoints miss hold)
    slew        slow: setup -20.2, hold  -0.6   fast: setup 201.0, hold -20.0   (0 slew violations)
    setup       slow: setup  12.0, hold  -0.6   fast: setup 201.0, hold -20.0   (13 Vt swaps)
    hold        slow: setup  12.0, hold   8.4   fast: setup 201.0, hold   2.3   (220 hold buffers, 0 endpoints miss)

The slew step buffered five data nets and three clock nets: the register
tree's ``clknet_1_1_0_clk_regs`` on both sides, the crossbar entry branch, and
``u_slice3``'s clock net. Those buffers alone took hold from -35.4 to -0.6 ps
at SS and from -54.0 to -20.0 ps at FF. In all, 230 cells were added and 224
nets changed. The guide session's global route of every net had no overflow,
and 496 nets without a wire were routed on its guides while 21,148 kept
theirs.

Two things this step does not mend. At SS, 6 register clock pins read over
60 ps; the worst is ``slice_rst_n[2]`` at 98.9 ps, at the end of an ECO
clock-pin buffer's 105 um net. Nor does it judge port skew.

Detailed route
--------------

Attempt 0 (``5_2_eco_route_0.log``) read::

    pass:        0     1    2    3   4   5   6   7-10  11-14  15-16  17-31
    violations:  2727  629  531  60  32  32  5   5-4   4-3    3-2    2

Passes 0 to 6 took 22.9, 22.2, 9.7, 8.8, 16.7, 9.3 and 28.6 min.

``top_route_13``'s ECO route read 6,644, 1,309, 1,051, 208 and 86 in its
first five passes. The attempt ended at its limit of 32 passes, with 2
violations after 3 h 22 min (cpu 17 h 48 min). Both were metal spacing on M2
and M3, a few nm wide, between ``net4931`` and ``u_slice1``'s obstruction at
(210.16, 133.8) um. That is the slice's north-east corner, where
``top_route_13``'s ECO route spent its last passes too. ``net4931`` is one of
the data nets whose far loads the step buffered: the buffer was placed at
(207.5, 134.4) um, halfway to its loads, and legalized beside that corner.
Passes 5 to 31 all worked on that one place.

Attempt 1 started from attempt 0's database with three nets unrouted:
``net4931``, ``net9794`` and ``u_crossbar.g_slice[1].u_output.xw_write[119]``.
Early in its first pass it reported DRT-1231 at
``u_crossbar.g_port[3].u_port.g_entry[0].entry_write[154]``'s SE. That is one
of the two registers whose nets attempt 0 had already routed again from the
start.

Attempt 1 stopped there, and attempt 2 started from attempt 0's database
with the nets of that register and the three nets unrouted
(``5_2_eco_route_2.log``). Its first pass, over the whole die, read 456
violations in 24 min, and its second 310 in 34 min. The revision landed while
its third pass was running, so this run has no final database and no
sign-off. Since the route is still open, the step's readings above are its own
estimate, not results.
