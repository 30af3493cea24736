Runs
====

Each run that decided something has a record beside this table. Timing is at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 40 ps setup uncertainty.
Area is standard-cell plus macro area in um2 at the stage reached.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - R01
     - synthesis, K = 4 and K = 5
     - +1 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 22,391 / 26,047
     - r01_sizing.rst
   * - R02
     - detailed placement, ideal clocks
     - +87.9
     - 0
     - -8.4
     - not routed
     - not routed
     - 27,465
     - r02_first_placement.rst
   * - R03
     - bench and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r03_mutants.rst
   * - R04
     - routed GDS, whole sign-off
     - +96.5
     - 0
     - +8.6 (FF)
     - 2 tracks after global-route repair, 0 after detailed routing
     - 0 router markers, 0 DRC violations
     - 28,063 (7,273 cells, 20,790 macros)
     - r04_first_signoff.rst
   * - R05
     - RTL freeze
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 26,256 synthesized
     - r05_rtl_freeze.rst
   * - R06
     - own checks on the placed and routed design
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r06_own_checks.rst
   * - R07
     - grid fix, power and drop checks
     - +95.1
     - 0
     - +10.6 (FF)
     - n/a
     - 0 router violations
     - n/a
     - r07_static_drop.rst
   * - R08
     - make signoff, SIGNOFF PASS
     - +95.1
     - 0
     - +10.6 (FF)
     - 0 after detailed routing
     - 0
     - 28,044 (7,254 cells, 20,790 macros)
     - r08_signoff_pass.rst
   * - R09
     - hold repair at its cause, ECO stage (trial builds and the final flow)
     - +85.98 (flow)
     - 0
     - +5.21 (FF, flow)
     - n/a
     - 0 router markers
     - n/a
     - r09_hold_repair.rst
   * - R10
     - global routing, line buffers in a step
     - n/a
     - n/a
     - n/a
     - 0 after 3 rounds (873 tracks on 632 edges in the first routes)
     - n/a
     - n/a
     - r10_global_route.rst
   * - R11
     - make signoff --record, SIGNOFF PASS
     - +94.3
     - 0
     - +3.3 (FF)
     - 0
     - 0
     - 27,345 (6,555 cells, 20,790 macros)
     - r11_signoff_record.rst
   * - R12
     - release 1.0: clean checkout, make signoff --release, SIGNOFF PASS
     - +94.3
     - 0
     - +3.3 (FF)
     - 0
     - 0
     - 27,345 (6,555 cells, 20,790 macros)
     - r12_release.rst
   * - R13
     - release 1.1: ECO on R12's routed database, make eco_signoff --record, SIGNOFF PASS
     - +94.3
     - 0
     - +3.3 (FF)
     - not printed by the incremental route
     - 0
     - 27,358 (6,568 cells, 20,790 macros)
     - r13_release_1_1_eco.rst
   * - R14
     - releases 1.0 and 1.1: clean checkout, make signoff --release, SIGNOFF PASS for both
     - +94.3
     - 0
     - +3.3 (FF)
     - 0 (release 1.0)
     - 0
     - 27,358 (6,568 cells, 20,790 macros)
     - r14_release_clean_run.rst
   * - R15
     - release 1.2: power and slack analysis of release 1.1
     - +86.0 (flow)
     - 0
     - +5.2 (FF, flow)
     - n/a
     - n/a
     - n/a
     - r15_power_analysis.rst
   * - R16
     - release 1.2: threshold swaps, BUFx10 clock leaves and memory-input hold cells on release 1.1, make power_signoff --record; every check but three goals passed (16.646 mW)
     - +17.9
     - 0
     - +3.65 (FF)
     - not printed by the incremental route
     - 0
     - 27,352 (6,562 cells, 20,790 macros)
     - r16_release_1_2_power.rst
   * - R17
     - releases 1.0, 1.1 and 1.2: clean checkout, make signoff --release, SIGNOFF PASS for all three
     - +17.9 (release 1.2)
     - 0
     - +3.65 (FF, release 1.2)
     - 0 (release 1.0)
     - 0
     - 27,352 (6,562 cells, 20,790 macros)
     - r17_release_1_2_clean_run.rst
   * - R18
     - 1 GHz grade: release 1.0's layout timed at 1.0 ns, synthesis at 1.0 ns, a trial layout
     - -155.7 (release 1.0 at 1.0 ns)
     - n/a
     - n/a
     - n/a
     - n/a
     - 26,173 (synthesis)
     - r18_grade_analysis.rst
   * - R19
     - 1 GHz grade: three layouts with spare groups; make grade_signoff --record on the third, SIGNOFF PASS
     - +40.8
     - 0
     - +8.4 (FF)
     - 0 after 5 congestion rounds
     - 0
     - 27,608 (6,818 cells, 20,790 macros)
     - r19_grade_layout.rst
   * - R20
     - releases 1.0, 1.1, 1.2 and the 1 GHz grade: clean checkout, make signoff --release, SIGNOFF PASS for all four
     - +40.8 (grade)
     - 0
     - +8.4 (FF, grade)
     - 0 after 5 congestion rounds (grade)
     - 0
     - 27,608 (6,818 cells, 20,790 macros; grade)
     - r20_grade_clean_run.rst
   * - R21
     - release 2.1: the plan (changed registers, taps, gates per register, spare cells) and the metal-only change on release 2.0's routed database, two rounds
     - +37.52 (flow's extraction); new paths +71.37
     - 0
     - +9.06 (FF, flow's extraction)
     - changed nets alone
     - 0 router markers
     - 27,608 (6,818 cells, 20,790 macros; release 2.0's cells)
     - r21_release_2_1_plan.rst
   * - R22
     - release 2.1: make r21_signoff --record, SIGNOFF PASS; own checks, equivalence, memory-input hold, timing by unit, masks, spares
     - +41.0
     - 0
     - +8.4 (FF)
     - changed nets alone
     - 0
     - 27,608 (6,818 cells, 20,790 macros)
     - r22_release_2_1_signoff.rst
   * - R23
     - releases 1.0 to 2.1: clean checkout, make signoff --release, SIGNOFF PASS for all five
     - +41.0 (release 2.1)
     - 0
     - +8.4 (FF, release 2.1)
     - changed nets alone (release 2.1)
     - 0
     - 27,608 (6,818 cells, 20,790 macros; release 2.1)
     - r23_release_2_1_clean_run.rst
   * - R24
     - synthesis of the derivative, K = 4
     - +0 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 22,575 (5,172 cells, 17,403 macros)
     - r24_k4_sizing.rst
   * - R25
     - derivative: two memory arrangements to global routing
     - +65.6 (row), +51.2 (split), global routing
     - 0
     - n/a
     - 1,831 then 0 after 1 round (row); 3,393 then 0 after 4 (split)
     - n/a
     - n/a
     - r25_k4_floorplan.rst
   * - R26
     - derivative: five layouts to GDS, sign-off slack, electrical and power
     - +102.9 (attempt 5)
     - 0
     - +9.2 (FF, attempt 5)
     - 0 after 1 round
     - 0
     - n/a
     - r26_k4_layout.rst
   * - R27
     - release 3.0: whole sign-off, SIGNOFF PASS, and own checks
     - +102.9
     - 0
     - +9.2 (FF)
     - 0 after 1 round
     - 0
     - 23,702 (6,299 cells, 17,403 macros)
     - r27_k4_signoff.rst
   * - R28
     - releases 1.0 to 3.0: clean checkout, make signoff --release, SIGNOFF PASS for all six
     - +102.9 (release 3.0)
     - 0
     - +9.2 (FF, release 3.0)
     - 0 after 1 round (release 3.0)
     - 0
     - 23,702 (6,299 cells, 17,403 macros; release 3.0)
     - r28_k4_clean_run.rst
   * - R29
     - release 3.1 plan: 34 spare gates, 9 spare flip-flops, 74 nets
     - +85.4 (estimate, new paths)
     - n/a
     - n/a
     - n/a
     - n/a
     - 23,702 (unchanged)
     - r29_release_3_1_plan.rst
   * - R30
     - release 3.1: metal-only change routed, SIGNOFF FAIL on the goal of 73 rerouted nets (74)
     - +68.4
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 23,702 (unchanged)
     - r30_release_3_1_signoff.rst
   * - R31
     - the crossing mend: releases 1.0 to 3.0 laid out and signed off again
     - +57.3 (release 1.0)
     - 0
     - +3.7 (FF, release 1.0, an estimate)
     - 0 after 3 rounds (release 1.0)
     - 0
     - 27,337 (6,547 cells, 20,790 macros; release 1.0)
     - r31_crossing_mend.rst
   * - R32
     - clean run of the layouts with the crossing mend: releases 1.0 to 3.0 signed off
     - +57.3 (release 1.0)
     - 0
     - +3.7 (FF, release 1.0, an estimate)
     - 0 after 3 rounds (release 1.0)
     - 0
     - 27,337 (6,547 cells, 20,790 macros; release 1.0)
     - r32_clean_run_mend.rst
