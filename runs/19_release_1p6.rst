Runs 44 onward, release 1.6: three faults at the ports repaired
===============================================================

Release 1.6 is release 1.5's chip with three faults at the ports repaired in
the RTL, laid out again from synthesis with release 1.5's flow and signed off
at both levels. The faults, their causes and the repair are in the commit
that repairs them (fc0e7a4). Each has a bench case that fails on release 1.5
(commit 8ae5781) and passes on release 1.6, and ``make repair_cases`` runs
all three on both RTLs at each level.

The faults
----------

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Case
     - Release 1.5
     - Release 1.6
   * - ``stop_bin_done``: a search of two bins, one pass a channel, stopped
       in channel 3's pass of bin 0 by an abort, then by BIST
     - bin 0's four records sent, ``IRQ_PENDING`` 0x0010 and 0x0018
     - the same records, ``IRQ_PENDING`` 0x0011 and 0x0019
   * - ``busy_start_flag``: ``CTRL.search_start`` about 2,000 cycles into a
       running search, and while a search waits for writes to resume
     - ``STATUS`` 0x0001, ``IRQ_PENDING`` 0x0000; the start ignored
     - ``STATUS`` 0x0101, ``IRQ_PENDING`` 0x0010; the start ignored, the
       write's other bits applied
   * - ``track_start_load``: ``track_enable`` raised with ``fe_enable`` low,
       a new ``TRACK_RATE_NOM`` written, then writes resumed; then
       ``track_enable`` raised during BIST
     - ``TRACK_RATE`` 0x00123456 before the start, first record word 3
       0x048D; ``TRACK_RATE`` bits 15:0 0x1111 after BIST, where the run
       reaches its fault limit
     - ``TRACK_RATE`` 0x00000000 before the start, first record
       ``2000 0000 0000 1DDD``; ``TRACK_RATE`` 0x00777777 after BIST

Each case runs on the locked testbench with the simulator, at the level's
core clock, in ``make repair_cases``. Sign-off's bench takes twelve runs at
most and already has twelve, so the cases run beside it; the lockstep
comparison with releases 1.2 to 1.4 therefore does not take them either. Each
fills the history at the fill rate of the locked search case (a 2.7 ns bit
clock) and runs the case itself at the highest bit clock of 12.288 MHz.
``stop_bin_done`` aims its abort and its BIST start at channel 3's pass of
bin 0 by a wait after the sample set that starts the search. At both core
clocks the case also passed with the wait 2 us shorter and 2 us longer, and
on release 1.5 it failed at both.

``make lockstep`` on the repaired RTL at 8.51 ns, with the three cases still
in the design file, differed from releases 1.2, 1.3 and 1.4 in exactly those
three runs (18 of 150 comparisons), and every other comparison passed (132).
At 7.69 ns all 144 comparisons of the level's runs passed.

Sign-off's mutant check on the repaired RTL (``signoff run ... --only
lock,design,bench,coverage,mutants`` at 8.51 ns) drew 57 mutants, with
other numbers than on release 1.5's RTL: 48 caught, 6 proved equivalent by
sign-off, 1 set aside by rule, and two survivors. Survivor 100 is release
1.5's mutant 99 (``peak_search``'s ``record_bin`` loaded in every cycle) and
survivor 112 is release 1.5's mutant 111 (``replay``'s ``seq_end`` with
``search_begin`` held). Release 1.5's mutant 95, the derotator's step gate
enable, is now drawn as 94, which sign-off proves equivalent itself, and the
code generator's reset mutant is not drawn. ``make mutant_cases`` kills 112
with ``search_end`` and proves 100 with the proofs of release 1.5's mutant 99.

Run 44: the repaired RTL from synthesis
---------------------------------------

