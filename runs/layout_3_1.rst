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
2,866 cells in the compact layout against 2,467 in run p32. Both were traced after the release, in section Clock skew,
hold cells and a port's hold traced (runs k1 and k2) below.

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
more. The worst-path script reports the AXI read data port ``s_axi_rdata[22]`` at +7.6 ps in shift mode, below
sign-off's worst hold of +8.3 ps. Sign-off times that port at +34.0 ps; the difference is traced below.

Floorplan check by outline
--------------------------

The first run of the compact outline's planted fault (``signoff run signoff/hoylake_dpd_compact.toml --only faults``)
failed without the fault. The check read its bounds with ``dict with``, which set a variable ``core`` over the core's
box, and stopped on ``invalid command name "207.36 103.68"``. The check now reads each bound by name. Run s33f then
caught the fault, with the padded placement at 74.1% against the bound of 72%, and run s34 caught it again.

Clock skew, hold cells and a port's hold traced (runs k1 and k2)
-----------------------------------------------------------------

After release 3.1, the compact outline's wider skew, its 399 additional hold cells and the shift-mode port
difference above were traced on run p33's databases against run p32's. The layouts were not changed.

``make leaf-gate-trace`` runs the clock-tree stage again on a placed database, in a folder of its own, up to its final
trees. It follows each leaf gate's clock pin while the stage moves the leaf gates into the region trees, and it
measures the registers of ``clk_core`` when the stage first estimates its wires and again when the regions'
balancing starts. Arrivals are the stage's own, late rising arrivals at SS with wires estimated from the placement.
Run k1 is ``make OUTLINE=compact leaf-gate-trace THREADS=8 TRACE_REGISTERS='u_adapt.u_basis.step?4?*'`` on run
p33's placement, and run k2 is ``make leaf-gate-trace THREADS=8`` on run p32's. Each logged the stage's lines as
runs p33 and p32 had logged them.

.. list-table::
   :header-rows: 1

   * - Leaf-gate step, at the start of the balancing
     - Run k2, main outline
     - Run k1, compact outline
   * - leaf gates kept more than 5 ps before, after their aim (133 gates)
     - 1 (worst -5.9 ps), 20 (worst +13.5 ps)
     - 5 (worst -15.1 ps), 19 (worst +9.1 ps)
   * - registers of ``clk_core`` made more than 5 ps earlier, later by the moves
     - 1,022, 679 of 8,260
     - 709, 889 of 8,233
   * - largest move of a register
     - -13.5 ps, the feed's ``pairs_taken`` and ``clear``
     - -29.4 ps, the basis unit's ``step``, ``operand_code``, ``sample_index`` and ``running`` and the feed's
       ``reading`` and ``staging_busy``, from about 291 to 262 ps

Skew. The step moves each leaf gate's clock pin to the net of its region's tree that brings it nearest its aim, and
prunes buffers that the move leaves without loads. A move off a net unloads that net and the buffers above it, so
whatever stays below them becomes earlier, and a move onto a net does the reverse. The step measures the gate that it
moves, but not the gates moved before it in the same pass or the registers that stay on the nets. In the compact
layout the basis unit's and the feed's control registers hang on one branch of the accumulate tree, under
``clkbuf_leaf_0`` and ``clkbuf_leaf_23``, and the moves of the clock gates of ``u_gram0``, ``u_gram1`` and
``u_basis1`` and of three of the basis unit's bank gates made them earlier step by step. Run k1 followed one of
them:

.. code-block:: text

   trace: register u_adapt.u_basis.step[4]$_SDFFE_PP0P_/CLK 290.9 -> 288.3 ps after u_adapt.u_gram0.u_wclk_gate.u_icg moved to clknet_2_3__f__10163_
   trace: register u_adapt.u_basis.step[4]$_SDFFE_PP0P_/CLK 288.3 -> 284.7 ps after u_adapt.u_gram0.u_rclk_gate.u_icg moved to clknet_leaf_22__10163_
   trace: register u_adapt.u_basis.step[4]$_SDFFE_PP0P_/CLK 284.7 -> 279.4 ps after u_adapt.u_gram1.u_rclk_gate.u_icg moved to clknet_leaf_22__10163_
   trace: register u_adapt.u_basis.step[4]$_SDFFE_PP0P_/CLK 279.4 -> 272.0 ps after u_adapt.u_basis1.u_clk_gate.u_icg moved to clknet_leaf_22__10163_
   ...
   trace: register u_adapt.u_basis.step[4]$_SDFFE_PP0P_/CLK 266.2 -> 261.5 ps after u_adapt.u_gram1.u_wclk_gate.u_icg moved to clknet_leaf_22__10163_

