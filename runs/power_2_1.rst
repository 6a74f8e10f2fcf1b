Power recovery of release 2.1
=============================

Baseline: release 2.0 (run s13)
-------------------------------

Release 2.0's one layout was taken as the baseline, with the workload power at TT from run s13's sign-off under both
configurations. Run s13 built release 2.0 again from a clean clone. Its routed DEF, activity and per-instance power
tables equal those of run s12 byte for byte, and the script printed the same tables from both runs. The tables below
were printed by ``scripts/power_table.py`` from run s13's sign-off folders and routed DEF, as ``make power-table``
runs it. The script groups sign-off's per-instance table as sign-off does, with clock buffers and gates in the clock
network and every flop, clock pin included, in the registers. The fixed macro power (3 mW for each gain table and
Gram bank, 1.5 mW for each other memory at 1228.8 MHz, and 3.6 and 1.8 mW at 1474.56 MHz) appears in no sign-off
table. It is taken from the configuration's ``power.macro_mw``, and the groups then add up to sign-off's
``power_mw``. Every memory figure is an estimate, because the memories have typical views only. These charge
1.345 pJ on every edge of a clock pin, whether or not the port is enabled, and nothing for an access. Enable high is the
static probability of the net at the port's enable over the run, and clock running is the toggle rate of the net at
the clock pin against ``clk_core``'s.

At 1228.8 MHz:

.. code-block:: text

   python3 scripts/power_table.py build/signoff/hoylake_dpd build/pnr/5_final.def --config signoff/hoylake_dpd.toml

Power by group

============================================  =====
Group                                         mW
============================================  =====
memories, fixed macro power (7 x 3, 4 x 1.5)  27.00
memories, views                               41.88
views, clock pins                             40.36
views, other pins                              0.03
views, output switching                        0.07
views, leakage                                 1.42
clock network                                  5.07
registers                                     13.00
registers, actuator                            6.21
registers, feed                                2.30
registers, lanes                               1.26
registers, basis generator                     1.11
registers, observation FIFO                    0.67
registers, other                               1.45
combinational cells                           10.21
fill and tap                                   0.00
total                                         97.15
sign-off's power_mw                           97.15
============================================  =====

Memory clock pins

=========================  ====  =======================  ==============  =================  ======  ===============  ===========  =====
Instance                   Pin   Net                      Regional gate   Clock running (%)  Enable  Enable high (%)  pJ per edge  mW
=========================  ====  =======================  ==============  =================  ======  ===============  ===========  =====
u_adapt.u_basis0.u_macro   clk   clknet_leaf_52__010156_  u_cg_acc.u_icg               86.4  ce_in               1.5        1.345  2.856
u_adapt.u_basis1.u_macro   clk   clknet_leaf_71__010156_  u_cg_acc.u_icg               86.4  ce_in               1.5        1.345  2.856
u_adapt.u_cap_obs.u_macro  clk   clknet_leaf_16__010155_  u_cg_cap.u_icg               82.2  ce_in               1.4        1.345  2.716
u_adapt.u_cap_tx.u_macro   clk   clknet_leaf_2__010155_   u_cg_cap.u_icg               82.2  ce_in               1.4        1.345  2.716
u_adapt.u_gram0.u_macro    rclk  clknet_leaf_59__010156_  u_cg_acc.u_icg               86.4  ren_in             20.3        1.345  2.856
u_adapt.u_gram0.u_macro    wclk  clknet_leaf_58__010156_  u_cg_acc.u_icg               86.4  wen_in             19.9        1.345  2.856
u_adapt.u_gram1.u_macro    rclk  clknet_leaf_65__010156_  u_cg_acc.u_icg               86.4  ren_in             20.3        1.345  2.856
u_adapt.u_gram1.u_macro    wclk  clknet_leaf_63__010156_  u_cg_acc.u_icg               86.4  wen_in             19.9        1.345  2.856
u_gt0.u_macro              rclk  clknet_leaf_5__010157_   u_cg_act.u_icg              100.0  ren_in             89.7        1.345  3.305
u_gt0.u_macro              wclk  clknet_leaf_0__010158_   u_cg_slv.u_icg                7.7  wen_in              0.1        1.345  0.253
u_gt1.u_macro              rclk  clknet_leaf_8__010157_   u_cg_act.u_icg              100.0  ren_in             89.7        1.345  3.305
u_gt1.u_macro              wclk  clknet_leaf_1__010158_   u_cg_slv.u_icg                7.7  wen_in              0.1        1.345  0.253
u_gt2.u_macro              rclk  clknet_leaf_10__010157_  u_cg_act.u_icg              100.0  ren_in             89.7        1.345  3.305
u_gt2.u_macro              wclk  clknet_leaf_2__010158_   u_cg_slv.u_icg                7.7  wen_in              0.1        1.345  0.253
u_gt3.u_macro              rclk  clknet_leaf_13__010157_  u_cg_act.u_icg              100.0  ren_in             89.7        1.345  3.305
u_gt3.u_macro              wclk  clknet_leaf_3__010158_   u_cg_slv.u_icg                7.7  wen_in              0.1        1.345  0.253
u_gt4.u_macro              rclk  clknet_leaf_15__010157_  u_cg_act.u_icg              100.0  ren_in             89.7        1.345  3.305
u_gt4.u_macro              wclk  clknet_leaf_4__010158_   u_cg_slv.u_icg                7.7  wen_in              0.1        1.345  0.253
=========================  ====  =======================  ==============  =================  ======  ===============  ===========  =====

