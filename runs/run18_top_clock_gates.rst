Run 18: the top's clock tree rebuilt around its gates and lane pins
===================================================================

This run is ``make -k -j3 THREADS=12 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record
signoff`` from an empty build folder at commit 55939a0, on the RTL of
ae12579. It started and ended at that commit. From the empty folder to the
end of the project's checks took 2 h 19 min.

The clock skew across the hierarchy and the top's utilization, the two
failures of run 17, pass. The top's sign-off fails on one hold path in
shift, by 0.002 ns. Every other check of both levels passes.

Cause
-----

Run 17's flat timing put the earliest top register at 4.165 ns and the top's
median at 4.61 ns. The early registers sat behind the TFCI store's entry
gates. Placement had left each gate beside its enable logic, and the tree
builder rooted each gated branch at the centre of its registers, up to
590 um away, so the weakest gate cell of the kit drove that wire alone.

.. code-block:: text

   u_tfci_store.g_entry[49].u_gate.u_cell   one load 587.3 um away
   u_tfci_store.g_entry[51].u_gate.u_cell   one load 480.7 um away
   u_merger.g_slot[5].u_gate.u_cell         one load 362.5 um away

The tree was balanced on those slow gates. Global route then buffered the
far loads, and the branches came up to 0.53 ns earlier than the tree's own
estimate had them. The one lane driver gave the four lane pins 0.46 to
0.58 ns of slew, which the lanes' timing views, timed at a sharp edge,
leave out, and the lanes' first buffer took 0.30 ns instead of 0.12.

Every buffer of run 17's tree was a sg13g2_buf_16 (1,448 cells,
65,681 um2, about a tenth of the top's cell area), since the tree builder
picked its characterization buffer for the leaves too.

Fix
---

Commit 55939a0:

* each clock gate moves to the centre of the registers that it clocks
  before the tree is built (87 gates);
* each lane pin has its own buffer on the spine beside it, behind the lane
  driver;
* leaves are sg13g2_buf_4 and the levels above sg13g2_buf_8, without the
  tree's non-default rules (with them, global route stopped on a gated
  branch's root net in its incremental repair, GRT-0183);
* the trim reads the lane branch from its earliest and latest lane pin.

The settings were tried on run 17's placed top before the run. At global
route, with estimated wires, the top's registers spanned 4.380 to 4.917 ns
and the lane pins saw 0.097 ns of slew.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - run 18
   * - clock skew across the hierarchy (mean of early and late)
     - 0.849 ns
     - 0.542 ns
   * - clock insertion across the hierarchy
     - 5.014 ns
     - 4.878 ns
   * - top registers, mean arrival
     - 4.165 to 4.848 ns
     - 4.336 to 4.840 ns
   * - each lane's registers
     - 4.456 to 5.008 ns, lanes 0.09 ns apart
     - 4.419 to 4.871 ns, lanes equal
   * - top cell area
     - 694,024 um2
     - 675,835 um2
   * - top utilization
     - 56.3%
     - 54.8%
   * - top setup, sign-off
     - +0.175 ns
     - +0.367 ns
   * - top hold, sign-off
     - +0.055 ns
     - -0.002 ns (shift, fast corner)
   * - top power, MBIST load
     - 238.2 mW
     - 232.4 mW
   * - top power of its own, full-load window
     - 44.3 mW
     - 38.3 mW
   * - top IR drop
     - 0.70%
     - 0.69%

The lane was built as in run 17, and its sign-off gives the same figures.
The top's four ECO rounds took 32 minutes (the first at +0.081 / -0.004 ns,
559 cells new, resized or moved and 354 nets routed again; the third
converged). Flat timing passes in every mode at both corners (setup
+0.167 ns, hold +0.036 ns). Scan shift through all 20 chains, MBIST from
the TAP, the four-state run, hold buffers (lane 1.43%, top 0.58%), chains
and the scan hand-off pass, and every bad input fails. The strict reading
of the kit's antenna deck on the top's GDS (36 minutes) flags one gate, at
(3262.5, 938.1) um, with a cumulative ratio of 200.29 against 200.

.. code-block:: text

   SIGNOFF PASS drm_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL drm_top (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record
   fail hold/shift/fast_1p32V_m40C: -0.002389 ns (at least 0), dec_ready to u_merger.dec_valid$_DFFE_PN0P_/D;
   1 of 12010 endpoints miss, by 0.002389 ns in all

The shift hold miss
-------------------

In shift the input delay of ``dec_ready`` refers to the scan_clk register
nearest the mean arrival, which the constraints pick as they are read. The
ECO rounds read the constraints before the extracted parasitics, so they
picked a register 0.07 ns later than sign-off's (1.893 against 1.822 ns at
the fast corner) and read +0.068 ns of hold on this path. They also timed
the functional mode alone. A session on the final database that reads the
parasitics first reads -0.0024 ns with the fast corner alone, as sign-off
does.

Commit 5cef9fc adds two ECO rounds, one that repairs in shift and one that
checks the functional mode after it, and commit cdcf2c1 reads the
constraints after the parasitics in every round. Run 19 carries both.

.. image:: images/run18_drm_top.png
   :width: 600
