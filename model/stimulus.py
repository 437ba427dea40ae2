import math
import random
from dataclasses import dataclass, field

from copper_dfe_model import ADC_RATE_MHZ, PAIRS_PER_US

ADC_MIN = -512
ADC_MAX = 511
NOMINAL_BEAT_MHZ = 614.4


@dataclass
class Carrier:
    offset_mhz: float
    tones: list


@dataclass
class Scene:
    pilot_amplitude: float = 96.0
    noise_sigma: float = 6.0
    carriers: list = field(default_factory=list)
    seed: int = 1


def make_carrier(offset_mhz, tone_count, amplitude, width_mhz, seed):
    generator = random.Random(seed)
    tones = []
    for _ in range(tone_count):
        tones.append((generator.uniform(-width_mhz, width_mhz), amplitude, generator.uniform(0, 2 * math.pi)))
    return Carrier(offset_mhz, tones)


def default_scene(seed=1):
    return Scene(
        pilot_amplitude=96.0,
        noise_sigma=6.0,
        carriers=[make_carrier(-100.0, 6, 40.0, 20.0, seed * 7 + 1),
                  make_carrier(120.0, 6, 40.0, 20.0, seed * 7 + 2)],
        seed=seed,
    )


# beat_mhz(pair) gives the beat frequency, dark lists (first, end) pair ranges of noise only and
# overload lists (first, end, gain) ranges where the light is amplified into clipping
def adc_pairs(pair_count, scene, beat_mhz, dark=(), overload=()):
    noise = random.Random(scene.seed)
    step = 2 * math.pi / ADC_RATE_MHZ
    tones = []
    for carrier in scene.carriers:
        for delta, amplitude, phase in carrier.tones:
            tones.append(((carrier.offset_mhz + delta) * step, amplitude, phase))

    beat_phase = 0.0
    samples = []
    dark_ranges = sorted(dark)
    clipped = 0
    for k in range(pair_count):
        frequency = beat_mhz(k) * step
        light = not any(first <= k < end for first, end in dark_ranges)
        gain = 1.0
        for first, end, factor in overload:
            if first <= k < end:
                gain = factor
        for half in range(2):
            n = 2 * k + half
            value = 0.0
            if light:
                value = scene.pilot_amplitude * math.cos(beat_phase)
                for omega, amplitude, phase in tones:
                    value += amplitude * math.cos(beat_phase + omega * n + phase)
            value = gain * value + noise.gauss(0.0, scene.noise_sigma)
            beat_phase += frequency
            level = round(value)
            if level < ADC_MIN or level > ADC_MAX:
                clipped += 1
            samples.append(min(ADC_MAX, max(ADC_MIN, level)))
        beat_phase %= 2 * math.pi
    pairs = [(samples[2 * k], samples[2 * k + 1]) for k in range(pair_count)]
    return pairs, clipped


def constant_beat(mhz):
    return lambda pair: mhz


@dataclass
class DriftScenario:
    offset_mhz: float = 37.45
    rate_mhz_per_us: float = 0.1
    jump_mhz: float = -4.35
    pairs: int = 36864
    track_enable_pair: int = 1024
    dark_first: int = 12288
    dark_end: int = 16640
    gap_first: int = 23700
    gap_end: int = 24200
    start_pair: int = 25000

    def beat_mhz(self, pair):
        mhz = NOMINAL_BEAT_MHZ + self.offset_mhz + self.rate_mhz_per_us * pair / PAIRS_PER_US
        if pair >= self.dark_end:
            mhz += self.jump_mhz
        return mhz

    def dark_ranges(self):
        return [(self.dark_first, self.dark_end), (self.gap_first, self.gap_end)]

    def true_words(self):
        return [round(self.beat_mhz(k) / ADC_RATE_MHZ * (1 << 24)) for k in range(self.pairs)]


def random_z(count, limit, seed):
    generator = random.Random(seed)
    return [(generator.randint(-limit, limit - 1), generator.randint(-limit, limit - 1)) for _ in range(count)]


def tone_z(count, bin_position, amplitude, phase=0.0):
    samples = []
    for n in range(count):
        angle = 2 * math.pi * bin_position * n / 1024 + phase
        samples.append((round(amplitude * math.cos(angle)), round(amplitude * math.sin(angle))))
    return samples
