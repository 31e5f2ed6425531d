Run 11 and the second full sign-off run
=======================================

Run 11 takes the chip from the RTL of commit 401af9a to a filled GDS with the
flow of commit 0fd8321 at eight threads, and the GDS with the fill of commit
4df9478. Synthesis to detailed routing took about four minutes, and the GDS
with its fill 26 minutes. The RTL is frozen at commit 401af9a, and the die
and core outline of run 11 (die 2,861.28 by 2,861.46 um, core 2,135.52 by
2,135.70 um) is fixed from then on.

Reset crossing
--------------

The first full run (``full1``) found ``rst_n`` reaching all 9,558 flops of
the core and ADC domains in func and bist, past the reset synchronizers.
The layout showed why. Synthesis had built the synchronizers' test bypass
(``test_mode ? rst_n : stage2``) as three NAND gates, one of them the
consensus term ``rst_n & stage2``. The function is the same, but with
``test_mode`` held at 0 that term still joins ``rst_n`` to the reset tree.
The bypass is now an instantiated multiplexer cell, which synthesis keeps,
and the crossing check passes in every mode (``flow3_layout`` and
``full2``).

The new cell brought a mutant that the bench did not kill: the ADC
synchronizer's bypass input held at 1, so that ``rst_n`` in test mode would
not clear the ADC receiver. The reset_core run now ends with a chip reset in
test mode (commit 061578e). It aligns the receiver, resets the chip with
``test_mode`` high and ``scan_clk`` running, and expects the next fsync to
align the receiver without a sync error. The run passes on the RTL, and on a
copy of the RTL with that mutant it fails with ``register 03 read 0080``.

Equivalence
-----------

The placed netlist of run 11 was left undecided by the equivalence job
after 300 s and again after 1,500 s, on the front end's filter outputs and
the Doppler loop's rate word. Synthesis now writes its inner stages, which
leave the netlist unchanged (the same file byte for byte), and the job reads
them as hints. The proof then took 33 s. The scan output pads are tied low
in the netlist's copy rather than removed on both sides, so that the stages
match the reference; with that edit left out, the job ends
``NOT-EQUIVALENT`` at the four pads.

Fill on the grid
----------------

The fill tool placed each area's lattice from the area's corners, which lie
off the 5 nm grid wherever keep-outs cut corners. Those areas are now filled
again, shrunk by one grid step, with each placement rounded to the grid.
On the GDS of the previous final flow this left 0 fill shapes off the grid
(7,483 before), with the same bar count on every layer and fill area within
0.1%. The kit's density check passed on every rule, and its off-grid table
reported only 7,168 Metal1 pin markers inside the kit's SRAM view, which
sign-off treats as a black box. The fill script now fails where any fill
shape is off the grid. It did so on a copy without the rounding and on a
test layout with one stray shape.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran the sign-off command on run 11
(run ``full2``, commit 48a83b6) and then the project's own checks.

