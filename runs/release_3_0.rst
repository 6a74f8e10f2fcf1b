Release 3.0 (run s32)
=====================

Release 3.0 is commit b49526e: ECO 2 folded into the sources, release 3.0's flow, and the ``runs/signoff.csv`` of run
s31. Run s32 cloned that commit afresh beside the lock, with an empty ``build/``, and ran ``make signoff
SIGNOFF_ARGS=--release THREADS=8``, which synthesizes the design, builds the layout and its views, runs sign-off under
``hoylake_dpd`` and ``hoylake_dpd_1474`` one after the other, and then the project's own scripts.

It took 46 minutes, and every run and script passed. The final DEF equalled run p32's byte for byte, and the rebuilt
check found the committed hand-off views equal to the built ones:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 4 s
   PASS  faults       11 of 11 items passed, 133 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hoylake_dpd: 31 passed; not applicable: frozen, antenna, levels
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hoylake_dpd_1474: 30 passed; not applicable: frozen, antenna, levels, faults
   clock report: every figure passes
   SCAN PASS
   SCAN TABLE PASS: handoff/hoylake_dpd.scan.csv matches the netlist, 16 chains
   XPROP PASS
   floorplan check: 0 failed

With ``--release`` nothing may be open, and the record check compared each configuration's 20 main figures with
``runs/signoff.csv``, which holds run s31's. All 11 planted faults were caught under ``hoylake_dpd``, among them
``clip_without_valid`` in ``saturated`` and ``scan_table_length`` on release 3.0's scan table. The figures are those of
run s31 (*hoylake_dpd release notes*, section Release 3.0, and *Worst paths of release 3.0*).

``.ci/run`` passed at the same commit in a fresh clone beside the lock with an empty ``HOME`` and ``THREADS=4``, in 6.0
minutes while run s32 ran beside it.

Not run at this release: the analyses listed in *hoylake_dpd verification* (Analyses not run), and a top-level run with
eight copies of either grade.
