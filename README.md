# Kitwe-ROV: rasterizer-ordered write interlock

The interlock sits between a mobile GPU's four shader clusters and its four L2
banks. Fragment shaders that use rasterizer-ordered views finish out of order,
and the interlock holds their writes until every older primitive's write to the
same pixel quad has gone, so that L2 sees them in primitive order for each
quad. A ticket unit numbers the rasterizer's quads, four interlock slices hold
and drain the shaders' writes, and the top joins them with a crossbar, an
AXI4-Lite register block and the root clock gates. It is built on ASAP7 for
960 MHz, and the ECO revision takes the routed databases to 1.0 GHz.

![Placed top level](runs/rov_top_placed.png)

**Status: not signed off.** The RTL, testbench, reference and protocol models,
constraints and the project's own checks exist for every level, at full size,
and every function check passes. Both partitions are routed clean to GDS, with
their views written from the routed databases. The top has been taken through
global routing on trial views of the partitions; its detailed routing was
stopped unfinished, so it has no GDS yet. The open items are listed below.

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
| setup and hold after routing, slice | met | flow: setup -5.9 ps (TNS -70 ps) at SS, hold +2.5 ps at FF; sign-off: setup -1.0 ps at SS, hold +2.5 ps at FF | `slice_route_1` |
| slice routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | `slice_route_1` |
| slice drop | at most 1% | 1.011% | `slice_route_1` |
| slice clock-pin slew | at most 60 ps | 177 ps at TT (word and tag gates without a tree) | `slice_route_1` |
| setup and hold after routing, ticket unit | met | setup -2.3 ps at SS, hold -12.1 ps at SS and -1.5 ps at FF, 0 routing violations | `ticket_route_1` |
| ticket unit clock-pin slew | at most 60 ps | 349 ps at TT (word gates without a buffer) | `ticket_route_1` |
| setup and hold at global route, top (trial views) | met | setup -40.4 ps, hold -18.7 ps, no overflow | `top_grt_1` |
| slice cells (`PENDING_ENTRIES` = 38) | about 19,000 | 19,294 synthesized, 19,198 placed | `slice_place_4` |
| ticket unit cells | about 22,000 | 25,091 synthesized, 23,893 placed (+9%) | `ticket_place_4` |
| top's own cells | about 9,000 | 12,233 synthesized, 13,808 placed (+53%) | `top_place_6` |
| placed cells in all | about 107,000 | about 114,500 (+7%) | the three runs above |
| slice utilization | 52% | 52.1% | `slice_place_4` |
| ticket unit utilization | 58% | 57.5% | `ticket_place_4` |
| top outline | about 2:1 | 365.9 x 164.2 um (2.23:1) | `top_place_5` |
| channels between partitions | at most 12 um | 10.4 um | `top_place_5` |
| SLVT share | at most 35% | slice 14.4%, ticket unit 7.3%, top 11.7%, design 12.6% | `make check-structure CHECK_STAGE=placed` |
| flops behind clock gates | at least 90% | top 92.6%, design 99.2% (slice's own gates alone 59.8%) | same run |
| control outputs unknown after reset (four-state) | none | 0 of 17 | `make check-fourstate` |
| scan chains shift end to end | every chain | routed slice 4 chains of 1,204 to 1,205 flops and routed ticket unit 8 of 1,099 to 1,100 (`make check-scan-rov_slice check-scan-rov_ticket`); top's 28 chains with its partitions, placed (`CHECK_STAGE=placed`) | own check |
| idle standard-cell power | at most 15% of workload | 3.1% before a clock tree (0.58 of 18.6 mW) | `make check-idle-power CHECK_STAGE=placed` |
| clock skew across the hierarchy, top drop, top DRC and LVS, whole sign-off of the top | as the requirements set them | not measured yet | the top is not routed |

The placed-stage figures of the own checks are from runs in this revision's
work tree on the placed databases. They are to be taken again on the routed
ones.

## Open items

- Nothing is signed off, and the 1.0 GHz ECO revision has not started. The top's detailed routing trial was stopped in its second pass (5,493 violations) so that this revision could land, and the top has not yet been rebuilt on the partitions' routed views, so it has no GDS and no whole `signoff run`.
- The slice's whole `signoff run` on its routed database ended FAIL (record `slice_route_1`): routing, DRC, LVS, power, crossings and every function check pass, and it misses setup by 1.0 ps at SS, clock-pin slew (177 ps against 60 ps), signal slew on 16 pins, and the 1% drop (1.011%). Both partitions' unread `test_mode` input is now allowed by name with its reason, and the structure check passes on each alone. Each miss is a row in `signoff/pending`.
- The ticket unit's whole `signoff run` ended FAIL (record `ticket_route_1`): routing, DRC, LVS, drop, gate-level simulation, mutants and the bench pass, setup keeps +2.9 ps, and it misses hold by 12.1 ps at SS and 1.5 ps at FF, and its 1,024 word gates drive their spread-out flops without a buffer, which gives 349 ps of clock-pin slew at TT and 125 ps of port skew. A larger gate alone does not cure it (record `ticket_route_1`); buffers under the gates or the word flops placed beside them will.
- The project's own checks have run on the placed levels and, for scan shift, on both routed partitions. Flat timing, clock skew and idle power wait for the routed top (rows in `signoff/pending`).
- The top's clock tree is balanced by hand against the partitions' insertion delay. Its free registers arrive up to 846 ps against 785 to 809 ps for the partitions, and the ticket unit's root gate keeps only 57 ps of enable setup (record `top_grt_1`), which would leave little at 1.0 GHz.
- The top's global route converges only at a placement density of 0.40, which spreads the crossbar along the band. A taller band or interleaved shader pins would give it room.
- Detailed routing is slow at both partitions' pin access (M2 end-of-line keep-outs): about 3.5 h for the slice and 3.75 h for the ticket unit on four threads of a loaded machine; the ticket unit's 3,388 hold buffers crowd it.
- Two of 30 mutants survive at each partition and one at the top. The slice's retire FIFO read index and the top's retire-stage skid cannot be reached from the ports, because the ticket unit's retire ready never falls while a retire waits. A wrong successor link of slot 31 is masked while its predecessor is older and already eligible. The ticket unit's two survivors hold one retire-select row and one word at 0, and no run shows them yet. The guard run has a known blind spot: a stamp waits for all four banks, so a fault that lets one bank issue early is hidden by the other three.
- The ticket unit is 9% and the top's own logic 53% above their cell estimates. The top carries the two-entry input stages with their age matrix, the four credit counters and 13 gated event counters; nothing was added to reach a size.
- The SRAM has only a typical timing view, so every figure on its paths is an estimate.
- RTL freeze is not declared: the whole sign-off runs that could call for a last RTL change have not been read.

## Using it

| command | what it does |
|---|---|
| `make -j4 ci` | the test command: everything that CI runs |
| `make test` | reference model tests and `signoff run --only lock,design,bench,mutants` on every level, with coverage at the top |
| `make model` | the Murphi models of the ordering protocol and the slice pipeline (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | the flow of every level, one stage at a time |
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
