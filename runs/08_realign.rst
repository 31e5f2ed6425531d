Port realignment after a lost ADC frame
=======================================

A stray frame sync on one ADC port, or ``CTRL.adc_reset`` with the ports out
of step, could leave one port a frame or more behind the other. Once the
difference reached a whole sample, the four write counts were never equal
again, and no search or tracking could start until ``rst_n`` or a BIST run
(R27, R29). The front end now compares the two ports' frame counts after
every sync error and ADC reset and, where they differ, restarts the
decimation and the history as the specification describes under Port
realignment (commit bcd5851). The bench gained the realign run and a longer
reset_adc run (commits f541101, fbf8195 and 6d86eeb).

Tests
-----

The realign run first fills the history to 1,005 samples. It then puts a
stray frame sync 30 bits into a frame of port 0, and later of port 1, with
the ports in step while all four channels track and a search of two bins
runs. The port 0 frame is the one that writes sample 1,023, so the two ports'
write counts differ by a sample, and in their wrap bits, when the
realignment starts. The run then sweeps ``CTRL.adc_reset`` over ten core
cycles after a port 0 frame hand-off with port 1 half a frame behind, and
ends with the ports in step and a stray frame sync on port 0. After each of
the three realignments it reads the status during the last unwritten block
and after it, restarts tracking from new finger words and checks its records
and loop words against the model, and runs a new search over 1,030 samples
written since the realignment and checks its peak records against the
model. The run takes about 5 s in the simulator. A probe copy of the run
that read ``STATUS.adc_realign`` after each sweep point found it high at all
ten, so the out-of-step sweep does start a realignment.

The reset_adc run's misplaced frame syncs leave port 1 most of a frame behind
port 0, which now starts a realignment. The run waits for it to end and
raises ``CTRL.track_enable`` again before its in-step sweep, and each point
of that sweep now also expects ``STATUS.adc_realign`` low.

Before and after
----------------

The realign run was built against the RTL of commit e4e9c0a, before the
fix, with the bench and cases of commit 6d86eeb and a fault limit of 200. It
ends with 57 faults, among them these.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check in the realign run
     - RTL before the fix
     - RTL after the fix
   * - Status during and after each stray fsync
     - Fails: ``read 0083, expected 0680``
     - Passes
   * - Search in progress aborted
     - Fails: 16 unexpected peak records of searches that ran on
     - Passes
   * - Tracking records and loop words after the restart
     - Fails: ``record 2002 0000 ffff ffff, expected 2002 ffff ffff 0000``
       and ``register 1c read 000a, expected 0002``
     - Passes
   * - New search over the refilled history
     - Fails: ``record 1000 0016 0759 5a70, expected 1000 0016 0759 850f``
     - Passes
   * - Tracking and search start after the out-of-step sweep
     - Fails: ``register 03 read 0000, expected 0002``, no tracking record,
       and the last search never starts (``4 peak and 6 tracking records
       missing``)
     - Passes

The bench runs of the sign-off command (``--only lock,design,bench``, output
recovery_bench) all pass, 10 runs in 11.0 s of simulation against the
specification's 40 s, and ``bench_pass_cycles`` stays at 1,020.

The sign-off command's coverage and mutant checks (``--only
coverage,mutants``, output recovery_mut) pass with 95.9% of lines and 91.0%
of branches, and 29 of 30 mutants caught over all modules and 19 of 20 in
control logic. The two survivors lie in ``spi_regs`` (a bit of
``RATE_BASE``) and ``peak_search``, outside this change. One drawn mutant
fell in the new logic (a sync error bit of port 1 held low), and the realign
run caught it.

Copies of the RTL with one change each in the new logic were run through the
realign and reset_adc runs, those for the flush length, the pointers, the
wrap counters and the mask with the cases of commit 6d86eeb, the others with
those of commit fbf8195.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Change
     - Result
   * - Four or six flushed blocks instead of five
     - realign fails on ``STATUS.adc_realign``
   * - Frame counts compared for equality instead of difference
     - both fail
   * - NCO phase or decimation count not restarted
     - realign fails on the loop words and finger positions
   * - Write pointers or wrap counters not restarted
     - realign fails, tracking never starts again
   * - Search not aborted, or tracking not stopped
     - realign fails on STATUS
   * - Writes not held off during the realignment
     - both fail
   * - Sample set not cleared while the restart frames are awaited
     - realign fails on a tracking record
   * - ``CTRL.adc_reset`` not starting a check
     - realign fails after the out-of-step sweep
   * - ``STATUS.adc_realign`` tied low
     - realign fails on STATUS
   * - No mask of the restart frame by an event in the same cycle
     - both pass. An event in that cycle sets the restart flags again, so
       the count is restarted once more at the next frame and the mask
       changes nothing that can be seen.

Cost
----

Synthesis of the whole chip with the project's script gave 82,887 cells with
10,092 registers, against 82,765 and 10,070 for commit e4e9c0a, so 122 cells
and 22 registers more. The new registers are two bits more of each port's
frame count, the check and restart flags, the two frame count copies, the
flush count and ``adc_realign``. The worst path of both syntheses is the
same output pad path of out_div_clk, and no core_clk path is among the
reported worst. The new logic is one comparator of 4 bits and a few gates
behind registers, and it was not timed after layout.

Open
----

The layout of run 11 is built from the RTL before this change, so the flow
and the full sign-off must be run again. The realignment was simulated only
with the ports in step or half a frame apart. A stray frame sync in the
first 16 bits of a frame, which swaps a frame without losing one, was not
simulated.
