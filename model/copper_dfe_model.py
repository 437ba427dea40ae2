from dataclasses import dataclass, field

import tables

ADC_RATE_MHZ = 2457.6
BB_RATE_MHZ = 614.4
CORE_RATE_MHZ = 1228.8
PAIRS_PER_US = CORE_RATE_MHZ

WORD_MASK = (1 << 24) - 1
NOMINAL_WORD = 0x400000
WORD_SPAN = 1706667
WORD_LOW = NOMINAL_WORD - WORD_SPAN
WORD_HIGH = NOMINAL_WORD + WORD_SPAN
BIN_WORD = 4096

H1 = [21, 0, -302, 0, 1419, 0, -4792, 0, 20032, 32768, 20032, 0, -4792, 0, 1419, 0, -302, 0, 21]
H2 = [-12, 0, 154, 0, -660, 0, 2003, 0, -5379, 0, 20282, 32768, 20282, 0, -5379, 0, 2003, 0, -660,
      0, 154, 0, -12]
H1_TAPS = [(j, h) for j, h in enumerate(H1) if h]
H2_TAPS = [(j, h) for j, h in enumerate(H2) if h]

DECIMATION = 10
COEFFICIENT_WORDS = 32
COEFFICIENTS_PER_WORD = 7
WORDS_PER_SET = 10

FFT_SIZE = 1024
FLUSH_CYCLES = 64
PEAK_RANGE = 416

# behavioural timing of the search and loop, in clk_bb cycles and core cycles (pairs)
FFT_CYCLES = 2600
LOOP_LATENCY_PAIRS = 50

# The loop's valid pipe is four registers deep, so the samples in it still reach the integrator
# at whatever edge the loop leaves TRACK. A loss leaves TRACK four edges after the last sample of
# its dump, and soft_rst_core lets one more sample out of the second halfband.
PIPE_SAMPLES = 4
LOSS_EXIT_EDGES = 4
LOSS_TAIL_SAMPLES = LOSS_EXIT_EDGES + PIPE_SAMPLES
CORE_RESET_SAMPLES = 1 + PIPE_SAMPLES

# A dump is compared three edges after its last sample, and only while the loop is still in TRACK
# at that edge and the one before. A loss then leaves TRACK one edge later.
COMPARE_EDGES = 3

SIN = [tables.sine(p) for p in range(1024)]
COS = [tables.cosine(p) for p in range(1024)]
TWIDDLES = [tables.twiddle(k) for k in range(512)]


def wrap16(value):
    return ((value + 0x8000) & 0xFFFF) - 0x8000


def sat16(value):
    if value > 32767:
        return 32767, True
    if value < -32768:
        return -32768, True
    return value, False


def sat32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def if_word(mhz):
    return round(mhz / ADC_RATE_MHZ * (1 << 24)) & WORD_MASK


def carrier_word(mhz):
    return round(mhz / BB_RATE_MHZ * (1 << 24)) & WORD_MASK


def frame_word(out_i, out_q):
    return ((out_i & 0xFFFF) << 16) | (out_q & 0xFFFF)


# if mixer, halfband 1 and halfband 2

class FrontEnd:
    def __init__(self):
        self.phase = 0
        self.mixed_i = []
        self.mixed_q = []
        self.half_i = []
        self.half_q = []
        self.z = []

    def push_pair(self, sample0, sample1, word):
        mixed_i = self.mixed_i
        mixed_q = self.mixed_q
        for sample, phase in ((sample0, self.phase), (sample1, (self.phase + word) & WORD_MASK)):
            index = phase >> 14
            mixed_i.append((sample * COS[index]) >> 6)
            mixed_q.append((-(sample * SIN[index])) >> 6)
        self.phase = (self.phase + 2 * word) & WORD_MASK

        k = len(self.half_i)
        newest = 2 * k + 1
        acc_i = acc_q = 0
        for j, h in H1_TAPS:
            n = newest - j
            if n >= 0:
                acc_i += h * mixed_i[n]
                acc_q += h * mixed_q[n]
        self.half_i.append(acc_i >> 16)
        self.half_q.append(acc_q >> 16)
        if k & 1 == 0:
            return None

        newest = k
        acc_i = acc_q = 0
        for j, h in H2_TAPS:
            n = newest - j
            if n >= 0:
                acc_i += h * self.half_i[n]
                acc_q += h * self.half_q[n]
        sample = (acc_i >> 16, acc_q >> 16)
        self.z.append(sample)
        return sample


