Release 1.4, the repaired function, and release 1.5, its speed grade
=====================================================================

Release 1.4 is release 1.1's function with the repairs of the Design review, rows 18 and 35 to
42, as a full implementation in release 1.0's outline, pins and flow. ``make repair-finish``
applies ``eco/repair/*.patch`` to a copy of release 1.1's patched sources in
``build/ilama_evb_repair/src``, synthesizes it with ``flow/synth.tcl`` and runs release 1.0's stage
scripts with the release's own constraints (``eco/repair/ilama_evb_func.sdc`` and
``ilama_evb_shift.sdc``). Release 1.5 is its 125 MHz speed grade: ``make fast-repair-finish``
applies ``grade/fast/repair/*.patch`` on release 1.4's copy and runs release 1.2's stages in
``build/ilama_evb_fast_repair``. Every run below was made on this machine, four threads a stage up
to the tree and eight from global routing on, with the other flow beside it.

Word FIFO depth (N1 and N2)
---------------------------

Run N1 took the word FIFO to 32 words, the depth with which a directed run of the four-lane
stream at the traffic bound lost nothing. It reached global routing (-0.123 ns after the repair rounds, against
release 1.0's -0.009 ns in run F3) and was stopped before detailed routing, because the floorplan
check failed on the netlist's area in release 1.0's fixed outline::

   utilization        FAIL  (1135424 + 1205201) / 4246248 um2 = 55.1%

The Specification's derivation (section Traffic bound and buffer depth) needs at least 19 FIFO
words, so the depth became 24, with addresses that wrap at 24. Run N2 then placed at -15.952 ns
and ended the tree stage at -3.337 ns (TNS -344), all on the decoder and word FIFO of each lane::

   g_lane[1].u_word_fifo.count[5]/D (sg13g2_sdfrbpq_1)    7.792   23.745  -15.952 (VIOLATED)

Yosys had mapped the read of a 24-entry array as a shifter. With the storage read through an
array padded with zeros to 32 entries, the words above 24 reduce to constants and the read ports
are plain multiplexers again. On the unplaced netlist the worst path into ``count[5]`` read
-8.89 ns against -12.95 ns before and -10.25 ns for release 1.0's 16-word FIFO (OpenSTA, slow
corner, no wires). The netlist has 48,410 cells and 2,125,041 um2 with the macros, and the
floorplan check passes at 53.6%.

.. list-table::
   :header-rows: 1

   * - Run
     - FIFO
     - Placed WNS (ns)
     - Tree stage WNS (ns)
     - Global route, repaired (ns)
     - Stopped
   * - N1
     - 32 words
     - -4.724
     - -0.061
     - -0.123
     - before detailed routing, utilization 55.1%
   * - N2
     - 24 words, unpadded read
     - -15.952
     - -3.337
     -
     - after the tree stage
   * - N3
     - 24 words, padded read
     - -5.269
     - -0.156
     - -0.117
     -

Routed run N3
-------------

N3 ran from the 24-word netlist to GDS in about 100 minutes beside the speed grade's flow:
placement 570 s, tree 331 s, global route 507 s, detailed route 1,701 s with no marker, ECO 1,376
s in two rounds, last stage 852 s. The ECO rounds ended at::

   round 2 slow: setup wns 0.029 tns 0.000, hold wns 0.185 tns 0.000
   round 2 fast: setup wns 2.509 tns 0.000, hold wns 0.051 tns 0.000

The first sign-off of that database (``make signoff-repair SIGNOFF_FLAGS=--record``) failed two
items, both outside the flow's own checks::

   fail output_hold/shift/fast_1p32V_m40C: -0.040908 ns (at least 0), u_ring_node.delay_line[15]/Q to ring_out
   fail slew/func/typ_1p20V_25C: 161.09 ps (at most 150), g_lane[1].u_event_buffer.read_data[20]/CLK

The first comes from the shift outputs being timed against the test clock's mean arrival, which the
core tree sets, while ``ring_out`` leaves the short ring tree (release 1.0 kept +0.008 ns there).
The second is a leaf pin at the end of a long wire (190 ps at the slow corner). The release's last
stage, ``eco/repair/eco_fix.tcl``, puts a delay cell ahead of the ``ring_out`` port buffer and a
buffer beside every register clock pin over 130 ps at the slow corner (three pins:
``read_data[20]`` and ``[44]`` of lane 1's event buffer and lane 3's ``read_gray[2]``), then
routes the touched nets in place. The incremental route left 11 core clock nets open, which its
second round routed again, as in release 1.2's last stage. Setup and hold did not move::

   after slow: setup wns 0.029 tns 0.000, hold wns 0.184 tns 0.000
   after fast: setup wns 2.509 tns 0.000, hold wns 0.051 tns 0.000

``signoff run signoff/ilama_evb_repair.toml -j 14 --record`` then gave::

   PASS  slack        42 of 42 items passed, 114 s
   PASS  clocks       25 of 25 items passed, 216 s
   SIGNOFF PASS ilama_evb_repair: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (F3)
     - Release 1.4 (N3)
   * - Setup, slow, ``func``
     - +0.078 ns
     - +0.029 ns (``u_word_fifo.read_addr[0]`` to the decoder window)
   * - Hold, fast, ``func``
     - +0.050 ns
     - +0.051 ns
   * - Shift hold, ``ring_out``
     - +0.008 ns
     - +0.047 ns
   * - Shift hold inside the block
     - not checked on the 1,225 scan hops behind held words and fields
     - +0.051 ns, every hop checked
   * - Core clock insertion, skew
     - 2.115 ns, 0.592 ns
     - 1.985 ns, 0.475 ns
   * - Clock slew, typical
     - at most 150 ps
     - 92 ps at worst
   * - Static IR drop, VDD and VSS
     - 0.252%, 0.368%
     - 0.116%, 0.200%
   * - Power, ``workload``
     - 60.55 mW
     - 65.95 mW

The own checks of ``make signoff-repair`` passed on the final database: the floorplan (11 of 11,
53.6%), the four-state reset simulation, the shift simulation through 13 chains of 10,492 flops,
the clock check and the Gray-bus check. The hand-off views were built and checked (``make
repair-handoff``) and are committed in ``eco/repair/views``. The hand-off SDC writer
(``flow/handoff/sdc.tcl``) first stopped on the shift constraints, whose receiving pins are a
query of another query's objects; it now writes such queries out as queries, and release 1.0's
views built with it equal the committed ones byte for byte.

The kit's extra DRC rules gave no marker in 862 rules on N3's GDS (``signoff run
signoff/ilama_evb_extra_rules.toml --only drc -D build=build/ilama_evb_repair``, 2,268 s).

Release 1.4 from a clean clone, run Z1
--------------------------------------

Z1 is ``make signoff SIGNOFF_FLAGS=--record`` in a new clone of ``4c524bf`` on a replaced
machine, with an empty build folder. Its top-level make was stopped after 91 minutes, once it
had started release 1.0's and release 1.4's flows, and the two flows ran on to their end: on
this machine detailed routing took 3,674 s for release 1.0 and 3,855 s for release 1.4, against
1,742 s and 1,838 s on the machine that this one replaced (in a run of the same targets that was
cut off after detailed routing), and ``make -j 2`` takes releases 1.3 and 1.5 before release
1.4's sign-off, so no sign-off would have finished in the six hours that the run had. Once both flows
had ended, ``make signoff-repair SIGNOFF_FLAGS=--record`` ran in the same clone, and release
1.5's flow (``make fast-repair-finish``) started beside it; it was stopped unfinished, and
release 1.3's flow was not started.

Release 1.4's stages took: placement 905 s, tree 555 s, global route 1,199 s, detailed route
3,855 s, ECO 3,573 s, last stage 2,281 s, fill 36 s. Release 1.0's final DEF has the sha256 of
F5's (``35ab762f...``). Release 1.4's sign-off::

   SIGNOFF PASS ilama_evb_repair: 30 passed; not applicable: lock, levels, faults, record

The lock check has nothing to compare outside the project's own workspace and reports N/A there;
N3's run passed it. The 16 figures that ``--record`` wrote equal N3's in ``runs/signoff.csv``
(the file was unchanged), the own checks passed (floorplan 11 of 11, reset, shift through 13
chains of 10,492 flops, clocks, Gray buses), the 14 text views built from the database equal
those committed in ``eco/repair/views`` byte for byte, and ``make repair-handoff`` passed
(``MANIFEST.new: 20 views checked``). Z1's final DEF has the sha256 ``a5dea86f...``; N3's was not
recorded, so the figures and the views are the comparison.

A shortened timed skew run then ran on Z1's final database with the sign-off extraction (``make
-f mk/skew.mk check-skew-sdf SKEW_ODB=build/ilama_evb_repair/final.odb
SKEW_SPEF_DIR=build/signoff/ilama_evb_repair/parasitics SKEW_SEEDS="1 2" SKEW_CROSSINGS=400
SKEW_JOBS=4 SKEW_TIMEOUT=5400``, 3,995 s). Its script writes the SDF with release 1.0's functional
constraints, which differ from release 1.4's by one crossing exception and no delay. Icarus
evaluates no timing check (own row ``skew_sdf_checks``), so it times delays only::

   Case: 400 crossings, 400 events, lane words 7812 8176 7976 8054, late lanes started 3 words early for drift
   corner seed  result simulated  wall     lane ppm (slip words)
   slow   1     PASS   234.9 us   3856 s   +100 (0.78) +100 (0.82) -100 (0.80) +100 (0.81)
   slow   2     PASS   235.0 us   3881 s   +100 (0.78) -100 (0.82) -100 (0.80) -100 (0.81)
   fast   1     PASS   234.9 us   3767 s   +100 (0.78) +100 (0.82) -100 (0.80) +100 (0.81)
   fast   2     PASS   235.0 us   3778 s   +100 (0.78) -100 (0.82) -100 (0.80) -100 (0.81)
   check-skew-sdf: 4 of 4 runs passed

At 400 crossings a lane slips by less than one word against a nominal lane; the default length
of 2,100 crossings (about 4 words) was not run on release 1.4.

Not run on release 1.4: the timed skew run at its default length, and ``make signoff`` from a
clean clone to its end.

Release 1.5, run Q1
-------------------

Q1 is release 1.5's flow with N3's RTL and release 1.2's stages at 8.0 ns. Release 1.2's placed
repair stopped in OpenROAD on removing a buffer twice (a branching rebuffer chain found from both
tails, as in run K1 of the compact derivative), so the grade takes a copy that makes the list
unique (``grade/fast/repair/place_repair.tcl``). The tree stage then ended at -0.051 ns (slow),
and detailed routing stopped after three antenna rounds with one violation left::

   Net: g_lane\[3\].element_write_data\[52\]
   Error: route.tcl, 61 route: 0 router violations and 1 antenna violations remain

The violation was on the input of a hold delay cell, ``hold20416/A``: a piece of Metal2 joined to
that pin alone had an area ratio of 291 against 200. Each antenna round had legalized its diode 42
to 53 um below the gate, on another piece of the net, so three diodes were added and none of them
protected the pin.

Release 1.5, run Q2
-------------------

Q2 reruns Q1's routing stage with an antenna round of its own
(``grade/fast/repair/route.tcl`` with ``antenna_diodes.tcl``). After the three rounds of
``repair_antennas``, each pin that ``check_antennas`` still marks VIOLATED gets a diode set on its
own instance, the other cells locked, and legalized beside it; the stage fails if a diode lands
more than 10 um from its gate. Tried first on Q1's failed database in a scratch folder, and then in
the stage::

   antenna diode: gate_diode_1_0 beside hold20416/A, 4.32 um from its gate
   route: 2348 s

with no router marker and no antenna violation left. The first attempt of the stage was lost: the
stage's script was edited while the run read it, and OpenROAD, which reads a script as it runs,
stopped at the last line on a shifted word (``invalid command name "ign_area}"``) after the
database had been written, so make deleted it. The stage was run again unchanged.

The extracted route read -0.449 ns. The ECO stage's first round read -0.004 ns and left 21 open
nets, and its second, which routed them again, ended at -0.154 ns and +0.030 ns hold (fast). The worst
path ran from lane 3's slot table to ``u_busy_monitor.busy`` through ``_50094_`` (an ``xnor2_1``
taking 0.626 ns into 52 fF).

The last stage (``grade/fast/repair/eco_fix.tcl``) is now release 1.4's, with the shift-hold ports
measured in the stage instead of listed from a run: a process of its own loads the shift
constraints with only the fast corner (``grade/fast/repair/shift_hold_ports.tcl``) and lists the
output ports under 0 ns. On N3's last-stage database that probe read ``ring_out`` at -0.010 ns
where sign-off read +0.047 ns, so it reads about 55 ps low, and a port it passes keeps that in
sign-off. On Q2 it listed no port. The stage buffered the three slow drives above 0.45 ns on paths
under 0.02 ns (``_41100_``, ``_50094_``, ``_53149_``) and the three scan-input delay cells with
loads 500 um or more away, found no register clock pin above 0.130 ns of slew at the slow corner,
and routed the eight clock nets that its first route left open again::

   before slow: setup wns -0.154 tns -0.154, hold wns 0.175 tns 0.000
   after slow: setup wns 0.023 tns 0.000, hold wns 0.175 tns 0.000
   after fast: setup wns 2.383 tns 0.000, hold wns 0.038 tns 0.000

``make signoff-fast-repair SIGNOFF_FLAGS=--record`` then ran the own checks and ``signoff run
signoff/ilama_evb_fast_repair.toml --record``::

   SIGNOFF PASS ilama_evb_fast_repair: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (H10)
     - Release 1.5 (Q2)
   * - Setup, slow, ``func``
     - +0.024 ns
     - +0.023 ns
   * - Hold, fast, ``func`` and ``shift``
     - +0.051 ns
     - +0.038 ns
   * - Core clock insertion, skew (slow, own clock check)
     - 2.240 ns, 0.384 ns
     - 2.165 ns, 0.522 ns

Q2's other sign-off figures: shift hold on ``ring_out`` +0.120 ns (fast), clock slew 71 ps at worst
(typical), static IR drop 0.181% on VDD and 0.241% on VSS, 69.89 mW on the ``workload`` activity,
58.7% utilization after routing.

The own checks passed on the final database: the floorplan (11 of 11), the four-state reset
simulation, the shift simulation through 13 chains of 10,492 flops, the clock check and the
Gray-bus check. The hand-off views were built (``make fast-repair-handoff-build``) and copied into
``grade/fast/repair/views`` before the run, since sign-off compares them with the committed ones.

The last stage was changed after Q2's run for the compact derivative (run K7 of its record: a
driver is now kept by its pin, not its net, and a port may be driven by a delay cell). Run again
from Q2's ECO database with the changed script, it gave Q2's last-stage database, final DEF, GDS
and database again, byte for byte (sha256 ``b48aeb22...`` for the DEF), so the record stands for
the committed script. ``make fast-repair-handoff`` then built the views and passed their checks
(``MANIFEST.new: 20 views checked``), and the text views equal those committed. ``signoff run
signoff/ilama_evb_fast_repair.toml -j 8 --release --out build/signoff_fast_repair_release``::

   SIGNOFF PASS ilama_evb_fast_repair: 32 passed; not applicable: levels, faults

Not run on release 1.5: the timed skew run, the kit's extra DRC rules, and ``make signoff`` from
a clean clone.
