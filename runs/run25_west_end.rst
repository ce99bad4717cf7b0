Run 25: room at the spine's west end, and the scan ports' budget
================================================================

Run 24's top stopped in its first ECO round, unable to place 54 cells in
the first 500 um of the spine. This run started ``make signoff`` from an
empty build folder and changed the top's flow while the lane went through
its stages. The RTL of both levels is that of 9218216 throughout.

Release run
-----------

``make -k -j3 THREADS=12 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record signoff``
started in a clean clone with an empty build folder at 18abd51 at 21:05.
The lane's stages read ``flow/global_place.tcl`` and
``flow/eco_incremental.tcl``, whose changes below act only through the
top's settings, so their modification times were set back in the clone
after each pull, and the lane's stages are those of 18abd51.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - time
     - commit
     - step
   * - 21:05
     - 18abd51
     - make starts on an empty build folder
   * - 21:40
     - 95f4ee3
     - pulled before the top's floorplan: chains of buffers for the
       lanes' scan ports, 30% of the sites of the first 560 um of the
       spine kept free during timing-driven placement, tree buffers of
       sg13g2_buf_8
   * - 21:42
     - 30c86bb
     - pulled: the west column north of the spine is blocked to
       legalization as well
   * - 21:43
     - 10e0908
     - pulled: the top's ECO rounds legalize with the die-wide reach
   * - 22:10
     - 10e0908
     - lane SIGNOFF PASS (29 checks), recorded, every figure equal to
       run 22's; ``make counter-cases`` passes
   * - 22:36
     - 10e0908
     - the top's global route stops on GRT-0116 with 31,481 overflows
   * - 22:47
     - a8decea
     - the top starts again from its floorplan with 15% of the first
       450 um kept free; a trial of the same settings at 12 threads was
       in its 49th extra pass of global routing at 22:56, and this top
       was stopped
   * - 22:57
     - 2a02bcc
     - the top starts again without a partial blockage
   * - 23:02
     - f040e1f
     - the top starts again from global placement with the chain buffers
       marked do-not-touch
   * - 23:12
     - f040e1f
     - global route without overflow, -1.28 ns (TNS -2.90 ns), only the
       lanes' ``scan_out[1]`` ports failing
   * - 00:12
     - f040e1f
     - detailed routing ends with 573 violations after 8 passes, 411 of
       them in the spine's first 500 um (run 24: 1,201 and 1,119)
   * - 00:25
     - bed7978
     - the first ECO round, run again by hand on the same routed
       database, legalizes every cell (largest move 393 um), routes with
       its global route congested and ends detailed routing at 5
       violations, then crashes in ``repair_antennas`` (signal 11)

.. image:: images/run25_drm_top.png

The picture shows the release's routed top (``10_route``) ahead of its ECO,
with the scan port chains' buffers in the west column.

The top of this run was not taken further, because its scan port chains
cannot meet the port budget (see below) and the ECO rounds may not touch
them. The top's sign-off, the checks on both levels' final data, the
antenna deck and the hand-off were not run.

The spine's west end
--------------------

