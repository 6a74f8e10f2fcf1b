hoylake_dpd specification
=========================

hoylake_dpd is the transmit digital predistorter of one radio chain. It takes 16-bit I/Q samples from crest-factor
reduction at 1228.8 Msps, or at 1474.56 Msps in the faster speed grade, applies a five-branch
dynamic-deviation-reduction Volterra actuator, and passes the result to the DAC interface in the same format. The actuator is adapted by indirect learning: the block captures its own output
and the observation receiver, accumulates the least-squares normal equations, solves them, and refills the shadow pages
of its gain tables. The front-end ASIC carries eight copies, one per transmit chain. The block is flat, in ASAP7, with
about 52,000 placed instances and 11 SRAM macros.

The ports and registers are specified in *hoylake_dpd interface*. This document gives the function, the arithmetic
that the reference model implements bit for bit, and the physical plan with its derivations.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Relation
   * - ``clk_core``
     - ``clk_core``
     - 813.8 ps (1228.8 MHz), 678.1 ps in the faster grade
     - sample clock, main clock
   * - ``clk_fabric``
     - ``clk_fabric``
     - 1627.6 ps (614.4 MHz), 1356.2 ps in the faster grade
     - divided from the core source outside the block, edge-aligned, timed against ``clk_core`` both ways
   * - ``clk_obs``
     - ``clk_obs``
     - 1627.6 ps (614.4 MHz), 1356.2 ps in the faster grade
     - asynchronous to both
   * - ``clk_scan``
     - all three clock ports
     - 10 ns (100 MHz)
     - shift mode only

Two modes are signed off. In ``func`` the port ``scan_en`` is 0. In ``shift`` it is 1 and every clock port carries
``clk_scan``.

Each domain has an active-low reset port (``rst_core_n``, ``rst_fabric_n``, ``rst_obs_n``). It is asynchronous at the
port and passes through a synchronizer in its own domain, of four flops for the core, three for the fabric and two for
the observation side. The AXI slave watches the core and fabric resets from the second stage of their synchronizers, so
that it closes its ready outputs before either reset reaches the logic behind it (*hoylake_dpd interface*, section
Resets). Every other flop has a synchronous reset or none,
because no ASAP7 scan flop has an asynchronous reset. A reset must be held for at least four cycles of its clock with
the clock running. What a reset of one domain alone does is specified in *hoylake_dpd interface*, section Resets.

The core clock feeds four regional clock gates and an always-on branch:

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Gate open while
   * - actuator
     - ``dpd_actuator``, read ports of the five gain tables
     - downlink, uplink drain, 4 cycles after each page swap
   * - capture
     - ``dpd_capture``, both capture RAMs
     - capture, accumulate (the basis generator reads the capture RAMs), host capture readback
   * - accumulate
     - ``dpd_basis``, basis buffers, lanes, ``dpd_gram``, both Gram banks
     - accumulate, solve and fill (the solve unit uses the Gram banks)
   * - solve
     - ``dpd_solve``, write ports of the five gain tables
     - solve, fill, and from one cycle before a host table write
   * - always-on
     - ``dpd_sequencer``, ``dpd_core_regs``, read side of ``dpd_obs_fifo``, synchronizers, gate enables
     - always

Every gate is held open while the synchronized core reset is asserted, so every region sees the synchronous reset.
A gate enable is a flop of ``dpd_sequencer``. The region's clock runs from the edge after the enable is set, so a pulse
launched together with the enable is seen at the region's first edge.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Region
     - Function
   * - ``dpd_actuator``
     - actuator
     - index, five complex branches, sum, round, saturate, bypass, page select
   * - ``dpd_obs_fifo``
     - obs, and always-on read side
     - 8-word Gray-pointer FIFO in flops, fixed pop cadence, reset handshake
   * - ``dpd_adapt``
     - capture, accumulate
     - holds ``dpd_capture``, ``dpd_basis``, ``dpd_mac_lane`` (``LANES`` copies), ``dpd_gram`` and six macros
   * - ``dpd_capture``
     - capture
     - capture control, four-sample packing, capture RAM ports, host readback
   * - ``dpd_basis``
     - accumulate
     - 13 basis terms and the target per sample, basis double buffer
   * - ``dpd_mac_lane``
     - accumulate
     - complex multiply-accumulate lane
   * - ``dpd_gram``
     - accumulate
     - bank mapping, read-modify-write, solve access
   * - ``dpd_solve``
     - solve
     - regularized LDL factorization, substitution, table fill, host table writes
   * - ``dpd_sequencer``
     - always-on
     - uplink handling, adaptation sequence, page register, gate enables, events
   * - ``dpd_core_regs``
     - always-on
     - core-domain registers, request handling
   * - ``dpd_axi_regs``
     - fabric
     - AXI4-Lite slave, interrupt output

Wrappers hold every macro (``dpd_rf_128x64``, ``dpd_ram_256x128``, ``dpd_ram_64x256``), the clock gates
(``dpd_clock_gate`` on ``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``) and the synchronizers (``dpd_sync``,
``dpd_sync_clear``, and ``dpd_reset_sync`` for the core and fabric resets). ``LANES``, the number of multiply-accumulate
lanes, sets the block's size. One to three are accepted, and the value that comes nearest 52,000 placed instances is
built. At the first placement two lanes gave 55,449 instances and one lane 51,025, so ``LANES`` is 1 (run record *Lane
count*). The capability register reports it.

Actuator
--------

Input samples are Q1.15. The input register takes a sample when ``tx_in_valid`` is high and the sequencer accepts it,
and takes a zero sample with valid low otherwise, so the lags after a gap are zero, as at an idle DAC.

The index of a sample x is ``min(63, (I*I + Q*Q) >> 24)``, the top six bits of \|x\|\ :sup:`2` in Q2.30, clamped.
Each gain table holds two pages of 64 entries. An entry holds a complex gain in Q2.10, the real part in bits 11:0 and
the imaginary part in bits 23:12, at macro address ``{page, index}``.

.. list-table::
   :header-rows: 1

   * - Branch
     - Table
     - Index from
     - Sample
   * - static, lag 0, 1, 2
     - GT0, GT1, GT2
     - x(n), x(n-1), x(n-2)
     - x(n), x(n-1), x(n-2)
   * - cross, lag 1, 2
     - GT3, GT4
     - x(n)
     - x(n-1), x(n-2)

Each product ``g*x = (gr*I - gi*Q, gr*Q + gi*I)`` is exact, and so is the five-term sum. The output is
``sat16((sum + 512) >> 10)`` per component: rounded half up to Q1.15, then saturated. Output valid is the input valid of
the same sample.

All five tables are read at the same edge with one page bit. The lag tables GT1 and GT2 are addressed with the
delayed indices of x(n-1) and x(n-2), and the lag samples are delayed to the multiply stage. Every branch of one output
sample therefore reads the same page, and a swap changes whole output samples only. The page bit used for the output
whose input was presented at edge t is the page register at edge t+2. The plan's alternative, computing each static
branch when its sample arrives and delaying the product, needs a staggered copy of the page bit per table and about 70
more flops for the delayed products.

A table is read only for a valid sample outside bypass, and a lag table only when its lag sample was valid too. A table
that is not read gives a zero gain, so a stale or unknown table word never reaches a valid output.

In bypass (CONTROL.BYPASS, set at reset) the output is the input sample with the same latency. BYPASS is taken with
each input sample.

Uplink
~~~~~~

``tx_uplink`` is registered in the always-on region. A sample presented at an edge where ``tx_uplink`` is high, or was
high at any of the four edges before, is dropped, and a dropped sample with ``tx_in_valid`` high is counted in
DROP_COUNT. After 16 consecutive edges with ``tx_uplink`` high the pipeline has drained and the actuator gate closes
with output valid low. The gate opens again at the edge after ``tx_uplink`` is seen low. A page swap opens the gate
for four cycles, so that the table address register takes the new page even during an uplink slot.

Observation path
----------------

The observation receiver delivers two samples per ``clk_obs`` cycle, ``i0``/``q0`` being the older. The write side of
``dpd_obs_fifo`` registers the word and ``obs_in_valid`` at every ``clk_obs`` edge and writes the 65-bit word into an
8-word FIFO in flops with Gray-coded pointers, without a full check.

The read side runs on the always-on core clock. Once cleared, it waits until the synchronized write pointer shows four
words, then pops one word every second core cycle on a fixed cadence and presents one sample per core cycle, with the
word's valid bit. Because the pop cadence is fixed and both clocks carry the same sample rate, the latency from an
observation edge to the core cycle that presents its sample is constant while the FIFO runs. Its value is not specified,
because OBS_DELAY calibrates it. The pairing that OBS_DELAY calibrates therefore stays fixed from one capture to the
next, whatever the phase drift between the clocks.

At each pop the read side checks the occupancy that it sees. Below two words or above six, the stream has slipped: the
read pointer is realigned four words behind the seen write pointer and OBS_LOST is raised. After a slip or a FIFO
restart the pairing may have moved by one sample, so OBS_DELAY must be calibrated again.

Reset handshake
~~~~~~~~~~~~~~~

Each side X has a request ``req_X`` and an acknowledge ``ack_X``, each crossing through a synchronizer. While its own
reset is asserted, ``req_X`` is 1, and after the reset it stays 1 until ``ack_Y`` is seen high. ``ack_Y`` follows the
synchronized ``req_X``. A side is cleared (pointers at zero, no write or pop) while its reset, its request or its
acknowledge is high, and the requesting side stays cleared until it sees the acknowledge fall. The handshake has four
phases, so a reset of either domain alone completes, and neither side compares a stale or half-reset pointer. It costs
a few cycles of each clock.

Every synchronizer of the FIFO is cleared by the reset of the side that reads it, so a side that leaves reset sees no
request, no acknowledge and a zero write pointer from the other side until they arrive. The core's reset can end
before the observation side's acknowledge has crossed, and without the clear the read side would decide on whatever
its synchronizer held at power-up.

Adaptation
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Work
     - Time at one lane
   * - Capture
     - 1,024 actuator output samples, and 1,024 observation samples from OBS_DELAY samples later
     - 1,024 cycles plus OBS_DELAY
   * - Accumulate
     - vectors n = 2 to 1,023, 104 entries each
     - 1,022 x 104 cycles plus the start, 106,390 cycles (86.6 us), as the testbench measures it
   * - Repeat
     - capture and accumulate again, up to ACCUM_COUNT passes (1 to 4)
     -
   * - Solve
     - (G + lambda I) c = r on 13 complex unknowns
     - about 8,000 cycles (estimate)
   * - Fill
     - 5 x 64 shadow entries from the 13 coefficients
     - a few thousand cycles
   * - Swap
     - a register write, or automatically with AUTO_SWAP
     - next cycle

Capture
~~~~~~~

A capture starts at core cycle T0 only if, at START or at the start of a later pass, the actuator output is valid,
``tx_uplink`` is low, the FIFO is running with valid observation samples, and no FIFO slip is pending. Otherwise it
aborts at once with CAPTURE_ABORT. Transmit sample k is the actuator output at cycle T0 + k, and observation sample k
is the FIFO's sample at cycle T0 + OBS_DELAY + k, for k = 0 to 1,023 and OBS_DELAY from 0 to 1,023.

At one lane, passes start about 107,400 + OBS_DELAY cycles (87 us) apart, so a four-pass adaptation needs about
263 us in which no pass starts, and no capture window falls, inside an uplink slot. A pass that meets one aborts the
whole adaptation, and the host starts it again.

