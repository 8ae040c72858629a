Release 3.0
===========

Release commit ``32ed6de``. The run used a clean clone of that commit with a copy of the locked files
one folder above it and an empty build folder, and ran ``make`` and then
``make signoff SIGNOFF_FLAGS=--release`` (2026-12-22).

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
