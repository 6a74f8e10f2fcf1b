Worst paths of release 2.2
==========================

Run s18 ran sign-off on release 2.2's layout, the final database of run p23, under both grades' configurations. Its
timing checks gave +89.3 ps of setup slack at SS (func) under ``hoylake_dpd`` and +14.6 ps under ``hoylake_dpd_1474``,
and +9.6 ps of hold slack at FF in both modes under both. The excerpts below come from ``make timing-paths``, run after
sign-off on a copy of run p23's final database in ``build/pnr``, once for each grade:

.. code-block:: text

   make timing-paths THREADS=4 SPEED_GRADE=1474.56 TIMING_PATHS_DIR=build/timing_paths_1474 SIGNOFF_SPEF=build/signoff/hoylake_dpd/parasitics
   make timing-paths THREADS=4 SPEED_GRADE=1228.8 TIMING_PATHS_DIR=build/timing_paths_1228 SIGNOFF_SPEF=build/signoff/hoylake_dpd/parasitics

Both grades read the parasitics that run s18 extracted under ``hoylake_dpd``. The SS and FF files that it extracted
under ``hoylake_dpd_1474`` differ from them only in their date line. Paths that the script does not print come from
one-off sessions that load the libraries, the database, the parasitics and the constraints as the script does, with the
command given beside each excerpt.

The script's figures and sign-off's (``report.json`` of run s18) agree within 0.5 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Script (ps)
     - Sign-off (ps)
   * - setup at SS, func, 1228.8 MHz (``setup_slack_func_SS_ns``)
     - +88.8
     - +89.3
   * - setup at SS, func, 1474.56 MHz (``setup_slack_func_SS_ns``)
     - +14.1
     - +14.6
   * - hold at FF, func (``hold_slack_func_FF_ns``)
     - +9.6
     - +9.6
   * - hold at FF, shift (``hold_slack_shift_FF_ns``)
     - +9.6
     - +9.6

Both timers find the same worst end in each row: ``tx_uplink`` into ``u_actuator.sample_q[1][9]`` for setup, and for
hold the scan hop from ``u_actuator.g_branch[1].u_cmul.u_real_i_low.sum[16]`` into the ``SI`` pin of
``u_actuator.g_branch[1].u_cmul.u_real_q_low.carry[16]``. The setup difference lies in the register that each timer
takes as the mean clock arrival, from which the input delay counts (``u_solve.u_add.pass_value_1[26]`` in the script at
SS, ``u_solve.dest_1[2]`` in sign-off's resolved constraints). *Worst paths of release 2.1* traced that difference, and
it was not traced again. Because the worst hold ends are now register to register, the difference no longer reaches a
figure that sign-off reports.

Setup at SS, func
-----------------

At both grades the worst ends are the ``tx_uplink`` class, the port into the actuator's first sample register.
``worst_ends max 10`` at 1474.56 MHz:

.. code-block:: text

    slack ps  path group  launch      start -> end
        14.1  clk_core    clk_core    tx_uplink -> u_actuator.sample_q[1][9]$_SDFF_PP0_/D
        14.1  clk_core    clk_core    tx_uplink -> u_actuator.sample_q[1][10]$_SDFF_PP0_/D
        15.4  clk_core    clk_core    tx_uplink -> u_actuator.sample_i[1][9]$_SDFF_PP0_/D
        15.6  clk_core    clk_core    tx_uplink -> u_actuator.sample_i[1][10]$_SDFF_PP0_/D
        16.1  clk_core    clk_core    tx_uplink -> u_actuator.sample_i[1][15]$_SDFF_PP0_/D
        16.8  clk_core    clk_core    tx_uplink -> u_actuator.sample_q[1][12]$_SDFF_PP0_/D
        17.1  clk_core    clk_core    tx_uplink -> u_actuator.sample_i[1][8]$_SDFF_PP0_/D
        18.5  clk_core    clk_core    tx_uplink -> u_actuator.sample_i[1][12]$_SDFF_PP0_/D
        18.7  clk_core    clk_core    tx_uplink -> u_actuator.sample_i[1][4]$_SDFF_PP0_/D
        19.0  clk_core    clk_core    tx_uplink -> u_actuator.sample_i[1][6]$_SDFF_PP0_/D

At 1228.8 MHz the script lists the same ten ends in the same order, each 74.7 ps higher (+88.8 to +93.7 ps), because the
port's budget falls by 61 ps between the grades and the period by 135.7 ps. The worst of them, from ``report_checks
-path_delay max -to {u_actuator.sample_q[1][9]$_SDFF_PP0_/D} -format full_clock -digits 1`` in a one-off session at
1474.56 MHz:

.. code-block:: text

       2.8  285.9 ^ u_solve.u_add.pass_value_1[26]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     309.0  594.9 v input external delay
       2.2  597.0 v tx_uplink (in)
      37.8  634.9 v input2797/Y (HB1xp67_ASAP7_75t_R)
      33.6  668.5 v _051999_/Y (OR3x1_ASAP7_75t_SL)
       9.2  677.7 ^ _052000_/Y (INVx2_ASAP7_75t_SL)
      28.1  705.8 ^ _052001_/Y (AND3x4_ASAP7_75t_L)
      36.0  741.8 ^ hold7058/Y (HB1xp67_ASAP7_75t_R)
      48.9  790.7 ^ rebuffer2537/Y (BUFx10_ASAP7_75t_R)
      40.0  830.7 ^ _065960_/Y (AND2x2_ASAP7_75t_R)
      30.4  861.1 ^ hold7500/Y (HB1xp67_ASAP7_75t_R)
       0.0  861.1 ^ u_actuator.sample_q[1][9]$_SDFF_PP0_/D (SDFHx4_ASAP7_75t_L)
    ...
       1.1  926.2 ^ u_actuator.sample_q[1][9]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_L)
     -25.0  901.2   clock uncertainty
       0.0  901.2   clock reconvergence pessimism
     -26.0  875.2   library setup time
    ...
      14.1   slack (MET)

