Algenib-EVB interface
=====================

Algenib-EVB takes pulse records from four detector front-ends, one for each laser beam, and sends cell events to a host bridge. This manual gives everything that can be seen at the chip pins and through the register ring, and the ports of the partition beam_channel. All numbers are decimal unless written as 0x. Bit 0 is the least significant bit of a field.

Ports
-----

Chip pins
~~~~~~~~~

Every chip pin passes through an sg13g2 pad. The pad order is given in the integration notes.

==================================== ====== ===========================================
pins                                 dir    function
==================================== ====== ===========================================
lane0_clk to lane3_clk               in     forwarded lane clocks, 50 MHz or slower
lane0_frame to lane3_frame           in     frame strobes, double data rate
lane0_data[7:0] to lane3_data[7:0]   in     lane data, double data rate
out_clk                              out    forwarded tx_clk, 57.5 MHz
out_valid, out_data[15:0]            out    event beats
core_clk                             in     115 MHz core clock
core_rst_n, lane_rst_n, ring_rst_n   in     resets, active low
ring_clk                             in     10 MHz ring clock
ring_in_data, ring_in_frame          in     register ring input
ring_out_data, ring_out_frame        out    register ring output
test_mode, scan_en                   in     test controls
scan_in[9:0], scan_out[9:0]          in/out scan chains
==================================== ====== ===========================================

Partition beam_channel
~~~~~~~~~~~~~~~~~~~~~~

============================= ====== ========== ==========================================================
port                          dir    clock      function
============================= ====== ========== ==========================================================
core_clk                      in     \-         core clock
lane_clk                      in     \-         the lane's forwarded clock (rx_clk)
ring_clk                      in     \-         ring clock
core_rst_n                    in     core_clk   core reset from the top's reset pipeline
lane_rst_n                    in     none       raw lane reset, synchronized inside
ring_rst_n                    in     ring_clk   ring reset from the top's ring reset pipeline
lane_frame, lane_data[7:0]    in     lane_clk   lane inputs, both edges
link_valid                    out    core_clk   beat valid
link_ready                    in     core_clk   beat accepted
link_first, link_last         out    core_clk   first and last beat of a pulse
link_data[15:0]               out    core_clk   beat
link_pending                  out    core_clk   committed work not yet on the link
ring_in_data, ring_in_frame   in     ring_clk   ring from the previous node
ring_out_data, ring_out_frame out    ring_clk   ring to the next node
test_mode, scan_en            in     none       test controls
scan_in[2:0], scan_out[2:0]   in/out core_clk,  core, lane and ring chains
                                     lane_clk,
                                     ring_clk
============================= ====== ========== ==========================================================

Every output of beam_channel leaves a register. MAC_LANES (4 or 8) is its only parameter and is never overridden.

Time base
---------

Timestamps count the instrument's 115 MHz time base, which the front-ends share and which also feeds core_clk, so one timestamp tick equals one core_clk cycle (8.695 ns). The front-ends sample the waveform every four ticks. Every timestamp, delay offset and coincidence window is in ticks, and merge_wait is in core_clk cycles.

All timestamp arithmetic is modulo 2^40. Time a is earlier than time b when (a - b) mod 2^40 is at least 2^39, so order holds across the wrap as long as the times compared lie less than 2^39 apart.

Lane record
-----------

Lane format
~~~~~~~~~~~

Each lane has a forwarded clock lanek_clk, a frame strobe lanek_frame and eight data lines lanek_data[7:0]. lanek_clk runs at 50 MHz or slower and may stop, and the pins are timed at 50 MHz. Data and frame are valid from 2.5 ns before to 2.5 ns after every edge of the clock. One 16-bit word is carried in each clock cycle:

============ ===================== ==============
clock edge   lanek_data[7:0]       lanek_frame
============ ===================== ==============
rising       word bits [15:8]      1 inside a record
falling      word bits [7:0]       1 inside a record
============ ===================== ==============

