Release 2.2
===========

Release 2.2 is commit ``fb7903b``. It is release 2.1's routed layout with the metal-only change that
gives ``LAMBDA_N`` and ``LOOP_DELAY`` the reset values 8 and 6 (``runs/eco1.rst``). The commit signs
off two layouts: release 2.1's, which ``make`` still builds bit for bit, under
``signoff/honeyguide_dpd.toml``, and release 2.2's under ``signoff/honeyguide_dpd_eco1.toml``, which
includes the locked ``honeyguide_dpd_eco1.limits.toml`` with the change's own targets.

The release run cloned that commit into ``/var/cache/honeyguide/rel22/main``, gave it an empty build
folder, and put a copy of the locked files one folder above the clone, where ``signoff lock`` looks for
them. It ran ``make``, which built release 2.1's layout, views and picture, the patched copy, its
synthesis, the change and its views, and then ``make signoff SIGNOFF_FLAGS=--release``: the own netlist
checks on both final netlists, ``eco-bench-bad``, and both whole sign-offs side by side at their
release bars. ``make check-views`` and ``make check-views-eco`` followed on the same build. Nothing else
heavy ran on the machine meanwhile.

Verdict
-------

.. code-block:: text

   signoff 1.6d: honeyguide_dpd (block, asap7); logs in build/signoff/honeyguide_dpd
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        66 of 66 items passed, 890 s
   PASS  drc          3 of 3 items passed, 1690 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS honeyguide_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff 1.6d: honeyguide_dpd_eco1 (block, asap7); logs in build/signoff/honeyguide_dpd_eco1
   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       18 of 18 items passed, 146 s
   PASS  equiv        6 of 6 items passed, 217 s
   PASS  slack        66 of 66 items passed, 625 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS honeyguide_dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   sign-off exit codes: release 2.1 0, release 2.2 0

``signoff/pending`` was empty, and both ``report.json`` files mark the run as a release run with no
check left out. In each, ``lock`` found none of the 17 locked files missing or changed, and ``record``
compared every figure of ``runs/signoff.csv`` under its own name with this run and found each equal.

=============  ==============  ==============
Check          Release 2.1     Release 2.2
=============  ==============  ==============
lock           pass            pass
design         pass            pass
bench          pass (7 runs)   pass (9 runs)
coverage       pass            pass
mutants        pass            pass
gatesim        pass            pass
size           pass            pass
equiv          pass            pass
rtl            pass            pass
structure      pass            pass
crossings      pass            pass
frozen         n/a             pass
placement      pass            pass
macros         pass            pass
grid           pass            pass
routing        pass            pass
antenna        n/a             n/a
power          pass            pass
ir             pass            pass
drc            pass            pass
lvs            pass            pass
corners        pass            pass
parasitics     pass            pass
slack          pass            pass
clocks         pass            pass
electrical     pass            pass
sdc            pass            pass
constrained    pass            pass
exceptions     pass            pass
rebuilt        n/a             n/a
levels         n/a             n/a
goals          pass            pass
faults         n/a             n/a
record         pass            pass
=============  ==============  ==============

``frozen`` is not applicable to release 2.1, whose configuration freezes nothing. ``antenna`` has no
rules in the kit, ``rebuilt`` and ``levels`` have no view or hardened block to judge, and no
``[[fault]]`` is listed.

Time and memory
---------------

``make`` took 3.9 minutes and ``make signoff`` 33.7, from 03:50:29 to 04:28:05, 37.6 minutes in all.
The two sign-offs ran side by side, and the whole machine peaked at 27.5 GB in use, sampled every
5 s. The view checks took under a minute and all passed on both sets (release 2.1: 0.42 ps at SS and
0.19 ps at FF; release 2.2: 0.42 ps and 0.18 ps).

Reproduction
------------

The run's results equal those of the recorded sign-off on main at ``6e81345``:

====================================  ======================  ============================
File                                  Release run             Recorded build on main
====================================  ======================  ============================
2.1 DEF, SHA-256                      ``f60be7f2875448ca...``  the same
2.2 DEF, SHA-256                      ``9af504548498df7e...``  the same
2.1 GDS, dates zeroed                 ``0b843eff390ac026...``  the same
2.2 GDS, dates zeroed                 ``b4e3c9ecdafd87f1...``  the same
2.2 views (LEF, Liberty, netlist,     byte for byte            the same
SPEF, SDC)
====================================  ======================  ============================

Figures
-------

==================================  ==================  ==================
Figure                              Release 2.1         Release 2.2
==================================  ==================  ==================
Setup, func, SS                     +35.42 ps           +34.26 ps
Hold, func, FF                      +11.37 ps           +11.37 ps
Setup, capture, SS                  +562.40 ps          +562.28 ps
Hold, capture, FF                   +11.37 ps           +11.37 ps
cells added, removed, moved,        n/a                 0, 0, 0, 0
resized
nets rerouted                       n/a                 43
Synthesized cells                   69,412              69,284
Cell area                           11,732 um2          11,732 um2
Wire                                433,383 um          434,007 um
Power, workload at TT               65.27 mW            65.27 mW
==================================  ==================  ==================

The ``func`` margins of release 2.2 stay within the 2 ps of release 2.1 that the change may spend:
setup 1.17 ps less, for the reason given in ``runs/eco1.rst``, and hold the same.
