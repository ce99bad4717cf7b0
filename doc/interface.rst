Rugbyra-DRM interface
=====================

This note gives what is seen at the ports and registers of ``drm_top``,
fully enough to verify the block from outside. Function and formats are in
the specification; every number that a testbench needs is here or there,
once.

Ports
-----

All ``sym_``, ``tfci_`` and ``dec_`` signals are sampled and driven on the
rising edge of ``clk``.

Symbol input
~~~~~~~~~~~~

==================  ====  ==================================================
port                dir   meaning
==================  ====  ==================================================
sym_valid           in    a beat is offered
sym_ready           out   the beat is taken when both are high
sym_data[47:0]      in    eight 6-bit symbols, symbol k in bits 6k+5:6k
sym_count[2:0]      in    valid symbols in the beat, 0 meaning eight
sym_first           in    first beat of a frame
sym_last            in    last beat of a frame
sym_user[5:0]       in    user, read on the first beat
sym_cfn[7:0]        in    CFN, read on the first beat
==================  ====  ==================================================

``sym_ready`` is a register output. It is low while bit 0 of ``CONTROL`` is
clear, during MBIST and while the beat buffer is full. The beat buffer
holds three beats. It fills when the frame at its head has no free frame
buffer in its lane, so up to three beats, the stopped frame's first beat
included, are taken before ``sym_ready`` falls. A frame of a user without
an enabled lane never fills it, because such a frame is taken and
discarded.
A beat with ``sym_valid`` low is ignored whatever its other inputs. The
first beat of a frame must have ``sym_first``; a beat with ``sym_first``
inside a frame ends the previous frame there (its length is counted so far)
and starts a new one.

TFCI input
~~~~~~~~~~

==================  ====  ==================================================
port                dir   meaning
==================  ====  ==================================================
tfci_valid          in    a TFCI is delivered (no ready: always taken)
tfci_user[5:0]      in    user
tfci_cfn[7:0]       in    CFN of the frame that the TFCI belongs to
tfci_value[9:0]     in    TFCI
==================  ====  ==================================================

A TFCI is taken in every cycle that ``tfci_valid`` is high, except while
``rst_n`` is asserted or MBIST runs, when it is ignored.

Decoder output
~~~~~~~~~~~~~~

==================  ====  ==================================================
port                dir   meaning
==================  ====  ==================================================
dec_valid           out   a beat is offered
dec_ready           in    the beat is taken when both are high
dec_data[63:0]      out   eight 8-bit values, value k in bits 8k+7:8k
dec_count[2:0]      out   valid values, 0 meaning eight
dec_first           out   first beat of a block
dec_last            out   last beat of a block
dec_user[5:0]       out   user
dec_trch[2:0]       out   transport channel
dec_bad             out   the block's TTI lost a frame
==================  ====  ==================================================

All ``dec_`` outputs are register outputs and hold their value while
``dec_valid`` is high and ``dec_ready`` low. The beats of one block are
never interleaved with another block's.

Register ring
~~~~~~~~~~~~~

==================  ====  ==================================================
port                dir   meaning
==================  ====  ==================================================
ring_clk            in    ring clock, 25 MHz
ring_rst_n          in    ring reset, low active
ring_in_valid       in    a byte arrives
ring_in_first       in    first byte of a packet
ring_in_data[7:0]   in    byte
ring_out_valid      out   a byte leaves
ring_out_first      out   first byte of a packet
ring_out_data[7:0]  out   byte
==================  ====  ==================================================

TAP
~~~

``tap_tck``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``, ``tap_trst_n`` as IEEE
1149.1 gives them. ``tap_tdo`` changes on the falling edge of ``tap_tck``
and is 0 outside Shift-IR and Shift-DR.

Scan and clocks
~~~~~~~~~~~~~~~

==================  ====  ==================================================
port                dir   meaning
==================  ====  ==================================================
clk                 in    core clock, 117.5 MHz
rst_n               in    core reset, low active
scan_clk            in    shift clock, 25 MHz
scan_en             in    shift enable
scan_mode           in    test mode
scan_in[19:0]       in    chain inputs
scan_out[19:0]      out   chain outputs
==================  ====  ==================================================

