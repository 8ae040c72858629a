Sign-off of the release 1.1 grid
================================

The whole sign-off of the layout with the release 1.1 power grid (``runs/grid-1.1.rst``), commit
``22bb4f9``: the frozen RTL, the fixed outline and pins, and the new M6 straps and via arrays. The
build restarted from the release 1.0 database at the power grid step (``make signoff
SIGNOFF_FLAGS=--record``, 7 minutes of layout and own checks, then 81 minutes of sign-off at four
jobs). Its final DEF is the same byte for byte as that of the trial build ``grid-02``.

Result
------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1728 s
   PASS  clocks       16 of 16 items passed, 3086 s
   PASS  routing      6 of 6 items passed, 3848 s
   PASS  ir           2 of 2 items passed, 3899 s
         pass drop/VDD: 1.1861 % (at most 3), 8.3 mV at u_coef_store.u_coef_lane0.u_macro (6.34, 156.528)
         pass drop/VSS: 0.64929 % (at most 3), 4.55 mV at u_coef_store.u_coef_lane0.u_macro (6.34, 156.528)
   PASS  drc          3 of 3 items passed, 4659 s
   PASS  goals        6 of 6 items passed, 0 s
         pass ir_drop_pct: 1.1861 (at most 1.5)
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS honeyguide_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed as well. The goals check now holds the block's share of the drop, 1.5%.

=============================  ==========================  ==========================
Figure                         signoff-4 (``e8da5eb``)     signoff-5 (``22bb4f9``)
=============================  ==========================  ==========================
Static drop VDD, VSS           2.71%, 1.49%                1.19%, 0.65%
Setup, func SS                 +10.5 ps                    +7.9 ps
Hold, func FF                  +10.0 ps                    +7.6 ps
Hold, func SS                  +22.8 ps                    +20.1 ps
Setup, shift SS                +556.1 ps                   +553.4 ps
Port registers, worst spread   8.9 ps                      8.4 ps
Clock latency, clk_core SS     311.6 ps                    309.9 ps
Clock skew, clk_core SS        24.3 ps                     29.0 ps
Power at TT, workload          66.53 mW                    66.76 mW
Cell area                      16,549 um2                  16,581 um2
Wire length                    620,999 um                  620,159 um
Wire on M6, M4                 69,751 um, 127,460 um       55,184 um, 137,832 um
Router violations, DRC         0, 0                        0, 0
Stock DRC markers (90 of 450)  34,237                      76,527
=============================  ==========================  ==========================

The worst setup path runs from ``tx_in_c0_i[0]`` into its input register, and the worst hold path
into the write data of capture bank 1 (``wd_in[93]``). The ECO repairs hold to 10 ps on the flow's own
extraction, and the sign-off reads this endpoint 2.4 ps lower. The power rose by 0.23 mW, 0.19 mW of
it in the combinational cells, and the leakage by 0.03 mW. The own checks passed on the final netlist
before the run: latency 64 cycles in both bands, at most 24 sinks per register, SLVT 13.2% of cells
(10.1% in release 1.0, from the repairs after the new route), utilization 54.0% at the floorplan, a
supply via under every feed point, no unknown control output after reset, and all 17,225 scan flops
shifted through the 12 chains. The RTL check proved 15,012 of 18,208 register next states and found no
difference in 64 random runs of 20,000 cycles for the rest.

Memory
------

A sampler read the memory in use on the whole machine every 5 s during the run. The peak was
21,045 MiB (about 21 GB), 49 minutes into the run, while the sign-off's checks ran four at a time.
For the first 12 minutes two timing runs of the trial builds were still running beside it, and the
peak came after they had ended.

Not checked in this run
-----------------------

The hand-off views; the release run builds and checks them.
