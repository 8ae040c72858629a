Honeyguide-DPD integration notes
================================

These notes describe release 3.0, the signed-off release: release 2.2's function with a memory
self-test of the seven macros, and release 2.2's reset values in its RTL, on a new netlist, placement
and route in the same outline with the same pins (``runs/mbist-3.0.rst``, ``runs/release-3.0.rst``).
Where a figure below comes from an earlier release, it names that release's run. Release 2.2
(``fb7903b``) was the signed-off release before it, and its integration notes are this file at that
commit.

Honeyguide-DPD is hardened flat as one block, ``honeyguide_dpd``, on ASAP7. Its outline is 212.544 x
153.360 um (release 1.1: 240.192 x 172.800 um) with a core of 208.224 x 151.200 um (release 2.2: 208.224 x 149.040 um), and it runs from
one supply pair, VDD and VSS, at 0.7 V nominal. The SoC places two instances, one for each transmit
chain, and they share nothing but the SoC's grid. Each has its own clocks, resets, register port and
scan ports, takes the carriers of its own chain and returns the corrections to it.

The function of every port is given in *Honeyguide-DPD interface* (section Ports) and the behaviour
behind it in *Honeyguide-DPD specification*. Each figure below names the run that made it, by its
record in ``runs/`` and its commit.

Release 3.0
-----------

The SoC sees three changes:

* Three registers run the memory self-test (``MBIST_START``, ``MBIST_STATUS``, ``MBIST_FAIL``), and
  ``STATUS.CORE_READY`` is 0 while a test runs and during the initialization after it (see Memory
  self-test).
* ``LAMBDA_N`` and ``LOOP_DELAY`` reset to 8 and 6, as in release 2.2. Release 2.1 reset them to 6
  and 4, so software that must run on both writes both fields before its first commit.
* The netlist, placement and route are new. The outline, the pins and their places, the macro places,
  the supply pins and the spare grid are those of release 2.2, so the LEF has the same pins and
  shapes. The views' arcs move by the new layout's timing (see Views).

Memory self-test
----------------

The self-test writes and reads every word of the selected macros at speed, with March C- on a solid
and on a checkerboard background (specification, Memory self-test). The same register sequence serves
production test and a power-on test by software. It runs in functional mode, so ``test_mode`` and
``scan_en`` stay at 0 and both clocks run at their functional rates.

The sequence:

1. Wait until ``STATUS.CORE_READY`` is 1, and stop adaptation (``ADAPT`` 0, committed, and
   ``STATUS.ADAPTING`` 0). The test is refused while either is not so.
2. Write the macro mask to ``MBIST_START``, 0x7f for all seven. ``reg_err`` means the test did not
   start.
3. Poll ``MBIST_STATUS`` until ``DONE`` is 1. A test of all seven macros takes 15,488 ``clk_core``
   cycles (12.6 us) from the start; one of the coefficient macro alone takes 1,376.
4. ``PASS`` gives one bit per macro. A macro whose bit is 0 failed, and ``MBIST_FAIL`` gives the first
   failing read: the macro, the word address, the march element and the background.
5. Wait until ``STATUS.CORE_READY`` is 1 again, 300 cycles (0.25 us) after the end, then load the
   coefficients and commit the settings, as after a core reset.

The test destroys the contents of the macros that it selects, and its end resets the whole core as a
core reset does, whatever the mask: coefficients, matrices, captures, the active and pending
settings, the sticky flags, ``UPDATE_MAX`` and the window count are lost. The configuration registers
keep their values, so a commit afterwards sends the values written before the test. ``MBIST_STATUS``
and the record hold until the next accepted start or a core reset.

A start may come during traffic. From the edge that takes it, strobes and ``obs_valid`` are ignored
and set no flag. The samples accepted before it still leave with their corrections 64 cycles after
their strobes, the last at most 64 cycles after the start. The collars take the macros 80 cycles after
the start. ``tx_corr_valid`` then stays low, the correction outputs hold their last values and are 0
from the end of the test, and core accesses and commits complete with ``reg_err``. The SoC should
therefore hold the transmit path quiet, or ignore the block's corrections, from the start until it
has sent new strobes after the core is ready again.

