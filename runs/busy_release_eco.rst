Release 1.1 ECO
===============

Release 1.1 adds the ``BUSY_RELEASE`` register and the per-lane ``over`` flag (Interface document,
section Header-trailer limit and busy) as an all-layer ECO on release 1.0's signed-off database.
``make eco-finish`` applies the patches in ``eco/busy_release/`` to a copy of the sources under
``build/ilama_evb_busy_release/src``, synthesizes the copy, and runs ``eco/busy_release/eco.tcl``
on ``build/ilama_evb/final.odb`` into ``build/ilama_evb_busy_release``, and the last stage
``eco/busy_release/eco_fix.tcl`` finishes it. Runs A to D missed setup; run G, the fourth
attempt, closes it and is signed off (section Sign-off of run G).

Release 1.0 rebuilt (F6)
------------------------

Run F6 is ``make finish`` in a new clone at ``aa20935`` with an empty build, then ``make signoff``
in the same clone pulled to ``bb5ea5e``, which changed no input of the flow stages (it holds the
Liberty arc order of the release record and the release 1.1 documents). The flow took 91 minutes
(placement 535 s, tree 299 s, global route 760 s, detailed route 2,196 s, ECO 1,691 s) with the
trials below beside it. ``final.odb`` has the sha256 of F5's (``25669aa0...``). Sign-off::

   PASS  rebuilt      14 of 14 items passed, 2 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ilama_evb: 30 passed; not applicable: lock, frozen, levels, faults

The own checks passed beside it (floorplan 11 of 11, clocks with core 2.115 ns insertion and
0.592 ns skew, Gray buses, reset simulation, shift simulation of 13 chains and 9,872 flops). The
lock check is not applicable in a clone outside the workspace. Every trial below starts from a
copy of F5's database, which is the same file.

Patch
-----

The patch is cut at the nets that release 1.0's comparators already read.
``eco/busy_release/find_cut.py`` simulates the fan-in of ``u_busy_monitor.busy`` in the start
database on 4,096 random register states and compares every net with the occupancy of each lane
(``commit_ptr + element_index - free_ptr``). It found all 36 occupancy bits, 18 of them only as
their complement, and the ``access_valid`` net. Release 1.0 has no net for "occupancy above
``BUSY_LIMIT``", which ABC merged into each lane's busy term, so every lane gets two comparators
(above ``BUSY_LIMIT``, above ``BUSY_RELEASE``). No adder is copied. The script stops with
"occupancy[1][0] has no net" when one XOR of lane 1 is replaced by an AND.

``eco/busy_release/patch.sv`` is mapped by Yosys and ABC as the flow maps the design: 284 gates
in run C. The 13 new flops (``u_busy_monitor.over[3:0]``, ``u_config_regs.busy_release[8:0]``,
the latter stored inverted as synthesis stores them) are ``sg13g2_sdfrbpq_1`` scan flops. Each is
spliced into the nearest link of core chain 3 or 4 and clocked from the earliest core leaf within
40 um that has fewer than eight loads. The fill is taken out, the new cells are legalized with
every start cell locked, and 1.0's finish stage fills again.

Rounds
------

Each round routes the touched nets and every net that the last extraction found open, repairs
setup and hold, writes the database, extracts it in a separate process, and measures open nets,
setup and hold, shift removal, shift hold and core clock skew. Run A stopped in its closing
reports, and make deleted its database, so it has no figures here. Run B let legalization move
resized start cells. From run C on, a resized start cell keeps its place, or goes back to its old
size where the new one does not fit. Run D is run C repeated from the committed scripts
(``534bb6a``), and gave run C's figures exactly.

.. list-table::
   :header-rows: 1

   * - Run, round
     - Setup slow (ns)
     - Hold fast (ns)
     - Shift hold fast (ns)
     - Core skew (ns)
     - Open nets
     - Cells added
     - Nets rerouted
     - Time (s)
   * - start (1.0)
     - +0.078
     - +0.050
     - +0.0082
     - 0.592
     - 0
     -
     -
     -
   * - B, 1
     - -0.851
     - +0.035
     - +0.0353
     - 0.573
     - 19
     - 319
     - 427
     - 1,007
   * - B, 2
     - -0.451
     - +0.050
     - +0.0069
     - 0.593
     - 0
     - 85
     - 251
     - 664
   * - B, 3
     - -0.049
     - +0.050
     - +0.0079
     - 0.593
     - 0
     - 1
     - 45
     - 631
   * - C, 1
     - -0.780
     - +0.050
     - +0.0485
     - 0.574
     - 19
     - 298
     - 410
     - 1,026
   * - C, 2
     - -0.575
     - +0.050
     - +0.0092
     - 0.597
     - 0
     - 77
     - 199
     - 703
   * - C, 3
     - -0.534
     - +0.050
     - +0.0088
     - 0.597
     - 0
     - 2
     - 32
     - 719

