Design review
=============

The plan was reviewed from the requirements and the plan alone, by reading,
before any design work. Each row below is a fault that was shown on a worked
case, with the fix that the specification now carries and the test that
covers it. Bench runs are those of ``tb/README.rst``; model tests are in
``tests/test_model.py``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A swap at phase 0 gives one sample's upper band terms from both coefficient sets, since its kernel pass runs from phase 14 to phase 3.
     - high
     - Each band's active bit is sampled with the sample at the input register and travels with it; the first sample accepted after a swap uses the new set in both lanes.
     - bench ``workload``, ``coefficients``; RTL assertion in the lanes
   * - R2
     - The lanes form ``sum c u`` while the update assumed ``w^H u``; one term with ``d = j u`` converges to ``w = -j`` and doubles the residual.
     - high
     - One convention: lanes form ``sum w u``; the update uses ``e = d - sum w u`` and ``w + conj(k) e``.
     - model test of the closed loop (30 dB within 35 iterations); bench ``workload`` (20 dB within 25 iterations)
   * - R3
     - Two reads and two writes per cycle collide on single-port banks: 5 read-read clashes and 9 to 67 read-write clashes a pass.
     - high
     - Step 2 reads one entry a cycle; step 6 reads pairs starting at each row's diagonal, pads odd rows, and a generated table inserts bubbles.
     - model test of the generated table; RTL assertion in every bench run
   * - R4
     - A band or loop-delay change applies to the previous window's capture, so the engine makes five wrong updates.
     - medium
     - Each capture bank stores a tag (band, delay, thresholds, n, iteration plan) when it starts filling; the engine uses only the tag.
     - bench ``band_delay``
   * - R5
     - A register read of a shadow word has no read cycle: it steals a lane read or never ends.
     - medium
     - Active words are served from the lanes' reads, and any word from an idle read port; a read that finds neither within 64 cycles completes with ``reg_err``.
     - bench ``coefficients``
   * - R6
     - A commit copied the live registers up to 5,120 cycles later, so a later write or a configuration reset changed what was committed.
     - high
     - The core copies the values into a pending set when the commit arrives, and only then acknowledges; toggles that meet a reset are dropped.
     - bench ``reset_cfg``
   * - R7
     - Unexcited terms wind up ``P`` and the block exponent until it wraps; equal thresholds make ``P`` indefinite.
     - high
     - The write-pass shift is chosen from step 2's largest mantissa; the exponent has a ceiling that reloads the initial matrix and sets a sticky flag; thresholds must rise strictly at commit.
     - model test of the ceiling; bench ``preload``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Nothing initializes ``P`` or the active coefficients, so random memory contents reach the transmit path after power-up.
     - high
     - After every core reset the core clears both coefficient memories and loads both initial matrices before it is ready; corrections are zero until coefficients are written and swapped in; ``PINIT`` reloads a matrix.
     - bench ``reset_core``
   * - S2
     - Unexcited terms drive the shared exponent up until the excited entries round to zero, and saturating entries one by one can make ``P`` indefinite.
     - high
     - At the ceiling, or when the matrix is found indefinite, the initial matrix is reloaded and the coefficients are kept.
     - model test of the ceiling; bench ``preload``
   * - S3
     - A core reset shorter than one configuration cycle repeats the last access or leaves one without ``reg_ack``.
     - high
     - Each side holds a reset flag until the other side has seen it, abandons transfers in flight, and acts only on a request that rises after its reset.
     - bench ``reset_core``; unit bench of the crossing with about 9,700 injected resets
   * - S4
     - An active coefficient read never completes when no carriers flow.
     - medium
     - A read is also served from the memory's read port in any cycle that no kernel frame uses.
     - bench ``coefficients``
   * - S5
     - Software can't read a capture bank before capture overwrites it.
     - medium
     - ``FREEZE`` stops the bank swap at a window boundary, so one complete window stays readable.
     - bench ``freeze``

Third review: power grid of release 1.1
---------------------------------------

