Run 26: both levels from an empty build folder on the RTL of 9218216
====================================================================

This run took both levels from an empty build folder through ``make
signoff`` with every flow change of run 25 in place. The RTL of both levels
is that of 9218216 throughout.

Release run
-----------

``make -k -j3 THREADS=12 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record signoff``
started in a clean clone with an empty build folder at 194de18 at 03:20.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - time
     - commit
     - step
   * - 03:20
     - 194de18
     - make starts on an empty build folder
   * - 04:05
     - 194de18
     - the lane's second ECO round (``12_eco_timing``) stops on DRT-1231
       in the detailed route after its antenna repair
   * - 04:08
     - fec55f9
     - pulled: the ECO rounds rename the diodes of earlier stages before
       their first detailed route; make goes on from the lane's second
       ECO round
   * - 04:30
     - fec55f9
     - the top's global route ends without overflow at +0.38 ns (4.80 m
       of wire), as in run 25's top trial
   * - 04:45
     - fec55f9
     - lane SIGNOFF PASS (29 checks), recorded: setup +0.150 ns, hold
       +0.070 ns, 691,735 um2, 50.68 mW at the MBIST load
   * - 05:13
     - b9bedca
     - pulled before the top's first ECO round: the antenna repair may end
       congested
   * - 05:33
     - b9bedca
     - the top's detailed route ends with 928 violations after 8 passes
   * - 05:55
     - 791b4ce
     - pulled during the first ECO round: supply pins of held cells
   * - 06:33
     - 791b4ce
     - the first ECO round ends with 22 routing violations and no antenna
       violation
   * - 06:50
     - fbfd044
     - the second round starts at -5.49 ns; make is stopped, and goes on
       from the first round with clock nets kept on their guides
   * - 07:53
     - fbfd044
     - the first round ends again, with 499 routing violations; the
       second round starts at -5.17 ns with the clocks in place
   * - 07:56
     - fbfd044
     - make is stopped

.. image:: images/run26_drm_top.png

The picture shows the release's routed top (``10_route``) ahead of its ECO
rounds, with the lane's final DEF in each lane outline.

Diode names in the ECO rounds
-----------------------------

Run 25 had moved the rename of earlier diodes (``ANTENNA_<n>`` to the
round's prefix) in front of each round's antenna repair, after the round's
first detailed route. The lane's second round then stopped in the detailed
route that follows the repair:

.. code-block:: text

   [INFO GRT-0015] Inserted 1 diodes.
   [ERROR DRT-1231] Pin ANTENNA_27/A does not have access point
   [ERROR DRT-1231] Pin ANTENNA_7/A does not have access point
   [ERROR DRT-1231] Pin ANTENNA_40/A does not have access point
   [ERROR DRT-1231] Pin ANTENNA_47/A does not have access point
   [ERROR DRT-1231] Pin eco_input_diode_65/A does not have access point
   [ERROR DRT-1231] Pin eco_input_diode_26/A does not have access point
   Error: eco_incremental.tcl, 335 DRT-1231

The names in these lines are the old ones, although no ``ANTENNA_27`` was
left in the database. The detailed router keeps its copy of the design
from one call to the next in a session and does not follow a rename. The
rename now comes after the parasitics are read and before any routing of
the round (fec55f9). The same round then went through: the repair
inserted one diode, the detailed route after it ended at 0 violations in
its third pass, and no antenna violation was left.

Congested antenna repair
------------------------

Run 25's top trial (``tt``, the top at bed7978 on the lane trial's views)
was taken through the top's ECO rounds at fec55f9 beside the release, to
see the rounds ahead of it. Its first round routed to one violation, then
the antenna repair put 203 diodes on 76 nets, and the detailed route after
it stopped at once:

.. code-block:: text

   [INFO ANT-0002] Found 76 net violations.
   [INFO GRT-0015] Inserted 203 diodes.
   [ERROR DRT-0352] Input route guides are congested.
   Error: eco_incremental.tcl, 339 DRT-0352

The round's own global route allows congestion since bed7978, but the
repair routes its nets again globally without that allowance and marks the
guides congested, which the detailed router refuses. The repair now gets
``-allow_congestion`` wherever the round's global route does, which is the
top alone (b9bedca). This reached the release's clone before its top's
first ECO round. The change acts only through the top's settings, so the
file's modification time was set back in the clone, and the lane's ECO
round of fec55f9 stands.

Supply pins of the port chains
------------------------------

The top's logs from global placement on carry one warning for each of the
144 buffers of the lanes' port chains:

.. code-block:: text

   [WARNING ODB-0383] port_chain_31_4 is marked do not touch and will be skipped in global connections.

Global placement marked each buffer do-not-touch as it was made and called
``global_connect`` after the last chain, so every buffer kept open VDD and
VSS pins. A query of the release's routed top (``10_route``) counted 144
buffers with an open supply pin. Global placement now holds the buffers
after the connection, and each ECO round joins the supply pins of its
do-not-touch cells before anything else (791b4ce), which gave 0 open
buffers on the same database.

The release's top had been placed before this change and its first ECO
round had started, so the second round is the first to join the pins. In
the clone, the modification times of ``flow/global_place.tcl`` and
``flow/eco_incremental.tcl`` were set back to before the stages that read
them had run, so that make goes on from the top's first ECO round. The
placement that a build from 791b4ce gives was not run from an empty
folder in this run.

The top's first ECO round
-------------------------

