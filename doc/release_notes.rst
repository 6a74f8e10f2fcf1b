hoylake_dpd release notes
=========================

A release of hoylake_dpd is named by the commit that holds its inputs and its sign-off record, and it is rebuilt and
judged from a clean clone of that commit with ``make signoff`` (*hoylake-dpd*, section Releases). Figures are at SS,
0.63 V, 100 C with 5% OCV unless noted, and each names the run that made it. Every figure that passes through a memory
rests on the memories' typical-only views and is an estimate.

Release 3.3
-----------

Release 3.3 repairs the AXI slave, which could take an address or data at a fabric edge at which the synchronized
core or fabric reset was already asserted, and lays out both outlines again from the new netlist with release 3.2's
flow (runs p44 and p45). The outlines, floorplans, constraints and sign-off limits are release 3.2's. The repair and
its runs are in the run record *AXI acceptance at a reset's onset (release 3.3, runs p44, p45 and s39 to s41)*, and its
review in the cases R1 to R4 of *hoylake_dpd design review* (section Reset onset at the AXI slave (release 3.3)).

Changes
~~~~~~~

- The core reset synchronizer has four stages and the fabric reset synchronizer three (``dpd_reset_sync``). The AXI
  slave opens its ready outputs only while the second stage of both shows no reset, so no AR, AW or W is taken at a
  fabric edge at which either synchronized reset is asserted. The ready outputs stay flop outputs. *hoylake_dpd
  interface*, section Resets, gives the last and first edges that can take an access around each reset, counted at
  the ports. The core reset reaches the core two core cycles later than before and the fabric reset one fabric cycle
  later.
- The probe testbench has two new runs, ``core_reset_onset`` and ``fabric_reset_onset``, which failed on release
  3.2's RTL and pass on release 3.3's. The main testbench is unchanged.
- The scan stitch and the floorplan check know the synchronizer stages by name. The design has 8,944 scan flops, and
  the scan tables, the hand-off views and the planted scan-table fault were renewed for both outlines.
- The route ECO stage's func session also repairs the pins over their slew or capacitance limit on nets that case
  analysis holds constant, the ``scan_en`` tree, which no timed session saw and sign-off checks. Run s40 failed the
  compact outline's electrical check on one such net (388 ps against 320 ps). The step resized its driver on the
  compact outline and changed nothing on the main one.
- The documents were brought into line with the design where they were false or silent: AW and W are accepted
  independently, the slave holds one more read and one more write while it serves an access, the core reset keeps the
  gain tables, and OBS_GAIN, SHIFT and LAMBDA must not be written while BUSY (*hoylake_dpd interface*, sections
  AXI4-Lite, Registers, Requests that meet and Resets).

Costs
~~~~~

The costs are totals against release 3.2. The setup, hold, area, wirelength, IR drop and power figures are sign-off's
(run s40 for release 3.3, run s38 for release 3.2), the clock figures the clock report's, and power and IR drop are
estimates.

.. list-table::
   :header-rows: 1

   * - Cost
     - Main outline, release 3.2
     - Main outline, release 3.3
     - Compact outline, release 3.2
     - Compact outline, release 3.3
   * - placed instances, spares within
     - 52,172, 1,312
     - 53,139, 1,312
     - 51,655, 896
     - 52,285, 896
   * - hold cells, repair buffers
     - 1,435, 1,600
     - 1,549, 1,884
     - 1,497, 1,537
     - 1,655, 1,822
   * - cell area
     - 7,241.4 um2
     - 7,308.7 um2 (+0.9%)
     - 7,211.3 um2
     - 7,286.3 um2 (+1.0%)
   * - total wirelength
     - 333,157 um
     - 337,570 um (+1.3%)
     - 329,674 um
     - 337,778 um (+2.5%)
   * - setup at SS, 1228.8 / 1474.56 MHz
     - +149.6 / +39.2 ps
     - +150.9 / +38.9 ps
     - +105.1 / +30.4 ps
     - +150.3 / +37.8 ps
   * - hold at FF, func / shift
     - +8.6 / +8.4 ps
     - +7.1 / +1.5 ps
     - +7.3 / +8.3 ps
     - +9.6 / +8.0 ps
   * - ``clk_core`` insertion, skew
     - 287.7, 18.8 ps
     - 284.8, 16.1 ps
     - 295.4, 25.8 ps
     - 286.4, 21.5 ps
   * - leaf gates more than 5 ps off, final database
     - 4 of 109
     - 7 of 109
     - 5 of 109
     - 26 of 109
   * - SLVT share of instances
     - 9.0%
     - 8.5%
     - 9.1%
     - 9.0%
   * - static IR drop, VDD, 1228.8 / 1474.56 MHz
     - 0.79% / 0.95%
     - 0.88% / 1.06%
     - 0.94% / 1.12%
     - 0.94% / 1.12%
   * - power at TT, 1228.8 / 1474.56 MHz
     - 69.1 / 82.6 mW
     - 69.3 / 82.9 mW (+0.3%, +0.3%)
     - 69.2 / 82.7 mW
     - 69.9 / 83.6 mW (+1.0%, +1.0%)

The RTL adds three flops and one gate. The rest of the difference comes from the layout, which the new netlist took down
another path: the clock-tree stage's setup repair ended at -34.2 and -38.0 ps on the stage's wires (release 3.2: +13.1
and +12.4 ps), after sizing 18,268 cells on the main outline, and the route stage's repair then met timing with more
repair buffers and more cell area. The worst hold ends moved to the observation inputs, +1.5 ps in shift mode on the
main outline. The route ECO stage saw every end at +5.6 ps or more with its own extraction, above its margin of 5 ps,
and so left them. The repair buffers are the cells of the timing and electrical repairs (``rebuffer*`` and
``load_slew*``) and the hold cells those of the hold repairs, the side-branch step and the ECO stage (``hold*`` and
``eco_*_hold_*``), counted by name in the final DEF.

