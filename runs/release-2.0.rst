Release 2.0
===========

Release 2.0 is commit ``9c2de05``. It replaces the update engine of release 1.1 by the time-shared
engine (``runs/engine-2.0.rst``; RTL frozen at ``ae6e949`` with one later fix, ``1c7aac6``), lays the
block out again in the outline of 212.544 x 153.360 um derived from the new area, and brings a power
grid of 0.288 um straps for the kit's wide supply vias (``runs/grid-2.0.rst``), whose M7 straps start
where every feed point of the drop analysis has its node at the centre of its box. The flow repairs
setup to 20 ps and hold to 12 ps after the clock tree (``runs/placement-spread.rst``). The locked cases
of this release expect the engine's iteration length of 315 cycles in ``UPDATE_MAX``.

The release run cloned that commit into ``/var/cache/honeyguide/rel20/main``, gave it an empty build
folder, and put a copy of the locked files one folder above the clone, where ``signoff lock`` looks for
them. It ran ``make`` (synthesis, the layout flow with the ECO stage, the views and the picture), then
``make signoff SIGNOFF_FLAGS=--release``: the own netlist checks and the whole sign-off at its release
bars. ``make check-views`` followed on the same build. Nothing else ran on the machine meanwhile.

Verdict
-------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
         pass files: 0 of 16 locked files are missing or changed
         pass pending: 0 pending rows are not on the locked list
   PASS  slack        42 of 42 items passed, 759 s
   PASS  ir           2 of 2 items passed, 1258 s
         pass drop/VDD: 1.0531 % (at most 3), 7.37 mV at clkbuf_macro_26979 (12.42, 148.77)
         pass drop/VSS: 0.69971 % (at most 3), 4.9 mV at u_coef_store.u_coef_lane0.u_macro (6.34, 137.088)
         note: static, with ideal supplies: VDD at the 228 points of power.sources; VSS at the 234 points of power.sources
   PASS  bench        11 of 11 items passed, 888 s
   PASS  coverage     13 of 13 items passed, 1082 s
   PASS  gatesim      14 of 14 items passed, 1919 s
   PASS  drc          3 of 3 items passed, 2423 s
         note: 27918 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      5 of 5 items passed, 2713 s
   PASS  goals        6 of 6 items passed, 0 s
         pass bench_update_max_cycles: 315 (at most 1000)
         pass die_area_um2: 32596 (at most 32600)
         pass ir_drop_pct: 1.0531 (at most 1.5)
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=69412 die_area_um2=32596 cell_area_um2=11602 power_mw=65.616 setup_slack_ns=0.040385 hold_slack_ns=0.011327 ...
   SIGNOFF PASS honeyguide_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other 20 checks (placement, size, grid, structure, design, crossings, lvs, equiv, parasitics,
electrical, corners, power, rtl, macros, constrained, exceptions, clocks, sdc and routing) passed as
well. ``signoff/pending`` was empty, and ``report.json`` marks the run as a release run. The bench ran
all 11 runs of the locked cases, and coverage reached 99.73% of lines and 99.29% of branches. The
mutant check caught 27 of 30 mutants and 18 of 20 in control logic; the five survivors are the five
that ``tb/prove_survivors.py`` proves equivalent (``tb/README.rst``). The record check compared every
figure of ``runs/signoff.csv``, which the recorded run of the same layout wrote, with this run.

Own checks
----------

