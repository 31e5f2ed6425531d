Code table read and the surviving mutants
=========================================

These runs were made on the RTL of commit b554a3e and the bench of commit
7414121, with the flow at four threads. The layout of run 11 is unchanged.

Code table read
---------------

``code_gen`` looked up each chip with ``code_bit``, which indexes the
511-entry ``MSEQ`` with bits 9 to 1 of the sample index. The fill and running
pointers of ``code_gen`` step from 1,021 back to 0 and never hold 1,022 or
1,023, but nothing in the logic says so, and for those two values the read
fell on entry 511. Synthesis warned of it, and the reference of the
equivalence proof wrote it as an x. The proof had therefore run with every x
of the RTL allowed to take any value, which would have hidden any other x as
well.

``code_gen`` now reads its own 512-entry table, ``MSEQ`` with a 0 as entry
511, as the tables of ``finger`` already were. Sample indices 1,022 and 1,023
read chip bit 0, which the specification now states. Synthesis gives no
warning of a read past a table's end, and the reference has no x read left.

The equivalence proof now requires the netlist to agree with the RTL for
every value that an x of the reference can take. ``make place`` and
``make equiv`` at four threads gave the second row below. The first row is the
same job on a copy of the placed database of run 11, with the RTL and stages
of synthesis of that run, and the third is the job's own inputs with one gate
of the netlist edited, run by hand.

.. list-table::
   :header-rows: 1

   * - Netlist
     - x let off
     - Result
     - Time
   * - Placed netlist of run 11 (RTL before b554a3e)
     - no
     - undecided, every suspect in ``u_core/u_code_gen``, target fails
     - 301 s
   * - Placed netlist of b554a3e
     - no
     - equivalent
     - 27 s
   * - The same netlist with one AND gate of ``code_gen`` made an OR
     - no
     - undecided (exit 2, which fails the target), the changed gate named as
       the suspect
     - 266 s

The reference of b554a3e still reports constant x's. They are the defaults
that the reference writer gives an if and else-if chain (in ``replay``, for
example) for the case in which no branch is taken, where the register keeps
its value anyway. The passing proof shows that none of them reaches a compare
point, so no further RTL change was needed. The section Equivalence of Tools
describes the job.

Mutant 27
---------

Mutant 27 holds ``bist_request`` at 0 in ``track_begin`` of ``replay``. It
differs from the RTL only in the cycle in which ``bist_request`` rises, and
only if that is the cycle of the first common write after ``track_enable``
rises. The run ``test=bist_track`` places the BIST start in exactly that
cycle. The common writes of its data fall 34 bit-clock periods after bit 47
of every fourth port 0 frame, and the ``BIST_CTRL`` write is timed from that
bit in core cycles. Both numbers were measured in simulation of the RTL, with
a copy of the RTL that prints ``common_event`` and ``bist_request``.

The first part of the run checks that ``STATUS`` shows BIST busy and no
tracking, that BIST passes, that every finger is unassigned, that no tracking
starts over two more common writes, and that tracking records come once
``track_enable`` is written 0 and 1. It does not tell the mutant apart. With
the mutant, tracking starts for one cycle, which reloads the tracking
positions, restarts the derotator's tracking phase and can issue one tracking
slot, but ``bist_request`` unassigns every finger in the same cycle, and all
of that state is loaded again at the next tracking start. With no search
running, a trace of every output port over this part was the same, change for
change (70 changes), on the RTL and on the mutant.

With a search running, BIST waits for the end of the current pass, and the
mutant's tracking slot makes that pass one cycle longer. The second part of
the run therefore starts twice from a chip reset, with the bit clock
restarted at frame 0 and a mark on a core clock edge, a search over bin 0 and
the same writes. The first time, ``bist_request`` rises one cycle before the
common write, and the second time in its cycle. Neither may start tracking,
so ``bist_done`` must come at the same time after the mark in both.

.. list-table::
   :header-rows: 1

   * - Copy
     - ``bist_done`` after the mark, BIST one cycle early
     - ``bist_done`` after the mark, BIST in the cycle
     - Run
   * - RTL
     - 142,516.97 ns
     - 142,516.97 ns
     - passes, 0.42 s
   * - RTL with mutant 27
     - 142,516.97 ns
     - 142,525.48 ns
     - fails

