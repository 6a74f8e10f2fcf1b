Runs
====

One row per run that reached a stage. Slack is at SS (0.63 V, 100 C) with 5% OCV and the specification's
uncertainty, on clk_core unless noted. Hold before the clock tree is with ideal clocks. Overflow is global-route
overflow; DRC is the router's violation count.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Instances
     - Cell area (um2)
     - Utilization
   * - p1
     - LANES 2, 48,191 cells
     - placement
     - +24.4
     - 0
     - -9.6 (ideal)
     - 0 (trial route)
     -
     - 55,449
     - 7,389
     - 56.4%
   * - p2
     - LANES 1, 44,192 cells
     - placement
     - +29.8
     - 0
     - -7.3 (ideal)
     -
     -
     - 51,025
     - 6,775
     - 56.5%

   * - p3
     - LANES 1, 44,192 cells, scan outputs gated
     - placement
     - +23.9
     - 0
     -
     -
     -
     - 50,981
     - 6,772
     - 56.5%
   * - c1
     - p3
     - clock tree
     - +15.5
     - 0
     - +10.0 (FF, two-corner session); +3.9 alone
     -
     -
     - 52,321
     - 6,913
     - 57.0%
   * - s1
     - p3 with ports buffered, 43,862 logic cells
     - GDS and whole sign-off
     - +22.3
     - 0
     - +8.0 func, +4.5 shift (FF)
     - 0
     - 0
     - 52,566
     - 6,810
     - 57.1%
   * - s2
     - AXI slave fixed, 44,034 logic cells; rows under the basis pin corners at half density
     - GDS and whole sign-off
     - +22.0
     - 0
     - -2.7 func, -3.3 shift (FF)
     - 0
     - 0
     - 52,809
     - 6,818
     - 57.1%
   * - s3
     - s2 with the ECO stage
     - GDS and whole sign-off: SIGNOFF PASS
     - +22.0
     - 0
     - +8.9 func and shift (FF)
     - 0
     - 0
     - 53,223
     - 6,843
     - 57.2%

   * - s4
     - s3, unchanged
     - whole sign-off against the record: SIGNOFF PASS
     - +22.0
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 53,223
     - 6,843
     - 57.2%
   * - s5
     - s4 with the GDS and views rebuilt after script edits
     - whole sign-off against the record: SIGNOFF PASS
     - +22.0
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 53,223
     - 6,843
     - 57.2%
   * - s6
     - s5's layout, testbench with the later-pass uplink check
     - lock, design, bench, gatesim, coverage, mutants, record: all pass
     -
     -
     -
     -
     -
     -
     -
     -

   * - s7
     - frozen RTL, 43,927 cells; outline fixed at 232.20 x 118.26 um, 50 ps between clk_core and clk_fabric
     - GDS and whole sign-off: failed on slew at one pin
     - +21.7
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 52,820
     - 6,809
     - 57.1%
   * - s8
     - s7 with slew repaired again after hold repair
     - GDS, views and whole sign-off with the rebuilt views and four faults: SIGNOFF PASS
     - +21.3
     - 0
     - +6.4 func, +5.1 shift (FF)
     - 0
     - 0
     - 52,820
     - 6,809
     - 57.1%
   * - s9
     - release 1.0: a fresh clone of commit 798fc09 with an empty build
     - synthesis to GDS, views, whole sign-off (SIGNOFF PASS) and the release run of sign-off
     - +21.3
     - 0
     - +6.4 func, +5.1 shift (FF)
     - 0
     - 0
     - 52,820
     - 6,809
     - 57.1%
   * - e2
     - ECO 1 on the final database of release 1.0: 9 cells, 29 nets routed again
     - GDS, views and whole sign-off of the ECO: all passed but record, which had no row yet
     - +21.3
     - 0
     - +6.4 func, +5.2 shift (FF)
     - 0
     - 0
     - 52,829
     - 6,810
     - 57.1%
   * - e3
     - e2 with a buffer beside ``cap_rd_req``: 10 cells, 30 nets routed again
     - GDS, views and whole sign-off of the ECO with two faults: SIGNOFF PASS, figures recorded
     - +21.3
     - 0
     - +6.4 func, +5.2 shift (FF)
     - 0
     - 0
     - 52,830
     - 6,811
     - 57.1%
   * - s10
     - release 1.1: a fresh clone of commit a4c2d56 with an empty build, release 1.0 and ECO 1
     - synthesis to GDS for 1.0, the ECO on it, views of both, whole sign-off of both (SIGNOFF PASS) and the release
       runs of sign-off on both configurations
     - +21.3
     - 0
     - +6.4 func, +5.2 shift (FF), ECO; 1.0 as s9
     - 0
     - 0
     - 52,830 (52,820 for 1.0)
     - 6,811
     - 57.1%

The RTL is frozen at commit bf5da45, the fix that run s1 called for. Runs s2 and s3 use the frozen RTL, and coverage
is part of the CI checks from then on.

Records
-------

- *Lane count* (``lanes.rst``): runs p1 and p2, which set ``LANES`` to 1.
- *Gain table orientation* (``gain_tables.rst``): the trial placement that turned every gain table east.
- *Clock trunk* (``doc/clock_trunk.rst``): run c1, the first tree on the planned trunk.
- *First full sign-off* (``first_signoff.rst``): run s1, which found the reset-edge fault of the AXI slave.
- *Routing overflow at the accumulate channel* (``routing.rst``): runs r1 to r4, which set M6's routing capacity and
  the half-density rows under the basis buffers' pin corners.
- *Hold at the scan inputs, mended by the ECO stage* (``eco.rst``): runs s2 and e1, and s3, the first run with
  SIGNOFF PASS.
- *Sign-off with the recorded figures* (``signoff_pass.rst``): run s4, SIGNOFF PASS with the record check, and the
  report's verdict lines.
- *Fixed outline and crossing uncertainty* (``fixed_outline.rst``): runs s7 and s8, the slew miss of a hold buffer
  and its repair.
- *Worst paths* (``timing_paths.rst``): the worst setup and hold ends, the gate enables and the crossings of run s8.
- *Release 1.0* (``release.rst``): run s9, from an empty build to the release run of sign-off.
- *ECO 1, the DROPPED status bit* (``eco1.rst``): runs e2 and e3 on the routed database of release 1.0.
- *Release 1.1* (``release_1_1.rst``): run s10, from an empty build through both configurations to their release
  runs of sign-off.
