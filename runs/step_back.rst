Release 1.6, event building after a step back, and release 1.7, its speed grade
================================================================================

Release 1.6 is release 1.4's function with the event builder's repair of the Design review, rows
43 and 44, as a full implementation in release 1.0's outline, pins and flow. ``make step-finish``
applies ``eco/step_back/*.patch`` to a copy of release 1.4's patched sources in
``build/ilama_evb_step_back/src``, synthesizes it with ``flow/synth.tcl`` and runs release 1.4's
stages with release 1.4's constraints and last stage. Release 1.7 is its 125 MHz speed grade:
``make fast-step-finish`` applies ``grade/fast/step_back/bench.patch`` and release 1.5's model and
case patches to release 1.6's copy and runs release 1.5's stages in
``build/ilama_evb_fast_step_back``. Both flows ran side by side from an empty build folder on the
machine of run Z1, eight threads a stage, started at 22:13 and 22:15 on 2026-12-25.

Cause and repair
----------------

Release 1.4 took every head behind the window for a late or stale fragment whenever another head
lay inside or ahead of the window or a present lane had no head. After a step back of the
crossing numbers those heads are the new sequence. Run on release 1.4's RTL, the ``firstpause``
segment of row 43 (``TIMEOUT`` 20000, lane 2's 3001 lost, then 2990 to 3009) gave::

   BENCH FAIL 439579.795 ns firstpause: event 1 (crossing 3001) word 6, block or trailer: lane 2 block b0280340000d0bb9 (3 elements) where b028008000000bb9 (0 elements) was expected

that is, lane 2's fragment of 3001 from after the step (event number 13, ID mismatch flag) in the
event of 3001 from before it, and the segment of row 44 (lane 2 silent, ``TIMEOUT`` 4096)::

   BENCH FAIL 304313.345 ns firstpause: event 2 word 1, header 1: header ee000baf00000003 arrived where ee000bae00000002 was expected, 13 expected words skipped
   BENCH FAIL 314021.522 ns firstpause: register 0b reads 3 (00000003), expected 0

A lane delivers its fragments in trigger order. The builder now keeps each lane's order, the
crossing of the last fragment that the lane delivered, and takes a head behind the window at or
behind that order for the start of a new sequence (a stepped head) unless the lane's next
completed slot lies after the order (Interface, Event building, rule 3). The first version of the
repair judged the next slot against the window instead, and kept a stepped head without waiting
for the lane. The ``errors`` run then failed on its crossing corrupted 512 back, which stayed at
the head of lane 1 for good (939 failed checks), and after the next slot was judged against the
order, the lane's good 3015 left late. The released version waits for the lane of a stepped head
whose next slot is not yet completed.

Three hand mutants of the order survived the first bench (``runs/probes/order_mutants.sh``), so two
segments of ``errors`` were added, late fragments next to a step back. The probe's run on the
released bench:

.. list-table::
   :header-rows: 1

   * - Mutant of ``event_builder``
     - First bench
     - Released bench
   * - order not forgotten when a crossing at or behind it is sent without the lane
     - survived
     - caught by ``errors``
   * - order not recorded when a late head is dropped
     - survived
     - caught by ``errors``
   * - late heads of known lanes not dropped beside a stepped head
     - survived
     - caught by ``errors``
   * - stepped head not waited for while its next slot is missing
     - caught by ``errors``
     - caught by ``errors``
   * - stepped head kept whatever its next slot shows
     - caught by ``errors``
     - caught by ``errors``
   * - order not forgotten while the lane is absent
     - survived
     - survived

The last survivor changes the outcome only for a lane more than ``TIMEOUT`` behind that returns
with a head at or behind its order before a crossing at or behind that order has been sent without
it. That lies outside the skew that the block is built for, and no run has such a lane, so it is
listed in the testbench document and left. Sign-off's own draw of 30 mutants and 20 in control
logic put none in the new logic. ``signoff run signoff/ilama_evb_step_back.toml --only
lock,design,bench,coverage,mutants -j 3`` on the released bench (``c370628``) passed, with 99.1% of
the lines and 97.5% of the branches, 27 of 30 mutants and 20 of 20 in control logic, and the three
survivors of the testbench document.

Run T1, release 1.6
-------------------

T1 took release 1.6 from its netlist (48,923 cells with the macros, 2,130,571 um2, against
48,410 for release 1.4) to GDS in release 1.0's outline. Placement took 1,007 s (slow setup
-4.516 ns with ideal clocks), the tree 638 s (-0.404 ns, TNS -1.056 ns, on lane 1's word FIFO
count as in release 1.4), global routing 951 s with no overflow and its repair rounds to
-0.121 ns (release 1.4: -0.117 ns).

Release 1.0's detailed routing stage ended after its three antenna rounds with no router marker
but one gate over the rule, and wrote its failed database (about 84 minutes, from the file
times)::

   Cumulative area ratio:  208.34   Required ratio:  200.00 (Cumulative area) (VIOLATED)
   Error: route.tcl, 61 route: 0 router violations and 1 antenna violations remain

Release 1.5 met the same case with a diode beside the gate. The release's route recipe now
runs those diode rounds (``eco/step_back/route_diodes.tcl``) on the failed database when release
1.0's stage leaves one. In T1 that step was started by hand on the failed database of the first
step, with the recipe's command, and ``make step-finish`` went on from its database. One diode was
placed 4.04 um from its gate, and the stage ended with no marker and no antenna violation in
1,021 s::

   extracted slow: setup wns -0.330 tns -3.266, hold wns 0.012 tns 0.000
   extracted fast: setup wns 2.466 tns 0.000, hold wns -0.013 tns -0.024

The ECO rounds (3,403 s) ended at::

   round 2 slow: setup wns 0.001 tns 0.000, hold wns 0.151 tns 0.000
   round 2 fast: setup wns 2.472 tns 0.000, hold wns 0.050 tns 0.000
   eco: slack or limit miss left after round 2
   wire20255/A                             1.00    2.05   -1.05 (VIOLATED)

The miss is lane 1's decoder reset net, driven by an ``o21ai_1`` over 575 um, on which the
repair's two buffers did not bring the slew under the limit. The release's last stage,
``eco/step_back/eco_fix.tcl``, is release 1.4's with one more edit: each net with a pin over its
slew limit gets a ``buf_8`` beside its driver. Release 1.4's last stage was stopped for it after
about five minutes, and the new one was run from the ECO database.

The last stage took 2,915 s. It placed three buffers on long drives, the delay cell ahead of
``ring_out``, the ``buf_8`` on the reset net and two clock buffers. Its route left one antenna
violation on that reset net, which two of its antenna rounds cleared, and ten core clock nets
open, which its second round routed again. It ended at::

   after slow: setup wns -0.056 tns -0.056, hold wns 0.151 tns 0.000
   after fast: setup wns 2.472 tns 0.000, hold wns 0.050 tns 0.000

   Startpoint: g_lane[0].u_word_fifo.read_addr[0]
   Endpoint: g_lane[0].u_decoder.window[15]
                                    -0.056   slack (VIOLATED)

This is the word FIFO to decoder window path that the ECO rounds had left at +0.001 ns, and it
lost 57 ps in the last stage's reroute. Another setup round on this path, with its route and a
new sign-off, takes more than the hour that was left, so release 1.6 ends this run with one
failing endpoint and is not signed off.

Run T2, release 1.7
-------------------

T2 ran release 1.5's stages on release 1.6's function at 8.0 ns beside T1. Placement took
1,066 s, the placed repair 762 s, the tree 402 s, the branch delays 181 s, global routing
1,636 s (repair rounds to -0.136 ns) and the balance 310 s (-0.275 ns, TNS -1.769 ns). Release
1.5's routing stage ended after about 105 minutes with no router marker and two gates over the
antenna rule, one of them with two diodes beside it::

   antenna diode: gate_diode_1_0 beside wire17504/A, 7.68 um from its gate
   antenna diode: gate_diode_2_0 beside wire17227/A, 5.28 um from its gate
   antenna diode: gate_diode_2_1 beside wire17504/A, 7.30 um from its gate
   Cumulative area ratio:  305.48   Required ratio:  200.00 (Cumulative area) (VIOLATED)
   Cumulative area ratio:  238.61   Required ratio:  200.00 (Cumulative area) (VIOLATED)
   Error: route.tcl, 80 route: 0 router violations and 2 antenna violations remain

The run was not continued, since the ECO rounds and the last stage take about two hours on this
machine. Its failed database is kept in the build folder. Diodes beside the gate did not bring
these ratios under the rule, so the next run needs another fix, for example a buffer or a jumper
to a higher layer ahead of the gate. The cause was not read further. Release 1.7 is not signed
off.

The project's own checks on T1's final database (``make -k -j 4 step-check-floorplan
step-check-clocks step-check-gray step-check-reset step-check-shift step-picture``) passed::

   check_floorplan: all 11 checks passed
   core_clk   slow     8972    1.433    1.664    1.974     2.073   0.541  pass
   lane3_clk  slow      379    0.514    0.543    0.575     0.604   0.060  pass
   check_gray: pass
   PASS reset_sim: every control output known after reset
   PASS shift_sim: 13 chains, 10556 flops, seed 1

The core clock's insertion is 2.073 ns at most and its skew 0.541 ns (limits 2.7 and 0.6 ns), and
the worst lane clock skew 0.060 ns (limit 0.5 ns), all at the slow corner with extraction.

.. image:: ../doc/images/ilama_evb_step_back_routed.png
   :width: 560

Release 1.6's routed design of run T1 (``make step-picture``, from its GDS), in release 1.0's
floorplan.

Sign-off of T1
--------------

The hand-off views were built from T1's final database and copied to ``eco/step_back/views``,
and ``signoff run signoff/ilama_evb_step_back.toml -j 10 --record`` was started beside the own
checks. It confirmed the last stage's setup miss and found one hold miss in ``shift``, and every
other group passed (1,636 s)::

   FAIL  slack        40 of 42 items passed, 258 s
   fail setup/func/slow_1p08V_125C: -0.055512 ns (at least 0), g_lane[0].u_word_fifo.read_addr[0]/Q to g_lane[0].u_decoder.window[15]/D; 1 of 21616 endpoints miss, by 0.05551 ns in all
   fail hold/shift/fast_1p32V_m40C: -0.006632 ns (at least 0), scan_in[5] to g_lane[2].u_elastic_buffer.read_gray[2]/SCD; 1 of 21586 endpoints miss, by 0.006632 ns in all

   SIGNOFF FAIL ilama_evb_step_back (not signed off): 30 passed; failed: slack; not applicable: levels, faults, record

The views are not committed, since they belong to a database that is not signed off.
The next run needs a setup round on lane 0's word FIFO to decoder window path and a fix for the
shift hold miss from ``scan_in[5]`` into lane 2's ``read_gray[2]``, then sign-off again with the
views rebuilt.
