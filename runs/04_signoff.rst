First full sign-off run
=======================

The sign-off command ran every check (run ``full1``, 6 cores) on the routed
layout of run 10 (flow of commit df70dce) and its GDS. These lines are from
its log.

.. code-block:: text

   PASS  lock         2 of 2      PASS  design       14 of 14
   PASS  bench        15 of 15    PASS  size         2 of 2
   PASS  placement    3 of 3      PASS  structure    6 of 6
   PASS  antenna      1 of 1      PASS  grid         11 of 11
   PASS  coverage     3 of 3      PASS  equiv        6 of 6
   FAIL  crossings    10 of 11    PASS  parasitics   3 of 3
   PASS  electrical   28 of 28    FAIL  lvs          0 of 3
   PASS  slack        63 of 63    PASS  corners      15 of 15
   PASS  macros       15 of 15    PASS  power        5 of 5
   PASS  exceptions   3 of 3      PASS  clocks       27 of 27
   PASS  sdc          32 of 32    PASS  constrained  26 of 26
   FAIL  routing      5 of 6      PASS  ir           2 of 2
   FAIL  gatesim      9 of 18     PASS  rtl          7 of 7
   PASS  mutants      2 of 2      FAIL  drc          1 of 10
   PASS  goals        1 of 1      ERROR record       0 of 1

The check ``rtl`` rests 736 of 32,795 compare points (products of the
combiner) on 20,000 random cycles rather than a proof, and says so.

Failures and what followed
--------------------------

``gatesim`` failed every run on the final netlist from one of its random
starts: ``BENCH FAIL out_last on word 0 of a record at 0.0 ns``. The start
held out_valid high before reset, and the bench's record monitor read it.
Every check of the output bus now waits for the first reset (commits
c686be7 and 59eab51). Gate simulation of the flow of commit 8f70a7e then
passed 18 of 18 items (``flow2_gatesim``).

``routing`` failed ``top_layer``: the 44 port pins were drawn on TopMetal2
at the bond pads, above the specification's Metal5. The port pins are now
the same boxes on Metal5 (commit be76a2f).

``lvs`` compared a GDS streamed from an older DEF of run 10 than the
database (473,192 shapes and 29,677 cells differ) and found decap cells,
left by repairs as gap fill, with no layout in the cell GDS. The GDS target
depends on the DEF, and routing now swaps those decaps for fill cells
(commit 8f70a7e). LVS was not run again.

``crossings`` fails its reset entry: the search finds ``rst_n`` reaching
all 9,558 flops in func and bist, as if the synchronizers' test bypass were
live. Case analysis on the pad's core pin as well as the port did not change
it (tried and taken back). The cause is not found.

``drc`` (71 minutes) failed on the same GDS mismatch, on 25 density windows
of 800 um under 25% on Metal2 to Metal5, and on 3,436 Metal3 to Metal5 fill
shapes off the 5 nm drawing grid. The extra gap fill (commit 2f54c7b) brings
every window over 25% by the kit's density check. Starting each fill
polygon's lattice on the grid removed every off-grid shape (0 of 1.35
million on Metal3 to Metal5) but lost enough fill that Metal2 and Metal3
windows fell under 25% again, so that change was not kept. The off-grid
fill is open, and the full deck was not run again.

``record`` has no row to compare with, because no run has passed to be
recorded.

Runs after the fixes
--------------------

The flow was run again from synthesis with the trunk and port-pin fixes
(``build/flow2``, commits 8f70a7e and be76a2f). Its placed netlist is
proved equal to the RTL (18 s), the floorplan check passes, and the scan
shift through all four chains, the BIST runs (clean, and with one stuck
bit reported in BIST_FAIL_MAP bit 9) and the four-state check pass on its
routed netlist.
