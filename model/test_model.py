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


# a loss forced on the second dump, then the dumps that the samples of the pipe complete
def check_loss_tail(window, tail_dumps):
    settings = model.LoopSettings(window=window, loss_threshold=0xFFFFFFFF, loss_count=2)
    acquisition = model.Acquisition(settings)
    acquisition.track_enable = True
    acquisition.handover(0, model.NOMINAL_WORD)
    for n in range(200):
        acquisition.step(n, (2000 + 64 * n, -32 * n), True, False)
    dumps = [value for _, kind, value in acquisition.log if kind == "dump"]
    states = [state for state, _ in dumps]
    assert states == ["track"] * 2 + ["search"] * tail_dumps, "dumps in %s" % states
    assert acquisition.pilot_power == dumps[-1][1], "PILOT_POWER is not the last dump's power"
    assert len({power for _, power in dumps}) == len(dumps), "dumps of equal power"


def ramp(n):
    return (2000 + 64 * n, -32 * n)


def tracking(settings, steps):
    acquisition = model.Acquisition(settings)
    acquisition.track_enable = True
    acquisition.handover(0, model.NOMINAL_WORD)
    for n in range(steps):
        acquisition.step(n, ramp(n), True, False)
    return acquisition


def dumps_from(acquisition, first_cycle):
    return [value for cycle, kind, value in acquisition.log if kind == "dump" and cycle >= first_cycle]


# track_enable cleared or a search started with the window short of `missing` samples at the edge
# where the loop leaves TRACK; the sample of that edge is the last of the window's own
def check_exit_tail(window, missing, how, tail_dumps):
    settings = model.LoopSettings(window=window)
    exit_cycle = 2 * window + window - missing - 1
    acquisition = tracking(settings, exit_cycle)
    held = acquisition.pilot_power
    for n in range(exit_cycle, exit_cycle + 40):
        acquisition.step(n, ramp(n), how != "track_enable", how == "search_start" and n == exit_cycle)
    dumps = dumps_from(acquisition, exit_cycle)
    assert len(dumps) == tail_dumps, "%d dumps after leaving TRACK" % len(dumps)
    assert all(state != "track" for state, _ in dumps), "a dump of the pipe in TRACK"
    assert acquisition.state == ("idle" if how == "track_enable" else "search"), "state %s" % acquisition.state
    assert not acquisition.loss_event, "loss event"
    assert acquisition.pilot_power == (dumps[-1][1] if dumps else held), "PILOT_POWER is not the last dump's power"


# soft_rst_core set with the window short of `missing` samples, held for 20 windows and released.
# With LOSS_THRESHOLD at its maximum and LOSS_COUNT at 2, the dump before the reset is the first
# low one, so a dump that the samples on their way complete is the second.
def check_core_hold(window, missing, drained_dumps, loss):
    settings = model.LoopSettings(window=window, loss_threshold=0xFFFFFFFF, loss_count=2)
    set_cycle = 2 * window - missing
    acquisition = tracking(settings, set_cycle)
    acquisition.reset("core")
    release_cycle = set_cycle + 20 * window
    for n in range(set_cycle, release_cycle):
        acquisition.step(n, ramp(n), True, False)
    dumps = dumps_from(acquisition, set_cycle)
    compared = [state for state, _ in dumps if state == "track"]
    assert len(compared) == drained_dumps, "%d dumps in TRACK after soft_rst_core" % len(compared)
    assert acquisition.loss_event == loss, "loss event %s" % acquisition.loss_event
    assert acquisition.state == ("search" if loss else "track"), "state %s" % acquisition.state
    if not loss:
        held = acquisition.pilot_power
        assert dumps_from(acquisition, set_cycle + model.CORE_RESET_SAMPLES) == [], "dump while the samples stop"
        acquisition.release("core")
        for n in range(release_cycle, release_cycle + window):
            acquisition.step(n, ramp(n), True, False)
        assert acquisition.pilot_power != held, "no dump after the release"


