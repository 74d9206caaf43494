Dunoon-DM specification
=======================

Dunoon-DM is the probabilistic-shaping distribution matcher and dematcher for
one slice of a 118 GBd dual-polarization PCS-64QAM DSP. The DSP carries 40 such
blocks, and each one serves 3 of the 120 symbol slots, so the block handles 3
symbols per clock at 985 MHz. Each symbol has four real dimensions (XI, XQ, YI,
YQ) and each dimension carries a 2-bit amplitude label, so each direction moves
12 labels per clock with the planned ``LANE_PAIRS`` of 3. The signs come from
FEC parity outside the block.

Each amplitude bit (level 0 and level 1 of a label) is shaped by a
constant-composition binary matcher of length n = 32 with a programmable ones
count, k0 for level 0 and k1 for level 1, each from 0 to 16. An index word of
b(k) = floor(log2 C(32, k)) bits selects one of the C(32, k) codewords.

===== === === === === === === === === === === === === === === === === ===
k      0   1   2   3   4   5   6   7   8   9  10  11  12  13  14  15  16
b(k)   0   5   8  12  15  17  19  21  23  24  25  26  27  28  28  29  29
===== === === === === === === === === === === === === === === === === ===

We write P for ``LANE_PAIRS`` (engine pairs per lane, set once in
``dm_pkg``, 2 to 4 accepted) and S = b(k0) + b(k1) for the bits of one pair.

Algorithm
---------

The matcher unranks. At position j = 0..31 an engine holds the index x and the
ones still to place w. With c = C(31 - j, w) it emits 1 and sets x = x - c and
w = w - 1 when x >= c, and emits 0 otherwise. Position 0 is sent first.

The dematcher ranks. It starts at x = 0 and w = k, and for every received 1 at
position j it adds C(31 - j, w) to x before it decrements w. At w = 0 a
received 1 adds C(31 - j, 0) = 1, leaves w at 0 and marks the frame's
composition as wrong. The recovered word is x[b-1:0].

A coefficient row r holds C(r, w) for w = 0..16, 17 entries of 30 bits (510
bits, entry w at bits [30w+29:30w]). Rows 0 to 31 are used. The largest entry
is C(31, 15) = 300,540,195. Rows are loaded over the register ring, so the
tables are software's, and the model and the testbench load the binomial
table.

For example, with k = 1 and x = 3 the first decision compares 3 with
C(31, 1) = 31 and emits 0, and so on until position 28, where C(3, 1) = 3 gives
a 1 and x = 0. The codeword has its single 1 at position 28, and ranking it
gives C(3, 1) = 3 back.

Frames and records
------------------

All 4 x P x 2 matcher engines run in lockstep. A frame is 32 clocks in which
every engine emits one codeword. It consumes one record, the index words of
all engines in the order pair, lane, level, each b(k) bits, LSB first, packed
without gaps. Pair p of lane l therefore occupies record bits
[S(4p + l), S(4p + l) + S), with its level 0 word first. Lanes are numbered XI,
XQ, YI, YQ = 0..3. The record is R = 4PS bits long and is carried in
W = ceil(R / 32) payload words. A record always starts on a new payload word,
and the unused top bits of its last word are ignored on TX and zero on RX.
For P = 3 and k0 = k1 = 16 a record is 696 bits in 22 words. With k0 = k1 = 0
the record is empty (W = 0).

A level with k = 0 has b = 0, its index is 0 and its engine emits zeros.

Label a = P x lane + pair sits on bits [2a+1:2a] of the amplitude buses, as
{level 1, level 0}. ``tx_amp_sof`` and ``rx_amp_sof`` mark position 0 of every
frame. The dematcher finds frame boundaries only by sof.

The RX payload uses the same record, one record per received frame that
reaches position 31, errored frames included, so that the downstream word
count never slips.

Clocks, resets and modes
------------------------

============ ============= ======================= ==================
clock        port          functional              scan shift
============ ============= ======================= ==================
clk          ``clk``       985 MHz (1015 ps)       100 MHz
ring_clk     ``ring_clk``  125 MHz, asynchronous   100 MHz
============ ============= ======================= ==================

The sign-off modes are func and shift. Only the top has two clock domains,
and every crossing sits in the ring node. ring_clk may stop, without
glitches, while no message is in flight at this node. The datapath and the
registers need only clk.

