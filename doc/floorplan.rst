Floorplan
=========

ILAMA-EVB is placed as one flat block. Its eight event-buffer macros stand in one row along the
south edge, between the lane and event pins and the logic that reads them, and every lane's
clock domain sits in a strip under its own pair of macros. Each lane's word FIFO, decoder,
fragment writer, slot table and event buffer control sit in a region above the same pair, so
lanes 0 and 1 fill the west half of the north logic and lanes 2 and 3 the east half. The event
builder, output stage, ring and configuration registers are placed in the centre channel and the
band above it. The floorplan is built by ``flow/floorplan.tcl``, the power grid by
``flow/pdn.tcl`` and placement by ``flow/place.tcl``. ``scripts/check_floorplan.tcl`` holds the
placed design to the figures below.

Outline
-------

The core is sized for a starting utilization of 52%, counted as the standard-cell area of the
netlist after scan replacement plus the macro area, over the core area. The die is 1.6 times as
wide as it is tall, and the core is inset by 30.24 um on every side. The inset is a whole number
of rows (3.78 um) and of sites (0.48 um), so that the rows and the routing tracks start on the
die's grid, and it leaves room for a power ring should the chip want one.

The floorplan measures the cell area of the netlist that it reads. At RTL freeze that figure is
given to the flow as ``CELL_AREA_UM2``, and the outline no longer moves with later netlists. The
core height is rounded to whole rows and the width to whole sites. In the tables below, the
Measured column is the netlist at RTL freeze, whose outline is also the limit on the die area
(4,506,500 um2).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Planned
     - Measured
     - Rule
   * - Cell area after scan
     - 0.800 mm2
     - 1.000 mm2
     - Measured, or ``CELL_AREA_UM2``
   * - Macro area
     - 1.205 mm2
     - 1.205 mm2
     - 8 x 685.49 x 219.77 um
   * - Core area
     - 3.856 mm2
     - 4.246 mm2
     - (cells + macros) / 0.52
   * - Core
     - 2503.68 x 1542.24 um
     - 2624.64 x 1617.84 um
     - Whole rows and sites
   * - Die
     - 2564.16 x 1602.72 um
     - 2685.12 x 1678.32 um
     - Core plus 2 x 30.24 um, 1.600:1

Macro row
---------

Each macro is turned upright, so that it is 219.77 um wide and 685.49 um tall, and its signal
pins lie along one long side. In each lane pair ``u_low`` stands west in R90 with its pins on its
east side, and ``u_high`` stands east in R270 with its pins on its west side. The two pin sides
face the pair's own channel, which holds the read-data capture flops, the tie cells of the unused
macro inputs and the drivers of the address and write-data pins.

The backs of neighbouring pairs stand 3.43 um apart, the first position on the site grid at least
3 um from the neighbour. The macros' n-wells reach their outline, and the kit's rule NW.b1 wants
1.8 um of p-well between two n-wells on different nets. At the first gap of 1.03 um the deck
found 132 markers along each of the two backs (run F1), so the gap now clears the rule by
1.6 um. Lanes 0 and 1 are
placed from the west core edge and lanes 2 and 3 from the east core edge (the east macro ends
0.07 um inside the core edge, on the site grid), and the centre channel between lanes 1 and 2
takes the remaining width.

Every macro origin lies on the site grid in x and on the row grid in y. The row starts 143.64 um
(38 rows) above the core's south edge, so that macros and strip fill the south 829.13 um of the
core.

.. list-table::
   :header-rows: 1

   * - Width
     - Planned core
     - Measured
     - Rule
   * - Macros
     - 8 x 219.77 um
     - 8 x 219.77 um
     - Upright
   * - Pair channels
     - 4 x 100.39 um
     - 4 x 100.39 um
     - 100 um, rounded up to the site grid
   * - Backs of pairs
     - 2 x 3.43 um
     - 2 x 3.43 um
     - At least 3 um, on the site grid
   * - Centre channel
     - 341.83 um
     - 457.99 um
     - The rest of the core width

The stage stops when the centre channel would fall below 200 um, since the output FIFO and the
event builder's output bus would no longer fit in it.

Keep-outs and regions
---------------------

Rows are cut 10 um from the long sides of every macro and 2 um from its ends. The 10 um keep the
pin side free for the router's access to the macro's 376 pins and cover the gap between the backs
of two pairs. The ends carry no pins, so the 2 um there only keep cells off the macro's edge and
leave the strip below as tall as the rows allow.

