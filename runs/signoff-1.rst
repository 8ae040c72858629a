First full sign-off
===================

The first complete ``signoff run signoff/honeyguide_dpd.toml``, on the routed layout of the RTL of
commit ``6db42dd`` with the flow of ``f9b76b0`` before its grid change (a snapshot of the working
tree). It took 78 minutes with ``-j 4``, most of it in the ``rtl`` check's random runs.

.. code-block:: text

   FAIL  crossings    1 of 2 items passed, 673 s
         fail unlisted/func: 17580 crossings with no [[crossing]] entry: rst_cfg_n (asynchronous) to
         u_reg_interface.u_sync_ready.stage1 (clk_cfg), rst_core_n (asynchronous) to
         u_term_regfile.read_data[9] (clk_core), u_capture_buffer.engine_job (clk_core) to
         u_reg_interface.u_sync_adapting.stage1 (clk_cfg) and 19 more
   FAIL  ir           1 of 2 items passed, 2668 s
         fail drop/VDD: 3.6989 % (at most 3), 25.9 mV at u_coef_store.u_coef_lane0.u_macro (6.34, 156.528)
   FAIL  rtl          5 of 6 items passed, 4674 s
         fail registers: 12 of 17223 registers' next states differ from the RTL:
         u_rls_update_engine.exponent[0][0], ... and 7 more
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for honeyguide_dpd
   SIGNOFF FAIL honeyguide_dpd (not signed off): 25 passed; failed: rtl, crossings, ir, record

Everything else passed: bench, coverage (99.7% of lines, 99.2% of branches), mutants (28 of 30,
19 of 20), gatesim, equiv, structure, slack in both modes at SS, TT and FF, clocks, electrical,
constraints, exceptions, placement, routing, grid, power, DRC and LVS.

Causes and fixes
----------------

* Crossings. The list had no entries yet, and two faults showed in the design. ADAPTING was formed by
  logic of four core flops ahead of its synchronizer, so it could glitch; it is now registered in the
  core (``61e1ce3``). Synthesis had built the reset synchronizer's test-mode multiplexer with a
  consensus term that kept the raw reset pin on every register's reset path even with ``test_mode``
  held at 0; the output is now the second stage ORed with the gated pin, which case analysis cuts. The
  configuration lists every crossing with its scheme. On the next layout ``--only crossings`` passed
  7 of 7 items.
* IR drop on VDD. The worst point is the lane 0 coefficient macro in the north-west corner. An
  8.36 um wide macro sees one or two core M5 straps at a 5.4 um pitch, so its current climbs through
  a few M4-M5 vias. The macro grids now have their own M5 straps at 1.08 um (``f9b76b0``).
* RTL registers. The engine's block exponents were an unpacked array with several writers, whose
  next state synthesis wrote in a form that the check could not match register by register. The
  array is now a packed register with one writer (``dd2f866``), after which synthesis proves itself
  again and the placed netlist proves equal to the RTL.
* Record. ``runs/signoff.csv`` is written by a complete run with ``--record``.

Figures
-------

======================================  ===================
Figure                                  Value
======================================  ===================
Setup slack, func, SS / TT / FF         +17.0 / +104.2 / +142.0 ps
Hold slack, func, SS / TT / FF          +25.3 / +16.5 / +6.1 ps
Setup slack, shift, SS                  +513.7 ps
Clock latency, skew, port skew          311.6, 25.7, 15.7 ps
Clock slew at TT                        26.1 ps
Power (workload, TT)                    66.7 mW
Static IR drop, VDD                     3.70% (25.9 mV)
Synthesized cells, placed cells         102,578, 114,314
Die, core                               239.76 x 172.80 um, 235.44 x 168.48 um
Utilization                             56.9%
Router and DRC violations               0, 0
======================================  ===================
