Power grid of release 1.1
=========================

Release 1.0 took 2.71% of VDD and 1.49% of VSS in the sign-off's static drop analysis, both at the
coefficient memory (``runs/drop-diagnosis.rst``). Release 1.1 leaves the block at most 1.5% on each
rail, so that the SoC's grid keeps the other half of the 3%. The RTL, the netlist's function, the
outline, the pins, the macro positions and the feed points are those of release 1.0.

Plan
----

The diagnosis found three steps on the way from the feed points to the coefficient memory that each
cost several millivolts: the M7 strap next to the feed point, the six-cut M6-M7 vias and the narrow
M6 straps. M7 was already at the widest width of the kit and could not get more straps without moving
the feed points, so the plan widened and doubled the M6 straps and filled every M6-M7 crossing with
vias. An exploratory analysis on a copy of the release database (``runs/drop-diagnosis.rst``) ranked
the candidates:

========================================================  ======  ======  ===================
M6 straps (per rail)                                      VDD     VSS     M6 tracks taken
========================================================  ======  ======  ===================
0.288 um at 5.4 um (release 1.0)                          2.71%   1.49%   17%
0.544 um at 2.7 um, 7 x 7 vias, SRAM M5 at 0.54 um        1.36%   0.87%   53%
0.544 um at 25/9 um under the M8 straps, same vias        1.19%   0.90%   52%
0.544 um at 25/11 um under the M8 straps                  1.10%   0.85%   63%
0.416 um at 25/11 um under the M8 straps                  1.23%           52%
0.288 um at 25/11 um under the M8 straps                  1.44%           41%
========================================================  ======  ======  ===================

Putting a strap of each rail under each assumed M8 strap of that rail is worth as much as a denser
pitch, because the current from each feed point then drops straight into M6. It also puts a mesh node
of the analysis inside every feed box, where release 1.0 lost one VSS row of 22 points. The pitch
25/9 um gave the drop with the least M6. The plan was reviewed before the first build
(``doc/design_review.rst``, third review, rows G1 to G7). No finding changed the grid, and G5 led to
the second build below.

Builds
------

Both builds started from the release 1.0 database at the power grid step, with the same netlist and
placement settings. Global placement came out the same as in release 1.0 (overflow 0.0996).

``grid-01`` has the planned grid, with M5 straps every 0.54 um per rail over all seven SRAMs.
``grid-02`` keeps the RAMs at 1.08 um, as in release 1.0, and gives only the coefficient memory
0.54 um. The exploratory analysis read the same drop for both (1.19% and 0.90%), and ``grid-02`` leaves
the router half of the M5 tracks over the RAMs.

Global route moved horizontal wiring from M6 to M4 and M2:

=====  ==========================  ==========================  ==========================
Layer  release 1.0                 grid-01                     grid-02
=====  ==========================  ==========================  ==========================
M2     127,155 of 804,588 (16%)    146,508 of 804,871 (18%)    145,866 of 804,923 (18%)
M4     244,461 of 925,135 (26%)    306,688 of 925,135 (33%)    307,590 of 925,135 (33%)
M5     140,094 of 966,077 (15%)    141,868 of 887,577 (16%)    143,226 of 963,120 (15%)
M6     164,518 of 645,911 (25%)    80,406 of 396,898 (20%)     82,625 of 396,669 (21%)
=====  ==========================  ==========================  ==========================

``grid-01`` left one overflowing M6 edge, over P bank 2, and ``grid-02`` eight, over capture bank 1
near its east edge, at the pin edge of P bank 2 and in the gap between the two P rows, where M6 is the
only horizontal layer free. Detailed routing cleared all of them in both builds, with no router
violation, and the ``routing`` check of ``grid-01`` passed. The global route of a grid with fewer M6
straps over the SRAMs was not tried, since both builds routed clean.

Results
-------

Sign-off checks on each build (``--only slack,electrical,clocks``, and ``--only ir`` or
``--only drc,routing``), with release 1.0's release run for comparison:

=================================  ============  ============  ============
Figure                             release 1.0   grid-01       grid-02
=================================  ============  ============  ============
Drop VDD (sign-off ``ir``)         2.71%         1.19% (1)     1.19%
Drop VSS (sign-off ``ir``)         1.49%         0.90% (1)     0.65%
Setup at SS, func                  +10.5 ps      +3.0 ps       +7.9 ps
Hold at FF, func                   +10.0 ps      +8.9 ps       +7.6 ps
Power, typical workload            66.5 mW                     66.8 mW
Router violations                  0             0             0
Cells added or changed by the ECO  11            18            10
=================================  ============  ============  ============

(1) exploratory analysis of the grid on the release 1.0 placement, not a sign-off figure.

In ``grid-02`` the worst point of both rails is still the coefficient memory (8.3 mV on VDD, 4.55 mV
on VSS). The next points are the clock leaf buffers of P banks 0 and 2 and of capture bank 0 (5.3 and
4.3 mV on VDD, 3.9 mV on VSS):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1799 s
         pass drop/VDD: 1.1861 % (at most 3), 8.3 mV at u_coef_store.u_coef_lane0.u_macro (6.34, 156.528)
         pass drop/VSS: 0.64929 % (at most 3), 4.55 mV at u_coef_store.u_coef_lane0.u_macro (6.34, 156.528)

The analysis of ``grid-02`` feeds VDD at all 154 points and VSS at 132. Its VSS strap and via lie
exactly under the row at y = 18.75 um, but the analysis joins that via to a mesh node of M7 at
y = 18.471 um, 7 nm outside the feed box, so the row's 22 points carry no current and the VSS figure
stays pessimistic. The mesh nodes fall 0.04 um differently on each feed row, so no single strap
offset catches every row.

The power rose by 0.2 mW, in the combinational cells (8.67 to 8.87 mW), since the detours off M6
lengthened some wires. Setup at SS and hold at FF lost 2.6 and 2.4 ps in ``grid-02`` against release
1.0, and both still pass. The worst setup path of ``grid-02`` ends at a ``tx_`` input's port register
(``u_carrier_frontend.pin_x0_i[0]``). ``grid-02`` became the grid of release 1.1 (commit ``9c6e6a8``).

Notes and what was not run
--------------------------

The layout tool's own final report warns, in release 1.0 and in both builds alike, that 1.8% of the
VSS bar metal of P bank 0 has no via of its own; the sign-off's ``grid`` check, which requires every
supply pin to reach the grid, passed in release 1.0.

The DRC deck ran on ``grid-01`` only, whose vias are the same as those of ``grid-02``. It found no
violation. The markers of the rules that stock blocks break too, which the sign-off does not judge,
rose from 34,237 to 81,564, nearly all in V5.M6.AUX.2 (5,753 to 26,860) and V6.M7.AUX.2 (1,716 to
26,481): the deck wants each V5 and V6 cut as wide as the wire above it, and the square cuts of the new
arrays are not. Release 1.0's six-cut M6-M7 arrays broke the same rule.
The final DEF of the whole sign-off build equals that of ``grid-02`` byte for byte; the whole
sign-off of the committed grid is in ``runs/signoff-5.rst``. A grid with M6 straps only under the
feed rows over the SRAMs, and the requirements' own macro power (0.77% and 0.84% on release 1.0),
were not built.
