# Honeyguide-DPD

Honeyguide-DPD is the spur-band digital predistorter of a carrier-aggregation
transceiver. Every 20 cycles of its 1228.8 MHz core clock it takes one sample
of two component carriers, builds a decomposed piecewise Volterra basis for
the upper and lower third-order spur bands, filters it with adaptive
coefficients and returns one 16-bit I/Q correction per band exactly 64 cycles
later. In the background it captures carriers, corrections and the observed
residual, and a recursive least squares engine refines the coefficients. The
block is hardened flat on ASAP7.

![Routed layout](doc/layout.png)

The picture is the layout of release 2.1, made by `make views` in the build
of the sign-off record on main, whose final DEF the release run rebuilt byte
for byte (`runs/release-2.1.rst`). Release 2.2 differs from it only in 43
nets on M1 to M4, which the picture does not show apart.

## Status

**Release 2.2 (`fb7903b`) is the signed-off release.** It is release 2.1's
routed layout with a metal-only change on its spare cells that gives
`LAMBDA_N` and `LOOP_DELAY` new reset values, 8 and 6 (specification,
Settings; `runs/eco1.rst`). No cell is added, removed, moved or resized,
and every mask from V4 up is unchanged. Both sign-off configurations,
`signoff/honeyguide_dpd.toml` for release 2.1's layout and
`signoff/honeyguide_dpd_eco1.toml` for release 2.2's, give SIGNOFF PASS at
the release bars from a clean clone with the locked files beside it, an
empty build folder and an empty `signoff/pending`
(`runs/release-2.2.rst`). The RTL, model, testbench and cases in the tree
are release 2.1's; the change is the patches in `eco/eco1`, which the build
applies to a copy. To rebuild release 2.2 and sign off both layouts:

    git clone <this repository> main && cd main
    git checkout fb7903b
    make
    make signoff SIGNOFF_FLAGS=--release

`make` builds release 2.1's layout, its views and the picture, then the
patched copy, its synthesis and the change on release 2.1's final database,
with its own views (`make eco` alone), in about four minutes. The sign-off
runs the own netlist checks on both final netlists and the check that the
patched bench fails on release 2.1, and then both whole sign-offs side by
side, in about 34 minutes at four jobs each. The `lock` check compares the
clone with the locked files only where a copy of them lies one folder above
the clone, as in the release run; elsewhere it reports that nothing was
compared. The integration notes are `doc/integration.rst`.

**Release 2.1 (`2d66035`)** was the signed-off release before it
(`runs/release-2.1.rst`). The same `make` at `fb7903b` still builds its
final DEF bit for bit (SHA-256 `f60be7f2875448ca...`), and `make signoff`
signs it off as `honeyguide_dpd`, so release 2.1 is rebuilt and judged at
the release 2.2 commit. A clone of `2d66035` itself has no
`signoff/honeyguide_dpd_eco1.limits.toml`, so its `lock` check fails with
the present lock beside it; it passes with the lock of its time, which is
the project's own copies at that commit, and without a lock beside it the
check compares nothing. Then `git checkout 2d66035`, `make`, and `make
signoff SIGNOFF_FLAGS=--release` (about 36 minutes).

**Release 2.0 (`9c2de05`)** was the signed-off release before 2.1
(`runs/release-2.0.rst`). It was signed off against the locked files of its
time, which are the project's own copies at that commit: its
`signoff/honeyguide_dpd.limits.toml` has no capture mode, and the 100 MHz
clock entry and the scan port budgets cover the shift mode alone, so a 2.0
clone fails the `lock` check with the present lock beside it. To rebuild
it: `git checkout 9c2de05`, `make`, and `make signoff
SIGNOFF_FLAGS=--release` (about 50 minutes).

**Release 1.1 (`2f1ac53`)** was the signed-off release before that
(`runs/release-1.1.rst`), in an outline of 240.192 x 172.800 um, signed off
against the locked files of its time in the same way. To rebuild it:
`git checkout 2f1ac53`, `make`, and `make signoff SIGNOFF_FLAGS=--release`
(about 80 minutes).

## Targets and results

Every figure of release 2.2 comes from its release run
(`runs/release-2.2.rst`, commit `fb7903b`) and every figure of release 2.1
from its own (`runs/release-2.1.rst`, commit `2d66035`), except in the rows
of the iteration and the update engine, whose lengths with a reload and at
20 terms come from the engine's unit testbench and whose cells come from one
synthesis setting with the unit borders kept (`runs/engine-2.0.rst`); the
RTL of both is that of release 2.0 apart from the change. The last column
names the sign-off check, or the project's own check that `make signoff`
runs first.