Sign-off
~~~~~~~~

Run s41 ran ``make signoff SIGNOFF_ARGS=--record THREADS=8`` on runs p44 and p45 and gave SIGNOFF PASS under
``hoylake_dpd``, ``hoylake_dpd_1474``, ``hoylake_dpd_compact`` and ``hoylake_dpd_compact_1474``, with the record written
for each, in 86 minutes. The project's scripts passed on both layouts: the clock report, the scan shift simulation of
all 16 chains, the scan table check, the four-state simulation and the floorplan check. Under ``hoylake_dpd`` the 11
planted faults were caught, and under ``hoylake_dpd_compact`` the planted fault ``compact_placement_over_bound``. The
main outline's figures equal those of run s40, which had passed both of its configurations before the compact outline's
scan enable net failed. The release's inputs and record stand at commit 7227091, whose check from a clean clone with
``make signoff SIGNOFF_ARGS=--release`` has not been run. CI (``.ci/run`` in a fresh clone with an empty ``HOME`` and
``THREADS=4``) passed at 95167d6 in 10.6 minutes, beside run s41, and at d207037, which adds the record and documents,
in 7.0 minutes.

The compact outline's cell area and workload power rise by 1.0% against release 3.2, at the 1% tolerance that release
3.2 set for its own costs, and its wire by 2.5%, from the clock-tree stage's other path on the new netlist.

Still open or estimated:

- The worst hold end of the main outline is the observation input ``obs_in_q1[12]``, +1.5 ps at FF in shift mode,
  which the route ECO stage's extraction sees at least 4 ps better than sign-off's does. The compact outline's are a
  scan stitch in the accumulate lanes (+9.6 ps in func mode) and ``s_axi_wdata[12]`` (+8.0 ps in shift mode).
- The leaf gates of ``clk_core`` are further off their region's mean than in release 3.2: 7 and 26 of 109 more than 5
  ps off on the final databases, up to 9.5 and 11.8 ps, against the aim of none. The skew of both outlines is lower
  than release 3.2's.
- A core reset of one cycle, below the stated minimum of four, can reach the core without the AXI slave seeing it
  (review case R2). The design is unchanged for it.
- The reset-onset runs read the resets inside the design and run on the RTL only. They do not cover AW or W alone, a
  second access waiting behind one in service, the action registers, both resets together or the observation reset.
- The memory-input hold class comes from the macro views' flat 50 ps hold requirement. The memories' power and
  timing views are typical only, so the power figures and the IR drop are estimates.
- The planted fault ``clip_without_valid`` is caught only by the core-reset cases, as in release 3.0.
- No top-level run with eight copies of either outline was made.

Release 3.2
-----------

Release 3.2 corrects the clock-tree stage and lays out both outlines again. Its plan is the section *Clock-tree revision
on both outlines (release 3.2)* of *hoylake_dpd specification*, and its review the cases K1 to K5 of *hoylake_dpd design
review* (section Clock-tree revision (release 3.2)). The RTL, the synthesis and its netlist, the constraints, the
testbenches, the function, the outlines, the floorplans and the placements are release 3.1's, and so are the sign-off
limits of all four configurations.

Changes
~~~~~~~

- The clock-tree stage keeps the tree builder's places for the leaf gates, tries each gate more than 3 ps off its aim
  at every size of its cell, and moves gates between nets in passes that are judged as a whole, a move taken only
  where it shifts the registers of both nets by 2 ps at most. Branches are pruned only after the pass to keep is
  chosen. The bank gates are placed as ``ICGx8DC``, and every gate cell that the stage chooses is final.
- The balancing fixes its aim first and gives each region, and the fabric tree, the chain of delay cells that brings
  its mean nearest the aim, tried with the cells at their place from a coarse cell of about 25 ps and tails of fine
  cells of 6 to 20 ps.
- The clock-tree stage restitches every scan chain by leaf net before its hold repair. Each chain keeps its flops,
  length, inversion and closing flop, and the scan tables of both outlines were written again.
- The route stage's setup repair swaps no threshold voltage.
- The clock report gives each region's spread and mean and each leaf gate's sinks against its region's. ``make
  hold-cells`` gives the launch side of every hold cell, the padded scan stitches by leaf net and the ends of the cells
  in front of other gates, and ``make leaf-gate-trace`` reports every leaf gate on the final trees.
- The planted scan-table fault of ``hoylake_dpd`` names chain 5's new row.

Costs
~~~~~

The costs are totals against release 3.1. The setup, hold, area, wirelength, IR drop and power figures are sign-off's
(run s38 for release 3.2, runs s31 and s34 for release 3.1), and power and IR drop are estimates.

.. list-table::
   :header-rows: 1

   * - Cost
     - Main outline, release 3.1
     - Main outline, release 3.2
     - Compact outline, release 3.1
     - Compact outline, release 3.2
   * - placed instances, spares within
     - 53,397, 1,312
     - 52,172, 1,312
     - 52,838, 896
     - 51,655, 896
   * - hold cells, on register inputs
     - 2,467, 1,311
     - 1,435, 397
     - 2,866, 1,539
     - 1,497, 513
   * - repair buffers
     - 1,704
     - 1,600
     - 1,478
     - 1,537
   * - cell area
     - 7,288.4 um2
     - 7,241.4 um2 (-0.6%)
     - 7,243.1 um2
     - 7,211.3 um2 (-0.4%)
   * - total wirelength
     - 322,616 um
     - 333,157 um (+3.3%)
     - 319,420 um
     - 329,674 um (+3.2%)
   * - setup at SS, 1228.8 / 1474.56 MHz
     - +101.9 / +27.2 ps
     - +149.6 / +39.2 ps
     - +102.7 / +28.0 ps
     - +105.1 / +30.4 ps
   * - hold at FF, func / shift
     - +6.8 / +8.1 ps
     - +8.6 / +8.4 ps
     - +8.3 / +8.3 ps
     - +7.3 / +8.3 ps
   * - ``clk_core`` insertion, skew
     - 300.9, 23.0 ps
     - 287.7, 18.8 ps
     - 305.7, 47.2 ps
     - 295.4, 25.8 ps
   * - regional gate clock pins, fabric against core
     - 121.6 to 122.3, 5.9 ps
     - 122.5 to 123.2, 12.4 ps
     - 120.5 to 121.2, 10.5 ps
     - 120.4 to 120.9, 7.7 ps
   * - SLVT share of instances
     - 10.6%
     - 9.0%
     - 9.3%
     - 9.1%
   * - static IR drop, VDD, 1228.8 / 1474.56 MHz
     - 0.79% / 0.95%
     - 0.79% / 0.95%
     - 0.93% / 1.12%
     - 0.94% / 1.12%
   * - power at TT, 1228.8 / 1474.56 MHz
     - 69.2 / 82.8 mW
     - 69.1 / 82.6 mW (-0.1%, -0.2%)
     - 68.8 / 82.2 mW
     - 69.2 / 82.7 mW (+0.6%, +0.6%)

