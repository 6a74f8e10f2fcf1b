hoylake_dpd design review
=========================

The plan was reviewed against the requirements before design work, by working concrete cases through it. A second
review of the plan added cases S1 to S6. Each row gives the failing case, its severity, the fix taken into the
specification, and the testbench run (``+test=NAME``) or run record that covers it. The cases were checked with numbers
against the plan; none was found by a run.

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 30 15

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - 32-bit accumulators of raw products: a full-range signal saturates G[0][0] within about 13 vectors of the
       first capture.
     - Each product is rounded down by 13 bits before accumulation, so 4 x 1,022 corner products stay within 2^30.
       With that bound no input can saturate an accumulator, so the plan's clamp and flag are left out (a run that
       forces saturation cannot be written, because no input reaches it).
     - ``fullscale`` (corner-valued stream, four passes, exact match); model self-test of the bound
   * - R2
     - serious
     - Regions whose gate is closed during reset never see the synchronous reset: stale samples leave after uplink.
     - Every gate is held open while the core reset is asserted.
     - ``uplink`` (core reset with uplink high, samples in flight and after the clock stops); four-state
       simulation of the netlist after reset
   * - R3
     - serious
     - START during solve clears the Gram words that the solve reads.
     - START is refused (SLVERR) whenever the sequencer is not idle.
     - ``conflicts``
   * - R4
     - serious
     - A capture across an uplink slot or an observation reset is accumulated and swapped onto the air.
     - Start and abort conditions on transmit valid, uplink, observation valid and OBS_LOST.
     - ``uplink`` (uplink rising in a capture), ``resets`` (observation reset in a capture)
   * - R5
     - moderate
     - The lag branches read their tables with the page of an older sample, so outputs after a swap mix pages.
     - All five tables are read at one edge with one page bit, the lag tables through the delayed indices.
     - ``workload`` (outputs across the swap, one switch), ``registers`` (page switches mid-stream)
   * - R6
     - moderate
     - At three lanes, three reads in one cycle on two banks.
     - Lane 1 runs a cycle behind at three lanes; even and odd entries at two.
     - assertion in ``dpd_gram`` (no bank port asked twice in a cycle), in every run; unit runs at one, two and
       three lanes
   * - R7
     - moderate
     - A short core reset releases the FIFO read side before the zeroed write pointer arrives, and stale words are
       captured.
     - Reset handshake between the FIFO sides.
     - ``resets``
   * - R8
     - moderate
     - Gates opened only by their own phase: the basis generator, the solve and host table writes see a stopped clock.
     - Each gate enable is the OR of its phase and the phases of its macros' users; the solve gate opens for host
       table writes.
     - ``workload`` (full adaptation with AUTO_SWAP, tables checked by sweep), ``registers`` (host table writes)
   * - R9
     - moderate
     - A host table write answered OKAY meets the fill's first write; a fill right after a swap writes the page in use.
     - Arbitration at the table write port, response after the core decides; fill no sooner than 3 cycles after a
       swap.
     - ``conflicts``; ``fill_after_swap`` of the probe testbench (page change in the last cycles of the solve, fill
       start exactly 3 cycles later, shadow page only), with the spacing checked in every probe run
   * - R10
     - moderate
     - A valid sample sent while the actuator gate closes is frozen and leaves later; invalid-cycle data enters the lags.
     - Uplink registered always-on, samples dropped and counted through a 4-cycle window, invalid data zeroed.
     - ``uplink``
   * - R11
     - minor
     - The first two vectors need samples before the capture.
     - Vectors n = 2 to 1,023 only, 1,022 per capture.
     - ``workload`` (exact Gram-based result)
   * - R12
     - minor
     - Polynomial gains at the outer bins overflow Q2.10 and wrap.
     - The fill saturates each gain.
     - ``conflicts`` (128 gain parts saturated, matching the model), ``fullscale``
   * - R13
     - minor
     - A core flop on an AXI port has 813.8 ps against a 900 ps budget.
     - Every AXI output and ``irq`` is a fabric flop.
     - func-mode port timing in sign-off
   * - R14
     - minor
     - Basis buffer slots narrower than the macro.
     - Slots derived from the macro size by the floorplan script.
     - floorplan check in CI
   * - R15
     - minor
     - Outline sized from instances, not from the synthesized area.
     - Outline from the synthesized area at 54%; LANES set from the first placed count.
     - runs table, first synthesis and placement records
   * - S1
     - serious
     - The FIFO read side pops as soon as a word shows, so its latency can change by one sample between captures when
       the clock phase drifts, and two alignments are summed into one solve.
     - Pop on a fixed cadence from half full; a slip raises OBS_LOST and realigns. Latency is then constant while the
       FIFO runs.
     - ``obs_drift`` (50 ppm: one pairing over three captures; 1%: OBS_LOST)
   * - S2
     - moderate
     - A swap during an uplink slot is lost or holds the AXI response for the rest of the slot, because the page
       copies sit in the stopped actuator region.
     - The page register is always-on, the swap completes at the next cycle, and the actuator clock runs four cycles
       so that its page copies settle.
     - ``uplink``
   * - S3
     - serious
     - A reset of the core or the fabric alone during an accepted access hangs the master or pairs an old answer with
       a new read.
     - Core reset answers the accepted access with SLVERR; after a fabric reset the slave waits until the core has
       finished the old request, whose answer is discarded.
     - ``resets``
   * - S4
     - serious
     - A two-phase FIFO reset handshake never completes after a reset of one domain alone.
     - Four-phase request and acknowledge.
     - ``resets``
   * - S5
     - serious
     - START with the observation stream invalid stores unpaired samples or waits forever.
     - A capture starts only with valid observation data and aborts if it is invalid at any point of its window.
     - ``obs_drift`` (START with the observation invalid aborts at once, a later START is accepted)
   * - S6
     - moderate
     - A host swap and AUTO_SWAP at the end of one fill cancel each other.
     - All swaps pending at the end of a fill merge into one.
     - ``conflicts``

