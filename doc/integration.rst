Integration notes
=================

ILAMA-EVB is delivered to the chip top as one hard block, ``ilama_evb``, in IHP SG13G2. It sits
north of the link macro row, takes the four lanes and drives the event stream on its south edge,
and reaches the chip clock, reset, ring and scan pins on its north edge. Ports, formats, registers
and resets are specified in the Interface document.

The release to integrate is 1.10 (section Release 1.10), signed off in both modes at every corner
in run V1, also with ``--release``. Releases 1.0 to 1.2 are withdrawn, because each has the
failures that release 1.4 repairs, releases 1.3, 1.4 and 1.5 are withdrawn, because they carry
the failures of the Design review, rows 43 to 46, and releases 1.8 and 1.9 are replaced by 1.10
and 1.11, because they carry the failures of rows 47 and 48. Their sections stay below, because
the figures of these notes are given for release 1.0 (run F3, signed off from a clean clone of
``a6302d8``) or release 1.4 where a release differs, and releases 1.8 and 1.10 keep release 1.4's
ports, pins, clocks and budgets. Figures that come from a run name it.

Release 1.1
-----------

Release 1.1 changes no port, pin, outline, clock or budget. It adds one register and changes when
``busy`` falls:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - Register 8'h0C
     - Not listed, reads as 0, writes ignored
     - ``BUSY_RELEASE``, RW, [8:0], reset 9'd511
   * - ``busy``
     - High in the cycle after an enabled lane's occupancy is above ``BUSY_LIMIT``
     - Stays high from there until the occupancy is at or below ``BUSY_RELEASE``; equal to
       release 1.0 while ``BUSY_RELEASE`` is at or above ``BUSY_LIMIT``, as after reset
   * - Scan chains 3 and 4
     - 1,034 and 1,035 flops
     - 1,036 and 1,046 flops (the 13 new flops)

Software that never writes 8'h0C sees release 1.0's ``busy`` cycle for cycle. Release 1.1's
ports, pins, outline and pin order are release 1.0's, unchanged by the ECO. Its views are in
``eco/busy_release/views/`` and come from the ECO database of run G (run record Release 1.1
ECO), which its own sign-off configuration signs off; ``make signoff`` in a clean clone (run F9,
``8fd9f1c``) signed off both releases and rebuilt release 1.1's database with the same DEF as
run G's. ``make handoff`` builds them with the
GDS, the netlists and the SPEF, beside release 1.0's. In release 1.1 the core clock skew is
0.598 ns (0.592 ns in release 1.0), and three dummy loads stand on the SRAM clock nets of lane 0
and of lane 3's low SRAM. The notes below give release 1.0's figures.

Release 1.2
-----------

Release 1.2 is the 125 MHz speed grade of release 1.1 (the Specification, section Release 1.2,
the 125 MHz speed grade). Its function, registers and ``busy`` are release 1.1's, and its top
cell, ports, pin shapes, pin order and outline are those of releases 1.0 and 1.1, so either grade
fits the same slot of the chip. At 125 MHz the block keeps up with four full lanes at a mean coded
element of 23 bits (at least 736 bits in every 32 elements), where releases 1.0 and 1.1 are built
for 24 bits (at least 768 bits).

The chip sees the differences below.

.. list-table::
   :header-rows: 1

   * - Item
     - Releases 1.0 and 1.1
     - Release 1.2
   * - ``core_clk``
     - 117.5 MHz (8.51 ns)
     - 125 MHz (8.0 ns), setup uncertainty 0.24 ns
   * - ``scan_out[0]`` to ``[7]`` in ``func``
     - Output 4.255 ns, half the core period
     - Output 4.0 ns, half the core period
   * - Timing models, constraints and parasitics
     - ``views/`` and ``eco/busy_release/views/``
     - The grade's own, in ``grade/fast/views/``
   * - Clock insertion delays, skew, scan chain lengths, static drop
     - Given in these notes for release 1.0
     - From the grade's own trees, placement and power

Every other port budget keeps its value in nanoseconds, so the chip's share of each port path is
unchanged. The pins of the abstract are unchanged, because the grade's sign-off configuration
freezes the ports, pins, pin order and outline against release 1.0's final database, and the pin
table at the end of these notes holds for the grade too. The grade's LEF, built from run H10,
differs from release 1.0's in one respect: its obstruction on Metal1 to TopMetal1 starts at
x = 20.975 um instead of 30.095 um, since a wire of the grade runs in the west margin of the die.

The grade has its own full implementation, so the timing figures of its views, and its insertion
delays, skew, chain lengths and static drop, come from its own runs, recorded in the run record
of release 1.2. Its views in ``grade/fast/views/`` are those of run H10, which is signed off; run H11 rebuilt
the same final DEF in a clean clone, and its sign-off compared the views it built with these. The
figures that differ most from release 1.0's are given below, from H10's own checks and
sign-off. As for release 1.1, the sections that follow give release 1.0's figures.

