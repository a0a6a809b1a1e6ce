Ticket unit, placed on the committed RTL
========================================

``rov_ticket`` of commit d351ef5 through the same flow as
``ticket_place_1``. Synthesis gave 26,206 cells, and the outline is 57.456
by 166.32 um at 57.9% before placement, its height following the taller
slice of ``slice_place_3``::

    setup wns 0.2 ps
    setup tns 0.0 ps
    hold wns -0.4 ps
    cells 27012, cell area 5423 um2, macros 0 um2
    utilization 59.9%
    slvt 10.3% of cells

Only four endpoints failed after global placement, the worst at -36.0 ps.
The S1 lookup no longer reaches the stamp queue, so the path of
``ticket_place_1`` is gone. The worst path now is the accept decision, from
``retry`` back to ``take`` and ``retry`` through 18 cells, and the next the
``td_ready`` input into the return queue::

        0.2     18  retry$_SDFF_PN0_/QN     take$_SDFF_PN0_/D
       18.2      8  td_ready                u_return.entry[0][77]$_DFFE_PP_/D

====================== ============ ============
                       ticket       ticket
                       place 1      place 2
====================== ============ ============
synthesized cells      26,468       26,206
setup WNS before       -157.4       -36.0
repair (ps)
setup WNS placed (ps)  -27.5        +0.2
TNS placed (ps)        -1,289.4     0.0
====================== ============ ============

The accept path has 0.2 ps at 960 MHz and would miss 1.0 GHz by about
40 ps with the same cells. Hold, the clock tree and routing were not run.
