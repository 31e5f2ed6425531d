========================
Malvern-RAKE integration
========================

Malvern-RAKE is a four-channel DSSS RAKE receiver in IHP SG13G2, delivered as
one flat chip, ``malvern_rake``, with 64 pads on a die of 2,789.76 by
2,789.64 um, seal ring included. It runs from one core clock, at 117.5 MHz or
at 130 MHz in the speed grade, and from 1.2 V and 3.3 V supplies, takes two
TDM ADC ports and an SPI port, and sends its results on a 16-bit bus with a
forwarded clock. The function, the registers and the frame formats are in the
Malvern-RAKE interface document, and the structure behind them in the
Malvern-RAKE specification.

This guide belongs to release 1.8, which is release 1.7's chip with one
more fault at its ports repaired in the RTL: a search requested after an
abort now waits until the stopped pass has reached ``ncs``, has been summed
and, where it ends a bin, that bin's four records have been offered. Both
grades are one layout, built
with the core clock at 7.69 ns, and it is signed off at two levels:
``malvern_rake`` at 117.5 MHz (``signoff/malvern_rake.toml`` with
``design.json``) and ``malvern_rake_130`` at 130 MHz
(``signoff/malvern_rake_130.toml`` with ``design_130.json``). Only the core
clock and the output clock differ between the grades. Release 1.8 keeps
release 1.5's clocks, port budgets and function at the ports outside the
five repairs of releases 1.6 to 1.8, in the same die: the pads keep their sides and order, the
macros their arrangement and the grid its straps. The interface document
gives the repaired behaviour under Register behaviour and Where requests
meet, and the Malvern-RAKE specification, under Replay, when a search
starts.

Unless a figure names another run, it comes from run 54, the layout of
release 1.8, and from its record runs: record run 55 at ``malvern_rake`` and
record run 56 at ``malvern_rake_130``, each a whole sign-off run with the
project's own checks. The run records in ``runs/`` give the lines of each
run.


Pad ring
========

The ring holds 44 signal pads, 12 core supply pads and 8 I/O supply pads.
Every pad cell is 80 um wide and 180 um deep, and its 70 um square bond pad
stands outside it, between the pad cell and the seal ring. The table gives
the centre of each bond pad in um, with the origin at the lower-left corner of
the die. The order runs from south to north on the west and east sides and
from west to east on the north and south sides. Inputs are sg13g2_IOPadIn,
outputs sg13g2_IOPadOut16mA, and no output is tri-stated.

The table is generated from the routed layout by ``make pad_table``, which
finds every pad, its bond pad and the net on the bond pad. Rerun it after a
new layout.

.. include:: pad_ring.rst


Supplies
========

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 12 50

   * - Supply
     - Nominal
     - Pads
     - Per side
     - Feeds
   * - ``VDD``
     - 1.2 V
     - 6
     - N 2, W 2, E 1, S 1
     - The core ring on TopMetal1 and TopMetal2, the grid, every standard cell
       and the twelve SRAMs
   * - ``VSS``
     - 0 V
     - 6
     - N 2, W 2, E 1, S 1
     - The core ground, as ``VDD``
   * - ``IOVDD``
     - 3.3 V
     - 4
     - one a side
     - The drivers and receivers of the pad ring
   * - ``IOVSS``
     - 0 V
     - 4
     - one a side
     - The pad ring's ground

The I/O supply range is that of the kit's pad library at the three corners
(3.0, 3.3 and 3.6 V). The core supply is 1.08 V at the slow corner, 1.2 V at
the typical and 1.32 V at the fast.

Current at the peak workload
----------------------------

The peak workload is acquisition replay at one sample per cycle while all 32
fingers track, with both ADC ports at their highest rate (the bench run
``test=workload``). Sign-off counts its activity over the replay passes that
the bench measures, 119.3 to 206.3 us of the run at 117.5 MHz and 117.9 to
196.8 us at 130 MHz. The same work takes the same energy in both grades
(2,815 and 2,813 nJ), so the power rises by 10.2% with the clock's 10.7%.
At 117.5 MHz the chip takes 0.4% more than release 1.4 (32.23 mW, 3.86 mW of
it in the pad cells).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Power at the typical corner
     - 117.5 MHz
     - 130 MHz
   * - Total
     - 32.34 mW
     - 35.66 mW
   * - Pad cells
     - 3.85 mW
     - 4.25 mW
   * - Clock network
     - 7.92 mW
     - 8.75 mW

