# Honeyguide-DPD

Honeyguide-DPD is the spur-band digital predistorter of a carrier-aggregation
transceiver. Every 20 cycles of its 1228.8 MHz core clock it takes one sample
of two component carriers, builds a decomposed piecewise Volterra basis for
the upper and lower third-order spur bands, filters it with adaptive
coefficients and returns one 16-bit I/Q correction per band exactly 64 cycles
later. In the background it captures carriers, corrections and the observed
residual, and a recursive least squares engine refines the coefficients. A
memory self-test, started from the register port, tests its seven SRAM
macros at speed. The block is hardened flat on ASAP7.

![Routed layout](doc/layout.png)

The picture is the layout of release 3.0, made by `make views` in the build
of the sign-off record on main (`584f72f`), whose final DEF the release run
rebuilt (`runs/release-3.0.rst`).

## Status

**Release 3.0 (`584f72f`) is the signed-off release.** It adds the memory
self-test (specification, Memory self-test; `runs/mbist-3.0.rst`) and holds
release 2.2's reset values of `LAMBDA_N` and `LOOP_DELAY` (8 and 6) in its
RTL, on a new netlist, placement and route in release 2.0's die with the
same pins and spare grid. Its core takes in the die's north margin, which
holds no pin, so that the larger netlist starts at 54.95% (`doc/flow.rst`,
Outline); every macro moved 2.16 um north with the core's north edge.
`signoff/honeyguide_dpd.toml` gives SIGNOFF PASS at the release bars from a
clean clone with the locked files beside it and an empty build folder, in
every mode, with `signoff/pending` empty (`runs/release-3.0.rst`). To
rebuild release 3.0 and sign it off:

    git clone <this repository> main && cd main
    git checkout 584f72f
    make
    make signoff SIGNOFF_FLAGS=--release

`make` builds the routed layout, its views and the picture. `make signoff`
runs the own netlist checks on the final netlist, then the whole sign-off
and, beside it, the power and drop analysis with the self-test's activity
(`signoff/honeyguide_dpd_mbist.toml`). The `lock` check compares the clone
with the locked files only where a copy of them lies one folder above the
clone. The integration notes are `doc/integration.rst`.

**Release 2.2 (`fb7903b`)** was the signed-off release before it
(`runs/release-2.2.rst`): release 2.1's layout with a metal-only change on
its spare cells that set the new reset values. Its build, which patched a
copy of the sources and changed release 2.1's final database, retired from
main with release 3.0. To rebuild it: `git checkout fb7903b`, `make`, and
`make signoff SIGNOFF_FLAGS=--release` (about 38 minutes), which signs off
release 2.1's layout and release 2.2's. It was signed off against the locked
files of its time, which are its own `signoff/*.limits.toml` at that commit,
so with the present lock beside it the clone fails `lock`: the present
limits add `bench_mbist_cycles` and no longer hold release 2.2's own file.

**Release 2.1 (`2d66035`)**, **2.0 (`9c2de05`)** and **1.1 (`2f1ac53`)**
are rebuilt in the same way from their commits (`git checkout`, `make`,
`make signoff SIGNOFF_FLAGS=--release`; about 36, 50 and 80 minutes), each
against the locked files of its time, which are its own copies; `make` at
`fb7903b` also still builds release 2.1's final DEF bit for bit. Their
records are `runs/release-2.1.rst`, `runs/release-2.0.rst` and
`runs/release-1.1.rst`.

## Targets and results

Every figure of release 3.0 comes from its recorded sign-off on main and its
release run (`runs/release-3.0.rst`, commit `584f72f`), and every figure of
release 2.2 from its release run (`runs/release-2.2.rst`, `fb7903b`),
except where the source names another run. The iteration and engine rows
come from the engine's unit testbench and a synthesis with the unit borders
kept (`runs/engine-2.0.rst`); the engine is unchanged since release 2.0. The
last column names the sign-off check, or the project's own check that
`make signoff` runs first.

