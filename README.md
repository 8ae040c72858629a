# Honeyguide-DPD

Honeyguide-DPD is the spur-band digital predistorter of a carrier-aggregation
transceiver. Every 20 cycles of its 1228.8 MHz core clock it takes one sample
of two component carriers, builds a decomposed piecewise Volterra basis for
the upper and lower third-order spur bands, filters it with adaptive
coefficients and returns one 16-bit I/Q correction per band exactly 64 cycles
later. In the background it captures carriers, corrections and the observed
residual, and a recursive least squares engine refines the coefficients. The
block is hardened flat on ASAP7 in a fixed outline of 240.192 x 172.800 um.

![Routed layout](doc/layout.png)

The picture is the released layout, made by `make views` at `2f1ac53`.

**Status: signed off.** Release 1.1 (`2f1ac53`) gives SIGNOFF PASS at the
sign-off's release bars, from a clean clone with an empty build folder
(`runs/release-1.1.rst`), and `signoff/pending` is empty. It keeps the RTL,
the netlist's function, the outline, the pins and the macro positions of
release 1.0 and changes the power grid, so that the block takes at most half
of the 3% static drop and leaves the other half to the SoC's grid
(`runs/grid-1.1.rst`).

## Targets and results

Every figure of release 1.1 comes from its release run
(`runs/release-1.1.rst`, commit `2f1ac53`), and every figure of release 1.0
from `runs/release-1.0.rst` (commit `a2a894f`). The last column names the
sign-off check, or the project's own check that `make signoff` runs first.

| Target | Limit | Release 1.1 | Release 1.0 | Source |
|---|---|---|---|---|
| Sample interval | at most 20 cycles | 20 | 20 | bench, `workload` |
| Latency, every sample and both bands | exactly 64 cycles | 64 to 64 | 64 to 64 | bench; own check on the final netlist |
| RLS iteration | at most 1,000 cycles | 216 | 216 | bench, `workload` |
| Setup, SS 0.63 V 100 C, 5% OCV, 813.8 ps | slack >= 0 | +7.9 ps (func), +553.4 ps (shift) | +10.5 ps (func), +556.1 ps (shift) | slack |
| Hold at SS, TT and FF | slack >= 0 | +7.6 ps at FF, +15.7 ps at TT, +20.1 ps at SS | +10.0 ps at FF, +15.9 ps at TT, +22.8 ps at SS | slack |
| West ports, 529 ps in and out | met | met | met | slack, sdc |
| Observation input, 366 ps | met | met | met | slack, sdc |
| Register port, 1.6 ns | met | met | met | slack, sdc |
| Port registers near the mean clock arrival | 30 ps | 8.4 ps | 8.9 ps | clocks |
| Clock insertion, `clk_core` at SS | | 309.9 ps, skew 29.0 ps | 311.6 ps, skew 24.3 ps | clocks |
| Sinks per register | at most 24 | at most 24 | at most 24 | own check, final netlist |
| SLVT share | at most 32% of cells | 13.2% | 10.1% | own check, final netlist |
| Starting utilization | 54% | 54.0% at the floorplan, 56.8% routed | 54.0% at the floorplan, 56.7% routed | own check; size |
| Die area | at most 41,510 um2 | 41,505 um2 (240.192 x 172.800 um) | 41,505 um2 | goals |
| Static IR drop per rail | at most 3% for block and SoC together, at most 1.5% for the block | VDD 1.19%, VSS 0.65% (8.3 and 4.55 mV) | VDD 2.71%, VSS 1.49% | ir; goals |
| Clock-domain crossings | each listed with its scheme | 7 of 7 items pass | 7 of 7 items pass | crossings |
| DRC, LVS, router violations | none | 0, pass, 0 | 0, pass, 0 | drc, lvs, routing |
| View checks | within 3 ps | 0.82 ps SS, 0.27 ps FF | 0.77 ps SS, 0.29 ps FF | own check, `make check-views` |
| Equivalence of the netlists | equal | final to synthesized proved; synthesized to RTL proved but for 3,196 of 53,488 points, which 64 random runs of 20,000 cycles cover | final to synthesized proved; synthesized to RTL proved but for 3,205 of 53,582 points, which 64 random runs of 20,000 cycles cover | equiv, rtl |
| Cells | about 100,000 planned (original estimate about 50,000) | 102,697 synthesized, 114,357 placed | 102,697 synthesized, 114,017 placed | size |
| SRAM macros | eight | seven (one lane needs one coefficient memory) | seven | layout |
| Power, typical workload | | 66.8 mW, 41.4 mW of it in the SRAMs (estimate) | 66.5 mW, 41.4 mW of it in the SRAMs (estimate) | power |
| Testbench | | 99.7% of lines, 99.2% of branches; mutants 28 of 30 and 19 of 20 | 99.7% of lines, 99.2% of branches; mutants 28 of 30 and 19 of 20 | coverage, mutants |

