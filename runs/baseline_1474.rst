Baseline at 678.1 ps (runs t1, p4, c2 and g1)
=============================================

Before any RTL change for the 1474.56 MHz grade, two designs were timed at SS against the grade's constraints
(``SPEED_GRADE`` = 1474.56): release 1.1's routed database as it stands, and the RTL of release 2.0's head with ECO 1
folded in, synthesized and placed at the grade's clocks. ``scripts/failing_ends.tcl`` lists every setup end below a
slack, one path each, and ``scripts/end_classes.py`` groups them by class.

Release 1.1 at 678.1 ps (run t1)
--------------------------------

Run t1 read run s10's final database of ECO 1 with its extracted parasitics and propagated clocks. It fails on 1,422
ends, WNS -122.3 ps and TNS -84,216 ps. Every multiplier stage misses by 100 to 122 ps, as the plan estimated from
+21.3 ps at 813.8 ps. So do three classes that the plan did not name: the actuator's five-term sum and rounding, the
solve unit's float adder, and the capture RAM's write address, which comes from the basis generator's step counter.

.. list-table::
   :header-rows: 1

   * - Class
     - Failing ends
     - Worst (ps)
     - Worst path
   * - actuator multiply
     - 473
     - -122.3
     - ``u_actuator.sample_q[8][11]`` to ``g_branch[4].u_cmul.real_q_high[18]``
   * - lane multiply
     - 124
     - -121.3
     - ``g_lane[0].u_lane.op_b[9]`` to ``ir_high[22]``
   * - basis multiply
     - 65
     - -117.5
     - ``u_basis.operand_a0[13]`` to ``product0_low[24]``
   * - solve multiply
     - 73
     - -116.8
     - ``u_solve.u_mul.b_0[4]`` to ``low_low_1[18]``
   * - lane accumulate
     - 65
     - -116.6
     - ``u_lane.ri_high[13]`` to ``pair_im[19]``
   * - actuator squares
     - 33
     - -109.3
     - ``sample_q[1][3]`` to ``square_q[26]``
   * - solve add
     - 92
     - -108.5
     - ``u_add.distance_1[2]`` to ``sum_2[21]``
   * - actuator five-term sum
     - 68
     - -106.3
     - ``g_branch[4].u_cmul.real_i_high[11]`` to ``sum_re_high[21]``
   * - basis terms
     - 257
     - -100.7
     - ``u_basis.product1_high[10]`` to ``u_value[12]``
   * - actuator rounding
     - 15
     - -92.8
     - ``sum_im_low[18]`` to ``rounded_im[21]``
   * - solve, other
     - 114
     - -80.0
     - ``u_solve.result_value[24]`` to ``table_data[20]``
   * - capture RAM write address
     - 10
     - -48.3
     - ``u_basis.step[4]`` to ``u_cap_obs.u_macro/addr_in[4]``
   * - transmit input port
     - 20
     - -21.5
     - ``tx_uplink`` to ``u_actuator.sample_i[1][15]``
   * - gate enable flops
     - 2
     - -19.7
     - ``u_actuator.out_valid`` to ``u_sequencer.gate_en_cap``
   * - fabric to core
     - 5
     - -16.9
     - ``u_axi_regs.req_addr[4]`` to ``u_core_regs.sticky[3]`` (DROPPED's clear)
   * - capture counter
     - 1
     - -12.7
     - ``u_capture.count[12]`` to ``cap_done``
   * - actuator index
     - 4
     - -4.6
     - ``square_i[6]`` to ``index[3]``

The fabric-to-core window, read from the path report of ``req_addr[4]`` to ``sticky[3]``, is one core period: the
fabric edge at 0 ps against the core edge at 678.1 ps, less the 50 ps of inter-clock uncertainty. The path has nine
gates of address decode after the fabric flop. ``tx_uplink`` reaches the sequencer's gate-enable flop of the actuator
at +36.4 ps. The gate enables themselves pass: +263.8 (actuator), +267.5 (capture), +277.9 (accumulate) and +267.2 ps
(solve). The actuator's enable is launched at 282.7 ps and its gate is clocked at 104.2 ps.
The worst macro read is +66.5 ps (``u_basis1`` to the vector feed's staging register), core to fabric +118.0 ps, and the
worst transmit output +96.0 ps. The SLVT share of release 1.1 is 9.1%.

Release 2.0's RTL before any change (runs p4, c2, g1)
-----------------------------------------------------

Run p4 synthesized the head's RTL, which is release 1.1's, against the grade's constraints and placed it with the
release's flow unchanged. Synthesis met 678.1 ps to within 6 ps of its own estimate, but only by sizing up and by
LVT: it gave 50,637 cells (7,557 flops), against 43,927 at 813.8 ps, with 48.7% of them LVT. Placement gave 57,579
instances at 58.6% utilization, against 51,025 and 56.5% in run p2, and 12.3% SLVT after the placer's repair.

With ideal clocks at placement only the actuator misses, by 5.9 ps. The classes below +50 ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Ends below +50 ps
     - Worst (ps)
   * - actuator multiply
     - 186
     - -5.9
   * - actuator five-term sum
     - 45
     - -5.9
   * - solve multiply
     - 35
     - +11.3
   * - lane accumulate (vector feed to lane operand)
     - 19
     - +16.0
   * - lane multiply
     - 41
     - +24.2
   * - basis multiply
     - 17
     - +24.8
   * - actuator squares
     - 8
     - +29.7
   * - observation FIFO read side
     - 3
     - +36.8
   * - solve add
     - 3
     - +38.1
   * - transmit input port (``tx_uplink`` to ``gate_en_act``)
     - 1
     - +46.3
   * - solve, other
     - 2
     - +46.5

Fabric to core is +75.5 ps there, with ideal clocks. Run c2 built the clock tree with the release's stage: setup
+3.1 ps at SS and hold +10.0 ps at FF, at 59.0% utilization. Run g1 was the route stage with its overflow check
skipped and stopped after the repairs on the global route. It reached +9.3 ps of setup and +10.0 ps of hold (the
repair's margin), but global routing left three horizontal M2 edges over their adjusted capacity (x 92.9 to 94.6 um,
y 0 to 0.6 um, in the margin under ``u_gram0``), with free tracks. They carry the lane's write data and the Gram bank's
read data from ``u_gram0``'s pins around its south edge, the same nets as run r1. The route stage stops on them, so
no detailed route was made.

What follows
------------

The unchanged RTL comes within a few picoseconds of the period at placement, so the classes that the plan
named are the ones that the changes must give margin to, and the cost of meeting 678.1 ps by sizing is area:
6,700 more cells than at 813.8 ps. The RTL changes of the plan take the actuator's multiply and sum off the critical
path, register the fabric request in the core domain, and give the adaptation multipliers the depth that their
placed slack calls for. Each change is costed in the plan section *Speed grade 1474.56 MHz*.
