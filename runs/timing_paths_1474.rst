Worst paths of run s12 at 1474.56 MHz
=====================================

Run s12 built release 2.0's layout from a clean clone of commit e044ee6 and ran sign-off on it under both grades'
configurations, and both passed. Under ``hoylake_dpd_1474`` it gave +7.4 ps of setup slack at SS (func) and +9.2 ps of
hold slack at FF (func and shift alike), and the electrical check that had failed in run s11 passed (see the last
section). The excerpts below come from ``make timing-paths``, run in the clone after sign-off had finished. It runs
``scripts/timing_paths.tcl`` once for each corner and mode on the final database of run s12, with the parasitics that
sign-off extracted for that corner, the project's constraints at the grade that the Makefile exports
(``SPEED_GRADE=1474.56``, a 678.1 ps core period) and propagated clocks. Each section names the one command that
printed it. The script's figures agree with sign-off's reports of the same run within 0.3 ps (setup 7.1 against
7.4 ps, hold 9.2 against 9.2 ps in both modes).

Paths that the script does not print were reported in a one-off session that loads the libraries, the database, the
parasitics and the constraints as the script does, and runs the command given with each excerpt. The session uses
``SPEED_GRADE=1474.56`` unless 1228.8 MHz is named.

Setup at SS, func
-----------------

``find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint``,
sorted by slack (``worst_ends max 10`` in the script):

.. code-block:: text

    slack ps  path group  launch      start -> end
         7.1  clk_core    clk_core    tx_uplink -> u_actuator.sample_q[1][13]$_SDFF_PP0_/D
         7.2  clk_core    clk_core    tx_uplink -> u_actuator.sample_q[1][9]$_SDFF_PP0_/D
         7.4  clk_core    clk_core    tx_uplink -> u_actuator.sample_q[1][11]$_SDFF_PP0_/D
         8.1  clk_core    clk_core    tx_uplink -> u_actuator.sample_q[1][0]$_SDFF_PP0_/D
         9.6  clk_core    clk_core    tx_uplink -> u_actuator.sample_i[1][14]$_SDFF_PP0_/D
        12.2  clk_core    clk_core    tx_uplink -> u_actuator.sample_i[1][15]$_SDFF_PP0_/D
        12.3  clk_core    clk_core    tx_uplink -> u_actuator.sample_i[1][13]$_SDFF_PP0_/D
        12.5  clk_core    clk_core    tx_uplink -> u_actuator.sample_q[1][10]$_SDFF_PP0_/D
        13.4  clk_core    clk_core    tx_uplink -> u_actuator.sample_i[1][9]$_SDFF_PP0_/D
        13.7  clk_core    clk_core    tx_uplink -> u_actuator.sample_i[1][6]$_SDFF_PP0_/D

All ten run from the ``tx_uplink`` port to the actuator's first sample register. The register loads a sample when the
sequencer's ``tx_accept`` is high and clears otherwise, and ``tx_accept`` is decoded from the port in the same cycle.
The worst of them, from ``report_checks -path_delay max -from [get_ports tx_uplink] -digits 1`` in the one-off session:

.. code-block:: text

       0.0    0.0   clock clk_core (rise edge)
     270.8  270.8   clock network delay (propagated)
     309.0  579.8 v input external delay
       2.1  581.9 v tx_uplink (in)
      38.4  620.3 v hold6602/Y (HB1xp67_ASAP7_75t_R)
      21.3  641.7 v input3538/Y (BUFx6f_ASAP7_75t_SL)
    ...
      33.1  782.1 ^ _070840_/Y (AND2x2_ASAP7_75t_R)
      27.2  809.3 ^ hold6750/Y (HB1xp67_ASAP7_75t_R)
      44.9  854.3 ^ hold6050/Y (HB2xp67_ASAP7_75t_R)
       0.0  854.3 ^ u_actuator.sample_q[1][13]$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_SL)
    ...
     678.1  678.1   clock clk_core (rise edge)
     229.0  907.1   clock network delay (propagated)
     -25.0  882.1   clock uncertainty
    ...
       7.1   slack (MET)

