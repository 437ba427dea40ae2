import math
import sys

import coefficients
import copper_dfe_model as model
import stimulus
import tables


# checks, each taking the input it judges

def check_sine_table(sine):
    for p in range(1024):
        assert sine(p) == round(2047 * math.sin(2 * math.pi * p / 1024)), "sine %d" % p


def check_fft_peak(bin_position, expected):
    bins = model.fft(stimulus.tone_z(model.FFT_SIZE, bin_position, 8000, phase=0.3))
    signed, power = model.find_peak(bins)
    assert signed == expected, "peak at %d, expected %d" % (signed, expected)
    assert power > 0.9 * 8000 ** 2, "peak power %d" % power


def check_peak_rule(bins, expected):
    signed, _ = model.find_peak(bins)
    assert signed == expected, "peak at %d, expected %d" % (signed, expected)


def check_fir_impulse(words, set_index, taps, expected):
    values = model.unpack_coefficients(words, set_index, taps)
    response = []
    for t in range(taps):
        u = [(0, 0)] * taps
        u[taps - 1 - t] = (64, -64)
        out_i, out_q, _ = model.fir(u, values, taps)[0]
        assert out_q == -out_i, "q differs from i at tap %d" % t
        response.append(out_i)
    assert response == list(expected), "impulse response %s" % response


def check_front_end_dc(level, gain1, gain2):
    # word 0 keeps the mixer at phase 0, so a constant sample gives a constant I
    pairs = [(level, level)] * 200
    z = model.front_end(pairs, word=0)
    mixed = (level * tables.cosine(0)) >> 6
    expected = (((mixed * gain1) >> 16) * gain2) >> 16
    assert z[-1] == (expected, 0), "z %s, expected %d" % (z[-1], expected)


