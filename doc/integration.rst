hoylake_dpd integration notes
=============================

The front-end ASIC places eight copies of hoylake_dpd, one per transmit chain. Each copy is a hard macro with its own
clocks, resets and register slave, and the copies share nothing inside. This document gives what the chip needs to
place, clock, power and program them. The ports and registers are specified in *hoylake_dpd interface*, and the scan
chains in *hoylake_dpd scan hand-off*.

Each layout serves two speed grades, 1228.8 MHz and 1474.56 MHz, and each copy runs at the grade of its chain. Release
2.0 is a new layout with the outline, ports and pin order of release 1.0, and release 2.1 keeps all of these and adds
clock gates in front of the memories and the register banks. Release 2.2 keeps release 2.1's RTL and adds spare cells to
the layout (run p23). Release 2.3 (ECO 2) adds one status bit to release 2.2's layout in the metal layers only.
Release 3.0 takes that bit into the RTL and builds the layout anew with the same outline, ports, pin order, macros
and regions. Release 3.1 adds a second layout of the same netlist on a smaller die, the compact outline, for a front
end that must save area. Release 3.2 revises the clock tree and the scan stitch order of both layouts. Release 3.3
repairs the AXI slave's acceptance at a reset's onset, which adds three synchronizer flops, and lays out both outlines
again from the new netlist with release 3.2's flow (runs p44 and p45). Figures of the layout come from run s40, which
ran sign-off on release 3.3's layouts under all four configurations, or from the project's own scripts on their final
databases, unless another run or release is named. The other sections describe the main outline, and the
section Compact outline (release 3.1) gives what differs on the compact one.

Speed grades
------------

The layout, the abstract, the netlist and the timing models are the same at both grades. The clock periods differ,
and with them the port budgets, the power and the static drop. The top takes every constraint and figure of a copy
from the column of that copy's grade:

.. list-table::
   :header-rows: 1

   * - Item
     - 1228.8 MHz
     - 1474.56 MHz
   * - ``clk_core`` period
     - 813.8 ps
     - 678.1 ps
   * - ``clk_fabric`` and ``clk_obs`` period
     - 1627.6 ps
     - 1356.2 ps
   * - functional constraints
     - ``hoylake_dpd.1228.func.sdc``
     - ``hoylake_dpd.1474.func.sdc``
   * - shift constraints
     - ``hoylake_dpd.shift.sdc``
     - ``hoylake_dpd.shift.sdc``
   * - timing models
     - ``hoylake_dpd_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``hoylake_dpd_ss.lib``, ``_tt.lib``, ``_ff.lib``
   * - sign-off configuration
     - ``hoylake_dpd``
     - ``hoylake_dpd_1474``
   * - power and static drop
     - the 1228.8 MHz figures under Power and Supply
     - the 1474.56 MHz figures under Power and Supply

The true periods of the faster grade are 678.168 and 1356.336 ps. The constraints cut them to 0.1 ps and keep the
fabric period exactly twice the core's, because the timer finds the edges of an edge-aligned pair only from a common
period. A top that times a copy at 1474.56 MHz must use the same two periods.

Power and static drop grow with the clock, so a copy at 1474.56 MHz is budgeted with that grade's figures and never
with the 1228.8 MHz ones. A chip that runs copies at both grades adds up each copy's figures at its own grade.

The timing models carry no grade. The model writer takes from the functional constraints the clocks and their
propagation, the uncertainty, the derates, the case analysis and the exceptions that name no ``-to`` or ``-through``
point, and measures every arc from the block's pins: setup and hold at the inputs, clock-to-output, the insertion delay
of each clock and the minimum period of its worst register path. The periods and port budgets that a grade sets enter no
arc. Models written from release 1.1's routed database under each grade's constraints differed only in the minimum
period of ``clk_core``, and at FF also of ``clk_fabric``, by less than 0.001 ps at every corner. The top's own clock
periods decide the grade that a model is checked at, so for a copy at 1474.56 MHz the model's minimum period of
``clk_core`` must not exceed 678.1 ps. Release 1.1's model at SS gave 800.4 ps, which meets 813.8 ps and fails 678.1 ps.
Release 3.3's committed model at SS, written from run p44's layout, gives 645.8 ps and meets both (release 3.2's gave
652.4 ps, release 3.0's 651.6 ps, release 2.2's 667.0 ps, release 2.1's 668.1 ps and release 2.0's 651.9 ps).

Outline and pins
----------------

