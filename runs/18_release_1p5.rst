Runs 34 onward, release 1.5: a 130 MHz speed grade of the same layout
=====================================================================

Release 1.5 adds a speed grade at 130 MHz (core clock 7.69 ns, ``out_div_clk``
and ``out_clk`` 30.76 ns) to the mission's 117.5 MHz. One layout is built at
7.69 ns and signed off twice: at level ``malvern_rake`` with the mission's
configuration and at level ``malvern_rake_130`` with the grade's
(``signoff/malvern_rake_130.toml``, ``design_130.json``). The function is
release 1.4's, cycle for cycle at the ports, and the testbench and cases of
release 1.2 are the locked files.

Release 1.5 was first signed off on run 34's layout (record runs 36 and 37,
commit fedf477 and its release runs), with the read capture clocks of 11 of
the 12 SRAMs up to 0.168 ns ahead of their macro's ``A_CLK``. Runs 40 and 41
delay those captures after ``A_CLK`` and mend an input path that the change
moved, and run 41's layout, signed off in record runs 42 and 43 and in the
release runs of commit 8ae5781, is release 1.5's final layout.

Release 1.4's layout at 130 MHz, before any change
---------------------------------------------------

Release 1.4's routed layout (the release run of commit 23d3abb) was timed with
the grade's constraints in every mode at every corner by ``signoff run
signoff/malvern_rake_130.toml --only timing`` (commit 3a4f032, 316 s). The
report gives a period of 7.69 ns, setup -0.394 ns and hold +0.034 ns::

    FAIL  slack        55 of 63 items passed, 141 s
      fail output_setup/func/slow_1p08V_125C: -0.256 ns (at least 0), u_core/u_out_fmt/out_data[1]$_DFF_NN0_/Q to out_data[1]; 18 of 26 endpoints miss, by 2.886 ns in all
      fail setup/func/slow_1p08V_125C: -0.39412 ns (at least 0), u_core/u_combiner/select_cross$_DFF_PN0_/Q to u_core/u_combiner/product_y[38]$_DFF_PN0_/D; 52 of 21616 endpoints miss, by 6.843 ns in all
      fail output_setup/func/fast_1p32V_m40C: -0.062057 ns (at least 0), u_core/u_out_fmt/out_data[1]$_DFF_NN0_/Q to out_data[1]; 3 of 26 endpoints miss, by 0.1664 ns in all
    PASS  clocks       27 of 27 items passed, 316 s
    PASS  constrained  26 of 26 items passed, 316 s

``flow/report_classes.py`` sorts the endpoint slacks of that run (its
``sta.tsv`` files, 623,850 endpoint slacks in nine mode and corner runs) into
classes by start and end pin. The ``bist`` mode gives the same figures as
``func``, the typical corner misses only the bus (18 endpoints, -0.114 ns),
and the shift mode and every hold check pass.

.. list-table:: Failing endpoints by class, release 1.4's layout at 7.69 ns, func mode, slow corner
   :header-rows: 1

   * - Class
     - Endpoints under 1.5 ns
     - Failing
     - Worst (ns)
     - Total (ns)
   * - Combiner products (``select_cross`` to ``product_x``, ``product_y``)
     - 180
     - 32
     - -0.394
     - -5.158
   * - Output bus at the board (flat)
     - 18
     - 18
     - -0.256
     - -2.886
   * - Finger (``u_fstate/read_data`` to ``a_prompt_q``, ``m_sample_*``)
     - 364
     - 4
     - -0.269
     - -0.410
   * - Derotator (``sample_stage1`` to ``sum_*_stage2``)
     - 110
     - 6
     - -0.208
     - -0.896
   * - ``farrow``
     - 172
     - 4
     - -0.126
     - -0.227
   * - ``replay``
     - 512
     - 5
     - -0.075
     - -0.151
   * - Doppler loop
     - 135
     - 1
     - -0.001
     - -0.001
   * - Lanes (``lane_array``)
     - 567
     - 0
     - +0.103
     -
   * - SRAM reads, worst of the 12 (``u_ncs_even``)
     - 64
     - 0
     - +0.274
     -
   * - Clock gate enables, worst of the 114 (combiner)
     - 3
     - 0
     - +0.449
     -
   * - ``mbist`` (``bist`` mode)
     - 3
     - 0
     - +0.477
     -
   * - Crossing bounds, ``rst_n``, ``spi_cs_n`` recovery
     - 29
     - 0
     - +0.700
     -

The SRAM reads pass with +0.274 to +0.395 ns (history and NCS macros; the
finger-state and peak macros have more), because each read capture flop's
clock arrives after the macro's ``A_CLK``. None of the 114 clock gates and
none of the crossing or reset bounds fail. At the fast corner only three bus
bits fail (-0.062 ns), and the worst hold is the one of release 1.4: +0.034 ns
at the finger-state SRAM's ``A_DIN[31]``.

Plan of causes
--------------

The plan was written from these paths before any change.

* Combiner products. The path runs from the operand select register
  ``select_cross`` through three small buffers to the multiplier's partial
  products (26 logic levels, 6.8 ns of cells and wires), where an
  ``sg13g2_inv_1`` drives 133 fF at 0.68 ns of slew. The cells were sized for
  8.51 ns, where the path had slack. Cause: sizing and buffering; the
  remedy is repair at 7.69 ns from synthesis on.
* Finger, derotator, ``farrow``, ``replay``, Doppler loop: short misses
  (0.001 to 0.27 ns) on paths that were sized for 8.51 ns; the same remedy.
