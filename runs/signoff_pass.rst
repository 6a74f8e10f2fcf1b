Sign-off with the recorded figures (run s4)
===========================================

Run s4 repeated ``make signoff`` on the commit that records run s3's figures in ``runs/signoff.csv``. Every stage of the
flow was up to date, so the run judged the same layout as s3, this time comparing its figures with the record
instead of writing them. The verdict lines of its report, each check once:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 109 s
   PASS  placement    4 of 4 items passed, 142 s
   PASS  structure    7 of 7 items passed, 143 s
   PASS  design       14 of 14 items passed, 144 s
   PASS  bench        14 of 14 items passed, 214 s
   PASS  grid         7 of 7 items passed, 230 s
   PASS  coverage     3 of 3 items passed, 274 s
   PASS  equiv        6 of 6 items passed, 279 s
   PASS  crossings    6 of 6 items passed, 281 s
   PASS  parasitics   3 of 3 items passed, 430 s
   PASS  electrical   13 of 13 items passed, 431 s
   PASS  slack        36 of 36 items passed, 441 s
   PASS  corners      11 of 11 items passed, 448 s
   PASS  macros       15 of 15 items passed, 498 s
   PASS  lvs          7 of 7 items passed, 546 s
   PASS  routing      5 of 5 items passed, 898 s
   PASS  gatesim      18 of 18 items passed, 931 s
   PASS  power        5 of 5 items passed, 1037 s
   PASS  rtl          7 of 7 items passed, 1108 s
   PASS  drc          3 of 3 items passed, 1192 s
   PASS  mutants      2 of 2 items passed, 1198 s
   PASS  constrained  19 of 19 items passed, 1226 s
   PASS  clocks       16 of 16 items passed, 1226 s
   PASS  exceptions   3 of 3 items passed, 1226 s
   PASS  sdc          22 of 22 items passed, 1226 s
   PASS  ir           2 of 2 items passed, 1256 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hoylake_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The notes that qualify these results:

.. code-block:: text

   slack   paths that touch fakeram7_64x256, fakeram_256x128, fakeregfile_128x64 are estimates: the timing views are
           typical only
   rtl     not a full proof: 1151 of 24580 compare points rest on 20000 random cycles (the actuator's partial products)
   ir      static, with ideal supplies: VDD over its 22 pin shapes on M7; VSS over its 22 pin shapes on M7

The project's own scripts ran after it on the same database and passed: the clock report (every figure within its
limit, as in ``doc/clock_trunk.rst``), the scan shift through all 16 chains, and the four-state simulation of the final
netlist.
