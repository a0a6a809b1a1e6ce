Top: every net routed again after the timing ECO
================================================

Why the ECO's nets detoured
---------------------------

In ``top_route_6`` to ``top_route_8`` the nets that the top's timing ECO
changed were routed up to 14.3 times their pins' span, on global-route guides
that ran across the die's height. Each of those global routes ran on a
database whose other nets kept their detailed wires. A session on the slice's
routed database of this build (``build/rov_slice/routed.odb``) read how the
global router treats such a database: with the 150 nets of the largest pin
span unrouted, ``global_route`` (the slice's layers M2 to M6 and its
adjustments) reported::

    [INFO GRT-0014] Routed nets: 150
    [INFO GRT-0112] Final usage 3D: 37719

and with every net unrouted::

    [INFO GRT-0112] Final usage 3D: 995909

So on a routed database the router routes only the nets without wires, around
the capacity that the others' detailed wires take, and needed extra
iterations to remove overflow even on the slice. On the slice the 150 nets
still found room within 1.12 times their pins' span. At the top, the changed
nets all run in the 10 um channels between the partition rows, whose tracks
the first route already filled, which would leave their guides room only
across the partitions on M7. That also fits the bare sessions of
``top_route_8``'s record, where five nets unrouted alone got straight guides and
the flow's 92 did not. The top's own global router was not read with verbose
output on such a database, so this is the slice's evidence applied to the top,
not a measurement of it.

The fix (commit 5d98af8): after the ECO's edits every net loses its wire, and
pin access, a full global route with the flow's layers and adjustments and the
flow's antenna repair plan every guide again, as the flow's own global route
stage does; the ECO's detailed route then routes the whole top
(``flow/top_full_route.tcl``). The finishing stage's reroute of detoured nets
is gone. The repair now aims 20 ps above the setup that it reads
(``ECO_SETUP_MARGIN``), since its wires are planned again after it. The top's
1.0 GHz round routes the same way. The top's runs take 12 threads (commit
0673a64).

The build folder was lost with its machine again, and every level was built
again from the committed files at commit 5d98af8:

- the slice: detailed route 31 min on 4 threads; ``signoff run
  signoff/rov_slice.toml``: ``SIGNOFF PASS`` (29 passed), setup +13.2 ps at SS,
  hold +5.9 ps at FF, 34.387 mW, the same figures as ``slice_route_3``
  (``slice_route_7``);
- the ticket unit: detailed route 68 min on 8 threads, then the timing ECO with
  one DRT-1231 retry; ``SIGNOFF PASS`` (28 passed), setup +21.3 ps, hold
  +8.1 ps, 6.881 mW, the same figures as ``ticket_route_6`` (``ticket_route_8``);
- the slice's 1.0 GHz round on that base: ``signoff run
  signoff/rov_slice_eco.toml``: ``SIGNOFF PASS`` (30 passed), setup +12.6 ps,
  hold +8.1 ps, 35.299 mW, as in ``slice_eco1g_5`` (``slice_eco1g_6``).

The top on twelve threads (top_route_9)
---------------------------------------

Commit 0673a64 gave the top's runs 12 threads, to shorten its two detailed
routes. Placement, the tree and global route gave ``top_grt_14``'s figures
again (setup +0.9 ps, hold -16.9 ps at the end of the global route stage's
repair). The detailed route did not converge::

    [INFO DRT-0199]   Number of violations = 14035.   (pass 0)
    [INFO DRT-0199]   Number of violations = 304.     (pass 3)
    [INFO DRT-0199]   Number of violations = 95.      (pass 4)
    [INFO DRT-0199]   Number of violations = 68.      (pass 5)
    [INFO DRT-0199]   Number of violations = 67.      (pass 6)

Passes 5 and 6 took 18.6 and 16.4 minutes, about 14 of them in one tile on
one thread (cpu time equal to elapsed time). The violations of the pass-5
report (27 shorts, 20 end-of-line keep-outs, 13 metal spacings, 8 cut
spacings) all lie at x = 200 to 220 um, y = 130 to 145 um: the north-east
corner of ``u_slice1`` (148.2 to 210.4 um by 4.3 to 133.9 um), where 40 of its
pins (``xw_addr``, ``xw_be``, ``scan_en``, ``test_mode``) stand on its top edge
within 5 um of the 10.4 um channel to ``u_slice2``. The run was stopped after
pass 7 began, taken for a route that does not converge, and started again on 8
threads (commit 31eda26), on which ``top_route_5`` had routed clean in about
1 h 45 min. That judgement was wrong: the route on 8 threads
(``top_route_10``) gave the same violations in each of its first six passes
(14,035, 4,320, 3,299, 304, 95 and 68),
so the router's result does not depend on the thread count here, and
``top_route_5``'s clean end came after such passes too. The stop cost the
route's first 80 minutes.
The changed nets that detoured in ``top_route_8`` ran along the same edge, at
y = 134 um, and pin access at this corner is the risk for the ECO's full route
too.

The top on eight threads (top_route_10)
---------------------------------------

``make build/rov_top/eco.odb`` at commit 31eda26 started the route again from
the same global route at 23:06. At 00:05 it stood at pass 6 with 68
violations, as ``top_route_9`` had. When this revision landed it had not
finished, and the timing ECO with its full route, the final stage and the
top's sign-off had not run; no figure of them exists yet.