The hold cells fall by 1,032 on the main outline and 1,369 on the compact one, most of them on scan stitches that no
longer run between leaf nets, and the cell area with them. The wire grows by about 3%, because the restitched chains
follow the leaf nets rather than the shortest path through each strip. The compact outline's power rises by 0.6% at
1228.8 MHz, within the aim of 1%, with the wire. The repair buffers are the cells of the timing
and electrical repairs (``rebuffer*`` and ``load_slew*``) and the hold cells those of the hold repairs, the side-branch
step and the ECO stage (``hold*`` and ``eco_*_hold_*``), counted by name in the final DEF.

Sign-off
~~~~~~~~

Run s38 ran ``make signoff SIGNOFF_ARGS=--record THREADS=8`` on runs p42 and p43 and gave SIGNOFF PASS under
``hoylake_dpd``, ``hoylake_dpd_1474``, ``hoylake_dpd_compact`` and ``hoylake_dpd_compact_1474``, with the record written
for each, in 103 minutes. The project's scripts passed on both layouts: the clock report, the scan shift simulation of
all 16 chains, the scan table check, the four-state simulation and the floorplan check. Under ``hoylake_dpd`` the 11
planted faults were caught, the renewed scan-table fault among them, and under ``hoylake_dpd_compact`` the planted fault
``compact_placement_over_bound``. The release's inputs and record stand at commit 9754c8b, whose check from a clean
clone with ``make signoff SIGNOFF_ARGS=--release`` has not been run yet. CI (``.ci/run`` in a fresh clone with an
empty ``HOME`` and ``THREADS=4``) passed at d4cec41 in 11.8 minutes and at b45c9c0 in 8.2 minutes.

Case P4 and the core-to-fabric crossings, open since release 3.0, are closed on the main outline: ``tx_uplink`` keeps
+74.9 ps at SS at 1474.56 MHz, where release 3.0 had +27.2 ps behind a hold cell, and the core-to-fabric crossings
+229.6 ps (release 3.0: +188.5 ps, release 2.1: +195.5 ps). The worst setup end at that grade is inside the actuator
(``u_actuator.square_q[24]``, +39.2 ps).

Aims and misses:

.. list-table::
   :header-rows: 1

   * - Aim
     - Main outline
     - Compact outline
   * - no leaf gate more than 5 ps off its aim, end of the clock-tree stage
     - 14 of 133, worst +7.6 ps, missed
     - 7 of 133, worst +7.5 ps, missed
   * - region means within 5 ps, end of the clock-tree stage
     - 4.6 ps
     - 1.7 ps
   * - setup at SS at 1474.56 MHz and hold at FF, end of the clock-tree stage, no worse than release 3.1's
     - +13.1 ps (+11.9), +10.0 ps (+10.0)
     - +12.4 ps (+10.2), +10.1 ps (+10.0)
   * - core skew with the memory clock pins, final database
     - 18.8 ps, at most 23.0
     - 25.8 ps, at most 30
   * - hold cells on register inputs
     - 397, fewer than 1,311
     - 513, at most 1,311
   * - memory-input hold cells, reported with their cause
     - 639, the macro model
     - 683, the macro model
   * - setup at SS at 1474.56 MHz, hold at FF in both modes
     - +39.2 ps, +8.6 and +8.4 ps
     - +30.4 ps, +7.3 and +8.3 ps
   * - cell area and workload power no more than 1% above release 3.1's
     - -0.6%; -0.1% and -0.2%
     - -0.4%; +0.6% and +0.6%

Still open or estimated:

