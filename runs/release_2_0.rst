Release 2.0 (runs s12, r2 and s13)
==================================

Run s12 cloned commit e044ee6 into a fresh checkout beside the lock, with ``build/`` linked to an empty folder, and ran
``make signoff THREADS=8 SIGNOFF_ARGS=--record``. That synthesized the RTL, built the one layout to GDS and its views,
ran sign-off under ``hoylake_dpd`` (1228.8 MHz) and then under ``hoylake_dpd_1474`` (1474.56 MHz), and then the
project's own scripts once on the layout. It took 50 minutes. Every stage of the layout gave the figures of run p14,
and the views that the run built equalled the committed ones in ``handoff/``. The renewed ``runs/signoff.csv`` was
committed as dd5687f.

``make signoff``
----------------

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  bench        15 of 15 items passed, 147 s
   PASS  crossings    6 of 6 items passed, 226 s
   PASS  equiv        6 of 6 items passed, 306 s
   PASS  electrical   13 of 13 items passed, 343 s
   PASS  slack        36 of 36 items passed, 350 s
   PASS  mutants      2 of 2 items passed, 1130 s
   PASS  rtl          7 of 7 items passed, 1226 s
   PASS  ir           2 of 2 items passed, 1396 s
   PASS  faults       8 of 8 items passed, 128 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hoylake_dpd: 30 passed; not applicable: frozen, antenna, levels, record

   PASS  bench        15 of 15 items passed, 173 s
   PASS  slack        36 of 36 items passed, 318 s
   PASS  power        5 of 5 items passed, 1100 s
   PASS  ir           2 of 2 items passed, 1265 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF PASS hoylake_dpd_1474: 29 passed; not applicable: frozen, antenna, levels, faults, record

   clock report: every figure passes
   scan: 16 passed, 0 failed
   SCAN TABLE PASS: handoff/hoylake_dpd.scan.csv matches the netlist, 16 chains
   XPROP PASS
   floorplan check: 0 failed

The planted faults of the project's own checks run under ``hoylake_dpd`` only, since both configurations judge the
same layout and scripts. ``basis_e4_early`` was caught by the testbench through the basis generator's assertion.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1228.8 MHz
     - 1474.56 MHz
   * - setup slack at SS, TT, FF (func)
     - +82.1, +182.9, +236.7 ps
     - +7.4, +108.2, +162.0 ps
   * - hold slack at FF, TT, SS (func and shift alike)
     - +9.2, +15.8, +26.1 ps
     - +9.2, +15.8, +26.1 ps
   * - power on the workload at TT (estimate), of it in the memories
     - 97.2 mW, 68.9 mW
     - 116.3 mW, 82.4 mW
   * - static drop, VDD and VSS (estimate)
     - 1.04%, 1.01%
     - 1.24%, 1.21%
   * - transmit latency, throughput, ``lane_cycles_per_vector``
     - 11 cycles, 1.0, 104.11
     - 11 cycles, 1.0, 104.11
   * - rtl check points resting on random cycles
     - 500 of 28,723
     - 500 of 28,723

Release runs (run r2)
---------------------

The clone then took the commit of the renewed figures (dd5687f), which changes only ``runs/signoff.csv`` and
documents, and ran ``signoff run --release`` under ``hoylake_dpd`` and then under ``hoylake_dpd_1474`` on the same
build, one after the other. Both passed with nothing open, in 44 minutes together:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 1187 s
   PASS  faults       8 of 8 items passed, 118 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hoylake_dpd: 31 passed; not applicable: frozen, antenna, levels

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 958 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hoylake_dpd_1474: 30 passed; not applicable: frozen, antenna, levels, faults

At a release only the main testbench counts in the mutant check: it caught 29 of 30 mutants and 20 of 20 in control
logic under each configuration, the one survivor being the falling-edge capture RAM that the probe testbench
catches.

What was not checked
--------------------

The analyses that the README lists under *Analyses not run* were not run. The memories have typical-only views, so
every figure through a memory, the macro power and the static drop are estimates. No top-level route, flat timing or
drop analysis with eight copies of either grade was run.

The release commit (run s13)
----------------------------

Run s12's build, judged against the ``runs/signoff.csv`` of its own commit e044ee6, fails the record check under
both configurations, because that file still held release 1.x's figures (for example ``power_mw`` 91.566 against
97.154) and had no row for ``hoylake_dpd_1474``. The renewed file came one commit later, at dd5687f, whose other
changes are documents and run records only (``git diff --stat e044ee6 dd5687f`` touches ``doc/`` and ``runs/``).
Release 2.0 is therefore named by dd5687f, the first commit that holds both its inputs and its record.

Run s13 cloned dd5687f into a fresh checkout beside the lock, with ``build/`` linked to an empty folder, and ran
``make signoff THREADS=8`` as the README gives it. It took 44 minutes.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hoylake_dpd: 31 passed; not applicable: frozen, antenna, levels
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hoylake_dpd_1474: 30 passed; not applicable: frozen, antenna, levels, faults
   clock report: every figure passes
   scan: 16 passed, 0 failed
   SCAN TABLE PASS: handoff/hoylake_dpd.scan.csv matches the netlist, 16 chains
   XPROP PASS
   floorplan check: 0 failed

Every figure equalled run s12's. The routed DEF, the workload's activity and sign-off's per-instance power table of
s13 are byte for byte those of s12.
