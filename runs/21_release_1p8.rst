Runs 54 onward, release 1.8: a search start that waits for the stopped pass
===========================================================================

Release 1.8 is release 1.7's chip with one fault repaired in the RTL, laid
out again from synthesis with release 1.7's flow and signed off at both
levels. The fault, its cause and the repair are in the commit that repairs
it (4682aac). Its bench case fails on release 1.7 (commit 9127516) and passes
on release 1.8, and ``make repair_cases`` runs it on both RTLs at each level,
beside the cases of releases 1.6 and 1.7.

The fault
---------

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Case
     - Release 1.7
     - Release 1.8
   * - ``stop_in_flight_117`` and ``stop_in_flight_130``, part A: a search
       of two bins, two passes a channel, aborted in pass 7 (channel 3's
       second pass of bin 0); a new search requested so that it is taken 1
       to 3 cycles after ``search_busy`` falls, and the next sample set
       completing 4 to 10 cycles after the stopped pass's end, in four
       attempts
     - at the first attempt, bin 0's four records hold only pass 7's sums
       (rank 0 at phase 0x15d, 0x16aa78, where the model gives phase 0x146,
       0x1ec186), and the new search starts at that set
     - bin 0's four records equal the model's for the set that started the
       search, in every attempt; ``STATUS`` 0x0201 and ``IRQ_PENDING``
       0x0011, and the new search starts at the next set
   * - The same, part B: aborted in pass 14 (channel 3's first pass of bin
       1), four attempts (run alone, in a version of the case without part
       A)
     - the new search's bin 0 records hold the stopped search's sums (rank
       1 at phase 0x146, 0x1ec186, against 0x15b, 0x167cbb from the model)
     - every search's bin 0 records equal the model's; the last search
       sends bins 0 and 1 equal to the model's and sets ``search_done``
       (``IRQ_PENDING`` 0x0003)

The case times its SPI writes and its ADC bits in nanoseconds, while the
fault's window lies a fixed number of core cycles after the search start, so
``tests/cases/stop_in_flight.py`` writes one version for each core clock,
from constants read in the simulator on the repaired RTL. It takes the
expected records from the receiver model (``model/rake_model.py``), for the
sample set that starts each search, as the locked search case does: no
sample arrives between a search's start and the passes whose records are
checked. In the passing runs the start requests landed 1 to 3 cycles after
the stopped pass's end (cycle S) and the sample sets at S+5, 6, 8 and 10 in
both parts at 8.51 ns, and at S+4, 5, 7 and 9 in part A and S+4, 5, 8 and 9
in part B at 7.69 ns; the lanes hand the pass to ``ncs`` at S+10.

Two assertions in ``replay`` pin the gap: the lanes' ``shadow_ready`` comes
eleven cycles after each pass's last output, and only while the new register
is set. The first failed in the cases ``search``, ``start_after_stop_117``,
``stop_bin_done`` and ``bist_track`` while it said ten cycles; the second failed in
``stop_bin_done`` on a copy of the RTL in which the register is never set.

``make lockstep`` on the repaired RTL compared every run of the design file
with releases 1.2, 1.3 and 1.4 and found every output equal in every cycle:
132 comparisons at 8.51 ns and 144 at 7.69 ns (in record runs 55 and 56).

Sign-off's mutant check on the repaired RTL (``signoff run ... --only
lock,design,bench,coverage,mutants`` on commit 4682aac at 8.51 ns, 15 min 47
s at 5 cores) drew 57 mutants: 30 of 30 caught in the full draw (3 proved
equivalent by sign-off, 1 set aside by rule) and 18 of 20 in control (3
proved equivalent), with two survivors. Survivor 100 is release 1.7's
(``peak_search``'s ``record_bin`` loaded in every cycle). Survivor 112 is
release 1.6's: ``replay``'s ``seq_end`` cleared in every cycle instead of at
a search's start, which case ``search_end`` kills again (``SEARCH_POS``
0x102 where 0x1c3 is wanted). Release 1.7's survivor 94 (the derotator's
step gate held open) is not drawn as a survivor; its proofs stay in
``tests/mutants`` with nothing drawn for them. ``make mutant_cases`` covers
both survivors at both levels.

Run 54: the repaired RTL from synthesis
---------------------------------------

Run 54 built commit 4682aac's RTL with release 1.7's flow at 8 threads, from
synthesis to the final GDS and picture, in an empty build folder (``make eco
gds picture``), in 57 minutes while sign-off's function checks and the
simulator runs of the new case shared the machine. Synthesis gave 72,063
cells by its own count (run 50: 72,011). The ECO's first round found setup at
+0.277 ns and hold at +0.075 ns at 7.69 ns on its extraction, with no slew,
load or fanout fault, and made one delay cell on ``spi_cs_n``'s path, 0.316
ns under its input margin on the flat netlist, a four-drive buffer::

    eco: spi_cs_n at 0.316 ns in func_slow passes hold22915 (sg13g2_dlygate4sd2_1), hold spare 0.416 ns
    eco: 1 cells on input paths under the port margin to make sg13g2_buf_4

The second round found nothing to repair, with setup +0.277 ns and hold
+0.075 ns at 7.69 ns on the ECO's extraction. The trunk check passed 75
trunk nets. The worst core clock path at 7.69 ns is a derotator sum (+0.28
ns), and ``spi_cs_n``'s recovery into the SPI shifter's reset reads +0.62 ns
on the ECO's extraction (run 50: +0.17).

Record runs 55 and 56
---------------------

