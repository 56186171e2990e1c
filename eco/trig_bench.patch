diff --git a/design.json b/design.json
index a1055d7..cf7c288 100644
--- a/design.json
+++ b/design.json
@@ -48,7 +48,8 @@
       "+test=access_rules +seed=7",
       "+test=fifo_errors +seed=8",
       "+test=resets +seed=9",
-      "+test=clip +seed=10"
+      "+test=clip +seed=10",
+      "+test=trig +seed=11"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 12e5f15..061b977 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -29,17 +29,18 @@ FIFO_SETTLE = 300
 
 OP_WRITE, OP_READ, OP_TRIGGER, OP_PIN_RESET, OP_SEGMENT, OP_LOCK, OP_ZERO = 1, 2, 3, 4, 5, 6, 7
 OP_ADC_STOP, OP_ADC_FAST, OP_MARK, OP_FIGURES, OP_END, OP_INFO, OP_PATTERN = 8, 9, 10, 11, 12, 13, 14
-OP_TRIGGER_AFTER_PASS = 15
+OP_TRIGGER_AFTER_PASS, OP_LEVEL = 15, 16
 
 READ_EXACT, READ_UPDATE_CYCLES, READ_EITHER, READ_TABLE_IN_PASS = 0, 1, 2, 3
 READ_ID, READ_WRITE_IN_PASS, READ_STATUS_IN_PASS, READ_CUT = 4, 5, 6, 7
-READ_REFLECTOR_IN_PASS, READ_FLAG = 8, 9
+READ_REFLECTOR_IN_PASS, READ_FLAG, READ_SWEEP_COUNT, READ_POLARITY_CYCLES = 8, 9, 10, 11
 
 FLAG_EXACT, FLAG_SKIP, FLAG_EXACT_OR_ZERO = 0, 1, 2
 FLAG_CODE = {"exact": FLAG_EXACT, "skip": FLAG_SKIP, "exact_or_zero": FLAG_EXACT_OR_ZERO}
 
 SIDE_CORE, SIDE_DAC = 0, 1
 PATTERN_SEEN_THEN_HELD, PATTERN_REFUSED_BLOCK, PATTERN_BEFORE_THEN_AFTER, PATTERN_KEPT_THEN_CLEARED = 0, 1, 2, 3
+PATTERN_SAME_BY_POLARITY, PATTERN_TAKEN_THEN_NOT, PATTERN_NOT_THEN_TAKEN = 4, 5, 6
 NEVER = 0x7FFFFFFF
 
 # The word of sample n sets STATUS.OUTPUT_CLIPPED between cycles 3n - 12 and 3n + 96 of the
@@ -139,6 +140,8 @@ class Case:
         self.status_reads = []
         self.clip_clears = []
         self.clip_intent = {}
+        self.trigger_level = 0
+        self.polarity_windows = []
 
     # time and commands
 
@@ -276,6 +279,9 @@ class Case:
         if now_running and not was_running:
             self.start_pass(window[0] + 1, window[1] + 1 + PASS_BOUND)
             self.run_at = window[1] + PASS_BOUND + 2
+        if (old ^ new) & m.TRIG_FALLING:
+            assert not m.trigger_edge(self.trigger_level, self.trigger_level, new & m.TRIG_FALLING)
+            self.polarity_windows.append(window)
         if self.epoch is not None and (old & m.RUN) != (new & m.RUN):
             self.epoch.run_changes.append((window, 1 if new & m.RUN else 0))
         if new & m.CORE_RESET:
@@ -334,17 +340,48 @@ class Case:
 
     # triggers and chirps
 
-    def raise_trigger(self, edge, sub, width=0):
-        # width in ticks, 0 for the bench's pulse of two cycles
+    def falling(self):
+        return 1 if self.regs.control & m.TRIG_FALLING else 0
+
+    def polarity_settled(self, edge):
+        # the edge seen at edge shows in cycle edge + 1, which no TRIG_FALLING change may reach
+        for low, high in self.polarity_windows:
+            assert not low - 2 <= edge + 1 <= high + 2, "%s: trigger edge at %d meets a TRIG_FALLING change" % (
+                self.name, edge)
+
+    def raise_trigger(self, edge, sub, width=0, hold=False):
+        # width in ticks, 0 for the bench's pulse of two cycles; hold leaves the line at the
+        # taken level
         assert 0 < sub < TICKS
+        falling = self.falling()
+        assert self.trigger_level == falling, "%s: chirp_trig is not at its idle level" % self.name
+        assert m.trigger_edge(1 - falling, falling, falling)
+        self.polarity_settled(edge)
         rise = TICKS * (edge - 1) + sub
         self.at(rise)
-        self.command(OP_TRIGGER, width)
-        self.t = rise + (width + 1 if width else 3 * TICKS)
+        if hold:
+            self.command(OP_LEVEL, 1 - falling)
+            self.trigger_level = 1 - falling
+            self.t = rise + 1
+        else:
+            self.command(OP_TRIGGER, width, falling)
+            self.t = rise + (width + 1 if width else 3 * TICKS)
         return edge + 3
 