After the tree stage of run 24 the spine's first 500 um stood at 85 to 96%
cell density (100 um columns over the spine's height), against 33 to 55%
under the TFCS memory east of it:

.. code-block:: text

   x     0 util  83.9%  u_tfci_store:29, u_symbol_input:28, (top):22
   x   100 util  94.6%  u_tfci_store:53, (top):18, u_symbol_input:8
   x   200 util  93.5%  u_tfci_store:61, (top):17, clkbuf_0_u_tfci_store:5
   x   300 util  90.1%  u_tfci_store:60, (top):15, clkbuf_2_3__f_u_tfci_store:5

The tree stage alone added 25,300 um2 there, 17,300 um2 of it in 382
sg13g2_buf_16. Each of the TFCI store's 64 entry clocks reaches 18
registers spread over the whole store (366 x 189 um for entry 0), so the
tree builder gave it a root and four branch buffers, and it places its
root buffer type at every branch point. With sg13g2_buf_8 as the root
buffer the same columns read 77 to 88%.

Two partial blockages were tried in timing-driven placement, to keep the
west end below the tree stage's addition. Both drew the TFCI store under
the TFCS memory, where the spine has the least room for wires:

.. list-table::
   :header-rows: 1

   * - sites kept free
     - placed wire
     - after the tree
     - global route (12 threads)
   * - none (2a02bcc)
     - 3.34 m
     - -1.21 ns
     - no overflow after 16 extra passes, -1.16 ns (TNS -9.8 ns)
   * - 15% of the first 450 um (a8decea)
     - 3.45 m
     - -0.80 ns (TNS -14.0 ns)
     - still congested in the 49th of 50 extra passes
   * - 30% of the first 560 um (95f4ee3)
     - 3.81 m
     - -1.31 ns (TNS -28.5 ns)
     - GRT-0116, 31,481 overflows around the TFCS memory

No partial blockage is kept. The room that the ECO round needs now comes
from the smaller tree buffers and the die-wide legalization reach, and the
first round placed every cell.

Scan ports and the lanes' chain ends
------------------------------------

The lanes' ``scan_out`` pins lie in their pin fields in the middle of the
spine, and the ports at the south-west corner, about 3.3 mm away. Outside
shift they take 40% of the core clock's period. Repair had buffered these
nets on the straight line over a lane, and legalization moved the buffers
up to 1 mm (run 24: ``scan_out[17]`` -2.57 ns).

Each such net now gets a chain of held buffers along the spine and the
west column. The setup repair of a trial removed 24 of the 240 buffers of
the first chains, so the buffers are marked do-not-touch. Chains of
sg13g2_buf_4 every 400 um took 2.68 ns on the route stage's wires, and
``scan_out[17]`` still read -1.31 ns:

.. code-block:: text

   u_lane3/scan_out[1]      7.640
   port_chain_23_0/A        7.665   (2376, 963)
   ...
   port_chain_23_8/X       10.319   (30, 102)
   scan_out[17]            10.323   required 9.02

Lane 3's pin is reached 7.64 ns after the clock source, because the lane's
chain 1 ended on ``u_tti_store.capture[28]`` by the TTI buffers, about 2 mm
from the pin field. Stitching now ends each chain of both levels on the
free register nearest its ``scan_out`` pin (d0bf89e), and the chains take
sg13g2_buf_16 every 800 um from 50 um beside the lane pin (34ac6bc).

Lane trial at d0bf89e
---------------------

The lane was run again from its chain stitching on run 25's placed lane,
at 12 threads, in a scratch clone, and signed off without recording:

.. code-block:: text

   chain 1 length 1428 first u_deinterleaver.half1_cells\[813\]$_DFF_PN0_ last out_pending$_DFF_PN0_
   SIGNOFF PASS drm_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures: setup +0.150 ns, hold +0.070 ns, 691,730 um2 of cells and
50.68 mW at the MBIST load. On its final database the lane's own scan
shift simulation passes (``make scan-sim-lane``: four chains of 1,424 to
1,428 shift in 1,684 cycles), and the floorplan check passes at 53.9%
utilization. The chain check, which needs both levels' final netlists, was
not run.

Top trial on the new lane views
-------------------------------

The top ran from synthesis at bed7978 in a scratch clone at 12 threads, on
the lane views of the lane trial:

.. list-table::
   :header-rows: 1

   * - stage
     - run 24
     - run 25 release (f040e1f)
     - top trial (bed7978)
   * - after the tree
     - -0.70 ns
     - -1.61 ns (TNS -92.7 ns)
     - -0.52 ns (TNS -2.20 ns)
   * - global route
     - -2.55 ns (TNS -17.0 ns)
     - -1.28 ns (TNS -2.90 ns)
     - +0.38 ns (TNS 0), hold +0.05 ns
   * - global route overflow
     - 0
     - 0
     - 0
   * - ``scan_out[17]`` on global routes
     - -2.57 ns
     - -1.31 ns
     - arrival 6.14 ns, lane pin at 4.90 ns
   * - detailed route violations after 8 passes
     - 1,201
     - 573
     - 928

The trial's detailed route left 928 violations after its 8 passes, 906 of
them in the spine's first 500 um, where the TFCI store still stands at 77
to 88%. Its first ECO round read -1.54 ns on the extracted wires as loaded, and
after its clock trim and buffers, ahead of its repair:

.. code-block:: text

   11_eco: setup 0.348 ns, hold -0.112 ns, 55 electrical, 928 routing and 135 antenna violations, repaired

Its repair added 106 buffers for slew and capacitance and 40 hold buffers
(hold then +0.052 ns), legalized 1,843 new, resized or moved cells (largest
move 538 um), routed globally without stopping, and took its detailed route
from 22,275 to 28 violations by the sixth pass. The session ended there, so
the round's antenna repair, its database and the later rounds were not
reached, and its worst paths were not read.

ECO round
---------

The first ECO round of the release's top (run again at bed7978 on the same
routed database) legalized all 1,304 new, resized or moved cells with the
die-wide reach (largest move 393 um). Its global route again left 105
gcells over capacity by one or two tracks, 43 of them over a lane beside
the spine (GRT-0116), where the route stage had none. The round now lets
the global route end congested (bed7978), and its detailed route then went
from 17,081 to 5 violations. The antenna repair that follows crashed:

.. code-block:: text

   [INFO ANT-0002] Found 84 net violations.
   Signal 11 received
    2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
    3# grt::RepairAntennas::setDiodeLoc(...)

The repair names its diodes ``ANTENNA_<n>``, counting up from the first free
number, and a name in use leaves it without an instance. The round's port
buffer on ``tfci_valid`` had removed one diode of the route stage. The
rounds now rename earlier diodes with their own prefix first (9614933),
and the chain nets are no longer do-not-touch, so that diodes can join
them.
