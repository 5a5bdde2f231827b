Release 1.10, stepped heads judged alike and rule 4 on event numbers
=====================================================================

Release 1.10 is release 1.8's function with the event builder's repair of the Design review, rows
47 and 48, as a full implementation in release 1.0's outline, pins and flow. ``make
trigger-finish`` applies ``eco/trigger_order/*.patch`` to a copy of release 1.8's patched sources
in ``build/ilama_evb_trigger_order/src``, synthesizes it with ``flow/synth.tcl`` and runs release
1.8's stages and constraints. The flow ran from an empty build folder on a new machine, eight
threads a stage (four in placement and the clock tree), in the runs below.

Cause and repair
----------------

Release 1.8 judged a head behind the window at or behind its lane's order as a stepped head
unless the lane's next slot lay after the order. After a gap of one orbit, or one orbit less a
few crossings, the first crossing after the gap lies at or just behind every lane's order, and
the next crossing lies after it. With lane 2 18 crossings ahead, lane 2's next slot had completed
when the wait ended and the other lanes' had not, so lane 2's head was judged late and dropped
while the others were stepped heads, and the others were dropped in turn once their next slot
completed. One trigger was judged by when each lane's next fragment arrived. A head with the
crossing of another lane's stepped head is now a stepped head too (Interface, Event building,
rule 3).

Rule 4 ordered two crossings only by the lanes' next slots. When the wait ended on ``TIMEOUT``
before a next slot completed, or the next slots pointed both ways, it fell back to the heads'
windows and took the later crossing first. Where the next slots do not show the order, the heads'
event numbers now give it: a head whose event number lies 1 to 7 after that of a head with a
different crossing is set aside (rule 4).

Run on release 1.8's RTL with release 1.10's bench and cases, each new segment fails, for
example ``latency`` segment 3 (the gap of one orbit)::

   event 2 is 3002 (ee000bba00000002), its trailer ...0442 with the drop flag: 3001 dropped on every lane, 55 checks fail

and ``slip`` segment 4 (the step back by one crossing after ``rst_n``) sends 2999 alone first and
then joins lanes 0, 1 and 3's 3000 from before the gap with lane 2's from after it. The testbench
document, section Release 1.10 runs, lists the segments and the two existing segments that follow
the new rule 4.

Netlist
-------

The first netlist of release 1.10 (run V0, 49,362 cells with the macros) placed at -13.093 ns
with ideal clocks, against -4.511 ns for release 1.8's netlist, and its clock-tree stage ended at
-3.009 ns (U1: -0.091 ns) with the repair reporting RSZ-0062 on lane 1's decoder. Global routing
then ran overflow rounds, which U1 had not needed, and the run was stopped there. Placing release
1.8's netlist again in a scratch folder gave -4.511 ns and TNS -505.262 ns, U1's figures, so the
placement repeats exactly and the netlist made the difference.

``flow/synth.tcl`` maps the flattened design in one ABC run, so an edit in the event builder
reshapes the mapping of the lanes as well. The lane decode path (decoder window to the word
FIFO's count) is the design's critical path. With the synthesized netlists timed alone (no wires,
slow corner), its arrival at ``u_word_fifo.count[5]`` in each lane read:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
     - Cell area with macros (um2)
     - Placement WNS / TNS (ns)
   * - release 1.8 (U1)
     - 11.31
     - 14.95
     - 14.86
     - 15.73
     - 2,135,204
     - -4.511 / -505
   * - release 1.10, V0
     - 16.84
     - 20.69
     - 19.96
     - 11.12
     - 2,137,312
     - -13.093 / -1,565
   * - V0's RTL, lanes, event builder and the rest mapped apart
     - 15.19
     - 14.16
     - 13.92
     - 14.90
     - 2,162,340
     - -8.335 / -1,056
   * - release 1.10, V1
     - 12.98
     - 15.88
     - 10.34
     - 11.97
     - 2,138,278
     - -4.504 / -608

The high-fanout nodes that ABC leaves on that path (fanouts of 122, 55 and 63 in V0's lane 1,
against 75, 58 and 47 in release 1.8's) each take a buffer tree after placement. Mapping the lanes
apart kept their paths within release 1.8's range but cost 25,000 um2, a starting utilization of
about 54.5%, above the floorplan check's 54.0%, and placed no better than -8.3 ns, so it was not
taken. Release 1.10's RTL as laid out compares the crossings of two heads through the pairwise
distances that the builder already forms (``distance_pair == 0``) rather than with a second
comparator. That netlist (run V1) mapped the lane paths within release 1.8's range and placed at
-4.504 ns, and it went on to the clock tree. The flow's synthesis is unchanged.

Run V1, release 1.10
--------------------

V1 took release 1.10 from its netlist (49,512 cells with the macros, 2,138,278 um2, against
48,870 and 2,135,204 um2 for release 1.8) to GDS in release 1.0's outline. The floorplan,
grid and placement databases are those of the scratch placement above, copied into the build
folder once ``make trigger-synth`` had written the same netlist (``cmp`` equal), with the stage
stamps written first, so that ``make trigger-finish`` started at the clock tree. Placement took
585 s (-4.504 ns with ideal clocks, TNS -607.5 ns), the tree 402 s (-0.550 ns, TNS -1.887 ns; U1:
-0.091 ns), and global routing 1,377 s with no overflow after its extra rounds, from -1.120 ns
before its repair to -0.134 ns (TNS -0.444 ns) after two rounds (U1: -0.076 ns).

Release 1.0's detailed routing stage ended in 1,903 s with no router marker. Its antenna rounds
took the nets over the rule from 30 to 2 to none, so the diode rounds were not needed. The
extraction read::

   extracted slow: setup wns -0.264 tns -0.534, hold wns -0.007 tns -0.007
   extracted fast: setup wns 2.480 tns 0.000, hold wns -0.007 tns -0.017

The ECO rounds (2,030 s) ended at::

   round 2 slow: setup wns 0.010 tns 0.000, hold wns 0.167 tns 0.000
   round 2 fast: setup wns 2.480 tns 0.000, hold wns 0.051 tns 0.000
   round 2: 0 pins over a slew, capacitance or fanout limit

Release 1.6's last stage placed six buffers on long drives, the delay cell ahead of ``ring_out``
and three clock buffers at event buffer read registers with a slow clock edge. Its reroute left 7
core clock nets open, which its second round routed again, and it ended in 1,016 s at::

   after slow: setup wns 0.033 tns 0.000, hold wns 0.167 tns 0.000
   after fast: setup wns 2.480 tns 0.000, hold wns 0.051 tns 0.000

The closing stage found no setup or hold miss and no scan data pin under the shift hold margin
and passed the database on in 108 s; the fill stage took 25 s. The stages ran on this machine in
about 2 hours from the clock tree to GDS, against about 4 hours for U1.

Own checks (``make -k -j 3 trigger-check-floorplan trigger-check-clocks trigger-check-gray
trigger-check-reset trigger-check-shift trigger-picture``) passed: floorplan 11 of 11 (starting
utilization 54.0%), reset, shift (13 chains, 10,584 flops), ``core_clk`` insertion 2.029 ns and
skew 0.497 ns at the slow corner (0.897 and 0.199 ns fast), lane clocks 0.619 ns and 0.045 ns at
worst, the Gray buses 0.523 ns and a spread of 0.128 ns at worst.

Sign-off
--------

The hand-off views were built first (``make trigger-handoff-build HANDOFF_JOBS=8``, 116 s) and
their text views copied to ``eco/trigger_order/views``, which the rebuilt check compares.
``signoff run signoff/ilama_evb_trigger_order.toml -j 11 --record`` then gave, in 1,065 s::

   PASS  slack        42 of 42 items passed, 155 s
   PASS  frozen       4 of 4 items passed, 247 s
   PASS  drc          3 of 3 items passed, 932 s
   figures: bench_lane_mbps=2565.1 bench_element_bits=24 bench_latency_cycles=11 synth_cells=49504 die_area_um2=4.5065e+06 core_area_um2=4.2462e+06 cell_area_um2=1.2953e+06 wire_length_um=4.2723e+06 power_mw=66.68 period_ns=8.51 setup_slack_ns=0.033045 hold_slack_ns=0.049159 timed_endpoints=55249 exceptions=33 excepted_endpoints=2148 max_delays_ns=4
   SIGNOFF PASS ilama_evb_trigger_order: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - V1 (release 1.10)
     - U1 (release 1.8)
   * - setup, ``func``, slow
     - +0.033 ns, ``u_ring_node.request_addr[0]`` to ``u_ring_bridge.read_data[10]``
     - +0.026 ns, lane 1's word FIFO to decoder window
   * - hold, ``func``, fast
     - +0.051 ns, a scan hop in lane 2's slot table
     - +0.051 ns, a scan hop in lane 1's slot table
   * - hold, ``shift``, fast
     - +0.049 ns, ``scan_in[6]`` to a synchronizer's scan data pin
     - +0.051 ns
   * - static IR drop
     - 0.166% VDD, 0.212% VSS
     - 0.134% VDD, 0.183% VSS
   * - power, typical corner, ``workload`` activity
     - 66.68 mW
     - 65.87 mW
   * - cells, cell area
     - 49,504, 1.295 mm2
     - 48,862, 1.286 mm2

Its figures are the rows ``ilama_evb_trigger_order`` of ``runs/signoff.csv``. The frozen check
compared the ports, pins, pin order and outline with release 1.0's floorplan database, made by
``make floorplan`` on this machine, since release 1.0's final database was not in the new build
folder. ``make trigger-handoff`` then checked the 20 views against the database and sign-off's
results: 17 checks passed and the manifest was written (database sha256 ``f1ea4993...``, GDS
``c87cfb18...``, sign-off verdict PASS), and its text views are those committed. The run with
``--release`` (``--out build/signoff_trigger_order_release``, -j 12) then gave, in 1,002 s::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ilama_evb_trigger_order: 32 passed; not applicable: levels, faults

The kit's extra DRC rules passed on V1's GDS after sign-off (``signoff run
signoff/ilama_evb_extra_rules.toml --only drc -D build=build/ilama_evb_trigger_order --out
build/signoff_trigger_order_extra``: PASS, 3 of 3 items, 2,917 s, the macros as black boxes and
density left to the main configuration). The timed skew run and the compact derivative were not
run on this release, and the grade 1.11 was not laid out.

.. image:: ../doc/images/ilama_evb_trigger_order_routed.png
   :width: 560

Release 1.11
------------

Release 1.11, release 1.5's patches on release 1.10's function at 8.0 ns, passed its function
checks (``make fast-trigger-function``: ``signoff run signoff/ilama_evb_fast_trigger_order.toml
--only lock,design,bench,coverage,mutants -j 4``, lines 99.2%, branches 97.6%, mutants 28 of 30 and
20 of 20 in control logic, 2,565.1 Mb/s at 23 bits a coded element, latency 11 cycles) and
``signoff --early`` on its synthesized netlist. It has not been laid out.