.. list-table::
   :header-rows: 1

   * - Figure, run H10
     - Slow corner
     - Fast corner
   * - ``core_clk`` insertion delay (latest sink)
     - 2.240 ns
     - 1.033 ns
   * - ``core_clk`` mean arrival at the registers
     - 1.948 ns
     - 0.868 ns
   * - ``core_clk`` skew
     - 0.384 ns
     - 0.202 ns
   * - Lane clock insertion delay, worst lane
     - 0.638 ns
     - 0.283 ns
   * - Static IR drop, workload
     - 0.229% (2.75 mV)
     -

Release 1.3
-----------

Release 1.3 is release 1.4's function, clocks, modes, ports and pin order in a smaller outline,
for chips that give the block a smaller slot. It is the first release that carries spare cells,
so a fix to its function can be made in metal alone. Releases 1.0, 1.1 and 1.2 carry no spare
cells, nor do releases 1.4 and 1.5, and a fix to any of them needs new base layers.

.. list-table::
   :header-rows: 1

   * - Item
     - Releases 1.0 to 1.2, 1.4 and 1.5
     - Release 1.3
   * - Die
     - 2685.12 x 1678.32 um (4,506,491 um2)
     - 2431.20 x 1519.56 um (3,694,354 um2)
   * - Pins
     - The pin table at the end of these notes
     - Same edges, layer and order; new positions, each group centred under its own part of the
       macro row; event pins at a 2.40 um pitch
   * - Abstract, timing models, constraints and parasitics
     - ``views/``, ``eco/busy_release/views/``, ``grade/fast/views/``, ``eco/repair/views/`` and
       ``grade/fast/repair/views/``
     - Its own, in ``derivative/compact/views/``
   * - Spare cells
     - None
     - 85 groups, 1.23% of the standard-cell area
   * - Lane clock insertion
     - About 0.6 ns at the slow corner
     - About 0.55 ns more: five buffers between each lane clock port and its tree

The clock periods and port budgets are release 1.4's. Its clock trees, insertion delays, chain
lengths and static drop come from its own implementation, recorded in the run record of
release 1.3 (run K7), which signed off with setup +0.019 ns at the slow corner, hold +0.050 ns
inside the block and +0.258 ns on ``ring_out`` in ``shift`` at the fast corner, core clock
insertion 2.698 ns and skew 0.576 ns (slow, extracted), lane clock insertion 1.222 ns at most,
static IR drop 0.278% on VDD and 0.231% on VSS, and 66.71 mW on the ``workload`` activity.

Spare cells
~~~~~~~~~~~

Each group holds one of each of the cells below, named ``spare_<group>_<cell>`` (for example
``spare_27_nand2``), with three tie-low cells ``spare_<group>_tielo_<n>`` that hold its inputs.

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Inputs in the unused state
   * - ``inv``
     - ``sg13g2_inv_1``
     - tied low
   * - ``nand2``, ``nor2``, ``xor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_xor2_1``
     - tied low
   * - ``a21oi``, ``o21ai``
     - ``sg13g2_a21oi_1`` (AND-OR-invert), ``sg13g2_o21ai_1`` (OR-AND-invert)
     - tied low
   * - ``mux2``, ``buf``
     - ``sg13g2_mux2_1``, ``sg13g2_buf_1``
     - tied low
   * - ``sdfrbpq``
     - ``sg13g2_sdfrbpq_1``, scan flop with reset
     - ``D``, ``SCD``, ``SCE`` and ``RESET_B`` tied low; ``CLK`` on the clock tree of its area

