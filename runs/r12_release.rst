R12: release 1.0, whole sign-off from a clean checkout
=====================================================

Commit f3b33b9 was cloned into an empty folder, and there, with an empty home folder,
``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` built everything from an empty build
folder: synthesis, the layout through the ECO stage to the GDS, the views, the rule and clock figures,
the whole sign-off with the release bars in both modes at SS, TT and FF, and the project's own checks.
It took 37 minutes 36 seconds, about 5 of them for the layout. The run was not given ``--record``, so the
record check compared its figures with ``runs/signoff.csv`` of R11.

The verdict::

  SIGNOFF PASS height_engine: 30 passed; not applicable: frozen, antenna, levels, faults
  make signoff: every step passed

The report marks the run as a release run with nothing open: ``signoff/pending`` does not exist and no
check failed. The four checks that were not applicable had nothing to judge: the kit has no antenna
rules, the configuration freezes nothing, the block holds no hardened block, and no fault is listed.

The layout is the one of R11: the final DEF written by the clean build has the same sha256 as the one in
the working folder (167b521b...). The record check passed its 17 items, every figure equal to R11's, and
the rebuilt check found the committed LEF equal to the rebuilt one and 0 differing entries in each of the
three Liberty models.

.. list-table:: Figures of release 1.0
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, func, SS / TT / FF
     - +94.3 / +260.2 / +326.8 ps
     - not negative
   * - setup slack, shift, SS
     - +1,058.3 ps
     - not negative
   * - hold slack, func and shift, SS / FF
     - +20.3 / +3.3 ps
     - not negative
   * - clock latency (mean arrival) and skew, SS
     - 179.9 ps, 16.5 ps
     -
   * - static drop, VDD / VSS
     - 1.39% / 1.55%
     - 2.5%
   * - power on the workload, TT
     - 64.3 mW
     -
   * - placed cells, cell area
     - 40,031, 6,555.1 um2
     -
   * - die area
     - 51,985.7 um2
     - goal: at most 51,986
   * - DRC and router violations
     - 0, 0
     - 0
   * - coverage, lines / branches
     - 99.9% / 99.2%
     - 90%
   * - mutants, all / control
     - 96.7% / 95.0%
     - 85% / 70%

The project's own checks in the same run::

  reserved tracks blocked: 0
  FIGURE trunk wire outside M5..M7: 0 (0.000 um)
  FIGURE padding violations: 0
  FIGURE shapes on reserved M6/M7 tracks: 0
  FIGURE clock insertion delay: 199.3 ps (limit 350)
  FIGURE clock skew: 20.9 ps (limit 80)
  clock_corners: SS clk: 9760 sinks (10 memory pins), insertion min 178.4 mean 184.0 max 199.3 ps, skew 20.9 ps
  clock_corners: FF clk: 9760 sinks (10 memory pins), insertion min 105.8 mean 112.6 max 123.2 ps, skew 17.5 ps
  scan_shift: PASS, 16 chains, 512 bits each
  four_state: PASS, no control output unknown after reset
  four_state: PASS, the same outputs from an unknown start and from random start seeds 1 2 3 4
  four_state: PASS, no control output unknown after reset      (routed netlist)
  FIGURE slvt_share_pct 2.77 limit 28.00 PASS
  utilization_pct                    53.00 (target 53 +- 1.0)

The worst setup and hold paths are those of R11, with the same slacks.

Figures that involve the memories (their paths, the hold at their pins, the power and the drop) rest on
typical-only memory models and the stated macro powers, so they are estimates. ASAP7 has no LVS deck: the
sign-off traced the GDS's metal and vias to the cells' pins and extracted no device, and it took the
memories as black boxes with no layout.