* Output bus. The board has the half period of ``out_clk`` less its 15 ns
  budget, 0.38 ns at 130 MHz against 2.02 ns at 117.5 MHz. The flat slack is
  -0.256 ns at the slow corner and the models read about 0.57 ns lower (release
  1.4's loss). Remedy: move the forwarded edge later by more delay ahead of
  the ``out_clk`` pad. One ``sg13g2_dlygate4sd3_1`` takes 0.556 ns at the slow
  corner in this path, so three more give about 1.67 ns, which puts the flat
  slack near +1.4 ns and the models' near +0.8 ns; the board's hold has about
  15 ns.
* Hold at the finger-state SRAM's ``A_DIN[31]`` (+0.034 ns, fast corner). The
  write register is clocked through the finger's memory access gate, whose
  branch arrives at 1.112 ns, while the macro's ``A_CLK`` on the free tree
  arrives at 1.202 ns, and the macro asks 0.365 ns of hold. The data path is
  a buffer that drives 110 fF of wire and two small buffers (0.438 ns).

The grade's measurement was made before the flow changed, so the plan rests
on release 1.4's own layout and constraints, with only the period moved.

Layout at 7.69 ns (runs 34 and 35)
----------------------------------

Run 34 builds the layout from synthesis with the 7.69 ns constraints (commit
3a4f032 sets the flow's ``CORE_PERIOD_NS``) and three more
``sg13g2_dlygate4sd3_1`` ahead of the ``out_clk`` pad (commit 6f6cfad), 8
threads, 13 minutes from synthesis to the final DEF. Synthesis at 7.69 ns
gave 8,965 um2 more than at 8.51 ns (71,804 cells against 71,012). The
stage reports, func mode, slow and fast corners (ns):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow
     - Hold fast
   * - Placement
     - -1.313
     - -0.283
   * - Clock tree, repaired
     - +0.049
     - +0.150
   * - Global route, repaired
     - +0.008
     - +0.140
   * - Detailed route (ECO's extraction)
     - -0.086
     - +0.057
   * - Final (ECO: one cell resized, two trunk nets routed again)
     - +0.203
     - +0.057

At global route 527 gcell edges exceeded their adjusted capacity, all with
free tracks (release 1.4: 531), and the combiner products were the worst
paths (+0.01 ns). Detailed routing ended with no violation.

Sign-off's timing on run 34's final layout (``signoff run ... --only
timing`` at both levels, 446 s) passed every item at both levels::

    figures: period_ns=7.69 setup_slack_ns=0.20433 hold_slack_ns=0.05734 timed_endpoints=1.0389e+05 exceptions=18 excepted_endpoints=892 max_delays_ns=152.96
    figures: period_ns=8.51 setup_slack_ns=0.44977 hold_slack_ns=0.05734 timed_endpoints=1.0389e+05 exceptions=18 excepted_endpoints=892 max_delays_ns=146.91

.. list-table:: Classes after the change, 130 MHz, slow corner setup and fast corner hold (ns)
   :header-rows: 1

   * - Class
     - Release 1.4's layout
     - Run 34
   * - Combiner products
     - -0.394
     - +0.247
   * - Output bus at the board (flat)
     - -0.256
     - +1.395
   * - Finger
     - -0.269
     - +0.508
   * - Derotator
     - -0.208
     - +0.467
   * - ``farrow``
     - -0.126
     - +0.265
   * - ``replay``
     - -0.075
     - +0.643
   * - Doppler loop
     - -0.001
     - +0.502
   * - SRAM reads, worst
     - +0.274 (``u_ncs_even``)
     - +0.204 (``u_hist_c1_b0``)
   * - ``spi_cs_n`` recovery
     - +0.700
     - +0.450
   * - Clock gate enables, worst
     - +0.449
     - +1.452
   * - Hold, worst (SRAM data inputs)
     - +0.034 (``u_fstate`` ``A_DIN[31]``)
     - +0.057 (``u_fgain`` ``A_DIN[47]``)

The bus at the board reads +1.395 (slow), +0.933 (typical) and +0.668 ns
(fast) at 130 MHz and +3.035 ns (slow) at 117.5 MHz, with a hold at the
board of 12.58 ns or more. The clock tree: latency 3.01 ns, skew 1.29 ns,
port skew 0.81 ns, slew 64 ps.

Sign-off's power, IR and placement checks on the same layout (``--only
power,ir,placement`` at 117.5 MHz, ``--only power,ir`` at 130 MHz) passed:
32.45 mW at 117.5 MHz and 35.78 mW at 130 MHz (1.103 times, against the clock
ratio of 1.107), static drop 0.288% and 0.318% at the workload's power, cell
area 1,351,802 um2 and utilization 56.12%.

The hold of release 1.4, traced
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.4 the finger-state SRAM's ``A_DIN[31]`` held by +0.064 ns at the
fast corner before the ECO. The ECO's hold repair, called for by the shift
mode's +0.033 ns, put ``hold30719`` (``sg13g2_buf_1``) on that write register's
net, and after its nets were routed the input held by only +0.034 ns: the
ECO had repaired on estimates and nothing timed the routed result. The write
register is clocked through the finger's memory access gate (1.112 ns at the
fast corner), the macro's ``A_CLK`` on the free tree (1.202 ns), and the
macro asks 0.365 ns of hold, so every SRAM data input is the fast corner's
tightest class. Commit 45dad80 times the ECO's final layout again on its own
extraction and repairs it in another round while it misses the ECO's margins.
Run 35 rebuilt run 34 with that flow at 8 threads: the global routes and the
final DEF are identical to run 34's, and the second round found nothing to
repair (``eco: trunk rule and margins met after round 1``). Run 34's worst
hold, +0.057 ns at ``u_fgain``'s ``A_DIN[47]``, came from the router without
an ECO hold repair.

SRAM clocks against their read captures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read captures stand at the macros' pins with nothing between, but
``flow/report_sram_clocks.tcl`` on the 130 MHz timing run of run 34 (without
derates, commit 0dc79d8) shows that their clocks arrive before the macro's
``A_CLK`` at 11 of the 12 macros, by up to 0.168 ns at the slow corner and
0.103 ns at the fast corner. The tree builder balances each wrapper's read
gate branch to the mean arrival of the registers, not to the macro's clock
pin. Release 1.4's layout had the same property, up to 0.098 ns early at the
slow corner. The read paths meet the 130 MHz clock by +0.204 ns with these
arrivals, so timing holds, but the rule that a capture clock must not arrive
before ``A_CLK`` is not met. Run 38 tried the fix while the release runs ran: after the tree is built,
``flow/cts.tcl`` times each wrapper's read captures against the macro's
``A_CLK`` without derates at both corners (placement parasitics) and puts a
``sg13g2_buf_4`` after the read gate while the captures arrive first, up to
three (commit 0c3b3b7 keeps the code with a limit of 0, which only reports).
From run 35's placement, at 8 threads, it placed 8 buffers (two after the
history gate of channel 1, one after each other read gate), and the clock-tree
estimates put every capture 0.005 to 0.058 ns after its ``A_CLK``. The routed
layout, timed by ``signoff run signoff/malvern_rake_130.toml --only
timing``, gave setup +0.353 ns and hold +0.066 ns at 130 MHz (run 34: +0.204
and +0.057), and ``flow/report_sram_clocks.tcl`` put the captures after
``A_CLK`` at the slow corner (worst +0.001 ns, ``u_fstate``) but still 0.018
ns (``u_fstate``) and 0.012 ns (``u_fgain``) ahead at the fast corner. The
extraction moves the captures about 0.07 ns earlier than the estimate, so a
second attempt would aim at about 0.08 ns after ``A_CLK`` at the clock tree.
With the limit back at 0, commit b6f8469 rebuilt the stages from the clock
tree on at 8 threads to run 34's global routes and final DEF, byte for byte.
Run 38 was not taken further: a new layout would not have gone through both
levels' record and release runs in the time left, so release 1.5 is run 34's
layout with the rule open.

