Clock trunk
===========

The core clock enters at the ``clk_core`` pin in the centre of the north edge and runs down a trunk of five placed
buffers to a root point in the accumulate channel, between the two basis buffers. There the last trunk buffer drives the
four regional clock gates and the head of the always-on branch. Below each gate and below the always-on head a leaf
tree reaches the registers and macros of its region, and the regions are then balanced to each other by delay buffers
at their heads. The fabric clock has a trunk of its own beside the core trunk, so that the crossing registers of both
clocks see the same cells and wires at every corner. The observation clock runs along the north edge and down into the
channel between the capture RAMs.

The clock tree stage (``flow/cts.tcl``) builds all of this from the placed design. It finds every object by query, so
the coordinates below follow the floorplan. Coordinates are in microns from the core's south-west corner, at the cell
centre.

Core trunk and root
-------------------

The root point lies midway between the east edge of ``u_basis0`` and the west edge of ``u_basis1``, at half the core's
height. The trunk buffers are BUFx16f in LVT, placed on a straight line from just inside the north edge to the root, at
most 16 um apart. Each stage adds about 23 ps at the slow corner, so five stages and the port reach the gates' clock
pins at about 122 ps, in the middle of the specification's window of 100 to 150 ps.

The gates are ICGx4 in SLVT, each 3 um off the root towards its region: the actuator gate north, capture east,
accumulate south and solve west. Each gate's enable flop (``gate_en_*`` of the sequencer) and the inverter behind its
QN output are placed beside the gate, so the enable path is a short wire. Timing repair may move the flop a few microns
to shorten its own input logic.

The always-on head is a BUFx12 at the root. It stands in for a gate's delay, so that the always-on leaves start level
with the gated ones.

Leaf trees and balancing
------------------------

The tree builder builds one tree under each gate, one under the always-on head, and one each under the fabric and
observation heads, and nothing above them. It uses SLVT buffers (BUFx4 to BUFx16f) with a skew limit of 30 ps inside
each tree. Macro clock pins are sinks of the tree of their region, like the registers.

The trees differ in size. The accumulate tree spans the whole south half, while the capture tree holds 341 sinks. After
the trees are built, the stage compares the mean latency of each region with that of the latest one and puts one BUFx4
(LVT, about 25 ps) after the head of each region that is more than half a buffer early, until none is. The region means
then differ by at most about one delay buffer.

A gate's enable launches from an always-on leaf at about 288 ps and is captured at the gate's clock pin at about
122 ps, so the enable path loses about 165 ps of the core period, which is 813.8 ps at 1228.8 MHz and 678.1 ps at
1474.56 MHz.

Fabric and observation clocks
-----------------------------

The fabric trunk starts at the ``clk_fabric`` pin and runs 2 um west of the core trunk, with the same cells and spacing,
to a BUFx12 head beside the root. Its leaf tree climbs back to the register interface in the north centre. Delay buffers
after the head bring the fabric tree's mean latency up to that of the core crossing registers, which are the core
registers at either end of a path between ``clk_fabric`` and ``clk_core``.

The observation trunk runs east from the ``clk_obs`` pin along the north edge to the channel between the capture RAMs,
and south to a point above them. The last trunk buffer is the head of the leaf tree that reaches the write side of the
observation FIFO.

Wiring
------

Every clock net above the leaf trees (the port nets, the trunks, the gate outputs and the delay buffers) has a
non-default rule of twice the width and twice the spacing. The upper levels of the leaf trees take the tree builder's
own rule. The trunks are meant for M5 and M6, and the stage estimates every clock wire with the resistance and
capacitance of M5.

The tree cells are set don't-touch once the regions are balanced, so that timing repair keeps them. The trunk
buffers, the heads and the gates are fixed in place.

Placed cells
------------

