# Kitwe-ROV: rasterizer-ordered write interlock

The interlock sits between a mobile GPU's four shader clusters and its four L2
banks. Fragment shaders that use rasterizer-ordered views finish out of order,
and the interlock holds their writes until every older primitive's write to the
same pixel quad has gone, so that L2 sees them in primitive order for each
quad. A ticket unit numbers the rasterizer's quads, four interlock slices hold
and drain the shaders' writes, and the top joins them with a crossbar, an
AXI4-Lite register block and the root clock gates. It is built on ASAP7 for
960 MHz, and the ECO revision takes the routed databases to 1.0 GHz.

![Routed top level, record top_route_1](runs/rov_top_routed.png)

**Status: not signed off.** The RTL, testbench, reference and protocol models,
constraints and the project's own checks exist for every level, at full size,
and every function check passes. Every level is routed to GDS and has had a
whole `signoff run`: the slice after a timing ECO on its routed database
(`slice_eco_1`), the ticket unit from its first route (`ticket_route_1`), and
the top on the partitions' views of those runs (`top_route_1`), with a timing
ECO of the top after it (`top_eco_1`). No level passes yet; the open items
are listed below. RTL freeze is not declared: the top's crossings check
calls for one more change to the core reset's synchronizer.

## Targets and results

Figures come from the runs named in the last column. Bench, mutant and
coverage figures are from `signoff run --only lock,design,bench,mutants`
(with `coverage` at the top) in a clean clone of commit bbbbafe. Flow figures
are at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps of
uncertainty, with scan flops and clock gates in; their records are in
[runs](runs/runs.csv).

| target | specification | result | source |
|---|---|---|---|
| writes accepted per cycle, sustained workload | at least 3.99 | 4.000 | bench `workload` |
| writes issued to L2 per cycle | at least 3.99 | 4.000 | bench `workload` |
| overlapping writes drained per cycle per slice | at least 0.995 | 1.000 | bench `overlap` |
| eligible write to L2, cold slice and merges | at most 12 cycles | 10 | bench `latency` |
| random targets (documented only) | none | 2.783 per cycle | bench `random` |
| bench time, twelve runs | under 40 s | 34.8 s | same run |
| mutants caught | 85% of 30, 70% of 20 in control | slice 28/30 and 19/20, ticket unit 28/30 and 18/20, top 29/30 and 18/20 | same run |
| line and branch coverage at the top | at least 90% | lines 99.1%, branches 98.5%, no exclusion | same run |
| setup at placement, 960 MHz | met | slice +42.4 ps, ticket unit +49.3 ps, top +86.1 ps | `slice_place_4`, `ticket_place_4`, `top_place_6` |
| setup at placement, judged at 1.0 GHz | met | slice +0.7 ps, ticket unit +7.6 ps, top +44.4 ps | same runs |
| setup and hold after routing, slice | met | after the timing ECO, sign-off: setup -0.4 ps at SS (1 endpoint), hold -3.9 ps at FF (3 scan links); flow: setup -4.7 ps at SS, hold -3.9 ps at FF | `slice_eco_1` |
| slice routing, DRC, LVS | clean | 0 router violations after the ECO's route, DRC and LVS pass | `slice_eco_1` |
| slice drop | at most 1% | 0.882% (VDD), 0.827% (VSS) | `slice_eco_1` |
| slice clock-pin slew and port skew | 60 ps, 5% of the period | slew 43.9 ps at TT; port skew 54.2 ps at SS against 52.1 ps (one tag gate without a buffer) | `slice_eco_1` |
| setup and hold after routing, ticket unit | met | setup -2.3 ps at SS, hold -12.1 ps at SS and -1.5 ps at FF, 0 routing violations (its ECO route was stopped, and its rebuild with buffered word gates has reached global route: setup +7.6 ps, no overflow) | `ticket_route_1`, `ticket_eco_1` |
| ticket unit clock-pin slew | at most 60 ps | 349 ps at TT (word gates without a buffer) | `ticket_route_1` |
| setup and hold after routing, top | met | sign-off: setup -41.8 ps at SS, hold -46.2 ps at FF (87 endpoints into `u_slice3`); 0 routing violations after 12 passes (2 h 44 min on 8 threads). The top's ECO read +0.9 ps setup on estimated wires and did not finish routing | `top_route_1`, `top_eco_1` |
| top clock-pin slew, port skew, clock skew | 60 ps, 5% of the period, 100 ps | 102.8 ps at TT (2 reset synchronizer copies), port skew 109.8 ps, sign-off clock skew 137 ps | `top_route_1` |
| top DRC, LVS | clean | DRC passes on the 126 windows drawn of 629; LVS finds 1 short (VDD inside `u_slice3`) | `top_route_1` |
| top drop, power, equivalence, crossings, final gate-level simulation | as the requirements set them | first run: could not read the netlist, since the tree stage named 46 delay buffers and their nets alike (fixed in the flow). With those nets renamed on the same database (`flow/rename_nets.tcl`): equivalence, power, structure and gate-level simulation pass; drop 6.67% of VDD against 2%; crossings fail on the reset synchronizer | `top_route_1` |
| slice cells (`PENDING_ENTRIES` = 38) | about 19,000 | 19,294 synthesized, 19,198 placed | `slice_place_4` |
| ticket unit cells | about 22,000 | 25,091 synthesized, 23,893 placed (+9%) | `ticket_place_4` |
| top's own cells | about 9,000 | 12,233 synthesized, 13,808 placed (+53%) | `top_place_6` |
| placed cells in all | about 107,000 | about 114,500 (+7%) | the three runs above |
| slice utilization | 52% | 52.1% placed; 57.6% routed, after the tree, hold repair and the ECO | `slice_place_4`, `make check-structure` on `slice_eco_1` |
| ticket unit utilization | 58% | 57.5% placed; 63.1% routed | `ticket_place_4`, `make check-structure` on `ticket_route_1` |
| top outline | about 2:1 | 365.9 x 164.2 um (2.23:1) | `top_place_5` |
| channels between partitions | at most 12 um | 10.4 um | `top_place_5` |
| SLVT share | at most 35% | routed: slice 12.3%, ticket unit 6.2%, top 10.7%, design 10.9% | `make check-structure` on `slice_eco_1`, `ticket_route_1`, `top_route_1` |
| flops behind clock gates | at least 90% | routed: top 92.5%, design 99.2% (the slice's own gates alone 59.8%, the ticket unit's 93.1%) | same run |
| control outputs unknown after reset (four-state) | none | 0 of 17 | `make check-fourstate` |
| scan chains shift end to end | every chain | slice after its ECO 4 chains of 1,204 to 1,205 flops, routed ticket unit 8 of 1,099 to 1,100; routed top with its nets renamed: all 28 chains trace with all 3,196 of its flops once the check follows up to 64 repeaters on a link (hold repair put 9 on one, and the old limit of 8 cut three chains), and 2,806 shift cycles pass in Icarus through the top and its partitions | `make check-scan-rov_slice check-scan-rov_ticket check-scan-rov_top` |
| idle standard-cell power | at most 15% of workload | 3.1% before a clock tree (0.58 of 18.6 mW); on the routed netlists the check had not finished when this revision landed | `make check-idle-power CHECK_STAGE=placed` |
| flat timing and clock skew across the hierarchy | met, 100 ps | flat, func at SS: setup -171.0 ps (a scan input into a ticket word flop, through 600 ps of hold buffers), hold -35.7 ps (-44.9 ps at FF); clk spreads 292.3 ps over all registers at SS (183.0 ps at FF); root-gate enables keep 82.1 ps of setup | `make check-flat-timing check-skew` on `top_route_1` (nets renamed), `slice_eco_1`, `ticket_route_1` |

