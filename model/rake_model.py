"""Receiver reference model"""

import math
import os
import re

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

CHANNELS = 4
FINGERS = 32
FINGERS_PER_CHANNEL = 8
CODE_CHIPS = 511
CODE_SAMPLES = 1022
PASS_OUTPUTS = 1012
HISTORY_SAMPLES = 1024
MASK32 = (1 << 32) - 1

# Blocks of each port left unwritten after a realignment restarts the decimation
FLUSH_BLOCKS = 5


# Read the lane count of the design
def read_lanes(path=os.path.join(ROOT, "rtl", "rake_pkg.sv")):
    with open(path) as handle:
        match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", handle.read())
    if match is None:
        raise RuntimeError("LANES not found in " + path)
    return int(match.group(1))


def passes_for(lanes):
    return (CODE_SAMPLES + lanes - 1) // lanes


# Wrap and clamp
def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def sat16(value):
    return sat(value, 16)


def signed32(value):
    return wrap(value, 32)


# Stored prompt power, 5-bit exponent and 19-bit mantissa
def power_encode(power):
    exponent = max(0, power.bit_length() - 19)
    return (exponent << 19) | (power >> exponent)


def power_decode(stored):
    return (stored & 0x7FFFF) << (stored >> 19)


# Reciprocal of 1 + (2i + 1) / 32 in Q14, by the four bits below the leading one
RECIPROCAL = [int(round(2 ** 14 / (1 + (2 * i + 1) / 32.0))) for i in range(16)]


def power_level(power):
    """Position of the leading one; -1 for zero"""
    return power.bit_length() - 1


def reciprocal(power):
    level = power_level(power)
    index = (power >> (level - 4)) if level >= 4 else (power << (4 - level))
    return RECIPROCAL[index & 15]


def normalize(cross, level):
    """Discriminator scaled so that a power sum of 2^level maps to 2^31"""
    return cross << (31 - level) if level <= 31 else cross >> (level - 31)


def dll_shift_of(power, dll_shift):
    """Shift of the delay-loop error for a prompt power"""
    scaled = power + (power >> 3) + (power >> 4)
    scaled_level = scaled.bit_length() - 1 if scaled else 0
    return max(0, scaled_level + dll_shift - 16)


# Spreading code, s[n+9] = s[n+4] xor s[n] from nine ones
def make_mseq():
    bits = [1] * 9
    while len(bits) < CODE_CHIPS:
        n = len(bits) - 9
        bits.append(bits[n + 4] ^ bits[n])
    return bits


MSEQ = make_mseq()


def code_bit(sample_index):
    return MSEQ[(sample_index % CODE_SAMPLES) >> 1]


def chip(sample_index):
    return -1 if code_bit(sample_index) else 1


CHIP_SAMPLES = np.array([chip(u) for u in range(CODE_SAMPLES)], dtype=np.int64)


# Sine table
SIN_QUARTER = [int(round(16383 * math.sin(2 * math.pi * (i + 0.5) / 256))) for i in range(64)]


def sin_lut(phase):
    phase &= 0xFF
    quadrant = phase >> 6
    index = phase & 0x3F
    if quadrant & 1:
        index = 63 - index
    value = SIN_QUARTER[index]
    return -value if quadrant & 2 else value


def cos_lut(phase):
    return sin_lut(phase + 64)


# ADC port frame, 64 bits MSB first, sample in the first 16 bits of each slot
# The bench fills bits 16 to 31 of a slot with the inverted sample, which the receiver ignores.
def adc_frame_bits(slot0, slot1):
    word = ((slot0 & 0xFFFF) << 48) | ((~slot0 & 0xFFFF) << 32)
    word |= ((slot1 & 0xFFFF) << 16) | (~slot1 & 0xFFFF)
    return [(word >> (63 - bit)) & 1 for bit in range(64)]


# SPI frames, mode 0, MSB first
def spi_write_bits(address, data):
    word = ((address & 0x7F) << 16) | (data & 0xFFFF)
    return [(word >> (23 - bit)) & 1 for bit in range(24)]


def spi_read_bits(address):
    word = (1 << 7) | (address & 0x7F)
    return [(word >> (7 - bit)) & 1 for bit in range(8)] + [0] * 24


