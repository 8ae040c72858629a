Spares trial on the release 2.0 layout
======================================

Before the flow ran with spare cells, we put them into the routed layout of release 2.0 and ran the
sign-off's logic checks on it, so that an objection to the spares would show before any closure run.

What was run
------------

The input was ``results/6_final.odb`` of a release 2.0 build (``f901c36``, whose flow is that of
``9c2de05``). ``flow/spares_trial.tcl``, run through the flow's own environment (the ORFS ``run``
target with ``RUN_SCRIPT``), took the fillers out, ran ``flow/spares.tcl`` as the tap step runs it,
placed the fillers again and wrote the DEF to ``build/honeyguide_dpd/final/honeyguide_dpd.def``, where
the sign-off configuration reads it. The placement check found nothing, and the spare nets are
unrouted, which the logic checks don't need. The spares went in as they do in the flow:

.. code-block:: text

   spares: 66 clusters on a 11 x 10 grid of 18.929 x 14.904 um, open-field reach 16.92 um
   spares: 858 cells, 107.8 um2, 0.93 % of 11602.1 um2 of standard cells

In the routed rows the free room lies in short gaps, so 30 clusters started more than 1 um from their
grid point (14 in the flow, where only taps are placed), and a cluster's cells spread a little
further. The floorplan check on that DEF put the farthest row site 18.24 um from a cluster. The DEF
was written by the code of ``198d54e``; the later script, which also marks the spare flops
``dont_touch``, gives the same DEF byte for byte.

Then, from the worktree's root:

.. code-block:: text

   signoff run signoff/honeyguide_dpd.toml --only structure,equiv,rtl --out build/signoff/spares-trial -j 4

Results
-------

.. code-block:: text

   PASS  structure    7 of 7 items passed, 43 s
         note: unread inputs that are listed: 13
   PASS  equiv        6 of 6 items passed, 64 s
         note: compared only with scan_en = 0, test_mode = 0
   PASS  rtl          7 of 7 items passed, 1027 s
         note: not a full proof: 1888 of 40620 compare points rest on 20000 random cycles (...)
   SIGNOFF PARTIAL honeyguide_dpd (not signed off): 3 passed; ...

=====================================  ===========================  ===========================
Item                                   Release 2.0 (``9c2de05``)    With spares
=====================================  ===========================  ===========================
structure: latch, loop, constant       0 unlisted each              0 unlisted each
output, unread input, undriven,
drivers
equiv: registers, clocks, resets       13,266 of 13,266 proved      13,266 of 13,266 proved
rtl: registers' next states            11,378 of 13,266 proved      11,378 of 13,266 proved
rtl: random runs                       0 differences in 64 runs     0 differences in 64 runs
=====================================  ===========================  ===========================

No check objected to a spare, so no ``[[allow]]`` entry is needed. The checks judge the spares in
part, and we tested which part:

* structure judges the ties. A copy of the trial DEF with one spare input taken off its tie net failed
  it: ``fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven":
  spare_c5_r5_nand2_0.A`` (``build/signoff/spares-untied``). Open spare outputs and tied spare inputs
  raise nothing.
* equiv and rtl compare the registers of the reference, 13,266 as in release 2.0. The 132 spare flops
  of the final netlist are neither compared nor named in any item or note, and nothing that they drive
  is observed. These checks therefore show that the spares change no function, but not that they are
  there. Nothing failed, so there is no pending row to write. The floorplan check counts the clusters
  and their cells against the grid, and ``scripts/list_spares.tcl`` lists them from a database.

Early check of the flow's placement
-----------------------------------

The flow with the spares (flow notes, section Spare cells) then ran through global placement, and
``signoff run ... --early build/honeyguide_dpd/ci/global_place.def --out build/signoff/spares-early``
judged its taps and constraints. placement (taps), constrained and exceptions passed, so the spare
flops, whose clocks are tied low, raise no unclocked register. sdc failed, on the limits of the working
tree rather than on the spares: ``fail unmatched: 2 tighter limits bind nothing (...): [[timing.clock]]
capture matches no mode, [[timing.port]] capture matches no mode``. The locked limits now hold a scan
capture mode that this configuration does not have yet.

Not checked
-----------

The trial ran only the three logic checks. Slack, electrical limits, legal placement, routing, DRC and
LVS of a layout with spares have not been judged by the sign-off, and neither the trial DEF nor the
full build has been through a whole sign-off run.
