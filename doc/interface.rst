Interface
=========

ILAMA-EVB is seen from outside through four lane inputs, one event output stream, a busy flag, a
serial configuration ring and the reset and scan pins. This document gives every port, format,
register and rule that a testbench needs to predict the block's outputs.

It describes release 1.10, which is release 1.1's function with the repairs of the Design review,
rows 18 and 35 to 48. Release 1.8 has the repairs of rows 18 and 35 to 46: in its event
building a head is a stepped head only by its own lane's order and next slot, and rule 4 takes
no order from the event numbers. Release 1.4 has the repairs of rows 18 and 35 to 42 only: it
keeps no lane order, and in its event building every head behind the window that rule 3 a.
names is dropped, stepped or not, and rule 4 reads heads only. Release 1.0 differs from release 1.1 only in
``busy``: it has no ``BUSY_RELEASE`` register (8'h0C reads as 0) and no ``over`` flag, and its
``busy`` is high in the cycle after an enabled lane's occupancy is above ``BUSY_LIMIT``.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``CROSSING_SLOTS``
     - 24
     - Crossing slots per lane, and the width of the crossing window
   * - ``NODE_ADDRESS``
     - 4'h5
     - Ring node address of this block
   * - ``FORMAT_VERSION``
     - 16'h0100
     - Event format version, sent in the first header word

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 117.5 MHz (8.51 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - Block reset, active low, asserted asynchronously, released through a synchronizer in each domain
   * - ``laneK_clk`` (K = 0..3)
     - in
     - 1
     -
     - Recovered clock of lane K, 40.08 MHz (24.95 ns)
   * - ``laneK_valid``
     - in
     - 1
     - ``laneK_clk``
     - Word on ``laneK_data`` is valid in this cycle
   * - ``laneK_data``
     - in
     - 16
     - ``laneK_clk``
     - Deserialized word, bit 15 first on the link
   * - ``evt_data``
     - out
     - 64
     - ``core_clk``
     - Event word
   * - ``evt_valid``
     - out
     - 1
     - ``core_clk``
     - ``evt_data``, ``evt_sof`` and ``evt_eof`` are valid
   * - ``evt_sof``
     - out
     - 1
     - ``core_clk``
     - First word of an event, low while ``evt_valid`` is low
   * - ``evt_eof``
     - out
     - 1
     - ``core_clk``
     - Last word of an event, low while ``evt_valid`` is low
   * - ``evt_ready``
     - in
     - 1
     - ``core_clk``
     - The receiver takes the word in every cycle in which ``evt_valid`` and ``evt_ready`` are both high
   * - ``busy``
     - out
     - 1
     - ``core_clk``
     - Buffers are near their limits (see Busy)
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 20 MHz (50 ns)
   * - ``ring_in``
     - in
     - 1
     - ``ring_clk``
     - Serial configuration frames from the previous node
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - Serial frames to the next node
   * - ``test_mode``
     - in
     - 1
     - static
     - Low in functional operation. High during scan: reset synchronizers are bypassed and the
       ring-commanded lane resets are held off
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 13
     - test clock
     - Scan chain inputs (chains 0 to 7 core, 8 to 11 lanes 0 to 3, 12 ring)
   * - ``scan_out``
     - out
     - 13
     - test clock
     - Scan chain outputs. Held low in the RTL and driven by the chains after scan insertion

All data inputs are sampled on the rising edge of their clock, and all outputs change after the
rising edge of theirs. ``evt_ready`` may change in any cycle and acts on the same edge, so the
receiver sees every word exactly once whatever its pattern of ready.

Lane fragment format
--------------------

Each lane carries fragments as 16-bit words, most significant bit first. A fragment is:

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - Frame marker, high word: 16'h1ACF
   * - 1
     - Frame marker, low word: 16'hFC1D
   * - 2
     - Header: event number [15:12], crossing number [11:0]
   * - 3
     - Count: 6'b000000, element count [9:0]
   * - 4 ..
     - Payload: the coded elements, packed most significant bit first, the last word padded with
       zeros
   * - last
     - Trailer: 16'h8000

A word may arrive at any bit offset on the link: the 32-bit frame marker is searched at all 16
offsets. Words with ``laneK_valid`` low are not part of the stream. Idle words between fragments
may hold any value, except that no two consecutive valid words outside a fragment may contain the
frame marker at any bit offset. A word is passed on when the next valid word of the lane arrives, so a sender
follows its last fragment with at least one idle word, as links do.

An element has four 16-bit fields, sent in the order field 0, 1, 2, 3. Each field is coded as the
difference to the same field of the previous element of the same fragment, modulo 2^16. The
element before the first one of a fragment is taken as all zeros. A difference d in -32768..32767
is mapped to a code number k (k = 2d - 1 for d > 0, k = -2d for d <= 0), and k is sent as an
exponential-Golomb code: z zeros, then the z+1 bits of k+1, where z is the position of the highest
one of k+1. Codes are 1 to 33 bits long (z at most 16).

The element count may be 0 to 1023. A trailer word that differs from 16'h8000 in exactly one bit is
accepted and flagged as a trailer error. A fragment whose frame marker is corrupted is not seen,
and its words are taken as idle words. A fragment whose count word has a nonzero bit in [15:10] is
lost before its header: it gets no slot and is counted in ``ERROR_COUNT``. A fragment is broken
(framing error) when a code has more than 16 leading zeros or the word after the payload is not a
trailer. A broken fragment is closed at the point of the error with the elements decoded so far.
When the word read in the trailer's place begins a frame marker, that marker starts the next
fragment, which is decoded as usual. Otherwise the lane waits for the next frame marker.

Word alignment
~~~~~~~~~~~~~~

A lane that is not aligned locks on the offset of the first frame marker that it finds, and that
marker starts a fragment. While locked, the lane reads the count word of each fragment that starts
at the locked offset. The S words that follow that count word, S = 33 x count / 4 (rounded up)
plus one, hold the longest payload that the count allows and its trailer. Within this span the
lane ignores markers at other offsets, because coded payload can contain the marker. A marker
counts as inside the span when the word that completes it arrives within the span. A count word
at the locked offset that is read while a span runs can only lengthen it: the span then ends S
words after that count word if that is later than its running end. A count word with a nonzero
bit in [15:10] sets no span and never ends or shortens a running one. Outside a span, a marker
seen twice at one other offset with none at the locked offset in between moves the lock to that
offset, and the second of those markers starts a fragment.

Words lost ahead of the decoder, by a move of the lock or by an elastic buffer overflow, are
marked on the next word that is kept. A fragment in progress at that point is closed with the
overflow flag and the elements decoded so far, and the lane waits for the next frame marker. A
fragment closed by a move of the lock may lack the elements of its last three words at the old
offset. If the marked word is itself a frame marker, the fragment that it starts is intact.

While a lane's decoder waits for a free slot with a fragment's header, the lane keeps 41 words
behind it (16 in the elastic buffer, one in its output register and 24 in the word FIFO), counted
from the fragment's count word, and the 42nd word is lost.

Traffic bound
~~~~~~~~~~~~~

The block keeps up with four lanes sending valid words in every cycle, provided that on each lane
every 32 consecutive elements together take at least 32 x 24 = 768 payload bits, wherever the
fragment boundaries fall. A lane's decoder takes one field per core cycle while its window holds
the next code, and refills its 64-bit window with up to two words per cycle.

Event format
------------

An event is sent for every crossing that the event builder chooses, as consecutive 64-bit words.
Gaps (``evt_valid`` low) may appear between words only when the output FIFO runs empty.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Contents
   * - Header 0 (``evt_sof``)
     - [63:32]
     - 32'hB0F00000, beginning-of-fragment marker
   * -
     - [31:16]
     - Source identifier (register ``SOURCE_ID``)
   * -
     - [15:0]
     - ``FORMAT_VERSION``
   * - Header 1
     - [63:56]
     - 8'hEE, start of header
   * -
     - [55:44]
     - 12'h000
   * -
     - [43:32]
     - Crossing number
   * -
     - [31:24]
     - 8'h00
   * -
     - [23:0]
     - Event number
   * - Lane block, one for each enabled lane in lane order
     - [63:60]
     - 4'hB, lane block tag
   * -
     - [59:52]
     - Link number of the lane (register ``LINK_NUMBER``)
   * -
     - [51:50]
     - Lane index
   * -
     - [49:40]
     - Element count N of this block; the block word is followed by N element words
   * -
     - [39:34]
     - Flags: [39] timeout, [38] ID mismatch, [37] truncated, [36] trailer error,
       [35] framing error, [34] overflow
   * -
     - [33:20]
     - 14'h0000
   * -
     - [19:16]
     - Event number of the fragment (0 in a timeout block)
   * -
     - [15:12]
     - 4'h0
   * -
     - [11:0]
     - Crossing number of the fragment (the event's crossing in a timeout block)
   * - Element
     - [63:0]
     - Field 3 [63:48], field 2 [47:32], field 1 [31:16], field 0 [15:0]
   * - Trailer (``evt_eof``)
     - [63:32]
     - 32'hE0F00000, end-of-fragment marker
   * -
     - [31:16]
     - Word count of the event, header and trailer included
   * -
     - [15:8]
     - Error count: lane blocks with any flag set
   * -
     - [7:0]
     - Error flags: [0] timeout, [1] ID mismatch, [2] truncated, [3] trailer error,
       [4] framing error, [5] overflow (each the OR over the lane blocks), [6] one or more heads
       were dropped since the previous event, [7] 0

A lane block carries the lane's fragment for the event's crossing. A lane that has no such
fragment gets a timeout block: element count 0, timeout flag set. The ID mismatch flag is set when
the fragment's event number differs from bits [3:0] of the event number. The overflow flag means
that words of the fragment were lost ahead of the decoder (elastic buffer overflow or loss of
word alignment).

Event building
--------------

The event builder takes the oldest fragment (the head) of each lane and decides which crossing
to send next. Crossing numbers are compared modulo 4096. With L the last crossing sent, W equal to
``CROSSING_SLOTS`` and f(c) = (c - L - 1) mod 4096, a head with crossing c lies

* inside the window when f(c) <= W - 1,
* ahead of the window when W <= f(c) <= 2047,
* behind the window when f(c) >= 2048, which includes L itself and every crossing up to 2048
  before it.

1. Fragments of a disabled lane are discarded, and a disabled lane gets no block. They are counted
   in ``FRAGMENT_COUNT`` and ``ERROR_COUNT`` as on an enabled lane, and not in ``DROP_COUNT``. A
   lane is present unless it is marked absent.
2. The builder waits until every present lane has a head, or until a lane's slot table is full,
   or until ``TIMEOUT`` core cycles have passed since the first head appeared. The timer restarts
   after each event and whenever no lane has a head. When a wait ends, a present lane without a
   head is marked late. A late lane that again has no head when a later wait ends is marked
   absent, and an absent lane is not waited for. A lane loses both marks as soon as it has a
   head. ``STATUS`` shows the absent mark, and the late mark is internal.
3. Once a crossing has been sent, the heads are judged when the wait ends. A lane delivers its
   fragments in trigger order, and the builder keeps each lane's order, the crossing of the last
   fragment that the lane delivered, whether sent in an event or dropped under a. The order is
   forgotten while the lane is absent or disabled, and when a crossing at or behind it
   (f >= 2048 counted from the order) is sent without the lane. A head behind the window that
   also lies at or behind its lane's order starts a new sequence after the numbers stepped back,
   and is called a stepped head, unless the completed fragment behind it on its lane (the next
   slot) lies after the order. A head with the crossing of such a stepped head on another lane
   is a stepped head as well, whatever its own lane's order and next slot, so that lanes that are
   only skewed are judged alike whether or not their next fragment has completed. While another
   head lies inside the window and the next slot of a lane whose own order makes its head a
   stepped head is not completed, the builder waits for that lane as for a present lane without
   a head (rule 2), but does not mark it late. The lane holds no fragment of the crossing inside
   the window, which gets a timeout block for it. With no head inside the window, a stepped head
   counts as the lane's head at once.

   a. If a head lies inside or ahead of the window, or a present lane has no head, every head
      behind the window that is not a stepped head is dropped and counted (``DROP_COUNT``,
      trailer flag [6]). Such a head is a late or stale fragment of a crossing already passed,
      or carries a corrupted number. Otherwise, while a stepped head exists, the other heads
      behind the window are dropped on lanes whose order is known. A stepped head is never
      dropped under a.
   b. A head ahead of the window is dropped and counted when its lane holds a completed fragment
      behind it (the next slot) that comes first counting on from the window, that is,
      f(next) < f(head). The lane's own sequence then shows that the head carries a corrupted
      crossing number.
   c. When heads were dropped, the builder waits again as in rule 2, with the timer restarted.
   d. Otherwise, if a head lies inside the window, the builder sends the earliest crossing among
      the heads inside the window. Lanes are sampled when the crossing is chosen: lanes without a
      head and lanes whose head is later, ahead of the window or a stepped head get a timeout
      block. A head kept ahead of the window and a stepped head are judged again when each later
      wait ends.
   e. Otherwise, when no head lies inside the window and none was dropped, the next crossing is
      chosen by rule 4 at the end of this same wait, with no further wait. This covers a jump of
      the crossing numbers in either direction. After a gap of almost one orbit the crossing
      number steps back and lies behind the window.

   Only heads are compared, and for a head ahead of or behind the window also the crossing of the
   completed fragment behind it on the same lane. A head whose next slot has the same crossing is
   kept. The marks read when a wait ends are those from before that wait end.

   After a step back of the numbers, the lanes that still hold crossings from before the step
   send them, with timeout blocks for the lanes that have stepped, and the first crossing after
   the step is then chosen by rule 4 as soon as every present lane has its head. A lane that lost
   its fragment just before the step loses nothing else when its order is known, that is, when it
   has delivered a fragment since ``rst_n`` and since it was last absent, when another lane holds
   a stepped head of the same crossing, or when rule 4 orders the heads, as at the first crossing
   after ``rst_n``. A lane whose order is unknown is otherwise judged by the window alone. After a
   step back its heads behind the window are late fragments under a. until one of them is sent or
   dropped, and when it has also lost the crossing before, one event can join its fragment with
   the other lanes' fragments of another trigger that carries the same crossing number.

   A fragment completed after its crossing was sent (a late fragment) is dropped under a. while
   another head lies inside or ahead of the window, a present lane has no head or another lane
   shows a stepped head. When only late heads behind the window remain on lanes whose order is
   unknown, the builder cannot tell them from a step back, and their crossing can be sent
   again. A corrupted number behind the window and at or behind its lane's order is kept as a
   stepped head until the lane's next slot shows it wrong, and is then dropped under a. A
   corrupted number that falls inside the window is taken as the lane's crossing. When a wait
   can last longer than one orbit (``TIMEOUT`` above about 10,450 core cycles) and the numbers
   move on by less than the window across a gap of one orbit or more, a lane that lost its
   fragment just before the gap can have its next fragment taken with the other lanes' fragments
   of the same crossing number from before the gap (the ID mismatch flag is then set in its
   block), also at the first crossing after ``rst_n``. Late fragments and these cases lie outside the skew of 20 crossings that the
   block is built for. When the numbers step back to within the window's width behind the last
   crossing sent and a lane loses its fragment of the first crossing after the step, that lane's
   next crossing can lie inside the window. The other lanes' fragments of the first crossing are
   then waited for and dropped as late fragments once their next slots lie after their order, so
   that trigger is lost on every lane.
4. After a reset the builder waits as in rule 2. After a reset or under rule 3 e., the wait also
   lasts, within the same ``TIMEOUT``, until each lane whose head differs from another head has
   its next slot completed. A head whose crossing another lane holds in its next slot, behind a
   head with a different crossing, comes after that lane's head in trigger order and is set
   aside: it is neither chosen nor dropped, and is judged again after the event. The heads' event
   numbers give the trigger order instead when the wait ends on ``TIMEOUT`` before those next
   slots are completed, when no next slot holds another lane's head, or when the next slots would
   set every head aside. A head is then set aside when another head with a different crossing
   has an event number 1 to 7 below its own, counted modulo 16. If that would set every head
   aside, none is set aside. Among the heads not set aside, the builder then
   chooses the head whose window, starting at its own crossing, holds every other head. If there
   is none, it chooses the head whose window holds the most other heads (the lowest lane on a
   tie) and drops the heads outside that window that are not set aside, as in rule 3. When every
   head has one crossing, as after a step back with every lane in step, there is no further
   wait.
5. The event number is the previous one plus one. For the first event after ``rst_n`` it is the
   event number of the chosen fragment, with bits [23:4] zero. For the first event after rule 4
   is applied under rule 3 e., it is the lowest number above the previous one whose bits [3:0] equal
   the chosen fragment's event number. In both cases the chosen fragment is the head of the
   lowest lane whose head has the chosen crossing.

Every fragment of every enabled lane is either sent in exactly one event or counted as dropped.
While every lane that the builder waits for delivers its fragments before the wait ends, a
crossing is sent in a second event only after a corrupted number was sent as a lane's crossing,
or when a lane whose order is unknown has lost the crossings on both sides of a step back of the
numbers. Rule 4 can take the later of two crossings first only when neither the next slots nor
the event numbers order them, that is, when two heads with different crossings carry one event
number (a corrupted crossing number) or lie 8 or more triggers apart. Heads 9 to 15 triggers
apart are ordered the wrong way round by their 4-bit event numbers, and the earlier trigger's
fragments are then dropped as late fragments. Within the skew of 20 crossings this needs a lane
that has lost 9 or more fragments in a row after ``rst_n`` or a step back. A late fragment of a lane
that was waited for can also have its crossing sent again, as rule 3 describes.

Latency: with ``evt_ready`` high, the first element of a crossing appears at the pins at most 12
core cycles after the trailer of its last fragment leaves the lane decoder. The trailer leaves the
decoder exactly ``INPUT_LATENCY`` core cycles after the ``laneK_clk`` edge that samples the word
following the trailer, when that edge comes 1 ns after a ``core_clk`` edge and the lane's word FIFO
is empty. A testbench measures the latency at the pins and subtracts ``INPUT_LATENCY``.

.. list-table::
   :header-rows: 1

   * - Name
     - Value
   * - ``INPUT_LATENCY``
     - 6 core cycles


Header-trailer limit and busy
-----------------------------

A lane's occupancy is the number of its elements held in its event buffer (written and not yet
released). A fragment that has an element refused because the occupancy is at ``HT_LIMIT`` keeps
its header and trailer but stores no more elements, and is flagged truncated. A fragment that
starts with the occupancy at ``HT_LIMIT`` or above is stored with no elements and flagged
truncated. In both cases the lane enters header-trailer mode. A fragment whose last element
brings the occupancy to ``HT_LIMIT`` is whole and not flagged. The lane leaves header-trailer mode
whenever no fragment is being written and its occupancy is below ``HT_LIMIT``, which includes the
start of a fragment, so ``busy`` falls once the buffers have drained below the limits without a
further fragment.

Each lane has an ``over`` flag in the core domain. On every core clock edge the flag of an enabled
lane is set when the lane's occupancy is above ``BUSY_LIMIT``, cleared when the occupancy is at or
below ``BUSY_RELEASE``, and otherwise kept. The flag of a disabled lane is cleared, and ``rst_n``
clears every flag. The thresholds are compared with the values that the registers hold before the
edge, so a written value is used from the core cycle after the register is updated.

``busy`` is a register on ``core_clk``. It is high after an edge when, before that edge, an enabled
lane was in header-trailer mode or held more than ``SLOT_BUSY_LIMIT`` completed slots, or when an
enabled lane's ``over`` flag is set by that edge. With ``BUSY_RELEASE`` at or above ``BUSY_LIMIT``,
which is always the case after reset, the flag equals "occupancy above ``BUSY_LIMIT``" and ``busy``
is high in the cycle after a lane's occupancy exceeds ``BUSY_LIMIT``, as in release 1.0. With
``BUSY_RELEASE`` below ``BUSY_LIMIT``, ``busy`` rises when the occupancy exceeds ``BUSY_LIMIT`` and
stays high until the occupancy has fallen to ``BUSY_RELEASE`` or below.

A lane reset releases the elements of the fragment in progress, and the flag follows the
occupancy that remains. A lane whose slot table is full holds its decoder at the next fragment
header until a slot is free.

Configuration ring
------------------

Frames travel on ``ring_in`` and leave on ``ring_out``, bit by bit on ``ring_clk``. ``ring_out``
repeats ``ring_in`` 16 ring cycles later: the bit sampled from ``ring_in`` at one ``ring_clk`` edge
is sampled by the next node 16 edges later. Between frames the ring is low. A frame has 48 bits,
sent in this order, each field most significant bit first:

.. list-table::
   :header-rows: 1

   * - Bits
     - Contents
   * - 1
     - Start bit, 1
   * - 1
     - Write (1) or read (0)
   * - 4
     - Node address
   * - 8
     - Register address
   * - 32
     - Data: write data, or read data on the way out
   * - 1
     - Acknowledge, sent as 0
   * - 1
     - Stop bit, 0

A frame whose node address is ``NODE_ADDRESS`` is carried out by this node. On a read, the node
replaces the data field in the frame that leaves on ``ring_out`` with the register's value; on a
write, it writes the register. It sets the acknowledge bit when it has done so. A frame that
arrives while the previous access is still in progress leaves with the acknowledge bit clear and
has no effect. A frame for this node that reaches it while the core is in reset also leaves with
the acknowledge bit clear and has no effect, then or later. The core counts as in reset from
``rst_n`` low until the core side has left reset and this has been seen in the ring domain
through a two-flop synchronizer, so with ``core_clk`` stopped after ``rst_n`` the core stays in
reset. Frames for other nodes pass unchanged. The next start bit may follow the stop bit
directly. Every access needs less than 16 ring cycles, so back-to-back frames are all acknowledged.

Registers
---------

Addresses that are not listed, and bits that a row does not list, read as 0 and ignore writes.
Writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 8'h00
     - ``ID``
     - RO
     - 32'h494C4542
     - Block identifier
   * - 8'h01
     - ``LANE_ENABLE``
     - RW
     - 4'hF
     - [3:0] lane K enabled
   * - 8'h02
     - ``LANE_RESET``
     - RW
     - 4'h0
     - [3:0] lane K held in reset while 1
   * - 8'h03
     - ``SOURCE_ID``
     - RW
     - 16'h0000
     - [15:0] source identifier
   * - 8'h04
     - ``LINK_NUMBER``
     - RW
     - 32'h03020100
     - [8K+7:8K] link number of lane K
   * - 8'h05
     - ``HT_LIMIT``
     - RW
     - 9'd410
     - [8:0] header-trailer limit, in elements
   * - 8'h06
     - ``BUSY_LIMIT``
     - RW
     - 9'd384
     - [8:0] busy limit, in elements
   * - 8'h07
     - ``SLOT_BUSY_LIMIT``
     - RW
     - ``CROSSING_SLOTS`` - 2
     - [5:0] busy limit, in completed slots
   * - 8'h08
     - ``TIMEOUT``
     - RW
     - 20'd4096
     - [19:0] event-builder wait, in core cycles
   * - 8'h09
     - ``STATUS``
     - RO
     -
     - [3:0] lane K aligned, [7:4] lane K in header-trailer mode, [11:8] lane K absent,
       [12] ``busy``
   * - 8'h0A
     - ``EVENT_COUNT``
     - RO
     - 0
     - [23:0] events sent
   * - 8'h0B
     - ``DROP_COUNT``
     - RO
     - 0
     - [15:0] heads dropped by the event builder (Event building, rules 3 and 4)
   * - 8'h0C
     - ``BUSY_RELEASE``
     - RW
     - 9'd511
     - [8:0] busy release threshold, in elements
   * - 8'h10 + K
     - ``FRAGMENT_COUNT``
     - RO
     - 0
     - [15:0] fragments completed on lane K
   * - 8'h14 + K
     - ``ERROR_COUNT``
     - RO
     - 0
     - [15:0] fragments of lane K closed with a trailer error, framing error or overflow,
       fragments lost before their header, and once each every loss of words (a move of the lock
       or an elastic buffer overflow) that comes before a fragment's count word has been taken,
       also when only idle words were lost

Counters wrap. They are cleared only by ``rst_n``.

Resets
------

``rst_n`` resets every domain. The core and ring domains are reset only by ``rst_n``. Each domain
leaves reset two edges of its own clock after ``rst_n`` rises, and a domain whose clock is stopped
stays in reset until its clock runs. The ring-commanded lane reset (``LANE_RESET`` bit K) resets only
lane K: its aligner and the write side of its elastic buffer on ``laneK_clk``, and in the core the
read side of its elastic buffer, its word FIFO, decoder and fragment writer. The lane reset is
asserted at once and released through the synchronizer of each domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect while asserted
     - Afterwards
   * - ``rst_n``
     - ``laneK_valid`` ignored, ``evt_valid`` and ``busy`` low, ``ring_out`` low and ring frames
       ignored
     - Registers at reset values, slot tables and counters empty, no crossing sent yet
   * - ``LANE_RESET`` bit K
     - ``laneK_valid`` ignored; the fragment in progress on lane K is abandoned
     - Lane K searches for the frame marker again. Its completed slots and its write pointer are
       kept, and writing resumes after the last completed fragment. Other lanes and the event
       output are not affected. The builder marks lane K late and then absent as for any lane
       without a head (Event building, rule 2)

The first word that a port can accept after a reset is the one in the first cycle after the
reset ends in that port's domain.

While ``test_mode`` is high, every reset synchronizer is bypassed, so each domain leaves reset at
the first edge of its clock after ``rst_n`` rises, and ``LANE_RESET`` resets nothing. The block
otherwise works as in functional operation while ``scan_en`` is low.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Event buffer port A write and port B read of one address in one cycle
     - Cannot occur. Port B reads only elements of completed slots, and port A writes only at
       addresses that no completed slot holds. An empty fragment gets no port B read.
   * - Slot written by the fragment writer and head slot released by the builder in one cycle
     - Both take effect. The count of completed slots is unchanged.
   * - Slot table full when a fragment header arrives
     - The decoder holds the header until the builder releases a slot.
   * - Ring write to ``LANE_RESET`` while lane K is writing a fragment
     - The fragment is abandoned, its elements are released and the slot is not written.
   * - Ring access while ``rst_n`` is low
     - Ignored, and the frame is not passed on.
   * - Ring read of a counter in the cycle it counts
     - The value before the count is returned.
   * - Two ring frames back to back
     - Both are carried out in order.
   * - Ring write of ``BUSY_LIMIT`` or ``BUSY_RELEASE`` while a lane's ``over`` flag is set
     - The flag is judged against the new values from the next core cycle. It is cleared only when
       the occupancy is at or below the new ``BUSY_RELEASE``, and stays set while the occupancy is
       above the new ``BUSY_LIMIT``.
   * - ``LANE_ENABLE`` bit K cleared while lane K's ``over`` flag is set
     - The flag is cleared at the next core edge and lane K no longer counts for ``busy``. When the
       lane is enabled again, its flag is set only once its occupancy is above ``BUSY_LIMIT``.
   * - ``LANE_RESET`` bit K set while lane K's ``over`` flag is set and a fragment is open
     - The fragment's elements are released, and the flag follows the remaining occupancy: it is
       cleared if that is at or below ``BUSY_RELEASE``.
   * - Occupancy above ``BUSY_LIMIT`` and at or below ``BUSY_RELEASE`` in one cycle
     - The flag is set. This can only occur with ``BUSY_RELEASE`` at or above ``BUSY_LIMIT``.
   * - ``LANE_ENABLE`` written while an event is sent
     - The new value acts from the next crossing chosen. The event being sent keeps its lanes.
   * - ``SOURCE_ID`` or ``LINK_NUMBER`` written while an event is sent
     - Each is read as each word is formed, so the event may carry the old value in its earlier
       words and the new value in later words.
