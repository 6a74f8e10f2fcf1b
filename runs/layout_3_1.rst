Compact outline of release 3.1 (runs p33, s33 and s34)
======================================================

Release 3.1 lays release 3.0's synthesized netlist (42,138 cells and 11 macros, 8,941 registers) out on the compact
outline of 384 rows, 207.36 x 103.68 um of core in a die of 211.68 x 108.00 um. The floorplan is the one derived in
*hoylake_dpd specification* (section Compact derivative for the eight-chain front end (release 3.1)), with its
figures in ``flow/compact.tcl``. Every stage ran at 8 threads with the constraints of the 1474.56 MHz grade, and the
main outline's stages are unchanged. Slack comes from the flow's extraction, at SS at 1474.56 MHz, unless sign-off is
named.

Trial placement (run p33)
-------------------------

The first placement of the derived floorplan was judged before routing by its layout picture, drawn from the placed
DEF, and by its worst paths. Its congestion map below was drawn from the same placed DEF only after routing, when
``make congestion-picture`` was added, so the global route's figures further down stood in for it at that point. The
map is the viewer's estimate of wire demand from the placed pins (``make OUTLINE=compact congestion-picture``). The
logic bands read mostly 20% to 60% on its scale, and the most congested area is the accumulate channel between the
Gram banks and up to the root. ``make congestion-picture`` on run p32's placement shows the same congested area, in a
channel 4 um wider.

.. image:: congestion_3_1.png
   :alt: estimated congestion of the compact outline's placement, run p33

The placement's picture, like the final one in ``handoff/compact/layout.png``, shows the east part of the transmit band
filling the rows over ``u_basis1`` and over the capture RAMs, the solve unit filling the west band and the strip under
``u_basis0``, and no band empty. Each band's free rows and placed logic stand in the plan's band table. Placement gave
69.4% utilization (49,893 instances, 7,042.2 um\ :sup:`2` of cells and taps), inside the floorplan check's bounds of
64.5% to 72%. With ideal clocks two ends failed, the worst on the core reset's fan-out before the tree:

.. code-block:: text

   Startpoint: u_rst_core_sync.stage2$_DFF_P_
   Endpoint: u_sequencer.gate_en_act$_SDFF_PP1_
     10  21.57  133.55  106.86  248.27 ^ rebuffer1960/Y (INVx3_ASAP7_75t_R)
      1   5.20  182.13  147.72  395.99 v rebuffer3017/Y (INVxp33_ASAP7_75t_R)
                                -28.89   slack (VIOLATED)
   Startpoint: u_solve.u_add.sum_2[17]$_DFF_P_
   Endpoint: u_solve.u_add.y[28]$_DFF_P_
                                 -0.19   slack (VIOLATED)

Run p32 on the main outline had one failing end at -20.8 ps (a lane product) at the same stage. The weak inverter on
the core reset's fan-out is the kind of cell that the clock-tree stage's repair resizes, and the solve end missed by
0.2 ps, so the placement went on to the tree. The clock-tree stage then met setup with +10.2 ps and hold with +10.0
ps at FF (run p32: +11.9 and +10.0 ps), and found 79 late-path nets to keep from hold repair (113 in run p32).

Routing (run p33)
-----------------

Global routing gave no overflow, before and after the repair at the route stage. Usage per layer, with the router's
tightest gcell area:

.. list-table::
   :header-rows: 1

   * - Layer
     - Run p32, main outline
     - Run p33, compact outline
   * - M2, M3, M4
     - 13.9%, 17.4%, 22.6%
     - 18.5%, 21.6%, 28.1%
   * - M5, M6, M7
     - 8.4%, 20.0%, 8.3%
     - 10.3%, 25.6%, 10.6%
   * - tightest area
     - 120% over the south end of ``u_gram0``, with 1.0% of the die above 100%
     - 119% over the south end of ``u_gram0``, with 3.3% of the die above 100%
   * - wirelength, global / detailed
     - 412,056 / 322,616 um
     - 410,516 / 319,419 um

Detailed routing left no violation. The route ECO stage found no end under its 5 ps hold margin in either mode and
wrote the routed database unchanged:

.. code-block:: text

   eco: setup WNS at ss, func (ps)               25.7       25.7
   eco: hold WNS at ff, func (ps)                 8.6        8.6
   eco: hold WNS at ff, shift (ps)                7.4        7.4
   eco: 0 cells added, 0 resized, 0 removed, 0 nets rerouted, 0 router violations, 0 overflowing gcell edges

