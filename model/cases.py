"""Regenerate every case with ``python3 model/cases.py --out tests/cases``.

``--candidates 4`` gives the cases of tiles built with four candidate levels, which
tests/four_candidates/run.sh writes into its build folder and replays.
"""

import argparse
import math
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import llr_model as m  # noqa: E402

CANDIDATES = 3
TAIL_CYCLES = 24
START_RST_CYCLES = 40
START_PRESETN_CYCLES = 3
LEVELS = (-96, -32, 32, 96)
DFE_TAP = 0.15
NOISE = 3.0


def snap_address(b):
    return m.ADDR_SNAP + 4 * b


def init_address(b):
    return m.ADDR_INIT + 4 * b


def init_word(mean, var):
    return (var << 16) | (mean & 0x3FF)


def control_word(freeze, k_mean, k_var):
    return (k_var << 8) | (k_mean << 4) | freeze


def decode_bin(word):
    return m.to_signed(word & 0x3FF, 10), (word >> 16) & 0x3FFF


def bin_level(b):
    """Expected mean of bin b in quarter LSB, from the channel model."""
    state, level = divmod(b, 4)
    return 4 * (LEVELS[level] + DFE_TAP * LEVELS[state])


# traffic

class Source:
    """PAM4 samples with one DFE tap and Gaussian noise."""

    def __init__(self, rng, noise=NOISE, choose=None, fixed=None):
        self.rng = rng
        self.noise = noise
        self.choose = choose or (lambda rng, previous: rng.randrange(4))
        self.fixed = fixed
        self.previous = 0
        self.bin_count = [0] * m.BINS
        self.bin_sum = [0] * m.BINS

    def cycle(self):
        samples = []
        for k in range(m.SYMBOLS):
            if self.fixed is not None:
                samples.append(self.fixed)
                continue
            level = self.choose(self.rng, self.previous)
            value = LEVELS[level] + DFE_TAP * LEVELS[self.previous] + self.rng.gauss(0.0, self.noise)
            x = m.clamp(int(math.floor(value + 0.5)), -128, 127)
            b = 4 * self.previous + level
            self.bin_count[b] += 1
            self.bin_sum[b] += x
            self.previous = level
            samples.append(x)
        return samples


def constant_level(level):
    return lambda rng, previous: level


def biased_toward(level, probability):
    return lambda rng, previous: level if rng.random() < probability else rng.randrange(4)


class Stream:
    """Valid pattern and samples of one traffic segment."""

    def __init__(self, source, pattern=None, garbage=None):
        self.source = source
        self.pattern = pattern
        self.garbage = garbage

    def cycle(self, offset):
        valid = 1 if self.pattern is None else self.pattern(offset)
        if valid:
            return 1, self.source.cycle()
        if self.garbage is not None:
            return 0, [self.garbage.randrange(-128, 128) for k in range(m.SYMBOLS)]
        return 0, [0] * m.SYMBOLS


def bubble_pattern(rng, length):
    """About 30% idle in runs of 1 to 5, then a stretch with single-cycle bubbles."""
    pattern = []
    while len(pattern) < length * 5 // 6:
        pattern += [1] * rng.randint(1, 12)
        pattern += [0] * rng.randint(1, 5)
    while len(pattern) < length:
        pattern += [1] * rng.randint(12, 30)
        pattern += [0]
        pattern += [1, 0] * rng.randint(0, 1)
    pattern = pattern[:length]
    return lambda offset: pattern[offset] if offset < len(pattern) else 0


# script operations

class Write:
    def __init__(self, addr, data):
        self.addr, self.data, self.write = addr, data, 1


class Read:
    def __init__(self, addr):
        self.addr, self.data, self.write = addr, 0, 0


class Idle:
    def __init__(self, cycles):
        self.cycles = cycles


class At:
    def __init__(self, cycle):
        self.cycle = cycle


class Until:
    def __init__(self, predicate):
        self.predicate = predicate


class ApbReset:
    """presetn low for some APB cycles, from `delay` cycles after the current one; does not block."""

    def __init__(self, cycles, delay=0):
        self.cycles, self.delay = cycles, delay


class CoreReset:
    """rst_n low for some core cycles, from `delay` cycles after the next core cycle to start."""

    def __init__(self, cycles, delay=0):
        self.cycles, self.delay = cycles, delay


class Traffic:
    def __init__(self, stream, delay=0):
        self.stream, self.delay = stream, delay