| Target | Limit | Release 2.2 (`fb7903b`) | Release 2.1 (`2d66035`) | Source |
|---|---|---|---|---|
| Metal-only change | no cell added, removed, moved or resized | 0, 0, 0, 0; 43 nets rerouted; M1 to M4 and V1 to V3 changed, V4 and up unchanged | (the start) | frozen, goals |
| Reset values | `LAMBDA_N` 8, `LOOP_DELAY` 6 | 8 and 6 | 6 and 4 | bench, `reset_values` and `reset_adapt`; equiv |
| Sample interval | at most 20 cycles | 20 | 20 | bench, `workload` |
| Latency, every sample and both bands | exactly 64 cycles | 64 to 64 | 64 to 64 | bench; own check on the final netlist |
| RLS iteration | at most 1,000 cycles | 315 (371 with a reload; 822 at 20 terms, 721 with a reload) | the same | bench, `workload`; engine unit bench |
| Update engine | at most half of release 1.1 | 30,328 cells, 5,284 registers (47.6%) | the same | `make unit-cells` (`runs/engine-2.0.rst`) |
| Setup, SS 0.63 V 100 C, 5% OCV, 813.8 ps | slack >= 0, and for 2.2 at most 2 ps below 2.1 | +34.3 ps (func), +562.3 ps (shift and capture) | +35.4 ps (func), +562.4 ps (shift and capture) | slack |
| Hold at SS, TT and FF | slack >= 0, and for 2.2 at most 2 ps below 2.1 | +11.4 ps at FF, +19.3 ps at TT, +28.7 ps at SS, in every mode | the same | slack |
| Capture mode, tester at 100 MHz | slack >= 0 | setup +562.3 ps (SS), hold +11.4 ps (FF) | setup +562.4 ps (SS), hold +11.4 ps (FF); `scan_en` setup +5,311 ps, hold +177.0 ps (SS) and +91.6 ps (FF) | slack |
| Scan enable distribution | a designed tree | that of 2.1 | 907 buffers, 232 to 348 ps (SS) and 128 to 211 ps (FF) to 13,317 pins, worst edge 123 ps (SS) | `make scan-enable-report` |
| Spare cells | about 1% of the cell area, every site within about 20 um of a cluster | 845 free; 13 used, at most 44.2 um from their register | 858 cells in 66 clusters, 107.8 um2 (0.99%), farthest site 19.2 um | own floorplan check; `runs/eco1.rst` |
| West ports, 529 ps in and out | met | met | met | slack, sdc |
| Observation input, 366 ps | met | met | met | slack, sdc |
| Register port, 1.6 ns | met | met | met | slack, sdc |
| Port registers near the mean clock arrival | 5% of the period (40.7 ps) | 8.9 ps | 8.9 ps | clocks |
| Sinks per register | at most 24 | at most 22 | at most 22 | own check, final netlist |
| SLVT share | at most 32% of cells | 16.2% | 16.2% | own check, final netlist |
| Die area | at most 32,600 um2 | 32,596 um2 (212.544 x 153.360 um) | the same | goals |
| Static IR drop per rail | at most 3% for block and SoC together, at most 1.5% for the block | VDD 1.01%, VSS 0.70% (7.09 and 4.89 mV) | the same | ir; goals |
| Clock-domain crossings | each listed with its scheme | 10 of 10 items pass | the same | crossings |
| DRC, LVS, router violations | none | 0, pass, 0 | 0, pass, 0 | drc, lvs, routing |
| View checks | within 3 ps | 0.42 ps SS, 0.18 ps FF; LEF equal to 2.1's | 0.42 ps SS, 0.19 ps FF | own check, `make check-views-eco` and `check-views` |
| Equivalence of the netlists | equal | final to the patched RTL's synthesis proved; to the patched RTL but for 1,894 of 40,620 points, which 64 random runs of 20,000 cycles cover | final to synthesized proved; to RTL but for 1,891 of 40,620 points | equiv, rtl |
| Cells | about 50,000 (estimate of the requirements); a ceiling of 100,000 synthesized in the limits | 69,284 synthesized from the patched RTL; 79,127 placed, those of 2.1 | 69,412 synthesized, 79,127 placed | size, placement |
| SRAM macros | eight | seven (one lane needs one coefficient memory) | seven | layout |
| Power, typical workload | | 65.3 mW, 41.4 mW of it in the SRAMs (estimate) | the same | power |
| Testbench | | bench 9 runs on the patched cases (13 of 13 items); 99.7% of lines, 99.3% of branches; mutants 27 of 30 and 18 of 20 | bench 7 runs (11 of 11 items); the same coverage and mutants | bench, coverage, mutants |