def front_end(pairs, word=NOMINAL_WORD):
    unit = FrontEnd()
    for sample0, sample1 in pairs:
        unit.push_pair(sample0, sample1, word)
    return unit.z


# carrier nco and fir

def rotate(sample, phase):
    index = phase >> 14
    cosine = COS[index]
    sine = SIN[index]
    real, imag = sample
    return (wrap16((real * cosine + imag * sine) >> 12),
            wrap16((imag * cosine - real * sine) >> 12))


def carrier_mix(z, word):
    phase = 0
    mixed = []
    for sample in z:
        mixed.append(rotate(sample, phase))
        phase = (phase + word) & WORD_MASK
    return mixed


def fir(u, coefficients, taps):
    active = list(coefficients[:taps])
    outputs = []
    r = 0
    while DECIMATION * r + taps - 1 < len(u):
        newest = DECIMATION * r + taps - 1
        acc_i = acc_q = 0
        for t in range(taps):
            real, imag = u[newest - t]
            acc_i += active[t] * real
            acc_q += active[t] * imag
        out_i, clamp_i = sat16(acc_i >> 6)
        out_q, clamp_q = sat16(acc_q >> 6)
        outputs.append((out_i, out_q, clamp_i or clamp_q))
        r += 1
    return outputs


def carrier_outputs(z, word, coefficients, taps):
    return fir(carrier_mix(z, word), coefficients, taps)


