Clock trunk
===========

The core clock enters at the ``clk_core`` pin in the centre of the north edge and runs down a trunk of five placed
buffers to a root point in the accumulate channel, between the two basis buffers. There the last trunk buffer drives the
four regional clock gates and the head of the always-on branch, and nothing else. Below each gate and below the
always-on head a leaf tree reaches the registers, the leaf gates and the macros of its region, and the regions are then
balanced to each other by delay buffers at their heads. The leaf gates sit on the leaf trees, in front of each macro
clock pin and over each register bank. The fabric clock has a trunk of its own beside the core trunk, so that the
crossing registers of both clocks see the same cells and wires at every corner. The observation clock runs along the
north edge and down into the channel between the capture RAMs.

The clock tree stage (``flow/cts.tcl``) builds all of this from the placed design. It finds every object by query, so
the coordinates below follow the floorplan. Coordinates are in microns from the core's south-west corner, at the cell
centre. The measured latencies, skews, gate clock pins, enable slacks and spare flops are those of release 3.0's layout
(run p32), from the clock report that run s31 ran on its final database. Most figures that show how the stage builds the
tree (its prints, the placed positions and the cell counts) are from run p18, the layout of release 2.1, and name that
run. The same stage built release 3.0's tree on the same floorplan. The runs that led to the leaf gate method are
described in *Layout of release 2.1 (runs c9 to c14 and p15 to p19)*. Release 3.2 changes the stage's leaf-gate step,
its balancing and the scan stitch order. The section Clock-tree revision (release 3.2) gives the changes and release
3.2's measured figures, and the section Release 3.3 at the end the figures of the current layouts, built with the same
stage. The sections before them describe the stage and the figures of releases 3.0 and 3.1.

Core trunk and root
-------------------

The root point lies midway between the east edge of ``u_basis0`` and the west edge of ``u_basis1``, at half the core's
height (108.05, 56.97 in run p18). The trunk buffers are BUFx16f in LVT, placed on a straight line from just inside the
north edge to the root, at most 16 um apart. In run p18 the first buffer's input is reached at 6.1 ps and each stage
adds 22 to 25 ps at the slow corner, so the gates' clock pins are reached at about 122 ps, in the middle of the
specification's window of 100 to 150 ps. In run p32 they are reached at 121.6 to 122.3 ps.

The gates are ICGx4 in SLVT, each placed 3 um off the root towards its region: the actuator gate north, capture east,
accumulate south and solve west. The stage places each gate's enable flop (``gate_en_*`` of the sequencer) and the
inverter behind its QN output beside the gate. After legalization and timing repair in run p18 the inverters lie 0.7 to
2.0 um west of their gates, and the flops 6.9 to 12.1 um west and 5.9 to 10.0 um north of them.

The enable flops sit on always-on leaves, whose clock arrived at 268.7 to 268.9 ps in run p18, and the enable is
captured at the gate's clock pin at about 122 ps. The enable path therefore loses about 147 ps of the core period, which
is 813.8 ps at 1228.8 MHz and 678.1 ps at 1474.56 MHz. In run p32 the worst regional enable has 256.6 ps of setup at SS
at 1474.56 MHz and 392.3 ps at 1228.8 MHz (``u_cg_act``), and the worst hold at FF is 151.6 ps (``u_cg_acc``).

The always-on head is a BUFx12 in LVT, placed 3 um north and east of the root. It stands in for a gate's delay, so that
the always-on leaves start level with the gated ones. Every load of the root net other than the four regional gates
hangs below it, the gates of the always-on register banks among them.

Leaf trees and balancing
------------------------

The tree builder builds one tree under each regional gate, one under the always-on head, and one each under the fabric
and observation heads, and nothing above them. It uses SLVT buffers (BUFx4 to BUFx16f) with a skew limit of 30 ps inside
each tree. The leaf gates' clock pins are sinks of the tree of their region, like the registers, and are then moved
within it as described under Leaf gates.

After the move, the stage takes the mean latency of the latest region as its aim and puts one BUFx4 (LVT, reckoned at
25 ps) after the head of each region that is more than half a buffer early, until none is. The aim is not raised when a
buffer overshoots it. The mean counts every sink of the region, the pins behind its leaf gates included. In run p18 the
stage printed, with wires estimated on M5:

.. code-block:: text

    cts: aim 290.9 ps, act 271.6, cap 290.9, acc 281.3, slv 285.6, always_on 234.2
    cts: aim 290.9 ps, act 300.0, cap 290.9, acc 281.3, slv 285.6, always_on 279.6

The buffer after the actuator gate added 28.4 ps and the one after the always-on head 45.4 ps, rather than 25, so the
actuator region ended 9.1 ps after the aim. A first buffer after a head drives the root buffer of its tree, which makes
it slower than the reckoning. With the extracted wires of the final database the two buffers take 34.2 ps and
46.0 ps.

In run p32 the accumulate region came out latest, and each of the other four regions took one buffer after its head:

