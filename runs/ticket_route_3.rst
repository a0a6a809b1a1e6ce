Ticket unit rebuilt with its word gates at their flops and chains in gate order
================================================================================

``rov_ticket`` of commit 625d3e2 (RTL and netlist of ``ticket_route_2``),
rebuilt from its placement by ``make build/rov_ticket/rov_ticket.lef
build/rov_ticket/final.gds`` on four threads.

Where the spread and the hold buffers came from
-----------------------------------------------

We counted the hold buffers of ``ticket_route_2`` by the path that each one
sits on and by the clock gates at its two ends. Almost all of them sat on
scan links between flops of two different word gates, and none on a link
inside one gate:

=================================== ========== ============ =========
class                               tree stage global route final
=================================== ========== ============ =========
scan links, two different gates     3,226      3,912        3,973
scan links, an ungated end          9          16           16
port inputs                         47         52           52
functional paths                    4          8            8
all                                 3,286      3,988        4,049
=================================== ========== ============ =========

The scan chains were stitched by location, so a chain passed from word to
word every flop or two, and each such link saw the clock skew between two
word gates. That skew came from the gates themselves. We split each register's
clock arrival at the slow corner on the final database into the tree up to its
word gate, the gate, and the gate's buffer with its wires::

    gate clock pin            mean 287.9 ps, 280.3 to 297.1 ps
    ICGx1, clock to GCLK      mean  58.0 ps,  32.6 to 121.8 ps
    BUFx8 and leaf wires      mean  76.3 ps,  51.0 to 126.0 ps
    gate to its flops' middle mean 24.5 um, up to 54.7 um
    flops of one word         span 46.7 um on average, up to 118.2 um

The tree was balanced to within 17 ps at the gates' clock pins. Placement
had put each gate by its enable logic, a mean of 24.5 um from its flops, and
the ``ICGx1`` then drove that wire to its BUFx8 with up to 277 ps of slew. The
gate's delay followed its distance (correlation 0.83 at the tree stage). The
ungated registers came out 39 ps ahead of the gated ones on average, because
the tree builder balanced them against the gates' clock pins before the
buffers went in.

Placement packed the cells at 0.66 against 59.3% utilization and left the
south tenth of the core empty.

What changed
------------

- Scan chains in gate order (``flow/scan_stitch_gates.tcl``). Each gate's
  flops stand at their middle while the stitcher orders the chains, so a
  word's 8 flops follow one another. The links then also pull a word's flops
  together in timing-driven placement, which brought a word's mean span from
  47 to 27 um.
- ``PLACE_DENSITY`` 0.62. Placement filled the core (placed picture).
- Each word gate moves to its flops' middle before the tree, and drives them
  through a BUFx8 there, or a BUFx4 where they lie within 30 um. An ``ICGx5``
  driving its 8 flops directly spread the clock least (39 ps at the tree
  stage), but read 57 ps of slew or more at the slow corner on estimated wires
  wherever the flops lie 40 um apart. Two buffers under one gate, as beyond
  70 um before, came 72 ps late, so no word gets two.
- Trees of BUFx12 and BUFx16f, and a register tree balanced against the gated
  registers after the gate buffers. Delay buffers at the clock port would bring
  the mean to 330 ps; this build needed none.
- The timing ECO times on the extracted wires, and makes a gate buffer BUFx16f
  where its flops read over 75 ps of clock slew at the slow corner there.

Figures
-------

========================== =========== =========== =========== ===================
                           placed      clock tree  global      final, extracted
                                                   route
========================== =========== =========== =========== ===================
setup WNS at SS (ps)       +50.6       +6.2        +0.5        +12.3 (final report)
hold WNS (ps)              -1.2        +3.8        not read    +29.8 SS, +7.9 FF
hold buffers, all          -           127         154         167 (13 by the ECO)
utilization                57.5%       62.0%       62.0%       62.2%
========================== =========== =========== =========== ===================

=============================== ================== ==================
                                ``ticket_route_2`` ``ticket_route_3``
=============================== ================== ==================
hold buffers at the tree        3,286              127
hold buffers in all             4,049              167
scan links with a hold buffer   3,989              104
routed utilization              65.6%              62.2%
mean clock arrival, SS          419.6 ps           330.1 ps
spread at SS                    183.8 ps           77.7 ps
mean clock arrival, FF          215.0 ps           182.2 ps
spread at FF                    86.2 ps            47.1 ps
=============================== ================== ==================

The hold buffers counted as before, on the final database: 104 on scan links
(99 between two gates, 5 with an ungated end), 61 on port inputs and 2 on
functional paths.

Detailed routing took 1 h 42 min in fifteen passes (27,048, 9,129, 8,277,
1,202, 410, 241, 171, 135, 102, 43, 29, 19, 19, 1, 0 violations), against
1 h 51 min for ``ticket_route_2``. Global routing used 61% of M2 and 72% of
M3, against 55% and 65%, since the gate-order chains and the gates' enable
wires add wire: 425,175 um at global route.