Every output is unconnected. The gates and ties are marked do-not-touch, and the flop is not.
The groups stand so that every standard cell lies within 150 um of the centre of a group: in the
north logic, the centre channel, each lane strip (on that lane's clock), and each pair channel,
at the address-pin rows and beside the read-data capture flops. The spare stage's report
(``reports/4_spares.txt``) lists each group with its centre and area, and a query such as
``[ord::get_db_block] findInst spare_27_nand2`` finds a cell.

A fix takes the nearest group to the logic it changes. It removes a gate's inputs from their tie
nets and connects them and its output in metal. A spare flop is already clocked. A fix that uses
it connects ``D`` (and ``Q``) and links ``SCD`` into the nearest scan chain of its domain, with
``SCE`` on ``scan_en``, and the chain table and the shift simulation take the new order. The
floorplan check counts every flop except an unused spare flop, so a used spare left off its
chain fails it (``make compact-spare-demo``).

Release 1.4
-----------

Release 1.4 is release 1.1's function with the repairs of the Design review, rows 18 and 35 to
42. Its ports, registers, clocks and port budgets are release 1.1's. The rules that changed are
given once in the Interface document (sections Lane fragment format, Word alignment, Traffic
bound, Event building, Header-trailer limit and busy, and Configuration ring), and each lane's
word FIFO holds 24 words (the Specification, section Traffic bound and buffer depth). Two of the
changes concern the chip:

* ``busy`` falls once the buffers have drained below the limits, also when the sender holds
  back every fragment while ``busy`` is high.
* A ring frame for the block that reaches it while the core is in reset, also with ``core_clk``
  stopped, leaves with the acknowledge bit clear and has no effect. The ring master should
  repeat it once the core runs.

The core's out-of-reset level crosses into the ring domain through a two-flop synchronizer
(section Clocks).

Release 1.4 is a full implementation in release 1.0's outline with release 1.0's pins and pin
order, which its sign-off freezes against release 1.0's final database. Its views are in
``eco/repair/views/`` and come from run N3 (run record Release 1.4), which signed off with setup
+0.029 ns at the slow corner, hold +0.051 ns inside the block and +0.047 ns on ``ring_out`` in
``shift`` at the fast corner, core clock insertion 1.985 ns and skew 0.475 ns (slow, extracted),
static IR drop 0.116% on VDD and 0.200% on VSS, and 65.95 mW on the ``workload`` activity. Its
shift constraints keep the hold check of every scan hop, including the hops behind the elastic
buffer words and the ring request and read data, so the chip's shift timing must take them from
the release's shift views. The release has no spare cells.

Release 1.5
-----------

Release 1.5 is the 125 MHz speed grade of release 1.4: release 1.4's function, registers and
rules with release 1.2's clock and budgets (8.0 ns core period; at least 736 payload bits in every
32 elements at four full lanes). Its top cell, ports, pin shapes, pin order and outline are those
of releases 1.0 and 1.4, which its sign-off freezes against release 1.0's final database, so
either grade fits the same slot. Its views are in ``grade/fast/repair/views/`` and come from run
Q2 (run record Release 1.4, section Release 1.5, run Q2), which signed off with setup +0.023 ns at
the slow corner, hold +0.038 ns inside the block and +0.120 ns on ``ring_out`` in ``shift`` at the
fast corner, core clock insertion 2.165 ns and skew 0.522 ns (slow, extracted), static IR drop
0.181% on VDD and 0.241% on VSS, and 69.89 mW on the ``workload`` activity. Like release 1.4 it
keeps the hold check of every scan hop in its shift views, and it has no spare cells.

Release 1.8
-----------

Release 1.8 is release 1.4's function with the repairs of the Design review, rows 43 to 46:
event building after a step back of the crossing numbers. Its ports, registers, clocks, port
budgets and constraints are release 1.4's. The rules that changed are rules 3 and 4 of the
Interface document, section Event building. For the chip it means that a gap in the triggers of
almost one orbit, after which the crossing numbers step back, costs no fragment when one lane
lost its fragment just before the gap or fell silent, also at the first crossing after
``rst_n``, while the trigger logic keeps the lanes within the skew that the block is built for,
and that the first crossing after the step leaves within the latency figure.

Release 1.8 is a full implementation in release 1.0's outline with release 1.0's pins and pin
order, which its sign-off freezes against release 1.0's final database. Its views are in ``eco/lane_order/views/`` and come from run U1 (run
record Release 1.8), which signed off with setup +0.026 ns at the slow corner, hold +0.051 ns at
the fast corner in ``func`` and ``shift``, core clock insertion 1.975 ns and skew 0.488 ns (slow,
extracted), static IR drop 0.134% on VDD and 0.183% on VSS, and 65.87 mW on the ``workload``
activity. Like
release 1.4 it keeps the hold check of every scan hop in its shift views, and it has no spare
cells. Releases 1.6 and 1.7, the first repair of rows 43 and 44 and its speed grade, were laid out
and not signed off (run record Release 1.6), and release 1.8 and its speed grade 1.9 replace them.
Release 1.9 has passed its function checks and has not been laid out. Releases 1.8 and 1.9
carry the failures of the Design review, rows 47 and 48, and release 1.10 and its speed grade 1.11
replace them.

Release 1.10
------------

Release 1.10 is release 1.8's function with the repairs of the Design review, rows 47 and 48:
event building after a step back of the crossing numbers with skewed lanes, and after a fragment
lost at the first crossing after ``rst_n``. Its ports, registers, clocks, port budgets and
constraints are release 1.8's. The rules that changed are rules 3 and 4 of the Interface
document, section Event building. For the chip it means that a gap in the triggers of one orbit,
or of one orbit less a few crossings, costs no fragment while the trigger logic keeps the lanes
within the skew that the block is built for, whichever lane's next fragment completes first, and
that after ``rst_n`` the first crossings leave in trigger order when one lane lost its first
fragment, also when ``TIMEOUT`` ends the wait before the other lanes' next fragments complete. The
trigger logic must send each fragment's event number in header bits [15:12], as it does for the
ID mismatch flag, since rule 4 now reads it. A lane that loses its fragment of the first crossing
after such a gap can still cost that trigger on every lane, as rule 3 states.

