Placement 04: what is left in the real-time datapath
=====================================================

With the update engine clean, all 94 failing endpoints are in the real-time datapath: 87 in the basis
generator, 4 in the envelope sum of the carrier front end and 3 in the kernel lane's product sum.

::

  Endpoint                                                          Required  Actual   Slack
  u_basis_generator.u_upper.second_qi_high[19]$_SDFF_PP0_/D           755.9   788.7   -32.8
  u_basis_generator.u_lower.second_ii_high[22]$_SDFF_PP0_/D           756.0   777.1   -21.1
  u_basis_generator.u_upper.first_qi_high[22]$_SDFF_PP0_/D            747.0   764.3   -17.4
  u_carrier_frontend.u_envelope.env[17]$_SDFFE_PP0P_/D                746.6   763.9   -17.3
  g_lane[0].u_kernel_lane.product_q[34]$_SDFF_PP0_/D                  756.0   770.3   -14.3

Cause
-----

These stages hold what the pipeline allows per stage: one 16x8 or 16x9 half product with its adder,
or a sum of four half products. Synthesis met them with 1 ps to spare by its own estimate of the
layout. After placement each path starts at an x1 register that drives 6 to 10 fF of wire at a 90 to
160 ps slew, which is what timing repair at placement will size up.

The basis RTL and the floorplan were the same in runs 03 and 04, yet the basis figures moved far
between them, so they follow the placement and not the logic:

=====================================  ========  ========
Basis generator                        Run 03    Run 04
=====================================  ========  ========
Mean worst slack, 40 product groups    3.0       -3.1
Worst endpoint (ps)                    -28.2     -32.8
Failing endpoints                      36        87
=====================================  ========  ========

We found no further cause in the datapath RTL and left it as it is.

Synthesis warned, however, that the term selects registered in placement 01 could read past the end
of the ten-entry vectors. They never do, because the sequencer clamps them when it writes them, but
synthesis cannot see that, and a read past the end is left open to any value in the netlist, which an
equivalence proof would trip on. Every such read now clamps its index again, as before the change.
Synthesis no longer warns at either lane count, and the trace still matched.

==========================  ==========  ==========
Figure                      Run 04      Run 05
==========================  ==========  ==========
Setup WNS (ps)              -32.8       -20.1
Setup TNS (ps)              -749.4      -117.3
Failing endpoints           94          14
Hold WNS, ideal clocks      -5.6        -5.7
Synthesized cells           102,521     102,585
Placed standard cells       114,692     113,949
Standard-cell area (um2)    16,142      16,096
==========================  ==========  ==========

The clamps add a few gates to the selects, so the gain from run 04 to run 05 is again mostly the
placement of the basis generator (placement 05).
