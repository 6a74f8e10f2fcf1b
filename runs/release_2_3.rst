Release 2.3 (run s21)
=====================

Release 2.3 is commit bf44487: release 2.2's inputs, ECO 2's patches, script, configurations and views, and the
``runs/signoff.csv`` of runs s18 (release 2.2) and s19 (ECO 2). Run s21 cloned that commit afresh beside the lock,
with an empty ``build/``, and ran ``make signoff SIGNOFF_ARGS=--release THREADS=8``, which synthesizes the design,
builds release 2.2's layout and views, runs sign-off under ``hoylake_dpd`` and ``hoylake_dpd_1474`` and the project's
own scripts, then builds ECO 2's patched copy, synthesis, layout and views and runs sign-off under
``hoylake_dpd_eco2`` and ``hoylake_dpd_eco2_1474`` and the own scripts on the ECO's layout, one after the other.

It took 99 minutes, and every run and script passed. Release 2.2's final DEF equalled run p23's byte for byte, and
ECO 2's equalled run e5's:

.. code-block:: text

   PASS  faults       10 of 10 items passed, 177 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hoylake_dpd: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS hoylake_dpd_1474: 30 passed; not applicable: frozen, antenna, levels, faults
   clock report: every figure passes
   SCAN PASS
   SCAN TABLE PASS: handoff/hoylake_dpd.scan.csv matches the netlist, 16 chains
   XPROP PASS
   floorplan check: 0 failed

   PASS  frozen       7 of 7 items passed, 385 s
   PASS  faults       1 of 1 items passed, 78 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hoylake_dpd_eco2: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS hoylake_dpd_eco2_1474: 31 passed; not applicable: antenna, levels, faults
   clock report: every figure passes
   SCAN PASS
   SCAN TABLE PASS: handoff/hoylake_dpd.scan.csv matches the netlist, 16 chains
   XPROP PASS

With ``--release`` nothing may be open, and the record check compared each configuration's 20 main figures with
``runs/signoff.csv``. The figures are those of runs s18 and s19 (*Release 2.2*, *ECO 2: the sticky SATURATED status
bit*). The ECO's planted fault, ``eco2_clip_without_valid``, was caught in the ECO's 1228.8 MHz configuration, and
the frozen check kept release 2.2's base layers, placement, clock tree, ports, pins, pin order and outline with no cell
added, removed, resized or moved.

Release 2.2's own commit, afb1aa6, holds the same inputs of release 2.2 and the same record rows; at bf44487 the
Makefile only adds ECO 2's steps after them. Run s22 then built afb1aa6 from a clean clone as well (*Release 2.2*).

Not run at this release: the analyses listed in *hoylake_dpd verification* (Analyses not run), and a top-level run with
eight copies of either grade.
