Rugbyra-DRM integration notes
=============================

``drm_top`` goes onto the chip as one hard block. It holds the four hardened
lanes (``u_lane0`` to ``u_lane3``) in a 2x2 array, the top's logic in the
spine between the lane rows, and 18 SRAMs: four in each lane and the TFCS
and rate-matching parameter memories in the spine. The core runs on ``clk``
at 117.5 MHz, the register ring on ``ring_clk`` at 25 MHz and the TAP on
``tap_tck`` at 20 MHz. The ports and registers are specified in the
interface note (Rugbyra-DRM interface), and the function in the
specification (Rugbyra-DRM specification).

The measured figures below come from run 21, a ``make release`` from an
empty build folder at commit ede4c20, on the RTL of ae12579. Both levels
gave SIGNOFF PASS there in all four modes at both corners. The RTL has
changed since, at 2091044, for three faults at the ports. Run 22 signed
off the lane on the new RTL, but the top is not yet signed off on it, so
no hand-off of the current RTL exists and the figures below describe the
earlier one. The tables and sentences that carry figures name their run.

Outline and pins
----------------

The die is a 2:1 rectangle. The spine of top logic runs east to west
between the lane rows, a channel of 29.76 um separates the two lane
columns, and a column 60.48 um wide runs along the west edge from the south
edge up to the spine. That column carries the clock trunk and the nets of
the south-edge ports and holds no logic above the clock controller.

.. table:: Outline and placement in run 21's final DEF (lower left corner of each instance, um)

   =======================  ===========================================
   item                     value
   =======================  ===========================================
   die                      4,264.32 x 2,128.14 um (9.075 mm2)
   lane outline             2,087.04 x 922.32 um
   ``u_lane0``              (60.48, 0), R0
   ``u_lane1``              (2,177.28, 0), MY
   ``u_lane2``              (60.48, 1,205.82), MX
   ``u_lane3``              (2,177.28, 1,205.82), R180
   spine                    y = 922.32 to 1,205.82
   TFCS memory              (662.82, 1,072.04), R0
   parameter memory         (2,878.02, 1,072.04), R0
   =======================  ===========================================

Signals are routed on Metal2 to TopMetal1 inside the block. TopMetal2
carries only the supply straps, which run east to west over the whole die.

The data ports sit on the west and east edges level with the spine. The
clock, reset, ring, TAP and scan pins sit on the south edge under the west
column, beside the chip's clock generator. Pin shapes are 0.2 um wide and
reach 0.72 um into the die, with a free track between neighbours.

.. table:: Signal pins in run 21's final DEF (pin centres, um)

   ======================  ====  =====  =======================  ======================
   ports                   pins  edge   layer                    position
   ======================  ====  =====  =======================  ======================
   ``sym_`` and ``tfci_``  94    west   Metal3                   y = 929.04 to 1,197.00
   ``dec_``                81    east   Metal3                   y = 939.96 to 1,186.92
   ``clk``                 1     south  Metal2                   x = 5.76
   ``rst_n``               1     south  Metal2                   x = 7.68
   ``scan_en``             1     south  Metal2                   x = 6.72
   ``scan_in[19:0]``       20    south  Metal2 (19), Metal4 (1)  x = 1.92 to 22.08
   ``scan_out[19:0]``      20    south  Metal4                   x = 20.16 to 52.80
   ``scan_clk``            1     south  Metal2                   x = 50.88
   ``scan_mode``           1     south  Metal4                   x = 59.52
   ``ring_``               22    south  Metal2                   x = 23.04 to 59.52
   ``tap_``                5     south  Metal4                   x = 28.80 to 37.44
   ======================  ====  =====  =======================  ======================

Supply
------

The top's grid is fed from the north edge alone. TopMetal2 straps 10 um
wide run east to west across the die at a pitch of 100 um, 21 for each
rail, and join the lanes' TopMetal1 supply pins and the top's TopMetal1 and
Metal5 grid. The northmost VDD strap is centred at y = 2,065.0 um and the
northmost VSS strap at y = 2,050.0 um. The chip connects to each of these
two straps at five taps, at a tenth, three tenths, half, seven tenths and
nine tenths of the die width. Sign-off feeds the grid at these points as
ideal sources, so its IR-drop figure holds only for a supply that reaches
the block there. Note that the VSS strap lies south of the VDD strap, so
a feed on TopMetal2 from the north edge reaches the VSS taps only by
crossing VDD on another layer.

