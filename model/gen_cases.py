#!/usr/bin/env python3

# Times are in ticks of a twentieth of a core cycle on the aligned axis, on which core edge
# 3n is the slot-0 edge that takes ADC sample n. Until the first lock the bench takes the
# alignment as zero, so those times count absolute core edges.

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ramie_model as m

CYCLE_NS = 8.333
TICKS = 20
SAMPLE_TICKS = 3 * TICKS
# an SPI word is taken to reach the core within WRITE_LATENCY cycles of its last bit
WRITE_LATENCY = 12
ANSWER_CYCLES = 40
PASS_BOUND = 64
FIRST_C = range(0, 48)
FIRST_G = (0, 24)
RECAL_DELTA = range(-12, 13)
RECAL_G = (-8, 8)
FIFO_SETTLE = 300

OP_WRITE, OP_READ, OP_TRIGGER, OP_PIN_RESET, OP_SEGMENT, OP_LOCK, OP_ZERO = 1, 2, 3, 4, 5, 6, 7
OP_ADC_STOP, OP_ADC_FAST, OP_MARK, OP_FIGURES, OP_END, OP_INFO, OP_PATTERN = 8, 9, 10, 11, 12, 13, 14
OP_TRIGGER_AFTER_PASS = 15

READ_EXACT, READ_UPDATE_CYCLES, READ_EITHER, READ_TABLE_IN_PASS = 0, 1, 2, 3
READ_ID, READ_WRITE_IN_PASS, READ_STATUS_IN_PASS, READ_CUT = 4, 5, 6, 7
READ_REFLECTOR_IN_PASS = 8

FLAG_EXACT, FLAG_SKIP, FLAG_EXACT_OR_ZERO = 0, 1, 2
FLAG_CODE = {"exact": FLAG_EXACT, "skip": FLAG_SKIP, "exact_or_zero": FLAG_EXACT_OR_ZERO}

SIDE_CORE, SIDE_DAC = 0, 1
PATTERN_SEEN_THEN_HELD, PATTERN_REFUSED_BLOCK, PATTERN_BEFORE_THEN_AFTER = 0, 1, 2
NEVER = 0x7FFFFFFF


def ns_ticks(ns):
    return ns * TICKS / CYCLE_NS


