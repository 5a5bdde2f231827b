Specification
=============

ILAMA-EVB is the track-parameter decompressor and event builder of the trigger interface chip.
Four link deserializers outside the block each deliver 16-bit words with a valid and their own
recovered 40.08 MHz clock. In each lane the words are aligned on the frame marker and moved into
the 117.5 MHz core clock by an elastic buffer. A lane decoder reads the signed exponential-Golomb
deltas, one field per core cycle, and rebuilds 64-bit track elements of four 16-bit fields. The
fragment writer stores the elements in the lane's event buffer, which is two 512x32 two-port SRAM
macros, and indexes each fragment in a table of crossing slots. The event builder deskews the
lanes on the 12-bit crossing number and sends each crossing as one event on a 64-bit valid/ready
stream, one word per core cycle. When a lane's buffer is near full, its fragments keep only header
and trailer, and the block raises ``busy``. Configuration and counters are reached through a
serial ring at 20 MHz. The block is implemented flat as ``ilama_evb`` in IHP SG13G2, with about
48,600 cells after synthesis, eight ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros among them (see
Cell count).

Ports, formats, registers, resets and the event-building rules are specified in the Interface
document. This document gives the implementation and its budgets. Release 1.2 runs the same
function with a 125 MHz core clock (section Release 1.2, the 125 MHz speed grade).

Clocks, modes and resets
------------------------

Clocks
~~~~~~

The functional clocks are asynchronous to each other. Each lane clock is recovered by its own
deserializer, with unknown phase and up to 100 ppm of frequency offset. The setup uncertainty is
3% of each period.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Mode
   * - ``core_clk``
     - ``core_clk``
     - 117.5 MHz
     - 8.51 ns
     - 0.2553 ns
     - 0.05 ns
     - func
   * - ``lane0_clk`` to ``lane3_clk``
     - ``laneK_clk``
     - 40.08 MHz
     - 24.95 ns
     - 0.7485 ns
     - 0.05 ns
     - func
   * - ``ring_clk``
     - ``ring_clk``
     - 20 MHz
     - 50.0 ns
     - 1.5 ns
     - 0.05 ns
     - func
   * - ``test_clk``
     - all six clock ports
     - 25 MHz
     - 40.0 ns
     - 1.2 ns
     - 0.05 ns
     - shift

Modes
~~~~~

The block is timed in two modes. In ``func`` each clock port carries its own clock. In ``shift``
the chip applies one 25 MHz test clock to all six clock ports at once, so the block contains no
clock multiplexer. A scan chain never mixes functional domains, which keeps shift hold within one
clock tree. In shift mode every port is timed at 50% of the test clock period.

In shift mode the paths of the functional clock crossings (Gray pointers, elastic buffer words,
ring handshake and resets) all lie inside the one test clock. Their hold checks into the receiving
domain are removed: into the first synchronizer stage, and for the held words and fields into the
functional ``D`` pins. This is safe for two reasons. Each end of such a path sits on a chain of its
own functional domain, so no scan path runs along it (``scripts/check_floorplan.tcl`` checks that
chains never mix domains). And with ``scan_en`` high every flop captures its scan input, so the
functional input at the end of the path is never captured. The hop from a sending flop to the next
flop of its own chain ends at that flop's ``SCD`` pin, is the live shift path, and keeps its hold
check. The shift simulation through every chain (``make check-shift``) runs with the removed
paths unchecked.

Reset domains
~~~~~~~~~~~~~

``rst_n`` is the only reset pin. It is asserted asynchronously and released through a
``reset_sync`` in each domain. A ring write to ``LANE_RESET`` bit K asserts the reset of lane K
at once and releases it through the synchronizers of that lane. The core side of each lane has its
own synchronizer, fed by ``rst_n`` and the lane reset bit, so a lane reset reaches the core-side
units of that lane without touching the rest of the core.

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock
     - Reset by
     - Contents
   * - Core
     - ``core_clk``
     - ``rst_n``
     - Write and commit pointers of the fragment writers, slot tables, event buffers, event
       builder, output stage, ``config_regs``, core side of ``ring_bridge``
   * - Lane K, core side
     - ``core_clk``
     - ``rst_n``, ``LANE_RESET`` bit K
     - Read side of the elastic buffer, word FIFO, lane decoder, fragment in progress in the
       fragment writer
   * - Lane K
     - ``laneK_clk``
     - ``rst_n``, ``LANE_RESET`` bit K
     - Input registers, aligner, write side of the elastic buffer
   * - Ring
     - ``ring_clk``
     - ``rst_n``
     - ``ring_node``, ring side of ``ring_bridge``

The Interface document, section Resets, gives what each reset does at the ports. Inside the
block the effects are as follows.

A lane reset clears both pointers of the lane's elastic buffer, so the buffer is empty in both
domains whichever side is released first. The decoder forgets the fragment in progress, and the
fragment writer returns its write address to the commit pointer. The completed slots and the
commit pointer are kept, because they belong to the core domain, and the builder sends those
crossings as usual. The aligner loses its lock and searches for the frame marker again.

