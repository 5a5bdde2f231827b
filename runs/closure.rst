Closure pass
============

This pass starts again from the floorplan with every change to the placement that the first
pass (runs P2 to F1) showed a cause for, judges it at placement and global route, and routes
once. All stages ran on the frozen netlist (commit ``1c6c284``) with the scripts of the commit
named in the run table.

Floorplan and placement (P3 to P5)
----------------------------------

Four causes from the first pass were fixed in the floorplan and placement:

* NW.b1 (264 markers in F1). The marker boxes lie exactly in the 1.03 um gaps between the backs
  of two macro pairs (x = 569.11 to 570.14 um and 2113.85 to 2114.88 um), so they are the two
  macros' own n-wells, which reach the outline, and no cell is involved. The backs now stand
  3.43 um apart.
* Macro input slews (22 pins over 0.595 ns in F1). Every macro input that logic drives gets a
  buffer fixed on the first free site beside its pin (432 buffers), so the long wire up the
  channel ends in a standard-cell input.
* Tie cells. 6,778 tie cells after the floorplan, one for each constant input, are shared after
  global placement by up to eight loads of one region in a 30 um square: 1,513 remain (P5).
* Reset fanouts. Every stage's repair now holds each net to 1.0 ns, so the resets and scan
  enable become buffer trees. In F1 ``g_lane[0].u_decoder.rst_n`` hung on one
  ``sg13g2_o21ai_1`` with 2.27 ns of slew. That is inside the library's 2.507 ns limit, which is
  why the electrical check of F1 passed it, and the SDC sets no tighter limit.

The north logic had packed into islands around the event builder at a density of 0.70. Each
lane's word FIFO, decoder, fragment writer, slot table and event buffer control now have an
exclusive region above their own pair, found from the flops' names and the logic that only
they feed or only feed them, and the lane strips were made six rows taller (56 to 58% full).

.. list-table::
   :header-rows: 1

   * - Run
     - North regions
     - Density
     - Placer
     - Result
     - WNS (ns)
     - Time
   * - P3
     - 50% full
     - 0.64
     - Timing driven
     - Logic of north 1 to 3 and of lane strips 2 and 3 in the regions' corners around an
       empty middle
     - -11.120
     - 26 min
   * - P4
     - 58% full
     - 0.61
     - Timing driven
     - North 0 and 1 even, north 2 and 3 and lane strips 2 and 3 still in their corners
     - -10.179
     - 26 min
   * - P5
     - 58% full
     - 0.61
     - Plain
     - Every region filled evenly
     - -4.465
     - 14 min

In P4 the west lanes' decoders missed by 1.0 and 0.85 ns and the east ones by 9.4 and 6.9 ns,
so the loss came from the corners. A plain global placement of the same floorplan, with nothing
else changed, filled every region. P5's misses are the decoder-to-word-FIFO paths through the
fanout buffers of the placement repair (``sg13g2_buf_1`` chains of four to five stages), which
the clock-tree stage's timing repair takes apart.

P5 was run in a scratch folder with the committed scripts of ``7db29e6`` (the placement script
differing only in two comment lines) on the flow's own ``3_pdn.odb``, and its database and
reports were copied into the build, so that the stage did not run a third time. Its floorplan
check passed 10 of 11 rows. The new ``macro_inputs`` row failed at 30 um, because a buffer
placed behind a capture flop in the same row, with its 9.6 um of room for resizing, stands
34 um from its pin. In a row with a capture flop and two buffers the second buffer stands up to
46 um from its pin, so the row's limit is now 60 um, which still keeps every pin wire far below
the length that reaches the pin's slew limit. The same row fails on the F1 placement with
424 inputs driven from up to 66 um.

Clock tree (C2 to C4)
---------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Legalization after repair
     - WNS before repair (ns)
     - Result
   * - C2
     - North regions kept
     - Cells moved up to 576 um, wire length +21%
     - -10.03 (second round)
     - Stopped
   * - C3
     - Cells standing in a region join it
     - Cells moved up to 2,652 um, wire length +43% and +27%
     - -13.99
     - Stopped
   * - C4
     - North regions removed at the start of the stage
     - Wire length +2% and +1%
     - -4.56, then -0.177
     - +0.015 ns setup, +0.080 ns hold (fast)

