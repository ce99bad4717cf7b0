Run 13: the top's ECO on run 10's route, made incremental
==========================================================

Run 11's ECO routed every wire again (two hours on twelve threads), its
repair could not see the wires of the nets that it created, and its clock
trim raised the skew across the hierarchy from 0.606 to 0.802 ns. This run
takes run 10's routed top (``10_route``, lane of run 10, RTL 54de168)
through a new top ECO, ``flow/eco_incremental.tcl``, in a scratch build
folder. The extraction runs in a session of its own, and the ECO routes
only the nets of the cells that it changes and of the route's last
violations, around the kept wires (run 12 showed that the detailed router
can do this once no extraction runs in its session). The second round
reads the first round's wires and is the same script.

Round 1 (``11_eco``, four threads)
-----------------------------------

Round 1 ran with a form of the clock trim that took the fast corner's
early arrival as the early one (it padded nothing). That form was never
committed; the committed trim is the one that rounds 2 and 3 ran.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - extraction of ``10_route``, own session
     - 22 s
   * - extracted timing before repair
     - setup -1.59 ns, hold -0.01 ns
   * - ``repair_design`` without ``sg13g2_buf_1``, ``sg13g2_buf_2`` and delay cells
     - 19 slew, 5 fanout and 75 capacitance misses, 54 buffers in 81 nets
   * - setup repair
     - -1.592 to +0.205 ns, 17 cells sized up, 5 pin swaps
   * - hold repair
     - 47 buffers
   * - cells new, resized or moved / nets routed again
     - 339 / 1,284 of 34,691
   * - detailed route
     - 14,137, 1,792, 1,551, 139, 14, 6, 6 and 0 violations
   * - antenna rounds
     - 47 nets, 54 diodes, 2,128 to 0 violations, then no antenna net
   * - time
     - 97 minutes on four threads (run 11's full reroute: two hours on twelve)

A partial sign-off (``--only lock,slack,electrical,clocks``, not
recorded) read setup +0.141 ns and hold +0.039 ns, so the setup miss of run
11 was gone. Slew failed on 33 pins (2.577 ns against 2.507) and
capacitance on three (a placement buffer at 332.5 fF against 300, and the
TFCS table's output ``A_DOUT[11]`` at 71.75 fF against 64). Clocks passed.

The clock trim
--------------

Run 11's trim read the top's late arrivals, which carry the 5% derate,
against the lane's clock paths from its timing view, padded the lane
branch three times and moved the lane's registers from the earliest sinks
to the latest. It now takes the mean arrival at the slow corner (the late
arrival over the derate), as the skew across the hierarchy is judged. On
run 10's route it reads the top's registers at 4.106 to 4.584 ns, where
flat timing of run 10 read 4.103 to 4.581 ns, and pads the lane branch
twice, from 3.883 to 4.117 ns at its earliest register. Flat timing read
the lane about 0.1 ns later than this (3.980 ns before padding), which the
trim's window of 0.55 ns leaves room for.

Round 2 (``12_eco_timing``)
----------------------------

A second round on round 1's wires (six threads) padded the lane branch
twice, repaired 4 slew, 1 fanout and 30 capacitance misses with one buffer
and one resize, changed 22 cells and routed 48 nets to 0 violations with
no antenna net left. The partial sign-off read setup +0.014 ns and hold
+0.050 ns, and still 33 pins over slew and two SRAM outputs over
capacitance (71.75 and 66.67 fF). The repair had left both alone. The
33 pins were all on one net:

.. code-block:: text

   scan_mode 77 loads, 65 diodes
   u_tables.tfcs_dout[11]: u_tables.u_tfcs.u_macro -> _34495_ (sg13g2_mux2_1), about 360 um away

``buffer_ports`` skips inputs that case analysis holds, so ``scan_mode``
had no port buffer, and the antenna repair of every earlier stage had hung
65 diodes on its net. The ECO now buffers every input that drives pins
directly, removing that net's diodes, and every SRAM output whose farthest
load is over 150 um away. A dry run on round 2's database put a
``sg13g2_buf_16`` behind ``scan_mode`` and buffered 28 SRAM outputs.

Round 2 again, with those buffers
---------------------------------

Round 2 was run again from round 1's database with the buffers (commit
ae2732c, eight threads).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - extracted timing before repair
     - setup +0.14 ns, hold +0.04 ns
   * - clock trim
     - two delay buffers on the lane branch
   * - buffers
     - 28 SRAM outputs; ``scan_mode`` behind a ``sg13g2_buf_16``, 65 diodes removed
   * - ``repair_design``
     - 4 slew, 1 fanout and 19 capacitance misses, one buffer and one resize
   * - setup / hold repair
     - +0.141 to +0.215 ns (one cell sized up, two pin swaps) / 3 buffers
   * - cells new, resized or moved / nets routed again
     - 65 / 1,204
   * - detailed route
     - 10,733, 957, 790, 6 and 0 violations
   * - antenna rounds
     - 3 nets and 3 diodes, then 1 net and 1 diode, then no antenna net
   * - time
     - 53 minutes on eight threads

The sign-off
------------

The stream and the full sign-off of round 2's database (``-D
stage=12_eco_timing``, eight jobs, 83 minutes, recorded in
``runs/signoff.csv``) read:

.. code-block:: text

   FAIL  electrical   37 of 38 items passed, 313 s
           fail pending/*: nothing fails under the pending row drm_top:electrical: remove the row
   FAIL  slack        78 of 79 items passed, 345 s
           fail pending/*: nothing fails under the pending row drm_top:slack: remove the row
   OPEN  drc          3 of 4 items passed, 4978 s
           fail rule/TM1.b: 690 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 μm.' at (1097.19, 88.03) in drm_top, ...
   figures: ... power_mw=242.35 period_ns=8.51 setup_slack_ns=0.2184 hold_slack_ns=0.0495 ...
   SIGNOFF FAIL drm_top (not signed off): 24 passed; failed: gatesim, size, equiv, slack, electrical; open: drc

Setup, hold, slew, capacitance and fanout pass in every mode at every
corner, so the two pending rows for them are gone. The scratch build
folder had no synthesized netlist when the run started, so size,
equivalence and the gate-level runs stopped on the missing file. With it
copied from run 10, ``--only lock,gatesim`` passed (24 of 24 items) and
``--only lock,size,equiv`` passed (3 of 3 checks). The DRC fault is the one of run 11,
since this top keeps run 10's power grid. IR drop is 0.63% (VDD) and 0.71%
(VSS) against 1.1%, and LVS, routing, antennas, clocks, crossings, power,
mutants and coverage pass.

.. list-table::
   :header-rows: 1

   * - figure
     - run 11 (full reroute)
     - run 13 (incremental, two rounds)
   * - setup, slow corner
     - -0.720 ns (13 endpoints)
     - +0.218 ns
   * - hold, fast corner
     - +0.042 ns
     - +0.050 ns
   * - pins over slew / capacitance
     - 41 / 20
     - 0 / 0
   * - router violations after the ECO
     - 38
     - 0
   * - DRC
     - 690 TM1.b
     - 690 TM1.b
   * - ECO time
     - 2 h 0 min on twelve threads
     - 97 min on four and 53 min on eight threads

The project's physical checks on run 13 (the lane of run 10):

.. list-table::
   :header-rows: 1

   * - check
     - run 11
     - run 13
   * - flat timing, setup at the slow corner / hold at the fast corner
     - -1.100 ns (36 endpoints) / -0.023 ns (shift, one endpoint)
     - +0.002 ns / +0.019 ns, pass
   * - clock insertion / skew across the hierarchy (mean of early and late)
     - 4.814 / 0.802 ns
     - 4.706 / 0.585 ns, pass
   * - hold buffers at the top
     - 0.57%
     - 0.62% (251 cells), pass
   * - top utilization, outline, taps
     - 54.2%, pass
     - 54.3%, pass
   * - chains, lockup latches, scan hand-off
     - pass
     - pass (20 chains of 1,357 to 1,399, 224 lockup latches)

Flat setup passes by 2 ps, where the top's own sign-off reads +0.218 ns
against the lane's timing view. The lane's registers sit about 0.1 ns
later in flat timing than in the trim's reading of the view, and the
paths that this costs were not read one by one.

On run 13's netlists and the lane of run 10, scan shift through all 20
chains passes (1,655 cycles, with the top's chain file of run 10, whose
scan stitch this database keeps), MBIST from the TAP passes in 5,131
cycles with the faults planted on both ports reported, and the four-state
run passes. The project's physical checks are summed up above, and each
of their planted faults (``make phys-bad-inputs``) fails as planted on
this top's data. Not run on this top: the planted-fault runs of the
gate-level checks, the top's workload power run, and the strict antenna
deck. This top cannot be rebuilt exactly by make, because its first round
ran a trim that was never committed and its second round ran twice; the
top that make builds is run 14's.