The lane's slot write, commit pointer, event buffer port A write and the counters that the lane
reset does not clear are qualified with the lane's registered ``LANE_RESET`` bit. A lane reset
in the cycle of a close is therefore decided on the core clock, and no untimed path through the
asynchronous clear of the lane's core reset decides it.

Core and ring are reset only by ``rst_n``, so neither is ever reset alone. The domains can still
leave reset at different times, because each synchronizer counts its own clock. If a lane domain is
released before the core side of its lane, it can already write into the elastic buffer. While the
core side of a lane is in reset, its elastic buffer keeps the first 16 words, and a word that
arrives while 16 are held, until the third lane edge after the fifth core edge, is lost as in an
elastic buffer overflow. The core is released within two core cycles and the ring within two ring
cycles. A domain whose clock is stopped when ``rst_n`` rises stays in reset until two edges of its
clock have arrived.

The ring node accepts a frame for this node only while the core's out-of-reset level, taken
through a two-flop synchronizer in the ring domain, is high. A frame that arrives earlier leaves
without the acknowledge bit, so no request reaches the core while it is in reset, also when
``core_clk`` is stopped.

Test-mode rules
~~~~~~~~~~~~~~~

* ``test_mode`` is held high during scan. Every ``reset_sync`` then passes ``rst_n`` straight
  through, so every reset in the block is ``rst_n`` alone.
* The ``LANE_RESET`` bits are gated off by ``test_mode`` before the lane synchronizers and before
  any core-side use. These bits are scan flops, and a 1 shifted through them would otherwise
  clear the lane's flops and corrupt chains 8 to 11.
* ``scan_en`` drives the test enable of every clock gate, so gated flops shift.
* ``rst_n`` is held high during shift.
* Chains 0 to 7 are in the core domain, 8 to 11 in lanes 0 to 3, and chain 12 in the ring
  domain.

Units and pipeline
------------------

Each unit is one module in its own file. Every SRAM macro, clock gate and synchronizer sits behind
a wrapper.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``lane_aligner``
     - lane K
     - Keeps the last three words, looks for the 32-bit frame marker at all 16 bit offsets, and
       emits aligned words tagged with fragment start and lost words.
   * - ``elastic_buffer``
     - lane K and core
     - Asynchronous FIFO of 16 words of 18 bits (data, start tag, break tag) in flops, with 5-bit
       Gray pointers through two-flop synchronizers. Placed as one unit at the lane's pins.
   * - ``word_fifo``
     - core
     - 24-word FIFO that drains the elastic buffer at one word per cycle and gives the decoder
       up to two words per cycle.
   * - ``lane_decoder``
     - core
     - Parses marker, header, count, coded payload and trailer, and rebuilds each element from
       its four coded deltas and the previous element of the fragment.
   * - ``fragment_writer``
     - core
     - Writes elements to the event buffer at a circular write pointer, fills the next crossing
       slot at the trailer, and applies the header-trailer limit.
   * - ``slot_table``
     - core
     - ``CROSSING_SLOTS`` entries per lane in arrival order (crossing, event number, start
       address, element count, flags), with one clock gate per entry.
   * - ``event_buffer``
     - core
     - Two ``sram_512x32_2p`` per lane (element bits 31:0 and 63:32), 512 elements. Port A
       writes, port B reads, and the read data is captured in flops at the macro pins.
   * - ``event_builder``
     - core
     - Chooses the next crossing from the lanes' head slots, prefetches the first elements and
       streams header, lane blocks and trailer. Drives ``busy``.
   * - ``output_stage``
     - core
     - Four-entry FIFO and the registered event outputs.
   * - ``ring_node``
     - ring
     - Repeats frames from ``ring_in`` to ``ring_out`` and carries out the frames addressed to
       this node while the core is out of reset.
   * - ``ring_bridge``
     - ring and core
     - Toggle handshake that moves one register access into the core and its result back.
   * - ``config_regs``
     - core
     - Registers and counters of the Interface document.
   * - ``sram_512x32_2p``
     - core
     - Wrapper of ``RM_IHPSG13_2P_512x32_c2_bm_bist`` with port A write only and port B read
       only, both on ``core_clk``, BIST inputs tied off.
   * - ``clock_gate``
     - any
     - Wrapper of ``sg13g2_slgcp_1``, test enable on ``scan_en``.
   * - ``sync_2ff``
     - any
     - Two-flop synchronizer.
   * - ``reset_sync``
     - any
     - Reset synchronizer, bypassed when ``test_mode`` is high.

Word alignment
~~~~~~~~~~~~~~

The aligner compares the two marker words (16'h1ACF, 16'hFC1D) at every bit offset in each lane
cycle. The lock rules are given in the Interface document, section Word alignment. A 32-bit
marker is used because a 16-bit marker matches random payload at some offset with a chance of
about 2.4e-4 per word. The aligner must read the count word of each fragment at the locked offset
to know how long to ignore other markers. Coded payload can contain the marker without any
error, for example 48-bit elements that repeat it every three words. The span of 33 x count / 4
words plus one covers the longest payload that the count allows. Payload can also hold the marker
at the locked offset, followed by words that read as a count. Such a count word can only lengthen
a running span, and one with a nonzero bit in [15:10] leaves it unchanged, so such payload never
moves a correct lock. After a real slip the lock moves once that span has passed and then within
two fragments.

