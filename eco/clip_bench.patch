diff --git a/design.json b/design.json
index bfaf176..b23d061 100644
--- a/design.json
+++ b/design.json
@@ -46,7 +46,8 @@
       "+test=pass_writes +seed=6",
       "+test=access_rules +seed=7",
       "+test=fifo_errors +seed=8",
-      "+test=resets +seed=9"
+      "+test=resets +seed=9",
+      "+test=clip +seed=10"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/model/gen_cases.py b/model/gen_cases.py
index ae5e0fe..12e5f15 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -33,15 +33,22 @@ OP_TRIGGER_AFTER_PASS = 15
 
 READ_EXACT, READ_UPDATE_CYCLES, READ_EITHER, READ_TABLE_IN_PASS = 0, 1, 2, 3
 READ_ID, READ_WRITE_IN_PASS, READ_STATUS_IN_PASS, READ_CUT = 4, 5, 6, 7
-READ_REFLECTOR_IN_PASS = 8
+READ_REFLECTOR_IN_PASS, READ_FLAG = 8, 9
 
 FLAG_EXACT, FLAG_SKIP, FLAG_EXACT_OR_ZERO = 0, 1, 2
 FLAG_CODE = {"exact": FLAG_EXACT, "skip": FLAG_SKIP, "exact_or_zero": FLAG_EXACT_OR_ZERO}
 
 SIDE_CORE, SIDE_DAC = 0, 1
-PATTERN_SEEN_THEN_HELD, PATTERN_REFUSED_BLOCK, PATTERN_BEFORE_THEN_AFTER = 0, 1, 2
+PATTERN_SEEN_THEN_HELD, PATTERN_REFUSED_BLOCK, PATTERN_BEFORE_THEN_AFTER, PATTERN_KEPT_THEN_CLEARED = 0, 1, 2, 3
 NEVER = 0x7FFFFFFF
 
+# The word of sample n sets STATUS.OUTPUT_CLIPPED between cycles 3n - 12 and 3n + 96 of the
+# command axis. Core edge 3n takes the sample and the word reaches dac_d within 16 sample
+# periods of its ADC edge, and the margins cover the alignment error until a lock.
+CLIP_SET = (-12, 96)
+# what a word does to the bit (None where it is not known)
+QUIET, CLEAN, CLIPS = "quiet", "clean", "clips"
+
 
 def ns_ticks(ns):
     return ns * TICKS / CYCLE_NS
@@ -80,6 +87,7 @@ class Epoch:
         self.shift_changes = []
         self.gap = None
         self.end = None
+        self.cuts = []
 
     def cal_swap(self, delta):
         edge = self.trigger_edge - delta
@@ -127,6 +135,10 @@ class Case:
         self.fifo = {"adc": None, "dac": None}
         self.open_segment = None
         self.lenient_marks = True
+        self.adc_plan = None
+        self.status_reads = []
+        self.clip_clears = []
+        self.clip_intent = {}
 
     # time and commands
 
@@ -251,6 +263,8 @@ class Case:
             self.sine_log.append((int(math.ceil(window[1] / 3)) + 1, lane, index, data))
         old = regs.control
         regs.write(address, data)
+        if address == m.ADDR_STATUS and data & m.OUTPUT_CLIPPED:
+            self.clip_clears.append(window)
         if address == m.ADDR_OUTPUT_SHIFT and self.epoch is not None:
             self.epoch.shift_changes.append((window, regs.output_shift))
         if address == m.ADDR_CONTROL:
@@ -275,7 +289,9 @@ class Case:
         window = (asked, asked + ANSWER_CYCLES)
         if expect is None:
             expect, data_mask, status = self.expected_read(address, window, data_mask)
-        self.command(OP_READ, address, mode, status, status_mask, expect, data_mask, alt, group)
+        index = self.command(OP_READ, address, mode, status, status_mask, expect, data_mask, alt, group)
+        if address == m.ADDR_STATUS:
+            self.status_reads.append((index, window))
         if not in_pass:
             self.reads.append((window, address))
         self.spi_done(start, 64, background)
@@ -473,6 +489,7 @@ class Case:
     def power_up(self, low_cycles=60, first_frame=(m.ADDR_BEAT_SLOPE, 0x5A3C)):
         self.command(OP_PIN_RESET, low_cycles * TICKS, time=0)
         self.t = low_cycles * TICKS
+        self.clip_clears.append((0, low_cycles + 1))
         self.valid_from = sample_of(self.t) + 10
         self.fifo_set("adc", True, self.cycle() + FIFO_SETTLE)
         self.fifo_set("dac", True, self.cycle() + FIFO_SETTLE)