- 4 and 5 of the 109 leaf gates of ``clk_core`` on the final databases (14 and 7 of 133 on the stage's wires) keep
  their sinks more than 5 ps from their region's mean, up to 7.3 ps. The late ones are feed gates already at the
  largest gate cell. Six versions of the leaf-gate step were tried (run record *Clock-tree revision of release 3.2
  (runs k3 to k10, p34 to p43)*).
- The memory-input hold class (639 and 683 cells) and most of the class in front of other gates come from the macro
  views' flat 50 ps hold requirement, which the typical-only views set on every input.
- The planted fault ``clip_without_valid`` is caught only by the core-reset cases, as in release 3.0.
- The memories' power and timing views are typical only, so the power figures and the IR drop are estimates.
- No top-level run with eight copies of either outline was made.

Release 3.1
-----------

Release 3.1 adds the compact outline, a second layout of release 3.0's synthesized netlist for the eight-chain front
end, at commit 3f3c6c4. Its plan is the section *Compact derivative for the eight-chain front end (release 3.1)* of
*hoylake_dpd specification*, and its review the cases C1 to C4 of *hoylake_dpd design review* (section Compact
derivative (release 3.1)). The RTL, the synthesis, the constraints of both grades and modes, the testbenches and the
function are release 3.0's. Release 3.0's outline stays the block's main layout, and its views and netlist digest equal
release 3.0's (rebuilt check of run s34).

Changes
~~~~~~~

- ``make`` lays out the one synthesized netlist on two outlines, each in build folders of its own. ``OUTLINE=compact``
  takes the compact outline's figures from ``flow/compact.tcl``, and the main outline's figures stay in the layout
  stages. ``make signoff`` builds both and runs the four sign-off configurations one after another.
- The compact outline has 384 rows, a core of 207.36 x 103.68 um and a die of 211.68 x 108.00 um, and starts at 65%
  utilization, the derivative's figure in place of the specification's 54% (review case C1). Its floorplan was
  derived again from the data flow (review cases C3 and C4).
- The floorplan check and the clock report read their bounds by outline, 53.5% to 62% on the main outline and 64.5%
  to 72% on the compact one (case C2). The planted fault ``compact_placement_over_bound`` of ``hoylake_dpd_compact``
  adds 1,000 um2 of cells to the compact placement, and the check fails it.
- CI also places the compact outline and runs its floorplan check and its early sign-off under both grades.
- ``make congestion-picture`` draws the viewer's wire-demand estimate over a placed DEF, for the run records.
- The compact outline's hand-off views are in ``handoff/compact/``, with its layout picture.

Costs
~~~~~

The costs are totals against release 3.0. The setup, hold, IR drop and power figures are sign-off's, and power and IR
drop are estimates.

.. list-table::
   :header-rows: 1

   * - Cost
     - Release 3.0, main outline
     - Release 3.1, compact outline
   * - die, core
     - 27,460 um2, 25,965 um2
     - 22,861 um2 (-16.7%), 21,499 um2
   * - eight copies, without channels
     - 219,680 um2
     - 182,892 um2
   * - utilization, placed and final
     - 57.7%, 58.9% (run p32)
     - 69.4%, 70.9% (run p33)
   * - placed instances, spares within
     - 53,397, 1,312 spares in 82 clusters (run s31)
     - 52,838, 896 spares in 56 clusters (run p33)
   * - cell area, total wirelength
     - 7,288.4 um2, 322,616 um (run s31)
     - 7,243.1 um2, 319,420 um (run s34)
   * - repair buffers, hold cells
     - 1,704, 2,467 (run p32)
     - 1,478, 2,866 (run p33)
   * - setup at SS, 1228.8 / 1474.56 MHz
     - +101.9 / +27.2 ps (run s31)
     - +102.7 / +28.0 ps (run s34)
   * - hold at FF, func / shift
     - +6.8 / +8.1 ps (run s31)
     - +8.3 / +8.3 ps (run s34)
   * - ``clk_core`` insertion, skew
     - 300.9 ps, 23.0 ps (run p32)
     - 305.7 ps, 47.2 ps (run p33)
   * - regional gate clock pins, fabric against core
     - 121.6 to 122.3 ps, 5.9 ps (run p32)
     - 120.5 to 121.2 ps, 10.5 ps (run p33)
   * - static IR drop, VDD, 1228.8 / 1474.56 MHz
     - 0.79% / 0.95% (run s31)
     - 0.93% / 1.12% (run s34)
   * - power at TT, 1228.8 / 1474.56 MHz
     - 69.2 / 82.8 mW (run s31)
     - 68.8 / 82.2 mW (run s34)

Repair buffers are the cells that the timing and electrical repairs insert (``rebuffer*`` and ``load_slew*``), and
hold cells those of the hold repairs and the side-branch step (``hold*``), counted by name in the final DEF. The
placed instances and cell area are nearly those of release 3.0, because the netlist is the same. The compact layout
has 56 spare clusters against 82. Its clock skew doubles within the limit of 80 ps, and its hold repair adds 399
cells (run record *Compact outline of release 3.1 (runs p33, s33 and s34)*).

Sign-off
~~~~~~~~

Run s34 ran ``make signoff SIGNOFF_ARGS=--record THREADS=8`` on both layouts as make found them built, run p32's on
the main outline and run p33's on the compact one. It gave SIGNOFF PASS under ``hoylake_dpd``, ``hoylake_dpd_1474``,
``hoylake_dpd_compact`` and ``hoylake_dpd_compact_1474``, with the record written for each, and the project's scripts
passed on both layouts. The main outline's figures equal run s31's. Under ``hoylake_dpd`` the 11 planted faults
were caught, and under ``hoylake_dpd_compact`` the planted fault ``compact_placement_over_bound``. Run s35 built
commit 3f3c6c4 from a clean clone with an empty ``build/`` and ran ``make signoff SIGNOFF_ARGS=--release THREADS=8``.
It gave SIGNOFF PASS under all four configurations with nothing open and the record matched, its final DEFs equalled
runs p32's and p33's byte for byte, and the project's scripts passed on both layouts (run record *Release 3.1 (run
s35)*).

Still open or estimated:

- The compact outline's core skew is 47.2 ps against 23.0 ps on the main outline, and its hold repair adds 399 cells
  more, both within their limits. Traced after the release (run record *Compact outline of release 3.1 (runs p33, s33
  and s34)*, runs k1 and k2): the clock-tree stage's leaf-gate moves made the basis unit's and the feed's control
  registers about 29 ps earlier, and one balancing buffer set the solve region 8.3 ps late; most added hold cells
  are on the accumulate region's scan stitches (+315). The two fixes to the clock-tree stage that follow would change
  the main outline's tree too, and are left to a revision that signs off both outlines again.
- Release 3.0's open items stand for both outlines: case P4 and the core-to-fabric crossings on the main outline,
  and the planted fault ``clip_without_valid``, which only the core-reset cases catch.
- The memories' power and timing views are typical only, so the power figures and the IR drop are estimates.
- No top-level run with eight copies of either outline was made.

Release 3.0
-----------

