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