.. code-block:: text

    cts: aim 293.4 ps, act 272.4, cap 270.5, acc 293.4, slv 270.8, always_on 260.4
    cts: aim 293.4 ps, act 300.1, cap 300.9, acc 293.4, slv 297.8, always_on 298.4

In run p18 the routed means (the clock report's regions, averaged over each region's sinks) were 270.2 ps for
always-on, 273.6 for solve, 275.7 for capture, 277.2 for accumulate and 288.6 for actuator, so they spanned 18.4 ps. The
always-on mean leaves out the 64 registers behind its bank gates, and was 269.8 ps with them. The clock report of run
p32 gives each region's range rather than its mean (section Measured latencies).

Leaf gates
----------

Every clock gate other than the four regional gates is a leaf gate, and the clock tree stage finds them by their cell.
There are two kinds. A memory gate clocks one macro pin, and a bank gate clocks a bank of registers. In runs p18 and
p32 there are 133 leaf gates: 18 memory gates and 115 bank gates.

Each of the 18 macro clock pins has a memory gate in front of it, inside its memory wrapper. Synthesis gives the wrapper
an RVT ICGx1, which the stage replaces with an ICGx8DC in SLVT, because the small gate gives over 300 ps of slew into
the 25 fF pin. The stage places the gate in the row beside the pin, on the pin's edge of the macro, and sets it FIRM
once it is legalized, so that its output net is a few microns long.

The RTL has 34 bank gates. The stage splits each gate by place into clones on the same clock, enable and test enable,
each over at most 32 registers, by cutting the bank recursively across its longer side into as many groups as that
takes. The
original gate keeps the first group. Each gate is placed at the centre of its group and drives its registers with no
tree of its own, so that it lags its clock pin by little more than its own delay, like a memory gate. The 34 gates
became 115 in run p18 (81 clones), over 3,388 registers. The stage places them as ICGx4 in SLVT, and the route stage's
electrical repair resized every one of them to ICGx8DC. The gates of the always-on banks (``u_core_regs.u_lambda_gate``
and ``u_core_regs.u_obs_gain_gate``) hang below the always-on head, and the observation FIFO's word gates
(``u_obs_fifo.g_entry[*].u_word_gate``) below the observation head.

Once the trees are built, the stage moves each leaf gate's clock pin up its region's tree. The lag of a gate is the
mean latency of the pins behind it less the latency of its clock pin. The aim is the mean latency of the region's
other sinks less the gate's lag. The candidates are the three nets nearest the gate whose driver switches up to 25 ps
before the aim, and the region's root net, which a gate with a deep tree of its own may need even where it arrives after
the aim. Each candidate is tried in turn, and the net that brings the clock pin closest to the aim is kept. A tree
buffer that is left without loads is removed. The move runs twice over every region, because each moved pin changes the
loads and latencies of the others. In run p18 the first pass moved 55 of the 133 clock pins and the second 29, and at
the end 121 pins lay within 5 ps of their aim and none more than 9.2 ps from it. No clock pin ended on a region's root
net. The routed lag was 23.4 to 36.0 ps for the bank gates and 29.2 to 32.2 ps for the memory gates.

Measured by the clock report on the final database of run p32, with extracted wires:

.. list-table::
   :header-rows: 1

   * - Leaf gates
     - Count
     - Region
     - Gate clock pins (ps)
     - Gate delay (ps)
     - Clocked pins (ps)
   * - gain tables, read (``u_gt0`` to ``u_gt4``)
     - 5
     - actuator
     - 249.7 to 256.6
     - 29.6 to 30.5
     - 281.0 to 288.7
   * - gain tables, write
     - 5
     - solve
     - 251.6 to 255.2
     - 31.4 to 32.0
     - 285.0 to 289.0
   * - Gram banks, read and write
     - 4
     - accumulate
     - 258.5 to 265.3
     - 28.5 to 30.2
     - 288.8 to 297.0
   * - basis buffers
     - 2
     - accumulate
     - 256.4, 258.9
     - 28.7, 28.4
     - 286.7, 288.9
   * - capture RAMs
     - 2
     - capture
     - 254.2, 255.7
     - 29.9, 30.1
     - 285.7, 287.3
   * - feed banks (``u_adapt.u_feed``)
     - 56
     - accumulate
     - 256.7 to 265.1
     - 24.8 to 29.2
     - 284.6 to 296.1
   * - basis banks (``u_adapt.u_basis``)
     - 16
     - accumulate
     - 257.3 to 272.2
     - 21.2 to 27.7
     - 283.1 to 300.9
   * - capture packing (``u_adapt.u_capture``)
     - 6
     - capture
     - 253.8 to 268.2
     - 21.2 to 24.5
     - 282.6 to 296.2
   * - solve banks (``u_solve``)
     - 11
     - solve
     - 260.7 to 267.2
     - 25.0 to 28.9
     - 289.3 to 298.1
   * - always-on banks (``u_core_regs``)
     - 2
     - always-on
     - 254.2, 254.5
     - 26.8, 27.1
     - 281.5 to 286.6
   * - observation FIFO words (``u_obs_fifo``)
     - 24
     - observation
     - 248.0 to 250.9
     - 22.9 to 24.2
     - 272.6 to 277.7

