Release 2.1
===========

Release 2.1 is commit ``2d66035``. It keeps the RTL and netlist of release 2.0 and adds a scan capture
mode to the sign-off, in which ``scan_en`` switches and the reset pins act through their test bypass
(specification, Test modes; ``constraints/capture.sdc``), a designed buffer tree for the scan enable,
and 858 spare cells for metal-only changes (``doc/flow.rst``, Scan enable tree and Spare cells). The
flow's own SDC times and repairs the test paths of capture from the clock tree step on, and the tree
builder is held to the SLVT buffers of release 2.0 (``runs/capture-2.1.rst``). The locked limits of
this release add the capture mode to the tester clock and the scan port budgets and give ``scan_en``
a budget of 0 to 4 ns in capture.

The release run cloned that commit into ``/var/cache/honeyguide/rel21/main``, gave it an empty build
folder, and put a copy of the locked files one folder above the clone, where ``signoff lock`` looks for
them. It ran ``make`` (synthesis, the layout flow with the ECO stage, the views and the picture), then
``make signoff SIGNOFF_FLAGS=--release``: the own netlist checks and the whole sign-off at its release
bars. ``make check-views`` and ``make scan-enable-report`` followed on the same build. Nothing else
heavy ran on the machine meanwhile.

Verdict
-------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
         pass files: 0 of 16 locked files are missing or changed
         pass pending: 0 pending rows are not on the locked list
   PASS  slack        66 of 66 items passed, 614 s
         pass setup/func/SS: 0.035424 ns (at least 0), tx_in_c1_q[4] to u_carrier_frontend.pin_x1_q[4]$_SDFF_PP0_/D
   PASS  ir           2 of 2 items passed, 1079 s
         pass drop/VDD: 1.0123 % (at most 3), 7.09 mV at clkbuf_macro_25916 (12.312, 148.77)
         pass drop/VSS: 0.69829 % (at most 3), 4.89 mV at u_coef_store.u_coef_lane0.u_macro (6.34, 137.088)
   PASS  exceptions   3 of 3 items passed, 1393 s
   PASS  drc          3 of 3 items passed, 1750 s
         note: 28240 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      5 of 5 items passed, 1957 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=69412 die_area_um2=32596 cell_area_um2=11732 power_mw=65.27 setup_slack_ns=0.035424 hold_slack_ns=0.01137 ...
   SIGNOFF PASS honeyguide_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other checks (placement, size, grid, structure, design, lvs, equiv, crossings, coverage,
parasitics, electrical, corners, power, macros, rtl, routing, bench, constrained, clocks, sdc and
gatesim) passed as well. ``signoff/pending`` was empty, and ``report.json`` marks the run as a release
run. Every mode was timed at SS, TT and FF, 66 slack items in all. The bench ran all 11 runs of the
locked cases, and coverage reached 99.73% of lines and 99.29% of branches. The mutant check caught 27
of 30 mutants and 18 of 20 in control logic; the five survivors are the five that
``tb/prove_survivors.py`` proves equivalent (``tb/README.rst``). The record check compared every
figure of ``runs/signoff.csv``, which the recorded run of the same layout wrote, with this run.

Capture mode
------------

The tester clock is 10 ns on both clock pins. In capture the worst setup is the crossing bound of one
core period, and the worst hold is a shift path, the same endpoints as in the other modes. The paths
that only capture times are well inside:

==========================================  =========  =========  ==========================================================
Path                                        SS         FF         Worst endpoint
==========================================  =========  =========  ==========================================================
Setup, all paths                            +562.4 ps  +695.0 ps  ``u_core_bridge.cmd[107]/D`` (crossing bound)
Hold, all paths                             +28.7 ps   +11.4 ps   ``u_basis_generator.u_lower.second_qi_low[0]/SI`` at FF
``scan_en``, setup                          +5,311 ps  +5,560 ps  ``u_rls_update_engine.u_engine_gate.u_icg/SE``
``scan_en``, hold                           +177.0 ps  +91.6 ps   ``u_term_regfile.read_data[27]/SE`` at FF
Reset pins through the bypass, setup        +4,744 ps  +5,328 ps  ``u_reg_interface.core_rdata[117]/D``
Reset pins at the synchronizers, removal    +79.8 ps   +32.6 ps   ``u_cfg_reset.stage1/SETN``
==========================================  =========  =========  ==========================================================

The ``scan_en`` rows cover its paths to every scan flop's SE pin and every clock gate's test enable.

