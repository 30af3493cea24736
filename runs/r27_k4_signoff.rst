R27: release 3.0, sign-off and own checks of the derivative
===========================================================

The layout of R26, attempt 5 (``make k4_gds THREADS=4`` and ``make k4_release_views`` on the tree of commit
aec628f with the settings and patches of the release commit), was judged by ``signoff run
signoff/height_engine_k4.toml --record -j 12`` (the command of ``make k4_signoff``), which took 28 min 53 s,
and by ``make k4_layout_checks``, ``make k4_equiv``, ``make k4_memory_hold`` and ``make k4_timing``. The
verdict::

  SIGNOFF PASS height_engine_k4: 30 passed; not applicable: frozen, antenna, levels, record

That run wrote the rows of ``height_engine_k4`` into ``runs/signoff.csv``. The configuration freezes
nothing, since the derivative is a new base. Figures at the memories rest on their typical-only views and
stated powers, and are estimates.

.. list-table:: Sign-off figures (``build/k4/signoff/report.json``)
   :header-rows: 1

   * - figure
     - release 3.0
     - goal or limit
   * - setup, func, SS / TT / FF
     - +102.87 / +245.92 / +327.11 ps
     - at least +10 ps at SS
   * - hold, func and shift, FF / SS
     - +9.21 / +22.72 ps, both modes
     - at least +6 ps at FF
   * - shift setup at SS
     - +1,004.2 ps
     - not negative
   * - static drop, VDD / VSS
     - 1.02% (7.15 mV) / 1.08% (7.58 mV), both at ``smoother.odd_buffer.memory``
     - at most 1.55% (goal), 2.5% (limit)
   * - power at TT on the workload: all / memories / standard cells
     - 57.263 / 40.814 / 16.449 mW
     - standard cells at most 16.646 mW
   * - die area
     - 44,897.1 um2
     - at most 45,700 um2
   * - throughput, latency (bench ``workload``)
     - 65,536 cycles a profile, 2,367 cycles
     - 65,536, at most 3,300
   * - synthesized cells (sign-off's count), placed cells
     - 33,365, 38,519
     - at most 100,000
   * - port skew of ``clk`` at SS, clock slew at TT
     - 20.5 ps, 40.7 ps
     - at most 62.5 ps, 60 ps
   * - coverage, lines / branches
     - 99.92% (1,221 of 1,222) / 99.2% (496 of 500)
     - at least 90%
   * - mutants, all / control
     - 28 of 30 / 18 of 20
     - at least 85% / 70%
   * - planted faults
     - 5 of 5 fail the bench
     - each must fail

The four surviving mutants are listed in the open items: the sorter's ``sorted_count[8]`` inverted and
``sorted_strength[79]`` (bit 19 of the fourth entry's strength) held at 0 (``candidate_sorter.sv`` line 113),
the ring's commit test inverted in the logic of ``ring.refused`` (``register_ring.sv`` line 97), and the
pixel reset held off ``path_cost.stage4_valid`` (``path_cost_unit.sv`` line 295). No bench run was added
for them; the bench holds the sign-off command's maximum of 12 runs, and a changed generator would change the
frames that the case comparison holds equal to release 2.1's.

A sixth planted fault, ``tests/cases/fault_k4_topk_last_tie.patch`` (the last entry of the top-four list
loses a tie to a new group of equal strength), passes the bench: it changes the candidates of 322 window-rows
of ``corners``, but none of those candidates lies on a chosen path, so no beat changes. It is kept as a miss
and is not listed under ``[[fault]]``.

The project's own checks all passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - rule figures
     - trunk wire outside M5 to M7 0, padding violations 0, shapes on reserved tracks 0
   * - clock figures at SS / TT / FF (``clock_corners``)
     - ``clk``: 9,363 sinks, insertion 279.8 / 197.6 / 155.7 ps, skew 53.9 / 34.0 / 26.7 ps; ``ring_clk``: 244
       sinks, insertion 151.3 / 107.7 / 83.3 ps, skew 13.4 / 11.1 / 10.2 ps
   * - scan shift
     - 16 chains (15 of 623 or 624, chain 15 of 244 in the ring domain), 512 bits each, no mismatch
   * - four-state
     - no control output unknown after reset, on the RTL (also from random start seeds 1 to 4) and the routed
       netlist
   * - Vt mix
     - SLVT 2.75% of the instances (limit 28%)
   * - utilization, floorplan check
     - 52.96% of the fixed core (53 +- 1); outline, die area, macros, halos, pins, chains and three M8 crossings
       of each supply at each line buffer
   * - spare report
     - 30 groups, 360 cells (0.94%), every group with its mix and ties, its flip-flops on chains; largest
       distance from a logic cell 36.8 um (limit 50 um)
   * - equivalence of the routed netlist with the synthesis
     - EQUIVALENT
   * - memory-input hold at FF
     - 416 pins timed, 128 tied; worst 24.80 ps (``smoother.odd_buffer.memory/wdata_in[18]``) against 20 ps
   * - timing by unit at SS
     - 733 ends under 250 ps, worst 104.77 ps (``stream``, from ``m_axis_tready``)