The heavier of the two loads is MBIST on all 18 macros. The tap currents
below are sign-off's static IR branch currents at that load, summed across
the edge of each tap's 10 x 10 um source.

.. table:: Supply taps and their currents at the MBIST load, run 21 (``make tap-currents``)

   ====  ==========  =================  =================
   tap   x (um)      VDD current (mA)   VSS current (mA)
   ====  ==========  =================  =================
   1     426.43      38.24              38.46
   2     1,279.30    39.03              39.74
   3     2,132.16    36.37              35.81
   4     2,985.02    39.38              40.58
   5     3,837.89    40.61              39.04
   all               193.63             193.64
   ====  ==========  =================  =================

The totals equal the power below at 1.2 V. The specification's IR limit
holds at 1.25 times this load, which is 242 mA for each rail, or about
48 mA a tap on average.

.. table:: Power and static IR drop, run 21

   ===========================================  ===================  ============
   figure                                       measured             limit
   ===========================================  ===================  ============
   power, MBIST load, typical corner (1.2 V)    232.4 mW
   of which the four lanes                      4 x 50.38 mW
   power, full-load workload window             218.7 mW
   IR drop of the top, VDD                      0.69% (8.24 mV)      1.1%
   IR drop of the top, VSS                      0.60% (7.24 mV)      1.1%
   IR drop in a lane                            0.041%               0.5%
   ===========================================  ===================  ============

The workload figure is summed by hand from the top's 38.3 mW and the
lanes' 4 x 45.1 mW, because sign-off counts a lane only from a passing lane
run. The top's and the lane's limits are their shares of the 2% (the
specification, section Power). The chip's drop up to the taps adds to
them.

Clock
-----

``clk`` enters at the southwest corner. The clock controller sits in that
corner at the root of the tree, and a trunk of six sg13g2_buf_16 buffers
climbs the west column and runs along the spine to the middle of the
channel. The spine's registers hang on tap buffers 350 um apart, fed from
the end of the trunk by one tree. The
four lane clock pins hang on a separate branch, delayed so that the lanes'
registers, with the lanes' insertion, arrive with the top's.

Insertion and skew were measured over all sinks of the flattened
hierarchy, on the mean of early and late arrival as sign-off takes skew.

.. table:: Core clock arrival across the hierarchy, run 21, flat timing, func, slow corner (ns)

   ==========================  ======  ========  ======
   sinks                       count   earliest  latest
   ==========================  ======  ========  ======
   top registers               5,237   4.329     4.831
   top SRAM clock pins         4       4.547     4.705
   registers of each lane      5,675   4.417     4.870
   SRAM clock pins of a lane   12      4.585     4.876
   ==========================  ======  ========  ======

Over all 27,989 sinks the insertion is 4.876 ns (the BIST clock of lane 3's
TTI buffer 1) and the skew 0.548 ns (the earliest is
``u_scheduler.now[7]``), against the specification's 5.1 ns and 0.7 ns.
Taken early against late, with the 5% derate on both sides, the arrivals
span 4.111 to 5.122 ns. This is shown and not judged.

Port budgets
~~~~~~~~~~~~

Each budget is an input or output delay referred to one register of the
top, the one whose clock arrival lies nearest the mean arrival of the top's
registers. The data of an input with a 3.8 ns budget may reach the pin
3.8 ns after the edge reaches that register. An output with a 4.3 ns budget
leaves the chip 4.3 ns from the pin to its capture edge at the same
arrival. A chip register clocked at the reference arrival therefore has the
whole budget for its clock-to-output delay and wire. The minimum delays are
0 ns against the same reference.

.. table:: Port budgets (maximum delay, on the clock named)

   =====================================================  =================  =================  =================
   ports                                                  func, mbist        capture            shift
   =====================================================  =================  =================  =================
   ``sym_`` inputs, ``sym_ready``                         3.8 ns, clk        3.8 ns, clk        16.0 ns, scan_clk
   ``tfci_`` inputs                                       3.4 ns, clk        3.4 ns, clk        16.0 ns, scan_clk
   ``dec_`` outputs, ``dec_ready``                        4.3 ns, clk        4.3 ns, clk        16.0 ns, scan_clk
   ``ring_in_``, ``ring_out_``                            16.0 ns, ring_clk  16.0 ns, scan_clk  16.0 ns, scan_clk
   ``tap_tms``, ``tap_tdi``, ``tap_tdo``                  20.0 ns, tap_tck   20.0 ns, tap_tck   20.0 ns, tap_tck
   ``scan_in``, ``scan_en``, ``scan_mode``, ``scan_out``  3.404 ns, clk      3.404 ns, clk      16.0 ns, scan_clk
   =====================================================  =================  =================  =================