Release 3.0 is the next full-layer revision, at commit b49526e. Its plan is the section *Release 3.0: the next
full-layer revision* of *hoylake_dpd specification*, and its review the cases F1 to F4 of *hoylake_dpd design review*
(section Release 3.0: the next full-layer revision). The function is release 2.3's, and the outline, ports, pin order,
macros, regions, trunk plan, memory and bank clock gates, ``LANES`` = 1, the transmit latency of 11 core cycles, the
16 chains and release 2.2's spare kit, grid and flop clock rules are kept.

Changes
~~~~~~~

- ECO 2 is part of the sources. The RTL, the reference model, the interface, the four-state testbench and the main
  testbench carry the SATURATED bit and its interrupt as ordinary source changes, applied in one commit. ECO 2's
  patches, layout script, make targets, sign-off configurations and hand-off views are no longer in the head, and
  release 2.3 is rebuilt from its own commit. The planted fault of the missing valid is now ``clip_without_valid``, in
  ``hoylake_dpd``'s configuration.
- The three SATURATED registers (``u_actuator.evt_saturated``, ``u_core_regs.sticky[6]`` and
  ``u_core_regs.irq_enable[6]``) are synthesized, placed and stitched like every other register. They are scan flops
  on the chains and in the scan table, and every spare is free again.
- The route ECO stage puts shift-mode hold cells on the failing pins alone, each guarded by its func-mode setup. The
  568 cells of release 2.2 came from the general hold repair padding 470 nets for 28 observation input ends, and the
  new layout needed none (run record *Shift-mode hold repair of release 3.0*, review case F2).
- The clock-tree stage's hold repair leaves alone the late paths of late ends that already meet the margin, and the
  route stage's setup repair aims at +17.0 ps (run record *Hold repair on the late paths of the transmit input class*,
  case P4).
- The clock-tree stage's setup repair no longer sizes buffers into hold delay cells, and the side-branch step counts
  the fabric registers behind the core-to-fabric crossings as late ends (run record *Layout of release 3.0*).
- The register access latency was measured on the RTL for both core phases and is stated in *hoylake_dpd interface*
  as introduced in release 2.0, and ``make access-latency`` holds every access to it in CI (review case F1).
- The ``uplink`` run failed under the project's simulator because of an evaluation-order race in the testbench, not a
  simulator difference or a design fault. The case now restarts its source at falling core edges and checks the
  spacing, and ``make bench-sim`` runs every run under that simulator in CI (*hoylake_dpd verification*, section
  Simulators).
- ``saturated`` gains a five-cycle core reset in clipping traffic, a second case that catches the planted fault.

The main testbench is release 2.3's with cases and checks added. Against release 2.3's ``tb/hoylake_dpd_tb.sv`` with
``eco/tests.patch`` applied (both from bf44487), release 3.0's differs by 37 added lines and none removed (review case
F3). ``diff`` gives the added blocks at lines 2567, 2718 to 2731 and 3985 to 4011 of the new file.

Costs
~~~~~

Placed instances are totals with the spares within them (review case F4). The setup, hold and power figures are
sign-off's, the core-to-fabric figure comes from the worst-path script with sign-off's parasitics, and power is an
estimate.

.. list-table::
   :header-rows: 1

   * - Cost
     - Release 2.1
     - Release 2.3
     - Release 3.0
   * - SATURATED logic
     - none
     - 25 spares, 22 gates and 3 flops (run e5)
     - 3 registers and 5 cells that feed only them, on a fan-in cone of 64 cells shared with other logic (synthesis
       of run p30)
   * - synthesized cells (sign-off), registers
     - 43,018, 8,938 (run s14)
     - 43,018, 8,938 (run s18)
     - 42,138, 8,941 (run s31)
   * - chain lengths, 0 to 13, 14 and 15
     - 584 or 585, 157, 599 (run p18)
     - the same (run p23)
     - 584 or 585, 157, 599 (run p32)
   * - shift-mode hold cells
     - none (run p18)
     - 568 (run p23)
     - none (run p32)
   * - placed instances, spares within
     - 52,924, none (run s14)
     - 54,973, 1,328 spares (run s18)
     - 53,397, 1,312 spares (run s31)
   * - cell area, utilization
     - 7,233.8 um2, 58.7% (run s14)
     - 7,396.7 um2, 59.4% (run s18)
     - 7,288.4 um2, 58.9% (run s31)
   * - setup at SS, 1228.8 / 1474.56 MHz
     - +115.0 / +17.0 ps (run s14)
     - +88.8 / +14.1 ps (run s19)
     - +101.9 / +27.2 ps (run s31)
   * - hold at FF, func / shift, both grades
     - +6.8 / +3.5 ps (run s14)
     - +9.6 / +9.6 ps (run s19)
     - +6.8 / +8.1 ps (run s31)
   * - core to fabric at SS, 1474.56 MHz
     - +195.5 ps (run s14)
     - +123.4 ps (run s18)
     - +188.5 ps (run s31)
   * - power at TT, 1228.8 / 1474.56 MHz
     - 69.2 / 82.8 mW (run s14)
     - 69.7 / 83.3 mW (run s19)
     - 69.2 / 82.8 mW (run s31)

The spare kit, grid and flop clock rules are release 2.2's. The dense patches follow the first placement of the
control group and the actuator's last stages, and the control patch came out narrower than in release 2.2 (88.1 to
136.8 um against 74.8 to 131.3 um in x), so the grid holds 82 clusters of 16 cells (1,312 spares, 118.4 um2) against
83 (1,328). Within 30 um of ECO 2's actuator and control parts, ``make spare-report`` still finds at least twice the
kinds and counts that ECO 2 used. The worst func hold ends are now observation input ports into
``u_obs_fifo.obs_word`` (+6.8 ps at FF), and the worst shift hold end is a register to register hop (+8.1 ps).

Sign-off
~~~~~~~~

