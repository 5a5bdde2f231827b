Release 1.2, the 125 MHz speed grade
====================================

Release 1.2 is release 1.1's function with the core clock at 8.0 ns, built in full from its own
synthesis (Specification, section Release 1.2, the 125 MHz speed grade). ``make fast-finish``
applies ``grade/fast/*.patch`` to a copy of release 1.1's patched sources in
``build/ilama_evb_fast/src`` and runs release 1.0's flow scripts on it with the grade's
constraints (``grade/fast/ilama_evb_fast_func.sdc``) and outline, plus stages of the grade's
own: the synthesis delay target (``grade/fast/synth.tcl``), a setup repair of the placed design
(``grade/fast/place_repair.tcl``), the core tree's branches kept on their side of the macros and
balanced, with the shift port delays (``grade/fast/clock_skew.tcl``), a second balance on the
global routes (``grade/fast/clock_balance.tcl``) and a last stage after the ECO stage
(``grade/fast/eco_fix.tcl``). Run H10 is the signed-off database, and the clean clone H11 rebuilt it
with ``make signoff`` to the same final DEF, beside releases 1.0 and 1.1. Every run below was made in ``build/ilama_evb_fast`` with four
threads a stage up to the tree and eight from global routing on, beside other runs.

Trial at placement (H1 to H4)
-----------------------------

Synthesis with the delay target at 8000 ps gives release 1.1's netlist cell for cell (45,730 cells,
2,064,929 um2 with the macros): the target changes nothing in ABC's mapping here. The floorplan is
release 1.0's, sized from release 1.0's freeze netlist (1,000,077 um2 of cells), so the die is
2685.12 x 1678.32 um again. The grade's cells after scan take 1,003,332 um2, 52.0% of the core.

H1 is release 1.0's placement stage, which repairs no setup. With ideal clocks at the slow corner
it misses by 5.47 ns, against 4.47 ns for release 1.0 at 8.51 ns (run P5), on the same word FIFO
``count`` paths from the decoders' ``window`` registers, which run through chains of ``buf_1``
fanout buffers before any repair::

   worst slack max -5.467
   tns max -877.420
   g_lane[1].u_word_fifo.count[4]/D (sg13g2_sdfrbpq_2)    7.395   12.863   -5.467 (VIOLATED)

H2 adds one round of ``repair_design`` and ``repair_timing -setup`` on the placed design. The
repair ended at -0.034 ns, and the legalized design read -0.516 ns. The two worst paths had
different causes. The builder's trailer word count starts at lane 0's ``head_count`` flop, 700 um
west of the builder, whose Q took 0.75 ns into 0.105 pF before the four-lane sum began. The word
FIFO ``count[4]`` path of lane 0 held 22 ``rebuffer`` cells in series (2.2 ns) between two gates
of the decode loop, strung by setup repair itself::

   u_event_builder.trailer_word[27]/D (sg13g2_sdfrbpq_1)    7.369    7.885   -0.516 (VIOLATED)
   g_lane[0].u_word_fifo.count[4]/D (sg13g2_sdfrbpq_2)    7.401    7.782   -0.381 (VIOLATED)
      1    0.003    0.033    0.103    4.040 v rebuffer15887/X (sg13g2_buf_1)

H3 takes every chain of four or more ``rebuffer`` cells out after each repair round and repairs
twice more on the legalized design (44 cells in the first round, 4 in the second). Placed timing
is then within 0.4 ns of the period, as the plan asks before the tree is built::

   worst slack max -0.023
   tns max -0.039
   u_event_builder.trailer_word[28]/D (sg13g2_sdfrbpq_1)    7.385    7.408   -0.023 (VIOLATED)
   g_lane[2].u_word_fifo.count[4]/D (sg13g2_sdfrbpq_1)    7.407    7.408   -0.001 (VIOLATED)

H4 tried another ABC mapping for faster logic (``dch`` and ``map -B 0.9``, the sequence of the
flow scripts' area script). With buffering and sizing in ABC it gave 114,054 cells and 2.67 mm2,
which the frozen outline cannot take. Without them it gave 57,604 cells and 2,097,183 um2, and
the unrepaired placement read -5.513 ns and -1,374 ns of TNS, worse than H1. Its placed repair
stopped in OpenROAD (an abort in ``UnbufferMove::canRemoveBuffer`` under ``remove_buffers``). The
mapping was not taken further.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Endpoints failing
     - Cell area with macros (um2)
   * - H1
     - placement, no setup repair
     - -5.467
     - -877.42
     - 467
     - 2,238,007
   * - H2
     - placement, one repair round
     - -0.516
     - -3.216
     - 31
     - 2,263,746
   * - H3
     - placement, chains removed, three rounds
     - -0.023
     - -0.039
     - 3
     - 2,263,691
   * - H4
     - other ABC mapping, placement, no repair
     - -5.513
     - -1,374.39
     -
     -

Clock trees and routing (H5 to H7)
----------------------------------

H5 builds the trees on H3 with release 1.0's tree stage (``flow/cts.tcl``). With placement
parasitics it read -0.004 ns of setup and +0.086 ns of hold at the slow corner. The own clock
check on that database, with placement parasitics, read 0.551 ns of core clock skew, where the
grade aims at 0.5 ns. The sinks from 1% to 99% of the arrivals lay between 1.711 and 2.107 ns,
with the east lanes' logic about 0.2 ns ahead of the west lanes'. Release 1.0's global route stage
on H5 ended its repair at -0.078 ns, hold +0.051 ns at the fast corner.

H6 adds ``grade/fast/clock_skew.tcl`` between the tree and global routing. It delays, by one
``buf_2`` each, the highest branches of the core tree whose sinks all arrive more than 0.4 ns
before the latest, the clock gates' branches included (a first version missed them, since the
gates' latch makes them sequential cells, and moved the spread only to 0.538 ns). Three passes
put 23 buffers in and brought the spread from 0.551 to 0.415 ns with the latest arrival kept::

   clock skew: pass 1, 8303 core sinks from 1.669 to 2.219 ns, spread 0.551 ns
   clock skew: 23 buffers, core sinks from 1.811 to 2.225 ns, spread 0.415 ns

H6's global route stage ended at -0.103 ns. Detailed routing cleared every marker and, after three
rounds of antenna repair (32, 3, 1 nets), every antenna. Extracted, it read -0.148 ns on the path
from the builder's ``lane_bit[0]`` to lane 3's SRAM ``B_ADDR[2]``, 1.3 ns of it in one
``o21ai_1`` into 86 fF. Release 1.0's ECO stage (``flow/eco.tcl``), run by hand on a copy of
H6's routed database, took it to -0.021 and then -0.015 ns, and left the rest to sign-off as its
rule is after two rounds. The path left was ``busy``'s, from lane 3's slot table to the flop at
the north pins, with a ``nor3_2`` taking 0.774 ns into 85 fF (review item S3). The grade's last
stage ``grade/fast/eco_fix.tcl``, run by hand on that database, put a ``buf_4`` after that gate
and after an ``xor2_1`` of 0.584 ns on the same path, routed them with no marker and read
+0.009 ns of setup and +0.050 ns of hold.

H7 is ``make fast-finish`` from the committed scripts at ``ceb1e4c``. Its tree stage also puts a
delay cell at the buffers of ``ring_out`` and of the core chains' scan inputs, whose shift hold
release 1.1 left at 7 and 28 ps. Global routing ended at -0.269 ns, detailed routing at 0 markers
(antennas cleared in the rounds), extraction at -0.469 ns on the same SRAM address path, where a
``nor3_2`` took 2.0 ns into 0.267 pF. The ECO stage repaired it in two rounds::

   before slow: setup wns -0.469 tns -5.480, hold wns 0.110 tns 0.000
   before fast: setup wns 2.445 tns 0.000, hold wns 0.023 tns 0.000
   round 1 slow: setup wns -0.019 tns -0.019, hold wns 0.177 tns 0.000
   round 2 slow: setup wns 0.054 tns 0.000, hold wns 0.177 tns 0.000
   round 2 fast: setup wns 2.439 tns 0.000, hold wns 0.050 tns 0.000

11 pins stayed over the flow's own 1.0 ns slew bound (the Liberty limit is 2.5 ns), so the
stage reported a limit miss and passed the database on. The last stage found no path under
0.02 ns and passed it on too (``eco fix: 0 buffers``), and the finish stage filled it. H7's
database is the grade's database at this point: ``build/ilama_evb_fast/final.odb``, final DEF
sha256 ``3f851f3f...``. Release 1.0's final DEF in the same build folder keeps ``35ab762f...``.

H7's chain table in the build folder had been overwritten by an aborted placement of another
trial, so the table was traced again from the final database with
``runs/probes/scan_chain_trace.tcl``. The probe traces release 1.0's final database into a file
equal, byte for byte, to release 1.0's table, and stops on the grade's unstitched power grid
database (``scan chain 0: 0 scan loads after 0 flops``).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Core skew (ns)
   * - H5
     - tree (placement parasitics)
     - -0.004
     - -0.004
     - +0.080 fast
     - 0.551
   * - H5
     - global route, after repair
     - -0.078
     - 
     - +0.051 fast
     -
   * - H6
     - tree balanced
     -
     -
     -
     - 0.415
   * - H6
     - global route, after repair
     - -0.103
     - -0.425
     - +0.047 fast
     -
   * - H6
     - routed, extracted
     - -0.148
     - -0.440
     - +0.006 fast
     -
   * - H6
     - ECO stage, two rounds
     - -0.015
     - -0.015
     - +0.046 fast
     -
   * - H6
     - last stage, 2 buffers
     - +0.009
     - 0
     - +0.050 fast
     -
   * - H7
     - global route, after repair
     - -0.269
     - -1.200
     - +0.052 fast
     -
   * - H7
     - routed, extracted
     - -0.469
     - -5.480
     - +0.023 fast
     -
   * - H7
     - ECO stage, two rounds
     - +0.054
     - 0
     - +0.050 fast
     - 0.797 (own check, final)

Own checks on H7
----------------

``make fast-check-floorplan fast-check-clocks fast-check-gray fast-check-reset fast-check-shift``
on H7's databases:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan (placed database)
     - 11 of 11 passed, 52.0% starting utilization, 13 chains
   * - Core clock, slow corner, extracted
     - insertion 2.603 ns (limit 2.7), skew 0.797 ns: fails the 0.6 ns limit
   * - Core clock, fast corner
     - insertion 1.266 ns, skew 0.472 ns
   * - Lane clocks
     - insertion 0.632 ns and skew 0.044 ns at worst
   * - Gray buses
     - 0.547 ns per bit and 0.132 ns spread at worst, slow corner
   * - Reset simulation
     - every control output known after reset
   * - Shift simulation
     - 13 chains, 9,885 flops

The core skew comes from one leaf. Eight sinks of lane 2's writer and decoder just above the
lane 2 macro pair (x 1,900 um, y 870 um) arrive at 2.477 to 2.479 ns, and every other sink at
2.219 ns or earlier, so without that leaf the spread is 0.538 ns (1.681 to 2.219 ns). Its
parent ``clkbuf_7_83__f_core_clk_regs`` drives 0.434 pF, and the wire to
``clkbuf_leaf_572_core_clk_regs`` takes about 0.4 ns. The tree balance of H6 and H7 read
2.225 ns as the latest arrival with placement parasitics, so this wire grew after the tree stage.
The parent stands at (1,870, 737) um in lane 2's pair channel between the macros, and its net
reaches the read-data flop ``read_data[48]`` at y = 438 um in the channel, three other leaves,
a dummy load and ``clkbuf_leaf_572`` at (1,906, 873) um, just above the macro row, 136 um away.
Why 136 um of clock wire takes about 0.4 ns (the route of that branch, or the channel's crowding)
has not been found yet. The three clock pins over the slew limit are lane 1's read-data capture
flops at (804, 438) um, on a leaf net driven from (1,124, 401) um, 320 um away. The earliest sinks are lane 0's SRAM clock pins at 1.681 ns, which the tree stage
hangs one stage ahead of the flops around them.

Sign-off of H7
--------------

``make fast-signoff-run`` (``signoff run signoff/ilama_evb_fast.toml -j 8``) on H7's final
database, with H7's text views copied to ``grade/fast/views/`` first (``make fast-handoff-build``),
took 18 minutes and ended::

   FAIL  slack        41 of 42 items passed, 253 s
   FAIL  clocks       23 of 25 items passed, 422 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL ilama_evb_fast (not signed off): 29 passed; failed: slack, clocks, record; not applicable: levels, faults

Every other check passed, among them lock, rebuilt (14 views), design, bench (all twelve runs at
8.0 ns), coverage (99.1% of lines, 97.2% of branches), mutants (27 of 30, 20 of 20 in control
logic), gatesim, equiv, frozen (ports, pins, pin order and outline of release 1.0), crossings,
DRC, LVS, antennas, IR drop (0.214%) and goals (23.00 bits, 2,565.1 Mb/s, 11 cycles of latency,
die area). The figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - H7
     - Release 1.1 (F9)
   * - Setup, ``func``, slow corner
     - +0.054 ns (``request_addr[0]`` to ``read_data[8]``, the 4.0 ns ring bound)
     - +0.022 ns
   * - Hold, ``func``, fast corner
     - +0.050 ns
     - +0.050 ns
   * - Output hold, ``shift``, fast corner
     - -0.018 ns at ``ring_out``
     - +0.007 ns at ``ring_out``
   * - Clock pin slew, typical corner
     - 157 ps at 3 of 9,885 pins (limit 150 ps)
     - within the limit
   * - Core clock latency, mean, slow corner
     - 1.904 ns
     - 
   * - Power, workload
     - 64.44 mW
     - 60.71 mW
   * - Cells placed, cell area without macros
     - 56,575, 1.208 mm2
     - 55,708, 1.195 mm2

``ring_out``'s hold in ``shift`` counts from the test clock's mean arrival, 0.764 ns at the fast
corner, which the core tree sets, while ``ring_out`` is launched by the ring tree at 0.29 ns. The
delay cell that the tree stage put at its buffer was not enough. The three slow clock pins are
lane 1's read-data capture flops beside its SRAM pins. The record check has no row of the grade in
``runs/signoff.csv`` until a ``--record`` run writes it. These and the own clock check's skew are
the grade's rows in ``signoff/pending``.

Review item S3 (``busy`` among the first failing endpoints) shows in the routed reports rather than
the placed ones: ``busy`` was not among the 40 worst placed endpoints of H1 and H3, and was the
last failing path of H6's ECO (-0.015 ns).

Last stage extended (H8, not kept)
----------------------------------

H8 extended the last stage on H7's ECO database, in a working-tree version of
``grade/fast/eco_fix.tcl``: a ``dlygate4sd3_1`` after the tree stage's delay cell at
``ring_out``, the late leaf's branch (``clknet_7_83__leaf_core_clk_regs``) routed again, and a
``buf_8`` for the two clock pins of that lane 1 leaf net more than 200 um from its driver. The
stage read +0.051 ns of setup and +0.050 ns of hold. Its sign-off passed ``ring_out``'s shift
hold, but the incremental detailed route had left five other core clock nets in two pieces,
which none of the edits touched::

   FAIL  lvs          9 of 10 items passed, 901 s
         fail opens: 5 opens: clknet_7_48__leaf_core_clk_regs is in 2 pieces, ...
   SIGNOFF FAIL ilama_evb_fast (not signed off): 26 passed; failed: routing, lvs, parasitics, slack, record; open: clocks

The own clock check read the same 0.797 ns, so routing the late branch again did not move that
leaf. H8 was not kept: the stage went back to its committed version, and ``make fast-finish``
wrote H7's final DEF (``3f851f3f...``) again. A last stage that routes clock nets needs the
ECO stage's rounds, which extract the written database and route the open nets again.

Branches around the macros (H9)
-------------------------------

H7's late leaf came from global routing, not from the tree. Read with global-route parasitics,
H7's tree already put that leaf's eight sinks at 2.642 ns, 0.525 ns after the tree stage's
estimate, and its parent net ``clknet_7_83__leaf_core_clk_regs`` had 2,872 um of route guides
for a half-perimeter of 477 um. The guides leave lane 2's pair channel at its south end, run
west under the macro row to x = 1,541 um, north up the next channel and back east along the
row's north edge, which avoids the crowded north mouth of lane 2's channel (the one vertical
overflow of H7's first global route, at (1,829, 857) um). The slow clock pins of lane 1 had the
same cause. Their branch buffer stands east of lane 1's high macro and its net went round the
macro's south end to reach the channel (1,432 um of guides). The tree builder places its last
branch buffers on a grid that ignores the macros, and no such buffer stands in lane 1's channel.

H9 is ``make fast-finish`` at ``04ee52b``. The tree stage first takes each last-level sink whose
wire from its branch buffer must go round a macro, or crosses a channel mouth from more than
80 um inside the channel, to a branch buffer of the same level on its own side within 100 um,
or else to a new buffer of that level beside it, driven from the net above, so the depth of
every sink stays the same. On H7's tree that moved 4 sinks and added 17 buffers::

   clock skew: core_clk_side_6 at (836, 436) um in channel1 drives 2 sinks of clknet_7_28__leaf_core_clk_regs
   clock skew: core_clk_side_13 at (1916, 875) um in above drives 1 sinks of clknet_7_83__leaf_core_clk_regs
   clock skew: 4 sinks moved to other branches, 17 side buffers
   clock skew: 10 buffers, core sinks from 1.789 to 2.176 ns, spread 0.387 ns

Global routing then put the latest sink at 2.202 ns instead of 2.642 ns, but the spread read
0.633 ns with global-route parasitics, because placement parasitics price the tree's long
branches higher than their routes on the upper layers, by up to 0.36 ns at lane 1's north
leaves. A new stage after global routing (``make fast-balance``) runs the balance passes again on
global-route parasitics, routes each pass's buffers before the next, and repairs setup and hold
on the result::

   clock balance: pass 1, 8303 core sinks from 1.569 to 2.202 ns, spread 0.633 ns
   clock balance: 6 buffers, core sinks from 1.822 to 2.202 ns, spread 0.379 ns
   balanced and repaired slow: setup wns -0.071 tns -0.198, hold wns 0.088 tns 0.000
   balanced and repaired fast: setup wns 2.093 tns 0.000, hold wns 0.051 tns 0.000

Two faults in the first versions of that stage were fixed before the run. ``insert_buffer``
stopped with a floating-point fault in the legalizer (``dpl::Opendp::pointOffMacro``) until a
detailed placement had set up the placer's grid, and ``repair_timing`` inside an incremental
global route stopped on ``GRT-0228`` (an edge usage of 65535), so the repair runs ahead of it, as
in release 1.0's global route stage. The tree stage also gives ``ring_out`` a ``dlygate4sd3_1`` in
place of H7's ``dlygate4sd1_1``.

Detailed routing ended at 0 markers after two antenna rounds (38 and 2 nets). Extracted, the
design read -0.523 ns, and the ECO stage left -0.146 ns after its two rounds (19 clock nets
open after the first, routed again in the second). The last stage buffered three slow gates on
``busy``'s path from lane 3's writer (review item S3) and read +0.024 ns. Sign-off of H9
(``make fast-signoff-run``) failed on four items::

   FAIL  parasitics   0 of 3 items passed, 127 s
         fail slow_1p08V_125C: 7 of 56395 loaded nets have no or partial parasitics (unrouted or open?)
   FAIL  electrical   18 of 19 items passed, 128 s
         fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst port_hold_delay_619580/X 315.9 fF (at most 300)
         fail output_hold/shift/fast_1p32V_m40C: -0.01317 ns (at least 0), u_ring_node.in_position[3]/Q to scan_out[12]
         fail slew/func/typ_1p20V_25C: 150.3 ps (at most 150), g_lane[1].u_writer.fragment_crossing[3]/CLK
   FAIL  routing      4 of 6 items passed, 518 s
   FAIL  lvs          9 of 10 items passed, 728 s

The seven open nets were core clock nets that the last stage's incremental detailed route had
cut without being asked to route them, as in H8. The delay cell at ``scan_in[4]`` drove the
1.9 mm wire to the chain's first flop in the output stage, since the tree stage puts it after
the port buffer. ``scan_out[12]``, the ring chain's output, is launched from the ring tree at
0.30 ns, while the balanced core tree put the test clock's mean arrival at 0.87 ns. The slow
clock pin is a flop that release 1.0's tree hangs straight on a last-level branch net, 686 um
from its buffer. ``ring_out`` passed its shift hold. The own clock check read 0.360 ns of core skew.

Last stage with open-net rounds (H10)
-------------------------------------

H10 is ``make fast-finish`` at ``1960572`` on H9's ECO database. The last stage now extracts each
route in a process of its own and routes its open nets again, as the ECO stage does, and makes
three more edits before routing: a ``dlygate4sd1_1`` ahead of ``scan_out[12]``'s port buffer, a
``buf_4`` after each scan-input delay cell whose farthest load is more than 500 um away (three,
at 1.9 to 2.6 mm), and a ``buf_4`` at each register clock pin more than 400 um from its driver
(two)::

   eco fix: eco_fix_port_delay_1 ahead of output6934 at scan_out[12]
   eco fix: eco_fix_delay_buffer_4 after port_hold_delay_619580, load 1905 um away
   eco fix: eco_fix_clock_buffer_6 before g_lane[1].u_writer.fragment_crossing[3]/CLK, 686 um from clknet_7_10__leaf_core_clk_regs
   route 0: 7 open nets
   route 1: 0 open nets
   after slow: setup wns 0.024 tns 0.000, hold wns 0.173 tns 0.000
   after fast: setup wns 2.184 tns 0.000, hold wns 0.051 tns 0.000

The final DEF has sha256 ``5ef93273...``. Release 1.0's final DEF, built in a clean clone in the
same day, keeps ``35ab762f...``.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Core skew (ns)
   * - H9
     - tree stage (placement parasitics)
     -
     -
     -
     - 0.387
   * - H9
     - global route, after repair
     - -0.178
     - -0.811
     - +0.035 fast
     - 0.633 (global routes)
   * - H9
     - balance on global routes, repaired
     - -0.071
     - -0.198
     - +0.051 fast
     - 0.379 (global routes)
   * - H9
     - routed, extracted
     - -0.523
     - -0.523
     - -0.028 fast
     -
   * - H9
     - ECO stage, two rounds
     - -0.146
     - -0.146
     - +0.051 fast
     -
   * - H9
     - last stage, 3 buffers
     - +0.024
     - 0
     - +0.042 fast
     - 0.360 (own check, final)
   * - H10
     - last stage, 3 buffers and 6 edits, open nets routed again
     - +0.024
     - 0
     - +0.051 fast
     - 0.384 (own check, final)

Own checks and sign-off of H10
------------------------------

``make fast-check-floorplan fast-check-clocks fast-check-gray fast-check-reset fast-check-shift``
on H10:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan (placed database)
     - 11 of 11 passed, 52.0% starting utilization, 13 chains
   * - Core clock, slow corner, extracted
     - insertion 2.240 ns (limit 2.7), skew 0.384 ns (limit 0.6, aim 0.5)
   * - Core clock, fast corner
     - insertion 1.033 ns, skew 0.202 ns
   * - Lane clocks
     - insertion 0.638 ns and skew 0.048 ns at worst
   * - Gray buses
     - pass at both corners
   * - Reset simulation
     - every control output known after reset
   * - Shift simulation
     - 13 chains, 9,885 flops

``make fast-handoff-build``, the text views copied to ``grade/fast/views/``, then
``signoff run signoff/ilama_evb_fast.toml -j 8 --record`` (``make fast-signoff-run
SIGNOFF_FLAGS=--record``) with the grade's pending rows removed::

   PASS  slack        42 of 42 items passed, 189 s
   PASS  clocks       25 of 25 items passed, 320 s
   PASS  lvs          10 of 10 items passed, 630 s
   PASS  drc          3 of 3 items passed, 725 s
   SIGNOFF PASS ilama_evb_fast: 31 passed; not applicable: levels, faults, record

``signoff run signoff/ilama_evb_fast.toml --release -j 8`` on the same database, with the rows
recorded, ended ``SIGNOFF PASS ilama_evb_fast: 32 passed; not applicable: levels, faults``, its
record check passing on all 18 recorded figures. It notes that the kit's extra rules are not run
in a release of over 10,000 cells, which is why they have a configuration of their own. After it,
``make fast-handoff`` built the grade's views from H10 and passed all 17 of their checks (GDS,
netlist, SPEF, abstract, pins, and the constraints and timing models of both modes at three
corners), and wrote the manifest of its 20 views. The text views equal those committed in
``grade/fast/views/``.

.. list-table::
   :header-rows: 1

   * - Figure
     - H10
     - H7
   * - Setup, ``func``, slow corner
     - +0.024 ns
     - +0.054 ns
   * - Hold, ``func``, fast corner
     - +0.051 ns
     - +0.050 ns
   * - Output hold, fast corner
     - +0.134 ns ``func`` (``evt_eof``), +0.074 ns ``shift`` (``scan_out[12]``)
     - -0.018 ns at ``ring_out`` in ``shift``
   * - Removal, ``shift``, fast corner
     - +0.035 ns (``rst_n`` to the core reset synchronizer)
     -
   * - Clock pin slew, typical corner
     - within 150 ps
     - 157 ps at 3 pins
   * - Core clock skew, own check, slow corner
     - 0.384 ns, insertion 2.240 ns
     - 0.797 ns, insertion 2.603 ns
   * - Power, workload
     - 64.73 mW
     - 64.44 mW
   * - IR drop
     - 0.229%
     - 0.214%
   * - Cells placed, cell area without macros
     - 56,548, 1.208 mm2
     - 56,575, 1.208 mm2

Timed skew run on H10
---------------------

``make fast-check-skew-sdf`` runs the release's timed skew script (``scripts/skew_sdf/run.py``)
through ``grade/fast/skew_sdf.py``, which sets the grade's 8.0 ns core period and constraints
and leaves the release's script as release 1.0's timed run reads it. It ran on H10's final
netlist with the sign-off extraction, at 500 crossings instead of the 2,100 asked for, because
2,100 crossings take about 4.2 hours a run and did not fit the time available (``FAST_SKEW_CROSSINGS=500``,
about 250 us of each lane, every lane slipping about one word at 100 ppm)::

   corner seed  result simulated  wall     lane ppm (slip words)
   slow   1     PASS   285.8 us   2578 s   +100 (0.99) +100 (1.02) -100 (1.00) +100 (1.01)
   slow   2     PASS   285.8 us   2596 s   +100 (0.99) -100 (1.02) -100 (1.00) -100 (1.01)
   slow   3     PASS   285.8 us   2646 s   +100 (0.99) +100 (1.02) -100 (1.00) -100 (1.01)
   fast   1     FAIL   285.8 us   2575 s   +100 (0.99) +100 (1.02) -100 (1.00) +100 (1.01)
       unparsed line: SDF ERROR: .../fast.icarus.sdf:446990: Unable to match ModPath B_CLK -> B_DOUT in ilama_evb_tb.dut.u_skew_group_168.g_lane_1__u_event_buffer_u_low_u_macro
   check-skew-sdf: 3 of 6 runs passed

The three fast-corner runs failed in the log check, each on the same line, while the testbench
itself had checked every event word and passed. At the fast corner both clock wires of lane 1's
low macro are under 1 ps, so the simulator's netlist joins A_CLK and B_CLK to one net, and Icarus
then cannot annotate the macro's B_CLK to B_DOUT delay. The wrapper now gives such a B_CLK a net
of its own, joined by an assign (``c241d89``, one pin at the fast corner and none at the slow
one), and the fast corner ran again into ``build/ilama_evb_fast/skew_sdf_fast``
(``SKEW_CORNERS=fast``), with no SDF error::

   fast netlist: 1 SRAM B_CLK pins moved off their A_CLK net
   fast   1     PASS   285.8 us   2863 s   +100 (0.99) +100 (1.02) -100 (1.00) +100 (1.01)
   fast   2     PASS   285.8 us   2788 s   +100 (0.99) -100 (1.02) -100 (1.00) -100 (1.01)
   fast   3     PASS   285.8 us   2751 s   +100 (0.99) +100 (1.02) -100 (1.00) -100 (1.01)
   check-skew-sdf: 3 of 3 runs passed

The run at the full 2,100 crossings of releases 1.0 and 1.1 followed on the next day, on the
same database (H10's ``final.odb``, whose DEF the clean clone H11 below rebuilt to the same
sha256) and its sign-off extraction, with the wrapper of ``c241d89`` (``make fast-check-skew-sdf
FAST_SKEW_DIR=build/ilama_evb_fast/skew_sdf_2100 SKEW_TIMEOUT=34000``, six runs side by side
beside H11, 13,443 s in all)::

   Case: 2100 crossings, 2100 events, lane words 41740 42097 41897 41975, late lanes started 10 words early for drift
   corner seed  result simulated  wall     lane ppm (slip words)
   slow   1     PASS   1081.2 us  13159 s  +100 (4.18) +100 (4.22) -100 (4.20) +100 (4.21)
   slow   2     PASS   1081.4 us  13158 s  +100 (4.18) -100 (4.22) -100 (4.20) -100 (4.21)
   slow   3     PASS   1081.2 us  13374 s  +100 (4.18) +100 (4.22) -100 (4.20) -100 (4.21)
   fast   1     PASS   1081.2 us  12932 s  +100 (4.18) +100 (4.22) -100 (4.20) +100 (4.21)
   fast   2     PASS   1081.4 us  12796 s  +100 (4.18) -100 (4.22) -100 (4.20) -100 (4.21)
   fast   3     PASS   1081.2 us  12911 s  +100 (4.18) +100 (4.22) -100 (4.20) -100 (4.21)
   check-skew-sdf: 6 of 6 runs passed

Every lane slipped about four words at 100 ppm, and the register checks at the end read 2,100
events on every lane with no overflow. Icarus evaluates no timing check here either (own row
``skew_sdf_checks``: the compile logs list 43 timing checks ignored and 117 with their delayed
signals copied at each corner), so these runs time delays only.

Extra DRC rules on H10
----------------------

``signoff run signoff/ilama_evb_fast_extra_rules.toml --only drc -j 2`` on H10's GDS (the same
as H11's, by the DEF's sha256), beside H11 and the timed skew run::

   PASS  drc          3 of 3 items passed, 7589 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL ilama_evb_fast_extra_rules (not signed off): 1 passed; not run: ...

The deck ran 862 KLayout rules with no marker, and both GDS items passed (0 shapes of the
database missing from the GDS, 0 cells differing). The first start of this run on the same day
used the command's default cores, took four beside the two flows of H11 and the six simulations,
and was stopped after 27 minutes so as not to load the machine past its 15 cores; the run above
started again from the beginning.

Clean clone H11: ``make signoff`` of the three releases
-------------------------------------------------------

A new clone of ``8dade96`` with an empty ``build/`` (a link to an empty folder) and the lock
folder beside it ran ``make signoff``: release 1.0's flow and the grade's side by side, then
release 1.0's views, own checks and sign-off, then release 1.1's ECO and sign-off, with the
grade's views, own checks and sign-off beside them. ``8dade96`` puts the two patched-source
rules (release 1.1's and the grade's) under one lock, since both makes of ``make signoff``
reach release 1.1's rule; before it, two makes that reached these rules at the same moment could remove each
other's temporary stamp file, which had stopped a make during the grade's work. Eight makes of both rules side by side in one checkout
left the stamps unchanged, and a patch with a hunk that does not apply stopped the copy with
exit status 2 and no stamp written.

``make signoff`` ended with exit status 0 after 14,671 s::

   SIGNOFF PASS ilama_evb: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS ilama_evb_fast: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ilama_evb_busy_release: 32 passed; not applicable: levels, faults

Each run's lock and record checks passed: with the lock folder beside the clone, ``lock`` ran
for all three, and ``record`` compared each release's figures with ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - 1.2
   * - Final DEF sha256
     - ``35ab762f...``
     - ``642de77d...``
     - ``5ef93273...``
   * - Setup, slow corner
     - +0.078 ns
     - +0.022 ns
     - +0.024 ns
   * - Hold, ``func``, fast corner
     - +0.050 ns
     - +0.050 ns
     - +0.051 ns
   * - Worst hold (both modes)
     - +0.008 ns (``ring_out``, ``shift``)
     - +0.007 ns (``ring_out``, ``shift``)
     - +0.035 ns (removal, ``shift``)
   * - Core clock skew, own check, slow corner
     - 0.592 ns
     - 0.598 ns
     - 0.384 ns
   * - Own checks
     - all passed
     - all passed
     - all passed
   * - Power, IR drop
     - 60.55 mW, 0.368%
     - 60.71 mW, 0.368%
     - 64.73 mW, 0.230%

Every own check passed on each release: floorplan 11 of 11, clocks, Gray buses, reset
simulation, and shift simulation (13 chains; 9,872 flops in release 1.0, 9,885 in 1.1 and
1.2). All three final DEFs equal the recorded ones, the grade's that of H10, which was built
stage by stage, so H10's sign-off, views and timed skew run stand for H11's database. The clone
held no file outside ``build/`` after the run (``git status`` empty).

In the same clone, beside release 1.1's ECO and sign-off, ``signoff run signoff/ilama_evb_fast.toml --release -j 8`` (own ``--out``)
gave ``SIGNOFF PASS ilama_evb_fast: 32 passed; not applicable: levels, faults`` in 885 s,
and ``make handoff`` (349 s) built the views of all three releases and passed all 17 checks of
each (51 in all), each manifest listing 20 views. The grade's text views equal those committed
in ``grade/fast/views/``, and ``git status`` in the clone was still empty.

What was not done
-----------------

The RTL patches that the plan allows (``grade/fast/``) were studied at unit level and on the
placed design after H3 (decode loop and word FIFO head words, builder word count as a tree,
``busy`` comparators split; each proved equal to release 1.1's unit at its ports by induction,
all twelve runs the same), and moved H3's placed slack from -0.023 to +0.002 ns. H7 and H10 met
setup without them, so none is applied and none was kept: no placed or routed report of the
grade calls for one. The timed skew run evaluates no timing check (own row
``skew_sdf_checks``), so it times delays only. The extra DRC rules leave the macros' insides and
density unchecked, as their notes say. The H11 clone ran ``make signoff`` once; the grade's
database was not built a second time on another machine.
