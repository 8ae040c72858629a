Memory self-test, release 3.0
=============================

Release 3.0 adds the memory self-test of the seven macros and takes release 2.2's reset values into the
RTL. These runs took the new netlist through the layout of release 2.0's outline, with the same pins,
macro places and spare grid. The flow's figures are those of its own reports at four threads.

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
(build B). Every collar register then lies within 10 um of its macro:

=====================  =================  =================
Collar                 A: median / max    B: median / max
=====================  =================  =================
capture bank 0         5.3 / 13.8 um      3.6 / 8.6 um
capture bank 1         6.6 / 13.0 um      5.7 / 10.0 um
coefficients           110.7 / 128.8 um   7.9 / 8.7 um
matrix bank 0          21.6 / 47.2 um     3.6 / 8.6 um
matrix bank 1          55.3 / 115.6 um    8.6 / 9.9 um
matrix bank 2          19.4 / 50.7 um     4.7 / 8.6 um
matrix bank 3          57.0 / 87.6 um     6.9 / 9.9 um
=====================  =================  =================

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
=====  ======================================  ==============  ==============  ==============  =====

The regions crowd the channels beside the pin edges. After the tree, the global router reports 136
tracks of overflow on 134 gcell edges in build C (build A: 1 on 1), all of it where the collars meet
the hold-buffer bands, and the detailed router finishes with no violation in each build.

Utilization
-----------

The self-test adds 465 um2 of cells at the floorplan, so cells and macros now fill 55.74% of the fixed
core, against the requirements' 54% start within the one point that grid steps explain. After global
placement the floorplan check reads 57.5%, against 54% within three points, and 56.2% after the
repair of build C. The outline is held by the specification's ``die_area_um2`` of 32,600 um2; a 54%
start would need a die of about 33,600 um2. Both misses stand in ``signoff/pending`` with their
figures, and the two checks keep a listed miss open only while the figure holds.

Macro timing
------------

``make macro-slack`` gives the worst setup slack at SS into and out of each macro, on the final layout
with the flow's parasitics. Release 2.2's figures come from the same script on its final database.
"Into" is the collar's multiplexer and every path through it, "out of" the functional output
registers and the collar's comparator.

=====================  ==================  ==================
Macro                  Into, 2.2 / 3.0     Out of, 2.2 / 3.0
=====================  ==================  ==================
capture bank 0         185.5 / 66.4 ps     439.7 / 223.1 ps
capture bank 1         202.9 / 44.3 ps     444.1 / 155.4 ps
coefficients           130.2 / 79.6 ps     361.7 / 210.1 ps
matrix bank 0          414.2 / 164.3 ps    453.9 / 119.4 ps
matrix bank 1          491.6 / 170.1 ps    447.2 / 146.5 ps
matrix bank 2          394.1 / 163.4 ps    440.4 / 186.6 ps
matrix bank 3          480.0 / 180.9 ps    451.4 / 280.8 ps
=====================  ==================  ==================

Every macro keeps positive slack on both sides. The margins fall because the multiplexer sits on every
input and the comparator's first stage on every output, which the release 2.2 layout did not have.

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

Outline trial (build D, not taken)
----------------------------------

The north edge of the die has no pin, so build D took its 2.16 um margin into the core (core
208.224 x 151.200 um in the same 212.544 x 153.360 um die, every signal pin at its place, all seven
macros 2.16 um north). Cells and macros then filled 54.95% at the floorplan and 55.4% after placement,
and the flow ended at +33.3 ps setup and +12.1 ps hold. Its recorded whole sign-off on main (commit
``7cf8187``, 14:22 to 15:08) failed two checks:

.. code-block:: text

   fail slew/func/SS: 9 pins over; worst rebuffer17163/A 0.3997 ns (at most 0.32),
   u_rls_update_engine.u_p_store.u_p_bank0.u_collar.report[7]$_SDFF_PP0_/D 0.3969 ns (at most 0.32)
   fail slew/func/TT: 72.349 ps (at most 60),
   u_rls_update_engine.u_p_store.u_p_bank0.u_collar.slice_bad[0]$_SDFF_PP0_/CLK; 11 of 13917 pins over
   SIGNOFF FAIL honeyguide_dpd (not signed off): 26 passed; failed: clocks, electrical

Both misses sit at matrix bank 0's collar, whose region the moved macro crowds. The change was reverted
(``73affa9``, ``17c9086``), so main builds release 3.0's signed-off layout again, and the two
utilization rows stay in ``signoff/pending``. A repair of slew at that collar after the tree and in the
ECO stage was not tried.