``rst_n`` (core) and ``ring_rst_n`` (ring) are asynchronous active-low inputs.
The top synchronizes each into its own domain with asynchronous assertion and
synchronous release (two flops), and distributes the result as a synchronous
reset, registered again at every partition input. The handshake outputs
``tx_pl_ready``, ``rx_pl_valid``, ``tx_amp_valid`` (with ``tx_amp_sof``) and
``ring_out_valid`` are gated by the asynchronous reset, so they drop in the
cycle the reset asserts, and no port accepts or offers a transfer while the
logic behind it is in reset. ``tx_amp_valid``, ``tx_amp_sof`` and
``tx_amp_data`` at the east edge are gated by a second ``rst_n`` synchronizer
placed beside them, because a gate fed from the west strip, 420 um away,
missed the output budget. It may release one clk cycle apart from the first
one, which changes nothing at the ports, because the amplitude registers
behind it stay cleared for at least 8 cycles after the reset ends. In the same way ``tx_amp_data``,
``rx_pl_data`` and ``ring_out_data`` are zero whenever their valid is low.
Datapath flops have no reset, because no ASAP7 scan flop has an asynchronous
one, and the reset forces every clock gate open so that gated control flops
are reset too. With ``test_mode`` high the synchronizers are bypassed and the
reset pins drive the resets directly, so a low ``rst_n`` or ``ring_rst_n``
acts at once on the handshake outputs and reaches the distribution registers
at the next edge of their clock. During shift (``scan_en`` and ``test_mode``
high) the tester holds both reset pins high. They then reach only the
bypassed synchronizers, the distribution registers' functional inputs and
the gates on the handshake outputs, none of which lies on a chain, so the
shift mode is timed with both pins held at 1.

What each reset does:

* ``rst_n`` alone clears the core domain: configuration (run = 0, k0 = k1 = 0),
  counters, the frame scheduler, unpacker, packer, every partition's control
  state and the core side of the ring handshake. Coefficient tables and the
  index buffer keep their contents. A ring request reaches the core at the
  clk edge at which the third stage of the request synchronizer takes its
  toggle. One that reaches it before the clk edge at which the reset ends is
  completed with status 2 (core in reset) and no access, and one that reaches
  it at that edge or later is performed.
* ``ring_rst_n`` alone clears the ring node: its message parser, the request
  toggle and any access in progress, whose response is never sent. The core
  side then completes the toggle handshake without an access.

Minimum reset lengths, with both clocks running:

* ``rst_n`` low for at least 16 clk cycles. Two cycles pass the synchronizer,
  one the partition input registers, one the partitions' own control
  registers, and the ring handshake needs the core side held for three
  synchronizer stages. 16 leaves margin for all of them.
* ``ring_rst_n`` low for at least 4 ring_clk cycles (32 ns). Two cycles pass
  its synchronizer and the core side must see the ring reset flag for at
  least three clk cycles before the cleared request toggle reaches it.

A reset ends for the core at the third clk edge after ``rst_n`` rises (two
synchronizer edges and the distribution register), and for the ring node at
the third ring_clk edge after ``ring_rst_n`` rises. Every port accepts a
transfer in the first cycle after its reset ends.

No request or broadcast may reach the ring node until both resets have been
applied with both clocks running. Until then the two sides of the ring
handshake can disagree, and the node can drop a request without a response
or pass a broadcast on without performing it.

Every core access, table accesses included, completes within 20 clk cycles,
well inside the minimum ring reset, so a ring reset can never end while the
core still works on an access that the ring side has forgotten.

Top ports
---------

=========================== ===== ====== ========================================
port                        dir   width  budget (func)
=========================== ===== ====== ========================================
``tx_pl_data``              in    32     west, 45% of clk (457 ps)
``tx_pl_valid``             in    1      west, 45%
``tx_pl_ready``             out   1      west, 45%
``rx_pl_data``              out   32     west, 45%
``rx_pl_valid``             out   1      west, 45%
``tx_amp_data``             out   8P     east, 40% of clk (406 ps)
``tx_amp_valid``            out   1      east, 40%
``tx_amp_sof``              out   1      east, 40%
``rx_amp_data``             in    8P     east, 40%
``rx_amp_valid``            in    1      east, 40%
``rx_amp_sof``              in    1      east, 40%
``ring_in_data``            in    16     south, 40% of ring_clk (3.2 ns)
``ring_in_valid``           in    1      south, 40%
``ring_out_data``           out   16     south, 40%
``ring_out_valid``          out   1      south, 40%
``clk``, ``rst_n``          in    1      southwest corner
``ring_clk``                in    1      south
``ring_rst_n``              in    1      south
``scan_en``, ``test_mode``  in    1      south, 40% of 10 ns in shift
``scan_in``                 in    4      south, 40% in shift
``scan_out``                out   4      south, 40% in shift
=========================== ===== ====== ========================================