Run 44 built commit fc0e7a4's RTL with release 1.5's flow at 8 threads, from
synthesis to the final GDS and picture, in 55 minutes. Synthesis gave 72,894
cells by its own count (72,862 by sign-off's, against run 41's 71,772), and the routed layout fills 56.30% of the frozen
core with 1,359,256 um2 of standard cells. Where the extra 1,122 cells of
synthesis come from was not traced. Sign-off's timing at 130 MHz
(``signoff run signoff/malvern_rake_130.toml --only
slack,clocks,electrical``, 615 s) passed::

    PASS  electrical   28 of 28 items passed, 314 s
    PASS  slack        63 of 63 items passed, 315 s
    PASS  clocks       27 of 27 items passed, 614 s
    figures: period_ns=7.69 setup_slack_ns=0.27984 hold_slack_ns=0.10607

The record runs of both levels (runs 45 and 46) were started on that layout.
``make views`` failed at both levels on one bound::

    views: bound scan_out 8.510 ns, model 8.594 ns (scan_out[0] at clk), slack -0.084 ns, FAIL

The flat netlist gives the same path +1.348 ns. Chain 0 ends on
``u_spi_regs/level_min[3]``, a register behind the configuration clock gate.
The models count an unclocked output's bound from the least clock-tree delay
of ``core_clk``, so this register's extra latency through the gate (1.43 ns)
counts once more. Its path to the pad runs over about 1 mm through a
one-drive and a two-drive inverter::

    0.640  level_min[3]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    0.716  rebuffer10557/Y (sg13g2_inv_1), fanout 5, 0.111 pF
    0.789  rebuffer10558/Y (sg13g2_inv_2), 0.197 pF
    5.018  u_pad_scan_out_0/pad (sg13g2_IOPadOut16mA), 10 pF
    7.162  arrival against 8.510

Runs 45 and 46 were then stopped, about 40 minutes in. A floorplan check
run by hand in the same build folder at 2 threads had rewritten the stage
stamps, because each stamp holds the thread count, and make had rebuilt
synthesis, the floorplan and the placement under the running sign-off
runs. Their figures are not used. The next layout was built in a new, empty
build folder.

Run 47: the ECO's output path step
----------------------------------

The ECO now makes the one- and two-drive inverters and buffers on the worst
path of ``irq``, ``bist_done``, ``bist_fail`` and each ``scan_out`` stronger
(drive 1 to 4, 2 to 8) where that path has less than 2.0 ns to its bound on
the flat netlist and hold through the cell keeps 0.2 ns (commits bc6f342 and
d9404fa). The margin covers the 1.43 ns that the models add for a gated
register, with 0.5 ns over. Run 47 built commit d9404fa from synthesis in an
empty build folder. Its routed layout was run 44's, and the ECO's first
round took five cells::

    eco: scan_out[3] at 1.730 ns passes rebuffer4153 (sg13g2_buf_1), hold spare 0.543 ns
    eco: scan_out[3] at 1.730 ns passes rebuffer4154 (sg13g2_buf_2), hold spare 3.054 ns
    eco: scan_out[1] at 1.825 ns passes rebuffer10555 (sg13g2_inv_1), hold spare 0.640 ns
    eco: scan_out[0] at 1.348 ns passes rebuffer10557 (sg13g2_inv_1), hold spare 0.508 ns
    eco: scan_out[0] at 1.348 ns passes rebuffer10558 (sg13g2_inv_2), hold spare 3.173 ns
    eco: 5 cells on unclocked output paths under the output margin to make stronger

The second round found nothing to repair, with setup +0.279 ns and hold
+0.106 ns at 7.69 ns on the ECO's extraction.

Record runs 48 and 49
---------------------