Record run 55 (``make signoff SIGNOFF_FLAGS=--record``, level
``malvern_rake``) and record run 56 (the same at ``LEVEL=malvern_rake_130``)
ran side by side on run 54's layout at commit e6f49bb, each with 8 cores,
from 09:52 UTC, with the test command in a fresh clone beside them. Both gave
SIGNOFF PASS with 29 checks, the DRC after 8,921 s and 9,035 s, and the
sign-off command wrote their figures to ``runs/signoff.csv`` (commit
591e465). Each ``make signoff`` ended with exit 0, after 194 and 197
minutes: every own check passed, ``make views`` included. Memory rose to
about 40 GB with 11 GB of the 24 GB swap file::

    SIGNOFF PASS malvern_rake: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS malvern_rake_130: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

In the same runs the routed floorplan check (56.08%), scan shift (4 chains
of 2,525 and 2,526 flops), BIST clean and with a stuck bit, four-state, the
trunk check (75 nets), the wrapper check (2,348 pins), the EM check, the
update window runs (8 of 8), the aimed cases (4 of 4, with the two listed
misses at 8.51 ns), the repair cases (5 of 5), the lockstep comparison (132
and 144 comparisons), the mutant cases (2 of 2) and the views at the board
passed.

.. list-table:: Sign-off figures of run 54's layout, record runs 55 and 56
   :header-rows: 1

   * - Figure
     - 117.5 MHz
     - 130 MHz
     - Release 1.7 (117.5 / 130)
   * - Setup, func slow (ns)
     - +0.619
     - +0.277
     - +0.170 / +0.170
   * - Setup, func typical
     - +1.027
     - +0.810
     - +0.770 / +0.770
   * - Setup, func fast
     - +1.258
     - +0.584
     - +1.101 / +0.655
   * - Setup, shift slow
     - +4.922
     - +4.922
     - +3.059
   * - Hold, fast
     - +0.075
     - +0.075
     - +0.112
   * - Hold, slow
     - +0.282
     - +0.282
     - +0.302
   * - Hold, typical
     - +0.166
     - +0.166
     - +0.202
   * - Clock latency (ns)
     - 3.29
     - 3.29
     - 2.73
   * - Clock skew (ns)
     - 1.29
     - 1.29
     - 1.41
   * - Port skew (ns)
     - 0.73
     - 0.73
     - 0.91
   * - Power at the peak workload (mW)
     - 32.34
     - 35.66
     - 32.66 / 35.99
   * - Cell area (um2)
     - 1349776
     - 1349776
     - 1364496
   * - Wire length (um)
     - 4608964
     - 4608964
     - 4731946
   * - Cells from synthesis
     - 72031
     - 72031
     - 71979

The worst setup path at the slow corner is ``spi_cs_n``'s recovery at
117.5 MHz (+0.619 ns, against +0.170 ns in release 1.7) and a derotator sum
of the core clock at 130 MHz (+0.277 ns). Hold is +0.075 ns at the fast
corner, above the ECO's repair margin of 0.05 ns. The clock latency figure
is the output clock's registers at the slow corner (3.29 ns, mean of the
port registers), 0.56 ns later than in release 1.7; the bus still meets its
budget through the models (next table). Power fell from 32.66 to 32.34 mW at
117.5 MHz, with the clock network at 7.92 mW against 8.21 mW. The cell area
fell by 14,720 um2 (1.1%) against run 50 and is 11,724 um2 under the target
of 1,361,500 um2; the wire length fell by 2.6%. Synthesis gave 52 cells more
than in run 50 by sign-off's count. These changes were not traced beyond a
new synthesis and placement.

``flow/report_sram_clocks.tcl`` on record runs 55 and 56 puts every read
capture after its macro's ``A_CLK``, by 0.152 ns or more at the slow corner
and 0.052 ns or more at the fast corner (record run 56; release 1.7: 0.209
and 0.084 ns). The static IR drop at 1.25 times the peak power (``make
ir_report``) is 0.361% (VDD) and 0.253% (VSS) at 117.5 MHz and 0.399% and
0.279% at 130 MHz, against 2%. The EM table at 1.25 times the peak current
(``make em_report``) puts the worst segment, a 0.26 um piece of a Metal1
rail, at 17.1% and 18.9% of the LEF limit against 50% (release 1.7: 15.1%
and 16.7%), and TopMetal1 at 14.9% and 16.5%.

The views through the models at the board, ``make views`` in the same runs
(slack in ns at the slow corner, the typical and the fast one in brackets):

.. list-table::
   :header-rows: 1

   * - Port group
     - 117.5 MHz
     - 130 MHz
   * - Output bus against ``out_clk``
     - +2.226 (+2.071, +1.978)
     - +0.586 (+0.431, +0.338)
   * - SPI inputs (``spi_cs_n``)
     - +0.390 (+0.884, +1.165)
     - the same
   * - ``scan_out`` against 8.51 ns
     - +1.172 (``scan_out[2]``)
     - +1.172
   * - ``bist_done``, ``bist_fail``, ``irq`` against 8.51 ns
     - +1.575, +1.942, +1.929
     - the same
   * - ``scan_in`` against 8.51 ns, ``rst_n`` against two periods
     - +5.468, +13.470
     - +5.468, +11.830

Every model figure lay on the safe side of the flat netlist (468 figures at
three corners at each level). The shift views give a worst setup slack of
+4.922 ns at the board (``out_clk``, slow) and a worst hold slack of +2.470
ns (``bist_fail``, fast) at both levels.

The test command (``bash .ci/run``) passed in a fresh clone of commit
e6f49bb with an empty HOME in 82 min 11 s at ``CI_CORES=3 SIGNOFF_CORES=3
THREADS=4``, while record runs 55 and 56 shared the machine.
