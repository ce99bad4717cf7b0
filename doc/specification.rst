Rugbyra-DRM specification
=========================

Rugbyra-DRM is the uplink transport-channel demultiplexer and de-rate
matcher of a WCDMA small-cell baseband. It takes the despread soft symbols
of one radio frame at a time, undoes the second interleaving and the
physical-channel segmentation, splits the frame into transport channels by
the transport format combination (TFC) that the decoded TFCI selects,
removes puncturing and repetition, and collects each channel's frames in
the first-deinterleaving matrix of its TTI. When a TTI closes it is read out
row by row to the channel decoders.

The block is built in IHP SG13G2 and runs at 117.5 MHz (8.51 ns). It has two
levels: the top ``drm_top`` and one hardened partition ``drm_lane``, placed
four times (``u_lane0`` to ``u_lane3``). Each lane processes one user's
frame at a time, so four frames are in flight.

The functional reference is 3GPP TS 25.212, "Multiplexing and channel coding
(FDD)": section 4.2.5 (1st interleaving), 4.2.6 (radio frame segmentation),
4.2.7 (rate matching), 4.2.8 (TrCH multiplexing), 4.2.10 (physical channel
segmentation) and 4.2.11 (2nd interleaving). The receiver undoes these
steps in reverse order. The reference model in ``model/`` is the executable
form of this document.

Data flow
---------

.. code-block:: text

   sym_ --> symbol input --> in_ bus --> frame writer --> frame buffer 0/1
   tfci_ --> TFCI store --+                                   |
                          v                                   v
   tables --> frame scheduler --> desc_ bus --> 2nd deinterleaver
                                                  |
                                   channel demultiplexer
                                                  |
                                        rate dematcher
                                                  |
                              1st-deinterleaver writer --> TTI buffer 0/1
                                                                 |
   dec_ <-- output merger <-- out_ bus <-- TTI reader <----------+

Symbols and values
------------------

* A soft symbol is a 6-bit two's complement number. Eight symbols travel in
  a 48-bit beat, symbol k of the beat in bits ``6k+5:6k``, k = 0 first.
* An output value is an 8-bit two's complement number. A received symbol is
  sign-extended, the repetitions of one position are summed exactly and the
  sum is saturated once to the range -128 to 127, and a punctured position
  gets the erasure value 0.
* ``sym_count`` and the other count fields give the number of valid symbols
  or values in a beat, with 0 meaning eight. Valid items sit in the low
  slots.

Frames
------

A frame is the sequence of beats from the one with ``sym_first`` to the one
with ``sym_last`` (a single beat may carry both). Its user and CFN are
taken from the first beat. Frames arrive one after the other and are never
interleaved. The frame length L is the sum of the beats' counts.

A frame holds ``P_ch`` physical channels (1 to 4, from the user context) of
U = L / P_ch symbols each, physical channel 1 first, each in order of
transmission. L must be 1 to 2,560 and a multiple of ``P_ch``. A normal
frame has U = 150 x 2^k. A compressed frame has any other U, for example
U = 960 (spreading factor 32 with 12 of 15 slots) or U = 320.

Second deinterleaving
~~~~~~~~~~~~~~~~~~~~~

For each physical channel, TS 25.212 section 4.2.11 writes the U symbols row
by row into R2 = ceil(U/30) rows of C2 = 30 columns, padding the last row
with D = 30 R2 - U dummy positions (original columns 30 - D to 29),
permutes the columns by

``P2 = <0, 20, 10, 5, 15, 25, 3, 13, 23, 8, 18, 28, 1, 11, 21, 6, 16, 26,
4, 14, 24, 19, 9, 29, 12, 2, 7, 22, 27, 17>``

and sends the matrix column by column with the dummy positions pruned.
Permuted column j is original column P2(j). It holds R2 symbols, or R2 - 1
when P2(j) >= 30 - D, and its first symbol is received at index
start(j) = the sum of the lengths of permuted columns 0 to j - 1.

The deinterleaver gives symbol (row r, original column c) as received symbol
start(j) + r of the channel, with P2(j) = c, in row order, and skips the
dummy positions. Physical channels follow each other, so the output of the
frame is the concatenation of the channels' outputs (TS 25.212 section
4.2.10).

Transport-channel demultiplexing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The deinterleaved frame is the serial concatenation of one segment for each
transport channel of the user, channel 0 first (TS 25.212 section 4.2.8).
Segment i holds N_i + dN_i received symbols, where N_i is the number of
positions of channel i in the frame before rate matching and dN_i is the
number of repeated (positive) or punctured (negative) positions, both taken
from the TFCS table for the TFC. A segment with N_i = 0 is empty and writes
nothing.

Rate dematching
~~~~~~~~~~~~~~~

The rate dematcher runs the pattern algorithm of TS 25.212 section 4.2.7.5
over the N positions m = 0 to N - 1 of a segment, with an error value e
that starts at e_ini:

* puncturing: e = e - e_minus. If e <= 0 the position is punctured, gets the
  value 0 and takes no symbol, and e = e + e_plus. Otherwise it takes one
  symbol.
* repetition: e = e - e_minus, and the position takes one symbol. While
  e <= 0 it takes one more symbol, added to the sum, and e = e + e_plus.
* no rate matching (dN = 0): each position takes one symbol.

