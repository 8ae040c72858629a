Placement 02: one enable for all phase bits
===========================================

After the fixes of placement 01 the update engine had one failing endpoint left, a bit of the
sequencer phase. Eight of the other nine were the first rounding sums of the lower basis product, and
one a half product of the upper one.

::

  Endpoint                                                          Required  Actual   Slack
  u_basis_generator.u_lower.first_i_rounded[17]$_SDFF_PP0_/D          747.0   774.0   -27.0
  u_rls_update_engine.phase[6]$_SDFFE_PP0P_/D                         746.6   764.5   -17.8
  u_basis_generator.u_upper.first_iq_low[13]$_SDFF_PP0_/D             748.4   756.4    -8.0

Cause
-----

Every transition still wrote the whole one-hot vector, so synthesis again gave all 14 bits one load
enable, the OR of every transition condition (``normalize_count``, ``drain_count``, ``sums_count``,
``slot_count`` and the rest), ahead of the data multiplexer.

The basis sum adds four half products and the rounding half in one stage. Its start register drives
9.7 fF at a 160 ps slew, and the same stage was -25.7 ps in the upper instance in placement 01, so we
took it as placement rather than structure.

Fix
---

A transition now clears the bit of its own phase and sets the next one. Each bit then loads only on
its own entry and exit conditions. The trace of all outputs and memory pins still matched.

Result
------

==========================  ==========  ==========
Figure                      Run 02      Run 03
==========================  ==========  ==========
Setup WNS (ps)              -27.0       -28.2
Setup TNS (ps)              -120.8      -296.0
Failing endpoints           10          43
Engine worst slack (ps)     -17.8       -4.1
Hold WNS, ideal clocks      -5.3        -5.4
Synthesized cells           102,433     101,027
Placed standard cells       114,764     113,040
Standard-cell area (um2)    16,143      16,027
==========================  ==========  ==========

The phase path was gone, but the new placement moved the basis generator, which now held 36 of the 43
failing endpoints with the same RTL as in run 02. Between the two runs the floorplan scripts changed
too: from run 03 on, the south row of P banks stands one macro halo lower.