The static IR run spreads the core's power, 28.80 mW at 117.5 MHz and
31.70 mW at 130 MHz, over the grid from the six ``VDD`` and six ``VSS`` pads.
``make ir_report`` reads the IR run's current files and gives the current of
each pad below.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Pad pair
     - ``VDD`` mA, 117.5 MHz
     - ``VSS`` mA, 117.5 MHz
     - ``VDD`` mA, 130 MHz
     - ``VSS`` mA, 130 MHz
   * - West 0 (south)
     - 4.49
     - 6.71
     - 4.95
     - 7.40
   * - West 1 (north)
     - 7.65
     - 5.58
     - 8.43
     - 6.15
   * - North 0 (west)
     - 1.09
     - 0.40
     - 1.20
     - 0.44
   * - North 1 (east)
     - 0.44
     - 4.07
     - 0.49
     - 4.49
   * - East 0
     - 7.09
     - 6.57
     - 7.82
     - 7.22
   * - South 0
     - 3.23
     - 0.67
     - 3.56
     - 0.74
   * - All six
     - 24.01
     - 24.01
     - 26.45
     - 26.45

The pads are named ``u_pad_vdd_<side>_<n>`` and ``u_pad_vss_<side>_<n>`` in
the pad table. The worst pad, ``u_pad_vdd_west_1``, carries 7.65 mA at the
peak and 9.56 mA at 1.25 times it at 117.5 MHz, and 8.43 and 10.54 mA at
130 MHz. The split between the pads follows from the grid and the placement.
The IR runs leave out the pads' own current, and the ``IOVDD`` and ``IOVSS``
rails were not analysed, because they feed no logic cell or macro. The current that the output drivers draw from ``IOVDD`` into
the 10 pF loads is therefore not given here.


Power-up and reset
==================

The specification sets no order between the core and the I/O supplies.
Hold ``rst_n`` low while the supplies come up, and bring the chip out of
reset as follows.

#. Keep ``test_mode`` and ``scan_en`` low, ``spi_cs_n`` high and ``spi_sck``
   low.
#. Start ``clk`` and ``adc_bclk`` while ``rst_n`` is low.
#. Hold ``rst_n`` low for at least 250 ns with both clocks running. Each
   clock must run for two periods inside the reset, because the clock gates'
   enable latches and the SRAMs' accesses in flight settle only on their
   clocks.
#. Raise ``rst_n``. The core leaves reset two ``clk`` edges later and the
   ADC receiver two ``adc_bclk`` edges later. ``out_clk`` starts when the
   core leaves reset.
#. Wait at least 100 ns after ``rst_n`` rises before you lower ``spi_cs_n``
   for the first frame, and keep ``spi_sck`` low until then.
#. Configure the chip over SPI. Each ADC port accepts its first frame at
   its next frame sync.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Reset
     - Minimum length
     - Note
   * - ``rst_n`` low
     - 250 ns, with every clock running for two periods inside it
     - Chip reset. The SRAM contents are kept, but are undefined after a
       reset during BIST.
   * - ``CTRL.adc_reset`` high
     - Two ``adc_bclk`` periods
     - ADC receiver only. Clearing the bit with the next register write
       meets the length.
   * - ``spi_cs_n`` high between frames
     - One SCK period (40 ns at 25 MHz)
     - Clears the SPI frame logic.
   * - ``rst_n`` high to ``spi_cs_n`` low
     - 100 ns
     - First SPI frame after a chip reset.

What each reset clears and which ports it holds off are given in the
specification under Resets and in the interface document under Ports during
reset.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 56

   * - Pin
     - Direction
     - Frequency
     - Use
   * - ``clk``
     - in
     - 117.5 MHz (8.51 ns), or 130 MHz (7.69 ns) in the speed grade
     - Core clock, ``core_clk``
   * - ``adc_bclk``
     - in
     - 12.288 MHz at most (81.38 ns)
     - ADC bit clock, asynchronous to ``clk``
   * - ``spi_sck``
     - in
     - 25 MHz at most (40 ns)
     - SPI clock, asynchronous to ``clk``, running only while ``spi_cs_n``
       is low
   * - ``scan_clk``
     - in
     - 25 MHz (40 ns)
     - Shift clock, used only with ``test_mode`` high
   * - ``out_clk``
     - out
     - 29.375 MHz (34.04 ns), or 32.5 MHz (30.76 ns) in the speed grade
     - ``clk`` divided by four and forwarded with the output bus

