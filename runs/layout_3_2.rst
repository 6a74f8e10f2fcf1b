Clock-tree revision of release 3.2 (runs k3 to k10, p34 to p43)
================================================================

Release 3.2 changes the clock-tree stage (``flow/cts.tcl``) and lays out both outlines again from release 3.1's
placements, which did not change. The plan is *hoylake_dpd specification*, section Clock-tree revision on both
outlines (release 3.2), and the faults that it corrects were traced in the run record *Compact outline of release
3.1 (runs p33, s33 and s34)*, section Clock skew, hold cells and a port's hold traced (runs k1 and k2). Every figure
below is at SS at 1474.56 MHz, on the stage's wires estimated from the placement where the stage is named, and on
the extracted wires of the final database where the clock report is named.

Leaf-gate step (runs k3 to k8)
------------------------------

The stage was run on the placed databases of runs p32 and p33 in a folder of its own, one change at a time, and
judged by its own log at the end of the leaf-gate step. Six versions were run on both outlines.

.. list-table::
   :header-rows: 1

   * - Run
     - Leaf-gate step
     - Main outline
     - Compact outline
     - Outcome
   * - k3
     - gates taken off the region nets before the tree builder and attached to the built trees in passes
     - 112 of 133 gates more than 5 ps off, worst +86.3 ps
     - 96 off, worst +56.0 ps, accumulate spread 84.7 ps
     - dropped: without the gates the builder made shallow trees for the few registers left on them, whose mean the
       gates, with 25 to 40 ps of lag, could not reach
   * - k4
     - builder with the gates, then every gate taken off and the emptied branches pruned, gates attached again by
       their measured lag
     - 60 off, worst +39.4 ps (the basis term gates and the gain tables' write gates)
     - 42 off, actuator spread 35.2 ps
     - dropped: pruning took away the branches that the builder had made for gates far from other registers
   * - k5
     - builder with the gates, passes of moves re-measured as a whole, branches pruned only after the kept pass
     - 29 off, worst 18.8 ps early, no pass better than the first
     - 4 off, worst +6.7 ps, actuator spread 35.3 ps (13.4 ps before the moves)
     - dropped: moves onto leaf nets made their registers up to 20 ps later than their neighbours
   * - k6
     - k5, passes also judged by the widening of each region's spread, then early gates sized down
     - 14 off, spreads 10.3 to 12.7 ps, but the stage's setup repair ended at -39.6 ps (90 ends)
     - 9 off, actuator spread 35.3 ps
     - dropped for the compact spread; the main outline's repair is recorded below
   * - k7
     - gates sized first, then moves onto nets that clock no register
     - every pass widened the accumulate spread (main 12.7 to 24.8 ps and more, compact 14.2 to 26.9 ps and more),
       so the first pass was kept: 14 off
     - 7 off
     - dropped: a gate's pin and wire on an upper net delayed the whole branch below it
   * - k8
     - gates sized first, then moves taken only where the registers below the nets left and joined shift by 2 ps at
       most
     - no move taken, 14 off, worst 6.2 ps early and +7.6 ps late, spreads 9.6 to 12.7 ps
     - no move taken, 7 off, worst +7.5 ps, spreads 3.8 to 14.2 ps
     - kept, the stage of runs p34 to p43

The tree builder already aims the leaf gates well. Its log reports each gated net's clock gates 35 to 62 ps ahead of
its last register, and on its own it left 29 and 18 gates more than 5 ps off on the main and compact outlines (run k5
before any move). The gates that it left early are mostly the memory gates, whose lag is short. A trial of the smaller
cells of the same kind resized 24 gates on the main outline and 19 on the compact one, and all but one of them ended
within 3.5 ps of their aim:

.. code-block:: text

   cts: u_adapt.u_cap_tx.u_clk_gate.u_icg    -18.8 ps, as ICGx4DC_ASAP7_75t_SL -6.2 ps
   cts: u_adapt.u_gram0.u_rclk_gate.u_icg    -14.3 ps, as ICGx4DC_ASAP7_75t_SL -1.2 ps
   cts: u_gt2.u_wclk_gate.u_icg              -15.0 ps, as ICGx4DC_ASAP7_75t_SL -1.8 ps

No move of a gate between nets improved on that. Every move that brought a gate nearer its aim put the registers of the
nets that it left or joined off theirs, and in run k8 none kept them within 2 ps. The gates that stay late are the
feed's staging and working gates in the accumulate region (the main outline's 13 between +5.1 and +7.6 ps, the compact
outline's 7 between +5.1 and +7.5 ps), already at the largest cell, ``ICGx8DC``, with 32 registers each. The main
outline's ``u_adapt.u_cap_tx.u_clk_gate`` stays 6.1 ps early at the smallest. A buffer before its clock pin gave 25 to
31 ps in run k6 and was not taken. The aim of no leaf gate more than 5 ps off is missed by 2.6 ps at most on both
outlines.

In run k6 the main outline's clock-tree stage met its trees but not its setup repair, which ended at -39.6 ps on the
actuator's partial products (``u_actuator.g_branch[0].u_cmul.u_real_q_low.carry[16]`` to
``u_actuator.partial_0[3][16]``, seven RVT full adders). The repair started from -68.0 ps on the actuator gate's enable,
as run p32's started from -65.0 ps, and went through -47.6 ps before ending at +11.9 ps there. With the gates sized
first it ended at +13.1 ps (run k8), and at +12.0, +11.8 and +13.1 ps with the three restitch orders below (runs p36,
p38 and p40). The repair's result depends on its path, and this is recorded as a risk of the stage rather than a fault
of the tree.

