======================
Malvern-RAKE interface
======================

Malvern-RAKE takes four hydrophone channels from two TDM serial ADC ports and
sends search peaks and tracking results on a 16-bit output bus with a
forwarded clock. You control it through 16-bit registers on an SPI port, and
you can watch an interrupt pin and two BIST status pins. This document
specifies everything that can be seen at the pins and in the registers. The
structure behind it is in the Malvern-RAKE specification.


Ports
=====

Inputs use the sg13g2_IOPadIn pad and outputs the sg13g2_IOPadOut16mA pad,
which drives the 10 pF board load. No output is tri-stated. The budgets are
counted at the pins, and an input budget is the latest time after the named
clock edge at which the input is valid.

.. list-table::
   :header-rows: 1
   :widths: 17 7 7 14 14 41

   * - Port
     - Dir
     - Side
     - Pad cell
     - Clock
     - Timing budget
   * - ``clk``
     - in
     - north
     - IOPadIn
     - core_clk
     - 117.5 MHz (8.51 ns), or 130 MHz (7.69 ns) in the speed grade
   * - ``rst_n``
     - in
     - north
     - IOPadIn
     - none
     - Asynchronous, low active. The minimum low time is in the
       specification under Resets.
   * - ``adc_bclk``
     - in
     - west
     - IOPadIn
     - adc_bclk
     - 12.288 MHz (81.38 ns) at most
   * - ``adc_fsync[1:0]``, ``adc_sdata[1:0]``
     - in
     - west
     - IOPadIn
     - adc_bclk, rising
     - Valid 33 ns after the rising edge at the latest, held until the next
       rising edge
   * - ``out_clk``
     - out
     - east
     - IOPadOut16mA
     - out_clk
     - core_clk divided by 4 (34.04 ns, or 30.76 ns in the speed grade), forwarded
   * - ``out_valid``, ``out_last``, ``out_data[15:0]``
     - out
     - east
     - IOPadOut16mA
     - out_div_clk, falling
     - Output delay 15 ns before the rising edge of out_clk, hold 0 ns
   * - ``spi_sck``
     - in
     - south
     - IOPadIn
     - spi_sck
     - 25 MHz (40 ns) at most
   * - ``spi_cs_n``, ``spi_mosi``
     - in
     - south
     - IOPadIn
     - spi_sck, rising
     - Valid 18 ns after the falling edge at the latest, held until the next
       falling edge
   * - ``spi_miso``
     - out
     - south
     - IOPadOut16mA
     - spi_sck, falling
     - Output delay 10 ns before the next rising edge of SCK
   * - ``irq``
     - out
     - south
     - IOPadOut16mA
     - core_clk
     - None. A level that you read asynchronously.
   * - ``test_mode``
     - in
     - south
     - IOPadIn
     - none
     - Static. Low in function and BIST, high for scan.
   * - ``scan_clk``
     - in
     - south
     - IOPadIn
     - scan_clk
     - 25 MHz (40 ns), used only with ``test_mode`` high
   * - ``scan_en``, ``scan_in[3:0]``
     - in
     - south
     - IOPadIn
     - scan_clk, rising
     - Valid 10 ns after the rising edge at the latest. Tie ``scan_en`` low
       in function.
   * - ``scan_out[3:0]``
     - out
     - south
     - IOPadOut16mA
     - scan_clk, rising
     - Valid 35 ns after the rising edge at the latest, 5 ns before the next
   * - ``bist_done``, ``bist_fail``
     - out
     - south
     - IOPadOut16mA
     - core_clk
     - None. Levels that follow ``STATUS.bist_done`` and
       ``STATUS.bist_fail``.

The sides also carry the supply pads, which are listed in the specification
under Pads.


ADC ports
=========

