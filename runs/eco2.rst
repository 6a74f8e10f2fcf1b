ECO 2: the sticky SATURATED status bit (runs e4, e5 and s19)
=============================================================

ECO 2 gives STATUS bit 14 the meaning SATURATED, with its enable in IRQ_ENABLE bit 14, as *hoylake_dpd
specification*, section ECO 2, plans it. It is made in metal only on release 2.2's final database by
``eco/layout.tcl``, which connects spare cells and routes the changed nets, and its RTL, model, interface and
testbench changes are the patches in ``eco/``.

Change
------

The script found every released net by the register or synthesized cell that carries it, and took each spare as the
free one of its kind nearest to the cells that drive its inputs. Run e5 (``make eco-layout`` on run p23) printed:

.. code-block:: text

   eco: no_low             spare_049_nor2_0 NOR2xp33_ASAP7_75t_R     at  142.51   84.92
   eco: clip               spare_049_nand3  NAND3xp33_ASAP7_75t_R    at  142.97   84.92
   eco: no_event           spare_040_nand3  NAND3xp33_ASAP7_75t_R    at  152.96   78.44
   eco: event_next         spare_040_inv_0  INVx2_ASAP7_75t_R        at  154.98   78.44
   eco: event              spare_049_dff    DFFHQNx1_ASAP7_75t_R     at  146.77   84.92
   eco: sticky             spare_034_dff    DFFHQNx1_ASAP7_75t_R     at   94.28   78.44
   eco: irq_enable         spare_036_dff    DFFHQNx1_ASAP7_75t_R     at  109.30   77.36
   ...
   eco: 25 spares connected, 48 nets to route
   eco: 0 gcell edges overflow
   eco: 0 violations left after detailed routing

The 25 spares are 3 flops, 6 NOR2, 8 INV, 2 NAND2, 2 NAND3 and one each of NOR3, AOI21, AO22 and AOI22, the mapping
of the plan gate for gate. Two released pins moved to new terms: input A3 of the AO32 before ``ack_rdata[14]`` and
input A2 of the AO21 before ``core_irq``.

.. list-table::
   :header-rows: 1

   * - Spares within 30 um (``make spare-report``)
     - actuator part
     - control group
   * - connected by ECO 2
     - 22
     - 20
   * - left free: NAND2, NOR2, INV
     - 36, 35, 30
     - 26, 23, 19
   * - left free: NAND3, NOR3, AOI21, OAI21, AOI22, AO22
     - 17, 18, 18, 19, 18, 18
     - 14, 13, 13, 14, 13, 13
   * - left free: BUF, XOR2
     - 18, 17
     - 13, 13
   * - left free: flops on the part's clock
     - 5 actuator
     - 4 always-on

The two parts lie about 25 um apart, so some spares count in both. Both parts keep at least twice ECO 2's need of
every kind free for a later change.

.. image:: eco2_region.png
   :alt: the spares that ECO 2 connected (highlighted) and its nets, between the actuator's rounding registers and
         u_core_regs, run e5

``make eco-picture`` draws the window around the 25 connected spares, from x 84 to 161 um and y 56 to 91 um: the
actuator part in the east and the control group in the west, about 25 um apart.

Metal only
----------

``make eco-layers`` compares the routing of release 2.2's final DEF with the ECO's:

.. code-block:: text

   changed layers: 48 nets with other wiring, of 55419
   changed layers: wire segments added or removed by layer: M2 322, M3 214, M4 134, M5 93, M6 23, M7 3
   changed layers: vias added or removed by kind: VIA12 203, VIA23 183, VIA34 155, VIA45 74, VIA56 36, VIA67 6

So the ECO changes the metal layers M2 to M7 and the via layers V1 to V6, and neither M1 nor any base layer. The
router rerouted only the nets whose pins changed. Sign-off's frozen check (run s19) compared the ECO's final DEF with
release 2.2's under ``keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 474 s
   SIGNOFF PASS hoylake_dpd_eco2: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS hoylake_dpd_eco2_1474: 30 passed; not applicable: antenna, levels, faults, record

   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 48

The configurations hold the four cell figures to 0 as goals.

Run e4 made the same change on run p21's database before the side-branch change of release 2.2, with the same spares
and 48 nets, and ``signoff run --only equiv,rtl,frozen,structure,crossings`` on a trial configuration passed all five
against the patched RTL's synthesis, with 494 of 28,750 rtl compare points on random cycles.

Timing
------

The script's own timing of the ECO's ends, in the flow's session with both corners and the ECO's extracted
parasitics at 1474.56 MHz, gave at least +72.4 ps of setup at SS and +18.6 ps of hold at FF. ``make eco-paths`` then
timed them with the parasitics that sign-off extracted in run s19, one corner a session:

.. list-table::
   :header-rows: 1

   * - End
     - Setup at SS, 1228.8 / 1474.56 MHz
     - Hold at FF
   * - ``spare_049_dff`` (``evt_saturated``)
     - +270.7 / +135.0 ps, from ``rounded_re[19]``
     - +18.7 ps, from the reset synchronizer
   * - ``spare_034_dff`` (``sticky[6]``)
     - +222.8 / +87.1 ps, from ``request_addr[6]`` through the STATUS decode and the clear
     - +66.4 ps, from the event register
   * - ``spare_036_dff`` (``irq_enable[6]``)
     - +260.1 / +124.4 ps, from the reset synchronizer
     - +56.0 ps, from ``request_wdata[14]``
   * - ``ack_rdata[14]``
     - +259.4 / +123.7 ps, a released path from ``host_wr_req``
     - +48.9 ps, its own hold path
   * - ``core_irq``
     - +344.8 / +209.1 ps, from ``sticky[6]``
     - +60.3 ps, a released path from ``irq_enable[2]``

Every ECO path met both corners at both grades with room to spare, so no spare buffer, inverter pair or stronger
spare was needed. The whole design's figures moved by at most 0.5 ps against release 2.2 (run s18): setup +88.8 and
+14.1 ps at SS, hold +9.6 ps at FF in both modes, 69.66 and 83.30 mW.

Test
----

The patched testbench adds the run ``saturated``, and its cases are in *hoylake_dpd verification*, section Release
2.3. On the patched sources ``make eco-bench`` caught 30 of 30 mutants and 20 of 20 in control logic, with 99.3% of
lines and 98.6% of branches covered, as for release 2.1. No drawn mutant landed in the ECO's logic, so 17 hand-made
wrong versions of the change were run against ``saturated`` in a scratch copy, and each failed it. The planted fault
``eco2_clip_without_valid`` (the event register without its valid) is caught only by the four-cycle core reset case.

Not checked: the ECO's three registers are spare flops outside the scan chains, so scan does not test them, and
nothing in them is observable in shift mode.