A configuration reset during a test leaves the test running, and its result is read once the reset
has ended. A start whose ``reg_ack`` the reset cut off may or may not have been taken, so software
starts the test again. A core reset abandons the test and clears its status.

With every macro switching at once within its group, the test draws 56.3 mW by the sign-off's power
analysis, against the workload's figure below, and the block's static drop is 0.90% on VDD and 0.70%
on VSS (6.27 and 4.88 mV, beside the coefficient macro at the north edge), within the block's 1.5% share
(``runs/release-3.0.rst``).

Pins
----

``flow/pins.tcl`` places every signal pin by hand and fixes it. Each pin is a 0.024 x 0.084 um shape
on the outline. The transmit interface is on the west edge, the observation input on the east edge,
and all the rest on the south edge. The north edge has no pins. A bus runs from bit 0, which is the
northernmost pin on the west and east edges and the westernmost on the south edge.

Positions are in block coordinates, from the final DEF of the release run (``runs/release-2.1.rst``);
the signal pins are the same as in release 2.0. The sides, layers and order are those of
release 1.1, laid out again for the smaller outline.

.. list-table::
   :header-rows: 1
   :widths: 8 8 44 24 10

   * - Edge
     - Layer
     - Ports, in order
     - Position (um)
     - Pitch
   * - West
     - M4
     - ``tx_in_valid``, ``tx_in_c0_i``, ``tx_in_c0_q``, ``tx_in_c1_i``, ``tx_in_c1_q``
     - y 121.116 to 77.004
     - 0.69 um
   * - West
     - M4
     - ``tx_corr_valid``, ``tx_corr_up_i``, ``tx_corr_up_q``, ``tx_corr_lo_i``, ``tx_corr_lo_q``
     - y 76.332 to 32.220
     - 0.69 um
   * - East
     - M4
     - ``obs_valid``, ``obs_i``, ``obs_q``
     - y 64.044 to 4.236
     - 1.87 um
   * - South
     - M5
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_err``, ``reg_rdata``,
       ``reg_irq``
     - x 12.588 to 100.284
     - 1.10 um
   * - South
     - M5
     - ``rst_cfg_n``, ``clk_cfg``, ``clk_core``, ``rst_core_n``
     - x 103.260 to 109.260
     - 2.0 um
   * - South
     - M5
     - ``scan_en``, ``test_mode``, then ``scan_in[k]`` and ``scan_out[k]`` for k = 0 to 11
     - x 112.284 to 208.284
     - 3.84 um

``clk_cfg`` is at x = 105.276 um and ``clk_core`` at x = 107.292 um.

The supply pins are the block's M7 straps, 39 for VSS and 38 for VDD. They are 0.288 um wide and run
up to y = 151.209 um, from y = 1.710 um for VDD and from y = 2.050 um for VSS (release 1.1: both from
2.151 um); the lower ends lie in the die margin below the core and are set for the drop analysis
(see Supply). VSS straps are centred at x = 3.51 + 5.4 k um for k = 0 to 38 and VDD
straps at x = 6.21 + 5.4 k um for k = 0 to 37, so the rails alternate every 2.7 um (release 1.1:
0.544 um straps, alternating every 5.4 um).

Supply
------

The block's grid has rails on M1 and M2 and straps on M5, M6 and M7 (*Layout flow*, section Power
grid). M8 and M9 belong to the SoC's grid. The SoC feeds each rail from horizontal M8 straps that
cross the block's M7 straps of the same rail, with a V7 via array at every crossing.

The block's drop analysis assumed M8 straps every 25 um on each rail, VDD at y = 6.25 + 25 k um and
VSS at y = 18.75 + 25 k um (k = 0 to 5) in block coordinates, so that the rails alternate every 12.5
um. That gives 228 feed points on VDD and 234 on VSS, which ``scripts/feed_points.py`` writes from the
final layout into ``signoff/honeyguide_dpd.feeds.toml``. The block's M6 straps repeat seventeen times
in that 25 um pitch, and one strap of each rail, with its M6-M7 via, lies on the centre line of each
of these M8 straps. The analysis holds every feed point at the ideal supply, and gives
each SRAM its Liberty power plus the 2.5, 2 or 1 mW that the specification assumes for it.

