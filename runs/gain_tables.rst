Gain table orientation
======================

The plan put the five gain tables in pairs facing each other across shared pin channels. A trial placement with that
arrangement was made during floorplan work, on an earlier netlist of the full design at two lanes (about 46,000
synthesized cells), and read with the floorplan check's count of pin nets whose logic lies on the macro's pin side.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Pin nets with their logic on the pin side
   * - facing pairs (plan)
     - GT1: 2 of 64, GT3: 32 of 64
   * - all five facing east, a channel each
     - 58 to 64 of 64 for every table

With facing pairs, the read addresses, read data and write logic of the west-facing tables were placed east of them,
because the multipliers and the table write ports lie east and south, so their nets crossed over the macros. All five
tables face east since then. The trial was not repeated on the final netlist. Its database and log were scratch and
are not kept, so the figures above are those noted from that run. On run s3's final database the check reads 66, 66,
66, 65 and 48 of 66 for GT0 to GT4, clock and supply-tie nets now counted. GT4, the easternmost, has a quarter of its
nets west of it, toward the control group.