def pack_coefficients(sets, taps, filler=None):
    words = [0] * COEFFICIENT_WORDS
    for s, coefficients in enumerate(sets):
        for t in range(WORDS_PER_SET * COEFFICIENTS_PER_WORD):
            if t < taps:
                value = coefficients[t]
            elif filler is not None:
                value = filler(s, t)
            else:
                value = 0
            words[WORDS_PER_SET * s + t // COEFFICIENTS_PER_WORD] |= (value & 63) << (6 * (t % COEFFICIENTS_PER_WORD))
        if filler is not None:
            for w in range(WORDS_PER_SET):
                words[WORDS_PER_SET * s + w] |= (filler(s, 100 + w) & 15) << 42
    return words


def unpack_coefficients(words, set_index, taps):
    values = []
    for t in range(taps):
        word = words[WORDS_PER_SET * set_index + t // COEFFICIENTS_PER_WORD]
        values.append(to_signed(word >> (6 * (t % COEFFICIENTS_PER_WORD)), 6))
    return values


def selected_set(coef_sel, carrier):
    value = (coef_sel >> (4 * carrier)) & 3
    return min(value, 2)


# fft search and peak

def bit_reverse(value, bits=10):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def fft(samples):
    real = [wrap16(sample[0]) for sample in samples]
    imag = [wrap16(sample[1]) for sample in samples]
    for stage in range(10):
        half = 512 >> stage
        for base in range(0, FFT_SIZE, 2 * half):
            for i in range(half):
                top = base + i
                bottom = top + half
                a_real, a_imag = real[top], imag[top]
                b_real, b_imag = real[bottom], imag[bottom]
                real[top] = (a_real + b_real) >> 1
                imag[top] = (a_imag + b_imag) >> 1
                d_real = (a_real - b_real) >> 1
                d_imag = (a_imag - b_imag) >> 1
                w_real, w_imag = TWIDDLES[i << stage]
                # the parts are 16-bit registers, so an over-range rotation wraps
                real[bottom] = wrap16((w_real * d_real - w_imag * d_imag) >> 15)
                imag[bottom] = wrap16((w_real * d_imag + w_imag * d_real) >> 15)
    return [(real[bit_reverse(b)], imag[bit_reverse(b)]) for b in range(FFT_SIZE)]


def signed_bin(b):
    return b if b < FFT_SIZE // 2 else b - FFT_SIZE


def find_peak(bins):
    best_bin = None
    best_power = -1
    for b, (real, imag) in enumerate(bins):
        if abs(signed_bin(b)) > PEAK_RANGE:
            continue
        power = (real * real + imag * imag) & 0xFFFFFFFF
        if power > best_power:
            best_bin, best_power = b, power
    return signed_bin(best_bin), best_power


# acquisition and pilot loop (behavioural timing, bit-exact arithmetic)

# loop settings, with the register reset values as defaults
@dataclass
class LoopSettings:
    if_word: int = NOMINAL_WORD
    search_threshold: int = 0x10000
    loss_threshold: int = 0x4000
    loss_count: int = 8
    window: int = 16
    kp_shift: int = 2
    ki_shift: int = 6
    pilot_word: int = 0

    @property
    def loop_config(self):
        return (self.window & 31) | ((self.kp_shift & 31) << 8) | ((self.ki_shift & 31) << 16)

    @property
    def effective_window(self):
        return self.window if 1 <= self.window <= 16 else 16

    @property
    def effective_loss_count(self):
        return max(1, self.loss_count & 0xFF)


def clamp_word(word):
    return max(WORD_LOW, min(WORD_HIGH, word))


class PilotLoop:
    def __init__(self, settings, coarse_word):
        self.settings = settings
        self.coarse_word = coarse_word
        self.phase = 0
        self.count = 0
        self.sum_i = 0
        self.sum_q = 0
        self.acc = 0
        self.length = 0
        self.word = clamp_word(coarse_word)

    def push(self, sample):
        real, imag = rotate(sample, self.phase)
        self.phase = (self.phase + self.settings.pilot_word) & WORD_MASK
        if self.count == 0:
            self.length = self.settings.effective_window
        self.sum_i += real
        self.sum_q += imag
        self.count += 1
        if self.count < self.length:
            return None

        sum_i, sum_q = self.sum_i, self.sum_q
        self.count = self.sum_i = self.sum_q = 0
        power = ((sum_i >> 4) ** 2 + (sum_q >> 4) ** 2) & 0xFFFFFFFF
        error = sum_q if sum_i >= 0 else -sum_q
        self.acc = sat32(self.acc + error)
        word = self.coarse_word + (error >> self.settings.kp_shift) + (self.acc >> self.settings.ki_shift)
        self.word = clamp_word(word)
        return power


@dataclass
class Acquisition:
    settings: LoopSettings
    state: str = "idle"
    search_cycle: int = 0
    capture: list = field(default_factory=list)
    loop: PilotLoop = None
    loss_run: int = 0
    track_enable: bool = False
    start_ignored: bool = False
    loss_event: bool = False
    search_misses: int = 0
    search_result: int = 0
    peak_power: int = 0
    pilot_power: int = 0
    tail_loop: PilotLoop = None
    tail_samples: int = 0
    core_held: bool = False
    core_samples: int = 0
    edge: int = 0
    compares: list = field(default_factory=list)
    loss_exit: int = None
    word_lag: int = 0
    ignore_next: bool = False
    log: list = field(default_factory=list)

    def start_search(self, cycle, cause):
        self.state = "search"
        self.search_cycle = 0
        self.capture = []
        self.loop = None
        self.loss_run = 0
        self.log.append((cycle, "search_start", cause))

    def handover(self, cycle, coarse_word):
        self.tail_samples = 0
        self.loss_exit = None
        self.state = "track"
        self.loop = PilotLoop(self.settings, coarse_word)
        self.loss_run = 0
        self.log.append((cycle, "handover", coarse_word))

    def word(self):
        if self.track_enable and self.state == "track":
            return self.loop.word
        return self.settings.if_word

    # PILOT_POWER keeps the power of the last dump in every state. The pin reset and soft_rst_bb
    # clear it with the loop and the search results, soft_rst_out leaves it, and soft_rst_core
    # stops the samples after those already on their way to the integrator.
    def reset(self, kind):
        if kind not in ("pin", "bb", "core", "out"):
            raise ValueError("unknown reset %s" % kind)
        if kind == "out":
            return
        if kind == "core":
            if not self.core_held:
                self.core_held = True
                self.core_samples = CORE_RESET_SAMPLES
            return
        self.state = "idle"
        self.search_cycle = 0
        self.capture = []
        self.loop = None
        self.loss_run = 0
        self.tail_loop = None
        self.tail_samples = 0
        self.core_held = False
        self.core_samples = 0
        self.compares = []
        self.loss_exit = None
        self.ignore_next = False
        self.track_enable = False
        self.search_result = 0
        self.peak_power = 0
        self.search_misses = 0
        self.pilot_power = 0

    def release(self, kind):
        if kind == "core":
            self.core_held = False
            self.core_samples = 0

    def dump(self, cycle, power):
        self.pilot_power = power
        self.log.append((cycle, "dump", (self.state, power)))

    # Leaving TRACK, the loop keeps its window for the sample of this step and the pipe behind it.
    # Their dumps update PILOT_POWER, and no comparison uses them.
    def leave_track(self, cycle, sample, loop):
        self.tail_loop = loop
        self.tail_samples = PIPE_SAMPLES
        self.tail_push(cycle, sample)

    def tail_push(self, cycle, sample):
        if sample is None:
            return
        power = self.tail_loop.push(sample)
        if power is not None:
            self.dump(cycle, power)

    # One call per clk_bb edge, with the sample that reaches the integrator there, or None.
    def step(self, cycle, sample, track_enable, software_start):
        self.edge += 1
        self.word_lag = 0
        ignore = self.ignore_next
        self.ignore_next = False
        if self.core_held:
            if self.core_samples:
                self.core_samples -= 1
            else:
                sample = None

        self.compare()

        # an exit seen at the edge that decides a loss leaves TRACK there, one edge early, so the
        # tail ends a sample sooner and the next edge compares nothing
        if self.edge + 1 == self.loss_exit and (software_start or not track_enable):
            self.tail_samples -= 1
            self.compares = []

        # the tail counts edges, so samples that a core reset stops never join it
        if self.tail_samples:
            self.tail_samples -= 1
            self.tail_push(cycle, sample)

        start = software_start or (track_enable and not self.track_enable)
        if self.track_enable and not track_enable and self.state == "track" and not start:
            self.state = "idle"
            self.compares = []
            self.leave_track(cycle, sample, self.loop)
        self.track_enable = track_enable

        if self.state == "search":
            # a start at the edge where a loss leaves TRACK meets the loss's own start
            if ignore or (start and self.edge != self.loss_exit):
                self.start_ignored = True
                self.log.append((cycle, "start_ignored", None))
            self.advance_search(cycle, sample)
            return
        if start:
            loop = self.loop if self.state == "track" else None
            self.compares = []
            self.start_search(cycle, "track_enable" if not software_start else "search_start")
            if loop:
                self.leave_track(cycle, sample, loop)
            return
        if self.state != "track" or sample is None:
            return

        power = self.loop.push(sample)
        if power is None:
            return
        self.dump(cycle, power)
        self.compares.append((self.edge + COMPARE_EDGES, self.edge, cycle, power, len(self.log) - 1))

    def compare(self):
        while self.compares and self.compares[0][0] == self.edge:
            _, edge, cycle, power, index = self.compares.pop(0)
            if power < self.settings.loss_threshold:
                self.loss_run += 1
            else:
                self.loss_run = 0
            if self.loss_run >= self.settings.effective_loss_count:
                self.lose_lock(edge, cycle, power, index)
        if self.state != "track":
            self.loss_run = 0

    # The search of a loss is dated from its dump, as if the loop had left TRACK there, so the
    # edges since the dump go to the loss's tail and to the search's flush.
    def lose_lock(self, edge, cycle, power, index):
        self.loss_event = True
        if self.state != "track":
            # only with a window of 1, from the dump compared at the edge where the first loss
            # leaves TRACK; the search is already running, so the next edge ignores the new start
            # unless a baseband reset comes first
            self.log.append((cycle, "loss", power))
            self.ignore_next = True
            return

        passed = self.edge - edge
        for position in range(index + 1, len(self.log)):
            entry_cycle, kind, value = self.log[position]
            if kind == "dump":
                self.log[position] = (entry_cycle, kind, ("search", value[1]))
        later = self.log[index + 1:]
        del self.log[index + 1:]
        self.log.append((cycle, "loss", power))
        self.tail_loop = self.loop
        self.tail_samples = LOSS_TAIL_SAMPLES - (passed - 1)
        self.start_search(cycle, "loss")
        self.log.extend(later)
        self.search_cycle = passed - 1
        self.word_lag = passed
        self.loss_exit = self.edge + 1
        self.compares = [entry for entry in self.compares if entry[0] <= self.loss_exit]

    def advance_search(self, cycle, sample):
        position = self.search_cycle
        if FLUSH_CYCLES <= position < FLUSH_CYCLES + FFT_SIZE:
            if sample is None:
                return
            self.search_cycle += 1
            self.capture.append(sample)
            return
        self.search_cycle += 1
        if position < FLUSH_CYCLES + FFT_SIZE + FFT_CYCLES:
            return

        signed, power = find_peak(fft(self.capture))
        self.search_result = signed
        self.peak_power = power
        self.log.append((cycle, "search_done", (signed, power)))
        if power >= self.settings.search_threshold:
            self.handover(cycle, self.settings.if_word + BIN_WORD * signed)
        else:
            self.search_misses = min(0xFFFF, self.search_misses + 1)
            self.search_cycle = 0
            self.capture = []
            self.log.append((cycle, "search_repeat", None))


@dataclass
class ClosedLoopResult:
    words: list
    states: list
    log: list
    acquisition: Acquisition
    z: list


def run_closed_loop(pairs, settings, track_enable_pair=0, start_pairs=(), coarse_word=None,
                    latency_pairs=LOOP_LATENCY_PAIRS):
    unit = FrontEnd()
    acquisition = Acquisition(settings)
    if coarse_word is not None:
        acquisition.track_enable = True
        acquisition.handover(-1, coarse_word)
    start_cycles = {pair // 2 for pair in start_pairs}

    pending = []
    word = acquisition.word()
    requested = word
    words = []
    states = []
    for k, (sample0, sample1) in enumerate(pairs):
        while pending and pending[0][0] <= k:
            word = pending.pop(0)[1]
        words.append(word)
        states.append(acquisition.state)
        sample = unit.push_pair(sample0, sample1, word)
        if sample is None:
            continue
        cycle = k // 2
        acquisition.step(cycle, sample, k >= track_enable_pair, cycle in start_cycles)
        new_word = acquisition.word()
        if new_word != requested:
            requested = new_word

            # a loss returns to IF_WORD from its dump, a few samples back, so the words that the
            # loop asked for since then are dropped
            due = k - 2 * acquisition.word_lag + latency_pairs
            pending = [entry for entry in pending if entry[0] < due]
            pending.append((due, new_word))
    return ClosedLoopResult(words, states, acquisition.log, acquisition, unit.z)


def settle_pair(words, true_words, start, tolerance=2048, states=None):
    # first pair from which the word stays within tolerance to the end of the run
    settled = None
    for k in range(len(words) - 1, start - 1, -1):
        good = abs(words[k] - true_words[k]) <= tolerance
        if states is not None:
            good = good and states[k] == "track"
        if not good:
            break
        settled = k
    return settled