Over all 133 leaf gates the clock pins lie at 248.0 to 272.2 ps and the gate delays are 21.2 to 32.0 ps. The macro
clock pins lie at 281.0 to 297.0 ps, within the range of the core's register latencies (277.9 to 300.9 ps), so the
core's skew is the same with and without them.

A leaf gate's clock pin arrives near leaf latency, so its enable keeps most of a cycle. In run p32 the worst leaf gate
enable has 99.2 ps of setup at SS at 1474.56 MHz and 234.9 ps at 1228.8 MHz (``u_adapt.u_basis0.u_clk_gate``). The
worst hold at FF is 51.6 ps (``u_adapt.u_basis.u_term11_gate``) at both grades. The word gates of the observation FIFO
have the most setup, at least 765.1 ps at 1474.56 MHz, because their enables are timed on the half-rate ``clk_obs``.

Fabric and observation clocks
-----------------------------

The fabric trunk starts at the ``clk_fabric`` pin and runs about 2 um west of the core trunk, with the same cells and
spacing, to a BUFx12 head beside the root. Its leaf tree climbs back to the register interface in the north centre.
Delay buffers after the head bring the fabric tree's mean latency up to that of the core crossing registers, which are
the core registers at either end of a path between ``clk_fabric`` and ``clk_core``. In run p18 the stage printed:

.. code-block:: text

    cts: 53 core and 95 fabric registers at the crossing
    cts: aim 278.0 ps, fabric 202.7
    cts: aim 278.0 ps, fabric 239.0
    cts: aim 278.0 ps, fabric 264.6
    cts: aim 278.0 ps, fabric 290.1

The first of the three delay buffers added 36.3 ps and the others 25.6 and 25.5 ps, so the fabric tree ended 12.1 ps
after the aim. Routed, the 95 fabric crossing registers averaged 286.5 ps and the 52 core ones that the clock report
found averaged 270.9 ps. In run p32 the stage found 51 core and 95 fabric crossing registers, aimed at 298.2 ps and
ended at 290.8 ps with three delay buffers again. There the clock report puts the routed crossing registers of the two
clocks within 5.9 ps of each other.

The observation trunk runs east from the ``clk_obs`` pin along the north edge to the channel between the capture RAMs,
and south to a point above them. The last trunk buffer is the head of the leaf tree that reaches the write side of the
observation FIFO, through its word gates.

Wiring
------

Every clock net above the leaf trees (the port nets, the trunks, the heads, the regional gates' outputs and the delay
buffers) has a non-default rule of twice the width and twice the spacing, 33 nets in run p18. The leaf trees take no
non-default rule, because with the wide spacing the accumulate tree's upper nets overflowed the gcell edge under the
south corner of ``u_gram0``. The router takes clock nets on M4 to M7, and the stage estimates every clock wire with the
resistance and capacitance of M5.

The tree cells are set don't-touch once the regions are balanced (446 cells in run p18). The trunk buffers, the heads,
the regional gates and the memory gates are set FIRM. The bank gates and the delay buffers are left to legalization.

Placed cells
------------

Positions in the final database of run p18:

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - x (um)
     - y (um)
   * - ``clock_core_trunk_0``
     - BUFx16f_ASAP7_75t_L
     - 114.16
     - 112.45
   * - ``clock_core_trunk_1``
     - BUFx16f_ASAP7_75t_L
     - 113.29
     - 98.95
   * - ``clock_core_trunk_2``
     - BUFx16f_ASAP7_75t_L
     - 111.73
     - 85.73
   * - ``clock_core_trunk_3``
     - BUFx16f_ASAP7_75t_L
     - 110.11
     - 72.23
   * - ``clock_core_trunk_4`` (root)
     - BUFx16f_ASAP7_75t_L
     - 108.11
     - 58.72
   * - ``u_cg_act.u_icg``
     - ICGx4_ASAP7_75t_SL
     - 108.30
     - 59.81
   * - ``u_cg_cap.u_icg``
     - ICGx4_ASAP7_75t_SL
     - 112.08
     - 57.11
   * - ``u_cg_acc.u_icg``
     - ICGx4_ASAP7_75t_SL
     - 108.51
     - 54.67
   * - ``u_cg_slv.u_icg``
     - ICGx4_ASAP7_75t_SL
     - 105.60
     - 57.11
   * - ``clock_core_always_on``
     - BUFx12_ASAP7_75t_L
     - 111.67
     - 59.81
   * - ``clock_act_delay_0``
     - BUFx4_ASAP7_75t_L
     - 107.92
     - 59.53
   * - ``clock_always_on_delay_0``
     - BUFx4_ASAP7_75t_L
     - 111.38
     - 59.53
   * - ``clock_fabric_trunk_0`` to ``_4``
     - BUFx16f_ASAP7_75t_L
     - 112.21 to 106.60
     - 112.45 to 58.72
   * - ``clock_fabric_head``
     - BUFx12_ASAP7_75t_L
     - 105.03
     - 59.53
   * - ``clock_fabric_delay_0`` to ``_2``
     - BUFx4_ASAP7_75t_L
     - 104.41 to 104.95
     - 59.27 to 59.53
   * - ``clock_obs_trunk_0`` to ``_6``
     - BUFx16f_ASAP7_75t_L
     - 115.88 to 198.23
     - 112.45 to 112.73
   * - ``clock_obs_trunk_7``, ``_8``
     - BUFx16f_ASAP7_75t_L
     - 198.18, 198.13
     - 99.23, 86.00
   * - gain table gates (``u_gt0`` to ``u_gt4``)
     - ICGx8DC_ASAP7_75t_SL
     - 35.96 to 101.41
     - 111.38 to 111.92
   * - Gram bank gates
     - ICGx8DC_ASAP7_75t_SL
     - 105.89, 114.21
     - 31.18 to 31.72
   * - basis buffer gates
     - ICGx8DC_ASAP7_75t_SL
     - 85.54, 130.57
     - 74.66
   * - capture RAM gates
     - ICGx8DC_ASAP7_75t_SL
     - 186.62, 208.66
     - 83.56

