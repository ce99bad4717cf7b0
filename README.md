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

![drm_top of run 21: the four lanes in a 2x2 array with their SRAMs along their north and south edges, the spine of top logic between the lane rows with the two table memories, and the clock column along the west edge](runs/images/run21_drm_top.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
review of the plan is [doc/design_review.rst](doc/design_review.rst), and
the notes for chip integration are
[doc/integration.rst](doc/integration.rst).

## Status

The RTL of 9218216 mends five faults found at the top's ports (design
review rows R29 to R33, see RTL freeze). The last layout of the top that
finished, and the last hand-off, are those of run 21 on the RTL of
ae12579, which has all five faults. No top on the current RTL has been
signed off yet. Run 27 started `make signoff` from an empty build folder at
60eec4c and changed the top's first ECO round twice (record:
runs/run27_release.rst):

* drm_lane gives SIGNOFF PASS in all four modes at both corners, in a
  recorded run of its final stage `12_eco_timing` (setup +0.150 ns, hold
  +0.070 ns, 29 checks), with every figure equal to run 26's.
* drm_top is not signed off. Its route stage repeated run 26's figures
  (+0.38 ns without overflow at global route, 928 violations after
  detailed routing, 906 of them in the spine's first 500 um). Its first
  ECO round was run twice with a guard that gives a net sent far from its
  pins by the round's global route the box of its pins (14c68df). With
  the round's weak-driver buffers the guard caught 149 nets, the clock
  trunk among them, and the round's detailed route ended at 1,566
  violations. Without those buffers (2f4708c) the round read -1.520 ns
  before its repair, the guard caught 119 nets, and the round's detailed
  route ended at 1,007 violations, 897 of them in the spine's first
  500 um. The run was stopped in that round's antenna repair, so no
  second round read the top's timing.
* The TFCI store drives or receives 48.7% of the routing demand in the
  spine's first 650 um, its 64 entry clocks alone 10.7%. That region
  stands at 85 to 90% cell density after global routing.
* The project's checks on the final data of both levels (flat timing,
  clock across the hierarchy, scan shift through 20 chains, MBIST from the
  TAP, the four-state run, chains, scan hand-off, antenna deck) and the
  hand-off were not run on the current RTL, since they need the top.

Run 21 (RTL of ae12579) remains the last run in which both levels were
signed off and the hand-off was written and read back. Its top figures are
kept in the table below, marked as such.