Release 1.10 is a full implementation in release 1.0's outline with release 1.0's pins and pin
order, which its sign-off freezes against release 1.0's floorplan database. Its views are in
``eco/trigger_order/views/`` and come from run V1 (run record Release 1.10), which signed off with
setup +0.033 ns at the slow corner, hold +0.051 ns in ``func`` and +0.049 ns in ``shift`` at the
fast corner, core clock insertion 2.029 ns and skew 0.497 ns (slow, extracted), static IR drop
0.166% on VDD and 0.212% on VSS, and 66.68 mW on the ``workload`` activity. Like release 1.4 it
keeps the hold check of every scan hop in its shift views, and it has no spare cells. Release
1.11, its 125 MHz speed grade, has passed its function checks and has not been laid out.

Outline and pins
----------------

The die is 2,685.12 x 1,678.32 um (1.600:1, south edge long), the outline fixed at RTL freeze.
The core is inset by 30.24 um on every side and measures 2,624.64 x 1,617.84 um. All coordinates
in the views are the block's own, with the origin at the south-west corner of the die.

All wide interfaces are on the south edge, in the order of the link macro row. From west to east:

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
   * - Lane 0
     - ``lane0_clk``, ``lane0_valid``, ``lane0_data[15:0]``
   * - Lane 1
     - ``lane1_clk``, ``lane1_valid``, ``lane1_data[15:0]``
   * - Event output
     - ``evt_data[63:0]``, ``evt_valid``, ``evt_sof``, ``evt_eof``, ``evt_ready``
   * - Lane 2
     - ``lane2_clk``, ``lane2_valid``, ``lane2_data[15:0]``
   * - Lane 3
     - ``lane3_clk``, ``lane3_valid``, ``lane3_data[15:0]``

Each group is centred under its own part of the macro row. Within a lane group the pins run
``laneK_data[0]`` to ``[7]``, ``laneK_valid``, ``laneK_clk`` and ``laneK_data[8]`` to ``[15]`` at
a pitch of 9.60 um, so the lane clock enters in the middle of its strip. The event group runs
``evt_data[0]`` to ``[31]``, ``evt_valid``, ``evt_sof``, ``evt_ready``, ``evt_eof`` and
``evt_data[32]`` to ``[63]`` at a pitch of 5.76 um.

The north edge carries ``core_clk`` at its centre. West of it are ``rst_n``, ``busy``,
``ring_out``, ``ring_in`` and ``ring_clk``, and east of it ``test_mode``, ``scan_en`` and the
pairs ``scan_in[K]``, ``scan_out[K]`` for chains 0 to 12, all at a pitch of 19.20 um. The block
has 174 signal pins, 140 on the south edge and 34 on the north edge. Every signal pin is a
Metal2 shape 0.30 um wide and 1.00 um long at the die edge. The pin table ``ilama_evb_pins.rst``
(committed under ``views/`` and included at the end of these notes) and the abstract give every
position.

Hand-off views
--------------

``make handoff`` builds the views from the database and GDS that sign-off judged, so it is run
after ``make signoff``. It reads ``final.odb`` and ``final.gds`` from the build folder and
sign-off's results from ``build/signoff/ilama_evb``, and writes the views to
``build/ilama_evb/handoff``. It never starts a stage of the flow. Each view has its own check,
whose result lines are kept in ``handoff/checks``, and ``MANIFEST`` is written only once every
check has passed. The release hand-off was made from run F3's database in the clean clone; every
check passed, and the manifest and check lines are in the release record (``runs/release.rst``).
Release 1.10's views come from ``make trigger-handoff`` on run V1's database, with the same
checks, and its text views are committed under ``eco/trigger_order/views/``. Release 1.8's came
from ``make order-handoff`` on run U1's database and stay under ``eco/lane_order/views/``.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - View
     - File
     - Check
   * - Layout
     - ``ilama_evb.gds``
     - The same file, by SHA-256, as the GDS that sign-off judged, and the database is the one
       that sign-off judged. The only top cell is ``ilama_evb``, with as many instances of each
       cell as the database, filler cells included.
   * - Abstract
     - ``ilama_evb.lef``
     - Read beside the kit's technology LEF without a warning. One ``BLOCK`` macro of the die's
       size, every pin with the kind and shapes of the database, the supply pins on TopMetal1
       alone. Every pin shape and its label are in the GDS. The obstructions cover Metal1 to
       TopMetal1 and every shape of the GDS on those layers, and neither view has a shape on
       TopMetal2.
   * - Netlist
     - ``ilama_evb.v``
     - The same count of every cell type as the database, filler cells left out, and no supply
       pins.
   * - Netlist with supplies
     - ``ilama_evb.pg.v``
     - As ``ilama_evb.v``, with ``VDD`` and ``VSS`` ports and every instance connected to both.
   * - Parasitics
     - ``ilama_evb_<corner>.spef``
     - The same, line for line, as the parasitics that sign-off timed at that corner.
   * - Constraints
     - ``ilama_evb_<mode>_<corner>.sdc``
     - Read alone with ``ilama_evb.v`` and the corner's SPEF in OpenSTA, without a warning, it
       gives sign-off's worst setup and hold slack and the slack of every endpoint within
       1 ps. It names no file of the build machine, and every exception has its reason in a
       comment above it.
   * - Timing model
     - ``ilama_evb_<mode>_<corner>.lib``
     - The slack through every port agrees within 2 ps with the block's own port timing from
       ``ilama_evb.v`` and the SPEF, with 20 fF on every output.
   * - Pin table
     - ``ilama_evb_pins.rst``
     - One row for every pin shape of the abstract, in order along each edge.
   * - Manifest
     - ``MANIFEST``
     - Name, size and SHA-256 of every view, with the SHA-256 of the database and sign-off's
       version and verdict. Every entry matches its file.

