Layout of release 2.0 at 678.1 ps (runs p5 to p12)
===================================================

Runs p5 to p7 took the RTL of release 2.0 through the release's layout stages, with the constraints of the
1474.56 MHz grade. Each run started from synthesis and used 8 threads.

Overflow at the bottom of ``u_basis0``'s pin column (runs p5 and p6)
-------------------------------------------------------------------

Run p5 (actuator and fabric changes) and run p6 (all three changes) each stopped in the route stage on one
overflowing gcell edge, the same in both:

.. code-block:: text

    violation type: Vertical congestion
            comment: capacity:22 usage:23 congestion:1
            bbox = (84.9300, 29.6400) - (85.5000, 30.2100) on Layer -

The 23 nets were bits of ``u_basis0``'s 256-bit read bus (``rd_out[1]``, ``rd_out[5]`` and on). Their loads, the
cells of the buffer multiplexer, stood under the macro's body just below its pin corner (x 75.8 to 85.3 um, y 27.5 to
28.9 um), so every wire left a pin on the east edge and turned down through the one M3 gcell column at the corner.
This is the place of run r3 of release 1.0, whose fix held the rows within 6 um of the pin edge below the corner to
half density. At 59.2% utilization, two points above release 1.0, the placer still packed the multiplexer under the
body.

Run p7 keeps the channel side of the corner at half density and holds the rows under the macro's body below the corner
(12 um wide, 6 um high) to a tenth of density during global placement. The multiplexer then sits in the channel, and
the route stage found no overflowing edge before or after its repairs, with no router violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run p6
     - Run p7
   * - overflowing gcell edges
     - 1
     - 0
   * - setup at placement (ideal clocks)
     - -25.4 ps
     - +9.1 ps
   * - setup after the clock tree stage
     - +0.7 ps
     - +2.0 ps
   * - router violations
     - not routed
     - 0
   * - final stage, setup at SS and hold at FF
     -
     - +5.6 ps, +6.7 ps (func and shift)
   * - placed utilization
     - 59.2%
     - 59.2%

The ECO stage found nothing to repair in either mode.

Sign-off of run p7 under ``hoylake_dpd_1474``
--------------------------------------------

The timing group of sign-off then passed every check: setup +6.0 ps at SS and hold +6.3 ps at FF (shift), with the
fabric-to-core window of one core period. A whole run under the same configuration passed 27 checks and failed two:

.. code-block:: text

    FAIL  rtl          5 of 6 items passed, 1155 s
            fail registers: 316 of 8982 registers' next states differ from the RTL: u_actuator.carry_im[10], ...
            note: 32 registers of the final netlist have no partner: u_actuator.partial_1[0][22], ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hoylake_dpd_1474: run once with --record, and commit it

The record had no row yet. The rtl check's reading of the RTL merges the top bits of the actuator's partial sums
``partial_1`` to ``partial_3``, which take the same next state, into one register, while synthesis keeps each bit.
From independent start values the sums that they feed then differ. The bits are not constant: a copy of the RTL that
left them out of the registers failed every testbench run. The equivalence check proves the netlist equal to the
RTL at every output, and the testbench passed on both netlists (gatesim). The three registers are listed under
``[[retimed]]`` in both configurations, and the rtl check then passed, with 495 of 28,723 compare points resting on
random cycles.

Power at TT with the grade's workload was 116.5 mW, 82.4 mW of it in the memories, and the static drop 1.32%
(estimates, because the memories have typical views only). Utilization after routing was 60.3%, and SLVT 26.4% of
57,058 instances.

Four-state simulation and the FIFO's synchronizers (runs p8 to p12)
-------------------------------------------------------------------

The project's four-state simulation failed on run p7's synthesized netlist, which CI runs:

.. code-block:: text

    irq unknown in 230 cycles, from edge 77 to 332
    [658] 650 core cycles checked, 230 unknown outputs, 233 errors

It passed on the RTL and on release 1.1's netlist. Traced in the netlist, the core leaves reset at edge 7 while
the observation FIFO's synchronized acknowledge ``write_ack_seen`` still holds its unknown power-up value, because the
observation side's acknowledge needs two observation edges and two core edges to arrive. The read side's next
``read_req`` is then unknown. Release 1.1's gates let the value clear a cycle later, but run p7's netlist computes it
as ``r & ~r`` for an unknown ``r`` and keeps it unknown, so the FIFO's ``lost`` flag and with it STATUS.OBS_LOST and
``irq`` stay unknown until a later restart. In silicon the read side would decide on whatever the stage held at
power-up and could end its request before the observation side had seen it. Each side's synchronizers are now
cleared by its own reset (``dpd_sync_clear``), so a side that leaves reset waits for a real acknowledge. The
four-state simulation then passed on the synthesized netlist, as did the testbench under both configurations and the
probe testbench. This is an RTL change after the freeze, and its reason is this failing check.