def check_power_reset(kind, cleared):
    acquisition = model.Acquisition(model.LoopSettings())
    acquisition.track_enable = True
    acquisition.handover(0, model.NOMINAL_WORD)
    for n in range(40):
        acquisition.step(n, (3000, 1000), True, False)
    before = acquisition.pilot_power
    v_i, v_q = model.rotate((3000, 1000), 0)
    assert before == v_i ** 2 + v_q ** 2, "power %d" % before
    acquisition.reset(kind)
    assert acquisition.pilot_power == (0 if cleared else before), "PILOT_POWER %d after the %s reset" % (
        acquisition.pilot_power, kind)


# LOSS_THRESHOLD at its maximum and LOSS_COUNT at 1, so the first dump, made at the last sample
# of the first window, decides a loss if it is compared. The loop leaves TRACK `after` edges later,
# at the edge that sees track_enable cleared or the search start, or at the edge B of the
# soft_rst_bb write. A dump is compared three edges after its last sample. track_enable stays 1
# through the baseband reset, so its release starts a search.
def check_exit_edge(window, after, how, loss, ignored):
    settings = model.LoopSettings(window=window, loss_threshold=0xFFFFFFFF, loss_count=1)
    acquisition = model.Acquisition(settings)
    acquisition.track_enable = True
    acquisition.handover(-1, model.NOMINAL_WORD)
    exit_cycle = window - 1 + after
    for n in range(exit_cycle + 3 * window + 10):
        acquisition.step(n, ramp(n), how != "track_enable" or n < exit_cycle,
                         how == "search_start" and n == exit_cycle)
        if how == "bb" and n == exit_cycle:
            acquisition.reset("bb")
    assert acquisition.loss_event == loss, "loss event %s" % acquisition.loss_event
    assert acquisition.start_ignored == ignored, "start ignored %s" % acquisition.start_ignored
    state = "idle" if how == "track_enable" and not loss else "search"
    assert acquisition.state == state, "state %s" % acquisition.state
    causes = [value for _, kind, value in acquisition.log if kind == "search_start"]
    if how == "search_start" and not loss:
        assert causes == ["search_start"], "searches %s" % causes


# As above, with the loop's own counts: the dumps after the first, the losses and the ignored
# starts. An exit at the edge that decides the loss leaves TRACK one edge before the loss would,
# so the tail is a sample shorter, and a baseband reset at the edge of the second loss of a
# window of 1 clears the start that it would have ignored.
def check_exit_counts(window, after, how, dumps, losses, ignored):
    settings = model.LoopSettings(window=window, loss_threshold=0xFFFFFFFF, loss_count=1)
    acquisition = model.Acquisition(settings)
    acquisition.track_enable = True
    acquisition.handover(-1, model.NOMINAL_WORD)
    exit_cycle = window - 1 + after
    for n in range(exit_cycle + 40):
        acquisition.step(n, (3000, 1000), how != "track_enable" or n < exit_cycle,
                         how == "search_start" and n == exit_cycle)
        if how == "bb" and n == exit_cycle:
            acquisition.reset("bb")
    kinds = [kind for _, kind, _ in acquisition.log]
    counts = [kinds.count(kind) for kind in ("dump", "loss", "start_ignored")]
    assert counts == [dumps + 1, losses, ignored], "dumps, losses and ignored starts %s" % counts


# With a window of 1 the dump after the one that decides a loss is compared at the edge where
# the loop leaves TRACK, and with LOSS_COUNT at 1 it signals a second loss during the search.
def check_second_loss(window, count, losses, ignored):
    settings = model.LoopSettings(window=window, loss_threshold=0xFFFFFFFF, loss_count=count)
    acquisition = model.Acquisition(settings)
    acquisition.track_enable = True
    acquisition.handover(-1, model.NOMINAL_WORD)
    for n in range(40):
        acquisition.step(n, ramp(n), True, False)
    found = [cycle for cycle, kind, _ in acquisition.log if kind == "loss"]
    assert len(found) == losses, "losses at %s" % found
    assert acquisition.start_ignored == ignored, "start ignored %s" % acquisition.start_ignored
    assert acquisition.state == "search", "state %s" % acquisition.state