The path carries three cells of the kit's hold kind (``HB1xp67``), 104.2 ps of it at SS. The port's own input buffer
``input2797`` is one of them, already in the placement stage's database. ``hold7058`` after the uplink decode's AND3
serves the hold of ``tx_uplink`` and ``tx_in_valid`` themselves, as *Layout of release 2.2*, section Spares as released,
gives it. ``hold7500`` comes from the route stage and stands after the AND2 that joins the uplink decode with the
sample's own data.

Transmit input class (case P4)
------------------------------

Case P4 of *hoylake_dpd design review* is about this class. The table gives sign-off's figures from ``sta.tsv`` of each
run under ``hoylake_dpd_1474`` (SS, func), and the script's worst end from ``scripts/failing_ends.tcl`` on the run's
final database with the SS parasitics of its sign-off run:

.. list-table::
   :header-rows: 1

   * - Figure at 1474.56 MHz
     - Release 2.1 (p18, s14)
     - Release 2.2 before the side-branch change (p21, s16)
     - Release 2.2 (p23, s18)
   * - worst ``tx_uplink`` end, sign-off
     - +40.3 ps, ``sample_i[1][4]``
     - +8.9 ps, ``sample_q[1][3]``
     - +14.6 ps, ``sample_q[1][9]``
   * - worst ``tx_uplink`` end, script
     - +40.4 ps
     - +9.3 ps
     - +14.1 ps
   * - ``tx_uplink`` ends below +60 ps, sign-off
     - 29
     - 33
     - 33
   * - ``u_actuator.sample_q[1][3]``, sign-off
     - +55.3 ps
     - +8.9 ps
     - +34.9 ps
   * - ``tx_uplink`` to ``u_sequencer.gate_en_act``, sign-off
     - +129.8 ps
     - +70.9 ps
     - +74.4 ps

At 1228.8 MHz the class's worst end kept +115.0, +83.6 and +89.3 ps in the three runs. The side-branch change of runs
p22 and p23 removed ``hold7289`` from the ``sample_q[1][3]`` branch, which gained 26.0 ps, and the class as a whole
gained 5.7 ps. It is still 25.7 ps short of release 2.1. Against release 2.1's worst path (``tx_uplink`` to
``sample_i[1][4]``, in a one-off session on run p18's database with run s14's parasitics) the script's path above loses
41.0 ps of arrival and gains 14.7 ps of required time:

.. list-table::
   :header-rows: 1

   * - Segment
     - Release 2.1 (ps)
     - Release 2.2 (ps)
   * - reference register, late arrival
     - 281.7
     - 285.9
   * - port buffer
     - 19.7 (``BUFx3``)
     - 37.8 (``HB1xp67``)
   * - port buffer to the AND2
     - 154.5
     - 155.8
   * - AND2 and the hold cell after it
     - 52.8 (``AND2x2`` in SLVT, ``HB1xp67``)
     - 70.4 (``AND2x2`` in RVT, ``HB1xp67``)
   * - capture clock less setup time and uncertainty
     - 860.5
     - 875.2