Run s31 ran ``make signoff SIGNOFF_ARGS=--record THREADS=8`` on run p32's layout, rebuilt by make byte for byte.
``hoylake_dpd_1474`` gave SIGNOFF PASS. ``hoylake_dpd`` passed every check but the faults, because the planted fault
``scan_table_length`` still named chain 5's row of release 2.2's scan table and its patch no longer applied. The patch
was renewed on release 3.0's row, and ``signoff run signoff/hoylake_dpd.toml --only faults`` then caught all 11 planted
faults (run s31f). The project's own scripts passed. Run s32 built commit b49526e from a clean clone with an empty
``build/`` and ran ``make signoff SIGNOFF_ARGS=--release THREADS=8``. It gave SIGNOFF PASS under both configurations
with nothing open and the record matched, its final DEF equalled run p32's, and the project's own scripts passed (run
record *Release 3.0 (run s32)*).

Still open or estimated:

- Case P4 is listed with its best figure, +27.2 ps at SS at 1474.56 MHz (run s31), above release 2.1's +17.0 ps. The
  class's worst end still carries a hold cell after the AND2 of its uplink decode, which its hold at FF needs because
  its own short branch got only one side-branch cell (run record *Worst paths of release 3.0*). No further attempt is
  made.
- The planted fault ``clip_without_valid`` is caught only after a core reset of four or five cycles. No traffic
  without a reset can catch it, because a refused or absent sample leaves a sum of exactly 0 in the saturation stage.
  ``make bench-sim`` holds this over the testbench's eleven runs (*hoylake_dpd verification*, section Release 3.0).
- The memories' power and timing views are typical only, so the power figures and the IR drop are estimates.

Release 2.3
-----------

The plan is the section *Spare cells and metal-only ECO 2 (releases 2.2 and 2.3)* of *hoylake_dpd specification*,
and its review the cases M1 to M4 of *hoylake_dpd design review*. ECO 2 gives STATUS bit 14 the meaning SATURATED:
sticky, write 1 to clear, cleared by a core reset, and set by every output sample with ``tx_out_valid`` high whose I
or Q was clipped by the saturation stage. IRQ_ENABLE bit 14 enables it onto ``irq``. *hoylake_dpd interface* gives
the rule and the first STATUS read that shows a clip.

At its commit, bf44487, the RTL, model, interface and testbench changes are patches in ``eco/``, which make applies
to a copy of the sources in ``build/eco/src``, so that release 2.2's sources and scripts stay as they are and make
rebuilds release 2.2 first. ``eco/layout.tcl`` then makes the change on release 2.2's final database in metal only
(run e5, run record *ECO 2: the sticky SATURATED status bit*):

- It connects 25 spares by query: the actuator's event register and the control group's ``sticky[6]`` and
  ``irq_enable[6]`` on three spare flops, and 22 spare gates (6 NOR2, 8 INV, 2 NAND2, 2 NAND3, and one each of NOR3,
  AOI21, AO22 and AOI22), which leaves 1,303 of the 1,328 spares free. It taps the saturation stage's clip selects,
  ``valid[9]``, the reset tree, the STATUS and IRQ_ENABLE decodes, ``request_wdata[14]`` and ``request_wstrb[1]``, and
  moves one pin each of the gates before ``ack_rdata[14]`` and ``core_irq`` to the new terms.
- It creates, removes, moves, resizes and swaps no cell and runs no fill insertion or repair. Sign-off's frozen check
  keeps release 2.2's base layers, placement, clock tree, ports, pins, pin order and outline: 0 cells added, removed,
  resized or moved, and 48 nets rerouted (run s19). The wiring changed on M2 to M7 and the vias V1 to V6 in run e5
  (``make eco-layers`` at bf44487).
- The ECO's paths meet setup by +87.1 ps at SS at 1474.56 MHz and +222.8 ps at 1228.8 MHz, and hold by +18.7 ps at
  FF, with the parasitics that sign-off extracted in run s19 (``make eco-paths`` at bf44487). No path needed a spare
  buffer.
- Equivalence and the rtl check compare the ECO's netlist with the patched RTL and its synthesis.
- The ECO's registers (``spare_049_dff`` as ``evt_saturated`` on the actuator's clock, ``spare_034_dff`` as
  ``sticky[6]`` and ``spare_036_dff`` as ``irq_enable[6]`` on the always-on branch) are outside the scan chains, so
  scan does not test them.

The patched testbench adds the run ``saturated``: clips on I only, Q only and both, full scale without a clip, the
write-1-to-clear and a clip in the same cycle as it, the interrupt on and off, a core reset in mid-traffic, clips just
before an uplink stop, no set in bypass, and the exact first STATUS read that shows a clip. It passes at both grades
(run s21). On the patched sources ``make eco-bench`` caught 30 of 30 mutants, 20 of 20 in control logic, and covered
99.3% of lines and 98.6% of branches, as for release 2.1 (run record *ECO 2: the sticky SATURATED status bit*). The
planted fault ``eco2_clip_without_valid`` (the clip without its valid) is in the ECO's configuration and was caught in
run s21. *hoylake_dpd verification* (Release 2.3) lists the cases.

Sign-off judges release 2.3 under ``hoylake_dpd_eco2`` at 1228.8 MHz and ``hoylake_dpd_eco2_1474`` at 1474.56 MHz,
with the specification's limits of each grade and release 2.1's power goals. Run s21 built bf44487 from a clean clone
and ran ``make signoff SIGNOFF_ARGS=--release``. It gave SIGNOFF PASS under all four configurations, release 2.2's and
ECO 2's, with nothing open and the record matched. The ECO's frozen check found no cell added, removed, resized or
moved, both power goals were met, and the project's own scripts passed on both layouts (run record *Release 2.3 (run
s21)*).

Still open or estimated:

- The exact-cycle cases rest on a read accepted at a fabric edge being performed by the core at the fourth core edge
  after it, which the interface does not fix; the testbench says so.
- The planted fault of the missing valid is caught only by the four-cycle core reset case.
- The ECO's three registers are not tested by scan.

