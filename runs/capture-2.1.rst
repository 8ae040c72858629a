Capture mode and scan enable tree, release 2.1
==============================================

Release 2.1 adds a capture mode to the sign-off, in which ``scan_en`` is free, and gives the enable a
tree of its own. These runs took the layout of release 2.0 there. All of them use the netlist of
release 2.0, and the flow's figures are those of its own reports at four threads.

Scan enable tree
----------------

In release 2.0 the enable had no input delay in the flow, and its net to 13,317 pins got whatever the
timing-driven placement and the later repair built: 817 cells in 16 levels, with an insertion delay
of 154 to 1,139 ps and an edge of up to 181 ps at SS (the capture timing of the 2.0 layout). The
first tree we built by script, right after the chains were stitched, did not survive: the global
placement step removes every buffer before it starts. With the enable given 40 % of the core period,
as the scan ports have in func, the repair then built 1,359 cells of 12 levels on the net and swapped
30,356 cells to another threshold for it (build A). Built after the placement step, with an input
delay of 0, the tree kept its shape, but the repair shrank 562 of its 833 leaves to RVT ``BUFx2``, and
the worst edge at an SE pin was 148 ps (build B). The tree's buffers are now ``dont_touch``, and the
upper levels drive four loads each, because a ``BUFx12f`` with 13 loads across a quarter of the die
gave 134 ps at the inputs of the next level.

Flow SDC
--------

Giving the enable its input delay from the start made the placement work on the unbuffered net, and
the placed design came out at -98.9 ps (build D). From the clock tree step on, it is -40.7 ps
(build E). The reset pins' paths through the test bypass are timed from the start, so that the placer
keeps the synchronizers near their pins; without that, in a trial, the bypass paths came to -149 ps
when the tree step first timed them, and their repair swapped 34,899 cells.

Once the flow's SDC timed the test paths, the tree builder took RVT buffers for the clock trees (build
E), where it had chosen SLVT for release 2.0, and the core tree's latency went from 206-226 ps to
315-329 ps. The transmit input registers were then 51 ps ahead of the mean arrival, and the ECO's hold
buffers at their inputs took the flow's setup from +47.3 to +21.1 ps in a trial with a setup margin of
35 ps. ``CTS_BUF_LIST`` holds the builder to the SLVT buffers, and the tree is back at 212-224 ps
(build F, the release flow).

===========  ========================================  =============  ==============  ==============  =====
Build        Change                                    Placed         Tree, before    Final (flow)    SLVT
                                                       WNS / TNS      repair          setup / hold
===========  ========================================  =============  ==============  ==============  =====
2.0          release 2.0, ``9c2de05``                  -57.3 / -1.04  -72.9 / -3.48   +36.5 / +12.1   15.2%
A            tree after stitching, enable at 40 %      not kept       -132.2 / -22.4  +34.0 / +12.1   17.8%
B            tree after placement, delay 0, bypass     not kept       -66.8 / -2.78   +33.7 / +12.1   13.9%
C            spares, tree ``dont_touch``, 16/16/4/4    not kept       -99.3 / -2.57   +27.3 / +12.1   12.5%
D            hold waived only from flops               -98.9 / -2.19  -124.1 / -9.17  +34.0 / +12.1   n/a
E            enable delay from the tree step on        -40.7 / -0.49  -74.6 / -3.14   +22.9 / +12.1   17.3%
F            SLVT clock buffers (``4b1ee7c``)          -40.7 / -0.49  -46.6 / -1.07   +33.4 / +12.1   16.2%
===========  ========================================  =============  ==============  ==============  =====

WNS is in ps and TNS in ns, for ``clk_core`` with the flow's SDC. The scan enable tree of build F at
the flow's extraction (``make scan-enable-report``):

.. code-block:: text

   tree: 908 nets, 6 buffer levels, largest fanout 16
   tree: buffers 907
   tree: sinks 13317
   tree: insertion delay 232.1 to 347.6 ps (... stored[35]$_SDFF_PP0_/SE to ... held[16]$_SDFF_PP0_/SE)   SS
   tree: worst slew 123.3 ps at u_correction_output.u_transport1_gate.u_icg/SE                        SS
   tree: insertion delay 127.9 to 210.9 ps                                                               FF
   tree: worst slew 66.2 ps at u_correction_output.u_transport1_gate.u_icg/SE                         FF

Of the 907 cells, 904 are the designed tree (833, 53, 14 and 4). The port buffer and two buffers that
the design repair put on the long upper nets make the rest, and the deepest sink is six cells from the
pin.

Sign-off trials
---------------

Three runs of the sign-off's timing checks on these builds shaped the capture constraints.

* The first capture constraints timed the enable against both clocks and named its net in
  ``-through`` to take away its arrival against the other domain's clock. The sign-off's timer stopped
  on them with signal 11 in its exception matching, in every capture session.
* With false paths through the port instead, the ``constrained`` check found 13,317 pins of crossings
  without a bound, and ``exceptions`` found that the two false paths matched no path.
* Bounds of one tester period through the pins of the net, and then through the port buffer by name,
  satisfied ``constrained``, but the exception audit found both bounds matching no path in two whole
  runs, while the timer's own path search found 1,048 paths through the same pin.
* The enable is now timed against ``clk_core`` alone, and one bound from the port to ``clk_cfg``
  covers its crossing into the configuration domain.
* The capture mode had no ``[[timing.port]]`` entry for the reset pins, which it times as inputs.

On the builds that went through those checks the capture mode met setup and hold at every corner.
The review of the test modes (``doc/design_review.rst``, fifth review) then found that the false hold
paths between the domains also took away the enable's hold against the other clock, which is now
checked.
