Memory self-test, release 3.0
=============================

Release 3.0 adds the memory self-test of the seven macros and takes release 2.2's reset values into the
RTL. These runs took the new netlist through the layout of release 2.0's outline, with the same pins.
Builds A to C kept release 2.0's core. Build D takes the die's north margin into the core (section
Outline), which moved every macro 2.16 um north, and build E, the release, adds a slew round to the
ECO on the routed database (section Slew at matrix bank 0's collar). The flow's figures are those of
its own reports at four threads.

Specification and review
------------------------

The specification's section Memory self-test and the interface's came first (``3dfc4d8``) and were
reviewed by a reader with no part in them. The review found nine faults, one of them high: a status
read could return ``DONE`` with pass bits not yet copied. The text was fixed before the RTL was
finished (``464880f``), and ``doc/design_review.rst`` keeps the rows M1 to M14.

RTL and size
------------

The RTL is frozen at ``cbfb52a``. Synthesis with the unit borders kept gives 72,427 cells and 13,917
registers, 3,128 cells and 651 registers more than release 2.2's RTL by the same run. Most of it is in
the seven collars (3,122 cells with the multiplexers and comparators), and the controller has 283.
The flat synthesis gives 72,420 cells. The collar's multiplexer on the functional enable is one AO22
that also holds the enable off in scan shift, and every other functional macro input passes one 2:1
multiplexer.

Scan enable tree
----------------

The first layout stopped at the scan enable tree, which refused a sink that sees ``scan_en``
inverted:

.. code-block:: text

   Error: global_place.tcl, 78 scan_enable_tree: _098369_/B1 sees scan_en inverted

Synthesis drives the 16 macro enables that shift turns off from an inverted enable. The tree now gives
each pair of such sinks an inverter at their centroid, which joins the tree as a sink, so every macro's
enable has its own inverter beside it (``34f0389``): 8 inverters and 947 buffers for 13,970 sinks.

Collars and placed timing
-------------------------

Without a placement rule (build A) the collars' registers went towards the controller and the core.
The coefficient collar's median register sat 111 um from its macro, and the east matrix banks' 55 um,
against about 6 um for the capture banks, whose controller lies close. A region half a channel deep
(8.92 um) beside each macro's pin edge now holds each collar's registers, and other cells may share it
(build B). Every collar register then lies within 10 um of its macro, in build D too, whose placement
build E keeps:

=====================  =================  =================  =================
Collar                 A: median / max    B: median / max    D: median / max
=====================  =================  =================  =================
capture bank 0         5.3 / 13.8 um      3.6 / 8.6 um       3.6 / 8.6 um
capture bank 1         6.6 / 13.0 um      5.7 / 10.0 um      4.9 / 10.0 um
coefficients           110.7 / 128.8 um   7.9 / 8.7 um       7.9 / 8.7 um
matrix bank 0          21.6 / 47.2 um     3.6 / 8.6 um       3.7 / 8.6 um
matrix bank 1          55.3 / 115.6 um    8.6 / 9.9 um       9.3 / 9.9 um
matrix bank 2          19.4 / 50.7 um     4.7 / 8.6 um       4.5 / 8.6 um
matrix bank 3          57.0 / 87.6 um     6.9 / 9.9 um       6.9 / 9.9 um
=====================  =================  =================  =================

Placed timing with the regions was -40.86 ps, 0.17 ps outside the 5% of the period that the placed
design must reach. The worst path was not the self-test's: the envelope unit's last partial-product
stage ended on an ``AO32x1`` that drove a 9.2 fF wire with a 120 ps edge into
``u_carrier_frontend.u_envelope.high_product[3][23]``. A setup repair before the legalization of the
placement now fixes such drivers (build C, ``baf4cc3``), and the placed design meets with 0.00 ps. The
repair also removed 1,276 of the placement's buffers, which left fewer cells than build B after the tree.

=====  ======================================  ==============  ==============  ==============  =====
Build  Change                                  Placed          Before repair   Final (flow)    SLVT
                                               WNS / TNS       WNS / TNS       setup / hold
=====  ======================================  ==============  ==============  ==============  =====
2.2    the RTL of release 2.2, ``a5f6e16``     n/a             n/a             +30.8 / +12.2   n/a
A      self-test, no collar regions            -70.1 / -6.07   n/a             +32.3 / +12.1   16.9%
B      collar regions                          -40.9 / -0.10   -48.8 / -0.18   +32.2 / +12.1   13.9%
C      regions and repair before legalization  0.0 / 0         -48.8 / -0.18   +32.6 / +12.1   12.7%
D      C with the north margin in the core     0.0 / 0         not kept        +33.3 / +12.1   13.3%
E      D with the routed ECO's slew round      0.0 / 0         not kept        +33.5 / +12.1   13.3%
=====  ======================================  ==============  ==============  ==============  =====

The regions crowd the channels beside the pin edges. After the tree, the global router reports 136
tracks of overflow on 134 gcell edges in build C (build A: 1 on 1; build E: 132), all of it where the
collars meet the hold-buffer bands, and the detailed router finishes with no violation in each build.

Utilization
-----------

The self-test adds 465 um2 of cells at the floorplan, so in builds A to C cells and macros filled
55.74% of release 2.0's core, against the requirements' 54% start within the one point that grid steps
explain. After global placement the floorplan check read 57.5%, against 54% within three points, and
56.2% after the repair of build C. The outline is held by the specification's ``die_area_um2`` of
32,600 um2; a 54% start in a core with 2.16 um on every side would need a die of about 33,600 um2. Both
misses were listed in ``signoff/pending`` with their figures until build D.

Outline
-------

The die's 2.16 um margin holds the pins and gives their wires room to turn, but the north edge has no
pin. Build D takes that margin into the core (``CORE_MARGIN_NORTH_UM`` 0, ``ebd1181``): the core grows
from 208.224 x 149.040 um to 208.224 x 151.200 um (8 rows), the die stays 212.544 x 153.360 um
(32,596 um2), and the core's aspect goes from 1.397 to 1.377 to 1, within the floorplan check's 2%.

=====================================  ==================  ==================  ==================
Figure                                 Build C             Build D             Build E
=====================================  ==================  ==================  ==================
Utilization at the floorplan           55.74 %             54.95 %             54.95 %
Utilization after placement (check)    56.2 %              55.4 %              55.4 %
Placed WNS / TNS (ps / ns)             0.0 / 0             0.0 / 0             0.0 / 0
Final setup / hold in the flow (ps)    +32.6 / +12.1       +33.3 / +12.1       +33.5 / +12.1
Spares: farthest row site              19.20 um            19.33 um            19.33 um
Feed nodes inside their boxes          144 nm, both rails  144 nm, both rails  144 nm, both rails
=====================================  ==================  ==================  ==================

Every macro is placed from the core's north edge, so all seven moved 2.16 um north, as one group. The
first trial of D spread the west and east pins from the new core top, which moved them; the pin
stretches now count from 2.16 um below the die's top, and every one of the 274 signal pins has the same
place, layer and shape in build D's final DEF as in build C's. Only the supply pins on the M7 straps
are longer, since the straps reach the north edge. The spare grid keeps 11 x 10 steps, now 15.12 um
apart in y. The south ends of the M7 straps did not move, so the feed points and the drop analysis's
nodes are those of release 2.0. The two rows left ``signoff/pending`` with this build. Build D's
whole sign-off failed slew at matrix bank 0's collar; build E repairs it on the routed database and
keeps D's placement, tree and route elsewhere (next section but two).

Macro timing
------------

``make macro-slack`` gives the worst setup slack at SS into and out of each macro, on the final layout
with the flow's parasitics. Release 2.2's figures come from the same script on its final database.
"Into" is the collar's multiplexer and every path through it, "out of" the functional output
registers and the collar's comparator.

=====================  ==========================  ==========================
Macro                  Into, 2.2 / C / E (ps)      Out of, 2.2 / C / E (ps)
=====================  ==========================  ==========================
capture bank 0         185.5 / 66.4 / 134.0        439.7 / 223.1 / 224.2
capture bank 1         202.9 / 44.3 / 157.3        444.1 / 155.4 / 182.0
coefficients           130.2 / 79.6 / 128.4        361.7 / 210.1 / 202.5
matrix bank 0          414.2 / 164.3 / 185.4       453.9 / 119.4 / 97.6
matrix bank 1          491.6 / 170.1 / 56.3        447.2 / 146.5 / 80.6
matrix bank 2          394.1 / 163.4 / 131.0       440.4 / 186.6 / 133.9
matrix bank 3          480.0 / 180.9 / 37.4        451.4 / 280.8 / 251.4
=====================  ==========================  ==========================

Every macro keeps positive slack on both sides in every build. The margins fall because the multiplexer
sits on every input and the comparator's first stage on every output, which the release 2.2 layout did
not have. They also move with the placement by more than 100 ps: from build C to build E, the release,
the worst into matrix bank 3 went from 180.9 to 37.4 ps and the worst into capture bank 1 from 44.3 to
157.3 ps. Build E's worst, 37.4 ps into matrix bank 3, is the smallest margin at any macro pin. Build
D's figures were within 10 ps of E's (into matrix bank 3: 33.3 ps).

Crossings
---------

The first trial of the crossings check failed on the core-side synchronizer stages, which now clear
with the rest of the core at the end of a test:

.. code-block:: text

   fail synchroniser/u_core_bridge.ack_level: u_reg_interface.cfg_rst_flag to
   u_core_bridge.u_sync_cfg_rst.stage1: logic between stage 1 (u_core_bridge.u_sync_cfg_rst.stage1)
   and u_core_bridge.u_sync_cfg_rst.q takes u_mbist_controller.restart (a clear or an enable goes
   under gated_by)

The restart is a synchronous clear in the core domain, so the synchroniser entry lists it under
``gated_by`` (``d503269``), and the check then passed 12 of 12 items.

Test time and faults
--------------------

A test of all seven macros takes 15,488 cycles from the accepting edge to the done edge, as the
specification gives, which the RTL's own unit bench sees at those edges. The top-level bench, which
sees only the ports, measures 15,532 (``FIGURE mbist_cycles``, an upper bound), against the limit of
20,000. It found the done edge where the held corrections fall to zero, within the window of 15,478 to
15,497 cycles that its strobes leave for the accepting edge.

The bench plants these faults through the macro models' plusargs and reads the status that each test
must give (macro, address, element, background):

=============  ===========  =====================  ===================  ==========================
Run            Mask         Fault                  ``MBIST_FAIL``       Record
=============  ===========  =====================  ===================  ==========================
mbist_faults   each alone   a stuck bit per macro  0x0800 to 0x163f     the macro, its address, element 1 (stuck at 1) or 2 (stuck at 0), background 0
mbist_faults   0x64         the same               0x163f               6 / 0x3f / 2 / 0, the coefficient macro first at its own pace
mbist_faults   0x7f         the same               0x0800               0 / 0x00 / 1 / 0, macros 0 and 4 at one edge, the lower wins
mbist_rules    0xc0         coupling, falling      0x2e3f               6 / 0x3f / 5 / 0
mbist_rules    0x2c         coupling, rising       0x1b40               3 / 0x40 / 3 / 0
mbist_rules    0x30         coupling, rising       0x2470               4 / 0x70 / 4 / 0
mbist_rules    0x21         bridge of two bits     0x4dc7               5 / 0xc7 / 1 / 1
=============  ===========  =====================  ===================  ==========================

Each was reported with the right macro and first failing address on the RTL, and on the synthesized and
final netlists in the sign-off's gate-level runs.

Not run
-------

Two lanes (macro 7) were simulated only by the RTL's unit bench. A start whose ``reg_ack`` a
configuration reset cuts off is not in the bench (row M13 is answered by the document alone).

Slew at matrix bank 0's collar
------------------------------

Build D's recorded whole sign-off on main (commit ``7cf8187``, 14:22 to 15:08) failed two checks:

.. code-block:: text

   fail slew/func/SS: 9 pins over; worst rebuffer17163/A 0.3997 ns (at most 0.32),
   u_rls_update_engine.u_p_store.u_p_bank0.u_collar.report[7]$_SDFF_PP0_/D 0.3969 ns (at most 0.32)
   fail slew/func/TT: 72.349 ps (at most 60),
   u_rls_update_engine.u_p_store.u_p_bank0.u_collar.slice_bad[0]$_SDFF_PP0_/CLK; 11 of 13917 pins over
   SIGNOFF FAIL honeyguide_dpd (not signed off): 26 passed; failed: clocks, electrical

The change was reverted then (``73affa9``, ``17c9086``) and taken again for build E (``ebd1181``). Both
misses lie at matrix bank 0, which stands at the north edge with its pins on its east side (x 157.0 to
173.7 um, y 111.4 um to the top). Its collar's registers sit in their region east of the macro (x 175 to
182 um), but some of the logic that feeds them was placed west of it:

