Run 14: a new top from its power stage
======================================

Run 11's DRC found 690 TopMetal1 spaces of 1.62 um (1.64 required), where
the top's TopMetal1 pairs over the lanes were offset from the wrong edge of
the lanes' straps. ``flow/drm_top/power.tcl`` was fixed in run 11's record,
and this run builds the top again from its power stage, on run 10's
scanned top (``3_scan``) and run 10's lane views, RTL 54de168.

First try (commit 8d74833 up to the route)
------------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - ``4_power``
     - 137 VDD and 138 VSS columns joined, every shape of both nets connected
   * - placement, scan stitch, tree (14 threads)
     - 10 minutes; the tree builder put the lane pins at 2.450 ns against a target of 2.412 ns
   * - ``9_global_route``
     - 4 minutes, no overflow, setup +0.40 ns, hold +0.06 ns (estimated), 232 antenna diodes
   * - ``10_route`` (eleven threads)
     - 38,149, 13,349, 11,721, 387, 39, 11, 11 and 0 violations in 96 minutes, of which the sixth pass
       took 32 minutes on one thread
   * - antenna rounds
     - 32 nets and 101 diodes, then 1,968 to 11 violations; 2 nets and 5 diodes, then 397 to 11
       violations, with the fourth pass on one thread for over 25 minutes; 3 nets and 3 diodes, when
       the run was stopped after 3 h 5 min of routing

The route's antenna rounds and its closing pass of full length are work
that the new top ECO does anyway, since it routes the nets of the route's
last violations again and runs antenna rounds over every net after its own
route. The top's route stage now stops after its main passes (commit
a62d62a).

Lane edges and bare ports ahead of routing
------------------------------------------

The kit's antenna deck, read strictly as the platform's notes advise (a
driver that only a higher metal joins does not protect a gate), was run on
run 11's top GDS apart from sign-off (41 minutes). It flags 20 gates at
Metal2, 118 at Metal3 and 572 to 576 at Metal4 and above, all within 50 um
of the spine's edges, where the lanes' pin fields are, and the report's
values for them reach about 2,400 against a ratio of 200. The lane's
abstract carries no antenna areas, so neither check_antennas nor sign-off
sees these nets. The top's global route stage
now places a diode beside every lane input pin and beside every top gate
that a lane output drives, and also places the ``scan_mode`` and SRAM
output buffers that run 13's ECO had to add. On this run's tree it placed
961 diodes, 59 SRAM output buffers and the ``scan_mode`` buffer. The global
route had no overflow, setup +0.40 ns and hold +0.05 ns as before, and
``repair_antennas`` then added 5 diodes where it had added 232. The strict
deck has not been run on a GDS built this way.

Second try (commit a62d62a)
---------------------------

The second try started from the new global route, on seven threads beside
run 13's sign-off. Its route ran 37,630, 13,128, 12,190, 303, 31, 6, 1, 1
and 0 violations in 74 minutes and left 32 antenna nets to the ECO. The
extraction took 30 s. The ECO's first round (eight threads) padded the
west spine tap three times and the lane branch twice, which brought every
branch within 0.55 ns of the top's latest register (4.684 ns, mean
arrivals at the slow corner):

.. code-block:: text

   clock_trim: clock_tap_0 4.247 to 4.643 ns
   clock_trim: clock_tap_6 4.272 to 4.425 ns
   clock_trim: clock_lane_driver 4.198 to 4.617 ns
   clock_trim: 5 delay buffers, top registers up to 4.684 ns

Its incremental route ran 1,230, 22, 2, 2 and 0 violations, and its
antenna rounds added 47 and then 11 diodes, leaving no antenna violation,
in 72 minutes on eight threads.

ECO rounds two and three
------------------------

The second round (``12_eco_timing``, eight threads, 74 minutes) started at
-0.38 ns of setup on the extracted wires. Its repair ended at -0.150 ns on
``u_symbol_input.credit[2]``, because the drivers of the worst nets were
small NAND3 and O21AI cells on 53 to 91 fF, which it could only resize
(RSZ-0075, the buffered net could not be built). It added 27 hold buffers,
and after its route the extracted WNS was -0.23 ns.

The third round (``13_eco_nets``, commit f1fdfb1, twelve threads,
39 minutes) places an ``sg13g2_buf_8`` beside every driver whose slew is
over 0.4 ns on a path with less than 0.3 ns of setup slack. It buffered 31
such drivers and the ``ring_in_first`` port, and repair then found no setup
violation. It changed 74 cells, routed 766 nets again and added 4 antenna
diodes, with no antenna violation left. The stream of the round gave the
layout below.

.. image:: images/run14_drm_top.png
   :alt: drm_top after the third ECO round of run 14

Sign-off of the third round
---------------------------

The full sign-off of ``13_eco_nets`` ran with ``--record`` on eight cores.
Equivalence, bench, crossings, parasitics, corners, slack (78 of 78),
macros, coverage, clocks, constrained, sdc, exceptions, gatesim, power,
routing, IR drop, rtl, LVS and mutants passed. Electrical failed:

.. code-block:: text

   slew: 3 pins on the scan_mode net, 3.01 ns at route_lane_diode_476 and _956,
         2.516 ns at route_lane_diode_713 (at most 2.507 ns)
   fanout: clkbuf_2_3_0_clock_tap_net_0_regs drives 9 (at most 8)

The recorded figures, against run 13's:

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 14, third round
   * - setup / hold
     - +0.218 / +0.050 ns
     - +0.298 / +0.012 ns
   * - cell area
     - 668,942 um2
     - 677,243 um2
   * - wire length
     - 3.500 m
     - 3.632 m
   * - power, MBIST load
     - 242.3 mW
     - 242.1 mW

The machine was replaced before the report was read in full, and every
database and report of the run went with it. What is known is in the lines
above, which were read while the run went on, and in the recorded figures.
The DRC result, which was to show whether the TopMetal1 fix of the power
stage clears the 690 TM1.b spaces of run 13, was not read. The gate-level
runs of ``make gatesim`` passed on the round's netlist. The kit's antenna
deck, read strictly, ran to its end on the round's GDS, and its report was
lost before it was read. The project's physical checks did not run.

Fourth round
------------

The electrical failures come from two gaps in the ECO. ``repair_design``
leaves alone the nets that case analysis holds at a constant, so in every
mode it skipped the ``scan_mode`` net, whose far end runs past the lane-edge
diodes. The fanout repair moved sinks only between the leaves of one branch.
Commit 27af2f3 runs the design repair with ``scan_mode`` and ``scan_en``
free of case analysis, and lets the fanout repair hand sinks to the leaf
buffers of sibling branches. Both run in a fourth round,
``14_eco_electrical``. On a copy of the third round's database with its
sign-off parasitics, in a session apart from the flow, it added 4 buffers,
brought the far slew of the net to 0.08 ns (the new wires unextracted) and
the fanout to 8, and estimated setup at +0.30 ns and hold at +0.04 ns. The
round has not run on a routed database, and no routed top with it has been
signed off.