def ceil3(value):
    return -(-value // 3) * 3


def sample_of(ticks):
    return int(ticks // SAMPLE_TICKS)


def runs_of(values, gap):
    runs = []
    for v in sorted(set(values)):
        if runs and v - runs[-1][1] <= gap + 1:
            runs[-1][1] = v
        else:
            runs.append([v, v])
    return [tuple(r) for r in runs]


class Epoch:
    # one alignment of ADC slots to core edges, from a calibration chirp to the next

    def __init__(self, first, trigger_edge, valid_from, shift):
        self.first = first
        self.trigger_edge = trigger_edge
        self.valid_from = valid_from
        self.shift = shift
        self.candidates = list(FIRST_C if first else RECAL_DELTA)
        self.cal_active = None
        self.swaps = []
        self.run_changes = []
        self.shift_changes = []
        self.gap = None
        self.end = None

    def cal_swap(self, delta):
        edge = self.trigger_edge - delta
        boundary = ceil3(edge + 3)
        return boundary // 3, boundary - edge - 3

    def onsets(self):
        return [self.cal_swap(d)[0] for d in self.candidates]


class Case:
    def __init__(self, name, lanes=2, seed=1, loads=None, sine_word=None, rcs_value=None):
        self.name = name
        self.lanes = lanes
        self.reflectors = 3 * lanes
        self.data_rng = random.Random(seed * 7919 + 1)
        self.regs = m.Registers(lanes)
        self.loads = loads
        self.sine_word = sine_word or (lambda lane, index: m.clean_sine_word(index))
        self.rcs_value = rcs_value or (lambda index: 0)
        if loads is None:
            for lane in range(lanes):
                for index in range(512):
                    self.regs.sine[lane][index] = self.sine_word(lane, index)
            self.regs.rcs = [self.rcs_value(i) for i in range(2048)]
        self.sine_initial = [list(words) for words in self.regs.sine]
        self.sine_log = []
        self.t = 0
        self.commands = []
        self.pool = []
        self.segments = []
        self.epochs = []
        self.epoch = None
        self.locked = False
        self.shadow = [m.Shadow() for _ in range(self.reflectors)]
        self.active = [m.Shadow() for _ in range(self.reflectors)]
        self.run_at = None
        self.passes = []
        self.pending_writes = []
        self.reads = []
        self.rcs_used = set()
        self.x = {}
        self.spi_free = 0
        self.valid_from = 0
        self.fifo = {"adc": None, "dac": None}
        self.open_segment = None
        self.lenient_marks = True

    # time and commands

    def at(self, ticks):
        ticks = int(math.ceil(ticks))
        assert ticks >= self.t, "%s: command at %d before cursor %d" % (self.name, ticks, self.t)
        self.t = ticks

    def wait(self, cycles):
        self.t += int(math.ceil(cycles * TICKS))

    def cycle(self):
        return self.t / TICKS

    def command(self, op, *args, time=None):
        args = [a & 0xFFFFFFFF for a in args] + [0] * (8 - len(args))
        self.commands.append([self.t if time is None else time, op, args])
        return len(self.commands) - 1

    def add_pool(self, words):
        base = len(self.pool)
        self.pool.extend(w & 0xFFFFFFFF for w in words)
        return base

    # passes

    def pass_touches(self, low, high):
        return any(not (high < start - 1 or low > end + 1) for start, end in self.passes)

    def start_pass(self, start, end):
        self.passes.append((start, end))
        self.collect_rcs()
        self.shadow = self.regs.update_pass()

    def collect_rcs(self):
        for r in range(self.reflectors):
            f = self.regs.fields[r]
            bit = 1 << r
            if f[m.CONFIG] & 1 and not (self.regs.map_error | self.regs.range_error) & bit:
                self.rcs_used.update(self.regs.rcs_points_used(r))

    # FIFO state as the STATUS live bits show it

    def fifo_bits(self, window):
        value = mask = 0
        for name, bit in (("adc", m.ADC_FIFO_RUNNING), ("dac", m.DAC_FIFO_RUNNING)):
            state = self.fifo[name]
            if state is None:
                continue
            running, since = state
            if window[0] > since:
                mask |= bit
                value |= bit if running else 0
        return value, mask

    def fifo_set(self, name, running, since):
        self.fifo[name] = (running, since)

    # SPI frames

    def frame_rise(self, start, bit):
        return start + ns_ticks(25 + 50 * bit)

    def frame_end(self, start, bits):
        return int(math.ceil(start + ns_ticks(50 * bits + 55)))

    def spi_start(self, at):
        if at is not None:
            self.at(at)
        self.at(max(self.t, self.spi_free))
        return self.t

    def spi_done(self, start, bits, background):
        self.spi_free = self.frame_end(start, bits)
        self.t = start + 1 if background else self.spi_free

    def write(self, address, words, at=None, during_pass=False, background=False, cut=0, apply=True):
        if isinstance(words, int):
            words = [words]
        start = self.spi_start(at)
        self.command(OP_WRITE, address, len(words), self.add_pool(words), cut)
        bits = cut or 16 + 32 * len(words)
        windows = []
        for index, data in enumerate(words):
            if 16 + 32 * (index + 1) > bits:
                break
            done = self.frame_rise(start, 16 + 32 * (index + 1) - 1) / TICKS
            window = (done, done + WRITE_LATENCY)
            windows.append(window)
            target = address + index
            if not during_pass and self.pass_sensitive(target):
                assert not self.pass_touches(*window), \
                    "%s: write to 0x%04x meets a pass" % (self.name, target)
            if not during_pass:
                self.pending_writes.append((window, target))
            if apply:
                self.apply_write(target, data, window)
        self.spi_done(start, bits, background)
        return windows

    def read_cut(self, address, bits):
        start = self.spi_start(None)
        self.command(OP_READ, address, READ_CUT, 0, 0, 0, 0, bits)
        asked = self.frame_rise(start, 15) / TICKS
        self.expected_read(address, (asked, asked + ANSWER_CYCLES), 0xFFFFFFFF)
        self.spi_done(start, bits, False)

    def pass_sensitive(self, address):
        return (self.regs.is_reflector_register(address) or address == m.ADDR_BEAT_SLOPE
                or address == m.ADDR_REFLECTOR_FLAGS or address >= m.RCS_BASE)

    def apply_write(self, address, data, window):
        regs = self.regs
        if m.SINE_BASE <= address < m.SINE_BASE + 0x200 * self.lanes and regs.control & m.RUN:
            regs.sticky |= m.TABLE_REFUSED
            return
        if m.RCS_BASE <= address < m.RCS_BASE + 2048 and self.pass_touches(*window):
            regs.sticky |= m.TABLE_REFUSED
            return
        if m.SINE_BASE <= address < m.SINE_BASE + 0x200 * self.lanes:
            lane, index = (address - m.SINE_BASE) >> 9, address & 0x1FF
            self.sine_log.append((int(math.ceil(window[1] / 3)) + 1, lane, index, data))
        old = regs.control
        regs.write(address, data)
        if address == m.ADDR_OUTPUT_SHIFT and self.epoch is not None:
            self.epoch.shift_changes.append((window, regs.output_shift))
        if address == m.ADDR_CONTROL:
            self.control_change(old, regs.control, window)

    def control_change(self, old, new, window):
        was_running = (old & m.RUN) and not (old & m.CORE_RESET)
        now_running = (new & m.RUN) and not (new & m.CORE_RESET)
        if now_running and not was_running:
            self.start_pass(window[0] + 1, window[1] + 1 + PASS_BOUND)
            self.run_at = window[1] + PASS_BOUND + 2
        if self.epoch is not None and (old & m.RUN) != (new & m.RUN):
            self.epoch.run_changes.append((window, 1 if new & m.RUN else 0))
        if new & m.CORE_RESET:
            self.run_at = None

    def read(self, address, expect=None, data_mask=0xFFFFFFFF, status=m.READY,
             status_mask=0xFF, mode=READ_EXACT, alt=0, group=0, at=None, background=False,
             in_pass=False):
        start = self.spi_start(at)
        asked = self.frame_rise(start, 15) / TICKS
        window = (asked, asked + ANSWER_CYCLES)
        if expect is None:
            expect, data_mask, status = self.expected_read(address, window, data_mask)
        self.command(OP_READ, address, mode, status, status_mask, expect, data_mask, alt, group)
        if not in_pass:
            self.reads.append((window, address))
        self.spi_done(start, 64, background)
        return window

    def expected_read(self, address, window, data_mask):
        regs = self.regs
        touches = self.pass_touches(*window)
        if m.SINE_BASE <= address < m.SINE_BASE + 0x200 * self.lanes:
            if regs.control & m.RUN:
                regs.sticky |= m.TABLE_REFUSED
                return 0, 0xFFFFFFFF, m.READY | m.REFUSED
            value = regs.read(address)
            return (0, 0, m.READY) if value is None else (value, data_mask, m.READY)
        if m.RCS_BASE <= address < m.RCS_BASE + 2048:
            assert not touches, "%s: RCS read meets a pass" % self.name
            value = regs.read(address)
            return (0, 0, m.READY) if value is None else (value, data_mask, m.READY)
        if regs.is_reflector_register(address) or address in (
                m.ADDR_REFLECTOR_FLAGS, m.ADDR_UPDATE_CYCLES, m.ADDR_CHIRP_COUNT):
            assert not touches, "%s: read of 0x%04x meets a pass" % (self.name, address)
        value = regs.read(address)
        if address == m.ADDR_STATUS:
            if touches:
                data_mask &= ~m.PASS_BUSY
            bits, known = self.fifo_bits(window)
            value |= bits
            data_mask &= ~(m.ADC_FIFO_RUNNING | m.DAC_FIFO_RUNNING) | known
        return value, data_mask, m.READY

    def check_writes_before(self, taken):
        for window, address in self.pending_writes:
            if self.pass_sensitive(address) and window[1] >= taken - 1 and window[0] <= taken + 4:
                raise AssertionError("%s: write to 0x%04x in flight at a trigger" % (self.name, address))
        for window, address in self.reads:
            if (self.regs.is_reflector_register(address) or address in (
                    m.ADDR_REFLECTOR_FLAGS, m.ADDR_UPDATE_CYCLES, m.ADDR_CHIRP_COUNT)) \
                    and window[1] >= taken - 1:
                raise AssertionError("%s: read of 0x%04x answered during a pass" % (self.name, address))

    # triggers and chirps

    def raise_trigger(self, edge, sub, width=0):
        # width in ticks, 0 for the bench's pulse of two cycles
        assert 0 < sub < TICKS
        rise = TICKS * (edge - 1) + sub
        self.at(rise)
        self.command(OP_TRIGGER, width)
        self.t = rise + (width + 1 if width else 3 * TICKS)
        return edge + 3

    def take(self, edge, sub, low, high, width=0):
        taken = self.raise_trigger(edge, sub, width)
        assert not self.pass_touches(taken - 2, taken + 2), "%s: trigger meets a pass" % self.name
        assert self.run_at is not None and self.run_at < taken, "%s: trigger before the pass after RUN" % self.name
        self.check_writes_before(taken)
        self.regs.chirp_count = (self.regs.chirp_count + 1) & 0xFFFF
        active = self.shadow
        self.start_pass(low + 1, edge + PASS_BOUND)
        return taken, active

    def chirp(self, sample, wait=0, sub=10, width=0):
        assert self.locked
        edge = 3 * sample - 3 - wait
        taken, active = self.take(edge, sub, 3 * sample, 3 * sample, width)
        assert ceil3(taken) == 3 * sample and 3 * sample - taken == wait
        self.active = active
        self.epoch.swaps.append((sample, wait, active))
        if self.lenient_marks:
            self.command(OP_MARK, int(sample), 1, time=int(math.ceil(self.t)))
        return edge

    def chirp_rise(self, rise):
        assert self.locked and rise % TICKS
        edge = rise // TICKS + 1
        taken = edge + 3
        boundary = ceil3(taken)
        taken, active = self.take(edge, rise % TICKS, boundary, boundary)
        self.active = active
        self.epoch.swaps.append((boundary // 3, boundary - taken, active))
        if self.lenient_marks:
            self.command(OP_MARK, int(boundary // 3), 1, time=int(math.ceil(self.t)))
        return boundary // 3, boundary - taken

    def silent_chirp(self):
        # the axis may no longer hold here, so the swapped-in sets must be silent
        assert all(s.gain == 0 for s in self.shadow)
        edge = self.next_sample(4) * 3
        self.raise_trigger(edge, 10)
        self.regs.chirp_count = (self.regs.chirp_count + 1) & 0xFFFF
        self.active = self.shadow
        self.start_pass(edge + 3 - 12, edge + PASS_BOUND + 12)
        self.wait(PASS_BOUND + 30)

    def overrun(self, edge, sub=10):
        taken = self.raise_trigger(edge, sub)
        start, end = self.passes[-1]
        assert start + 1 < taken < start + 6, "%s: overrun trigger not inside a pass" % self.name
        self.regs.overrun_count = min(255, self.regs.overrun_count + 1)
        self.regs.sticky |= m.TRIGGER_OVERRUN

    def overrun_train(self, edge, count):
        # Pulses one cycle wide whose rising edges are seen at edge + 2, edge + 4, and so on
        # after a chirp seen at edge. The first is taken at edge + 5, which is the swap edge
        # B for a wait of 2, so that trigger still waits for its swap. The last is taken at
        # edge + 3 + 2 * count, inside a pass of at least 20 cycles.
        assert 1 <= count <= 8
        for index in range(1, count + 1):
            taken = self.raise_trigger(edge + 2 * index, 10, width=TICKS)
            assert edge + 3 < taken <= edge + 20
            self.regs.overrun_count = min(255, self.regs.overrun_count + 1)
            self.regs.sticky |= m.TRIGGER_OVERRUN

    def overrun_in_run_pass(self, window, sub=10):
        # taken 14 cycles after the last bit of the RUN write, so inside a first pass of at
        # least 14 cycles whatever the crossing takes
        edge = int(math.ceil(window[0])) + 14 - 3
        taken = self.raise_trigger(edge, sub)
        assert window[1] + 1 < taken <= window[0] + 15
        self.regs.overrun_count = min(255, self.regs.overrun_count + 1)
        self.regs.sticky |= m.TRIGGER_OVERRUN

    def trigger_after_pass(self, edge, margin):
        # The bench raises the trigger so that E' + 3 = E + UPDATE_CYCLES + margin for the
        # chirp at edge E. The swap it may cause must not show, so the lanes must hold
        # stationary sets equal to their shadows.
        assert all(a.as_tuple() == s.as_tuple() and a.inc == 0 for a, s in zip(self.active, self.shadow))
        self.command(OP_TRIGGER_AFTER_PASS, edge, margin)
        if margin <= 0:
            self.regs.overrun_count = min(255, self.regs.overrun_count + 1)
            self.regs.sticky |= m.TRIGGER_OVERRUN
        else:
            self.regs.chirp_count = (self.regs.chirp_count + 1) & 0xFFFF
            self.start_pass(edge + 16, edge + 2 * PASS_BOUND + 8)
            assert all(a.as_tuple() == s.as_tuple() for a, s in zip(self.active, self.shadow))
        self.at(max(self.t, TICKS * (edge + 2 * PASS_BOUND + 12)))

    def need_pass(self, cycles, wait):
        # the bench fails the run if the pass is shorter than the case assumes
        self.read(m.ADDR_UPDATE_CYCLES, expect=0, data_mask=0, mode=READ_UPDATE_CYCLES, alt=wait,
                  group=cycles)

    def ignored_trigger(self, edge, sub=10):
        self.raise_trigger(edge, sub)

    def sample_after(self, lead_ticks, margin_cycles=4):
        return -(-(self.t + lead_ticks + margin_cycles * TICKS) // SAMPLE_TICKS)

    def first_frames(self, address, value):
        self.write(address, value)
        self.read(address)

    def next_sample(self, margin_cycles=2):
        return -(-(self.t + margin_cycles * TICKS) // SAMPLE_TICKS)

    def segment(self, kind, a_end=(NEVER, SIDE_CORE), b_end=(NEVER, SIDE_CORE)):
        record = {"id": len(self.segments), "kind": kind, "a_end": a_end, "b_end": b_end,
                  "variants": [], "epoch": self.epoch}
        self.segments.append(record)
        self.command(OP_SEGMENT, record["id"])
        return record

    def calibrate(self, segment=None, length=40):
        # a chirp at a time the bench places on the present axis, then the lock on its onset
        first = not self.epochs
        assert all(s.gain == 0 for s in self.active), "%s: calibration needs silent lanes" % self.name
        if segment is None:
            segment = self.open_segment or self.segment("first" if first else "recal")
        self.open_segment = None
        if self.epoch is not None:
            self.epoch.end = sample_of(self.t)
        edge = self.next_sample(4) * 3 + 1
        epoch = Epoch(first, edge, self.valid_from, self.regs.output_shift)
        segment["epoch"] = epoch
        epoch.segment = segment
        taken, active = self.take(edge, 7, edge + 3, edge + 5)
        epoch.cal_active = active
        self.epochs.append(epoch)
        self.epoch = epoch
        onsets = epoch.onsets()
        epoch.table_from = min(onsets) - 4
        epoch.decide = max(onsets) + 16
        segment["b_end"] = (epoch.table_from, SIDE_CORE)
        g_high = FIRST_G[1] if first else 48
        self.at(max(self.t, SAMPLE_TICKS * (epoch.decide + g_high + 3)))
        self.command(OP_LOCK, segment["id"], epoch.decide, SIDE_CORE)
        self.wait(16)
        self.locked = True
        epoch.main_from = max(max(onsets) + length, self.next_sample(8) + 1)
        self.chirp(epoch.main_from)
        return epoch

    # resets and clocks

    def power_up(self, low_cycles=60, first_frame=(m.ADDR_BEAT_SLOPE, 0x5A3C)):
        self.command(OP_PIN_RESET, low_cycles * TICKS, time=0)
        self.t = low_cycles * TICKS
        self.valid_from = sample_of(self.t) + 10
        self.fifo_set("adc", True, self.cycle() + FIFO_SETTLE)
        self.fifo_set("dac", True, self.cycle() + FIFO_SETTLE)
        self.t += int(math.ceil(ns_ticks(60)))
        if first_frame:
            self.write(*first_frame)
            self.read(first_frame[0])
        self.open_segment = self.segment("first")

    def pin_reset(self, low_cycles=30, first_frame=(m.ADDR_BEAT_SLOPE, 0x1234)):
        self.command(OP_PIN_RESET, low_cycles * TICKS)
        self.t += low_cycles * TICKS
        self.regs.reset()
        self.shadow = [m.Shadow() for _ in range(self.reflectors)]
        self.active = [m.Shadow() for _ in range(self.reflectors)]
        self.run_at = None
        self.passes = []
        self.pending_writes = []
        self.reads = []
        self.locked = False
        self.valid_from = sample_of(self.t) + 10
        self.fifo_set("adc", True, self.cycle() + FIFO_SETTLE)
        self.fifo_set("dac", True, self.cycle() + FIFO_SETTLE)
        self.t += int(math.ceil(ns_ticks(60)))
        if first_frame:
            self.write(*first_frame)
            self.read(first_frame[0])

    # tables

    def load_tables(self):
        if self.loads is None:
            return
        sine_needed, rcs_needed = self.loads
        for lane in range(self.lanes):
            indices = [k for (l, k) in sine_needed if l == lane]
            for low, high in runs_of(indices, gap=1):
                self.write(m.sine_address(lane, low), [self.sine_word(lane, k) for k in range(low, high + 1)])
        for low, high in runs_of(rcs_needed, gap=1):
            self.write(m.RCS_BASE + low, [self.rcs_value(i) for i in range(low, high + 1)])

    def set_reflector(self, reflector, **values):
        words = [0] * 11
        current = self.regs.fields[reflector]
        for offset in range(11):
            words[offset] = current[offset]
        for name, value in values.items():
            words[m.FIELD_NAMES.index(name)] = value
        self.write(m.reflector_address(reflector, 0), words)

    def mute_all(self):
        for r in range(self.reflectors):
            config = self.regs.fields[r][m.CONFIG]
            if config & 1:
                self.write(m.reflector_address(r, m.CONFIG), config & ~1)
        self.wait(20)
        sample = self.next_sample(8)
        self.chirp(sample)
        self.wait(100)
        self.chirp(self.next_sample(8))
        self.wait(100)
        assert all(s.gain == 0 for s in self.active)

    # data

    def adc_data(self, first, last):
        for j in range(first, last):
            self.x[j] = (self.data_rng.randint(-2048, 2047), self.data_rng.randint(-2048, 2047))

    def finish(self, extra_samples=60):
        end = sample_of(self.t) + extra_samples
        self.epoch.end = end
        self.command(OP_END, end)


    # soft resets and clock faults

    def control(self, value):
        return self.write(m.ADDR_CONTROL, value)

    def dac_reset(self, hold_cycles=400):
        segment = self.segment("dac")
        asserted = self.control(m.RUN | m.DAC_RESET)[0]
        self.fifo_set("dac", False, asserted[1] + 4)
        self.wait(hold_cycles)
        self.read(m.ADDR_STATUS)
        released = self.control(m.RUN)[0]
        self.fifo_set("dac", True, released[1] + FIFO_SETTLE)
        self.first_frames(m.reflector_address(0, m.PHASE_STEP), self.regs.fields[0][m.PHASE_STEP])
        segment["a_end"] = (int(TICKS * asserted[1]) + 2 * SAMPLE_TICKS, SIDE_DAC)
        segment["b_end"] = (int(TICKS * released[1]) + 30 * SAMPLE_TICKS, SIDE_DAC)
        decide = int(TICKS * released[1]) + 50 * SAMPLE_TICKS
        self.at(max(self.t, decide + 40 * SAMPLE_TICKS))
        self.command(OP_LOCK, segment["id"], decide, SIDE_DAC)
        self.wait(16)

    def adc_reset(self, hold_cycles=400):
        segment = self.segment("adc")
        asserted = self.control(m.RUN | m.ADC_RESET)[0]
        self.fifo_set("adc", False, asserted[1] + 4)
        self.wait(hold_cycles)
        self.read(m.ADDR_STATUS)
        released = self.control(m.RUN)[0]
        self.fifo_set("adc", True, released[1] + FIFO_SETTLE)
        self.first_frames(m.reflector_address(1, m.PHASE_STEP), self.regs.fields[1][m.PHASE_STEP])
        gap = {"from": int(asserted[0] // 3) - 1,
               "zero_from": int(math.ceil(asserted[1] / 3)) + 2,
               "zero_to": int(released[0] // 3) - 1,
               "to": int(math.ceil(released[1] / 3)) + 20,
               "segment": segment}
        assert self.epoch.gap is None
        self.epoch.gap = gap
        segment["a_end"] = (gap["zero_from"], SIDE_CORE)
        segment["b_end"] = (0, SIDE_CORE)
        decide = gap["to"] + 16
        self.at(max(self.t, SAMPLE_TICKS * (decide + 48)))
        self.command(OP_LOCK, segment["id"], decide, SIDE_CORE)
        self.wait(16)

    def silence(self):
        self.active = [m.Shadow() for _ in range(self.reflectors)]
        self.shadow = [m.Shadow() for _ in range(self.reflectors)]

    def core_reset(self, hold_cycles=400, pass_offset=None):
        segment = self.segment("recal")
        if pass_offset is None:
            asserted = self.control(m.RUN | m.CORE_RESET)[0]
        else:
            # the write lands inside the pass of a chirp seen at edge, which the reset drops
            tail = ns_ticks(25 + 50 * 47)
            sample = self.sample_after(tail + TICKS * (10 - pass_offset))
            edge = 3 * sample - 3
            asserted = self.write(m.ADDR_CONTROL, m.RUN | m.CORE_RESET, at=TICKS * (edge + pass_offset) + 10 - tail,
                                  background=True, apply=False)[0]
            self.chirp(sample, 0)
            self.at(max(self.t, self.spi_free))
            self.apply_write(m.ADDR_CONTROL, m.RUN | m.CORE_RESET, asserted)
            assert edge + 4 <= asserted[0] and asserted[1] <= edge + 30
        self.epoch.end = int(math.ceil(asserted[1] / 3)) + 40
        segment["a_end"] = (int(math.ceil(asserted[1] / 3)) + 2, SIDE_CORE)
        self.silence()
        self.passes = []
        self.fifo_set("adc", False, asserted[1] + 4)
        self.fifo_set("dac", False, asserted[1] + 4)
        self.wait(hold_cycles)
        self.read(m.ADDR_STATUS)
        self.ignored_trigger(self.next_sample(4) * 3)
        self.wait(20)
        released = self.control(m.RUN)[0]
        self.fifo_set("adc", True, released[1] + FIFO_SETTLE)
        self.fifo_set("dac", True, released[1] + FIFO_SETTLE)
        self.valid_from = int(math.ceil(released[1] / 3)) + 12
        self.first_frames(m.reflector_address(2, m.PHASE_STEP), self.regs.fields[2][m.PHASE_STEP])
        self.wait(PASS_BOUND + 20)
        return segment

    def pin_reset_segment(self, low_cycles=30):
        segment = self.segment("recal")
        self.epoch.end = sample_of(self.t) + 40
        segment["a_end"] = (sample_of(self.t) + 2, SIDE_CORE)
        self.pin_reset(low_cycles)
        return segment

    def adc_stop(self, periods):
        segment = self.segment("recal", a_end=(sample_of(self.t) + 2, SIDE_CORE))
        self.epoch.end = sample_of(self.t) + 40
        start = self.t
        self.command(OP_ADC_STOP, periods)
        self.disturbance(start, periods)
        self.regs.sticky |= m.ADC_UNDERFLOW | m.DAC_OVERFLOW
        return segment

    def adc_fast(self, edges, period_cycles, periods):
        assert edges * period_cycles == 3 * periods
        segment = self.segment("recal", a_end=(sample_of(self.t) + 2, SIDE_CORE))
        self.epoch.end = sample_of(self.t) + 40
        start = self.t
        self.command(OP_ADC_FAST, edges, period_cycles, periods)
        self.disturbance(start, periods)
        self.regs.sticky |= m.ADC_OVERFLOW | m.DAC_UNDERFLOW
        return segment

    def disturbance(self, start, periods):
        end = start + SAMPLE_TICKS * (periods + 24)
        self.command(OP_ZERO, end)
        self.fifo_set("adc", True, end / TICKS + FIFO_SETTLE)
        self.fifo_set("dac", True, end / TICKS + FIFO_SETTLE)
        self.valid_from = sample_of(end) + 12
        self.t = end

    def adc_hold(self):
        # the ADC clock stops from the next sample period until adc_release, which sets the
        # length of the stop and of its zero window once the traffic inside it is known
        self.hold_start = self.t
        self.hold_commands = (self.command(OP_ADC_STOP, 0), self.command(OP_ZERO, 0))

    def adc_release(self):
        periods = int(math.ceil((self.t - self.hold_start) / SAMPLE_TICKS)) + 2
        end = self.hold_start + SAMPLE_TICKS * (periods + 24)
        stop, zero = self.hold_commands
        self.commands[stop][2][0] = periods
        self.commands[zero][2][0] = end
        self.fifo_set("adc", True, end / TICKS + FIFO_SETTLE)
        self.fifo_set("dac", True, end / TICKS + FIFO_SETTLE)
        self.valid_from = sample_of(end) + 12
        self.regs.sticky |= m.ADC_UNDERFLOW | m.DAC_OVERFLOW
        self.at(max(self.t, end))

    def pattern(self, group, kind):
        self.command(OP_PATTERN, group, kind)


# expected words

class Expectation:
    def __init__(self, case):
        self.case = case
        self.tables = []

    def add_table(self, first, entries, follow=-1):
        self.tables.append({"first": first, "entries": entries, "next": follow})
        return len(self.tables) - 1


def sample_source(case, epoch, position, variant_shift):
    if position < epoch.valid_from:
        return None
    gap = epoch.gap
    if gap is not None and variant_shift is not None and position >= gap["from"]:
        if gap["zero_from"] <= position <= gap["zero_to"]:
            return (0, 0)
        value = case.x.get(position - variant_shift, (0, 0))
        if position <= gap["to"]:
            return ("maybe_zero",) + value
        return value
    return case.x.get(position, (0, 0))


def change_masks(changes, initial):
    steps = [(None, initial)]
    masks = []
    for window, value in changes:
        low = int(math.floor(window[0] / 3)) - 8
        high = int(math.ceil(window[1] / 3)) + 8
        masks.append((low, high))
        steps.append((high, value))
    return steps, masks


def value_at(steps, n):
    value = steps[0][1]
    for start, v in steps[1:]:
        if n > start:
            value = v
    return value


def simulate(case, epoch, delta, first, stop, variant_shift=None):
    sine = [list(words) for words in case.sine_initial]
    log = sorted(case.sine_log)
    lanes = m.Lanes(case.regs, sine)
    swaps = {}
    cal_sample, cal_wait = epoch.cal_swap(delta)
    swaps[cal_sample] = (cal_wait, epoch.cal_active)
    for sample, wait, active in epoch.swaps:
        swaps[sample] = (wait, active)
    run_steps, run_masks = change_masks(epoch.run_changes, 1)
    shift_steps, shift_masks = change_masks(epoch.shift_changes, epoch.shift)
    masks = run_masks + shift_masks
    entries = []
    unexplained = []
    for n in range(epoch.table_from, stop):
        while log and log[0][0] <= n:
            _, lane, index, value = log.pop(0)
            sine[lane][index] = value
        if n in swaps:
            wait, active = swaps[n]
            lanes.swap(active, wait)
        kind, i, q = lanes.step(lambda tap: sample_source(case, epoch, n - tap, variant_shift),
                                value_at(run_steps, n), value_at(shift_steps, n))
        masked = any(low <= n <= high for low, high in masks)
        if kind == "skip" and not masked and n >= first:
            unexplained.append(n)
        if masked:
            kind = "skip"
        if n >= first:
            entries.append((kind, i, q))
    assert not unexplained, "%s: words at samples %d to %d depend on unknown data" % (
        case.name, unexplained[0], unexplained[-1])
    return entries, lanes.used_words


def build_expectation(case):
    expect = Expectation(case)
    used = set()
    for epoch in case.epochs:
        segment = epoch.segment
        stop = epoch.end
        main, words = simulate(case, epoch, epoch.candidates[0], epoch.main_from, stop)
        used |= words
        other, _ = simulate(case, epoch, epoch.candidates[-1], epoch.main_from, stop)
        assert main == other, "%s: words after the first chirp depend on the alignment" % case.name
        main_id = expect.add_table(epoch.main_from, main)
        g_low, g_high = FIRST_G if epoch.first else RECAL_G
        for delta in epoch.candidates:
            entries, words = simulate(case, epoch, delta, epoch.table_from, epoch.main_from)
            used |= words
            table = expect.add_table(epoch.table_from, entries, follow=main_id)
            if epoch.first:
                segment["variants"].append((table, 0, delta, 0, g_low, g_high, 0, 0))
            else:
                segment["variants"].append((table, 1, delta, 1, g_low, g_high, 0, 0))
        check_unique(case, epoch, segment, expect)
        if epoch.gap is not None:
            gap_segment = epoch.gap["segment"]
            for shift in (-1, 0, 1):
                entries, words = simulate(case, epoch, epoch.candidates[0], epoch.gap["from"], stop, shift)
                used |= words
                table = expect.add_table(epoch.gap["from"], entries)
                gap_segment["variants"].append((table, 1, 0, 1, 0, 0, shift, 0))
    for segment in case.segments:
        if segment["kind"] == "dac":
            segment["variants"] = [(NEVER, 1, 0, 1, -1, 1, 0, 1)]
    return expect, used


def check_unique(case, epoch, segment, expect):
    # no two alignments may produce the same words up to the lock
    g_low, g_high = FIRST_G if epoch.first else RECAL_G
    seen = {}
    for table_id, _, delta, _, _, _, _, _ in segment["variants"]:
        for g in range(g_low, g_high + 1):
            words = []
            for k in range(epoch.table_from + g_low, epoch.decide + g_high + 1):
                entry = lookup(expect, table_id, k - g)
                words.append(("exact", 0, 0) if entry is None else entry)
            assert all(w[0] == "exact" for w in words), "%s: calibration window holds unchecked words" % case.name
            key = tuple(words)
            assert key not in seen, "%s: alignments %s and %s look alike" % (case.name, seen[key], (delta, g))
            seen[key] = (delta, g)


def lookup(expect, table_id, n):
    while table_id >= 0:
        table = expect.tables[table_id]
        if n < table["first"]:
            return None
        if n < table["first"] + len(table["entries"]):
            return table["entries"][n - table["first"]]
        table_id = table["next"]
    raise AssertionError("sample %d beyond the tables" % n)


# file output

def write_case(case, expect, path):
    lines = ["# generated by model/gen_cases.py (case %s); do not edit" % case.name]
    lines.append("lanes %x" % case.lanes)
    pool = list(case.pool)
    adc_first = min(case.x) if case.x else 0
    adc_last = max(case.x) + 1 if case.x else 0
    adc_base = len(pool)
    for j in range(adc_first, adc_last):
        i, q = case.x.get(j, (0, 0))
        pool.append(((q & 0xFFF) << 12) | (i & 0xFFF))
    table_lines = []
    for number, table in enumerate(expect.tables):
        base = len(pool)
        for kind, i, q in table["entries"]:
            pool.append((FLAG_CODE[kind] << 28) | m.pack_dac(i, q))
        table_lines.append("table %x %x %x %x %x" % (number, base, table["first"] & 0xFFFFFFFF,
                                                   len(table["entries"]), table["next"] & 0xFFFFFFFF))
    segment_lines = []
    for segment in case.segments:
        base = len(pool)
        for variant in segment["variants"]:
            pool.extend(v & 0xFFFFFFFF for v in variant)
        a_end, a_side = segment["a_end"]
        b_end, b_side = segment["b_end"]
        segment_lines.append("segment %x %x %x %x %x %x %x" % (
            segment["id"], a_end & 0xFFFFFFFF, a_side, b_end & 0xFFFFFFFF, b_side,
            base, len(segment["variants"])))
    lines.append("pool %x" % len(pool))
    lines.extend("%x" % w for w in pool)
    lines.append("adc %x %x %x" % (adc_base, adc_first, adc_last - adc_first))
    lines.extend(table_lines)
    lines.extend(segment_lines)
    for time, op, args in case.commands:
        lines.append("command %x %x %s" % (time, op, " ".join("%x" % a for a in args)))
    lines.append("end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# scenarios

def random_rcs(seed, low=8000, high=65535):
    rng = random.Random(seed)
    values = [rng.randint(low, high) for _ in range(2048)]
    return lambda index: values[index]


def signed16(value):
    return value & 0xFFFF


def present(case, reflectors):
    # the entries for reflectors that the case's lane count has
    return {r: values for r, values in reflectors.items() if r < case.reflectors}


def configure(case, shift, slope, reflectors):
    case.write(m.ADDR_OUTPUT_SHIFT, shift)
    case.write(m.ADDR_BEAT_SLOPE, slope)
    for r, values in reflectors.items():
        case.set_reflector(r, **values)


def start_run(case):
    case.control(m.RUN)
    case.wait(PASS_BOUND + 40)


def after_pass(case):
    case.wait(PASS_BOUND + 12)


def workload(case):
    rng = random.Random(11)
    case.lenient_marks = False
    case.power_up()
    case.load_tables()
    reflectors = {}
    for r in range(case.reflectors):
        reflectors[r] = dict(
            config=1 | ((r % 8) << 1),
            range=((24 + 366 // case.reflectors * r) << 15) | rng.randrange(1 << 15),
            range_step=signed16(rng.choice((1, -1)) * rng.randint(0x0400, 0x2000)),
            az=((3 + 27 // case.reflectors * r) << 11) | rng.randrange(2048),
            az_step=signed16(rng.choice((1, -1)) * rng.randint(0x40, 0x180)),
            el=((1 + r % 5) << 13) | rng.randrange(8192),
            el_step=signed16(rng.choice((1, -1)) * rng.randint(0x20, 0x100)),
            doppler=rng.randrange(1 << 32), gain=rng.randint(0x6000, 0xFFFF),
            phase=rng.randrange(1 << 32), phase_step=rng.randrange(1 << 32))
    configure(case, 14, 0x0900, reflectors)
    case.read(m.ADDR_ID, mode=READ_ID)
    start_run(case)
    case.calibrate()
    sample, wait = case.epoch.main_from, 0
    for index in range(16):
        after_pass(case)
        case.read(m.ADDR_UPDATE_CYCLES, expect=0, data_mask=0, mode=READ_UPDATE_CYCLES, alt=wait)
        case.command(OP_MARK, sample)
        wait = index % 3
        sample = case.next_sample(6)
        case.chirp(sample, wait)
    after_pass(case)
    case.read(m.ADDR_UPDATE_CYCLES, expect=0, data_mask=0, mode=READ_UPDATE_CYCLES, alt=wait)
    case.command(OP_MARK, sample)
    case.read(m.ADDR_CHIRP_COUNT)
    case.read(m.ADDR_STATUS)
    case.command(OP_FIGURES)
    case.finish()


def moving(case):
    case.power_up()
    case.adc_hold()
    case.load_tables()
    case.adc_release()
    reflectors = {
        0: dict(config=1, range=(5 << 15) | 0x1234, range_step=0x7000, az=(10 << 11) | 0x100,
                az_step=0x0500, el=(1 << 13) | 0x800, el_step=0x0700, doppler=0x02345678,
                gain=0xC000, phase=0x11111111, phase_step=0x0C000000),
        1: dict(config=1 | (1 << 1), range=(40 << 15) | 0x7000, range_step=signed16(-0x6000),
                az=(20 << 11) | 0x7FF, az_step=signed16(-0x0380), el=(5 << 13) | 0x1FFF,
                el_step=signed16(-0x0900), doppler=0xFD000000, gain=0xFFFF,
                phase=0x80000000, phase_step=0xF3000000),
        2: dict(config=1 | (2 << 1), range=(3 << 15), range_step=0x0100, az=(29 << 11) | 0x400,
                az_step=0x0300, el=(3 << 13), el_step=0, doppler=0x00800000, gain=0xE000,
                phase=0x40000000, phase_step=0),
        3: dict(config=1 | (3 << 1), range=0x12000, range_step=signed16(-0x7800), az=(6 << 11),
                az_step=0x0050, el=(4 << 13) | 0x1000, el_step=0x0040, doppler=0x04000000,
                gain=0xD000, phase=0x2468ACE0, phase_step=0x01000000),
        4: dict(config=1 | (4 << 1), range=(100 << 15) | 0x4000, range_step=0x3000,
                az=(15 << 11), az_step=0x0100, el=(2 << 13), el_step=0x0C00,
                doppler=0xF8000000, gain=0xB000, phase=0x9ABCDEF0, phase_step=0x33333333),
        5: dict(config=1 | (5 << 1), range=(12 << 15), range_step=0, az=(8 << 11) | 0x3FF,
                az_step=0, el=(3 << 13) | 0x0FFF, el_step=0, doppler=0x00000000,
                gain=0x9000, phase=0x01234567, phase_step=0x76543210),
        6: dict(config=1 | (6 << 1), range=(500 << 15) | 0x2000, range_step=0x7800,
                az=(12 << 11) | 0x6AB, az_step=signed16(-0x0200), el=(2 << 13) | 0x0400,
                el_step=0x0500, doppler=0x0C000000, gain=0xF000, phase=0x3C3C3C3C,
                phase_step=0x05000000),
        7: dict(config=1 | (7 << 1), range=(256 << 15) | 0x0F0F, range_step=signed16(-0x2800),
                az=(25 << 11) | 0x100, az_step=0x0090, el=(6 << 13) | 0x1000, el_step=0x0300,
                doppler=0xFC800000, gain=0xC800, phase=0x0F1E2D3C, phase_step=0xE0000000),
        8: dict(config=1 | (4 << 1), range=(64 << 15) | 0x5A5A, range_step=signed16(-0x1000),
                az=(17 << 11) | 0x080, az_step=signed16(-0x0120), el=(4 << 13) | 0x0200,
                el_step=signed16(-0x0280), doppler=0x01000000, gain=0xA800, phase=0x55555555,
                phase_step=0x12345678),
    }
    configure(case, 13, 0x0400, present(case, reflectors))
    start_run(case)
    case.calibrate()
    for index, length in enumerate((70, 90, 110, 80, 130, 60)):
        after_pass(case)
        if index == 2:
            for r in range(case.reflectors):
                case.read(m.reflector_address(r, m.RANGE))
                case.read(m.reflector_address(r, m.AZ))
                case.read(m.reflector_address(r, m.EL))
                case.read(m.reflector_address(r, m.PHASE))
        case.chirp(case.next_sample(length), index % 3)
    after_pass(case)
    case.need_pass(20, 0)
    sample = case.sample_after(ns_ticks(25 + 50 * 47) + 10 * TICKS)
    case.write(m.ADDR_BEAT_SLOPE, 0x0A00, at=TICKS * (3 * sample + 2) + 10 - ns_ticks(25 + 50 * 47),
               during_pass=True, background=True, apply=False)
    case.chirp(sample, 0)
    case.regs.write(m.ADDR_BEAT_SLOPE, 0x0A00)
    case.at(max(case.t, case.spi_free))
    after_pass(case)
    case.read(m.ADDR_BEAT_SLOPE)
    case.chirp(case.next_sample(80), 2)
    after_pass(case)
    case.read(m.ADDR_REFLECTOR_FLAGS)
    case.write(m.ADDR_REFLECTOR_FLAGS, 1 << (16 + 3))
    case.read(m.ADDR_REFLECTOR_FLAGS)
    case.write(m.reflector_address(2, m.AZ), (20 << 11) | 0x123)
    case.write(m.ADDR_REFLECTOR_FLAGS, 1 << 2)
    case.read(m.ADDR_REFLECTOR_FLAGS)
    for index, shift in enumerate((0, 20, 13, 13)):
        case.write(m.ADDR_OUTPUT_SHIFT, shift)
        case.chirp(case.next_sample(90), (index + 1) % 3)
        after_pass(case)
    case.read(m.ADDR_REFLECTOR_FLAGS)
    for r in range(case.reflectors):
        case.read(m.reflector_address(r, m.RANGE))
        case.read(m.reflector_address(r, m.PHASE))
    case.finish()


def dr1_taps(case):
    case.power_up()
    case.load_tables()
    low = (0 << 15) | 0x4000
    high = (511 << 15) | 0x4000
    up, down = 0x7FFF, signed16(-0x7FFF)
    first = {0: (low, up), 1: (high, down), 2: ((1 << 15) | 0x4000, down),
             3: ((510 << 15) | 0x4000, up), 4: (low, up), 5: (high, down),
             6: (high, down), 7: (low, up), 8: (high, down)}
    second = {0: ((510 << 15) | 0x4000, up), 1: ((1 << 15) | 0x4000, down), 2: (high, down),
              3: (low, up), 4: (high, down), 5: ((1 << 15) | 0x4000, down),
              6: (low, up), 7: (high, down), 8: (low, up)}
    reflectors = {}
    for r in range(case.reflectors):
        reflectors[r] = dict(config=1 | ((r % 4) << 1), range=first[r][0], range_step=first[r][1],
                             az=(4 << 11) | 0x200, el=(2 << 13), doppler=0x40000000 >> (r % 3),
                             gain=0xFFFF, phase=0x10000000 * (r + 1))
    configure(case, 14, 0, reflectors)
    case.wait(3 * 560)
    start_run(case)
    case.calibrate()
    after_pass(case)
    for r in range(case.reflectors):
        case.write(m.reflector_address(r, m.RANGE), [second[r][0], second[r][1]])
    for index in range(3):
        case.chirp(case.next_sample(40), 0)
        after_pass(case)
        case.wait(3 * 40)
    for r in range(case.reflectors):
        case.read(m.reflector_address(r, m.RANGE))
    case.finish()


DR8_STEPS = 30


def dr8_trigger_step(case):
    case.power_up()
    case.load_tables()
    reflectors = {0: dict(config=1, range=(2 << 15), az=(4 << 11), el=(2 << 13),
                          doppler=0x40000000, gain=0xFFFF, phase=0x0ABCDEF0)}
    configure(case, 13, 0, reflectors)
    start_run(case)
    case.calibrate()
    after_pass(case)
    phase_errors = []
    step_turns = 0x40000000 / 2 ** 32 / 3
    for step in range(DR8_STEPS):
        base = case.next_sample(6)
        rise = TICKS * (3 * base - 4) + 1 + 2 * step
        sample, wait = case.chirp_rise(rise)
        later = int(math.ceil((rise / TICKS + 1000.0 / CYCLE_NS) / 3))
        start = case.active[0].start
        model = (start + wait * case.active[0].third + (later - sample) * case.active[0].inc) & m.MASK32
        ideal = 0x40000000 / 2 ** 32 * (3 * later - rise / TICKS - 3) / 3
        error = ((model - start) / 2 ** 32 - ideal + 0.5) % 1.0 - 0.5
        phase_errors.append(error)
        case.wait(3 * 30)
    spread = (max(phase_errors) - min(phase_errors)) * 360
    limit = step_turns * 360
    assert spread <= limit + 1e-6, "%s: model phase spread %.3f deg above %.3f" % (case.name, spread, limit)
    case.command(OP_INFO, int(round(spread * 1000)), int(round(limit * 1000)))
    case.finish()


def pass_writes(case):
    # held writes go to the last reflector of the pass
    last = case.reflectors - 1
    case.power_up()
    case.load_tables()
    reflectors = {
        0: dict(config=1, range=(3 << 15), range_step=0x0200, az=(5 << 11), el=(2 << 13),
                doppler=0x08000000, gain=0xE000, phase=0x12300000, phase_step=0x18000000),
        3: dict(config=1 | (2 << 1), range=(9 << 15) | 0x5555, az=(7 << 11) | 0x400,
                el=(1 << 13) | 0x800, doppler=0xF8000000, gain=0xC000, phase=0x56600000),
        last: dict(config=1 | (1 << 1), range=(1 << 15), az=(12 << 11) | 0x100, az_step=0x0010,
                   el=(3 << 13) | 0x100, el_step=0x0008, doppler=0x18000000, gain=0xFFFF,
                   phase=0x9A200000, phase_step=0x28000000),
    }
    configure(case, 13, 0, reflectors)
    start_run(case)
    case.calibrate()
    after_pass(case)
    frame_tail = ns_ticks(25 + 50 * 47)
    for offset in range(-6, 67):
        sample = case.sample_after(frame_tail + TICKS * (10 - offset))
        boundary = 3 * sample
        last_edge = TICKS * (boundary + offset) + 10
        if offset % 2 == 0:
            address, base, step = m.reflector_address(last, m.AZ), (12 << 11) | 0x100, 0x0010
        else:
            address, base, step = m.reflector_address(last, m.EL), (3 << 13) | 0x100, 0x0008
        host = base + 4 * (offset + 6)
        case.write(address, host, at=last_edge - frame_tail, during_pass=True, background=True)
        case.chirp(sample, 0)
        case.at(max(case.t, case.spi_free, TICKS * (boundary + PASS_BOUND + 12)))
        case.read(address, expect=host + step, mode=READ_EITHER, alt=host,
                  group=1 | ((offset & 0xFFFFFF) << 8))
        case.regs.write(address, host)
    case.pattern(1, PATTERN_SEEN_THEN_HELD)

    # Host reads of the advanced registers of every reflector, asked from 12 cycles before
    # edge E to 59 after it, must give the value from before the pass and then the one after.
    # Each reflector holds its own values, so a read that takes another reflector's word fails.
    steps = {0: (0x0200, 0x0021, -0x0017, 0x18000000), 1: (0x0123, -0x0045, 0x0067, 0x01010101), 2: (-0x0210, 0x0031, -0x0052, 0x0F0F0F0F),
             3: (0x0301, 0x0013, 0x0024, 0x30000003), 4: (0x0444, -0x0024, 0x0035, 0xA0A0A0A0),
             5: (-0x0123, 0x0042, -0x0031, 0x0C0C0C0C), 6: (0x0256, -0x0015, 0x0046, 0x50000005),
             7: (-0x0333, 0x0027, -0x0019, 0x60606060)}
    for r in range(last):
        range_step, az_step, el_step, phase_step = steps[r]
        if r not in reflectors:
            case.set_reflector(r, range=((20 + 37 * r) << 15) | (0x111 * r), az=((3 + 5 * r) % 31 << 11) | 0x222,
                               el=((1 + r) % 7 << 13) | 0x333, doppler=0x01000000 * r, gain=0x1000 * r,
                               phase=0x0BAD0000 + r)
        case.write(m.reflector_address(r, m.RANGE_STEP), signed16(range_step))
        case.write(m.reflector_address(r, m.AZ_STEP), signed16(az_step))
        case.write(m.reflector_address(r, m.EL_STEP), signed16(el_step))
        case.write(m.reflector_address(r, m.PHASE_STEP), phase_step)
    case.write(m.reflector_address(last, m.RANGE_STEP), signed16(-0x0155))
    case.chirp(case.next_sample(10), 0)
    after_pass(case)
    case.need_pass(20, 0)
    read_tail = ns_ticks(25 + 50 * 15)
    advanced = (m.RANGE, m.AZ, m.EL, m.PHASE)
    for offset in range(-12, 60):
        reflector = offset % case.reflectors
        address = m.reflector_address(reflector, advanced[(offset // case.reflectors) % 4])
        sample = case.sample_after(read_tail + TICKS * (10 - offset))
        edge = 3 * sample - 3
        before = case.regs.read(address)
        asked = TICKS * (edge + offset) + 10
        command = len(case.commands)
        case.read(address, expect=before, mode=READ_REFLECTOR_IN_PASS,
                  group=(10 + reflector) | ((offset & 0xFFFFFF) << 8),
                  at=asked - read_tail, background=True, in_pass=True)
        case.chirp(sample, 0)
        after = case.regs.read(address)
        assert after != before, "%s: 0x%04x does not advance" % (case.name, address)
        case.commands[command][2][6] = after
        case.at(max(case.t, case.spi_free, TICKS * (edge + PASS_BOUND + 12)))
    for reflector in range(case.reflectors):
        case.pattern(10 + reflector, PATTERN_BEFORE_THEN_AFTER)
    case.finish()


def access_rules(case):
    # register masks on a reflector of the last lane
    probe = case.reflectors - 2
    case.power_up()
    regs = case.regs
    case.read(m.ADDR_ID, mode=READ_ID)
    for address in (m.ADDR_CONTROL, m.ADDR_OUTPUT_SHIFT, m.ADDR_STATUS, m.ADDR_OVERRUN_COUNT,
                    m.ADDR_CHIRP_COUNT, m.ADDR_REFLECTOR_FLAGS, m.ADDR_UPDATE_CYCLES):
        case.read(address)
    for offset in range(11):
        case.read(m.reflector_address(1, offset))
    for address in (0x0009, 0x00FF, m.reflector_address(case.reflectors, 0),
                    m.reflector_address(0, 11), m.reflector_address(0, 15),
                    m.SINE_BASE + 0x200 * case.lanes, m.RCS_BASE + 2048, 0x7FFF):
        case.read(address, expect=0)
    case.write(m.reflector_address(probe, 0), [0xFFFFFFFF] * 16)
    for offset in range(13):
        case.read(m.reflector_address(probe, offset))
    case.write(m.reflector_address(probe, 0), [0] * 11)
    for address in (m.ADDR_ID, m.ADDR_OUTPUT_SHIFT, m.ADDR_BEAT_SLOPE, m.ADDR_STATUS,
                    m.ADDR_OVERRUN_COUNT, m.ADDR_CHIRP_COUNT, m.ADDR_REFLECTOR_FLAGS,
                    m.ADDR_UPDATE_CYCLES):
        case.write(address, 0xFFFFFFFF)
        case.read(address)
    case.write(m.ADDR_CONTROL, 0xFFFFFFF0)
    case.read(m.ADDR_CONTROL)
    case.load_tables()
    spare = 7 * 256 + 7 * 32 + 31
    rcs_before = 0x0ABC
    case.write(m.RCS_BASE + spare, rcs_before)
    sine_words = sorted(case.loads[0]) if case.loads else [(0, 0)]
    rcs_words = sorted(case.loads[1]) if case.loads else [0]
    for lane, index in sine_words[:2] + sine_words[-1:]:
        case.read(m.sine_address(lane, index))
    for index in rcs_words[:2]:
        case.read(m.RCS_BASE + index)
    reflectors = {
        0: dict(config=1, range=(4 << 15), az=(2 << 11) | 0x300, el=(1 << 13) | 0x100,
                doppler=0x40000000, gain=0xFFFF, phase=0x10000000, phase_step=0x02000000),
        2: dict(config=1 | (1 << 1), range=(1 << 15), az=(9 << 11), el=(4 << 13),
                doppler=0x20000000, gain=0xC000, phase=0x70000000),
        4: dict(config=1 | (2 << 1), range=(0 << 15), az=(3 << 11), el=(3 << 13),
                doppler=0xE0000000, gain=0xA000, phase=0x30000000),
        7: dict(config=1 | (3 << 1), range=(2 << 15), az=(14 << 11) | 0x400, el=(5 << 13),
                doppler=0x0C000000, gain=0xB000, phase=0x50000000, phase_step=0x01000000),
    }
    reflectors = present(case, reflectors)
    configure(case, 13, 0, reflectors)
    start_run(case)
    lane, index = sine_words[0]
    case.write(m.sine_address(lane, index), 0x7FFF7FFF)
    case.read(m.sine_address(lane, index))
    case.read(m.ADDR_STATUS)
    case.write(m.ADDR_STATUS, m.TABLE_REFUSED)
    case.read(m.ADDR_STATUS)
    case.write(m.ADDR_BEAT_SLOPE, 0x1111, cut=16 + 20)
    case.read(m.ADDR_BEAT_SLOPE)
    case.write(m.reflector_address(1, m.GAIN), [0x2222, 0x3333], cut=16 + 32 + 10)
    case.read(m.reflector_address(1, m.GAIN))
    case.read(m.reflector_address(1, m.PHASE))
    case.read_cut(m.sine_address(lane, index), 20)
    case.read(m.ADDR_STATUS)
    case.write(m.ADDR_STATUS, m.TABLE_REFUSED)
    case.calibrate()
    after_pass(case)
    case.read(m.ADDR_CHIRP_COUNT)
    sample = case.next_sample(30)
    edge = case.chirp(sample, 0)
    case.overrun(3 * sample)
    after_pass(case)
    case.read(m.ADDR_OVERRUN_COUNT)
    case.read(m.ADDR_STATUS)
    case.read(m.ADDR_CHIRP_COUNT)
    case.chirp(case.next_sample(30), 0)
    after_pass(case)
    case.need_pass(20, 0)

    # a second trigger while the first waits for its swap, and in the pass's first cycle
    for wait in (2, 1):
        edge = case.chirp(case.next_sample(30), wait, width=TICKS)
        case.overrun_train(edge, 1)
        after_pass(case)
        case.read(m.ADDR_UPDATE_CYCLES, expect=0, data_mask=0, mode=READ_UPDATE_CYCLES, alt=wait, group=20)
        case.read(m.ADDR_OVERRUN_COUNT)
        case.read(m.ADDR_CHIRP_COUNT)
    case.read(m.ADDR_STATUS)

    # overrun count up to saturation
    case.write(m.ADDR_OVERRUN_COUNT, 0)
    for index in range(33):
        wait = (index + 1) % 3
        edge = case.chirp(case.next_sample(6), wait, width=TICKS)
        case.overrun_train(edge, 8 if index < 32 else 3)
        after_pass(case)
        if index in (0, 15, 30, 31, 32):
            case.read(m.ADDR_OVERRUN_COUNT)
        if index in (16, 32):
            case.read(m.ADDR_UPDATE_CYCLES, expect=0, data_mask=0, mode=READ_UPDATE_CYCLES, alt=wait,
                      group=20)
    assert case.regs.overrun_count == 255
    case.read(m.ADDR_CHIRP_COUNT)
    case.write(m.ADDR_OVERRUN_COUNT, 0x12345678)
    case.read(m.ADDR_OVERRUN_COUNT)
    case.write(m.ADDR_STATUS, m.TRIGGER_OVERRUN)
    case.read(m.ADDR_STATUS)
    case.need_pass(20, 0)
    read_tail = ns_ticks(25 + 50 * 15)
    write_tail = ns_ticks(25 + 50 * 47)
    offsets = list(range(-14, 10)) + [12, 16, 24] + list(range(28, 50)) + [64, 80]
    for number, offset in enumerate(offsets):
        probe = rcs_words[number % len(rcs_words)]
        sample = case.sample_after(read_tail + TICKS * (10 - offset))
        edge = 3 * sample - 3
        asked = TICKS * (edge + offset) + 10
        case.read(m.RCS_BASE + probe, expect=regs.rcs[probe], mode=READ_TABLE_IN_PASS,
                  group=2 | ((offset & 0xFFFFFF) << 8), at=asked - read_tail, background=True)
        case.chirp(sample, 0)
        case.at(max(case.t, case.spi_free, TICKS * (edge + PASS_BOUND + 12)))
    case.pattern(2, PATTERN_REFUSED_BLOCK)
    for offset in (4, 10, 90):
        sample = case.sample_after(write_tail + TICKS * (10 - offset))
        edge = 3 * sample - 3
        new = 0x1000 + offset
        case.write(m.RCS_BASE + spare, new, at=TICKS * (edge + offset) + 10 - write_tail,
                   during_pass=True, background=True)
        case.regs.rcs[spare] = rcs_before
        case.chirp(sample, 0)
        case.at(max(case.t, case.spi_free, TICKS * (edge + PASS_BOUND + 12)))
        case.read(m.RCS_BASE + spare, expect=rcs_before, mode=READ_WRITE_IN_PASS, alt=new,
                  group=3 | ((offset & 0xFFFFFF) << 8))
        case.write(m.RCS_BASE + spare, rcs_before)
    for offset in (6, 90):
        sample = case.sample_after(read_tail + TICKS * (10 - offset))
        edge = 3 * sample - 3
        asked = TICKS * (edge + offset) + 10
        bits, known = case.fifo_bits((asked / TICKS, asked / TICKS))
        case.read(m.ADDR_STATUS, expect=(regs.sticky & ~m.TABLE_REFUSED) | bits,
                  data_mask=~(m.TABLE_REFUSED | m.PASS_BUSY) & (0xFFFFFFFF ^ (0x600 & ~known)),
                  mode=READ_STATUS_IN_PASS, group=4 | ((offset & 0xFFFFFF) << 8),
                  at=asked - read_tail, background=True)
        case.chirp(sample, 0)
        case.at(max(case.t, case.spi_free, TICKS * (edge + PASS_BOUND + 12)))
    case.write(m.ADDR_STATUS, m.TABLE_REFUSED)
    regs.sticky &= ~m.TABLE_REFUSED
    case.read(m.ADDR_STATUS)
    case.read(m.ADDR_CHIRP_COUNT)
    case.control(0)
    case.wait(100)
    case.write(m.reflector_address(0, m.GAIN), 0x9000)
    case.write(m.reflector_address(0, m.PHASE), 0xC8000000)
    run_window = case.control(m.RUN)[0]
    case.overrun_in_run_pass(run_window)
    case.wait(PASS_BOUND + 40)
    case.read(m.ADDR_OVERRUN_COUNT)
    case.read(m.ADDR_STATUS)
    case.chirp(case.next_sample(10), 1)
    after_pass(case)
    case.wait(3 * 60)
    case.write(m.ADDR_STATUS, m.TRIGGER_OVERRUN)
    for r in reflectors:
        case.write(m.reflector_address(r, m.DOPPLER), 0)
        case.write(m.reflector_address(r, m.PHASE_STEP), 0)
    for index in range(3):
        case.chirp(case.next_sample(10), 0)
        after_pass(case)
    case.need_pass(20, 0)
    for margin in (-1, 0, 1, 2):
        edge = case.chirp(case.next_sample(10), 0)
        case.trigger_after_pass(edge, margin)
        case.read(m.ADDR_OVERRUN_COUNT)
        case.read(m.ADDR_CHIRP_COUNT)
    case.write(m.ADDR_STATUS, m.TRIGGER_OVERRUN)
    case.control(0)
    case.wait(100)
    case.ignored_trigger(case.next_sample(4) * 3)
    case.wait(PASS_BOUND + 10)
    case.read(m.ADDR_CHIRP_COUNT)
    case.read(m.ADDR_OVERRUN_COUNT)
    case.write(m.sine_address(lane, index), 0x12345678)
    case.read(m.sine_address(lane, index))
    case.read(m.RCS_BASE + spare)
    case.read(m.ADDR_STATUS)
    case.finish()


def resets(case):
    case.power_up()
    case.load_tables()
    reflectors = {
        0: dict(config=1, range=0, az=(4 << 11), el=(2 << 13), doppler=0x40000000, gain=0xFFFF,
                phase=0x05000000, phase_step=0x10000000),
        1: dict(config=1 | (1 << 1), range=0x2000, az=(6 << 11), el=(3 << 13), doppler=0x20000000,
                gain=0xE000, phase=0x42000000, phase_step=0x08000000),
        3: dict(config=1 | (2 << 1), range=0x4000, az=(8 << 11), el=(1 << 13), doppler=0xE0000000,
                gain=0xC000, phase=0x93000000, phase_step=0x20000000),
        5: dict(config=1 | (3 << 1), range=0, az=(10 << 11), el=(4 << 13), doppler=0x60000000,
                gain=0xA000, phase=0xC4000000, phase_step=0x40000000),
        6: dict(config=1 | (4 << 1), range=0x1000, az=(12 << 11), el=(5 << 13), doppler=0xB0000000,
                gain=0xB000, phase=0x27000000, phase_step=0x18000000),
        8: dict(config=1 | (5 << 1), range=0x6000, az=(14 << 11), el=(2 << 13), doppler=0x30000000,
                gain=0x9000, phase=0xE1000000, phase_step=0x0C000000),
    }
    reflectors = present(case, reflectors)
    configure(case, 13, 0, reflectors)
    start_run(case)
    case.read(m.sine_address(0, 0), expect=0, data_mask=0xFFFFFFFF, status=m.READY | m.REFUSED)
    case.regs.sticky |= m.TABLE_REFUSED
    case.calibrate()

    def chirps(count):
        for index in range(count):
            after_pass(case)
            case.chirp(case.next_sample(40), index % 3)
        after_pass(case)

    chirps(2)
    case.dac_reset()
    chirps(2)
    case.read(m.ADDR_STATUS)
    case.adc_reset()
    chirps(2)
    case.read(m.ADDR_STATUS)

    # CORE_RESET inside a pass, with steps of zero so that a dropped pass leaves every
    # register as it was
    for r in reflectors:
        case.write(m.reflector_address(r, m.PHASE_STEP), 0)
    case.chirp(case.next_sample(40), 0)
    after_pass(case)
    case.need_pass(30, 0)
    segment = case.core_reset(pass_offset=12)
    case.read(m.ADDR_STATUS)
    case.read(m.ADDR_CHIRP_COUNT)
    case.calibrate(segment)
    after_pass(case)
    for r in range(case.reflectors):
        for offset in (m.RANGE, m.AZ, m.EL, m.PHASE):
            case.read(m.reflector_address(r, offset))
    case.read(m.ADDR_REFLECTOR_FLAGS)
    for r in reflectors:
        case.write(m.reflector_address(r, m.PHASE_STEP), reflectors[r]["phase_step"])
    chirps(2)
    edge = case.chirp(case.next_sample(40), 0)
    case.at(TICKS * (edge + 16))
    segment = case.pin_reset_segment()
    case.read(m.ADDR_STATUS)
    case.read(m.ADDR_CHIRP_COUNT)
    configure(case, 13, 0, reflectors)
    start_run(case)
    case.calibrate(segment)
    chirps(2)
    case.read(m.ADDR_STATUS)
    case.finish()


def fifo_errors(case):
    case.power_up()
    case.load_tables()
    reflectors = {
        0: dict(config=1, range=0, az=(4 << 11), el=(2 << 13), doppler=0x40000000, gain=0xFFFF,
                phase=0x05000000, phase_step=0x10000000),
        4: dict(config=1 | (1 << 1), range=0, az=(6 << 11), el=(3 << 13), doppler=0x20000000,
                gain=0xE000, phase=0x42000000),
        8: dict(config=1 | (2 << 1), range=0, az=(8 << 11), el=(4 << 13), doppler=0x90000000,
                gain=0xD000, phase=0x61000000, phase_step=0x08000000),
    }
    reflectors = present(case, reflectors)
    configure(case, 13, 0, reflectors)
    start_run(case)
    case.calibrate()
    for disturb in ("stop", "fast"):
        for index in range(2):
            after_pass(case)
            case.chirp(case.next_sample(40), index % 3)
        after_pass(case)
        case.mute_all()
        case.write(m.ADDR_STATUS, 0x3F)
        case.read(m.ADDR_STATUS)
        case.wait(20)
        if disturb == "stop":
            segment = case.adc_stop(10)
        else:
            segment = case.adc_fast(30, 2, 20)
        case.wait(FIFO_SETTLE)
        case.read(m.ADDR_STATUS)
        for r in reflectors:
            case.write(m.reflector_address(r, m.CONFIG), reflectors[r]["config"])
        case.silent_chirp()
        case.calibrate(segment)
    for index in range(2):
        after_pass(case)
        case.chirp(case.next_sample(40), index % 3)
    after_pass(case)
    case.write(m.ADDR_STATUS, 0x3F)
    case.read(m.ADDR_STATUS)
    case.finish()


# The interpolation truncates three times: each row's azimuth step (>>> 11) and the
# elevation step (>>> 13). A point sits on a boundary of a step when the bits of the
# product below that step's shift are all ones, so that one unit more there carries out of
# them. The run places every reflector on a boundary where that carry reaches v, with a
# gain at which v + 1 gives another gain word.
INTERPOLATION_KINDS = (("elevation", 1), ("elevation", -1), ("top", 1), ("top", -1),
                       ("bottom", 1), ("bottom", -1))


def interpolate_carry(p00, p10, p01, p11, fa, fe, stage):
    # v with one unit added below the truncation of one step ("top", "bottom", "elevation")
    top = p00 + (((p10 - p00) * fa + (stage == "top")) >> 11)
    bottom = p01 + (((p11 - p01) * fa + (stage == "bottom")) >> 11)
    return top + (((bottom - top) * fe + (stage == "elevation")) >> 13)


def boundary_point(case, rng, kind, parity):
    # a map point and gain on the boundary of one step whose difference has the given sign
    stage, sign = kind
    while True:
        map_index = rng.randrange(8)
        a = 2 * rng.randrange(15) + parity[0]
        e = 2 * rng.randrange(3) + parity[1]
        p00, p10, p01, p11 = (case.rcs_value(m.rcs_address(map_index, a + da, e + de) - m.RCS_BASE)
                              for de in (0, 1) for da in (0, 1))
        if stage == "elevation":
            fa = rng.randrange(1, 2048)
            top = p00 + (((p10 - p00) * fa) >> 11)
            bottom = p01 + (((p11 - p01) * fa) >> 11)
            difference = bottom - top
            if difference * sign <= 0 or difference % 2 == 0:
                continue
            fe = -pow(difference, -1, 8192) % 8192
        else:
            difference = p10 - p00 if stage == "top" else p11 - p01
            if difference * sign <= 0 or difference % 2 == 0:
                continue
            fa = -pow(difference, -1, 2048) % 2048
            fe = rng.randrange(1, 8192)
        value = m.interpolate(p00, p10, p01, p11, fa, fe)
        if interpolate_carry(p00, p10, p01, p11, fa, fe, stage) != value + 1:
            continue
        gain = rng.randrange(0x8000, 0x10000)
        if (value + 1) * gain >> 17 == value * gain >> 17:
            continue
        return dict(config=1 | (map_index << 1), az=(a << 11) | fa, el=(e << 13) | fe, gain=gain)


def interpolation(case):
    rng = random.Random(31)
    case.power_up()
    case.load_tables()
    rounds = []
    for round_index in range(4):
        parity = (round_index & 1, round_index >> 1)
        points = {}
        for r in range(case.reflectors):
            kind = INTERPOLATION_KINDS[(r + round_index) % len(INTERPOLATION_KINDS)]
            points[r] = boundary_point(case, rng, kind, parity)
        rounds.append(points)
    # Doppler at an odd multiple of an eighth of a turn per sample, and no beat, so that each
    # reflector uses few sine words and the table load stays short
    reflectors = {}
    for r in range(case.reflectors):
        reflectors[r] = dict(rounds[0][r], range=((3 + 5 * r) << 15) | rng.randrange(1 << 15),
                             doppler=rng.choice((1, 3, 5, 7)) << 29, phase=rng.randrange(1 << 32))
    configure(case, 13, 0, reflectors)
    start_run(case)
    case.calibrate()
    for round_index, points in enumerate(rounds):
        after_pass(case)
        if round_index:
            for r, point in points.items():
                case.write(m.reflector_address(r, m.CONFIG), point["config"])
                case.write(m.reflector_address(r, m.AZ), point["az"])
                case.write(m.reflector_address(r, m.EL), point["el"])
                case.write(m.reflector_address(r, m.GAIN), point["gain"])
        for index in range(2):
            if index:
                after_pass(case)
            case.chirp(case.next_sample(60), (round_index + index) % 3)
    after_pass(case)
    case.finish()


def dr2_tables(case):
    case.power_up()
    case.adc_hold()
    sine = [(lane, k) for lane in range(case.lanes) for k in range(512)]
    case.write(m.SINE_BASE, [case.sine_word(lane, k) for lane, k in sine])
    case.write(m.RCS_BASE, [case.rcs_value(i) for i in range(2048)])
    for lane, k in sine:
        case.read(m.sine_address(lane, k))
    for index in range(2048):
        case.read(m.RCS_BASE + index)
    case.adc_release()
    case.data_from = case.next_sample(0)
    reflectors = {}
    for r in range(case.reflectors):
        reflectors[r] = dict(config=1 | ((r % 8) << 1), range=(r << 15), az=(1 << 11) | 0x400,
                             el=(1 << 13) | 0x1000, doppler=5 << 21, gain=0xFFFF,
                             phase=(r % 3) * 0x55555555)
    configure(case, 13, 0, reflectors)
    case.wait(3 * 20)
    start_run(case)
    case.calibrate(length=560)
    combos = [(map_index, 2 * pair) for map_index in range(8) for pair in range(4)]
    for round_index in range(6):
        after_pass(case)
        for r in range(case.reflectors):
            map_index, elevation = combos[(case.reflectors * round_index + r) % len(combos)]
            case.write(m.reflector_address(r, m.CONFIG),
                       [1 | (map_index << 1), (r << 15), 0, 0x0400, 0x1000, (elevation << 13) | 0x1000])
        for index in range(17):
            case.chirp(case.next_sample(30), index % 3)
            after_pass(case)
    assert case.rcs_used == set(range(2048)), "%s: %d RCS points unused" % (case.name, 2048 - len(case.rcs_used))
    case.finish()


def dr2_sine_word(lane, index):
    rng = random.Random(lane * 1000003 + index * 7 + 5)
    if index % 97 == 13:
        return 0x80008000
    return rng.randrange(1 << 32)


CASES = {
    "workload": (workload, {"rcs_value": random_rcs(21)}),
    "moving": (moving, {"rcs_value": random_rcs(22)}),
    "interpolation": (interpolation, {"rcs_value": random_rcs(32, 0, 65535)}),
    "dr1_taps": (dr1_taps, {"rcs_value": random_rcs(23)}),
    "dr8_trigger_step": (dr8_trigger_step, {"rcs_value": random_rcs(24)}),
    "pass_writes": (pass_writes, {"rcs_value": lambda i: 30000 if 256 <= i < 512 else random_rcs(25)(i)}),
    "access_rules": (access_rules, {"rcs_value": random_rcs(26)}),
    "resets": (resets, {"rcs_value": random_rcs(27)}),
    "fifo_errors": (fifo_errors, {"rcs_value": random_rcs(28)}),
    "dr2_tables": (dr2_tables, {"rcs_value": random_rcs(29, 0, 65535), "sine_word": dr2_sine_word}),
}


def build(name, lanes=2):
    scenario, options = CASES[name]
    probe = Case(name, lanes, **options)
    scenario(probe)
    probe.adc_data(max(getattr(probe, "data_from", 0), probe.epochs[0].table_from - 600), probe.epoch.end + 64)
    _, used = build_expectation(probe)
    loads = (used, probe.rcs_used)
    case = Case(name, lanes, loads=loads, **options)
    for lane, index in used:
        case.regs.sine[lane][index] = case.sine_word(lane, index)
    for index in probe.rcs_used:
        case.regs.rcs[index] = case.rcs_value(index)
    if name == "dr2_tables":
        case.loads = None
        assert len(used) == 512 * case.lanes, "%s: %d sine words unused" % (name, 512 * case.lanes - len(used))
    scenario(case)
    first = max(getattr(case, "data_from", 0), case.epochs[0].table_from - 600)
    case.adc_data(first, case.epoch.end + 64)
    expect, used_again = build_expectation(case)
    assert used_again <= used, "%s: sine words used beyond the loaded set" % name
    return case, expect


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("--lanes", type=int, choices=(2, 3), default=2)
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    for name in options.cases:
        case, expect = build(name, options.lanes)
        path = os.path.join(options.out, name + ".txt")
        write_case(case, expect, path)
        end_us = case.t / TICKS * CYCLE_NS / 1000
        print("%-18s %7.1f us  %6d commands  %7d pool words" % (name, end_us, len(case.commands), len(case.pool)))


if __name__ == "__main__":
    main()
