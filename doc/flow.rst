Layout flow
===========

Honeyguide-DPD is laid out flat, as one rectangle with its real-time path along the west edge, the
capture banks in the north centre and the update engine's P banks in the north-east corner. The
scripts in ``flow/`` build this floorplan from the netlist by query, so it follows the RTL as it grows.
This note explains how the sizes were chosen and what each script does. The make targets are
``make synth``, ``make floorplan``, ``make place``, ``make cts``, ``make grt``, ``make route``,
``make final``, ``make views`` and ``make flow-ci``, and ``make`` alone builds everything through the
views. Each step is redone when one of its scripts or settings changes in content, and the steps after
it follow.

Core size
---------

The outline is fixed. It was sized from the netlist of the release 2.0 RTL (69,204 cells after
synthesis) for 54 % utilization at a 1.4 to 1 aspect ratio, and ``flow/config.mk`` holds the result as
``CORE_WIDTH_UM`` and ``CORE_HEIGHT_UM``. A later netlist change therefore can't move the outline, and
the floorplan only reports the utilization that it starts from. Release 1.1 had a core of
235.872 x 168.480 um for its 102,704 cells, and the smaller update engine of release 2.0 gave the outline
below.

``floorplan.tcl`` measures the netlist before the floorplan is made. It adds up the standard cells,
counting every plain flop at the size of its scan twin because the scan swap right after the
floorplan grows it, and the macros. For the release 2.0 netlist:

=========================  =============================================================
Quantity                   Value
=========================  =============================================================
Standard cells, as scan    10,839 um2 (release 1.1: 15,594)
Macros (7)                 5,852 um2
Core area at 54 %          (10,839 + 5,852) / 0.54 = 30,909 um2
Width at 1.4 to 1          sqrt(1.4 x 30,909) = 208.02 um, nearest 482 x 0.432 um
Height                     30,909 / 208.224 = 148.44 um, nearest 69 x 2.16 um
Core                       208.224 x 149.040 um, 31,034 um2
Starting utilization       53.8 %
Die                        212.544 x 153.360 um, 32,596 um2 (release 1.1: 41,505)
=========================  =============================================================

The width is a whole number of 0.432 um steps and the height of 2.16 um steps. A step of 0.432 um is
8 placement sites and 9 M5 tracks, and 2.16 um is 8 rows and 45 M4 tracks, so the core edges and the
macros that sit flush with them fall on sites, rows and tracks alike. The die meets the
specification's outline goal of release 2.0, at most 32,600 um2 (release 1.1: 41,510).

This is larger than the 190 x 136 um of the plan, because the netlist holds about twice the
7,800 um2 of cells that the plan assumed.

The die is the core plus 2.16 um on the west, south and east sides. The margin holds the pins at the
die edge and gives their wires room to turn into the core. It is a whole number of rows and tracks too,
so the core keeps the same alignment inside the die.

Outline
~~~~~~~

Until release 2.2 the core kept the same 2.16 um margin on the north side too, where there is no pin.
Release 3.0's self-test grew the cells at the floorplan to 11,448 um2 with the spares, so cells and
macros filled 55.74 % of the 208.224 x 149.040 um core, outside the point that the starting
utilization allows, and the specification's ``die_area_um2`` of at most 32,600 um2 holds the die.
Since release 3.0 the core takes in the north margin (``CORE_MARGIN_NORTH_UM`` 0), so the same die holds
a taller core:

=========================  =============================================================
Quantity                   Release 3.0
=========================  =============================================================
Core                       208.224 x 151.200 um, 31,483 um2 (release 2.2: 208.224 x 149.040)
Margins                    2.16 um west, south and east; none north
Die                        212.544 x 153.360 um, 32,596 um2, as release 2.0
Aspect                     1.377 to 1 for the core, 1.386 to 1 for the die
Starting utilization       54.95 % (with 55.74 % in the old core)
=========================  =============================================================

The extra 2.16 um is 8 rows, so the core keeps its alignment to rows and tracks. Every macro is placed from
the north edge of the core, directly or below its neighbour, so all seven moved 2.16 um north with it
and keep their distances to each other and to the west and east edges. The west and east pin stretches still
count from 2.16 um below the die's top, so every signal pin keeps release 2.0's place, and only the
supply pins on the M7 straps grew with the straps to the north edge. The spare grid keeps its 11 x 10
steps over the taller core (section Spare cells). The south ends of the M7 straps, which place the
drop analysis's nodes, did not move, and the floorplan check finds every feed node 144 nm inside its
box on both rails as before. The choice and its figures are in ``runs/mbist-3.0.rst``, section
Outline.

Macros
------

``macro_place.tcl`` finds each macro by its master first and then by the instance name of the RTL
(``*u_coef_lane0*``, ``*u_capture_bank0*``, ``*u_p_bank0*`` and so on). The fakeram and fakeregfile
pins all sit on the left edge on M4 in the R0 orientation, so a mirrored macro (MY) has them on its
east edge. Every macro is flush with the core edges that it touches.

===================  ======  ===========  ===========================================
Macro                Orient  Pins face    Place
===================  ======  ===========  ===========================================
lane 0 coefficients  MY      east         north-west corner
lane 1 coefficients  MY      east         south-west corner (two lanes only)
capture bank 0       MY      east         north edge, west of the capture channel
capture bank 1       R0      west         north edge, east of the capture channel
P bank 0             MY      east         north-east block, west column, north row
P bank 1             R0      west         north-east block, east column, north row
P bank 2             MY      east         north-east block, west column, south row
P bank 3             R0      west         north-east block, east column, south row
===================  ======  ===========  ===========================================

The coefficient macros face the lane logic that fills the west third between them. The capture banks
face each other across a 20 um channel that holds the capture controller, and the pair is centred on
the core. If the core is too narrow for that (less than a channel between bank 1 and the P block),
bank 1 moves up to two halos from the P block, so that no strip of rows too narrow for taps is left
between two pinless edges. The two P columns face each other across a 20 um channel for the bank
multiplexers. Banks 0 and 1 share the north row because the matrix update reads the pairs {0,1} and
{2,3}, so each pair is served from both sides of the channel at the same height. The south row stands
one halo below the north row. The lowest pin of a north bank lies 48 nm above its bottom edge, and with
the rows abutting the router left a spacing fault at that pin of banks 0 and 1.