Every top port is registered in the top next to its pins. Inputs are driven
by BUFx4_ASAP7_75t_R and outputs load 5 fF. Scan chain 0 runs through lanes XI
and XQ, chain 1 through YI and YQ, chain 2 through the dematcher and the top's
own clk flops, and chain 3 through the top's ring_clk flops.

TX path
-------

The unpacker keeps all bit accounting. A payload word and its valid are
captured in the payload input register, which sits in the west strip beside
the payload pins. The per-lane capture controls for that word index are
already waiting in registers, and the registered valid qualifies them, so
word and controls travel along the mid channel as one broadcast stream from
registers, and no capture control depends on the ``tx_pl_valid`` pin. Each
lane appends its own bits to a stream accumulator and writes at most one
64-bit index buffer entry per payload word.
An entry holds the stream bits of one pair, aligned at bit 0, or of two pairs
when S = 5 (bits [4:0] and [9:5], with bit 63 set), because only for S = 5 can
one word complete two pairs of one lane. The lane reads entries back into a
next-index register per engine pair, and every engine loads its index at the
frame boundary.

For one lane and one payload word the controls are run 0 (first bit ``lo0``,
``len0`` bits), run 1 (``lo1``, ``len1``, used only when S = 5) and two commit
flags: a pair ends with run 0, a pair ends with run 1. For S >= 8 a word holds
one run of each lane and never completes one pair and starts the next of the
same lane. At S = 8 pairs end only on byte boundaries, S = 9 and 11 never
occur, and for S >= 10 the next pair of the lane starts 3S >= 30 bits after a
pair end that lies at least 2 bits into a word. The reference model checks
this for every composition.

Frame scheduling. Let the first label of frame n be on ``tx_amp_data`` in
cycle s(n). A record whose last word is accepted in cycle c starts its frame
with the first label in cycle c + 8, so s(n + 1) = max(s(n) + 32, c + 8).
``tx_pl_ready`` is high while run is 1, the next record is incomplete and the
cycle is at least s(n) + 25 - W, so an always-valid source sees exactly the W
cycles that end 8 cycles before s(n) + 32. Because ready comes from a port
register, its next value is computed from the raw ``tx_pl_valid`` pin, so that
ready is low in the cycle after the record's last word is accepted. The ready
register sits beside the pins with the input register and is the only register
that the pin reaches. Ready and the W = 0 frame start see run one cycle late,
so ready can still be high in the first cycle in which run reads 0. A word
taken in that cycle is handled as if run were still 1: if it ends its record,
that record's frame runs, and otherwise its incomplete record is dropped. With
W = 0 a frame can start in that cycle. The unpacker and the scheduler see each
accepted word one cycle later in the input register, together with the run
state of the cycle in which it was accepted, so frame starts, the lane clear
and the busy status keep the cycles given here. The scheduler counts the
window from the last frame_start, so after reset, or once 31 - W cycles have
passed since the last frame, the window is open at once. A record that is late
delays its frame, and ``tx_amp_valid`` stays low until the frame starts.
TX_LATE counts a frame that starts more than 32 cycles after the previous one,
not the first frame after run rises. With W = 0 the record is always complete,
the first label comes 8 cycles after the first cycle in which run reads 1,
frames follow every 32 cycles, no payload word is taken, and no frame starts
after the first cycle in which run reads 0.

TX pipeline, counted from the cycle in which the last word of a record is
accepted (cycle 0):

===== ============================================================
cycle register holding the value
===== ============================================================
1     payload input register (top), capture controls qualified
2     lane input register
3     index buffer write (entry in the 1R1W macro)
4     index buffer read data
5     next-index register
6     engine registers x, w, c (frame boundary)
7     first decision in the lane output register
8     top port register, first label on ``tx_amp_data``
===== ============================================================

The latency is 8 clocks for every composition, one under the limit of 9. The
scheduler sends ``frame_start`` to the lanes so that it is in their input
register three cycles before the boundary, in time to fetch row 31.

