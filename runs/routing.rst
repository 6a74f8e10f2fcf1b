Routing overflow at the accumulate channel (runs r1 to r3)
=========================================================

The route stage stops when global routing leaves any overflowing gcell edge, so that detailed routing starts only
from a clean global route. Three routes of make's database decided the present settings.

.. list-table::
   :header-rows: 1

   * - Run
     - Change before it
     - Overflowing edges
     - Where
     - Detailed route
   * - r1
     - none (first route of make's database, ports buffered)
     - 2, horizontal, usage 9 of 8
     - x 92.9 to 93.5 um, y 12 and 21 um: the west edge of ``u_gram0``
     - not started
   * - r2
     - M6 keeps all its tracks
     - 0
     -
     - 0 violations; sign-off run s1 used this database
   * - r3
     - RTL fix of the AXI slave, so a new netlist
     - 1, vertical, usage 23 of 22 on M3
     - x 84.9 to 85.5 um, y 29.6 to 30.2 um: the bottom of ``u_basis0``'s pin column
     - not started
   * - r4
     - rows under each basis buffer's pin corner at half density in global placement
     - 0
     -
     - 0 violations

r1. The nets on the two edges ran from the lane and the vector feed, which one lane leaves west of ``u_gram0``, to
the bank multiplexer east of it. The macro blocks M1 to M4, so only M6 carries horizontal wires over it, and M6 had
kept 5% of its tracks for vias down to cells, which it needs nowhere over a macro. With M6 at its full capacity the
global route had no overflow.

r3. The nets were 23 bits of ``u_basis0``'s 256-bit read bus. They leave the pins on the east edge and turn down to
the buffer multiplexer, whose cells the placer had packed under the macro's south-east corner (x 83 to 85 um,
y 26 to 29 um), so every one of them crossed the same gcell edge at the bottom of the pin column. Routability-driven
global placement was tried first and changed nothing: its database was byte-identical, because the placer saw no
congestion worth acting on. Holding the rows within 6 um of the pin edge, below the corner, to half density during
global placement spread the multiplexer, and the global route had no overflow. The tightest area is now
(95.8, 20.5) to (98.0, 22.8) um at 119% of what detailed routing can fill, with 1.8% of the die above 100%.
