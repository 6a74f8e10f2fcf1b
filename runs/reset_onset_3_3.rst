AXI acceptance at a reset's onset (release 3.3, runs p44, p45 and s39 to s41)
=============================================================================

Release 3.3 repairs the AXI slave, which took an address or data at a fabric edge at which the synchronized core or
fabric reset was already asserted. The RTL change is small, but it changes the synthesized netlist, so both outlines
were laid out again with release 3.2's flow and signed off under all four configurations.

Fault and cause
---------------

``dpd_axi_regs`` loads its ready outputs at each fabric edge from ``open_next``, which took ``core_ready`` and the
fabric reset as they stood before that edge. ``core_ready`` was the inverse of the core reset synchronizer's second
stage. When that stage switched at a core edge that is also a fabric edge, the ready outputs were loaded high for one
more fabric cycle, and an AR, AW or W presented then was taken at the next fabric edge, two core edges after the core
had gone into reset. It was answered SLVERR. The fabric reset had the same fault: the ready outputs were reset at the
first fabric edge that saw the synchronized reset, but they were still high at that edge, so an address could be
taken there and lost with the holding registers.

The probe testbench's new runs ``core_reset_onset`` and ``fabric_reset_onset`` hold a read, or a write with AW and W,
presented from -5 to +9 fabric cycles of a reset's onset, at both core phases of the onset, and check at every fabric
edge that no handshake falls where the synchronized reset is asserted. On the RTL of release 3.2 both failed:

.. code-block:: text

   [542] ERROR: rule 1: handshake on AR at fabric edge 272 (+1 from the onset) with dut.rst_core 1
   [1624] ERROR: rule 1: handshake on AW W at fabric edge 813 (+1 from the onset) with dut.rst_core 1
   [2706] ERROR: rule 1: handshake on AR at fabric edge 1354 (+1 from the onset) with dut.rst_core 1
   [3788] ERROR: rule 1: handshake on AW W at fabric edge 1895 (+1 from the onset) with dut.rst_core 1
   [638] ERROR: rule 1: handshake on AR at fabric edge 320 (+2 from the onset) with dut.rst_fabric 1
   [861] ERROR: fabric onset, read, phase 0, offset +2: access taken at edge +2 was never answered

The core run failed at both onset phases, and the fabric run on all four combinations of phase and access.

Repair
------

The ready outputs must stay flop outputs for the AXI budget (900 ps, 750 ps at 1474.56 MHz), so the slave has to learn
of a reset before the logic behind it acts on it. A reset synchronizer's first stage may be metastable and is used by
nothing but the second, so the earliest safe view is the second stage. For the ready outputs loaded at fabric edge
F - 2 (core edges) to be low whenever the core's last stage holds the core in reset at edge F, that last stage has to
be two core edges behind the view, and so the core reset synchronizer has four stages. The fabric reset needs one
stage behind the view, so its synchronizer has three. The new wrapper ``dpd_reset_sync`` gives the last stage and
``released``, the AND of every stage after the first. The slave opens its ready outputs only while ``released`` is
high for both resets. The SLVERR decisions still follow the core's last stage, so an access taken before the reset is
answered as before.

The core reset now reaches the core two core cycles later than in release 3.2, and the fabric reset one fabric cycle
later. The main testbench takes an edge within four edges of a core reset port change as uncertain, which covers the
four stages. Under the repaired RTL it passed at both grades with mutants and coverage, and its case for accesses at a
core reset's first fabric edge found the last edge with the ready outputs high at fabric edge 2 and had both the AW
and the AR taken there answered SLVERR after the reset. Both new probe runs passed, 60 cases each, with no access taken
during either reset: 32 taken after the core reset and answered OKAY, 16 before it and answered OKAY, 12 before it and
answered SLVERR; 28 after the fabric reset, 20 before it and answered, 12 before it and dropped.

The change adds three flops and one AND3 to the design. Synthesis gave 42,008 cells with 8,944 registers (release
3.2: 42,138 and 8,941). The scan stitch and the floorplan check know the synchronizers by the pattern ``sync`` then
``stage``, so that no synchronizer flop closes a chain.

Layout (runs p44 and p45)
-------------------------

Both outlines were laid out with release 3.2's flow from the new netlist, in 2.6 minutes each on 8 threads, side by
side.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own timing, SS and FF)
     - Main, p42
     - Main, p44
     - Compact, p43
     - Compact, p45
   * - setup at 1474.56 MHz, end of the clock-tree stage
     - +13.1 ps
     - -34.2 ps, 8 ends
     - +12.4 ps
     - -38.0 ps, 17 ends
   * - hold, end of the clock-tree stage
     - +10.0 ps
     - +10.0 ps
     - +10.1 ps
     - +8.5 ps
   * - leaf gates more than 5 ps off, end of the clock-tree stage
     - 14
     - 8
     - 7
     - 3
   * - overflow, router violations, antenna violations
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - cells added by the ECO stage
     - 33 (shift-mode hold)
     - 1
     - 0
     - 57, 16 resized, and one more resized on the ``scan_en`` tree (below)
   * - setup at 1474.56 MHz, hold, final database
     - +25.7 ps, +8.0 ps
     - +32.3 ps, +7.9 ps
     - +29.2 ps, +9.1 ps
     - +29.6 ps, +9.8 ps

