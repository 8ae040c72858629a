Runs
====

One row per run that decided something. WNS and hold are the worst setup and
hold slack of ``clk_core`` in ps (at placement with ideal clocks, before any
repair; after the clock tree, setup at SS and hold at FF), TNS in ns, and area
the standard-cell area in um2. Overflow is the global placer's at placement
and the global router's after it. "(working)" marks a run on an uncommitted
working tree, whose RTL the next committed row contains.

=========================  ==========  =====================  ======  ======  =====  ========  =====  ========
Run                        Commit      Stage reached          WNS     TNS     Hold   Overflow  DRC    Area
=========================  ==========  =====================  ======  ======  =====  ========  =====  ========
trial-synthesis, 2 lanes   0eba94e     synthesis              -176    n/a     n/a    n/a       n/a    21,849
trial-synthesis, 1 lane    0eba94e     synthesis              -180    n/a     n/a    n/a       n/a    19,351
placement-01               6db42dd^    detailed placement     -84     -2.37   -6     0.099     0      15,351
placement-02               (working)   detailed placement     -27     -0.12   -5     0.100     0      16,143
placement-03               (working)   detailed placement     -28     -0.30   -5     0.100     0      16,027
placement-04               (working)   detailed placement     -33     -0.75   -6     0.099     0      16,142
placement-05               6db42dd     detailed placement     -20     -0.12   -6     0.099     0      16,096
first-route, rows abut     (working)   GDS                    +13     0       +8     0         2      16,000
first-route, rows apart    (working)   GDS, timing checks     +18     0       +6     0         0      15,977
macro-clock-leaves, old    (working)   GDS                    +11     0       +6     0         0      16,691
macro-clock-leaves, new    (working)   GDS                    +5      0       +4     0         0      16,765
signoff-1                  6db42dd     full sign-off          +17     0       +6     0         0      16,569
final-route                61e1ce3     GDS                    +12     0       +2     0         0      16,625
final-route, fanout 24     5b20813     GDS                    +9      0       +3     0         0      16,732
signoff-3                  9ef7805     full sign-off          +12     0       +8     0         0      16,733
ports-at-pins              9081f83     GDS, view checks       +8      0       +10    0         0      16,700
signoff-4                  e8da5eb     full sign-off, PASS    +10     0       +10    0         0      16,700
grid-01                    (working)   GDS, sign-off timing   +3      0       +9     1         0      16,720
grid-02                    9c6e6a8     GDS, sign-off ir       +8      0       +8     8         0      16,732
signoff-5                  22bb4f9     full sign-off, PASS    +8      0       +8     0         0      16,732
engine-2.0 synthesis       ae6e949     synthesis              +4      n/a     n/a    n/a       n/a    15,605
outline-2.0, 1.1 grid      ae6e949     GDS, sign-off timing   +16     0       +10    n/a       0      n/a
basis-retime (scratch)     (working)   detailed placement     -100    -1.02   n/a    n/a       n/a    n/a
first-pass-2.0, run 1      d03269d     full sign-off, FAIL    +19     0       +10    0         0      11,533
first-pass-2.0             2fac366     full sign-off, OPEN    +19     0       +9     0         0      11,529
grid-2.0, trial            (working)   sign-off drc, ir       +21     0       +9     4         4,803  n/a
grid-2.0                   9c437bb     full sign-off, OPEN    +19     0       +10    0         0      11,564
placement-spread (8)       7d80c99     detailed placement     -48     -0.61   n/a    n/a       n/a    n/a
                                       to                     -236    -49.2
grid-feed                  d911bd3     GDS, sign-off timing   +17     0       +9     n/a       0      n/a
signoff-2.0                9c2de05     full sign-off, PASS    +40     0       +11    0         0      11,602
release-2.0                9c2de05     full sign-off, PASS    +40     0       +11    0         0      11,602
spares-trial               462be7a     sign-off logic checks  n/a     n/a     n/a    n/a       n/a    11,710
spares                     462be7a     GDS, own checks        +31     0       +12    14        0      11,924
capture-2.1, A             (working)   GDS                    +34     0       +12    n/a       n/a    n/a
capture-2.1, B             (working)   GDS                    +34     0       +12    n/a       n/a    n/a
capture-2.1, C             6b63fff     GDS, sign-off timing   +27     0       +12    n/a       n/a    n/a
capture-2.1, D             (working)   GDS, sign-off timing   +34     0       +12    n/a       n/a    n/a
capture-2.1, E             (working)   GDS                    +23     0       +12    n/a       n/a    n/a
capture-2.1, F             4b1ee7c     GDS                    +33     0       +12    n/a       n/a    n/a
signoff-2.1                ab8599a     full sign-off, PASS    +35     0       +11    0         0      11,732
release-2.1                2d66035     full sign-off, PASS    +35     0       +11    0         0      11,732
eco1, A                    (working)   GDS, route compare     n/a     n/a     n/a    n/a       0      11,732
eco1, B                    (working)   GDS, route compare     n/a     n/a     n/a    n/a       0      11,732
eco1, C                    4b20ece     GDS, sign-off timing   +37     0       +11    n/a       0      11,732
eco1, D                    (working)   full sign-off, FAIL    +37     0       +11    0         0      11,732
signoff-2.2                6e81345     full sign-off, PASS    +34     0       +11    0         0      11,732
release-2.2                fb7903b     full sign-off, PASS    +34     0       +11    0         0      11,732
mbist-3.0, A               (working)   GDS                    +32     0       +12    n/a       0      12,285
mbist-3.0, B               (working)   GDS                    +32     0       +12    n/a       0      12,229
mbist-3.0, C               baf4cc3     GDS                    +33     0       +12    136       0      11,966
signoff-3.0                32ed6de     full sign-off, PASS    +32     0       +11    0         0      11,966
release-3.0                32ed6de     full sign-off, PASS    +32     0       +11    0         0      11,966
mbist-3.0, D               7cf8187     full sign-off, FAIL    +33     0       +12    n/a       0      n/a
mbist-3.0, E               d753a01     sign-off timing        +40     0       +11    132       0      11,887
signoff-3.0, E             584f72f     full sign-off, PASS    +40     0       +11    0         0      11,887
release-3.0, E             584f72f     full sign-off, PASS    +40     0       +11    0         0      11,887
=========================  ==========  =====================  ======  ======  =====  ========  =====  ========

