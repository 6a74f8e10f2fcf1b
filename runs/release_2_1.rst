Release 2.1 (runs s14 and s15)
==============================

Run s14 (``make signoff SIGNOFF_ARGS=--record THREADS=8``)
----------------------------------------------------------

Run s14 ran ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in the working checkout on run p18's layout, with the hand-off
views of p18 committed (commit 5769020), so that only sign-off and the project's own scripts ran. It took 51 minutes
and wrote both configurations' figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 830 s
   PASS  power        5 of 5 items passed, 994 s
   PASS  mutants      2 of 2 items passed, 1318 s
   PASS  gatesim      20 of 20 items passed, 1320 s
   PASS  ir           2 of 2 items passed, 1328 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR faults       9 of 10 items passed, 121 s
           error scan_table_length: patch exited with 1: 1 out of 1 hunk FAILED
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL hoylake_dpd (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

   SIGNOFF PASS hoylake_dpd_1474: 29 passed; not applicable: frozen, antenna, levels, faults, record

   clock report: every figure passes
   scan: 16 passed, 0 failed
   SCAN TABLE PASS: handoff/hoylake_dpd.scan.csv matches the netlist, 16 chains
   XPROP PASS
   floorplan check: 0 failed

The planted fault ``scan_table_length`` is a patch on the committed scan table, and its context was release 2.0's
line for chain 5, which the new table replaced. The patch was written again on release 2.1's table (commit 3abdf47),
where chain 5 is still 584 flops long, so the fault's expected message stays the same. Run f2 then ran
``signoff run signoff/hoylake_dpd.toml --only faults`` on the same build, and all ten planted faults were caught:

.. code-block:: text

   PASS  faults       10 of 10 items passed, 346 s

The rtl check passed with no ``[[retimed]]`` exception, and 492 of 28,741 compare points rest on random cycles, all in
the squares and the adaptation's wide products. The power goals passed: 69.22 mW at 1228.8 MHz and 82.77 mW at
1474.56 MHz.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1228.8 MHz
     - 1474.56 MHz
   * - setup slack at SS, TT, FF (func)
     - +115.0, +209.1, +251.7 ps
     - +17.0, +134.4, +177.0 ps
   * - hold slack at FF, TT, SS (func)
     - +6.8, +15.6, +17.4 ps
     - the same
   * - hold slack at FF, TT, SS (shift)
     - +3.5, +13.7, +18.3 ps
     - the same
   * - power on the workload at TT (estimate), of it in the memories
     - 69.2 mW, 46.2 mW
     - 82.8 mW, 55.2 mW
   * - static IR drop, VDD and VSS (estimate)
     - 0.79%, 0.75%
     - 0.95%, 0.90%
   * - synthesized cells, placed standard cells, utilization
     - 43,018, 48,554, 58.7%
     - the same
   * - coverage, lines and branches
     - 99.3%, 98.6%
     - 
   * - mutants, all and control (main testbench alone: all)
     - 30 of 30, 20 of 20 (29 of 30)
     - 

The release commit (run s15)
----------------------------

Commit bff9911 holds release 2.1's inputs and run s14's ``runs/signoff.csv``; the commits after it change documents
and run records only. Run s15 cloned bff9911 into a fresh checkout beside the lock, with ``build/`` linked to an empty
folder, and ran ``make signoff SIGNOFF_ARGS=--release THREADS=8``, which synthesized the RTL, built the layout to GDS
and its views, ran sign-off with the release bars under both configurations, one after the other, and then the
project's own scripts. It took 52 minutes. The routed DEF equalled run p18's byte for byte, and every recorded figure
matched.

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       10 of 10 items passed, 135 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hoylake_dpd: 31 passed; not applicable: frozen, antenna, levels

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hoylake_dpd_1474: 30 passed; not applicable: frozen, antenna, levels, faults

   clock report: every figure passes
   scan: 16 passed, 0 failed
   SCAN TABLE PASS: handoff/hoylake_dpd.scan.csv matches the netlist, 16 chains
   XPROP PASS
   floorplan check: 0 failed

At the release only the main testbench counts for the mutant check, which caught 29 of 30. The survivor is the one
that only the probe testbench catches (*hoylake_dpd verification*, Release 2.1):

.. code-block:: text

   note: survivor 21 (all): rtl/dpd_rf_128x64.sv:33: u_adapt.u_gram1.u_wclk_gate.en stuck at 1 at pin wen_in of
         u_adapt.u_gram1.u_macro