The clock report on the final database reaches every regional gate at 120.5 to 121.2 ps and gives a core skew of 47.2 ps
against 23.0 ps in run p32 (*Clock trunk*, section Compact outline (release 3.1)). The region balancing left the capture
region 16.1 ps after its aim and the always-on region 12.0 ps before it, and the accumulate region's earliest sinks lie
at 258.5 ps. The skew is within the specification's 80 ps, and no further attempt was made on it. The hold repair put
2,866 cells in the compact layout against 2,467 in run p32. The wider skew may explain part of that, but the cells were
not traced end by end.

First sign-off of the compact outline (run s33)
-----------------------------------------------

``signoff run signoff/hoylake_dpd_compact_1474.toml`` on run p33's layout passed every check but the record, which had
no row for the new configuration yet (26 minutes, beside other work):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 442 s
   PASS  ir           2 of 2 items passed, 1570 s
           note: static, with ideal supplies: VDD over its 20 pin shapes on M7; VSS over its 20 pin shapes on M7
   PASS  goals        6 of 6 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hoylake_dpd_compact_1474: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - Figure at 1474.56 MHz
     - Run s31, main outline
     - Run s33, compact outline
   * - setup at SS, hold at FF
     - +27.2 ps, +6.8 ps
     - +28.0 ps, +8.3 ps
   * - cell area, utilization
     - 7,288.4 um2, 58.9%
     - 7,243.1 um2, 70.9%
   * - wirelength
     - 322,616 um
     - 319,420 um
   * - static IR drop, VDD and VSS
     - 0.95%, 0.94%
     - 1.12%, 1.10%, at ``u_adapt.u_gram0.u_macro``
   * - workload power at TT
     - 82.8 mW
     - 82.2 mW

Routing and the flow's timing were met by the first trial inside the fixed outline, and sign-off at 1474.56 MHz
passed every check but the record.

Sign-off of all four configurations (run s34)
---------------------------------------------

Run s34 ran ``make signoff SIGNOFF_ARGS=--record THREADS=8``, which found both layouts built and ran the four
configurations one after another, then the project's own scripts on each layout. It took 128 minutes, with CI and
other runs beside it for part of the time:

.. code-block:: text

   SIGNOFF PASS hoylake_dpd: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS hoylake_dpd_1474: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS hoylake_dpd_compact: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS hoylake_dpd_compact_1474: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SCAN TABLE PASS: handoff/compact/hoylake_dpd.scan.csv matches the netlist, 16 chains

The clock report, the scan shift simulation, the scan table check, the four-state simulation and the floorplan check
passed on both layouts. The main outline's recorded figures did not change, and its committed views and netlist
digest equal the built ones. Under ``hoylake_dpd_compact`` the compact outline gives +102.7 ps of setup at SS, +8.3
ps of hold at FF in both modes, 68.8 mW on the workload and a static drop of 0.93% (VDD) and 0.92% (VSS), and the
planted fault ``compact_placement_over_bound`` was caught.

``make OUTLINE=compact timing-paths`` on the final database, with the parasitics of run s34, gives the worst ends at
1474.56 MHz. As on the main outline, the transmit input class of case P4 comes first in setup, and the worst hold ends
are scan stitches and the AXI read data outputs in shift mode:

.. code-block:: text

    slack ps  path group  launch      start -> end
        27.9  clk_core    clk_core    tx_uplink -> u_actuator.sample_q[1][6]$_SDFF_PP0_/D
        31.8  clk_core    clk_core    u_adapt.u_basis.operand_b1[9]$_DFF_P_/QN -> ...product1_middle[20]$_DFF_P_/D
        34.9  clk_core    clk_core    u_solve.u_mul.b_0[20]$_DFF_P_/QN -> u_solve.u_mul.piece_1[47]$_DFF_P_/D
   (FF, func)
         8.3  clk_core    clk_core    u_adapt.u_feed.g_staging[1].high[34]$_DFF_P_/QN -> ...low[42]$_DFF_P_/SI
   (FF, shift)
         7.6  clk_scan    clk_scan    u_axi_regs.s_axi_rdata[22]$_DFFE_PP_/QN -> s_axi_rdata[22]

The core-to-fabric crossings keep +202.3 ps (release 3.0: +188.5 ps), and the regional gate enables +276.6 ps or
more. The worst-path script reports the AXI read data port ``s_axi_rdata[22]`` at +7.6 ps in shift mode, where
sign-off's hold figure is +8.3 ps. The two differ on that output port, and the difference was not traced.

Floorplan check by outline
--------------------------

The first run of the compact outline's planted fault (``signoff run signoff/hoylake_dpd_compact.toml --only faults``)
failed without the fault. The check read its bounds with ``dict with``, which set a variable ``core`` over the core's
box, and stopped on ``invalid command name "207.36 103.68"``. The check now reads each bound by name. Run s33f then
caught the fault, with the padded placement at 74.1% against the bound of 72%, and run s34 caught it again.
