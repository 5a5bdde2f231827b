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