Inside the window, from T0 to T0 + OBS_DELAY + 1,023, the capture aborts with CAPTURE_ABORT if ``tx_out_valid`` is low,
``tx_uplink`` is high, an observation sample is not valid, the FIFO stops, or it slips (also OBS_LOST). Nothing of an
aborted capture is accumulated, and no solve, fill or swap follows.

Word a of a capture RAM holds samples 4a to 4a+3. Sample s of a word is bits 32s+31 to 32s, with I in the low half.

Basis terms
~~~~~~~~~~~

The observation is scaled by the programmable complex gain OBS_GAIN (Q2.14):

.. code-block:: text

   u.re = sat16(floor((o.re*g.re - o.im*g.im) / 2^14))
   u.im = sat16(floor((o.re*g.im + o.im*g.re) / 2^14))
   e2(n) = min(floor((u.re^2 + u.im^2) / 2^15), 65535)          |u|^2 in U1.15
   e4(n) = min(floor(e2(n)^2 / 2^15), 65535)                    |u|^4 in U1.15
   term(v, e, s) = (sat16(floor(v.re*e / 2^(15-s))), sat16(floor(v.im*e / 2^(15-s))))

The shifts s3 and s5 (register SHIFT) let third- and fifth-order terms use the full range of small signals. The 13 terms
of vector n are, by index t:

.. list-table::
   :header-rows: 1

   * - t
     - Term
     - t
     - Term
   * - 0
     - u(n)
     - 7
     - term(u(n-2), e2(n-2), s3)
   * - 1
     - term(u(n), e2(n), s3)
     - 8
     - term(u(n-2), e4(n-2), s5)
   * - 2
     - term(u(n), e4(n), s5)
     - 9
     - term(u(n-1), e2(n), s3)
   * - 3
     - u(n-1)
     - 10
     - term(u(n-1), e4(n), s5)
   * - 4
     - term(u(n-1), e2(n-1), s3)
     - 11
     - term(u(n-2), e2(n), s3)
   * - 5
     - term(u(n-1), e4(n-1), s5)
     - 12
     - term(u(n-2), e4(n), s5)
   * - 6
     - u(n-2)
     -
     -

The target is the transmit sample x(n). Vectors start at n = 2, because the first two samples give only lags.

Accumulation
~~~~~~~~~~~~

Entries 0 to 90 are the Gram entries G[i][j] for i <= j, in row-major order. Entry 91 + i is the correlation r[i].
The product for G[i][j] is conj(phi_i) * phi_j, and for r[i] it is conj(phi_i) * x(n), each component computed exactly
and rounded down by 13 bits. A lane holds an entry through two consecutive vectors and updates it once:

.. code-block:: text

   acc = acc + floor(p(v) / 2^13) + floor(p(v+1) / 2^13)        per component, 32 bits

The first pass after START starts from zero.

Entry e lives in Gram bank e mod 2 at word e div 2, with the real part in bits 31:0. The lower 64 words of each bank
hold the accumulators, the upper 64 words are the solve unit's scratch. One lane takes every entry in turn. At two lanes
lane 0 takes the even entries and lane 1 the odd ones, and each lane updates its bank once every two cycles. At three
lanes lane 1 runs one cycle behind lanes 0 and 2, lane 0 takes 35 entries of bank 0, lane 2 35 of bank 1, and lane 1
the rest of both, so no bank port is asked twice in one cycle. A vector takes ceil(104 / LANES) cycles.

Scaling. A product of two corner-valued terms is at most 2 x 2^30 = 2^31 in magnitude. Rounded down by 13 bits it is at
most 2^18, and 4 passes of 1,022 vectors sum to at most 4,088 x 2^18, just under 2^30. An accumulator therefore never
leaves its 32 bits, whatever the input, and needs no saturation. The plan's clamp and sticky flag would be logic that no
input can reach, so they are left out. Rounding down biases each accumulator by up to one unit a product, 4,088 units at
most over four passes, while the solve's 24-bit significand resolves 128 units of an accumulator near 2^30. The bias is
the same in the reference model, so the comparison stays exact. Its effect on the solved gains was not measured.

Floating-point format
~~~~~~~~~~~~~~~~~~~~~

The solve unit and the fill use a 32-bit format with a 24-bit significand. Bit 31 is the sign s, bits 30:23 the biased
exponent E and bits 22:0 the fraction. E = 0 is the value zero. Otherwise the significand is f = 2^23 + fraction, the
exponent e = E - 128, and the value (-1)^s x f x 2^(e-23). A result with e below -127 becomes zero, one above 127
saturates to the largest magnitude. Every operation truncates toward zero:

.. code-block:: text

   int -> float   normalize |v| to 2^23 <= f < 2^24, dropping bits shifted out
   fmul(a, b)     p = fa*fb; f = p >> 24, e = ea+eb+1 if p >= 2^47, else f = p >> 23, e = ea+eb
   fadd(a, b)     the smaller operand by magnitude is shifted right by the exponent difference (bits dropped);
                  same signs: add, and shift right once on a carry; different signs: subtract, normalize left;
                  the sign is the larger operand's, an exact zero is +0
   fsub(a, b)     fadd(a, -b)
   frecip(d)      q = floor(2^47 / fd); f = 2^23, e = -ed if q = 2^24, else f = q, e = -ed - 1
   to Q2.10       trunc(value x 2^10), then sat12

A complex multiply-subtract s - x*y takes exactly this order:

.. code-block:: text

   p1 = fmul(x.re, y.re)   p2 = fmul(x.im, y.im)   p3 = fmul(x.re, y.im)   p4 = fmul(x.im, y.re)
   s.re = fadd(fsub(s.re, p1), p2)
   s.im = fsub(fsub(s.im, p3), p4)

Solve
~~~~~

The regularized system (G + lambda I) c = r is solved by an LDL\ :sup:`H` factorization with a real diagonal. Gram
entries and correlations are converted from the accumulators at each read. LAMBDA is added to the real diagonal in
floating point. W(j, k) = conj(L[j][k]) x D[k] is computed as (fmul(L.re, D), -fmul(L.im, D)).

.. code-block:: text

   for j = 0 .. 12
       d = A[j][j].re + LAMBDA
       for k = 0 .. j-1:  d = fadd(fsub(d, fmul(L[j][k].re, W(j,k).re)), fmul(L[j][k].im, W(j,k).im))
       d <= 0: stop with SOLVE_FAIL, tables untouched
       D[j] = d, R[j] = frecip(d)
       for i = j+1 .. 12
           s = A[i][j]                        conj(A[j][i]) below the diagonal
           for k = 0 .. j-1:  s = s - L[i][k] * W(j,k)
           L[i][j] = (fmul(s.re, R[j]), fmul(s.im, R[j]))
   forward    y[i] = r[i] - sum over k < i of L[i][k] * y[k], in order of k
   diagonal   z[i] = (fmul(y[i].re, R[i]), fmul(y[i].im, R[i]))
   backward   c[i] = z[i] - sum over k > i of conj(L[k][i]) * c[k], i from 12 down, k ascending

The reference model implements the same operations in the same order, so the testbench compares every table entry
exactly.

Fill
~~~~

For entry idx, a = (2 idx + 1) / 128 is the centre of the index bin of \|x\|\ :sup:`2`. A = a x 2^s3 and
B = a\ :sup:`2` x 2^s5 are exact floats. Per component:

.. code-block:: text

   GT0 = fadd(fadd(c0, fmul(c1, A)), fmul(c2, B))      GT1 with c3, c4, c5; GT2 with c6, c7, c8
   GT3 = fadd(fmul(c9, A), fmul(c10, B))               GT4 with c11, c12

Each gain is converted to Q2.10 with saturation, so coefficients that overflow at the outer bins give clipped entries,
never wrapped ones. The fill writes table 0 entries 0 to 63, then tables 1 to 4, into the shadow page. It starts no
sooner than three cycles after a swap, so it never writes the page that samples in flight still read.

Sequence and swap
~~~~~~~~~~~~~~~~~

The sequencer's phases are idle, capture, accumulate, solve and fill. START is accepted only in idle. With
CAPTURE_ONLY set, the sequence ends after the capture, which lets the host read both captures and calibrate OBS_DELAY.
A swap requested outside a fill changes the page at the next cycle. During a fill it waits for the fill's end. At the
end of a fill every pending swap request, and AUTO_SWAP, merge into one swap that makes the newly filled page active.

Transmit latency
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - input register (valid gating, zero forcing)
   * - 2
     - squares
   * - 3
     - index, table address and page
   * - 4
     - table read (macro output register)
   * - 5
     - gain transport
   * - 6
     - products: each sample split into a signed high byte and an unsigned low byte, the partial products of each
       12 x 8 product compressed to a sum and a carry vector
   * - 7
     - partial sums: the 20 vectors of each half of a component compressed to four
   * - 8
     - five-term sums: both halves and the constant row compressed to two vectors per component
   * - 9
     - carry-propagate addition and rounding
   * - 10
     - saturation
   * - 11
     - output register

The latency from the ``tx_in`` port to the ``tx_out`` port is 11 core cycles, constant, one under the limit of 12.
Pipelining cannot absorb the west-to-east span, so the five gain tables sit along it. The products and sums stay in
carry-save form from stage 6 to stage 8, so a single carry-propagate adder in stage 9 serves them all, and rounding and
saturation keep a stage each. The testbench measures the latency (``FIGURE tx_latency_cycles``).

Floorplan
---------

The outline was sized at the RTL freeze for a starting utilization of 54%, cells and macros over the core, with the
core twice as wide as it is tall, and is fixed from then on. The core is 422 rows of 0.27 um, 227.88 x 113.94 um,
inside a margin of 2.16 um, so the die is 232.20 x 118.26 um (27,460 um\ :sup:`2`, against the specification's
27,500 at most). The plan's estimate was 43,000 cells at 0.14 um\ :sup:`2` (6,000 um\ :sup:`2`) plus 7,887
um\ :sup:`2` of macros, 13,900 um\ :sup:`2` at 54% over a core of about 227 x 113 um. The measured figures are in the
runs table.

Data flows west to east along the transmit band in the north half, and east to west through the adaptation in the south
half, back up into the table write ports.

.. list-table::
   :header-rows: 1

   * - Area
     - Contents
   * - north band, west
     - ``tx_in`` pins on the west edge, input register, squares, index
   * - north band, gain tables
     - GT0 to GT4 in one row, each with its pins east on a pin channel of its own (facing pairs put the logic of
       most table pins on the far side of the macro in a trial placement)
   * - north centre
     - AXI, registers, clock and reset pins, top of the clock trunk
   * - north band, east
     - multipliers, sum, saturation, output register, ``tx_out`` pins on the east edge
   * - south-west
     - solve unit, below the table write ports
   * - south centre
     - basis buffers on either side of the accumulate channel (generator, lanes, Gram banks facing each other), the
       clock root and the regional gates
   * - south-east
     - capture RAMs facing the capture logic and the observation FIFO, ``obs`` pins on the south edge

All macro pins sit on M4 along one vertical edge, so macros are placed R0, MX, MY or R180, with their pins facing the
logic that uses them. Run s3 derived that outline from 44,335 synthesized cells at one lane, and the floorplan has
stated it as numbers since run s7.

Clock structure
---------------

The core clock is a planned trunk. From the pin at the north centre a trunk of placed buffers runs to a root near the
die centre, where the four regional gates and the always-on branch split. Each gate's enable launches from an
always-on leaf flop placed next to the gate.

.. list-table::
   :header-rows: 1

   * - Target (SS, 0.63 V, 100 C)
     - Value
   * - insertion delay, every clock
     - at most 350 ps
   * - skew per domain, across all regions
     - at most 80 ps
   * - regional gate clock pin
     - 100 to 150 ps
   * - ``clk_fabric`` against ``clk_core`` at the crossing registers
     - within 80 ps

