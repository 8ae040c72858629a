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

The picture is the routed layout of the RTL frozen at `61e1ce3`, made by
`make views`.

**Status: not signed off.** No run has yet given SIGNOFF PASS. The first full
sign-off (`runs/signoff-1.rst`) failed four checks. On the frozen RTL the
crossings and the IR drop now pass, and the timing checks pass every item on
the committed layout (`runs/signoff-2.rst`); a whole run of the committed
layout with `--record` has not been made. `signoff/pending` lists what stays
open.

## Targets and results

Figures come from the run named in the last column (records in `runs/`).
"timing" is the sign-off's slack, clocks, electrical and constraint checks on
the committed layout (commit `5b20813`); "full-2" the whole run on the layout
just before it; "signoff-1" the first whole run (RTL `6db42dd`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sample interval | at most 20 cycles | 20 | bench, `workload` |
| Latency, every sample and both bands | exactly 64 cycles | 64 to 64 | bench; own check on the routed netlist |
| RLS iteration | at most 1,000 cycles | 216 | bench, `workload` |
| Setup, SS 0.63 V 100 C, 5% OCV, 813.8 ps | slack >= 0 | +11.8 ps (func), +553 ps (shift) | timing |
| Hold at SS, TT and FF | slack >= 0 | +2.5 ps at FF, +19.9 ps at SS | timing |
| West ports, 529 ps in and out | met | met (slack, sdc) | timing |
| Observation input, 366 ps | met | met | timing |
| Register port, 1.6 ns | met | met | timing |
| Port registers near the mean clock arrival | 30 ps | 8.2 ps | timing |
| Sinks per register | at most 24 | at most 24 | own check, committed layout |
| SLVT share | at most 32% of cells | 10.4% | own check, committed layout |
| Static IR drop per rail | at most 3% | VDD 2.71%, VSS 1.49% | full-2 |
| Clock-domain crossings | each listed with its scheme | 7 of 7 items pass | full-2 |
| DRC, LVS, router violations | none | 0, pass, 0 | signoff-1, full-2 |
| Cells | about 50,000 | 102,585 synthesized, about 114,000 placed | synthesis of `61e1ce3` |
| SRAM macros | eight | seven (one lane needs one coefficient memory) | layout |
| Power, typical workload | | 66.7 mW, 41.4 mW of it in the SRAMs | signoff-1 |

## Status

Closed: the specification and both design reviews, the bit-exact reference
model, every RTL unit at full size, the self-checking testbench (seven runs,
99.7% of lines and 99.2% of branches, 28 of 30 and 19 of 20 mutants caught),
constraints for both modes, synthesis, floorplan, scan, clock tree, routing,
GDS and the hand-off views (LEF, Liberty at SS and FF, SDC, SPEF, netlist).
The own netlist checks (latency, fanout, SLVT share, utilization, unknown
outputs after reset, scan shift through all 12 chains) pass on the committed
layout. The RTL is frozen at `61e1ce3` (`doc/spec.rst`).

Open: a whole sign-off run of the committed layout with `--record`, which
writes `runs/signoff.csv` and judges the `rtl` check on the frozen RTL (it
failed on the block exponents of RTL `6db42dd`); both stand in
`signoff/pending`. Hold at FF has 2.5 ps of margin, at SRAM inputs.

The design holds about twice the 50,000 cells that the requirement estimates,
most of it in the update engine (two pipelined complex multiply-accumulate
units and the vector stores). `LANES = 1` is the count nearest the estimate
(96,868 cells against 111,618 with two lanes at the trial synthesis,
`runs/trial-synthesis.rst`), so the block runs ten terms per band, as the
requirement allows, and has seven SRAM macros instead of eight.

## Build and test

The test command, which CI runs, is:

    make ci

It runs the model's tests, the sign-off's `lock`, `design`, `bench`,
`mutants` and `coverage` checks, synthesis and the layout flow through global placement with
the floorplan, scan and constraint checks, the equivalence proof of the placed
netlist against the RTL, and the early sign-off run on the placed design.

`make` builds everything from the committed files up to the routed layout, its
views and the picture; `make signoff` also runs the own netlist checks and the
full sign-off (about 80 minutes and up to 20 GB). Other targets: `synth`,
`floorplan`, `place`, `cts`, `route`, `final`, `views`, `checks`.

The project needs the `signoff` command installed on the machine, which is the
project's sign-off, the ASAP7 platform of OpenROAD-flow-scripts in
`FLOW_HOME`, Verilator and Python 3.11 with `pytest` (see `requirements.txt`).
The synthesis, layout, simulation and equivalence programs and how each step
uses them are listed in [tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, floorplan and flow notes |
| `model/` | bit-exact reference model in Python |
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them |
| `sim/` | simulation models of the SRAM macros |
| `tb/` | top-level testbench and its run table |
| `tests/` | model tests, generated cases, unit benches, netlist-check benches |
| `constraints/` | SDC for the functional and scan shift modes, and the layout's additions |
| `flow/` | floorplan, pins, power grid, scan, clock tree and layout scripts |
| `scripts/` | own checks, floorplan check, generators |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs |
| `signoff/` | sign-off configuration, the locked limits, feed points and the pending list |
| `runs/` | the run table and a record of each run that decided something |