Balancing
---------

The balancing fixed its aim at the latest region's mean and tried every tail of fine cells after each count of
coarse cells. No core region needed a coarse cell. The fabric took two, and every region ended within 2.7 ps of the
aim on the stage's wires:

.. code-block:: text

   main outline (run p34)
   cts: aim 286.6 ps, act 271.1, cap 261.7, acc 286.6, slv 273.2, always_on 262.7
   cts: cap delayed by 0 x BUFx4_ASAP7_75t_L + BUFx16f_ASAP7_75t_SL + BUFx16f_ASAP7_75t_L, mean 286.1 ps against 286.6
   cts: always_on delayed by 0 x BUFx4_ASAP7_75t_L + BUFx4f_ASAP7_75t_L, mean 289.3 ps against 286.6
   cts: balanced, act 285.1, cap 286.1, acc 286.6, slv 284.7, always_on 289.3
   cts: fabric delayed by 2 x BUFx4_ASAP7_75t_L + BUFx16f_ASAP7_75t_SL + BUFx16f_ASAP7_75t_SL, mean 289.7 ps against 288.7
   compact outline (run p35)
   cts: aim 284.4 ps, act 264.9, cap 275.6, acc 284.4, slv 272.7, always_on 244.5
   cts: always_on delayed by 0 x BUFx4_ASAP7_75t_L + BUFx12f_ASAP7_75t_L + BUFx4f_ASAP7_75t_L, mean 284.8 ps against 284.4
   cts: balanced, act 283.6, cap 283.1, acc 284.4, slv 284.6, always_on 284.8
   cts: fabric delayed by 2 x BUFx4_ASAP7_75t_L + BUFx5_ASAP7_75t_L, mean 283.5 ps against 284.2

Judged before routing
---------------------

.. list-table::
   :header-rows: 1

   * - Figure at the end of the clock-tree stage
     - Release 3.1, main / compact (runs p32, p33)
     - Release 3.2, main / compact (runs p42, p43)
     - Aim
   * - leaf gates more than 5 ps off their aim (``make leaf-gate-trace``, runs k9 and k10)
     - 21 / 24
     - 14 / 7 (worst +7.6 / +7.5 ps)
     - none, missed
   * - region means, latest against earliest
     - 7.5 / 28.1 ps
     - 4.6 / 1.7 ps
     - within 5 ps
   * - register spread of each region
     - not logged
     - 9.6 to 12.7 / 3.8 to 14.2 ps
     - logged
   * - setup at SS at 1474.56 MHz, hold at FF in func mode
     - +11.9 / +10.2 ps, +10.0 / +10.0 ps
     - +13.1 / +12.4 ps, +10.0 / +10.1 ps
     - no worse than release 3.1

