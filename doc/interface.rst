hoylake_dpd interface
=====================

hoylake_dpd is seen through four interfaces: the transmit stream in and out, the observation stream, an AXI4-Lite
slave with one interrupt, and the scan ports. The function behind them is in *hoylake_dpd specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - north
     - 1228.8 MHz sample clock, 1474.56 MHz in the faster grade
   * - ``clk_fabric``
     - in
     - 1
     -
     - north
     - 614.4 MHz (737.28 MHz in the faster grade), edge-aligned with ``clk_core``
   * - ``clk_obs``
     - in
     - 1
     -
     - north
     - 614.4 MHz (737.28 MHz in the faster grade) observation clock, asynchronous
   * - ``rst_core_n``, ``rst_fabric_n``, ``rst_obs_n``
     - in
     - 1 each
     - asynchronous
     - north
     - active-low resets, held at least 4 cycles of their clock
   * - ``tx_in_i``, ``tx_in_q``
     - in
     - 16 each
     - ``clk_core``
     - west
     - transmit sample, Q1.15
   * - ``tx_in_valid``
     - in
     - 1
     - ``clk_core``
     - west
     - sample valid
   * - ``tx_uplink``
     - in
     - 1
     - ``clk_core``
     - west
     - TDD uplink slot
   * - ``tx_out_i``, ``tx_out_q``
     - out
     - 16 each
     - ``clk_core``
     - east
     - predistorted sample, Q1.15, same bit order as the input
   * - ``tx_out_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - output valid
   * - ``obs_in_i0``, ``obs_in_q0``, ``obs_in_i1``, ``obs_in_q1``
     - in
     - 16 each
     - ``clk_obs``
     - south
     - two observation samples per cycle, ``i0``/``q0`` older
   * - ``obs_in_valid``
     - in
     - 1
     - ``clk_obs``
     - south
     - observation word valid
   * - ``s_axi_*``
     - in/out
     -
     - ``clk_fabric``
     - north
     - AXI4-Lite slave, 32-bit data, 12-bit address; ``awprot`` and ``arprot`` are accepted and not used
   * - ``irq``
     - out
     - 1
     - ``clk_fabric``
     - north
     - interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     - ``clk_scan``
     - north
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - ``clk_scan``
     - north
     - chain k runs from ``scan_in[k]`` to ``scan_out[k]``; ``scan_out`` is 0 in the RTL

Every ``s_axi_*`` output and ``irq`` comes straight from a ``clk_fabric`` flop. ``tx_out_*`` come from the actuator's
output register.

Transmit stream
---------------

A sample is transferred at each ``clk_core`` edge with ``tx_in_valid`` high. The output appears exactly 11 cycles
later with ``tx_out_valid`` high, whatever the gaps in the input. Input data is taken as zero in a cycle with
``tx_in_valid`` low, and such a cycle produces an output cycle with ``tx_out_valid`` low and data that must not be used.

Each output part is the actuator's sum rounded to Q1.15 and clipped to 0x7FFF or 0x8000 when the rounded value lies
above 32767 or below -32768. Every sample with ``tx_out_valid`` high that has its I or Q part clipped sets the sticky
STATUS bit SATURATED, which can raise ``irq``. A rounded value of exactly 32767 or -32768 is at full scale and is not a
clip. In bypass the gain is unity and no sample is clipped. Both pages of every table are unwritten after power-up, so a
page must be written before it is used outside bypass. A STATUS read shows SATURATED when the core performs it at or
after the ``clk_core`` edge E that loads the clipped sample into ``tx_out_i`` and ``tx_out_q``, and not when it performs
it earlier. The core performs reads only at the core edges that coincide with a fabric edge (section AXI4-Lite), so the
first read to show a clip depends on the phase of E:

.. list-table::
   :header-rows: 1

   * - Edge E that loads the clipped sample
     - First read to show SATURATED
     - Last read that does not
   * - coincides with a fabric edge (phase 0)
     - performed at E, accepted with the slave idle at the fabric edge 4 core edges before E
     - performed at E - 2, accepted at E - 6
   * - lies between two fabric edges (phase 1)
     - performed at E + 1, accepted with the slave idle at the fabric edge 3 core edges before E
     - performed at E - 1, accepted at E - 5

