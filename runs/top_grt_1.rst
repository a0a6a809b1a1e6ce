Top, placed at a lower density and globally routed
==================================================

``rov_top`` of commit 6b5c30f, placed again from the floorplan of
``top_place_6`` with ``PLACE_DENSITY`` at 0.40 instead of 0.55, then taken
through the clock tree of ``top_cts_1`` on the same trial views of the
partitions. In ``top_cts_1`` global routing stalled at about 850 overflow in
the centre of the band, where the four slices' output multiplexers read the
eight input entries of the shader ports. At 0.40 the crossbar spreads along
the band, and placement timing barely moved::

    setup wns 78.2 ps
    cells 13924, cell area 2241 um2, macros 41722 um2

       78.2     36.6      4  l2b3_ready    u_status.write_out_seen[3]$_SDFF_PN0_/D

A global route of this placement without the tree already converged to no
overflow, and the routed design did too, after eight extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              523018        104541           19.99%             0 /  0 /  0
    M4              564906        124689           22.07%             0 /  0 /  0
    M6              407335         85652           21.03%             0 /  0 /  0
    M7              405659          1066            0.26%             0 /  0 /  0

The clock tree balanced the same way as in ``top_cts_1``: 14 delay buffers
(445 ps) ahead of the top's tree and four to seven at the slice gates. At the
slow corner the top's gated groups arrive at 750 to 783 ps and its free
registers at 779 to 846 ps (late arrival), against 785 to 809 ps for the
partitions' registers. The root-gate enables keep 180.7 to 292.0 ps of setup
on the slices and 56.8 ps on the ticket unit.

Repair on the global route's parasitics left:

=========================== ============== ==============
                            clock tree     global route
=========================== ============== ==============
setup WNS (ps)              -17.3          -40.4
worst setup endpoint        ``l2b3_valid`` ``u_ticket/td_ready``
hold WNS, margin 8 ps (ps)  -32.6          -18.7
worst hold endpoint         scan link      ``u_slice3/l2_ready``
hold buffers                110            741
cells (no taps)             19,560         20,303
=========================== ============== ==============

The setup misses are partition pins and ports whose other side lies in a
partition's view, so they move with the views. Detailed routing was started on
this database and had not ended when this record was written. The partitions'
views are trial views from a tree without repair, not the routed ones.