Setup and hold are from the stage's own extraction. Shift removal was clean in every round, and
no round removed a cell. Every first round leaves the same 19 core clock nets open (among them
``core_clk_trunk14368``), which its incremental detailed route was not asked to touch, so round
1's timing is read on broken parasitics and the stage always runs a third round. Every round
ended with no router marker and no antenna violation.

The core skew rises from 0.592 to 0.597 ns of the specification's 0.6 ns, so the ECO spends 5 of
the 8 ps that release 1.0 left. Shift hold is not spent: sign-off reads +0.008771 ns on run D
against +0.008231 ns in release 1.0.

Sign-off of the trials
----------------------

Full ``signoff`` runs of ``signoff/ilama_evb_busy_release.toml`` on copies of the two databases.
Run B's ran with the kit's extra DRC rules (862 rules against 590), as an earlier draft of the
configuration left ``extra_rules`` at its default::

   FAIL  frozen       5 of 7 items passed
           fail placement: 22 changes: _47505_ (was 2204.16 865.62 MX, is 2204.16 861.84 R0), ...
   FAIL  electrical   13 of 19 items passed
           fail fanout/func/slow_1p08V_125C: 7 pins over; worst clkbuf_leaf_334_core_clk_regs/X 12 (at most 8), ...
   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.049424 ns (at least 0), u_ring_node.request_addr[1]/Q to
           u_ring_bridge.read_data[6]/D; 2 of 20275 endpoints miss, by 0.07998 ns in all
   PASS  drc          3 of 3 items passed, 3228 s
   PASS  equiv        6 of 6 items passed, 3221 s

Run D's, with a copy of the committed configuration that lacked its views and still listed the
patch gates under ``frozen.except``::

   FAIL  frozen       6 of 7 items passed, 309 s
           fail listed: 1 frozen.except names that match no change: busy_release_eco_*
   PASS  electrical   19 of 19 items passed, 422 s
   FAIL  slack        41 of 42 items passed, 426 s
           fail setup/func/slow_1p08V_125C: -0.5339 ns (at least 0), u_ring_node.request_addr[0]/Q to
           u_ring_bridge.read_data[1]/D; 13 of 20275 endpoints miss, by 2.834 ns in all
   PASS  lvs          10 of 10 items passed, 851 s
   PASS  drc          3 of 3 items passed, 1101 s
   PASS  equiv        6 of 6 items passed, 1132 s
   PASS  gatesim      24 of 24 items passed, 1160 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL eco_full_noextra (not signed off): 28 passed; failed: frozen, slack, record

The ``except`` entry was dropped from the committed configuration, since added cells need none.
Run D's figures: hold +0.008771 ns (shift, fast corner; +0.050 ns in ``func``), power 60.677 mW
(release 1.0: 60.554 mW), IR drop 0.368%, 376 cells added, 0 removed, 11 resized, 0 moved, 1,213
nets rerouted, 55,698 placed cells. The record check has no figures of release 1.1 to compare
with, which is listed in ``signoff/pending``.

Run B's drc item was the first run of the kit's extra rules on a release 1.1 GDS: no marker in
862 rules. Run D's GDS differs from run B's only around the patch and was checked with the main
rules alone. Run G's GDS, the released one, was checked with the extra rules too (section
Sign-off of run G).

Cause
-----

Two groups of paths miss, and both were close in release 1.0:

* The ring request to read data, bounded at 4.0 ns by ``set_max_delay`` as a ring handshake
  crossing. In release 1.0 ``request_addr[0]`` to ``read_data[1]`` had +0.099 ns. The patch joins
  the ``BUSY_RELEASE`` read term behind 1.0's last gate (an ``a21o``, 0.31 ns), and its address
  decode adds a load to each ``request_addr`` flop and its buffers (+0.07 ns at the flop). Any
  join gate behind the last gate costs more than the 0.099 ns that was left.
