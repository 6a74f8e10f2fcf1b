Worst paths of release 3.0
==========================

Run s31 ran sign-off on release 3.0's layout, the final database of run p32, under both grades' configurations. Its
timing checks gave +101.9 ps of setup slack at SS (func) under ``hoylake_dpd`` and +27.2 ps under
``hoylake_dpd_1474``, and +6.8 ps of hold slack at FF in func mode and +8.1 ps in shift mode under both. The excerpts
below come from ``make timing-paths`` on run p32's final database, once for each grade:

.. code-block:: text

   make timing-paths THREADS=4 SPEED_GRADE=1474.56 TIMING_PATHS_DIR=build/timing_paths_1474 SIGNOFF_SPEF=build/signoff/hoylake_dpd/parasitics
   make timing-paths THREADS=4 SPEED_GRADE=1228.8 TIMING_PATHS_DIR=build/timing_paths_1228 SIGNOFF_SPEF=build/signoff/hoylake_dpd/parasitics

Both grades read the parasitics that run s31 extracted under ``hoylake_dpd``. Paths that the script does not print come
from one-off sessions that load the libraries, the database, the parasitics and the constraints as the script does,
with the command given beside each excerpt.

.. list-table::
   :header-rows: 1

   * - Figure
     - Script (ps)
     - Sign-off (ps)
   * - setup at SS, func, 1228.8 MHz
     - +102.9
     - +101.9
   * - setup at SS, func, 1474.56 MHz
     - +28.2
     - +27.2
   * - hold at FF, func
     - +7.1
     - +6.8
   * - hold at FF, shift
     - +8.1
     - +8.1

Both timers find the same worst end in each row. The setup difference of 1.0 ps lies in the register that each timer
takes as the mean clock arrival, from which the input delay counts, as in release 2.2.

Setup at SS, func
-----------------

At 1474.56 MHz the worst end is still the ``tx_uplink`` class, but the next nine are register to register paths in
the basis generator, the accumulate lanes and the solve unit's multiplier, within 6 ps of it:

.. code-block:: text

    slack ps  path group  launch      start -> end
        28.2  clk_core    clk_core    tx_uplink -> u_actuator.sample_q[1][6]$_SDFF_PP0_/D
        32.1  clk_core    clk_core    u_adapt.u_basis.operand_b1[3]$_DFF_P_/QN -> u_adapt.u_basis.product1_low[20]$_DFF_P_/D
        32.7  clk_core    clk_core    u_adapt.g_lane[0].u_lane.op_b[11]$_DFF_P_/QN -> u_adapt.g_lane[0].u_lane.ir_high[16]$_DFF_P_/D
        32.7  clk_core    clk_core    u_adapt.u_basis.product0_high[13]$_DFF_P_/QN -> u_adapt.u_basis.product0[32]$_DFF_P_/D
        33.2  clk_core    clk_core    u_adapt.u_basis.operand_b1[15]$_DFF_P_/QN -> u_adapt.u_basis.product1_high[20]$_DFF_P_/D

At 1228.8 MHz the ten worst ends are all ``tx_uplink`` ends, from +102.9 ps, because the port's budget falls by 61 ps
between the grades and the period by 135.7 ps.

Transmit input class (case P4)
------------------------------

The worst path, from ``report_checks -path_delay max -to {u_actuator.sample_q[1][6]$_SDFF_PP0_/D} -format full_clock
-digits 1`` in a one-off session at 1474.56 MHz:

.. code-block:: text

       2.4  289.3 ^ u_actuator.result_q[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     309.0  598.3 v input external delay
       1.4  599.7 v tx_uplink (in)
      19.1  618.8 v input3521/Y (BUFx2_ASAP7_75t_SL)
      10.8  629.6 ^ _51048_/Y (INVx1_ASAP7_75t_SL)
      36.4  665.9 ^ _51049_/Y (AND5x1_ASAP7_75t_SL)
      28.7  694.6 ^ _51051_/Y (AND3x2_ASAP7_75t_SL)
      11.1  705.8 v rebuffer1605/Y (INVx2_ASAP7_75t_SL)
      27.9  733.7 ^ rebuffer1606/Y (INVx4_ASAP7_75t_SL)
      40.2  773.8 ^ _64710_/Y (AND2x2_ASAP7_75t_R)
      78.7  852.6 ^ hold7226/Y (HB4xp67_ASAP7_75t_R)
       0.0  852.6 ^ u_actuator.sample_q[1][6]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL)
    ...
       2.4  925.8 ^ u_actuator.sample_q[1][6]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
     -25.0  900.8   clock uncertainty
     -20.0  880.8   library setup time
    ...
      28.2   slack (MET)

The port buffer is now a ``BUFx2`` (an ``HB1xp67`` of 37.8 ps in release 2.2), and no hold cell stands on the uplink
decode's stem. One hold cell of the route stage remains after the AND2 that joins the decode with the sample's own
data. At FF the same end, ``report_checks -path_delay min -to {u_actuator.sample_q[1][6]$_SDFF_PP0_/D}``:

.. code-block:: text

          0.9  157.4 v tx_in_q[6] (in)
         12.7  170.1 v input3516/Y (BUFx2_ASAP7_75t_R)
         11.8  181.9 v hold_branch_route_198361/Y (HB1xp67_ASAP7_75t_R)
         12.4  194.3 v _64710_/Y (AND2x2_ASAP7_75t_R)
         41.6  235.9 v hold7226/Y (HB4xp67_ASAP7_75t_R)
          0.0  236.0 v u_actuator.sample_q[1][6]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL)
    ...
         34.5   slack (MET)

The end's short path comes from ``tx_in_q[6]``, whose branch carries one side-branch cell of 11.8 ps. Without
``hold7226`` the end would miss its hold at FF by about 7 ps, so the cell is needed where the side branch is this
short, and it costs the class 78.7 ps at SS. That is what limits case P4: the side-branch step put too little delay on
this end's own branch, and the hold repair then placed the rest after the gate. The class still stands 10.2 ps above
release 2.1's +17.0 ps at sign-off, and no further attempt is made.

Core to fabric
--------------

The crossings' worst setup end is a logic path with no hold cell, +188.5 ps at SS at 1474.56 MHz (+324.2 ps at 1228.8
MHz):

.. code-block:: text

    Startpoint: u_core_regs.ack_toggle$_SDFFE_PP0P_
    Endpoint: u_axi_regs.pending_fail$_DFFE_PP_
     117.1 1081.0 v u_core_regs.ack_toggle$_SDFFE_PP0P_/QN (SDFHx2_ASAP7_75t_R)
      38.1 1119.1 v _49498_/Y (XOR2xp5_ASAP7_75t_SL)
      53.9 1173.0 v _49501_/Y (OA21x2_ASAP7_75t_R)
      39.5 1212.5 v _49562_/Y (AO21x1_ASAP7_75t_R)
      23.5 1236.0 ^ _80657_/Y (NAND2xp5_ASAP7_75t_R)
      18.0 1254.0 v _80668_/Y (NAND2xp5_ASAP7_75t_R)
      31.5 1285.5 ^ _80669_/Y (AOI21xp33_ASAP7_75t_R)
      45.8 1331.3 ^ _80670_/Y (OA21x2_ASAP7_75t_R)
     -50.0 1558.0   inter-clock uncertainty
     -37.6 1520.3   library setup time
     188.5   slack (MET)

That is 7.0 ps short of release 2.1's +195.5 ps (run s14) and 65.1 ps above release 2.2's +123.4 ps (run s18). The
fabric-to-core crossings keep +231.0 ps, and the crossings' worst hold at FF is +19.7 ps (``u_core_regs.core_irq`` to
``u_axi_regs.irq``).

Hold at FF
----------

Func mode, both grades:

.. code-block:: text

    slack ps  path group  launch      start -> end
         7.1  clk_obs     clk_obs     obs_in_i1[12] -> u_obs_fifo.obs_word[44]$_DFF_P_/D
         7.7  clk_obs     clk_obs     obs_in_q0[15] -> u_obs_fifo.obs_word[31]$_DFF_P_/D
         8.1  clk_obs     clk_obs     u_obs_fifo.g_entry[2].word[24]$_DFF_P_/QN -> u_obs_fifo.g_entry[0].word[25]$_DFF_P_/SI
         8.3  clk_core    clk_core    u_actuator.g_branch[3].u_cmul.u_real_i_high.carry[7]$_DFF_P_/QN -> u_actuator.sample_q[7][11]$_DFF_P_/SI

Shift mode:

.. code-block:: text

    slack ps  path group  launch      start -> end
         8.1  clk_scan    clk_scan    u_obs_fifo.g_entry[2].word[24]$_DFF_P_/QN -> u_obs_fifo.g_entry[0].word[25]$_DFF_P_/SI
         8.3  clk_scan    clk_scan    u_actuator.g_branch[3].u_cmul.u_real_i_high.carry[7]$_DFF_P_/QN -> u_actuator.sample_q[7][11]$_DFF_P_/SI
         8.3  clk_scan    clk_scan    u_obs_fifo.g_entry[3].word[5]$_DFF_P_/QN -> u_obs_fifo.g_entry[2].word[47]$_DFF_P_/SI

The observation input ends in func mode are the ones that shift mode times against an earlier reference register
(run record *Shift-mode hold repair of release 3.0*). In func mode they keep +7.1 ps, above the route stage's 5 ps
margin, so the stage added nothing for them, and in shift mode they are not among the five worst.

Clock gate enables
------------------

The regional gates' enables keep +264.3 to +284.6 ps of setup at SS at 1474.56 MHz and +150.0 to +157.6 ps of hold at
FF. The project's clock report times all 137 gates at both grades, each grade in a session of its own:

.. code-block:: text

    worst enable setup at 1228.8 MHz  234.9 ps, u_adapt.u_basis0.u_clk_gate.u_icg
    worst enable hold at 1228.8 MHz   51.6 ps, u_adapt.u_basis.u_term11_gate.u_icg
    worst enable setup at 1474.56 MHz   99.2 ps, u_adapt.u_basis0.u_clk_gate.u_icg
    worst enable hold at 1474.56 MHz   51.6 ps, u_adapt.u_basis.u_term11_gate.u_icg
    clock report: every figure passes

Not run: timing with the parasitics that run s31 extracted under ``hoylake_dpd_1474``; the kit has one set of
extraction rules, and both grades share the layout.