Positions in the final database of run s11:

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - x (um)
     - y (um)
   * - ``clock_core_trunk_0``
     - BUFx16f_ASAP7_75t_L
     - 114.86
     - 112.19
   * - ``clock_core_trunk_1``
     - BUFx16f_ASAP7_75t_L
     - 113.02
     - 98.96
   * - ``clock_core_trunk_2``
     - BUFx16f_ASAP7_75t_L
     - 112.00
     - 86.00
   * - ``clock_core_trunk_3``
     - BUFx16f_ASAP7_75t_L
     - 109.73
     - 72.23
   * - ``clock_core_trunk_4`` (root)
     - BUFx16f_ASAP7_75t_L
     - 108.65
     - 58.73
   * - ``u_cg_act.u_icg``
     - ICGx4_ASAP7_75t_SL
     - 108.73
     - 60.35
   * - ``u_cg_cap.u_icg``
     - ICGx4_ASAP7_75t_SL
     - 111.75
     - 57.11
   * - ``u_cg_acc.u_icg``
     - ICGx4_ASAP7_75t_SL
     - 108.51
     - 54.14
   * - ``u_cg_slv.u_icg``
     - ICGx4_ASAP7_75t_SL
     - 105.65
     - 57.11
   * - ``clock_core_always_on``
     - BUFx12_ASAP7_75t_L
     - 111.46
     - 60.08
   * - ``clock_fabric_trunk_0`` to ``_4``
     - BUFx16f_ASAP7_75t_L
     - 112.43 to 106.49
     - 112.46 to 58.73
   * - ``clock_fabric_head``
     - BUFx12_ASAP7_75t_L
     - 105.35
     - 60.89
   * - ``clock_obs_trunk_0`` to ``_6``
     - BUFx16f_ASAP7_75t_L
     - 116.05 to 198.18
     - 112.46 to 113.00
   * - ``clock_obs_trunk_7``, ``_8``
     - BUFx16f_ASAP7_75t_L
     - 198.23, 198.23
     - 99.23, 86.27

The enable flops lie 1.6 to 3.9 um west of their gates and at most 1.9 um north of them. The delay buffers that
balancing added stand beside the heads: one after the capture gate, one after the solve gate, one after the
always-on head and three after the fabric head.

Measured latencies
------------------

Measured in run s11, the sign-off run of release 2.0's layout, by the clock report (``scripts/clock_report.tcl``, run
by ``make clock-report-final``) on its final database with the extracted parasitics of ``build/pnr/5_final.spef``. The
figures are late arrivals at the slow corner (0.63 V, 100 C) with the 5% derate. The macros have typical timing only,
so the figures at their clock pins are estimates. The tree is built once for the one layout and nothing in it depends
on the speed grade, so the figures hold at 1228.8 MHz and at 1474.56 MHz alike.

.. list-table::
   :header-rows: 1

   * - Region
     - Gate clock pin (ps)
     - Sinks
     - Leaf latency (ps)
   * - actuator
     - 122.0
     - 2,374
     - 263.7 to 279.3
   * - capture
     - 122.5
     - 341
     - 263.3 to 270.6
   * - accumulate
     - 122.7
     - 3,457
     - 269.8 to 284.8
   * - solve
     - 122.6
     - 1,646
     - 264.5 to 285.0
   * - always-on
     -
     - 382
     - 284.0 to 288.8

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
   * - ``clk_core`` skew across all regions
     - 25.5 ps
     - 80 ps
   * - ``clk_core`` insertion delay
     - 288.8 ps
     - 350 ps
   * - ``clk_fabric`` against ``clk_core`` at the crossing registers
     - 3.0 ps
     - 80 ps
   * - ``clk_fabric`` insertion delay, skew
     - 287.3 ps, 1.6 ps
     - 350 ps, 80 ps
   * - ``clk_obs`` insertion delay, skew
     - 268.9 ps, 2.4 ps
     - 350 ps, 80 ps

The skew across regions is the spread of all leaf latencies. The earliest leaf is in the capture region at 263.3 ps
and the latest in the always-on region at 288.8 ps, 25.5 ps later. Release 1.0's layout (run s8) gave 121.2 to
122.1 ps at the gates, 24.2 ps of skew and 290.5 ps of insertion. Release 2.0's layout reaches the gates 0.6 to
0.8 ps later, with 1.3 ps more skew and 1.7 ps less insertion.

Sign-off's own clock figures count registers only, and run s11 gave the same ones under both grades'
configurations. The mean clock arrival at SS in func mode is 257.2 ps on ``clk_core``, 268.6 ps on ``clk_fabric``
and 249.2 ps on ``clk_obs``, and the skew is 22.8 ps. The port registers lie within 12.1 ps of their clock's mean in
func mode (``u_sequencer.uplink_history[0]`` on ``clk_core``) and within 12.4 ps of the scan clock's in shift mode.
The worst clock-pin slew is 29.0 ps at TT.