The crossings check took the reset pins in capture under their own ``other`` entry, and the
``constrained`` check found every crossing bounded, including the enable's way into the ``clk_cfg``
flops.

Scan enable tree
----------------

``make scan-enable-report`` on the release build, with the capture constraints on the flow's own
extraction:

.. code-block:: text

   tree: 908 nets, 6 buffer levels, largest fanout 16
   tree: buffer BUFx4_ASAP7_75t_L 833
   tree: buffer BUFx8_ASAP7_75t_L 53
   tree: buffer BUFx12f_ASAP7_75t_L 18
   tree: buffer BUFx6f_ASAP7_75t_SL 2
   tree: buffer BUFx2_ASAP7_75t_R 1
   tree: buffers 907
   tree: sink SDFH/SE 13262
   tree: sink ICG/SE 55
   tree: insertion delay 232.1 to 347.6 ps (SS)          127.9 to 210.9 ps (FF)
   tree: worst slew 123.3 ps (SS)                         66.2 ps (FF), at u_correction_output.u_transport1_gate.u_icg/SE

The 904 cells of the designed tree (833, 53, 14 and 4) are as the script placed them, the port buffer
is the ``BUFx2`` and the design repair added the two ``BUFx6f`` on long upper nets.

Spare cells
-----------

The floorplan check on the placed layout:

.. code-block:: text

   PASS spares: 66 clusters (grid of 11 x 10 steps: 66), 858 cells, 107.8 um2, 0.96 % of the other standard cells
   PASS spares: every row site within 20.0 um of a cluster (Manhattan), the farthest 19.20 um at (169.614, 64.665)

The 107.8 um2 are 0.99% of the standard cells at the floorplan and 0.92% of the 11,732 um2 that the
sign-off measures on the routed layout. What the sign-off's checks said of them:

* ``placement``: every spare is placed legally, with the taps in reach.
* ``structure``: no finding and no ``[[allow]]`` entry; the check does see the spares, since a copy
  with one spare input untied failed it as undriven (``runs/spares-trial.rst``).
* ``equiv`` and ``rtl``: proved, with the same register counts as release 2.0 (13,266). Neither check
  counts or names the 132 spare flops, whose clocks are tied low.
* ``gatesim``, ``lvs``, ``drc``, ``routing`` and ``electrical`` passed with them in the netlist and the
  GDS, and ``power`` includes their leakage.
* The own scan check lists the 132 spare flops among the flops outside the chains.

Own checks
----------

.. code-block:: text

   PASS latency tx_corr_valid: 40 pulses for 40 samples, 64 to 64 cycles
   PASS fanout: 13266 register outputs, 0 over 24 sinks, largest 22 (u_rls_update_engine.u_mac.a_sum_q[2]$_SDFFE_PP0P_)
   PASS slvt: 16.20 % of cells (limit 32 %)
   PASS utilization: 54.24 % at the floorplan (start 54 %, within 1 points)
   PASS die 212.544 x 153.360 um, 32596 um2 (fixed outline 212.544 x 153.360 um)
   PASS VDD: every node at least 72 nm inside its feed box, the smallest 144 nm at (6.210, 6.250)
   PASS VSS: every node at least 72 nm inside its feed box, the smallest 144 nm at (3.510, 18.750)
   PASS spares: every row site within 20.0 um of a cluster (Manhattan), the farthest 19.20 um at (169.614, 64.665)
   PASS 11 chains on clk_core, [1158, 1158, 1158, 1158, 1161, 1158, 1158, 1158, 1158, 1158, 1159] flops
   PASS 1 chains on clk_cfg, [520] flops
   PASS scan: 13262 of 13262 scan flops on the 12 chains, 136 other flops (spare_c0_r0_dff_0, ...)
   PASS views lef: 0 differences (tolerance 1 nm)
   PASS views timing SS: largest difference 0.42 ps (limit 3.0 ps), 0 failures
   PASS views timing FF: largest difference 0.19 ps (limit 3.0 ps), 0 failures
   PASS views sdc: no warning or error

The first lines are ``make checks`` on the final netlist, which ``make signoff`` runs before the
sign-off command (all seven passed); the last four are ``make check-views`` on the views of the same
build. The 136 flops outside the chains are the 132 spare flops and the four stages of the reset
synchronizers.

Time and memory
---------------

The whole run took 36 minutes, from the start of ``make`` at 23:25:47 to the verdict at 00:01:47:
2.5 minutes for ``make`` (synthesis, layout, views and picture on four threads) and 33.5 minutes for
``make signoff``, the own netlist checks and then the sign-off command at four jobs. ``make check-views`` took 23 seconds more. The memory in use on the whole machine, sampled
every 5 seconds, peaked at 16.9 GB (of 48 GB). Release 2.0 took 50 minutes with a peak of 16.3 GB.