The grid plan for release 1.1 (``runs/grid-1.1.rst``) was reviewed from the requirements, the
specification's floorplan and grid sections and the plan alone, by worked cases on tracks, edges, via
rules, macro halos and the drop at each macro.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The sign-off's analysis gives each macro its Liberty power plus the specification's figure (41.4 mW for the seven macros), where the requirements assume 2.5, 2 and 1 mW per macro (14 mW). On that basis the coefficient memory draws 1.4 mA instead of 11.1 mA, and release 1.0 would already be within 1.5%.
     - high
     - None to the grid: the release is judged by the figure that the sign-off's ``ir`` check reports, so the grid is sized for the larger power. With the requirements' macro power the same analysis of release 1.0 gives 0.77% on VDD and 0.84% on VSS. The specification and the integration notes now state which power the drop figures rest on.
     - ``runs/grid-1.1.rst``
   * - G2
     - The kit has no via rule for V5 under a 0.544 um M6 strap, so the plan left the M5-M6 via open.
     - high
     - The grid generator builds it from the kit's default rule as an array of 8 x 2 cuts of 24 x 32 nm with 34 nm between cuts, above the deck's 33 nm. Its markers fall in V5.M6.AUX.2, a rule that stock blocks and release 1.0 already break and that the sign-off does not judge.
     - ``drc`` and ``routing`` checks of the first grid build, ``runs/grid-1.1.rst``
   * - G3
     - The plan overstated the M6 tracks left: the straps take 52% of them, so M6 use would be about 50%, and any place above 58% use in release 1.0 would overflow.
     - medium
     - Judged at global route: the router moved horizontal wiring to M4 and M2. M6 use fell to 20%, and the first build had one overflowing M6 edge, over P bank 2.
     - global route of both grid builds, ``runs/grid-1.1.rst``
   * - G4
     - The plan's macro M5 straps at 0.54 um would short or merge with the core's M5 straps if both ran over a macro.
     - medium
     - None needed: the core grid stops at each macro's halo and only the macro grid's straps run over a macro. The layout notes said otherwise and now say this.
     - floorplan check on the placed DEF
   * - G5
     - Macro M5 straps every 0.54 um per rail leave no M5 track over a macro, not "most".
     - low
     - The RAMs keep straps every 1.08 um, which gave the same drop, and only the coefficient memory gets 0.54 um.
     - global route of the second grid build, ``runs/grid-1.1.rst``
   * - G6
     - The M6 straps line up with the feed points for one placement of the SoC's M8 straps only. Shifted by half a strap pitch, the analysis loses feed rows and reads 4.2% on VDD.
     - low
     - The integration notes state the assumed M8 offsets as a placement rule, and that another offset needs its own drop analysis.
     - ``doc/integration.rst``, Supply and Placement rules
   * - G7
     - The top ``tx_`` pins might lie beside the coefficient memory, whose M4 obstruction would block their wires.
     - low
     - None needed: the topmost ``tx_`` pin is at y = 140.556 um, below the memory's halo at 141.528 um.
     - ``doc/integration.rst``, Pins

Fourth review: time-shared update engine of release 2.0
--------------------------------------------------------

