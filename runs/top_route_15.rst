Top: port skew, clock-pin slew and a corner keep-out in the routed-timing step (top_route_15)
============================================================================================

``make build/rov_top/final.gds`` at commit 8a29380, on 8 threads, from the timing ECO's routed
database of ``top_route_13`` (``build/rov_top/eco.odb``). The finishing stage's
stamp changed and no other, so the make ran the routed-timing step
(``flow/top_routed_timing.tcl``) and then the finishing stage. The step's
session started at 21:26.

Why
---

``top_route_14`` (its record) ran the step as commit d8f096d wrote it. Two
things were left:

- Its route's first attempt went from 2,727 violations to 4 by its 10th pass.
  From then to its 32nd pass, every violation left was on ``net4931``, whose
  new buffer the step had legalized 0.54 um above ``u_slice1``'s north-east
  corner. A resuming attempt then stopped on DRT-1231 at one of the two
  registers whose nets the step unroutes first.
- Sign-off of ``top_route_13`` is also open on clocks, which the step did not
  judge: port skew 92.2 ps at SS against 52.1 ps (and 86.3 and 86.0 ps at TT
  and FF), and clock-pin slew 85.5 ps at TT against 60 ps at
  ``slice_rst_n[2]``.

What changed (commits a7eca5b and 8a29380)
------------------------------------------

- Register clock pins over 60 ps at SS get the clock buffer halfway, as clock
  nets over 200 ps already did (``ROUTED_TIMING_CLOCK_PIN_SLEW``). The step's
  log line for such a net still names the 200 ps of the clock-net rule.
- A port-skew stage (1b) follows the slew stage. In rounds, it takes every
  register of ``clk`` on a port path within 40 ps of their mean at SS (max
  arrival) and FF (min arrival). A late register's clock path takes a faster
  Vt, one cell a round, from the register up. A cell is swapped only if no
  port register that it clocks lies before the mean. The early registers on
  one clock net get a BUFx4 ahead of their clock pins.
- New cells are legalized with a hard placement blockage of 2.16 um
  half-width at each partition corner; the blockages are removed after the
  legalization.
- A resuming route attempt also unroutes the nets of the two registers named
  in ``ROUTED_TIMING_UNROUTE_FIRST``.
- The first session of this run stopped in the hold stage's delay-cell mend
  (STA-0116): with two corners loaded, each cell has a copy in each corner's
  library, and ``replace_cell`` took both. ``top_route_14``'s repair had left
  no endpoint, so that code had not run before. Commit 8a29380 passes the
  cell's name; this run is the second session.

The step's readings
-------------------

From ``5_2_routed_timing.log`` (ps; the nets that the step changed are
estimated, the rest extracted)::

    extracted   slow: setup -20.2, hold -35.4   fast: setup 198.3, hold -54.0   (6 slew violations; 6 clock pins over 60 ps, worst 103.2)
    slew        slow: setup -20.2, hold  -0.6   fast: setup 201.3, hold -20.0   (0 slew violations; 0 clock pins over 60 ps, worst 59.8)
    port skew   slow: setup -20.2, hold -26.3   fast: setup 203.2, hold -16.6
    setup       slow: setup  15.4, hold -26.3   fast: setup 203.2, hold -16.6   (13 Vt swaps)
    hold        slow: setup  15.4, hold   5.6   fast: setup 203.2, hold   8.0   (239 hold buffers, 1 delay cell, 0 endpoints miss)

Port registers of ``clk`` (1,737), offset from their mean::

    round 0   SS -85.0 to +66.8   FF -45.2 to +55.6   (193 and 10 beyond 40 ps)
    round 1   SS -36.3 to +42.1   FF -24.2 to +44.2   (19 clock cells to a faster Vt, 13 buffers)
    round 2   SS -36.0 to +41.5   FF -24.2 to +44.3   (1 more Vt swap; none possible after it)

The early registers hang directly on the first buffer below a crossbar
entry's clock gate (``clkbuf_1_*__f_*entry_clk``), one stage less than their
neighbours; the late ones sit on leaves two buffers below the gate. The four
``slice_rst_n`` registers, which sign-off found up to 86 ps late at TT and FF,
are among the 1,737 and so lie within those ranges at SS and FF. TT is not
loaded in the step, so its port skew is first read at sign-off.

The port-skew stage printed STA-0101 ("object 'NULL' not found") 9 times, 5
in its first round and 2 in each later one; its counts match a probe of the
same stages, but where the warning comes from was not traced.

In all the step added 267 cells (14 slew buffers, 13 port-skew buffers, 239
hold buffers and one delay cell), swapped 32 cells' Vt and changed 261 nets.
None of the new cells lies within 2.16 um of a partition corner. The guide
session's global route of every net ended without overflow (16.8% of the
resources used), and 593 nets without a wire were routed on its guides while
21,088 kept theirs.

Detailed route
--------------

Attempt 0 (``5_2_eco_route_0.log``) began at 21:39 and read, pass by pass::

    pass:        0     1    2    3    4   5    6    7    8    9    10   11   12  13   14-15
    violations:  4245  923  709  122  55  53   53   42   42   32   32   19   19  19   19
    minutes:     20.3  19.5 9.9  10.7 5.3 31.7 34.6 12.6 19.0 14.4 15.4 16.7 6.4 15.9 about 20

At 01:45, 4 h 6 min after it began, it was in pass 16 with the 19
violations that it had held since pass 11. The revision landed while it was
still running, and a stop ends every run: ``top_route_15`` has no final
database and no sign-off,
and the step's readings above are its own estimates, not results.

``top_route_14``'s attempt 0 read 2,727, 629, 531, 60, 32, 32 and 5 in its
first seven passes, and ``top_route_13``'s ECO route 6,644, 1,309, 1,051, 208
and 86 in its first five. The step now adds 267 cells and routes 593 nets
without a wire, against 230 and 496 in ``top_route_14``.

No new cell of the step lies within 2.16 um of a partition corner, yet the
violations gather at ``u_slice1``'s north-east corner (210.38, 133.92) um all
the same. After pass 5, 51 of the 53 lay within 4.8 um of it, four of them
on nets that the step changed (``net4931`` and a step buffer's output net);
the other two were 45 um east, on another step buffer's output net.
After pass 10, all 32 lay within 2.6 um of the corner, 11 of them against the
slice's obstruction, and none on a net that the step changed: they are on
kept nets' wires, such as crossbar outputs to ``u_slice2``
(``u_crossbar.g_slice[2].u_output.xw_write[199]``) and logic nets, and on
hold buffers' nets near the slice's north-edge pins. After pass 4 the router
works on that one place, mostly on one thread (its cpu time about equals its
elapsed time in passes 5, 6, 8 and 10), for 5 to 35 minutes a pass.

A likely cause, by reasoning and not tested: the slice's 239 north-edge pins
sit on M5 across its whole width, the last 0.84 um from its east edge, so
the wires that leave the pins nearest the corner meet, at the corner, the
wires that run north through the 10.4 um channel to its east.

What the next run needs
-----------------------

Two ways that have not been tried, both for the router's work at that corner:
unrouting, ahead of the route, every net whose wire passes within a few um of
``u_slice1``'s north-east corner, so that the router plans them afresh with
the changed nets on the full global route's guides; or keeping the
partitions' pins off their corners, which rebuilds the partitions and the top.
