Top: the main route and the timing ECO with its full route (top_route_11)
=========================================================================

``make build/rov_top/final.gds`` at commit 899e173, on 8 threads, from the
global route of ``top_route_10`` (the same inputs; setup +0.9 ps and hold
-16.9 ps at the end of its repair, as ``top_grt_14``).

Main detailed route
-------------------

The route repeated ``top_route_10``'s passes and ended clean after 16 passes
in 1 h 59 min (8 threads, 420% of one core on average)::

    pass:        0      1     2    3   4   5   6   7   8   9  10  11  12 13 14 15
    violations:  14035  4320  3299 304 95  68  67  67  12  10 7   7   3  3  1  0
    minutes:     11     14    9    5   3   19  17  16  12  4  0.5 0.5 3  0  3  0.2

Passes 5 to 7 are the router's "guides tiles" iterations, which ran on one
thread (cpu time 20.8, 17.9 and 16.5 min for 19.1, 16.8 and 15.7 min elapsed),
at ``u_slice1``'s north-east corner (x 200 to 220 um, y 130 to 145 um), where
40 of the slice's pins stand on its top edge beside the 10.4 um channel to
``u_slice2`` (record ``top_route_9``). Pass 8, a "stubborn tiles" iteration on
all threads (cpu 87.4 min in 12.0 min), took the 67 violations to 12, and the
later passes alternate the two kinds.

Timing ECO
----------

The ECO read the routed database's extraction with the partitions' views
(``5_2_eco.log``, the tool's own summary lines)::

    [INFO FLW-0990] extracted slow: setup -42.6 ps, hold 5.5 ps, setup tns -547.1 ps
    [INFO FLW-0990] extracted fast: setup 187.2 ps, hold -8.9 ps, setup tns 0.0 ps
    [INFO FLW-0991] extracted: clock-pin slew worst 355.2 ps at slice_rst_n[2]$_DFF_P_/CLK, 17 pins over 60 ps
    [INFO FLW-0977] extracted: 65 slew and 0 capacitance violations

These are ``top_route_5``'s figures. Its leaf buffers, gate-group delays and
partition clock-pin balance, slew repair (17 resized, 14 buffers), setup
repair to a 20 ps margin (16 resized, 12 of them Vt swaps) and hold repair
(73 and then 2 hold buffers) gave, on its own reading with the changed nets
estimated::

    [INFO FLW-0990] repaired slow: setup 21.3 ps, hold 8.1 ps, setup tns 0.0 ps
    [INFO FLW-0990] repaired fast: setup 200.0 ps, hold 0.1 ps, setup tns 0.0 ps
    [INFO FLW-0991] first round: clock-pin slew worst 62.6 ps at u_crossbar.g_port[2].u_port.g_entry[1].entry_write[31]$_DFF_P_/CLK, 4 pins over 60 ps
    [INFO FLW-0977] first round: 0 slew and 0 capacitance violations

Then every net lost its wire (``flow/top_full_route.tcl``), and pin access and
a full global route planned 21,414 nets with no overflow (M2 23.5%, M3 18.5%,
M4 25.4%, M6 25.0% of their derated capacity; 18 extra iterations). The
ECO's detailed route started from those guides::

    pass:        0      1     2    3    4    5    6    7   8   9   10  11  12  13  14  15  16  17..20
    violations:  14420  4517  3660 386  174  108  97   96  77  71  46  41  39  35  35  35  7   7
    minutes:     9.5    12.4  9.5  5.9  2.8  2.5  2.7  29  33  22  16  10  5.8

The pass-5 report puts all 108 violations at x 200 to 230 um, y 130 to 150 um,
the same corner as the main route's. Passes 0 to 6 ran on all threads (2.5 to
12.4 min each); passes 7 to 15 are "guides tiles" iterations on one thread,
as passes 5 to 7 of the main route were. Pass 16, a "stubborn tiles" pass,
took 35 violations to 7, and passes 17 to 20 left those 7. The attempt ended
at its limit of 20 passes (``ECO_ROUTE_ITERATIONS``) after 3 h 26 min, and
the ECO stopped it with its own error::

    [ERROR FLW-0980] the ECO's detailed route left 7 violations (.../5_route_eco_drc.rpt)
    [WARNING FLW-0974] detailed route attempt 0 ended with violations; attempt 1 starts from its database and unroutes u_crossbar.g_slice\[2\].u_output.xw_write\[199\], _02908_, clknet_leaf_6_clk, u_crossbar.g_slice\[3\].u_output.selected\[38\]

All 7 lie within 0.2 um of one point, (210.16, 133.92) um, which is
``u_slice1``'s north-east corner: 5 metal spacings and 2 shorts between those
four top nets and the partition's obstruction, on M2 to M5 (the pass-20
report). The nets run past the corner of the block's abstract, whose
obstruction covers its whole outline on the layers that it uses.

Attempt 1 started from attempt 0's database with those 4 nets unrouted. Its
first pass runs over the whole die and read 545 violations (11.6 min); the
route had not ended when this was written, at 06:20.

What this means for the next build: the limit of 20 passes ended the
attempt at 7 violations, which passes 16 to 20 did not lower, and a resumed
attempt begins again with a pass over the whole die. The main route needed 16
passes at the same corner, and its last 7 violations cleared in passes 12 to
15. The
corner itself is the cause of the long passes in both routes: the channel
nets bend round the obstruction's corner where 40 slice pins meet the
10.4 um channel. Keeping the top's wires off that corner, for example with a
routing keep-out around each partition's corners or less global-route
capacity in the gcells that they touch, was not tried in this session.