A sample is dropped, and never appears at the output, if it is presented at an edge where ``tx_uplink`` is high or was
high at any of the four edges before. Each dropped sample with ``tx_in_valid`` high increments DROP_COUNT and sets
the sticky STATUS bit DROPPED, which can raise ``irq``. The transmit source must therefore keep ``tx_in_valid`` low for
four cycles after ``tx_uplink`` falls. After 16 edges of uplink the
actuator's clock stops, and ``tx_out_valid`` stays low until samples are accepted again.

During a core reset no sample is accepted, and ``tx_out_valid`` is low from the reset until the first accepted sample
has passed the pipeline. After reset the actuator is in bypass.

Observation stream
------------------

A word (two samples) is transferred at each ``clk_obs`` edge. The word's ``obs_in_valid`` travels with it. Words
presented while the observation side is in reset or clearing are not accepted. The stream is expected without
interruption at the sample rate. A rate or phase slip beyond the FIFO's window raises OBS_LOST, after which OBS_DELAY
must be calibrated again.

AXI4-Lite
---------

The slave serves one access at a time. AW and W are accepted independently, and a write is served once both have
arrived. While it serves an access, the slave accepts one more read and one more write, which wait their turn. If a
complete write and a read are both waiting at the same edge, the write is served first. The B or R response is sent
only after the core has performed or refused the request, so a response can take from a few cycles up to the rest of a
fill (a SWAP during a fill). ``BRESP``/``RRESP`` are OKAY (0) or SLVERR (2). A read answered SLVERR returns 0.

``clk_fabric`` is ``clk_core`` divided by two, so each fabric cycle holds two core edges: one that coincides with a
fabric edge (phase 0) and one between two fabric edges (phase 1). The slave issues an access to the core at a fabric
edge F, which is the fabric edge after the one that accepts it (AR, or AW with W) when the slave is idle. From release
2.0 on the core registers the request before it decodes it, which adds a core edge in the core and a fabric edge at
the port to the latency of releases 1.0 and 1.1:

.. list-table::
   :header-rows: 1

   * - Step, counted from F
     - From release 2.0
     - Releases 1.0 and 1.1
   * - the core's request registers take the access
     - core edge 1 (phase 1)
     - none, the core decodes the fabric's flops
   * - the core performs it: writes the register, applies the write-1-to-clear, starts the action, or takes the
       read's value
     - core edge 2 (phase 0, with fabric edge F + 1)
     - core edge 1 (phase 1)
   * - the response leaves (BVALID or RVALID high)
     - fabric edge F + 2
     - fabric edge F + 1

An access accepted at a fabric edge A with the slave idle is therefore performed at the core edge of fabric edge A + 2
and answered at fabric edge A + 3. Every access is performed at a core edge of phase 0. A SWAP, a TABLE_DATA write or
a CAPTURE_DATA read is taken at the same edge and answered when the core has done it, at the first fabric edge after
the core edge that answers.

