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

![drm_top routed (run 7): four lanes in a 2x2 array around the spine, the table memories in the spine, clock and test pins at the southwest corner](runs/images/run7_drm_top_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review of the plan is [doc/design_review.rst](doc/design_review.rst).

## Status

The lane is signed off: its sign-off run on the routed lane of run 7 gives
SIGNOFF PASS in all four modes at both corners (RTL 54de168, flow ea3e12a,
bench and configurations fb2c27e). The top is routed and streamed to GDS,
and its first full sign-off run, on the routed database ahead of its ECO,
passes 22 checks (the level check against the lane among them) and fails
eight: setup by 0.90 ns, electrical, clocks, IR drop (6.56% against 1.1%),
routing, DRC and LVS at the south-edge pins, and the lane's abstract (run
7). The top has had no ECO yet, so the design as a whole is not signed
off, and RTL freeze is not declared.

Figures are from run 7 unless the row names another run.

| target | limit | measured | where |
|---|---|---|---|
| bench runs on RTL | 12 of 12 | 12 of 12 pass | sign-off of both levels, run 7 |
| frame period, 2,400 symbols, 8 segments | at most 680 cycles | 648 | bench run `workload` |
| MBIST, all 18 macros, from the TAP | under 8,000 cycles | 5,131 (RTL) | bench run `mbist` |
| 8-cycle take-to-write bound | assertion holds | holds in every run | bench (review row R23) |
| mutants caught, all modules (top / lane draw) | 85% | 86.7% / 86.7% | sign-off of both levels, run 7 |
| mutants caught, control logic (top / lane draw) | 70% | 80% / 90% | same |
| coverage, lines / branches, top | 90% / 90% | 99.93% / 99.83% | top sign-off, run 7 |
| coverage, lines / branches, lane | 90% / 90% | 99.86% / 99.61% | lane sign-off, run 7 |
| lane sign-off, four modes, both corners | SIGNOFF PASS | PASS (28 checks) | lane sign-off, run 7 |
| lane setup / hold | 0 / 0 | +0.048 / +0.062 ns | same |
| lane clock insertion / skew, slow corner | 2.1 ns / 0.3 ns planned | 1.87 ns / 0.48 ns | lane sign-off, run 7 |
| lane power, MBIST / full-load window | | 51.7 mW / 45.6 mW | lane sign-off and its first run 7 pass |
| lane IR drop at the MBIST load | 0.5% of the 2% | 0.03% | lane sign-off, run 7 |
| lane utilization | 52% within 2 points | 52.5% | `check_floorplan.py --final` |
| lane hold buffers | under 10% of cell area | 1.33% | `scripts/hold_buffers.py` |
| top setup / hold, routed, before its ECO | 0 / 0 | -0.904 / -1.495 ns (output hold of ring ports in shift) | top sign-off, run 7 |
| top electrical, clocks, routing | clean | fail (capacitance at lane inputs, tap_tck slew, 7 faults at the south pins) | same |
| top utilization | 54% within 2 points | 53.4% | `check_floorplan.py --final` on the routed top |
| top hold buffers | under 10% of cell area | 0.62% | `scripts/hold_buffers.py` |
| top clock at its registers, slow corner | 5.1 ns across the hierarchy | 5.00 ns mean, before the ECO | top sign-off, run 7 |
| die outline | 2:1 | 4,264.32 x 2,128.14 um (2.004) | run 6 outline |
| channel between lane columns | at most 30 um | 29.76 um | run 6 outline |
| scan chains within 10% of the longest | 10% | 1,357 (top) to 1,399 (lane), 3.0% | placement |
| scan shift through all 20 chains | every chain | pass, 1,655 shift cycles | routed top and final lane, `scripts/scan_shift_sim.py` |
| MBIST from the TAP on netlists | 18 pass within 8,000 cycles, planted faults reported | 18 pass in 5,131 cycles; port A and port B faults reported | same netlists, `scripts/mbist_sim.py` |
| four-state simulation after reset | no unknown control output | pass | same netlists, `scripts/four_state_sim.py` |
| top power, MBIST load | | 242 mW (4 x 51.7 mW lanes, 35.3 mW top) | top sign-off, run 7 |
| top power, full-load window | lighter than MBIST | 42.6 mW of the top's own; with the lanes' 4 x 45.6 mW, 225 mW by hand | `signoff run --only power,ir` at the workload load, run 7 |
| top IR drop from the five north taps per rail | 1.1% of the 2% | 6.56% (VDD), 6.29% (VSS) | same |
| top LVS | clean | fails (4 wires at the lanes' edge, one short at the south pins) | same |
| top DRC (lanes as black boxes, signed off at their level) | clean | one Metal2 space at the clk pin | same |
| flat timing of the hierarchy, both corners, four modes | 0 / 0 | setup -1.057 ns, hold -0.108 ns, shift hold -1.549 ns (top before its ECO) | `scripts/flat_timing.py`, run 7 |
| clock insertion / skew across the hierarchy, every sink | 5.1 ns / 0.7 ns | 5.264 ns / 0.631 ns (top before its ECO) | `scripts/clock_hierarchy.py`, run 7 |
| chains, lockup latches, scan hand-off on the final netlists | as required | pass, 224 lockup latches | `scripts/chain_check.py`, `scripts/scan_handoff.py`, run 7 |

Runs are recorded in [runs/](runs/index.rst), and the sign-off figures of
both levels in `runs/signoff.csv`. The top of run 7 was placed against the
lane's views of run 6; the lane's ECO of run 7 changed no pin but changed
its views, so the top is rebuilt on them in the next run.

## Open

* The top has had no ECO. Its sign-off ahead of it misses setup by 0.90 ns
  on long nets that placement buffered weakly, capacitance at the lanes'
  inputs, clock slew on the TAP's tree and port skew of `scan_clk` in
  shift. The ECO routes every signal wire again at the top, about as long
  as the first detailed route.
* The top's detailed route is bounded to eight passes (2 hours at ten
  threads), and its antenna rounds take 45 minutes more. All 35 violations
  of run 7 were at the south-edge pins, beside the clock pins' root rule
  and under a supply strap's via stack. The pins now keep a free track
  between them and clear of those straps (commits dbdb2ad and f0d1cee);
  the effect is not yet routed.
* The top's IR drop at the MBIST load is 6.56%, six times its 1.1% share.
  TopMetal2 runs east to west, so the south half of the die is fed from
  the five north taps only through the top's 3 um TopMetal1 pairs over the
  lanes. The grid needs a low-resistance north-to-south path (for example
  TopMetal2 straps north to south over the lanes' own supply pins), which
  changes the plan's power section and needs its review first.
* The top's LVS fails where it was routed against the lane's earlier
  abstract and at the south pins; both causes are fixed in the flow but
  not yet rebuilt.
* Flat timing and the clock across the hierarchy fail on run 7's data, in
  which the top has had no ECO (setup -1.057 ns, insertion 5.264 ns).
* `make power-workload-top` counts the lanes at nothing, because sign-off
  takes a lane's power only from a full run of the lane, and the lane's
  workload figure comes from a run of power and IR alone. The top's
  workload total (225 mW) is therefore summed by hand.
* RTL freeze is not declared, since the top has no passing sign-off.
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
  pin on `scan_en`. No separate proof or bench assertion was written.
* The lane's remaining mutant survivors (a half buffer clocked on the other
  edge with the same data, a descriptor that the top never sends, a queue
  entry that is never read, a term equal to its partner) have no test; the
  draw passes without them.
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
| `make power-workload-lane power-workload-top` | sign-off's power and IR checks at the other load, over the workload's full-load window |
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