## Closed and open

Closed: the specification and all three design reviews, the bit-exact
reference model, the RTL (frozen at `61e1ce3`), the self-checking testbench
(seven runs), constraints for both modes, synthesis, the fixed floorplan, the
power grid of release 1.1, scan, clock tree, routing, the timing ECO on the
routed database, GDS and the hand-off views, the fanout clone record
(`runs/fanout-clones.rst`, whose "before" placement `make clones` rebuilds from
its commit) and the integration notes (`doc/integration.rst`). The sign-off
command passes every check and `signoff/pending` is empty. The project's own
checks pass on the final netlist: latency of exactly 64 cycles, at most 24
sinks per register, SLVT share, utilization, the fixed outline, a supply via
under every feed point, no unknown control output after reset and scan shift
through all 12 chains. The view checks pass on the released views.

Open, and known limits:

- Nothing is pending at the sign-off. The items below are limits that a
  user of the block should know.
- The block's static drop holds only for the SoC's M8 straps at the assumed
  offsets, and the analysis leaves out the 22 VSS feed points of one row, so
  the VSS figure is pessimistic (`doc/integration.rst`, Supply and Placement
  rules).
- The SRAMs have typical-only timing models, so every path, power figure and
  drop that touches them is an estimate. The power and drop analyses give
  each macro its Liberty power plus the specification's 2.5, 2 or 1 mW
  (41.4 mW for the seven), where the requirements assume the specification's
  figures alone (14 mW). With those alone, release 1.0 would have read 0.77%
  on VDD (`doc/design_review.rst`, row G1).
- Setup at SS and hold at FF keep less margin than in release 1.0 (see the
  table), because the wider M6 straps moved horizontal wiring to M4 and M2.
- There are no capture-mode constraints (a change of `scan_en` is not timed)
  and no memory test.
- The block holds about twice the original estimate of 50,000 cells, most of
  it in the update engine, and runs one kernel lane (`LANES = 1`, ten terms
  per band), so it has seven SRAM macros instead of eight
  (`doc/spec.rst`, Size; `runs/trial-synthesis.rst`).
- Where the specification's limits misstate or omit the requirements:
  `cells = 100000` is the planned size from the trial synthesis, not the
  requirements' estimate; the macro power of the limits is added to each
  macro's Liberty power instead of standing for it; the limits have no port
  entries for the scan ports in functional mode, the functional ports in
  shift mode or the drivers of the clock, reset and test ports, which
  `signoff/honeyguide_dpd.toml` adds (40% of the clock for the scan ports in
  func mode, 4 ns in shift, BUFx2 drivers); and the requirements' eight SRAMs
  assume two lanes.
- Three mutants survive; each is shown equivalent to the design by a short
  argument whose properties `tb/prove_survivors.py` proves by k-induction
  (`tb/README.rst`). Flips of the low bits of the reciprocal seed table are
  seldom seen by the bench.
- The sign-off's RTL check proves most register next states and leaves the
  rest (mostly in the lane's products) to 64 random runs of 20,000 cycles,
  which found no difference.
- From a random start state some RTL assertions fire at time 0, before reset
  acts (RTL simulation only; `tb/README.rst`).
- ASAP7 has no sign-off DRC deck beyond the flow's: the deck ran on 90 of the
  die's 450 windows, and 76,527 markers in rules that stock blocks break too
  are not judged, most of them in the rules that want each V5 and V6 cut as
  wide as its wire. LVS traced metal and vias to the cells' pins without
  device extraction, and the SRAMs are black boxes.

## Build and test

The test command, which CI runs, is:

    make ci

It runs the model's tests, the proofs of the surviving mutants, the sign-off's
`lock`, `design`, `bench`, `mutants` and `coverage` checks, synthesis and the
layout flow through global placement with the floorplan, scan and constraint
checks, the equivalence proof of the placed netlist against the RTL, and the
early sign-off run on the placed design.

`make` builds everything from the committed files up to the routed layout,
its views and the picture, in about eight minutes. `make signoff` also runs
the own netlist checks and then the whole sign-off, in about 90 minutes with
about 21 GB of memory in use on the whole machine at its peak
(`runs/signoff-5.rst`). `make signoff SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars. Other targets:
`synth`, `floorplan`, `place`, `cts`, `grt`, `route` (with the ECO), `final`,
`views`, `checks`, `checks-bad`, `check-views`, `check-views-bad`, `clones`.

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
