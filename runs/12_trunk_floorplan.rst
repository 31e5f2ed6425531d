Trunk jog, frozen outline and a register read-back
==================================================

Run 17 laid out the RTL changed after the review of run 11 (Doppler
discriminator, ADC realignment, code table) and routed it with positive
slack, but two own checks failed on it. This record gives the cause of each,
the fix, and run 19, which laid the same RTL out again with the fixes.

Trunk jog left at default width
-------------------------------

The trunk check failed on run 17's final layout at one place:

.. code-block:: text

   check_trunk: FAIL 3 width, 0 layer, 0 spacing faults; narrowest clknet_5_6_0_u_core__3116_ on Metal5 0.200 um at (894.690, 1887.060)

The routed DEF has the net's Metal5 wire from 894.920 to 934.230 um at
y = 1,887.060 at the rule's width, and a 0.115 um piece between the Via4 at
x = 894.805 and that wire written as a default-width taper. The net's pins
lie at x = 585.1, 1,010.4, 1,177.9 and 1,417.4 um, so the taper is 116 um
from the nearest pin, beyond any pin access. A signal net's wire turns on
Metal5 0.83 um west of the via. Runs 14 and 15 had the same kind of taper on
other nets, 5 and 8 um from their load pins.

Two changes were tried at 8 threads on copies of the layout:

* Routing the trunk nets first (the router's first-nets option, in the route
  stage): the routed DEF came out byte for byte the same as run 17's, and the
  check failed at the same place. The change was not kept.
* Taking the wires off that one net on the routed layout and routing it
  again, with every other net in place, from an incremental global route:
  the router left no violation after five iterations, the net took another
  path on Metal5, and the trunk check passed 182 nets.

The ECO stage now does the second for every net that the trunk check lists.
``make eco`` first runs the trunk check on ``route.def`` with
``--fault-nets``, which writes the names of the trunk nets with width,
layer or spacing faults; the check ends in 1 when it finds faults, so only
the list shows that it ran to its end, and a missing list stops make. The
ECO reads the list, treats a non-empty one as something to repair, takes the
wires off those nets with the others that repair touched, and routes them
again. ``make check_trunk`` still judges the final layout on its own.

Utilization in the frozen outline
---------------------------------

The floorplan check read the routed layout of run 17 at 53.3% utilization,
against the band of 56% plus or minus 2 points. The outline was sized at
freeze from the first synthesis at 16 lanes, and the Doppler change removed
about 6,900 cells since. The statement of work fixes the outline at RTL
freeze, and the locked limits hold the die area to run 11's. The check now:

* fails on a core that is not the outline of the settings (565 rows of 4,449
  sites); on a copy of the settings with 4,448 sites it failed with
  ``FAIL core is 2135.52 x 2135.70 um, not the outline fixed at freeze,
  2135.04 x 2135.70 um``;
* fails above the band, as before;
* below the band, writes the figure out as a waiver and counts it in its
  last line, and the README lists it. On run 19's routed layout:

.. code-block:: text

   waived utilization 53.3% placed, 53.3% with 0% growth, target 56.0%: 0.7 points below the target band in the outline fixed at freeze, after the RTL change since the freeze
   check_floorplan: all rules met, 1 waived

On the placed layout (the CI check, with 10% growth still to come) it reads
51.5% placed and 54.3% with growth, inside the band.

Mutant 31
---------

The mutant that inverts bit 14 of the value written to ``RATE_BASE_HI``
survived every bench run. Its mux also feeds the register's hold value, so
the bit flips on every write to another register as well. The spi case
wrote all 21 RW registers and then read them back, so each read of
``RATE_BASE_HI`` came after 13 other writes, and 14 inversions in all left
the value right; a search configuration writes the rate words with an even
count after it too. The spi case now writes each RW register, reads it back
at once, writes the next register, and reads the first again. Mutant 31 then
fails bench run test=spi:

.. code-block:: text

   BENCH FAIL register 11 read 7c5a, expected 3c5a under mask ffff at 55304.0 ns

With that case, sign-off's function checks on commit a308d43
(``--only bench,coverage,mutants``): bench 18 of 18 items, coverage 99.7% of
lines and 99.3% of branches, mutants 30 of 30 and 19 of 20 in control logic.
Mutant 22 was caught there by test=workload; 99 survives as before.

Run 19
------

Run 19 is the flow of commit 0950684 on the RTL of run 17, at 8 threads, from
synthesis to the ECO stage. Its routed DEF is byte for byte run 17's. The ECO
stage found nothing to repair in timing or limits and one
trunk net with faults:

.. code-block:: text

   eco: before func slow setup WNS 0.588 ns TNS 0.00 ns, hold WNS 0.247 ns TNS 0.00 ns
   eco: before func fast setup WNS 1.235 ns TNS 0.00 ns, hold WNS 0.107 ns TNS 0.00 ns
   eco: before 1 clock trunk nets with faults of the trunk rule
   eco: after func slow setup WNS 0.588 ns TNS 0.00 ns, hold WNS 0.247 ns TNS 0.00 ns
   eco: after func fast setup WNS 1.235 ns TNS 0.00 ns, hold WNS 0.107 ns TNS 0.00 ns
   eco: 0 cells resized, 0 buffers inserted, 0 cells removed, 1 nets rerouted, 1 of them trunk nets
   check_trunk: PASS 182 trunk nets at twice the minimum width and spacing on Metal3 to Metal5

These slacks are the router's extraction with the port nets joined without
wire. Only the flow, the trunk check and the floorplan check were run on
run 19; the full sign-off of the same RTL and flow is the release run
(``13_release.rst``).
