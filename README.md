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

The picture is the layout of release 2.0, made by `make views` in the build
of the sign-off record on main (commit `9c2de05`), whose final DEF the
release run rebuilt byte for byte (`runs/release-2.0.rst`).

## Status

**Release 2.0 (`9c2de05`) is the signed-off release.** It gives SIGNOFF PASS
at the sign-off's release bars from a clean clone with the locked files
beside it, an empty build folder and an empty `signoff/pending`
(`runs/release-2.0.rst`). It replaces the update engine of release 1.1 by one
that does an iteration's arithmetic on a single complex multiply-accumulate
unit (`runs/engine-2.0.rst`), and lays the block out again in a smaller
outline of 212.544 x 153.360 um with a new power grid. The RTL is frozen at
`ae6e949`, with one later fix, `1c7aac6` (specification, RTL freeze). To
rebuild it and sign it off again:

    git clone <this repository> main && cd main
    git checkout 9c2de05
    make
    make signoff SIGNOFF_FLAGS=--release

`make` builds the layout, its views and the picture in about four
minutes; the sign-off, with the own netlist checks first, then takes about
47 minutes at four jobs. The `lock` check compares the clone with
the locked files only where a copy of them lies one folder above the clone,
as in the release run; elsewhere it reports that nothing
was compared. Its integration notes are `doc/integration.rst`.

**Release 1.1 (`2f1ac53`)** was the signed-off release before it
(`runs/release-1.1.rst`), in an outline of 240.192 x 172.800 um. It was
signed off against the locked files of its time, which are the project's own
copies at that commit: for example the outline goal of at most 41,510 um2 in
`signoff/honeyguide_dpd.limits.toml` and the cases `coefficients`,
`band_delay` and `preload`, which expect an iteration of 216 cycles in
`UPDATE_MAX`. The lock of release 2.0 differs in those files, so a 1.1
clone fails the `lock` check with the present lock beside it; it passes with
the lock of that time, and without a lock beside it the check compares
nothing. To rebuild it: `git checkout 2f1ac53`, `make`, and
`make signoff SIGNOFF_FLAGS=--release` (about 80 minutes).

## Targets and results

