ECO 1: the sticky DROPPED status bit (runs e2 and e3)
=====================================================

ECO 1 gives STATUS bit 11, reserved in release 1.0, the meaning DROPPED: sticky, write 1 to clear, set by every
dropped valid transmit sample, and enabled onto ``irq`` by IRQ_ENABLE bit 11. In the RTL it is the missing set term of
``sticky[3]`` in ``dpd_core_regs`` (``eco/rtl.patch``). The ECO was made on the routed final database of release 1.0
by ``eco/layout.tcl``, and the release's own hold repair and final stages then ran on its result unchanged.

What was added, and where
-------------------------

The released netlist already holds ``u_core_regs.sticky[3]``. Synthesis kept the flop, because its reset and hold
terms do not prove it constant, and the layout made it a scan flop, the 468th of chain 8 on ``clk_core``, clocked
from the leaf net ``clknet_leaf_7_clock_core_always_on3773`` with the other sticky bits. So the ECO adds no register, and the scan
chains and the clock tree are those of release 1.0. Two next states change:

- ``sticky[3]`` takes the OR of its present logic and the drop event outside reset;
- ``ack_rdata[11]`` takes the OR of its present logic and the drop event for a STATUS read taken by the core in the
  same cycle, since STATUS shows the events of the cycle in which it is read. The old term for that read was
  ``sticky[3]`` alone.

``irq`` needs no change, because the released interrupt logic already ORs ``sticky[3]`` with IRQ_ENABLE bit 11.

.. list-table::
   :header-rows: 1

   * - Cell
     - Type
     - Place (um)
     - Function
   * - ``eco1_drop_set``
     - NOR2x1
     - 102.3, 86.1
     - drop event outside reset
   * - ``eco1_sticky_next``
     - OR2x2
     - 107.6, 83.4
     - new D of ``sticky[3]``
   * - ``eco1_address_high``
     - AND5x1
     - 109.1, 112.9
     - address bits 9 to 5 low
   * - ``eco1_address_low_read``
     - AND5x1
     - 109.6, 96.4
     - address bits 4, 3, 1, 0 low and a read
   * - ``eco1_request``
     - XOR2x2 (LVT)
     - 112.4, 95.0
     - request toggle against the core's copy
   * - ``eco1_capture_read``
     - BUFx2
     - 189.4, 81.5
     - copy of ``cap_rd_req`` for the long wire
   * - ``eco1_take``
     - AND4x1
     - 114.4, 85.9
     - request taken, nothing waiting
   * - ``eco1_status_drop``
     - NOR3x1
     - 104.5, 93.7
     - address bit 2, drop event, outside reset
   * - ``eco1_read_drop``
     - AND4x1
     - 109.4, 97.5
     - STATUS read taken in a drop cycle
   * - ``eco1_read_data_next``
     - OR2x2
     - 117.8, 88.0
     - new D of ``ack_rdata[11]``

The script finds every released signal by its register's name and reads it from the flop's QN, takes out the
fillers, starts each new cell at the middle of the cells that it connects to and legalizes it with every released
cell locked. It then destroys the wires of the nets whose pins changed, routes them globally and in detail, and
checks that no released cell moved, changed size or went away. The XOR is an LVT cell because the layout stages,
which load the slow and the fast libraries in one session, find no fast-corner arc to match the A pin of the RVT
XOR cells and leave it untimed at FF (STA-1122). Sign-off loads one corner a session.

.. image:: eco1_region.png
   :alt: the ECO's region of the final layout of run e3, its ten cells and their nets highlighted

Targets
-------

The estimate that the ``[[goal]]`` entries of ``signoff/hoylake_dpd_eco.toml`` hold the ECO to:

- Cells added, 10. Two gates for the set term, seven for the read term (two address ANDs, the toggle XOR, the
  take AND, the NOR3 of bit 2, the drop and the reset, the AND that joins them and the OR into the D pin) and the
  buffer beside ``cap_rd_req``. The shortest new path had 44.8 ps of hold slack at FF in run e2, above the hold
  stage's 5 ps margin, and every new net drives a single pin, so no repair buffer was expected.
- Nets routed again, 30. The ten new nets, the two former D nets, and the 18 released nets that gain a pin: ten
  address bits, ``req_write``, ``req_toggle``, ``seen_toggle``, ``swap_req``, ``host_wr_req``, ``cap_rd_req``,
  ``evt_drop`` and the synchronized core reset.
- Cells moved and cells removed, 0. Fillers are not counted by the frozen check, and the final stage places them
  again.

