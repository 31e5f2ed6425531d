==========================
Malvern-RAKE design review
==========================

The plan was reviewed against the statement of work before design work began,
by working concrete cases through it. Findings R1 to R14 come from that
review. R15 and R20 were found while the specification was written, and R16
to R19 come from a second review of the plan. R21 to R28 come from a review of
the specification, made by reading it against the requirements, with small
scripts that work three of the cases through the arithmetic. R31 to R37 come
from a review of the Doppler discriminator's redesign (R30), made by working
cases through the loop equations and the reference model. R38 to R42
come from a review of the signed-off run 11 and its flow, read as a block
owner's hand-off, R43 to R45 from the sign-off checks and own checks of
the changed design, R46 to R48 from a reading of release 1.0's records
against the statement of work, and R49 to R55 from a review of the plan to
normalize the tracking loops for release 1.2, made by working cases through
the loop equations, R56 from the bench runs of release 1.2, R57 to R61 from a
review of the plan to recover area for release 1.3, made by working its
schedule, reset and timing cases through the design, R62 and R63 from the
checks of release 1.3, R64 to R68 from a review of the plan to make the
output bus meet its budget through the chip's models and to take power out
for release 1.4, and R69 to R71 from a review of the plan to close the same
layout at 130 MHz and sign it off at both 117.5 and 130 MHz for release 1.5.
Each row gives the failing case, its severity, the fix that the design
takes, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The front-end NCO is fixed and the resampler only rescales time, so the
       carrier Doppler stays on every replayed sample. At 0.1% the phase turns
       by 3.2 rad over a code period (4.1 dB lost), and at 0.2% the sum nulls.
     - Serious
     - ``derotator`` after ``farrow``, its increment set per bin in search
       and by ``doppler_loop`` in tracking.
     - bench run test=search over bins from -0.4% to +0.4%, and test=tracking
       and test=tracking_low with a source moving between 0.30% and 0.25%
   * - R2
     - One tracking slot per written sample keeps the output count equal to
       the input count, so at +0.2% each finger's code slips a chip per
       integration.
     - Serious
     - Slots from a tracking phase accumulator per channel, zero, one or two
       per written sample.
     - bench runs test=tracking and test=tracking_low, rate offsets from
       -0.30% to -0.25% and from +0.30% to +0.25%. The extremes of 0.5% are
       not run in tracking
   * - R3
     - All fingers shared one interpolated sample on the half-chip grid, so a
       path a quarter chip off lost 2.5 dB and the DLL hopped between lags.
     - Serious
     - A fractional delay per finger and one shared linear interpolator.
     - bench run test=tracking, paths 100.25 samples (an eighth of a chip off
       the grid) and 303.5 samples (a quarter chip off), records compared
       exactly with the model
   * - R4
     - The chip delay line needed ``LANES`` - 1 cycles of refill at every pass
       boundary, so a pass took 1,045 cycles against the limit of 1,040.
     - Serious
     - A double-buffered chip register, filled by a look-ahead generator and
       swapped in one cycle.
     - bench run test=workload, FIGURE pass_cycles
   * - R5
     - The phase-base correction ignored the bin's Doppler. At 0.5% and
       k = 400 a peak was reported a chip off, and bins no longer referred to
       one instant.
     - Serious
     - The correction uses k and the bin's rate word, integer part to the
       code offset and fraction to the Farrow's start phase.
     - bench run test=search, one path at the same phase in every bin of a
       long search with samples arriving
   * - R6
     - An SPI reset synchronizer released only on the first SCK edges of the
       next frame, and a read's return through two synchronizers took about 4
       SCK cycles, so the first access after a reset and every read failed.
     - Serious
     - SPI flops cleared asynchronously and released while SCK is idle, a
       least time from ``rst_n`` high to ``spi_cs_n`` low, and 8 turnaround
       cycles in a read.
     - bench run test=spi and test=reset_core, an access in the first frame
       after each reset and reads at 25 MHz, passing in the sign-off bench
       and gate simulation of run ``full3``
   * - R7
     - With ``spi_cs_n`` idle high in test mode, the SPI flops stayed cleared
       and every chain through them shifted zeros.
     - Serious
     - The ``spi_cs_n`` clear is gated off by ``test_mode``.
     - Scan shift simulation through every chain on the final netlist,
       passing on run 11 (``make check_scan_shift`` in ``make signoff`` of
       run ``full3``)
   * - R8
     - BIST switched the SRAM ports while the front end was writing, against
       the datasheet's rule on A_BIST_EN, which timing analysis cannot see.
     - Serious
     - Idle handshake before BIST, one idle cycle on each side of the
       A_BIST_EN change, BIST ending with the search idle and no finger
       assigned.
     - bench run test=bist during traffic with an assertion on the rule, and
       the BIST simulation on the final netlist, both passing in run
       ``full3``
   * - R9
     - No lane count from 16 to 28 divides 1,022, so at 24 lanes the last pass
       covered phases up to 1,031 and added them onto sum words 0 to 3.
     - Serious
     - Lanes at phase 1,022 or more are masked.
     - bench run test=search with paths near phase 0 and at the last phases,
       at 16 lanes (passing in run ``full3``) and, before the lane count
       changed, at 24. 28 lanes was not run
   * - R10
     - At a die edge of 2.33 mm the pad row was 1,690 um, with no room for the
       bond pads and seal ring, against the 1,840 um that the east side needs.
     - Serious
     - Die edge about 2,550 um and pad rows of about 1,910 um, core unchanged.
     - Floorplan of run 11 (die 2,861 um, 64 pads), and the seal ring and
       pad ring in the sign-off drc of its GDS in run ``full3``
   * - R11
     - Two 40 um halos across a 60 to 80 um history channel left no rows for
       the wrappers, and each mouth carries about 256 nets.
     - Serious
     - 40 um halos only on the sides without pins, 5 um on the pin edge,
       channels of about 120 um, no buffer on A_DOUT.
     - Placement and global route of run 11, with the wrapper flops in the
       channels and no overflow, and sign-off electrical passing on the
       A_DOUT pins in run ``full3``
   * - R12
     - The output bus launched by core_clk is paired with the out_clk edge
       one core period later and fails the 15 ns budget by about 7 ns.
     - Serious
     - Port registers on the falling edge of out_div_clk next to the east
       pads, 17.02 ns against 15 ns with no exception.
     - Sign-off timing of the output ports in func at the slow and fast
       corners, passing in run ``full3``
   * - R13
     - Metal5 and Metal1 are both horizontal, so Metal5 straps met few
       followpins and the lane rows were fed over 900 um of Metal1 (39 mV,
       0.28 mA in a rail).
     - Serious
     - TopMetal1 straps drop via stacks to every followpin, and Metal5 straps
       stand only over the macros.
     - Sign-off grid and ir in run ``full3``, and ``make check_em`` on its
       current files
   * - R14
     - Side by side the 64x64 pair needs 1,649 um and ran under the history
       block, far from ``finger``, over 90% of the south edge.
     - Serious
     - A facing pair in the south-east corner, about 824 by 250 um.
     - Floorplan, placement and global route of run 11, with no overflow
   * - R15
     - The 1,024-sample history cannot hold a code period plus the Farrow's
       four taps at a receding source. At a replay rate of 1.003, 1,022
       outputs need 1,021 x 1.003 + 4 = 1,028 samples, so a pass reads
       overwritten samples.
     - Serious
     - A pass replays 1,012 outputs, which supports rate offsets up to 0.5%
       with one write of margin. Correlating over 1,012 of 1,022 code samples
       costs 0.04 dB, and passes get shorter.
     - bench run test=search at +0.48% and +0.50% with samples arriving.
       -0.5% with samples arriving is not run
   * - R16
     - ``spi_cs_n`` high cleared the SPI write toggle and held data. Raised
       20 ns after the last edge it could wipe the write before the core saw
       it, and raised later it gave a second, false write of zero data.
     - Serious
     - The request toggles and held data are reset by the core reset only.
       ``spi_cs_n`` clears the bit counter and frame state.
     - bench run test=spi with ``spi_cs_n`` raised at once and late after
       writes and reads, counting writes, and test=reset_core
   * - R17
     - A history write between the code fill of the next pass and its first
       read moved the oldest sample, so the prefilled code was half a chip off
       for the whole pass.
     - Serious
     - The pass's start sample, fraction and code offset are latched together
       when the fill starts, and the start leaves one write of margin.
     - bench run test=search with samples written during look-ahead fills
   * - R18
     - A search started between the writes of one sample gave channels k
       values one apart, so the same instant was added at two adjacent
       phases.
     - Serious
     - The search starts only when all four channels have written the same
       sample number, and k counts per channel from that sample.
     - bench run test=search with the start request after the writes of
       channels 0 and 1 of a sample and before those of 2 and 3
   * - R19
     - Scan capture between clock domains was timed in no mode. A capture
       from an ADC held-data flop into the core is a hold race on scan_clk
       that func treats as asynchronous and shift skips.
     - Serious
     - A capture check in the shift mode, with ``scan_en`` free, ``test_mode``
       high and no asynchronous clock groups.
     - Shift-mode timing
   * - R20
     - The front end gated each channel's write by ``fe_enable`` and the BIST
       stop on its own. A change between the writes of one sample left the
       write counts unequal for good, so no search or tracking could start
       again.
     - Serious
     - ``fe_enable`` takes effect only where all four channels have written
       the same number of samples. BIST stops the writes at once and restarts
       the four write pointers together.
     - bench run test=bist, BIST started during traffic. A change of
       ``fe_enable`` between channel writes is not run
   * - R21
     - The lane power was given as 31 bits, but it reaches 2^31 when both
       rails are -32,768, so a model or test written from the specification
       wrapped the largest sums.
     - Serious
     - The documents give pw as 32 bits, the sum of channels 0 to 2 as 33
       bits and the channel-3 sum clamped to 2^32 - 1 for the peak search,
       as the RTL already computed.
     - bench run test=search
   * - R22
     - ``out_fmt`` was ready for peak records whatever the FIFO held. With a
       tracking record just taken into the FIFO at a bin end, only three of
       the four peak records found a place and the rank-3 record was
       dropped, and a record offered in a flush cycle was lost.
     - Serious
     - A valid and ready handshake that is ready only with a free record and
       outside a flush cycle. ``peak_search`` holds its record, and a
       tracking record waits and is replaced only by the next period's
       record.
     - bench run test=spi, a 16-bin search while eight fingers dump every
       160 cycles, every record expected
   * - R23
     - Word 3 of the tracking record carried ``TRACK_RATE`` bits 23:8, which
       hold at most 8,388,352 (0.195%), so a rate inside the supported 0.5%
       (21,474,836) wrapped in the record.
     - Serious
     - Word 3 carries bits 25:10, a signed range of 33,554,432.
     - bench run test=tracking
   * - R24
     - ``CARR_RATIO`` in units of 2^-16 stopped below 1.0, but a 24 kHz
       carrier with 48 kS/s outputs needs 2.0, and the reset value meant 0.5,
       so the loop corrected the rate by a quarter of the carrier's Doppler.
     - Serious
     - ``CARR_RATIO`` is unsigned Q2.14 with the product shifted by 14, reset
       0x8000 (2.0).
     - bench run test=tracking
   * - R25
     - The 4-bit shift fields stopped at 15. There the DLL gain
       A^2 N^2 / (2 x 2^15 x 65536) is about 64 for a full-scale path
       (A = 512) over 1,022 outputs, so the delay loop diverged, and
       ``DISC_SHIFT`` could not bring a discriminator of up to 2^59 into 32
       bits.
     - Serious
     - ``LOOP_CFG`` holds 5-bit ``DLL_SHIFT``, ``KP_SHIFT`` and ``KI_SHIFT``
       (reset 22, 8 and 12), and the 6-bit ``DISC_SHIFT`` (reset 32) has a
       register of its own. The specification gives the gain formula and the
       rule G < 1 for choosing ``DLL_SHIFT``. The shifts are barrel shifters
       within the existing stages, so the loop keeps 13 cycles against 14.
     - bench run test=tracking
   * - R26
     - The interface promised that every read after a write returns the
       written value, but a ``FINGER`` read returns the live state, which
       changes up to 52 cycles after the write and with every tracking
       output, and W1 and W1C bits never read back what was written.
     - Minor
     - The interface gives the ``FINGER`` read rule, the 52-cycle limit for a
       write to take effect, and the exemption of ``FINGER``, W1 and W1C bits
       from read-after-write.
     - Documents
   * - R27
     - A stray frame sync on one ADC port drops that port's frame, so its two
       channels stay one sample behind the other port's, and no search or
       tracking can start again.
     - Minor
     - After every sync error the front end compares the two ports' frame
       counts at their next frames. Where they differ, both ports restart
       their decimation and NCO at the following frame, the history restarts
       at sample 0 after five unwritten blocks, a search is aborted and
       tracking stops until ``CTRL.track_enable`` rises again
       (``STATUS.adc_realign``). The check relies on ports driven in step.
     - bench run test=realign, a stray fsync on each port while tracking and
       a search run, then tracking and a new search checked exactly
   * - R28
     - The specification held k to 1,300 and so required 22 lanes or more for
       a full search, inside the 16 to 28 lanes that are accepted, although k
       saturates only at 4,095.
     - Minor
     - The limit is k of 4,095 or less, about 9,600 passes, and the window
       check holds for every k up to it at 0.5%. The lane condition is
       dropped.
     - Window check over every k from 0 to 4,095, specification
   * - R29
     - With the two ADC ports not frame-aligned, ``CTRL.adc_reset`` can let
       one port keep a finished frame that the other loses. Repeated resets
       add up until the write counts are never equal, and no search or
       tracking starts. Found by the bench's ``adc_reset`` sweep.
     - Minor
     - ``CTRL.adc_reset`` starts the same frame count check as a sync error,
       with the same realignment where the counts differ.
     - bench run test=realign, the sweep with port 1 half a frame behind
       port 0, then tracking and a new search checked exactly. bench run
       test=reset_adc, the sweep in step with no realignment
   * - R30
     - The Doppler discriminator works on gain-weighted prompts, and the
       gain estimates follow a steady carrier rotation, so it sees the change
       of the frequency error rather than the error. Started half a 0.2% bin
       off, the rate word stays 4,187,816 (0.098%) off after 11 periods,
       against a bound of 671,088, and does not follow a ramp.
     - Serious
     - The discriminator is the sum of Im(P_k conj(P_(k-1))) over each
       finger's consecutive dumps, with the previous prompt in word 2f + 1
       of the gain SRAM, and the proportional path is in use. The rate error
       of the same run is 294,735 or less when steady and 583,696 at the end
       of the ramp.
     - bench run test=doppler (failed on the old RTL and model with five
       faults, passes now), test=tracking and test=tracking_low
   * - R31
     - Fingers whose periods are out of step. A finger that dumps one output
       after the dump that closes a period puts its cross product into the
       next update, a period late. The loop's stability limit then falls from
       b = 1.83 to 0.84, and b = 1.0 grows by 1.07 a period. Found in a
       review of the discriminator design, for a finger rewritten while
       tracking.
     - Serious
     - Each channel counts its period with one counter, cleared at a tracking
       start, and all assigned fingers of a channel dump at its end. A
       rewritten finger dumps with its channel, its first sum shorter.
     - bench run test=doppler, finger 9 rewritten mid-period before the ramp
   * - R32
     - The loop gain b follows the square of the signal level and the number
       of fingers. From the nominal b = 0.5 the loop is unstable 5.6 dB
       higher, and 32 equal fingers give 32 times the gain of one.
     - Moderate
     - Release 1.2 divides X by half the power sum W of the same dumps
       (R49 to R51), so b = pi N / 2^(KI_SHIFT + 1) within 0.970 to 1.031,
       at every level and finger count.
     - Closed in release 1.2. Bench runs test=doppler (paths near full
       scale), test=tracking_low (the same paths 30 dB lower, and single
       paths at ADC amplitude 3,270 and 900) and test=tracking (one to four
       fingers), one register setting, every steady error within the bound
   * - R33
     - No gain above DISC_SHIFT = KI_SHIFT = 0. A single path at -20 dBFS
       and N = 64 reaches b = 0.24 at most, below the slowest recommended
       gain, so the pull-in and ramp requirements fail.
     - Moderate
     - Release 1.2's normalization makes b independent of the level.
     - Closed in release 1.2. Bench run test=tracking_low: the single path
       at ADC amplitude 3,270 and N = 64 at b = 0.392 pulls in one period
       after the first update, steady error 525,712 and ramp lag 645,047
       within their bounds
   * - R34
     - A second path 17.5 dB below the first on the channel, at N = 128 and
       b = 0.48, gives a steady rate error of 374,337 against the bound of
       1/200 turn a period (335,544), and more at higher b. The partial
       cross-correlation of the code over a period sets the jitter.
     - Moderate
     - The steady-state bound is 1/100 turn a period, for b from 0.25 to 0.7
       and a second path down to 17.5 dB.
     - bench run test=doppler (second path 8.8 dB down on channel 0)
   * - R35
     - The pull-in text allowed N = 128 at 0.1%, which moves the code by
       0.128 sample a period against the limit of 1/8, and the reset gain
       was given as below 10^-6 where it reaches 3 x 10^-6.
     - Minor
     - N of 125 or less, recommended N = 120, and the reset gain below
       3 x 10^-6.
     - Specification, Doppler loop
   * - R36
     - With fingers out of step, the first nonzero X came later than the
       third period, and a channel held from dumping stretched the period, so
       that other fingers added more than two cross products and X could wrap
       after about 10 N outputs.
     - Minor
     - Removed by the fix of R31. A finger now dumps at most twice in a
       period, so the 48 bits of X cannot wrap.
     - bench runs test=doppler and test=tracking
   * - R37
     - A gain clear that arrived in the three cycles between a finger's dump
       and its gain write would be undone by that write. The finger engine
       sends the clear later, after it has drained.
     - Minor
     - An assertion in ``combiner`` checks that no clear meets its finger's
       write in flight.
     - RTL assertion clear_spacing, every bench run
   * - R38
     - ``code_gen`` read entry 511 of the 511-entry code table for sample
       indices 1,022 and 1,023, which its pointers never hold. The read was
       an x in the RTL, so the equivalence proof let every x of the RTL take
       any value, which would have hidden any other x.
     - Minor
     - ``code_gen`` reads a 512-entry table whose last entry is 0, and the
       specification states the value. The proof lets no x off. It passes
       on the placed netlist of the new RTL and fails on the netlist of the
       old one and on a netlist with one gate changed.
     - Equivalence of the placed netlist (run record of the code table), and
       bench runs as before
   * - R39
     - Three mutants survived the sign-off run: ``bist_request`` held at 0 in
       the start of tracking (27), ``record_bin`` taking ``sum_bin`` in every
       cycle (99) and ``shadow_bin`` without reset (22).
     - Minor
     - A directed run starts BIST in the cycle of the first common write
       after ``track_enable`` rises, and with a search running checks that
       BIST ends as it does when started one cycle earlier, which kills 27.
       The bench checks that the four peak records of a bin carry one bin
       number and leave within 160 core cycles, far less than the 980 cycles
       before the bin number can change. 99 needs a bin change that cannot
       happen, and a proof under the record time and bin spacing rules
       shows that it changes no record. 22 changed no output in
       that run; in the later runs of the mutant check the workload run
       catches it.
     - bench run test=bist_track (27), the peak group check in every bench
       run and the proofs ``peak_search_spacing.sby`` and
       ``peak_search_miter.tcl`` (99), bench run test=workload (22)
   * - R40
     - The clock tree was built with stock settings apart from the cluster
       size, and no figure said where its 0.68 ns of skew came from.
     - Minor
     - The tree report splits the latency into pad, test clock mux, gates
       and tree, and names the worst pairs: the falling-edge SPI and output
       registers set skew and port skew. The tree is built from the 4x to
       16x buffers and inverters, which gave fewer hold cells.
     - Runs 12 to 15 (record of the clock tree runs); the release run's
       clocks check
   * - R41
     - The flow had no ECO stage on the routed layout, which the statement
       of work asks for.
     - Moderate
     - ``make eco`` times every mode at the slow and fast corners on the
       extracted layout, repairs setup, hold, slew and load by sizing and
       buffering, routes the touched nets again, refills, and writes the
       final database; ``make signoff`` runs it before the GDS.
     - Run 16, hold -0.036 ns before and +0.081 ns after (record of the ECO
       stage); run 19 and the release run
   * - R42
     - Three smaller points: the EM script opened with its method rather
       than a title, the floorplan check ran outside the router, and the
       time of the test command on a clean checkout was not recorded.
     - Minor
     - The method moved into the specification's power section, the
       floorplan check runs in the router, and the test command's time is
       recorded with the runs.
     - The EM check and the floorplan check in the release run; the runs'
       table (10 min 21 s on a fresh clone)
   * - R43
     - A mutant that inverted a written ``RATE_BASE_HI`` bit survived. It
       flipped the bit on every other write too, and each read-back came
       after an even number of writes.
     - Minor
     - The spi case reads each RW register back at once and again after
       one write to the next register.
     - bench run test=spi, which catches mutant 31
   * - R44
     - The router left a default-width jog on one trunk net 116 um from its
       pins (run 17), so the trunk check failed. Routing the trunk first
       changed nothing.
     - Minor
     - The ECO stage takes the wires off each trunk net that the trunk
       check lists on the routed layout and routes it again.
     - Run 19 and the release run, trunk check
   * - R45
     - After the Doppler change the routed utilization in the outline fixed
       at freeze is 53.3%, below the band of 56% plus or minus 2.
     - Minor
     - The outline stays fixed. The floorplan check fails on any other
       outline and above the band, and writes a shortfall below it out as a
       waiver with its figure.
     - Floorplan check in the release run, listed in the README
   * - R46
     - Release 1.0 reads 53.3% utilization against the square core at 56%,
       because the outline was not derived again after the Doppler change.
     - Minor
     - Release 1.1 derives the core from the cell area of release 1.0's
       final layout and the macros at 56% (551 rows of 4,339 sites). The
       floorplan check holds that outline, and a routed layout must round
       to 56%.
     - Runs 21 and 22, floorplan check (55.89% routed)
   * - R47
     - The ECO stage timed both corners on one extraction by the router,
       and read hold on release 1.0's layout 92 ps better than sign-off
       (+0.107 against +0.015 ns), so it repaired nothing.
     - Major
     - The ECO stage times each slow scene on the max RC corner and each
       fast one on the min corner, extracted as sign-off extracts, and
       repairs below its margins.
     - ECO table against sign-off's on run 22, within 3 ps
   * - R48
     - The chip's Liberty models left out the 5% derates and gave one
       clock-to-output per edge, the late one, so they were optimistic
       against the flat netlist on every kind of arc.
     - Major
     - A late and an early model for each corner, timed with the derates,
       and a comparison that fails on any model figure on the optimistic
       side.
     - Views of run 22, 420 figures on the safe side
   * - R49
     - A divisor for the Doppler discriminator taken from an earlier period
       fails when the fingers change. With one finger on one channel and
       then an equal path assigned on each of the other three, one update
       has four terms in X and one in the divisor, so b = 2.0, above the
       stability limit of 1.83.
     - Serious
     - The divisor W is summed over the same referenced dumps of the same
       period as X.
     - Bench run test=tracking: fingers added on three channels and removed
       in mid-period, b within 0.970 to 1.025 of nominal
   * - R50
     - Three divisors fail to bound the step. The dot product of consecutive
       prompts falls to zero at a quarter turn a period, which the pull-in
       reaches. The power of the newer prompts alone lets a path that
       vanishes early in a period raise the gain 10 to 44 times and throw
       the rate word past the pull-in limit. The magnitude of the complex sum
       of the products scales noise to full scale when paths return.
     - Serious
     - W / 2 is half the sum of both prompts' powers, so ``|X|`` is at most
       W / 2 and the normalized error at most 2^30 x 1.031. A fading level
       lowers the gain.
     - Bench run test=doppler, e within its bound in the first update from both bin edges
   * - R51
     - A leading-one shift alone spreads b over a factor of 2.
     - Moderate
     - A 16-entry reciprocal table, indexed by the four bits below the
       leading one of W, on the carrier-ratio multipliers. b then lies
       within 0.970 to 1.031 of pi N / 2^(KI_SHIFT + 1).
     - Bench run test=doppler, b from 0.366 to 0.400 measured from the model's prompts
   * - R52
     - The delay loop's gain G follows the square of the level, stable only
       below 1 and fast enough for the pull-in only from 0.4, a window of
       4 dB for one ``DLL_SHIFT``.
     - Serious
     - Each finger divides its error by a shift from the leading one of its
       own prompt power, 1.1875 times over. At ``DLL_SHIFT`` 0, G lies from
       0.42 to 0.84 at every level with ``|P|`` of 235 or more.
     - Bench run test=doppler, G from 0.42 to 0.82 measured from the model's prompts
   * - R53
     - Normalized loops follow noise at full gain when the paths vanish, and
       a returning path can be judged on a half-empty period.
     - Serious
     - ``LEVEL_MIN``: below it both loops hold their state and set a sticky
       status bit, and they update again when this period's and the
       previous one's levels both pass and differ by 3 or less. A period
       with no referenced dump makes no update and sets no flag.
     - Bench run test=tracking: paths gone for three periods from a period
       end and from 8 samples into a period, largest step 118,205 against
       5,242,880; every session start of the bench
   * - R54
     - The outcome of a write to a loop register during tracking was not
       stated.
     - Minor
     - Each field is read in one stated cycle of an update, so a write
       applies to the fields read after it and to every later update.
     - Bench run test=tracking: LOOP_CFG, CARR_RATIO and LEVEL_MIN written
       in mid-period and after a period end; the update window runs write
       every loop register in each of the 12 cycles (R58)
   * - R55
     - The read-back of the chip's timing models at the board judged no
       slack, against bounds of its own, and read setup -0.301 and hold
       -0.706 ns at the slow corner.
     - Moderate
     - The read-back times the models with the chip's own port
       constraints and fails on a negative slack.
     - Views of release 1.1's layout, worst setup +0.073 and hold +0.223 ns at the board
   * - R56
     - The reference model applies a loop update from the next frame's
       tracking outputs of every channel. At the bench's bit clocks of 2.7 to
       7 ns, far above the specified 81.38 ns, a frame is shorter than a
       channel's finger updates and the loop's latency together, and an
       update made at a dump of channel 0 lands after the slots of channels
       2 and 3 of the same frame, so the RTL and the model disagreed by
       0.2 degree of prompt phase in a first version of the finger-change
       session.
     - Minor
     - The specification states which slots take the new words and why
       the model's rule holds at every specified bit clock. The bench's
       sessions place their fingers where the order changes no record, and
       the output-FIFO part of the spi run holds both loops.
     - Bench runs test=tracking and test=spi
   * - R57
     - Keeping an SRAM wrapper register only where the macro's timing needs
       it would drop the 674 input registers, on which the specified 3-cycle
       read counts, and the 64x64 wrapper's guard that holds A_MEN low around
       an A_BIST_EN change works through that stage, with no Liberty arc on
       A_BIST_EN to show a fault.
     - Serious
     - Every wrapper input register and read capture stays. A check by query
       holds each SRAM input pin to a flop of its own wrapper, through
       buffers, delay cells or inverter pairs only, or to a constant.
     - ``make check_wrappers`` on the placed layout in CI and on the final
       layout in ``make signoff``; it failed a copy with an inverter, a nand2
       and a foreign flop put in front of three pins. The BIST simulations on
       the final netlist, and hold at the SRAM pins at the fast corner in
       sign-off
   * - R58
     - Sharing a multiplier or adder in idle cycles ignores the schedule:
       the combiner's two multipliers are busy in cycles 2 to 5 of every dump
       and dumps come 4 cycles apart, the update is specified at exactly 12
       cycles with each field read in a stated cycle, and the assertion of
       14 cycles or less passes a 13-cycle update.
     - Serious
     - No multiplier or adder is shared; the area comes from clock gates.
       The Doppler loop asserts that every period's loop ends exactly 12
       cycles after its last dump and in no other cycle.
     - The update window runs: each loop register written in each of the 12
       cycles, all 32 fingers dumping 4 cycles apart at a period end, with a
       monitor of the landing cycle and of the 12 cycles; the assertion
       failed with the loop's end moved to 13 cycles in a scratch copy
   * - R59
     - A stage removed because its path has slack at placement can fail
       setup at sign-off, and the tree and the router add all buffers of the
       clock tree and nearly all hold cells.
     - Serious
     - No pipeline stage is removed. Each saving is judged on the routed
       layout at the slow and fast corners (runs 25 to 29), and the clock
       gates' enables on the tree's database with propagated clocks.
     - Runs 25 to 29 and record run 29: setup and hold in every mode and
       corner
   * - R60
     - Moving state into spare SRAM words finds no room (history uses all
       1,024 words a channel, finger state and gains 64 of 64) and breaks
       reset and BIST, since reset clears no SRAM and BIST leaves test data
       in every macro.
     - Serious
     - No state moves into the SRAMs.
     - The four-state simulation after reset, and bench run test=bist_track
       (BIST, then tracking), unchanged
   * - R61
     - The bench cannot see a moved update cycle, field-read cycle,
       ``pass_cycles`` or finger-write latency: equivalence proves the
       netlist equal to the new RTL only.
     - Serious
     - The RTL of release 1.3 and release 1.2's, taken from its commit, run
       every bench run and the update window runs, and every output's changes
       are compared with their times.
     - ``make lockstep``: 40 runs equal in four-state and two-state
       simulation; it failed all 24 bench runs with out_valid one core cycle
       late, where the bench passed
   * - R62
     - A register behind a clock gate does not clear in a two-state
       simulation that starts with the core reset already low, since the
       reset shows no edge and the closed gate passes no clock: registers
       0x1C to 0x22 read nonzero after reset in bench run test=reset_random.
     - Minor
     - Each gate added for area also opens while the core reset is
       asserted. In the cells the registers reset asynchronously either way.
     - Bench run test=reset_random, and the two-state lockstep runs
   * - R63
     - The cycle in which a finger reads ``DLL_SHIFT`` and ``LEVEL_MIN`` was
       not stated, and a write that lands in the cycle of the period's last
       dump or the next still reaches the finger that made it.
     - Minor
     - The specification states 2 cycles after the finger's own dump.
     - The update window runs place no ``LEVEL_MIN`` write in those cycles
       where a finger's decision would depend on it; the rule itself is not
       run
   * - R64
     - A new gate closed on its load strobe alone stays shut while the reset
       is held from time zero, so its registers keep random values after
       release in a two-state run; a wrapper gated on its access stops
       clocking the BIST select and pin registers when ``bist_en`` falls,
       and the switch guard then blocks every later access.
     - Serious
     - Every gate opens while its domain's reset is asserted and, through
       its test enable, in shift. The SRAM wrappers' BIST select, BIST pin
       and enable registers stay on the free clock; only address, write data
       and read capture are gated, and an assertion holds the read capture
       to what the macro showed one edge before.
     - Bench runs reset_random, bist and bist_track on the RTL and in
       gate-level simulation, the four-state check, the BIST simulations
       clean and with the stuck bit, and ``make lockstep`` with releases 1.2
       and 1.3 (record run 33); the read capture assertion fired on a copy
       with one bank's read strobe left out of its gate
   * - R65
     - Activity counted as value changes overstates a gate's saving: a gate
       is open whenever its enable is high, and the tree under a new gate
       can eat what it saves.
     - Serious
     - ``make enable_duty`` counts the window's cycles in which each group's
       load enable is high; the saving is predicted as (1 - duty) times the
       group's clock-pin and leaf power less the gate and its tree, and
       measured per gate from sign-off's power by instance on the routed
       layout. Five gates open in 99% of cycles or more came out; the output
       clock gate (-1.9 uW) stays, since it makes the forwarded clock.
     - ``runs/17_release_1p4.rst``: predicted against measured power of
       each new gate's group on run 32's routed layout; every new gate saves
   * - R66
     - Registers at their pads do not by themselves make the models meet
       the output bus: the models read the clock path that the bus registers
       and ``out_clk`` share late for one and early for the other.
     - Serious
     - The divider, output test mux, output gate and falling-edge inverter
       stand at the ``out_clk`` pad, the divider takes four buffers of its
       own from the core clock mux, the bus registers stand at their pads,
       and a delay cell ahead of the ``out_clk`` pad moves the forwarded
       edge about 0.7 ns later. Margin stated before run 31: the models'
       bus setup at slow at least +0.15 ns.
     - ``make views_cts`` on the clock-tree databases (run 30 -0.121 ns,
       run 31 +0.564 ns, run 32 +0.572 ns) and ``make views`` on the routed
       layouts (run 31 +0.671 ns, record run 33 +0.809 ns at slow and
       +1.343 ns at fast), the worst and best bits named
   * - R67
     - Each gated clock is another clock for the simulator, and nothing
       bounded the bench's run time as gates were added.
     - Minor
     - One gate for each distinct enable and one for groups that share a
       strobe: the 17 configuration gates became one, five gates that saved
       nothing came out, and new gates entered only while the bench total
       stayed level with release 1.3's (114 gates against 118).
     - Bench totals under ``signoff run --only lock,design,bench -j 8``,
       eight alternating rounds: medians 41.9 s against release 1.3's
       43.2 s, means 43.5 against 43.2; the simulator's instruction count
       over six runs 0.26% under release 1.3's. Record run 33: 50.6 s on a
       shared machine against record run 29's 47.2 s, gatesim 661 s (746),
       mutants 1,402 s (1,503)
   * - R68
     - Moving the SPI and ADC captures toward their pads moves the chip's
       worst setup path (the ``spi_cs_n`` recovery, whose margin comes from
       the SCK tree) and the ADC ports' hold (minimum input delay 0), whose
       hold cells count against the area bound.
     - Minor
     - Both are timed on the clock-tree database before routing, and the
       hold cells on the ADC port paths are counted in the area.
     - Run 31's clock-tree database: ``spi_cs_n`` recovery +0.314 ns at
       slow, ADC hold +0.229 ns at fast; final layout +0.523 and +1.069 ns;
       130 hold cells on ADC port paths against 94 in release 1.3 (run 30);
       record run 33: ``spi_cs_n`` recovery +0.70 ns (slow), ADC hold
       +1.25 ns (fast)
   * - R69
     - The constraints set the core period as a constant, and sign-off gives
       the period of its design file's first clock to every bench,
       gate-level and mutant run and to the power workload. With one design
       file the grade's power comes from 117.5 MHz activity, about 10% low,
       and its IR and EM at 1.25 times with it. A period changed in the SDC
       alone times the mission's level at 130 MHz. The lockstep and update
       window runs took 8.51 ns from the design file or a fixed plusarg, and
       the EM report read the mission's sign-off run.
     - Serious
     - The functional constraints read the core period from
       ``CORE_PERIOD_NS``, which each level's modes set (8.51 and 7.69 ns),
       and stop without it. The grade's configuration names
       ``design_130.json``, whose clock is 7.69 ns. The layout is built from
       the 7.69 ns constraints, and the own checks take the level as
       ``LEVEL``.
     - Run 34 at ``malvern_rake_130``: the report gives a period of 7.69 ns,
       and the power check's workload runs ``clk`` at 7.69 ns (8.51 ns at
       ``malvern_rake``). Sign-off's bench check at each level
       (``--only bench``), 12 of 12 runs, the grade's clock check reading
       that the runs applied 7.69 ns. Power
       35.78 mW against 32.45 mW, a ratio of 1.103 against the clock ratio
       of 1.107. Record runs 36 and 37 (SIGNOFF PASS at each level) left
       ``runs/signoff.csv`` with the rows of both levels, periods 8.51 and
       7.69 ns. On run 54's layout, record runs 55 and 56: 35.66 mW against
       32.34 mW (1.102), the same two periods in ``runs/signoff.csv``
   * - R70
     - The case generators computed with 8.51 ns. The update window runs clock
       the ADC at two core cycles, so every bit edge falls at one point of
       the core cycle. At 7.69 ns a frame of that bit clock is 141.6 cycles,
       and a write aimed at a cycle of the 12-cycle update lands up to about
       3 cycles away. The locked ``bist_track`` aims its BIST start at a
       common write's cycle, and at 7.69 ns it lands 33 cycles early and
       still passes.
     - Serious
     - The generators take the period. The grade has its own update window
       runs (bit clock 15.38 ns, landing delay measured again: 152 cycles,
       155 for ``update_fingers32_130``) and ``_130`` versions of
       ``bist_track``, ``reset_core``, ``reset_adc`` and ``realign`` beside
       the locked cases. Each aim is listed in a ``.aim`` file, and a monitor
       fails a run whose access lands in another cycle. At 8.51 ns,
       ``reset_core_117`` and ``reset_adc_117`` move the one access that the
       locked cases land a cycle late.
     - ``make update_cases``: 8 of 8 at 8.51 ns and 8 of 8 at 7.69 ns.
       ``make aimed_cases``: 4 of 4 at each level, ``bist_track_130`` with
       its first BIST request in the common write's cycle. Each monitor
       failed once on an aim changed by one cycle. Open: the locked
       ``reset_core`` (reset 14 in cycle 5, aimed at 4) and ``reset_adc``
       (ADC reset 7 in cycle 9, aimed at 8) each miss one cycle at 8.51 ns
       and run as listed misses. ``make lockstep`` in record runs 36 and 37,
       and again in record runs 42 and 43, against releases 1.4, 1.3 and 1.2
       on every bench run, update window run and aimed case: 132 comparisons
       at 8.51 ns and 144 at 7.69 ns, all equal
   * - R71
     - The constraints bounded ``irq``, ``bist_done``, ``bist_fail`` and
       ``scan_out`` by one core period, though the host samples them without
       a clock and no budget is given. Through release 1.4's models
       ``scan_out`` met 8.51 ns by 0.61 ns and would miss 7.69 ns by about
       0.21 ns, because its chains end on quiet registers 835 to 1,137 um
       from the pads.
     - Serious
     - These bounds and the functional-mode ``scan_in`` bound are a fixed
       8.51 ns in both grades, with the reason in the constraints and the
       integration guide. The crossing and ``rst_n`` bounds keep scaling,
       because their reasons count core cycles.
     - Run 34 on the flat netlist at the slow corner, the same at both
       levels: ``scan_out[2]`` +1.58 ns and ``bist_done`` +3.13 ns against
       8.51 ns. ``make views`` at both levels on the clock-tree and routed
       layouts, every port bound through the models at the slow corner.
       On run 35's routed layout, the same at both levels: ``scan_out[2]``
       +0.279 ns, ``bist_done`` +1.671, ``bist_fail`` +1.740, ``irq``
       +1.951 and ``scan_in`` +5.178 ns against 8.51 ns, and ``rst_n``
       +9.534 ns against 15.38 ns at 130 MHz (+11.174 against 17.02 ns at
       117.5 MHz). ``make views_cts`` at 130 MHz on run 35's clock-tree
       database: the bus +0.755 ns through the models (+1.382 flat). On
       run 54's routed layout (record runs 55 and 56): ``scan_out[2]``
       +1.172 ns, ``bist_done`` +1.575, ``bist_fail`` +1.942, ``irq``
       +1.929 and ``scan_in`` +5.468 ns against 8.51 ns, ``rst_n`` +11.830
       ns against 15.38 ns (+13.470 against 17.02 ns); ``make views_cts`` on
       run 40's clock-tree database, which run 41 shares: the bus +0.636 ns
       through the models at 130 MHz (+1.262 flat).