- *Baseline at 678.1 ps* (``baseline_1474.rst``): runs t1, p4, c2 and g1, every failing end by class before the RTL
  changes of release 2.0.
- *RTL changes for 678.1 ps* (``rtl_1474.rst``): runs x1, f1 and a5, each change's classes, flops and utilization
  before and after.
- *Layout of release 2.0 at 678.1 ps* (``layout_1474.rst``): runs p5 to p14 and s11, the overflows at ``u_basis0``'s
  pin corner and under ``u_gram0``, the rtl check's merged partial sums, the four-state simulation's unknown
  acknowledge, and the scan enable slew.
- *Worst paths of run s12 at 1474.56 MHz* (``timing_paths_1474.rst``): setup, hold, gate enables and crossings of the
  release layout.
- *Release 2.0* (``release_2_0.rst``): runs s12 and r2, from a clean clone to the release runs of sign-off under both
  configurations, and run s13, the clean clone of dd5687f, the commit that names the release.
- *Power recovery of release 2.1* (``power_2_1.rst``): release 2.0's power by group and by memory port (run s13), and
  release 2.1's against it at both grades.
- *Layout of release 2.1* (``layout_2_1.rst``): runs c9 to c14, the register-bank gates in the clock tree, and runs
  p15 to p19, the overflow under ``u_gram0`` and the trials that were not kept.
- *Worst paths of release 2.1* (``timing_paths_2_1.rst``): setup, hold, gate enables and crossings of run s14 at both
  grades.
- *Release 2.1* (``release_2_1.rst``): run s14 with the record, run f2, and the release run s15 from a clean clone.
- *Layout of release 2.2* (``layout_2_2.rst``): runs p20 to p23, the first placed database with spares and its
  checks, the control group's wider patch, and the side-branch change for case P4, with run s16 on run p21.
- *Worst paths of release 2.2* (``timing_paths_2_2.rst``): setup, hold, gate enables and crossings of run s18 at both
  grades, the transmit input class against runs s16 and s14.
- *Release 2.2* (``release_2_2.rst``): run s18 with the record, its routing check run again (s18b), run s22 from a
  clean clone, and release 2.2 against release 2.1.
- *ECO 2: the sticky SATURATED status bit* (``eco2.rst``): runs e4, e5 and s19, the spares used and left, the layers
  changed, the frozen check and the ECO's paths.
- *Release 2.3* (``release_2_3.rst``): run s21, the clean clone of bf44487 with the release bars under all four
  configurations.
- *Shift-mode hold repair of release 3.0* (``shift_hold_3_0.rst``): runs h1 to h5, the 28 shift-mode ends and 568 cells of run
  p23 by class, the chain order against run p18, and the ECO stage's end-by-end shift repair on run p23's routing and
  on the folded design of release 3.0.
- *Hold repair on the late paths of the transmit input class* (``p4_3_0.rst``): runs p4a to p4f and s-p4, case P4
  in release 3.0, the late paths kept from hold repair and the route stage's setup margin.
- *Layout of release 3.0 (runs p30 to p32)* (``layout_3_0.rst``): the first checks on the folded sources, the merged
  flows and the core-to-fabric crossings freed of hold cells.
- *Worst paths of release 3.0* (``timing_paths_3_0.rst``): setup, hold, gate enables and crossings of run s31 at both
  grades, and the hold cell that limits case P4.
- *Release 3.0 (run s32)* (``release_3_0.rst``): the clean clone of b49526e with the release bars under both
  configurations.
- *Compact outline of release 3.1 (runs p33, s33 and s34)* (``layout_3_1.rst``): the trial placement of the derived
  floorplan with its congestion map and worst paths, its routing against run p32's, the first sign-off of the compact
  outline, the sign-off of all four configurations, the floorplan check's fault by outline, and the trace of the
  compact outline's skew, hold cells and a shift-mode port hold (runs k1 and k2).
- *Release 3.1 (run s35)* (``release_3_1.rst``): the clean clone of 3f3c6c4 with the release bars under all four
  configurations.
- *Clock-tree revision of release 3.2 (runs k3 to k10, p34 to p41)* (``layout_3_2.rst``): the six versions of the
  clock-tree stage's leaf-gate step, the balancing by trial, the hold cells traced by class with their launch side,
  the three restitch orders, both outlines' clock figures and sign-off against release 3.1's.
- *AXI acceptance at a reset's onset (release 3.3, runs p44, p45 and s39 to s41)* (``reset_onset_3_3.rst``): the AXI
  slave's fault at a reset's onset with its failing probe runs, the deeper reset synchronizers, both layouts of the
  new netlist against release 3.2's, the probe testbench that did not build on netlists, and the scan enable net that
  no layout stage timed.

Release 2.0 (1474.56 MHz grade)
-------------------------------

