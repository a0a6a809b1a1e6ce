Top on the frozen RTL routed to GDS, and its whole sign-off run
===============================================================

``rov_top`` of the flow of commit e86e896 (RTL of 718a7e5), taken on from
the global-route database of ``top_grt_2`` by ``make build/rov_top/routed.odb``
and ``make build/rov_top/final.gds`` on eight threads, around the views of
``slice_route_2`` and ``ticket_route_2``. The sign-off run read the bench of
commit f52ccef, whose changes since e86e896 touch only the bench, the idle
power scripts and the README.

Detailed route and timing ECO
-----------------------------

We routed from ``top_grt_2`` at -87.4 ps of setup on global-route estimates,
although that is further off than we would like, because the routed top was
the missing piece of the first full pass. The route took 1 h 27 min and 14
passes, against 2 h 44 min in ``top_route_1`` beside the partitions' ECOs::

    iteration   0       1      2      3      4    5    6    7    8    9   10  11  12  13
    violations  20,165  7,965  6,815  1,442  652  317  189  139  110  75  6   5   5   0

The ECO made the root gates ICGx4 with 3 to 5 delay buffers ahead of each,
buffered 3 clock nets and repaired on estimated wires (34 cells, 64 nets
changed). Its one detailed-route attempt ended clean after 7 passes (1,323
to 0 violations), and the stage took 47 minutes::

    [INFO FLW-0990] before slow: setup -14.8 ps, hold -5.2 ps, setup tns -34.5 ps
    [INFO FLW-0990] root gates slow: setup -56.3 ps, hold 3.3 ps, setup tns -220.2 ps
    [INFO FLW-0990] repaired slow: setup 0.2 ps, hold 9.9 ps, setup tns 0.0 ps
    [INFO FLW-0990] repaired fast: setup 194.9 ps, hold 8.0 ps, setup tns 0.0 ps

The flow's final report, on extracted parasitics, read setup -79.8 ps at SS
and hold -46.7 ps at FF, so the ECO's estimates were 80 ps and 55 ps too kind.

Whole sign-off run
------------------

``signoff run signoff/rov_top.toml -j 8 --record`` took 28 minutes, DRC
included (26 minutes on 126 of 629 windows)::

    SIGNOFF FAIL rov_top (not signed off): 21 passed; failed: crossings, macros, lvs; open: ir, slack, clocks, electrical, levels

Crossings, macros and LVS now pass. They failed only because their pending
rows matched nothing any more. With those rows removed (commit 6030835), the
same run on the same databases took 34 minutes and gave the same figures::

    SIGNOFF OPEN rov_top (not signed off): 24 passed; open: ir, slack, clocks, electrical, levels The new
reset synchronizer passes crossings. The slice's abstract is the one the
top was built with. LVS traces the GDS to every pin with no short, so the
short inside ``u_slice3`` of ``top_route_1`` came with the stale abstract.

========================== ================== ==================
                           ``top_route_1``    ``top_route_2``
========================== ================== ==================
verdict                    FAIL, 15 passed    OPEN, 24 passed
setup WNS at SS, func      -41.8 ps           -79.8 ps (51 endpoints)
setup WNS at SS, shift     -36.2 ps           -79.0 ps (4 endpoints)
hold WNS at FF             -46.2 ps           -46.7 ps (12 endpoints)
hold WNS at TT             not read           -14.2 ps (4 endpoints)
clock-pin slew at TT       102.8 ps           270.8 ps on 8 of 3,207 pins
port skew at SS            109.8 ps           62.2 ps on 2 of 1,730 registers
pins over the slew limit   54                 250 at SS
drop, VDD and VSS          6.67%, 5.87%       6.72%, 5.91%
LVS                        1 short            pass
DRC                        pass (126 windows) pass (126 windows)
power                      not read           156.7 mW
========================== ================== ==================

What limits it
--------------

- Setup at SS: the crossbar's input-entry gate enables from ``sw*_valid``
  (-79.8 ps), the register read path from ``axi_araddr`` and the status
  counters into ``u_registers.axi_rdata`` (-60.9 ps), and a root-gate enable
  into ``g_retire[3].u_stage.u_main_gate`` (-74.2 ps). In shift, ``rst_n``
  into ``u_status.write_out_seen`` misses by 79.0 ps.
- Hold at FF: the ``u_status`` scan links into
  ``u_status.g_slice[0].u_merges.count[0]``. That flop stands 70 um west of
  the other flops on its leaf net (x = 141.9 um against 212 um), so its clock
  pin reads 270.8 ps of slew at TT, which is also the clock-pin slew miss.
  The ECO estimated 56.8 ps there and gave it no buffer.
- Electrical: 250 pins over 0.32 ns at SS. 126 of them lie on four nets
  behind ``test_mode``: ``_05554_``, an INVx1 on the port with 11 loads, and
  the gates that it feeds, such as ``_05555_``, an OR2x2 with 87 loads over
  224 x 144 um (worst 1.345 ns). Both modes hold ``test_mode`` by case
  analysis, and so does the flow's SDC, so repair never buffers these nets.
  The tree stage lifts the case on ``scan_en`` alone. Most of the rest lie on
  buffered data nets whose estimated wires were shorter than the routed ones.
- Drop: the M8 and M9 mesh of 1.6 um straps every 21.6 um, as before.

Each of the first three misses comes from repair on estimated wires. The
ECO's next form reads the routed database's extracted parasitics and lifts
the test ports' cases while it repairs slew.

Not checked here
----------------

The 503 DRC windows that the deck did not draw. Current density in the
supply straps. The top's own checks on these databases are listed in the
README with their figures.
