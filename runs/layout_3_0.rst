Layout of release 3.0 (runs p30 to p32)
=======================================

Release 3.0 takes ECO 2 into the sources and lays the block out again on release 2.2's floorplan. Every run below
used the same synthesis (42,149 cells, 8,941 registers) and ran the layout stages at 8 threads with the constraints of
the 1474.56 MHz grade. Slack is the flow's own, at SS at 1474.56 MHz with the parasitics that the final stage
extracted, unless sign-off is named.

First layout of the folded sources (run p30)
--------------------------------------------

Run p30 took the folded sources through release 2.2's flow unchanged. Synthesis kept the three SATURATED registers
(``u_actuator.evt_saturated``, ``u_core_regs.sticky[6]`` and ``irq_enable[6]``) as ordinary flops, and the stitch put
them on the chains, which stay balanced within one flop (14 core chains of 584 or 585 flops, 157 fabric and 599
observation flops). Before anything was tuned, the placed and routed database went through the checks that the plan
names, with ``signoff run signoff/hoylake_dpd_1474.toml --only equiv,rtl,structure,crossings,gatesim,placement``:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 77 s
   PASS  placement    4 of 4 items passed, 78 s
   PASS  crossings    6 of 6 items passed, 154 s
   PASS  equiv        6 of 6 items passed, 156 s
   PASS  rtl          7 of 7 items passed, 749 s
   PASS  gatesim      22 of 22 items passed, 855 s

The project's own equivalence run (``make equiv``) proved the placed netlist equal to the RTL as well. A whole sign-off
run under ``hoylake_dpd_1474`` on run p30 (run s30) passed every check but the record, whose synthesized cell count
(42,138 against release 2.2's 43,018) moved by more than 2%.

The route ECO stage of run p30 found no shift-mode end under its margin and added nothing, so the 568 cells of release
2.2 did not come back. Run record *Shift-mode hold repair of release 3.0* traces them to the general hold repair
padding 470 nets for 28 observation input ends, and changes where the stage puts its cells. The core-to-fabric
crossings still read +162.7 ps, against +195.5 ps in release 2.1, with no ECO cell on them:

.. code-block:: text

   54.0 1016.7 v u_rst_core_sync.stage2$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
   56.0 1072.7 v rebuffer3000/Y (BUFx3_ASAP7_75t_R)
   32.0 1104.7 ^ rebuffer4507/Y (INVx6_ASAP7_75t_SL)
   63.1 1167.8 ^ rebuffer1981/Y (HB1xp67_ASAP7_75t_SL)
   31.8 1199.5 v rebuffer1982/Y (INVx1_ASAP7_75t_R)
   ...
   44.4 1355.7 ^ _80670_/Y (OA21x2_ASAP7_75t_R)
    0.4 1356.1 ^ u_axi_regs.pending_fail$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
  162.7   slack (MET)

The flows merged (run p31)
--------------------------

Run p31 took the route ECO stage's shift repair and case P4's change to the side-branch step (run record *Hold repair on
the late paths of the transmit input class*) together. Its final DEF equals run p4f's byte for byte: setup +24.7 ps,
hold +7.4 ps in both modes, and the crossings unchanged at +163.3 ps.

The core-to-fabric crossings (runs p31a, p31b and p32)
------------------------------------------------------

``rebuffer1981`` on the core reset's stem was a ``BUFx2`` after placement and an ``HB1xp67`` after the clock-tree
stage. The stage's setup repair sizes every cell at once, for slack and area, and took the hold delay cell as a small
buffer there. Run p31a kept the ``HB`` cells from the setup repair (``set_dont_use`` around it, released for the hold
repair that follows). The reset path gained 30 ps, and the crossings' worst end became ``s_axi_bvalid`` at +181.1 ps,
behind a hold cell that served the AXI input ``s_axi_bready``:

.. code-block:: text

   Startpoint: s_axi_bready (input port clocked by clk_fabric)
   Endpoint: u_axi_regs.s_axi_bvalid$_DFFE_PP_
     17.4  189.4 v _80679_/Y (AO32x1_ASAP7_75t_R)
     12.8  202.2 v hold7372/Y (HB1xp67_ASAP7_75t_R)
           11.3   slack (MET)

The cell stood after the ``AO32`` where the crossing from ``u_core_regs.ack_toggle`` joins, the same fault as case
P4's, on an end whose setup slack (+181 ps) lay above the side-branch step's limit of 100 ps. Run p31a also showed a
fault of the ECO stage: it compared the worst shift slack rounded to 0.1 ps with its margin, so an end at 4.99 ps was
counted under the margin and left as it was. The stage now repairs whenever an end lies under the margin.

Run p31b raised the side-branch step's setup limit to 200 ps for every end. The crossings reached +182.9 ps, but the
step then put 331 cells on 204 branches at the clock-tree stage, kept 508 nets from the repair, and left one end at
-16.8 ps of hold for the route stage, and the transmit input class fell to +20.1 ps. It was not kept.

Run p32 keeps the limit at 100 ps and counts the fabric registers behind the core-to-fabric crossings as late ends,
whatever their slack, so the AXI inputs' hold delay goes on their own branches. Its worst crossing is a logic path
with no hold cell:

.. code-block:: text

   Startpoint: u_core_regs.ack_toggle$_SDFFE_PP0P_
   Endpoint: u_axi_regs.pending_fail$_DFFE_PP_
           184.3   slack (MET)

Run p32 is release 3.0's layout, and ``make`` rebuilt it byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure (flow, SS and FF, 1474.56 MHz)
     - p30
     - p31
     - p31a
     - p31b
     - p32
   * - worst setup at SS
     - +11.1 ps
     - +24.7 ps
     - +23.7 ps
     - +22.3 ps
     - +26.5 ps
   * - ``tx_uplink`` class at SS
     - +27.8 ps
     - +79.0 ps
     - +25.5 ps
     - +20.1 ps
     - +25.3 ps
   * - core to fabric at SS
     - +162.7 ps
     - +163.3 ps
     - +181.1 ps
     - +182.9 ps
     - +184.3 ps
   * - hold at FF, func / shift
     - +7.5 / +7.5 ps
     - +7.4 / +7.4 ps
     - +8.4 / +5.0 ps
     - +7.5 / +7.5 ps
     - +8.4 / +5.0 ps
   * - side-branch cells, clock-tree / route stage
     - 87 / 33
     - 88 / 18
     - 95 / 20
     - 331 / 81
     - 97 / 27
   * - shift-mode cells of the route ECO stage
     - 0
     - 0
     - 0
     - 3
     - 0

The ``tx_uplink`` class keeps no hold cell on its late paths in runs p31 to p32. Its worst end moved from +79.0 ps in
run p31 to +25.3 ps in run p32 because the setup repair, without the ``HB`` cells, sized its input stage otherwise. It
still stands above release 2.1's +17.0 ps. The class figures of runs p31a to p32 come from the worst-path script on the
flow's parasitics.

Not run: sign-off on runs p31, p31a and p31b. The flow's extraction reads the crossings about 3 ps below sign-off's
(+162.7 against +165.6 ps for the same database in run h5).

Run s31 signed off run p32 under both grades. With sign-off's parasitics the worst-path script reads the crossings at
+188.5 ps and the ``tx_uplink`` class at +28.2 ps, where the flow's own extraction read +184.3 and +25.3 ps (run record
*Worst paths of release 3.0*).
