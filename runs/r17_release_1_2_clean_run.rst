R17: releases 1.0, 1.1 and 1.2, whole sign-off from a clean checkout
=====================================================================

Commit a006b81 was cloned into an empty folder, and there, with an empty home folder, ``make signoff
THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` built everything from an empty build folder. It
rebuilt release 1.0 from synthesis to the GDS and release 1.1 on it, as in R14, and then release 1.2 on
release 1.1's database: the swaps, the leaf buffers, the hold cells, the finish with its repair, the
GDS and the views, the own checks, the equivalence proof against release 1.1's patched RTL, the
sign-off, the memory-input hold check and the power comparison. The three sign-offs had the release
bars and no ``--record``, so each compared its figures with its rows of ``runs/signoff.csv``. It took
130 minutes 24 seconds, during the first 17 minutes of which a continuous-integration run of the same commit shared the
machine.

The verdicts::

  SIGNOFF PASS height_engine: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS height_engine_1_1: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS height_engine_1_2: 31 passed; not applicable: antenna, levels, faults
  make signoff: every step passed

The final DEFs of releases 1.0 and 1.1 are byte-identical to those of R14 (sha256 167b521b... and
093bd76a...), and release 1.2's to the one that R16 signed off (f0267891...).

.. list-table:: Own checks of release 1.2 in the clean run
   :header-rows: 1

   * - check
     - result
   * - rule figures (trunk, padding, reserved tracks)
     - 0, 0, 0
   * - ``clk`` insertion and skew at SS
     - 270.1 ps, 46.2 ps
   * - scan shift
     - 16 chains, chain 14 of 654, 512 bits each
   * - four-state, routed netlist
     - pass
   * - 1.54% share
     - 1.54%
   * - equivalence with release 1.1's patched RTL (equivalence checker)
     - EQUIVALENT
   * - memory-input hold at FF on sign-off's parasitics
     - 23.16 ps at ``slots.slot[2].memory.memory/wd_in[36]``, every one of 468 pins at or above 20 ps
   * - standard-cell power at TT
     - 16.646 mW (release 1.1: 17.645 mW)

Release 1.2's frozen check and goals gave the figures of R16: 85 cells added, 19,865 resized, 0 moved, 0 removed, 500 nets routed again. Its timing equals R16's (setup
+17.9, +202.1 and +295.7 ps at SS, TT and FF; hold +8.7 ps at SS and +3.65 ps at FF).

An earlier clean run of commit 18e8a65, with release 1.2 before its leaf buffers were downsized, gave
``SIGNOFF PASS height_engine: 30 passed`` for release 1.0 and was stopped during release 1.1's sign-off,
once the leaf buffers had superseded that layout.
