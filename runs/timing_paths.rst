Worst paths of run s8
=====================

Run s8 is the signed-off run of the fixed outline. Its sign-off gave +21.3 ps of setup slack at SS (func) and +5.1 ps
of hold slack at FF (shift). The excerpts below come from ``make timing-paths``, which runs
``scripts/timing_paths.tcl`` once for each corner and mode on the final database of run s8, with the parasitics that
sign-off extracted for that corner, the project's constraints and propagated clocks. Each section names the one
command that printed it. These figures agree with sign-off's reports of the same run within 0.3 ps.

Setup at SS, func
-----------------

``find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint``,
sorted by slack (``worst_ends max 10`` in the script):

.. code-block:: text

    slack ps  path group  launch      start -> end
        20.9  clk_core    clk_core    u_actuator.sample_q[8][11]$_DFF_P_/QN -> u_actuator.g_branch[4].u_cmul.real_q_high[18]$_DFF_P_/D
        21.7  clk_core    clk_core    u_adapt.g_lane[0].u_lane.op_b[9]$_DFF_P_/QN -> u_adapt.g_lane[0].u_lane.ir_high[22]$_DFF_P_/D
        21.9  clk_core    clk_core    u_actuator.gain_im[2][0]$_DFF_P_/QN -> u_actuator.g_branch[2].u_cmul.imag_q_low[16]$_DFF_P_/D
        24.3  clk_core    clk_core    u_actuator.sample_q[8][11]$_DFF_P_/QN -> u_actuator.g_branch[4].u_cmul.real_q_high[17]$_DFF_P_/D
        24.5  clk_core    clk_core    u_actuator.sample_q[8][11]$_DFF_P_/QN -> u_actuator.g_branch[4].u_cmul.real_q_high[19]$_DFF_P_/D
        24.6  clk_core    clk_core    u_actuator.gain_im[4][3]$_DFF_P_/QN -> u_actuator.g_branch[4].u_cmul.imag_i_high[16]$_DFF_P_/D
        24.8  clk_core    clk_core    u_solve.u_mul.b_0[4]$_DFF_P_/QN -> u_solve.u_mul.low_low_1[18]$_DFF_P_/D
        25.3  clk_core    clk_core    u_adapt.g_lane[0].u_lane.op_b[9]$_DFF_P_/QN -> u_adapt.g_lane[0].u_lane.ir_high[23]$_DFF_P_/D
        25.3  clk_core    clk_core    u_adapt.u_basis.operand_a0[13]$_DFF_P_/QN -> u_adapt.u_basis.product0_low[24]$_DFF_P_/D
        25.8  clk_core    clk_core    u_actuator.gain_re[1][3]$_DFF_P_/QN -> u_actuator.g_branch[1].u_cmul.real_q_high[16]$_DFF_P_/D

All ten are one stage of a multiplier that the RTL splits into partial products: a register, one partial product
and the register that holds it. In the actuator's complex multipliers that product is the 12-bit gain times one byte
of a sample; the others are the split products of the accumulate lane, of the solve unit's mantissa multiplier and of
the basis generator. None passes through a macro, a crossing or a port.

More margin would come first from these cones. SLVT stands at 9.1% of instances against the specification's 35%, so
the partial-product logic can move to SLVT. Radix-4 Booth recoding would halve the number of partial products that
each stage adds. A further pipeline stage in the actuator's complex multipliers comes last, because the transmit
latency is 11 cycles against 12 at most. None of these was tried. A faster speed grade would take them in that order.

Hold at FF
----------

The same command with ``-path_delay min`` (``worst_ends min 5``), func mode:

.. code-block:: text

    slack ps  path group  launch      start -> end
         6.4  clk_obs     clk_obs     obs_in_q0[4] -> u_obs_fifo.obs_word[20]$_DFF_P_/D
         7.0  clk_fabric  clk_fabric  s_axi_wdata[11] -> u_axi_regs.w_data[11]$_DFFE_PP_/D
         7.3  clk_obs     clk_obs     scan_in[15] -> u_rst_obs_sync.stage2$_DFF_P_/SI
         7.3  clk_obs     clk_obs     obs_in_i0[0] -> u_obs_fifo.obs_word[0]$_DFF_P_/D
         7.4  clk_obs     clk_obs     obs_in_i0[2] -> u_obs_fifo.obs_word[2]$_DFF_P_/D

Shift mode:

.. code-block:: text

    slack ps  path group  launch      start -> end
         5.3  clk_scan    clk_scan    s_axi_wdata[11] -> u_axi_regs.w_data[11]$_DFFE_PP_/D
         6.5  clk_scan    clk_scan    u_obs_fifo.write_req$_DFFE_PP_/QN -> u_obs_fifo.u_write_req_sync.stage1$_DFF_P_/D
         7.1  clk_scan    clk_scan    s_axi_rready -> u_axi_regs.s_axi_rvalid$_DFFE_PP_/D
         7.2  clk_scan    clk_scan    u_obs_fifo.write_gray[1]$_SDFF_PP0_/QN -> u_obs_fifo.u_write_pointer_sync.stage1[1]$_DFF_P_/D
         7.6  clk_scan    clk_scan    u_obs_fifo.write_gray[0]$_SDFF_PP0_/QN -> u_obs_fifo.u_write_pointer_sync.stage1[0]$_DFF_P_/D

