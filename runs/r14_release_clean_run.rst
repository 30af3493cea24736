R14: releases 1.0 and 1.1, whole sign-off from a clean checkout
===============================================================

Commit ae2c2db was cloned into an empty folder, and there, with an empty home folder,
``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` built everything from an empty build
folder. It rebuilt release 1.0 from synthesis to the GDS, its views and figures, and ran its sign-off
and own checks. It then built release 1.1 on that database (the patched copy and its cases, the
patched synthesis, the cones, the ECO layout and finish, the GDS and the views), ran the ECO's own
checks, the equivalence proof against the patched RTL and the ECO's sign-off. Both sign-offs had the
release bars and no ``--record``, so each compared its figures with its rows of ``runs/signoff.csv``.
It took 70 minutes 27 seconds: 35 for release 1.0 and 35 for release 1.1, of which under one minute
for the ECO from the patched copy to the finished database, and most of the rest for the sign-off.

The verdicts::

  SIGNOFF PASS height_engine: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS height_engine_1_1: 32 passed; not applicable: antenna, levels
  make signoff: every step passed

Release 1.0's final DEF has the sha256 of R11 and R12 (167b521b...), and release 1.1's final DEF is
byte-identical to the one of R13 (093bd76a...). The rebuilt checks of both configurations found the
committed views equal to the rebuilt ones.

.. list-table:: Own checks of the clean run
   :header-rows: 1

   * - check
     - release 1.0
     - release 1.1
   * - rule figures (trunk, padding, reserved tracks)
     - 0, 0, 0
     - 0, 0, 0
   * - ``clk`` insertion and skew at SS
     - 199.3 ps, 20.9 ps
     - 199.3 ps, 20.9 ps
   * - scan shift
     - 16 chains, 512 bits each
     - 16 chains, chain 14 of 654, 512 bits each
   * - four-state, RTL and routed netlist
     - pass
     - pass
   * - SLVT share
     - 2.77%
     - 2.77%
   * - equivalence with the RTL (equivalence checker)
     - placed netlist, in CI
     - ECO netlist against the patched RTL: EQUIVALENT

Release 1.1's sign-off also ran the four planted faults on the flag, each caught by the bench, and its
bench, coverage and mutant checks on the final patch with 11 runs: 29 of 30 and 19 of 20 mutants, the
two survivors of release 1.0, and gatesim passed 22 of 22 runs on the patched synthesized netlist and
the ECO netlist. Its record check compared 17 figures with the rows that R13 wrote, and its frozen
check and goals gave the figures of R13: 116 cells added, 1 removed, 0 moved, 0 resized, 248 nets
routed again. Its timing, drop and power equal R13's (setup +94.3, +248.9 and +317.7 ps at SS, TT and
FF; hold +20.3 ps at SS and +3.3 ps at FF; 1.39% and 1.55% of drop; 64.3 mW).

Both lock checks compared the project with the locked limits and the locked RTL and memory models, and
found nothing missing or changed.
