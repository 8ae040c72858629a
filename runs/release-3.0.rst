Release 3.0
===========

Release commit ``584f72f``. The run used a clean clone of that commit with a copy of the locked files
one folder above it and an empty build folder, and ran ``make`` and then
``make signoff SIGNOFF_FLAGS=--release`` (2026-12-22, 19:16 to 20:01).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS honeyguide_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  power        4 of 4 items passed, 367 s     (self-test activity)
   PASS  ir           2 of 2 items passed, 516 s     (self-test activity)
   sign-off exit codes: block 0, self-test power 0

- ``signoff/pending`` was empty, and ``report.json`` marks the run as a release run.
- ``record`` compared 22 of 22 figures of ``runs/signoff.csv``, written by the recorded whole sign-off
  on main of the same commit's layout (18:31 to 19:13).
- Time: ``make`` 3 min 38 s, ``make signoff`` 41 min (2,459 s), 44.6 minutes in all. Peak memory in
  use on the machine, sampled every 10 s: 19.4 GB.
- The final DEF (SHA-256 ``a7e81a86be850ab0d4df...``) equals the recorded run's on main, and so does
  the GDS by ``scripts/gds_digest.py`` (``701aabbe60d3b9fa...``, with the writer's dates set to zero),
  as do all six hand-off views byte for byte. ``make check-views`` passed 3 of 3 on main's build of
  the same layout (LEF to 1 nm; SS and FF models within 0.43 ps of the block's own timing; the SDC
  read without a warning).

Figures of the run:

==================================  ======================================================================
Figure                              Release 3.0 (``584f72f``)
==================================  ======================================================================
Setup, func, SS                     +39.9 ps, ``u_basis_generator.u_upper.b_last_i[1][4]`` to ``second_qi_low[23]``
Hold, func, FF                      +10.9 ps, ``u_core_control.cmd_response[61]`` to ``u_rls_update_engine.tap_x1_i[55]/SI``
Hold, func, SS                      +27.3 ps
Setup, shift and capture, SS        +515.2 ps
Register clock-pin slew, TT         37.6 ps (at most 60)
Data slew, SS                       304.9 ps worst (at most 320)
Workload power and drop             65.86 mW; VDD 0.985 % (6.89 mV), VSS 0.705 % (4.94 mV)
Self-test power and drop            56.26 mW; VDD 0.896 % (6.27 mV), VSS 0.697 % (4.88 mV)
Cells                               72,420 synthesized, 82,722 placed; cell area 11,887 um2
Core and die                        208.224 x 151.200 um in 212.544 x 153.360 um (32,596 um2)
==================================  ======================================================================

Against release 2.2 (+34.3 ps setup, +11.4 ps hold), setup gained 5.6 ps and hold lost 0.5 ps. The
worst setup path is now in the basis generator; the transmit input's pin-register path, the worst in
release 2.2 and in release 3.0's first layout, no longer is at SS. The worst hold end is a scan input; the flow
repairs hold to a 12 ps margin and ends at +12.1 ps on its own extraction, and the sign-off reads
1.2 ps less.

Clock check of the released layout
----------------------------------

The integration notes' clock arrivals come from this run. Main at ``98ebec6``, whose layout inputs
are those of ``584f72f``, was rebuilt with ``make`` from an empty build folder (2026-12-23, 7 min
38 s); the final DEF's SHA-256 (``a7e81a86be850ab0d4df...``) equals the release run's. The sign-off's
clock check alone (``--only clocks``) passed 24 of 24 items. Its functional-mode items, with each
clock pin shortened to its register's name:

.. code-block:: text

   PASS  clocks       24 of 24 items passed
   port_skew/func/SS/clk_core  0.02681 ns (at most 0.04069), u_capture_buffer.obs_pin_q[0] at 0.2331, mean 0.2063
   port_skew/func/SS/clk_cfg   0.0030127 ns (at most 0.2), u_reg_interface.host_wdata[8] at 0.124, mean 0.127
   port_skew/func/TT/clk_core  0.018267 ns (at most 0.04069), u_capture_buffer.obs_pin_q[0] at 0.1739, mean 0.1557
   port_skew/func/TT/clk_cfg   0.0032922 ns (at most 0.2), u_reg_interface.reg_ack at 0.09769, mean 0.0944
   port_skew/func/FF/clk_core  0.013963 ns (at most 0.04069), u_capture_buffer.obs_pin_q[0] at 0.1422, mean 0.1282
   port_skew/func/FF/clk_cfg   0.0048261 ns (at most 0.2), u_reg_interface.reg_ack at 0.08129, mean 0.07646
   slew/func/TT                37.646 ps (at most 60), u_capture_buffer.entry[93]; 0 of 13917 pins over

The mean arrival of ``clk_core`` at its 185 port registers is 206.3 ps at SS, against 194.7 ps in
the first layout of release 3.0, and the farthest register is 26.8 ps from it, against 9.2 ps.
Between the two layouts the core took in the north margin, which moved every macro 2.16 um north,
and the routed ECO gained its slew round, which moved 11 register clock pins onto new leaf buffers.

First release run of 3.0
------------------------

An earlier release run, in release 2.0's core, used commit ``32ed6de``: a clean clone of that commit
with a copy of the locked files one folder above it and an empty build folder, ``make`` and then
``make signoff SIGNOFF_FLAGS=--release`` (2026-12-22). Its pending list was not empty, so it did not
release 3.0.

.. code-block:: text

   SIGNOFF PASS honeyguide_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- ``record`` compared 22 of 22 figures of ``runs/signoff.csv`` and passed.
- The self-test's power and drop run beside it (``signoff/honeyguide_dpd_mbist.toml``, ``--only
  power,ir``) passed both checks. Both exit codes were 0.
- Time: ``make`` 2 min 40 s, ``make signoff`` 35 min 45 s (08:17 to 08:55), 38.4 minutes in all.
  Peak memory in use on the machine: 18.9 GB.
- The final DEF (SHA-256 ``1e21404e1274f15e14e0...``) and GDS (``0817db27...``) equal those of the
  recorded sign-off on main, and so do all six hand-off views. ``make check-views`` passed 3 of 3 on a
  rebuild of the same layout in a later session.
- ``signoff/pending`` was not empty: it holds the two project rows of the starting utilization (55.74%
  at the floorplan, 57.5% after global placement, against the requirements' 54%), which the
  specification's ``die_area_um2`` of 32,600 um2 does not leave room for. The sign-off reads neither.

Figures: setup +32.4 ps at SS (func), hold +11.3 ps at FF and +23.1 ps at SS, shift and capture
setup +507.7 ps; workload power 65.95 mW and drop VDD 0.907%, VSS 0.698%; self-test power 56.1 mW and
drop VDD 0.835%, VSS 0.690%; 72,420 synthesized cells, 83,435 placed.