The mode is ``func`` or ``shift`` and the corner one of the three below, which gives six SDC
files, six Liberty files and three SPEF files.

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAM view
     - SPEF capacitance
   * - ``slow_1p08V_125C``
     - 1.08 V, 125 C
     - ``slow_1p08V_125C``
     - 1.12 x extracted
   * - ``typ_1p20V_25C``
     - 1.20 V, 25 C
     - ``typ_1p20V_25C``
     - 1.00 x extracted
   * - ``fast_1p32V_m40C``
     - 1.32 V, -40 C
     - ``fast_1p32V_m55C``
     - 0.88 x extracted

The three SPEF files come from one extraction with the kit's rules and differ only in their
capacitance unit, which is how sign-off spreads the nominal rules over the corners. The kit's
only fast view of the SRAM is characterized at -55 C, and it is used at the fast corner.

Sign-off measures a budget that refers to the mean arrival of a clock from the clock pin of the
register whose clock arrives nearest that mean (``-reference_pin``). A stand-alone SDC does not
name that pin, so every port delay in a hand-off SDC is given against the clock at the block's
port. The pin's clock arrival at the corner is added to an input delay and taken off an output
delay. OpenSTA times a delay that is referenced to a clock pin with the pin's late arrival for
``-max`` and its early arrival for ``-min``, for outputs as for inputs, so the late arrival goes
into the ``-max`` value and the early arrival into the ``-min`` value. The arrivals differ from
corner to corner, which is why there is one SDC for each mode and corner. A comment above each
such delay gives the budget and the arrival that was added.

The timing models are written by OpenSTA from ``ilama_evb.v``, the corner's SPEF and the hand-off
SDC without its driving cells, with the clock trees propagated and with recovery, removal and
clock-gating checks. They carry no on-chip variation derate. The Liberty check times every port
once in the netlist and once through the model, both without derates. Its tolerance of 2 ps
allows for the model's output tables, which are linear between 1 and 23.4 fF around the 20 fF
load. A port named in an exception (``rst_n`` in ``func``) is left out of the comparison, because
a model cannot carry a bound that ends inside the block.

The small text views (abstract, pin table, SDC and Liberty files) are committed under
``views/``, and ``make handoff-views`` copies them there from a hand-off whose checks passed.
``make signoff`` builds the views again before it runs, and sign-off's rebuilt check compares them
with the committed ones, so a change to the layout or the constraints needs a new hand-off and a
new commit of ``views/``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Source
     - Frequency
   * - ``core_clk``
     - Chip clock pad, through the top
     - 117.5 MHz
   * - ``lane0_clk`` to ``lane3_clk``
     - Recovered clock of each link deserializer
     - 40.08 MHz, unknown phase, up to 100 ppm offset
   * - ``ring_clk``
     - Ring master
     - 20 MHz

All clocks are asynchronous to each other, and the chip top must declare them as asynchronous
groups. In scan shift the top drives one 25 MHz test clock into all six clock ports.

The insertion delay of each clock port is given below for balancing the chip's tree. The timing
models already time every port path through the block's own trees.

.. list-table::
   :header-rows: 1

   * - Port
     - ``slow_1p08V_125C``
     - ``typ_1p20V_25C``
     - ``fast_1p32V_m40C``
   * - ``core_clk``
     - 2.115 ns
     - not measured
     - 1.043 ns
   * - ``lane0_clk`` to ``lane3_clk``
     - 0.597 to 0.629 ns
     - not measured
     - 0.259 to 0.291 ns
   * - ``ring_clk``
     - 0.803 ns
     - not measured
     - 0.333 ns

The figures come from the own clock check on the final database of run F3, with extracted
parasitics. Insertion delay there is the latest late arrival at any register or macro clock pin
of the tree. The skew in the same run was 0.592 ns on the core tree at the slow corner (0.348 ns
at the fast corner) and at most 0.052 ns on a lane tree, against targets of 2.7 ns insertion on
every tree, 0.6 ns skew on the core tree and 0.5 ns on each lane tree (the Specification,
section Clock structure). The core tree's skew is within 8 ps of its target. The check does not
time the typical corner.