C2's first repair round reached -0.025 ns, and the legalization that followed it moved 11,365
cells. The repair and clock buffers join no region unless all their loads lie in one, and the
exclusive regions pushed them out. C4 removes the north regions once placement is done, which
leaves every cell where it was placed. The lane strips stay.

C4's tree report gives 1.588 to 2.442 ns of latency on ``core_clk`` at the slow corner
(0.854 ns by ``report_clock_skew``, against 0.755 ns in C1), since the core flops now spread
over the full width of the die.

Global route (R5)
-----------------

Global routing now keeps a fifth of Metal5 over each macro, where only Metal5 runs east to west
between the macro grid's via stacks and where R4's last markers were. With that less capacity,
the router needed 28 extra iterations (4.5 minutes) to clear its overflow, and it ended with
none. Demand against R3::

   Layer        R3 demand    R5 demand
   Metal2         119,058      135,515
   Metal3         191,926      193,382
   Metal4         152,121      149,733
   Metal5         193,277       84,613
   TopMetal1       13,959        1,179

Metal5 demand fell by more than half and TopMetal1 carries almost nothing, so the long wires
now run on Metal4 and Metal3. Total wire length is 5.46 m. Timing on the global routes, and
after each round of repair (``reports/6_grt_timing.txt``)::

   global_route slow: setup wns -1.107 tns -36.322, hold wns 0.106 tns 0.000
   global_route fast: setup wns 2.245 tns 0.000, hold wns -0.084 tns -0.299
   repair round 2 slow: setup wns -0.009 tns -0.009, hold wns 0.106 tns 0.000
   repair round 2 fast: setup wns 2.376 tns 0.000, hold wns 0.051 tns 0.000

Before repair, setup was 0.8 ns worse than in R3, and after it the figures are those of R3
within 4 ps. With the antenna margin raised from 40 to 60%, the repair found 141 violations and
inserted 130 jumpers and 20 diodes (R3: 555 violations, 300 jumpers and 301 diodes). The stage
took 22 minutes.

Detailed route (R6)
-------------------

``make route`` on the R5 database converged in seven iterations and 32 minutes on eight threads,
where R4 took 22 iterations and 2 hours 20 minutes. The first iteration left 17,426 markers
after 9 minutes (R4: 27,087 after 20 minutes), by type and layer from the router's log::

   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5 TopVia1 TopMetal1
   Cut Spacing          0     10      0      0      0      0      0      0      0      3      0
   Metal Spacing        0      0   3790      0     98      0    242      0     94      0     16
   Min Width            0      0      0      0      0      0      0      0      0      0     15
   NS Metal             0      0      2      0      0      0      0      0      0      0      0
   Recheck            101      0   3559      0   2137      0   1568      0    521      0      0
   Short                0     87   2445     65   1341     17    691      7    477     54     86

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Markers
     - 17,426
     - 2,999
     - 2,177
     - 40
     - 5
     - 5
     - 0

The router writes no report after its first iteration, so the places come from the second
(``scripts/route_markers.py`` on ``6_route_drc.rpt-1.rpt``). Its 2,999 markers are mostly Metal2
spacing (1,689) and shorts (978), spread over the north regions with at most 69 in any 100 um
tile, where R4's busiest tile (the lane 3 strip) held 533. Metal5 shorts fell from 1,585 to 127.

The antenna check then found 36 nets over the ratio, which the first round of repair took to 4
with 47 diodes and a second round to none with 4 more, each round a complete rerun of the router
(8 and 9 minutes). The whole stage took 69 minutes. With extracted parasitics, setup was
-0.278 ns at the slow corner (lane 0 fragment writer, ``commit_ptr[2]`` to
``element_index[9]``, where an ``sg13g2_xor2_1`` and an ``sg13g2_inv_1`` drive 0.086 and
0.073 pF) and hold +0.013 ns at the fast corner.

