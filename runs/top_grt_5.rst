Top on the partitions' new views, to global route
=================================================

``rov_top`` built by ``make build/rov_top/grt.odb`` on eight threads around the
views of ``slice_route_3`` and ``ticket_route_3``, in six attempts
(``top_grt_5`` to ``top_grt_10``). The last is commit 9a2d4a2; the earlier ones
ran from the working tree on the way to it, each with the fixes named below.
Each attempt took about 20 minutes from the floorplan to the end of global
route's repair.

Shader ports along the north edge
---------------------------------

``top_route_3``'s ECO route stopped at the middle of the north edge, where all
836 shader inputs stood within 100 um, with their entry registers and hold
buffers below them. Port j's pins now span the edge over slice j. The placed
picture spreads the crossbar's cells over the whole band instead of its middle,
and no attempt below overflowed global route.

Clock balance at both corners
-----------------------------

The tree stage balanced the partitions and the top's registers at SS with
chains of BUFx2, which scale about 1.95 times from FF to SS where the
partitions' trees scale about 1.8 times. The chains now mix BUFx2 with LVT
BUFx12 (about 1.77 times), and the counts of each are solved for both corners.

``top_grt_5`` measured each cell's step by the change that its insertion made
at the loads, and read -1.2 ps for the BUFx12, because a strong stage next to
the loads also took over their wire. The solve then put 7 BUFx2 and 8 BUFx12
ahead of the top's registers, and slice 3 ended about 100 ps early::

    [INFO FLW-0971] clock delay steps: BUFx2_ASAP7_75t_R 44.1 and 20.8 ps, BUFx12_ASAP7_75t_L -1.2 and 3.6 ps

From ``top_grt_6`` on, each step is the arrival difference across an inner
stage of the chain (24.2 and 12.4 ps for BUFx2, 27.8 and 15.7 ps for BUFx12 at
SS and FF). In ``top_grt_8`` a BUFx2 that took over the loads' wire added 33 ps
where 24 were expected, and the top's registers ended 72 to 95 ps after the
partitions at SS. Stages that overshoot at both corners are now taken off
again, and a second round after the repair's legalization brings every group
to the latest at each corner (``top_grt_9``).

L2 ports and the valid gate
---------------------------

In ``top_grt_6`` the worst paths were the slices' L2 handshakes. The gate that
drives ``l2b2_valid`` stood in the band at y = 134.7 um, beside the signals
that qualify it, while the slice's pin and the port are at the south edge, so
the path ran 130 um up and back. ``l2b2_ready`` reached its slice's pin through
a 38 um jog along the south edge, which the slice's own budget doesn't allow
for::

    _15542_ AND4x2_ASAP7_75t_SL 260.01 134.73
       B <- net4674 : place4680 BUFx4_ASAP7_75t_SL 259632 3510
    l2b2_ready M5 221760 0    slice2 l2_ready M5 259920 4320

The gate is now held beside the slice's ``l2_valid`` pin through global
placement (``top_grt_7``), and each L2 port is placed straight under its
slice's pin on the same M5 track (``top_grt_8``).

Leaves of the top's own tree
----------------------------

In ``top_grt_9`` the worst path was captured by ``g_slice[0]``'s output
registers 200 ps after launch from the age matrix, because the tree builder
left the top's leaves 703 to 822 ps apart at SS on global-route parasitics:
the leaves beside the root early and those at the band's ends and at the south
edge late. A leaf whose registers lie more than 15 ps ahead of the leaf mean
that 85% of the registers reach now gets delay stages ahead of its buffer
(``top_grt_10``: 110 of 225 leaves, toward 697.7 ps at SS and 391.8 ps at FF).

Results
-------

Partitions against the top's registers are the mean of each partition's view
plus its pin's arrival, at the end of the tree stage.

================  ============  ============  =============  =========  ============
run               setup (ps)    hold (ps)     hold buffers   overflow   partitions
                                                                        at SS (ps)
================  ============  ============  =============  =========  ============
``top_grt_4``     -20.4         +1.4          4,903          0          not measured
``top_grt_5``     -104.8 [1]_   not reached   1,177 [1]_     0          -100 to 0
``top_grt_6``     -19.8         -11.8         1,085          0          -25 to -8
``top_grt_7``     -16.0         -11.8         3,759          0          -15 to -5
``top_grt_8``     -97.0         -10.1         1,093          0          -95 to -72
``top_grt_9``     -33.8         -13.4         993            0          -11 to +4
``top_grt_10``    -33.1         -4.5          1,827          0          -16 to +3
================  ============  ============  =============  =========  ============

.. [1] Stopped during global route's repair; the figures are the repair's
   last line and the tree stage's count.

Placement setup rose from +18.1 ps (``top_grt_6``) to +103.1 ps with the gate
beside the slice's pin and +61.2 ps with the ports under the pins, whose worst
path is now ``l2b2_ready`` into the status block's ``write_out_seen``.

``top_grt_10`` is routed as ``top_route_4``. Its worst setup path enters at
``sw3_valid``, whose pin drives 17.7 fF through two hold buffers before the
port's request logic (-33.1 ps), and the next is -16.0 ps; the ECO on
extracted wires is left to repair them. The partitions still sit up to 16 ps
ahead of the top's registers at SS, since one BUFx2 stage (about 25 ps) is the
smallest step and the round takes a stage off when both corners overshoot;
the ECO balances them again on the extracted wires. The hold buffer counts
vary by a factor of three between attempts, which we have not traced.