def check_front_end_formula(pairs, word, reference_word):
    z = model.front_end(pairs, word)
    mixed = []
    for n in range(2 * len(pairs)):
        x = pairs[n // 2][n % 2]
        phase = (reference_word * n) & model.WORD_MASK
        p = phase >> 14
        mixed.append(((x * tables.cosine(p)) >> 6, (-(x * tables.sine(p))) >> 6))
    half = []
    for k in range(len(pairs)):
        total = [sum(h * mixed[2 * k + 1 - j][part] for j, h in enumerate(model.H1) if 2 * k + 1 - j >= 0)
                 for part in range(2)]
        half.append((total[0] >> 16, total[1] >> 16))
    for m in range(len(pairs) // 2):
        total = [sum(h * half[2 * m + 1 - j][part] for j, h in enumerate(model.H2) if 2 * m + 1 - j >= 0)
                 for part in range(2)]
        assert z[m] == (total[0] >> 16, total[1] >> 16), "z[%d] differs from the formula" % m


def check_saturation(level, expect_clamp):
    taps = 65
    z = [(level, -level)] * 200
    outputs = model.carrier_outputs(z, 0, [31] * taps, taps)
    clamped = any(flag for _, _, flag in outputs)
    assert clamped == expect_clamp, "clamp %s" % clamped
    if clamped:
        assert outputs[0][:2] == (32767, -32768), "clamped values %s" % (outputs[0][:2],)


def check_search(offset_mhz, expected_bin, dark):
    scene = stimulus.default_scene(seed=3)
    pairs, _ = stimulus.adc_pairs(9216, scene, stimulus.constant_beat(stimulus.NOMINAL_BEAT_MHZ + offset_mhz),
                                  dark=[(0, 9216)] if dark else ())
    result = model.run_closed_loop(pairs, model.LoopSettings(), track_enable_pair=0)
    handovers = [event for event in result.log if event[1] == "handover"]
    assert handovers, "no handover"
    assert result.acquisition.search_result == expected_bin, "bin %d" % result.acquisition.search_result
    true_word = model.if_word(stimulus.NOMINAL_BEAT_MHZ + offset_mhz)
    assert abs(result.words[-1] - true_word) <= 2048, "word %d off" % (result.words[-1] - true_word)


def check_pull_in(settings, offset_words, limit_us):
    scene = stimulus.default_scene(seed=4)
    pair_count = round((limit_us + 1.0) * model.PAIRS_PER_US)
    beat = stimulus.NOMINAL_BEAT_MHZ + 12.3
    pairs, _ = stimulus.adc_pairs(pair_count, scene, stimulus.constant_beat(beat))
    true_word = model.if_word(beat)
    result = model.run_closed_loop(pairs, settings, coarse_word=true_word + offset_words)
    settled = model.settle_pair(result.words, [true_word] * pair_count, 0, tolerance=1024, states=result.states)
    assert settled is not None, "never pulled in"
    assert settled / model.PAIRS_PER_US <= limit_us, "pulled in after %.2f us" % (settled / model.PAIRS_PER_US)


def check_loss_threshold(settings, lit):
    scene = stimulus.default_scene(seed=5)
    pair_count = 24000
    pairs, _ = stimulus.adc_pairs(pair_count, scene, stimulus.constant_beat(stimulus.NOMINAL_BEAT_MHZ),
                                  dark=() if lit else [(0, pair_count)])
    loop = model.PilotLoop(settings, model.NOMINAL_WORD)
    powers = [power for power in map(loop.push, model.front_end(pairs)[64:]) if power is not None]
    count = settings.effective_loss_count
    run = longest = losses = 0
    for power in powers:
        run = run + 1 if power < settings.loss_threshold else 0
        longest = max(longest, run)
        if run == count:
            losses += 1
            run = 0
    if lit:
        assert longest < count, "%d dumps in a row below the threshold with the pilot on" % longest
    else:
        # in the dark a loss is due every LOSS_COUNT dumps, and a dump at the threshold delays it
        assert losses * count >= 0.9 * len(powers), "%d losses in %d dark dumps" % (losses, len(powers))


def check_coefficient_sets(sets, taps):
    for values in sets:
        assert len(values) == taps, "length %d" % len(values)
        assert all(-32 <= v <= 31 for v in values), "out of 6 bits"
        assert abs(sum(values) - 64) <= 1, "sum %d" % sum(values)
        assert values == values[::-1], "not symmetric"


# good inputs

def test_sine_table():
    check_sine_table(tables.sine)


def test_fft_peak():
    for position in (37, -100, 416, 0):
        check_fft_peak(position, position)


def test_peak_rule():
    bins = [(0, 0)] * model.FFT_SIZE
    bins[5] = (300, 400)
    bins[1000] = (-400, 300)
    bins[450] = (900, 900)
    check_peak_rule(bins, 5)


def test_fir_impulse():
    for taps in (57, 65, 69):
        sets = coefficients.coefficient_sets(taps)
        words = model.pack_coefficients(sets, taps, lambda s, t: 21 - s)
        for s in range(3):
            check_fir_impulse(words, s, taps, sets[s])


def test_front_end_dc():
    check_front_end_dc(200, sum(model.H1), sum(model.H2))
    check_front_end_dc(-512, sum(model.H1), sum(model.H2))


def test_front_end_formula():
    pairs, _ = stimulus.adc_pairs(120, stimulus.default_scene(), stimulus.constant_beat(650.0))
    check_front_end_formula(pairs, 0x412345, 0x412345)


def test_saturation():
    check_saturation(20000, True)


def test_search():
    check_search(20.4, 34, False)


def test_pull_in():
    check_pull_in(model.LoopSettings(), 2048, 3.0)
    check_pull_in(model.LoopSettings(), -2048, 3.0)


def test_loss_threshold():
    for window in (16, 8, 4, 1):
        settings = model.LoopSettings(window=window, loss_threshold=64 * window * window)
        check_loss_threshold(settings, True)
        check_loss_threshold(settings, False)
    check_loss_threshold(model.LoopSettings(), True)
    check_loss_threshold(model.LoopSettings(), False)


def test_coefficient_sets():
    for taps in coefficients.TAPS_RANGE:
        check_coefficient_sets(coefficients.coefficient_sets(taps), taps)


# each check must reject a bad input

BAD_INPUTS = [
    ("sine table", check_sine_table, (lambda p: tables.sine(p + 1),)),
    ("fft peak", check_fft_peak, (37, 38)),
    ("peak outside the range", check_peak_rule, ([(0, 0)] * 450 + [(900, 900)] + [(0, 0)] * 573, 450)),
    ("fir impulse", check_fir_impulse, (model.pack_coefficients(coefficients.coefficient_sets(65), 65), 0, 65,
                                        coefficients.coefficient_sets(65)[1])),
    ("front end dc", check_front_end_dc, (200, sum(model.H1) + 12, sum(model.H2))),
    ("front end formula", check_front_end_formula, ([(100, -100)] * 40, 0x412345, 0x416345)),
    ("saturation", check_saturation, (2000, True)),
    ("search", check_search, (20.4, 34, True)),
    ("pull in", check_pull_in, (model.LoopSettings(kp_shift=12, ki_shift=20), 2048, 3.0)),
    ("loss threshold near the noise", check_loss_threshold, (model.LoopSettings(loss_threshold=0x100), False)),
    ("loss threshold above the pilot", check_loss_threshold, (model.LoopSettings(loss_threshold=0x100000), True)),
    ("coefficient sets", check_coefficient_sets, ([[0] * 30 + [2] * 5 + [0] * 30] * 3, 65)),
]


def test_checks_reject_bad_input():
    for name, check, arguments in BAD_INPUTS:
        try:
            check(*arguments)
        except AssertionError:
            continue
        raise AssertionError("check '%s' passed a bad input" % name)


if __name__ == "__main__":
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("PASSED %s" % name)
        except AssertionError as error:
            failed += 1
            print("FAILED %s: %s" % (name, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    sys.exit(1 if failed else 0)
