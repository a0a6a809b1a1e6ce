Ticket unit, placed with the restructured accept loop
=====================================================

``rov_ticket`` of commit dd2b360, which reads the counters into S1 and compares
them against the drain copy minus one, so that the accept loop is only take and
retry through the bypass. The flow is that of ``ticket_place_3``. Synthesis
gave 25,091 cells, 8,798 of them flops, and the outline is 60.912 by 155.52 um
at 57.6% before placement. The eight chains hold 1,099 or 1,100 flops each::

    [INFO FLW-0944] Scan chain 0: 1099 flops on clk, 1227 um from flop to flop
    [INFO FLW-0944] Scan chain 7: 1100 flops on clk, 1326 um from flop to flop

Setup repair again had nothing to do::

    setup wns 49.3 ps
    setup tns 0.0 ps
    hold wns -1.1 ps
    cells 23893, cell area 5168 um2, macros 0 um2
    utilization 57.5%
    slvt 7.3% of cells

       slack  at 1 ns  depth  startpoint                     endpoint
        49.3      7.6      7  td_ready                       u_return.entry[0][76]$_DFFE_PP_/D
        79.6     37.9      2  g_bank[1].u_bank.u_drain.g_word[29].word_q[7]$_DFF_P_/QN
                              scan_out[6]
       213.1    171.4     11  u_stamp.entry[0][5]$_DFFE_PP_/QN
                              g_bank[2].u_bank.check_issue[2]$_DFFE_PP_/D

The accept loop has left the list of worst paths. Its worst path, from
``take`` back to ``take`` through 10 cells, has +362.8 ps, or +321.1 ps at
1.0 GHz. The worst path now is ``td_ready``, which arrives 525 ps into the
cycle and enables the return queue's head through a buffer of fanout 43. It
keeps +7.6 ps at 1.0 GHz with the ticket budget as it is. The worst path
between registers, from the stamp queue into a bank's issue check, keeps
+171.4 ps at 1.0 GHz.

====================== ============ ============
                       ticket       ticket
                       place 3      place 4
====================== ============ ============
synthesized cells      26,206       25,091
die (um)               61.3 x 155.5 60.9 x 155.5
setup WNS placed (ps)  +8.3         +49.3
accept path at 1.0 GHz -33.4        +321.1
worst register path    -33.4        +171.4
at 1.0 GHz (ps)
cells placed           26,413       23,893
SLVT share             10.6%        7.3%
scan chains            8 x 1,074    8 x 1,100
====================== ============ ============

``make check-floorplan`` passes all 17 items, and ``make early-rov_ticket``
passed (SIGNOFF PARTIAL). Hold repair, the clock tree and routing were not
run, and no shift simulation has flushed the chains.
