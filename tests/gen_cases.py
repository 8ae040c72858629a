#!/usr/bin/env python3
"""Generate the case files of the top-level testbench from the reference model.

Run from anywhere as ``python3 tests/gen_cases.py``. Every run of the bench
reads two files in tests/cases: NAME.core.txt (carrier strobes with the
expected corrections, the spur and the observed band of every sample, core
resets) and NAME.reg.txt (the register script).

How the bench and the model agree on time:

* Core time counts from the first rising edge of clk_core that samples
  rst_core_n high after a reset (the model's release edge). Each reset starts
  a new segment, and the model is run once per segment. A strobe at relative
  cycle r is driven so that the edge r samples it.
* The bench adds every expected correction to its queue when it drives an
  accepted strobe and compares all four outputs in every cycle.
* The observation of a sample is the spur plus the correction that the design
  applied in the observed band, saturated to 16 bits, driven 20 D - 10 cycles
  after its output edge (D is the loop delay of its window's tag), so the
  loop is closed through the design itself.
* The register side runs on the asynchronous clk_cfg, so the core edge at
  which a command acts is known only to within a few dozen cycles. The
  script waits for a core cycle before each group of accesses and checks a
  deadline after it, and the model is given a command cycle inside that span.
  Every span is placed where the outcome cannot depend on the exact edge:
  commits away from window boundaries, SWAP in gaps of the carrier traffic,
  coefficient writes into the shadow set while adaptation is stopped, reads
  of state that does not change during the access. A coefficient read of the
  shadow set during continuous traffic is expected to fail, as the interface
  document states, because the model does not track lane reads.
* A memory self-test ends its segment at the done edge D, and the next
  segment counts from D, since the end of a test resets the core. The model
  takes the start at the register script's deadline, and the strobes from
  the start's request to that deadline may or may not be served (see
  tb/README.rst).
* Once the stimulus is laid out, the four captured samples that each update
  iteration reads are scaled a little, so that gamma meets every entry of
  the reciprocal seed table over the runs (Case.shape_iterations). The model
  then runs on the scaled samples.
"""

import argparse
import json
import math
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.basis import THETA_RESET, basis_terms, envelope  # noqa: E402
from model.dpd import (INIT_CYCLES, ITERATION_SAMPLES, LATENCY, MBIST_DRAIN, MBIST_GROUPS,  # noqa: E402
                       MBIST_RUN_EXTRA, SAMPLE_PERIOD, WINDOW_SAMPLES, Clear, CoefWrite, Commit, Dpd,
                       MbistStart, Obs, Pinit, Read, Reset, Settings, Strobe, Swap, mbist_length,
                       mbist_macros, mbist_runs)
from model.fixed import SAT, cround, cscale  # noqa: E402
from model.plant import spur  # noqa: E402
from model.rls import E_MAX, RECIPROCAL_TABLE, initial_matrix, rls_iteration  # noqa: E402

COMMAND = "python3 tests/gen_cases.py"
CASES = ROOT / "tests" / "cases"

# Register map
ID = 0x000
STATUS = 0x001
CONTROL = 0x002
IRQ_MASK = 0x003
THETA = (0x010, 0x011, 0x012, 0x013)
ADAPT_CFG = 0x014
LOOP_DELAY = 0x015
ITER_CFG = 0x016
CORE_ADDR = 0x020
CORE_WDATA0 = 0x021
CORE_WDATA1 = 0x022
CORE_RDATA = (0x024, 0x025, 0x026, 0x027)
CORE_CMD = 0x028
MBIST_START = 0x030
MBIST_STATUS = 0x031
MBIST_FAIL = 0x032
ID_VALUE = 0x48474450

# Readable bits of the read-write registers
WIDTH_MASK = {
    IRQ_MASK: 0xF,
    THETA[0]: 0x3FFFF, THETA[1]: 0x3FFFF, THETA[2]: 0x3FFFF, THETA[3]: 0x3FFFF,
    ADAPT_CFG: 0x7F,
    LOOP_DELAY: 0xFF,
    ITER_CFG: 0x7FFFF,
    CORE_ADDR: 0xFFFF,
    CORE_WDATA0: 0x3FFFF,
    CORE_WDATA1: 0x3FFFF,
}

OP_READ, OP_WRITE, OP_SWAP, OP_PINIT, OP_CLEAR = range(5)
TARGET_COEF, TARGET_CAPTURE, TARGET_MATRIX, TARGET_STATUS = range(4)

CORE_READY = 1
ADAPTING = 4
FROZEN = 8

BUSY = 1
DONE = 2
FAILED = 4

# Register-side timing in core cycles, estimates for placing commands. The
# deadlines in the scripts catch an estimate that is too short.
ACCESS_CYCLES = 20
COMMAND_CYCLES = 70
EFFECT_CYCLES = 25
CORE_PERIOD_NS = 0.8138

UPPER = 0
LOWER = 1
MASK32 = 0xFFFFFFFF

# Kernel lanes as the specification sets them. The bench never overrides the
# parameter, so cases for the other value are written with --lanes.
LANES = 1
TERMS = 10 * LANES

# Length of every iteration from its start edge to its last memory write
ITERATION_CYCLES = {1: 315, 2: 822}

# Entries of the reciprocal seed table, indexed by gamma's mantissa
SEED_ENTRIES = 128


def settings_registers(settings):
    words = {address: settings.theta[k] for k, address in enumerate(THETA)}
    words[ADAPT_CFG] = settings.adapt | settings.band << 1 | settings.lambda_n << 2 | settings.freeze << 6
    words[LOOP_DELAY] = settings.loop_delay
    words[ITER_CFG] = settings.first | settings.stride << 8 | settings.count << 16
    return words


def settings_of(registers):
    adapt = registers[ADAPT_CFG]
    iteration = registers[ITER_CFG]
    return Settings(theta=tuple(registers[address] for address in THETA),
                    adapt=adapt & 1, band=adapt >> 1 & 1, lambda_n=adapt >> 2 & 15,
                    freeze=adapt >> 6 & 1, loop_delay=registers[LOOP_DELAY],
                    first=iteration & 0xFF, stride=iteration >> 8 & 0xFF, count=iteration >> 16 & 7)


CFG_RESET = {IRQ_MASK: 0, CORE_ADDR: 0, CORE_WDATA0: 0, CORE_WDATA1: 0,
             **settings_registers(Settings())}


def word(value):
    return value & MASK32


def q15(value):
    return max(-32768, min(32767, int(round(value * 32768))))


def q16(value):
    return max(-(1 << 17), min((1 << 17) - 1, int(round(value * 65536))))


# Memory self-test

# Macro instances, by the macro numbers of the specification, and their words and bits
MACRO_PATHS = ("u_capture_buffer.u_capture_bank0.u_macro", "u_capture_buffer.u_capture_bank1.u_macro",
               "u_rls_update_engine.u_p_store.u_p_bank0.u_macro", "u_rls_update_engine.u_p_store.u_p_bank1.u_macro",
               "u_rls_update_engine.u_p_store.u_p_bank2.u_macro", "u_rls_update_engine.u_p_store.u_p_bank3.u_macro",
               "u_coef_store.u_coef_lane0.u_macro", "u_coef_store.g_lane1.u_coef_lane1.u_macro")
MACRO_SHAPES = ((256, 128), (256, 128), (256, 64), (256, 64), (256, 64), (256, 64), (64, 64), (64, 64))

# March C-: order and operations of each element, as (read value, write value)
UP = 1
DOWN = -1
MARCH = ((UP, (None, 0)), (UP, (0, 1)), (UP, (1, 0)), (DOWN, (0, 1)), (DOWN, (1, 0)), (UP, (0, None)))