Runs k9 and k10 are ``make leaf-gate-trace THREADS=4`` and ``make OUTLINE=compact leaf-gate-trace THREADS=4`` on the
placements, which end the stage at its final trees and report every gate against its region's registers. The setup
figure varies with the scan stitch order that the stage sets after its trees, before its repair: +13.1 ps without a new
stitch (run k8), +12.0 and +11.8 ps with the two orders that were dropped (runs p36 and p38), and +13.1 ps with the one
kept. The leaf gates' cells in the final netlists of runs p40 to p43 are those that the stage logged, gate for gate:
109 and 114 ``ICGx8DC``, 3 and 2 ``ICGx6p67DC``, 10 and 10 ``ICGx5p33DC`` and 11 and 7 ``ICGx4DC``, with the four
regional gates ``ICGx4``.

Hold cells traced (runs p34 and p35)
------------------------------------

Runs p34 and p35 routed the new trees with the chains as the place stage stitched them. ``make hold-cells`` on their
final databases, with the launch side, gave 2,341 and 2,268 hold cells against 2,467 and 2,866 in release 3.1. Three
classes held more than 200 cells on either outline:

.. list-table::
   :header-rows: 1

   * - Class
     - Run p34, main
     - Run p35, compact
     - Launched from
     - Cause
   * - memory inputs
     - 689
     - 719
     - logic, every cell
     - the macro views' flat 50 ps hold requirement on every input, left to the macro model
   * - accumulate scan inputs
     - 719
     - 600
     - accumulate registers on another leaf net (528 on the main outline), solve registers (144)
     - stitches between leaf nets
   * - other gates
     - 378
     - 313
     - input ports (115 / 93), capture, solve and accumulate registers
     - traced on runs p42 and p43 below

The scan stitches decided the matter. On run p34's final database 4,409 stitches ran between two registers on one leaf
net and 38 of them were padded (0.9%), while 893 of the 4,238 between leaf nets were (21%). Within a region the leaf
nets differ by up to 13 ps, and a stitch whose capturing register is clocked later than its launching one needs a hold
cell at the 10 ps margin. The chains are stitched by location at the first global placement, before the leaf nets
exist, so half of the stitches crossed between leaf nets. The clock-tree stage now restitches each chain by leaf net
before its hold repair. A chain keeps its flops, its length and its closing flop, and its flops are reordered so that
those on one leaf net follow each other, the leaf nets in the order of their flops' mean place in the old chain.

Restitch (runs p36 to p41)
--------------------------

Every version keeps each chain's flops, length and closing flop, and puts the flops of one leaf net next to each
other. Three orders were built on both outlines:

.. list-table::
   :header-rows: 1

   * - Runs
     - Order of the leaf nets, and of the flops within a net
     - Outcome
   * - p36, p37
     - the mean place of their flops in the old chain, old order within
     - routed on both; run s36 under ``hoylake_dpd`` gave 336,019 um of wire and 69.93 mW at 1228.8 MHz (release 3.1:
       322,616 um and 69.21 mW, +1.04%), with stitches 31% longer from cell to cell than the old chain's and the
       route stage's threshold swaps (section Power and the route stage's repair); dropped for its wire
   * - p38, p39
     - the net whose nearest flop is nearest, then the nearest flop left
     - stitches 27% shorter than the old chain's and 324,471 um of wire on the main outline, but the compact outline's
       global route left one gcell edge over by a track at ``u_gram0``'s west corner in the die margin, where both
       banks' read data turn west; dropped
   * - p40, p41
     - the mean place of their flops in the old chain, then the nearest flop left
     - stitches 2% longer than the old chain's, no overflow and no router violations on both outlines; kept, and
       routed again as runs p42 and p43 with the route stage's repair changed (section Power and the route stage's
       repair)

The compact outline's one edge in run p39 carried the Gram banks' read data and no stitch. Running all 50 of the
router's extra rounds left it as it was. Lifting the M2 adjustment in the die margin cleared it when done for the
south margin alone and left it over when done for all four margins, so it did not act on the cause. Moving the bank
margin's blockage 0.3 um inside the bank, or cutting the capacity on M2 and M4 at the corner or on M4 under the bank,
made 2 to 22 edges overflow. None of these was kept.

