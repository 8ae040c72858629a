"""Cycle-stamped model of the whole Honeyguide-DPD block."""

import heapq
from collections import deque
from dataclasses import dataclass
from typing import Callable, NamedTuple, Optional

from .basis import THETA_RESET, basis_terms, envelope
from .fixed import RND, to_signed
from .rls import initial_matrix, rls_iteration

SAMPLE_PERIOD = 20
LATENCY = 64
INIT_CYCLES = 300
WINDOW_SAMPLES = 256
ITERATION_SAMPLES = 50
RESIDUAL_AGE = 3
WRITE_GUARD = 64

UPPER = 0
LOWER = 1

PRELOAD_U = 1
PRELOAD_L = 2
STROBE_ERR = 4
WINDOW = 8

# Memory self-test: macro groups, the drain before the collars take the
# macros, and the extra cycles of each run
MBIST_GROUPS = (0, 1, 2, 1, 0, 2, 2, 1)
MBIST_COEF_MACROS = (6, 7)
MBIST_DRAIN = 80
MBIST_RUN_EXTRA = 8
NEVER = float("inf")


def mbist_macros(lanes):
    """Mask of the macros that the design has."""
    return 0xFF if lanes == 2 else 0x7F


def mbist_runs(mask, lanes=1):
    """(group, background, depth) of each run of a test, in order."""
    mask &= mbist_macros(lanes)
    runs = []
    for group in range(3):
        selected = [m for m in range(8) if mask >> m & 1 and MBIST_GROUPS[m] == group]
        if not selected:
            continue
        depth = 64 if all(m in MBIST_COEF_MACROS for m in selected) else 256
        runs += [(group, 0, depth), (group, 1, depth)]
    return runs


def mbist_length(mask, lanes=1):
    """Cycles from the accepting edge to the done edge."""
    return MBIST_DRAIN + sum(10 * depth + MBIST_RUN_EXTRA for _, _, depth in mbist_runs(mask, lanes))


@dataclass(frozen=True)
class Settings:
    theta: tuple = THETA_RESET
    adapt: int = 0
    band: int = 0
    lambda_n: int = 8
    freeze: int = 0
    loop_delay: int = 6
    first: int = 3
    stride: int = 50
    count: int = 5

    @classmethod
    def from_registers(cls, thetas, adapt_cfg, loop_delay, iter_cfg):
        return cls(theta=tuple(t & 0x3FFFF for t in thetas),
                   adapt=adapt_cfg & 1, band=adapt_cfg >> 1 & 1,
                   lambda_n=adapt_cfg >> 2 & 15, freeze=adapt_cfg >> 6 & 1,
                   loop_delay=loop_delay & 255, first=iter_cfg & 255,
                   stride=iter_cfg >> 8 & 255, count=iter_cfg >> 16 & 7)

    def valid(self):
        if any(a >= b for a, b in zip(self.theta, self.theta[1:])):
            return False
        if not 4 <= self.lambda_n <= 10 or self.count > 5:
            return False
        for i in range(self.count):
            n = self.first + i * self.stride
            if n < 3 or n + self.loop_delay > 255:
                return False
        return True


# Stimulus events

class Strobe(NamedTuple):
    cycle: int
    x0: tuple
    x1: tuple


class Obs(NamedTuple):
    cycle: int
    value: tuple


class Commit(NamedTuple):
    cycle: int
    settings: Settings


class CoefWrite(NamedTuple):
    cycle: int
    lane: int
    set: int
    band: int
    term: int
    value: tuple

    @classmethod
    def from_index(cls, cycle, index, word0, word1):
        return cls(cycle, index >> 6 & 1, index >> 5 & 1, index >> 4 & 1, index & 15,
                   (word0 & 0x3FFFF, word1 & 0x3FFFF))


class Swap(NamedTuple):
    cycle: int
    band: int


class Pinit(NamedTuple):
    cycle: int
    band: int


class Clear(NamedTuple):
    cycle: int
    mask: int


