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

**Status: the slice is signed off; the ticket unit and the top are not.**
The RTL, testbench, reference and protocol models, constraints and the
project's own checks exist for every level, at full size, and every function
check passes. RTL freeze is declared at commit 718a7e5. `rov_slice` passes
its whole `signoff run` (`slice_route_2`, `SIGNOFF PASS`), and the ticket
unit's is open on three checks (`ticket_route_2`). Both were rebuilt on the
frozen RTL. The top has been routed to GDS and had a whole `signoff run` on
the RTL before the freeze and the partitions' earlier views (`top_route_1`);
on the frozen RTL it has reached global route (`top_grt_2`). The open items
are listed below.

## Targets and results

Figures come from the runs named in the last column. Bench, mutant and
coverage figures are from `signoff run --only lock,design,bench,mutants`
(with `coverage` at the top) in a work tree holding exactly commit 718a7e5. Flow figures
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
| bench time, twelve runs | under 40 s | 27.1 s | same run |
| mutants caught | 85% of 30, 70% of 20 in control | slice 28/30 and 19/20, ticket unit 28/30 and 18/20, top 29/30 and 20/20 | same run |
| line and branch coverage at the top | at least 90% | lines 99.2%, branches 99.0%, no exclusion | same run |
| setup at placement, 960 MHz | met | slice +42.4 ps, ticket unit +49.3 ps, top +86.1 ps | `slice_place_4`, `ticket_place_4`, `top_place_6` |
| setup at placement, judged at 1.0 GHz | met | slice +0.7 ps, ticket unit +7.6 ps, top +44.4 ps | same runs |
| setup and hold after routing, slice | met | sign-off: setup +8.4 ps at SS, hold +1.0 ps at FF and +10.9 ps at SS; the flow's final report read the same (+8.2 ps, +1.0 ps) | `slice_route_2` |
| slice routing, DRC, LVS | clean | 0 router violations after the ECO's route, DRC and LVS pass; whole run `SIGNOFF PASS` | `slice_route_2` |
| slice drop | at most 1% | 0.882% (6.2 mV) | `slice_route_2` |
| slice clock-pin slew and port skew | 60 ps, 5% of the period | slew 32.6 ps at TT; port skew 41.6 ps at SS against 52.1 ps; clock skew 94 ps | `slice_route_2` |
| setup and hold after routing, ticket unit | met | sign-off: setup +4.0 ps at SS, hold +7.6 ps at SS and -2.0 ps at FF (one scan link); 0 routing violations after the ECO's third attempt | `ticket_route_2` |
| ticket unit clock-pin slew and port skew | 60 ps, 5% of the period | slew 52.1 ps at TT with its word gates buffered at the clock tree stage (349 ps in `ticket_route_1`); port skew 128.5 ps at SS on 2 of 384 port registers | `ticket_route_2` |
| setup and hold after routing, top | met | sign-off: setup -41.8 ps at SS, hold -46.2 ps at FF (87 endpoints into `u_slice3`); 0 routing violations after 12 passes (2 h 44 min on 8 threads). The top's ECO read +0.9 ps setup on estimated wires and did not finish routing (RTL before the freeze). On the frozen RTL and the new views it has reached global route only: setup -87.4 ps, hold -72.1 ps, no overflow | `top_route_1`, `top_eco_1`, `top_grt_2` |
| top clock-pin slew, port skew, clock skew | 60 ps, 5% of the period, 100 ps | 102.8 ps at TT (2 reset synchronizer copies), port skew 109.8 ps, sign-off clock skew 137 ps | `top_route_1` |
| top DRC, LVS | clean | DRC passes on the 126 windows drawn of 629; LVS finds 1 short (VDD inside `u_slice3`) | `top_route_1` |
| top drop, power, equivalence, crossings, final gate-level simulation | as the requirements set them | first run: could not read the netlist, since the tree stage named 46 delay buffers and their nets alike (fixed in the flow). With those nets renamed on the same database (`flow/rename_nets.tcl`): equivalence, power, structure and gate-level simulation pass; drop 6.67% of VDD against 2%; crossings fail on the reset synchronizer | `top_route_1` |
| slice cells (`PENDING_ENTRIES` = 38) | about 19,000 | 19,294 synthesized, 19,198 placed | `slice_place_4` |
| ticket unit cells | about 22,000 | 25,091 synthesized, 23,893 placed (+9%) | `ticket_place_4` |
| top's own cells | about 9,000 | 12,233 synthesized, 13,808 placed (+53%) | `top_place_6` |
| placed cells in all | about 107,000 | about 114,500 (+7%) | the three runs above |
| slice utilization | 52% | 52.1% placed; 57.5% routed, after the tree, hold repair and the ECO | `slice_route_2` (placement and sign-off) |
| ticket unit utilization | 58% | 57.5% placed; 65.6% routed, after the word-gate buffers and 4,049 hold buffers | `ticket_route_2` (placement and sign-off) |
| top outline | about 2:1 | 365.9 x 164.2 um (2.23:1) | `top_place_5` |
| channels between partitions | at most 12 um | 10.4 um | `top_place_5` |
| SLVT share | at most 35% | routed: slice 12.3%, ticket unit 6.2%, top 10.7%, design 10.9% (not yet run on the databases of `slice_route_2` and `ticket_route_2`, since the check reads the top too) | `make check-structure` on `slice_eco_1`, `ticket_route_1`, `top_route_1` |
| flops behind clock gates | at least 90% | routed: top 92.5%, design 99.2% (the slice's own gates alone 59.8%, the ticket unit's 93.1%) | same run |
| control outputs unknown after reset (four-state) | none | 0 of 17 | `make check-fourstate` |
| scan chains shift end to end | every chain | signed-off slice 4 chains of 1,204 to 1,205 flops (1,403 shift cycles in 56 s), ticket unit of `ticket_route_2` 8 chains of 1,099 to 1,100 (1,403 cycles in 164 s); routed top with its nets renamed: all 28 chains trace with all 3,196 of its flops once the check follows up to 64 repeaters on a link (hold repair put 9 on one, and the old limit of 8 cut three chains), and 2,806 shift cycles pass in Icarus through the top and its partitions | `make check-scan-rov_slice check-scan-rov_ticket` on `slice_route_2`, `ticket_route_2`; `check-scan-rov_top` on `top_route_1` |
| idle standard-cell power | at most 15% of workload | 3.1% before a clock tree (0.58 of 18.6 mW); on the routed netlists the check had not finished when this revision landed | `make check-idle-power CHECK_STAGE=placed` |
| flat timing and clock skew across the hierarchy | met, 100 ps | flat, func at SS: setup -171.0 ps (a scan input into a ticket word flop, through 600 ps of hold buffers), hold -35.7 ps (-44.9 ps at FF); clk spreads 292.3 ps over all registers at SS (183.0 ps at FF); root-gate enables keep 82.1 ps of setup | `make check-flat-timing check-skew` on `top_route_1` (nets renamed), `slice_eco_1`, `ticket_route_1` |