From run t1 on, slack is at the grade's period of 678.1 ps unless noted, with ``SPEED_GRADE`` = 1474.56.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Instances
     - Cell area (um2)
     - Utilization
   * - t1
     - release 1.1's final database (run s10), timed at 678.1 ps (``runs/baseline_1474.rst``)
     - timing only
     - -122.3
     - -84,216
     -
     -
     -
     - 52,830
     - 6,811
     - 57.1%
   * - p4
     - head RTL (release 1.1's) synthesized at 678.1 ps, 50,637 cells
     - placement
     - -5.9
     - -15.2
     -
     -
     -
     - 57,579
     - 7,317
     - 58.6%
   * - c2
     - p4
     - clock tree
     - +3.1
     - 0
     - +10.0 (FF)
     -
     -
     -
     -
     - 59.0%
   * - g1
     - c2
     - global route and its repairs, overflow check skipped; no detailed route
     - +9.3
     - 0
     - +10.0 (FF)
     - 3 edges, M2, under ``u_gram0``
     -
     -
     -
     -
   * - x1
     - actuator change alone (commit 73eb656), 46,750 cells
     - placement
     - +7.9
     - 0
     -
     -
     -
     - 54,382
     -
     - 58.4%
   * - f1
     - fabric request change alone (commit e1df251)
     - clock tree
     - fabric to core +329.6
     -
     -
     -
     -
     - 55,843
     -
     - 58.0%
   * - a5
     - adaptation multiplier changes alone (``doc/plan.rst``, runs a1 to a5), 50,546 cells
     - placement
     - -8.1 (actuator)
     -
     -
     -
     -
     - 57,689
     - 7,454
     - 59.1%
   * - p5
     - actuator and fabric changes
     - global route: 1 overflowing edge (M3, bottom of ``u_basis0``'s pin column)
     - +1.8 (tree)
     - 0
     - +10.0 (FF)
     - 1 edge
     -
     - 54,723
     - 7,300
     - 58.5%
   * - p6
     - all three changes, 47,613 cells (8,938 flops); RTL frozen at commit 6e77303
     - global route: the same edge
     - -25.4 (placement), +0.7 (tree)
     - -39.9 (placement)
     - +10.0 (FF)
     - 1 edge
     -
     - 55,202
     - 7,495
     - 59.2%
   * - p7
     - p6 with the rows under each basis buffer's body below its pin corner at a tenth of density
     - GDS; sign-off's timing group under ``hoylake_dpd_1474``: all 8 checks pass
     - +6.0 (sign-off), +5.6 (final stage)
     - 0
     - +6.3 (sign-off), +6.7 func and shift (final stage, FF)
     - 0
     - 0
     - 55,127 (placement)
     - 7,490 (placement)
     - 59.2% (placement)
   * - p8
     - p7 with the observation FIFO's synchronizers cleared by their own side's reset, 46,792 cells
     - global route: 16 overflowing edges
     - +2.6 (tree)
     - 0
     - +10.0 (FF)
     - 16 edges
     -
     - 54,256
     - 7,445
     - 59.1%
   * - p9
     - p8 with M2 to M4 closed in the die margin under each Gram bank
     - global route: 9 overflowing edges at ``u_basis0``'s corner
     - +2.6 (tree)
     - 0
     -
     - 9 edges
     -
     -
     -
     -
   * - p10
     - p9 with routability-driven global placement (rejected)
     - global route: 5 overflowing edges
     - -44.2 (tree)
     - -379.7 (tree)
     -
     - 5 edges
     -
     -
     -
     -
   * - p11
     - p9 with the gap between ``u_basis0`` and ``u_gram0`` widened from 8 to 12 um
     - GDS: 2 router violations at the margin obstructions
     - +9.1 (final stage)
     - 0
     - +9.2 func, +7.0 shift (FF)
     - 0
     - 2
     - 54,256 (placement)
     - 7,445 (placement)
     - 59.1% (placement)
   * - p12
     - p11 with the margin obstructions 0.2 um short of the core
     - GDS
     - +18.2 (final stage)
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 54,256 (placement)
     - 7,445 (placement)
     - 59.1% (placement)
   * - s11
     - p12 rebuilt in the main checkout
     - GDS, views, sign-off under both configurations: failed on slew at five SE pins under both, all else passed;
       the project's own scripts passed
     - +16.0 (1474.56 MHz), +90.7 (1228.8 MHz)
     - 0
     - +8.5 func, +5.6 shift (FF)
     - 0
     - 0
     - 56,032
     - 7,549
     - 59.9%
   * - p13
     - p12 with the scan enable leaves made anew by place after timing-driven placement
     - GDS; electrical and slack checks under ``hoylake_dpd_1474``: slew at the far leaves' inputs
     - +39.2 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 0
     - 0
     -
     -
     -
   * - p14
     - p13 with each chain's scan enable buffer a BUFx12 at the centre of its leaves
     - GDS; electrical and slack checks under ``hoylake_dpd_1474`` pass
     - +7.4 (sign-off), +9.9 (final stage)
     - 0
     - +9.2 (sign-off), +9.6 (final stage)
     - 0
     - 0
     -
     -
     -
   * - s12
     - release 2.0: a fresh clone of commit e044ee6 with an empty build
     - synthesis to GDS, views, sign-off under both configurations (SIGNOFF PASS) and the project's own scripts
     - +7.4 (1474.56 MHz), +82.1 (1228.8 MHz)
     - 0
     - +9.2 func and shift (FF)
     - 0
     - 0
     - 56,425
     - 7,590
     - 60.1%
   * - r2
     - s12's build at commit dd5687f (the renewed ``runs/signoff.csv``)
     - ``signoff run --release`` under both configurations, one after the other: SIGNOFF PASS, nothing open
     - +7.4 (1474.56 MHz), +82.1 (1228.8 MHz)
     - 0
     - +9.2 func and shift (FF)
     - 0
     - 0
     - 56,425
     - 7,590
     - 60.1%
   * - s13
     - release 2.0 as named in the release table: a fresh clone of commit dd5687f (the inputs of e044ee6 and the
       record of run s12) with an empty build
     - ``make signoff THREADS=8``: synthesis to GDS, views, sign-off under both configurations (SIGNOFF PASS, record
       20 of 20 under each) and the project's own scripts
     - +7.4 (1474.56 MHz), +82.1 (1228.8 MHz)
     - 0
     - +9.2 func and shift (FF)
     - 0
     - 0
     - 56,425
     - 7,590
     - 60.1%

Release 2.1 (power recovery)
----------------------------

Slack is at 678.1 ps with ``SPEED_GRADE`` = 1474.56, as in release 2.0, unless noted. Runs c3 to c8 built the 18
memory gates alone into the clock tree stage, before the register-bank gates were in the RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Instances
     - Cell area (um2)
     - Utilization
   * - c3
     - memory gates only, 46,175 cells
     - global route: memory gates sized, placed at the pins and moved up the tree; no side-branch delay with a 60 ps setup limit
     - +9.1 (global route), +0.1 (clock tree)
     - 0
     -
     - 0
     -
     -
     -
     -
   * - c4, c5
     - c3
     - clock tree, with more logging: the uplink ends had over 60 ps of setup when the side-branch step ran, so its limit became 100 ps
     -
     -
     -
     -
     -
     -
     -
     -
   * - c6
     - c3
     - global route: 124 delay cells on 76 side branches; insertion 309.0 ps, core skew 39.9 ps
     - +8.5 (global route)
     - 0
     - +10.0
     - 0
     -
     - 55,566
     -
     - 59.8%
   * - c7
     - c6 with the side-branch step also before setup repair
     - global route; not kept
     - +14.3 (global route), -34.3 (clock tree)
     -
     -
     - 0
     -
     -
     -
     -
   * - c8
     - c6
     - clock tree; the clock report equalled c6's
     -
     -
     -
     -
     -
     -
     -
     -
   * - c9
     - release 2.1 RTL (memory and bank gates), 43,018 cells
     - clock tree: bank gates with trees of their own, moved by lag; feed gates 102 to 116 ps late, accumulate mean 344.7 ps
     -
     -
     -
     -
     -
     -
     -
     -
   * - c10
     - c9
     - clock tree: the region root net also a candidate, observation gates moved; accumulate mean 319.2 ps
     -
     -
     -
     -
     -
     -
     -
     -
   * - c11
     - c9
     - clock tree: gates split into clones of at most 96 registers; insertion 372.1 ps, core skew 163.9 ps
     - +0.0
     - 0
     - +10.0
     -
     -
     -
     -
     -
   * - c12
     - c9
     - clock tree: clones of at most 32 registers without trees; insertion 335.4 ps, core skew 160.2 ps
     - -28.7
     -
     - +9.8
     -
     -
     -
     -
     -
   * - c13
     - c9
     - clock tree: each original gate at its group centre, two passes; skew 139.7 ps
     - -33.4
     - -437.0
     - +10.0
     -
     -
     -
     -
     -
   * - c14
     - c9
     - clock tree: always-on bank gates below the always-on head; insertion 309.4 ps, core skew 49.8 ps
     - +13.8
     - 0
     - +9.5
     -
     -
     - 52,185
     -
     - 58.4%
   * - p15
     - c14
     - global route: stopped on one overflowing edge at u_gram0's south-west corner
     -
     -
     -
     - 1
     -
     -
     -
     -
   * - p16
     - p15 with the rows west of u_gram0's south corner at half density
     - global route: the same edge
     -
     -
     -
     - 1
     -
     -
     -
     -
   * - p17
     - p15 with routability-driven placement
     - global route: the edge at u_gram0's east corner
     - -39.3 (clock tree)
     - -617.9
     -
     - 1
     -
     -
     -
     -
   * - p18
     - c14, leaf trees without the wide-spacing rule, M4 open under the Gram banks
     - GDS; sign-off under hoylake_dpd_1474 passes all but rebuilt and record
     - +17.0 (sign-off), +10.0 (ECO stage)
     - 0
     - +6.8 func, +3.5 shift (sign-off, FF)
     - 0
     - 0
     - 52,924
     - 7,234
     - 58.7%
   * - p19
     - p18 with the bank gates placed as ICGx8DC
     - ECO stage; not kept
     - +6.0 (ECO stage)
     - 0
     - +4.5 shift before ECO repair
     - 0
     - 0
     -
     -
     -
   * - s14
     - p18, views committed (commit 5769020)
     - ``make signoff`` with ``--record``: hoylake_dpd_1474 SIGNOFF PASS; hoylake_dpd 29 passed, the scan table fault no longer applied; own scripts pass
     - +17.0 (1474.56 MHz), +115.0 (1228.8 MHz)
     - 0
     - +6.8 func, +3.5 shift (FF)
     - 0
     - 0
     - 52,924
     - 7,234
     - 58.7%
   * - f2
     - s14's build with the scan table fault written again (commit 3abdf47)
     - ``signoff run --only faults`` under hoylake_dpd: 10 of 10 caught
     -
     -
     -
     -
     -
     -
     -
     -
   * - s15
     - release 2.1: a fresh clone of commit bff9911 with an empty build
     - ``make signoff SIGNOFF_ARGS=--release THREADS=8``: synthesis to GDS, views, sign-off with the release bars under both configurations (SIGNOFF PASS, nothing open, record matched) and the project's own scripts
     - +17.0 (1474.56 MHz), +115.0 (1228.8 MHz)
     - 0
     - +6.8 func, +3.5 shift (FF)
     - 0
     - 0
     - 52,924
     - 7,234
     - 58.7%

Releases 2.2 and 2.3
--------------------

Slack is at SS in sign-off unless the flow is named, whose final timing is at 1474.56 MHz.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Instances
     - Cell area (um2)
     - Utilization
   * - p20
     - release 2.1's synthesis, 80 spare clusters, both patches widened by half a grid step
     - GDS; ``signoff run --only equiv,rtl,structure,crossings,gatesim,placement`` under hoylake_dpd_1474: 6 passed; 3 always-on spare flops near the control group, short of twice ECO 2's need
     - +20.7 (flow)
     - 0
     - +9.1 (flow, FF)
     - 0
     - 0
     -
     -
     -
   * - p21
     - p20 with the control group's patch widened by a whole step: 83 clusters, 1,328 spare cells
     - GDS, rebuilt by make byte for byte
     - +11.3 (flow)
     - 0
     - +9.9 (flow, FF)
     - 0
     - 0
     - 54,951
     - 7,395
     - 59.3%
   * - s16
     - p21, views committed (commit c551898)
     - ``make signoff SIGNOFF_ARGS=--record THREADS=8``: SIGNOFF PASS under both configurations, own scripts pass; the tx_uplink class binds
     - +8.9 (1474.56 MHz), +83.6 (1228.8 MHz)
     - 0
     - +9.6 func, +9.6 shift (FF)
     - 0
     - 0
     - 54,951
     - 7,395
     - 59.3%
   * - p22
     - p21 with the side-branch change and 15 ps more branch margin in the clock-tree and route stages
     - global route: one M2 edge in the accumulate channel; not kept
     -
     -
     -
     - 1
     -
     -
     -
     -
   * - p23
     - p21 with the side-branch change, the extra margin in the route stage only
     - GDS, rebuilt by make byte for byte; release 2.2
     - +11.1 (flow)
     - 0
     - +9.9 (flow, FF)
     - 0
     - 0
     - 54,973
     - 7,397
     - 59.4%
   * - s18
     - p23, views committed (commit 99566a1)
     - ``make signoff SIGNOFF_ARGS=--record THREADS=8``: hoylake_dpd SIGNOFF PASS; hoylake_dpd_1474 all but the routing check, whose session was killed for memory while run s19 ran beside it; own scripts pass
     - +14.6 (1474.56 MHz), +89.3 (1228.8 MHz)
     - 0
     - +9.6 func, +9.6 shift (FF)
     - 0
     - 0
     - 54,973
     - 7,397
     - 59.4%
   * - e4
     - ECO 2 on p21's final database (trial)
     - GDS; ``signoff run --only equiv,rtl,frozen,structure,crossings`` on a trial configuration: 5 passed, 0 cells changed, 48 nets rerouted
     - +11.3 (flow)
     - 0
     - +9.9 (flow, FF)
     - 0
     - 0
     -
     -
     -
   * - e5
     - ECO 2 on p23's final database (``make eco-layout``)
     - GDS and views; release 2.3
     - +11.1 (flow)
     - 0
     - +9.9 (flow, FF)
     - 0
     - 0
     - 54,973
     - 7,397
     - 59.4%
   * - s19
     - e5, views committed (commit 630571e and after)
     - ``signoff run --record`` under hoylake_dpd_eco2 and hoylake_dpd_eco2_1474: SIGNOFF PASS (31 and 30 passed), frozen figures 0, 0, 0, 0 and 48 nets
     - +14.1 (1474.56 MHz), +88.8 (1228.8 MHz)
     - 0
     - +9.6 func, +9.6 shift (FF)
     - 0
     - 0
     - 54,973
     - 7,397
     - 59.4%
   * - s18b
     - s18's build
     - ``signoff run signoff/hoylake_dpd_1474.toml --only routing``: PASS (5 of 5 items)
     -
     -
     -
     -
     -
     -
     -
     -
   * - s21
     - release 2.3: a fresh clone of commit bf44487 with an empty build
     - ``make signoff SIGNOFF_ARGS=--release THREADS=8``: release 2.2 and ECO 2 built, sign-off with the release bars under all four configurations (SIGNOFF PASS, nothing open, record matched), own scripts pass; both DEFs equal runs p23 and e5
     - +14.1 (1474.56 MHz), +88.8 (1228.8 MHz)
     - 0
     - +9.6 func, +9.6 shift (FF)
     - 0
     - 0
     - 54,973
     - 7,397
     - 59.4%
   * - s22
     - release 2.2: a fresh clone of commit afb1aa6 with an empty build
     - ``make signoff SIGNOFF_ARGS=--release THREADS=8``: sign-off with the release bars under both configurations (SIGNOFF PASS, nothing open, record matched), own scripts pass; the DEF equals run p23's
     - +14.6 (1474.56 MHz), +89.3 (1228.8 MHz)
     - 0
     - +9.6 func, +9.6 shift (FF)
     - 0
     - 0
     - 54,973
     - 7,397
     - 59.4%

Release 3.0
-----------

Slack is at SS at 1474.56 MHz, from the flow's own extraction (flow) or from sign-off. Every run of the table
stands on the synthesis and placement of run p30.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Instances
     - Cell area (um2)
     - Utilization
   * - p30
     - ECO 2 folded into the sources (commit c2bd9f9), 42,149 cells, flow as in release 2.2
     - GDS at 8 threads; ``signoff run signoff/hoylake_dpd_1474.toml --only equiv,rtl,structure,crossings,gatesim,placement``: 6 passed; the ECO stage repaired nothing
     - +11.1 (flow)
     - 0
     - +7.5 func, +7.5 shift (flow, FF)
     - 0
     - 0
     - 53,439
     - 7,290
     - 58.9%
   * - h1
     - the folded design of release 3.0 (commit c2bd9f9's sources), with the ECO stage's end-by-end shift repair
     - final database at 4 threads; placed and final DEFs equal the 8-thread build's; ECO stage repaired nothing
     - +11.1 (flow)
     - 0
     - +7.5 func, +7.5 shift (flow, FF)
     - 0
     - 0
     - 53,439
     - 7,290
     - 58.9%
   * - h2
     - h1's routed database, with the ECO stage as it was before h1
     - ECO stage at 4 threads: nothing repaired, so its final database is h1's
     - +11.1 (flow)
     - 0
     - +7.5 func, +7.5 shift (flow, FF)
     -
     -
     - 53,439
     - 7,290
     - 58.9%
   * - h3
     - p23's routed database, with the ECO stage as it was before h1
     - ECO stage at 4 threads: 568 cells for 28 shift-mode ends; the database equals p23's byte for byte
     - +11.1 (flow)
     - 0
     - +9.9 func, +9.9 shift (flow, FF)
     - 0
     - 0
     - 54,973
     - 7,397
     - 59.4%
   * - h4
     - p23's routed database, with the ECO stage's end-by-end shift repair
     - ECO and final stages at 4 threads: 28 cells for the 28 ends
     - +11.1 (flow)
     - 0
     - +7.9 func, +5.7 shift (flow, FF)
     - 0
     - 0
     - 54,433
     - 7,366
     - 59.2%
   * - h5
     - h1's final database
     - ``signoff run signoff/hoylake_dpd_1474.toml --only slack``: PASS (36 of 36 items)
     - +18.2
     - 0
     - +7.5 func, +7.5 shift (FF)
     -
     -
     - 53,439
     - 7,290
     - 58.9%
   * - p4a
     - release 3.0 build, flow unchanged
     - clock tree; the ``tx_uplink`` class at +7.2 (placement wires)
     - +7.2 (flow, placement wires)
     - 0
     - +10.0 (flow, FF, placement wires)
     -
     -
     -
     -
     -
   * - p4b
     - p4a with the transmit input registers on a clock buffer of their own, 15 ps before the mean; not kept
     - clock tree
     - +5.5 (flow, placement wires)
     - 0
     - +10.0 (flow, FF, placement wires)
     -
     -
     -
     -
     -
   * - p4c
     - p4a with the nets shared by several late ends kept from hold repair
     - final
     - +10.7 (flow)
     - 0
     - +7.4 func, +7.4 shift (flow, FF)
     - 0
     - 0
     - 53,452
     -
     - 59.1%
   * - p4d
     - p4c's clock tree, the route stage's kept nets released; not kept
     - route, same hold cells and slacks as p4c
     - +8.5 (flow, global routes)
     - 0
     - +10.0 (flow, FF, global routes)
     - 0
     -
     -
     -
     -
   * - p4e
     - p4a with every late path that meets the hold margin kept from hold repair
     - final
     - +14.9 (flow)
     - 0
     - +7.6 func, +7.6 shift (flow, FF)
     - 0
     - 0
     - 53,423
     -
     - 59.1%
   * - p4f
     - p4e with the route stage's setup repair aimed at +17.0 ps
     - final, rebuilt by make byte for byte
     - +24.7 (flow)
     - 0
     - +7.4 func, +7.4 shift (flow, FF)
     - 0
     - 0
     - 53,430
     -
     - 59.1%
   * - s-p4
     - p4f
     - ``signoff run signoff/hoylake_dpd_1474.toml --only slack``: PASS
     - +30.8
     - 0
     - +7.3 func, +7.3 shift (FF)
     -
     -
     -
     -
     -
   * - s30
     - p30
     - ``signoff run signoff/hoylake_dpd_1474.toml``: every check passed but the record (synthesized cells 42,138 against release 2.2's 43,018)
     - +18.2
     - 0
     - +7.5 func, +7.5 shift (FF)
     - 0
     - 0
     - 53,439
     - 7,290
     - 58.9%
   * - p31
     - the merged flows: the ECO stage's end-by-end shift repair and case P4's side-branch step; equals p4f
     - final at 8 threads
     - +24.7 (flow)
     - 0
     - +7.4 func, +7.4 shift (flow, FF)
     - 0
     - 0
     - 53,430
     -
     - 59.1%
   * - p31a
     - p31 with the hold cells kept from the clock-tree stage's setup repair; the ECO stage's rounding fault found
     - final at 8 threads; crossings +181.1 (flow)
     - +23.7 (flow)
     - 0
     - +8.4 func, +5.0 shift (flow, FF)
     - 0
     - 0
     -
     -
     -
   * - p31b
     - p31a with the side-branch step's setup limit at 200 ps; not kept
     - final at 8 threads; 331 side-branch cells at the clock-tree stage, one end at -16.8 ps of hold after it
     - +22.3 (flow)
     - 0
     - +7.5 func, +7.5 shift (flow, FF)
     - 0
     - 0
     -
     -
     -
   * - p32
     - p31a with the ECO stage repairing every end under its margin and the crossings' fabric registers as late ends; release 3.0's layout
     - GDS and views at 8 threads, rebuilt by make byte for byte; crossings +184.3 (flow); ECO stage added nothing
     - +26.5 (flow)
     - 0
     - +8.4 func, +5.0 shift (flow, FF)
     - 0
     - 0
     - 53,397
     - 7,288
     - 58.9%
   * - s31
     - p32, rebuilt at commit b6f6cd1
     - ``make signoff SIGNOFF_ARGS=--record THREADS=8``: SIGNOFF PASS under ``hoylake_dpd_1474``; under ``hoylake_dpd`` every check but the faults (a stale planted fault patch); own scripts passed; 43 minutes
     - +27.2 (+101.9 at 1228.8 MHz)
     - 0
     - +6.8 func, +8.1 shift (FF)
     - 0
     - 0
     - 53,397
     - 7,288
     - 58.9%
   * - s31f
     - p32, with the scan table fault renewed (commit b15d1d8)
     - ``signoff run signoff/hoylake_dpd.toml --only faults``: 11 of 11 faults caught
     -
     -
     -
     -
     -
     -
     -
     -
   * - s32
     - release 3.0, commit b49526e, in a clean clone with an empty ``build/``
     - ``make signoff SIGNOFF_ARGS=--release THREADS=8``: SIGNOFF PASS under both configurations, record matched, own scripts passed; final DEF equal to p32's; 46 minutes
     - +27.2 (+101.9 at 1228.8 MHz)
     - 0
     - +6.8 func, +8.1 shift (FF)
     - 0
     - 0
     - 53,397
     - 7,288
     - 58.9%

Release 3.1 (compact outline)
-----------------------------

Slack is at SS at 1474.56 MHz, from the flow's extraction (flow) or from sign-off. The compact runs stand on release
3.0's synthesis, and run p33 lays it out on the compact outline with ``OUTLINE=compact``.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Instances
     - Cell area (um2)
     - Utilization
   * - p33
     - release 3.0's synthesis on the compact outline (384 rows, floorplan of the plan, density 0.72)
     - placement -28.9 ps (2 ends); clock tree +10.2; GDS and views at 8 threads; the ECO stage repaired nothing
     - +25.7 (flow)
     - 0
     - +8.6 func, +7.4 shift (flow, FF)
     - 0
     - 0
     - 52,838
     - 7,243
     - 70.9%
   * - s33f
     - p33's placement
     - ``signoff run signoff/hoylake_dpd_compact.toml --only faults``: the planted fault ``compact_placement_over_bound`` caught (74.1% against the bound of 72%)
     -
     -
     -
     -
     -
     -
     -
     -
   * - s33
     - p33
     - ``signoff run signoff/hoylake_dpd_compact_1474.toml``: every check passed but the record, which had no row for the configuration yet; 26 minutes
     - +28.0
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 52,838
     - 7,243
     - 70.9%
   * - s34
     - p32 rebuilt by make, and p33
     - ``make signoff SIGNOFF_ARGS=--record THREADS=8`` on the built layouts: SIGNOFF PASS under all four configurations, the project's scripts passed on both layouts, 11 planted faults caught under ``hoylake_dpd`` and 1 under ``hoylake_dpd_compact``; 128 minutes
     - +28.0 (+102.7 at 1228.8 MHz); main +27.2 (+101.9)
     - 0
     - +8.3 func, +8.3 shift (FF); main +6.8, +8.1
     - 0
     - 0
     - 52,838
     - 7,243
     - 70.9%
   * - s35
     - release 3.1, commit 3f3c6c4, in a clean clone with an empty ``build/``
     - ``make signoff SIGNOFF_ARGS=--release THREADS=8``: SIGNOFF PASS under all four configurations, record matched, the project's scripts passed on both layouts; final DEFs equal to p32's and p33's; 114 minutes
     - +28.0 (+102.7 at 1228.8 MHz); main +27.2 (+101.9)
     - 0
     - +8.3 func, +8.3 shift (FF); main +6.8, +8.1
     - 0
     - 0
     - 52,838
     - 7,243
     - 70.9%
   * - k1
     - p33's placement
     - ``make OUTLINE=compact leaf-gate-trace THREADS=8 TRACE_REGISTERS='u_adapt.u_basis.step?4?*'``: the clock-tree stage again up to its final trees, logging as p33 did; 5 of 133 leaf gates kept more than 5 ps before their aim, the basis unit's and the feed's control registers made 29.4 ps earlier by the leaf-gate moves (run record *Compact outline of release 3.1 (runs p33, s33 and s34)*, section Clock skew, hold cells and a port's hold traced (runs k1 and k2))
     -
     -
     -
     -
     -
     -
     -
     -
   * - k2
     - p32's placement
     - ``make leaf-gate-trace THREADS=8``, the same on the main outline, logging as p32 did; 1 leaf gate kept more than 5 ps before its aim, the largest register move -13.5 ps
     -
     -
     -
     -
     -
     -
     -
     -

Release 3.2 (clock-tree revision)
---------------------------------

The runs stand on release 3.1's synthesis and placements. Slack is at SS at 1474.56 MHz, from the clock-tree stage's
estimated wires, the flow's extraction (flow) or sign-off. The trials k3 to k8 ran on both outlines each, and their
figures are main / compact (run record *Clock-tree revision of release 3.2 (runs k3 to k10, p34 to p41)*).

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Instances
     - Cell area (um2)
     - Utilization
   * - k3
     - p32's and p33's placements
     - the clock-tree stage alone, in a scratch folder, on p32's and p33's placements: leaf gates taken off the region nets before the tree builder and attached after it; 112 and 96 of 133 gates more than 5 ps off, worst +86.3 and +56.0 ps; dropped
     -
     -
     -
     -
     -
     -
     -
     -
   * - k4
     - p32's and p33's placements
     - the clock-tree stage alone, in a scratch folder, on p32's and p33's placements: gates taken off after the builder, emptied branches pruned, gates attached again by their lag; 60 and 42 gates off, worst +39.4 ps; dropped
     -
     -
     -
     -
     -
     -
     -
     -
   * - k5
     - p32's and p33's placements
     - the clock-tree stage alone, in a scratch folder, on p32's and p33's placements: builder's gate places kept, passes of moves judged as a whole, pruning after the kept pass; 29 and 4 gates off, compact actuator spread 13.4 to 35.3 ps; dropped
     -
     -
     -
     -
     -
     -
     -
     -
   * - k6
     - p32's and p33's placements
     - the clock-tree stage alone, in a scratch folder, on p32's and p33's placements: k5 with passes judged by spread as well and early gates sized down; 14 and 9 gates off; the main outline's setup repair ended at -39.6 ps (90 ends); dropped
     -
     -
     -
     -
     -
     -
     -
     -
   * - k7
     - p32's and p33's placements
     - the clock-tree stage alone, in a scratch folder, on p32's and p33's placements: gates sized first, moves onto nets without registers; every pass widened the accumulate spread, first pass kept, 14 and 7 gates off; dropped
     -
     -
     -
     -
     -
     -
     -
     -
   * - k8
     - p32's and p33's placements
     - the clock-tree stage alone, in a scratch folder, on p32's and p33's placements: gates sized first, moves only where the registers of both nets shift by 2 ps at most; no move taken, 14 and 7 gates off, worst +7.6 ps; kept
     - +13.1 / +12.4 (clock tree)
     - 0
     - +10.0 (clock tree, FF)
     -
     -
     -
     -
     -
   * - k9
     - p32's placement
     - ``make leaf-gate-trace THREADS=4`` with the stage of k8: 1 gate more than 5 ps before its region's registers and 13 after, region means 284.8 to 289.4 ps, spreads 1.7 to 12.7 ps
     -
     -
     -
     -
     -
     -
     -
     -
   * - k10
     - p33's placement
     - ``make OUTLINE=compact leaf-gate-trace THREADS=4``: 0 before and 7 after, region means 283.2 to 284.9 ps in ``clk_core``, spreads 3.0 to 14.2 ps
     -
     -
     -
     -
     -
     -
     -
     -
   * - p34
     - release 3.1's synthesis and placement, main outline
     - clock tree of k8 (+13.1), routed, ECO stage added 33 shift-mode hold cells; 2,341 hold cells
     - +24.5 (flow)
     - 0
     - +8.8 func (flow, FF)
     - 0
     - 0
     - 53,184
     -
     - 59.1%
   * - p35
     - release 3.1's synthesis and placement, compact outline
     - clock tree of k8 (+12.4), routed, the ECO stage repaired nothing; 2,268 hold cells
     - +25.4 (flow)
     - 0
     - +8.0 func (flow, FF)
     - 0
     - 0
     - 52,403
     -
     - 70.8%
   * - p36
     - as p34
     - clock tree of k8 with the chains restitched by leaf net, nets in the order of their flops' mean place, flops in the old order (+12.0), routed, ECO stage added 35 shift-mode hold cells; 1,520 hold cells; built at 7 threads and again at 8 with the same final DEF; dropped for its wire
     - +42.0 (flow)
     - 0
     - +8.7 func (flow, FF)
     - 0
     - 0
     - 52,239
     -
     - 58.9%
   * - p37
     - as p35
     - the same on the compact outline (+13.0), the ECO stage repaired nothing; 1,447 hold cells
     - +22.2 (flow)
     - 0
     - +9.3 func (flow, FF)
     - 0
     - 0
     - 51,476
     -
     - 70.6%
   * - s36
     - p36 and p37
     - ``make signoff SIGNOFF_ARGS=--record THREADS=8``, stopped after ``hoylake_dpd``: every check passed but the planted fault ``scan_table_length``, whose patch named chain 5's old row; 336,019 um and 69.93 mW (+1.04%) led to a shorter restitch
     - +160.0 (1228.8 MHz)
     - 0
     - +7.7 (FF)
     - 0
     - 0
     -
     - 7,273.8
     -
   * - p38
     - as p34
     - restitch taking the nearest leaf net next and the nearest flop within it (+11.8), routed, ECO stage added 33 shift-mode hold cells; 324,471 um of wire
     - +44.6 (flow)
     - 0
     - +7.7 func (flow, FF)
     - 0
     - 0
     -
     -
     -
   * - p39
     - as p35
     - the same on the compact outline (+12.0): global route left one gcell edge over at u_gram0's west corner; stopped, and the order dropped
     -
     -
     -
     - 1 edge
     -
     -
     -
     -
   * - p40
     - as p34
     - restitch with the nets in the order of their flops' mean place and the nearest flop next within each (+13.1), routed, ECO stage added 35 shift-mode hold cells; 1,454 hold cells
     - +44.2 (flow)
     - 0
     - +8.9 func (flow, FF)
     - 0
     - 0
     - 52,188
     -
     - 58.9%
   * - p41
     - as p35
     - the same on the compact outline (+12.4), the ECO stage repaired nothing; 1,532 hold cells
     - +28.5 (flow)
     - 0
     - +9.0 func (flow, FF)
     - 0
     - 0
     - 51,517
     -
     - 70.6%
   * - s37
     - p40 and p41
     - ``make signoff SIGNOFF_ARGS=--record THREADS=8``, stopped after ``hoylake_dpd``: SIGNOFF PASS, but 70.26 mW at 1228.8 MHz (+1.52%) and 332,810 um; the route stage's repair had swapped 9,016 cells to a faster threshold
     - +168.8 (1228.8 MHz)
     - 0
     - +7.9 (FF)
     - 0
     - 0
     -
     - 7,290.5
     -
   * - q1
     - p40's clock tree
     - the route stage alone in a scratch folder on p40's clock tree, up to the global routes after repair, with power estimated at SS with an input activity of 0.1: as p40, 12,820 SLVT cells, 134 mW
     - +36.3 (global routes)
     - 0
     - +10.0 (FF)
     - 0
     -
     -
     -
     -
   * - q2
     - p40's clock tree
     - the route stage alone in a scratch folder on p40's clock tree, up to the global routes after repair, with power estimated at SS with an input activity of 0.1: power recovery after the setup repair, 11,068 SLVT cells, 129 mW
     - +26.9 (global routes)
     - 0
     - +10.1 (FF)
     - 0
     -
     -
     -
     -
   * - q3
     - p40's clock tree
     - the route stage alone in a scratch folder on p40's clock tree, up to the global routes after repair, with power estimated at SS with an input activity of 0.1: setup repair without threshold swaps, 4,681 SLVT cells, 4,548 cells sized up, 120 mW; kept
     - +25.7 (global routes)
     - 0
     - +10.1 (FF)
     - 0
     -
     -
     -
     -
   * - q4
     - p40's clock tree
     - the route stage alone in a scratch folder on p40's clock tree, up to the global routes after repair, with power estimated at SS with an input activity of 0.1: q3 with power recovery after it, which changed nothing
     - +25.7 (global routes)
     - 0
     - +10.1 (FF)
     - 0
     -
     -
     -
     -
   * - p42
     - as p34
     - clock tree of p40, route stage repairing setup without threshold swaps, routed, ECO stage added 33 shift-mode hold cells; 1,435 hold cells, SLVT 9.0%
     - +25.7 (flow)
     - 0
     - +8.0 func (flow, FF)
     - 0
     - 0
     - 52,172
     - 7,241.4 (s38)
     - 58.8%
   * - p43
     - as p35
     - the same on the compact outline, the ECO stage repaired nothing; 1,497 hold cells, SLVT 9.1%
     - +29.2 (flow)
     - 0
     - +9.1 func (flow, FF)
     - 0
     - 0
     - 51,655
     - 7,211.3 (s38)
     - 70.8%
   * - s38
     - p42 and p43
     - ``make signoff SIGNOFF_ARGS=--record THREADS=8``: SIGNOFF PASS under all four configurations, the project's scripts passed on both layouts; 11 planted faults caught under ``hoylake_dpd`` and 1 under ``hoylake_dpd_compact``; 103 minutes
     - +39.2 (+149.6 at 1228.8 MHz); compact +30.4 (+105.1)
     - 0
     - +8.6 func, +8.4 shift (FF); compact +7.3, +8.3
     - 0
     - 0
     - 52,172; 51,655
     - 7,241.4; 7,211.3
     - 58.8%; 70.8%

Release 3.3 (AXI reset onset)
-----------------------------

The runs stand on the repaired RTL, synthesized to 42,008 cells with 8,944 registers, and release 3.2's flow. Slack
is at SS at 1474.56 MHz, from the flow's extraction (flow) or sign-off (run record *AXI acceptance at a reset's onset
(release 3.3, runs p44, p45 and s39 to s41)*).

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Instances
     - Cell area (um2)
     - Utilization
   * - p44
     - release 3.3, 42,008 cells
     - main outline, release 3.2's flow in 2.6 minutes; the clock-tree stage's setup repair ended at -34.2 ps, the route stage's met +32.3 ps; the ECO stage added 1 shift-mode hold cell; 1,549 hold cells, SLVT 8.5%
     - +32.3 (flow)
     - 0
     - +7.9 func (flow, FF)
     - 0
     - 0
     - 53,139
     - 7,308.7 (s40)
     - 59.0%
   * - p45
     - as p44
     - the same on the compact outline; the clock-tree stage ended at -38.0 ps; the ECO stage added 57 cells and resized 16, and after cbf5c2f resized one more on the ``scan_en`` tree; 1,655 hold cells, SLVT 9.0%
     - +29.6 (flow)
     - 0
     - +9.8 func (flow, FF)
     - 0
     - 0
     - 52,285
     - 7,286.3 (s41)
     - 71.1%
   * - s39
     - p44 and p45
     - ``make signoff SIGNOFF_ARGS=--record THREADS=8``, stopped after the main outline: mutants failed (the probe testbench named the resets by hierarchy and did not build on the flattened netlists) and faults failed (a cut scan netlist left in ``build/faults`` by a manual trial); every other check passed
     - +38.9 (+150.9 at 1228.8 MHz)
     - 0
     - +7.1 func, +1.5 shift (FF)
     - 0
     - 0
     - 53,139
     - 7,308.7
     - 59.0%
   * - s39m
     - p44
     - ``signoff run signoff/hoylake_dpd.toml --only mutants,faults`` after the probe fix: both passed, mutants 100%, 11 planted faults caught
     -
     -
     -
     -
     -
     -
     -
     -
   * - s40
     - p44 and p45
     - ``make signoff SIGNOFF_ARGS=--record THREADS=8``: SIGNOFF PASS under ``hoylake_dpd`` and ``hoylake_dpd_1474``; ``hoylake_dpd_compact`` failed electrical, 7 pins over the slew limit on one ``scan_en`` net (388 ps against 320); stopped
     - +38.9 (+150.9 at 1228.8 MHz); compact +149.2 at 1228.8 MHz
     - 0
     - +7.1 func, +1.5 shift (FF); compact +9.6, +8.1
     - 0
     - 0
     - 53,139; 52,285
     - 7,308.7; 7,286.3
     - 59.0%; 71.1%
   * - s41
     - p44 and p45 after cbf5c2f
     - ``make signoff SIGNOFF_ARGS=--record THREADS=8``: SIGNOFF PASS under all four configurations, the project's scripts passed on both layouts; 11 planted faults caught under ``hoylake_dpd`` and 1 under ``hoylake_dpd_compact``; 86 minutes, beside CI for 11 of them
     - +38.9 (+150.9 at 1228.8 MHz); compact +37.8 (+150.3)
     - 0
     - +7.1 func, +1.5 shift (FF); compact +9.6, +8.0
     - 0
     - 0
     - 53,139; 52,285
     - 7,308.7; 7,286.3
     - 59.0%; 71.1%
