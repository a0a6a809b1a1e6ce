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
constraints and the flow to placement exist for every level, at full size. No
level has a clock tree, routing, GDS or a whole `signoff run` yet, so nothing is
signed off; the open items are listed below.

## Targets and results

Figures come from the runs named in the last column. Bench figures are from
`signoff run --only lock,design,bench,mutants` on commit 3998c2f. Placement
figures are at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps of
uncertainty, with scan flops and clock gates in, before the clock tree; their
records are in [runs](runs/runs.csv).

| target | specification | result | source |
|---|---|---|---|
| writes accepted per cycle, sustained workload | at least 3.99 | 4.000 | bench `workload` |
| writes issued to L2 per cycle | at least 3.99 | 4.000 | bench `workload` |
| overlapping writes drained per cycle per slice | at least 0.995 | 1.000 | bench `overlap` |
| eligible write to L2, cold slice and merges | at most 12 cycles | 10 | bench `latency` |
| random targets (documented only) | none | 2.75 per cycle | bench `random` |
| setup at placement, 960 MHz | met | slice +42.4 ps, ticket unit +49.3 ps, top +4.3 ps | `slice_place_4`, `ticket_place_4`, `top_place_5` |
| setup at placement, judged at 1.0 GHz | met | slice +0.7 ps, ticket unit +7.6 ps, top -37.4 ps (open) | same runs |
| slice cells (`PENDING_ENTRIES` = 38) | about 19,000 | 19,294 synthesized, 19,198 placed | `slice_place_4` |
| ticket unit cells | about 22,000 | 25,091 synthesized, 23,893 placed (+9%) | `ticket_place_4` |
| top's own cells | about 9,000 | 12,243 synthesized, 13,776 placed (+53%) | `top_place_5` |
| placed cells in all | about 107,000 | about 114,500 (+7%) | the three runs above |
| slice utilization | 52% | 52.1% | `slice_place_4` |
| ticket unit utilization | 58% | 57.5% | `ticket_place_4` |
| top outline | about 2:1 | 365.9 x 164.2 um (2.23:1) | `top_place_5` |
| channels between partitions | at most 12 um | 10.4 um | `top_place_5` |
| SLVT share | at most 35% | slice 14.4%, ticket unit 7.3%, top 11.7% | the three runs above |
| scan chain length | about 1,250 flops | 1,204 (slice), 1,100 (ticket unit), 1,050 (top) | the three runs above |
| mutants caught | 85% of 30, 70% of 20 in control | top 27/30 and 15/20; slice 25/30 (open), 16/20; ticket unit 24/30 (open), 16/20 | `signoff --only mutants` on commit 3998c2f |
| hold, clock skew, IR drop, idle power, gated flops, DRC, LVS | as the requirements set them | not measured yet | clock tree and routing not run |

## Open items

- Nothing is signed off: no level has a clock tree, routing, GDS or a whole `signoff run`, and the 1.0 GHz ECO revision has not started.
- The top's worst path at placement runs from the core reset synchronizer to `l2b3_valid` across the die, +4.3 ps at 960 MHz and -37.4 ps at 1.0 GHz. The planned fix is a copy of the synchronizer's last stage beside each group of ports (record `top_place_4`).
- The slice's `l2_ready` input and the ticket unit's `td_ready` input keep under 10 ps at 1.0 GHz inside their port budgets.
- Mutants: the slice (83%) and the ticket unit (80%) miss 85%; their survivors and reasons are in `signoff/pending`.
- The ticket unit is 9% and the top's own logic 53% above their cell estimates. The top carries the two-entry input stages with their age matrix, the four credit counters and 13 gated event counters; nothing was added to reach a size.
- The SRAM has only a typical timing view, so every figure on its paths is an estimate.

## Using it

| command | what it does |
|---|---|
| `make -j4 ci` | the test command: everything that CI runs (about an hour) |
| `make test` | reference model tests and `signoff run --only lock,design,bench` on every level |
| `make model` | the Murphi models of the ordering protocol and the slice pipeline (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow of every level to placement |
| `make early`, `make check-floorplan` | early sign-off of the constraints, and the floorplan and scan check |

Required tools: the `signoff` command (the project's sign-off; only `SIGNOFF
PASS` is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator,
Icarus Verilog, Python 3 with pytest, and rumur for `make model`. The ASAP7 kit
is read where the flow installs it. `.ci/run` installs what CI needs.

## Documents

- [Specification](doc/specification.rst): the design, its pipeline, sizes, clocking and test plan
- [Interface](doc/interface.rst): ports, registers, ordering rules and resets
- [Design review](doc/design_review.rst): the review findings and what covers each
- [Integration notes](doc/integration.rst)
- [Runs](runs/runs.csv): every flow run, with a record of each that decided something
