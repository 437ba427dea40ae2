diff --git a/model/copper_dfe_model.py b/model/copper_dfe_model.py
index d68956d..58d0fa9 100644
--- a/model/copper_dfe_model.py
+++ b/model/copper_dfe_model.py
@@ -33,6 +33,18 @@ PEAK_RANGE = 416
 FFT_CYCLES = 2600
 LOOP_LATENCY_PAIRS = 50
 
+# The loop's valid pipe is four registers deep, so the samples in it still reach the integrator
+# at whatever edge the loop leaves TRACK. A loss leaves TRACK four edges after the last sample of
+# its dump, and soft_rst_core lets one more sample out of the second halfband.
+PIPE_SAMPLES = 4
+LOSS_EXIT_EDGES = 4
+LOSS_TAIL_SAMPLES = LOSS_EXIT_EDGES + PIPE_SAMPLES
+CORE_RESET_SAMPLES = 1 + PIPE_SAMPLES
+
+# A dump is compared three edges after its last sample, and only while the loop is still in TRACK
+# at that edge and the one before. A loss then leaves TRACK one edge later.
+COMPARE_EDGES = 3
+
 SIN = [tables.sine(p) for p in range(1024)]
 COS = [tables.cosine(p) for p in range(1024)]
 TWIDDLES = [tables.twiddle(k) for k in range(512)]
@@ -314,6 +326,16 @@ class Acquisition:
     search_misses: int = 0
     search_result: int = 0
     peak_power: int = 0
+    pilot_power: int = 0
+    tail_loop: PilotLoop = None
+    tail_samples: int = 0
+    core_held: bool = False
+    core_samples: int = 0
+    edge: int = 0
+    compares: list = field(default_factory=list)
+    loss_exit: int = None
+    word_lag: int = 0
+    ignore_next: bool = False
     log: list = field(default_factory=list)
 
     def start_search(self, cycle, cause):
@@ -325,6 +347,8 @@ class Acquisition:
         self.log.append((cycle, "search_start", cause))
 
     def handover(self, cycle, coarse_word):
+        self.tail_samples = 0
+        self.loss_exit = None
         self.state = "track"
         self.loop = PilotLoop(self.settings, coarse_word)
         self.loss_run = 0
@@ -335,42 +359,165 @@ class Acquisition:
             return self.loop.word
         return self.settings.if_word
 
+    # PILOT_POWER keeps the power of the last dump in every state. The pin reset and soft_rst_bb
+    # clear it with the loop and the search results, soft_rst_out leaves it, and soft_rst_core
+    # stops the samples after those already on their way to the integrator.
+    def reset(self, kind):
+        if kind not in ("pin", "bb", "core", "out"):
+            raise ValueError("unknown reset %s" % kind)
+        if kind == "out":
+            return
+        if kind == "core":
+            if not self.core_held:
+                self.core_held = True
+                self.core_samples = CORE_RESET_SAMPLES
+            return
+        self.state = "idle"
+        self.search_cycle = 0
+        self.capture = []
+        self.loop = None
+        self.loss_run = 0
+        self.tail_loop = None
+        self.tail_samples = 0
+        self.core_held = False
+        self.core_samples = 0
+        self.compares = []
+        self.loss_exit = None
+        self.ignore_next = False
+        self.track_enable = False
+        self.search_result = 0
+        self.peak_power = 0
+        self.search_misses = 0
+        self.pilot_power = 0
+
+    def release(self, kind):
+        if kind == "core":
+            self.core_held = False
+            self.core_samples = 0
+
+    def dump(self, cycle, power):
+        self.pilot_power = power
+        self.log.append((cycle, "dump", (self.state, power)))
+
+    # Leaving TRACK, the loop keeps its window for the sample of this step and the pipe behind it.
+    # Their dumps update PILOT_POWER, and no comparison uses them.
+    def leave_track(self, cycle, sample, loop):
+        self.tail_loop = loop
+        self.tail_samples = PIPE_SAMPLES
+        self.tail_push(cycle, sample)
+
+    def tail_push(self, cycle, sample):
+        if sample is None:
+            return
+        power = self.tail_loop.push(sample)
+        if power is not None:
+            self.dump(cycle, power)
+
+    # One call per clk_bb edge, with the sample that reaches the integrator there, or None.
     def step(self, cycle, sample, track_enable, software_start):