The two TDM ports share ``adc_bclk`` and each has its own ``adc_fsync[p]`` and
``adc_sdata[p]``. Both are sampled on the rising edge of adc_bclk. A frame is
64 bit periods long. ``adc_fsync[p]`` is high for one bit period, the one whose
rising edge samples bit 0.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bit periods
     - Content of ``adc_sdata[p]``
   * - 0 to 15
     - Slot 0 sample, 16 bits, MSB first, two's complement
   * - 16 to 31
     - Ignored
   * - 32 to 47
     - Slot 1 sample, 16 bits, MSB first, two's complement
   * - 48 to 63
     - Ignored

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Port
     - Slot
     - Channel
   * - 0
     - 0
     - 0
   * - 0
     - 1
     - 1
   * - 1
     - 0
     - 2
   * - 1
     - 1
     - 3

A frame is complete when bit 47 has been sampled. A frame sync at any other
place than bit 0 of the next frame realigns the port to it, drops the frame in
progress and sets ``STATUS.adc_sync_error``. A frame sync sampled with bit 47
drops that frame too. After a reset of the ADC domain a port accepts no frame
until its first frame sync.

Drive both ports with the same frame timing, with ``adc_fsync[0]`` and
``adc_fsync[1]`` high in the same bit period. The chip then takes the four
channels at one sample instant, and it keeps their sample counts equal, which
the search and tracking starts wait for. A frame lost on one port alone, for
example to a stray frame sync, would leave the counts of the two ports apart.
After every sync error and every ADC reset the chip therefore compares the
frame counts of the two ports, and where they differ it realigns the ports
and restarts the history, as the specification describes under Port
realignment. ``STATUS.adc_realign`` is high while this runs, about 26 frames
(135 us at 192 kHz). When it happens:

* A search in progress, pending or requested before the bit falls is
  aborted, at the end of its current pass if it is running, and
  ``STATUS.search_aborted`` is set. A search that is not running is aborted
  at once. Start a new search once 1,024 samples have been written after the
  bit falls (about 21 ms at 48 kS/s) if it must see only new samples.
* Tracking stops and ``STATUS.tracking`` falls, while ``CTRL.track_enable``
  stays set. Clear and set the bit again, after writing the ``FINGER``
  registers if you want new finger positions, once the bit has fallen and
  four samples have been written (16 frames).
* The registers, the finger assignments and the output FIFO are left as
  they were.

At 12.288 MHz a frame takes 5.21 us (192 kHz). The front end decimates by 4,
so it writes 48 kS/s a channel at most, two samples per chip. The front end
can take frames far faster than this, but the search timing in the
specification assumes no more.


SPI port
========

The SPI port works in mode 0. SCK idles low, the chip samples MOSI on the
rising edge of SCK and changes MISO after the falling edge, and every field
goes MSB first. ``spi_cs_n`` low frames a transfer. MISO is driven at all times,
low outside a read's data bits, so the chip must be the only device on its
MISO line unless the board buffers it.

Write frame
-----------

A write frame takes 24 SCK cycles. The write is performed when rising edge 23,
counted from 0, samples the last data bit. ``spi_cs_n`` may rise at any time
after that edge, and further SCK cycles in the frame are ignored. A frame that
ends before edge 23 performs no write.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Rising edges
     - MOSI
     - MISO
   * - 0
     - 0 (write)
     - low
   * - 1 to 7
     - address[6:0]
     - low
   * - 8 to 23
     - data[15:0]
     - low

The register takes the new value within 5 core cycles (43 ns) of edge 23.

Read frame
----------

A read frame takes 32 SCK cycles. The address is followed by 8 cycles of
turnaround, which cover the crossing into the core and the register read.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Rising edges
     - MOSI
     - MISO
   * - 0
     - 1 (read)
     - low
   * - 1 to 7
     - address[6:0]
     - low
   * - 8 to 15
     - ignored (turnaround)
     - low
   * - 16 to 31
     - ignored
     - data[15:0]

The chip drives data bit 15 after the falling edge between rising edges 15 and
16, so you sample it at rising edge 16 and data bit 0 at rising edge 31. The
register is read when edge 7 has sampled the last address bit. Reading has no
side effect on any register, so a read frame cut short is harmless.

Frame timing
------------

