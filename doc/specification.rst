==========================
Malvern-RAKE specification
==========================

Malvern-RAKE is a four-channel DSSS RAKE receiver for seabed acoustic
transponders, built in IHP SG13G2. Two TDM serial ADC ports bring in four
hydrophone channels. The front end turns each channel into complex baseband at
two samples per chip and stores one code period of it. A search engine replays
that history at 16 Doppler hypotheses and correlates it against the spreading
code at every code phase. A finger engine then tracks eight paths per channel,
a combiner weights them by their path gains, and a common Doppler loop keeps
the resampler on the source's rate. Peaks and tracking results leave on a
16-bit bus with a forwarded clock, and you control the chip through registers
on an SPI port.

The core runs at 117.5 MHz and holds about 33,000 cells and twelve SRAMs inside
a ring of 64 pads. Release 1.5 adds a speed grade at 130 MHz. The chip is
hardened flat, with the core in ``rake_core``, as one layout that is signed off
at two levels: ``malvern_rake`` at 117.5 MHz and ``malvern_rake_130`` at
130 MHz (see Speed grade). What you see at the pins and registers is
specified in the Malvern-RAKE interface document. This document covers the
structure, arithmetic, timing, floorplan and power grid.


Data flow
=========

The acquisition path runs west to east across the die. ``adc_rx`` deserializes
each TDM frame and hands it to ``front_end``, which mixes, decimates and filters
every channel and writes it into that channel's history. For each pass,
``replay`` reads one channel's history at one sample a cycle, ``farrow``
resamples it to the Doppler hypothesis of the bin, and ``derotator`` removes
the carrier part of that Doppler. The ``LANES`` correlator lanes then despread
the result at ``LANES`` adjacent code phases. At the end of a pass the lane sums
move to shadow registers, and ``ncs`` adds their power into the non-coherent
sums of the bin while the next pass runs. When the fourth channel of a bin is
added, ``peak_search`` keeps the four best phases, and ``out_fmt`` sends them
as peak records once the bin ends.

The tracking path shares ``farrow`` and ``derotator``. After every history
write, ``replay`` inserts a tracking slot for each output instant of that
channel that has become due, so the number of tracking outputs follows the
Doppler. ``finger`` updates the eight fingers of the channel from each tracking
output. At the end of a finger's integration period, ``combiner`` weights its
prompt sum by the conjugate path gain, and ``doppler_loop`` turns the combined
prompt into a new tracking rate word and carrier increment. ``out_fmt`` sends
one tracking record per period.

Code and sample conventions
---------------------------

A complex sample is 32 bits, ``{I[15:0], Q[15:0]}``, in two's complement
(``cplx16_t`` in ``rake_pkg``). Every ``>>>`` below is an arithmetic shift
that rounds toward minus infinity, and ``sat16`` clamps to -32,768..32,767.

The spreading code is the m-sequence of x^9 + x^4 + 1, generated as
s[n+9] = s[n+4] xor s[n] with s[0] to s[8] all one, so its period is 511
chips. A chip is +1 for bit 0 and -1 for bit 1. Code sample u, for u in
0..1,021, is chip u >> 1, since there are two samples per chip. A code phase
phi is counted in samples, and a lane at phase phi correlates replay output m
with code sample (m - phi) mod 1,022. ``rake_pkg`` holds the code as ``MSEQ``
and the lookup as ``code_bit``.

The sine table in ``rake_pkg`` holds a quarter wave,
S[i] = round(16,383 sin(2 pi (i + 0.5) / 256)) for i = 0..63. An 8-bit phase p
with quadrant q = p[7:6] and index i = p[5:0] gives S[i], S[63 - i], -S[i] and
-S[63 - i] for q = 0 to 3, and cos(p) = sin(p + 64).


Units
=====

The cell counts below are the plan's estimates. The first synthesis at 24
lanes gave 85,927 cells, 82,838 of them not buffers, about 2.5 times the
plan's 33,000 (see the run record of the first synthesis). The arithmetic
units cost far more than planned. The Doppler loop's discriminator and
carrier-ratio products alone took about 13,700 cells. ``LANES`` was then
set to 16, the value in the allowed range of 16 to 28 that comes nearest
33,000 cells. A bin then takes 64 passes a channel, so a full search takes
1.5 times as long as at 24 lanes. The discriminator now shares the
combiner's two multipliers (R30). A synthesis of each unit alone at the slow
corner gives 7,568 cells for ``combiner`` and 4,206 for ``doppler_loop``,
against 6,004 and 12,627 before, with both units meeting 8.51 ns (an
estimate before layout).

.. list-table::
   :header-rows: 1
   :widths: 18 50 12 20

   * - Unit
     - Job
     - Cells
     - Memories
   * - ``adc_rx``
     - TDM deserializer in the adc_bclk domain and held-data handshake to the
       core
     - 400
     -
   * - ``front_end``
     - NCO mixer, CIC decimator and compensation filter, shared by the four
       channels
     - 4,500
     -
   * - ``history``
     - Write and read arbitration of the channel histories
     - 1,200
     - eight ``sram_512x32``
   * - ``replay``
     - Pass sequencer, search and tracking rate accumulators, tracking slots
     - 1,500
     -
   * - ``farrow``
     - Cubic Farrow interpolator, complex, fully pipelined
     - 3,500
     -
   * - ``derotator``
     - Carrier NCO and complex multiplier after ``farrow``
     - 2,000
     -
   * - ``code_gen``
     - Code lookup, look-ahead fill and the double-buffered chip line
     - 400
     -
   * - ``lane_array``
     - Copy registers and ``LANES`` instances of ``corr_lane``, each with its
       despreading accumulators and shadow registers
     - 9,000
     -
   * - ``ncs``
     - Lane power and read-modify-write of the non-coherent sums
     - 1,800
     - two ``sram_512x64``
   * - ``peak_search``
     - Four best peaks per bin, with phase, bin and power
     - 900
     -
   * - ``finger``
     - 32 early-prompt-late fingers, DLL and fractional-delay interpolator
     - 4,800
     - ``sram_64x64`` (finger state)
   * - ``combiner``, ``doppler_loop``
     - Conjugate-gain weighting, discriminator and loop filter
     - 2,500
     - ``sram_64x64`` (path gains)
   * - ``out_fmt``
     - Result records, FIFO, out_clk divider and the output port registers
     - 800
     -
   * - ``spi_regs``
     - SPI slave in the spi_sck domain and the register file
     - 1,500
     -
   * - ``mbist``
     - March test of all twelve SRAMs through their BIST ports
     - 1,000
     -
   * - ``clk_rst``
     - Test clock muxes, clock gates and reset synchronizers
     - 200
     -

ADC receiver
------------

``adc_rx`` shifts in both ports on the rising edge of adc_bclk. When a port's
frame is complete, its two samples go into a held register in the ADC domain
and the port's request toggle flips. The core side passes each toggle through
a ``sync2`` synchronizer and turns each change into a one-cycle
``frame_valid`` with the held samples captured into core registers. A frame
sync seen at the wrong bit count realigns the port and flips the port's error
toggle, which crosses to the core through its own synchronizer. The frame
format is given in the interface document.

Front end
---------

The front end processes the two channels of a port in order, even channel
first, every time that port's ``frame_valid`` arrives. It takes at most 12
cycles for four channel samples and accepts a frame of each port every 16 core
cycles or more. At the highest ADC rate a port's frames come every 612 core
cycles, and the front end writes 48 kS/s a channel into the history. Each
channel sample x (16 bits) is processed as follows::

    theta_p        per-port 32-bit NCO phase, reset 0
    c = sin_lut(theta_p[31:24] + 64)
    s = sin_lut(theta_p[31:24])
    mI = (x * c) >>> 14
    mQ = -((x * s) >>> 14)
    theta_p += NCO_INC              after both channels of the frame

    CIC order 3, R = 4, M = 1, 22-bit wrapping, per channel and rail
    i1n = i1 + m;  i2n = i2 + i1n;  i3n = i3 + i2n
    on every fourth frame of the port (decimation count 3):
    v1 = i3n - d1;  d1 = i3n
    v2 = v1 - d2;   d2 = v1
    v3 = v2 - d3;   d3 = v2
    w = v3 >>> 6

    compensation filter at the decimated rate
    y = sat16((-w + 10*w1 - w2) >>> 3);  w2 = w1;  w1 = w

The front end then writes ``{yI, yQ}`` into the channel's history. Every state
resets to zero, and the decimation count of each port starts at zero with the
first frame after reset.

The front end writes all four channels of a sample number or none of them.
A change of ``CTRL.fe_enable`` or a BIST request takes effect only at a point
where all four channels have written the same number of samples. This keeps
the four write counts equal after each complete set, which the search and
tracking starts rely on. A realignment of the ports, described
next, brings the counts back together when a port has lost a frame.

Port realignment
----------------

The four write counts stay equal only while both ports deliver the same
number of frames. A stray frame sync or an ADC reset can cost one port a
frame that the other keeps, so the front end checks the ports after every
sync error and while ``CTRL.adc_reset`` is high. The check takes the first
frame of each port after the last such event and compares the number of
frames that each port had delivered before it, modulo 16. Equal numbers leave
everything as it was, so a frame sync that realigns a port without losing a
frame costs nothing more than the sync error.

Unequal numbers start a realignment, which runs as follows.

#. ``STATUS.adc_realign`` rises, history writes stop and the four write
   pointers and counts are held at zero. A search in progress or pending, or
   requested before ``STATUS.adc_realign`` falls, is aborted as by
   ``CTRL.search_abort``, so a running pass ends first, and
   ``STATUS.search_aborted`` is set. Tracking stops as it does for BIST.
#. The next frame of each port is its restart frame. It is taken as step 0 of
   a new decimation block, and the port's NCO phase restarts at zero with it.
   Both ports count frames afresh from their restart frames. The filter
   states are not cleared.
#. The first five blocks from the restart frame are filtered but not written.
   The comb and compensation filter stages still hold values taken at the old
   block boundaries, and only from the sixth block on are their outputs those
   of the filter above started on the new boundaries. Blocks that end while
   BIST runs are not counted among the five. ``STATUS.adc_realign`` falls
   after the fifth block.
#. The sixth block writes sample 0 of all four channels, and writes continue
   as after reset, with ``CTRL.fe_enable`` applied at the first sample set.

With the ports in step, a realignment therefore takes two frames from the
last sync error or ADC reset to the restart frame and 24 frames from the
restart frame to the first write, 26 frames or 135 us at 192 kHz. The
history then fills as after reset. Tracking may be restarted once four sample
sets are written (another 12 frames), and a search sees only samples written
since the realignment once 1,024 are written. A new event during a
realignment restarts it at the next frame of each port.

The check pairs the frames that follow an event, so it relies on the ports
being driven in step as the interface document requires. With ports that are
most of a frame apart, a sync error can start a realignment that was not
needed, or miss a lost frame, depending on where in the frame it comes.

History
-------

Each channel has a live circular buffer of 1,024 samples in two
``sram_512x32`` macros. Sample number n of channel c is held in bank n[0] at
row n[9:1], so a single read returns two consecutive samples. The write
pointer of each channel is the sample number, mod 1,024, of the next write.
``history`` serves four kinds of request: front-end writes (one bank of one
channel), search reads (one row of both banks of one channel), tracking reads
(likewise) and BIST (all macros, exclusive). A granted read returns its data,
registered at the SRAM pins, three cycles later with the requester's tag. The
priority between requests on one channel is given in the interface document
under Where requests meet.

Replay and the search sequence
------------------------------

