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
for byte (`runs/release-2.1.rst`).

## Status

**Release 2.1 (`2d66035`) is the signed-off release.** It gives SIGNOFF PASS
at the sign-off's release bars from a clean clone with the locked files
beside it, an empty build folder and an empty `signoff/pending`
(`runs/release-2.1.rst`). It adds to release 2.0 a scan capture mode, in
which the sign-off times the scan enable at every scan flop and clock gate
and the reset pins through their test bypass (specification, Test modes), a designed
buffer tree for the scan enable, and 858 spare cells in 66 clusters for
metal-only changes (`doc/flow.rst`, Spare cells). The RTL is that of release
2.0, frozen at `ae6e949` with one later fix, `1c7aac6`. To rebuild it and
sign it off again:

    git clone <this repository> main && cd main
    git checkout 2d66035
    make
    make signoff SIGNOFF_FLAGS=--release

`make` builds the layout, its views and the picture in about three
minutes; the sign-off, with the own netlist checks first, then takes about
34 minutes at four jobs. The `lock` check compares the clone with
the locked files only where a copy of them lies one folder above the clone,
as in the release run; elsewhere it reports that nothing
was compared. Its integration notes are `doc/integration.rst`.

**Release 2.0 (`9c2de05`)** was the signed-off release before it
(`runs/release-2.0.rst`). It was signed off against the locked files of its
time, which are the project's own copies at that commit: its
`signoff/honeyguide_dpd.limits.toml` has no capture mode, and the 100 MHz
clock entry and the scan port budgets cover the shift mode alone. The lock
of release 2.1 differs in that file, so a 2.0 clone fails the `lock` check
with the present lock beside it; it passes with the lock of its time, and
without a lock beside it the check compares nothing. To rebuild it:
`git checkout 9c2de05`, `make`, and `make signoff SIGNOFF_FLAGS=--release`
(about 50 minutes).

**Release 1.1 (`2f1ac53`)** was the signed-off release before that
(`runs/release-1.1.rst`), in an outline of 240.192 x 172.800 um, signed off
against the locked files of its time in the same way. To rebuild it:
`git checkout 2f1ac53`, `make`, and `make signoff SIGNOFF_FLAGS=--release`
(about 80 minutes).

## Targets and results

Every figure of release 2.1 comes from its release run
(`runs/release-2.1.rst`, commit `2d66035`), and every figure of release 2.0
from its release run (`runs/release-2.0.rst`, commit `9c2de05`), except in
the rows of the iteration and the update engine, whose lengths with a reload
and at 20 terms come from the engine's unit testbench and whose cells come
from one synthesis setting with the unit borders kept
(`runs/engine-2.0.rst`); the RTL and the netlist are those of release 2.0.
The last column names the sign-off check, or the project's own check that
`make signoff` runs first.

