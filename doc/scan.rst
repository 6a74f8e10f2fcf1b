hoylake_dpd scan hand-off
=========================

Every flop of hoylake_dpd is a mux-scan flop (``SDFHx*``) on one of 16 chains, except the spare flops kept for
metal-only changes. Those stand outside the chains, and the scan table's last line and the project's scan checks count
them. The three registers of the SATURATED bit (``u_actuator.evt_saturated``, ``u_core_regs.sticky[6]`` and
``u_core_regs.irq_enable[6]``) are ordinary synthesized registers in release 3.0, stitched, tested and counted like
every other. In release 2.3 ECO 2 had made them from spare flops in the metal layers, outside the chains, so scan did
not test them there. The block has no test compression, test points or memory test logic. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``, and ``scan_en`` selects the scan input of every flop and opens every clock gate, the
four regional gates and the 133 leaf gates alike. No chain leaves the clock tree of its clock port, so the chains need
no lockup latches. Release 3.3 comes from a new synthesis (42,008 cells, 8,944 registers) and a new layout. Its final
database (run p44, on which run s40 ran sign-off) holds 8,944 scan flops, one for every register:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock port and clock
     - Flops per chain
     - Chains that invert
   * - 0 to 13
     - ``clk_core``
     - 584 or 585
     - 1, 2, 3, 5, 6, 7, 8, 10, 11, 12 and 13
   * - 14
     - ``clk_fabric``
     - 158
     - none
   * - 15
     - ``clk_obs``
     - 599
     - 15

The chain table ``handoff/hoylake_dpd.scan.csv`` gives each chain's ports, clock, length, first and last flop and
whether it inverts. ``make scan-table`` writes it from the final database, by tracing every chain from ``scan_out`` back
to ``scan_in`` in the netlist written from that database. The clock of a chain is the port that the clock nets of its
flops lead back to, named as in the functional constraints. ``make scan-table-check`` traces again and fails on any
difference from the committed table. Both read the database named by ``SCAN_INPUT``, ``build/pnr/5_final.odb`` by
default. Instance names are those of the hand-off netlist, where they are escaped identifiers, without the leading
backslash.

The last line of the table counts the spare flops by clock port. A spare flop is named ``spare_NNN_dff`` and is a
``DFFHQNx1_ASAP7_75t_R``, and it is the one flop that stands outside the chains. The chain tracer, the scan table check,
the shift simulation and the floorplan check count the spare flops as that exception and fail when a chain passes
through a spare cell, when a scan flop has a spare name or when a spare flop is of another cell. On release 2.1's final
database the line reads ``0 spare flops``. On release 2.2's (runs p21 and p23) it reads
``83 spare flops outside the chains`` with ``clk_core 77, clk_fabric 6``, and ECO 2's layout leaves it so, because its
three registers keep their spare names. On release 3.0's (run p32) it reads ``82 spare flops outside the chains`` with
``clk_core 75, clk_fabric 7``, none of them connected, and the SATURATED registers carry their RTL names as scan flops.

Chain construction
------------------

Synthesis maps every register to ``DFFHQNx*``. After the floorplan each of these is replaced by the ``SDFHx*`` of the
same drive and threshold voltage on the same clock, data and output nets. Neither cell has a Q output, so the function
is unchanged, and each scan flop passes its scan input to ``QN`` inverted. No scan flop of the kit has an asynchronous
reset, which is why every reset in the design is synchronous behind its synchronizer.

After the first global placement the chains are stitched by location. The clock domain of each flop is traced from its
clock pin to a clock port. The ``clk_core`` flops are sorted from west to east and cut into 14 strips of equal count.
Each strip forms one chain, and so do the ``clk_fabric`` flops and the ``clk_obs`` flops. A chain runs south through the
west half of its strip and back north through the east half, in bands of 2.16 um crossed in alternate directions, so
that both ends lie near the scan ports on the north edge. A synchronizer flop never closes a chain, so that no
synchronizer stage drives a scan output. The ``clk_core`` chains cross the regional gates freely, since all of them are
open in shift. From release 3.2 the clock-tree stage reorders the flops of each chain by leaf net before its hold
repair (section Release 3.2).