The input delay of 309 ps counts from the register that the constraints take as the mean clock arrival, whose clock
arrives at 270.8 ps here, while the sample register sits on an early actuator leaf at 229.0 ps. The port thus loses
41.8 ps of clock before any logic. Three hold buffers take 110.5 ps of the path. The one between the port and its
input buffer (38.4 ps) lies on every ``tx_uplink`` path and was not on this path in run s11, which kept +16.2 ps. The
two after the AND gate (72.1 ps) serve the short path from ``tx_in_q[13]``, which joins at that gate and keeps
+36.5 ps of hold at FF (``report_checks -path_delay min -through hold6050/Y`` in the one-off session, FF parasitics),
against +76.4 ps for ``tx_uplink`` to the same register. Hold buffers on the ``tx_in_q`` input of the gate instead of
after it would give the uplink's paths that time back. This was not tried.

Setup ends by class at SS
-------------------------

``scripts/failing_ends.tcl`` on the final database with the SS parasitics that sign-off extracted, run in a session
of the layout tool in the clone with ``SPEED_GRADE=1474.56 ODB_FILE=build/pnr/5_final.odb
SPEF_FILE=build/signoff/hoylake_dpd/parasitics/SS.spef SDC_FILE=constraints/hoylake_dpd.func.sdc END_THRESHOLD=60
ENDS_FILE=build/timing_paths/ends_ss.tsv THREADS=8``, then ``python3 scripts/end_classes.py
build/timing_paths/ends_ss.tsv 60``:

.. code-block:: text

    failing ends: 91 ends below 60 ps in build/timing_paths/ends_ss.tsv
    class                            ends  worst ps  worst path (logic depth)
    transmit input port                35       7.1  tx_uplink -> u_actuator.sample_q[1][13]$_SDFF_PP0_/D (10)
    actuator square                     2      53.0  u_actuator.sample_i[1][2]$_SDFF_PP0_/QN -> u_actuator.square_i[30]$_DFF_P_/D (15)
    actuator sum                        3      44.7  u_actuator.partial_2[1][22]$_DFF_P_/QN -> u_actuator.sum_re[22]$_DFF_P_/D (8)
    actuator round and saturate         1      45.2  u_actuator.sum_im[6]$_DFF_P_/QN -> u_actuator.rounded_im[21]$_DFF_P_/D (14)
    lane multiply                      18      48.9  u_adapt.g_lane[0].u_lane.op_a[0]$_DFF_P_/QN -> u_adapt.g_lane[0].u_lane.ri_low[19]$_DFF_P_/D (15)
    basis multiply                      9      52.4  u_adapt.u_basis.operand_b1[6]$_DFF_P_/QN -> u_adapt.u_basis.product1_middle[10]$_DFF_P_/D (13)
    solve add                           9      44.2  u_solve.u_add.small_significand_1[3]$_DFF_P_/QN -> u_solve.u_add.sum_2[21]$_DFF_P_/D (16)
    solve other                         4      42.3  u_solve.i[0]$_SDFFE_PP0P_/QN -> u_solve.request_address[6]$_DFFE_PP_/D (12)
    control                             9      34.7  u_obs_fifo.read_bin[0]$_SDFFE_PP0P_/QN -> u_obs_fifo.second_sample[11]$_SDFFE_PP0P_/D (18)
    total                              90

The script lists ends at or below the threshold, and the classes count those below it, so the lane's end at exactly 60.0
ps is in the first count and not in the second. All 35 ends of the transmit input class start at ``tx_uplink``: the 32
bits of the first sample register, ``u_actuator.valid[1]`` (+49.5 ps), the sequencer's ``evt_drop`` (+30.1 ps) and the
actuator's gate enable flop (+33.0 ps, see Regional gate enables).

Two ends of the actuator's squares now lie below +60 ps. ``report_checks -path_delay max -to [get_pins -hierarchical
{u_actuator.square_*/D}] -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint -format end`` in the
one-off session, at SS, found 62 ends:

.. code-block:: text

    max_delay/setup group clk_core

                                         Required  Actual
    Endpoint                               Delay   Delay   Slack
    ------------------------------------------------------------
    u_actuator.square_i[30]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  882.55  829.52   53.03 (MET)
    u_actuator.square_i[24]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  880.36  827.24   53.12 (MET)
    u_actuator.square_i[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  879.84  819.66   60.19 (MET)
    u_actuator.square_i[26]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  880.75  820.33   60.42 (MET)
    u_actuator.square_q[25]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  880.79  817.19   63.60 (MET)

The worst square end keeps +53.0 ps, launched from ``u_actuator.sample_i[1][2]`` through 15 levels of logic, against
+67.0 ps in run s11. The squares stay above the actuator's sum (+44.7 ps) and its round and saturate (+45.2 ps), but no
longer above its multiply, whose worst end keeps +71.8 ps (``report_checks -path_delay max -to [get_pins -hierarchical
{u_actuator.g_branch*u_cmul*/D}] -format end`` in the one-off session). The squares meet the period with 53.0 ps to
spare, so the saturation stays where it is, as *hoylake_dpd design review*, section Speed grade 1474.56 MHz, case S7,
provides.

Hold at FF
----------

The same command with ``-path_delay min`` (``worst_ends min 5``), func mode:

.. code-block:: text

    slack ps  path group  launch      start -> end
         9.2  clk_core    clk_core    u_actuator.g_branch[4].u_cmul.u_real_i_low.sum[18]$_DFF_P_/QN -> u_actuator.g_branch[4].u_cmul.u_real_q_low.sum[18]$_DFF_P_/SI
         9.3  clk_core    clk_core    u_actuator.g_branch[2].u_cmul.u_real_i_high.sum[7]$_DFF_P_/QN -> u_actuator.g_branch[2].u_cmul.u_imag_i_high.carry[9]$_DFF_P_/SI
         9.6  clk_core    clk_core    u_actuator.g_branch[0].u_cmul.u_real_q_low.carry[9]$_DFF_P_/QN -> u_actuator.g_branch[0].u_cmul.u_real_i_low.sum[8]$_DFF_P_/SI
         9.7  clk_core    clk_core    u_actuator.sample_q[1][3]$_SDFF_PP0_/QN -> u_actuator.sample_q[1][7]$_SDFF_PP0_/SI
         9.7  clk_core    clk_core    u_solve.u_add.small_significand_1[10]$_DFF_P_/QN -> u_solve.u_add.small_significand_1[2]$_DFF_P_/SI

Shift mode:

.. code-block:: text

    slack ps  path group  launch      start -> end
         9.2  clk_scan    clk_scan    u_actuator.g_branch[4].u_cmul.u_real_i_low.sum[18]$_DFF_P_/QN -> u_actuator.g_branch[4].u_cmul.u_real_q_low.sum[18]$_DFF_P_/SI
         9.3  clk_scan    clk_scan    u_actuator.g_branch[2].u_cmul.u_real_i_high.sum[7]$_DFF_P_/QN -> u_actuator.g_branch[2].u_cmul.u_imag_i_high.carry[9]$_DFF_P_/SI
         9.6  clk_scan    clk_scan    u_actuator.g_branch[0].u_cmul.u_real_q_low.carry[9]$_DFF_P_/QN -> u_actuator.g_branch[0].u_cmul.u_real_i_low.sum[8]$_DFF_P_/SI
         9.7  clk_scan    clk_scan    u_actuator.sample_q[1][3]$_SDFF_PP0_/QN -> u_actuator.sample_q[1][7]$_SDFF_PP0_/SI
         9.7  clk_scan    clk_scan    u_solve.u_add.small_significand_1[10]$_DFF_P_/QN -> u_solve.u_add.small_significand_1[2]$_DFF_P_/SI

Hold does not depend on the grade. The worst ends of both modes are the same scan hops between neighbouring
registers, from one flop's ``QN`` to the next flop's ``SI``, which the timer checks in func mode too. No port is among
them. The ports' own hold, from ``report_checks -path_delay min -from [all_inputs] -format end`` and ``-to
[all_outputs]`` in the one-off session at FF:

.. list-table::
   :header-rows: 1

   * - Port and end
     - Func (ps)
     - Shift (ps)
   * - ``scan_in[0]`` to ``u_actuator.sample_i[1][15]`` (SI)
     - +21.0
     - +20.9
   * - ``tx_in_i[7]`` to ``u_actuator.sample_i[1][7]`` (D)
     - +25.0
     - +24.9
   * - ``obs_in_i0[5]`` to ``u_obs_fifo.obs_word[5]``
     - +27.4
     -
   * - ``s_axi_araddr[9]`` to ``u_axi_regs.ar_addr[7]``
     - +47.1
     -
   * - ``tx_out_q[5]``, worst transmit output
     - +59.4
     -
   * - ``s_axi_rdata[4]``, worst fabric output
     - +43.5
     -
   * - ``scan_out[10]``, worst output in shift
     -
     - +35.8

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
     - +274.9
     - 291.0, 104.0
     - +155.2
     - 155.8, 74.8
   * - ``u_cg_cap``
     - +266.6
     - 291.0, 103.9
     - +158.5
     - 155.8, 74.6
   * - ``u_cg_acc``
     - +283.5
     - 291.1, 104.3
     - +151.7
     - 155.9, 75.3
   * - ``u_cg_slv``
     - +281.2
     - 291.0, 104.3
     - +152.3
     - 155.8, 75.2

The enable loses the 187 ps between its flop's clock and the gate's, and keeps at least 39% of the 678.1 ps period.
The same report in a one-off session with ``SPEED_GRADE=1228.8`` on the same database and SS parasitics gives each
gate 135.7 ps more, the difference of the two periods:

.. list-table::
   :header-rows: 1

   * - Gate
     - Setup at SS, 1228.8 MHz (ps)
     - Setup at SS, 1474.56 MHz (ps)
   * - ``u_cg_act``
     - +410.6
     - +274.9
   * - ``u_cg_cap``
     - +402.3
     - +266.6
   * - ``u_cg_acc``
     - +419.2
     - +283.5
   * - ``u_cg_slv``
     - +416.9
     - +281.2

The actuator's enable flop ``u_sequencer.gate_en_act`` also takes ``tx_uplink``, and that path into its D pin was
reported in the one-off session with ``report_checks -path_delay max -from [get_ports tx_uplink] -to
{u_sequencer.gate_en_act$_SDFF_PP1_/D} -format full_clock -digits 1``:

.. code-block:: text

     309.0  579.8 v input external delay
       2.1  581.9 v tx_uplink (in)
      38.4  620.3 v hold6602/Y (HB1xp67_ASAP7_75t_R)
      21.3  641.7 v input3538/Y (BUFx6f_ASAP7_75t_SL)
      29.5  671.1 v _089745_/Y (AND2x2_ASAP7_75t_SL)
      35.9  707.0 v rebuffer4528/Y (BUFx3_ASAP7_75t_SL)
      57.2  764.1 v _089755_/Y (AO33x2_ASAP7_75t_SL)
      36.4  800.5 v _090280_/Y (AO32x1_ASAP7_75t_SL)
      19.0  819.5 v _090281_/Y (AND4x1_ASAP7_75t_SL)
      15.8  835.3 ^ _090282_/Y (INVx2_ASAP7_75t_SL)
       1.4  836.7 ^ u_sequencer.gate_en_act$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_R)
    ...
       0.9  929.7 ^ u_sequencer.gate_en_act$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_R)
     -25.0  904.7   clock uncertainty
     -34.9  869.7   library setup time
    ...
      33.0   slack (MET)