Gate enable budget. The enable flop is a leaf, clocked at about 300 ps, and the gate's clock pin is reached at 100 to
150 ps, so the enable path loses about 175 ps of the 813.8 ps period. With 25 ps of uncertainty, the ICG's setup and a
short wire, about 500 ps remain, and about 365 ps at 678.1 ps. The enable flops hold no logic on their output.

The fabric tree is short, so a delay trunk brings its leaves to the core leaf latency. The observation clock runs from
the north pin to the observation logic at the south edge. The trunk plan, with each gate's measured latency and the
skew between regions, is *hoylake_dpd clock trunk*.

Power grid
----------

M1 and M2 carry the follow-pin rails, M5 and M6 the straps, and M7 the straps that are the block's supply pins. Macros
connect through their M4 pins by a macro grid. The static IR drop is at most 3% per rail, with 3 mW for each of the
seven fakeregfile macros (gain tables and Gram banks share the master) and 1.5 mW for each other macro.

Scan
----

Sixteen chains: 14 in ``clk_core`` and one each in ``clk_fabric`` and ``clk_obs``. No chain crosses a domain, and none
ends on a synchronizer's first stage. Flops are swapped to ``SDFHx*`` after the floorplan and stitched by location after
the first global placement. The scan ports are declared in the RTL with the outputs tied low, and the regional gates'
test enable is ``scan_en``.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - ``clk_core`` setup uncertainty, hold uncertainty
     - 25 ps, 10 ps
   * - other clocks, setup and hold
     - 50 ps, 10 ps
   * - paths between ``clk_core`` and ``clk_fabric``, both ways, setup and hold
     - 50 ps, 10 ps
   * - OCV derate
     - 5% on cells and nets, 10% on the macros (typical-only views)
   * - placed timing at SS before the tree
     - within 5% of the period (clk_core WNS no worse than -41 ps)
   * - transmit latency
     - 11 cycles, 12 at most, constant
   * - SLVT share
     - at most 35% of instances
   * - signal routing
     - M1 to M7
   * - port delays (func)
     - transmit in 370 ps, out 410 ps; observation in 650 ps; AXI4-Lite in and out 900 ps

A path takes the uncertainty of its capture clock unless the two clocks have their own. A path between ``clk_core``
and ``clk_fabric`` sees the jitter of the fabric clock's divider, which is outside the block, at one of its ends, so it
takes the fabric clock's 50 ps of setup uncertainty in both directions. Hold compares two edges of one source and keeps
10 ps.

Every ``s_axi_*`` signal and ``irq`` is registered in the fabric domain, because a core flop on an AXI port would have
813.8 ps against a 900 ps budget (678.1 against 750 ps in the faster grade). The macros have typical-only Liberty, so their timing carries the 10% derate, and
figures that rest on them are estimates.

Speed grade 1474.56 MHz
-----------------------

Release 2.0 adds a faster grade on the same layout. One netlist and one layout are signed off at 1228.8 MHz under
``hoylake_dpd`` and at 1474.56 MHz under ``hoylake_dpd_1474``. The function, registers, ports and pin order, the
outline, the 11 macros, the four regions, the 16 scan chains, ``LANES`` = 1 and the transmit latency of exactly 11
core cycles stay as they are.

.. list-table::
   :header-rows: 1

   * - Item
     - 1228.8 MHz
     - 1474.56 MHz
   * - ``clk_core`` period
     - 813.8 ps
     - 678.1 ps
   * - ``clk_fabric``, ``clk_obs`` period
     - 1627.6 ps
     - 1356.2 ps
   * - transmit input and output delay
     - 370 ps, 410 ps
     - 309 ps, 342 ps
   * - observation input delay
     - 650 ps
     - 542 ps
   * - AXI4-Lite input and output delay
     - 900 ps
     - 750 ps
   * - macro power for the IR-drop check, gain table and Gram bank, other macros
     - 3 mW, 1.5 mW
     - 3.6 mW, 1.8 mW

The true periods are 678.168 and 1356.336 ps. Each is cut to 0.1 ps, and the fabric period is exactly twice the
core's, because the timer finds the edges of an edge-aligned pair only from a common period. The constraints take
the grade from ``SPEED_GRADE``, which each sign-off configuration sets for its ``func`` mode, and derive the
half-rate periods from the core's. Port budgets and macro power scale with the sample rate. Uncertainty and the
clock-tree targets are absolute and stay.

Baseline at 678.1 ps
~~~~~~~~~~~~~~~~~~~~

Release 1.1's routed database, timed at 678.1 ps, fails on 1,422 ends (run t1). Every multiplier stage misses by 100
to 122 ps, and so do the actuator's five-term sum and rounding and the solve unit's float adder. The fabric-to-core
decode of the DROPPED clear misses by 16.9 ps, ``tx_uplink`` into the input register by 21.5 ps, and the capture
RAM's write address by 48.3 ps. The gate enables keep +264 to +278 ps. The same RTL synthesized and placed at the
grade's clocks misses by only 5.9 ps, in the actuator (run p4), because synthesis meets the period by sizing up and by
LVT, at 6,700 more cells than at 813.8 ps. The classes and their worst paths are in the run record *Baseline at
678.1 ps*. The changes below are each reasoned from that report.

Actuator pipeline
~~~~~~~~~~~~~~~~~

At 678.1 ps the products of stage 7 and the five-term sums of stage 8 both end at -5.9 ps at placement (run p4). A
product stage holds a whole 12 x 8 multiply, from the partial products through the compressors to a carry-propagate
adder, and a sum stage adds ten products for each half of a component. The squares of stage 2 end at +29.7 ps and the
index of stage 3 at +67.6 ps.

The index and the table address are formed in one stage. The address is the index with the page bit and needs no
logic of its own, so the table address register takes the clamped sum of the squares directly, and samples the page
register one edge earlier than before. The stage that this frees splits each complex multiply after the compression
of its partial products, and the sums after it stay in carry-save form up to one adder:

#. Stage 6 compresses the eight partial-product rows of each of the 40 products with four levels of full adders to a
   sum and a carry vector, which are registered. Each row's sign bit is inverted, and the whole last row for a
   signed byte, so the rows are non-negative and add up to less than 2^20. The offset that this adds is left to one
   constant.
#. Stage 7 compresses the 20 vectors of each half of a component (two products in each of five branches) to four. The
   subtracted product of a real half (``gi*Q``) enters with both vectors inverted.
#. Stage 8 compresses the four vectors of the high half, weighted by 2^8, those of the low half and a constant row to
   two vectors per component, modulo 2^32. The constant takes back the offsets and inversions of all rows and adds the
   rounding half (512).
#. Stage 9 adds the two vectors in one adder and takes bits 31:10 as the rounded value.

Bits that are always zero are not registered: bit 19 of a product's sum vector, bits 4:0 of its carry vector, and the
low bits of the later vectors. The rows of stage 7 are summed without loss in 25 bits, because the 20 rows are each
below 2^20. The first version of this change kept a carry-propagate adder in stages 7 and 8, one per branch and half
and one per half. It placed at -36.1 ps in stage 7 and -16.0 ps in stage 8, so both adders were moved to stage 9.

.. list-table::
   :header-rows: 1

   * - Actuator registers
     - Flops in run p4
     - Flops after the change
   * - products in carry-save form (40 of 19 + 15 bits)
     - 0
     - 1,360
   * - products (40 of 20 bits)
     - 800
     - 0
   * - partial sums (4 halves of 22 + 22 + 21 + 15 bits)
     - 0
     - 320
   * - five-term sums (4 of 24 bits), then 2 vectors of 29 bits per component
     - 96
     - 116
   * - index
     - 6
     - 0
   * - sample delay line, 32 bits a stage (8 stages, then 7)
     - 256
     - 224
   * - bypass flags
     - 5
     - 4
   * - all of the actuator, as the synthesis register record lists them
     - 1,509
     - 2,370

