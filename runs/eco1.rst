Release 2.2: metal-only change of two reset values
===================================================

Release 2.2 is release 2.1's routed layout with new power-on defaults for ``LAMBDA_N`` (6 to 8) and
``LOOP_DELAY`` (4 to 6), made on the spare cells as a metal-only change. The settings registers of
the configuration side and the core's pending and active settings take the new values
(specification, Settings). Nothing else changes. The RTL, model, testbench and cases of release 2.1
stay in the tree as they are, and ``make`` still rebuilds release 2.1's final DEF bit for bit (SHA-256
``f60be7f2875448ca...``). The change lives in three patches, which ``make eco`` applies to a copy of
the sources in ``build/honeyguide_dpd_eco1/src`` (``doc/flow.rst``, Metal-only change of release 2.2).

The patch
---------

==================  ===========================================================================
Patch               Contents
==================  ===========================================================================
``rtl.patch``       ``SETTINGS_RESET`` in ``dpd_pkg.sv`` with ``LAMBDA_N`` 8 and ``LOOP_DELAY`` 6. The
                    capture tags keep 2.1's values under a new ``TAG_RESET``, since a tag is read
                    only after its bank has been captured and its reset ``ADAPT`` bit keeps the
                    engine idle until then.
``model.patch``     The model's ``Settings`` and the plant's default delay, and a model test of the
                    reset settings and their commit check.
``bench.patch``     A read-modify-write command in the testbench, which also finds its cases beside
                    its own folder, two new cases and their generator code, the cases of release 2.1
                    generated again, and the two runs in ``design.json``.
==================  ===========================================================================

The new case ``reset_values`` reads ``LOOP_DELAY`` and ``ADAPT_CFG`` after the power-on reset, after
a configuration reset alone in traffic (which must restore 6 and 0x20 over values written before),
after a core reset alone in traffic (which must keep the written values) and after a core reset with a
configuration reset inside it. The new case ``reset_adapt`` sets ``ADAPT`` by a read-modify-write and
commits, so the engine adapts on the design's own reset values, and the residual falls by 39.6 dB in
the model against the 20 dB that the bench asks for. It then writes other values, clears them with a
configuration reset and commits again.

The bench cannot see the core's own reset values. The reset active set has ``ADAPT`` at 0, so the
engine never runs on it, and a commit replaces every field at once, so ``LAMBDA_N`` and
``LOOP_DELAY`` of the core's pending and active sets never reach a port. A variant whose core kept
2.1's values passed all nine runs. Those registers rest on the sign-off's equiv and rtl checks, which
compare them register by register.

Cases of the base that change in the patched copy:

=====================  ============================================================================
Case file              Change
=====================  ============================================================================
every ``*.core.txt``   The observation delay goes from 70 to 110 cycles (20 D - 10). No expected
                       correction changes, since the model and the bench close the loop with the
                       same delay. In ``preload`` every time moves 40 cycles earlier, because its
                       refused commit no longer writes ``LOOP_DELAY``.
``reset_cfg.reg``      ``ADAPT_CFG`` after a configuration reset reads 0x20, not 0x18.
``coefficients.reg``   Four capture reads return other residual words, since each entry now holds
                       the residual of six samples later.
``freeze.reg``         256 capture reads change in the same way. The reset values written and read
                       back are 0x20 and 0x06, and the ``FREEZE`` write is 0x60.
``preload.reg``        The ``ADAPT_CFG`` writes are 0x20 and 0x2c, and two ``LOOP_DELAY`` writes go.
=====================  ============================================================================

The ``workload``, ``reset_core`` and ``band_delay`` register scripts are unchanged. ``make eco-cases``
checks that the patched generator writes exactly the patched case files, and ``make eco-bench-bad``
runs the two new cases on the patched RTL, where they pass, and on release 2.1's RTL and final netlist,
where both fail:

.. code-block:: text

   rtl_21/reset_values.log:ERROR at 315.732 ns: read 015: read 00000004, expected 00000006 under mask ffffffff
   rtl_21/reset_adapt.log:ERROR at 5602.199 ns: corrections ff33 0015 0000 0000 at core cycle 6884, expected fe7a fff7 0000 0000
   netlist_21/reset_values.log:ERROR at 315.732 ns: read 015: read 00000004, expected 00000006 under mask ffffffff
   netlist_21/reset_adapt.log:ERROR at 5602.199 ns: corrections ff33 0015 0000 0000 at core cycle 6884, expected fe7a fff7 0000 0000

Registers and spares
--------------------

Synthesis of the patched RTL with the project's script gives 69,284 cells (release 2.1: 69,412) and the
same register names. Exactly 12 registers differ, each only in its reset value, which
``scripts/eco_registers.py`` reads from the two register tables. ``flow/reset_eco.tcl`` then changes
release 2.1's final database. From ``reports/6_0_reset_eco.rpt`` (slack in ps, D pin, functional mode,
before and after; distances in um, Manhattan, from the register to its spare and from the spare to the
reset copy):

=============================  =====  ====  ==================  ======  =====================  ======  ===============  ==============  =============
Register                       Reset  Dom.  Spare               Dist.   Reset copy             Dist.   Setup SS         Hold SS         Hold FF
=============================  =====  ====  ==================  ======  =====================  ======  ===============  ==============  =============
``active[20]``                 0>1    core  ``c4_r4_xor2_0``    7.32    ``net4459``            7.72    352.0 > 298.6    86.2 > 130.2    31.6 > 53.6
``active[29]``                 1>0    core  ``c5_r3_xor2_0``    9.21    ``net3544``            6.16    337.9 > 274.6    92.7 > 131.6    36.2 > 51.9
``active[30]``                 1>0    core  ``c6_r2_xor2_0``    22.65   ``net3834``            1.35    334.6 > 246.6    93.0 > 149.8    36.1 > 62.3
``active[31]``                 0>1    core  ``c5_r1_ao22_0``    21.55   ``net5023``            5.75    341.6 > 251.3    81.8 > 148.9    30.9 > 69.3
``pending[20]``                0>1    core  ``c4_r4_ao22_0``    5.67    ``net4459``            6.94    417.4 > 333.3    107.3 > 142.4   42.9 > 61.3
``pending[29]``                1>0    core  ``c5_r5_xor2_0``    42.47   ``net3773``            12.34   442.3 > 236.4    89.1 > 194.1    33.7 > 92.0
``pending[30]``                1>0    core  ``c5_r1_xor2_0``    18.44   ``net5023``            6.53    438.5 > 276.2    94.3 > 154.8    35.8 > 67.7
``pending[31]``                0>1    core  ``c5_r3_ao22_0``    15.39   ``net3544``            5.54    380.5 > 322.7    114.7 > 168.6   47.6 > 78.4
``settings[20]``               0>1    cfg   ``c4_r2_ao22_0``    15.93   ``_023380_`` [1]       19.66   3106.1 > 3034.7  134.7 > 195.3   58.5 > 91.2
``settings[29]``               1>0    cfg   ``c3_r3_xor2_0``    36.53   ``_023380_`` [1]       44.60   3089.8 > 2968.8  135.4 > 220.5   59.3 > 104.9
``settings[30]``               1>0    cfg   ``c4_r0_xor2_0``    44.15   ``_023380_`` [1]       16.93   3083.2 > 2929.5  143.8 > 246.6   62.7 > 118.3
``settings[31]``               0>1    cfg   ``c4_r2_xor2_0``    12.88   ``_023380_`` [1]       0.84    3114.5 > 3041.0  159.4 > 209.6   70.2 > 92.2
=============================  =====  ====  ==================  ======  =====================  ======  ===============  ==============  =============

``active`` and ``pending`` are ``u_core_control``'s, ``settings`` is ``u_reg_interface``'s, and bits
20 and 29 to 31 are ``LOOP_DELAY[1]`` and ``LAMBDA_N[3:1]``. Spares are named without their
``spare_`` prefix. [1] Through the spare buffer ``spare_c4_r2_buf_0``, which stands at the centre of
the four configuration spares; the distance is to the copy.

