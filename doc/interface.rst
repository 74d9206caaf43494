Dunoon-DM interface
===================

This is what the block shows at its ports and registers. The pins and
budgets are listed in the specification under Top ports, and the symbols k0,
k1, b(k), S, P, R and W are used as defined there.

Payload and amplitude ports
---------------------------

TX payload (``tx_pl_data``, ``tx_pl_valid``, ``tx_pl_ready``) is a valid/ready
stream of 32-bit words. A word is accepted in a cycle in which both valid and
ready are high. The words of one record are accepted in order, W per record,
and the first word accepted after run rises starts a record. ``tx_pl_ready``
is high only in the record window given in the specification under TX path,
and never while ``rst_n`` is low. The source may drop valid at any time.

TX amplitudes (``tx_amp_data``, ``tx_amp_valid``, ``tx_amp_sof``) have no
backpressure. Valid is high for the 32 cycles of each frame, sof in its first
cycle, and data are zero while valid is low. The first label of a frame is on
the port 8 cycles after the cycle in which the last word of its record was
accepted, unless the previous frame still runs, in which case it follows that
frame's last label directly.

RX amplitudes (``rx_amp_data``, ``rx_amp_valid``, ``rx_amp_sof``) have no
backpressure. Data and sof are read only in cycles with valid high, and valid
may drop between any two samples.

RX payload (``rx_pl_data``, ``rx_pl_valid``) has no backpressure. Each frame
that reaches position 31 gives one record of W words, the first 9 cycles
after the frame's last sample. Valid may have gaps within a record. Data are
zero while valid is low, and the unused top bits of a record's last word are
zero.

Collisions and edge cases on the data ports:

======================================== ======================================
case                                     outcome
======================================== ======================================
record late (last word after the window) frame starts 8 cycles after the last
                                         word, tx_amp_valid low until then
upstream gaps within a record            words are taken whenever valid and
                                         ready meet, ready stays high until the
                                         record is complete
k0 = k1 = 0 (W = 0)                      frames run back to back from 8 cycles
                                         after run is seen, ready stays low, RX
                                         sends no words
RX sof at position 1 to 31               frame in progress dropped, one sof
                                         error, the new frame decodes
RX sample without sof after position 31  ignored until a sof, one sof error
wrong ones count in a codeword           record delivered as decoded, one
                                         composition error for the frame
index >= 2^b                             record carries x[b-1:0], one range
                                         error for the frame
run cleared in mid-record (TX)           incomplete record dropped, a complete
                                         one still runs its frame
run cleared in mid-frame (RX)            frame dropped, complete ones delivered
======================================== ======================================

Register ring
-------------

A message is four 16-bit words, each with ``ring_in_valid`` high. Words of one
message may be separated by idle cycles.

==== =============================================================
word contents
==== =============================================================
0    [15:14] opcode, [13:8] hop count or status, [7:0] tag
1    register address
2    data [31:16]
3    data [15:0]
==== =============================================================

======= ===================== ============================================
opcode  message               handling at a node
======= ===================== ============================================
0       read request          hop count 0: consumed and answered; else
                              forwarded with the hop count less one
1       write request         as a read request
2       broadcast write       taken off the ring, performed, then sent
                              on unchanged, no response
3       response              forwarded unchanged
======= ===================== ============================================

A response has opcode 3, the status in [13:8], the request's tag and address,
and the read data (zero for a write and for any status but 0). Status 0 is
done, 1 is refused (run or busy set, or a value out of range), 2 is core in
reset (no access made) and 3 is an unknown address. The node forwards every
word that it does not take two ring_clk cycles after it arrives. It sends its
response in place of the consumed request, and a broadcast write after
performing it, as four consecutive words, so a broadcast comes back to the
master only when every node has performed it. The outcome of a broadcast at
each node (a refusal while run is 1, for example) is not reported. At the
functional clock rates the first of those four words leaves on ring_out at
most 7 ring_clk cycles after the message's last word arrived on ring_in.

