Run 16: both levels on the uneven_segments fix
==============================================

Commit ae12579 changes the RTL for the first time since the freeze, to fix
the bench case ``uneven_segments``. The TTI reader's job queue has eight
entries of 26 bits, which hold only what the lane cannot look up again, and
an entry is freed when its job is taken. The top's scheduler reads a lane's
next segment while it sends the current one. This run is ``make -k -j3
THREADS=12 SIGNOFF_JOBS=6 signoff`` from an empty build folder at that
commit. It shared the machine with run 15's last checks and second top
sign-off, so its times are not comparable with run 15's.

Lane
----

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - synthesis
     - 35,805 cells, 5,633 flops
   * - route and ECO
     - 0 violations after the route and after the ECO's route; the ECO started from
       -0.05 ns of extracted setup (run 15: +0.41 ns)
   * - sign-off
     - every check passed but ``record``, since the fix moves the recorded figures
       (cell area 681,420 against 673,171 um2, six new bench figures); run again with
       ``--record``: SIGNOFF PASS, 28 checks

.. list-table::
   :header-rows: 1

   * - figure
     - run 15 (RTL 54de168)
     - run 16 (RTL ae12579)
   * - setup / hold
     - +0.234 / +0.056 ns
     - +0.167 / +0.032 ns
   * - cell area
     - 673,171 um2
     - 681,420 um2
   * - clock insertion / skew
     - 1.869 / 0.433 ns
     - 1.962 / 0.452 ns
   * - power, MBIST load
     - 51.70 mW
     - 50.38 mW
   * - IR drop
     - 0.035%
     - 0.041%
   * - utilization (``check_floorplan.py --final``)
     - 52.5%
     - 53.1%
   * - hold buffers
     - 1.33%
     - 1.43%
   * - scan chains
     - 1,398 to 1,399
     - 1,408 to 1,409
   * - frame period, uneven splits
     - 957 cycles at worst (a listed miss)
     - 631 to 675 cycles

Top
---

The top's global route had no overflow, setup +0.40 ns and hold +0.06 ns
(estimates). Its route ran 39,678, 14,874, 14,126, 754, 115, 25, 19, 19 and
0 violations. The first ECO round then stopped in its incremental global
route:

.. code-block:: text

   11_eco: 377 cells new, resized or moved, 1118 nets routed again
   [ERROR GRT-0116] Global routing finished with congestion.

   violation type: Horizontal congestion
       srcs: net:pin_out_data\[78\]
       comment: capacity:0 usage:1 overflow:1
       bbox = (2836.8000, 993.6000) - (2844.0000, 1000.8000)

One lane output net, moved by the round, had to cross one tile at the edge
of a lane's pin field that the global router counts as full. Commit ae0df95
let the round's global route finish with such an overflow, and the round was
started again from the route. Its detailed route then went from 12,963 to 0
violations in nine passes, but the antenna repair that follows found 46
nets, and the next detailed route refused to start:

.. code-block:: text

   [INFO GRT-0012] Found 46 antenna violations.
   [ERROR DRT-0352] Input route guides are congested.

The allowance was taken back (commit f16d8dc), since it moves the stop to
the antenna round rather than removing it. The top of this RTL has no ECO
database, no GDS and no sign-off. What is open is the tile itself. In the
routed database the net joins the lane pin ``u_lane1/out_data[14]``, at
(3125.3, 937.4) um, to a buffer (``place14655``) 1.4 um away, and no macro,
obstruction or placement blockage covers the congested tile, which lies
290 um west and 56 um north of them. The round must therefore have moved or
added a cell on the net far from the pin; which one was not read, since the
round's database was not written.
