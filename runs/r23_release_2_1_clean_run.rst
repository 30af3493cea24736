R23: releases 1.0 to 2.1, clean run of the release commit
=========================================================

A clean checkout of commit b6d988d, the release 2.1 commit, ran ``make signoff THREADS=4 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--release`` from an empty build folder. It took 151 min 49 s and ended with "make signoff:
every step passed". The verdicts::

  SIGNOFF PASS height_engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  SIGNOFF PASS height_engine_1_1: 31 passed; not applicable: lock, antenna, levels
  SIGNOFF PASS height_engine_1_2: 30 passed; not applicable: lock, antenna, levels, faults
  SIGNOFF PASS height_engine_1ghz: 30 passed; not applicable: lock, antenna, levels, faults
  SIGNOFF PASS height_engine_2_1: 31 passed; not applicable: lock, antenna, levels

The checkout stood in a folder from which the locked reference of the project is not reachable, so each
configuration's lock check had nothing to compare and was not applicable; R20 counted it among the passed
checks, which accounts for one check fewer in each count. ``signoff lock`` in the project's own folder on
the same files gave ``LOCK PASS`` (65 locked files unchanged, no pending row).

.. list-table:: Final DEFs (sha256)
   :header-rows: 1

   * - release
     - R23
     - against
   * - 1.0
     - 167b521b...
     - byte-identical to R20's
   * - 1.1
     - 093bd76a...
     - byte-identical to R20's
   * - 1.2
     - f0267891...
     - byte-identical to R20's
   * - 2.0, the 1 GHz grade
     - 6df6b202...
     - byte-identical to R20's
   * - 2.1
     - 1649fa54...
     - byte-identical to R22's, which was laid out with eight threads

Release 2.1's steps gave the figures of R22: the plan of 15 spare gates and 4 spare flip-flops and 38 nets,
no hold repair in either round, setup +40.97 ps at SS, hold +8.40 ps at FF in both modes, drop 1.35%, 38 nets
rerouted, no cell added, removed, moved or resized, the record check 17 of 17 against R22's rows, goals 12
of 12, planted faults 8 of 8, EQUIVALENT, clock figures equal to release 2.0's (19 of 19 lines), 16 chains
shifting 512 bits, the masks (every base layer and V7, M8, V8, M9 identical, 12 metal masks to make
again), the spares (every unused one tied), memory inputs 24.51 ps at FF and the worst path from
``m_axis_tready`` 38.45 ps at SS. The GDS files of the two runs differ in bytes only, as each holds the
time it was written; the mask comparison of R23's GDS against release 2.0's gave the same layers as R22's.
