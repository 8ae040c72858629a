Placement spread of release 2.0
===============================

The flow notes of release 2.0's first pass said that placed paths move by 100 ps and more from one
placement to the next (``runs/first-pass-2.0.rst``). This record finds the cause. Three candidates
were open: the change of the netlist, the timing-driven global placement, and a congestion hot spot.

Method
------

Every variant starts from the same database, the reference build's pins placed
(``3_2_place_iop.odb`` of ``make final`` at ``7d80c99``: netlist of RTL ``1c7aac6``, grid of
``9c437bb``), and runs the flow's placement steps (global placement, resizing, detailed placement)
with ``make place BUILD_DIR=DIR`` and one setting changed on the command line, on four threads. The
netlist variant is the trial RTL change of the first pass (stages 3/4 and 6/7 of the basis term split),
synthesized and placed by the same flow from the start. ``flow/placed_endpoints.tcl``, run through the
flow's environment, lists the placed setup slack of every endpoint within 100 ps of failing at the slow
corner, by the same placement parasitics as the flow's placement report, and
``scripts/compare_endpoints.py`` compares each list with the reference. "Moved" is the change of an
endpoint's slack against the reference, over the endpoints that both lists hold. The bar is 5% of the
period, -40.7 ps.

The flow is deterministic at a fixed thread count: the reference rebuilt from a fresh build folder
gave the same placed figure to the hundredth of a picosecond (-54.66 ps).

Results
-------

====================================  =======  =======  =====  ======  ======  ======  ======
Variant                               WNS      TNS      Past   Moved   Moved   Moved   >= 60
                                      (ps)     (ps)     bar    median  p90     max     ps
====================================  =======  =======  =====  ======  ======  ======  ======
Reference                             -54.7    -1,036   2      0       0       0       0
Routability-driven mode off           -54.7    -1,036   2      0       0       0       0
Grid of release 2.0 (next section)    -57.3    -1,043   2      0.8     2.5     5.6     0
Density addon 0.11 for 0.10           -53.6    -607     2      6.5     22.8    81.1    4
Density addon 0.09 for 0.10           -48.3    -963     1      5.9     20.4    68.8    4
Netlist: basis term retimed           -100.1   -1,007   8      14.9    41.3    171.1   46
Timing-driven mode off                -235.7   -45,523  353    36.5    101.2   302.8   397
Timing-driven off, density 0.11       -232.4   -49,223  388    3.4     19.8    101.6   36
  (against timing-driven off)
====================================  =======  =======  =====  ======  ======  ======  ======

- **No congestion hot spot.** The placer's routability mode never starts: its routing estimate puts the
  top 1% of the bins at 0.78 of the target, and the run with the mode off gives the same placement to
  the last bit. The global router's overflow of 14 edges comes later, from the tree and the repair
  buffers, and detailed routing clears it.
- **Timing-driven placement is needed and is not the cause.** Without it the placed worst slack is
  -236 ps (the reset synchronizer's fanout into the term register file and the engine's write data).
  A small change of the density target moves endpoints by about the same amount with the mode on or
  off (p90 20 to 23 ps against 20 ps, with a few endpoints moving up to 80 to 100 ps in either case),
  so the mode's net weights add no spread of their own. The spread comes from the global placer's
  solution itself: a small change of any input moves most endpoints by a few picoseconds and a few
  by tens.
- **The netlist change makes the large moves.** The trial RTL change added 1,472 cells to the basis
  generator. The basis generator then took more room, the engine's matrix update moved, and its
  ``u_update.z_re`` endpoints went from +61 to +90 ps to -53 to -100 ps; 46 endpoints moved by 60 ps or
  more, none in the unit that changed. This is the "100 ps and more" of the first pass: a change in one
  unit relocates its neighbours. It is not a random spread between two runs of the same inputs, which
  give the same placement.
- **The two basis endpoints past the bar are stable.** ``u_lower.first_q_rounded[18]`` and ``[17]``
  stay the worst two in every timing-driven placement of the same netlist, ``[18]`` at -48 to -57 ps
  and ``[17]`` at -40 to -51 ps. Their logic, not the placement, sets them (flow notes, Results).

Consequence for closure
-----------------------

The grid of release 2.0 (``534dbe0``) moved the placement by the small amount in the table, and that
was enough to move the sign-off's setup margin at SS from +19.5 ps (``runs/grid-2.0.rst``) to +16.8 ps
and its hold margin at FF from +9.6 to +9.3 ps (``signoff run --only grid,ir,slack,electrical,clocks``
on the build of ``d911bd3``). Those margins were therefore partly the luck of one placement: the
repair after the clock tree aimed at 0 ps of setup and 10 ps of hold, and whatever lay above that was
left as the placement gave it.

The flow now repairs setup to 20 ps and hold to 12 ps after the tree (``SETUP_SLACK_MARGIN`` and
``HOLD_SLACK_MARGIN``), and the ECO on the routed database mends hold below 12 ps. The flow's own
final figures, on extracted parasitics at both corners, for the build of the new grid and for the two
density variants rebuilt with it:

==============================  ==============  ==============  ==============  ==============
Build                           Setup, before   Setup, after    Hold, before    Hold, after
                                (margins 0/10)  (margins 20/12) (margins 0/10)  (margins 20/12)
==============================  ==============  ==============  ==============  ==============
Grid of release 2.0             +9.7 ps         +36.5 ps        +10.1 ps        +12.1 ps
Density addon 0.11              +13.8 ps        +32.1 ps        +10.1 ps        +12.1 ps
Density addon 0.09              +12.4 ps        +22.1 ps        +10.1 ps        +12.1 ps
==============================  ==============  ==============  ==============  ==============

All three close with the raised margins, and each keeps at least 22 ps of setup in the flow's own
timing, where the sign-off read about 6 ps more than the flow on the earlier builds. The cost on the
released build is 38 um2 of cell area (0.2%). The released layout is the one that ``make final``
rebuilds from the committed files at four threads, bit for bit; its sign-off figures are in
``runs/release-2.0.rst``.
