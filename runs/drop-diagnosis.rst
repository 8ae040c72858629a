Static drop of release 1.0
==========================

Release 1.0 takes 2.71% of VDD and 1.49% of VSS in the sign-off's static drop analysis, at the 154
feed points of each rail that the integration notes assume. The specification's 3% covers the block
and the SoC's grid together, so the SoC would be left 0.29% of VDD. This record finds where the block's
drop comes from, before the grid is changed.

The figures below come from the ``ir`` report of the release run (``runs/release-1.0.rst``, commit
``a2a894f``): ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` give the voltage at every cell and macro
supply terminal, and ``ir/VDD.current.csv`` the current in every segment and via of the grid. A run of
``signoff run --only ir`` on the same layout gave the same two figures.

.. code-block:: text

   PASS  ir           2 of 2 items passed
         pass drop/VDD: 2.7107 % (at most 3), 19 mV at u_coef_store.u_coef_lane0.u_macro (6.34, 156.528)
         pass drop/VSS: 1.4916 % (at most 3), 10.4 mV at u_coef_store.u_coef_lane0.u_macro (6.34, 156.528)

Where the drop is
-----------------

Both rails are worst at the coefficient memory in the north-west corner. Away from the corner no point
of either rail reaches 7.1 mV. The next points, each at least 20 um from the ones above it:

====  =========  ================  ===========================================================
Rail  Drop (mV)  Place (um)        Terminal
====  =========  ================  ===========================================================
VDD   19.0       (6.34, 156.53)    coefficient memory ``u_coef_store.u_coef_lane0.u_macro``
VDD   6.7        (203.42, 170.37)  clock leaf buffer of P bank 0, in the P channel
VDD   6.2        (26.68, 169.29)   logic at the north edge, east of the coefficient memory
VDD   5.9        (203.20, 127.17)  clock leaf buffer of P bank 2, in the P channel
VDD   5.8        (91.42, 112.05)   clock leaf buffer beside capture bank 0
VSS   10.4       (6.34, 156.53)    coefficient memory
VSS   7.0        (203.20, 127.44)  clock leaf buffer of P bank 2
VSS   5.6        (203.44, 160.38)  logic in the P channel
VSS   5.2        (91.42, 111.78)   clock leaf buffer beside capture bank 0
====  =========  ================  ===========================================================

Why the smallest memory sets it
-------------------------------

The analysis gives each macro its Liberty power from the workload plus the specification's figure.
The coefficient memory is read in every cycle, so its Liberty power is twice that of the larger
memories, and it sits in a fifth of a capture bank's area:

==================  ===========  ============  =========  ===================
Macro               Liberty      Added         Area       Power density
==================  ===========  ============  =========  ===================
fakeregfile_64x64   6.79 mW      1.0 mW        234 um2    33 mW per 1000 um2
fakeram_256x64      3.44 mW      2.0 mW        702 um2    7.7
fakeram_256x128     3.44 mW      2.5 mW        1404 um2   4.2
logic (average)                                           0.7
==================  ===========  ============  =========  ===================

Its 7.79 mW draw 11.1 mA from each rail. The analysis hangs a macro's current on the middle of each of
its supply bars, here at x = 6.34 um on 18 VDD and 18 VSS bars of M4. The current report shows the
path of VDD from the feed point at (10.26, 156.25) on the macro's east edge to the bar middles:

* the M7 strap at x = 10.26 carries 3.7 mA south and 2.9 mA north of the feed point, over 0.74 ohm
  per um of strap,
* the M6-M7 vias have six cuts (1.4 ohm), and one of them carries 2.5 mA,
* the M6 straps, 0.288 um wide (1.3 ohm per um), carry 2.0 mA over their first 1.08 um west of the
  strap,
* the M5-M6 and M4-M5 vias have two cuts each (5.9 ohm), and each M4 bar carries 0.3 to 0.6 mA over the
  last 0.45 to 0.63 um to its middle (5.1 ohm per um).

Each of the first three adds several millivolts. The capture banks and P banks spread a current of the
same order over three to six times the area and five to eight times as many bars, and at least one M7
strap of each rail crosses each of them.

Why VDD drops twice as much as VSS
----------------------------------

The M7 straps alternate every 5.4 um, VSS at x = 4.86 + 10.8k and VDD at 10.26 + 10.8k. The VSS strap at
x = 4.86 runs over the middle of the macro, 1.5 um from the bar middles, and the VSS feed rows at y =
143.75 and 168.75 lie at the two ends of the macro. The only VDD strap within reach is at the macro's
east edge, so every VDD bar draws its current across 4 to 8 um of M6 and M4, and the VDD feed row at
y = 156.25 has no partner north of the macro.

Feed points that the analysis does not use
------------------------------------------

The solver meshes each M7 strap with a node every 0.64 um and at its vias, and a 0.544 um feed box feeds
the rail only where a node lies inside it. In the current report of release 1.0 all 154 VDD feed boxes hold a
node, but only 132 of the VSS boxes: on the row y = 43.75 no node of any VSS strap lies inside the box. The note of the ``ir`` check still names 154 points. The missing row makes the VSS figure
pessimistic, not optimistic. A grid that puts a via of each rail under each of its feed points makes
the analysis use them.

What each grid change is worth
------------------------------

We rebuilt candidate grids on a copy of the release database (signal wires removed) and ran OpenROAD's
own drop analysis with the same instance power and feed points. This exploratory set-up reproduces the
release figures exactly (19.0 mV and 10.4 mV). The steps add up from the top:

=====================================================  ===========  ===========
Grid                                                   VDD          VSS
=====================================================  ===========  ===========
release 1.0                                            2.71%        1.49%
M6-M7 vias at 7 x 7 cuts                               2.52%
M6 straps 0.544 um wide, pitch 5.4 um                  2.12%
M6 pitch 2.7 um                                        1.49%
macro M5 straps at 0.54 um                             1.36%        0.87%
core M5 straps 0.408 um wide                           1.36%
=====================================================  ===========  ===========

Widening the M6 straps and doubling them carries the macro's current to the M7 straps and feed points
around it, and the denser vias cut the steps from M7 to M6 and from M5 to the bars. Vertical M5
conduction adds nothing, since the M7 straps already carry the current along the columns. The
coefficient memory stays the worst point, and the clock leaf buffers of the P banks and of capture bank 0
come next, at 5 to 6 mV.

Position of the memory
----------------------

The memory's middle (6.34, 156.64) lies on the VDD feed row at y = 156.25, 3.9 um from the nearest VDD
feed point, and between the two VSS feed rows. A move would not bring it nearer to any feed point, so
its position is not the cause and the macro stays where it is.