``scan_en`` reaches each chain through a buffer of its own, and that buffer drives the chain's leaf buffers, which drive
the flops' ``SE`` pins. Timing-driven placement moves flops after the stitch, so the place stage then makes the leaves
anew from the flops' places (``flow/scan_enable_leaves.tcl``). It sorts the flops of each chain into bins of 20 by
20 um, splits the flops of a bin, taken from south to north, into equal leaves of at most 24, and places each leaf
buffer (BUFx4) at the centre of its flops. The chain's buffer becomes a BUFx12 at the centre of its leaves. Both kinds
are kept from timing repair. In run p32 the place stage regrouped the stitch's 382 leaves into 496, so the final
netlist holds 16 chain buffers (``BUFx12_ASAP7_75t_R``) and 496 leaf buffers (``BUFx4_ASAP7_75t_R``), whose leaves take
at most 24 flops, 18.0 on average.

Timing repair may still buffer the nets around them. In run p32, 12 of the chain buffers take ``scan_en`` through one
of two repair buffers, a BUFx2 for chains 0 to 5 and a BUFx3 for chains 9 to 13 and 15, and the other four (chains 6,
7, 8 and 14) straight from the port. On three chains some leaves hang behind repair buffers on the chain's net: 5
leaves of chain 3 behind a BUFx2, 14 of chain 4 behind one or two BUFx3, and 10 of chain 5 behind a BUFx5.

The 137 clock gates take ``scan_en`` on their ``SE`` pin through a net of their own, which neither the chain buffers
nor the leaves drive. In run p32 timing repair buffered it as a tree from the port: a BUFx5 at the port drives the ten
gain table gates and a BUFx2, and the BUFx2 drives 16 gates, a BUFx2, a BUFx5 and a BUFx3 with three more BUFx3 below
it. Counted in the hand-off netlist, 10 gates hang behind one repair buffer, 16 behind two, 56 behind three, 27
behind four and 28 behind five. The accumulate, capture and solve gates sit behind three (BUFx5, BUFx2 and BUFx3), and
the actuator gate behind two (the BUFx5 and the BUFx2). No hold buffer lies on the net, where release 2.2 had an
``HB1xp67`` in front of the actuator gate.

Each ``scan_out[k]`` is driven by an AND of the chain's last ``QN`` with the chain's scan-enable net, followed by an
output buffer. The stitch adds no inverter, so a chain inverts end to end exactly when its length is odd.

Shift mode
----------

The shift constraints (``constraints/hoylake_dpd.shift.sdc``) define the mode that sign-off times:

.. list-table::
   :header-rows: 1

   * - Signal
     - Shift condition
   * - ``scan_en``
     - 1, held by case analysis
   * - ``clk_core``, ``clk_fabric``, ``clk_obs``
     - one tester clock ``clk_scan`` into all three, 10 ns period, high for the first 5 ns
   * - ``scan_in`` and every other data input
     - input delay at most 4 ns (40% of the period) and at least 0 from the mean clock arrival
   * - ``scan_out`` and every other output
     - output delay at most 4 ns and at least 0
   * - ``rst_core_n``, ``rst_fabric_n``, ``rst_obs_n``
     - asynchronous, timed only to their synchronizers' first stages within one scan period, hold not checked

Clock uncertainty in shift is 50 ps for setup and 10 ps for hold. The level of the reset ports does not affect shifting,
because no flop has an asynchronous reset and ``scan_en`` overrides every data input. The top should still hold them
inactive (high) through a pattern, because in a capture cycle the synchronizers' first stages load the reset level. The
project's shift simulation holds them asserted (low), to show that shifting does not depend on them, and holds every
functional input at 0.

That simulation (``tests/scan``) loads a flush, a marker and a random word into all chains at once, changing ``scan_in``
and sampling ``scan_out`` at each falling clock edge, and checks each chain's measured length and inversion against the
traced netlist. On release 3.0's final database (run p32, in run s31) it measured all 16 chains at their traced
lengths with no mismatch (``scan: 16 passed, 0 failed``).

ATPG assumptions left to the top
--------------------------------

No ATPG, fault simulation or capture-mode timing is run for this block. The items below are not checked here and must be
modelled or constrained by the top-level test setup.

Capture mode
~~~~~~~~~~~~

Capture is ``scan_en`` low, which selects the data input of every flop and hands each regional gate back to its
functional enable. It is not one of the two signed-off modes (``func`` and ``shift``), so it has no constraints of its
own. In the functional constraints ``clk_core`` and ``clk_fabric`` are timed against each other both ways, while paths
between ``clk_obs`` and ``clk_core`` are only bounded by one core period with hold not checked. A capture that pulses
``clk_obs`` together with another clock from one tester source gives these crossings an edge relation whose hold the
block does not check. The top must either capture ``clk_obs`` in a window of its own or treat the flops that capture
across the crossing as unknown.

Regional clock gates
~~~~~~~~~~~~~~~~~~~~