Release 2.2
-----------

Release 2.2 adds 83 clusters of 16 spare cells to release 2.1's layout (run record *Layout of release 2.2*): 2 NAND2xp5,
2 NOR2xp33, NAND3xp33, NOR3xp33, AOI21xp5, OAI21xp5, AOI22xp5, AO22x1, 2 INVx2 and BUFx4f in RVT, XOR2xp5 in LVT,
DFFHQNx1 and the tie cell TIELOx1 whose output ties every input of the cluster. The clusters stand on a 15 um grid
outside the macros, halos and pin channels, twice as dense in the control group and the actuator's last stages, and are
fixed and don't-touch. The spare flops are clocked by the regional net of their neighbours, never by a leaf or bank
gate: 10 on the always-on ``clk_core`` branch, 37 in the actuator region, 20 in accumulate, 10 in solve and 6 on
``clk_fabric``. None is in a scan chain; the scan table, the scan shift simulation, the floorplan check and the clock
report count them. ``make spare-report`` counts the spares by kind, by clock and within reach of ECO 2's parts. The RTL
is release 2.1's, frozen at commit 88d4042.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run s14)
     - Release 2.2 (run s18)
   * - spare cells
     - none
     - 1,328, 119.8 um2, 1.59% of the standard-cell area
   * - placed instances (``placed_cells``)
     - 52,924 (48,554)
     - 54,973 (50,603, of them 1,328 spares)
   * - cell area, utilization
     - 7,233.8 um2, 58.7%
     - 7,396.7 um2, 59.4%
   * - setup slack at SS, 1228.8 / 1474.56 MHz
     - +115.0 / +17.0 ps
     - +89.3 / +14.6 ps
   * - hold slack at FF, func / shift
     - +6.8 / +3.5 ps
     - +9.6 / +9.6 ps
   * - power at TT, 1228.8 / 1474.56 MHz (estimate)
     - 69.2 / 82.8 mW
     - 69.7 / 83.3 mW

The 721 placed cells beyond the spares are mostly shift-mode hold buffers of the route ECO stage (568 in run p23). The
worst setup ends at both grades are the ``tx_uplink`` class of case P4 (*hoylake_dpd design review*). Run p23's
side-branch step put the route stage's delay on the transmit input branches and lifted the class from +8.9 ps (run s16
on run p21) to +14.6 ps at 1474.56 MHz (run s18), but two hold buffers on its paths remain, one after the uplink decode
for the ports' own hold and one after the AND gate of ``sample_q[1][3]`` from the clock-tree stage, against +40.3 ps in
release 2.1's run s14 (run record *Worst paths of release 2.2*).

Run s18 recorded release 2.2's figures (commit afb1aa6). Its routing check under ``hoylake_dpd_1474`` was killed for
memory while ECO 2's sign-off ran beside it, and passed when run again alone (run s18b). Run s21 judged release 2.2's
inputs, unchanged at bf44487, under both configurations with the release bars, and run s22 built release 2.2's own
commit, afb1aa6, from a clean clone with ``make signoff SIGNOFF_ARGS=--release``: SIGNOFF PASS under both configurations
with nothing open and the record matched, and the project's own scripts passed.

Still open or estimated:

- Case P4 is improved but not closed, as above.
- The clock-to-fabric crossing paths lost about 72 ps to shift-mode hold buffers (+123.4 ps at 1474.56 MHz in run s18),
  and the input ports' hold rose by about 20 ps; both meet their limits.
- The memories' power and timing views are typical only, so the power figures and the IR drop are estimates.

Release 2.1
-----------

The plan is the section *Power recovery (release 2.1)* of *hoylake_dpd specification*, and its review the cases P1 to
P8 of *hoylake_dpd design review*. Release 2.0's power was measured first, by group and by memory port (run record
*Power recovery of release 2.1*, run s13): 71% of it lay in the memories' estimate, and 40.4 mW at 1228.8 MHz on
memory clock pins, most of it at edges where the port was idle. The changes, each costed in the plan before it was
written:

- Memory clock gates. Each of the 18 memory clock pins has a clock gate in its memory's wrapper, under its regional
  clock, enabled by the enable that the port samples at that edge and forced on by ``scan_en``.
- Register-bank gates. 34 banks, 3,388 flops in all, chosen by the measured duty of their load enables on the workload
  (``make enable-duty``), are clocked through gates enabled by their load conditions, and by their domain's reset where
  they have one. Their hold multiplexers are gone, and sign-off counts 43,018 synthesized cells in run s14 against
  release 2.0's 46,781.
- Actuator partial sums. Their top bits turned out not to be copies (review case P6); the registers are declared from
  bit 0, and the rtl check's exception for them is gone.
- The probe testbench's macro clock check was rewritten for gated pins before the RTL changed, and catches a gate held
  open and a gate that misses an enabled edge.

The layout keeps the outline, pins, macros, regions and chains (run record *Layout of release 2.1*). The clock-tree
stage makes every memory gate an ``ICGx8DC`` in SLVT beside its pin, splits each bank gate by place into clones of at
most 32 registers, and moves each leaf gate's clock pin up its region's tree by the gate's lag, so that the tree
balances through the gates. The leaf trees lost the wide-spacing rule and M4 is open again in the margin under the
Gram banks, which cleared a one-track overflow at ``u_gram0``'s corner.

.. list-table::
   :header-rows: 1

   * - Workload power at TT (mW, estimate)
     - 2.0 at 1228.8 MHz (run s13)
     - 2.1 at 1228.8 MHz (run s14)
     - 2.0 at 1474.56 MHz (run s13)
     - 2.1 at 1474.56 MHz (run s14)
   * - memories, the specification's fixed figure
     - 27.0
     - 27.0
     - 32.4
     - 32.4
   * - memories, their views
     - 41.9
     - 19.2
     - 50.0
     - 22.8
   * - clock network
     - 5.1
     - 4.3
     - 6.1
     - 5.2
   * - registers
     - 13.0
     - 9.3
     - 15.6
     - 11.2
   * - combinational cells
     - 10.2
     - 9.4
     - 12.2
     - 11.2
   * - total
     - 97.2
     - 69.2
     - 116.3
     - 82.8