A word is framed when the frame strobe is high at both of its edges. A record is 64 framed words. It starts on the first framed word after an unframed word, or on the framed word that follows the 64th word of the previous record, so records can follow each other with the frame strobe held high. A record in which an unframed word arrives before the 64th word has a framing error and is dropped. Words that arrive while no record is open and frame is low are ignored. After a reset, and after the lane side has been held, the receiver waits for an unframed word before it takes a record.

Record layout
~~~~~~~~~~~~~

======== ================================================================
word     contents
======== ================================================================
0        header: bits [2:0] width class (0 to 7), bits [15:3] reserved
1        timestamp bits [39:32] in bits [7:0], bits [15:8] reserved
2        timestamp bits [31:16]
3        timestamp bits [15:0]
4 to 35  waveform samples 0 to 31, unsigned
36 to 51 detector areas 0 to 15, unsigned
52 to 62 reserved
63       CRC-16 of words 0 to 62
======== ================================================================

Reserved fields are covered by the CRC and otherwise ignored.

CRC
~~~

The CRC is CRC-16/CCITT-FALSE: polynomial 0x1021 (x^16 + x^12 + x^5 + 1), initial value 0xFFFF, no reflection and no final XOR. It is computed over words 0 to 62, each word taken most significant bit first, so bit 15 of word 0 enters first. Word 63 holds the result. A receiver that runs the same CRC over all 64 words obtains zero for a good record. A record whose CRC fails, or which has a framing error, is dropped and counted in CRC_ERRORS. A lane clock that stops inside a record with no reset therefore gives a framing error once it runs again.

Buffering
~~~~~~~~~

The channel stores records in an eight-slot pulse buffer. A record that starts while no slot is free is dropped as a whole and counted once in FULL_DROPS, even if a slot frees during it. Its CRC is not judged. A record is committed once its CRC has passed. The commit count of a record is the value of the channel's core cycle counter (16 bits) in the core_clk cycle in which the core side first sees the commit. The 16-bit cycle counters of the four channels and of the top leave reset in the same cycle and so always agree.

Pulse processing
----------------

Correlation
~~~~~~~~~~~

For a record of width class w the channel correlates the samples x[0] to x[31] with the 32 template taps h[0] to h[31] of class w at the 16 shifts s = 0 to 15::

    c[s] = sum over t = 0 to 31 of x[t + s] * h[t],  with x[i] = 0 for i > 31