| Target | Limit | Release 3.0 (`584f72f`) | Release 2.2 (`fb7903b`) | Source |
|---|---|---|---|---|
| Memory self-test of all seven macros | at most 20,000 cycles | 15,488 cycles by the specification and the RTL's unit bench; 15,532 as the bench measures it from the ports (an upper bound) | none | bench, `mbist_pass`; goals |
| Planted faults | each reported with its macro and first failing address | 7 stuck bits, 3 couplings between words and a bridge of two bits, each reported as specified on the RTL and both netlists | none | bench, `mbist_faults`, `mbist_rules`; gatesim |
| Static IR drop during the self-test | at most 1.5% per rail for the block | VDD 0.90%, VSS 0.70% (6.27 and 4.88 mV), 56.3 mW | none | power, ir with `signoff/honeyguide_dpd_mbist.toml` |
| Reset values | `LAMBDA_N` 8, `LOOP_DELAY` 6 | 8 and 6, in the RTL | 8 and 6, by a metal-only change | bench, `reset_values`, `reset_adapt` |
| Sample interval | at most 20 cycles | 20 | 20 | bench, `workload` |
| Latency, every sample and both bands | exactly 64 cycles | 64 to 64 | 64 to 64 | bench; own check on the final netlist |
| RLS iteration | at most 1,000 cycles | 315 (371 with a reload; 822 at 20 terms, 721 with a reload) | the same | bench, `workload`; engine unit bench |
| Setup, SS 0.63 V 100 C, 5% OCV, 813.8 ps | slack >= 0 | +39.9 ps (func), +515.2 ps (shift and capture) | +34.3 ps (func), +562.3 ps | slack |
| Hold at SS, TT and FF | slack >= 0 | +10.9 ps at FF, +27.3 ps at SS, in every mode | +11.4 ps at FF, +28.7 ps at SS | slack |
| Placed timing before the clock tree | within 5% of the period (40.7 ps) | 0.0 ps | -40.7 ps (release 2.1) | flow, `runs/mbist-3.0.rst` |
| Worst setup into and out of a macro at SS | positive | into 37.4 ps (matrix bank 3), out of 80.6 ps (matrix bank 1) | 130.2 ps and 361.7 ps | `make macro-slack` |
| West ports, 529 ps in and out | met | met | met | slack, sdc |
| Observation input, 366 ps | met | met | met | slack, sdc |
| Register port, 1.6 ns | met | met | met | slack, sdc |
| Port registers near the mean clock arrival | 5% of the period (40.7 ps) | 26.8 ps in func (`obs_pin_q[0]`) | 8.9 ps | clocks |
| Sinks per register | at most 24 | at most 22 | at most 22 | own check, final netlist |
| SLVT share | at most 32% of cells | 13.3% | 16.2% | own check, final netlist |
| Die area | at most 32,600 um2 | 32,596 um2 (212.544 x 153.360 um) | the same | goals |
| Starting utilization | 54% (requirements) | 54.95% at the floorplan, 55.4% after placement (in release 2.2's core it would be 55.74%) | 54.24% | own checks |
| Static IR drop per rail, workload | at most 3% for block and SoC together, at most 1.5% for the block | VDD 0.98%, VSS 0.70% (6.89 and 4.94 mV) | VDD 1.01%, VSS 0.70% | ir; goals |
| Clock-domain crossings | each listed with its scheme | 12 of 12 items pass | 10 of 10 | crossings |
| DRC, LVS, router violations | none | 0, pass, 0 | 0, pass, 0 | drc, lvs, routing |
| Equivalence of the netlists | equal | final to synthesized proved; to RTL but for 1,878 of 13,917 next states, which 64 random runs of 20,000 cycles cover | final to the patched RTL's synthesis proved | equiv, rtl |
| Cells | about 50,000 (estimate of the requirements); a ceiling of 100,000 synthesized in the limits | 72,420 synthesized, 82,722 placed | 69,284 synthesized, 79,127 placed | size, placement |
| SRAM macros | eight | seven (one lane needs one coefficient memory) | seven | layout |
| Power, typical workload | | 65.9 mW, 41.4 mW of it in the SRAMs (estimate) | 65.3 mW | power |
| Testbench | | 12 runs (16 of 16 items); 99.7% of lines, 99.3% of branches; mutants 27 of 30 and 18 of 20 | 9 runs | bench, coverage, mutants |

## Closed and open

Closed for release 3.0: everything that `runs/mbist-3.0.rst` and
`runs/release-3.0.rst` record. That is the self-test's specification and its
review (rows M1 to M14, the seventh review in `doc/design_review.rst`), the
RTL frozen at `cbfb52a`, the bench's three new runs with faults planted in
the macro models, the collars placed by their macros, the core that takes in
the north margin and starts at 54.95%, the routed ECO's slew round, the drop
analysed again with the test's activity, and the whole sign-off at the
release bars with `signoff/pending` empty.

Open, and known limits:

- The requirements start the floorplan at 54% utilization within a point.
  The self-test adds 465 um2 of cells, so in release 2.2's core cells and
  macros would fill 55.74%, and the specification's `die_area_um2` of
  32,600 um2 holds the die. Release 3.0 takes the pinless north margin into
  the core and starts at 54.95%, 0.05 points inside the bar; a netlist that
  grows by another 16 um2 of cells needs a larger die.
- The north-margin layout first failed slew at matrix bank 0's collar: the
  route took a clock leaf and six data nets round the macro (72.3 ps at TT
  against 60, and 0.40 ns against 0.32). The routed ECO's new slew round
  repairs such pins; its clock limit of 65 ps at SS stands for the
  sign-off's 60 ps at TT by a ratio measured on this layout only
  (`runs/mbist-3.0.rst`, section Slew at matrix bank 0's collar).
- Setup at SS is +39.9 ps, 5.6 ps more than release 2.2's +34.3 ps; the
  worst path is now in the basis generator
  (`u_basis_generator.u_upper.b_last_i[1][4]` to `second_qi_low[23]`). Hold
  at FF is +10.9 ps, 0.5 ps less than release 2.2's +11.4 ps, on a scan
  input (`u_core_control.cmd_response[61]` to
  `u_rls_update_engine.tap_x1_i[55]/SI`): the flow repairs hold to a 12 ps
  margin and ends at +12.1 ps on its own extraction, and the sign-off reads
  1.2 ps less.
- The port registers' clock arrivals spread 26.8 ps from their mean in func
  at SS (`u_capture_buffer.obs_pin_q[0]`, 26.8 ps late), within the 40.7 ps
  bar but three times release 2.2's 8.9 ps; the observation input's budget
  of 366 ps is met. The tree was not balanced for it again.
- The collars' multiplexers and comparators take margin at the macros:
  into matrix bank 3 the worst setup is 37.4 ps against 480.0 ps in
  release 2.2 (`runs/mbist-3.0.rst`). The collar regions leave 132 tracks of
  global-route overflow in the channels beside the pin edges, which the
  detailed router resolves.
- The bench measures the self-test from the ports, so its figure (15,532
  cycles) is an upper bound of the specified 15,488. A start whose `reg_ack`
  a configuration reset cuts off is not in the bench. Two lanes (macro 7)
  were simulated only by the RTL's unit bench.
- The pass bits and the failure record of the self-test have no reset, by
  the specification, so that a core reset never tears a read. They are
  unknown until the first test in a four-state simulation, and every read
  of them is qualified.
- At-speed capture is not constrained: a transition test needs the SoC's
  on-chip clock controller (specification, Test modes). The memory test is
  the self-test's March C-, which does not cover every fault class of the
  macros (no retention or address-decoder delay test).
- Placed timing meets the 5% bar only after a setup repair before the
  placement's legalization (`flow/placed_repair.tcl`); the timing-driven
  placement alone read -40.9 ps.
- The power grid's M6 and M7 straps are 0.288 um wide, so that the kit's
  wide supply vias fit them. V5.M6.AUX.2 still marks every V5 cut under a
  horizontal M6 wire; the stock markers remain, which the sign-off does not
  judge (`runs/grid-2.0.rst`).
- The feed nodes of the drop analysis sit inside their boxes because the M7
  straps start at set points below the core (`doc/flow.rst`, Power grid). A
  new outline, another SoC strap pitch or a mirrored placement needs the
  floorplan check and its own analysis (`doc/integration.rst`, Supply).
- The SRAMs have typical-only timing models, so every path, power figure and
  drop that touches them is an estimate. The power and drop analyses give
  each macro its Liberty power plus the specification's 2.5, 2 or 1 mW, where
  the requirements assume the specification's figures alone
  (`doc/design_review.rst`, row G1).
- The spare flops are on no scan chain, and the sign-off's equiv and rtl
  checks neither count nor name them (`runs/spares-trial.rst`).
- The GDS writer stamps each run's time into the file, so GDS files are
  compared by `scripts/gds_digest.py` with those dates set to zero.
- The block runs one kernel lane (`LANES = 1`, ten terms per band), so it has
  seven SRAM macros instead of eight. The requirements estimate about 50,000
  cells; the specification's limits set a ceiling of 100,000 synthesized
  cells; the block synthesizes to 72,420 standard cells.
- Where the specification's limits misstate or omit the requirements: the
  die area fixes release 2.0's outline, which leaves release 3.0's netlist
  only 0.05 points of the requirements' start (above); the macro power of the limits is added to each macro's
  Liberty power instead of standing for it; the limits have no port entries
  for the scan ports in functional mode, the functional ports in shift and
  capture, the reset pins in capture or the drivers of the clock, reset and
  test ports, which `signoff/honeyguide_dpd.common.toml` adds; and the
  requirements' eight SRAMs assume two lanes.
- Five mutants survive; each is shown equivalent to the design by a short
  argument whose properties `tb/prove_survivors.py` proves by k-induction
  (`tb/README.rst`).
- The sign-off's RTL check proves most register next states and leaves the
  rest (mostly in the lane's products) to 64 random runs of 20,000 cycles,
  which found no difference.
- ASAP7 has no sign-off DRC deck beyond the flow's, and the markers in rules
  that stock blocks break too are not judged. LVS traced metal and vias to
  the cells' pins without device extraction, and the SRAMs are black boxes.

## Build and test

The test command, which CI runs, is:

    make ci

It runs the model's tests, the check that the case files are what their
generator writes, the proofs of the surviving mutants, the sign-off's
`lock`, `design`, `bench`, `mutants` and `coverage` checks, synthesis and the
layout flow through global placement with the floorplan, scan and constraint
checks, the equivalence proof of the placed netlist against the RTL, and the
early sign-off run on the placed design. From a fresh clone of `ce7eabc`
with an empty build folder and an empty HOME, `.ci/run` passed in 12.6
minutes (756 s).

`make` builds everything from the committed files: the routed layout, its
views and the picture, in about 4 minutes on four threads (3 min 38 s in
the release run of `584f72f`). `make signoff` also runs the own netlist
checks on the final netlist, then the whole sign-off at four jobs with the
self-test's power and drop analysis beside it, in about 41 minutes with a
peak of 19.4 GB of memory in use on the whole machine (the same run). `make signoff SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`; `SIGNOFF_FLAGS=--release` applies the release bars.
Other targets: `synth`, `unit-cells` (cells and registers per unit),
`floorplan`, `place`, `cts`, `grt`, `route` (with the ECO), `final`, `views`,
`macro-slack` (setup at SS into and out of each macro),
`signoff-mbist-power`, `scan-enable-report`, `checks`, `checks-bad`,
`check-views`, `check-views-bad`, `cases`, `clones` and `mutant-proofs`.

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
| `signoff/` | sign-off configurations (the block, and its power and drop with the self-test's activity), the locked limits, feed points and the pending list |
| `runs/` | the run table, the sign-off record `signoff.csv` and a record of each run that decided something |
