Design review
=============

The plan was reviewed before design work by working concrete cases through it and recomputing
its budgets. Each fault that could be shown with a failing case was fixed in the plan, and no
requirement was eased. Rows 1 to 14 are the findings of the first review. Rows 15 to 20 are the
findings of a second review of the revised event-building, alignment and decoding rules. Rows 21
to 25 are the findings of a review of the release 1.1 plan, the busy release threshold made as an
ECO on the release 1.0 database. Rows 26 to 28 are the findings of a review of the release 1.2
plan, the 125 MHz speed grade. Rows 29 to 34 are the findings of a review of the release 1.3
plan, the compact derivative with spare cells. Rows 35 to 42 are failures of release 1.1's
function shown by cases run on its RTL, repaired in release 1.4 together with row 18. Rows 1, 7,
8, 16, 19 and 20 give the fix of release 1.4. Rows 43 and 44 are failures of release 1.4's event
building after a step back of the crossing numbers, shown by cases run on its RTL and repaired
in release 1.6. Rows 45 and 46 are failures of release 1.6's event building, shown by cases run
on its RTL and repaired in release 1.8. Rows 47 and 48 are failures of release 1.8's event
building, shown by cases run on its RTL and repaired in release 1.10. The rules named in the fixes are those of the
Interface document, section Event building.