The saving by measure is in *Power recovery of release 2.1*. The memories' share rests on their typical views, which
charge every clock edge whether or not the port is enabled; a memory that gates its own clock on its enable would
save less in silicon than these figures show.

Closed, at both grades: both power goals, every target of the specification in both modes and at all three corners,
the clock targets with the memory pins behind their gates, every gate's enable without exceptions, the hand-off views
rebuilt and compared, and the planted faults of the project's own checks. Nothing is on the pending list.

Still open or estimated:

- The memories' power and timing views are typical only, so the power figures, the saving and the IR drop are
  estimates.
- Case P4 is met by the clock-tree stage only: the ``tx_in_q[13]`` branch's delay sits on the AND gate's input, but
  the route stage's hold repair still puts one 28 ps buffer after that gate. The ``tx_uplink`` class keeps +40.4 ps at
  1474.56 MHz in run s14 (+7.4 ps in release 2.0's run s12).
- The probe testbench's macro clock check runs on the RTL and on synthesized netlists, not on the final netlist,
  whose gates are resized and cloned (*hoylake_dpd verification*, Release 2.1).
- Hold in shift mode is +3.5 ps at FF in run s14, against +9.2 ps in release 2.0's run s12.
- At a release only the main testbench counts for mutants, and the one mutant that only the probe testbench catches
  survives there: it holds the write enable at ``u_gram1``'s macro pin high while the gate follows the port's enable,
  which changes nothing at the ports (29 of 30 caught, run s15).
- The analyses of *hoylake_dpd verification* (section Analyses not run) were not run, and no top-level run with
  eight copies of either grade was made.

Release 2.0
-----------

The plan for the grade is the section *Speed grade 1474.56 MHz* of *hoylake_dpd specification*, and its review the
cases S1 to S7 of *hoylake_dpd design review*. The constraints take each grade's periods and port budgets from
``SPEED_GRADE``, which each configuration sets, and ``hoylake_dpd_1474`` has its own design file
(``design_1474.json``, written by
``scripts/grade_design.py``), so its testbench, power and figures come from runs at its own clocks. Synthesis and the
layout work against the faster grade.

Release 1.1's routed database, timed at 678.1 ps, failed on 1,422 ends by up to 122 ps (run t1,
run record *Baseline at 678.1 ps*). The RTL changes, each costed and reasoned in the plan, and their figures
(run record *RTL changes for 678.1 ps*):

- The actuator merges its index and table address stages and splits each complex multiply, with the products
  registered in carry-save form. It keeps exactly 11 cycles.
- The core registers each fabric request before decoding it, so every fabric-to-core path is one flop-to-flop hop,
  with no exception. An access takes one core and one fabric cycle more.
- The accumulate lane, the basis generator and the solve multiplier each take one more stage. The basis generator's
  steps follow from its multiplier latency, checked by two assertions and the planted fault ``basis_e4_early``.
- The observation FIFO's synchronizers are cleared by their own side's reset, which the four-state simulation of the
  new netlist called for.

The layout keeps the outline, pins, macros and scan chains. Three changes of the flow came from its runs (run record
*Layout of release 2.0 at 678.1 ps*): the rows under each basis buffer's body below its pin corner are held to a tenth
of density, the gap between ``u_basis0`` and ``u_gram0`` is 4 um wider and the die margin under the Gram banks is
closed to M2 to M4, and the scan enable leaves are made anew from the flops' places after timing-driven placement.

Closed, at both grades: every target of the specification, in both modes and at all three corners, with the hand-off
views rebuilt and compared, the planted faults of the project's own checks caught, and nothing on the pending list. The
binding path at 1474.56 MHz is the transmit input ``tx_uplink`` into the input register (+7.4 ps at SS in run s12),
within its port budget of 309 ps.

Still open or estimated:

- The memories have typical-only timing and power views, so the minimum period, every path through a memory, the
  macro power (68.9 mW of 97.2 at 1228.8 MHz, 82.4 of 116.3 at 1474.56 MHz, run s12) and the IR drop are estimates.
- The analyses of *hoylake_dpd verification* (section Analyses not run) were not run.
- The test limits in *hoylake_dpd verification* stand, those of release 2.0 among them: at a release only the main
  testbench counts, so the falling-edge capture RAM that the probe testbench catches survives there (29 of 30 mutants
  caught in run r2); the testbench builds one lane only; the swap-to-fill spacing and the later-pass uplink refusal are
  checked only on the RTL by ``make probe``.
- No top-level route, flat timing or drop analysis with eight copies of either grade was run (*hoylake_dpd
  integration notes*).

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, the sticky STATUS bit DROPPED and its interrupt (run record *ECO 1: the sticky
DROPPED status bit*), made by a script on 1.0's routed database, with the RTL and test changes as patches applied to a
copy of the sources. Its run s10 built a clean checkout of a4c2d56 and passed sign-off and
``signoff run --release`` on both configurations with nothing open (run record *Release 1.1 (run s10)*). From
release 2.0 on the change is part of the RTL and testbench, and the ECO's scripts, configuration and views are no
longer in the head.

Release 1.0
-----------

Release 1.0 is commit 798fc09. Its release run, s9, passed ``make signoff`` and ``signoff run --release`` from a fresh
clone with 31 checks passed and nothing open (run record *Release 1.0 (run s9)*). Its figures at 1228.8 MHz were
+21.3 ps of setup at SS, +6.4 ps of hold at FF (func) and +5.1 ps (shift), 91.6 mW on the workload at TT, 1.09%
static drop, 52,820 placed instances and 9.1% SLVT.