Every figure of release 2.0 comes from its release run
(`runs/release-2.0.rst`, commit `9c2de05`), and every figure of release 1.1
from its release run (`runs/release-1.1.rst`, commit `2f1ac53`), except in
the rows of the iteration and the update engine: the lengths with a reload
and at 20 terms come from the engine's unit testbench, and the cells and
registers of both engines from one synthesis setting with the unit borders
kept (`runs/engine-2.0.rst`, commit `ae6e949` against `2f1ac53`). The last
column names the sign-off check, or the project's own check that `make
signoff` runs first.

| Target | Limit | Release 2.0 (`9c2de05`) | Release 1.1 (`2f1ac53`) | Source |
|---|---|---|---|---|
| Sample interval | at most 20 cycles | 20 | 20 | bench, `workload` |
| Latency, every sample and both bands | exactly 64 cycles | 64 to 64 | 64 to 64 | bench; own check on the final netlist |
| RLS iteration | at most 1,000 cycles | 315 (371 with a reload; 822 at 20 terms, 721 with a reload) | 216 (296 with a reload; 457 at 20 terms) | bench, `workload`; engine unit bench |
| Update engine | at most half of release 1.1 | 30,328 cells, 5,284 registers (47.6%) | 63,655 cells, 9,247 registers | `make unit-cells` (`runs/engine-2.0.rst`) |
| Setup, SS 0.63 V 100 C, 5% OCV, 813.8 ps | slack >= 0 | +40.4 ps (func), +554.6 ps (shift) | +7.9 ps (func), +553.4 ps (shift) | slack |
| Hold at SS, TT and FF | slack >= 0 | +11.3 ps at FF, +18.3 ps at TT, +30.7 ps at SS | +7.6 ps at FF, +15.7 ps at TT, +20.1 ps at SS | slack |
| West ports, 529 ps in and out | met | met | met | slack, sdc |
| Observation input, 366 ps | met | met | met | slack, sdc |
| Register port, 1.6 ns | met | met | met | slack, sdc |
| Port registers near the mean clock arrival | 5% of the period (40.7 ps) | 9.5 ps | 8.4 ps | clocks |
| Placed timing before routing | 5% of the period (-40.7 ps) | -57.3 ps (missed, see Open) | -39 ps | flow's placement report |
| Sinks per register | at most 24 | at most 22 | at most 24 | own check, final netlist |
| SLVT share | at most 32% of cells | 15.2% | 13.2% | own check, final netlist |
| Starting utilization | 54% | 53.9% at the floorplan, 56.7% routed | 54.0% at the floorplan, 56.8% routed | own check; placement |
| Die area | at most 32,600 um2 (1.1: 41,510) | 32,596 um2 (212.544 x 153.360 um) | 41,505 um2 (240.192 x 172.800 um) | goals |
| Static IR drop per rail | at most 3% for block and SoC together, at most 1.5% for the block | VDD 1.05%, VSS 0.70% (7.37 and 4.90 mV) | VDD 1.19%, VSS 0.65% (8.3 and 4.55 mV) | ir; goals |
| Feed points with a node of the drop analysis | all, each node at least a quarter of its box inside | 228 of 228 VDD, 234 of 234 VSS, each node 144 nm inside its 0.288 um box | 154 of 154 VDD, 132 of 154 VSS | grid, ir; own floorplan check |
| Clock-domain crossings | each listed with its scheme | 7 of 7 items pass | 7 of 7 items pass | crossings |
| DRC, LVS, router violations | none | 0, pass, 0 | 0, pass, 0 | drc, lvs, routing |
| View checks | within 3 ps | 0.42 ps SS, 0.28 ps FF | 0.82 ps SS, 0.27 ps FF | own check, `make check-views` |
| Equivalence of the netlists | equal | final to synthesized proved; synthesized to RTL proved but for 1,888 of 40,620 points, which 64 random runs of 20,000 cycles cover | final to synthesized proved; synthesized to RTL proved but for 3,196 of 53,488 points, which 64 random runs of 20,000 cycles cover | equiv, rtl |
| Cells | about 50,000 (estimate of the requirements); a ceiling of 100,000 synthesized in the limits | 69,412 synthesized (69,419 with the macros), 78,509 placed | 102,697 synthesized, 114,357 placed | size, placement |
| SRAM macros | eight | seven (one lane needs one coefficient memory) | seven | layout |
| Power, typical workload | | 65.6 mW, 41.4 mW of it in the SRAMs (estimate) | 66.8 mW, 41.4 mW of it in the SRAMs (estimate) | power |
| Testbench | | bench 11 of 11 runs; 99.7% of lines, 99.3% of branches; mutants 27 of 30 and 18 of 20 | 99.7% of lines, 99.2% of branches; mutants 28 of 30 and 19 of 20 | bench, coverage, mutants |

## Closed and open

Closed for release 2.0: everything that `runs/release-2.0.rst` records. That
is the engine plan and its review (the fourth review in
`doc/design_review.rst`), the time-shared engine with its unit testbench at
10 and 20 terms, the RTL freeze, the per-unit synthesis record, the outline
derived from the new area (specification, Size; `doc/flow.rst`), macro
placement, pins, power grid and feed points, scan, clock tree, routing, the
ECO stage, GDS and views, the locked cases at the new iteration length, and
the whole sign-off at the release bars. The own checks pass on the final
netlist and on the views.

Open, and known limits:

- Placed timing before routing misses the bar of 5% of the period
  (-57.3 ps against -40.7 ps in the release build) on two endpoints of the
  basis generator, `u_lower.first_q_rounded[18]` and `[17]`, which is
  unchanged since release 1.0; the repair after the clock tree closes them.
  They are the worst two endpoints in every placement of this netlist that
  was tried, at -48 to -57 ps and -40 to -51 ps
  (`runs/placement-spread.rst`). A trial RTL change that removed them
  moved the worst placed path into the engine at -100 ps
  (`runs/first-pass-2.0.rst`), and no report at routing or sign-off gives a
  reason for an RTL change.
- Placed paths move with any change of the inputs: a few picoseconds for
  most endpoints and up to 80 ps for a few after a small change of a
  setting, and up to 170 ps in neighbouring units after a netlist change
  (`runs/placement-spread.rst`). The flow therefore repairs setup to 20 ps
  and hold to 12 ps after the tree, and the released layout is the one that
  `make` rebuilds bit for bit at four threads.
- The power grid's M6 and M7 straps are 0.288 um wide, so that the kit's
  wide supply vias fit them and the deck's V6.M7.AUX.2 marks no cut.
  V5.M6.AUX.2 still marks every V5 cut under a horizontal M6 wire; 27,918
  stock markers remain, which the sign-off does not judge
  (`runs/grid-2.0.rst`).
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
- There are no capture-mode constraints (a change of `scan_en` is not timed)
  and no memory test.
- The block runs one kernel lane (`LANES = 1`, ten terms per band), so it has
  seven SRAM macros instead of eight. The requirements estimate about 50,000
  cells; the specification's limits set a ceiling of 100,000 synthesized
  cells (twice the estimate, which the sign-off allows to reach 1.5 times
  the ceiling); release 2.0 synthesizes to 69,412 standard cells, its planned
  size (`doc/spec.rst`, Size).
- Where the specification's limits misstate or omit the requirements: the
  macro power of the limits is added to each macro's Liberty power instead
  of standing for it; the limits have no port entries for the scan ports in
  functional mode, the functional ports in shift mode or the drivers of the
  clock, reset and test ports, which `signoff/honeyguide_dpd.toml` adds (40%
  of the clock for the scan ports in func mode, 4 ns in shift, BUFx2
  drivers); and the requirements' eight SRAMs assume two lanes.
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
early sign-off run on the placed design. From a fresh clone of `405033e` with
an empty build folder and an empty HOME, `.ci/run` took 15 minutes on
an otherwise idle machine.

`make` builds everything from the committed files up to the routed layout,
its views and the picture, in about four minutes on four threads.
`make signoff` also runs the own netlist checks and then the whole sign-off,
in about 47 minutes at four jobs for release 2.0, with a peak of
16 GB of memory in use on the whole machine
(`runs/release-2.0.rst`). `make signoff SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars.
Other targets: `synth`, `unit-cells` (cells and registers per unit),
`floorplan`, `place`, `cts`, `grt`, `route` (with the ECO), `final`, `views`,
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
| `constraints/` | SDC for the functional and scan shift modes, and the layout's additions |
| `flow/` | floorplan, pins, power grid, scan, clock tree, ECO and layout scripts |
| `scripts/` | own checks, view checks, floorplan check, generators |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs |
| `signoff/` | sign-off configuration, the locked limits, feed points and the pending list |
| `runs/` | the run table, the sign-off record `signoff.csv` and a record of each run that decided something |