The port buffer and the threshold voltage of the AND2 account for 34.3 ps of the loss. Two of the three cells of the
hold kind on the path are not needed for hold in sign-off's parasitics. The port buffer gives 14.6 ps to the port's
worst hold path at FF, which keeps +26.8 ps in run s18 (``tx_uplink`` to ``u_sequencer.uplink_count[0]``), so the port
would keep more than the 10 ps margin with no delay in that buffer at all. The 33 ends of the class keep +31.6 to +40.7
ps of hold at FF in run s18, and ``hold7500``, whose only load is its end, gives 13.1 ps of that end's +39.8 ps. Its
end's short branch from ``tx_in_q[9]`` already carries three cells of the clock-tree stage's side-branch step ahead of
the AND2, as the fix of case P4 intends, but the route stage still put its cell after the gate, where it delays the late
path as well. Why the placement stage took an ``HB1xp67`` for the port buffer was not traced, and nothing was changed
for this record.

Setup ends by class at SS
-------------------------

``scripts/failing_ends.tcl`` on run p23's final database with the SS parasitics of run s18, in a session of the layout
tool with ``ODB_FILE=build/pnr/5_final.odb SDC_FILE=constraints/hoylake_dpd.func.sdc
SPEF_FILE=build/signoff/hoylake_dpd/parasitics/SS.spef ENDS_FILE=build/ends/ends_ss_1474.56.tsv THREADS=4``, then
``python3 scripts/end_classes.py build/ends/ends_ss_1474.56.tsv 60``. At 1474.56 MHz with ``END_THRESHOLD=60``:

.. code-block:: text

    failing ends: 169 ends below 60 ps in build/ends/ends_ss_1474.56.tsv
    class                            ends  worst ps  worst path (logic depth)
    transmit input port                33      14.1  tx_uplink -> u_actuator.sample_q[1][9]$_SDFF_PP0_/D (8)
    actuator multiply                  25      38.2  u_actuator.sample_q[7][4]$_DFF_P_/QN -> u_actuator.g_branch[4].u_cmul.u_imag_q_low.sum[7]$_DFF_P_/D (10)
    actuator sum                       59      21.8  u_actuator.g_branch[3].u_cmul.u_real_q_low.carry[17]$_DFF_P_/QN -> u_actuator.partial_0[3][17]$_DFF_P_/D (8)
    actuator round and saturate         1      52.3  u_actuator.carry_im[4]$_DFF_P_/QN -> u_actuator.rounded_im[21]$_DFF_P_/D (17)
    lane multiply                      30      20.5  u_adapt.g_lane[0].u_lane.op_b[13]$_DFF_P_/QN -> u_adapt.g_lane[0].u_lane.rr_high[19]$_DFF_P_/D (17)
    basis multiply                     14      25.1  u_adapt.u_basis.operand_b1[8]$_DFF_P_/QN -> u_adapt.u_basis.product1_middle[14]$_DFF_P_/D (15)
    solve multiply                      5      21.1  u_solve.u_mul.b_0[3]$_DFF_P_/QN -> u_solve.u_mul.piece_1[62]$_DFF_P_/D (16)
    solve other                         2      57.8  u_solve.result_value[23]$_DFFE_PP_/QN -> u_solve.table_data[20]$_SDFFE_PP0P_/D (16)
    total                             169

Release 2.2 was placed and its trees built anew, so the classes below the transmit input differ from release 2.1's (161
ends, the actuator's ``partial_0`` at +17.0 ps, no solve end below +60 ps). The actuator's first compression level now
keeps +21.8 ps, the lane multiply fell from +37.1 to +20.5 ps, and five ends of the solve unit's multiplier fall below
+60 ps, the worst at +21.1 ps. Run p21's database with run s16's parasitics gives the same classes and worst ends within
0.3 ps, except for the transmit input port, the round and saturate end (+55.0 ps) and one lane multiply end fewer, so
the side-branch change of run p23 moved little else.

At 1228.8 MHz with ``END_THRESHOLD=150``, ``SPEED_GRADE=1228.8`` and the ends file named for that grade:

.. code-block:: text

    failing ends: 35 ends below 150 ps in build/ends/ends_ss_1228.8.tsv
    class                            ends  worst ps  worst path (logic depth)
    transmit input port                35      88.8  tx_uplink -> u_actuator.sample_q[1][9]$_SDFF_PP0_/D (8)
    total                              35

The transmit outputs no longer fall below +150 ps in the script. Its worst, ``tx_out_q[11]``, keeps +151.7 ps at 1228.8
MHz and +84.0 ps at 1474.56 MHz, where sign-off gives +176.6 and +108.9 ps. The 24.9 ps between them is the output-delay
difference of the two timers that *Worst paths of release 2.1* traced.

Hold at FF
----------

``worst_ends min 5`` in the script, func mode:

.. code-block:: text

    slack ps  path group  launch      start -> end
         9.6  clk_core    clk_core    u_actuator.g_branch[1].u_cmul.u_real_i_low.sum[16]$_DFF_P_/QN -> u_actuator.g_branch[1].u_cmul.u_real_q_low.carry[16]$_DFF_P_/SI
         9.8  clk_core    clk_core    u_adapt.g_lane[0].u_lane.op_b[8]$_DFF_P_/QN -> u_adapt.g_lane[0].u_lane.op_a[29]$_DFF_P_/SI
         9.9  clk_core    clk_core    u_adapt.u_basis.operand_b0[3]$_DFF_P_/QN -> u_adapt.u_basis.operand_b0[4]$_DFF_P_/SI
        10.0  clk_core    clk_core    u_actuator.g_branch[3].u_cmul.u_real_i_low.carry[13]$_DFF_P_/QN -> u_actuator.sample_q[7][7]$_DFF_P_/SI
        10.1  clk_core    clk_core    u_actuator.g_branch[0].u_cmul.u_real_i_low.carry[11]$_DFF_P_/QN -> u_actuator.g_branch[0].u_cmul.u_real_i_low.sum[10]$_DFF_P_/SI

Shift mode lists the same five ends at the same slacks on ``clk_scan``, and both grades' runs printed the same lists.
Sign-off's ``sta.tsv`` under ``hoylake_dpd`` gives the same five ends at the same slacks in each mode. The worst ends
are scan hops in both modes, at the hold repair's 10 ps margin.

The ports now keep far more hold than in release 2.1, where observation and scan inputs set the block's figure (+3.5 ps
in shift). From ``report_checks -path_delay min -from [all_inputs] -format end`` and ``-to [all_outputs]`` in one-off
sessions at FF, 1474.56 MHz, with sign-off's figures from run s18's ``sta.tsv``:

.. list-table::
   :header-rows: 1

   * - Port and end
     - Script, func (ps)
     - Sign-off, func (ps)
     - Script, shift (ps)
     - Sign-off, shift (ps)
   * - ``scan_in[7]`` to ``u_core_regs.core_irq`` (SI), worst input
     - +24.5
     - +25.3
     - +25.9
     - +25.9
   * - ``tx_uplink`` to ``u_sequencer.uplink_count[0]``
     - +26.0
     - +26.8
     - +27.3
     - +27.3
   * - ``scan_in[0]`` to ``u_actuator.sample_i[1][15]`` (SI)
     - +33.3
     - +34.1
     - +34.7
     - +34.7
   * - ``obs_in_q1[0]`` to ``u_obs_fifo.obs_word[48]``
     - +36.2
     - +36.2
     - +31.5
     - +31.5
   * - ``tx_out_q[2]``, worst transmit output
     - +45.0
     - +60.4
     -
     - +59.8
   * - ``s_axi_bresp[1]``, worst fabric output
     - +50.8
     - +53.8
     - +27.6
     - +52.0

In shift mode the two timers agree on every input above, and in func mode the ``clk_core`` inputs read 0.8 ps lower in
the script, from the reference register again. The output differences, up to 15.4 ps in func mode and 24.4 ps in shift,
were seen in release 2.1 as well and were not traced.

The inputs gained because more delay now stands on them, as on ``scan_in[0]`` (``report_checks -path_delay min -from
[get_ports {scan_in[0]}] -to {u_actuator.sample_i[1][15]$_SDFF_PP0_/SI} -format full_clock -digits 1`` at FF on run
p18's and run p23's databases):

