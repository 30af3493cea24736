R04: first routed layout and the first whole sign-off
=====================================================

``make back_end views`` built the block from a clean build folder to a routed,
filled GDS in 4 minutes 35 seconds on four threads (commit "Clock trees,
routing, finish and GDS"). The memories' clock pins were taken off the clock
nets before the tree and hung on the register tree, and hold was repaired at SS
and FF. Global routing left 2 tracks of overflow on 2 gcell edges after its
repair (213 before), which detailed routing resolved: its last iteration
reported 0 violations and the finish stage 0 router markers.

The rule figures on that database::

  FIGURE trunk wire outside M5..M7: 2 (4.986 um)
  FIGURE padding violations: 0
  FIGURE shapes on reserved M6/M7 tracks: 0

The two trunk wires were clock escapes on M3 (1.78 and 3.20 um). The global
router's clock layer range covers only nets that reach no register clock pin,
so the net into the output stream's clock gate was routed as a signal net, and
one short buffer-to-buffer hop dropped to M3 inside its guides. The fix holds
every trunk net to M5 to M7 by the router's per-net layer range before global
routing (commit "Global routing lists the clock trunk nets and applies the
router hook"), which gave 0 on a rebuilt layout with timing, DRC and the clock
figures unchanged.

The whole sign-off (``signoff run signoff/height_engine.toml``, eight jobs,
31 minutes 52 seconds) on the layout with the two trunk escapes::

  FAIL  ir           0 of 2 items passed, 1492 s
          fail drop/VDD: 7.1756 % (at most 2.5), 50.2 mV at smoother.even_buffer.memory (23.08, 188.88)
          fail drop/VSS: 7.519 % (at most 2.5), 52.6 mV at smoother.even_buffer.memory (23.08, 188.88)
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for height_engine: run once with --record, and commit it
  SIGNOFF FAIL height_engine (not signed off): 27 passed; failed: ir, record;
          not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, among them slack, clocks, electrical, sdc,
constrained, crossings, equiv, rtl, gatesim, coverage, mutants, routing, grid,
macros, drc and lvs (ASAP7 has no LVS deck, so the GDS's metal was traced to the
cells' pins).

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +96.5 / +288.6 / +353.5 ps
   * - hold slack, func and shift, SS / TT / FF
     - +30.5 / +15.6 / +8.6 ps
   * - setup slack, shift, SS
     - +1,059 ps
   * - clk latency (mean arrival) and skew at SS
     - 185.2 ps, 25.5 ps
   * - clock slew
     - 33.5 ps
   * - port skew
     - 4.8 ps
   * - placed cells (no fill or taps)
     - 49,385, 7,272.5 um2
   * - utilization (cells, taps and macros over the core)
     - 57.2%
   * - wire length
     - 269,817 um
   * - power at TT on the workload (macro power estimated)
     - 65.1 mW
   * - static drop, VDD / VSS
     - 7.18% / 7.52%
   * - coverage, lines / branches
     - 99.9% / 99.2%

The clock figures of the project's own script on the same database were 204.8 ps
of insertion delay and 26.5 ps of skew at SS over all 9,760 sinks, the ten
memory clock pins included (limits 350 and 80 ps).

The drop and the record are the next work. Power and drop rest on typical-only
memory models and the stated macro powers, so they are estimates.
