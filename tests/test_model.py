"""Tests of the reference model."""

import importlib.util
import math
import random
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model.basis import THETA_RESET, basis_terms, envelope
from model.dpd import (LOWER, PRELOAD_L, PRELOAD_U, STROBE_ERR, UPPER, WINDOW, Clear,
                       CoefWrite, Commit, Dpd, MbistStart, Obs, Read, Reset, Settings, Strobe,
                       Swap, mbist_length, mbist_runs, run)
from model.fixed import RND, RNDW, SAT
from model.plant import Plant
from model.rls import (E_INIT, E_MAX, RECIPROCAL_TABLE, initial_matrix, p_location,
                       reciprocal)

FULL_SCALE = (0x3FFFC, 0x3FFFD, 0x3FFFE, 0x3FFFF)


# Rounding primitives

def test_sat_edges():
    assert SAT(32767, 16) == 32767
    assert SAT(32768, 16) == 32767
    assert SAT(-32768, 16) == -32768
    assert SAT(-32769, 16) == -32768
    assert SAT(1 << 40, 18) == 131071
    assert SAT(-(1 << 40), 18) == -131072


def test_rnd_halves_round_up():
    assert RND(1, 1, 16) == 1
    assert RND(-1, 1, 16) == 0
    assert RND(3, 1, 16) == 2
    assert RND(-3, 1, 16) == -1
    assert RND((1 << 14), 15, 16) == 1
    assert RND((1 << 14) - 1, 15, 16) == 0
    assert RND(-(1 << 14), 15, 16) == 0
    assert RND(-(1 << 14) - 1, 15, 16) == -1


def test_rnd_saturates_after_rounding():
    assert RND((1 << 31) - (1 << 15), 16, 16) == 32767
    assert RND((1 << 31) - (1 << 15) - 1, 16, 16) == 32767
    assert RND(-(1 << 31), 16, 16) == -32768
    assert RND(-(1 << 31) - (1 << 15), 16, 16) == -32768
    assert RND(40000, 0, 16) == 32767
    assert RNDW((1 << 40) + (1 << 15), 16) == (1 << 24) + 1
    assert RNDW(-5, 0) == -5


# Reciprocal

def test_reciprocal_table_and_newton_step():
    assert len(RECIPROCAL_TABLE) == 128
    assert RECIPROCAL_TABLE[0] == 261124
    assert max(RECIPROCAL_TABLE) < 1 << 18

    g = np.arange(1 << 23, 1 << 24, dtype=np.int64)
    seed = np.array(RECIPROCAL_TABLE, dtype=np.int64)[(g >> 16) & 127]
    t = (g * seed) >> 23
    r = (seed * ((1 << 19) - t) + (1 << 17)) >> 18
    for value in (1 << 23, (1 << 23) + 12345, 3 << 22, (1 << 24) - 1):
        assert reciprocal(value) == r[value - (1 << 23)]

    exact = 2.0 ** 41 / g
    error = (r - exact) / exact
    print(f"FIGURE reciprocal_error_lsb {(r - exact).min():.2f} {(r - exact).max():.2f}")
    print(f"FIGURE reciprocal_error_relative {np.abs(error).max():.3g}")
    assert r.max() < 1 << 18
    assert np.abs(error).max() < 2.0 ** -15


# Term table

def terms_of(x0, x1, band, terms=20, thetas=THETA_RESET):
    envs = [envelope(a, b) for a, b in zip(x0, x1)]
    return basis_terms(x0, x1, envs, thetas, band, terms)


def test_envelope():
    assert envelope((16384, 0), (0, 16384)) == 16384
    assert envelope((-32768, -32768), (-32768, -32768)) == 1 << 17
    assert envelope((128, 0), (0, 0)) == 1
    assert envelope((127, 0), (0, 0)) == 0