Each lane's clock domain is held in an exclusive region under its own pair: the strip from the
core's south edge to the last row below the macro keep-out (139.86 um, 37 rows), as wide as the
pair (539.93 um). Its members are the lane-clocked flops, every instance of the lane's elastic
buffer (including its core-side read pointer and synchronizers), and any logic whose inputs all
come from that lane or whose loads are all in that lane. This keeps the lane clock tree short,
which the lane inputs' 1.5 ns of hold margin needs. Each lane domain takes about 42,000 um2 after
scan, of which 20,800 um2 are the elastic buffer's flops, and fills 56 to 58% of its strip at the
floorplan. A strip must stay at or below 75%. At the first strip height of 117.18 um the strips
were 64 to 67% full and held the densest markers of the router's first pass (run R4), so the
macro row was raised by six rows.

Each lane's core-clocked units (word FIFO, decoder, fragment writer, slot table and event buffer
control) are held in a second exclusive region above the same pair, as wide as the pair and
starting at the first row above the macro keep-out. The members are found the same way as for the
strips, from the flops of those units by name and the logic that only they feed or only feed
them. All four north regions take the height that puts the largest of them at 50% full at the
floorplan (612.36 um, about 166,000 um2 of cells in 330,632 um2). That leaves a band of about
170 um along the north edge and the centre column above the centre channel outside every region,
and the event builder, output stage, configuration registers, ring node and the buffers that
serve more than one region are placed there. During placement, port buffers and repair buffers
whose loads all lie in one region join that region, so that legalization does not push them out
of it. The north regions shape global placement only and are removed at the start of the
clock-tree stage. Kept through that stage, legalization moved clock and repair buffers by up to
2,652 um and lost 10 to 14 ns of setup (runs C2 and C3), where without them the cells stay where
placement put them. The lane strips stay to the end, because they hold each lane's clock tree
together.

The 256 read-data capture flops of the event buffers are fixed by the floorplan, each on the first
site beside its own ``B_DOUT`` pin in the row of that pin. ``B_DOUT`` is valid 6.6 ns after the
clock at the slow corner, which leaves about 0.8 ns for the wire and the flop's setup. Left to the
placer, half of them were pulled up to 500 um towards the event builder and the read path missed
by 0.1 ns before any clock tree.

The 67 event output registers are fixed as well, each in the south strip directly above its own
pin. Their pins are closer together than a scan flop is wide, so the registers are staggered over
as many rows as that needs (three at the measured pin pitch of 5.76 um). Left to the placer, they
were drawn up to 130 um into the centre channel by the output FIFO in one of two runs.

Every macro input that logic drives has a buffer (``sg13g2_buf_2``) of its own, fixed on the first
free site beside the pin in the row of that pin, after the capture flops. The wire from the
buffer to the pin is then under 60 um, so the pin's slew limit of 0.595 ns at the slow corner is
met with margin, and the long wire from the logic up the channel is driven into a standard-cell
input with the library's limit. In run F1 the address and write-data pins were driven from the
channel mouths, and 22 of them missed the limit by up to 0.22 ns. Repair may widen a fixed
cell to the largest size of its kind, and a wider cell grows to the east. Every cell fixed beside
a pin therefore keeps that much room on its east side (9.60 um for a buffer, one site for a flop),
so that it stays in its row and clear of its neighbour. The buffers cannot be marked dont_touch,
because the resizer then stops with an error when it buffers the net that feeds one. Clock pins
are left to the clock tree and constant pins to tie cells.

No other cell is fixed. The ``evt_ready`` logic and the output FIFO are left to the placer. No
soft blockage or density cap is set in the channel mouths, since global routing of the placed
design showed no overflow there.

Pins
----

All signal pins are on Metal2, which runs north to south, on its 0.48 um tracks, and the pin
order is the one given in the Integration notes.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group
     - Pitch
     - Placement
   * - South
     - Lane K (18 pins)
     - 9.60 um
     - Centred under lane pair K, clock in the middle of the group
   * - South
     - Event output (68 pins)
     - Largest multiple of 0.48 um that fits the centre channel less 40 um (4.32 um planned,
       5.76 um measured)
     - Centred under the centre channel
   * - North
     - ``core_clk``
     -
     - Centre of the edge
   * - North
     - ``rst_n``, ``busy``, ring
     - 19.20 um
     - West of ``core_clk``
   * - North
     - ``test_mode``, ``scan_en``, scan pairs
     - 19.20 um
     - East of ``core_clk``

Power grid
----------

The grid has one supply pair, ``VDD`` and ``VSS``. Every cell's ``VDD`` and ``VSS`` pins and the
macros' ``VDD!``, ``VDDARRAY!`` (both on ``VDD``) and ``VSS!`` pins are connected globally.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of one net
     - Position
   * - Metal1
     - Horizontal
     - 0.44 um
     - 7.56 um
     - Cell rails along every row
   * - Metal5
     - Horizontal
     - 1.20 um
     - 98.28 um
     - Midway between two rails, ``VSS`` 49.14 um above ``VDD``
   * - TopMetal1
     - Vertical
     - 3.00 um
     - 37.62 um
     - First ``VDD`` strap 9.405 um east of the core edge, ``VDD`` and ``VSS`` alternating every
       18.81 um

