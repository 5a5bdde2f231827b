Runs
====

Each row is one run of the flow or of ``signoff`` on a committed state, or on the working tree
that the named commit then recorded. WNS and TNS are setup slack at the slow corner (1.08 V,
125 C, 5% derate) in the ``func`` mode, hold is the worst hold slack there, and area is the
standard-cell area without the macros (after synthesis, or after placement). Skew is the spread
of the ``core_clk`` arrivals at the slow corner from the own clock check (0.6 ns at most).
Placement figures are with ideal clocks and estimated wires. The records below the table explain the runs that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Skew (ns)
     - Overflow
     - DRC
     - Cells
     - Area (mm2)
   * - S1
     - before ``da01c40``
     - synthesis, 32 slots
     -
     -
     -
     -
     -
     -
     - 49,680
     - 0.932
   * - S2
     - ``da01c40``
     - synthesis, 24 slots
     -
     -
     -
     -
     -
     -
     - 45,088
     - 0.848
   * - P1
     - ``3693aa0``
     - placement
     - -0.658
     - -10.21
     - -0.533
     -
     - not run
     -
     -
     - 1.051
   * - P2
     - ``4f55f10``
     - placement
     - -0.148
     - -0.288
     - -0.518
     -
     - not run
     -
     - 52,901
     - 1.057
   * - C1
     - ``7e1bc97`` (1)
     - clock trees, repaired
     - +0.297
     - 0.000
     - +0.080 (fast)
     -
     - not run
     -
     -
     - 1.197
   * - R1
     - ``6cd562a`` (1)
     - global route, repaired
     - 0.000
     - 0.000
     - +0.054 (fast)
     -
     - 0
     -
     -
     -
   * - R2
     - ``6cd562a`` (1)
     - detailed route, stopped in its second iteration
     -
     -
     -
     -
     - 0
     - 27,388 at 60%
     -
     -

   * - R3
     - ``87f4919``
     - global route, repaired
     - -0.005
     - -0.005
     - +0.051 (fast)
     -
     - 0
     -
     -
     -
   * - R4
     - ``87f4919``
     - detailed route, extracted
     - -0.207
     - -0.489
     - +0.014 (fast)
     -
     - 0
     - 0
     -
     - 1.201
   * - F1
     - ``c33de02``
     - GDS and ``make signoff``
     - -0.233
     - -0.677
     - +0.019 (fast)
     - 0.510
     - 0
     - 264 (deck)
     - 
     - 1.201

   * - P3
     - before ``7db29e6``
     - placement, timing driven
     - -11.120
     - -2938.9
     - -0.496
     -
     - not run
     -
     -
     -
   * - P4
     - before ``7db29e6``
     - placement, timing driven
     - -10.179
     - -1831.7
     - -0.496
     -
     - not run
     -
     -
     -
   * - P5
     - ``7db29e6`` (2)
     - placement
     - -4.465
     - -483.1
     - -0.571
     -
     - not run
     -
     - 48,123
     - 1.029
   * - C2
     - ``7db29e6``
     - clock trees, stopped in repair
     - -10.03
     -
     -
     -
     - not run
     -
     -
     -
   * - C3
     - before ``922d221``
     - clock trees, stopped in repair
     - -13.99
     -
     -
     -
     - not run
     -
     -
     -
   * - C4
     - ``922d221``
     - clock trees, repaired
     - +0.002
     - 0.000
     - +0.080 (fast)
     - 0.654 (3)
     - not run
     -
     - 55,040
     - 1.186
   * - R5
     - ``922d221``
     - global route, repaired
     - -0.009
     - -0.009
     - +0.051 (fast)
     -
     - 0
     -
     - 55,205
     - 1.189
   * - R6
     - ``922d221``
     - detailed route, extracted
     - -0.278
     - -1.034
     - +0.013 (fast)
     -
     - 0
     - 0
     -
     -
   * - E2
     - ``bb8374c``
     - ECO, extracted
     - +0.058
     - 0.000
     - -0.044 (fast)
     -
     - 0
     - 0 (24 nets open)
     -
     -
   * - F2
     - ``bb8374c`` (4)
     - GDS and ``make signoff``
     - +0.058
     - 0.000
     - -0.044 (fast)
     - 0.573
     - 0
     - 24 opens, 35 minimum-area markers
     -
     - 1.190
   * - E3
     - ``dec1b1a`` (5)
     - ECO in rounds, extracted
     - +0.089
     - 0.000
     - +0.050 (fast)
     -
     - 0
     - 0
     -
     -
   * - E4
     - ``dec1b1a``
     - ECO in rounds, test ports freed
     - +0.089
     - 0.000
     - +0.050 (fast)
     -
     - 0
     - 0
     -
     -
   * - R7
     - ``82a480e`` (6)
     - detailed route, clean clone
     - -0.278
     - -1.034
     - +0.013 (fast)
     -
     - 0
     - 0
     -
     -
   * - E5
     - ``32425ae`` (6)
     - ECO in rounds, clean clone
     - +0.078
     - 0.000
     - +0.050 (fast)
     -
     - 0
     - 0
     -
     -
   * - F3
     - ``a6302d8`` (6)
     - GDS and ``make signoff``, SIGNOFF PASS
     - +0.078
     - 0.000
     - +0.008 (fast, shift output)
     - 0.592
     - 0
     - 0
     - 55,329
     - 1.191
   * - F4
     - ``a2a6886``
     - GDS and ``make signoff`` in a new clone on a replaced machine, SIGNOFF PASS
     - +0.078
     - 0.000
     - +0.008 (fast, shift output)
     -
     - 0
     - 0
     - 55,329
     - 1.191
   * - F5
     - ``36aff94``
     - GDS and ``make signoff`` in a new clone on a replaced machine, SIGNOFF PASS
     - +0.078
     - 0.000
     - +0.008 (fast, shift output)
     - 0.592
     - 0
     - 0
     - 55,329
     - 1.191
   * - F6
     - ``aa20935``, ``bb5ea5e`` (7)
     - GDS and ``make signoff`` in a new clone, SIGNOFF PASS
     - +0.078
     - 0.000
     - +0.008 (fast, shift output)
     - 0.592
     - 0
     - 0
     - 55,329
     - 1.191
   * - B
     - ``663ff36`` (8)
     - release 1.1 ECO, three rounds, sign-off
     - -0.049
     - -0.080
     - +0.050 (fast)
     - 0.593
     -
     - 0
     -
     -
   * - C, D
     - ``534bb6a``
     - release 1.1 ECO, three rounds, sign-off (D)
     - -0.534
     - -2.834
     - +0.050 (fast)
     - 0.597
     -
     - 0
     -
     -
   * - E
     - before ``4a7abf3`` (9)
     - release 1.1 ECO, folds and taps, stopped in round 3
     - -1.413
     - -2.837
     - +0.050 (fast)
     - 0.596
     -
     - 0
     -
     -
   * - F
     - before ``4a7abf3`` (9)
     - release 1.1 ECO, arrival-aware mapping, stopped in round 3
     - -0.359
     - -0.545
     - +0.050 (fast)
     - 0.598
     -
     - 0
     -
     -
   * - G
     - ``4a7abf3``
     - release 1.1 ECO, three rounds and the last stage, sign-off
     - +0.019
     - 0.000
     - +0.050 (fast)
     - 0.600
     -
     - 0
     -
     -
   * - F8
     - ``5ccc060`` (10)
     - ``make signoff`` in a new clone, both releases, SIGNOFF PASS
     - +0.022
     - 0.000
     - +0.007 (fast, shift output)
     - 0.598
     -
     - 0
     - 55,708
     - 1.195
   * - F9
     - ``8fd9f1c`` (10)
     - ``make signoff`` in a new clone, both releases, SIGNOFF PASS
     - +0.022
     - 0.000
     - +0.007 (fast, shift output)
     - 0.598
     -
     - 0
     - 55,708
     - 1.195
   * - H1
     - ``c89cbe7`` (11)
     - grade, placement without setup repair
     - -5.467
     - -877.42
     - -0.554
     -
     -
     -
     - 45,730
     - 1.033
   * - H2
     - before ``c89cbe7`` (11)
     - grade, placed repair, one round
     - -0.516
     - -3.216
     -
     -
     -
     -
     -
     - 1.059
   * - H3
     - ``c89cbe7`` (11)
     - grade, placed repair, chains removed, three rounds
     - -0.023
     - -0.039
     -
     -
     -
     -
     -
     - 1.058
   * - H4
     - probe (11)
     - grade, other ABC mapping, placement
     - -5.513
     - -1374.39
     -
     -
     -
     -
     - 57,604
     -
   * - H5
     - ``0699659`` (11)
     - grade, clock tree, global route
     - -0.078
     -
     - +0.051 (fast)
     - 0.551 (tree)
     -
     -
     -
     -
   * - H6
     - ``79038af`` (11)
     - grade, tree balanced, routed, ECO by hand
     - -0.015
     - -0.015
     - +0.046 (fast)
     - 0.415 (tree)
     -
     - 0
     -
     - 1.208
   * - H7
     - ``ceb1e4c`` (11)
     - grade, ``make fast-finish``, own checks
     - +0.054
     - 0.000
     - +0.050 (fast)
     - 0.797
     -
     - 0
     -
     -
   * - H8
     - working tree after ``1407efc`` (11)
     - grade, last stage extended on H7, sign-off: not kept
     - +0.051
     - 0.000
     - +0.050 (fast)
     - 0.797
     -
     - 5 opens
     -
     -
   * - H9
     - ``04ee52b`` (11)
     - grade, branches on their side, balance on global routes, sign-off: 7 opens
     - +0.024
     - 0.000
     - +0.042 (fast)
     - 0.360
     -
     - 7 opens
     -
     -
   * - H10
     - ``1960572`` (11)
     - grade, last stage with open-net rounds, ``signoff --record``: SIGNOFF PASS
     - +0.024
     - 0.000
     - +0.051 (fast)
     - 0.384
     -
     - 0
     - 56,548
     - 1.208
   * - H11
     - ``8dade96`` (11)
     - ``make signoff`` in a new clone, all three releases, SIGNOFF PASS; grade's DEF equal to H10's
     - +0.024
     - 0.000
     - +0.051 (fast)
     - 0.384
     -
     - 0
     - 56,548
     - 1.208
   * - K1
     - before ``98e8a02`` (12)
     - compact placement, north regions at 60%; placed repair stopped in round 3
     - -11.278
     - -1,351.1
     - -0.554
     -
     -
     -
     -
     -
   * - K2
     - before ``98e8a02`` (12)
     - compact placement at 58%, placed repair of the plan with a final round
     - -3.973
     - -163.6
     - -0.534
     -
     -
     -
     -
     -
   * - K3
     - ``98e8a02`` (12)
     - north regions removed before the placed repair, spares, trial global route
     - 0.000
     - 0.000
     - -0.528
     -
     - 0
     -
     - 50,606
     - 1.066
   * - K4
     - ``98e8a02`` (12)
     - tree, branch balance, global route; repair round stopped (GRT-0183)
     - -2.768
     - -166.1
     - -0.183 (fast)
     - 0.399
     - 0
     -
     -
     -
   * - K6
     - ``8b46612`` (12)
     - trunk rule cleared, global and detailed route, two ECO rounds; last stage stopped
     - -0.008
     - -0.008
     - +0.054 (fast)
     -
     - 0
     - 0
     -
     -
   * - N1
     - ``b6d2b0b`` (13)
     - release 1.4, 32-word FIFO, global route, repaired; stopped on the utilization check
     - -0.123
     - -0.389
     - +0.050 (fast)
     -
     - 0
     -
     - 50,116
     -
   * - N2
     - ``b6d2b0b`` (13)
     - release 1.4, 24-word FIFO read as a shifter, clock trees; stopped
     - -3.337
     - -344.0
     - +0.080 (fast)
     -
     - not run
     -
     - 48,556
     -
   * - N3
     - ``b6d2b0b`` (13)
     - release 1.4, GDS, last stage, ``signoff --record``
     - +0.029
     - 0.000
     - +0.047 (fast)
     - 0.475
     - 0
     - 0
     - 48,402
     - 1.272
   * - Q1
     - ``b6d2b0b`` (14)
     - release 1.5, detailed route; stopped on one antenna violation
     -
     -
     -
     -
     - 0
     - 0 (1 antenna)
     - 48,410
     -
   * - Q2
     - ``8e82ded`` (14)
     - release 1.5, own antenna round, GDS, last stage, ``signoff --record``
     - +0.023
     - 0.000
     - +0.038 (fast)
     - 0.522
     - 0
     - 0
     - 48,402
     - 1.288
   * - K7
     - ``73b9aee`` (12)
     - release 1.4's netlist: GDS, last stage, move stage, ``signoff --record``
     - +0.019
     - 0.000
     - +0.050 (fast)
     - 0.576
     - 0
     - 0
     - 48,402
     - 1.291
   * - Z1
     - ``4c524bf`` (15)
     - release 1.4 in a clean clone, GDS, last stage, ``signoff --record``
     - +0.029
     - 0.000
     - +0.047 (fast)
     - 0.475
     - 0
     - 0
     - 48,402
     - 1.272
   * - T1
     - ``c370628`` (16)
     - release 1.6, GDS, last stage, ``signoff --record`` failed slack
     - -0.056
     - -0.056
     - -0.007 (fast, ``shift``)
     - 0.541
     - 0
     - 0
     - 48,915
     - 1.285
   * - T2
     - ``c370628`` (17)
     - release 1.7, detailed routing stopped with two antenna violations
     - -0.275
     - -1.769
     - +0.050 (fast)
     -
     - 0
     - 0
     -
     -
   * - U1
     - ``97bd98e`` (18)
     - release 1.8, GDS, last stage, closing stage, ``signoff --record``
     - +0.026
     - 0.000
     - +0.051 (fast)
     - 0.488
     - 0
     - 0
     - 48,862
     - 1.286
   * - V0
     - before ``2f25055`` (19)
     - release 1.10's first netlist, clock tree, global routing stopped
     - -3.009
     - -209.493
     - +0.080 (fast)
     -
     - 
     -
     - 49,362
     -
   * - V1
     - ``44a89ff`` (20)
     - release 1.10, GDS, last stage, closing stage, ``signoff --record``
     - +0.033
     - 0.000
     - +0.049 (fast, ``shift``)
     - 0.497
     - 0
     - 0
     - 49,504
     - 1.295