Address bits 1:0 are ignored and bits 11:2 are decoded in full. An unmapped address gives SLVERR. A write to a read-only
register is ignored with OKAY, and a read of a write-only register returns 0 with OKAY. Read-write registers, and the
write-1-to-clear of STATUS, take byte strobes. An action (COMMAND, TABLE_DATA, the DROP_COUNT clear) is taken only with
all four strobes set, and otherwise answered SLVERR with nothing done.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x44504431
     -
   * - 0x004
     - CAPABILITY
     - RO
     - 0x000D4000 + LANES (0x000D4001 as built)
     - [1:0] LANES, [15:8] entries per page (64), [23:16] basis terms (13)
   * - 0x008
     - CONTROL
     - RW
     - 0x00000001
     - [0] BYPASS, [1] AUTO_SWAP, [2] CAPTURE_ONLY, [5:4] ACCUM_COUNT, passes minus one
   * - 0x00C
     - COMMAND
     - WO
     -
     - [0] START, [1] SWAP
   * - 0x010
     - STATUS
     - RO, W1C
     - 0x00000000
     - [0] BUSY, [1] ACTIVE_PAGE, [4:2] PHASE, [5] OBS_RUNNING; sticky, write 1 to clear: [8] DONE,
       [9] CAPTURE_ABORT, [10] SOLVE_FAIL, [11] DROPPED, [12] OBS_LOST, [13] SWAPPED, [14] SATURATED
   * - 0x014
     - IRQ_ENABLE
     - RW
     - 0x00000000
     - [14:8] enables of the sticky STATUS bits
   * - 0x018
     - OBS_DELAY
     - RW
     - 0x00000000
     - [9:0] observation delay in samples
   * - 0x01C
     - OBS_GAIN
     - RW
     - 0x00004000
     - [15:0] real, [31:16] imaginary, Q2.14
   * - 0x020
     - SHIFT
     - RW
     - 0x00000000
     - [2:0] third-order shift s3, [6:4] fifth-order shift s5
   * - 0x024
     - LAMBDA
     - RW
     - 0x00000000
     - [31:0] regularization, unsigned, in accumulator units
   * - 0x028
     - DROP_COUNT
     - RO, write clears
     - 0x00000000
     - [15:0] dropped valid samples, saturating at 0xFFFF
   * - 0x030
     - TABLE_ADDR
     - RW
     - 0x00000000
     - [5:0] entry, [10:8] table (0 to 4)
   * - 0x034
     - TABLE_DATA
     - WO
     -
     - [11:0] real gain, [23:12] imaginary gain, Q2.10
   * - 0x038
     - CAPTURE_ADDR
     - RW
     - 0x00000000
     - [9:0] sample, [12] capture (0 transmit, 1 observation)
   * - 0x03C
     - CAPTURE_DATA
     - RO
     -
     - [15:0] I, [31:16] Q

Unlisted bits read 0 and ignore writes. PHASE is 0 idle, 1 capture, 2 accumulate, 3 solve, 4 fill, and BUSY is set in
every phase but idle. ``irq`` is high while any sticky STATUS bit and its IRQ_ENABLE bit are both set.

COMMAND.START begins an adaptation (or, with CAPTURE_ONLY, one capture) and sets DONE at its end. ACCUM_COUNT and
CAPTURE_ONLY are taken at START, OBS_DELAY at each capture's start. OBS_GAIN, SHIFT and LAMBDA must not be written while
BUSY is set. A sequence that ends in CAPTURE_ABORT or SOLVE_FAIL does not set DONE. OBS_LOST is set by every FIFO slip
or restart, also while idle. The FIFO's start after power-on or a core reset does not set it. DROPPED is set by every
dropped valid sample, also while DROP_COUNT stays at 0xFFFF, and clearing DROP_COUNT leaves it as it is. COMMAND.SWAP
makes the shadow page active. A write with both bits set is answered SLVERR and does nothing. One with neither bit set
is answered OKAY and does nothing.