On the extracted wires the routed database read setup +2.6 ps at SS, hold
+4.4 ps at FF, 97 data pins over the slew limit and 188 clock pins over 60 ps
at the slow corner, worst 103.0 ps, where the estimate had read one at
60.3 ps. The ECO made the two gate buffers over 75 ps BUFx16f, repaired slew,
setup to 15 ps and hold, and ran a second slew round at a 20% margin for the
17 load pins of long select nets that the first round had left up to 13 ps
over the limit while their drivers met it::

    [INFO FLW-0977] extracted: 97 slew and 0 capacitance violations
    [INFO FLW-0978] 2 gate buffers with clock pins over 75 ps became BUFx16f_ASAP7_75t_R
    [INFO FLW-0990] repaired slow: setup 15.6 ps, hold 28.7 ps, setup tns 0.0 ps
    [INFO FLW-0990] repaired fast: setup 171.6 ps, hold 8.0 ps, setup tns 0.0 ps
    [INFO FLW-0977] second slew round: 0 slew and 0 capacitance violations
    [INFO FLW-0994] 51 cells added, 57 nets changed and 51 added

Its route stopped twice on DRT-1231 at pins that the ECO had not touched
(``g_bank[3]...g_word[122].word_q[1]/D`` and ``g_word[18].word_q[6]/SE``
first, then ``g_bank[1].u_bank.check_issue[0]/SE``), and the third attempt
routed in a session of its own (4,572, 779, 463, 195, 103, 72, 61, 26, 10, 10, 6, 3, 3, 0 violations).

Clock arrival
-------------

``make clock-report-rov_ticket`` lists every register's clock arrival, the
middle of its early and late arrival, one corner a session:

Lines of the slow and fast corner (``ticket_route_2`` first)::

    before  slow corner: 8798 registers, mean clock arrival 419.6 ps, earliest 364.3 ps, latest 548.1 ps, spread 183.8 ps
    before  fast corner: 8798 registers, mean clock arrival 215.0 ps, earliest 189.1 ps, latest 275.4 ps, spread 86.2 ps
    [INFO FLW-0968] slow corner: 8798 registers, mean clock arrival 330.1 ps, earliest 307.1 ps, latest 384.8 ps, spread 77.7 ps
    [INFO FLW-0968] fast corner: 8798 registers, mean clock arrival 182.2 ps, earliest 169.8 ps, latest 216.9 ps, spread 47.1 ps

The mean meets the plan's 330 ps at SS. The spread does not: at SS 98% of the
registers lie between 309.5 and 365.1 ps, and the tail beyond comes from five
words whose flops lie 60 to 75 um apart behind one BUFx8 (``g_bank[3]``
words 17, 21 and 79, ``g_bank[1]`` words 1 and 103, up to 384.8 ps) and from
about 40 ungated registers on the register tree's east leaves. At the tree
stage the same tree read 58.8 ps and 38.0 ps on estimated wires; the extracted
wires of the wide words add the rest. Splitting those words' loads by
distance, with their own buffers balanced against the rest, is the next
step, and was not run.

Sign-off
--------

``signoff run signoff/rov_ticket.toml -j 8 --record`` on this database.
::

    SIGNOFF OPEN rov_ticket (not signed off): 25 passed; open: clocks, electrical; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Figures of the run: setup +21.2 ps at SS, hold +7.9 ps at FF, clock latency
330.1 ps, clock skew 77.7 ps, port skew 41.7 ps against 52.1 ps, clock-pin
slew 78.2 ps at TT, drop 0.19%, 5,594 um2 of cells, 354,226 um of signal wire
(311,931 um before) and 6.89 mW.

Setup and hold pass (the final report read +12.3 ps at SS and +7.9 ps at FF),
and port skew passes, which missed at 128.5 ps before. Two items stay open:

- Clock-pin slew, 78.2 ps at TT against 60 ps on 6 pins, all flops of
  ``g_bank[1].u_bank.u_drain.g_word[1]``. Its BUFx8 drives flops about 70 um
  apart, and the ECO read under 75 ps at SS there, the limit at which it
  makes a gate buffer BUFx16f. The extracted wires of such words read up to
  1.7 times their estimate.
- Slew, 8 data pins at 0.3212 ns at FF against 0.32 ns, drain-copy word D
  pins in bank 2, where the ECO's view, with the nets that it had changed
  estimated, read none. Before its repair the extracted wires read 97.

An earlier run of the same database stopped after its slack check, which
passed with the old pending row of ``rov_ticket:slack`` standing; the row is
gone and those of ``clocks`` and ``electrical`` carry the figures above.

``check_structure.py`` (against the top of ``top_route_2`` for the root gate)
passes SLVT (6.9%) and gating (93.1% of flops behind the unit's own gates) and
fails utilization at 62.2% against 62%. ``make check-scan-rov_ticket`` passes: 8 chains of 1,099 and 1,100 flops in gate order, all 8,798 flops traced, 1,403 shift cycles in Icarus in 89 s.