class FrontEnd:
    """NCO mixer, CIC decimator and compensation filter of both ports"""

    def __init__(self, nco_inc=0):
        self.nco_inc = nco_inc & MASK32
        self.theta = [0, 0]
        self.decimation = [0, 0]
        self.integrators = [[[0, 0, 0] for _ in range(2)] for _ in range(CHANNELS)]
        self.combs = [[[0, 0, 0] for _ in range(2)] for _ in range(CHANNELS)]
        self.delays = [[[0, 0] for _ in range(2)] for _ in range(CHANNELS)]
        self.enable = True
        self.flush = [0, 0]

    def restart(self, port):
        """Realignment: the port's next frame is step 0 with the NCO at zero, and five blocks go unwritten"""
        self.theta[port] = 0
        self.decimation[port] = 0
        self.flush[port] = FLUSH_BLOCKS

    def _mix(self, port, sample):
        phase = self.theta[port] >> 24
        cosine = cos_lut(phase)
        sine = sin_lut(phase)
        mixed_i = (sample * cosine) >> 14
        mixed_q = -((sample * sine) >> 14)
        return mixed_i, mixed_q

    def _integrate(self, channel, rail, value):
        state = self.integrators[channel][rail]
        state[0] = wrap(state[0] + value, 22)
        state[1] = wrap(state[1] + state[0], 22)
        state[2] = wrap(state[2] + state[1], 22)
        return state[2]

    def _comb(self, channel, rail, value):
        delay = self.combs[channel][rail]
        stage1 = wrap(value - delay[0], 22)
        delay[0] = value
        stage2 = wrap(stage1 - delay[1], 22)
        delay[1] = stage1
        stage3 = wrap(stage2 - delay[2], 22)
        delay[2] = stage2
        return stage3 >> 6

    def _compensate(self, channel, rail, value):
        taps = self.delays[channel][rail]
        output = sat16((-value + 10 * taps[0] - taps[1]) >> 3)
        taps[1] = taps[0]
        taps[0] = value
        return output

    def frame(self, port, sample_even, sample_odd):
        """Process one port frame; returns the history writes [(channel, (i, q))]"""
        writes = []
        decimate = self.decimation[port] == 3
        for slot, sample in enumerate((sample_even, sample_odd)):
            channel = 2 * port + slot
            mixed = self._mix(port, wrap(sample, 16))
            outputs = []
            for rail in range(2):
                integrated = self._integrate(channel, rail, mixed[rail])
                if decimate:
                    outputs.append(self._compensate(channel, rail, self._comb(channel, rail, integrated)))
            if decimate and self.enable and self.flush[port] == 0:
                writes.append((channel, (outputs[0], outputs[1])))
        if decimate and self.flush[port]:
            self.flush[port] -= 1
        self.theta[port] = (self.theta[port] + self.nco_inc) & MASK32
        self.decimation[port] = (self.decimation[port] + 1) & 3
        return writes


# Cubic interpolation of one rail, Catmull-Rom in Farrow form
def farrow_rail(xm1, x0, x1, x2, mu16):
    d1 = x1 - xm1
    d2 = 2 * xm1 - 5 * x0 + 4 * x1 - x2
    d3 = 3 * (x0 - x1) + x2 - xm1
    h3 = (d3 * mu16) >> 16
    h2 = ((d2 + h3) * mu16) >> 16
    h1 = ((d1 + h2) * mu16) >> 16
    return sat16(x0 + (h1 >> 1))


def farrow(taps, mu16):
    return (farrow_rail(*[tap[0] for tap in taps], mu16),
            farrow_rail(*[tap[1] for tap in taps], mu16))


# Multiply by exp(-j phase)
def derotate(sample, phase32):
    phase = (phase32 >> 24) & 0xFF
    cosine = cos_lut(phase)
    sine = sin_lut(phase)
    y_i, y_q = sample
    z_i = sat16((y_i * cosine + y_q * sine) >> 14)
    z_q = sat16((y_q * cosine - y_i * sine) >> 14)
    return z_i, z_q


# Rate accumulator step, 34-bit sum of the fraction and the signed rate
def rate_step(fraction, rate):
    total = fraction + signed32(rate)
    advance = 1 + (total >> 32)
    return total & MASK32, advance