A request reaches the core at the third or fourth clk edge after the ring_clk
edge that follows the one taking its last word from ring_in. If that is
before the clk edge at which the core's reset ends (given in the
specification under Clocks, resets and modes), the request gets status 2 and
no access. If it is at that edge or later, the request is performed.

The ring master keeps one message outstanding: it sends the next message
only after the response to a request, or its broadcast write, has come back.
If it breaks that rule, a request for this block that arrives during an
access is dropped without a response, a broadcast write is forwarded but not
performed, and a forwarded word that meets a response word is dropped. The
outcome is then the master's fault and is not checked further.

Ring collision cases:

========================================= =====================================
case                                      outcome
========================================= =====================================
k0 or k1 write while run or busy is 1     refused, status 1, value kept
table access while run or busy is 1       refused, status 1
k0 or k1 above 16                         refused, status 1
request that reaches the core in reset    status 2, no access
``rst_n`` asserted during an access       status 2 if the access had not
                                          started, else status 0 with its
                                          result (read data 0 for a table
                                          read cut by the reset); never
                                          repeated
``ring_rst_n`` asserted during an access  no response; the core completes the
                                          handshake without a further access
both resets together                      no response and no access after the
                                          resets (an access that the core had
                                          started may have been made)
first request after either reset ends     handled normally
two requests in flight                    second one dropped (master's fault)
========================================= =====================================

Registers
---------

Addresses are 16 bits and data 32 bits. Bits not listed read as zero and are
ignored on write.

========== ================= ==== =============================================
address    name              type contents
========== ================= ==== =============================================
0x0000     CONTROL           RW   [0] run
0x0001     STATUS            RO   [0] busy
0x0002     COMPOSITION       RW   [4:0] k0, [12:8] k1; writable only while run
                                  and busy are 0, values 0..16
0x0003     CONFIG            RO   [2:0] LANE_PAIRS
0x0008     TX_FRAMES         RC   frames started
0x0009     TX_LATE           RC   frames started late
0x000A     RX_FRAMES         RC   frames that reached position 31, errored
                                  ones and those with W = 0 included
0x000B     RX_COMP_ERRORS    RC   frames with a wrong composition
0x000C     RX_RANGE_ERRORS   RC   frames with an index out of range
0x000D     RX_SOF_ERRORS     RC   sof errors
0x8000 up  TABLE             RW   coefficient table window, below
========== ================= ==== =============================================

After run clears, STATUS busy is 1 while a frame or record is still in
progress. It clears at most 41 clk cycles after run does, and its value while
run is 1 is not specified.

RC counters are 16 bits, saturate at 0xFFFF, and clear on any write, which
is always accepted. When a clearing write and an event fall in the same
cycle, the counter reads 1 afterwards. Reset clears them. Writes to STATUS
and CONFIG are ignored and answered with status 0. A COMPOSITION write with
either field above 16 is refused as a whole. A request that reaches the core
in reset gets status 2, whatever its address. Otherwise an unknown address is
reported (status 3) before a refusal (status 1).

A table address is 1, copy [14:12], row [11:6], 0 [5], entry [4:0]. Copies 0
to 3 are lanes XI, XQ, YI and YQ, 4 and 5 the dematcher's copies A and B, and
7 writes all six at once (its reads are refused). Entries 0 to 16 are the
row register's 30-bit fields, and a write of entry 31 stores the row register
into the macros at the row and leaves the register unchanged. A read of entry
0 to 16 first loads the row from the macros into the row register, so a read
in the middle of assembling a row discards it. Entries 17 to 30, address bit
5, copy 6 and a read of entry 31 are unknown addresses. Table access is
refused while run or busy is 1. A core reset leaves the row registers'
contents undefined (the stored rows are kept). So does setting run, because
the frames then load their rows through them. A row that was being assembled
when either happened must be written again before it is stored.

Loading a table is therefore 17 entry writes and one entry-31 write per row,
32 rows per copy, or once for all copies with copy 7.
