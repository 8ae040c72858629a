Floorplan, power grid and scan
==============================

Honeyguide-DPD is laid out flat, as one rectangle with its real-time path along the west edge, the
capture banks in the north centre and the update engine's P banks in the north-east corner. The
scripts in ``flow/`` build this floorplan from the netlist by query, so it follows the RTL as it grows.
This note explains how the sizes were chosen and what each script does. The make targets are
``make synth``, ``make floorplan``, ``make place`` and ``make flow-ci``.

Core size
---------

The core is sized for 54 % utilization at a 1.4 to 1 aspect ratio. ``floorplan.tcl`` measures the
netlist before the floorplan is made. It adds up the standard cells, counting every plain flop at the
size of its scan twin because the scan swap right after the floorplan grows it, and the macros. Then

* core area = (cell area + macro area) / 0.54,
* width = sqrt(1.4 x core area), rounded to a whole number of 0.432 um steps,
* height = core area / width, rounded to a whole number of 2.16 um steps.

A step of 0.432 um is 8 placement sites and 9 M5 tracks, and 2.16 um is 8 rows and 45 M4 tracks, so
the core edges and the macros that sit flush with them fall on sites, rows and tracks alike.

For example, a netlist of about 112,000 cells with two lanes gives:

=========================  ====================
Quantity                   Value
=========================  ====================
Standard cells, as scan    17,300 um2
Macros                     6,086 um2
Core                       246.240 x 174.960 um
Utilization                54.3 %
Die                        250.560 x 179.280 um
=========================  ====================

This is larger than the 190 x 136 um of the plan, because the netlist holds more than twice the
7,800 um2 of cells that the plan assumed. The script needs no change when the netlist shrinks or
grows. With one lane the same RTL gives 14,776 um2 of cells and a core of 231.120 x 166.320 um.

The die is the core plus 2.16 um on every side. The margin holds the pins at the die edge and gives
their wires room to turn into the core. It is a whole number of rows and tracks too, so the core keeps
the same alignment inside the die.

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
lane 1 coefficients  MY      east         south-west corner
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
{2,3}, so each pair is served from both sides of the channel at the same height.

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

Pins
----

``pins.tcl`` places every port by hand, spread evenly over its stretch of edge, at the die boundary.

=====  ==================================================  =====  ==========================================
Edge   Ports (in order)                                    Layer  Stretch
=====  ==================================================  =====  ==========================================
West   ``tx_in_*`` then ``tx_corr_*``, north to south      M4     between the two coefficient macros
East   ``obs_valid``, ``obs_i``, ``obs_q``                 M4     below the P block
South  ``reg_*``                                           M5     from the lane 1 macro to the middle
South  ``rst_cfg_n``, ``clk_cfg``, ``clk_core``,           M5     the middle 6 um of the edge
       ``rst_core_n``
South  ``scan_en``, ``test_mode``, then ``scan_in[k]``,    M5     from the middle to the east end
       ``scan_out[k]`` for k = 0 to 11
=====  ==================================================  =====  ==========================================

The pins are fixed, so the flow's own pin placer leaves them where they are.

Power grid
----------

``pdn.tcl`` builds one grid for the core and a macro grid for every SRAM. M8 and M9 stay free for the
SoC.

=====  ==============  =========  ========  ==========================================
Layer  Use             Width      Pitch     Notes
=====  ==============  =========  ========  ==========================================
M1     rails           0.018 um   row       on the cell rows
M2     rails           0.018 um   row       on the cell rows
M5     straps          0.12 um    5.4 um    vertical, cross every SRAM supply bar
M6     straps          0.288 um   5.4 um    horizontal
M7     straps, pins    0.544 um   10.8 um   vertical, the block's supply pins
=====  ==============  =========  ========  ==========================================

The SRAMs bring their supplies as M4 bars across their full width. The core's M5 straps cross every
bar, and the macro grid puts a via at each crossing, so every supply bar reaches the grid. The vias
between M6 and M7 use a cut pitch of 0.34 by 0.08 um, because the default array puts cuts 34 nm apart
where the kit asks for 45 nm.

Taps
----

``tapcell.tcl`` cuts the rows one halo from every macro and places taps every 25 um, with tap cells as
end caps, so every cell is well within the kit's 30 um of a tap, also in short rows beside a macro.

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

For the netlist above, the core chains hold 1,715 to 1,719 flops each and the configuration chain 520.

The constraints hold ``scan_en`` and ``test_mode`` constant in each mode, so the placement step's port
buffering leaves them out, and ``port_buffers.tcl`` gives each of them its own buffer after global
placement. Repair then builds the ``scan_en`` tree.

Checks
------

``make flow-ci`` runs synthesis through global placement and then fails on any of these:

* an endpoint that neither mode constrains (``check_setup``, once with each SDC),
* a pattern in either SDC that matches nothing,
* a macro that is not fixed, leaves the core, is off the manufacturing grid or overlaps another,
* a supply pin that is not on its net, or a supply grid that is not in one piece with the macro pins,
* any miss of ``scripts/check_floorplan.py``.

``scripts/check_floorplan.py`` reads the placed DEF and ``flow/config.mk`` and checks utilization
(within 3 points of 54 %), the aspect ratio (within 2 %), the halos and pin-side bands of every macro,
the macro orientations and edges of the table above, the side of every port, the routing layers
(M1 to M7, for the settings, the pins and the supply wires), and the 12 chains, each from
``scan_in[k]`` to ``scan_out[k]`` in one domain, balanced within 10 % inside a domain.
