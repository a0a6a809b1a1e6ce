Ticket unit: where the clock spread comes from
=============================================

The ticket unit's clock arrivals were read on the final database of
``ticket_route_7`` with its sign-off parasitics, one corner a session
(``make clock-report-rov_ticket``)::

    [INFO FLW-0968] slow corner: 8798 registers, mean clock arrival 339.6 ps, earliest 316.3 ps, latest 388.4 ps, spread 72.2 ps
    [INFO FLW-0968] fast corner: 8798 registers, mean clock arrival 189.1 ps, earliest 170.1 ps, latest 210.9 ps, spread 40.8 ps

The clock tree plan in the specification asks for a spread of 60 ps at SS and
40 ps at FF. At SS, 98% of the registers lie within 319.5 to 368.8 ps, and
the 166 registers after 365 ps are whole drain-copy words, eight registers
behind one word gate each.

A probe walked each word's clock path back from its first register to the
word gate (ICGx1) and read the mean arrival at each cell's output at SS.
Words are grouped by the distance from the gate to its buffer:

.. list-table::
   :header-rows: 1

   * - words
     - gate to buffer
     - count
     - gate input
     - gate
     - buffer
     - registers
   * - issue
     - under 3 um
     - 499
     - 267.7 ps
     - 22.5 ps
     - 42.4 ps
     - 333.4 ps
   * - drain copy
     - under 3 um
     - 263
     - 265.9 ps
     - 24.5 ps
     - 47.1 ps
     - 341.4 ps
   * - drain copy
     - 3 to 8 um
     - 213
     - 265.8 ps
     - 28.4 ps
     - 50.6 ps
     - 348.7 ps
   * - drain copy
     - 8 to 15 um
     - 36
     - 265.7 ps
     - 38.0 ps
     - 58.1 ps
     - 365.7 ps

The tree reaches every word gate within 2 ps of the same mean, so the spread
lies below the gates. An issue word keeps its gate, its buffer and its
registers together. A drain-copy word's registers spread further, so the tree
stage gives most of them a BUFx8 (449 of 512, against 23 issue words) at the
middle of its registers, and the gate stays where placement put it. The
ICGx1 then drives up to 15 um of wire into the buffer, which slows the gate
and, through the input slew, the buffer. The 37 words after 360 ps stand on
average 9.1 um from their gate.

The fix is to place each word gate beside its buffer at the tree stage, after
the buffer is drawn to its registers. That changes the ticket unit's tree,
and so its whole closure and the top's view of it. It was not made here,
because the unit is signed off (``ticket_route_7``) and its spread at FF
(40.8 ps) and the hierarchy's skew, which the top's flat check reads, are what
the limits judge.

Not checked here: the same split at FF, and the enable paths that a moved
gate would lengthen.