.. code-block:: text

   PASS latency tx_corr_valid: 40 pulses for 40 samples, 64 to 64 cycles
   PASS latency upper band: 64 to 64 cycles over 40 samples (0 alike their predecessor), 40 non-zero
   PASS latency lower band: 64 to 64 cycles over 40 samples (0 alike their predecessor), 40 non-zero
   PASS fanout: 13266 register outputs, 0 over 24 sinks, largest 22 (u_basis_generator.u_upper.b_last_q[1][15]$_SDFF_PP0_)
   PASS slvt: 15.21 % of cells (limit 32 %)
   PASS utilization: 53.89 % at the floorplan (start 54 %, within 1 points)
   PASS die 212.544 x 153.360 um, 32596 um2 (fixed outline 212.544 x 153.360 um)
   PASS VDD: 228 of 228 feed boxes hold a mesh node of the drop analysis
   PASS VDD: every node at least 72 nm inside its feed box, the smallest 144 nm at (6.210, 6.250)
   PASS VSS: 234 of 234 feed boxes hold a mesh node of the drop analysis
   PASS VSS: every node at least 72 nm inside its feed box, the smallest 144 nm at (3.510, 18.750)
   PASS 11 chains on clk_core, [1158, 1158, 1158, 1158, 1158, 1161, 1158, 1158, 1158, 1158, 1159] flops
   PASS 1 chains on clk_cfg, [520] flops
   PASS xprop control outputs: 4 of 4 known in every sample after reset, over 14 correction strobes, ...
   PASS scan: 13262 of 13262 scan flops on the 12 chains, 4 other flops (the two reset synchronizers)
   checks: 7 passed, 0 failed
   PASS views lef: 0 differences (tolerance 1 nm)
   PASS views timing SS: largest difference 0.42 ps (limit 3.0 ps), 0 failures
   PASS views timing FF: largest difference 0.28 ps (limit 3.0 ps), 0 failures
   PASS views sdc: no warning or error

The drop analysis's own output agrees with the floorplan check: in its current report, the M7 node of
every one of the 228 VDD and 234 VSS feed boxes lies at the box centre.

The first block is ``make checks`` on the final netlist, which ``make signoff`` runs before the sign-off
command; the second is ``make check-views`` on the views of the same build.

Time and memory
---------------

The whole run took 50 minutes, from the start of ``make`` at 17:46 to the verdict at 18:36: 3.5
minutes for ``make`` (synthesis, layout, views and picture on four threads) and 46.5 minutes for
``make signoff``, of which the own netlist checks took about 1.5 and the sign-off command at four jobs
the rest. ``make check-views`` took 36 seconds more. The memory in use on the whole machine, sampled
every 5 seconds, peaked at 16.3 GB (of 48 GB); the largest single process reached 7.8 GB. Release 1.1
took 87 minutes at 114,000 cells (``runs/release-1.1.rst``).

Reproduction
------------

The release build's final DEF is the same byte for byte as that of the recorded sign-off run on main
(``signoff-2.0`` in ``runs/table.rst``, built from the committed files of ``f4360b2``, which
``9c2de05`` leaves unchanged for the build): SHA-256 ``b2508bcaeb9a6c00...`` for both. The GDS has the
same size and records and differs only in the dates of its library and cell headers. The layout
picture that the release build made equals the committed ``doc/layout.png``.

Figures against releases 1.1 and 1.0
------------------------------------

Release 1.0 is ``runs/release-1.0.rst`` (commit ``a2a894f``), release 1.1 ``runs/release-1.1.rst``
(``2f1ac53``). Release 1.1 kept the RTL of release 1.0, so both have the same cells per unit.

==============================  ======================  ======================  ======================
Figure                          release 1.0             release 1.1             release 2.0
==============================  ======================  ======================  ======================
Setup, func SS                  +10.5 ps                +7.9 ps                 +40.4 ps
Setup, func TT and FF           .                       .                       +116.3 and +157.1 ps
Setup, shift SS                 +556.1 ps               +553.4 ps               +554.6 ps
Hold, func FF                   +10.0 ps                +7.6 ps                 +11.3 ps
Hold, func TT                   +15.9 ps                +15.7 ps                +18.3 ps
Hold, func SS                   +22.8 ps                +20.1 ps                +30.7 ps
Port registers from the mean    8.9 ps                  8.4 ps                  9.5 ps
Clock latency, clk_core SS      311.6 ps                309.9 ps                199.5 ps
Clock skew, clk_core SS         24.3 ps                 29.0 ps                 21.3 ps
Clock latency, clk_cfg SS       228.7 ps                253.7 ps                148.3 ps
Static drop VDD                 2.71% (19.0 mV)         1.19% (8.3 mV)          1.05% (7.37 mV)
Static drop VSS                 1.49% (10.4 mV)         0.65% (4.55 mV)         0.70% (4.90 mV)
Feed points with a node, VDD    .                       154 of 154              228 of 228
Feed points with a node, VSS    .                       132 of 154              234 of 234
Smallest node margin in box     .                       none on one VSS row     144 nm VDD, 144 nm VSS
Power at TT, workload           66.53 mW                66.76 mW                65.62 mW
  SRAM macros (estimate)        .                       41.4 mW                 41.4 mW
  registers                     .                       11.4 mW                 10.5 mW
  combinational cells           .                       9.1 mW                  9.3 mW
  clock network                 .                       4.9 mW                  4.4 mW
  leakage, within the above     .                       1.1 mW                  1.06 mW
