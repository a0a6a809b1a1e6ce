Slice rebuilt to the clock plan, with chains in gate order
===========================================================

``rov_slice`` of commit 625d3e2 (RTL and netlist of ``slice_route_2``),
rebuilt from its placement by ``make build/rov_slice/rov_slice.lef
build/rov_slice/final.gds``, now on four threads.

The slice passed in ``slice_route_2`` but spread its registers' clock over 94 ps
at the slow corner, with its mean at 310 ps, filled 57.5% of its core after
routing and left its south-west corner empty. Its gates were of four kinds: 46
word gates of 7 flops and 128 of 8, each with a BUFx8 under it, 46 tag gates of
17 flops with a tree of their own, and four FIFO entry gates of 188 flops with
trees. The tree builder balanced the gates' clock pins against the ungated
registers and left what lay behind each gate on top, so the gates with trees
came out late and the others early.

What changed
------------

The slice takes the same flow changes as the ticket unit (``ticket_route_3``):
scan chains in gate order, each gate without a tree at its flops' middle, trees
of BUFx12 and BUFx16f, the register tree balanced against the gated registers,
and delay buffers at the clock port up to the mean of the plan. Its own
settings:

- ``PLACE_DENSITY`` 0.56 against 52.6% at global placement (0.62 before).
- The word and tag gates, 7 to 17 flops each, become ``ICGx5`` and drive
  their flops without a buffer (``ROV_TREE_REGISTERS`` 20). The chains in gate
  order brought a word's flops within 7 um of each other on average (30 um
  before), so the gates reach them with at most 69 ps of clock slew at the
  slow corner on the extracted wires.
- The four FIFO entry gates keep their trees, and their clock pins move two
  levels up the clock tree, which the post-tree hook reads from the tree as it
  stands::

    [INFO FLW-0966] tree: registers at 263.8 ps, from 220.6 to 361.5 ps, gated at 273.0 ps, ungated at 250.1 ps (slow corner)
    [INFO FLW-0965] 4 gates with trees of their own, clock pins moved by levels: 2 4
    [INFO FLW-0966] gates with trees: registers at 254.0 ps, from 228.5 to 276.9 ps, gated at 256.6 ps, ungated at 250.1 ps (slow corner)
    [INFO FLW-0966] insertion delay: registers at 317.8 ps, from 292.3 to 340.7 ps, gated at 320.4 ps, ungated at 313.9 ps (slow corner)

- The ECO repairs setup to a margin of its own on the extracted wires.

Figures
-------

========================== =========== =========== =========== ===================
                           placed      clock tree  global      final, extracted
                                                   route
========================== =========== =========== =========== ===================
setup WNS at SS (ps)       +63.2       +6.5        +0.6        +18.4 (final report)
hold WNS (ps)              -4.1        +8.0        not read    +25.1 SS, +3.8 FF
hold buffers, all          -           1,282       1,366       1,644 (278 by the ECO)
utilization                52.0%       55.9%       56.0%       56.4%
========================== =========== =========== =========== ===================

=========================== ================== ==================
                            ``slice_route_2``  ``slice_route_3``
=========================== ================== ==================
hold buffers at the tree    1,779              1,282
hold buffers by the ECO     233                278
routed utilization          57.5%              56.4%
mean clock arrival, SS      309.6 ps           308.8 ps
spread at SS                94.4 ps            53.5 ps
mean clock arrival, FF      162.4 ps           174.4 ps
spread at FF                57.2 ps            45.6 ps
SRAM clock pins, SS         409 to 426 ps      412 to 436 ps
detailed route              58 min, 8 threads  35 min, 4 threads
=========================== ================== ==================

Hold buffers by class at global route: scan links 831, port inputs 305,
functional paths 230. The chains in gate order took 497 fewer at the tree
stage than before, fewer than in the ticket unit, because the slice's
ungated registers (1,937 of 4,817) and its five kinds of gate still meet on
many links, where the fast corner reads them up to 20 ps apart.