Review of later changes
-----------------------

Four departures from the plan (one lane, no accumulator clamp, one page edge for all tables, all tables facing east)
were reviewed in the same way, by working cases through the specification as built. All four hold. The review found
faults in the documents, not in the design, and each was fixed as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 30 15

   * - Case
     - Severity
     - Failing case, or what was checked
     - Fix
     - Covered by
   * - C1
     - holds
     - One lane: 106,380 cycles a pass, 104.1 against the goal of 106; each Gram bank gets one read-modify-write in
       four cycles, so no port is asked twice.
     -
     - ``workload`` figures, the goals check
   * - C2
     - holds
     - No clamp: a product component lies in [-2^31 + 2^16, 2^31], after the floor in [-2^18 + 4, 2^18], and 4,088
       of them stay 2^21 under 2^30.
     -
     - ``fullscale`` (corner values), model self-test
   * - C3
     - holds
     - One page edge: with the page register changing at edge s, samples presented up to s-3 read the old page and
       from s-2 the new, the last old read is at s+1 and the earliest fill write at s+3.
     -
     - ``workload``, ``registers``, ``uplink``; ``fill_after_swap`` of the probe testbench (fill start at s+3)
   * - C4
     - holds
     - Tables facing east: 210 pins a channel instead of 420 for a facing pair.
     -
     - floorplan check in CI
   * - F1
     - moderate
     - The interface gave CAPABILITY's reset value as 0x000D4002, which reads two lanes; one is built.
     - Given as 0x000D4000 + LANES.
     - ``registers`` checks all bits but LANES, the figure ``lanes`` reads 1
   * - F2
     - minor
     - The pass length stood as 106,379 and 106,380 cycles.
     - The testbench's 106,380 stated, the unit figure explained.
     -
   * - F3
     - minor
     - At one lane a four-pass adaptation spans about 263 us, and the uplink check at a later pass's start was not in
       the interface.
     - Interface row and specification paragraph added.
     - ``uplink`` (an uplink slot at the start of pass 2: CAPTURE_ABORT, tables unchanged); ``uplink_later_pass`` of
       the probe testbench (pass 2 refused at its start, no second capture)
   * - F4
     - minor
     - The scaling note understated the summed bias of rounding down.
     - Restated as up to 4,088 units; its effect on the gains not measured.
     -
   * - F5
     - minor
     - Whether IRQ_ENABLE bit 11 stores a value was not stated.
     - Stated: stored, read back, no effect.
     -
   * - F6
     - minor
     - The units table still named a staggered page select.
     - Corrected.
     -
   * - F7
     - minor
     - The orientation change rested on a trial with no run record.
     - Record added (``runs/gain_tables.rst``).
     -

