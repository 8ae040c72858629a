Trial synthesis and the lane count
==================================

Commit ``0eba94e``, synthesis at the slow corner (SS, LVT/RVT/SLVT mixed, registers
kept as written), the layout estimate of the synthesis tool, three threads each.
The requirement estimates about 50,000 cells and plans two kernel lanes, which
trial synthesis may cut to one.

==========  =======  =========  ============  =============  ============
``LANES``   Cells    Registers  Area (um2)    SLVT share     Est. slack
==========  =======  =========  ============  =============  ============
2           111,618  19,398     21,848.7      19.2%          +1 ps
1           96,868   15,885     19,350.9      20.0%          +2 ps
==========  =======  =========  ============  =============  ============

One lane is nearer the estimate, so ``LANES`` is 1: ten terms per band at the
same sample rate. Both counts are about twice the estimate. The update engine
holds most of it (about 61,000 cells and 8,600 registers at one lane): two
six-stage 25 x 24 complex multiply-accumulate units with registered partial
products, the basis rebuild, and the vectors ``u``, ``pi``, ``k`` and ``w`` in
flip-flops. The term register file (1,312 registers) and the basis generator
(2,112) come next. The area is real function, so nothing was cut to reach the
estimate; the floorplan is sized from the measured area instead (``doc/flow.rst``).

Before repair the worst synthesis paths (ideal clocks, no wire) end in the
engine's error sum and inside its multiplier halves, at about -180 ps; the
layout estimate, which counts repair, meets 813.8 ps with 2 ps to spare.
