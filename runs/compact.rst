Release 1.3, the compact derivative
===================================

Release 1.3 is release 1.1's netlist in a smaller outline, with spare cells for metal-only fixes.
``make compact-finish`` copies release 1.1's synthesized netlist into ``build/ilama_evb_compact``
and runs release 1.0's stage scripts with release 1.0's constraints, the derivative's floorplan
(``derivative/compact/floorplan.tcl``), its setup repair before the tree
(``derivative/compact/place_repair.tcl``) and its spare cells (``derivative/compact/spares.tcl``).
From the tree on it takes the speed grade's stages that keep the core tree's branches on their own
side of the macros and balance it (``grade/fast/clock_skew.tcl``, ``clock_balance.tcl`` and
``eco_fix.tcl``). Every run below was made in ``build/ilama_evb_compact``, four threads a stage up to
the tree and eight from global routing on.

Outline
-------

The outline follows the derivative's rule: the 1,003,332 um2 of cells after scan and the
1,205,201 um2 of macros at 64%, a 1.6:1 die, the 30.24 um inset, whole rows and sites, and no more
than 3,700,000 um2. Spares are not counted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.3
   * - Die
     - 2685.12 x 1678.32 um
     - 2431.20 x 1519.56 um (3,694,354 um2)
   * - Core, rows
     - 2624.64 x 1617.84 um, 428
     - 2370.72 x 1459.08 um, 386
   * - Starting utilization
     - 51.9%
     - 63.8%
   * - Pair channels, centre channel
     - 100.39 um, 457.99 um
     - 96.07 um, 221.35 um
   * - North regions (height, fill)
     - 529.20 um, 57.5 to 57.7%
     - 532.98 um, 57.4 to 57.8%
   * - Band above the regions
     - 257.04 um
     - 94.50 um
   * - Lane strips
     - 56.2 to 57.8%
     - 56.9 to 58.2%

A pair channel holds three address-pin buffers a side, each with its 9.60 um of growth room,
between the two 10 um keep-outs (92 um), so 96.07 um leaves 4 um for hold and clock buffers. The
centre channel takes the rest of the width (221.35 um, at least 200 um for the output FIFO and
bus). The 68 event pins fall to a 2.40 um pitch. The macro row and the south strip keep release
1.0's heights, so the north band shrinks from 789 to 630 um and the north regions fill it nearly
to the top. The builder, configuration and ring move from the band above the regions into the
centre column, where placement puts them in any case. The floorplan check passes all 12 items with the derivative's figures (``make
compact-check-floorplan``).

Trial at placement (K1 to K3)
-----------------------------

K1 sized the north regions to 60%. Once the placer counted pin density they had about one point
of room against its target density of 0.63, and the logic of ``north1`` was pushed to the four
corners of its region around an empty middle. Unrepaired setup read -11.278 ns on lane 1's word
FIFO ``count[4]``. The placed repair then stopped in OpenROAD (an assertion in
``UnbufferMove::canRemoveBuffer``), since two chains of ``rebuffer`` cells shared their first cells
and were removed twice. The list is now made unique.

K2 sizes the regions to 58%, as in release 1.0, and the placement fills every region evenly. Its
unrepaired setup of -4.571 ns is release 1.0's (-4.465 ns in run P5). The repair of the plan ran
three rounds, each a ``repair_timing -setup`` followed by the removal of every chain of four or
more ``rebuffer`` cells. Ending on a removal left -4.584 ns. With a final repair after the third
removal it read -3.973 ns, with 58 chained cells left. Lanes 0 to 2 met their ``count`` paths
(+0.002 to +0.010 ns) and lane 3 missed by 4 ns::

   g_lane[3].u_word_fifo.count[4]/D (sg13g2_sdfrbpq_2)    7.752   11.725   -3.973 (VIOLATED)

On K2's repaired database, more repair passes read -2.559 ns with 139 chained cells, repair
without buffering read -4.814 ns, three rounds of removal and long repair oscillated between
-2.278 and -3.078 ns, and timing-driven global placement read -10.238 ns placed (TNS -2,613 ns
against -483 ns). None was taken.