Engine loop. Registers x (30 bits), w (5 bits) and c feed d = x - c. The
borrow gives the bit, and the bit selects x or d, w or w - 1, and the next
coefficient between ROW[w] and ROW[w - 1], which two 17:1 multiplexers take
from the row register in parallel with the subtract. At position 31 both
multiplexers select with k, and x and w load the next index and k at the
boundary, so the first decision of every frame uses C(31, k). The row register
holds row 30 - j while position j is decided, and row 31 in the cycle before
a boundary. The row sequence does not depend on data.

RX path
-------

The dematcher takes ``rx_amp_data``, ``rx_amp_valid`` and ``rx_amp_sof`` from
the top's port registers. The row address for a sample is computed from that
sample's own sof and valid and the position counter (31 for a sof, else the
next position), in the same cycle in which the dematcher input register
captures it. The address and its read strobe (valid and run) are registered
once more beside each table copy, and the samples wait one clock in a
matching stage. The strobe register is reset. In the third pass the
sample's address path missed setup by 115.8 ps, mostly because the memory
clock pins were 270 ps ahead of the registers against which the input
budget counts. The register moves the capture into the registers' clock
window whatever the memories' clock. Table accesses bypass the register, so
a table read still answers in four cycles. No row is fetched ahead of
its sample, so a sof at any position starts the new frame with the right
rows.

Each table copy has two row registers, one beside each lane's six ranking
engines (XI and XQ for copy A, YI and YQ for copy B). Both take every row
load and every entry write, so they always hold the same row and the engines
see no difference. A row store writes each memory from the register beside
its pins (the low memory from the first, the high memory from the second),
and a table read returns the entry from the first. A single row register
feeding all twelve engines of a copy could not be routed
(``runs/dm_dematcher/route_cause.rst``).

Each ranking engine holds x (30 bits) and w and adds ROW[w] when its bit is 1.
At position 31 the final sums go straight into a frame-end holding register
per engine, because the next frame's position 0 can follow in the next clock.
One clock later each pair is packed into an item of S bits (level 0 word in
the low b0 bits) and checked. The dematcher then sends the record to the top's
packer as blocks: the first block holds the first n = ceil(32 / S) items, so
it alone fills the first payload word, and later blocks hold min(n, 2) items,
read from the two word buffers, which take the items two per clock with even
items in buffer 0 and odd items in buffer 1. A block is at most 62 bits. The
dematcher keeps a copy of the packer's fill and sends a block only when at most
31 bits would remain after that cycle's word.

RX pipeline, counted from the cycle of the frame's last received amplitude
(cycle 0):

===== ============================================================
cycle register holding the value
===== ============================================================
1     top port register
2     dematcher input register and the row address registers
3     row address taken by the macros, sample stage
4     row registers and last sample stage
5     frame-end holding register (last accumulation)
6     packed items and checks
7     dematcher output register, first block
8     packer accumulator (top)
9     top port register, first word on ``rx_pl_data``
===== ============================================================

The latency is 9 clocks for every composition with W > 0, one under the limit
of 10. With frames back to back, the last word of a record leaves by cycle 38
at the latest (P = 4, S = 57 or 58), before the next frame's first word in
cycle 41. For short pairs later blocks carry only 2S bits, so words of a
record can have gaps of several cycles.

Frame and sof rules. A sample with valid and sof is position 0 and starts a
new frame. If a frame was in progress, it is dropped and counted as a sof
error. After position 31 the dematcher expects a sof. A valid sample without
sof while no frame is in progress is ignored, and the first such sample after
a frame end is counted as a sof error. At position 31 the
composition check requires w = 0 in every engine and no excess one, and the
range check requires x < 2^b. Each failing frame counts once in its error
counter and is delivered as decoded. A received 1 on a level with k = 0 gives
x = 1 >= 2^0, so that frame counts both a composition and a range error.
Samples are ignored while run is 0.

Register ring
-------------

The ring passes 16-bit message words through all 40 blocks on ring_clk.
Messages, the address map and collision outcomes are given in the interface
specification. The node forwards each word with two cycles of delay and
consumes a request whose hop count is 0. It turns each request for this block
into one core-domain access through a toggle handshake with address, data and
operation held stable, and sends the response in the request's place.