Each macro has a halo of 1.08 um (4 rows) on all sides, in which the rows are cut. Beside every pin
edge a soft placement blockage keeps the placer's logic out of a band that can hold five hold buffers
for each input pin, since the fakeram inputs need about 50 ps of hold at every corner. The band is
five times the input count times the area of ``BUFx2_ASAP7_75t_L``, spread over the pin edge at half
density:

===================  ===========  ==========  =====
Macro                Input pins   Pin edge    Band
===================  ===========  ==========  =====
fakeregfile_64x64    142          28 um       3.70 um
fakeram_256x128      138          84 um       1.20 um
fakeram_256x64       74           42 um       1.28 um
===================  ===========  ==========  =====

Repair and the clock tree may place cells in the band. Only global placement keeps out of it.

Memory collars
~~~~~~~~~~~~~~

From release 3.0 each memory wrapper holds a self-test collar, whose multiplexers drive every macro
input and whose comparator reads every output. Left to itself the placer drew the collars' sequencers
towards the self-test controller and the core: the coefficient collar's median register sat 111 um from
its macro. ``macro_place.tcl`` therefore gives each collar a region beside its macro's pin edge, half a
channel deep (8.92 um) and as tall as the macro, and puts the collar's registers in it. The region is
inclusive, so other cells may share it, and the collar's gates follow their registers. Every collar
register now lies within 10 um of its macro (``runs/mbist-3.0.rst``). The regions face each other across
the capture and matrix channels without overlapping.

Pins
----

``pins.tcl`` places every port by hand, spread evenly over its stretch of edge, at the die boundary.

=====  ==================================================  =====  ==========================================
Edge   Ports (in order)                                    Layer  Stretch
=====  ==================================================  =====  ==========================================
West   ``tx_in_*`` then ``tx_corr_*``, north to south      M4     a coefficient macro's height in from both ends
East   ``obs_valid``, ``obs_i``, ``obs_q``                 M4     below the P block
South  ``reg_*``                                           M5     from a coefficient macro's width to the middle
South  ``rst_cfg_n``, ``clk_cfg``, ``clk_core``,           M5     the middle 6 um of the edge
       ``rst_core_n``
South  ``scan_en``, ``test_mode``, then ``scan_in[k]``,    M5     from the middle to the east end
       ``scan_out[k]`` for k = 0 to 11
=====  ==================================================  =====  ==========================================

The pins are fixed, so the flow's own pin placer leaves them where they are.

Power grid
----------

``pdn.tcl`` builds one grid for the core and a macro grid for each kind of SRAM. M8 and M9 stay free
for the SoC. Pitches are per rail, and the two rails alternate within each pitch.

=====  ===================  =========  ==========  =============================================
Layer  Use                  Width      Pitch       Notes
=====  ===================  =========  ==========  =============================================
M1     rails                0.018 um   row         on the cell rows
M2     rails                0.018 um   row         on the cell rows
M5     straps               0.12 um    5.4 um      vertical, stacked vias down to the M2 rails
M5     RAM straps           0.12 um    1.08 um     vertical, over each RAM and its halo only
M5     regfile straps       0.12 um    0.54 um     vertical, over the coefficient memory only
M6     straps               0.288 um   25/17 um    horizontal, one under every assumed SoC M8 strap
M7     straps, pins         0.288 um   5.4 um      vertical, the block's supply pins
=====  ===================  =========  ==========  =============================================

The SRAMs bring their supplies as M4 bars across their full width. The core grid stops at each macro's
halo, and the macro grid lays its own M5 straps over the macro with a via on every bar they cross, and
joins them to the core's M6 straps above. The coefficient memory is read in every cycle and has four
to eight times the power density of a RAM, so its straps are twice as dense, and every bar has a via
within 0.27 um of any point.

The M6 and M7 straps are 0.288 um wide, the one width for which the kit has supply via rules whose
cuts span the strap (``M6_M5widePWR1p152`` and ``M7_M6widePWR1p152``), as the deck's V5 and V6 rules
want. There are seventeen M6 straps of each rail in the SoC's M8 pitch of 25 um. One VSS strap lies
under every VSS M8 strap of the SoC (y = 18.75 + 25k um) and one VDD strap under every VDD M8 strap
(y = 6.25 + 25k um), and the rails alternate every 0.735 um in between. Current from the SoC therefore
drops from each feed point straight into an M6 strap of its rail. Each of the seventeen straps of a
rail is laid as a set of its own that repeats at exactly 25 um, since a single set at 25/17 um would be
rounded by the grid generator and drift from one feed pitch to the next. The M7 straps of each rail
repeat every 5.4 um. Release 2.0's first pass, like release 1.1, had 0.544 um straps at half the
count, with square cuts that the deck marks (``runs/grid-2.0.rst``).

Every M6 strap lies on the centre line of its M8 strap, so the M6-M7 via of each feed box sits in the
box centre. The drop analysis feeds a rail only at a node of its mesh inside the feed box, the 0.288 um
square of the M7 strap around the feed point. It puts a node every 0.64 um along an M7 strap, starting
0.32 um above the strap's lower end. An M6-M7 via less than 0.32 um above a node is merged into that
node; a via farther above becomes a node of its own. The feed rows of a rail repeat every 25 um,
0.04 um more than 39 node steps, so from one row to the next the feed via lies 0.04 um higher above
the node below it, 0.2 um over the six rows. ``pdn_feed.tcl`` therefore moves the lower end of each
rail's M7 straps into the die margin, to 1.710 um for VDD and 2.050 um for VSS, where the feed via of
the lowest row lies 0.38 um above its node and that of the highest row 0.58 um. Every feed via is then
a node of its own in the centre of its box, 144 nm from both edges on every row of both rails, and
stays so if the straps' ends or the feed rows move by up to 0.06 um. The block pins on the M7 straps
follow their ends. Release 2.0's first grid lifted the M6 straps 0.13 um instead and left its nodes
as little as 5 nm inside a VDD box and 14 nm inside a VSS box; release 1.1 lost the VSS row at
y = 18.75 um this way (node at 18.471 um, box from 18.478 um).