Speed grade 1474.56 MHz
-----------------------

The plan's section on the 1474.56 MHz grade and the grade's limits were reviewed in the same way, from the side of
budgets and limits, with the built design's timing and clock records of release 1.1 as facts. The cases S1 to S7 of
this section are numbered apart from the cases of the first review. The plan and the limits were changed as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 30 15

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - Core 678.2 ps and fabric 1356.3 ps are not exactly 2:1. The timer finds no common period and gives every
       fabric-to-core path a 0.1 ps window.
     - Periods cut to 0.1 ps with the fabric exactly twice the core (678.1 and 1356.2 ps), in the limits too. The
       constraints derive the half-rate periods from the core's.
     - sign-off's slack check under ``hoylake_dpd_1474``; the window read from path reports in the run records
       *Baseline at 678.1 ps* (run t1) and *Worst paths of run s12 at 1474.56 MHz*
   * - S2
     - serious
     - Fabric-to-core paths lose the whole 135.7 ps. Release 1.1's DROPPED logic goes to -5.4 and -3.0 ps by
       estimate (measured in run t1: -16.9 ps, ``req_addr[4]`` to ``sticky[3]``).
     - The core registers the request before decoding it, so every fabric-to-core path is one flop-to-flop hop, with
       no exception. An access takes one core cycle and one fabric cycle more.
     - run t1 by class; the testbench's ``registers``, ``resets`` and ``dropped`` runs; sign-off's slack check
   * - S3
     - serious
     - One more basis multiplier stage without a new schedule makes e2 square a new real part with the previous
       sample's imaginary part, and every Gram entry is wrong.
     - Every step constant derived from the multiplier latency L (23 cycles a sample at L = 4), with two assertions
       that no operand is read before its result can be read.
     - ``workload`` (exact Gram and table comparison); the assertions, and the planted fault ``basis_e4_early`` that
       fails the testbench through them
   * - S4
     - serious
     - Sign-off takes the bench clocks and the power check's clock from the design file (813.8 ps), so the grade has
       no power or IR figure.
     - The grade has its own design file with its periods (``design_1474.json``, written by
       ``scripts/grade_design.py``).
     - sign-off's bench, power and IR checks under ``hoylake_dpd_1474``
   * - S5
     - serious
     - Registering the actuator's raw partial-product rows adds about 3,800 flops and takes placed utilization above
       the floorplan check's 62%.
     - The actuator's products are registered in carry-save form after their compression (1,360 flops), and every
       change is costed in flops and utilization before it is written.
     - the floorplan check in CI; flop counts in the plan section *Speed grade 1474.56 MHz* and runs x1, a5 and p7
   * - S6
     - minor
     - The grade's latency goal allowed 12 cycles while the plan fixes 11.
     - The goal is exactly 11, minimum and maximum.
     - sign-off's goals check under ``hoylake_dpd_1474``
   * - S7
     - minor
     - The squares of stage 2 had no stage left to take if they surfaced.
     - The squares take SLVT first, and saturation merges into the output register only if that is not enough.
     - runs x1 and s12: after routing the squares keep +53.0 ps at SS at 1474.56 MHz (*Worst paths of run s12 at
       1474.56 MHz*), so saturation was not merged

Power recovery (release 2.1)
----------------------------

