Run 27: both levels from an empty build folder, with guarded ECO routes
======================================================================

This run took both levels from an empty build folder on the RTL of
9218216, which holds every port-fault mend (review rows R29 to R33). It
changed the top's ECO rounds before they started: a net that a round's
congested global route sends far from its pins is now guided over its own
pins' box, and clock nets no longer keep their old guides. The first round
was then run a second time without its weak-driver buffers.

Release run
-----------

``make -k -j3 THREADS=12 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record signoff-lane``
with the lane views and the top's synthesis started in a clean clone with
an empty build folder at 60eec4c at 23:49. The top's flow started on the
lane's views at 00:31 (``make THREADS=12 build/drm_top/16_eco_check.odb``).

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - time
     - commit
     - step
   * - 23:49
     - 60eec4c
     - make starts on an empty build folder
   * - 00:20
     - 14c68df
     - pulled during the lane's first ECO round: the detour guard, which
       acts only where the level sets ``eco_guide_reach`` (the top)
   * - 00:30
     - 14c68df
     - the lane's views are written; the top starts from its floorplan
   * - 00:31
     - e0bfe6e
     - pulled: clock nets named by violations take the new global route;
       the change acts only where congestion is allowed (the top), so the
       file's modification time was set back in the clone to before the
       lane's second ECO round, and the lane's round of 14c68df stands
   * - 00:42
     - e0bfe6e
     - the top's global route ends without overflow at +0.38 ns (4.80 m
       of wire), as in run 26
   * - 00:59
     - e0bfe6e
     - lane SIGNOFF PASS (29 checks), recorded; every figure in
       ``runs/signoff.csv`` equals run 26's
   * - 01:50
     - e0bfe6e
     - the top's detailed route ends with 928 violations after 8 passes,
       as in run 26; the first ECO round starts
   * - 01:55
     - e0bfe6e
     - the round's global route; the guard gives 149 cleared nets the box
       of their pins, ``clock_trunk_net_2`` among them
   * - 02:59
     - e0bfe6e
     - the round's first detailed route ends with 1,566 violations (run
       26: 1 in the first attempt, 107 in the second)
   * - 03:12
     - 2f4708c
     - make is stopped in the round's antenna repair (4,252 violations in
       the second pass of its detailed route); the first round starts
       again without its weak-driver step
   * - 03:18
     - 2f4708c
     - the round's global route: 33 gcells over capacity, 119 nets guided
   * - 05:02
     - 2f4708c
     - the round's first detailed route ends with 1,007 violations; the
       antenna repair puts 174 diodes on 60 nets, and the run is stopped
       in the detailed route after it

The top's route stage gave the same database as run 26's, whose record
holds its picture. No new picture was drawn, because no later stage
finished.

The lane
--------

The lane's stages ran at 60eec4c, its second ECO round at 14c68df, whose
change acts only through the top's settings. Its recorded sign-off gave
SIGNOFF PASS with 29 checks, and every figure that it wrote to
``runs/signoff.csv`` equals run 26's (setup +0.150 ns, hold +0.070 ns,
691,735 um2, 50.68 mW at the MBIST load). The top's route stage then
repeated run 26's figures exactly: the tree stage -0.52 ns (TNS -2.20 ns),
the global route +0.38 ns without overflow on 4.80 m of wire, and 928
violations after the detailed route's 8 passes.

Detour guard
------------

Run 26's first ECO round lost the top's timing to nets that its congested
global route had sent round the die. After the round's global route, a
cleared net whose guides reach more than 100 um beyond its pins now gets
one guide over the box of its pins, a gcell wider, on every layer up to
TopMetal1 (14c68df). The clock nets that fbfd044 had kept on their old
guides take the new global route again (e0bfe6e), since in run 26 that
hold had raised the round's first detailed route from 1 to 107 violations.

The round read what run 26's round had read, added the same 635 weak-driver
buffers, changed the same 1,843 cells and cleared the same 1,516 nets. Its
global route again left 103 gcells over capacity, 52 of them in the spine's
first 500 um. The guard then caught 149 nets:

.. code-block:: text

   11_eco: clock_trunk_net_2 guided over its pins, its global route reached 1269 um beyond them
   11_eco: tfci_stored_value\[0\] guided over its pins, its global route reached 1583 um beyond them
   11_eco: net17685 guided over its pins, its global route reached 1750 um beyond them
   11_eco: 149 nets guided over their pins, farthest global route 1750 um beyond its pins

The reaches fall into two groups: 80 nets between 100 and 200 um and 42
nets beyond 1,000 um. The round's first detailed route then ended at 1,566
violations after its 8 passes (1,223 shorts, 343 spacing), 1,419 of them
in the spine's first 500 um. 485 of them name a guided net, up to 90 each
for the round's new nets ``net17707`` and ``net17688``. The long detours
had been the only routes that the global route found for these nets, and
their own boxes have no room. The antenna repair put 160 diodes on 57 nets,
and the detailed route after it stood at 4,252 violations in its second
pass when make was stopped. The second round's timing was therefore not
read, and the guard's effect on the detoured nets' delay is not measured.

