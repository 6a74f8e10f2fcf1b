Hold repair on the late paths of the transmit input class (case P4, release 3.0)
================================================================================

The ``tx_uplink`` class runs from the transmit input ports through the uplink decode into the actuator's input
registers (``u_actuator.sample_i[1][*]``, ``sample_q[1][*]`` and ``valid[1]``). The decode is an ``AND5`` of the
inverted port and the uplink history, then an ``AND3`` with ``tx_in_valid``. The ``AND3`` drives ``valid[1]`` and,
through two inverters, the ``AND2`` gates of all 32 sample bits, and each ``AND2`` also takes its own ``tx_in`` bit.

Every run below starts from the release 3.0 build's synthesis and placement (the folded ECO 2 sources) and runs the
layout stages at 4 threads with the constraints of the 1474.56 MHz grade. Run p4a is the clock-tree stage with the
flow unchanged. It gives the same figures as the release 3.0 build's own stage, whose route and later stages stand for
the flow before the change.

Paths at the clock-tree stage
-----------------------------

After the clock-tree stage of run p4a the class is the worst at SS, +7.2 ps at 1474.56 MHz:

.. code-block:: text

   309.00  605.80 v input external delay
    21.07  628.30 v input3521/Y (HB1xp67_ASAP7_75t_SL)
    38.09  681.78 ^ _51049_/Y (AND5x1_ASAP7_75t_SL)
    31.89  713.67 ^ _51051_/Y (AND3x2_ASAP7_75t_SL)
     8.29  721.96 v rebuffer1605/Y (INVx2_ASAP7_75t_SL)
    46.46  768.42 v hold7199/Y (HB1xp67_ASAP7_75t_R)
    34.63  803.05 ^ rebuffer1606/Y (INVx4_ASAP7_75t_SL)
    53.27  856.32 ^ _64697_/Y (AND2x2_ASAP7_75t_R)
    32.35  888.67 ^ hold7334/Y (HB1xp67_ASAP7_75t_R)
                   u_actuator.sample_i[1][9]$_SDFF_PP0_/D
     7.19   slack (MET)

The stage's database was also written just before its hold repair and timed in the same way. There the class kept
+90.4 ps of setup at SS, and every end of it met the 10 ps hold margin at FF (+9.9 to +20.1 ps) but ``valid[1]``
(-17.4 ps, from ``tx_in_valid``). Both cells of the hold kind in the path above came from that repair. ``hold7199``
stands between the inverters after the ``AND3``, on the stem that every sample register's late path passes, and
costs 46.5 ps at SS. The ends behind it had +15 to +20 ps of hold through ``tx_in_valid`` before the repair and
+35 ps after it, so it served no end that missed the margin. ``hold7334`` stands after the ``AND2`` of
``sample_i[1][9]``, whose ``tx_in_i[9]`` branch the side-branch step had left at +9.9 ps. The repair pads ends that
meet its margin by a few picoseconds, and on a late end it does so where the late path runs.

Why the ends need hold
----------------------

The ports' hold counts from the reference register's early clock arrival at FF (159.3 ps) to the input register's
late one (194.1 ps). With 10 ps of uncertainty and 7 ps of hold time, a port path needs about 52 ps at FF, and a
``tx_in`` branch has 33 ps (the port buffer and the ``AND2``). About 20 ps of the 35 ps between the two clock pins is
the timing derate on two clock paths that share only the trunk. The input registers lie +3.8 to +6.6 ps from the mean
arrival at SS (275.4 ps) and +5.3 to +8.2 ps at FF (172.8 ps), far inside the 30 ps that port registers may lie from
it, so their clock branch explains only a few picoseconds of the need.

Run p4b tested that branch. The 33 registers were hung on a clock buffer of their own, from the actuator tree's upper
net, aimed 15 ps before the mean. They moved by 21 ps at SS but only 11 ps at FF, because the new branch is mostly
wire from the root to the west edge. The side-branch cells fell from 87 to 44, but the class lost the 21 ps of setup,
the repair still put a cell after one ``AND2``, and the class ended the stage at +5.5 ps. The change was not kept.

The fix
-------

The side-branch step (``flow/hold_branches.tcl``) now decides where hold repair may not act. After its passes it
marks as don't-touch every net on the late path of a late end (under 100 ps of setup at SS) that meets the hold
margin, and every net that the late paths of two or more late ends share, for ends up to 15 ps over its branch margin
at FF. The calling stage releases them after the repair, in the clock-tree and route stages alike. An end that is not
late itself but hangs on such a net takes its delay at its own pin in the step's passes, so ``valid[1]`` got one cell
at its ``D`` pin. The passes are also timed with parasitics estimated again after each pass, because four ends that
the passes of run p4c had left at the margin read +9.9 ps in a fresh estimate.

Run p4c had the shared nets alone (15 at the clock-tree stage). ``hold7199`` went, but the repair then put a cell
after the ``AND2`` of 19 ends, 15 of which met the margin by 0.1 to 6.8 ps while four read +9.9 ps, and the class
kept +58.7 ps. Run p4d released the route stage's nets of run p4c and routed with the same 648 hold cells and slacks.
Run p4e has the rule as described, which kept 90 nets at the clock-tree stage and 500 at the route stage.

After the clock-tree stage of run p4e no cell of the repair stands on the class, every end of it keeps +15.3 ps of
hold or more, and its worst end keeps +89.6 ps. The stage's worst end is ``u_solve.u_mul.piece_1[77]`` at +13.9 ps,
as it was before the hold repair in run p4a. After routing (extracted, run p4e) the class kept +76.8 ps and the
design's worst end was the solve unit's ``request_address[5]`` at +14.9 ps, a path of 13 logic cells with no cell of
the hold kind. The route stage's setup repair had stopped at +9.8 ps on the global routes, because it aims at zero.
Run p4f gives it a 17.0 ps setup margin, the grade's goal, and reaches +24.7 ps after extraction with 7 more
instances, the same cell area and an SLVT share of 11.16% against 11.09%.

