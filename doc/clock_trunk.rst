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

A gate's enable launches from an always-on leaf at about 285 ps and is captured at the gate's clock pin at about
122 ps, so the enable path loses about 165 ps of the 813.8 ps period.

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

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - x (um)
     - y (um)
   * - ``clock_core_trunk_0``
     - BUFx16f_ASAP7_75t_L
     - 114.70
     - 112.45
   * - ``clock_core_trunk_1``
     - BUFx16f_ASAP7_75t_L
     - 113.45
     - 98.95
   * - ``clock_core_trunk_2``
     - BUFx16f_ASAP7_75t_L
     - 112.16
     - 85.45
   * - ``clock_core_trunk_3``
     - BUFx16f_ASAP7_75t_L
     - 110.92
     - 72.23
   * - ``clock_core_trunk_4`` (root)
     - BUFx16f_ASAP7_75t_L
     - 109.35
     - 58.72
   * - ``u_cg_act.u_icg``
     - ICGx4_ASAP7_75t_SL
     - 109.59
     - 60.08
   * - ``u_cg_cap.u_icg``
     - ICGx4_ASAP7_75t_SL
     - 112.67
     - 57.11
   * - ``u_cg_acc.u_icg``
     - ICGx4_ASAP7_75t_SL
     - 109.70
     - 54.41
   * - ``u_cg_slv.u_icg``
     - ICGx4_ASAP7_75t_SL
     - 106.73
     - 57.11
   * - ``clock_core_always_on``
     - BUFx12_ASAP7_75t_L
     - 112.54
     - 59.81
   * - ``clock_fabric_trunk_0`` to ``_4``
     - BUFx16f_ASAP7_75t_L
     - 112.32 to 107.62
     - 112.45 to 58.72
   * - ``clock_fabric_head``
     - BUFx12_ASAP7_75t_L
     - 106.54
     - 59.53
   * - ``clock_obs_trunk_0`` to ``_6``
     - BUFx16f_ASAP7_75t_L
     - 115.88 to 198.23
     - 112.45
   * - ``clock_obs_trunk_7``, ``_8``
     - BUFx16f_ASAP7_75t_L
     - 198.13, 198.23
     - 99.23, 86.00

The enable flops lie 3 to 7 um west of their gates. The delay buffers that balancing added stand beside the heads:
one after the capture gate, one after the always-on head and three after the fabric head.

Measured latencies
------------------

Measured in run s8, the signed-off run of the fixed outline, by the clock report (``scripts/clock_report.tcl``) on its
final database with the extracted parasitics of ``build/pnr/5_final.spef``. The figures are late arrivals at the slow
corner (0.63 V, 100 C) with the 5% derate. The macros have typical timing only, so the figures at their clock pins are
estimates.

.. list-table::
   :header-rows: 1

   * - Region
     - Gate clock pin (ps)
     - Sinks
     - Leaf latency (ps)
   * - actuator
     - 121.2
     - 1,498
     - 273.3 to 286.3
   * - capture
     - 121.8
     - 341
     - 271.5 to 278.4
   * - accumulate
     - 122.1
     - 3,167
     - 266.4 to 281.9
   * - solve
     - 122.0
     - 1,479
     - 268.4 to 290.5
   * - always-on
     -
     - 334
     - 278.9 to 284.6

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
   * - ``clk_core`` skew across all regions
     - 24.2 ps
     - 80 ps
   * - ``clk_core`` insertion delay
     - 290.5 ps
     - 350 ps
   * - ``clk_fabric`` against ``clk_core`` at the crossing registers
     - 7.7 ps
     - 80 ps
   * - ``clk_fabric`` insertion delay, skew
     - 287.5 ps, 1.7 ps
     - 350 ps, 80 ps
   * - ``clk_obs`` insertion delay, skew
     - 268.0 ps, 3.2 ps
     - 350 ps, 80 ps

The skew between regions is the spread of their leaf latencies: the earliest leaf is in the accumulate region at
266.4 ps and the latest in the solve region at 290.5 ps, so 24.2 ps. Run s3, on the outline derived from that netlist,
gave 121.6 to 122.1 ps at the gates, 33.4 ps of skew and 289.4 ps of insertion.

Sign-off's own clock figures in run s8 count registers only. The mean clock arrival at SS is 260.5 ps on
``clk_core``, 268.6 ps on ``clk_fabric`` and 247.8 ps on ``clk_obs``, the skew is 23.1 ps, the port registers lie
within 5.8 ps of their clock's mean in func mode and within 13.4 ps of the scan clock's in shift mode, and the worst
clock-pin slew is 29.3 ps at TT.