The plan's section on power recovery was reviewed in the same way, in ordinary operation, at limits and mode changes,
and against the budgets, with the built design's RTL, testbenches, clock-tree stage and release 2.0's timing records
as facts. Cases P1 to P5 were found by that review and P6 to P8 while the release was built. The plan was changed as
stated.

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 30 15

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - serious
     - The probe testbench required every memory clock pin to rise with its region's clock. With the Gram read port
       gated on ``ren`` (high 20.3% of the workload against 86.4% of clock running), the pin misses most accumulate
       edges and the check fails under both configurations. Its probe table of 32 slots also overflows with the new
       gates.
     - The check was rewritten before the RTL: a pin rises only at its region's rising edges, and exactly at those
       where its port's enable was sampled high or ``scan_en`` was high. The table holds 128 probes and fails the
       run when it overflows.
     - ``make probe``; the planted faults ``read_gate_open`` and ``basis_gate_misses_write``, and release 2.0's RTL,
       each seen to fail the check
   * - P2
     - serious
     - The wrapper's RVT ``ICGx1`` drives a 25 fF macro pin in about 170 to 190 ps at SS with about 360 ps of slew:
       over the slew limit, capture pins near 460 ps against the 350 ps insertion limit, and about 210 ps of skew.
     - The clock-tree stage sizes each leaf gate by query to ``ICGx8DC_ASAP7_75t_SL``, places it beside its pin, and
       moves its clock pin up the region's tree by the gate's own delay, so that the tree balances through it.
     - the project's clock report (macro pins, gate latencies, skew with the pins) and sign-off's electrical and
       slack checks at both grades
   * - P3
     - serious
     - A register-bank gate enabled by the load alone stays closed during a synchronous reset, so OBS_GAIN written to
       0x12345678 keeps that value through a core reset, where the main testbench expects 0x4000.
     - A bank with a synchronous reset has its gate enabled by load or reset; every leaf gate is forced on by
       ``scan_en``.
     - the main testbench's ``resets`` and ``registers`` runs; the mutant of that gate's reset term, caught; the scan
       shift simulation
   * - P4
     - minor
     - The plan moved the hold buffer on the ``tx_uplink`` port's own segment, which serves the uplink's own hold. The
       buffers that serve the short ``tx_in_q[13]`` branch are the two after the AND gate (72.1 ps).
     - Hold repair of such a branch goes on the gate's branch input, found by query before the general hold repair;
       the port's own buffer stays. Release 2.2 also takes branches that are late, unless the delay would make them
       later than the end's late path, and ends up to 15 ps over the margin in the route stage. Release 3.0 keeps hold
       repair off every net on the late path of a late end that meets the margin and off nets that several late ends
       share, because the repair padded ends that met it on the uplink decode's stem. In release 3.0's layout one
       route-stage hold cell still stands after the AND2 of ``sample_q[1][6]``, whose own short branch got too little
       side-branch delay, and the case is listed with its best figure, +27.2 ps at SS at 1474.56 MHz (run s31).
     - the worst-path records of releases 2.1, 2.2 and 3.0 at 1474.56 MHz, and the record of case P4 in release 3.0
   * - P5
     - minor
     - The memories' 41.9 mW counted as clock-pin power included 1.4 mW of the views' leakage.
     - Relabelled: clock pins 40.4 mW, leakage 1.4 mW, other pins 0.1 mW. The savings are unchanged.
     - the baseline tables of *Power recovery of release 2.1*
   * - P6
     - moderate
     - Measure 3 rested on the top bits of the actuator's partial sums taking the same next state. They do not: with
       the product registers free, a bit-level model of the compression finds no two equal bits, and in the workload
       every adjacent pair differs. The rtl check's exception had another cause: its reading maps the unpacked arrays
       as memories and numbers each word from bit 0, while synthesis keeps the declared index (22:1, 22:2, 19:5), so
       each flop was paired with its neighbour.
     - The partial-sum registers are declared from bit 0 with the same bits. No flop is removed, and the rtl check's
       ``[[retimed]]`` exception is dropped.
     - sign-off's rtl check under both configurations, with no exception
   * - P7
     - serious
     - A gate over a whole bank of up to 896 registers, with a tree of its own, lags its clock pin by 70 to 120 ps,
       more than the region's tree can give back: the clock tree stage gave 372 ps of insertion and 164 ps of core
       skew.
     - The clock-tree stage splits each bank gate by place into clones of at most 32 registers on the same clock,
       enable and test enable. Each drives its registers with no tree of its own and lags by 23 to 36 ps (run p18),
       and the always-on banks' gates hang below the always-on head.
     - the project's clock report; sign-off's clocks, slack and electrical checks
   * - P8
     - minor
     - The Gram banks' lowest read-data pins leave on M4 toward the read registers west of ``u_gram0``, and with M6
       alone open in the die margin under the bank the gcell edge at its corner overflowed by one track.
     - M2 and M3 stay closed under each Gram bank and M4 is open; the leaf trees take no wide-spacing rule.
     - the routing stage's overflow check

Spare cells and metal-only ECO 2 (releases 2.2 and 2.3)
-------------------------------------------------------