+        self.edge += 1
+        self.word_lag = 0
+        ignore = self.ignore_next
+        self.ignore_next = False
+        if self.core_held:
+            if self.core_samples:
+                self.core_samples -= 1
+            else:
+                sample = None
+
+        self.compare()
+
+        # an exit seen at the edge that decides a loss leaves TRACK there, one edge early, so the
+        # tail ends a sample sooner and the next edge compares nothing
+        if self.edge + 1 == self.loss_exit and (software_start or not track_enable):
+            self.tail_samples -= 1
+            self.compares = []
+
+        # the tail counts edges, so samples that a core reset stops never join it
+        if self.tail_samples:
+            self.tail_samples -= 1
+            self.tail_push(cycle, sample)
+
         start = software_start or (track_enable and not self.track_enable)
-        if self.track_enable and not track_enable and self.state == "track":
+        if self.track_enable and not track_enable and self.state == "track" and not start:
             self.state = "idle"
+            self.compares = []
+            self.leave_track(cycle, sample, self.loop)
         self.track_enable = track_enable
 
         if self.state == "search":
-            if start:
+            # a start at the edge where a loss leaves TRACK meets the loss's own start
+            if ignore or (start and self.edge != self.loss_exit):
                 self.start_ignored = True
                 self.log.append((cycle, "start_ignored", None))
             self.advance_search(cycle, sample)
             return
         if start:
+            loop = self.loop if self.state == "track" else None
+            self.compares = []
             self.start_search(cycle, "track_enable" if not software_start else "search_start")
+            if loop:
+                self.leave_track(cycle, sample, loop)
             return
-        if self.state != "track":
+        if self.state != "track" or sample is None:
             return
 
         power = self.loop.push(sample)
         if power is None:
             return
-        if power < self.settings.loss_threshold:
-            self.loss_run += 1
-        else:
+        self.dump(cycle, power)
+        self.compares.append((self.edge + COMPARE_EDGES, self.edge, cycle, power, len(self.log) - 1))
+
+    def compare(self):
+        while self.compares and self.compares[0][0] == self.edge:
+            _, edge, cycle, power, index = self.compares.pop(0)
+            if power < self.settings.loss_threshold:
+                self.loss_run += 1
+            else:
+                self.loss_run = 0
+            if self.loss_run >= self.settings.effective_loss_count:
+                self.lose_lock(edge, cycle, power, index)
+        if self.state != "track":
             self.loss_run = 0
-        if self.loss_run >= self.settings.effective_loss_count:
-            self.loss_event = True
+
+    # The search of a loss is dated from its dump, as if the loop had left TRACK there, so the
+    # edges since the dump go to the loss's tail and to the search's flush.
+    def lose_lock(self, edge, cycle, power, index):
+        self.loss_event = True
+        if self.state != "track":
+            # only with a window of 1, from the dump compared at the edge where the first loss
+            # leaves TRACK; the search is already running, so the next edge ignores the new start
+            # unless a baseband reset comes first
             self.log.append((cycle, "loss", power))
-            self.start_search(cycle, "loss")
+            self.ignore_next = True
+            return
+
+        passed = self.edge - edge
+        for position in range(index + 1, len(self.log)):
+            entry_cycle, kind, value = self.log[position]
+            if kind == "dump":
+                self.log[position] = (entry_cycle, kind, ("search", value[1]))
+        later = self.log[index + 1:]
+        del self.log[index + 1:]
+        self.log.append((cycle, "loss", power))
+        self.tail_loop = self.loop
+        self.tail_samples = LOSS_TAIL_SAMPLES - (passed - 1)
+        self.start_search(cycle, "loss")
+        self.log.extend(later)
+        self.search_cycle = passed - 1
+        self.word_lag = passed
+        self.loss_exit = self.edge + 1
+        self.compares = [entry for entry in self.compares if entry[0] <= self.loss_exit]
 
     def advance_search(self, cycle, sample):
         position = self.search_cycle
-        self.search_cycle += 1
         if FLUSH_CYCLES <= position < FLUSH_CYCLES + FFT_SIZE:
+            if sample is None:
+                return
+            self.search_cycle += 1
             self.capture.append(sample)
             return
+        self.search_cycle += 1
         if position < FLUSH_CYCLES + FFT_SIZE + FFT_CYCLES:
             return
 