.. code-block:: text

   309.0  604.2 v input external delay
    32.8  628.1 v input3521/Y (HB1xp67_ASAP7_75t_R)
    37.5  680.1 ^ _51049_/Y (AND5x1_ASAP7_75t_SL)
    30.9  711.0 ^ _51051_/Y (AND3x2_ASAP7_75t_SL)
    11.4  722.4 v rebuffer1605/Y (INVx2_ASAP7_75t_SL)
    26.9  749.3 ^ rebuffer1606/Y (INVx4_ASAP7_75t_SL)
    51.5  800.8 ^ _64697_/Y (AND2x2_ASAP7_75t_R)
                  u_actuator.sample_i[1][9]$_SDFF_PP0_/D
    79.0   slack (MET)

(Run p4f after routing, 1474.56 MHz, SS, extracted.)

Figures
-------

Clock-tree figures use placement parasitics and route figures global-route parasitics. The others use the ECO
stage's extraction (``eco/1_func.spef``), timed at each grade in a one-off session of the layout tool with the
functional constraints, or the ECO stage's own report for hold. "Before" is the release 3.0 build (run p4a at the
clock-tree stage). The class's rows at the clock-tree stage come from such a session too, which estimates the
placement parasitics again and reads run p4a's class at +8.8 ps where the stage's own report gives +7.2 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - p4e
     - p4f
   * - worst setup at SS, 1474.56 MHz, clock-tree stage
     - +7.2 ps (``tx_uplink`` class)
     - +13.9 ps (solve multiplier)
     - +13.9 ps
   * - worst setup at SS, 1474.56 MHz, route stage
     - +8.4 ps
     - +9.8 ps
     - +23.9 ps
   * - worst setup at SS, 1474.56 MHz, extracted
     - +11.1 ps (solve multiplier)
     - +14.9 ps (``u_solve.request_address[5]``)
     - +24.7 ps (``u_solve.request_address[3]``)
   * - worst setup at SS, 1228.8 MHz, extracted
     - +102.5 ps (``tx_uplink`` class)
     - +136.8 ps (``tx_uplink`` to ``gate_en_act``)
     - +123.6 ps (``tx_uplink`` to ``gate_en_act``)
   * - class's worst end, 1474.56 MHz, clock-tree stage
     - +8.8 ps
     - +89.6 ps
     - +89.6 ps
   * - class's worst end, 1474.56 MHz, extracted
     - +27.8 ps (``sample_i[1][9]``)
     - +76.8 ps
     - +79.0 ps (``sample_i[1][9]``)
   * - class's worst end, 1228.8 MHz, extracted
     - +102.5 ps
     - +151.5 ps
     - +153.7 ps
   * - hold at FF, func and shift (ECO stage)
     - +7.5 ps, +7.5 ps
     - +7.6 ps, +7.6 ps
     - +7.4 ps, +7.4 ps
   * - hold repair cells, clock-tree stage (in setup repair, then hold repair)
     - 23, 1,645
     - 23, 1,641
     - 23, 1,641
   * - side-branch cells, clock-tree and route stages
     - 87, 33
     - 88, 18
     - 88, 18
   * - hold repair cells, route stage
     - 645
     - 642
     - 642
   * - cells of the ECO stage
     - 0
     - 0
     - 0
   * - placed instances, final
     - 53,439
     - 53,423
     - 53,430

Every run routed with no overflow and no router violations. Runs p4e and p4f share their clock-tree stage, and no
rule of the tree changed. The clock report on that stage's database passes every item (``clk_core`` insertion
312.8 ps, skew 33.2 ps, fabric against core 10.8 ps).

What limits the class
---------------------

No cell of the hold repair stands on the class's late paths after run p4e. Its late path still starts with the port
buffer ``input3521``, an ``HB1xp67`` of the placement stage that the route stage sized to RVT (32.8 ps at SS), and the
fanout of 32 behind one ``INVx4`` gives the ``AND2`` gates about 51 ps each. Neither is a hold repair cell, and the
class keeps +79.0 ps, so case P4 is closed. At 1228.8 MHz the worst end is ``tx_uplink`` to the actuator's gate
enable (``u_sequencer.gate_en_act``, 86 um from the pin), which moved between +123.6 and +136.8 ps from run to run.

Sign-off
--------

Run s-p4 is ``signoff run signoff/hoylake_dpd_1474.toml --only slack`` on run p4f's final DEF, with sign-off's own
extraction:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 266 s
   figures: period_ns=0.6781 setup_slack_ns=0.030773 hold_slack_ns=0.007271

Its worst setup end at SS is ``u_solve.u_mul.piece_1[126]`` (+30.8 ps), and its worst hold ends at FF are the same
pair of observation FIFO registers in both modes (+7.3 ps). From its ``sta.tsv`` at SS, the class's worst end is
``sample_i[1][7]`` at +78.3 ps and ``tx_uplink`` to ``u_sequencer.gate_en_act`` keeps +61.0 ps. The transmit ports'
worst hold at FF is ``tx_uplink`` to ``u_sequencer.uplink_count[1]``, +16.5 ps. After the route stage's comment was
written, ``make final`` ran the route stage again and rebuilt run p4f's DEF byte for byte.

What was not run
----------------

Sign-off ran only its slack check, and only under the 1474.56 MHz configuration. The 1228.8 MHz figures come from the
one-off sessions above. Power, IR drop, the electrical checks and the project's own scripts (scan shift simulation,
four-state simulation, floorplan check) were not run on these databases.