Every clock was signed off at a 50% duty cycle, and the specification gives
no tolerance on it. ``spi_sck`` uses both edges: MISO is launched on the
falling edge and the SPI input budgets are counted from it, so a duty cycle
away from 50% takes time from those half-period paths. ``out_clk`` is made
by the divider, so its duty cycle does not depend on that of ``clk``.

Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns on every clock.
The specification does not divide this budget between the clock source's
jitter and margin, so the source's jitter and any margin that you keep must
fit in it together. The setup figure is 3.1% of the ``clk`` period at
8.51 ns and 3.4% at 7.69 ns.


Timing at the pins
==================

The budgets are counted at the pins, against the named clock edge at the
pin, with a board driver of the strength of sg13g2_buf_4 on every input and a
load of 10 pF on every output. The 10 pF lie above the output pad's
capacitance limit in its Liberty view, but inside its delay tables. The table
gives the worst slack of each interface in the functional mode at each
level, taken from sign-off's table of endpoint slacks at each corner in run
47. The bist mode gives the same figures. Only the output bus depends on the
grade.

.. list-table::
   :header-rows: 1
   :widths: 20 26 18 18 18

   * - Interface
     - Budget at the pins
     - Setup slack at 117.5 MHz, slow / typical / fast (ns)
     - Setup slack at 130 MHz, slow / typical / fast (ns)
     - Hold slack, worst corner (ns)
   * - ``adc_fsync[1:0]``, ``adc_sdata[1:0]``
     - Valid at most 33 ns after the rising edge of ``adc_bclk``, held until
       the next rising edge
     - 35.05 / 40.06 / 42.81
     - 35.05 / 40.06 / 42.81
     - 1.10 (fast)
   * - ``out_data[15:0]``, ``out_valid``, ``out_last``
     - Valid 15 ns before the rising edge of ``out_clk``, hold 0 ns
     - 2.93 / 2.50 / 2.26
     - 1.29 / 0.86 / 0.62
     - 14.23 (slow) at 117.5 MHz, 12.59 (slow) at 130 MHz
   * - ``spi_mosi``, ``spi_cs_n``
     - Valid at most 18 ns after the falling edge of ``spi_sck``, held until
       the next falling edge
     - 1.84 / 1.80 / 1.77 (``spi_mosi``), recovery 0.61 / 1.02 / 1.25
       (``spi_cs_n``)
     - 1.84 / 1.80 / 1.77 (``spi_mosi``), recovery 0.61 / 1.02 / 1.25
       (``spi_cs_n``)
     - 18.38 (slow), removal 0.38 (fast)
   * - ``spi_miso``
     - Launched on the falling edge of ``spi_sck``, valid 10 ns before the
       next rising edge
     - 2.04 / 4.97 / 6.47
     - 2.04 / 4.97 / 6.47
     - 22.55 (fast)

The output bus leaves on the falling edge of the divided clock, half an
``out_clk`` period before the edge that captures it, so its setup slack
shrinks with the period. With 2.93 ns of setup slack at 117.5 MHz the data
settle at the pins at least 17.93 ns before the rising edge of ``out_clk``,
and with 1.29 ns at 130 MHz at least 16.29 ns before it, with the 0.26 ns
setup uncertainty still held in reserve. The budget leaves you the difference
for the board's skew between the data and clock traces and the receiver's
setup time. The forwarded edge passes four delay cells ahead of the
``out_clk`` pad, which is why the slow corner has the most setup slack and the
least hold slack.

The ``rst_n``, ``test_mode`` and ``scan_en`` pins are static or asynchronous
in function. ``irq``, ``bist_done`` and ``bist_fail`` are levels that you read
asynchronously. The constraints bound the paths to these three outputs and to
``scan_out``, and the paths from ``scan_in`` in the functional mode, by a
fixed 8.51 ns in both grades, without the chip's clock latency. No clock of
the chip times them and no budget is specified for them, so the bound only
keeps their paths short and does not follow the core clock. A bound of one
core period is too tight for the views at 130 MHz, because the scan chains end
on quiet registers far from the ``scan_out`` pads. Through release 1.4's views
``scan_out`` would have missed 7.69 ns by about 0.21 ns (the design review,
R71). In run 54 ``scan_out`` meets the bound on the flat netlist by 2.35 ns
(``scan_out[2]``) at the slow corner on the ECO's extraction, at both
levels. The crossing bounds and the bound on ``rst_n``
count core cycles and scale with the period.

