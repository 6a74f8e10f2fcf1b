Fixed outline and crossing uncertainty (runs s7 and s8)
=======================================================

The outline became one of the specification's limits at the RTL freeze: a die of at most 27,500 um\ :sup:`2`. The
floorplan now states the die (232.20 x 118.26 um) and the core (227.88 x 113.94 um, 422 rows) as numbers instead of
deriving them from the netlist. In the same change, paths between ``clk_core`` and ``clk_fabric`` took 50 ps of setup
uncertainty in both directions, where a fabric-to-core path had taken ``clk_core``'s 25 ps. Synthesis under the new
constraints gave 43,927 cells, 408 fewer than before, and the floorplan started at 54.1%.

Run s7
------

Run s7 went from synthesis to sign-off with both changes. Every check passed except one:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 412 s
           fail slew/func/SS: 1 pins over; worst hold10777/Y 0.4103 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst hold10777/Y 0.4103 ns (at most 0.32)
   SIGNOFF FAIL hoylake_dpd (not signed off): 27 passed; failed: electrical

``hold10777`` is an HB1xp67 that the route stage's hold repair placed at (133.8, 52.7) um. It drives bit 65 of the
write data of both basis buffers, whose pins lie about 48 um apart across the accumulate channel. The route stage
repaired slew and capacitance before setup and hold repair, and nothing repaired them afterwards, so the smallest
hold buffer was left with a long two-pin net.

The route stage now runs ``repair_design`` once more after hold repair. The crossing uncertainty cost the worst
fabric-to-core path 25 ps on the run s7 database (+175.9 to +150.9 ps at SS), still far from failing
(``timing_paths.rst``).

Run s8
------

Run s8 repeated the stages from routing onward, then wrote the hand-off views, copied them into ``handoff/``, wrote the
scan chain table, and ran the whole sign-off with the rebuilt views and the four faults of the project's own checks:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  electrical   13 of 13 items passed, 400 s
   PASS  slack        36 of 36 items passed, 408 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 50 s
   SIGNOFF PASS hoylake_dpd: 30 passed; not applicable: frozen, antenna, levels, record

The clock report, the scan shift simulation, the scan table check and the four-state simulation passed on the same
database. The record check was not applicable because the run renewed ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run s5 (derived outline)
     - Run s7
     - Run s8
   * - die
     - 232.2 x 118.3 um
     - 232.20 x 118.26 um
     - 232.20 x 118.26 um
   * - setup slack at SS
     - +22.0 ps
     - +21.7 ps
     - +21.3 ps
   * - hold slack at FF
     - +8.9 ps
     - +5.5 ps
     - +5.1 ps (shift), +6.4 ps (func)
   * - worst slew at SS
     - within 0.32 ns
     - 0.41 ns
     - within 0.32 ns
   * - ``clk_core`` skew, insertion
     - 33.4 ps, 289.4 ps
     -
     - 24.2 ps, 290.5 ps
   * - placed instances, utilization
     - 53,223, 57.2%
     - 52,820, 57.1%
     - 52,820, 57.1%

Hold at FF is 3.8 ps lower than in run s5. The worst end in shift mode is an AXI write-data input, whose minimum
input delay of 0 counts from the mean clock arrival. The ECO stage still found no end within its 5 ps margin by its
own extraction (+7.8 ps func, +6.2 ps shift), so it left the database unchanged.
