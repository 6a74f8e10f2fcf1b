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
       the edge where a core reset begins, an observation reset inside a capture window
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

The nine runs take about 10 s together in Verilator. In run s3 the sign-off command passed them on the RTL, on the
synthesized netlist and on the final netlist from three random starts and from all ones, and measured 99.2% of the
RTL's lines and 98.3% of its branches (limits 90%). Its mutant check caught 29 of 30 mutants drawn over all modules and every one of the 20
drawn in control logic.

Netlist checks of the project's own
-----------------------------------

``tests/scan`` traces each of the 16 scan chains in the stitched netlist and shifts patterns through all of them with
``scan_en`` high and the 100 MHz scan clock on every clock port. ``tests/xprop`` starts the netlist from unknown
values, applies each reset, and checks that no control output is unknown in any cycle after reset, with the plan
review's uplink case among its traffic. Both run on the placed netlist in CI and on the final netlist in
``make signoff``. Each was seen to fail on a broken chain and on an unknown input respectively.

Known limits
------------

- A mutant that clocks a capture RAM on the falling edge survives. In a simulation without delays such a RAM
  behaves the same at every port, because its inputs change only at rising edges and its read data is taken a cycle
  later. Only static timing tells the two apart.
- No input can make an accumulator leave 32 bits (*hoylake_dpd specification*, Accumulation), so there is no test of
  an overflow. The model's self-test checks the bound at the corner values.
- The ``uplink`` run raises ``tx_uplink`` during the first pass's accumulation of a two-pass adaptation and checks
  that the adaptation ends in CAPTURE_ABORT with the tables and page unchanged. It cannot tell from the ports whether
  the second pass was refused at its start or aborted one cycle into its window, because the actuator's output valid
  has fallen by then too.
- The rule that a fill starts at least three cycles after a swap is exercised only where a run's swap happens to
  fall near the fill's start, because the ports cannot place the two exactly.
- That no Gram bank port is asked twice in one cycle is checked by an assertion inside ``dpd_gram``, which the
  testbench cannot see from the ports. It holds in every run.
- Synchronizers are simulated without metastability, so a FIFO restart that resolves a cycle later on silicon is not
  modelled. OBS_DELAY is calibrated again after every restart for that reason.
- The sign-off rtl check of run s3 proved 6,410 of 7,561 register next states and rested the other compare points,
  mostly the actuator's partial products, on 20,000 random cycles, as its note says.
- Most of the lines left uncovered in run s3 are the float adder's and multiplier's overflow branches, which no
  adaptation reaches; one is the basis generator waiting for a write grant that the vector feed never withholds.