The cause was in the first legalization after the repair. With the north regions still in
place, cells that the repair had sized up or added no longer fit their fences, and legalization
moved them by 14.3 um on average and by up to 1,003 um (711,628 um in all). Lane 3's path ran back
and forth across its region (x 2166 to 2398 um, y 930 to 1383 um), with hops of 100 to 200 um
between gates. Release 1.0 removes the north regions at the tree for the same reason (runs C2
and C3). K3 removes them before the repair instead. The first legalization then moved cells by
1.5 um on average, the rounds removed 39, 6 and 0 chained cells, and the placed design met
timing with ideal clocks::

   worst slack max 0.000
   tns max 0.000
   worst slack min -0.528

.. list-table::
   :header-rows: 1

   * - Run
     - North fill
     - Unrepaired setup
     - Repaired setup
     - Chained cells left
     - Mean legalization move
   * - K1
     - 60%
     - -11.278 ns
     - stopped in round 3
     -
     -
   * - K2
     - 58%
     - -4.571 ns
     - -3.973 ns
     - 58
     - 14.3 um
   * - K3
     - 58%, removed before repair
     - -4.571 ns
     - 0.000 ns
     - 0
     - 1.5 um

Spare cells (K3)
----------------

``make compact-spares`` added 82 groups after the repair: 48 in the north, 6 in the centre
channel, 3 or 4 in each lane strip and 3 or 4 in each pair channel, with one at the address-pin
rows of every pair channel. They take 984 cells and 13,390 um2, 1.27% of the standard-cell area,
and every cell of the design is within 139.8 um of the centre of a group. Legalization moved no
existing cell. The floorplan check counts the groups, reads their ties and do-not-touch marks,
and passes (``82 unused spare flops off the chains``). ``make compact-spare-demo`` takes one
spare flop as a metal-only fix would (its clock moved to a leaf net, its data onto a signal net,
its output into a spare gate) and leaves it off the chains. The check then fails::

   scan_chains        FAIL  flop spare_25_sdfrbpq (sg13g2_sdfrbpq_1) on no chain

The plan ties the spare flop's clock low. A register with a tied clock stops every stage from
the tree on, since ``check_setup`` then reports an unclocked register pin and neither case
analysis, ``set_logic_zero`` nor a disabled arc on the pin clears it. The spare flop's clock is
therefore on the clock of its area (``laneN_clk`` in lane strip N, ``core_clk`` elsewhere) from the
spare stage on, and the tree treats it as a sink. Its data, scan data, scan enable and reset stay
tied low.

K3's placed design is in ``doc/images/ilama_evb_compact_placed.png`` (``scripts/layout_picture.py``
on ``4_spares.odb``): the lane strips under the pairs, the north regions' logic filling the band
above the macro row, the builder, configuration and ring in the centre column, and the band along
the north edge nearly empty.

Global route of the trial
-------------------------

The trial route (``make compact-trial-route``) routes K3's placed design with ideal clocks. The
104 clock and test enable nets are left out, since before the tree they are single nets of up to
9,982 pins (``scan_en``), and the router spent 25 minutes on their detours in a first attempt.
After 17 extra iterations no overflow was left::

   Metal2          222556        117227           52.67%             0 /  0 /  0
   Metal3          386910        158320           40.92%             0 /  0 /  0
   Total          1999773        477657           23.89%             0 /  0 /  0

Setup at the slow corner on the global routes read -1.910 ns, on the builder's and the
configuration's event counters (``u_config_regs.event_count[23]``), which the tree stages repair.
The congestion map (``doc/images/ilama_evb_compact_trial_congestion.png``, from
``scripts/congestion_picture.tcl``) is
highest along the north edge of the macro row and in the centre column. Its colours count the
routing adjustments as used and read higher than the router's own table. The early sign-off run
on the same database passed its lock, exceptions, constraint and SDC checks.

Tree and global route (K4)
--------------------------

K4 continues from K3's spared database with ``make compact-finish``. The tree stage built 2,023
clock buffers for 10,063 sinks, the 82 spare flops among them, and repaired to +0.001 ns setup
and +0.080 ns hold with the tree's own delays. The speed grade's branch stage found no sink on
the far side of a macro from its branch buffer, and three passes that delay 23 early branches
narrowed the core clock's arrivals at the slow corner from 0.626 to 0.399 ns::

   clock skew: 0 sinks moved to other branches, 0 side buffers
   clock skew: pass 1, 8370 core sinks from 1.467 to 2.093 ns, spread 0.626 ns
   clock skew: pass 3, 8370 core sinks from 1.650 to 2.049 ns, spread 0.399 ns

