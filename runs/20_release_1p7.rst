Runs 50 onward, release 1.7: a search start that waits for the last records
============================================================================

Release 1.7 is release 1.6's chip with one fault repaired in the RTL, laid
out again from synthesis with release 1.6's flow and signed off at both
levels. The fault, its cause and the repair are in the commit that repairs
it (61f0acc). Its bench case fails on release 1.6 (commit f24f16b) and passes
on release 1.7, and ``make repair_cases`` runs it on both RTLs at each level,
beside release 1.6's three cases on release 1.5.

The fault
---------

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Case
     - Release 1.6
     - Release 1.7
   * - ``start_after_stop_117`` and ``start_after_stop_130``: a search of
       two bins, one pass a channel, aborted in channel 3's pass of bin 0; a
       new search requested 24 cycles before the bin's last sum, and the next
       sample set completing 0.5 to 4.5 cycles after it, in five attempts
     - at the first attempt whose set lands while the records are offered
       (the second at 8.51 ns, the first at 7.69 ns), only bin 0's rank-0
       record is sent, the new search starts at once, and the next record
       is that search's rank 0 where rank 1 is wanted
     - bin 0's four records and ``IRQ_PENDING`` 0x0011 in every attempt;
       ``STATUS`` 0x0201 (the search waits, no ``config_locked_write``);
       the last search runs to its end with ``IRQ_PENDING`` 0x0003

The case times its SPI writes and its ADC bits in nanoseconds, while the
fault's window lies a fixed number of core cycles after the search start, so
``tests/cases/start_after_stop.py`` writes one version for each core clock,
from constants read in the simulator on release 1.6's RTL. In the passing
runs the sample sets completed 0, 1, 2, 4 and 5 cycles after the last sum at
8.51 ns and 1, 2, 2, 3 and 4 cycles after it at 7.69 ns, so at least three
of the five attempts fall in the four cycles in which the records are offered
with an empty FIFO. ``make repair_cases`` now takes each case's release from
a list, and with release 1.6 named at the repaired commit it failed on
``start_after_stop_117``, which then passes on both sides.

``make lockstep`` on the repaired RTL compared every run of the design file
with releases 1.2, 1.3 and 1.4 and found every output equal in every cycle:
132 comparisons at 8.51 ns and 144 at 7.69 ns.

Sign-off's mutant check on the repaired RTL (``signoff run ... --only
lock,design,bench,coverage,mutants`` on commit 61f0acc at each level) drew
56 mutants, the same at both levels: 48 caught, 5 proved equivalent by
sign-off, 1 set aside by rule, and two survivors. Survivor 100 is release
1.6's mutant 100 (``peak_search``'s ``record_bin`` loaded in every cycle).
Survivor 94 holds the derotator's step gate open; release 1.5's draw gave
it as 95, with a proof of the project's, and release 1.6's draw proved it
equivalent itself. Release 1.6's survivor 112 (``replay``'s ``seq_end``) is
no longer drawn as a survivor. The derotator's proof and its replay harness
come back from release 1.5, with ``replay``'s new input free, and ``make
mutant_cases`` proves 94 with them and 100 with release 1.6's three proofs.
The bench under sign-off passed 18 of 18 items at both levels, with line and
branch coverage passing.

Run 50: the repaired RTL from synthesis
---------------------------------------

Run 50 built commit 61f0acc's RTL with release 1.6's flow at 8 threads, from
synthesis to the final GDS and picture, in an empty build folder
(``make eco gds picture``), in 88 minutes while sign-off's function checks
and the lockstep comparison shared the machine. Synthesis gave 72,011 cells
by its own count (run 47: 72,894). The ECO's first round found setup at
+0.107 ns and hold at +0.013 ns at 7.69 ns on its extraction, resized 23
cells and inserted 107 buffers, and made two two-drive buffers on
``scan_out[1]``'s path, 1.776 ns under its bound on the flat netlist,
stronger::

    eco: scan_out[1] at 1.776 ns passes rebuffer17770 (sg13g2_buf_2), hold spare 0.491 ns
    eco: scan_out[1] at 1.776 ns passes rebuffer17771 (sg13g2_buf_2), hold spare 2.941 ns

