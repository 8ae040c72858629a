# Honeyguide-DPD

Honeyguide-DPD is the spur-band digital predistorter of a carrier-aggregation
transceiver. Every 20 cycles of its 1228.8 MHz core clock it takes one sample
of two component carriers, builds a decomposed piecewise Volterra basis for
the upper and lower third-order spur bands, filters it with adaptive
coefficients and returns one 16-bit I/Q correction per band exactly 64 cycles
later. In the background it captures carriers, corrections and the observed
residual, and a recursive least squares engine refines the coefficients. The
block is hardened flat on ASAP7 with eight SRAM macros.

![Placed layout](doc/layout.png)

**Status: not signed off.** The RTL, model and testbench are complete and
pass; the layout has reached detailed placement. See [Status](#status).

## Targets and results

Figures come from the run named in the last column. "Bench" is
`signoff run signoff/honeyguide_dpd.toml --only lock,design,bench` at commit
`0eba94e`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sample interval | at most 20 cycles | 20 | bench, `workload` |
| Latency, every sample and both bands | exactly 64 cycles | 64 to 64 | bench, `workload` |
| RLS iteration | at most 1,000 cycles | 216 | bench, `workload` |
| Setup at SS 0.63 V 100 C, 5% OCV, clk_core 813.8 ps | WNS >= 0 | not yet measured after routing | |
| Hold at SS and FF | >= 0 | not yet measured | |
| West port budget | 529 ps in and out | not yet measured | |
| Observation input | 366 ps | not yet measured | |
| Register port | 1.6 ns | not yet measured | |
| Sinks per register | at most 24 | not yet measured | |
| SLVT share | at most 32% of cells | 19.6% after synthesis (two lanes) | flow trial |
| Static IR drop | at most 3% per rail | not yet measured | |
| Cells | about 50,000 | 97,188 after synthesis | runs/trial-synthesis |

## Status

Closed: the specification and its review, the bit-exact reference model,
all RTL units at full size (`LANES = 1`, see below), the self-checking
testbench with its seven runs, constraints for both modes, synthesis and a
designed floorplan through detailed placement.

Open: clock tree, routing, the full sign-off and the project's own netlist
checks. `signoff/pending` lists every sign-off item that fails.

The design holds about twice the 50,000 cells that the requirement estimates,
mostly in the update engine (about 61,000 cells with its two pipelined
multiply-accumulate units and its vector stores). `LANES = 1` is the count
nearest the estimate (97,188 cells against 113,098 with two lanes), so the
block runs ten terms per band, as the requirement allows.

## Build and test

The test command, which CI runs, is:

    make ci

It runs the model's tests, the sign-off's `lock`, `design` and `bench`
checks, synthesis and the layout flow through global placement with its
floorplan and constraint checks, and the early sign-off run on the placed
design.

Other targets: `make synth`, `make floorplan`, `make place`. `build/` holds
every result; make it a link to a folder outside the checkout if you like.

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
| `tests/` | model tests, generated cases, unit benches |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan, pins, power grid, scan and placement scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
