Sign-off of the frozen RTL
==========================

Two runs on layouts of the RTL frozen at ``61e1ce3``, each on a snapshot of the tree.

Full run, before the fanout limit
---------------------------------

``signoff run signoff/honeyguide_dpd.toml -j 4`` on the layout of ``f9b76b0`` to ``61e1ce3`` (the
macro-grid straps in, the fanout limit not yet). The three fixes of ``runs/signoff-1.rst`` held:

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 1735 s
   PASS  ir           2 of 2 items passed, 2543 s
         note: static, with ideal supplies: VDD at the 154 points of power.sources; VSS at the 154 points
   FAIL  slack        40 of 42 items passed, 2120 s
         fail hold/func/FF: -0.000757 ns (at least 0), u_capture_buffer.entry[104]$_SDFF_PP0_/QN to
         u_capture_buffer.u_capture_bank1.u_macro/wd_in[104]; 1 of 35013 endpoints miss

The drop is now 2.71% (19.0 mV) on VDD and 1.49% on VSS, against 3.70% before the macro straps. Lock,
size, placement, structure, design, grid, LVS, equiv, bench, coverage, macros, power, parasitics,
electrical, corners and routing passed as well. The own fanout check failed on this layout: 16 registers
drove more than 24 sinks, the worst 30 (a multiply-accumulate operand copy). Gatesim passed too. The rest of
the run (DRC, the timing audits, ``rtl``, mutants and the record) had not finished when this record
was written; ``signoff/pending`` keeps ``rtl`` and ``record``, which failed before.

Timing run on the committed layout
----------------------------------

``constraints/layout.sdc`` then set a fanout limit of 24 for the layout's repair (``5b20813``). The flow
rebuilt from the floorplan in 6 minutes, with no router violation, and the own checks all passed on its
netlist (largest fanout 24, SLVT 10.4%, latency 64 cycles, 17,225 flops on the 12 chains).
``--only slack,clocks,electrical,sdc,constrained,exceptions,parasitics,corners`` on it:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 822 s
   PASS  electrical   13 of 13 items passed, 822 s
   PASS  slack        42 of 42 items passed, 827 s
   PASS  corners      11 of 11 items passed, 827 s
   PASS  exceptions   3 of 3 items passed, 2213 s
   PASS  constrained  19 of 19 items passed, 2213 s
   PASS  clocks       16 of 16 items passed, 2214 s
   PASS  sdc          21 of 21 items passed, 2214 s

=================  ===========  ===========
Mode and corner    Setup (ps)   Hold (ps)
=================  ===========  ===========
func, SS           +11.8        +19.9
func, TT           +95.1        +14.0
func, FF           +140.5       +2.5
shift, SS          +553.1       +19.9
=================  ===========  ===========

Clock latency is 315 ps with 21.7 ps of skew, the port registers lie within 8.2 ps of the mean
arrival, and the slowest register clock edge at TT is 26.5 ps. The hold miss of the earlier layout went with the new buffering, but hold at FF keeps only 2.5 ps. The
flow repairs hold with a 10 ps margin after the clock tree and after global routing; detailed routing
then takes some of it back at the SRAM inputs, which need about 50 ps of hold. A last hold pass by ECO
on the routed database is the planned answer if a later layout misses again.
