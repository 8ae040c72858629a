Placement 05: the RTL as it stands
===================================

This is the placement of the current RTL, with one lane, at the slow corner with ideal clocks, 5 % OCV,
25 ps of uncertainty and no repair. Thirteen of the 14 failing endpoints are in the lower basis
product, and all are within 21 ps.

::

  Endpoint                                                          Required  Actual   Slack
  u_basis_generator.u_lower.first_i_rounded[17]$_SDFF_PP0_/D          755.9   776.0   -20.1
  u_basis_generator.u_lower.first_qq_high[21]$_SDFF_PP0_/D            746.8   763.6   -16.8
  u_basis_generator.u_lower.first_i_rounded[18]$_SDFF_PP0_/D          746.4   761.2   -14.9
  u_rls_update_engine.u_p_store.addr_q[29]$_SDFF_PP0_/D               740.9   742.2    -1.3

The basis paths are the stage sums and half products of placement 04, now in the lower instance. The
mean worst slack of its 40 product groups came to 16.4 ps, against 3.0 and -3.1 ps in runs 03 and 04
with the same basis RTL and floorplan.

The engine endpoint is not a register path. It starts at the ``rst_core_n`` port, passes the reset
synchronizer's test-mode bypass and then the synchronous reset of the P store's command, and is held
to the port's 813.8 ps bound. The case analysis of ``test_mode`` does not cut the bypass in the gate
that synthesis chose. The same kind of path had 56 ps to spare in run 01. From registers, the P
store's command now has 81.5 ps to spare.

Checks
------

===========================================  ==================================================
Check                                        Run 05
===========================================  ==================================================
Setup WNS, ``clk_core``                      -20.1 ps, within the -41 ps aim
Setup WNS, ``clk_cfg``                       +2,008 ps
West inputs and outputs, 529 ps budgets      +78.2 ps and +131.1 ps
East input, 366 ps budget                    +193.3 ps
Memory outputs                               each goes through one AND gate of the synchronous
                                             reset straight into its register
Register outputs over 24 sinks               379, against 651 in run 01
===========================================  ==================================================

The sinks are counted in the synthesized netlist through buffers and inverters. The largest that are
left are selects of wide words: the capture output bank (257), a write-pass slot bit (164), the
engine's band (163), the rounding shifts and the MAC's part signs (146 each). The MAC operand copies
still reach 48 to 75 sinks, and the basis operand copies 37 to 40.

The engine paths of placement 01 now have margin:

==========================  ==========  ==========
Endpoints                   Run 01      Run 05
==========================  ==========  ==========
P store command, clocked    -84.4       81.5
Sequencer phase             -69.0       97.9
Write pass difference       -62.5       55.7
MAC operands                -46.0       36.3
MAC complex parts           -10.7       24.8
P store write data          20.6        36.1
==========================  ==========  ==========

History
-------

=====  ==========  ==========  ========  ==========  =========  =============
Run    WNS (ps)    TNS (ps)    Failing   Hold WNS    Overflow   Area (um2)
=====  ==========  ==========  ========  ==========  =========  =============
01     -84.4       -2,369.5    121       -6.2        0.099      15,351
02     -27.0       -120.8      10        -5.3        0.100      16,143
03     -28.2       -296.0      43        -5.4        0.0996     16,027
04     -32.8       -749.4      94        -5.6        0.0994     16,142
05     -20.1       -117.3      14        -5.7        0.0989     16,096
=====  ==========  ==========  ========  ==========  =========  =============

Area is placed standard-cell area. Hold is with ideal clocks, before the tree. Runs 01 and 02 were
placed before the south row of P banks moved one macro halo lower. Detailed placement left
no violations in any run, and routing was not run. Run 05 has 102,585 synthesized cells (17,223
registers, 19,991 um2) and 113,949 placed standard cells. Equivalence of this netlist, coverage and
mutants were not run.