Ring, TAP and scan ports take 40% of their clock's period. The resets have
no clock reference and no hold check. The path from ``rst_n`` is held
within 8.51 ns, from ``ring_rst_n`` within 40 ns and from ``tap_trst_n``
within 50 ns. Inputs were timed with an sg13g2_buf_4 driver and outputs with
a 20 fF load.

.. table:: Reference arrival for the budgets in the hand-off SDC, run 21 (mean of early and late, ns)

   ==========  =====================  =====  =======  =====  ===========================================
   clock       modes                  slow   typical  fast   reference register
   ==========  =====================  =====  =======  =====  ===========================================
   clk         func, capture, mbist   4.550  2.911    1.978  ``u_tfci_store.g_entry[9].entry_cfn[7]``
   ring_clk    func, mbist            3.590  2.279    1.543  ``u_ring_station.busy_data[11]``
   scan_clk    capture                3.818  2.405    1.631  ``u_ring_station.busy_data[11]``
   scan_clk    shift                  4.431  2.824    1.927  ``u_symbol_input.current_length[7]``
   tap_tck     all                    2.746  1.780    1.229  ``u_tap.state[7]``
   ==========  =====================  =====  =======  =====  ===========================================

The hand-off SDC takes one reference register for all three corners,
picked over the three corners together. Sign-off picks the reference again
at each corner, so its register can differ. In run 21 its slow-corner
reference for the top's func setup was ``u_scheduler.g_queue[2].tail[1]``,
with a late arrival of 4.780 ns. In run 19 the 341 registers at
the ``clk`` ports lay within 0.285 ns of the reference arrival at the slow
corner. This was not measured again in run 21.

Resets
------

Each clock domain has a reset. Each is asserted asynchronously and
released through a two-flop synchronizer in its domain, apart from the
TAP's, which IEEE 1149.1 releases directly. No order between them is
required, and each can be asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - reset
     - domain
     - while it is asserted alone
   * - ``rst_n``
     - core and the four lanes (``clk``), each lane with a local
       synchronizer
     - ``sym_ready`` and ``dec_valid`` are 0 and ``tfci_`` is ignored while
       ``rst_n`` is low. ``tfci_`` is also ignored in the first two cycles
       after the release. The reset clears ``CONTROL``, so ``sym_ready``
       stays 0 until bit 0 of ``CONTROL`` is set again. A ring request for
       a register or table is answered with status 3 and not executed. A
       write that was crossing into the core when the reset began is also
       answered 3 but may have been done, so the host reads it back. A
       running MBIST is abandoned, and the MBIST status is cleared even
       after done, so MBIST_STAT is read before the reset. Any table row
       may have changed (below). The ring station goes on forwarding
       packets.
   * - ``ring_rst_n``
     - ring station (``ring_clk``)
     - Packets that arrive are lost and ``ring_out_valid`` is 0. A request
       that has already crossed into the core completes there, and its
       response is not sent. The core and the TAP carry on.
   * - ``tap_trst_n``
     - TAP (``tap_tck``)
     - The TAP is in Test-Logic-Reset with IDCODE selected. A running MBIST
       goes on, and its result can be read after the release.

The chip must keep these rules:

* ``ring_in_valid`` is low while ``ring_rst_n`` is low and in the
  ``ring_clk`` cycle in which it rises. The station's two input stages take
  ``ring_rst_n`` without a synchronizer, so that a packet whose first byte
  arrives in the first cycle after the release is held. They leave reset
  unsynchronized, which is safe only with their input at its reset value.
  Sign-off accepts this crossing on that written reason and does not prove
  it.
* ``tap_trst_n`` is released while ``tap_tck`` is held still.
* ``clk`` runs when ``rst_n`` is released, because the release passes
  through synchronizers on ``clk``. We drive ``rst_n`` from a register on
  ``clk``, so that the core and the lanes leave reset on the same edge.

In scan mode ``rst_n`` and ``ring_rst_n`` bypass their synchronizers and
are held high through the patterns. At power-up we assert all three resets
with ``clk`` and ``ring_clk`` running, release them, run MBIST if wanted and
then pulse ``rst_n`` again, since MBIST destroys the tables.

