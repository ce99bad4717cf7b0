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

Its incremental route ran 1,230, 22, 2, 2 and 0 violations. The first
antenna round found 33 nets and added 47 diodes, and its route ran 2,183
to 0 violations; the second found 3 nets and added 11 diodes. The round
had not ended when this record was written, after an hour on eight
threads.

Not run on this top: its second ECO round, the stream, sign-off (so the
TopMetal1 fix has not been read by sign-off's DRC on a routed top), the
gate-level runs and the project's physical checks, and the strict antenna
deck.