The floorplan check fails if a feed box holds no M6-M7 via of its rail, no mesh node as the
analysis places them, or no node at least a quarter of the box (72 nm) inside both edges; it gives
the smallest such margin of each rail.

Between M6 and M7 each crossing has four cuts of 288 x 32 nm at a pitch of 0.08 um, 48 nm apart against
the kit's 45 nm (the default puts them 34 nm apart). Between a 0.12 um M5 strap and an M6 strap there
are two cuts of 24 x 288 nm. The deck's V5.M6.AUX.2 rule still marks those: it compares each V5 cut
with the vertical edges of the M6 wire, and M6 is a horizontal layer.

The straps take about half of the M6 tracks (17% before release 1.1), about half of the M5 tracks
over the RAMs and every M5 track over the coefficient memory. Global routing moves horizontal wiring
from M6 to M4 and M2 instead, and signals cross the SRAMs on M6 and M7. ``runs/grid-1.1.rst`` gives the reasons for each figure and the drop before and
after.

Taps
----

``tapcell.tcl`` cuts the rows one halo from every macro and places taps every 25 um, with tap cells as
end caps, so every cell is well within the kit's 30 um of a tap, also in short rows beside a macro.

Spare cells
-----------

``spares.tcl`` runs right after the taps and places spare cells, so that a later logic fix can be made
as a metal-only change: the fix rewires cells that already stand in the rows, and the base layers stay
as they are. The spares are grouped in clusters with the same mix of LVT cells, close enough that every
row site has one within 20 um. We sized the mix for the changes that this block can foresee:

* a register bit added or its reset value changed, such as a configuration field of the register
  interface or a sticky status bit of the core control (a plain flop with a NAND2 or NOR2 as its
  synchronous reset, or the flop with asynchronous set and reset where the value must hold from the
  reset itself),
* a control inverted or gated, such as an interrupt mask or the enable of a clock gate (inverters,
  NAND2, NOR2, AOI21, OAI21),
* a term added to a compare, such as the threshold order test at commit or an address decode of the
  register port (XOR2 for the bit, and a NOR2, NAND2, AOI21 or OAI21 to merge it),
* a status bit added to a register read (the 2:1 multiplexer below, and a buffer for a longer wire).

The kit has no MUX2 cell. The 2:1 multiplexer is an ``AO22x1`` (Y = A1 A2 + B1 B2) with one of the two
inverters of its cluster on the select: the select goes to ``A1`` with the data for 1 on ``A2``, and the
inverted select to ``B1`` with the data for 0 on ``B2``.

============================  ===========  =====  ==========  ========================================
Cell                          Per cluster  Total  Area (um2)  Use
============================  ===========  =====  ==========  ========================================
``DFFASRHQNx1_ASAP7_75t_L``   1            66     25.0        register with asynchronous set and reset
``DFFHQNx1_ASAP7_75t_L``      1            66     19.2        register without reset
``XOR2x1_ASAP7_75t_L``        1            66     11.5        compare bit, parity
``AO22x1_ASAP7_75t_L``        1            66     8.7         2:1 multiplexer with an inverter
``AOI21x1_ASAP7_75t_L``       1            66     7.7         gating with a second term
``OAI21x1_ASAP7_75t_L``       1            66     7.7         gating with a second term
``NAND2x1_ASAP7_75t_L``       1            66     5.8         gating, synchronous reset
``NOR2x1_ASAP7_75t_L``        1            66     5.8         gating, synchronous reset
``BUFx2_ASAP7_75t_L``         1            66     4.8         drive
``INVx1_ASAP7_75t_L``         2            132    5.8         inversion, multiplexer select
``TIEHIx1_ASAP7_75t_L``       1            66     2.9         ties
``TIELOx1_ASAP7_75t_L``       1            66     2.9         ties
Total                         13           858    107.8       0.99 % of the standard cells
============================  ===========  =====  ==========  ========================================

The area share is against the 10,873 um2 of standard cells at the floorplan (scan flops, without taps).
At the end of the flow, with the tree and the repair buffers, it is 0.91 % of 11,816 um2.

Grid and reach
~~~~~~~~~~~~~~

We measure the reach as the Manhattan distance from a row site to the centre of a cluster, since the
wires of a metal-only change run in x and y. The clusters stand on every other point of a grid, and
each row of the grid is offset by one step from the rows above and below it. With steps px and py, every
point of the core lies in a px by py cell that has clusters on two opposite corners. The distance to
the nearer of the two is at most (px + py) / 2, and that worst case is met along the cell's other
diagonal, for example midway between two clusters of one grid row, one step above or below a cluster
of the next. A plain grid with a cluster on every point gives the same reach only with twice the
clusters.

``flow/config.mk`` holds the steps as ``SPARE_PITCH_UM`` and the reach as ``SPARE_REACH_UM`` (20 um).
The script rounds the core to a whole number of steps, so that the outer grid points lie on the core
edges:

=======================  ==============================================================
Quantity                 Value
=======================  ==============================================================
Steps                    208.224 / 11 = 18.929 um in x, 151.200 / 10 = 15.120 um in y (release 2.2: 14.904)
Clusters                 every other point of 12 x 11: 66, six in each grid row
Reach in the open core   (18.929 + 15.120) / 2 = 17.02 um (release 2.2: 16.92)
Reach beside the macros  19.33 um, measured on the placed layout (release 2.2: 19.20)
=======================  ==============================================================