The bank gates stand at the centres of their register groups. Run p32 has a delay buffer after the capture and solve
gates as well (``clock_cap_delay_0`` and ``clock_slv_delay_0``), as described under Leaf trees and balancing.

Measured latencies
------------------

Measured by the clock report (``scripts/clock_report.tcl``, run by ``make clock-report-final`` among the project's own
scripts at the end of ``make signoff``) on the final database of run p32 in run s31, with the extracted parasitics of
``build/pnr/5_final.spef``. The figures are late arrivals at the slow corner (0.63 V, 100 C) with the constraints'
derates. The macros have typical timing only, so the figures at their clock pins are estimates. The tree is built once
for the one layout and nothing in it depends on the speed grade, so the latencies hold at 1228.8 MHz and at
1474.56 MHz alike. Only the enable slacks depend on the grade.

.. list-table::
   :header-rows: 1

   * - Region
     - Gate clock pin (ps)
     - Sinks
     - Leaf latency (ps)
   * - actuator
     - 121.6
     - 2,409
     - 278.7 to 300.4
   * - capture
     - 122.2
     - 341
     - 282.6 to 296.5
   * - accumulate
     - 122.3
     - 3,481
     - 278.4 to 300.9
   * - solve
     - 122.3
     - 1,653
     - 285.0 to 299.2
   * - always-on
     -
     - 330
     - 277.9 to 287.8

The sinks of a gated region include its macro pins, the registers behind its leaf gates and its spare flops. The
always-on row counts its spare flops and leaves out the 64 registers behind its two bank gates, which lie at 281.5 to
286.6 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
   * - ``clk_core`` skew across all regions
     - 23.0 ps
     - 80 ps
   * - ``clk_core`` skew without macro pins
     - 23.0 ps
     -
   * - ``clk_core`` insertion delay
     - 300.9 ps
     - 350 ps
   * - regional gate clock pins
     - 121.6 to 122.3 ps
     - 100 to 150 ps
   * - macro clock pins
     - 281.0 to 297.0 ps
     - 350 ps
   * - ``clk_fabric`` against ``clk_core`` at the crossing registers
     - 5.9 ps
     - 80 ps
   * - ``clk_fabric`` insertion delay, skew
     - 289.2 ps, 3.0 ps
     - 350 ps, 80 ps
   * - ``clk_obs`` insertion delay, skew
     - 277.7 ps, 5.0 ps
     - 350 ps, 80 ps
   * - worst leaf gate enable setup at SS, 1474.56 and 1228.8 MHz
     - 99.2 ps, 234.9 ps
     - 0 ps
   * - worst leaf gate enable hold at FF
     - 51.6 ps
     - 0 ps
   * - worst regional gate enable setup at SS, 1474.56 and 1228.8 MHz
     - 256.6 ps, 392.3 ps
     - 0 ps
   * - worst regional gate enable hold at FF
     - 151.6 ps
     - 0 ps
   * - SLVT share of 53,397 instances
     - 10.6 %
     - 35 %
   * - utilization
     - 58.9 %
     - 62 %

The skew across regions is the spread of all leaf latencies. The earliest leaf is in the always-on region at 277.9 ps
and the latest in the accumulate region at 300.9 ps, 23.0 ps later. Most of it lies inside the accumulate region, which
spans 22.5 ps up to the basis generator's lag registers behind a clone of ``u_adapt.u_basis.u_lags_gate`` (299.6 to
300.9 ps). Between regions, the earliest leaves lie within 7.1 ps of each other (277.9 to 285.0 ps) and the latest
within 13.1 ps (287.8 to 300.9 ps). The fabric figure is the larger of the two offsets between the earliest and latest
crossing registers of either clock.