- The tree builder clustered by distance, not round the macro: leaf ``clknet_leaf_222_clk_core``, a
  ``BUFx6f`` at (154.7, 112.9) um, drives 14 registers beside it and 11 of the collar's on the far
  side, on 106.5 um of wire. Those 11 pins were the only ones over 60 ps at TT (71.4 to 72.4 ps); the
  next was 48.1 ps. At SS the flow's own extraction gave 83.1 to 84.0 ps, and the timer on the sign-off's SS parasitics 82.7 to 83.6 ps.
- Data: ``NOR2xp33`` cells at x 154.7 to 154.9 um drive collar inputs at x 176 to 181 um on 40 to 52 um
  of wire (``_057775_``, ``_057682_``), 0.40 ns at SS.

The flow's extraction after routing agreed with the sign-off's within 15 ps on these pins, so the ECO
on the routed database can find and repair them. Its new slew round (``d753a01``, ``doc/flow.rst``
section Routing and finishing) moved the 11 clock pins to a new ``BUFx6f`` at their centre (176.29, 113.28) um, fed
from the net that feeds the leaf buffer, and ``repair_design`` resized 4 cells and added 3 buffers for
the 6 data pins over 320 ps in its extraction. 8 cells and 20 nets changed, and the timing round then
added 38 hold buffers, as in the other builds.

