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

![drm_lane routed (run 6): frame buffers along the north edge, TTI buffers along the south edge, and the logic between them](runs/images/run6_drm_lane_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review of the plan is [doc/design_review.rst](doc/design_review.rst).

## Status

Both levels were built again on the RTL of commit 54de168 in run 6, with
the top's west column widened to 60.48 um and the outline derived again
(review rows R24 to R27). The lane is routed, repaired by its ECO, streamed
to GDS and signed off in full; it fails one slew check at one SRAM pin, and
its mutant draw stays short. The top's global route now converges with no
overflow, but its detailed route had not finished (6 violations left after
35 passes), so the top has no routed database, GDS or sign-off run yet. Nothing
is signed off, and RTL freeze is not declared.

Figures are from run 6 (commits 191eb2b to 21daeb8 for the flow, RTL
54de168) unless the row names another run.

| target | limit | measured | where |
|---|---|---|---|
| bench runs on RTL | 12 of 12 | 12 of 12 pass | lane sign-off, run 6 |
| frame period, 2,400 symbols, 8 segments | at most 680 cycles | 648 | bench run `workload`, run 6 |
| MBIST, all 18 macros, from the TAP | under 8,000 cycles | 5,131 (RTL) | bench run `mbist`, run 6 |
| 8-cycle take-to-write bound | assertion holds | holds in every run | bench, run 6 (review row R23) |
| mutants caught, all modules (top / lane draw) | 85% | 86.7% / 83.3% | top: commit 698efec; lane: run 6, open |
| mutants caught, control logic (top / lane draw) | 70% | 80% / 90% | same |
| coverage, lines / branches, top | 90% / 90% | 99.93% / 99.83% | `signoff --only coverage`, commit 698efec |
| coverage, lines / branches, lane | 90% / 90% | 99.86% / 99.61% | lane sign-off, run 6 |
| lane setup / hold, routed, four modes, both corners | 0 / 0 | +0.033 / +0.064 ns | lane sign-off, run 6 |
| lane DRC, LVS, antennas, routing, grid, IR, equivalence, gate-level simulation | clean | pass (DRC without density) | lane sign-off, run 6 |
| lane slew, capacitance, fanout | Liberty's | fails at one SRAM pin (1.367 ns, 0.595 allowed) | lane sign-off, run 6 |
| lane clock insertion / skew, slow corner | 2.1 ns / 0.3 ns planned | 1.87 ns / 0.47 ns | lane sign-off, run 6 |
| lane power, full-load window / MBIST | | 45.5 mW / 51.7 mW | lane sign-off and `make power-mbist-lane`, run 6 |
| lane IR drop | 0.5% of the 2% | 0.04% | lane sign-off, run 6 |
| lane utilization | 52% within 2 points | 52.2% | `check_floorplan.py --final`, run 6 |
| lane hold buffers | under 10% of cell area | 1.33% | `scripts/hold_buffers.py`, run 6 |
| lane scan shift, final netlist | every chain | pass, 4 chains of 1,398 to 1,399 | `scripts/scan_shift_sim.py --lane`, run 6 |
| die outline | 2:1 | 4,264.32 x 2,128.14 um (2.004) | run 6 |
| channel between lane columns | at most 30 um | 29.76 um | run 6 |
| top utilization | 54% within 2 points | 53.3% after the tree | `check_floorplan.py --final` on the top's tree stage, run 6 |
| top global route overflow | 0 | 0 | run 6 |
| scan chains within 10% of the longest | 10% | 1,357 (top) to 1,399 (lane), 3.0% | run 6 placement |
| scan shift through all 20 chains | every chain | pass, 1,655 shift cycles, 88 lockup latches in the top's chains | top after global route with the final lane, `scripts/scan_shift_sim.py`, run 6 |
| MBIST from the TAP on netlists | 18 pass within 8,000 cycles | 18 pass in 5,131 cycles | same netlists, `scripts/mbist_sim.py`, run 6 |
| four-state simulation after reset | no unknown control output | pass | same netlists, `scripts/four_state_sim.py`, run 6 |
| clock insertion / skew across the hierarchy | 5.1 ns / 0.7 ns | about 4.5 to 4.9 ns (estimate) | run 5 and run 6 tree stage |
| flat timing of the hierarchy | 0 / 0 | not run on run 6 | open |

Runs are recorded in [runs/](runs/index.rst), and the lane's sign-off
figures in `runs/signoff.csv`. The top's clock figures are estimates from
placement parasitics. The gate-level runs of run 6 read the top at global
route (before its detailed route and ECO) with the lane as signed off; the
planted faults of these scripts were not run on them.

## Open

* The top's detailed route did not finish in run 6. It fell from 38,412
  violations to 61 in five passes and to 12 by the eighth, then crept down
  to 6 by the thirtieth through the router's stubborn-tile passes, each of
  which ran on one thread for several minutes. The top therefore has no routed database,
  ECO, GDS, sign-off run, power or IR drop at its taps, flat timing on
  final data or hand-off views yet. A sign-off run of the routed top ahead
  of its ECO is prepared (`make FINAL_STAGE=10_route`, `signoff run -D
  stage=10_route`).
* The lane fails sign-off's slew check at one SRAM pin, where the ECO's
  repair left a drive-1 buffer 500 um from the pin. The ECO now buffers
  every SRAM input that a gate drives (commit 21daeb8); on run 6's routed
  lane that version passed the electrical, slack, clock, routing and
  antenna checks (setup +0.048 ns, hold +0.062 ns), but the lane that the
  top was built against is the one without it.
* OpenROAD's own session reads far less slew at SRAM inputs than sign-off
  does, and the cause is not known. Nets that repair creates after the
  extracted parasitics were read carry none in the session, which would
  explain it but has not been shown.
* MBIST is the heavier load at the lane (51.7 mW against 45.5 mW). The
  configurations still name the workload, and the top's figure at the
  MBIST load is not measured yet, so the heavier load is not yet the one
  signed off.
* Mutants: the lane's own draw catches 25 of 30 where 26 are needed; the
  five survivors are argued in `signoff/pending`.
* RTL freeze is not declared, since neither level has a full sign-off
  run on the RTL of commit 54de168 that passes.
* `ring_rst_n` releases the ring station's two input stages directly, so
  that they hold a packet that starts in the first cycle after the release.
  This is safe only while `ring_in_valid` is low at the release, which the
  interface note requires of the host. It is listed as a crossing of scheme
  "other" with that reason, which the check takes unverified.
* A ring write answered with status 3 (core in reset) may have been done;
  the interface note says so and the host reads back (review row R22).
* In shift, the ring station's handshake data from its ring side to its
  core side loses its hold check (`constraints/drm_top/shift.sdc`), a false
  path inside `scan_clk`. Its reason is the scan cell's function (the next
  state is SCD while SCE is high) and the stitching, which puts every SCE
  pin on `scan_en`. No separate proof or bench assertion was written, and
  the exception has been read only by the early run of the top, not yet by
  a sign-off run of a routed top.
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
| `make -k signoff` | both levels to GDS, `signoff run` on each, and the project's own checks |
| `make power-mbist-lane power-mbist-top` | sign-off's power and IR checks at the MBIST load, over the bench's MBIST window |
| `make FINAL_STAGE=10_route build/drm_top/final.gds` | a stream of the routed top ahead of its ECO, for `signoff run -D stage=10_route` |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC by mode, and the scan hand-off, in `build/handoff` |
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