The only paths between clocks are inside the block, and each uses one of the schemes below. They
are constrained in the block's own SDC, so the top needs no exception for them.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Scheme
   * - Elastic buffer write pointer, each lane
     - lane to core
     - 5-bit Gray pointer, two-flop synchronizer
   * - Elastic buffer read pointer, each lane
     - core to lane
     - 5-bit Gray pointer, two-flop synchronizer
   * - Ring request
     - ring to core
     - Toggle through a two-flop synchronizer, request fields held stable
   * - Ring acknowledge
     - core to ring
     - Toggle through a two-flop synchronizer, read data held stable
   * - Lane reset (``LANE_RESET`` bit K)
     - core to lane
     - Asynchronous assertion, release through the lane's reset synchronizer
   * - Core out of reset (release 1.4)
     - core to ring
     - Level through a two-flop synchronizer
   * - ``rst_n``
     - pin to every domain
     - Asynchronous assertion, release through each domain's reset synchronizer

Every bit of the Gray pointers and the ring handshake has a ``set_max_delay`` of 4.0 ns, and the
bits of each Gray pointer must arrive at the first synchronizer flop within 1.0 ns of each other.
Run F1 gave 0.717 ns on a bit and 0.274 ns of spread at worst.

Port budgets
------------

The budgets below are those of the block's SDC in functional mode. Every input is taken as driven
by ``sg13g2_buf_4`` and every output as loaded with 20 fF. A larger load must be buffered in the
top.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay (max, min)
     - Measured from
   * - ``laneK_data``, ``laneK_valid``
     - ``laneK_clk``
     - Input 10.0 ns, 1.5 ns
     - ``laneK_clk`` at the block pin
   * - ``evt_data``, ``evt_valid``, ``evt_sof``, ``evt_eof``
     - ``core_clk``
     - Output 3.8 ns, 0.0 ns
     - Mean core clock arrival
   * - ``busy``
     - ``core_clk``
     - Output 3.8 ns, 0.0 ns
     - Mean core clock arrival
   * - ``evt_ready``
     - ``core_clk``
     - Input 4.3 ns, 0.0 ns
     - Mean core clock arrival
   * - ``ring_in``
     - ``ring_clk``
     - Input 25.0 ns, 0.0 ns
     - ``ring_clk`` at the block pin
   * - ``ring_out``
     - ``ring_clk``
     - Output 25.0 ns, 0.0 ns
     - ``ring_clk`` at the block pin
   * - ``scan_out[0]`` to ``[7]``
     - ``core_clk``
     - Output 4.255 ns, 0.0 ns
     - Mean core clock arrival
   * - ``scan_out[8 + K]``
     - ``laneK_clk``
     - Output 12.475 ns, 0.0 ns
     - Mean arrival of ``laneK_clk``
   * - ``scan_out[12]``
     - ``ring_clk``
     - Output 25.0 ns, 0.0 ns
     - Mean ring clock arrival
   * - ``rst_n``
     - none
     - Asynchronous
     - See Reset
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - none
     - Held low, not timed
     -

The lane inputs are timed against the recovered clock at the pin, because the deserializer
launches them on that clock. The budget holds at the block pins, so the top must route each
lane's clock and data from the deserializer with matched delay. The lane trees inside the block
are kept short to meet the 1.5 ns minimum (0.629 ns at most at the slow corner in run F3).

The core ports are timed against the mean arrival of ``core_clk`` at the block's registers at
each corner. Their registers are balanced to 0.5 ns around that mean, and the hand-off SDC and
the Liberty model give the resulting figures against the clock at the port. The scan outputs
are driven in functional mode by the last flop of each chain and are timed at half the period of
that chain's clock. They carry no function outside scan test.

In shift mode one test clock of 40 ns is applied to all six clock ports. Every other input
(``rst_n``, the lane inputs, ``evt_ready``, ``ring_in``, ``test_mode``, ``scan_en`` and
``scan_in``) has an input delay of 20.0 ns max and 0.0 ns min, and every output an output delay of
20.0 ns max and 0.0 ns min, all measured from the mean test clock arrival. ``test_mode`` and
``scan_en`` are held high.

Reset
-----

``rst_n`` is the block's only reset pin and is active low. It resets every domain through a
synchronizer of that domain. A ring write to ``LANE_RESET`` bit K resets lane K alone through
both of its synchronizers (the Interface document, section Resets).

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Clock
     - Reset by
     - Domain
   * - ``u_reset_core``
     - ``core_clk``
     - ``rst_n``
     - Core: fragment writers' pointers, slot tables, event buffers, event builder, output stage,
       configuration registers, core side of the ring bridge
   * - ``u_reset_ring``
     - ``ring_clk``
     - ``rst_n``
     - Ring: ring node, ring side of the ring bridge
   * - ``g_lane[K].u_reset_lane``
     - ``laneK_clk``
     - ``rst_n``, ``LANE_RESET`` bit K
     - Lane K: input registers, aligner, write side of the elastic buffer
   * - ``g_lane[K].u_reset_lane_core``
     - ``core_clk``
     - ``rst_n``, ``LANE_RESET`` bit K
     - Core side of lane K: read side of the elastic buffer, word FIFO, decoder, fragment in
       progress

