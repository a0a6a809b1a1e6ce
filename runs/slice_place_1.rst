Slice, first placement
======================

The first placement of ``rov_slice`` ran on the RTL and constraints of the
working tree ahead of commit 722bf89, with ``PENDING_ENTRIES`` at 48. It
stopped in detailed placement, and its setup repair worked on the wrong
paths. Both findings changed the flow.

Scan enable paths in the setup repair
-------------------------------------

The flow leaves ``scan_en`` and ``test_mode`` free, so that the shift paths
get hold repair after the clock tree. For setup this made every one of the
5,157 scan flops an endpoint of ``scan_en``, which arrives 700 ps into the
cycle as a test pin, and the repair spent its effort on them::

    [INFO RSZ-0094] Found 5235 endpoints with setup violations.
       0* | ... | -118.698 | -3706.7 | -239647.6 | 5235 | u_tags.g_tag\[3\].ticket\[0\]$_DFF_P_/SE
    final | ... |  -14.849 | -3534.7 |   -3251.6 |  750 | u_l2fifo.g_entry\[0\].entry\[107\]$_DFF_P_/SE

These paths do not exist in the functional mode, where both pins are 0, and
in shift mode they have 10 ns. The setup repair and the placed timing report
now hold both pins at 0 by case analysis for the time they run, and release
them afterwards, so the hold repair still sees the shift paths.

Partial blockage and the legalizer
----------------------------------

A blockage at 50% density west of the SRAM column keeps room for the hold
buffers that the SRAM pins will need. Left in the database, it made the
legalizer treat the end caps and taps of the rows beside the column as lying
outside any row::

    [WARNING DPL-0004] Placed in rows check failed (522).
     PHY_EDGE_ROW_100_1_Right_99
    [ERROR DPL-0033] detailed placement checks failed.

The 522 cells are exactly the right-hand end caps and taps of rows 44 to 443,
the span of the column. The blockage is now created just before global
placement and removed right after it, so it only steers where global
placement puts cells.

=============================== ===================== ============
                                this run              next run
=============================== ===================== ============
setup endpoints to repair       5,235                 395
worst endpoint                  scan flop SE          register D
setup WNS at slow corner (ps)   -14.8, not legalized  +0.6
detailed placement              DPL-0033              clean
=============================== ===================== ============

Not checked here: hold, which waits for the clock tree, and the routability
of the strip beside the column.