The die is 232.20 x 118.26 um (27,460 um\ :sup:`2`), with the core 2.16 um inside each edge. The outline is fixed
and does not follow the netlist. Pins sit on the edges that their data flow needs:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um from the south-west corner)
   * - west
     - M4
     - ``tx_in_i``, ``tx_in_q``, ``tx_in_valid``, ``tx_uplink`` (34 pins)
     - y 87.61 to 112.67
   * - east
     - M4
     - ``tx_out_i``, ``tx_out_q``, ``tx_out_valid`` (33 pins), at the heights and in the bit order of the inputs
     - y 87.61 to 112.67
   * - south
     - M5
     - ``obs_in_*`` (65 pins)
     - x 188.27 to 211.31
   * - north
     - M5
     - ``s_axi_*``, ``irq``, the three clocks and the three resets, with ``clk_core`` at x 116.12, and the scan ports
       on either side of them (152 pins)
     - x 91.84 to 137.96

The abstract obstructs M1 to M7 over the whole outline, so the top routes over the block on M8 and M9 only.

Orientation and spacing of the copies
-------------------------------------

The transmit data must run from west to east through every copy, so a copy may be placed in R0 or in MX (mirrored
north to south, which puts the control pins on the south edge and the observation pins on the north). MY and R180
reverse the transmit direction and are not allowed. The rows inside are 0.27 um high on the kit's site, so the block
is placed on a multiple of 0.27 um in y and of 0.054 um in x, as the top's rows require.

Two arrangements suit eight chains: one row of eight copies, 1,857.6 um of blocks, or two rows of four in R0 and MX
facing a shared channel for the AXI fabric, the clocks and the resets. The following figures are the block's
assumptions for a top, not results of a top-level run, because none was made:

- Keep top-level cells 2.16 um clear of every edge, the same margin the block keeps inside its own die edge.
- Leave at least 10 um between copies that stand side by side. Each such channel carries the 33 output nets of one
  copy and the 34 input nets of the next out of the row on the channel's vertical layers, and takes the top's own
  supply straps.
- Leave at least 10 um between the rows of the second arrangement for the 152 north-edge pins of each copy.

Supply
------

VDD and VSS are pins on M7, 22 straps of each. Every strap is 0.544 um wide and runs from y 2.151 to y 116.128. The
straps repeat every 10.752 um, VSS with its west edge at x 2.944 and VDD at x 3.584, plus a multiple of 10.752 um.

The block's static drop is computed by sign-off under each grade's configuration with every M7 strap held at the
supply along its whole length, at that grade's workload power and macro power (3 mW for a gain table or Gram bank
and 1.5 mW for every other macro at 1228.8 MHz, 3.6 and 1.8 mW at 1474.56 MHz):

.. list-table::
   :header-rows: 1

   * - Rail
     - 1228.8 MHz
     - 1474.56 MHz
   * - VDD
     - 0.88% (6.18 mV)
     - 1.06% (7.42 mV)
   * - VSS
     - 0.90% (6.33 mV)
     - 1.09% (7.60 mV)

The figures are run s40's. At both grades the worst VDD and VSS points lie at a clock buffer at x 50.0, y 39.7 um,
beside the west edge of ``u_adapt.u_basis0.u_macro`` (release 3.2: 0.79% and 0.75%, at ``u_gt0.u_macro``). They are
estimates, because the macros' power comes from typical-only views. The drop of the top's grid adds to the block's drop
at the copy's grade, and both must stay within the specification's 3% together. The block's analysis starts at its own
pins and does not size the top's grid. The block requires horizontal M8 straps of each rail over it, at least 1.6 um
wide and no more than 21.504 um (two M7 pitches) apart, each crossing all 22 M7 straps of its rail with vias at every
crossing, so that every M7 strap is fed at five points or more along its 114 um. The top's own drop analysis must
confirm them.

Power
-----

Power is that of the testbench's workload run at TT, from sign-off's power check with that run's activity. Each
grade's figure comes from sign-off under its own configuration, in which the workload runs at the grade's clocks.
The run calibrates OBS_DELAY, adapts once with the transmit stream at one sample per cycle throughout, and sweeps the
tables:

.. list-table::
   :header-rows: 1

   * - Group
     - 1228.8 MHz, one copy (mW)
     - 1228.8 MHz, eight copies (mW)
     - 1474.56 MHz, one copy (mW)
     - 1474.56 MHz, eight copies (mW)
   * - memories (estimate)
     - 46.2
     - 369.6
     - 55.2
     - 441.2
   * - clock network
     - 4.5
     - 36.2
     - 5.4
     - 43.4
   * - registers
     - 9.5
     - 76.1
     - 11.4
     - 91.3
   * - combinational cells
     - 9.1
     - 72.5
     - 10.9
     - 87.0
   * - total
     - 69.3
     - 554.4
     - 82.9
     - 663.0

