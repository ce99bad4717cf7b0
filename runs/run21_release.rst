Run 21: release run, not released
=================================

``make -k -j3 THREADS=12 SIGNOFF_JOBS=6 RUN=run21 release`` from an empty
build folder at commit ede4c20, started at 15:33. It built both levels to
GDS, and the lane gave SIGNOFF PASS on the release bars. The top's release
run failed only its record check, and the run was then finished by hand
with the same make targets and sign-off commands, as set out below. The
top's second release run and the manifest ran at commit 23e563d, which
differs from ede4c20 only in the Makefile's release, record, tap-currents
and worst-paths targets, a script for the integration notes, the documents
and the recorded figures. No stage of the build reads them, and sign-off's
inputs (RTL, constraints, configuration, databases, GDS and views) are the
same files at both commits.

Both levels give SIGNOFF PASS in recorded runs and on the release bars,
with the outline goals met. Every project check passes but one: the kit's
antenna deck in its strict reading flags one lane gate at 212.31 against
200, so ``make signoff`` fails at its antenna stage. Release 1.0 is
therefore not made, and no tag was set.

Timeline
--------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - time
     - step
   * - 15:33
     - make starts on an empty build folder at ede4c20
   * - 16:12
     - lane GDS and views (synthesis to ECO in 39 minutes)
   * - 16:36
     - lane sign-off on the release bars: SIGNOFF PASS, 30 checks
   * - 16:58
     - top routed (floorplan to global route 9 minutes, route 37)
   * - 17:35
     - top ECO rounds converged (32 minutes) and GDS written
   * - 18:01
     - top sign-off on the release bars: SIGNOFF FAIL, record only
   * - 18:06
     - gate-level runs, hold buffers, floorplan, chains, flat timing, clock
       across the hierarchy and scan hand-off pass; make's worst-paths step
       starts both sign-off runs again (see Faults found), and make is
       stopped
   * - 18:09
     - ``make antenna-deck`` on the top's GDS starts (31 minutes)
   * - 18:22
     - the lane's second release run, which make had started: SIGNOFF PASS
   * - 18:23
     - flat timing, clock across the hierarchy, scan hand-off and worst
       paths again, then the planted faults of the physical checks: pass
   * - 18:37
     - hand-off views and SDC, then their read-back: pass (18:48)
   * - 18:40
     - antenna deck: as shipped 0 markers, strict reading 8 markers
   * - 19:20
     - recorded top run: SIGNOFF PASS, 30 checks; ``runs/signoff.csv``
       committed (23e563d)
   * - 19:42
     - top sign-off on the release bars at 23e563d: SIGNOFF PASS, 31 checks
   * - 19:55
     - manifest of the hand-off at 23e563d

The lane's flow is deterministic at the pinned thread count: its final
DEF is byte for byte run 19's and run 20's, and its sign-off figures equal
run 19's.

Faults found
------------

* The release bars hold every recorded figure to ``runs/signoff.csv``, and
  ``excepted_endpoints`` is held to within 0.02 of its count, that is
  exactly. The top's release run read 23,468
  against run 19's 23,472 and failed its record check, with every other
  check passing:

  .. code-block:: text

     FAIL  record       26 of 27 items passed, 0 s
             fail excepted_endpoints: 23468, recorded as 23472 (within 0.02)
     SIGNOFF FAIL drm_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

  The top's ECO differs from run 19's (antenna margin, lane antenna data),
  so two of its timed endpoints and four of its excepted endpoints moved. A
  release therefore needs the record of the same build committed first. The
  release target now runs the hand-off on the release bars alone, after
  ``make record`` and a commit of ``runs/signoff.csv``.
* ``worst-paths`` named the sign-off targets as order-only prerequisites,
  and phys-checks runs it in a make of its own, so that make started both
  sign-off runs again and emptied their folders. The lane's folder was
  emptied while a recorded top run read it, and that run failed on the
  missing lane report (power, ir, drc, lvs and levels). The target now names
  no sign-off target (commit 5915884).

