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

=========================  ====  =======================  ==================  =================  ======  ===============  ===========  =====
Instance                   Pin   Net                      Nearest clock gate  Clock running (%)  Enable  Enable high (%)  pJ per edge  mW
=========================  ====  =======================  ==================  =================  ======  ===============  ===========  =====
u_adapt.u_basis0.u_macro   clk   clknet_leaf_52__010156_  u_cg_acc.u_icg                   86.4  ce_in               1.5        1.345  2.856
u_adapt.u_basis1.u_macro   clk   clknet_leaf_71__010156_  u_cg_acc.u_icg                   86.4  ce_in               1.5        1.345  2.856
u_adapt.u_cap_obs.u_macro  clk   clknet_leaf_16__010155_  u_cg_cap.u_icg                   82.2  ce_in               1.4        1.345  2.716
u_adapt.u_cap_tx.u_macro   clk   clknet_leaf_2__010155_   u_cg_cap.u_icg                   82.2  ce_in               1.4        1.345  2.716
u_adapt.u_gram0.u_macro    rclk  clknet_leaf_59__010156_  u_cg_acc.u_icg                   86.4  ren_in             20.3        1.345  2.856
u_adapt.u_gram0.u_macro    wclk  clknet_leaf_58__010156_  u_cg_acc.u_icg                   86.4  wen_in             19.9        1.345  2.856
u_adapt.u_gram1.u_macro    rclk  clknet_leaf_65__010156_  u_cg_acc.u_icg                   86.4  ren_in             20.3        1.345  2.856
u_adapt.u_gram1.u_macro    wclk  clknet_leaf_63__010156_  u_cg_acc.u_icg                   86.4  wen_in             19.9        1.345  2.856
u_gt0.u_macro              rclk  clknet_leaf_5__010157_   u_cg_act.u_icg                  100.0  ren_in             89.7        1.345  3.305
u_gt0.u_macro              wclk  clknet_leaf_0__010158_   u_cg_slv.u_icg                    7.7  wen_in              0.1        1.345  0.253
u_gt1.u_macro              rclk  clknet_leaf_8__010157_   u_cg_act.u_icg                  100.0  ren_in             89.7        1.345  3.305
u_gt1.u_macro              wclk  clknet_leaf_1__010158_   u_cg_slv.u_icg                    7.7  wen_in              0.1        1.345  0.253
u_gt2.u_macro              rclk  clknet_leaf_10__010157_  u_cg_act.u_icg                  100.0  ren_in             89.7        1.345  3.305
u_gt2.u_macro              wclk  clknet_leaf_2__010158_   u_cg_slv.u_icg                    7.7  wen_in              0.1        1.345  0.253
u_gt3.u_macro              rclk  clknet_leaf_13__010157_  u_cg_act.u_icg                  100.0  ren_in             89.7        1.345  3.305
u_gt3.u_macro              wclk  clknet_leaf_3__010158_   u_cg_slv.u_icg                    7.7  wen_in              0.1        1.345  0.253
u_gt4.u_macro              rclk  clknet_leaf_15__010157_  u_cg_act.u_icg                  100.0  ren_in             89.7        1.345  3.305
u_gt4.u_macro              wclk  clknet_leaf_4__010158_   u_cg_slv.u_icg                    7.7  wen_in              0.1        1.345  0.253
=========================  ====  =======================  ==================  =================  ======  ===============  ===========  =====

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