Synthesis keeps 876 more of them (2,369 against 1,493), which are placed as SDFHx1 scan flops of 1.35 x 0.27 um
(0.3645 um\ :sup:`2` in the kit's LEF). That makes 319 um\ :sup:`2`, 1.2% of the 25,965 um\ :sup:`2` core, and would
take placed utilization from 58.6% to 59.8% if the logic stayed the same size. The logic shrinks instead, because
stages 6 to 8 hold no carry-propagate adder and need less upsizing. Registering the raw partial-product rows, eight rows
of 12 bits for each of the 40 products, would add 3,840 flops (1,400 um\ :sup:`2`, 5.4%) and take utilization to about
64%, above the floorplan check's bound of 62%.

The unchanged RTL, synthesized and placed again at 678.1 ps, repeated run p4 (57,579 instances, 58.6%, -5.9 ps) and
gives the classes above +50 ps. The change was placed from commit 73eb656. Both are placements with ideal clocks and
estimated wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run p4
     - Commit 73eb656
   * - actuator multiply, worst slack
     - -5.9 ps
     - +41.7 ps
   * - actuator sum (stage 8, then stages 7 and 8)
     - -5.9 ps
     - +36.9 ps
   * - actuator round and saturate
     - +64.3 ps
     - +52.0 ps
   * - actuator squares
     - +29.7 ps
     - +28.2 ps
   * - actuator other (index, then index and table address)
     - +67.6 ps
     - +81.8 ps
   * - ``clk_core`` worst slack
     - -5.9 ps
     - +7.9 ps (``tx_uplink`` to the actuator's gate enable)
   * - actuator flops in the register record
     - 1,509
     - 2,370
   * - synthesized cells
     - 50,637
     - 46,750
   * - placed instances
     - 57,579
     - 54,382
   * - placed utilization
     - 58.6%
     - 58.4%

The squares are now the actuator's lowest class. They take SLVT cells at layout first, and saturation merges into the
output register only if that is not enough.

Fabric-to-core requests
~~~~~~~~~~~~~~~~~~~~~~~

``dpd_axi_regs`` hands each register access to the core as a request of five fields in ``clk_fabric`` flops
(``req_toggle``, ``req_write``, ``req_addr``, ``req_wdata``, ``req_wstrb``). A new request inverts the toggle, and
the core answers by copying it into ``ack_toggle`` with ``ack_rdata`` and ``ack_error``. A fabric launch is captured
at the next core edge, so a path from a fabric flop to a core flop has one core period less the 50 ps of
inter-clock uncertainty, 628.1 ps at this grade, and it also carries the skew between the two clock trees.

In release 1.1 the core decoded the request straight from the fabric flops. The address compare, the byte merge, the
read multiplexer and the sticky clear all lay in that window, and on release 1.1's routed database timed at 678.1 ps
five such ends fail, the worst by 16.9 ps (``req_addr[4]`` to ``sticky[3]``, the clear of DROPPED).

The core therefore registers the request before it decodes it. ``dpd_core_regs`` takes the five fields into
``clk_core`` flops with no logic between in the RTL (the toggle passes its synchronous reset), and every decision of
the core is made from these flops. Every fabric-to-core path is then a single flop-to-flop hop, and the decode
becomes a core path with the full period, the core's 25 ps of uncertainty and no skew between trees. No exception is
added for these paths.

The registered toggle is also what the core returns as ``seen_toggle``, which the fabric side takes up while it is
in reset. At every fabric edge it equals the fabric's own toggle unless the core is in reset, so a request issued
just before a fabric reset is still completed in the core, as *hoylake_dpd interface*, section Resets, states.
Returning the toggle of the decode stage instead would let the fabric side withdraw a request that the core takes
one cycle later, and the core would then see a second request that was never issued.

.. list-table::
   :header-rows: 1

   * - Step, counted from the fabric edge that issues the request
     - Release 1.1
     - Registered request
   * - request seen by the core
     - 1 core edge
     - 1 core edge (copy only)
   * - register written or read, answer sent
     - 1 core edge
     - 2 core edges
   * - answer seen by the fabric side
     - 1 fabric edge
     - 2 fabric edges

Every access therefore takes one core cycle more in the core and one fabric cycle more at the AXI port. The
interface fixes no latency for either, and a write still reaches the core registers before its response is sent.

The copy costs 48 flops (1 toggle, 1 write, 10 address, 32 data and 4 strobe bits). As ``SDFHx1`` scan flops of
0.36 um2 they add about 17.5 um2, and hold buffers on the 48 short hops at most about 3.5 um2 more, together under
0.1% of the 25,965 um2 core, so placed utilization moves from 58.6% to about 58.7%. The decode logic itself is
unchanged.

The change was synthesized and placed at 678.1 ps from commit e1df251, against commit 127bf24 before it, and both
were taken through the clock tree. Slack is at SS, with ideal clocks at placement and propagated clocks with
estimated wires after the tree. The decode row gives the worst path from the request to a core register, which
crosses the two domains before the change and lies within ``clk_core`` after it.

.. list-table::
   :header-rows: 1

   * - Figure
     - 127bf24
     - e1df251
   * - registers after synthesis
     - 7,557
     - 7,605
   * - placed instances, utilization
     - 57,579, 58.6%
     - 55,843, 58.0%
   * - fabric to core, at placement
     - +75.5 ps
     - +365.6 ps
   * - fabric to core, after the tree
     - +59.5 ps
     - +329.6 ps
   * - request decode, at placement
     - +75.5 ps
     - +69.5 ps
   * - request decode, after the tree
     - +59.5 ps
     - +92.9 ps
   * - core to fabric, at placement
     - +218.2 ps
     - +241.9 ps
   * - core to fabric, after the tree
     - +133.4 ps
     - +144.9 ps

After the change the worst fabric-to-core path runs from ``u_axi_regs.req_wdata[25]`` through one inverter to
``u_core_regs.request_wdata[25]``. It is launched by the fabric edge at 0 ps and captured by the core edge at
678.1 ps, less the 50 ps of inter-clock uncertainty, so its window is one core period. The worst core-to-fabric path
after the tree starts at the core reset synchronizer (``core_ready``), and the worst from the answer flops
(``ack_toggle`` to ``s_axi_rdata[0]``) keeps +164.9 ps. Hold on the new hop keeps +51.2 ps at SS after the tree,
and the tree stage's hold repair at FF ends with no failing end in either build.

Synthesis of the changed sources also returned 1,866 fewer logic cells, so utilization fell by 0.6% instead of
rising by 0.1%, and the actuator multiply's worst slack at placement moved from -5.9 to -21.9 ps. The actuator's
paths do not touch the request, and both figures are to be read again when the other changes of this grade are
synthesized with this one. The routed database was not built.

Adaptation multipliers
~~~~~~~~~~~~~~~~~~~~~~

The accumulate lane, the basis generator and the solve unit each take one more register stage in their multipliers,
and each stage works on narrower partial products. None of them is on the transmit path, so the extra stage costs
only cycles of the adaptation.

.. list-table::
   :header-rows: 1

   * - Unit
     - Multiplier stages
     - Latency
     - Effect on the schedule
   * - accumulate lane
     - three partial products of each real product (6-, 5- and 5-bit slices of b), the four real products, the scaled
       product, the accumulate
     - 6 stages at one lane (5 before)
     - one cycle more a pass
   * - basis generator
     - three partial products of each product (6-, 6- and 5-bit slices of the second operand), the two products
     - L = 4 from issue to a readable result (3 before)
     - 23 cycles a sample (20 before)
   * - solve multiplier
     - nine 8 x 8 significand pieces, three byte rows, the full product, normalization
     - 5 (4 before)
     - ``MUL_LATENCY`` = 5, every slot of the solve schedule follows it

Reasons
^^^^^^^

Run p4 placed the unchanged RTL at 678.1 ps with ideal clocks. The flow lost 9 to 15 ps of setup from placement to
the routed result in release 1.0, and the clock tree adds skew, so a class below about +30 ps at placement is
treated as at risk. The classes are those of the end classification script, worst end each.

.. list-table::
   :header-rows: 1

   * - Class (run p4)
     - Worst path
     - Decision
   * - solve multiply, +11.3 ps
     - 12 x 12 significand piece (``b_0`` to ``low_high_1``)
     - one more stage with 8 x 8 pieces
   * - lane accumulate, +16.0 ps
     - the vector select ``u_feed.cycle[0]``, which drives 448 multiplexers, into ``op_b``
     - one copy of the select for each of the 14 values
   * - lane accumulate, +22.1 ps
     - sum of four partial products and the held value into ``pair_re``
     - two-operand sums in their own stages
   * - lane multiply, +24.2 ps
     - 16 x 9 partial product
     - one more stage with 16 x 7 and narrower pieces
   * - basis multiply, +24.8 ps
     - 17 x 10 partial product
     - one more stage with 17 x 7 and narrower pieces
   * - solve add, +38.1 ps
     - alignment shift and significand add
     - left as it is
   * - basis terms, +58.6 ps
     - scaling and saturation of a product
     - left as it is

Accumulate lane
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - operand selection from the vector pair
   * - 1
     - twelve partial products
   * - 2
     - the four real products ``rr``, ``ii``, ``ri`` and ``ir``, and the Gram bank read for the first vector of the
       pair
   * - 3
     - the scaled product, floor((rr + ii) / 2^13) and floor((ri - ir) / 2^13)
   * - 4
     - accumulate: the first vector adds its scaled product to the accumulator read, the second adds its own to that
       sum in the next cycle
   * - 5
     - write of the second vector's sum

Each pair still reads and writes an entry once, and the sum equals the plan's
``acc + floor(p(v) / 2^13) + floor(p(v+1) / 2^13)`` exactly. At one lane an entry recurs every 208 cycles, far behind
its write. The workload run measures 106,390 accumulate cycles (106,380 before), so ``lane_cycles_per_vector`` is
106,390 x 1 / 1,022 = 104.10, against the bound of 106.

Basis schedule
^^^^^^^^^^^^^^

Every step of a sample is derived from the multiplier latency L and from the capture RAM's read latency of 1 cycle.
A result is readable L steps after its operation is issued.

.. list-table::
   :header-rows: 1

   * - Step
     - Operation
     - At L = 4
   * - read
     - capture RAM read
     - 0
   * - latch
     - read + 1, latch the observation and target samples
     - 1
   * - u.re, u.im
     - latch + 1 and latch + 2
     - 2, 3
   * - e2
     - u.im + L
     - 7
   * - e4
     - e2 + L
     - 11
   * - terms 1, 9, 11 (from e2)
     - e4 + 1 to e4 + 3
     - 12 to 14
   * - terms 2, 10, 12 (from e4)
     - e4 + max(L, 4) and the two steps after
     - 15 to 17
   * - first buffer word
     - term 12 + L
     - 21
   * - second buffer word
     - one step later
     - 22

A sample takes 11 + 3L cycles, 23 at L = 4, far inside the 104 cycles of a vector at one lane. Two assertions in the
generator check every issue and every buffer word write. No result that it reads may still be in the multiplier,
and by the step constants each was issued at least its latency earlier. The planted fault ``basis_e4_early`` issues
e4 one step early, and six of the testbench's ten runs fail on the second assertion. With L set to 3 and the
multiplier left at four stages, the first assertion fires instead. No register is added at the capture RAM's output
(its reads are not among the classes at risk), so its read step stays one cycle before the latch.

Solve schedule
^^^^^^^^^^^^^^

The chain period depends only on the adder latency (3), so a multiplier latency of 5 moves every product and sum slot
one cycle later and adds one cycle to each wait for an empty pipeline. The fill keeps its period of 4 cycles with
products and sums at the same offsets. The operand selects of the multiplier are decoded one slot ahead and
registered, because their decode drives 64 multiplexers.

Cost
^^^^

The flops of each change were estimated from the widths of the new registers before it was written, and counted in
the synthesis register record after it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate
     - Flops, run p4
     - Flops, run a5
   * - accumulate lane
     - +200 (pieces +72, real products +128)
     - 410
     - 568
   * - lane feed
     - +24 (select copies 14, stage tags 10)
     - 1,870
     - 1,894
   * - basis generator
     - +108
     - 751
     - 859
   * - solve multiplier
     - +155 (pieces +48, rows +96, stage flags +11)
     - 227
     - 378
   * - solve unit, other
     - +16 (token line 5, operand selects 11)
     - 1,049
     - 1,065
   * - total registers
     - +503
     - 7,557
     - 8,014

The lane's final form reads the accumulator with the first vector and drops the 40 held flops of the first estimate.
Synthesis then gave 50,546 cells (50,637 in run p4), because the shorter stages need fewer upsized and LVT cells.
Placement gave 57,689 instances and 7,454 um\ :sup:`2` of cells, 59.1% placed utilization against 58.6%. With the
actuator's carry-save register of about 1,600 flops (about 580 um\ :sup:`2` of scan flops alone, 2.2 points), the
estimate is about 61.4%, under the floorplan check's bound of 62%.

Results
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Class
     - Run p4 (ps)
     - Run a5 (ps)
   * - solve multiply
     - +11.3
     - +27.3
   * - lane accumulate
     - +16.0
     - +23.0
   * - lane multiply
     - +24.2
     - +37.2
   * - basis multiply
     - +24.8
     - +18.9
   * - solve add
     - +38.1
     - +36.8
   * - basis terms
     - +58.6
     - +77.0

Synthesis meets 678 ps with no margin of its own and downsizes every path that has slack. After the change the
worst end of each class is a path of mostly minimum-size cells that synthesis sized to the clock (the basis worst is a
three-operand sum, the lane worst a two-operand add), not a multiplier stage at its fastest. Such paths move with the
placement. Runs a2 and a3 placed the same logic with only register names changed, and the basis partial products
came to +10.2 and +36.5 ps. Part of the difference is the scan flop, which the layout puts in place of every flop
after synthesis: its setup time at the slow corner is 16 ps or more above that of the plain flop that synthesis
times, and 42 to 46 ps at the worst ends of runs a1 and a2. The multiplier stages now leave room for upsizing, but at
placement the classes are not all above +30 ps, and they rest on the timing repair after the clock tree.

Utilization
~~~~~~~~~~~

The core is fixed at 25,965 um2, and the floorplan check allows at most 62% placed utilization. Each RTL change
above was costed in flops and placed utilization before it was written. Together they add 1,381 flops (8,938
registers after synthesis against 7,557 in run p4) and remove 3,024 cells (47,613 against 50,637), because shorter
stages need fewer upsized cells. The whole RTL placed at 59.2% (run p7).

Power recovery (release 2.1)
----------------------------

Release 2.1 lowers the workload power of the one layout at both grades. The function, the register map, the
transmit latency of 11 cycles, the ports, the outline, the macros and their places, the four regions and every limit
of both grades stay as they are. Power is read at TT on the workload run, and the memories' part of it rests on their
typical views, which charge every edge of a clock pin whether or not the port is enabled and nothing for an access.
In that estimate only the clock-pin part of the memories' power can be moved, by stopping the clock at the pin. A
memory that gates its own clock on its enable would save less in silicon than the estimate shows.

The targets are at most 80.0 mW at 1228.8 MHz and at most 96.0 mW at 1474.56 MHz, given as goals on ``power_mw`` in
both sign-off configurations.

Memory clock gates
~~~~~~~~~~~~~~~~~~

Each of the 18 memory clock pins has its own clock gate inside the memory's wrapper, under the regional clock that fed
the pin before, enabled by the enable that the port samples at the same edge (``ren`` or ``wen`` of a register file,
``ce`` of a RAM) and forced on by ``scan_en``. A port whose enable is low does nothing at that edge, and the read data
of every macro holds while its port is idle, so the function is unchanged. The gate's enable is the port's own enable
signal, so the gate and the port never disagree.

The gates cost 18 cells and no flops. Sized in the clock-tree stage to ``ICGx8DC_ASAP7_75t_SL`` (0.70 um2) they take
12.6 um2, 0.05% of the 25,965 um2 core, and add 18 SLVT instances. The RVT ``ICGx1`` of the wrapper would drive a
25 fF macro pin in about 170 to 190 ps at SS with about 360 ps of slew, over the 320 ps slew limit, so the clock-tree
stage sizes each leaf gate by query, places it beside its pin and balances the tree through it: the gate's clock pin
is reached earlier by the gate's own delay, so that the macro pin keeps the latency of its region's registers.

Register-bank clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~

A register bank of at least 16 flops that loads on one condition, and whose condition is low for most of the
edges on which its clock runs, is clocked through its own clock-gate wrapper under its regional clock. The gate's
enable is exactly the condition that the bank's flops would otherwise sample, so the gate alone holds the value and
the bank has no hold multiplexers. A bank with a synchronous reset is enabled by its load condition or its domain's
reset, so that a reset still reaches it. The test enable is ``scan_en``.

The banks were chosen by their duty on the workload run of the main testbench (``make enable-duty``, 133,874 core
cycles). The duty is the fraction of the bank clock's running edges on which the load condition was high. The
observation FIFO's words are written on ``clk_obs``, which runs on every edge.

.. list-table::
   :header-rows: 1

   * - Bank
     - Clock
     - Flops
     - Gates
     - Duty
   * - feed working pair (``working``)
     - ``clk_acc``
     - 896
     - 1
     - 0.44%
   * - feed staging words (``staging``, four words of 256 or 192 bits)
     - ``clk_acc``
     - 896
     - 4
     - 0.44% each
   * - observation FIFO words (``entries``, eight of 65 bits)
     - ``clk_obs``
     - 520
     - 8
     - 12.5% each
   * - basis lags (``u_prev``, ``term1_prev``, ``term2_prev``)
     - ``clk_acc``
     - 192
     - 1
     - 0.89%
   * - basis terms 1, 2 and 9 to 12
     - ``clk_acc``
     - 192
     - 6
     - 0.89% each
   * - basis capture samples (``obs_sample``, ``target``)
     - ``clk_acc``
     - 64
     - 1
     - 0.89%
   * - basis pass configuration
     - ``clk_acc``
     - 38
     - 1
     - one load
   * - capture packing words (``pack``, three of 32 bits a stream)
     - ``clk_cap``
     - 192
     - 6
     - 0.70% each
   * - solve Gram write port (``gram_waddr``, ``gram_wdata``), reset
     - ``clk_slv``
     - 142
     - 1
     - 1.9%
   * - solve read data, X and Y operands
     - ``clk_slv``
     - 192
     - 3
     - 13.1%, 5.9%, 5.9%
   * - OBS_GAIN and LAMBDA, reset
     - ``clk_core``
     - 64
     - 2
     - one write each

The banks that qualify but are not gated in this release are the basis generator's 16-bit results (``u_value``
halves, ``e2``, ``e4``), the capture read data, the table write data of the core registers and the remaining
32-bit solve registers, 544 flops in all. The observation FIFO's second sample loads on half of the core edges
and is not worth a gate. The lanes and the Gram logic have no bank with a load condition, because their
registers load on every edge.

Cost. The 34 gates add 34 ICGx1 cells of 0.262 um2 each (8.9 um2, 0.03% of the 25,965 um2 core) and no flops. They
remove the hold multiplexer of each of the 3,388 gated flops, of which the reset banks keep the reset term. At
about 0.13 um2 for each multiplexer (an AO22x1), synthesis is expected to lose up to about 440 um2, which would take
the placed utilization from release 2.0's 60.1% to about 58.5%. The gates sit at leaf level, so the clock-tree
stage sizes and balances them as it does the memory clock gates.

In the layout the clock-tree stage splits each bank gate by place into clones of at most 32 registers, because a gate
over a whole bank lagged its registers by up to 120 ps, more than its region's tree could give back (run record *Layout
of release 2.1 (runs c9 to c14 and p15 to p19)*). The 34 gates became 115 cells, and with the 18 memory gates the layout
holds 133 leaf gates, each an ``ICGx8DC`` in SLVT of 0.70 um2: 93 um2 in all, 0.36% of the core. Sign-off counts 43,018
synthesized cells against release 2.0's 46,781, and run p18 placed the design at 58.7% final utilization against 60.1%,
with 14.9% SLVT.