Finished by hand
----------------

After make was stopped, the steps that it had left were run from the same
build folder with the Makefile's own commands:

* ``make antenna-deck``, the kit's antenna deck on the top's GDS.
* ``make -o signoff-lane -o signoff-top flat-timing clock-hierarchy
  scan-handoff worst-paths`` and ``phys-bad-inputs``, which passed.
* ``signoff run --record`` on the top (the lane's record was written at
  16:36 to 17:07 and changed no figure). Its first run failed power, ir,
  drc, lvs and levels because the lane's report had been removed under it;
  the second, from 18:36 to 19:20, gave SIGNOFF PASS.
* ``make -o signoff-lane signoff-top SIGNOFF_FLAGS=--release
  SIGNOFF_JOBS=8`` at 23e563d. Its netlist and database have the SHA-256
  of the first release run's, from which the hand-off views were written,
  and its SPEF files differ from those only in their ``*DATE`` line.
* ``make handoff-views handoff-bad-sdc``, ``handoff-readback
  handoff-bad-readback`` at ede4c20, then the copy of the integration
  notes and ``handoff-manifest RUN=run21`` at 23e563d.

Antennas before and after
-------------------------

The lane's abstract now carries the antenna areas of its pins, and the
top's ECO rounds repair against 95% of each cumulative limit. Both came in
after run 19 and were first run from an empty folder here.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - run 19
     - run 21
   * - antenna violations read by the first ECO round
     - 34 (at the kit's limits)
     - 76 (at 95% of them)
   * - diodes placed by the first ECO round
     - 60
     - 91
   * - antenna diodes in the top's final DEF
     - 1,029
     - 1,060
   * - check_antennas and sign-off's antenna check on the top
     - 0 nets, lane inputs not checked
     - 0 nets, lane gates included
   * - kit's deck as shipped, top's GDS
     - 0 markers
     - 0 markers, 31 rules
   * - kit's deck, strict reading, top's GDS
     - 1 top buffer at 200.29 (8 markers)
     - 1 lane gate at 212.31 (8 markers)
   * - top setup / hold after the last ECO round
     - +0.223 / +0.054 ns
     - +0.253 / +0.051 ns

.. code-block:: text

   running kit and strict on build/drm_top/final.gds, 2 threads each
   decks ran for 1859 s
   ANTENNA kit PASS: no markers in 31 rules
     Ant.b_Metal4     drm_top          (2745.330,902.195)-(2745.460,902.615)    sum_m1_m4 212.31
     Ant.b_Metal4     drm_top          (2745.330,900.230)-(2745.460,900.650)    sum_m1_m4 212.31
   ANTENNA strict FAIL: 8 markers on 2 gate shapes (Ant.b_Metal4 2, Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2)

The two gate shapes are the input of ``hold15014`` in lane 1, a
sg13g2_dlygate4sd3_1 that the lane's hold repair put straight after the
pin ``in_data[41]``, so the top's net to that pin ends on a small gate. The
cell is found from the marker's place in lane 1 (MY): lane coordinates
(1518.9, 901.4) um, and the lane's DEF has ``in_data[41] ( PIN in_data[41] )
( hold15014 A )``. The top's ECO did not repair it, because check_antennas passes the net.
The pin is on ``net16661``, bit 41 of the symbol bus that the top shares
among the four lanes, which carries the four diodes that the top's global
route puts beside the lane inputs. At lane 1's pin check_antennas reads a
cumulative ratio of 277.61 at Metal4, and allows 40,308 there because the
net has a diode. The strict reading counts a diode only once the layers
built so far join it to the gate, and at Metal4 lane 1's gate is not yet
joined to any of them. So the ECO's 95% margin cannot reach such a gate.
Next: join each lane-input diode to its pin on Metal2, or have the ECO
judge nets that reach lane pins on their ratio without the diode and jump
layers or split the net where it is over the limit.

ECO rounds of the top
---------------------

.. code-block:: text

   11_eco: setup 0.271 ns, hold 0.004 ns, 24 electrical, 0 routing and 76 antenna violations, repaired
   12_eco_timing: setup 0.251 ns, hold 0.051 ns, 2 electrical, 0 routing and 0 antenna violations, repaired
   13_eco_nets: setup 0.251 ns, hold 0.051 ns, 0 electrical, 0 routing and 0 antenna violations, converged, database kept
   15_eco_shift: setup 1.602 ns, hold 0.051 ns, 0 electrical, 0 routing and 0 antenna violations, converged, database kept
   16_eco_check: setup 0.251 ns, hold 0.051 ns, 0 electrical, 0 routing and 0 antenna violations, converged, database kept

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - drm_lane
     - drm_top
   * - setup / hold, every mode, both corners
     - +0.167 / +0.032 ns
     - +0.253 / +0.051 ns
   * - placed cells
     - 37,123
     - 36,804
   * - cell area
     - 681,420 um2
     - 676,200 um2
   * - die area (goal)
     - 1,924,919 um2 (at most 1,925,000)
     - 9,075,070 um2 (at most 9,076,000)
   * - wire length
     - 2,165,713 um
     - 3,729,437 um
   * - power, MBIST load
     - 50.38 mW
     - 232.36 mW
   * - IR drop
     - 0.041%
     - 0.69% (VDD), 0.60% (VSS)
   * - LVS, instances / nets / ports
     - 93,658 / 37,446 / 240
     - 85,575 / 36,413 / 249
   * - mutants, all / control
     - 86.7% / 100%
     - 90.0% / 85.0%
   * - coverage, lines / branches
     - 99.86% / 99.61%
     - 99.93% / 99.83%

.. code-block:: text

   SIGNOFF PASS drm_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS drm_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS drm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS drm_top: 31 passed; not applicable: frozen, rebuilt, faults

The lines are, in order, the lane on the release bars, the recorded runs of
the lane and the top, and the top on the release bars at 23e563d.

The lane's figures equal run 19's. The top's moved by the ECO: 0.06% more
cell area, 0.17% more wire, two fewer timed endpoints and four fewer
excepted ones.

Project checks
--------------

All passed on run 21's final data, and each planted fault failed as
planted (``phys-bad-inputs``, ``gatesim-bad-inputs``, ``handoff-bad-sdc``,
``handoff-bad-readback``):

.. code-block:: text

   FLAT TIMING PASS        func slow setup +0.167 ns, func fast hold +0.036 ns
   CLOCK HIERARCHY PASS    insertion 4.876 ns, skew 0.548 ns
   HOLD BUFFERS PASS       lane 1.43% (597), top 0.57% (230)
   FLOORPLAN PASS          lane 53.1%, top 54.9%, die 4264.32 x 2128.14 um
   CHAINS PASS             1371 to 1409, 2.7% below the longest
   SCAN HANDOFF PASS       20 chains, 28019 scan cells, 256 lockup latches
   SCAN_SHIFT PASS: 20 chains shift 1665 cycles, lengths 1371 to 1409
   MBIST PASS: all 18 macros pass in 5131 clk cycles
   FOUR_STATE PASS: no control output unknown in 415 clk cycles from mid-reset (netlist)
   WORST PATHS PASS
   HANDOFF READBACK PASS

The kit's antenna deck failed in its strict reading (above). The top's
workload run gave 38.26 mW for the top's own cells, and the lane's 45.12 mW.
Worst paths
-----------

``make worst-paths`` timed each level from its sign-off run's database and
parasitics, one session for each level, mode and corner, and the whole
hierarchy flat from the sign-off netlists. Every level figure equals
sign-off's slack. The excerpts are in ``phys/worst_paths/`` of the build
folder.

.. list-table::
   :header-rows: 1
   :widths: 24 10 42 24

   * - level, mode, corner
     - slack
     - start and end
     - launch / capture clock
   * - lane, func and capture, slow, setup
     - +0.167 ns
     - ``pin_in_valid`` to ``u_frame_store.u_writer.b_data[5]``
     - 2.038 / 1.939 ns
   * - lane, shift and func, fast, hold
     - +0.032 ns
     - ``u_tti_reader.rd_addr[0]`` to ``u_tti_store.g_macro[1]`` (``A_MEN``)
     - 0.801 / 1.040 ns
   * - top, func and capture, slow, setup
     - +0.253 ns
     - ``dec_ready`` to ``u_merger.dec_data[39]``
     - 4.780 (budget reference) / 4.247 ns
   * - top, shift and func, fast, hold
     - +0.051 ns
     - ``u_scheduler.channel_region[21]`` to the scan input of
       ``u_scheduler.channel_region[29]``
     - 1.835 / 2.060 ns (shift), 1.872 / 2.101 ns (func)
   * - flat, func, slow, setup
     - +0.167 ns
     - lane 2's ``pin_in_valid`` to ``u_frame_store.u_writer.b_data[5]``
     - 4.790 / 4.426 ns
   * - flat, func, fast, hold
     - +0.036 ns
     - lane 1's ``u_tti_reader.rd_addr[0]`` to its TTI SRAM
     - 1.935 / 2.297 ns
   * - flat, func, slow, setup, across a lane port
     - +0.581 ns
     - lane 1's ``out_valid`` to ``u_merger.g_slot[3].entry[33]``
     - 4.784 / 4.365 ns
   * - flat, func, fast, hold, across a lane port
     - +0.165 ns
     - lane 0's ``mbist_fail[0]`` to ``lane_fail[0]``
     - 1.969 / 2.185 ns

.. code-block:: text

   drm_top func slow setup slack 0.253 start dec_ready end u_merger.dec_data[39]$_DFFE_PN0P_
                            4.300    9.080 ^ input external delay
     1    3.162    0.033    0.004    9.084 ^ dec_ready (in)
     8  308.779    0.194    0.321    9.902 v place11003/X (sg13g2_buf_8)
     8  190.540    0.312    0.376   10.590 ^ place10879/X (sg13g2_buf_4)
     7   52.828    0.178    0.349   10.944 ^ place10876/X (sg13g2_buf_2)
                   0.192    0.001   11.881 ^ u_merger.dec_data[39]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                   0.037    0.002   12.757 ^ u_merger.dec_data[39]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                           -0.374   12.133   library setup time
                                     0.253   slack (MET)

   drm_top func fast hold slack 0.051 start u_scheduler.channel_region[21]$_DFFE_PN0P_
     2   11.845    0.037    0.144    2.016 v u_scheduler.channel_region[21]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
                   0.037    0.001    2.017 v u_scheduler.channel_region[29]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)
                   0.036    0.002    2.101 ^ u_scheduler.channel_region[29]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                            0.050    2.151   clock uncertainty
                           -0.091    2.060   clock reconvergence pessimism
                           -0.094    1.966   library hold time
                                     0.051   slack (MET)

   boundary func slow setup slack 0.581 start u_lane1/out_valid$_DFF_PN0_
     2   12.508    0.106    0.363    5.146 ^ u_lane1/out_valid$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     4  264.661    1.675    1.185    6.332 ^ u_lane1/output13519/X (sg13g2_buf_1)
     7   61.512    1.218    1.162    8.350 ^ _25982_/Y (sg13g2_nor3_1)
                           -0.461   12.337   library setup time
                                     0.581   slack (MET)

