hoylake_dpd verification
========================

The design is verified against the bit-exact reference model (``model/dpd_model.py``), which implements the
arithmetic of *hoylake_dpd specification* operation by operation. ``tests/gen_cases.py`` draws the stimulus from the
model's signal and power-amplifier functions and writes the expected outputs, table entries and sweep responses into
``tests/cases/``. The self-checking testbench ``tb/hoylake_dpd_tb.sv`` was written from the specification and the
interface, not from the RTL, and compares every output sample exactly.

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - OBS_DELAY calibrated by a capture-only capture and readback, a full adaptation with AUTO_SWAP at one sample
       per cycle, every output sample before and after the swap, every table entry through an impulse sweep, the
       figures tx_latency_cycles, tx_samples_per_cycle, accumulate_cycles and lanes
   * - ``resets``
     - each domain's reset alone in mid-traffic, an access in the first cycle after each, an AW and an AR taken at
       the last fabric edge with the ready outputs high as a core reset begins, and answered SLVERR, an observation
       reset inside a capture window
   * - ``conflicts``
     - START refused in every busy phase, CAPTURE_DATA refused, table writes and swaps racing the fill, a host SWAP
       merged with AUTO_SWAP, gains that saturate at Q2.10
   * - ``uplink``
     - samples dropped and counted around uplink slots, DROP_COUNT clear and saturation, SWAP inside a slot, START
       inside a slot, uplink rising in a capture, an uplink slot at the start of a later pass, a core reset with
       uplink high
   * - ``fullscale``
     - a corner-valued stream over four passes, matching the model with no accumulator beyond 2^30
   * - ``solve_fail``
     - a zero observation with LAMBDA 0: SOLVE_FAIL, the interrupt, pages unchanged
   * - ``obs_drift``
     - the observation clock 50 ppm fast (one pairing over three captures) and 1% fast (OBS_LOST), START with the
       observation invalid, the observation valid falling in a window
   * - ``registers``
     - the whole register map, byte strobes, unmapped and aliased addresses, random table pages through the output
   * - ``narrowband``
     - two adaptations on a 0.2% bandwidth observation, whose nearly singular Gram matrix makes the solve cancel up
       to 19 bits in a subtraction
   * - ``dropped``
     - the sticky STATUS bit DROPPED and its interrupt (section *Dropped samples* below)
   * - ``saturated``
     - the sticky STATUS bit SATURATED and its interrupt (sections *Release 2.3: ECO 2* and *Release 3.0* below)

Sign-off runs every run at the clock periods of its configuration's design file, so the testbench runs at 813.8 ps
under ``hoylake_dpd`` and at 678.1 ps under ``hoylake_dpd_1474``. Release 1.0's nine runs took about 10 s together in
Verilator. In release run s9 the sign-off command passed them on the RTL, on the synthesized netlist and on the final
netlist from three random starts and from all ones, and measured 99.2% of the RTL's lines and 98.3% of its branches
(limits 90%). By the main testbench alone its mutant check caught 29 of 30 mutants drawn over all modules and every
one of the 20 drawn in control logic. Release 2.0's figures are in the section *Release 2.0*.

Simulators
----------

Sign-off runs the main testbench in Verilator. ``make bench-sim`` runs every run of it in the project's own
simulator as well (``tools/bench_sim.sh``), one after another, and fails if any run fails. It is part of
``make ci``. The eleven runs took 80 s together with the simulator set to two threads. Each run carries the
stale-sum monitor of section *The planted fault and the five-cycle reset*, which does not drive the design.

The processes of the testbench that wait on the same clock edge all run in the active region of that edge, and
their order is left free (IEEE 1800-2017, section 4.7 *Nondeterminism*). The transmit driver reads ``uplink_level``
and ``tx_mode`` at each rising core edge, so a change that the main process makes at a rising edge can reach the
ports at that edge or at the next one, depending on the simulator. Where stimulus has to land at an exact edge, the
testbench changes it at a falling core edge, as in the ``dropped`` run's timed slots, the ``saturated`` run's
planned slot and now the end of the ``uplink`` run's second-pass slot.

The ``uplink`` run used to fail under the project's simulator with ``bench: the transmit source presented samples
in the slot over the second pass``, while Verilator passed it. That case ended the slot right after a STATUS read.
The read engine hands a read back at a falling fabric edge, which is a rising core edge (edge 113649 in this run),
and the main process then cleared ``uplink_level``. Verilator ran the main process before the transmit driver at
that edge, and the project's simulator ran the driver first, so ``tx_uplink`` stayed high one cycle longer there.
Four edges later both simulators resumed the main process from ``wait_core`` ahead of the driver and restarted the
source at the same edge. Its first sample therefore reached the port 4 edges after the slot under the project's
simulator, inside the window in which the design drops samples, and the design dropped and counted it. The testbench
had a race, and neither simulator was wrong by the standard. The design behaved as specified in both.

The case now clears ``uplink_level`` and restarts the source at falling core edges. A new check requires the first
sample 5 edges after the last edge with ``tx_uplink`` high, the earliest that the design must keep, and it was seen
to fail with the restart moved one edge earlier or later. Traces of the driver and the monitor around the slot's end
gave these edges:

.. list-table::
   :header-rows: 1

   * - Testbench
     - Simulator
     - Last edge with ``tx_uplink`` high
     - First valid sample
     - Edges between
   * - before the fix
     - Verilator
     - 113649
     - 113654
     - 5
   * - before the fix
     - project's
     - 113650
     - 113654
     - 4 (dropped)
   * - after the fix
     - Verilator
     - 113650
     - 113655
     - 5
   * - after the fix
     - project's
     - 113650
     - 113655
     - 5

All eleven runs now pass under both simulators, in ``make bench-sim`` and in
``signoff run signoff/hoylake_dpd.toml --only lock,design,bench``.

Probe testbench
---------------

``tb/hoylake_dpd_probe_tb.sv`` drives the block through its ports as the main testbench does, and adds checks that
only the inside of the design can show. Its probes are bound to modules and cells instead of being reached by
hierarchical name. One sits on the output of every clock gate cell and one on each of the 18 clock pins of the
11 macros, where it also reads the port's own enable pin (``ren_in``, ``wen_in`` or ``ce_in``), and one each in
``dpd_sequencer`` and ``dpd_solve``. The table of clock probes has 128 entries, and a run with more probes than that
fails at its start.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``macro_clocks``
     - one pass with AUTO_SWAP, from the ports alone, so that every regional clock runs, then the stream stopped and
       eight core cycles with ``scan_en`` high
   * - ``fill_after_swap``
     - a SWAP timed from the solve's backward substitution, so that the page changes in one of the last two cycles
       before the fill phase. The fill must start exactly 3 cycles after the page change, the closest that the
       sequencer allows, and write the shadow page no sooner than that
   * - ``uplink_later_pass``
     - ``tx_uplink`` raised in the first pass's accumulation of a two-pass adaptation and held. The second pass must
       be refused at its start, with the sequencer going from accumulate straight to idle with CAPTURE_ABORT and
       no second capture started, and must not be aborted inside a capture window
   * - ``core_reset_onset``
     - a read, or a write with AW and W, held presented from 5 fabric cycles before to 9 after the fall of
       ``rst_core_n``, at both core phases of the fall (60 cases). No AR, AW or W may be taken at a fabric edge at
       which the synchronized core reset is asserted. An access taken before the reset is answered OKAY, or SLVERR
       with read data 0 and nothing performed; one taken after it is answered OKAY with the register's reset value or
       performed. A read of the same register follows each case
   * - ``fabric_reset_onset``
     - the same sweep across the fall of ``rst_fabric_n``: nothing taken during the synchronized fabric reset, an
       access taken before it answered or dropped, one taken after it answered OKAY, and the core registers kept

Two checks run in every run. The first holds each macro clock pin to its region's gated clock and its port's
enable. The gain tables' read ports belong to the actuator clock and their write ports to the solve clock, the
capture RAMs to the capture clock, and the basis buffers and Gram banks to the accumulate clock. A pin may rise only
at a rising edge of its region's clock, at most once in a core cycle, and must rise at exactly those edges at which
its enable or ``scan_en`` was high. The enable is taken as it stood just before the edge, which is the value that
the port samples. The pins are judged at every falling core edge, so a pin clocked on the falling edge is caught as
well. In ``macro_clocks`` every pin must also be seen to rise on its enable, to be held at an edge of its region with
its enable low, and to be forced on by ``scan_en``. The window with ``scan_en`` high comes last, because on a
scan-inserted netlist it also shifts the scan chains. The second check requires every fill start and every fill
write to come at least 3 cycles after the last page change, and a fill to write the shadow page only.

Sign-off's fault check plants three faults on the memory clocks, each caught by the clock pin check in
``make probe``: the observation capture RAM clocked on the falling edge, the register files' read gate held open,
and the basis buffers' gate closed at every write. Release 2.0's ungated RTL fails the check at all 18 pins.

Sign-off runs ``macro_clocks`` as an extra bench in its coverage and mutant checks. The mutants are simulated on a
flattened netlist, in which only the macros and the clock gate cells keep their instances, so the sequencer and solve
probes are absent there and the other four runs cannot be given to sign-off. Each fails at once when its probes are
missing. The rule that no handshake falls where a synchronized reset is asserted is checked at every fabric edge of
every run where the AXI slave's probe is bound, so on the RTL only. ``make probe`` runs all five on the RTL in the
simulator, in CI, in about 35 s. An extra bench does not
count at a release, where the main testbench alone binds.

In the sign-off of release run s9, with the probe testbench as an extra bench, the mutant check caught 30 of 30
mutants drawn over all modules and 20 of 20 in control logic (one more proved equivalent). The main testbench alone
catches 29 of 30 and 20 of 20, which is what binds at a release. Coverage stays at 99.2% of the lines and 98.3% of the
branches, because ``macro_clocks`` reaches no line that the main testbench misses. The nine runs of the main testbench and
``macro_clocks`` took about 11 s together in Verilator.

Netlist checks of the project's own
-----------------------------------