Lower ``spi_cs_n`` and set the first MOSI bit at least half an SCK period
before the first rising edge. Keep ``spi_cs_n`` high for at least one SCK
period between frames. Frames are performed in their order, and a read that
follows a write to the same address returns the written value, except for
``FINGER`` registers and W1 and W1C bits, as described under Register
behaviour. The first
frame after a reset must begin no earlier than the least time after ``rst_n``
rises that the specification gives under Resets.


Registers
=========

Every register is 16 bits wide. Addresses that are not listed ignore writes
and read 0, and bits not listed read 0. An RO register ignores writes. A W1 bit
acts when you write 1 to it and reads 0. A W1C bit is cleared when you write 1
to it.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4D52
     - [15:0] chip identifier
   * - 0x01
     - VERSION
     - RO
     - 0x1002
     - [15:8] ``LANES`` (16 here), [7:0] revision 0x02 (0x01 for releases 1.0 and 1.1)
   * - 0x02
     - CTRL
     - RW, W1
     - 0x0008
     - [0] search_start (W1), [1] search_abort (W1), [2] track_enable,
       [3] fe_enable, [4] adc_reset, [5] fifo_flush (W1)
   * - 0x03
     - STATUS
     - RO
     - 0x0000
     - [0] search_busy, [1] tracking, [2] bist_busy, [3] bist_done,
       [4] bist_fail, [5] fifo_overflow, [6] finger_overrun,
       [7] adc_sync_error, [8] config_locked_write, [9] search_aborted,
       [10] adc_realign, [11] doppler_hold, [12] dll_hold. Bits 5 to 9,
       11 and 12 are sticky.
   * - 0x04
     - STATUS_CLEAR
     - W1C
     - 0x0000
     - [9:5] and [12:11] clear the sticky bit of STATUS with the same
       number
   * - 0x05
     - IRQ_PENDING
     - RO, W1C
     - 0x0000
     - [0] bin_done, [1] search_done, [2] track_period, [3] bist_done,
       [4] error
   * - 0x06
     - IRQ_ENABLE
     - RW
     - 0x0000
     - [4:0] enable of the IRQ_PENDING bit with the same number
   * - 0x08, 0x09
     - NCO_INC_LO, NCO_INC_HI
     - RW
     - 0x0000
     - Front-end NCO increment per frame, in 2^-32 turns
   * - 0x0A
     - BIN_LAST
     - RW
     - 0x000F
     - [3:0] last Doppler bin of a search
   * - 0x0B
     - PASS_FIRST
     - RW
     - 0x0000
     - [5:0] first pass of each channel. A value above PASS_LAST acts as
       PASS_LAST.
   * - 0x0C
     - PASS_LAST
     - RW
     - 0x003F
     - [5:0] last pass of each channel. A value above ceil(1,022 /
       ``LANES``) - 1, which is 63 here, is stored as that value.
   * - 0x0D
     - POWER_SHIFT
     - RW
     - 0x0008
     - [3:0] shift of the lane sums before the power
   * - 0x10, 0x11
     - RATE_BASE_LO, _HI
     - RW
     - 0x0000
     - Rate offset of bin 0, 32-bit two's complement, 2^-32 input samples
       per output
   * - 0x12, 0x13
     - RATE_STEP_LO, _HI
     - RW
     - 0x0000
     - Rate offset step from bin to bin
   * - 0x14, 0x15
     - CARR_BASE_LO, _HI
     - RW
     - 0x0000
     - Carrier increment of bin 0, 2^-32 turns per output
   * - 0x16, 0x17
     - CARR_STEP_LO, _HI
     - RW
     - 0x0000
     - Carrier increment step from bin to bin
   * - 0x18, 0x19
     - TRACK_RATE_NOM_LO, _HI
     - RW
     - 0x0000
     - Nominal tracking rate offset
   * - 0x1A, 0x1B
     - TRACK_CARR_NOM_LO, _HI
     - RW
     - 0x0000
     - Nominal tracking carrier increment
   * - 0x1C, 0x1D
     - TRACK_RATE_LO, _HI
     - RO
     - 0x0000
     - Working tracking rate offset
   * - 0x1E, 0x1F
     - TRACK_CARR_LO, _HI
     - RO
     - 0x0000
     - Working tracking carrier increment
   * - 0x20
     - TRACK_LEN
     - RW
     - 0x03FE
     - [9:0] tracking outputs in a finger's integration period, 2 to 1,022
   * - 0x21
     - LOOP_CFG
     - RW
     - 0x31C0
     - [4:0] DLL_SHIFT (0), [9:5] KP_SHIFT (14), [14:10] KI_SHIFT (12),
       [15] reserved, reads 0
   * - 0x22
     - CARR_RATIO
     - RW
     - 0x8000
     - [15:0] unsigned ratio from carrier to rate correction, Q2.14
       (0x8000 is 2.0)
   * - 0x23
     - SEARCH_POS
     - RO
     - 0x0000
     - [11:8] bin, [7:6] channel, [5:0] pass of the current pass. It keeps
       its value between searches.
   * - 0x24
     - PASS_CYCLES
     - RO
     - 0x0000
     - [15:0] core cycles from the start of the last completed pass to the
       start of the next, saturating at 0xFFFF. It keeps its value between
       searches.
   * - 0x25
     - LEVEL_MIN
     - RW
     - 0x0000
     - [5:0] least prompt level, a power of two of the prompt power, at
       which the tracking loops update
   * - 0x40 to 0x5F
     - FINGER[0] to FINGER[31]
     - RW
     - 0x0000
     - [15] assigned, [9:0] code sample index p. Reads return the live
       assigned bit and p. A write with bit 15 clear sets p too, and p then
       holds.
   * - 0x60
     - BIST_CTRL
     - W1
     - 0x0000
     - [0] start
   * - 0x61
     - BIST_FAIL_MAP
     - RO
     - 0x0000
     - [11:0] one bit per SRAM: 2c + b for history channel c bank b, 8 and 9
       for the even and odd sum banks, 10 finger state, 11 path gains