| Target | Limit | Release 2.1 (`2d66035`) | Release 2.0 (`9c2de05`) | Source |
|---|---|---|---|---|
| Sample interval | at most 20 cycles | 20 | 20 | bench, `workload` |
| Latency, every sample and both bands | exactly 64 cycles | 64 to 64 | 64 to 64 | bench; own check on the final netlist |
| RLS iteration | at most 1,000 cycles | 315 (371 with a reload; 822 at 20 terms, 721 with a reload) | the same | bench, `workload`; engine unit bench |
| Update engine | at most half of release 1.1 | 30,328 cells, 5,284 registers (47.6%) | the same | `make unit-cells` (`runs/engine-2.0.rst`) |
| Setup, SS 0.63 V 100 C, 5% OCV, 813.8 ps | slack >= 0 | +35.4 ps (func), +562.4 ps (shift and capture) | +40.4 ps (func), +554.6 ps (shift) | slack |
| Hold at SS, TT and FF | slack >= 0 | +11.4 ps at FF, +19.3 ps at TT, +28.7 ps at SS, in every mode | +11.3 ps at FF, +18.3 ps at TT, +30.7 ps at SS | slack |
| Capture mode, tester at 100 MHz | slack >= 0 | setup +562.4 ps (SS), hold +11.4 ps (FF); `scan_en` setup +5,311 ps, hold +177.0 ps (SS) and +91.6 ps (FF) | no capture mode | slack |
| Scan enable distribution | a designed tree | 907 buffers, 232 to 348 ps (SS) and 128 to 211 ps (FF) to 13,317 pins, worst edge 123 ps (SS) | 817 cells from repair, 154 to 1,139 ps (SS) | `make scan-enable-report` |
| Spare cells | about 1% of the cell area, every site within about 20 um of a cluster | 858 cells in 66 clusters, 107.8 um2 (0.99%), farthest site 19.2 um | none | own floorplan check |
| West ports, 529 ps in and out | met | met | met | slack, sdc |
| Observation input, 366 ps | met | met | met | slack, sdc |
| Register port, 1.6 ns | met | met | met | slack, sdc |
| Port registers near the mean clock arrival | 5% of the period (40.7 ps) | 8.9 ps | 9.5 ps | clocks |
| Placed timing before routing | 5% of the period (-40.7 ps) | -40.66 ps (met by 0.03 ps) | -57.3 ps (missed) | flow's placement report |
| Sinks per register | at most 24 | at most 22 | at most 22 | own check, final netlist |
| SLVT share | at most 32% of cells | 16.2% | 15.2% | own check, final netlist |
| Starting utilization | 54% | 54.2% at the floorplan (spares counted), 57.1% routed | 53.9% at the floorplan, 56.7% routed | own check; placement |
| Die area | at most 32,600 um2 | 32,596 um2 (212.544 x 153.360 um) | the same | goals |
| Static IR drop per rail | at most 3% for block and SoC together, at most 1.5% for the block | VDD 1.01%, VSS 0.70% (7.09 and 4.89 mV) | VDD 1.05%, VSS 0.70% (7.37 and 4.90 mV) | ir; goals |
| Feed points with a node of the drop analysis | all, each node at least a quarter of its box inside | 228 of 228 VDD, 234 of 234 VSS, each node 144 nm inside its 0.288 um box | the same | grid, ir; own floorplan check |
| Clock-domain crossings | each listed with its scheme | 10 of 10 items pass | 7 of 7 items pass | crossings |
| DRC, LVS, router violations | none | 0, pass, 0 | 0, pass, 0 | drc, lvs, routing |
| View checks | within 3 ps | 0.42 ps SS, 0.19 ps FF | 0.42 ps SS, 0.28 ps FF | own check, `make check-views` |
| Equivalence of the netlists | equal | final to synthesized proved; final to RTL proved but for 1,891 of 40,620 points, which 64 random runs of 20,000 cycles cover | final to synthesized proved; to RTL but for 1,888 of 40,620 points | equiv, rtl |
| Cells | about 50,000 (estimate of the requirements); a ceiling of 100,000 synthesized in the limits | 69,412 synthesized (69,419 with the macros), 79,127 placed | 69,412 synthesized, 78,509 placed | size, placement |
| SRAM macros | eight | seven (one lane needs one coefficient memory) | seven | layout |
| Power, typical workload | | 65.3 mW, 41.4 mW of it in the SRAMs (estimate) | 65.6 mW, 41.4 mW of it in the SRAMs (estimate) | power |
| Testbench | | bench 11 of 11 runs; 99.7% of lines, 99.3% of branches; mutants 27 of 30 and 18 of 20 | the same | bench, coverage, mutants |

## Closed and open

Closed for release 2.1: everything that `runs/release-2.1.rst` records. That
is the capture mode with its constraints, its review (the fifth review in
`doc/design_review.rst`) and the flow's repair of its paths, the scan enable
tree, the spare cells with their own check, and the whole sign-off at the
release bars with all three modes. The own checks pass on the final netlist
and on the views.

Open, and known limits:

- At-speed capture is not constrained: a transition test needs the SoC's
  on-chip clock controller (specification, Test modes). There is no memory
  test.
- Setup at SS is +35.4 ps against release 2.0's +40.4 ps. The worst paths
  are the transmit inputs, whose hold buffers at FF take setup at SS, and
  the placement moves them with any change of the inputs
  (`runs/placement-spread.rst`, `runs/capture-2.1.rst`).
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
  nor name the 132 spare flops (`runs/spares-trial.rst`).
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
checks, the equivalence proof of the placed netlist against the RTL, and the
early sign-off run on the placed design. From a fresh clone of `2d66035` with
an empty build folder and an empty HOME, `.ci/run` passed in 10 minutes.

`make` builds everything from the committed files up to the routed layout,
its views and the picture, in about three minutes on four threads.
`make signoff` also runs the own netlist checks and then the whole sign-off,
in about 34 minutes at four jobs for release 2.1, with a peak of
17 GB of memory in use on the whole machine
(`runs/release-2.1.rst`). `make signoff SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars.
Other targets: `synth`, `unit-cells` (cells and registers per unit),
`floorplan`, `place`, `cts`, `grt`, `route` (with the ECO), `final`, `views`,
`scan-enable-report` (the scan enable tree's buffers, delay and slew),
`checks`, `checks-bad`, `check-views`, `check-views-bad`, `clones`,
`mutant-proofs`.

The hand-off views are built by `make views` from the final routed database
into `build/honeyguide_dpd/views`: the abstract `honeyguide_dpd.lef`, the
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
| `flow/` | floorplan, pins, power grid, scan, clock tree, ECO and layout scripts |
| `scripts/` | own checks, view checks, floorplan check, generators |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs |
| `signoff/` | sign-off configuration, the locked limits, feed points and the pending list |
| `runs/` | the run table, the sign-off record `signoff.csv` and a record of each run that decided something |