## Closed and open

Closed for release 2.2: everything that `runs/eco1.rst` and
`runs/release-2.2.rst` record. That is the change as patches with the
bench's new cases and their failure on release 2.1's RTL and netlist, the
reset-value change on the spares with its report, the review of the patch,
the spare mapping and the frozen list (the sixth review in
`doc/design_review.rst`), and the whole sign-off of both configurations at
the release bars. The own checks pass on both final netlists and on both
sets of views. Closed for release 2.1 as before: everything that
`runs/release-2.1.rst` records.

Open, and known limits:

- At-speed capture is not constrained: a transition test needs the SoC's
  on-chip clock controller (specification, Test modes). There is no memory
  test.
- Setup at SS is +34.3 ps in release 2.2 and +35.4 ps in release 2.1,
  against release 2.0's +40.4 ps. The worst paths are the transmit inputs,
  whose hold buffers at FF take setup at SS, and the placement moves them
  with any change of the inputs (`runs/placement-spread.rst`,
  `runs/capture-2.1.rst`). Release 2.2's 1.2 ps less comes from the port
  budgets' reference register, the one nearest the mean clock arrival,
  which is another register with a later clock (`runs/eco1.rst`).
- The bench cannot see the reset values of the core's pending and active
  settings, which never reach a port; they rest on the sign-off's equiv and
  rtl checks (`runs/eco1.rst`).
- Spares used by release 2.2 are up to 44.2 um from their registers, since
  the nearest XOR2 and AO22 spares are shared out nearest pair first; the
  spare grid's 20 um reach holds for one cell of each kind, not for twelve
  changes in one area.
- Placed timing before routing meets the bar of 5% of the period by 0.03 ps
  (-40.66 ps on `u_basis_generator.u_lower.first_qq_high[19]`), which a
  small change of any input can undo.
- The power grid's M6 and M7 straps are 0.288 um wide, so that the kit's
  wide supply vias fit them. V5.M6.AUX.2 still marks every V5 cut under a
  horizontal M6 wire; 28,240 stock markers remain, which the sign-off does
  not judge (`runs/grid-2.0.rst`).
- The feed nodes of the drop analysis sit 144 nm inside their boxes because
  the M7 straps start at set points below the core (`doc/flow.rst`, Power
  grid). A new outline, another SoC strap pitch or a mirrored placement
  needs the floorplan check and its own analysis, and the block's drop
  figures hold only for the SoC's M8 straps at the assumed offsets
  (`doc/integration.rst`, Supply and Placement rules).
- The SRAMs have typical-only timing models, so every path, power figure and
  drop that touches them is an estimate. The power and drop analyses give
  each macro its Liberty power plus the specification's 2.5, 2 or 1 mW
  (41.4 mW for the seven), where the requirements assume the specification's
  figures alone (14 mW) (`doc/design_review.rst`, row G1).
- The spare flops are on no scan chain, so a flop taken into a metal-only
  change is not scanned. The sign-off's equiv and rtl checks neither count
  nor name the 132 spare flops (`runs/spares-trial.rst`). A change that
  needs one must join its clock to the tree by hand and check its skew
  (`doc/flow.rst`, Metal-only change of release 2.2).
- The GDS writer stamps each run's time into the file, so GDS files are
  compared by `scripts/gds_digest.py` with those dates set to zero.
- The block runs one kernel lane (`LANES = 1`, ten terms per band), so it has
  seven SRAM macros instead of eight. The requirements estimate about 50,000
  cells; the specification's limits set a ceiling of 100,000 synthesized
  cells; the block synthesizes to 69,412 standard cells, its planned size
  (`doc/spec.rst`, Size).
- Where the specification's limits misstate or omit the requirements: the
  macro power of the limits is added to each macro's Liberty power instead
  of standing for it; the limits have no port entries for the scan ports in
  functional mode, the functional ports in shift and capture, the reset pins
  in capture or the drivers of the clock, reset and test ports, which
  `signoff/honeyguide_dpd.toml` adds (40% of the clock for the scan ports in
  func mode, 4 ns in shift and capture, BUFx2 drivers); and the requirements'
  eight SRAMs assume two lanes.
- Five mutants survive; each is shown equivalent to the design by a short
  argument whose properties `tb/prove_survivors.py` proves by k-induction
  (`tb/README.rst`).