The aligner marks the first kept word after any lost words with the break tag. The decoder
ignores start tags inside a fragment until its trailer, and closes the fragment with the overflow
flag on a break tag. A start-tagged word in the trailer's place closes the fragment with the
framing error and is not consumed, so it starts the next fragment.

Elastic buffer and word FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The elastic buffer is kept small and at the lane's pins, because its write side runs on the short
lane tree. The word FIFO sits at the foot of the lane's pair channel, on the core tree, and adds 24
words of depth. With the elastic buffer's output register they give 41 words of buffering ahead of
the decoder, which the traffic bound needs (section Traffic bound and buffer depth). An overflow of
the elastic buffer drops the word and tags the next one with the break tag. The core side reads each
word into a register beside the storage, because the storage read is a bounded crossing path of 4.0
ns and the word FIFO may be placed far from the lane's pins.

The write side sees the read pointer two lane cycles late. This costs less than one word at the
peak of the backlog, because the decoder is then reading the shortest elements at about one bit
per cycle. The depth of the word FIFO is derived under Budgets, section Traffic bound and buffer
depth.

Decode loop
~~~~~~~~~~~

The decoder holds a left-aligned 64-bit window of the coded stream. In one core cycle it counts
the leading zeros z, takes the code of 2z + 1 bits (at most 33), shifts the window and refills it
with up to two words from the word FIFO. This loop must close in one cycle, because the decode
rate of one field per cycle is what the throughput budget rests on. Its delay is budgeted under
Budgets. Two pipeline stages behind the loop map the code number to a signed delta and add it to
the same field of the previous element, and the fragment's close waits for them.

A fragment that has passed its count word is opened in the fragment writer. When the lane's slot
table is full, the decoder holds at the count word until a slot is released. A trailer with one
flipped bit is accepted and flagged, as in the SCT/Pixel ROD description, section 1.4.

Fragment writer and header-trailer limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Element i of a fragment is written at the commit pointer plus i. The commit pointer moves to the
end of the fragment when its trailer is accepted, and a lane reset returns the write address to
the commit pointer. The lane's occupancy is the write address minus the start of the oldest held
slot, modulo 512, so it counts both completed slots and the fragment in progress.

At an occupancy of ``HT_LIMIT`` (default 410, four fifths of 512) the lane enters header-trailer
mode as described in the Interface document, section Header-trailer limit and busy.
Truncation stops the occupancy at the limit, so an occupancy limit above it would never fire.
``busy`` is therefore raised in header-trailer mode, above ``BUSY_LIMIT`` (default 384, three
quarters of 512) and above ``SLOT_BUSY_LIMIT`` completed slots (default ``CROSSING_SLOTS`` - 2).
The slot default stays above the 22 slots that a legal 20-crossing skew fills.