The grid rows (``runs/grid-1.1.rst``) give the sign-off's timing and, as overflow, the global router's
overflowing edges, which detailed routing cleared. For the GDS rows without sign-off timing, WNS and
hold are the flow's final report on the extracted layout: the worst over both corners, with the flow's
own SDC, in which ``scan_en`` is free.

The release 2.0 rows: ``engine-2.0 synthesis`` is the synthesis estimate of the frozen RTL
(``runs/engine-2.0.rst``); ``outline-2.0, 1.1 grid`` is that netlist in the new outline with the grid of
release 1.1, judged by the sign-off's slack, electrical, ir and drc checks alone; ``basis-retime`` is a
trial RTL change that was not adopted, and ``first-pass-2.0`` the first whole sign-off, with run 1 on
the build before the port buffer change (``runs/first-pass-2.0.rst``). The ``grid-2.0`` rows are the
0.288 um straps of ``runs/grid-2.0.rst``: the trial at the default M6-M7 cut pitch, whose DRC column
counts its V6 spacing violations and whose overflow is the global router's, and the whole sign-off of
the committed grid.

``placement-spread`` gives the range of eight placements: the reference build, six with one setting
changed and one of the retimed basis term (``runs/placement-spread.rst``). ``grid-feed`` is the grid whose M7 straps start where every feed node
sits at its box centre, judged by the sign-off's grid, ir, slack, electrical and clocks checks before
the repair margins were raised. ``signoff-2.0`` is the recorded whole sign-off on main with those
margins (``f4360b2`` and the documents after it), and ``release-2.0`` the release run from a clean
clone (``runs/release-2.0.rst``).

The spare rows (``runs/spares-trial.rst``): ``spares-trial`` is the routed layout of release 2.0 with the
spares put in, judged by the structure, equiv and rtl checks alone. ``spares`` is the flow run again
from the tap step with the spares (flow notes, section Spare cells), whose area counts them (107.8 um2)
and whose overflow is the global router's, which detailed routing cleared.

The ``capture-2.1`` rows are the builds of ``runs/capture-2.1.rst``, in which the capture mode, the
scan enable tree and the spares came together, with the flow's own final report as WNS and hold. C and
D went through the sign-off's timing checks, whose capture mode passed. Their overflow, DRC and area
were not kept.
``signoff-2.1`` is the recorded whole sign-off on main with all three modes, and ``release-2.1`` the
release run from a clean clone (``runs/release-2.1.rst``), whose final DEF equals the recorded run's.

The ``eco1`` rows are the builds of the metal-only change of release 2.2 on release 2.1's layout
(``runs/eco1.rst``), with the sign-off's timing where it ran. A routed the touched nets on the flow's
layers and changed M5 to M7. B held the nets with wire above M4 out of the choice and cut the global
router's capacity above M4, and still changed M5 to M7. C held the routes to M2 to M4 with
``set_routing_layers``, and the sign-off's frozen, placement, routing, slack and electrical checks
passed. D is the trial whole sign-off of C's layout, which failed only ``record``, since the new name
had no rows yet. ``signoff-2.2`` is the recorded whole sign-off of both configurations on main after
the review, whose ``honeyguide_dpd`` run gave release 2.1's figures again; its row gives the change.
``release-2.2`` is the release run of both from a clean clone (``runs/release-2.2.rst``), whose final
DEFs equal the recorded run's.

The ``mbist-3.0`` rows are the builds of ``runs/mbist-3.0.rst`` (flow figures; C's overflow is the global
router's after the tree). ``signoff-3.0`` is the recorded whole sign-off on main and ``release-3.0`` the
release run from a clean clone, both in release 2.0's core with ``signoff/pending`` not empty. D, the
first build with the north margin in the core, failed slew in its whole sign-off and was reverted; its
area was not kept. E is D with the slew round of the routed ECO, through the sign-off's slack,
electrical and clocks checks; ``signoff-3.0, E`` is its recorded whole sign-off on main and
``release-3.0, E`` its release run from a clean clone (``runs/release-3.0.rst``), with
``signoff/pending`` empty. E's overflow is the global router's after the tree.