The figures are run s40's, over the workload's 108.9 us at 1228.8 MHz and 90.8 us at 1474.56 MHz. Leakage is 1.5 mW of
the total at TT at either grade. Release 3.2 (run s38) gave 69.1 and 82.6 mW in all, release 3.0 (run s31) 69.2 and 82.8
mW, and release 2.2 (run s18) 69.7 and 83.3 mW, close to release 2.1 (run s14: 69.2 and 82.8 mW). Release 2.1 gated the
memory clocks and the register banks, and the memories' part of its saving against release 2.0 (run s12: 97.2 and 116.3
mW in all, 68.9 and 82.4 mW in the memories) is an estimate on their typical views, which charge every clock edge
whether or not the port is enabled (a memory that gates its own clock would save less). A chain that adapts only now and
then spends less in the accumulate lanes and the memories than this run does. Power at SS and FF was not computed.

Clocks
------

``clk_fabric`` must be divided from the same source as ``clk_core`` and arrive edge-aligned with it, because the block
times every path between the two as synchronous. ``clk_obs`` may have any phase and a small frequency offset. The
observation FIFO tolerates about two words of accumulated drift between restarts. Beyond that it raises OBS_LOST and
realigns, and OBS_DELAY must then be calibrated again.

The top's clock tree balances against these insertion delays, which the timing models also carry (``make views``). They
do not depend on the grade. The figures are those of release 3.3's layout (run p44's final database), and run s40 gave
the same register latencies under both grades' configurations:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at SS (ps)
     - Skew used inside (ps)
     - Mean arrival at the registers, SS, TT, FF (ps)
   * - ``clk_core``
     - 284.8
     - 16.1
     - 257.5, 196.4, 164.0
   * - ``clk_fabric``
     - 289.8
     - 3.7
     - 270.2, 202.3, 164.4
   * - ``clk_obs``
     - 290.9
     - 6.3
     - 267.0, 203.9, 169.8

Insertion and skew come from the clock report on run p44's final database (``make clock-report-final``), latest leaf
against earliest across all regions, macros, leaf gates and spare flops. The mean arrivals come from run s40's clock
check. On average the fabric registers are clocked within 12.7 ps of the core's at every corner, 12.7 ps after them at
SS. The clock report put the fabric crossing registers within 10.8 ps of the core ones, and *Clock trunk*, section
Fabric and observation clocks, gives how the fabric tree is balanced to them. The block's setup and hold already include
the specification's uncertainty (25 ps on ``clk_core``, 50 ps on the others and between ``clk_core`` and ``clk_fabric``,
10 ps of hold), so the top must hold the clock edges at the pins within those figures, jitter included. The views were
written from the routed block, one corner a session, so a top that balances to them sees the latencies that the block's
sign-off saw.

Port budgets
------------

Each budget counts from the mean clock arrival at the block's registers, as the constraints state. The top meets the
other side of each. Every minimum is 0. The 1474.56 MHz port delays are the 1228.8 MHz ones divided by 1.2 and
rounded up to 1 ps, the scan ports keep 40% of the period, and shift mode is the same at both grades.

.. list-table::
   :header-rows: 1

   * - Ports
     - Func, 1228.8 MHz
     - Func, 1474.56 MHz
     - Shift
   * - ``tx_in_*``, ``tx_uplink``
     - input delay at most 370 ps of ``clk_core``
     - at most 309 ps
     - at most 4 ns of the 10 ns scan clock
   * - ``tx_out_*``
     - output delay at most 410 ps of ``clk_core``
     - at most 342 ps
     - at most 4 ns
   * - ``obs_in_*``
     - input delay at most 650 ps of ``clk_obs``
     - at most 542 ps
     - at most 4 ns
   * - ``s_axi_*`` inputs, ``s_axi_*`` outputs and ``irq``
     - 900 ps each way of ``clk_fabric``
     - 750 ps each way
     - at most 4 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - 40% of the period of the chain's clock: 325.52 ps on ``clk_core``, 651.04 ps on the others
     - 271.24 ps on ``clk_core``, 542.48 ps on the others
     - at most 4 ns
   * - ``rst_core_n``, ``rst_fabric_n``, ``rst_obs_n``
     - asynchronous, at most one period of their own clock to the first synchronizer stage
     - the same, at the grade's periods
     - the same, within one scan period

Inputs are driven in the constraints by a BUFx4 and outputs load 5 fF. ``scan_en`` is held at 0 in func mode and at 1 in
shift mode. The tightest ports of release 3.3's layout in run s40 are given below, all from sign-off's timing reports
(``sta.tsv``) under each grade's configuration. Every hold figure is the same under both configurations.

