Release 3.1 (run s35)
=====================

Release 3.1 is commit 3f3c6c4: the compact outline beside release 3.0's main outline, both laid out from one synthesis,
and the ``runs/signoff.csv`` of run s34 with the figures of all four configurations. Run s35 cloned that commit afresh
beside the lock, with an empty ``build/``, and ran ``make signoff SIGNOFF_ARGS=--release THREADS=8``. It synthesizes
the design, builds both layouts with their GDS and views, runs sign-off under ``hoylake_dpd``, ``hoylake_dpd_1474``,
``hoylake_dpd_compact`` and ``hoylake_dpd_compact_1474`` one after the other, and then the project's scripts on each
layout.

It took 114 minutes, with CI beside it for part of the time, and every run and script passed. Synthesis and both
layouts took about 10 minutes. The final DEF of the main outline equalled run p32's byte for byte (SHA-256
f5fdb669...), and the compact outline's equalled run p33's (215c42fc...). The rebuilt check found the committed
hand-off views of both outlines equal to the built ones. The lines below are from run s35's log: the main outline's
faults and record, the four verdicts, and the compact outline's scripts, whose main-outline counterparts printed the
same:

.. code-block:: text

   PASS  faults       11 of 11 items passed, 230 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hoylake_dpd: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS hoylake_dpd_1474: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  faults       1 of 1 items passed, 10 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hoylake_dpd_compact: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS hoylake_dpd_compact_1474: 30 passed; not applicable: frozen, antenna, levels, faults
   clock report: every figure passes
   SCAN PASS
   SCAN TABLE PASS: handoff/compact/hoylake_dpd.scan.csv matches the netlist, 16 chains
   XPROP PASS
   floorplan check: 0 failed

With ``--release`` nothing may be open, and the record check compared each configuration's main figures with
``runs/signoff.csv``. The figures are those of run s34 (*hoylake_dpd release notes*, section Release 3.1, and run
record *Compact outline of release 3.1 (runs p33, s33 and s34)*).

``.ci/run`` passed at commit f7a2bc8, which adds documents only to the release commit, in a fresh clone beside the lock
with an empty ``HOME`` and ``THREADS=4``, in 15.4 minutes while run s35 ran beside it. At 4a8b55a, before the record,
it had passed in 18.2 minutes beside run s34.

Not run at this release: the analyses listed in *hoylake_dpd verification* (Analyses not run), and a top-level run with
eight copies of either outline or grade.