@@ -484,7 +501,11 @@ class Case:
 
     def pin_reset(self, low_cycles=30, first_frame=(m.ADDR_BEAT_SLOPE, 0x1234)):
         self.command(OP_PIN_RESET, low_cycles * TICKS)
+        start = self.cycle()
         self.t += low_cycles * TICKS
+        self.clip_clears.append((start, self.cycle() + 1))
+        if self.epoch is not None:
+            self.epoch.cuts.append(("pin", start, self.cycle() + 1))
         self.regs.reset()
         self.shadow = [m.Shadow() for _ in range(self.reflectors)]
         self.active = [m.Shadow() for _ in range(self.reflectors)]
@@ -540,7 +561,10 @@ class Case:
 
     def adc_data(self, first, last):
         for j in range(first, last):
-            self.x[j] = (self.data_rng.randint(-2048, 2047), self.data_rng.randint(-2048, 2047))
+            if self.adc_plan:
+                self.x[j] = self.adc_plan(j)
+            else:
+                self.x[j] = (self.data_rng.randint(-2048, 2047), self.data_rng.randint(-2048, 2047))
 
     def finish(self, extra_samples=60):
         end = sample_of(self.t) + extra_samples
@@ -561,6 +585,7 @@ class Case:
         self.read(m.ADDR_STATUS)
         released = self.control(m.RUN)[0]
         self.fifo_set("dac", True, released[1] + FIFO_SETTLE)
+        self.epoch.cuts.append(("disturb", asserted[0], released[1] + FIFO_SETTLE))
         self.first_frames(m.reflector_address(0, m.PHASE_STEP), self.regs.fields[0][m.PHASE_STEP])
         segment["a_end"] = (int(TICKS * asserted[1]) + 2 * SAMPLE_TICKS, SIDE_DAC)
         segment["b_end"] = (int(TICKS * released[1]) + 30 * SAMPLE_TICKS, SIDE_DAC)
@@ -577,6 +602,7 @@ class Case:
         self.read(m.ADDR_STATUS)
         released = self.control(m.RUN)[0]
         self.fifo_set("adc", True, released[1] + FIFO_SETTLE)
