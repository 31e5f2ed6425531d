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
   * - 11, reset bypass cell, eight threads
     - 401af9a
     - detailed route
     - +0.56 (sign-off)
     - 0
     - +0.08 (sign-off)
     - 0
     - 0
     - 1.453 mm2, 54.9%
   * - 15, clock tree of strong cells, four threads
     - a8c817a
     - detailed route
     - +0.55 (sign-off)
     - 0
     - +0.03 (sign-off)
     - not read
     - 0
     - 1.448 mm2, 54.5%
   * - 16, hold repair left out at global route, then the ECO
     - f27dc98
     - ECO
     - +0.56 (sign-off; +0.53 before the ECO)
     - 0
     - +0.08 (sign-off; -0.04 before the ECO)
     - 0
     - 0
     - 1.441 mm2
   * - Views of run 11
     - 7cc2024
     - views
     - +0.56 (views)
     - 0
     - +0.08 (views)
     - not run
     - not run
     - 1.453 mm2, 54.9%
   * - 17, changed RTL (Doppler, realignment, code table), trial
     - aec30e7
     - ECO
     - +0.59 (router's extraction)
     - 0
     - +0.11 (router's extraction)
     - not read
     - 0
     - 53.3%; trunk check 3 width faults at one Metal5 jog
   * - 19, trunk nets with faults routed again in the ECO
     - 0950684
     - ECO
     - +0.59 (router's extraction)
     - 0
     - +0.11 (router's extraction)
     - not read
     - 0
     - 53.3%; trunk check passes
   * - 20, release 1.0 layout, fresh clone, eight threads
     - fff2c17
     - sign-off (``record20``)
     - +0.57 (sign-off)
     - 0
     - +0.015 (sign-off)
     - not read
     - 0
     - 1.390 mm2, 53.3%
   * - 21, outline of release 1.1 (551 rows of 4,339 sites)
     - beada9a
     - ECO, then sign-off's slack and electrical checks
     - +0.41 (sign-off)
     - 0
     - +0.063 (sign-off)
     - none
     - 0
     - 1.385 mm2, 55.9%
   * - 22, record run of release 1.1, fresh clone
     - e9fc9bb
     - sign-off (record run 22)
     - +0.41 (sign-off)
     - 0
     - +0.063 (sign-off)
     - none
     - 0
     - 1.385 mm2, 55.9%; trunk check fails on 2 nets
   * - 23, normalized tracking loops in release 1.1's outline
     - working tree before 7228d4b
     - final layout
     - +0.45 (global route)
     - 0
     - +0.047 (global route)
     - none
     - 0
     - 1.422 mm2, 56.73%; floorplan check fails
   * - 24, power sum taken at stage 3 (release 1.2)
     - 7228d4b
     - sign-off (record run 24)
     - +0.638 (sign-off)
     - 0
     - +0.110 (sign-off)
     - none
     - 0
     - 1.409 mm2, 56.44%
   * - 25, high-effort synthesis, scan enable tree, shared ties, ADC hold
       margin on the ports (release 1.2's outline)
     - working tree of a3dab52 and 891d3e1
     - final layout
     - +0.588 (ECO stage)
     - 0
     - +0.096 (ECO stage)
     - none
     - 0
     - 1.383 mm2, 55.83%
   * - 26, 36 clock gates, setup margin 0.15 ns at global route
     - working tree of c48b04b and f4a272c
     - final layout
     - +0.279 (ECO stage)
     - 0
     - +0.055 (ECO stage)
     - none
     - 0
     - 1.346 mm2, 54.98%
   * - 27, 55 more clock gates (the RTL of release 1.3)
     - 4c93f0b
     - final layout
     - +0.266 (ECO stage)
     - 0
     - +0.079 (ECO stage)
     - none
     - 0
     - 1.342 mm2, 54.89%
   * - 28, outline derived again at 56%
     - cf151af
     - final layout
     - +0.651 (ECO stage)
     - 0
     - +0.103 (ECO stage)
     - none
     - 0
     - 1.355 mm2, 56.19%
   * - 29, every new clock gate open in reset (release 1.3)
     - c692583
     - sign-off (record run 29)
     - +0.239 (sign-off)
     - 0
     - +0.057 (sign-off)
     - none
     - 0
     - 1.352 mm2, 56.13%; models at the board fail (-0.269)
   * - 30, port registers at their pads, short divider clock, quiet chain ends
     - cebb78c
     - final layout
     - +0.498 (ECO stage)
     - 0
     - +0.118 (ECO stage)
     - none
     - 0
     - 1.342 mm2; bus through the models -0.121 on the clock-tree database
   * - 31, a delay cell ahead of the out_clk pad
     - 20a5424
     - final layout, views
     - +0.523 (ECO stage)
     - 0
     - +0.117 (ECO stage)
     - none
     - 0
     - bus through the models +0.671; make views passes; trunk check fails
   * - 32, the RTL's new gates, leaf cells sized to load, trunk rerouted in rounds
     - 105a675
     - final layout
     - +0.425 (ECO stage)
     - 0
     - +0.034 (ECO stage)
     - none
     - 0
     - 1.341 mm2, 55.88%; 32.23 mW
   * - 33, release 1.4 (run 32's layout, its stages up to date)
     - 105a675
     - sign-off (record run 33)
     - +0.426 (sign-off)
     - 0
     - +0.034 (sign-off)
     - none
     - 0
     - 1.341 mm2, 55.88%; 32.23 mW; bus through the models +0.809; the
       release run on 23d3abb gave the same DEF and SIGNOFF PASS
   * - 34, layout at 7.69 ns from synthesis, four delay cells ahead of out_clk
     - 6f6cfad
     - final layout
     - +0.204 at 130 MHz, +0.450 at 117.5 MHz (sign-off)
     - 0
     - +0.057 (sign-off)
     - none
     - 0
     - 1.352 mm2, 56.12%; 32.45 mW at 117.5 MHz, 35.78 mW at 130 MHz; bus
       through the models +0.83 (130 MHz) and +2.47 (117.5 MHz)
   * - 35, run 34 again with the ECO's timing rounds
     - 45dad80
     - final layout, GDS, views
     - +0.204 at 130 MHz (sign-off)
     - 0
     - +0.057 (sign-off)
     - none
     - 0
     - final DEF identical to run 34's; the second ECO round found nothing
       to repair
   * - 36, release 1.5 at 117.5 MHz (run 35's layout, its stages up to date)
     - 69f92ed
     - sign-off (record run 36)
     - +0.450 (sign-off)
     - 0
     - +0.057 (sign-off)
     - none
     - 0
     - 1.352 mm2, 56.12%; 32.45 mW; every own check passing
   * - 37, release 1.5 at 130 MHz (the same layout)
     - 69f92ed
     - sign-off (record run 37)
     - +0.204 (sign-off)
     - 0
     - +0.057 (sign-off)
     - none
     - 0
     - 35.78 mW; IR 0.397% and EM 16.5% at 1.25 times; every own check
       passing; the release runs of both levels (commits 54017c4 and
       fedf477) gave the same DEF and SIGNOFF PASS
   * - 38, read captures delayed after the SRAM read gates (a trial)
     - 0c3b3b7 with the limit at 3
     - final layout
     - +0.353 at 130 MHz (sign-off's timing)
     - 0
     - +0.066 (sign-off's timing)
     - none
     - 0
     - captures after A_CLK at the slow corner, 0.018 ns ahead at the fast
       corner; not signed off
   * - 39, release 1.5's flow rebuilt on another machine of the same kind
     - 681da75
     - final layout
     - +0.204 at 130 MHz (sign-off's timing)
     - 0
     - +0.057 (sign-off's timing)
     - none
     - 0
     - run 34's timing figures
   * - 40, read captures delayed after the SRAM read gates to 0.09 ns after
       A_CLK at the clock tree
     - f8e0fe1
     - final layout, GDS, views
     - +0.209 at 130 MHz (sign-off's timing)
     - 0
     - +0.113 (sign-off's timing)
     - none
     - 0
     - 19 buffers after the read gates; every capture after A_CLK, by
       +0.199 ns or more at the slow corner and +0.045 ns or more at the
       fast corner; ``make views`` failed, ``spi_cs_n`` at -0.019 ns
       through the models
   * - 41, run 40's routed layout with the ECO's input path step
     - 71230ea
     - final layout, GDS, views
     - +0.437 at 130 MHz (the ECO's extraction)
     - 0
     - +0.113 (the ECO's extraction)
     - none
     - 0
     - two cells on the ``spi_cs_n`` trunk made buffers; ``make views`` at
       130 MHz passed, ``spi_cs_n`` +0.327 ns through the models
   * - 42, release 1.5 at 117.5 MHz (run 41's layout)
     - 71230ea
     - sign-off (record run 42)
     - +0.555 (sign-off)
     - 0
     - +0.113 (sign-off)
     - none
     - 0
     - 1.351 mm2, 56.10%; 32.55 mW; every own check passing
   * - 43, release 1.5 at 130 MHz (the same layout)
     - 71230ea
     - sign-off (record run 43)
     - +0.438 (sign-off)
     - 0
     - +0.113 (sign-off)
     - none
     - 0
     - 35.89 mW; IR 0.399% and EM 17.3% at 1.25 times; every own check
       passing; the release runs of both levels (commit 8ae5781) rebuilt
       the same final DEF and passed with every own check
   * - 44, the repaired RTL from synthesis with release 1.5's flow
     - fc0e7a4
     - final layout, GDS, views
     - +0.280 at 130 MHz (sign-off's timing)
     - 0
     - +0.106 (sign-off's timing)
     - none
     - 0
     - 72,894 cells from synthesis; 1.359 mm2, 56.30%; ``make views``
       failed at both levels, ``scan_out[0]`` -0.084 ns through the models
       (+1.348 flat)
   * - 45 and 46, record runs of run 44 at both levels
     - fc0e7a4
     - stopped in sign-off
     - not used
     -
     -
     -
     -
     - stopped about 40 minutes in, after the views failed and a check run at
       2 threads in the same build folder rebuilt synthesis, the floorplan
       and the placement under them
   * - 47, the ECO's output path step, from synthesis in an empty build
       folder
     - d9404fa
     - final layout, GDS, views
     - +0.279 at 130 MHz (the ECO's extraction)
     - 0
     - +0.106 (the ECO's extraction)
     - none
     - 0
     - five cells on the ``scan_out`` paths made stronger; ``scan_out`` +0.648
       ns through the models
   * - 48, release 1.6 at 117.5 MHz (run 47's layout)
     - d9404fa
     - sign-off (record run 48)
     - +0.610 (sign-off)
     - 0
     - +0.106 (sign-off)
     - none
     - 0
     - 1.359 mm2, 56.30%; 33.05 mW; SIGNOFF PASS, every own check passing
   * - 49, release 1.6 at 130 MHz (the same layout)
     - d9404fa
     - sign-off (record run 49)
     - +0.282 (sign-off)
     - 0
     - +0.106 (sign-off)
     - none
     - 0
     - 36.44 mW; IR 0.443% at 1.25 times; SIGNOFF PASS, every own check
       passing
   * - 50, the RTL with the search start repair from synthesis in an empty
       build folder
     - 61f0acc
     - final layout, GDS, views
     - +0.170 at 130 MHz (the ECO's extraction)
     - 0
     - +0.113 (the ECO's extraction)
     - none
     - 0
     - 71,979 cells from synthesis; two buffers on ``scan_out[1]`` made
       stronger; ``make views`` failed at both levels, ``spi_cs_n`` -0.057 ns
       through the models (+0.170 flat)
   * - 51, release 1.7 at 117.5 MHz (run 50's layout)
     - 66712a4
     - sign-off (record run 51)
     - +0.170 (sign-off)
     - 0
     - +0.112 (sign-off)
     - none
     - 0
     - 1.364 mm2, 56.42%; 32.66 mW; SIGNOFF PASS; every own check passing
       but ``make views``
   * - 52, release 1.7 at 130 MHz (the same layout)
     - 66712a4
     - sign-off (record run 52)
     - +0.170 (sign-off)
     - 0
     - +0.112 (sign-off)
     - none
     - 0
     - 35.99 mW; IR 0.434% at 1.25 times; SIGNOFF PASS; every own check
       passing but ``make views``
   * - 53, a load tree for the SPI shifter's reset net by ECO, in a copy of
       run 50's build folder
     - not committed
     - stopped in the ECO's second round
     - -0.036 at 130 MHz (the ECO's extraction)
     -
     - +0.113 (the ECO's extraction)
     -
     -
     - the tree broke the removal checks at the fast corner and the hold
       repair put nine buffers back on the path
   * - 54, the RTL with the stopped pass's hand-over repair from synthesis in
       an empty build folder
     - 4682aac
     - final layout, GDS, views
     - +0.277 at 130 MHz (the ECO's extraction)
     - 0
     - +0.075 (the ECO's extraction)
     - none
     - 0
     - 72,063 cells from synthesis by its own count; one delay cell on
       ``spi_cs_n``'s path made a four-drive buffer; ``make views`` passed at
       both levels, ``spi_cs_n`` +0.390 ns through the models
   * - 55, release 1.8 at 117.5 MHz (run 54's layout)
     - e6f49bb
     - sign-off (record run 55)
     - +0.619 (sign-off)
     - 0
     - +0.075 (sign-off)
     - none
     - 0
     - 1.350 mm2, 56.08%; 32.34 mW; SIGNOFF PASS; every own check passing
   * - 56, release 1.8 at 130 MHz (the same layout)
     - e6f49bb
     - sign-off (record run 56)
     - +0.277 (sign-off)
     - 0
     - +0.075 (sign-off)
     - none
     - 0
     - 35.66 mW; IR 0.399% at 1.25 times; SIGNOFF PASS; every own check
       passing

Runs 12 to 14 tried a cluster span bound, an early output divider and a
delayed rising edge of SCK; their figures are in the record of the clock tree
runs. Runs 7 to 9 tried pre-tree SCK latency, a 0.5 ns setup margin at global
route and a 0.8 ns hold margin in the ADC domain; their figures are in the
record of the routing runs. Records:

* ``01_first_synthesis.rst``, the cell count and the lane count.
* ``02_placement.rst``, the placement runs 2 to 4.
* ``03_routing.rst``, the routing runs 5 to 10.
* ``04_signoff.rst``, the first full sign-off run.
* ``05_signoff.rst``, run 11 and the second and third full sign-off runs.
* ``06_code_table.rst``, the code table read, the equivalence proof without
  x's let off and the tests for the surviving mutants.
* ``07_eco.rst``, the ECO stage, run 16 and the ECO on run 11.
* ``08_realign.rst``, the realignment of the ADC ports after a stray frame
  sync or an ADC reset, and the realign run before and after it.
* ``09_ir_em.rst``, the IR and EM reports at the peak workload from
  ``full3``, and the power window of the workload run.
* ``10_clock_tree.rst``, the clock tree runs 12 to 15.
* ``11_views.rst``, the views of run 11 for integration and their read-back.
* ``12_trunk_floorplan.rst``, the trunk jog and floorplan misses of run 17,
  their fixes, the spi read-back test and run 19.
* ``13_release.rst``, run 20, its sign-off with the record, the before and
  after table, and the release run of release 1.0.
* ``14_release_1p1.rst``, the outline of release 1.1, runs 21 and 22, the ECO
  stage at sign-off's RC corners, the trunk fix, the late and early models,
  the record run and the release run of release 1.1.
* ``15_release_1p2.rst``, the normalized tracking loops of release 1.2, runs
  23 and 24, the models judged at the board, record run 24, the release run
  and the table against release 1.1.
* ``17_release_1p4.rst``, the output interface and power runs 30 to 33 of
  release 1.4.
* ``18_release_1p5.rst``, the speed grade at 130 MHz of release 1.5: release
  1.4's layout timed at 7.69 ns by class of path, the plan of causes, runs 34
  to 41, record runs 36, 37, 42 and 43 and the release runs at both levels,
  and the table against release 1.4.
* ``19_release_1p6.rst``, the three faults at the ports repaired in release
  1.6 with their cases, runs 44 to 47, record runs 48 and 49 and the table
  against release 1.5.
* ``20_release_1p7.rst``, the search start repaired in release 1.7 with its
  case, run 50, record runs 51 and 52, the views miss of ``spi_cs_n``, the
  ECO trial of run 53 and the table against release 1.6.
* ``21_release_1p8.rst``, the search start after a stopped pass repaired in
  release 1.8 with its case, run 54, record runs 55 and 56 and the table
  against release 1.7.
* ``16_release_1p3.rst``, the area recovery of release 1.3: release 1.2's area
  measured again, the candidates, runs 25 to 29, the outline, record run 29,
  the release run and the table against release 1.2.

The test command, ``bash .ci/run`` (``make ci``), took 7 min 18 s in a
fresh clone of commit 9b02c19 with an empty HOME at 8 threads on an
otherwise idle machine, and 8 min 51 s on commit 00fc8e6 while record run 22
shared the machine: the bench, coverage and mutants under sign-off,
the flow through placement, the floorplan check (54.01% placed, 55.87% with
the 6.2% growth), the equivalence proof and the early sign-off run all
passed. On commit b9a58a2 it took 8 min 17 s. On commit e39f06c (release
1.2's RTL and bench) it took 9 min 55 s while record run 24 shared the
machine, with 54.90% placed and 56.82% with the growth, and 8 min 30 s on
commit e356c7b on an idle machine. On commit c692583 (release 1.3's RTL and
flow) it took 16 min 26 s while record run 29 shared the machine: the bench
runs now take about 50 s under sign-off against 34 s, the mutants 526 s, and
the update window runs and the lockstep comparison (40 runs) are added. On
commit 443c5a3 it took 15 min 32 s in a fresh clone with an empty HOME on an
otherwise idle machine. Its aim is 20 minutes. With both levels (commit
69f92ed, release 1.5's flow) it took 50 min 17 s in a fresh clone with an
empty HOME at ``CI_CORES=3 SIGNOFF_CORES=3 THREADS=4`` while both record runs
shared the machine, and passed. On commit e6f49bb (release 1.8's RTL, cases
and flow) it took 82 min 11 s in a fresh clone with an empty HOME at the
same settings while record runs 55 and 56 shared the machine, and passed.

``signoff.csv`` is generated: the sign-off command writes it with the
figures of a run made by ``make signoff SIGNOFF_FLAGS=--record``, and later
runs check their figures against it. ``malvern_rake.png`` is generated by
``make picture``.