The largest distance from a register to its spare is 44.15 um. The nearest XOR2 and AO22 spares are
shared out nearest pair first, so the last registers of a group take spares two clusters away. Every
D path keeps at least 236 ps of setup at SS and 51.9 ps of hold at FF. The new gate and its wire lengthen
each path, so setup falls by 58 to 206 ps and hold rises.

Reset copies, with their loads, worst slew at SS and worst setup through their driver at SS, before and
after:

===========================  =====================  ========  ==============  ==================
Net                          Driver                 Loads     Slew (ps)       Setup (ps)
===========================  =====================  ========  ==============  ==================
``_023380_`` (cfg)           ``INVx1_ASAP7_75t_R``  2 > 3     100.0 > 152.4   2839.0 > 2803.9
buffer net (cfg)             ``BUFx2_ASAP7_75t_L``  4         83.9            3205.2
``net4459``                  ``BUFx2_ASAP7_75t_L``  8 > 10    54.9 > 73.1     188.8 > 174.7
``net3544``                  ``BUFx2_ASAP7_75t_R``  10 > 12   92.2 > 112.6    226.1 > 213.9
``net3834``                  ``INVx3_ASAP7_75t_R``  18 > 19   112.2 > 120.4   347.0 > 316.6
``net5023``                  ``BUFx2_ASAP7_75t_R``  12 > 14   103.6 > 123.9   292.3 > 268.4
``net3773``                  ``INVx1_ASAP7_75t_R``  1 > 2     58.4 > 97.3     217.7 > 184.0
===========================  =====================  ========  ==============  ==================

Routes and masks
----------------

The change routed 43 nets again: the 12 old D nets, five core reset copies and the configuration
copy, the 12 new D nets and the buffer's net, and 12 tie nets that lost pins. No other net changed,
and no layer from V4 up (``reports/6_0_reset_eco_routes.txt``):

=================  ===========================================================
Layers             Nets with changed shapes
=================  ===========================================================
M1, V1             41
M2, V2, M3         43
V3, M4             30
V4 to M9, Pad      none
=================  ===========================================================

Seven masks change (M1 to M4 and V1 to V3). M5 and above are kept, as the flow intends, because a net
with wire above M4 is never chosen for the change and the routers are held to M2 to M4.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on main at ``6e81345`` built both layouts, ran the own netlist
checks on both final netlists (7 of 7 each), ``make eco-bench-bad``, and then the two whole sign-offs
one after the other, since both write ``runs/signoff.csv``. It took 66 minutes, and the machine
peaked at 17.3 GB in use. Both gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS honeyguide_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff 1.6d: honeyguide_dpd_eco1 (block, asap7); logs in /var/cache/honeyguide/r23/signoff/honeyguide_dpd_eco1
   PASS  frozen       18 of 18 items passed, 145 s
   PASS  equiv        6 of 6 items passed, 199 s
           note: compared only with scan_en = 0, test_mode = 0
   PASS  goals        10 of 10 items passed, 0 s
           note: nets_rerouted = 43, with no bound
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=69284 die_area_um2=32596 core_area_um2=31034 cell_area_um2=11732 wire_length_um=4.3401e+05 power_mw=65.27 period_ns=0.8138 setup_slack_ns=0.034258 hold_slack_ns=0.01137 ...
   SIGNOFF PASS honeyguide_dpd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals include the change's own: ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` at most 0, and ``nets_rerouted``, which the limits only record.

The ``[frozen]`` check compared the change with release 2.1's final DEF of the same ``make``:

=================  =====================================================================
Figure             Value
=================  =====================================================================
cells_added        0
cells_removed      0
cells_moved        0
cells_resized      0
nets_rerouted      43
kept               base layers, ports, pins, pin order, outline, clock tree: 0 changes
unchanged layers   V4, M5, V5, M6, V6, M7, V7, M8, V8, M9, V9, Pad: 0 changes each
=================  =====================================================================