Register behaviour
------------------

A 32-bit value is two registers, LO for bits 15:0 and HI for bits 31:16, and
each half takes effect when it is written. The search registers (0x0A to
0x17) are copied when a search starts. The front end reads ``NCO_INC`` for
every frame, and the tracking path reads ``TRACK_RATE_NOM``,
``TRACK_CARR_NOM``, ``TRACK_LEN``, ``LOOP_CFG``, ``CARR_RATIO`` and
``LEVEL_MIN`` when it uses them, in the cycles that the specification gives
under Doppler loop (Register writes during tracking). The loop arithmetic is
in the specification under Fingers and Doppler loop. Both loops divide their
errors by the prompt power, so their gains do not depend on the signal level
or on the number of fingers. The reset values of the three shifts give a
stable gain at every ``TRACK_LEN``, and you set ``KI_SHIFT`` and ``KP_SHIFT``
for your ``TRACK_LEN`` and ``LEVEL_MIN`` for your noise.

Between the two writes of a live 32-bit value the chip uses the new
half with the old one, so write such values while they are not in use, or
accept one frame or one loop update with the mixed value. ``TRACK_RATE`` and
``TRACK_CARR`` change only at a tracking start and at each loop update. Read
them between two tracking records, or read HI, LO and HI again and repeat if
HI has changed.

Write ``TRACK_LEN`` between 2 and 1,022 and the p field of ``FINGER`` below
1,022. The chip does not check either range.

Every RW register returns the value last written to it, with three
exceptions. W1 bits read 0, W1C bits read their flags (``STATUS_CLEAR``
reads 0), and a ``FINGER`` register reads the live state of the finger. A ``FINGER`` write
takes effect within 52 core cycles, after the update of its channel in
progress. Until then a read returns the old assigned bit and p, and while the
finger tracks, p moves on by one or two samples with every tracking output of
its channel.