def test_terms_constant_carriers():
    # x0 = 0.5j and x1 = 0.5 on every tap, envelope 0.5
    x0 = [(0, 16384)] * 4
    x1 = [(16384, 0)] * 4

    # upper: 0.5 * 0.5 * conj(0.5j) = -0.125j
    upper = terms_of(x0, x1, UPPER)
    assert upper[:8] == [(0, -4096)] * 8
    assert upper[8:12] == [(0, -1536), (0, -1024), (0, -512), (0, 0)]
    assert upper[12:] == upper[8:12] * 2

    # lower: 0.5j * 0.5j * conj(0.5) = -0.125
    lower = terms_of(x0, x1, LOWER)
    assert lower[:8] == [(-4096, 0)] * 8
    assert lower[8:12] == [(-1536, 0), (-1024, 0), (-512, 0), (0, 0)]

    assert terms_of(x0, x1, UPPER, terms=10) == upper[:10]


def test_terms_memory_taps():
    # upper band, A = x1 taps 0.5, 0.5j, -0.5, -0.5j and B = x0 taps 0.5, 0.25, 0, 0
    x1 = [(16384, 0), (0, 16384), (-16384, 0), (0, -16384)]
    x0 = [(16384, 0), (8192, 0), (0, 0), (0, 0)]
    u = terms_of(x0, x1, UPPER, thetas=(0x20000, 0x20001, 0x20002, 0x20003))
    assert u[0] == (4096, 0)
    assert u[1] == (-2048, 0)
    assert u[2] == (0, 0)
    assert u[3] == (0, 0)
    assert u[4] == (2048, 0)
    assert u[5] == (-4096, 0)
    assert u[6] == (0, 4096)
    assert u[7] == (0, 2048)
    assert u[8:] == [(0, 0)] * 12


def test_terms_rounding_and_saturation():
    # 128 * 128 = 2**14 rounds up to one LSB, then half an LSB again
    assert terms_of([(16384, 0)] * 4, [(128, 0)] * 4, UPPER, terms=1) == [(1, 0)]
    assert terms_of([(-16384, 0)] * 4, [(128, 0)] * 4, UPPER, terms=1) == [(0, 0)]

    # (-1)**2 saturates to 32767 before the second product
    u = terms_of([(-32768, 0)] * 4, [(-32768, 0)] * 4, LOWER, terms=12)
    assert u[0] == (-32767, 0)

    # envelope 4.0 makes the segment products saturate
    assert u[8] == (-32768, 0)


# P storage

@pytest.mark.parametrize("terms", [10, 20])
def test_p_location_spreads_neighbours(terms):
    places = {}
    for i in range(terms):
        for j in range(i, terms):
            for band in (0, 1):
                place = p_location(i, j, band, terms)
                assert place not in places.values()
                places[(i, j, band)] = place
    assert max(address for _, address in places.values()) < 256

    for line in range(terms):
        for start in range(terms - 3):
            row = {p_location(line, start + k, 0, terms)[0] for k in range(4)}
            column = {p_location(start + k, line, 0, terms)[0] for k in range(4)}
            assert len(row) == 4 and len(column) == 4


def test_initial_matrix():
    m, e = initial_matrix(20)
    assert e == E_INIT
    assert len(m) == 210
    assert m[(3, 3)] == (1 << 16, 0)
    assert m[(3, 4)] == (0, 0)


