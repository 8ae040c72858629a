#!/usr/bin/env python3
"""Replay the smoke run's log through the reference model and compare."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model.dpd import (Clear, CoefWrite, Commit, Dpd, Obs, Pinit, Read, Reset,  # noqa: E402
                       Settings, Strobe, Swap)
from model.fixed import to_signed  # noqa: E402


def signed16(text):
    return to_signed(int(text, 16), 16)


def main(folder, lanes):
    lines = [line.split() for line in (folder / "smoke_log.txt").read_text().splitlines()]
    end = [f for f in lines if f[0] == "END"]
    if not end or end[0][1] != "0":
        print("smoke: the run stopped early or its bench found errors")
        print("smoke: 0 passed, 1 failed")
        return 1
    release = next(int(f[1]) for f in lines if f[0] == "RELEASE")
    model = Dpd(lanes=lanes, release=release)

    commands = iter(int(f[1]) for f in lines if f[0] == "CMD")
    applies = iter(int(f[1]) for f in lines if f[0] == "APPLY")
    coef_writes = iter(f for f in lines if f[0] == "COEFWRITE")
    swaps = iter(f for f in lines if f[0] == "SWAP")

    for f in lines:
        if f[0] == "STROBE":
            model.add(Strobe(int(f[1]), (signed16(f[2]), signed16(f[3])),
                             (signed16(f[4]), signed16(f[5]))))
        elif f[0] == "OBS":
            model.add(Obs(int(f[1]), (signed16(f[2]), signed16(f[3]))))
        elif f[0] == "RESET":
            model.add(Reset(int(f[1]), int(f[2])))

    # Commands in the order the bench issued them, each at the edge where it acted
    expected = []
    for f in lines:
        if f[0] == "COMMITSET":
            values = [int(v, 16) for v in f[1:5]] + [int(v) for v in f[5:]]
            settings = Settings(theta=tuple(values[0:4]), adapt=values[4], band=values[5],
                                lambda_n=values[6], freeze=values[7], loop_delay=values[8],
                                first=values[9], stride=values[10], count=values[11])
            err = values[12]
            edge = next(commands)
            if not err:
                edge = next(applies)
            event = Commit(edge, settings)
            model.add(event)
            expected.append((event, f"commit {settings}", err, None))
        elif f[0] == "RESULT":
            edge = next(commands)
            op, target, index, err = int(f[1]), int(f[2]), int(f[3], 16), int(f[4])
            data = int(f[5], 16)
            lane, set_, band, term = index >> 6 & 1, index >> 5 & 1, index >> 4 & 1, index & 15
            if op == 1:
                value = (5, 5)
                if not err:
                    w = next(coef_writes)
                    edge = int(w[1])
                    word = int(w[4], 16)
                    value = (word & 0x3FFFF, word >> 18 & 0x3FFFF)
                event = CoefWrite(edge, lane, set_, band, term, value)
            elif op == 2:
                if not err:
                    edge = int(next(swaps)[1])
                event = Swap(edge, index & 1)
            elif op == 3:
                event = Pinit(edge, index & 1)
            elif op == 4:
                event = Clear(edge, 4)
            else:
                event = Read(edge, target, index)
            model.add(event)
            expected.append((event, f"op {op} target {target} index {index:03x}", err, (op, data)))

    model.advance()

    failures = 0

    # Command outcomes
    responses = {id(r.command): r for r in model.responses}
    for event, name, err, detail in expected:
        response = responses.get(id(event))
        if response is None:
            print(f"smoke: no model response to {name}")
            failures += 1
            continue
        if bool(response.err) != bool(err):
            print(f"smoke: {name} err {err}, model {response.err}")
            failures += 1
            continue
        if detail and detail[0] == 0 and not err:
            words = [detail[1] >> (32 * k) & 0xFFFFFFFF for k in range(4)]
            want = [v & 0xFFFFFFFF for v in response.data] + [0] * (4 - len(response.data))
            if event.target == 3:
                # the model keeps no UPDATE_MAX
                want[2] = words[2]
            if words != want:
                print(f"smoke: {name} read {[hex(w) for w in words]}, model {[hex(w) for w in want]}")
                failures += 1

    # Corrections, every bit and every cycle
    outputs = [f for f in lines if f[0] == "OUT"]
    corrections = model.corrections
    if len(outputs) != len(corrections):
        print(f"smoke: {len(outputs)} corrections, model {len(corrections)}")
        failures += 1
    mismatched = 0
    for out, corr in zip(outputs, corrections):
        cycle = int(out[1])
        values = (signed16(out[2]), signed16(out[3]), signed16(out[4]), signed16(out[5]))
        want = (*corr.upper, *corr.lower)
        if cycle != corr.cycle or values != want:
            mismatched += 1
            if mismatched <= 5:
                print(f"smoke: sample {corr.index} at {cycle} {values}, model at {corr.cycle} {want}")
    failures += mismatched
    nonzero = sum(1 for corr in corrections if any(corr.upper + corr.lower))
    print(f"smoke: {len(outputs)} corrections ({nonzero} nonzero), {mismatched} mismatched; "
          f"{len(expected)} commands checked")

    # Engine swaps at the output edges the model gives them
    swap_edges = [int(f[1]) for f in lines if f[0] == "ENGSWAP"]
    output_edge = {corr.index: corr.cycle for corr in corrections}
    model_swaps = [output_edge[i.swap] for i in model.iterations if i.swap in output_edge]
    if swap_edges != model_swaps:
        print(f"smoke: engine swaps at {swap_edges[:8]}, model {model_swaps[:8]}")
        failures += 1
    if model.iterations:
        print(f"smoke: {len(model.iterations)} iterations, {len(swap_edges)} engine swaps")

    status = next((f[1] for f in lines if f[0] == "STATUS"), None)
    if status is not None and int(status, 16) & 0xF1 != 0x81:
        print(f"smoke: STATUS {status}, want ready and only WINDOW sticky")
        failures += 1

    print(f"smoke: {1 if failures == 0 else 0} passed, {1 if failures else 0} failed")
    return failures


if __name__ == "__main__":
    sys.exit(1 if main(Path(sys.argv[1]), int(sys.argv[2])) else 0)