The own checks' figures on routed databases are from runs in this
revision's work tree on the final databases of the records named; the idle
power figure is still that of the placed netlists.

## Open items

- Nothing is signed off, and the 1.0 GHz ECO revision has not started. Every miss below is a row in `signoff/pending`, with its figure.
- The slice, after a timing ECO on its routed database that put a BUFx8 under its spread clock gates and a BUFx4 ahead of each SRAM's clock pins (record `slice_eco_1`): clock-pin slew (43.9 ps) and the drop (0.882%) now pass, with routing, DRC, LVS and every function check. It misses setup by 0.4 ps at SS, hold by 3.9 ps at FF on three scan links, port skew by 2.1 ps on one tag gate left without a buffer, and slew on 16 signal pins (0.343 ns against 0.32). The ECO repaired on estimated wires, which did not see these.
- The ticket unit's figures of record are still those of its first route (`ticket_route_1`): hold -12.1 ps, and 349 ps of clock-pin slew from its 1,024 unbuffered word gates. The same ECO fixed the slew on estimated wires, but its route left 41,697 violations after the first pass and was stopped (`ticket_eco_1`). The buffers now go in at its clock tree stage, with more global-route room on M2 and M3; that rebuild reached global route (setup +7.6 ps, no overflow) and has not been routed.
- The top is routed and has a GDS and a whole `signoff run` (`top_route_1`), built on the partitions' views before the slice's ECO. The tree stage named 46 delay buffers and their nets alike, so its netlist could not be read for equivalence, crossings, power, drop or the final gate-level simulation, nor for the project's own netlist checks; the flow now names them apart. With those nets renamed on the same database (`flow/rename_nets.tcl`, by hand), the RTL, structure, equivalence, power and gate-level checks pass, and the drop (6.67% against 2%), crossings (the reset synchronizer, see RTL freeze) and flat timing (setup -171.0 ps on a scan input path) miss. It misses setup by 41.8 ps and hold by 46.2 ps, clock-pin slew and port skew on the reset synchronizer's copies, slew on 54 pins (1.127 ns), the slice's changed abstract, and LVS with one short inside `u_slice3`, not yet traced. DRC passes on the windows drawn.
- The top's timing ECO (`top_eco_1`) makes the root gates ICGx4 and balances each partition through the middle of its view's clock tree paths, since the tree stage balanced the latest path and left the ticket unit's registers about 100 ps early. On estimated wires it read setup +0.9 ps, but its detailed route stopped on DRT-1231 and the database was not written. It needs the router's retry for that error, and the top is to be rebuilt on the partitions' final views.
- Routed utilization is 57.6% for the slice and 63.1% for the ticket unit, against 52% and 58% within 4 points, which they met at placement.
- Detailed routing is slow at pin access on M2: about 1 h 50 min for the slice's ECO route and 2 h 44 min for the top on eight threads, beside 3.5 to 3.75 h for each partition's first route.
- Two of 30 mutants survive at each partition and one at the top. The slice's retire FIFO read index and the top's retire-stage skid cannot be reached from the ports, because the ticket unit's retire ready never falls while a retire waits. A wrong successor link of slot 31 is masked while its predecessor is older and already eligible. The ticket unit's two survivors hold one retire-select row and one word at 0, and no run shows them yet. The guard run has a known blind spot: a stamp waits for all four banks, so a fault that lets one bank issue early is hidden by the other three.
- The ticket unit is 9% and the top's own logic 53% above their cell estimates. The top carries the two-entry input stages with their age matrix, the four credit counters and 13 gated event counters; nothing was added to reach a size.
- The SRAM has only a typical timing view, so every figure on its paths is an estimate.
- `duplicates` lists the timing ECO's shared steps twice: `flow/eco.tcl` against `flow/top_eco.tcl` and `flow/gate_buffers.tcl`. Merging them changes the slice's ECO stage and so reruns it.

