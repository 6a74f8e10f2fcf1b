Shift-mode hold repair of release 3.0 (runs h1 to h5)
=====================================================

The route ECO stage (``flow/eco.tcl``) times each mode in a session of its own and repairs hold when an end lies
under its 5 ps margin at FF. In release 2.2 (run p23) the shift session added 568 cells for 28 ends, where release
2.1 (run p18) needed none, and the core-to-fabric crossing lost 72 ps at 1474.56 MHz. The figures below come from
``scripts/shift_hold_report.tcl`` and from one-off sessions on the databases of runs p18 and p23 (read, not rebuilt),
with the parasitics that each ECO session or the final stage extracted. Runs h1 to h4 ran the layout stages at 4
threads. The script reads the database in ``ODB_FILE`` and, as its variables ask, lists the ends under
``HOLD_MARGIN`` at FF (``SDC_FILE``, ``SPEF_FILE``), writes the instance names (``CELLS_OUT``) or the chain order
(``CHAINS_OUT``), or lists the cells added since an earlier list of names (``CELLS_BEFORE``) by the net that they hang
from.

The 28 ends
-----------

Run p23's routed database, timed in shift mode at FF as the ECO session times it, gives the same 28 ends and the same
worst slack:

.. code-block:: text

   shift hold: 28 ends under 5 ps at ff
   end    0.1  D    obs_in_i1[9] (port) -> u_obs_fifo.obs_word[41]$_DFF_P_/D (clk_obs)
   end    0.5  D    obs_in_i1[10] (port) -> u_obs_fifo.obs_word[42]$_DFF_P_/D (clk_obs)
   end    0.6  D    obs_in_i1[7] (port) -> u_obs_fifo.obs_word[39]$_DFF_P_/D (clk_obs)

All 28 are of one class:

.. list-table::
   :header-rows: 1

   * - Pin
     - Launch
     - Capture branch
     - Ends
     - Shift slack at FF
     - Func slack at FF
   * - ``D`` of ``u_obs_fifo.obs_word``
     - ports ``obs_in_i0`` (5), ``obs_in_q0`` (11), ``obs_in_i1`` (10), ``obs_in_q1`` (2)
     - ``clk_obs``, always-on (no gate)
     - 28
     - +0.1 to +5.0 ps
     - +6.3 to +11.1 ps

No scan-in hop and no register-to-register crossing is among them. Shift mode reads each end 6.2 ps lower than func
mode because the two modes refer the ports' minimum input delay of 0 to different registers. In func mode it is the
register nearest the mean ``clk_obs`` arrival (158.3 ps at FF), and in shift mode the register nearest the mean
arrival of all three trees under ``clk_scan`` (152.1 ps). In run p18 the same end had +11.2 ps in func mode and
+9.4 ps in shift, with references of 156.7 and 155.0 ps. Against run p18 the capture clock of ``obs_word[41]`` also
came 4.5 ps later (186.4 ps), and its library hold time rose from 0.2 to 3.7 ps.

The cells
---------

Comparing run p23's ECO database with its routed database gives 568 added cells on 470 nets, each net serving one pin:

.. list-table::
   :header-rows: 1

   * - Pin served
     - Launch and capture
     - Nets
     - Shift slack before
   * - ``D``
     - ports into ``clk_obs`` (``obs_word``), 28 of them the ends above
     - 65
     - +0.1 to +13.7 ps
   * - ``D``
     - ports into ``clk_fabric`` (AXI registers, ``s_axi_bvalid`` among them)
     - 50
     - +8.1 to +21.8 ps
   * - ``D``
     - ``clk_core`` registers into ``clk_core`` (37), ``clk_fabric`` (1) and ``clk_obs`` (2)
     - 40
     - +5.9 to +23.7 ps
   * - ``SI``
     - scan hops, 31 within one clock branch, 214 across leaf or bank gate branches, 3 from ``scan_in``
     - 248
     - +8.4 to +21.8 ps
   * - gate and macro inputs
     - ports into ``clk_fabric`` (51), ``clk_core`` registers into macro data pins (16)
     - 67
     - +8.1 to +25.9 ps