Sign-off measured exactly these in run e3 (``cells_added`` 10, ``nets_rerouted`` 30, ``cells_moved`` 0,
``cells_removed`` 0, ``cells_resized`` 0), and its frozen check found no change to the ports, pins, pin order,
outline, placement or clock tree. Its equivalence check proved all 7,561 register next states of the layout equal to
the patched RTL's synthesis.

Runs
----

Run e2 was the first layout, with nine cells: ``eco1_take`` read ``cap_rd_req`` straight from its flop, which stands
about 80 um east of the other request registers. It passed every sign-off check but record, which had no row for
the new configuration yet, and met its targets of 9 cells and 29 nets. ``make eco-new-paths`` then showed what the
long wire cost the released paths that start at that flop:

.. code-block:: text

   release 1.0  new paths: from u_core_regs.cap_rd_req$_SDFFE_PP0P_    max      168.7 ps  to u_core_regs.capture_sample[2]$_SDFFE_PP0P_/D
   run e2       new paths: from u_core_regs.cap_rd_req$_SDFFE_PP0P_    max       52.4 ps  to u_core_regs.capture_sample[2]$_SDFFE_PP0P_/D

The flop's QN (an SDFHx1) drove 15.7 fF with a 156 ps slew. Run e3 puts a buffer beside the flop to drive the wire,
and the same path came back to 159.6 ps. Run e3 gave SIGNOFF PASS, 31 checks passed, with the record written.

Setup and hold, from sign-off's slack check with its own parasitics:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Release 1.0 (run s9)
     - ECO 1 (run e3)
   * - setup, func, SS
     - +21.3
     - +21.3
   * - setup, func, FF
     - +222.3
     - +222.8
   * - hold, func, FF
     - +6.4
     - +6.4
   * - hold, func, SS
     - +26.4
     - +26.4
   * - setup, shift, SS
     - +5,589.3
     - +5,590.1
   * - hold, shift, FF
     - +5.1
     - +5.2
   * - hold, shift, SS
     - +22.7
     - +23.5

The worst paths into the two changed registers, from ``make eco-new-paths``:

.. list-table::
   :header-rows: 1

   * - End
     - Release 1.0 (run s9)
     - ECO 1 (run e3)
   * - ``sticky[3]/D``, setup at SS
     - +211.0 ps from ``req_addr[7]``
     - +130.3 ps from ``req_addr[4]``
   * - ``ack_rdata[11]/D``, setup at SS
     - +212.4 ps from ``req_toggle``
     - +132.7 ps from ``req_toggle``
   * - ``sticky[3]/D``, hold at FF
     - +41.2 ps from ``sticky[3]``
     - +52.1 ps from the core reset synchronizer
   * - ``ack_rdata[11]/D``, hold at FF
     - +52.7 ps from ``sticky[3]``
     - +48.5 ps from ``req_addr[0]``

Both setup ends lost about 80 ps to the OR in front of their D pins and the longer wires to it, and keep more than
six times the design's worst slack. The worst setup path through the new logic itself runs from ``cap_rd_req``
through the buffer, ``eco1_take``, ``eco1_read_drop`` and ``eco1_read_data_next`` to ``ack_rdata[11]``, at +351.1 ps.
The released registers that the ECO loads lost 9 to 23 ps of setup slack on paths to released ends at SS, most of
all ``evt_drop`` (+313.6 to +291.1 ps, to ``drop_count[3]``). For ``req_toggle``, ``req_write``, ``seen_toggle``,
``swap_req`` and seven address bits the worst path now ends at one of the two changed registers above. Hold at FF
from the same registers rose or fell by at most 10 ps and stayed at +21.8 ps or more.

The project's own scripts passed on the layout of run e3: the clock report (every figure as in release 1.0, 52,830
instances, utilization 57.1%), the scan shift simulation of all 16 chains, the scan table check of
``handoff/eco1/hoylake_dpd.scan.csv`` against its netlist (the table equals the release's), and the four-state
simulation with ``eco/xprop.patch``. That patch clears the sticky bits before the released four-state testbench
expects ``irq`` low, since the samples that it offers in the uplink slot after reset now set DROPPED.

Not checked
-----------

- The ECO's cells are timed with the same typical-only memory views and flat derate as release 1.0, so the figures
  that pass through a memory stay estimates.
- The ECO was not repeated on a release 1.0 database built on another machine; ``make signoff`` rebuilds 1.0 and
  then the ECO from a clean checkout, which is how release 1.1 was run.
- The testbench's limits for DROPPED are listed in ``doc/verification.rst`` (ECO 1): with both clears winning over a
  same-cycle drop the testbench cannot tell the design from one whose register writes take a cycle longer.