A search covers the bins from 0 to ``BIN_LAST``, within each bin the channels
0 to 3, and within each channel the passes from ``PASS_FIRST`` to
``PASS_LAST``. Pass q
covers phases q x ``LANES`` to q x ``LANES`` + ``LANES`` - 1, and lanes at
phase 1,022 or more are masked, so they write no sum and enter no compare.
The configuration registers are copied into working registers when the search
starts. Bin b uses the rate offset R_b = ``RATE_BASE`` + b x ``RATE_STEP`` and
the carrier increment C_b = ``CARR_BASE`` + b x ``CARR_STEP``, both 32-bit
wrapping. The replay rate is rho_b = 1 + R_b / 2^32 input samples per output,
so a positive R_b stands for a receding source.

A search starts at the first history write after the request at which all
four channels have written the same number of samples, once ``ncs`` has
summed the last pass of an earlier search and ``peak_search`` has offered any
records that this pass completes. The sample number of
that last write is n_s, and k_c counts the writes to channel c since then
(12 bits, saturating at 4,095). All channels share the reference position
X_ref = n_s - 1,021. When a pass of channel c is prepared (its look-ahead code
fill starts), ``replay`` computes with k = k_c at that moment::

    M   = k - floor(k * R_b / 2^32) + 2          output index
    P   = M * R_b                                 signed, 44 bits
    S   = X_ref + M + floor(P / 2^32)             start sample
    mu0 = P mod 2^32                              start fraction
    U   = (M - q * LANES) mod 1022                lane-0 code start

Output t of the pass, for t = 0..1,011, lies at input position
S + mu0 / 2^32 + t x rho_b, and lane j correlates it with code sample
(U + t - j) mod 1,022. The three values S, mu0 and U are latched together and
belong to the pass, so a history write between the latch and the pass's first
read cannot shift the code against the data. With these formulas every phase
of every bin refers to the same sample instant X_ref.

The first tap of a pass is at least two samples newer than the oldest sample
at the time of the latch, and its last tap is no newer than the newest sample.
One history write between the latch and the first read is therefore harmless.
This window check holds for every k from 0 to 4,095 at rate offsets up to
0.5% in magnitude. The limit on k is given under Search timing.

Phase accumulator
~~~~~~~~~~~~~~~~~

For each search output, ``replay`` advances a 32-bit unsigned fraction mu by
the 32-bit signed rate offset R::

    s       = {2'b0, mu} + sign_extend_34(R)
    advance = 1 + signed(s[33:32])                0, 1 or 2 samples
    mu      = s[31:0]

This add and the 2:1 select of its start value are the only logic in the loop,
which closes in one cycle. The four taps of an output at integer position I
and fraction mu are x[I - 1], x[I], x[I + 1] and x[I + 2], with I = S for the
first output, and I then moves on by ``advance``. ``replay`` reads rows ahead
of this window into a small FIFO and inserts a bubble when the FIFO cannot
supply the taps. The Farrow input is the four taps and mu16 = mu[31:16].

Tracking slots
~~~~~~~~~~~~~~

Each channel has a tracking position, an integer sample number T_c (12 bits,
compared mod 4,096 with the write count) and a 32-bit fraction tmu_c. All
channels share the tracking rate offset ``TRACK_RATE``. Tracking starts at the
first history write after ``CTRL.track_enable`` rises at which all four write
counts are equal at W. Then T_c = W - 3, tmu_c = 0 and the carrier phase of
every channel is zero. After every write of channel c, and while T_c + 2 is
at most the newest sample number written to c, ``replay`` emits a slot with
the taps x[T_c - 1] to x[T_c + 2] and mu16 = tmu_c[31:16], and then advances
tmu_c by ``TRACK_RATE`` with the same rule as the phase accumulator. A written
sample thus gives zero, one or two slots. Each slot reads two rows of channel c
and takes the place of one search output in ``farrow``.

Farrow resampler
----------------

``farrow`` is a Catmull-Rom cubic in Farrow form, computed alike on the I and Q
rails with mu16 unsigned (0..65,535)::

    d1 = x1 - xm1
    d2 = 2*xm1 - 5*x0 + 4*x1 - x2
    d3 = 3*(x0 - x1) + x2 - xm1
    h3 = (d3 * mu16) >>> 16
    h2 = ((d2 + h3) * mu16) >>> 16
    h1 = ((d1 + h2) * mu16) >>> 16
    y  = sat16(x0 + (h1 >>> 1))

It takes one output a cycle, and the tags (valid, search or tracking, channel,
first and last of a pass) travel with the data.

Derotator
---------

The derotator multiplies each Farrow output by exp(-j 2 pi phase / 2^32).
For search outputs the 32-bit phase is zero at the first output of a pass and
grows by C_b per output. For tracking outputs each channel has its own phase,
cleared at the tracking start and advanced by ``TRACK_CARR`` per tracking
output of that channel. With p = phase[31:24], c = cos_lut(p) and
s = sin_lut(p)::

    zI = sat16((yI*c + yQ*s) >>> 14)
    zQ = sat16((yQ*c - yI*s) >>> 14)

Lanes and code
--------------

The derotated search sample reaches the lanes through one stage of copy
registers for each group of up to six lanes, so no broadcast net spans the
lane array. The chips are aligned to that stage. For the current output t the
chip line holds line[j] = code sample (U + t - j) mod 1,022. It is double
buffered. During a pass, ``code_gen`` fills the second register with the next
pass's line[j] = code(U' - j) for j from 0 to ``LANES`` - 1, and the two swap at
the pass boundary without losing a cycle. ``code_gen`` reads the chips from
``MSEQ``, so it needs no LFSR jump. Its table is ``MSEQ`` with a 0 added as
entry 511, so sample indices 1,022 and 1,023 read chip bit 0. Its pointers
never reach them, but the read is defined in every state.

Lane j keeps 26-bit accumulators acc_I and acc_Q, reset to zero. For each
valid search output it adds z for chip bit 0 and subtracts it for chip bit 1.
On the last output of the pass it copies the final sums, that output included,
into its shadow registers, clears the accumulators and marks the shadow valid
unless the lane is masked.

Non-coherent sums
-----------------

For each unmasked lane j of a finished pass at phase phi, ``ncs`` computes::

    Ic = sat16(acc_I >>> POWER_SHIFT)
    Qc = sat16(acc_Q >>> POWER_SHIFT)
    pw = Ic*Ic + Qc*Qc                             32 bits, unsigned

