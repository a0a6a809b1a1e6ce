Slice size against PENDING_ENTRIES
==================================

``rov_slice`` was synthesized at the slow corner with the settings of the
flow for four values of ``PENDING_ENTRIES``, each from a copy of the RTL of
commit d351ef5 with only that value changed in the package. Cells are
standard cells, the three SRAMs left out, and the area includes the SRAMs'
688 um2.

================= ======= ========= ======= =============
PENDING_ENTRIES   cells   flops     clock   area (um2)
                                    gates
================= ======= ========= ======= =============
32                17,167  4,387     212     3,299
40                20,113  4,967     228     3,735
48                23,159  5,611     244     4,180
56                29,150  6,319     260     4,976
64                                          not built
================= ======= ========= ======= =============

At 64 the elaboration stops on the slice's own check, because
``SLICE_SLOTS`` would be 72 and the SRAMs hold 64 words::

    rov_slice.sv:61:5: error: $error encountered: rov_slice: PENDING_ENTRIES + SLOT_MARGIN must fit the SRAM's 64 words

With ``SLOT_MARGIN`` at 8 the largest value that fits is 56. The estimate of
19,000 cells lies between 32 and 40, and 48 is 22% above it. The counts are
before the scan swap, placement and repair. An earlier version of the slice
RTL gave 16,106, 17,937, 21,895 and 24,860 cells for the same four values.

Three more values were synthesized the same way, each from a copy of the RTL
of commit d351ef5 with only the package value changed, to find the count
nearest the estimate::

    PENDING_ENTRIES 36: 18841 cells
    PENDING_ENTRIES 37: 19154 cells
    PENDING_ENTRIES 38: 19070 cells
    PENDING_ENTRIES 40: 20116 cells

Counts at neighbouring values move by a few hundred cells either way, since ABC
maps each netlist afresh. 38 is nearest 19,000 and became the default in
commit ff5f90e, with ``SLICE_SLOTS`` at 46. The slice of that commit, placed in
``slice_place_4``, synthesized to 19,294 cells once ``cf_merge_enable`` was
registered at its pin.
