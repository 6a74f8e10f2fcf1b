Release 2.2 (runs s18 and s22)
==============================

Run s18 (``make signoff SIGNOFF_ARGS=--record THREADS=8``)
----------------------------------------------------------

Run s18 ran ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in the working checkout on run p23's layout, with its
hand-off views committed (commit 99566a1), and wrote both configurations' figures to ``runs/signoff.csv``. It ran
beside ECO 2's sign-off (run s19), so it took 81 minutes instead of about 45, and under ``hoylake_dpd_1474`` the
routing check's session was killed for memory while run s19's own routing check ran (the machine has 47 GB, and the
two runs together had reached 38.5 GB before it). Every other check passed, and the project's own scripts passed.

.. code-block:: text

   PASS  routing      5 of 5 items passed, 1769 s
   PASS  faults       10 of 10 items passed, 253 s
   SIGNOFF PASS hoylake_dpd: 30 passed; not applicable: frozen, antenna, levels, record

   ERROR routing      4 of 5 items passed, 533 s
           error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 48 STEP 2428 ;; see .../routing/tile17.log
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL hoylake_dpd_1474 (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, levels, faults, record

   clock report: every figure passes
   scan: 16 passed, 0 failed
   SCAN TABLE PASS: handoff/hoylake_dpd.scan.csv matches the netlist, 16 chains
   XPROP PASS
   floorplan check: 0 failed

Run s18b then ran the routing check alone on the same build (``signoff run signoff/hoylake_dpd_1474.toml --only
routing``): ``PASS  routing      5 of 5 items passed, 750 s``. The routing check reads the layout alone, which both
configurations share, and it passed under ``hoylake_dpd`` in run s18.

Release 2.2 against release 2.1
-------------------------------

Release 2.1's figures are run s14's on run p18, release 2.2's run s18's on run p23. Both layouts have the same
synthesis, outline, macros, pins, regions and chains.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1, 1228.8 MHz
     - 2.2, 1228.8 MHz
     - 2.1, 1474.56 MHz
     - 2.2, 1474.56 MHz
   * - setup slack at SS, TT, FF (func)
     - +115.0, +209.1, +251.7 ps
     - +89.3, +193.0, +247.2 ps
     - +17.0, +134.4, +177.0 ps
     - +14.6, +118.3, +172.5 ps
   * - hold slack at FF, TT, SS (func)
     - +6.8, +15.6, +17.4 ps
     - +9.6, +16.6, +25.2 ps
     - the same
     - the same
   * - hold slack at FF (shift)
     - +3.5 ps
     - +9.6 ps
     - the same
     - the same
   * - power on the workload at TT (estimate)
     - 69.22 mW
     - 69.66 mW
     - 82.77 mW
     - 83.29 mW
   * - static drop, VDD and VSS (estimate)
     - 0.79%, 0.75%
     - 0.79%, 0.75%
     - 0.95%, 0.90%
     - 0.95%, 0.90%
   * - placed instances (``placed_cells``)
     - 52,924 (48,554)
     - 54,973 (50,603)
     -
     -
   * - cell area, utilization (final)
     - 7,233.8 um2, 58.7%
     - 7,396.7 um2, 59.4%
     -
     -
   * - clk_core insertion, core skew
     - 295.4, 35.9 ps
     - 303.3, 34.6 ps
     -
     -
   * - SLVT share
     - 14.9%
     - 16.3%
     -
     -

The spares add 1,328 cells of 119.8 um2. Placed cells rose by 2,049, and the 721 beyond the spares are mostly the route
ECO stage's hold buffers for shift mode (568 in run p23, none in release 2.1's run p18), with the 13 delay cells of the
side-branch step. Power rose by 0.44 mW at 1228.8 MHz and 0.52 mW at 1474.56 MHz, in the spare flops' clock pins, the
spares' leakage and the longer wires. The worst setup end at both grades is the ``tx_uplink`` class (case P4 of
*hoylake_dpd design review*), whose paths keep one hold buffer after the uplink decode for the ports' own hold and one
after the AND gate of ``sample_q[1][3]`` from the clock-tree stage (run record *Layout of release 2.2*). Hold rose to
+9.6 ps in both modes, from +6.8 and +3.5 ps.

Run s22 (clean clone)
---------------------

Run s22 cloned release 2.2's commit, afb1aa6, afresh beside the lock, with an empty ``build/``, and ran ``make
signoff SIGNOFF_ARGS=--release THREADS=8`` (49 minutes), alone on the machine. The final DEF equalled run p23's byte
for byte:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hoylake_dpd: 31 passed; not applicable: frozen, antenna, levels
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hoylake_dpd_1474: 30 passed; not applicable: frozen, antenna, levels, faults
   clock report: every figure passes
   SCAN PASS
   SCAN TABLE PASS: handoff/hoylake_dpd.scan.csv matches the netlist, 16 chains
   XPROP PASS
   floorplan check: 0 failed

Run s21 had already judged the same inputs under both configurations from a clean clone of release 2.3's commit
(*Release 2.3 (run s21)*).
