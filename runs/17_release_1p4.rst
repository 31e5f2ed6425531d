Runs 30 to 33, release 1.4: the output bus through the models, and power
========================================================================

Release 1.4 keeps the function of releases 1.3 and 1.2 cycle for cycle at the
ports, in release 1.3's outline. Its flow changed first, because release
1.3's Liberty models missed the output bus at the board by 0.269 ns at the
slow corner; its RTL changed after the freeze because of release 1.3's power
report (44.78 mW at the peak workload). The testbench and its cases of
release 1.2 are the locked files and did not change.

Where the power is, before any change
-------------------------------------

``make report_power`` (``flow/report_power.tcl`` and ``flow/report_power.py``)
shares sign-off's power by instance (the power check's table, typical corner,
bench run test=workload between ``peak_from_ns`` and ``peak_to_ns``) out by
group, unit, clock tree level and clock gate, with the flops' clock-pin power
by unit and each pad's slew, load and driving register. Its total must equal
sign-off's within 1 uW. ``make enable_duty`` runs the workload with
``tests/power/enable_duty.sv`` bound into the locked bench and counts, for
each register group, the core cycles of the power window (10,228 of them,
119,261 to 206,301 ns) in which its load enable is high: that is when a gate
on it would be open, whatever the register's value does.

Release 1.3 is record run 29's layout and power check. Release 1.2 was rebuilt
from commit 1a1effe (``make eco THREADS=4``; its final timing report has the
checksum of the original build's) and put through ``signoff run --only
power``, since its records give no groups.

.. list-table:: Power at the peak workload by group (mW)
   :header-rows: 1

   * - Group
     - Release 1.2
     - Release 1.3
   * - Clock network (tree cells, gates, test muxes)
     - 14.542
     - 10.819
   * - Sequential (flops)
     - 35.903
     - 23.233
   * - Combinational
     - 4.134
     - 4.089
   * - Macros
     - 1.339
     - 1.339
   * - Pads
     - 3.899
     - 5.301
   * - Total (leakage 0.020 in both)
     - 59.816
     - 44.780

By unit, release 1.3: the clock tree's 2,032 buffers and inverters 10.554 mW,
``u_lane_array`` 5.668, pads 5.301, ``u_history`` 4.376, ``u_farrow`` 4.274,
``u_replay`` 3.885, ``u_finger`` 3.177, ``u_ncs`` 1.661, ``u_combiner``
1.374, every other unit under 1.05.

.. list-table:: The core clock tree by level, release 1.3 (release 1.2), cells and mW
   :header-rows: 1

   * - Level
     - Cells
     - Power
   * - Trunk (non-leaf nets above every gate)
     - 149 (183)
     - 3.191 (3.417)
   * - Gates
     - 118 (27)
     - 0.255 (0.071)
   * - Branch (non-leaf nets below a gate)
     - 378 (160)
     - 1.161 (0.972)
   * - Leaf (nets at register and SRAM clock pins)
     - 1,447 (1,496)
     - 6.119 (9.989)

The flops take 23.05 mW of internal power, which their clock pins dominate:
an ungated flop on the core clock takes about 5 uW with no data activity. Of
10,096 flops, 3,250 were clocked every cycle; ``u_history`` took 2.95 mW of
ungated flop power, ``u_replay`` 2.87, ``u_finger`` 2.49, ``u_ncs`` 1.59 and
``u_combiner`` 1.24. The largest ungated group was the twelve SRAM wrappers'
address, write data and read capture registers (1,126 flops, 5.19 mW), which
loaded in every cycle.

Of release 1.3's 118 gates, 97 were open in under 1% of the window's cycles,
9 in 1 to 10%, 2 in 10 to 99% and 10 in 99% or more. Valued at the power of
their groups clocked every cycle, six of these saved less than they cost (-1.4
to -5.5 uW each): ``u_replay.u_cycle_count_gate``, ``u_replay.u_count_gate``,
``u_derotator.u_search_gate``, ``u_code_gen.u_active_gate``,
``u_derotator.u_datapath_gate`` and ``u_out_fmt.u_clock_gate``, the last
being the gate that makes the forwarded output clock.

The pads
~~~~~~~~

The pads took 5.301 mW in release 1.3 against 3.899 mW in release 1.2, and
the whole rise is one pad. ``scan_out[1]`` took 1,448.2 uW against 0.7 uW:

.. code-block:: text

   pad                 r1.2_uW   r1.3_uW  driving register in r1.2 (um)         in r1.3 (um)
   u_pad_scan_out_1        0.7    1448.2  u_finger.queue_sample[3][17] (1057)  u_farrow.mu_stage1[1] (1509)
   u_pad_scan_out_0       31.3       0.0  u_finger.x1_product_i[31] (840)      u_mbist.bist_request (1044)
   u_pad_scan_out_3       14.2       0.0  u_farrow.d1_stage3[1][1] (2668)      u_ncs.square_previous[19] (2747)
   all signal pads      3898.3    5300.1
   (out_clk 3,634 uW and spi_miso 124 uW in both)

The RTL ties each scan output low; the chain stitching replaces that tie
with the last flop of the chain, which in function mode drives the pad and
its 10 pF board load. Which flop ends a chain was left to the placement. In
release 1.3 chain 1 ended on the Farrow's fractional phase, which changed in
2,038 of the window's 10,228 cycles (0.199 a cycle, as sign-off's own
activity for the port); at that rate 10 pF takes about 1.27 mW of switching,
and the pad's own power the rest. Its core-side pin had 0.53/0.44 ns of
rise/fall slew on a 0.186 pF load.

