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

![drm_top of run 19: four lanes in a 2x2 array around the spine, the table memories in the spine, the top's supply straps over the whole die, clock and test pins at the southwest corner](runs/images/run19_drm_top.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review of the plan is [doc/design_review.rst](doc/design_review.rst).

## Status

Run 20 (commit c3b8e30) was to be release 1.0. It built both levels with
antenna data in the lane's abstract and the new antenna margin in the top's
ECO, but stopped without a sign-off, because `signoff run` refuses
`--release` together with `--record`, and the antenna deck stage wrote no
report (relative path, fixed since). Release 1.0 is not made, no `v1.0` tag
exists, and `make handoff` has not yet completed. The figures below are
still run 19's (commit cdcf2c1). Record: runs/run20_release_attempt.rst.

Run 19 built both levels from an empty build folder with `make -k -j3
THREADS=12 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record signoff` at commit
cdcf2c1, on the RTL of ae12579, and ended without an error. Both levels
give SIGNOFF PASS in all four modes at both corners (lane 28 checks, top
30). Every project check passes on run 19's final data: flat timing of the
whole hierarchy, the clock across the hierarchy (insertion 4.878 ns, skew
0.543 ns), utilization of both levels, hold buffers, chains and lockup
latches, the scan hand-off, scan shift through all 20 chains, MBIST from
the TAP, the four-state run and the floorplan rules. The design is signed
off at this commit.

Run 18, at 55939a0, rebuilt the top's clock tree, which brought the skew
across the hierarchy from 0.849 to 0.542 ns and the top's utilization from
56.3% to 54.8%. Its top missed hold in shift by 0.002 ns on one endpoint,
which run 19's ECO rounds repair.

Figures are from run 19 unless the row names another run.

| target | limit | measured | where |
|---|---|---|---|
| bench runs on RTL | 12 of 12 | 12 of 12 pass | sign-off of both levels |
| frame period, 2,400 symbols, 8 segments | at most 680 cycles | 648 with equal segments; 631 to 675 over five uneven splits | bench run `workload`, with case `uneven_segments` |
| MBIST, all 18 macros, from the TAP | under 8,000 cycles | 5,131 (RTL) | bench run `mbist` |
| 8-cycle take-to-write bound | assertion holds | holds in every run | bench (review row R23) |
| mutants caught, all modules (top / lane draw) | 85% | 90.0% / 86.7% | sign-off of both levels |
| mutants caught, control logic (top / lane draw) | 70% | 85% / 100% | same |
| coverage, lines / branches, top | 90% / 90% | 99.93% / 99.83% | same |
| coverage, lines / branches, lane | 90% / 90% | 99.86% / 99.61% | same |
| lane sign-off, four modes, both corners | SIGNOFF PASS | PASS (28 checks) | lane sign-off |
| lane setup / hold | 0 / 0 | +0.167 / +0.032 ns | same |
| lane clock insertion / skew, slow corner | 2.1 ns / 0.3 ns planned | 1.962 ns / 0.452 ns | same |
| lane power, MBIST / full-load window | | 50.38 mW / 45.12 mW | lane sign-off and its workload run |
| lane IR drop at the MBIST load | 0.5% of the 2% | 0.041% | lane sign-off |
| lane utilization | 52% within 2 points | 53.1% | `check_floorplan.py --final` |
| lane hold buffers | under 10% of cell area | 1.43% (597 cells) | `scripts/hold_buffers.py` |
| top sign-off, four modes, both corners | SIGNOFF PASS | PASS (30 checks) | top sign-off |
| top setup / hold | 0 / 0 | +0.223 / +0.054 ns (hold at the fast corner, every mode) | same |
| top clocks (slew, port skew), lane abstract | clean | pass | same |
| top electrical | clean | pass (slew, capacitance and fanout in every mode at every corner) | same |
| top routing, antennas | clean | pass; the strict reading of the kit's antenna deck flags one gate at 200.29 on run 18's GDS (see Open) | same |
| top DRC (lanes as black boxes, signed off at their level) | clean | clean | same |
| top LVS | clean | pass | same |
| top IR drop from the five north taps per rail | 1.1% of the 2% | 0.69% | same |
| top power, MBIST load | | 232.4 mW (4 x 50.4 mW lanes) | same |
| top power, full-load window | lighter than MBIST | 38.3 mW of the top's own; with the lanes' 4 x 45.1 mW, 218.7 mW by hand | `make power-workload-top` |
| top utilization | 54% within 2 points | 54.8% | `check_floorplan.py --final` |
| top hold buffers | under 10% of cell area | 0.58% (235 cells) | `scripts/hold_buffers.py` |
| die outline | 2:1 | 4,264.32 x 2,128.14 um (2.004), 9.075 mm2 | `check_floorplan.py --final` |
| channel between lane columns | at most 30 um | 29.76 um | same |
| scan chains within 10% of the longest | 10% | 1,371 (top) to 1,409 (lane), 2.7% | `scripts/chain_check.py` |
| scan shift through all 20 chains | every chain | pass, 1,665 shift cycles | `scripts/scan_shift_sim.py` |
| MBIST from the TAP on netlists | 18 pass within 8,000 cycles, planted faults reported | 18 pass in 5,131 cycles; faults planted on port A and port B of lane 0's frame buffer 0 reported | `scripts/mbist_sim.py` |
| four-state simulation after reset | no unknown control output | pass (415 cycles from mid-reset) | `scripts/four_state_sim.py` |
| flat timing of the hierarchy, both corners, four modes | 0 / 0 | pass: setup +0.167 ns, hold +0.036 ns | `scripts/flat_timing.py` |
| clock insertion / skew across the hierarchy, every sink | 5.1 ns / 0.7 ns | 4.878 ns / 0.543 ns | `scripts/clock_hierarchy.py` |
| chains, lockup latches, scan hand-off on the final netlists | as required | pass, 256 lockup latches; the ring station's 51 registers under the shift hold exception are scan cells on `scan_en` | `scripts/chain_check.py`, `scripts/scan_handoff.py` |

Runs are recorded in [runs/](runs/index.rst), and the sign-off figures of
both levels in `runs/signoff.csv`, from run 19.

## RTL freeze

The RTL was frozen at commit 54de168, the RTL of both levels' sign-off runs
from run 6 to run 15. It has changed once since, at commit ae12579, for the
failing bench case `uneven_segments`. The rate dematcher waited for the TTI
reader's four-entry job queue, and the top's scheduler spent 17 cycles on
each segment. The queue now has eight narrow entries, which hold only what
the lane cannot look up again, and the scheduler reads a lane's next segment
while it sends the current one (6 cycles a segment). The lane's scanned area
rose from 555,373 to 560,927 um2 and the top's from 526,774 to 535,515 um2,
so the outline stays as it was. A later RTL change needs a reason from a
report, a review row or a failing test. The die is 4,264.32 x 2,128.14 um
(9.075 mm2, aspect 2.004), with lanes of 2,087.04 x 922.32 um, and joins the
limits as the outline.

## Open

* Run 19's GDS was not read with the strict antenna deck (about 36
  minutes). Its layout differs from run 18's only in the ECO rounds' cells.
