Power grid of release 2.0: straps for the kit's wide supply vias
=================================================================

The first full pass of release 2.0 (``runs/first-pass-2.0.rst``) left 60,295 stock DRC markers in the
71 windows that the deck ran, 38,660 of them in two rules: V6.M7.AUX.2 (21,220) and V5.M6.AUX.2
(17,440). Both want each via cut to be exactly as wide as the wire above it, and the grid's V5 and V6
cuts under its 0.544 um straps were 24 x 32 and 32 x 32 nm arrays. The sign-off does not judge these
rules, since stock blocks break them too, but the targets of release 2.0 ask for a via array of the
kit's own rules that carries the current with fewer markers wherever there is one.

The kit has two such rules for the supply: ``M6_M5widePWR1p152``, whose V5 cuts are 24 x 288 nm, and
``M7_M6widePWR1p152``, whose V6 cuts are 288 x 32 nm. Each applies only where the strap above is
0.288 um wide. ``9c437bb`` therefore makes the M6 and M7 straps 0.288 um wide and lays twice as many,
which keeps the metal of each rail:

==========  =============================  =============================
Straps      First pass (``2fac366``)       ``9c437bb``
==========  =============================  =============================
M6          0.544 um, 9 per rail in 25 um  0.288 um, 17 per rail in 25 um
M7          0.544 um, every 10.8 um        0.288 um, every 5.4 um
M5-M6 via   8 x 2 cuts of 24 x 32 nm       2 cuts of 24 x 288 nm
M6-M7 via   7 x 7 cuts of 32 x 32 nm       4 cuts of 288 x 32 nm
Lift of M6  0.16 um                        0.13 um
Feed boxes  0.544 um, 114 VDD, 120 VSS     0.288 um, 228 VDD, 234 VSS
==========  =============================  =============================

The grid generator picks the wide rules by itself once the widths match. With twice the M7 straps,
each assumed SoC M8 strap crosses twice as many M7 straps of its rail, so the block has twice the feed
points. The feed box, the square of the strap's width around each crossing, shrinks to 0.288 um, and
the drop analysis feeds a rail only through a mesh node inside it. With the M6 straps 0.13 um above the
M8 centres, the floorplan check finds a node in every box, 5 nm inside it on the tightest VDD row and
14 nm on the tightest VSS row. The margin depends on where the M7 straps start against the feed rows,
so another outline needs the check again.

Trial builds
------------

Both trials were built in a scratch folder from ``2b96142`` with only ``flow/pdn.tcl`` changed, and
judged by the sign-off's grid, slack, routing, ir and drc checks.

The first trial left the M6-M7 vias at the grid generator's default cut pitch. It read 1.05% of drop
on VDD (7.38 mV) and 0.71% on VSS (4.97 mV), setup +20.9 ps at SS and hold +9.5 ps at FF, and the
stock markers fell to 27,651. V6.M7.AUX.2 had no marker left. But the drc check failed: 4,803 V6 cuts
stood 34 nm apart, against the 45 nm of V6.S.1-2-3. The committed grid gives that connection a cut
pitch of 0.08 um, so the four cuts stand 48 nm apart within the 0.288 um strap.

V5.M6.AUX.2 still marks 5,908 cuts in the first trial, nearly all of them the grid's own wide V5 cuts.
The rule compares each cut with the vertical edges of the M6 wire above it, and M6 is a horizontal
layer in this kit, whose straps have vertical edges only at their ends. No width of a horizontal M6
strap meets that rule.

Whole sign-off
--------------

The run was ``make signoff SIGNOFF_FLAGS=--record`` at ``9c437bb``, restarting the layout at the
power grid step, then 37 minutes of sign-off at four jobs. ``runs/signoff.csv`` holds its figures.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 984 s
   OPEN  bench        8 of 11 items passed, 1323 s
   PASS  ir           2 of 2 items passed, 1699 s
         pass drop/VDD: 1.0231 % (at most 3), 7.16 mV at clkbuf_macro_26979 (12.528, 148.77)
         pass drop/VSS: 0.71071 % (at most 3), 4.98 mV at u_coef_store.u_coef_lane0.u_macro (6.34, 137.088)
         note: static, with ideal supplies: VDD at the 228 points of power.sources; VSS at the 234 points of power.sources
   OPEN  mutants      3 of 4 items passed, 1857 s
   OPEN  gatesim      8 of 14 items passed, 1972 s
   PASS  drc          3 of 3 items passed, 2247 s
         note: the deck ran on 71 of the die's 352 windows; --seed draws others
         note: 27489 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN honeyguide_dpd (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

The open items are the same eleven as in the first pass, all from the locked cases' ``UPDATE_MAX``
(``signoff/pending``); every other check passed, and the drc check found no violation. The stock
markers fell from 60,295 to 27,489 in the same 71 windows: V6.M7.AUX.2 from 21,220 to none, and
V5.M6.AUX.2 from 17,440 to 5,840, for the reason above. The rest lie in rules that the first pass broke
as often (9,552 in V4.M5.AUX.2, 4,362 in V2.M3.AUX.2, 3,396 in M1.S.2). The drop fell to
1.02% on VDD and 0.71% on VSS, most of it because each rail has twice the feed points. Setup and hold
moved by less than 1 ps.

The flow's own figures on this build: placement -54.7 ps (the same two basis endpoints beyond the bar,
-54.7 and -47.9 ps), +14.2 ps and +10.0 ps after the clock tree, +10.6 ps and 14 overflowing edges at
global route, no router violation, 3 endpoints and 3 cells in the ECO, and +13.0 ps and +10.05 ps at
the end. ``make check-views`` passed on the views of this build (0.42 ps at SS, 0.19 ps at FF), and
the own checks on its netlist passed as in the first pass, with 12.1 % SLVT cells.

================================  ==================  ==================  ==================
Figure                            ``9c437bb``         First pass          Release 1.1
                                                      (``2fac366``)       (``2f1ac53``)
================================  ==================  ==================  ==================
Setup, func SS                    +19.5 ps            +18.9 ps            +7.9 ps
Hold, func FF                     +9.6 ps             +9.2 ps             +7.6 ps
Hold, func TT                     +15.2 ps            +15.5 ps            +15.7 ps
Hold, func SS                     +26.4 ps            +25.8 ps            +20.1 ps
Setup, shift SS                   +552.5 ps           +554.0 ps           +553.4 ps
Port registers, worst spread      6.6 ps              5.8 ps              8.4 ps
Static drop VDD                   1.02%, 7.16 mV      1.35%, 9.42 mV      1.19%, 8.3 mV
Static drop VSS                   0.71%, 4.98 mV      0.81%, 5.64 mV      0.65%, 4.55 mV
Feed points, VDD and VSS          228, 234            114, 120            154, 154
Power at TT, workload             65.61 mW            65.30 mW            66.76 mW
Cells, final                      82,529              82,162              114,357
Cell area (sign-off)              11,564 um2          11,529 um2          16,581 um2
Router violations, DRC            0, 0                0, 0                0, 0
Stock DRC markers                 27,489              60,295              76,527
DRC windows run                   71 of 352           71 of 352           90 of 450
================================  ==================  ==================  ==================
