Honeyguide-DPD interface
========================

This document gives what is seen at the ports and in the registers of
``honeyguide_dpd``: the transmit and observation streams on ``clk_core``, the
register port on ``clk_cfg``, and the outcome wherever two requests can meet on
one address or resource. Numbers and formats are those of the specification
(``doc/spec.rst``).

Ports
-----

==========  ======================  ===  =====  =====  ==========================================
Edge        Port                    Dir  Width  Clock  Meaning
==========  ======================  ===  =====  =====  ==========================================
West        ``tx_in_valid``         in   1      core   carrier sample strobe
West        ``tx_in_c0_i``          in   16     core   carrier 0, real, Q1.15
West        ``tx_in_c0_q``          in   16     core   carrier 0, imaginary
West        ``tx_in_c1_i``          in   16     core   carrier 1, real
West        ``tx_in_c1_q``          in   16     core   carrier 1, imaginary
West        ``tx_corr_valid``       out  1      core   correction strobe, 64 cycles after the input
West        ``tx_corr_up_i``        out  16     core   upper band correction, real, Q1.15
West        ``tx_corr_up_q``        out  16     core   upper band correction, imaginary
West        ``tx_corr_lo_i``        out  16     core   lower band correction, real
West        ``tx_corr_lo_q``        out  16     core   lower band correction, imaginary
East        ``obs_valid``           in   1      core   residual sample strobe
East        ``obs_i``, ``obs_q``    in   16     core   residual spur, Q1.15
South       ``reg_req``             in   1      cfg    request, held until ``reg_ack``
South       ``reg_we``              in   1      cfg    1 for a write
South       ``reg_addr``            in   12     cfg    register number (one per 32-bit word)
South       ``reg_wdata``           in   32     cfg    write data
South       ``reg_ack``             out  1      cfg    one-cycle acknowledge
South       ``reg_err``             out  1      cfg    error response, valid with ``reg_ack``
South       ``reg_rdata``           out  32     cfg    read data, valid with ``reg_ack``
South       ``reg_irq``             out  1      cfg    interrupt, active high, level
South       ``clk_core``            in   1             core clock, 1228.8 MHz
South       ``clk_cfg``             in   1             configuration clock, 250 MHz
South       ``rst_core_n``          in   1             core reset, active low, asynchronous
South       ``rst_cfg_n``           in   1             configuration reset, active low, asynchronous
South       ``scan_en``             in   1             scan shift enable
South       ``test_mode``           in   1             test mode (reset and clock-gate control)
South       ``scan_in``             in   12            scan chain inputs
South       ``scan_out``            out  12            scan chain outputs
==========  ======================  ===  =====  =====  ==========================================

Every west port is registered at the pin with no logic in between, in both
directions. ``obs_*`` and the register port are registered at their pins too.
In functional mode ``scan_en`` and ``test_mode`` are 0. With ``test_mode`` at 1
both resets assert directly on the logic, without waiting for a clock, and
release through their synchronizers.

Transmit stream
---------------

The source drives ``tx_in_valid`` high for one cycle together with the four
carrier words. Strobes are at least 20 cycles apart; 20 is the normal rate.
The corrections of that sample appear on the ``tx_corr_*`` outputs with
``tx_corr_valid`` high for one cycle, 64 cycles after the edge that accepted
the strobe. Between strobes the data outputs hold their last value.

A strobe less than 20 cycles after an accepted strobe is dropped, and sets
``STROBE_ERR``. Strobes are also dropped while the core is in reset and during
the 300 cycles of initialization that follow it.

Observation stream
------------------

``obs_valid`` is high for one cycle with a residual sample. Samples may come at
any rate; capture keeps the most recent one (spec, Capture). They are ignored
while the core is in reset or initializing.

Register port
-------------

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
and holds all four until it sees ``reg_ack``. ``reg_ack`` is high for exactly
one ``clk_cfg`` cycle; ``reg_err`` and ``reg_rdata`` are valid in that cycle.
The host drops ``reg_req`` in the cycle after ``reg_ack`` at the latest, or
keeps it high and presents the next access in that cycle; the port serves one
access at a time,
in order. ``reg_rdata`` is 0 on a write and on an error.

An access to an address that is not in the map, a write to a read-only
register, and a read of a write-only register complete with ``reg_err``.

Register map
~~~~~~~~~~~~

