Layout of release 2.1 (runs c9 to c14 and p15 to p19)
=====================================================

Release 2.1 adds 18 memory clock gates and 34 register-bank gates to release 2.0's RTL, with the outline, pins,
macros, regions and chains unchanged. The runs below took that RTL from synthesis through the layout stages, with
the constraints of the 1474.56 MHz grade and 8 threads. Runs c3 to c8 had built the memory gates alone into the
clock-tree stage (*hoylake_dpd clock trunk*, section *Leaf gates*).

Register-bank gates in the tree (runs c9 to c14)
------------------------------------------------

Run c9 was the first with both kinds of gate. Each bank gate kept its whole bank (up to 896 registers) and a leaf
tree of its own, and its clock pin was moved up the region's tree by its lag. The lag of the feed's gates was 102 to
116 ps, and none of the tree's nets reached them early enough, so they stayed at 284 to 310 ps. The accumulate
region's mean then stood at 344.7 ps, and the balancing dragged the other regions after it.

Run c10 also offered each gate the region's root net, where a deep gate may land after its aim, and moved the
observation FIFO's word gates within the observation tree. The feed's gates then reached the root net, but each
moved pin loaded it further, and its arrival rose from 176 to 203 ps, so the accumulate region's mean stayed at
319.2 ps. Run c11 split each gate by place into clones of at most 96 registers, which cut the lag to 67 to 100 ps,
still too deep for the root net. The clock report on its database:

.. code-block:: text

   FAIL clk_core insertion delay            372.1 ps    at most 350 ps
   FAIL clk_core skew                       163.9 ps    at most 80 ps

Run c12 split them into clones of at most 32 registers with no tree of their own. Each clone
then lags by 25 to 35 ps, like a memory's gate, and finds a net of the region's tree at its aim. Insertion fell to
335.4 ps, but skew stayed at 160.2 ps, from 175.2 ps at the OBS_GAIN and LAMBDA registers. Their gates are loads of
the core's root net, and the stage had kept every clock gate off the always-on branch, so those two banks had no
branch head and no move. Run c13 also placed each original gate at its own group's centre and made two passes of the
move. Run c14 hung every load of the root but the four regional gates below the always-on head:

.. list-table::
   :header-rows: 1

   * - Figure (clock-tree stage, placement wires)
     - c11
     - c12
     - c14
   * - clk_core insertion delay
     - 372.1 ps
     - 335.4 ps
     - 309.4 ps
   * - clk_core skew
     - 163.9 ps
     - 160.2 ps
     - 49.8 ps
   * - regional gate clock pins
     - 126.1 to 126.5 ps
     - 126.1 to 126.5 ps
     - 122.6 to 122.9 ps
   * - setup at SS after repair
     - +0.0 ps
     - -28.7 ps
     - +13.8 ps
   * - hold at FF after repair
     - +10.0 ps
     - +9.8 ps
     - +9.5 ps

Run c14 split the 34 bank gates into 115 (81 clones) and kept the 18 memory gates, 133 leaf gates in all.

Overflow at ``u_gram0``'s south corner (runs p15 to p18)
--------------------------------------------------------

Run p15 routed run c14 globally and stopped on one gcell edge:

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:_009515_ net:_009518_ ... net:clknet_leaf_3__010160_
           comment: capacity:12 usage:12 congestion:1
           bbox = (96.9000, 1.7100) - (97.4700, 2.2800) on Layer -

