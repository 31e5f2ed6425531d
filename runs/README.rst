Runs
====

One row for each run of the flow that decided something. Setup is the worst
slack of the func mode at the slow corner, hold the worst at the fast corner,
both in ns. Before the clock tree the flow's own estimate is given; from the
routed layout on, the sign-off command's. Overflow is global routing's, DRC
the router's own checker. Area is cell area without fillers, and the
utilization counts cells and macros over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 1, first synthesis at 24 lanes
     - be94af8
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 1.242 mm2, 85,927 cells
   * - 2, first placement at 16 lanes
     - 6c3b50d
     - placement
     - -3.83
     - -274.66
     - -0.28
     - none
     - none
     - 1.171 mm2, 52.9%
   * - 3, pipelined BIST compare and combiner
     - 14be854
     - placement
     - -0.80
     - -29.9
     - -0.52
     - none
     - none
     - 53.2%
   * - 4, reset trees
     - 14be854
     - placement
     - -0.60
     - -18.1
     - -0.28
     - none
     - none
     - 53.5%
   * - 5, first routed layout
     - 14be854
     - detailed route
     - +0.36 (sign-off)
     - 0
     - -0.18 (sign-off)
     - 0
     - 0
     - 54.4%
   * - 6, capture flops under the SRAM pins
     - 14be854
     - detailed route
     - -0.05 (sign-off)
     - -0.05
     - +0.05
     - 0
     - 0
     - 54.7%
   * - 10, final margins
     - df70dce
     - detailed route
     - +0.50 (sign-off)
     - 0
     - +0.07 (sign-off)
     - 0
     - 0
     - 1.467 mm2, 55.2%

Runs 7 to 9 tried pre-tree SCK latency, a 0.5 ns setup margin at global
route and a 0.8 ns hold margin in the ADC domain; their figures are in the
record of the routing runs. Records:

* ``01_first_synthesis.rst``, the cell count and the lane count.
* ``02_placement.rst``, the placement runs 2 to 4.
* ``03_routing.rst``, the routing runs 5 to 10.
* ``04_signoff.rst``, the first full sign-off run.