These registers are the early end of the compact outline's skew: the clock report on the final database puts the
accumulate region's earliest sinks at 258.5 ps. The late end is the solve region, whose sinks reach 305.7 ps
(``u_solve.read_data``). The balancing step delays a region by one buffer of about 25 ps while it is more than half
of that early, and in the compact layout that buffer set the solve region's mean 8.3 ps and the capture region's
16.1 ps after the aim and left the always-on region 12.0 ps before it (*Clock trunk*, section Compact outline
(release 3.1)); on the main outline the regions ended within 7.5 ps of each other. The same moves made three of the
feed's working-bank gates 8.9 to 15.1 ps earlier than their aim, after they had been aimed: ``u_working_gate``'s
clones 13, 7 and 25, as feed gates aimed after them moved between the nets under ``clkbuf_1_1__f``; three staging
gates leaving clone 13's net took it from 260.8 to 245.3 ps. The feed's 56 bank gates end between
241.0 and 260.4 ps in the compact layout and between 256.7 and 265.1 ps on the main outline.

Hold cells. ``make hold-cells`` follows each hold cell of a final database (``hold*``, and the route ECO stage's
cells, of which neither layout has any) to the pins that it reaches:

.. list-table::
   :header-rows: 1

   * - Ends that the cells reach
     - Run p32, main outline
     - Run p33, compact outline
   * - scan inputs of registers: accumulate, actuator, solve, observation, capture, always-on, fabric
     - 1,126: 487, 232, 240, 87, 40, 39, 1
     - 1,240: 802, 187, 160, 21, 65, 4, 1
   * - data inputs of registers: observation, fabric, always-on, accumulate, actuator, capture, solve
     - 185: 65, 44, 36, 32, 8, 0, 0
     - 299: 65, 56, 77, 47, 16, 28, 10
   * - memory inputs
     - 841
     - 1,005
   * - other gates
     - 315
     - 321, and 1 cell that reaches both a gate and an accumulate scan input
   * - total
     - 2,467
     - 2,866

Most of the increase is on the scan inputs of the accumulate region (+315), the stitches of the 16 chains, which hold
at FF in both modes and depend only on the clock skew between neighbouring registers. The chains are restitched by
location on each placement, so the two layouts' stitches differ. The accumulate region's registers spread over 34.1 ps
in the compact layout (258.5 to 292.6 ps) against 22.5 ps (278.4 to 300.9 ps) on the main outline, and the two
leaf-gate effects above widen it. That the wider spread made the added stitch cells is inferred from these figures and
not shown stitch by stitch. The 164 more cells on memory inputs and the 114 more on data inputs were not traced
further.

Output port hold in shift mode. The worst-path script gives ``s_axi_rdata[22]`` +7.6 ps at FF in shift mode, and
sign-off's timing facts (run s34, ``hoylake_dpd_compact_1474``, shift mode at FF) give it 0.033985 ns, +34.0 ps. Both
time the same path, with the data arriving at 196.6 ps. The port's budget counts from a reference register's clock
pin, and the two timers differ in two ways:

- They pick different reference registers, since the constraints pick the register nearest the mean clock arrival in
  each session: the layout tool's session takes ``u_actuator.g_branch[1].u_cmul.u_real_q_low.carry[16]``, and
  sign-off's effective constraints name ``u_adapt.u_feed.working[871]``.
- In a hold check at an output port, the layout tool takes the reference register's late arrival, as for a capture
  clock, and sign-off its early one. In a session of the layout tool on the same database and sign-off's FF
  parasitics, ``working[871]`` has an early arrival of 152.6 ps and a late one of 180.9 ps. Its early arrival plus the
  10 ps hold uncertainty gives sign-off's required time, 162.6 ps, and with that register as the reference the layout
  tool gives +5.8 ps.

The design meets both. The layout tool's figure is the more pessimistic one by the clock's early-to-late spread at
the reference register, 28.2 ps here, and the route ECO stage's shift-mode hold repair, which works in the layout
tool, keeps that pessimism for the output ports.

Not done in release 3.1. Two changes to the clock-tree stage follow from this trace: measuring every leaf gate and the
registers left on the nets after the passes and moving again those that the later moves put off their aim, and
balancing the regions with delay cells of more than one size. Either would change the main outline's tree as well,
which release 3.1 keeps as release 3.0 built it, so they are left to a revision that signs off both outlines again.