The plan's section on spare cells and ECO 2 was reviewed against the requirements and the whole plan, in ordinary
operation, at limits and mode changes, and against the budgets, with release 2.1's RTL, flow scripts, constraints and
ECO 1's records as facts. The plan was changed as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 30 15

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - serious
     - A spare flop that takes the clock of most registers near it after placement, when the bank gates still drive
       whole banks, lands on a bank gate among the feed, basis or lane registers, and the clock-tree stage then moves
       it to one of the gate's clones, so a register made from it updates only when that bank loads. In the control
       group it can land on ``clk_fabric`` or on the gain and lambda gates of ``u_core_regs``. ECO 2's sticky bit on
       ``clk_fabric`` is an unlisted crossing, and on a bank clone it fails equivalence. Moving the clock pin in metal
       would change the frozen clock tree.
     - Spare flops connect only to a regional gate's output or the always-on ``clk_core`` branch, chosen by the
       regional net above each nearby register's leaf gate. Control-group clusters alternate between the always-on
       branch and ``clk_fabric``. The placement stage fails without two always-on flops near the request registers
       and one actuator flop beside the saturation registers.
     - the placement stage's query; the clock report's spare flops by clock (run s18); ECO 2's crossings and equiv
       checks (run s19)
   * - M2
     - serious
     - ECO 2 was costed at 15 to 25 gates. ECO 1's STATUS read term alone took seven wide cells, about 13 to 20 gates
       of the kit, and a plain 15 um grid gives the control group three clusters with 21 logic gates, a shortfall that
       would show only after the base layers are fixed.
     - ECO 2 is mapped on release 2.1's netlist before release 2.2's layout: the released nets it taps, and its
       gates and flops by kind, clock and place. The grid is twice as dense in the control group and the actuator's
       last stages, the kit gains NAND3, NOR3 and AO22, and the spares within reach of each part hold at least twice
       the need.
     - the mapping and counts in the plan (``make spare-report``, runs p21 and p23); ECO 2's frozen check with no
       cell added (run s19)
   * - M3
     - minor
     - The kit's RVT XOR2xp5 has four timing arcs at SS and six at FF. A session with both corners loaded rejects the
       mismatch, so a path through it would go untimed at FF in the layout scripts.
     - The kit's XOR is the LVT XOR2xp5.
     - the kit's Liberty: the LVT XOR2xp5 has four timing arcs at both SS and FF, the RVT one four and six. ECO 2
       uses no XOR, so no ECO path through it was timed
   * - M4
     - minor
     - The plan put ECO 2's patches in a folder of their own, where the requirements keep an ECO's RTL and test
       changes as patches in ``eco/``.
     - ``eco/``.
     - none needed

Checked and found to close: the event register holds 0 while the actuator's clock is stopped, since the 16-edge
uplink drain empties the 11-stage pipeline first, also across a swap during uplink. Bypass cannot clip. The reset
order and a set with a same-cycle clear follow the other sticky bits. Bit 14 is free in STATUS and IRQ_ENABLE, and
``request_wdata[14]`` and ``ack_rdata[14]`` are in the released netlist. The clusters' area and utilization stay
within the floorplan check's 62%, the event path within 678.1 ps, and the spare flops outside the chains, since the
stitch takes scan flops only. The tie nets have no fanout limit.

Release 3.0: the next full-layer revision
-----------------------------------------