.. list-table::
   :header-rows: 1

   * - Port and check
     - 1228.8 MHz (ps)
     - 1474.56 MHz (ps)
   * - ``tx_out_i[9]`` from ``u_actuator.out_i[9]``, setup at SS
     - +150.9
     - +83.2
   * - ``tx_uplink`` to ``u_sequencer.gate_en_act``, setup at SS
     - +162.4
     - +87.7
   * - ``obs_in_q1[12]`` to ``u_obs_fifo.obs_word[60]``, hold at FF, func mode
     - +7.1
     - +7.1
   * - ``obs_in_q1[12]`` to ``u_obs_fifo.obs_word[60]``, hold at FF, shift mode
     - +1.5
     - +1.5
   * - ``s_axi_araddr[7]`` to ``u_axi_regs.ar_addr[5]``, hold at FF, func and shift mode
     - +10.3, +8.1
     - +10.3, +8.1
   * - ``scan_in[14]`` to ``u_axi_regs.req_addr[7]`` (SI), hold at FF, shift mode
     - +13.3
     - +13.3
   * - ``tx_uplink`` to ``u_sequencer.uplink_count[1]``, hold at FF, func mode
     - +17.2
     - +17.2
   * - ``s_axi_rdata[21]`` from ``u_axi_regs.s_axi_rdata[21]``, hold at FF, shift mode
     - +46.3
     - +46.3

The worst setup end of the block is ``tx_out_i[9]`` at 1228.8 MHz and inside the actuator at 1474.56 MHz
(``u_actuator.partial_0[3][15]``, +38.9 ps). The worst hold ends are the observation inputs, +7.1 ps in func mode and
+1.5 ps in shift mode, where release 3.2 had +11.0 and +8.4 ps on them. With its own extraction the route ECO stage
measured at least +5.6 ps of shift-mode hold at every end, above its margin of 5 ps, and so left these ports. Sign-off's
extraction gives them at least 4.1 ps less. The worst hold end between registers is a scan stitch in the actuator, +9.2
ps in func mode. The paths are given by ``make timing-paths`` after sign-off.

Resets
------

The three resets are asynchronous active-low ports with synchronizers inside, of four flops for the core reset, three
for the fabric reset and two for the observation reset. Each must be held for at least four cycles of its clock with
that clock running. A core reset of a single cycle can reach the core without the AXI slave seeing it, and the slave may
then answer an access in flight with another access's data or have it performed twice. They can be applied in any order
and alone, with the effects that *hoylake_dpd interface*, section Resets, gives. At power-on the top asserts all three,
starts the clocks, and may then release them in any order. An AXI master that starts while the core is still in reset
waits, because the slave keeps its ready outputs low from the fabric edge before the core reset asserts until the core
is out of reset. A reset of the core domain answers an AXI access in flight with SLVERR. Each copy's resets are its own,
and the copies need no order between them.

Sharing between the copies
--------------------------

Nothing is shared inside the block. Each copy has its own AXI4-Lite slave, 4 KiB of address space and its own ``irq``.
The top's interconnect decodes one region per copy and can run all copies of one grade on one ``clk_fabric``.
Copies at different grades need different fabric clocks, because each copy's ``clk_fabric`` is divided from its own
core clock. Each copy needs its own
observation stream, because the block captures and correlates its own chain's feedback. A top whose observation
receiver is shared between chains must switch the stream between copies outside the block, start each copy's
adaptation only while its chain is switched in, and keep ``obs_in_valid`` low for the others. A switch during a
capture makes the capture abort with CAPTURE_ABORT, and OBS_DELAY must be calibrated again after the receiver has been
switched.

Programming
-----------

After power-up the actuator is in bypass and both pages of every table are unwritten, so a page must be written before
it is used outside bypass. A core reset returns the actuator to bypass and keeps the tables. A typical start:

#. Write unity gains (real 1024, imaginary 0) into the shadow page of each table through TABLE_ADDR and TABLE_DATA,
   write SWAP, and clear BYPASS.
#. With transmit and observation streams running, set CAPTURE_ONLY and START, wait for DONE, and read both captures
   through CAPTURE_ADDR and CAPTURE_DATA. Cross-correlate them and write OBS_DELAY.
#. Set OBS_GAIN, SHIFT, LAMBDA and ACCUM_COUNT, clear CAPTURE_ONLY, set AUTO_SWAP, and START. DONE and SWAPPED follow
   after about 120,000 core cycles per capture with one lane (98 us at 1228.8 MHz, 81 us at 1474.56 MHz).