=========================  ====  =======================  ==================  =================  ======  ===============  ===========  =====
Instance                   Pin   Net                      Nearest clock gate  Clock running (%)  Enable  Enable high (%)  pJ per edge  mW
=========================  ====  =======================  ==================  =================  ======  ===============  ===========  =====
u_adapt.u_basis0.u_macro   clk   clknet_leaf_52__010156_  u_cg_acc.u_icg                   86.4  ce_in               1.5        1.345  3.428
u_adapt.u_basis1.u_macro   clk   clknet_leaf_71__010156_  u_cg_acc.u_icg                   86.4  ce_in               1.5        1.345  3.428
u_adapt.u_cap_obs.u_macro  clk   clknet_leaf_16__010155_  u_cg_cap.u_icg                   82.2  ce_in               1.4        1.345  3.260
u_adapt.u_cap_tx.u_macro   clk   clknet_leaf_2__010155_   u_cg_cap.u_icg                   82.2  ce_in               1.4        1.345  3.260
u_adapt.u_gram0.u_macro    rclk  clknet_leaf_59__010156_  u_cg_acc.u_icg                   86.4  ren_in             20.3        1.345  3.428
u_adapt.u_gram0.u_macro    wclk  clknet_leaf_58__010156_  u_cg_acc.u_icg                   86.4  wen_in             19.9        1.345  3.428
u_adapt.u_gram1.u_macro    rclk  clknet_leaf_65__010156_  u_cg_acc.u_icg                   86.4  ren_in             20.3        1.345  3.428
u_adapt.u_gram1.u_macro    wclk  clknet_leaf_63__010156_  u_cg_acc.u_icg                   86.4  wen_in             19.9        1.345  3.428
u_gt0.u_macro              rclk  clknet_leaf_5__010157_   u_cg_act.u_icg                  100.0  ren_in             89.7        1.345  3.967
u_gt0.u_macro              wclk  clknet_leaf_0__010158_   u_cg_slv.u_icg                    7.7  wen_in              0.1        1.345  0.304
u_gt1.u_macro              rclk  clknet_leaf_8__010157_   u_cg_act.u_icg                  100.0  ren_in             89.7        1.345  3.967
u_gt1.u_macro              wclk  clknet_leaf_1__010158_   u_cg_slv.u_icg                    7.7  wen_in              0.1        1.345  0.304
u_gt2.u_macro              rclk  clknet_leaf_10__010157_  u_cg_act.u_icg                  100.0  ren_in             89.7        1.345  3.967
u_gt2.u_macro              wclk  clknet_leaf_2__010158_   u_cg_slv.u_icg                    7.7  wen_in              0.1        1.345  0.304
u_gt3.u_macro              rclk  clknet_leaf_13__010157_  u_cg_act.u_icg                  100.0  ren_in             89.7        1.345  3.967
u_gt3.u_macro              wclk  clknet_leaf_3__010158_   u_cg_slv.u_icg                    7.7  wen_in              0.1        1.345  0.304
u_gt4.u_macro              rclk  clknet_leaf_15__010157_  u_cg_act.u_icg                  100.0  ren_in             89.7        1.345  3.967
u_gt4.u_macro              wclk  clknet_leaf_4__010158_   u_cg_slv.u_icg                    7.7  wen_in              0.1        1.345  0.304
=========================  ====  =======================  ==================  =================  ======  ===============  ===========  =====

Release 2.1 (run s14)
---------------------

Run s14 signed off release 2.1's layout (run p18) under both configurations, and ``make power-table`` printed the
tables below from its sign-off folders and routed DEF. Each memory clock pin now hangs on its own leaf gate, which the
script names as the nearest clock gate, and runs only where its port's enable was sampled high: clock running equals
enable high for every pin.

At 1228.8 MHz:

.. code-block:: text

   python3 scripts/power_table.py build/signoff/hoylake_dpd build/pnr/5_final.def --config signoff/hoylake_dpd.toml

Power by group

============================================  =====
Group                                         mW
============================================  =====
memories, fixed macro power (7 x 3, 4 x 1.5)  27.00
memories, views                               19.20
views, clock pins                             17.68
views, other pins                              0.03
views, output switching                        0.07
views, leakage                                 1.42
clock network                                  4.31
registers                                      9.34
registers, actuator                            5.74
registers, feed                                0.24
registers, lanes                               1.27
registers, basis generator                     0.53
registers, observation FIFO                    0.42
registers, other                               1.14
combinational cells                            9.37
fill and tap                                   0.00
total                                         69.22
sign-off's power_mw                           69.22
============================================  =====

Memory clock pins