* The kit's antenna deck, read strictly as the platform notes advise (a
  driver that only a higher metal joins does not protect a gate), flagged
  576 gates at the lanes' pin fields in run 11's GDS, which neither
  check_antennas nor sign-off's antenna check sees, since the lane's
  abstract carries no antenna areas. The top's global route stage puts a
  diode beside every lane input and beside every top gate that a lane
  output drives. On run 18's GDS (36 minutes) the strict deck flags one
  gate, at (3262.5, 938.1) um, with a cumulative ratio of 200.29 against
  200 (run 17: one gate at 200.56), which the platform notes let stand (up
  to 220). No diode was added at that gate.
* `make power-workload-top` counts the lanes at nothing, because sign-off
  takes a lane's power only from a lane run that says PASS, and the lane's
  workload figure comes from a run of power and IR alone. A full sign-off
  of run 10's lane at the workload load was tried: every check passed but
  `record`, which holds the run to the recorded MBIST figures (45.563 mW
  against 51.696 mW), so that run cannot stand as the lane's report at the
  top either. The top's workload total (38.3 mW of its own in run 19,
  218.7 mW with the lanes) is therefore summed by hand. It stays below the
  MBIST load, which is the one signed off.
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
  so in shift it loads its scan input. Without the exception, sign-off's
  timing of run 17's top misses hold in shift by up to 0.165 ns on 44
  endpoints at the fast corner (`access_wdata` to `reg_wdata`), so it
  stays.
