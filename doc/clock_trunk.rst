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
pins at about 121 ps, in the middle of the specification's window of 100 to 150 ps.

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
the trees are built, the stage takes the mean latency of the latest region as its aim and puts one BUFx4 (LVT, reckoned
at 25 ps) after the head of each region that is more than half a buffer early, until none is. The aim is not raised
when a buffer overshoots it. In run s12 the stage printed, with wires estimated on M5:

.. code-block:: text

    cts: aim 279.9 ps, act 279.9, cap 264.7, acc 278.5, slv 269.4, always_on 265.1
    cts: aim 279.9 ps, act 279.9, cap 295.0, acc 278.5, slv 269.4, always_on 303.8

A first buffer after a head drives the root buffer of its tree and added 30.3 ps (capture) and 38.7 ps (always-on)
rather than 25, so the always-on region ended 23.9 ps after the aim while the solve region stayed 10.5 ps before it. The
routed means of run s12 (the clock report's method, averaged over each region's sinks) are 262.7 ps for solve, 268.0 for
accumulate, 272.1 for actuator, 281.9 for capture and 290.8 for always-on, so they span 28.1 ps, a little more than one
delay buffer.

A gate's enable launches from an always-on leaf at about 291 ps and is captured at the gate's clock pin at about
121 ps, so the enable path loses about 170 ps of the core period, which is 813.8 ps at 1228.8 MHz and 678.1 ps at
1474.56 MHz.

Leaf gates
----------

Every clock gate other than the four regional gates is a leaf gate, and the clock tree stage finds them by their
cell. Each of the 18 macro clock pins has one in front of it, inside its memory wrapper. Synthesis gives the wrapper
an RVT ICGx1, which the stage replaces with an ICGx8DC in SLVT, because the small gate cannot drive the 25 fF pin
within the slew limit. The stage places the gate in the row beside the pin, on the pin's edge of the macro, and fixes
it there once it is legalized, so that its output net is a few microns long. A gate that clocks registers rather than
a macro becomes an ICGx4 in SLVT. It stays where the placer put it, near its registers, and its output net is given
to the tree builder, which builds a leaf tree below it.

The tree builder treats a leaf gate's clock pin as one more sink of its region's tree, so the pins behind the gate
follow the gate's own delay and its tree. Once the trees are built, the stage moves each gate's clock pin to another
net of the region's tree. The aim is the mean latency of the region's other sinks less the gate's lag, where the lag
is the mean latency of the sinks behind the gate less the latency of its clock pin. Of the tree nets whose driver
switches up to 25 ps before the aim, the three nearest the gate are tried, and the one that brings the clock pin
closest to the aim is kept. A tree buffer that is left without loads is removed. Region balancing then counts the
pins behind the gates among the region's sinks.

In run c6 the gates' lag was 29.1 to 33.3 ps. The tree builder had put their clock pins 222.0 to 261.8 ps from the
port, 9 to 29 ps before the aim for 16 of them. The move brought those 16 to 243.9 to 263.8 ps, before the regions
were balanced, and found no better net for the write gates of ``u_gt0`` and ``u_gt1``. Measured by the clock report
on the database of the clock tree stage, with wires estimated from the placement:

.. list-table::
   :header-rows: 1

   * - Macro clock pins
     - Gate clock pins (ps)
     - Gate delay (ps)
     - Macro pins (ps)
     - Other sinks of the region (ps)
   * - gain tables, read (``u_gt0`` to ``u_gt4``)
     - 247.1 to 258.8
     - 29.1 to 30.4
     - 279.1 to 292.1
     - actuator, 279.1 to 294.5
   * - gain tables, write
     - 247.7 to 263.8
     - 26.1 to 27.8
     - 279.2 to 296.9
     - solve, 279.2 to 296.9
   * - Gram banks, read and write
     - 245.5 to 256.3
     - 28.1 to 28.6
     - 276.9 to 288.0
     - accumulate, 269.1 to 295.8
   * - basis buffers
     - 250.0, 263.2
     - 29.4, 29.7
     - 282.3, 295.8
     - accumulate
   * - capture RAMs
     - 272.6, 275.4
     - 28.5, 28.9
     - 303.9, 307.1
     - capture, 298.2 to 309.0

Every macro pin lies within its region's range of register latencies, so the core's skew of 39.9 ps is the same with
and without the macro pins, and its insertion delay is 309.0 ps. The regional gates are reached at 122.5 to 122.7 ps.
The capture region, macros included, lies latest, because the one delay buffer that balancing put after the capture
gate added 31.3 ps, not the 25 ps that it is reckoned at. The move has no register-bank gate to work on yet, so its
handling of a gate with its own tree has not been tried.

A leaf gate's clock pin arrives near leaf latency, so its enable keeps most of a cycle. In run c6 the worst leaf gate
enable had 108.7 ps of setup at SS at 1474.56 MHz and 244.4 ps at 1228.8 MHz (``u_adapt.u_cap_obs``), and the worst
hold at FF was 68.4 ps (``u_gt2``, read), against 240.4 ps and 162.4 ps for the worst regional gate.

Fabric and observation clocks
-----------------------------

The fabric trunk starts at the ``clk_fabric`` pin and runs 2 um west of the core trunk, with the same cells and spacing,
to a BUFx12 head beside the root. Its leaf tree climbs back to the register interface in the north centre. Delay buffers
after the head bring the fabric tree's mean latency up to that of the core crossing registers, which are the core
registers at either end of a path between ``clk_fabric`` and ``clk_core``. These are all registers of ``dpd_core_regs``,
which sit on always-on leaves, so the fabric tree follows the always-on region's latency. In run s12 the stage aimed at
303.8 ps and reached 315.0 ps with four buffers, the first of which added 36.8 ps and each of the others 25.5 ps.
Routed, the 95 fabric crossing registers average 311.3 ps and the 52 core ones 291.4 ps.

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