What limits each path, and what we would try next:

* Lane setup. The frame writer's packing logic, 20 cells and 7.07 ns from
  the registered ``in_valid`` through the symbol count adder and the word
  selection to port B's data register. Two weak drivers take 1.5 ns of it,
  and the last one's 0.72 ns slew raises the setup time to 0.518 ns. Next:
  upsize those two drivers in the lane's ECO, or precompute the word
  select from the count one cycle earlier in the RTL.
* Lane hold. The SRAM's 0.161 ns hold time on ``A_MEN``, and its clock,
  which comes through the other branch of the lane's tree 0.239 ns after
  the register's. The ECO's buffer ``eco_sram_buffer_777`` pads the path.
  Next: take the SRAM clock pins and their address registers from one
  branch of the tree.
* Top setup. The ``dec_ready`` budget (4.3 ns) counts from the reference
  register ``u_scheduler.g_queue[2].tail[1]``, which sits behind a clock
  gate and is clocked 0.533 ns later than the capture register. After the
  port, ``dec_ready`` fans out to the merger's output registers through
  a buffer tree (sg13g2_buf_8 at 309 fF, sg13g2_buf_4 at 191 fF) in
  2.80 ns. Next: register ``dec_ready`` once at the east edge, which the
  interface note would have to allow as one cycle of response, or place
  the output registers closer to the port.