@@ -423,7 +570,12 @@ def run_closed_loop(pairs, settings, track_enable_pair=0, start_pairs=(), coarse
         new_word = acquisition.word()
         if new_word != requested:
             requested = new_word
-            pending.append((k + latency_pairs, new_word))
+
+            # a loss returns to IF_WORD from its dump, a few samples back, so the words that the
+            # loop asked for since then are dropped
+            due = k - 2 * acquisition.word_lag + latency_pairs
+            pending = [entry for entry in pending if entry[0] < due]
+            pending.append((due, new_word))
     return ClosedLoopResult(words, states, acquisition.log, acquisition, unit.z)
 
 
diff --git a/model/make_cases.py b/model/make_cases.py
index 8821e8f..7d5cba6 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -1,4 +1,7 @@
+import dataclasses
+import math
 import shutil
+import statistics
 import sys
 from pathlib import Path
 
@@ -19,6 +22,13 @@ CHANGED_COEF_SEL = 0x00000021
 OVERLOAD = [(5000, 5048, 2.5)]
 UNIT_SAMPLES = 1200
 TRACKING_SETTLE_PAIRS = 2458
+PILOT_PAIRS = 24576
+PILOT_WINDOWS = (16, 8, 2)
+PILOT_SETTLE_SAMPLES = 512
+POWER_SIGMAS = 5
+EDGE_MISSING = (4, 5, 6)
+LOW_DUMP_MISSING = 15
+LOW_DUMP_LEAD = 6
 
 
 def write_hex(path, values, digits):
@@ -192,6 +202,102 @@ def saturation_case():
     write_params(folder / "params.txt", items)
 
 
+# pilot and noise alone at the nominal beat, tracked with each window from a handover at pair 0
+def pilot_case():
+    scene = stimulus.Scene(seed=6)
+    folder = CASES / "pilot"
+    folder.mkdir(parents=True, exist_ok=True)
+    pairs, clipped = stimulus.adc_pairs(PILOT_PAIRS, scene, stimulus.constant_beat(stimulus.NOMINAL_BEAT_MHZ))
+    write_hex(folder / "adc_pairs.hex", [pair_word(pair) for pair in pairs], 5)
+    items = [
+        ("case", "pilot"),
+        ("pairs", PILOT_PAIRS),
+        ("adc_file", "adc_pairs.hex"),
+        ("clipped_samples", clipped),
+        ("pilot_amplitude", scene.pilot_amplitude),
+        ("noise_sigma", scene.noise_sigma),
+        ("if_word", hex_word(model.NOMINAL_WORD)),
+        ("track_enable_ctrl", hex_word(0x301, 8)),
+    ]
+    for window in PILOT_WINDOWS:
+        settings = model.LoopSettings(window=window, loss_threshold=64 * window * window)
+        result = model.run_closed_loop(pairs, settings, coarse_word=model.NOMINAL_WORD)
+        assert not result.acquisition.loss_event, "loss of lock with a window of %d" % window
+        mean, tolerance = power_band(dump_powers(result, 2 * PILOT_SETTLE_SAMPLES, PILOT_PAIRS))
+        items += [
+            ("loop_config_w%d" % window, hex_word(settings.loop_config, 8)),
+            ("loss_threshold_w%d" % window, hex_word(settings.loss_threshold, 8)),
+            ("model_power_w%d_mean" % window, mean),
+            ("model_power_w%d_tolerance" % window, tolerance),
+        ]
+        print("pilot: window %d, dump power %d +/- %d" % (window, mean, tolerance))
+        if window == 16:
+            for missing in EDGE_MISSING:
+                exit_dumps = len(dumps_after_exit(result.z, settings, missing))
+                core_dumps = len(dumps_in_core_reset(result.z, settings, missing))
+                items += [
+                    ("model_exit_dumps_w16_m%d" % missing, exit_dumps),
+                    ("model_core_dumps_w16_m%d" % missing, core_dumps),
+                ]
+                print("pilot: window 16, %d samples missing, %d dumps after leaving TRACK, %d in soft_rst_core"
+                      % (missing, exit_dumps, core_dumps))
+            loss, ignored = search_after_low_dump(result.z, settings, LOW_DUMP_MISSING)
+            items += [
+                ("model_low_dump_loss_w16", int(loss)),
+                ("model_low_dump_ignored_w16", int(ignored)),
+            ]
+            print("pilot: window 16, search started one edge after a low dump, loss %s, start ignored %s"
+                  % (loss, ignored))
+    write_params(folder / "params.txt", items)
+
+
+# the loop tracking the samples z from a handover, with a window begun at sample PILOT_SETTLE_SAMPLES
+def settled_acquisition(z, settings, steps):
+    acquisition = model.Acquisition(settings)
+    acquisition.track_enable = True
+    acquisition.handover(-1, model.NOMINAL_WORD)
+    for n in range(steps):
+        acquisition.step(n, z[n], True, False)
+    return acquisition
+
+
+def dumps_since(acquisition, first_cycle):
+    return [value for cycle, kind, value in acquisition.log if kind == "dump" and cycle >= first_cycle]
+
+
+# track_enable cleared with the window short of `missing` samples where the loop leaves TRACK
+def dumps_after_exit(z, settings, missing):
+    exit_cycle = PILOT_SETTLE_SAMPLES + settings.effective_window - missing - 1
+    acquisition = settled_acquisition(z, settings, exit_cycle)
+    for n in range(exit_cycle, exit_cycle + 4 * settings.effective_window):
+        acquisition.step(n, z[n], False, False)
+    return dumps_since(acquisition, exit_cycle)
+
+
+# soft_rst_core set with the window short of `missing` samples, held for 20 windows
+def dumps_in_core_reset(z, settings, missing):
+    set_cycle = PILOT_SETTLE_SAMPLES + settings.effective_window - missing
+    acquisition = settled_acquisition(z, settings, set_cycle)
+    acquisition.reset("core")
+    for n in range(set_cycle, set_cycle + 20 * settings.effective_window):
+        acquisition.step(n, z[n], True, False)
+    assert acquisition.state == "track" and not acquisition.loss_event, "soft_rst_core ended the tracking"
+    return dumps_since(acquisition, set_cycle)
+
+
+# LOSS_COUNT at 1 throughout, and LOSS_THRESHOLD at its maximum from LOW_DUMP_LEAD edges before
+# a search start that comes `missing` samples before the last sample of a window
+def search_after_low_dump(z, settings, missing):
+    low = dataclasses.replace(settings, loss_count=1)
+    start_cycle = PILOT_SETTLE_SAMPLES + low.effective_window - missing - 1
+    acquisition = settled_acquisition(z, low, start_cycle - LOW_DUMP_LEAD)
+    assert not acquisition.loss_event, "loss of lock with LOSS_COUNT at 1"
+    low.loss_threshold = 0xFFFFFFFF
+    for n in range(start_cycle - LOW_DUMP_LEAD, start_cycle + 4 * low.effective_window):
+        acquisition.step(n, z[n], True, n == start_cycle)
+    return acquisition.loss_event, acquisition.start_ignored
+
+
 def search_case(drift_z):
     folder = CASES / "search"
     folder.mkdir(parents=True, exist_ok=True)
@@ -213,6 +319,20 @@ def search_case(drift_z):
     write_params(folder / "params.txt", items)
 
 
+# The closed loop is behavioural, so a dump of the design matches none of the model's exactly.
+# The bench holds PILOT_POWER to the mean of the model's dumps within five standard deviations.
+def power_band(powers):
+    mean = statistics.fmean(powers)
+    tolerance = math.ceil(POWER_SIGMAS * statistics.pstdev(powers))
+    assert all(abs(power - mean) <= tolerance for power in powers), "a model dump outside its own band"
+    return round(mean), tolerance
+
+
+def dump_powers(result, first_pair, end_pair):
+    return [value[1] for cycle, kind, value in result.log
+            if kind == "dump" and value[0] == "track" and first_pair <= 2 * cycle + 1 < end_pair]
+
+
 def drift_case():
     scenario = stimulus.DriftScenario()
     scene = stimulus.default_scene(seed=2)
@@ -251,6 +371,8 @@ def drift_case():
     reacquire_us = (settle - scenario.dark_end) / model.PAIRS_PER_US
     steady = settle + TRACKING_SETTLE_PAIRS
     tail = [result.words[k] - true_words[k] for k in range(steady, scenario.pairs)]
+    power_mean, power_tolerance = power_band(dump_powers(result, first_settle, scenario.dark_first)
+                                             + dump_powers(result, settle, scenario.pairs))
 
     items = [
         ("case", "drift"),
@@ -293,6 +415,8 @@ def drift_case():
         ("model_reacquire_us", "%.2f" % reacquire_us),
         ("model_steady_from_pair", steady),
         ("model_steady_error_max", max(abs(e) for e in tail)),
+        ("model_track_power_mean", power_mean),
+        ("model_track_power_tolerance", power_tolerance),
     ]
     write_params(folder / "params.txt", items)
     print("drift: search starts %s, repeats %s, handovers %s, loss %s, start ignored %s"
@@ -357,6 +481,8 @@ drift              closed loop with a drifting beat, a loss of lock, a dark
 carrier_tNN        unit vectors of ``carrier_decimator`` at NN taps
 carrier_saturation unit vectors that clamp the FIR output
 search             FFT and peak vectors of ``search``
+pilot              pilot and noise alone at the nominal beat, for the reads of
+                   ``PILOT_POWER`` with windows of 16, 8 and 2 samples
 ================== ============================================================
 
 In the coefficient change every output must equal the old set's or the new
@@ -380,6 +506,30 @@ and ``model_loop_latency_pairs`` core cycles from the last sample of a window
 to the new word in use. The search started by the loss of lock sees only
 noise and misses, and the gap and the software start fall after the capture
 of the repeated search.
+
+The closed loop of the model is not cycle-exact, so no dump of the design
+equals one of the model's. The keys ``model_track_power_mean`` and
+``model_track_power_tolerance`` of the drift case, and
+``model_power_wM_mean`` and ``model_power_wM_tolerance`` of the pilot case,
+give the mean power of the model's dumps while tracking in the light, and five
+times their standard deviation, which every model dump lies within. The drift
+case counts the dumps after each settled lock, and the pilot case those after
+the first 512 samples of a loop handed over at pair 0 with the window M and a
+``LOSS_THRESHOLD`` of 64 M^2.
+
+The keys ``model_exit_dumps_w16_mN`` give the number of dumps that the model
+completes after ``track_enable`` is cleared at the edge where N samples of a
+window of 16 are still missing, and ``model_core_dumps_w16_mN`` the number of
+dumps after ``soft_rst_core`` is set with N samples missing, held for 20
+windows. A software search start leaves TRACK as the cleared ``track_enable``
+does.
+
+The keys ``model_low_dump_loss_w16`` and ``model_low_dump_ignored_w16`` give
+``loss_event`` and ``start_ignored`` after a search start that the loop sees
+15 samples before the last sample of a window of 16, with ``LOSS_COUNT`` at 1
+and ``LOSS_THRESHOLD`` at its maximum from 6 edges before the start. The dump
+that completes one edge before the start is compared only after the loop has
+left TRACK, so it can cause no loss.
 """.format(command=COMMAND)
 
 
@@ -398,6 +548,7 @@ def main():
     saturation_case()
     drift_z = drift_case()
     search_case(drift_z)
+    pilot_case()
     total = sum(path.stat().st_size for path in CASES.rglob("*") if path.is_file())
     print("cases written to %s (%d bytes)" % (CASES, total))
 
diff --git a/model/test_model.py b/model/test_model.py
index 3c26a24..20b0331 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -122,6 +122,174 @@ def check_loss_threshold(settings, lit):
         assert losses * count >= 0.9 * len(powers), "%d losses in %d dark dumps" % (losses, len(powers))
 
 
+# a loss forced on the second dump, then the dumps that the samples of the pipe complete
+def check_loss_tail(window, tail_dumps):
+    settings = model.LoopSettings(window=window, loss_threshold=0xFFFFFFFF, loss_count=2)
+    acquisition = model.Acquisition(settings)
+    acquisition.track_enable = True
+    acquisition.handover(0, model.NOMINAL_WORD)
+    for n in range(200):
+        acquisition.step(n, (2000 + 64 * n, -32 * n), True, False)
+    dumps = [value for _, kind, value in acquisition.log if kind == "dump"]
+    states = [state for state, _ in dumps]
+    assert states == ["track"] * 2 + ["search"] * tail_dumps, "dumps in %s" % states
+    assert acquisition.pilot_power == dumps[-1][1], "PILOT_POWER is not the last dump's power"
+    assert len({power for _, power in dumps}) == len(dumps), "dumps of equal power"
+
+
+def ramp(n):
+    return (2000 + 64 * n, -32 * n)
+
+
+def tracking(settings, steps):
+    acquisition = model.Acquisition(settings)
+    acquisition.track_enable = True
+    acquisition.handover(0, model.NOMINAL_WORD)
+    for n in range(steps):
+        acquisition.step(n, ramp(n), True, False)
+    return acquisition
+
+
+def dumps_from(acquisition, first_cycle):
+    return [value for cycle, kind, value in acquisition.log if kind == "dump" and cycle >= first_cycle]
+
+
+# track_enable cleared or a search started with the window short of `missing` samples at the edge
+# where the loop leaves TRACK; the sample of that edge is the last of the window's own
+def check_exit_tail(window, missing, how, tail_dumps):
+    settings = model.LoopSettings(window=window)
+    exit_cycle = 2 * window + window - missing - 1
+    acquisition = tracking(settings, exit_cycle)
+    held = acquisition.pilot_power
+    for n in range(exit_cycle, exit_cycle + 40):
+        acquisition.step(n, ramp(n), how != "track_enable", how == "search_start" and n == exit_cycle)
+    dumps = dumps_from(acquisition, exit_cycle)
+    assert len(dumps) == tail_dumps, "%d dumps after leaving TRACK" % len(dumps)
+    assert all(state != "track" for state, _ in dumps), "a dump of the pipe in TRACK"
+    assert acquisition.state == ("idle" if how == "track_enable" else "search"), "state %s" % acquisition.state
+    assert not acquisition.loss_event, "loss event"
+    assert acquisition.pilot_power == (dumps[-1][1] if dumps else held), "PILOT_POWER is not the last dump's power"
+
+
+# soft_rst_core set with the window short of `missing` samples, held for 20 windows and released.
+# With LOSS_THRESHOLD at its maximum and LOSS_COUNT at 2, the dump before the reset is the first
+# low one, so a dump that the samples on their way complete is the second.
+def check_core_hold(window, missing, drained_dumps, loss):
+    settings = model.LoopSettings(window=window, loss_threshold=0xFFFFFFFF, loss_count=2)
+    set_cycle = 2 * window - missing
+    acquisition = tracking(settings, set_cycle)
+    acquisition.reset("core")
+    release_cycle = set_cycle + 20 * window
+    for n in range(set_cycle, release_cycle):
+        acquisition.step(n, ramp(n), True, False)
+    dumps = dumps_from(acquisition, set_cycle)
+    compared = [state for state, _ in dumps if state == "track"]
+    assert len(compared) == drained_dumps, "%d dumps in TRACK after soft_rst_core" % len(compared)
+    assert acquisition.loss_event == loss, "loss event %s" % acquisition.loss_event
+    assert acquisition.state == ("search" if loss else "track"), "state %s" % acquisition.state
+    if not loss:
+        held = acquisition.pilot_power
+        assert dumps_from(acquisition, set_cycle + model.CORE_RESET_SAMPLES) == [], "dump while the samples stop"
+        acquisition.release("core")
+        for n in range(release_cycle, release_cycle + window):
+            acquisition.step(n, ramp(n), True, False)
+        assert acquisition.pilot_power != held, "no dump after the release"
+
+
+def check_power_reset(kind, cleared):
+    acquisition = model.Acquisition(model.LoopSettings())
+    acquisition.track_enable = True
+    acquisition.handover(0, model.NOMINAL_WORD)
+    for n in range(40):
+        acquisition.step(n, (3000, 1000), True, False)
+    before = acquisition.pilot_power
+    v_i, v_q = model.rotate((3000, 1000), 0)
+    assert before == v_i ** 2 + v_q ** 2, "power %d" % before
+    acquisition.reset(kind)
+    assert acquisition.pilot_power == (0 if cleared else before), "PILOT_POWER %d after the %s reset" % (
+        acquisition.pilot_power, kind)
+
+
+# LOSS_THRESHOLD at its maximum and LOSS_COUNT at 1, so the first dump, made at the last sample
+# of the first window, decides a loss if it is compared. The loop leaves TRACK `after` edges later,
+# at the edge that sees track_enable cleared or the search start, or at the edge B of the
+# soft_rst_bb write. A dump is compared three edges after its last sample. track_enable stays 1
+# through the baseband reset, so its release starts a search.
+def check_exit_edge(window, after, how, loss, ignored):
+    settings = model.LoopSettings(window=window, loss_threshold=0xFFFFFFFF, loss_count=1)
+    acquisition = model.Acquisition(settings)
+    acquisition.track_enable = True
+    acquisition.handover(-1, model.NOMINAL_WORD)
+    exit_cycle = window - 1 + after
+    for n in range(exit_cycle + 3 * window + 10):
+        acquisition.step(n, ramp(n), how != "track_enable" or n < exit_cycle,
+                         how == "search_start" and n == exit_cycle)
+        if how == "bb" and n == exit_cycle:
+            acquisition.reset("bb")
+    assert acquisition.loss_event == loss, "loss event %s" % acquisition.loss_event
+    assert acquisition.start_ignored == ignored, "start ignored %s" % acquisition.start_ignored
+    state = "idle" if how == "track_enable" and not loss else "search"
+    assert acquisition.state == state, "state %s" % acquisition.state
+    causes = [value for _, kind, value in acquisition.log if kind == "search_start"]
+    if how == "search_start" and not loss:
+        assert causes == ["search_start"], "searches %s" % causes
+
+
+# As above, with the loop's own counts: the dumps after the first, the losses and the ignored
+# starts. An exit at the edge that decides the loss leaves TRACK one edge before the loss would,
+# so the tail is a sample shorter, and a baseband reset at the edge of the second loss of a
+# window of 1 clears the start that it would have ignored.
+def check_exit_counts(window, after, how, dumps, losses, ignored):
+    settings = model.LoopSettings(window=window, loss_threshold=0xFFFFFFFF, loss_count=1)
+    acquisition = model.Acquisition(settings)
+    acquisition.track_enable = True
+    acquisition.handover(-1, model.NOMINAL_WORD)
+    exit_cycle = window - 1 + after
+    for n in range(exit_cycle + 40):
+        acquisition.step(n, (3000, 1000), how != "track_enable" or n < exit_cycle,
+                         how == "search_start" and n == exit_cycle)
+        if how == "bb" and n == exit_cycle:
+            acquisition.reset("bb")
+    kinds = [kind for _, kind, _ in acquisition.log]
+    counts = [kinds.count(kind) for kind in ("dump", "loss", "start_ignored")]
+    assert counts == [dumps + 1, losses, ignored], "dumps, losses and ignored starts %s" % counts
+
+
+# With a window of 1 the dump after the one that decides a loss is compared at the edge where
+# the loop leaves TRACK, and with LOSS_COUNT at 1 it signals a second loss during the search.
+def check_second_loss(window, count, losses, ignored):
+    settings = model.LoopSettings(window=window, loss_threshold=0xFFFFFFFF, loss_count=count)
+    acquisition = model.Acquisition(settings)
+    acquisition.track_enable = True
+    acquisition.handover(-1, model.NOMINAL_WORD)
+    for n in range(40):
+        acquisition.step(n, ramp(n), True, False)
+    found = [cycle for cycle, kind, _ in acquisition.log if kind == "loss"]
+    assert len(found) == losses, "losses at %s" % found
+    assert acquisition.start_ignored == ignored, "start ignored %s" % acquisition.start_ignored
+    assert acquisition.state == "search", "state %s" % acquisition.state
+
+
+# soft_rst_core set with 5 samples of the first window missing, so the samples on their way
+# complete it at the fifth edge of the hold; with no exit the loss leaves TRACK at the ninth
+def check_core_exit(after, how, loss, ignored):
+    settings = model.LoopSettings(window=16, loss_threshold=0xFFFFFFFF, loss_count=1)
+    acquisition = model.Acquisition(settings)
+    acquisition.track_enable = True
+    acquisition.handover(-1, model.NOMINAL_WORD)
+    for n in range(11):
+        acquisition.step(n, ramp(n), True, False)
+    acquisition.reset("core")
+    exit_cycle = 15 + after
+    for n in range(11, 80):
+        acquisition.step(n, ramp(n), how != "track_enable" or n < exit_cycle,
+                         how == "search_start" and n == exit_cycle)
+    dumps = [value for _, kind, value in acquisition.log if kind == "dump"]
+    assert len(dumps) == 1, "%d dumps" % len(dumps)
+    assert acquisition.loss_event == loss, "loss event %s" % acquisition.loss_event
+    assert acquisition.start_ignored == ignored, "start ignored %s" % acquisition.start_ignored
+
+
 def check_coefficient_sets(sets, taps):
     for values in sets:
         assert len(values) == taps, "length %d" % len(values)
@@ -189,6 +357,71 @@ def test_loss_threshold():
     check_loss_threshold(model.LoopSettings(), False)
 
 
+def test_loss_tail():
+    for window, tail_dumps in ((16, 0), (9, 0), (8, 1), (5, 1), (4, 2), (2, 4), (1, 8)):
+        check_loss_tail(window, tail_dumps)
+
+
+def test_power_reset():
+    for kind, cleared in (("pin", True), ("bb", True), ("core", False), ("out", False)):
+        check_power_reset(kind, cleared)
+
+
+EXIT_CASES = ((16, 0, 1), (16, 4, 1), (16, 5, 0), (16, 15, 0), (9, 4, 1), (8, 5, 0), (5, 4, 1), (4, 3, 1),
+              (4, 0, 2), (2, 1, 2), (1, 0, 5))
+
+
+def test_exit_tail():
+    for how in ("track_enable", "search_start"):
+        for window, missing, tail_dumps in EXIT_CASES:
+            check_exit_tail(window, missing, how, tail_dumps)
+
+
+def test_core_hold():
+    for window, missing, drained_dumps, loss in ((16, 5, 1, True), (16, 6, 0, False), (8, 5, 1, True),
+                                                 (8, 8, 0, False), (2, 2, 1, True), (1, 1, 1, True)):
+        check_core_hold(window, missing, drained_dumps, loss)
+    settings = model.LoopSettings(window=16)
+    acquisition = tracking(settings, 40)
+    held = acquisition.pilot_power
+    acquisition.reset("core")
+    for n in range(40, 600):
+        acquisition.step(n, ramp(n), True, False)
+    assert acquisition.pilot_power == held and acquisition.state == "track", "soft_rst_core held past LOSS_COUNT dumps"
+
+
+def test_exit_edges():
+    for window in (16, 4, 2):
+        for after in range(6):
+            loss = after >= 3
+            check_exit_edge(window, after, "track_enable", loss, False)
+            check_exit_edge(window, after, "search_start", loss, after in (3, 5))
+            check_exit_edge(window, after, "bb", loss, False)
+
+
+EXIT_COUNTS = ((8, 3, "track_enable", 0, 1, 0), (8, 4, "track_enable", 1, 1, 0), (8, 3, "search_start", 0, 1, 1),
+               (8, 4, "search_start", 1, 1, 0), (8, 5, "search_start", 1, 1, 1), (8, 4, "bb", 0, 1, 0),
+               (1, 3, "track_enable", 7, 1, 0), (1, 4, "track_enable", 8, 2, 1), (1, 3, "search_start", 7, 1, 1),
+               (1, 4, "search_start", 8, 2, 1), (1, 3, "bb", 3, 1, 0), (1, 4, "bb", 4, 2, 0), (1, 5, "bb", 5, 2, 1))
+
+
+def test_exit_counts():
+    for case in EXIT_COUNTS:
+        check_exit_counts(*case)
+
+
+def test_second_loss():
+    for window, count, losses, ignored in ((1, 1, 2, True), (1, 2, 1, False), (2, 1, 1, False)):
+        check_second_loss(window, count, losses, ignored)
+
+
+def test_core_exit():
+    for after in range(6):
+        check_core_exit(after, "track_enable", after >= 3, False)
+        check_core_exit(after, "search_start", after >= 3, after in (3, 5))
+    check_core_exit(40, "none", True, False)
+
+
 def test_coefficient_sets():
     for taps in coefficients.TAPS_RANGE:
         check_coefficient_sets(coefficients.coefficient_sets(taps), taps)
@@ -209,6 +442,24 @@ BAD_INPUTS = [
     ("pull in", check_pull_in, (model.LoopSettings(kp_shift=12, ki_shift=20), 2048, 3.0)),
     ("loss threshold near the noise", check_loss_threshold, (model.LoopSettings(loss_threshold=0x100), False)),
     ("loss threshold above the pilot", check_loss_threshold, (model.LoopSettings(loss_threshold=0x100000), True)),
+    ("no dump after the loss", check_loss_tail, (8, 0)),
+    ("a dump after the loss with a long window", check_loss_tail, (16, 1)),
+    ("power kept by the baseband reset", check_power_reset, ("bb", False)),
+    ("power cleared by the core reset", check_power_reset, ("core", True)),
+    ("no dump from the pipe after track_enable is cleared", check_exit_tail, (16, 4, "track_enable", 0)),
+    ("a dump from the pipe with five samples missing", check_exit_tail, (16, 5, "search_start", 1)),
+    ("no dump from the samples on their way at soft_rst_core", check_core_hold, (16, 5, 0, False)),
+    ("a dump with six samples missing at soft_rst_core", check_core_hold, (16, 6, 1, True)),
+    ("a loss from a dump two edges before track_enable is cleared", check_exit_edge,
+     (16, 2, "track_enable", True, False)),
+    ("no loss from a dump three edges before a search start", check_exit_edge, (4, 3, "search_start", False, False)),
+    ("a start flagged at the edge where a loss leaves TRACK", check_exit_edge, (16, 4, "search_start", True, True)),
+    ("a loss from a dump two edges before soft_rst_bb", check_exit_edge, (16, 2, "bb", True, False)),
+    ("one loss with a window of 1", check_second_loss, (1, 1, 1, False)),
+    ("the loss's whole tail after a search start at the edge that decides it", check_exit_counts,
+     (8, 3, "search_start", 1, 1, 1)),
+    ("an ignored start after soft_rst_bb at the second loss", check_exit_counts, (1, 4, "bb", 4, 2, 1)),
+    ("a loss from the drained dump one edge before a search start", check_core_exit, (1, "search_start", True, True)),
     ("coefficient sets", check_coefficient_sets, ([[0] * 30 + [2] * 5 + [0] * 30] * 3, 65)),
 ]
 