Test
====

Scan
----

The chip has full scan with four chains, from ``scan_in[n]`` to
``scan_out[n]``. Raise ``test_mode`` and keep it high. Every clock domain
then takes ``scan_clk`` through its test clock mux, ``rst_n`` drives the
domain resets directly, and the ``spi_cs_n`` clear and ``CTRL.adc_reset``
are masked, so that every flop shifts. Keep ``rst_n`` high while the chains
shift. The chain lengths below are those of run 54's netlist, which
``tb/scan_chains.py`` traced and shifted in record runs 55 and 56. The output port
registers and the MISO register work on the falling edge and sit in chains 1
and 2, so those chains take one cycle fewer than they have flops.

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 44

   * - Chain
     - Flops
     - Shift cycles
     - Falling-edge flops
   * - 0
     - 2,526
     - 2,526
     - none
   * - 1
     - 2,526
     - 2,525
     - 18 (output port registers)
   * - 2
     - 2,525
     - 2,524
     - 16 (MISO shift register)
   * - 3
     - 2,525
     - 2,525
     - none

Shift at 25 MHz. The shift mode was signed off with ``scan_en``, the scan
inputs, ``rst_n`` and the other inputs applied by the tester 10 ns after the
rising edge of ``scan_clk`` and held for that time, and with every output
strobed 5 ns before the rising edge. Under these budgets the shift views give
``scan_en`` and ``scan_in`` a worst setup slack of 8.30 ns (``scan_en``) and
a worst hold slack of 8.12 ns (``scan_in[0]``), both at the slow corner. At
``scan_out`` the worst setup slack is 26.11 ns (slow). The shift mode does
not depend on the grade, and both levels give these figures in run 54. Each
chain ends on a configuration register of the SPI block, so the scan outputs
hold still in function mode. The worst ``scan_en`` path ends at an output
port register, a falling-edge register, which has half a period to capture
it. ``make check_scan_shift`` shifts a pattern through every chain of the
routed netlist at 25 MHz, 256 bits longer than the longest chain. It passed
on run 54's layout in record runs 55 and 56 (chains of 2,525 and 2,526
flops, a pattern of 2,782 bits).

Memory BIST
-----------

BIST runs a March C- test of all twelve SRAMs at speed on ``clk``. Keep
``test_mode`` and ``scan_en`` low and run it as follows.

#. Write 1 to ``BIST_CTRL.start`` (address 0x60). A running search stops
   at the end of its pass, tracking stops and every finger is unassigned.
   ``STATUS.bist_busy`` is high until the results are set.
#. Wait for ``bist_done`` to rise, or for ``IRQ_PENDING.bist_done`` if you
   enabled it. BIST ends within 20,000 ``clk`` cycles of the request
   (170 us at 117.5 MHz, 154 us at 130 MHz).
#. Read ``bist_fail`` or ``STATUS.bist_fail``. High means that at least one
   SRAM failed, and ``BIST_FAIL_MAP`` (0x61) has one bit per SRAM.
#. The SRAMs then hold test data. The history is valid again once 1,024
   new samples a channel have been written. To resume tracking, write
   ``CTRL.track_enable`` 0 and then 1.

``bist_done`` and ``bist_fail`` rise together and stay until the next BIST
or a reset. ``make check_bist_gate`` runs this procedure over SPI on the
routed netlist with the kit's SRAM models. On run 54's layout in record runs
55 and 56 it passed, and with one bit of the odd sum bank stuck at 1 it
reported ``bist_fail`` with ``BIST_FAIL_MAP`` 0x0200.


Operating corners
=================

Sign-off timed every mode (func, shift and bist) at each of these corners,
with parasitics extracted at the matching RC corner and 5% on-chip variation.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 12 38

   * - Corner
     - ``VDD``
     - Temperature
     - RC
     - Used for
   * - ``slow_1p08V_125C``
     - 1.08 V
     - 125 C
     - max
     - Setup and hold, the design corner
   * - ``typ_1p20V_25C``
     - 1.20 V
     - 25 C
     - nom
     - Setup and hold, power, IR drop, clock slew
   * - ``fast_1p32V_m40C``
     - 1.32 V
     - -40 C
     - min
     - Setup and hold

