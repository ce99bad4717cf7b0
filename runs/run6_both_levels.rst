Run 6: both levels rebuilt on the R23 RTL with a wider west column
==================================================================

Both levels were built again from synthesis on the RTL of commit 54de168
(review row R23), with the top's west column widened from 30.24 um to
60.48 um and the outline derived again from the new synthesis (review rows
R24 to R27). The lane was taken to GDS and signed off in full. The top was
placed and routed globally against the lane's timing views and abstract,
and its detailed route was stopped with 6 violations left.

.. image:: images/run6_drm_lane_routed.png

The lane's GDS: frame buffers along the north edge, TTI buffers along the
south edge with their pins facing the logic between them, and the pin field
at the east end of the north edge.

Lane
----

The lane was built with ``make`` at eight threads, beside a trial of the
top on six: synthesis to detailed placement in 8 minutes, the clock tree
and global route in 5, detailed route in 37 (0 violations) and the ECO in
45. The ECO buffered 575 SRAM
inputs and one far clock pin, added 14 hold buffers, and routed every
signal wire again (10,948 violations after the first pass, 0 after the
fifth, then two rounds for 16 antenna faults). The full sign-off was run
with ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 4b (RTL aaf2028)
     - run 6 (RTL 54de168)
   * - die
     - 2,091.36 x 914.76 um
     - 2,087.04 x 922.32 um
   * - setup slack, slow corner, four modes
     - +0.282 ns
     - +0.033 ns
   * - hold slack, fast corner, four modes
     - +0.023 ns
     - +0.064 ns
   * - clock insertion and skew, slow corner
     - not read
     - 1.87 ns, 0.47 ns
   * - cell area (fill and decap aside)
     - 653,287 um2
     - 669,853 um2
   * - utilization, ``check_floorplan.py --final``
     - 51.4% (before the ECO)
     - 52.2%
   * - hold buffers, ``hold_buffers.py``
     - 1.21% (before the ECO)
     - 1.33% (538 cells)
   * - power
     - 36.0 mW (whole workload run)
     - 45.5 mW (full-load window, 113.8 to 147.0 us)
   * - IR drop
     - 0.04%
     - 0.04% (0.48 mV)
   * - router violations, antenna faults, DRC, LVS
     - 0, 0, pass, pass
     - 0, 0, pass, pass (density not checked)
   * - scan shift, ``scan_shift_sim.py --lane``
     - not run on a final lane
     - pass, 4 chains of 1,398 to 1,399, 1,655 cycles
   * - verdict
     - FAIL: electrical; mutants open
     - FAIL: electrical; mutants open

Report excerpts::

    FAIL  electrical   25 of 37 items passed, 212 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst
                 u_tti_store.g_macro[1].u_sram.u_macro/A_BIST_MEN 1.367 ns (at most 0.5952)
    PASS  slack        78 of 78 items passed, 224 s
    PASS  power        3 of 3 items passed, 821 s
            note: activity is counted from 113778 to 147035 ns of the run's 171833
    OPEN  mutants      1 of 2 items passed, 931 s
    PASS  drc          3 of 3 items passed, 2988 s
    SIGNOFF FAIL drm_lane (not signed off): 26 passed; failed: electrical; open: mutants

The one slew miss is a net that the ECO's rule passed over. Before the ECO
the pin shared a net with logic gates, driven by a drive-4 buffer, so the
rule for weak drivers left it; repair then split the long net and put the
pin behind a drive-1 buffer 500 um away. OpenROAD's session read far less
slew there than sign-off, as it does at every SRAM input (run 4). The ECO
now gives every SRAM input that a gate drives a buffer of its own and keeps
the short net behind it out of the repair (commit 21daeb8). A scratch ECO
on this run's routed lane buffered 782 inputs; the lane of this run was not
rebuilt with it, so the top below is built against the lane as signed off
here, and the miss stays listed.