-    def take(self, edge, sub, low, high, width=0):
-        taken = self.raise_trigger(edge, sub, width)
+    def level(self, value):
+        # a change of chirp_trig that the present polarity does not take
+        rise = TICKS * int(math.ceil(self.t / TICKS)) + 10
+        edge = rise // TICKS + 1
+        assert not m.trigger_edge(value, self.trigger_level, self.falling())
+        self.polarity_settled(edge)
+        self.at(rise)
+        self.command(OP_LEVEL, value)
+        self.trigger_level = value
+        self.t = rise + 1
+        return edge
+
+    def take(self, edge, sub, low, high, width=0, hold=False):
+        taken = self.raise_trigger(edge, sub, width, hold)
         assert not self.pass_touches(taken - 2, taken + 2), "%s: trigger meets a pass" % self.name
         assert self.run_at is not None and self.run_at < taken, "%s: trigger before the pass after RUN" % self.name
         self.check_writes_before(taken)
@@ -353,10 +390,10 @@ class Case:
         self.start_pass(low + 1, edge + PASS_BOUND)
         return taken, active
 
-    def chirp(self, sample, wait=0, sub=10, width=0):
+    def chirp(self, sample, wait=0, sub=10, width=0, hold=False):
         assert self.locked
         edge = 3 * sample - 3 - wait
-        taken, active = self.take(edge, sub, 3 * sample, 3 * sample, width)
+        taken, active = self.take(edge, sub, 3 * sample, 3 * sample, width, hold)
         assert ceil3(taken) == 3 * sample and 3 * sample - taken == wait
         self.active = active
         self.epoch.swaps.append((sample, wait, active))
@@ -419,7 +456,8 @@ class Case:
         # chirp at edge E. The swap it may cause must not show, so the lanes must hold
         # stationary sets equal to their shadows.
         assert all(a.as_tuple() == s.as_tuple() and a.inc == 0 for a, s in zip(self.active, self.shadow))
-        self.command(OP_TRIGGER_AFTER_PASS, edge, margin)
+        assert self.trigger_level == self.falling()
+        self.command(OP_TRIGGER_AFTER_PASS, edge, margin, self.falling())
         if margin <= 0:
             self.regs.overrun_count = min(255, self.regs.overrun_count + 1)
             self.regs.sticky |= m.TRIGGER_OVERRUN
@@ -429,6 +467,31 @@ class Case:
             assert all(a.as_tuple() == s.as_tuple() for a, s in zip(self.active, self.shadow))
         self.at(max(self.t, TICKS * (edge + 2 * PASS_BOUND + 12)))
 