In run 54 the worst setup slack at the slow corner is +0.619 ns at
117.5 MHz (the ``spi_cs_n`` recovery into the SPI shifter's reset) and
+0.277 ns at 130 MHz (a derotator sum of the core clock). The worst hold
slack is +0.075 ns at the fast corner at both levels. The supply grid is held to half of the LEF's DC current limit
at 1.25 times the peak current, for a life of 15 years at up to 125 C
junction.


Hand-off views
==============

``make views LEVEL=<level>`` builds the views that you integrate from the
routed layout into ``build/views/<level>/``, for the speed grade at
117.5 MHz (``malvern_rake``, the default) or at 130 MHz
(``malvern_rake_130``). Both grades have the same GDS, LEF, netlists and
SPEF. Their Liberty views and SDC are timed at the grade's own core clock.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Content
   * - GDS
     - The full chip with the seal ring and metal and Activ fill, as
       signed off
   * - LEF
     - An abstract of the die with its bond pads as pins
   * - Liberty
     - A late and an early timing view for each corner above
       (``malvern_rake_<corner>_late.lib`` and ``_early.lib``), and the
       same for the shift mode (``malvern_rake_<corner>_shift_late.lib`` and
       ``_shift_early.lib``)
   * - Netlist
     - The routed netlist, once with the physical cells (core fillers,
       antenna diodes, pad fillers, corners and bond pads) for LVS and once
       without them for simulation and timing
   * - SPEF
     - Extracted parasitics for each RC corner (max, nom and min)
   * - SDC
     - The constraints of each mode (func, shift and bist)

Read both Liberty views of a corner, the late one for setup and the early
one for hold (``read_liberty -max`` and ``read_liberty -min`` in OpenSTA).
Their setup and hold arcs are equal, and they differ in the clock-to-output
and the clock-tree arcs. Each arc, the clock-tree arcs included, is timed on
the flat netlist with the 5% early and late derates of sign-off, and lies on
the safe side of the flat netlist's figure. The late clock-to-output and the
largest clock-tree delay equal it, and the input setup and hold, the early
clock-to-output and the least clock-tree delay lie 0.09 to 0.29 ns beyond it,
depending on the corner. The late views start each input from the board
driver of the SDC, and the early views from an ideal edge, so add your own
driver to the early arcs. A view read alone is optimistic on the other side:
the late one used for hold, or the early one for setup.

Time the views with propagated clocks and the port constraints of the
functional SDC view. Define ``out_clk`` as a generated clock on its port,
``clk`` divided by four. Leave out the SDC's derates and board drivers, which
the views already hold, and the bounds on ``rst_n``, ``scan_in``, ``irq``,
``bist_done``, ``bist_fail`` and ``scan_out``, which ignore the chip's clock
latency. The views relate the output bus to every rising edge of ``clk``,
but the chip launches each word on the falling edge of the divided clock, two
``clk`` periods before ``out_clk`` rises, so set
``set_multicycle_path 2 -setup -start`` and
``set_multicycle_path 3 -hold -start`` from ``core_clk`` to ``out_clk``.
``make views`` times the views this way and fails on a negative slack. The
views hold the clock path to the port registers and the one to ``out_clk`` as
separate arcs, each with its own derate, so they cannot credit the clock path
that the two share, and they read the bus about 0.55 ns below the flat
netlist at the slow corner. The chip keeps that path short: the divider, the
test clock mux, the output clock gate and the falling-edge inverter stand at
the ``out_clk`` pad, the divider takes its clock from the core clock mux
through four buffers of its own, and the bus registers stand at their pads.
Four delay cells and a buffer ahead of the ``out_clk`` pad move the forwarded
edge about 2.2 ns later at the slow corner, which the bus's hold at the board
can spare. On run 54's routed layout (``make views`` at each level in record
runs 55 and 56) the bus reads +0.59 ns of setup through the views at the slow
corner at 130 MHz (+0.43 typical, +0.34 fast) and +2.23 ns at 117.5 MHz,
with +13.59 ns of hold at 117.5 MHz. The worst slack at the board is
+0.390 ns at both levels (``spi_cs_n`` recovery, slow), against +0.619 ns on
the flat netlist at 117.5 MHz. The views read every input path about 0.23 ns
lower than the flat netlist, because they put the board driver in front of
its late figures once more.
Time the bus on the flat netlist with the SPEF, or allow for the views' loss.
With ideal clocks OpenSTA
subtracts the clock-tree delay from the arcs and gives ``out_clk`` no
latency, and the bus then misses by several nanoseconds at the slow corner.

