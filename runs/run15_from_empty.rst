Run 15: make signoff from an empty build folder
===============================================

The machine was replaced again, and every database and report of run 14 went
with it. This run is ``make -k -j3 THREADS=12 SIGNOFF_JOBS=4 signoff`` on a
clean checkout with an empty build folder. It started at commit 131a41e and
was moved to 97242b9 during the lane's detailed route. The two commits differ
only in ``flow/eco_incremental.tcl``, which the top's first ECO round read
for the first time 40 minutes later, so the run is the same as one started
at 97242b9. The RTL is the frozen one (54de168). An earlier start with eight
threads was stopped after four minutes and its build folder emptied.

Each stage ran with twelve threads, with up to three make jobs side by side.
With the machine to itself the flow ran far faster than in runs 10 to 14,
which shared it with other runs.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - lane, synthesis to views and GDS
     - 31 min
     - route 13 min (10,613 to 0 violations), ECO 12 min (every wire routed again)
   * - lane sign-off
     - 31 min
     - SIGNOFF PASS, 29 checks, four modes at both corners; every recorded figure equal to run 10's
   * - top, floorplan to global route
     - 7 min
     - no overflow, setup +0.30 ns, hold +0.05 ns (estimates), 961 lane-edge diodes
   * - top, detailed route
     - 21 min
     - 38,085, 13,008, 12,348, 375, 8 and 0 violations; 30 antenna nets left to the ECO
   * - top, four ECO rounds
     - 30, 19, 14 and 9 min
     - see below
   * - top, GDS and sign-off
     - 5 and 56 min
     - FAIL on two stale pending rows and one recorded figure, see below
   * - gate-level runs and project checks
     - beside the sign-off
     - all pass but flat timing

From the empty folder to the last check took 3 h 17 min.

ECO rounds
----------

Each round reads the extraction of the round before it.

.. list-table::
   :header-rows: 1

   * - round
     - extracted setup / hold at its start
     - what it changed
   * - ``11_eco``
     - -1.46 / -0.13 ns
     - five clock trim buffers, 136 weak drivers buffered, 54 repair buffers, 28 hold buffers;
       532 cells, 1,354 nets routed again
   * - ``12_eco_timing``
     - +0.14 / +0.01 ns
     - 16 repair buffers, 21 hold buffers; 164 cells, 846 nets
   * - ``13_eco_nets``
     - +0.23 / +0.02 ns
     - 3 repair buffers, 2 hold buffers; 46 cells, 728 nets
   * - ``14_eco_electrical``
     - +0.23 / +0.02 ns, one electrical violation
     - repair of the last violation, routed again

The rounds are short now, but none could stop early. Every round gave the
same 32 far clock pins a buffer of their own, and the fanout limit then
handed them back to leaf buffers just as far away, so the database never
stayed as it was. Commit c955802 lets a round buffer such a pin on extracted
wires only where its slew nears the limit. Run 16's first round ran with it
and buffered no far clock pin, but stopped before its route ended, so no
later round has run with it.

Sign-off of the top
-------------------

The first sign-off of ``14_eco_electrical`` failed on three items, and on
nothing in the design:

.. code-block:: text

   FAIL  electrical   37 of 38 items passed
         fail pending/*: nothing fails under the pending row drm_top:electrical: remove the row
   FAIL  drc          3 of 4 items passed
         fail pending/*: nothing fails under the pending row drm_top:drc: remove the row
   FAIL  record       20 of 21 items passed
         fail excepted_endpoints: 23236, recorded as 23244 (within 0.02)

DRC is clean, so the TopMetal1 strap fix of run 11's record clears the 690
TM1.b spaces, and the fourth ECO round cleared the ``scan_mode`` slew and the
clock fanout of run 14. The two rows were taken out of the pending list
(commit 71ba453), and the top was signed off again at that commit with
``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 14, third round
     - run 15
   * - setup / hold
     - +0.298 / +0.012 ns
     - +0.232 / +0.009 ns (hold in shift, fast corner)
   * - cell area
     - 677,243 um2
     - 679,157 um2
   * - wire length
     - 3.632 m
     - 3.637 m
   * - power, MBIST load
     - 242.1 mW
     - 242.1 mW
   * - IR drop, five taps per rail
     - pass
     - 0.73%
   * - DRC
     - not read
     - clean

Project checks
--------------

The gate-level runs pass on the final netlists: scan shift through all 20
chains (1,655 cycles, lengths 1,357 to 1,399), MBIST from the TAP (18 macros
in 5,131 cycles, a fault on each port of lane 0's frame buffer 0 reported),
and the four-state run. Each bad input failed as it should. Clock insertion
and skew across the hierarchy are 4.779 ns and 0.494 ns, hold buffers 1.33%
of the lane's cell area and 0.59% of the top's, utilization 52.5% in the
lane and 55.1% at the top, and chains, lockup latches and the scan hand-off
pass.

Flat timing fails:

.. code-block:: text

   mode     corner  setup ns       TNS  ends   hold ns       TNS  ends
   func     slow      -0.052    -0.088     2     0.125     0.000     0
   func     fast       2.434     0.000     0    -0.027    -0.077    16
   shift    slow       1.228     0.000     0     0.125     0.000     0
   shift    fast       4.398     0.000     0    -0.021    -0.032     2

The setup path runs inside the top, from ``u_symbol_input.read_pointer[0]``
through three placement buffers of drive 1 and 2 to ``in_count[0]``. The
top's own sign-off times the top against the lanes' timing views and reads
+0.232 ns at worst. The hold misses include the ``tfci_cfn`` inputs, whose
budget counts from the clock's mean arrival, which the flat session takes
over the lanes' registers too (run 13's record). On the internal path the
flat session launches 0.047 ns later (4.955 against 4.908 ns) and takes
7.509 ns from clock pin to data pin against the sign-off's 7.270 ns, about 3%
more on every stage (``_35814_``, an ``sg13g2_xnor2_1``, 0.938 against
0.914 ns). Both sessions read the same slow-corner SPEF, whose capacitance
unit already carries the 12%. The cause was not traced. The miss stays in
the pending list as ``flat_timing``.

Antennas read strictly
----------------------

The kit's antenna deck, read strictly as the platform notes advise, ran on
the first sign-off's GDS apart from sign-off (35 minutes). It flags one
gate, at (421.5, 1021.4) um in the spine, whose cumulative ratio up to
Metal4 is 200.3 against 200, which the notes let stand up to 220. Run 11's
GDS had 576 such gates at the lanes' pin fields, with ratios up to about
2,400, so the lane-edge diodes of the global route stage hold.

Second sign-off of the top
--------------------------

At commit 71ba453, on the same build, with ``--record``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2409 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS drm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``make signoff`` as a whole was not run again after it, so the run's own
verdict stays the first one. The flat timing miss is the only failure of the
project's checks.