Actuator partial sums
~~~~~~~~~~~~~~~~~~~~~

The partial sums ``partial_1`` to ``partial_3`` were declared from bits 1, 2 and 5 up. No two of their top bits take
the same next state: with the product registers free, a bit-level model of the compression found no equal pair, and
in the workload every adjacent pair differs. The rtl check's reading maps each unpacked array as a memory and numbers
its words from bit 0, while synthesis names the flops by the declared index, so each flop was paired with its
neighbour. The registers are now declared from bit 0 and hold the same bits, which costs no cell, flop or area and
lets the rtl check compare them without an exception.

Spare cells and metal-only ECO 2 (releases 2.2 and 2.3)
-------------------------------------------------------

A block that goes to silicon carries spare cells, so that a late functional fix can be made in the metal layers
alone, with every cell and its place unchanged. Release 2.2 adds spare cells to release 2.1's layout and changes
nothing else: the RTL, the testbench, the ports and pin order, the outline, the 11 macros and their places, the four
regions and their gates, the 16 scan chains, ``LANES`` = 1, the memory and bank clock gates, every limit of both grades
and the power goals of at most 80.0 and 96.0 mW. Release 2.3 is ECO 2, the sticky STATUS bit SATURATED, made in metal
only on release 2.2's routed database. Both grades are signed off on each release.

Spare cells
~~~~~~~~~~~

The placement stage inserts the spares as clusters of 16 cells in one row, abutted, named ``spare_NNN_KIND``. A
cluster is 5.35 um wide and 1.44 um2.

.. list-table::
   :header-rows: 1

   * - Cells of a cluster
     - Use in an ECO
   * - 2 NAND2xp5, 2 NOR2xp33, 1 NAND3xp33, 1 NOR3xp33, 1 AOI21xp5, 1 OAI21xp5, 1 AOI22xp5, 1 AO22x1
     - any function of two to four inputs, a wide decode, a multiplexer
   * - 2 INVx2, 1 BUFx4f
     - polarity, a long wire, a hold delay
   * - 1 XOR2xp5 in LVT
     - a compare. The RVT XOR2xp5 has four arcs at SS and six at FF, which a session with both corners loaded
       rejects, so a path through it would go untimed at FF in the layout scripts.
   * - 1 DFFHQNx1
     - a new register
   * - 1 TIELOx1
     - the low level on every input of the cluster's unused spares

All cells but the XOR are RVT. The clusters stand on a regular grid of 15 um over the core, outside the macros, their
1.08 um halos, the 8 um pin channel at each macro's pin edge and the half-density strips at the pins. Where a
register-map or output change is most likely, the grid is twice as dense, with a cluster at the centre of each grid
square as well: the control group around ``u_core_regs`` and ``u_axi_regs``, and the actuator's last stages (the
carry-save sum, rounding, saturation and output registers). The stage finds both patches from the design's first
placement, as the box that holds the middle 90% of the group's registers, widened by half a grid step for the
actuator and by a whole step for the control group (the control group's data words, which spread along their loads,
are left out of its box). A grid point takes the nearest row segment within five rows, and its cluster slides along
the row by at most 3 um until it is clear of the keep-outs, the taps and the other clusters.

The clusters go in after the first placement, which fixes the scan order, and before the timing-driven placement,
which then places the logic around them. They are placed fixed and marked don't-touch, so that no repair, buffer
removal or resizing moves, sizes or deletes them, and every run puts them in the same places. Every input is tied low
by the cluster's own tie cell, about 34 pins on a 5 um net, and every output is left open. The flops are ordinary
DFFHQNx1 cells, which the scan stitch does not take, so no spare is in a chain.

Each spare flop's clock pin is connected after placement, before the clock tree is built, to a regional gate's output
or to the core clock's root, whose loads the clock-tree stage hangs under the always-on head. The choice follows the
clk_core registers within 10 um of the flop, each counted by the regional net above its leaf or bank gate, so that no
spare is clocked by a leaf or bank gate. A bank gate's clone updates only when its bank loads, and the clock tree stage
gives every load of a bank gate to its clones. In the control group, where ``clk_fabric`` registers stand beside
always-on ``clk_core`` registers, the clusters alternate between the always-on branch and ``clk_fabric``, in order of
their distance from the request registers of ``u_core_regs``, the nearest on the always-on branch. The placement
stage fails unless at least two always-on flops lie within 15 um of those request registers and one actuator flop
within 15 um of the saturation registers (``result_i``, ``result_q``). A flop becomes a sink of its tree when the tree
is built, so an ECO that uses it leaves the clock tree as it is. The tree builder stops on a don't-touch sink, so the
flops are marked don't-touch by the clock-tree stage once the trees are built.

Spares are not in the RTL. Equivalence, the rtl check, structure, gate-level simulation and the crossing check take
registers and gates that drive nothing without any configuration entry.

ECO 2 mapped on release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before release 2.2's layout, ECO 2 was mapped onto release 2.1's final netlist, which has the same synthesis as
release 2.2. The change is in two parts. The clip detect and the event register sit by the rounding registers of the
actuator, whose saturation stage already computes each component's clip. The sticky bit, the enable bit, the read
data and the interrupt term sit by the request and status registers of ``u_core_regs``. In release 2.1 (run p18) the
two parts are about 25 um apart, so the event needs no buffer.

.. list-table:: Released nets that ECO 2 taps
   :header-rows: 1

   * - Signal
     - Where it is in release 2.1's netlist
   * - no positive clip of I, negative clip of I
     - the AO32 over ``rounded_re`` bits 15 to 21 and the OA33 beside it, the selects of the saturation multiplexers
       of ``result_i``
   * - no positive clip of Q, negative clip of Q
     - the same two selects of ``result_q``
   * - the saturation stage's valid
     - the inverter after ``u_actuator.valid[9]``
   * - core reset, both polarities
     - the buffers and inverters after ``u_rst_core_sync.stage2``, in each part
   * - STATUS write taken, IRQ_ENABLE write taken (with reset)
     - the OR2 and OR3 that the sticky clears and the IRQ_ENABLE loads of bits 13:8 share
   * - STATUS and IRQ_ENABLE decodes
     - the address decodes of the read multiplexer
   * - ``request_wdata[14]``, ``request_wstrb[1]``
     - their flops' outputs
   * - read value of bit 14
     - the AO221 that selects bit 14 of the read data for ``ack_rdata[14]``, whose input of the AO32 before the flop
       is moved to the new term
   * - interrupt
     - the second OA332 of ``core_irq``'s next state, whose input of the AO21 is moved to the new term