Handshake. The ring side owns the request toggle and the core side the
acknowledge toggle. The ring side starts an access only when the
synchronized acknowledge equals its request, then flips the request. The core
side synchronizes the request through three flops and the ring reset flag
through two, so it sees a ring reset before the toggle that the reset cleared.
While the core is in reset, or sees the ring in reset, the acknowledge copies
the synchronized request without an access, and the response status records
it. Otherwise a difference between the synchronized request and the
acknowledge starts exactly one access, and the acknowledge flips when the
response data are stable. Ring reset clears the request toggle. Response data
are held in core registers that change only when the acknowledge flips, so
they are stable when the ring side reads them.

Configuration. ``run``, ``k0`` and ``k1`` live in the core domain. k0 and k1,
like the tables, are written only while run is 0 and busy is 0, and other
writes are refused with an error status. When run clears, tx_pl_ready drops
one cycle later, an incomplete record is dropped, a complete record's frame
still runs, incomplete RX frames are dropped, complete ones are delivered, and
then busy clears. The first record after run rises starts at the first
accepted payload word.

Tables are written row by row. A write of entry w (0..16) sets 30 bits of the
addressed copy's row register, and a write of entry 31 writes the row register
into the copy's macros at the addressed row. A read loads the addressed row
into the row register and returns entry w. A broadcast write reaches all six
copies (four lanes, dematcher copies A and B). The 64x256 macros have no write
mask, so a row is always written whole. Rows 32 to 63 are not used by the
datapath and can be written and read.

Partition interfaces
--------------------

Both partitions run on clk alone. ``rst`` is active high and synchronous, and
each partition registers it once more at its input. Static configuration
(``cfg_k0``, ``cfg_k1``) changes only while run is 0 and busy is 0.

dm_lane (four copies, no parameter override):

================ ===== ====== ==================================================
port             dir   width  function
================ ===== ====== ==================================================
``clk``          in    1      core clock
``rst``          in    1      synchronous reset
``scan_en``      in    1      scan shift enable, also clock gate test enable
``scan_in``      in    1      scan chain input
``scan_out``     out   1      scan chain output (0 in RTL, stitched later)
``cfg_k0``       in    5      level 0 ones count
``cfg_k1``       in    5      level 1 ones count
``tx_clear``     in    1      clears stream accumulator, buffer pointers and
                              next-index state (top holds it while TX is idle
                              and run is 0)
``pl_word``      in    32     broadcast payload word
``cap_valid``    in    1      pl_word carries bits of this lane
``cap_lo0``      in    5      run 0 first bit in pl_word
``cap_len0``     in    6      run 0 length, 0..32
``cap_lo1``      in    5      run 1 first bit (S = 5 only)
``cap_len1``     in    3      run 1 length, 0..5
``cap_commit``   in    2      [0] a pair ends with run 0, [1] with run 1
``frame_start``  in    1      the frame boundary is three clocks after the
                              edge that samples this high
``amp``          out   2P     labels, pair p at [2p+1:2p] as {level 1, level 0},
                              registered, zero outside frames
``tbl_req``      in    1      table access strobe for this lane
``tbl_write``    in    1      1 write, 0 read
``tbl_row``      in    6      row
``tbl_entry``    in    5      entry 0..16, or 31 to write the row
``tbl_wdata``    in    30     write data
``tbl_ack``      out   1      access done (one-cycle pulse)
``tbl_rdata``    out   30     read data, valid with tbl_ack
================ ===== ====== ==================================================

The capture inputs, ``tx_clear``, ``frame_start`` and the table inputs are
registered at the lane input. The stream bits of one word are appended in the
order run 0, run 1, and a commit writes the completed pair (or both pairs) as
one entry. A run that continues a pair always starts at bit 0 of the word
(``cap_lo0`` = 0), which the record format guarantees and the lane relies on.
The reader stops once all P next-index registers hold the next frame and goes
on after the boundary. At the boundary x takes the next index masked to b
bits, so a level with k = 0 emits zeros even before any entry was written.

``frame_start`` pulses are at least 32 cycles apart. The row fetch always ends
on row 31, and after a table read the row register holds the read row until
the next ``frame_start``. ``cfg_k0`` and ``cfg_k1`` pass two register stages in
the lane and are stable at least 3 cycles before the first ``cap_valid`` or
``frame_start``.

A table access answers with ``tbl_ack`` three clock edges after ``tbl_req``,
whatever its kind, and only one access is outstanding at a time. ``tbl_rdata``
is zero except for reads of entries 0 to 16.