def march_data(background, address, value, width):
    ones = (1 << width) - 1
    if background == 0:
        word = 0
    else:
        word = int("01" * (width // 2), 2) if address % 2 == 0 else int("10" * (width // 2), 2)
    return word ^ ones if value else word


class Fault:
    """One planted fault, as the +faultN plusarg of the macro models gives it."""

    KINDS = ("sa0", "sa1", "cfup0", "cfup1", "cfdown0", "cfdown1", "bridge")

    def __init__(self, text):
        parts = text.split(":")
        self.text = text
        self.key, self.kind = parts[0], parts[1]
        self.address, self.bit = int(parts[2], 16), int(parts[3])
        self.other = int(parts[4], 16) if len(parts) > 4 else None
        assert self.kind in self.KINDS and len(parts) == (4 if self.kind.startswith("sa") else 5), text
        macros = [m for m, path in enumerate(MACRO_PATHS) if self.key in path]
        assert len(macros) == 1, (text, "the key must name one macro")
        self.macro = macros[0]


class FaultyMemory:
    """A macro with its planted faults, acting as the simulation model does."""

    def __init__(self, macro, faults, fill):
        self.words, self.width = MACRO_SHAPES[macro]
        self.faults = [f for f in faults if f.macro == macro]
        self.cells = [fill] * self.words

    def stuck(self, address, word):
        for fault in self.faults:
            if fault.address == address and fault.kind == "sa0":
                word &= ~(1 << fault.bit)
            if fault.address == address and fault.kind == "sa1":
                word |= 1 << fault.bit
        return word

    def write(self, address, word):
        old = self.cells[address]
        new = self.stuck(address, word)
        self.cells[address] = new
        for fault in self.faults:
            if fault.address != address or not fault.kind.startswith("cf"):
                continue
            before, after = old >> fault.bit & 1, new >> fault.bit & 1
            if (fault.kind.startswith("cfup") and (before, after) == (0, 1)
                    or fault.kind.startswith("cfdown") and (before, after) == (1, 0)):
                mask = 1 << fault.bit
                self.cells[fault.other] = self.cells[fault.other] & ~mask | (mask if fault.kind.endswith("1") else 0)

    def read(self, address):
        word = self.stuck(address, self.cells[address])
        for fault in self.faults:
            if fault.address == address and fault.kind == "bridge":
                both = word >> fault.bit & word >> fault.other & 1
                for bit in (fault.bit, fault.other):
                    word = word & ~(1 << bit) | both << bit
        return word


def march_mismatches(memory, background):
    """(operation, address, element) of every mismatching read of one background, in time order."""
    found = []
    operation = 0
    for element, (order, (read, write)) in enumerate(MARCH):
        addresses = range(memory.words) if order == UP else range(memory.words - 1, -1, -1)
        for address in addresses:
            if read is not None:
                if memory.read(address) != march_data(background, address, read, memory.width):
                    found.append((operation, address, element))
                operation += 1
            if write is not None:
                memory.write(address, march_data(background, address, write, memory.width))
                operation += 1
    return found


def mbist_result(mask, faults, lanes=1):
    """Pass bits, the first-failure record and its cycle after the accepting edge.

    Every selected macro of a run starts its own March at the run's first
    cycle and issues one operation per cycle, so the operation count of a
    read is its run cycle, also for a coefficient macro in a deeper group.
    Of reads that fail at one edge the lowest macro number wins.
    """
    results = []
    for fill_ones in (False, True):
        passed = 0
        first = None
        start = MBIST_DRAIN
        memories = {}
        for group, background, depth in mbist_runs(mask, lanes):
            selected = [m for m in range(8) if (mask & mbist_macros(lanes)) >> m & 1 and MBIST_GROUPS[m] == group]
            failing = []
            for macro in selected:
                if macro not in memories:
                    words, width = MACRO_SHAPES[macro]
                    memories[macro] = FaultyMemory(macro, faults, (1 << width) - 1 if fill_ones else 0)
                    if background == 0:
                        passed |= 1 << macro
                mismatches = march_mismatches(memories[macro], background)
                if mismatches:
                    passed &= ~(1 << macro)
                    operation, address, element = mismatches[0]
                    failing.append((operation, macro, address, element))
            if first is None and failing:
                operation, macro, address, element = min(failing)
                record = address | macro << 8 | element << 11 | background << 14
                first = (record, start + operation)
            start += 10 * depth + MBIST_RUN_EXTRA
        results.append((passed, first))
    assert results[0] == results[1], (mask, "the result depends on what the macros held before the test")
    return results[0]


def planted_faults(name):
    """Faults of a run, from its plusargs in design.json."""
    bench = json.loads((ROOT / "design.json").read_text())["bench"]
    for entry in bench["plusargs"]:
        words = entry.split()
        if f"+test={name}" in words:
            return [Fault(word.split("=", 1)[1]) for word in words if word.startswith("+fault")]
    raise AssertionError((name, "no run of this case in design.json"))


class Carriers:
    """Two band-limited random carriers, Q1.15."""

    def __init__(self, rng):
        self.rng = rng
        self.phase = 0

    def block(self, count, amplitude=0.6, ratio=0.9):
        samples = []
        parts = []
        for scale, frequency in ((amplitude, 0.11), (amplitude * ratio, -0.13)):
            noise = self.rng.standard_normal(count + 2) + 1j * self.rng.standard_normal(count + 2)
            shaped = (noise[:-2] + noise[1:-1] + noise[2:]) / math.sqrt(6)
            tone = np.exp(2j * np.pi * frequency * (np.arange(count) + self.phase))
            value = shaped * tone
            value = scale * value / np.maximum(1.0, np.abs(value))
            parts.append(value)
        self.phase += count
        for z0, z1 in zip(*parts):
            samples.append(((q15(z0.real), q15(z0.imag)), (q15(z1.real), q15(z1.imag))))
        return samples

    def corners(self, count):
        """Full-scale carriers on the corners and axes of the Q1.15 square."""
        levels = (-32768, 32767, 0, -32768, 32767)
        samples = []
        for _ in range(count):
            pick = self.rng.integers(0, len(levels), 4)
            samples.append(((levels[pick[0]], levels[pick[1]]), (levels[pick[2]], levels[pick[3]])))
        return samples


class TracedDpd(Dpd):
    """The model, keeping the tag that each iteration ran with."""

    def _iterate(self, engine, step):
        iteration = super()._iterate(engine, step)
        iteration.detail["tag"] = engine.tag
        return iteration


def seed_index(g):
    return (g >> 16) & (SEED_ENTRIES - 1)


def seed_bits_used(result):
    """Bits of the seed table entry whose inversion would change the gain."""
    seed = RECIPROCAL_TABLE[seed_index(result["g"])]
    used = 0
    for bit in range(18):
        other = seed ^ (1 << bit)
        h = (1 << 19) - ((result["g"] * other) >> 23)
        reciprocal = (other * h + (1 << 17)) >> 18
        if any(cround(cscale(p, reciprocal), 18, 24) != k for p, k in zip(result["pm"], result["km"])):
            used += 1
    return used


def scaled(value, scale):
    return (SAT(int(round(value[0] * scale)), 16), SAT(int(round(value[1] * scale)), 16))


class Segment:
    """Stimulus between two core resets, in cycles from the release edge."""

    def __init__(self, index):
        self.index = index
        self.strobes = []
        self.accepted = []
        self.events = []
        self.probes = []
        self.slots = []
        self.end = None
        self.model = None
        self.plant = None
        self.cut = None
        self.test = None

    def strobe(self, rel, x0, x1):
        assert not self.strobes or rel > self.strobes[-1][0]
        if self.cut is not None and rel >= self.cut:
            return
        self.strobes.append((rel, x0, x1))
        last = self.accepted[-1] if self.accepted else None
        closed = self.test is not None and rel >= self.test["start"]
        if rel >= INIT_CYCLES and not closed and (last is None or rel - last >= SAMPLE_PERIOD):
            self.accepted.append(rel)

    def optional(self, rel):
        """A strobe that the start of a test may or may not drop."""
        return self.test is not None and self.test["request"] <= rel < self.test["start"]

    def output(self, sample):
        return self.accepted[sample] + LATENCY

    def boundary(self, window):
        return self.output(WINDOW_SAMPLES * window)

    def last_rel(self):
        return self.strobes[-1][0] if self.strobes else 0


class Plant:
    """Spur of the observed band plus the applied correction.

    The observed band and the loop delay follow the tag of the window that
    the sample's capture entry belongs to, as software would steer the
    observation receiver. The spur itself is fixed by the power amplifier, so
    it uses the reset thresholds whatever the design is set to.
    """

    def __init__(self, case):
        self.case = case
        self.model = None
        self.records = {}

    def __call__(self, correction, taps0, taps1):
        tag = self.model.tags[self.model.write_bank]
        band = tag.band
        raw = spur(band, taps0, taps1, self.case.true[band], THETA_RESET)
        value = (SAT(raw[0], 16), SAT(raw[1], 16))
        applied = correction.lower if band else correction.upper
        delay = SAMPLE_PERIOD * tag.loop_delay - 10
        self.records[correction.index] = (band, delay, value)
        observed = (SAT(value[0] + applied[0], 16), SAT(value[1] + applied[1], 16))
        return [Obs(correction.cycle + delay, observed)]


class Case:
    """One bench run: segments of core stimulus and one register script."""

    def __init__(self, name, seed, upper=None, lower=None):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.carriers = Carriers(self.rng)
        self.true = {UPPER: (list(upper or []) + [0] * TERMS)[:TERMS],
                     LOWER: (list(lower or []) + [0] * TERMS)[:TERMS]}
        self.segments = [Segment(0)]
        self.ops = []
        self.registers = dict(CFG_RESET)
        self.t = 0
        self.releases = 1
        self.figures = False
        self.compares = []
        self.back_to_back = False
        self.faults = []
        self.kept = (0, 0)
        self.test_figures = False
        self.requires_reload = False
        self.requires_indefinite = False
        self.walk = ()
        self.zero_at_ceiling = False
        self.seed_hits = set()

    @property
    def segment(self):
        return self.segments[-1]

    # Core stimulus

    def traffic(self, start, count, period=SAMPLE_PERIOD, samples=None, amplitude=0.6):
        samples = samples or self.carriers.block(count, amplitude)
        for k, (x0, x1) in enumerate(samples[:count]):
            self.segment.strobe(start + period * k, x0, x1)
        return start + period * count

    def traffic_until(self, until, start=None, amplitude=0.6):
        """Continuous traffic from the last strobe (or start) to at least until."""
        if start is None:
            start = self.segment.last_rel() + SAMPLE_PERIOD
        count = max(0, (until - start) // SAMPLE_PERIOD + 1)
        return self.traffic(start, count, amplitude=amplitude)

    def raw_strobe(self, rel, amplitude=0.6):
        (x0, x1), = self.carriers.block(1, amplitude)
        self.segment.strobe(rel, x0, x1)

    def slot(self, rel, slot):
        self.segment.slots.append((rel, slot))

    def measure_window(self, window, slot):
        """Sum the observed power of one window's samples into a slot."""
        accepted = self.segment.accepted
        self.slot(accepted[window * WINDOW_SAMPLES], slot)
        self.slot(accepted[(window + 1) * WINDOW_SAMPLES] - 1, -1)

    def compare(self, first, second, drop_db):
        self.compares.append((first, second, drop_db))

    def core_reset(self, rel, width_ps):
        """Reset from the core side at a known edge, ending the segment."""
        assert self.t < rel, (self.name, self.t, rel)
        segment = self.segment
        segment.end = ("R", 0, rel, width_ps)
        segment.cut = rel
        segment.strobes = [s for s in segment.strobes if s[0] < rel]
        segment.accepted = [a for a in segment.accepted if a < rel]
        segment.events.append(Reset(rel, rel + 10 ** 6))
        self.kept = (0, 0)
        self.segments.append(Segment(len(self.segments)))
        self.releases += 1
        self.ops.append(f"waitrelease {self.releases}")
        self.t = 0

    # Register script

    def op(self, item, cycles=ACCESS_CYCLES):
        if self.back_to_back:
            self.ops.append("b2b")
            self.back_to_back = False
        self.ops.append(item)
        self.t += cycles

    def wait(self, rel):
        self.ops.append(f"wait {self.segment.index} {rel}")
        self.t = max(self.t, rel)

    def deadline(self, rel):
        assert self.t < rel, (self.name, "estimate past deadline", self.segment.index, self.t, rel)
        self.ops.append(f"deadline {self.segment.index} {rel}")

    def idle(self, cycles):
        self.ops.append(f"idle {cycles}")
        self.t += int(cycles * 4.0 / CORE_PERIOD_NS) + 5

    def write(self, address, data, err=0):
        self.op(f"write {address:03x} {word(data):08x} {err}")
        if err == 0 and address in WIDTH_MASK:
            self.registers[address] = data & WIDTH_MASK[address]

    def modify(self, address, mask, data):
        """Read-modify-write, so that the bits outside mask keep what the design holds."""
        self.op(f"modify {address:03x} {word(mask):08x} {word(data):08x}", cycles=2 * ACCESS_CYCLES)
        self.registers[address] = (self.registers[address] & ~mask | data & mask) & WIDTH_MASK[address]

    def read(self, address, value=None, mask=MASK32, err=0):
        if value is None:
            value = self.registers.get(address, 0)
        self.op(f"read {address:03x} {word(value):08x} {word(mask):08x} {err}")

    def poll_ready(self):
        self.op(f"poll {STATUS:03x} 00000001 00000001 400", cycles=0)
        self.t = max(self.t, INIT_CYCLES + 30)

    def irq(self, value):
        self.op(f"irq {value}", cycles=5)

    def probe(self):
        """Model state after the core edge where the register side is now."""
        probe = [self.t + EFFECT_CYCLES, None]
        self.segment.probes.append(probe)
        return probe

    def status(self, mask=0xFF):
        """Read STATUS and compare it with the model state; COMMIT_BUSY is clear between accesses."""
        probe = self.probe()

        def render(context):
            state = probe[1]
            value = CORE_READY if state["ready"] else 0
            value |= (ADAPTING if state["adapting"] else 0) | (FROZEN if state["freeze"] else 0)
            value |= state["flags"] << 4
            return [f"read {STATUS:03x} {value:08x} {mask:08x} 0"]
        self.op(render)

    def irq_from_model(self):
        probe = self.probe()
        mask = self.registers[IRQ_MASK]

        def render(context):
            return [f"irq {1 if probe[1]['flags'] & mask else 0}"]
        self.op(render, cycles=5)

    def set_settings(self, **changes):
        current = settings_of(self.registers)
        fields = {name: getattr(current, name) for name in current.__dataclass_fields__}
        fields.update(changes)
        for address, value in settings_registers(Settings(**fields)).items():
            if self.registers[address] != value:
                self.write(address, value)

    def commit(self, err=None):
        """Write COMMIT; the model decides refusal unless err is given."""
        event = Commit(self.t + EFFECT_CYCLES, settings_of(self.registers))
        segment = self.segment
        segment.events.append(event)

        def render(context):
            refused = context.response(segment, event).err if err is None else err
            return [f"write {CONTROL:03x} 00000001 {int(refused)}"]
        self.op(render, cycles=COMMAND_CYCLES)

    def core(self, op, target=0, index=0, data0=0, data1=0, words=4, traffic=False, err=None):
        """One core access through CORE_ADDR, CORE_WDATA and CORE_CMD."""
        address = target << 12 | index
        if self.registers[CORE_ADDR] != address:
            self.write(CORE_ADDR, address)
        if op in (OP_WRITE, OP_CLEAR) and self.registers[CORE_WDATA0] != data0 & 0x3FFFF:
            self.write(CORE_WDATA0, data0 & 0x3FFFF)
        if op == OP_WRITE and self.registers[CORE_WDATA1] != data1 & 0x3FFFF:
            self.write(CORE_WDATA1, data1 & 0x3FFFF)

        cycle = self.t + EFFECT_CYCLES
        event = None
        if op == OP_READ and target <= TARGET_STATUS:
            event = Read(cycle, target, index)
        elif op == OP_WRITE and target == TARGET_COEF:
            event = CoefWrite(cycle, index >> 6 & 1, index >> 5 & 1, index >> 4 & 1, index & 15,
                              (data0 & 0x3FFFF, data1 & 0x3FFFF))
        elif op == OP_SWAP:
            event = Swap(cycle, index & 1)
        elif op == OP_PINIT:
            event = Pinit(cycle, index & 1)
        elif op == OP_CLEAR:
            event = Clear(cycle, data0 & 0xF)
        segment = self.segment
        if event is not None:
            segment.events.append(event)
        probe = self.probe() if (op == OP_READ and target in (TARGET_COEF, TARGET_STATUS)) else None

        def render(context):
            refused = True
            data = ()
            if event is not None:
                response = context.response(segment, event)
                refused = response.err
                data = response.data
            if probe is not None and traffic and not refused:
                # Shadow words have no free read cycle in continuous traffic
                lane_set = index >> 5 & 1
                if lane_set != probe[1]["active"][index >> 4 & 1]:
                    refused = True
            if err is not None:
                refused = bool(err)
            lines = [f"write {CORE_CMD:03x} {op:08x} {int(refused)}"]
            if op != OP_READ:
                return lines
            if refused:
                lines.append(f"read {CORE_RDATA[0]:03x} {context.rdata[0]:08x} ffffffff 0")
                return lines
            if target == TARGET_STATUS:
                values = [word(v) for v in data]
                masks = [MASK32] * 4
                values[2], masks[2] = self.update_max(segment, probe[0])
            else:
                values = [word(v) for v in data] + [0] * (4 - len(data))
                masks = [MASK32] * 4
            context.rdata = values
            for k in range(words):
                lines.append(f"read {CORE_RDATA[k]:03x} {values[k]:08x} {masks[k]:08x} 0")
            return lines
        self.op(render, cycles=COMMAND_CYCLES + ACCESS_CYCLES * (words if op == OP_READ else 0))
        return event

    @staticmethod
    def update_max(segment, cycle, margin=150):
        """Expected UPDATE_MAX and its mask.

        It is left unchecked close to the first iteration's end, and after a
        reload, whose length the specification does not give.
        """
        iterations = segment.model.iterations
        ends = [segment.output(i.start) + ITERATION_CYCLES[LANES] for i in iterations]
        if any(i.reload and segment.output(i.start) < cycle + margin for i in iterations):
            return 0, 0
        if not ends or cycle < min(ends) - margin:
            return 0, MASK32
        if cycle > min(ends) + margin:
            return ITERATION_CYCLES[LANES], MASK32
        return 0, 0

    def coef_address(self, lane, set_, band, term):
        return lane << 6 | set_ << 5 | band << 4 | term

    def load(self, band, set_, values):
        """Write one band's coefficients (complex, real-valued) into a set."""
        for k, value in enumerate(values[:TERMS]):
            index = self.coef_address(k // 10, set_, band, k % 10)
            self.core(OP_WRITE, TARGET_COEF, index, q16(value.real), q16(value.imag))

    def read_coef(self, lane, set_, band, term, traffic=False):
        self.core(OP_READ, TARGET_COEF, self.coef_address(lane, set_, band, term), words=2, traffic=traffic)

    def read_matrix(self, band, row, column):
        self.core(OP_READ, TARGET_MATRIX, band << 10 | row << 5 | column, words=3)

    def read_status_words(self, words=4):
        self.core(OP_READ, TARGET_STATUS, 0, words=words)

    def figure(self, name, address, low, high):
        self.op(f"figure {name} {address:03x} {low} {high}")

    # Memory self-test

    def mbist_write(self, mask, err=None):
        """A start that the core refuses; the model decides unless err is given."""
        event = MbistStart(self.t + EFFECT_CYCLES, mask)
        segment = self.segment
        segment.events.append(event)

        def render(context):
            refused = context.response(segment, event).err if err is None else err
            assert refused, (self.name, "a plain write of MBIST_START must be refused")
            return [f"write {MBIST_START:03x} {mask:08x} 1"]
        self.op(render, cycles=COMMAND_CYCLES)

    def start_test(self, mask, at=None, span=110, then_read=False):
        """Start a test that the core accepts, with the request at or after at.

        Strobes from the request to the deadline may or may not be taken before
        the accepting edge, so the model takes the start at the deadline and
        the bench accepts any leading part of their corrections.
        """
        segment = self.segment
        request = self.t if at is None else max(self.t, at)
        start = request + span
        self.ops.append(f"wait {segment.index} {request}")
        if self.back_to_back:
            self.ops.append("b2b")
            self.back_to_back = False
        self.ops.append(f"teststart {mask:02x} {mbist_length(mask, LANES)}")
        if then_read:
            # A read issued after the reg_ack shows the new test, never the last one's result
            self.ops.append("b2b")
            self.ops.append(f"read {MBIST_STATUS:03x} {BUSY:08x} ffffffff 0")
            self.ops.append(f"read {MBIST_FAIL:03x} 00000000 ffffffff 0")
        self.ops.append(f"deadline {segment.index} {start}")
        self.t = start
        event = MbistStart(start, mask)
        segment.events.append(event)
        passed, first = mbist_result(mask, self.faults, LANES)
        record, failure = first if first else (0, None)
        segment.test = {"mask": mask, "request": request, "start": start, "length": mbist_length(mask, LANES),
                        "passed": passed, "record": record, "failure": failure, "event": event}
        segment.accepted = [a for a in segment.accepted if a < start]
        self.kept = (0, 0)
        return segment.test

    def test_status(self):
        """MBIST_STATUS and MBIST_FAIL while the test runs, away from its first failure."""
        test = self.segment.test
        begin = self.t
        end = begin + 2 * ACCESS_CYCLES + 40
        assert test["start"] + 100 < begin and end < test["request"] + test["length"] - 100, (self.name, begin)
        failed = False
        if test["failure"] is not None:
            failed = begin > test["start"] + test["failure"] + 60
            assert failed or end < test["request"] + test["failure"] - 20, (self.name, "status read near the failure")
        self.wait(begin)
        self.read(MBIST_STATUS, BUSY | (FAILED if failed else 0), mask=0xFF07)
        self.read(MBIST_FAIL, test["record"] if failed else 0)
        self.deadline(end)

    def core_pulse(self, delay_ps, width_ps):
        """A core reset alone from the register side; the next access starts in its first cycle."""
        self.ops.append(f"corepulse {delay_ps} {width_ps}")
        self.t += int(delay_ps / 1000 / CORE_PERIOD_NS) + 5
        self.pulse_ends_segment(width_ps)

    def watch_test(self, before_end=None):
        """Read the status back to back until DONE, in every cycle that the port allows.

        With before_end, the reads start that many cycles before the earliest done edge.
        """
        test = self.segment.test
        if before_end is not None:
            self.wait(test["request"] + test["length"] - before_end)
        status = DONE | (FAILED if test["failure"] is not None else 0) | test["passed"] << 8
        between = 0
        if test["failure"] is not None:
            between = int(test["length"] - test["failure"] > 300 and self.t < test["request"] + test["failure"])
        self.op(f"watch {status:08x} {test['record']:08x} {between}", cycles=0)
        self.t = max(self.t, test["start"] + test["length"])

    def finish_test(self):
        """Wait for DONE; the segment ends at the done edge, and the next starts there."""
        segment = self.segment
        test = segment.test
        done = test["request"] + test["length"]
        assert all(rel < done - 300 for rel, _, _ in segment.strobes), (self.name, "strobes past the test")
        if self.t < done - 100:
            self.ops.append(f"wait {segment.index} {done - 100}")
        self.ops.append("testdone 4000")
        segment.end = ("X", test["length"])
        segment.cut = done - 300
        status = DONE | (FAILED if test["failure"] is not None else 0) | test["passed"] << 8
        self.kept = (status, test["record"])
        self.segments.append(Segment(len(self.segments)))
        self.t = 60

    def cfg_window(self):
        """Status reads from the first cycle after a configuration reset in a test."""
        test = self.segment.test
        failed = test["failure"] is not None and self.t > test["start"] + test["failure"] + 60
        if test["failure"] is not None:
            assert failed or self.t + 100 < test["request"] + test["failure"], (self.name, "reset near the failure")
        self.op(f"cfgwindow {BUSY | (FAILED if failed else 0):08x} 0000ff07", cycles=60)

    def mbist_status(self):
        """MBIST_STATUS and MBIST_FAIL while no test runs."""
        self.read(MBIST_STATUS, self.kept[0])
        self.read(MBIST_FAIL, self.kept[1])

    # Resets from the register side

    def core_pulse_during(self, op, delay_ps, width_ps, register=None, read_back=None):
        """Start an access and pulse rst_core_n while it is in flight.

        A core command must end with reg_err, a plain register access must
        complete normally, and neither may be repeated. The segment ends at
        the pulse. With read_back, the pulse may also come after the core has
        answered a read: the read may then complete, and CORE_RDATA0 must
        hold read_back if it did and its old value if it was refused.
        """
        if register is not None:
            self.op(f"start 1 {register[0]:03x} {word(register[1]):08x}", cycles=5)
        else:
            self.op(f"start 1 {CORE_CMD:03x} {op:08x}", cycles=5)
        self.ops.append(f"corepulse {delay_ps} {width_ps}")
        if read_back is None:
            self.ops.append(f"finish 00000000 00000000 {0 if register is not None else 1}")
        else:
            self.ops.append("finish 00000000 00000000 2")

            def render(context):
                old = context.rdata[0]
                context.rdata = [None] * 4
                return [f"after {CORE_RDATA[0]:03x} {old:08x} {word(read_back):08x} ffffffff"]
            self.ops.append(render)
        self.pulse_ends_segment(width_ps)

    def pulse_ends_segment(self, width_ps):
        """End the segment at a core reset from the register side. The next access starts in its first cycle."""
        segment = self.segment
        segment.end = ("R", 1, self.t, width_ps)
        self.kept = (0, 0)
        self.segments.append(Segment(len(self.segments)))
        self.releases += 1
        self.ops.append(f"waitrelease {self.releases}")
        self.back_to_back = True
        self.t = 0

    def both_resets(self, core_delay_ps, core_width_ps, cfg_delay_ps, cfg_width_ps):
        """Pulse rst_core_n, and rst_cfg_n while it is low."""
        # The configuration reset ends at a falling edge of clk_cfg, up to 4 ns after its width
        assert core_delay_ps < cfg_delay_ps and cfg_delay_ps + cfg_width_ps + 5000 < core_delay_ps + core_width_ps
        self.ops.append(f"corepulse {core_delay_ps} {core_width_ps}")
        self.cfg_reset(cfg_delay_ps, cfg_width_ps)
        self.pulse_ends_segment(core_width_ps)

    def cfg_reset(self, delay_ps, width_ps, pending=None):
        """Pulse rst_cfg_n; the next access starts in the first cycle after it."""
        if pending is not None:
            self.op(f"start {pending[0]} {pending[1]:03x} {word(pending[2]):08x}", cycles=5)
        self.ops.append(f"cfgreset {delay_ps} {width_ps}")
        self.t += int((delay_ps + width_ps) / 1000 / CORE_PERIOD_NS) + 10
        self.registers = dict(CFG_RESET)
        self.back_to_back = True

        def render(context):
            context.rdata = [0, 0, 0, 0]
            return []
        self.ops.append(render)

    def test_mode(self, value):
        self.op(f"testmode {value}", cycles=2)

    def access_after_release(self):
        """A core access in the first cycle after the core reset: refused."""
        self.back_to_back = True
        self.op(f"write {CORE_CMD:03x} {OP_READ:08x} 1", cycles=ACCESS_CYCLES)

    # Iteration samples

    def shape_iterations(self):
        """Scale the four captured samples of each iteration to steer gamma.

        An iteration's gamma depends only on P and its basis vector, and P only
        on the basis vectors before it, so the matrices are followed here
        iteration by iteration. Each iteration is moved, with the smallest
        change of level, onto an entry of the reciprocal seed table that
        self.walk still lacks. With zero_at_ceiling, the first iteration that
        meets the exponent ceiling gets a zero basis vector instead.
        """
        wanted = list(self.walk)
        predicted = []
        for segment in self.segments:
            model = TracedDpd(lanes=LANES)
            for rel, x0, x1 in segment.strobes:
                model.add(Strobe(rel, x0, x1))
            for event in segment.events:
                model.add(event)
            model.advance()
            pinits = sorted((r.cycle, r.command.band) for r in model.responses
                            if isinstance(r.command, Pinit) and not r.err)
            matrices = {band: initial_matrix(TERMS) for band in (UPPER, LOWER)}
            position = {rel: k for k, (rel, _, _) in enumerate(segment.strobes)}

            for iteration in model.iterations:
                cycle = segment.output(iteration.start)
                while pinits and pinits[0][0] < cycle:
                    matrices[pinits.pop(0)[1]] = initial_matrix(TERMS)
                tag = iteration.detail["tag"]
                band = iteration.band
                m, exponent = matrices[band]
                first = (iteration.window - 1) * WINDOW_SAMPLES + iteration.sample
                places = [position[segment.accepted[first - t]] for t in range(4)]
                originals = [segment.strobes[place] for place in places]

                def result_at(scale):
                    taps0 = [scaled(x0, scale) for _, x0, _ in originals]
                    taps1 = [scaled(x1, scale) for _, _, x1 in originals]
                    envs = [envelope(a, b) for a, b in zip(taps0, taps1)]
                    u = basis_terms(taps0, taps1, envs, tag.theta, band, TERMS)
                    return rls_iteration(m, exponent, u, (0, 0), [(0, 0)] * TERMS, tag.lambda_n, TERMS)

                if self.zero_at_ceiling and exponent == E_MAX:
                    self.zero_at_ceiling = False
                    scale = 0.0
                else:
                    scale = self.walk_scale(result_at, wanted)
                result = result_at(scale)
                index = seed_index(result["g"])
                if index in wanted:
                    wanted.remove(index)
                predicted.append(index)
                for place, (rel, x0, x1) in zip(places, originals):
                    segment.strobes[place] = (rel, scaled(x0, scale), scaled(x1, scale))
                matrices[band] = (result["m"], result["E"])
        return predicted

    @staticmethod
    def walk_scale(result_at, wanted, low=0.35, high=1.3):
        """A level near 1 that puts gamma on a wanted table entry.

        Inside the entry's span of levels, the one is taken at which the gain
        depends on the most bits of the seed, because the Newton step hides
        most small errors of a seed.
        """
        def position(scale):
            v = result_at(scale)["V"]
            return math.log2(v)

        def best_nearby(scale, index):
            choices = []
            for step in range(-12, 13):
                nearby = scale * (1 + step * 0.0001)
                result = result_at(nearby)
                if seed_index(result["g"]) == index:
                    choices.append((seed_bits_used(result), -abs(step), nearby))
            return max(choices)[2] if choices else None

        natural = result_at(1.0)
        if not wanted:
            return 1.0
        if seed_index(natural["g"]) in wanted:
            return best_nearby(1.0, seed_index(natural["g"]))
        start, lowest, highest = position(1.0), position(low), position(high)
        targets = []
        for index in wanted:
            fraction = math.log2(1 + (index + 0.5) / SEED_ENTRIES)
            for octave in range(int(lowest) - 1, int(highest) + 2):
                target = octave + fraction
                if lowest < target < highest:
                    targets.append((abs(target - start), target, index))
        for _, target, index in sorted(targets):
            below, above = low, high
            for _ in range(40):
                middle = (below + above) / 2
                if position(middle) < target:
                    below = middle
                else:
                    above = middle
            for scale in (below, above):
                if seed_index(result_at(scale)["g"]) == index:
                    return best_nearby(scale, index)
        return 1.0

    # Files

    def build(self):
        predicted = self.shape_iterations() if (self.walk or self.zero_at_ceiling) else None
        for segment in self.segments:
            plant = Plant(self)
            model = Dpd(lanes=LANES, plant=plant)
            plant.model = model
            segment.model = model
            segment.plant = plant
            for rel, x0, x1 in segment.strobes:
                model.add(Strobe(rel, x0, x1))
            for event in segment.events:
                model.add(event)
            for probe in sorted(segment.probes, key=lambda p: p[0]):
                model.advance(probe[0])
                probe[1] = {
                    "ready": probe[0] >= model.ready,
                    "adapting": model.adapting,
                    "freeze": model.active_settings.freeze,
                    "flags": model.flags,
                    "active": list(model.active),
                }
            model.advance()
            self.responses = getattr(self, "responses", {})
            for response in model.responses:
                self.responses[id(response.command)] = response
            for correction in model.corrections:
                assert segment.accepted[correction.index] + LATENCY == correction.cycle, (self.name, correction)
            cycles = [event[0] for event in model.queue]
            assert not cycles, (self.name, "events left in the model")
            if segment.test is not None and segment.end is not None and segment.end[0] == "X":
                self.check_test(segment)
        indices = [seed_index(i.detail["g"]) for s in self.segments for i in s.model.iterations]
        if predicted is not None:
            assert indices == predicted, (self.name, "iterations moved off their planned seed entries")
        self.seed_hits = set(indices)

    def response(self, segment, event):
        return self.responses[id(event)]

    def check_test(self, segment):
        """A test that the core takes, its drain, and where the bench finds its done edge.

        The bench finds the done edge where the held corrections fall to zero.
        Where every correction that can be the last one before the test is
        zero, it takes the edge from the DONE read instead, up to 100 cycles
        late, so the next segment then has no strobe near its ready edge.
        """
        test = segment.test
        response = self.responses[id(test["event"])]
        assert not response.err, (self.name, "the model refused a start")
        model = segment.model
        assert model.mbist.done and model.mbist.mask == test["mask"] & mbist_macros(LANES)
        last_required = max((a for a in segment.accepted if not segment.optional(a)), default=None)
        held = [(c.upper, c.lower) for c in model.corrections
                if last_required is not None and segment.accepted[c.index] >= last_required]
        test["exact"] = bool(held) and all(h != ((0, 0), (0, 0)) for h in held)
        if segment.end is not None and segment.end[0] == "X" and not test["exact"]:
            following = self.segments[segment.index + 1]
            assert all(rel < INIT_CYCLES - 100 or rel >= INIT_CYCLES for rel, _, _ in following.strobes), (
                self.name, "strobes near the ready edge after an inexact end")

    def core_lines(self):
        lines = []
        total = 20
        for segment in self.segments:
            corrections = {c.index: c for c in segment.model.corrections}
            slots = sorted(segment.slots)
            accepted = {rel: k for k, rel in enumerate(segment.accepted)}
            observed = set()
            for rel, x0, x1 in segment.strobes:
                while slots and slots[0][0] <= rel:
                    lines.append(f"M {slots.pop(0)[1]}")
                fields = [rel, *(v & 0xFFFF for v in (*x0, *x1))]
                index = accepted.get(rel)
                if index is None:
                    flags, band, delay, spur_value, upper, lower = 0, 0, 0, (0, 0), (0, 0), (0, 0)
                else:
                    flags = 3 if segment.optional(rel) else 1
                    correction = corrections.get(index)
                    if correction is None:
                        band, delay, spur_value, upper, lower = 0, 0, (0, 0), (0, 0), (0, 0)
                    else:
                        band, delay, spur_value = segment.plant.records[index]
                        upper, lower = correction.upper, correction.lower
                        when = correction.cycle + delay
                        assert when not in observed, (self.name, "two observations on one cycle")
                        observed.add(when)
                lines.append("S {} {:04x} {:04x} {:04x} {:04x} {} {} {} {:04x} {:04x} {:04x} {:04x} {:04x} {:04x}".format(
                    fields[0], *fields[1:], flags, band, delay, spur_value[0] & 0xFFFF, spur_value[1] & 0xFFFF,
                    upper[0] & 0xFFFF, upper[1] & 0xFFFF, lower[0] & 0xFFFF, lower[1] & 0xFFFF))
            if segment.end is None:
                end = segment.last_rel() + 4 * LATENCY + 200
                lines.append(f"E {end}")
                total += end
            elif segment.end[0] == "X":
                lines.append(f"X {segment.end[1]}")
                total += segment.test["start"] + segment.end[1] + 400
            else:
                kind, mode, rel, width = segment.end
                lines.append(f"R {mode} {rel} {width}")
                total += rel + width // 800 + 10
        compares = []
        for first, second, drop_db in self.compares:
            ratio = 10 ** (drop_db / 10)
            compares.append(f"C {first} {second} 1000 {int(round(1000 * ratio))}")
        watchdog = int(1.3 * max(total, self.t + 20)) + 20000
        return [f"H {watchdog} {int(self.figures) | int(self.test_figures) << 1}"] + compares + lines

    def register_lines(self):
        context = RenderContext(self)
        lines = []
        for item in self.ops:
            if callable(item):
                lines.extend(item(context))
            else:
                lines.append(item)
        lines.append("end")
        return lines

    def slot_powers(self):
        """Observed power per measurement slot, as the bench sums it."""
        powers = {}
        for segment in self.segments:
            corrections = {c.index: c for c in segment.model.corrections}
            accepted = {rel: k for k, rel in enumerate(segment.accepted)}
            slots = sorted(segment.slots)
            slot = -1
            for rel, _, _ in segment.strobes:
                while slots and slots[0][0] <= rel:
                    slot = slots.pop(0)[1]
                index = accepted.get(rel)
                if slot < 0 or index not in corrections:
                    continue
                band, _, value = segment.plant.records[index]
                correction = corrections[index]
                applied = correction.lower if band else correction.upper
                re = SAT(value[0] + applied[0], 16)
                im = SAT(value[1] + applied[1], 16)
                total, count = powers.get(slot, (0, 0))
                powers[slot] = (total + re * re + im * im, count + 1)
        return powers

    def check(self):
        iterations = [i for s in self.segments for i in s.model.iterations]
        if self.requires_reload:
            assert any(i.reload for i in iterations), (self.name, "no reload")
        if self.requires_indefinite:
            assert any(i.detail["indefinite"] for i in iterations), (self.name, "no indefinite matrix")
        missing = set(self.walk) - self.seed_hits
        assert not missing, (self.name, "seed entries not reached", sorted(missing))
        powers = self.slot_powers()
        for first, second, drop_db in self.compares:
            before = powers[first][0] / powers[first][1]
            after = powers[second][0] / powers[second][1]
            measured = 10 * math.log10(before / max(after, 1e-9))
            print(f"{self.name}: residual falls {measured:.1f} dB from slot {first} to slot {second}")
            assert measured >= drop_db + 3, (self.name, measured, drop_db)

    def write_files(self, folder=CASES):
        command = COMMAND if LANES == 1 else f"{COMMAND} --lanes {LANES}"
        if folder != CASES:
            command += f" --out {folder.relative_to(ROOT) if folder.is_relative_to(ROOT) else folder}"
        header = f"# Generated by {command}; edit the generator, not this file"
        folder.mkdir(parents=True, exist_ok=True)
        (folder / f"{self.name}.core.txt").write_text("\n".join([header] + self.core_lines()) + "\n")
        (folder / f"{self.name}.reg.txt").write_text("\n".join([header] + self.register_lines()) + "\n")


class RenderContext:
    def __init__(self, case):
        self.case = case
        self.rdata = [0, 0, 0, 0]

    def response(self, segment, event):
        return self.case.response(segment, event)


# Spur of the power amplifier in each band, as Volterra coefficients
TRUE_UPPER = [0.3 - 0.2j, 0.1 + 0.05j, -0.05j, 0.02, 0.08 + 0.02j, 0, 0, 0.03j,
              0.15, 0, 0, 0, 0.05j]
TRUE_LOWER = [-0.25 + 0.1j, 0.05, 0.04j, 0, -0.06, 0.02j, 0, 0, 0, 0.1]

THRESHOLDS_A = (0x00800, 0x01800, 0x02800, 0x03800)
THRESHOLDS_B = (0x02000, 0x03000, 0x05000, 0x08000)
THRESHOLDS_C = (0x00400, 0x00C00, 0x01400, 0x06000)
THRESHOLDS_FULL = (0x3FFFC, 0x3FFFD, 0x3FFFE, 0x3FFFF)


# Each adapting run moves its iterations onto its own share of the seed
# table, so that the runs together use every entry.
SEED_SHARES = {"preload": (0, 1), "band_delay": (2,), "workload": (3,), "reset_cfg": (4,)}


# Full-scale adaptation in the coefficients run, and the entries it walks
FULL_SCALE_WINDOWS = 7
SEED_TOP = tuple(range(96, 128))


# Delays of the core resets swept across the end of a core read
CHECK_SWEEP_PS = range(24000, 41000, 1000)


def seed_share(name):
    return tuple(index for index in range(SEED_ENTRIES) if index % 5 in SEED_SHARES[name])


def negated(values, scale=1.0):
    return ([-scale * complex(v) for v in values] + [0] * TERMS)[:TERMS]


def bring_up(case):
    """Identify the block and wait for CORE_READY; core accesses fail before it."""
    case.wait(1)
    case.read(ID, ID_VALUE)
    case.status(mask=CORE_READY)
    case.core(OP_READ, TARGET_STATUS, words=1)
    case.poll_ready()


def start_after(case, margin=100):
    """First strobe after the register work queued so far, with a deadline."""
    start = case.t + margin
    case.deadline(start - 20)
    return start


def between_swaps(case, window, iteration, span=30):
    """Place the register side between two swaps of the update engine."""
    segment = case.segment
    base = WINDOW_SAMPLES * window + ITERATION_SAMPLES * iteration
    case.wait(segment.output(base + 8))
    return segment.output(base + 8 + span)


def mid_window(case, window, offset=1200):
    """Place the register side well inside a window, away from both boundaries."""
    segment = case.segment
    case.wait(segment.boundary(window) + offset)
    return segment.boundary(window + 1) - 400


def refused_while_adapting(case, band=UPPER):
    """Commands that need adaptation stopped."""
    case.core(OP_WRITE, TARGET_COEF, case.coef_address(0, 1, band, 2), 0x100, 0x200)
    case.core(OP_SWAP, 0, band)
    case.core(OP_PINIT, 0, band)
    case.core(OP_READ, TARGET_CAPTURE, 17, words=1)
    case.core(OP_READ, TARGET_MATRIX, band << 10 | 1 << 5 | 3, words=1)


def workload():
    case = Case("workload", 101, upper=TRUE_UPPER, lower=TRUE_LOWER)
    case.figures = True
    case.walk = seed_share(case.name)
    bring_up(case)
    case.load(LOWER, 1, negated(TRUE_LOWER))
    case.core(OP_SWAP, 0, LOWER)
    case.write(IRQ_MASK, 1 << 3)
    case.set_settings(adapt=1, lambda_n=6)
    case.commit()
    case.status()
    start = start_after(case)
    windows = 6
    case.traffic(start, windows * WINDOW_SAMPLES + 12)
    segment = case.segment
    case.measure_window(0, 0)
    case.measure_window(windows - 1, 1)

    # Light register traffic while the engine runs
    for window in range(1, windows):
        deadline = between_swaps(case, window, 2)
        case.status()
        case.irq_from_model()
        case.read_status_words(words=2)
        case.deadline(deadline)
        if window == 3:
            deadline = between_swaps(case, window, 3)
            case.read_coef(0, 0, UPPER, 0, traffic=True)
            case.read_coef(LANES - 1, 1, UPPER, 7, traffic=True)
            case.deadline(deadline)

    case.wait(segment.output(windows * WINDOW_SAMPLES + 4))
    case.read_status_words(words=3)
    case.figure("update_max_cycles", CORE_RDATA[2], ITERATION_CYCLES[LANES], ITERATION_CYCLES[LANES])
    case.compare(0, 1, 20)
    return case


def reset_core():
    case = Case("reset_core", 102, upper=TRUE_UPPER, lower=TRUE_LOWER)
    bring_up(case)
    case.load(UPPER, 1, negated(TRUE_UPPER, 0.5))
    case.core(OP_SWAP, 0, UPPER)
    case.set_settings(adapt=1, lambda_n=5)
    case.commit()
    start = start_after(case)
    case.traffic(start, 2 * WINDOW_SAMPLES + 200)
    segment = case.segment

    # Long reset in mid-traffic while an iteration runs
    case.core_reset(segment.output(2 * WINDOW_SAMPLES + 110), 40000)
    case.access_after_release()
    case.read(ID, ID_VALUE)
    case.status(mask=CORE_READY)
    case.read(IRQ_MASK)

    # Strobes during initialization are ignored, up to the ready edge
    case.traffic(19, 15)
    case.poll_ready()
    for band in (UPPER, LOWER):
        for row, column in ((0, 0), (7, 7), (TERMS - 1, TERMS - 1), (0, 1), (2, 6), (TERMS - 2, TERMS - 1)):
            case.read_matrix(band, row, column)
    for lane in range(LANES):
        for band in (UPPER, LOWER):
            case.read_coef(lane, 0, band, 4 + lane, traffic=True)
    case.read_status_words()

    # Coefficients load into the shadow set during traffic; the swap waits for a gap
    case.load(UPPER, 1, negated(TRUE_UPPER))
    gap = case.t + 200
    case.deadline(gap - 40)
    case.traffic_until(gap, start=INIT_CYCLES)
    case.wait(case.segment.last_rel() + 10)
    case.core(OP_SWAP, 0, UPPER)
    case.read_status_words(words=2)
    resume = start_after(case)
    case.traffic(resume, 300)

    # Short pulse during a coefficient write, which must not be repeated
    case.wait(case.segment.output(100))
    case.write(CORE_ADDR, case.coef_address(0, 0, UPPER, 3))
    case.write(CORE_WDATA0, 0x1234)
    case.write(CORE_WDATA1, 0x0567)
    case.traffic_until(case.t + 1500)
    case.core_pulse_during(OP_WRITE, 1000, 1000)
    case.access_after_release()
    case.read(ID, ID_VALUE)
    case.traffic(7, 120)
    case.poll_ready()
    case.read_coef(0, 0, UPPER, 3, traffic=True)
    case.read_status_words(words=2)

    # Pulse of about 6 ns during a SWAP
    case.write(CORE_ADDR, 0)
    case.traffic_until(case.t + 1500)
    case.core_pulse_during(OP_SWAP, 3000, 6000)
    case.commit()
    case.read(ID, ID_VALUE)
    case.traffic(11, 100)
    case.poll_ready()
    case.read_status_words(words=2)
    case.read(CORE_RDATA[1], 0)

    # Pulse during a plain register write, which completes normally
    case.traffic_until(case.t + 1500)
    case.core_pulse_during(None, 1500, 1000, register=(IRQ_MASK, 5))
    case.registers[IRQ_MASK] = 5
    case.read(IRQ_MASK)
    case.access_after_release()
    case.traffic(5, 150)
    case.poll_ready()
    case.read_status_words(words=2)
    case.traffic_until(case.t + 400)

    # Short pulses swept across the end of a matrix read. Near its end the
    # read may complete or be refused, and a refused read leaves CORE_RDATA
    # as it was.
    diagonal = initial_matrix(TERMS)[0][(0, 0)][0]
    for delay_ps in CHECK_SWEEP_PS:
        case.read_status_words(words=1)
        case.write(CORE_ADDR, TARGET_MATRIX << 12)
        case.core_pulse_during(OP_READ, delay_ps, 1000, read_back=diagonal)
        case.access_after_release()
        case.poll_ready()
    case.read(ID, ID_VALUE)
    return case


def reset_cfg():
    case = Case("reset_cfg", 103, upper=TRUE_UPPER, lower=TRUE_LOWER)
    case.walk = seed_share(case.name)
    bring_up(case)
    case.load(UPPER, 1, negated(TRUE_UPPER, 0.7))
    case.load(LOWER, 1, negated(TRUE_LOWER))
    case.core(OP_SWAP, 0, UPPER)
    case.core(OP_SWAP, 0, LOWER)
    case.write(IRQ_MASK, 1 << 3)
    case.set_settings(adapt=1, lambda_n=6)
    case.commit()
    start = start_after(case)
    windows = 6
    case.traffic(start, windows * WINDOW_SAMPLES + 12)

    # A write right after a commit does not reach the core
    deadline = mid_window(case, 1)
    case.set_settings(theta=THRESHOLDS_A)
    case.commit()
    case.back_to_back = True
    case.write(THETA[0], 0x00100)
    case.read(THETA[0])
    case.status(mask=0x0F)
    case.irq_from_model()
    case.deadline(deadline)

    # Reset in mid-traffic with an access in its first cycle, then a commit
    # followed 1 us later by a 2 us reset that the core rides through
    deadline = mid_window(case, 2, offset=200)
    case.cfg_reset(700, 60000)
    case.read(THETA[0])
    case.read(ID, ID_VALUE)
    case.irq(0)
    case.set_settings(adapt=1, theta=THRESHOLDS_B, lambda_n=5)
    case.commit()
    case.idle(250)
    case.cfg_reset(1300, 2000000)
    case.read(THETA[0])
    case.status(mask=0x0F)
    case.deadline(deadline)

    # Reset right after a commit
    deadline = mid_window(case, 3)
    case.set_settings(adapt=1, theta=THRESHOLDS_C, lambda_n=6)
    case.commit()
    case.cfg_reset(500, 20000)
    case.read(ADAPT_CFG)
    case.deadline(deadline)

    # Reset during a core read and during a commit of the settings already in force
    deadline = mid_window(case, 4)
    case.write(CORE_ADDR, TARGET_STATUS << 12)
    case.cfg_reset(10000, 8000, pending=(1, CORE_CMD, OP_READ))
    case.read(CORE_ADDR, 0)
    case.read_status_words(words=2)
    case.set_settings(adapt=1, theta=THRESHOLDS_C, lambda_n=6)
    case.cfg_reset(10000, 8000, pending=(1, CONTROL, 1))
    case.read(THETA[0])
    case.status(mask=0x0F)
    case.deadline(deadline)

    # Resets while the core waits 64 cycles on a shadow word of the lower band,
    # which the engine leaves alone. The first access after the first reset
    # commits the reset settings, which take effect only as the traffic ends,
    # and a second commit follows its acknowledge at once.
    deadline = mid_window(case, 5, offset=400)
    case.write(CORE_ADDR, case.coef_address(0, 0, LOWER, 2))
    case.cfg_reset(24000, 4000, pending=(1, CORE_CMD, OP_READ))
    case.commit()
    case.back_to_back = True
    case.commit()
    case.write(CORE_ADDR, case.coef_address(0, 0, LOWER, 2))
    case.cfg_reset(44000, 4000, pending=(1, CORE_CMD, OP_READ))
    case.read(CORE_ADDR, 0)

    # In test mode the reset reaches the flops at once, so reg_irq falls
    # while rst_cfg_n is low even though the WINDOW flag stays set
    case.write(IRQ_MASK, 1 << 3)
    case.irq_from_model()
    case.test_mode(1)
    case.cfg_reset(700, 20000)
    case.read(IRQ_MASK)
    case.irq(0)
    case.status()
    case.test_mode(0)
    case.deadline(deadline)
    return case


def random_set(case, scale):
    values = case.rng.uniform(-scale, scale, (TERMS, 2))
    return [complex(re, im) for re, im in values]


def coefficients():
    case = Case("coefficients", 104, upper=TRUE_UPPER, lower=TRUE_LOWER)
    bring_up(case)

    # With no carriers, reads of either set complete with data
    case.load(UPPER, 1, random_set(case, 1.5))
    case.load(LOWER, 1, random_set(case, 1.5))
    for term in (0, 5, 9):
        case.read_coef(0, 1, UPPER, term)
        case.read_coef(0, 0, LOWER, term)
    case.core(OP_SWAP, 0, UPPER)
    case.core(OP_SWAP, 0, LOWER)
    case.read_status_words(words=2)
    for term in (0, 9):
        case.read_coef(0, 1, UPPER, term)
        case.read_coef(0, 1, LOWER, term)
    start = start_after(case)
    case.traffic(start, WINDOW_SAMPLES // 2)

    # During traffic the active set reads back, the shadow set does not
    case.wait(case.segment.output(20))
    for band in (UPPER, LOWER):
        for term in (1, 8):
            case.read_coef(0, 1, band, term, traffic=True)
            case.read_coef(0, 0, band, term, traffic=True)

    # The shadow set takes writes during traffic, the active set refuses them
    case.load(UPPER, 0, random_set(case, 1.0))
    case.core(OP_WRITE, TARGET_COEF, case.coef_address(0, 1, UPPER, 4), 0x1000, 0x2000)
    case.read_coef(0, 1, UPPER, 4, traffic=True)

    # Swaps in gaps of the traffic
    for bands in ((UPPER,), (LOWER,), (UPPER, LOWER)):
        case.traffic_until(case.t + 100)
        case.wait(case.segment.last_rel() + 10)
        for band in bands:
            case.core(OP_SWAP, 0, band)
        resume = start_after(case)
        case.traffic(resume, 40)
        if bands == (LOWER,):
            case.load(LOWER, 0, random_set(case, 1.9))

    # Coefficients at the Q2.16 limits against full-scale carriers
    limits = [complex(2.0 if k % 2 else -2.0, -2.0 if k % 3 else 2.0) for k in range(TERMS)]
    case.load(UPPER, 1, limits)
    case.load(LOWER, 1, [-value for value in limits])
    case.traffic_until(case.t + 100)
    case.wait(case.segment.last_rel() + 10)
    case.core(OP_SWAP, 0, UPPER)
    case.core(OP_SWAP, 0, LOWER)
    resume = start_after(case)
    case.traffic(resume, 60, samples=case.carriers.corners(60))

    # The engine adapts on full-scale carriers, at n = 4 and then at n = 10.
    # Gains this large resolve the low bits of the reciprocal seed, so these
    # iterations walk the top of the seed table, where the entries are
    # smallest. The rounding of P also drives the matrix indefinite.
    case.walk = SEED_TOP
    case.requires_indefinite = True
    segment = case.segment
    window = len(segment.accepted) // WINDOW_SAMPLES + 1
    last = window + FULL_SCALE_WINDOWS - 1
    count = FULL_SCALE_WINDOWS * WINDOW_SAMPLES + 100
    case.traffic(segment.last_rel() + SAMPLE_PERIOD, count, samples=case.carriers.corners(count))
    case.set_settings(adapt=1, lambda_n=4)
    deadline = segment.boundary(window) - 400
    case.commit()
    case.deadline(deadline)
    case.traffic(segment.last_rel() + SAMPLE_PERIOD, 4 * WINDOW_SAMPLES)

    # Refusals and reads while the engine runs
    deadline = between_swaps(case, window + 1, 1)
    refused_while_adapting(case, UPPER)
    case.deadline(deadline)
    deadline = between_swaps(case, window + 1, 2)
    case.read_coef(0, 0, UPPER, 3, traffic=True)
    case.read_coef(0, 1, UPPER, 3, traffic=True)
    case.read_status_words(words=3)
    case.deadline(deadline)
    deadline = mid_window(case, last - 1)
    case.set_settings(lambda_n=10)
    case.commit()
    case.deadline(deadline)

    # Stop adaptation; once the last tag with ADAPT is done, P and capture read back
    deadline = mid_window(case, last, offset=3000)
    case.set_settings(adapt=0)
    case.commit()
    case.deadline(deadline)
    deadline = mid_window(case, last + 2, offset=300)
    case.status(mask=0x0F)
    for row, column in ((0, 0), (0, 3), (4, 4), (2, 9), (TERMS - 1, TERMS - 1)):
        case.read_matrix(UPPER, row, column)
    for entry in (0, 3, 128, 255):
        case.core(OP_READ, TARGET_CAPTURE, entry)
    case.core(OP_PINIT, 0, UPPER)
    for row, column in ((0, 0), (2, 9), (TERMS - 1, TERMS - 1)):
        case.read_matrix(UPPER, row, column)
    case.read_matrix(LOWER, 1, 1)
    case.deadline(deadline)
    return case


def band_delay():
    case = Case("band_delay", 105, upper=TRUE_UPPER, lower=TRUE_LOWER)
    case.walk = seed_share(case.name)
    bring_up(case)
    case.set_settings(adapt=1, lambda_n=6)
    case.commit()
    start = start_after(case)
    windows = 8
    case.traffic(start, windows * WINDOW_SAMPLES + 40)
    segment = case.segment
    for window in range(windows):
        case.measure_window(window, window)

    # Band, loop delay, thresholds and the iteration plan change while the engine runs
    changes = (
        (1, dict(band=LOWER, loop_delay=7, theta=THRESHOLDS_A)),
        (3, dict(band=UPPER, loop_delay=9, lambda_n=4, first=10, stride=40, count=4)),
        (5, dict(lambda_n=10, first=5, stride=60, count=3, theta=THRESHOLDS_C)),
        (6, dict(adapt=0)),
    )
    for window, change in changes:
        deadline = mid_window(case, window)
        case.set_settings(**change)
        case.commit()
        case.status(mask=0x0F)
        case.deadline(deadline)

    case.wait(segment.boundary(windows) + 200)
    case.status(mask=0x0F)
    for band in (UPPER, LOWER):
        for row, column in ((0, 0), (1, 5), (TERMS - 1, TERMS - 1)):
            case.read_matrix(band, row, column)
    case.read_status_words(words=3)
    case.traffic_until(case.t + 200)
    return case


def preload():
    case = Case("preload", 106, upper=TRUE_UPPER[:8], lower=TRUE_LOWER[:8])
    case.walk = seed_share(case.name)
    case.zero_at_ceiling = True
    bring_up(case)

    # Commits that break the rules of the settings are refused
    refused = (
        dict(theta=(0x01000, 0x01000, 0x03000, 0x04000)),
        dict(theta=(0x01000, 0x02000, 0x04000, 0x04000)),
        dict(lambda_n=3),
        dict(lambda_n=11),
        dict(count=6),
        dict(first=2),
        dict(first=10, stride=60, count=5, loop_delay=6),
    )
    defaults = Settings()
    for change in refused:
        case.set_settings(**change)
        case.commit()
        case.set_settings(**{name: getattr(defaults, name) for name in change})

    # Thresholds above full scale leave the segment terms unexcited
    case.write(IRQ_MASK, 1 << 0)
    case.set_settings(adapt=1, lambda_n=4, theta=THRESHOLDS_FULL)
    case.commit()
    start = start_after(case)
    windows = 13
    case.traffic(start, windows * WINDOW_SAMPLES + 12)
    segment = case.segment
    for slot, window in enumerate((1, 9, windows - 1)):
        case.measure_window(window, slot)

    for window in range(2, windows, 2):
        deadline = between_swaps(case, window, 2)
        case.read_status_words(words=3)
        case.irq_from_model()
        case.deadline(deadline)
        if window == 8:
            deadline = between_swaps(case, window, 3)
            case.core(OP_CLEAR, data0=1 << 0)
            case.read_status_words(words=1)
            case.irq_from_model()
            case.deadline(deadline)
    case.compare(0, 2, 40)
    case.compare(1, 2, 5)
    case.requires_reload = True
    return case


def register_map(case):
    """Every register of the map, its access rules and its readable bits."""
    case.read(ID, ID_VALUE)
    case.write(ID, 0, err=1)
    case.write(STATUS, 0, err=1)
    case.write(CORE_RDATA[0], 0, err=1)
    case.read(CONTROL, 0, err=1)
    case.read(CORE_CMD, 0, err=1)
    for address in (0x004, 0x00F, 0x017, 0x01F, 0x023, 0x029, 0x100, 0x800, 0xFFF):
        case.read(address, 0, err=1)
    case.write(0x017, 0, err=1)
    for address, mask in WIDTH_MASK.items():
        case.write(address, MASK32)
        case.read(address, mask=mask)
        case.write(address, 0)
        case.read(address, mask=mask)
        case.write(address, CFG_RESET[address])
    for address in (*THETA, ADAPT_CFG, LOOP_DELAY, ITER_CFG):
        case.read(address)
    for op in (5, 6, 7):
        case.core(op)
    for target in (TARGET_CAPTURE, TARGET_MATRIX, TARGET_STATUS):
        case.core(OP_WRITE, target, 1, 5, 6, err=1)
    case.core(OP_READ, 4, 0, err=1)
    case.core(OP_READ, 15, 0, err=1)
    case.read_status_words()
    case.read_coef(0, 1, UPPER, 10)
    case.read_coef(0, 1, LOWER, 15)
    case.core(OP_WRITE, TARGET_COEF, case.coef_address(0, 1, UPPER, 12), 1, 1)
    if LANES == 1:
        case.read_coef(1, 1, UPPER, 0)
        case.core(OP_WRITE, TARGET_COEF, case.coef_address(1, 1, UPPER, 0), 1, 1)
    case.read_matrix(UPPER, 3, 2)
    case.read_matrix(LOWER, 0, TERMS)
    case.read_matrix(LOWER, TERMS, TERMS)
    case.read_matrix(UPPER, 0, 31)
    case.read_matrix(LOWER, 2, 3)
    case.core(OP_CLEAR, data0=0xF)


def freeze():
    case = Case("freeze", 107, upper=TRUE_UPPER, lower=TRUE_LOWER)
    bring_up(case)
    register_map(case)
    case.load(UPPER, 1, negated(TRUE_UPPER, 0.6))
    case.load(LOWER, 1, negated(TRUE_LOWER, 0.6))
    case.core(OP_SWAP, 0, UPPER)
    case.core(OP_SWAP, 0, LOWER)
    case.write(IRQ_MASK, 1 << 2)
    start = start_after(case)
    last = case.traffic(start, 100) - SAMPLE_PERIOD

    # A strobe 19 cycles after an accepted one is dropped and flagged
    case.raw_strobe(last + SAMPLE_PERIOD - 1)
    case.traffic(last + SAMPLE_PERIOD, 12 * WINDOW_SAMPLES)
    segment = case.segment
    case.wait(segment.output(110))
    case.read_status_words(words=1)
    case.irq_from_model()
    case.core(OP_CLEAR, data0=1 << 2)
    case.read_status_words(words=1)
    case.irq_from_model()

    # Capture stops swapping; software reads one whole window while capture runs on
    deadline = mid_window(case, 1)
    case.set_settings(freeze=1)
    case.commit()
    case.deadline(deadline)
    case.wait(segment.boundary(2) + 200)
    case.status(mask=0x0F)
    for entry in range(WINDOW_SAMPLES):
        case.core(OP_READ, TARGET_CAPTURE, entry)
    case.status(mask=0x0F)
    case.set_settings(freeze=0)
    window = 0
    while segment.boundary(window) < case.t + 400:
        window += 1
    deadline = segment.boundary(window) - 300
    case.commit()
    case.deadline(deadline)
    deadline = mid_window(case, window, offset=300)
    for entry in (0, 1, 254, 255):
        case.core(OP_READ, TARGET_CAPTURE, entry)
    case.status(mask=0x0F)
    case.deadline(deadline)
    assert case.t < segment.last_rel() - 500
    return case


def reset_values():
    case = Case("reset_values", 108, upper=TRUE_UPPER, lower=TRUE_LOWER)
    bring_up(case)

    # Power-on reset of both domains, before any write
    case.read(LOOP_DELAY)
    case.read(ADAPT_CFG)
    start = start_after(case)
    case.traffic(start, 2 * WINDOW_SAMPLES)
    segment = case.segment

    # Configuration reset alone, in traffic
    deadline = mid_window(case, 0)
    case.set_settings(lambda_n=5, loop_delay=9)
    case.cfg_reset(700, 20000)
    case.read(LOOP_DELAY)
    case.read(ADAPT_CFG)
    case.deadline(deadline)

    # Core reset alone, in traffic. The configuration side keeps what was written.
    case.set_settings(lambda_n=5, loop_delay=9)
    case.core_reset(segment.output(WINDOW_SAMPLES + 100), 40000)
    case.read(LOOP_DELAY)
    case.read(ADAPT_CFG)
    case.poll_ready()
    start = start_after(case)
    case.traffic(start, WINDOW_SAMPLES)

    # Both domains together, the configuration reset inside the core reset
    case.wait(case.segment.output(100))
    case.both_resets(1000, 60000, 2000, 20000)
    case.read(LOOP_DELAY)
    case.read(ADAPT_CFG)
    case.poll_ready()
    case.read(ID, ID_VALUE)
    return case


def reset_adapt():
    case = Case("reset_adapt", 109, upper=TRUE_UPPER, lower=TRUE_LOWER)
    bring_up(case)

    # LAMBDA_N and LOOP_DELAY are never written, so the engine runs on their reset values
    case.modify(ADAPT_CFG, 1, 1)
    case.commit()
    case.status()
    start = start_after(case)
    windows = 5
    case.traffic(start, windows * WINDOW_SAMPLES + 12)
    segment = case.segment
    case.measure_window(0, 0)
    case.measure_window(windows - 1, 1)

    # Other values are written and then cleared by a configuration reset, so the
    # next commit must carry the reset values again
    deadline = mid_window(case, 2)
    case.set_settings(lambda_n=5, loop_delay=9)
    case.cfg_reset(700, 20000)
    case.modify(ADAPT_CFG, 1, 1)
    case.commit()
    case.status()
    case.deadline(deadline)

    case.wait(segment.output(windows * WINDOW_SAMPLES + 4))
    case.read(LOOP_DELAY)
    case.read(ADAPT_CFG)
    case.compare(0, 1, 20)
    return case


def load_one(case, scale=0.5):
    """One coefficient in each band, so that corrections are seldom zero."""
    case.load(UPPER, 1, negated(TRUE_UPPER[:1], scale))
    case.load(LOWER, 1, negated(TRUE_LOWER[:1], scale))
    case.core(OP_SWAP, 0, UPPER)
    case.core(OP_SWAP, 0, LOWER)


def mbist_pass():
    case = Case("mbist_pass", 110, upper=TRUE_UPPER, lower=TRUE_LOWER)
    case.test_figures = True
    bring_up(case)
    case.mbist_status()
    case.read(MBIST_START, 0, err=1)
    case.load(UPPER, 1, negated(TRUE_UPPER, 0.5))
    case.load(LOWER, 1, negated(TRUE_LOWER, 0.5))
    case.core(OP_SWAP, 0, UPPER)
    case.core(OP_SWAP, 0, LOWER)
    case.write(IRQ_MASK, 1 << 3)
    start = start_after(case)
    case.traffic(start, 80)
    segment = case.segment

    # Every macro, started in mid-traffic. Corrections owed before the
    # accepting edge still come; the strobes that follow are ignored.
    case.start_test(0x7F, at=segment.output(40))
    case.irq_from_model()
    case.t = segment.test["start"] + 2000
    case.test_status()
    case.status()
    case.finish_test()

    # The core starts again from its reset state, the status stays
    case.mbist_status()
    case.status(mask=CORE_READY)
    case.mbist_write(0x7F)
    case.irq_from_model()
    case.read(IRQ_MASK)
    case.raw_strobe(INIT_CYCLES - 19)
    case.traffic(INIT_CYCLES, 8)
    case.poll_ready()
    case.wait(INIT_CYCLES + LATENCY + 60)
    case.read_status_words()
    case.read_coef(0, 1, UPPER, 0)
    case.read_coef(0, 0, LOWER, 3)
    for band in (UPPER, LOWER):
        for row, column in ((0, 0), (3, 7), (TERMS - 1, TERMS - 1)):
            case.read_matrix(band, row, column)
    for entry in (0, 77, 255):
        case.core(OP_READ, TARGET_CAPTURE, entry)

    # Traffic and adaptation on the reinitialized macros, bit for bit
    case.load(UPPER, 1, negated(TRUE_UPPER, 0.5))
    case.core(OP_SWAP, 0, UPPER)
    case.set_settings(adapt=1, lambda_n=6)
    case.commit()
    case.mbist_status()
    start = start_after(case)
    windows = 3
    case.traffic(start, windows * WINDOW_SAMPLES + 12)
    deadline = between_swaps(case, 2, 2)
    case.status()
    case.read_status_words(words=2)
    case.deadline(deadline)
    return case


def mbist_faults():
    case = Case("mbist_faults", 111)
    case.faults = planted_faults(case.name)
    bring_up(case)
    case.mbist_status()

    # One macro at a time, the three of group 2, then all seven, each status
    # read right after the start and back to back around the end. In group 2
    # the coefficient macro runs at its own pace and fails first. Macros 0
    # and 4 fail at the same edge in the full test, and the lower number is
    # reported.
    for mask in [1 << macro for macro in range(7)] + [0x64, 0x7F]:
        case.start_test(mask, then_read=True)
        if mask == 0x7F:
            case.t = case.segment.test["start"] + 3000
            case.test_status()
        case.watch_test(before_end=150)
        case.finish_test()
        case.mbist_status()
        case.poll_ready()
    case.mbist_status()
    return case


def mbist_rules():
    case = Case("mbist_rules", 112, upper=TRUE_UPPER, lower=TRUE_LOWER)
    case.faults = planted_faults(case.name)

    # Starts refused before the core is ready, with no macro selected, and
    # while adaptation runs
    case.wait(1)
    case.mbist_write(0x7F)
    case.mbist_status()
    case.poll_ready()
    case.mbist_write(0x00)
    case.mbist_write(0x80)
    case.read(MBIST_START, 0, err=1)
    case.write(MBIST_STATUS, 0, err=1)
    case.write(MBIST_FAIL, 0, err=1)
    load_one(case)
    case.set_settings(adapt=1, lambda_n=6)
    case.commit()
    case.mbist_write(0x40)
    start = start_after(case)
    case.traffic(start, WINDOW_SAMPLES + 120)
    segment = case.segment
    deadline = between_swaps(case, 1, 1)
    case.mbist_write(0x7F)
    case.status(mask=0x0F)
    case.mbist_status()
    case.deadline(deadline)
    case.core_reset(segment.output(WINDOW_SAMPLES + 100), 40000)

    # A failing test of the coefficient macro, its status read back to back
    case.access_after_release()
    case.mbist_status()
    case.poll_ready()
    load_one(case)
    start = start_after(case)
    case.traffic(start, 30)
    case.start_test(0xC0, at=case.segment.last_rel() + 100)
    case.watch_test()
    case.finish_test()
    case.mbist_status()
    case.mbist_write(0x40)
    case.poll_ready()
    case.mbist_status()

    # Accesses and strobes during a test, and a configuration reset in it.
    # Strobes, one of them 3 cycles after another, are ignored and set no flag.
    load_one(case)
    case.write(IRQ_MASK, 1 << 3)
    start = start_after(case)
    case.traffic(start, 60)
    segment = case.segment
    test = case.start_test(0x2C, at=segment.output(20))
    case.raw_strobe(segment.last_rel() + 3)
    case.traffic(segment.last_rel() + 17, 20)
    case.t = segment.last_rel() + 100
    case.status()
    case.irq_from_model()
    case.test_status()
    case.read_status_words(words=1)
    case.commit()
    case.mbist_write(0x7F)
    case.mbist_write(0x00)
    case.write(THETA[0], 0x00123)
    case.read(THETA[0])
    case.read(ID, ID_VALUE)
    case.wait(test["start"] + test["failure"] + 200)
    case.cfg_reset(700, 20000)
    case.cfg_window()
    case.read(THETA[0])
    case.read(IRQ_MASK)
    case.t = test["start"] + 4000
    case.test_status()
    case.status(mask=0x0F)
    case.finish_test()
    case.mbist_status()
    case.poll_ready()

    # A core reset alone in mid-test abandons it and clears the status
    case.start_test(0x7F)
    case.t = case.segment.test["start"] + 1500
    case.test_status()
    case.core_pulse(2000, 40000)
    case.access_after_release()
    case.mbist_status()
    case.mbist_write(0x7F)
    case.status(mask=CORE_READY)
    case.poll_ready()
    case.mbist_status()

    # A failure in group 0 is reported before one in group 2, and a macro
    # that passes beside a failing one keeps its pass bit
    load_one(case)
    start = start_after(case)
    case.traffic(start, 20)
    case.start_test(0x30, at=case.segment.last_rel() + 100)
    case.finish_test()
    case.mbist_status()
    case.poll_ready()
    case.start_test(0x21)
    case.finish_test()
    case.mbist_status()
    case.poll_ready()

    # Traffic after the tests, bit for bit
    load_one(case)
    start = start_after(case)
    case.traffic(start, 60)
    case.wait(case.segment.output(40))
    case.read_status_words(words=2)
    case.mbist_status()
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    parser.add_argument("--lanes", type=int, choices=(1, 2), default=1, help="kernel lanes of the design")
    parser.add_argument("--out", type=Path, default=CASES, help="folder for the case files (default tests/cases)")
    arguments = parser.parse_args()
    folder = arguments.out.resolve()
    global LANES, TERMS
    LANES = arguments.lanes
    TERMS = 10 * LANES
    builders = {builder.__name__: builder for builder in BUILDERS}
    seed_hits = set()
    for name in arguments.names or builders:
        case = builders[name]()
        case.build()
        case.check()
        case.write_files(folder)
        seed_hits |= case.seed_hits
        print(f"{case.name}: {sum(len(s.strobes) for s in case.segments)} strobes, {len(case.ops)} register steps")
    if not arguments.names:
        missing = sorted(set(range(SEED_ENTRIES)) - seed_hits)
        assert not missing, ("seed entries that no run uses", missing)


BUILDERS = [workload, reset_core, reset_cfg, coefficients, band_delay, preload, freeze, reset_values, reset_adapt,
            mbist_pass, mbist_faults, mbist_rules]

if __name__ == "__main__":
    main()
