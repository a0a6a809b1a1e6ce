Top on the post-freeze RTL: detailed route and timing ECO
=========================================================

``rov_top`` of commit bf84969, taken on from the global-route database of
``top_grt_4`` by ``make build/rov_top/final.gds`` on eight threads, around the
views of ``slice_route_2`` and ``ticket_route_2``. The partitions' own rebuild
ran beside it on eight more threads.

Detailed route
--------------

The route ended clean after 22 passes in 1 h 26 min::

    iteration   0       1      2      3      4    5    6    7    8   ... 18  19  20  21  22
    violations  14,644  5,522  4,681  1,116  440  195  167  121  68  ... 30  21  20  20  0

From pass 8 on, every violation lay within x = 199 to 233 um and y = 158 to
161 um, along the north edge where the shader ports enter. There the ports'
input buffers and their hold buffers (4,903 at the top, most of them on the
shader ports' inputs) stand beside the input-entry registers.

Timing ECO
----------

The ECO extracts the routed wires first. Against the placement estimates it
reads::

    [INFO FLW-0990] before slow: setup -54.8 ps, hold -19.4 ps, setup tns -162.9 ps
    [INFO FLW-0990] extracted slow: setup -61.2 ps, hold -54.0 ps, setup tns -190.8 ps
    [INFO FLW-0990] extracted fast: setup 111.1 ps, hold -38.0 ps, setup tns 0.0 ps
    [INFO FLW-0991] extracted: clock-pin slew worst 154.2 ps at u_crossbar.g_slice[3].u_output.xw_write[200]$_DFF_P_/CLK, 15 pins over 60 ps
    [INFO FLW-0977] extracted: 91 slew and 0 capacitance violations

The first attempt (commit bf84969) delayed the top's early gate groups to the
ungated registers on the extracted wires. The group means then lay within 703
to 735 ps at SS, against 712.6 ps for the ungated registers, with 35 delay
buffers ahead of 28 gates. After the root gates, slew repair and two rounds of
setup and hold repair it read::

    [INFO FLW-0990] repaired slow: setup -29.8 ps, hold 9.1 ps, setup tns -29.8 ps
    [INFO FLW-0990] repaired fast: setup 118.0 ps, hold -16.6 ps, setup tns 0.0 ps
    [INFO FLW-0977] repaired: 37 slew and 0 capacitance violations
    [INFO FLW-0994] 736 cells added, 745 nets changed and 736 added

Its detailed route did not converge. After five passes it still held 6,939
violations (shorts and end-of-line keep-outs on M2 to M4), nearly all of them
along the same strip of the north edge::

    iteration   0       1      2      3      4      5
    violations  19,213  9,653  8,091  7,324  7,158  6,939

We stopped it there, 58 min in, since at that rate its 32 passes would not
end clean. Taking the gate delays out was the second attempt (commit
7f48712): it added more hold buffers, not fewer (863 against 648), and its
timing read worse::

    [INFO FLW-0974] gate groups: means 650.9 to 712.6 ps at the slow corner, ungated registers 712.6 ps
    [INFO FLW-0990] repaired slow: setup -59.5 ps, hold -6.4 ps, setup tns -117.5 ps
    [INFO FLW-0990] repaired fast: setup 104.3 ps, hold -26.9 ps, setup tns 0.0 ps
    [INFO FLW-0994] 906 cells added, 956 nets changed and 906 added

Its route started from 36,037 violations after the first pass, and we
stopped it there. So the gate delays were not what crowded the north edge. The
hold buffers that the ECO adds on the extracted wires land where the route was
already hardest. The flow keeps the gate delays (commit a4c836c), which gave
the better timing and the fewer cells.

What limits it
--------------

- FF hold at the partitions' pins. ``l2b3_ready`` into ``u_slice3/l2_ready``
  misses hold by 16.6 ps at FF while the same kind of path keeps only 1.8 ps of
  setup at SS, so no buffer fixes it. The top balances each partition at SS.
  There the slices' registers land on the top's mean (720.6 ps), but at FF
  they come about 90 ps after it (top registers at 314 ps, a slice's pin at
  238.5 ps plus 168 ps of mean insertion). The top's registers are reached
  through a common chain of eleven BUFx2 (358 ps at SS), which slows from FF
  to SS by 2.3 times, where the slices' trees slow by about 1.8 times.
- Setup at SS on the L2 banks' valid outputs (-29.8 ps on ``l2b1_valid``), a
  slice pin through one buffer to the port.
- 37 data pins over the slew limit and 7 clock pins over 60 ps at SS after
  repair.
- The ECO's hold buffers and the ports' own input buffers crowd the north
  edge, and neither attempt's route could clear it. A trial in a scratch copy
  of the ECO script that kept new cells out of a 12 um strip along that edge
  with a placement blockage stopped at the legalizer's check (DPL-0033),
  because the strip's own cells stand inside the blockage. Spreading the
  shader ports' pins and their entry registers along more of the edge is the
  next thing to try, at placement.

Not checked here: the final report, extraction after the ECO, sign-off and
the project's checks on this top.