The rails reach the TopMetal1 straps through stacked vias at every crossing, and the Metal5 straps
join the TopMetal1 straps where they cross. The rail stacks have two cuts on each level, so that
their pads on Metal2 to Metal4 stay under 0.7 um wide and block few routing tracks. A Metal5 strap
of 1.4 um or more would need two cuts in every via that lands on it, and pdngen then drops the rail
stacks on either side of it, so the Metal5 straps are 1.20 um wide and lie between rails.

The TopMetal1 straps run over the macros. Once a macro stands upright its Metal4 supply pins run
east to west: ``VDD!`` fills the 47.05 um of the macro next to its pin side and ``VDDARRAY!`` the
166.36 um behind it, and ``VSS!`` spans the full width. A macro grid drops a via stack from each
crossing TopMetal1 strap to these pins. With 37.62 um between two ``VDD`` straps, at least one
``VDD`` strap always crosses the ``VDD!`` band, wherever the macro stands.

Every TopMetal1 strap is a pin of the block. The chip's horizontal TopMetal2 straps cross them and
feed the block through the vias at the crossings, at any height, on the 18.81 um alternating strap
pitch. TopMetal2 over the block belongs to the chip and the block draws nothing on it.

Placement
---------

Global placement runs without timing weights and without cell padding. The
target density follows the fullest region, a lane strip at 58%, with six points of room for the
repair buffers, which gives 0.64. The north regions are half full, so their cells spread over
about four fifths of each, and the logic outside the regions is held to the same density near
the centre. At the first target of 0.70, on a core whose free area the cells fill to about a
third, the north logic was packed into dense islands around the event builder and the northern
quarter of the die stayed empty (run F1).

In the timing-driven mode the placer left the logic of the two east north regions in their four
corners around an empty middle, and setup at placement fell to -11.1 and -10.2 ns (runs P3 and
P4). Without timing weights every region fills evenly, placement takes 14 minutes instead of 26,
and the -4.5 ns that it leaves (run P5) is taken by the timing repair of the clock-tree stage. Global placement runs
with the scan flops in place, and the chains are stitched by location after it
(``flow/scan_stitch.tcl``).
Synthesis and the floorplan give every constant input a tie cell of its own (6,778 of them, one
for each flop without a reset and for each unused macro input). After global placement the loads
of one region within one 30 um square share a tie cell, up to the library's fanout limit of 8,
which leaves 1,509. The ports are then buffered, the design is repaired for slew, capacitance and
fanout, and the cells are legalized. Every stage's repair holds each net to 1.0 ns of slew, 40%
of the library's 2.507 ns, so that the reset and scan-enable fanouts are built as buffer trees
inside their regions instead of long nets from a small gate (in run F1 an ``sg13g2_o21ai_1``
drove the lane 0 core reset at 2.27 ns).
The timing report at the slow corner goes to ``4_place_timing.txt`` in the
report folder. The stage stops on an
illegal placement, a macro that is not fixed, off the site and row grid, outside the core or on
another macro, a supply pin on no net, a supply net that fails ``check_power_grid``, or an
unplaced instance.

Floorplan check
---------------

``make check-floorplan`` reads the placed database and fails on any row that fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Aspect
     - Die width / height = 1.6 within 0.01, south edge long
   * - Utilization
     - (netlist cells after scan + macros) / core = 52% within 2 points
   * - Macro row
     - 8 macros, R90 or R270, lanes 0 to 3 from west to east, pin sides facing a 100 um channel
       (within 1 um)
   * - Keep-outs
     - No row within 10 um of a macro's long sides or 2 um of its ends, no cell on a macro
   * - Pins
     - Every signal pin on its edge, on Metal2 and on a Metal2 track, the south groups in order and
       each under its part of the row, ``core_clk`` within 1% of the north centre
   * - Capture flops
     - Each of the 256 ``B_DOUT`` loads is a flop within 30 um of its pin
   * - Macro inputs
     - Every macro input that logic drives is driven from within 60 um of its pin
   * - Lane regions
     - Eight regions (four lane strips and four north regions), each at most 75% full, no member
       outside its region
   * - Output registers
     - The register behind every event output lies under the centre channel and south of the
       macro row
   * - Routing layers
     - TopMetal1 in the limits file, no track and no shape above TopMetal1, and every
       ``set_routing_layers`` in the flow ending at TopMetal1
   * - Scan chains
     - 13 chains in the scan chain report, chains 0 to 7 on ``core_clk``, 8 to 11 on the lane
       clocks, 12 on ``ring_clk``, every flop on exactly one chain and in the domain of its chain