Synthesized cells (sign-off)    102,697                 102,697                 69,412
Placed cells                    114,017                 114,357                 78,509
Registers                       17,229                  17,229                  13,266
Cell area (sign-off)            16,549 um2              16,581 um2              11,602 um2
Die area                        41,505 um2              41,505 um2              32,596 um2
Routed utilization              56.7%                   56.8%                   56.7%
SLVT share                      10.1%                   13.2%                   15.2%
Wire length                     620,999 um              620,159 um              425,895 um
Stock DRC markers               34,237 (90 windows)     76,527 (90 windows)     27,918 (71 windows)
RTL points left to random runs  3,205 of 53,582         3,196 of 53,488         1,888 of 40,620
Mutants caught                  .                       28 of 30, 19 of 20      27 of 30, 18 of 20
View checks, SS and FF          0.77 and 0.29 ps        0.82 and 0.27 ps        0.42 and 0.28 ps
RLS iteration, workload         216 cycles              216 cycles              315 cycles
Sign-off run time               .                       78 minutes              45 minutes
==============================  ======================  ======================  ======================

Setup at SS gained 32.5 ps on release 1.1 and 29.9 ps on release 1.0, and hold at FF 3.7 ps and
1.3 ps. Against the last whole run before this release (``runs/grid-2.0.rst``, +19.5 ps and +9.6 ps)
both rose: the grid change moved the placement a little and the margins with it (to +16.8 ps and
+9.3 ps), and the raised repair margins then put both above their earlier values. The SLVT share rose
from 12.1% to 15.2% with the setup margin, for the same power within 0.01 mW. The drop rose on VDD
from 1.02% to 1.05% with the straps moved 0.13 um onto the feed rows; it stays within the block's 1.5%.
The stock markers rose from 27,489 to 27,918 with the router's new wiring; the deck's V5.M6.AUX.2 marks
the V5 cuts as before (``runs/grid-2.0.rst``).

Cells and registers per unit
----------------------------

From ``runs/engine-2.0.rst``, by one synthesis setting with the unit borders kept (``make unit-cells``,
SS, one lane, four threads), release 1.1 and 1.0 at ``2f1ac53`` against release 2.0 at ``ae6e949``.
The release's flat netlist (RTL ``1c7aac6``) has 69,419 cells with the seven macros.

==========================  ==================  ==================
Unit                        1.0 and 1.1         2.0
==========================  ==================  ==================
Update engine               63,655 / 9,247      30,328 / 5,284
Basis generator             19,726 / 2,679      19,431 / 2,679
Kernel lane                 4,847 / 544         4,829 / 544
Carrier front end           4,010 / 720         4,074 / 720
Term register file          2,133 / 1,312       2,099 / 1,312
Capture buffer              1,696 / 713         1,791 / 713
Register interface          1,517 / 520         1,524 / 520
Core control                1,232 / 446         1,288 / 446
Other units and top cells   3,888 / 1,048       3,840 / 1,048
Total                       102,704 / 17,229    69,204 / 13,266
==========================  ==================  ==================

Open
----

- Placed timing before routing misses the bar of 5% of the period: -57.3 ps against -40.7 ps, on
  ``u_basis_generator.u_lower.first_q_rounded[18]`` and ``[17]`` (-50.8 ps), which the repair after the
  tree closes (flow notes, Results; ``runs/placement-spread.rst``).
- The known limits of the README and of the integration notes stand: typical-only SRAM models, no
  capture-mode constraints or memory test, one lane with seven macros, the limits' misstatements, five
  surviving mutants proved equivalent, part of the RTL check left to random runs, and the stock DRC
  markers that the sign-off does not judge.