The nets were read data of both Gram banks (``rdata_out[0]`` and up, the lowest pins of each bank's pin edge) on
their way to the lanes' and the solve unit's read registers west of ``u_gram0``, and an upper net of the accumulate
tree. The edge lies in the die margin under the bank, where the route stage had closed M2 to M4 in release 2.0, so
that only M6 carried them across.

Run p16 held the rows west of the bank's south corner to half density, so that the read registers would spread
upwards. The same edge overflowed, and the change was dropped. Run p17 made the timing-driven placement
routability-driven as well: the overflow moved to the bank's east corner (usage 13 of 12) and setup after the clock
tree fell to -39.3 ps, so that was dropped too. Three global routes of one scratch script on run c14's database then
showed where the capacity was: with the tree's wide-spacing rule taken off its upper nets, or with M4 left open in the
margin, no edge overflowed; with M6 closed as well the overflow moved to the east corner.

Run p18 builds the leaf trees without the wide-spacing rule and closes only M2 and M3 under each Gram bank. Global
routing had no overflow before or after its repairs, detailed routing left no violation, and the ECO stage found
nothing to repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run p15
     - Run p18
   * - overflowing gcell edges
     - 1
     - 0
   * - router violations
     - not routed
     - 0
   * - setup at SS, 1474.56 MHz (ECO stage, extracted)
     - 
     - +10.0 ps
   * - hold at FF, func and shift (ECO stage)
     - 
     - +7.6 ps, +6.5 ps

Run p18 under ``hoylake_dpd_1474`` passed every check of sign-off but ``rebuilt`` (the views were not yet built) and
``record`` (the figures moved), in 20 minutes: setup +17.0 ps at SS, 82.77 mW on the workload at TT.

Leaf gate size and the side-branch limit (run p19)
--------------------------------------------------

The clock-tree stage places each bank gate as an ``ICGx4`` in SLVT, and the route stage's electrical repair resizes
every one of them to ``ICGx8DC``: all 133 leaf gates are ``ICGx8DC`` in run p18's final database. Run p19 gave them
``ICGx8DC`` from the start, so that the tree is balanced with the final cell. It ended with +6.0 ps of setup at the
ECO stage against p18's +10.0 ps, and needed hold repair there (+4.5 ps in shift before it). A trial with the side
branches' setup limit at 150 ps in place of 100 ps put the ``tx_in_q[13]`` branch's whole delay on its input, but the
route stage's hold repair then put 62 ps on the ``tx_uplink`` segment ahead of the fanout inverter, and the worst
uplink end fell from +40.4 ps to +24.0 ps. Neither change was kept.

``tx_uplink`` and the ``tx_in_q[13]`` branch
--------------------------------------------

In run p18 the clock-tree stage put 83 delay cells on 31 side branches at the AND gates where the transmit inputs join
the uplink decode, three of them on the ``tx_in_q[13]`` input of ``_065964_``. The route stage found no end that
needed one more, and its hold repair still put one ``HB1xp67`` (28 ps) after that gate, on the shared segment, and
one (29 ps) after the gate of ``sample_i[1][4]``. The worst ``tx_uplink`` end at 1474.56 MHz, timed with sign-off's
parasitics, has +40.4 ps, against +7.4 ps in release 2.0:

.. code-block:: text

   Startpoint: tx_uplink (input port clocked by clk_core)
   Endpoint: u_actuator.sample_i[1][4]$_SDFF_PP0_
      309.0  590.7 v input external delay
       19.7  612.7 v input2774/Y (BUFx3_ASAP7_75t_SL)
       31.2  643.8 v _051999_/Y (OR3x1_ASAP7_75t_SL)
        8.1  651.9 ^ _052000_/Y (INVx2_ASAP7_75t_SL)
       29.9  681.8 ^ _052001_/Y (AND3x2_ASAP7_75t_SL)
        5.7  687.5 v rebuffer1573/Y (INVx2_ASAP7_75t_SL)
       45.0  732.5 v hold5048/Y (HB1xp67_ASAP7_75t_R)
       34.8  767.2 ^ rebuffer1574/Y (INVx4_ASAP7_75t_SL)
       23.8  791.0 ^ _065939_/Y (AND2x2_ASAP7_75t_SL)
       29.0  820.0 ^ hold5183/Y (HB1xp67_ASAP7_75t_R)
                       40.4   slack (MET)

Case P4 is therefore met by the clock-tree stage and not wholly kept by the route stage. The binding end of the grade
is now elsewhere (*Worst paths of release 2.1*).