Sign-off's own clock figures count registers only. For run s31, under the configurations of both grades alike, the
mean clock arrival at SS in func mode is 268.5 ps on ``clk_core``, 270.1 ps on ``clk_fabric`` and 254.6 ps on
``clk_obs``, and the clock skew is 25.6 ps. The port registers lie within 9.6 ps of their clock's mean in func mode
(``u_actuator.g_branch[0].u_cmul.u_real_i_high.sum[16]`` on ``clk_core``) and within 13.3 ps of the scan clock's in
shift mode (``u_rst_obs_sync.stage2``). The worst clock-pin slew is 32.2 ps at TT, at
``u_adapt.u_basis.term9[22]``.

Spare flops
-----------

Each spare cell cluster holds one spare flop (``spare_NNN_dff``, ``DFFHQNx1_ASAP7_75t_R``), 82 in run p32 and 83 in
release 2.2's run p23. The placement stage connects each flop's clock pin after placement, before the clock tree is
built. A flop takes the regional net that most ``clk_core`` registers within 10 um of it are counted by, which is a
regional gate's output or the core clock's root, whose loads hang under the always-on head. Each register is counted by
the regional net above its leaf or bank gate. Where no register is that near, or the count ties, the flop takes the
root. No spare flop is therefore clocked by a leaf or bank gate, whose clones update only when their bank loads. In the
control group's dense patch, where ``clk_fabric`` registers stand beside always-on ``clk_core`` registers, the clusters
alternate between the always-on branch and ``clk_fabric`` in order of their distance from the request registers of
``u_core_regs``, the nearest on the always-on branch. The rules and their reasons are given in
*hoylake_dpd specification*, section Spare cells.

The tree builder then takes each spare flop as a sink like any register, so it hangs on a leaf of its region's tree,
of the always-on tree or of the fabric tree. The clock tree stage marks the flops don't-touch only once the trees are
built, because the tree builder stops at a don't-touch sink. The clock report lists every spare flop with its clock
and clock pin latency, and fails on one whose clock pin is open, tied or below a leaf or bank gate. The region sink
counts of the report include the spare flops.

Measured by the clock report on the final database of run p32 in run s31, as under Measured latencies:

.. list-table::
   :header-rows: 1

   * - Clock
     - Spare flops
     - Spare flop clock pins (ps)
     - All sinks of that tree (ps)
   * - actuator
     - 34
     - 285.8 to 296.1
     - 278.7 to 300.4
   * - capture
     - 0
     -
     - 282.6 to 296.5
   * - accumulate
     - 24
     - 279.3 to 298.2
     - 278.4 to 300.9
   * - solve
     - 7
     - 288.9 to 298.1
     - 285.0 to 299.2
   * - always-on ``clk_core``
     - 10
     - 278.3 to 286.4
     - 277.9 to 287.8
   * - ``clk_fabric``
     - 7
     - 286.2 to 288.3
     - 286.2 to 289.2

By clock port, 75 spare flops are on ``clk_core`` and 7 on ``clk_fabric``. No spare flop is at either end of the
``clk_core`` skew (277.9 and 300.9 ps), and the ``clk_fabric`` spare flops reach down to the earliest sinks of their
tree. The fabric range is the report's insertion delay less its skew. The trees of releases 2.2 and 3.0 were built with
the spare flops among the sinks, and compare with release 2.1's as follows:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run p18 (release 2.1)
     - Run p23 (release 2.2)
     - Run p32 (release 3.0)
   * - regional gate clock pins
     - 121.7 to 122.3 ps
     - 122.2 to 122.6 ps
     - 121.6 to 122.3 ps
   * - ``clk_core`` insertion delay, skew across all regions
     - 295.4 ps, 35.9 ps
     - 303.3 ps, 34.6 ps
     - 300.9 ps, 23.0 ps
   * - ``clk_fabric`` against ``clk_core`` at the crossing registers
     - 23.5 ps
     - 5.5 ps
     - 5.9 ps
   * - ``clk_fabric`` insertion delay, skew
     - 287.3 ps, 2.1 ps
     - 286.9 ps, 2.9 ps
     - 289.2 ps, 3.0 ps
   * - ``clk_obs`` insertion delay, skew
     - 289.4 ps, 6.1 ps
     - 297.2 ps, 18.4 ps
     - 277.7 ps, 5.0 ps
   * - worst regional gate enable setup at SS, 1474.56 and 1228.8 MHz
     - 287.0 ps, 422.7 ps
     - 259.8 ps, 395.5 ps (``u_cg_cap``)
     - 256.6 ps, 392.3 ps (``u_cg_act``)
   * - worst leaf gate enable setup at SS, 1474.56 and 1228.8 MHz
     - 108.8 ps, 244.5 ps
     - 109.2 ps, 244.9 ps (``u_adapt.u_basis.u_lags_gate``)
     - 99.2 ps, 234.9 ps (``u_adapt.u_basis0.u_clk_gate``)
   * - worst regional and leaf gate enable hold at FF
     - 132.9 ps, 49.3 ps
     - 132.3 ps, 55.9 ps
     - 151.6 ps, 51.6 ps