``make views`` checks the bounds that you leave out on the views' own arcs.
An input's figure is its setup plus the largest clock-tree delay of its
clock, and an output's figure is its clock-to-output at 10 pF less the least
clock-tree delay, so both lie on the safe side of the chip. ``rst_n`` must
have arcs at ``clk`` and ``adc_bclk`` alone, as release checks of its two
reset synchronizers, with no hold or removal arc. A scan input is not driven
outside shift mode; where its chain starts on a register of the divided output
clock, which the views relate to no pin (``scan_in[1]``), the functional views
carry no arc for it and the check says so, and its budget is held in shift
mode. On run 54's layout every bound holds by 1.172 ns or more at the slow
corner at both levels (``scan_out[2]`` against its fixed 8.51 ns, a shift path
that is not used in function; ``bist_done`` +1.58, ``bist_fail`` +1.94,
``irq`` +1.93, ``scan_in`` +5.47 ns), ``rst_n`` holds its two core periods by
13.47 ns at 117.5 MHz and 11.83 ns at 130 MHz, and the ``rst_n`` rule holds at
every corner.

Time the shift mode with the shift views and the shift SDC view, leaving out
its derates and board drivers in the same way. Every arc in them is related
to ``scan_clk``, and ``out_clk`` has a rising and a falling arc, since it
carries ``scan_clk`` itself. ``spi_cs_n`` has no arc, because ``test_mode``
gates its clear off. On run 54's layout the worst setup slack at the board is
+4.92 ns (``out_clk``, slow) and the worst hold slack +2.47 ns (``bist_fail``,
fast), the same at both levels, since shift runs at 25 MHz in both grades.


Known weaknesses
================

The worst hold slack is +0.075 ns at the fast corner, above the ECO stage's
repair margin of 0.05 ns. Release 1.4
had +0.034 ns into the finger-state SRAM, under that margin, and release
1.5's first layout (run 34) +0.057 ns into the path-gain SRAM. In
release 1.3 the output bus met its budget on the flat netlist by +0.392 ns at
the slow corner but missed by 0.269 ns in the Liberty views at the board; its
port registers stood up to 1.4 mm from their pads. Release 1.4, with the
registers at their pads, meets it through the views by +0.809 ns in record
run 33 (see Views). Release 1.5 moves the forwarded edge later by three more
delay cells, because the speed grade leaves the bus 1.64 ns less of its half
period.

Since release 1.2 both tracking loops divide their errors by the prompt
power, so one setting of ``LOOP_CFG`` serves every signal level and number
of fingers. ``LEVEL_MIN`` (the register that held ``DISC_SHIFT``) must be set
from the noise of your front end, which the chip does not measure, and set
again when the noise or ``TRACK_LEN`` changes. The interface document gives
the register changes and the specification's Doppler loop section the rule
for ``LEVEL_MIN`` and how a setting of release 1.1 maps to release 1.2.
Releases 1.3 to 1.8 keep the registers of release 1.2; release 1.6
repairs three behaviours at the ports as the interface document states
them, and releases 1.7 and 1.8 make a requested search wait for the last
pass of an earlier search and its records, as the specification's Replay
section states.

The cell count is 2.1 times the statement's estimate (67,747 cells without
buffers and ties at 16 lanes), so a full search takes 4,096 passes, 35.5 ms
at 117.5 MHz and 32.1 ms at 130 MHz. The core of release 1.3 was derived
again from its own final layout, and release 1.8 reads 56.08% in it against
the 56% target.
Two mutants of the RTL survive the testbench in control logic in the draw of
record runs 55 and 56: the bin of the peak records taken in every cycle, which needs
a bin change while records wait, and which a proof shows changes no record
while the bin number holds for 512 cycles after a bin end (by the RTL it holds
for about 975), with the output formatter proved to take each record within
64 cycles; and the replay's end-of-sequence flag cleared in every cycle,
which a case of the project outside sign-off's bench kills.
