First full pass of release 2.0
==============================

The first whole sign-off of release 2.0: the time-shared update engine (RTL ``1c7aac6``, frozen at
``ae6e949`` with one later change, ``runs/engine-2.0.rst``), the outline of 212.544 x 153.360 um, the
power grid of ``bf7f659`` and the port buffers of ``2fac366``, built from an empty build folder. The
run was ``make signoff SIGNOFF_FLAGS=--record`` at commit ``2fac366``: synthesis and the layout
flow with scan, clock tree, routing, the ECO stage and the GDS (about six minutes on four threads),
the own netlist checks, and then the whole sign-off at four jobs (41 minutes).
``make views`` and ``make check-views`` ran on the same build.

Verdict
-------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 696 s
   PASS  clocks       16 of 16 items passed, 1366 s
   OPEN  bench        8 of 11 items passed, 1547 s
         fail run/test=coefficients: BENCH FAIL (1 errors), after: ERROR at 19179.732 ns:  read 026: read 0000013b, expected 000000d8 under mask ffffffff
         fail run/test=band_delay: BENCH FAIL (1 errors), after: ERROR at 34699.732 ns:  read 026: read 0000013b, expected 000000d8 under mask ffffffff
         fail run/test=preload: BENCH FAIL (1 errors), after: ERROR at 11435.732 ns:  read 026: read 0000013b, expected 000000d8 under mask ffffffff
   OPEN  coverage     1 of 2 items passed, 1072 s
   OPEN  mutants      3 of 4 items passed, 1762 s
   PASS  power        4 of 4 items passed, 1642 s
   PASS  routing      6 of 6 items passed, 1738 s
   PASS  ir           2 of 2 items passed, 1852 s
         pass drop/VDD: 1.3463 % (at most 3), 9.42 mV at clkbuf_macro_26979 (12.366, 148.77)
         pass drop/VSS: 0.80586 % (at most 3), 5.64 mV at u_coef_store.u_coef_lane0.u_macro (6.34, 137.088)
         note: static, with ideal supplies: VDD at the 114 points of power.sources; VSS at the 120 points of power.sources
   OPEN  gatesim      8 of 14 items passed, 1932 s
         fail synth/test=coefficients: fails from seed1, seed2, seed3, ones: BENCH FAIL (1 errors), ... read 026: read 0000013b, expected 000000d8
         (the same for synth/test=band_delay, synth/test=preload and the three final/ runs)
   PASS  rtl          7 of 7 items passed, 2010 s
   PASS  drc          3 of 3 items passed, 2461 s
         note: the deck ran on 71 of the die's 352 windows; --seed draws others
         note: 60295 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN honeyguide_dpd (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed. The open items are the three runs of the locked cases that read
``UPDATE_MAX`` (``runs/engine-2.0.rst``): the locked ``coefficients``, ``band_delay`` and ``preload``
cases expect 216 in a status read, and the engine now takes 315 cycles an iteration. The gate-level
runs of the same three cases fail on the same read, on the synthesized and on the final netlist, from
all four start states (``read 026: read 0000013b, expected 000000d8``), so the netlists behave as the
RTL does. Coverage and mutants can't be judged while those runs fail. ``signoff/pending`` lists all
eleven items with these reasons. With stand-in copies of the three cases that expect 315
(``make standin-function``, ``tb/README.rst``) the bench passes all 11 runs, coverage passes, and the
mutants check passes with five survivors, which ``make mutant-proofs`` proves.

An earlier whole run of this release, on the build before ``2fac366``, gave the same verdict with
gatesim failing where it is now pending, and the figures of its other column below. ``2fac366``
followed because ``make check-views`` failed on that build: the timing-driven placement had put an
inverter of its own in place of the port buffer of ``obs_valid``, 70 um from the pin, and the Liberty
view then missed that input's setup by 3.2 ps against the check's 3 ps.

Figures
-------

===============================  ========================  ========================  =========================  =========================
Figure                           2.0 first pass            2.0, before ``2fac366``   Release 1.1 (``2f1ac53``)  Release 1.0 (``a2a894f``)
===============================  ========================  ========================  =========================  =========================
Setup, func SS, 5% OCV           +18.9 ps                  +18.9 ps                  +7.9 ps                    +10.5 ps
Hold, func FF                    +9.2 ps                   +9.7 ps                   +7.6 ps                    +10.0 ps
Hold, func TT                    +15.5 ps                  +15.5 ps                  +15.7 ps                   +15.9 ps
Hold, func SS                    +25.8 ps                  +25.3 ps                  +20.1 ps                   +22.8 ps
Setup, shift SS                  +554.0 ps                 +547.5 ps                 +553.4 ps                  +556.1 ps
Port registers, worst spread SS  5.8 ps                    13.4 ps                   8.4 ps                     8.9 ps
Static drop VDD                  1.35%, 9.42 mV            1.29%, 9.03 mV            1.19%, 8.3 mV              2.71%
Static drop VSS                  0.81%, 5.64 mV            0.81%, 5.64 mV            0.65%, 4.55 mV             1.49%
Feed points with a mesh node     114/114 VDD, 120/120 VSS  114/114 VDD, 120/120 VSS  154/154 VDD, 132/154 VSS   .
Power at TT, workload            65.30 mW                  65.52 mW                  66.76 mW                   66.53 mW
Cells, synthesis                 69,419                    69,419                    102,697                    102,697
Cells, final                     82,162                    82,322                    114,357                    114,017
Cell area (sign-off)             11,529 um2                11,533 um2                16,581 um2                 16,549 um2
Die area                         32,596 um2                32,596 um2                41,505 um2                 41,505 um2
Router violations, DRC           0, 0                      0, 0                      0, 0                       0, 0
Stock DRC markers                60,295                    60,577                    76,527                     34,237
DRC windows run                  71 of 352                 71 of 352                 90 of 450                  90 of 450
===============================  ========================  ========================  =========================  =========================

The worst setup path at SS now runs inside the basis generator, from a segment register into a
segment half product (``u_lower.scaled_q_high``), and the worst hold path at FF is a scan shift path
from the carrier front end into the basis generator (``first_qi_high``, ``SI`` pin). Setup gained
11 ps on release 1.1 and 8.4 ps on release 1.0. Hold at FF is 1.6 ps above release 1.1 and 0.8 ps
below release 1.0; the ECO holds every endpoint to 10 ps on the flow's own extraction, and the
sign-off reads this one 0.9 ps lower. The drop rose on VDD (1.35% against 1.19%), because the
smaller block has 114 feed points instead of 154 for a power that fell by only 2%; the worst point is
a clock buffer beside the coefficient memory at the north-west corner. It stays within the 1.5% share.
The power fell by 1.5 mW: registers by 0.9 mW, the clock network by 0.7 mW; the SRAMs, whose power is
the Liberty figure plus the specification's estimate, draw the same 41.4 mW. The RTL check proved
11,382 of 13,266 register next states and found no difference in 64 random runs for the rest (1,884
of 40,620 compare points, mostly in the lane's products).

Placement before routing
------------------------

The targets of this release ask for placed timing within 5 % of the period before routing, at SS with
scan flops, clock gates, OCV and uncertainty: -40.7 ps. The placement of this build reads -54.8 ps
(TNS -1.05 ns, 108 endpoints below zero) in the flow's report, with ideal clocks and no timing repair
yet. Only two endpoints lie beyond the bar, ``u_basis_generator.u_lower.first_q_rounded[18]``
(-54.8 ps) and ``[17]`` (-48.3 ps). Their path starts at a half-product register of the basis term's
stage 2, whose ``SDFHx1`` drives its loads in 143 ps, and runs through two full adders and a carry
chain of 11 gates to the rounded sum of stage 3. The module is the same as in release 1.0, whose
placement read -39 ps at its worst path. The repair after the clock tree closes these paths (+14.5 ps after
the tree, +13.1 ps at the end of the flow).

We tried one RTL change in a scratch build, not committed: stages 3 and 6 of the basis term kept the
four full products and stages 4 and 7 took their sums, rounded and saturated, so that no stage adds
more than two terms. The bench passed bit for bit with latency 64. The netlist grew by 1,472 cells
and 392 registers, the synthesis estimate gained 7 ps, and the basis paths left the list of misses,
but the placement of that netlist read -100.2 ps (TNS -1.02 ns, 62 endpoints below zero), all of the
worst in the update engine's matrix update (``u_update.z_re``, the difference of a P bank read and a
product, behind the bank select ``update_bank`` and a chain of select gates, one of which took
138 ps). The same path has positive slack in this build. A placed path can thus move by 100 ps and
more from one placement to the next, with paths near SRAM outputs and unbuffered selects, and a change that fixes one of them
does not keep the bar. The change was not adopted, and the bar stays missed in this pass; the repair
after the tree and the sign-off close every path.

Power grid
----------

The grid of ``bf7f659`` lifts each M6 strap 0.16 um above the centre of its M8 strap, so that the
drop analysis has a mesh node in every feed box. The floorplan check and the sign-off's grid check
find a node in all 114 VDD and all 120 VSS boxes, and the drop note names 114 and 120 points. Release
1.1 used 132 of its 154 VSS points.

Before ``bf7f659``, the netlist of ``ae6e949`` was laid out in the new outline with the grid of release
1.1 and judged by the sign-off's slack, electrical, ir and drc checks alone (the ``outline-2.0, 1.1
grid`` row of ``runs/table.rst``): setup +16.2 ps at SS, hold +9.8 ps at FF, drop 1.36% (9.54 mV) on
VDD and 0.80% (5.61 mV) on VSS, no DRC violation and 60,088 stock markers. The two builds with the grid of
``bf7f659`` read 1.29% and 1.35% on VDD and 0.81% on VSS, so the lifted straps changed the drop by no
more than the spread between two placements.