At 1474.56 MHz:

.. code-block:: text

   python3 scripts/power_table.py build/signoff/hoylake_dpd_1474 build/pnr/5_final.def --config signoff/hoylake_dpd_1474.toml

Power by group

==============================================  ======
Group                                           mW
==============================================  ======
memories, fixed macro power (7 x 3.6, 4 x 1.8)   32.40
memories, views                                  49.97
views, clock pins                                48.44
views, other pins                                 0.03
views, output switching                           0.08
views, leakage                                    1.42
clock network                                     6.09
registers                                        15.59
registers, actuator                               7.45
registers, feed                                   2.76
registers, lanes                                  1.51
registers, basis generator                        1.33
registers, observation FIFO                       0.80
registers, other                                  1.74
combinational cells                              12.24
fill and tap                                      0.00
total                                           116.28
sign-off's power_mw                             116.28
==============================================  ======

Memory clock pins

=========================  ====  =======================  ==============  =================  ======  ===============  ===========  =====
Instance                   Pin   Net                      Regional gate   Clock running (%)  Enable  Enable high (%)  pJ per edge  mW
=========================  ====  =======================  ==============  =================  ======  ===============  ===========  =====
u_adapt.u_basis0.u_macro   clk   clknet_leaf_52__010156_  u_cg_acc.u_icg               86.4  ce_in               1.5        1.345  3.428
u_adapt.u_basis1.u_macro   clk   clknet_leaf_71__010156_  u_cg_acc.u_icg               86.4  ce_in               1.5        1.345  3.428
u_adapt.u_cap_obs.u_macro  clk   clknet_leaf_16__010155_  u_cg_cap.u_icg               82.2  ce_in               1.4        1.345  3.260
u_adapt.u_cap_tx.u_macro   clk   clknet_leaf_2__010155_   u_cg_cap.u_icg               82.2  ce_in               1.4        1.345  3.260
u_adapt.u_gram0.u_macro    rclk  clknet_leaf_59__010156_  u_cg_acc.u_icg               86.4  ren_in             20.3        1.345  3.428
u_adapt.u_gram0.u_macro    wclk  clknet_leaf_58__010156_  u_cg_acc.u_icg               86.4  wen_in             19.9        1.345  3.428
u_adapt.u_gram1.u_macro    rclk  clknet_leaf_65__010156_  u_cg_acc.u_icg               86.4  ren_in             20.3        1.345  3.428
u_adapt.u_gram1.u_macro    wclk  clknet_leaf_63__010156_  u_cg_acc.u_icg               86.4  wen_in             19.9        1.345  3.428
u_gt0.u_macro              rclk  clknet_leaf_5__010157_   u_cg_act.u_icg              100.0  ren_in             89.7        1.345  3.967
u_gt0.u_macro              wclk  clknet_leaf_0__010158_   u_cg_slv.u_icg                7.7  wen_in              0.1        1.345  0.304
u_gt1.u_macro              rclk  clknet_leaf_8__010157_   u_cg_act.u_icg              100.0  ren_in             89.7        1.345  3.967
u_gt1.u_macro              wclk  clknet_leaf_1__010158_   u_cg_slv.u_icg                7.7  wen_in              0.1        1.345  0.304
u_gt2.u_macro              rclk  clknet_leaf_10__010157_  u_cg_act.u_icg              100.0  ren_in             89.7        1.345  3.967
u_gt2.u_macro              wclk  clknet_leaf_2__010158_   u_cg_slv.u_icg                7.7  wen_in              0.1        1.345  0.304
u_gt3.u_macro              rclk  clknet_leaf_13__010157_  u_cg_act.u_icg              100.0  ren_in             89.7        1.345  3.967
u_gt3.u_macro              wclk  clknet_leaf_3__010158_   u_cg_slv.u_icg                7.7  wen_in              0.1        1.345  0.304
u_gt4.u_macro              rclk  clknet_leaf_15__010157_  u_cg_act.u_icg              100.0  ren_in             89.7        1.345  3.967
u_gt4.u_macro              wclk  clknet_leaf_4__010158_   u_cg_slv.u_icg                7.7  wen_in              0.1        1.345  0.304
=========================  ====  =======================  ==============  =================  ======  ===============  ===========  =====