Record run 48 (``make signoff SIGNOFF_FLAGS=--record``, level
``malvern_rake``) and record run 49 (the same at ``LEVEL=malvern_rake_130``)
ran side by side on run 47's layout at commit d9404fa, each with 8 cores,
from 22:09 UTC. Both gave SIGNOFF PASS with 29 checks, the DRC after
8,921 s and 8,762 s (its extra rules on one core, with memory in swap), and
the sign-off command wrote their figures to ``runs/signoff.csv`` (commit
f24f16b). Every own check passed in the same runs: ``make views``,
the routed floorplan check (56.30%), scan shift, BIST clean and with a stuck
bit, four-state, the trunk check (88 nets), the wrapper check (2,348 pins),
the EM check, the update window runs (8 of 8), the aimed cases (4 of 4, with
the two listed misses at 8.51 ns), the repair cases (3 of 3), the lockstep
comparison (132 and 144 comparisons) and the mutant cases (2 of 2). Both
``make signoff`` runs ended with exit 0. Their memory peaked at about 47 GB with up to 10 GB of the 24 GB
swap file while both DRC runs overlapped::

    SIGNOFF PASS malvern_rake: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS malvern_rake_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off figures of run 47's layout, record runs 48 and 49
   :header-rows: 1

   * - Figure
     - 117.5 MHz
     - 130 MHz
   * - Setup, func slow (ns)
     - +0.610
     - +0.282
   * - Setup, func typical
     - +1.015
     - +0.858
   * - Setup, func fast
     - +1.253
     - +0.623
   * - Setup, shift slow
     - +4.525
     - +4.525
   * - Hold, fast
     - +0.106
     - +0.106
   * - Hold, slow
     - +0.327
     - +0.327
   * - Hold, typical
     - +0.196
     - +0.196
   * - Clock latency (ns)
     - 2.80
     - 2.80
   * - Clock skew (ns)
     - 1.46
     - 1.46
   * - Port skew (ns)
     - 0.95
     - 0.95
   * - Power at the peak workload (mW)
     - 33.05
     - 36.44
   * - Cell area (um2)
     - 1359299
     - 1359299
   * - Wire length (um)
     - 4711860
     - 4711860
   * - Cells from synthesis
     - 72862
     - 72862

Against release 1.5 (record runs 42 and 43 on run 41's layout), setup at
117.5 MHz rose from +0.555 to +0.610 ns and at 130 MHz fell from +0.438 to
+0.282 ns (the ``spi_cs_n`` recovery and a combiner product, as before), and hold fell from +0.113 to
+0.106 ns, now into a history SRAM's memory enable. Power rose from 32.55 to
33.05 mW at 117.5 MHz (the target of 33.2 mW holds) and from 35.89 to
36.44 mW at 130 MHz, with the clock network at 8.66 mW against 8.19 mW. The
cell area rose by 8,302 um2 (0.61%) and the wire length by 3.6%
(4,711,860 um against 4,549,561 um). The clock tree's latency fell from
3.04 to 2.80 ns and its skew rose from 1.32 to 1.46 ns. The trunk check
finds 88 trunk nets against 123. None of these changes was traced to its
cause beyond the three repairs and a new synthesis.

``flow/report_sram_clocks.tcl`` on record run 49 puts every read capture
after its macro's ``A_CLK``, by 0.201 ns or more at the slow corner and
0.066 ns or more at the fast corner (run 41: 0.198 and 0.045 ns). The static
IR drop at 1.25 times the peak power (``make ir_report``) is 0.401% (VDD) and
0.245% (VSS) at 117.5 MHz and 0.443% and 0.270% at 130 MHz, against 2%. The
EM table at 1.25 times the peak current (``make em_report``) puts the worst
segment, one 0.26 um piece of a Metal1 rail, at 22.8% and 25.2% of the LEF
limit against 50% (release 1.5: 15.7% and 17.3%), and TopMetal1 at 14.4% and
15.9%. The rise on Metal1 was not traced.

The views through the models at the board, ``make views`` in the same runs
(slack in ns at the slow corner, the typical and the fast one in brackets):

.. list-table::
   :header-rows: 1

   * - Port group
     - 117.5 MHz
     - 130 MHz
   * - Output bus against ``out_clk``
     - +2.378 (+2.153, +2.037)
     - +0.738 (+0.513, +0.397)
   * - Worst port (``spi_cs_n``)
     - +0.382 (+0.873, +1.160)
     - +0.382; at the typical and fast corners the bus is the worst
   * - ``scan_out`` against 8.51 ns
     - +0.648 (``scan_out[2]``)
     - +0.648
   * - ``bist_done``, ``bist_fail``, ``irq`` against 8.51 ns
     - +1.408, +1.406, +1.894
     - the same
   * - ``scan_in`` against 8.51 ns, ``rst_n`` against two periods
     - +5.014, +13.598
     - +5.014, +11.958

Every model figure lay on the safe side of the flat netlist (468 figures at
three corners at each level).