=======  ===============  ======  ==============================================
Address  Name             Access  Contents
=======  ===============  ======  ==============================================
0x000    ``ID``           RO      0x48474450
0x001    ``STATUS``       RO      see below
0x002    ``CONTROL``      WO      bit 0: ``COMMIT``
0x003    ``IRQ_MASK``     RW      bits 3:0 enable the sticky flags onto ``reg_irq``
0x010    ``THETA1``       RW      bits 17:0
0x011    ``THETA2``       RW      bits 17:0
0x012    ``THETA3``       RW      bits 17:0
0x013    ``THETA4``       RW      bits 17:0
0x014    ``ADAPT_CFG``    RW      0 ``ADAPT``, 1 ``BAND``, 5:2 ``LAMBDA_N``, 6 ``FREEZE``
0x015    ``LOOP_DELAY``   RW      bits 7:0
0x016    ``ITER_CFG``     RW      7:0 ``FIRST``, 15:8 ``STRIDE``, 18:16 ``COUNT``
0x020    ``CORE_ADDR``    RW      15:12 target, 11:0 index
0x021    ``CORE_WDATA0``  RW      write data, word 0
0x022    ``CORE_WDATA1``  RW      write data, word 1
0x024    ``CORE_RDATA0``  RO      read data of the last core access, word 0
0x025    ``CORE_RDATA1``  RO      word 1
0x026    ``CORE_RDATA2``  RO      word 2
0x027    ``CORE_RDATA3``  RO      word 3
0x028    ``CORE_CMD``     WO      bits 2:0: operation
0x030    ``MBIST_START``  WO      bits 7:0: ``MASK``, one bit per macro
0x031    ``MBIST_STATUS`` RO      0 ``BUSY``, 1 ``DONE``, 2 ``FAILED``, 15:8 ``PASS``
0x032    ``MBIST_FAIL``   RO      7:0 ``ADDRESS``, 10:8 ``MACRO``, 13:11 ``ELEMENT``,
                                  14 ``BACKGROUND``
=======  ===============  ======  ==============================================

Unused bits read as 0 and are ignored on writes. The reset values of the
settings are those of the specification's settings table; ``IRQ_MASK``,
``CORE_ADDR``, ``CORE_WDATA*`` and ``CORE_RDATA*`` reset to 0. ``CORE_WDATA0``
and ``CORE_WDATA1`` hold 18 bits; bits 31:18 read as 0.

Two reset values differ between releases:

==============  ========  ===========  ===========
Register        Field     Release 2.1  Release 2.2
==============  ========  ===========  ===========
``ADAPT_CFG``   LAMBDA_N  6            8
``LOOP_DELAY``  bits 7:0  4            6
==============  ========  ===========  ===========

After reset ``ADAPT_CFG`` thus reads 0x18 in release 2.1 and 0x20 in release
2.2. The core's settings after a core reset take the same values. Software that
must run on both releases writes both fields before its first commit.

``STATUS`` bits: 0 ``CORE_READY`` (core out of reset and initialized),
1 ``COMMIT_BUSY``, 2 ``ADAPTING``, 3 ``FROZEN`` (active ``FREEZE``),
7:4 the sticky flags ``PRELOAD_U``, ``PRELOAD_L``, ``STROBE_ERR``, ``WINDOW``.
Bits 0 and 2 to 7 are core signals seen through synchronizers, so they lag
the core by up to three ``clk_cfg`` cycles, and may read 0 up to the fourth
edge after a configuration reset. ``reg_irq`` follows a flag within four
``clk_cfg`` cycles of the core edge that sets or clears it, and a write to
``IRQ_MASK`` from the cycle after its ``reg_ack``. ``CORE_READY`` is 0 while a
memory self-test runs and during the initialization after it.

Writing the settings registers changes nothing in the core. Writing 1 to
``CONTROL.COMMIT`` sends all seven settings registers to the core. The
configuration side sets ``COMMIT_BUSY`` and holds the request; the core checks
the values (spec, Settings), copies them into its pending set and answers, and
only then does ``reg_ack`` pulse, with ``reg_err`` set if the core refused them
or was in reset. The pending set becomes active at the next window boundary.
A later commit before that boundary replaces the pending set. A write to a
settings register while ``COMMIT_BUSY`` is set completes with ``reg_err``;
since the port serves one access at a time and the commit's own ``reg_ack``
waits for the core, this can happen only if the commit is the access in
flight, and it is listed for completeness.

Core accesses
~~~~~~~~~~~~~

Coefficients, capture banks, the matrices and core status are reached through
``CORE_ADDR``, ``CORE_WDATA*`` and ``CORE_CMD``. A write to ``CORE_CMD`` is
sent to the core, and its ``reg_ack`` comes when the core has finished the
operation, with ``reg_err`` if it was refused. Read data is then in
``CORE_RDATA0`` to ``CORE_RDATA3``; a refused read leaves them unchanged.
While ``CORE_READY`` is 0, every core access and every start completes at
once with ``reg_err``, and so does a commit while the core is in reset. Any
other commit goes to the core, which refuses it with ``reg_err`` unless it has
become ready by then.