class Result:
    def __init__(self, op, start, end, pready_wait, pslverr, prdata, known):
        self.op = op
        self.start = start
        self.end = end
        self.waits = pready_wait
        self.error = pslverr
        self.data = prdata
        self.known = known
        self.aborted = False


ABORTED = "aborted"


class Runner:
    """Runs one scenario against the model in the order of the two clocks' edges."""

    def __init__(self, name, script, seed, candidates=CANDIDATES):
        self.name = name
        self.top = m.LlrTop(candidates=candidates)
        self.core_period = self.top.core_period_ps
        self.rng = random.Random(seed)
        self.rst_low = set(range(START_RST_CYCLES))
        self.presetn_low = set(range(START_PRESETN_CYCLES))
        self.segments = [(0, None)]
        self.core_in = []
        self.core_out = []
        self.holds = []
        self.apb_in = []
        self.apb_out = []
        self.transfers = []
        self.core_now = 0
        self.apb_now = 0
        self.script = script(self)
        self.finished = False

        self.phase = "idle"
        self.current = None
        self.current_start = 0
        self.pending_result = None
        self.wait_op = None
        self.last_out = None

    # time conversions
    def first_core_cycle_from(self, time_ps):
        return -(-time_ps // self.core_period)

    def first_apb_cycle_from(self, time_ps):
        return -(-time_ps // m.APB_PERIOD_PS)

    def core_cycle_of_apb(self, apb_cycle):
        return self.first_core_cycle_from(apb_cycle * m.APB_PERIOD_PS)

    # core side
    def traffic(self, cycle):
        start, stream = max(((s, i) for i, s in enumerate(self.segments) if s[0] <= cycle),
                            key=lambda item: (item[0][0], item[1]))[0]
        if stream is None:
            return 0, [0] * m.SYMBOLS
        return stream.cycle(cycle - start)

    def core_step(self):
        k = self.core_now
        rst_n = 0 if k in self.rst_low else 1
        valid, samples = self.traffic(k)
        self.holds.append(self.top.core.hold)
        known, out_valid, payload = self.top.core_cycle(rst_n, valid, samples)
        data = 0
        for x in reversed(samples):
            data = (data << 8) | (x & 0xFF)
        self.core_in.append((rst_n << 385) | (valid << 384) | data)
        if not known:
            out_valid, payload = 0, None
        self.core_out.append((int(known), out_valid, payload if out_valid else None))
        self.core_now += 1

    # APB master
    def advance(self, j):
        while True:
            if self.wait_op is not None:
                op = self.wait_op
                if isinstance(op, Idle) and j < op.until:
                    return
                if isinstance(op, At) and j < op.cycle:
                    return
                if isinstance(op, Until) and not op.predicate(self):
                    return
                self.wait_op = None
            if self.finished:
                return
            try:
                op = self.script.send(self.pending_result)
            except StopIteration:
                self.finished = True
                return
            self.pending_result = None
            if isinstance(op, (Read, Write)):
                self.phase = "setup"
                self.current = op
                self.current_start = j
                return
            if isinstance(op, Idle):
                op.until = j + op.cycles
                self.wait_op = op
            elif isinstance(op, At):
                assert op.cycle >= j, f"{self.name}: APB cycle {op.cycle} is already past ({j})"
                self.wait_op = op
            elif isinstance(op, Until):
                self.wait_op = op
            elif isinstance(op, ApbReset):
                first = j + op.delay
                self.presetn_low.update(range(first, first + op.cycles))
                self.pending_result = (first, first + op.cycles)
            elif isinstance(op, CoreReset):
                first = self.core_cycle_of_apb(j) + op.delay
                assert first >= self.core_now
                self.rst_low.update(range(first, first + op.cycles))
                self.pending_result = (first, first + op.cycles)
            elif isinstance(op, Traffic):
                first = self.core_cycle_of_apb(j) + op.delay
                assert first >= self.core_now
                self.segments.append((first, op.stream))
                self.pending_result = first
            else:
                raise TypeError(op)

    def apb_inputs(self, j):
        if j in self.presetn_low:
            if self.phase != "idle":
                self.pending_result = ABORTED
                result = Result(self.current, self.current_start, j, 0, 0, 0, True)
                result.aborted = True
                self.transfers.append(result)
                self.phase = "idle"
            return (0, 0, 0, 0, 0, 0)
        if self.phase == "access" and self.last_out[2]:
            check_ready, check_data, pready, pslverr, prdata = self.last_out
            waits = j - 1 - self.current_start - 1
            result = Result(self.current, self.current_start, j - 1, waits, pslverr, prdata, check_data)
            self.transfers.append(result)
            self.pending_result = result
            self.phase = "idle"
        elif self.phase == "setup":
            self.phase = "access"
        if self.phase == "idle":
            self.advance(j)
        if j in self.presetn_low:
            return (0, 0, 0, 0, 0, 0)
        if self.phase == "idle":
            return (1, 0, 0, 0, 0, 0)
        op = self.current
        return (1, 1, int(self.phase == "access"), op.write, op.addr, op.data & 0xFFFFFFFF)

    def apb_step(self, inputs):
        out = self.top.apb_cycle(*inputs)
        presetn, psel, penable, pwrite, paddr, pwdata = inputs
        self.apb_in.append((presetn << 47) | (psel << 46) | (penable << 45) | (pwrite << 44)
                           | (paddr << 32) | pwdata)
        self.apb_out.append(out)
        self.last_out = out
        self.apb_now += 1

    def run(self, limit=4000):
        inputs = None
        end_core = end_apb = None
        while True:
            if end_core is None and self.finished and self.phase == "idle" and self.wait_op is None:
                end_core = self.core_now + TAIL_CYCLES
                end_apb = self.first_apb_cycle_from(end_core * self.core_period)
            if end_core is not None and self.core_now >= end_core and self.apb_now >= end_apb:
                break
            assert self.core_now <= limit, f"{self.name}: longer than {limit} core cycles"
            core_time = self.top.core_edge_time(self.core_now)
            if inputs is None:
                apb_time = self.apb_now * m.APB_PERIOD_PS
            else:
                apb_time = self.top.apb_edge_time(self.apb_now)
            if end_core is not None and self.core_now >= end_core:
                core_time = math.inf
            if end_apb is not None and self.apb_now >= end_apb:
                apb_time = math.inf
            if core_time < apb_time:
                self.core_step()
            elif inputs is None:
                inputs = self.apb_inputs(self.apb_now)
            else:
                self.apb_step(inputs)
                inputs = None

    # observations for the scenarios' own checks
    def llr_valid(self):
        return [valid for known, valid, payload in self.core_out]

    def sample_valid(self):
        return [(word >> 384) & 1 for word in self.core_in]

    def write_files(self, folder):
        name = os.path.join(folder, self.name)
        with open(name + ".core_in.hex", "w") as f:
            f.writelines(f"{word:097x}\n" for word in self.core_in)
        with open(name + ".core_out.hex", "w") as f:
            for known, valid, payload in self.core_out:
                decisions = data = 0
                if payload:
                    for level, llr1, llr0 in reversed(payload):
                        decisions = (decisions << 2) | m.LEVEL_GRAY[level]
                        data = (data << 10) | ((llr1 & 0x1F) << 5) | (llr0 & 0x1F)
                word = (known << 577) | (valid << 576) | (decisions << 480) | data
                f.write(f"{word:0145x}\n")
        with open(name + ".apb_in.hex", "w") as f:
            f.writelines(f"{word:012x}\n" for word in self.apb_in)
        with open(name + ".apb_out.hex", "w") as f:
            for check_ready, check_data, pready, pslverr, prdata in self.apb_out:
                word = (check_ready << 35) | (check_data << 34) | (pready << 33) | (pslverr << 32) | prdata
                f.write(f"{word:09x}\n")
        with open(name + ".length.hex", "w") as f:
            f.write(f"{len(self.core_in):08x}\n{len(self.apb_in):08x}\n")


# script building blocks

def wait_ready(run, table=True, mask=1):
    """Poll STATUS until the bits in mask are clear, then wait for the first table."""
    while True:
        result = yield Read(m.ADDR_STATUS)
        if result.data & mask == 0:
            break
    if table:
        yield Until(lambda run: run.top.core.accept == 1)


def wait_core(cycle):
    return Until(lambda run: run.core_now >= cycle)


def snapshot(run, bins):
    result = yield Write(m.ADDR_COMMAND, m.COMMAND_SNAPSHOT)
    assert not result.error, f"{run.name}: snapshot refused"
    values = {}
    for b in bins:
        read = yield Read(snap_address(b))
        values[b] = decode_bin(read.data)
    return values


def configure(run, control=None, scale=None, inits=(), load=False):
    if control is not None:
        result = yield Write(m.ADDR_CONTROL, control_word(*control))
        assert not result.error
    if scale is not None:
        result = yield Write(m.ADDR_LLR_SCALE, scale)
        assert not result.error
    for b, mean, var in inits:
        result = yield Write(init_address(b), init_word(mean, var))
        assert not result.error
    if load:
        while True:
            result = yield Write(m.ADDR_COMMAND, m.COMMAND_LOAD)
            if not result.error:
                break
            yield Idle(2)


def continuous(run, noise=NOISE):
    return Stream(Source(run.rng, noise))


# cases

def workload(run):
    yield from configure(run, control=(0, 3, 3))
    yield from wait_ready(run)
    start = yield Traffic(continuous(run), delay=24)
    yield wait_core(start + 600)
    yield Read(m.ADDR_STATUS)
    yield wait_core(start + 1000)
    run.snapshot = yield from snapshot(run, (0, 5, 10, 15))
    yield wait_core(start + 1220)
    yield Traffic(Stream(None, pattern=lambda offset: 0))
    run.traffic_start = start


def check_workload(run):
    valid = run.llr_valid()
    first = valid.index(1)
    assert sum(valid) >= 1200 and all(valid[first:first + 1200])
    sent = run.sample_valid()
    assert sent.index(1) + m.LATENCY == first and not any(sent[first - m.LATENCY - 24:first - m.LATENCY])
    updates = [c for c, means, variances in run.top.core.history if c > run.traffic_start]
    assert len(updates) > 100


def bubbles(run):
    yield from wait_ready(run)
    pattern = bubble_pattern(run.rng, 1300)
    stream = Stream(Source(run.rng), pattern=pattern, garbage=random.Random(202))
    start = yield Traffic(stream, delay=24)
    yield wait_core(start + 650)
    yield Read(m.ADDR_STATUS)
    yield wait_core(start + 1240)
    run.snapshot = yield from snapshot(run, (1, 6, 11))
    yield wait_core(start + 1300)
    run.traffic_start = start


def check_bubbles(run):
    sent = run.sample_valid()[run.traffic_start:run.traffic_start + 1300]
    idle = 1 - sum(sent) / len(sent)
    assert 0.22 < idle < 0.38, idle
    run.idle = idle
    valid = run.llr_valid()
    accepted = run.sample_valid()
    for k in range(run.traffic_start, len(valid) - m.LATENCY):
        assert valid[k + m.LATENCY] == accepted[k]


def core_reset(run):
    inits = [(0, -450, 300), (5, -140, 180), (10, 140, 180), (15, 450, 300)]
    yield from configure(run, control=(0, 2, 5), scale=24, inits=inits, load=True)
    yield from wait_ready(run)
    start = yield Traffic(continuous(run), delay=24)
    yield wait_core(start + 300)
    first, rise = yield CoreReset(60)
    run.reset_window = (first, rise)
    rise_apb = run.first_apb_cycle_from(rise * run.core_period)
    run.status_during = []
    while run.apb_now + 2 < rise_apb:
        result = yield Read(m.ADDR_STATUS)
        run.status_during.append(result.data)
    yield At(rise_apb)
    run.first_access = yield Read(m.ADDR_STATUS)
    run.refused_command = yield Write(m.ADDR_COMMAND, m.COMMAND_SNAPSHOT)
    yield from wait_ready(run)
    run.after = yield from snapshot(run, (0, 5, 10, 15))
    yield wait_core(run.core_now + 250)
    yield Traffic(Stream(None, pattern=lambda offset: 0))
    yield wait_core(run.core_now + 30)


def check_core_reset(run):
    valid = run.llr_valid()
    first, rise = run.reset_window
    assert valid[first - 1] == 1 and valid[first + 4] == 0 and valid[first + 3] == 1
    assert any(valid[rise:])
    assert run.sample_valid()[rise] == 1
    assert run.first_access.start == run.first_apb_cycle_from(rise * run.core_period)
    assert any(status & 1 for status in run.status_during)
    assert run.refused_command.error
    assert run.top.core.control.calibration == 24


def apb_reset(run):
    inits = [(1, -100, 400), (14, 420, 400)]
    yield from configure(run, control=(1, 2, 2), scale=40, inits=inits, load=True)
    yield from wait_ready(run)
    start = yield Traffic(continuous(run), delay=24)
    yield wait_core(start + 150)
    run.before = yield from snapshot(run, (1, 14))
    first, rise = yield ApbReset(3, delay=2)
    run.reset_window = (first, rise)
    run.aborted = yield Write(m.ADDR_COMMAND, m.COMMAND_SNAPSHOT)
    yield At(rise)
    run.first_access = yield Read(m.ADDR_CONTROL)
    run.scale = yield Read(m.ADDR_LLR_SCALE)
    yield wait_core(run.core_now + 200)
    run.after = yield from snapshot(run, (1, 14))
    yield wait_core(run.core_now + 60)
    yield Traffic(Stream(None, pattern=lambda offset: 0))
    yield wait_core(run.core_now + 30)


def check_apb_reset(run):
    first, rise = run.reset_window
    assert run.aborted == ABORTED
    assert run.first_access.start == rise and run.first_access.waits >= 3
    assert run.first_access.data == control_word(0, 4, 4) and run.scale.data == 16
    for j in range(first + 2, rise + 4):
        assert run.apb_out[j][2] == 0
    valid = run.llr_valid()
    core_first = run.first_core_cycle_from(first * m.APB_PERIOD_PS)
    assert all(valid[core_first - 50:core_first + 200])
    assert run.top.core.control.calibration == 16 and run.top.core.control.freeze == 0
    assert run.before != run.after


def short_reset(run):
    bins = (0, 3, 5, 10, 12, 15)
    inits = [(b, int(bin_level(b)) + 8, 200) for b in bins]
    yield from configure(run, control=(1, 3, 3), inits=inits, load=True)
    yield from wait_ready(run)
    start = yield Traffic(continuous(run), delay=24)
    yield wait_core(start + 150)
    run.before = yield from snapshot(run, bins)
    first, rise = yield CoreReset(3)
    run.reset_window = (first, rise)
    yield from wait_ready(run)
    yield wait_core(run.core_now + 150)
    run.after = yield from snapshot(run, bins)
    run.inits = {b: (mean, var) for b, mean, var in inits}

    # one cycle of rst_n gives a core reset of three cycles, which ends while the LLRs of samples
    # taken before it are still in the collection and gather stages
    run.single_window = yield CoreReset(1)
    yield from wait_ready(run)
    yield wait_core(run.core_now + 60)

    # a control write shortly before it leaves the copy in flight across the reset, so the copy lands
    # as soon as the reset ends and the hold lasts only four cycles
    yield Write(m.ADDR_CONTROL, control_word(1, 3, 3))
    run.landing_window = yield CoreReset(1, delay=15)
    yield from wait_ready(run)
    yield wait_core(run.core_now + 60)


def check_short_reset(run):
    assert run.before == run.after
    assert all(run.before[b] == run.inits[b] for b in run.before)
    first, rise = run.reset_window
    valid = run.llr_valid()
    assert valid[first + 3] == 1 and valid[first + 4] == 0 and any(valid[rise + 40:])
    first, rise = run.single_window
    assert rise == first + 1 and valid[first + 3] == 1 and not any(valid[first + 4:first + 24])
    assert any(valid[first + 24:])
    first, rise = run.landing_window
    assert run.holds[first + 2:first + 8] == [0, 1, 1, 1, 1, 0]
    assert valid[first + 3] == 1 and not any(valid[first + 4:first + 24])
    assert any(valid[first + 24:])


def reset_phases(run):
    yield from wait_ready(run)
    start = yield Traffic(continuous(run), delay=24)
    yield wait_core(start + 20)
    run.outcomes = []

    def recover():
        yield Idle(2)
        yield from wait_ready(run, table=False, mask=3)

    for code, label in ((m.COMMAND_LOAD, "load"), (m.COMMAND_SNAPSHOT, "snapshot")):
        # just before the command write
        yield CoreReset(4)
        result = yield Write(m.ADDR_COMMAND, code)
        run.outcomes.append((label + " after reset", result.error))
        yield from recover()

        # during its wait, before and after the core executes it
        for delay in (14, 19):
            yield CoreReset(4, delay=delay)
            executed = len(run.top.core.commands)
            result = yield Write(m.ADDR_COMMAND, code)
            executed = len(run.top.core.commands) > executed
            run.outcomes.append((f"{label} reset at +{delay}", (result.error, executed)))
            yield from recover()

        # just after it completes, then the snapshot read across the reset
        result = yield Write(m.ADDR_COMMAND, code)
        yield CoreReset(12)
        run.outcomes.append((label + " before reset", result.error))
        if code == m.COMMAND_SNAPSHOT:
            run.shadow_reads = []
            for b in (0, 1, 15):
                run.shadow_reads.append((yield Read(snap_address(b))))
        yield from recover()

    # control copy in its request state
    yield Write(m.ADDR_LLR_SCALE, 20)
    yield CoreReset(24)
    yield from recover()


def check_reset_phases(run):
    outcomes = dict(run.outcomes)
    assert outcomes["load after reset"] and outcomes["snapshot after reset"]
    assert not outcomes["load before reset"] and not outcomes["snapshot before reset"]
    assert run.top.core.control.calibration == 20 and run.top.apb.dropped_copies == 1
    core = run.top.core
    means, variances = core.shadow
    for result, b in zip(run.shadow_reads, (0, 1, 15)):
        assert not result.error and decode_bin(result.data) == (means[b], variances[b])
    assert outcomes["load reset at +14"] == (1, False) and outcomes["load reset at +19"] == (1, True)
    valid = run.llr_valid()
    drops = sum(1 for k in range(1, len(valid)) if valid[k - 1] and not valid[k])
    assert drops >= 8


def freeze_load(run):
    bins = (0, 10)
    yield from configure(run, control=(1, 5, 5))
    yield from wait_ready(run)
    start = yield Traffic(continuous(run), delay=24)
    run.snaps = []
    yield wait_core(start + 60)
    run.snaps.append(("frozen", (yield from snapshot(run, bins))))
    run.snaps.append(("frozen", (yield from snapshot(run, bins))))
    yield Write(m.ADDR_CONTROL, control_word(0, 5, 5))
    yield wait_core(run.core_now + 100)
    run.snaps.append(("adapted", (yield from snapshot(run, bins))))
    run.far = {b: (int(bin_level(b)) + (100 if b < 8 else -100), 64) for b in bins}
    yield from configure(run, inits=[(b, mean, var) for b, (mean, var) in run.far.items()], load=True)
    for count in range(3):
        run.snaps.append(("converging", (yield from snapshot(run, bins))))
        yield wait_core(run.core_now + 40)


def check_freeze_load(run):
    snaps = run.snaps
    defaults = {b: (m.DEFAULT_INIT_MEAN[b], m.DEFAULT_INIT_VAR[b]) for b in snaps[0][1]}
    assert snaps[0][1] == snaps[1][1] == defaults
    assert snaps[2][1] != snaps[1][1]
    for b in snaps[0][1]:
        level = bin_level(b)
        distance = [abs(values[b][0] - level) for label, values in snaps[3:]]
        assert distance[0] >= 50 and max(distance[1:]) < distance[0] / 2 and distance[-1] < 24, distance
    # a snapshot that executed on an update edge
    core = run.top.core
    changed = {cycle for cycle, means, variances in core.history}
    coherent = [cycle for cycle, code, ph in core.commands if code == m.COMMAND_SNAPSHOT and cycle in changed]
    assert coherent, "no snapshot fell on an update edge"
    run.coherent = coherent


def extremes(run):
    yield from configure(run, control=(0, 1, 1))
    yield from wait_ready(run)
    phases = [Source(run.rng, choose=constant_level(3)), Source(run.rng, fixed=-128),
              Source(run.rng, fixed=127)]
    run.snaps = []
    for source in phases:
        start = yield Traffic(Stream(source), delay=24 if source is phases[0] else 0)
        yield wait_core(start + 240)
        run.snaps.append((yield from snapshot(run, (0, 15))))
        yield wait_core(start + 300)
    yield Traffic(Stream(None, pattern=lambda offset: 0))
    yield wait_core(run.core_now + 30)


def check_extremes(run):
    low, high, top = run.snaps
    assert abs(low[15][0] - bin_level(15)) < 8
    # a rounded step of 2^-1 stops within one quarter-LSB of its target
    assert -512 <= high[0][0] <= -511 and high[0][1] <= 2
    assert top[15][0] >= 507 and top[15][1] <= 2
    assert run.top.core.largest_count == m.SYMBOLS * 2
    llrs = {llr for known, valid, payload in run.core_out if payload for d, a, b in payload for llr in (a, b)}
    assert m.LLR_MIN in llrs and m.LLR_MAX in llrs


CONVERGE_BIN = 10


def converge(run):
    level = int(round(bin_level(CONVERGE_BIN)))
    run.start_mean = level + 150
    yield from configure(run, control=(0, 1, 1), inits=[(CONVERGE_BIN, run.start_mean, 1024)], load=True)
    yield from wait_ready(run)
    run.source = Source(run.rng, noise=1.5, choose=biased_toward(2, 0.6))
    start = yield Traffic(Stream(run.source), delay=24)
    run.traffic_start = start
    run.snaps = []
    for count in range(4):
        if count:
            yield wait_core(run.core_now + 220)
        run.snaps.append((yield from snapshot(run, (CONVERGE_BIN,))))
    yield Traffic(Stream(None, pattern=lambda offset: 0))
    yield wait_core(run.core_now + 30)


def check_converge(run):
    source = run.source
    level = 4 * source.bin_sum[CONVERGE_BIN] / source.bin_count[CONVERGE_BIN]
    history = [(cycle, means[CONVERGE_BIN], variances[CONVERGE_BIN])
               for cycle, means, variances in run.top.core.history if cycle > run.traffic_start]
    before = [means[CONVERGE_BIN] for cycle, means, variances in run.top.core.history
              if cycle <= run.traffic_start]
    assert before[-1] == run.start_mean
    means = [run.start_mean] + [mean for cycle, mean, var in history]
    assert min(means) >= level - 4, (min(means), level)
    assert abs(means[-1] - level) <= 4
    assert all(1 <= var <= 16383 for cycle, mean, var in history)
    settled = next(i for i, mean in enumerate(means) if mean <= level + 4)
    assert all(b <= a + 4 for a, b in zip(means[:settled], means[1:settled + 1]))
    snapped = [values[CONVERGE_BIN][0] for values in run.snaps]
    assert snapped[0] > level + 100 and abs(snapped[-1] - level) <= 4
    run.level = level


def apb_access(run):
    run.reads = {}
    for address in (m.ADDR_CONTROL, m.ADDR_LLR_SCALE, m.ADDR_COMMAND, m.ADDR_STATUS):
        run.reads[address] = (yield Read(address))
    for b in range(m.BINS):
        run.reads[init_address(b)] = (yield Read(init_address(b)))
    yield from wait_ready(run)
    yield Traffic(continuous(run))

    # writes while a copy is in flight
    run.waited = []
    for b, mean in ((1, -100), (2, 100), (3, 350)):
        run.waited.append((yield Write(init_address(b), init_word(mean, 500))))

    # refused writes
    run.refused = []
    for address, data in ((m.ADDR_CONTROL, control_word(0, 0, 4)), (m.ADDR_CONTROL, control_word(0, 4, 9)),
                          (init_address(4), init_word(-100, 0)), (m.ADDR_COMMAND, 0), (m.ADDR_COMMAND, 3),
                          (m.ADDR_STATUS, 1), (snap_address(3), 1), (0x0FC, 5)):
        run.refused.append((yield Write(address, data)))
    run.unmapped = []
    for address in (0x010, 0xFFC):
        run.unmapped.append((yield Read(address)))
    run.readback = yield Read(init_address(4))

    # unused bits
    yield Write(m.ADDR_CONTROL, 0xFFFFF330)
    yield Write(m.ADDR_LLR_SCALE, 0x114)
    yield Write(init_address(5), 0xC000FC00 | init_word(-7, 300))
    run.unused = []
    for address in (m.ADDR_CONTROL, m.ADDR_LLR_SCALE, init_address(5)):
        run.unused.append((yield Read(address)))

    # back-to-back commands, the first behind a pending copy
    run.commands = []
    for code in (m.COMMAND_LOAD, m.COMMAND_SNAPSHOT):
        run.commands.append((yield Write(m.ADDR_COMMAND, code)))
    run.snap = []
    for b in range(m.BINS):
        run.snap.append((yield Read(snap_address(b))))


def check_apb_access(run):
    reads = run.reads
    assert reads[m.ADDR_CONTROL].data == 0x440 and reads[m.ADDR_LLR_SCALE].data == 16
    assert reads[m.ADDR_COMMAND].data == 0 and not reads[m.ADDR_COMMAND].error
    assert reads[init_address(0)].data == init_word(-384, 1024)
    assert any(result.waits > 0 for result in run.waited) and not any(r.error for r in run.waited)
    assert all(result.error for result in run.refused)
    assert all(result.error and result.data == 0 for result in run.unmapped)
    assert run.readback.data == init_word(-384, 1024)
    assert [r.data for r in run.unused] == [0x330, 0x14, init_word(-7, 300)]
    assert not any(r.error for r in run.commands) and run.commands[1].waits > run.commands[0].waits
    assert all(r.known and not r.error for r in run.snap)


class UniformSource:
    """Every sample value alike, so that every threshold, state and rounding boundary is met."""

    def __init__(self, rng):
        self.rng = rng

    def cycle(self):
        return [self.rng.randrange(-128, 128) for k in range(m.SYMBOLS)]


class WindowSource:
    """Samples drawn evenly from a short range of values."""

    def __init__(self, rng, low, high):
        self.rng = rng
        self.low, self.high = low, high

    def cycle(self):
        return [self.rng.randint(self.low, self.high) for k in range(m.SYMBOLS)]


def near_zero_inits(sign):
    """Means 8 quarter-LSB apart and all of one sign, even when positive and odd when negative."""
    inits = []
    for b in range(m.BINS):
        state, level = divmod(b, 4)
        mean = 2 + 8 * level + 4 * state if sign > 0 else -41 + 8 * level + 4 * state
        inits.append((b, mean, 1 + 3 * b % 7))
    return inits


# sample window and LLR scale for each sign of the near-zero means
NEAR_ZERO_PHASES = ((1, -2, 11, 128), (-1, -11, 1, 255))


def sweep(run):
    inits = [(b, int(bin_level(b)), 2000 + 700 * (b % 5)) for b in (6, 11, 12)]
    # a positive mean below level 2 makes the sign bits of the lower candidates matter
    inits.append((5, 40, 1500))
    yield from configure(run, control=(0, 2, 2), scale=37, inits=inits, load=True)
    yield from wait_ready(run)
    start = yield Traffic(Stream(UniformSource(run.rng)), delay=24)
    yield wait_core(start + 250)
    run.first = yield from snapshot(run, (0, 3, 6, 9, 12, 15))
    result = yield Write(m.ADDR_LLR_SCALE, 5)
    assert not result.error
    yield wait_core(start + 520)
    result = yield Write(m.ADDR_LLR_SCALE, 170)
    assert not result.error
    yield wait_core(start + 700)
    run.second = yield from snapshot(run, (1, 4, 7, 10, 13, 14))
    yield Traffic(Stream(None, pattern=lambda offset: 0))
    yield wait_core(run.core_now + 30)


def check_sweep(run):
    llrs = [llr for known, valid, payload in run.core_out if payload for d, a, b in payload for llr in (a, b)]
    inside = sum(1 for llr in llrs if -16 < llr < 15)
    assert inside > len(llrs) // 4, f"{run.name}: too few unsaturated LLRs ({inside} of {len(llrs)})"
    assert run.first and run.second


def near_zero(run):
    # frozen means near zero with variances of 1 to 7 bring the sign bit of every mean and bit 0 of
    # every square within reach of an unsaturated LLR
    run.phases = []
    control = (1, 2, 2)
    for sign, low, high, scale in NEAR_ZERO_PHASES:
        inits = near_zero_inits(sign)
        yield from configure(run, control=control, scale=scale, inits=inits, load=True)
        control = None
        if not run.phases:
            yield from wait_ready(run)
        start = yield Traffic(Stream(WindowSource(run.rng, low, high)))
        yield wait_core(start + 200)
        run.phases.append((start, inits, (yield from snapshot(run, (0, 7, 12)))))
    yield Traffic(Stream(None, pattern=lambda offset: 0))
    yield wait_core(run.core_now + 30)


def check_near_zero(run):
    for start, inits, snapped in run.phases:
        assert all(snapped[b] == inits[b][1:] for b in snapped)
        inside = [0] * m.TILES
        for known, valid, payload in run.core_out[start + m.LATENCY + 40:start + m.LATENCY + 200]:
            for k, (level, llr1, llr0) in enumerate(payload):
                inside[k // 4] += (-16 < llr1 < 15) + (-16 < llr0 < 15)
        assert min(inside) >= 16, f"{run.name}: too few unsaturated LLRs in some tile ({inside})"


CASES = [
    ("workload", workload, check_workload),
    ("bubbles", bubbles, check_bubbles),
    ("core_reset", core_reset, check_core_reset),
    ("apb_reset", apb_reset, check_apb_reset),
    ("short_reset", short_reset, check_short_reset),
    ("reset_phases", reset_phases, check_reset_phases),
    ("freeze_load", freeze_load, check_freeze_load),
    ("extremes", extremes, check_extremes),
    ("converge", converge, check_converge),
    ("apb_access", apb_access, check_apb_access),
    ("sweep", sweep, check_sweep),
    ("near_zero", near_zero, check_near_zero),
]


def generate(name, script, check, seed, candidates=CANDIDATES):
    run = Runner(name, script, seed, candidates)
    run.run()
    check(run)
    return run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--candidates", type=int, choices=(3, 4), default=CANDIDATES,
                        help="candidate levels per symbol in the tiles (the design's CANDIDATES)")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for seed, (name, script, check) in enumerate(CASES, start=1):
        if args.only and name not in args.only:
            continue
        began = time.time()
        run = generate(name, script, check, seed, args.candidates)
        run.write_files(args.out)
        print(f"{name}: {len(run.core_in)} core cycles, {len(run.apb_in)} APB cycles, "
              f"{sum(v for k, v, p in run.core_out)} valid outputs, {time.time() - began:.1f} s")


if __name__ == "__main__":
    main()