def test_p_schedule_uses_each_bank_once_per_cycle():
    path = ROOT / "scripts" / "gen_p_schedule.py"
    if not path.exists():
        pytest.fail(f"{path.relative_to(ROOT)} does not exist, so the P bank schedule is unchecked")
    spec = importlib.util.spec_from_file_location("gen_p_schedule", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    for terms in (10, 20):
        cycles = module.bank_use(terms)
        assert cycles
        for number, (reads, writes) in enumerate(cycles):
            used = list(reads) + list(writes)
            assert len(used) == len(set(used)), f"TERMS {terms}, cycle {number}: banks {used}"


# Block timing and control

ONE = (1 << 16, 0)


def traffic(count, start=300, spacing=20, value=(8000, -6000)):
    return [Strobe(start + spacing * k, value, (value[1], value[0])) for k in range(count)]


def test_latency_spacing_and_readiness():
    events = traffic(5) + [Strobe(290, (1, 1), (1, 1)), Strobe(330, (1, 1), (1, 1))]
    model = run(events)
    assert [c.cycle for c in model.corrections] == [364, 384, 404, 424, 444]
    assert [c.index for c in model.corrections] == list(range(5))
    assert model.flags == STROBE_ERR | WINDOW


def test_coefficient_writes_and_swaps():
    events = traffic(10)
    events += [
        CoefWrite(310, 0, 0, UPPER, 0, ONE),
        CoefWrite(310, 0, 1, UPPER, 0, ONE),
        CoefWrite(310, 0, 1, UPPER, 10, ONE),
        Swap(340, UPPER),
        CoefWrite(403, 0, 0, UPPER, 0, ONE),
        CoefWrite(404, 0, 0, UPPER, 1, ONE),
    ]
    model = run(events)
    assert [r.err for r in model.responses] == [True, False, True, False, True, False]

    # the sample accepted at the swap edge still uses the old set
    assert model.corrections[2].upper == (0, 0)
    assert model.corrections[3].upper != (0, 0)
    assert model.corrections[3].lower == (0, 0)


def test_windows_freeze_and_tags():
    frozen = Settings(freeze=1)
    boundary = [364 + 5120 * w for w in range(4)]
    events = traffic(256 * 4) + [Commit(boundary[1] + 16, frozen),
                                 Commit(boundary[2] + 16, Settings())]
    model = Dpd()
    for event in events:
        model.add(event)
    banks = []
    for cycle in boundary:
        model.advance(cycle)
        banks.append(model.write_bank)

    # window 2 is frozen and writes bank 1 again, window 3 returns to bank 0
    assert banks == [0, 1, 1, 0]
    assert model.tags == [Settings(), frozen]
    assert model.window_count == 4 and model.flags == WINDOW


def test_reset_settings_pass_the_commit_check():
    settings = Settings()
    assert settings.lambda_n == 8 and settings.loop_delay == 6
    assert settings.valid()


def test_commit_edges_and_clear():
    # before the first window a commit is active at once, after it pending
    first = Settings(lambda_n=5)
    second = Settings(lambda_n=7)
    third = Settings(lambda_n=8)
    events = traffic(256 * 3) + [Commit(320, first), Commit(364, second), Commit(5484, third)]
    model = run(events, until=364)
    assert model.tags[0] == first and model.active_settings == second
    model.advance(5484)
    assert model.tags[1] == second and model.pending == third
    model.advance()
    assert model.tags[0] == third and model.pending is None

    # invalid settings and commits before ready are refused
    bad = [Settings(theta=(5, 5, 6, 7)), Settings(lambda_n=3), Settings(first=2),
           Settings(first=250, count=1, loop_delay=6)]
    model = run([Commit(400 + k, s) for k, s in enumerate(bad)] + [Commit(299, Settings())])
    assert all(r.err for r in model.responses)

    # a flag set at the edge of a CLEAR survives it
    model = run(traffic(2) + [Clear(364, WINDOW), Clear(365, STROBE_ERR)])
    assert model.flags == WINDOW
    model = run(traffic(2) + [Clear(365, WINDOW)])
    assert model.flags == 0


def test_residual_age():
    events = traffic(2) + [Obs(360, (11, 12)), Obs(362, (21, 22)), Obs(381, (31, 32))]
    model = run(events + [Read(500, 1, 0)])
    entries = model.banks[0]
    assert entries[0].residual == (11, 12)
    assert entries[1].residual == (31, 32)
    assert entries[0].x0 == (8000, -6000) and entries[0].x1 == (-6000, 8000)


def test_core_reset_drops_samples_in_flight():
    events = traffic(10) + [Reset(400, 420), CoefWrite(700, 0, 1, UPPER, 0, ONE)]
    events += [Strobe(720 + 20 * k, (100, 0), (0, 100)) for k in range(3)]
    model = run(events)
    assert [c.index for c in model.corrections] == [0, 1, 0, 1, 2]
    assert model.corrections[2].cycle == 784
    assert model.responses[0].err
    assert model.window_count == 1


def test_engine_schedule():
    settings = Settings(adapt=1, count=5, first=3, stride=50)
    events = traffic(256 * 3) + [Commit(301, settings)]
    model = run(events)
    starts = [it.start for it in model.iterations]
    assert starts == [256 + 50 * i for i in range(5)] + [512 + 50 * i for i in range(5)]
    assert [it.sample for it in model.iterations[:5]] == [3, 53, 103, 153, 203]
    assert model.active == [0, 0]

    # writes are refused while the engine works on an ADAPT tag, five swaps later
    # the shadow set is set 0
    events = traffic(256 * 2 + 10) + [Commit(301, settings), Commit(400, Settings()),
                                      CoefWrite(6000, 0, 1, UPPER, 0, ONE),
                                      CoefWrite(10704, 0, 1, UPPER, 0, ONE),
                                      CoefWrite(10705, 0, 0, UPPER, 0, ONE)]
    model = run(events)
    assert [r.err for r in model.responses] == [False, False, True, True, False]
    assert model.active == [1, 0]


# Memory self-test

def test_mbist_length():
    assert mbist_length(0x7F) == 15488
    assert mbist_length(0xFF, lanes=2) == 15488
    assert mbist_length(0x40) == 1376
    assert mbist_length(0x80, lanes=2) == 1376
    assert mbist_length(0x44) == 80 + 2 * 2568
    assert mbist_runs(0x2C) == [(1, 0, 256), (1, 1, 256), (2, 0, 256), (2, 1, 256)]
    assert mbist_runs(0x80) == []


def test_mbist_refusals():
    events = [MbistStart(299, 0x7F), MbistStart(310, 0), MbistStart(320, 0x80),
              Commit(330, Settings(adapt=1)), MbistStart(340, 0x01)]
    model = run(events)
    assert [r.err for r in model.responses] == [True, True, True, False, True]
    assert model.mbist.status_word() == 0


def test_mbist_drain_and_end():
    # the strobe at the accepting edge is ignored and sets no flag, the two
    # before it still get their corrections
    start = 340
    done = start + 1376
    events = traffic(3) + [CoefWrite(301, 0, 1, UPPER, 0, ONE), Swap(302, UPPER)]
    events += [MbistStart(start, 0x40), Strobe(start + 3, (5, 5), (5, 5)),
               Read(400, 3, 0), MbistStart(500, 0x40), Commit(600, Settings())]
    events += [Strobe(done + 299, (7, 7), (7, 7)), Strobe(done + 300, (7, 7), (7, 7))]
    model = Dpd()
    for event in events:
        model.add(event)
    model.advance(done)
    assert [c.cycle for c in model.corrections] == [364, 384]
    assert model.output != ((0, 0), (0, 0))
    assert model.mbist.status_word() == 1
    assert [r.err for r in model.responses] == [False, False, False, True, True, True]
    assert model.flags == WINDOW

    # at the edge after the done edge the core resets, but the status stays
    model.advance(done + 1)
    assert model.output == ((0, 0), (0, 0)) and model.flags == 0
    assert model.mbist.status_word() == 2 | 0x40 << 8
    model.advance()
    assert model.ready == done + 300
    assert [c.cycle for c in model.corrections][2:] == [done + 364]
    assert model.corrections[2].index == 0


def test_mbist_core_reset_abandons_test():
    events = [MbistStart(400, 0x7F), Reset(1000, 1010), Strobe(1310, (9, 9), (9, 9))]
    model = run(events, until=999)
    assert model.mbist.busy
    model.advance()
    assert model.mbist.status_word() == 0
    assert [c.cycle for c in model.corrections] == [1374]


# Closed loop through the plant

def carriers(rng, level):
    scale = level / math.sqrt(2) * 32768

    def one():
        return tuple(max(-32768, min(32767, round(rng.gauss(0, scale)))) for _ in range(2))
    return one(), one()


def closed_loop(band, true_coefs, settings, windows, lanes=2, level=0.25, seed=5):
    """Run the block with the loop closed; return the model and the residual
    power of every window in dB relative to window 0."""
    rng = random.Random(seed)
    plant = Plant(band, true_coefs, delay=settings.loop_delay, thetas=settings.theta)
    ready = 300
    events = [Commit(ready, settings)]
    for k in range(256 * windows):
        events.append(Strobe(ready + 1 + 20 * k, *carriers(rng, level)))
    model = run(events, lanes=lanes, plant=plant)

    power = [0.0] * windows
    for index, (re, im) in plant.residuals:
        power[index // 256] += re * re + im * im
    return model, [10 * math.log10(max(p, 1e-3) / power[0]) for p in power]


def iterations_before(model, window):
    return sum(1 for it in model.iterations if it.swap <= 256 * window)


@pytest.mark.parametrize("lanes", [2, 1])
@pytest.mark.parametrize("band", [UPPER, LOWER])
def test_r2_closed_loop_converges(band, lanes):
    terms = 10 * lanes
    true_coefs = [0j] * terms
    true_coefs[0] = complex(0.3, 0.4)
    settings = Settings(adapt=1, band=band, lambda_n=6)
    model, db = closed_loop(band, true_coefs, settings, windows=20, lanes=lanes)

    reached = next(w for w, value in enumerate(db) if value <= -30)
    iterations = iterations_before(model, reached)
    print(f"FIGURE r2_lanes{lanes}_band{band}_iterations_to_30db {iterations}")
    print(f"FIGURE r2_lanes{lanes}_band{band}_final_db {db[-1]:.1f}")
    assert iterations <= 40
    assert max(db[reached:]) <= -30

    active = model.active[band]
    w = [model.coefficients[k // 10][32 * active + 16 * band + k % 10] for k in range(terms)]
    assert abs(w[0][0] / 65536 + 0.3) < 0.01 and abs(w[0][1] / 65536 + 0.4) < 0.01
    assert all(abs(v[0]) + abs(v[1]) < 0.05 * 65536 for v in w[1:])
    other = 1 - band
    assert all(v == (0, 0) for v in model.coefficients[0][16 * other:16 * other + 10])


def test_r7_full_scale_thresholds_reload():
    band = LOWER
    true_coefs = [0j] * 20
    true_coefs[0] = complex(-0.35, 0.2)
    settings = Settings(theta=FULL_SCALE, adapt=1, band=band, lambda_n=4)
    model, db = closed_loop(band, true_coefs, settings, windows=24)

    reloads = [it for it in model.iterations if it.reload]
    print(f"FIGURE r7_reloads {len(reloads)} of {len(model.iterations)} iterations")
    print(f"FIGURE r7_final_db {db[-1]:.1f}")
    assert model.flags & PRELOAD_L and not model.flags & PRELOAD_U
    assert len(reloads) >= 3

    # every reload comes from the ceiling, after the exponent reached it
    for it in reloads:
        before = model.iterations[model.iterations.index(it) - 1]
        assert not it.detail["indefinite"]
        assert before.detail["E"] == E_MAX and it.detail["sh"] == 1
        assert it.detail["E"] == E_INIT and it.detail["m"] == initial_matrix(20)[0]

    # the unexcited segment terms keep zero coefficients, the excited ones converge
    assert all(it.detail["u"][8:] == [(0, 0)] * 12 for it in model.iterations)
    assert max(db[-8:]) <= -30