In release 3.0 the three SATURATED registers are ordinary synthesized registers and sinks of the trees like any
other: ``u_actuator.evt_saturated`` on the actuator's tree, and ``u_core_regs.sticky[6]`` and
``u_core_regs.irq_enable[6]`` on the always-on tree. No spare flop carries logic. In release 2.3, ECO 2 had made them
from the spare flops ``spare_049_dff``, ``spare_034_dff`` and ``spare_036_dff`` of release 2.2's layout, connecting
only their data and output pins, and the clock report on ECO 2's database (run e5) gave their clock pins within 0.8 ps
of run p23's.

Compact outline (release 3.1)
-----------------------------

The compact outline is built by the same clock tree stage, which finds the basis buffers, the capture RAMs and the
ports by query. The trunk plan is the same, and only the positions change (*hoylake_dpd specification*, section
Compact derivative for the eight-chain front end (release 3.1)). The root point lies midway between ``u_basis0`` and
``u_basis1`` at half the core's height, at 98.11, 51.84 in the core (run p33). The core trunk keeps five BUFx16f
buffers, from 103.69, 102.18 down to the root, and is about 5 um shorter than the main outline's. The fabric trunk
runs 2 um west of it with five buffers, and the observation trunk takes eight buffers along the north edge and down
into the capture channel.

The stage balanced the regions as follows. The capture region's first buffer overshot the aim by 16.1 ps, and the
always-on region stayed 12.0 ps early, which is less than half a buffer:

.. code-block:: text

    cts: aim 289.0 ps, act 266.6, cap 274.0, acc 289.0, slv 269.9, always_on 244.4
    cts: aim 289.0 ps, act 294.2, cap 305.1, acc 289.0, slv 297.3, always_on 277.0
    cts: crossing registers, core 277.0 ps, fabric 264.8 ps

Measured by the clock report on the final database of run p33, with extracted wires, against release 3.0's run p32:

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - Main outline, run p32
     - Compact outline, run p33
   * - regional gate clock pins (``u_cg_act``, ``u_cg_cap``, ``u_cg_acc``, ``u_cg_slv``)
     - 121.6, 122.2, 122.3, 122.3 ps
     - 120.5, 120.7, 121.2, 121.1 ps
   * - ``clk_core`` insertion delay, skew
     - 300.9 ps, 23.0 ps
     - 305.7 ps, 47.2 ps
   * - register latency by region: always-on, actuator, capture, accumulate, solve
     - within 277.9 to 300.9 ps
     - 264.4 to 271.1, 275.5 to 303.6, 290.1 to 300.9, 258.5 to 292.6, 285.0 to 305.7 ps
   * - leaf gate clock pins, gate delays (133 gates)
     - 248.0 to 272.2 ps, 21.2 to 32.0 ps
     - 241.0 to 274.8 ps, 21.1 to 31.3 ps
   * - macro clock pins
     - 281.0 to 297.0 ps
     - 275.7 to 300.9 ps
   * - ``clk_fabric`` against ``clk_core`` at the crossing registers
     - 5.9 ps
     - 10.5 ps
   * - ``clk_fabric`` insertion delay, skew
     - 289.2 ps, 3.0 ps
     - 261.6 ps, 2.8 ps
   * - ``clk_obs`` insertion delay, skew
     - 277.7 ps, 5.0 ps
     - 273.7 ps, 8.2 ps
   * - worst regional gate enable setup at SS, 1474.56 and 1228.8 MHz
     - 256.6 ps, 392.3 ps (``u_cg_act``)
     - 272.8 ps, 408.5 ps (``u_cg_act``)
   * - worst leaf gate enable setup at SS, 1474.56 and 1228.8 MHz
     - 99.2 ps, 234.9 ps (``u_adapt.u_basis0.u_clk_gate``)
     - 70.5 ps, 206.2 ps (``u_adapt.u_basis1.u_clk_gate``)
   * - worst regional and leaf gate enable hold at FF
     - 151.6 ps, 51.6 ps
     - 134.9 ps (``u_cg_slv``), 54.6 ps

Each regional gate is reached within the specification's 100 to 150 ps, and every skew is within 80 ps. The core skew
is twice release 3.0's. It comes from the spread between the regions' latencies, about 28 ps after balancing, and
from the accumulate region's early sinks, which start at 258.5 ps, 6 ps before the always-on region and 17 ps
before the actuator region. The 56 spare flops hang on always-on ``clk_core`` (8), the actuator (19), accumulate
(13) and solve (8) regions and on ``clk_fabric`` (8), with clock pins at 258.9 to 302.1 ps.