dm_dematcher:

================ ===== ====== ==================================================
port             dir   width  function
================ ===== ====== ==================================================
``clk``          in    1      core clock
``rst``          in    1      synchronous reset
``scan_en``      in    1      scan shift enable
``scan_in``      in    1      scan chain input
``scan_out``     out   1      scan chain output (0 in RTL)
``cfg_k0``       in    5      level 0 ones count
``cfg_k1``       in    5      level 1 ones count
``rx_enable``    in    1      run; while 0, samples are ignored and a frame in
                              progress is dropped
``amp_data``     in    8P     from the top's RX port register
``amp_valid``    in    1      from the top's RX port register
``amp_sof``      in    1      from the top's RX port register
``blk_valid``    out   1      a block is on blk_data
``blk_data``     out   64     block bits, LSB first
``blk_bits``     out   7      number of block bits, 1..62
``blk_first``    out   1      first block of a record
``blk_last``     out   1      last block of a record
``err_comp``     out   1      pulse per frame with a wrong composition
``err_range``    out   1      pulse per frame with an index out of range
``err_sof``      out   1      pulse per sof error
``frame_done``   out   1      pulse per frame delivered
``busy``         out   1      a frame is in progress or blocks remain
``tbl_req``      in    1      table access strobe
``tbl_copy``     in    2      [0] copy A, [1] copy B (both for broadcast)
``tbl_write``    in    1      1 write, 0 read
``tbl_row``      in    6      row
``tbl_entry``    in    5      entry 0..16, or 31 to write the row
``tbl_wdata``    in    30     write data
``tbl_ack``      out   1      access done (one-cycle pulse)
``tbl_rdata``    out   30     read data (copy A when both are selected)
================ ===== ====== ==================================================

The top's packer works as follows in each cycle with fill F. If F >= 32 one
word leaves and E = F - 32; otherwise, if a flush is pending and F > 0, the
remaining bits leave as one zero-padded word and E = 0; otherwise E = F. A
block is appended at E, ``blk_last`` sets the flush, and the flush stays
pending only while E is not 0. The dematcher sends a block only when E <= 31,
and a record's first block only when E = 0, which can be the cycle of the
previous record's padded word. ``blk_data`` and ``blk_bits`` are zero while
``blk_valid`` is low.

Inside the dematcher each engine keeps x as three 10-bit segments whose
carries enter the next segment one clock later, so each clock has a 10-bit
add after the 17:1 multiplexer. The holding register keeps the two pending
carries, and the item stage adds them before masking, so the cycle counts
above are unchanged. w is kept one-hot. The word buffers take one item each
per clock from cycle 6, starting after the first block's items, with each
record in its own half of the buffer. The second block leaves in cycle 9.

``frame_done`` pulses once for every frame that reaches position 31, errored
frames included and also when W = 0 (then no block is sent), in cycle 6
together with ``err_comp`` and ``err_range``. ``err_sof`` is a registered pulse
in cycle 2. Only a frame end arms the stray-sample check, and counting a
stray disarms it, so no sof error is counted after reset or after run
returns until the first frame has ended. Samples already in the input or
sample stage when ``rx_enable`` falls still finish, so a frame whose position
31 was accepted is delivered. A dematcher table write answers two cycles
after ``tbl_req`` and a read four, and ``tbl_rdata`` is zero outside the ack
cycle. ``busy`` is registered and lags the internal state by one clock. It
is high from the cycle after a sof is captured until the frame's record has
left the dematcher, with no gap between the stages.

Memories and wrappers
---------------------

============================ =================== ========================================
wrapper                      macro               use
============================ =================== ========================================
``dm_row_ram``               fakeram7_64x256 x 2 one coefficient table copy (510 of 512 bits)
``dm_index_buffer``          fakeregfile_64x64   lane index buffer, dematcher word buffers
``dm_clock_gate``            ICGx1_ASAP7_75t_R   engines, row registers, table write logic
``dm_sync``                  two flops           every crossing and reset synchronizer
============================ =================== ========================================

Both macros read synchronously: the address is taken at the clock edge and
the data follow 218 ps later (the macros' only timing view is typical, so
every figure that rests on it is an estimate). A read and a write of one address at the same
edge return the old data. The datapath never does that.

Floorplan
---------