Only the 28 ends were under the margin. The other 442 nets met it in both modes, with the same slack in each for the
scan hops, and took cells because the hold repair also pads ends that meet its margin narrowly. The shift session
sees a 10 ns period, so the padding costs nothing in its own timing. One of those nets is the last segment into
``u_axi_regs.s_axi_bvalid``, which served the hold of ``s_axi_bready`` (+12.8 ps in shift before the repair) and is
shared with the core-to-fabric path from ``u_rst_core_sync.stage2``:

.. code-block:: text

   net net5282 from hold5950/Y, 2 cells, 0 other loads, serves u_axi_regs.s_axi_bvalid$_DFFE_PP_/D

These two ``HB1xp67`` took the crossing from +208.5 ps in run p18 to +115.8 ps in run p23 at SS (flow parasitics). No
net of a crossing register's output took a cell for a scan-in.

Chain order
-----------

The chain order of run p23 equals run p18's flop for flop: all 8,922 hops of the 16 chains are the same. The stitch
runs on the first global placement, before the spares are inserted, so the spares cannot move it. About 2,570 hops in
each run cross from one leaf or bank gate branch to another, and the tightest of them had +8.4 ps in run p23, in both
modes. The stitch is therefore left as it is.

Fix
---

The shift session no longer calls the general hold repair. Each end under the margin gets an ``HB1xp67`` on its own
pin (``insert_buffer -load_pins``), up to three in a row, so that no cell goes on a net that other ends share. A
delay cell is put only where the end keeps 50 ps of func-mode setup at SS, which the shift session cannot time
itself, so each func session writes the ends under 100 ps of setup at SS and the next shift session reads them. An
end that is refused stays in the stage's list of ends left under the margin. Func sessions repair as before.

Run h3 ran the old script at 4 threads on run p23's routed database and wrote run p23's ECO database again byte for
byte. Run h4 ran the new one on the same database, followed by the final stage:

.. code-block:: text

   eco: shift before, hold at ff WNS 0.1 ps TNS 0.0 ps, 28 ends under 5 ps (extracted parasitics)
   eco: shift, 28 delay cells inserted at end pins
   eco: shift, 28 cells added, 0 resized, 0 removed, 28 placed anew, 56 nets to route again
   eco: shift after, hold at ff WNS 5.1 ps TNS 0.0 ps, 0 ends under 5 ps (extracted parasitics)

Every one of the 28 cells sits on an ``obs_word`` data pin. The following func session found hold at +7.7 ps and setup
unchanged at +11.1 ps.

A shift session run alone on the same database, with a func list that gave ``obs_word[41]`` 10 ps of setup, put cells
on the other 27 ends and left that one under the margin:

.. code-block:: text

   eco: shift, u_obs_fifo.obs_word[41]$_DFF_P_/D left without a delay cell (setup)
   eco: shift, left under the margin: u_obs_fifo.obs_word[41]$_DFF_P_/D 0.1 ps

The folded design of release 3.0
--------------------------------

