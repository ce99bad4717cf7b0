Runs
====

One row for each run of the flow that decided something. Slack is the worst
setup slack over the modes func, capture and mbist at the slow corner, with
5% OCV and 0.25 ns uncertainty, and hold is shown only once a clock tree is
built. Area is the standard-cell area of the scanned netlist.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - `run 1 <run1_first_placement.rst>`_
     - drm_lane
     - before a3c34af
     - detailed placement
     - +0.09
     - 0.00
     - not judged
     - not routed
     - not run
     - 497,231
   * - `run 1 <run1_first_placement.rst>`_
     - drm_top
     - before a3c34af
     - detailed placement
     - +0.04
     - 0.00
     - not judged
     - not routed
     - not run
     - 715,584
   * - `run 2 <run2_state_split.rst>`_
     - drm_lane
     - aaf2028
     - detailed placement
     - +0.24
     - 0.00
     - not judged
     - not routed
     - not run
     - 550,514
   * - `run 2 <run2_state_split.rst>`_
     - drm_top
     - aaf2028
     - detailed placement
     - +0.12
     - 0.00
     - not judged
     - not routed
     - not run
     - 526,774
   * - `run 3 <run3_lane_clock_tree.rst>`_
     - drm_lane
     - aaf2028
     - global route
     - -0.010
     - -0.010
     - +0.053 (fast)
     - 0
     - not run
     - 652,654 placed
   * - `run 4 <run4_lane_routed.rst>`_
     - drm_lane
     - aaf2028
     - detailed route, ECO, GDS, sign-off
     - +0.282
     - 0.00
     - +0.023 (fast)
     - 0
     - 0
     - 653,287
   * - `run 5 <run5_top_clock_tree.rst>`_
     - drm_top
     - aaf2028
     - clock tree; global route stopped
     - -0.18
     - -6.41
     - +0.05 (estimate)
     - 573 after one pass
     - not run
     - not read
   * - `run 6 <run6_both_levels.rst>`_
     - drm_lane
     - 54de168
     - detailed route, ECO, GDS, sign-off
     - +0.033
     - 0.00
     - +0.064 (fast)
     - 0
     - 0
     - 669,853
   * - `run 6 <run6_both_levels.rst>`_
     - drm_top
     - 54de168
     - global route; detailed route stopped at 6 violations
     - +0.08 (estimate)
     - 0.00
     - +0.04 (estimate)
     - 0
     - not run
     - not read
   * - `run 7 <run7_lane_signed_off.rst>`_
     - drm_lane
     - 54de168
     - ECO, GDS, sign-off (PASS)
     - +0.048
     - 0.00
     - +0.062 (fast)
     - 0
     - 0
     - 673,188
   * - `run 7 <run7_lane_signed_off.rst>`_
     - drm_top
     - 54de168
     - detailed route (35 violations), GDS, sign-off before the ECO
     - -0.904
     - -126.3
     - -1.495 (shift output hold)
     - 0
     - 7 at the router's check
     - 658,573
   * - `run 8 <run8_top_rebuilt.rst>`_
     - drm_lane
     - 54de168
     - sign-off again with the bench of 5795e1a (PASS), layout of run 7
     - +0.048
     - 0.00
     - +0.062 (fast)
     - 0
     - 0
     - 673,188
   * - `run 8 <run8_top_rebuilt.rst>`_
     - drm_top
     - 54de168
     - rebuilt from the floorplan, detailed route (41 violations), GDS, sign-off without DRC, power and IR, before the ECO
     - -1.245
     - -63.37
     - -0.083 (slow, one lane output)
     - 0
     - 9 at the router's check (41 after the route)
     - 670,713
   * - `run 9 <run9_top_trunk_eco.rst>`_
     - drm_top
     - 54de168
     - ECO on run 8's routed top (1 violation left); sign-off not completed
     - +0.202 (ECO session)
     - not read
     - not read
     - 0
     - 1 after the route
     - not read
   * - `run 9 <run9_top_trunk_eco.rst>`_
     - drm_top
     - 54de168
     - new trunk from run 8's placement, detailed route (25 violations); ECO and sign-off not run
     - +0.40 (global route)
     - not read
     - +0.05 (global route)
     - 0
     - 25 after the route
     - not read
   * - `run 10 <run10_from_empty.rst>`_
     - drm_lane
     - 54de168
     - from an empty build folder: detailed route, ECO, GDS, sign-off (PASS)
     - +0.234
     - 0.00
     - +0.056 (fast)
     - 0
     - 0
     - 673,171
   * - `run 10 <run10_from_empty.rst>`_
     - drm_top
     - 54de168
     - from an empty build folder: detailed route (15 violations), GDS of the routed top, sign-off without the function checks; ECO not reached
     - -1.592
     - -40.2
     - -0.007 (fast, TAP)
     - 0
     - 15 after the route
     - 667,950
   * - `run 11 <run11_top_eco.rst>`_
     - drm_top
     - 54de168
     - ECO on run 10's route (full reroute), GDS, full sign-off (FAIL: setup, slew and capacitance on buffers the ECO added, 690 TM1.b)
     - -0.720
     - -2.25
     - +0.042 (fast)
     - 0
     - 38 after the route; 690 in sign-off DRC
     - 668,038
   * - `run 12 <run12_eco_timing.rst>`_
     - drm_top
     - 54de168
     - second ECO round on run 11's ECO database, incremental route; partial sign-off (setup worse, capacitance better)
     - -0.930
     - -10.15
     - +0.050 (fast)
     - 0
     - 0 after the route; 32 antenna nets
     - not read
   * - `run 13 <run13_incremental_eco.rst>`_
     - drm_top
     - 54de168
     - incremental ECO in two rounds on run 10's route, GDS, full sign-off (FAIL: 690 TM1.b from run 10's power grid; size, equivalence and gate-level runs redone apart)
     - +0.218
     - 0.00
     - +0.050 (fast)
     - 0
     - 0 after the route; 690 in sign-off DRC
     - 668,038
   * - `run 14 <run14_top_from_power.rst>`_
     - drm_top
     - 54de168
     - new top from its power stage with the strap fix, routed, three incremental ECO rounds, GDS, full sign-off (FAIL on electrical: scan_mode slew and one clock fanout; the DRC result was lost with the machine)
     - +0.298
     - 0.00
     - +0.012 (fast)
     - 0
     - 0 after each ECO route; sign-off DRC not read
     - 668,038
   * - `run 15 <run15_from_empty.rst>`_
     - drm_lane
     - 54de168
     - make signoff from an empty build folder: route, ECO, views, GDS, sign-off (PASS)
     - +0.234
     - 0.00
     - +0.056 (fast)
     - 0
     - 0
     - 673,171
   * - `run 15 <run15_from_empty.rst>`_
     - drm_top
     - 54de168
     - same run: route, four incremental ECO rounds, GDS, sign-off (FAIL on two stale pending rows and one recorded figure, then signed off again); flat timing fails
     - +0.232
     - 0.00
     - +0.009 (fast, shift)
     - 0
     - 0 after each ECO route; sign-off DRC clean
     - 679,157
   * - `run 16 <run16_uneven_segments.rst>`_
     - drm_lane
     - ae12579
     - from an empty build folder on the uneven_segments fix: route, ECO, GDS, sign-off (PASS after a run with --record)
     - +0.167
     - 0.00
     - +0.032 (fast)
     - 0
     - 0
     - 681,420
   * - `run 16 <run16_uneven_segments.rst>`_
     - drm_top
     - ae12579
     - same run: route (0 violations); the first ECO round stops on one congested tile of its incremental global route
     - +0.40 (global route)
     - 0.00
     - +0.06 (global route)
     - 0
     - 0 after the route
     - not read
   * - `run 17 <run17_from_empty.rst>`_
     - drm_lane
     - ae12579
     - make signoff from an empty build folder: route, ECO, GDS, sign-off (PASS, figures equal to run 16's)
     - +0.167
     - 0.00
     - +0.032 (fast)
     - 0
     - 0
     - 681,420
   * - `run 17 <run17_from_empty.rst>`_
     - drm_top
     - ae12579
     - same run: route, four ECO rounds (the last converged), GDS, sign-off (PASS); flat timing passes, clock skew across the hierarchy and utilization fail
     - +0.175
     - 0.00
     - +0.055 (fast)
     - 0
     - 0 after each ECO route; sign-off DRC clean
     - 694,024
   * - `run 18 <run18_top_clock_gates.rst>`_
     - drm_lane
     - ae12579
     - make signoff from an empty build folder at 55939a0: as in run 17 (PASS)
     - +0.167
     - 0.00
     - +0.032 (fast)
     - 0
     - 0
     - 681,420
   * - `run 18 <run18_top_clock_gates.rst>`_
     - drm_top
     - ae12579
     - same run, clock gates at their registers, lane pin buffers, smaller tree buffers: four ECO rounds (the third converged), GDS, sign-off FAIL on one shift hold path (-0.002 ns); skew across the hierarchy 0.542 ns, utilization 54.8%, every project check passes
     - +0.367
     - 0.00
     - -0.002 (shift, fast)
     - 0
     - 0 after each ECO route; sign-off DRC clean
     - 675,835
   * - `run 19 <run19_from_empty.rst>`_
     - drm_lane
     - ae12579
     - make signoff from an empty build folder at cdcf2c1: as in run 17 (PASS)
     - +0.167
     - 0.00
     - +0.032 (fast)
     - 0
     - 0
     - 681,420
   * - `run 19 <run19_from_empty.rst>`_
     - drm_top
     - ae12579
     - same run: six ECO rounds (the third to sixth converged), GDS, sign-off (PASS); every project check passes, make signoff ends without an error
     - +0.223
     - 0.00
     - +0.054 (fast)
     - 0
     - 0 after each ECO route; sign-off DRC clean
     - 675,806
   * - `run 20 <run20_release_attempt.rst>`_
     - both
     - ae12579
     - make handoff from an empty build folder at c3b8e30 with --release --record: both levels to GDS, top ECO converged in its sixth round (flow's timing +0.251 / +0.051 ns); no sign-off, because signoff refuses --release with --record; antenna deck wrote no report
     - not signed off
     - not signed off
     - not signed off
     - 0
     - not run
     - not run
   * - `run 21 <run21_release.rst>`_
     - drm_lane
     - ae12579
     - make release from an empty build folder at ede4c20: lane as in run 19, signed off on the release bars (PASS, 30 checks)
     - +0.167
     - 0.00
     - +0.032 (fast)
     - 0
     - 0
     - 681,420
   * - `run 21 <run21_release.rst>`_
     - drm_top
     - ae12579
     - same run, finished by hand after make's worst-paths step restarted sign-off: first release run FAIL on record only (excepted endpoints 23,468 against 23,472), recorded run PASS, release run at 23e563d PASS (31 checks); every project check passes but the strict antenna deck (1 lane gate at 212.31); hand-off written and read back
     - +0.253
     - 0.00
     - +0.051 (fast)
     - 0
     - 0 after each ECO route; sign-off DRC clean
     - 676,200
   * - `run 22 <run22_port_faults.rst>`_
     - drm_lane
     - 2091044
     - make signoff from an empty build folder at fdc5753, lane ECO redone twice (far SRAM outputs buffered, then the incremental round 12_eco_timing); recorded sign-off PASS (29 checks)
     - +0.253
     - 0.00
     - +0.063 (fast)
     - 0
     - 0
     - 692,036
   * - `run 22 <run22_port_faults.rst>`_
     - drm_top
     - 2091044
     - global route stopped on GRT-0116 (43,331 overflows over lane 2, 807 cells in the west column); pass again with the column blocked north of the spine: global route without overflow, detailed route complete (96 violations left), first ECO round stopped on GRT-0116
     - -0.814 after the tree
     - -3.05
     - +0.05
     - 43,331 (first pass), 0 (second)
     - 96 after detailed routing
     - 534,444
   * - `run 23 <run23_top_timing.rst>`_
     - drm_lane
     - 2091044 (lane RTL)
     - make from an empty build folder at c6ba508; recorded sign-off PASS (29 checks), every figure equal to run 22
     - +0.253
     - 0.00
     - +0.063 (fast)
     - 0
     - 0
     - 692,036
   * - `run 23 <run23_top_timing.rst>`_
     - drm_top
     - d3424b6
     - trials to the clock tree; global route stopped on GRT-0232 (one overflow at a lane pin)
     - -0.85 after the tree (-0.75 with LANE_MAP held near the symbol input)
     - -36.2
     - +0.05
     - 1 (GRT-0232)
     - not routed
     - not judged
   * - `run 24 <run24_tfci_buffer.rst>`_
     - drm_lane
     - 2091044 (lane RTL), bench on 9218216
     - make from an empty build folder at 163fe4b, sign-off at c06c12e; recorded sign-off PASS (29 checks), every figure equal to run 22
     - +0.253
     - 0.00
     - +0.063 (fast)
     - 0
     - 0
     - 692,036
   * - `run 24 <run24_tfci_buffer.rst>`_
     - drm_top
     - 9218216
     - same make; route stage stopped on DPL-0036 (163fe4b) and GRT-0232 (a0a6134), ran through at acf8c7b; detailed route 1,201 violations after 8 passes; first ECO round stopped on DPL-0036 (54 cells)
     - -2.55 after global route, -1.47 on the routed wires
     - -17.0 after global route
     - -0.35 on the routed wires
     - 0
     - 1,201 after detailed routing
     - not judged
   * - `run 25 <run25_west_end.rst>`_
     - drm_lane
     - 2091044 (lane RTL), bench on 9218216
     - make from an empty build folder at 18abd51, sign-off at 10e0908; recorded sign-off PASS (29 checks), every figure equal to run 22
     - +0.253
     - 0.00
     - +0.063 (fast)
     - 0
     - 0
     - 692,036
   * - `run 25 <run25_west_end.rst>`_
     - drm_top
     - 9218216
     - same make, top restarted at a8decea, 2a02bcc and f040e1f; detailed route 573 violations after 8 passes; first ECO round (run again at bed7978) crashed in its antenna repair
     - -1.28 after global route, -1.96 on the routed wires
     - -2.90 after global route
     - -0.62 on the routed wires
     - 0
     - 573 after detailed routing
     - not judged
   * - `run 25 <run25_west_end.rst>`_
     - drm_lane
     - 2091044 (lane RTL), chain ends at d0bf89e
     - trial from the placed lane of the release, sign-off PASS (30 checks, not recorded)
     - +0.150
     - 0.00
     - +0.070 (fast)
     - 0
     - 0
     - 691,730
   * - `run 25 <run25_west_end.rst>`_
     - drm_top
     - 9218216
     - trial at bed7978 on the lane trial's views; detailed route 928 violations after 8 passes; first ECO round placed every cell and reached 28 routing violations when the session ended
     - +0.38 after global route, +0.348 in the first ECO round before its repair
     - 0.00 after global route
     - -0.112 in the first ECO round
     - 0
     - 928 after detailed routing
     - not judged
   * - `run 26 <run26_release.rst>`_
     - drm_lane
     - 2091044 (lane RTL), bench on 9218216
     - make from an empty build folder at 194de18, second ECO round again at fec55f9; recorded sign-off PASS (29 checks)
     - +0.150
     - 0.00
     - +0.070 (fast)
     - 0
     - 0
     - 691,735
   * - `run 26 <run26_release.rst>`_
     - drm_top
     - 9218216
     - same make; detailed route 928 violations after 8 passes; first ECO round routed to 22 violations with the clock trunk detoured (-5.49 ns at the second round's start); first round again at fbfd044 with clock nets on their guides: 499 violations, -5.17 ns at the second round's start from detoured new nets; stopped
     - +0.38 after global route, -5.17 at the second ECO round's start
     - 0.00 after global route
     - -0.20 at the second ECO round's start
     - 0
     - 928 after detailed routing, 499 after the first ECO round
     - not judged
   * - `run 27 <run27_release.rst>`_
     - drm_lane
     - 2091044 (lane RTL), bench on 9218216
     - make from an empty build folder at 60eec4c, second ECO round at 14c68df; recorded sign-off PASS (29 checks), every figure equal to run 26
     - +0.150
     - 0.00
     - +0.070 (fast)
     - 0
     - 0
     - 691,735
   * - `run 27 <run27_release.rst>`_
     - drm_top
     - 9218216
     - same make; route stage as in run 26 (928 violations); first ECO round with the detour guard (149 nets guided): 1,566 violations after its first detailed route, stopped in its antenna repair; first round again without weak-driver buffers: 1,007 violations after its first detailed route, stopped in its antenna repair
     - +0.38 after global route, -1.520 in the second attempt's first round before its repair
     - 0.00 after global route
     - -0.112 in the first ECO round before its repair
     - 0
     - 928 after detailed routing; 1,566 and 1,007 after the first detailed route of the two first-round attempts
     - not judged