A write to TABLE_DATA writes that gain into the shadow page of the table and entry in TABLE_ADDR, and then increments
the entry (modulo 64). A read of CAPTURE_DATA returns the sample at CAPTURE_ADDR and then increments the sample (modulo
1,024). Host table writes are not read back: the table read ports belong to the actuator, and the tables are seen
through the transmit output.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - START while BUSY (capture, accumulate, solve or fill)
     - SLVERR, the running sequence is unchanged
   * - START, or the start of a later pass of the same adaptation, while the observation stream is not valid,
       ``tx_out_valid`` is low, ``tx_uplink`` is high or OBS_LOST is set
     - OKAY, then CAPTURE_ABORT at once and idle; a later START is accepted. After an observation reset or a slip
       the host clears OBS_LOST (and calibrates OBS_DELAY again) before START
   * - an uplink slot that begins in the very cycle in which a START or a later pass starts
     - the start reads ``tx_uplink`` as registered in the cycle before, so the capture starts and is aborted in the
       first cycle of its window: CAPTURE_ABORT and idle, nothing accumulated
   * - a sticky STATUS event in the same cycle as its write-1-to-clear
     - the bit stays set
   * - a drop in the same cycle as the write-1-to-clear of DROPPED
     - DROPPED stays set
   * - a clip loaded into ``tx_out`` at the core edge that performs the write-1-to-clear of SATURATED
     - SATURATED stays set
   * - a drop in the same cycle as the DROP_COUNT clear
     - the count is 1 and DROPPED is set
   * - SWAP outside a fill
     - the page changes at the next cycle, and the sample presented at the core edge that performs the SWAP is the
       first to use it; SWAPPED is set, then OKAY
   * - SWAP during a fill
     - held until the fill ends, then OKAY
   * - SWAP requests pending at the end of a fill, with or without AUTO_SWAP
     - merged into one swap that makes the newly filled page active
   * - SWAP during an uplink slot
     - the page changes at the next cycle; the actuator clock runs four cycles so that the table address
       settles, and the first downlink sample uses the new page
   * - fill start after a swap
     - at least three cycles after it
   * - TABLE_DATA write during a fill
     - SLVERR, nothing written
   * - TABLE_DATA write with a table number above 4
     - SLVERR, nothing written
   * - TABLE_DATA write racing the fill start
     - decided at the table write port: the write done before the fill starts is OKAY and later overwritten by the
       fill if the fill writes that entry; one arriving after the fill started is SLVERR
   * - CAPTURE_DATA read in capture or accumulate
     - SLVERR, read data 0
   * - a complete write and a read at the same edge
     - the write first, then the read
   * - BYPASS change while streaming
     - takes effect on whole samples, from the sample presented at the core edge after the one that performs the
       write
   * - swap while streaming
     - every output sample uses exactly one page; the outputs switch once

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - core
     - The actuator returns to bypass with output valid low, the sequencer to idle, a capture or adaptation in progress
       is dropped, and every core register returns to its reset value. Every regional clock runs during the reset. An
       AXI access already accepted is answered SLVERR (read data 0), and the slave accepts nothing (ready low) until the
       core is out of reset. The observation FIFO is cleared on both sides through the handshake. The gain tables keep
       their contents.
   * - fabric
     - The AXI slave and ``irq`` reset. An access in flight is dropped with no response. A request that the core has
       already taken is still completed there, and its result is discarded. Core registers keep their values. After
       the reset the slave keeps its ready outputs low until the core has finished that request.
   * - obs
     - The observation input and the FIFO reset through the handshake. A capture in its window aborts with
       CAPTURE_ABORT and OBS_LOST, and nothing of it is accumulated.

No port accepts a transfer while the logic behind it is in reset: the transmit input during a core reset, the
observation input during an observation reset or the FIFO clear, and the AXI slave during a core or fabric reset. The
slave takes no address or data at a fabric edge at which the synchronized core or fabric reset is asserted. It watches
the second stage of both synchronizers, which a reset reaches one fabric cycle or more before their last stage, so its
ready outputs are already low at the fabric edge before. An access that it took at an earlier edge is answered as the
table above says. At the ports, with the edges counted from the first one that samples the reset port low or high:

.. list-table::
   :header-rows: 1

   * - Reset port
     - Last edge that can take AR, AW or W
     - Reset held in the logic
     - First edge that can take one after the release
   * - ``rst_core_n``, sampled low at ``clk_core`` edge m
     - the last fabric edge at or before m + 3
     - from core edge m + 4
     - the first fabric edge at or after m' + 6, m' being the first core edge that samples it high
   * - ``rst_fabric_n``, sampled low at fabric edge f
     - f + 2
     - from fabric edge f + 3
     - f' + 4, f' being the first fabric edge that samples it high

The first edge after a fabric reset comes later when the slave still waits for the core to finish a request (row
fabric above).

Interrupt
---------

``irq`` is a level, registered in ``clk_fabric``, high while an enabled sticky bit is set. It falls a few cycles after
the W1C write that clears the last enabled bit.