The four gates are integrated clock-gating cells (``ICGx4_ASAP7_75t_SL`` in the final netlist), whose enable is latched
while the clock is low. Their test enable pin ``SE`` is not tied. It takes ``scan_en`` through the repair buffers given
under Chain construction. The block has no separate test-mode input. In capture each gate passes the capture edge only
if its functional enable is set. That enable is a flop of ``dpd_sequencer``, and the synchronized core reset also holds
every gate open. ATPG must model the gating cell and load the enable flop, or the reset synchronizer, to capture into a
region. The flops behind each gate can be counted in the netlist that ``make scan-netlist`` writes from the final
database (the scan table check runs it at the end of ``make signoff``), by following the gate's output through the
clock buffers and the leaf gates to the flops' clock pins. The spare flops are sinks of the regional trees as well, so
the scan flop count of each regional gate equals the clock report's sink count for the region
(``make clock-report-final``) less the macro clock pins and the spare flops. The counts below are run p32's, taken that
way from the clock report in run s31, and with the fabric and observation chains they add up to the 8,941 flops of the
scan table:

.. list-table::
   :header-rows: 1

   * - Gate
     - Region
     - Clock report sinks
     - Scan flops
     - Spare flops
     - Macro clock pins behind it
   * - ``u_cg_act.u_icg``
     - actuator
     - 2,409
     - 2,370
     - 34
     - read clocks of ``u_gt0`` to ``u_gt4``
   * - ``u_cg_cap.u_icg``
     - capture
     - 341
     - 339
     - 0
     - ``u_adapt.u_cap_tx``, ``u_adapt.u_cap_obs``
   * - ``u_cg_acc.u_icg``
     - accumulate
     - 3,481
     - 3,451
     - 24
     - ``u_adapt.u_basis0``, ``u_adapt.u_basis1``, ``u_adapt.u_gram0`` and ``u_adapt.u_gram1`` (six pins)
   * - ``u_cg_slv.u_icg``
     - solve
     - 1,653
     - 1,641
     - 7
     - write clocks of ``u_gt0`` to ``u_gt4``
   * - none
     - always-on ``clk_core``
     - 330
     - 384
     - 10
     -

The always-on scan count includes the 64 registers of OBS_GAIN and LAMBDA behind their own leaf gates, which the clock
report lists apart from the region's 330 sinks (320 scan flops and 10 spare flops). Against release 2.2 the actuator
gate has one scan flop more (``u_actuator.evt_saturated``) and the always-on branch two (``u_core_regs.sticky[6]`` and
``u_core_regs.irq_enable[6]``).

Leaf clock gates
~~~~~~~~~~~~~~~~

Release 2.1 adds 133 leaf gates, all ``ICGx8DC_ASAP7_75t_SL`` in release 3.0's final netlist (run p32). Eighteen
stand in front of the 18 memory clock pins, one each. The other 115 stand in front of register banks of up to 32 flops,
3,388 scan flops in all, and no spare flop. Of the 133, 107 lie under the regional gates, 2 on the always-on branch and
24 in front of the observation FIFO's words on ``clk_obs``. Their ``SE`` pins take ``scan_en`` as the regional gates'
do, so every leaf gate is open in shift and the chains shift through them. In capture a memory gate passes the edge only
if the enable that its port samples (``ren``, ``wen`` or ``ce``) is set, and a bank gate only if the bank's load enable
is set, or for OBS_GAIN and LAMBDA while the core reset is asserted. ATPG must model these gates like the regional
ones, or the flops behind a closed gate keep their values through the capture.

Memories
~~~~~~~~

The 11 macros (seven ``fakeregfile_128x64``, two ``fakeram_256x128`` and two ``fakeram7_64x256``, each the ``u_macro``
of a wrapper named in the table above) have no bypass and no scan collar. Their read data are unknown to ATPG unless the
top supplies a model for each, and without one the logic between the read data and the next flops loses coverage. Every
macro clock pin sits behind its own leaf gate under a regional gate, and both are open in shift, so the macros are
clocked on every shift cycle with inputs that follow the chain contents. A macro can therefore be written during a
load, and its contents are not kept from one pattern to the next.

Synchronizers
~~~~~~~~~~~~~