After every ``rst_n`` the tables, ``LANE_MAP`` and ``TFCI_TIMEOUT`` are
written again over the ring before bit 0 of ``CONTROL`` is set. The table
memories are not reset, and their contents are not guaranteed over
``rst_n``. The reset clears the core's reset synchronizer as it falls, and
with it the ring's table request (``tab_req``) and the scheduler's request
and address flops, which drive the macros' enable, write enable and
address through logic. An ``rst_n`` asserted during a table access, which
under traffic comes with every frame, can therefore change these controls
inside the macro's setup and hold window and leave any row changed.

Test
----

The block has full scan with 20 chains and launch-on-capture at speed. A
clock controller in the southwest corner gives the two capture pulses from
``clk``, so the tester needs no at-speed clock.

.. table:: Test control signals

   ===================================================  =================  =======  ==============================
   port                                                 functional, MBIST  shift    capture
   ===================================================  =================  =======  ==============================
   ``scan_mode``                                        0                  1        1
   ``scan_en``                                          0                  1        0, static
   ``scan_clk``                                         not used           25 MHz   one pulse after the clk pulses
   ``clk``                                              117.5 MHz          running  running, two pulses pass
   ``rst_n``, ``ring_rst_n``                            in use             1        1
   ``tap_trst_n``                                       in use             0        0
   ``tap_tck``, ``tap_tms``, ``tap_tdi``, ``ring_clk``  in use             0        0
   ===================================================  =================  =======  ==============================

In shift the controller passes ``scan_clk`` to all core and lane scan
flops. The ring station runs on ``scan_clk`` through a clock mux in shift
and capture. ``clk`` must keep running through all procedures,
because the controller follows ``scan_en`` on ``clk``. The procedure in the
hand-off is:

* Setup. ``clk`` runs five cycles with ``scan_mode`` at 0 and the resets
  low. ``rst_n`` and ``ring_rst_n`` then rise, ``scan_mode`` rises five
  cycles later, and five more cycles pass. ``tap_trst_n`` stays low.
* Load and unload. ``scan_en`` is high and ``scan_clk`` pulses once a
  cycle at 40 ns. A load takes 1,409 cycles, the length of the longest
  chain.
* Capture. ``scan_en`` falls while ``scan_clk`` is low and stays low. The
  controller takes the fall through a two-flop synchronizer on ``clk``,
  passes two ``clk`` pulses (launch and capture) to the core and lane scan
  cells and closes its gate again. At least six ``clk`` cycles after the fall
  (the procedure waits eight), one ``scan_clk`` pulse captures the ring
  station. Functional inputs hold their values and functional outputs are
  not measured.

``scan_mode`` changes only while ``scan_en`` is low, and ``scan_en`` rises
at least three ``clk`` cycles after ``scan_mode``. ``scan_clk`` is low whenever
``scan_en`` changes. ``scan_en`` is static through capture, so it needs no
at-speed timing at the chip.

Chains
~~~~~~

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, in placement order. A
lockup latch (sg13g2_dllrq_1) sits wherever a chain passes from one clock
domain or clock-gate branch to another. It adds no shift cycle, and the
chain file lists it after the cell that it follows.

.. table:: Scan chains of run 21's final netlists

   ========  =============================  ==========  ==============
   chain     owner                          scan cells  lockup latches
   ========  =============================  ==========  ==============
   0         top, ``clk`` and ring station  1,371       20
   1         top                            1,372       0
   2         top                            1,372       14
   3         top                            1,372       54
   4k + 4    lane k                         1,408       40
   4k + 5    lane k                         1,408       2
   4k + 6    lane k                         1,408       0
   4k + 7    lane k                         1,409       0
   ========  =============================  ==========  ==============

Run 21 has 28,019 scan cells (27,682 on ``clk`` and 337 in the ring
station) and 256 lockup latches. The chains are within 2.7% of the longest,
and the scan shift simulation on the final netlists passed through all 20
chains.

Coverage left to the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

The X sources in capture are the outputs of all 18 SRAMs (``A_DOUT``, and
``B_DOUT`` of the eight frame buffers) and 70 unscanned flops, 61 in the TAP
and 9 in the clock controller. This leaves gaps that the chip's tests
must close or accept:

* The flops that take the SRAM outputs capture X, so the read paths of the
  memories are not tested. The nets into the macros' functional pins end at
  the macros and are not observed. MBIST reaches the arrays through their
  BIST ports, so the functional ports of the 18 macros are tested by
  neither scan nor MBIST. The logic around the memories is therefore only
  partly tested at speed.