The logic from the end of the input delay to the flop takes 256.9 ps, 38.4 ps of it in the hold buffer after the port,
and the flop is clocked from an always-on leaf at 251.6 ps. The same path keeps +57.0 ps of hold at FF and +107.7 ps
of setup at 1228.8 MHz. The failing-ends list above gives the same +33.0 ps for this end, which kept +42.6 ps in run
s11.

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
     - +126.7
   * - ``clk_fabric`` to ``clk_core``
     - ``u_axi_regs.req_addr[6]`` to ``u_core_regs.request_addr[6]``
     - +325.3
   * - ``clk_obs`` to ``clk_core``, under its 678.1 ps max delay
     - ``u_obs_fifo.entries[6][43]`` to ``u_obs_fifo.second_sample[11]``
     - +317.3

A fabric-to-core path has one core period, as the timer finds the capture edge from the common period of 1356.2 ps:

.. code-block:: text

    fabric to core
       0.0    0.0   clock clk_fabric (rise edge)
    ...
      58.3  529.5 ^ hold6984/Y (HB1xp67_ASAP7_75t_R)
       0.0  529.6 ^ u_core_regs.request_addr[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    ...
     678.1  678.1   clock clk_core (rise edge)
    ...
     -50.0  879.6   inter-clock uncertainty
     -24.8  854.9   library setup time
    ...
     325.3   slack (MET)

The worst fabric-to-core path is one flop-to-flop hop through an inverter and one hold buffer. A core-to-fabric path
also has 678.1 ps, from a core edge at 678.1 ps to the fabric edge at 1356.2 ps. The worst of them ends in four hold
buffers (126.3 ps). It kept +217.2 ps in run s11, whose fabric crossing registers were clocked within 3.0 ps of the
core ones, against 21.8 ps later in run s12 (*Clock trunk*, section Measured latencies). With ``-path_delay min`` at
FF the worst hold paths of the two directions are ``u_core_regs.ack_rdata[15]`` to ``u_axi_regs.s_axi_rdata[15]`` at
+26.4 ps and ``u_axi_regs.req_wdata[19]`` to ``u_core_regs.request_wdata[19]`` at +30.0 ps.

Against earlier runs
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run s8, 813.8 ps
     - Run s11, 678.1 ps
     - Run s12, 678.1 ps
   * - worst setup end at SS
     - +20.9 ps, actuator multiply
     - +16.2 ps, ``tx_uplink`` to the sample register
     - +7.1 ps, ``tx_uplink`` to the sample register
   * - worst hold end at FF, func and shift
     - +6.4 ps, +5.3 ps
     - +8.4 ps, +5.7 ps
     - +9.2 ps, +9.2 ps
   * - worst gate enable at SS
     - +403.0 ps
     - +273.6 ps
     - +266.6 ps
   * - ``tx_uplink`` to ``u_sequencer.gate_en_act`` at SS
     -
     - +42.6 ps
     - +33.0 ps
   * - worst actuator square at SS
     -
     - +67.0 ps
     - +53.0 ps
   * - core to fabric, fabric to core at SS
     - +264.2 ps, +149.3 ps
     - +217.2 ps, +311.7 ps
     - +126.7 ps, +325.3 ps

Run s8 is release 1.0's sign-off run. Run s11 is the layout before the scan enable leaves were made anew after
timing-driven placement, and its figures come from this record as it stood for that run.

Failed and not checked
----------------------

Nothing failed. Sign-off passed under both configurations, and so did the project's own scripts:

.. code-block:: text

    SIGNOFF PASS hoylake_dpd: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS hoylake_dpd_1474: 29 passed; not applicable: frozen, antenna, levels, faults, record

The electrical check, which failed in run s11 on the slew of five scan-enable pins, passed with no pin over in either
mode. Its worst slew at SS is 246.3 ps at ``hold5410/Y`` (limit 320 ps). In the one-off session the worst slew at any
``SE`` pin is 81.6 ps (``u_cg_cap.u_icg/SE``) and at a scan-enable buffer's input 101.7 ps
(``scan_en_buffer_6_33/A``). In run s11 this timer gave about half of sign-off's slew at the failing pin, so these two
figures only rank the nets.

The one-off session's figures at the output ports do not match sign-off's: ``tx_out_i[13]`` keeps +75.8 ps of setup
at SS against sign-off's +98.6 ps, ``s_axi_rdata[4]`` +43.5 ps of hold at FF against +46.5 ps, and ``scan_out[10]`` in
shift mode +35.8 ps against +49.8 ps. At the inputs the two agree on ``tx_uplink`` within 0.3 ps. The difference was
not traced, so the port hold figures above, which sign-off does not report, carry that doubt. The skew of ``clk_core``
grew from 25.5 ps in run s11 to 45.0 ps, within its limit of 80 ps (*Clock trunk*, section Leaf trees and balancing).
Capture mode was not timed.