The plan's section on release 3.0 was reviewed against the requirements and the whole plan. One serious and three
minor faults were found, and the plan was changed as stated. The cases F1 to F4 of this section are numbered apart
from those of the review of later changes.

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 30 15

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - serious
     - The plan held the register access latency unchanged since release 1.0. Release 2.0 put core request registers
       in front of the decode, so a request held at fabric edge F (core edge C) is performed at C+2, not C+1, and its
       response leaves a fabric cycle later. An interface written to release 1.0's latency names the wrong first
       STATUS read that shows a clip and contradicts release 2.3's exact-cycle case.
     - The latency is measured on release 2.3's RTL for both core phases of a fabric cycle and stated in the
       interface as introduced in release 2.0, with the fabric edge of the response. The testbench gains an
       exact-cycle clip on each core phase where it has one phase only.
     - the interface's register access latency table, measured on the RTL and held by ``make access-latency`` in
       CI; the exact-cycle sweeps of ``saturated``, which already cover clips at both core phases (*hoylake_dpd
       verification*, section Release 3.0)
   * - F2
     - minor
     - The plan named leaf, bank and memory gate branches and spare flop loads as causes of the 28 shift-only hold
       ends. A sink's clock arrives at the same time in both modes, so any of these would fail func hold as well,
       which needed no repair, and a memory gate drives only a macro pin, which is no scan end.
     - The ends are sorted by pin (scan input or data) and by launch and capture branch, the nets that took cells
       are listed, and run p18's chain order is compared with run p23's. The fix goes in the stitch or in where the
       repair puts its cells.
     - run record *Shift-mode hold repair of release 3.0*; run p32's route ECO stage added no shift-mode cell, and
       the crossings keep +188.5 ps at 1474.56 MHz (*Worst paths of release 3.0*)
   * - F3
     - minor
     - Locking release 2.3's testbench for this release would make releases 2.0 to 2.3, built from their own
       commits, fail the lock comparison, since each holds release 2.2's main testbench.
     - The lock keeps the two limits files alone during release 3.0. The main testbench becomes release 2.3's and
       may only gain cases, its difference is read at the release review, and the lock then takes release 3.0's
       testbench.
     - the testbench's difference from release 2.3's, 37 lines added and none removed (*hoylake_dpd release
       notes*, section Release 3.0), read at the release review
   * - F4
     - minor
     - The plan gave release 2.2's 54,973 placed instances as if they held no spares. They include the 1,328 spares
       and 568 shift-mode hold cells, so a count of release 3.0 without spares would show a saving that does not
       exist.
     - Placed instances are compared as totals, with the spares given within them.
     - the cost table of *hoylake_dpd release notes*, section Release 3.0

Checked and found consistent: the grade periods and port budgets, the memory clock-pin power and release 2.1's
saving, the power goals against release 2.3's 69.7 and 83.3 mW, and the core-to-fabric aim.

Compact derivative (release 3.1)
--------------------------------

The plan's section on the compact derivative was reviewed against the requirements and the whole plan, and its
sizes and densities were recomputed. Two serious and two minor faults were found, and the plan was changed as
stated.

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 30 15

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - serious
     - The specification's starting utilization is 54%. At 54%, release 3.0's 13,950 um2 of cells and macros need a
       core of 421 rows twice as wide as tall and a die of 27,334 um2, 19% over the compact die goal of 22,900 um2.
       The plan kept every target, so the compact outline would show 64.9% against 54% and could not be called
       signed off.
     - A starting utilization of 65% replaces 54% for the compact outline alone, and the main outline keeps 54%. The
       plan, the floorplan check and the README say so wherever the compact figures stand. Utilization stays out of
       the locked limits, as for the main outline, and the die goal is locked.
     - the floorplan check on the compact outline (its outline and utilization items), and the README's targets
       table, which marks the compact outline's starting utilization and die as the derivative's
   * - C2
     - serious
     - The floorplan check bounds placed utilization at 62%. The compact outline starts at 64.9%, and release 3.0's
       placed area (57.7% of 25,965 um2) is 69.7% of the compact core, so every compact placement would fail the
       check, or the outline would go without a placed bound while it ends near 71%.
     - The compact outline gets a separate placed bound of 72%, derived in the plan (section Compact derivative for
       the eight-chain front end) from release 3.0's placed area on the compact core and a stated headroom for
       repair and hold cells. The check and the clock report read their bounds by outline.
     - the floorplan check in CI on the compact placement, and the planted fault ``compact_placement_over_bound``
       of ``hoylake_dpd_compact``, a placement over the bound that the check fails
   * - C3
     - minor
     - Only 384 rows meet both the 2:1 core and the die goal, since 385 rows give a die of 22,977 um2. An attempt
       that meets congestion with a larger outline misses the goal, and the plan's fallback of the best outline
       could only describe a die over it.
     - The outline is fixed at 384 rows of 3,840 sites. Attempts work inside it, through the band split, strip and
       gap widths, channel widths and placement density, and misses are listed as routing, timing or clock items.
     - sign-off's die goal under ``hoylake_dpd_compact`` and ``hoylake_dpd_compact_1474``, and the floorplan
       check's outline item
   * - C4
     - minor
     - The plan's standard-cell density of 55% against 41% ignored the keep-outs (about 1,280 um2 inside the core)
       and the gain-table channels (about 980 um2). Net of them it is about 65% against 47%. The height over the
       capture RAMs in release 3.0 is 28.9 um, not 27, so the east band loses 36% of its height.
     - The plan states net densities, and its band table uses them.
     - the band table of the plan's compact section, with each band's free rows and placed logic in release 3.0
       and in the trial placement (run record *Compact outline of release 3.1 (runs p33, s33 and s34)*)

