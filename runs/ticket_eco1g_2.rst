Ticket unit at 1.0 GHz: two rounds on ticket_route_7
====================================================

``make build/eco/rov_ticket/final.gds`` ran both rounds of the ticket unit's
timing ECO on the final database of ``ticket_route_7`` and its sign-off
parasitics, on eight threads, with the scripts of commit f296653. Its first attempt
stopped before round 1, because round 2's stamp hashed round 1's database
before it existed; ``eco/eco.mk`` now builds a round's input first.

Round 1 read the base on its extracted wires and repaired it::

    [INFO FLW-0908] net5155: 8 loads over 288 ps get a buffer at 53.5 8.7
    [INFO FLW-0908] net4697: 6 loads over 288 ps get a buffer at 55.3 87.8
    [INFO FLW-0908] net4262: 16 loads over 288 ps get a buffer at 35.6 3.6
    [INFO FLW-0907] 0 leaf nets over 60 ps, 0 registers drawn in
    [INFO FLW-0903] 3 cells added, 3 resized, 18 swapped to another Vt, 2 moved

Round 2 read round 1's extracted wires (setup +9.0 ps at SS, hold +8.1 ps at
FF, no slew violation) and resized one cell::

    [INFO FLW-0902] hold repaired slow: setup 10.7 ps, tns 0.0 ps, hold 29.8 ps, tns 0.0 ps
    [INFO FLW-0902] hold repaired fast: setup 137.9 ps, tns 0.0 ps, hold 8.1 ps, tns 0.0 ps
    [INFO FLW-0903] 0 cells added, 1 resized, 0 swapped to another Vt, 0 moved

``signoff run signoff/rov_ticket_eco.toml -j 3 --record``::

    SIGNOFF PASS rov_ticket_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ticket_eco1g_1 (one round, on ticket_route_6)
     - ticket_eco1g_2
   * - setup at SS, 1.0 GHz
     - +9.7 ps (round's own reading)
     - +10.7 ps
   * - hold at FF
     - +2.7 ps (round's own reading)
     - +8.1 ps
   * - clock-pin slew at TT
     - 109.0 ps (a leaf drawn in at 59.2 ps)
     - 59.2 ps, no leaf drawn in
   * - data slew at SS
     - 13 pins over, up to 0.3419 ns
     - 0 over, worst 0.2867 ns
   * - cells changed
     - 34
     - 24 of 25,923 (0.09%), 26 in sign-off's count

``signoff run --only equiv,frozen`` on its own folder passed both, and
``make check-eco-changes-rov_ticket`` counts 3 added, 4 resized, 17 Vt swaps
and 2 moved, with 6.9% SLVT. Not run here: the scan shift check on the ECO
database, and the hand-off views of this revision.
