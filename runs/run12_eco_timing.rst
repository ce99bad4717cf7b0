Run 12: a second ECO round on the top's routed ECO database
===========================================================

Run 11's sign-off failures in setup, slew and capacitance all sat on
buffers that the ECO's repair had added without seeing their wires. This
run tries a second round on run 11's ``11_eco``: repair again on its
extracted wires, and route only the nets that the repair changes, so that
the round takes minutes of routing rather than the ECO's two hours. It is
``flow/eco_timing.tcl`` (stage ``12_eco_timing``), with the extraction in a
session of its own (``flow/extract.tcl``). The RTL is 54de168, the lane is
run 10's.

Getting the router to work incrementally
----------------------------------------

.. list-table::
   :header-rows: 1

   * - try
     - result
   * - the 21 nets of the ECO route's last violations cleared, ECO guides, no extraction (4 threads)
     - 857, 525, then 0 violations in 21 min
   * - repair with the extraction in the session, incremental global route
     - ``[ERROR DRT-1010] Unsupported non-orthogonal wire`` on kept wires at lane, SRAM and port pins
   * - the same from the database of the first try, full global route
     - DRT-1010
   * - the same from ``11_eco``, with the kept nets' guides restored
     - DRT-1010
   * - the extraction in a session of its own
     - routed, but DRT-0206: three nets with a pin that no wire reached
   * - pin swaps counted as changes
     - routed to 0 violations

Every try that extracted in the routing session failed with DRT-1010, and
the only change between the last DRT-1010 and the first routed try was to
move the extraction out. The DRT-0206 nets were those of the two pin swaps
of the setup repair, which keep the cell's master and place; the stage now
compares each cell's connections too.

The round that routed
---------------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - extracted timing before repair
     - setup -0.75 ns, hold +0.04 ns (sign-off read -0.720 and +0.042 ns)
   * - ``repair_design`` without ``sg13g2_buf_1`` and ``sg13g2_buf_2``
     - 17 slew, 9 fanout and 39 capacitance misses, 21 buffers in 49 nets, 16 cells resized
   * - setup repair
     - -0.749 to +0.039 ns (30 endpoints), 10 cells sized up, 2 pin swaps
   * - hold repair
     - 3 buffers
   * - cells new, resized or moved / nets cleared
     - 159 / 855 (the nets of those cells and of the ECO route's last violations)
   * - detailed route (12 threads)
     - 11,290, 1,399, 1,200, 30, 4, 2, 1, 1 and 0 violations in 35 min
   * - antennas after the route
     - 32 nets, 34 pins over the rule

The stage took 40 minutes. A partial sign-off run (``--only
lock,slack,electrical,routing,clocks``, not recorded) read it:

.. code-block:: text

   OPEN  electrical   29 of 37 items passed, 253 s
           fail slew/func/slow_1p08V_125C: 33 pins over; worst ANTENNA_212/A 2.593 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 5 pins over; worst wire16269/X 640.5 fF (at most 600)
   OPEN  slack        75 of 78 items passed, 254 s
           fail setup/func/slow_1p08V_125C: -0.93026 ns (at least 0), u_scheduler.user[0]$_DFFE_PN0P_/Q to u_tfci_store.read_value[3]$_DFFE_PN0P_/D; 18 of 11903 endpoints miss, by 10.15 ns in all
   PASS  routing      6 of 6 items passed, 389 s
   PASS  clocks       41 of 41 items passed, 536 s

.. list-table::
   :header-rows: 1

   * - figure
     - run 11 (``11_eco``)
     - run 12 (``12_eco_timing``)
   * - setup, slow corner
     - -0.720 ns (13 endpoints, TNS -2.25 ns)
     - -0.930 ns (18 endpoints, TNS -10.15 ns)
   * - hold, fast corner
     - +0.042 ns
     - +0.050 ns
   * - pins over capacitance, slow corner
     - 20 (worst 677.1 fF against 300)
     - 5 (worst 640.5 fF against 600)
   * - pins over slew, slow corner
     - 41 (worst 4.262 ns)
     - 33 (worst 2.593 ns, at antenna diodes)
   * - router violations / antenna nets
     - 38 / 0
     - 0 / 32

The capacitance misses shrank, and the router ended clean, but setup got
worse. The new worst path runs through ``fanout16345``, a
``sg13g2_dlygate4sd3_1`` of 1.74 ns on a 235 fF fanout net: with the two
weakest buffers left out, the repair took a delay cell as its smallest
buffer. The stage now leaves delay cells out until its hold repair, which
has not been run. Antenna rounds now follow its route. The same rounds,
run apart on this run's database, took one round of 50 diodes and an
incremental route of 982, 400, 383, 3 and 0 violations (29 min on four
threads), after which no net broke the antenna rule. Because the round lost setup, the top's
data of record stays at ``11_eco`` (``TOP_FINAL_STAGE``), and make builds
the second round only when asked to.

On ``12_eco_timing`` and the lane of run 10, scan shift through all 20
chains passes (1,655 cycles), MBIST from the TAP passes in 5,131 cycles
with the planted faults on both ports reported, and the four-state run
passes. Not run on it: the full sign-off (so no DRC, LVS or IR), the
project's physical checks and the planted-fault runs of the physical
checks.
