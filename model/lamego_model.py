#!/usr/bin/env python3
# Lamego-TRIG reference model

import argparse
import copy
import sys
from collections import Counter, deque
from dataclasses import dataclass, field, replace

LANES = 16
SOURCES = 2
LATENCY = 29
RESET_CYCLES = 36
FIFO_DEPTH = 16
APPLY_PERIOD = 256
APPLY_LEAD = 40
HOLDOFF_MIN = 16
ID_VALUE = 0x4C540002
TIME_MASK = (1 << 48) - 1
DROP_MAX = (1 << 32) - 1

# register map
REG_ID = 0x0000
REG_CONTROL = 0x0001
REG_HOLDOFF = 0x0002
REG_APPLY = 0x0003
REG_APPLY_STAMP_LO = 0x0004
REG_APPLY_STAMP_HI = 0x0005
REG_TIME_LO = 0x0006
REG_TIME_HI = 0x0007
REG_DROP_COUNT = 0x0008
REG_FIFO_LEVEL = 0x0009
SOURCE_BASE = (0x0010, 0x0020)
FIELDS = ("g", "c1", "c2", "c4", "c8", "c16", "c32", "high", "low", "mode")
FIELD_MASK = {"g": 0xFFF, "c1": 0xFFF, "c2": 0xFFF, "c4": 0xFFF, "c8": 0xFFF,
              "c16": 0xFFF, "c32": 0xFFF, "high": 0xFFFF, "low": 0xFFFF, "mode": 0x3}

MODE_HIGHPASS = 1
MODE_FALLING = 2


# number formats

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def sat16(value):
    return max(-32768, min(32767, value))


def mac(operand, coefficient, addend):
    return sat16((operand * coefficient + addend * 4096 + 2048) >> 12)


def quotient(num, den):
    if num <= 0:
        return 0
    if num >= den:
        return 64
    return (64 * num) // den