+    def polarity_sweep(self, offset, group, new_takes=False):
+        # A CONTROL write flips TRIG_FALLING while chirp_trig changes level, in an edge that only
+        # the old polarity takes, or only the new one. The edge shows offset cycles after the
+        # first core edge past the write's last bit. The model cannot tell which value judges
+        # it, so the bench counts the chirps.
+        old = self.falling()
+        start = 1 - old if new_takes else old
+        assert self.trigger_level == start
+        assert m.trigger_edge(1 - start, start, 1 - old) == new_takes
+        assert m.trigger_edge(1 - start, start, old) != new_takes
+        assert all(a.as_tuple() == s.as_tuple() and a.inc == 0 for a, s in zip(self.active, self.shadow))
+        tail = ns_ticks(25 + 50 * 47)
+        last_bit = int(math.ceil((max(self.t, self.spi_free) + tail) / TICKS)) + max(0, -offset) + 2
+        value = self.regs.control ^ m.TRIG_FALLING
+        self.write(m.ADDR_CONTROL, value, at=TICKS * last_bit + 10 - tail, background=True)
+        edge = last_bit + offset
+        assert not self.pass_touches(edge - 2, edge + 6), "%s: sweep edge meets a pass" % self.name
+        self.at(TICKS * (edge - 1) + 10)
+        self.command(OP_LEVEL, 1 - start)
+        self.trigger_level = 1 - start
+        self.start_pass(edge + 4, edge + PASS_BOUND)
+        self.at(max(self.t, self.spi_free, TICKS * (edge + PASS_BOUND + 12)))
+        self.read(m.ADDR_CHIRP_COUNT, expect=self.regs.chirp_count, mode=READ_SWEEP_COUNT,
+                  group=group | ((offset & 0xFFFFFF) << 8))
+
     def need_pass(self, cycles, wait):
         # the bench fails the run if the pass is shorter than the case assumes
         self.read(m.ADDR_UPDATE_CYCLES, expect=0, data_mask=0, mode=READ_UPDATE_CYCLES, alt=wait,
@@ -506,6 +569,8 @@ class Case:
         self.clip_clears.append((start, self.cycle() + 1))
         if self.epoch is not None:
             self.epoch.cuts.append(("pin", start, self.cycle() + 1))
+        if self.regs.control & m.TRIG_FALLING:
+            self.polarity_windows.append((start, self.cycle() + 4))
         self.regs.reset()
         self.shadow = [m.Shadow() for _ in range(self.reflectors)]
         self.active = [m.Shadow() for _ in range(self.reflectors)]
@@ -577,13 +642,16 @@ class Case:
     def control(self, value):
         return self.write(m.ADDR_CONTROL, value)
 
-    def dac_reset(self, hold_cycles=400):
+    def dac_reset(self, hold_cycles=400, hold_reads=()):
         segment = self.segment("dac")
-        asserted = self.control(m.RUN | m.DAC_RESET)[0]
+        keep = self.regs.control & m.TRIG_FALLING
+        asserted = self.control(keep | m.RUN | m.DAC_RESET)[0]
         self.fifo_set("dac", False, asserted[1] + 4)
         self.wait(hold_cycles)
         self.read(m.ADDR_STATUS)
-        released = self.control(m.RUN)[0]
+        for address in hold_reads:
+            self.read(address)
+        released = self.control(keep | m.RUN)[0]
         self.fifo_set("dac", True, released[1] + FIFO_SETTLE)
         self.epoch.cuts.append(("disturb", asserted[0], released[1] + FIFO_SETTLE))
         self.first_frames(m.reflector_address(0, m.PHASE_STEP), self.regs.fields[0][m.PHASE_STEP])
@@ -596,11 +664,12 @@ class Case:
 
     def adc_reset(self, hold_cycles=400):
         segment = self.segment("adc")
-        asserted = self.control(m.RUN | m.ADC_RESET)[0]
+        keep = self.regs.control & m.TRIG_FALLING
+        asserted = self.control(keep | m.RUN | m.ADC_RESET)[0]
         self.fifo_set("adc", False, asserted[1] + 4)
         self.wait(hold_cycles)
         self.read(m.ADDR_STATUS)
-        released = self.control(m.RUN)[0]
+        released = self.control(keep | m.RUN)[0]
         self.fifo_set("adc", True, released[1] + FIFO_SETTLE)
         self.epoch.cuts.append(("disturb", asserted[0], released[1] + FIFO_SETTLE))
         self.first_frames(m.reflector_address(1, m.PHASE_STEP), self.regs.fields[1][m.PHASE_STEP])
@@ -622,20 +691,22 @@ class Case:
         self.active = [m.Shadow() for _ in range(self.reflectors)]
         self.shadow = [m.Shadow() for _ in range(self.reflectors)]
 
-    def core_reset(self, hold_cycles=400, pass_offset=None):
+    def core_reset(self, hold_cycles=400, pass_offset=None, hold_reads=(), held=False):
+        # held leaves chirp_trig at its taken level across the release
         segment = self.segment("recal")
+        keep = self.regs.control & m.TRIG_FALLING
         if pass_offset is None:
-            asserted = self.control(m.RUN | m.CORE_RESET)[0]
+            asserted = self.control(keep | m.RUN | m.CORE_RESET)[0]
         else:
             # the write lands inside the pass of a chirp seen at edge, which the reset drops
             tail = ns_ticks(25 + 50 * 47)
             sample = self.sample_after(tail + TICKS * (10 - pass_offset))
             edge = 3 * sample - 3
-            asserted = self.write(m.ADDR_CONTROL, m.RUN | m.CORE_RESET, at=TICKS * (edge + pass_offset) + 10 - tail,
-                                  background=True, apply=False)[0]
+            asserted = self.write(m.ADDR_CONTROL, keep | m.RUN | m.CORE_RESET,
+                                  at=TICKS * (edge + pass_offset) + 10 - tail, background=True, apply=False)[0]
             self.chirp(sample, 0)
             self.at(max(self.t, self.spi_free))
-            self.apply_write(m.ADDR_CONTROL, m.RUN | m.CORE_RESET, asserted)
+            self.apply_write(m.ADDR_CONTROL, keep | m.RUN | m.CORE_RESET, asserted)
             assert edge + 4 <= asserted[0] and asserted[1] <= edge + 30
         self.epoch.end = int(math.ceil(asserted[1] / 3)) + 40
         self.epoch.cuts.append(("core", asserted[0], asserted[1]))
@@ -646,9 +717,14 @@ class Case:
         self.fifo_set("dac", False, asserted[1] + 4)
         self.wait(hold_cycles)
         self.read(m.ADDR_STATUS)
-        self.ignored_trigger(self.next_sample(4) * 3)
+        for address in hold_reads:
+            self.read(address)
+        if held:
+            self.raise_trigger(self.next_sample(4) * 3, 10, hold=True)
+        else:
+            self.ignored_trigger(self.next_sample(4) * 3)
         self.wait(20)
-        released = self.control(m.RUN)[0]
+        released = self.control(keep | m.RUN)[0]
         self.fifo_set("adc", True, released[1] + FIFO_SETTLE)
         self.fifo_set("dac", True, released[1] + FIFO_SETTLE)
         self.valid_from = int(math.ceil(released[1] / 3)) + 12
@@ -1000,11 +1076,8 @@ def after_pass(case):
     case.wait(PASS_BOUND + 12)
 
 
-def workload(case):
+def workload_reflectors(case):
     rng = random.Random(11)
-    case.lenient_marks = False
-    case.power_up()
-    case.load_tables()
     reflectors = {}
     for r in range(case.reflectors):
         reflectors[r] = dict(
@@ -1017,10 +1090,10 @@ def workload(case):
             el_step=signed16(rng.choice((1, -1)) * rng.randint(0x20, 0x100)),
             doppler=rng.randrange(1 << 32), gain=rng.randint(0x6000, 0xFFFF),
             phase=rng.randrange(1 << 32), phase_step=rng.randrange(1 << 32))
-    configure(case, 14, 0x0900, reflectors)
-    case.read(m.ADDR_ID, mode=READ_ID)
-    start_run(case)
-    case.calibrate()
+    return reflectors
+
+
+def workload_chirps(case):
     sample, wait = case.epoch.main_from, 0
     for index in range(16):
         after_pass(case)
@@ -1034,6 +1107,17 @@ def workload(case):
     case.command(OP_MARK, sample)
     case.read(m.ADDR_CHIRP_COUNT)
     case.read(m.ADDR_STATUS)
+
+
+def workload(case):
+    case.lenient_marks = False
+    case.power_up()
+    case.load_tables()
+    configure(case, 14, 0x0900, workload_reflectors(case))
+    case.read(m.ADDR_ID, mode=READ_ID)
+    start_run(case)
+    case.calibrate()
+    workload_chirps(case)
     case.command(OP_FIGURES)
     case.finish()
 
@@ -1724,6 +1808,234 @@ def clip(case):
     case.finish()
 
 
+# chirp trigger polarity
+
+# trigger edges stepped across one sample period, four ticks (1.67 ns) apart
+TRIG_STEPS = 15
+
+
+def set_polarity(case, falling):
+    # chirp_trig holds its level while the bit changes, then moves to the new idle level
+    if case.falling() == falling:
+        return
+    window = case.control(case.regs.control ^ m.TRIG_FALLING)[0]
+    case.at(max(case.t, TICKS * (window[1] + 4)))
+    case.level(falling)
+
+
+def toggle_in_pass(case, hold=False):
+    # the write lands 12 to 25 cycles after edge E of a chirp, inside its pass
+    tail = ns_ticks(25 + 50 * 47)
+    value = case.regs.control ^ m.TRIG_FALLING
+    sample = case.sample_after(tail - 2 * TICKS)
+    edge = 3 * sample - 3
+    window = case.write(m.ADDR_CONTROL, value, at=TICKS * (edge + 12) + 10 - tail, background=True, apply=False)[0]
+    case.chirp(sample, 0, hold=hold)
+    case.at(max(case.t, case.spi_free))
+    case.apply_write(m.ADDR_CONTROL, value, window)
+    assert edge + 4 <= window[0] and window[1] <= edge + 30
+    after_pass(case)
+    case.read(m.ADDR_OVERRUN_COUNT)
+
+
+def trig(case):
+    rng = random.Random(12)
+    case.lenient_marks = False
+    case.power_up()
+    case.read(m.ADDR_ID, mode=READ_ID)
+
+    # read-back from reset, and through the ADC and DAC resets
+    case.read(m.ADDR_CONTROL)
+    for value in (m.TRIG_FALLING, 0, 0xFFFFFFF0):
+        case.write(m.ADDR_CONTROL, value)
+        case.read(m.ADDR_CONTROL)
+    asserted = case.control(m.TRIG_FALLING | m.ADC_RESET | m.DAC_RESET)[0]
+    case.fifo_set("adc", False, asserted[1] + 4)
+    case.fifo_set("dac", False, asserted[1] + 4)
+    case.read(m.ADDR_CONTROL)
+    released = case.control(m.TRIG_FALLING)[0]
+    case.fifo_set("adc", True, released[1] + FIFO_SETTLE)
+    case.fifo_set("dac", True, released[1] + FIFO_SETTLE)
+    case.valid_from = int(math.ceil(released[1] / 3)) + 12
+    case.read(m.ADDR_CONTROL)
+
+    # the workload, with the bit written 0 along with RUN
+    case.load_tables()
+    configure(case, 14, 0x0900, workload_reflectors(case))
+    start_run(case)
+    case.read(m.ADDR_CONTROL)
+    case.calibrate()
+    workload_chirps(case)
+
+    # stationary reflectors whose start phase moves from chirp to chirp
+    after_pass(case)
+    case.write(m.ADDR_REFLECTOR_FLAGS, 0x01FF01FF)
+    reflectors = {}
+    for r in range(case.reflectors):
+        reflectors[r] = dict(
+            config=1 | ((r % 8) << 1), range=((5 + 9 * r) << 15) | rng.randrange(1 << 15), range_step=0,
+            az=((4 + 4 * r) << 11) | rng.randrange(2048), az_step=0,
+            el=((1 + r % 5) << 13) | rng.randrange(8192), el_step=0,
+            doppler=rng.randrange(1 << 32), gain=rng.randint(0x6000, 0xFFFF),
+            phase=rng.randrange(1 << 32), phase_step=rng.randrange(1 << 32))
+        case.set_reflector(r, **reflectors[r])
+    for index in range(2):
+        case.chirp(case.next_sample(10), 0)
+        after_pass(case)
+
+    # Rising edges with the bit at 0 and falling edges with the bit at 1, at the same places
+    # in the sample period. Each chirp's words are checked against the model, and the bench
+    # compares the time from the edge to the chirp's first word and UPDATE_CYCLES less the
+    # wait between the two polarities at every place.
+    for step in range(TRIG_STEPS):
+        for falling in (0, 1):
+            set_polarity(case, falling)
+            rise = TICKS * (3 * case.next_sample(6) - 4) + 1 + 4 * step
+            sample, wait = case.chirp_rise(rise)
+            case.command(OP_MARK, sample, 0, 1, 2 * step + falling, rise)
+            after_pass(case)
+            case.read(m.ADDR_UPDATE_CYCLES, expect=0, data_mask=0, mode=READ_POLARITY_CYCLES, alt=wait,
+                      group=2 | ((2 * step + falling) << 8))
+    case.read(m.ADDR_CHIRP_COUNT)
+
+    # the bit toggled with chirp_trig steady low and high, between passes
+    set_polarity(case, 0)
+    for value in (m.RUN | m.TRIG_FALLING, m.RUN, m.RUN | m.TRIG_FALLING):
+        case.control(value)
+    case.wait(20)
+    case.level(1)
+    for value in (m.RUN, m.RUN | m.TRIG_FALLING):
+        case.control(value)
+    case.wait(20)
+    case.read(m.ADDR_CHIRP_COUNT)
+    case.read(m.ADDR_OVERRUN_COUNT)
+    case.read(m.ADDR_STATUS)
+    case.chirp(case.next_sample(10), 1)
+    after_pass(case)
+
+    # and inside a pass, at each level in each direction
+    case.need_pass(30, 1)
+    toggle_in_pass(case)
+    case.level(0)
+    toggle_in_pass(case)
+    case.level(1)
+    toggle_in_pass(case, hold=True)
+    toggle_in_pass(case, hold=True)
+    case.read(m.ADDR_CHIRP_COUNT)
+    case.read(m.ADDR_STATUS)
+
+    # overruns on falling edges: in a pass, and while a taken trigger waits for its swap
+    sample = case.next_sample(30)
+    case.chirp(sample, 0)
+    case.overrun(3 * sample)
+    after_pass(case)
+    case.read(m.ADDR_OVERRUN_COUNT)
+    case.read(m.ADDR_STATUS)
+    case.read(m.ADDR_CHIRP_COUNT)
+    for wait in (2, 1):
+        edge = case.chirp(case.next_sample(30), wait, width=TICKS)
+        case.overrun_train(edge, 1)
+        after_pass(case)
+        case.read(m.ADDR_OVERRUN_COUNT)
+        case.read(m.ADDR_CHIRP_COUNT)
+    case.write(m.ADDR_STATUS, m.TRIGGER_OVERRUN)
+    case.write(m.ADDR_OVERRUN_COUNT, 0)
+    case.read(m.ADDR_STATUS)
+
+    # RUN rules: ignored while RUN is 0, an overrun inside the pass that RUN starts
+    case.control(m.TRIG_FALLING)
+    case.wait(100)
+    case.ignored_trigger(case.next_sample(4) * 3)
+    case.wait(PASS_BOUND + 10)
+    case.read(m.ADDR_CHIRP_COUNT)
+    case.read(m.ADDR_OVERRUN_COUNT)
+    run_window = case.control(m.RUN | m.TRIG_FALLING)[0]
+    case.overrun_in_run_pass(run_window)
+    case.wait(PASS_BOUND + 40)
+    case.read(m.ADDR_OVERRUN_COUNT)
+    case.read(m.ADDR_STATUS)
+    case.write(m.ADDR_STATUS, m.TRIGGER_OVERRUN)
+    case.chirp(case.next_sample(10), 1)
+    after_pass(case)
+
+    # soft resets leave the bit and UPDATE_CYCLES, and a line held low across a core reset is
+    # no edge
+    case.dac_reset(hold_reads=(m.ADDR_CONTROL,))
+    for wait in (0, 2):
+        case.chirp(case.next_sample(40), wait)
+        after_pass(case)
+    segment = case.core_reset(hold_reads=(m.ADDR_CONTROL,), held=True)
+    case.read(m.ADDR_CONTROL)
+    case.read(m.ADDR_UPDATE_CYCLES, expect=0, data_mask=0, mode=READ_UPDATE_CYCLES, alt=2)
+    case.read(m.ADDR_CHIRP_COUNT)
+    case.read(m.ADDR_OVERRUN_COUNT)
+    case.level(1)
+    case.calibrate(segment)
+    for falling in (1, 0, 1):
+        after_pass(case)
+        set_polarity(case, falling)
+        case.chirp(case.next_sample(20), falling)
+    after_pass(case)
+
+    # rst_n clears it
+    segment = case.pin_reset_segment()
+    case.read(m.ADDR_CONTROL)
+    case.read(m.ADDR_CHIRP_COUNT)
+    case.level(0)
+    configure(case, 14, 0, reflectors)
+    start_run(case)
+    case.calibrate(segment)
+    for falling in (1, 0):
+        after_pass(case)
+        set_polarity(case, falling)
+        case.chirp(case.next_sample(20), 2)
+    after_pass(case)
+
+    # swaps that change nothing from here on
+    for r in reflectors:
+        case.write(m.reflector_address(r, m.DOPPLER), 0)
+        case.write(m.reflector_address(r, m.PHASE_STEP), 0)
+    for index in range(3):
+        case.chirp(case.next_sample(10), 0)
+        after_pass(case)
+
+    # falling edges around the end of a pass
+    set_polarity(case, 1)
+    case.need_pass(20, 0)
+    for margin in (-1, 0, 1, 2):
+        edge = case.chirp(case.next_sample(10), 0)
+        case.trigger_after_pass(edge, margin)
+        case.read(m.ADDR_OVERRUN_COUNT)
+        case.read(m.ADDR_CHIRP_COUNT)
+    case.write(m.ADDR_STATUS, m.TRIGGER_OVERRUN)
+    case.read(m.ADDR_STATUS)
+
+    # Edges in the cycles around a change of the bit, in both directions, first those that
+    # only the old value takes and then those that only the new one takes. All four sweeps
+    # must turn to the new value at the same offset.
+    set_polarity(case, 0)
+    for offset in range(-4, 17):
+        case.polarity_sweep(offset, 3)
+        case.polarity_sweep(offset, 4)
+    window = case.control(case.regs.control ^ m.TRIG_FALLING)[0]
+    case.at(TICKS * (window[1] + 4))
+    case.level(1)
+    case.control(case.regs.control ^ m.TRIG_FALLING)
+    for offset in range(-4, 17):
+        case.polarity_sweep(offset, 5, new_takes=True)
+        case.polarity_sweep(offset, 6, new_takes=True)
+    case.regs.chirp_count = None
+    case.read(m.ADDR_OVERRUN_COUNT)
+    case.read(m.ADDR_STATUS)
+    for group in (1, 2):
+        case.pattern(group, PATTERN_SAME_BY_POLARITY)
+    for group in (3, 4):
+        case.pattern(group, PATTERN_TAKEN_THEN_NOT)
+    for group in (5, 6):
+        case.pattern(group, PATTERN_NOT_THEN_TAKEN)
+    case.finish()
+
+
 CASES = {
     "workload": (workload, {"rcs_value": random_rcs(21)}),
     "moving": (moving, {"rcs_value": random_rcs(22)}),
@@ -1735,6 +2047,7 @@ CASES = {
     "fifo_errors": (fifo_errors, {"rcs_value": random_rcs(28)}),
     "dr2_tables": (dr2_tables, {"rcs_value": random_rcs(29, 0, 65535), "sine_word": dr2_sine_word}),
     "clip": (clip, {"rcs_value": lambda index: 0x8000}),
+    "trig": (trig, {"rcs_value": random_rcs(30)}),
 }
 
 
diff --git a/model/ramie_model.py b/model/ramie_model.py
index f913143..d458ae6 100644
--- a/model/ramie_model.py
+++ b/model/ramie_model.py
@@ -26,6 +26,7 @@ RUN = 1 << 0
 CORE_RESET = 1 << 1
 ADC_RESET = 1 << 2
 DAC_RESET = 1 << 3
+TRIG_FALLING = 1 << 4
 
 ADC_UNDERFLOW = 1 << 0
 ADC_OVERFLOW = 1 << 1
@@ -136,6 +137,14 @@ def pack_dac(i, q):
     return ((q & 0x3FFF) << 14) | (i & 0x3FFF)
 
 
+# chirp trigger
+
+def trigger_edge(level, previous, falling):
+    # the synchronizer output and its previous value both pass through the polarity, so a
+    # change of TRIG_FALLING with chirp_trig steady makes no edge
+    return bool((level ^ falling) & ~(previous ^ falling) & 1)
+
+
 # update pass
 
 def interpolate(p00, p10, p01, p11, fa, fe):
@@ -217,7 +226,7 @@ class Registers:
     def write(self, address, data):
         data &= MASK32
         if address == ADDR_CONTROL:
-            self.control = data & 0xF
+            self.control = data & 0x1F
         elif address == ADDR_OUTPUT_SHIFT:
             self.output_shift = data & 0x1F
         elif address == ADDR_BEAT_SLOPE:
diff --git a/model/test_ramie_model.py b/model/test_ramie_model.py
index ff06996..28a7588 100644
--- a/model/test_ramie_model.py
+++ b/model/test_ramie_model.py
@@ -150,7 +150,7 @@ def test_register_masks():
                     m.ADDR_OVERRUN_COUNT, m.ADDR_CHIRP_COUNT, m.ADDR_UPDATE_CYCLES):
         regs.write(address, 0xFFFFFFFF)
     assert regs.read(m.ADDR_ID) == 0x52540102
-    assert regs.read(m.ADDR_CONTROL) == 0xF
+    assert regs.read(m.ADDR_CONTROL) == 0x1F
     assert regs.read(m.ADDR_OUTPUT_SHIFT) == 0x1F
     assert regs.read(m.ADDR_BEAT_SLOPE) == 0xFFFF
     for offset, width in enumerate(m.FIELD_WIDTHS):
@@ -218,6 +218,33 @@ def test_output_clipped_unknown_words():
     assert lanes.clipped is False
 
 
+def test_trig_falling_read_back():
+    regs = m.Registers(2)
+    assert regs.read(m.ADDR_CONTROL) == 0
+    regs.write(m.ADDR_CONTROL, 0xFFFFFFF0)
+    assert regs.read(m.ADDR_CONTROL) == m.TRIG_FALLING
+    regs.write(m.ADDR_CONTROL, m.TRIG_FALLING | m.CORE_RESET | m.RUN)
+    assert regs.read(m.ADDR_CONTROL) == 0x13
+    regs.write(m.ADDR_CONTROL, m.RUN)
+    assert regs.read(m.ADDR_CONTROL) == m.RUN
+    regs.write(m.ADDR_CONTROL, m.TRIG_FALLING)
+    regs.reset()
+    assert regs.read(m.ADDR_CONTROL) == 0
+
+
+def test_trigger_edge_polarity():
+    changes = ((1, 0), (0, 1), (0, 0), (1, 1))
+    assert [m.trigger_edge(level, previous, 0) for level, previous in changes] == [True, False, False, False]
+    assert [m.trigger_edge(level, previous, 1) for level, previous in changes] == [False, True, False, False]
+
+
+def test_trigger_edge_steady_line():
+    # the bit may change in any cycle while the line holds its level
+    for level in (0, 1):
+        for falling in (0, 1):
+            assert not m.trigger_edge(level, level, falling)
+
+
 if __name__ == "__main__":
     for name, function in sorted(globals().items()):
         if name.startswith("test_"):
diff --git a/tb/ramie_tb.sv b/tb/ramie_tb.sv
index 221b44d..7977d87 100644
--- a/tb/ramie_tb.sv
+++ b/tb/ramie_tb.sv
@@ -22,10 +22,11 @@ module ramie_tb;
   localparam int OP_WRITE = 1, OP_READ = 2, OP_TRIGGER = 3, OP_PIN_RESET = 4, OP_SEGMENT = 5;
   localparam int OP_LOCK = 6, OP_ZERO = 7, OP_ADC_STOP = 8, OP_ADC_FAST = 9, OP_MARK = 10;
   localparam int OP_FIGURES = 11, OP_END = 12, OP_INFO = 13, OP_PATTERN = 14, OP_TRIGGER_AFTER_PASS = 15;
+  localparam int OP_LEVEL = 16;
 
   localparam int READ_EXACT = 0, READ_UPDATE_CYCLES = 1, READ_EITHER = 2, READ_TABLE_IN_PASS = 3;
   localparam int READ_ID = 4, READ_WRITE_IN_PASS = 5, READ_STATUS_IN_PASS = 6, READ_CUT = 7;
-  localparam int READ_REFLECTOR_IN_PASS = 8, READ_FLAG = 9;
+  localparam int READ_REFLECTOR_IN_PASS = 8, READ_FLAG = 9, READ_SWEEP_COUNT = 10, READ_POLARITY_CYCLES = 11;
 
   localparam int WRITE_LATENCY = 12;
 
@@ -126,6 +127,8 @@ module ramie_tb;
   bit update_cycles_seen = 0;
   int update_cycles_base;
   int update_cycles_last = 0;
+  int sweep_taken = 0;
+  int sweep_patterns = 0, sweep_change;
   int reflectors_seen = 0;
   int mark_low = 1 << 30, mark_high = -(1 << 30);
   longint mark_first_k = -1;
@@ -523,12 +526,17 @@ module ramie_tb;
         if (mode == READ_ID) reflectors_seen = 3 * data[7:0];
         if (address == 4) status_clipped = data[6];
       end
-      READ_UPDATE_CYCLES: begin
+      READ_UPDATE_CYCLES, READ_POLARITY_CYCLES: begin
+        int need = mode == READ_UPDATE_CYCLES ? int'(arg[7]) : 0;
         if (status != 8'h80) fail({what, ", expected READY"});
         if (data > 64 || data == 0) fail($sformatf("%s: UPDATE_CYCLES %0d outside 1 to 64", what, data));
-        if (data - arg[6] < arg[7])
+        if (data - arg[6] < need)
           fail($sformatf("%s: the case assumes UPDATE_CYCLES of at least %0d plus the wait; regenerate it",
-                         what, arg[7]));
+                         what, need));
+        if (mode == READ_POLARITY_CYCLES) begin
+          pattern_outcome[group].push_back(int'(data) - int'(arg[6]));
+          pattern_offset[group].push_back(offset);
+        end
         if (!update_cycles_seen) update_cycles_base = data - arg[6];
         else if (data - arg[6] != update_cycles_base)
           fail($sformatf("%s: UPDATE_CYCLES %0d with a wait of %0d, earlier %0d plus the wait",
@@ -587,6 +595,17 @@ module ramie_tb;
         pattern_outcome[group].push_back(outcome);
         pattern_offset[group].push_back(offset);
       end
+      READ_SWEEP_COUNT: begin
+        // the model leaves out the edges of the sweep, which the bench counts itself
+        if (status != 8'h80) fail({what, ", expected READY"});
+        outcome = int'(data) - int'(arg[4]) - sweep_taken;
+        if (outcome != 0 && outcome != 1)
+          fail($sformatf("%s, expected CHIRP_COUNT %0d (no trigger) or %0d", what, int'(arg[4]) + sweep_taken,
+                         int'(arg[4]) + sweep_taken + 1));
+        sweep_taken += outcome;
+        pattern_outcome[group].push_back(outcome);
+        pattern_offset[group].push_back(offset);
+      end
       READ_STATUS_IN_PASS: begin
         if ((status & arg[3]) != (arg[2] & arg[3]) || (data & arg[5]) != (arg[4] & arg[5]))
           fail($sformatf("%s, expected status 0x%02h data 0x%08h under mask 0x%08h", what, arg[2], arg[4], arg[5]));
@@ -689,7 +708,8 @@ module ramie_tb;
   // A chirp is marked by the DAC offset at which its first eight words fit. A strict mark
   // fails the run unless exactly one offset fits, and a lenient mark is dropped then, because
   // silent or slowly varying lanes can fit several.
-  task automatic latency_mark(input longint sample, input bit lenient);
+  task automatic latency_mark(input longint sample, input bit lenient, input int group, input int index,
+                              input longint edge_ticks);
     int found = 0, offset = 0, latency;
     longint k, latency_ps;
     for (int g = lock_g - 3; g <= lock_g + 3; g++) begin
@@ -721,6 +741,12 @@ module ramie_tb;
     if (latency_ps < mark_ps_low) mark_ps_low = latency_ps;
     if (latency_ps > mark_ps_high) mark_ps_high = latency_ps;
 
+    // from the trigger edge at the pin to the dac_clk edge of the chirp's first word
+    if (group != 0) begin
+      pattern_outcome[group].push_back(int'(word_time[k % BUFFER] - tick_time(edge_ticks)));
+      pattern_offset[group].push_back(index);
+    end
+
     if (segment_marks == 0 || latency < segment_low) segment_low = latency;
     if (segment_marks == 0 || latency > segment_high) segment_high = latency;
     segment_marks++;
@@ -728,10 +754,11 @@ module ramie_tb;
     if (segment_high - segment_low > spread_max) spread_max = segment_high - segment_low;
   endtask
 
-  task automatic mark_when_seen(input longint sample, input bit lenient);
+  task automatic mark_when_seen(input longint sample, input bit lenient, input int group = 0, input int index = 0,
+                                input longint edge_ticks = 0);
     int lock_at_start = lock_count;
     while (locked && lock_count == lock_at_start && last_word < sample + lock_g + 3 + 8) @(word_event);
-    if (locked && lock_count == lock_at_start) latency_mark(sample, lenient);
+    if (locked && lock_count == lock_at_start) latency_mark(sample, lenient, group, index, edge_ticks);
     else if (!lenient) fail($sformatf("chirp at sample %0d: the lock changed before its words arrived", sample));
   endtask
 
@@ -745,11 +772,36 @@ module ramie_tb;
              (real'(first_latency) + 0.5) * 3.0 * real'(period) / 1000.0, lock_low, lock_high, lock_count, spread);
   endtask
 
+  // offset 2s + p holds the figure of place s for polarity p, and both must agree
+  task automatic check_polarity_pairs(input int group);
+    int figure[int];
+    int places = 0, low = 0, high = 0;
+    for (int i = 0; i < pattern_outcome[group].size(); i++) begin
+      if (figure.exists(pattern_offset[group][i])) fail($sformatf("pattern %0d: offset %0d twice", group, pattern_offset[group][i]));
+      figure[pattern_offset[group][i]] = pattern_outcome[group][i];
+    end
+    foreach (figure[index]) begin
+      if (!figure.exists(index ^ 1))
+        fail($sformatf("pattern %0d: place %0d has a %s edge only", group, index / 2, index % 2 ? "falling" : "rising"));
+      if (figure[index] != figure[index ^ 1])
+        fail($sformatf("pattern %0d: place %0d gives %0d on the rising edge with TRIG_FALLING 0 and %0d on the falling edge with 1",
+                       group, index / 2, figure[index & ~1], figure[index | 1]));
+      if (places == 0 || figure[index] < low) low = figure[index];
+      if (places == 0 || figure[index] > high) high = figure[index];
+      places++;
+    end
+    $display("pattern %0d: rising and falling edges agree at %0d places, %0d to %0d", group, places / 2, low, high);
+  endtask
+
   task automatic check_pattern(input int group, input int kind);
     int count = pattern_outcome[group].size();
     int changes = 0;
     string outcomes = "";
     if (count == 0) fail($sformatf("pattern %0d has no outcomes", group));
+    if (kind == 4) begin
+      check_polarity_pairs(group);
+      return;
+    end
     for (int i = 0; i < count; i++) outcomes = {outcomes, pattern_outcome[group][i] ? "1" : "0"};
     for (int i = 1; i < count; i++) if (pattern_outcome[group][i] != pattern_outcome[group][i - 1]) changes++;
     $display("pattern %0d over offsets %0d to %0d: %s", group, pattern_offset[group][0],
@@ -758,6 +810,19 @@ module ramie_tb;
       fail($sformatf("writes during a pass: outcomes %s are not seen then held", outcomes));
     if (kind == 2 && (count < 2 || pattern_outcome[group][0] != 0 || pattern_outcome[group][count - 1] != 1 || changes != 1))
       fail($sformatf("reflector reads around a pass: outcomes %s are not before and then after", outcomes));
+    if (kind == 5 || kind == 6) begin
+      // outcome 1 is a chirp; kind 5 sweeps edges that only the old value takes, kind 6
+      // edges that only the new one takes
+      int change = 0;
+      for (int i = 1; i < count; i++) if (pattern_outcome[group][i] != pattern_outcome[group][i - 1]) change = pattern_offset[group][i];
+      if (count < 2 || pattern_outcome[group][0] != (kind == 5) || pattern_outcome[group][count - 1] != (kind == 6) || changes != 1)
+        fail($sformatf("edges around a TRIG_FALLING change: outcomes %s are not judged by the old value and then the new", outcomes));
+      if (sweep_patterns > 0 && change != sweep_change)
+        fail($sformatf("edges around a TRIG_FALLING change: pattern %0d takes the new value from offset %0d, an earlier one from %0d",
+                       group, change, sweep_change));
+      sweep_change = change;
+      sweep_patterns++;
+    end
     if (kind == 3 && (count < 2 || pattern_outcome[group][0] != 1 || pattern_outcome[group][count - 1] != 0 || changes != 1))
       fail($sformatf("clears around one clipped word: outcomes %s are not kept and then cleared", outcomes));
     if (kind == 1 && (count < 3 || pattern_outcome[group][0] != 0 || pattern_outcome[group][count - 1] != 0 || changes != 2))
@@ -872,12 +937,13 @@ module ramie_tb;
         join_none
         OP_TRIGGER: fork
           begin
-            chirp_trig = 1'b1;
+            chirp_trig = !arg[1][0];
             if (arg[0] != 0) #(arg[0] * period / 20);
             else #(2 * period);
-            chirp_trig = 1'b0;
+            chirp_trig = arg[1][0];
           end
         join_none
+        OP_LEVEL: chirp_trig = arg[0][0];
         OP_PIN_RESET: begin
           rst_n = 1'b0;
           #(arg[0] * period / 20 + reset_jitter);
@@ -907,7 +973,7 @@ module ramie_tb;
           adc_request = 1;
         end
         OP_MARK: fork
-          mark_when_seen(arg[0], arg[1] != 0);
+          mark_when_seen(arg[0], arg[1] != 0, arg[2], arg[3], arg[4]);
         join_none
         OP_FIGURES: print_figures();
         OP_INFO: $display("model phase spread over the stepped triggers %.3f degrees, one core cycle %.3f degrees",
@@ -917,9 +983,9 @@ module ramie_tb;
           automatic longint target = signed_of(arg[0]) + update_cycles_last + signed_of(arg[1]) - 3;
           if (!update_cycles_seen) fail("a trigger placed after a pass needs UPDATE_CYCLES first");
           wait_until(tick_time(20 * (target - 1) + 10));
-          chirp_trig = 1'b1;
+          chirp_trig = !arg[2][0];
           #(2 * period);
-          chirp_trig = 1'b0;
+          chirp_trig = arg[2][0];
         end
         OP_END: begin
           end_sample = arg[0];
