Worst paths of run s11 at 1474.56 MHz
=====================================

Run s11 ran sign-off on release 2.0's layout under both grades' configurations. Under ``hoylake_dpd_1474`` it gave
+16.0 ps of setup slack at SS (func) and +5.6 ps of hold slack at FF (shift), and failed the electrical check on the
slew of five scan-enable pins (see the last section). The excerpts below come from ``make timing-paths``, run after
sign-off had finished. It runs ``scripts/timing_paths.tcl`` once for each corner and mode on the final database of
run s11, with the parasitics that sign-off extracted for that corner, the project's constraints at the grade that the
Makefile exports (``SPEED_GRADE=1474.56``, a 678.1 ps core period) and propagated clocks. Each section names the one
command that printed it. The script's figures agree with sign-off's reports of the same run within 0.2 ps (setup
16.2 against 16.0 ps, hold 5.7 against 5.6 ps in shift mode and 8.4 against 8.5 ps in func mode).

Paths that the script does not print were reported in a one-off session that loads the libraries, the database, the
parasitics and the functional constraints as the script does, and runs the command given with each excerpt.

Setup at SS, func
-----------------

``find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint``,
sorted by slack (``worst_ends max 10`` in the script):

.. code-block:: text

    slack ps  path group  launch      start -> end
        16.2  clk_core    clk_core    tx_uplink -> u_actuator.sample_i[1][7]$_SDFF_PP0_/D
        19.7  clk_core    clk_core    tx_uplink -> u_actuator.sample_q[1][15]$_SDFF_PP0_/D
        20.7  clk_core    clk_core    tx_uplink -> u_actuator.sample_i[1][13]$_SDFF_PP0_/D
        21.3  clk_core    clk_core    tx_uplink -> u_actuator.sample_q[1][5]$_SDFF_PP0_/D
        21.7  clk_core    clk_core    tx_uplink -> u_actuator.sample_q[1][4]$_SDFF_PP0_/D
        22.1  clk_core    clk_core    tx_uplink -> u_actuator.sample_q[1][11]$_SDFF_PP0_/D
        22.4  clk_core    clk_core    tx_uplink -> u_actuator.sample_i[1][1]$_SDFF_PP0_/D
        22.9  clk_core    clk_core    tx_uplink -> u_actuator.sample_i[1][11]$_SDFF_PP0_/D
        23.2  clk_core    clk_core    tx_uplink -> u_actuator.sample_q[1][8]$_SDFF_PP0_/D
        23.4  clk_core    clk_core    tx_uplink -> u_actuator.sample_i[1][14]$_SDFF_PP0_/D

All ten run from the ``tx_uplink`` port to the actuator's first sample register. The register loads a sample when the
sequencer's ``tx_accept`` is high and clears otherwise, and ``tx_accept`` is decoded from the port in the same cycle.
The worst of them, from ``report_checks -path_delay max -from [get_ports tx_uplink] -digits 1`` in the one-off session:

.. code-block:: text

       0.0    0.0   clock clk_core (rise edge)
     277.8  277.8   clock network delay (propagated)
     309.0  586.8 v input external delay
       2.7  589.5 v tx_uplink (in)
      23.1  612.6 v input3538/Y (BUFx3_ASAP7_75t_SL)
    ...
      36.7  766.3 ^ _070818_/Y (AND2x2_ASAP7_75t_R)
      28.0  794.3 ^ hold6837/Y (HB1xp67_ASAP7_75t_R)
      45.8  840.1 ^ hold5915/Y (HB2xp67_ASAP7_75t_R)
       0.0  840.2 ^ u_actuator.sample_i[1][7]$_SDFF_PP0_/D (SDFHx4_ASAP7_75t_L)
    ...
     678.1  678.1   clock clk_core (rise edge)
     229.3  907.4   clock network delay (propagated)
     -25.0  882.4   clock uncertainty
    ...
      16.2   slack (MET)

