Release 1.1 (run s10)
=====================

Run s10 cloned commit a4c2d56 into a fresh checkout beside the lock, with ``build/`` linked to an empty folder, and
ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record``. That built release 1.0 from synthesis to GDS and its views,
ECO 1 on the 1.0 final database with its own synthesis and views, and then ran sign-off and the project's own
scripts on both. It took 44 minutes. Both configurations' figures came out equal to those of runs s9 (1.0) and e3
(ECO 1), so the renewed ``runs/signoff.csv`` did not change, and the views that the run built equalled the
committed ones in ``handoff/`` and ``handoff/eco1/``.

The run then ran ``signoff run --release`` on each configuration. Side by side, the two release runs needed more
memory than the machine's 47 GB, and the kernel stopped the ECO's run while the release's ran on. The ECO's release
run was then repeated alone, on the same build.

``make signoff``
----------------

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 285 s
   PASS  slack        36 of 36 items passed, 368 s
   PASS  mutants      2 of 2 items passed, 1001 s
   PASS  faults       7 of 7 items passed, 57 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hoylake_dpd: 30 passed; not applicable: frozen, antenna, levels, record
   clock report: every figure passes
   SCAN PASS
   SCAN TABLE PASS: handoff/hoylake_dpd.scan.csv matches the netlist, 16 chains
   XPROP PASS

   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  bench        15 of 15 items passed, 149 s
   PASS  equiv        6 of 6 items passed, 312 s
   PASS  slack        36 of 36 items passed, 336 s
   PASS  mutants      2 of 2 items passed, 357 s
   PASS  frozen       6 of 6 items passed, 408 s
   PASS  rtl          7 of 7 items passed, 818 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 60 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hoylake_dpd_eco: 31 passed; not applicable: antenna, levels, record
   clock report: every figure passes
   SCAN PASS
   SCAN TABLE PASS: handoff/eco1/hoylake_dpd.scan.csv matches the netlist, 16 chains
   XPROP PASS

The ECO's frozen figures were ``cells_added`` 10, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0 and
``nets_rerouted`` 30, as in run e3.

Release runs
------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 1122 s
   PASS  faults       7 of 7 items passed, 88 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hoylake_dpd: 31 passed; not applicable: frozen, antenna, levels

.. code-block:: text

   PASS  lock         2 of 2 items passed, 2 s
   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 383 s
   PASS  frozen       6 of 6 items passed, 499 s
   PASS  rtl          7 of 7 items passed, 1154 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 100 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hoylake_dpd_eco: 32 passed; not applicable: antenna, levels

At a release only the main testbench counts. In both runs it caught 29 of 30 mutants; the survivor is the capture
RAM clocked on the falling edge, which the probe testbench catches (``doc/verification.rst``, Known limits).

Not run
-------

CI (``.ci/run``) passed on a fresh clone of commit a4c2d56 with an empty ``HOME`` in 7.5 minutes; it runs the flow
through placement only. The release runs were not repeated on another machine. The analyses listed in the README
under Analyses not run were not run for either release.