.. code-block:: text

    release 2.1 (p18)
       1.0  152.2 v scan_in[0] (in)
      20.2  172.3 v input2725/Y (BUFx2_ASAP7_75t_R)
      31.7  204.1 v hold5412/Y (HB2xp67_ASAP7_75t_R)
       8.6   slack (MET)

    release 2.2 (p23)
       1.1  153.3 v scan_in[0] (in)
      21.3  174.6 v input2748/Y (BUFx2_ASAP7_75t_R)
      41.7  216.3 v hold5577/Y (HB3xp67_ASAP7_75t_R)
      14.1  230.4 v hold7545/Y (HB1xp67_ASAP7_75t_R)
      33.3   slack (MET)

The clock-tree stage put an ``HB3xp67`` where release 2.1 had an ``HB2xp67``, and the route stage added an ``HB1xp67``.
The capture clock is 2.5 ps later than in release 2.1. The same route-stage repair put ``hold7500`` on the transmit
input path above, so the hold that the ports gained was paid for in part by the setup of ``tx_uplink``.

Gate enables
------------

Regional gates, ``report_checks -path_delay max -to u_cg_REGION.u_icg/ENA -format full_clock -digits 1`` at SS and the
same with ``-path_delay min`` at FF, func mode, in the script at each grade. Sign-off's ``sta.tsv`` gives the same
figures to 0.1 ps:

.. list-table::
   :header-rows: 1

   * - Gate
     - Setup at SS, 1228.8 MHz (ps)
     - Setup at SS, 1474.56 MHz (ps)
     - Hold at FF (ps)
   * - ``u_cg_act``
     - +441.1
     - +305.4
     - +139.8
   * - ``u_cg_cap``
     - +401.5
     - +265.8
     - +151.4
   * - ``u_cg_acc``
     - +454.0
     - +318.3
     - +131.6
   * - ``u_cg_slv``
     - +415.3
     - +279.6
     - +146.4

The enable flops are clocked at 287.4 to 287.6 ps at SS and the gates at 104.3 to 104.6 ps (147.3 to 147.5 ps and 75.1
to 75.6 ps at FF). The enable flops sit about 18 ps later than in release 2.1, and ``u_cg_cap`` binds because its flop
(``SDFHx1`` in RVT) and inverter take 179.7 ps.

The 133 leaf gates and the regional gates are timed by the project's clock report, which ran on the same database with
the route stage's parasitics (``build/pnr/5_final.spef``), each grade in a session of its own (``make clock-report-final
THREADS=4``):

.. code-block:: text

    worst enable setup at 1228.8 MHz  244.9 ps, u_adapt.u_basis.u_lags_gate.u_icg
    worst enable hold at 1228.8 MHz   55.9 ps, u_adapt.u_basis.u_config_gate.u_icg_clone_1
    worst enable setup at 1474.56 MHz  109.2 ps, u_adapt.u_basis.u_lags_gate.u_icg
    worst enable hold at 1474.56 MHz   55.9 ps, u_adapt.u_basis.u_config_gate.u_icg_clone_1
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
     - +395.5 / +259.8 (``u_cg_cap``)
     - +132.3 (``u_cg_acc``)
   * - memory
     - 18
     - +276.4 / +140.7 (``u_adapt.u_gram1`` read)
     - +68.6 (``u_gt3`` read)
   * - register bank
     - 115
     - +244.9 / +109.2 (``u_adapt.u_basis.u_lags_gate``)
     - +55.9 (``u_adapt.u_basis.u_config_gate``, clone 1)

A leaf gate's clock pin sits at 241.1 to 270.9 ps in that report.

The path from ``tx_uplink`` into the actuator's enable flop keeps +74.4 ps at 1474.56 MHz and +149.1 ps at 1228.8 MHz in
sign-off, against +129.8 ps at 1474.56 MHz in release 2.1. The one-off sessions (``report_checks -path_delay max -from
[get_ports tx_uplink] -to {u_sequencer.gate_en_act$_SDFF_PP1_/D}``) give 11.8 ps less at both grades, a difference that
was not traced. The path starts through the same port buffer:

.. code-block:: text

     309.0  594.9 v input external delay
       2.2  597.0 v tx_uplink (in)
      37.8  634.9 v input2797/Y (HB1xp67_ASAP7_75t_R)
      38.0  672.8 v _081977_/Y (AND2x2_ASAP7_75t_SL)
      61.2  734.1 v _081989_/Y (AO33x2_ASAP7_75t_SL)
      41.8  775.9 v _082625_/Y (AO32x1_ASAP7_75t_SL)
      30.6  806.5 ^ _082627_/Y (NAND2x2_ASAP7_75t_SL)
       5.0  811.5 ^ u_sequencer.gate_en_act$_SDFF_PP1_/D (SDFHx2_ASAP7_75t_L)
    ...
      62.6   slack (MET)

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
     - ``u_rst_core_sync.stage2`` to ``u_axi_regs.s_axi_bvalid`` (setup), ``u_core_regs.core_irq`` to
       ``u_axi_regs.irq`` (hold)
     - +259.1
     - +123.4
     - +31.3
   * - ``clk_fabric`` to ``clk_core``
     - ``u_axi_regs.req_wstrb[3]`` to ``u_core_regs.request_wstrb[3]`` (setup), ``req_wdata[2]`` to
       ``request_wdata[2]`` (hold)
     - +483.9
     - +348.2
     - +27.8
   * - ``clk_obs`` to ``clk_core``, under its one-period max delay
     - ``u_obs_fifo.g_entry[0].word[30]`` to ``u_obs_fifo.sample_q[14]``
     - +550.2
     - +414.5
     -

Core to fabric lost 72.1 ps against release 2.1's +195.5 ps at 1474.56 MHz. Its path ends in three ``HB1xp67`` (89.2 ps
at SS) behind the AO32 that also takes ``s_axi_bready``: ``hold5950`` from the clock-tree stage, and ``hold7848`` and
``hold8064`` from the layout's ECO stage (``flow/eco.tcl``), whose log gives 568 cells added for 28 shift-mode ends
under 5 ps of hold. They serve the hold of ``s_axi_bready`` into ``u_axi_regs.s_axi_bvalid``, which keeps +35.7 ps at FF
in func mode. Run p21 had three such cells on the same path and +122.4 ps. Fabric to core gained 47.1 ps.

Against release 2.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run s14 (release 2.1)
     - Run s18 (release 2.2)
   * - setup at SS, 1228.8 MHz (sign-off)
     - +115.0 ps
     - +89.3 ps
   * - setup at SS, 1474.56 MHz (sign-off)
     - +17.0 ps
     - +14.6 ps
   * - hold at FF, func and shift (sign-off)
     - +6.8 ps, +3.5 ps
     - +9.6 ps, +9.6 ps
   * - worst port hold at FF (sign-off)
     - +3.5 ps, ``obs_in_q1[0]``, shift
     - +25.3 ps, ``scan_in[7]``, func
   * - binding class at 1474.56 MHz (script)
     - actuator ``partial_0``, +17.0 ps
     - ``tx_uplink`` into the input register, +14.1 ps
   * - ends below +60 ps at 1474.56 MHz (script)
     - 161
     - 169
   * - worst regional gate enable at SS, 1474.56 MHz (script)
     - +288.3 ps
     - +265.8 ps
   * - worst leaf gate enable at SS, 1474.56 MHz (route parasitics)
     - +108.8 ps
     - +109.2 ps
   * - core to fabric at SS, 1474.56 MHz (script)
     - +195.5 ps
     - +123.4 ps

Release 2.2 loses setup at both grades on the transmit input, and gains hold in both modes on the input ports.

Failed and not checked
----------------------

Sign-off passed under ``hoylake_dpd`` and failed under ``hoylake_dpd_1474`` on one routing item, which could not run:

.. code-block:: text

    SIGNOFF PASS hoylake_dpd: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF FAIL hoylake_dpd_1474 (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, levels, faults, record
    ERROR routing      4 of 5 items passed, 533 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 48 STEP 2428 ;; see build/signoff/hoylake_dpd_1474/routing/tile17.log

The system log shows the session that checked that tile (6.3 GB) killed for want of memory at the same minute, while the
sign-off of ECO 2's layout ran its own routing check beside it. The item is the routed layout's rule check, which found
0 violations under ``hoylake_dpd`` on the same layout, and the other four routing items passed under both
configurations. Sign-off under ``hoylake_dpd_1474`` was not run again for this record, so release 2.2 is not signed off
at 1474.56 MHz by run s18. Every timing, electrical, power and IR check passed under both configurations, and so did the
project's own scripts (``make signoff-scripts``).

Capture mode was not timed. The script's output hold figures differ from sign-off's as in release 2.1 and were not
traced. The leaf gate enables were timed with the route stage's parasitics only, not with sign-off's. The one-off
sessions on runs p18 and p21 read their final databases with the parasitics of runs s14 and s16. The two cells of the
hold kind on the ``tx_uplink`` path that sign-off's figures show to be surplus were left as they are.