The new netlist (46,792 cells) placed differently, and the route stage stopped on 16 overflowing edges (run p8):
thirteen in the die margin under ``u_gram0`` (x 92.9 to 95.8 um, y 0 to 2.3 um), where the lane's nets passed
under the bank on M2 to the bank multiplexer east of it, and three again at ``u_basis0``'s pin corner. The vector feed
that ``u_basis0``'s read bus serves is placed below and west of the macro (x 20 to 80 um), so the 256 wires leave
the east pin edge and turn down through the 8 um gap between the macro and ``u_gram0``'s back.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflowing edges
     - Result
   * - p8
     - the synchronizer change alone
     - 16 (13 under ``u_gram0``, 3 at the corner)
     - not routed
   * - p9
     - M2 to M4 closed in the die margin under each Gram bank, so the nets cross it on M6
     - 9, all at the corner (x 84.9 to 91.8 um, y 29.6 to 31.4 um)
     - not routed
   * - p10
     - p9 with routability-driven global placement
     - 5, at the corner
     - rejected: -44.2 ps after the tree, against +2.6 ps in p11
   * - p11
     - p9 with the gap between ``u_basis0``'s pin edge and ``u_gram0``'s back widened from 8 to 12 um
     - 0
     - 2 M4 spacing errors between wires from the banks' lowest pins and the margin obstructions
   * - p12
     - p11 with the obstructions ending 0.2 um short of the core
     - 0
     - 0 router violations; final stage +18.2 ps setup at SS, +8.9 ps hold at FF

Run s11 rebuilt the same layout from synthesis on, with 8 threads where run p12's synthesis had 4, and came to the
same figures at every stage. It is the layout that sign-off judged.

Scan enable slew (runs s11, p13 and p14)
----------------------------------------

Run s11 (``make signoff`` on run p12's layout) passed every check under both configurations but one:

.. code-block:: text

    FAIL  electrical   11 of 13 items passed, 429 s
            fail slew/func/SS: 5 pins over; worst u_actuator.gain_re[2][5]$_DFF_P_/SE 0.3387 ns (at most 0.32), ...

The five SE pins hang on the scan enable leaf net ``scan_en_4_24``, whose 24 flops lay from x 12 to x 188 um, with
its buffer at x 69.6 um. The chains are stitched after the first placement, with one leaf buffer for every 24 flops
of a chain in chain order, and the timing-driven placement after it moved the five gain registers 115 um east of their
leaf. The leaf buffers are held from timing repair, so nothing mended the net. The project's own scripts passed on
s11: clock report, scan shift simulation of all 16 chains, scan table check, four-state simulation and floorplan
check.

The place stage now makes the leaves anew after timing-driven placement, from the flops' places: up to 24 flops in
each 20 um bin of a chain, each leaf buffer at the centre of its flops (``flow/scan_enable_leaves.tcl``). Run p13
had 485 leaves instead of 382, and the far leaves then took 0.353 ns at their inputs from the chain's BUFx4. Run p14
makes each chain's buffer a BUFx12 at the centre of its leaves.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run s11
     - Run p13
     - Run p14
   * - worst slew at SS (limit 320 ps)
     - 338.7 ps, ``gain_re[2][5]/SE``
     - 353.1 ps, ``scan_en_buffer_4_37/A``
     - within the limit
   * - electrical check under ``hoylake_dpd_1474``
     - fail
     - fail
     - pass
   * - setup at SS, sign-off (final stage)
     - +16.0 ps (+18.2 ps)
     - +39.2 ps (+33.4 ps)
     - +7.4 ps (+9.9 ps)
   * - hold at FF, sign-off (final stage)
     - +8.5 ps (+8.9 ps)
     - +9.7 ps (+9.8 ps)
     - +9.2 ps (+9.6 ps)

Run s12 then built this layout from a clean clone and was judged by sign-off under both configurations
(run record *Release 2.0 (runs s12 and r2)*).