The input delay of 309 ps counts from the register that the constraints take as the mean clock arrival, whose clock
arrives at 277.8 ps here, while the sample register sits on an early actuator leaf at 229.3 ps. The port thus loses
48.5 ps of clock before any logic. The two hold buffers after the AND gate take 73.8 ps of the path. They serve the short
path from ``tx_in_i[7]``, which joins at that gate and keeps +30.0 ps of hold at FF (``report_checks -path_delay min
-through hold5915/Y`` in the one-off session, FF parasitics), against +73.1 ps for ``tx_uplink`` itself. Hold buffers on
the ``tx_in_i`` input of the gate instead of after it would give the uplink's paths that time back. This was not tried.

Setup ends by class at SS
-------------------------

``scripts/failing_ends.tcl`` on the final database with the SS parasitics that sign-off extracted, run in a session
of the layout tool with ``SPEED_GRADE=1474.56 ODB_FILE=build/pnr/5_final.odb
SPEF_FILE=build/signoff/hoylake_dpd/parasitics/SS.spef SDC_FILE=constraints/hoylake_dpd.func.sdc END_THRESHOLD=60
ENDS_FILE=build/timing_paths/ends_ss.tsv THREADS=8``, then ``python3 scripts/end_classes.py
build/timing_paths/ends_ss.tsv 60``:

.. code-block:: text

    failing ends: 110 ends below 60 ps in build/timing_paths/ends_ss.tsv
    class                            ends  worst ps  worst path (logic depth)
    transmit input port                30      16.2  tx_uplink -> u_actuator.sample_i[1][7]$_SDFF_PP0_/D (9)
    actuator multiply                   9      45.1  u_actuator.sample_i[7][2]$_DFF_P_/QN -> u_actuator.g_branch[4].u_cmul.u_imag_i_low.sum[10]$_DFF_P_/D (12)
    actuator sum                       18      36.4  u_actuator.g_branch[3].u_cmul.u_imag_q_high.carry[15]$_DFF_P_/QN -> u_actuator.partial_0[0][15]$_DFF_P_/D (14)
    actuator round and saturate         1      59.1  u_actuator.carry_im[3]$_DFF_P_/QN -> u_actuator.rounded_im[21]$_DFF_P_/D (14)
    lane multiply                       1      52.2  u_adapt.g_lane[0].u_lane.ir_low[19]$_DFF_P_/QN -> u_adapt.g_lane[0].u_lane.ir_product[31]$_DFF_P_/D (14)
    basis multiply                     32      25.4  u_adapt.u_basis.operand_a0[9]$_DFF_P_/QN -> u_adapt.u_basis.product0_low[21]$_DFF_P_/D (12)
    solve multiply                      7      41.6  u_solve.u_mul.a_0[16]$_DFF_P_/QN -> u_solve.u_mul.piece_1[142]$_DFF_P_/D (15)
    solve add                          11      34.5  u_solve.u_add.distance_1[0]$_DFF_P_/QN -> u_solve.u_add.sum_2[23]$_DFF_P_/D (16)
    solve other                         1      57.1  u_solve.i[0]$_SDFFE_PP0P_/QN -> u_solve.request_address[6]$_DFFE_PP_/D (13)
    total                             110

No end of the actuator's squares lies below +60 ps. ``report_checks -path_delay max -to [get_pins -hierarchical
{u_actuator.square_*/D}] -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint -format end`` in the
one-off session, at SS, found 62 ends:

