Top, first placement
====================

``rov_top`` was placed around the abstracts of the placed partitions of
``slice_place_2`` and ``ticket_place_1``, on the RTL and constraints of the
working tree ahead of commit 722bf89. The outline is derived from the
partitions' real sizes: the slices' height, a 4.32 um strip under them for
the L2 wires and a 30 um band above give 168.48 um, and the ticket unit, four
slices, channels of 10.368 um and a 10 um east strip give 372.816 um, so the
top is 2.21 times as wide as it is tall. Slice j stands above its ``l2b<j>_``
pins, which the pin script finds from the ports that the slice's L2 pins
drive, and the ticket unit fills the west end.

Two settings had to change before it placed. The macro placer checks even
fixed macros against the core with its halo, and the platform's 10 um halo
made the ticket unit too tall::

    [ERROR MPL-0006] Found macro that does not fit in the core.
    Name: u_ticket
       Height  |            179.84 |   166.32

The halo is now 2.16 um at the top. The pin script first counted each bus
of the shader ports once, which left the 836 ``sw`` bits 4.32 um of the north
edge::

    [WARNING PPL-0110] Constraint has 836 pins, but only 45 available slots.

It now counts bits, and the ports take the middle 100.7 um.

Timing is at the slow corner in the functional mode, with ideal clocks and
the partitions as their Liberty views, so paths inside the partitions are
not in these figures::

    setup wns 27.3 ps
    setup tns 0.0 ps
    hold wns 1.6 ps
    cells 14335, cell area 2276 um2, macros 43941 um2
    utilization 75.2%
    slvt 15.8% of cells

       27.3      6  ticket_rst_n$_DFF_P_/QN     l2b3_valid

The worst path is the registered slice reset gating ``l2b3_valid`` at the
east end of the south edge. Global placement found no setup violation to
repair. Hold, the clock tree, routing and the power grid's drop were not run,
and the partitions' views rest on ideal clocks inside them.