* Mutant survivors without a test, in the draw of runs 17 and 18 (RTL of
  ae12579): the top's 5, 25, 26, 91, 95 and 99 and the lane's 8, 16, 26 and
  27. In CI's run of 976a558 the check proved the top's 26 equivalent. In
  runs 17 and 18 it proves two other mutants equivalent and counts 26 as a
  survivor, which was not traced. The top's 99 is the `if (start)` mutant that the draw of the
  frozen RTL numbered 100, and its 97 survived only that draw. Each survivor
  was worked through against the RTL, and none changes what the ports show
  under stimulus that the specification allows, so none has a bench case.
  The reasons in the table below are readings of the RTL. No proof was run
  of our own. Both levels' draws pass without them.

| draw | mutant | change | why the ports do not show it |
|---|---|---|---|
| top | 5 | `u_scheduler.held_tfci` is not reset | It is copied to `tfci` together with `held_valid` to `tfci_held`, and `tfci` decides a frame only while `tfci_held` is set or after D_TFCI has loaded it from the TFCI store. A frame that D_TFCI drops never uses it. `held_valid` is reset, and it is set only where `held_tfci` is written. |
| top | 25 | `descriptor_release` is not reset | It goes on loading the lanes' `desc_release` pins while the core is in reset. Each lane holds those pins at 0 through its own reset synchronizer, which releases on the same `clk` edge as the core's, so the register is 0 when the scheduler's credit counters leave reset. |
| top | 26 | stage 1 of the ring station's reset synchronizer stuck at 1 | The station logic leaves reset one `ring_clk` edge early. Its two input stages take `ring_rst_n` directly and are empty at the release, so that extra edge always finds the second stage empty. The core-up and acknowledge synchronizers, which also settle one cycle early, are read only once a request's eighth byte has arrived, well after both have settled. |
| top | 91 | lane 3's `divided` stuck at 0 where the flag holds | A divided segment that waits at the head of the segment queue loses the flag and divides again, with the same result, for four cycles. Only its load into the dematcher is delayed, by at most four cycles a segment, which moves timing and not values. |
| top | 95 | match of `READ_SETUP_3` inverted in the logic of the deinterleaver's `channel` | `channel` is then cleared in READ_IDLE, READ_SETUP_1 and READ_SETUP_2 and held in READ_SETUP_3, where the design clears it. It is read only in READ_COLUMNS, which it enters at 0 either way. |
| top | 97 (frozen RTL's draw) | `stream` stuck at 1 in `if (!stream)` of the calculator, in the logic of `eplus2` | The parity-2 e_plus takes the first stream's value. A turbo-punctured segment overwrites it in its second pass, and the lane reads the parity-2 accumulator only in mode 3, so for every other segment the field is not used. |
| top | 99 (100 before ae12579) | match of `if (start)` stuck at 1 in the logic of the calculator's `column` | The scheduler issues `start` only while the calculator is idle, so `start` only comes in IDLE and `column` loads at the same times. |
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
| `make -k -j3 THREADS=12 signoff` | both levels to GDS, `signoff run` on each (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`), and the project's own checks; the lane's sign-off runs beside the top's flow |
| `make power-workload-lane power-workload-top` | sign-off's power and IR checks at the other load, over the workload's full-load window |
| `make TOP_FINAL_STAGE=10_route build/drm_top/final.gds` | a stream of the routed top ahead of its ECO, for `signoff run -D stage=10_route` |
| `make TOP_FINAL_STAGE=13_eco_nets signoff-top` | the top after the third of its six ECO rounds |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC by mode, and the scan hand-off, in `build/handoff` |
| `make record` | a recorded sign-off run of each level on the build, which renews `runs/signoff.csv` |
| `make -k -j3 THREADS=12 RUN=name release` | `make handoff` on `signoff run --release` at both levels, after the record of the same build is committed |
| `make gatesim gatesim-bad-inputs` | scan shift, MBIST from the TAP and four-state runs on the final netlists, and their planted faults |
| `make phys-checks phys-bad-inputs` | flat timing, clock across the hierarchy, hold buffers, outline, chains, scan hand-off, and their planted faults |
| `make known-misses` | cases that fail on the RTL and stand in `signoff/pending` (none at present) |
| `make ci` | what CI runs |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the model |
| `python3 model/drm_model.py --self-check` | the model's transmit and receive chains against each other |

`build/` holds every result and is made again by make from committed files.

## Tools

OpenROAD and OpenROAD-flow-scripts (synthesis through Yosys), Verilator,
Icarus Verilog, KLayout, Python 3.11, the IHP SG13G2 kit, and the installed
`signoff` command, which is the project's sign-off.