The engine plan for release 2.0 (one MAC, the basis rebuild and envelopes on it, one entry per
write-pass slot) was reviewed from the requirements, the specification's engine and arithmetic
sections and the plan alone. The cases worked were a reload iteration, back-to-back iterations,
``FREEZE``, a core reset and ``PINIT`` in mid-iteration, the swap edge, 20 terms at ``LANES = 2``, bank
conflicts, saturation and an indefinite matrix. The bubble table (58 slots at 10 terms, 215 at 20),
the accumulator widths (49 bits at most), the saturation limits and the rebuild's roundings were
recomputed and held. Four of the eight findings were gaps in the extract of the plan that the full
specification already closes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan said ``w`` is taken in the first 54 cycles after the start edge, but the first sample on the new set is accepted 16 cycles after it and reads the lower band's words up to about 70 cycles after it. Taken as written, back-to-back iterations would start from stale coefficients.
     - high
     - None to the RTL: the engine takes only words of the new active set and the sum of ``w u`` waits until every word has been taken, as in release 1.1. The specification now says so instead of naming 54 cycles.
     - engine unit testbench (five back-to-back iterations per window, 10 and 20 terms), bench ``workload`` and ``coefficients``
   * - E2
     - Through a rounding unit that always adds half an LSB, ``t = (g T) >> 23`` would round instead of truncate (g = 8,403,563 gives R = 261,676 against 261,677). The plan also read the error sum from the accumulator, which skips ``RND(., 16, 18)``.
     - medium
     - The rounding unit takes the Newton step with its rounding constant off, and the error sum has an adder of its own that rounds and saturates. The specification now states both.
     - engine unit testbench, which walks the seed table
   * - E3
     - ``FREEZE``, ``SWAP`` and ``PINIT`` were not defined against an iteration in flight.
     - medium
     - None needed: the specification serves ``SWAP``, ``PINIT``, coefficient writes and matrix reads only while adaptation is stopped, and an engine with a tag in hand is not stopped.
     - bench ``freeze`` and ``coefficients``
   * - E4
     - Register-port accesses during the matrix load after a core reset could meet the load on a single-port bank.
     - medium
     - None needed: the core is not ready for 300 cycles after a reset, and every core access completes with ``reg_err`` before then.
     - bench ``reset_core``
   * - E5
     - ``COUNT = 6`` would overlap the next window's first iteration, and ``FIRST < 3`` or ``n + D > 255`` would wrap the capture addresses.
     - medium
     - None needed: a commit is refused unless ``COUNT <= 5``, ``n_i >= 3`` and ``n_i + LOOP_DELAY <= 255``.
     - bench ``reset_cfg`` and the model's tests
   * - E6
     - The cell estimate met the target only by assuming that the engine's own logic shrinks from 14,108 to 10,000 cells. Left unchanged, the total was 32,898 against the 31,827 allowed.
     - medium
     - Measured by synthesis with the unit borders kept. The first RTL gave 34,065 cells, over the target. The second, with a three-product complex multiply, one read per vector and the first kernel products held in ``pm``, gave 30,328.
     - ``runs/engine-2.0.rst``
   * - E7
     - The envelope used by the segment terms was defined only in the MAC table of the plan.
     - low
     - The engine section now refers to the envelope of the carrier front end, which defines it once.
     - engine unit testbench, bench ``workload``
   * - E8
     - Step numbers referred to three different lists.
     - low
     - The datapath table keeps its own numbers, and the text names the steps it means.
     - document review

Fifth review: test modes of release 2.1
---------------------------------------

The capture mode of release 2.1 (the test modes of the specification, ``constraints/capture.sdc``,
the layout additions of ``constraints/layout.sdc`` and the sign-off configuration) was reviewed by
reading and by timing sessions on two layouts of the first builds with the new scan enable tree, with
exceptions taken out of copies of the constraints to see what they hid.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - ``scan_en`` may change 0 ns after the mean arrival of ``clk_cfg``, which is 50 ps (FF) to 75 ps (SS) ahead of that of ``clk_core``. Its hold at the core flops' SE pins against the ``clk_cfg`` reference was taken away by the false hold paths from ``clk_cfg`` to ``clk_core``, in capture and in the flow's SDC. Checked without them it was +5.8 ps at FF on one layout and -12.3 ps at FF (-18.1 ps at SS, 5 pins) on the other.
     - high
     - The hold false paths between the domains start at the flops (``all_registers -clock``) in ``capture.sdc`` and ``func.sdc``, so no waiver reaches the enable. The enable is timed against ``clk_core`` alone, with its window from the mean arrival of ``clk_core``, so it can no longer change at the earlier arrival of ``clk_cfg``, and its hold at the ``clk_cfg`` flops is checked as a crossing. The flow's SDC checks its hold against both clocks at every flop and repairs it.
     - sign-off capture hold at FF and SS (``runs/release-2.1.rst``)
   * - T2
     - With both clocks pulsing at a capture edge, 94 paths from ``clk_cfg`` flops to ``clk_core`` flops miss hold at FF (worst -29.8 ps, ``u_reg_interface.core_rst_echo`` to ``u_core_bridge.u_sync_echo.stage1``). The constraints gave separate tree roots as the reason for no hold check, which is the cause of the miss, and the specification relied on the handshakes, which do not complete in one capture edge.
     - medium
     - The specification makes the tester pulse one clock in a capture cycle and hold the other low from the last shift edge to the next, so a crossing is captured only from a stopped domain. The constraint comments give that reason, and the integration notes state the rule.
     - specification, Test modes; integration notes, Scan
   * - T3
     - The integration notes still said that a change of ``scan_en`` is not timed, that the resets are asynchronous only, and that there are no capture constraints, and gave no capture budgets.
     - medium
     - The notes give the capture budgets of ``scan_en``, the resets and the functional ports, the enable's window, the one-domain rule and the release of a reset asserted in capture.
     - document review
   * - T4
     - The specification called ``scan_en`` the only pin that changes between shift and capture, while the functional inputs and the resets change as well.
     - low
     - Reworded.
     - document review