SOLVE_FAIL means a pivot was not positive: raise LAMBDA or the signal level. After OBS_LOST, clear it and calibrate
OBS_DELAY again before the next START.

The SATURATED bit
-----------------

STATUS bit 14 is SATURATED, and IRQ_ENABLE bit 14 enables it onto ``irq``, as *hoylake_dpd interface* specifies them
(sections Transmit stream and Registers). SATURATED is a sticky bit, cleared by writing 1 and by a core reset. It is
set by every output sample with ``tx_out_valid`` high whose I or Q part was clipped. A rounded value of exactly full
scale is not a clip, and bypass never clips.

IRQ_ENABLE has seven enable bits and reads 0x7F00 after a write of all ones. A driver written for release 2.2 that
enabled every sticky bit by writing all ones will therefore see ``irq`` rise when an output sample clips.

In release 3.0 the bit is ordinary logic in the RTL. Its three registers (``u_actuator.evt_saturated``,
``u_core_regs.sticky[6]`` and ``u_core_regs.irq_enable[6]``) are synthesized and placed like every other register, so
they are scan flops on the chains and in the scan table, and every spare cell is free again. Release 2.3 had added the
bit to release 2.2's layout as ECO 2, in the metal layers only, from 25 spare cells whose three spare flops served as
its registers outside the scan chains. Its register map and its behaviour at the ports are those of release 3.0. Its
rerouted wires moved its timing models from release 2.2's by at most 0.97 ps on any arc (``scan_in[6]`` at SS) and by
at most 0.34 ps in the insertion delay of any clock.

What the block assumes and does not check
-----------------------------------------

- ``clk_fabric`` is edge-aligned with ``clk_core`` within the 50 ps of uncertainty; the block cannot see the
  divider.
- Each copy runs at one grade, and the top times it with that grade's functional constraints and periods.
- The top's supply reaches every M7 strap with a drop that leaves the block's share of the 3%.
- The top balances its clocks to the insertion delays above and meets the port budgets, including hold at 0 from the
  mean arrival.
- The transmit source keeps ``tx_in_valid`` low for four cycles after ``tx_uplink`` falls.
- The observation stream belongs to this copy's chain while a capture runs.
- Capture-mode test timing and ATPG are left to the top (*hoylake_dpd scan hand-off*).
- No top-level route, flat timing or top-level drop analysis was run with eight copies.

Hand-off views
--------------

``make views`` writes the views from the final routed database into ``build/handoff/``, and ``make handoff`` replaces
the committed views in ``handoff/`` with them. Sign-off's rebuilt check compares the committed views with the ones
just built on every run, under each grade's configuration for the views that the grade uses. Each corner's timing
model and parasitics are written in a session of their own, because a session with several corners loaded gives
every model the slow corner's clock-to-output delay. Each grade's functional constraints are written in a
slow-corner session of that grade.

.. list-table::
   :header-rows: 1

   * - File
     - Grade
     - Committed
     - Contents
   * - ``hoylake_dpd.lef``
     - both
     - yes
     - abstract: outline, signal pins on M4 (west and east edges) and M5 (north and south edges), VDD and VSS on the
       M7 straps, M1 to M7 obstructed
   * - ``hoylake_dpd_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - both
     - yes
     - timing model of the functional mode at SS, TT and FF
   * - ``hoylake_dpd.1228.func.sdc``
     - 1228.8 MHz
     - yes
     - functional constraints as the timer reads them, with reference pins resolved for this layout
   * - ``hoylake_dpd.1474.func.sdc``
     - 1474.56 MHz
     - yes
     - functional constraints as the timer reads them, with reference pins resolved for this layout
   * - ``hoylake_dpd.shift.sdc``
     - both
     - yes
     - shift constraints as the timer reads them
   * - ``hoylake_dpd.scan.csv``
     - both
     - yes
     - the 16 scan chains, written by ``make scan-table``
   * - ``hoylake_dpd.v``
     - both
     - its SHA-256 digest only
     - final netlist with scan chains, clock trees and repair buffers, without fillers, taps and supplies
   * - ``hoylake_dpd.gds``
     - both
     - no
     - layout of the block with the standard cells' layout merged in
   * - ``hoylake_dpd_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - both
     - no
     - parasitics of every signal net

The netlist, the GDS and the SPEF files are built outputs: ``make views`` rebuilds them from a clean checkout, and the
committed digest proves that the rebuilt netlist is the released one. Each committed view opens with a line saying that
``make views`` generated it, and each functional constraint file names its grade in that line.