.. code-block:: text

   cts: 8941 scan flops restitched by leaf net, 647 stitches between leaf nets against 4415, 89 stitch buffers removed
   cts: 8941 scan flops restitched by leaf net, 625 stitches between leaf nets against 4391, 92 stitch buffers removed

``make hold-cells`` on the final databases:

.. list-table::
   :header-rows: 1

   * - Hold cells
     - Release 3.1, main / compact (runs p32, p33)
     - Trees without restitch (runs p34, p35)
     - Release 3.2 (runs p42, p43)
   * - total
     - 2,467 / 2,866
     - 2,341 / 2,268
     - 1,435 / 1,497
   * - on register inputs, scan and data
     - 1,311 / 1,539
     - 1,273 / 1,235
     - 397 / 513
   * - on scan inputs of the accumulate region
     - 487 / 802
     - 719 / 600
     - 91 / 109
   * - on other gates
     - 315 / 321
     - 378 / 313
     - 399 / 301
   * - on memory inputs
     - 841 / 1,005
     - 689 / 719
     - 639 / 683

Within a leaf net 71 and 111 of about 8,300 stitches stay padded, and between leaf nets 115 of 647 and 145 of 625.
The memory-input class is the largest that remains on both outlines. The class in front of other gates was traced
by the end of the worst hold path through each cell. On the main outline 255 of its 399 cells end at memory inputs
(write data, write and read addresses), the same 50 ps requirement of the macro model met before the write-data and
address multiplexers, and 144 at registers' data inputs, behind the hold branches that keep late paths free of hold
cells and on the input ports' paths. On the compact outline 142 of 301 end at memory inputs and 159 at data inputs.
Neither cause lies in the tree.

The chains' lengths and inversions are unchanged, and the first flop of 9 chains on the main outline and 8 on the
compact one moved, so the scan tables of both outlines were written again (``make scan-table``), and the planted
scan-table fault of ``hoylake_dpd`` was renewed on chain 5's new row. The scan shift simulation passed all 16 chains
on runs p36 and p37, and in run s38 on runs p42 and p43.

Power and the route stage's repair (runs s37 and q1 to q4)
-----------------------------------------------------------

Run s37 ran ``make signoff SIGNOFF_ARGS=--record THREADS=8`` on runs p40 and p41 and was stopped after
``hoylake_dpd``, which passed with 70.26 mW on the workload at 1228.8 MHz, 1.52% above release 3.1's 69.21 mW. The
power table put the increase in the combinational cells (9.76 mW against 9.0 mW in release 3.0), while the clock
network and the memories stood where they were. The main outline's SLVT share had risen from 10.6% to 24.6%. The
route stage's setup repair, which aims at +17.0 ps on the global routes, began at -6.4 ps against that margin on 35
ends, the accumulate lanes' write data, and its first step sized 12,047 cells at once, 9,016 of them to a faster
threshold, for +34.8 ps against the margin. In run p32 the same step had made things worse at first, was taken back,
and the repair resized 186 cells in all.

