Run 11: the top's ECO on run 10's route, and its first full sign-off
====================================================================

This run takes run 10's routed top (``10_route``, lane of run 10, RTL
54de168) through the ECO stage and signs it off in full. Two faults of
run 10's routed top were fixed in the flow first (commits 248bb11 and
ca7d0c6), and the ECO ran with those scripts on the old routed database.
The stages before the ECO were not run again, so the clock fanout fix
reached this database through the ECO alone. The ECO ran with 12 threads,
and sign-off with six cores.

Fixes ahead of the ECO
----------------------

* Clock fanout. Each far clock pin's buffer hangs on its old driver's input
  net, and run 10 had 20 clock buffers over the fanout limit of 8. The new
  ``limit_clock_fanout`` merges the two nearest far-pin buffers on a net
  over the limit, placing the merged buffer at the middle of its
  registers, and hands a buffer that cannot merge to a leaf buffer of the
  same net with room. On run 10's top it merged 55 buffers and handed 11 to
  leaves, and sign-off's fanout items now pass.
* Lane edge. LVS had found two top vias inside a lane's outline, next to
  the pin ``out_data[15]``, whose Metal3 touched a lane wire that ends
  15 nm short of the pin. The lane's abstract covers its wires with
  obstructions but leaves the top free to drop vias onto its Metal2 pin
  stubs. A first try blocked Metal3 to Metal5 over the whole of each lane:

  .. code-block:: text

     Metal3     Horizontal     392286        299409          23.68%   (run 10: 625182 original)
     Metal4     Vertical       287788        263983           8.27%   (run 10: 514647)
     Metal5     Horizontal     403437        403437           0.00%   (run 10: 807356)
     [INFO GRT-0102] Start extra iteration 24/50

  The top also routes across the lanes where their abstract leaves room,
  so the global route ran past 24 extra iterations and the try was
  stopped. The flow now blocks Metal3 and Metal4 over a 2 um band along
  each lane's pin field only. The global route then had no overflow, and
  sign-off's LVS passes.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - extracted timing before repair
     - setup -1.59 ns, hold -0.01 ns (the sign-off figures of run 10)
   * - clock trim
     - three delay buffers on the lane branch, 4.382 to 4.801 ns in the
       ECO's own reading
   * - clock fanout
     - 55 far-pin buffers merged, 11 handed to a leaf buffer
   * - ``repair_design``
     - 19 slew, 5 fanout and 75 capacitance misses, 54 buffers in 81 nets
   * - setup repair
     - -1.592 to +0.205 ns with 20 cells sized up and 3 pin swaps
   * - hold repair
     - -0.017 to +0.050 ns with 31 buffers
   * - global route
     - no overflow; antenna repair 121, 22, then 0
   * - detailed route
     - 34,061, 11,377, 11,347, 288, 32, 5, 5 and 0 violations in 54 min
   * - antenna rounds
     - 41 nets (route left 24), 3 nets (route left 77), then clean
   * - clean-up route of full length
     - 52, then 38 left at its end

The ECO took 2 h 0 min. Its route ended with 38 violations on 21 nets,
scattered along the spine (15 Metal2 shorts, 7 Metal2 spacings, 5 Metal4
spacings, 4 Metal5 shorts, 4 Metal5 spacings and 3 Via4 cut spacings).
Sign-off's routing and LVS checks do not see them.

Sign-off
--------

.. image:: images/run11_drm_top_eco.png
   :alt: drm_top after its ECO, four lanes around the spine with the top's supply straps over the die


Full sign-off of ``11_eco`` in every mode at both corners, recorded in
``runs/signoff.csv``:

