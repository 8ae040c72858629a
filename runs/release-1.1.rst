Release 1.1
===========

Release 1.1 is commit ``2f1ac53``. It keeps the RTL, the netlist's function, the outline, the pins and
the macro positions of release 1.0 and changes the power grid, so that the block's static drop is at
most 1.5% on each rail (``runs/grid-1.1.rst``).

The release run cloned that commit into ``/var/cache/honeyguide/rel11/main``, gave it an empty build
folder, and put a copy of the locked files one folder above the clone, where ``signoff lock`` looks for
them. Its ``lock`` line therefore compares the clone with the lock and passed. A clone without that
copy beside it reports ``lock`` as not applicable. The run was ``make signoff SIGNOFF_FLAGS=--release``:
synthesis, the layout flow with the ECO stage, the own netlist checks and then the whole sign-off at
its release bars. ``make views`` and ``make check-views`` followed on the same build.

Verdict
-------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 1535 s
   PASS  ir           2 of 2 items passed, 2950 s
         pass drop/VDD: 1.1861 % (at most 3), 8.3 mV at u_coef_store.u_coef_lane0.u_macro (6.34, 156.528)
         pass drop/VSS: 0.64929 % (at most 3), 4.55 mV at u_coef_store.u_coef_lane0.u_macro (6.34, 156.528)
   PASS  clocks       16 of 16 items passed, 3145 s
   PASS  gatesim      14 of 14 items passed, 3251 s
   PASS  drc          3 of 3 items passed, 4423 s
   PASS  mutants      5 of 5 items passed, 4679 s
   PASS  rtl          7 of 7 items passed, 4759 s
   PASS  goals        6 of 6 items passed, 0 s
         pass ir_drop_pct: 1.1861 (at most 1.5)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS honeyguide_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other 18 checks (size, placement, structure, grid, design, LVS, crossings, equiv, coverage, bench, macros, parasitics, electrical, corners, power, routing, constrained, exceptions and sdc) passed as well. ``signoff/pending`` was empty, and ``report.json`` marks the run as a release run.

Own checks
----------

.. code-block:: text

   PASS latency upper band: 64 to 64 cycles over 40 samples (0 alike their predecessor), 40 non-zero
   PASS latency lower band: 64 to 64 cycles over 40 samples (0 alike their predecessor), 40 non-zero
   PASS fanout: 17229 register outputs, 0 over 24 sinks, largest 24 (u_rls_update_engine.u_basis.a2_i[0][15]$_SDFF_PP0_)
   PASS slvt: 13.20 % of cells (limit 32 %)
   PASS utilization: 53.99 % at the floorplan (start 54 %, within 1 points)
   PASS die 240.192 x 172.800 um, 41505 um2 (fixed outline 240.192 x 172.800 um)
   PASS VDD: 154 of 154 feed points on an M6-M7 via
   PASS VSS: 154 of 154 feed points on an M6-M7 via
   PASS xprop control outputs: 4 of 4 known in every sample after reset, over 14 correction strobes, ...
   PASS scan: 17225 of 17225 scan flops on the 12 chains, 4 other flops (the two reset synchronizers)
   checks: 7 passed, 0 failed
   PASS views lef: 0 differences (tolerance 1 nm)
   PASS views timing SS: largest difference 0.82 ps (limit 3.0 ps), 0 failures
   PASS views timing FF: largest difference 0.27 ps (limit 3.0 ps), 0 failures
   PASS views sdc: no warning or error

The first block is ``make checks`` on the final netlist, which ``make signoff`` runs before the sign-off
command; the second is ``make check-views`` on the views of the same build.

Time
----

The whole run took 87 minutes on this machine, from the clone at 07:31 to the verdict at 08:58: about
9 minutes for synthesis, layout and the own checks together, and 78 for the sign-off command at four
jobs. ``make views`` and ``make check-views`` took 2 minutes more. A run of ``make ci`` in another clone
of the same commit ran beside it for its first 18 minutes and passed. The memory peak was not sampled
in this run; ``runs/signoff-5.rst`` gives that of the recorded run of the same layout, about 21 GB.

Figures that moved from release 1.0
-----------------------------------

The final DEF is the same byte for byte as that of signoff-5, and the record check compared every
figure of ``runs/signoff.csv`` with this run. Against release 1.0 (``runs/release-1.0.rst``) these
figures moved:

==============================  ======================  ======================
Figure                          release 1.0             release 1.1
==============================  ======================  ======================
Static drop VDD                 2.71% (19.0 mV)         1.19% (8.3 mV)
Static drop VSS                 1.49% (10.4 mV)         0.65% (4.55 mV)
Setup, func SS                  +10.5 ps                +7.9 ps
Setup, shift SS                 +556.1 ps               +553.4 ps
Hold, func FF                   +10.0 ps                +7.6 ps
Hold, func TT                   +15.9 ps                +15.7 ps
Hold, func SS                   +22.8 ps                +20.1 ps
Port registers from the mean    8.9 ps                  8.4 ps
Clock latency, clk_core SS      311.6 ps                309.9 ps
Clock skew, clk_core SS         24.3 ps                 29.0 ps
Clock latency, clk_cfg SS       228.7 ps                253.7 ps
Power at TT, workload           66.53 mW                66.76 mW
Placed cells                    114,017                 114,357
Cell area (sign-off)            16,549 um2              16,581 um2
Routed utilization              56.7%                   56.8%
SLVT share                      10.1%                   13.2%
Wire length                     620,999 um              620,159 um
Stock DRC markers, 90 windows   34,237                  76,527
RTL points left to random runs  3,205 of 53,582         3,196 of 53,488
View checks, SS and FF          0.77 and 0.29 ps        0.82 and 0.27 ps
==============================  ======================  ======================

Everything else that the README's table lists (bench figures, latency, fanout, outline, crossings,
coverage and mutants) is the same as in release 1.0.
