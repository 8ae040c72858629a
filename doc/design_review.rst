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
