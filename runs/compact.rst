Release 1.3, the compact derivative
===================================

Release 1.3 is release 1.4's netlist in a smaller outline, with spare cells for metal-only fixes.
``make compact-finish`` copies release 1.4's synthesized netlist into ``build/ilama_evb_compact``
and runs release 1.0's stage scripts with release 1.4's constraints, the derivative's floorplan
(``derivative/compact/floorplan.tcl``), its setup repair before the tree
(``derivative/compact/place_repair.tcl``), its spare cells (``derivative/compact/spares.tcl``) and
its tree stage (``derivative/compact/cts.tcl``). From the tree on it takes the speed grade's
stages that keep the core tree's branches on their own side of the macros and balance it
(``grade/fast/clock_skew.tcl`` and ``clock_balance.tcl``), and release 1.5's routing stage and last
stage (``grade/fast/repair/route.tcl`` and ``eco_fix.tcl``). Every run below was made in
``build/ilama_evb_compact``, four threads a stage up to the tree and eight from global routing on.
Runs K1 to K6 were made on release 1.1's netlist, before the derivative was rebased on release
1.4 (section Release 1.4's netlist); their outline, regions and stages are the ones that K7 takes
over, except where that section says otherwise.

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

Release 1.4's netlist (K7)
--------------------------

K7 is ``make compact-finish`` on release 1.4's netlist, 48,410 cells and 1,072,258 um2 after scan
against release 1.1's 1,003,332 um2. The outline of the goal stays 2,431.20 x 1,519.56 um, so the
starting utilization is 65.8% (the floorplan check's band is 64 +/- 2). The first floorplan
stopped::

   Error: floorplan.tcl, 443 floorplan: north regions would end at 1447.7 um, in the builder band

At 58% the north regions now need 585.9 um of height, and the 90 um band above them, drawn for the
builder, configuration and ring, no longer fits. Placement had put those in the centre column in K3
and left the band nearly empty, so the band keeps at least ten rows (37.8 um; 41.58 um as drawn)
for the buffers of the 34 north-edge ports, and the regions run from 861.84 to 1,447.74 um (57.5 to
57.6% full, lane strips 57.0 to 58.5%). The floorplan check passed all 12 items on the spared
database.

Placement read -5.126 ns unrepaired (K3: -4.571 ns). The placed repair removed 0, 29 and 0
chained cells in its rounds and met timing with ideal clocks (0.000 ns, hold -0.528 ns before the
tree). The spare stage added 85 groups (1,020 cells, 13,880 um2, 1.23% of the standard cells), and
no cell is farther than 139.6 um from a group centre. The placed picture
(``doc/images/ilama_evb_compact_placed.png``) shows the north band full to the ten rows at the top
and the centre column holding the builder. The trial route without the trees was not run again on
this netlist; the global route of the stage with the trees (below) stands in its place.

The tree stage then stopped on the first macro::

   Error: cts.tcl, 125 cts: no branch of core_clk within 300.0 um of g_lane\[0\].u_event_buffer.u_high.u_macro has room

Release 1.0's stage hangs each SRAM's clock buffer on the branch net two levels above the nearest
register leaf, so that the SRAM is clocked one stage ahead of the flops around it, and needs a
branch net with fewer than eight loads. With release 1.4's flops every such net within 300 um was
full, and a probe that widened the search to 600 um stopped the same way. The derivative's tree
stage (``derivative/compact/cts.tcl``) therefore doubles the nearest leaf's branch buffer one level
up: a copy on the net above it, at the macro's pins, drives the macro's buffer, which keeps the
stage count. All eight macros took such a copy, their buffers 51 to 142 um from the leaf. The
stage ended at -0.024 ns setup and +0.080 ns hold; the branch stage narrowed the core arrivals to
a spread of 0.407 ns and added nine port delay cells for shift hold.

Global routing took one series of extra iterations and 637 s and ended without overflow (Metal2
61.5%, Metal3 49.9%); its repair rounds ended at -0.096 ns setup and +0.051 ns hold (fast). The
balance stage took the core arrivals on the global routes from a spread of 0.867 to 0.374 ns.
Detailed routing took 1,678 s: one antenna round with 71 diodes left no violation and no marker.
The extracted route read -1.042 ns setup and -0.013 ns hold; the ECO stage's two rounds ended at
-0.228 ns and +0.051 ns, with 17 pins over the flow's own 1.0 ns slew margin::

   round 2 slow: setup wns -0.228 tns -0.407, hold wns 0.172 tns 0.000
   round 2 fast: setup wns 2.296 tns 0.000, hold wns 0.051 tns 0.000

The derivative's last stage is now release 1.5's (``grade/fast/repair/eco_fix.tcl``), which
stopped twice before it ran through:

* On its first run it buffered one driver, ``_59130_``, eight times over, once for each failing
  path through it: it kept the drivers it had buffered by net name, and after ``insert_buffer``
  the driver sits on the new net. It now keeps them by pin. The run was stopped.
* Its port probe listed ``ring_out`` (-0.054 ns) and ``scan_out[10]`` to ``scan_out[12]`` (-0.068 to
  -0.139 ns), and the stage stopped on ``ring_out has no port buffer``: the tree stage's own port
  delay cell drives that port here. A port may now be driven by a buffer or a delay cell, and a
  port that the probe reads more than 50 ps under 0 gets a ``dlygate4sd3_1``.

Then it added 13 buffers after slow drives, four port delay cells, four buffers after the scan
inputs' delay cells with far loads, and nine clock buffers at register clock pins above 130 ps
of slew at the slow corner (one of them 448 ps on ``u_ring_node.request_data[3]``, on the ring
tree). It ended at -0.222 ns and +0.050 ns hold (fast), on the 4.0 ns bound of the ring request
crossing into ``u_ring_bridge.read_data``. The path ran from ``u_ring_node.request_addr[0]`` through
the read-mux select tree, and three of its buffers sat far off it: ``wire19552`` at (1126, 193) um
between a driver and a load at y 805 and 790, and ``wire19434`` and ``wire19433`` at y 280 and 272
between gates at y 733 and 752, so the wire ran down the channels to the south end of the macro
row and back. The ECO stage had added them, and with the north band full, legalization had put
them there.

A stage of the derivative's own after the last stage (``derivative/compact/eco_move.tcl``, ``make
compact-eco-move``) takes each run of buffers on a path under 0.02 ns, and when one of them lies
more than 100 um outside the box of the run's driver and loads, spreads the run evenly from the
driver toward the centre of those loads; it then gives each combinational cell on those paths
whose stage takes more than 0.30 ns the next drive strength of its cell. Its first version moved
only single buffers off their own box, moved ``wire19552`` alone and was stopped; with runs of
buffers it moved 6 buffers in two runs, and with that alone the stage ended at -0.005 ns on the
same select tree (an ``and2_1`` taking 0.427 ns and ``buf_2`` fanout buffers at 0.35 ns). With
the resizing it moved the 6 buffers, resized 7 cells and ended::

   before slow: setup wns -0.222 tns -0.227, hold wns 0.172 tns 0.000
   after slow: setup wns 0.019 tns 0.000, hold wns 0.172 tns 0.000
   after fast: setup wns 2.498 tns 0.000, hold wns 0.050 tns 0.000

The routed design is in ``doc/images/ilama_evb_compact_routed.png`` (``scripts/routed_picture.py``
on its GDS).

``make signoff-compact SIGNOFF_FLAGS=--record`` on that database: every own check passed (the
floorplan check all 12 items, reset, shift through 13 chains of 10,492 flops, clocks, Gray buses),
and the sign-off command failed one item::

   FAIL  clocks       24 of 25 items passed, 286 s
   port_skew/shift/slow_1p08V_125C/test_clk: 1.4208 ns (at most 1.2),
     g_lane[3].u_elastic_buffer.storage[45]/CLK at 0.553, mean 1.974; 1516 of 5781 port registers over
   SIGNOFF FAIL ilama_evb_compact (not signed off): 30 passed; failed: clocks

with setup +0.019 ns, hold +0.033 ns, IR drop 0.278% and 66.68 mW. In shift the test clock
drives every tree, and the registers on port paths must lie within 3% of its 40 ns period of their
mean arrival. The derivative's core tree is later than release 1.4's (the port registers' mean
1.974 ns against 1.487 ns), and the lane trees are not. The derivative's move stage therefore also
puts five ``buf_2`` cells between each lane clock's port and its root (about 0.55 ns at the slow
corner); each lane keeps its tree and its spread, and every scan chain holds the flops of one
clock only. The stage run again with them ended as before (+0.019 ns setup, +0.050 ns hold),
and ``make signoff-compact SIGNOFF_FLAGS=--record`` on the new final database passed::

   PASS  clocks       25 of 25 items passed, 274 s
   SIGNOFF PASS ilama_evb_compact: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (K7)
   * - Setup, slow, ``func``
     - +0.019 ns
   * - Hold, fast, ``func`` and ``shift``
     - +0.050 ns
   * - Shift hold at the ports, fast
     - ``ring_out`` +0.258 ns, ``scan_out[12]`` +0.171 ns
   * - Core clock insertion, skew (slow, own clock check)
     - 2.698 ns (limit 2.7), 0.576 ns (limit 0.6, aim 0.5)
   * - Lane clock insertion, skew (slow)
     - 1.222 ns, 0.052 ns at worst
   * - Port registers in ``shift``, slow
     - 1.198 ns from the mean at worst (at most 1.2)
   * - Clock slew, typical
     - 102 ps at worst
   * - Static IR drop, VDD and VSS
     - 0.278%, 0.231%
   * - Power, ``workload``
     - 66.71 mW
   * - Utilization after routing
     - 72.2%

Every own check passed: the floorplan check (12 of 12), the reset simulation, the shift simulation
through 13 chains of 10,492 flops, the clock check and the Gray-bus check. Three margins are
thin and stand as signed off: the core tree's insertion is 2 ps under its limit and its skew
above the aim of 0.5 ns, and the port registers in ``shift`` lie 2 ps inside their bound. The
hand-off views were built and copied into ``derivative/compact/views`` before the run.

What was not done
-----------------

Not run on release 1.3: the timed skew run on its final netlist, the kit's extra DRC rules on its
GDS, the trial global route without the trees on release 1.4's netlist (K3's was on release 1.1's),
and ``make signoff`` of releases 1.4, 1.5 and 1.3 from a clean clone, whose schedule is untimed.
The spare groups take 1.23% of the standard-cell area, above the plan's 1%, because the grid
keeps every cell within 140 um of a group centre. The scan-output delay cells of the last stage
were sized before the lane clocks were delayed, so ``scan_out[10]`` and ``scan_out[11]`` now keep
about 0.44 ns of shift hold, more than they need.