The top's route stage gave the same figures as run 25's top trial: the
tree stage -0.52 ns (TNS -2.20 ns), the global route +0.38 ns without
overflow on 4.80 m of wire, and the detailed route 928 violations after its
8 passes. The first ECO round (05:33 to 06:33) read the same +0.348 ns and
-0.112 ns as the trial after its clock trim, added 106 buffers and 40 hold
buffers, legalized 1,838 cells (largest move 538 um), and routed 1,516
nets again with a congested global route. The antenna repair then put 203
diodes on 76 nets and went through with the change above. The round ended
with 22 routing violations and no antenna violation.

The second round found the top's clocks 2.5 ns later than the first had:

.. code-block:: text

   12_eco_timing: setup -5.487 ns, hold -0.445 ns, 98 electrical, 22 routing and 67 antenna violations, repaired
   clock_trim: clock_tap_0 7.080 to 7.809 ns        (first round: 4.565 to 5.275 ns)

On the first round's wires every register of the top was clocked 2.76 ns
later at one trunk buffer:

.. code-block:: text

   Fanout    Cap    Slew   Delay    Time
        1  1.173   0.104   0.251   1.439 ^ clock_trunk_2/X (sg13g2_buf_16)
        1  0.141   0.191   2.763   4.201 ^ clock_trunk_3/X (sg13g2_buf_16)

The net between them, ``clock_trunk_net_2``, has two pins 640 um apart.
The route stage gave it 19 guides along one Metal5 track. Its one
violation in the route stage's report (a short to VDD) put it among the
nets that the first round routes again, and the round's congested global
route gave it 154 guides west through the column and along the die's south
edge. The congestion report of that round names spine nets (the symbol
input's beat buffer, ``tfci_stored_value``) along the south edge as well.

A clock net that a round routes again only for a violation, with its pins
unchanged, now keeps the guides that it was routed on, where the round's
global route may end congested (fbfd044). The release's make was stopped
at 06:50 in the second round, the first round's results were moved aside,
and make went on from the first round with the change.

The first round again
---------------------

The first round ran again from 06:51 to 07:53 with the change. It kept
104 clock nets on their guides. Its first detailed route ended at 107
violations (first attempt: 1), the antenna repair put 231 and then 13
diodes on the nets, and the round ended with 499 routing violations and
no antenna violation. The second round found the clocks where the first
round had left them, but the setup slack no better:

.. code-block:: text

   clock_trim: clock_tap_0 4.594 to 5.318 ns
   12_eco_timing: setup -5.171 ns, hold -0.201 ns, 90 electrical, 499 routing and 41 antenna violations, repaired

The worst path on the first round's wires runs through two nets that the
round made itself, each driven by one of its new buffers and each over
1.2 pF:

.. code-block:: text

   Fanout    Cap    Slew   Delay     Time
        8  1.347   0.170   0.242    6.833 v eco_weak_driver_buffer_564/X (sg13g2_buf_8)
        1  0.007   0.872   3.885   10.718 ^ _36436_/Y (sg13g2_a221oi_1)
        1  1.270   0.231   0.253   11.396 ^ eco_weak_driver_buffer_351/X (sg13g2_buf_8)
        1  0.011   0.170   2.739   14.135 ^ place12137/X (sg13g2_buf_4)
   ...
   u_symbol_input.read_pointer[1] to u_symbol_input.in_count[2]: slack -5.09 ns

The pins of the first net (``net14093``, 9 pins) span x = 59 to 960 um
along the spine, and its 169 guides reach x = 2,153 um and the die's south
edge. The second (``net12138``, 2 pins, x = 55 to 1,329 um) has 117 guides
that reach x = 2,153 um and the die's north edge. The round's congested
global route, which is the same in both attempts, reports 103 gcells over
capacity, 52 of them in the spine's first 500 um and 16 along the die's
south edge. Nets that a round creates have no guides of their own to keep,
so the change above does not reach them. The likely cause is the lack of
routing room at the spine's west end once the round's cells are added,
which run 25 could not make at placement. The release's make was stopped
at 07:56 in the second round.

What the first round adds
-------------------------

A comparison of the cell positions in the routed top and after the first
round (both attempts place alike) shows where the round's room goes. No
cell that existed before moved more than 46 um. The round added 798 cells
besides diodes, 727 of them sg13g2_buf_8, and 635 of those are the weak
driver buffers that the round puts on drivers slower than 0.4 ns at under
0.3 ns of slack on the routed wires. 329 of the new cells lie in the
spine's first 500 um, which stood at 77 to 88% after the tree stage. The
round's largest move (538 um) was one of these new cells. One diagnostic trial ran the first round on the release's routed top as
far as its global route, with the weak-driver step switched off in an
uncommitted copy of the settings (``eco_weak_slew`` 100 ns, at fbfd044):

.. list-table::
   :header-rows: 1

   * - first round
     - weak-driver buffers
     - setup before the round's repair
     - cells new, resized or moved
     - gcells over capacity (first 500 um / south edge)
   * - release
     - 635
     - +0.348 ns
     - 1,843
     - 103 (52 / 16)
   * - trial
     - 0
     - -1.520 ns
     - 788
     - 33 (18 / 0)

The weak-driver buffers thus cause most of the round's congestion, and
they also carry most of its setup repair: 462 of the 635 drivers had
negative slack on the route stage's wires, although the global route had
read +0.38 ns. The routed wires at the spine's west end are slower than the
global route expects, which points back to the room for routing there. The
trial was stopped after its global route, and its figures were not used
for anything else.

Not run
-------

The top's sign-off, the project's checks on both levels' final data
(``make gatesim phys-checks``), the antenna deck and the hand-off were not
run in this run, because no top reached its final stage. ``make
counter-cases`` passed. The lane's floorplan check and scan shift
simulation were not run on this run's lane (run 25's lane trial passed
both with the same chain ends).
