R06: the project's own checks, each seen to fail
================================================

Each own check was run on the design and on a broken copy. The broken copies
were made in scratch folders and are not part of the repository.

.. list-table::
   :header-rows: 1

   * - check
     - on the design
     - broken copy
     - exit and flagged line
   * - scan shift (``make scan-shift``)
     - 16 chains, 512 bits each, 0 mismatches, on the placed and the routed netlist
     - chain 3 with the scan input of flop 100 tied to 0
     - 2; ``FIGURE scan_chain_3 listed 650 measured 550 bits 512 mismatches 249 unknown 0 early 100 first_miss 2 FAIL``
   * - scan shift
     -
     - chain 5 with the scan inputs of flops 200 and 400 swapped
     - 2; ``FIGURE scan_chain_5 listed 650 measured 450 ... mismatches 268 ... FAIL``
   * - four-state (``make four-state``)
     - no control output unknown after reset, RTL from X and from four random starts, and the routed netlist
     - RTL without the reset of ``m_axis_tlast``
     - 2; ``four_state: m_axis_tlast is x after pixel edge 3``
   * - four-state
     -
     - RTL without the reset of ``ring_out_valid``
     - 2; ``four_state: FAIL, the outputs depend on the start state``
   * - Vt mix (``make vt-mix``)
     - SLVT 1.52% of 49,147 cells on the routed DEF
     - a DEF with the non-scan LVT cells renamed SLVT
     - 2; ``FIGURE slvt_share_pct 40.23 limit 28.00 FAIL``
   * - utilization (``make utilization``)
     - 53.00% on the synthesized netlist
     - the placed netlist with taps given as the synthesized one
     - 2; ``utilization_pct 55.44 (target 53 +- 1.0) MISS``
   * - rule figure: trunk layers (``make rule_figures``)
     - 0 on the routed DEF
     - one segment of ``clknet_0_clk`` moved from M6 to M3
     - 1; ``FIGURE trunk wire outside M5..M7: 1 (47.956 um)``
   * - rule figure: padding
     - 0
     - an inverter moved against the right edge of a padded flip-flop
     - 1; ``FIGURE padding violations: 1``
   * - rule figure: reserved tracks
     - 0
     - an M6 wire added on a reserved track
     - 1; ``FIGURE shapes on reserved M6/M7 tracks: 1``
   * - clock figures (``make clock_figures``)
     - 204.8 ps insertion, 26.5 ps skew
     - an intermediate tree with the memories hung straight on leaf nets (a real run, not a doctored file)
     - 1; ``FIGURE clock skew: 83.3 ps (limit 80)``
   * - LEF reserved tracks (``make lef``)
     - 0 blocked on the floorplan and the routed database
     - one M7 obstruction added to the abstract
     - 1; ``reserved tracks blocked: 1``; the placed database before the grid fix also failed, with 16
       blocked M6 tracks

The scan-shift bench checks chain inversion only on even chain lengths in the
design; a copy with one flop bypassed (length 649) passed against a chain list
of 649 and failed against 650, which shows the odd-length case. The
utilization check was broken only through its netlist input. The flow's own
checks in CI (unmatched constraints, unconstrained endpoints, macro legality,
supplies) are recorded in ``ci_checks.rst``.
