R08: make signoff, SIGNOFF PASS
===============================

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` ran on the tree of commit
0744ed3 (the design, flow, constraints and sign-off configuration are the same
at every later commit). It rebuilt the layout from the grid stage on (the grid
fix of R07 and the router hook of R04), wrote the views, measured the rule and
clock figures, ran the whole sign-off in both modes at SS, TT and FF, and then
the project's own checks. It took 62 minutes, 58 of them in the sign-off
command, with a clean-clone CI run beside it.

The verdict::

  SIGNOFF PASS height_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  make signoff: every step passed

The record check is not applicable in the run that writes ``runs/signoff.csv``;
later whole runs compare their main figures with that file.

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, func, SS / TT / FF
     - +95.1 / +277.6 / +346.4 ps
     - not negative
   * - setup slack, shift, SS
     - +1,061.6 ps
     - not negative
   * - hold slack, func, SS / FF (shift FF)
     - +33.6 / +10.6 (+10.6) ps
     - not negative
   * - clk latency (mean arrival) and skew, SS
     - 186.6 ps, 24.9 ps
     -
   * - clock slew, port skew
     - 33.5 ps, 6.0 ps
     - 60 ps, 30 ps
   * - static drop, VDD / VSS
     - 1.40% (9.78 mV) / 1.56% (10.94 mV)
     - 2.5%
   * - power on the workload, TT
     - 65.1 mW
     -
   * - placed cells, cell area
     - 49,147, 7,253.6 um2
     -
   * - utilization (cells, taps and macros over the core)
     - 57.2%
     -
   * - DRC violations, router violations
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
  FIGURE clock insertion delay: 208.0 ps (limit 350)
  FIGURE clock skew: 27.9 ps (limit 80)
  scan_shift: PASS, 16 chains, 512 bits each
  four_state: PASS, the same outputs from an unknown start and from random start seeds 1 2 3 4
  four_state: PASS, no control output unknown after reset      (routed netlist)
  FIGURE slvt_share_pct 1.52 limit 28.00 PASS
  utilization_pct                    53.00 (target 53 +- 1.0)

Figures that depend on the memories (their paths, power and the drop) rest on
typical-only memory models and the stated macro powers, so they are estimates.
ASAP7 has no LVS deck: the sign-off traced the GDS's metal and vias to the
cells' pins and extracted no device, and it took the memories as black boxes
with no layout.
