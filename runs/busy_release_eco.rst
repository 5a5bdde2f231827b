Release 1.1 ECO
===============

Release 1.1 adds the ``BUSY_RELEASE`` register and the per-lane ``over`` flag (Interface document,
section Header-trailer limit and busy) as an all-layer ECO on release 1.0's signed-off database.
``make eco-finish`` applies the patches in ``eco/busy_release/`` to a copy of the sources under
``build/ilama_evb_busy_release/src``, synthesizes the copy, and runs ``eco/busy_release/eco.tcl``
on ``build/ilama_evb/final.odb`` into ``build/ilama_evb_busy_release``. Release 1.1 is not signed
off: every trial misses setup, and the miss stands in ``signoff/pending``.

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

Run B's drc item is the one run of the kit's extra rules on a release 1.1 GDS: no marker in 862
rules. Run D's GDS differs from run B's only around the patch and was checked with the main
rules alone.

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

Not run or not finished
-----------------------

* The timed skew run (``make check-skew-sdf``, 2,100 crossings, three seeds at each corner) was
  started on run B's final netlist with the stage's own slow and fast parasitics at 00:05. Each
  run needs about 3 hours, and they had not ended when this was recorded.
* The floorplan check (``eco-check-floorplan``) fails its ``lane_regions`` row on the final
  database of either release, because the four north regions are removed at the clock-tree stage.
  Release 1.0 runs the check on the placed database. The ECO's other rows, the chain table among
  them, passed on run B.
* The shift simulation passed on run B's database through all 13 chains. It was not repeated on
  run D.
* The incremental global route left no file with a control-character name in any trial. The
  stage names its congestion report for both incremental calls, and looks for new files in the
  working folder after every routing call. Release 1.0's ECO stage is unchanged, so it still
  leaves that file.