Sixth review: metal-only change of release 2.2
----------------------------------------------

The change of release 2.2 (the patches in ``eco/eco1``, the spare mapping of ``flow/reset_eco.tcl``
with its report, and the ``[frozen]`` table of ``signoff/honeyguide_dpd_eco1.toml``) was reviewed
against the specification by reading, by constant propagation through both final netlists from an
unknown register state, by timing sessions on the extracted change in functional, shift and capture
mode, by a per-layer XOR of the two GDS files, and by a patch applied to a damaged copy. The review
read the trial builds that came before the recorded runs. It found no fault in the function: in
functional reset, in reset through the test bypass and in reset by the second stage under
``test_mode``, the 12 D pins give ``LOOP_DELAY`` 6 and ``LAMBDA_N`` 8, out of reset they pass the old
D, and in shift the flops take their scan input.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The router changed a net that the change neither touched nor reported. One trial build changed 43 nets where the script had routed 42; the other was ``_053073_``, a held net with wire above M4, whose via stack at y = 23.34 um moved by 0.108 um on M2 to M4. The masks from V4 up were unchanged, but the flow notes said that the incremental route rips up only the nets it was given.
     - medium
     - The build compares the final DEF with release 2.1's, lists every changed net that the change did not touch and stops if any layer above M4 changed (``reports/6_0_reset_eco_routes.txt``). The flow notes say that the router can move other nets.
     - ``make eco``; sign-off frozen check (``runs/eco1.rst``)
   * - E2
     - The reset copy was chosen by distance and load count only. All four configuration registers hung on ``_023380_``, driven by an ``INVx1``, whose slew at SS rose from 100 to 287 ps against the 320 ps limit. A spare XOR input became the block's worst slew pin (release 2.1's worst: 226 ps). Nothing reported it.
     - medium
     - A copy that would take more than two new loads drives them through the free spare ``BUFx2`` nearest their centre. ``_023380_`` now rises from 100 to 152 ps, and the buffer's net has 84 ps. The report gives each copy's loads, worst slew and worst setup through its driver, before and after.
     - ``reports/6_0_reset_eco.rpt``; sign-off electrical check
   * - E3
     - The report timed only the 12 D pins, in functional mode, setup at SS and hold at FF. Hold at SS, capture mode and the other sinks of the loaded reset copies were left out, and some of those lost setup margin (``net3773`` to ``u_rls_update_engine.capture_entry[92]/D``, 217.8 to 184.0 ps).
     - medium
     - The report adds hold at SS and the worst setup through each reset copy's driver. Capture and shift are covered by the sign-off's slack check of all three modes at three corners, which the record gives.
     - ``reports/6_0_reset_eco.rpt``; sign-off slack check
   * - E4
     - The ``layers`` list left out V9 and Pad, which are empty in both layouts.
     - low
     - Added.
     - sign-off frozen check
   * - E5
     - The flow notes said that the signal layers are held to M2 to M4, but 40 of the 43 changed nets changed on M1 and V1 where they enter pins.
     - low
     - Reworded.
     - document review
   * - E6
     - The patched copy's build claimed that a hunk that does not apply cleanly stops it, but a patch applied to a copy with one changed context line passed with fuzz and an offset.
     - low
     - Patches are applied with no fuzz, and an offset stops the build as well. The bench patch was made again against the present tree.
     - ``make eco-source``
   * - E7
     - The specification gave reasons for the new defaults (the receiver's delay and the slow drift of the amplifier) that the reviewer found no source for.
     - low
     - Kept. The reasons are those of the SoC's integration request that set the new defaults.
     - none

Seventh review: memory self-test of release 3.0
-----------------------------------------------

The plan of the self-test was reviewed from the requirements and the specification of release 2.2
before the specification's section Memory self-test was written (rows M1 to M5). That section and
the interface's were then reviewed by a reader with no part in them, who worked cases through the
drain, the test length, the end of a test, resets of either domain at every phase, the status
crossing, the result rules, the groups against the floorplan, scan and the port table, with the RTL
of release 2.2 as the reference for the existing core (rows M6 to M14). The drain of 80 cycles held
(last owed coefficient read at ``A + 54``, last capture write at ``A + 63``, no engine work or core
command in flight), as did the 15,488 cycles and the 300 cycles to ready after ``D``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Samples accepted at ``S - 61``, ``S - 41``, ``S - 21`` and ``S - 1`` owe corrections up to ``S + 63`` and read the coefficient macro up to ``S + 52``. With ``tx_corr_valid`` held low from the start ``S``, four accepted samples lose their corrections, and their reads and capture writes land on macros that the collars drive.
     - high
     - From the accepting edge new strobes and ``obs_valid`` are ignored, owed samples finish, and the collars take the macros 80 cycles after it.
     - bench ``mbist_rules`` (start in mid-traffic); collar assertion against functional access while held
   * - M2
     - The bench may not reach inside the design, and the netlists name the macros apart from the RTL, so a fault cannot be planted from the bench. Fourteen fault cases would not fit in the twelve runs.
     - medium
     - A fault option in the macros' simulation models, chosen by plusargs (instance key, address, bit, kind). One run plants a stuck bit in each macro in turn; the faults between two addresses go into another run, since in the same macro they would hide the stuck bits.
     - bench ``mbist_faults`` and ``mbist_rules`` on the RTL and both netlists (sign-off bench and gatesim)
   * - M3
     - A 15-bit record written at core edge T and taken by one synchronizer per bit at a ``clk_cfg`` edge near T reads macro 5, address 0x00 while the core holds 5, 0x3C.
     - medium
     - The record is written once and held, ``failed`` rises a cycle later, and the configuration side copies the record only when its synchronized ``failed`` rises; the pass bits are qualified by ``done`` in the same way. Both are listed as qualified crossings.
     - sign-off crossings check; bench ``mbist_rules`` (status read in every cycle of a failing test)
   * - M4
     - If the end of a test were a core reset, the rule that a core reset clears the status would leave ``BUSY``, ``DONE`` and every pass bit at 0, which reads as an abandoned test. Running only the initialization would leave taps, settings and flags from before the test, and the model no defined start.
     - medium
     - The end of a test resets every core register but the test's status, which only ``rst_core_n`` or the next start clears; the 300 cycles count from the done edge; software commits again.
     - bench ``mbist_pass`` (traffic bit-exact from the model's reset state after the test)
   * - M5
     - The macros' Liberty power is mostly clock energy, so a test's total stays below the workload's under any grouping while its activity gathers at the macros. Release 2.1's worst VDD node sits beside the coefficient macro.
     - medium
     - The static drop is analysed again with the activity of the full-pass run by the sign-off's own power and drop analysis, and must hold the block's 1.5% share. The specification no longer argues from the groups' total power.
     - ``signoff/honeyguide_dpd_mbist.toml`` (``make signoff-mbist-power``), recorded in ``runs/release-3.0.rst``
   * - M6
     - The configuration side copied the pass bits one ``clk_cfg`` cycle after its synchronized ``done`` rose, but ``DONE`` was read from that synchronizer. A read answered in that cycle returned ``DONE`` at 1 with ``PASS`` at 0x00, and the power-on sequence would declare every macro failed; about one poll in three hits it.
     - high
     - ``DONE`` and ``FAILED`` on the configuration side are registers set at the edge that takes their copies.
     - bench ``mbist_rules`` and ``mbist_faults`` (status read in every cycle around the end)
   * - M7
     - The test ends at ``D`` and ``rst_core_n`` falls between the rise of the synchronized ``done`` and the copy. The core clears the pass bits inside the copy's setup window, and reads return a mix of old and cleared bits with ``DONE`` at 1.
     - medium
     - A core reset clears only ``started``, ``done`` and ``failed``. The pass bits and the record have no reset and change only at an accepted start and in the test after it.
     - bench ``mbist_rules`` (core reset in mid-test); sign-off crossings check
   * - M8
     - The text allowed ``BUSY`` to read 0 just after the start's ``reg_ack``, and by the same lag ``DONE`` could still read 1 with the previous test's pass bits. A poll of a second test could return the first test's result.
     - medium
     - ``started`` and ``done`` change at the accepting edge and the ``reg_ack`` comes at least five ``clk_cfg`` edges later, so a read issued after it shows ``BUSY`` at 1 and ``DONE`` at 0. The text states it as a rule.
     - bench ``mbist_faults`` (tests back to back, status read right after each ``reg_ack``)
   * - M9
     - Group 2 holds a 64-word coefficient macro with two 256-word banks, and the text gave no timing for the short macro. With bit 0 of word 0 stuck at 1 in macros 2 and 6 and mask 0x64, the record names macro 6 if the collars run at their own pace and macro 2 if they share element boundaries.
     - medium
     - Every collar runs its own pass from the run's first cycle; the text gives the run cycle of every operation, and ties are judged at the edge that issues the read.
     - bench ``mbist_faults``
   * - M10
     - The groups were argued from their total power (5 mW at most, against 14 mW), the argument that M5 rejects. With two lanes group 1 draws 5.5 mW, above the claim.
     - medium
     - The argument is replaced by the drop analysis of M5; the groups only keep neighbours apart.
     - as M5
   * - M11
     - After a configuration reset the status synchronizers load at the third and fourth ``clk_cfg`` edges after the pin is first sampled high and the copies at the fifth, so a read answered at the fourth returned ``DONE`` at 0, outside the three cycles the text promised.
     - low
     - The window is stated from the first edge that samples ``rst_cfg_n`` high: the status is seen from the fifth edge on.
     - bench ``mbist_rules`` (configuration reset in mid-test)
   * - M12
     - ``BUSY`` and ``DONE`` crossed through separate synchronizers, so at the end one read could show both at 0 with the pass bits at 0, the signature of an abandoned test.
     - low
     - ``BUSY`` is the synchronized ``started`` while ``DONE`` is 0, so it falls at the edge at which ``DONE`` rises.
     - bench ``mbist_rules`` (status read in every cycle)
   * - M13
     - A start whose ``reg_ack`` a configuration reset cut off could not be told apart from an earlier test's result after a long reset, although the text said ``MBIST_STATUS`` tells.
     - low
     - Software starts the test again after any start whose ``reg_ack`` was lost.
     - document review
   * - M14
     - The port table gave ``scan_out`` as 0, but each chain's last flop drives it in functional mode. A mask of 0x80 with one lane was undefined. The figure ``mbist_cycles`` and the fault plusargs were not documented.
     - low
     - The row is corrected; bits of absent macros are ignored, so 0x80 is refused with ``reg_err``; the figure is defined as an upper bound of ``D - A``; the plusargs are in ``tb/README.rst``.
     - bench ``mbist_rules`` (mask 0x80), ``mbist_pass`` (figure)
