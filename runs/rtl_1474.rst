RTL changes for 678.1 ps (runs x1, f1 and a5)
=============================================

Each change was reasoned from the baseline (run record *Baseline at 678.1 ps*), costed in the plan section *Speed grade 1474.56
MHz* before it was written, and then synthesized and placed alone at 678.1 ps from the baseline's RTL. Slack is the
class's worst end at placement, at SS with ideal clocks, from ``scripts/failing_ends.tcl`` and
``scripts/end_classes.py``. Each change passed the testbench's ten runs under both configurations, the model self-test,
the probe testbench and the equivalence check of its placed netlist, and its mutant and coverage checks.

Actuator (run x1)
-----------------

Index and table address share one stage, and the stage that this frees splits each complex multiply: the 40 products
are compressed to carry-save sum and carry vectors, which are registered, and the five-term sums stay in carry-save
form up to one adder before the rounding. A first version kept an adder per branch and half in the stage after the
products and placed at -36.1 ps there, so every adder moved to the rounding stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run p4
     - Run x1
   * - actuator multiply
     - -5.9 ps
     - +41.7 ps
   * - actuator five-term sum
     - -5.9 ps
     - +36.9 ps
   * - actuator round and saturate
     - +64.3 ps
     - +52.0 ps
   * - actuator squares
     - +29.7 ps
     - +28.2 ps
   * - actuator flops (synthesis register record)
     - 1,509
     - 2,370
   * - synthesized cells
     - 50,637
     - 46,750
   * - placed utilization
     - 58.6%
     - 58.4%

Fabric-to-core requests (run f1)
--------------------------------

The core registers the request (toggle, write, address, data and strobes) before decoding it, so every path from a
fabric flop to a core flop is one hop. Run f1 was taken through the clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run p4 (and its tree)
     - Run f1
   * - fabric to core, at placement
     - +75.5 ps
     - +365.6 ps
   * - fabric to core, after the tree
     - +59.5 ps
     - +329.6 ps
   * - request decode, after the tree (core to core in f1)
     - +59.5 ps
     - +92.9 ps
   * - registers after synthesis
     - 7,557
     - 7,605
   * - placed utilization
     - 58.6%
     - 58.0%

A register access takes one core cycle and one fabric cycle more. The ``dropped`` run's sweeps found the meeting of a
drop with each clear one offset later than before, for both clears alike, and pass.

Adaptation multipliers (runs a1 to a5)
--------------------------------------

The accumulate lane, the basis generator and the solve multiplier each take one more stage on narrower partial
products, the vector feed's select is copied once for each of the 14 values, and the basis generator's steps are
derived from its multiplier latency (L = 4, 23 cycles a sample) with two assertions. Runs a1 to a5 placed successive
versions; a5 is the kept one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run p4
     - Run a5
   * - solve multiply
     - +11.3 ps
     - +27.3 ps
   * - lane accumulate
     - +16.0 ps
     - +23.0 ps
   * - lane multiply
     - +24.2 ps
     - +37.2 ps
   * - basis multiply
     - +24.8 ps
     - +18.9 ps
   * - solve add (unchanged)
     - +38.1 ps
     - +36.8 ps
   * - registers after synthesis
     - 7,557
     - 8,014
   * - synthesized cells
     - 50,637
     - 50,546
   * - placed utilization
     - 58.6%
     - 59.1%
   * - accumulate cycles of the workload run (``lane_cycles_per_vector``)
     - 106,380 (104.09)
     - 106,390 (104.10)

At placement the basis multiply moved from +10.2 to +36.5 ps between two runs that differed only in register names,
so these classes rest on the timing repair after the clock tree, and the worst ends are paths of minimum-size cells
that synthesis sized to the clock rather than multiplier stages at their fastest. The layout's scan flops add 16 ps or
more of setup over the plain flops that synthesis times.

Together (run p6)
-----------------

The three changes together gave 47,613 cells with 8,938 registers (8,014 + 876 + 48), 59.2% placed utilization and
-25.4 ps at placement, in the actuator's stage after the products, which the clock tree stage's repair took to
+0.7 ps. The layout runs that followed are in the run record *Layout of release 2.0 at 678.1 ps*.