The output interface (runs 30 and 31)
-------------------------------------

Release 1.3's models read the bus 0.66 ns below the flat netlist, because
they time the clock path that the bus registers and ``out_clk`` share late for
one and early for the other. In release 1.3 that path ran from the clock pad
through the whole core tree (3.6 ns) to the divider, then the test clock mux,
the output gate and its tree, and the bus registers stood up to 1.4 mm from
their pads.

Run 30 (commit cebb78c) places every register that drives an output pad or
takes its D input from an input pad at the core edge in front of its pad
(``flow/port_registers.tcl``, found from each pad's core-side pin; 25
registers), with the divider, the test clock mux, the output clock gate and
the falling-edge inverter at the ``out_clk`` pad; after the tree is built the
divider takes its clock from the core clock mux through four buffers of its
own (1,098 um), and each chain ends on a gated configuration register of the
SPI block, quiet in function mode. The clock-tree database showed the flat
bus at +0.479 ns and the models at -0.121 ns at the slow corner (``make
views_cts``; models' loss 0.600 ns): the registers at their pads and the short
divider path recovered about 0.1 ns of the loss, as the plan's review
expected, not enough.

The margin was then set before run 31: the models' setup slack of the bus at
the slow corner must be at least +0.15 ns, that is the flat slack must exceed
the models' loss by 0.15 ns, on the clock-tree database and on the routed
layout. Run 31 adds a delay cell and a buffer ahead of the ``out_clk`` pad
(``sg13g2_dlygate4sd3_1``, ``sg13g2_buf_8``), which moves the forwarded edge
about 0.7 ns later at the slow corner; the bus's hold at the board (output
delay minimum 0) had 16 ns to spare.

.. list-table:: Output bus setup at the slow corner (ns)
   :header-rows: 1

   * - Layout
     - Flat netlist
     - Models
     - Models' loss
     - Worst and best bit through the models
   * - Release 1.3, clock tree
     - +0.460
     - -0.242
     - 0.702
     - ``out_data[0]`` to ``out_valid`` (+0.088)
   * - Release 1.3, final (record run 29)
     - +0.392
     - -0.269
     - 0.661
     - ``out_data[5]``
   * - Run 30, clock tree
     - +0.479
     - -0.121
     - 0.600
     - ``out_data[15]`` to ``out_data[7]`` (+0.122)
   * - Run 31, clock tree
     - +1.163
     - +0.564
     - 0.599
     - ``out_data[12]`` to ``out_valid`` (+0.840)
   * - Run 31, final
     - +1.219
     - +0.671
     - 0.548
     - ``out_data[1]``

At the fast corner run 31's clock-tree database read +1.415 (flat) and
+1.156 ns (models, ``out_data[15]``). ``make views`` on run 31's routed layout
and GDS passed (555 s): LEF, SPEF, netlist, models and their comparison with
the flat netlist (468 figures on the safe side), and the read-back of every
port in the functional, BIST and shift modes.