The reset is asserted asynchronously. Each synchronizer is two flops that are cleared at once when
its input falls, so a domain enters reset without a clock. After ``rst_n`` rises, the flops load a 1
and pass it on, and the domain leaves reset at the second rising edge of its own clock. The core is
released within two core cycles and the ring within two ring cycles. A domain whose clock is stopped
stays in reset until its clock runs. The domains can therefore leave reset at different times. A
lane domain released before the core side of its lane can already write into its elastic buffer.
While the core side of a lane is in reset, its elastic buffer keeps the first 16 words, and a word
that arrives while 16 are held, until the third lane edge after the fifth core edge, is lost as in
an elastic buffer overflow. The first word that a port can accept after a reset is the one in the
first cycle after the reset ends in that port's domain.

In functional mode ``rst_n`` reaches only the ten synchronizers, and the block's SDC bounds that
path by a maximum delay of 4.0 ns with no hold check. The top may therefore drive ``rst_n`` from
any clock or none. While ``test_mode`` is high, every synchronizer passes ``rst_n`` straight
through and ``LANE_RESET`` resets nothing, so ``rst_n`` then acts on every flop directly and is
timed in shift mode like any other input.

Supply and blockage
-------------------

The block has one supply pair, ``VDD`` and ``VSS``. Both are pins on vertical TopMetal1 straps,
3.0 um wide, which run over the core and the macros. The straps of one net repeat every
37.62 um, and ``VDD`` and ``VSS`` alternate every 18.81 um. The first ``VDD`` strap is centred
9.405 um east of the core edge (x = 39.645 um), and there are 70 straps of each net. Inside the
block they feed the Metal5 straps, the Metal1 cell rails and the macros' ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins (the Floorplan document, section Power grid).

The chip feeds the block from TopMetal2 straps that cross these straps, and the vias at the
crossings are the block's feed points. The static IR-drop figure assumed the chip grid below.

.. list-table::
   :header-rows: 1

   * - Item
     - Assumed
   * - TopMetal2 straps
     - East to west, ``VDD`` and ``VSS`` alternating every 100 um, each net every 200 um
   * - First ``VDD`` strap
     - 50 um above the core's south edge (y = 80.24 um)
   * - First ``VSS`` strap
     - 150 um above the core's south edge (y = 180.24 um)
   * - Feed points
     - Every crossing with a TopMetal1 strap of the same net, 8 rows of 70 (560 for each net)

With these feed points run F3 gave a static drop of 0.252% on ``VDD`` and 0.368% on ``VSS``, at
60.55 mW, the power of the workload run at the typical corner. The limit of 3% per rail is shared
between the block and the chip top, because their drops add. The block takes 2%, from the feed
points to every cell and macro, and leaves 1% to the chip's grid from the pads to the feed
points. ``make power-sources`` writes the feed points from the final database into the sign-off
configuration, and a chip grid at another pitch or offset must be checked again.

The abstract has one obstruction on each of Metal1 to TopMetal1, over the whole extent of that
layer's shapes, so the chip must not route on those layers over the block. TopMetal2 over the
block belongs to the chip, and the block draws nothing on it. The chip may run signals and its
supply straps across the block on TopMetal2, and it reaches the block's supply only through the
vias onto the TopMetal1 straps.

Senders and receivers
---------------------

The lanes must carry fragments in the format of the Interface document, section Lane fragment
format. Each lane must keep to the traffic bound of the Interface document, section Traffic bound,
which requires at least 768 payload bits in every 32 consecutive elements. A lane that falls below
it can overflow its elastic buffer, and the fragment is then sent with the overflow flag. A word is
passed on only when the next valid word of the lane arrives, so every fragment must be followed by
at least one valid idle word.

Events leave in the format of the Interface document, section Event format. The receiver may
drive ``evt_ready`` in any pattern. ``busy`` rises when a lane's buffer or slot table nears its
limit, before the buffer reaches the header-trailer limit, and the trigger logic should hold off
triggers while it is high. It falls once the buffers have drained below the limits, without a
further fragment.

Event buffer macros
-------------------

Each lane's event buffer is two ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros,
``g_lane[K].u_event_buffer.u_low.u_macro`` for element bits 31:0 and ``u_high.u_macro`` for bits
63:32, each inside the wrapper ``sram_512x32_2p``. Port A only writes and port B only reads, both
on ``core_clk``. No macro pin reaches a port of the block. The pins that the wrapper does not use
are tied inside the block as below.

