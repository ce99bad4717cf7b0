Run 7: the lane signed off, the top routed and through its first sign-off
=========================================================================

The lane of run 6 was taken through the new ECO (every SRAM input that a
gate drives gets a buffer of its own), streamed again and signed off: its
sign-off run gives SIGNOFF PASS in all four modes at both corners. The top
was routed from run 6's global route with a bounded detailed route and
signed off ahead of its ECO, on the RTL of commit 54de168. The flow of this
run is that of commit ea3e12a, the bench and configurations those of commit
fb2c27e.

.. image:: images/run7_drm_top_routed.png

The top's GDS with its four lanes: lanes 0 and 1 below the spine, 2 and 3
above it, each with its frame buffers toward the spine and its TTI buffers
along the die's edge, the two table memories in the spine, and the clock
and test pins at the southwest corner.

Lane
----

The ECO of commit 21daeb8 on run 6's routed lane buffered 782 SRAM inputs
and one far clock pin, and routed every signal wire again (10,819
violations after the first pass, none at the end, no antenna fault). The
make target was run at four threads. The lane was then signed off twice
with ``--record``. The first run still failed electrical, because the
pending row for the old slew miss had nothing left under it; the row was
removed. Between the two runs the MBIST run of the bench gained a planted
fault (below) and the configurations moved power to the MBIST load.

.. list-table::
   :header-rows: 1

   * - figure
     - run 6
     - run 7
   * - setup slack, slow corner, four modes
     - +0.033 ns
     - +0.048 ns
   * - hold slack, four modes, three corners
     - +0.064 ns
     - +0.062 ns
   * - slew at SRAM inputs
     - one pin over (1.367 ns, 0.595 allowed)
     - none over
   * - cell area (fill and decap aside)
     - 669,853 um2
     - 673,188 um2
   * - utilization, ``check_floorplan.py --final``
     - 52.2%
     - 52.5%
   * - hold buffers, ``hold_buffers.py``
     - 1.33%
     - 1.33% (541 cells)
   * - power, MBIST window / full-load window
     - 51.7 / 45.5 mW
     - 51.7 / 45.6 mW
   * - IR drop at the MBIST load
     - 0.04%
     - 0.03%
   * - mutants, lane draw, all / control
     - 25 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - scan shift, ``scan_shift_sim.py --lane``
     - pass
     - pass, 4 chains of 1,398 to 1,399
   * - verdict
     - FAIL: electrical; mutants open
     - PASS

::

    PASS  electrical   38 of 38 items passed
    PASS  slack        78 of 78 items passed
    PASS  mutants      2 of 2 items passed, 3772 s
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS drm_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Mutant survivor 3 (the MBIST fail bit inverted in ``mbist_fail |
mismatch``) toggles the sticky fail bit on every good compare, so a
fault-free run, with an even number of compares, ends at 0 as the real
design does. A fault on one word shows it, while a bit stuck on a whole
port does not. The bench may not reach into the design and already has
twelve runs, so the frame buffer now has a model of its own
(``tb/frame_buffer_model.sv``) on the kit's functional core, which sticks
one bit of one word when the bench's fault package asks. The ``mbist`` run
plants bit 7 of word 0 stuck at one in lane 0's frame buffer 0 and expects
exactly fail bit 2. Survivors 8, 16, 26 and 27 stay: a half buffer clocked
on the other edge with the same data, a descriptor that the top never
sends, a queue entry that is never read, and a term that equals its
partner.

MBIST is the heavier load (51.7 mW against 45.6 mW), so both
configurations now take power over the bench's MBIST window, and
``make power-workload-lane power-workload-top`` reads the other load.

Top
---

The top kept run 6's database up to its global route, built against the
lane's views of run 6. The lane's new ECO changed no pin, but it changed
the lane's timing views and, as the sign-off shows, its abstract's
obstructions, so this top is not the one that ``make`` would build now.
The detailed route was bounded to eight passes at ten threads: 38,412
violations after the first, 12 after the eighth, in 2 hours. Two rounds
of antenna repair (111 diodes, then 2) each routed again and left 24, then
35 violations, which took another 45 minutes. Every one of them is at the
south edge under the west column::

    Metal Spacing   net:clk net:tap_trst_n          Metal2   (27.94, 0.00)
    Metal Spacing   net:tap_tck net:tap_tdi         Metal2   (29.86, 0.00)
    Metal Spacing   net:scan_clk net:rst_n          Metal2   (49.06, 0.00)
    Short           net:VSS net:tap_tck             Metal4   (29.66, 7.42)

The pins there sat on every Metal2 track, 0.48 um apart, and the clock
pins clk, tap_tck and scan_clk carry the tree's root rule
(``CTS_NDR_*``), which the router could not meet beside a pin on the next
track. Six more pins sat under a TopMetal1 VSS strap whose via stack drops
to the Metal1 rail at the die's edge; sign-off reads them as shorts to VSS.
Commits dbdb2ad and f0d1cee keep a free track between pins and keep the
south pins clear of every strap that reaches that edge (one micron either
side); the 73 south pins then take Metal2 and Metal4 and still fit the
column. A rebuild of the top on those commits was started on the lane of
this run.

The top's sign-off was run on the routed database ahead of its ECO
(``-D stage=10_route``). Its first attempt began while the lane's second
run had emptied its folder, so drc, lvs, power, ir and levels stopped on
the missing lane report; it was run again once the lane had passed, and
the table below is that second run.