The specification's limit of 3% static drop covers both levels, because the drop of the SoC's grid
down to the feed points adds to the block's own. The block takes at most half of it on each rail.

====  =====================  ===================  ===========================  ==========================
Rail  Block, workload        Block, self-test     Left for the SoC's grid      Run
====  =====================  ===================  ===========================  ==========================
VDD   0.98% (6.89 mV)        0.90% (6.27 mV)      2.02% (about 14.1 mV)        ``runs/release-3.0.rst``
VSS   0.70% (4.94 mV)        0.70% (4.88 mV)      2.30% (about 16.1 mV)        ``runs/release-3.0.rst``
====  =====================  ===================  ===========================  ==========================

The self-test column is the same analysis with the activity of the bench's full-pass run between the
start and the end of the test (``signoff/honeyguide_dpd_mbist.toml``). Both worst nodes lie beside the
coefficient macro. Release 2.1 and 2.2 read 1.01% on VDD and 0.70% on VSS, release 2.0 1.05% on VDD and 0.70% on VSS, release 1.1 1.19% and 0.65%, the first pass of release 2.0, with half the
feed points, 1.35% and 0.81%, and the grid of ``runs/grid-2.0.rst``, with its straps 0.13 um off the
feed rows, 1.02% and 0.71%. The SoC's grid must bring each rail to all of its feed
points within that share while the block draws about 93 mA (see Power).

The figures hold for M8 straps at the offsets above. The drop analysis only feeds a rail where a node
of its mesh lies inside the 0.288 um feed box, and the block puts an M6-M7 via there for each assumed
strap. Its mesh puts a node every 0.64 um along an M7 strap from the strap's lower end, so the block
starts each rail's M7 straps where every feed via becomes a node of its own. In release 2.1 each feed
box of both rails holds its node at the box centre, 144 nm from both edges, in the analysis's own
output and in the floorplan check, which wants at least 72 nm (the grid of ``runs/grid-2.0.rst`` had 5
nm on its tightest VDD row, and release 1.1 lost the 22 VSS points of one row).
With the M8 straps shifted by half an M6 pitch (1.39 um), an exploratory run of the release 1.1
analysis found no node in some feed boxes, lost whole feed rows and read 4.2% on VDD, so an SoC grid
at another offset or pitch needs its own analysis (``runs/grid-1.1.rst``).

Placement rules
---------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Rule
     - Reason
   * - Orientation R0, MX, MY or R180 only
     - The M7 supply straps must stay vertical to cross the SoC's horizontal M8 straps. The west edge
       (east under MY) must face the route to the DAC, for which the 529 ps budgets were set.
   * - No SoC routing on M1 to M7 over the block
     - The abstract obstructs M1 to M7 and the threshold-voltage layers over the whole outline.
   * - Only the SoC's grid on M8 and M9 over the block
     - The feed points assume the M8 straps above, and the block's parasitics were extracted with
       nothing above M7.
   * - The SoC's M8 VDD straps cross the block at y = 6.25 + 25 k um and its VSS straps at
       y = 18.75 + 25 k um, in block coordinates
     - The block's M6 straps and their vias lie under these positions, and its drop figures hold only
       for them (see Supply). In R0 or MY this means a block origin 0 modulo 25 um against the SoC's
       M8 pattern, and in MX or R180 an origin of 9.14 um modulo 25 um, if the SoC's VDD straps are at
       6.25 + 25 k um. The M6 straps lie on the M8 centres in every orientation, but the drop
       analysis was run in R0 only; mirrored in y, the straps' lower ends, which place the analysis's
       nodes, lie at the top.
   * - Standard cells at least 1.08 um from the outline
     - The block cuts its own rows by the same 1.08 um (four rows) around its macros. The gap lets the
       SoC's rows end in their own end caps and leaves the pin wires room to turn.
   * - Pins reached from outside, on the pin's layer
     - Every pin sits on the outline on its own layer (M4 west and east, M5 south), and the block's
       2.16 um margin inside the west, south and east edges belongs to the block. Since release 3.0
       the block's rows reach its north edge, which has no pin, and the SoC keeps its cells 1.08 um
       from that edge as from the others.

Clocks and port budgets
-----------------------

