Layout of release 2.2 (runs p20 to p23 and s16)
===============================================

Release 2.2 is release 2.1's synthesis placed and routed again with spare cells, as *hoylake_dpd specification*,
section Spare cells, plans them. Every run below started from release 2.1's floorplan database, which the spares do
not change, and ran the stages at 8 threads, so that ``make`` rebuilds each of them exactly.

First placed database with spares (run p20)
-------------------------------------------

Run p20 inserted 80 clusters (1,280 cells, 115.5 um2) after the first placement, with both dense patches widened by
half a grid step, and connected the spare flops after detailed placement. Before any further tuning, its final
database went through the checks that the plan names, with ``signoff run signoff/hoylake_dpd_1474.toml --only
equiv,rtl,structure,crossings,gatesim,placement``:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 64 s
   PASS  placement    4 of 4 items passed, 68 s
   PASS  equiv        6 of 6 items passed, 126 s
   PASS  crossings    6 of 6 items passed, 135 s
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 495 of 28741 compare points rest on 20000 random cycles (u_actuator.square_i[10], ...)
   PASS  gatesim      20 of 20 items passed, 763 s

No configuration entry was needed for registers and gates that drive nothing. The spare report of run p20 found only
three always-on spare flops within 30 um of the control group's ECO registers, against ECO 2's need of two and the
plan's rule of twice the need, because half of the control group's flops go to ``clk_fabric``. The control group's
box was therefore widened by a whole grid step.

Spares as released (runs p21 and p23)
-------------------------------------

Run p21 placed 83 clusters, 1,328 spare cells of 119.8 um2 (1.59% of the standard-cell and tap area), with 10
always-on, 37 actuator, 20 accumulate, 10 solve and 6 ``clk_fabric`` flops. The placement stage printed:

.. code-block:: text

   spares: control patch 74.8 55.8 131.3 130.2, actuator patch 105.2 70.4 220.3 107.8
   spares: 83 clusters of 16 cells, 5.35 um wide, 71 grid points kept out
   spares: flop clocks always_on 10, act 37, cap 0, acc 20, slv 10, clk_fabric 6
   spares: 4 always-on flops within 15 um of the request registers, 3 actuator flops within 15 um of the saturation registers

The flow's final timing at 1474.56 MHz was +11.3 ps of setup at SS and +9.9 ps of hold at FF, against +10.0 and
+7.6 ps for release 2.1's layout (run p18). ``make`` then rebuilt p21's DEF byte for byte.

Run s16 ran ``make signoff SIGNOFF_ARGS=--record THREADS=8`` on p21 and passed under both configurations (30 and 29
checks) with the project's own scripts. Its worst setup path at both grades was the ``tx_uplink`` class, +8.9 ps at
SS at 1474.56 MHz and +83.6 ps at 1228.8 MHz, against +17.0 and +115.0 ps for release 2.1, whose worst ends at
1474.56 MHz were the actuator's ``partial_0``. The path to ``u_actuator.sample_q[1][3]`` carried three hold buffers:

.. code-block:: text

   0.0281    0.7678 ^ _052001_/Y (AND3x4_ASAP7_75t_L)
   0.0360    0.8038 ^ hold7042/Y (HB1xp67_ASAP7_75t_R)
   0.0489    0.8527 ^ rebuffer2537/Y (BUFx10_ASAP7_75t_R)
   0.0283    0.8810 ^ _065954_/Y (AND2x2_ASAP7_75t_L)
   0.0253    0.9063 ^ hold7289/Y (HB1xp67_ASAP7_75t_R)
   0.0295    0.9358 ^ hold5660/Y (HB1xp67_ASAP7_75t_R)

This is case P4 of *hoylake_dpd design review* again. ``hold5660`` came from the clock-tree stage, ``hold7042`` and
``hold7289`` from the route stage. At the start of the route stage the ends of the class had 19 to 21 ps of hold at
FF, above the 10 ps margin, so the side-branch step passed them by, but the route stage's repair still buffered them
after the AND gates. The repair keeps more than its margin in hand where it takes the wires a little worse. The
side-branch step also left a branch to repair whenever the branch's own setup slack was under 100 ps, although a
delay after the gate costs the late path as well.

Runs p22 and p23 changed the side-branch step: a branch is left to repair only where the delay would make it later than
the end's late path, and the route stage takes late ends up to 15 ps over its hold margin. The route stage then put 13
delay cells on transmit input branches, and ``hold7289`` is gone:

.. code-block:: text

   hold branches: 1173 ends under 100.0 ps of setup at ss, 7375 under 25.0 ps of hold at ff
   hold branches: 13 delay cells on 13 side branches

.. list-table::
   :header-rows: 1

   * - Figure, flow's final timing at 1474.56 MHz
     - p21
     - p23
   * - worst setup at SS
     - +11.3 ps
     - +11.1 ps
   * - worst ``tx_uplink`` end at SS
     - +6.5 ps (``sample_q[1][3]``)
     - +13.5 ps (``sample_q[1][9]``)
   * - worst hold at FF
     - +9.9 ps
     - +9.9 ps

The buffer after the AND3 of the uplink decode stays: it serves the hold of the ports ``tx_uplink`` and ``tx_in_valid``
themselves, whose paths share it, so no side branch exists. ``hold5660`` stays too: the clock-tree stage's side-branch
step put three cells on the ``tx_in_q[3]`` branch, and its repair still added one after the gate. Run p22, which gave
the clock-tree stage the same 15 ps, put 136 delay cells on 39 branches there and overflowed one M2 gcell edge in the
accumulate channel at global route, away from the transmit paths, so it was not kept. Run p23 is release 2.2's layout,
and ``make`` rebuilds it byte for byte.
