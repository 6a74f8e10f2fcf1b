Hold at the scan inputs, mended by the ECO stage (runs s2 and e1)
=================================================================

Run s2, the whole sign-off on the netlist with the AXI slave fixed, passed every check but slack, which it missed
in hold at FF by a few picoseconds in both modes:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.00272 ns (at least 0), scan_in[1] to u_adapt.u_feed.working[344]$_DFFE_PP_/SI;
              1 of 16268 endpoints miss, by 0.00272 ns in all
         fail hold/shift/FF: -0.003302 ns (at least 0), scan_in[1] to u_adapt.u_feed.working[344]$_DFFE_PP_/SI;
              2 of 16275 endpoints miss, by 0.003923 ns in all

The path runs from a scan input's port buffer to the first flop of its chain, which has no logic in between, and the
route stage's hold repair read it a few picoseconds better than sign-off does: it times the functional mode only,
with its own choice of reference register for the port budgets. Shift mode was never repaired at all before
sign-off.

The fix is the scripted ECO stage (``flow/eco.tcl``) between routing and the final database. It times each mode in a
session of its own at FF, repairs hold to a margin of 5 ps (the ECO timer reads worst ends up to about 2 ps away from
sign-off, and the reroute moves them by a picosecond or two), legalizes only what changed and reroutes the touched
nets. Its figures on the routed database of run e1 (the same routing as s2), in its own extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup WNS at SS, func
     - +15.4 ps
     - +15.4 ps
   * - hold WNS at FF, func
     - +0.4 ps
     - +9.1 ps
   * - hold WNS at FF, shift
     - -5.8 ps (TNS -71.8 ps)
     - +9.1 ps
   * - hold ends under 5 ps, func / shift
     - 1 / 58
     - 0 / 0

It added 414 cells and resized 107, rerouted 928 nets, and left no overflow and no router violation. Most of the
added cells pad endpoints that already met the margin, because the repair command buffers every end within it.
The sign-off figures after the ECO are those of run s3.