Every synchronizer flop is a scan flop on a chain, and none ends a chain. They are the three reset synchronizers
(``u_rst_core_sync``, ``u_rst_fabric_sync``, ``u_rst_obs_sync``), the write pointer, write request and write acknowledge
synchronizers into ``clk_core`` and the read request and read acknowledge synchronizers into ``clk_obs``, all in
``u_obs_fifo``. Where a first stage's source domain is pulsed in the same capture, the block does not check hold into
that stage, so ATPG should treat its captured value as unknown. The reset synchronizers' first stages capture the reset
ports, which the tester drives. Because every reset is synchronous behind its synchronizer, ATPG controls the internal
resets through the last stages: the fourth of ``u_rst_core_sync``, the third of ``u_rst_fabric_sync`` and the second of
``u_rst_obs_sync``. The AXI slave's ready outputs also depend on every stage of the first two after their first.

Observation FIFO
~~~~~~~~~~~~~~~~

The FIFO's eight 65-bit words are 520 flops in ``clk_obs`` on chain 15, behind the word gates that ``scan_en`` opens,
so they load and unload like any other flop. The
``clk_core`` read side takes a word through the read-address multiplexer with no synchronizer on the data, once the
synchronized write pointer shows it written. In capture these words reach ``clk_core`` flops directly across the
asynchronous crossing described under capture mode.

Inverted chains
~~~~~~~~~~~~~~~

Chains 1, 2, 3, 5, 6, 7, 8, 10, 11, 12, 13 and 15 invert from ``scan_in`` to ``scan_out``, because each has an odd
number of flops and each flop inverts. The table's inversion column gives this for every chain. Successive flops of a
chain hold the shifted bit in alternating polarity, so the top's patterns must take each flop's polarity from the
netlist and each chain's inversion from the table.

Scan output gating
~~~~~~~~~~~~~~~~~~

While ``scan_en`` is low every ``scan_out`` is 0, which keeps the outputs known after reset in functional mode. The
value that a capture leaves in a chain's last flop therefore appears at ``scan_out`` only once ``scan_en`` is high
again, and a tester that strobes ``scan_out`` in the capture cycle reads 0.

Compact outline (release 3.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact outline's layout (run p45 in release 3.3) takes the same netlist through the same swap and stitch. It has
the same 8,944 scan flops in 16 chains of the same lengths and inversions: 584 or 585 flops on chains 0 to 13, 158 on
chain 14 and 599 on chain 15. The stitch by location follows the new placement, and the order of the flops within each
chain differs from the main outline's. The chain table of the compact outline is
``handoff/compact/hoylake_dpd.scan.csv``, and a top takes the table of the outline that it places. The compact outline
holds 56 spare flops outside the chains (48 on ``clk_core``, 8 on ``clk_fabric``). The scan shift simulation, the scan
table check and the four-state simulation run on the compact outline's final database in ``make signoff``, as on the
main outline's.

Release 3.2
~~~~~~~~~~~

The stitch by location is made at the first global placement, before the clock trees exist, and about half of its
stitches ran between registers on different leaf nets of a tree. Such a stitch needs a hold cell whenever its
capturing register is clocked later than its launching one, and on the trees of release 3.2 without a new stitch those
stitches took 893 of the 953 padded ones (run p34). The clock-tree stage therefore restitches every chain once the
trees are final and before its hold repair. A chain keeps its flops, its length and its closing flop. Its other flops
are grouped by the leaf net of their clock pin, and the groups follow each other in the order of their flops' mean
place in the stitch by location, so that the chain still runs through its strip. Within a group the chain goes from
the flop nearest the last one to the nearest left. A first version kept the old order within each group, and its
stitches were 29% longer from cell to cell (run p36), which cost wire and power. The stitch buffers that timing repair
had put on the old stitches are removed with them. The ``scan_en`` leaves are not changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Main outline (run p42)
     - Compact outline (run p43)
   * - stitches between leaf nets, before and after the restitch
     - 4,415, 647
     - 4,391, 625
   * - padded stitches within a leaf net, between leaf nets (``make hold-cells``)
     - 71 of 8,276, 115 of 647
     - 111 of 8,300, 145 of 625
   * - hold cells on scan inputs (release 3.1)
     - 217 (1,126)
     - 297 (1,240)

The first flop of 9 chains on the main outline and 8 on the compact one changed, so both scan tables were written
again (``make scan-table``).

Release 3.3
~~~~~~~~~~~

The core reset synchronizer has four stages and the fabric reset synchronizer three, so the design has three flops more,
two on ``clk_core`` and one on ``clk_fabric``. Both outlines were laid out again (runs p44 and p45), with the same swap,
stitch by location and restitch by leaf net. Chain 14 holds 158 flops and no longer inverts, chains 0 to 13 hold 8,187
flops, still 584 or 585 each, and both scan tables were written again. The scan shift simulation passed all 16 chains on
both outlines in run s41.
