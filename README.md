# Rugbyra-DRM

Rugbyra-DRM is the uplink transport-channel demultiplexer and de-rate matcher
of a WCDMA small-cell baseband, in IHP SG13G2 at 117.5 MHz (8.51 ns). It takes
the despreader's soft symbols one radio frame at a time, undoes the second
interleaving and the physical-channel segmentation, splits each frame into
transport channels by its TFCI, removes puncturing and repetition, and
collects each channel's TTI in a first-deinterleaving buffer that is read out
row by row to the channel decoders. Four identical hardened lanes
(`drm_lane`) sit under the top (`drm_top`), with 18 SRAMs, full scan,
launch-on-capture test clocking and MBIST through an IEEE 1149.1 TAP.

![drm_top after the third ECO round of run 14: four lanes in a 2x2 array around the spine, the table memories in the spine, the top's supply straps over the whole die, clock and test pins at the southwest corner](runs/images/run14_drm_top.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review of the plan is [doc/design_review.rst](doc/design_review.rst).

## Status

The lane is signed off: its run 10 sign-off gives SIGNOFF PASS in all four
modes at both corners. The top is not. Run 13 took run 10's routed top
through the top's incremental ECO in two rounds (flow at commit ae2732c,
RTL 54de168) and signed it off in full. Setup (+0.218 ns), hold
(+0.050 ns), slew, capacitance and fanout, clocks, routing, antennas, IR
drop, power, LVS, mutants and coverage pass. DRC fails only on the 690
TopMetal1 spaces of 1.62 um (1.64 required) that run 10's power grid
carries between the top's straps over the lanes and the lanes' own. Run 14
built the top again from its power stage with the fixed strap offsets,
routed it, took it through three ECO rounds and signed it off in full at
commit f1fdfb1. Setup (+0.298 ns) and hold (+0.012 ns) pass, and
electrical fails on the `scan_mode` net's slew at three lane-edge diodes and
on one clock buffer's fanout. A fourth ECO round for both is committed but
has not run on a routed top. The machine was then replaced, and run 14's
databases and reports went with it before its DRC result was read, so the
strap fix is still not shown on a routed top. Scan shift through all 20
chains, MBIST from the TAP and the four-state run pass on run 13's
netlists. Flat timing of the whole hierarchy passes, and the clock skew
across it is 0.585 ns. RTL freeze is declared at commit 54de168 (below).

Figures are from run 13 for the top and run 10 for the lane unless the row
names another run. The figures of run 14 are in its run record.