.. code-block:: text

   PASS  lock         2 of 2      PASS  design       14 of 14
   PASS  bench        15 of 15    PASS  size         2 of 2
   PASS  placement    3 of 3      PASS  structure    6 of 6
   PASS  antenna      1 of 1      PASS  grid         11 of 11
   PASS  coverage     3 of 3      PASS  crossings    11 of 11
   PASS  parasitics   3 of 3      PASS  equiv        6 of 6
   PASS  electrical   28 of 28    PASS  corners      15 of 15
   PASS  slack        63 of 63    PASS  macros       15 of 15
   PASS  exceptions   3 of 3      PASS  clocks       27 of 27
   PASS  constrained  26 of 26    PASS  sdc          32 of 32
   PASS  power        5 of 5      PASS  gatesim      18 of 18
   PASS  mutants      2 of 2      PASS  ir           2 of 2
   PASS  routing      6 of 6      PASS  rtl          7 of 7
   FAIL  lvs          25 of 26    FAIL  drc          3 of 4
   PASS  goals        1 of 1      FAIL  record       0 of 1
   N/A   frozen, rebuilt, levels, faults (nothing configured)
   fail pending/*: nothing fails under the pending row malvern_rake:lvs:*: remove the row
   fail pending/*: nothing fails under the pending row malvern_rake:drc:*: remove the row
   note: not counted: 843 markers inside black boxes, where a bond pad meets its I/O cell

The DRC deck took 88 minutes of the run and the whole target 97. The only
failures were pending rows with nothing left under them: LVS, DRC and the
record now pass, and their rows were removed. Mutants caught 27 of 30 and
19 of 20 in control. The survivors were the ADC bypass mutant above
(found in this run, and the reason for the new test-mode reset), a lane
register without reset (``shadow_bin``, 22), ``bist_request`` held at 0 in
the start of tracking (27) and the search's end-of-bin condition held true
for ``record_bin`` (99). By reading the RTL, not by a proof: ``shadow_bin``
is loaded with each pass's shadows before anything reads it, so its reset
value is never seen. Mutant 27 differs only if the first common write after
``track_enable`` rises falls in the first cycle of ``bist_request``, and no
run places a BIST start in that one cycle. ``record_bin`` taking ``sum_bin``
in every cycle differs only if ``sum_bin`` changes while a bin's records are
still being sent, which takes far less than a pass.
The ``rtl`` check rests 737 of 32,795 compare points, products of the
combiner, on 20,000 random cycles and says so. The final run
(``full3``, the same target at commit fc28ab3, 85 minutes) followed on the
same layout and passed.

.. code-block:: text

   PASS  lock         2 of 2      PASS  design       14 of 14
   PASS  bench        15 of 15    PASS  size         2 of 2
   PASS  placement    3 of 3      PASS  structure    6 of 6
   PASS  antenna      1 of 1      PASS  grid         11 of 11
   PASS  coverage     3 of 3      PASS  crossings    11 of 11
   PASS  equiv        6 of 6      PASS  parasitics   3 of 3
   PASS  electrical   28 of 28    PASS  slack        63 of 63
   PASS  corners      15 of 15    PASS  macros       15 of 15
   PASS  constrained  26 of 26    PASS  clocks       27 of 27
   PASS  exceptions   3 of 3      PASS  sdc          32 of 32
   PASS  gatesim      18 of 18    PASS  power        5 of 5
   PASS  mutants      2 of 2      PASS  routing      6 of 6
   PASS  ir           2 of 2      PASS  rtl          7 of 7
   PASS  lvs          25 of 25    PASS  drc          3 of 3
   PASS  goals        1 of 1
   N/A   frozen, rebuilt, levels, faults (nothing configured)
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.55664 hold_slack_ns=0.080572 power_mw=47.958 synth_cells=82733
   SIGNOFF PASS malvern_rake: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

LVS compared 263,539 instances, 96,482 nets and 48 ports with no open,
short or port fault. Mutants caught 28 of 30 and 19 of 20 in control; the
ADC bypass mutant is now caught, and 22, 27 and 99 survive as before. The
figures written to ``runs/signoff.csv`` equal those of ``full2``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on run 11, in ``full3``
   * - Scan shift through every chain at 25 MHz
     - passes, 4 chains of 2,774 bits (2,517 and 2,518 flops)
   * - BIST on the routed netlist
     - passes, and with a stuck bit reports ``BIST_FAIL_MAP`` 0x0200
   * - Four-state, no unknown control output after reset
     - passes on the RTL and the netlist, 5,800 samples of 11 outputs
   * - Clock trunk at twice width and spacing
     - passes, 156 trunk nets on Metal3 to Metal5
   * - Floorplan and scan rules on the routed layout
     - passes, all rules met
   * - Supply EM at the workload's current
     - passes, worst Metal1 at 50.0% of the allowed 40% of the LEF limit
   * - Equivalence of the placed netlist with the RTL
     - passes in 33 s

The SDC limits no clock-path slew, so no clock slew script was written;
sign-off's clock check reads the clock slew against the kit's limit. No ECO
stage was run: the routed layout had no router violation, no antenna and
no timing miss left to mend.

The kit's antenna deck was also run by hand on the GDS of run 11 with the
diodes' credit taken away, to see nets into the SRAMs that sign-off's
antenna check cannot see (57 minutes). It reported no violation on any of
its 31 rules.

Open
----

* The cell count is 2.4 times the plan's estimate (78,859 without buffers
  and ties), at 16 lanes.
* The placement-stage timing target is met by the register paths
  (-0.27 ns) but not by the SPI input ports (-1.08 ns under an ideal SCK),
  which close after the clock tree (run 10).
* The Doppler discriminator works on gain-weighted prompts (review R30), and
  the ADC ports leave reset with a skew between them (R27, R29).
* The equivalence job lets an x of the RTL take any value, because the code
  bit function can read past the 511-entry table.
* Mutant survivors 22, 27 and 99 have no test that kills them; the reasons
  above come from reading the RTL.
