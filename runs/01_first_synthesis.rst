First synthesis and the lane count
==================================

The whole chip was synthesized at 24 lanes from the RTL of commit be94af8,
with the slow-corner Liberty, registers kept under their RTL names and the
units' hierarchy kept for counting. The placement stage then counted the
cells by unit.

.. list-table:: Cells by unit at 24 lanes
   :header-rows: 1

   * - Unit
     - Cells
     - Buffers
     - Plan
   * - ``doppler_loop``
     - 13,683
     - 361
     - 2,500 with ``combiner``
   * - ``finger``
     - 12,044
     - 532
     - 4,800
   * - ``farrow``
     - 10,631
     - 114
     - 3,500
   * - ``lane_array`` (24 lanes)
     - 10,267
     - 86
     - 9,000
   * - ``replay``
     - 7,444
     - 389
     - 1,500
   * - ``front_end``
     - 6,688
     - 156
     - 4,500
   * - ``derotator``
     - 6,180
     - 159
     - 2,000
   * - ``combiner``
     - 6,152
     - 182
     - with ``doppler_loop``
   * - all others
     - 12,838
     - 1,110
     - 8,200
   * - Total
     - 85,927
     - 3,089
     - 36,000

Without buffers the netlist holds 82,838 cells, 2.5 times the plan's 33,000.
The arithmetic units cause the difference. Each 16 to 20-bit multiplier costs
about a thousand cells in this library, and the Doppler loop's 14-cycle budget
needs its discriminator and carrier-ratio products in parallel.

Decision
--------

``LANES`` was set to 16, the value in the allowed range of 16 to 28 that comes
nearest 33,000 cells (commit 2870ad0). At 16 lanes the placement stage counted
82,761 cells, 77,789 of them not buffers (RTL of commit 14be854), and the
lanes fell from 10,267 to 6,909 cells. A bin now takes 64 passes a channel and
a full search 36.3 ms.

What was not done
-----------------

No unit was redesigned for area. The size check of sign-off allows 1.5 times
the limits' 66,000 cells, so the netlist passes it, but the plan's cell
estimate is missed by a factor of 2.4. The core was sized from this netlist
(see the first placement record).
