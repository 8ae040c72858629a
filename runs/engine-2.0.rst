Time-shared update engine of release 2.0
========================================

Release 1.1 synthesizes to 102,704 cells, and the update engine holds 63,655 of them. It had two
complex MAC units with four multipliers each, two rounding and two matrix update units, and a basis
rebuild and envelope unit with multipliers of their own, all for an iteration of 216 cycles at ten
terms against the 1,000 cycles between swaps. We put all of an iteration's arithmetic on one MAC
unit and measured each step by synthesis with the unit borders kept (``make unit-cells``). That run
optimizes across the borders as the flat synthesis does and gives the same total cells, so its unit
counts add up to the flat netlist of each commit. The target was at most half of the release 1.1
engine, 31,827 cells.

Attempts
--------

The first RTL (``ae6e949^`` in the working tree) had one MAC with four 25 x 24 multipliers, one rounding
unit, one matrix update unit, and the basis rebuild and envelopes on the MAC in issue order. It passed
the engine's unit testbench at 10 and 20 terms but came to 34,065 cells, 2,238 over the target. The
vectors and their reads were the largest part that did not shrink: each vector had two or three read
ports of 32 to 48 bits, and the first kernel products had a vector of their own.

The second RTL (``ae6e949``) forms the complex product from three real products,
``ar*br``, ``ai*bi`` and ``(ar + ai)(br + bi)``. The third multiplier is 26 x 25 bits, and each
operand now feeds one multiplier, so the duplicate operand registers went too. Each vector got one
read port whose index the phase selects, the five first kernel products moved into the first entries
of ``pm`` (free until ``pi = P u`` writes them), and V is formed in the normalizer's own register.
That gave 30,328 cells, 47.6 % of release 1.1.

.. code-block:: text

   Note: [FLOW-040] 102704 cells, 17229 of them registers, area 20070.9; the clock of 814 ps is met with 14 ps to spare   (2f1ac53)
   Note: [FLOW-040] 72894 cells, 13765 of them registers, area 16077.0; the clock of 814 ps is met with 3 ps to spare    (first RTL)
   Note: [FLOW-040] 69204 cells, 13266 of them registers, area 15605.2; the clock of 814 ps is met with 4 ps to spare    (ae6e949)

Cells and registers per unit
----------------------------

Synthesis at SS with the flow's settings, one lane, four threads.

==========================  ==================  ==================  ==================
Unit                        1.1 (``2f1ac53``)   first RTL           2.0 (``ae6e949``)
==========================  ==================  ==================  ==================
Update engine               63,655 / 9,247      34,065 / 5,783      30,328 / 5,284
  MAC units                 25,383 / 2,925      13,672 / 1,472      10,833 / 1,181
  own logic and vectors     14,108 / 3,192      14,357 / 3,380      13,581 / 3,172
  basis rebuild             10,106 / 1,341      on the MAC          on the MAC
  matrix update units       5,934 / 598         3,001 / 299         2,994 / 299
  rounding units            3,799 / 578         1,979 / 300         1,877 / 300
  envelope unit             3,142 / 281         on the MAC          on the MAC
  P bank wrappers           1,173 / 332         1,046 / 332         1,034 / 332
Basis generator             19,726 / 2,679      19,461 / 2,679      19,431 / 2,679
Kernel lane                 4,847 / 544         4,697 / 544         4,829 / 544
Carrier front end           4,010 / 720         4,038 / 720         4,074 / 720
Term register file          2,133 / 1,312       2,111 / 1,312       2,099 / 1,312
Capture buffer              1,696 / 713         .                   1,791 / 713
Register interface          1,517 / 520         .                   1,524 / 520
Core control                1,232 / 446         .                   1,288 / 446
Other units and top cells   3,888 / 1,048       .                   3,840 / 1,048
Total                       102,704 / 17,229    72,894 / 13,765     69,204 / 13,266
==========================  ==================  ==================  ==================

Every figure is cells / registers. The units outside the engine moved by up to 6 % from one run to
the next without an RTL change, because the synthesis sizes them against the engine's paths.

Iteration length
----------------

The engine's unit testbench measures each iteration from its start edge to its last memory write.
Both lengths are well inside the 1,000 cycles between swaps.

=========  =====================  =====================
Terms      Release 1.1            Release 2.0
=========  =====================  =====================
10         216 (296 with reload)  315 (371 with reload)
20         457                    822 (721 with reload)
=========  =====================  =====================

The locked top-level testbench passes every correction, coefficient, matrix entry, flag and register
of all seven runs bit for bit, except ``UPDATE_MAX``. The workload case was written again by the case
generator with the new length, which changed exactly these two lines (diff against ``2f1ac53``):

.. code-block:: diff

   --- a/tests/cases/workload.reg.txt
   +++ b/tests/cases/workload.reg.txt
   @@ -95,6 +95,6 @@ wait 0 32654
    write 028 00000000 0
    read 024 00000008 ffffffff 0
    read 025 00000003 ffffffff 0
   -read 026 000000d8 ffffffff 0
   -figure update_max_cycles 026 216 216
   +read 026 0000013b ffffffff 0
   +figure update_max_cycles 026 315 315
    end

The status read on line 98 expects ``UPDATE_MAX`` as well, so it had to change with the figure line.
The locked cases ``coefficients``, ``band_delay`` and ``preload`` read ``UPDATE_MAX`` in their status
words and still expect 216, so those three runs fail with one error each (``read 026: read 0000013b,
expected 000000d8``). That is a miss of the locked files, not of the function, and it stays listed in
``signoff/pending``. The coverage and mutant checks need every run to pass and can't judge the RTL
while it stands.

Timing
------

The synthesis estimate meets 813.8 ps with 4 ps to spare. Its latest engine path runs from the MAC's
accumulator into the error sum, which the placement repair then mends. The first placement on the new
outline, still with the power grid of release 1.1, had a worst slack of -26 ps before the clock tree,
within the bar of 5 % of the period (-40.7 ps). With the grid of release 2.0 the same netlist placed
at -56 ps, on a path of the basis generator (``runs/first-pass-2.0.rst``).

Change after the freeze
-----------------------

``1c7aac6`` is the only RTL change after the freeze at ``ae6e949``. An iteration waits in its sums for
every coefficient word of the new active set, so with the carrier traffic stopped right after its
start edge the cycle count reaches 65,535 and stops there. The last memory write then stored the
count plus one, which wrapped to 0, and ``UPDATE_MAX`` kept its old value. The count of that write
now stops at 65,535 as well, as the specification (section Update engine) says. The fault was found
by reading the code and dates from release 1.0. The engine's unit testbench got a case that stops the
lane reads for 66,000 cycles in mid-iteration and expects 65,535 (``a415d50``); it fails on
``ae6e949`` and passes on ``1c7aac6``. No locked case reaches a count that long, so the top-level
runs are unchanged.