ECO (E2)
--------

This was the first run of the ECO stage's repair. Its first attempt stopped in legalization:
repair had widened the capture flop ``g_lane[1].u_event_buffer.read_data[6]`` to
``sg13g2_sdfrbpq_2`` in its fixed place, onto a repair buffer that an earlier legalization had
put in the site kept free beside it, and that buffer was locked. Cells that a widened fixed cell
overlaps now stay free and their nets are routed again. The second attempt added or resized 69
cells, moved one neighbour and routed 171 nets again. The router reran its passes over the whole
block and reached zero markers in four iterations, and two antenna rounds added 4 diodes. The
stage took 30 minutes (``reports/7_eco_timing.txt``)::

   before slow: setup wns -0.278 tns -1.034, hold wns 0.070 tns 0.000
   before fast: setup wns 2.550 tns 0.000, hold wns 0.013 tns 0.000
   after slow: setup wns 0.058 tns 0.000, hold wns 0.086 tns 0.000
   after fast: setup wns 2.550 tns 0.000, hold wns -0.044 tns -0.044

The ECO left one hold miss of 0.044 ns at the fast corner on a scan hop in the event builder
(``current_number[23]`` to the ``SCD`` pin of ``queue_data[1][16]``), where the capture clock
arrives 0.30 ns after the launch clock. The repair before rerouting had met it, so the reroute
moved it, and the stage repairs once only.

Sign-off (F2)
-------------

``make signoff SIGNOFF_FLAGS=--record`` on the E2 database, from the working tree of commit
``bb8374c`` in a copy of the checkout (the placement of P5 copied into its build), built the
hand-off views first and then ran the own checks beside the sign-off command. It took 25 minutes
for the sign-off command, with DRC the longest check (1,374 s).

::

   SIGNOFF FAIL ilama_evb (not signed off): 23 passed; failed: routing, drc, lvs, parasitics,
   slack, electrical; not applicable: lock, frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - F1
     - F2
   * - Setup, slow corner
     - -0.233 ns, 9 endpoints
     - +0.058 ns
   * - Hold, fast corner
     - +0.019 ns
     - -0.044 ns, 1 endpoint in each mode
   * - Macro input slew
     - 22 pins over 0.595 ns
     - none
   * - NW.b1
     - 264 markers
     - none
   * - Routing, LVS, parasitics
     - pass
     - 24 clock nets open
   * - Power
     - 58.86 mW
     - 60.32 mW
   * - IR drop, VDD and VSS
     - 0.149%, 0.260%
     - 0.241%, 0.357%
   * - Core clock skew (own check)
     - 0.510 ns
     - 0.573 ns
   * - Core clock insertion (own check)
     - 1.908 ns
     - 1.943 ns

Electrical and DRC failed only because their pending rows (the F1 slews and NW.b1) no longer
covered anything, and those rows are gone. The setup row went the same way. Every other check
that failed names the same 24 nets of the ``core_clk`` tree: ``routing`` finds them open and
leaves 33 Metal4 and 2 Metal5 minimum-area markers on their stubs, LVS finds each in two or three
pieces, and ``parasitics`` finds them partly extracted. The route stage's own SPEF of R6 joins
every pin of these nets (``core_clk_trunk14368`` has a 323.9 ohm segment from its driver side to
``clkbuf_regs_0_core_clk/A``), and the ECO's SPEF lacks that segment, so the ECO's detailed route
took segments off nets that it was not asked to route and did not route them again. All 24 carry
the ``clock_trunk`` non-default rule or hang on the trunk. The ECO must destroy and reroute the
trunk nets with the nets it touches, and check every net for opens before it writes its
database. That is the first item of the next pass, with the hold repair after the reroute.

