"""Beat drift that the pilot loop follows, measured on the model.

Every run is at the register reset values, with Gaussian noise of 6 LSB rms and a pilot of the
scene's amplitude, alone or beside the testbench's two carriers. Two cases:

  after_lock     the beat is constant until TRACK plus PULL_IN_US, then drifts at the rate for
                 DRIFT_US; the word is compared with the beat over the whole drift
  during_search  the beat drifts from pair 0, before track_enable, through the search and on;
                 the word is compared with the beat from PULL_IN_US to PULL_IN_US + WATCH_US
                 after the handover

Each case starts the beat at an offset from the nominal beat; a bin is 0.6 MHz, so an offset of
0.3 MHz is the largest error of a coarse word. Two words are compared with the beat at each ADC
pair: the loop's word as IF_WORD_IN_USE gives it, and the word that mixes the pair, which follows
it by the model's loop latency. The summary gives the largest distance of each in MHz.

The loop path's RTL bench (tb/unit/drift_follow_tb.sv) hands over bin 0 at once, so --write gives
it cases with the drift from RTL_DRIFT_PAIR, more than PULL_IN_US after its handover.

  python3 model/drift_follow.py [--jobs N] [--detail] > report.txt
  python3 model/drift_follow.py --write FOLDER
"""

import argparse
import multiprocessing
import sys
from pathlib import Path

import copper_dfe_model as model
import stimulus

PULL_IN_US = 3.0
DRIFT_US = 30.0
WATCH_US = 20.0
TRACK_ENABLE_PAIR = 1024
BIN_MHZ = model.ADC_RATE_MHZ * model.BIN_WORD / (1 << 24)

# scenes: pilot amplitude in LSB and whether the carriers are present
SCENES = {"alone96": (96.0, False), "carriers96": (96.0, True), "alone48": (48.0, False), "alone32": (32.0, False)}


def grid(scenes, rates, offsets, seeds):
    return [(name, sign * rate, offset, seed) for name in scenes for rate in rates for sign in (1, -1)
            for offset in offsets for seed in seeds]


# (scene, rate in MHz/us, offset in MHz, seed)
AFTER_LOCK_CASES = (grid(("alone96", "carriers96"), (0.5, 0.9), (0.0, 0.3), range(1, 9))
                    + grid(("alone96", "carriers96"), (1.0,), (0.0,), (1, 2))
                    + grid(("alone48",), (0.4,), (0.0, 0.3), range(1, 5)) + grid(("alone48",), (0.45,), (0.0,), (1, 2))
                    + grid(("alone32",), (0.2,), (0.0, 0.3), range(1, 5)) + grid(("alone32",), (0.3,), (0.0,), (1, 2)))
DURING_SEARCH_CASES = grid(("alone96", "carriers96"), (0.05, 0.08, 0.1, 0.12, 0.15, 0.2, 0.4, 0.9),
                           (0.0, 0.15, 0.3, 0.45), (1, 2))
DURING_SEARCH_CASES += grid(("alone48",), (0.03, 0.05), (0.0, 0.15, 0.3, 0.45), (1, 2))
RTL_DRIFT_PAIR = 4916
RTL_CASES = (grid(("alone96", "carriers96"), (0.9,), (0.0, 0.3), range(1, 9))
             + grid(("alone96", "carriers96"), (1.0,), (0.0,), (1, 2))
             + grid(("alone48",), (0.4,), (0.0, 0.3), range(1, 5)) + grid(("alone48",), (0.45,), (0.0,), (1, 2))
             + grid(("alone32",), (0.2,), (0.0, 0.3), range(1, 5)) + grid(("alone32",), (0.3,), (0.0,), (1, 2)))
# the search's length in pairs: flush, capture and transform at two pairs per clk_bb edge
SEARCH_PAIRS = 2 * (model.FLUSH_CYCLES + model.FFT_SIZE + model.FFT_CYCLES)


def mhz(word):
    return word * model.ADC_RATE_MHZ / (1 << 24)


def beat_word(beat):
    return beat / model.ADC_RATE_MHZ * (1 << 24)


def make_scene(name, seed):
    amplitude, carriers = SCENES[name]
    if carriers:
        scene = stimulus.default_scene(seed)
        scene.pilot_amplitude = amplitude
        return scene
    return stimulus.Scene(pilot_amplitude=amplitude, noise_sigma=6.0, carriers=[], seed=seed)