Detailed routing took 35 minutes on four threads in seven passes (9,473,
2,072, 1,730, 83, 2, 2, 0 violations), against 58 minutes on eight threads for
``slice_route_2``.

The timing ECO gave the three SRAMs' clock pins a buffer each, which took
their load off the register leaves they had joined and made those leaves'
registers earlier (hold -44.3 ps at FF before repair), and then added 278
hold buffers::

    [INFO FLW-0990] extracted slow: setup 4.8 ps, hold -6.6 ps, setup tns 0.0 ps
    [INFO FLW-0990] repaired slow: setup 50.2 ps, hold 23.4 ps, setup tns 0.0 ps
    [INFO FLW-0990] repaired fast: setup 190.8 ps, hold 2.1 ps, setup tns 0.0 ps

It took three runs. Repaired to 15 ps, the ECO read its worst port path
(``l2_ready`` into ``u_l2fifo.out_data``) at +4.8 ps and the final report at
-4.4 ps, and sign-off at -9.6 ps on 28 endpoints. At 30 ps the ECO read
+30.0 ps, the final report +0.7 ps and sign-off -4.5 ps. The register that
the constraints take for the mean clock arrival read 320.7 ps in the ECO and
330.4 ps in the final report, and the capture flops, on the leaves that the
SRAM buffers had changed, 6 ps earlier in the final report than in the ECO,
which estimates those leaves. At 45 ps the final report reads +18.4 ps. Each
ECO routed on its first attempt (888, 94, 71, 2, 1, 1, 0 violations in the
last).

Clock arrival
-------------

``make clock-report-rov_slice``, every register's arrival as the middle of
its early and late arrival::

    [INFO FLW-0968] slow corner: 4817 registers, mean clock arrival 308.8 ps, earliest 282.7 ps, latest 336.2 ps, spread 53.5 ps
    [INFO FLW-0968] fast corner: 4817 registers, mean clock arrival 174.4 ps, earliest 153.4 ps, latest 199.0 ps, spread 45.6 ps

The spread meets the plan at SS and misses its 40 ps at FF by 5.6 ps. The
earliest registers at FF are tag successor flops of the register tree (153.4
ps) and the latest a drain word behind its ``ICGx5`` (199.0 ps). The hook
balances the trees at the slow corner, where the gates that drive their flops
directly came out level with the register tree (drain words 308.4 ps, tag
gates 324.5 ps, the rest 304.4 ps), but at FF the direct gates come out later
(178.5 and 186.2 ps against 169.8 ps), so a balance read at both corners is
what is left to do. The SRAMs' read clocks arrive 100 ps after the registers
through their buffers, as in ``slice_route_2``.

Sign-off
--------

``signoff run signoff/rov_slice.toml -j 4 --record`` on the third ECO::

    SIGNOFF PASS rov_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the run: setup +13.2 ps at SS, hold +5.9 ps at FF, clock latency
308.8 ps, clock skew 53.5 ps, port skew 24.7 ps against 52.1 ps, clock-pin
slew 47.8 ps at TT, drop 0.88%, 3,603 um2 of cells, 185,289 um of signal wire
and 34.39 mW. ``make check-scan-rov_slice`` passes (four chains of 1,204 and
1,205 flops, 1,403 shift cycles in Icarus in 37 s). ``check_structure.py``,
read against the top of ``top_route_2`` for the root gates, passes SLVT
(13.2%) and gating and fails utilization at 56.4% against 56%. Its Makefile
target looks for the top beside the slice and could not run in this build
folder, which holds no top. The two earlier sign-off runs, each stopped once
its slack check had failed, are not recorded.

The south-west corner of the core is still empty in the placed picture,
smaller than before; with 0.56 against 52.6% about 6% of the core stays free,
and the pins on the north and south-east edges draw the cells away from that
corner. A density of 0.54 was not tried.