The first part alone was seen to fail on a copy with the mutant and with
``bist_request`` taken out of the clear of ``tracking``, where ``STATUS`` read
0x0006 during BIST and 0x000A after it. The run also passed on the RTL from five random start states
(``+verilator+rand+reset+2``, seeds 1 to 5) and from all ones.

Mutant 99
---------

Mutant 99 lets ``record_bin`` in ``peak_search`` take ``sum_bin`` in every
cycle. It differs only if ``sum_bin`` changes while the four peak records of
a bin are still being sent, which cannot happen. ``sum_bin`` is the
``shadow_bin`` of the lane array, which changes only at the end of a pass.
The records are offered from the bin's last channel-3 sum, after the shadow
copy of the bin's last pass, and the next shadow copy ends the following
pass, at least 1,012 search outputs later. ``out_fmt`` takes a record
whenever it has a free slot and no tracking record is offered, and its FIFO
frees a slot every 16 core cycles, so the four records are taken well within
that time. A copy of the RTL that printed these times over the eight runs that do not
start from a random state gave
at most 13 cycles from the bin end to the last record taken and at least 980
cycles from the bin end to the next change of ``sum_bin``.

The bench now checks this at the output port. The four peak records of a bin
must carry one bin number in rank order, and the last must leave at most 160
core cycles after the first began. The longest group took 60 cycles in the
workload, search, spi and bist runs. With 160 cycles on the bus and, by reading the RTL, at
most 136 cycles from the bin end to the first word (a full FIFO of four
records, four tracking records first, and the pipeline), the last record is
taken
less than 300 cycles after the bin end, far inside the 980. The check passes
on the RTL and on a copy with mutant 99, which therefore survives. It was seen
to fail on a copy of the bench with a 40-cycle limit, and on a copy of the RTL
that gives rank 2 the next bin's number (``peak record of rank 2 in bin 1,
the group began in bin 0``).

Mutant 22
---------

Mutant 22 takes the reset from ``shadow_bin``. Every pass loads it with the
shadows before ``ncs`` can read it, and ``peak_search`` uses it only at a bin
end, so its reset value is never seen. No test was written for it, and it
stays a survivor for that reason.

Sign-off
--------

``signoff run signoff/malvern_rake.toml --only lock,design,bench,coverage,mutants
-j 4`` (run ``codetable_final2``, bench of commit 7414121) gave these lines.

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 45 s
   PASS  coverage     3 of 3 items passed, 46 s
   PASS  mutants      2 of 2 items passed, 370 s
           note: survivor 22 (all): rtl/lane_array.sv:104: u_core.u_lane_array.shadow_bin is never reset
           note: survivor 99 (control): rtl/peak_search.sv:86: u_core.u_ncs.sum_bin_end stuck at 1 ...
   figures: bench_pass_cycles=1020

Mutant 27 is caught by ``test=bist_track``. An earlier run of the same checks
(``codetable_final``, bench of commit 1cf650a, before the second part of
``test=bist_track``) passed with 28 of 30 and 19 of 20, with 27 still a
survivor.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``full3``
     - Run ``codetable_final2``
   * - Bench runs
     - 9
     - 10
   * - Mutants caught, all
     - 28 of 30
     - 29 of 30
   * - Mutants caught, control
     - 19 of 20
     - 19 of 20
   * - Line coverage
     - not recorded
     - 99.51% (1,828 of 1,837)
   * - Branch coverage
     - not recorded
     - 99.03% (711 of 718)
   * - Bench simulation time, all runs
     - not recorded
     - 6.5 s

The lock check had no lock file to compare in this worktree. The other
sign-off checks were not run, because the layout is that of run 11.

Open
----

* Mutants 22 and 99 survive. 22 changes no output, and 99 changes one only
  if a bin's records are held for a pass, which the bench's new check shows
  does not happen. These are arguments from the RTL and from simulation, not
  proofs.
* The timing of ``test=bist_track`` rests on two measured numbers. A change of
  the front end's latency or of the SPI write path moves the BIST start off
  the common write. The run then still passes but no longer tests that
  cycle, so a copy that prints both events should be run again after such a
  change.
* ``test=bist_track`` was not run on a netlist. Sign-off's gate simulation
  was not part of this run.
* The layout was not rebuilt with the new table. The placed netlist of this
  branch was proved equal to its RTL, but no routed layout or sign-off of the
  layout checks was made from it.
