Top: the north-corner capacity cut overflows global route (top_grt_15, top_grt_16, top_route_12)
================================================================================================

``make build/rov_top/final.gds`` on 8 threads over the final databases and
views of ``slice_route_8`` and ``ticket_route_9`` (commit 45e3bcb), the first
top built on the constraints that time the gated registers in shift.
Synthesis, floorplan, placement and the tree stage ran as in ``top_grt_14``:
the tree stage's leaf balance delayed 36 of 67 leaves toward 667.9 and
385.5 ps at the slow and fast corners (``4_1_cts.log``).

top_grt_15: commit 45e3bcb
--------------------------

Commit 45e3bcb made the global route keep half of M2 to M5 in every gcell
within 6 um above each slice's north corners (``flow/top_grt_pre.tcl``). The
stage read 35 warnings as the cut was applied, before routing::

    [WARNING GRT-0114] Underflow in reduce: cap, reducedCap: 0, 65531

and then did not converge. After the first 30 extra iterations the router
took the non-default rule off two crossbar entry clock nets (GRT-0273) and
began again, twice. The stage's congestion reports (``congestion-N.rpt``,
the sum of every gcell's overflow)::

    report            5     10     15     20     25 (of the second restart)
    gcells            333   250    288    273    499
    overflow          449   1214   359    1383   6962

In the first report the overflow lay at x 200 to 230 um and y 130 to 145 um,
where the cut's margins round ``u_slice1``'s north-east corner (x 204.4 to
216.4 um) and ``u_slice2``'s north-west corner (x 214.8 to 226.8 um) meet and
cover the whole mouth of the 10.4 um channel between those slices, at the
crossbar's centre. In the last, 6,504 of the 6,962 lay in gcells of capacity
0 at x 190 to 210 um and y 125 to 135 um, inside ``u_slice1``'s outline
below its north edge (y 133.92 um): the gcells that the margins share with
the slice's outline, where the cut had met no capacity to take. The stage was
stopped after 83 extra iterations (14 min of routing).

top_grt_16: the cut taken out
-----------------------------

Commit ef3d217 returns ``flow/top_grt_pre.tcl`` to the content of
``top_grt_14`` and ``top_route_11`` (the band's layer adjustments only). The
global route stage then needed 12 extra iterations, ended without overflow
and gave ``top_grt_14``'s figures after its repair (``5_1_grt.log``)::

    worst slack max 0.9
    worst slack min -16.9

The stage took 14 min 11 s. Its detailed route started from this database.

top_route_12: the main detailed route
-------------------------------------

The main route on 8 threads (``5_2_route.log``) repeated ``top_route_11``
pass by pass and ended clean after 16 passes, in 5 h 12 min against 1 h 59 min
there. Passes 0 to 4 ran beside the ticket unit's ECO rounds and sign-off,
passes 5 and 6 beside that sign-off's last minutes and one CI run::

    pass:        0      1     2     3     4    5     6     7..15
    violations:  14035  4320  3299  304   95   68    67    67 to 0
    minutes:     30.2   38.9  26.8  14.8  7.4  51.4  42.6  99.6 in all
    top_route_11 11     14    9     5     3    19    17

Passes 5 to 7 are the router's "guides tiles" iterations on one thread
(cpu time 55.2 and 43.0 min for passes 5 and 6), at ``u_slice1``'s north-east
corner as in ``top_route_11``. The make was stopped once the routed database
was saved, before the timing ECO, so that the session ended between runs; the
ECO, the final database and sign-off have not run on it.