``tests/scan`` traces each of the 16 scan chains in the stitched netlist and shifts patterns through all of them with
``scan_en`` high and the 100 MHz scan clock on every clock port. ``tests/xprop`` starts the netlist from unknown
values, applies each reset, and checks that no control output is unknown in any cycle after reset, with the plan
review's uplink case among its traffic. Both run on the placed netlist in CI and on the final netlist in
``make signoff``. Each was seen to fail on a broken chain and on an unknown input respectively. From release 3.1,
``make signoff`` runs both, with the scan table check, on the final netlist of each outline, main and compact. The
compact outline's netlist is release 3.0's with another placement, stitch and clock tree, and sign-off's testbench,
equivalence and gate-level checks run under each compact configuration as under the main ones. In run s34 every one
of them passed on both outlines.

Known limits
------------

- A mutant that clocks a capture RAM on the falling edge survives the main testbench. In a simulation without delays
  such a RAM behaves the same at every port, because its inputs change only at rising edges and its read data is
  taken a cycle later. The probe testbench's clock pin check catches it, so it is caught where the extra bench counts
  and survives at a release.
- No input can make an accumulator leave 32 bits (*hoylake_dpd specification*, Accumulation), so there is no test of
  an overflow. The model's self-test checks the bound at the corner values.
- The ``uplink`` run raises ``tx_uplink`` during the first pass's accumulation of a two-pass adaptation and checks
  that the adaptation ends in CAPTURE_ABORT with the tables and page unchanged. It cannot tell from the ports whether
  the second pass was refused at its start or aborted one cycle into its window, because the actuator's output valid
  has fallen by then too. ``uplink_later_pass`` tells the two apart by the sequencer's phase, on the RTL only.
- The sequencer decides a START or the start of a later pass on its registered copy of ``tx_uplink``. An uplink
  slot that begins in the very cycle of that decision is therefore not refused, and the capture starts and aborts in
  the first cycle of its window, as *hoylake_dpd interface* now states. A one-off run placed a slot there and saw
  exactly that, but no kept run does.
- The closest spacing of a swap and a fill is placed only by ``fill_after_swap``, which needs the solve's probes and
  so runs in ``make probe`` and not in sign-off. The main testbench exercises the rule only where a swap happens to
  fall near a fill's start.
- That no Gram bank port is asked twice in one cycle is checked by an assertion inside ``dpd_gram``, which the
  testbench cannot see from the ports. It holds in every run.
- Synchronizers are simulated without metastability, so a FIFO restart that resolves a cycle later on silicon is not
  modelled. OBS_DELAY is calibrated again after every restart for that reason.
- The sign-off rtl check of release run s9 proved 6,411 of 7,561 register next states and rested the other compare
  points, mostly the actuator's partial products, on 20,000 random cycles, as its note says.
- Most of the lines left uncovered in release run s9 are the float adder's and multiplier's overflow branches, which no
  adaptation reaches; one is the basis generator waiting for a write grant that the vector feed never withholds.
- Other cases still change stimulus at a rising edge, after a wait on a core edge or a register access. Both
  simulators order those writes alike and every run passes in both, but the language does not fix that order, so
  another simulator or version could move such a change by one edge.

Dropped samples
---------------

The sticky STATUS bit DROPPED came in as ECO 1 on release 1.0 and is part of the RTL from release 2.0 on. Its tests
are in the testbench, which names bit 11 DROPPED as the reference model does, keeps the ``fullscale`` check in the
form "DROPPED set with no sample dropped", and has the run ``dropped``:

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
   * - drop in mid-traffic
     - valid samples streaming through an uplink slot set DROPPED, DROP_COUNT equals the testbench's own count,
       writes of 1 to the other sticky bits leave it set, its write-1-to-clear clears it and keeps the count, the
       DROP_COUNT clear leaves it set, a quiet slot leaves it clear, a sample 4 edges after a slot sets it and one
       5 edges after does not
   * - interrupt
     - ``irq`` stays low with every enable but bit 11, rises once bit 11 is enabled, stays high while the other bits
       are cleared, falls after the clear, and falls when the enable is cleared
   * - drop against the write-1-to-clear of DROPPED
     - one drop at each offset from -8 to +16 core edges around the write's hand-over edge, 25 trials
   * - drop against the DROP_COUNT clear
     - the same sweep: the count reads 0 and then 1, never back, and DROPPED is set at every offset
   * - saturation
     - 65,534 drops read back as 0xFFFE, then three times a clear of DROPPED and one drop (count 0xFFFF, DROPPED and
       ``irq`` set), 40 more drops at 0xFFFF, and the DROP_COUNT clear (0, DROPPED still set)
   * - core reset alone
     - with DROPPED set, ``irq`` high and samples streaming, a core reset, and a STATUS read presented at the first
       fabric edge after it ends: OKAY with DROPPED, ``irq``, IRQ_ENABLE and DROP_COUNT at 0, and a later drop sets
       DROPPED again