Runs 39 and 40: the read captures after A_CLK
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Runs 39 and 40 ran on another machine of the same kind. Run 39 built commit
681da75 (the limit at 0) from synthesis at 8 threads, and ``signoff run
signoff/malvern_rake_130.toml --only timing`` gave setup +0.204 ns and hold
+0.057 ns, run 34's figures, so the new machine repeats the flow.

Run 40 (commit f8e0fe1) gives the step a margin: buffers go after a read gate
until its captures follow ``A_CLK`` by 0.09 ns in the placement estimates,
which covers the 0.07 ns that extraction moved them in run 38, up to four
buffers a gate. From synthesis at 8 threads (12 minutes to the final DEF) it
placed 19 ``sg13g2_buf_4``: two to four after each of the seven read gates,
each gate ending 0.093 to 0.135 ns after its earliest ``A_CLK`` in the
estimates. A second build of the stages from the clock tree on, after a
change to the step's comment, gave the same clock-tree database and the same
final DEF byte for byte. ``signoff run signoff/malvern_rake_130.toml --only
timing`` on run 40 gave setup +0.209 ns and hold +0.113 ns at 130 MHz (run 34:
+0.204 and +0.057), and ``flow/report_sram_clocks.tcl`` on that run put every
capture after its macro's ``A_CLK`` at both corners:

.. list-table:: Earliest read capture clock against the macro's A_CLK, run 40 (ns)
   :header-rows: 1

   * - Wrapper
     - Slow
     - Fast
   * - ``u_combiner/u_fgain``
     - +0.221
     - +0.073
   * - ``u_finger/u_fstate``
     - +0.199
     - +0.045
   * - ``u_history/u_hist_c0_b0``, ``c0_b1``
     - +0.210, +0.202
     - +0.114, +0.110
   * - ``u_history/u_hist_c1_b0``, ``c1_b1``
     - +0.234, +0.237
     - +0.115, +0.116
   * - ``u_history/u_hist_c2_b0``, ``c2_b1``
     - +0.301, +0.302
     - +0.142, +0.142
   * - ``u_history/u_hist_c3_b0``, ``c3_b1``
     - +0.225, +0.226
     - +0.085, +0.085
   * - ``u_ncs/u_ncs_even``, ``u_ncs_odd``
     - +0.389, +0.400
     - +0.149, +0.181

Both record runs of run 40 were stopped about 17 minutes in, when ``make views``
failed at both levels: the recovery of ``spi_cs_n`` into the SPI shifter's
``shift_in[0]`` read +0.209 ns on the flat netlist and -0.019 ns through the
models at the slow corner (run 34: +0.450 and +0.222 ns). The models put the
board driver in front of an input's late figures once more, which costs an
input path about 0.23 ns. The path passed a ``sg13g2_dlygate4sd1_1`` (0.246
ns) and a ``sg13g2_buf_1`` (0.299 ns) on the ``spi_cs_n`` trunk: the hold
repair after the tree had made the first of a ``sg13g2_buf_16`` for the
removal checks of the MISO shifter's falling-edge registers, and global
route's repair had made the second of another. Those removal paths carry
hold cells on their own branches, and their removal slack was +0.431 ns at
the fast corner with the trunk's delay cell.

Run 41 (commit 71230ea) adds a step to the ECO: where an input's worst path
at the slow corner is under 0.35 ns, its delay cells and one-drive buffers
become ``sg13g2_buf_4``, if hold through each keeps 0.2 ns in every scene.
On run 40's routed layout it took the two cells (hold spare 0.434 ns), and
the second round found nothing to repair. The final layout reads setup
+0.437 ns and hold +0.113 ns at 7.69 ns on the ECO's extraction, and
``make views`` at 130 MHz passed: ``spi_cs_n`` +0.327 ns through the models
at the slow corner, the bus +0.771 ns (+0.413 fast), ``scan_out[2]`` +0.560
ns against its fixed bound, 468 figures safe.