Release 1.1 adds ``BUSY_RELEASE`` (8'h0C, default 511), so that ``busy`` does not toggle while an
occupancy sits at ``BUSY_LIMIT``. Each lane's ``over`` flag is set above ``BUSY_LIMIT``, cleared at
or below ``BUSY_RELEASE`` and kept in between, and a disabled lane's flag is cleared. ``busy`` reads
the flag's next value, not the flop. With the release at or above the limit the next value is then
exactly the release 1.0 compare, and ``busy`` is unchanged cycle for cycle. The reset value is 511
for this reason: with any lower value, software that raises ``BUSY_LIMIT`` above it and never writes
``BUSY_RELEASE`` would see ``busy`` held longer than in release 1.0. A lane reset releases the
elements of the fragment in progress, and the flag follows the occupancy that remains.

Slot table
~~~~~~~~~~

Each lane has ``CROSSING_SLOTS`` slots, written by the fragment writer in arrival order and
released by the builder from the head. A write and a release in one cycle both take effect. The
table gives the start of the oldest held slot to the fragment writer, so port A never writes into
a completed slot. Besides the head, it gives the builder the crossing of the completed slot
behind the head, which rule 3 of the event-building rules compares for a head ahead of or behind
the window, and rule 4 with the other lanes' heads. Each entry is loaded through its own clock gate, enabled only in the cycle that
it is written.

Event builder
~~~~~~~~~~~~~

The builder follows the rules of the Interface document, section Event building. These rules and
the slot-table pipeline are model-checked before the RTL is written (see Protocol models).

The heads are judged on a snapshot taken one cycle behind the slot tables. Each lane's order is a
12-bit crossing with a valid bit, loaded when the lane's block has been sent or its head is
dropped as late. The snapshot compares each head, and the completed slot behind it, with the
lane's order as well as with the window, and it holds for each pair of lanes whether one lane's
completed slot behind its head has the other lane's head crossing, which rule 4 reads. These
comparisons are registered with the snapshot.

Once a crossing is chosen, the builder reads on port B the first element of every lane whose
block is not empty, during cycles 2 to 4 of the latency budget. An empty fragment gets no port B
read, because its start address can be the address that port A writes in the same cycle, and the
macro has no conflict handling. The builder then streams the two header words, one block per
enabled lane with its elements, and the trailer at one word per cycle. It stops while the output
stage is almost full.

Output stage and ``evt_ready``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output FIFO has four entries and sits in the centre channel. The output registers and the
``evt_ready`` logic sit in the south strip at the pins. ``evt_ready`` from the pin drives the load
enable of the output registers and the FIFO pop in the same cycle, through one gate level. A
registered ready would repeat a word when ready rises and lose one when it falls. The almost-full
flag to the builder is registered from the FIFO level alone, and is raised when the FIFO could
not take the words that the builder's pipeline still has in flight.

Ring
~~~~

``ring_node`` delays the ring by 16 ring cycles, so it can replace the data field of a read frame
and set the acknowledge bit. A frame for this node becomes a request whose fields are held stable
from the request toggle until the acknowledge. ``ring_bridge`` synchronizes the toggle into the
core, ``config_regs`` carries out the access in one core cycle, and the acknowledge toggle is
synchronized back with the read data held stable under it. An access takes about four ring cycles,
well within the 16 of the delay.

Budgets
-------

Throughput
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Lane rate
     - 16 bits x 40.08 MHz
     - 641.3 Mb/s
   * - Element rate at a 24-bit mean
     - 641.3 Mb/s / 24 bits
     - 26.72 M elements/s
   * - Decode rate
     - 117.5 MHz / 4 fields
     - 29.38 M elements/s, 10% in hand
   * - Break-even element
     - 641.3 Mb/s / 29.38 M/s
     - 21.83 bits
   * - Four lanes against the output
     - 4 x 26.72 M elements/s
     - 106.9 M words/s against 117.5 M words/s

Traffic bound and buffer depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The break-even element is shorter than the 24-bit mean, so a run of short elements builds a
backlog, and no finite buffer absorbs every stream whose mean alone is 24 bits. The traffic bound
in the Interface document therefore requires at least 768 payload bits in every 32 consecutive
elements of a lane. The shortest element is 4 bits and the longest 132 bits, so the longest run of
short elements that the bound allows is 27 (27 x 4 + 5 x 132 = 768). Each four-bit element takes
four cycles (34.04 ns), in which the lane brings 21.83 bits, so it leaves 17.83 bits behind.

The worst case puts a fragment boundary at the peak of that backlog. The trailer, the two frame
marker words, the header and the count word then arrive on top of the payload, and the decoder
window takes the next fragment's start-tagged word only once the fragment's last fields are
decoded, so the window's 64 bits are no margin there. The derivation counts the five words in full
and takes no credit for the window.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Payload backlog, 27 x 17.83 bits
     - 481 bits
   * - Trailer, marker, header and count at the peak
     - 80 bits
   * - Worst backlog
     - 561 bits, 35.1 words
   * - Elastic buffer and its output register
     - 16 + 1 = 17 words
   * - Word FIFO
     - At least 35.1 - 17, so 19 words. It has 24, with addresses that wrap at 24
   * - Buffering ahead of the decoder
     - 41 words (656 bits)
   * - Margin
     - 95 bits (about 6 words)

The margin covers the two lane cycles by which the write side sees the read pointer late, and the
cycles in which the decoder drains its pipeline and passes the five words at the boundary.

Window refill
~~~~~~~~~~~~~

A 132-bit element decoded in four cycles needs 33 bits per cycle, more than one 16-bit word. With
one word per cycle the repeated worst window (27 four-bit elements, then five 132-bit elements)
would take 145 cycles against the 140.7 cycles in which its 48 words arrive. Each repetition would
then add about 1.5 words to the backlog, and the 41 words would overflow after about 10 repetitions.
The word FIFO therefore refills the window with up to two words per cycle inside the decode loop.
The window then gains up to 32 bits per cycle and spends at most 33, so the five long elements (20
codes) cost at most an occasional wait cycle. The worst window is decoded in about 128 cycles
against 140.7.

Output bandwidth
~~~~~~~~~~~~~~~~

An event with N elements in each of four lanes has two header words, four block words, the
trailer and 4N element words. Each lane fragment of N elements at 24 bits has five overhead words
(two marker words, header, count and trailer) and 1.5N payload words.

.. list-table::
   :header-rows: 1

   * - N
     - Output, (7 + 4N) x 8.51 ns
     - Lanes, (5 + 1.5N) x 24.95 ns
   * - 0
     - 59.6 ns
     - 124.8 ns
   * - 10
     - 400.0 ns
     - 499.0 ns
   * - 100
     - 3,463.6 ns
     - 3,867.3 ns
   * - large
     - 34.04 ns per element
     - 37.43 ns per element

The output is faster for every N.

Latency
~~~~~~~

The latency runs from the trailer of the slowest lane leaving its decoder to the first element of
that crossing at the pins, with ``evt_ready`` high. The worst case has three empty lane blocks
ahead of the first element.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 1
     - Slot completed
   * - 2
     - Crossing chosen, first port B reads issued (cycles 2 to 4)
   * - 3, 4
     - Two header words
   * - 5 to 8
     - At most four block words
   * - 9
     - First element
   * - 10
     - Output FIFO
   * - 11
     - Output register, at the pins

The budget is 12 cycles, so one cycle is in hand. ``INPUT_LATENCY`` (Interface document, section
Event building) lets a testbench measure this at the pins.

Timing
~~~~~~

Setup is checked at the slow corner (1.08 V, 125 C) with 5% OCV, and hold at the slow and the
fast corner. The figures below are for the slow corner and are estimates until placed timing is
run.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Decode loop
     - Leading-zero count 1.2 ns, length and refill arithmetic 0.6 ns, shift 1.8 ns, flop
       clock-to-output and setup 0.7 ns. Total 4.3 ns, or 4.8 ns with 5% OCV and 0.255 ns
       uncertainty, of 8.51 ns. The predictor add (1.0 ns) was planned in the loop and is
       pipelined behind it, because placement showed the code mapping and add 0.66 ns short
       in one cycle (run P1).
   * - SRAM read
     - ``B_DOUT`` is valid 6.6 ns after the clock, so it is captured by flops at the macro's pin
       edge with no logic in between. About 0.8 ns of slack remains with OCV and uncertainty.
   * - SRAM write hold
     - ``A_DIN`` needs up to 1.0 ns of hold, met by delay cells at the macro pins.
   * - ``evt_ready`` to output register and FIFO pop
     - 8.51 - 4.3 - 0.255 = 3.95 ns for one gate level and the wire from the pin.
   * - Event outputs and ``busy``
     - 8.51 - 3.8 - 0.255 = 4.45 ns for clock-to-output and the wire to the pin.
   * - Lane input hold
     - 1.5 ns minimum input delay against a lane tree of about 0.8 ns leaves about 0.65 ns before
       the flop's own hold time.
   * - Core port registers
     - Within 0.5 ns of the mean core clock arrival, tighter than the 0.6 ns skew target.
   * - Clock crossings
     - Every Gray pointer bit and ring handshake bit at most 4.0 ns (``set_max_delay``), and at
       most 1.0 ns of arrival spread across a Gray bus at its first synchronizer flop.

Cell count
~~~~~~~~~~

Release 1.4's netlist (run N2) has 48,556 cells and 0.921 mm2 of standard cells, 1.073 mm2 after
scan. Most of the growth over release 1.0 is the 24-word FIFO (section Traffic bound and buffer
depth). In release 1.0's outline its starting utilization is 53.7%. The figures below are release
1.0's at RTL freeze and have not been recomputed for release 1.4.

The planned size is that of the netlist at RTL freeze, commit ``1c6c284``, as the flow
synthesizes it flat: 45,379 cells, of which 9,872 are flops, 6,791 are tie cells, 28,708 are
logic cells and eight are the macros. The standard cells take 0.857 mm2, and 1.000 mm2 once every
flop is replaced by its scan flop. The core is sized from the second figure (Floorplan document).
Placement adds the buffers of its repair, so the placed count is higher (52,901 in run P2).

Synthesis gives every constant pin its own tie cell. These are the reset pins of the flops
without a reset, which are mapped to ``sg13g2_dfrbpq_1`` because the kit has no flop without one,
and the unused and BIST inputs of the macros (256 on each macro).

The breakdown below was generated by ``scripts/unit_cells.tcl`` from the netlist at RTL freeze,
commit ``1c6c284``. The script uses the Liberty files, ``read_slang`` options and mapping steps of
the flow but keeps the hierarchy. Each row sums every instance of a unit, so the lane units count
four lanes and the reset synchronizer row holds all ten. Clock gates and buffers count as logic.
Areas are those of the slow-corner Liberty without the macros, and the last column has every flop
as ``sg13g2_sdfrbpq_1``. The event buffer's cells include its eight macros.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Flops
     - Logic
     - Tie
     - Cells
     - Area (um2)
     - After scan (um2)
   * - Elastic buffer
     - 4
     - 1,384
     - 3,060
     - 72
     - 4,516
     - 109,754
     - 129,843
   * - Aligner
     - 4
     - 276
     - 3,196
     - 0
     - 3,472
     - 49,588
     - 53,595
   * - Decoder
     - 4
     - 964
     - 10,346
     - 0
     - 11,310
     - 150,624
     - 164,616
   * - Word FIFO
     - 4
     - 1,220
     - 2,380
     - 0
     - 3,600
     - 112,144
     - 129,853
   * - Fragment writer
     - 4
     - 448
     - 1,206
     - 260
     - 1,914
     - 37,856
     - 44,358
   * - Slot table
     - 4
     - 4,044
     - 3,668
     - 3,744
     - 11,456
     - 266,029
     - 324,728
   * - Event buffer
     - 4
     - 256
     - 0
     - 2,304
     - 2,568
     - 29,263
     - 32,979
   * - Lane units, four lanes
     - 28
     - 8,592
     - 23,856
     - 6,380
     - 38,836
     - 755,257
     - 879,972
   * - Event builder
     - 1
     - 534
     - 3,185
     - 128
     - 3,847
     - 60,707
     - 68,458
   * - Output stage
     - 1
     - 342
     - 562
     - 264
     - 1,168
     - 26,676
     - 31,640
   * - Configuration registers
     - 1
     - 268
     - 814
     - 0
     - 1,082
     - 22,075
     - 25,965
   * - Ring node
     - 1
     - 78
     - 164
     - 0
     - 242
     - 5,997
     - 7,129
   * - Ring bridge
     - 1
     - 37
     - 75
     - 0
     - 112
     - 2,713
     - 3,250
   * - Reset synchronizers
     - 10
     - 20
     - 10
     - 10
     - 40
     - 1,234
     - 1,524
   * - Busy monitor
     - 1
     - 1
     - 192
     - 0
     - 193
     - 1,859
     - 1,874
   * - Core units
     - 16
     - 1,280
     - 5,002
     - 402
     - 6,684
     - 121,260
     - 139,840
   * - Top level
     - 1
     - 0
     - 8
     - 13
     - 21
     - 167
     - 167
   * - Total
     - 45
     - 9,872
     - 28,866
     - 6,795
     - 45,541
     - 876,685
     - 1,019,979

The hierarchical total is 162 cells above the flat netlist. Kept apart, the modules need 569
buffers on signals that pass straight through a module and 4 more tie cells, and each module is
mapped on its own, which gives 411 fewer logic cells (buffers aside) but 2.3% more area (876,685
against 856,660 um2). Flops, clock gates and macros are the same in both. The mapped logic also
moves by a few hundred cells with the order in which the netlist is read, so a unit's figures
are good to a few percent, and the flat count remains the planned size.

Crossing slots
--------------

``CROSSING_SLOTS`` is 24, the smallest of the accepted values 24 to 48. It sets how far apart in
crossings the lanes may run, one crossing per slot, and it is also the width of the crossing
window. It does not set throughput. It moves the cell count more than any other parameter,
because every slot is a gated register of about 40 bits in each lane. The first synthesis at 32
slots gave 49,680 cells (7,967 of them tie cells) against a first estimate of about 31,000, so
the smallest value was taken. 24 slots still hold the 22 that a 20-crossing skew fills, and
``SLOT_BUSY_LIMIT`` (22) raises ``busy`` only above them.

Clock structure
---------------

``core_clk`` enters at the centre of the north edge. Its trunk runs south on upper metal with a
non-default rule and feeds a balanced tree over the north region, the channels and the south
strip. The clock pins of both ports of all eight macros are leaves of this balanced tree. The
insertion delay target is 2.7 ns and the skew target 0.6 ns, with the core port registers within
0.5 ns of the mean arrival.

Each lane tree is local to its part of the south strip and is kept short, about 0.8 ns, because
the lane inputs have only 1.5 ns of hold margin against the edge at the pin. The targets are 2.7 ns
insertion and 0.5 ns skew. The ring tree is small and sits by the north pins.

In shift mode the test clock reaches every tree. The lane-chain scan registers then arrive about
1 ns before the mean of the test clock, which is set by the core tree (2.0 to 2.7 ns). They are
listed as clock offsets in sign-off, with the short lane trees as the reason.

Floorplan
---------

The core is a rectangle of 1.6:1 with the south edge long, about 2.50 x 1.56 mm at the starting
utilization of 52%. The outline is fixed from the measured area at RTL freeze. The eight macros
stand upright (R90 or R270) in one row along the south edge, as four lane pairs from west to east.
The macro pins of each pair face a shared 100 um channel, and a centre channel of about 340 um lies
between lanes 1 and 2. A 120 um strip between the south pins and the macro row holds each lane's
input registers, aligner and elastic buffer under its own pair, and the output registers under the
centre channel. Macros and strip together fill the south 806 um of the core height. The decoders,
fragment writers, slot tables, event builder, ring and configuration sit in the north region. The
power grid uses Metal1 rails, Metal5 and TopMetal1 straps, and no TopMetal2. The Floorplan document
gives the placement, regions, keep-outs, pins and grid.

Protocol models
---------------

The event-building rules and the slot-table pipeline are model-checked in Murphi by ``make model``.
The ``event_messages`` model has two lanes and one builder, and every message is one step, so the
fragment writers and the builder interleave at every message. The ``slot_pipeline`` model follows
one lane's fragment writer, slot table, event buffer ports and builder reads cycle by cycle. They
check slot ownership, data, order (also that no crossing is sent in two events) and progress,
header-trailer mode, and that port A and port B never address one cell in one cycle.

Both models report no error at their reduced size. The ``event_messages`` model, with crossing
numbers modulo 8, a window of two and gaps of almost one orbit and of exactly one orbit, follows
the runs in which every lane that the builder waits for delivers its fragments before the wait
ends. It accepts a crossing sent twice, two triggers joined in one event or a good fragment
dropped only in the limits of the Interface document, section Event building: after a corrupted
crossing has been sent, with a lane whose order is unknown that lost fragments on both sides of a
step back, when a lane loses its fragment of the first crossing after a step back to within the
window and its next crossing lies inside the window, and in one case after a gap of one orbit
whose run then either loses a second fragment or leaves the skew (the model checks the drop before
it can tell which). It also checks that a wait in which every present lane
holds a head of one crossing ends at once, the model's form of the latency. Each planted bug is
found: no rule 4 under rule 3 e. loses a crossing on every lane, release 1.1's and release 1.4's
event-building rules drop a fragment before its crossing is passed, release 1.6's rules and its
wait for a stepped head alone fail the latency check, its rule 4 alone sends a crossing in two
events, release 1.8's rules and release 1.10's stepped heads with release 1.8's rule 4 join two
triggers in one event, release 1.10's rule 4 with release 1.8's stepped heads drops a fragment of
skewed lanes after a gap of one orbit, and a prefetch of an empty fragment reads outside the
completed slots. The Event-building models document gives the sizes, results, traces and what the
models leave out.

Two of those readings fix the design:

* A head is judged when the wait of rule 2 ends, not when it appears, so that a head ahead of the
  window is compared with the completed fragment behind it once that fragment is there.
* The lanes are sampled when the crossing is chosen. A fragment of that crossing completed later
  gets a timeout block and is judged again as a head when a later wait ends.

A third point comes from the ``errors`` run of the testbench. A stepped head whose next slot is
not yet completed is waited for while another head lies inside the window. Without that wait, a
crossing corrupted to lie behind the lane's order keeps the lane from being waited for, and the
lane's next, good fragment leaves late and is dropped. With no head inside the window the wait
is not needed, and it would hold the first crossing after a step back until the next trigger or
``TIMEOUT``.

Targets measured by the project's own scripts
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured by
   * - Core clock insertion delay and skew
     - 2.7 ns, 0.6 ns
     - Clock report of the routed design
   * - Lane clock insertion delay and skew
     - 2.7 ns, 0.5 ns each
     - Clock report of the routed design
   * - Gray bus spread and per-bit delay
     - 1.0 ns, 4.0 ns
     - Crossing report of the routed design
   * - Starting utilization
     - 52%
     - Floorplan check (``scripts/check_floorplan.tcl``)
   * - Outline
     - 1.6:1, south edge long
     - Floorplan check
   * - Pin sides and south pin order
     - As in the Integration notes
     - Floorplan check
   * - Macro orientation
     - R90 or R270
     - Floorplan check
   * - Routing layers
     - Metal1 to TopMetal1
     - Floorplan check
   * - Scan chains
     - 13 chains, none mixing domains
     - Shift simulation through every chain
   * - Control outputs after reset
     - None unknown
     - Four-state reset simulation
   * - Throughput
     - 2,564 Mb/s on four lanes at a mean element of at least 24 bits
     - Testbench ``workload`` run
   * - Latency
     - 12 core cycles
     - Testbench ``latency`` run
   * - Lane skew and clock offsets
     - Random phases, +/-100 ppm, up to 20 crossings of skew, no elastic buffer overflow and no
       lost fragment
     - Testbench ``skew`` run

Release 1.2, the 125 MHz speed grade
------------------------------------

Some chips run their links with a denser code. Each lane then carries more and shorter elements
in the same 641.3 Mb/s, and the block must keep up with four full lanes at a smaller mean coded
element. Release 1.2 is a second speed grade of release 1.1 for these chips. It has release 1.1's
function, and its core clock runs at 125 MHz. It is a drop-in for release 1.1, with the same top
cell ``ilama_evb``, ports, pin shapes, pin order and outline (a die of 2,685.12 x 1,678.32 um).
The ports, formats, registers and resets of the Interface document apply to it unchanged.
Releases 1.0 and 1.1 remain buildable, unchanged and signed off beside it.

Clocks at 125 MHz
~~~~~~~~~~~~~~~~~

Only the core clock changes, and its setup uncertainty stays at 3% of the period. The lane, ring
and test clocks are those of section Clocks.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Mode
   * - ``core_clk``
     - ``core_clk``
     - 125 MHz
     - 8.0 ns
     - 0.24 ns
     - 0.05 ns
     - func

Throughput at 23 bits
~~~~~~~~~~~~~~~~~~~~~

The grade's goal is four full lanes at a mean coded element of 23 bits. The decoder still takes
four cycles an element. A 24-bit element at 117.5 MHz costs the decoder as much time per bit as a
22.6-bit element at 125 MHz (24 x 117.5 / 125), so the 23-bit goal lies within what the faster
clock gives, with 12% in hand against release 1.0's 10%.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Lane rate
     - 16 bits x 40.08 MHz
     - 641.3 Mb/s
   * - Element rate at a 23-bit mean
     - 641.3 Mb/s / 23 bits
     - 27.88 M elements/s
   * - Decode rate
     - 125 MHz / 4 fields
     - 31.25 M elements/s, 12% in hand
   * - Break-even element
     - 641.3 Mb/s / 31.25 M/s
     - 20.52 bits
   * - Four lanes against the output
     - 4 x 27.88 M elements/s
     - 111.5 M words/s against 125 M words/s

Buffer depth at 23 bits
~~~~~~~~~~~~~~~~~~~~~~~

The derivation is that of section Traffic bound and buffer depth, with the grade's figures. The
grade's budget takes at least 736 bits (32 x 23) in every 32 consecutive elements of a lane. Coded
lengths are even, so a 23-bit mean needs elements of different lengths. A window of 736 bits holds
at most 27 four-bit elements, because 28 would leave 624 bits to four elements of at most 132 bits.
The other five elements then take 628 bits, for example four of 126 bits and one of 124. Each
four-bit element takes four cycles (32.0 ns), in which the lane brings 20.52 bits, so it leaves
16.52 bits behind. A fragment boundary at the peak adds its five words, as at 117.5 MHz.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Payload backlog, 27 x 16.52 bits
     - 446 bits
   * - Worst backlog, with 80 bits at a fragment boundary
     - 526 bits, 32.9 words
   * - Buffering ahead of the decoder
     - 41 words (656 bits) with the 24-word word FIFO, 33 words (528 bits) with release 1.1's
       16 words
   * - Margin
     - 130 bits (about 8 words), or 2 bits with release 1.1's word FIFO

The window refill of up to two words per cycle is kept. The repeated worst window is 46 words,
which arrive in 143.5 core cycles, and it is decoded in about 128.

Output bandwidth at 125 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An event has the words of section Output bandwidth. Each lane fragment of N elements at 23 bits
has five overhead words and 23N/16 payload words (1.44N).

.. list-table::
   :header-rows: 1

   * - N
     - Output, (7 + 4N) x 8.0 ns
     - Lanes, (5 + 23N/16) x 24.95 ns
   * - 0
     - 56.0 ns
     - 124.8 ns
   * - 10
     - 376.0 ns
     - 483.4 ns
   * - 100
     - 3,256.0 ns
     - 3,711.3 ns
   * - large
     - 32.0 ns per element
     - 35.87 ns per element

The output is faster for every N.

Latency and timing at 8.0 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The latency budget stays at 12 core cycles (96 ns at 8.0 ns). It is counted in cycles, and the
grade keeps release 1.1's function cycle for cycle, so the pipeline of section Latency applies
unchanged.

The port budgets and crossing bounds keep their values in nanoseconds. The event outputs,
``busy`` and ``evt_ready`` therefore lose the 0.51 ns by which the period is shorter, or 0.49 ns
after the smaller uncertainty. At the slow corner the estimates of section Timing become:

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at 8.0 ns
   * - Decode loop
     - 4.3 ns, or 4.8 ns with 5% OCV and 0.24 ns uncertainty, of 8.0 ns.
   * - SRAM read
     - ``B_DOUT`` is valid 6.6 ns after the clock, which leaves about 0.3 ns of slack with OCV
       and uncertainty.
   * - ``evt_ready`` to output register and FIFO pop
     - 8.0 - 4.3 - 0.24 = 3.46 ns for one gate level and the wire from the pin.
   * - Event outputs and ``busy``
     - 8.0 - 3.8 - 0.24 = 3.96 ns for clock-to-output and the wire to the pin.
   * - Lane input hold, SRAM write hold, clock crossings
     - As in section Timing.

Every other target of section Targets measured by the project's own scripts holds as written:
insertion delay and skew (2.7 ns and 0.6 ns on the core tree, 2.7 ns and 0.5 ns on each lane
tree), the Gray bus bounds, static IR drop, routing layers, outline and starting utilization. The
grade aims inside them, at a core clock skew of 0.5 ns or less and at least 25 ps of hold on
every port in both modes at the fast corner.

Implementation of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's sources are release 1.0's RTL with release 1.1's patches, as make builds them for
release 1.1, and the grade's own patches from ``grade/fast/`` applied on top in name order. Each
RTL patch of the grade comes with the placed or routed timing report that calls for it. Every such
patch keeps the decoder at one field per core cycle and the function cycle for cycle.

The grade is implemented in full from synthesis at 8.0 ns in its own build folder
(``build/ilama_evb_fast``). No file that a stage of release 1.0 or 1.1 reads is changed, because
those stages hash their scripts and constraints, and release 1.1's ECO finds release 1.0's gates
by name (Design review, row 27). Synthesis therefore reads release 1.0's script and replaces only
the ABC delay target, 8,000 ps for 8,510 ps. The functional constraints are the grade's own
(``grade/fast/ilama_evb_fast_func.sdc``), with the core clock at 8.0 ns and 0.24 ns of setup
uncertainty. Shift mode uses release 1.0's shift constraints, which set no core period. The
floorplan is release 1.0's (macro placement, regions, pins, power grid and scan plan), and it is
changed only where the grade's paths call for it.

The grade's sign-off configuration (``signoff/ilama_evb_fast.toml``) freezes the ports, pins, pin
order and outline against release 1.0's final database. Its hand-off views are kept in
``grade/fast/views/``, apart from those of releases 1.0 and 1.1. The grade's measured figures are
recorded in the run record of release 1.2 as its runs are made.

Verification of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's testbench is release 1.1's with one patch of the grade. The workload case states its
bits per 32 elements, and the testbench checks the mean element and every window of 32 elements
against that figure. In the grade's design file the ``workload`` run reads a 23-bit case (736 bits
per 32 elements) in place of release 1.1's. Its elements start as 22- and 24-bit elements in turn,
and bits are then moved between them as in release 1.1's case, so they take 4 to 76 bits. The other eleven runs and
their cases are release 1.1's, and all twelve run with ``+period_ns=8.0``.

The throughput target is 2,564 Mb/s on four lanes at a mean element of at least 23 bits, measured
by the grade's ``workload`` run, and the latency target of 12 core cycles is measured by its
``latency`` run.