Each trial of the two sweeps asserts that the write was taken at its planned edge and that exactly one dropped
sample sat at the planned edge, so a trial cannot pass by missing the cycle. For the clear of DROPPED the first
offset that keeps the bit set must be one at which ``irq`` never fell, every earlier offset must clear it, and the
offsets from three later on must show ``irq`` falling. The first offset at which the DROP_COUNT clear leaves a count
of 1 must equal the offset that met the clear of DROPPED. Both met at offset 2.

The ``dropped`` run takes about 75,000 core cycles, 66,000 of them for the saturation, and under 0.4 s in Verilator.
In run e3 (ECO 1 on release 1.0) sign-off passed the ten runs on the patched RTL and on the ECO's synthesized and
final netlists, measured 99.2% of lines and 98.3% of branches, and its mutant check on the patched RTL caught 30 of
30 mutants with the probe testbench and 29 of 30 by the main testbench alone. Seven wrong versions of the change, made by
hand in a scratch copy, were each caught by ``dropped``: DROPPED not set by a drop, the clear winning over a
same-cycle drop, the DROP_COUNT clear clearing DROPPED, ``irq`` ignoring the enable, the DROP_COUNT clear winning
over a same-cycle drop, DROPPED not set at 0xFFFF, and DROPPED kept through a core reset. Release 1.1 kept the
first of these as a planted fault of its own configuration, which left with the ECO's machinery.

Known limits of these tests:

- If both clears won over a same-cycle drop, both offsets would move to 3 together and the run would pass. From the
  ports that design looks like one whose register writes take a cycle longer, and the interface states no write
  latency.
- The cross-check between the two sweeps assumes that both writes reach the core registers equally late after their
  hand-over. It holds in this RTL, and the interface does not state it.
- A core reset that ends while drops are still arriving is not tested, and the interface does not say what it does.
- The testbench of release 1.0 places no sticky event or drop in the same cycle as its clear, so those two rows of
  the interface's table were untested there. The ``dropped`` run places them for DROPPED and DROP_COUNT only; the
  other sticky bits' rule is still untested.

Release 2.0
-----------

The testbench is release 1.1's, unchanged. In run s12, release 2.0's sign-off of its one layout from a clean clone,
it passed all ten runs under both configurations, on the RTL, the synthesized netlist and the final netlist, with a
transmit latency of 11 cycles, one sample per cycle and 106,404 accumulate cycles (``lane_cycles_per_vector`` 104.11).
Coverage was 99.3% of the lines and 98.7% of the branches. The mutant check caught 30 of 30 mutants over all modules and 20 of 20 in
control logic with the probe testbench, and 29 of 30 by the main testbench alone, the survivor being the falling-edge
capture RAM of the section *Known limits*.

The basis generator checks its own schedule with two assertions, which every simulation of the RTL runs: no result
that an operation reads may still be in the multiplier, and by the step constants each was issued at least the
multiplier latency earlier. The planted fault ``basis_e4_early`` issues e4 one step early, and sign-off's fault check
sees the testbench fail through the second assertion.

The sign-off rtl check pairs every register of the final netlist with the RTL's but the actuator's partial sums,
whose equal top bits the check's reading of the RTL merges. Those and the sums that they feed rest on random cycles,
with the squares and the wide products of the adaptation, 500 of 28,723 compare points in all (run s12). The
equivalence check proves the netlist equal to the RTL at every output.

The four-state simulation (``tests/xprop``) first failed on release 2.0's synthesized netlist, with ``irq`` unknown for
230 cycles after the power-on reset: the core left reset while the observation FIFO's synchronized acknowledge still
held its power-up value. The FIFO's synchronizers are now cleared by their own side's reset
(run record *Layout of release 2.0 at 678.1 ps*), and the simulation passes on the synthesized and final netlists. The ``resets`` run
covers a reset of each domain alone with the new clears.

Known limits of release 2.0's tests:

- The testbench builds only ``LANES`` = 1. The accumulate lane now reads the Gram bank with the first vector of a
  pair. That the bank ports still alternate at two and three lanes rests on the design's reasoning and on the bank's
  assertion, which no run at those lane counts exercises.
- The solve unit's multiplier latency is a constant in ``dpd_solve``. If the multiplier's depth changed without it,
  only the testbench's exact comparison of the tables would show it.
- Which bits of the actuator's carry-save registers are always zero, and are therefore not registered, was worked out
  by hand from the compression order. The equivalence check and the simulations confirm the present RTL, but no test
  of its own checks the widths again if the order changes.
- A register access now takes one core cycle and one fabric cycle more. The interface gives no latency, and the
  ``dropped`` run's sweeps found the meeting of a drop with each clear at offset 3, one later than in release 1.1, for
  both clears alike.

Release 2.1
-----------

The main testbench is release 2.0's, unchanged. In run s14, the sign-off of release 2.1's layout (run p18), it passed
all ten runs under both configurations, on the RTL, the synthesized netlist and the final netlist, with a transmit
latency of 11 cycles, one sample per cycle and 106,404 accumulate cycles, as before. The register-bank gates hold a
bank's value by stopping its clock, so a gate that stayed open where it should close would load the bank on every
edge and change the data, which the testbench's exact comparisons see. A reset bank's gate also opens for the reset,
which the ``resets`` and ``registers`` runs check through OBS_GAIN and LAMBDA after a core reset.