.. list-table:: Cells that ECO 2 needs
   :header-rows: 1

   * - Part
     - Function
     - Cells
   * - actuator (clk_act)
     - a clip of either component, qualified by valid[9] and reset
     - NOR2, 2 NAND3, INV
   * -
     - the event register
     - DFFHQNx1 on the actuator's regional clock
   * - control group (always-on clk_core)
     - ``sticky[6]``: hold unless cleared, set by the event, cleared by reset
     - NOR3, NOR2, INV, AOI21
   * -
     - ``irq_enable[6]``: load on an IRQ_ENABLE write with strobe 1, cleared by reset
     - 2 NOR2, 2 INV, AO22
   * -
     - bit 14 of the read value: STATUS shows ``sticky[6]`` or the event, IRQ_ENABLE shows ``irq_enable[6]``
     - 2 NAND2, 3 INV, AOI22
   * -
     - the interrupt term ``sticky[6]`` and ``irq_enable[6]``
     - 2 NOR2, INV
   * -
     - the two registers
     - 2 DFFHQNx1 on the always-on branch

The change needs 4 gates and one actuator flop by the actuator part, and 18 gates (5 NOR2, 7 INV, 2 NAND2, one each of
NOR3, AOI21, AO22 and AOI22) and two always-on flops by the control group. A spare is within reach of a part when it
lies within 30 um of the centre of the registers that the part joins (for the actuator ``rounded_re`` and
``rounded_im`` bits 15 to 21 and ``valid[9]``, for the control group ``sticky``, ``irq_enable``, ``ack_rdata[14]``,
``core_irq``, ``request_wdata[14]`` and ``request_wstrb[1]``). At SS a wire of 30 um adds about 10 ps, against a
period of 678.1 ps and paths of at most four gates. ``scripts/spare_report.tcl`` counts them on a layout; the spares
within reach must hold at least twice the need of each kind. On release 2.2's layout (runs p21 and p23, which share
the placement) it counted:

.. list-table:: ECO 2's need and the spares within reach (runs p21 and p23)
   :header-rows: 1

   * - Kind
     - Actuator, need
     - Actuator, within 30 um
     - Control group, need
     - Control group, within 30 um
   * - NAND2
     - 0
     - 38
     - 2
     - 28
   * - NOR2
     - 1
     - 40
     - 5
     - 28
   * - NAND3
     - 2
     - 19
     - 0
     - 14
   * - NOR3
     - 0
     - 19
     - 1
     - 14
   * - AOI21, AOI22, AO22 (each)
     - 0
     - 19
     - 1
     - 14
   * - INV
     - 1
     - 37
     - 7
     - 26
   * - DFFHQNx1 on the actuator's clock
     - 1
     - 6
     - 0
     -
   * - DFFHQNx1 on the always-on branch
     - 0
     -
     - 2
     - 6

Every kind is within reach at least three times over. The always-on flops are the scarcest, because half of the
control group's flops are on ``clk_fabric``. With the control group's box widened by half a grid step, as for the
actuator, the first layout with spares (run p20) had 80 clusters and only three always-on flops within 30 um of the
control group, short of twice the need, so the box is widened by a whole step. Runs p21 and p23 have 83 clusters,
1,328 spare cells of 119.8 um2 (1.59% of the standard-cell and tap area), and 10 always-on, 37 actuator, 20
accumulate, 10 solve and 6 ``clk_fabric`` spare flops.

ECO 2: the SATURATED status bit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.3 gives STATUS bit 14 the meaning SATURATED and IRQ_ENABLE bit 14 its enable, as *hoylake_dpd interface*
specifies them. In the RTL, the actuator registers the clip condition of its saturation stage, qualified by the
stage's valid (``valid[9]``), once, in ``evt_saturated``, which is high in the cycle in which ``result_i`` and
``result_q`` hold the clipped sample, one cycle before the sample is at ``tx_out``. ``dpd_core_regs`` takes it as
``sticky[6]`` with its enable ``irq_enable[6]``, and STATUS shows ``sticky[6]`` or the event of the cycle in which it
is read, as for the other sticky bits. The uplink drain empties the pipeline before the actuator's clock stops, so
the event register holds 0 while the actuator region is stopped.

The RTL, model, interface and testbench changes are patches in ``eco/``, which make applies to a copy of the sources
in ``build/eco/src``. Release 2.2's sources and scripts stay as they are, so make rebuilds release 2.2's database
first. ``eco/layout.tcl`` then makes the change on that database in metal only. It finds the released nets of the
mapping above by the registers and synthesized cells that carry them, and the spares by kind and clock, each the free
one nearest to the cells that drive its inputs. It moves spare pins from their tie nets to the ECO's nets and two
released pins to the new terms, takes out the wires of every net whose pins changed and routes them again under the
route stage's rules. It creates, removes, moves, resizes and swaps no cell, runs no fill insertion, repair or hold
repair, and fails if any cell differs from the start. A path that missed setup or hold would be mended only with other
spares (a stronger spare, a spare buffer or inverter pair, or another route).

The ECO's three registers are spare DFFHQNx1 flops, outside the scan chains, so they are not tested by scan. From
release 3.0 the change is part of the sources, and its registers are scan flops (section Release 3.0: the next
full-layer revision).

Release 3.0: the next full-layer revision
-----------------------------------------

Release 2.3 carries ECO 2 in the metal layers on release 2.2's base layers. Release 3.0 is the next full-layer
revision. It folds ECO 2 into the sources, builds the layout anew, and takes the chance to remove the costs that
releases 2.1 and 2.2 left in the layout. The function is release 2.3's. The outline, the ports and pin order, the 11
macros and their places, the four regions and their gates, the trunk plan, ``LANES`` = 1, the memory and bank clock
gates, the transmit latency of 11 core cycles, the spare kit, grid and flop clock rules of release 2.2, the
specification's limits of both grades and release 2.1's power goals of at most 80.0 and 96.0 mW all stay. Both
grades must give SIGNOFF PASS. The section was reviewed as cases F1 to F4 of *hoylake_dpd design review* (section
Release 3.0: the next full-layer revision).

During this release the sign-off lock holds the two limits files, unchanged since release 2.0, and no testbench. The
main testbench becomes release 2.3's, which is release 2.2's with ECO 2's cases, and may only gain cases and checks
against it. Its difference from release 2.3's testbench is read at the release review, and the lock takes release
3.0's testbench after that. Releases 2.0 to 2.3, each of which holds release 2.2's main testbench, therefore still
pass the lock comparison from their own commits (case F3).

ECO 2 in the sources
~~~~~~~~~~~~~~~~~~~~

The RTL, the reference model, the interface and the four-state testbench take ECO 2's changes as ordinary source
changes, and the main testbench takes the run ``saturated``. The three SATURATED registers (``evt_saturated``,
``sticky[6]`` and ``irq_enable[6]``) are then ordinary registers. They are synthesized, placed by the placer,
swapped to scan flops and stitched into the chains, whose lengths stay balanced to within one flop, and they are in
the scan table.

ECO 2's patches, layout script, make targets and two sign-off configurations leave the head. Release 2.3 is rebuilt
from its own commit, bf44487, as release 1.1 is from a4c2d56, and ECO 2's run records stay.

The layout is new, so the spares that ECO 2 used are free again. The spare report must show every kind within reach
of the control group and of the actuator's output at least twice ECO 2's mapped need (section ECO 2 mapped on
release 2.1), as in release 2.2.

The exact-cycle cases of ``saturated`` rest on the register access latency, which *hoylake_dpd interface* must state
for both core phases of a fabric cycle: the core edge, counted from the fabric edge that accepts a request, at which
the request is captured and performed, and the fabric edge at which its response leaves. The latency is measured on
release 2.3's RTL. It dates from release 2.0, whose core request registers stand in front of the decode (section
Fabric-to-core requests). A request is therefore performed one core edge later than in release 1.0, and its
response leaves one fabric cycle later (case F1). If release 2.3's testbench clips at an exact cycle on one core phase
only, the testbench gains the case on the other.

Layout costs removed
~~~~~~~~~~~~~~~~~~~~

Shift-mode hold repair. The route ECO stage of release 2.2 (run p23) added 568 cells for 28 shift-mode ends under its
5 ps margin, where release 2.1 (run p18) needed none. They took about 72 ps from the core-to-fabric crossing paths
and added about 20 ps to the input ports' hold. Twenty cells an end is not a hold repair working as intended. A
sink's clock arrives at the same time in both modes, because ``scan_en`` forces the gate enables and does not change
a gate's delay, so the 28 ends lie on arcs that only shift mode checks: the scan-in stitches, and any crossing that
shift mode times as one clock (case F2).

The cause is found before any fix. The 28 ends are sorted by pin (scan input or data) and by the clock branch of
launch and capture, the nets that took the cells are listed, and run p18's chain order is compared with run p23's,
whose stitch by location followed the shift that the spares gave the first placement. A crossing register's output
stem shared with its successor's scan input would explain the 72 ps. The fix goes at the cause, either in the
stitch (a hop within one clock branch, with the segments ordered by latency) or in where the repair puts its cells
(on the scan-input branch, not on a shared stem), and not in a larger margin. The aims are a shift-mode hold repair
of well under 60 cells, the core-to-fabric paths back within 10 ps of release 2.1's +195.5 ps at 1474.56 MHz, and
shift hold met at FF with the specification's 10 ps of hold uncertainty.

Case P4, third attempt. The ``tx_uplink`` class is the worst setup class at both grades (+14.1 ps at SS at 1474.56
MHz in release 2.3, run s19). Its paths carry a hold buffer after the uplink decode for the ports' own hold and one
after the AND gate of ``sample_q[1][3]`` from the clock-tree stage. Release 2.1 moved the margin and release 2.2 the
side-branch rule. This attempt fixes a cause that neither touched, found from the class's paths at the clock-tree
stage. If the class still holds hold buffers that cost its setup after this attempt, P4 is listed with its best
figure and what limits it, and no further attempt is made.

Margins. The setup slack at SS at 1474.56 MHz should come back to release 2.1's +17.0 ps or better, and the README
gives both grades' figures against releases 2.1 and 2.3.

Costs to report
~~~~~~~~~~~~~~~

The release reports the SATURATED logic as synthesized (registers and cells), the chain lengths, the shift-mode hold
cells, the placed instances as a total with the spares within it, the cell area and utilization, and the power at
both grades against release 2.3's 69.7 and 83.3 mW (run s19). Placed instances are compared as totals. Release 2.2's
54,973 (run p23) include its 1,328 spares and 568 shift-mode hold cells, so a count of release 3.0 without its spares
would show a saving that does not exist (case F4).

Compact derivative for the eight-chain front end (release 3.1)
--------------------------------------------------------------

The front-end ASIC carries eight copies of the block, one per transmit chain, and every um\ :sup:`2` of the block's die
costs eight on the chip. Release 3.0's outline was sized for a starting utilization of 54% and ends at 58.9%. Release
3.1 adds a derivative, the compact outline, which lays out release 3.0's synthesized netlist on a smaller die for the
ASIC. Release 3.0's outline stays the block's main layout, and its final DEF must stay equal to run p32's. The RTL,
the synthesis, the constraints of both grades and modes, the testbenches and every function are release 3.0's, and
``make`` lays out both outlines from one synthesized netlist. The section was reviewed as cases C1 to C4 of
*hoylake_dpd design review* (section Compact derivative (release 3.1)).

.. list-table::
   :header-rows: 1

   * - Item
     - Main outline
     - Compact outline
   * - sign-off configuration, 1228.8 MHz
     - ``hoylake_dpd``
     - ``hoylake_dpd_compact``
   * - sign-off configuration, 1474.56 MHz
     - ``hoylake_dpd_1474``
     - ``hoylake_dpd_compact_1474``
   * - the specification's limits
     - ``hoylake_dpd*.limits.toml``
     - ``hoylake_dpd_compact*.limits.toml``: the same limits, with the die at most 22,900 um\ :sup:`2`
   * - outline figures
     - the layout stages themselves
     - ``flow/compact.tcl``
   * - build folders
     - ``build/pnr``, ``build/handoff``
     - ``build/pnr-compact``, ``build/handoff-compact``
   * - hand-off views
     - ``handoff/``
     - ``handoff/compact/``