.. code-block:: text

    max_delay/setup group clk_core

                                         Required  Actual
    Endpoint                               Delay   Delay   Slack
    ------------------------------------------------------------
    u_actuator.square_q[25]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  878.63  811.60   67.03 (MET)
    u_actuator.square_i[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  880.67  808.64   72.02 (MET)
    u_actuator.square_q[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  878.44  805.26   73.18 (MET)

The worst square end keeps +67.0 ps, launched from ``u_actuator.sample_q[1][0]``. The squares stay above every other
actuator class (sum +36.4, multiply +45.1, round and saturate +59.1 ps), so the saturation stays where it is, as
*hoylake_dpd design review*, section Speed grade 1474.56 MHz, case S7, provides.

Hold at FF
----------

The same command with ``-path_delay min`` (``worst_ends min 5``), func mode:

.. code-block:: text

    slack ps  path group  launch      start -> end
         8.4  clk_fabric  clk_fabric  s_axi_wdata[21] -> u_axi_regs.w_data[21]$_DFFE_PP_/D
         8.7  clk_core    clk_core    u_actuator.g_branch[4].u_cmul.u_real_q_low.carry[9]$_DFF_P_/QN -> u_actuator.g_branch[2].u_cmul.u_imag_q_low.carry[7]$_DFF_P_/SI
         8.8  clk_fabric  clk_fabric  s_axi_wdata[19] -> u_axi_regs.w_data[19]$_DFFE_PP_/D
         8.9  clk_core    clk_core    u_actuator.g_branch[4].u_cmul.u_real_q_high.sum[7]$_DFF_P_/QN -> u_actuator.g_branch[1].u_cmul.u_imag_q_high.sum[5]$_DFF_P_/SI
         9.2  clk_fabric  clk_fabric  s_axi_wdata[23] -> u_axi_regs.w_data[23]$_DFFE_PP_/D

Shift mode:

.. code-block:: text

    slack ps  path group  launch      start -> end
         5.7  clk_scan    clk_scan    u_obs_fifo.write_gray[2]$_DFF_P_/QN -> u_obs_fifo.u_write_pointer_sync.stage1[2]$_SDFF_PP0_/D
         5.9  clk_scan    clk_scan    s_axi_wdata[21] -> u_axi_regs.w_data[21]$_DFFE_PP_/D
         6.3  clk_scan    clk_scan    s_axi_wdata[19] -> u_axi_regs.w_data[19]$_DFFE_PP_/D
         6.7  clk_scan    clk_scan    u_obs_fifo.write_gray[0]$_DFF_P_/QN -> u_obs_fifo.u_write_pointer_sync.stage1[0]$_SDFF_PP0_/D
         6.7  clk_scan    clk_scan    s_axi_wdata[23] -> u_axi_regs.w_data[23]$_DFFE_PP_/D

Hold does not depend on the grade. The worst ends are the AXI write data ports, whose minimum delay of 0 counts from
the mean clock arrival, the scan path between neighbouring actuator registers in func mode, and the observation
FIFO's write pointer synchronizer, which shares the one scan clock with its launch in shift mode.

Regional gate enables
---------------------

``report_checks -path_delay max -to u_cg_REGION.u_icg/ENA -format full_clock -digits 1`` at SS and the same with
``-path_delay min`` at FF, both in func mode. Latencies are the clock arrivals at the enable flop's clock pin (launch)
and at the gate's clock pin (capture).

.. list-table::
   :header-rows: 1

   * - Gate
     - Setup at SS (ps)
     - Launch, capture latency at SS (ps)
     - Hold at FF (ps)
     - Launch, capture latency at FF (ps)
   * - ``u_cg_act``
     - +273.6
     - 288.6, 104.6
     - +156.8
     - 156.1, 75.1
   * - ``u_cg_cap``
     - +282.2
     - 288.7, 105.0
     - +153.3
     - 156.2, 75.7
   * - ``u_cg_acc``
     - +276.3
     - 289.0, 105.0
     - +155.4
     - 156.4, 75.9
   * - ``u_cg_slv``
     - +285.1
     - 289.0, 105.0
     - +152.3
     - 156.4, 75.8

The enable loses the 184 ps between its flop's clock and the gate's, and keeps 40% of the 678.1 ps period. The
actuator's enable flop ``u_sequencer.gate_en_act`` also takes ``tx_uplink``, and that path into its D pin was reported
in the one-off session with ``report_checks -path_delay max -from [get_ports tx_uplink] -to
{u_sequencer.gate_en_act$_SDFF_PP1_/D} -format full_clock -digits 1``:

.. code-block:: text

     309.0  586.8 v input external delay
       2.7  589.5 v tx_uplink (in)
      23.1  612.6 v input3538/Y (BUFx3_ASAP7_75t_SL)
      36.7  649.3 v hold6734/Y (HB1xp67_ASAP7_75t_R)
      34.7  684.0 v _089745_/Y (AND2x4_ASAP7_75t_L)
      65.8  749.8 v _089755_/Y (AO33x2_ASAP7_75t_SL)
      36.5  786.4 v _090280_/Y (AO32x1_ASAP7_75t_SL)
      23.4  809.8 v _090281_/Y (AND4x1_ASAP7_75t_L)
      14.7  824.5 ^ _090282_/Y (INVx2_ASAP7_75t_SL)
       1.2  825.7 ^ u_sequencer.gate_en_act$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_R)
    ...
       0.8  927.4 ^ u_sequencer.gate_en_act$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_R)
     -25.0  902.4   clock uncertainty
     -34.1  868.3   library setup time
    ...
      42.6   slack (MET)

