hoylake_dpd integration notes
=============================

The front-end ASIC places eight copies of hoylake_dpd, one per transmit chain. Each copy is a hard macro with its own
clocks, resets and register slave. This document gives what the chip needs to place, clock, power and program it. The
ports and registers are specified in *hoylake_dpd interface*.

Placement and pins
------------------

The block is a rectangle about 237 x 121 um, twice as wide as tall, with its outline derived from the synthesized area
at 54% utilization (run p3 of the runs table). Pins sit on the edges that their data flow needs:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``tx_in_i``, ``tx_in_q``, ``tx_in_valid``, ``tx_uplink``
   * - east
     - ``tx_out_i``, ``tx_out_q``, ``tx_out_valid``, at the same heights and in the same bit order as the inputs
   * - south
     - ``obs_in_*``
   * - north, centre
     - ``s_axi_*``, ``irq``, the three clocks and the three resets, with ``clk_core`` at the exact centre
   * - north, either side of the control group
     - ``scan_en``, ``scan_in``, ``scan_out``

The transmit path therefore runs straight through the block from west to east, and copies can stand side by side
along the transmit data flow. Signals route on M2 to M7 inside the block. The supply pins are the M7 straps.

Clocks
------

``clk_fabric`` must be divided from the same source as ``clk_core`` and arrive edge-aligned with it: the block times
every path between the two as synchronous. ``clk_obs`` may have any phase and a small frequency offset. The
observation FIFO tolerates about two words of accumulated drift between restarts. Beyond that it raises OBS_LOST and
realigns, and OBS_DELAY must then be calibrated again.

Each port budget counts from the mean clock arrival at the registers inside the block, as the constraints state:
transmit input 370 ps and output 410 ps of ``clk_core``, observation input 650 ps of ``clk_obs``, AXI4-Lite 900 ps of
``clk_fabric`` each way. In shift mode the tester drives one 100 MHz clock into all three clock ports, and every scan
port has 40% of its period.

Resets
------

The three resets are asynchronous active-low ports with synchronizers inside. Each must be held for at least four
cycles of its clock with the clock running. They can be applied in any order and alone. A reset of the core domain
answers an AXI access in flight with SLVERR, so a bus master never hangs on the block.

Power
-----

The static IR-drop limit of 3% per rail is the block's whole budget as specified. At the chip level the drop of the
chip's own grid adds to the block's, so the chip must take the block's share out of its limit, or feed the block's M7
straps directly from the bumps above it. The block's current estimate is in the run records.

Programming
-----------

After reset the actuator is in bypass and both table pages are unwritten. A typical start:

#. Write unity gains (real 1024, imaginary 0) into the shadow page of each table through TABLE_ADDR and TABLE_DATA,
   write SWAP, and clear BYPASS.
#. With transmit and observation streams running, set CAPTURE_ONLY and START, wait for DONE, and read both captures
   through CAPTURE_ADDR and CAPTURE_DATA. Cross-correlate them and write OBS_DELAY.
#. Set OBS_GAIN, SHIFT, LAMBDA and ACCUM_COUNT, clear CAPTURE_ONLY, set AUTO_SWAP, and START. DONE and SWAPPED follow
   after about 120,000 core cycles per capture (98 us) with one lane.

SOLVE_FAIL means a pivot was not positive: raise LAMBDA or the signal level. After OBS_LOST, clear it and calibrate
OBS_DELAY again before the next START.

Hand-off views
--------------

``make views`` writes the views from the final routed database into ``build/handoff/``. They are built, never kept in
the repository. The timing model and the parasitics are written for each of the kit's corners (SS, TT and FF) in a
session of its own, because a session with several corners loaded gives every model the slow corner's
clock-to-output delay.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``hoylake_dpd.gds``
     - layout of the block with the standard cells' layout merged in
   * - ``hoylake_dpd.lef``
     - abstract: outline, signal pins on M4 (west and east edges) and M5 (north and south edges), VDD and VSS on the
       M7 straps, M1 to M7 obstructed
   * - ``hoylake_dpd.v``
     - final netlist with scan chains, clock trees and repair buffers, without fillers, taps and supplies
   * - ``hoylake_dpd_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model of the functional mode at SS, TT and FF
   * - ``hoylake_dpd_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of every signal net
   * - ``hoylake_dpd.func.sdc``, ``hoylake_dpd.shift.sdc``
     - constraints of both modes as the timer reads them, with reference pins resolved for this layout

Each timing model describes the block in functional mode, with ``scan_en`` low, as one cell: setup and hold at each
input against its clock, clock-to-output at each output, and the insertion delay, minimum period and pulse width of
each clock port. It is written from the functional constraints without their driving cells, so no arc contains an
input driver's delay. Setup, hold and the minimum period include the block's 5% on-chip variation (10% on the
memories), and the minimum period includes the clock uncertainty. Clock-to-output arcs include neither, so the top
applies its own derate to them. The reset inputs have a setup arc only. Shift mode, power and leakage are not
modelled.

The memories have only a typical view, which stands in at all three corners, so the minimum period and every figure
that passes through a memory are estimates. They are empty cells in the GDS, because the kit gives them an abstract
only. The kit has one set of extraction rules, so the three SPEF files differ only by the corner of the cells around
them, not by RC corner. The written constraint files carry no comments: the reasons for the exceptions are in the
project's own constraint files.
