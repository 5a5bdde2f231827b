First pass to routing
=====================

Clock trees (C1)
----------------

``make cts`` on the database of run P2 built the trees, read the functional constraints again
with ``::clock_tree_built`` set and repaired setup and hold with both corners loaded. Wires are
estimated from placement::

   slow: setup wns 0.297 tns 0.000, hold wns 0.103 tns 0.000
   fast: setup wns 2.504 tns 0.000, hold wns 0.080 tns 0.000

``scripts/check_clocks.tcl`` on the same database (slow corner, register and macro clock pins):

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion (ns)
     - Skew (ns)
     - Limit (ns)
   * - ``core_clk``
     - 8,290
     - 2.245
     - 0.570
     - 2.7 and 0.6
   * - ``lane0_clk`` to ``lane3_clk``
     - 379 each
     - 0.618 to 0.663
     - 0.057 to 0.079
     - 2.7 and 0.5
   * - ``ring_clk``
     - 82
     - 0.949
     - 0.017
     - none

The core skew of 0.570 ns is close to its 0.6 ns limit. The latest sinks (2.0 to 2.14 ns) are
registers in the outer pair channels of lanes 0 and 3, and the earliest SRAM clock pin is only
15 ps ahead of the earliest register, so the registers themselves set the figure; extracted
wires may move it either way.
``scripts/check_gray.tcl`` found every Gray bus within its limits at both corners: at worst
0.701 ns on a bit (lane 0 read pointer, limit 4.0 ns) and 0.259 ns of spread (limit 1.0 ns).

Global routing (R1)
-------------------

Global routing on Metal2 to TopMetal1, with the clock nets on Metal4 and above, left no
overflow; Metal2 and Metal3 are 32% used and TopMetal1 6%::

   Total          2977496        663321           22.28%             0 /  0 /  0

Setup at the slow corner was -0.322 ns after global routing, on the estimated wires. Two rounds
of repair, each legalized and routed again incrementally, ended with setup and hold met::

   repair round 2 slow: setup wns 0.000 tns 0.000, hold wns 0.076 tns 0.000
   repair round 2 fast: setup wns 2.399 tns 0.000, hold wns 0.054 tns 0.000

Antenna repair after global routing went from 487 violations to none in five rounds.

Detailed routing (R2, not finished)
-----------------------------------

Detailed routing of the R1 database started with no violation in its first passes and ended its
first iteration with 38,176 markers after 49 minutes on four threads; the second iteration was
at 60% with 27,388 markers after another 24 minutes when the session ended and the run with it::

   [INFO DRT-0199]   Number of violations = 38176.
   [INFO DRT-0267] cpu time = 02:54:17, elapsed time = 00:49:16, memory = 4254.15 (MB), peak = 4495.41 (MB)
       Completing 60% with 27388 violations.

The markers were not read by type. Run R4 repeated the route on eight threads from a new global
route.

Own checks on the placed database (P2)
--------------------------------------

``make check-reset`` on the synthesized netlist: every control output known after reset (14 s).
``make check-shift`` on the placed database: all 13 chains shift two random patterns with no
wrong bit (9,872 flops, seed 1, 87 s).

The repeated detailed route, the GDS and the full ``signoff`` run are recorded in the first
pass to GDS and sign-off (runs R3, R4, E1 and F1).
