Lane count
==========

``LANES`` sets the block's size, and the specification accepts one to three lanes. The value built is the one whose
first placement comes nearest 52,000 placed instances. Both candidates were synthesized from the same RTL and taken
through the same floorplan and placement scripts, with the outline derived from each netlist's area.

.. list-table::
   :header-rows: 1

   * - Run
     - LANES
     - Synthesized cells
     - Registers
     - Placed instances
     - Distance from 52,000
     - Core (um)
     - clk_core WNS at placement
   * - p1
     - 2
     - 48,191
     - 7,962
     - 55,449
     - +3,449
     - 232.7 x 116.4
     - +24.4 ps
   * - p2
     - 1
     - 44,192
     - 7,557
     - 51,025
     - -975
     - about 225 x 112
     - +29.8 ps

One lane is about 4,000 synthesized cells and 4,400 placed instances, taps and repair buffers included. The clock
tree and hold repair will add to either count, which moves one lane closer to 52,000 still. ``LANES`` is therefore 1.

At one lane a vector takes 104 cycles, and a pass 106,380 cycles (measured by the testbench's workload run; 106,379 at unit level, which counts from the start
pulse one cycle later), so the locked goal
``accumulate_cycles * LANES / 1022`` reads 104.1 against its bound of 106. An adaptation with one capture takes about
120,000 core cycles (98 us).

The placed counts come from the placement log line ``place: N instances`` of each run. Run p2 was made in a scratch
folder with the synthesis script's LANES parameter overridden, before the top's default was changed to 1.
