# Kitwe-ROV: rasterizer-ordered write interlock

The interlock sits between a mobile GPU's four shader clusters and its four L2
banks. Fragment shaders that use rasterizer-ordered views finish out of order,
and the interlock holds their writes until every older primitive's write to the
same pixel quad has gone, so that L2 sees them in primitive order for each
quad. A ticket unit numbers the rasterizer's quads, four interlock slices hold
and drain the shaders' writes, and the top joins them with a crossbar, an
AXI4-Lite register block and the root clock gates. It is built on ASAP7 for
960 MHz, and the ECO revision takes the routed databases to 1.0 GHz.

![Routed top level, record top_route_2](runs/rov_top_routed.png)

**Status: the slice and the ticket unit are signed off; the top is not.**
The RTL, testbench, reference and protocol models, constraints and the
project's own checks exist for every level, at full size, and every function
check passes. RTL freeze was declared at commit 718a7e5. Since then, three
changes to the top's own RTL have answered setup paths of its sign-off (see
RTL freeze below). Both partitions were rebuilt to the clock tree plan of the
specification. `rov_slice` passes its whole `signoff run` (`slice_route_3`,
`SIGNOFF PASS`, rebuilt unchanged in `slice_route_8` on the constraints that
time every register behind a clock gate in shift mode). So does `rov_ticket`
(`ticket_route_6`, `SIGNOFF PASS`,
[record](runs/ticket_route_6.rst)): its finishing stage now splits the far
loads of data nets that read over 300 ps on the timing ECO's routed wires.
The top's last whole `signoff run` is that of `top_route_13` (commit
c80378e, sign-off at c0459b7; `SIGNOFF OPEN`, 26 passed,
[record](runs/top_route_13.rst)). It is open on slack, clocks and electrical
alone: setup -20.2 ps at SS, hold -54.0 ps at FF (174 endpoints), port skew
92.2 ps against 52.1 ps, clock-pin slew 85.5 ps at TT on 2 pins, and 6 pins
over the slew limit. DRC, LVS, the drop (1.70%), equivalence, gate-level
simulation, bench, coverage, mutants and the rest pass. Those misses sit on
nets that the timing ECO added and judged on their estimate. The top's
finishing stage now mends them on the ECO's routed and extracted wires
(`flow/top_routed_timing.tcl`): slew, clock-pin slew, port skew, setup and
hold, with its new cells kept clear of the partitions' corners.
On `top_route_13`'s ECO database the step read setup +15.4 ps at SS and hold
+5.6 ps at SS and +8.0 ps at FF, with port skew and clock-pin slew inside
their limits at SS and FF, on its own estimate before its route
([record](runs/top_route_15.rst)). That route had not ended when this
revision landed, so `top_route_15` has no final database or sign-off.
The open items are listed below.

The build folder has been lost five times with the machine that held it,
and every level was built again from the committed files. The slice gave the
same figures each time (`slice_route_4` to `slice_route_7`),
and the ticket unit's last two rebuilds gave those of `ticket_route_6` in every
figure that sign-off records (`ticket_route_7` and `ticket_route_8`, `SIGNOFF PASS`).
The slice's 1.0 GHz round passed again on the last rebuild (`slice_eco1g_7`),
and so did the ticket unit's two rounds, with the figures of `ticket_eco1g_2` (`ticket_eco1g_4`). The ticket unit's
clock-pin slew miss was cleared in its timing ECO (`ticket_route_5`), and
the data slew miss that came with it was cleared in `ticket_route_6`. The
slice's 1.0 GHz round gives `SIGNOFF PASS` on the rebuilt base
(`slice_eco1g_4`, repeated in `slice_eco1g_5`). The top reached global route on the rebuilt views
(`top_grt_12`, setup -55.5 ps at SS): the tree stage's slew repair had put
four SLVT buffers into the register tree, so a crossbar register launched
172 ps after the register that captured its data. The hooks now keep repair
off the clock nets, and the tree builder buffers its own long branches.

## Targets and results