The clock-tree stage's setup repair ended short on both outlines. It started from -146.2 ps on the enable of
``u_solve.u_gram_write_gate`` (release 3.2: -68.0 ps on the actuator gate's enable), resized 18,268 cells, 13,222 of
them to another threshold, and stopped at -50.2 ps on the actuator's partial products
(``u_actuator.partial_0[2][13]``) before its hold step. The route stage's repair, which aims at +17.0 ps without
threshold swaps, brought both outlines to +32.3 and +29.6 ps. Release 3.2 recorded this repair as path-dependent, and
here a netlist with three more flops took it another path. It is written down as a risk of the stage, and no flow
setting was changed for it.

Sign-off (runs s39 to s41)
--------------------------

Run s39 ran ``make signoff SIGNOFF_ARGS=--record THREADS=8`` on runs p44 and p45 and was stopped after the main
outline's two configurations, which failed two checks each and passed every other:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 220 s
           error run: the bench does not build: %Error: tb/hoylake_dpd_probe_tb.sv:813:61: Can't find definition of
           'rst_core' in dotted variable/method: 'dut.rst_core'
   ERROR faults       10 of 11 items passed, 160 s
           error scan_chain_cut: the command fails without the fault: make[1]: *** [Makefile:400: scan-trace] Error 1

The probe testbench is also an extra bench of the mutant check, which simulates flattened netlists, and its new runs
named the synchronized resets by hierarchy. They now read them through a probe bound into ``dpd_axi_regs``, as the
testbench's other RTL probes do, and check only where it is bound. The fault check's clean run found a cut scan
netlist that a manual trial of the fault had left in ``build/faults``, which the tracer reuses, so it failed without
the fault. That folder was removed. ``signoff run signoff/hoylake_dpd.toml --only mutants,faults`` then passed both
(run s39m): the mutants at 100% over all modules and in control logic, and all 11 planted faults.

Run s40 ran the same command again and gave SIGNOFF PASS under ``hoylake_dpd`` and ``hoylake_dpd_1474``. Under
``hoylake_dpd_compact`` the electrical check failed on one net:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 231 s
           fail slew/func/SS: 7 pins over; worst load_slew7177/A 0.3875 ns (at most 0.32),
           u_adapt.u_feed.u_working_gate.u_icg_clone_22/SE 0.3872 ns (at most 0.32)

The net is a branch of the ``scan_en`` tree, driven by ``rebuffer6``, an ``HB1xp67`` that a timing repair had left on
it, with four leaf gates' test enables and two buffers over 46 um. ``scan_en`` is constant in both modes, so the layout
stages' timing gives that tree no slew and their repairs never saw it, while sign-off checks every net. With the case
analysis lifted the ECO stage's own timing gives 398 ps there. The route ECO stage's func session now counts the pins
over their slew or capacitance limit with the case analysis lifted and repairs them with ``repair_design``. On the
compact outline it resized the driver and left no pin over its limit. On the main outline, whose worst such pin has 238
ps, it found none, and the ECO and final databases stayed byte for byte as run p44 had made them. The run was stopped,
and the compact outline's views were written again.

Run s41 ran ``make signoff SIGNOFF_ARGS=--record THREADS=8`` on runs p44 and p45 after that change, beside CI for the
first 11 minutes, and every run and script passed in 86 minutes:

.. code-block:: text

   SIGNOFF PASS hoylake_dpd: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS hoylake_dpd_1474: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS hoylake_dpd_compact: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS hoylake_dpd_compact_1474: 29 passed; not applicable: frozen, antenna, levels, faults, record
   clock report: every figure passes
   scan: 16 passed, 0 failed
   SCAN TABLE PASS: handoff/compact/hoylake_dpd.scan.csv matches the netlist, 16 chains
   XPROP PASS
   floorplan check: 0 failed

The main outline's recorded figures equal run s40's. Against release 3.2 (run s38):

.. list-table::
   :header-rows: 1

   * - Figure
     - Main, s38
     - Main, s41
     - Compact, s38
     - Compact, s41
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
   * - cell area, wirelength
     - 7,241.4 um2, 333,157 um
     - 7,308.7 um2, 337,570 um
     - 7,211.3 um2, 329,674 um
     - 7,286.3 um2, 337,778 um
   * - static IR drop, VDD, 1228.8 / 1474.56 MHz
     - 0.79% / 0.95%
     - 0.88% / 1.06%
     - 0.94% / 1.12%
     - 0.94% / 1.12%
   * - power at TT, 1228.8 / 1474.56 MHz
     - 69.1 / 82.6 mW
     - 69.3 / 82.9 mW
     - 69.2 / 82.7 mW
     - 69.9 / 83.6 mW

The main outline's worst hold end is now the observation input ``obs_in_q1[12]``, +1.5 ps in shift mode (release 3.2:
+8.4 ps on the same class of ends), which the route ECO stage saw at +5.6 ps or more with its own extraction. The
release has not been checked from a clean clone with ``--release``, and release 3.2 has not either.


What failed or went unchecked
-----------------------------

- The probe runs check the reset signals inside the design, so they run on the RTL only.
- Not covered by the new runs: AW or W presented alone, a second access waiting behind one in service, action
  registers (COMMAND, TABLE_DATA), both resets together, the observation reset, and a release at another phase than
  the onset.
- A write answered OKAY before a core reset cannot be shown to have been performed, because the reset clears the
  register. The runs check only that no write taken before the reset is performed after it.
- In the fabric run a response at the first edge at which the synchronized fabric reset is asserted is taken as
  answered, because its VALID was loaded before the reset. This happened in 4 cases at offset -1.
