Placement 01: decoding in front of the update engine's registers
=================================================================

The first placement of the one-lane netlist ended 84 ps short of the 813.8 ps core clock at the slow
corner, with ideal clocks, 5 % OCV, 25 ps of uncertainty and no repair. Of 121 failing endpoints, 66
were in the update engine, and the engine held every path worse than -26 ps. ``clk_cfg`` and the port
budgets were met.

::

  Endpoint                                                          Required  Actual   Slack
  u_rls_update_engine.u_p_store.addr_q[30]$_SDFF_PP0_/D                747.2   831.6   -84.4
  u_rls_update_engine.phase[3]$_SDFFE_PP0P_/D                         754.3   823.3   -69.0
  u_rls_update_engine.gen_update[0].u_update.z_re[19]$_SDFF_PP0_/D    765.1   827.6   -62.5
  u_rls_update_engine.gen_mac[0].u_mac.a_im_q[18]$_SDFFE_PP0P_/D      763.5   809.5   -46.0
  u_basis_generator.u_upper.first_i_rounded[18]$_SDFF_PP0_/D          746.5   772.2   -25.7
  g_lane[0].u_kernel_lane.product_q[27]$_SDFF_PP0_/D                  756.0   771.6   -15.7

Causes
------

Each engine path decoded a register in the same cycle in which the decoded value was used.

* P bank command (31 endpoints). The address of every bank was built from the binary sequencer phase
  and the pi = P u counters in the cycle of the access: a phase compare, the bank (row + column) mod 4,
  the triangle address (compare, multiply by the row words, add) and then the priority choice among
  eight sources. The phase decode alone arrived after 227 ps, on a 158 ps slew.
* Sequencer phase. Each transition condition decoded the 4-bit phase, and synthesis built one load
  enable for all four bits from all of them.
* Write pass difference. The entry of each lane was picked from the bank outputs by a bank computed
  from the slot in the same cycle, and that select fanned out to 72 multiplexers ahead of the 21-bit
  subtraction.
* MAC operands. The term index of the lane vectors came from ``sums_count - 10`` or ``lane_count`` in
  the same cycle, ahead of a 10:1 read of three vectors and the operand choice.
* Operand loads. In ``basis_term``, ``kernel_lane`` and the MAC, one register fed up to four
  partial-product arrays, 58 to 128 sinks when counted through buffers and inverters. The slowest
  basis and lane paths start on these nets.

The P store also registered its bank outputs through an enable multiplexer, unlike the capture and
coefficient memories.

Fix
---

All changes keep every output in every cycle as it was.

* The sequencer phase is one-hot, so every test of the phase is one register.
* The read of pi = P u is registered from the counters' next values, with both banks, both addresses
  and the column's term decoded. The write pass reads and writes get their banks and addresses one
  slot age ahead, and so does the pair select of the write-pass entry, with a copy for each lane and
  part.
* The term index of the lane vectors is a register that the sequencer updates with its counters, with
  one copy for each vector that it selects.
* The P store's output registers have gated clocks, so each bank output goes straight into its
  register.
* Operand registers are copied per consumer: per half product in ``basis_term`` and ``kernel_lane``,
  per multiplier in the MAC. The MAC's part signs are decoded a stage ahead, the rounding shift has a
  copy per part and the lane's first-term flag one per accumulator.

Assertions compare every registered decode with the expression that it replaced. The engine's unit
bench, the term units, the smoke runs at both lane counts and the top-level bench passed. A cycle
trace of the block's outputs, the engine's outputs, every basis, lane and MAC output and every memory
pin matched the previous RTL in all seven bench runs and in the two-lane smoke runs, apart from the
first clock edges, which come before the reset has acted.

Result
------

==========================  ==========  ==========
Figure                      Run 01      Run 02
==========================  ==========  ==========
Setup WNS (ps)              -84.4       -27.0
Setup TNS (ps)              -2,369.5    -120.8
Failing endpoints           121         10
Hold WNS, ideal clocks      -6.2        -5.3
Synthesized cells           96,868      102,433
Registers                   15,885      17,223
Placed standard cells       107,773     114,764
Standard-cell area (um2)    15,351      16,143
Global placement overflow   0.099       0.100
==========================  ==========  ==========

The changes cost 1,338 registers, most of them operand copies, and 5 % of standard-cell area.
Equivalence of the new netlist, coverage and mutants were not run.
