Placement 03: the coefficient update read
==========================================

The update engine's last failing path ran from the lane term select into the shadow coefficient
data, with 34 endpoints within 5 ps of it.

::

  Endpoint                                                          Required  Actual   Slack
  u_rls_update_engine.eng_coef_wdata[33]$_SDFFE_PP0P_/D               747.1   751.2    -4.1
  u_rls_update_engine.eng_coef_wdata[19]$_SDFFE_PP0P_/D               756.4   756.0     0.5

Cause
-----

The coefficient update read the old coefficient through the same index multiplexer as the sums of
w u, which chose between the term select and the tag of the rounded result. The update path therefore
passed the sums' select, the shared 10:1 read and then the saturating add. The two reads never fall in
the same cycle, because weight results leave the MAC only from the weights phase on.

Fix
---

The update has a read of its own, indexed by the result's tag, and the sums read by the term select
alone. An assertion checks that no weight result arrives during the sums. The trace of all outputs and
memory pins still matched.

Result
------

==========================  ==========  ==========
Figure                      Run 03      Run 04
==========================  ==========  ==========
Setup WNS (ps)              -28.2       -32.8
Setup TNS (ps)              -296.0      -749.4
Failing endpoints           43          94
Engine worst slack (ps)     -4.1        6.7
Coefficient write data      -4.1        34.1
Hold WNS, ideal clocks      -5.4        -5.6
Synthesized cells           101,027     102,521
Placed standard cells       113,040     114,692
Standard-cell area (um2)    16,027      16,142
==========================  ==========  ==========

The engine now meets timing. The total grew because the basis generator placed worse again, with the
same RTL as in runs 02 and 03 (placement 04).