A memory's gate held open changes nothing at the ports, because the macro samples its own enable as well. The probe
testbench's macro clock check covers it: a pin may rise only at its region's rising edge, and exactly where its port's
enable was sampled high or ``scan_en`` was high. Sign-off's fault check plants a read gate held open
(``read_gate_open``) and a basis buffer gate that misses its write edges (``basis_gate_misses_write``), and the check
catches both, as it does release 2.0's RTL, whose pins rise on every edge of their region.

Coverage was 99.3% of the lines (1,660 of 1,672) and 98.6% of the branches (639 of 648), against 98.7% (669 of 678)
in release 2.0. The same nine branches are missed. The register-bank gates removed the banks' load conditions, which
were covered branches, so the total fell by 30. The mutant check caught 30 of 30 mutants over all modules and 20 of
20 in control logic with the probe testbench, and 29 of 30 by the main testbench alone. The one that only the probe
testbench caught holds the write enable at ``u_gram1``'s macro pin high while its gate still follows the port's own
enable, so the macro writes only where it did before (``rtl/dpd_rf_128x64.sv`` line 33, caught by ``macro_clocks``).

The sign-off rtl check now pairs every register of the final netlist with the RTL's, without an exception: the
actuator's partial sums are declared from bit 0 (review case P6). 492 of 28,741 compare points rest on random cycles,
all in the squares and wide products (run s14). The equivalence check proves the synthesized netlist, and sign-off's
the final one, equal to the RTL at every output, with the leaf gates' clones in place.

Known limits of release 2.1's tests:

- The probe testbench binds its clock probes to the RVT ``ICGx1`` of the clock-gate wrapper, so its macro clock check
  runs on the RTL and on synthesized netlists, but not on the final netlist, where the clock-tree stage has made every
  gate an SLVT ``ICGx4`` or ``ICGx8DC`` and cloned the bank gates. Sign-off's netlist simulation runs only the main
  testbench there.
- The macro clock check compares a pin with the macro's own enable pin. A fault that changes both alike is left to
  the main testbench.
- The enable duties of the register banks come from the workload run of the main testbench (``make enable-duty``),
  which counts the whole run, reset and register set-up included.

Release 2.3: ECO 2
------------------

Release 2.2 changes the layout only, so its RTL and testbench are release 2.1's. ECO 2 (release 2.3) adds the sticky
STATUS bit SATURATED. In release 2.3 its testbench change is a patch that make applies with the RTL patch to a copy of
the sources (``make eco-src`` at bf44487), and from release 3.0 it is part of the main testbench. The testbench names
bit 14 SATURATED, as the model does, and has the run ``saturated``. The checks of the other runs that masked bit 14 now
judge SATURATED against the clips that the testbench has seen at ``tx_out`` since the last clear, except when a clip
falls inside the read or the clear itself. The ``saturated`` run checks:

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
   * - enable read-back
     - IRQ_ENABLE bit 14 reads back, and a write of all ones reads 0x7F00
   * - bypass
     - corner values alone and back to back, then 2,000 cycles of full-scale random samples, leave SATURATED clear,
       and ``irq`` never rises with bit 14 enabled
   * - clipping tables
     - random full-scale samples through a table of twice unity set SATURATED and ``irq``. At least 50 outputs in
       400 cycles must clip (264 under sign-off's simulator, 271 under the project's). BYPASS set in mid-stream and a
       clear then leave it clear
   * - single samples
     - 11 samples on a table of gain 1025/1024: rounded values of 32768 and -32769 set SATURATED on I, on Q and on
       both, while exactly 32767 and -32768 do not. Each sample's rounded value is checked against the model and its
       ``tx_out`` word against the expected one
   * - clear
     - a write of 1 to every other sticky bit leaves SATURATED set, and its own write-1-to-clear clears it and leaves
       SWAPPED set
   * - interrupt
     - ``irq`` stays low with every enable but bit 14, rises when bit 14 is enabled, stays high while the other bits
       are cleared, and falls on the clear and when the enable is cleared
   * - first read that shows a clip
     - the clipped sample loaded into ``tx_out`` at each offset from -4 to +4 core edges from the edge at which the
       core performs a STATUS read. The read at the loading edge shows SATURATED, and one performed an edge earlier
       does not
   * - clip against its clear
     - a clip at each offset from -4 to +6 core edges from the clear. SATURATED is cleared before offset 0 and kept
       from offset 0 on. ``irq`` must fall for a clip before the clear, must not fall at offset 0, and must fall from
       offset 3 on
   * - random bursts
     - 40 bursts of random samples through the tables of the ``fullscale`` case, each judged against the clips of the
       model, at least 8 with a clip and 8 without
   * - uplink
     - clipped samples in the last three accepted edges before ``tx_uplink`` set SATURATED, which stays set for 100
       cycles with the actuator clock stopped. A clear during the slot holds through a SWAP and dropped samples
   * - core reset
     - a core reset of four cycles in mid-traffic, with every sample clipping, clears SATURATED for a STATUS read
       presented at the first fabric edge after it, ``irq`` falls and IRQ_ENABLE reads 0. A later clip sets it again