.. code-block:: text

   OPEN  electrical   21 of 37 items passed, 564 s
           fail slew/func/slow_1p08V_125C: 41 pins over; worst wire16299/X 4.262 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 20 pins over; worst wire16299/X 677.1 fF (at most 300)
   OPEN  slack        75 of 78 items passed, 576 s
           fail setup/func/slow_1p08V_125C: -0.72045 ns (at least 0), dec_ready to u_merger.dec_data[9]$_DFFE_PN0P_/D; 13 of 11903 endpoints miss, by 2.246 ns in all
   FAIL  lvs          12 of 13 items passed, 2321 s
           fail pending/*: nothing fails under the pending row drm_top:lvs: remove the row
   PASS  mutants      2 of 2 items passed, 3990 s
   OPEN  drc          3 of 4 items passed, 5181 s
           fail rule/TM1.b: 690 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 μm.' at (1097.19, 88.03) in drm_top, ...
   SIGNOFF FAIL drm_top (not signed off): 26 passed; failed: lvs; open: drc, slack, electrical

LVS fails only on its stale pending row, which was removed: the lane edge
is clean. Hold passes (+0.042 ns), as do fanout, clocks, routing, IR, the
function checks and the equivalence check.

Both remaining timing faults come from cells that the ECO itself added.
``wire16299`` is a ``sg13g2_buf_1`` that ``repair_design`` put on the lane
input bit ``lane_in_data[18]``, and its net runs to all four lanes' pin
fields. ``fanout16259``, a ``sg13g2_buf_1`` driving 191 fF with 1.20 ns of
slew, sets the worst setup path from ``dec_ready``. The ECO's repair reads
the extraction of the old wires, and a net that the repair creates has no
parasitics in that session, so it judged both buffers on their pins alone.

The DRC faults are new with the top's TopMetal1 straps over the lanes
(review row R12, run 8). The edge pairs sit at every lane strap column,
ten in each:

.. code-block:: text

   edge-pair: (1098,0;1098,176.07)|(1096.38,176.07;1096.38,0)

The top's strap ends at 1,096.38 um and the lane's VSS strap starts at
1,098.00 um, 1.62 um apart. A stripe's offset places its first strap's
centre, and the power script took the offset from the edge of the lane's
VDD strap, the second of its pair. The script now counts from the start of
the lane's pair (commit dcf74f5), which gives 6.12 um on
both sides on run 10's scanned top. The fix acts from the power stage on,
so it needs a new top from that stage, and run 11's database keeps the
faults. The other DRC groups (front end, wells and the extra decks) are
clean.

Project checks
--------------

On ``11_eco`` and the lane of run 10: scan shift through all 20 chains
passes in 1,655 cycles; MBIST from the TAP passes in 5,131 cycles, and the
faults planted on port A and port B of lane 0's frame buffer 0 are reported;
the four-state run passes on the RTL and the netlists; chains and hand-off
pass; hold buffers are 0.57% of the top's cell area (232 cells) and the lane
check passes as before; every planted fault of ``gatesim-bad-inputs`` fails
as expected.

Flat timing fails: setup -1.100 ns at the slow corner in func, capture and
mbist (36 endpoints), hold -0.023 ns at the fast corner in shift (one
endpoint). The clock across the hierarchy fails its skew:

.. code-block:: text

   mean of early and late: insertion 4.814 ns at u_lane0/u_frame_store.rdata_0_b[7]$_DFF_PN0_/CLK, earliest 4.012 ns at u_tfci_store.g_entry[42].entry_value[4]$_DFF_PN0_/CLK, skew 0.802 ns
   FAIL skew 0.802 ns is above 0.7 ns

Run 10's routed top gave 4.581 and 0.606 ns. The ECO's clock trim delayed
the lane branch by three buffers (0.42 ns in its own reading), which made
the lanes' registers the latest sinks of the hierarchy while the top's
earliest stayed where it was. The trim reads the lane's insertion from its
timing view, and flat timing reads the lane's real clock tree. Why the two
disagree by that much was not found in this run.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10 routed
     - run 11 ECO
   * - setup, sign-off, slow corner
     - -1.592 ns (96 endpoints)
     - -0.720 ns (13 endpoints)
   * - hold, sign-off, fast corner
     - -0.007 ns
     - +0.042 ns
   * - pins over capacitance / slew / clock fanout
     - 31 / 33 / 20
     - 20 / 41 / 0
   * - LVS faults at the lane edge
     - 2
     - 0
   * - DRC
     - not finished
     - 690 TM1.b
   * - clock insertion / skew across the hierarchy
     - 4.581 / 0.606 ns
     - 4.814 / 0.802 ns
   * - flat timing, setup / hold
     - -1.826 / -0.031 ns
     - -1.100 / -0.023 ns
   * - router violations left
     - 15
     - 38

The eight planted faults of ``phys-bad-inputs`` (flat timing with a 15%
derate, the clock check on its arrivals, hold buffers, four supply taps,
a missing lockup latch, a chain ending on a synchronizer's first stage, the
station's scan enable and a cut chain for the hand-off) each fail on this
run's data with their own FAIL line. They were run from the target's
commands by hand, since the target would also start both sign-off runs
again.

Not run: the top's workload power run and DRC of the strict antenna deck.

Incremental routing
-------------------

A stage that clears the wires of the 21 nets in the ECO route's last
violations and routes them again, with every other wire kept and the ECO's
guides, ended with no violations in 21 minutes on four threads. So the
detailed router can work incrementally on the top. Run 9's two tries had
failed with DRT-1010 on kept wires at lane, SRAM and port pins, and so did
the first tries of the second ECO round below. In every failing try the
session had extracted parasitics before it routed. With the extraction in a
session of its own, the same steps route without the error.