``clk_core`` runs at 1228.8 MHz and ``clk_cfg`` at 250 MHz, asynchronous to each other. Each drives
its own tree from its pin in the middle of the south edge, and the SRAMs sit on leaf buffers of the
register tree, so the whole block is clocked together. The Liberty views carry each tree as clock-tree
arcs on its clock pin.

Every port budget counts from the mean clock arrival at the port registers, not from the pin. The
SoC must therefore balance the block's insertion delay against the registers on the far side of each
interface. For the transmit interface these are the registers of the upsampler and combiner by the
DAC, and the SoC's tree has to reach the block's ``clk_core`` pin about 200 ps (at SS) before it
reaches them. Whatever stays unbalanced comes out of the 529 ps or out of the hold margin of 0 ps
below. The block's insertion delay is mostly cell delay and falls by almost half from SS to FF, so the
balance should be made with both Liberty views and not with one number.

The first table gives the mean clock arrival at the port registers of each clock, which the sign-off's
clock check reports and from which the budgets count. The second gives the clock-tree arcs of the
Liberty views, the earliest and latest arrival at any register, for a clock pin driven with a 0 ps
transition. The first is from the sign-off's clock check of release 3.0's layout
(``runs/release-3.0.rst``, Clock check of the released layout) and the second from release 2.1's
release run (``runs/release-2.1.rst``), since the arcs of release 3.0's views were checked against
its timing (``make check-views``) but not tabulated here. Release 2.1 gave 202.7 ps and 134.1 ps at
SS, release 2.0 199.5 ps and 148.3 ps, and release 1.1 309.9 ps for ``clk_core`` by another measure.

==========  ==========  ========  ========
Clock       SS          TT        FF
==========  ==========  ========  ========
clk_core    206.3 ps    155.7 ps  128.2 ps
clk_cfg     127.0 ps    94.4 ps   76.5 ps
==========  ==========  ========  ========

==========  =====================  =====================
Clock       SS view                FF view
==========  =====================  =====================
clk_core    181.0 to 241.3 ps      112.6 to 152.0 ps
clk_cfg     120.2 to 137.8 ps      72.6 to 87.5 ps
==========  =====================  =====================

In functional mode every port register of ``clk_core`` sits within 26.8 ps of the clock's mean
arrival at SS, 18.3 ps at TT and 14.0 ps at FF, the farthest being ``u_capture_buffer.obs_pin_q[0]``,
late, at each corner; those of ``clk_cfg`` sit within 3.0 ps, 3.3 ps and 4.8 ps (the limits are 5%
of each period, 40.7 ps and 200 ps; release 2.1: 8.9 ps, release 2.0: 9.5 ps at SS for ``clk_core``).

The budgets below are those of ``constraints/func.sdc``. The outside figure is the largest input or
output delay that the SoC may use from the common edge. The minimum is 0 ps in every case, so an
input may change at the pin at the common edge at the earliest, and an output may change right after
it.
Inputs were timed with a ``BUFx2_ASAP7_75t_R`` driver and outputs with a 5 fF load.

===================================================  ===========  ========  ========
Ports                                                Clock        Outside   Inside
===================================================  ===========  ========  ========
``tx_in_valid``, ``tx_in_c*`` in, ``tx_corr_*`` out  clk_core     529 ps    285 ps
``obs_*`` in                                         clk_core     366 ps    448 ps
``reg_*`` in and out                                 clk_cfg      1,600 ps  2,400 ps
``scan_in[0..10]``, ``scan_out[0..10]``, function    clk_core     325.5 ps  488.3 ps
``scan_in[11]``, ``scan_out[11]``, function          clk_cfg      1,600 ps  2,400 ps
Every data port, shift and capture                   10 ns        4,000 ps  6,000 ps
``rst_core_n``, ``rst_cfg_n``, capture               own, 10 ns   4,000 ps  6,000 ps
``scan_en``, capture                                 clk_core     4,000 ps  6,000 ps
===================================================  ===========  ========  ========

In functional mode and in shift, ``rst_core_n`` and ``rst_cfg_n`` are held only to one period of
their own clock from pin to synchronizer (813.8 ps and 4 ns in functional mode, 10 ns in shift), with
no hold check. In capture each is a timed input of its own domain. ``scan_en`` is constant in
functional mode (0) and in shift (1), and in capture it is timed against ``clk_core`` (see Scan).
``test_mode`` is constant in every mode and has no budget.