The second round found nothing to repair, with setup +0.170 ns and hold
+0.113 ns at 7.69 ns on the ECO's extraction. The trunk check passed 78
trunk nets.

Record runs 51 and 52
---------------------

Record run 51 (``make signoff SIGNOFF_FLAGS=--record``, level
``malvern_rake``) and record run 52 (the same at ``LEVEL=malvern_rake_130``)
ran side by side on run 50's layout at commit 66712a4, each with 8 cores,
from 04:40 UTC, with the test command in a fresh clone beside them for part
of the time. Both gave SIGNOFF PASS with 29 checks, the DRC after 8,333 s and
8,521 s, and the sign-off command wrote their figures to ``runs/signoff.csv``
(commit 9127516). Memory rose to about 46 GB with 11 GB of the 24 GB swap
file::

    SIGNOFF PASS malvern_rake: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS malvern_rake_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

In the same runs the routed floorplan check (56.42%), scan shift (4 chains
of 2,525 and 2,526 flops), BIST clean and with a stuck bit, four-state, the
trunk check (78 nets), the wrapper check (2,348 pins), the EM check, the
update window runs (8 of 8), the aimed cases (4 of 4, with the two listed
misses at 8.51 ns), the repair cases (4 of 4), the lockstep comparison (132
and 144 comparisons) and the mutant cases (2 of 2) passed. ``make views``
failed at both levels, as the next section gives, so neither ``make
signoff`` ended with exit 0.

.. list-table:: Sign-off figures of run 50's layout, record runs 51 and 52
   :header-rows: 1

   * - Figure
     - 117.5 MHz
     - 130 MHz
     - Release 1.6 (117.5 / 130)
   * - Setup, func slow (ns)
     - +0.170
     - +0.170
     - +0.610 / +0.282
   * - Setup, func typical
     - +0.770
     - +0.770
     - +1.015 / +0.858
   * - Setup, func fast
     - +1.101
     - +0.655
     - +1.253 / +0.623
   * - Setup, shift slow
     - +3.059
     - +3.059
     - +4.525
   * - Hold, fast
     - +0.112
     - +0.112
     - +0.106
   * - Hold, slow
     - +0.302
     - +0.302
     - +0.327
   * - Hold, typical
     - +0.202
     - +0.202
     - +0.196
   * - Clock latency (ns)
     - 2.73
     - 2.73
     - 2.80
   * - Clock skew (ns)
     - 1.41
     - 1.41
     - 1.46
   * - Port skew (ns)
     - 0.91
     - 0.91
     - 0.95
   * - Power at the peak workload (mW)
     - 32.66
     - 35.99
     - 33.05 / 36.44
   * - Cell area (um2)
     - 1364496
     - 1364496
     - 1359299
   * - Wire length (um)
     - 4731946
     - 4731946
     - 4711860
   * - Cells from synthesis
     - 71979
     - 71979
     - 72862

The worst setup path at the slow corner is now ``spi_cs_n``'s recovery at
both levels (+0.170 ns), where release 1.6 had +0.610 ns; the core clock's
worst path at 7.69 ns is a finger product at +0.41 ns on the ECO's
extraction. Hold is +0.112 ns, into a history SRAM's write data. Power fell
from 33.05 to 32.66 mW at 117.5 MHz, with the clock network at 8.21 mW
against 8.66 mW. The cell area rose by 5,197 um2 (0.38%) over run 47 and is
2,996 um2 over the target of 1,361,500 um2; the wire length rose by 0.4%.
Synthesis gave 883 cells fewer than in run 47. These changes were not traced
beyond a new synthesis and placement.