The open-core reach leaves 3 um for the grid points that fall on a macro, its halo or the hold buffer
band beside its pins. Such a cluster starts in the free row nearest to its grid point instead, and a
row along a macro edge can be farther from the grid than the open core. On the placed layout 14
clusters moved by more than 1 um, the farthest 19.9 um (grid points on the east P banks), and the
farthest row site is 19.20 um from a cluster, just below P bank 2. Coarser grids left sites beyond
20 um beside the macros. Estimated with each cluster as a point, 11 by 8 steps gave
20.6 um at the west edge of the P block, and 10 by 8 steps (50 clusters) gave 23.5 um there.

Placement
~~~~~~~~~

The script reads the rows, the placed cells (taps and end caps at this step), the macros with their
halos and the placement blockages from the database, and treats all of them as taken. That includes
the soft blockages beside the macro pins, since their room is kept for hold buffers. Each cluster
starts with its widest cell in the free span nearest to its grid point, and the other twelve cells
follow in the free spans nearest to that first cell, on the sites of their row and in its orientation.
Every spare is fixed. A cluster ties every input to its own ``TIELOx1`` or ``TIEHIx1`` cell: the
inputs of the NAND2, AOI21 and AO22 and the asynchronous flop's set and reset to high, all others,
flop clocks included, to low. The outputs stay open.

Names let an ECO script find the spares by query. Every spare is called
``spare_c<column>_r<row>_<kind>_<index>``, for example ``spare_c3_r1_nand2_0``, where column and row
count grid steps from the south-west corner of the core. The kinds are ``dffasr``, ``dff``, ``xor2``,
``ao22``, ``aoi21``, ``oai21``, ``nand2``, ``nor2``, ``buf``, ``inv``, ``tiehi`` and ``tielo``, and the
tie nets are ``spare_c<column>_r<row>_low`` and ``_high``. ``scripts/list_spares.tcl`` lists the spares
of a database with their places, cells and status.

The spares stay out of the rest of the flow. The scan swap runs at the floorplan, before them, and
the stitching takes only scan flops, so the spare flops join no chain. A spare flop taken into an
ECO is therefore not scanned, and its clock must be joined to a leaf net of the tree nearby. Every
spare cell and tie net is ``dont_touch``, so no repair resizes, buffers or removes them. The repair
steps name the tie cells in a warning that they leave constant outputs with many loads alone
(132 of them), which is expected. The tree builder stops on a ``dont_touch`` flop that it must connect,
but a spare flop's clock is on a tie net and not on a clock, so the builder never reaches it. The
tree step ran cleanly with the flops marked. An ECO clears ``dont_touch`` on the cells and nets that
it rewires before it connects them.

Utilization
~~~~~~~~~~~

The spares count as cells in the utilization of the floorplan (``make -f tools/checks.mk check-util``),
like any other logic, and the taps do not. They add 107.8 um2 to the 31,034 um2 core, and the figure
goes from 53.89 % to 54.24 %, well within the point that the check allows.

Release 3.0's self-test adds 465 um2 of cells. In release 2.2's core, cells and macros would fill
55.74 % at the floorplan, outside the point that the check allows. With the north margin taken into
the core (section Outline) they fill 54.95 % of the same die, and the floorplan check reads 55.4 %
after the placement's repair.

Setup repair before legalization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing-driven global placement sizes and buffers as it spreads, but it leaves some weak drivers on
long late wires. In the first build of release 3.0 with the collar regions, the placed design missed
5 % of the period by 0.17 ps on the envelope unit's last partial-product stage, an ``AO32x1`` that
drove a 9.2 fF wire with a 120 ps edge. ``placed_repair.tcl`` (``PRE_DETAIL_PLACE_TCL``) repairs setup
on the placed design before legalization, which took the placed design from -48.8 ps to 0.0 ps and
removed 1,276 of the placement's buffers.

Build with the spares
~~~~~~~~~~~~~~~~~~~~~

Before the flow ran with them, the spares went into the routed database of release 2.0, and the
sign-off's structure, equiv and rtl checks passed on it (``runs/spares-trial.rst``). The flow was then
run from the tap step on, which the new step key restarts, with the same netlist and settings as release
2.0 otherwise. The table gives its figures as in the results below, with release 2.0 for comparison.

=================  ==================  ==================  ==================  ========  =====  ======
Stage              WNS (ps)            TNS (ps)            Hold WS (ps)        Overflow  DRC    Util
=================  ==================  ==================  ==================  ========  =====  ======
Placement          -16.8 (2.0: -57.3)  -133 (-1,043)       .                   .         .      55.6 %
Clock tree         +34.1 (+34.0)       0                   +12.0 (+12.0)       .         .      56.2 %
Global route       +30.8 (+34.4)       0                   +12.0 (+12.0)       14 (36)   .      57.7 %
Detailed route     .                   .                   .                   .         0      57.7 %
ECO                +30.5 (+36.5)       0                   +12.1 (+12.1)       .         0      57.7 %
Final, extracted   +30.5 (+36.5)       0                   +12.1 (+12.1)       .         0      57.7 %
=================  ==================  ==================  ==================  ========  =====  ======

No spare moved, changed its cell or lost its fixed status or ``dont_touch`` between the tap step and the
final database (``scripts/list_spares.tcl`` on ``2_3_floorplan_tapcell.odb`` and ``6_final.odb``), and
every spare pin is still on its own cluster's tie net. The only new flow message is the repair warning
on the tie cells above, once in the placement step and twice each in the tree and global route steps.
The ECO found 69 endpoints under the hold margin (release 2.0: 11), 67 of them scan inputs, and mended
them with 72 cells. The other standard cells grew to 11,816 um2 (release 2.0: 11,602). The placement
moves with any change of its inputs, as ``runs/placement-spread.rst`` found, and the spares are such a
change. The project's own netlist checks (``make -f tools/checks.mk checks``) all passed on this build,
and the scan check lists the 132 spare flops among the flops outside the chains.

Scan
----

