Release 1.0
===========

Release 1.0 is commit ``a2a894f``. The release run cloned that commit into a new folder with an empty
build folder and ran ``make signoff SIGNOFF_FLAGS=--release``: synthesis, the layout flow with the ECO
stage, the own netlist checks and then the whole sign-off at its release bars. ``make views`` and
``make check-views`` followed on the same build.

Verdict
-------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1298 s
   PASS  ir           2 of 2 items passed, 2287 s
   PASS  clocks       16 of 16 items passed, 2379 s
   PASS  gatesim      14 of 14 items passed, 2845 s
   PASS  drc          3 of 3 items passed, 3724 s
   PASS  mutants      5 of 5 items passed, 3978 s
   PASS  rtl          7 of 7 items passed, 4052 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS honeyguide_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other 20 checks (lock, placement, size, structure, grid, design, crossings, LVS, equiv, bench,
coverage, parasitics, electrical, corners, power, constrained, exceptions, sdc, macros and routing)
passed as well. ``signoff/pending`` was empty, and ``report.json`` marks the run as a release run.

Own checks
----------

.. code-block:: text

   PASS latency upper band: 64 to 64 cycles over 40 samples (0 alike their predecessor), 40 non-zero
   PASS latency lower band: 64 to 64 cycles over 40 samples (0 alike their predecessor), 40 non-zero
   PASS fanout: 17229 register outputs, 0 over 24 sinks, largest 24 (u_rls_update_engine.u_basis.a2_i[0][15]$_SDFF_PP0_)
   PASS slvt: 10.08 % of cells (limit 32 %)
   PASS utilization: 53.99 % at the floorplan (start 54 %, within 1 points)
   PASS die 240.192 x 172.800 um, 41505 um2 (fixed outline 240.192 x 172.800 um)
   PASS xprop control outputs: 4 of 4 known in every sample after reset, over 14 correction strobes, ...
   PASS scan: 17225 of 17225 scan flops on the 12 chains, 4 other flops (the two reset synchronizers)
   checks: 7 passed, 0 failed
   PASS views lef: 0 differences (tolerance 1 nm)
   PASS views timing SS: largest difference 0.77 ps (limit 3.0 ps), 0 failures
   PASS views timing FF: largest difference 0.29 ps (limit 3.0 ps), 0 failures
   PASS views sdc: no warning or error

The first block is ``make checks`` on the final netlist, which ``make signoff`` runs before the sign-off
command; the second is ``make check-views`` on the views of the same build.

Time
----

The whole run took 74 minutes on this machine, from the clone at 01:02 to the verdict at 02:16: about
7 minutes for synthesis, layout and the own checks together, and 68 for the sign-off command at
four jobs. ``make views`` and ``make check-views`` took about 4 minutes more.

Figures against the README
--------------------------

Every figure of the sign-off matched the record ``runs/signoff.csv`` of signoff-4 (``e8da5eb``), and the
record check passed all 19 of its items. Compared with the full ``report.json`` of signoff-4, no
figure moved except the wall time of the RTL simulation (2.71 s against 3.19 s). The final DEF is the
same byte for byte as those of signoff-4 and of the trial build, so the flow repeats exactly with its
pinned thread count. The README's table was written from signoff-4 and checked against this run
figure by figure; none differs.
