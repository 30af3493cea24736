R22: release 2.1, sign-off and own checks of the metal-only change
===================================================================

The layout of R21 (built by ``make r21_layout`` and ``make r21_release_views`` from commit ed5afba with
eight threads; the layout stage run again with four threads gave a byte-identical spliced DEF) was judged
by ``make r21_signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12``, which took 27 min 17 s, and by
``make r21_layout_checks``, ``make r21_equiv``, ``make r21_memory_hold`` and ``make r21_timing``. The
verdict::

  SIGNOFF PASS height_engine_2_1: 31 passed; not applicable: antenna, levels, record

That run wrote the rows of ``height_engine_2_1`` into ``runs/signoff.csv``. Release 2.0's figures are
R19's.

.. list-table:: Sign-off figures (``build/release_2_1/signoff/report.json``)
   :header-rows: 1

   * - figure
     - release 2.0 (R19)
     - release 2.1
     - goal
   * - cells added, removed, moved, resized
     - n/a
     - 0, 0, 0, 0
     - at most 0 each
   * - nets routed again
     - n/a
     - 38
     - at most 41 (38 planned, with 10%)
   * - frozen: base layers, clock tree, pins, pin order, outline; V7, M8, V8, M9
     - n/a
     - 0 changes in each
     - 0
   * - setup, func, SS / TT / FF
     - +40.8 / +124.0 / +168.3 ps
     - +40.97 / +123.46 / +168.33 ps
     - at least +10 ps at SS
   * - hold, func and shift, FF / SS
     - +8.4 / +27.6 ps
     - +8.40 / +27.64 ps, both modes
     - at least +6 ps at FF in both modes
   * - static drop, VDD / VSS
     - 1.19% / 1.35%
     - 1.19% / 1.35%
     - at most 1.55%
   * - power at TT on the workload, total / standard cells
     - 80.50 / 22.490 mW
     - 80.50 / 22.490 mW
     - none
   * - mutants, all / control
     - 29 of 30, 19 of 20 (release 1.1's design)
     - 29 of 30, 19 of 20 (release 2.1's design)
     - at least 85% / 70%
   * - planted faults on the flag
     - n/a
     - 8 of 8 fail the bench
     - each fails
   * - coverage, lines / branches
     - 99.9% / 99.2%
     - 99.92% / 99.20%
     - at least 90%
   * - bench on the routed netlist (gatesim)
     - 22 of 22
     - 24 of 24, with the new run ``temporal``
     - pass
   * - rule figures, DRC, router markers
     - 0
     - 0
     - 0

The planted faults stand in for mutants on the new logic: no mutant of the draw lands on the flag's four
flip-flops or on bit 53. Each fault (the backtrack copy loaded a frame late or never, temporal_on tapped
from the wrong frame, the job register of the wrong half, the current copy not loaded on select, the
flag's polarity, its source, and bit 53 loaded while a beat is offered) fails the bench. The survivors are
release 2.0's two (a stuck bit of the candidate sorter's strength and an inverted commit address in the
register ring).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equivalence of the routed netlist with the copy's RTL (``make r21_equiv``)
     - EQUIVALENT, with the plan's four spare flip-flops named as the new registers in the compared copy;
       without the names the job ended INCONCLUSIVE (no relation between the registers found). Sign-off's own
       equiv against the copy's synthesis passed without them.
   * - masks (``make r21_masks``)
     - every base layer (well, fin, Gate, GCut, Active, the selects, LIG, LISD, V0 and the pin and marker
       layers) and V7, M8, V8, M9 identical; M1 identical; 12 masks to make again: M2, V1, V2, M3, V3, M4,
       V4, M5, V5, M6, V6, M7 (228 s)
   * - spares after the change (``make r21_spares``)
     - 15 gates and 4 flip-flops used in groups 11 to 14, no hold cell; left: 58 flip-flops, 31 INV, 31 BUF,
       28 NAND2, 28 NOR2, 29 AOI21, 28 OAI21, 27 XOR2, 31 hold cells; every unused spare tied as in release
       2.0, no cell changed master or place; the gate that held bit 53 at 0 (``_41023_``) tied to group 14's
       low net
   * - clock figures (``make r21_layout_checks``)
     - all 19 lines equal release 2.0's: ``clk`` 9,826 sinks, insertion 168.2 to 195.6 ps and skew 27.4 ps at
       SS, 146.7 ps at TT and 119.8 ps at FF at most; ``ring_clk`` 85.2 ps at SS
   * - rule figures
     - trunk wire outside M5 to M7 0, padding violations 0, shapes on reserved M6/M7 tracks 0
   * - scan shift
     - 16 chains (15 of 654 or 655, one of 244) shift 512 bits, 0 mismatches
   * - four-state
     - RTL: no control output unknown after reset, the same outputs from an unknown start and four random
       ones; routed netlist: no control output unknown after reset
   * - Vt mix
     - SLVT 2.85% (own limit 10%)
   * - memory-input hold at FF on sign-off's parasitics (``make r21_memory_hold``)
     - 468 pins, worst 24.51 ps at ``slots.slot[1].memory.memory/wd_in[7]``, against the 20 ps margin (an
       estimate: the memories' views are typical only)
   * - timing by unit at SS (``make r21_timing``, on sign-off's parasitics)
     - worst 38.45 ps in the output unit, on the path from ``m_axis_tready``, as release 2.0's; each unit's
       worst within 0.1 ps of release 2.0's. Bit 53's D pin reads 67.52 ps (114.23 ps in release 2.0, where it
       loads 0), bit 54's 82.29 ps (87.39 ps); two more ends are under 250 ps, the D pins of the spare
       flip-flops ``spare_13_5`` and ``spare_14_8``
   * - port arcs (``make r21_timing``)
     - clock to ``m_axis_tdata[53]`` 263.0 / 193.4 / 155.7 ps at SS / TT / FF (release 2.0: 266.6 / 195.6 /
       157.5 ps); ``m_axis_tready`` setup and hold 98.2 and 57.3 ps at SS (98.3 and 57.3 ps)
   * - views
     - the LEF abstract holds release 2.0's pins, shapes and obstructions, in another order; the Liberty
       models differ in the arcs above

The sign-off's worst setup end and worst hold end are release 2.0's: the change's paths are not among the
block's worst. The new path from ``m_axis_tready`` to bit 53 has 71.37 ps of setup slack at SS on the
flow's extraction (R21).

What was not run
----------------

- The timing of release 2.1 in the chip: a top balanced to release 2.0's views takes release 2.1's
  unchanged clock figures, but the top was not timed with release 2.1's views.
- The memory-input margin rests on the kit flip-flop analogy of release 1.2, as for release 2.0.
- G1.1 of the grade's review stays without a bench run; release 2.1 leaves that logic as release 2.0's.