The own checks all passed: floorplan 11 of 11 (on P5), clocks (core 1.943 ns insertion and
0.573 ns skew, lanes at most 0.629 ns and 0.052 ns), Gray buses (at most 0.525 ns and 0.159 ns),
reset simulation, and shift simulation (13 chains, 9,872 flops). The core clock skew used 63 ps
of the 90 ps that F1 left under the 0.6 ns budget, because the core flops now spread over the
whole width of the die, and hold at the fast corner lost its margin in the ECO. Both are kept in
the run table. The rebuilt check compared the 14 committed text views in ``views/`` with the
ones just built and passed.

Not run in this pass: the hand-off checks and manifest (``make handoff``), which wait for a
database without opens, the rule deck's extra and density rules, and a run from a clean clone.

Hand-off on the F2 database (H1)
--------------------------------

``make -f mk/handoff.mk handoff`` ran on F2's ``final.odb`` and sign-off results, in a copy of the
checkout at ``82a480e`` with its own hand-off folder, three jobs of one thread each. It built
every view, passed every check and wrote the manifest of 20 views in 10 minutes (1,688 s of
steps). The SDC check read each mode and corner alone with the netlist and the SPEF and gave
sign-off's worst setup and hold slack to 0.000 ps in all six (for example ``func`` fast, hold
-0.044026 ns against -0.044026 ns), and the Liberty check found port slacks within 0.61 ps of the
netlist's (``evt_data[39]`` at the fast corner, ``shift``). The database was not signed off, so
this run tested the views and their checks only; the release hand-off is made again from the
signed-off database.

ECO in rounds (E3)
------------------

The ECO stage now checks its own result for opens and repairs in rounds. ``flow/spef_opens.py``
reads an extraction and joins each net's pins through its resistors. On F2's ECO SPEF it lists
exactly the 24 nets that sign-off found open and exits 1; on R6's SPEF it lists none. In
F2's SPEF, ``core_clk_trunk14368`` falls into a part with its driver and ``clkbuf_regs_0`` and a
part with the other load, with no resistor between them. The open nets are all ``core_clk``
nets, but not all carry the ``clock_trunk`` rule: most are leaf nets of the register tree
(``clknet_7_*__leaf_core_clk_regs``), so the cause is not the rule. The router reported no
marker on them.

A round repairs timing when the last parasitics show a miss, routes again the nets that its edits
touched and the nets that the last extraction found open, writes the database, extracts it in a
process of its own and checks it for opens. Round 2 therefore repairs hold on extracted wires.
Run E3 ran the stage on a copy of R6's database, in a copy of the checkout at ``dec1b1a`` without
the test-port change (``reports/7_eco_timing.txt``)::

   before slow: setup wns -0.278 tns -1.034, hold wns 0.070 tns 0.000
   before fast: setup wns 2.550 tns 0.000, hold wns 0.013 tns 0.000
   before: 57 pins over a slew, capacitance or fanout limit
   before: 0 open nets
   round 1 slow: setup wns 0.058 tns 0.000, hold wns 0.086 tns 0.000
   round 1 fast: setup wns 2.550 tns 0.000, hold wns -0.044 tns -0.044
   round 1: 14 pins over a slew, capacitance or fanout limit
   round 1: 24 open nets
   round 2 slow: setup wns 0.089 tns 0.000, hold wns 0.180 tns 0.000
   round 2 fast: setup wns 2.550 tns 0.000, hold wns 0.050 tns 0.000
   round 2: 14 pins over a slew, capacitance or fanout limit
   round 2: 0 open nets

Round 1 repeated E2 exactly (69 cells, 171 nets, the same 24 open nets and the same hold miss).
Round 2 added or resized 17 cells and routed 58 nets again, the 24 open ones among them; its
router started from 410 markers and reached none in four iterations, and one antenna round
followed. The stage took 67 minutes (4,045 s), 37 of them in round 2. The 14 pins left over the
flow's 1.0 ns slew limit are scan-enable inputs (``SCE`` of the lane 1 and lane 2 read-capture
flops and two fanout buffers), at up to 2.23 ns: ``repair_design`` leaves a net under case
analysis alone, and the ECO held ``scan_en`` at 0 while it ran. They are inside the library's
2.507 ns limit, which sign-off judges. The ECO now frees the test ports around
``repair_design``, as the clock-tree stage does.