.. list-table::
   :header-rows: 1

   * - Pins
     - Tied to
     - Reason
   * - ``A_DLY``, ``B_DLY``
     - 1
     - As the macro's datasheet asks. The timing model ignores these pins.
   * - ``A_BM[31:0]``, ``B_BM[31:0]``
     - All 1
     - Whole words are written and read.
   * - ``A_REN``
     - 0
     - Port A only writes.
   * - ``A_DOUT[31:0]``
     - Open
     - Port A only writes.
   * - ``B_WEN``, ``B_DIN[31:0]``
     - 0
     - Port B only reads.
   * - ``A_BIST_EN``, ``B_BIST_EN``
     - 0
     - BIST off, the functional pins are selected.
   * - ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR[8:0]``,
       ``A_BIST_DIN[31:0]``, ``A_BIST_BM[31:0]`` and the same pins of port B
     - 0
     - BIST not used.

That makes 256 tied inputs on every macro. The tie cells sit in the pair channel beside the
macro's pins. The macros' BIST cannot be reached from the chip.

Scan test
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``test_mode``
     - Low in functional operation. High for the whole scan test, which bypasses the reset
       synchronizers and holds off the ring-commanded lane resets.
   * - ``scan_en``
     - Low in functional operation and for capture. High during shift, which selects the scan
       input of every flop and enables every clock gate.
   * - ``scan_in[K]``
     - Input of chain K.
   * - ``scan_out[K]``
     - Output of chain K, driven through a buffer from the chain's last flop.
   * - ``rst_n``
     - Held high during shift.
   * - Clock ports
     - One 25 MHz test clock on all six.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops
   * - 0 to 7
     - ``core_clk``
     - 1,034 each, 1,035 in chains 0 and 4 (8,274 in all)
   * - 8 to 11
     - ``lane0_clk`` to ``lane3_clk``
     - 379 each
   * - 12
     - ``ring_clk``
     - 82

The lengths are those of the scan chain report of the placement (``reports/scan_chains.txt`` in
the build folder), which lists every chain's flops in shift order from ``scan_in`` to
``scan_out``, with their names in the netlist. The chains are stitched by location after global
placement. The core flops are cut into eight strips of equal count from west to east, and each
chain runs through its strip in bands of 50 um, alternately west to east and back. No chain
mixes clock domains, so none needs a lockup latch, and the first stage of every synchronizer is
followed by its own second stage. The shift simulation of run F3's final database passed through
all 13 chains (9,872 flops).

The test follows these steps:

1. Drive ``test_mode`` high for the whole test and hold ``rst_n`` high.
2. Drive ``scan_en`` high and clock all six clock ports with the test clock. Chain K moves one
   bit per rising edge from ``scan_in[K]`` to ``scan_out[K]``, so a pattern is loaded in 1,035
   clocks.
3. Drive ``scan_en`` low for the capture clocks, then high again to unload while the next pattern
   is loaded.

In shift every input and output is timed at 50% of the 40 ns period. The lane trees are shorter
than the core tree, so the flops of chains 8 to 11 are clocked about 1 ns before the mean of the
test clock. No chain crosses a domain, and the hold checks of the functional crossings are
dropped in shift because every flop then loads its scan input.

Checks not run
--------------

The checks below are not part of the sign-off run.

.. list-table::
   :header-rows: 1

   * - Check
     - Reason
   * - Extra rules of the kit's DRC deck
     - Switched off in the sign-off configuration (``extra_rules = false``). These rules take
       over an hour at this die size and are left out, as at a release of a block of over
       10,000 cells. The main rules ran and passed in run F3.
   * - Density rules of the kit's DRC deck
     - Not enabled in the sign-off configuration. The block's GDS carries no density fill, so
       density can only be judged on the chip after its fill.
   * - Stricter antenna deck on the nets into the macro pins
     - Sign-off's antenna check reads the database by the technology LEF's rules and sees a
       macro pin only through the macro's LEF. The kit's KLayout antenna deck passes most nets
       whose driver is joined only through a higher metal. A stricter copy of that deck, with
       only a diode of more than 0.16 um2 exempting a gate, finds these in the GDS. It is not
       part of sign-off. It was run by hand, outside the flow (``runs/probes/strict_antenna.sh``),
       on the GDS of run F3 (32 minutes) and on the release 1.0 and 1.1 GDS of run F9 (13
       minutes each), with no marker in 31 categories, and was seen to fail on a small bad
       input (release record and ECO record of release 1.1).
   * - Capture in scan test
     - Timed in neither mode, because ``func`` holds ``test_mode`` low and ``shift`` holds
       ``scan_en`` high. The paths within a domain are those of the functional mode at a slower
       clock, but the crossings are then clocked by one test clock with no hold check. The flops
       at the receiving end of each crossing should be masked in capture.

The hand-off GDS carries the filler cells of the finish stage (``sg13g2_fill_1`` to
``sg13g2_fill_8``, no decap cells) but no metal or Activ density fill. The chip's fill must
cover the block, and the chip's density check includes it.

The abstract carries no antenna values, so the chip's own antenna check does not see the gates
behind the block's input pins. Those nets should be checked in the chip's GDS.

.. include:: ../views/ilama_evb_pins.rst
