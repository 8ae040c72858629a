Sign-off of the fixed outline with the ECO stage
================================================

The first whole run with ``--record`` on the frozen RTL (``61e1ce3``). The layout is that of
``9ef7805``: the fixed outline of 240.192 x 172.800 um, the fanout limit of 24 and the new ECO stage
after detailed routing. The run was made on a clone of that commit, with the build of the same
commit, by ``signoff run signoff/honeyguide_dpd.toml -j 4 --record``. It took 75 minutes.

ECO stage
---------

On the routed database the flow's own view (extracted, both corners, ``scan_en`` free) had 13 hold
endpoints under the 10 ps margin, the worst 3.4 ps at write data pins of capture bank 1. Hold repair
with ``-hold_missed_only`` added 13 hold buffers, the incremental route rewired 26 nets with no router
violation left, and the worst hold went to +10.1 ps with setup unchanged at +8.8 ps
(``reports/5_4_eco.rpt``). Without ``-hold_missed_only`` a first trial padded passing endpoints too,
with 2,228 buffers and 1,677 resized cells for seven endpoints, so that option stays.

Result
------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1542 s
   PASS  ir           2 of 2 items passed, 3397 s
   PASS  drc          3 of 3 items passed, 4236 s
   PASS  mutants      5 of 5 items passed, 4500 s
   FAIL  rtl          7 of 8 items passed, 4518 s
         fail pending/registers: nothing fails under the pending row honeyguide_dpd:rtl:registers: remove the row
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/run: nothing fails under the pending row honeyguide_dpd:record:run: remove the row
   SIGNOFF FAIL honeyguide_dpd (not signed off): 27 passed; failed: rtl, record

Every check passed on its own figures. ``rtl`` and ``record`` failed only because their rows in
``signoff/pending`` no longer covered a miss: the RTL check now matches every register of the frozen
RTL (the packed exponents of ``dd2f866`` included), and the run wrote ``runs/signoff.csv``. Both rows
were removed in ``e8da5eb``, which leaves the pending list empty.

=================  ===========  ===========
Mode and corner    Setup (ps)   Hold (ps)
=================  ===========  ===========
func, SS           +11.8        +19.9
func, TT           +95.2        +14.0
func, FF           +140.5       +7.6
shift, SS          +553.1       +19.9
=================  ===========  ===========

=============================  ==========================  ==========================
Figure                         signoff-2 (``5b20813``)     signoff-3 (``9ef7805``)
=============================  ==========================  ==========================
Hold at FF                     +2.5 ps                     +7.6 ps
Setup at SS                    +11.8 ps                    +11.8 ps
Port registers, worst spread   8.2 ps                      8.2 ps
Clock latency at SS            315 ps                      315.1 ps
Static drop VDD, VSS           2.71%, 1.49% (full run)     2.71%, 1.49%
Power at TT, workload          not run                     66.5 mW (41.4 mW SRAMs)
Cell area                      .                           16,582 um2, 56.8% of core
Router violations, DRC         .                           0, 0
Mutants caught                 28 of 30, 19 of 20          28 of 30, 19 of 20
=============================  ==========================  ==========================

The worst setup path runs from ``tx_in_c1_i[4]`` into its input register, and the worst hold at FF
from ``obs_q[12]`` into capture. Hold at FF is 7.6 ps here, against the flow's 10 ps, because the
sign-off's extraction and port constraints differ a little from the flow's. Gatesim passed all seven
bench runs on both netlists from four start states, and the DRC deck found no violation.

Not checked here: the hand-off views. The view checks that came next found the timing models' setup
at ``obs_valid`` and ``obs_i[10]`` 3.9 ps optimistic at an 80 ps input transition, because global
placement had pulled those port buffers up to 85 um from their pins. ``runs/signoff-4.rst`` records
the layout with the port buffers at their pins.