The exact-cycle cases assume that the core performs a read accepted at a fabric edge, with the slave idle, at the
fourth core edge after that edge. *hoylake_dpd specification*, section Fabric-to-core requests, gives the steps, and
the interface does not fix the latency.

Sign-off's fault check plants ``clip_without_valid``, in which the event register takes the clip of the saturation
stage without its valid. From release 3.0 it is listed in ``hoylake_dpd``'s configuration. In release 2.3 it was
``eco2_clip_without_valid`` in ECO 2's 1228.8 MHz configuration, and only ``saturated`` caught it, at the first STATUS
read after the four-cycle core reset, because a reset that short ends while the saturation stage still holds clipped
sums of samples that it cut off. Under the project's simulator the other runs pass with the fault. ``uplink`` failed
there with and without it until the testbench race of the section *Simulators* was fixed, and it now passes with the
fault while ``saturated`` fails.

In release 2.3's ``make eco-bench`` (sign-off's bench, coverage and mutant checks on the patched copy) all eleven runs
passed. Coverage was 99.3% of the lines (1,662 of 1,674) and 98.6% of the branches (639 of 648). The mutant check caught
30 of 30 mutants over all modules and 20 of 20 in control logic with the probe testbench, and 29 of 30 and 20 of 20 by
the main testbench alone, as in release 2.1.

Known limits of ECO 2's tests:

- The exact-cycle cases rest on the read latency above. A design whose register accesses take another number of core
  edges would fail them while it still met the interface.
- The planted fault shows only when a core reset ends while the saturation stage still holds a clipped sum, which the
  run arranges with a reset of the interface's shortest four cycles. No other case detects it.
- In release 2.3 the three SATURATED registers (``u_actuator.evt_saturated``, ``u_core_regs.sticky[6]`` and
  ``u_core_regs.irq_enable[6]``) are spare flops outside the scan chains, so scan does not test them. From release 3.0
  they are scan flops on the chains (*hoylake_dpd scan hand-off*).

Release 3.0
-----------

Release 3.0 folds ECO 2 into the sources. The main testbench is release 2.3's (release 2.2's with ECO 2's run
``saturated``), and against it it only gains cases and checks (review case F3). Release 3.0 adds one case to
``saturated`` and a measurement of the register access latency (review case F1).

Register access latency
~~~~~~~~~~~~~~~~~~~~~~~

``make access-latency`` binds ``tests/latency/access_latency.sv`` into the design and runs ``saturated`` and
``registers`` under the project's simulator (``tools/bench_sim.sh``). The module follows every access from the fabric
edge that accepts it through the fabric edge F that issues it to the core, the core edge at which the core's request
registers take it, the core edge at which the core performs it (``take``), to the fabric edge at which BVALID or RVALID
rises. It reads the phase of each core edge at the falling core edge, where ``clk_fabric`` is high only after a fabric
edge: phase 0 for a core edge that coincides with a fabric edge, phase 1 for one between two. Every access that the
core answers at once must meet the table of *hoylake_dpd interface*, section AXI4-Lite, or the run fails.