Run h1 took the folded design's synthesis and floorplan through placement, the clock tree, routing, the ECO stage with
the new script and the final stage. Its placed and final DEFs equal those of the same sources built at 8 threads with
the old script. Run h2 ran the old ECO script on run h1's routed database. Neither repaired anything, since the worst
shift end has +7.5 ps (a scan hop between two of the observation FIFO's word gate branches) and the ``obs_word``
ports have +11.6 ps or more:

.. code-block:: text

   eco: shift before, hold at ff WNS 7.5 ps TNS 0.0 ps, 0 ends under 5 ps (extracted parasitics)
   eco: shift, nothing repaired

Run h5 ran ``signoff run signoff/hoylake_dpd_1474.toml --only slack`` on run h1's final database. It passed, with
+18.2 ps of setup at SS and +7.5 ps of hold at FF in both modes, the worst hold end being the same scan hop:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 319 s
   figures: period_ns=0.6781 setup_slack_ns=0.018185 hold_slack_ns=0.00746

The folded design's worst core-to-fabric path carries no ECO cell. It runs from ``u_rst_core_sync.stage2`` into
``u_axi_regs.pending_fail`` through ``rebuffer1981`` on the reset synchronizer's output tree, which the clock-tree
stage turned from a ``BUFx2`` into an ``HB1xp67`` (63.1 ps at SS). Every path through that cell keeps 76 ps or more
of hold at FF in both modes in the final database.

Results
-------

Each figure comes from a session on the run's final database at 1474.56 MHz, with the specification's uncertainties
(10 ps of hold in both modes) and the parasitics that its final stage extracted, unless sign-off's are named. Run
h2's final database is run h1's, because its ECO stage wrote the routed database unchanged. The final stage's
parasitics read the core-to-fabric crossing 7.4 and 7.6 ps lower than sign-off's in runs p18 and p23.

.. list-table::
   :header-rows: 1

   * - Figure
     - p18 (release 2.1)
     - p23 (release 2.2)
     - h2 (folded, old script)
     - h1 (folded, new script)
     - h4 (p23 routing, new script)
   * - shift-mode hold cells
     - 0
     - 568
     - 0
     - 0
     - 28
   * - shift hold WNS at FF
     - +4.4 ps
     - +9.9 ps
     - +7.5 ps
     - +7.5 ps
     - +5.7 ps
   * - func hold WNS at FF
     - +7.6 ps
     - +9.9 ps
     - +7.5 ps
     - +7.5 ps
     - +7.9 ps
   * - core to fabric at SS, worst path
     - +188.1 ps
     - +115.8 ps
     - +162.7 ps
     - +162.7 ps
     - +148.4 ps
   * - core to fabric at SS, sign-off's parasitics
     - +195.5 ps (run s14)
     - +123.4 ps (run s18)
     - +165.6 ps (run h5)
     - +165.6 ps (run h5)
     - not run
   * - core to ``s_axi_bvalid`` at SS
     - +208.5 ps
     - +115.8 ps
     - +164.4 ps
     - +164.4 ps
     - +174.4 ps
   * - input port hold at FF, func and shift
     - +8.8, +4.4 ps
     - +26.7, +27.4 ps
     - +9.4, +11.6 ps
     - +9.4, +11.6 ps
     - +7.9, +5.7 ps
   * - worst setup at SS, func
     - +10.0 ps
     - +11.1 ps
     - +11.1 ps
     - +11.1 ps
     - +11.1 ps

In run h4 the worst crossing path is ``u_core_regs.ack_toggle`` to ``s_axi_rdata[5]``, which took no ECO cell. The
remaining 40 ps against run p18 lie in buffering that the ECO stage does not change, such as ``rebuffer3737`` (an
``INVx1`` in SLVT, 63.1 ps at SS), already present in run p23's clock-tree database.

Checks on run h1: ``make scantest`` measured all 16 chains at their traced lengths (584 or 585 flops on the 14
``clk_core`` chains, 157 and 599 on the others, ``SCAN PASS``), and ``make floorplan-check-only`` passed with 8,941
flops on the chains and 82 spare flops outside them.

Failed and not checked
----------------------

``make scan-table-check`` fails on run h1 with 46 differences against the committed table, which is release 2.2's:
31 first or last flops, seven chain lengths (each by one flop) with their inversion, and the spare flop line (82
against 83). The folded synthesis adds three flops and moves the chains' ends, so the table must be written again
from the folded design's final database with ``make scan-table``, which was not done here. The core-to-fabric aim
(within 10 ps of release 2.1's +195.5 ps) is not met on the folded design, whose shortfall lies in the clock-tree
stage and not in the ECO stage. Sign-off ran on run h1 for slack alone. No shift simulation or sign-off ran on run
h4, and no folded-design layout has yet had an end under the margin, so the new script's shift repair has run only
on run p23's routing.
