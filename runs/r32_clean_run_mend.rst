R32: releases 1.0 to 3.0 with the crossing mend, clean run
==========================================================

A clean checkout of commit 2480b0c ran ``make signoff THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release``
from an empty build folder. It took 102 min 10 s (peak resident memory 11.5 GB) and ended with "make signoff: every
step passed". The verdicts::

  SIGNOFF PASS height_engine: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS height_engine_1_1: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS height_engine_1_2: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS height_engine_1ghz: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS height_engine_2_1: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS height_engine_k4: 31 passed; not applicable: frozen, antenna, levels

Every record check compared its rows (17 or 18 of 17 or 18 passed), so none wrote rows. Release 3.1's copy
tests ran (``r31_check``, bench 16 of 16) and its change was not made, as ``make signoff`` intends.

Release 2.1's clock check
-------------------------

Before this run, release 2.1's own clock check failed on release 2.0's layout with the mend: 7 of 19 clock
figure lines of ``make r21_layout_checks`` differed from release 2.0's by 0.1 ps (R31, and again on this
machine from an empty build folder). The extraction showed the cause. Of the change's 36 routed nets, 21 are
release 2.0's nets routed again as a whole. They ran beside clock wires (``spare_14_8_scan`` on the M6 track
next to ``clknet_leaf_149_clk``, 1.8 fF of coupling) and crossed them on the layers just above and below, 283
times against 128 by the same nets in release 2.0.

Three attempts were made, each a full ``make r21_layout_checks`` on release 2.0's layout:

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - three tracks closed to the changed nets beside every clock wire on its own layer, as release 3.1's
       layout does
     - 2 of 19 lines differ by 0.1 ps (earliest sink at SS, 175.2 against 175.1 ps), from crossings of the
       root and trunk nets on M6 and M7
   * - the same, and each clock wire's footprint, widened by one track, closed on the layers just above and
       below
     - the router cannot reach 15 pins walled in on M2 and M3, and the round stops
   * - the same with the neighbouring layers closed from M4 up only
     - all 19 lines equal release 2.0's; crossings on neighbouring layers fall to 125

The third is kept (``ECO_CLOCK_HALO=3 ECO_CLOCK_CROSS=1 ECO_CLOCK_CROSS_FROM=M4`` in
``eco/release_2_1.mk``). In the same work the second round's stamp was found to miss the round scripts and
their settings, so that a change of them could leave a stale layout; it now holds the first round's stamp.

The equality holds at the 0.1 ps that the check prints, not in the extraction beneath it. Against release
2.0's SS parasitics, 47 clock nets still differ by more than 0.01 aF: by up to 0.37 fF in one coupling
(``clknet_leaf_2__10362_`` to ``net1349``), and the total of that net falls by 0.21 fF. The nearest changed
wires are crossings on M2 and M3, which stay open for pin access, and wires two or more layers away.

Figures that changed
--------------------

Releases 1.0, 1.1, 1.2, 2.0 and 3.0 have the final DEFs of R31, byte for byte, and their sign-off figures
equal R31's. Release 2.1 has a new layout:

.. list-table::
   :header-rows: 1

   * - release 2.1
     - R31
     - R32
   * - final DEF (sha256)
     - in R31's record
     - 24b7236e...
   * - setup at SS
     - +29.2 ps
     - +29.9 ps
   * - hold at FF
     - +9.0 ps
     - +9.0 ps
   * - wire length
     - 262,889 um
     - 262,935 um
   * - clock figures against release 2.0's
     - 7 of 19 lines differ
     - 19 of 19 equal

Release 2.1's Liberty views were renewed from this layout before the run (commit 2480b0c), since sign-off's
``rebuilt`` check failed on the former ones. Its record check compared 17 of 17 figures with R31's rows and
passed.

Own steps
---------

Every own step passed. Those that R31 did not reach in its final chain:

.. list-table::
   :header-rows: 1

   * - check
     - R32
   * - release 2.1's layout checks (``make r21_layout_checks``)
     - every check passed; clock figures 19 of 19 equal release 2.0's
   * - release 3.0's memory-input hold at FF (``make k4_memory_hold``)
     - 416 pins timed, worst 24.20 ps (``smoother.odd_buffer.memory/wdata_in[45]``) against 20 ps, an
       estimate on the typical-only memory views
   * - release 3.0's timing by unit (``make k4_timing``)
     - 1,772 ends under 250 ps, none missing, worst 45.99 ps, from ``m_axis_tready``
   * - release 3.1's copy tests (``make r31_check``)
     - model tests, case comparison and bench passed

The memory-input hold of releases 1.2, 2.0 and 2.1 was 24.89, 28.24 and 28.24 ps, and every equivalence proof
of a routed netlist ended EQUIVALENT.

An earlier attempt at this run, from the same commit and an empty build folder, failed ``eco_test`` and
``r21_test`` because pytest was not yet installed on this machine. Every sign-off in it passed. pytest was then
installed, as ``.ci/run`` installs it, and the run above was made from a new clone. A fresh-clone ``.ci/run``
with an empty HOME at commit 2480b0c passed (exit 0) in 568 s.
