First full sign-off (run s1)
============================

``make signoff`` took the design from synthesis to GDS and the hand-off views and ran the whole sign-off in both modes
(func, shift) at SS, TT and FF, then the project's clock report, scan shift and four-state simulations. The netlist was
run p3's with ports buffered: 43,862 logic cells, LANES 1. The run started from commit 4cd9ec9, with an uncommitted
testbench that already held the new reset-edge tests.

Verdict: SIGNOFF FAIL, 24 checks passed, 5 failed (bench, coverage, mutants, gatesim, record), 5 not applicable.

Failing lines, by class
-----------------------

Function (bench, gatesim, coverage, mutants). One cause:

.. code-block:: text

   FAIL  bench    run/test=resets: BENCH FAIL: 2 errors in +test=resets, after: [4707] ERROR: write whose AW was
                  taken in the core reset was performed: CONTROL 0x00000035
   FAIL  gatesim  synth/test=resets, final/test=resets: fails from seed1, seed2, seed3, ones (same error)

Coverage and mutants stop when a run fails without a mutant, so they failed on the same run. The test sends an AW at
the last fabric edge where ready is still high as a core reset begins, and W after the reset. The slave answered
SLVERR, as the interface says, but still toggled the request to the core, which performed the write once out of reset.
Fix (commit bf5da45): an access marked failed no longer toggles the handshake.

Record. ``runs/signoff.csv`` did not exist yet; the next run writes it with ``--record``.

Own scripts. The clock report failed its utilization line with 95.2%, because it counted fillers: 398,563 instances.
Without fillers and decaps the same database has 52,566 instances, 9.0% SLVT and 57.1% utilization (commit 7fe8ac8).
The scan shift through all 16 chains and the four-state simulation of the final netlist passed.

Figures of the run
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS / TT / FF
     - +22.3 / +153.1 / +214.3 ps
   * - hold slack, func SS / TT / FF
     - +28.6 / +16.5 / +8.0 ps
   * - setup slack, shift SS
     - +5.57 ns
   * - hold slack, shift SS / TT / FF
     - +28.0 / +11.9 / +4.5 ps
   * - clock latency, skew, port skew (sign-off)
     - 266.9 ps, 22.7 ps, 13.4 ps
   * - clk_core insertion, skew across regions (clock report, SS)
     - 286.5 ps, 35.0 ps
   * - regional gate clock pins
     - 121.4 to 121.9 ps
   * - clk_fabric against clk_core at the crossing registers
     - 10.7 ps
   * - power on the workload, TT
     - 91.7 mW, of which 68.5 mW in the macros
   * - static IR drop, VDD / VSS
     - 1.09% / 1.02% (limit 3%), worst at ``u_gram0``
   * - router violations, DRC (beyond stock markers), LVS
     - 0, 0, clean
   * - wire length
     - 328,231 um
   * - placed cells, utilization
     - 48,196 (sign-off's count, without taps and fill), 57.1%

The rtl check proved 6,420 of 7,561 registers' next states and rested the other 1,141 (the actuator's partial
products) on 20,000 random cycles, as its note says. The IR drop is fed over the block's own M7 pins, so the chip's
grid adds its own drop on top.