For a turbo-coded channel with puncturing, the positions are separated into
systematic, parity-1 and parity-2 types (TS 25.212 section 4.2.7, "Bit
separation and collection in uplink"). The
type of position m of a frame that holds original column j of an F-column
TTI is t(m) = (F m + j) mod 3, with 0 systematic, 1 parity 1 and 2 parity 2.
This follows from the turbo coder's output order and the row-by-row writing
of the 1st interleaver. Positions at or beyond 3 floor(N/3) are systematic.
Systematic positions take one symbol each and are never punctured. Parity-1
positions run accumulator 1 and parity-2 positions accumulator 2, each over
its own positions only. Repetition of a turbo-coded channel uses one
accumulator over all positions, as for other channels.

A position never sums more than eight symbols, so dN <= 7 N. The scheduler
drops a frame whose TFC breaks this (configuration error).

Accumulator parameters (uplink)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler computes the parameters of each segment from N, dN, the TTI's
F and the frame's index n in its TTI (n = CFN mod F), as TS 25.212 section
4.2.7.1 gives for the uplink:

* Convolutional and uncoded channels, and all repetition: X = N, a = 2,
  dN' = dN.
* Turbo puncturing: X = floor(N/3) for each parity stream. Parity 1 has
  a = 2 and dN' = floor(dN/2), parity 2 has a = 1 and dN' = ceil(dN/2).
* Convolutional, uncoded and repetition: R = dN' mod X (in 0 to X - 1). If
  R != 0 and 2R <= X, q = ceil(X/R), else q = ceil(X/(R - X)), a signed
  number. If q is even, q' = q + gcd(\|q\|, F)/F, else q' = q. For x = 0 to
  F - 1, S(\|floor(x q')\| mod F) = \|floor(x q')\| div F.
* Turbo parity stream b (2 for parity 1, 3 for parity 2): q = floor(X/\|dN'\|).
  If q <= 2, S((3r + b - 1) mod F) = r mod 2 for r = 0 to F - 1. Otherwise,
  if q is even, q' = q - gcd(q, F)/F, else q' = q, and for x = 0 to F - 1,
  with r = ceil(x q') mod F, S((3r + b - 1) mod F) = ceil(x q') div F.
* e_ini = (a S(P1_F(n)) \|dN'\| + 1) mod (a X) for convolutional and
  uncoded channels, and (a S(P1_F(n)) \|dN'\| + X) mod (a X) for turbo parity
  streams. A result of 0 is replaced by a X.
* e_plus = a X, e_minus = a \|dN'\|.

P1_F is the 1st-interleaver column permutation: <0> for F = 1, <0, 1> for
2, <0, 2, 1, 3> for 4 and <0, 4, 2, 6, 1, 5, 3, 7> for 8. A stream with
dN' = 0 gets e_minus = 0 and is left unchanged.

First deinterleaving
~~~~~~~~~~~~~~~~~~~~

A channel's TTI of F frames (F = 1, 2, 4, 8 for 10, 20, 40, 80 ms) is an
N-row, F-column matrix. Frame n of the TTI carries original column
c = P1_F(n) (TS 25.212 section 4.2.5 and 4.2.6). The TTI is delivered row
by row, row 0 first, and each row column 0 first.

TTI buffer layout
~~~~~~~~~~~~~~~~~

The two TTI buffers of a lane form one store of 1,024 words of eight values
(8,192 values). Word address w is in macro w mod 2 at row w div 2. Value k
of a word is in bits ``8k+7:8k``.

A TTI occupies a region of F W consecutive words, W = ceil(N/8). Column c
occupies words base + c W to base + c W + W - 1, rows 8b to 8b + 7 of
column c in word base + c W + b, row 8b + k in value k. Regions are placed
by software and must not overlap.

Output
~~~~~~

A closed TTI leaves on ``dec_`` as one block of ceil(N F / 8) beats of up
to eight values in row order. For row block b, the values of rows 8b to
8b + 7 (those below N) are sent row by row, so a full row block is exactly
F beats and only the last beat of the block may be partial. ``dec_user``
and ``dec_trch`` name the channel, and ``dec_bad`` is set on every beat of a
block whose TTI lost a frame.

Tables
------

Users are numbered 0 to 63 and a user has up to eight transport channels.
The two table memories are written and read over the register ring. Rows
are allocated through base pointers, so the mix of users and TFCs is the
software's choice.

Lane map registers
~~~~~~~~~~~~~~~~~~

``LANE_MAP[u]`` holds the user's lane (bits 1:0) and an enable (bit 2). The
symbol input reads it without a memory access, so that a frame can be
steered in the cycle it arrives.

Rate-matching parameter memory (256 x 32)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Word u (0 to 63) is user u's context:

=======  ==============  ===================================================
bits     field           meaning
=======  ==============  ===================================================
1:0      phch_m1         physical channels minus one
9:2      tfcs_base       TFCS row of TFC 0, format 0, channel 0
17:10    tfc_count       number of TFCs; a TFCI at or above it is dropped
20:18    channels_m1     transport channels minus one
22:21    formats_m1      frame formats per TFC minus one
30:23    channel_base    word of channel 0's parameters
31       (unused)
=======  ==============  ===================================================

Word channel_base + i holds channel i's parameters:

=======  ==============  ===================================================
bits     field           meaning
=======  ==============  ===================================================
1:0      tti             0 to 3 for 10, 20, 40, 80 ms (F = 1, 2, 4, 8)
2        turbo           turbo coded (puncturing uses bit separation)
3        alternate       alternate two regions by TTI
8:4      region          region number; with alternate, odd TTIs use
                         region XOR 1
18:9     base_a          first word of the region of even TTIs
28:19    base_b          first word of the region of odd TTIs (alternate)
31:29    (unused)
=======  ==============  ===================================================

A TTI's number is floor(CFN / F), and its parity selects the region when
``alternate`` is set.

TFCS memory (256 x 64)
~~~~~~~~~~~~~~~~~~~~~~

Row ``tfcs_base + (TFCI (formats_m1 + 1) + f) (channels_m1 + 1) + i`` holds
channel i of format f of the TFC:

=======  ==============  ===================================================
bits     field           meaning
=======  ==============  ===================================================
12:0     n               N, positions in the frame before rate matching
26:13    delta           dN, signed
63:27    (unused)
=======  ==============  ===================================================

Format 0 is the normal frame. Formats 1 to 3 hold the dN sets of compressed
frames. The scheduler uses the first format whose received sizes
N_i + dN_i add up to the frame's length L.

Frame scheduling
----------------

The scheduler takes the lanes' oldest waiting frames whose TFCI is
resolved in round-robin order. For each frame it reads the user context,
the channel parameters and the TFCS rows, checks the frame, computes the
accumulator parameters, and sends the frame's descriptors to its lane.

The first segment of a frame takes about 13 cycles from its table reads to
its A beat. While a segment is prepared and sent, the engine already reads
the channel word and TFCS row of the frame's next segment, loads it when
the A beat leaves and starts its calculation then. Each later segment
takes 6 cycles, or about 7.5 when the credits for the lane's two queued
segments set the pace. The engine stays with the frame while the lane has
credits for a whole segment. A segment that waits for credits is kept, and
the engine serves other lanes meanwhile. The kept segment is sent when its
lane is next served, unless another lane's segment has needed the engine's
registers, in which case it is read again.

A lane's next frame is decided while the lane still sends the frame before
it. Once that frame's header has left and the lane waits for credits, the
engine takes up the lane's next waiting frame. The decided frame loads the
lane's emit context at once, and the drop flag, CFN and table bases that
the older frame's last segments still need move to a finishing register.
There is one such register for the four lanes, so only one lane at a time
has a frame decided ahead. The new header follows the older frame's last C
beat in the next cycle. That beat waits for room in the lane's segment
queue, so the header reaches the deinterleaver about when the dematcher
starts the older frame's last segment, and the read of the new frame's
first block (about 37 cycles) is what remains between frames. A 2,400-symbol
frame of eight unpunctured segments then clears in at most 677 cycles over
the splits we measured.

TFCI store
~~~~~~~~~~

The store keeps the latest TFCI of each user with its CFN, for a frame that
comes after its TFCI. Every frame takes its TFCI as soon as the frame is
whole and the TFCI is present, wherever the frame waits: in the symbol
input's beat buffer, in its lane queue (two frames a lane) or for a region.
Nothing waits for the shared engine, for credits or for a region, so the
next frame's TFCI can never replace the TFCI of a frame that is still
waiting. Against a frame of CFN c, a TFCI of CFN s is:

* the frame's own when s = c, and it is bound to the frame;
* later when s - c mod 256 is in 1 to 127, and the frame becomes late;
* stale when c - s mod 256 is in 1 to 128, and it is discarded while the
  frame keeps waiting.

The outcome (bound, late or timed out) is kept with the frame and is
final. The engine takes up a lane's oldest frame only once its outcome is
known, and a frame that waits for a reserved region keeps it.

A frame is whole in cycle t when the beat that ends it is taken at
``sym_``. That is its ``sym_last`` beat, or the next frame's first beat.
We resolve in two places:

* The frame meets its user's store entry in cycle W = t + 2. A matching
  entry is bound and emptied, a later one makes the frame late and stays
  stored, and a stale one is emptied. Frames meet their entries one a
  cycle in the order they became whole, so where one beat ends two frames
  the second meets its entry in the next cycle. A frame of a user without
  an enabled lane meets no entry.
* A TFCI is taken at ``tfci_`` and resolved in the next cycle. Every
  waiting frame of its user that has met its store entry is resolved by
  it, each on its own. The TFCI is stored only if it neither was bound nor
  was stale for one of them, so a later TFCI stays stored for the next
  frame.

A TFCI taken at ``tfci_`` in cycle W - 1 or later therefore meets the frame
directly, and one taken in cycle W - 2 or earlier reaches the frame through
the store. The frame enters its lane queue in cycle S, the cycle after its last
beat leaves the beat buffer, and S is W or later, so the frame brings its
outcome along.

Races in one cycle are resolved as follows:

* A frame meets its store entry first. The TFCI resolved in the same cycle
  counts for the frame only if the store entry left it waiting.
* A store entry that a frame empties in the cycle in which a new TFCI of the
  user is stored holds the new TFCI, and ``tfci_replaced`` stays clear.
* A TFCI resolved in the cycle in which the frame's time-out is applied
  wins.

A TFCI arriving for a user whose entry is still full replaces it and sets
``tfci_replaced``. A TFCI that comes after its frame was resolved goes to
the store like any other, where the next frame finds it stale.

``TFCI_TIMEOUT`` counts from cycle S. When the lane has a free frame buffer,
S comes two or three cycles after the frame's last beat is taken at
``sym_``. A frame of up to three beats can be taken whole into the beat
buffer while its first beat waits for a free frame buffer, and its S then
comes later by that wait, while its TFCI is resolved from cycle W. The two
queue entries of one lane are compared with ``TFCI_TIMEOUT`` in every fourth
cycle, and a time-out found is applied in the next cycle. A frame that
moves to the head of its queue in between takes its result along. The
time-out is therefore applied in one of the cycles S + T + 1 to S + T + 4,
where T is ``TFCI_TIMEOUT``, or 1 when ``TFCI_TIMEOUT`` is 0. A matching TFCI
at ``tfci_`` in cycle S + T or earlier is bound, one in cycle S + T + 4 or
later finds the frame timed out, and one in the 3 cycles between can still
be bound, depending on the phase of the check. These bounds hold for every
value of ``TFCI_TIMEOUT``, since a frame's wait is counted in 25 bits.

The store reads the entry of the next whole frame's user in cycle W - 1
into a register and passes the write and the clear of that cycle around
it, so the frame meets exactly the entry as it stands in cycle W. The
time-out comparison and this read each take a cycle of their own to keep
them off the paths into the queue entries and the store's clock gates.

Drop rules
~~~~~~~~~~

A frame is dropped, never held for good, when one of these rules is broken.
They are checked in this order, and the first broken rule sets its error
bit:

* a TFCI of a later CFN came first: ``tfci_late``;
* no TFCI came before its time-out: ``tfci_timeout``;
* L is above 2,560 or not a multiple of the channel count: ``frame_length``;
* its TFCI is not below the user's ``tfc_count``: ``tfci_range``;
* no format's sizes add up to L: ``size_mismatch``;
* a segment of the matching format has dN > 7 N or N + dN < 0, or a turbo
  segment punctures more than its parity positions (\|floor(dN/2)\| or
  \|ceil(dN/2)\| above floor(N/3)): ``config``.

A dropped frame frees its frame buffer, marks the open TTI of each of the
user's channels that holds the frame bad, and sets its error bit. A frame of
a user without an enabled lane is discarded at the input and sets
``config``.

TTI regions
~~~~~~~~~~~

The state of a region is split between the top and its lane. The top
keeps, for each lane and region (4 x 32), a reserved bit and a written bit
(a frame with N > 0 has been released into the region since reset). The
lane keeps, for each of its 32 regions, a bad bit, an open bit, the CFN
expected next and the region's last N. The expected CFN records which TTI
the region holds, and its index is CFN mod F. The lane sees every segment
of its frames in order, the dropped ones as marks, so it can keep this state
without a round trip to the top.

* A segment with N > 0 and index n = 0 opens the region and clears its bad
  bit. Any other segment continues the TTI only if the region is open and
  the segment's CFN is the expected one, and otherwise sets the bad bit. A
  segment or mark of another TTI therefore never continues the region, even
  when its index is the expected one. The segment records its N as the
  region's last N.
* A segment with n = F - 1 closes the TTI. The lane queues the region for
  reading after the segment's last write, with the bad bit, and clears the
  open bit.
* The top reserves the region from the moment the scheduler releases a
  closing segment (a closing mark only if the region is written). The
  reservation is cleared when the last beat of that TTI's block leaves on
  ``dec_``.
* The scheduler holds a frame whose region is reserved until it is cleared.
  The frame waits in its frame buffer, ahead of the deinterleaver.
* A dropped frame sends one mark for each of the user's channels, with the
  region that its CFN selects and its index. A mark sets the bad bit and
  opens the region. A closing mark closes the TTI with the region's last N,
  so the block leaves flagged bad. A region whose last N is 0 gives no
  block, and the top reserves nothing for it.
* A segment with N = 0 leaves the region's state alone.

Because the reservation is set by the scheduler itself when it releases the
closing frame, no later frame can pass it, however late the lane writes
the last values.

Descriptors
~~~~~~~~~~~

Descriptors go to a lane as 64-bit beats, the kind in bits 63:62. A frame is
one header followed by three beats (A, B, C) for each segment.

Header (kind 0):

=======  =============  ====================================================
bits     field          meaning
=======  =============  ====================================================
11:0     length         L
13:12    phch_m1        physical channels minus one
25:14    u              symbols per physical channel
26       drop           free the frame buffer; only marks follow
30:27    segments       number of segments that follow (0 to 8)
36:31    user
44:37    cfn
=======  =============  ====================================================

Segment A (kind 1):

=======  =============  ====================================================
bits     field          meaning
=======  =============  ====================================================
11:0     received       N + dN
24:12    n              N
26:25    mode           0 none, 1 puncture, 2 repeat, 3 turbo puncture
36:27    column         first word of this frame's column
39:37    trch           channel number
40       close          the frame's index is F - 1
42:41    tti            F code
52:43    base           first word of the region
57:53    region         region number
58       mark           a dropped frame's region update: no symbols, no
                        writes
61:59    index          the frame's index n in its TTI
=======  =============  ====================================================

Segment B (kind 2): e_ini of accumulator 1 (14:0), e_plus 1 (29:15),
e_minus 1 (44:30), e_ini of accumulator 2 (59:45).

Segment C (kind 3): e_plus 2 (14:0), e_minus 2 (29:15), the type of
position 0 (31:30), the type step (32: 0 for +1, 1 for +2 mod 3) and the
first tail position 3 floor(N/3) (45:33).

Lane
----

A lane runs P = 4 positions a cycle through this pipeline:

=======================  ==================================================
unit                     job
=======================  ==================================================
frame writer             packs five arrival-consecutive symbols into a
                         32-bit word and writes the receiving frame buffer
                         on both ports, up to two words a cycle
second deinterleaver     reads the other frame buffer on both ports, one
                         five-row block of the 30 columns at a time into a
                         double block buffer, and offers up to four symbols
                         a cycle in deinterleaved order
channel demultiplexer    loads the segment descriptors and stops the
                         stream at each segment's end
rate dematcher           takes up to four symbols and places up to four
                         positions a cycle, whichever binds first
1st-deinterleaver        packs values into 64-bit words of the column and
writer                   writes them under a byte mask
region table             bad, open, expected CFN and last N of the lane's
                         32 regions; queues a closed TTI for reading
TTI reader               reads a closed TTI row block by row block, F words
                         at a time, and sends beats to the top
lane MBIST               March C- on the lane's four macros
=======================  ==================================================

Frame buffers
~~~~~~~~~~~~~

Two RM_IHPSG13_2P_512x32_c2_bm_bist macros form a ping-pong. Word
i div 5 holds symbol i in bits ``6 (i mod 5) + 5 : 6 (i mod 5)``. Bits 31:30
are written as 0. The writer fills one buffer while the deinterleaver reads
the other. A buffer is freed for a new frame when the deinterleaver has read
its last block, or at once when its header says drop.

Deinterleaver
~~~~~~~~~~~~~

For a five-row block of one channel, each of the 30 columns needs five
consecutive received symbols, which lie in one or two words. Both ports
read one column's words in a cycle, so a block is read in 30 cycles and
leaves in 37.5 cycles at four symbols a cycle. The block buffer is double
(2 x 5 x 30 x 6 bits), so the next block, also of the next frame, is read
while the current one leaves.

A block leaves row by row, six original columns a cycle, into an output
queue of 18 symbols. The push is decided before the take is known, so a
group is pushed only while six slots are free whatever the dematcher takes.
A block of fewer than about 130 symbols (the last block of a physical
channel, or every block of a short one) leaves faster than the next block
is read, and the supply then stops until that read is done, for up to
about 30 cycles.

Rate dematcher
~~~~~~~~~~~~~~

The accumulator update is computed for four positions in parallel from
e - k e_minus (k = 1 to 4) against multiples of e_plus, rather than as four
chained steps, so that it closes in one cycle. A symbol is taken when the
dematcher pops it from the deinterleaver's output.

The value of a position is written into the TTI buffer at most 5 cycles
after its last symbol is taken. A position sums at most eight symbols. The
dematcher begins a position that it cannot finish in the same cycle only
when the deinterleaver's queue already holds every symbol that the position
still needs, or every symbol that the segment has left. The position is then
taken in at most three consecutive cycles whatever the supply does after
it, so every symbol is written within 8 cycles of its take. An assertion in
the RTL holds this bound.

A position begun this way needs at most 11 symbols from the queue, three
for the positions that finish before it in the cycle and eight of its own.
A group is pushed whenever 12 or fewer symbols are queued, so while the
dematcher waits the queue fills to at least 13 symbols, or to every symbol
that the segment has left, and the wait always ends.

1st-deinterleaver writer
~~~~~~~~~~~~~~~~~~~~~~~~

The writer collects the values of one column word. It writes the word when
it is full, when the segment ends, or when its oldest unwritten value was
placed three cycles earlier. A later write of the same word carries only
the new bytes under the byte mask. The writer has priority over the reader
on both macros, and never waits.

TTI reader
~~~~~~~~~~

A closed TTI is queued for reading once the closing segment's last write
has been issued. The reader reads the F words of a row block into a
transposing buffer, using each macro in the cycles the writer leaves free,
and sends F beats (fewer in the last block). Beats go to the top under
credits, so a stalled ``dec_`` port stops the reader but never the writer.
The reader shows the next block's beat count on ``out_length`` with
``out_pending`` from the cycle after it has taken the block's job. The
top's merger picks a lane in round-robin order and sends it exactly that
many credits, as room in its shared queue allows, so no credit is left
over at the block's end. ``out_pending`` and ``out_length`` change only
after the block's last beat has been sent, and show the next block, if its
job has been taken, no later than three cycles after the cycle in which
that beat is on the lane's pins. The merger reads a lane's pins again only
after that, and it moves to the next lane when it sends a block's last
credit. A lane is therefore started again no earlier than 10 cycles after
the merger sent the last credit of its previous block. Blocks of other
lanes fill these cycles where they are ready. Even when the next lane's block is ready, a block of n beats can be
followed by up to 10 - n idle cycles, for example when two lanes with short
blocks take turns.

The job queue holds eight waiting jobs. An entry keeps only the base, the F
code, the user, the channel and the region (26 bits), and is freed when the
reader takes the job. N and the bad bit are then read from the region's
entry in the region table, through its read port in a cycle without a
segment start. This is safe because the top keeps the region reserved
until the block has left on ``dec_``, so no segment or mark updates the
entry while the job waits. The beat counts of taken jobs are kept until
their last beat, for at most three jobs (one being read and two in the
transposing buffer). Eight entries hold the seven short jobs of a frame
behind a long block that is still being sent, plus the next long segment's
job.

Unit interfaces inside the lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The descriptor queue splits the beats into a header queue (two entries,
enough for the two frames that a lane can hold) and a segment queue (six
beats). The scheduler holds seven credits a lane. A segment takes three at
once, so no more than two segments and a header are ever in flight, and a
header can go out while both segment slots are full. The deinterleaver pops
a header when it starts a frame, so it can start the next frame's first
block while the dematcher still works on the current frame's last segment.
The dematcher pops the three beats of a segment when it starts the segment.

The deinterleaver's output is a queue of registers, so the take count does
not run through the block buffer's read multiplexer:

================  ====  ===================================================
signal            dir   meaning (deinterleaver side)
================  ====  ===================================================
di_count[2:0]     out   symbols offered, 0 to 4, in stream order
di_data[23:0]     out   symbol k in bits 6k+5:6k
di_queued[4:0]    out   symbols in the queue, 0 to 18, the offered ones
                        included
dm_take[2:0]      in    symbols taken this cycle, at most di_count
================  ====  ===================================================

The stream runs on across segments and frames. The segments of a frame
add up to its length, so the dematcher finds each boundary by counting. A
dropped frame gives no symbols.

The dematcher hands placed positions to the 1st-deinterleaver writer:

================  ====  ===================================================
signal            dir   meaning (dematcher side)
================  ====  ===================================================
pl_count[2:0]     out   positions placed this cycle, 0 to 4
pl_data[31:0]     out   value k in bits 8k+7:8k
pl_start          out   first cycle of a segment, with its A fields and
                        the frame's user on pl_segment
pl_end            out   last cycle of a segment (also for an empty
                        segment or a mark, with pl_count 0)
================  ====  ===================================================

The writer drives the TTI store with a word address (10 bits), 64 data bits
and an 8-bit byte mask. The lane's region table is updated at the start of
each segment or mark, and a reader job (base, F code, user, channel,
region) is pushed when a closing segment's last write has been issued, or
at a closing mark whose region's last N is not 0. A closing segment or
mark starts only when the reader's job queue has room for every job that
the writer has not yet pushed.

Lane MBIST
~~~~~~~~~~

Each macro runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
up r0) with all-zero and all-one data, 10 x 512 = 5,120 cycles. A frame
buffer issues every read on both ports in the same cycle and takes the
write elements on ports A, A, B, B, A, so each port reads and writes both
values. The macro's datasheet allows two reads of one address in a cycle.
``BIST_EN`` changes only with both ports idle one cycle before and after.

Top
---

=======================  ==================================================
unit                     job
=======================  ==================================================
symbol input             ``sym_`` port, lane lookup, frame length, ``in_`` bus
TFCI store               latest TFCI and CFN of each user
frame scheduler          user context, TFCS rows, drop rules, accumulator
                         parameters, regions, descriptors
output merger            round robin over the lanes' waiting blocks, one
                         shared queue of eight beats filled under
                         per-block credits, onto ``dec_``
ring station             ``ring_`` port on ``ring_clk``, register and table
                         access, handshake into the core domain
TAP                      IEEE 1149.1 controller on ``tap_tck``
MBIST                    March C- on the two top macros, start to the lanes,
                         fail bits and cycle count to the TAP
clock controller         scan shift and launch-on-capture clocking
=======================  ==================================================

Interfaces between top and lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every lane port is registered inside the lane next to its pin, and the top
registers every lane signal next to the lane's pins, so flow control runs on
credits rather than on a combinational ready.

================  ======  ===================================================
port              dir     meaning
================  ======  ===================================================
in_valid          in      symbol beat for this lane
in_first          in      first beat of a frame
in_last           in      last beat of a frame
in_count[2:0]     in      symbols in the beat, 0 meaning eight
in_data[47:0]     in      symbols
in_release        out     pulse: a frame buffer has been freed (two credits
                          after reset)
desc_valid        in      descriptor beat for this lane
desc_data[63:0]   in      descriptor
desc_release      out     pulse: a descriptor beat has left the lane's queue
                          (seven credits after reset)
out_valid         out     TTI beat
out_data[63:0]    out     values
out_count[2:0]    out     values in the beat, 0 meaning eight
out_first         out     first beat of a block
out_last          out     last beat of a block
out_user[5:0]     out     user
out_trch[2:0]     out     channel
out_bad           out     the block's TTI lost a frame
out_region[4:0]   out     region, for the top's reservation
out_pending       out     level: a block is waiting to be sent
out_length[10:0]  out     beats of that block, valid with out_pending
out_release       in      pulse: one credit for the block being sent
mbist_start       in      pulse: start March C-
mbist_done        out     level: finished since the last start
mbist_fail[3:0]   out     frame buffer 0, 1, TTI buffer 0, 1 failed
err_desc          out     pulse: a descriptor did not fit the stored frame
scan_*            in/out  four chains, enable and mode
================  ======  ===================================================

The ``in_`` and ``desc_`` data buses are shared by the four lanes, with a
valid for each lane.

Clocks, resets and modes
------------------------

============  ========  ==================================================
clock         period    reaches
============  ========  ==================================================
clk           8.51 ns   all core logic, the lanes, all SRAMs, the clock
                        controller's own flops
scan_clk      40 ns     every scan flop in shift; the ring domain in
                        capture
ring_clk      40 ns     ring station
tap_tck       50 ns     TAP and its registers
============  ========  ==================================================

``clk``, ``ring_clk`` and ``tap_tck`` are asynchronous to each other.
Control crosses through two-flop synchronizers and data as buses held
under a synchronized handshake, all behind wrapper modules.

Each reset is asserted asynchronously and released synchronously in its own
domain. Each lane synchronizes ``rst_n`` locally. In scan mode every
synchronized reset is replaced by its port through a bypass mux.

* ``rst_n`` resets the core and the lanes. ``sym_ready`` and ``dec_valid``
  are low while it is asserted. It clears ``CONTROL``, so ``sym_ready``
  stays low until software sets bit 0 again. A ring request for core
  registers or tables is answered with status ``core_reset`` while the core
  is in reset. A running MBIST is abandoned.
* ``ring_rst_n`` resets the ring station. Packets arriving then are lost and
  ``ring_out_valid`` is low. A request that has already crossed into the
  core domain completes there, and its response is not sent.
* ``tap_trst_n`` resets the TAP to Test-Logic-Reset with IDCODE selected. A
  running MBIST goes on, and its result can be read after the reset.

======== ========= ======= ======= ==============================
mode     scan_mode scan_en MBIST   timed clocks
======== ========= ======= ======= ==============================
func     0         0       off     clk, ring_clk, tap_tck
shift    1         1       off     scan_clk, clk (clock controller),
                                   tap_tck
capture  1         0       off     clk through the clock controller,
                                   scan_clk (ring domain), tap_tck
mbist    0         0       on      clk, ring_clk, tap_tck
======== ========= ======= ======= ==============================

Clock controller and capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In shift the controller passes ``scan_clk`` to every core scan flop. When
``scan_en`` falls and stays low, the controller synchronizes the fall into
``clk``, releases exactly two ``clk`` pulses through its clock gate (launch
and capture, launch on capture) and stops the clock again. ``scan_en`` is
static through capture, as the at-speed test notes describe ("Transition
delay faults and at-speed ATPG", section 3, and "OCC launch and capture
timing: clock switching for at-speed test, shift versus capture
constraints", sections 2 and 3). After the two core pulses and with ``scan_en`` still
low, one ``scan_clk`` pulse captures the ring domain, so logic that ends at
a ring flop is observed too.

The controller's own clock gate has its test enable tied low, unlike the
functional clock gates. With it on ``scan_en`` the gate would still be open
when ``scan_en`` falls in a high phase of ``clk``, and an extra edge would
reach the core at the start of capture. The tester keeps this order:

* ``scan_mode`` changes only while ``scan_en`` is low, and ``scan_en`` rises
  at least three ``clk`` cycles after ``scan_mode``;
* ``scan_clk`` is low whenever ``scan_en`` changes;
* ``scan_en`` stays low for at least six ``clk`` cycles in capture, and the
  ring-domain ``scan_clk`` pulse comes after them.

Test
----

* 20 scan chains: chains 0 to 3 are the top's own flops (core and ring
  domain), chains 4k + 4 to 4k + 7 are lane k's four chains. Each chain is
  within 10% of the longest. The TAP and the clock controller are not
  scanned.
* Chains are stitched by a project script in placement order. No chain ends
  on a synchronizer's first stage. A lockup latch (sg13g2_dllrq_1) sits
  wherever a chain passes from one clock domain or clock-gate branch to
  another.
* Clock gates are sg13g2_slgcp_1 with the test enable on ``scan_en``.
* MBIST runs all 18 macros at once from one TAP instruction and reports
  every macro within 8,000 ``clk`` cycles: 5,120 for the 512-word macros,
  2,560 for the 256-word ones.
* MBIST destroys the tables and buffers, so the block is reset and the
  tables reloaded after it.

Floorplan
---------

The top is a 2:1 rectangle. The lanes form a 2x2 array with a horizontal
spine of top logic between the rows and a vertical channel of at most 30 um
between the columns. A column of top rows 60.48 um wide runs along the
west edge from the south edge to the spine for the clock trunk and the south
ports. It holds no logic above the clock controller's corner, so its tracks
serve the trunk and the port nets alone. A column of about 30 um (63 sites)
left the port nets and the trunk some 130 vertical tracks, too few for about
100 port nets and the trunk, and the top's global route did not converge
(review row R24).

* ``u_lane0`` bottom left (R0), ``u_lane1`` bottom right (MY), ``u_lane2``
  top left (MX), ``u_lane3`` top right (R180). Each lane's own north edge
  faces the spine, and its pins, clock included, sit in one field at the
  east end of its north edge, so the four pin fields meet at the middle of
  the spine.
* Inside a lane: the TTI buffers side by side along the south edge, mirrored
  (MX) so their pins face north; the frame buffers side by side along the
  north edge from the west end, pins facing south; logic in the band
  between; the pin field in the gap east of the frame buffers.
* ``sym_`` and ``tfci_`` pins on the west edge at the spine, ``dec_`` pins on
  the east edge at the spine; ``clk``, ``scan_clk``, ``ring_``, ``tap_`` and
  ``scan_`` pins on the south edge at the southwest corner. The two top
  macros sit in the spine with their pins toward its logic.
* The lane's abstract covers its wires on Metal1 to Metal5 with
  obstructions, so top nets may cross a lane where it has none. Metal3 and Metal4 are blocked
  for the top over a 2 um band along each lane's pin field, so that the
  lane's Metal2 pins are reached from the spine on Metal2 and no top via
  lands beside a lane wire that ends at a pin (run 10 had two such faults).

Sizes are derived from the first synthesis in the section below.

Sizing
~~~~~~

Utilization is standard-cell area, fill and decap excluded, over core area
less macro and partition footprints, on the final database: 52% in a lane
and 54% at the top. Each level is sized from its scanned synthesis area
times 1.2. The macros are 685.49 x 219.77 um (frame buffer),
784.48 x 191.34 um (TTI buffer), 784.48 x 118.78 um (TFCS) and
416.64 x 118.78 um (rate-matching parameters).

P is 4 in this release. The requirements accept P = 2 to 4 once trial
synthesis gives the area, with a frame target of 2,400/P + 80 cycles for the
P chosen (680 cycles at P = 4, 880 at P = 3 and 1,280 at P = 2). P = 4 was
kept without a trial synthesis at P = 2 or 3, and no measured area supports
the choice.

The first synthesis gave
26,051 cells a lane (buffers aside) against the estimate of 17,000, and
29,704 of the top's own against 12,000, with 4,923 and 8,210 flops. The top's
chains would then have been 65% longer than a lane's, so the region state
moved into the lanes and the merger's queues were shared (review row R19).
The design now synthesizes to 28,118 cells and 5,593 flops a lane and
25,481 cells and 5,498 flops at the top. ``scripts/derive_floorplan.py``
takes the outline from the two synthesized netlists:

* Lane: scanned area 555,372 um2, so 1.2 x 555,372 / 0.52 = 1,281,629 um2 of
  free core plus 601,505 um2 of SRAM. A core of 2,076.48 x 907.20 um holds
  it, and the outline is 2,087.04 x 922.32 um with margins of 7.56 um (two
  rows) north and south and 5.28 um east and west.
* Top: scanned area 526,774 um2, so 1,170,608 um2 of free area at 54%. The
  die width is the west column (60.48 um), two lanes and the channel
  between them. For each lane height in whole rows the lane's width follows
  from its core area, the spine takes whole rows that bring the die within
  0.005 of 2:1, and the shape whose top free area comes closest to the
  target is taken. The die is 4,264.32 x 2,128.14 um (ratio 2.004) and the
  channel 29.76 um. The outline leaves the top 1,232,726 um2 of free area,
  5% more than the target, because the lane's height moves in whole rows
  and the channel must stay under 30 um. The top is expected at 51% with
  the growth of 1.2, and at about 53% with the growth of 1.24 that run 5
  showed up to the clock tree (review row R25).
* Top logic is placed in the spine and in the column beside lane 2. The
  channel holds no cells, and the column south of the spine holds only the
  clock controller and the trunk, yet both count in the free area as the
  utilization is defined (review row R27).
* The lanes' TopMetal1 straps have a pitch of 30.24 um, centred on the
  lane, and the east lanes sit a whole number of pitches from the west
  ones, so the top's own TopMetal1 straps fall between the lane straps in
  both columns.

These figures come from run 6 (RTL of commit 54de168) and move with the RTL. The outline is locked
only after the first routed pass.

The reader's narrower jobs and the scheduler's overlapped emission (review
row R28) bring the lane to 28,589 cells and 5,633 flops, 560,927 um2
scanned, and the top to 26,194 cells and 5,557 flops, 535,515 um2 scanned.

At P = 4 the lane is well off its estimate of 17,000 cells, and the top off
its estimate of 12,000. Sign-off counts buffers and tie cells as well, which
gives 35,805 cells a lane and 29,044 at the top.

The tables below split both levels by unit. ``make unit-table`` synthesizes
the same RTL with the flow's own script and settings, keeps every module
(``SYNTH_HIERARCHICAL``), and counts the cells under each instance as
``scripts/count_cells.py`` counts them. Logic cannot merge across a kept
module boundary, so the totals come out slightly above the flat netlists,
while the flop counts agree exactly.

Three lane units scale with P:

* In the second deinterleaver, the drain of six columns a cycle, the output
  queue of 18 symbols and the take multiplexer scale. The double block
  buffer (1,800 flops) does not depend on P.
* In the rate dematcher, the accumulator update for k = 1 to P, the symbol
  take and the sums scale. The segment records do not.
* In the first-deinterleaver writer, the placement of up to P values into the
  column word scales. The word register and its write port do not.

The last table is an estimate. It keeps every other unit and the flops named
above as they are, and scales the rest of the three units in proportion to P.
The dematcher's comparisons grow faster than P, which makes its real saving
larger than shown. The logic around the block buffer is counted as scaling,
which makes the deinterleaver's real saving smaller. Even at P = 2 the lane
stays about a third above 17,000 cells, because most of it lies in units that
do not depend on P, chiefly the TTI reader and the block buffer. A smaller P
would not bring the lane to its estimate, and it would cost frame time.

.. include:: unit_sizes.rst
On the frozen outline that is 1.2 x 560,927 / 1,282,278 = 52.5% in a lane
and 1.2 x 535,515 / 1,232,726 = 52.1% at the top, before the offsets that
the final databases showed against these projections.

Power
-----

A lane has Metal1 rails, Metal5 straps that cross the SRAMs' Metal4 supply
pins, and TopMetal1 straps as its supply pins. The lane's TopMetal1 straps
leave tracks free at a fixed pitch for the top's own TopMetal1 straps. The
top has TopMetal2 straps running east to west, joined to the lanes'
TopMetal1 pins, and its own TopMetal1 and Metal5 grid. Supply enters at five
taps per rail on TopMetal2 along the north edge.

Static IR drop is at most 2% per rail at 1.25 times the heavier load, so
1.6% at the load itself, shared as 1.1% at the top (taps to lane pins) and
0.5% in a lane.

Timing budgets
--------------

* Core clock insertion at most 5.1 ns and skew at most 0.7 ns over every
  sink across the hierarchy: top trunk to the lane clock pins 2.7 ns, inside
  a lane 2.1 ns, skew 0.3 ns in each. Skew is taken on the mean of early
  and late arrivals, as sign-off takes it.
* The top's clock leaves the controller at the southwest corner through a
  trunk of six strong buffers, evenly spaced at most 700 um apart, up the
  west column and along the spine to the middle of the channel. The spine's
  sinks hang on tap buffers 350 um apart, joined to the trunk's end by one
  tree, so every tap is reached at the same depth. The lane pins hang on
  the trunk ahead of its last buffer through a branch of their own, built
  after the tree, whose delay buffers make them
  lead the top's registers by the lane's insertion as its timing view gives
  it. The tree builder does not credit that insertion, so lane pins left in
  its tree were delayed to the top's registers. Each lane pin has a buffer
  of its own beside it, because the view is timed at a sharp clock edge.
* The top's clock gates are placed at the centre of the registers that they
  clock, so that the weak gate cell drives a short wire, and the gated
  branches arrive where the tree builder balanced them.
* SRAM clock-to-output is 6.4 to 6.7 ns at the slow corner, about 7.0 ns
  with the 5% derate, leaving about 1.2 ns. Every SRAM output goes straight
  into a flop, and nothing else reads the raw output.
* SRAM input hold at the slow corner is 0.85 ns on address and control and
  1.03 ns on data and mask, so every SRAM input net needs padding. The RTL
  keeps such nets few: masks are shared by byte, and BIST data is one net a
  macro.
* Setup uncertainty 0.25 ns, hold 0.05 ns, 5% OCV, slow corner
  slow_1p08V_125C, hold also at fast_1p32V_m40C, in all four modes.