class Read(NamedTuple):
    cycle: int
    target: int
    index: int


class Reset(NamedTuple):
    cycle: int
    release: int


class MbistStart(NamedTuple):
    cycle: int
    mask: int


COMMANDS = (Commit, CoefWrite, Swap, Pinit, Clear, Read, MbistStart)


# Results

class Correction(NamedTuple):
    index: int
    cycle: int
    upper: tuple
    lower: tuple


class Response(NamedTuple):
    cycle: int
    command: tuple
    err: bool
    data: tuple


class Iteration(NamedTuple):
    window: int
    start: int
    swap: int
    band: int
    sample: int
    reload: bool
    detail: dict


class Entry(NamedTuple):
    x0: tuple
    x1: tuple
    residual: tuple
    correction: tuple

    def word(self):
        parts = (*self.x0, *self.x1, *self.residual, *self.correction)
        return sum((v & 0xFFFF) << (16 * k) for k, v in enumerate(parts))


@dataclass
class _Sample:
    index: int
    accept: int
    taps0: list
    taps1: list
    upper: tuple
    lower: tuple


@dataclass
class _Engine:
    window: int
    bank: int
    tag: Settings
    running: Optional[Iteration] = None
    next_iteration: int = 0


ZERO = (0, 0)


class Dpd:
    """Honeyguide-DPD as seen at its ports, edge by edge.

    Events are given with the core cycle (rising edge of clk_core) at which
    they act: Strobe and Obs at the edge where the pins are sampled, commands
    (Commit, CoefWrite, Swap, Pinit, Clear, Read) at the edge where they take
    effect in the core, and Reset with the edge that first sees the reset
    asserted and the first edge at which it is sampled released. The core is
    ready INIT_CYCLES after the release. The model starts released at
    `release` with no reset event needed.

    A command is decided on the state before its edge and acts after the
    block's own events at that edge. An accepted MbistStart makes its edge
    the accepting edge A. The core is then not ready until 300 cycles after
    the done edge D, and at D + 1 every core register is reset as by a core
    reset except the test's status (mbist). Faults in the macros are not
    modelled, so every selected macro passes. A sticky flag set at that edge survives a
    CLEAR at the same edge.

    Feed events with add() or run(), and advance() to a cycle. `plant`, if
    given, is called as plant(correction, taps0, taps1) for every correction
    and returns Obs events to schedule, which closes the loop.

    Results: corrections, responses (one per command, with the read words),
    iterations, and the state attributes (coefficients, active, matrices,
    exponents, banks, tags, write_bank, flags, window_count, active_settings,
    pending). UPDATE_MAX depends on the engine's own timing and reads as 0
    here. A coefficient read always returns the stored word, because whether
    the hardware answers it or refuses it depends on traffic.
    """

    def __init__(self, lanes=1, release=0, plant: Optional[Callable] = None):
        self.lanes = lanes
        self.terms = 10 * lanes
        self.plant = plant
        self.queue = []
        self.sequence = 0
        self.now = None
        self.corrections = []
        self.responses = []
        self.iterations = []
        self.mbist = MBIST_IDLE
        self._clear_core(release)

    # State after a core reset

    def _clear_core(self, release):
        self.ready = release + INIT_CYCLES
        self.generation = getattr(self, "generation", 0) + 1
        self.last_accept = None
        self.sample_count = 0
        self.taps0 = [ZERO] * 4
        self.taps1 = [ZERO] * 4
        self.envs = [0] * 4
        self.samples = {}
        self.observed = deque()
        self.residual = ZERO
        self.output = (ZERO, ZERO)

        self.coefficients = [[ZERO] * 64 for _ in range(self.lanes)]
        self.active = [0, 0]
        self.last_swap = [None, None]
        self.matrices = []
        self.exponents = []
        for _ in range(2):
            m, e = initial_matrix(self.terms)
            self.matrices.append(m)
            self.exponents.append(e)

        self.active_settings = Settings()
        self.pending = None
        self.banks = [[Entry(ZERO, ZERO, ZERO, ZERO)] * WINDOW_SAMPLES for _ in range(2)]
        self.tags = [None, None]
        self.window = None
        self.write_bank = None
        self.window_count = 0
        self.engine = None
        self.flags = 0
        self.flags_set_now = 0

    # Event input

    def add(self, event):
        heapq.heappush(self.queue, (event.cycle, self.sequence, event))
        self.sequence += 1

    def run(self, events, until=None):
        for event in events:
            self.add(event)
        self.advance(until)
        return self

    def advance(self, until=None):
        while self.queue and (until is None or self.queue[0][0] <= until):
            cycle = self.queue[0][0]
            batch = []
            while self.queue and self.queue[0][0] == cycle:
                batch.append(heapq.heappop(self.queue)[2])
            self._edge(cycle, batch)

    # One clock edge

    def _edge(self, cycle, batch):
        self.now = cycle
        self.flags_set_now = 0

        resets = [event for event in batch if isinstance(event, Reset)]
        if resets:
            self._clear_core(max(event.release for event in resets))
            self.mbist = MBIST_IDLE
            for event in batch:
                if isinstance(event, COMMANDS):
                    self.responses.append(Response(cycle, event, True, ()))
            return

        # The edge after the done edge resets the core and keeps the test's status
        ends = [event for event in batch if isinstance(event, _TestEnd) and event.generation == self.generation]
        if ends:
            self._clear_core(cycle - 1)
            self.mbist = self.mbist._replace(busy=False, done=True)
            for event in batch:
                if isinstance(event, COMMANDS):
                    self.responses.append(Response(cycle, event, True, ()))
            return

        ready = cycle >= self.ready
        commands = [event for event in batch if isinstance(event, COMMANDS)]
        decisions = [self._decide(event, ready) for event in commands]

        # Strobes and observations at the accepting edge are already ignored
        if any(isinstance(event, MbistStart) and not err for event, (err, _) in zip(commands, decisions)):
            ready = False

        for event in batch:
            if isinstance(event, Strobe) and ready:
                self._strobe(event)
        for event in batch:
            if isinstance(event, _Output) and event.generation == self.generation:
                self._output(event.sample)
        for event in batch:
            if isinstance(event, Obs) and ready:
                self.observed.append(event)

        for event, (err, action) in zip(commands, decisions):
            data = action() if action and not err else ()
            self.responses.append(Response(cycle, event, err, data or ()))

    # Carrier front end and kernel lanes

    def _strobe(self, event):
        cycle = event.cycle
        if self.last_accept is not None and cycle - self.last_accept < SAMPLE_PERIOD:
            self._set_flags(STROBE_ERR)
            return
        self.last_accept = cycle

        self.taps0 = [event.x0] + self.taps0[:3]
        self.taps1 = [event.x1] + self.taps1[:3]
        self.envs = [envelope(event.x0, event.x1)] + self.envs[:3]

        thetas = self.active_settings.theta
        y = []
        for band in (UPPER, LOWER):
            u = basis_terms(self.taps0, self.taps1, self.envs, thetas, band, self.terms)
            acc_re = acc_im = 0
            for k, term in enumerate(u):
                c = self._coefficient(k // 10, self.active[band], band, k % 10)
                acc_re += c[0] * term[0] - c[1] * term[1]
                acc_im += c[0] * term[1] + c[1] * term[0]
            y.append((RND(acc_re, 16, 16), RND(acc_im, 16, 16)))

        index = self.sample_count
        self.sample_count += 1
        self.samples[index] = _Sample(index, cycle, list(self.taps0), list(self.taps1), y[0], y[1])
        self.add(_Output(cycle + LATENCY, self.generation, index))

    def _coefficient(self, lane, set_, band, term):
        return self.coefficients[lane][32 * set_ + 16 * band + term]

    # Output edge, capture, windows and engine

    def _output(self, index):
        sample = self.samples.pop(index)
        self.output = (sample.upper, sample.lower)
        correction = Correction(index, self.now, sample.upper, sample.lower)
        self.corrections.append(correction)

        if index % WINDOW_SAMPLES == 0:
            self._window_boundary(index // WINDOW_SAMPLES)

        tag = self.tags[self.write_bank]
        applied = sample.lower if tag.band == LOWER else sample.upper
        self.banks[self.write_bank][index % WINDOW_SAMPLES] = Entry(
            sample.taps0[0], sample.taps1[0], self._residual(), applied)

        self._engine_edge(index % WINDOW_SAMPLES)

        if self.plant:
            for event in self.plant(correction, sample.taps0, sample.taps1):
                self.add(event)

    def _residual(self):
        limit = self.now - RESIDUAL_AGE
        while self.observed and self.observed[0].cycle <= limit:
            self.residual = self.observed.popleft().value
        return self.residual

    def _window_boundary(self, window):
        if self.pending is not None:
            self.active_settings = self.pending
            self.pending = None

        if window == 0:
            bank = 0
        elif self.active_settings.freeze:
            bank = self.write_bank
        else:
            bank = 1 - self.write_bank
        self.window = window
        self.write_bank = bank
        self.tags[bank] = self.active_settings
        self._set_flags(WINDOW)
        self.window_count = (self.window_count + 1) & 0xFFFF

        self.engine = None
        if window >= 1 and not self.active_settings.freeze:
            self.engine = _Engine(window, 1 - bank, self.tags[1 - bank])

    def _engine_edge(self, position):
        engine = self.engine
        if engine is None or not engine.tag.adapt or position % ITERATION_SAMPLES:
            return
        step = position // ITERATION_SAMPLES

        if engine.running is not None and step == engine.next_iteration:
            band = engine.running.band
            self.active[band] ^= 1
            self.last_swap[band] = self.now
            if engine.running.reload:
                self._set_flags(PRELOAD_U if band == UPPER else PRELOAD_L)
            engine.running = None

        if step == engine.next_iteration and step < engine.tag.count:
            engine.running = self._iterate(engine, step)
            engine.next_iteration = step + 1

    def _iterate(self, engine, step):
        tag = engine.tag
        band = tag.band
        bank = self.banks[engine.bank]
        n = tag.first + step * tag.stride

        taps = [bank[n - t] for t in range(4)]
        taps0 = [entry.x0 for entry in taps]
        taps1 = [entry.x1 for entry in taps]
        envs = [envelope(a, b) for a, b in zip(taps0, taps1)]
        u = basis_terms(taps0, taps1, envs, tag.theta, band, self.terms)

        c = bank[n].correction
        r = bank[n + tag.loop_delay].residual
        d = (c[0] - r[0], c[1] - r[1])

        active = self.active[band]
        w = [self._coefficient(k // 10, active, band, k % 10) for k in range(self.terms)]

        result = rls_iteration(self.matrices[band], self.exponents[band], u, d, w,
                               tag.lambda_n, self.terms)

        shadow = 1 - active
        for k, value in enumerate(result["w"]):
            self.coefficients[k // 10][32 * shadow + 16 * band + k % 10] = value
        self.matrices[band] = result["m"]
        self.exponents[band] = result["E"]

        detail = dict(result, u=u, d=d, w_old=w)
        start = WINDOW_SAMPLES * engine.window + ITERATION_SAMPLES * step
        iteration = Iteration(engine.window, start, start + ITERATION_SAMPLES, band, n,
                              result["reload"], detail)
        self.iterations.append(iteration)
        return iteration

    def _set_flags(self, mask):
        self.flags |= mask
        self.flags_set_now |= mask

    # Status

    @property
    def adapting(self):
        if self.active_settings.adapt:
            return True
        return self.engine is not None and bool(self.engine.tag.adapt)

    def status_words(self):
        return (self.flags, self.active[0] | self.active[1] << 1, 0, self.window_count)

    # Core commands

    def _decide(self, event, ready):
        """Return (err, action) from the state before this edge."""
        if not ready:
            return True, None
        stopped = not self.adapting

        if isinstance(event, Commit):
            if not event.settings.valid():
                return True, None
            if self.window is None:
                return False, lambda: self._activate(event.settings)
            return False, lambda: setattr(self, "pending", event.settings)

        if isinstance(event, CoefWrite):
            recent = self.last_swap[event.band]
            if (not stopped or event.lane >= self.lanes or event.term >= 10
                    or event.set == self.active[event.band]
                    or recent is not None and self.now - recent < WRITE_GUARD):
                return True, None
            value = (to_signed(event.value[0], 18), to_signed(event.value[1], 18))
            address = 32 * event.set + 16 * event.band + event.term
            return False, lambda: self.coefficients[event.lane].__setitem__(address, value)

        if isinstance(event, Swap):
            if not stopped:
                return True, None
            return False, lambda: self._swap(event.band)

        if isinstance(event, Pinit):
            if not stopped:
                return True, None
            return False, lambda: self._pinit(event.band)

        if isinstance(event, Clear):
            return False, lambda: self._clear_flags(event.mask)

        if isinstance(event, Read):
            return self._decide_read(event, stopped)

        if isinstance(event, MbistStart):
            if not stopped or not event.mask & mbist_macros(self.lanes):
                return True, None
            return False, lambda: self._start_test(event.mask)

        raise TypeError(event)

    def _start_test(self, mask):
        selected = mask & mbist_macros(self.lanes)
        done = self.now + mbist_length(mask, self.lanes)
        self.ready = NEVER
        self.mbist = Mbist(busy=True, done=False, passed=selected, mask=selected, start=self.now, end=done)
        self.add(_TestEnd(done + 1, self.generation))

    def _activate(self, settings):
        self.active_settings = settings

    def _swap(self, band):
        self.active[band] ^= 1
        self.last_swap[band] = self.now

    def _pinit(self, band):
        self.matrices[band], self.exponents[band] = initial_matrix(self.terms)

    def _clear_flags(self, mask):
        self.flags &= ~(mask & 0xF) | self.flags_set_now

    def _decide_read(self, event, stopped):
        target, index = event.target, event.index
        if target == 0:
            lane, set_, band, term = index >> 6 & 1, index >> 5 & 1, index >> 4 & 1, index & 15
            if lane >= self.lanes or term >= 10:
                return True, None
            value = self._coefficient(lane, set_, band, term)
            return False, lambda: (value[0], value[1])
        if target == 1:
            if not stopped:
                return True, None
            read_bank = 1 if self.write_bank is None else 1 - self.write_bank
            entry = self.banks[read_bank][index & 0xFF].word()
            return False, lambda: tuple(entry >> (32 * k) & 0xFFFFFFFF for k in range(4))
        if target == 2:
            band, row, column = index >> 10 & 1, index >> 5 & 31, index & 31
            if not stopped or row > column or column >= self.terms:
                return True, None
            value = self.matrices[band][(row, column)]
            return False, lambda: (value[0], value[1], self.exponents[band])
        if target == 3:
            words = self.status_words()
            return False, lambda: words
        return True, None


class _Output(NamedTuple):
    cycle: int
    generation: int
    sample: int


class _TestEnd(NamedTuple):
    cycle: int
    generation: int


class Mbist(NamedTuple):
    """Status of the last memory self-test; passed holds the pass bits, final from done on."""
    busy: bool
    done: bool
    passed: int
    mask: int
    start: Optional[int]
    end: Optional[int]

    def status_word(self):
        return int(self.busy) | int(self.done) << 1 | (self.passed << 8 if self.done else 0)


MBIST_IDLE = Mbist(False, False, 0, 0, None, None)


def run(events, lanes=1, release=0, plant=None, until=None):
    """Run events through a new Dpd (see its docstring) and return the model."""
    return Dpd(lanes=lanes, release=release, plant=plant).run(events, until)