.. list-table::
   :header-rows: 1

   * - check
     - result, routed top before its ECO
   * - setup, slow corner
     - -0.904 ns in func, capture and mbist (280 endpoints), u_scheduler.user[2] to u_tfci_store.read_value[7]
   * - hold
     - -0.076 ns (two lane-release inputs), -0.102 ns at dec_ready in shift
   * - output hold in shift
     - -1.495 ns at ring_out_valid and nine more ring outputs
   * - electrical
     - 78 pins over capacitance (worst lane_in_data[21], 791 fF for 600), 8 over slew, 4 clock buffers over fanout (32 for 8)
   * - clocks
     - 36 tap_tck pins over the 150 ps slew at the typical corner (435 ps), scan_clk port skew 3.29 ns in shift
   * - routing
     - one Metal2 spacing at clk, six shorts to VSS (above)
   * - macros
     - the lane's LEF differs from the one the layout was made with (obstructions on Metal2 to Metal5)
   * - DRC (lanes as black boxes)
     - one Metal2 space (M2.b) at (27.72, 0.61), beside the clk pin; the main deck took 48 minutes against the lane's 36
   * - level check against the lane's run
     - pass
   * - LVS
     - four top wires touch the lane's inner Metal3 and Metal5 at its north edge, where the old abstract left room; VSS shorted to two south pins under the VSS strap
   * - power at the MBIST load
     - 242.15 mW; each lane counts with its own run's 51.71 mW, the top's own cells and macros 35.3 mW
   * - IR drop at the five taps per rail
     - 6.56% on VDD, 6.29% on VSS (1.1% allowed), 78.7 mV at the south end of the west column
   * - bench, coverage, mutants, equivalence, crossings, grid, gate-level simulation
     - pass (mutants 26 of 30, control 16 of 20)

At the workload's full-load window the top's own cells draw 42.6 mW. That
run read the lanes' power from a lane run of power and IR alone, which
sign-off does not take as a lane's power, so it counted the lanes at
nothing and marked its figures as estimates; with the lanes' 4 x 45.6 mW
added by hand the workload comes to 225 mW, lighter than the 242 mW of
MBIST, which the configurations therefore keep. Even with the lanes
counted at nothing, that run read 1.64% of drop, worst at the east end of
the spine.

The IR drop is a fault of the grid, not of the ECO. The five taps per
rail feed the northmost TopMetal2 strap, and TopMetal2 runs east to west,
so the current for the south half of the die (lanes 0 and 1 and the west
column's south end) comes down through the top's own TopMetal1 pairs over
the lanes, 3 um wide at a pitch of 30.24 um and about 2 mm long. About
0.2 A through that path gave 79 mV, where review row R12 had put the
share of the top at 1.1%. The grid needs a low-resistance north-to-south
path, for example TopMetal2 straps running north to south over the lanes'
own TopMetal1 pins, which changes the plan's power section and so needs
a review of its own; it was not tried in this run.

The setup misses are long nets that the placement buffered with drive-1
and drive-2 buffers (272 fF at the scheduler's user register, 268 fF on
the next buffer), which the routed wires made slower than the global
route's estimate (+0.08 ns). The capacitance misses are the broadcast of
symbols and descriptors to the four lanes. These are the ECO's work, which
this run did not reach: at the top it routes every signal wire again.

Gate-level runs on the routed top and the lane of this run
(``scan_shift_sim.py``, ``mbist_sim.py``, ``four_state_sim.py``): all 20
chains shift in 1,655 cycles (1,357 to 1,399 long), MBIST from the TAP
reports 18 macros passing in 5,131 cycles, a stuck bit planted on port A,
then on port B, of lane 0's frame buffer 0 is reported as that macro
failing with the other 17 passing, and the four-state run sees no unknown
control output in 415 cycles from mid-reset. The
top measures 53.4% with ``check_floorplan.py --final`` and 0.62% of hold
buffers.

A trial global route with 0.6 on Metal2 (the rest as in the flow)
converged with no overflow after 44 extra passes and took 31% of the
Metal2 demand to Metal4, but its repair started from -2.41 ns of setup and
stopped on a placement failure (``DPL-0036``) after a heap underflow on a
clock net (``GRT-0183``). The flow keeps 0.3.

::

    FAIL  ir           0 of 2 items passed, 1691 s
            fail drop/VDD: 6.556 % (at most 1.1), 78.7 mV at delaybuf_109_clk (50.64, 33.512)
    FAIL  drc          3 of 4 items passed, 4550 s
            fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (27.72, 0.61) in drm_top
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL drm_top (not signed off): 22 passed; failed: macros, routing, ir, drc, lvs, slack, clocks, electrical

What failed or went unchecked
-----------------------------

* The top is not signed off: no ECO was run on it, and its sign-off reads
  a placement built against the lane's earlier views.
* The top's ECO routes every signal wire again, about as long as the first
  route. Moving the SRAM buffers and the far clock pins ahead of the
  detailed route would let the ECO keep the wires; this was not tried.
* Flat timing across the hierarchy, on the netlists and parasitics of
  both sign-off runs, fails: setup -1.057 ns at the slow corner (508
  endpoints), hold -0.108 ns at the fast corner, shift hold -1.549 ns at
  the ring outputs. The clock across the hierarchy reaches 5.264 ns at
  u_scheduler.now[1] (5.1 allowed), with 0.631 ns of skew over every sink.
  Chains and the scan hand-off pass (224 lockup latches in all).