``CTRL.search_start`` requests a search. ``STATUS.search_busy`` rises with the
request and stays high until the last bin's fourth peak record has entered
the output FIFO, or, after an abort, until the end of the stopped pass. The
search then ends, ``search_busy`` falls and, without an abort,
``IRQ_PENDING.search_done`` is set. ``IRQ_PENDING.bin_done`` is set each time
a bin's four peak records have been offered to the FIFO.

Tracking starts at the first history write after ``CTRL.track_enable``
rises at which all four write counts are equal.
``STATUS.tracking`` is high from then until the bit is cleared, or BIST or a
port realignment stops tracking. ``IRQ_PENDING.track_period`` is set at each
tracking record. Raise the bit only after each channel has written at least
four samples since the reset, the last BIST run or the last port realignment,
because the first tracking slot takes its four taps from the newest samples,
and rows not yet written hold unknown data.

``CTRL.fe_enable`` low stops the history writes, applied at a point where all
four channels have written the same number of samples. The filters keep
running, and a search or tracking start waits until writes resume.

``CTRL.adc_reset`` high holds the ADC side of both ports in reset, as the
specification describes under Resets.

A write of ``FINGER[f]`` with bit 15 set assigns finger f to code sample index
p of channel f / 8. Its fractional delay and accumulators start at zero and
its path gain is cleared. It dumps at the next end of its channel's period,
with the other fingers of the channel. A write with bit 15 clear unassigns
the finger.

``BIST_CTRL.start`` runs the memory BIST. ``STATUS.bist_busy`` is high from
the request until the results are set. ``bist_done`` and ``bist_fail`` then
rise together with ``BIST_FAIL_MAP`` and stay until the next BIST starts or a
reset, and ``IRQ_PENDING.bist_done`` is set when ``bist_done`` rises. The pins
``bist_done`` and ``bist_fail`` follow the status bits. BIST ends within the
time given in the specification under Test.

``STATUS.doppler_hold`` is set by a period in which the Doppler loop made
no update because of its level test, and ``STATUS.dll_hold`` by a finger's
dump that made no delay-loop update for the same reason. ``doppler_hold`` is
not set in the first two periods after a tracking start, and ``dll_hold``
not at a finger's first dump after a tracking start or after its ``FINGER``
write.

``IRQ_PENDING.error`` is set in every cycle in which one of the sticky STATUS
bits 5 to 9 is being set, even if that bit was set already. The two hold
bits do not set it, because a fade is part of normal operation, and the
track_period interrupt that follows every period gives you the moment to
read them. The ``irq`` pin is high while any
IRQ_PENDING bit and its IRQ_ENABLE bit are both set.


Output bus
==========

Results leave as records of four 16-bit words. ``out_valid`` is high for every
word of a record, and ``out_last`` is high with word 3. Records follow each
other without a gap while the FIFO holds them. When no word is sent,
``out_valid``, ``out_last`` and ``out_data`` are low.

Peak record, four per bin, rank 0 (the highest sum) first:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Content
   * - 0
     - [15:12] 0x1, [11:8] bin, [7:6] rank, [5:0] 0
   * - 1
     - [15:10] 0, [9:0] code phase in samples, 0 to 1,021
   * - 2
     - Non-coherent sum over the four channels, bits 31:16
   * - 3
     - Non-coherent sum, bits 15:0

The sum is saturated to 32 bits. Ranks with no entry report sum 0 at phase 0.
A path at phase phi in bin b has the start of a code period (code sample 0)
phi x (1 + R_b / 2^32) samples after the reference sample of the search. That
is the sample 1,021 before the last one written when the search started, the
same for every bin and channel.

Tracking record, one per tracking period:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Content
   * - 0
     - [15:12] 0x2, [11:0] period number, 0 for the first period after the
       tracking start, wrapping
   * - 1
     - I part of the combined prompt, sat16(C_I >>> 8)
   * - 2
     - Q part of the combined prompt, sat16(C_Q >>> 8)
   * - 3
     - ``TRACK_RATE`` bits 25:10 after the update of this period. The
       supported rate range of plus or minus 0.5% (21,474,836) fits this
       signed word.