Checked and found consistent: the core and die sizes, the final utilization near 71%, the height stack (18.6 um over
the capture RAMs, 20 um under the table row), the clock trunk (about 5 um shorter, so insertion, skew and the
enables' loss do not worsen), static IR drop (about 1.4% against 3%), the spare count (about 60 to 65 clusters), the
transmit span at 1474.56 MHz, the ``tx_out`` and observation pins along their shorter edges, and the compact limits,
which differ from the main ones only in the die goal. Routing had no failing case on paper, and the trial placement
was to decide it.

Measured on the compact layout (run p33) against these checks: the core skew rose from 23.0 to 47.2 ps and the worst
leaf gate enable setup at 1474.56 MHz fell from 99.2 to 70.5 ps, both within their limits (*Clock trunk*, section
Compact outline (release 3.1)), the strip and gap under the table-over-basis stack hold about 19 um of rows, the
placement holds 56 spare clusters, and the final utilization is 70.9%.

Clock-tree revision (release 3.2)
---------------------------------

The plan's section on the clock-tree revision was reviewed against the requirements, the whole plan, the compact
outline's run record, the trunk plan and the clock-tree, route and scan stages, and the macro views' hold tables were
read. Five serious and five minor faults were found, and the plan was changed as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 30 15

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - K1
     - serious
     - The plan judged every aim at the end of the clock-tree stage, against release 3.1's figures from later
       stages. That stage gave +11.9 and +10.2 ps of setup at 1474.56 MHz (runs p32 and p33), and release 3.1 passed
       +17.0 ps only after the route stage's repair, so a tree as good as release 3.1's would never be routed. The
       stage does not time shift mode or count the route stage's hold cells, and in run p18 its estimated region
       means moved by up to 11.1 ps against each other after extraction.
     - Each figure has its stage, its means and a baseline from the same stage (the table of the plan's section
       Clock-tree revision on both outlines). The clock-tree stage is screened against runs p32 and p33 at that
       stage. Skew, register spreads, hold cells and hold in both modes are judged on the final database by the
       clock report, ``make hold-cells`` and sign-off.
     - the stage log and ``make leaf-gate-trace`` on both outlines before routing, the clock report and ``make
       hold-cells`` on both final databases
   * - K2
     - serious
     - Measuring the registers again without acting on them does not stop their drift. In run k1
       ``u_adapt.u_basis.step[4]`` went from 290.9 to 261.5 ps through moves that each brought their own gate nearer
       its aim. Keeping the best pass fails while pruning removes the buffers of the earlier passes. The bank gates
       are placed as ``ICGx4`` and end as ``ICGx8DC``, so their lag is not the one that was aimed.
     - The tree builder keeps the leaf gates as sinks. Gates off their aim are tried at each size of their cell,
       and then on nearby nets in passes, a move taken only where it shifts the registers below the nets that it
       leaves and joins by 2 ps at most. Every pass measures the gates and each region's register spread again and
       saves its connections, the best pass is restored, and branches without loads are pruned only after that.
       The bank gates are placed as ``ICGx8DC`` in SLVT, and every size chosen in the stage is final.
     - the stage's log of each pass and ``make leaf-gate-trace``, and the final netlist's leaf gate cells against
       those that the stage placed
   * - K3
     - serious
     - The memory-input class (841 and 1,005 cells) comes from the macro views' flat hold requirement of 50 ps on
       every input. Clocking the 18 memory gates 40 to 50 ps earlier would widen the core skew to about 60 ps and
       take as much from the memories' write and address setup and from the memory gates' enables (the gate of
       ``u_basis1`` from +70.5 ps to about +25 ps at 1474.56 MHz).
     - The class is recorded as the macro model's and left out of the tree's fixes. The hold-cell aim applies to
       register inputs and other gates.
     - ``make hold-cells`` on both final databases, with the memory class reported with its cause
   * - K4
     - serious
     - A balancing buffer reckoned at 25 ps gave 27.4 to 32.6 ps on the compact outline, and 34.2 and 46.0 ps after
       extraction in run p18. A fine cell inserted the same way carries the same excess. Balancing that only adds
       delay keeps the capture region's overshoot of 16.1 ps, and raising the aim to it lifts the insertion delay,
       already 305.7 ps against 350 ps.
     - The aim is fixed first. Each region's delay is a chain of coarse cells of about 25 ps and a tail of one or
       two fine cells of 6 to 20 ps, every tail tried after each count of coarse cells with the cells at their place
       and the wires estimated again, and the chain nearest the aim is built, so an overshoot is avoided by a
       shorter chain. The fabric tree follows the core's crossing registers by the same means.
     - the stage log of region means on both outlines, and the clock report's region means and fabric against core
   * - K5
     - serious
     - A compact skew aim of at most 25 ps lies below the compact actuator region's own spread of 28.1 ps, which
       balancing between regions cannot change. An aim of fewer than 2,467 hold cells on each outline asks the
       compact outline to lose about 400, while only 315 are traced to the tree and the rest include the memory
       class.
     - Skew at most 30 ps on the compact outline and 23.0 ps on the main one. A lower figure needs a change to the
       region's own tree. Hold cells on register inputs are fewer on each outline, and on the compact outline at
       most the main outline's 1,311.
     - the clock report and ``make hold-cells`` on both final databases

The minor faults were taken into the plan as well. The hold repair margins are named by stage (10 ps at the
clock-tree and route stages, 5 ps at the route ECO stage), so that none is lowered by mistake. ``make hold-cells``
recorded the capturing register's region alone, and a diagnosis of the stitches needs the launch side as well. A
stitch order by leaf net means restitching inside the clock-tree stage, with the scan table, the shift simulation and
the chain balance done again. The cost aim on area and power has a tolerance of 1%, with the cause stated. The fabric
tree follows the always-on region when that region is delayed.

Reset onset at the AXI slave (release 3.3)
------------------------------------------

The repair of the AXI slave's acceptance at a reset's onset (the reset synchronizers of four and three stages and the
ready outputs opened from their second stages) was reviewed against the requirements, the RTL, the interface, the
integration notes, the testbench's reset windows, the constraints and the scan hand-off. The onsets at both phases,
pulses of the minimum length, both resets in either order and the first access after each release were worked edge by
edge and in a two-state simulation of the slave and the core registers with random resets. No fault was found in the
RTL at or above the minimum pulse. The faults found, all in the documents but R2, were fixed as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 30 15

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - The scan hand-off still gave release 3.0's 8,941 flops, chain 14 as 157 flops and inverting, and release 3.0's
       list of inverting chains, against the tables of runs p44 and p45 (8,944 flops, chain 14 of 158 not inverting,
       seven chains of another polarity). It said that ATPG controls the internal resets through the synchronizers'
       second stages, which are now the fourth (core) and the third (fabric).
     - *hoylake_dpd scan hand-off* renewed from both scan tables, with the last stage of each synchronizer named.
     - the scan table check in ``make signoff``
   * - R2
     - minor
     - A core reset of one cycle, below the stated minimum of four, sampled at core edge 582 reached the core's last
       stage at edge 586 (phase 1) without the fabric side seeing it. The core cleared its toggles and took an old
       read again, and the next read was answered OKAY with that read's data. Pulses of two and three cycles were
       clean. The fault is release 3.2's as well.
     - The integration notes state it beside the minimum pulse. The design is unchanged, since the minimum is the
       integration's rule.
     - the integration notes, section Resets
   * - R3
     - minor
     - The new rule was stated on internal signals only, so it could not be checked at the ports, and it left out
       that the ready outputs stay low until the last stage releases.
     - *hoylake_dpd interface*, section Resets, gives the last and first edges that can take AR, AW or W, counted from
       the edge that samples each reset port.
     - the probe runs ``core_reset_onset`` and ``fabric_reset_onset``
   * - R4
     - minor
     - *hoylake_dpd verification* still said that the ``resets`` run takes an AW and an AR at the edge where a core
       reset begins, which can no longer happen, and that ``make probe`` runs three runs. The plan's list of wrappers
       named only ``dpd_sync``. The testbench's reset window of four edges is now exactly full.
     - *hoylake_dpd verification* and the plan brought to the new design, with the full window stated.
     - review of both documents
