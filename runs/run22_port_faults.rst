Run 22: both levels laid out again for the port faults
======================================================

Three faults found by driving the ports of ``drm_top`` changed the RTL of
both levels (design review rows R29 to R31): a region now records the TTI
it holds, each queued frame resolves its TFCI on its own, and the
scheduler decides a lane's next frame while the lane still sends the one
before it. This run takes both levels through the whole flow again and
signs them off.

``make -k -j3 THREADS=12 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record signoff``
ran in a clean clone with an empty build folder at commit fdc5753, started
at 04:33. Sign-off and the flow found three faults on the way, and each
fix was committed and the run restarted from the first stage that it
changes, in the same build folder:

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - time
     - commit
     - step
   * - 04:33
     - fdc5753
     - make starts on an empty build folder
   * - 05:15
     - fdc5753
     - lane GDS and views (synthesis to ECO in 42 minutes)
   * - 05:27
     - fdc5753
     - lane sign-off fails electrical: 71.51 fF on a frame-buffer output
       (64 allowed); the top, then at its clock tree, is stopped
   * - 05:30
     - d7adb48
     - lane ECO again with far SRAM outputs buffered
   * - 05:58
     - d7adb48
     - lane sign-off fails slack by 0.221 ns on one TTI reader path
   * - 06:00
     - ab45063
     - lane incremental ECO round ``12_eco_timing`` (the first attempt,
       at 18995e3, stopped on ODB-0372 and is fixed in ab45063)
   * - 06:21
     - 2091044
     - lane views ready; the top restarts from synthesis with the TFCI
       binding cut by one register stage (placement of fdc5753's top had
       read -0.52 ns on the time-out check and -0.61 ns on the store's
       clock-gate enables after its clock tree repair)
   * - 06:52
     - 2091044
     - the top's global route stops on GRT-0116 (43,331 overflows over
       lane 2)
   * - 06:53
     - b7eb565
     - the top starts again from its floorplan with the west column
       blocked north of the spine
   * - 07:05
     - b7eb565
     - the top's global route has no overflow, with setup at -1.25 ns
   * - 07:05
     - b7eb565
     - detailed routing starts; it was still in its later passes (129
       violations) when this record was written, and the top's ECO rounds,
       GDS and sign-off did not run

The lane's stages up to its routed database (``10_route``) were built
once, at fdc5753. The later commits change only the lane's ECO scripts,
the settings that its ECO stages read and the top's RTL, so those stages
were kept: the modification times of ``flow/drm_lane/settings.tcl`` and
``flow/pin_buffers.tcl`` were set back in the clone, and the three early
stages that make had already started again (floorplan, scan and power)
were given back their earlier order. Their inputs are the same in
content, and the flow is deterministic at the pinned thread count. The
lane's full ECO (``11_eco``) ran at d7adb48. The change of ab45063 to the
SRAM input buffering acts only on a pin that an earlier stage or round has
buffered, and no stage before ``11_eco`` buffers one, so it was kept too.
No run from an empty folder at the final commit was made.

Faults found and fixed
----------------------

* The lane's placer put the flop of ``u_frame_store.u_buffer1``
  ``A_DOUT[16]`` 265 um from its pin. Sign-off read:

  .. code-block:: text

     FAIL  electrical   29 of 37 items passed, 619 s
             fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_frame_store.u_buffer1.u_macro/A_DOUT[16] 71.51 fF (at most 64)

  The lane's ECO now buffers every SRAM output whose farthest load lies
  beyond 150 um, as the top's route stage does (eight outputs in this run).
* The lane's ECO met setup by 0.17 ns on the wires that it repaired on and
  then routed every wire again. Sign-off read:

  .. code-block:: text

     FAIL  slack        75 of 78 items passed, 442 s
             fail setup/func/slow_1p08V_125C: -0.22091 ns (at least 0), u_tti_reader.candidate_select[2]$_DFF_PN0_/Q to u_tti_reader.out_data[40]$_DFFE_PN0P_/D; 1 of 12273 endpoints miss

  The path ran through drive-1 cells on long wires. The top's incremental
  round (repair on the extracted routed wires, only the changed nets routed
  again) now also runs on the lane as ``12_eco_timing``, which is the
  lane's final stage and the source of its views. It changed 87 cells and
  routed 55 nets again, and sign-off then read slack 78 of 78.
* The top's placement showed two new paths of the TFCI binding at about
  -0.5 ns: the 24-bit time-out compare and the 64-way store lookup of a
  frame that enters its queue, which fed the store's per-user clock-gate
  enables. Each was cut by one register stage (2091044), with the
  time-out window of the specification moved by one cycle.