Bus timing
----------

``out_clk`` is core_clk divided by four and runs all the time after the core
reset is released. The output registers sit next to the east pads and change
on the falling edge of out_div_clk, the internal clock that drives the
``out_clk`` pad through the same pad type as the data. Sample every word on
the rising edge of ``out_clk``. The data settle half a period, 17.02 ns,
before that edge, against the 15 ns that the board may take (the output delay
in the port table). This leaves about 2 ns for the skew between the data and
clock pads, with no timing exception, and 17.02 ns of hold.


Where requests meet
===================

The following table gives the outcome wherever two requests can meet on one
register, memory or resource, or says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Register write to 0x0A to 0x17 (the unlisted 0x0E and 0x0F
       included) while ``STATUS.search_busy`` is high
     - The write is ignored and ``STATUS.config_locked_write`` is set. Other
       registers are written as usual during a search.
   * - ``CTRL.search_start`` while ``STATUS.search_busy`` is high
     - The start is ignored and ``STATUS.config_locked_write`` is set. The
       running or waiting search goes on, and the other CTRL bits of the
       write are applied.
   * - ``CTRL.search_start`` and ``search_abort`` in one write
     - With no search busy, a search is requested. The abort has nothing to
       stop. With a search busy, the abort applies and the start is ignored
       as above.
   * - ``CTRL.search_abort`` during a search
     - A running search stops at the end of the current pass. The unfinished
       bin sends no records, ``STATUS.search_aborted`` is set and
       ``search_done`` is not raised. An abort in a bin's last pass lets that
       bin finish, and its four records and ``bin_done`` follow the fall of
       ``search_busy``. A search still waiting for its start is cancelled in
       the same way. With no search busy, the abort does nothing.
       If the abort comes in the cycle in which the last bin ends, the order
       is free, and either ``search_done`` or ``search_aborted`` is set.
   * - ``BIST_CTRL.start`` during traffic
     - The front end finishes its current sample set and stops writing the
       history. Frames that arrive during BIST pass through the filters but
       are not written. A running search stops at the end of its current pass
       and a waiting one is cancelled, as for an abort. Tracking stops and every
       finger is unassigned, while ``CTRL.track_enable`` keeps its value.
       The non-coherent sums in hand are finished. Records already in the
       FIFO are sent. Then the March test runs.
   * - Requests while BIST runs
     - ``CTRL.search_start``, ``FINGER`` writes and a second
       ``BIST_CTRL.start`` are ignored without a flag. A rising
       ``CTRL.track_enable`` starts no tracking. To resume tracking after
       BIST, write ``track_enable`` 0 and then 1. Other registers are written
       as usual.
   * - History write and a search or tracking read of the same channel in
       one cycle
     - The write is granted. The read is not granted in that cycle, and its
       requester holds it and is granted in a later cycle. A read granted
       after a write of the same row returns the new data.
   * - Tracking read and search read of the same channel in one cycle
     - The tracking read is granted and the search read waits. Reads of
       different channels are granted in the same cycle.
   * - Tracking slot and search output at the Farrow input
     - The slot goes first and the search output waits one cycle. Slots enter
       in the order of the history writes that made them due.
   * - ``ncs`` read-modify-write and the peak compare of the same sum
     - The compare takes the sum that is written back. The memory is not read
       a second time.
   * - SPI frames back to back
     - They are performed in frame order. A read that follows a write to the
       same address returns the written value, except for ``FINGER``
       registers and W1 and W1C bits.
   * - ``FINGER`` write during tracking
     - It is applied within 52 core cycles, between two updates of the
       fingers of its channel, and before the next SPI write can arrive. An assigned finger starts with the next
       tracking output of its channel, and an integration period in progress
       ends without a dump. An unassigned finger sends no further dumps, and
       tracking periods no longer wait for it.
   * - Tracking outputs arriving faster than the fingers finish them
     - Up to eight outputs queue. One that finds the queue full is dropped
       and ``STATUS.finger_overrun`` is set.
   * - Record offered to a full output FIFO
     - The FIFO holds four records. A record that finds no free place waits
       until one is free. A peak record is never dropped. A waiting tracking
       record would be replaced by the next period's record, with
       ``STATUS.fifo_overflow`` set. Because tracking records go first and a
       period lasts at least 32 cycles while a record slot frees every 16, no
       input rate makes this happen, and the flag stays a guard.
   * - Tracking record and peak record offered in one cycle
     - The tracking record goes first and the peak record one cycle later.
   * - ``CTRL.fifo_flush`` while records wait or are sent
     - The record on the bus finishes, so no record is sent without
       ``out_last``. Every record in the FIFO behind it is discarded without
       a flag. A record offered in the cycle of the flush waits and enters
       the FIFO in the next cycle.
   * - Sticky flag or IRQ_PENDING bit set in the cycle of its W1C clear
     - The bit stays set.
   * - ``CTRL.fe_enable`` changed between the writes of one sample set
     - The change is applied at the next point at which all four channels
       have written the same number of samples.
   * - ``CTRL.search_start``, or a rise of ``CTRL.track_enable``, while a
       sample set is being written
     - The order is free, and the start is at that set or at the next.
   * - ``CTRL.adc_reset`` during a frame
     - The frame in progress is lost. No frame is accepted until the bit is
       cleared and each port has seen its next frame sync. If the two ports
       are not frame-aligned, one port can keep a finished frame that the
       other loses. The frame counts of the two ports are compared at their
       first frames after the bit is cleared, and if they differ the ports
       are realigned and the history restarts.
   * - Stray frame sync on one port
     - The frame in progress is lost, ``STATUS.adc_sync_error`` is set, and
       the port realigns to the stray sync and again to the next regular one.
       If the port has then lost a frame against the other, the ports are
       realigned and the history restarts. A stray sync after bit 47 of a
       frame loses no frame and only sets ``STATUS.adc_sync_error``.
   * - ``BIST_CTRL.start`` and the start of tracking in one cycle
     - The order is free. Tracking either does not start, or starts for one
       cycle, reloading ``TRACK_RATE`` and ``TRACK_CARR`` from their NOM
       registers, and then stops for BIST.
   * - ``rst_n`` during BIST
     - Everything is reset, BIST stops and the SRAM contents are undefined.
       Run BIST again if you need its result.