After the floorplan, ``scan_swap.tcl`` replaces every ``DFFHQN`` flop with the ``SDFH`` flop of the same
drive and threshold voltage. The scan flop has two more pins, so each flop is rebuilt under its own name
with its connections, and its SE pin joins ``scan_en``. The four flops of the two reset synchronizers
have an asynchronous reset, which no scan flop has, and stay as they are.

After a first global placement, ``scan_stitch.tcl`` stitches the chains by location. Chains 0 to 10
take the ``clk_core`` flops and chain 11 the ``clk_cfg`` flops, so no chain crosses a domain. The
domain of a flop is the clock port that its clock pin traces back to, through buffers, inverters and
clock gates. The core flops are cut into 11 vertical strips of equal count. Each chain runs north
through the west half of its strip and back south through the east half, so both of its ends lie near
the south edge. A synchronizer's first stage is always followed in its chain by its own second stage,
so no chain ends on a first stage and the first stage drives no new flop. ``scan_in[k]`` feeds the
first flop of chain k and the last one drives ``scan_out[k]``. ``SDFH`` has only ``QN``, so the data
inverts at every flop of a chain.

For the frozen netlist the core chains hold 1,518 to 1,521 flops each and the configuration chain 520.

``port_buffers.tcl`` gives ``scan_en`` and ``test_mode`` a port buffer after global placement, where
the placement step's own port buffering has not already done so.

Scan enable tree
~~~~~~~~~~~~~~~~

``scan_en`` drives the SE pin of every scan flop and the test enable of every clock gate, 13,317 pins
in all. The functional mode holds it at 0, but in capture it switches between the last shift edge and
the capture edge, and the capture mode times it against the tester's 10 ns clock from a 4 ns input
delay. The timing-driven global placement builds a tree of its own on the net (993 buffers and
inverters in the release build), and in release 2.0 the later repair left 817 cells in 16 levels with
an insertion delay of 154 to 1,139 ps at SS. ``scan_enable_tree.tcl``, sourced at the end of
``port_buffers.tcl``, removes that tree and builds one by place instead:

* the sinks are cut into groups of at most 16 along the longer side of their box, and each group gets
  a ``BUFx4`` at its centroid,
* the buffers of one level are grouped in the same way into the level above, with a fanout of 16 and
  then 4 and 4, because the upper nets span a quarter of the die or more,
* the port buffer drives the four top buffers.

Synthesis drives the macro enables, which shift turns off, from an inverted ``scan_en``. Those 16
sinks are kept apart, and each pair gets an ``INVx4`` at its centroid, which joins the tree as a sink,
so every macro's enable has its own inverter beside it.

==========  ===============  =======  ======
Level       Cell (LVT)       Fanout   Count
==========  ===============  =======  ======
0, leaves   ``BUFx4``        16       833
1           ``BUFx8``        16       53
2           ``BUFx12f``      4        14
3           ``BUFx12f``      4        4
==========  ===============  =======  ======

``SCAN_ENABLE_FANOUT`` and ``SCAN_ENABLE_BUFFERS`` in ``flow/config.mk`` hold the fanout and the cell of
each level. The tree's buffers are ``dont_touch``. Without it the repair of the clock tree step, which
sees no timing pressure on them, shrank 562 of the leaves to RVT ``BUFx2``, and the worst edge at an SE
pin was 148 ps at SS. Slew is held by the kit's limit of 320 ps through the design
repair, and we aim for under 150 ps at SS. ``make scan-enable-report`` times the tree on the routed
database with the capture constraints. In the release build the design repair added two buffers on
the long upper nets, so 907 cells drive the 13,317 pins, the deepest six cells from the pin, with an
insertion delay of 232 to 348 ps at SS and 128 to 211 ps at FF and a worst edge of 123 ps at SS
(66 ps at FF), at the test enable of a clock gate that sits apart from its group.

Global placement pulls every port buffer toward its loads, which left the buffers of the ``obs_`` pins
up to 85 um inside the block. The timing model then missed how the delay of that wire grows with the
input transition, and its setup at ``obs_valid`` was 3.9 ps optimistic at 80 ps. ``port_buffers.tcl``
therefore moves each of the 252 port buffers to the core edge at its pin and marks it
``dont_touch``, so the pin sees one buffer and the wire beyond it is repaired like any other net. The
model and the block then agree within 0.8 ps (``make check-views``).

Clock tree
----------

``make cts`` builds one tree for each clock with the flow's own tree builder. Two hooks prepare and
finish it, and ``SKIP_CTS_REPAIR_TIMING`` keeps the stock repair out, because it would still time the
ports against the ideal clock.

``cts_setup.tcl`` first sets the estimate for clock wires to the kit's M5 layer. The platform prices
clock wires at 51 ohm/um, but the tree runs on M5 and above at about 19, so the stock figure makes the
tree look slower than it is. The script then takes the clock pins of the SRAMs off their nets. Left on,
the tree builder gives the macros a tree of their own, clocked well ahead of the registers, and their
inputs need many more hold buffers.

``cts_repair.tcl`` then gives each SRAM a leaf buffer of its own on the register tree. It finds the
leaf buffer of the macro's clock that stands nearest to the macro's clock pins, 6 to 24 um away, and
adds a buffer of the same cell, fed from the same net, just outside the halo of the macro's pin edge.
The macro is then clocked with the registers around its pins. An own buffer is needed because a macro
clock pin loads 25 fF: with the two pins of the coefficient macro on a register leaf, the edges at 27
registers reached 85 ps at the typical corner, where the kit allows 60.

The script then sets ``::clock_tree_built``, reads the flow's SDC again so that the port budgets count
from the mean arrival of the built tree, and repairs setup and hold at both corners with a hold margin
of 10 ps. A detailed placement legalizes the new cells.