``scan_mode`` and ``scan_en`` are 0 in functional use.

Ring protocol
-------------

The ring is a daisy chain of stations. A packet is eight bytes on
consecutive cycles, ``ring_in_first`` on byte 0:

======  ==================================================================
byte    meaning
======  ==================================================================
0       hop count
1       bit 0 write, bit 7 response, bits 5:4 status in a response
2, 3    register address, byte 2 high
4 to 7  data, byte 4 most significant
======  ==================================================================

A request (bit 7 of byte 1 clear) with hop count 0 is for this station. A
request with another hop count leaves on ``ring_out`` three ``ring_clk``
cycles later with the count decreased by one, and a response leaves
unchanged three cycles later. The latency comes from deciding the new byte 0
only once byte 1 has been seen, and from input stages that hold a packet
arriving in the first cycle after a ring reset.

The station answers its own request with a response packet: hop count 0,
byte 1 with bit 7 set, the status in bits 5:4 and the write bit echoed in
bit 0, the same address, and the read data (for a write, the data
written). The status is 0 for success, 1 (busy) for a request that arrives
while an earlier one is still being answered (the request is not
executed), 2 for an address that is not in the map (reads return 0), and 3
when the core is in reset. A request that arrives while the core is held
in reset is not executed and is answered 3 whatever its address, so 3
takes precedence over 2. A request that is crossing into the core domain
when a core reset begins is also answered 3, but a write among these may
already have been done, so the host reads the location back after the
core leaves reset before relying on it.

A response starts once the access is complete and the station's
eight-byte buffer is empty, at a boundary between forwarded packets. The
packets that arrive while it leaves wait in the buffer. They leave 11
``ring_clk`` cycles after they arrive instead of 3, and so do the packets
behind them, until a gap in the incoming stream empties the buffer. The
host's own next request to this station is such a gap, because it is not
forwarded. The host keeps one request in flight to this station.

Registers
---------

Addresses are 16-bit word addresses and data is 32 bits. Registers are in
the core domain and reset by ``rst_n``. The table memories are not reset,
and an ``rst_n`` that falls during a table access can change any row. After
every ``rst_n`` the tables, ``LANE_MAP`` and ``TFCI_TIMEOUT`` are therefore
written again before bit 0 of ``CONTROL`` is set.

==========  =================  ====  ====================================
address     name               type  meaning
==========  =================  ====  ====================================
0x0000      ID                 RO    0x44524D01
0x0001      CONTROL            RW    bit 0 enable: frames are taken only
                                     when set (reset 0). Cleared inside a
                                     frame, it stops the input at the
                                     next beat, and the frame goes on
                                     when it is set again
0x0002      ERROR              W1C   error bits, below
0x0003      TFCI_TIMEOUT       RW    bits 23:0, cycles (reset 0x00FFFF)
0x0004      DROP_COUNT         RO    dropped frames, including those
                                     discarded at the input because their
                                     user has no enabled lane, 16 bits,
                                     saturating, cleared by writing any
                                     value
0x0005      FRAME_COUNT        RO    frames sent to lanes and not
                                     dropped, 16 bits, wrapping
0x0008-B    REGION_RESERVED    RO    lane 0 to 3, bit r for region r
0x0040-7F   LANE_MAP[u]        RW    bits 1:0 lane, bit 2 enable
0x0100-1FF  RMPARAM[w]         RW    rate-matching parameter word w
0x0200-3FF  TFCS[r].lo/hi      RW    row r at 0x200 + 2r (bits 31:0) and
                                     0x201 + 2r (bits 63:32)
==========  =================  ====  ====================================