=========================  ====  ========  ==================================  =================  ======  ===============  ===========  =====
Instance                   Pin   Net       Regional gate                       Clock running (%)  Enable  Enable high (%)  pJ per edge  mW
=========================  ====  ========  ==================================  =================  ======  ===============  ===========  =====
u_adapt.u_basis0.u_macro   clk   _010200_  u_adapt.u_basis0.u_clk_gate.u_icg                 1.5  ce_in               1.5        1.345  0.051
u_adapt.u_basis1.u_macro   clk   _010201_  u_adapt.u_basis1.u_clk_gate.u_icg                 1.5  ce_in               1.5        1.345  0.050
u_adapt.u_cap_obs.u_macro  clk   _010159_  u_adapt.u_cap_obs.u_clk_gate.u_icg                1.4  ce_in               1.4        1.345  0.045
u_adapt.u_cap_tx.u_macro   clk   _010158_  u_adapt.u_cap_tx.u_clk_gate.u_icg                 1.4  ce_in               1.4        1.345  0.045
u_adapt.u_gram0.u_macro    rclk  _010191_  u_adapt.u_gram0.u_rclk_gate.u_icg                20.3  ren_in             20.3        1.345  0.672
u_adapt.u_gram0.u_macro    wclk  _010190_  u_adapt.u_gram0.u_wclk_gate.u_icg                19.9  wen_in             19.9        1.345  0.659
u_adapt.u_gram1.u_macro    rclk  _010189_  u_adapt.u_gram1.u_rclk_gate.u_icg                20.3  ren_in             20.3        1.345  0.671
u_adapt.u_gram1.u_macro    wclk  _010188_  u_adapt.u_gram1.u_wclk_gate.u_icg                19.9  wen_in             19.9        1.345  0.658
u_gt0.u_macro              rclk  _010185_  u_gt0.u_rclk_gate.u_icg                          89.7  ren_in             89.7        1.345  2.963
u_gt0.u_macro              wclk  _010184_  u_gt0.u_wclk_gate.u_icg                           0.1  wen_in              0.1        1.345  0.003
u_gt1.u_macro              rclk  _010183_  u_gt1.u_rclk_gate.u_icg                          89.7  ren_in             89.7        1.345  2.963
u_gt1.u_macro              wclk  _010182_  u_gt1.u_wclk_gate.u_icg                           0.1  wen_in              0.1        1.345  0.003
u_gt2.u_macro              rclk  _010181_  u_gt2.u_rclk_gate.u_icg                          89.7  ren_in             89.7        1.345  2.963
u_gt2.u_macro              wclk  _010180_  u_gt2.u_wclk_gate.u_icg                           0.1  wen_in              0.1        1.345  0.003
u_gt3.u_macro              rclk  _010179_  u_gt3.u_rclk_gate.u_icg                          89.7  ren_in             89.7        1.345  2.963
u_gt3.u_macro              wclk  _010178_  u_gt3.u_wclk_gate.u_icg                           0.1  wen_in              0.1        1.345  0.003
u_gt4.u_macro              rclk  _010177_  u_gt4.u_rclk_gate.u_icg                          89.7  ren_in             89.7        1.345  2.963
u_gt4.u_macro              wclk  _010176_  u_gt4.u_wclk_gate.u_icg                           0.1  wen_in              0.1        1.345  0.003
=========================  ====  ========  ==================================  =================  ======  ===============  ===========  =====

At 1474.56 MHz:

.. code-block:: text

   python3 scripts/power_table.py build/signoff/hoylake_dpd_1474 build/pnr/5_final.def --config signoff/hoylake_dpd_1474.toml

Power by group

==============================================  =====
Group                                           mW
==============================================  =====
memories, fixed macro power (7 x 3.6, 4 x 1.8)  32.40
memories, views                                 22.76
views, clock pins                               21.22
views, other pins                                0.03
views, output switching                          0.09
views, leakage                                   1.42
clock network                                    5.16
registers                                       11.21
registers, actuator                              6.89
registers, feed                                  0.29
registers, lanes                                 1.52
registers, basis generator                       0.63
registers, observation FIFO                      0.51
registers, other                                 1.37
combinational cells                             11.24
fill and tap                                     0.00
total                                           82.77
sign-off's power_mw                             82.77
==============================================  =====

Memory clock pins