The outline is twice as wide as tall, 429.84 x 214.92 um (7960 sites by 796
rows), with partitions at 46% utilization. Every gap between two partitions, or between a partition and
the die edge, is a channel of at most 12 um, and the top's own cells are
placed in those channels. TX data flow west to east along the north band and
RX data east to west along the south band.

Each lane is 93.312 x 138.78 um, with both 64x256 macros in a column on its
east side, pins facing the engines, and the index buffer and all signal pins
on its south edge. Lanes are 11 um apart and the mid channel is 11 um. The
dematcher is 406.944 x 65.34 um with its RX inputs at its northeast corner
and its blocks leaving at its west edge. In each table copy the two memories
stand back to back with their pins facing out, and each lane's six ranking
engines and their row register sit in a group region against one memory's
pin edge. From west to east the dematcher holds group XI, copy A's memories,
group XQ, the middle (drain, word buffers, table port and input stage),
group YI, copy B's memories and group YQ. Each group region is 52 um wide,
the middle about 61 um, and the word buffers stand in one column at the
middle's east side, pins facing the drain. Each row register takes the near
memory's read data at its door and the far memory's over both memories on
M6, the only east-west layer that the memories leave free (they block M1 to
M4), and through the strip above them. The group regions are inclusive
fences during global placement only.

The sizes follow from the first placements. A lane core (1.08 um inside the
die on every side) of 12,453 um2 holds its cells and three macros at 46%.
The dematcher came out at 5,042 um2 of cells, more than the first estimate,
and with its six macros (6,692 um2) it needs a core of 25,500 um2. With the
12 um west strip and east channel, the 11 um gaps and mid channel, the die is
57 + 4 w wide and h + 11 + d tall for a lane of width w and height h and a
dematcher of height d. Holding both areas and the 2:1 ratio gives w = 93.3,
h = 138.8 and d = 65.3 um. The channels are then set on the grids, so that
every partition origin is a whole site and row and lies on the M5 track grid
(0.432 um steps across, 0.27 um rows up): the west strip is 11.664 um, the
gaps between lanes and the east channel 11.232 um and the mid channel 10.8 um,
all under the 12 um limit. The lanes sit at x = 11.664, 116.208, 220.752 and
325.296 um and y = 76.14 um, and the dematcher at (11.664, 0). The first
estimate was 419 x 209.5 um with 90.5 x 143 um lanes and a 395 x 55.6 um
dematcher.

Macros sit against the partition core's edge, and rows keep 3 um clear beside
a macro and 1 um above and below it. A larger halo on both sides would not
fit, because the dematcher core (63.18 um tall) leaves only 16.38 um beside a
46.8 um macro. The west strip (12 um) holds the
payload ports, the unpacker in its north part, the packer in its south part
and the ring node at its southwest end, with the ring, scan and clock pins on
the south edge below it. The payload input register and the ready register
are held to a region of the strip beside the payload pins. The east channel
holds the TX and RX amplitude port registers, and the east reset
synchronizer is held to a region of it beside the TX amplitude pins.