The flow's SDC is ``constraints/func.sdc`` with ``constraints/layout.sdc`` appended, so the flow times
the test paths that capture adds to the functional ones. The addition leaves ``scan_en`` free, so the
shift paths from ``QN`` to ``SI`` are timed at the core clock. From the clock tree step on, it gives
the enable an input delay of 0 against each clock, so that its own paths get hold repair too. Before
that step the enable has no input delay, because the timing-driven placement would otherwise work on
the unbuffered net to 13,317 pins that the scan enable tree replaces anyway. With the delay set from
the start, the placed design came out at -98.9 ps of setup (TNS -2.19 ns), and without it at -40.7 ps
(TNS -0.49 ns), on the same netlist. The enable's setup then asks only for
its tree to reach every pin within one core period, which it does with over 300 ps to spare. The
addition also leaves ``test_mode`` free and gives the reset pins an input delay of 0 in place of their
functional bound, so the paths through each synchronizer's test bypass and the removal checks at its
two stages are timed as in capture. Hold is independent of the period, so the flow's hold repair
covers capture exactly. The sign-off modes hold ``scan_en`` and ``test_mode`` by case analysis in func
and shift, and capture times them at 10 ns.

The tree builder picks its cells from the timing that it sees. Once the flow's SDC timed the test
paths, it built the trees from RVT buffers instead of the SLVT ones of release 2.0, and the core
tree's latency grew from 206-226 ps to 315-329 ps. The transmit input registers then sat 51 ps ahead
of the mean arrival, against the 40.7 ps that the sign-off allows, and their hold repair took setup
from the port paths. ``CTS_BUF_LIST`` now names the SLVT buffers, and the tree came back to 212-224 ps.

For the frozen netlist the trees came out as follows (SS corner, before routing, build of ``e8da5eb``):

==========  =======  =======  ==========  ==========  ======
Clock       Sinks    Buffers  Levels      Latency     Skew
==========  =======  =======  ==========  ==========  ======
clk_core    16,707   1,097    up to 8     330-353 ps  23 ps
clk_cfg     522      48       up to 6     245-251 ps  6 ps
==========  =======  =======  ==========  ==========  ======

The clock gates sit above the leaves, so ``report_clock_skew`` prints close to 285 ps for
``clk_core``. That is the gating check from an enable register to its clock gate, not skew between
registers. The sign-off check wants every register on a port path within 30 ps (or 5 % of the period)
of the mean arrival, at every corner. In ``runs/signoff-3.rst`` the worst of them is 8.2 ps off, and the
slowest clock edge at a register is 26.5 ps at the typical corner.

Routing and finishing
---------------------

``make grt`` routes globally on M2 to M7, clocks on M4 to M7, with the platform's layer adjustment.
It then repairs design rules and timing on the global-route parasitics and checks antennas. The
technology LEF of ASAP7 has no antenna rules, so this check finds nothing. ``make route`` routes in
detail on the same layers, fills every gap in the rows with filler and decap cells, and ``make final``
extracts the parasitics, writes the final database, DEF, netlist and SPEF, and merges the GDS.
``final_report.tcl`` reads the SPEF once for each corner, because the stock report reads it once for
both and leaves hold at the fast corner a few ps off.

Between the route and the final step, ``eco.tcl`` closes what routing took back, in two rounds on
the routed database. Each round takes the fillers out, makes its edits, legalizes only the new and
resized cells while the others are locked, takes up the wires of every net on a changed cell and of
every net whose pins changed, routes them again incrementally and puts the fillers back.

1. Slew. It extracts the routed database, reads the parasitics for each corner and lists every pin
   over its Liberty slew limit and every register clock pin over 65 ps at SS. The sign-off holds
   register clock pins to 60 ps at TT, which the flow does not load; on release 3.0's layout a clock
   pin's slew at SS is 1.15 to 1.32 times its slew at TT, so 65 ps at SS keeps them under 57 ps at TT.
   A slow clock pin goes to a new buffer of its leaf's own cell at the centre of the slow pins, fed
   from the net that feeds the leaf buffer, so the pins keep the tree's depth. Data pins get
   ``repair_design`` with a 5 % slew margin. With nothing over, the round does nothing.
2. Timing. On parasitics extracted again, it lists every endpoint under the flow's margins (setup
   below 0, hold below the 12 ps of ``HOLD_SLACK_MARGIN``) and repairs setup and then hold with
   ``-hold_missed_only``. Without ``-hold_missed_only`` the repair also pads endpoints that already
   meet the margin, and took 2,228 buffers for seven endpoints.

It extracts the result once more, and stops the flow if any pin is still over its slew limit.
``reports/5_4_eco.rpt`` gives the slew misses, each split leaf, each endpoint with its slack before and
after, and each cell that changed. Detailed routing takes most of its hold back at the SRAM write-data
pins, which need about 50 ps of hold, so that is where the timing round acts. Before the slew round
was added, the stage run again on its own result found no endpoint short and passed the database on
byte for byte; that has not been run again with the slew round.

Release 3.0's route took one leaf of the register tree across matrix bank 0 to the eleven collar
registers on its far side (slew 84 ps at SS, 72 ps at TT), and left six data pins of that collar's
nets from the macro's other side over 320 ps (up to 414 ps at SS). The slew round moved the eleven
clock pins to a new leaf buffer beside them, resized four cells and added three buffers, and
afterwards no pin was over at any corner in the sign-off (worst register clock pin 37.6 ps at TT).
The stop was seen to fire: the same routed database checked with no repair round ended the flow with
the 17 pins listed (``runs/mbist-3.0.rst``, section Outline).

The first global routes overflow on about 1,200 gcell edges (1,655 tracks), most of them around the
P block and the coefficient macro. The router's further rounds bring that to 17 tracks on 17 edges, with no edge short of tracks (build of
``e8da5eb``). Detailed routing then closes with no fault.

Metal-only change of release 2.2
--------------------------------

This section describes the build of release 2.2, which commit ``fb7903b`` keeps. Release 3.0 takes the
reset values into its RTL, and the change's build left main with it. Release 2.2 is release 2.1's
routed layout with the new reset values of ``LAMBDA_N`` (6 to 8) and
``LOOP_DELAY`` (4 to 6). The RTL, model and testbench of release 2.1 stay in the tree as they are, and
the change is kept as patches in ``eco/eco1``. ``make eco`` copies the sources into
``build/honeyguide_dpd_eco1/src``, applies the patches there, synthesizes the patched RTL with the same
script and settings, makes the change on release 2.1's final database and runs the flow's last steps
to the GDS and views. Nothing under ``build/honeyguide_dpd`` changes, so release 2.1's DEF still comes
out bit for bit.

