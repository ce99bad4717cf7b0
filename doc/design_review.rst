Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second reading of the plan added rows
R13 to R18, and the widened west column (R24) was reviewed again in rows
R25 to R27. Rows R29 to R33 are faults found later by driving the ports of
the signed-off design against the specification. Each row gives the failing
case, its severity, the fix now in the specification, and the test or run
that covers it. A test named here
that does not exist yet, or does not pass yet, is listed in the README's
open items.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - row
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - One segment with N = 1,000 and dN = -200 arrives as 800 symbols in
       200 cycles, but placing 1,000 positions at four a cycle takes 250, so
       symbols pile up in a queue the plan did not have.
     - high
     - The dematcher takes up to four symbols and places up to four
       positions a cycle, whichever binds first, and paces the deinterleaver
       by a take count. The 8-cycle bound counts from the take.
     - bench run ``puncture`` against the model, with the RTL assertion on
       the 8-cycle bound
   * - R2
     - A punctured turbo channel beside AMR and DCCH channels: one
       accumulator over the whole segment erases systematic bits.
     - high
     - Position types by the 1st interleaver's column, two parity
       accumulators, both starts computed by the scheduler.
     - bench run ``turbo`` against the model
   * - R3
     - Back-to-back frames of one user with ``dec_ready`` low for 1,000
       cycles: the next TTI's first frame overwrites the closed TTI while it
       is still being read.
     - high
     - Region reservation in the scheduler (see R15).
     - bench run ``stalls``
   * - R4
     - One run cannot both measure the 680-cycle frame period (one lane) and
       load all four lanes for power.
     - medium
     - The workload has a throughput phase on one lane and a full-load phase
       on four lanes, bounded by FIGURE lines.
     - bench run ``workload``; the power window in the sign-off
       configuration
   * - R5
     - A compressed frame with U = 960 has 32 rows, so a column's five
       symbols straddle two frame-buffer words; U = 320 adds padding.
     - medium
     - The deinterleaver addresses by symbol index from a start per column
       and reads two words a column on the two ports.
     - bench run ``compressed``
   * - R6
     - Shifting through a lane chain brings a 0 to the reset synchronizer's
       last stage and clears the lane mid-shift.
     - high
     - Every synchronized reset is bypassed by its port in scan mode; the
       stitcher never ends a chain on a synchronizer's first stage.
     - scan shift simulation of all 20 chains; the crossings check in every
       mode
   * - R7
     - A TFCI out of range reads another user's rows; a lost TFCI holds a
       frame buffer and then ``sym_ready`` for good.
     - high
     - Range and size checks, drop on a later CFN's TFCI and on a
       programmable time-out, error bits.
     - bench run ``tfci_errors``
   * - R8
     - The mode table left the clock controller's flops untimed in shift and
       the ring domain unclocked in capture.
     - medium
     - ``clk`` defined in every mode, ``scan_clk`` in shift and capture.
     - ``signoff run --early`` on both levels in CI
   * - R9
     - With the spine set by the 2:1 outline, the top's cells fill only 45%
       of its area.
     - medium
     - The spine height follows from the top's area, and the lane's aspect
       ratio makes the die 2:1.
     - the floorplan check on the placed databases
   * - R10
     - An outline sized at 52% from the synthesized area ends near 60%
       after scan, clock tree and repair.
     - medium
     - Each level is sized from its scanned synthesis area times 1.2.
     - the floorplan check at the first full pass
   * - R11
     - March C- on each port of a frame buffer takes 10,240 cycles, over the
       8,000-cycle limit.
     - high
     - One March C- per frame buffer with reads on both ports in the same
       cycle and writes on ports A, A, B, B, A.
     - bench run ``mbist``; MBIST on the final netlist with a fault on each
       port of one frame buffer
   * - R12
     - Current from the five north taps reaches the spine and the south
       lanes only through 30 um strips, 3.8% drop at 1.25 times the MBIST
       load.
     - medium
     - The top's own TopMetal1 straps run over the lanes on tracks the lane
       grid leaves free. Run 7 read 6.56% because the straps were never
       drawn: the lane's abstract covered its whole area with a TopMetal1
       obstruction, and pdngen stops the core grid at every lane. From run 8
       the abstract keeps only the lane's straps (its supply pins) on
       TopMetal1, the lane grid carries the top's pairs over each lane, and
       each pair column is joined into one strap from the south edge to the
       north edge. An OpenROAD estimate on run 8's placed top, with run 7's
       MBIST load spread evenly, read 0.75% on VDD and 0.88% on VSS.
     - the top's IR check fed at the five taps (fails in run 7, not yet
       run on run 8)
   * - R13
     - A 150-symbol frame ends in a beat of six symbols. Without a count the
       block counts 152 and drops every low-rate frame.
     - high
     - ``sym_count`` gives the valid symbols of every beat, used for packing,
       the frame length and the size check.
     - bench run ``short_frames``
   * - R14
     - The TFCI of the first frame of a 40 ms TTI is lost. The dropped frame
       finds no open TTI to mark, and the TTI leaves with that column's old
       data as a good block. A dropped last frame never closes its TTI.
     - high
     - The scheduler keeps per region an open bit, a bad bit and the next
       frame index. A drop marks the region that the CFN selects, opened or
       not, and a dropped closing frame still closes it. ``dec_bad`` flags
       the block.
     - bench run ``drop_tti``
   * - R15
     - The unread flag is set by the lane after the closing frame's last
       write, some cycles after the scheduler has already released the next
       frame into the same region.
     - high
     - The scheduler reserves the region when it releases the closing
       frame, and the reservation clears when the block's last beat leaves
       on ``dec_``.
     - bench run ``stalls``
   * - R16
     - Fivefold repetition fills a 64-bit word in ten cycles, so no write
       can meet the 8-cycle bound.
     - high
     - The writer writes a partly filled word under its byte mask when its
       oldest value is three cycles old. A position sums at most eight
       symbols (dN <= 7 N), and a larger dN is dropped as a configuration
       error.
     - bench run ``puncture`` at dN = 7 N with the RTL assertion
   * - R17
     - A compressed frame carries the same TFCI as a normal frame but 960
       symbols, so a size check against one dN set drops every compressed
       frame.
     - high
     - Up to four formats a TFC, each with its own dN set. The scheduler
       takes the first format whose sizes add up to the frame length.
     - bench run ``compressed``
   * - R18
     - Ring-domain flops are scanned but never clocked in capture, so a
       fault in logic ending at a ring flop is never observed.
     - medium
     - One ``scan_clk`` pulse with ``scan_en`` low after the two core
       pulses captures the ring domain. Ring paths are timed on
       ``scan_clk`` in capture.
     - the test procedure of the hand-off; capture-mode timing
   * - R19
     - The first synthesis gave the top 8,210 flops and a lane 4,923, so the
       top's four chains would be 2,035 long against 1,231 in each lane
       chain, 65% apart where 10% is allowed.
     - medium
     - The region state moves into the lanes: the top keeps a reserved and
       a written bit per region, each lane its regions' bad, open, next
       index and last N, with dropped frames reaching it as marks. The
       merger's four queues of four beats become one queue of eight. Top
       5,448 flops, lane 5,556.
     - the floorplan and scan check on the placed databases (chain
       lengths); every bench run
   * - R20
     - One lane's block leaves at about 4.5 values a cycle, because four
       credits do not cover the seven-cycle credit loop, so the decoder port
       cannot carry the input rate of eight symbols a cycle for long.
     - medium
     - Credits are sent per block from the shared queue of eight, exactly
       the block's beat count, and the merger moves to the next lane with
       the last credit.
     - bench run ``workload`` (full-load window); run ``stalls``
   * - R21
     - The merger reads a lane's ``out_pending`` and ``out_length`` again
       three cycles after that lane's last beat. A lane that showed its next
       block later would have the merger credit a block twice.
     - medium
     - The lane changes both pins one cycle after the block's last beat,
       and the specification fixes the three-cycle limit.
     - the reader's assertion on a block's last credit; every bench run
   * - R22
     - A ring write that is crossing into the core domain when a core
       reset begins is answered with status 3, which the interface note
       described as nothing done, but the write may already have reached
       the register or table (24 of 45 such writes in a sweep of reset
       delays).
     - low
     - The interface note now says that a write answered 3 may have been
       done and that the host reads the location back after the reset.
     - bench run ``ring`` (core-reset sweep over 64 delays for a write and
       64 for a read)
   * - R23
     - A repeated position of eight symbols that begins on the last four
       symbols of one physical channel's block waits about 20 cycles for
       the next channel's block, so the dematcher's take-to-write bound of
       8 cycles breaks (the data are still correct).
     - high
     - The dematcher begins a position that it cannot finish in the cycle
       only when the deinterleaver's output queue already holds all the
       symbols that the position still needs, or all that the segment has
       left. The queue grows from 12 to 18 symbols and shows its fill to
       the dematcher, so that it always fills far enough for a waiting
       position.
     - case ``repetition_gap`` in bench run ``short_frames``, with the RTL
       assertion on the 8-cycle bound
   * - R24
     - The west column of about 30 um carries the clock trunk and the nets
       of the south-edge ports (some 100, 40 of them scan ports) up to the
       spine on about 130 vertical tracks. With top logic placed in it, 186
       nets had to leave it, and global routing overflowed into lane 0
       beside it; with the column kept free of logic, 573 overflows remained
       after one pass and the route did not converge.
     - high
     - The column is 60.48 um (126 sites) and a soft placement blockage
       above the clock controller's corner, so the trunk buffers, which are
       placed by script, and the port nets have it to themselves. A trial
       with this column left 5 overflows after global routing, all in the
       spine, and run 6 routed it with none. The outline was derived again
       from it, and the change was reviewed again (rows R25 to R27).
     - run 6 (global route of the top)
   * - R25
     - At the plan's growth of 1.2 the widened outline gives the top
       1,232,726 um2 of free area for 632,129 um2 of cells, 51.3%, which is
       outside 54% within 2 points.
     - high
     - The derivation keeps the lane at 52% exactly and gives the top what
       the 2:1 outline leaves, in steps of one lane row (31,556 um2 of top
       area). The top grew by 1.24 to its clock tree in run 5, not by 1.2,
       which puts it near 53% before routing repair, so the outline stands
       and the final figure decides. Run 6's top measured 53.2% after its
       clock tree. Should the final top fall below 52%,
       the lanes take two more rows and the spine four fewer (lane 242
       rows, spine 268.38 um), which gives the top 54.1% at a growth of 1.2
       on the same die.
     - ``check_floorplan.py --final`` on run 6
   * - R26
     - The specification said that the 2:1 outline fixes the spine and that
       the lane height is chosen for the free area closest to the target,
       but a die 4,264.32 um wide gives a 2:1 spine of 287.52 um and not
       283.50 um, and it stated no ratio tolerance or side margins.
     - medium
     - The specification now states the rule as the script applies it. For
       each lane height in whole rows, the lane's width follows from its
       core area, the spine takes whole rows that bring the die within
       0.005 of 2:1, and the shape whose top free area comes closest to the
       target is taken. The lane margins are 7.56 um north and south and
       5.28 um east and west.
     - ``scripts/derive_floorplan.py`` against the settings of both levels
   * - R27
     - The channel (54,896 um2) holds no cells, and the column south of the
       spine holds only the trunk and the controller, but both count in the
       top's free area. The spine and the column's north part then carry
       the logic at about 56% where the top as a whole reads 51%.
     - medium
     - The utilization definition of the plan stands, and the specification
       now says which regions take logic (the spine and the column beside
       lane 2). Global routing of the spine is the test that the density
       there is routable. Run 6 routed it with no overflow once Metal3 and
       Metal5 gave up less of their tracks at the west end of the parameter
       memory.
     - run 6 (global route of the top)
   * - R28
     - Found by a bench case after RTL freeze, not by a reading of the plan.
       A 2,400-symbol frame of eight unpunctured segments split unevenly
       (seven of 1 symbol and one of 2,393, all channels at 10 ms) clears
       in 957 cycles, against 2,400/4 + 80 = 680. Equal segments give 648.
       A trace of lane 0 shows the first limiter. The rate dematcher starts
       a closing segment only while the TTI reader has a free job entry,
       and the reader's four entries are held by the previous frame's
       2,393-value job, which keeps its entry until all 300 beats have
       left, and by three short jobs behind it. The dematcher's gate stays
       shut for 305 of the frame's 956 cycles, the deinterleaver stalls
       behind it and ``sym_ready`` falls. With the queue unbounded the
       frame still takes 743 cycles, because the top's frame scheduler
       spends 17 cycles on each segment (table read 4, row 2, region 1,
       column 1, rate-matching calculation 5, three send beats) while the
       lane waits for descriptors.
     - high
     - Applied after RTL freeze, in both limiters. The reader's job entries
       keep only base, F code, user, channel and region (26 bits), are
       freed when the reader takes the job, and number eight, enough for
       seven short jobs behind a long block that is still being sent plus
       the next long segment's job. N and the bad bit are read from the
       region table when the job is taken, which the top's reservation of
       the region makes safe, and the beat counts of taken jobs are kept
       until their last beat. The scheduler reads the channel word and TFCS
       row of a frame's next segment while the current one is prepared and
       sent, starts its calculation as the A beat leaves, and keeps a
       segment that waits for credits, so later segments take 6 to 7.5
       cycles instead of 17. The five splits take 675, 660, 645, 631 and
       663 cycles. The lane synthesizes to 560,927 um2 scanned (555,373
       frozen, 52.5% projected on the frozen outline) and the top to
       535,515 um2 (526,774 frozen). Both levels need a new physical pass.
     - bench case ``uneven_segments`` in the bench run ``workload``, with
       the assertions on the 8-cycle bound and on the job queue active
   * - R29
     - User 11 on lane 0 with one channel at F = 2 sends CFN 8, 9, 10, 13,
       14 and 15, and CFN 11 and 12 never arrive. The region's next index
       after CFN 10 is 1, so CFN 13 (index 1 of the next TTI) continues the
       TTI of CFN 10, and that block leaves good with column 0 from CFN 10.
       The same hole shows at F = 4 and with alternate regions.
     - high
     - Each region keeps the CFN that its open TTI expects next in an 8-bit
       state that also codes closed and bad. A segment continues the TTI
       only when the region is open and its CFN is exactly the expected
       one, so a segment or mark of another TTI never continues it. The
       lane derives the index, the close flag and the region base from the
       frame's CFN, which its descriptor queue keeps from the header. The
       lane's scanned area goes from 560,927 to 568,581 um2.
     - bench case ``lost_frames`` in the bench run ``tti``
   * - R30
     - Four users, one on each lane, each send frame A and then frame B
       with its TFCI, while ``dec_ready`` is low, so B waits for its region.
       The TFCI of the next CFN arrives 20 to 80 cycles after B's last
       beat, before the shared engine has read B's TFCI from the store, so
       B is dropped as late and the store reports a replacement. A frame
       whose time-out has run out while it waits for a region is processed
       with a TFCI that comes later, because each retry resolves the TFCI
       again and tests a match ahead of the time-out.
     - high
     - Each queue entry resolves its TFCI on its own, when the frame enters
       the queue and whenever a TFCI of its user reaches the store's port,
       and keeps the outcome (bound, late or timed out) until the engine
       takes the frame. A TFCI that binds a waiting frame is not stored. A
       time-out is checked for each lane every fourth cycle and is final.
       The bound value reuses the entry's time stamp. The time-out compare
       and the store lookup of a frame that enters its queue each end in a
       register, since placement read about -0.5 ns on both without one.
     - bench cases ``tfci_waiting``, ``tfci_waiting_four``,
       ``tfci_behind``, ``tfci_stale`` and ``tfci_timeout_final`` in the
       bench run ``tfci_errors``
   * - R31
     - Two users alternate frames on one lane, each split 2,393 + 7 x 1.
       The dematcher spends 617 cycles on the large segment, the seven small
       ones follow through the two-segment descriptor queue at 6 to 7.5
       cycles each, and only then does the scheduler decide the next frame,
       whose header reaches the lane 46 cycles later: 722 cycles a frame,
       against 680. Six other splits with small segments behind large ones
       take 685 to 715.
     - high
     - The scheduler decides a lane's next frame while the lane waits for
       credits once the current frame's header has left, and loads it into
       the lane's emit context at once. The 25 bits that the current
       frame's last segments still need move into one finishing register
       shared by the lanes, and a lane holds seven credits, so the next
       header follows the last C beat at once. The worst split takes 677
       cycles. With R30 the top's scanned area goes from 535,515 to
       534,444 um2.
     - bench case ``alternating_splits`` in the bench run ``workload``,
       whose ``frame_cycles`` is the worst over every split
   * - R32
     - User 20 on lane 0 sends one-beat frames A to D, each after its TFCI.
       A's block is held at ``dec_``, B waits for the region, C waits
       behind B, and D, with no free frame buffer, stays whole in the
       symbol input's beat buffer. The TFCI of the next CFN arrives 20 to
       320 cycles later and replaces D's in the store, so D is dropped as
       late with ``tfci_replaced``. The store was read for a frame only as
       it entered its lane queue.
     - high
     - A frame is queued in the symbol input as soon as the beat that ends
       it is taken, and meets its store entry two cycles later, one frame a
       cycle in order. Its outcome is kept under the beat-buffer entry of
       its last beat, every later TFCI of its user resolves it there, and it
       enters the lane queue with that outcome. The store's read address
       now comes from a register.
     - bench case ``tfci_buffer_frames`` in the bench run ``tfci_errors``
   * - R33
     - ``TFCI_TIMEOUT`` at 0xFFFFFF, four users each send a frame without a
       TFCI. The 24-bit wait of a frame wraps to 0 one cycle after
       0xFFFFFE, and a lane is compared only every fourth cycle, so three of
       the four frames are never timed out and their lanes hang. 0xFFFFFE
       and 0xFFFFFD miss some phases in the same way.
     - high
     - The cycle counter, the time stamps and the wait are 25 bits, so a
       wait never wraps before the compare finds it for any register
       value, and 0 acts as 1.
     - bench cases ``tfci_timeout_top``, ``tfci_timeout_fffffe`` and
       ``tfci_timeout_fffffd`` in ``make counter-cases``, which moves the
       scheduler's cycle counter on