* Top hold. A direct connection from Q to the scan input of the next
  chain cell, timed in func and shift. The two cells hang on
  different leaf buffers (``clock_tap_net_6`` and ``clock_tap_net_5``), and
  the capture leaf is 0.229 ns later. Next: stitch the chain within one
  leaf where the order allows it, or let the ECO's hold repair aim at a
  margin above the 0.05 ns uncertainty on scan inputs.
* Flat. The worst setup and hold paths are the lane's own, in lanes 2 and
  1. They cross the lane boundary only in their clock, which enters at
  ``u_laneN/clk`` after about 3.0 ns of the top's tree at the slow corner,
  and the slack equals the lane's.
* Across a lane port, setup. Lane 1's registered ``out_valid`` leaves the
  lane through its output buffer (sg13g2_buf_1 driving 265 fF at 1.68 ns
  slew) and then goes through merger logic to a slot register, so the top
  does not register this lane signal next to the lane's pins, as the plan
  has it. It is listed as a weakness. Next: a stronger lane output buffer
  and a pin register for ``out_valid`` at the top (an RTL change).
* Across a lane port, hold. Lane 0's MBIST result register feeds the top's
  pin register through one lane output buffer. The top's leaf is 0.216 ns
  later than lane 0's register.

Not checked: the search across a lane port takes the worst path of each
endpoint and keeps the first that crosses, so a crossing path to an
endpoint whose own worst path stays inside a lane is not seen. The flat
sessions have no sign-off figure to compare with, and their slacks equal
flat timing's (+0.167 and +0.036 ns).

Not checked or not met
----------------------

* The strict antenna marker stands. No repair was tried in this run.
* The run is not one unbroken ``make``: the steps after 18:08 were started
  by hand, with the commands listed above.
* The release runs ran 590 of the kit's 862 DRC rules (sign-off leaves out
  the extra rules on a release of over 10,000 cells). The recorded runs of
  both levels ran all 862 with no marker.
* DRC of the merged GDS as one flat layout, the density rules and pattern
  generation were not run.
* The hand-off's integration notes name run 21's figures, except the spread
  of the ``clk`` port registers around the budget reference, which is run
  19's and was not measured again.

Hand-off
--------

.. code-block:: text

   HANDOFF READBACK PASS
   FAIL drm_top/drm_top.gds: die area (0.000 0.000) (4264.320 2128.140) um, LEF SIZE 4265.320 BY 2128.140 um
   MANIFEST: 65 files, 444743880 bytes, written to build/handoff/MANIFEST
   commit 23e563d57207febcc3a3d6362d5deb89fee1301d
   run run21

The second line is the planted abstract, 1 um wider than its stream, which
the read-back must fail. The planted Liberty and view SDC failed as well.
The read-back prints that the top's drawn shapes reach 0.630 um beyond its
outline.