The worst hold ends are input ports, whose minimum delay of 0 counts from the mean clock arrival at the registers, and
paths into the observation FIFO's synchronizers, which in shift mode share the one scan clock with their launch.

Regional gate enables
---------------------

``report_checks -path_delay max -to u_cg_REGION.u_icg/ENA -format full_clock -digits 1`` at SS and the same with
``-path_delay min`` at FF, both in func mode. Each enable is a flop of the sequencer on the always-on leaves, and each
gate hangs on the trunk before the regional trees. Latencies are the clock arrivals at the enable flop's clock pin
(launch) and at the gate's clock pin (capture).

.. list-table::
   :header-rows: 1

   * - Gate
     - Setup at SS (ps)
     - Launch, capture latency at SS (ps)
     - Hold at FF (ps)
     - Launch, capture latency at FF (ps)
   * - ``u_cg_act``
     - +403.0
     - 282.0, 103.9
     - +155.1
     - 152.2, 74.7
   * - ``u_cg_cap``
     - +409.8
     - 282.4, 104.3
     - +155.5
     - 152.6, 75.4
   * - ``u_cg_acc``
     - +419.8
     - 282.5, 104.5
     - +151.0
     - 152.6, 75.6
   * - ``u_cg_slv``
     - +412.9
     - 282.4, 104.5
     - +153.9
     - 152.6, 75.6

The worst of them at SS, as printed:

.. code-block:: text

    Startpoint: u_sequencer.gate_en_act$_SDFF_PP1_
    Endpoint: u_cg_act.u_icg
              (rising clock gating-check end-point clocked by clk_core)
    ...
       1.3  282.0 ^ u_sequencer.gate_en_act$_SDFF_PP1_/CLK (SDFHx2_ASAP7_75t_R)
     135.0  417.1 v u_sequencer.gate_en_act$_SDFF_PP1_/QN (SDFHx2_ASAP7_75t_R)
      47.8  464.9 ^ _049587_/Y (INVxp33_ASAP7_75t_R)
       0.0  465.0 ^ u_cg_act.u_icg/ENA (ICGx4_ASAP7_75t_SL)
            465.0   data arrival time
    ...
       0.4  917.7 ^ u_cg_act.u_icg/CLK (ICGx4_ASAP7_75t_SL)
     -25.0  892.7   clock uncertainty
      16.8  909.5   clock reconvergence pessimism
     -41.5  868.0   library setup time
            868.0   data required time
    ...
            403.0   slack (MET)

The enable loses the 178 ps between its flop's clock and the gate's, as the plan expects, and still has half a period
to spare.

Crossings
---------

``report_checks -path_delay max -from [get_clocks A] -to [get_clocks B] -format full_clock -digits 1`` at SS:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Worst path
     - Setup slack (ps)
   * - ``clk_core`` to ``clk_fabric``
     - ``u_core_regs.ack_toggle`` to ``u_axi_regs.s_axi_rdata[4]``
     - +264.2
   * - ``clk_fabric`` to ``clk_core``
     - ``u_axi_regs.req_wdata[0]`` to ``u_core_regs.ack_rdata[9]``
     - +149.3
   * - ``clk_obs`` to ``clk_core``, under its 813.8 ps max delay
     - ``u_obs_fifo.entries[1][64]`` to ``u_obs_fifo.sample_valid``
     - +533.9

Both directions between ``clk_core`` and ``clk_fabric`` now take 50 ps of inter-clock setup uncertainty:

.. code-block:: text

    fabric to core
     -50.0 1008.7   inter-clock uncertainty
       0.0 1008.7   clock reconvergence pessimism
     -32.8  975.9   library setup time
    ...
            149.3   slack (MET)

With ``-path_delay min`` at FF the worst hold paths of the two directions are ``u_core_regs.core_irq`` to
``u_axi_regs.irq`` at +35.5 ps and ``u_axi_regs.req_wdata[12]`` to ``u_core_regs.host_wr_data[12]`` at +35.7 ps.

Crossing uncertainty before and after
-------------------------------------

The same command on the final database of run s7, with the functional constraints before and after the inter-clock
uncertainty was added. Only the fabric-to-core direction changed, because a core-to-fabric path already took the
fabric clock's 50 ps as its capture clock's.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Uncertainty before, after (ps)
     - Slack before, after (ps)
   * - ``clk_core`` to ``clk_fabric``
     - 50, 50
     - +266.2, +266.2
   * - ``clk_fabric`` to ``clk_core``
     - 25, 50
     - +175.9, +150.9