(1) With the working-tree versions of ``flow/cts.tcl`` and ``flow/route.tcl`` that preceded
their first commit in ``45d9831``.

(2) Run in a scratch folder with the scripts of ``7db29e6`` and copied into the build.

(3) Estimated from placement, before routing.

(4) From the working tree of that commit in a copy of the checkout, with P5's placement.

(5) Without the change to ``repair_design`` around the test ports that the commit also holds.

(6) One clean clone with an empty build: synthesis to detailed route at ``82a480e``, then the
clone was pulled to ``32425ae`` for the ECO and finish stages and to ``a6302d8`` (the views of
E5's database) for ``make signoff``. The pulls changed no input of the stages already run, whose
stamps stayed.

(7) ``make finish`` at ``aa20935``, then ``make signoff`` after a pull to ``bb5ea5e``, which
changed no input of the flow stages.

(8) With the working-tree version of ``eco/busy_release/eco.tcl`` that let legalization move
resized start cells. B to D start from F5's database and are recorded in ``busy_release_eco.rst``;
their hold and skew come from the stage's own extraction and clock check, B's and D's setup
from ``signoff``.

(9) With working-tree versions of ``eco/busy_release/`` that ``4a7abf3`` then recorded, each
run taking one more of the changes listed in ``busy_release_eco.rst``, section Runs E to G.
E to G start from F5's database; their setup, hold and skew are the stage's own figures after
its last round (G: after the last stage, ``eco/busy_release/eco_fix.tcl``).

(10) Release 1.1's sign-off figures; release 1.0's in the same run equal F6's. Recorded in
``busy_release_eco.rst``, section Clean clones F8 and F9.

(11) Release 1.2, the 125 MHz speed grade, in ``build/ilama_evb_fast``, recorded in
``speed_grade.rst``: WNS and TNS at 8.0 ns. H2 with the working-tree placed repair before chain
removal, H4 with a synthesis script outside the repository, H6's ECO and last stage run by hand
on a copy of its routed database. H7's WNS and hold are the ECO stage's after its second round,
its skew the own clock check's on the final database. H5 and H6 place skew with placement
parasitics. H9's and H10's WNS and hold are the last stage's after its extraction, and H10's
equal its sign-off figures (setup +0.024 ns; hold +0.051 ns in ``func``). H11's figures are
the grade's from its sign-off; releases 1.0 and 1.1 in the same run equal F9's, with the same
final DEFs.

(12) Release 1.3, the compact derivative, in ``build/ilama_evb_compact``, recorded in
``compact.rst``. K1 and K2 with working-tree versions of ``derivative/compact/`` that ``98e8a02``
then recorded. K1 to K3 are placed figures with ideal clocks; K1's are unrepaired, K2's and
K3's after the placed repair, and K3's overflow that of the trial route without the clock and
test enable nets. K4's WNS, TNS and hold are those of its first global route, its skew the
branch stage's spread with placement parasitics. K6's are the ECO stage's after its second round,
from its own extraction. K3's cells and area include the 82 spare groups. K1 to K6 are on
release 1.1's netlist, K7 on release 1.4's; K7's figures are those of its sign-off, its skew the
own clock check's, its area the sign-off figure ``cell_area_um2`` and its cells the sign-off figure
``synth_cells``.

(13) Release 1.4 in ``build/ilama_evb_repair``, recorded in ``repair.rst``, with working-tree
versions of ``eco/repair/`` that ``9f8538c`` recorded (N1 and N2 with the
earlier RTL patches described there, N3 with the last stage). N1's and N2's figures are those of
their last stage run, N3's those of its sign-off, its area the sign-off figure
``cell_area_um2`` and its cells the synthesized netlist's.

(14) Release 1.5 in ``build/ilama_evb_fast_repair``, recorded in ``repair.rst``, with N3's RTL.
Q2's figures are those of its sign-off (``--record``), its skew the own clock check's, its area
the sign-off figure ``cell_area_um2`` and its cells the sign-off figure ``synth_cells``.

(15) Release 1.4 from ``make signoff`` in a new clone on a replaced machine, its top-level make
stopped once the flows of releases 1.0 and 1.4 had started, then ``make signoff-repair`` by hand;
recorded in ``repair.rst``, section Release 1.4 from a clean clone. Its figures are those of its
sign-off, which equal N3's, its skew the own clock check's.

(16) Release 1.6 in ``build/ilama_evb_step_back``, recorded in ``step_back.rst``, with the route
stage's diode rounds (``baa6cb7``) and the last stage's slew fix (``28d3b93``) run on this run's
databases. WNS and TNS are the last stage's, with the flow's extraction; hold, cells and area are
its sign-off's (SIGNOFF FAIL on slack, figures in ``signoff.csv``).

(17) Release 1.7 in ``build/ilama_evb_fast_step_back``, recorded in ``step_back.rst``. Its
figures are those of the balance stage, the last before detailed routing.

(18) Release 1.8 in ``build/ilama_evb_lane_order``, recorded in ``lane_order.rst``, made with the
rules of ``f47d4c2`` up to release 1.6's last stage and those of ``97bd98e`` for the closing stage,
the fill and sign-off; the closing stage passed the database on unchanged.

(19) Release 1.10 in ``build/ilama_evb_trigger_order``, recorded in ``trigger_order.rst``, with
the working tree's RTL that compared the crossings of the shared step with a comparator of its
own; ``2f25055`` compares them through the pairwise distances. WNS, TNS and hold are those of the clock-tree stage; global routing was stopped in its
overflow rounds.

(20) Release 1.10 in ``build/ilama_evb_trigger_order`` on a new machine, recorded in
``trigger_order.rst``, with the floorplan, grid and placement databases of a scratch placement of
the same netlist; the frozen check read release 1.0's floorplan database.
F4's record gives no clock check figure. F4 and F5 are recorded in ``release.rst``.

Cells count every instance of the netlist, tie cells, buffers and the eight macros included.
From R4 on, WNS, TNS and hold come from extracted parasitics, and F1's and F3's to F5's from ``signoff``
(worst of both modes and three corners for hold).
Overflow is a global-route estimate, which placement does not run; DRC is not run before
routing.

Records
-------

.. toctree::
   :maxdepth: 1

   trial_netlist
   first_pass
   routed_pass
   closure
   release
   busy_release_eco
   speed_grade
   compact
   repair
   step_back
   lane_order
   trigger_order