Each timing model describes the block in functional mode, with ``scan_en`` low, as one cell: setup and hold at each
input against its clock, clock-to-output at each output, and the insertion delay, minimum period and pulse width of
each clock port. It is written from the functional constraints without their driving cells, so no arc contains an
input driver's delay. Setup, hold and the minimum period include the block's 5% on-chip variation (10% on the
memories), and the minimum period includes the clock uncertainty. Clock-to-output arcs include neither, so the top
applies its own derate to them. The reset inputs have a setup arc only. Shift mode, power and leakage are not
modelled.

The memories have only a typical view, which stands in at all three corners, so the minimum period and every figure
that passes through a memory are estimates. They are empty cells in the GDS, because the kit gives them an abstract
only. The kit has one set of extraction rules, so the three SPEF files differ only by the corner of the cells around
them, not by RC corner. The written constraint files carry no comments: the reasons for the exceptions are in the
project's own constraint files.

The views in ``handoff/`` are release 3.3's, written from run p44's final database, and run s40's rebuilt check found
them equal to the views it built under each grade's configuration. Release 3.3 changes every view of release 3.2 but the
abstract: the timing models, the constraints (whose port budgets follow the clock arrivals), the netlist and its digest,
and the scan table, which has three flops more, chain 14 of 158 flops no longer inverting, and new first and last flops.
Release 3.2 had changed the same views of release 3.1. A top that stays on an earlier release takes its views from that
release's commit, and it keeps the AXI slave's fault at a reset's onset that release 3.3 repairs. Release 2.3 changed
release 2.2's netlist, timing models and constraints, but not the abstract or the scan chains. Its views are kept at its
own commit, bf44487, where ``make eco-views`` writes them from ECO 2's final database into ``build/eco/handoff/`` in the
same sessions and ``handoff/eco2/`` holds those that differ from release 2.2's. There, sign-off under each of ECO 2's
two configurations compares the committed views that release 2.3 uses with the ones just built, and the scan table check
runs on ECO 2's database as well. A top that stays on release 2.3 takes its views from bf44487 as follows:

.. list-table::
   :header-rows: 1

   * - View
     - Release 2.3, at bf44487
   * - ``hoylake_dpd_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``handoff/eco2/``
   * - ``hoylake_dpd.1228.func.sdc``, ``hoylake_dpd.1474.func.sdc``
     - ``handoff/eco2/``. They differ from release 2.2's only in the ``clk_core`` register that the port budgets
       are referenced to, which the constraints take at the mean clock arrival:
       ``u_adapt.u_feed.g_staging[1].low[140]`` in place of ``u_core_regs.obs_gain[14]``.
   * - ``hoylake_dpd.shift.sdc``
     - ``handoff/eco2/``. It differs from release 2.2's only in the reference register of ``clk_scan``:
       ``u_adapt.u_feed.g_staging[1].low[89]`` in place of ``u_solve.u_add.pass_value_2[25]``.
   * - ``hoylake_dpd.v.sha256``
     - ``handoff/eco2/``
   * - ``hoylake_dpd.lef``, ``hoylake_dpd.scan.csv``
     - ``handoff/`` at bf44487, release 2.2's
   * - ``hoylake_dpd.v``, ``hoylake_dpd.gds``, the SPEF files
     - built only, in ``build/eco/handoff/``

Spare cells
-----------

The layout carries clusters of 16 spare cells, so that a later functional fix can be made in the metal layers alone.
A cluster stands in one row, is 5.35 um wide and covers 1.44 um\ :sup:`2`. Run p32 places 82 clusters, whose 1,312
spare cells cover 118.4 um\ :sup:`2`, 1.60% of the 7,415.5 um\ :sup:`2` of standard cells and taps (release 2.2's
run p23 placed 83 clusters, 1,328 cells). The kit of a cluster is:

.. list-table::
   :header-rows: 1

   * - Name suffix
     - Cell
     - Per cluster
     - In the block
   * - ``nand2_0``, ``nand2_1``
     - ``NAND2xp5_ASAP7_75t_R``
     - 2
     - 164
   * - ``nor2_0``, ``nor2_1``
     - ``NOR2xp33_ASAP7_75t_R``
     - 2
     - 164
   * - ``nand3``, ``nor3``
     - ``NAND3xp33_ASAP7_75t_R``, ``NOR3xp33_ASAP7_75t_R``
     - 1 each
     - 82 each
   * - ``aoi21``, ``oai21``, ``aoi22``, ``ao22``
     - ``AOI21xp5_ASAP7_75t_R``, ``OAI21xp5_ASAP7_75t_R``, ``AOI22xp5_ASAP7_75t_R``, ``AO22x1_ASAP7_75t_R``
     - 1 each
     - 82 each
   * - ``inv_0``, ``inv_1``
     - ``INVx2_ASAP7_75t_R``
     - 2
     - 164
   * - ``buf``
     - ``BUFx4f_ASAP7_75t_R``
     - 1
     - 82
   * - ``xor2``
     - ``XOR2xp5_ASAP7_75t_L``
     - 1
     - 82
   * - ``dff``
     - ``DFFHQNx1_ASAP7_75t_R``
     - 1
     - 82
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - 82