Power is now taken over the workload's full-load window, as the
specification asks, where run 4 took the whole run; that is most of the
rise from 36.0 mW to 45.5 mW.

Top
---

The top was built with ``make`` at eight threads, then ten from the global
route on, against the lane's views from this run's routed lane.

* The first global route with 0.3 on Metal3 and 0.05 above did not
  converge: after 35 minutes the router was still lifting non-default rules
  off tap nets of the clock tree. A separate five-pass global route on the
  tree stage's database showed 68 overflows, all horizontal on Metal3 and
  Metal5, in a strip 40 um wide at the west end of the parameter memory,
  where its pins draw the spine's nets in beneath it. The router asked for
  no reduction on Metal5. With 0.2 on Metal3 and 0 on Metal5 the same
  trial left none after ten passes, and the flow's global route then
  converged with no overflow.
* The detailed route reached 61 violations after its fifth pass (38,412,
  12,354, 12,006, 553, 61), 38 of them Metal2 spacing, 12 after its
  eighth and 6 after its thirtieth. The later passes each ran on one
  thread for several minutes to half an hour on a few tiles. The run was
  stopped in its 36th pass, and the violations' places were not read,
  since the router writes its report only at its end.
* The gate-level scripts ran on the top at global route with the lane as
  signed off: all 20 chains shift in 1,655 cycles (lengths 1,357 to 1,399,
  88 lockup latches in the top's chains), MBIST from the TAP reports 18
  macros passing in 5,131 cycles, and the four-state run sees no unknown
  control output after reset.

::

    clock_trunk: 12 buffers from (5.3, 7.6) to (2162.4, 1064.1)
    clock_lanes: 4 lane clock pins on clock_lane_driver behind 6 delay buffers
    clock_lanes: top registers 4.549 ns, lane pins 3.066 ns, target 2.992 ns
    Metal3          479053        173504           36.22%             0 /  0 /  0
    Metal5          663173        174716           26.35%             0 /  0 /  0
    Viol/Layer      Metal2 Metal3 Metal4 Metal5
    Metal Spacing       38      0      2      0
    Short               10      3      3      5

.. list-table::
   :header-rows: 1

   * - figure
     - run 5 (RTL aaf2028, 30.24 um column)
     - run 6 (RTL 54de168, 60.48 um column)
   * - die
     - 4,238.40 x 2,116.80 um
     - 4,264.32 x 2,128.14 um
   * - utilization after the tree
     - 55.6%
     - 53.2%
   * - setup / hold after the tree (estimate)
     - -0.18 ns / +0.05 ns
     - +0.03 ns / +0.05 ns
   * - global route overflow
     - 573 after one pass, not converged
     - 0
   * - setup / hold after global route (estimate)
     - not reached
     - +0.08 ns / +0.04 ns
   * - clock at the top's registers, lane pins (estimate)
     - 4.77 to 5.13 ns, about 2.4 ns
     - 4.55 ns (mean), 3.07 ns
   * - lane registers from the view's insertion (1.33 to 1.83 ns)
     - about 4.5 to 4.9 ns
     - 4.40 to 4.89 ns

What failed or went unchecked
-----------------------------

* The lane fails one slew check (above), and its mutant draw is short by
  one; both are listed in ``signoff/pending``.
* MBIST is the heavier load at the lane: 51.7 mW over the bench's MBIST
  window against 45.5 mW over the full-load window, with 0.04% of IR drop
  in both. The configurations still name the workload, since the top's
  figure at the MBIST load is not measured yet.
* An ECO that kept the wires of unchanged nets was tried on this run's lane
  to save the top a second full detailed route. It stopped on DRT-1010 at
  three lane ports, and with port and macro nets routed again as well it
  started from 311,799 violations against 10,948 with every wire routed
  again, so the ECO still routes every signal wire again.
* The top's hierarchy checks, flat timing, power and IR drop, DRC and LVS
  were not run on this run's top, and its gate-level checks read only its
  global-route database.