.. list-table:: Run 31, worst slack of each port group at the board (ns): models / flat netlist
   :header-rows: 1

   * - Group
     - func slow
     - func typical
     - func fast
     - shift slow
     - shift fast
   * - Output bus setup
     - +0.671 / +1.219
     - +1.092
     - +1.316 / +1.537
     - budget met / +6.537
     - budget met / +11.250
   * - Output bus hold
     - +15.409 / +15.983
     - +15.819
     - +16.097 / +16.326
     - / +26.822
     - / +22.661
   * - ``spi_miso`` setup
     - +2.403 / +2.402
     - +5.215
     - +6.635 / +6.635
     - / +6.666
     - / +11.316
   * - SPI inputs setup (``spi_cs_n`` recovery)
     - +0.293 / +0.523
     - +0.830
     - +1.142 / +1.236
     - not used / +29.966
     - not used / +29.880
   * - SPI inputs hold
     - +1.072 / +1.372
     - +0.628
     - +0.387 / +0.533
     - / +8.239
     - / +9.215
   * - ADC inputs hold
     - +2.327 / +2.563
     - +1.434
     - +0.977 / +1.069
     - / +11.991
     - / +10.806

The BIST mode reads as the functional one. The bounds on ports that the chip
times against no clock, checked on the models' arcs: ``rst_n`` 17.02 ns
(slack +12.39 at slow; its arcs only releases at ``clk`` and ``adc_bclk``,
through the two reset synchronizers), ``scan_in`` 8.51 ns (+5.51),
``bist_done`` (+1.72), ``bist_fail`` (+1.53), ``irq`` (+1.99) and ``scan_out``
(+0.61 ns, on the flat netlist +1.97). ``scan_in[1]``'s chain starts on an
output bus register, whose clock is made inside the chip and which the models
relate to no pin, so the functional models carry no arc for it; scan inputs
are not driven outside shift, and in shift mode every tester port meets its
budget through the shift models (worst setup +2.38 ns at ``rst_n``, slow;
worst hold +2.42 ns at ``irq``, fast).

Distances from each port register to its pad pin (Manhattan, final layout of
run 31): the 18 bus registers 57 to 69 um, except ``out_data[1]`` 104 um and
``out_data[15]`` 148 um, whose pads face the south-east SRAM pair and the
odd sum SRAM; ``spi_miso`` 67 um, ``irq`` 55 um, ``bist_done`` and
``bist_fail`` 132 to 136 um (the south-east SRAM's keep-out), the output
clock gate 67 um. The input captures stood 54 um (``spi_mosi``), 60 and 172 um
(``adc_sdata[0]`` and ``[1]``, the second beside a history SRAM's keep-out)
from their pads after placement. ``spi_cs_n`` drives only asynchronous clears
and ``rst_n`` the reset synchronizers, so neither has a capture register to
move; the chains' scan outputs come from the quiet tails (835 to 1,137 um),
whose paths are shift paths with more than 25 ns to spare.

The SPI and ADC captures (P5). The ``spi_cs_n`` recovery into the SPI
shifter, release 1.3's worst setup path (+0.239 ns), read +0.314 ns at the
slow corner on run 31's clock-tree database and +0.523 ns on its final
layout; the ADC ports' hold read +0.229 ns at the fast corner on the
clock-tree database (``adc_rx.shift[16]``, whose capture now stands at its
pad) and +1.069 ns on the final layout, after global routing's port margin.
Hold delay cells on the ADC port paths: 130 in run 30 against 94 in release
1.3, the area counted below.

Sign-off's slack and clocks checks passed on run 30 (63 and 27 items; the
divider's early clock is not a port register's). Pads: sign-off's power check on run 31 read the pads at 3.852 mW (5.301 in
release 1.3), ``scan_out`` 0 uW on all four; the total was 44.087 mW, with the
clock network at 11.644 mW (10.819).