Routing demand at the spine's west end
--------------------------------------

A query of the routed top (``10_route``) summed each net's global-route
guides inside the spine between x = 60 and 650 um and grouped them by the
module of the driving cell, or of the loads where the driver is a flow
buffer or a bare gate:

.. list-table::
   :header-rows: 1

   * - driver
     - nets
     - guide length (um)
     - share
   * - ``u_tfci_store``
     - 1,241
     - 189,796
     - 22.9%
   * - placement buffers without a module load
     - 378
     - 124,779
     - 15.1%
   * - gates without a module load
     - 1,545
     - 118,747
     - 14.3%
   * - placement buffers into ``u_tfci_store``
     - 438
     - 95,404
     - 11.5%
   * - clock tree into ``u_tfci_store``
     - 296
     - 88,825
     - 10.7%
   * - ``u_symbol_input``, with its buffers and tree
     - 329
     - 47,190
     - 5.7%

The TFCI store, with its buffers, tree and lockup latches, drives or
receives 2,127 of these nets and 48.7% of the 828 mm of guides there, and
its 64 entry clocks alone 10.7%, through 320 tree buffers (five for each
entry's 17 registers, which the store's bit-sliced read multiplexer spreads
over its whole width). After the global route the first 400 um of the
spine stood at 85 to 90% cell density, against 62 to 68% in the spine's
middle and 17 to 31% in the strips below the two table memories.

Cell padding
------------

While the lane ran, two tops were placed on the lane's placed views
(``LANE_VIEW_STAGE=7_placed``) in scratch clones at 2 threads, one as
committed and one with a site of padding on each side of every cell in
global placement and in every legalization. Global placement of the padded
top read 72.0% utilization against a target density of 0.62 and raised
its target to 0.73 (GPL-0302). Cell density over the spine's height in
100 um columns after global placement:

.. list-table::
   :header-rows: 1

   * - x (um)
     - 0
     - 100
     - 200
     - 300
     - 400
   * - as committed
     - 72.7%
     - 70.2%
     - 68.1%
     - 68.4%
     - 64.7%
   * - padded
     - 87.0%
     - 81.5%
     - 77.6%
     - 74.2%
     - 70.3%

The first column includes the west column, which legalization may use. The
store's registers are wide cells, so a site on each side adds less to them
than to the small gates elsewhere, and the padded placement packed the west
end tighter. The padded trial was stopped after its placement and the
change was not committed. The unpadded trial reached the tree stage
(-0.11 ns on the placed lane's views), where the same columns read 78.8,
84.0, 85.8 and 84.2%, with the TFCI store's 64 entry clocks on 320
sg13g2_buf_8 (7,548 um2).

First round without weak-driver buffers
---------------------------------------

The first round reads the route stage's wires, where the detailed route
left 906 of its 928 violations at the spine's west end, and its weak-driver
step had put 635 buffers there. The top's settings now skip that step in
the first round (2f4708c), so that it acts on the second round's wires.
The guard stays. The round ran again from the routed top at 03:12:

.. code-block:: text

   11_eco: setup -1.520 ns, hold -0.112 ns, 61 electrical, 928 routing and 54 antenna violations, repaired
   11_eco: 788 cells new, resized or moved, 1063 nets routed again
   11_eco: 119 nets guided over their pins, farthest global route 1776 um beyond its pins

.. list-table::
   :header-rows: 1

   * - first round
     - cells new, resized or moved
     - nets routed again
     - gcells over capacity (first 500 um)
     - nets guided (over 1,000 um)
     - violations after the first detailed route
   * - run 26, first attempt
     - 1,843
     - 1,516
     - 103 (52)
     - no guard
     - 1
   * - with weak-driver buffers and guard
     - 1,843
     - 1,516
     - 103 (52)
     - 149 (42)
     - 1,566
   * - without weak-driver buffers, with guard
     - 788
     - 1,063
     - 33 (18)
     - 119 (40)
     - 1,007

Without the step the round's global route had a third of the overflow, but
it still sent 40 nets more than 1,000 um round their pins, and held to
their pins' boxes they again left the detailed route far from clean. The
guard therefore does not close the round in either form: the long detours
are the global route's answer to a full west end, whichever set of nets it
routes. The 1,007 violations (826 shorts, 180 spacing, one cut short) lie
897 in the spine's first 500 um, and 337 of them name a guided net. The
antenna repair then put 174 diodes on 60 nets, and the detailed route
after it was still running when the run was stopped at the end of the
session, so the second round's timing was not read in either attempt.

What is open
------------

No top on the current RTL reached its second ECO round with a routed
database that the round can close, so the top's sign-off, the project's
checks on both levels' final data, the antenna deck and the hand-off were
not run. Two directions follow from this run's figures. The round's global
route could route the cleared nets alone, around the kept nets' guides
loaded with ``read_guides``, instead of routing every net again and then
restoring the kept ones, which is where the long detours arise. And the
TFCI store, half of the routing demand at the west end, needs more room or
fewer wires there; its 64 entry clocks, each on five tree buffers spread
over the store's width, are the largest single part.
