Top: timing ECO on the extracted wires
======================================

``rov_top`` of commit 2c7a5db, ``make build/rov_top/final.odb`` on eight
threads, in a copy of the build of ``top_route_2`` (the top routed with 0
violations, the partitions as that run built them). The run reran the top's
timing ECO from ``build/rov_top/routed.odb`` and took 79 min, and its detailed
route did not end clean, so the ECO wrote no database. Four measurement runs
before it (``ECO_MEASURE=1``, 3.5 to 5.2 min each) stopped ahead of routing.

Cause
-----

In ``top_route_2`` the ECO repaired on placement estimates and read setup
+0.2 ps at SS and hold +8.0 ps at FF, while the final report and sign-off read
setup -79.8 ps at SS and hold -46.7 ps at FF on the extracted wires. The ECO
now extracts the routed database first, and on that extraction it reads
nearly what sign-off read (250 slew violations, as sign-off counted)::

    [INFO FLW-0990] before slow: setup -14.8 ps, hold -5.2 ps, setup tns -34.5 ps
    [INFO FLW-0990] before fast: setup 202.3 ps, hold -0.8 ps, setup tns 0.0 ps
    [INFO FLW-0990] extracted slow: setup -80.9 ps, hold -25.3 ps, setup tns -914.3 ps
    [INFO FLW-0990] extracted fast: setup 162.1 ps, hold -46.9 ps, setup tns 0.0 ps
    [INFO FLW-0991] extracted: clock-pin slew worst 276.3 ps at u_status.g_slice[0].u_merges.count[0]$_SDFF_PP0_/CLK, 10 pins over 60 ps
    [INFO FLW-0977] extracted: 250 slew and 0 capacitance violations

The FF hold miss is a clock leaf. The leaf net
``clknet_2_2_0_u_status.g_slice[0].u_merges.counter_clk`` has 36.3 fF and
6.7 kohm extracted, against 18.1 fF estimated on M5, so ``count[0]`` sees a
276 ps clock slew (51.6 ps estimated) and its clock arrives 125 ps after that
of the scan link's launching flop. The ECO's leaf buffers had been placed on
the estimated slews, which missed it. Most of the slew violations sit behind
``test_mode``: ``_05554_`` (INVx1, 11 pins) reaches 1.27 ns, and the OR2x2
that it feeds drives ``_05555_`` (87 pins). Both modes hold ``test_mode`` and
``scan_en`` by case analysis, and repair_design then leaves their nets alone,
although STA still counts their slew (250 violations with the case held or
lifted).

Fix
---

``flow/top_eco.tcl`` extracts ``routed.odb`` with OpenRCX and
``$RCX_RULES`` in a session of its own (``flow/top_extract.tcl``), as the final
report does, and reads the SPEF at both corners (ASAP7 has one rule set). Probes
on the routed top showed how the estimator treats it:

- after ``read_spef`` and ``est::set_parasitics_src placement``, nets keep
  their extracted wire (``_05555_`` 90.65 fF), and the net that an
  ``insert_buffer`` changes is estimated again (96.80 fF);
- ``estimate_parasitics -placement`` estimates every net, which took setup
  back to the estimated -14.8 ps, so the ECO no longer calls it between edits;
- a cell swapped outside the resizer (``swapMaster``, ``replace_cell``) stops
  the next ``insert_buffer`` with EST-0104 (inconsistent parasitics state). After
  such edits, and after each legalization, every net is estimated once and the
  extraction read again;
- a net whose pins changed or moved is estimated explicitly, which is the same
  set of nets that the ECO's route unroutes.

