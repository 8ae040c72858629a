Slow clock edges at the SRAM leaves
===================================

The sign-off timing checks of the first clean route (P rows one halo apart) passed slack,
electrical, constraints, exceptions and the SDC, and failed the clock check on slew:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1929 s
         fail slew/func/TT: 85.235 ps (at most 60), u_carrier_frontend.pin_x1_i[8]$_SDFF_PP0_/CLK; 24 of 15885 pins over
         fail slew/shift/TT: 85.235 ps (at most 60), u_carrier_frontend.pin_x1_i[8]$_SDFF_PP0_/CLK; 24 of 15885 pins over

Right after the tree was built, the slowest edge at a register was 46 ps at SS. The edges went slow
when ``cts_repair.tcl`` hung the SRAM clock pins on the nearest register leaf. A macro clock pin loads
25 fF, against about 0.6 fF for a flop, so the leaf that took the two pins of the coefficient macro,
or the pin of a capture bank, drove two to three times its load. The same leaves also made the
registers on them late: on the next layout an ``obs_pin_q`` register on the leaf of capture bank 1 was
35 ps behind the mean arrival at SS, past the 30 ps of the port check.

``cts_repair.tcl`` now gives each macro a leaf buffer of its own. The buffer is of the same cell as the
nearest register leaf buffer, is fed from the same net and stands just outside the halo of the macro's
pin edge, so the macro keeps the latency of the registers around it.

The figures below are the flow's own, on the extracted parasitics. The RTL changed between the two
layouts (101,027 and 102,521 cells after synthesis).

==============================================  ===============  ===============
Figure                                          Pins on leaves   Own leaf buffers
==============================================  ===============  ===============
Slowest register clock edge, TT (ps)            82               27
Register clock pins over 60 ps at TT            48               0
Worst port register from the mean, SS (ps)      35               11
Setup WNS, flow (ps)                            +11.2            +5.0
Hold WS, flow (ps)                              +6.1             +3.6
Area with macros (um2)                          22,543           22,617
==============================================  ===============  ===============

Setup and hold came out a few ps lower on the second layout. Its netlist and placement differ too, so
the table does not show what the own buffers cost in slack.