=====================================  ==============================  ==============================
Figure                                 Build D                         Build E
=====================================  ==============================  ==============================
Data pins over the limit, SS (flow)    6, worst 413.7 ps               0
Register clock pins over 65 ps, SS     11, worst 84.0 ps               0
Sign-off slew, SS (data)               9 over, worst 399.7 ps          0 over, worst 304.9 ps
Sign-off clock slew, TT                72.3 ps, 11 over                37.6 ps, 0 over
Sign-off setup at SS / hold at FF      n/a                             +39.9 / +10.9 ps
=====================================  ==============================  ==============================

Before the whole sign-off, ``--only slack,electrical,clocks`` on build E passed all three (setup +39.9 ps,
hold +10.9 ps). The recorded whole sign-off on main then gave SIGNOFF PASS with ``signoff/pending``
empty (``584f72f``, 18:31 to 19:13 with the self-test's power run beside it, 42 minutes). The stop at
the end of the ECO was seen to fire: build D's routed database, checked with the same script and no
repair round, ended the flow with

.. code-block:: text

   eco: slew, no repair: 6 pins over their slew limit, 11 register clock pins over 65 ps at SS
   Error: eco_check.tcl, 257 eco: 17 pins still over their slew limit, listed in .../reports/5_4_eco.rpt

The clock pin's limit in the flow is 65 ps at SS, since the flow loads no TT view; the ratio of SS to
TT on this layout (1.15 to 1.32) is measured, not derived, and another layout may need the figure
checked again against the sign-off.