Global routing with the trees then needed 134 extra iterations and 20 minutes (release 1.0's
stage needs 28) and dropped the trunk rule of one clock net to end without overflow. Its setup on
the global routes read -2.768 ns at the slow corner, and hold -0.183 ns at the fast one. The
first repair round's incremental route then stopped in OpenROAD::

   [ERROR GRT-0183] Net clknet_7_4_0_core_clk_regs: heap underflow during 3D maze routing.

This is a known fault of the incremental maze router in this OpenROAD version, which gives up
when a net cannot reach its other part inside the rerouted region, and later versions recover
the edge instead. Its cause here is the congestion that the iterations fought. Of the 367 gcells
that overflowed during them, 310 lie over the SRAMs, running east to west at a capacity of two
tracks (the fifth of Metal5 that the flow leaves there), and every net in them is one of 14
trunk and branch nets of the core clock tree (levels 1, 5 and 7), which carry the trunk rule of
double width and spacing on Metal4 and above. The trial route without the trees had no such
overflow. The tree's trunks cross the macro row, which the branch stage does not look at, since
it moves only last-level sinks.

Probe K5 took K4's balanced tree (``5_1_skew.odb``) through the global route stage with the
trunk rule cleared on its 179 nets. The route needed 21 extra iterations, setup on the global
routes read -1.521 ns, and the first repair round ended at -0.032 ns setup and +0.052 ns hold
without a stop::

   global_route slow: setup wns -1.521 tns -46.891, hold wns 0.109 tns 0.000
   repair round 1 slow: setup wns -0.032 tns -0.138, hold wns 0.137 tns 0.000
   repair round 1 fast: setup wns 2.373 tns 0.000, hold wns 0.052 tns 0.000

The derivative therefore clears the trunk rule in a stage of its own between the branch stage
and global routing (``derivative/compact/trunk_rule.tcl``, ``make compact-trunk``). The rule stays
defined in the block, and releases 1.0 to 1.2 keep it.

Routing and repair rounds (K6)
------------------------------

K6 is ``make compact-finish`` with the trunk stage, from K4's balanced tree. Global routing took
21 extra iterations and 585 s in all, and its two repair rounds ended at -0.030 ns setup and
+0.052 ns hold (fast). Detailed routing finished with no violation in 1,987 s. On the extracted
routed design the ECO stage read -0.520 ns setup and 139 pins over the flow's 1.0 ns slew limit,
and after two rounds::

   round 2 slow: setup wns -0.008 tns -0.008, hold wns 0.190 tns 0.000
   round 2 fast: setup wns 2.445 tns 0.000, hold wns 0.054 tns 0.000
   round 2: 16 pins over a slew, capacitance or fanout limit

The worst path runs from lane 3's core-domain reset synchronizer (``g_lane[3].u_reset_lane_core.stage2``)
into the decoder. The 16 pins are over the flow's own 1.0 ns margin on the reset and test enable
trees, against the library's 2.507 ns. The speed grade's last stage (``grade/fast/eco_fix.tcl``)
then stopped on its first path::

   Error: eco_fix.tcl, 79 TypeError in method 'sta_to_db_pin', argument 1 of type 'Pin *'

It looks up every point of a failing path as an instance pin, and a point at a port has none.
The grade's failing paths never started at a port. The stage also holds fixes tied to the
grade's own runs (the shift hold of ``scan_out[12]``), so the derivative needs a last stage of its
own, not the grade's. The routed database ``7_eco.odb`` is kept for it.

What was not done
-----------------

The derivative has no final database yet, so no own check on a final database, no sign-off run,
no hand-off views, no timed skew run and no extra DRC rules have run on it, and ``make signoff``
of all four releases has not been run from a clean clone. The four-release schedule of ``make
signoff`` was checked only by a dry run with the recorded stage times (about 16,200 s estimated).
The spare groups take 1.27% of the standard-cell area, above the plan's 1%, because the grid
keeps every cell within 140 um of a group centre.