Lane figures are from run 26's recorded lane sign-off where a row names
run 26 (run 27's recorded run gave the same figures), from run 22
otherwise. Top and hierarchy figures are from run 21, on the RTL of
ae12579, as each row says.

| target | limit | measured | where |
|---|---|---|---|
| bench runs on RTL | 12 of 12 | 12 of 12 pass (RTL of 9218216) | lane sign-off, run 26 |
| frame period, 2,400 symbols, 8 segments | at most 680 cycles | 677, the worst over the equal split (646) and 13 uneven splits (633 to 677) | bench run `workload` (cases `workload`, `uneven_segments`, `alternating_splits`), run 22 |
| MBIST, all 18 macros, from the TAP | under 8,000 cycles | 5,131 (RTL) | bench run `mbist`, run 22 |
| 8-cycle take-to-write bound | assertion holds | holds in every run | bench (review row R23) |
| mutants caught, all modules (top / lane draw) | 85% | 93.3% / 86.7% | top: CI-level sign-off run at c06c12e; lane: sign-off, run 26 |
| mutants caught, control logic (top / lane draw) | 70% | 85% / 100% | same |
| coverage, lines / branches, top | 90% / 90% | 99.87% / 99.67% | CI-level sign-off run at c06c12e |
| coverage, lines / branches, lane | 90% / 90% | 99.86% / 99.61% | lane sign-off, run 26 |
| SRAMs | 18 | 18 (4 in each lane, 2 in the spine) | sign-off's macro check of both levels, runs 21 and 22 |
| placed cells, lane / top | about 17,000 / about 12,000 | 37,771 (run 26) / 36,804 (run 21), over the estimate | sign-off's placement figures |
| placed cells, whole hierarchy | about 80,000 | 185,296 in run 21 (36,804 + 4 x 37,123), over the estimate | same |
| synthesized logic cells over the hierarchy (sign-off's `all_levels_cells`) | | 140,550 in run 21 (26,194 + 4 x 28,589); the lane has 29,009 in run 22 | top sign-off, lane sign-off |
| lane sign-off, four modes, both corners | SIGNOFF PASS | PASS (29 checks, recorded run) | lane sign-off, run 26 (RTL of 9218216) |
| lane die area | at most 1,925,000 um2 | 1,924,919 um2 (2,087.04 x 922.32 um) | lane sign-off, goal `die_area_um2`, run 22 |
| lane setup / hold | 0 / 0 | +0.150 / +0.070 ns | lane sign-off, run 26 |
| lane clock insertion / skew, slow corner | 2.1 ns / 0.3 ns planned | 1.961 ns / 0.563 ns | same |
| lane power, MBIST / full-load window | | 50.68 mW (run 26) / 45.39 mW (run 22) | lane sign-off and its workload run |
| lane IR drop at the MBIST load | 0.5% of the 2% | 0.045% | lane sign-off, run 26 |
| lane utilization | 52% within 2 points | 54.0%, at the top of the band | `check_floorplan.py --final`, run 22 |
| lane hold buffers | under 10% of cell area | 1.31% (553 cells) | `scripts/hold_buffers.py`, run 22 |
| top sign-off, four modes, both corners | SIGNOFF PASS | PASS (31 checks on the release bars, 30 in the recorded run) | top sign-off, run 21 |
| top die area | at most 9,076,000 um2 | 9,075,070 um2 (4,264.32 x 2,128.14 um) | top sign-off, goal `die_area_um2`, run 21 |
| top setup / hold | 0 / 0 | +0.253 / +0.051 ns (hold at the fast corner, every mode) | same, run 21 |
| top clocks (slew, port skew), lane abstract | clean | pass | same, run 21 |
| top electrical | clean | pass (slew, capacitance and fanout in every mode at every corner) | same, run 21 |
| top routing, antennas | clean | pass; check_antennas now sees the lane gates through the lane's abstract | same, run 21 |
| kit antenna deck on the top's GDS, lanes included, as shipped and strict | no marker | as shipped: 0 markers; strict: **fails**, 8 markers on one lane gate (lane 1, `in_data[41]`, 212.31 against 200) | `make antenna-deck`, run 21 |
| top DRC (lanes as black boxes, signed off at their level) | clean | clean (590 rules: on a release run of over 10,000 cells sign-off leaves out the kit's extra rules) | same, run 21 |
| top LVS | clean | pass | same, run 21 |
| top IR drop from the five north taps per rail | 1.1% of the 2% | 0.69% | same, run 21 |
| top power, MBIST load | | 232.4 mW (4 x 50.4 mW lanes) | same, run 21 |
| top power, full-load window | lighter than MBIST | 38.3 mW of the top's own; with the lanes' 4 x 45.1 mW, 218.7 mW by hand | `make power-workload-top`, run 21 |
| top utilization | 54% within 2 points | 54.9% | `check_floorplan.py --final`, run 21 |
| top hold buffers | under 10% of cell area | 0.57% (230 cells) | `scripts/hold_buffers.py`, run 21 |
| die outline | 2:1 | 4,264.32 x 2,128.14 um (2.004) | `check_floorplan.py --final`, run 21 |
| channel between lane columns | at most 30 um | 29.76 um | same, run 21 |
| scan chains within 10% of the longest | 10% | 1,371 (top) to 1,409 (lane), 2.7% | `scripts/chain_check.py`, run 21 |
| scan shift through all 20 chains | every chain | pass, 1,665 shift cycles | `scripts/scan_shift_sim.py`, run 21 |
| MBIST from the TAP on netlists | 18 pass within 8,000 cycles, planted faults reported | 18 pass in 5,131 cycles; faults planted on port A and port B of lane 0's frame buffer 0 reported | `scripts/mbist_sim.py`, run 21 |
| four-state simulation after reset | no unknown control output | pass (415 cycles from mid-reset) | `scripts/four_state_sim.py`, run 21 |
| flat timing of the hierarchy, both corners, four modes | 0 / 0 | pass: setup +0.167 ns, hold +0.036 ns | `scripts/flat_timing.py`, run 21 |
| clock insertion / skew across the hierarchy, every sink | 5.1 ns / 0.7 ns | 4.876 ns / 0.548 ns | `scripts/clock_hierarchy.py`, run 21 |
| chains, lockup latches, scan hand-off on the final netlists | as required | pass, 256 lockup latches; the ring station's 51 registers under the shift hold exception are scan cells on `scan_en` | `scripts/chain_check.py`, `scripts/scan_handoff.py`, run 21 |
| hand-off views read back | every view read by its tool | pass (GDS, LEF, Liberty at three corners in two modes, netlists with the SDC of each mode) | `scripts/handoff_readback.py`, run 21 |

Runs are recorded in [runs/](runs/index.rst), and the sign-off figures of
both levels in `runs/signoff.csv`: the lane's from run 26's recorded run,
the top's from run 21's.

## RTL freeze

The RTL was frozen at commit 54de168, the RTL of both levels' sign-off runs
from run 6 to run 15. It has changed twice since, each time for failing
bench cases, and both levels were laid out again after each change:

* At ae12579 (runs 17 to 21), for `uneven_segments`: the TTI reader's job
  queue has eight narrow entries, and the scheduler reads a lane's next
  segment while it sends the current one.
* At 2091044 (run 22), for three faults found at the ports (design review
  rows R29 to R31). A region records the CFN that its open TTI expects
  next, so a segment of another TTI never continues it (`lost_frames`).
  Each queued frame resolves its TFCI as soon as frame and TFCI are both
  present and keeps the outcome (`tfci_waiting`, `tfci_waiting_four`,
  `tfci_behind`, `tfci_stale`, `tfci_timeout_final`). The scheduler decides
  a lane's next frame while the lane still sends the one before it
  (`alternating_splits`). The lane's scanned area rose from 560,927 to
  568,581 um2, and the top's fell from 535,515 to 534,444 um2.
* At d3424b6 and 9218216 (runs 23 and 24), for the top alone. d3424b6
  shortens two paths of the TFCI binding. 9218216 mends two faults
  (design review rows R32 and R33): a frame that waits whole in the beat
  buffer now meets its TFCI store entry two cycles after its last beat is
  taken and keeps its outcome (`tfci_buffer_frames`), and the scheduler
  counts a frame's wait in 25 bits, so every value of `TFCI_TIMEOUT` times
  a frame out (`tfci_timeout_top` in `make counter-cases`).

A later RTL change needs a reason from a report, a review row or a failing
test. The die is 4,264.32 x 2,128.14 um (9.075 mm2, aspect 2.004), with
lanes of 2,087.04 x 922.32 um, and joins the limits as the outline.

## Open

* drm_top is not signed off on the current RTL (9218216), and the
  project's checks that read both levels' final data were not run on it
  (record: runs/run27_release.rst). No top ECO round on this RTL has yet
  ended in a database that the next round can close.
* The top's first ECO round routes its cleared nets with a global route of
  every net that may end congested. That route sends some of them far
  round their pins (run 27: 149 nets with the round's weak-driver buffers,
  119 without, up to 1,776 um beyond their pins, the clock trunk net
  among them). Routed there, they cost up to 5 ns (run 26). With the
  guard of 14c68df holding them to their pins' box, the round's first
  detailed route ends at 1,566 violations with the round's weak-driver
  buffers and at 1,007 without them (2f4708c), mostly in the spine's first
  500 um, against 1 without the guard (run 26). A global route of the
  cleared nets alone around the kept nets' guides (`read_guides` with
  incremental routing) has not been tried.
* The spine's first 650 um hold the TFCI store, which drives or receives
  48.7% of the routing demand there (run 27's routed top), and stand at 85
  to 90% cell density after global routing, against 62 to 68% in the
  spine's middle. The route stage leaves 906 of its 928 violations there.
  Two partial blockages during placement made room there but drew the
  TFCI store under the TFCS memory and broke the global route (run 25),
  and a site of padding on every cell raised the region's density in a
  trial placement, since the store's registers are wide cells, so neither
  is kept.
* The top's route stage depends on the thread count. Trials at another
  thread count than the release run's are only a guide.
* `tfci_timeout_top` checks the time-out at the top of `TFCI_TIMEOUT` by
  moving the scheduler's cycle counter on from a bench wrapper, so the 16.8
  million cycles of waiting are not played, and the case stays out of the
  sign-off bench, which may not reach inside the design.
* The kit's antenna deck in the strict reading flagged one lane gate on
  run 21's GDS: the hold buffer `hold15014` at lane 1's pin `in_data[41]`,
  212.31 against 200 from Metal4 up, because the top's diode beside that
  pin joined the net only through Metal5. Since run 22 each lane input has
  a diode of its own inside the lane, placed beside its pin after the
  lane's last hold repair (128 diodes), so that the lane's own wires join
  it to the gate. The deck has not yet run on a GDS with them.
* The lane's utilization is 54.0%, at the top of its 50 to 54% band, after
  the region state, the input diodes and the SRAM output buffers.
* `doc/unit_sizes.rst` describes the RTL of ae12579. On the current RTL
  `make unit-table` stops on its own check, since the top's hierarchical
  synthesis has 28,066 cells by unit against 25,986 flat (8%, 5% allowed):
  kept unit boundaries stop logic of the TFCI store and the scheduler from
  merging.
* The top registers lane 1's `out_valid` only after merger logic, not next
  to the lane's pins as the plan has it (worst path across the lane port,
  +0.581 ns). Found by reading run 21's paths. The RTL is unchanged.
* Drawn shapes reach up to 0.63 um beyond the top's outline (the Metal1
  rails and fill-cell contacts at the row ends). The integration notes ask
  for a halo of 1 um.
* The top's VSS taps lie on the strap south of the northmost VDD strap.
* The top's timing views come with view SDCs for func only, because the
  shift SDC names internal cells.
* The hand-off SDC picks its budget reference registers over all three
  corners together, where sign-off picks them at each corner (top func,
  slow: 4.550 ns mean at the hand-off's register, against sign-off's own
  register).
* OpenROAD does not read the partial metal areas in the lane's abstract.
* On release runs of over 10,000 cells sign-off runs 590 of the kit's DRC
  rules and leaves out the extra rules.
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
* Mutant survivors without a test: the top's 25, 26, 90, 93 and 97 in the
  draw of the RTL of 9218216 (a CI-level sign-off run at c06c12e, 93.3% of
  all and 85% of control mutants caught) and the lane's 9, 16, 26 and 27
  (run 22's draw). The check proves the top's 24 equivalent in that run.
  It proved 26 equivalent too at 15092b7, while runs at 5a50290 and c06c12e
  count it as a survivor (the reason was not traced). For 24, a
  scratch miter of the original and the mutated channel demultiplexer,
  proved by induction in Yosys's SAT solver, shows that bit 0 of the
  quotient always ends with the last division step's value before anything
  reads it; the miter is not kept in the repository. Each other survivor
  was worked through against the RTL, and none changes what the ports show
  under stimulus that the specification allows, so none has a bench case.
  Those reasons are readings of the RTL, and no proof of our own was run
  for them. Both levels' draws pass without them.

| draw | mutant | change | why the ports do not show it |
|---|---|---|---|
| top | 24 | write enable of bit 0 of the channel demultiplexer's `next_quotient1` stuck at 1 | Bit 0 then takes every division step's trial result instead of the last step's only. The last step always writes it, `divided` then blocks further writes, and the dematcher loads the quotient only once `divided` is set. |
| top | 25 | `descriptor_release` is not reset | It goes on loading the lanes' `desc_release` pins while the core is in reset. Each lane holds those pins at 0 through its own reset synchronizer, which releases on the same `clk` edge as the core's, so the register is 0 when the scheduler's credit counters leave reset. |
| top | 26 | stage 1 of the ring station's reset synchronizer stuck at 1 | The station logic leaves reset one `ring_clk` edge early. Its two input stages take `ring_rst_n` directly and are empty at the release, so that extra edge always finds the second stage empty. The core-up and acknowledge synchronizers, which also settle one cycle early, are read only once a request's eighth byte has arrived, well after both have settled. |
| top | 90 | lane 3's `divided` stuck at 0 where the flag holds | A divided segment that waits at the head of the segment queue loses the flag and divides again, with the same result, for four cycles. Only its load into the dematcher is delayed, by at most four cycles a segment, which moves timing and not values. |
| top | 93 | match of `READ_SETUP_3` inverted in the logic of the deinterleaver's `channel` | `channel` is then cleared in READ_IDLE, READ_SETUP_1 and READ_SETUP_2 and held in READ_SETUP_3, where the design clears it. It is read only in READ_COLUMNS, which it enters at 0 either way. |
| top | 97 | match of `if (start)` stuck at 1 in the logic of the calculator's `column` | The scheduler issues `start` only while the calculator is idle, so `start` only comes in IDLE and `column` loads at the same times. |
| lane | 9 | clock of the deinterleaver's half-1 gate inverted | Half 1 shifts on the falling edge instead of the next rising edge, with the same data, which comes from rising-edge flops. A half is read only once it is full, after its last shift in both cases. Only the timing of a real gate would differ. |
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
--only lock,design,bench,mutants,coverage` on both levels, plays the
counter cases (`make counter-cases`), takes the lane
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
| `make tap-currents` | current through each supply tap of the top at the signed-off load, from sign-off's IR run |
| `make gatesim gatesim-bad-inputs` | scan shift, MBIST from the TAP and four-state runs on the final netlists, and their planted faults |
| `make phys-checks phys-bad-inputs` | flat timing, clock across the hierarchy, hold buffers, outline, chains, scan hand-off, and their planted faults |
| `make known-misses` | cases that fail on the RTL and stand in `signoff/pending` (none at present) |
| `make counter-cases` | the time-out cases at the top of `TFCI_TIMEOUT` (`tfci_timeout_top`), played by a bench that moves the scheduler's cycle counter on, outside the sign-off bench, which may not reach inside the design; part of CI and of `make signoff` |
| `make ci` | what CI runs |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the model |
| `python3 model/drm_model.py --self-check` | the model's transmit and receive chains against each other |

`build/` holds every result and is made again by make from committed files.

## Tools

OpenROAD and OpenROAD-flow-scripts (synthesis through Yosys), Verilator,
Icarus Verilog, KLayout, Python 3.11, the IHP SG13G2 kit, and the installed
`signoff` command, which is the project's sign-off.
