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
