First pass to GDS and sign-off
==============================

Global routing (R3)
-------------------

Run R2 had spent 49 minutes on its first detailed-routing iteration. Its markers were not read,
but pin access crowds Metal2, so global routing was moved to its own stage
(``flow/global_route.tcl``, ``6_grt.odb``) with less of Metal2 and Metal3 offered to the router
(adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5, where R1 had 0.3
on all four), and detailed routing now starts from that database on eight threads.

The clock-tree stage ran again first, because its inputs now include the lane-group script. It
gave the figures of C1 exactly. Global routing of R3 left no overflow. Metal2 carries 119,000
tracks of demand where R1 had about 188,000, and the long wires moved to Metal4 and Metal5::

   Metal2          294679        119058           40.40%             0 /  0 /  0
   Metal3          511416        191926           37.53%             0 /  0 /  0
   Metal4          734913        152121           20.70%             0 /  0 /  0
   Metal5         1061971        193277           18.20%             0 /  0 /  0
   TopMetal1       203539         13959            6.86%             0 /  0 /  0
   Total          2806518        670341           23.89%             0 /  0 /  0

Timing on the global routes, and after each round of repair (``reports/6_grt_timing.txt``)::

   global_route slow: setup wns -0.287 tns -0.705, hold wns -0.024 tns -0.024
   repair round 2 slow: setup wns -0.005 tns -0.005, hold wns 0.066 tns 0.000
   repair round 2 fast: setup wns 2.390 tns 0.000, hold wns 0.051 tns 0.000

Antenna repair on the global routes went from 555 violations to none in five rounds, with 301
diodes and 300 jumpers. The stage took 16 minutes.

Detailed routing (R4)
---------------------

``make route`` on the R3 database converged in 22 iterations and 2 hours 20 minutes on eight
threads. The first iteration ended with 27,087 markers after 20 minutes, against 38,176 after
49 minutes in R2.

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 5
     - 8
     - 10
     - 12
     - 16
     - 21
   * - Markers
     - 27,087
     - 6,348
     - 5,585
     - 1,319
     - 941
     - 589
     - 298
     - 83
     - 9
     - 0

After iteration 2 most markers were Metal2 spacing and shorts in the channels between the
macro pairs and in the lane strips (532 in the 100 x 100 um around the lane 2 aligner), and
Metal5 shorts over the macros. Over a macro only Metal5 runs east to west, because the macro's
obstructions cover Metal1 to Metal4, and the Metal5 shorts were the last to clear (477 of the
589 markers after iteration 8). The global router offered that capacity with an adjustment of
0.15 only, and the picture in the README shows the Metal5 bundles over the six inner macros.
The next global route is to take most of Metal5 over the macros out of its capacity.

Two rounds of antenna repair followed, with 138 and then 11 diodes, and each ran the detailed
router again over the whole block: the first from 3,935 markers to none in 55 minutes, the second
from 472 to none in 26 minutes. The stage took 3 hours 45 minutes in all (``route: 13498 s``).

The stage's script ran to its end, and then read on into the tail of an edited copy of the file,
which its open file handle still saw, because the file had been rewritten in place during the
run. It stopped there with a Tcl error (``invalid command name "end"``), after writing the DEF,
the parasitics and the reports, and make deleted ``6_route.odb``. The database was read back
from ``6_route.def`` with the stage's setup (``source flow/setup.tcl``, ``read_def``,
``write_db``). Such a database carries no supply rules, so ``flow/finish.tcl`` now sets them
before the fill is connected.

Extracted timing after routing (``reports/6_route_timing.txt``)::

   extracted slow: setup wns -0.207 tns -0.489, hold wns 0.085 tns 0.000
   extracted fast: setup wns 2.476 tns 0.000, hold wns 0.014 tns 0.000

The worst setup path runs from the lane 1 word FIFO's read address through a chain of four
placement buffers (slews up to 0.57 ns) into the decoder's window register. Twenty macro input
pins of lanes 2 and 3 miss the 0.6 ns slew limit, at worst 0.82 ns.

ECO and GDS (E1)
----------------

Any repair on the routed block would have to be routed again, and each detailed route here
reruns the router's first passes over the whole block, as the antenna rounds showed. There was
no time left for that in this pass, so ``make signoff ECO_REPAIR=0`` passed the routed database
through the ECO stage unchanged and the misses above stand. ``make finish`` placed the fill,
wrote ``final.odb`` and streamed ``final.gds`` in 44 seconds. Every one of the 608,639 vias
of the DEF is a via instance in the GDS.

Sign-off run (F1)
-----------------

``make signoff ECO_REPAIR=0 SIGNOFF_FLAGS=--record`` on ``c33de02`` ran the own checks beside
``signoff run signoff/ilama_evb.toml -j 8 --record``, which took about 34 minutes (the DRC deck 1,936
seconds of it). An earlier start of the same run was stopped after ten minutes, when its grid
check showed the fill cells' supply pins on no net. The verdict::

   SIGNOFF FAIL ilama_evb (not signed off): 26 passed; failed: drc, slack, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

The three misses are listed in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Cause, and the fix planned
   * - ``slack``
     - setup -0.233 ns in ``func`` at the slow corner, 9 of 20,249 endpoints, -0.677 ns in all
     - lane 1 word FIFO read address through four placement buffers into the decoder window;
       an ECO round that resizes the chain
   * - ``electrical``
     - 22 macro input pins over the slew limit at the slow corner, at worst 0.819 ns for
       0.595 ns (lane 2 ``A_DIN[20]``), 1 at the typical and 2 at the fast corner
     - long wires from the channels to the macros' pin edges; the same ECO round
   * - ``drc``
     - 264 markers of NW.b1, 132 on the west edge of each of the two macros at x = 570 and
       2114 um
     - cells placed against those macros' edges put their n-wells within 1.8 um of the
       macro's own; a placement halo on the macros

Everything else passed, in both modes at the slow, typical and fast corners where it applies:
the bench on RTL and on the synthesized and final netlists, coverage, mutants (27 of 30 and 20
of 20), equivalence and the RTL match, structure, crossings, placement, macros, grid, routing
(no marker from the router's checker), antennas, LVS, parasitics, corners, clocks, SDC,
constraints and exceptions, power (58.86 mW on the workload run at the typical corner) and the
static drop (0.149% on VDD and 0.260% on VSS with the feed points of the integration notes,
against the block's goal of 2%). Hold was met by 0.019 ns at worst (fast corner, lane 2 writer
address into its macro). The deck's extra rules and density were not run. ``runs/signoff.csv``
holds the run's 16 figures.

Own checks on the final database, run beside it:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan``
     - all 10 checks pass
   * - ``check-clocks`` (extracted)
     - ``core_clk`` 1.908 ns insertion and 0.510 ns skew (slow), lanes at worst 0.681 ns and
       0.058 ns, all within limits
   * - ``check-gray`` (extracted)
     - at worst 0.717 ns on a bit and 0.274 ns of spread (lane 0 read pointer, slow)
   * - ``check-reset``
     - every control output known after reset
   * - ``check-shift-final``
     - 13 chains, 9,872 flops, two random patterns each, no wrong bit (seed 1)

The standard cells take 1.201 mm2 after routing (``cell_area_um2``), against 1.000 mm2 after scan
insertion, when the floorplan sized the core at 52% (2,624.64 x 1,617.84 um core in a 2,685.12 x
1,678.32 um die, 1.600:1). The tree, repair and antenna cells added 0.201 mm2.

Not run in this pass: the ECO round, a DRC run with the extra rules and the density rules, and
the stricter antenna deck for the macros' pins.
