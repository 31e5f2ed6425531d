Clock tree
==========

Runs 12 to 15 rebuild the clock trees of run 11 from its placement, at four
threads. The flow of commit e4e9c0a at four threads gives run 11's routed DEF
byte for byte (the same SHA-256 as the one sign-off read in ``full3``), so the
figures of ``full3`` serve as the starting point. Each run was judged at the
tree and global-route stages, then routed and read by
``signoff run signoff/malvern_rake.toml --only clocks,slack -j 4``.

Where the latency and skew come from
------------------------------------

``flow/report_clock_tree.tcl`` times one mode at one corner of a saved stage
and splits each sink's latency along its clock path. Run with the router
(``FLOW_STAGE=final CLOCK_REPORT_MODE=func CLOCK_REPORT_CORNER=slow``), it
extracts the layout with the kit's rules. That extraction puts about 1.6 pF of
bond pad and pad pin metal on each port net, which moves 1.9 ns into the pad
share of every sink alike. The split below therefore reads the sign-off
parasitics of ``full3`` back (``CLOCK_REPORT_SPEF``). The spreads agree between
the two readings within 5 ps.

.. code-block:: text

   core_clk: 9841 sinks, latency mean 2.287, 2.202 to 2.388, spread 0.186
     gated        3989 sinks, mean 2.301   pad 0.435  mux 0.214  gate 0.167  tree 1.274
     register     5840 sinks, mean 2.277   pad 0.435  mux 0.214             tree 1.426
     sram           12 sinks, mean 2.272   pad 0.435  mux 0.214             tree 1.390
   out_div_clk: 18 sinks, latency mean 3.934  mux 0.568  gate 0.196  divider 0.816  tree 1.635
   spi_sck: 77 sinks, latency mean 1.526, 1.392 to 1.939, spread 0.546
     register       61 sinks, mean 1.417
     falling        16 sinks, mean 1.938

The core tree is balanced: gated flops, free flops and SRAM clock pins come
within 30 ps on average, and the spread is 0.17 ns at the slow corner and
0.15 ns at the fast one in sign-off's reading. Its latency is 0.44 ns of pad
and board driver, 0.21 ns of test clock mux and about 1.4 ns of tree, nine to
ten cells deep.

The worst pairs are not in the core tree:

* ``out_fmt/word_valid``, ``word_last`` and ``word_data[*]`` (core_clk) into
  ``out_valid``, ``out_last`` and ``out_data[*]`` (out_div_clk, falling
  edge): the capture clock is 1.66 ns later, because out_div_clk runs through
  the divider's clock-to-output, the output test mux and the clock gate. These
  18 endpoints hold 40 hold cells, and out_div_clk sets sign-off's latency
  figure (3.71 ns).
* The SPI MISO shifter ``spi_regs/shift_out[*]``, 16 falling-edge flops, is
  0.52 ns later than the rising-edge SPI registers. The input pad passes a
  falling edge in 0.72 to 0.82 ns and a rising one in 0.14 ns at the slow
  corner. In shift mode the same flops and the 18 output registers take the
  falling edge of scan_clk, and ``shift_out[2]`` at 2.84 ns against 2.16 ns
  sets the skew (0.68 ns) and port skew (0.60 ns) of ``full3``.
* The worst hold of the chip is into an SRAM, ``finger/u_fstate/write_data[50]``
  into ``u_fstate/u_macro`` at +0.081 ns (fast corner). Its skew is +26 ps.
* The ADC domain spreads by 0.01 ns and has no pair of note.

Of the 1,371 hold cells of run 11, 811 lead to scan data inputs, where a
flop's neighbour in the chain hangs on another leaf cluster, 108 to the ADC
domain, 40 to the output registers and the rest to other data paths.

Runs
----

Run 12 (commit e1a5682, without its data-load buffer) takes the tree cells to
sg13g2_buf_4/8/16 and sg13g2_inv_4/8/16, bounds the leaf clusters to 150 um
and feeds the output divider register from the top of its branch. The worst
hold before repair rose from -0.93 to -0.71 ns, and in the routed layout,
read with the router's extraction, out_div_clk came about half of its 1.6 ns
closer to the core clock. The divider's own output to ``divide_count[0]`` was
left at -0.07 ns of hold at global route, because repair does not touch a net
on a clock's source path. Commit e1a5682 also moves the divider's data loads
behind a buffer of their own, so that repair can reach them, but no layout was
run with it: the divider stays a core_clk register clocked 0.9 ns early, which
sign-off counts as skew, so the tap was dropped. Run 12 was not signed off.