* The TAP is held in reset through scan and is tested only by its use
  (IDCODE and MBIST). The clock controller is not scanned.
* Paths between the functional pins and their first or last registers are
  not tested, because inputs are held and outputs are not measured in
  capture.
* The ring station gets a single capture pulse, so its logic is tested for
  static faults only.

Pattern generation has not been run on the netlists, so there is no fault
coverage figure.

MBIST
-----

March C- runs on all 18 macros at once through their BIST ports. It is
started and read back through the TAP. ``clk`` must run, ``rst_n`` must be
high and ``scan_mode`` and ``scan_en`` low. While it runs, ``sym_ready`` is
low, ``tfci_`` is ignored, and table accesses from the ring are answered
busy.

The instruction register is 4 bits and captures 0b0101. Data registers
shift least significant bit first. ``tap_tdo`` changes on the falling edge
of ``tap_tck`` and is driven low outside Shift-IR and Shift-DR. It has no
high-impedance state, so a chip that chains several TAPs must multiplex it.

.. table:: TAP instructions

   ===========  ======  ==========================================================
   instruction  code    data register
   ===========  ======  ==========================================================
   IDCODE       0b0001  32 bits, captures 0x0D4A0001, selected after Test-Logic-Reset
   MBIST_START  0b1000  1 bit, Update-DR with 1 starts MBIST
   MBIST_STAT   0b1001  32 bits, captures the status below
   BYPASS       0b1111  1 bit, also for every other code
   ===========  ======  ==========================================================

.. table:: MBIST_STAT

   =====  ===========================================================
   bits   field
   =====  ===========================================================
   17:0   fail, one bit for each macro
   18     done
   31:19  ``clk`` cycles from the start to done, saturating at 8,191
   =====  ===========================================================

The whole register captures 0 until done has crossed into ``tap_tck``, and
again after a new start until the core has cleared the previous done. A
read therefore returns either 0 or a complete result of the latest run.

.. table:: Fail bits

   ======  =============================  ===============================================
   bit     macro                          instance
   ======  =============================  ===============================================
   0       TFCS memory, 256x64            ``u_tables.u_tfcs.u_macro``
   1       parameter memory, 256x32       ``u_tables.u_rmp.u_macro``
   4k + 2  lane k, frame buffer 0         ``u_lanek/u_frame_store.u_buffer0.u_macro``
   4k + 3  lane k, frame buffer 1         ``u_lanek/u_frame_store.u_buffer1.u_macro``
   4k + 4  lane k, TTI buffer 0           ``u_lanek/u_tti_store.g_macro[0].u_sram.u_macro``
   4k + 5  lane k, TTI buffer 1           ``u_lanek/u_tti_store.g_macro[1].u_sram.u_macro``
   ======  =============================  ===============================================

The sequence is:

#. Reset the TAP with ``tap_trst_n`` or five ``tap_tck`` cycles with
   ``tap_tms`` high. IDCODE then reads 0x0D4A0001.
#. Load MBIST_START and shift a 1 through Shift-DR. The start leaves at
   Update-DR and is synchronized into ``clk``.
#. Load MBIST_STAT and capture it repeatedly until bit 18 is set.
#. Check bits 17:0 and the cycle count, then pulse ``rst_n`` and write the
   tables again.

.. table:: MBIST results, run 21

   ====================================================  ================  ===========  ======
   case                                                  where             MBIST_STAT   cycles
   ====================================================  ================  ===========  ======
   all macros pass                                       bench, RTL                     5,131
   all macros pass                                       final netlists    0xA05C0000   5,131
   stuck read bit on port A of lane 0's frame buffer 0   final netlists    0xA05C0004   5,131
   stuck read bit on port B of the same macro            final netlists    0xA05C0004   5,131
   ====================================================  ================  ===========  ======

The specification allows 8,000 cycles. A failing macro sets its bit and the
run still ends with done. In the netlist runs, reading every 20 ``tap_tck``
cycles, done was seen at the TAP 5,417 ``clk`` cycles after the start.

Layout checks
-------------

The top's GDS is streamed from its routed DEF together with the GDS of the
standard cells, the four SRAM types and the lane, so it holds the whole
design. Sign-off judged it one level at a time:

* The lane's sign-off ran the kit's KLayout DRC deck (main and extra rules,
  862 rules) and LVS by Magic extraction on the lane's GDS.