class History:
    """Sample number to sample, per channel, with the ring's overwrite rule"""

    def __init__(self):
        self.samples = [dict() for _ in range(CHANNELS)]
        self.count = [0] * CHANNELS

    def write(self, channel, sample):
        self.samples[channel][self.count[channel]] = sample
        self.count[channel] += 1

    def read(self, channel, number, newest_limit=None):
        newest = self.count[channel] - 1 if newest_limit is None else newest_limit
        if number > newest or number <= newest - HISTORY_SAMPLES:
            raise ValueError("sample %d of channel %d is outside the history (newest %d)"
                             % (number, channel, newest))
        if number in self.samples[channel]:
            return self.samples[channel][number]
        raise ValueError("sample %d of channel %d was never written" % (number, channel))


def pass_parameters(k, rate, pass_index, lanes, x_ref):
    """Latched values of one pass: output index M, start sample S, start fraction mu0, code start U"""
    rate = signed32(rate)
    m = k - ((k * rate) >> 32) + 2
    product = m * rate
    start = x_ref + m + (product >> 32)
    mu0 = product & MASK32
    code_start = (m - pass_index * lanes) % CODE_SAMPLES
    return m, start, mu0, code_start


def pass_outputs(history, channel, start, mu0, rate, carrier, newest):
    """Derotated search outputs of one pass, as an array of shape (PASS_OUTPUTS, 2)"""
    outputs = np.zeros((PASS_OUTPUTS, 2), dtype=np.int64)
    position = start
    fraction = mu0
    phase = 0
    for t in range(PASS_OUTPUTS):
        taps = [history.read(channel, position + offset, newest) for offset in (-1, 0, 1, 2)]
        resampled = farrow(taps, fraction >> 16)
        outputs[t] = derotate(resampled, phase)
        fraction, advance = rate_step(fraction, rate)
        position += advance
        phase = (phase + carrier) & MASK32
    return outputs


def lane_sums(outputs, code_start, lanes):
    """Accumulators of every lane at the end of a pass, shape (lanes, 2)"""
    t = np.arange(PASS_OUTPUTS)
    sums = np.zeros((lanes, 2), dtype=np.int64)
    for j in range(lanes):
        chips = CHIP_SAMPLES[(code_start + t - j) % CODE_SAMPLES]
        sums[j] = chips @ outputs
    return sums


def lane_power(lane_sum, power_shift):
    coherent_i = sat16(int(lane_sum[0]) >> power_shift)
    coherent_q = sat16(int(lane_sum[1]) >> power_shift)
    return coherent_i * coherent_i + coherent_q * coherent_q


class SearchConfig:
    def __init__(self, bin_last=0, pass_first=0, pass_last=None, power_shift=8,
                 rate_base=0, rate_step=0, carr_base=0, carr_step=0, lanes=None):
        self.lanes = read_lanes() if lanes is None else lanes
        self.passes = passes_for(self.lanes)
        self.bin_last = bin_last & 15
        self.pass_first = pass_first & 63
        last = self.passes - 1 if pass_last is None else pass_last & 63
        self.pass_last = min(last, self.passes - 1)
        self.power_shift = power_shift & 15
        self.rate_base = rate_base & MASK32
        self.rate_step = rate_step & MASK32
        self.carr_base = carr_base & MASK32
        self.carr_step = carr_step & MASK32

    def bin_rate(self, bin_index):
        return signed32(self.rate_base + bin_index * self.rate_step)

    def bin_carrier(self, bin_index):
        return (self.carr_base + bin_index * self.carr_step) & MASK32

    def pass_list(self):
        return list(range(self.pass_first, self.pass_last + 1))

    def order(self):
        """(bin, channel, pass) in search order"""
        return [(b, c, q) for b in range(self.bin_last + 1) for c in range(CHANNELS)
                for q in self.pass_list()]


def peak_insert(peaks, power, phase):
    """Keep the four highest sums, earlier entries first among equals"""
    if power <= peaks[3][0]:
        return
    peaks[3] = (power, phase)
    for rank in (3, 2, 1):
        if peaks[rank][0] > peaks[rank - 1][0]:
            peaks[rank], peaks[rank - 1] = peaks[rank - 1], peaks[rank]


def peak_record(bin_index, rank, phase, total):
    return [0x1000 | (bin_index << 8) | (rank << 6), phase & 0x3FF, (total >> 16) & 0xFFFF, total & 0xFFFF]


def pass_powers(history, config, x_ref, bin_index, channel, pass_index, k, newest):
    """Unmasked lane powers of one pass as {phase: power}"""
    rate = config.bin_rate(bin_index)
    carrier = config.bin_carrier(bin_index)
    _, start, mu0, code_start = pass_parameters(k, rate, pass_index, config.lanes, x_ref)
    outputs = pass_outputs(history, channel, start, mu0, rate, carrier, newest)
    sums = lane_sums(outputs, code_start, config.lanes)
    powers = {}
    for j in range(config.lanes):
        phase = pass_index * config.lanes + j
        if phase < CODE_SAMPLES:
            powers[phase] = lane_power(sums[j], config.power_shift)
    return powers