The lane power needs all 32 bits, because it reaches 2^31 when both rails are
-32,768. The sum of phase phi is word phi[9:1] of bank phi[0], stored as
``{31'b0, sum[32:0]}``. Channel 0 of a bin writes pw without a read. Channels 1
to 3 read the word, add pw and write it back, with the three-cycle read
latency. The sum of channels 0 to 2 is below 3 x 2^31 and fits the 33 bits of
the word. For channel 3 the new sum, clamped to 2^32 - 1, also goes to
``peak_search``. All lanes of a pass are finished long before the next pass
ends. Should they not be, ``replay`` holds the next pass end, and the next
shadow copy waits.

Peak search
-----------

``peak_search`` keeps the four highest sums of the bin with their phases,
sorted, rank 0 being the highest. A new sum enters only if it is strictly
greater than rank 3, so among equal sums the earlier phase stays, and an entry
ranks below every earlier entry with an equal sum. Phases arrive
in ascending order within a pass, and passes ascend. The table starts each bin
at power 0 and phase 0, and entries of power 0 are reported as well. When the
last channel-3 sum of a bin is done, the four peak records go to ``out_fmt``,
rank 0 first, and the table is cleared for the next bin. Each record is held
until ``out_fmt`` takes it, so no peak record is ever dropped. After the last bin the
search ends.

A bin's sums reach ``peak_search`` one pass at a time, and a pass replays
1,012 outputs at one a cycle, so the first channel-3 sum of the next bin comes
at least 975 cycles after the last sum of a bin, once ``ncs`` has walked the
pass's lanes (980 in the bench). The bin number at ``peak_search``'s input
therefore holds for at least 975 cycles after a bin ends, while ``out_fmt``
takes each of the four records within 64 cycles. The proof that mutant 100
changes no record takes the bin number as held for 512 cycles.

Fingers
-------

Finger f, for f = 0..31, belongs to channel f / 8 and takes that channel's
tracking outputs. For every channel, ``finger`` keeps the previous tracking
output y_prev, reset to zero and cleared at a tracking start. A finger's state
lives in the finger-state SRAM as two 64-bit words::

    word 2f     {18'b0, frac[45:30], 3'b0, level[26:20], P_I[19:0]}
    word 2f+1   {4'b0, P_Q[59:40], D_I[39:20], D_Q[19:0]}

Here frac is a 16-bit unsigned fractional delay, and P and D are 20-bit
signed prompt and discriminator accumulators. Each channel has a period
counter n_c, cleared at a tracking start, which counts every tracking output
of the channel, also while none of its fingers is assigned. The code sample index p (0..1,021) and the assigned flag of
every finger are kept in flops, so that the ``FINGER`` registers can read
them at once. For each tracking output y of channel c, every assigned finger
of c computes, per rail::

    z  = y_prev + ((frac * (y - y_prev)) >>> 16)
    zs = z >>> 6
    P += code_bit(p) ? -zs : zs
    D += zs * (cE - cL) / 2        cE = chip(p + 1), cL = chip(p - 1), +1 or -1
    p  = (p + 1) mod 1022

and then y_prev = y, after all eight fingers have used the old value, and n_c
counts the output. The accumulators cannot overflow, since zs stays within
512 in magnitude and a period holds at most 1,022 outputs. When n_c reaches
``TRACK_LEN``, it restarts at zero, and every assigned finger of c sends
(f, P, D) to the combiner and applies its DLL update::

    pw    = P_I*P_I + P_Q*P_Q                      40 bits, unsigned
    L     = bitlen(pw)                             finger level, 0 for pw = 0
    q     = pw + (pw >> 3) + (pw >> 4)
    s     = max(0, bitlen(q) - 1 + DLL_SHIFT - 16)
    e     = clamp((D_I*P_I + D_Q*P_Q) >>> s, -16384, 16383)
    f_new = frac - e                               18-bit signed
    f_new < 0:        frac = f_new + 65536, p = p + 1
    f_new >= 65536:   frac = f_new - 65536, p = p - 1
    otherwise:        frac = f_new
    P = D = 0

Here bitlen(v) is the number of bits of v without leading zeros. The update
of frac and p is made only when the dump passes the level test below, and
otherwise frac keeps its value while p goes on counting outputs.

For a path whose zs has magnitude A, and a period of N = ``TRACK_LEN``
outputs, pw is A^2 N^2, and one update moves the fractional delay by G times
its error, with::

    G = A^2 N^2 / (2 x 2^s x 65536) = (m / 1.1875) x 2^-(1 + DLL_SHIFT)

where m = q / 2^(bitlen(q) - 1) lies from 1 to 2. The normalization by the
finger's own prompt power removes the level from the gain. At ``DLL_SHIFT``
0 (the reset value) G lies from 0.42 to 0.84 at every level with |P| of 235
or more, which is a single path of A = 3.7 at N = 64. Below that s is 0 and G
falls with the square of the level. The loop is stable for G below 1, and
it pulls in from half a sample within a few periods for G of 0.4 or more, so
the reset value suits every level and period, and ``DLL_SHIFT`` 1 or more
only slows the loop.

Level test
~~~~~~~~~~

A finger's first dump after a tracking start or after its ``FINGER``
register is written makes no DLL update and sets no flag, because its sum may
be short or hold outputs from before. The second dump makes its update if its
level L is at least ``LEVEL_MIN``, and is not compared with the first, whose
sum may be short. At every later dump the finger makes its update only if L is
at least ``LEVEL_MIN``, the level of its previous dump was too, and the two
differ by 3 or less. A dump of zero prompt power fails at every ``LEVEL_MIN``
and counts as below it for the next test. The levels are
powers of two of the prompt power, so the test always passes for two dumps
within a factor of 4 in power (6 dB) and never for 16 or more. A dump that
fails makes no update, keeps frac, sets ``STATUS.dll_hold`` and stores its
level for the next test. The finger's level and the result of its test are
kept in word 2f, the result in bit 26 and L in bits 25:20.
A path that fades below ``LEVEL_MIN`` thus stops the delay loop without
moving the finger, and the finger takes the path again at the second dump at
which it is back. The marks that tell the first and second dumps apart are
the combiner's (see Combiner). The Doppler loop holds by the same rule (see Doppler loop),
and the same ``LEVEL_MIN`` serves both, because a single finger's power sum
in the Doppler loop is 2 pw, whose level is that of the finger.

Every channel takes the same tracking outputs, so all fingers dump at the
same output count and every period of the Doppler loop covers the same
stretch of signal for every finger. A finger whose ``FINGER`` register is
written during a period dumps at the next end of its channel's period, with
a shorter first sum.

The eight fingers of a channel must be finished within 48 cycles of each
tracking output. ``finger`` queues up to eight tracking outputs, and one that
finds the queue full is dropped and sets ``STATUS.finger_overrun``.

Combiner
--------

On a dump of finger f with prompt P_k, ``combiner`` reads the path gain g_f
and the stored power of the finger's previous prompt from word 2f of the gain
SRAM, and the finger's previous prompt P_(k-1) from word 2f + 1, and
computes::

    w   = sat24((P_k * conj(g_f)) >>> 16)          per part
    C  += w                                        30-bit complex
    pk  = PI_k^2 + PQ_k^2                          40 bits, unsigned
    X  += PQ_k * PI_(k-1) - PI_k * PQ_(k-1)        48-bit, only with a reference
    W  += pk + dec(pw_f)                           48-bit, only with a reference
    g_f = g_f + ((P_k - g_f) >>> 2)                written back to word 2f
    pw_f = enc(pk)                                 written back to word 2f
    P_k                                            written to word 2f + 1

C is the combined prompt that the tracking record carries. X is the Doppler
discriminator, the sum over the period's dumps of Im(P_k conj(P_(k-1))) of
each finger, which turns with the carrier error between two dumps of the same
finger and does not depend on the gain estimates. W is twice the divisor of
the discriminator, the sum over the same dumps of |P_k|^2 + |P_(k-1)|^2, so
it measures the prompt level of exactly the dumps that make up X. A dump adds
to X and W only when its finger has a reference, that is when the finger's
last dump was itself neither the first after the tracking start nor the first
after the finger's ``FINGER`` register was written. The first dump after a
start may hold outputs from before it, with another carrier phase, so it is
not used as a reference.

The power of the previous prompt is kept in 24 bits of word 2f as a short
floating-point number pw_f = {pe, pm}. For pk below 2^19, pe is 0 and pm is
pk. Otherwise pe is bitlen(pk) - 19 and pm is pk >> pe, so pm has its leading
one in bit 18. dec(pw_f) is pm << pe, which differs from the power by less
than 2^-18 of it. pk is formed on the two multipliers in the cycle that the
three passes of the previous dump leave free (see Pipeline and latencies).

A write of a ``FINGER`` register marks the finger's gain as cleared and drops
its reference. A cleared gain reads as zero at the finger's next dump, which
then writes a new gain, so the gain SRAM needs no clearing after reset or
BIST. A tracking start drops the reference of every finger and clears C, X
and W. The three marks of each finger (gain valid, dumped, reference) are flops.

A period ends at the dump at which every channel that has an assigned finger
has dumped at least one of them since the last period end. Channels without an
assigned finger do not hold the period, and with no finger assigned there are
no periods. At the period end C goes into a tracking record, X and W go to
``doppler_loop`` with a flag that tells whether any dump of the period had a
reference, and all are cleared.

All fingers dump at the end of their channel's period of ``TRACK_LEN``
outputs (see Fingers), so a finger dumps at most twice in a period of the
Doppler loop. ``|P|`` is at most 523,264, so a dump adds less than 2^39
to X and less than 2^40 to W, and 64 dumps stay below 2^45 and 2^46. The
48 bits of X and W cannot overflow.

Doppler loop
------------

Requirements
~~~~~~~~~~~~

A search leaves a rate error of up to half of ``RATE_STEP``. A pass of 1,012
outputs turns the carrier by 1,012 x d / ``CARR_RATIO`` turns at a Doppler
error d, so at ``CARR_RATIO`` 2.0 a bin spacing of 0.2% (``RATE_STEP``
8,589,935) loses 4.0 dB at the bin edge, and wider spacings are not useful.
The loop is therefore specified for a start error of up to 0.1% at either
edge of a bin, which is 4,294,967 in the rate word and 2,147,484 in the
carrier word at ``CARR_RATIO`` 2.0. With N = ``TRACK_LEN`` and the settings of
the next section, the loop must do the following:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Requirement
   * - Pull-in
     - From any start error d with d x N of at most 1/8 sample and
       d x N / ``CARR_RATIO`` of at most 1/4 turn, the rate error falls
       within the steady-state bound within five loop time constants after
       the first update, without a false lock. A start error of 0.1% needs
       N of 125 or less.
   * - Steady-state error
     - For a steady Doppler, after the pull-in, with b from 0.25 to 0.7 and
       a second path on the channel down to 17.5 dB below the first, the rate
       error stays within ``CARR_RATIO`` x 2^32 / (100 N), so that the
       residual carrier turns by less than 1/100 turn in a finger period
       (1,342,177 at N = 64 and ``CARR_RATIO`` 2.0). The mean error is zero.
   * - Ramp lag
     - For a Doppler ramp that moves the true rate word by r every period,
       the rate error after five time constants of the ramp stays within
       r / b plus the steady-state bound, where b is the integral loop gain
       below.
   * - Level range
     - One register setting meets the three requirements above, and the
       delay loops pull in from half a sample, over at least 30 dB of
       signal level and from one assigned finger to 32. The range runs from
       paths near full scale (ADC amplitude 28,000) down to the weakest
       single path whose steady-state error stays within the bound with
       margin, stated below as a signal-to-noise ratio per dump.
   * - Loss of signal
     - Below ``LEVEL_MIN`` both loops hold their state and set a status bit.
       No update on the way out or back moves the carrier word by more than
       2^30 / 2^``KP_SHIFT`` + 2^30 / 2^``KI_SHIFT`` (the largest step that a
       normalized error allows), and the loops pull in again once the
       paths are back.

Discriminator and loop filter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At each period end ``doppler_loop`` takes X and W from the combiner and
divides X by W / 2, half the sum of the powers of the prompts that make up
X. It finds the leading one of W and corrects the rest with a short
reciprocal table::

    L     = bitlen(W) - 1
    Xn    = sat32(X << (31 - L))   for L <= 31, else X >>> (L - 31)
    i     = the four bits of W just below its leading one
    e     = (Xn * TABLE[i]) >>> 14
    integ = integ + (e >>> KI_SHIFT)
    u     = integ + (e >>> KP_SHIFT)
    TRACK_CARR = TRACK_CARR_NOM + u
    TRACK_RATE = TRACK_RATE_NOM - ((u * CARR_RATIO) >>> 14)

TABLE holds the 16 values round(2^14 / (1 + (2i + 1) / 32)), from 15,888
for i = 0 down to 8,322 for i = 15. Xn and e are 32 bits. integ, u and both
words are 32 bits and wrap. Both words are written in the same cycle.
``CARR_RATIO`` is unsigned Q2.14, the output rate of a channel divided by the
carrier frequency. Its reset value 0x8000 (2.0) suits a carrier of 24 kHz, one
eighth of the 192 kHz ADC frame rate (``NCO_INC`` = 2^29), with 48 kS/s
outputs. A ratio below 4.0 covers every carrier from 12 kHz up at that output
rate.

The divisor bounds the error whatever the prompts do. For each term,
|Im(P_k conj(P_(k-1)))| is at most |P_k| |P_(k-1)|, which is at most
(|P_k|^2 + |P_(k-1)|^2) / 2, so |X| is at most W / 2 and e is at most 2^30
times the table's correction, which is 1.031 at most. A path that vanishes
early in a period, or returns, lowers the normalized error instead of
raising it, because its older or newer prompt still counts in W. The
largest step of an update is therefore 2^30 / 2^``KP_SHIFT`` +
2^30 / 2^``KI_SHIFT`` in the carrier word, whatever the level. X and W
cover the same dumps of the same period, so a change in the assigned
fingers changes both alike.

The leading one alone would leave the gain spread over a factor of 2. The
table is indexed by the four bits below it, so e is X / (W / 2) x 2^30
times a factor from 0.970 to 1.031, a spread of 6%. The multiply uses the
two multipliers of the carrier-ratio product, in the cycle two before they
form that product.

Both words change 12 cycles after the last dump of a period (see Pipeline
and latencies). Every tracking slot that ``replay`` issues after that cycle
uses the new words, and every slot issued before it the old ones. At the
highest specified bit clock a frame takes 612 core cycles, which holds a
tracking output, the updates of its channel's fingers (48 cycles at most) and
the 12 cycles of the loop, so an update always applies from the next frame's
outputs of every channel. The reference model makes that assumption. The
bench runs its tracking sessions at bit clocks of 2.7 to 7 ns to keep them
short, where a frame takes 20 to 53 core cycles and an update made at a dump
of channel 0 can land after the slots of channels 2 and 3 of the same frame.
Its sessions therefore place their fingers where the order does not change
any record (one finger on channel 3, and 4 ns or slower with fingers on
several channels), and the ``spi`` run, at 2.7 ns, holds both loops.

Level test and tracking start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The level of a period is L, the power of two of W. A single finger's W is
twice its prompt power, so a period and a finger dump at the same signal have
the same level (see Fingers). ``LEVEL_MIN`` sets the least level at which the
loops update.

A period in which no dump had a reference makes no update, sets no flag and
leaves the level test as it was. These are the first two periods after every
tracking start, and the two after all assigned fingers are written. Any other
period updates only if its L is at least ``LEVEL_MIN`` and, unless it is the
first period with a reference since the tracking start, the previous period
with a reference passed ``LEVEL_MIN`` as well and the two levels differ by 3
or less. Levels within a factor of 4 in power (6 dB) always pass this, and
levels 16 or more apart never do. A period of zero prompt power fails at
every ``LEVEL_MIN`` and counts as below it for the next test. A period that
fails makes no update, keeps integ and both words, and sets
``STATUS.doppler_hold``, which stays set until you clear it. When the paths
fade below ``LEVEL_MIN`` the loop thus holds the last rate and carrier, and it
updates again from the second period in which they are back above it.

A tracking start loads the working words from ``TRACK_RATE_NOM`` and
``TRACK_CARR_NOM`` and clears integ. The first two periods after it make no
update and set no flag, and the first update can follow the third period.
Between tracking sessions the working words keep their last values. A finger
whose ``FINGER`` register is written adds to X and W again from its third
dump on, the first being the shorter one.

Set ``LEVEL_MIN`` from the noise of a dump. Its noise-only level is the power
of two of 2 N sigma^2, where sigma^2 is the noise power of zs per output on
one rail pair, and a setting 4 above it (12 dB) holds the loops off noise
alone with a wide margin. The reset value 0 holds them only while every
prompt is zero.

Register writes during tracking
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each loop field is read in one cycle of an update. ``LEVEL_MIN`` is read 8
cycles after the last dump of the period (see Pipeline and latencies),
``KI_SHIFT`` and ``KP_SHIFT`` at 10, ``CARR_RATIO`` at 11 and the nominal words
at 12, and each finger reads ``DLL_SHIFT`` and ``LEVEL_MIN`` 2 cycles after its
own dump, so a write that lands in the cycle of the period's last dump or the
next still applies to the finger that made it.
A write takes effect from the cycle after the core register changes. A write
in mid-period therefore applies to the whole next update. A write that lands
within the 12 cycles after the last dump of a period applies to the fields
that the update reads after it, so that update uses the old value of each
field read before the write and the new value of each field read after, and
every later update uses the new value. ``TRACK_LEN`` is read at every output
as before. Write the loop fields between two tracking records, just after
the track_period interrupt, to have them apply from the next update in full.

Loop gain
~~~~~~~~~

Let the residual carrier error be c in units of the carrier word (2^-32 turn
per output). Two dumps of a finger are N outputs apart, so its prompt turns by
2 pi N c / 2^32 between them and, for small errors and a steady level::

    X / (W / 2)  ~  2 pi N c / 2^32

With the error c_k during period k, P_k refers to the middle of period k, so
X_k measures (c_k + c_(k-1)) / 2. The loop gains of the integral and
proportional paths are::

    b = pi N / 2^(KI_SHIFT + 1)
    a = pi N / 2^(KP_SHIFT + 1)

times the table's factor from 0.970 to 1.031, and times S / (W / 2), the
ratio of sum(|P_k| |P_(k-1)|) to half the power sum. That ratio is 1 for a
steady level and falls below 1 when the level changes or noise adds to the
powers, so the gain never rises above the nominal one. Neither gain depends
on the signal level or on the number of assigned fingers. The loop's
characteristic equation, in periods, is::

    z^3 - z^2 + ((a + b) z - a) (z + 1) / 2 = 0

Set ``KP_SHIFT`` to ``KI_SHIFT`` + 2, so that a = b / 4. The table gives the
largest root and the time constant tau = -1 / ln|z| in periods.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - b
     - Largest root
     - tau (periods)
     - Note
   * - 0.25
     - 0.73
     - 3.2
     - slowest recommended
   * - 0.4
     - 0.55
     - 1.7
     - recommended
   * - 0.5
     - 0.44
     - 1.2
     - nominal of release 1.1
   * - 0.7
     - 0.52
     - 1.5
     - fastest recommended
   * - 1.83
     - 1.00
     - unstable
     - stability limit

The loop is stable for b below 1.83 with a = b / 4 (for b below 2.0 with the
proportional path off, and for a below 2.0 whatever b). Each step of
``KI_SHIFT`` halves b, so at every N one value gives b from 0.25 to 0.5 and
the next lower one from 0.5 to 1.0. Choose ``KI_SHIFT`` as the integer
nearest log2(pi N / 0.8), which gives b from 0.28 to 0.57, and ``KP_SHIFT``
as ``KI_SHIFT`` + 2. At N = 64 that is ``KI_SHIFT`` 8 and b = 0.39, and at
N = 120 ``KI_SHIFT`` 9 and b = 0.37. The reset values (``KI_SHIFT`` 12,
``KP_SHIFT`` 14) give b = 0.39 at the reset ``TRACK_LEN`` of 1,022 and less
at every shorter period.

The steady-state error has no systematic part. The integrator stops moving
only when e >>> ``KI_SHIFT`` is 0, which leaves less than 1 / b units of the
carrier word. What remains is jitter of X. Noise in the prompts and, over
short periods, the part of the other paths of a channel that a finger's
prompt holds, because the code's cross-correlation over N outputs is not
small, set this jitter, which falls as N grows and as b falls. At the bench's
noise a single path of ADC amplitude 900 (A = 7) at N = 64 has 25.5 dB of
signal-to-noise ratio per dump, measured from the prompts of the reference
model in run ``tracking_low``, and at b = 0.39 its largest rate error over 11
steady periods is 711,916, about half the bound (see Settings). That is the
low end of the specified level range, 30 dB below the ``doppler`` run's
strongest path. A weaker path needs a longer N, within the pull-in limit.

The sine limits the pull-in. The normalized error falls to 0.52 of its
small-error value at a quarter turn per period (sin and the coherent loss over
the period together), and to zero at half a turn, beyond which the loop can
lock one turn per period off. The quarter-turn limit of the requirements
keeps the start error at half the gain or more. The delay loops limit it
further. A rate error d moves the code by d x N samples a period, uncorrected
in the two periods before the first update, and a finger placed up to half a
sample off its path by the search then loses the path, which takes the
prompt and the loop with it. The limit of 1/8 sample a period keeps the code
within a quarter chip of the path through the pull-in at the delay loops'
gain of 0.42 or more (see Fingers). At ``CARR_RATIO`` 2.0 it is the tighter
of the two limits.

Settings
~~~~~~~~

The recommended settings for a bin spacing of 0.2% at ``CARR_RATIO`` 2.0 are
N = 120, which moves the code by 0.12 sample and turns the carrier by 0.06
turn a period at the bin edge, ``KI_SHIFT`` 9, ``KP_SHIFT`` 11,
``DLL_SHIFT`` 0, and ``LEVEL_MIN`` 4 above the noise-only level of a dump.
A finer bin spacing allows a longer N in proportion. Every bench run that
tracks uses one setting, with N = 64 so that the runs fit their time limit.
Its b and G are measured from the prompts of the reference model.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Setting or figure
     - bench runs
   * - ``TRACK_LEN``, ``DLL_SHIFT``, ``LEVEL_MIN``
     - 64, 0, 14 (13.1 dB above the noise-only dumps of the bench)
   * - ``KI_SHIFT``, ``KP_SHIFT``
     - 8, 10
   * - b, tau
     - 0.39, 1.7 periods
   * - Start errors in run ``doppler``
     - +0.1% and -0.1% (half a 0.2% bin)
   * - Steady-state bound
     - 1,342,177
   * - Checks in run ``doppler``
     - every record of each steady stretch after the pull-in, and of a ramp
       of 0.0375% over 7.5 periods (r = 214,748 a period), with finger 9
       rewritten before the ramp
   * - Ramp lag bound
     - 1,893,341
   * - Largest rate errors in run ``doppler``
     - 154,977 steady, 467,305 over the ramp
   * - b and G measured in run ``doppler``
     - b from 0.366 to 0.400 over 27 updates, G from 0.42 to 0.82
   * - Bound of e
     - after a chip reset, 16 fingers at N = 192 from both bin edges: e
       of -0.504 and +0.666 of 2^30 in the first update, within the
       bound of 1.031 x 2^30

The runs ``tracking_low`` and ``tracking`` add sessions at the same setting
that check the level range, the pull-in edge, fades and finger changes by
figure. Each takes the largest rate error over every record of a steady
stretch, and each starts with two periods that must leave the words at their
nominal values and every hold bit clear.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Session (run)
     - Largest steady error (bound 1,342,177)
     - Ramp lag (bound)
     - b and G from the model's prompts
   * - The ``doppler`` run's paths 30 dB lower, strongest at ADC amplitude
       885, start +0.1%, fingers half a sample off (``tracking_low``)
     - 262,916
     - 698,785 (1,897,971)
     - b 0.348 to 0.400, G 0.44 to 0.82, and 0.07 to 0.08 on the path of ADC
       amplitude 253, whose prompt lies below |P| = 235
   * - A single path at ADC amplitude 3,270 (-20 dBFS), start -0.1%
       (``tracking_low``)
     - 525,712
     - 645,047 (1,890,589)
     - b 0.392, G 0.49 to 0.84
   * - A single path at ADC amplitude 900, 25.5 dB per dump, start +0.1%
       (``tracking_low``)
     - 711,916 over 11 periods
     - not run
     - b 0.391, G 0.44 to 0.76
   * - Start errors of +1/8 and -1/8 sample a period, fingers half a sample
       off (``tracking``)
     - 331,210 and 338,255, no false lock
     - not run
     - b 0.382 and 0.396, G 0.42 to 0.84
   * - One finger, then a finger on each channel, then one again, in
       mid-period; paths gone for three periods from a period end and from
       8 samples into a period; LOOP_CFG, CARR_RATIO and LEVEL_MIN written
       in mid-period and written back after a period end (``tracking``)
     - 276,268 with four fingers, 138,908 and 174,626 after the fades
     - not run
     - b 0.970 to 1.025 of nominal while the fingers change, down to 0.009
       while a path fades within a period, G 0.46 to 0.75

Every pull-in reached the bound within three periods of the first update,
against five time constants (8.5 to 9.0 periods). While the paths are gone
both hold bits are set, no held period moves the carrier word, and the
largest step on the way out or back is 118,205 against the bound of
5,242,880 (2^30 / 2^10 + 2^30 / 2^8). The quarter-turn limit coincides with
the 1/8-sample limit only at ``CARR_RATIO`` 0.5, a carrier at the Nyquist
frequency of the ADC frames, so it is not run.

Update window runs
~~~~~~~~~~~~~~~~~~

Eight more runs, outside the twelve of the sign-off bench, check the update
window and the register writes during tracking. ``make update_cases`` runs
them on the same testbench, with a monitor bound into it that reports the core
cycle in which each write's register changes, counted from the period's last
dump, and fails the run when that is not the cycle that the case names. The
monitor also fails a run when a period's loop does not end exactly 12 cycles
after its last dump, or when the rate word changes in any other cycle. The
commands and ADC frames come from the reference model, records are compared
exactly and both working words are read back in full. Apart from the last
run, the ADC is clocked at 17.02 ns a bit (two core cycles), so that every
frame edge falls at the same point of the core cycle and ``write_at_frame``
places a write in a chosen cycle. These runs use N = 4, ``KI_SHIFT`` 4,
``KP_SHIFT`` 6 and ``LEVEL_MIN`` 10.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - What it writes and checks
   * - ``update_level``
     - ``LEVEL_MIN`` raised to 40 once in each cycle from 0 to 12 after a
       period's last dump, and written back in mid-period. A write in cycles
       0 to 7 holds that update and sets ``STATUS.doppler_hold``, one in
       cycles 8 to 12 leaves it.
   * - ``update_shifts``
     - ``LOOP_CFG`` once in each cycle from 0 to 12, first switching
       ``KI_SHIFT``/``KP_SHIFT`` (read in cycle 10), then ``DLL_SHIFT``
       alone, which applies from the next period's dumps.
   * - ``update_ratio``
     - ``CARR_RATIO`` switched once in each cycle from 0 to 12 (read in
       cycle 11).
   * - ``update_rate_nominal``, ``update_carr_nominal``
     - Each half of ``TRACK_RATE_NOM`` or ``TRACK_CARR_NOM`` once in each
       cycle from 0 to 12. A write in cycle 11 or earlier changes that update,
       one in cycle 12 the next.
   * - ``update_writes``
     - ``DLL_SHIFT``, ``TRACK_LEN`` (4 to 6, then 3 after four outputs of a
       period, which ends that period at the next output, then 4) and each
       half of both nominal words, written in mid-period while tracking.
   * - ``update_fingers32``
     - All 32 fingers on paths, every period ending after 32 dumps 4 cycles
       apart, and a loop register written once in each cycle from 0 to 12.
   * - ``update_nominal_clock``
     - Tracking at the specified bit clock of 81.38 ns, port 1 half a frame
       behind port 0, fingers on channels 0 and 1 and then on all four. With
       each update applied after the slots of channels 2 and 3 of the same
       frame, 3 of its 11 records and the rate word would differ.

Each of these runs but the last aims its writes at core cycles, so it holds
only at the period that it was generated for. The case generators take the
core period. For the speed grade they write ``_130`` versions of the seven
runs that aim, with the bit clock at 15.38 ns (two core cycles of 7.69 ns)
and the landing delay measured again at 7.69 ns. It is 152 cycles, and 155
for ``update_fingers32_130``, against 152 and 153 at 8.51 ns.
``update_nominal_clock`` aims at no cycle and runs unchanged.
``make update_cases LEVEL=malvern_rake_130`` runs the grade's eight.

The same holds for the bench runs that aim a chip reset, an ADC reset or a
BIST start at a chosen cycle (``bist_track``, ``reset_core``, ``reset_adc``
and ``realign``). The generator lists each aim in a ``.aim`` file beside the
case, and a monitor bound into the testbench fails a run in which an access
lands in another cycle. ``make aimed_cases`` runs the level's set: the
``_130`` versions at 7.69 ns, and at 8.51 ns ``bist_track``, ``realign``,
``reset_core_117`` and ``reset_adc_117``. The bench's own ``reset_core`` and
``reset_adc`` each land one access a cycle late at 8.51 ns, because its
reference edge falls less than 1 ns before a core edge and the bench places
the access 1 ns after a whole number of periods. They run as listed misses,
and the ``_117`` versions move that one access a cycle earlier (R70).

A setting of release 1.1 maps to this one as follows. ``DISC_SHIFT`` is
gone, and its address now holds ``LEVEL_MIN``. Keep ``TRACK_LEN``, set
``KI_SHIFT`` for the b that you used (nearest log2(pi N / (2 b))), and
``KP_SHIFT`` to ``KI_SHIFT`` + 2. Set ``DLL_SHIFT`` to 0, because the delay
loops' gain no longer follows the level, and ``LEVEL_MIN`` from the noise as
above.

Output formatter
----------------

``out_fmt`` holds a FIFO of four records (16 words) in the core domain and
divides core_clk by four for the output port registers. Both sources offer a
record with a valid and ready handshake, and ``out_fmt`` is ready only while
the FIFO has a free record (4 words). ``peak_search`` holds its record until
it is taken, so a peak record is never dropped. ``combiner`` also holds its
tracking record until it is taken, and replaces it only with the next
period's record, which sets ``STATUS.fifo_overflow``. The bus empties a full
FIFO in 64 core cycles, far less than a tracking period, so a replaced
tracking record is not expected in operation. Tracking records take precedence over peak records in the same
cycle. The record formats and the bus
timing are in the interface document.

SPI and registers
-----------------

``spi_regs`` holds the SPI shifter in the spi_sck domain and the register file
in the core domain. Writes and reads cross between them as held data with a
request toggle. The frame format and every register are in the interface
document.

Memory BIST
-----------

``mbist`` runs March C- at speed on core_clk through each SRAM's BIST port,
all twelve macros in parallel, each at its own depth. The elements are up(w0),
up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0) and up(r0), with all-zero
and all-one data words. The start sequence, the idle handshake and the results
are described under Memories.


Pipeline and latencies
======================

The search path issues one history read every cycle in which the replay FIFO
has room, and delivers one output to the lanes every cycle.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Search path stage
     - Cycles
   * - History read (address register, access, capture at the pins)
     - 3
   * - Replay row buffer and tap register
     - 2
   * - ``farrow``
     - 5
   * - ``derotator``
     - 3
   * - Copy registers to the lane groups
     - 1
   * - Lane accumulate
     - 1
   * - From read grant to lane sum
     - 15

The tracking path runs through the same stages up to ``derotator`` and then
into the finger queue. ``finger`` has 48 cycles for the eight fingers of a
channel.

The Doppler loop must bring the last prompt sum of a period to the tracking
rate word within 14 cycles, counted from the cycle in which the dump leaves the
finger state to the cycle in which the rate word register changes, and this
design takes exactly 12. Assertions in the RTL check both: that the word
changes within 14 cycles, and that every period's loop ends exactly 12 cycles
after its last dump and in no other cycle.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Doppler loop step
     - Cycles
   * - Gain read (address register, access, capture), with the previous
       prompt read and the new prompt written in the two cycles after the
       gain read is issued, and the prompt power formed on the two
       20 x 20 multipliers in the last of these cycles
     - 3
   * - Gain weighting (two passes) and cross product (third pass) on the
       two 20 x 20 multipliers
     - 3
   * - Combine, and add the cross product into X and the powers into W
     - 1
   * - Leading one of W, shift of X and reciprocal table
     - 1
   * - Reciprocal product on the carrier-ratio multipliers
     - 1
   * - Loop filter adds
     - 1
   * - Carrier-ratio product
     - 1
   * - Rate word
     - 1
   * - Total, against 14
     - 12

A dump takes the gain SRAM for four cycles: read word 2f, read word 2f + 1,
write word 2f + 1 and write word 2f. Dumps come at least four cycles apart,
so the port is never asked twice in a cycle, and a ``FINGER`` write needs no
SRAM cycle because it only clears flops. The three passes of a dump take the
multipliers in its cycles 3 to 5, so cycle 2 of every dump is free, also when
the dumps are exactly four cycles apart, and the power pass takes it. The
power is ready when word 2f is read back in cycle 3, in time for its write.
The prompt of a dump is held for four cycles, one too few for the third
pass, so it is copied for that pass with the previous prompt. The
``KI_SHIFT`` and ``KP_SHIFT`` shifts share the loop filter cycle with the
two 32-bit adds. The multipliers, not the shifts, set the longest paths of
``combiner``, ``doppler_loop`` and ``finger``.

The phase accumulator of ``replay`` and its sample-advance decision close in a
single cycle, as described under Replay.


Search timing
=============

A pass covers one channel, one bin and ``LANES`` phases. It replays 1,012
outputs at one a cycle plus about 8 cycles of fill at the pass boundary. The
front end writes at most one sample a channel every 2,448 core cycles, so
about 1.7 samples are written over all four channels during a pass. Each gives
at most two tracking slots, so tracking takes up to 4 cycles of a pass. A
history write holds a search read for one cycle, but the replay FIFO absorbs
it because a read brings two samples.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part of a pass
     - Cycles
   * - Search outputs
     - 1,012
   * - Fill at the pass boundary
     - about 8
   * - Tracking slots in the peak workload
     - up to 4
   * - Pass, from one pass start to the next
     - about 1,024

The testbench prints ``FIGURE pass_cycles N``, the mean number of cycles from
one pass start to the next in the peak workload, and the specification holds it
to 1,040 or less. ``PASS_CYCLES`` reads the last completed pass. The peak
workload is acquisition replay at one sample per cycle while all 32 fingers
track, with both ADC ports at their highest rate. The bench's workload run
holds it for 12 passes of a search over three bins, enough for the figure to
settle, not for a full search.

A bin takes ceil(1,022 / ``LANES``) passes a channel, which is 64 at 16 lanes.
A full search of 16 bins and four channels takes 16 x 4 x 64 = 4,096 passes.
The workload run's ``FIGURE pass_cycles`` is 1,020 at both core periods in
sign-off's bench runs of the two levels, so a full search takes 4.18 million
cycles, which is 35.5 ms at 117.5 MHz and 32.1 ms at 130 MHz. At the limit of
1,040 cycles a pass it takes 36.3 ms and 32.8 ms. Add up to one sample period
for the start, when the write counts must be equal.

The count k of samples that a channel has written since the search start
saturates at 4,095, and a search must end before k gets there. At the highest
ADC rate k grows by about 0.42 a pass, so the limit is about 9,600 passes. A
full 16-bin search over all phases needs 4,096 passes at 16 lanes and fewer
at more lanes, so it stays within the limit at every lane count.

Doppler range
-------------

The chip supports rate offsets up to 0.5% in magnitude, which is plus or minus
21,474,836 in the 32-bit rate words, for every search bin and for the tracking
rate. You must choose ``RATE_BASE`` and ``RATE_STEP`` so that every bin up to
``BIN_LAST`` stays within that range. The chip does not check it, and a pass
outside the range reads samples that are overwritten or not yet written.

The pass length follows from the history. One code period of 1,022 outputs at
a replay rate of 1.003 spans 1,021 x 1.003 + 4 = 1,028 input samples with the
Farrow's four taps, which is more than the 1,024 that the history holds.
A pass of 1,012 outputs spans at most 1,011 x 1.005 + 4 = 1,020 samples at
0.5%, and the start offset leaves the first tap two samples above the oldest.
Correlating over 1,012 of the 1,022 code samples costs
10 log10(1,022 / 1,012) = 0.04 dB.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Count
     - Macro
     - Use
   * - 8
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - History of channel c, bank b (even or odd sample number), instances
       ``u_hist_c{c}_b{b}``
   * - 2
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - Non-coherent sums of one bin, even and odd code phase
   * - 1
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - Finger state, two words a finger
   * - 1
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - Path gains and last prompts, two words a finger

Every SRAM sits behind a wrapper (``sram_512x32``, ``sram_512x64``,
``sram_64x64``) that registers all its inputs and captures A_DOUT in flops at
the pin edge, with no logic between. At the slow corner the clock-to-output
time is 6.45 ns for 512x32, 6.48 ns for 512x64 and 5.22 ns for 64x64. After
5% OCV, the 0.26 ns setup uncertainty and a scan flop's setup at the slow
corner (0.29 to 0.33 ns), about 1.14 ns of the 8.51 ns period is left, and
about 0.32 ns of the 7.69 ns period. That remainder must cover the skew
between the macro's A_CLK and its capture flops, the A_DOUT wire and OCV on
the clock paths below their common point. Nothing may therefore stand
between A_DOUT and its capture flop, and the capture flop's clock must not
arrive earlier than A_CLK. In run 54 every capture clock follows its
macro's A_CLK, by 0.152 ns or more at the slow corner and 0.052 ns or more at
the fast corner (run 50: 0.209 and 0.084 ns). In run 47 (0.201 and 0.066 ns) the worst read, into
``u_hist_c2_b0``'s capture of A_DOUT[9], had +1.359 ns of setup slack at
8.51 ns and +0.539 ns at 7.69 ns (run 34, with the captures up to 0.168 ns ahead of A_CLK: +1.024 and
+0.204 ns). Input hold at the slow corner is 0.85 to 0.94 ns, so hold
buffers may stand between the input flops and the pins. A_DLY is tied high,
A_BM is all ones in function, and A_BIST_CLK shares the A_CLK net, because the
Liberty times A_DOUT from A_CLK alone. The capture flops have no reset. The
tags that qualify their data do.

BIST enable rule
----------------

The SRAM datasheet allows no read or write in the cycle before or after a
change of A_BIST_EN, and the Liberty has no arc on that pin, so timing analysis
cannot show a violation. The design keeps the rule as follows:

* ``BIST_CTRL.start`` makes ``mbist`` raise ``bist_request`` to
  ``front_end``, ``replay``, ``ncs`` and ``finger``.
* ``front_end`` stops writing the history after the current sample set.
  ``replay`` ends the search at the end of the current pass and sets
  ``STATUS.search_aborted``. ``ncs`` finishes the work in hand, and ``finger``
  unassigns every finger and stops tracking.
* Each unit answers with a level ``idle``. Only when all four are idle does
  ``mbist`` set ``bist_en`` to the twelve wrappers.
* Every wrapper holds A_MEN and A_BIST_MEN low for one cycle on each side of a
  change of A_BIST_EN.
* After the March test ``mbist`` drops ``bist_en``, sets the results and
  releases ``bist_request``. BIST thus ends with the search idle and every
  finger unassigned.

An assertion in each wrapper checks the rule in simulation. After BIST the
memories hold test data. The four write pointers and counts restart at zero,
and the history is valid again once 1,024 new samples a channel have been
written.

Memory maps
-----------

The sum banks hold one bin, word phi[9:1] of bank phi[0] for phase phi. The
finger-state words are listed under Fingers. In the gain SRAM, word 2f holds
g_f as ``{pe[63:59], pm[58:40], g_I[39:20], g_Q[19:0]}`` with the stored
power of the finger's last prompt (see Combiner), and word 2f + 1 holds the finger's
last prompt as ``{24'b0, P_I[39:20], P_Q[19:0]}``. Neither needs a clear,
because flops in ``combiner`` mark which words are valid (see Combiner).


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 42

   * - Clock
     - Source
     - Period
     - Registers
   * - ``core_clk``
     - pad ``clk``, north
     - 8.51 ns, or 7.69 ns in the speed grade
     - Everything except the ADC bit side and the SPI shifter
   * - ``adc_bclk``
     - pad ``adc_bclk``, west
     - 81.38 ns
     - ``adc_rx`` bit side
   * - ``spi_sck``
     - pad ``spi_sck``, south
     - 40 ns
     - SPI shifter, MISO launched on the falling edge
   * - ``out_div_clk``
     - core_clk divided by 4, defined at the clock gate after the divider
       register
     - 34.04 ns, or 30.76 ns in the speed grade
     - Output port registers, on the falling edge
   * - ``out_clk``
     - out_div_clk forwarded, generated on the ``out_clk`` port
     - 34.04 ns, or 30.76 ns in the speed grade
     - None. The output budgets count from it.
   * - ``scan_clk``
     - pad ``scan_clk``, south, shift mode only
     - 40 ns
     - Every flop, through the test clock muxes

Setup uncertainty is 0.26 ns and hold uncertainty 50 ps on every clock.
Clock gates use the wrapper ``clock_gate`` around sg13g2_slgcp_1, with the test
enable on ``scan_en``. The lanes, ``farrow``, ``derotator``, ``finger``,
``front_end`` and ``ncs`` are gated when idle. Since the kit has no flop with
an enable, a register group of about 8 bits or more that loads on one strobe
takes a gated clock in place of a select in front of its flops in ``finger``,
``combiner``, ``doppler_loop``, ``code_gen``, ``replay``, ``spi_regs``,
``derotator``, ``out_fmt``, ``front_end`` and ``peak_search``, and the SRAM
wrappers' address and write data registers load on the access strobe and
their read captures in the cycle after each read: 114 gates in all (release
1.4). Groups that load on the same strobe share a gate: the configuration
registers take one gate on the configuration write, each with its own address
decode, and the two banks of a history channel share an access gate and a
read gate. A gate whose enable was high in 99% of the peak workload's cycles
or more and that saved nothing was taken out (release 1.4, the loading
registers of ``replay``'s cycle counts, the ``derotator``'s search phase and
datapath and ``code_gen``'s active state). The SPI request captures keep
their selects. The registers load in exactly the cycles of their strobes.
Each gate also opens while its domain's reset is asserted, so that a
two-state simulation, in which the reset may start low and show no edge,
clears its registers, and scan enable opens every gate in shift. The SRAM
wrappers' BIST select, BIST pin and enable registers stay on the free clock.
The divider of ``out_fmt``
drives the out_clk pad through a clock gate whose enable is tied high, so the
generated clock has a cell output to be defined on. In test mode the output
port registers take the core clock, because the divider flop shifts scan data.

Speed grade
-----------

The speed grade runs the same layout with a core clock of 130 MHz. Only the
core clock changes, so ``core_clk`` is 7.69 ns, and ``out_div_clk`` and
``out_clk`` are 30.76 ns. The ADC bit clock, the SPI clock, scan shift at
25 MHz, the I/O budgets, the uncertainties, the 5% OCV, the corners, the
outline, the pads, the macros, the grid and the trunk rule stay as they are
at 117.5 MHz, and the function is the same cycle for cycle at the ports.

Each level's sign-off configuration sets the core period in each of its modes
(``CORE_PERIOD_NS``, 8.51 or 7.69 ns). The functional constraints read it and
stop when it is missing. Each level also names its own design file
(``design.json`` or ``design_130.json``), whose first clock gives the period
to the testbench, gate-level simulation, the mutant runs and the power
workload. The layout is built once, from the constraints at 7.69 ns. The
project's own checks that take a period or a sign-off run take the level as
``LEVEL`` on the make command line (R69).

The crossing bounds and the bound on ``rst_n`` count core cycles, so they
scale with the period. The bounds on ``irq``, ``bist_done``, ``bist_fail`` and
``scan_out``, and on ``scan_in`` in the functional mode, are a fixed 8.51 ns
in both grades. The host samples the status outputs without a clock,
``scan_out`` is not read and ``scan_in`` not driven outside shift mode, and
no budget is specified for any of them, so the bound only keeps these paths
short and follows no clock. A bound of one core period would not hold in the
grade. Through release 1.4's timing models ``scan_out`` met 8.51 ns by
0.61 ns and would miss 7.69 ns by about 0.21 ns, because its chains end on
quiet registers 835 to 1,137 um from the pads (R71).

Where this document turns an ADC or SPI time into core cycles, or core cycles
into time, it does so at 117.5 MHz. At 130 MHz a time holds 10.7% more
cycles (a frame at the highest bit clock takes 677 cycles, not 612) and a
count of cycles takes 9.6% less time, which only adds margin to the rules
that use them.

Clock tree
----------

Each clock has one tree below its test clock mux. The clock gates and the
twelve SRAM clock pins are sinks of the same tree as the flops, and the tree
builder balances each gated branch by the gate's own delay, so no latency is
set on any pin. In run 11 the gated flops, the free flops and the SRAM clock
pins arrived within 30 ps of each other on average at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Setting
     - Value
     - Reason
   * - Tree cells
     - sg13g2_buf_4, _8 and _16, sg13g2_inv_4, _8 and _16; the leaf drivers
       also sg13g2_buf_2 and sg13g2_inv_2, sized to their loads
     - The kit has no dedicated clock buffer. Size 1 is left out because its
       delay depends most on load and slew, and run 11 had an inv_1 stage of
       0.16 ns in the SPI tree. Inverters stay, because a tree of buffers
       alone came 0.38 ns later at the tree stage. Size 2 at the leaves took
       0.29 mW off the tree at the peak workload (release 1.4).
   * - Leaf cluster
     - 8 sinks
     - Liberty's fanout limit of 8 holds for clock nets too.
   * - Cluster span
     - not bounded
     - At the core's mean density (9,841 sinks on 3.52 mm2 of rows) eight
       registers fill a square of about 55 um. A bound of 150 um, three times
       that, spread the core clock by 0.24 ns at the slow corner in run 14,
       against 0.17 ns without it.
   * - Skew bound
     - the builder's default
     - A bound of 0.1 or 0.2 ns took 20 ps off the spread at the tree stage,
       for 90 to 270 ps more latency and up to 280 more buffers.

The core clock latency at the slow corner is made up as follows (run 11, from
the sign-off parasitics):

.. list-table::
   :header-rows: 1

   * - Part
     - Free flops
     - Gated flops
     - SRAM clock pins
   * - Pad and its board driver
     - 0.44 ns
     - 0.44 ns
     - 0.44 ns
   * - Test clock mux
     - 0.21 ns
     - 0.21 ns
     - 0.21 ns
   * - Clock gate
     - none
     - 0.17 ns
     - none
   * - Tree buffers and wire
     - 1.43 ns
     - 1.27 ns
     - 1.39 ns

The divided clock out_div_clk adds the divider's clock-to-output (0.82 ns), the
output test mux (0.35 ns), the clock gate (0.20 ns) and its own small tree to
the core clock at the divider, so the output registers capture about 1.6 ns
after the core registers that feed them. Their hold is met with delay cells
(40 in run 11). Feeding the divider from the top of its branch takes about
half of that away, but the divider then counts as a core register clocked
0.9 ns early, and its output net, part of the clock's source path, gets no
hold repair (run 12).

Since release 1.4 the divider, the output test mux, the output clock gate and
the falling-edge inverter stand at the out_clk pad, and the divider takes its
clock from the core clock mux through four buffers of its own (about 1.1 mm)
in place of a leaf of the core tree, so that the clock path that the output
registers and out_clk share is short. The divider's register is a core
register clocked early; the chain link after it goes through a buffer of its
own, which hold repair can delay. Every register that drives an output pad or
takes its D input from an input pad stands at the core edge in front of its
pad.

Since release 1.5, four delay cells (sg13g2_dlygate4sd3_1) and an
sg13g2_buf_8 stand ahead of the out_clk pad and move the forwarded edge later,
each delay cell by about 0.56 ns at the slow corner. The bus leaves on the falling edge of
``out_div_clk`` and the board captures it on the next rising edge of
``out_clk`` with 15 ns of output delay, so the pads, the skew and the
uncertainty share the half period of ``out_clk`` less 15 ns. That is 2.02 ns
at 117.5 MHz but only 0.38 ns at 130 MHz, where release 1.4's single delay
cell missed by 0.256 ns at the slow corner on the flat netlist. In run 47 the
bus's setup at the board is +1.286 ns (slow), +0.859 ns (typical) and
+0.623 ns (fast) at 130 MHz, and +2.926 ns (slow) at 117.5 MHz. Its hold at
the board keeps 12.59 ns or more, and the chip's timing models must meet the
bus too (the integration guide, Views).

The input pads pass a falling edge 0.5 to 0.7 ns later than a rising one at
the slow corner, and about 0.2 ns later at the fast one. Registers on a falling
edge, behind their own inverter, are late by that much: the 16 flops of the SPI
MISO shifter in functional mode, and in shift mode those flops and the 18
output registers on scan_clk. They set the largest clock skew and port skew of
the design. The tree cannot take the difference out without delaying every
rising-edge register of the same clock, which the delay cells do differently
at each corner.

Crossings
=========

A data crossing holds its data stable for the whole transfer and flips a
toggle through a ``sync2`` two-flop synchronizer, so that the crossing check
finds it. The table lists every crossing of the design.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Crossing
     - From, to
     - Scheme
   * - ADC frame, per port
     - adc_bclk, core_clk
     - Held samples, stable for 64 bit periods (5.2 us). Request toggle
       through ``sync2``, edge detect, capture of the held samples.
   * - ADC sync error, per port
     - adc_bclk, core_clk
     - Toggle through its own ``sync2``.
   * - ADC reset request
     - core_clk, adc_bclk
     - ``CTRL.adc_reset`` into the asynchronous input of the ADC reset
       synchronizer. The core ignores the ADC toggles while it is set and for
       4 cycles after.
   * - Reset
     - pad, core_clk and adc_bclk
     - ``rst_n`` asserts asynchronously and is released through a
       ``reset_sync`` in each domain.
   * - SPI write
     - spi_sck, core_clk
     - Held address and data, loaded with the write toggle at the last data
       bit and stable until the next write frame ends (1 us or more at 25
       MHz). The core takes them within 4 cycles of the toggle.
   * - SPI read request
     - spi_sck, core_clk
     - Held address and read toggle, loaded at the last address bit.
   * - SPI read data
     - core_clk, spi_sck
     - Core hold register, loaded into the SPI shift register on the falling
       edge after bit 15, 8.5 SCK periods (340 ns at 25 MHz) after the
       request. The core needs about 6 cycles (51 ns). No synchronizer is
       needed, because the data are stable long before the load.
   * - SPI frame clear
     - pad, spi_sck
     - ``spi_cs_n`` high or the core reset clears the frame flops
       asynchronously. They are released while SCK idles low.
   * - Output bus
     - core_clk, out_div_clk
     - Synchronous, since out_div_clk is divided from core_clk, and timed
       as such.

``test_mode`` and ``scan_en`` are static in function.


Resets
======

Each domain is cleared asynchronously and released on its own clock. The
following table gives what each reset clears and what it leaves.

.. list-table::
   :header-rows: 1
   :widths: 16 22 36 26

   * - Reset
     - Asserted by
     - Clears
     - Leaves
   * - Core
     - ``rst_n`` low. It also resets the ADC domain and the SPI frame logic.
     - Every register to the reset value in the interface document. The search
       is idle, tracking off, every finger unassigned, the FIFO empty, the
       output port registers zero, the out_clk divider held, the write
       pointers and counts zero, the NCO and filter states zero, BIST idle.
       The SPI request toggles and held data, which nothing else clears.
     - The contents of all twelve SRAMs.
   * - ADC domain
     - ``CTRL.adc_reset`` high, or the core reset
     - The bit counters, held samples, request and error toggles and the frame
       alignment of both ports. Each port waits for its next frame sync.
     - The whole core, including the front-end states, the history and
       ``STATUS.adc_sync_error``. A port realignment follows only if the
       ports' frame counts then differ.
   * - SPI frame
     - ``spi_cs_n`` high, or the core reset
     - The bit counter, frame type, input shift register and MISO shift
       register. MISO is driven low.
     - The SPI request toggles and held address and data, and the whole
       core. A write is lost only if the frame ends before its last data bit.

There is no reset of the core alone, because ``rst_n`` is the chip reset.

Minimum lengths
---------------

``rst_n`` must stay low for at least 250 ns. The reset asserts asynchronously,
so every flop is cleared within the delay of the pad and the reset tree,
whatever the clocks are doing. The length is set by what has no reset pin and
is cleared through its clock. The enable latch of each clock gate takes its
cleared enable only while its clock is low, and each SRAM finishes the access
in flight only at its next clock edge with its enables low. Every clock must
therefore run for two periods inside the reset, and the same rule is applied
to every domain. The slowest clock is adc_bclk, whose two periods take
162.8 ns. The figure of 250 ns adds margin for the pad and the reset tree and
allows a bit clock down to 8 MHz. The core is released two core_clk edges after
``rst_n`` rises, and the ADC domain two adc_bclk edges after it.

``CTRL.adc_reset`` must stay high for at least two adc_bclk periods, by the
same rule. The core's synchronizers settle on the cleared toggles within three
core cycles of the set. Two register writes are always at least one SPI write
frame apart (about 1 us at 25 MHz), so clearing the bit with the next write
meets the rule.

``spi_cs_n`` must stay high for at least one SCK period (40 ns at 25 MHz)
between frames. The frame flops need no clock to clear, and one period covers
the clear's distribution and its release before the first rising edge of the
next frame.

The least time from ``rst_n`` high to ``spi_cs_n`` low is 100 ns. The SPI frame
logic is held by the core reset, which is released two core cycles after
``rst_n`` rises. Four more core cycles are allowed for the spread of the reset
tree, so that the SPI flops and the core synchronizers are released before the
first SCK edge. That makes six core cycles (51 ns), and 100 ns leaves margin
for the pads. SCK must stay low from ``rst_n`` rising until the first frame,
and a frame that was in progress when the reset began is lost.

Which ports are held off during each reset, and from when each accepts a
transfer again, is listed in the interface document.


Modes
=====

The design is timed in three modes, main mode first.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 28 36

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - What is timed
   * - func
     - 0
     - 0
     - core_clk, adc_bclk, spi_sck, out_div_clk, out_clk
     - All functional paths and port budgets. Crossings keep a bounded delay
       and no hold check.
   * - shift
     - 1
     - Free, no case analysis
     - scan_clk at 25 MHz on every domain, through the test clock muxes
     - Shift paths, and capture paths with ``scan_en`` low, including those
       between domains, for setup and hold against scan_clk. No asynchronous
       clock groups are set.
   * - bist
     - 0
     - 0
     - As in func
     - The BIST paths from ``mbist`` to the SRAM BIST pins at core_clk,
       with ``bist_en`` high.

In shift mode every domain runs on scan_clk, so a capture path from the ADC
held-data flops into the core is an ordinary path on one clock, skewed by the
separate muxes and trees. The shift mode therefore checks capture as well as
shift, and the func mode's asynchronous treatment of the crossings does not
hide such a path.


Test
====

The design has full scan with four chains of equal length (within one flop),
stitched by placement, from ``scan_in[3:0]`` to ``scan_out[3:0]``. With
``test_mode`` high, every clock domain takes scan_clk through its test clock
mux, the reset synchronizers are bypassed so that ``rst_n`` drives the domain
resets directly, the ``spi_cs_n`` clear is gated off so that the SPI flops
shift like the rest, and ``CTRL.adc_reset`` is masked from the ADC reset. No
chain ends on the first stage of a synchronizer. Each chain ends on a gated
configuration register of ``spi_regs``, the one nearest its ``scan_out`` pad,
so that the scan outputs hold still in function mode: the scan output pads
drive the board's load in every mode (release 1.3's chain 1 ended on a Farrow
register and its pad took 1.45 mW at the peak workload). Falling-edge flops (the
output port registers and the MISO shift register) are ordered in their chains
so that shift has no hold race between edges. Keep ``rst_n`` high while the
chains shift.

Memory BIST is started over SPI and reports on the ``bist_done`` and
``bist_fail`` pins and in registers. The March test of the twelve macros in
parallel takes about 5,120 operations on the 512-word macros, and BIST ends
within 20,000 core cycles of the request (170 us at 117.5 MHz, 154 us at
130 MHz).


Pads
====

Inputs use sg13g2_IOPadIn and outputs sg13g2_IOPadOut16mA into the 10 pF board
load. The forwarded clock leaves through the same pad type as the data. Core
supply pads are sg13g2_IOPadVdd and sg13g2_IOPadVss, and I/O supply pads
sg13g2_IOPadIOVdd and sg13g2_IOPadIOVss.

.. list-table::
   :header-rows: 1
   :widths: 10 48 14 14 8

   * - Side
     - Signal pads
     - Core supply
     - I/O supply
     - Pads
   * - North
     - clk, rst_n
     - 2 VDD, 2 VSS
     - 1 pair
     - 8
   * - West
     - adc_bclk, adc_fsync[1:0], adc_sdata[1:0]
     - 2 VDD, 2 VSS
     - 1 pair
     - 11
   * - East
     - out_clk, out_valid, out_last, out_data[15:0]
     - 1 VDD, 1 VSS
     - 1 pair
     - 23
   * - South
     - spi_sck, spi_cs_n, spi_mosi, spi_miso, irq, test_mode, scan_clk,
       scan_en, scan_in[3:0], scan_out[3:0], bist_done, bist_fail
     - 1 VDD, 1 VSS
     - 1 pair
     - 22

That makes 44 signal pads, 12 core supply pads and 8 I/O supply pads. Pad
instances are named ``u_pad_<port>`` (a bus bit as in ``u_pad_out_data_3``),
and supply pads ``u_pad_vdd_<side><n>``, ``u_pad_vss_<side><n>``,
``u_pad_iovdd_<side>`` and ``u_pad_iovss_<side>``.


Floorplan
=========

Utilization counts cells and macros over the core area. The first outline
was set from the first synthesis and fixed at RTL freeze. Release 1.1 derived
it again from the final layout of release 1.0, because the Doppler change
after the freeze removed cells and left the first outline (565 rows by 4,449
sites, a core of 2,135.5 um) at 53.3%. Release 1.3 derives it once more, from
the final layout of its own RTL in release 1.2's outline (run 27), after the
area recovery took 67,000 um2 of cells out and left that outline (551 rows by
4,339 sites, a core of 2,082.7 um) at 54.9%. ``make outline`` computes it from
a final layout and its placement.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Size
   * - Eight 512x32 macros, 416.64 x 191.34 um
     - 0.638 mm2
   * - Two 512x64 macros, 784.48 x 191.34 um
     - 0.300 mm2
   * - Two 64x64 macros, 784.48 x 64.36 um
     - 0.101 mm2
   * - Macros
     - 1.039 mm2 (1,038,942 um2)
   * - Cells of release 1.3 at placement (run 27)
     - 1,269,476 um2
   * - Cells of release 1.3 in the final layout, after scan, clock tree,
       hold repair and ECO, without fill (run 27, 5.7% over placement)
     - 1,342,315 um2
   * - Core at 56% utilization, (1,342,315 + 1,038,942) / 0.56
     - 4,252,245 um2, a square of 2,062.10 um
   * - Rows and sites
     - 546 rows of 3.78 um (2,063.88 um) by 4,300 sites of 0.48 um
       (2,064.00 um), 55.90% of the same cells
   * - Die edge, core plus 2 x (40 + 180 + 70 + 70) rounded up to the row
       and site grid
     - 2,789.76 by 2,789.64 um
   * - Pad row between the 180 um corner cells
     - about 2,150 um

The ring around the core is 40 um of room for the core ring, the 180 um pad
cell, the 70 um bond pad outside it and 70 um for the seal ring. The east side
carries 23 pads of 80 um, which is 1,840 um of the 2,150 um row, and the pads
keep their sides and order. The growth of 5.7% from placement to the final
layout is the one that run 27 measured, and the placed check counts it in.

The outline is fixed at these figures. The floorplan check fails on any other
outline. On a placed layout it adds the growth and fails outside 56% plus or
minus 2 points. On a routed layout it fails unless the utilization rounds to
56% (55.5% to 56.5%). Run 28, the first layout of this outline, read 56.19%
routed, since the denser core took 12,400 um2 more of buffers and hold cells
than run 27 in the larger one, and record run 29, the layout of release 1.3,
56.13%. Run 34, the layout of release 1.5 built at 7.69 ns, reads 56.12% with
1,351,802 um2 of cells.

Macro placement
---------------

Every macro keeps orientation R0 or MX, so that its upright Metal4 supply pins
run under horizontal Metal5 straps. The SRAM pins lie on the south edge in R0
and on the north edge in MX.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Macros
     - Place
     - Orientation
   * - Sum banks, even and odd phase
     - Along the north edge, even bank west and odd bank east, with a gap of
       about 260 um at the centre for the clock entry
     - R0, pins facing south
   * - ``u_hist_c0_b*``, ``u_hist_c1_b*``
     - Upper history pair, channel 0 in the west column and channel 1 in the
       east column, below a band of 200 um for ``ncs`` and ``peak_search``
     - bank 0 R0 above its channel, bank 1 MX below it
   * - ``u_hist_c2_b*``, ``u_hist_c3_b*``
     - Lower history pair, 40 um below the upper pair, same columns
     - as above
   * - Finger state and path gains
     - South-east corner, a block of about 824 x 250 um under ``finger``
     - finger state R0 above, path gains MX below

The eight history macros stand in the west half as two columns of facing
pairs. The two macros of a channel face each other across a channel of about
120 um that holds their wrappers, so their even and odd read data leave
together. The channels run east and west, so front-end writes enter at their
west ends and read data leave at their east ends toward ``farrow``. Each
channel mouth carries about 256 nets on Metal3 and Metal5. At the 0.42 um
pitch of those layers, 256 nets take 108 um of one layer, so about 120 um over
two layers leaves half the tracks for the grid and the wrappers' own wiring.
The history block is about 913 um wide and 1,045 um tall, and the space south
of it holds ``front_end``, ``spi_regs``, ``mbist`` and the test logic.

The 64x64 pair stands in the south-east corner because side by side the two
macros need 1,649 um and would run under the history block, far from
``finger``. As a facing pair they take 784 um plus one 40 um halo by
2 x 64.36 + 120 um.

Halos are 40 um on the sides without pins and about 5 um on the pin edge. The
narrow halo lets the wrapper flops sit at the pins, and two 40 um halos would
fill a 120 um channel.


Power grid
==========

A core ring on TopMetal1 and TopMetal2 is fed from the six VDD and six VSS
pads. TopMetal2 straps run east and west, and TopMetal1 straps north and south.
Metal1 and Metal5 are both horizontal in this kit, so in the standard-cell area
the TopMetal1 straps drop via stacks straight to every Metal1 followpin they
cross. Metal5 straps stand only over the macros, as a macro grid that crosses
the SRAMs' upright Metal4 supply pins (VDD, VDDARRAY and VSS) and joins
TopMetal1 through TopVia1. Metal5 also carries signals, so the macro grid
leaves tracks between its straps for the history channel exits.

The grid is drawn from the core outline, so it follows the smaller cores of
releases 1.1 and 1.3 with the same strap widths, pitches and offsets. Release
1.2 met the IR limit with 0.777% against 2% and the EM limit with 28.7%
against 50%. The core of release 1.3 is 19 um narrower and its peak power
fell from 59.82 to 44.78 mW, so the straps keep their widths and their 60 um
pitch from the core's edges, the via stacks stay, and the trunk keeps its
rule.
Record run 29 measured 0.513% (VDD) and 0.332% (VSS) at 1.25 times the peak
power, and a worst share of 20.3% of the LEF limit (Metal1) at 1.25 times its
current. The speed grade keeps the grid. Run 34 measured 0.359% (VDD) and
0.255% (VSS) at 1.25 times the peak power at 117.5 MHz, and 0.397% and 0.281%
at 130 MHz, where the peak power is 10% higher. Run 47, release 1.6's
layout, measured 0.401% and 0.245% at 117.5 MHz and 0.443% and 0.270% at
130 MHz, and a worst share of 22.8% and 25.2% of the LEF limit (Metal1, one
0.26 um segment) at 1.25 times each grade's peak current (record runs 48 and
49). Run 50, release 1.7's layout, measured 0.394% and 0.220% at 117.5 MHz
and 0.434% and 0.243% at 130 MHz, and a worst share of 15.1% and 16.7% of
the LEF limit on the same kind of Metal1 segment (record runs 51 and 52).
Run 54, release 1.8's layout, measured 0.361% and 0.253% at 117.5 MHz and
0.399% and 0.279% at 130 MHz, and a worst share of 17.1% and 18.9% on the
same kind of Metal1 segment (record runs 55 and 56).

IR drop limit
-------------

The static drop may reach 2% of the 1.2 V supply at 1.25 times the peak
workload's power. Drop scales with current, so the limit is 1.6% (19.2 mV) at
the workload's own power, which is the figure that the IR run is held to. The
chip is one level, so the whole limit belongs to it.

Electromigration limit
----------------------

Every core-rail segment and via must carry less than 50% of the technology
LEF's DC limit at 1.25 times the peak current, which is 40% of the limit at the
workload's current. The technology LEF of the SG13G2 standard-cell library
gives the figures below in the ``DCCURRENTDENSITY AVERAGE`` entry of each
layer. It gives the metals in mA per um of width and each cut layer as one
figure, which this design applies to each cut.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Layer
     - LEF DC limit
     - Allowed at the workload's current
   * - Metal1
     - 1.0 mA/um
     - 0.4 mA/um
   * - Metal2 to Metal5
     - 2.0 mA/um
     - 0.8 mA/um
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.16 mA a cut
   * - TopVia1
     - 1.4 mA a cut
     - 0.56 mA a cut
   * - TopMetal1
     - 15 mA/um
     - 6 mA/um
   * - TopVia2
     - 10 mA a cut
     - 4 mA a cut
   * - TopMetal2
     - 16 mA/um
     - 6.4 mA/um

The densest rows, in the lane array, draw about 0.31 uA per um of followpin.
This is the estimate behind finding R13 of the design review, 0.28 mA over a
900 um rail. A followpin is 0.44 um wide, so it may carry 0.176 mA. Between two
TopMetal1 straps at pitch p, a rail segment carries at most 0.31 uA/um x p / 2
at its ends, and the via stack at each crossing carries 0.31 uA/um x p. The
rail thus limits the strap pitch to about 1,130 um, and one cut per via layer
limits it to about 500 um. The rail's own drop, 0.31 uA/um x 0.307 ohm/um x p^2
/ 8, is 0.04 mV at the 60 um pitch of the first grid. The strap pitch is
therefore set by the drop in the TopMetal mesh and is chosen from the IR run.
The figures here are estimates until the IR run on the routed design reports
the currents.

Electromigration check
----------------------

The sign-off IR run writes one row for each connection of its solver's grid
into a current file per supply net: two nodes, each a layer with x and y in
um, and the current in amperes. ``flow/check_em.py`` judges every row of
these files. A row with both nodes on one layer is a wire segment, judged as
its current over its width against the layer's limit in mA/um. A row between
two layers is a via, judged as its current over its cut count against the cut
layer's limit in mA per cut. The check holds each to 40% of the LEF figure at
the workload's current (``make check_em``). ``make em_report`` judges the same
rows at 1.25 times that current against 50%, which is the same bar.

The solver writes no width or cut count, so both are taken from the layout
that the IR run read. A segment's width is that of the widest supply wire or
pin shape of the net on its layer that holds both nodes, measured across the
segment. Where a stripe is written in pieces, the narrowest piece under the
segment's middle is taken. The solver merges parallel shapes into one wider
connection, so taking one shape's width never understates the density. A
diagonal connection joins two nodes inside one shape, such as a pin or the
mesh of a wide stripe, and is judged against that shape's narrower side. A
via's cuts are those of every via of the layout whose outline holds its node.
A segment inside a macro's or a cell's pin, which no drawn shape holds, is
judged at the layer's minimum width, and a via that the layout does not draw
as one cut. Both can only overstate the density. A row whose layers no single
cut layer joins, or that cannot be read, fails the check.


Clock trunk
===========

The core clock enters from the north pad at the centre, passes the test clock
mux and reaches the root of the tree. Every net from the pad to the buffers
that drive leaf clusters is routed on Metal3 to Metal5 at twice the minimum
width and spacing, because these nets toggle every cycle for 15 years. The
LEF's minimum on those layers is 0.20 um width and 0.21 um spacing, so the
trunk is 0.40 um wide with 0.42 um spacing.

Repair after routing
--------------------

The ECO stage times the routed layout in every mode on the max and min RC
corners, repairs setup slack below 0 ns and hold slack below 0.05 ns, and
routes again every trunk net that the router left narrow or crowded. A round
repairs on estimates of the nets that it routes again, and a hold buffer's
routed net can come out faster than its estimate, so the final layout is
extracted and timed again. Another round follows while it misses either
margin or the trunk rule. The rounds end when one finds nothing to repair,
or at the last round that ``ECO_ROUNDS`` allows, after which the trunk check
of ``make signoff`` judges what is left. In run 34 the first round resized
one cell and routed five nets again, two of them trunk nets. Run 35 rebuilt
the same layout with the repeated rounds, and its second round found nothing
to repair.

The chip's timing models read an input's paths about 0.23 ns lower than the
flat netlist, because they put the board driver in front of its late
figures once more. Since run 41 the ECO therefore also takes an input's
worst path at the slow corner, in func and bist, where it is under 0.35 ns,
and makes each delay cell and one-drive buffer on it an sg13g2_buf_4 where
hold through that cell keeps 0.2 ns in every scene. In run 41 the first
round made two such cells on the ``spi_cs_n`` trunk buffers (hold had put
them there for the MISO shifter's removal checks, whose branches carry hold
cells of their own); with the hold repair of the same round it resized 24
cells, those two among them, and inserted 226 buffers, and the second round
found nothing to repair.

The models count the fixed bound of an unclocked output from the least
clock-tree delay of its clock, so a register behind a clock gate reads its
extra latency once more, about 1.4 ns for a configuration register. Since
run 47 the ECO therefore also takes the worst path of ``irq``,
``bist_done``, ``bist_fail`` and each ``scan_out`` where it is under 2.0 ns
to its bound on the flat netlist, and makes each one- and two-drive inverter
and buffer on it four times stronger where hold through that cell keeps
0.2 ns in every scene. In run 47 the first round took five cells on the
paths of ``scan_out[0]``, ``[1]`` and ``[3]``, and in run 50 two on the
path of ``scan_out[1]``; in both the second round found nothing to repair.
In run 54 no such path was under the margin.


Open weaknesses
===============

The port realignment pairs the frames that follow a sync error or an ADC
reset. With ports driven out of step by a large part of a frame, a
realignment can be started without need or a lost frame missed (R27, R29).
A stray frame sync within the first 16 bits of a frame swaps that frame for
one read from the wrong bits. The frame counts stay equal and the ports
are not realigned, so about three samples of that port's two channels are
disturbed. This follows from the frame format and has not been simulated.

Both tracking loops hold below ``LEVEL_MIN``, which you set from the noise
of a dump. The chip does not measure the noise, so a setting made for one
noise level and ``TRACK_LEN`` must be made again when either changes.


Departures from the plan
========================

The design departs from the plan as it stood before design work in the
following points. Each follows from a finding of the Malvern-RAKE design
review, named in brackets.

* A pass replays 1,012 outputs, not 1,022, because a full code period plus the
  Farrow's four taps does not fit in the 1,024-sample history at a receding
  source (R15). This costs 0.04 dB and makes a pass 10 cycles shorter.
* A pass does not simply start at the oldest sample. Its start sample,
  fraction and code offset are computed from k once, when its code fill
  starts, and are latched together (R17).
* A search or a tracking start waits until all four channels have written the
  same number of samples, and k counts per channel from that sample (R18). The
  front end applies ``fe_enable`` and the BIST stop only at such a point
  (R20).
* After a sync error or an ADC reset the front end compares the ports' frame
  counts and, where they differ, restarts the decimation and the history, so
  that a lost frame no longer stops every later search and tracking start
  (R27, R29).
* ``spi_cs_n`` clears only the SPI bit counter and frame state. The request
  toggles and held data are cleared by the core reset alone (R16).
* ``out_fmt`` takes records with a valid and ready handshake and never drops
  a peak record (R22).
* The tracking record carries ``TRACK_RATE`` bits 25:10, ``CARR_RATIO`` is
  Q2.14, and the loop shifts are 5 bits wide (R23 to R25). The register
  that held ``DISC_SHIFT`` holds ``LEVEL_MIN`` since release 1.2.
* Both tracking loops divide their errors by the prompt power, the Doppler
  loop by the power of the same dumps as its discriminator and each delay
  loop by its own prompt's, and hold below ``LEVEL_MIN`` (R32, R33, R49 to
  R53).
* The shift mode times capture paths between clock domains as well as shift
  paths, with ``scan_en`` left free (R19).