The clusters stand on a regular grid of 15 um over the core, clear of the macros, their halos, the pin channels at the
macros' pin edges and the half-density strips. The grid is twice as dense in two patches where a register-map or output
change is most likely, which the placement stage finds from the first placement: the control group around
``u_core_regs`` and ``u_axi_regs``, and the actuator's last stages (the carry-save sum, rounding, saturation and output
registers). In run p32 the control group's patch spans x 88.1 to 136.8 um and y 55.4 um to the core's north edge,
and the actuator's spans x 104.0 to 220.9 um and y 71.8 to 110.6 um, both from the die's south-west corner. The
control patch came out narrower than release 2.2's (x 74.8 to 131.3 um), so 68 grid points are kept out and the
layout has one cluster fewer. The plan and its reasons are in *hoylake_dpd specification*, section Spare cells.

A later metal-only change needs the following:

- A spare cell is named ``spare_NNN_KIND``, where NNN numbers the cluster from 000 to 081 and KIND is the suffix
  above. Spares are not in the RTL, and the checks of the netlist accept them unconnected.
- Every input of a cluster is tied low on the net ``spare_NNN_tie_lo``, driven by its ``spare_NNN_tie``, and every
  output is open. A change moves the pins it uses from the tie net to its own nets.
- Every spare is placed fixed and is don't-touch, so no repair, resizing or buffer removal changes it.
- Each spare flop's clock pin is already a sink of a clock tree. A new register must use a free spare flop on the
  clock it needs, because moving a clock pin would change the frozen tree. The clock report lists every spare flop
  with its clock (*Clock trunk*, section Spare flops). By clock the 82 spare flops of run p32 are 10 on the always-on
  ``clk_core`` branch, 34 on the actuator's regional clock, 24 on the accumulate clock, 7 on the solve clock, none on
  the capture clock, and 7 on ``clk_fabric``.
- Spare flops are outside the scan chains, so a register made from one is not tested by scan.
- ``make spare-report`` counts the spares by kind and clock on a final database, with those already connected.

No spare is connected in releases 3.0 to 3.3, and ``make spare-report`` on run p44 finds none. The clusters keep their
places, while the flops' clocks follow each layout's trees: on run p44 13 spare flops are on the always-on ``clk_core``
branch, 34 on the actuator's, 21 on the accumulate clock's, 7 on the solve clock's, none on the capture clock's and 7 on
``clk_fabric``. Within 30 um of the two places that ECO 2 changed, in the actuator and in ``u_core_regs``, the report
finds 15 and 15 free spare flops, each with about as many clusters' worth of free gates. Near the actuator these are 6
always-on, 6 actuator and 3 ``clk_fabric`` flops, and near ``u_core_regs`` 7 always-on, 1 actuator, 1 accumulate, 1
solve and 5 ``clk_fabric`` flops. Release 2.3 had connected 25 spares of release 2.2's layout for the SATURATED bit,
three of them flops.

Compact outline (release 3.1)
-----------------------------

Release 3.1 adds a second layout of release 3.0's netlist, the compact outline, for a front end that places eight
copies. It has the same function, ports, pin order, clocks, resets, registers and speed grades as the main outline.
Release 3.2 lays it out again with the revised clock tree, and release 3.3 from the repaired netlist (run p45). Its die
is 211.68 x 108.00 um (22,861 um\ :sup:`2`), with the core 2.16 um inside each edge. Eight copies take 182,892 um\
:sup:`2` of blocks against 219,680 um\ :sup:`2` on the main outline, 36,788 um\ :sup:`2` less. One row of eight compact
copies is 1,693.4 um of blocks against 1,857.6 um. The orientation rules, the keep-clear margin and the channels between
copies given above apply to both outlines.

