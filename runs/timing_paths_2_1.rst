Worst paths of release 2.1
==========================

Run s14 ran sign-off on release 2.1's layout, the final database of run p18, under both grades' configurations. Its
timing checks passed under ``hoylake_dpd`` with +115.0 ps of setup slack at SS (func) and +6.8 ps of hold slack at FF
(func), +3.5 ps in shift, and under ``hoylake_dpd_1474`` with +17.0 ps of setup at SS and the same hold. The excerpts below
come from ``make timing-paths``, run after sign-off on run p18's database, once for each grade with the parasitics
that sign-off extracted under that grade's configuration:

.. code-block:: text

   make timing-paths SIGNOFF_SPEF=build/signoff/hoylake_dpd_1474/parasitics
   make timing-paths SPEED_GRADE=1228.8 SIGNOFF_SPEF=build/signoff/hoylake_dpd/parasitics

Each runs ``scripts/timing_paths.tcl`` once for each corner and mode, with the project's constraints at the grade
named and propagated clocks. Each section names the command that printed it and the grade. Paths that the script does
not print were reported in a one-off session that loads the libraries, the database, the parasitics and the
constraints as the script does, and runs the command given with each excerpt.

The script's figures and sign-off's (``report.json`` of run s14) agree on setup and differ by up to 1.8 ps on hold:

.. list-table::
   :header-rows: 1

   * - Figure
     - Script (ps)
     - Sign-off (ps)
   * - setup at SS, func, 1228.8 MHz (``setup_slack_func_SS_ns``)
     - +115.1
     - +115.0
   * - setup at SS, func, 1474.56 MHz (``setup_slack_func_SS_ns``)
     - +17.0
     - +17.0
   * - hold at FF, func (``hold_slack_func_FF_ns``)
     - +7.3, a scan hop in the actuator
     - +6.8, ``scan_in[0]`` to ``u_actuator.sample_i[1][15]`` (SI)
   * - hold at FF, shift (``hold_slack_shift_FF_ns``)
     - +1.7, ``obs_in_q1[0]`` to ``u_obs_fifo.obs_word[48]``
     - +3.5, the same path

Both hold differences lie on input ports. The session reports ``scan_in[0]`` to ``u_actuator.sample_i[1][15]`` at
+8.6 ps in func mode against sign-off's +6.8 ps, and ``obs_in_q1[0]`` at +1.7 ps in shift against +3.5 ps, so the two
do not differ by one offset.

Both come from the register that the constraints take as the mean clock arrival. ``at_mean_arrival`` in
``/opt/signoff/sdc.tcl``, which the constraints source, picks the register whose latency (midway between early and
late) lies nearest the mean of the clock's registers, and an input's hold then counts from that register's early
arrival. The script and sign-off pick different registers. Data path and capture clock agree to 0.1 ps in both paths:

.. list-table::
   :header-rows: 1

   * - Mode and clock
     - Script's register, early arrival at FF
     - Sign-off's register, early arrival at FF
     - Hold, script and sign-off (ps)
   * - func, ``clk_core``
     - ``u_solve.u_mul.row_2[74]``, 151.2 ps
     - ``u_adapt.u_feed.working[479]``, 149.4 ps
     - +8.6 and +6.8 (``scan_in[0]``)
   * - shift, ``clk_scan``
     - ``u_adapt.u_feed.working[239]``, 149.5 ps
     - ``u_solve.last_at[1]``, 151.3 ps
     - +1.7 and +3.5 (``obs_in_q1[0]``)

The 1.8 ps between the two early arrivals is the whole difference, with opposite signs in the two modes. ``clk_obs``
and ``clk_fabric`` resolve to the same registers in both, and in func mode the observation and fabric inputs agree
within 0.4 ps. The inputs timed against ``clk_core`` read 1.8 to 1.9 ps higher in the script, and in shift mode the
inputs read 1.7 to 2.2 ps lower. Two ``tx_uplink`` ends (``u_sequencer.gate_en_act`` and ``uplink_count[4]``) differ by
more in both modes and were not traced.

