Run 17: make signoff from an empty build folder on the uneven_segments fix
==========================================================================

This run is ``make -k -j3 THREADS=12 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record
signoff`` from an empty build folder on the RTL of ae12579. It started at
commit e8b9ac7. The checkout was moved to 404da6e during the lane's route,
before the top's first ECO round, and to 1f049d1 during the top's second
round. Rounds three and four ran with the ECO script of 1f049d1.

Both levels are signed off on this RTL. Flat timing passes. Two of the
project's checks fail: the clock skew across the hierarchy (0.849 ns
against 0.7 ns) and the top's utilization (56.3% against 54% within 2
points).

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - lane, synthesis to views and GDS
     - 31 min
     - route 12 min, ECO 14 min
   * - lane sign-off
     - 27 min
     - SIGNOFF PASS, 28 checks; every figure equal to run 16's
   * - top, floorplan to global route
     - 10 min
     - no overflow
   * - top, detailed route
     - 33 min, beside the lane's sign-off
     - 0 violations
   * - top, four ECO rounds
     - 34, 40, 7 and 1 min
     - see below
   * - top, GDS and sign-off
     - 5 and 36 min
     - SIGNOFF PASS, 30 checks
   * - gate-level runs and project checks
     - beside the sign-off
     - all pass but the clock across the hierarchy and the top's utilization

From the empty folder to the top's sign-off took 3 h 17 min.

ECO rounds
----------

Run 16's first round stopped in its global route (GRT-0116) on one tile
that a lane output net could not cross. The round had routed again every
net of lane 1 (1,118 nets in all), because one buffer on a lane pin changed
the lane's connections and the round counted the lane as a changed cell.
That net runs 355 um from the lane pin at (2770.5, 922.3) um to its buffer.
Commit 404da6e routes again only the nets on a changed pin when a cell keeps
its master and place. The same round then routes 232 nets and its global
route passes.

Commit 1f049d1 lets a round keep its database only with no antenna net left,
and counts fanout without the antenna diodes, as sign-off does. Before it,
12 nets with up to 21 diodes on them kept every round from converging. On
the second round's inputs both versions send the round to repair (the new
one for one antenna net), and the repair itself is unchanged, so the first
two rounds are the same as in a run started at 1f049d1.

.. list-table::
   :header-rows: 1

   * - round
     - extracted setup / hold at its start
     - what it did
   * - ``11_eco``
     - +0.341 / -0.005 ns
     - three clock trim buffers (two on the lane branch), 111 weak drivers
       buffered, repair; 199 cells new, resized or moved, 178 with changed
       pins only, 232 nets routed again; one antenna net left after three
       repairs
   * - ``12_eco_timing``
     - +0.263 / +0.055 ns
     - repair; 56 cells new, resized or moved, 36 nets routed again; one
       antenna net left
   * - ``13_eco_nets``
     - +0.255 / +0.055 ns, one antenna net
     - repair; 3 cells new, resized or moved, 2 nets routed again; no
       antenna net left
   * - ``14_eco_electrical``
     - +0.248 / +0.055 ns
     - converged, database kept

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS drm_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS drm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - top figure
     - run 15 (RTL 54de168)
     - run 17 (RTL ae12579)
   * - setup / hold
     - +0.232 / +0.009 ns
     - +0.175 / +0.055 ns (hold at the fast corner in every mode)
   * - cell area
     - 679,157 um2
     - 694,024 um2
   * - wire length
     - 3.637 m
     - 3.782 m
   * - power, MBIST load
     - 242.1 mW
     - 238.2 mW
   * - power, full-load window
     - 42.9 mW of the top's own
     - 44.3 mW of the top's own, with the lanes' 4 x 45.1 mW 224.8 mW
       by hand
   * - IR drop, five taps per rail
     - 0.73%
     - 0.70%

Project checks
--------------

Scan shift through all 20 chains (1,665 cycles, lengths 1,371 to 1,409),
MBIST from the TAP (18 macros in 5,131 cycles, the planted faults reported)
and the four-state run pass on the final netlists, and every bad input
fails. Hold buffers are 1.43% of the lane's cell area and 0.59% of the
top's. Chains, lockup latches (256) and the scan hand-off pass.

Flat timing passes in every mode at both corners:

.. code-block:: text

   mode     corner  setup ns       TNS  ends   hold ns       TNS  ends
   func     slow       0.086     0.000     0     0.173     0.000     0
   func     fast       2.264     0.000     0     0.030     0.000     0
   shift    fast       4.096     0.000     0     0.030     0.000     0

Run 15's flat session read the kit's own copy of the cell library, a later
revision (0.1.4) than the flow platform's (0.1.3), which the flow and
sign-off read. Its delays were about 3% longer on every stage. With the
platform's copy (commit 02b015b), run 15's netlists pass flat too: setup
+0.232 ns, as the top's sign-off read, and hold +0.042 ns.

The clock across the hierarchy fails on skew:

.. code-block:: text

   top registers          5237     4.165     4.848     3.955     5.092
   u_lane0 SRAM             12     4.724     5.014     4.486     5.266
   u_lane0 registers      5675     4.556     5.008     4.327     5.259
   mean of early and late: insertion 5.014 ns at u_lane0/u_tti_store.g_macro[1].u_sram.u_macro/A_BIST_CLK,
     earliest 4.165 ns at u_tfci_store.g_entry[51].entry_value[2]$_DFF_PN0_/CLK, skew 0.849 ns
   FAIL skew 0.849 ns is above 0.7 ns

The top's registers span 4.165 to 4.848 ns, most of it under one spine tap
(``clock_tap_0``, 4.131 to 4.849 ns in the ECO), which the trim cannot raise
because its latest register is the top's latest. The first round's trim put
two delay buffers on the lane branch, reading the lane's registers at 4.426
to 4.884 ns from its slow timing view, while the flat session reads 4.556 to
5.008 ns for lane 0. The ECO sessions report 0.47 ns of slew at
``u_lane0/clk``, and in the flat session lane 0's root clock buffers see
0.51 to 0.58 ns (late, slow corner). The view's clock tree paths are single
values, so a slow edge at the lane pin likely accounts for much of the
0.13 ns. How much was not measured. Without the two trim buffers the lanes would end near 4.8 ns, but
the hold of lane-to-top paths would then lose about 0.2 ns.

The top's utilization is 56.3%, against 54% within 2 points. The RTL fix
added 8,741 um2 of scanned logic, and the cell area rose by 14,867 um2 in
all. Buffers are 142,478 um2 of the top's 694,024 um2 and antenna diodes
6,020 um2. Bringing the top to 56.0% needs about 3,700 um2 less. The largest
share of the buffers comes from the placement stage's repair (4,605
``place*`` buffers, 36,486 um2, 3,666 of them of drive 1), then the
wire buffers (337, 7,577 um2) and the fanout buffers (918, 6,662 um2). The
ECO's weak-driver buffers take 2,618 um2.

Antennas read strictly
----------------------

The kit's antenna deck, read strictly as in run 15, ran on this top's GDS
(24 minutes). It flags one gate, at (3508.1, 1079) um, with a cumulative
ratio of 200.56 against 200 up to Metal3 and above, which the platform notes
let stand up to 220.

The ring station's shift hold exception
---------------------------------------

Sign-off's slack check was run on this top with the exception taken out of
``constraints/drm_top/shift.sdc``, in a folder of its own. Hold in shift then
fails at every corner, at worst by 0.165 ns on 44 endpoints at the fast
corner, from ``u_ring_station.access_wdata[25]`` to ``reg_wdata[25]``. The
exception stays.

What went wrong in the run
--------------------------

The checkout's move to 1f049d1 made ``flow/eco_incremental.tcl`` newer than
``11_eco.odb``. The project checks' own make call, which lists the final
databases as inputs of ``hold-buffers`` and ``floorplan-final``, then began
the first ECO round again after the sign-off. It wrote a new ``11_eco.odb``
and was stopped in that round's extraction. That round, run with the script
of 1f049d1, also went to repair and gave the same counts as the first
(377 cells, 232 nets, antenna nets 43, 7, 1 and 1). The signed-off database ``14_eco_electrical.odb``, the GDS and
the sign-off folders were not touched. The hold-buffer and floorplan checks
were then run by hand on the final databases with the commands that make
uses. ``make signoff`` therefore ended with errors, from these two checks
being stopped and from the clock check.