Registers and new logic
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/eco_registers.py`` compares the register tables of the two synthesis runs. Every register
has the same name in both, and exactly 12 differ, each only in its reset value: bits 20 and 29 to 31
of the settings in ``u_reg_interface.settings``, ``u_core_control.pending`` and
``u_core_control.active`` (``LOOP_DELAY[1]`` and ``LAMBDA_N[3:1]``). Any other difference stops the
build, since it would need a new cell.

These registers reset synchronously, so their D input already holds the old reset value whenever the
domain's reset ``rst`` is asserted. For a bit whose reset value flips, the new D is therefore the old D
XOR ``rst``: in reset it gives the complement of the old value, which is the new one, and out of reset
it passes the old D unchanged. For a bit that goes from 0 to 1, ``rst`` OR the old D does the same,
which a spare ``AO22`` gives with its ``A2`` and ``B2`` left on the tied-high net. The scan mux of the
flop is not touched, so shift is as before.

``flow/reset_eco.tcl`` makes the change from the register table:

1. It finds the domain's ``rst`` by function. Under case analysis over five states of the second
   synchronizer stage, ``test_mode`` and the reset pin, a net that follows ``rst = stage2 | (test_mode &
   !rst_n)`` in every state is a copy of ``rst``. The check also finds, for each register, the domain
   whose reset holds its old D at the old value, and stops if there is not exactly one.
2. It takes the nearest free ``XOR2`` or ``AO22`` spare for each register, nearest pairs first. A spare
   is free while its output is open and all its inputs are on its cluster's tie nets.
3. It joins the spare to the old D net and to the nearest copy of ``rst`` that has room under the
   fanout limit of 24 and no wire above M4, and moves the flop's D pin to the spare's output. A copy
   that would take more than two new loads drives them through the free spare ``BUFx2`` nearest
   their centre, since the nearest copies can be weak (the configuration domain's only free copy is
   driven by an ``INVx1``). Unused spare inputs stay tied, and ``dont_touch`` is set again after the
   edit.
4. It takes up the wires of every net it touched (old D nets, ``rst`` copies, the tie nets that lost a
   pin, and the new nets) and routes them again with incremental global and detailed routing, with
   ``set_routing_layers`` holding the signal routes to M2 to M4. M1 changes only where a route enters
   a pin.

Since a touched net is routed again from scratch, a net with wire on M5 or above would lose those
shapes, so such nets are never chosen, and M5 to M7 and the vias from V4 up keep their masks. The
detailed router can still move a net that it was not given, to make way. One trial moved a via stack
of such a net on M2 to M4. ``scripts/def_routes.py`` therefore compares the final DEF with release
2.1's net by net and layer by layer, lists every changed net that the change did not touch, and stops
the build if any layer above M4 changed (``reports/6_0_reset_eco_routes.txt``). No cell is added, so
the router's antenna check must find nothing, and a fault there stops the change.

``reports/6_0_reset_eco.rpt`` lists each register with its spare, distances and the slack of its D
pin before and after (setup at SS, hold at SS and FF, functional mode), and each reset copy used with
its loads, worst slew and worst setup through its driver before and after. ``runs/eco1.rst`` has the
figures.

A change that needs a spare flop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This change needs no flop, since every register already exists. A change that adds a register takes
the nearest spare ``DFFHQNx1`` (or ``DFFASRHQNx1`` for an asynchronous set or reset), whose clock is
tied low. The script then moves its ``CLK`` pin from the tie net to the nearest leaf net of the right
domain's tree. If the register's RTL sits behind a clock gate, that is a leaf below the same gate.
The leaf must keep its fanout under the limit, and a leaf with room within about 10 um keeps the added
wire short. Its wires are routed again like the others, on M2 to M4.

The skew is then checked on the extracted change at SS and FF. The flop's clock arrival must lie
within the spread of the other sinks of its leaf, and the leaf's slew must stay within the limit with
the added pin. The new flop's paths to and from its neighbours get their setup and hold. Hold can be
mended only with spare buffers and inverter pairs or a longer route, since the change adds no cell.
In the sign-off configuration the ``clock_tree`` entry of ``[frozen]`` then fails on the added sink,
so the flop goes under ``except`` with that reason. The flop is not on a scan chain, which the record
of the change must state.

Hand-off views
--------------

``make views`` writes the views into ``build/honeyguide_dpd/views``. Each Liberty file is written in a
session that loads only its own corner, since with both corners loaded the fast view gets the slow
clock-to-output times. The constraints for these sessions are ``func.sdc`` without its
``set_driving_cell`` lines, because the timing model would otherwise count the port driver into every
arc, and the SoC drives these ports itself.

==========================  =========================================================
File                        Contents
==========================  =========================================================
``honeyguide_dpd.lef``      abstract, pins and obstructions of every layer in use
``honeyguide_dpd_ss.lib``   timing model at SS, 0.63 V, 100 C
``honeyguide_dpd_ff.lib``   timing model at FF, 0.77 V, 0 C
``honeyguide_dpd.v``        final netlist, without filler and tap cells
``honeyguide_dpd.spef``     extracted parasitics
``honeyguide_dpd.sdc``      functional constraints as the timer read them on the final layout
==========================  =========================================================

``make views`` also draws ``doc/layout.png`` from the final DEF.

Supply feed points
------------------

