R28: releases 1.0 to 3.0, clean run of the release commit
=========================================================

A clean checkout of commit f27148d, the release 3.0 commit, ran ``make signoff THREADS=4 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--release`` from an empty build folder. It took 95 min 41 s (peak resident memory 11.7 GB) and
ended with "make signoff: every step passed". The verdicts::

  SIGNOFF PASS height_engine: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS height_engine_1_1: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS height_engine_1_2: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS height_engine_1ghz: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS height_engine_2_1: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS height_engine_k4: 31 passed; not applicable: frozen, antenna, levels

The checkout stood beside the project's locked reference this time, so each lock check ran and passed, which
accounts for one check more in each count than R23 (the counts equal R20's). The derivative's count is one more
than R27's because R27 wrote the record rows and its record check was not applicable; here it compared 18 of 18
items with them.

.. list-table:: Final DEFs (sha256)
   :header-rows: 1

   * - release
     - R28
     - against
   * - 1.0
     - 167b521b...
     - byte-identical to R23's
   * - 1.1
     - 093bd76a...
     - byte-identical to R23's
   * - 1.2
     - f0267891...
     - byte-identical to R23's
   * - 2.0, the 1 GHz grade
     - 6df6b202...
     - byte-identical to R23's
   * - 2.1
     - 1649fa54...
     - byte-identical to R23's
   * - 3.0, the derivative
     - a2766431...
     - byte-identical to R27's

The derivative's sign-off gave the figures of R27: setup +102.87 ps at SS, hold +9.21 ps at FF, 65,536 cycles
a profile and a latency of 2,367 cycles, 33,365 cells at synthesis, 44,897 um2 of die, 57.263 mW in all and
16.449 mW in the standard cells, goals 8 of 8, record 18 of 18, mutants 2 of 2 items and planted faults 5 of 5.
Its own steps passed with the same figures as R27:

.. list-table::
   :header-rows: 1

   * - check
     - R28
   * - rule figures
     - trunk wire outside M5 to M7 0, padding violations 0, shapes on reserved M6/M7 tracks 0
   * - clock at SS
     - ``clk`` 9,363 sinks, insertion 279.8 ps, skew 53.9 ps; ``ring_clk`` 244 sinks, 151.3 ps, 13.4 ps
   * - scan shift, four-state
     - simulations exit 0 on the routed netlist (and the RTL for four-state)
   * - Vt mix
     - SLVT 2.75% of 38,519 cells
   * - utilization, floorplan check
     - 52.96% on the synthesized netlist; floorplan check passed at placement
   * - spare report
     - 30 groups, 360 spare cells (0.94%), largest distance 36.8 um against 50
   * - equivalence
     - routed netlist EQUIVALENT to the synthesized one
   * - memory-input hold at FF
     - 416 pins timed, worst 24.80 ps against 20 ps
   * - timing by unit
     - 733 ends under 250 ps, worst path from ``m_axis_tready`` +104.77 ps
   * - port arcs at SS
     - ``m_axis_tvalid`` 461.5 ps (release 2.1: 298.2 ps)

A fresh-clone ``.ci/run`` with an empty HOME at commit ee15451 ran beside this run and passed (exit 0) in
6 min 23 s.