========  ===========  =============================================================
``op``    Name         Action
========  ===========  =============================================================
0         ``READ``     read the target word
1         ``WRITE``    write the target word (coefficients only)
2         ``SWAP``     invert the active set of band ``CORE_ADDR[0]``
3         ``PINIT``    load the initial matrix of band ``CORE_ADDR[0]``
4         ``CLEAR``    clear the sticky flags set in ``CORE_WDATA0[3:0]``
5 to 7    reserved     ``reg_err``
========  ===========  =============================================================

========  =============  ===============================  ==========================================================================
Target    Resource       Index (``CORE_ADDR[11:0]``)      Data
========  =============  ===============================  ==========================================================================
0         coefficients   6 lane, 5 set, 4 band, 3:0 term  word 0 real, word 1 imaginary, sign-extended
1         capture        7:0 entry                        words 0 to 3: entry bits 31:0 to 127:96
2         matrix         10 band, 9:5 row, 4:0 column     word 0 real, word 1 imaginary, sign-extended, word 2 ``E`` as a signed
                                                          32-bit number
3         core status    0                                see below
========  =============  ===============================  ==========================================================================

Index bits that the table does not name are ignored, and a core status read
ignores the index. A ``READ`` or ``WRITE`` of targets 4 to 15 completes with
``reg_err``. ``CORE_RDATA`` words that the Data column does not name read 0
after a read, and commands other than ``READ`` leave ``CORE_RDATA`` unchanged.

Core status words: word 0 the sticky flags (bit 0 ``PRELOAD_U`` to bit 3
``WINDOW``), word 1 the active bits (bit 0 upper, bit 1 lower), word 2
``UPDATE_MAX``, word 3 the number of window boundaries since the core reset
(16 bits, wrapping), which steps at the edge before each boundary, so a read at
a boundary edge returns the new count with ``WINDOW`` not yet set.

A capture read returns the entry of the bank that capture is not writing.
A matrix read of a row greater than its column, or outside ``TERMS``, is
refused. A coefficient access with a term of 10 or more, or lane 1 when
``LANES = 1``, is refused. Words of a write are taken from the low 18 bits of
``CORE_WDATA0`` and ``CORE_WDATA1``.

Memory self-test
----------------

The self-test of the seven macros (spec, Memory self-test) is run from the
register port while ``test_mode`` is 0. Bit ``m`` of ``MASK``, of
``PASS`` and the value ``m`` of ``MACRO`` name macro ``m``:

=====  ==========================
Macro  Memory
=====  ==========================
0      capture bank 0
1      capture bank 1
2-5    matrix banks 0 to 3
6      coefficients, lane 0
7      coefficients, lane 1 (``LANES = 2`` only)
=====  ==========================

A write to ``MBIST_START`` is sent to the core like ``CORE_CMD``, and its
``reg_ack`` comes when the core has taken or refused it. It completes with
``reg_err``, and changes nothing, while ``CORE_READY`` is 0 (so also during a
test), while ``ADAPTING`` is 1, and when ``MASK`` selects no macro. A read of
``MBIST_START`` completes with ``reg_err``.

``MBIST_STATUS`` and ``MBIST_FAIL`` are served by the configuration side at
once, at any time, also while the core is in reset. ``BUSY`` is 1 from the
start until the test ends, and ``DONE`` from the end until the next accepted
start or a core reset. ``PASS`` reads 0 while ``DONE`` is 0. ``FAILED`` is 1
once a read has mismatched, and ``MBIST_FAIL`` reads 0 while it is 0. All
three lag the core by up to three ``clk_cfg`` cycles. A read issued after an
accepted start's ``reg_ack`` already shows ``BUSY`` at 1 and ``DONE`` at 0,
and ``BUSY`` falls at the edge at which ``DONE`` rises. ``MASK`` bits of
macros that do not exist are ignored.

A typical sequence at power-on:

1. wait for ``CORE_READY`` and check that ``ADAPTING`` is 0;
2. write ``0x7f`` to ``MBIST_START`` (all seven macros); ``reg_err`` means the
   test did not start;
3. read ``MBIST_STATUS`` until ``DONE`` is 1, about 12.6 us later;
4. a macro whose ``PASS`` bit is 0 has failed, and ``MBIST_FAIL`` gives the
   first failing read;
5. wait for ``CORE_READY`` again (0.25 us after the end), load coefficients
   and commit the settings, as after a core reset.