* ``busy`` and the ``over`` flags. In release 1.0 the ``busy`` path had +0.716 ns. The new
  comparators read occupancy nets behind ``buf_1`` repair buffers with slews up to 0.67 ns, and
  those buffers cannot be upsized without moving their neighbours, which the frozen placement
  forbids. Run B, which moved 22 start cells, reached -0.049 ns.

Three attempts (runs A to C, with run D its repeat) did not remove the miss, and it is listed in
``signoff/pending``. The fixes that follow from the paths, none of them tried yet:

* Fold the read term into the inputs of 1.0's last gate of each ``read_data`` bit, so that the
  late input passes one gate as before: by Shannon expansion on the late input, an ``a21oi``
  with two early side functions of the old inputs and the new term.
* Tap the ``request_addr`` and occupancy nets with a buffer placed at their drivers, so that 1.0's
  paths see one short load, and map the comparators for depth rather than area.
* Repair by buffering on the new branches rather than by upsizing start cells.

Runs E to G: the fourth attempt
-------------------------------

Runs E, F and G took the fixes above one step at a time, each from what the last one's paths
showed. All three start from F5's database, with every start cell locked, and the rounds as
before. Their figures are from the stage's own extraction and clock check.

* Folds (E on). The patch no longer joins 1.0's next states behind 1.0's last gates. Its outputs
  are ``busy_force`` (any lane's held flag) and ``read_force`` (``BUSY_RELEASE`` on a read of
  8'h0C), and the stage puts one gate in front of an early input of the gate, or of the single
  load gate, that gives each next state, so that the state reads 1 wherever the force is 1: an
  ``or2`` in front of input B of the ``or4`` that gives ``busy``, and two gates for each read data
  bit, on the inputs with 0.57 to 7.3 ns of slack in 1.0. The late inputs pass the same gates as in
  1.0. The table of the 19 pins is in ``eco/busy_release/eco.tcl`` with each pin's slack.
  ``eco/busy_release/fold_check.py`` simulates the patched netlist against 1.0's on 4,096 random
  register states (half of them reading 8'h0C) and compares the next states of ``busy``, the
  read data, the ``over`` flags and ``BUSY_RELEASE`` with the interface document's; it runs
  inside the stage before routing. It passed on run D's sign-off netlist and failed on a copy
  with the D pins of ``read_data[1]`` and ``read_data[2]`` swapped ("read_data[1]: 1602 of 4096
  samples differ").
* Taps (E on). An occupancy or request address net whose driver is a size-1 cell or has less
  than 1.0 ns of slack reaches the patch through a buffer at its driver: 38 taps, 30 of them on
  occupancy nets.
* Mapping (F on). ``eco/busy_release/cut_arrivals.tcl`` reads each cut net's latest arrival in
  1.0's timing, and ABC maps the patch with those arrivals (``read_blif -n``, ``strash; dch; map``),
  in place of Yosys's ``abc`` pass, which takes every input as arriving at once. From G on, the
  arrivals are scaled by one half, since a placed gate of the patch took 0.37 ns on average where
  ABC counts 0.08 to 0.25 ns, and the comparators are written with the two top bits, which the
  occupancy adders give last, next to the output (``eco/busy_release/patch.sv``).
* Placement (F on). A tapped occupancy net stands, for the patch's initial places, at its loads in
  1.0's own busy comparator, which 1.0 placed apart from the adders, and the nets that arrive
  3 ns or more ahead of the occupancy pull a tenth as much.
* Repair (F on). A cell of an earlier round may be resized and move; from G on, a start cell that
  repair upsizes where the new size has no room goes back to its size, and a buffer in a free site
  beside it drives its net if that is longer than 40 um.

.. list-table::
   :header-rows: 1

   * - Run, round
     - Setup slow (ns)
     - Hold fast (ns)
     - Shift hold fast (ns)
     - Core skew (ns)
     - Open nets
     - Cells added
     - Nets rerouted
     - Time (s)
   * - E, 1
     - -1.371
     - +0.035
     - +0.0351
     - 0.573
     - 19
     - 360
     - 477
     - 1,022
   * - E, 2
     - -1.413
     - +0.050
     - +0.0090
     - 0.596
     - 0
     - 70
     - 255
     - 912
   * - F, 1
     - -0.241
     - +0.034
     - +0.0342
     - 0.574
     - 19
     - 423
     - 547
     - 833
   * - F, 2
     - -0.359
     - +0.050
     - +0.0092
     - 0.598
     - 0
     - 33
     - 150
     - 760
   * - G, 1
     - -0.364
     - +0.050
     - +0.0487
     - 0.573
     - 18
     - 348
     - 466
     - 1,036
   * - G, 2
     - +0.019
     - +0.050
     - +0.0088
     - 0.601
     - 0
     - 35
     - 112
     - 609
   * - G, 3
     - +0.019
     - +0.050
     - +0.0088
     - 0.601
     - 0
     - 0
     - 0
     - 490

E and F were stopped in their third round, whose repair had changed two cells or none. Run G's
patch: 277 gates mapped from ``eco/busy_release/patch.sv``, 13 scan flops, 38 taps and 19 fold
gates, added in round 1 with one hold buffer (348 cells); round 2's repair added 35 and resized
three start cells, and the last stage four (the stage's counts; sign-off's count is below).

* E: the comparators, mapped by Yosys's ``abc`` pass, joined the lanes in a chain of gates 470 um
  long, with an ``o21ai_1`` on 52 fF (0.86 ns), and the repair of round 2 kept 30 of round 1's
  own cells at size 1, because it treated them as start cells. ``read_data[4]`` was at 0.000 ns.
* F: the worst path ran from lane 2's bit 7 through a ``buf_2`` tap (0.32 ns) and eight patch
  gates of 0.29 to 0.47 ns each. ``read_data[4]`` missed by 0.144 ns: the wire of ``_50326_``, an
  ``a21oi_1`` of 1.0 on that path, grew from 50 to 60 fF after routing, and its upsizing had no
  room.
* G: setup +0.019 ns (``busy`` +0.114 ns after round 1), hold and shift hold as in 1.0. Two
  things were left: the core clock skew at 0.601 ns, and one pin over the slew limit,
  ``_58330_/Y`` of 1.0 (an ``xnor2_1`` on a 230 um wire, 1.04 ns against 1.0 ns). The latest
  sinks (``clknet_leaf_293_core_clk_regs``, lane 1's writer) arrived 11 ps later than in 1.0: the
  wire of their parent ``clknet_7_25__leaf_core_clk_regs`` gained 6 fF, 3.4 fF of it coupling to
  four of the patch's lane 1 nets (``eco/busy_release/coupled_nets.py`` on the stage's SPEF).

The 18 or 19 core clock nets that every first round leaves open carry the ``clock_trunk``
non-default rule of 1.0's tree (``core_clk_trunk14368`` and the branches below it). A route of only
eight nets on G's database left the same 18 open, so the incremental route, not the patch,
breaks them; they are routed again in the next pass, which moves the core clock arrivals by up to
a few picoseconds.

The last stage (G)
------------------

``eco/busy_release/eco_fix.tcl`` (``make eco-fix``) runs on the ECO stage's routed database and
writes ``7_eco_fix.odb``, which the finish stage fills. It reads the stage's extraction, then:

* buffers every start cell output over the slew limit at a free site beside it: one,
  ``_58330_/Y`` (an ``sg13g2_buf_4`` now drives its 230 um wire);
* puts a dummy load, as the tree builder's own ``clkload`` cells are, beside the driver of each
  core clock net whose sinks arrive more than 0.595 ns before the latest sink: an ``inv_8`` on the
  SRAM clock nets of lane 0 (2.1 and 1.9 ps short) and an ``inv_16`` on lane 3's low SRAM
  (5.8 ps). An ``sg13g2_buf_16`` slows by about 0.31 ps per fF (its Liberty table). Those SRAMs
  have over 1 ns of setup slack on their read paths and at least 0.07 ns of hold at their inputs;
* routes the changed nets (five), extracts the written database in a process of its own, and
  routes again the nets that extraction finds open: 12 trunk nets with the ``clock_trunk`` rule
  in this run. A net counts as open where its resistor network falls apart
  (``flow/spef_opens.py``) or where a pin of the database is missing from its extracted net
  (``eco/busy_release/spef_pins.py``). The first version of the stage edited the database
  before it started the incremental route and routed no clock net, so the new slew net and
  the loads' pins stayed unrouted; ``spef_opens.py`` passed them, and sign-off's routing, LVS
  and parasitics checks failed on those four nets. ``spef_pins.py`` lists the same four nets
  on that database and none on the final one.

Routing the four patch nets beside ``clknet_7_25__leaf_core_clk_regs`` again at three times the
spacing had been tried first: the net's wire capacitance stayed at 313.8 fF, as other nets took
the tracks, and the skew stayed at 0.601 ns, so that step was dropped.

After the stage, by its own extraction and the project's clock check: setup +0.022 ns at slow,
hold +0.050 ns at fast, no open net, and core clock skew 0.598 ns (sinks 1.436 to 2.034 ns).
The loads raised the earliest sinks by 11 ps, and the routing of the trunk nets moved the latest
by 8 ps, so the ECO spends 6 of the 8 ps of skew that release 1.0 left. Sign-off's count on
the final database: 386 cells added, 0 removed, 3 resized, 0 moved, 928 nets rerouted; these
are the configuration's goals. The goals were first set from the stage's first version (920
nets rerouted), and the first full sign-off of the final database failed that goal alone
(928).

Sign-off of run G
-----------------

Run G's final database (built by the scripts of ``5050775``) was signed off at ``702745f``, which
adds the goal of 928 rerouted nets and the views. ``make signoff-busy-release`` builds the
hand-off views, runs the own checks beside the sign-off command and compares the figures with
``runs/signoff.csv``, where a ``--record`` run on the same database had written them (a release
run may not record). Beside it, ``signoff run signoff/ilama_evb_busy_release.toml --release``::

   PASS  slack        42 of 42 items passed
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ilama_evb_busy_release: 32 passed; not applicable: levels, faults

The two runs gave the same verdict; the release run notes that the kit's extra rules were not
run, as at a release of over 10,000 cells. ``make eco-handoff`` then built and checked the 20
views and wrote their manifest (sign-off verdict PASS). The lock check passed in the
workspace.

The kit's extra DRC rules ran on run G's GDS from their own configuration,
``signoff run signoff/ilama_evb_extra_rules.toml --only drc --out build/signoff_extra_g``
(started at 08:59 on 2026-12-23 beside the timed skew runs and two clean-clone builds)::

   PASS  drc          3 of 3 items passed, 2237 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL ilama_evb_extra_rules (not signed off): 1 passed; not run: lock, ...

Its deck item ran 862 KLayout rules and found no marker, with no shape of the database missing
from the GDS and no cell differing. The verdict is PARTIAL because ``--only drc`` runs that one
check. Density was not checked here, nor by the main configuration's drc item: the block's GDS
carries no density fill, which the chip's fill and density check supply (integration notes,
section Checks not run).

Timed skew run on run G's final netlist
---------------------------------------

``make eco-check-skew-sdf`` (``make check-skew-sdf`` at the default 2,100 crossings, three seeds
at each corner, six runs side by side, on run G's ``final.odb`` with sign-off's extraction of it)
ran from 08:59 to about 12:05 on 2026-12-23 (out of CI, ``record.txt``)::

   Case: 2100 crossings, 2100 events, lane words 41740 42097 41897 41975, late lanes started 10 words early for drift
   Register checks at the end: 0A=2100, 0B=0, 10=2100, 14=0, 11=2100, 15=0, 12=2100, 16=0, 13=2100, 17=0, 09=15

   corner seed  result simulated  wall     lane ppm (slip words)
   slow   1     PASS   1081.3 us  11058 s  +100 (4.18) +100 (4.22) -100 (4.20) +100 (4.21)
   slow   2     PASS   1081.4 us  10933 s  +100 (4.18) -100 (4.22) -100 (4.20) -100 (4.21)
   slow   3     PASS   1081.2 us  10670 s  +100 (4.18) +100 (4.22) -100 (4.20) -100 (4.21)
   fast   1     PASS   1081.3 us  10855 s  +100 (4.18) +100 (4.22) -100 (4.20) +100 (4.21)
   fast   2     PASS   1081.4 us  10781 s  +100 (4.18) -100 (4.22) -100 (4.20) -100 (4.21)
   fast   3     PASS   1081.2 us  10928 s  +100 (4.18) +100 (4.22) -100 (4.20) -100 (4.21)

   slow SDF: 151210 wire delays (119692 placed as assigns, 31518 under 1 ps left out), 85129 conditional IOPATHs left out, 16 SRAM bus IOPATHs merged, 9752 SRAM checks left out
   slow SDF: 178757 timing checks, 208 removed on 62 synchronizer stages; Icarus evaluates none
   fast SDF: 151210 wire delays (120333 placed as assigns, 30877 under 1 ps left out), 85129 conditional IOPATHs left out, 16 SRAM bus IOPATHs merged, 9760 SRAM checks left out

   check-skew-sdf: 6 of 6 runs passed

Every run received all 2,100 events with every event word as expected and read no drop and no
lane error over the ring at the end, as release 1.0's runs on F5 did. The bench is release 1.0's
(``tb/ilama_evb_tb.sv`` with the run's own patch for Icarus), whose ``skew`` test never writes
8'h0C, so ``BUSY_RELEASE`` stays at 511 and ``busy`` behaves as in 1.0;
the runs time release 1.1's netlist (its SDF has 851 more wire delays than F5's) but
do not exercise the release threshold, which the patched bench's runs do in zero-delay RTL and
sign-off's gate-level runs. As in release 1.0, Icarus evaluates no timing check, so the runs time
delays only (``skew_sdf_checks`` in ``signoff/pending``).

The own checks beside it: floorplan 11 of 11 (the lane strips alone, as the check now expects
once the tree is built, and the chain table with chains 3 and 4 at 1,036 and 1,046 flops),
clocks (core 2.136 ns insertion, 0.598 ns skew), Gray buses, the reset simulation, and the shift
simulation through 13 chains and 9,885 flops. Figures: setup +0.022298 ns (``request_addr[0]``
to ``read_data[1]``, slow), hold +0.050406 ns (``func``, fast), output hold +0.007107 ns
(``ring_out``, ``shift``, fast), power 60.710 mW, IR drop 0.368%, 55,708 placed cells.

Against release 1.0 (F5's database, whose sign-off figures F3 to F6 share):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1, run G
   * - Setup, slow (ns)
     - +0.078
     - +0.022
   * - Hold, fast, ``func`` (ns)
     - +0.050
     - +0.050
   * - Output hold, ``ring_out``, ``shift``, fast (ns)
     - +0.0082
     - +0.0071
   * - Core clock skew, slow (ns)
     - 0.592
     - 0.598
   * - Power (mW)
     - 60.554
     - 60.710
   * - Cells added, removed, resized, moved
     -
     - 386, 0, 3, 0
   * - Nets rerouted
     -
     - 928

The ECO spends 1.1 ps of the 8.2 ps of output hold on ``ring_out`` that release 1.0 left in
shift mode, which the stage's own shift hold figure (+0.0088 ns, with its own port budget)
did not show. The cause was read from sign-off's shift hold reports of both releases and from
the mean arrival of the test clock at its 9,872 and 9,885 flops at the fast corner, measured
on each database with its extraction by ``runs/probes/mean_clock_arrival.tcl``, which calls the
clock arrival procedure that the shift SDC sources. The shift SDC times each port against the flop
whose clock arrival lies nearest that mean:

.. list-table::
   :header-rows: 1

   * - Database, extraction
     - Mean test clock arrival, fast (ns)
     - Reference flop
   * - Release 1.0 final, sign-off's
     - 0.67104
     - ``g_lane[0].u_slot_table.g_entry[12].stored[18]``
   * - Run G after the three ECO rounds, the stage's own
     - 0.67209
     - ``g_lane[0].u_slot_table.g_entry[12].stored[3]``
   * - Run G after the last stage, the stage's own
     - 0.67385
     - ``g_lane[0].u_slot_table.g_entry[0].stored[3]``
   * - Run G final, sign-off's
     - 0.67385
     - ``g_lane[0].u_slot_table.g_entry[0].stored[3]``

The mean rose by 2.8 ps: 1.0 ps in the rounds (13 new flops and the rerouted clock nets) and
1.8 ps in the last stage, whose dummy loads delay the earliest core clock nets by design, to
bring core skew under 0.6 ns. The required time of the ``ring_out`` hold check rose by the same
2.7 ps (with the early derate of 0.95), while the data path from
``u_ring_node.delay_line[15]`` gained 1.6 ps (``ring_clk`` input and its root buffer 0.8 and
1.9 fF more load after rerouting); the difference is the 1.1 ps. The skew fix and the shift
port budget thus pull against each other; the margin left is 7.1 ps.

Clean clones F8 and F9
----------------------

``make signoff`` ran through both releases in two new clones with an empty ``build/``, side by
side with the timed skew runs and the extra DRC rules (2026-12-23): F8 at ``5ccc060`` (release
1.0's ECO stage as before) and F9 at ``8fd9f1c``, whose only change to an input of the flow is
the congestion report name of release 1.0's ECO stage. Both ended with exit status 0, F8 after
10,924 s and F9 after 10,959 s::

   SIGNOFF PASS ilama_evb: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS ilama_evb_busy_release: 31 passed; not applicable: lock, levels, faults

``lock`` is not applicable in a clone outside the workspace. Every own check passed beside each
sign-off: floorplan 11 of 11, clocks, Gray buses, the reset simulation, and the shift
simulation through 13 chains (9,872 flops in release 1.0, 9,885 in release 1.1). Release 1.0's
figures and views were those recorded (``record`` 18 of 18 and ``rebuilt`` 14 of 14 passed in
both configurations): setup +0.078118 ns, hold +0.008231 ns, 60.554 mW. Release 1.1's were run
G's: setup +0.022298 ns, hold +0.007107 ns, 60.71 mW.

.. list-table::
   :header-rows: 1

   * - Clone
     - Stage times, release 1.0 (s)
     - Stage times, release 1.1 (s)
     - Control-character file in the root
   * - F8, ``5ccc060``
     - place 460, tree 260, global route 619, route 2,065, ECO 1,972
     - ECO rounds 2,395, last stage 915
     - yes (written during release 1.0's ECO stage)
   * - F9, ``8fd9f1c``
     - place 480, tree 338, global route 726, route 2,172, ECO 1,924
     - ECO rounds 2,312, last stage 1,011
     - no

In both clones, release 1.0's ``final.def`` has the sha256 of F6's (``35ab762f...``), which
is the database of F5, and release 1.1's ``final.def`` that of run G (``642de77d...``); F9's release 1.1
``final.odb`` has the sha256 of run G's (``c3435c81...``). Naming
the report thus left release 1.0's database as it was. In F9 as well,
``signoff run signoff/ilama_evb_busy_release.toml --release`` ended ``SIGNOFF PASS ilama_evb_busy_release: 31 passed``, and
``make handoff`` built and checked the 20 views of each release and wrote both manifests
(sign-off verdict PASS).

Stricter antenna deck on F9's GDS
---------------------------------

The ECO reroutes 928 nets, and rerouted long nets can break antenna rules that the router's own
check and sign-off's antenna check (by the technology LEF's rules) do not see. The stricter copy
of the kit's KLayout antenna deck (release record, section Stricter antenna deck), in which only a
diffusion of more than 0.16 um2 joined at or below the metal being judged exempts a gate, ran
by hand outside the flow and sign-off on 2026-12-23, through ``runs/probes/strict_antenna.sh``
(which makes the run-time copy, checks that it differs from the kit's deck in its four edited
lines, and counts the markers of each category)::

   GDS                                         sha256        time   result
   F9 release 1.1 final.gds (ilama_evb)        89c9a43a...   13 min 31 categories, 0 markers
   F9 release 1.0 final.gds (ilama_evb)        a0ac7fac...   13 min 31 categories, 0 markers

The release 1.1 run made its deck copy with the same ``sed`` edit, run directly rather than
through the script; the deck text is the same. The deck was seen to fail on a bad input made by
``runs/probes/antenna_bad_input.py``: two gates of 0.13 um2, each with 100 um2 of Metal2 on its
net, one with no diffusion on the net and one with a 1 um2 n-diffusion joined only through
Metal3. The stricter deck marked both (Ant.b on Metal2 to TopMetal2, 12 markers), while the
kit's own deck marked only the first, since it counts the late diffusion as a protection
diode for the whole net.

Not run
-------

Nothing that the release asks for is left unrun. The timed skew runs time delays only, as
release 1.0's do (``skew_sdf_checks`` in ``signoff/pending``).