| target | limit | measured | where |
|---|---|---|---|
| bench runs on RTL | 12 of 12 | 12 of 12 pass | sign-off of the lane, run 10; `--only` bench, coverage and mutants of both levels, bench of 977e1c8 |
| frame period, 2,400 symbols, 8 segments | at most 680 cycles | 648 with equal segments, 957 with uneven ones (miss) | bench run `workload`, bench case `uneven_segments` (`make known-misses`) |
| MBIST, all 18 macros, from the TAP | under 8,000 cycles | 5,131 (RTL) | bench run `mbist` |
| 8-cycle take-to-write bound | assertion holds | holds in every run | bench (review row R23) |
| mutants caught, all modules (top / lane draw) | 85% | 90.0% / 86.7% | `--only` bench, coverage and mutants of both levels, bench of commit 977e1c8 |
| mutants caught, control logic (top / lane draw) | 70% | 80% or 85% / 100% (the top's mutant 100 survives in some runs of the draw and is set aside in others) | same |
| coverage, lines / branches, top | 90% / 90% | 99.93% / 99.83% | same |
| coverage, lines / branches, lane | 90% / 90% | 99.86% / 99.61% | same |
| lane sign-off, four modes, both corners | SIGNOFF PASS | PASS (28 checks) | lane sign-off, run 10 (built from an empty build folder) |
| lane setup / hold | 0 / 0 | +0.234 / +0.056 ns | same |
| lane clock insertion / skew, slow corner | 2.1 ns / 0.3 ns planned | 1.869 ns / 0.433 ns | same |
| lane power, MBIST / full-load window | | 51.70 mW / 45.56 mW | lane sign-off and its workload run, run 10 |
| lane IR drop at the MBIST load | 0.5% of the 2% | 0.035% | lane sign-off, run 10 |
| lane utilization | 52% within 2 points | 52.5% | `check_floorplan.py --final`, run 10 |
| lane hold buffers | under 10% of cell area | 1.33% (543 cells) | `scripts/hold_buffers.py`, run 10 |
| top sign-off, four modes, both corners | SIGNOFF PASS | FAIL on DRC alone (690 TM1.b); size, equivalence and the gate-level runs, which stopped on a missing netlist in the full run, pass in runs of their own | top sign-off, run 13 |
| top sign-off after the third ECO round of run 14 | SIGNOFF PASS | FAIL on electrical (`scan_mode` slew 3.01 ns against 2.507 ns, one clock fanout of 9 against 8); setup +0.298 ns, hold +0.012 ns; DRC not read (lost with the machine) | top sign-off, run 14 |
| top setup / hold | 0 / 0 | +0.218 / +0.050 ns | top sign-off, run 13 |
| top clocks (slew, port skew), lane abstract | clean | pass | same |
| top electrical | clean | pass (slew, capacitance and fanout in every mode at every corner) | same |
| top routing, antennas | clean | pass; the strict reading of the kit's antenna deck flags the lane edges (see Open) | same |
| top LVS | clean | pass | same |
| top IR drop from the five north taps per rail | 1.1% of the 2% | 0.63% (VDD), 0.71% (VSS) | same |
| top DRC (lanes as black boxes, signed off at their level) | clean | 690 TM1.b (TopMetal1 space 1.62 um, 1.64 required) at the lane strap columns, from run 10's power grid; the other groups are clean | same |
| top power, MBIST load | | 242.3 mW (4 x 51.7 mW lanes) | top sign-off, run 13 |
| top power, full-load window | lighter than MBIST | 42.6 mW of the top's own; with the lanes' 4 x 45.6 mW, 225 mW by hand | `signoff run --only power,ir` at the workload load, run 7 |
| top utilization | 54% within 2 points | 54.3% | `check_floorplan.py --final` on the top of run 13 |
| top hold buffers | under 10% of cell area | 0.62% (251 cells) | `scripts/hold_buffers.py`, run 13 |
| die outline | 2:1 | 4,264.32 x 2,128.14 um (2.004), 9.075 mm2 | runs 6 to 8 |
| channel between lane columns | at most 30 um | 29.76 um | same |
| scan chains within 10% of the longest | 10% | 1,357 (top) to 1,399 (lane), 3.0% | placement |
| scan shift through all 20 chains | every chain | pass, 1,655 shift cycles | top of run 13 and lane of run 10, `scripts/scan_shift_sim.py` |
| MBIST from the TAP on netlists | 18 pass within 8,000 cycles, planted faults reported | 18 pass in 5,131 cycles; faults planted on port A and port B of lane 0's frame buffer 0 reported | same netlists, `scripts/mbist_sim.py` |
| four-state simulation after reset | no unknown control output | pass (415 cycles from mid-reset) | same netlists, `scripts/four_state_sim.py` |
| flat timing of the hierarchy, both corners, four modes | 0 / 0 | pass: setup +0.002 ns at the slow corner, hold +0.019 ns at the fast corner | `scripts/flat_timing.py`, run 13 |
| clock insertion / skew across the hierarchy, every sink | 5.1 ns / 0.7 ns | 4.706 ns / 0.585 ns | `scripts/clock_hierarchy.py`, run 13 |
| chains, lockup latches, scan hand-off on the final netlists | as required | pass, 224 lockup latches; the ring station's 51 registers under the shift hold exception are scan cells on `scan_en` | `scripts/chain_check.py`, `scripts/scan_handoff.py`, run 13 |

Runs are recorded in [runs/](runs/index.rst), and the sign-off figures of
both levels in `runs/signoff.csv`: the lane's from its run 10 sign-off, the
top's from run 14's sign-off of its third ECO round.

## RTL freeze

The RTL is frozen at commit 54de168, the RTL of both levels' sign-off runs
since run 6. What is left open below is physical, or a test. A later RTL
change needs a reason from a report, a review row or a failing test. The
die that the final utilization gives is 4,264.32 x 2,128.14 um (9.075 mm2,
aspect 2.004), with lanes of 2,087.04 x 922.32 um, and joins the limits as
the outline.

## Open

* DRC of run 13's top finds 690 TopMetal1 spaces of 1.62 um (1.64 required)
  at the lane strap columns, from run 10's power grid: the top's TopMetal1
  pairs over the lanes were placed from the wrong edge of the lanes'
  straps. `flow/drm_top/power.tcl` centres them in the free half of the
  pitch (6.12 um each side). Run 14 was built with that fix and signed off
  in full, but its DRC report was lost with the machine before it was read.
* Run 14's sign-off failed electrical after the third ECO round: the
  `scan_mode` net reaches 3.01 ns of slew at its far lane-edge diodes
  (2.507 ns allowed), because `repair_design` skips a net that case
  analysis holds constant, and one clock buffer drives 9 loads (8
  allowed). The fourth round, `14_eco_electrical`, repairs the net with
  the case analysis lifted and hands clock loads to sibling branches. It
  was tried only on a copy of the third round's database, and is now the
  top's final stage in make.
* The kit's antenna deck, read strictly as the platform notes advise (a
  driver that only a higher metal joins does not protect a gate), flags 576
  gates in run 11's GDS, every one within 50 um of the spine's edges, where
  the lanes' pins are (460 of them within 25 um). The report's values for
  them reach about 2,400 against a ratio of 200. The lane's abstract
  carries no antenna areas, so neither check_antennas nor sign-off's
  antenna check sees them. The top's global route stage now puts a diode
  beside every lane input and beside every top gate that a lane output
  drives (961 on run 14's tree). The strict deck ran to its end on run 14's
  GDS, and its report was lost with the machine before it was read.
* Flat timing of run 13 passes setup by only 2 ps at the slow corner, where
  the top's own sign-off reads +0.218 ns against the lane's timing view.
  The worst flat path is the `dec_ready` input into the merger's `filled`
  flags. Its budget of 4.3 ns counts from the register that
  `at_mean_arrival` picks as the clock's mean arrival. In the flat session
  that mean takes in the lanes' 22,000 registers, and the pick is a lane 2
  register at 4.746 ns. In the top's sign-off the lanes are timing views,
  and the pick is a merger register at 4.620 ns (flat arrival). The port
  paths therefore lose about 0.13 ns in flat timing, and the rest of the
  difference was not traced path by path.
* The frame period target of 680 cycles is met only with equal segments.
  Case `uneven_segments` plays five uneven splits of the 2,400-symbol frame
  into eight unpunctured 10 ms segments, and every split fails: 957 cycles
  with seven segments of 1 and one of 2,393, and 907 to 952 for the others.
  Two limiters were traced (review row R28). The rate dematcher waits for
  an entry of the TTI reader's four-entry job queue for 305 of 956 cycles,
  and the top's frame scheduler spends 17 cycles on each segment. A fix was
  worked out on a copy of the RTL: the scheduler reads a lane's next
  segment while it sends the current one (6 cycles a segment), and the
  queue is deeper. With ten entries it gives 673, 658, 641, 648 and 656
  cycles and every bench run passes. Nine entries give 673, 654, 643, 648
  and 664, and eight already give 915. The ten-entry lane synthesizes to
  580,137 um2 scanned against 555,373 um2, which projects 54.3% on the
  frozen lane outline, past the 52% within 2 points that the floorplan
  allows. Nine entries give 575,127 um2 and project 53.8%, but run 10's
  final lane measured 0.5 points above its projection. The fix therefore needs a larger lane and die, or narrower queue
  entries, as well as a new physical pass of both levels. It is on the
  branch `uneven-segments-fix`, not on main. The case stays out of the
  sign-off bench and runs in `make known-misses`.
* `make signoff` from an empty build folder has not been completed in one
  session. Run 10 took the lane to SIGNOFF PASS in under two and a half
  hours. The top's route is the longest step (74 to 96 minutes on seven to
  eleven threads), its four ECO rounds take about four hours on eight to
  twelve threads (run 14's first three took 72, 74 and 39 minutes), and
  its sign-off about 80 minutes more. When the machine was replaced after
  run 14, a new `make -k -j3 THREADS=8 signoff` from an empty build folder
  was started at commit 27af2f3. It took the lane from synthesis to its
  ECO, views and GDS in 1 h 40 min (route 43 minutes, ECO 44), and the
  lane's sign-off and the top's first stages were running when this was
  written.
* `make power-workload-top` counts the lanes at nothing, because sign-off
  takes a lane's power only from a lane run that says PASS, and the lane's
  workload figure comes from a run of power and IR alone. A full sign-off
  of run 10's lane at the workload load was tried: every check passed but
  `record`, which holds the run to the recorded MBIST figures (45.563 mW
  against 51.696 mW), so that run cannot stand as the lane's report at the
  top either. The top's workload total (225 mW, run 7) is therefore summed
  by hand. It stays below the MBIST load, which is the one signed off.
* `ring_rst_n` releases the ring station's two input stages directly, so
  that they hold a packet that starts in the first cycle after the release.
  This is safe only while `ring_in_valid` is low at the release, which the
  interface note requires of the host. It is listed as a crossing of scheme
  "other" with that reason, which the check takes unverified.
* A ring write answered with status 3 (core in reset) may have been done;
  the interface note says so and the host reads back (review row R22).
* In shift, the ring station's handshake data from its ring side to its
  core side loses its hold check (`constraints/drm_top/shift.sdc`), a false
  path inside `scan_clk`. `scripts/chain_check.py` now proves its premise on
  the final netlist: each of the registers that the exception names is a
  scan cell whose scan enable comes from `scan_en` through buffers alone,
  so in shift it loads its scan input. From run 8 the station's tree is
  balanced to the core's in shift, so the exception may no longer be
  needed; that was not tried.
* Mutant survivors without a test: the top's 5, 25, 26, 91, 95 and 97 and
  the lane's 8, 16, 26 and 27. The top's 100 is set aside in some runs of
  the same draw and survives in others. Each was worked through against
  the RTL, and none changes what the ports show under stimulus that the
  specification allows, so none has a bench case. The reasons in the
  table below are readings of the RTL. No proof was run, and the check's
  own proof settled none of them. Both levels' draws pass without them.

| draw | mutant | change | why the ports do not show it |
|---|---|---|---|
| top | 5 | `u_scheduler.held_tfci` is not reset | It is copied to `tfci` together with `held_valid` to `tfci_held`, and `tfci` decides a frame only while `tfci_held` is set or after D_TFCI has loaded it from the TFCI store. A frame that D_TFCI drops never uses it. `held_valid` is reset, and it is set only where `held_tfci` is written. |
| top | 25 | `descriptor_release` is not reset | It goes on loading the lanes' `desc_release` pins while the core is in reset. Each lane holds those pins at 0 through its own reset synchronizer, which releases on the same `clk` edge as the core's, so the register is 0 when the scheduler's credit counters leave reset. |
| top | 26 | stage 1 of the ring station's reset synchronizer stuck at 1 | The station logic leaves reset one `ring_clk` edge early. Its two input stages take `ring_rst_n` directly and are empty at the release, so that extra edge always finds the second stage empty. The core-up and acknowledge synchronizers, which also settle one cycle early, are read only once a request's eighth byte has arrived, well after both have settled. |
| top | 91 | lane 3's `divided` stuck at 0 where the flag holds | A divided segment that waits at the head of the segment queue loses the flag and divides again, with the same result, for four cycles. Only its load into the dematcher is delayed, by at most four cycles a segment, which moves timing and not values. |
| top | 95 | match of `READ_SETUP_3` inverted in the logic of the deinterleaver's `channel` | `channel` is then cleared in READ_IDLE, READ_SETUP_1 and READ_SETUP_2 and held in READ_SETUP_3, where the design clears it. It is read only in READ_COLUMNS, which it enters at 0 either way. |
| top | 97 | `stream` stuck at 1 in `if (!stream)` of the calculator, in the logic of `eplus2` | The parity-2 e_plus takes the first stream's value. A turbo-punctured segment overwrites it in its second pass, and the lane reads the parity-2 accumulator only in mode 3, so for every other segment the field is not used. |
| top | 100 | match of `if (start)` stuck at 1 in the logic of the calculator's `column` | The scheduler pulses `start` once a segment and waits for `done` before the next, so `start` only comes in IDLE and `column` loads at the same times. |
| lane | 8 | clock of the deinterleaver's half-1 gate inverted | Half 1 shifts on the falling edge instead of the next rising edge, with the same data, which comes from rising-edge flops. A half is read only once it is full, after its last shift in both cases. Only the timing of a real gate would differ. |
| lane | 16 | `take_active && remaining_done` stuck at 1 in `segment_end` | This differs only when a segment's last position is placed before its received symbols are used up, or during the drain that follows. The scheduler takes N and dN from one TFCS row, and the pattern of TS 25.212 section 4.2.7.5 takes exactly N + dN symbols, so only a descriptor that the top never sends reaches that state. |
| lane | 26 | bit 2 of `place_count` inverted in `place_count == 3` for pattern entries 5 to 7 | After a three-position place these entries keep their contents instead of clearing. The generator pushes only at an occupancy of 4 or less, so at most five entries are occupied after such a place, and an entry beyond the occupancy is written by a push before the window reads it. |
| lane | 27 | `rd_valid` stuck at 1 in `rd_valid && tag_last` | `tag_last` and `rd_valid` are both the reader's grant delayed by two flops under the lane's reset, `tag_last` only for a block's last column, so `tag_last` is never set without `rd_valid`. |

* The clock skew figures use the mean of early and late arrivals, as
  sign-off's own skew does; early-against-late arrivals differ by about
  1.1 ns on the trial top and are reported, not judged.

## Build and test

The test command, which CI runs on a clean checkout, is

    .ci/run

It checks the generated test cases against the model, runs `signoff run
--only lock,design,bench,mutants,coverage` on both levels, takes the lane
through global placement and holds it to the floorplan and scan rules, and
runs `signoff run --early` on the placed lane and on the top's synthesized
netlist.

| command | result |
|---|---|
| `make place-lane place-top` | both levels through detailed placement, placed timing of every mode |
| `make -k -j3 THREADS=8 signoff` | both levels to GDS, `signoff run` on each (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`), and the project's own checks; the lane's sign-off runs beside the top's flow |
| `make power-workload-lane power-workload-top` | sign-off's power and IR checks at the other load, over the workload's full-load window |
| `make TOP_FINAL_STAGE=10_route build/drm_top/final.gds` | a stream of the routed top ahead of its ECO, for `signoff run -D stage=10_route` |
| `make TOP_FINAL_STAGE=13_eco_nets signoff-top` | the top after the third of its four ECO rounds |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC by mode, and the scan hand-off, in `build/handoff` |
| `make gatesim gatesim-bad-inputs` | scan shift, MBIST from the TAP and four-state runs on the final netlists, and their planted faults |
| `make phys-checks phys-bad-inputs` | flat timing, clock across the hierarchy, hold buffers, outline, chains, scan hand-off, and their planted faults |
| `make known-misses` | cases that fail on the RTL and stand in `signoff/pending` (`uneven_segments` at present) |
| `make ci` | what CI runs |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the model |
| `python3 model/drm_model.py --self-check` | the model's transmit and receive chains against each other |

`build/` holds every result and is made again by make from committed files.

## Tools

OpenROAD and OpenROAD-flow-scripts (synthesis through Yosys), Verilator,
Icarus Verilog, KLayout, Python 3.11, the IHP SG13G2 kit, and the installed
`signoff` command, which is the project's sign-off.
