Run 24: both levels on the RTL of the beat-buffer TFCI mend
============================================================

Commit 9218216 changes the top's RTL for two TFCI faults (design review
rows R32 and R33). A frame that waited whole in the symbol input's beat
buffer met the TFCI store only as it entered its lane queue, so the next
CFN's TFCI could replace its own. Every frame is now queued in the symbol
input once the beat that ends it is taken, meets its store entry two
cycles later, and keeps its outcome until it enters the queue. The
scheduler's cycle counter, stamps and wait are one bit wider, so a frame
times out for every value of ``TFCI_TIMEOUT``. The lane's RTL is as at
2091044.

Checks on the RTL
-----------------

* All 12 bench runs pass on 9218216, and their logs match those of
  d3424b6 line for line (scratch build of ``make known-misses``).
* ``tfci_buffer_frames`` (24 rounds, played in the bench run
  ``tfci_errors``) fails on 2a7d3ee with all 54 held frames dropped
  (ERROR 0x44) and passes on 9218216.
* ``tfci_timeout_top`` (``make counter-cases``) fails on 2a7d3ee with 1, 2
  and 3 of 4 frames dropped for ``TFCI_TIMEOUT`` 0xFFFFFF, 0xFFFFFE and
  0xFFFFFD, and passes on 9218216.
* The CI-level sign-off run of the top at c06c12e (lock, design, bench,
  coverage, mutants) passes: lines 99.87%, branches 99.67%, mutants
  93.3% of all and 85% of control logic. The survivors are numbers 25,
  26, 90, 93 and 97 of this draw, none in the changed units.
* ``.ci/run`` in a clean clone at acf8c7b with an empty HOME passes,
  including ``make counter-cases``.

Flow changes
------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - commit
     - change and cause
   * - 163fe4b
     - The top's global placement holds the 192 ``LANE_MAP`` flops at
       (650, 990) um while the timing-driven pass runs (``held_cells``).
       Run 23 read -0.85 ns after the tree on the symbol input's pop
       decision, through the lookup that placement had put 1.8 mm east.
   * - c06c12e
     - Metal3 gives up 10% of its tracks in the top's global route
       instead of 20%. With the held flops the first route left 105
       horizontal overflows on Metal3 and Metal5 after 50 passes
       (GRT-0116), in columns at the TFCI store and at the west end of
       the parameter memory.
   * - a0a6134
     - The top's route stage legalizes the repair's buffers with the
       die-wide reach before its hold repair (``route_legalize_repairs``).
       At 12 threads the stage had stopped on DPL-0036 with ten long-wire
       buffers of ``repair_design`` over a lane.

The trials for the first two ran in a scratch folder on the lane views of
run 23, at 8 and 6 threads. The same placed database routed without
overflow at 6 threads, but at 12 threads the route took a different
course and stopped on DPL-0036, so trials are only a guide to a release
run at another thread count.

Top trials on 9218216
---------------------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - worst endpoints
   * - after the tree (placement parasitics)
     - -0.70 ns
     - not read
     - ``scan_out[9]`` (lane 1's chain across the die to the south
       edge), scheduler ``binding`` (-0.22 ns), ``scan_out[17]``
   * - global route, Metal3 at 10% (6 threads)
     - -1.18 ns
     - -1.48 ns
     - ``scan_out[5]`` (-1.18 ns), ``u_lane0/scan_in[3]`` (-0.32 ns),
       ``scan_out[17]`` (-0.04 ns); no other endpoint misses

The worst path is a scan port timed in the functional mode against 40% of
the core clock's period. Lane 0's ``scan_out[1]`` pin lies at the east
end of its north edge and the port on the south edge under the west
column, so the net crosses 2.7 mm, and the route stage left a 2.1 ns
stretch on it. The ECO rounds repair it on the extracted wires.

Release run
-----------