.. list-table::
   :header-rows: 1

   * - RTL
     - Request registers take it
     - Performed
     - Response
     - Accesses answered at once
   * - release 3.0 (2.3's RTL), ``saturated``
     - core edge F + 1 (phase 1)
     - core edge F + 2 (phase 0)
     - fabric edge F + 2
     - 166 reads and 117 writes, all alike
   * - release 3.0, ``registers``
     - core edge F + 1 (phase 1)
     - core edge F + 2 (phase 0)
     - fabric edge F + 2
     - 187 reads and 107 writes, all alike
   * - release 2.0 (dd5687f), ``registers``
     - core edge F + 1 (phase 1)
     - core edge F + 2 (phase 0)
     - fabric edge F + 2
     - 294, all alike
   * - release 1.0 (798fc09), ``registers``
     - none (the core decodes the fabric's flops)
     - core edge F + 1 (phase 1)
     - fabric edge F + 1
     - 316, all alike

With the slave idle, F is the fabric edge after the one that accepts the access, so a read accepted at fabric edge A is
performed at core edge A + 4 and answered at fabric edge A + 3. No access was performed at a core edge of phase 1.
Table writes, SWAPs and CAPTURE_DATA reads are taken at F + 2 as well and answered when done. For release 1.0 the
module followed the core's taken toggle in place of the request registers, which that RTL does not have. On a copy of
release 3.0's RTL whose core decodes the fabric's flops directly, the module failed the run on every access. The
latency is therefore release 2.0's, not release 1.0's, and *hoylake_dpd interface* now states it.

Exact-cycle cases
~~~~~~~~~~~~~~~~~

The first-read and clear sweeps of ``saturated`` count from the core edge that performs the access, A + 4 for an
access accepted at fabric edge A with the slave idle, which is the latency above. Each trial asserts that its access
was accepted at the planned fabric edge, and ``make access-latency`` holds the rest of the count to the interface.

The core performs every access at a core edge of phase 0, so the clipped sample's edge carries the phase. The read
sweep loads the clipped sample into ``tx_out`` at offsets -4 to +4 from the read's edge: even offsets put it at a
phase 0 edge and odd ones at a phase 1 edge, and every offset is checked. For a clip at a phase 0 edge E the first read
to show it is the one performed at E (offset 0) and the last that does not is performed at E - 2 (offset +2); for a
clip at a phase 1 edge they are performed at E + 1 (offset -1) and E - 1 (offset +1). Both phases were therefore
already checked exactly in release 2.3's run, and no case was added for them. The reads showed SATURATED as 111110000
over the nine offsets, under both simulators and at both grades, and the clear sweep (offsets -4 to +6, both phases)
kept SATURATED as 00001111111.

The planted fault and the five-cycle reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The planted fault ``clip_without_valid`` (``tests/faults/clip_without_valid.patch``, in ``hoylake_dpd``'s
configuration) lets the saturation event register take the clip of the saturation stage without the stage's valid.
It differs from the RTL only at an edge where that stage holds a clipped sum while its valid is low.
``tests/saturation/stale_sum.sv``, bound with ``tools/bench_sim.sh WORK RUN tests/saturation/stale_sum.sv``, counts
those edges. Over the eleven runs, about 1.17 million actuator edges with 2,855 valid clipped sums, there were three,
all in ``saturated``: the first two edges after its four-cycle core reset and the first edge after the five-cycle one
below. Ordinary traffic cannot make one. A refused or absent sample enters the pipeline as zero and every gain of its
slot is zero, because each table read is qualified by the sample's valid, so a gap's sum is exactly 0; the 40 bursts of
``saturated``, with 30% gaps through clipping tables, pass with the fault. The actuator's clock stops only after the
uplink drain has emptied the pipeline. A core reset clears the valids but not the data, and a one-off sweep of core
resets of 4 to 9 cycles, begun at both fabric phases in clipping traffic, left a clipped sum after resets of 4 and 5
cycles only. A gap in ordinary traffic therefore cannot catch the fault, and the second case is a core reset.

``make bench-sim`` now binds the monitor into all eleven runs, and ``tests/saturation/stale_check.py`` fails a run in
which the saturation stage holds a clipped sum with its valid low that is not within 8 actuator edges after the end of a
core reset (the stages from the input register to the saturation stage), or a run whose monitor lines are missing,
unparsed or do not add up. The claim that ordinary traffic cannot catch the fault is so held in ``make ci`` on every
change. The check was seen to fail on a scratch copy of the actuator whose input register takes refused samples and
whose first table read is not qualified by the sample's valid: ``saturated`` still passed the testbench, and the check
failed it with 56 clipped sums in gaps, the first of them 11,496 edges after the last core reset. It also failed on a
run without the monitor (no summary line), on an unparsed monitor line and on a clipped sum before any core reset. On
the RTL, ``make bench-sim`` gave the counts below, 1,174,362 actuator edges and 2,855 valid clipped sums in all:

.. list-table::
   :header-rows: 1

   * - Runs
     - Clipped sums with valid low
     - Valid clipped sums
   * - ``workload``, ``conflicts``, ``fullscale``, ``registers``
     - 0
     - 41, 462, 354, 1,189
   * - ``resets``, ``uplink``, ``solve_fail``, ``obs_drift``, ``narrowband``, ``dropped``
     - 0
     - 0
   * - ``saturated``
     - 3, at 1 and 2 edges after the four-cycle reset and 1 edge after the five-cycle one
     - 809

The new case of ``saturated``:

.. list-table::
   :header-rows: 1

   * - Case
     - What it drives and checks
   * - core reset of five cycles
     - a stream in which every sample clips on a table of twice unity, SATURATED read set, then a core reset of five
       cycles begun at a rising fabric edge (the four-cycle case begins at a falling one). Five cycles is the longest
       reset that ends while the saturation stage still holds a clipped sum of a sample that it cut off. The reset
       leaves the actuator in bypass, so 31 core edges after it STATUS must read SATURATED clear, and the testbench
       checks that no clipped output came out since the reset

Sign-off's fault check (``signoff run signoff/hoylake_dpd.toml --only faults --out build/signoff-faults``) catches
``clip_without_valid`` in ``saturated`` with four errors: the three of the four-cycle case and the new case's
``core reset of five cycles in clipping traffic: STATUS 0x00004020, SATURATED set by a clipped sum left in the
saturation stage without its valid``. The other ten runs pass with the fault. On a scratch copy with the fault and the
four-cycle case removed from the testbench, ``saturated`` fails with the new case's error alone, under sign-off's
simulator and under the project's. ``basis_e4_early`` and the five probe faults are caught as before. The four faults
of the layout checks need a built layout, which this run's build folder did not have, so they did not run. On
release 3.0's layout, run s31f (``signoff run signoff/hoylake_dpd.toml --only faults``) caught all eleven planted
faults, the four of the layout checks among them, once ``scan_table_length`` had been renewed for the new chains.

Figures
~~~~~~~

``signoff run signoff/hoylake_dpd.toml --only lock,design,bench,mutants,coverage --out build/signoff-bench`` passed all
eleven runs, with ``saturated`` at about 0.45 s and 20.1 s for all runs together in Verilator (sign-off's
``rtl_simulation_s``), against the bound of 40 s. Coverage was 99.3% of the lines (1,662 of 1,674) and 98.6% of the
branches (639 of 648), as in release 2.3. The mutant check caught 30 of 30 mutants over all modules and 20 of 20 in
control logic with the probe testbench (one more proved equivalent, one set aside by rule), and 29 of 30 and 20 of 20
by the main testbench alone. The one that only the probe testbench catches holds ``u_gram1``'s write enable high at
the macro pin while its gate still follows the port's enable (``rtl/dpd_rf_128x64.sv`` line 33), as in release 2.1.
``signoff run signoff/hoylake_dpd_1474.toml --only lock,design,bench --out build/signoff-bench-1474`` passed all eleven
runs, 19.3 s together. Under the project's simulator all eleven runs pass in ``make bench-sim`` (section
Simulators). ``make access-latency`` takes about 6 s.

Known limits of release 3.0's tests:

- The planted fault shows only after a core reset of four or five cycles, and two cases, both core resets, catch it.
  No traffic without a reset can, because the RTL never holds a clipped sum in the saturation stage with its valid
  low otherwise; ``make bench-sim`` checks this over all eleven runs, and not beyond them.
- ``make access-latency`` runs under the project's simulator only, since sign-off takes no bind files; the exact-cycle
  cases under sign-off rest on it and on their own acceptance asserts.

Release 3.3
-----------

The AXI slave took an address or data at a fabric edge at which the synchronized core or fabric reset was already
asserted (run record *AXI acceptance at a reset's onset (release 3.3, runs p44, p45 and s39 to s41)*). The probe
testbench's runs ``core_reset_onset`` and ``fabric_reset_onset`` were written for it from the interface's rule, and both
failed on release 3.2's RTL: at both onset phases of the core reset the read or write was taken one fabric edge after
the synchronized core reset had asserted, and across the fabric reset it was taken at the first edge of the reset and
never answered. Both pass on the repaired RTL. The main testbench is unchanged. Its reset cases and its transmit
monitor, which takes a core edge within four edges of a change of ``rst_core_n`` as uncertain, pass with the four-stage
core synchronizer, which fills that window exactly, so a fifth stage would need the monitor changed. ``signoff run
signoff/hoylake_dpd.toml --only lock,design,bench,mutants,coverage`` passed with coverage at 99.3% of the lines and
98.6% of the branches, and the testbench passed at 1474.56 MHz.

Known limits of the new runs:

- They read the resets inside the design, so they run on the RTL only.
- They do not cover AW or W presented alone, a second access waiting behind one in service, the action registers,
  both resets together, the observation reset, or a release at another phase than the onset.
- A write answered OKAY before a core reset cannot be shown to have been performed, because the reset clears the
  register, so the runs check only that no write taken before the reset is performed after it.
- A response at the first fabric edge at which the synchronized fabric reset is asserted counts as answered, because
  its VALID was loaded before the reset (4 cases at offset -1).

Analyses not run
----------------

The sign-off covers static timing with a flat derate, static IR drop, DRC and LVS. The analyses below were not run
for this block, because the kit or the installed tools give nothing to run them with, and the table names what stands
in for each.

.. list-table::
   :header-rows: 1

   * - Analysis
     - Why it was not run
     - What stands in
   * - crosstalk delay and noise (signal integrity)
     - the timer has no coupling analysis, and the kit's extraction gives ground capacitance only
     - the specification's clock uncertainty (25 ps on ``clk_core``, 50 ps elsewhere) and 5% OCV on nets as well as
       cells; clock nets of the trunk at double width and spacing
   * - electromigration, signal and supply
     - the kit's technology LEF has no current-density rules
     - M7 straps of 0.544 um at 10.752 um pitch on each rail, and a static drop of about 1% per rail
   * - dynamic IR drop
     - no vector-based or vectorless dynamic analysis is installed
     - the static drop, well under the specification's 3%, and the clock uncertainty
   * - variation beyond a flat derate (AOCV, POCV, LVF)
     - the kit's Liberty has no variation tables
     - 5% OCV on cells and nets, 10% on the memories
   * - separate RC corners
     - the kit has one set of extraction rules
     - the same parasitics at SS, TT and FF, with the cells' own corner
   * - memory timing and power at SS and FF
     - the memories have a typical view only
     - the typical view at every corner with twice the cells' derate; every such figure is an estimate
   * - capture-mode and at-speed test timing, ATPG
     - neither is a mode of the specification, and no ATPG tool is installed
     - scan shift timing and simulation; the assumptions left to the top are in *hoylake_dpd scan hand-off*
   * - synchronizer MTBF
     - no metastability model of the kit's flops
     - synchronizers of two flops or more on every crossing, and the crossing check of the sign-off