The stock markers, which the sign-off does not judge, are 60,295 in the 71 windows that the deck ran, 21,220 of them in V6.M7.AUX.2 and 17,440 in V5.M6.AUX.2, then 9,620 in V4.M5.AUX.2 and 4,396 in V2.M3.AUX.2 from the signal vias. Per window of the deck they
are as many as in release 1.1 (849 against 850). The V5 and V6 rules want each cut as wide as
the wire above it. The kit's via rules give a cut of that kind only for straps of exactly 0.288 um
(``M6_M5widePWR1p152`` and ``M7_M6widePWR1p152``); for the 0.544 um M6 and M7 straps that the drop
needs there is no other rule, and the grid keeps the 7 x 7 arrays at a cut pitch of 0.08 um between M6
and M7 and the default 8 x 2 arrays between M5 and M6. A grid of 0.288 um straps, which would carry
about half the current per strap, was not built in this pass. It was built after it, at twice the
strap count, and became the grid of release 2.0 (``runs/grid-2.0.rst``): 27,489 stock markers, and
1.02% and 0.71% of drop with twice the feed points.

Own checks
----------

.. code-block:: text

   PASS latency upper band: 64 to 64 cycles over 40 samples (0 alike their predecessor), 40 non-zero
   PASS latency lower band: 64 to 64 cycles over 40 samples (0 alike their predecessor), 40 non-zero
   PASS fanout: 13266 register outputs, 0 over 24 sinks, largest 22 (u_basis_generator.u_upper.b_last_q[1][15]$_SDFF_PP0_)
   PASS slvt: 13.21 % of cells (limit 32 %)
   PASS utilization: 53.89 % at the floorplan (start 54 %, within 1 points)
   PASS die 212.544 x 153.360 um, 32596 um2 (fixed outline 212.544 x 153.360 um)
   PASS VDD: 114 of 114 feed boxes hold a mesh node of the drop analysis
   PASS VSS: 120 of 120 feed boxes hold a mesh node of the drop analysis
   PASS xprop control outputs: 4 of 4 known in every sample after reset, over 14 correction strobes, ...
   PASS scan: 13262 of 13262 scan flops on the 12 chains, 4 other flops (the two reset synchronizers)
   checks: 7 passed, 0 failed
   PASS views lef: 0 differences (tolerance 1 nm)
   PASS views timing SS: largest difference 0.42 ps (limit 3.0 ps), 0 failures
   PASS views timing FF: largest difference 0.27 ps (limit 3.0 ps), 0 failures
   PASS views sdc: no warning or error

The first block is ``make checks`` on the final netlist, which ``make signoff`` runs before the
sign-off command, and the floorplan check of the same build; the second is ``make check-views`` on the
views of the same build. The scan check traced and shifted chains of 1,158 flops (0 to 4 and 6 to 9),
1,161 (5), 1,159 (10) and 520 (11, ``clk_cfg``).

Not run
-------

The release bars (``--release``) were not applied, since the pending items fail them.