Reproduction
------------

The release build's final DEF is the same byte for byte as that of the recorded sign-off run on main
(``signoff-2.1`` in ``runs/table.rst``, built from the committed files of ``ab8599a``, which
``2d66035`` leaves unchanged for the build): SHA-256 ``f60be7f2875448ca...`` for both. The layout
picture that the release build made equals the committed ``doc/layout.png``, and of the 112 figures of
``report.json`` only the simulator's run time differs between the two runs.

Figures against release 2.0
---------------------------

Release 2.0 is ``runs/release-2.0.rst`` (commit ``9c2de05``).

==============================  ======================  ======================
Figure                          release 2.0             release 2.1
==============================  ======================  ======================
Setup, func SS                  +40.4 ps                +35.4 ps
Setup, func TT and FF           +116.3 and +157.1 ps    +110.8 and +151.2 ps
Setup, shift and capture SS     +554.6 ps (shift)       +562.4 ps
Hold, func FF                   +11.3 ps                +11.4 ps
Hold, func TT                   +18.3 ps                +19.3 ps
Hold, func SS                   +30.7 ps                +28.7 ps
Port registers from the mean    9.5 ps                  8.9 ps
Clock latency, clk_core SS      199.5 ps                202.7 ps
Clock skew, clk_core SS         21.3 ps                 20.3 ps
Clock latency, clk_cfg SS       148.3 ps                134.1 ps
Static drop VDD                 1.05% (7.37 mV)         1.01% (7.09 mV)
Static drop VSS                 0.70% (4.90 mV)         0.70% (4.89 mV)
Feed points with a node         228 and 234 of all      228 and 234 of all
Smallest node margin in box     144 nm VDD, 144 nm VSS  144 nm VDD, 144 nm VSS
Power at TT, workload           65.62 mW                65.27 mW
  SRAM macros (estimate)        41.4 mW                 41.4 mW
  registers                     10.5 mW                 10.6 mW
  combinational cells           9.3 mW                  9.2 mW
  clock network                 4.4 mW                  4.1 mW
  leakage, within the above     1.06 mW                 1.06 mW
Synthesized cells (sign-off)    69,412                  69,412
Placed cells                    78,509                  79,127
Registers                       13,266                  13,266 (and 132 spare flops)
Cell area (sign-off)            11,602 um2              11,732 um2
Routed utilization              56.7%                   57.1%
SLVT share                      15.2%                   16.2%
Wire length                     425,895 um              433,383 um
Stock DRC markers               27,918 (71 windows)     28,240 (71 windows)
RTL points left to random runs  1,888 of 40,620         1,891 of 40,620
Mutants caught                  27 of 30, 18 of 20      27 of 30, 18 of 20
View checks, SS and FF          0.42 and 0.28 ps        0.42 and 0.19 ps
Scan enable tree (SS)           817 cells, 16 levels,   907 cells, 6 levels,
                                154 to 1,139 ps         232 to 348 ps
Spare cells                     none                    858 (107.8 um2)
Exceptions in the sign-off      20                      26
Sign-off run time               45 minutes              33.5 minutes
==============================  ======================  ======================

Setup at SS fell 5.0 ps, hold at FF rose 0.1 ps. The worst setup paths are now the transmit inputs
(``tx_in_c1_q[4]`` to ``u_carrier_frontend.pin_x1_q[4]``, and the other carrier input registers within
1 ps), whose hold buffers at FF take setup at SS; the same endpoint had +57.4 ps in release 2.0. The
placement moved with the spares, the tree and the flow's SDC, as any change of its inputs moves it
(``runs/placement-spread.rst``), and the flow repairs setup to the same 20 ps after the tree as
before. The cell area grew by 130 um2 and the placed cells by 618, the spares' 858 among them, and the
power fell by 0.35 mW, most of it in the clock network. The SLVT share rose by one point with the
SLVT clock buffers named for the tree builder. The capture mode brings six of the 26 exceptions.

Open
----

- At-speed capture is not constrained, and there is no memory test (specification, Test modes).
- The known limits of the README and of the integration notes stand: typical-only SRAM models, one
  lane with seven macros, the limits' misstatements, five surviving mutants proved equivalent, part of
  the RTL check left to random runs, and the stock DRC markers that the sign-off does not judge.