def search(history, config, n_start, k_of=None, newest_of=None):
    """Peak records of a search that starts at sample number n_start of every channel.

    k_of(bin, channel, pass) gives the writes of that channel between the start
    and the pass's latch (0 when no sample arrives), newest_of the newest sample
    number that the pass may read."""
    x_ref = n_start - (CODE_SAMPLES - 1)
    records = []
    bins = []
    for bin_index in range(config.bin_last + 1):
        totals = {}
        for channel in range(CHANNELS):
            for pass_index in config.pass_list():
                k = 0 if k_of is None else k_of(bin_index, channel, pass_index)
                newest = n_start + k if newest_of is None else newest_of(bin_index, channel, pass_index)
                powers = pass_powers(history, config, x_ref, bin_index, channel, pass_index, k, newest)
                for phase, power in powers.items():
                    totals[phase] = totals.get(phase, 0) + power
        peaks = [(0, 0)] * 4
        for phase in sorted(totals):
            peak_insert(peaks, min(totals[phase], MASK32), phase)
        for rank, (total, phase) in enumerate(peaks):
            records.append(peak_record(bin_index, rank, phase, total))
        bins.append(totals)
    return records, bins


def complex_multiply_conjugate(a, b):
    """a times the conjugate of b"""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


class Finger:
    def __init__(self):
        self.assigned = False
        self.code = 0
        self.fraction = 0
        self.prompt = [0, 0]
        self.discriminator = [0, 0]
        self.gain = (0, 0)
        self.previous_prompt = (0, 0)
        self.previous_power = 0
        self.previous_ok = False
        self.previous_level = 0
        self.dumped = False
        self.reference = False

    def restart(self):
        """The next two dumps only store their prompts"""
        self.dumped = False
        self.reference = False

    def assign(self, word):
        self.assigned = bool(word & 0x8000)
        self.code = (word & 0x3FF) % CODE_SAMPLES
        self.fraction = 0
        self.prompt = [0, 0]
        self.discriminator = [0, 0]
        self.gain = (0, 0)
        self.previous_ok = False
        self.previous_level = 0
        self.restart()


class TrackConfig:
    def __init__(self, track_len=1022, dll_shift=0, kp_shift=14, ki_shift=12, level_min=0,
                 carr_ratio=0x8000, rate_nominal=0, carrier_nominal=0):
        self.track_len = track_len
        self.dll_shift = dll_shift
        self.kp_shift = kp_shift
        self.ki_shift = ki_shift
        self.level_min = level_min
        self.carr_ratio = carr_ratio
        self.rate_nominal = signed32(rate_nominal)
        self.carrier_nominal = carrier_nominal & MASK32

    def loop_word(self):
        """LOOP_CFG: DLL_SHIFT [4:0], KP_SHIFT [9:5], KI_SHIFT [14:10]"""
        return (self.dll_shift & 31) | ((self.kp_shift & 31) << 5) | ((self.ki_shift & 31) << 10)

    def level_word(self):
        """LEVEL_MIN [5:0]"""
        return self.level_min & 63

    def dll_gain(self, amplitude):
        """DLL loop gain for a despread amplitude |zs|"""
        power = int(round(amplitude * self.track_len)) ** 2
        return power / 2.0 ** (17 + dll_shift_of(power, self.dll_shift))