The SoC feeds the block from its M8 straps, which cross the block's M7 straps. We assume each rail's
M8 straps every 25 um, VDD a quarter pitch above the block's origin and VSS three quarters, so the rails
alternate every 12.5 um. ``scripts/feed_points.py`` reads the M7 straps of each rail from the final DEF
and writes every crossing as a feed point into ``signoff/honeyguide_dpd.feeds.toml``, which the
sign-off configuration includes. The sign-off drop analysis then feeds the grid only there. It gives
each macro its Liberty power from the workload plus the figure of the limits file (41.4 mW for the
seven macros, against the 14 mW of the limits alone). For the outline of release 2.0 that is 228
points on VDD and 234 on VSS, six rows of each rail over 38 VDD and 39 VSS straps (release 1.1: 154 on
each rail).

Results
-------

The table gives the flow's own figures for the release 2.0 netlist (69,419 cells after synthesis, RTL
``1c7aac6``) with the spares, the scan enable tree and the test paths of release 2.1, from the build
of the sign-off record at ``2d66035``, which the release run rebuilt byte for byte
(``runs/release-2.1.rst``). The flow's SDC is used at both corners. Slack at placement is by ideal
clocks before any timing repair, the clock tree row is after the repair that follows the tree, and the
final figures are on the extracted parasitics. Release 2.0's figures are in brackets.

=================  ===============  ===============  ===============  ========  =====  ======
Stage              WNS (ps)         TNS (ps)         Hold WS          Overflow  DRC    Util
=================  ===============  ===============  ===============  ========  =====  ======
Placement          -40.7 (-57.3)    -492 (-1,043)    .                .         .      55.6 %
Clock tree         +34.1 (+34.0)    0                +12.0 (+12.0)    .         .      56.0 %
Global route       +30.0 (+34.4)    0                .                13 (36)   .      57.1 %
Detailed route     .                .                .                .         0      57.1 %
ECO                +33.4 (+36.5)    0                +12.1 (+12.1)    .         0      57.1 %
Final, extracted   +33.4 (+36.5)    0                +12.1 (+12.1)    .         0      57.1 %
=================  ===============  ===============  ===============  ========  =====  ======

Placement now meets the bar of 5 % of the period (-40.7 ps) that it should meet before routing, by
0.03 ps, on ``u_lower.first_qq_high[19]`` of the basis generator. In release 2.0 it missed it at
-57.3 ps on ``u_lower.first_q_rounded[18]`` and ``[17]`` (-50.8 ps), the worst two endpoints in every
placement that ``runs/placement-spread.rst`` tried: a sum of four half products and the rounding
constant behind a scan flop of the smallest drive. The module is unchanged since release 1.0, and the
placement of release 2.1 differs by the spares, the scan enable tree and the flow's SDC, so the small
margin can go with any change of the inputs.

Placed paths move with any change of the inputs (``runs/placement-spread.rst``). The flow is
deterministic at a fixed thread count, and the placer's routability mode never starts (its estimate
puts the top 1% of the bins at 0.78 of the target), so no congestion hot spot drives the spread, and
turning the timing-driven mode off makes placed timing far worse (-236 ps) without making it steadier.
A small change of a setting moves most endpoints by a few picoseconds and a few by up to 80 ps; a
change of the netlist in one unit moves the placement of its neighbours, by up to 170 ps. Closure
therefore keeps margin of its own: the repair after the tree aims at 20 ps of setup
(``SETUP_SLACK_MARGIN``) and 12 ps of hold (``HOLD_SLACK_MARGIN``), and the ECO on the routed database
mends hold below 12 ps. With those margins three placements that differ by the grid or by the density
target all closed with 22 to 37 ps of setup in the flow's own final timing.

Global routing left 13 overflowing edges, which detailed routing cleared. The ECO found 47 endpoints
under the hold margin (release 2.0: 11), most of them scan inputs, and mended them with 49 cells. The
cell area is 11,732 um2 besides the macros (release 2.0: 11,602), and 16.2 % of the cells are SLVT
(release 2.0: 15.2 %). From the RTL to the views the flow takes about three minutes on four threads (2.5 in the release run).

Release 1.1, for comparison, from the build that ``runs/signoff-5.rst`` signed off:

=================  ========  =========  ========  ========  =====  ======
Stage              WNS (ps)  TNS (ps)   Hold WS   Overflow  DRC    Util
=================  ========  =========  ========  ========  =====  ======
Placement          -39       -134       .         .         .      55.3 %
Clock tree         +14       0          +10.0     .         .      55.8 %
Global route       +9.7      0          +10.0     8         .      56.8 %
Final, extracted   +3.4      0          +10.3     .         0      56.8 %
=================  ========  =========  ========  ========  =====  ======

Checks
------

``make flow-ci`` runs synthesis through global placement and then fails on any of these:

* an endpoint that a mode leaves unconstrained (``check_setup``, once with each of the func, shift and
  capture SDCs),
* a pattern in any of them that matches nothing,
* a macro that is not fixed, leaves the core, is off the manufacturing grid or overlaps another,
* a supply pin that is not on its net, or a supply grid that is not in one piece with the macro pins,
* any miss of ``scripts/check_floorplan.py``.

``scripts/check_floorplan.py`` reads the placed DEF and ``flow/config.mk`` and checks the fixed outline
(the die must equal the core of ``CORE_WIDTH_UM`` by ``CORE_HEIGHT_UM`` plus the margin), utilization
(within 3 points of 54 %), the aspect ratio (within 2 %), the halos and pin-side bands of every macro,
the macro orientations and edges of the table above, the side of every port, the routing layers
(M1 to M7, for the settings, the pins and the supply wires), the feed boxes (an M6-M7 via and a
mesh node of the drop analysis in each), the spares (one cluster on every other point of the grid of
``SPARE_PITCH_UM``, and every row site outside the macros and their halos within ``SPARE_REACH_UM`` of a
cluster centre, by Manhattan distance), and the 12 chains, each from ``scan_in[k]`` to ``scan_out[k]``
in one domain, balanced within 10 % inside a domain. It prints the spare count and area and the
farthest row site with its distance. Its bad inputs (``make -f tools/checks.mk check-floorplan-bad``)
include the placed layout without the four clusters in the box from (35, 10) to (85, 55) um, whose
middle then lies about 47 um from the nearest cluster.