# soft_rst_core set with 5 samples of the first window missing, so the samples on their way
# complete it at the fifth edge of the hold; with no exit the loss leaves TRACK at the ninth
def check_core_exit(after, how, loss, ignored):
    settings = model.LoopSettings(window=16, loss_threshold=0xFFFFFFFF, loss_count=1)
    acquisition = model.Acquisition(settings)
    acquisition.track_enable = True
    acquisition.handover(-1, model.NOMINAL_WORD)
    for n in range(11):
        acquisition.step(n, ramp(n), True, False)
    acquisition.reset("core")
    exit_cycle = 15 + after
    for n in range(11, 80):
        acquisition.step(n, ramp(n), how != "track_enable" or n < exit_cycle,
                         how == "search_start" and n == exit_cycle)
    dumps = [value for _, kind, value in acquisition.log if kind == "dump"]
    assert len(dumps) == 1, "%d dumps" % len(dumps)
    assert acquisition.loss_event == loss, "loss event %s" % acquisition.loss_event
    assert acquisition.start_ignored == ignored, "start ignored %s" % acquisition.start_ignored


def check_coefficient_sets(sets, taps):
    for values in sets:
        assert len(values) == taps, "length %d" % len(values)
        assert all(-32 <= v <= 31 for v in values), "out of 6 bits"
        assert abs(sum(values) - 64) <= 1, "sum %d" % sum(values)
        assert values == values[::-1], "not symmetric"


# good inputs

def check_handover_word(if_word, bin_offset, expected):
    loop = model.PilotLoop(model.LoopSettings(if_word=if_word), if_word + model.BIN_WORD * bin_offset)
    assert loop.word == expected, "word 0x%x at handover, expected 0x%x" % (loop.word, expected)
    for _ in range(loop.settings.effective_window):
        loop.push((0, 0))
    assert loop.word == expected, "word 0x%x after the first dump, expected 0x%x" % (loop.word, expected)


def check_window_change(first, second, change_after, dump_lengths):
    settings = model.LoopSettings(window=first)
    loop = model.PilotLoop(settings, model.NOMINAL_WORD)
    lengths = []
    count = 0
    for sample in range(change_after + 3 * second + first):
        if sample == change_after:
            settings.window = second
        count += 1
        if loop.push((0, 0)) is not None:
            lengths.append(count)
            count = 0
    assert lengths[:len(dump_lengths)] == list(dump_lengths), "dumps of %s samples" % lengths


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


def test_loss_tail():
    for window, tail_dumps in ((16, 0), (9, 0), (8, 1), (5, 1), (4, 2), (2, 4), (1, 8)):
        check_loss_tail(window, tail_dumps)


def test_power_reset():
    for kind, cleared in (("pin", True), ("bb", True), ("core", False), ("out", False)):
        check_power_reset(kind, cleared)


EXIT_CASES = ((16, 0, 1), (16, 4, 1), (16, 5, 0), (16, 15, 0), (9, 4, 1), (8, 5, 0), (5, 4, 1), (4, 3, 1),
              (4, 0, 2), (2, 1, 2), (1, 0, 5))


def test_exit_tail():
    for how in ("track_enable", "search_start"):
        for window, missing, tail_dumps in EXIT_CASES:
            check_exit_tail(window, missing, how, tail_dumps)


def test_core_hold():
    for window, missing, drained_dumps, loss in ((16, 5, 1, True), (16, 6, 0, False), (8, 5, 1, True),
                                                 (8, 8, 0, False), (2, 2, 1, True), (1, 1, 1, True)):
        check_core_hold(window, missing, drained_dumps, loss)
    settings = model.LoopSettings(window=16)
    acquisition = tracking(settings, 40)
    held = acquisition.pilot_power
    acquisition.reset("core")
    for n in range(40, 600):
        acquisition.step(n, ramp(n), True, False)
    assert acquisition.pilot_power == held and acquisition.state == "track", "soft_rst_core held past LOSS_COUNT dumps"