class Tracker:
    """Tracking slots, fingers, combiner and Doppler loop, driven by history writes"""

    def __init__(self, history, config):
        self.history = history
        self.config = config
        self.fingers = [Finger() for _ in range(FINGERS)]
        self.enabled = False
        self.armed = False
        self.position = [0] * CHANNELS
        self.fraction = [0] * CHANNELS
        self.phase = [0] * CHANNELS
        self.previous = [(0, 0)] * CHANNELS
        self.period_count = [0] * CHANNELS
        self.rate = config.rate_nominal
        self.carrier = config.carrier_nominal
        self.integrator = 0
        self.combined = [0, 0]
        self.cross = 0
        self.power = 0
        self.referenced = False
        self.magnitude = 0.0
        self.first_reference = True
        self.previous_ok = False
        self.previous_level = 0
        self.doppler_hold = False
        self.dll_hold = False
        self.period = 0
        self.dumped = [False] * CHANNELS
        self.records = []
        self.record_errors = []
        self.record_powers = []
        self.record_magnitudes = []
        self.record_updates = []
        self.record_rates = []
        self.record_times = []
        self.outputs = [[] for _ in range(CHANNELS)]
        self.dll_errors = []
        self.dll_updates = []
        self.dump_powers = []
        self.max_accumulator = 0

    def enable(self):
        """track_enable rises; the next channel 3 write that leaves equal counts starts tracking"""
        self.armed = True

    def _start(self):
        common = self.history.count[3]
        for channel in range(CHANNELS):
            self.position[channel] = common - 3
            self.fraction[channel] = 0
            self.phase[channel] = 0
        self.rate = self.config.rate_nominal
        self.carrier = self.config.carrier_nominal
        self.integrator = 0
        self.combined = [0, 0]
        self.cross = 0
        self.power = 0
        self.referenced = False
        self.magnitude = 0.0
        self.first_reference = True
        self.period = 0
        self.dumped = [False] * CHANNELS
        self.previous = [(0, 0)] * CHANNELS
        self.period_count = [0] * CHANNELS
        for finger in self.fingers:
            finger.restart()
        self.enabled = True

    def disable(self):
        """track_enable falls with the bit clock stopped"""
        self.enabled = False
        self.armed = False

    def status_holds(self):
        """Sticky hold bits of STATUS: doppler_hold [11], dll_hold [12]"""
        return (int(self.doppler_hold) << 11) | (int(self.dll_hold) << 12)

    def clear_holds(self, bits):
        """STATUS_CLEAR bits 12:11"""
        if bits & 0x0800:
            self.doppler_hold = False
        if bits & 0x1000:
            self.dll_hold = False

    def _slots(self, channel):
        """Tracking outputs now due for a channel, with the rate and carrier of this moment"""
        newest = self.history.count[channel] - 1
        outputs = []
        while self.position[channel] + 2 <= newest:
            taps = [self.history.read(channel, self.position[channel] + offset) for offset in (-1, 0, 1, 2)]
            resampled = farrow(taps, self.fraction[channel] >> 16)
            outputs.append(derotate(resampled, self.phase[channel]))
            self.phase[channel] = (self.phase[channel] + self.carrier) & MASK32
            self.fraction[channel], advance = rate_step(self.fraction[channel], self.rate)
            self.position[channel] += advance
        return outputs

    def frame_writes(self, channels):
        """History writes of one port frame have been made; run what they cause"""
        if self.armed and 3 in channels and len(set(self.history.count)) == 1:
            self.armed = False
            self._start()
        if not self.enabled:
            return
        pending = [(channel, self._slots(channel)) for channel in range(CHANNELS)]
        for channel, outputs in pending:
            for output in outputs:
                self.outputs[channel].append(output)
                self._finger_output(channel, output)

    def _finger_output(self, channel, sample):
        config = self.config
        previous = self.previous[channel]
        dumps = []
        count = self.period_count[channel] + 1
        last = count >= config.track_len
        self.period_count[channel] = 0 if last else count
        for index in range(channel * FINGERS_PER_CHANNEL, (channel + 1) * FINGERS_PER_CHANNEL):
            finger = self.fingers[index]
            if not finger.assigned:
                continue
            interpolated = [previous[r] + ((finger.fraction * (sample[r] - previous[r])) >> 16) for r in range(2)]
            scaled = [value >> 6 for value in interpolated]
            prompt_sign = -1 if code_bit(finger.code) else 1
            slope = (chip(finger.code + 1) - chip(finger.code - 1)) // 2
            for r in range(2):
                finger.prompt[r] = finger.prompt[r] + prompt_sign * scaled[r]
                finger.discriminator[r] = finger.discriminator[r] + slope * scaled[r]
                self.max_accumulator = max(self.max_accumulator, abs(finger.prompt[r]), abs(finger.discriminator[r]))
            finger.code = (finger.code + 1) % CODE_SAMPLES
            if last:
                dumps.append((index, tuple(finger.prompt)))
                self._dll(index, finger)
        self.previous[channel] = sample
        for index, prompt in dumps:
            self._combine(index, prompt)
        if dumps:
            self.dumped[channel] = True
            self._period_check()

    def _dll(self, index, finger):
        config = self.config
        power = finger.prompt[0] * finger.prompt[0] + finger.prompt[1] * finger.prompt[1]
        level = power.bit_length()
        ok = power != 0 and level >= config.level_min
        self.dump_powers.append((index, power))

        # The first dump after a start or a FINGER write makes no update, and the second,
        # whose previous sum may be short, is judged on its own level
        has_previous = finger.dumped
        if finger.reference:
            update = ok and finger.previous_ok and abs(level - finger.previous_level) <= 3
        else:
            update = has_previous and ok
        if update:
            shift = dll_shift_of(power, config.dll_shift)
            error = (finger.discriminator[0] * finger.prompt[0] + finger.discriminator[1] * finger.prompt[1]) >> shift
            error = max(-16384, min(16383, error))
            self.dll_errors.append(error)
            self.dll_updates.append((index, power, shift))
            fraction = finger.fraction - error
            if fraction < 0:
                finger.fraction = fraction + 65536
                finger.code = (finger.code + 1) % CODE_SAMPLES
            elif fraction >= 65536:
                finger.fraction = fraction - 65536
                finger.code = (finger.code - 1) % CODE_SAMPLES
            else:
                finger.fraction = fraction
        elif has_previous:
            self.dll_hold = True
        finger.previous_ok = ok
        finger.previous_level = level
        finger.prompt = [0, 0]
        finger.discriminator = [0, 0]

    def _combine(self, index, prompt):
        finger = self.fingers[index]
        product = complex_multiply_conjugate(prompt, finger.gain)
        weighted = [sat(part >> 16, 24) for part in product]
        self.combined[0] += weighted[0]
        self.combined[1] += weighted[1]
        finger.gain = tuple(finger.gain[r] + ((prompt[r] - finger.gain[r]) >> 2) for r in range(2))
        power = prompt[0] * prompt[0] + prompt[1] * prompt[1]
        if finger.reference:
            previous = finger.previous_prompt
            self.cross += prompt[1] * previous[0] - prompt[0] * previous[1]
            self.power += power + power_decode(finger.previous_power)
            self.referenced = True
            self.magnitude += math.sqrt(power) * math.hypot(previous[0], previous[1])
        finger.reference = finger.dumped
        finger.dumped = True
        finger.previous_prompt = prompt
        finger.previous_power = power_encode(power)

    def _period_check(self):
        for channel in range(CHANNELS):
            has_finger = any(self.fingers[f].assigned for f in range(channel * FINGERS_PER_CHANNEL,
                                                                       (channel + 1) * FINGERS_PER_CHANNEL))
            if has_finger and not self.dumped[channel]:
                return
        combined = tuple(self.combined)
        updated = self.referenced and self._doppler()
        self.record_updates.append(updated)
        self.record_powers.append(self.power)
        self.record_magnitudes.append(self.magnitude)
        self.cross = 0
        self.power = 0
        self.referenced = False
        self.magnitude = 0.0
        self.records.append([0x2000 | (self.period & 0xFFF), sat16(combined[0] >> 8) & 0xFFFF,
                             sat16(combined[1] >> 8) & 0xFFFF, (self.rate >> 10) & 0xFFFF])
        self.record_rates.append(self.rate)
        self.record_times.append(self.history.count[3])
        self.period += 1
        self.combined = [0, 0]
        self.dumped = [False] * CHANNELS

    def _doppler(self):
        """Loop update of a period with a referenced dump; returns whether the words moved"""
        config = self.config
        level = power_level(self.power)
        ok = self.power != 0 and level >= config.level_min

        # Both levels must pass and agree, except at the first referenced period after a start
        agree = self.first_reference or (self.previous_ok and abs(level - self.previous_level) <= 3)
        self.previous_ok = ok
        self.previous_level = max(level, 0)
        self.first_reference = False
        if not (ok and agree):
            self.doppler_hold = True
            return False

        # The stored powers are rounded down, so X can reach 2^31 by a hair and is clamped
        normalized = sat(normalize(self.cross, level), 32)
        error = (normalized * reciprocal(self.power)) >> 14
        self.record_errors.append(error)
        self.integrator = signed32(self.integrator + (error >> config.ki_shift))
        update = signed32(self.integrator + (error >> config.kp_shift))
        self.carrier = (config.carrier_nominal + update) & MASK32
        self.rate = signed32(config.rate_nominal - ((update * config.carr_ratio) >> 14))
        return True