``make -k -j3 THREADS=12 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record signoff``
started in a clean clone with an empty build folder at 163fe4b at 16:17.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - time
     - commit
     - step
   * - 16:17
     - 163fe4b
     - make starts on an empty build folder
   * - 17:03
     - c06c12e
     - pulled before the top's floorplan and the lane's sign-off; the
       commits between change the bench, the Makefile, CI, documents and
       the top's settings, none of them an input of a lane stage
   * - 17:38
     - c06c12e
     - lane SIGNOFF PASS (29 checks), recorded; the top's route stage
       stops on DPL-0036 in its hold repair
   * - 17:39
     - a0a6134
     - the top's route stage runs again (``make`` of the top's final
       stages)
   * - 18:09
     - a0a6134
     - the route stage stops on GRT-0232 in the hold repair's incremental
       route
   * - 18:11
     - acf8c7b
     - the route stage runs again with Metal4 and TopMetal1 at 0%
   * - 18:40
     - acf8c7b
     - global route without overflow, -2.55 ns (TNS -17.0 ns) on its
       wires; detailed routing starts
   * - 19:40
     - acf8c7b
     - detailed routing ends after its 8 passes with 1,201 violations;
       the first ECO round stops on DPL-0036 with 54 cells it cannot
       place

For the route stage's two restarts, the modification times of
``flow/drm_top/settings.tcl`` and ``flow/global_route.tcl`` were set back
in the clone to before the first top stage. Their changes act only in the
route stage (the new variable ``route_legalize_repairs`` is set by the
top alone, and the routing adjustments are read only there), and the top's
route stage had not written a database, so it ran again either way. The
lane's stages are those of 163fe4b.

Lane result
-----------

The lane's recorded sign-off at c06c12e gives SIGNOFF PASS with the bench
and mutant runs on the current RTL, including ``tfci_buffer_frames``. Every
figure equals run 22's: setup +0.253 ns, hold +0.063 ns, 692,036 um2,
37,790 placed cells, mutants 86.7% and 100%, lines 99.86%, branches
99.61%, 50.68 mW at the MBIST load with 0.045% IR drop, and 45.39 mW over
the workload's full-load window. runs/signoff.csv is unchanged by the
record.

Top result
----------

.. image:: images/run24_drm_top.png

The picture shows the top's routed database (``10_route``) ahead of its
ECO.

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.   (a0a6134)
   worst slack max -2.55          (9_global_route, 12 threads)
   [INFO DRT-0199]   Number of violations = 1243.   (7th pass; 1,201 in the report after the 8th)
   worst slack max -1.47          (start of 11_eco, extracted wires)
   worst slack min -0.35
   [ERROR DPL-0036] Detailed placement failed.   (11_eco, 54 instances)

The route stage's worst paths were ``scan_out[17]`` (-2.57 ns, lane 3's
chain across the die, with a 0.93 pF stretch left by the repair), the
merger's queue entries from the lane pins (about -1.5 ns), ``u_lane3``
``scan_in[1]`` (-1.18 ns) and the symbol input's ``in_data`` (-1.30 ns).
Run 22 left 96 routing violations after the same 8 passes; this run left
1,201, with Metal3 carrying more of the spine's horizontal traffic.

The first ECO round buffered 777 weak drivers and could not legalize 54
cells within its reach of 416 sites and 26 rows: 37 of those buffers, the
buffers of seven west-edge ports (``ring_in_*``, ``tfci_valid``), four
long-wire buffers and four of the TFCI store's port registers. They lie at
the spine's west end, which the picture shows full from the west edge to
the TFCS memory. Holding the ``LANE_MAP`` flops there drew the symbol input
from a median x of 81 um to 628 um, and the held flops, the symbol input
and the TFCI store now share that end.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 22 (top at b7eb565)
     - run 24 (top at acf8c7b)
   * - WNS after global route
     - -1.25 ns
     - -2.55 ns
   * - global route overflow
     - 0 (second pass)
     - 0
   * - routing violations after 8 passes
     - 96
     - 1,201
   * - first ECO round
     - stopped on GRT-0116
     - stopped on DPL-0036

A trial of the same round in a scratch folder, with its legalization
reach widened from {200 100} um to the top's ``legal_displacement``,
placed every cell (largest move 309 um) and repaired setup to -1.292 ns
(``scan_out[17]``) with hold met, but its global route then stopped on
GRT-0116 with 8,086 congested gcells listed, as run 22's first ECO round
did. That change is not committed.

What did not run
----------------

The top's ECO rounds, GDS and sign-off, the checks on both levels' final
data, the antenna deck, the workload power of the top and the hand-off
did not run. The trials were not repeated at 12 threads. Where the
``LANE_MAP`` flops should sit so that the spine's west end keeps room for
the ECO is the next question. A hold nearer the register block, with the
lookup registered in the symbol input, or a wider keep-free area at the
west end are the candidates; none of them was tried.