* The top's sign-off ran the same checks on the top's GDS and took each
  lane as a black box, on the strength of the lane's passing run on the
  same GDS file (its SHA-256 is the same in both runs' inputs). The lanes'
  interiors are left out of the top's DRC, while the top's shapes over and
  beside them are checked. LVS compares each lane and each top SRAM at its
  pins.
* The kit's SRAMs are black boxes at both levels.

.. table:: Layout checks, run 21

   ===============================  ==================================  ==========================================
   check                            lane                                top
   ===============================  ==================================  ==========================================
   GDS against the routed database  0 shapes missing, 0 cells differ    0 shapes missing, 0 cells differ
   DRC, 862 rules (recorded runs)   0 violations                        0 violations
   LVS, instances / nets / ports    93,658 / 37,446 / 240               85,575 / 36,413 / 249
   LVS opens, shorts                0, 0                                0, 0, and 0 faults at lane and SRAM edges
   antenna                          0 nets                              0 nets, lane gates included
   density                          not checked                         not checked
   ===============================  ==================================  ==========================================

The lane's abstract carries the gate and diffusion areas of every lane
pin, taken from the routed lane, so the top's antenna repair and sign-off's
antenna check see the lane gates that top nets reach. The top's global
route also places a diode beside each lane input and beside each top gate
that a lane output drives. Since run 22 each lane also has a diode of its
own beside each input pin, placed after its last hold repair. ``make signoff`` runs the kit's antenna deck on
the top's GDS, lanes included, as shipped and in a strict reading in which
a diffusion protects a gate only once the layers built so far join it. The
top's ECO rounds repair against 95% of each cumulative limit.

On run 21's GDS the deck as shipped finds no marker. The strict reading
flags one lane gate, the input of the hold buffer ``hold15014`` that lane 1
has at its pin ``in_data[41]``, with a cumulative ratio of 212.31 against
200 from Metal4 up (two gate shapes, eight markers). The chip team should
take this gate as unprotected under that reading. check_antennas passes
the net, because it has diodes: the pin is on bit 41 of the symbol bus that
the top shares among the four lanes, with a diode beside each lane input.
The strict reading counts a diode only once the layers built so far join
it to the gate, and at Metal4 lane 1's gate is not yet joined to one.

Drawn shapes reach up to 0.63 um beyond the outline: the Metal1 rails and
the contacts of the fill cells in the rows at the die edge. The chip keeps
a halo of at least 1 um around the block.

Hand-off views
--------------

``make handoff`` on a clean checkout builds both levels, signs them off and
writes the views into ``build/handoff``. It runs the whole flow and takes
hours (run 21 reached the top's sign-off in 2 h 28 min).

.. code-block:: text

   drm_top/drm_top.gds                   top GDS, lanes and macros merged
   drm_top/drm_top.lef                   abstract of the top
   drm_top/drm_top_<mode>_<corner>.lib   Liberty, mode func or shift
   drm_top/drm_top.v                     final netlist of the sign-off run
   drm_top/drm_top_<corner>.spef         parasitics of the sign-off run
   drm_top/sdc/drm_top_<mode>.sdc        func, shift, capture, mbist
   drm_lane/                             the same names for drm_lane
   scan/chains.txt                       chains, cells and lockup latches
   scan/drm_top_test.stil                test procedure
   scan/x_sources.txt                    X sources for pattern generation
   doc/                                  these notes and the interface note
   MANIFEST                              size, SHA-256, commit and run of each file
   readback/                             logs of the read-backs

Corners are slow (slow_1p08V_125C), typical (typ_1p20V_25C) and fast
(fast_1p32V_m40C). The top's Liberty comes in two modes because shift runs
the core on ``scan_clk``. Each SDC reads without the project's scripts.
The top's LEF offers the five taps of each rail, 20 um wide on
the northmost strap, as its supply pins, and the lane's LEF carries antenna
data.

Not run
-------

These checks were not run on run 21, or not at the chip's conditions:

* DRC of the merged GDS as one flat layout. The chip's DRC will be the first
  to see the lanes' shapes and the top's together.
* The density rules. The block carries no metal fill.
* The kit's extra DRC rules in the release runs. On a release run of over
  10,000 cells sign-off runs 590 of the deck's rules, and the recorded runs
  of both levels ran all 862 with no marker.
* The clock across the hierarchy at the typical and fast corners. Only the
  top's arrivals are given there.
* Pattern generation and fault coverage.
* Sign-off's power and IR at the workload load with the lanes counted.
* IR drop with the chip's supply network.

At the fast corner the SRAM timing comes from the kit's models at 1.32 V and
-55 C, the nearest that the kit offers.
