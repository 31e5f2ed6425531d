Clock tree and routing
======================

The clock tree builds clusters of at most 8 sinks, as the kit's fanout limit
asks, and gives the 341 core_clk trunk nets a rule of twice the minimum width
and spacing on Metal3 to Metal5. Global routing adjusts Metal2 to 0.65,
Metal3 to 0.5 and Metal4 and Metal5 to 0.15, and has no overflow. The
router's checker reports no violation and no antenna after every run.

Two problems showed only in the sign-off command's reading of the first routed
layout (run 5).

.. code-block:: text

   electrical  79 SRAM A_DOUT pins over 64 fF (ncs_even 32, fstate 24, hist_c2_b0 15)
   slack       hold func slow -0.182, 3 endpoints, adc_fsync[1] -> u_adc_rx bit_count

The read-capture flops had been placed far from their SRAMs. The placement
stage now puts each one under its pin and fixes it there. The ADC input hold
paths were read 0.5 to 0.6 ns slower by the router's estimate than by the
extracted layout, so the global-route stage repairs hold in the ADC domain
with 0.8 ns of extra margin. The SRAM input hold at the fast corner then had
no margin left (run 9), so run 10 repairs hold with 0.15 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, func slow
     - Hold, func fast
     - Electrical
   * - 5
     - +0.36
     - -0.11 (slow -0.18)
     - fails, 79 pins
   * - 6
     - -0.05
     - +0.05
     - passes
   * - 8
     - +0.51
     - -0.16
     - passes
   * - 9
     - +0.53
     - +0.00
     - passes
   * - 10
     - +0.50
     - +0.07
     - passes

Run 10 (flow of commit df70dce) has 97,568 cells: 1,649 clock buffers and
3,009 hold buffers, 1.467 mm2 of cells, 55.2% utilization with the macros
and 4.98 m of signal wire. The sign-off command's slack (63 of 63 items),
electrical (28 of 28) and clocks (27 of 27) checks pass on it, with clock
latency 3.86 ns, skew 0.60 ns, skew at port registers 0.49 ns and clock slew
61 ps at the typical corner.

The router's own timing report of the routed layout reads -1.31 ns, because
its extraction counts the bond pad and pad pin shapes as about 1.6 pF of wire
on every port net. OpenROAD's extraction of the same DEF gives no wire there
and agrees with sign-off, so the routed layout is judged by sign-off.

The project's trunk check fails on run 10: 60 places where the router's
default-width patches on via stacks leave 0.2 um of metal, and three Metal2
runs of 3.9 to 11 um at 0.2 um. The spacing rule holds.
