Runs 23 and 24, release 1.2
===========================

Release 1.2 changes the function after RTL freeze. Both tracking loops
divide their errors by the prompt power (review rows R32, R33 and R49 to
R54, and the delay-loop gain of the specification's Fingers section), so one
register setting holds the loop requirements over 30 dB of signal level and
from one finger to 32. The outline, pads, macro places and power grid are
release 1.1's (551 rows of 4,339 sites, die 2,808.48 by 2,808.54 um), and the
flow and its settings did not change. The read-back of the chip's timing
models at the board now judges slack against the chip's own port budgets
(R55).

The change in cells
-------------------

Synthesis of the changed RTL, counted by unit at the floorplan stage
(``reports/units.rpt``) against release 1.1's release run:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1 cells
     - Release 1.1 um2
     - Release 1.2 cells
     - Release 1.2 um2
   * - ``rake_core``
     - 625
     - 4,667
     - 593
     - 4,670
   * - ``top``
     - 1
     - 7
     - 1
     - 7
   * - ``u_adc_rx``
     - 680
     - 14,987
     - 667
     - 14,804
   * - ``u_clk_rst``
     - 11
     - 301
     - 11
     - 301
   * - ``u_code_gen``
     - 819
     - 11,988
     - 826
     - 12,059
   * - ``u_combiner``
     - 7,954
     - 107,968
     - 8,970
     - 116,911
   * - ``u_derotator``
     - 6,193
     - 71,861
     - 6,254
     - 72,070
   * - ``u_doppler_loop``
     - 4,592
     - 52,325
     - 5,112
     - 57,607
   * - ``u_farrow``
     - 10,678
     - 124,384
     - 10,645
     - 124,481
   * - ``u_finger``
     - 12,026
     - 165,989
     - 13,013
     - 176,672
   * - ``u_front_end``
     - 6,731
     - 103,493
     - 6,775
     - 103,530
   * - ``u_history``
     - 1,711
     - 43,556
     - 1,692
     - 43,370
   * - ``u_lane_array``
     - 6,984
     - 139,043
     - 6,952
     - 139,540
   * - ``u_mbist``
     - 852
     - 11,233
     - 871
     - 11,396
   * - ``u_ncs``
     - 2,731
     - 48,043
     - 2,733
     - 48,089
   * - ``u_out_fmt``
     - 1,563
     - 26,681
     - 1,491
     - 26,236
   * - ``u_peak_search``
     - 969
     - 15,662
     - 1,013
     - 16,023
   * - ``u_replay``
     - 7,286
     - 117,114
     - 7,287
     - 117,437
   * - ``u_spi_regs``
     - 2,245
     - 38,233
     - 2,278
     - 38,797
   * - Total
     - 74,651
     - 1,097,536
     - 77,184
     - 1,123,999

The new logic adds 2,533 cells and 26,463 um2 (2.4%). The power pass, its
packing into the gain word and the power sum sit in ``combiner``, the
normalization, the table and the level test in ``doppler_loop``, and the
power, the leading ones, the level test and the stored level of each dump in
``finger``. The other units moved by less than 1%.

Run 23 and the utilization band
-------------------------------

Run 23 laid out the first version of the RTL in release 1.1's outline from
synthesis to the final layout in about 6 minutes at 8 threads. Its timing
was met at every stage (global route +0.448 ns at slow, +0.047 ns hold at
fast), the router left no violation, but the final layout held 1,421,931 um2
of cells, 32,050 more than release 1.1's, and the floorplan check failed:

.. code-block:: text

   FAIL utilization 56.73% placed, 56.73% with 0.0% growth, target 56.0% within 0.5 points

Read by unit from the final DEF, ``combiner`` had grown by 13,554 um2,
``finger`` by 10,921 and ``doppler_loop`` by 7,815. Run 23's RTL already kept
X and W in their accumulators until the next period's first dump, four or
more cycles after the Doppler loop reads them, instead of copying them into
period registers. It still held the sum of a dump's two powers in a 41-bit
register at stage 3 and added it into W at stage 6 with X. W now takes both
powers at stage 3, where the power products and the stored power meet, which
removes that register and one adder without changing any figure of the model
(all twelve bench runs passed unchanged). ``combiner`` fell by 12,771 um2 at
synthesis. The band was left as it is.

Run 24, judged at placement and global route
--------------------------------------------

Run 24 is the layout of commit 7228d4b, built the same way, and is the layout
of release 1.2. Its placement holds 1,310,113 um2 of movable cells (55.2%
with the macros; release 1.1's placement 1,271,163, 54.3%).

.. code-block:: text

   flow: place func_slow setup WNS -1.182 ns TNS -35.47 ns, hold WNS -0.679 ns TNS -352.16 ns
   flow: cts func_slow setup WNS 0.076 ns TNS 0.00 ns, hold WNS 0.266 ns TNS 0.00 ns
   flow: grt func_slow setup WNS 0.611 ns TNS 0.00 ns, hold WNS 0.235 ns TNS 0.00 ns
   flow: grt func_fast setup WNS 1.234 ns TNS 0.00 ns, hold WNS 0.107 ns TNS 0.00 ns
   [INFO GRT-9010] 701 gcell edges exceed the adjusted capacity by 1052 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   flow: route func_slow setup WNS 0.634 ns TNS 0.00 ns, hold WNS 0.213 ns TNS 0.00 ns
   pass utilization 56.44% placed, 56.44% with 0.0% growth, target 56.0% within 0.5 points

At placement the only misses at the slow corner are the ``spi_cs_n`` input
paths, whose budget counts clock latency that only the tree brings, as in
every release; register paths had 1.30 ns or more. Global routing had no
overflow. Its congestion against the adjusted capacity by layer, from a
verbose global route of each run's clock-tree database:

.. list-table::
   :header-rows: 1

   * - Layer
     - Release 1.1 usage
     - Release 1.1 edges over
     - Run 24 usage
     - Run 24 edges over
   * - Metal2
     - 23.26%
     - 541
     - 25.08%
     - 830
   * - Metal3
     - 21.93%
     - 381
     - 22.03%
     - 249
   * - Metal4
     - 17.48%
     - 69
     - 20.23%
     - 129
   * - Metal5
     - 13.27%
     - 248
     - 13.45%
     - 109
   * - All, tracks over
     - 17.38%
     - 1,239
     - 18.44%
     - 1,317

The tightest area is now at (1,555, 576) um, east of the finger-state SRAM,
at 103% of what detailed routing can fill, and no part of the die is above
100%; release 1.1's tightest was the west mouth of the channel between the
finger-state and gain SRAMs at 118%. The layout picture shows the same
arrangement as release 1.1.

The worst setup paths of the new logic, on the final layout at the slow
corner on the max RC corner:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
   * - ``doppler_loop``: ``rate_low`` through the error sum, the
       ``KI_SHIFT`` shift and the filter adds to ``control[27]``
     - +1.016
   * - ``combiner``: gain read data through the four-way factor select and
       the multiplier to ``product_x[39]``
     - +0.942
   * - ``finger``: ``a_prompt_i`` through the operand select and the
       multiplier to ``x1_product_i[37]``
     - +1.113

The ECO stage's table of the final layout (``reports/eco_corners.tsv``)
beside sign-off's in record run 24:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - ECO setup
     - Sign-off setup
     - ECO hold
     - Sign-off hold
   * - func, slow
     - 0.639
     - 0.638
     - 0.297
     - 0.297
   * - func, fast
     - 1.268
     - 1.269
     - 0.110
     - 0.110
   * - shift, slow
     - 5.293
     - 5.293
     - 0.297
     - 0.297
   * - shift, fast
     - 8.027
     - 8.026
     - 0.110
     - 0.110
   * - bist, slow
     - 0.639
     - 0.638
     - 0.297
     - 0.297
   * - bist, fast
     - 1.268
     - 1.269
     - 0.110
     - 0.110

They agree within 1 ps. Hold at the fast corner is above the ECO's 0.05 ns
margin, so the ECO repaired no timing on this layout. The worst setup slack
of the chip, +0.638 ns, is the ``spi_cs_n`` recovery into the SPI bit
counter. The worst register path, +0.942 ns, is the new logic's worst, the
gain read through the four-way factor select of ``combiner``'s multiplier.
The worst hold slack, +0.110 ns, is the memory enable of the even sum SRAM.

The models at the board
-----------------------

The read-back of the late and early models now takes the functional SDC
view at the model's ports, with ``out_clk`` as the generated clock on its
port, the 15 ns output budget, the ADC and SPI budgets and the 10 pF loads,
and fails on a negative slack (commit ef0febf). The bus is launched on the
falling edge of the divided clock two ``clk`` periods before ``out_clk``
rises, so the read-back sets a multicycle of 2 for setup and 3 for hold from
``core_clk`` to ``out_clk``. The models' clock-tree arcs are now derated as
the other arcs and compared with the flat netlist. Worst slack per interface
in the views of record run 24, func mode (bist gives the same), in ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - ADC setup / hold
     - SPI inputs setup / hold
     - ``spi_miso`` setup / hold
     - Bus setup / hold
   * - slow
     - 39.899 / 1.622
     - 0.409 / 0.970
     - 2.122 / 26.098
     - 0.034 / 16.201
   * - typical
     - 43.074 / 0.974
     - 0.917 / 0.564
     - 5.062 / 23.533
     - 0.683 / 16.306
   * - fast
     - 44.798 / 0.636
     - 1.204 / 0.342
     - 6.558 / 22.291
     - 1.022 / 16.422

Every slack is positive. The bus setup slack at the board, +0.034 ns at the
slow corner, lies 0.62 ns under sign-off's +0.650 ns on the flat netlist.
The models are built to lie on the safe side, and this difference was not
broken down further.
Before the change the read-back of release 1.1's own models read setup
-0.301 and hold -0.706 ns against bounds of its own. ``views_compare``
passed on 468 figures, 48 of them clock-tree arcs, with the late
clock-to-output and the largest clock-tree delay equal to the flat
netlist's and the rest 0.09 to 0.29 ns beyond it. Before the change the
writer's clock-tree arcs were optimistic by up to 0.51 ns at the slow
corner. Left out of the read-back, and judged only by sign-off on the flat
netlist: the bounds of ``rst_n``, ``scan_in``, ``irq``, ``bist_done``,
``bist_fail`` and ``scan_out``, which ignore the chip's clock latency, and
the shift mode, which has no model.

Record run 24 and the release run
---------------------------------

Record run 24 is ``make signoff SIGNOFF_FLAGS=--record`` on commit e39f06c
in the build folder of run 24, whose stages were all up to date, so the
target made the GDS, the picture and the views and then ran sign-off and the
own checks, in 78 min 15 s at 8 threads:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 825 s
   PASS  mutants      2 of 2 items passed, 1027 s
   PASS  rtl          7 of 7 items passed, 1288 s
   PASS  lvs          26 of 26 items passed, 2689 s
   PASS  drc          3 of 3 items passed, 3992 s
   SIGNOFF PASS malvern_rake: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   pass utilization 56.44% placed, 56.44% with 0.0% growth, target 56.0% within 0.5 points
   check_scan_shift: PASS
   check_bist_gate: PASS
   check_four_state: PASS
   check_trunk: PASS 175 trunk nets at twice the minimum width and spacing on Metal3 to Metal5
   check_em: PASS every segment and via under 0.4 of the LEF limit at 1 times the run's current, worst TopMetal1 at 57.4% of the allowed

Every own check passed in the same target. Sign-off's ``rtl`` check rests
574 of 32,885 compare points, among them bits of the new power sum, on 64
random runs of 20,000 cycles, with no difference; the project's own
equivalence proof of the placed netlist with the RTL is complete and passed
in the test command on commit e39f06c. Coverage read 99.7% of lines and
99.4% of branches, and the mutants 30 of 30 and 19 of 20 in control logic;
the survivor is mutant 99 in ``peak_search``, as in every release. The
record's figures are in ``runs/signoff.csv`` (commit 1a1effe).

The release run is ``make signoff SIGNOFF_FLAGS=--release`` from a fresh
clone of commit 1a1effe with an empty ``build/`` (a link to an empty folder),
in 75 min 2 s for the whole target at 8 threads. It built the layout from
synthesis, and its final DEF is byte for byte run 24's:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1696 s
   PASS  lvs          26 of 26 items passed, 2090 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS malvern_rake: 30 passed; not applicable: frozen, rebuilt, levels, faults
   pass utilization 56.44% placed, 56.44% with 0.0% growth, target 56.0% within 0.5 points
   check_scan_shift: PASS
   check_bist_gate: PASS
   check_four_state: PASS
   check_trunk: PASS 175 trunk nets at twice the minimum width and spacing on Metal3 to Metal5
   check_em: PASS every segment and via under 0.4 of the LEF limit at 1 times the run's current, worst TopMetal1 at 57.4% of the allowed

The views passed as well. The release bars leave out the kit's extra DRC
rules, which ran in record run 24.

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures are from its release run (the layout of release 1.1
after the trunk fix, figures equal to record run 22's but for the trunk),
release 1.2's from record run 24.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Cells from synthesis, logic without buffers and ties
     - 74,695, 71,826
     - 77,228, 74,348
   * - Registers
     - 10,022
     - 10,100
   * - Placed cells, cell area
     - 88,872, 1,385,369 um2
     - 91,584, 1,409,399 um2
   * - Utilization, band 55.5 to 56.5%
     - 55.89%
     - 56.44%
   * - Wire length, vias
     - 4.718 m, 683,500
     - 4.743 m, 715,999
   * - Setup func / bist, slow / typical / fast
     - +0.414 / +1.037 / +1.251
     - +0.638 / +1.059 / +1.269
   * - Setup shift, slow / typical / fast
     - +5.225 / +7.033 / +8.023
     - +5.293 / +7.055 / +8.026
   * - Hold func / bist, slow / typical / fast
     - +0.293 / +0.147 / +0.063
     - +0.297 / +0.178 / +0.110
   * - Hold shift, slow / typical / fast
     - +0.293 / +0.147 / +0.063
     - +0.297 / +0.178 / +0.110
   * - Clock latency, skew, port skew, slew
     - 3.11 ns, 0.73 ns, 0.62 ns, 56 ps
     - 3.18 ns, 0.71 ns, 0.63 ns, 57 ps
   * - Power at the peak workload (clock, pads)
     - 59.80 mW (15.26, 3.86)
     - 59.82 mW (14.54, 3.90)
   * - IR drop at 1.25 times, VDD / VSS
     - 0.749% / 0.460%
     - 0.777% / 0.471%
   * - Supply EM at 1.25 times, worst share of the LEF limit
     - Metal1 30.8%
     - TopMetal1 28.7%, Metal1 28.6%
   * - Clock trunk nets at twice width and spacing
     - 151, no fault
     - 175, no fault
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - Models at the board, worst setup / hold
     - -0.301 / -0.706 (own bounds, not judged)
     - +0.034 / +0.342 (the chip's port budgets)

The new logic cost 24,030 um2 of cells in the final layout and 0.55 points of
utilization, within the band. The worst setup slack grew by 0.22 ns and the
worst hold slack by 0.047 ns; the worst paths of release 1.2 lie outside the
new logic, whose worst has +0.942 ns. Why the slacks grew, why the trunk has
24 more nets and why the power barely moved were not analysed.

Not checked or open
-------------------

* The quarter-turn pull-in limit is not run, because it coincides with the
  1/8-sample limit only at ``CARR_RATIO`` 0.5, a carrier at the Nyquist
  frequency of the ADC frames. A register write that lands inside the 12
  cycles of an update, and writes of ``DLL_SHIFT``, ``TRACK_LEN`` and the
  nominal words during tracking, are not run.
* The bench's tracking sessions run at bit clocks 12 to 30 times the
  specified one, where the reference model's rule for which output first
  takes new words does not hold. They place their fingers where the order
  changes no record, and the spi run holds the loops (R56).
* The utilization is 0.06 points inside the band's upper edge. A further
  change of the RTL of this size needs cells taken out elsewhere or a new
  outline.
* Mutant 99 survives, as in every release.