Resets
------

Both resets are active low and asynchronous, and they need no order. Each goes to a two-flop
synchronizer in its own domain, which asserts at once and releases on the second rising edge of its
clock at which the pin is high. All other flops reset synchronously from the synchronizer, so the
domain's clock must run for the reset to act. A reset pulse of 1 ns is enough (bench run
``reset_core``). A reset of one domain leaves the other running (specification, Reset and
initialization).

After ``rst_core_n`` rises, the core clears its coefficient memories, loads both initial matrices and
clears capture. Call the first rising edge of ``clk_core`` at which ``rst_core_n`` is sampled high
edge 0. The core is ready at edge 300.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Port
     - Reset
     - First transfer
   * - ``tx_in_valid`` and the carriers
     - ``rst_core_n``
     - Accepted from edge 300. Strobes before it are ignored and set no flag.
   * - ``obs_valid``, ``obs_i``, ``obs_q``
     - ``rst_core_n``
     - Taken from edge 300. Samples before it are ignored.
   * - ``tx_corr_*``
     - ``rst_core_n``
     - Zero from the first edge of the reset. The first ``tx_corr_valid`` comes 64 cycles after the
       first accepted strobe, and the corrections stay zero until coefficients are written and
       swapped in.
   * - ``reg_*``, registers of the port
     - ``rst_cfg_n``
     - A request raised in the cycle in which ``rst_cfg_n`` rises is served, with every register at
       its reset value. ``STATUS`` bits 0 and 2 to 7 may read 0, and ``CORE_CMD`` and
       ``MBIST_START`` may complete at once with ``reg_err``, up to the fourth ``clk_cfg`` edge after
       the first edge that samples ``rst_cfg_n`` high.
   * - ``reg_*``, core access or commit
     - ``rst_core_n``
     - Completes with ``reg_err`` until the core is ready. ``STATUS.CORE_READY`` shows readiness up
       to three ``clk_cfg`` cycles after edge 300.

While ``rst_cfg_n`` is low, ``reg_ack`` stays low, and a request cut by the reset is never answered.
The host should therefore be reset with the block, or drop its open request. After a core reset the
active settings are back at their reset values, so software must commit them again and load
coefficients.

Scan
----

There are 12 chains, built by ``flow/scan_stitch.tcl`` after the first global placement. Chains 0 to
10 hold the ``clk_core`` flops in eleven vertical strips of equal count, and chain 11 holds the
``clk_cfg`` flops, so no chain crosses a domain. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``, and both ends lie near the south edge. The four flops of the two reset synchronizers
have an asynchronous set and are left off the chains.

==========================  ==============  =========  ==========
Chains                      Shift clock     Flops      Inverting
==========================  ==============  =========  ==========
0, 3 and 7                  ``clk_core``    1,213      yes
1, 2, 4, 6 and 8 to 10      ``clk_core``    1,214      no
5                           ``clk_core``    1,217      yes
11                          ``clk_cfg``     559        yes
==========================  ==============  =========  ==========

The lengths are those of release 3.0, as the own scan check traced and shifted them on its final
netlist. The 132 spare flops are on no chain.
The scan flops have only a ``QN`` output, so the data inverts at every flop and
a chain of odd length inverts from ``scan_in`` to ``scan_out``.

The tester shifts at 100 MHz on both clock pins, with ``scan_en`` and ``test_mode`` at 1. ``scan_en``
selects the scan input of every flop and opens every clock gate. ``test_mode`` lets each reset pin act
on the logic directly instead of through its synchronizer. In functional mode the SoC must tie both to
0. The longest chain takes 12.2 us to load (release 1.1: 15.2 us).

A capture cycle keeps ``test_mode`` at 1. The tester lowers ``scan_en`` after the last shift edge,
applies the functional inputs and the resets, and pulses one clock pin once. It holds the other clock
pin low from the last shift edge to the next, so that a crossing between the domains is always
captured from a stopped domain, and raises ``scan_en`` again before the next shift edge. The SoC
must meet these budgets at the block's pins, counted from the mean clock arrival of the first table:

* ``scan_en`` changes no earlier than the mean arrival of ``clk_core`` and no later than 4 ns after
  it. It is timed against ``clk_core`` at the flops of both domains, setup and hold.
* A reset pin changes 0 to 4 ns after an edge of its own clock. Asserted, it resets its domain at
  once through the synchronizer's test bypass. Released, it holds the domain in reset for two more
  edges of its clock, which the synchronizer's two stages take.
* The functional inputs and outputs have the scan ports' 4 ns, as in shift.

Capture is constrained by ``constraints/capture.sdc`` and shift by ``constraints/shift.sdc``, which the
SoC's test timing should read with the block's views. At-speed capture is not constrained
(specification, Test modes). In release 3.0 capture met setup with +515.2 ps at SS and hold with
+10.9 ps at FF, the same worst endpoints as shift (``runs/release-3.0.rst``).

``scan_en`` reaches its 13,986 pins (13,913 SE pins, 57 clock gates and 16 gates that hold the macro
enables off in shift) through a tree of its own: 874 ``BUFx4``, 55 ``BUFx8`` and 18 ``BUFx12f`` by
place from the port buffer (``doc/flow.rst``, Scan enable tree), an ``INVx4`` beside each macro for the
macro enables, and 17 buffers that the design repair added on long nets. From the pin it takes 241 to
544 ps at SS and 130 to 281 ps at FF, the latest at capture bank 1's enable through its inverter, with
a worst edge of 207 ps at SS at a collar flop of matrix bank 0 (``make scan-enable-report`` on the
release build). Release 2.1 took 232 to 348 ps with a worst edge of 123 ps; the collar regions crowd
the leaves beside the macros.

Spare cells
-----------

The block carries 858 spare cells for metal-only changes: 66 clusters of 13 LVT cells on a staggered
grid of 18.929 x 14.904 um steps, so that every row site lies within 20 um (Manhattan) of a cluster
and the farthest lies 19.2 um away (``doc/flow.rst``, Spare cells). They take 107.8 um2, about 1% of
the standard-cell area. Each cluster holds a ``DFFASRHQNx1`` and a ``DFFHQNx1``, an ``XOR2x1``, an
``AO22x1`` (with one of the two ``INVx1``, the 2:1 multiplexer, which the kit lacks), an ``AOI21x1``,
an ``OAI21x1``, a ``NAND2x1``, a ``NOR2x1``, a ``BUFx2``, two ``INVx1`` and a ``TIEHIx1`` and
``TIELOx1``. They are fixed, their inputs are tied to their cluster's tie cells and their outputs are
open. The spare flops are on no scan chain, so a flop taken into a change is not scanned.

Every spare is named ``spare_c<column>_r<row>_<kind>_<index>`` (for example ``spare_c3_r1_nand2_0``),
with column and row counted in grid steps from the south-west corner of the core, and the tie nets
are ``spare_c<column>_r<row>_low`` and ``_high``. An ECO script finds them by that prefix, and
``scripts/list_spares.tcl`` lists them with their places. Spares and tie nets are ``dont_touch``, so an
ECO clears that on the cells and nets that it rewires. The SoC sees them only in the cell count, the
leakage and the LEF's obstructions, which already cover the whole block.

Views
-----

``make final`` writes the GDS into ``build/honeyguide_dpd/final`` and ``make views`` writes the other
views into ``build/honeyguide_dpd/views``, both from the same routed database. The set handed over is
that of release 3.0, built by ``make`` in the release run's clone, on which ``make check-views``
passed (``runs/release-3.0.rst``). The views cover the functional mode; the test modes are given by
``constraints/shift.sdc`` and ``constraints/capture.sdc``.

==========================  ==========================  ===============================================
File                        Corner                      Contents
==========================  ==========================  ===============================================
``honeyguide_dpd.lef``                                  outline, signal pins, supply pins on M7, and
                                                        M1 to M7 obstructed over the whole block
``honeyguide_dpd_ss.lib``   SS, 0.63 V, 100 C           timing model with clock-tree arcs
``honeyguide_dpd_ff.lib``   FF, 0.77 V, 0 C             timing model with clock-tree arcs
``honeyguide_dpd.v``                                    final netlist, without filler and tap cells
``honeyguide_dpd.spef``     one set of RC rules         extracted parasitics
``honeyguide_dpd.sdc``      functional mode             constraints as read on the final layout, with
                                                        each budget tied to a port register's clock pin
                                                        near the mean arrival