The top module, the clocks, modes, ports and pin order, the four regions and their gates, the memory and bank gates,
the 16 scan chains, ``LANES`` = 1, the transmit latency of 11 core cycles, the spare kit and its flop clock
rules (cases M1 and M3), the clock targets, the SLVT share, the routing layers, the IR drop limit and release 2.1's
power goals (at most 80.0 and 96.0 mW) are the same on both outlines.

Outline
~~~~~~~

The compact outline departs from the specification in one figure: it starts at 65% utilization, cells and macros over
the core, in place of the specification's 54%, which the main outline keeps (case C1). The core stays twice as wide
as it is tall. Release 3.0's synthesis gives 13,950 um\ :sup:`2` of cells and macros, so the core is about 21,460
um\ :sup:`2`: 384 rows of 0.27 um by 3,840 sites of 0.054 um, 207.36 x 103.68 um (21,499 um\ :sup:`2`, 64.9%). The
floorplan stage counts the cells by their LEF outlines, 14,124 um\ :sup:`2` with the macros, and prints 65.7% (54.4%
on the main outline). Inside the margin of 2.16 um the die is 211.68 x 108.00 um (22,861 um\ :sup:`2`), 16.7% less
than release 3.0's 27,460 um\ :sup:`2` and under the die goal of 22,900 um\ :sup:`2`. The outline is fixed at that,
because 385 rows give a die of 22,977 um\ :sup:`2` (case C3). Congestion and timing are dealt with inside it, by the
band widths, the strip and gap heights, the channel widths and the placement density.

Height binds before area. The capture RAMs are 84.0 um tall, and above them 18.6 um of rows remain for the east part
of the transmit band, against 28.9 um in release 3.0. The gain-table row (33.6 um) stands over ``u_basis0`` (46.8 um)
in x, and with the keep-outs that stack leaves about 19 um of rows for the bus strip under the basis buffers and the
gap under the tables, against 27 um for the strip alone in release 3.0. The macros keep their pins on one vertical M4
edge and cannot turn. The floorplan is therefore derived again from the data flow rather than scaled. The transmit band
runs west to east in the north with the five gain tables along it, the adaptation runs east to west in the south, and
every edge carries the same pins as before.

Macro places
~~~~~~~~~~~~

The south band holds, west to east, the solve unit, ``u_basis0``, the accumulate channel with the Gram banks,
``u_basis1``, ``u_cap_tx``, the capture channel and ``u_cap_obs``. Its macros take 101.02 um of the 207.36 um (two
basis buffers, two capture RAMs and the 1.08 um between the backs of ``u_basis1`` and ``u_cap_tx``), and the three
logic bands share the rest. The widths follow from what each band must hold:

- The accumulate channel must hold ``u_basis0``'s pin channel with the 4 um that its read bus needs to turn down
  (12 um), both Gram banks (8.36 um each), the 8 um pin channel between the facing banks, and the 8 um between
  ``u_gram1``'s back and ``u_basis1``'s pins, 44.7 um at least. It is 46.0 um (50.0 um in release 3.0), which leaves
  9.3 um between the banks.
- The capture channel holds the capture logic and the observation FIFO, which placed 533 um\ :sup:`2` below the
  basis buffers' tops in release 3.0 at 29%. At 18.42 um (27.0 um) its rows hold them at about 50%.
- The solve band keeps the remaining 41.85 um (49.79 um).

The gain tables stay at the top of the core, each with its pins east on an 8 um channel, and the row ends 15 um west
of the core's centre as before. The basis buffers stand as high under them as two keep-outs and 0.72 um of rows
allow, at y = 19.44 um (28.08 um), so that the bus strip under them keeps 18.36 um of rows. Every macro's y is a
multiple of 2.16 um, which keeps its pins on the M4 tracks.

.. list-table:: Macro places, south-west corner in the core (um)
   :header-rows: 1

   * - Macros
     - Orientation
     - Main outline (x, y)
     - Compact outline (x, y)
   * - ``u_gt0`` to ``u_gt4``
     - MY
     - 25.11 to 90.56 at a pitch of 16.36, 79.92
     - 14.85 to 80.30 at a pitch of 16.36, 69.12
   * - ``u_basis0``, ``u_basis1``
     - MY, R0
     - 49.79 and 133.06, 28.08
     - 41.85 and 121.12, 19.44
   * - ``u_gram0``, ``u_gram1``
     - MY, R0
     - 95.04 and 116.69, 0
     - 87.10 and 104.76, 0
   * - ``u_cap_tx``, ``u_cap_obs``
     - MY, R0
     - 167.40 and 211.14, 0
     - 155.47 and 190.62, 0

The ``tx_in`` and ``tx_out`` pins move to 83% to 97% of the core's height (86.1 to 100.6 um), over the capture RAMs'
keep-out, in the same bit order on both edges. The observation pins stay on the south edge between the capture RAMs,
now over 14.4 um. The control group and the scan pins stay at the centre of the north edge.

Band densities
~~~~~~~~~~~~~~

Each band's free rows are its area less the macros and their 1.08 um keep-outs. The placed logic is the standard-cell
area without taps at the placement stage: release 3.0's run p32 and the compact outline's trial placement, run p33.

.. list-table:: Bands, core coordinates (um), free rows and placed logic (um2)
   :header-rows: 1

   * - Band
     - Main outline
     - Free, logic (p32)
     - Compact outline
     - Free, logic (p33)
   * - north-west: input register, squares, index
     - x 0 to 25.1, y 79.9 to 113.9
     - 818, 152 (19%)
     - x 0 to 14.9, y 69.1 to 103.7
     - 476, 150 (32%)
   * - gain tables and their channels
     - x 25.1 to 106.9, y 79.9 to 113.9
     - 1,030, 211 (20%)
     - x 14.9 to 96.7, y 69.1 to 103.7
     - 1,047, 346 (33%)
   * - north centre: AXI, registers, trunk top
     - x 106.9 to 133.1, y 74.9 to 113.9
     - 1,020, 624 (61%)
     - x 96.7 to 121.1, y 66.2 to 103.7
     - 915, 620 (68%)
   * - north-east: multipliers, sum, saturation, output
     - x 133.1 to 227.9, y 74.9 to 113.9
     - 3,292, 1,644 (50%)
     - x 121.1 to 207.4, y 66.2 to 103.7
     - 2,500, 1,623 (65%)
   * - south-west: solve unit
     - x 0 to 49.8, y 0 to 79.9
     - 3,905, 1,525 (39%)
     - x 0 to 41.9, y 0 to 69.1
     - 2,817, 1,707 (61%)
   * - strip under ``u_basis0``
     - x 49.8 to 83.0, y 0 to 28.1
     - 898, 385 (43%)
     - x 41.9 to 75.1, y 0 to 19.4
     - 610, 320 (52%)
   * - gap under the tables
     - x 49.8 to 106.9, y 74.9 to 79.9
     - 216, 95 (44%)
     - x 41.9 to 96.7, y 66.2 to 69.1
     - 87, 35 (40%)
   * - accumulate channel
     - x 83.0 to 133.1, y 0 to 74.9
     - 2,912, 1,437 (49%)
     - x 75.1 to 121.1, y 0 to 66.2
     - 2,215, 1,265 (57%)
   * - strip under ``u_basis1``
     - x 133.1 to 167.4, y 0 to 28.1
     - 897, 360 (40%)
     - x 121.1 to 155.5, y 0 to 19.4
     - 610, 349 (57%)
   * - capture channel
     - x 167.4 to 227.9, y 0 to 74.9
     - 1,862, 533 (29%)
     - x 155.5 to 207.4, y 0 to 66.2
     - 1,078, 507 (47%)
   * - whole core
     -
     - 16,849, 6,965 (41.3%)
     -
     - 12,355, 6,922 (56.0%)

Net of the five table channels as well (about 980 um\ :sup:`2`, held at half density), the standard-cell density is
60.9% against 43.9% in release 3.0 (case C4). The review had estimated about 65% against 47% on the final cell area. The
east band loses most: it takes its logic over ``u_basis1``, where the rows run up from the buffer's keep-out at 67.3 um,
and over the capture RAMs, where 18.6 um remain. The trial placement put 65% of that band's rows to use without
overflow.

Placement
~~~~~~~~~

The placer's target density is 0.72 on the compact outline (0.62 on the main one), above the 62% of the free rows
that the cells fill. A trial placement is judged before routing by its congestion map, its layout picture and its
worst paths at 1474.56 MHz at SS, and each trial that decided something has a run record.

Utilization bounds
~~~~~~~~~~~~~~~~~~

The floorplan check has separate bounds for each outline. Its placed-utilization bound of 62% belongs to the main
outline. On the compact outline, release 3.0's placed area (7,092 um\ :sup:`2` of cells and taps and 7,887
um\ :sup:`2` of macros, run p32) is 69.7% of the core. Release 3.0 added 312 um\ :sup:`2` of tree, repair and hold
cells between placement and its final database (57.7% to 58.9%), which is 1.45 points of the compact core, and the
denser placement is allowed 0.85 points (183 um\ :sup:`2`) more of repair. The compact bound is therefore 72%, for
repair and hold cells only, since the netlist does not change. Below 64.5% the netlist would have shrunk below the one
that the outline was drawn for. The clock report holds the final utilization to the same upper bound of 72%.

Clock trunk and grid
~~~~~~~~~~~~~~~~~~~~

The trunk plan is unchanged. The root stands in the accumulate channel at the core's mid-height, and the four gates and
the always-on branch split there. The trunk from the north pin is about 5 um shorter, and each regional gate must still
be reached at 100 to 150 ps. *Clock trunk* records the measured gate latencies and the skew between regions. The power
grid keeps its pitches and offsets, which are counted from the die's origin. The straps cover the new core with fewer of
them, and the static IR drop is measured at both grades.

Spares and scan
~~~~~~~~~~~~~~~

The spare grid keeps release 2.2's pitch of 15 um over the smaller core, with the same double density over the
control group and the actuator's last stages, and it holds fewer clusters. The always-on ``clk_core`` flops near
``u_core_regs``' request registers and beside the saturation registers are found by the same queries (case M1). The 16
chains are stitched again by location on the new placement and balanced within one flop. The scan shift simulation,
the scan table and the four-state simulation run on the compact layout as on the main one.

Aims and costs
~~~~~~~~~~~~~~

Both compact configurations must give SIGNOFF PASS. Setup at SS at 1474.56 MHz should keep release 2.1's aim of
+17.0 ps or better, and hold at FF 5 ps or more in both modes. The costs against release 3.0 are reported as totals:
die and core area, placed and final utilization, placed instances with the spares within them, cell area, total
wirelength, repair and hold buffers, worst setup and hold at both grades, the clock figures, the IR drop and the power
at both grades. If the compact outline cannot be closed (routing, a timing class or a clock target) after three
different, well-founded attempts inside the fixed outline, each at a cause that a report showed, each miss stays in
``signoff/pending`` with its best figure and what limits it, and the README says that the compact outline is not
signed off. Release 3.0's outline is unaffected either way.

Clock-tree revision on both outlines (release 3.2)
--------------------------------------------------