The root gates, the clock-leaf buffers and the delay buffers are chosen on this
state. repair_design runs with ``scan_en`` and ``test_mode`` free, and the case
is set back as the SDC sets it for the mode. Setup and then hold repair (hold
buffers freed) run twice. After the first round, timing read again with every
changed net estimated was setup -18.8 ps at SS against the resizer's own +1.1
ps, so the second round starts from there::

    [INFO FLW-0998] 7 clock nets got a buffer beside their pins over 75 ps
    [INFO FLW-0991] root gates: clock-pin slew worst 81.9 ps at u_status.g_slice[0].u_merges.count[0]$_SDFF_PP0_/CLK, 1 pins over 60 ps
    [INFO RSZ-0038] Inserted 43 buffers in 52 nets.
    [INFO FLW-0977] slew repaired: 41 slew and 0 capacitance violations
    [INFO FLW-0990] first round slow: setup -18.8 ps, hold 14.0 ps, setup tns -35.5 ps
    [INFO FLW-0990] repaired slow: setup -1.3 ps, hold 14.0 ps, setup tns -1.3 ps
    [INFO FLW-0990] repaired fast: setup 190.0 ps, hold -7.3 ps, setup tns 0.0 ps
    [INFO FLW-0977] repaired: 40 slew and 0 capacitance violations
    [INFO FLW-0994] 238 cells added, 330 nets changed and 238 added

Results
-------

======================================= ====================== ======================
                                        ``top_route_2``        ``top_eco_2``
======================================= ====================== ======================
ECO's wires                             placement estimates    extracted, changed
                                                               nets estimated
ECO at its start, setup SS / hold FF    -14.8 / -0.8 ps        -80.9 / -46.9 ps
ECO repaired, setup SS                  +0.2 ps                -1.3 ps
ECO repaired, hold SS / FF              +9.9 / +8.0 ps         +14.0 / -7.3 ps
slew violations in the ECO              not counted            250, then 40
cells added by the ECO                  34                     238
ECO's detailed route                    0 violations           16 violations left
final report, setup SS                  -79.8 ps               not run
final report, hold SS / FF              +28.6 / -46.7 ps       not run
sign-off, setup SS                      -79.8 ps, 51 endpoints not run
sign-off, hold FF                       -46.7 ps, 12 endpoints not run
sign-off, pins over the slew limit      250                    not run
======================================= ====================== ======================

The ECO's detailed route ran to its last iteration, 16, in 71.7 min::

    iteration   0       1      2      3      4    5    6    7    8    9    10   11   12   13  14  15  16
    violations  10,120  2,734  2,223  1,040  710  555  464  443  390  363  294  214  197  151  99  25  16

and ended with 16 (8 shorts, 7 metal spacing, 1 end-of-line keep-out on M2
to M4). Every one of them lies within x 190 to 198 um and y 153 to 163 um, on
the crossbar's north side beside the clock entry. Among the 1,342 cells placed
in x 185 to 205 um and y 150 to 165 um are 22 of the ECO's: 20 hold buffers
(HB4xp67) and 2 wire buffers. The route stopped the ECO as intended (FLW-0980,
then FLW-0988), so the final report and sign-off did not run on this ECO, and
``build/rov_top/final.odb`` is still that of ``top_route_2``. The figures of
this ECO are therefore its own, on extracted wires with the 330 changed nets
estimated, and none has been confirmed after routing.

What remains
------------

- Hold -7.3 ps at FF from ``l2b0_ready`` to ``u_status.write_out_seen[0]``,
  which hold repair left (RSZ-0064). The register's clock arrives at 472.7 ps,
  105 ps after the reference that the port budget counts from, and the last
  buffer drives 17.9 fF of wire.
- Setup -1.3 ps at SS on a crossbar request into ``xw_write``.
- 40 slew violations on ordinary data nets (``_17280_/A`` at 400 ps, the worst,
  ``u_crossbar.g_slice[0].u_output.xw_write[129]$_DFF_P_/SI`` at 397 ps).
  repair_design found 18 of them again in a second pass in a measurement run,
  and removed none. Why it leaves them was not traced.

- The ECO's route needs more than 17 iterations at this size of change, or
  fewer cells in that window. Neither was tried.

Not checked: the shift mode (the ECO repairs func), whether the 40 slew
violations lie on extracted or estimated nets, and how close the estimates of
the 330 changed nets come to their extraction after routing.