Both causes were traced after the release (run record *Compact outline of release 3.1 (runs p33, s33 and s34)*,
section Clock skew, hold cells and a port's hold traced (runs k1 and k2)). The early sinks are the basis unit's and
the feed's control registers, which the leaf-gate step made about 29 ps earlier as it moved the clock gates of the
Gram banks, ``u_basis1`` and three basis bank gates between the nets of their branch; the step measures each gate
that it moves, but not the gates and registers left on the nets that the move unloads. The late end is the solve region,
whose one balancing buffer of about 25 ps set its mean 8.3 ps after the aim. Neither step was changed in release 3.1,
since the main outline's tree had to stay as release 3.0 built it.

Clock-tree revision (release 3.2)
---------------------------------

Release 3.2 keeps the trunks, the root, the regional gates, the heads and the tree builder's settings, and changes
three steps below them (*hoylake_dpd specification*, section Clock-tree revision on both outlines (release 3.2)).

The tree builder still takes the leaf gates as sinks and puts each gate's clock pin ahead of the registers by about
the gate's lag. The bank gates are now placed as ``ICGx8DC`` in SLVT, the cell that they used to end at. A gate more
than 3 ps off its aim, the mean of the registers on its region's tree, is tried at every size of its cell
(``ICGx8DC``, ``ICGx6p67DC``, ``ICGx5p33DC``, ``ICGx4DC``), which moves a memory gate with its short lag by up to 13
ps. Moves between nets are then tried in passes, each judged as a whole, and one is taken only where it shifts the
registers of the nets that it leaves and joins by 2 ps at most. On both outlines no move met that. Every size that the
stage chooses is final, and the final netlists hold the stage's cells gate for gate: on the main outline 109
``ICGx8DC``, 3 ``ICGx6p67DC``, 10 ``ICGx5p33DC`` and 11 ``ICGx4DC``, on the compact one 114, 2, 10 and 7.

The balancing fixes its aim at the latest region's mean and gives each other region the chain of delay cells that
brings its mean nearest the aim, tried with the cells at their place: coarse ``BUFx4_ASAP7_75t_L`` cells of about 25
ps and a tail of one or two larger buffers of 6 to 20 ps. The fabric head is balanced the same way to the core's
crossing registers. The stage's log:

.. code-block:: text

   main outline (runs p40 and p42)
   cts: aim 286.6 ps, act 271.1, cap 261.7, acc 286.6, slv 273.2, always_on 262.7
   cts: balanced, act 285.1, cap 286.1, acc 286.6, slv 284.7, always_on 289.3
   cts: crossing registers, core 288.7 ps, fabric 289.7 ps
   compact outline (runs p41 and p43)
   cts: aim 284.4 ps, act 264.9, cap 275.6, acc 284.4, slv 272.7, always_on 244.5
   cts: balanced, act 283.6, cap 283.1, acc 284.4, slv 284.6, always_on 284.8
   cts: crossing registers, core 284.2 ps, fabric 283.5 ps

The stage then restitches every scan chain by leaf net before its hold repair, so that a chain's flops on one leaf net
follow each other (*hoylake_dpd scan hand-off*, section Release 3.2). Stitches between leaf nets fall from 4,415 to
647 on the main outline and from 4,391 to 625 on the compact one.

Measured by the clock report on the final databases, with extracted wires, at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Main outline (run p42)
     - Compact outline (run p43)
   * - regional gate clock pins (``u_cg_act``, ``u_cg_cap``, ``u_cg_acc``, ``u_cg_slv``)
     - 122.5, 123.0, 123.2, 123.2 ps
     - 120.4, 120.9, 120.9, 120.9 ps
   * - ``clk_core`` insertion delay, skew with the memory clock pins
     - 287.7 ps, 18.8 ps
     - 295.4 ps, 25.8 ps
   * - region mean and spread: always-on
     - 278.1 ps, 11.0 ps
     - 276.2 ps, 7.1 ps
   * - actuator
     - 276.3 ps, 11.4 ps
     - 277.8 ps, 8.7 ps
   * - capture
     - 279.1 ps, 9.4 ps
     - 274.6 ps, 8.9 ps
   * - accumulate
     - 280.3 ps, 13.8 ps
     - 278.7 ps, 24.3 ps
   * - solve
     - 279.8 ps, 11.3 ps
     - 281.2 ps, 10.9 ps
   * - leaf gates' sinks against their region's mean, 109 gates of ``clk_core``
     - -7.3 to +4.9 ps
     - -6.2 to +7.1 ps
   * - leaf gate clock pins, gate delays (133 gates)
     - 227.5 to 261.8 ps, 21.9 to 42.8 ps
     - 236.3 to 255.2 ps, 21.2 to 40.4 ps
   * - macro clock pins
     - 271.5 to 282.5 ps
     - 271.3 to 282.7 ps
   * - ``clk_fabric`` against ``clk_core`` at the crossing registers
     - 12.4 ps
     - 7.7 ps
   * - ``clk_fabric`` insertion delay, skew
     - 289.3 ps, 2.8 ps
     - 281.6 ps, 2.9 ps
   * - ``clk_obs`` insertion delay, skew
     - 287.6 ps, 5.0 ps
     - 274.5 ps, 7.9 ps
   * - worst leaf gate enable setup at SS, 1474.56 and 1228.8 MHz
     - 67.8 ps, 203.5 ps (``u_adapt.u_basis1.u_clk_gate``)
     - 104.7 ps, 240.4 ps (``u_adapt.u_basis0.u_clk_gate``)
   * - worst leaf gate enable hold at FF
     - 47.2 ps
     - 66.8 ps
   * - spare flops' clock pins
     - 272.1 to 288.6 ps (82 flops)
     - 274.4 to 284.1 ps (56 flops)

Each regional gate is reached within the specification's 100 to 150 ps, and every skew is within 80 ps. The region
means lie within 4.0 ps of each other on the main outline and 6.6 ps on the compact one. The compact skew comes from
the accumulate region alone, between the basis unit's sample gate, whose registers lie 5.1 ps before the region's
mean, and a register of the region's own tree at 295.4 ps. The smaller memory gates lag their clock pins by up to 42.8
ps, against 32.0 ps for an ``ICGx8DC``. The run record *Clock-tree revision of release 3.2 (runs k3 to k10, p34 to
p43)* compares these figures with release 3.1's.

Release 3.3
-----------

Release 3.3 adds three reset synchronizer flops to the netlist and lays out both outlines again with release 3.2's
stages, trunks, root and regional gates (runs p44 and p45). The clock report on the final databases, with extracted
wires, at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Main outline (run p44)
     - Compact outline (run p45)
   * - regional gate clock pins (``u_cg_act``, ``u_cg_cap``, ``u_cg_acc``, ``u_cg_slv``)
     - 121.6, 121.7, 122.1, 122.1 ps
     - 120.5, 121.0, 121.1, 121.1 ps
   * - ``clk_core`` insertion delay, skew with the memory clock pins
     - 284.8 ps, 16.1 ps
     - 286.4 ps, 21.5 ps
   * - region mean and spread: always-on
     - 278.5 ps, 11.6 ps
     - 273.5 ps, 8.8 ps
   * - actuator
     - 277.3 ps, 13.4 ps
     - 275.1 ps, 16.6 ps
   * - capture
     - 278.1 ps, 12.8 ps
     - 273.7 ps, 9.2 ps
   * - accumulate
     - 278.6 ps, 14.3 ps
     - 275.2 ps, 17.7 ps
   * - solve
     - 280.1 ps, 11.4 ps
     - 278.1 ps, 19.5 ps
   * - leaf gates' sinks against their region's mean, 109 gates of ``clk_core``
     - -9.5 to +4.7 ps, 7 gates more than 5 ps off
     - -11.8 to +10.4 ps, 26 gates more than 5 ps off
   * - leaf gate clock pins, gate delays (133 gates)
     - 224.2 to 264.0 ps, 22.3 to 42.8 ps
     - 222.2 to 255.3 ps, 20.7 to 42.5 ps
   * - macro clock pins
     - 268.7 to 278.4 ps
     - 266.3 to 282.5 ps
   * - ``clk_fabric`` against ``clk_core`` at the crossing registers
     - 10.8 ps
     - 11.1 ps
   * - ``clk_fabric`` insertion delay, skew
     - 289.8 ps, 3.7 ps
     - 283.0 ps, 1.7 ps
   * - ``clk_obs`` insertion delay, skew
     - 290.9 ps, 6.3 ps
     - 269.8 ps, 5.4 ps
   * - worst leaf gate enable setup at SS, 1474.56 and 1228.8 MHz
     - 78.4 ps, 214.1 ps (``u_adapt.u_basis0.u_clk_gate``)
     - 91.4 ps, 227.1 ps (``u_adapt.u_cap_obs.u_clk_gate``)
   * - worst leaf gate enable hold at FF
     - 65.2 ps
     - 56.6 ps

Each regional gate is reached within the specification's 100 to 150 ps, and every skew is within 80 ps. The region
means lie within 2.8 ps of each other on the main outline and 4.6 ps on the compact one. The leaf gates are further
off their region's mean than in release 3.2 (7 and 26 gates more than 5 ps off, against 4 and 5). On the main outline
all seven are memory gates, and the earliest are the capture RAMs' gates, 9.5 and 9.4 ps early. On the compact outline
the earliest are the gain tables' write gates (``u_gt3.u_wclk_gate`` 11.8 ps early) and the latest the feed's staging
gates (10.4 ps late). The clock-tree stage's own estimate had 8 and 3 gates more than 5 ps off. The skew of each outline
is nevertheless lower than release 3.2's (18.8 and 25.8 ps).