* The top's first pass at 2091044 stopped in global routing:

  .. code-block:: text

     Metal2          300259        128729           42.87%             2 /  7 / 6443
     Metal3          457431        244970           53.55%             7 /  2 / 12799
     Metal4          445085        106390           23.90%             1 / 11 / 9498
     Metal5          776172        255841           32.96%            10 /  1 / 12922
     Total          2035756        741671           36.43%            21 / 24 / 43331
     [ERROR GRT-0116] Global routing finished with congestion.

  Nearly all of the overflow lay over lane 2, x below 1,600 um and y
  above 1,200 um, on the TFCI store's entry clock nets and the store's
  data. Placement had put 807 cells in the west column north of the spine
  (291 of the store, 18 of the symbol input and 498 buffers and others),
  where no blockage kept it free, while the column south of the spine,
  under a soft blockage since run 5, held almost nothing. The north part
  now has the same soft blockage (b7eb565), and the top's second pass
  routed globally without overflow.

Lane result
-----------

The lane's recorded sign-off of ``12_eco_timing`` gives SIGNOFF PASS with
29 checks (frozen, rebuilt, levels, faults and record not applicable).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - run 21 (RTL of ae12579)
     - run 22 (RTL of 2091044)
   * - scanned synthesis area
     - 560,927 um2
     - 568,581 um2
   * - placed cells
     - 37,123
     - 37,790
   * - cell area, utilization
     - 681,420 um2, 53.1%
     - 692,036 um2, 54.0%
   * - setup / hold, slow / fast corner
     - +0.167 / +0.032 ns
     - +0.253 / +0.063 ns
   * - clock insertion / skew, slow corner
     - 1.962 / 0.452 ns
     - 1.958 / 0.503 ns
   * - power at the MBIST load, IR drop
     - 50.38 mW, 0.041%
     - 50.68 mW, 0.045%
   * - power over the workload's full-load window
     - 45.12 mW
     - 45.39 mW
   * - hold buffers
     - 1.43% of cell area (597)
     - 1.31% (553)
   * - mutants caught, all / control
     - 86.7% / 100%
     - 86.7% / 100%
   * - coverage, lines / branches
     - 99.86% / 99.61%
     - 99.86% / 99.61%
   * - frame period over all splits (bench)
     - 675 (five uneven splits)
     - 677 (equal split and 13 uneven ones)

Before this run's scheduler change, two users alternating frames of the
split 2,393 + 7 x 1 on one lane took 722 cycles a frame, the worst of the
ten splits then driven at the ports. The bench now plays that split among
the 13 uneven ones.

The utilization sits at the top of the lane's 50 to 54% band. Of the
rise, the region state accounts for about 7,700 um2 of scanned area, the
128 input diodes for 700 um2 and the eight SRAM output buffers for a few
hundred.

Top result
----------

The top's second pass at b7eb565 (RTL of 2091044) placed no cell in the
west column north of the spine and routed globally without overflow
(26.7% of the resources used, against 36.4% in the first pass). Its setup
did not close ahead of detailed routing:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - worst setup, flow's estimate
     - worst endpoint
   * - placed (after repair)
     - -0.61 ns
     -
   * - clock tree (after repair)
     - -0.666 ns
     - ``u_symbol_input.next_user[0]``
   * - global route, first repair round
     - -0.211 ns
     - ``u_scheduler.overdue[0]``
   * - global route, after legalization and the second round
     - -1.234 ns (TNS -3.05 ns)
     - ``u_symbol_input.next_user[0]``

The register ``next_user``, which came in with the store lookup's register
stage, is loaded through the beat buffer's pop decision and its read
pointer, so it inherits the whole input path and adds the buffer's
multiplexer to it. The new time-out register ``overdue`` still reads its
24-bit subtraction and compare in one cycle. Run 21's top, on the RTL of
ae12579, was routed at +0.244 ns before its ECO. Both paths need a shorter
form in the RTL (``next_user`` from registered state alone, the time-out
compare split over the four cycles that a lane has between visits),
which is the next work; placement will show whether they close.

.. figure:: images/run22_drm_top_gr.png

   Run 22's top at global route: the west column north of the spine is
   free of cells, the TFCI store sits at the west end of the spine.

Not run
-------

* The top's sign-off, and with it the project's checks on both levels'
  final data (flat timing, clock across the hierarchy, scan shift through
  20 chains, MBIST from the TAP, the four-state run, chains and scan
  hand-off), the kit's antenna deck and the hand-off.
* A run from an empty folder at the final commit.
* ``make unit-table`` on the new RTL stops on its own check: the top has
  28,066 cells by unit against 25,986 in flat synthesis (8%, 5% allowed),
  so ``doc/unit_sizes.rst`` still describes the RTL of ae12579.