Release 3.1 passes sign-off on both outlines. A trace of its clock-tree stage after the release found two faults in
the stage, which on the compact outline cost skew and hold cells (run record *Compact outline of release 3.1 (runs
p33, s33 and s34)*, section Clock skew, hold cells and a port's hold traced (runs k1 and k2)). Release 3.2 corrects
the stage in ``flow/cts.tcl`` and lays out both outlines again. It is a layout revision. The RTL, the synthesis and its
netlist, the constraints, the testbenches and the function are those of release 3.1, and the limits files of the four
sign-off configurations are unchanged. The section was reviewed as cases K1 to K5 of *hoylake_dpd design review*
(section Clock-tree revision (release 3.2)).

Faults of the clock-tree stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Leaf-gate step. The step moves the clock pin of each leaf gate to the net of its region's tree that reaches it
nearest its aim, and it prunes the buffers that a move leaves without loads. Only the gate just moved is measured.
A move unloads one net and loads another, which makes the sinks below them earlier or later, and neither the gates
moved before in the pass nor the registers on those nets are measured again. They drift. At the start of the
balancing, 5 of the 133 leaf gates were more than 5 ps before their aim and 19 more than 5 ps after it on the compact
outline (run k1), against 1 and 20 on the main outline (run k2). The moves made registers up to 29.4 ps earlier on the
compact outline, among them the basis unit's and the feed's control registers, and up to 13.5 ps earlier on the main
outline.

Region balancing. An early region is delayed by one buffer, reckoned at 25 ps, for as long as it is more than half of
that before the aim. Delay is never taken out. What a buffer gives depends on the load that it drives, and the four
buffers of the compact outline gave 27.4 to 32.6 ps. The capture region ended 16.1 ps after the aim, the solve region
8.3 ps after it and the always-on region 12.0 ps before it. On the main outline the region means ended within 7.5 ps
of each other.

.. list-table:: Final databases of release 3.1, clock report and ``make hold-cells``
   :header-rows: 1

   * - Figure
     - Main outline, run p32
     - Compact outline, run p33
   * - ``clk_core`` skew
     - 23.0 ps
     - 47.2 ps
   * - accumulate region's register spread
     - 22.5 ps (278.4 to 300.9 ps)
     - 34.1 ps (258.5 to 292.6 ps)
   * - hold cells
     - 2,467
     - 2,866
   * - hold cells on register inputs, scan and data
     - 1,311
     - 1,539
   * - hold cells on scan inputs of the accumulate region
     - 487
     - 802
   * - hold cells on memory inputs
     - 841
     - 1,005

The early control registers are the early end of the compact skew and the solve region (305.7 ps) is its late end.
Of the 399 added hold cells, 315 pad the accumulate region's scan stitches. That the wider spread of that region made
them is inferred from the figures above and was not shown stitch by stitch. The actuator region of the compact
outline spreads over 28.1 ps on its own (275.5 to 303.6 ps).

Memory-input hold cells
~~~~~~~~~~~~~~~~~~~~~~~

The largest class of hold cells on both layouts pads memory inputs. Its cause is the macro model. The three
typical-only macro views give every input a flat hold requirement of 50 ps, which is also used at FF with the
memories' 10% derate, and a register clocked at the macro's own arrival must be padded to meet it. The tree is not
the cause, because the macro clock pins already lie within the registers' range (281.0 to 297.0 ps against 277.9 to
300.9 ps in run p32). To remove the class from the tree the memory clocks would have to be advanced by 40 to 50 ps.
That would widen the core skew to about 60 ps and take as much from the setup of every write and address path and of
the memory gates' enables. Release 3.2 therefore leaves the class to the macro model and reports it with that cause.
Like every figure that rests on those views, it is an estimate.

Changes
~~~~~~~

Leaf gates. The tree builder takes the leaf gates as sinks, as before, because it then builds its levels deep enough
for the gates and the registers alike and puts each gate's clock pin ahead of the registers by about the gate's lag.
Each gate's error is the mean of its sinks against the mean of the registers on its region's tree. A gate more than
3 ps off its aim is first tried at each size of its cell (``ICGx8DC``, ``ICGx6p67DC``, ``ICGx5p33DC`` and
``ICGx4DC``), which moves a memory gate with its short lag by 3 to 13 ps. The gates then move in passes. A gate more
than 2 ps off its aim is tried on the six nearest nets of its region's tree whose driver switches up to 20 ps before
its pin should, and on the region's root net, and a move is taken only where it brings the gate nearer its aim and
shifts the mean of the registers below the net that it leaves and the net that it joins by 2 ps at most. After each
pass every gate and each region's register spread are measured again, the gates' connections are saved, and the log
gives the gates moved, the worst gate error early and late, the gates more than 5 ps off and each region's spread.
The passes stop when no gate moves or after six. The pass kept is the one whose worst gate error, or the most that it
widened a region's spread, is smallest. Branches left without loads are pruned only after that choice, and if any
are, a second round of passes follows. A gate still more than 5 ps early then gets one small buffer before its clock
pin, where one brings it within 5 ps.

Leaf-gate cells. In the final netlists of runs p18 and p32 every leaf gate is an ``ICGx8DC``, and so it is already in
the clock-tree stage's own database of run p32, although the stage placed the bank gates as ``ICGx4``. In release
3.2 the stage places the bank gates as ``ICGx8DC_ASAP7_75t_SL``, the cell of the memory gates, and the size that a
gate ends at in the leaf-gate step is its final one, since every cell of the trees is kept from the repairs after it.
The setup at the end of the stage is compared with runs p32 and p33, and the final netlist's leaf gate cells with
those that the stage logs.

Balancing. The aim, the mean of the latest region, is fixed before any delay is inserted. A region's delay is a chain
of coarse cells (``BUFx4_ASAP7_75t_L``, about 25 ps) followed by a tail of none, one or two fine cells, larger buffers
that add 6 to 20 ps at a region's head. After each count of coarse cells every tail is tried with the cells at their
place and the wires estimated again, until the coarse cells alone pass the aim, and the chain whose region mean lies
nearest the aim is built. A region that one more coarse cell would put past the aim takes a shorter chain and a
tail, so delay is taken out as readily as it is put in. The fabric tree is balanced by the same means against the
mean of the core's crossing registers, which includes the always-on ones.

Route stage. Its setup repair, which aims at +17.0 ps at the route stage, swaps no threshold voltage. On the new
trees it sized the main outline's cells all at once, 9,016 of them to a faster threshold, for slack far past its
margin, and the SLVT share rose from 10.6% to 24.6% and the workload power 1.5% above release 3.1's at 1228.8 MHz
(runs p40 and s37). Without the swaps it sizes cells up instead and still meets the margin on the global routes.

Hold cells. ``make hold-cells`` gives the launch side of each padded end as well as its capture side, counts every
scan stitch by whether it stays on one leaf net, and gives each hold cell in front of another gate the end of the
worst hold path through it. Every class of more than 200 hold cells is traced to its cause on both layouts, and a
cause in the tree is fixed in the tree. On the new trees the padded scan stitches were those between leaf nets (893
of 953 on the main outline), because the chains are stitched by location at the first global placement, before the
leaf nets exist. The clock-tree stage therefore restitches every chain by leaf net before its hold repair. A chain
keeps its flops, its length and its closing flop, and its flops on one leaf net follow each other. The leaf nets
follow the order of their flops' mean place in the old chain, so that the chain still runs through its strip, and
each net's flops go from the one nearest the last flop to the nearest left, so that the stitches stay short. The
chain balance within one flop stays, and the scan table, the scan shift simulation of the 16 chains and the table
check are done again. The memory-input class is
reported with the macro model as its cause. The hold repair margins stay at 10 ps in the clock-tree and route stages
and 5 ps in the route ECO stage, with 10 ps of hold uncertainty. No class is removed by a lower margin or by a timing
exception.

Where each figure is judged
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each figure is judged at one stage, by one means, against release 3.1's figure from the same stage (case K1). The
clock-tree stage estimates its wires, times func mode only and does not see the hold cells of the route stage. In
run p18 its estimated region means moved by up to 11.1 ps against each other after extraction. Skew, register
spreads, hold cells and hold in both modes are therefore judged on the final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stage and means
     - Release 3.1, main / compact
     - Aim of release 3.2, each outline
   * - leaf gates more than 5 ps before or after their aim
     - end of the clock-tree stage, on its estimated wires, ``make leaf-gate-trace``
     - 21 / 24 of 133
     - none
   * - latest region mean against the earliest
     - end of the clock-tree stage, its log
     - 7.5 / 28.1 ps
     - 5 ps at most
   * - setup at SS at 1474.56 MHz, hold at FF in func mode, before routing
     - end of the clock-tree stage, its own figures
     - +11.9 / +10.2 ps, +10.0 / +10.0 ps (runs p32, p33)
     - no worse than release 3.1 at that stage
   * - ``clk_core`` skew with the memory clock pins, region means, each region's register spread
     - final database, clock report on extracted wires at SS
     - 23.0 / 47.2 ps of skew
     - main 23.0 ps at most, compact 30 ps at most
   * - mean of each leaf gate's sinks against its region's mean
     - final database, clock report on extracted wires at SS
     - not reported
     - reported for every leaf gate
   * - hold cells on register inputs, and on other gates
     - final database, ``make hold-cells``
     - 1,311 and 315 / 1,539 and 321
     - fewer on each outline, and at most 1,311 on register inputs on the compact outline (the main outline's count
       in release 3.1)
   * - hold cells on memory inputs
     - final database, ``make hold-cells``
     - 841 / 1,005
     - reported, with the macro views' 50 ps hold requirement as cause
   * - setup at SS at 1474.56 MHz, hold at FF in both modes
     - sign-off
     - +27.2 / +28.0 ps, +6.8 / +8.3 ps
     - +17.0 ps or better, 5 ps or more
   * - cell area, workload power at 1228.8 and 1474.56 MHz
     - sign-off (run s34 for release 3.1)
     - 7,288.4 / 7,243.1 um\ :sup:`2`, 69.2 and 82.8 / 68.8 and 82.2 mW
     - at most 1% above release 3.1, with the cause stated

Routing starts once the figures at the end of the clock-tree stage meet their aims. The compact skew aim of 30 ps
follows from the actuator region's own spread of 28.1 ps, which lies inside the tree builder's skew limit of 30 ps
and which balancing between regions cannot reduce. A lower aim would need a change to that region's tree, at a cause
read from the clock report. The specification's clock targets are unchanged: insertion delay at most 350 ps, each
regional gate reached at 100 to 150 ps, and the fabric clock within 80 ps of the core clock at the crossing
registers.

What stays and what moves
~~~~~~~~~~~~~~~~~~~~~~~~~

The limits of both grades and both outlines stay, and so do the four regions with their gates near the root, the
memory and bank gates and their clones, the fabric trunk beside the core trunk, the outlines and floorplans of
release 3.1, the spare grid and its flop clock rules (cases M1 and M3), the 16 chains balanced within one flop,
signal routing on M1 to M7 and release 2.1's power goals.

The leaf gates' clock pins and cells move, as do the balancing cells, the hold cells and the order of the flops within
each chain, which the clock-tree stage sets by leaf net, and with them the routing of both outlines. The new head no
longer reproduces releases 3.0 and 3.1, which stay buildable from their own commits.

Costs and misses
~~~~~~~~~~~~~~~~

The release notes give the costs against release 3.1 for each outline as totals: placed instances with the spares
and hold cells within them, cell area, wirelength, repair buffers, worst setup and hold at both grades, the clock
figures, the IR drop and the power at both grades. *Clock trunk* takes both outlines' measured gate latencies,
region means, register spreads and skew. If an aim is missed after three different, well-founded attempts, each at
a cause that a report showed, the layout with the best figures that passes sign-off is released. The miss is then
written in the README and the release notes with its best figure and cause. The specification's limits, which
release 3.1 meets on both outlines, are not relaxed.