Ports during reset
==================

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Port
     - Held off while
     - First transfer after the reset
   * - ADC ports
     - The ADC domain is in reset (``rst_n`` low or ``CTRL.adc_reset``
       high, and two adc_bclk edges after either ends). The core also
       ignores the ports for 4 core cycles after its own reset ends and while
       ``CTRL.adc_reset`` is high.
     - The first frame that begins with a frame sync after the release. The
       third adc_bclk edge after the reset ends is the first that can sample
       a frame sync.
   * - SPI
     - The core reset is asserted (``rst_n`` low and two core cycles after),
       or ``spi_cs_n`` is high. MOSI is not shifted and MISO is low.
     - A frame whose ``spi_cs_n`` falls at the least time after ``rst_n``
       rises that the specification gives, or later
   * - Output bus
     - The core reset is asserted. ``out_valid``, ``out_last`` and
       ``out_data`` are low, and ``out_clk`` stays low.
     - ``out_clk`` starts when the core reset is released. Records follow
       when results are ready.
   * - ``irq``, ``bist_done``, ``bist_fail``
     - The core reset is asserted. All three are low.
     - They follow the registers from the release.
   * - Scan ports
     - Used only with ``test_mode`` high, when ``rst_n`` drives the domain
       resets directly. Keep ``rst_n`` high while the chains shift.
     - The first shift cycle after ``rst_n`` rises

A port realignment is not a reset. The ADC ports keep accepting frames during
it, and the frames pass the filters without being written. The SPI port, the
output bus and the pins work throughout.