equiv proved the change's netlist equal to the patched RTL's synthesized netlist at every output, at
all 13,266 registers (the 12 changed ones included) and at every macro input, in functional mode.
rtl left 1,894 of 40,620 compare points to its random runs (release 2.1: 1,891), all in the lane's
products as before. The bench ran nine runs, the seven of release 2.1 on the patched cases and the two
new ones. Mutants were caught as in release 2.1 (27 of 30, 18 of 20 in control), and coverage passed.

===============================  =======================  =======================
Figure                           Release 2.1              Release 2.2
===============================  =======================  =======================
Setup, func, SS                  +35.42 ps                +34.26 ps
Hold, func, FF                   +11.37 ps                +11.37 ps
Hold, func, SS and TT            +28.74 ps, +19.27 ps     +28.74 ps, +19.27 ps
Setup, shift and capture, SS     +562.40 ps               +562.28 ps
Worst slew (SS)                  220.2 ps                 220.2 ps
Synthesized cells                69,412                   69,284
Placed cells, area               79,127, 11,732 um2       79,127, 11,732 um2
Wire                             433,383 um               434,007 um
Power (workload, TT)             65.27 mW                 65.27 mW
Drop VDD, VSS                    1.01%, 0.70%             1.01%, 0.70%
Stock DRC markers                28,240                   28,240
===============================  =======================  =======================

The worst setup path is the same in both, ``tx_in_c1_q[4]`` to ``u_carrier_frontend.pin_x1_q[4]``,
with the same data and capture delays. Its slack falls by 1.17 ps only because the port budgets are
tied to the clock pin of the register nearest the mean arrival of ``clk_core``, and that is now
``u_term_regfile.g_slot[1].g_term[9].stored[63]``, whose clock arrives 1.1 ps later than release 2.1's
``u_rls_update_engine.capture_entry[18]``. The mean itself moved by a fraction of a picosecond, with the
coupling of the rerouted nets. Both margins stay within the 2 ps of release 2.1 that the change may
spend.

The change's views, built by ``make eco``, passed ``make check-views-eco`` (0.42 ps at SS, 0.18 ps at
FF). Its LEF equals release 2.1's byte for byte. Its timing models have the same pins and arcs, and
``scripts/compare_liberty.py`` finds every value within 0.7 ps at SS and 0.4 ps at FF of release 2.1's.

=======================  ======================================================================
File                     SHA-256
=======================  ======================================================================
2.1 DEF                  ``f60be7f2875448caf75dec293f83f3ede49e44e4c96366b75f9f1f68cc609dad``
2.2 DEF                  ``9af504548498df7e41412237935f6ee08549549fee490a148d6acbd657837e5b``
2.1 GDS, dates zeroed    ``0b843eff390ac0267f779ec281b8dc7195fa022e5383814b702febd6dde58019``
2.2 GDS, dates zeroed    ``b4e3c9ecdafd87f1dc694937a2bc17e3ec52247c56e657d3f28197897603b9d8``
=======================  ======================================================================

The GDS writer stamps each run's time into the library and cell headers, so the GDS files are compared
with ``scripts/gds_digest.py``, which sets those dates to zero. Two builds of the change gave the same
DEF and the same digest.

History
-------

The first trial routed the touched nets with the flow's layers, and 20 of them took M5 to M7, some
because the chosen reset copies already had wire there. Holding nets with wire above M4 out of the
choice and cutting the global router's capacity above M4 left M5 to M7 changed on 20 nets, because
the incremental route ignored the capacity cut. ``set_routing_layers -signal M2-M4`` before the
incremental session kept every new route on M1 to M4. A trial whole sign-off of that build passed every
check but ``record``, which had no rows for the new name yet. The review (``doc/design_review.rst``,
rows E1 to E7) then moved the four configuration loads behind a spare buffer, widened the report and
the route comparison, and made the patches fit exactly.