def test_exit_edges():
    for window in (16, 4, 2):
        for after in range(6):
            loss = after >= 3
            check_exit_edge(window, after, "track_enable", loss, False)
            check_exit_edge(window, after, "search_start", loss, after in (3, 5))
            check_exit_edge(window, after, "bb", loss, False)


EXIT_COUNTS = ((8, 3, "track_enable", 0, 1, 0), (8, 4, "track_enable", 1, 1, 0), (8, 3, "search_start", 0, 1, 1),
               (8, 4, "search_start", 1, 1, 0), (8, 5, "search_start", 1, 1, 1), (8, 4, "bb", 0, 1, 0),
               (1, 3, "track_enable", 7, 1, 0), (1, 4, "track_enable", 8, 2, 1), (1, 3, "search_start", 7, 1, 1),
               (1, 4, "search_start", 8, 2, 1), (1, 3, "bb", 3, 1, 0), (1, 4, "bb", 4, 2, 0), (1, 5, "bb", 5, 2, 1))


def test_exit_counts():
    for case in EXIT_COUNTS:
        check_exit_counts(*case)


def test_second_loss():
    for window, count, losses, ignored in ((1, 1, 2, True), (1, 2, 1, False), (2, 1, 1, False)):
        check_second_loss(window, count, losses, ignored)


def test_core_exit():
    for after in range(6):
        check_core_exit(after, "track_enable", after >= 3, False)
        check_core_exit(after, "search_start", after >= 3, after in (3, 5))
    check_core_exit(40, "none", True, False)


def test_handover_word():
    check_handover_word(0x287555, -60, model.WORD_LOW)
    check_handover_word(0x000400, -30, model.WORD_LOW)
    check_handover_word(0x5F0000, 40, model.WORD_HIGH)
    check_handover_word(0x400000, 10, 0x40A000)


def test_window_change():
    check_window_change(16, 4, 6, (16, 4, 4))
    check_window_change(16, 12, 15, (16, 12))
    check_window_change(4, 16, 4, (4, 16))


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
    ("no dump after the loss", check_loss_tail, (8, 0)),
    ("a dump after the loss with a long window", check_loss_tail, (16, 1)),
    ("power kept by the baseband reset", check_power_reset, ("bb", False)),
    ("power cleared by the core reset", check_power_reset, ("core", True)),
    ("no dump from the pipe after track_enable is cleared", check_exit_tail, (16, 4, "track_enable", 0)),
    ("a dump from the pipe with five samples missing", check_exit_tail, (16, 5, "search_start", 1)),
    ("no dump from the samples on their way at soft_rst_core", check_core_hold, (16, 5, 0, False)),
    ("a dump with six samples missing at soft_rst_core", check_core_hold, (16, 6, 1, True)),
    ("a loss from a dump two edges before track_enable is cleared", check_exit_edge,
     (16, 2, "track_enable", True, False)),
    ("no loss from a dump three edges before a search start", check_exit_edge, (4, 3, "search_start", False, False)),
    ("a start flagged at the edge where a loss leaves TRACK", check_exit_edge, (16, 4, "search_start", True, True)),
    ("a loss from a dump two edges before soft_rst_bb", check_exit_edge, (16, 2, "bb", True, False)),
    ("one loss with a window of 1", check_second_loss, (1, 1, 1, False)),
    ("the loss's whole tail after a search start at the edge that decides it", check_exit_counts,
     (8, 3, "search_start", 1, 1, 1)),
    ("an ignored start after soft_rst_bb at the second loss", check_exit_counts, (1, 4, "bb", 4, 2, 1)),
    ("a loss from the drained dump one edge before a search start", check_core_exit, (1, "search_start", True, True)),
    ("a handover word below the range", check_handover_word, (0x287555, -60, 0x24B555)),
    ("a window cut by a change", check_window_change, (16, 4, 6, (7, 4, 4))),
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