The clock trunk runs from the southwest pin up the west strip and along the
mid channel to each partition's clock pin. Every clk sink of the block
(registers, clock gates' flops and memory clock pins, at every level) must
arrive within 100 ps of every other at SS and at FF, and none later than
595 ps at SS. Arrivals are taken midway between the early and the late
arrival at each pin, as sign-off takes them, so the 5% derates cancel. We
build to a common target of 540 ps at SS, which keeps the window's late edge
(560 ps) under 595 ps even with the late derate (588 ps), and share it out
as follows.

======================================== ===================== =========================
segment                                  SS target             note
======================================== ===================== =========================
clk pin to each lane's clock pin         240 ps                trunk and tap
lane clock pin to its registers          300 ps, +-20 ps        memories inside the same
                                                               window
clk pin to the dematcher's clock pin     215 ps                middle of its north edge
dematcher clock pin to its registers     325 ps, +-20 ps        spine along the partition,
                                                               memories in the window
the top's own registers                  540 ps, +-20 ps        one group, fixed target
every clk sink, flat                     520 to 560 ps          inside the 100 ps window
======================================== ===================== =========================

The top's registers are balanced to the fixed target, not to the slowest
partition, and each partition's clock pin tap is delayed so that its own
insertion lands on the target. All of the top's own clk registers are
balanced as one group within 40 ps.

Scan and clock trees
--------------------

Every flop of a partition is swapped for its scan twin (SDFHx1 to x3 of the
same threshold flavour) right after the floorplan, and after global
placement the flops are stitched into one chain by nearest neighbour from the
``scan_in`` pin, ending on ``scan_out`` through a buffer. SDFH has only a QN
output, so each stage inverts, and a chain of N flops returns its input
inverted when N is odd. ``scan_en`` drives every SE pin and the clock gates'
test enable. The top does the same with its own flops: chain 2 continues
from the dematcher's ``scan_out`` through the top's clk flops, and chain 3
holds the ring_clk flops. The first stage of each two-flop synchronizer and
the reset synchronizers' flops (which have an asynchronous reset) stay out
of the chains. The order of every chain is written to ``scan_chains.txt``
beside the database.

Each partition's tree is built by the tree builder on M5 estimates, with
repeaters every 60 um and clusters of at most 20 sinks within 30 um, and with
the memories' clock pins taken off first. Left on, the tree builder puts the
memories on a tree of their own and clocked them 370 ps late in the first
lane run. After the tree three steps follow. The chains are stitched again,
one leaf net at a time, so that neighbours on a chain share a leaf. Each
memory clock pin joins the leaf-level net (one that clocks flops or feeds a
clock gate) that passes nearest to it. In the first routed lane the memories
hung on a free leaf 121 um away, and that wire alone took 155 ps. Then the
clock groups are levelled: a group is the set of flops
behind one clock gate, or on one free leaf, and a buffer goes in front of the
gate, or behind the leaf buffer for its flops alone, while the group's mean
arrival at SS lies more than 10 ps before the latest group's. The tree
builder balances gated against free branches only coarsely, and in the lane
one engine gate's flops came 80 ps after the rest. Hold is repaired after
the levelling, and what remains after routing is repaired on the routed
database, whose changed nets are routed again. The second round of that
repair reads the first round's extracted wires and levels the groups and
the memory clock pins again before any other edit: one more than 20 ps
before the mean of all flops gets a buffer in front, and one more than
20 ps after it loses a levelling delay buffer that drives it alone (30 ps
in the dematcher, where each touched net costs router passes). The first
round's clock slew repair had moved one lane gate 78 ps early by splitting
the leaf net it hung on.

The dematcher is 407 um long, and a tree from its clock pin alone took
457 ps. Its tree therefore starts from a spine: the clock pin in the middle
of the north edge feeds a line of strong buffers running west and east along
the partition, above the memories, with one tap for each group region and
for the drain and input stages. Spine nets are routed on M5 and M6 with the
clock's non-default rule, and the tree builder builds below each tap only.
A memory clock pin joins its group's tap tree at the level that puts it
inside the partition's window, before any hold buffer is added.

At the top, the trunk is a line of BUFx12f buffers about 138 um apart from
the southwest pin, up the west strip and along the mid channel to its
middle. There it splits into two halves, each with a branch buffer between
a pair of lanes and a tap buffer beside each lane's clock pin. The feed of
the top's own registers sits behind a buffer of its own on the east half,
so that its wires do not load the partitions' trunk. The regrouped
dematcher's tree takes 384 to 403 ps from its pin, not the 325 ps of the
table above, so its tap, just below the centre, hangs on the line ahead of
the centre buffers, two stages nearer the root than the lanes' taps. After the tree each partition pin whose arrival plus the partition's
own insertion (from its slow view) lies more than 10 ps before the common
target gets BUFx4f delay buffers between its tap and the pin, so that every
partition's registers land on the target. The trunk nets are routed on M6
and M7 with double spacing (the tap nets and the register roots without
it).
The top's own registers are split into three groups (west strip,
west half and east half of the die), each with a root at its registers'
centroid fed from the middle of the mid channel. The tree builder builds
below those roots only. After the tree, buffers go in front of each root
until its group's mean arrival at SS lies within 10 ps below a fixed target
(``CLOCK_TARGET_PS`` in the flow, the common target of 540 ps). The target
never follows the partitions, whose clock pins the step reports together
with their own insertion.

The top grid uses M6 and M7, and each partition uses up to M6 with its supply
pins on M6. The channel grid keeps 0.1 um from a partition's top and bottom
edges, so its M5 straps reach the outer rail of the last row beside the
partition, and the row halo of 0.5 um at its sides. Static IR drop is shared as 1% at the top and 2% in each
partition.