Figures come from the runs named in the last column. Bench figures are from
the top's whole run in `top_route_2`, with the bench of commit 73dd810 on the
frozen RTL, and the same runs on the post-freeze RTL gave the same figures.
The partitions' mutant figures are from `signoff run --only bench,mutants` at
each level with the bench of 73dd810. Flow figures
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
| bench time, twelve runs | under 40 s | 13.8 s and 12.3 s (`rtl_simulation_s` of the two whole runs) | `top_route_2` |
| mutants caught | 85% of 30, 70% of 20 in control | slice 29/30 and 20/20, ticket unit 30/30 and 20/20; top 29/30 and 20/20 on the post-freeze RTL | `signoff run --only bench,mutants` at each level with the bench of commit 73dd810; the top's with the bench of fa5a5e3 in CI on a clean clone of that commit |
| line and branch coverage at the top | at least 90% | lines 99.2%, branches 99.0%, no exclusion, on the post-freeze RTL (the same on the frozen RTL in `top_route_2`) | `signoff run --only coverage` at commit e573293 |
| setup at placement, 960 MHz | met | slice +42.4 ps, ticket unit +49.3 ps, top +86.1 ps; top on the post-freeze RTL -7.2 ps (a slice's `l2_valid` pin to its L2 port) | `slice_place_4`, `ticket_place_4`, `top_place_6`; `top_grt_4` |
| setup at placement, judged at 1.0 GHz | met | slice +0.7 ps, ticket unit +7.6 ps, top +44.4 ps; top on the post-freeze RTL -48.9 ps | same runs |
| setup and hold after routing, slice | met | sign-off in func and shift, every scan link behind a clock gate timed: setup +13.2 ps at SS, hold +5.9 ps at FF in both modes ([record](runs/shift_clocks_1.rst)) | `slice_route_8` (commit 45e3bcb) |
| slice routing, DRC, LVS | clean | 0 router violations after the ECO's route, DRC and LVS pass; whole run `SIGNOFF PASS`, 28 passed | `slice_route_8` (commit 45e3bcb) |
| slice drop | at most 1% | 0.88% | `slice_route_3` |
| slice clock-pin slew and port skew | 60 ps, 5% of the period | slew 47.8 ps at TT; port skew 24.7 ps at SS against 52.1 ps | `slice_route_3` |
| setup and hold after routing, ticket unit | met | sign-off in func and shift, every scan link behind a clock gate timed: setup +21.3 ps at SS, hold +8.1 ps at FF in both modes ([record](runs/shift_clocks_1.rst)); 0 routing violations after the ECO and the routed-slew step (second attempt after DRT-1231) | `ticket_route_9` (commit 45e3bcb) |
| ticket unit clock-pin slew, port skew, data slew | 60 ps, 5% of the period, the slew limit | clock-pin slew 59.2 ps at TT, port skew 26.2 ps against 52.1 ps; data slew 0.2961 ns at SS, 0 pins over (30 at 0.3344 ns in `ticket_route_5`, before the routed-slew step); whole run `SIGNOFF PASS`, 27 passed | `ticket_route_6` |
| setup and hold after routing, top | met | sign-off of `top_route_13` on the current views, every scan link behind a clock gate timed: setup -20.2 ps at SS in func (6 endpoints; shift +63.6 ps), hold -35.4 ps at SS, -48.0 ps at TT and -54.0 ps at FF in both modes (174 endpoints at FF), on nets that the timing ECO added and judged on their estimate; 0 routing violations after the ECO's route. Earlier: `top_route_8` -1.320 ns of setup on detoured nets, `top_route_2` on the frozen RTL -79.8 ps and -46.7 ps | `top_route_13` (commit c80378e, sign-off at c0459b7) |
| top clock-pin slew, port skew, clock skew | 60 ps, 5% of the period, 100 ps | clock-pin slew 85.5 ps at TT on 2 of 3,238 pins; port skew 92.2 ps at SS on 139 of 1,734 port registers; sign-off clock skew 171.5 ps | `top_route_13` |
| top DRC, LVS | clean | DRC and LVS pass (the kit has no LVS deck: metal and vias traced to the cells' pins), 0 router violations | `top_route_13` |
| top drop, power, equivalence, crossings, final gate-level simulation | as the requirements set them | drop 1.70% (11.9 mV) against 2% on the dense M8 and M9 mesh; power 158.3 mW; equivalence, crossings, structure, levels and gate-level simulation pass; 6 pins over the slew limit at SS (the worst a leaf clock buffer's input at 388.6 ps) | `top_route_13` |
| slice cells (`PENDING_ENTRIES` = 38) | about 19,000 | 19,294 synthesized, 19,198 placed | `slice_place_4` |
| ticket unit cells | about 22,000 | 25,091 synthesized, 23,893 placed (+9%) | `ticket_place_4` |
| top's own cells | about 9,000 | 12,233 synthesized, 13,808 placed (+53%); post-freeze RTL 11,819 synthesized, 13,677 placed (+52%) | `top_place_6`; `top_grt_4` |
| placed cells in all | about 107,000 | 104,159 in sign-off's count of all levels (-3%) | `top_route_13` (`all_levels_cells`) |
| slice utilization | 52% | 52.0% placed; 56.4% routed, against 56% (57.5% in `slice_route_2`), with 1,282 hold buffers at the tree stage (1,779 before) | `slice_route_3` |
| ticket unit utilization | 58% | 57.5% placed; 62.2% routed, against 62% (65.6% in `ticket_route_2`), with 167 hold buffers in all (4,049 before) now that its scan chains follow the word gates | `ticket_route_3` |
| top outline | about 2:1 | 365.9 x 164.2 um (2.23:1) | `top_place_5` |
| channels between partitions | at most 12 um | 10.4 um | `top_place_5` |
| SLVT share | at most 35% | routed: slice 13.2%, ticket unit 6.9% (`slice_route_3`, `ticket_route_3`); top 8.4%, design 11.2% (`top_route_13` with the partitions of `slice_route_8` and `ticket_route_9`) | `scripts/check_structure.py` and `make check-structure` |
| flops behind clock gates | at least 90% | routed: top 92.2% (2,987 of 3,238), design 99.2% (the slice's own gates alone 59.8%, the ticket unit's 93.1%) | same runs |
| control outputs unknown after reset (four-state) | none | 0 of 17 | `make check-fourstate` |
| scan chains shift end to end | every chain | slice 4 chains of 1,204 to 1,205 flops (1,403 shift cycles in 40 s), ticket unit 8 chains of 1,099 to 1,100 (1,403 cycles in 99 s), top 28 chains with all 3,227 of its own scan flops, 2,806 shift cycles through the top and its partitions in Icarus (535 s) | `make check-scan` on `slice_route_2`, `ticket_route_2`, `top_route_2`; the top's again on `top_route_13` with `slice_route_8` and `ticket_route_9` (`make check-scan-rov_top`); the partitions' chains pass again with the same lengths on `slice_route_5` and `ticket_route_5` (`make check-scan-rov_slice check-scan-rov_ticket`) |
| idle standard-cell power | at most 15% of workload | 8.33% on the final netlists of the post-freeze RTL with extracted parasitics (4.407 of 52.879 mW), since a ready port's next entry clocks in idle; 7.93% at global route (3.952 of 49.823 mW); 3.41% on the frozen RTL's final netlists | `make check-idle-power` on `top_route_13`, `slice_route_8`, `ticket_route_9`; earlier on `slice_route_2`, `ticket_route_2`, `top_route_2`; the global-route runs' records [1](runs/idle_power_grt_1.rst) and [2](runs/idle_power_grt_2.rst) (`top_grt_4`) |
| partitions' clock trees against the clock tree plan | mean 330 ps within 30 ps, spread 60 ps at SS and 40 ps at FF | slice 308.8 ps, spread 53.5 ps at SS and 45.6 ps at FF; ticket unit 339.6 ps, spread 72.2 ps at SS and 40.8 ps at FF (98% of its registers within 319.5 to 368.8 ps; 339.3 ps, 79.5 and 54.0 ps in `ticket_route_4`) | `slice_route_3`, `ticket_route_7` (sign-off figures and `make clock-report-LEVEL`) |
| flat timing and clock skew across the hierarchy | met, 100 ps | flat, func at SS: setup -59.3 ps (a scan input into the ticket unit's `retire_row_q[6]` SI), hold -58.5 ps (-54.0 ps at FF, sign-off's worst scan link); clk spreads 265.4 ps over all registers at SS (164.0 ps at FF); root-gate enables keep 227.6 ps of setup; in shift, 5 reset registers' D pins are unconstrained | `make check-flat-timing check-skew` on `top_route_13`, `slice_route_8`, `ticket_route_9` ([record](runs/top_route_13.rst)) |

The own checks' figures on routed databases are from runs on the final
databases of the records named.

## ECO revision at 1.0 GHz

The ECO revision takes each level's final database of the base revision to
1.0 GHz (`aclk` 500 MHz) in rounds, with the scripts in `eco/` (`make
eco-revision`). A round reads the database with the parasitics of its last
extraction, the base's sign-off parasitics for round 1, repairs setup by Vt
swaps, sizing and buffering and then hold, legalizes only the cells that it
changed, routes the nets that changed and extracts again. Each level's own
sign-off configuration (`signoff/LEVEL_eco.toml`) includes the level's locked
limits, times it at 1.000 ns with the base's pin budgets in picoseconds,
proves its netlist against the base's final one, holds the base's netlist,
tree, pins and outline as frozen, and allows at most 3% of the level's
instances to change. `make check-eco-changes` counts the Vt swaps with the
other changes, and `make eco-outlook-LEVEL` times the base at 1.0 GHz.

Before its round the slice read -30.9 ps of setup at SS on 165 endpoints at
1.0 GHz, every one on a path from a pin (`l2_ready`, `rt_ready` and a scan
input). The specification's section on timing at 1.0 GHz has the classes.

| round | level | resized | swapped Vt | buffers added | moved | instances changed | equivalence | sign-off | record |
|---|---|---|---|---|---|---|---|---|---|
| 1 | `rov_slice` | 6 | 86 | 5 (hold) | 0 | 97 of 21,430 (0.45%) | pass | `SIGNOFF PASS`, 29 passed | `slice_eco1g_2`, repeated in `slice_eco1g_7` (commit 45e3bcb) |
| 1 | `rov_ticket` | 3 | 18 | 3 (far loads of three data nets) | 2 | see the level's total | | | `ticket_eco1g_2` |
| 2 | `rov_ticket` | 1 | 0 | 0 | 0 | 24 of 25,923 (0.09%) over both rounds, 26 in sign-off's count | pass | `SIGNOFF PASS`, 28 passed | `ticket_eco1g_2`, repeated in `ticket_eco1g_4` (commit ef3d217) |

Slack after the round, from its sign-off run (ps; TNS is 0 wherever WNS is
positive). The slice's rows are from `slice_eco1g_7` (commit 45e3bcb) and the
ticket unit's from `ticket_eco1g_4` (commit ef3d217), both on constraints that
time every scan link behind a clock gate in shift
([record](runs/shift_clocks_1.rst)). The ticket unit's worst hold at TT and
FF, in both modes, is a scan link between two gated issue-word registers.

| round | level | mode | setup WNS at SS, TT, FF | setup TNS | hold WNS at SS, TT, FF | hold TNS |
|---|---|---|---|---|---|---|
| 1 | `rov_slice` | func | +12.6, +95.7, +136.0 | 0 | +33.2, +18.5, +8.1 | 0 |
| 1 | `rov_slice` | shift | +4,533.5, +4,668.0, +4,735.9 | 0 | +33.2, +18.5, +8.1 | 0 |
| 2 | `rov_ticket` | func | +10.7, +97.4, +137.3 | 0 | +31.2, +18.6, +8.1 | 0 |
| 2 | `rov_ticket` | shift | +4,556.9, +4,689.5, +4,761.9 | 0 | +31.2, +18.6, +8.1 | 0 |

The slice's other sign-off figures at 1.0 GHz are clock skew 53.8 ps, port
skew 24.7 ps against 50 ps, clock-pin slew 47.8 ps at TT, drop 0.90%, SLVT
13.6%, routed utilization 56.4% and 35.30 mW. Its scan chains shift end to
end on the ECO database. The ticket unit's revision takes two rounds on `ticket_route_7`
([record](runs/ticket_eco1g_2.rst)). Besides the slice's repair, a round
draws in the registers of a leaf whose clock pins read over 60 ps at TT and
gives the far loads of a data net over 288 ps of slew a buffer of their own
(`eco/electrical.tcl`). Round 1 split three nets and swapped 18 cells' Vt,
and round 2, on round 1's extracted wires, found no slew violation and
resized one cell. Sign-off at 1.0 GHz gives `SIGNOFF PASS` with
port skew 25.9 ps against 50 ps, clock-pin slew 59.2 ps at TT, worst data
slew 0.2867 ns at SS, drop 0.20%, SLVT 6.9% and 7.163 mW.

The top's round is written but has not run, since the top has no signed-off
base yet: `eco/rov_top` holds its constraints at 1.0 GHz and 500 MHz with the
base's budgets in picoseconds, its configuration, and a round that is
`eco/round.tcl` with the top's detailed route (the changed nets routed on
guides from a full global route with no wire in place while every other net
keeps its wire, as in the base's top ECO, then attempts that resume from one
that ended with violations). `eco/eco.mk` writes the partitions' 1.0 GHz views from their last
rounds, one corner a session, and `signoff/rov_top_eco.toml` times the top
through them, reads their ECO runs for its levels check, and allows 592 changed
cells (3% of the base's 19,744). On the routed top before its base ECO, with
the pre-ECO extraction, the round's own reading was setup -84.2 ps at SS
before repair and -15.7 ps after (two scan inputs' 290 um wires into the
ticket unit, which the base's ECO now gives repeaters), and hold -5.1 ps at
FF on an L2 bank's ready into a status register, which its hold repair did not
remove; that was a measurement with `ECO_MEASURE=1`, not a round.

## Open items

- The slice and the ticket unit are signed off; the top is not. Every miss below is a row in `signoff/pending`, with its figure.
- Shift mode now times every register behind a clock gate: each level's constraints in both revisions hold the gates' `SE` pins at 0 for the timer (commit 77475c2), and `make check-shift-clocks` fails without that ([record](runs/shift_clocks_1.rst)). The slice is signed off on those constraints in both revisions (`slice_route_8`, `slice_eco1g_7`, commit 45e3bcb, the figures unchanged). So is the ticket unit in both revisions (`ticket_route_9` and `ticket_eco1g_4`, `SIGNOFF PASS`, their recorded figures unchanged), and both partitions' final databases pass the check. The top's final database of `top_route_13` passes the check too, read flat with both partitions under both revisions' constraints: 31,316 clock pins all clocked and all 31,053 gated scan inputs timed ([record](runs/shift_clocks_2.rst)). Its sign-off on those constraints is open on slack, clocks and electrical, with the same hold misses in shift as in func (-54.0 ps at FF); its 1.0 GHz round has not run.
- The ticket unit is signed off (`ticket_route_6`). It took five attempts. Three went at one word's clock-pin slew (78.4 ps at TT): swapping its buffer to a BUFx16f in the ECO, drawing every word's registers in to 16 um of its buffer at the tree stage, and drawing them in to 8 um there, which overflowed global routing (`ticket_grt_5`). A fourth drew in to 8 um, in the timing ECO, only the two leaves over 75 ps at SS (`ticket_route_5`). That cleared the clock-pin slew, but one data net that it changed read 14 ps over the slew limit once routed. The fifth splits such nets' far loads on the routed wires ([record](runs/ticket_route_6.rst)). Its clock arrival reads 340 ps at SS in sign-off (the plan: a mean of 330 ps within 30 ps). On `ticket_route_7` it spreads 72.2 ps at SS and 40.8 ps at FF, against the plan's 60 and 40 ps. The tree reaches every word gate within 2 ps of the same arrival, and the late registers are whole drain-copy words whose gate stands up to 15 um from the buffer that the tree stage put at the middle of their registers ([record](runs/ticket_clock_1.rst)). Placing each gate beside its buffer is the fix, and it was not made, since it would change the signed-off unit's tree.
- The slice (`slice_route_3`, `SIGNOFF PASS`) spreads 45.6 ps at FF against the plan's 40 ps, since its trees are balanced at SS only. Its ECO repairs setup to a margin of 45 ps because the final report read about 29 ps less than the ECO did, which is a workaround: the register that the constraints take for the mean clock arrival, and the SRAM leaves' clock wires, read apart between the two sessions, and that is not fixed.
- The top's last sign-off run is that of `top_route_13` (`SIGNOFF OPEN`, 26 passed; [record](runs/top_route_13.rst)): slack, clocks and electrical are open, every other check passes. The routed-timing step that follows the top's ECO now also brings the port registers of `clk` within 40 ps of their mean at SS and FF (faster Vt on late registers' clock paths, a buffer ahead of early ones), buffers register clock pins over 60 ps at SS, and legalizes its new cells 2.16 um clear of the partitions' corners (commits a7eca5b and 8a29380, `top_route_15`, [record](runs/top_route_15.rst)). On `top_route_13`'s ECO database, before its route and on its own estimate, it read setup +15.4 ps at SS, hold +5.6 ps at SS and +8.0 ps at FF, port registers from -36.0 to +41.5 ps of their mean at SS and -24.2 to +44.3 ps at FF, no clock pin over 60 ps and no slew violation; TT is not loaded there. Its route's first attempt was still running when this revision landed (19 violations from pass 11 to pass 15, 4 h 6 min after it began), with every violation within 2.6 um of `u_slice1`'s north-east corner, where the ECO's routes and `top_route_14`'s ended too; so `top_route_15` has no final database or sign-off, and its readings are estimates. The top's timing ECO (`flow/top_eco.tcl`) reads the constraints before its extraction, so the register from which they count the port budgets is picked on estimated wires, 21.7 ps earlier than sign-off's on that database; its readings of the port paths are not sign-off's. Changing that would rerun the ECO and its 4 h route, which was not done; the routed-timing step that follows it reads the constraints after its extraction.
- The top on the post-freeze RTL and this revision's flow (`top_grt_4`, `top_route_3`) has no sign-off run. The crossbar's entry-gate enables and the register read path are gone from the worst paths, the tree stage buffers the test pins' nets, leaf clusters are held to 20 um, and the dense M8 and M9 mesh is in the layout. Detailed routing ended clean after 22 passes, but the timing ECO's route did not: the hold buffers that the ECO adds on the extracted wires land on the north edge, where the shader ports' inputs and their 4,903 hold buffers already crowd the route, and after five passes 6,939 violations were left there. Before that route the ECO read setup -29.8 ps at SS (an L2 bank's valid output) and hold -16.6 ps at FF (an L2 bank's ready into a slice pin). That hold miss comes from the clock plan across corners: the top balances each partition at SS, and the top's common chain of BUFx2 slows 2.3 times from FF to SS where the slices' trees slow about 1.8 times, so at FF the slices' registers come about 90 ps after the top's. The next top build needs the shader ports spread over more of the north edge and a balance that holds at both corners.
- The hand-off rules now name the ECO revision's views of the slice and the ticket unit (the last round's database, GDS, a netlist written from it, its extracted parasitics and the ECO's constraints). `make handoff-eco` builds those and then stops, since the top has no ECO round; `make handoff` has not been run on the top's final database of `top_route_13`, the first on the current views.
- The top was built again on the current partition views ([record](runs/top_grt_14.rst)). In `top_grt_12`, a crossbar path missed setup by 55.5 ps at global route. The tree stage's slew repair had put four SLVT buffers into the register tree's long branches, and the leaf balance took one of them, which drove registers and nine leaves, for a leaf, so its delay stages delayed those leaves too. Keeping that repair off the clock nets (`top_grt_13`) left one branch slow. It raised the balance target from 655 to 809 ps, added 2,300 hold buffers, and overflowed global route. In `top_grt_14` the leaf balance counts only buffers that drive registers alone. Global route ends without overflow at setup +0.9 ps and hold -16.9 ps. Built again on the rebuilt partitions (`top_route_5`), global route gave the same figures and detailed route ended clean. The timing ECO on the extracted wires read setup -42.6 ps at SS and hold -8.9 ps at FF, and +4.2 ps and +0.1 ps after its repair, with 17 pins over the slew limit and 5 clock pins over 60 ps at SS still left. Its route did not end in that session. In this revision the ECO also mends, on the extracted wires and with the test pins free, every net over 290 ps of slew (41 stronger drivers, and BUFx6f repeaters on the scan inputs' 190 to 290 um wires), buffers clock pins over 65 ps, and resumes its detailed route from an attempt that ends with violations. It repaired to setup +4.2 ps and hold +0.1 ps on its own reading, with no slew violation, and routed clean on its third attempt after DRT-1231 twice at the same two pins as before ([record](runs/top_route_6.rst)). The final report then read setup -1,576.3 ps at SS: the nets that the ECO changed were routed far from their pins, 64 of them over 2.5 times their pins' span and up to 10.5 times (none over 3.3 before the ECO), on guides that spanned nearly the die's height. A full global route after the incremental one (`top_route_7`) and a reroute of those nets in the finishing stage on guides from a full global route in a session of its own (`top_route_8`, [record](runs/top_route_8.rst)) both left them detoured: 70 nets still over 2.5 times, setup -1,338.6 ps and 112 slew violations in the final report. A session on the slice's routed database then showed the cause: with 150 nets unrouted, `global_route` reported `Routed nets: 150`, so on a routed database it plans only the nets without wires, around the capacity that the other nets' wires take; at the top those nets all run in channels that the first route filled. The timing ECO then destroyed every net's wire after its edits and planned every guide with pin access, a full global route and antenna repair, as the flow's global route stage does (`flow/top_full_route.tcl` at commit 899e173); the finishing stage's reroute is gone, and the repair aims 20 ps above the setup that it reads. A rebuild on 12 threads (`top_route_9`) was stopped at 67 detailed-route violations at `u_slice1`'s north-east corner, where its pins meet the channel, after passes of 17 minutes; the rebuild on 8 threads (`top_route_10`) gave the same violations pass by pass, so that stop only cost time. In `top_route_11` the main route ended clean after 16 passes (1 h 59 min on 8 threads). The ECO read setup -42.6 ps and hold -8.9 ps on the extracted wires, as in `top_route_5`, and +21.3 ps and +0.1 ps after its repair on its own reading. Its full global route planned all 21,414 nets without overflow, and its detailed route's first attempt ended at its limit of 20 passes with 7 violations, all within 0.2 um of `u_slice1`'s north-east corner, where the router's "guides tiles" passes ran on one thread for up to 33 minutes each. A second attempt was routing when that revision landed ([record](runs/top_route_11.rst)). Since commit c80378e the ECO keeps every unchanged net's wire and routes only the nets that it changed, on guides from a full global route with no wire in place; in `top_route_13` its route's first five passes read 6,644 to 86 violations against the main route's 14,035 to 95, all 86 at the same corner, and it routed clean at pass 21, with no net over 3.3 times its pins' span ([record](runs/top_route_13.rst)). So the top has no passing sign-off on the current views.
- The timing ECO's detailed route stopped on DRT-1231 (a pin without access point) in every level it has run on, at pins that the ECO did not touch. A retry in the same session left 243 violations that no later pass removed; each attempt now runs in a session of its own, which routed the slice and the ticket unit clean (`slice_route_2`, `ticket_route_2`). The top's ECO routed clean on its first attempt (`top_route_2`).
- Routed utilization is 56.4% for the slice and 62.2% for the ticket unit, against 52% and 58% within 4 points, which they met at placement (57.5% and 65.6% before the partitions' rebuild).
- The project's own flat-timing and skew checks across the hierarchy last ran on the final databases of `top_route_13`, `slice_route_8` and `ticket_route_9`, and both fail with the figures in the table. The top's scan shift, structure and idle-power checks ran on the same databases and pass. On the rebuilt partitions scan shift, SLVT and gating pass and utilization fails.
- With the bench of this revision (RTL unchanged since the freeze), `signoff run --only bench,mutants` catches every mutant of the ticket unit's draws (30 of 30, 20 of 20) and all but one of the slice's (29 of 30, 20 of 20). The guard run catches the ticket unit's former survivors, since each pair of quads now ends its tickets taking turns, so that every such retire reads its drain copy from the table, and two stamps wait on one full quad. The ordering run catches the slice's two successor-link survivors with links made at both ends of the tag table, where a stalled L2 bank pushes the waiting predecessor into each slot from `PENDING_ENTRIES` up. At the top, `--only bench,coverage,mutants` catches 29 of 30 and 20 of 20 with line and branch coverage at 99.2% and 99.0%. The two survivors left are the slice's retire FIFO read index and, at the top, `u_slice3`'s retire FIFO empty flag held at 1, and no stimulus at the ports reaches either. The FIFO holds a second event only while its ready is low, which at the top means the retire stage's skid entry is full. That entry fills only while a retire waits in the stage and the ticket unit's ready or clock enable is low. The ready is low only in the edges after a core reset, before any retire can exist, and the clock stops only when no ticket is outstanding, while every retire that shader dispatch may send carries an outstanding ticket. The skid entry's lines are the only ones that coverage finds unreached. So the FIFO holds one event for one cycle at most, the read index changes `rt_quad` only while `rt_valid` is low, and the empty flag counts only in a cycle in which `xw_credit` already holds `idle` low. The guard run also fills one position to the guard and then leaves each bank in turn as the only one at 255 tickets under two full stamps, so a bank that issues early on its own is no longer hidden by the other three. On a copy of the RTL whose verdict ignores bank 3's full flag, `signoff run --only bench` passed every run with the earlier bench and fails the guard run with this one. The three levels' figures above were read again with this bench and are unchanged.
- The design review of the post-freeze changes notes that the default mutant draws do not reach the new lines of the retire stages. A mutant that holds the main-gate enable or an enable copy's AND at 1 still passes every run of the sign-off bench, since nothing at the ports shows it and that bench may not look inside the design. `make check-gating` runs the bench's idle and latency runs inside a wrapper that watches the top's gates by hierarchical reference. It fails a main gate that passes an edge with no retire to take or pass on, a retire ready that reaches a partition on an edge that its gate holds back, and any root or retire stage clock that runs in the idle run's quiet window. On copies of the RTL with the main-gate enable held at 1, with the ticket unit's or the slice's enable copy held at 1 in the AND with its ready, and with the copies loaded a cycle late, all twelve runs of the sign-off bench passed and both gating runs failed. `make check-gating-bad` repeats this on one copy with the first three and slice 2's root gate held open. The AND with the slice's enable copy in the stage's own take still passes both, because it differs only while a slice offers a retire with its gate closed, which no run reaches.
- The ticket unit is 9% and the top's own logic 52% above their cell estimates. The top carries the two-entry input stages with their age matrix, the four credit counters and 13 gated event counters; nothing was added to reach a size.
- The SRAM has only a typical timing view, so every figure on its paths is an estimate.
- `duplicates` pairs the clock-tree sections of the slice's and the ticket unit's `config.mk`, which set the same hooks with each level's own values. It also pairs two new bench sequences, which share a wait for the shaders' queues to empty, and the top ECO's repair round with the shared `eco_repair`, which the top's ECO no longer calls because that proc estimates every wire again. Changing the shared proc would rerun the signed-off slice's ECO and everything above it. The partitions' ECO now carries its own copy of the top ECO's estimate of the nets that an edit changed (`flow/eco.tcl` and `flow/top_eco.tcl`), since moving it into the shared `flow/eco_common.tcl` would rerun both partitions' signed-off ECOs. It also pairs the timing ECO's draw-in of a leaf's registers to its buffer (`flow/eco.tcl`) with the tree stage's (`flow/gate_buffers_drawn.tcl`); one shared procedure would serve both, and moving it would change the ticket unit's tree stage inputs and rerun it from there, which was not done in the session that wrote it. Two more pairs come from this revision's changes. The routed-slew step's far-load split (`flow/routed_slew.tcl`) repeats the ECO round's (`eco/electrical.tcl`). The top's walk up the clock network (`tree_nets` in `flow/top_clock_procs.tcl`) repeats a partition hook's driver lookup (`flow/cts_post_gates.tcl`). One shared procedure would serve each pair. Moving either would change the inputs of a stage that has already run: the ticket unit's finishing stage and 1.0 GHz round, or a partition's tree stage. That move was not made in the session that wrote them. This revision adds three more. The top's resuming detailed route
(`flow/eco_route_resume.tcl`) repeats the reading of a DRT-1231 log and the
attempt's session of `flow/eco_route.tcl`, which the partitions' signed-off
ECO stages and rounds hash; the top's 1.0 GHz constraints
(`eco/rov_top/rov_top_eco.sdc`) are the base's with the periods changed, as
the partitions' are; and the gating bench (`tb/rov_top_gating_tb.sv`) pairs
by shape with the register block's local parameters. The top's routed-timing
step (`flow/top_routed_timing.tcl`) adds two: its wrapper of the detailed route
repeats the top ECO's (`flow/top_eco.tcl`), and its collection of the loads
over a slew threshold repeats the routed-slew step's (`flow/routed_slew.tcl`).
A shared file would change the inputs of the top's ECO stage or of the ticket
unit's finishing stage, and rerun them. Commit a7eca5b adds a third to that
step: its list of a register's signal nets for a resuming route attempt has
the shape of `unroute_instances` in `flow/eco_route_resume.tcl` and of the
DRT-1231 retry in `flow/eco_route.tcl`, which the top's and the partitions'
ECO stages hash.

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
The routed top passes crossings on the new synchronizer (`top_route_2`).
Later RTL changes need a reason from a report,
a review finding or a failing test.

After the freeze, three changes to the top's own RTL answer setup misses of
`top_route_2` that a port budget or an early gate clock holds, and that a
timing ECO could therefore not recover. The crossbar's input-entry gates open
on `sw_ready` and the entry's valid rather than on the accept, so `sw*_valid`
reaches only ungated registers (-79.8 ps at the gates' enables). The register
block decodes the read address into one-hot selects, registered on the edge
that raises `axi_arready`, so no port reaches `axi_rdata` and the counters
pass only an AND-OR, with the read latency unchanged (-60.9 ps on the read
path). Each retire stage has copies of its slice's and the ticket unit's
root-gate enable registers beside it, and its main gate opens on a superset
of its load from those registers (-74.2 ps at `g_retire[3]`'s main gate). The
partitions' RTL and netlists are unchanged. The bench now also requires the
first stamp after idle to wait exactly one cycle, which catches a mutant that
keeps the ticket unit's clock running. A fresh review of the changes (the
design review's section on them, P1 to P7) found no functional fault. Its
open items are the idle power of the entry registers, which now clock while
a ready port idles, and the timing of the enable copies.

## Using it

| command | what it does |
|---|---|
| `make -j4 ci` | the test command: everything that CI runs |
| `make test` | reference model tests and `signoff run --only lock,design,bench,mutants` on every level, with coverage at the top |
| `make model` | the Murphi models of the ordering protocol and the slice pipeline (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | the flow of every level, one stage at a time; `eco` is the timing ECO on the routed database |
| `make abstracts` | the partitions' LEF and Liberty views for the top, one corner a session |
| `make handoff-base`, `make handoff` | the hand-off views of the base revision, or of both revisions, under `build/handoff`, each checked at the end (`make check-handoff-bad` must fail that check) |
| `make ir-estimate` | an estimate of the top grid's static drop over its global route, at the sign-off feed points and the partitions' recorded power |
| `make signoff` | every level to GDS, then `signoff run` on each level, the ECO revision of every level with `signoff run` on its ECO configuration (the top's after the partitions'), and the project's own checks |
| `make early`, `make check-floorplan` | early sign-off of the constraints, and the floorplan and scan check |
| `make structure-checks`, `make timing-checks` | the project's own checks (scan shift, four-state reset, utilization, SLVT, gating; flat timing, skew, idle power, shift-mode clocking), each with a `-bad` target that must fail |
| `make clock-report-rov_slice`, `clock-report-rov_ticket` | every register's clock arrival on a partition's final database, one corner a session |
| `make check-eco-retry` | the timing ECO's reading of the router's DRT-1231 lines and of its violation reports, on the placed slice, with the bad lines and reports that must stop it |

Each level's runs use a fixed number of threads (four for the slice and
eight for the ticket unit and the top), since detailed routing repeats exactly only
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
