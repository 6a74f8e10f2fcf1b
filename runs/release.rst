Release 1.0 (run s9)
====================

Run s9 cloned commit 798fc09 into a fresh checkout beside the lock, with ``build/`` linked to an empty folder, and ran
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` and then ``signoff run signoff/hoylake_dpd.toml --release``. The two
took 45 minutes together on 8 threads. Every stage of the flow ran from synthesis on. Every figure came out equal to
run s8's, so the renewed ``runs/signoff.csv`` did not change, and the views that the run built equalled the committed
ones byte for byte (Liberty included).

``make signoff``
----------------

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  bench        14 of 14 items passed, 158 s
   PASS  coverage     3 of 3 items passed, 191 s
   PASS  slack        36 of 36 items passed, 374 s
   PASS  mutants      2 of 2 items passed, 1025 s
   PASS  ir           2 of 2 items passed, 1263 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       7 of 7 items passed, 28 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hoylake_dpd: 30 passed; not applicable: frozen, antenna, levels, record
   clock report: every figure passes
   SCAN PASS
   SCAN TABLE PASS: handoff/hoylake_dpd.scan.csv matches the netlist, 16 chains
   XPROP PASS

Its mutant check, with the probe testbench as an extra bench, caught 30 of 30 mutants and 20 of 20 in control logic.

Release run
-----------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 1019 s
   PASS  faults       7 of 7 items passed, 38 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hoylake_dpd: 31 passed; not applicable: frozen, antenna, levels

At a release only the main testbench counts, so the mutant check caught 29 of 30 (the falling-edge capture RAM
survives) and 20 of 20 in control logic. Coverage by the main testbench was 99.24% of the lines and 98.3% of the
branches. The faults caught were the macro off its grid (floorplan check), the late actuator gate (clock report), the
wrong chain length (scan table check), the cut chain (scan tracer), and the three that the probe testbench catches.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run s9
   * - setup slack at SS, func
     - +21.3 ps
   * - hold slack at FF, shift and func
     - +5.1 ps, +6.4 ps
   * - ``clk_core`` insertion, skew
     - 290.5 ps, 24.2 ps
   * - regional gate clock pins
     - 121.2 to 122.1 ps
   * - die, utilization
     - 27,460 um\ :sup:`2`, 57.1%
   * - power on the workload at TT
     - 91.6 mW (68.5 mW in the memories, estimate)
   * - static IR drop
     - 1.09% (VDD), estimate
   * - hand-off GDS, each SPEF
     - 86.0 MB, 56.2 MB

Commit 798fc09 holds every input of the run. The commits after it up to the tag ``v1.0`` change only the README,
``doc/scan.rst``, ``doc/verification.rst`` and the run records in ``runs/``, none of which a build step reads;
``runs/signoff.csv``, which the record check reads, is unchanged.