- The sign-off's RTL check proves most register next states and leaves the
  rest (mostly in the lane's products) to 64 random runs of 20,000 cycles,
  which found no difference.
- From a random start state some RTL assertions fire at time 0, before reset
  acts (RTL simulation only; `tb/README.rst`).
- ASAP7 has no sign-off DRC deck beyond the flow's: the deck ran on 71 of
  the die's 352 windows, and the markers in rules that stock blocks break
  too are not judged. LVS traced metal and vias to the cells' pins without
  device extraction, and the SRAMs are black boxes.

## Build and test

The test command, which CI runs, is:

    make ci

It runs the model's tests, the proofs of the surviving mutants, the sign-off's
`lock`, `design`, `bench`, `mutants` and `coverage` checks, synthesis and the
layout flow through global placement with the floorplan, scan and constraint
checks, the equivalence proof of the placed netlist against the RTL, the
early sign-off run on the placed design, and, on the patched copy of release
2.2, the model's tests, the check that its case files are what its generator
writes, and the sign-off's `lock`, `design` and `bench` checks. From a fresh
clone of `9808d8f` with an empty build folder and an empty HOME, `.ci/run`
passed in 11 minutes.

`make` builds everything from the committed files: release 2.1's routed
layout, its views and the picture, and release 2.2's change with its views,
in about four minutes on four threads. `make signoff` also runs the own
netlist checks on both final netlists and `eco-bench-bad`, and then both
whole sign-offs, side by side in about 34 minutes at four jobs each, with a
peak of 27.5 GB of memory in use on the whole machine
(`runs/release-2.2.rst`). `make signoff SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv` and runs the two one after the other, since both write
it; `SIGNOFF_FLAGS=--release` applies the release bars. Other targets:
`synth`, `unit-cells` (cells and registers per unit), `floorplan`, `place`,
`cts`, `grt`, `route` (with the ECO), `final`, `views`,
`scan-enable-report` (the scan enable tree's buffers, delay and slew),
`checks`, `checks-bad`, `check-views`, `check-views-bad`, `clones`,
`mutant-proofs`, and for release 2.2 `eco-source` (the patched copy),
`eco-synth`, `eco-layout`, `eco`, `checks-eco`, `check-views-eco`,
`eco-bench-bad` (the patched bench must fail on release 2.1's RTL and final
netlist), `eco-cases` and `eco-model-test`.

The hand-off views of release 2.2 are built by `make eco` into
`build/honeyguide_dpd_eco1/views` and `final`, and those of release 2.1 by
`make views` from the final routed database into `build/honeyguide_dpd/views`,
in the same way: the abstract `honeyguide_dpd.lef`, the
timing models `honeyguide_dpd_ss.lib` and `honeyguide_dpd_ff.lib`, the netlist
`honeyguide_dpd.v`, the parasitics `honeyguide_dpd.spef` and the functional
constraints `honeyguide_dpd.sdc`; `make final` writes the GDS. `make
check-views` reads them as the SoC would first use them:

- `check-views-lef`: the LEF outline equals the final DEF's die, and every
  pin has the DEF's shapes, layers and direction to 1 nm.
- `check-views-timing`: at SS and FF, the models' setup and hold at the
  `tx_`, `obs_` and `reg_` inputs and their clock-to-output delays agree with
  the block's own timing to 3 ps, at 0 ps and 80 ps input transitions.
- `check-views-sdc`: OpenSTA reads the SDC against the netlist without a
  warning or an error.

`make check-views-bad` shows each check failing on a damaged copy. The models
must be timed with propagated clocks and the top's OCV derates
(`doc/integration.rst`).

The project needs the `signoff` command installed on the machine, which is
the project's sign-off and the only judge of SIGNOFF PASS, the ASAP7 platform
of OpenROAD-flow-scripts in `FLOW_HOME`, Verilator, OpenSTA, SymbiYosys with
Yices, and Python 3.11 with `pytest` (see `requirements.txt`). The synthesis,
layout, simulation and equivalence programs and how each step uses them are
listed in [tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, flow notes and integration notes |
| `model/` | bit-exact reference model in Python |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them |
| `sim/` | simulation models of the SRAM macros |
| `tb/` | top-level testbench, its run table and the proofs of the surviving mutants |
| `tests/` | model tests, generated cases, unit benches, netlist-check benches |
| `constraints/` | SDC for the functional, scan shift and scan capture modes, and the layout's additions |
| `flow/` | floorplan, pins, power grid, scan, clock tree, ECO and layout scripts, and the reset-value change of release 2.2 |
| `eco/` | the patches of release 2.2 to the RTL, the model and the bench |
| `scripts/` | own checks, view checks, floorplan check, generators |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs |
| `signoff/` | sign-off configuration, the locked limits, feed points and the pending list |
| `runs/` | the run table, the sign-off record `signoff.csv` and a record of each run that decided something |