Run 13 (commit e1a5682 without the divider tap) keeps the cells and the
150 um bound and delays the rising-edge SPI registers where the falling-edge
branch parts from them (one sg13g2_dlygate4sd3_1 and one sg13g2_dlygate4sd2_1). Only part of the rising
registers lay below that net, so they spread from 1.36 to 2.38 ns, and
sign-off read skew 1.17 ns and port skew 1.06 ns. The step was dropped and
its code was not kept.

Run 14 (commit e1a5682 without the divider tap, so the cells and the 150 um
bound) passed both checks, with latency 3.66 ns, skew 0.64 ns and port skew
0.54 ns, but the core spread at the slow corner rose from 0.17 to 0.24 ns,
hold fell to +0.055 ns and the trunk check failed.

.. code-block:: text

   check_trunk: FAIL 3 width, 0 layer, 0 spacing faults; narrowest clknet_8_67__f_u_core__3128_ on Metal5 0.200 um at (2244.687, 1149.960)

The narrow metal is a default-width taper that the router put on a via 5.04 um
from the net's load pin, beyond the check's 3.78 um of pin access.

Run 15 (commit a8c817a) keeps only the cells. The core spread comes back to
0.19 ns at the slow corner and falls to 0.13 ns at the fast one, and the
routed layout has 306 fewer hold cells than run 11, most of them on scan data
inputs (544 against 811). Hold at the fast corner fell to +0.035 ns, into an
input of the ``ncs_even`` SRAM, the same kind of path as run 11's worst. The
trunk check fails again, at one place:

.. code-block:: text

   check_trunk: FAIL 3 width, 0 layer, 2 spacing faults; narrowest clknet_7_8_0_u_core__3128_ on Metal5 0.300 um at (1460.815, 1815.040)

There the router routed a short Metal5 jog 8 um from the load pin as a
default-width taper. Run 11's routing had no such taper. Run 15 is not clean
until the route stage keeps the trunk rule on such jogs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11 (``full3``)
     - Run 14
     - Run 15
   * - Clock latency, largest clock mean (out_div_clk, slow)
     - 3.71 ns
     - 3.66 ns
     - 3.63 ns
   * - core_clk mean latency, slow
     - 2.15 ns
     - 2.05 ns
     - 2.15 ns
   * - core_clk spread, slow and fast
     - 0.17, 0.15 ns
     - 0.24, 0.12 ns
     - 0.19, 0.13 ns
   * - Clock skew (scan_clk, shift, slow)
     - 0.68 ns
     - 0.64 ns
     - 0.64 ns
   * - Port skew
     - 0.60 ns
     - 0.54 ns
     - 0.57 ns
   * - Clock pin slew, typical
     - 64 ps
     - 61 ps
     - 62 ps
   * - Setup slack, func slow
     - +0.557 ns
     - +0.554 ns
     - +0.550 ns
   * - Hold slack, fast
     - +0.081 ns
     - +0.055 ns
     - +0.035 ns
   * - Hold cells in the routed layout
     - 1,371
     - 1,349
     - 1,065
   * - Clock tree buffers
     - 1,643
     - 1,753
     - 1,692
   * - Cell area
     - 1.453 mm2
     - 1.460 mm2
     - 1.448 mm2
   * - Trunk check
     - passes
     - fails, 3 faults at one via
     - fails, 5 faults at one jog

Open
----

* The falling-edge SPI and output registers still set the skew and port skew
  figures. The pad's edge difference changes with the corner, so a delay in
  the tree cannot match it at both. A fix belongs to the design, for example
  a MISO shifter on the rising edge of an inverted clock taken ahead of the
  pad's slow edge, or to a tree of their own.
* out_div_clk stays 1.6 ns behind the core clock, and its 18 registers keep
  their hold cells.
* Only the clocks and slack checks were run on runs 13 to 15. The other
  sign-off checks (electrical, routing, DRC, LVS and the rest) were not run on
  these layouts.
* The trunk check fails on runs 14 and 15 at one router taper each.
* Hold at the fast corner is +0.035 ns in run 15, against +0.081 ns in
  run 11.
* Overflow was not read for these runs. The router's checker reports no
  violation on runs 14 and 15.