``flow/report_sram_clocks.tcl`` on record run 43 (run 41's layout at 130 MHz)
gives the same arrivals as on run 40 to the picosecond, but ``u_fstate`` at
+0.198 ns at the slow corner: every capture follows its ``A_CLK``, by 0.198
ns or more at the slow corner and 0.045 ns or more at the fast corner. The
worst SRAM read, into ``u_hist_c1_b0``'s capture of ``A_DOUT[2]``, has
+1.360 ns of setup slack at 8.51 ns and +0.540 ns at 7.69 ns (run 34: +1.024
and +0.204).

Run 41's layout is release 1.5's final layout; the sections below give its
sign-off runs beside run 34's.

.. list-table:: Earliest read capture clock against the macro's A_CLK, run 34 (ns)
   :header-rows: 1

   * - Wrapper
     - Slow
     - Fast
   * - ``u_combiner/u_fgain``
     - -0.132
     - -0.072
   * - ``u_finger/u_fstate``
     - -0.168
     - -0.103
   * - ``u_history/u_hist_c0_b0``, ``c0_b1``
     - -0.004, -0.010
     - +0.021, +0.018
   * - ``u_history/u_hist_c1_b0``, ``c1_b1``
     - -0.121, -0.120
     - -0.043, -0.044
   * - ``u_history/u_hist_c2_b0``, ``c2_b1``
     - -0.054, -0.052
     - -0.009, -0.009
   * - ``u_history/u_hist_c3_b0``, ``c3_b1``
     - -0.022, -0.023
     - -0.018, -0.017
   * - ``u_ncs/u_ncs_even``
     - -0.027
     - -0.042
   * - ``u_ncs/u_ncs_odd``
     - +0.022
     - +0.016

The output bus and the ports through the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` at each level on run 35's routed layout and GDS (639 and 649 s,
both PASS) and ``make views_cts`` at 130 MHz on its clock-tree database:

.. list-table:: Output bus setup at the board (ns)
   :header-rows: 1

   * - Layout and level
     - Flat netlist, slow
     - Models, slow
     - Models, typical
     - Models, fast
     - Hold at the board, models
   * - Release 1.4, 117.5 MHz (record run 33)
     - +1.38
     - +0.809
     -
     -
     - +15.4
   * - Run 35 clock tree, 130 MHz
     - +1.382
     - +0.755
     -
     -
     -
   * - Run 35 final, 130 MHz
     - +1.395
     - +0.83
     - +0.577
     - +0.44
     - +12.01
   * - Run 35 final, 117.5 MHz
     - +3.035
     - +2.47
     -
     - +2.08
     - +13.65

The worst slack at the board through the models is +0.222 ns at both levels
(``spi_cs_n`` recovery, slow). Every bound holds through the models at the
slow corner at both levels: ``scan_out[2]`` +0.279 ns, ``bist_done`` +1.671,
``bist_fail`` +1.740, ``irq`` +1.951 and ``scan_in[3]`` +5.178 ns against the
fixed 8.51 ns, and ``rst_n`` +9.534 ns against 15.38 ns (130 MHz) and +11.174
ns against 17.02 ns (117.5 MHz). The shift mode reads the same at both levels
(setup +4.32 ns, ``rst_n``, slow; hold +2.51 ns, ``irq``, fast).

The bench and the cases at 7.69 ns
----------------------------------

``signoff run ... --only bench -j 4`` on release 1.4's RTL (commit 73a1c4a,
before any RTL or bench change; there was none after) passed every run at
both periods. The simulator's wall time of each run:

.. list-table::
   :header-rows: 1

   * - Case
     - 8.51 ns, cycles
     - Time (s)
     - 7.69 ns, cycles
     - Time (s)
   * - workload
     - 33,642
     - 0.24
     - 37,230
     - 0.25
   * - search
     - 228,109
     - 2.71
     - 249,351
     - 2.70
   * - tracking
     - 792,495
     - 10.95
     - 876,857
     - 11.15
   * - tracking_low
     - 623,547
     - 9.64
     - 689,933
     - 9.88
   * - spi
     - 155,879
     - 2.03
     - 172,032
     - 2.09
   * - bist
     - 60,761
     - 0.53
     - 67,565
     - 0.42
   * - reset_core
     - 214,103
     - 1.57
     - 236,657
     - 1.66
   * - reset_adc
     - 71,106
     - 0.59
     - 78,683
     - 0.59
   * - reset_random
     - 32,904
     - 0.27
     - 36,413
     - 0.26
   * - bist_track
     - 66,679
     - 0.47
     - 70,582
     - 0.46
   * - realign
     - 474,821
     - 7.29
     - 522,769
     - 7.58
   * - doppler
     - 412,211
     - 6.08
     - 456,166
     - 6.09
   * - All twelve
     -
     - 42.3
     -
     - 43.1

``bench_pass_cycles`` is 1,020 at both periods, and the grade's report says
that the runs applied 7.69 ns. No locked case fails at 7.69 ns, so the bench
has no listed miss. A pass does not show that an aimed case still tests its
cycle, however. The locked ``search`` case also checks its peak sums against
bounds computed for 8.51 ns; the sums lie inside the bounds of both periods.

Cases aimed at a cycle
~~~~~~~~~~~~~~~~~~~~~~

Both case generators take ``--period-ns``; at 8.51 ns they write the 43 locked
files byte for byte, and at another period they need a suffix. The update
window runs of the grade (``update_*_130``) clock the ADC at 15.38 ns, two core
cycles, and the landing delay was measured again at 7.69 ns: 152 cycles, 155
for ``update_fingers32_130`` (153 at 8.51 ns). ``update_nominal_clock`` runs at
the ADC's own bit clock, aims at no cycle and serves both levels.

The locked cases that aim an access at a cycle are ``bist_track``,
``reset_core``, ``reset_adc`` and ``realign``. A ``.aim`` file beside each
lists its accesses and named cycles, and ``tests/aimed/aim_monitor.sv``, bound
outside the locked bench, reports the cycle in which each landed.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Locked update window cases at 7.69 ns
     - 2 of 8 (six missed 7 to 20 landings)
   * - Locked aimed cases at 7.69 ns
     - 0 of 4 (``bist_track``'s requests 33 or 34 cycles before the common
       write, the bench still passing)
   * - ``make update_cases``, each level
     - 8 of 8 at 8.51 ns and 8 of 8 at 7.69 ns
   * - ``make aimed_cases LEVEL=malvern_rake_130``
     - 4 of 4; ``bist_track_130``'s first request in the common write's cycle
   * - ``make aimed_cases LEVEL=malvern_rake``
     - 4 of 4 (``bist_track``, ``realign``, ``reset_core_117``,
       ``reset_adc_117``); the locked ``reset_core`` and ``reset_adc`` run as
       listed misses

At 8.51 ns two locked cases miss one aimed cycle, because the bench times a
reset as the offset times the period plus 1 ns after its reference edge, and
the extra 1 ns passes a core edge where that edge follows within 1 ns:
``reset_core``'s reset 14 (the read's 8th SCK edge 0.115 ns before a core
edge) lands in cycle 5, aimed at 4, and ``reset_adc``'s ADC reset 7 (bit 47
edge 0.635 ns before a core edge) in cycle 9, aimed at 8. The locked cases
cannot change, so ``reset_core_117`` and ``reset_adc_117`` move those two
accesses one cycle earlier and land 41 of 41 and 10 of 10. The shifts were read
off the monitor and hold for the bench's present command timing; if a
landing moves, the monitor fails. Each monitor failed once on a named cycle
changed by one (``AIM FAIL reset number 14 landed in cycle 4 after the
spi_read, aimed at cycle 5``, and the like for the BIST, ADC reset and update
landings).

``make lockstep`` compares every bench run, update window run and aimed case
of the level with releases 1.2, 1.3 and 1.4 in four-state and two-state
simulation: 144 comparisons at 7.69 ns and 132 at 8.51 ns, all equal
(commit 5adb053).

Mutant 99
---------

Sign-off's mutant check drew the same 57 mutants at both levels with the same
verdicts (47 caught, 6 proved equivalent, 1 set aside, survivors 99, 111 and
112; control 17 of 20), so one survivor list serves both levels. Mutant 99 lets
``peak_search`` take its records' bin number in every cycle instead of at the
bin end. It is now proved in three parts, each closing within the 120 s limit:
an induction from reset that every output but the record bin is equal (221
signals); a k-induction with SBY on smtbmc z3 (depth 6, under a second) that
the record handshake agrees in every cycle and the bin in every cycle with a
record offered, while the bin number holds for 512 cycles after a bin end and
each record is taken within 128 cycles; and a k-induction (depth 56, 9 s)
that ``out_fmt`` takes every peak record within 64 cycles while tracking
records and flushes come 32 cycles or more apart. abc pdr also proved the
second part, in 176 s. Without the spacing rule the second part fails at step
5, and with the bin held one cycle less (511) abc pdr finds a counterexample
at step 1,025 that sends the last record under the next bin. The
specification now states the spacing: the next bin's first sum comes at
least 975 cycles after a bin's last (980 in the bench). The 512-cycle rule
is assumed at ``peak_search``'s input and not proved on ``ncs``, the lanes or
``replay``; the spacing of tracking records and flushes that the third part
assumes is not proved on the combiner or the SPI block.

Sign-off at both levels
-----------------------

Run 41's layout
~~~~~~~~~~~~~~~

Both record runs ran on commit 71230ea in the build of runs 40 and 41, whose
layout stages, GDS and picture were up to date, side by side with
``SIGNOFF_CORES=7``:

* record run 43: ``make signoff LEVEL=malvern_rake_130
  SIGNOFF_FLAGS=--record``, SIGNOFF PASS with 29 checks, 124 min 31 s for the
  whole target, every own check passing (views, floorplan with utilization 56.10%, scan
  shift, BIST clean and stuck, four-state, trunk with 123 nets, wrappers,
  EM, update window runs 8 of 8, aimed cases 4 of 4, lockstep 144
  comparisons, mutant cases 4 of 4 survivors covered).
* record run 42: ``make signoff SIGNOFF_FLAGS=--record`` at
  ``malvern_rake``, SIGNOFF PASS with 29 checks, 125 min 56 s for the whole
  target, every own check passing (views, floorplan with utilization 56.10%, scan
  shift, BIST clean and stuck, four-state, trunk with 123 nets, wrappers,
  EM, update window runs 8 of 8, aimed cases 4 of 4 with the two
  locked misses listed open, lockstep 132
  comparisons, mutant cases 4 of 4 survivors covered).

::

    SIGNOFF PASS malvern_rake_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS malvern_rake: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 5800 s (130 MHz), 5895 s (117.5 MHz)
    PASS  lvs          26 of 26 items passed, 4025 s (130 MHz), 3752 s (117.5 MHz)
    figures: setup_slack_ns=0.43791 hold_slack_ns=0.11272 power_mw=35.886 (130 MHz)
    figures: setup_slack_ns=0.55497 hold_slack_ns=0.11272 power_mw=32.548 (117.5 MHz)

Both wrote their rows into ``runs/signoff.csv`` (commit 8ae5781). The bench
took 75 s at 117.5 MHz and 81 s at 130 MHz in these runs, which shared the
machine with each other and with ``make views`` of both levels (load up to
about 16 on 15 cores).

Run 34's layout
~~~~~~~~~~~~~~~

Both record runs ran on commit 69f92ed in the build of run 35, whose layout
stages were up to date, side by side with ``SIGNOFF_CORES=7`` (the mission's
with 6 after its restart):

* record run 37: ``make signoff LEVEL=malvern_rake_130
  SIGNOFF_FLAGS=--record``, SIGNOFF PASS with 29 checks, 95 min 7 s for the
  whole target, every own check passing (views, floorplan, scan shift, BIST
  clean and stuck, four-state, trunk, wrappers, EM, update window runs 8 of
  8, aimed cases 4 of 4, lockstep 144 comparisons, mutant cases 4 of 4
  survivors covered).
* record run 36: ``make signoff SIGNOFF_FLAGS=--record`` at
  ``malvern_rake``, SIGNOFF PASS with 29 checks, 83 min 22 s for the whole target, every own check
  passing (the same checks; update window runs 8 of 8 and aimed cases 4 of 4
  at 8.51 ns with the two locked misses listed open, lockstep 132 comparisons).

The first attempt of record run 36 was killed by the kernel's out-of-memory
killer 22 minutes into its sign-off command, while both runs were in their
DRC and the test command ran beside them: a sign-off run's main process held
12.6 GB and each of its five DRC decks 2 to 4 GB. A swap file of 24 GB was
added to the machine, the test command was left to finish, and the run was
started again; its figures are those of the second attempt.

::

    SIGNOFF PASS malvern_rake_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS malvern_rake: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 4769 s
    PASS  lvs          26 of 26 items passed, 3189 s
    check_trunk: PASS 123 trunk nets at twice the minimum width and spacing on Metal3 to Metal5
    check_em: PASS every segment and via under 0.5 of the LEF limit at 1.25 times the run's current, worst TopMetal1 at 33.1% of the allowed
    LOCKSTEP PASS 144 comparisons

Record run 37 wrote the grade's rows into ``runs/signoff.csv`` (commit
54017c4). The mission's rows came from ``signoff run signoff/malvern_rake.toml
--record --only bench,size,placement,routing,slack,power,constrained,exceptions``
on the same layout (9 min 16 s, commit fedf477), so that its release run
could start before record run 36 ended; record run 36 wrote the same figures
afterwards (the file was unchanged).

The release runs
~~~~~~~~~~~~~~~~

The release runs of run 41's layout, ``make signoff SIGNOFF_FLAGS=--release``
at each level from a fresh clone of commit 8ae5781 with an empty ``build/``,
side by side with ``SIGNOFF_CORES=6``, were started while the record runs'
own checks ran. Both rebuilt the layout from synthesis at 8 threads to run
41's final DEF, byte for byte (SHA-256 a3058043...), although run 41 itself
had been built in steps (the clock tree again after a comment changed, then
the ECO again). Both passed with every own check:

* 130 MHz: SIGNOFF PASS with 29 checks (record 18 of 18; lock not
  applicable outside the project's workspace), 115 min 42 s for the whole
  target; views, floorplan, scan shift, BIST, four-state, trunk (123 nets),
  wrappers, EM, update window runs 8 of 8, aimed cases 4 of 4, lockstep 144
  comparisons and mutant cases 4 of 4 all passing; bench runs 65 s.
* 117.5 MHz: SIGNOFF PASS with 29 checks (record 18 of 18), 115 min 14 s;
  the same own checks passing, aimed cases 4 of 4 with the two locked misses
  listed open, lockstep 132 comparisons; bench runs 56 s.

The test command ran beside them for the first 43 minutes.

::

    SIGNOFF PASS malvern_rake_130: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS malvern_rake: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2126 s (130 MHz), 2703 s (117.5 MHz)
    PASS  lvs          26 of 26 items passed, 2980 s (130 MHz), 3033 s (117.5 MHz)

The release runs of run 34's layout, ``make signoff SIGNOFF_FLAGS=--release`` at each level from
a fresh clone with an empty ``build/``, were started from commit 54017c4
(130 MHz) and commit fedf477 (117.5 MHz; it adds only the mission's rows of
``runs/signoff.csv``), side by side with ``SIGNOFF_CORES=6``. Both rebuilt
the layout from synthesis to a final DEF identical to run 34's. Both passed
with every own check:

* 130 MHz, commit 54017c4: SIGNOFF PASS with 29 checks (record 18 of 18;
  lock not applicable outside the project's workspace), 88 min 41 s for the
  whole target; views, floorplan, scan shift, BIST, four-state, trunk (123
  nets), wrappers, EM, update window runs 8 of 8, aimed cases 4 of 4,
  lockstep 144 comparisons and mutant cases 4 of 4 all passing; bench runs
  45.2 s.
* 117.5 MHz, commit fedf477: SIGNOFF PASS with 29 checks (record 18 of 18),
  87 min 57 s; the same own checks passing, aimed cases 4 of 4 with the two
  locked misses listed open, lockstep 132 comparisons; bench runs 42.0 s.

::

    SIGNOFF PASS malvern_rake_130: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS malvern_rake: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2079 s
    PASS  lvs          26 of 26 items passed, 2261 s

Release 1.4 against release 1.5
-------------------------------

Release 1.4 is its release run (commit 23d3abb); release 1.5 is run 41's
layout in record runs 42 and 43, with their views. Run 34's figures, the
first sign-off of release 1.5 (record runs 36 and 37), follow each of
release 1.5's in brackets where they differ.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4, 117.5 MHz
     - Release 1.5, 117.5 MHz
     - Release 1.5, 130 MHz
   * - Setup, func and bist, slow / typical / fast (ns)
     - +0.426 / +1.093 / +1.320
     - +0.555 / +0.982 / +1.235 (+0.450 / +0.943 / +1.217)
     - +0.438 / +0.898 / +0.647 (+0.204 / +0.933 / +0.668)
   * - Setup, shift, slow (ns)
     - +2.295
     - +4.784 (+4.612)
     - +4.784 (+4.612)
   * - Hold, func and bist, slow / typical / fast (ns)
     - +0.151 / +0.086 / +0.034
     - +0.339 / +0.206 / +0.113 (+0.289 / +0.139 / +0.057)
     - the same
   * - Hold, shift, fast (ns)
     - +0.034
     - +0.113 (+0.057)
     - +0.113 (+0.057)
   * - SRAM read captures against ``A_CLK``, slow / fast (ns)
     - up to 0.098 before (slow)
     - +0.198 / +0.045 after (0.168 / 0.103 before)
     - the same
   * - Clock latency, skew, port skew (ns), slew (ps)
     - 3.09, 1.33, 0.74, 67
     - 3.04, 1.32, 0.82, 64 (3.01, 1.29, 0.81, 64)
     - the same
   * - Clock gates, clock tree buffers and inverters
     - 114, 499 and 2,023
     - 114, 521 and 2,180 (114, 502 and 2,180)
     - the same
   * - Hold delay cells
     - 1,201
     - 1,396 (1,306)
     - the same
   * - Cells from synthesis (sign-off's count), placed cells
     - 70,980, 83,742
     - 71,772, 84,076 (71,772, 84,756)
     - the same
   * - Standard-cell area (um2), utilization
     - 1,341,449, 55.88%
     - 1,350,997, 56.10% (1,351,802, 56.12%)
     - the same
   * - Wire length (um), vias
     - 4,560,602, 670,627
     - 4,549,561, 668,844 (4,497,693, 664,210)
     - the same
   * - Power at the peak workload (mW): total, clock, flops, pads
     - 32.23, 7.94, 15.12, 3.86
     - 32.55, 8.19, 15.11, 3.85 (32.45, 8.11, 15.11, 3.85)
     - 35.89, 9.05, 16.68, 4.25 (35.78, 8.96, 16.68, 4.25)
   * - Workload energy (nJ)
     - 2,805
     - 2,833 (2,825)
     - 2,831 (2,822)
   * - IR at 1.25 times, VDD / VSS
     - 0.355% / 0.258%
     - 0.361% / 0.255% (0.359% / 0.255%)
     - 0.399% / 0.281% (0.397% / 0.281%)
   * - EM at 1.25 times, worst share of the LEF limit
     - Metal1 15.3%, TopMetal1 14.7%
     - Metal1 15.7%, TopMetal1 15.0% (TopMetal1 15.0%, Metal1 14.6%)
     - Metal1 17.3%, TopMetal1 16.6% (TopMetal1 16.5%, Metal1 16.2%)
   * - Trunk nets, faults
     - 108, none
     - 123, none
     - the same
   * - DRC, LVS
     - 0, match
     - 0, match
     - 0, match
   * - Bench run time under sign-off (s), release run and record run
     - 43.1 and 50.6
     - 56 and 75 (42.0 and 53.5)
     - 65 and 81 (45.2 and 50.2)
   * - Output bus at the board through the models, slow / fast (ns)
     - +0.809
     - +2.41 / +2.05 (+2.47 / +2.08)
     - +0.77 / +0.41 (+0.83 / +0.44)
   * - Worst port at the board through the models (ns)
     - +0.472 (``spi_cs_n``)
     - +0.327 (``spi_cs_n``; +0.222)
     - +0.327 (``spi_cs_n``; +0.222)

``make report_area`` on both final layouts (run 39 stands for run 34, whose
final DEF it repeats in timing): run 41 has 19 more clock tree buffers (the
capture delays), 90 more hold delay cells, 43 more other inverters and 833
fewer other buffers (9,342 against 10,175), so 681 fewer placed cells and
811 um2 less. The repairs after the clock tree took another course once the
capture delays stood; where the 90 hold delay cells went against run 34 was
not compared.

The release runs' bench took 56 s at 117.5 MHz and 65 s at 130 MHz, beside
the other release run and the test command. The bench runs of record runs
42 and 43 took 75 and 81 s while both record
runs and both levels' views shared the machine (load up to about 16 on 15
cores). On run 34's layout they took 53.5 and 50.2 s in record runs 36 and
37, and 42.0 and 45.2 s in its release runs, against release 1.4's 43.1 s in
its release run and 50.6 s in its record run. The RTL and the bench are
release 1.4's, so the simulator's work is the same as in release 1.4.

Back to back, ``signoff run signoff/malvern_rake.toml --only
lock,design,bench -j 4`` in a checkout of release 1.4 (commit 23d3abb) and
in this one (commit 419c238), four times each and alternating, while the
release runs and the test command loaded the machine (load 13 to 15 on 15
cores): release 1.4's bench took 51, 55, 69 and 57 s (mean 58.0 s) and
release 1.5's 56, 50, 53 and 59 s (mean 54.5 s) at 117.5 MHz. The grade's
bench (``signoff/malvern_rake_130.toml``, the same command) took 58 and
61 s. Under the same load release 1.5's bench is no slower than release
1.4's; every figure is over the 40 s that sign-off advises.

The test command
----------------

``bash .ci/run`` in a fresh clone of commit 69f92ed with an empty HOME passed
in 50 min 17 s while both record runs shared the machine, with
``CI_CORES=3 SIGNOFF_CORES=3 THREADS=4``: both levels' bench, coverage and
mutants, update window runs 8 of 8 at both periods, aimed cases 4 of 4 at both
(two locked misses listed open at 8.51 ns), lockstep 132 and 144
comparisons, mutant cases 4 of 4 at both levels, the flow through placement,
the floorplan check at both levels, the wrapper check (2,348 pins), the
equivalence proof and both early sign-off runs.

On the machine of runs 39 to 43, ``bash .ci/run`` in a fresh clone of commit
f8e0fe1 with an empty HOME and the default cores passed in 34 min 37 s,
while runs 39 and 40 were built beside it, with the same checks and
results. On commit 419c238 it passed again in 43 min 22 s with
``CI_CORES=3 SIGNOFF_CORES=3 THREADS=4``, beside both release runs: update
window runs 8 of 8 and aimed cases 4 of 4 at both periods, lockstep 132 and
144 comparisons, mutant cases 4 of 4 at both levels, the floorplan check at
both levels, the wrapper check (2,348 pins), the equivalence proof and both
early sign-off runs.

IR and EM reports of the grade
------------------------------

``make ir_report LEVEL=malvern_rake_130`` and ``make em_report
LEVEL=malvern_rake_130`` on record run 43 (run 41's layout). Record run 37's
reports on run 34's layout read 35.78 mW, 0.397% and 0.281% at 1.25 times,
and a worst share of 16.5% of the LEF limit (TopMetal1).

::

    Static IR drop and power of sign-off run build/signoff/malvern_rake_130 (verdict PASS)
    Power check: pass; 35.89 mW on the run test=workload, mode func, corner typ_1p20V_25C
    Workload length 78.9 us, energy 2831 nJ

    | power group | mW | share |
    | internal | 23.465 | 65.4% |
    | switching | 12.401 | 34.6% |
    | leakage | 0.020 | 0.1% |
    | clock | 9.052 | 25.2% |
    | sequential | 16.677 | 46.5% |
    | combinational | 4.462 | 12.4% |
    | macro | 1.444 | 4.0% |
    | pad | 4.250 | 11.8% |
    | total | 35.886 | 100.0% |

    | unit or group | instances | mW | share |
    | clock tree buffers | 2668 | 8.572 | 23.9% |
    | u_lane_array | 6731 | 6.248 | 17.4% |
    | u_farrow | 10678 | 4.667 | 13.0% |
    | pads | 64 | 4.250 | 11.8% |
    | u_replay | 6366 | 3.438 | 9.6% |
    | u_history | 2096 | 2.489 | 6.9% |
    | u_derotator | 5718 | 1.388 | 3.9% |
    | u_finger | 11973 | 0.874 | 2.4% |
    | u_combiner | 8204 | 0.807 | 2.2% |
    | u_spi_regs | 2315 | 0.490 | 1.4% |
    | other top-level cells (repair, hold, antenna, fill, taps) | 157140 | 0.484 | 1.3% |
    | u_adc_rx | 739 | 0.458 | 1.3% |
    | u_mbist | 739 | 0.393 | 1.1% |
    | u_ncs | 3023 | 0.355 | 1.0% |
    | u_code_gen | 582 | 0.265 | 0.7% |
    | u_front_end | 6488 | 0.232 | 0.6% |
    | u_out_fmt | 923 | 0.224 | 0.6% |
    | u_doppler_loop | 4828 | 0.119 | 0.3% |
    | rake_core, own cells | 712 | 0.054 | 0.1% |
    | u_peak_search | 1010 | 0.052 | 0.1% |
    | u_clk_rst | 37 | 0.025 | 0.1% |

    Limit: 2% of 1.2 V (24.0 mV) at 1.25 times the workload's power, 1.6% at the workload's power
    | net | solver power mW | nodes | average drop mV | worst drop mV | worst at 1.25x mV | % of supply at 1.25x | use of limit | worst node |
    | VDD | 31.60 | 232988 | 3.19 | 3.83 | 4.79 | 0.399% | 19.9% | clkbuf_2_0_0_u_core_u_lane_array__0006_/VDD on Metal1 at (2017.99, 1674.98) |
    | VSS | 31.60 | 232976 | 1.81 | 2.70 | 3.38 | 0.281% | 14.1% | clkbuf_2_0_0_u_core_u_lane_array__0006_/VSS on Metal1 at (2017.66, 1677.89) |

    Current per supply pad at the workload's power and at 1.25 times it
    | net | pad | mA | mA at 1.25x |
    | VDD | u_pad_vdd_east_0 | 8.17 | 10.21 |
    | VDD | u_pad_vdd_north_0 | 1.34 | 1.68 |
    | VDD | u_pad_vdd_north_1 | 0.51 | 0.64 |
    | VDD | u_pad_vdd_south_0 | 3.09 | 3.86 |
    | VDD | u_pad_vdd_west_0 | 4.17 | 5.21 |
    | VDD | u_pad_vdd_west_1 | 9.08 | 11.35 |
    | VDD | all 6 | 26.36 | 32.95 |
    | VSS | u_pad_vss_east_0 | 7.03 | 8.79 |
    | VSS | u_pad_vss_north_0 | 0.54 | 0.68 |
    | VSS | u_pad_vss_north_1 | 5.30 | 6.62 |
    | VSS | u_pad_vss_south_0 | 0.55 | 0.69 |
    | VSS | u_pad_vss_west_0 | 5.65 | 7.07 |
    | VSS | u_pad_vss_west_1 | 7.28 | 9.10 |
    | VSS | all 6 | 26.36 | 32.95 |

    Sign-off IR check: pass
      drop/VDD: 0.31883 % (at most 1.6), 3.83 mV at clkbuf_2_0_0_u_core_u_lane_array__0006_ (2017.99, 1674.98)
      drop/VSS: 0.22508 % (at most 1.6), 2.7 mV at clkbuf_2_0_0_u_core_u_lane_array__0006_ (2017.66, 1677.89)
      note: the pads' own current is left out
      note: not analysed, since they feed no logic cell or macro: IOVDD, IOVSS
      note: static, with ideal supplies: VDD over its 6 pin shapes on Metal5, at pads; VSS over its 6 pin shapes on Metal5, at pads

::

    Supply EM of run build/signoff/malvern_rake_130, layout build/signoff/malvern_rake_130/layout/final.def
    Allowed: 0.5 of the LEF DCCURRENTDENSITY at 1.25 times the run's current
    Zero-length connections to pins, not judged: 0
    Segments or vias in no drawn shape, judged at minimum width or one cut: 30473

    | layer | rows | LEF limit | allowed | worst | unit | share of LEF limit | use of allowed | net | where |
    | Metal1 | 825006 | 1 | 0.5 | 0.1734 | mA/um | 17.3% | 34.7% | VDD | 0.260 um wide, (1388.220, 1902.080) to (1388.350, 1901.340) |
    | Via1 | 14200 | 0.4 | 0.2 | 0.03306 | mA/cut | 8.3% | 16.5% | VSS | 1 cuts at (1221.080, 1746.360) |
    | Metal2 | 12 | 2 | 1 | 0.01127 | mA/um | 0.6% | 1.1% | VDD | 70.000 um wide, (105.000, 2130.000) to (141.500, 2130.000) |
    | Via2 | 14200 | 0.4 | 0.2 | 0.004448 | mA/cut | 1.1% | 2.2% | VDD | 8 cuts at (1372.880, 1364.580) |
    | Metal3 | 572 | 2 | 1 | 0.1357 | mA/um | 6.8% | 13.6% | VDD | 18.000 um wide, (2480.000, 2304.000) to (2480.000, 2349.000) |
    | Via3 | 14200 | 0.4 | 0.2 | 0.004448 | mA/cut | 1.1% | 2.2% | VDD | 8 cuts at (1372.880, 1364.580) |
    | Metal4 | 9340 | 2 | 1 | 0.1358 | mA/um | 6.8% | 13.6% | VDD | 15.800 um wide, (2501.100, 2304.000) to (2501.100, 2349.000) |
    | Via4 | 23072 | 0.4 | 0.2 | 0.01446 | mA/cut | 3.6% | 7.2% | VDD | 1 cuts at (2330.975, 599.232) |
    | Metal5 | 10589 | 2 | 1 | 0.1357 | mA/um | 6.8% | 13.6% | VDD | 18.000 um wide, (2500.000, 2304.000) to (2500.000, 2349.000) |
    | TopVia1 | 15930 | 1.4 | 0.7 | 0.08236 | mA/cut | 5.9% | 11.8% | VDD | 1 cuts at (2330.975, 2409.980) |
    | TopMetal1 | 18318 | 15 | 7.5 | 2.487 | mA/um | 16.6% | 33.2% | VSS | 1.640 um wide, (2480.000, 2467.000) to (2485.880, 2403.635) |
    | TopVia2 | 4731 | 10 | 5 | 0.5713 | mA/cut | 5.7% | 11.4% | VDD | 1 cuts at (2392.880, 2150.820) |
    | TopMetal2 | 16353 | 16 | 8 | 0.6425 | mA/um | 4.0% | 8.0% | VDD | 4.000 um wide, (338.880, 1612.880) to (348.880, 1612.880) |