``flow/report_sram_clocks.tcl`` on record runs 51 and 52 puts every read
capture after its macro's ``A_CLK``, by 0.209 ns or more at the slow corner
and 0.084 ns or more at the fast corner (record run 52; release 1.6: 0.201
and 0.066 ns). The static IR drop at 1.25 times the peak power (``make
ir_report``) is 0.394% (VDD) and 0.220% (VSS) at 117.5 MHz and 0.434% and
0.243% at 130 MHz, against 2%. The EM table at 1.25 times the peak current
(``make em_report``) puts the worst segment, a 0.26 um piece of a Metal1
rail, at 15.1% and 16.7% of the LEF limit against 50% (release 1.6: 22.8%
and 25.2%), and TopMetal1 at 13.5% and 14.8%.

The views through the models at the board, ``make views`` in the same runs
(slack in ns at the slow corner, the typical and the fast one in brackets):

.. list-table::
   :header-rows: 1

   * - Port group
     - 117.5 MHz
     - 130 MHz
   * - Output bus against ``out_clk``
     - +2.503 (+2.224, +2.071)
     - +0.863 (+0.584, +0.431)
   * - Worst port (``spi_cs_n``)
     - -0.057, FAIL (+0.628, +1.009)
     - -0.057, FAIL; at the typical and fast corners the bus is the worst
   * - ``scan_out`` against 8.51 ns
     - +0.790 (``scan_out[3]``)
     - +0.790
   * - ``bist_done``, ``bist_fail``, ``irq`` against 8.51 ns
     - +1.265, +1.054, +1.968
     - the same
   * - ``scan_in`` against 8.51 ns, ``rst_n`` against two periods
     - +5.199, +12.568
     - +5.199, +10.928

Every model figure lay on the safe side of the flat netlist (468 figures at
three corners at each level).

The views: ``spi_cs_n`` under its budget through the models
-----------------------------------------------------------

``make views`` failed at both levels on one input, in func and bist at the
slow corner (the port's budget is at the SPI clock and does not depend on the
core clock)::

    views: FAIL SPI inputs setup slack -0.057 ns, spi_cs_n to u_chip/spi_cs_n

Every other port and bound passed through the models at all three corners.
The flat netlist gives this recovery path +0.170 ns on the ECO's extraction
(release 1.6: +0.610 ns), and the models read an input path about 0.23 ns lower,
as they put the board driver in front of its late figures once more. The
ECO's input step makes only delay cells and one-drive buffers stronger, and
this path has none. It runs from the pad through three buffers to the gate
that makes the SPI shifter's reset from ``spi_cs_n`` (``_2164_``, a
``sg13g2_a21oi_2``), and from there through ten eight- and sixteen-drive
buffers in series that the earlier stages' repair left on that reset net,
which has too few registers for the placement's reset tree::

    39.489  u_core/u_spi_regs/_2164_/A1 (sg13g2_a21oi_2)   at (1142.9, 502.7)
    39.756  u_core/u_spi_regs/rebuffer6551/X (sg13g2_buf_8)
    39.893  u_core/u_spi_regs/load_slew20300/X (sg13g2_buf_16) at (1288.3, 582.1)
    40.367  u_core/u_spi_regs/load_slew20313/X (sg13g2_buf_16) at (1247.5, 869.4)
    40.496  u_core/u_spi_regs/load_slew17674/X (sg13g2_buf_16) at (863.0, 865.6)
    40.844  u_core/u_spi_regs/shift_in[0]$_DFF_PN0_/RESET_B     at (748.8, 378.0)
    41.014  required (recovery against spi_sck rise), slack +0.170

The string runs up the die and back down, about 1.6 mm, to a register that
stands near the pad. Its removal checks at the fast corner leave the gate's
output 0.442 ns of hold spare.

Run 53, an ECO trial in a copy of run 50's build folder, gave that reset net
the placement's load tree in the ECO (23 buffers removed, four buffers in
one level). The shorter path then missed the removal checks at the fast
corner, the ECO's hold repair put nine buffers back in front of the
registers, and the second round read the recovery at -0.036 ns. The trial
was stopped in its second round and not committed. Making this path shorter
needs the removal window kept at the fast corner, so a repair must take out
only part of the delay; the release is left with the miss listed.