The pins keep their edges, layers and order, at other positions:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Main outline (um)
     - Compact outline (um)
   * - west and east
     - ``tx_in_*``, ``tx_uplink`` and ``tx_out_*`` (34 and 33 pins)
     - y 87.61 to 112.67
     - y 88.24 to 102.73
   * - south
     - ``obs_in_*`` (65 pins)
     - x 188.27 to 211.31
     - x 176.36 to 190.76
   * - north
     - AXI, ``irq``, clocks, resets and scan (152 pins)
     - x 91.84 to 137.96, ``clk_core`` at 116.12
     - x 81.56 to 127.74, ``clk_core`` at 105.85

VDD and VSS are 20 M7 straps each, 0.544 um wide, from y 2.151 to y 105.849, at the main outline's pitch and offsets
(VSS at x 2.944 and VDD at x 3.584, plus multiples of 10.752 um). The M8 straps that the top adds over a copy follow the
rule given under Supply, over the 104 um of the compact straps. The static drop and the workload power of a compact
copy, from sign-off under the compact configurations (run s41), are:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1228.8 MHz
     - 1474.56 MHz
   * - static IR drop, VDD and VSS
     - 0.94% and 0.92%, at ``u_adapt.u_gram0.u_macro``
     - 1.12% and 1.10%, at ``u_adapt.u_gram0.u_macro``
   * - workload power at TT
     - 69.9 mW
     - 83.6 mW

The drop is higher than on the main outline, and its worst point moves to ``u_adapt.u_gram0.u_macro``. About the same
power is fed through 20 M7 straps of each rail against 22, which was not analysed further. Both figures rest on the
memories' typical-only views and are estimates.

The compact timing model at SS gives a minimum period of 648.5 ps for ``clk_core``, which meets both grades. The mean
clock arrivals at the registers, from which the port budgets count, are 254.5 ps on ``clk_core``, 264.6 ps on
``clk_fabric`` and 249.2 ps on ``clk_obs`` at SS (run s41).

A top takes every view of a copy from the folder of its outline and the file of its grade. The netlists of the two
outlines differ in their clock trees, repair and hold buffers, spares and chain order, and no view of one outline
serves the other:

.. list-table::
   :header-rows: 1

   * - View
     - Main outline, 1228.8 MHz
     - Main outline, 1474.56 MHz
     - Compact outline, 1228.8 MHz
     - Compact outline, 1474.56 MHz
   * - abstract, timing models, shift constraints, scan table, netlist digest
     - ``handoff/``
     - ``handoff/``
     - ``handoff/compact/``
     - ``handoff/compact/``
   * - functional constraints
     - ``handoff/hoylake_dpd.1228.func.sdc``
     - ``handoff/hoylake_dpd.1474.func.sdc``
     - ``handoff/compact/hoylake_dpd.1228.func.sdc``
     - ``handoff/compact/hoylake_dpd.1474.func.sdc``
   * - netlist, GDS and parasitics (built only)
     - ``build/handoff/``
     - ``build/handoff/``
     - ``build/handoff-compact/``
     - ``build/handoff-compact/``
   * - sign-off configuration
     - ``hoylake_dpd``
     - ``hoylake_dpd_1474``
     - ``hoylake_dpd_compact``
     - ``hoylake_dpd_compact_1474``

``make views`` and ``make handoff`` work on the main outline, and with ``OUTLINE=compact`` on the compact one. The
compact outline's layout picture is ``handoff/compact/layout.png``. Its clock figures, which a top balances to, are in
*Clock trunk* (section Release 3.3), and its chains in *hoylake_dpd scan hand-off* (sections Compact outline
(release 3.1) and Release 3.3). The compact layout holds 56 spare clusters of the same kit,
``spare_000`` to ``spare_055`` (896 spare cells, 80.8 um\ :sup:`2`, with 48 spare flops on ``clk_core`` and 8 on
``clk_fabric``), and ``make OUTLINE=compact spare-report`` on run p33 finds none connected. Releases 3.2 and 3.3 keep
that placement.

Earlier releases
----------------

The specification (*hoylake_dpd specification*, section Speed grade 1474.56 MHz) keeps the ports, their pin order,
the outline and the 16 scan chains of release 1.0 for release 2.0. The netlist, the clock tree and the flops of each
chain come from a new synthesis and layout, so a top built on the views of release 1.0 or 1.1 takes release 2.0 by
replacing every view, the scan chain table included. The views of releases 1.0 and 1.1 are rebuilt from their own
commits (*hoylake-dpd*, section Releases). A top built on the views of release 2.2 or 2.3 takes release 3.0 the same
way, by replacing every view, because synthesis, the chains and the clock tree are new.

For software, STATUS bit 11 is DROPPED and IRQ_ENABLE bit 11 enables it onto ``irq``, as in release 1.1. A driver
written for release 1.0 that enabled every sticky bit will see ``irq`` rise for dropped transmit samples.
