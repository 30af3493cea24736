R20: releases 1.0, 1.1, 1.2 and the 1 GHz grade, whole sign-off from a clean checkout
=====================================================================================

Commit 47a5b42 was cloned into an empty folder, and there ``make signoff THREADS=4 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--release`` built everything from an empty build folder: release 1.0 from synthesis to the
GDS with the grade's layout beside it, release 1.1 and release 1.2 as ECOs on it, and the grade's views,
own checks, equivalence proof, sign-off, memory-input hold check and timing by unit, with release 1.0's
timing at 1.0 ns. The four sign-offs had the release bars and no ``--record``, so each compared its
figures with its rows of ``runs/signoff.csv``. It took 127 minutes 22 seconds, during the first 23
minutes of which a continuous-integration run of a later commit with the same flow shared the machine.

The verdicts::

  SIGNOFF PASS height_engine: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS height_engine_1_1: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS height_engine_1_2: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS height_engine_1ghz: 31 passed; not applicable: antenna, levels, faults
  make signoff: every step passed

The grade's goals passed (7 of 7: the specification's throughput, latency and die area, and the plan's
hold of at least 6 ps at FF in both modes, setup of at least 10 ps at SS and drop of at most 1.55%), as
did its record check (17 of 17) and its frozen check against release 1.2's final DEF.

.. list-table:: Final DEFs (sha256)
   :header-rows: 1

   * - layout
     - sha256
     - the same as
   * - release 1.0
     - 167b521b...
     - R17
   * - release 1.1
     - 093bd76a...
     - R17
   * - release 1.2
     - f0267891...
     - R17
   * - 1 GHz grade
     - 6df6b202...
     - R19, attempt 3

The grade's own checks gave R19's figures: every rule figure 0, ``clk`` insertion 195.6 ps and skew
27.4 ps at SS, 16 chains shifting 512 bits, four-state passing on the RTL and the routed netlist, SLVT
2.85%, utilization 53.25%, the spare report passing (31 groups, 372 cells, 22.8 um), the routed netlist
EQUIVALENT to the grade's RTL, 24.51 ps of hold at the worst memory input at FF, and setup +38.45 ps at
the worst end by unit. ``make grade_analysis`` on the clean run's release 1.0 gave R18's figures again:
657 of 2,823 ends under 250 ps missing at 1.0 ns, the worst by 155.73 ps.