Positions in the final database of run s12:

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - x (um)
     - y (um)
   * - ``clock_core_trunk_0``
     - BUFx16f_ASAP7_75t_L
     - 114.59
     - 112.73
   * - ``clock_core_trunk_1``
     - BUFx16f_ASAP7_75t_L
     - 113.02
     - 98.96
   * - ``clock_core_trunk_2``
     - BUFx16f_ASAP7_75t_L
     - 112.21
     - 85.19
   * - ``clock_core_trunk_3``
     - BUFx16f_ASAP7_75t_L
     - 110.11
     - 72.23
   * - ``clock_core_trunk_4`` (root)
     - BUFx16f_ASAP7_75t_L
     - 108.65
     - 58.73
   * - ``u_cg_act.u_icg``
     - ICGx4_ASAP7_75t_SL
     - 108.51
     - 60.08
   * - ``u_cg_cap.u_icg``
     - ICGx4_ASAP7_75t_SL
     - 111.59
     - 57.11
   * - ``u_cg_acc.u_icg``
     - ICGx4_ASAP7_75t_SL
     - 108.51
     - 54.14
   * - ``u_cg_slv.u_icg``
     - ICGx4_ASAP7_75t_SL
     - 105.76
     - 56.84
   * - ``clock_core_always_on``
     - BUFx12_ASAP7_75t_L
     - 111.46
     - 60.08
   * - ``clock_fabric_trunk_0`` to ``_4``
     - BUFx16f_ASAP7_75t_L
     - 112.81 to 106.43
     - 112.46 to 58.73
   * - ``clock_fabric_head``
     - BUFx12_ASAP7_75t_L
     - 105.46
     - 59.81
   * - ``clock_obs_trunk_0`` to ``_6``
     - BUFx16f_ASAP7_75t_L
     - 115.99 to 198.07
     - 112.46 to 113.00
   * - ``clock_obs_trunk_7``, ``_8``
     - BUFx16f_ASAP7_75t_L
     - 198.61, 198.23
     - 99.23, 86.27

The enable flops lie 0.6 to 3.7 um west of their gates and 0.8 to 1.9 um north of them. The delay buffers that
balancing added stand beside the heads: one after the capture gate, one after the always-on head and four after the
fabric head.

Measured latencies
------------------

Measured in run s12, the sign-off run of release 2.0's layout, by the clock report (``scripts/clock_report.tcl``, run
by ``make clock-report-final`` among the project's own scripts at the end of ``make signoff``) on its final database
with the extracted parasitics of ``build/pnr/5_final.spef``. The figures are late arrivals at the slow corner (0.63 V,
100 C) with the 5% derate. The macros have typical timing only, so the figures at their clock pins are estimates. The
tree is built once for the one layout and nothing in it depends on the speed grade, so the figures hold at 1228.8 MHz
and at 1474.56 MHz alike.

.. list-table::
   :header-rows: 1

   * - Region
     - Gate clock pin (ps)
     - Sinks
     - Leaf latency (ps)
   * - actuator
     - 120.9
     - 2,374
     - 262.1 to 276.7
   * - capture
     - 120.8
     - 341
     - 268.2 to 283.5
   * - accumulate
     - 121.4
     - 3,457
     - 257.5 to 272.5
   * - solve
     - 121.3
     - 1,646
     - 248.3 to 266.3
   * - always-on
     -
     - 382
     - 285.8 to 293.3

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
   * - ``clk_core`` skew across all regions
     - 45.0 ps
     - 80 ps
   * - ``clk_core`` insertion delay
     - 293.3 ps
     - 350 ps
   * - ``clk_fabric`` against ``clk_core`` at the crossing registers
     - 21.8 ps
     - 80 ps
   * - ``clk_fabric`` insertion delay, skew
     - 312.5 ps, 1.9 ps
     - 350 ps, 80 ps
   * - ``clk_obs`` insertion delay, skew
     - 268.0 ps, 3.0 ps
     - 350 ps, 80 ps

The skew across regions is the spread of all leaf latencies. The earliest leaf is in the solve region at 248.3 ps and
the latest in the always-on region at 293.3 ps, 45.0 ps later. Most of it is the spread of the region means described
under Leaf trees and balancing, and the rest lies inside the regions (up to 18.0 ps in the solve tree). The fabric
figure is the larger of the two offsets between the earliest and latest crossing registers of either clock, here the
latest fabric register at 312.4 ps against the earliest core one at 290.5 ps.

Release 1.0's layout (run s8) gave 121.2 to 122.1 ps at the gates, 24.2 ps of skew and 290.5 ps of insertion. Release
2.0's layout reaches the gates 0.4 to 0.7 ps earlier, with 20.8 ps more skew and 2.8 ps more insertion. Run s11, on
the layout before the scan enable leaves were regrouped, gave 25.5 ps of skew, 288.8 ps of insertion and 3.0 ps
between the fabric and core crossing registers. Its balancing had put one delay buffer each after the capture gate,
the solve gate and the always-on head, and three after the fabric head.

Sign-off's own clock figures count registers only, and run s12 gave the same ones under both grades' configurations.
The mean clock arrival at SS in func mode is 250.9 ps on ``clk_core``, 291.9 ps on ``clk_fabric`` and 248.5 ps on
``clk_obs``, and the skew is 56.1 ps. The port registers lie within 21.5 ps of their clock's mean in func mode
(``u_sequencer.evt_drop`` on ``clk_core``) and within 41.3 ps of the scan clock's in shift mode
(``u_axi_regs.w_data[1]``, a fabric register, against the scan clock's mean over the registers of all three clocks).
The worst clock-pin slew is 29.3 ps at TT.
