Run 19: make signoff from an empty build folder with the shift ECO round
========================================================================

This run is ``make -k -j3 THREADS=12 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record
signoff`` from an empty build folder at commit cdcf2c1, on the RTL of
ae12579. It started and ended at that commit. From the empty folder to the
end of the project's checks took 2 h 32 min. The machine also ran the local
CI and a strict antenna check of run 18 during the lane's stages, which
slowed them.

Both levels give SIGNOFF PASS in all four modes at both corners, and every
project check passes, so ``make signoff`` ends without an error. The top's hold is +0.054 ns in every mode at the
fast corner, and shift hold, which failed in run 18, is +0.054 ns.

What changed from run 18
------------------------

* The top's ECO rounds read the constraints after the extracted parasitics
  (commit cdcf2c1), so that the port budgets refer to the register that
  sign-off picks. The first round then read setup +0.244 ns where run 18's
  read +0.081 ns, on the same routed database (the two runs' 10_route
  databases are identical).
* A fifth round (``15_eco_shift``) repairs hold in shift, and a sixth
  (``16_eco_check``) checks the functional mode after it (commit 5cef9fc).

A trial of the two new rounds on run 18's final database, whose earlier
rounds had read the constraints first, showed the hazard that the sixth
round is there for. The shift round put a delay cell on ``dec_ready``
itself, and the functional mode then missed setup by 0.233 ns on the
decoder data registers. The sixth round then repaired the functional mode
(20 cells); that trial was not taken further. In this run the
functional rounds, reading the right reference register, left the path
with margin in shift as well.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - round
     - extracted setup / hold at its start
     - what it did
   * - ``11_eco``
     - +0.244 / -0.004 ns, 26 electrical, 2 routing and 34 antenna
       violations
     - three clock trim buffers on the lane branch, repair; 558 cells new,
       resized or moved, 257 with changed pins only, 349 nets routed again
       (17 min)
   * - ``12_eco_timing``
     - +0.222 / +0.049 ns, 2 electrical
     - repair; 62 cells new, resized or moved, 16 nets routed again
       (6 min)
   * - ``13_eco_nets``
     - +0.223 / +0.054 ns
     - converged, database kept
   * - ``14_eco_electrical``
     - +0.223 / +0.054 ns
     - converged, database kept
   * - ``15_eco_shift``
     - shift: +1.602 / +0.054 ns
     - converged, database kept
   * - ``16_eco_check``
     - +0.223 / +0.054 ns
     - converged, database kept

The lane took 45 minutes from synthesis to its GDS and views, and its
sign-off 26. The top took 8 minutes from its floorplan to global route, 27
to route, 27 for the six ECO rounds and 6 for its GDS.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS drm_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS drm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - top figure
     - run 18
     - run 19
   * - setup
     - +0.367 ns
     - +0.223 ns
   * - hold, fast corner
     - -0.002 ns in shift, +0.011 ns in the other modes
     - +0.054 ns in every mode
   * - cell area
     - 675,835 um2
     - 675,806 um2
   * - wire length
     - 3.723 m
     - 3.723 m
   * - power, MBIST load
     - 232.4 mW
     - 232.4 mW
   * - IR drop, five taps per rail
     - 0.69%
     - 0.69%

The lane's figures equal run 17's and run 18's: setup +0.167 ns, hold
+0.032 ns, 50.38 mW at the MBIST load, IR drop 0.041%. The draws of
mutants are those of runs 17 and 18 (top 90.0%, lane 86.7%).

Project checks
--------------

Flat timing of the whole hierarchy passes in every mode at both corners:

.. code-block:: text

   mode     corner  setup ns       TNS  ends   hold ns       TNS  ends
   func     slow       0.167     0.000     0     0.195     0.000     0
   func     fast       2.459     0.000     0     0.036     0.000     0
   shift    fast       4.352     0.000     0     0.036     0.000     0

The clock across the hierarchy passes: insertion 4.878 ns, skew 0.543 ns
(mean of early and late), from ``u_scheduler.now[7]`` at 4.335 ns to lane
0's TTI store SRAM clock at 4.878 ns. Scan shift through all 20 chains
(1,665 cycles, lengths 1,371 to 1,409), MBIST from the TAP (18 macros in
5,131 cycles, the planted faults reported) and the four-state run pass on
the final netlists. Hold buffers are 1.43% of the lane's cell area and
0.58% of the top's. Utilization is 53.1% in the lane and 54.8% at the top.
Chains, lockup latches and the scan hand-off pass. Every bad input fails.

Not run on this run's GDS: the strict reading of the kit's antenna deck,
which takes about 36 minutes (run 18's GDS: one gate at 200.29).

.. image:: images/run19_drm_top.png
   :width: 600