The pick is a near tie. Of sign-off's 8,182 ``clk_core`` registers, 300 lie within 0.1 ps of the mean, and their early
arrivals span 149.0 to 151.6 ps. Two differences between the sessions decide it. In the router's session ``sdc.tcl``
builds ``at_mean_arrival`` from public commands, because the router's timer lacks OpenSTA's inner commands, and that
form leaves out an instance only when the timer's ``is_macro`` property is set. It is not set on the memories, whose
Liberty files carry no macro attribute, and the read clocks of the 11 memories count as registers (8,193 against
8,182, with a mean of 163.603 ps against 163.597 ps). The router's timer also puts each register's latency up to
0.065 ps (0.024 ps on average) away from that of OpenROAD, which sign-off runs, on the same libraries, layout and
parasitics. Without the memories the router's latencies still pick another register (``u_solve.y_operand[46]`` in func
mode).

This was found in one-off sessions at 1474.56 MHz at FF on run s14's files. A session of the layout tool loaded the
design as the script does and printed ``::clock_arrival::sinks``, ``at_mean_arrival``, ``report_arrival`` on the
registers and ``find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1``. These were
compared with the register latencies and resolved constraints that sign-off wrote (``sta.tsv`` and ``effective.sdc``
in ``build/signoff/hoylake_dpd_1474/timing/MODE/FF``). An OpenROAD session with the script's libraries, parasitics,
constraints and steps, on ``build/pnr/5_final.def`` with the platform's LEF files, picked sign-off's registers and
printed +6.797 ps (func) and +3.497 ps (shift), with every register latency equal to sign-off's. In shift mode it
needs sign-off's own copy of the sequential Liberty files (``build/signoff/hoylake_dpd_1474/liberty``), which drops
the ``when`` condition on the clock gates' CLK to GCLK arc. With the stock files OpenROAD carries no rising edge of
``clk_scan`` through a clock gate. Reading the parasitics again after the constraints, as sign-off does, changed no
figure in either session, and in the router's session sign-off's sequential Liberty files changed no register latency
in shift mode.

The difference therefore lies in the two timers and not in how the script loads the design. The script could match
sign-off only by running sign-off's timer or by taking sign-off's choice of register. It is left as it is, and
sign-off's own figures are the ones that bind.

Setup at SS, func
-----------------

At 1474.56 MHz the worst ends are the actuator's first carry-save register ``partial_0``, ``worst_ends max 10`` in
the script (``find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1
-unique_paths_to_endpoint``, sorted by slack):

.. code-block:: text

    slack ps  path group  launch      start -> end
        17.0  clk_core    clk_core    u_actuator.g_branch[3].u_cmul.u_real_i_low.sum[10]$_DFF_P_/QN -> u_actuator.partial_0[1][10]$_DFF_P_/D
        22.6  clk_core    clk_core    u_actuator.g_branch[1].u_cmul.u_real_i_high.carry[15]$_DFF_P_/QN -> u_actuator.partial_0[0][16]$_DFF_P_/D
        27.2  clk_core    clk_core    u_adapt.u_basis.operand_a1[0]$_DFF_P_/QN -> u_adapt.u_basis.product1_low[16]$_DFF_P_/D
        27.7  clk_core    clk_core    u_actuator.g_branch[4].u_cmul.u_real_q_high.sum[12]$_DFF_P_/QN -> u_actuator.partial_0[2][13]$_DFF_P_/D
        28.2  clk_core    clk_core    u_actuator.g_branch[0].u_cmul.u_imag_q_low.sum[5]$_DFF_P_/QN -> u_actuator.partial_0[1][6]$_DFF_P_/D
        28.4  clk_core    clk_core    u_actuator.g_branch[2].u_cmul.u_real_i_high.sum[13]$_DFF_P_/QN -> u_actuator.partial_0[0][13]$_DFF_P_/D
        28.7  clk_core    clk_core    u_actuator.g_branch[2].u_cmul.u_imag_i_low.sum[8]$_DFF_P_/QN -> u_actuator.partial_0[3][9]$_DFF_P_/D
        28.7  clk_core    clk_core    u_actuator.g_branch[3].u_cmul.u_imag_q_low.sum[12]$_DFF_P_/QN -> u_actuator.partial_0[1][12]$_DFF_P_/D
        30.1  clk_core    clk_core    u_actuator.sample_i[1][10]$_SDFF_PP0_/QN -> u_actuator.square_i[26]$_DFF_P_/D
        30.9  clk_core    clk_core    u_actuator.g_branch[4].u_cmul.u_real_q_high.sum[6]$_DFF_P_/QN -> u_actuator.partial_0[2][6]$_DFF_P_/D