The release 1.2 plan was reviewed against the requirements, the plan itself, the specification's
limits for the grade and the implementation of releases 1.0 and 1.1. The grade's limits differ
from release 1.0's only in the core period, its 3% setup uncertainty and the element goal. The
throughput at a 23-bit mean, the output rate and the port budgets at 8.0 ns were recomputed and
found sound. The SRAM read keeps about 0.3 ns of slack, since ``B_DOUT`` is valid 6.6 ns after the
clock at the slow corner. The latency is counted in core cycles and does not depend on the period,
and the crossing bounds and the shift mode are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Seventeen four-bit elements followed by seventeen 44-bit elements have a mean of
       24.0 bits. Each short element leaves 17.83 bits (1.11 words) behind, so the 16-word
       elastic buffer overflows at the 17th.
     - Serious
     - The traffic bound requires at least 768 bits in every 32 consecutive elements of a lane
       (worst payload backlog 481 bits, about 30 words), and a word FIFO after the elastic buffer
       adds the depth (row 37). A fast path for short codes was not taken, because the decoder
       takes one field per cycle.
     - ``emptyworst`` run, ``skew`` run
   * - 2
     - With a registered ``evt_ready``, ready rising at one edge is seen a cycle late and the
       word is taken twice. Ready falling is also seen late and a word is never taken.
     - Serious
     - ``evt_ready`` from the pin drives the output register's load enable and the FIFO pop in
       the same cycle through one gate level, with about 3.9 ns left after the 4.3 ns input
       delay. The almost-full flag back to the builder is registered from the FIFO level alone.
     - ``backpressure`` run
   * - 3
     - Truncation holds the occupancy at the header-trailer limit (410), so a 9/10 busy limit
       (461) never fires. With 24 slots a slot limit of 20 fires on a legal 20-crossing skew.
     - Minor
     - ``busy`` is also raised in header-trailer mode. ``BUSY_LIMIT`` defaults to 384 and
       ``SLOT_BUSY_LIMIT`` to ``CROSSING_SLOTS`` - 2.
     - ``htlimit`` run (busy before the first truncated fragment ends), ``skew`` run (busy low
       throughout)
   * - 4
     - An empty head fragment starts at the write pointer, and its prefetch on port B reads the
       address that port A writes in the same cycle. The macro has no conflict handling.
     - Minor
     - An empty fragment gets no port B read. The Interface document states the outcome.
     - ``port_collision`` assertion in every run, ``emptyworst`` run, ``slot_pipeline`` model
   * - 5
     - A 16-bit marker matches random payload at some offset with a chance of 2.4e-4 per word,
       and a false lock was dropped only after the longest fragment (8,444 words, 211 us).
     - Minor
     - A 32-bit marker is used. A marker seen twice at one other offset, with none at the
       locked offset in between, moves the lock outside the span of the last locked fragment.
       After a slip the lock moves once that span has passed and then within two fragments.
     - ``slip`` run, ``errors`` run
   * - 6
     - A lane reset returned the write pointer to 0 while crossings 40 and 41 waited at
       addresses 0 to 59. Crossing 45 then overwrote crossing 40, and the occupancy read 482.
     - Serious
     - A lane reset keeps the write pointer and the completed slots. The fragment in progress is
       abandoned, and writing resumes after the last completed slot.
     - ``resets`` run, ``slot_pipeline`` model
   * - 7
     - A bit flip turns crossing 100 into 612, which waits at the head of its lane until the
       table fills. After ``rst_n``, first fragments at crossing 3000 count as older than 0 and
       are dropped.
     - Serious
     - A head counts only inside the window of ``CROSSING_SLOTS`` crossings after the last one
       sent. A head ahead of it is dropped and counted when the completed fragment behind it on its
       lane comes first counting on from the window (rule 3 b.), so a corrupted number is dropped
       as soon as the lane's next fragment is in. A head behind the window is dropped while
       another head lies inside or ahead of it (rule 3 a.). After a reset, and when every head lies
       ahead of the window or behind it with every present lane holding a head, the next crossing
       is chosen by rule 4. An open case remains, in which a corrupted number later than the
       lane's next fragment but inside the window is sent, and with the other lanes absent that
       next fragment is sent a second time by rule 4 (the Specification, section Protocol models).
     - ``event_messages`` model, ``errors`` run (out-of-window crossing, first crossing 3000
       after ``rst_n``, wrap from 4095 to 0), ``firstpause`` run (0 ahead of 4095 on one lane
       after ``rst_n``)
   * - 8
     - The time-out must cover a 20-crossing skew (about 8 us). With lane 3 stopped, every
       crossing waits the whole time-out, the output falls to about 5%, and the other slot
       tables fill.
     - Serious
     - A lane without a head when a wait ends is marked late, and when it again has none at a
       later wait it is marked absent and is not waited for until it has a head again (rule 2).
     - ``lanes`` run (lane 1 stopped for 20 us), ``event_messages`` model
   * - 9
     - The ring-commanded lane reset bit is a scan flop. During shift a 1 passing through it
       clears lane K's flops through the bypassed synchronizer and corrupts chain 8 + K.
     - Serious
     - In test mode every reset is ``rst_n`` alone. The lane reset bits are gated by
       ``test_mode`` before the synchronizers and before any core-side use.
     - Shift simulation through every chain
   * - 10
     - The output FIFO, output registers and buffers need about 24,700 um2 against 18,000 um2
       under a 150 um centre channel (137%).
     - Serious
     - The output FIFO is placed in the centre channel (about 340 um wide). Only the output
       registers and the ``evt_ready`` logic stay at the pins, and the word FIFOs sit in the
       pair channels.
     - Floorplan check (``scripts/check_floorplan.tcl``), utilization per region of the placed
       design
   * - 11
     - 8 x 219.77 + 4 x 100 + 150 = 2,308 um on a 2,500 um core, and strip plus macros take
       806 um, more than half of the 1,560 um height.
     - Minor
     - The centre channel takes the remaining width (about 340 um), and the Specification states
       the 806 um (685.5 um of macros and the 120 um strip).
     - Floorplan check
   * - 12
     - The decode-loop budget took 0.3 ns for the flops, but the kit's scan flop needs about
       0.70 ns of clock-to-output and setup at the slow corner.
     - Minor
     - The budget is 5.3 ns, or 5.8 ns with OCV and uncertainty, of 8.51 ns.
     - Placed timing at the slow corner
   * - 13
     - Sign-off holds the port registers within 0.5 ns of the mean core clock arrival, while
       the skew target allows 0.6 ns.
     - Minor
     - The event output, ``evt_ready`` and ``busy`` registers are balanced to 0.5 ns.
     - Sign-off clocks check
   * - 14
     - In shift mode the lane trees (about 0.8 ns) reach their scan registers about 1 ns away
       from the mean of a test clock set by the core tree (2.0 to 2.7 ns).
     - Minor
     - These registers are listed as clock offsets, because the lane trees are kept short for
       the lane inputs' hold.
     - Sign-off clocks check in shift mode
   * - 15
     - Three lanes start at crossing 100 and one at 2148. No head has every other head in its
       window, so the builder never sends.
     - Serious
     - When no head qualifies, the builder starts from the head whose window holds the most
       other heads, the lowest lane on a tie, and drops the heads outside it (rule 4).
     - ``firstpause`` run (also a tie of two enabled lanes), ``event_messages`` model
   * - 16
     - All four lane resets are held for 10 us while 80 crossings pass. Every head then lies
       outside the window, and about 4,000 crossings would be dropped before the window is
       reached again.
     - Serious
     - Heads ahead of the window are kept, and when no head lies inside the window the next
       crossing is chosen again by rule 4 (rule 3).
     - ``firstpause`` run (also jumps of about 200 crossings with the lanes skewed),
       ``event_messages`` model
   * - 17
     - A 132-bit element in four cycles needs 33 bits per cycle. With one 16-bit word per
       cycle the repeated worst window (27 four-bit, then five 132-bit elements) takes
       145 cycles against 140.7 and overflows the buffer after about five repetitions.
     - Serious
     - The word FIFO refills the decoder window with up to two words per cycle, inside the
       one-cycle decode loop.
     - ``emptyworst`` run (repeated worst window)
   * - 18
     - Error-free payload of 48-bit elements can contain the marker at another offset every
       three words, so it moves a correct lock.
     - Serious
     - After each fragment that starts at the locked offset, markers at other offsets are
       ignored for the longest payload that its count allows. A count word at the locked offset
       read inside a running span can only lengthen it, and one with a nonzero bit in [15:10]
       leaves it unchanged, so payload that holds the marker at the locked offset cannot shorten
       or end the span. Waiting a fixed 8,450 words was not taken, because it would slow the
       recovery from a slip.
     - ``errors`` run (payload containing the marker), ``slip`` run (payload holding the marker
       at the locked offset and then at another offset)
   * - 19
     - No time-out covers both a 20-crossing skew, which needs more than 17.5 us, and a stopped
       lane while the others send empty fragments, whose 32 slots fill in 4 us.
     - Serious
     - The wait also ends when any lane's slot table is full, and a lane without a head is then
       marked late as after a time-out (rule 2).
     - ``firstpause`` run (lane 2 stopped among empty fragments), ``lanes`` run,
       ``event_messages`` model
   * - 20
     - After ``rst_n`` in mid-traffic the builder's event number starts at 0 and differs from
       the fragments' event numbers, so every block is flagged ID mismatch for good.
     - Serious
     - The first event after ``rst_n`` takes its event number from the chosen fragment, with
       bits [23:4] zero. After rule 4 is applied under rule 3 it takes the lowest number above
       the previous one with the fragment's low bits (rule 5).
     - ``resets`` run, ``firstpause`` run
   * - 21
     - Software raises ``BUSY_LIMIT`` to 400 and leaves ``BUSY_RELEASE`` at a planned reset value
       of 384. The occupancy reaches 401 and ``busy`` rises. At 392 release 1.0 drops ``busy``, but
       the flag holds until 384, so software written for release 1.0 sees a different ``busy``.
     - Serious
     - ``BUSY_RELEASE`` resets to 511, at or above every ``BUSY_LIMIT``, and ``busy`` reads the
       flag's next value. With the release at reset ``busy`` is release 1.0's cycle for cycle.
     - ``legacy`` run (release 1.0's RTL beside the design, limits 400 and 200, compared every
       core cycle)
   * - 22
     - The plan reroutes only the nets that the patch touches. Release 1.0's ECO runs left 24
       untouched ``core_clk`` nets open after their first detailed route, and rerouting them cost
       hold (-0.044 ns fast in run E2) and a second round. Core clock skew has 8 ps left for the
       new sinks.
     - Serious
     - The ECO runs in rounds as the release 1.0 ECO stage does, with every start cell locked.
       Each round's database is extracted and read for open nets, which the next round routes,
       and hold, shift hold and core clock skew are measured after every round.
     - ECO run record, sign-off checks frozen, routing and clocks
   * - 23
     - The 13 new flops synthesize to plain flops. The release 1.0 flow swaps and stitches scan
       flops only at floorplan and placement, and the floorplan check and shift simulation read
       only the old chains, so the new flops would be left untested.
     - Serious
     - The ECO places scan flops and stitches each into the nearest link of a core chain. The
       chain table of the ECO build lists them, and the floorplan check and shift simulation
       read that table.
     - Shift simulation and floorplan check on the ECO database
   * - 24
     - Occupancy is combinational from each lane's pointers. Copying the whole fan-in cone of the
       new flops pulls four add-and-subtract chains to the ``busy`` flop at the north pins and
       loads the pointer flops that start release 1.0's worst paths (0.078 ns of setup left).
     - Serious
     - The patch is cut at the occupancy nets that release 1.0's comparators already read, found
       in the database by random simulation. Per lane it adds the comparators (release 1.0 has
       no net for the limit comparison alone), the flag's next-state logic and its flop; the
       register adds its decode, and its read term and the flags' ``busy`` term are joined at
       early inputs of release 1.0's read-data and ``busy`` gates.
     - Sign-off checks equiv and slack on the ECO database
   * - 25
     - A lane over the limit with an open fragment of 140 elements is reset. The fragment's
       elements are released, the occupancy falls below the release value and ``busy`` falls,
       which the plan did not state.
     - Minor
     - The plan and the Interface document state that a lane reset releases the elements of the
       fragment in progress and the flag follows the occupancy that remains.
     - ``flagevents`` run (lane reset mid-fragment leaving 200 and 201 elements)
   * - 26
     - Release 1.1's testbench fails every workload whose elements do not average exactly 24 bits,
       and the case generator builds every window of 32 elements at exactly 768 bits. A 23-bit
       case therefore fails the testbench, and release 1.1's case misses the grade's goal of
       23 bits. The grade's design file cannot take a thirteenth run.
     - Serious
     - A grade patch of the testbench and generator makes the workload case state its bits per
       32 elements, and the testbench checks the mean and every window against that figure. The
       grade's ``workload`` run reads a 23-bit case (736 bits per 32 elements, starting from 22-
       and 24-bit elements in turn), and the other eleven runs and cases are release 1.1's.
     - The grade's ``workload`` run, and a run of its mean check on a bad input that fails
   * - 27
     - The synthesis script holds the ABC delay target (8,510 ps) and the SDC files the 8.51 ns
       period, and the Makefile hashes both, with the floorplan script, into release 1.0's
       stages. Editing them for the grade changes release 1.0's netlist and gate names. Release
       1.1's ECO folds its patch onto release 1.0's gates by name (``busy`` on one ``or4``, for
       example), so it would no longer apply, and release 1.0's views would fail sign-off's
       rebuilt check.
     - Serious
     - The grade's delay target, SDC and floorplan changes live in files or variables of its own,
       read only by its build. The grade's synthesis reads release 1.0's script and replaces only
       the delay target. Release 1.0's final DEF keeps its sha256 (``35ab762f...``).
     - ``make signoff`` from one clean clone, with SIGNOFF PASS for all three releases, and the
       DEF's sha256 in the run record of release 1.2 (run H11 at ``8dade96``: SIGNOFF PASS for
       all three, release 1.0's DEF ``35ab762f...``)
   * - 28
     - The plan's starting point times release 1.0's database at 8.0 ns and so leaves out release
       1.1's ``busy`` path (the second comparator and the ``over`` flag), which misses by about
       0.38 ns at 8.0 ns.
     - Minor
     - ``busy`` and the ``over`` flags are named among the endpoints expected to fail, and the
       grade's trial reports show them. Release 1.1's final database (run G) timed at 8.0 ns has
       -0.41 ns on ``busy`` and +0.06 ns or more on the ``over`` flags.
     - The grade's placed timing report
   * - 29
     - At 65% the largest 1.6:1 die under the first area goal (3,650,000 um2) has a core
       2,352.48 um wide. The macros and back gaps take 1,765.02 um, so with release 1.0's
       100.39 um pair channels the centre channel is 185.9 um, below the 200 um at which the
       floorplan stops, and one more row already exceeds the goal.
     - Serious
     - The area goal is 3,700,000 um2 (about 64%), which leaves 605.7 um for the channels: pair
       channels of 92 to 100 um and a centre of 205 to 237 um. A channel-mouth overflow is cured
       inside the outline. The derivative's pair channels are 96.07 um and its centre 221.35 um.
     - The trial's global route (run K3, no overflow) and the floorplan check's ``macro_row`` item
       with the derivative's channel widths
   * - 30
     - At the address rows each macro has three logic-driven pins, each with a fixed ``buf_2``
       and 9.60 um of growth room, 36 um a side. A 90 um channel has 70.3 um between its two
       10 um keep-outs, and the two sides need 72 um.
     - Minor
     - Pair channels are at least 92 um wide, with hold cells and clock side buffers on top.
     - The floorplan check's ``keepouts`` and ``macro_inputs`` items and ``check_placement`` on
       run K3
   * - 31
     - Release 1.0's placement repairs no setup and reads -4.465 ns at 8.51 ns (run P5), from
       buffer chains between decoder and word FIFO, where the trial's gate is 0.43 ns. A
       smaller die does not shorten those chains.
     - Serious
     - The placement repairs setup in three rounds, removing every chain of four or more repair
       buffers after each, as the speed grade's does, and the spares go in after it. The
       derivative also removes the north regions before this repair, since legalization inside
       them moved the repaired cells by up to 1,003 um and left lane 3 4 ns short (run K2).
     - The placed timing report at the slow corner (run K3, 0.000 ns)
   * - 32
     - The address-pin rows (y 488 to 541 um) lie about 320 um from both the lane strips and the
       north band, so their pin buffers, capture flops and hold cells cannot use a spare that
       far away. The lane strips stay exclusive to the end and the north regions until the
       tree, so legalization would push every spare out of them.
     - Serious
     - Groups stand in every pair channel, at the address rows and beside the read-data flops. A
       strip's groups join its region and serve its lane, and the north groups go in after the
       north regions are removed.
     - The floorplan check's ``spares`` item (run K3: 82 groups, 3 or 4 in each pair channel,
       every cell within 139.8 um of a group; run K7, on release 1.4's netlist: 85 groups, every
       cell within 139.6 um)
   * - 33
     - A plain reset flop created after scan replacement has no scan pins and no
       ``scan_domain`` property. The scan check and the shift simulation see only stitched
       flops, so a fix that uses it adds an untested register while both pass.
     - Serious
     - The spare flop is ``sg13g2_sdfrbpq_1`` with its scan data and enable tied low. A fix
       links it into the nearest chain of its domain in metal, and the scan check counts every
       flop except unused spare flops.
     - ``make compact-spare-demo``, where the scan check fails on a database with one spare flop
       in use and off its chain
   * - 34
     - The plan said every target of the requirements holds, though the requirements set 52%
       starting utilization. It gave release 1.0's channels as 96 and 442 um (measured 100.39
       and 457.99 um), and it put the added density in the south strip, which rises by about 1%,
       while the north band and centre column go from about 34% to about 50%.
     - Minor
     - The derivative states its own outline and utilization, the figures are corrected, and the
       plan names the north band and the centre column.
     - The floorplan check's ``utilization`` item at the derivative's 64% (run K3: 63.8%; run K7,
       on release 1.4's netlist in the same outline: 65.8%)
   * - 35
     - Lane 0 locked at offset 0, a fragment with count 4 (S = 34), a slip of 5 bits, and the
       next marker completing on the 35th word after the count word. The aligner protects
       count+2 to count+S+1, so it ignores that marker and loses two fragments instead of one.
     - Minor
     - The span is the S words count+1 to count+S, and a marker counts as inside it when the
       word that completes it arrives within the span.
     - ``slip`` run
   * - 36
     - Only lane 0 enabled, ``HT_LIMIT`` 100, ``BUSY_LIMIT`` 80, fragments of 20 and 90 elements
       with ``evt_ready`` low, and no fragment sent while ``busy`` is high. Once both events have
       left, the occupancy is 0, but the lane stays in header-trailer mode and ``busy`` stays
       high, so a trigger that obeys ``busy`` hangs the system.
     - Serious
     - The lane leaves header-trailer mode whenever no fragment is being written and its
       occupancy is below ``HT_LIMIT``.
     - ``hysteresis`` run
   * - 37
     - Four lanes valid in every cycle, fragments of 32 elements (five of 132 bits, then 27 of
       4 bits), exactly 768 bits in every 32 consecutive elements. With a fragment boundary at
       the peak of the backlog, the trailer, marker, header and count words add 80 bits, and the
       decoder window gives no margin there: 60 of 120 lane blocks carry the overflow flag.
     - Serious
     - The word FIFO holds 24 words, 41 words in all ahead of the decoder against a worst backlog
       of 561 bits (the Specification, section Traffic bound and buffer depth).
     - ``workload`` run (this stream on all four lanes)
   * - 38
     - ``TIMEOUT`` 2000. Crossing 100 on all lanes, 101 on lanes 0, 1 and 3 with lane 2's lost
       before its header, then 500 to 510 on all lanes. Lane 2's 500 lies ahead of the window and
       is dropped, then each of its later fragments: 11 good fragments are lost and 500 to 510
       carry timeout blocks for lane 2.
     - Serious
     - A head ahead of the window is kept unless the completed fragment behind it on its lane
       comes first counting on from the window (rule 3 b.), and when every head lies ahead of the
       window the next crossing is chosen by rule 4. Crossing 101 leaves with a timeout block for
       lane 2, and 500 to 510 leave whole.
     - ``lanes`` run
   * - 39
     - ``TIMEOUT`` 800. Crossing 100 leaves on lanes 0 to 2 with a timeout block for lane 3, whose
       fragment of 100 then arrives as the only head: the choice restarts and 100 is sent again,
       and every later event number is 16 ahead. With ``TIMEOUT`` 400 and lane 3 about 117 cycles
       late on every other crossing, each crossing leaves as two events, because the lane is
       absent after one missed wait.
     - Serious
     - A lane is marked late at its first missed wait and absent only at the second (rule 2). A
       head behind the window is dropped when another head lies inside or ahead of the window or a
       present lane has no head, and rule 4 is applied only when every head lies ahead of the
       window, or behind it with every present lane holding a head (rule 3). The
       ``event_messages`` model reports no crossing sent twice while every waited lane delivers
       within the wait, outside the limits that rule 3 states. A lane more than ``TIMEOUT`` behind
       is not followed by the model.
     - ``lanes`` run, ``event_messages`` model (release 1.1's rules as its variant 2 send a
       crossing in two events)
   * - 40
     - In two of nine fragments the trailer is left out, so the last payload word is followed by
       the next fragment's marker. The decoder takes the marker's first word as the bad trailer,
       and the next, intact fragment is lost and counted nowhere.
     - Minor
     - The fragment is closed with the framing error, and a frame marker that begins in the
       trailer's place starts the next fragment, which is decoded whole.
     - ``errors`` run
   * - 41
     - ``core_clk`` stopped, ``rst_n`` pulsed, and three writes for this node on the ring. All
       three leave without the acknowledge bit, but ``SOURCE_ID`` is written once ``core_clk``
       starts.
     - Minor
     - The ring node accepts a frame only when the core's release has passed a two-flop
       synchronizer into the ring domain. A frame that arrives earlier has no effect, then or
       later.
     - ``resets`` run
   * - 42
     - A ``LANE_RESET`` write in the cycle in which lane K closes a fragment. The outcome, the
       fragment abandoned and the slot not written, rests on the asynchronous clear of the lane's
       core reset reaching the slot write, commit pointer, port A and counters within that cycle,
       a path that sign-off does not time.
     - Serious
     - The slot write, commit pointer, port A write and the counters that the lane reset does not
       clear are qualified with the registered ``LANE_RESET`` bit, so the outcome is synchronous.
     - Sign-off timing (the path is synchronous)
   * - 43
     - ``TIMEOUT`` 20000. Crossing 3000 on every lane, 3001 on lanes 0, 1 and 3 while lane 2's
       fragment of 3001 is lost before its header, then after about 10,000 core cycles 2990 to
       3009 on every lane. Lane 2's heads 2990 to 3000 lie behind the window and are dropped one
       by one, 3001 leaves with lane 2's fragment from after the step (event number 13), and
       lanes 0, 1 and 3 then drop theirs: 47 good fragments are lost.
     - Serious
     - Each lane's order, the crossing of the last fragment that it delivered, tells a head behind
       the window that starts a new sequence from a late fragment, because a lane delivers its
       fragments in trigger order (rule 3). Such a stepped head is kept, 3001 leaves with a timeout
       block for lane 2, and 2990 to 3009 leave whole.
     - ``firstpause`` run, ``event_messages`` model (release 1.4's rule as its variant 3 drops
       a fragment before its crossing is passed)
   * - 44
     - ``TIMEOUT`` at its reset value. Crossing 3000 on every lane, then lane 2 falls silent. 3001
       leaves after ``TIMEOUT`` with a timeout block for lane 2, and after about 10,000 core
       cycles 2990 to 3009 arrive on lanes 0, 1 and 3. The first wait after the step ends on
       ``TIMEOUT`` with lane 2 present and without a head, so the three heads of 2990 are dropped.
     - Serious
     - The heads of 2990 are stepped heads and are not dropped while lane 2 is waited for. The
       wait ends on ``TIMEOUT``, the choice starts again by rule 4, and 2990 to 3009 leave with
       timeout blocks for lane 2.
     - ``firstpause`` run
   * - 45
     - ``TIMEOUT`` at its reset value. Crossings 3000 and 3001 on every lane, then after about
       10,000 core cycles 2990 on lanes 0, 1 and 2 with no elements and about 300 core cycles
       later on lane 3 with two elements. Every head is a stepped head with no completed slot
       behind it, so each lane is waited for as a lane without a head: the first element of 2990
       leaves about 3,750 core cycles after lane 3's trailer (the wait ends on ``TIMEOUT``), or
       about 160 cycles after it when 2991 follows on every lane 150 core cycles later.
     - Serious
     - An unconfirmed stepped head is waited for only while another head lies inside the window
       (rule 3), and that crossing gets a timeout block for the lane anyway. After a step back
       the heads count at once, and 2990 leaves within the latency limit (11 cycles).
     - ``latency`` run, ``event_messages`` model (release 1.6's wait as its variant 5 fails the
       check that a wait with a full set of one crossing ends at once)
   * - 46
     - ``TIMEOUT`` 20000. From ``rst_n``, crossing 3000 on every lane, lane 2's fragment lost
       before its header, then after about 10,000 core cycles 2990 to 3009 on every lane. The
       first wait ends with lane 2's 2990, rule 4 takes 2990 because its window holds 3000, and
       lane 2's fragments go alone with timeout blocks; 3000 then joins the fragments of two
       triggers, and lanes 0, 1 and 3 send 2990 to 3009 a second time as stepped heads: 40 events
       for 21 triggers.
     - Serious
     - Rule 4 waits for the next slots of the lanes whose heads differ and sets aside a head whose
       crossing another lane holds behind a different head (rule 4). 3000 leaves first with a
       timeout block for lane 2, and 2990 to 3009 leave whole, one event each.
     - ``firstpause`` run, ``event_messages`` model (release 1.6's rule 4 as its variant 6 sends a
       crossing in two events)
   * - 47
     - ``TIMEOUT`` at its reset value. Lane 2 is 18 crossings (53 core cycles) ahead of the other
       lanes throughout. Crossings 3000 and 3001 on every lane, a gap of one orbit, then 3001
       and 3002 back to back and 3003 to 3010. Lane 2's 3002 completes before the other lanes'
       3001, so when the wait ends lane 2's 3001 has its next slot after its order and is judged
       a late head, while the other lanes' 3001 are stepped heads. Lane 2's 3001 is dropped, and
       the others once their 3002 completes: 3001 is lost on every lane (``DROP_COUNT`` 4). The
       same happens with a gap of one orbit less 5 crossings (2996), and with lane 2's 3001 lost
       before a gap of one orbit less one crossing (3000).
     - Serious
     - A head with the crossing of another lane's stepped head is a stepped head too (rule 3),
       so the lanes are judged alike whether or not their next fragment has completed. 3001
       leaves whole as event 2, and ``DROP_COUNT`` stays 0.
     - ``latency``, ``slip`` and ``errors`` runs, ``event_messages`` model (release 1.8's
       stepped heads as its variant 9 drop a fragment of skewed lanes after a gap of one orbit)
   * - 48
     - From ``rst_n``, crossing 3000 on lanes 0, 1 and 3, lane 2's fragment lost before its
       header, then after about 10,000 core cycles 2990 to 3009 with lane 2 17 crossings ahead
       and ``TIMEOUT`` 9,974, which ends between lane 2's 2990 and the others'. Rule 4 has no
       next slot and takes 2990, whose window holds 3000. The same happens with ``TIMEOUT``
       20,000 and the numbers stepping back by one crossing (2999 to 3018), where the next slots
       point both ways. Every later trigger is sent twice and one event joins two triggers: 40
       events for 21 triggers.
     - Serious
     - Where the next slots do not show the order, rule 4 takes it from the heads' event
       numbers (rule 4). 3000 leaves with a timeout block for lane 2, and each later trigger
       leaves whole, once and in order.
     - ``lanes`` and ``slip`` runs, ``event_messages`` model (release 1.8's rules as its variant
       7 join two triggers in one event)
