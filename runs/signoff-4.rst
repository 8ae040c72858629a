Sign-off with the port buffers at their pins
============================================

The first SIGNOFF PASS. The layout is that of ``e8da5eb``: the frozen RTL (``61e1ce3``), the fixed
outline, the ECO stage and the port buffers at their pins. It was built from a fresh clone with an empty
build folder (``make``, 7 minutes, then ``make checks``), and signed off by
``make signoff SIGNOFF_FLAGS=--record``, which took 81 minutes.

Cause and fix
-------------

The view checks on the layout of ``runs/signoff-3.rst`` found the SS and FF models' setup at
``obs_valid`` and ``obs_i[10]`` 3.9 ps optimistic at an 80 ps input transition, against a 3 ps
tolerance. Global placement had pulled each port buffer toward its loads, so the ``obs_valid`` buffer
stood at x = 154.8 um, 85 um inside the east pin. The timing model keeps the delay of that wire as a
fixed part of its setup table, while in the block it grows with the input transition.
``flow/port_buffers.tcl`` now moves all 252 port buffers to the core edge at their pins after global
placement and marks them ``dont_touch``. A trial build (``ports-at-pins`` in the run table) put the
``obs_valid`` buffer at x = 236.4 um, and ``make check-views`` then passed:

.. code-block:: text

   PASS views lef: 0 differences (tolerance 1 nm)
   PASS views timing SS: largest difference 0.77 ps (limit 3.0 ps), 0 failures
   PASS views timing FF: largest difference 0.29 ps (limit 3.0 ps), 0 failures
   PASS views sdc: no warning or error

The same change found that the ``scan_en`` and ``test_mode`` buffers had been given the pin's x as
their y and stood on the west edge, 126 um from their pins. They now stand at their pins too.

Result
------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1306 s
   PASS  gatesim      14 of 14 items passed, 3063 s
   PASS  ir           2 of 2 items passed, 3243 s
   PASS  drc          3 of 3 items passed, 4355 s
   PASS  mutants      5 of 5 items passed, 4625 s
   PASS  rtl          7 of 7 items passed, 4765 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS honeyguide_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ==========================  ==========================
Figure                         signoff-3 (``9ef7805``)     signoff-4 (``e8da5eb``)
=============================  ==========================  ==========================
Setup, func SS                 +11.8 ps                    +10.5 ps
Hold, func FF                  +7.6 ps                     +10.0 ps
Hold, func SS                  +19.9 ps                    +22.8 ps
Setup, shift SS                +553.1 ps                   +556.1 ps
Port registers, worst spread   8.2 ps                      8.9 ps
Clock latency, clk_core SS     315.1 ps                    311.6 ps
Static drop VDD, VSS           2.71%, 1.49%                2.71%, 1.49%
Power at TT, workload          66.46 mW                    66.53 mW
Cell area                      16,582 um2                  16,549 um2
Wire length                    621,819 um                  620,999 um
Router violations, DRC         0, 0                        0, 0
=============================  ==========================  ==========================

The worst setup path now runs from ``tx_in_c1_q[2]`` into its input register, 1.3 ps less than before,
because the wire from the pin buffer to the register is no longer part of the port's budget outside. Hold
at FF rose to exactly the flow's margin of 10 ps, at a shift path into the update engine. The RTL check
proved 15,008 of 18,208 register next states and found no difference in 64 random runs of 20,000
cycles for the rest. The own checks passed on the final netlist before the run: latency 64 cycles in
both bands, at most 24 sinks per register, SLVT 10.1% of cells, utilization 54.0% at the floorplan,
no unknown control output after reset, and all 17,225 scan flops shifted through the 12 chains.

The hand-off views were not checked in this run. They were checked on the trial build, whose final
DEF is the same byte for byte as this one, and the release run checks them again.