.. list-table:: Runs 30 and 31, final layouts (the flow's extraction)
   :header-rows: 1

   * - Run
     - Setup (slow)
     - Hold (slow / fast)
     - Cell area (um2)
     - Trunk check
   * - 30
     - +0.498
     - +0.319 / +0.118
     - 1,342,210
     - not run
   * - 31
     - +0.523
     - +0.325 / +0.117
     - not measured
     - FAIL: 42 narrow and 9 crowded shapes on one trunk net between the
       south-east SRAM pair, left by the ECO's second route of it

Taking the power out (run 32)
-----------------------------

Candidates came from release 1.3's power report: for each ungated register
group, the duty of its load enable in the window and its flops' internal power
with their share of the leaf buffers, the saving predicted as (1 - duty) times
that, less a gate and, for a group wider than 24 flops, a buffer of its own
tree. Three measures were taken besides the gates: the scan chains end on
quiet registers (run 30, the pads -1.45 mW), the clock tree's leaves take the
smaller cells (below), and gates that saved nothing came out.

Run 32 (commit 9fbd96c's RTL and flow: the gates of commit 6cb7ec8, the leaf
cells of commit 9fbd96c) took 32.227 mW in sign-off's power check against
release 1.3's 44.780, 28.0% less. The target was 40.3 mW or less (10%),
aiming at 38.1 (15%).

.. list-table:: Each new gate: predicted and measured saving (uW)
   :header-rows: 1

   * - Gate (flops, enable duty in the window)
     - Predicted
     - Release 1.3 group
     - Under the gate in run 32
     - Measured
   * - ``u_finger.u_table_gate`` (352, 1.3%)
     - 2,103
     - 2,131
     - 30
     - 2,101
   * - ``u_peak_search.u_rank_gate`` (168, 0.4%)
     - 1,063
     - 1,070
     - 6
     - 1,064
   * - ``u_replay.u_row_gate`` (320, 50.6%)
     - 994
     - 2,044
     - 1,059
     - 984
   * - ``u_ncs`` access (146, 2.5%) and read (128, 1.3%)
     - 929 and 822
     - 943 and 831
     - 27 and 13
     - 916 and 818
   * - ``u_finger`` memory access (70, 5.0%) and read (64, 2.5%)
     - 453 and 387
     - 470 and 399
     - 46 and 16
     - 424 and 383
   * - ``u_combiner`` memory access (70, 2.5%) and read (64, 1.3%)
     - 449 and 385
     - 460 and 391
     - 18 and 9
     - 442 and 382
   * - ``u_history`` channel 0 access (82, 10.1%) and read (64, 10.1%)
     - 424 and 337
     - 442 and 381
     - 61 and 44
     - 381 and 337
   * - ``u_history`` channel 1 access (82, 14.0%) and read (64, 13.9%)
     - 420 and 311
     - 443 and 369
     - 80 and 62
     - 363 and 307
   * - ``u_history`` channel 2 access (82, 15.1%) and read (64, 15.1%)
     - 416 and 300
     - 440 and 362
     - 87 and 65
     - 353 and 296
   * - ``u_history`` channel 3 access (82, 11.4%) and read (64, 11.4%)
     - 425 and 309
     - 445 and 356
     - 68 and 48
     - 378 and 308
   * - All new gates
     - 10,526
     - 
     - 
     - 10,237

Predicted is release 1.3's candidate table; release 1.3 group is the same
flops' internal power with their leaf share in record run 29; under the gate
is the gate, its tree and its flops' total power in run 32; measured is the
difference. Every new gate saves; the history channels' gates save 10 to 20%
less than predicted, because a bank of a channel also loads on its twin's
access. ``u_spi_regs``' 17 configuration gates became one (duty 0): the unit
fell from 0.651 to 0.448 mW, and 34 narrow configuration flops that loaded
through selects now sit behind the gate. The five gates taken out were valued
at -1.7 to -5.5 uW each in release 1.3. ``u_out_fmt.u_clock_gate`` reads
-1.9 uW and stays: it makes the forwarded clock.

The leaves of the clock tree (commit 9fbd96c) were judged alone on run 31's
placement: 43.854 mW against 44.087, the tree 11.351 against 11.644 mW, its
leaves 5.897 against 6.467 mW with 1,634 cells against 1,486, its trunk 3.999
against 3.342 mW with 322 cells against 155; the trunk check passed with 263
nets and the largest clock slew at a register was 100 ps as built.

.. list-table:: Power at the peak workload by group (mW)
   :header-rows: 1

   * - Group
     - Release 1.3
     - Run 32
   * - Clock network
     - 10.819
     - 7.938
   * - Sequential
     - 23.233
     - 15.119
   * - Combinational
     - 4.089
     - 4.009
   * - Macros
     - 1.339
     - 1.305
   * - Pads
     - 5.301
     - 3.855
   * - Total
     - 44.780
     - 32.227

By unit in run 32: the clock tree 7.681 mW (2,528 cells), ``u_lane_array``
5.683, ``u_farrow`` 4.219, pads 3.855, ``u_replay`` 3.074, ``u_history`` 2.262,
``u_derotator`` 1.266, ``u_finger`` 0.872, ``u_combiner`` 0.734, every other
unit under 0.45. The core tree by level: trunk 156 cells 2.890 mW, gates 114
0.244, branch 565 cells 1.153, leaf 1,726 cells 3.537. Run 32's final layout:
setup +0.425 ns (slow), hold +0.151 (slow) and +0.034 ns (fast, into the
finger-state SRAM's data input) at the ECO stage; 1,341,417 um2 of standard
cells, utilization 55.88%, the trunk rule met after the first ECO round, the
wrapper check passed (2,348 pins), and sign-off's slack, clocks and
electrical checks passed on it. The bus through the models on its clock-tree
database: +0.572 ns at slow (flat +1.212, loss 0.640 ns), +1.103 ns at fast.

What limits the saving now: the lane accumulators (about 1,700 flops under gates
open 99% of the window) and the Farrow datapath (548 flops, 99.8%) run in every
cycle of the peak workload, the replay rows load in half of its cycles, and
the forwarded clock's pad takes 3.6 mW into its 10 pF board load.


Sign-off: record run 33 and the release run
-------------------------------------------

Record run 33 is ``make signoff SIGNOFF_FLAGS=--record`` on commit 105a675, in
a build folder that held run 32's layout stages: their inputs were the same
files, so ``make eco`` had nothing to redo. It took 98 min 32 s and gave
SIGNOFF PASS with 29 checks (frozen, rebuilt, levels, faults and record not
applicable). While it ran, ``signoff run --record`` on the checks that make
the 16 figures wrote ``runs/signoff.csv`` in the same build (commit 544f765),
so that the release run could start early.

.. code-block:: text

   SIGNOFF PASS malvern_rake: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  bench        18 of 18 items passed      note: the runs took 51 s in all
   PASS  gatesim      24 of 24 items passed, 661 s
   PASS  mutants      2 of 2 items passed        30 of 30 caught; control 17 of 20 (3 proved equivalent)
                      survivors: 99 (peak_search record bin), 111 (replay sequence end), 112 (code_gen lookahead_info never reset)
   PASS  coverage     lines 99.758 %, branches 99.266 %
   PASS  lvs          26 of 26 items passed
   PASS  drc          3 of 3 items passed, 3710 s   (843 markers inside the kit's pad cells not counted)
   figures: setup 0.425879, hold 0.03414, clock latency 3.089, skew 1.330, port skew 0.740 ns, slew 67.5 ps

The project's own checks in the same target: floorplan (utilization 55.88%),
scan shift (four chains), BIST clean and with the stuck bit, four-state, trunk
(108 nets), wrappers (2,348 pins), EM, update window runs (8 of 8) and
lockstep (``LOCKSTEP PASS 80 comparisons``, releases 1.2 and 1.3) passed. Two
failed:

* ``make views``: its comparison of the models with the flat netlist failed
  on one figure of 468, ``out_clk``'s late falling clock-to-output at the
  typical corner, 4.91676 ns in the model against 4.916762 ns flat: the models
  print 10 fs steps rounded toward the safe side from a session of their own,
  and the two sessions gave the arc 4 fs apart. Every other views check
  passed, the bus among them (below). Commit 70cbbcd lets the comparison
  allow the 10 fs grain; run again with it on the record build's views it
  passed (468 figures), and it still fails a flat figure raised by 40 fs.
* ``make mutant_cases``: mutant 99 has neither a case nor a proof (111 killed
  by ``search_end``, 95 proved). Survivor 112 of this run's draw was given its
  proof afterwards (commit 566397e); survivors' numbers belong to each draw.

Through the models at the board, record run 33: the output bus's setup at
the slow corner +0.809 ns (``out_data[1]``; flat netlist +1.380 ns with the flow's
extraction), at the fast corner +1.343 ns; its hold +15.43 ns; the worst slack
at the board +0.472 ns (``spi_cs_n``, slow). The bench runs took 50.6 s in all (record run
29: 47.2 s), the machine shared with the release run's flow and a sign-off
run; the run that wrote ``runs/signoff.csv`` measured 41.8 s. Gate-level
simulation took 661 s (746 s in record run 29), the mutants 1,402 s (1,503 s).

The release run
~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit
544f765 with an empty ``build/`` (the machine shared with record run 33's
last checks): SIGNOFF PASS with 30 checks, the record check comparing all 18
figures with record run 33's, in 84 min 24 s for the whole target; its final
DEF is byte for byte record run 33's. Its own checks gave the record run's
results: floorplan, scan shift (4 chains of 2,526 flops, 2,782 bits), BIST
clean and with the stuck bit, four-state, trunk (108 nets), wrappers (2,348
pins), EM, update window runs (8 of 8) and lockstep (80 comparisons) passed;
the views failed on the same figure 2 fs inside the models' grain, and
commit 70cbbcd's comparison passed on this run's views (468 figures);
``make mutant_cases`` failed on mutant 99.

The release run proper is the second: ``make signoff SIGNOFF_FLAGS=--release``
from a fresh clone of commit 23d3abb (release 1.4) with an empty ``build/``:
SIGNOFF PASS with 30 checks, record 18 of 18, in 88 min 28 s for the whole
target, its final DEF again record run 33's. Every own check passed, the views
included (``views: PASS``), but ``make mutant_cases`` on mutant 99 (111
killed, 95 and 112 proved). A run from a clone of 70cbbcd had been started
before it and stopped during its GDS step; its results are not used.

.. code-block:: text

   SIGNOFF PASS malvern_rake: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed
   LOCKSTEP PASS 80 comparisons
   mutant_cases: 2 of 3 survivors covered, 1 missed (99)
   views_compare (commit 70cbbcd, on the first release run's views): PASS 468 figures at 3 corners
   second release run (23d3abb): views: PASS; mutant_cases: 3 of 4 survivors covered, 1 missed (99)

Release 1.3 against release 1.4
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (record run 29)
     - Release 1.4 (record run 33)
   * - Die, core
     - 2,789.76 x 2,789.64 um (7,782,426 um2), core 2,064.0 um
     - the same
   * - Utilization
     - 56.13%
     - 55.88%
   * - Standard-cell area
     - 1,352,053 um2
     - 1,341,449 um2 (-0.8%)
   * - Wire length
     - 4,657,432 um
     - 4,560,602 um
   * - Cells at synthesis
     - 70,377
     - 70,980
   * - Setup, func (slow / typical / fast)
     - +0.239 / +0.840 / +1.169 ns
     - +0.426 / +1.093 / +1.320 ns
   * - Setup, shift (slow / typical / fast)
     - +4.119 / +6.345 / +7.567 ns
     - +2.295 / +5.241 / +6.848 ns
   * - Hold, func (slow / typical / fast)
     - +0.265 / +0.130 / +0.057 ns
     - +0.151 / +0.086 / +0.034 ns
   * - Hold, shift (slow / fast)
     - +0.265 / +0.057 ns
     - +0.151 / +0.034 ns
   * - Clock latency, skew, port skew, slew
     - 3.62, 0.65, 0.58 ns, 61 ps
     - 3.09, 1.33, 0.74 ns, 67 ps
   * - Clock gates, tree cells
     - 118, 2,032
     - 114, 2,510
   * - Power at the peak workload
     - 44.78 mW
     - 32.23 mW (-28.0%)
   * - Static IR drop at 1.25 times (VDD / VSS)
     - 0.513% / 0.332%
     - 0.355% / 0.258%
   * - Supply EM, worst at 1.25 times
     - Metal1 20.3% of the LEF limit
     - Metal1 15.3%, TopMetal1 14.7% of the LEF limit
   * - Trunk nets
     - 110, no fault
     - 108, no fault
   * - DRC, LVS
     - 0, match
     - 0, match
   * - Bench runs in all, under sign-off
     - 47.2 s
     - 50.6 s (shared machine); 41.8 s in the run that wrote the figures
   * - Models at the board, bus setup at slow
     - -0.269 ns
     - +0.809 ns

The clock skew rose because the divider of the output clock is a core
register clocked early on its own branch (sign-off's clocks check passed).

IR and EM reports
-----------------

The IR and EM reports of record run 33's layout, which is the release run's
(``make ir_report`` and ``make em_report`` on record run 33's sign-off run):

.. code-block:: text

   Static IR drop and power of sign-off run build/signoff/malvern_rake (verdict PASS)
   Power check: pass; 32.23 mW on the run test=workload, mode func, corner typ_1p20V_25C
   Workload length 87.0 us, energy 2805 nJ

   | power group | mW | share |
   | internal | 20.895 | 64.8% |
   | switching | 11.312 | 35.1% |
   | leakage | 0.019 | 0.1% |
   | clock | 7.935 | 24.6% |
   | sequential | 15.119 | 46.9% |
   | combinational | 4.012 | 12.5% |
   | macro | 1.305 | 4.1% |
   | pad | 3.855 | 12.0% |
   | total | 32.227 | 100.0% |

   | unit or group | instances | mW | share |
   | clock tree buffers | 2510 | 7.511 | 23.3% |
   | u_lane_array | 6683 | 5.683 | 17.6% |
   | u_farrow | 10694 | 4.219 | 13.1% |
   | pads | 64 | 3.855 | 12.0% |
   | u_replay | 6242 | 3.074 | 9.5% |
   | u_history | 2199 | 2.262 | 7.0% |
   | u_derotator | 5777 | 1.266 | 3.9% |
   | u_finger | 11902 | 0.872 | 2.7% |
   | u_combiner | 8149 | 0.734 | 2.3% |
   | u_spi_regs | 2354 | 0.451 | 1.4% |
   | u_adc_rx | 705 | 0.419 | 1.3% |
   | u_mbist | 735 | 0.351 | 1.1% |
   | other top-level cells (repair, hold, antenna, fill, taps) | 157255 | 0.348 | 1.1% |
   | u_ncs | 2915 | 0.318 | 1.0% |
   | u_code_gen | 579 | 0.241 | 0.7% |
   | u_front_end | 6506 | 0.213 | 0.7% |
   | u_out_fmt | 914 | 0.204 | 0.6% |
   | u_doppler_loop | 4742 | 0.106 | 0.3% |
   | u_peak_search | 1004 | 0.046 | 0.1% |
   | rake_core, own cells | 709 | 0.031 | 0.1% |
   | u_clk_rst | 40 | 0.023 | 0.1% |

   Limit: 2% of 1.2 V (24.0 mV) at 1.25 times the workload's power, 1.6% at the workload's power
   | net | solver power mW | nodes | average drop mV | worst drop mV | worst at 1.25x mV | % of supply at 1.25x | use of limit | worst node |
   | VDD | 28.40 | 232632 | 2.86 | 3.41 | 4.26 | 0.355% | 17.8% | clkbuf_9_5_0_u_core__3232_/VDD on Metal1 at (1987.16, 1545.57) |
   | VSS | 28.40 | 232620 | 1.62 | 2.48 | 3.10 | 0.258% | 12.9% | clkbuf_leaf_3_u_core__3232_/VSS on Metal1 at (1624.56, 1897.95) |

   Current per supply pad at the workload's power and at 1.25 times it
   | net | pad | mA | mA at 1.25x |
   | VDD | u_pad_vdd_east_0 | 7.30 | 9.13 |
   | VDD | u_pad_vdd_north_0 | 1.21 | 1.51 |
   | VDD | u_pad_vdd_north_1 | 0.46 | 0.57 |
   | VDD | u_pad_vdd_south_0 | 2.79 | 3.49 |
   | VDD | u_pad_vdd_west_0 | 3.76 | 4.69 |
   | VDD | u_pad_vdd_west_1 | 8.13 | 10.16 |
   | VDD | all 6 | 23.64 | 29.55 |
   | VSS | u_pad_vss_east_0 | 6.36 | 7.96 |
   | VSS | u_pad_vss_north_0 | 0.49 | 0.61 |
   | VSS | u_pad_vss_north_1 | 4.69 | 5.87 |
   | VSS | u_pad_vss_south_0 | 0.50 | 0.62 |
   | VSS | u_pad_vss_west_0 | 5.09 | 6.36 |
   | VSS | u_pad_vss_west_1 | 6.51 | 8.14 |
   | VSS | all 6 | 23.64 | 29.56 |

   Sign-off IR check: pass
     drop/VDD: 0.284 % (at most 1.6), 3.41 mV at clkbuf_9_5_0_u_core__3232_ (1987.16, 1545.57)
     drop/VSS: 0.2065 % (at most 1.6), 2.48 mV at clkbuf_leaf_3_u_core__3232_ (1624.56, 1897.95)
     note: the pads' own current is left out
     note: not analysed, since they feed no logic cell or macro: IOVDD, IOVSS
     note: static, with ideal supplies: VDD over its 6 pin shapes on Metal5, at pads; VSS over its 6 pin shapes on Metal5, at pads

.. code-block:: text

   Supply EM of run build/signoff/malvern_rake, layout build/signoff/malvern_rake/layout/final.def
   Allowed: 0.5 of the LEF DCCURRENTDENSITY at 1.25 times the run's current
   Zero-length connections to pins, not judged: 0
   Segments or vias in no drawn shape, judged at minimum width or one cut: 29781

   | layer | rows | LEF limit | allowed | worst | unit | share of LEF limit | use of allowed | net | where |
   | Metal1 | 815931 | 1 | 0.5 | 0.1529 | mA/um | 15.3% | 30.6% | VSS | 0.260 um wide, (1163.700, 1814.400) to (1163.710, 1814.090) |
   | Via1 | 14200 | 0.4 | 0.2 | 0.02804 | mA/cut | 7.0% | 14.0% | VSS | 1 cuts at (1461.250, 1897.560) |
   | Metal2 | 12 | 2 | 1 | 0.01009 | mA/um | 0.5% | 1.0% | VDD | 70.000 um wide, (105.000, 2130.000) to (141.500, 2130.000) |
   | Via2 | 14200 | 0.4 | 0.2 | 0.004166 | mA/cut | 1.0% | 2.1% | VDD | 8 cuts at (1312.880, 1742.580) |
   | Metal3 | 572 | 2 | 1 | 0.1214 | mA/um | 6.1% | 12.1% | VDD | 18.000 um wide, (2480.000, 2304.000) to (2480.000, 2349.000) |
   | Via3 | 14200 | 0.4 | 0.2 | 0.004166 | mA/cut | 1.0% | 2.1% | VDD | 8 cuts at (1312.880, 1742.580) |
   | Metal4 | 9340 | 2 | 1 | 0.1214 | mA/um | 6.1% | 12.1% | VDD | 15.800 um wide, (2501.100, 2304.000) to (2501.100, 2349.000) |
   | Via4 | 23072 | 0.4 | 0.2 | 0.01485 | mA/cut | 3.7% | 7.4% | VDD | 1 cuts at (2330.975, 599.232) |
   | Metal5 | 10589 | 2 | 1 | 0.1214 | mA/um | 6.1% | 12.1% | VDD | 18.000 um wide, (2500.000, 2304.000) to (2500.000, 2349.000) |
   | TopVia1 | 15930 | 1.4 | 0.7 | 0.07243 | mA/cut | 5.2% | 10.3% | VDD | 1 cuts at (2330.975, 2409.980) |
   | TopMetal1 | 18318 | 15 | 7.5 | 2.204 | mA/um | 14.7% | 29.4% | VSS | 1.640 um wide, (2480.000, 2467.000) to (2485.880, 2403.635) |
   | TopVia2 | 4731 | 10 | 5 | 0.5096 | mA/cut | 5.1% | 10.2% | VDD | 1 cuts at (412.880, 1787.940) |
   | TopMetal2 | 16353 | 16 | 8 | 0.5722 | mA/um | 3.6% | 7.2% | VDD | 4.000 um wide, (338.880, 1612.880) to (348.880, 1612.880) |