+        self.epoch.cuts.append(("disturb", asserted[0], released[1] + FIFO_SETTLE))
         self.first_frames(m.reflector_address(1, m.PHASE_STEP), self.regs.fields[1][m.PHASE_STEP])
         gap = {"from": int(asserted[0] // 3) - 1,
                "zero_from": int(math.ceil(asserted[1] / 3)) + 2,
@@ -612,6 +638,7 @@ class Case:
             self.apply_write(m.ADDR_CONTROL, m.RUN | m.CORE_RESET, asserted)
             assert edge + 4 <= asserted[0] and asserted[1] <= edge + 30
         self.epoch.end = int(math.ceil(asserted[1] / 3)) + 40
+        self.epoch.cuts.append(("core", asserted[0], asserted[1]))
         segment["a_end"] = (int(math.ceil(asserted[1] / 3)) + 2, SIDE_CORE)
         self.silence()
         self.passes = []
@@ -629,11 +656,11 @@ class Case:
         self.wait(PASS_BOUND + 20)
         return segment
 
-    def pin_reset_segment(self, low_cycles=30):
+    def pin_reset_segment(self, low_cycles=30, first_frame=(m.ADDR_BEAT_SLOPE, 0x1234)):
         segment = self.segment("recal")
         self.epoch.end = sample_of(self.t) + 40
         segment["a_end"] = (sample_of(self.t) + 2, SIDE_CORE)
-        self.pin_reset(low_cycles)
+        self.pin_reset(low_cycles, first_frame)
         return segment
 
     def adc_stop(self, periods):
@@ -656,7 +683,10 @@ class Case:
         return segment
 
     def disturbance(self, start, periods):
+        # the samples after the epoch's end are taken as silent
+        assert all(s.gain == 0 for s in self.active), "%s: a clock fault needs silent lanes" % self.name
         end = start + SAMPLE_TICKS * (periods + 24)
+        self.epoch.cuts.append(("disturb", start / TICKS, end / TICKS + FIFO_SETTLE))
         self.command(OP_ZERO, end)
         self.fifo_set("adc", True, end / TICKS + FIFO_SETTLE)
         self.fifo_set("dac", True, end / TICKS + FIFO_SETTLE)
@@ -666,6 +696,7 @@ class Case:
     def adc_hold(self):
         # the ADC clock stops from the next sample period until adc_release, which sets the
         # length of the stop and of its zero window once the traffic inside it is known
+        assert self.epoch is None
         self.hold_start = self.t
         self.hold_commands = (self.command(OP_ADC_STOP, 0), self.command(OP_ZERO, 0))
 
@@ -743,6 +774,7 @@ def simulate(case, epoch, delta, first, stop, variant_shift=None):
     shift_steps, shift_masks = change_masks(epoch.shift_changes, epoch.shift)
     masks = run_masks + shift_masks
     entries = []
+    clips = {}
     unexplained = []
     for n in range(epoch.table_from, stop):
         while log and log[0][0] <= n:
@@ -760,25 +792,34 @@ def simulate(case, epoch, delta, first, stop, variant_shift=None):
             kind = "skip"
         if n >= first:
             entries.append((kind, i, q))
+            if all(a.gain == 0 for a in lanes.active) or not (masked or value_at(run_steps, n)):
+                clips[n] = QUIET
+            elif not masked and lanes.clipped is not None:
+                clips[n] = CLIPS if lanes.clipped else CLEAN
+            else:
+                clips[n] = None
     assert not unexplained, "%s: words at samples %d to %d depend on unknown data" % (
         case.name, unexplained[0], unexplained[-1])
-    return entries, lanes.used_words
+    return entries, lanes.used_words, clips
 
 
 def build_expectation(case):
     expect = Expectation(case)
     used = set()
+    case.clip_states = {}
     for epoch in case.epochs:
         segment = epoch.segment
         stop = epoch.end
-        main, words = simulate(case, epoch, epoch.candidates[0], epoch.main_from, stop)
+        main, words, clips = simulate(case, epoch, epoch.candidates[0], epoch.main_from, stop)
         used |= words
-        other, _ = simulate(case, epoch, epoch.candidates[-1], epoch.main_from, stop)
+        other, _, other_clips = simulate(case, epoch, epoch.candidates[-1], epoch.main_from, stop)
         assert main == other, "%s: words after the first chirp depend on the alignment" % case.name
+        merge_clips(clips, other_clips)
         main_id = expect.add_table(epoch.main_from, main)
         g_low, g_high = FIRST_G if epoch.first else RECAL_G
         for delta in epoch.candidates:
-            entries, words = simulate(case, epoch, delta, epoch.table_from, epoch.main_from)
+            entries, words, early_clips = simulate(case, epoch, delta, epoch.table_from, epoch.main_from)
+            merge_clips(clips, early_clips)
             used |= words
             table = expect.add_table(epoch.table_from, entries, follow=main_id)
             if epoch.first:
@@ -788,17 +829,81 @@ def build_expectation(case):
         check_unique(case, epoch, segment, expect)
         if epoch.gap is not None:
             gap_segment = epoch.gap["segment"]
+            gap_clips = {}
             for shift in (-1, 0, 1):
-                entries, words = simulate(case, epoch, epoch.candidates[0], epoch.gap["from"], stop, shift)
+                entries, words, shift_clips = simulate(case, epoch, epoch.candidates[0], epoch.gap["from"], stop, shift)
+                merge_clips(gap_clips, shift_clips)
                 used |= words
                 table = expect.add_table(epoch.gap["from"], entries)
                 gap_segment["variants"].append((table, 1, 0, 1, 0, 0, shift, 0))
+            clips.update(gap_clips)
+        cut_clips(epoch, clips)
+        merge_clips(case.clip_states, clips)
     for segment in case.segments:
         if segment["kind"] == "dac":
             segment["variants"] = [(NEVER, 1, 0, 1, -1, 1, 0, 1)]
     return expect, used
 
 
+def merge_clips(states, more):
+    for n, state in more.items():
+        if n not in states or states[n] == state:
+            states[n] = state
+        elif {states[n], state} <= {QUIET, CLEAN}:
+            states[n] = CLEAN
+        else:
+            states[n] = None
+
+
+def cut_clips(epoch, states):
+    # A chip reset clears the bit and stops the words. A core reset stops them, and words
+    # made around it may or may not reach the DAC FIFO. Other resets and clock faults leave
+    # unknown which words enter it, unless the lanes are silent.
+    for kind, start, end in epoch.cuts:
+        for n in states:
+            early, late = 3 * n + CLIP_SET[0], 3 * n + CLIP_SET[1]
+            if late < start or states[n] == QUIET:
+                continue
+            if kind == "pin" or (kind == "core" and early > end):
+                states[n] = QUIET
+            elif early <= end:
+                states[n] = None
+
+
+def resolve_status(case):
+    # STATUS.OUTPUT_CLIPPED of every STATUS read, from the words since the last clear of the
+    # bit: 1 when a clipped word surely sets it between that clear and the read, 0 when no
+    # word can, else unchecked
+    counts = {1: 0, 0: 0, None: 0}
+    for index, window in case.status_reads:
+        args = case.commands[index][2]
+        if not args[5] & m.OUTPUT_CLIPPED:
+            continue
+        clear = max(c for c in case.clip_clears if c[0] < window[0])
+        first = int((clear[0] - CLIP_SET[1]) // 3)
+        last = int(-(-(window[1] - CLIP_SET[0]) // 3))
+        surely = possibly = False
+        for n in range(first, last + 1):
+            state = case.clip_states.get(n, QUIET)
+            early, late = 3 * n + CLIP_SET[0], 3 * n + CLIP_SET[1]
+            if state == CLIPS and early > clear[1] and late < window[0]:
+                surely = True
+            if state in (CLIPS, None) and late >= clear[0] and early <= window[1]:
+                possibly = True
+        value = 1 if surely else 0 if not possibly else None
+        if index in case.clip_intent:
+            assert value == case.clip_intent[index], "%s: STATUS read %d gives OUTPUT_CLIPPED %s, not %d" % (
+                case.name, index, value, case.clip_intent[index])
+        if value is None:
+            args[5] &= ~m.OUTPUT_CLIPPED
+        elif value:
+            args[4] |= m.OUTPUT_CLIPPED
+        else:
+            args[4] &= ~m.OUTPUT_CLIPPED
+        counts[value] += 1
+    return counts
+
+
 def check_unique(case, epoch, segment, expect):
     # no two alignments may produce the same words up to the lock
     g_low, g_high = FIRST_G if epoch.first else RECAL_G
@@ -1465,6 +1570,160 @@ def dr2_sine_word(lane, index):
     return rng.randrange(1 << 32)
 
 
+# output clipping
+
+# RCS points of 0x8000 give gain = GAIN / 4, and at phase 0 the clean table gives c_re = gain - 1
+# and c_im = 0. Reflector 0 at tap 0 and reflector 1 at tap 1 then make word n
+# v = (32 x[n] + 5 x[n - 1] + 4) >> 3, for I and Q alike.
+CLIP_SHIFT = 3
+CLIP_GAINS = (132, 24)
+# background samples stay within this, so that no word clips at any phase
+CLIP_QUIET = 800
+
+
+def clip_pair(total):
+    # samples (x[n - 1], x[n]) whose sum 32 x[n] + 5 x[n - 1] is total
+    for now in sorted(range(-2048, 2048), key=lambda a: abs(total - 32 * a)):
+        before, rest = divmod(total - 32 * now, 5)
+        if not rest and abs(before) <= 1000:
+            return before, now
+    raise AssertionError("no samples sum to %d" % total)
+
+
+def clip(case):
+    background = random.Random(31)
+    loud = random.Random(37)
+    planned = {}
+    case.adc_plan = lambda j: planned.get(j) or (background.randint(-CLIP_QUIET, CLIP_QUIET),
+                                                 background.randint(-CLIP_QUIET, CLIP_QUIET))
+
+    def word(n, i_total, q_total):
+        (i_before, i_now), (q_before, q_now) = clip_pair(i_total), clip_pair(q_total)
+        planned[n - 1] = (i_before, q_before)
+        planned[n] = (i_now, q_now)
+
+    def clipping(first, last, i_sign, q_sign):
+        for j in range(first, last + 1):
+            planned[j] = tuple(sign * loud.randint(1950, 2047) if sign else loud.randint(-800, 800)
+                               for sign in (i_sign, q_sign))
+
+    def clear():
+        # the first sample whose word can only set the bit after this clear
+        window = case.write(m.ADDR_STATUS, m.OUTPUT_CLIPPED)[0]
+        return int((window[1] - CLIP_SET[0]) // 3) + 1
+
+    def check(last, value):
+        # a STATUS read once the word of sample last has surely reached the DAC FIFO
+        case.at(max(case.t, case.spi_free, TICKS * (3 * last + CLIP_SET[1] + 1) - ns_ticks(25 + 50 * 15)))
+        case.clip_intent[len(case.commands)] = value
+        case.read(m.ADDR_STATUS)
+
+    def expect_since(reads, value):
+        for index, _ in case.status_reads[reads:]:
+            case.clip_intent[index] = value
+
+    def settle():
+        first = case.next_sample(2)
+        case.at(TICKS * (3 * first + CLIP_SET[1] + 1))
+        return first
+
+    def turn(doppler, phase):
+        for r in reflectors:
+            case.write(m.reflector_address(r, m.DOPPLER), doppler)
+            case.write(m.reflector_address(r, m.PHASE), phase)
+
+    def chirps():
+        # the second chirp brings in what the registers hold now
+        for index in range(2):
+            case.chirp(case.next_sample(10), 0)
+            after_pass(case)
+
+    def start(segment=None):
+        # a turning phase for the calibration, then phase 0
+        case.calibrate(segment)
+        after_pass(case)
+        turn(0, 0)
+        chirps()
+
+    case.power_up()
+    case.load_tables()
+    reflectors = {r: dict(config=1, range=(r << 15), az=(4 << 11), el=(2 << 13), doppler=0x40000000,
+                          gain=gain, phase=0x10000000) for r, gain in enumerate(CLIP_GAINS)}
+    configure(case, CLIP_SHIFT, 0, reflectors)
+    start_run(case)
+    start()
+    check(case.next_sample(0), 0)
+
+    # single words just over, far over and exactly on the limits (65531 and -65540 round to
+    # 8191 and -8192, 65532 and -65541 to 8192 and -8193)
+    groups = (([(65532, 0)], 1), ([(-65541, 0)], 1), ([(0, 65532)], 1), ([(0, -65541)], 1),
+              ([(70000, -70000)], 1), ([(-65541, 65532)], 1),
+              ([(65531, -65540), (-65540, 65531)], 0), ([(65531, 65531), (-65540, -65540)], 0))
+    for words, value in groups:
+        first = clear()
+        for index, (i_total, q_total) in enumerate(words):
+            word(first + 1 + 3 * index, i_total, q_total)
+        last = first + 1 + 3 * (len(words) - 1)
+        check(last, value)
+        if value:
+            case.write(m.ADDR_STATUS, 0x3F)
+            check(last, 1)
+
+    # a clear while every word clips, then one after they stop
+    first = settle()
+    check(clear(), 1)
+    last = case.next_sample(0)
+    clipping(first - 30, last, 1, -1)
+    case.at(TICKS * (3 * last + CLIP_SET[1] + 1))
+    check(clear(), 0)
+
+    # a clear swept in steps of one cycle across one clipped word, from surely before its
+    # earliest set to surely after its latest
+    write_tail = ns_ticks(25 + 50 * 47)
+    for offset in range(-14, 53):
+        n = case.sample_after(write_tail - TICKS * offset, 1)
+        word(n, 70000, 0)
+        case.write(m.ADDR_STATUS, m.OUTPUT_CLIPPED, at=TICKS * (3 * n + offset) + 10 - write_tail)
+        index = len(case.commands)
+        case.read(m.ADDR_STATUS, mode=READ_FLAG, alt=m.OUTPUT_CLIPPED, group=5 | ((offset & 0xFFFFFF) << 8))
+        case.commands[index][2][5] &= ~m.OUTPUT_CLIPPED
+    case.pattern(5, PATTERN_KEPT_THEN_CLEARED)
+
+    # each reset alone while the words clip: only rst_n clears the bit. Reflector 0 alone
+    # (v = 5 x[n]), since the words around an ADC reset are modelled for one tap only.
+    case.write(m.reflector_address(1, m.CONFIG), 0)
+    case.write(m.reflector_address(0, m.GAIN), 164)
+    chirps()
+    first = settle()
+    reads = len(case.status_reads)
+    check(first, 1)
+    case.dac_reset()
+    check(first, 1)
+    case.adc_reset()
+    check(first, 1)
+    # the first pass after the core reset fills a turning phase for the calibration
+    turn(0x40000000, 0x10000000)
+    segment = case.core_reset()
+    check(first, 1)
+    expect_since(reads, 1)
+    clipping(first - 30, sample_of(case.t), -1, 0)
+    check(clear(), 0)
+    start(segment)
+    first = settle()
+    check(first, 1)
+    segment = case.pin_reset_segment(first_frame=None)
+    clipping(first - 30, sample_of(case.t) + 10, 1, 1)
+    case.clip_intent[len(case.commands)] = 0
+    case.read(m.ADDR_STATUS)
+    configure(case, CLIP_SHIFT, 0, reflectors)
+    start_run(case)
+    start(segment)
+    first = clear()
+    word(first + 1, 0, 70000)
+    check(first + 1, 1)
+    case.finish()
+
+
 CASES = {
     "workload": (workload, {"rcs_value": random_rcs(21)}),
     "moving": (moving, {"rcs_value": random_rcs(22)}),
@@ -1475,6 +1734,7 @@ CASES = {
     "resets": (resets, {"rcs_value": random_rcs(27)}),
     "fifo_errors": (fifo_errors, {"rcs_value": random_rcs(28)}),
     "dr2_tables": (dr2_tables, {"rcs_value": random_rcs(29, 0, 65535), "sine_word": dr2_sine_word}),
+    "clip": (clip, {"rcs_value": lambda index: 0x8000}),
 }
 
 
@@ -1498,6 +1758,7 @@ def build(name):
     case.adc_data(first, case.epoch.end + 64)
     expect, used_again = build_expectation(case)
     assert used_again <= used, "%s: sine words used beyond the loaded set" % name
+    case.clip_counts = resolve_status(case)
     return case, expect
 
 
@@ -1513,7 +1774,9 @@ def main():
         path = os.path.join(options.out, name + ".txt")
         write_case(case, expect, path)
         end_us = case.t / TICKS * CYCLE_NS / 1000
-        print("%-18s %7.1f us  %6d commands  %7d pool words" % (name, end_us, len(case.commands), len(case.pool)))
+        counts = case.clip_counts
+        print("%-18s %7.1f us  %6d commands  %7d pool words  OUTPUT_CLIPPED %d set %d clear %d unchecked" % (
+            name, end_us, len(case.commands), len(case.pool), counts[1], counts[0], counts[None]))
 
 
 if __name__ == "__main__":
diff --git a/model/ramie_model.py b/model/ramie_model.py
index a842f0d..f913143 100644
--- a/model/ramie_model.py
+++ b/model/ramie_model.py
@@ -33,6 +33,7 @@ DAC_UNDERFLOW = 1 << 2
 DAC_OVERFLOW = 1 << 3
 TRIGGER_OVERRUN = 1 << 4
 TABLE_REFUSED = 1 << 5
+OUTPUT_CLIPPED = 1 << 6
 PASS_BUSY = 1 << 8
 ADC_FIFO_RUNNING = 1 << 9
 DAC_FIFO_RUNNING = 1 << 10
@@ -101,10 +102,18 @@ def product(i, q, c_re, c_im):
     return i * c_re - q * c_im, i * c_im + q * c_re
 
 
-def scale_output(total, shift):
+def round_output(total, shift):
     if shift:
         total = (total + (1 << (shift - 1))) >> shift
-    return max(-8192, min(8191, total))
+    return total
+
+
+def scale_output(total, shift):
+    return max(-8192, min(8191, round_output(total, shift)))
+
+
+def clipped(total, shift):
+    return not -8192 <= round_output(total, shift) <= 8191
 
 
 def third_of(increment):
@@ -214,7 +223,7 @@ class Registers:
         elif address == ADDR_BEAT_SLOPE:
             self.beat_slope = data & MASK16
         elif address == ADDR_STATUS:
-            self.sticky &= ~data & 0x3F
+            self.sticky &= ~data & 0x7F
         elif address == ADDR_OVERRUN_COUNT:
             self.overrun_count = 0
         elif address == ADDR_REFLECTOR_FLAGS:
@@ -302,6 +311,7 @@ class Lanes:
         self.active = [Shadow() for _ in range(registers.reflectors)]
         self.phase = [0] * registers.reflectors
         self.used_words = set()
+        self.clipped = False
 
     def clear(self):
         self.active = [Shadow() for _ in self.active]
@@ -314,12 +324,16 @@ class Lanes:
     def step(self, sample_at, run, shift):
         # sample_at(tap) gives (i, q), None, or ("maybe_zero", i, q) for a word that may be zero
         result = self.evaluate(sample_at, run, shift)
+        if self.clipped:
+            self.registers.sticky |= OUTPUT_CLIPPED
         for r, active in enumerate(self.active):
             if self.phase[r] is not None:
                 self.phase[r] = (self.phase[r] + active.inc) & MASK32
         return result
 
     def evaluate(self, sample_at, run, shift):
+        # clipped is None where the word is not known
+        self.clipped = False
         if not run:
             return ("exact", 0, 0)
         total_re = total_im = 0
@@ -351,11 +365,14 @@ class Lanes:
             total_re += y_re
             total_im += y_im
         if unknown:
+            self.clipped = None
             return ("skip", 0, 0)
         i = scale_output(total_re, shift)
         q = scale_output(total_im, shift)
+        self.clipped = clipped(total_re, shift) or clipped(total_im, shift)
         if maybe_zero is not None:
             # every contribution comes from one delay-line word that may be zero
             only_one_tap = all(a.gain == 0 or a.tap == maybe_zero for a in self.active)
+            self.clipped = None if self.clipped or not only_one_tap else False
             return ("exact_or_zero", i, q) if only_one_tap else ("skip", 0, 0)
         return ("exact", i, q)
diff --git a/model/test_ramie_model.py b/model/test_ramie_model.py
index 2e58e28..ff06996 100644
--- a/model/test_ramie_model.py
+++ b/model/test_ramie_model.py
@@ -172,6 +172,52 @@ def test_status_write_one_to_clear():
     assert regs.read(m.ADDR_OVERRUN_COUNT) == 0
 
 
+def test_output_clipped_limits():
+    # 65531 and -65540 round to 8191 and -8192 at a shift of 3, one more each way clips
+    assert not m.clipped(65531, 3) and m.scale_output(65531, 3) == 8191
+    assert m.clipped(65532, 3) and m.scale_output(65532, 3) == 8191
+    assert not m.clipped(-65540, 3) and m.scale_output(-65540, 3) == -8192
+    assert m.clipped(-65541, 3) and m.scale_output(-65541, 3) == -8192
+    assert not m.clipped(8191, 0) and not m.clipped(-8192, 0)
+    assert m.clipped(8192, 0) and m.clipped(-8193, 0)
+
+
+def test_output_clipped_sticky():
+    regs = m.Registers(1)
+    regs.sine[0][0] = 0x7FFF
+    lanes = m.Lanes(regs)
+    lanes.active[0] = m.Shadow(tap=0, gain=32767)
+    # c = (32766, 0): I of 256 gives v = 1024 at a shift of 13, Q of -2049 clips it
+    assert lanes.step(lambda tap: (256, 0), True, 13) == ("exact", 1024, 0)
+    assert not regs.read(m.ADDR_STATUS) & m.OUTPUT_CLIPPED
+    assert lanes.step(lambda tap: (256, -2049), True, 13) == ("exact", 1024, -8192)
+    assert regs.read(m.ADDR_STATUS) & m.OUTPUT_CLIPPED
+    lanes.step(lambda tap: (0, 0), True, 13)
+    regs.write(m.ADDR_STATUS, 0x3F)
+    assert regs.read(m.ADDR_STATUS) & m.OUTPUT_CLIPPED
+    regs.write(m.ADDR_STATUS, m.OUTPUT_CLIPPED)
+    assert not regs.read(m.ADDR_STATUS) & m.OUTPUT_CLIPPED
+    lanes.step(lambda tap: (2050, 0), True, 13)
+    assert regs.read(m.ADDR_STATUS) == m.OUTPUT_CLIPPED
+    regs.reset()
+    assert regs.read(m.ADDR_STATUS) == 0
+
+
+def test_output_clipped_unknown_words():
+    regs = m.Registers(1)
+    regs.sine[0][0] = 0x7FFF
+    lanes = m.Lanes(regs)
+    lanes.active[0] = m.Shadow(tap=0, gain=32767)
+    assert lanes.step(lambda tap: ("maybe_zero", 2050, 0), True, 13)[0] == "exact_or_zero"
+    assert lanes.clipped is None
+    assert lanes.step(lambda tap: ("maybe_zero", 100, 0), True, 13)[0] == "exact_or_zero"
+    assert lanes.clipped is False
+    assert lanes.step(lambda tap: None, True, 13)[0] == "skip"
+    assert lanes.clipped is None
+    assert lanes.step(lambda tap: (2050, 0), False, 13) == ("exact", 0, 0)
+    assert lanes.clipped is False
+
+
 if __name__ == "__main__":
     for name, function in sorted(globals().items()):
         if name.startswith("test_"):
diff --git a/tb/ramie_tb.sv b/tb/ramie_tb.sv
index 125ee62..221b44d 100644
--- a/tb/ramie_tb.sv
+++ b/tb/ramie_tb.sv
@@ -1,8 +1,9 @@
 `timescale 1ps / 1ps
 
-// The case file tests/cases/<test>.txt, written by model/gen_cases.py, holds the ADC
-// samples, the commands and the expected DAC words. Its times are twentieths of a core
-// cycle on the aligned axis, where core edge 3n is the slot-0 edge that takes sample n.
+// The case file <test>.txt in tests/cases (or in the folder given by +cases), written by
+// model/gen_cases.py, holds the ADC samples, the commands and the expected DAC words. Its
+// times are twentieths of a core cycle on the aligned axis, where core edge 3n is the
+// slot-0 edge that takes sample n.
 //
 // Slot-0 edges are B = 3n + c for one integer c that is fixed after a reset but not seen
 // at the pins. The first chirp of each epoch is triggered at a known edge, and the model
@@ -24,7 +25,7 @@ module ramie_tb;
 
   localparam int READ_EXACT = 0, READ_UPDATE_CYCLES = 1, READ_EITHER = 2, READ_TABLE_IN_PASS = 3;
   localparam int READ_ID = 4, READ_WRITE_IN_PASS = 5, READ_STATUS_IN_PASS = 6, READ_CUT = 7;
-  localparam int READ_REFLECTOR_IN_PASS = 8;
+  localparam int READ_REFLECTOR_IN_PASS = 8, READ_FLAG = 9;
 
   localparam int WRITE_LATENCY = 12;
 
@@ -65,6 +66,7 @@ module ramie_tb;
   // run settings
 
   string test_name;
+  string case_folder;
   int seed = 1;
   real period_ns = 8.333;
   longint period;
@@ -131,6 +133,7 @@ module ramie_tb;
   int lock_low = 1 << 30, lock_high = -(1 << 30);
   int marks = 0, segment_marks = 0, segment_low, segment_high, spread_max = 0;
   longint mark_ps_low = 64'sd1 << 40, mark_ps_high = -1;
+  int status_clipped = -1;
   int pattern_outcome[int][$];
   int pattern_offset[int][$];
   longint end_sample = -1;
@@ -228,6 +231,7 @@ module ramie_tb;
 
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
     period = $rtoi(period_ns * 1000.0 + 0.5);
@@ -517,6 +521,7 @@ module ramie_tb;
         if ((status & arg[3]) != (arg[2] & arg[3]) || (data & arg[5]) != (arg[4] & arg[5]))
           fail($sformatf("%s, expected status 0x%02h data 0x%08h under mask 0x%08h", what, arg[2], arg[4], arg[5]));
         if (mode == READ_ID) reflectors_seen = 3 * data[7:0];
+        if (address == 4) status_clipped = data[6];
       end
       READ_UPDATE_CYCLES: begin
         if (status != 8'h80) fail({what, ", expected READY"});
@@ -575,6 +580,13 @@ module ramie_tb;
         pattern_outcome[group].push_back(outcome);
         pattern_offset[group].push_back(offset);
       end
+      READ_FLAG: begin
+        if ((status & arg[3]) != (arg[2] & arg[3]) || (data & arg[5]) != (arg[4] & arg[5]))
+          fail($sformatf("%s, expected status 0x%02h data 0x%08h under mask 0x%08h", what, arg[2], arg[4], arg[5]));
+        outcome = (data & arg[6]) != 0;
+        pattern_outcome[group].push_back(outcome);
+        pattern_offset[group].push_back(offset);
+      end
       READ_STATUS_IN_PASS: begin
         if ((status & arg[3]) != (arg[2] & arg[3]) || (data & arg[5]) != (arg[4] & arg[5]))
           fail($sformatf("%s, expected status 0x%02h data 0x%08h under mask 0x%08h", what, arg[2], arg[4], arg[5]));
@@ -746,6 +758,8 @@ module ramie_tb;
       fail($sformatf("writes during a pass: outcomes %s are not seen then held", outcomes));
     if (kind == 2 && (count < 2 || pattern_outcome[group][0] != 0 || pattern_outcome[group][count - 1] != 1 || changes != 1))
       fail($sformatf("reflector reads around a pass: outcomes %s are not before and then after", outcomes));
+    if (kind == 3 && (count < 2 || pattern_outcome[group][0] != 1 || pattern_outcome[group][count - 1] != 0 || changes != 1))
+      fail($sformatf("clears around one clipped word: outcomes %s are not kept and then cleared", outcomes));
     if (kind == 1 && (count < 3 || pattern_outcome[group][0] != 0 || pattern_outcome[group][count - 1] != 0 || changes != 2))
       fail($sformatf("table reads around a pass: outcomes %s are not one refused block", outcomes));
     if (kind == 1) begin
@@ -782,6 +796,7 @@ module ramie_tb;
     $display("FIGURE update_cycles %0d", update_cycles_max);
     $display("FIGURE throughput_msps %.3f", throughput);
     $display("FIGURE reflectors %0d", reflectors_seen);
+    $display("FIGURE workload_clipped %0d", status_clipped);
   endtask
 
   // case file
@@ -789,7 +804,7 @@ module ramie_tb;
   task automatic read_case();
     int file, count, code;
     string token, path, header;
-    path = {"tests/cases/", test_name, ".txt"};
+    path = {case_folder, "/", test_name, ".txt"};
     file = $fopen(path, "r");
     if (file == 0) fail({"cannot open ", path});
     code = $fgets(header, file);