def apply_boundary(execute_cycle):
    earliest = execute_cycle + APPLY_LEAD
    return -(-earliest // APPLY_PERIOD) * APPLY_PERIOD


# settings

@dataclass
class SourceSetting:
    g: int = 0
    c1: int = 0
    c2: int = 0
    c4: int = 0
    c8: int = 0
    c16: int = 0
    c32: int = 0
    high: int = 0
    low: int = 0
    mode: int = 0


@dataclass
class Setting:
    sources: list = field(default_factory=lambda: [SourceSetting(), SourceSetting()])
    trigger_enable: bool = False
    sequence_enable: bool = False
    holdoff: int = HOLDOFF_MIN


def pole_setting(pole, high=0, low=0, mode=0, gain=None):
    def fraction(value):
        return max(0, min(4095, round(value * 4096)))
    g = fraction(1.0 - pole) if gain is None else fraction(gain)
    return SourceSetting(g=g, c1=fraction(pole), c2=fraction(pole ** 2), c4=fraction(pole ** 4),
                         c8=fraction(pole ** 8), c16=fraction(pole ** 16), c32=fraction(pole ** 32),
                         high=high, low=low, mode=mode)


class Registers:
    """Staged registers of the main domain, as software reads and writes them."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.control = 0
        self.holdoff = HOLDOFF_MIN
        self.fields = [{name: 0 for name in FIELDS} for _ in range(SOURCES)]

    @staticmethod
    def locate(address):
        for source, base in enumerate(SOURCE_BASE):
            if base <= address < base + len(FIELDS):
                return source, FIELDS[address - base]
        return None

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == REG_CONTROL:
            self.control = data & 0x3
        elif address == REG_HOLDOFF:
            self.holdoff = max(HOLDOFF_MIN, data & 0xFFFF)
        elif self.locate(address):
            source, name = self.locate(address)
            self.fields[source][name] = data & FIELD_MASK[name]

    def read(self, address):
        """Return the value of a static register, or None for one that moves with time."""
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONTROL:
            return self.control
        if address == REG_HOLDOFF:
            return self.holdoff
        if address in (REG_APPLY, REG_APPLY_STAMP_LO, REG_APPLY_STAMP_HI, REG_TIME_LO,
                       REG_TIME_HI, REG_DROP_COUNT, REG_FIFO_LEVEL):
            return None
        if self.locate(address):
            source, name = self.locate(address)
            return self.fields[source][name]
        return 0

    def setting(self):
        sources = []
        for values in self.fields:
            source = SourceSetting(**values)
            source.high = signed16(source.high)
            source.low = signed16(source.low)
            sources.append(source)
        return Setting(sources=sources, trigger_enable=bool(self.control & 1),
                       sequence_enable=bool(self.control & 2), holdoff=self.holdoff)


# filter, comparators and interpolation of one source in all lanes

HISTORY = 64


class SourcePipe:
    def __init__(self):
        self.v0 = [0] * HISTORY
        self.v1 = [0] * HISTORY
        self.v2 = [0] * HISTORY
        self.v4 = [0] * HISTORY
        self.v8 = [0] * HISTORY
        self.y = [0] * HISTORY
        self.f = [0] * HISTORY
        self.valid = [False] * HISTORY
        self.state = 0

    def operand(self, values, index):
        if index < 0 or not self.valid[index % HISTORY]:
            return 0
        return values[index % HISTORY]

    def sample(self, n, sample, coefficients, valid):
        """Process sample n; return (f, arm, fire, trigger, q, previous f, num, den)."""
        slot = n % HISTORY
        self.valid[slot] = valid
        if not valid:
            for values in (self.v0, self.v1, self.v2, self.v4, self.v8, self.y, self.f):
                values[slot] = 0
            self.state = 0
            return 0, False, False, False, 0, 0, 0, 0
        k = coefficients
        x = sample * 256
        v0 = mac(x, k.g, 0)
        self.v0[slot] = v0
        v1 = mac(self.operand(self.v0, n - 1), k.c1, v0)
        self.v1[slot] = v1
        v2 = mac(self.operand(self.v1, n - 2), k.c2, v1)
        self.v2[slot] = v2
        v4 = mac(self.operand(self.v2, n - 4), k.c4, v2)
        self.v4[slot] = v4
        v8 = mac(self.operand(self.v4, n - 8), k.c8, v4)
        self.v8[slot] = v8
        u = mac(self.operand(self.v8, n - 16), k.c16, v8)
        y = mac(self.operand(self.y, n - 32), k.c32, u)
        self.y[slot] = y
        f = sat16(x - y) if k.mode & MODE_HIGHPASS else y
        self.f[slot] = f
        previous = self.operand(self.f, n - 1)

        if k.mode & MODE_FALLING:
            arm = f > k.high
            fire = f <= k.low
            num = previous - k.low
            den = previous - f
        else:
            arm = f < k.low
            fire = f >= k.high
            num = k.high - previous
            den = f - previous
        trigger = fire and self.state == 1
        self.state = 1 if arm else 0 if fire else self.state
        return f, arm, fire, trigger, quotient(num, den), previous, num, den


@dataclass
class Event:
    cycle: int
    sample: int
    source: int
    q: int
    number: int
    previous: int
    value: int
    high: int
    low: int
    mode: int
    num: int = 0
    den: int = 0
    time_base: int = 0

    @property
    def lane(self):
        return self.sample % LANES

    @property
    def timestamp(self):
        before = 0 if self.q == 64 else 1
        return (16 * self.time_base + self.sample - before) & TIME_MASK

    @property
    def trigger_cycle(self):
        return self.cycle + LATENCY

    def word(self):
        fraction = 0 if self.q == 64 else self.q
        before = 0 if self.q == 64 else 1
        return ((self.timestamp & TIME_MASK) | fraction << 48 | self.source << 54 | before << 55
                | (self.number & 0xFF) << 56)


class Lamego:
    """Main domain from the first cycle after the flush (cycle 0).

    time_base is the value of the cycle counters in cycle 0, which is 0 after a reset and
    something else only when the counters were loaded by scan."""

    def __init__(self, time_base=0):
        self.pipes = [SourcePipe() for _ in range(SOURCES)]
        self.cycle = 0
        self.time_base = time_base
        self.armed = False
        self.paused = False
        self.holdoff_event = None
        self.holdoff_length = HOLDOFF_MIN
        self.events_made = 0
        self.coverage = Counter()
        self.trace = None

    def clone(self):
        return copy.deepcopy(self)

    def masked(self, n):
        if self.holdoff_event is None:
            return False
        return self.holdoff_event < n < self.holdoff_event + self.holdoff_length

    def step(self, samples, setting):
        """Run one cycle of 16 samples under one setting; return the event made, if any."""
        base = 16 * self.cycle
        flags = [[None] * LANES for _ in range(SOURCES)]
        for lane in range(LANES):
            n = base + lane
            for source in range(SOURCES):
                valid = source == 0 or setting.sequence_enable
                flags[source][lane] = self.pipes[source].sample(
                    n, samples[lane], setting.sources[source], valid)
        if self.trace is not None:
            self.trace.append((self.cycle, flags))

        event = None
        if not setting.sequence_enable:
            if self.armed:
                self.coverage["sequence off while armed"] += 1
            self.armed = False
            self.paused = False

        # With triggering off no trigger reaches the sequencer, which keeps its state.
        if not setting.trigger_enable and setting.sequence_enable:
            if self.armed and not self.paused:
                self.coverage["triggering off while armed"] += 1
                self.paused = True
            if not self.armed and any(flags[0][lane][3] for lane in range(LANES)):
                self.coverage["A trigger while triggering is off"] += 1
            if self.armed and any(flags[1][lane][3] for lane in range(LANES)):
                self.coverage["B trigger while triggering is off and armed"] += 1
        if setting.trigger_enable:
            allowed = [not self.masked(base + lane) for lane in range(LANES)]
            triggers_a = [flags[0][lane][3] and allowed[lane] for lane in range(LANES)]
            triggers_b = [flags[1][lane][3] and allowed[lane] for lane in range(LANES)]
            masked = [lane for lane in range(LANES) if not allowed[lane]
                      and (flags[0][lane][3] or flags[1][lane][3])]
            if setting.sequence_enable:
                first_b = 0
                if not self.armed:
                    first_b = LANES
                    if True in triggers_a:
                        self.armed = True
                        first_b = triggers_a.index(True) + 1
                        if triggers_b[first_b - 1]:
                            self.coverage["A and B on the arming sample"] += 1
                        if True in triggers_b[:first_b]:
                            self.coverage["B trigger before the arming lane"] += 1
                candidates = [(lane, 1) for lane in range(first_b, LANES) if triggers_b[lane]]
                if candidates and True in triggers_b[:first_b]:
                    self.coverage["B event behind a B trigger masked by arming"] += 1
            else:
                candidates = [(lane, 0) for lane in range(LANES) if triggers_a[lane]]
            if candidates and masked and masked[0] < candidates[0][0]:
                self.coverage["event behind a trigger masked by holdoff"] += 1
            if candidates:
                lane, source = candidates[0]
                n = base + lane
                f, arm, fire, trigger, q, previous, num, den = flags[source][lane]
                k = setting.sources[source]
                event = Event(cycle=self.cycle, sample=n, source=source, q=q,
                              number=self.events_made & 0xFF, previous=previous, value=f,
                              high=k.high, low=k.low, mode=k.mode, num=num, den=den,
                              time_base=self.time_base)
                if source == 1 and self.paused:
                    self.coverage["B event of a sequence armed before triggering was off"] += 1
                if num <= 0 and num == den:
                    self.coverage["num = den <= 0"] += 1
                if num <= 0:
                    self.coverage["q = 0 from num <= 0"] += 1
                elif num >= den:
                    self.coverage["q = 64"] += 1
                if len(candidates) > 1:
                    self.coverage["several triggers in a cycle"] += 1
                self.events_made += 1
                self.holdoff_event = n
                self.holdoff_length = setting.holdoff
                self.armed = False
                self.paused = False
        self.cycle += 1
        return event


class EventFifo:
    """Event queue; step() is called once a cycle and gives that cycle's outputs."""

    def __init__(self):
        self.entries = deque()
        self.drops = 0
        self.pop_pending = False

    def reset(self):
        self.__init__()

    def step(self, word, ready):
        full = len(self.entries) == FIFO_DEPTH
        if self.pop_pending:
            self.entries.popleft()
        dropped = False
        if word is not None:
            if full:
                dropped = True
                self.drops = min(DROP_MAX, self.drops + 1)
            else:
                self.entries.append(word)
        valid = len(self.entries) > 0
        head = self.entries[0] if valid else None
        self.pop_pending = valid and ready
        return valid, head, dropped


def level_register(level):
    """FIFO_LEVEL as read: the level in bits 4:0, empty in bit 8 and full in bit 9."""
    return level | (level == 0) << 8 | (level == FIFO_DEPTH) << 9


def run_epoch(cycles, applies, limit=None):
    """Run one epoch; cycles is a list of 16-sample lists, applies a list of (t_a, Setting).

    Returns the events and the model."""
    model = Lamego()
    setting = Setting()
    schedule = sorted(applies, key=lambda item: item[0])
    position = 0
    events = []
    for t, samples in enumerate(cycles[:limit]):
        while position < len(schedule) and schedule[position][0] <= t:
            setting = schedule[position][1]
            position += 1
        event = model.step(samples, setting)
        if event:
            events.append(event)
    return events, model


# self-checks

def check(condition, message, failures):
    status = "ok  " if condition else "FAIL"
    print(f"  {status} {message}")
    if not condition:
        failures.append(message)


def constant_cycles(value, count):
    return [[value] * LANES for _ in range(count)]


def self_check_numbers(failures):
    print("rounding and saturation")
    check(mac(1, 2048, 0) == 1, "half an LSB rounds up", failures)
    check(mac(-1, 2048, 0) == 0, "minus half an LSB rounds up to zero", failures)
    check(mac(-1, 2049, 0) == -1, "just below minus half rounds down", failures)
    check(mac(3, 1365, 0) == 1, "0.9998 LSB rounds to 1", failures)
    check(mac(32767, 4095, 32767) == 32767, "positive sum saturates", failures)
    check(mac(-32768, 4095, -32768) == -32768, "negative sum saturates", failures)
    check(mac(-32768, 4095, 0) == -32760, "largest negative product", failures)
    check(sat16(32512 - (-32768)) == 32767, "highpass difference saturates", failures)


def self_check_quotient(failures):
    print("interpolation priority")
    check(quotient(1, 1) == 64, "exact landing on the threshold gives 64", failures)
    check(quotient(0, 0) == 0, "num = den = 0 gives 0", failures)
    check(quotient(-5, -9) == 0, "negative num gives 0 before num >= den", failures)
    check(quotient(5, -3) == 64, "positive num over negative den gives 64", failures)
    check(quotient(63, 64) == 63, "largest fraction", failures)
    check(quotient(1, 65535) == 0, "smallest fraction truncates", failures)
    values = {quotient(num, den) for num in range(-3, 40) for den in range(-3, 40)}
    check(values <= set(range(65)), "q stays within 0..64", failures)
    high = 0x0A00
    event = Event(cycle=0, sample=17, source=0, q=quotient(high - 0x09FF, 0x0A00 - 0x09FF),
                  number=0, previous=0x09FF, value=0x0A00, high=high, low=0, mode=0)
    check(event.timestamp == 17 and (event.word() >> 48) & 0xFF == 0,
          "q = 64 is reported as sample n with fraction 0 and no before flag", failures)
    event = replace(event, sample=16, q=5, time_base=TIME_MASK >> 4)
    check(event.timestamp == TIME_MASK, "the sample before a wrap of the counters is the last timestamp",
          failures)


def self_check_filter(failures):
    print("lowpass settling and look-ahead against the plain recursion")
    for pole in (0.5, 0.75, 0.9, 0.97):
        for level in (100, -77, 127, -128):
            setting = Setting(sources=[pole_setting(pole), SourceSetting()])
            pipe = SourcePipe()
            outputs = []
            plain = 0.0
            worst = 0.0
            for n in range(1200):
                outputs.append(pipe.sample(n, level, setting.sources[0], True)[0])
                plain = pole * plain + (1.0 - pole) * level * 256
                worst = max(worst, abs(outputs[-1] - plain))
            target = level * 256
            error = abs(outputs[-1] - target)
            check(error <= 0.01 * abs(target) + 16,
                  f"pole {pole}, input {level}: settles at {outputs[-1]} for {target}", failures)
            check(worst <= 0.01 * abs(target) + 24,
                  f"pole {pole}, input {level}: within {worst:.1f} LSB of the plain recursion",
                  failures)
    highpass = replace(pole_setting(0.9), mode=MODE_HIGHPASS)
    pipe = SourcePipe()
    for n in range(1200):
        f = pipe.sample(n, 90, highpass, True)[0]
    check(abs(f) <= 0.01 * 90 * 256 + 16, f"highpass of a constant settles near zero ({f})", failures)


def self_check_triggers(failures):
    print("hysteresis, latency, masks and selection")
    passthrough = SourceSetting(g=4095, high=40 * 256, low=-40 * 256)
    setting = Setting(sources=[passthrough, SourceSetting()], trigger_enable=True)
    wave = []
    for t in range(40):
        wave.append([(-60 if (t // 5) % 2 == 0 else 60) + (3 if lane % 2 else -3)
                     for lane in range(LANES)])
    events, _ = run_epoch(wave, [(0, setting)])
    rising = [event.sample for event in events]
    check(rising == [80 + 160 * k for k in range(4)], f"one trigger per rising edge ({rising})", failures)
    check(all(event.trigger_cycle == event.sample // 16 + LATENCY for event in events),
          "event_trigger 29 cycles after the firing sample's cycle", failures)

    # A arms at lane 3 and B triggers at lanes 1 and 10 of one cycle
    source_a = SourceSetting(g=4095, high=50 * 256, low=10 * 256)
    source_b = SourceSetting(g=4095, high=-10 * 256, low=-50 * 256, mode=MODE_FALLING)
    setting = Setting(sources=[source_a, source_b], trigger_enable=True, sequence_enable=True)
    cycle = [0, -60, 0, 60, 0, 0, 0, 0, 0, 0, -60, 0, 0, 0, 0, 0]
    events, _ = run_epoch([[0] * LANES] * 4 + [cycle] + [[0] * LANES] * 4, [(0, setting)])
    found = [(event.sample, event.source) for event in events]
    check(found == [(4 * 16 + 10, 1)], f"B event at lane 10 after A arms at lane 3 ({found})", failures)

    # holdoff masks lane 2 of the next cycle, lane 14 still triggers
    setting = Setting(sources=[source_a, SourceSetting()], trigger_enable=True, holdoff=18)
    first = [0] * 12 + [60, 0, 0, 0]
    second = [0, 0, 60, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 60, 0]
    events, _ = run_epoch([[0] * LANES] * 3 + [first, second] + [[0] * LANES] * 3, [(0, setting)])
    found = [event.sample for event in events]
    check(found == [3 * 16 + 12, 4 * 16 + 14], f"holdoff masks before the select ({found})", failures)

    # q is 0 when the high threshold drops below an armed flat level
    armed_low = SourceSetting(g=4095, high=60 * 256, low=30 * 256)
    lowered = SourceSetting(g=4095, high=10 * 256, low=0)
    events, _ = run_epoch(constant_cycles(20, 12),
                          [(0, Setting(sources=[armed_low, SourceSetting()], trigger_enable=True)),
                           (6, Setting(sources=[lowered, SourceSetting()], trigger_enable=True))])
    check([(event.sample, event.q) for event in events] == [(96, 0)],
          "threshold lowered below an armed level gives q = 0 at the apply", failures)


def self_check_pause(failures):
    print("triggering off while the sequence is armed")
    source_a = SourceSetting(g=4095, high=50 * 256, low=10 * 256)
    source_b = SourceSetting(g=4095, high=-10 * 256, low=-50 * 256, mode=MODE_FALLING)
    on = Setting(sources=[source_a, source_b], trigger_enable=True, sequence_enable=True)
    paused = replace(on, trigger_enable=False)

    def cycles(*firings):
        rows = [[0] * LANES for _ in range(16)]
        for cycle, lane, value in firings:
            rows[cycle][lane] = value
        return rows

    # A arms in cycle 2, B fires while paused and again after triggering is back on
    events, _ = run_epoch(cycles((2, 3, 60), (7, 5, -60), (12, 7, -60)),
                          [(0, on), (5, paused), (10, on)])
    found = [(event.sample, event.source) for event in events]
    check(found == [(12 * 16 + 7, 1)], f"the armed sequence waits through the pause ({found})", failures)

    # A fires while paused and does not arm
    events, _ = run_epoch(cycles((7, 3, 60), (12, 7, -60)), [(0, on), (5, paused), (10, on)])
    check(events == [], f"an A trigger while paused arms nothing ({len(events)} events)", failures)

    # sequencing off in the pause drops the armed sequence
    events, _ = run_epoch(cycles((2, 3, 60), (12, 7, -60)),
                          [(0, on), (5, replace(paused, sequence_enable=False)), (10, on)])
    check(events == [], f"sequencing off drops the armed sequence ({len(events)} events)", failures)


def self_check_source_b(failures):
    print("source B enable")
    source_a = SourceSetting(g=4095, high=50 * 256, low=10 * 256)
    source_b = replace(pole_setting(0.9), high=30 * 256, low=20 * 256)
    off = Setting(sources=[source_a, source_b], trigger_enable=True)
    on = replace(off, sequence_enable=True)
    model = Lamego()
    for _ in range(20):
        model.step([100] * LANES, off)
    values = []
    for _ in range(3):
        model.step([100] * LANES, on)
    pipe = model.pipes[1]
    check(pipe.valid[(16 * 20) % HISTORY] and not pipe.valid[(16 * 20 - 1) % HISTORY],
          "B becomes valid exactly at the apply", failures)
    fresh = SourcePipe()
    for n in range(48):
        values.append(fresh.sample(n, 100, source_b, True)[0])
    check([pipe.f[(16 * 20 + n) % HISTORY] for n in range(48)] == values,
          "B starts from zero history", failures)
    check(model.events_made == 0, "no B trigger from a level above the thresholds", failures)


def self_check_fifo(failures):
    print("event FIFO")
    fifo = EventFifo()
    for k in range(FIFO_DEPTH):
        fifo.step(k, False)
    valid, head, dropped = fifo.step(99, True)
    check(valid and head == 0 and dropped, "full at the start of the cycle drops the event", failures)
    valid, head, dropped = fifo.step(100, False)
    check(head == 1 and dropped, "an entry leaving in the same cycle makes no room", failures)
    valid, head, dropped = fifo.step(101, False)
    check(head == 1 and not dropped and len(fifo.entries) == FIFO_DEPTH,
          "the next event takes the freed entry", failures)
    fifo = EventFifo()
    valid, head, dropped = fifo.step(7, False)
    check(valid and head == 7, "an empty FIFO shows the event in its write cycle", failures)
    check([level_register(level) for level in (0, 1, 15, 16)] == [0x100, 0x001, 0x00F, 0x210],
          "FIFO_LEVEL reads empty at 0 and full at 16", failures)


def self_check_apply(failures):
    print("apply boundary")
    check(apply_boundary(20) == 256 and apply_boundary(216) == 256, "boundary of an early write", failures)
    check(apply_boundary(217) == 512, "a write less than 40 cycles ahead waits a boundary", failures)
    registers = Registers()
    registers.write(REG_HOLDOFF, 5)
    registers.write(SOURCE_BASE[0] + FIELDS.index("high"), 0xABCD8000)
    check(registers.read(REG_HOLDOFF) == 16, "holdoff below 16 is stored as 16", failures)
    check(registers.setting().sources[0].high == -32768, "thresholds are signed", failures)
    check(registers.read(0x1010) == 0 and registers.read(0x002A) == 0, "unused addresses read 0",
          failures)


def broken_mac(operand, coefficient, addend):
    return sat16((operand * coefficient + addend * 4096) >> 12)


def broken_sat16(value):
    return signed16(value)


def broken_quotient(num, den):
    if num >= den:
        return 64
    if num <= 0:
        return 0
    return (64 * num) // den


def broken_masked(self, n):
    return False


def enable_ignored(step):
    def broken_step(self, samples, setting):
        return step(self, samples, replace(setting, trigger_enable=True))
    return broken_step


def pause_disarms(step):
    def broken_step(self, samples, setting):
        if not setting.trigger_enable:
            self.armed = False
        return step(self, samples, setting)
    return broken_step


def broken_fifo_step(self, word, ready):
    if self.pop_pending:
        self.entries.popleft()
    full = len(self.entries) == FIFO_DEPTH
    dropped = word is not None and full
    if word is not None and not full:
        self.entries.append(word)
    valid = len(self.entries) > 0
    self.pop_pending = valid and ready
    return valid, self.entries[0] if valid else None, dropped


FAULTS = {
    "rounding": lambda: globals().update(mac=broken_mac),
    "saturation": lambda: globals().update(sat16=broken_sat16),
    "priority": lambda: globals().update(quotient=broken_quotient),
    "holdoff": lambda: setattr(Lamego, "masked", broken_masked),
    "fifo": lambda: setattr(EventFifo, "step", broken_fifo_step),
    "enable": lambda: setattr(Lamego, "step", enable_ignored(Lamego.step)),
    "pause": lambda: setattr(Lamego, "step", pause_disarms(Lamego.step)),
}


def main():
    parser = argparse.ArgumentParser(description="Self-checks of the Lamego-TRIG model")
    parser.add_argument("--fault", choices=sorted(FAULTS),
                        help="break one rule of the model to see the checks fail")
    options = parser.parse_args()
    if options.fault:
        print(f"model fault injected: {options.fault}")
        FAULTS[options.fault]()
    failures = []
    self_check_numbers(failures)
    self_check_quotient(failures)
    self_check_filter(failures)
    self_check_triggers(failures)
    self_check_pause(failures)
    self_check_source_b(failures)
    self_check_fifo(failures)
    self_check_apply(failures)
    if failures:
        print(f"MODEL CHECK FAIL: {len(failures)} failed")
        return 1
    print("MODEL CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