The test destroys the contents of every macro that it selects, and its end
resets the whole core, so coefficients, matrices, captures, settings, sticky
flags, ``UPDATE_MAX`` and the window count are lost even for a mask of one
macro. The configuration registers keep their values, so a commit after the
test sends the values written before it.

While a test runs the ports behave as follows:

=======================  ================================================================
Port                     During a test
=======================  ================================================================
``tx_in_valid``          ignored from the accepting edge until the core is ready again,
                         and no ``STROBE_ERR`` is set
``tx_corr_valid``        1 for the corrections of samples accepted before the start, the
                         last at most 64 cycles after the accepting edge; then 0
``tx_corr_*`` data       hold the last correction, and are 0 from the end of the test
``obs_*``                ignored
``reg_*``                served; core accesses, commits and starts complete with
                         ``reg_err``; ``MBIST_*`` reads and configuration registers
                         as usual
``reg_irq``              the sticky flags enabled in ``IRQ_MASK``, which hold until the
                         end of the test clears them
``scan_out``             the last flop of each chain, as always in functional mode
=======================  ================================================================

Where requests meet
-------------------

================================  =======================================================================
Case                              Outcome
================================  =======================================================================
Coefficient write, adaptation     Served only while adaptation is stopped, only to the shadow set of the
running or active set             band, and not within 64 cycles after a swap of that band (samples
                                  accepted before the swap still read that set); otherwise ``reg_err`` and
                                  nothing is written. The engine and the port therefore never write a
                                  coefficient memory in the same cycle.
Coefficient read                  Served from the lane's own read of that address as a kernel frame
                                  passes, or from the memory's read port in a cycle that no kernel frame
                                  uses. If neither happens within 64 core cycles the read completes with
                                  ``reg_err``. In continuous traffic (a strobe every 20 cycles) every
                                  active word is read by the lanes within 40 cycles, so a read of the
                                  active set returns data and a read of the shadow set completes with
                                  ``reg_err``. With no traffic both return data. Between the two, either
                                  outcome is allowed, and returned data is always the word's value at some
                                  cycle of the access.
Capture read                      Served only while adaptation is stopped, from the bank that capture is
                                  not writing. Without ``FREEZE`` that bank can change at a window
                                  boundary between two reads; with ``FREEZE`` active it holds one
                                  complete window.
Matrix read, ``PINIT``            Served only while adaptation is stopped; otherwise ``reg_err``.
``SWAP``                          Served only while adaptation is stopped. The first sample accepted after
                                  the ``reg_ack`` uses the new set. A sample accepted in the cycles
                                  between the command's arrival in the core and its ``reg_ack`` may use
                                  either set (the order is free), but both lanes and all terms of a band
                                  use the same one.
Commit during an iteration        Allowed. The pending set waits for the next window boundary, and the
                                  running engine uses only its bank's tag.
Commit while ``COMMIT_BUSY``      ``reg_err`` (see above).
Engine swap and sample input      The swap happens at the output edge of a sample; the first sample
                                  accepted after that edge uses the new set.
Core reset during an access       The access completes with ``reg_err``; nothing is repeated after the
                                  reset.
Configuration reset during a      The core finishes or abandons the operation; no ``reg_ack`` is given,
core access                       and nothing is repeated after the reset. A commit that reached the core
                                  before the reset stays committed.
Core access while core in reset   ``reg_err`` at once.
Start while not ready, while      ``reg_err``; the running test goes on unchanged.
adapting, or during a test
Core reset during a test          The test is abandoned and its status cleared; ``MBIST_STATUS``
                                  reads 0 within three ``clk_cfg`` cycles of the reset.
Configuration reset during a      The test runs on. ``MBIST_STATUS`` and ``MBIST_FAIL`` may read 0
test                              up to the fourth ``clk_cfg`` edge after the first edge that samples
                                  ``rst_cfg_n`` high; from the fifth on they give the core's status.
                                  A start whose ``reg_ack`` was cut off is started again.
Strobe at the accepting edge      Ignored. Strobes loaded one edge earlier get their corrections.
Status read during a test         ``BUSY`` and, once a read has failed, ``FAILED`` and the record;
                                  ``PASS`` reads 0 until ``DONE``. A read never returns part of a
                                  record.
Access in the first cycle after   After ``rst_cfg_n`` rises: served normally, registers at reset values.
a reset                           ``STATUS`` bits 0 and 2 to 7 may read 0, and ``CORE_CMD`` and
                                  ``MBIST_START`` may complete at once with ``reg_err``, up to the fourth
                                  ``clk_cfg`` edge after the first edge that samples ``rst_cfg_n`` high.
                                  After ``rst_core_n`` rises: core accesses and commits get ``reg_err``
                                  until ``CORE_READY``; other registers are served normally.
================================  =======================================================================