``honeyguide_dpd.gds``                                  merged layout, with the SRAM macros as empty
                                                        cells
==========================  ==========================  ===============================================

The kit's SRAM models have typical timing only, and both Liberty views use them for every arc that
passes an SRAM. Those arcs are estimates, and so are the slack of every path that touches an SRAM,
the power of the SRAMs and the static drop. The SRAMs have no layout, so DRC and LVS took them as
black boxes by their LEF pins. There is no view of shift mode.

The timing models carry each clock tree as arcs on its clock pin, so the SoC must time them with
propagated clocks. With ideal clocks OpenSTA drops those arcs, and every port check moves by the
insertion delay. The models' setup and hold values already hold the block's 5% OCV, but their
clock-to-output arcs do not, so the SoC applies its own cell-delay derate to them. ``make check-views``
compares the models with the block's own timing at both
corners, within 3 ps.

Power
-----

The power comes from the testbench's sustained workload run, both bands flowing and the engine
adapting, at TT.

=============================  ==========  ==========  ==========  ==========  ==========
Figure                         3.0         3.0 test    2.1         2.0         1.1
=============================  ==========  ==========  ==========  ==========  ==========
Total                          65.9 mW     56.3 mW     65.3 mW     65.6 mW     66.8 mW
SRAM macros (estimate)         41.4 mW     41.6 mW     41.4 mW     41.4 mW     41.4 mW
Registers                      11.6 mW     8.2 mW      10.6 mW     10.5 mW     11.4 mW
Combinational cells            8.5 mW      2.6 mW      9.2 mW      9.3 mW      9.1 mW
Clock network                  4.4 mW      3.8 mW      4.1 mW      4.4 mW      4.9 mW
Leakage, within the above      1.0 mW      1.1 mW      1.1 mW      1.1 mW      1.1 mW
=============================  ==========  ==========  ==========  ==========  ==========

The 3.0 columns are from the recorded sign-off of release 3.0 (``runs/release-3.0.rst``), the second
over the memory self-test alone. The 2.1 and 2.0 columns are from the release runs
(``runs/release-2.1.rst``, ``runs/release-2.0.rst``) and the 1.1 column from ``2f1ac53``. Release 2.2
is release 2.1's layout and has its figures. The self-test draws less than the workload, because the
macros' power is mostly their clock and the datapath is idle while it runs. The spares add only their leakage, since their inputs are tied. The time-shared engine has a quarter fewer registers, but the register power fell by only
8%, most likely because the engine's registers switch only while it iterates, and the new engine
iterates for a third of each 1,000 cycles where the old one did for a fifth. The SRAMs, which did not
change, draw most of the power.

Two instances draw about 131 mW, about 186 mA at 0.7 V. The SRAM figure is each macro's
Liberty power from the workload plus the 2.5, 2 or 1 mW that the specification assumes for it (14 mW
in all), and the static drop analysis uses the same figures.

Known limits
------------

* Setup at SS keeps +39.9 ps and hold at FF +10.9 ps in release 3.0 (``runs/release-3.0.rst``), +34.3
  ps and +11.4 ps in release 2.2 (``runs/eco1.rst``), +35.4 ps
  and +11.4 ps in release 2.1 (``runs/release-2.1.rst``), against +40.4 ps and +11.3 ps in release 2.0
  and +7.9 ps and +7.6 ps in release 1.1. Flat timing at the SoC can read a block's hold a few ps worse
  than the block alone, so the SoC should not spend that margin.
* Every figure that passes an SRAM rests on the typical-only SRAM models and is an estimate (see
  Views).
* The block's drop figures hold for the SoC's M8 straps at the assumed offsets only (see Supply).
* At-speed capture is not constrained. The memory self-test runs March C- at speed, which finds
  stuck-at, transition and coupling faults between words, but no retention or address-decoder delay
  fault.
* The block runs one kernel lane, so it has seven SRAM macros instead of eight. With the time-shared
  engine and the self-test it synthesizes to about 72,400 cells, against the first estimate of 50,000 (specification,
  Size).