Samples are unsigned 16-bit, taps are signed 16-bit (two's complement), and c[s] is exact (38-bit signed is enough). A template has at most 17 nonzero taps, h[0] to h[16], and taps 17 to 31 must be zero. The whole pulse then stays inside the window at every shift, and the Gram matrix of two shifted templates depends only on their separation, which is what the stored fit coefficients assume.

Peaks
~~~~~

Shift s is a peak when all three hold:

- c[s] is at least the class's threshold (an unsigned 36-bit number),
- s = 0, or c[s] > c[s - 1],
- s = 15, or c[s] >= c[s + 1].

Fit
~~~

The outcome depends on the number of peaks and on the class parameters (see the template store layout).

One peak p
   A singlet. Its amplitude is A = floor(g0 * c[p] / 2^f0), limited to 65535. One pulse is sent with time T + 4p, where T is the record's timestamp, and the record's areas.

Two peaks p1 < p2 with d = p2 - p1 at least min_sep
   A doublet candidate. With the coefficients g11, g12, g22 and F stored for class w and separation d::

       A1 = floor((g11 * c[p1] + g12 * c[p2]) / 2^F)
       A2 = floor((g12 * c[p1] + g22 * c[p2]) / 2^F)

   The products and sums are exact. If A1 < 0, A2 < 0 or A1 + A2 = 0 the record is unresolved. Otherwise the amplitudes are limited to 65535, giving a1 and a2, and the split ratio is r = floor(a1 * 65536 / (a1 + a2)), which lies in 0 to 65536. For each area n, the first pulse gets area1[n] = floor(area[n] * r / 65536) and the second gets area[n] - area1[n], so the two always add up to the record's area. Two pulses are sent, the first with time T + 4 p1 and amplitude a1, the second with time T + 4 p2 and amplitude a2.

No peak, more than two peaks, or two peaks closer than min_sep
   Unresolved. One pulse is sent with the unresolved flag, amplitude 0, the record's areas and time T + 4p, where p is the first peak, or 0 when there is none.

Every committed record therefore gives one or two pulses.

Link (beam_channel to top)
--------------------------

Each channel sends its pulses to the top on a valid/ready link, one 16-bit beat in each core_clk cycle in which link_valid and link_ready are both high. While link_valid is high and link_ready is low, link_data, link_first and link_last hold. A pulse is 21 beats:

====== ======================================================================
beat   link_data
====== ======================================================================
0      [15] unresolved, [14] doublet, [13] second pulse of a doublet, [12:10] width class, [9:8] zero, [7:0] time [39:32]
1      time [31:16]
2      time [15:0]
3      amplitude
4      commit count [15:0]
5..20  areas 0 to 15
====== ======================================================================

link_first is high on beat 0 and link_last on beat 20. Pulses leave in commit order, and the two pulses of a doublet leave one after the other. The doublet flag is set on both pulses of a resolved doublet and the second-pulse flag on the second. An unresolved pulse has both at 0. Once beat 0 of a pulse has been offered with link_valid high, link_valid stays high until beat 20 has been transferred. The plan's pulse of 20 beats gains beat 4, since the merge needs each pulse's commit count.

link_pending is high while the channel holds a committed record of which some pulse has not yet had its beat 0 transferred. It is a registered core_clk output, and it is low while the channel empties after a lane reset. It rises in the cycle after the one whose cycle count is a record's commit count, and falls in the cycle after the transfer of the beat 0 that leaves no such record.

Time-order merge
----------------

The top corrects each pulse's time by its beam's delay offset, t = time - OFFSETk, when beat 4 arrives, and from then on holds the pulse's header as the head of link k. The head's age starts at (cycle count - commit count) mod 2^16 and then grows by one each cycle, up to 65535.

Each beam has a timeout Tk = MERGE_WAIT - (OFFSETk - the smallest of the four offsets), or 0 if that is negative. This lets a later beam's head leave without waiting for the whole spread a second time.

Among the held heads, the one with the earliest corrected time (the lower beam number on a tie, while the order of heads that lie 2^39 or more apart as 40-bit numbers is free) is released:

- when all four links hold a head, or
- when its age has reached its beam's timeout and no link without a complete head has link_pending high or a header partly received.

A released pulse goes to the coincidence resolver and its area words to the record emitter. A link receiver takes up to 13 area beats of its head while the head waits, so that the channel can prepare its next pulse, and the rest after the release. The order and timeout conditions are registered, so a release is decided two or three cycles after the state that it reads, and a header that starts to arrive in that time does not stop a timeout release already decided.

The rule for MERGE_WAIT: it must exceed the largest offset spread plus the largest difference between the beams' commit times for one particle beyond that spread. Records still inside a channel are covered by link_pending. The resolver counts no idle time while the merge holds back a due head, whether for them, for room in the output FIFO or for the record emitter. A head is due when all four links hold a head or when a held head has reached its timeout.

Coincidence resolver
--------------------

The resolver takes each released pulse in one core_clk cycle. It is idle, has an open event with a start S, an end E = S + WINDOW and a set of beams, or is aborting with an end E.

=========== ============================== ==============================================================
state       pulse at corrected time t      action
=========== ============================== ==============================================================
idle        any                            open an event: S = t, E = t + WINDOW, beams = {k}
open        t earlier than S               drop the pulse as late, count LATE
open        t later than E                 commit the open event, then open a new one with this pulse
open        S <= t <= E, beam k not in it  add the pulse to the event
open        S <= t <= E, beam k in it      abort: discard the event and this pulse, count ABORTS, E = t + WINDOW, go to aborting
aborting    t not later than E             drop the pulse, count ABORT_DROPS, E = t + WINDOW
aborting    t later than E                 open a new event with this pulse
=========== ============================== ==============================================================

When no pulse has reached the resolver for MERGE_WAIT cycles, an open event is committed and an aborting resolver returns to idle. The count starts after the last area word of the last pulse, and starts again after every cycle in which the merge holds back a due head. It holds one back while a link without a complete head has link_pending high or a header partly received, while the output FIFO has no room for 12 words, or while the record emitter writes a committed event's four reserved words. WINDOW must be shorter than 4 x min_sep ticks of every class in use, or every resolved doublet would abort its event.

Every pulse that enters an aborted event is counted in ABORT_DROPS, the aborting pulse included.

Event record and output port
----------------------------

Event layout
~~~~~~~~~~~~

An event of n pulses (n = 1 to 4) is 4 + 8n words of 32 bits. Blocks are the event's pulses in the order in which they joined it.

======== ====================================================================================
word     contents
======== ====================================================================================
0        [31:30] beam of block 0, [29:28] block 1, [27:26] block 2, [25:24] block 3, [23:21] n, [20:17] unresolved flags of blocks 3 to 0, [16:13] doublet flags of blocks 3 to 0, [12:8] sequence number (zero in revision 0), [7:0] event time [39:32]
1        event time [31:0], the corrected time of block 0
2        [31:16] amplitude of block 1, [15:0] amplitude of block 0
3        [31:16] amplitude of block 3, [15:0] amplitude of block 2
4 + 8i+j block i, [31:16] area 2j+1, [15:0] area 2j, for j = 0 to 7
======== ====================================================================================

Fields of absent blocks are zero. The flags of block i are bits 17 + i and 13 + i.

The sequence number counts the events committed since the last core reset, modulo 32. The first event committed after a core reset carries 0 and each later one carries one more, so a gap in the numbers shows the host that an event was lost between the chip and its memory. An aborted event takes no number. The sequence number is the low five bits of EVENTS before the event itself is counted.

Output port
~~~~~~~~~~~

out_data[15:0] and out_valid are launched on the rising edge of tx_clk (core_clk divided by two, 57.5 MHz) and out_clk is tx_clk forwarded. The host captures on the falling edge of out_clk. Each word leaves as two beats, bits [31:16] first. out_valid is high from the first beat of an event to its last, with no idle beat inside an event. Events can follow each other with no idle beat. An event starts only when all of it is committed in the output FIFO. out_data is zero while out_valid is low. out_clk runs whenever core_clk runs and the divider is out of reset. out_clk is tx_clk through a delay cell equal to a register's clock-to-output, so data, valid and clock leave the core with matched delays.

Truncation
~~~~~~~~~~

A core reset forces out_valid low. The host knows an event's length from word 0, so a fall of out_valid before the last beat marks that event as truncated. The next event after the reset starts with a new header.

Output FIFO
~~~~~~~~~~~

The record emitter reserves the header and amplitude words (4 words) when an event opens, writes each pulse's 8 area words as they arrive, and on commit writes the four reserved words and moves the commit pointer past the event. An abort moves the write pointer back to the event's first word. The merge releases a pulse only when the FIFO has room for 12 words, enough for a pulse that opens an event, so pulses wait in the channels while the output is full.

Register ring
-------------

Frame
~~~~~

The ring is bit-serial on ring_clk (10 MHz). ring_in_data and ring_in_frame are sampled on the rising edge, and ring_out_data and ring_out_frame change on it. A frame is 54 bits with ring_in_frame high for exactly those 54 cycles, and frames are separated by at least one cycle with the frame strobe low. Bits are sent in this order, each field most significant bit first:

======= ====== ==========================================================
bits    field  meaning
======= ====== ==========================================================
0-3     hop    4 bits; the node that receives hop = 0 is the target
4       write  1 for a write, 0 for a read
5-20    addr   16-bit register address
21-52   data   32-bit data: written, or replaced by the read value
53      accept sent as 0; set to 1 by the target when it carried out the request
======= ====== ==========================================================

The ring passes the top's ring head (hop 0), then u_channel0 to u_channel3 (hop 1 to 4), and returns to ring_out_data. Every node forwards each frame with hop decreased by one (modulo 16), so a frame returns to the host with hop reduced by five. Each node delays a frame by 16 ring_clk cycles. The host can send frames back to back.

A frame strobe held high for more than 54 cycles is a framing error. Each node still handles the first 54 bits as a frame and carries out the request if it is the target. The bits after bit 53 pass every node unchanged for as long as the strobe stays high. The host therefore receives as many bits as it sent, with hop, data and accept changed as in a 54-bit frame and the rest as sent.

The target of a write sets accept only when its core side has carried out the write, so a write is complete when accept 1 is seen. The target of a read replaces the data field with the register's value and sets accept. A target that is in reset, whose core side is in reset or has not answered within 13 ring_clk cycles, or which is still busy with its previous request leaves the frame unchanged with accept 0. After a core reset a node can refuse a request that it launches less than 3 ring_clk cycles plus 7 core_clk cycles after core_rst_n rises, and accepts every later one. The host then sends the frame again. A frame with no target (hop 5 or more on entry) returns with accept 0.

Ring clock
~~~~~~~~~~

ring_clk is asynchronous to core_clk. It runs at 10 MHz on the board, and the ring's pads and its 40 ns input and output delays are timed at that rate. The crossings themselves do not depend on the ratio of the two clocks, because every request, acknowledge and reset level is held until the far side has answered it through a two-flop synchronizer. What limits ring_clk is the time that a node waits for its core side.

A node launches a read at the rising edge at which it samples bit 21 of the frame and decides on accept 14 ring_clk cycles later. It launches a write at the edge at which it samples bit 53 and decides 15 cycles later. The slowest access is a template store access that waits two cycles for the correlator. Its acknowledge changes at most 12 core_clk cycles after the request toggle, counting one extra cycle for a synchronizer whose first stage resolves late. The acknowledge then takes up to three ring_clk cycles through the node's own synchronizer, so a read is answered in time while 12 core_clk cycles are no longer than 11 ring_clk cycles. With core_clk at 115 MHz (12 x 8.695 ns = 104.3 ns), ring_clk can run at any frequency up to 100 MHz (11 x 10 ns = 110 ns). Above that a node can return any access with accept 0, and a write refused so can still be carried out. The minimum reset lengths in ring_clk cycles hold at every ring rate.

Top registers (hop 0)
~~~~~~~~~~~~~~~~~~~~~

========= ============= ====== ====== ============================================================
address   name          access reset  meaning
========= ============= ====== ====== ============================================================
0x0000    MERGE_WAIT    RW     1024   merge timeout and resolver idle time, core_clk cycles, 16 bits
0x0001    WINDOW        RW     16     coincidence window in ticks, 16 bits
0x0002    OFFSET0       RW     0      delay offset of beam 0 in ticks, 10 bits, a value over 700 is stored as 700
0x0003    OFFSET1       RW     0      beam 1, as OFFSET0
0x0004    OFFSET2       RW     0      beam 2, as OFFSET0
0x0005    OFFSET3       RW     0      beam 3, as OFFSET0
0x0010    EVENTS        RO     0      events committed
0x0011    ABORTS        RO     0      events aborted
0x0012    LATE          RO     0      pulses dropped as late
0x0013    ABORT_DROPS   RO     0      pulses discarded by aborts
0x0015    REVISION      RO     1      function revision of the chip, 1 (revision 0 reads 0, as at any unlisted address)
========= ============= ====== ====== ============================================================

A write to a read-only register leaves it unchanged and sets accept. Reading or writing an unlisted top address returns or leaves zero and sets accept.

Channel registers (hop 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ============= ====== ====== ============================================================
address         name          access reset  meaning
=============== ============= ====== ====== ============================================================
0x0000-0x01FF   TEMPLATE      RW     none   template store: address bits [8:1] select the 64-bit word, bit 0 the half
0x0200          STATUS        RO     0      [0] lane side in a lane reset, or held after one until its channel has emptied (a core reset alone leaves it 0, and it is undefined until the lane clock has run through a lane reset), [4:1] committed records in the pulse buffer, 0 to 8 (a slot is released once its areas have been read)
0x0210          CRC_ERRORS    RO     0      records dropped for CRC or framing errors
0x0211          FULL_DROPS    RO     0      records dropped for lack of a free slot
0x0212          RECORDS       RO     0      records committed
0x0213          PULSES        RO     0      pulses sent on the link
0x0214          UNRESOLVED    RO     0      unresolved pulses sent
=============== ============= ====== ====== ============================================================

A write to a low half (address bit 0 = 0) is held in the channel. A write to a high half writes the held low half and the new high half to the store word in one access. A core reset clears the held low half, and a ring reset keeps it. A read returns the addressed half of the store word. Reading or writing an unlisted address returns or leaves zero and sets accept. Every counter is 32 bits wide, wraps from 2^32 - 1 to 0, and is cleared by a core reset. A counter read returns the value before or after an increment in the same cycle.

Template store layout
~~~~~~~~~~~~~~~~~~~~~

The single-port 256 x 64 store holds everything that the fit needs. Signed fields are two's complement.

============= =========================================================================================
word          contents
============= =========================================================================================
8w + j        class w (0 to 7), taps 4j to 4j+3 for j = 0 to 7: tap 4j in [15:0], 4j+1 in [31:16], 4j+2 in [47:32], 4j+3 in [63:48]
64 + 16w + d  class w, separation d (0 to 15): g11 in [63:48], g12 in [47:32], g22 in [31:16], all signed, F in [5:0]
192 + w       class w: g0 in [63:48] (unsigned), f0 in [45:40], min_sep in [39:36], threshold in [35:0] (unsigned)
200 to 255    unused, readable and writable
============= =========================================================================================

Bits that no field uses are ignored. The store is not cleared by any reset.

Shared resources
----------------

====================================== ==========================================================================================================
requests that meet                     outcome
====================================== ==========================================================================================================
template write and correlator read     The correlator has priority. The write takes the next cycle in which the correlator does not read (within four cycles). A record correlated while words of its own class change may use old or new words, so the order is free; the host loads a class while no record of it flows.
ring write and core use of a register  The new value applies from the next core_clk cycle, and values derived from it (per-beam timeouts, window ends) within four cycles. Offsets are applied when a head is captured, so heads already held keep the old offset. A pulse's window end is fixed when its head is captured, so heads already held and an open event keep the old WINDOW. Change offsets with the lanes idle.
counter increment and ring read        Either value may be returned (order free); a read never returns a mixture.
emitter commit or rewind and port read The output port reads only committed words and the emitter writes only beyond them, so they never meet. A commit is visible to the port within two tx_clk cycles.
lane write and core read of a slot     Disjoint by the slot pointers: a slot is written only after the core side has released it.
====================================== ==========================================================================================================

Resets
------

All resets are active low and synchronous to the domain that they reset. A port accepts no transfer while the logic behind it is in reset: link_valid is low while the channel's core side is in reset, link_ready is low while the top's link receiver is in reset, and a ring node in reset sends no frame.

=========== ======================================================================== ==========================
reset       effect                                                                   minimum length
=========== ======================================================================== ==========================
core_rst_n  Clears the core and tx_clk domains of the top and all four channels:     1.0 us (115 core_clk cycles, 10 ring_clk cycles)
            cycle counters, links, merge, resolver, FIFO pointers, counters and
            registers (to their reset values). out_valid falls within 8 core_clk
            cycles of the first low sample. At power-up the divider starts in
            any state and stops tx_clk early in the reset, so out_clk,
            out_valid and out_data are undefined until the first tx_clk edge
            after core_rst_n rises, and the host ignores the bus until then.
            Each channel asks its lane side to
            empty the pulse buffer and waits for its acknowledgement before it
            takes records again. A record received meanwhile is either dropped
            without a count or committed whole after the reset. The ring nodes
            return accept 0 until the core side is out of reset. The template
            store keeps its contents.
lane_rst_n  Resets the lane side of every channel. A record being received is        1.0 us (50 rx_clk cycles)
            dropped without a count. Each channel's core side finishes the pulse
            that is already on its link, discards its committed records and their
            remaining pulses, and acknowledges. The lane side stays in reset until
            the acknowledgement, so it takes no record before the core side is
            empty. The top carries on, and the merge does not wait for an
            emptied channel, whose link_pending is low.
ring_rst_n  Resets the ring nodes and the ring side of each crossing. Frames in the  2.0 us (20 ring_clk cycles)
            ring are lost. A frame leaving ring_out_data as the reset arrives is
            cut short, and the host discards any frame shorter than 54 bits.
            At power-up ring_out_frame may carry such pieces until ring_rst_n
            has been low for 8 ring_clk cycles. A
            frame that the host starts while ring_rst_n is low is lost or
            returns whole. Frames started from the first cycle after ring_rst_n
            rises are handled normally. A request already taken by a core side
            completes, and the core side never takes a reset as a request. Core
            registers keep their values.
=========== ======================================================================== ==========================

Lane reset timing
~~~~~~~~~~~~~~~~~

Each channel synchronizes lane_rst_n with two flip-flops on the rising edge of its lane clock. Let edge 0 be the first rising edge of lanek_clk at which lane_rst_n is sampled low. A record whose word 63 has its high byte sampled at edge -1 or earlier is committed and counted in RECORDS, and is then discarded with the channel's other committed records. A record whose word 63 comes at edge 0 or later is dropped without a count, so neither RECORDS nor CRC_ERRORS changes for it. Each channel samples lane_rst_n on its own, so lanes whose clocks are in phase can differ by one record at a lane reset.

Ring reset and a write in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write whose frame a ring reset cuts can still be carried out. Let n be the number of ring_clk cycles from the rising edge that samples bit 0 of the frame at ring_in_data to the first rising edge that samples ring_rst_n low. The node at hop h launches the write 16h + 53 cycles after the first of these edges, and the reset reaches it at the (h + 3)th edge after the second. The write is carried out when n is at least 15h + 52 and is not carried out when n is at most 15h + 50. At n = 15h + 51 the request and the reset reach the core side one ring_clk cycle apart, and either outcome is possible. The host learns which one happened only by reading the register back, and sends the write again if it was lost.

A lane whose clock stops sends nothing more. Its channel finishes the records that it has committed. A record is committed at the fourth rising edge of lanek_clk after the one that samples the high byte of its word 63, and a record whose clock stops before then is committed when the clock runs again. The rest of the chip carries on. A lane reset takes effect once the lane clock runs again.

Test mode
---------

test_mode and scan_en are 0 in functional operation. With test_mode at 1 the tx_clk registers are clocked by core_clk, the reset synchronizers are bypassed, and clock gates are enabled. scan_en selects the scan path of every scan flip-flop. Because the clock gates pass every edge in test mode, the registers behind them load in every cycle, so events are not computed correctly with test_mode at 1. Only the clocking, the reset paths and the output framing are defined then.

================ ===============================================================
scan port        chain
================ ===============================================================
scan_in[k]       channel k core chain, k = 0 to 3
scan_in[4 + k]   channel k lane chain
scan_in[8]       top core chain
scan_in[9]       ring chain: top, then channels 0 to 3
================ ===============================================================

scan_out[i] ends the chain that scan_in[i] starts. At the partition, scan_in[0], [1] and [2] start the core, lane and ring chains.

Revisions
---------

Revision 1 changes two things at the top level. Ports, pad order, clocks, constraints and every other behaviour are those of revision 0.

============================== ======================== ===============================================
item                           revision 0               revision 1
============================== ======================== ===============================================
event word 0, bits [12:8]      zero                     sequence number (see the event layout)
top register 0x0015 (hop 0)    unlisted, reads 0        REVISION, read-only, reads 1
============================== ======================== ===============================================

A host tells the revisions apart by reading REVISION once the ring accepts frames after the resets. A chip that returns 1 numbers its events, and one that returns 0 leaves bits [12:8] of word 0 at zero.

REVISION gives the function revision, not the mask set. Revision 1 was first made in the metal layers of release 1.1 (release 1.2), and it is part of the base from release 1.3 on, so both of those parts read 1 and behave alike at the pins. The integration notes, section Views, say how their mask sets are told apart.