A write to ID, FRAME_COUNT or REGION_RESERVED is answered with status 0 and
changes nothing. Register bits outside the fields above read 0: CONTROL
31:1, ERROR 31:8, TFCI_TIMEOUT 31:24, DROP_COUNT and FRAME_COUNT 31:16, and
LANE_MAP 31:3. Table words keep every bit written, unused fields included
(bits 31:29 of a channel word and bit 31 of a user word in RMPARAM, and
bits 63:27 of a TFCS row).

ERROR bits, each set by the event and cleared by writing 1:

===  =================  =================================================
bit  name               event
===  =================  =================================================
0    tfci_range         TFCI at or above the user's TFC count
1    size_mismatch      no format's sizes add up to the frame length
2    tfci_late          a TFCI for a later CFN came first
3    tfci_timeout       no TFCI within TFCI_TIMEOUT cycles
4    frame_length       length above 2,560 or not a multiple of the
                        channel count
5    config             lane not enabled, or dN > 7 N or N + dN < 0
6    tfci_replaced      a stored TFCI was replaced before use
7    lane_desc          a lane found a descriptor that did not fit
===  =================  =================================================

Where requests meet
-------------------

* Ring writes against scheduler reads of a table memory: the ring access
  takes the memory in the first cycle that it is requested, and a
  scheduler read in that cycle is issued again in the next one. A scheduler
  read after a ring write of the same word returns the new value. Software
  changes a user's rows only while that user has no frames in flight.
* A TFCI and a frame of its user: the frame takes its TFCI as soon as both
  are present, whatever the scheduler is doing. The outcome of a TFCI and a
  frame that meet in one cycle, and the cycles from which ``TFCI_TIMEOUT``
  counts, are given in the specification (Frame scheduling, TFCI store).
* Ring access during MBIST: registers answer normally. Table accesses are
  answered with status 1 (busy) and do nothing.
* Two lanes' blocks at the merger: the merger serves the lanes in
  round-robin order, one whole block at a time, starting after the lane
  it served last. Which lane's block leaves first when both become ready in
  the same cycle follows that order.
* A frame whose TTI region is still reserved waits in its frame buffer. The
  lane's later frames wait behind it, and other lanes go on.
* Each port while its domain is in reset: ``sym_ready`` and ``dec_valid``
  are 0 and ``tfci_`` is ignored while ``rst_n`` is low. ``tfci_`` is also
  ignored in the first two cycles after the release, counting the first
  rising edge of ``clk`` after it as cycle 1, and TFCIs are taken from
  cycle 3. ``rst_n`` clears ``CONTROL``, so ``sym_ready`` stays 0 until
  software sets bit 0 again. ``ring_out_valid`` is 0 while ``ring_rst_n``
  is low, and a packet whose first byte arrives in the first ``ring_clk``
  cycle after the release is handled. The host keeps ``ring_in_valid`` low
  while ``ring_rst_n`` is low and in the cycle in which it rises. The TAP is
  in Test-Logic-Reset while ``tap_trst_n`` is low.

MBIST through the TAP
---------------------

The instruction register is 4 bits and captures 0b0101.

===========  ======  =======================================================
instruction  code    data register
===========  ======  =======================================================
IDCODE       0b0001  32 bits, 0x0D4A0001 (selected after reset)
MBIST_START  0b1000  1 bit; Update-DR with 1 starts MBIST on all 18 macros.
                     Ignored while MBIST runs, and the running MBIST
                     finishes with its own result
MBIST_STAT   0b1001  32 bits, captured: bits 17:0 fail, bit 18 done,
                     bits 31:19 cycles taken (saturating at 8191)
BYPASS       0b1111  1 bit (also every other code)
===========  ======  =======================================================

Fail bits: bit 0 TFCS memory, bit 1 rate-matching parameter memory, bits
4k + 2 to 4k + 5 lane k's frame buffer 0, frame buffer 1, TTI buffer 0 and
TTI buffer 1. The start is synchronized into the core domain, and done and
the result back into ``tap_tck``. While MBIST runs, ``sym_ready`` is low,
``tfci_`` is ignored and the tables cannot be reached from the ring. MBIST
destroys the tables, so the core is reset and the tables written again
after it.