The own checks' figures on routed databases are from runs on the final
databases of the records named, in the revision that made each record; the
idle power figure is still that of the placed netlists.

## Open items

- Only the slice is signed off, and the 1.0 GHz ECO revision has not started. Every miss below is a row in `signoff/pending`, with its figure.
- The ticket unit (`ticket_route_2`, `SIGNOFF OPEN`): hold -2.0 ps at FF on one scan link, port skew 128.5 ps on two drain-word registers whose clock comes 128 ps after the mean (not traced), and 53 data pins over the slew limit (0.383 ns at the drain-copy words' D pins), which its ECO repaired on estimated wires only. Clock-pin slew, routing, DRC, LVS, drop and the function checks pass.
- The top has not been rebuilt on the frozen RTL and the partitions' new views past global route (`top_grt_2`: setup -87.4 ps, hold -72.1 ps, no overflow). Its input budgets count from a reference register that the tree stage chose and wrote into the SDC that later stages read; chosen again on the global-route database, as sign-off does, it moves the worst input path from -90.4 to -72.2 ps. The rest comes from the crossbar's input-entry gates, whose clock pins sit on early leaves (530 ps), and the status read path into the register block has weak repeaters. These call for the reference to be chosen over the global route's own parasitics (read again ahead of global route, the constraints changed nothing), for delay on the input gates' clock pins and for stronger repeaters, which have not been tried.
- The top's figures of record are still those of `top_route_1`, on the RTL before the freeze and the partitions' earlier views: setup -41.8 ps, hold -46.2 ps, drop 6.67% against 2%, clock-pin slew and port skew on the old synchronizer copies, slew on 54 pins, the slice's changed abstract, and one LVS short inside `u_slice3`, not traced. Crossings on the new synchronizer has not run.
- The timing ECO's detailed route stopped on DRT-1231 (a pin without access point) in every level it has run on, at pins that the ECO did not touch. A retry in the same session left 243 violations that no later pass removed; each attempt now runs in a session of its own, which routed the slice and the ticket unit clean (`slice_route_2`, `ticket_route_2`). The top's ECO has not run with it.
- Routed utilization is 57.5% for the slice and 65.6% for the ticket unit, against 52% and 58% within 4 points, which they met at placement.
- The project's own checks on the routed design as a whole (flat timing, clock skew, idle power, SLVT and gating shares, the top's scan shift) were last run on the databases of `slice_eco_1`, `ticket_route_1` and `top_route_1`, and idle power on the routed netlists has not finished at all. They need the rebuilt top.
- Two of 30 mutants survive at each partition and one at the top, and one of 20 in the slice's control draw and two in the ticket unit's. The slice's retire FIFO (its read index, and the top's survivor holding its empty flag at 1) cannot be reached from the ports, because the ticket unit's retire ready never falls while a retire waits. A wrong successor link of slot 31 is masked while its predecessor is older and already eligible. The slice's control survivor lets a predecessor link be set from an invalid input. The ticket unit's survivors hold one retire-select row and one word at 0, break one drain-copy compare, and invert one drain word's write enable; no run shows them yet, although the guard run visits every quad. The guard run has a known blind spot: a stamp waits for all four banks, so a fault that lets one bank issue early is hidden by the other three.
- The ticket unit is 9% and the top's own logic 53% above their cell estimates. The top carries the two-entry input stages with their age matrix, the four credit counters and 13 gated event counters; nothing was added to reach a size.
- The SRAM has only a typical timing view, so every figure on its paths is an estimate.
- `duplicates` pairs the clock-tree sections of the slice's and the ticket unit's `config.mk`, which set the same hooks with each level's own values.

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
| `make ir-estimate` | an estimate of the top grid's static drop over its global route, at the sign-off feed points and the partitions' recorded power |
| `make signoff` | every level to GDS, then `signoff run` on each level and the project's own checks |
| `make early`, `make check-floorplan` | early sign-off of the constraints, and the floorplan and scan check |
| `make structure-checks`, `make timing-checks` | the project's own checks (scan shift, four-state reset, utilization, SLVT, gating; flat timing, skew, idle power), each with a `-bad` target that must fail |
| `make check-eco-retry` | the timing ECO's reading of the router's DRT-1231 lines, on the placed slice, with the bad lines that must stop it |

Each level's runs use a fixed number of threads (eight for the slice and the
top, four for the ticket unit), since detailed routing repeats exactly only
at a fixed count; `FLOW_CORES=N` overrides all three, and then the results
differ from the records.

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