# run_closed_loop of the model, which also keeps the word that the loop asks for at each pair
def closed_loop(pairs, settings, track_enable_pair):
    unit = model.FrontEnd()
    acquisition = model.Acquisition(settings)
    pending = []
    word = requested = acquisition.word()
    mixer_words = []
    loop_words = []
    states = []
    for k, (sample0, sample1) in enumerate(pairs):
        while pending and pending[0][0] <= k:
            word = pending.pop(0)[1]
        mixer_words.append(word)
        loop_words.append(requested)
        states.append(acquisition.state)
        sample = unit.push_pair(sample0, sample1, word)
        if sample is None:
            continue
        acquisition.step(k // 2, sample, k >= track_enable_pair, False)
        new_word = acquisition.word()
        if new_word != requested:
            requested = new_word
            due = k - 2 * acquisition.word_lag + model.LOOP_LATENCY_PAIRS
            pending = [entry for entry in pending if entry[0] < due]
            pending.append((due, new_word))
    return mixer_words, loop_words, states, acquisition


# the first pair in TRACK, from a run that ends soon after the first search
def first_track(scene, beat):
    pairs, _ = stimulus.adc_pairs(TRACK_ENABLE_PAIR + SEARCH_PAIRS + 400, scene, beat)
    _, _, states, _ = closed_loop(pairs, model.LoopSettings(), TRACK_ENABLE_PAIR)
    return next((k for k, state in enumerate(states) if state == "track"), None)


def measure(scene, beat, first, end):
    pairs, _ = stimulus.adc_pairs(end, scene, beat)
    mixer_words, loop_words, states, acquisition = closed_loop(pairs, model.LoopSettings(), TRACK_ENABLE_PAIR)
    # a handover more than a bin from the beat at every pair of its capture took another peak
    start = next(2 * cycle + 1 for cycle, kind, _ in acquisition.log if kind == "search_start")
    coarse = next(value for _, kind, value in acquisition.log if kind == "handover")
    capture = range(start + 2 * model.FLUSH_CYCLES, start + 2 * (model.FLUSH_CYCLES + model.FFT_SIZE))
    return {
        "other_peak": min(abs(mhz(coarse) - beat(k)) for k in capture) > BIN_MHZ,
        "loop_mhz": max(abs(mhz(loop_words[k]) - beat(k)) for k in range(first, end)),
        "mixer_mhz": max(abs(mhz(mixer_words[k]) - beat(k)) for k in range(first, end)),
        "loss_event": acquisition.loss_event,
    }


def run(job):
    case, name, rate, offset, seed = job
    scene = make_scene(name, seed)
    result = {"case": case, "scene": name, "rate": rate, "offset": offset, "seed": seed}
    if case == "after_lock":
        # the handover does not depend on the drift, which starts later
        track = first_track(scene, lambda pair: stimulus.NOMINAL_BEAT_MHZ + offset)
        if track is None:
            return dict(result, error="no handover")
        start = track + round(PULL_IN_US * model.PAIRS_PER_US)
        end = start + round(DRIFT_US * model.PAIRS_PER_US)

        def beat(pair):
            return stimulus.NOMINAL_BEAT_MHZ + offset + rate * max(0, pair - start) / model.PAIRS_PER_US
    else:
        def beat(pair):
            return stimulus.NOMINAL_BEAT_MHZ + offset + rate * pair / model.PAIRS_PER_US

        track = first_track(scene, beat)
        if track is None:
            return dict(result, error="no handover")
        start = track + round(PULL_IN_US * model.PAIRS_PER_US)
        end = start + round(WATCH_US * model.PAIRS_PER_US)
    result.update(measure(scene, beat, start, end))
    return result


def write_hex(path, values, digits, command):
    mask = (1 << (4 * digits)) - 1
    lines = ["// generated by %s" % command] + ["%0*x" % (digits, value & mask) for value in values]
    path.write_text("\n".join(lines) + "\n")


# one folder per case for the RTL bench, with a list of the cases
def write_rtl_cases(folder):
    folder = Path(folder)
    command = "python3 model/drift_follow.py --write"
    pairs_total = RTL_DRIFT_PAIR + round(DRIFT_US * model.PAIRS_PER_US)
    listing = []
    for name, rate, offset, seed in RTL_CASES:
        case_name = "%s_%+.2f_%.2f_s%d" % (name, rate, offset, seed)

        def beat(pair, rate=rate, offset=offset):
            return stimulus.NOMINAL_BEAT_MHZ + offset + rate * max(0, pair - RTL_DRIFT_PAIR) / model.PAIRS_PER_US

        pairs, _ = stimulus.adc_pairs(pairs_total, make_scene(name, seed), beat)
        case = folder / case_name
        case.mkdir(parents=True, exist_ok=True)
        write_hex(case / "adc_pairs.hex", [((b & 0x3FF) << 10) | (a & 0x3FF) for a, b in pairs], 5, command)
        write_hex(case / "beat_words.hex", [round(beat_word(beat(k))) for k in range(pairs_total)], 6, command)
        listing.append("%s %s %.2f %.2f %d %d %d" % (case_name, name, rate, offset, seed, pairs_total, RTL_DRIFT_PAIR))
    (folder / "cases.txt").write_text("# generated by %s\n# name scene rate offset seed pairs drift_pair\n%s\n"
                                      % (command, "\n".join(listing)))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--detail", action="store_true", help="print every run, not only the summary")
    parser.add_argument("--write", metavar="FOLDER", help="write the cases of the RTL bench instead")
    arguments = parser.parse_args()
    if arguments.write:
        return write_rtl_cases(arguments.write)

    jobs = [("after_lock",) + case for case in AFTER_LOCK_CASES]
    jobs += [("during_search",) + case for case in DURING_SEARCH_CASES]
    with multiprocessing.Pool(arguments.jobs) as pool:
        results = pool.map(run, jobs)

    print("# generated by python3 model/drift_follow.py%s" % (" --detail" if arguments.detail else ""))
    print("# register reset values, Gaussian noise 6 LSB rms; scene = pilot alone or beside the testbench's")
    print("#   carriers, with the pilot's amplitude in LSB")
    print("# after_lock: beat constant until TRACK + %.0f us, then drifting for %.0f us" % (PULL_IN_US, DRIFT_US))
    print("# during_search: beat drifting from the start; compared from the handover + %.0f us for %.0f us"
          % (PULL_IN_US, WATCH_US))
    print("# offsets: the beat's distance from the nominal beat at the start, MHz (a bin is %.1f MHz)" % BIN_MHZ)
    print("# loop = IF_WORD_IN_USE's value, mixer = the word mixing the pair; largest distance from the beat, MHz")
    print("# other = runs whose search handed over another peak, more than a bin from the beat during its")
    print("#   capture; loop, mixer, off and loss are over the remaining runs")
    print("# off = runs with the loop word more than 1 MHz from the beat; loss = runs that declared a loss")
    failed = [r for r in results if "error" in r]
    for r in failed:
        print("ERROR %s %s %.2f MHz/us offset %.2f seed %d: %s"
              % (r["case"], r["scene"], r["rate"], r["offset"], r["seed"], r["error"]))
    results = [r for r in results if "error" not in r]
    if arguments.detail:
        for r in results:
            print("%-14s %-10s %6.2f %5.2f %2d %5s %8.3f %8.3f %s"
                  % (r["case"], r["scene"], r["rate"], r["offset"], r["seed"], "other" if r["other_peak"] else "pilot",
                     r["loop_mhz"], r["mixer_mhz"], "loss" if r["loss_event"] else "-"))
    print("%-14s %-10s %6s %8s %5s %6s %8s %8s %4s %5s" % ("case", "scene", "MHz/us", "offsets", "runs", "other",
                                                          "loop", "mixer", "off", "loss"))
    groups = {}
    for r in results:
        groups.setdefault((r["case"], r["scene"], r["rate"]), []).append(r)
    for (case, name, rate), runs in groups.items():
        offsets = sorted({r["offset"] for r in runs})
        pilot = [r for r in runs if not r["other_peak"]] or [{"loop_mhz": float("nan"), "mixer_mhz": float("nan"),
                                                               "loss_event": False}]
        print("%-14s %-10s %6.2f %8s %5d %6d %8.3f %8.3f %4d %5d"
              % (case, name, rate, "-".join("%.2f" % o for o in (offsets[0], offsets[-1])) if len(offsets) > 1
                 else "%.2f" % offsets[0], len(runs), sum(r["other_peak"] for r in runs),
                 max(r["loop_mhz"] for r in pilot), max(r["mixer_mhz"] for r in pilot),
                 sum(r["loop_mhz"] > 1.0 for r in pilot), sum(r["loss_event"] for r in pilot)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