Sign-off preview of E3, and E4
------------------------------

``signoff run`` on E3's database (after the finish stage and a hand-off build, with ``-j 4``
beside other runs, 57 minutes) ended SIGNOFF FAIL with 25 checks passed. Routing, LVS,
parasitics and hold now passed, and failed only on the F2 pending rows under which nothing
failed any more; those rows are gone. Rebuilt failed because ``views/`` still held F2's
views: F2's clock nets were partly missing, so its timing models were up to 0.15 ns early on
``core_clk`` arcs. One real miss was left::

   fail removal/shift/fast_1p32V_m40C: -0.00074 ns (at least 0), rst_n to u_reset_core.stage1/RESET_B;
   2 of 5152 endpoints miss, by 0.000845 ns in all

The ECO times the func constraints only, where ``rst_n`` into the reset synchronizers is a
crossing without a removal check, and the flow enables no recovery or removal check. In shift,
``test_mode`` bypasses the synchronizers and ``rst_n`` is timed against the test clock with a
minimum input delay of 0. The ECO now times each written database in shift in a process of its
own (``flow/shift_removal.tcl``) and puts a delay cell before the reset pins whose removal slack is
under 0.05 ns. On E3's database it lists the two stages of ``u_reset_core`` at 0.0000 ns at the
fast corner (sign-off's own extraction reads 0.7 ps less). The same preview gave setup
+0.089 ns, power 60.56 mW and 45,371 synthesized cells.

Run E4 repeated E3 with the test ports freed around ``repair_design`` (commit ``dec1b1a``, on R6's
database). Round 1 added or resized 71 cells and left 2 pins over the flow's slew limit instead of
14, and the same 24 open nets; round 2 added or resized 18 cells, and ended with setup
+0.089 ns, hold +0.050 ns at the fast corner, no pin over a limit and no open net, in 80 minutes
(4,775 s, beside other runs). E4 has no delay cell on the reset pins, so it is not the
signed-off database; the timed skew runs below were started on it because they take hours.

The stricter antenna deck of the closing notes for this kit (the kit's KLayout antenna deck with
a diode counted only where it is larger than 0.16 um2, as a run-time copy outside the checkout)
ran on E3's GDS in 36 minutes and reported no marker in any of its 31 categories.

Clean clone and sign-off (F3)
-----------------------------

The sign-off of this pass comes from one clone of the repository with an empty build, every
stage from committed scripts:

- ``make route`` at ``82a480e``: synthesis 64 s, placement 1,110 s, clock trees 783 s, global
  route 1,325 s, detailed route 5,042 s (run R7). The route stage's SPEF equals R6's line for line
  apart from its date, so placement to routing repeat exactly at their fixed thread counts.
- ``git pull`` to ``32425ae`` and ``make finish``: the ECO (run E5, 4,706 s) and the finish stage
  (43 s). The pull changed no input of the earlier stages, and make did not redo them.
- ``make handoff-build``, whose text views were committed in ``a6302d8``; ``git pull`` to it and
  ``make signoff SIGNOFF_FLAGS=--record``, which redid no stage, built the views again, ran the
  own checks and then the sign-off command (29 minutes).

The stages took 3 hours 38 minutes from synthesis to GDS, with other runs beside them on the
machine. E5's report (``reports/7_eco_timing.txt``)::

   before slow: setup wns -0.278 tns -1.034, hold wns 0.070 tns 0.000
   before fast: setup wns 2.550 tns 0.000, hold wns 0.013 tns 0.000
   before: 57 pins over a slew, capacitance or fanout limit
   before: 0 open nets
   before: 2 shift removal pins under 0.05 ns
   round 1 slow: setup wns 0.058 tns 0.000, hold wns 0.086 tns 0.000
   round 1 fast: setup wns 2.550 tns 0.000, hold wns -0.044 tns -0.044
   round 1: 0 pins over a slew, capacitance or fanout limit
   round 1: 24 open nets
   round 1: 0 shift removal pins under 0.05 ns
   round 2 slow: setup wns 0.078 tns 0.000, hold wns 0.180 tns 0.000
   round 2 fast: setup wns 2.550 tns 0.000, hold wns 0.050 tns 0.000
   round 2: 0 pins over a slew, capacitance or fanout limit
   round 2: 0 open nets
   round 2: 0 shift removal pins under 0.05 ns

Round 1 put an ``sg13g2_dlygate4sd1_1`` before both reset pins of ``u_reset_core`` and added or
resized 72 cells; its route again left the same 24 ``core_clk`` nets open, and round 2 routed them
again with 17 repair cells. The router reached zero markers in each route of both rounds, and
the antenna rounds added 4 and 1 diodes.

::

   SIGNOFF PASS ilama_evb: 29 passed; not applicable: lock, frozen, levels, faults, record

The lock check is not applicable in a clone outside the project's workspace, where the locked
files are not present; ``signoff/ilama_evb.limits.toml`` is the locked file, copied unchanged.

.. list-table::
   :header-rows: 1

   * - Check
     - F2
     - F3
   * - Setup, slow corner
     - +0.058 ns
     - +0.078 ns (lane 3 word FIFO ``read_addr[0]`` to decoder ``window[63]``)
   * - Hold, fast corner
     - -0.044 ns
     - +0.050 ns (func, scan hop in the lane 1 slot table), +0.037 ns (shift)
   * - Output hold, shift, fast corner
     - not recorded
     - +0.008 ns (``ring_out``), the worst hold figure of the run
   * - Removal, shift, fast corner
     - not recorded
     - +0.101 ns (``rst_n`` to ``u_reset_core.stage1``)
   * - Routing, LVS, parasitics
     - 24 clock nets open
     - 0 opens of 55,442 signal nets, 0 shorts, 0 rule markers
   * - DRC (main rules), antenna
     - pass
     - pass
   * - Power, typical corner, workload
     - 60.32 mW
     - 60.55 mW
   * - IR drop, VDD and VSS
     - 0.241%, 0.357%
     - 0.252%, 0.368%
   * - Core clock skew and insertion, slow corner (own check)
     - 0.573 ns, 1.943 ns
     - 0.592 ns, 2.115 ns
   * - Lane clock skew and insertion, slow corner (own check)
     - 0.052 ns, 0.629 ns
     - 0.052 ns, 0.629 ns
   * - Gray buses, delay and spread (own check)
     - 0.525 ns, 0.159 ns
     - 0.526 ns, 0.159 ns

The own checks all passed: floorplan 11 of 11, clocks, Gray buses, reset simulation and shift
simulation through 13 chains of 9,872 flops. The figures are in ``runs/signoff.csv``.

Margins, as item 10 of this pass asks to keep:

- Core clock skew is 0.592 ns of 0.6 ns (F1 0.510 ns). F2's 0.573 ns was read with 24 clock nets
  partly missing; with every net whole the core flops' spread over the whole die costs 82 ps
  against F1. The latest sinks are the lane 2 elastic buffers' core-side flops and the earliest
  the lane 0 slot table. This is the thinnest margin of the block.
- Hold at the fast corner is met by 0.050 ns inside the block, the ECO's margin, and by 0.008 ns
  on the shift-mode output ``ring_out``, whose budget is a minimum output delay of 0 against the
  mean arrival of the test clock.

Noticed and left:

- The ECO's detailed route leaves the same 24 ``core_clk`` nets open in every first round on this
  database; the second round is spent on routing them again (about 40 minutes).
- The incremental global route of the ECO writes its congestion report (two gcells of horizontal
  overflow, which detailed routing cleared) to a file with an unreadable name in the working
  folder instead of ``reports/7_eco_congestion.rpt``. The file shows up as untracked in the clone.
- Detailed routing of the route stage took 84 minutes here against 69 in R6, with other runs on
  the machine; the whole flow to sign-off is about 4 hours 10 minutes.