=========================  ====  ========  ==================================  =================  ======  ===============  ===========  =====
Instance                   Pin   Net       Nearest clock gate                  Clock running (%)  Enable  Enable high (%)  pJ per edge  mW
=========================  ====  ========  ==================================  =================  ======  ===============  ===========  =====
u_adapt.u_basis0.u_macro   clk   _010200_  u_adapt.u_basis0.u_clk_gate.u_icg                 1.5  ce_in               1.5        1.345  0.061
u_adapt.u_basis1.u_macro   clk   _010201_  u_adapt.u_basis1.u_clk_gate.u_icg                 1.5  ce_in               1.5        1.345  0.060
u_adapt.u_cap_obs.u_macro  clk   _010159_  u_adapt.u_cap_obs.u_clk_gate.u_icg                1.4  ce_in               1.4        1.345  0.054
u_adapt.u_cap_tx.u_macro   clk   _010158_  u_adapt.u_cap_tx.u_clk_gate.u_icg                 1.4  ce_in               1.4        1.345  0.054
u_adapt.u_gram0.u_macro    rclk  _010191_  u_adapt.u_gram0.u_rclk_gate.u_icg                20.3  ren_in             20.3        1.345  0.806
u_adapt.u_gram0.u_macro    wclk  _010190_  u_adapt.u_gram0.u_wclk_gate.u_icg                19.9  wen_in             19.9        1.345  0.790
u_adapt.u_gram1.u_macro    rclk  _010189_  u_adapt.u_gram1.u_rclk_gate.u_icg                20.3  ren_in             20.3        1.345  0.805
u_adapt.u_gram1.u_macro    wclk  _010188_  u_adapt.u_gram1.u_wclk_gate.u_icg                19.9  wen_in             19.9        1.345  0.790
u_gt0.u_macro              rclk  _010185_  u_gt0.u_rclk_gate.u_icg                          89.7  ren_in             89.7        1.345  3.557
u_gt0.u_macro              wclk  _010184_  u_gt0.u_wclk_gate.u_icg                           0.1  wen_in              0.1        1.345  0.004
u_gt1.u_macro              rclk  _010183_  u_gt1.u_rclk_gate.u_icg                          89.7  ren_in             89.7        1.345  3.556
u_gt1.u_macro              wclk  _010182_  u_gt1.u_wclk_gate.u_icg                           0.1  wen_in              0.1        1.345  0.004
u_gt2.u_macro              rclk  _010181_  u_gt2.u_rclk_gate.u_icg                          89.7  ren_in             89.7        1.345  3.556
u_gt2.u_macro              wclk  _010180_  u_gt2.u_wclk_gate.u_icg                           0.1  wen_in              0.1        1.345  0.004
u_gt3.u_macro              rclk  _010179_  u_gt3.u_rclk_gate.u_icg                          89.7  ren_in             89.7        1.345  3.556
u_gt3.u_macro              wclk  _010178_  u_gt3.u_wclk_gate.u_icg                           0.1  wen_in              0.1        1.345  0.004
u_gt4.u_macro              rclk  _010177_  u_gt4.u_rclk_gate.u_icg                          89.7  ren_in             89.7        1.345  3.556
u_gt4.u_macro              wclk  _010176_  u_gt4.u_wclk_gate.u_icg                           0.1  wen_in              0.1        1.345  0.004
=========================  ====  ========  ==================================  =================  ======  ===============  ===========  =====

Saving
------

By group, release 2.1 against release 2.0, from the tables above (runs s13 and s14):

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - 2.0, 1228.8 MHz
     - 2.1, 1228.8 MHz
     - change
     - 2.0, 1474.56 MHz
     - 2.1, 1474.56 MHz
     - change
   * - memories, fixed figure
     - 27.00
     - 27.00
     - 0.00
     - 32.40
     - 32.40
     - 0.00
   * - memories, views (estimate)
     - 41.88
     - 19.20
     - -22.68
     - 49.97
     - 22.76
     - -27.21
   * - clock network
     - 5.07
     - 4.31
     - -0.76
     - 6.09
     - 5.16
     - -0.93
   * - registers
     - 13.00
     - 9.34
     - -3.66
     - 15.59
     - 11.21
     - -4.38
   * - combinational cells
     - 10.21
     - 9.37
     - -0.84
     - 12.24
     - 11.24
     - -1.00
   * - total
     - 97.15
     - 69.22
     - -27.93 (-28.7%)
     - 116.28
     - 82.77
     - -33.51 (-28.8%)

By measure. The gates' own power was summed from sign-off's per-instance tables of run s14 (the 18 memory gates and
the 115 bank gates and clones, every cell whose name starts with ``ICG`` but the four regional gates):

.. list-table::
   :header-rows: 1

   * - Measure (mW)
     - 1228.8 MHz
     - 1474.56 MHz
   * - memory clock gates: memory clock pins
     - -22.68
     - -27.22
   * - memory clock gates: the 18 gates' own power
     - +0.14
     - +0.17
   * - register-bank gates: registers
     - -3.66
     - -4.38
   * - register-bank gates: the 115 gates' own power
     - +0.19
     - +0.23
   * - clock tree buffers (regional gates' own power aside)
     - -1.09
     - -1.33
   * - combinational cells
     - -0.84
     - -1.00
   * - partial-sum registers
     - 0
     - 0

The memory clock gates save 22.5 mW at 1228.8 MHz and 27.1 mW at 1474.56 MHz net of their own power, against the
plan's estimate of about 22.6 and 27 mW. The figure is an estimate on the memories' typical views, which charge every
clock edge whether or not the port is enabled and nothing for an access: a memory that gates its own clock on its
enable would save less in silicon than this. The register-bank gates save 3.5 mW and 4.2 mW net in the registers.
Most of the clock tree's saving also comes from them, because 3,388 registers now hang on their gates instead of on
the leaf trees' buffers. The combinational cells' change includes the banks' hold multiplexers, which the gates
removed, and a different synthesis result of the rest; the tables do not separate the two. The partial-sum registers
were renumbered, not removed (review case P6), and change nothing.

Both targets are met: 69.2 mW against at most 80.0 mW at 1228.8 MHz, and 82.8 mW against at most 96.0 mW at
1474.56 MHz (sign-off's goal check, run s14).