The worst of them, from ``report_checks -path_delay max -to {u_actuator.partial_0[1][10]$_DFF_P_/D} -format
full_clock -digits 1`` in the one-off session at 1474.56 MHz:

.. code-block:: text

       1.6  289.3 ^ u_actuator.g_branch[3].u_cmul.u_real_i_low.sum[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      94.4  383.7 v u_actuator.g_branch[3].u_cmul.u_real_i_low.sum[10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      31.2  415.0 ^ _053333_/Y (INVxp67_ASAP7_75t_L)
      79.1  494.1 v _053335_/SN (FAx1_ASAP7_75t_L)
      88.2  582.3 v _053338_/SN (FAx1_ASAP7_75t_L)
      95.1  677.4 v _053339_/SN (FAx1_ASAP7_75t_L)
      55.2  732.6 ^ _053340_/CON (FAx1_ASAP7_75t_R)
      28.0  760.6 v _053340_/SN (FAx1_ASAP7_75t_R)
      47.9  808.5 ^ _053341_/Y (INVxp33_ASAP7_75t_L)
      67.8  876.3 ^ _053351_/SN (FAx1_ASAP7_75t_R)
       0.1  876.3 ^ u_actuator.partial_0[1][10]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
    ...
       0.6  924.1 ^ u_actuator.partial_0[1][10]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
     -25.0  899.1   clock uncertainty
      34.2  933.3   clock reconvergence pessimism
     -40.0  893.3   library setup time
    ...
      17.0   slack (MET)

The path runs from a multiplier row through five full adders, three of them in LVT and two in RVT, and launches and captures on two
leaves of the actuator tree that share the path down to ``clkbuf_2_2__f__010167_``. No hold buffer is on it.

At 1228.8 MHz the worst ends are still ``tx_uplink`` into the first sample register (``worst_ends max 10``,
``SPEED_GRADE=1228.8``):

.. code-block:: text

    slack ps  path group  launch      start -> end
       115.1  clk_core    clk_core    tx_uplink -> u_actuator.sample_i[1][4]$_SDFF_PP0_/D
       115.9  clk_core    clk_core    tx_uplink -> u_actuator.sample_q[1][9]$_SDFF_PP0_/D
       116.2  clk_core    clk_core    tx_uplink -> u_actuator.sample_i[1][9]$_SDFF_PP0_/D
       116.2  clk_core    clk_core    tx_uplink -> u_actuator.sample_i[1][8]$_SDFF_PP0_/D
       116.4  clk_core    clk_core    tx_uplink -> u_actuator.sample_q[1][4]$_SDFF_PP0_/D
    ...

The port's budget falls by 61 ps between the grades and the period by 135.7 ps, so the same path keeps +40.4 ps at
1474.56 MHz (*Layout of release 2.1*, section ``tx_uplink`` and the ``tx_in_q[13]`` branch, gives it whole). The
input delay counts from ``u_adapt.u_feed.g_staging[0].low[185]``, the register that the constraints take as the mean
clock arrival, which is clocked at 281.7 ps at SS behind a bank gate clone, against sign-off's mean arrival of
258.5 ps for ``clk_core``.

Setup ends by class at SS
-------------------------

``scripts/failing_ends.tcl`` on the final database with the SS parasitics of each configuration, in a session of the
layout tool with ``ODB_FILE=build/pnr/5_final.odb SDC_FILE=constraints/hoylake_dpd.func.sdc THREADS=4``, then
``python3 scripts/end_classes.py``. At 1474.56 MHz with ``END_THRESHOLD=60``:

.. code-block:: text

    failing ends: 161 ends below 60 ps in build/ends/ends_ss_1474.56.tsv
    class                            ends  worst ps  worst path (logic depth)
    transmit input port                29      40.4  tx_uplink -> u_actuator.sample_i[1][4]$_SDFF_PP0_/D (9)
    actuator square                    17      30.1  u_actuator.sample_i[1][10]$_SDFF_PP0_/QN -> u_actuator.square_i[26]$_DFF_P_/D (16)
    actuator multiply                   5      52.1  u_actuator.sample_q[6][2]$_DFF_P_/QN -> u_actuator.g_branch[3].u_cmul.u_real_q_low.sum[5]$_DFF_P_/D (12)
    actuator sum                       64      17.0  u_actuator.g_branch[3].u_cmul.u_real_i_low.sum[10]$_DFF_P_/QN -> u_actuator.partial_0[1][10]$_DFF_P_/D (9)
    actuator round and saturate         2      50.4  u_actuator.carry_im[3]$_DFF_P_/QN -> u_actuator.rounded_im[21]$_DFF_P_/D (18)
    lane multiply                      14      37.1  u_adapt.g_lane[0].u_lane.op_b[2]$_DFF_P_/QN -> u_adapt.g_lane[0].u_lane.rr_low[16]$_DFF_P_/D (15)
    basis multiply                     30      27.2  u_adapt.u_basis.operand_a1[0]$_DFF_P_/QN -> u_adapt.u_basis.product1_low[16]$_DFF_P_/D (17)
    total                             161

The class script files the ``partial_0`` ends under the actuator's sum, since it matches every ``partial_`` register.
Below +60 ps there are now 161 ends against 90 in run s12, and the binding class has moved from the transmit input
port to the actuator's first compression level. No control end and no solve end is below +60 ps.

At 1228.8 MHz with ``END_THRESHOLD=150`` and ``SPEED_GRADE=1228.8``:

.. code-block:: text

    failing ends: 49 ends below 150 ps in build/ends/ends_ss_1228.8.tsv
    class                            ends  worst ps  worst path (logic depth)
    transmit input port                30     115.1  tx_uplink -> u_actuator.sample_i[1][4]$_SDFF_PP0_/D (9)
    transmit output port               19     128.4  u_actuator.out_q[11]$_SDFF_PP0_/QN -> tx_out_q[11] (4)
    total                                49

At the slower grade only the transmit ports lie below +150 ps. The output figure is the script's. Sign-off gives
``tx_out_q[11]`` +157.9 ps. The 29.5 ps between the two, already seen in run s12, comes from the timers as well.
``report_checks -path_delay max -to [get_ports {tx_out_q[11]}]`` at SS, 1474.56 MHz, gave +60.7 ps in the router's
session and +90.2 ps in the OpenROAD session described above (sign-off +90.2 ps), again 29.5 ps apart. The router
counts the output delay from the early arrival of its reference register (``u_adapt.u_feed.g_staging[0].low[185]``,
235.4 ps) and removes 16.9 ps of clock pessimism. OpenROAD counts it from the late arrival of its own
(``u_adapt.u_feed.working[218]``, 281.8 ps) and removes none.

Hold at FF
----------

``worst_ends min 5`` in the script, func mode:

.. code-block:: text

    slack ps  path group  launch      start -> end
         7.3  clk_core    clk_core    u_actuator.g_branch[2].u_cmul.u_real_i_low.carry[8]$_DFF_P_/QN -> u_actuator.g_branch[2].u_cmul.u_imag_i_low.carry[8]$_DFF_P_/SI
         7.5  clk_core    clk_core    u_actuator.g_branch[3].u_cmul.u_real_i_low.carry[8]$_DFF_P_/QN -> u_actuator.g_branch[2].u_cmul.u_imag_i_low.sum[7]$_DFF_P_/SI
         8.0  clk_core    clk_core    u_adapt.g_lane[0].u_lane.op_b[15]$_DFF_P_/QN -> u_adapt.g_lane[0].u_lane.ri_high[14]$_DFF_P_/SI
         8.2  clk_obs     clk_obs     obs_in_q1[0] -> u_obs_fifo.obs_word[48]$_DFF_P_/D
         8.5  clk_core    clk_core    u_actuator.g_branch[4].u_cmul.u_real_q_high.sum[9]$_DFF_P_/QN -> u_actuator.g_branch[3].u_cmul.u_real_i_high.sum[8]$_DFF_P_/SI

Shift mode:

.. code-block:: text

    slack ps  path group  launch      start -> end
         1.7  clk_scan    clk_scan    obs_in_q1[0] -> u_obs_fifo.obs_word[48]$_DFF_P_/D
         3.4  clk_scan    clk_scan    obs_in_i1[9] -> u_obs_fifo.obs_word[41]$_DFF_P_/D
         3.5  clk_scan    clk_scan    obs_in_i0[2] -> u_obs_fifo.obs_word[2]$_DFF_P_/D
         3.9  clk_scan    clk_scan    obs_in_q0[15] -> u_obs_fifo.obs_word[31]$_DFF_P_/D
         3.9  clk_scan    clk_scan    obs_in_i0[4] -> u_obs_fifo.obs_word[4]$_DFF_P_/D

Both grades' runs printed the same lists, because hold does not depend on the grade. In func mode the worst ends are
scan hops, as in run s12. In shift mode the five worst are observation input ports into the FIFO's input register.
Shift mode clocks all three trees from ``clk_scan``, and the ports then count from a ``clk_core`` register
(149.5 ps) while ``u_obs_fifo.obs_word[48]`` is clocked at 182.4 ps on the observation tree. The path is the port, its
input buffer (``HB1xp67``, 18.3 ps) and one hold buffer (``HB2xp67``, 26.0 ps). The ports' own hold, from
``report_checks -path_delay min -from [all_inputs] -format end`` and ``-to [all_outputs]`` in the one-off session at
FF, 1474.56 MHz:

.. list-table::
   :header-rows: 1

   * - Port and end
     - Func (ps)
     - Shift (ps)
   * - ``scan_in[0]`` to ``u_actuator.sample_i[1][15]`` (SI)
     - +8.6
     - +6.9
   * - ``obs_in_q1[0]`` to ``u_obs_fifo.obs_word[48]``
     - +8.2
     - +1.7
   * - worst fabric input, to ``u_axi_regs.w_data[16]``
     - +10.1
     -
   * - ``tx_uplink`` to ``u_sequencer.uplink_count[4]``
     - +17.8
     - +16.1
   * - ``tx_out_i[2]``, worst transmit output
     - +51.9
     -
   * - ``s_axi_rdata[11]``, worst fabric output
     - +44.0
     - +21.9

Sign-off's figures for these, where it reports them: +6.8 ps for ``scan_in[0]`` (func), +3.5 ps for ``obs_in_q1[0]``
(shift) and +47.2 ps for ``s_axi_rdata[11]`` (func).

Gate enables
------------

Regional gates, ``report_checks -path_delay max -to u_cg_REGION.u_icg/ENA -format full_clock -digits 1`` at SS and
the same with ``-path_delay min`` at FF, func mode, in the script at each grade:

.. list-table::
   :header-rows: 1

   * - Gate
     - Setup at SS, 1228.8 MHz (ps)
     - Setup at SS, 1474.56 MHz (ps)
     - Hold at FF (ps)
   * - ``u_cg_act``
     - +424.0
     - +288.3
     - +141.0
   * - ``u_cg_cap``
     - +438.9
     - +303.2
     - +136.7
   * - ``u_cg_acc``
     - +450.8
     - +315.1
     - +132.4
   * - ``u_cg_slv``
     - +439.7
     - +304.0
     - +136.4

The enable flops are clocked at 269.5 to 269.7 ps at SS and the gates at 104.3 to 104.6 ps (139.7 to 139.9 ps and 75.0 to
75.6 ps at FF). The two grades differ by the 135.7 ps between their periods.

The 133 leaf gates (18 memory gates and 115 register-bank gates and clones, all ``ICGx8DC``) and the regional gates
are timed by the project's clock report, which ran on this database with the route stage's parasitics
(``build/pnr/5_final.spef``), each grade in a session of its own (``make clock-report-final``):

.. code-block:: text

    worst enable setup at 1228.8 MHz  244.5 ps, u_adapt.u_basis0.u_clk_gate.u_icg
    worst enable hold at 1228.8 MHz   49.3 ps, u_adapt.u_basis.u_term11_gate.u_icg
    worst enable setup at 1474.56 MHz  108.8 ps, u_adapt.u_basis0.u_clk_gate.u_icg
    worst enable hold at 1474.56 MHz   49.3 ps, u_adapt.u_basis.u_term11_gate.u_icg
    clock report: every figure passes

By kind, from the same report:

.. list-table::
   :header-rows: 1

   * - Gates
     - Count
     - Worst setup at SS, 1228.8 / 1474.56 MHz (ps)
     - Worst hold at FF (ps)
   * - regional
     - 4
     - +422.7 / +287.0 (``u_cg_act``)
     - +132.9 (``u_cg_acc``)
   * - memory
     - 18
     - +244.5 / +108.8 (``u_adapt.u_basis0``)
     - +71.4 (``u_gt1`` read)
   * - register bank
     - 115
     - +249.2 / +113.5 (``u_adapt.u_basis.u_lags_gate``)
     - +49.3 (``u_adapt.u_basis.u_term11_gate``)

A leaf gate's clock pin sits at 233.4 to 263.9 ps in that report, near leaf latency, so its enable keeps most of a
cycle, while a regional gate's enable loses the 165 ps between its flop and the gate.

The path from ``tx_uplink`` into the actuator's enable flop, ``report_checks -path_delay max -from [get_ports
tx_uplink] -to {u_sequencer.gate_en_act$_SDFF_PP1_/D} -format full_clock -digits 1`` in the one-off session at
1474.56 MHz:

.. code-block:: text

     309.0  590.7 v input external delay
       2.3  593.0 v tx_uplink (in)
      19.7  612.7 v input2774/Y (BUFx3_ASAP7_75t_SL)
      21.5  634.1 v _081977_/Y (AND2x4_ASAP7_75t_SL)
      51.7  685.8 v _081989_/Y (AO33x2_ASAP7_75t_SL)
      18.4  704.2 ^ remap3941/Y (NAND3xp33_ASAP7_75t_SL)
      20.6  724.9 ^ rebuffer3724/Y (BUFx6f_ASAP7_75t_SL)
       2.9  727.8 ^ u_sequencer.gate_en_act$_SDFF_PP1_/D (SDFHx2_ASAP7_75t_R)
    ...
     124.5   slack (MET)

It keeps +124.5 ps (+199.2 ps at 1228.8 MHz), against +33.0 ps in run s12, with no hold buffer on it.

Crossings
---------

``report_checks -path_delay max -from [get_clocks A] -to [get_clocks B] -format full_clock -digits 1`` at SS, and
``-path_delay min`` at FF, in the script:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Worst path
     - Setup, 1228.8 MHz (ps)
     - Setup, 1474.56 MHz (ps)
     - Hold at FF (ps)
   * - ``clk_core`` to ``clk_fabric``
     - ``u_rst_core_sync.stage2`` to ``u_axi_regs.s_axi_rdata[7]`` (setup), ``u_core_regs.ack_rdata[0]`` to
       ``u_axi_regs.s_axi_rdata[0]`` (hold)
     - +331.2
     - +195.5
     - +25.6
   * - ``clk_fabric`` to ``clk_core``
     - ``u_axi_regs.req_wdata[31]`` to ``u_core_regs.request_wdata[31]`` (setup), ``req_wdata[13]`` to
       ``request_wdata[13]`` (hold)
     - +436.8
     - +301.1
     - +26.0
   * - ``clk_obs`` to ``clk_core``, under its one-period max delay
     - ``u_obs_fifo.g_entry[0].word[26]`` to ``u_obs_fifo.sample_q[10]``
     - +550.3
     - +414.6
     -

Core to fabric gained 68.8 ps on run s12's +126.7 ps at 1474.56 MHz, and its worst path now starts at the core
reset synchronizer. Fabric to core lost 24.2 ps on run s12's +325.3 ps.

Against release 2.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run s12 (release 2.0)
     - Run s14 (release 2.1)
   * - setup at SS, 1228.8 MHz (sign-off)
     - +82.1 ps
     - +115.0 ps
   * - setup at SS, 1474.56 MHz (sign-off)
     - +7.4 ps
     - +17.0 ps
   * - hold at FF, func and shift (sign-off)
     - +9.2 ps, +9.2 ps
     - +6.8 ps, +3.5 ps
   * - binding class at 1474.56 MHz
     - ``tx_uplink`` into the input register, +7.1 ps
     - actuator ``partial_0``, +17.0 ps
   * - ``tx_uplink`` class at 1474.56 MHz
     - +7.1 ps
     - +40.4 ps
   * - ends below +60 ps at 1474.56 MHz
     - 90
     - 161
   * - worst regional gate enable at SS, 1474.56 MHz
     - +266.6 ps
     - +288.3 ps
   * - worst leaf gate enable at SS, 1474.56 MHz
     -
     - +108.8 ps (route parasitics)

The ``tx_uplink`` class now has +40.4 ps at 1474.56 MHz, because the clock-tree stage put the delay for the short
``tx_in_q[13]`` branch on that branch's own input (*Layout of release 2.1*, section ``tx_uplink`` and the
``tx_in_q[13]`` branch). The new binding class, the actuator's first compression level, comes from the carry-save
register of release 2.0. Its class, the actuator sum, had its worst end at +44.7 ps in run s12. The hold margin narrowed
from +9.2 ps to +3.5 ps, on observation input ports in shift mode.

Failed and not checked
----------------------

Sign-off passed under ``hoylake_dpd_1474`` and failed under ``hoylake_dpd`` on its fault check alone, because the
planted scan table fault was still written for release 2.0's table and its patch did not apply to release 2.1's:

.. code-block:: text

    hoylake_dpd       FAIL  29 passed; error: faults; not applicable: frozen, antenna, levels, record
    hoylake_dpd_1474  PASS  29 passed; not applicable: frozen, antenna, levels, faults, record
    faults/scan_table_length: patch exited with 1: 1 out of 1 hunk FAILED

The fault was rewritten for release 2.1's table after run s14, and sign-off's fault check was not run again in this
record. Every timing, electrical, power and IR check passed under both configurations.

Capture mode was not timed. The differences between the script's and sign-off's hold figures at input ports and
setup figures at output ports lie in the two timers and were not removed. The script's hold figures at output ports
read 3.1 to 16.5 ps lower than sign-off's in func mode and 16.8 to 27.1 ps lower in shift, and about 2,250
register-to-register hold ends in each mode read 0.8 to 14.4 ps lower, none of them below +19.2 ps in sign-off. These
were not traced. The leaf gate enables were timed with the route stage's parasitics only, not with sign-off's.