## RTL freeze

Declared at commit 718a7e5. The whole sign-off runs of every level
(`slice_eco_1`, `ticket_route_1`, `top_route_1`) were read, and their misses
lie in the clock trees, the repair and the layout, with one exception:
`crossings` on the routed top failed the core reset's synchronizer, whose
one first stage fed its seven second stages (the copies beside each port
group), where a first stage may feed one flop only. Commit 718a7e5 gives it
one second stage and a third stage of seven copies, all released on the same
edge, so the core reset now releases on the third rising edge of `clk`; the
register reset keeps two stages. The bench now also resets in `test_mode`,
where each synchronizer is bypassed, and runs the reorder case to tickets
past 63 with release tokens in every slot, for mutants that had survived.
The top has not been rebuilt on this RTL, so the crossings check has not yet
run on the new synchronizer. Later RTL changes need a reason from a report,
a review finding or a failing test.

## Using it

| command | what it does |
|---|---|
| `make -j4 ci` | the test command: everything that CI runs |
| `make test` | reference model tests and `signoff run --only lock,design,bench,mutants` on every level, with coverage at the top |
| `make model` | the Murphi models of the ordering protocol and the slice pipeline (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the flow of every level, one stage at a time; `eco` is the timing ECO on the routed database |
| `make abstracts` | the partitions' LEF and Liberty views for the top, one corner a session |
| `make signoff` | every level to GDS, then `signoff run` on each level and the project's own checks |
| `make early`, `make check-floorplan` | early sign-off of the constraints, and the floorplan and scan check |
| `make structure-checks`, `make timing-checks` | the project's own checks (scan shift, four-state reset, utilization, SLVT, gating; flat timing, skew, idle power), each with a `-bad` target that must fail |

Required tools: the `signoff` command (the project's sign-off; only `SIGNOFF
PASS` is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator,
Icarus Verilog, Python 3 with pytest, and rumur for `make model`. The ASAP7 kit
is read where the flow installs it. `.ci/run` installs what CI needs.

## Documents

- [Specification](doc/specification.rst): the design, its pipeline, sizes, clocking and test plan
- [Interface](doc/interface.rst): ports, registers, ordering rules and resets
- [Design review](doc/design_review.rst): the review findings and what covers each
- [Integration notes](doc/integration.rst)
- [Runs](runs/runs.csv): every flow run, with a record of each that decided something; [sign-off figures](runs/signoff.csv) as `signoff run --record` writes them