Four versions of the route stage ran on run p40's clock tree up to the global routes after repair, with power
estimated at SS with an input activity of 0.1 (an estimate for comparison, not the workload's):

.. list-table::
   :header-rows: 1

   * - Run
     - Setup repair at the route stage
     - Setup on the global routes
     - SLVT cells
     - Estimated power
   * - q1
     - as in run p40
     - +36.3 ps
     - 12,820
     - 134 mW
   * - q2
     - q1, then power recovery keeping the +17.0 ps margin
     - +26.9 ps
     - 11,068
     - 129 mW
   * - q3
     - no threshold swaps (4,548 cells sized up)
     - +25.7 ps
     - 4,681
     - 120 mW
   * - q4
     - q3, then power recovery
     - +25.7 ps
     - 4,681
     - 120 mW

The faster cells' internal power made most of the difference. The route stage now repairs setup without threshold
swaps (q3), and runs p42 and p43 routed both outlines with it, with no overflow and no router violations. The SLVT
share fell to 9.0% on the main outline and 9.1% on the compact one. Sign-off's figures on these layouts are below.

Clock figures of the final databases
------------------------------------

``make clock-report-final`` on the final databases, with their extracted wires, against release 3.1's:

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - Release 3.1, main / compact (runs p32, p33)
     - Release 3.2, main (run p42)
     - Release 3.2, compact (run p43)
   * - regional gate clock pins
     - 121.6 to 122.3 / 120.5 to 121.2 ps
     - 122.5, 123.0, 123.2, 123.2 ps
     - 120.4, 120.9, 120.9, 120.9 ps
   * - ``clk_core`` insertion delay, skew with the memory clock pins
     - 300.9, 23.0 / 305.7, 47.2 ps
     - 287.7, 18.8 ps
     - 295.4, 25.8 ps
   * - always-on region: range, spread, mean
     - within 277.9 to 300.9 / 264.4 to 271.1 ps
     - 271.1 to 282.1, 11.0, 278.1 ps
     - 272.9 to 280.0, 7.1, 276.2 ps
   * - actuator region
     - / 275.5 to 303.6 ps
     - 268.9 to 280.3, 11.4, 276.3 ps
     - 272.1 to 280.7, 8.7, 277.8 ps
   * - capture region
     - / 290.1 to 300.9 ps
     - 271.8 to 281.2, 9.4, 279.1 ps
     - 269.6 to 278.5, 8.9, 274.6 ps
   * - accumulate region
     - 278.4 to 300.9 / 258.5 to 292.6 ps
     - 273.9 to 287.7, 13.8, 280.3 ps
     - 271.1 to 295.4, 24.3, 278.7 ps
   * - solve region
     - / 285.0 to 305.7 ps
     - 274.1 to 285.4, 11.3, 279.8 ps
     - 275.0 to 285.9, 10.9, 281.2 ps
   * - region means, latest against earliest
     - not reported
     - 4.0 ps
     - 6.6 ps
   * - leaf gates' sinks against their region's mean (109 gates of ``clk_core``)
     - not reported
     - -7.3 to +4.9 ps, 4 more than 5 ps off
     - -6.2 to +7.1 ps, 5 more than 5 ps off
   * - leaf gate clock pins, gate delays (133 gates)
     - 248.0 to 272.2, 21.2 to 32.0 / 241.0 to 274.8, 21.1 to 31.3 ps
     - 227.5 to 261.8, 21.9 to 42.8 ps
     - 236.3 to 255.2, 21.2 to 40.4 ps
   * - macro clock pins
     - 281.0 to 297.0 / 275.7 to 300.9 ps
     - 271.5 to 282.5 ps
     - 271.3 to 282.7 ps
   * - ``clk_fabric`` against ``clk_core`` at the crossing registers
     - 5.9 / 10.5 ps
     - 12.4 ps
     - 7.7 ps
   * - ``clk_fabric``, ``clk_obs``: insertion delay, skew
     - 289.2, 3.0 and 277.7, 5.0 / 261.6, 2.8 and 273.7, 8.2 ps
     - 289.3, 2.8 and 287.6, 5.0 ps
     - 281.6, 2.9 and 274.5, 7.9 ps
   * - worst leaf gate enable setup at 1474.56 and 1228.8 MHz, hold at FF
     - 99.2, 234.9, 51.6 / 70.5, 206.2, 54.6 ps
     - 67.8, 203.5 ps (``u_adapt.u_basis1.u_clk_gate``), 47.2 ps
     - 104.7, 240.4 ps (``u_adapt.u_basis0.u_clk_gate``), 66.8 ps
   * - spare flops' clock pins
     -
     - 272.1 to 288.6 ps
     - 274.4 to 284.1 ps
   * - SLVT share of instances
     - 10.6% / 9.3%
     - 9.0%
     - 9.1%

The skew aims, at most 23.0 ps on the main outline and 30 ps on the compact one, are met. After extraction the region
means lie 4.0 and 6.6 ps apart, against 4.6 and 1.7 ps on the stage's wires, and the compact accumulate region's
spread grows from 14.2 to 24.3 ps. Its early end is the basis unit's sample gate (``u_adapt.u_basis.u_samples_gate``,
whose 32 registers lie 5.1 ps before the region's mean) and its late end a register on the region's own tree at
295.4 ps. The smaller memory gates lag their clock pins by up to 42.8 ps, and the main outline's worst leaf gate
enable at 1474.56 MHz falls from 99.2 to 67.8 ps.

Sign-off (runs s36 to s38)
--------------------------

Run s36 signed off runs p36 and p37 and was stopped after ``hoylake_dpd``, which failed only its fault check: the
planted scan-table fault's patch named chain 5's row from before the restitch, whose first flop had changed, so it no
longer applied. The patch now names the new row. That run also measured 336,019 um of wire and 69.93 mW at 1228.8
MHz, which led to the shorter restitch of runs p40 and p41. Run s37 on those passed under ``hoylake_dpd`` at 70.26 mW
and was stopped for the route stage's threshold swaps above.

Run s38 ran ``make signoff SIGNOFF_ARGS=--record THREADS=8`` on runs p42 and p43, in 103 minutes:

.. code-block:: text

   SIGNOFF PASS hoylake_dpd: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS hoylake_dpd_1474: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS hoylake_dpd_compact: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS hoylake_dpd_compact_1474: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's scripts passed on both layouts: the clock report, the scan shift simulation of all 16 chains, the scan table check, the four-state simulation and the floorplan check.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 3.1, main / compact (runs s31, s34)
     - Release 3.2, main (run s38)
     - Release 3.2, compact (run s38)
   * - setup at SS, 1228.8 / 1474.56 MHz
     - +101.9 / +27.2, +102.7 / +28.0 ps
     - +149.6 / +39.2 ps
     - +105.1 / +30.4 ps
   * - hold at FF, func / shift
     - +6.8 / +8.1, +8.3 / +8.3 ps
     - +8.6 / +8.4 ps
     - +7.3 / +8.3 ps
   * - cell area, wirelength
     - 7,288.4 um2, 322,616 um / 7,243.1 um2, 319,420 um
     - 7,241.4 um2, 333,157 um
     - 7,211.3 um2, 329,674 um
   * - static IR drop, VDD, 1228.8 / 1474.56 MHz
     - 0.79% / 0.95%, 0.93% / 1.12%
     - 0.79% / 0.95%
     - 0.94% / 1.12%
   * - workload power at TT, 1228.8 / 1474.56 MHz
     - 69.2 / 82.8, 68.8 / 82.2 mW
     - 69.1 / 82.6 mW
     - 69.2 / 82.7 mW

The worst setup end at 1474.56 MHz on the main outline is inside the actuator (``u_actuator.square_q[24]``, +39.2
ps), and ``tx_uplink`` keeps +74.9 ps (``make timing-paths`` and sign-off's timing reports). The core-to-fabric
crossings keep +229.6 ps. The worst hold ends are scan stitches in func mode (+8.6 ps) and the observation and AXI
write-data inputs in shift mode (+8.4 ps).

What failed or went unchecked
-----------------------------

- No leaf gate more than 5 ps off its aim was not reached: 14 gates on the main outline and 7 on the compact one stay
  up to 2.6 ps beyond at the end of the clock-tree stage, and 4 and 5 of the 109 gates of ``clk_core`` on the final
  databases, after the six versions of the leaf-gate step above. The late ones are at the largest gate cell.
- The main outline's route ECO stage added 33 delay cells for shift-mode hold at FF, where release 3.1 needed none.
- The compact accumulate region spreads over 14.2 ps on the stage's wires and over 24.3 ps after extraction, which
  sets the compact skew of 25.8 ps, inside the aim of 30 ps.
- The clock-tree stage's setup repair ended at -39.6 ps in run k6 on a datapath that it closes in every other run,
  and its result moves by about 1 ps with the scan stitch order.
- The greedy restitch of runs p38 and p39 and the route-stage capacity changes tried against the compact outline's one
  overflowing edge were dropped. The router's capacity model at ``u_gram0``'s corner was not traced further.
- The trials k3 to k7 and q1 to q4 ran in scratch folders, and only their logged figures above were kept. The power
  estimates of q1 to q4 use a uniform input activity and are for comparison only.
- Release 3.2 has not yet been checked from a clean clone with ``--release``.
