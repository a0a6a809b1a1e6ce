Ticket unit, placed with stitched scan chains
=============================================

``rov_ticket`` of commit ff5f90e, whose ticket RTL is that of d351ef5, through
the flow of ``slice_place_4``: ``scan_en`` and ``test_mode`` held at 0 in func
mode, and the chains stitched after the global placement without pins.
Synthesis gave 26,206 cells, 8,589 of them flops. The outline is 61.344 by
155.52 um at 58.0% before placement, its height following the smaller slice.
The eight chains run in from the east edge, where the ticket unit's test pins
face the band::

    [INFO FLW-0944] Scan chain 0: 1073 flops on clk, 1155 um from flop to flop
    [INFO FLW-0944] Scan chain 7: 1074 flops on clk, 1261 um from flop to flop

Setup repair had nothing to do, where ``ticket_place_2`` repaired four
endpoints from -36.0 ps::

    setup wns 8.3 ps
    setup tns 0.0 ps
    hold wns -0.4 ps
    cells 26413, cell area 5341 um2, macros 0 um2
    utilization 59.0%
    slvt 10.6% of cells

       slack  at 1 ns  depth  startpoint                 endpoint
         8.3    -33.4     18  retry$_SDFF_PN0_/QN        retry$_SDFF_PN0_/D
        12.1    -29.5     17  retry$_SDFF_PN0_/QN        take$_SDFF_PN0_/D
        51.6      9.9      7  td_ready                   u_return.entry[0][23]$_DFFE_PP_/D
        69.0     27.3     14  retire_quad_q[9]$_DFF_P_/QN g_bank[1].u_bank.drain_data_q[6]$_DFFE_PP_/D

The accept decision is still the worst path. ``retry`` reaches about 65 loads
through two buffers (163 ps), and the path then takes 16 more cells, three of
them buffers, back to ``retry`` and ``take``. It meets 960 MHz by 8.3 ps and misses 1.0 GHz by
33.4 ps, so it has to be cut in the RTL. The next path, from ``td_ready`` into
the return queue, keeps +9.9 ps at 1.0 GHz.

====================== ============ ============
                       ticket       ticket
                       place 2      place 3
====================== ============ ============
synthesized cells      26,206       26,206
die (um)               57.5 x 166.3 61.3 x 155.5
endpoints repaired     4            0
setup WNS placed (ps)  +0.2         +8.3
accept path at 1.0 GHz about -40    -33.4
cells placed           27,012       26,413
SLVT share             10.3%        10.6%
scan chains            unstitched   8 x 1,074
====================== ============ ============

``make check-floorplan`` passes all 17 items, and ``make early-rov_ticket``
passed (SIGNOFF PARTIAL). Hold repair, the clock tree and routing were not
run, and no shift simulation has flushed the chains.