The logic from the end of the input delay to the flop takes 238.9 ps, 36.7 ps of it in a hold buffer, and the flop
is clocked from an always-on leaf at 249.3 ps. The same path keeps +46.8 ps of hold at FF. The failing-ends list
above gives the same +42.6 ps for this end.

Crossings
---------

``report_checks -path_delay max -from [get_clocks A] -to [get_clocks B] -format full_clock -digits 1`` at SS:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Worst path
     - Setup slack (ps)
   * - ``clk_core`` to ``clk_fabric``
     - ``u_core_regs.ack_toggle`` to ``u_axi_regs.s_axi_bvalid``
     - +217.2
   * - ``clk_fabric`` to ``clk_core``
     - ``u_axi_regs.req_wdata[4]`` to ``u_core_regs.request_wdata[4]``
     - +311.7
   * - ``clk_obs`` to ``clk_core``, under its 678.1 ps max delay
     - ``u_obs_fifo.entries[1][41]`` to ``u_obs_fifo.second_sample[9]``
     - +374.5

A fabric-to-core path has one core period, as the timer finds the capture edge from the common period of 1356.2 ps:

.. code-block:: text

    fabric to core
       0.0    0.0   clock clk_fabric (rise edge)
    ...
      30.0  532.1 ^ hold6953/Y (HB1xp67_ASAP7_75t_R)
       0.0  532.2 ^ u_core_regs.request_wdata[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    ...
     678.1  678.1   clock clk_core (rise edge)
    ...
     -50.0  877.4   inter-clock uncertainty
     -33.6  843.8   library setup time
    ...
     311.7   slack (MET)

The worst fabric-to-core path is one flop-to-flop hop through an inverter and three hold buffers. A core-to-fabric path
also has 678.1 ps, from a core edge at 678.1 ps to the fabric edge at 1356.2 ps. With ``-path_delay min`` at FF the
worst hold paths of the two directions are ``u_core_regs.core_irq`` to ``u_axi_regs.irq`` at +31.7 ps and
``u_axi_regs.req_wdata[0]`` to ``u_core_regs.request_wdata[0]`` at +35.5 ps.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run s8, 813.8 ps
     - Run s11, 678.1 ps
   * - worst setup end at SS
     - +20.9 ps, actuator multiply
     - +16.2 ps, ``tx_uplink`` to the sample register
   * - worst hold end at FF, func and shift
     - +6.4 ps, +5.3 ps
     - +8.4 ps, +5.7 ps
   * - worst gate enable at SS
     - +403.0 ps
     - +273.6 ps
   * - core to fabric, fabric to core at SS
     - +264.2 ps, +149.3 ps
     - +217.2 ps, +311.7 ps

Failed and not checked
----------------------

Sign-off under both configurations failed its electrical check at SS, in func and shift mode alike:

.. code-block:: text

    fail slew/func/SS: 5 pins over; worst u_actuator.gain_re[2][5]$_DFF_P_/SE 0.3387 ns (at most 0.32), u_actuator.gain_re[2][1]$_DFF_P_/SE 0.3387 ns (at most 0.32)

Both pins named hang on ``scan_en_4_24``, one of the 24-flop scan-enable nets, driven by a BUFx4 in RVT at x 70 um.
``report_net scan_en_4_24`` in the one-off session places its loads from x 13 to x 188 um, with five of them
(``gain_re[2][1]``, ``[2][2]``, ``[2][5]``, ``gain_im[2][1]``, ``[2][2]`` of the actuator) at x 185 to 188 um, which are
probably the five pins over. The one-off session's timer gives 159 ps at ``gain_re[2][5]``, against sign-off's 338.7 ps,
and the difference was not traced. At TT (261.7 ps) and FF (229.4 ps) the pins pass. Every other check that applied
passed under both configurations, and so did the project's own scripts. This record does not repair the net. Capture
mode was not timed.
