Placement at 16 lanes
=====================

The first placement at 16 lanes (RTL of commit 6c3b50d, core 2,135.5 um
square, 52.9% placed) missed the period in func at the slow corner by
3.83 ns. The flow's report gave three causes.

.. code-block:: text

   -3.65  out_data[15] (output port clocked by out_clk)      func_slow
   -1.73  u_core/u_mbist/bist_fail_map[8]                     core_clk
   -1.66  u_core/u_combiner/product_y[35]                     core_clk
   -1.42  reset recovery, 374 endpoints

The output ports are timed against the forwarded clock, which was ideal
before the tree, while the data crossed the output pad (about 4.5 ns into
10 pF). Propagating out_div_clk and out_clk from placement on, both small
nets, brought the ports to +0.14 ns.

The BIST fail map compared the read data of twelve SRAMs spread over the
die with one expected value in a single cycle, over wires of more than 1 ns.
The compare result is now registered per memory. The combiner's operand
select shared the flop that steps its pipeline, whose load took 4 ns. A copy
of that flop now drives the selects alone. Both are in commit 14be854.

Reset recovery failed from the reset synchronizer's second flop, whose
net the repair had buffered as a chain of about 60 buffers to 9,365 flops.
The placement stage now builds a buffer tree for each reset net before
repair, which left 3.5 ns of recovery slack.

.. list-table::
   :header-rows: 1

   * - Path group, func slow
     - Run 2
     - Run 3
     - Run 4
   * - core_clk
     - -1.73
     - +0.48
     - +0.48
   * - core reset recovery
     - -1.42
     - not reported
     - +3.48
   * - spi_cs_n clear recovery
     - not reported
     - -0.80
     - -0.60
   * - output ports
     - -3.83
     - -0.66
     - +0.16
   * - SPI data input
     - met
     - -0.42
     - -0.30

The SPI inputs now count their 18 ns from the falling edge of SCK, as a mode-0
host launches them there. Before the tree the data crosses its input pad and
the ideal clock does not, so placement reads them about 1 ns worse than the
routed layout. Pre-tree clock latency does not help, because it moves the
input delay's launch as well. The 5% target at placement (-0.43 ns) is met by
every register-to-register group (core_clk -0.27 ns in the last placement)
and missed by the SPI input ports (-1.08 ns), which sign-off reads at +0.40 ns
on the routed layout.
