Releases
========

Release 1.0 is the base block, the height engine at K = 5 with eight macros at 800 MHz. Every later release
is built by make from release 1.0's tree and signed off as a level of its own, and ``make signoff`` rebuilds
them all in order. Release 1.1 adds a fusion-conflict flag as an ECO on release 1.0's routed database, and
release 1.2 recovers standard-cell power on release 1.1's. Release 2.0 is a 1 GHz grade of the same block, a
layout of its own with the same outline, pins and function, and release 2.1 adds a no-temporal-reference flag
to release 2.0 in metal only, on its spare cells. Release 3.0 is a derivative at K = 4, the planned value,
with seven macros and release 2.1's function at 800 MHz, in an outline of its own.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - sign-off configuration
     - figures
     - clean run
   * - 1.0
     - f3b33b9
     - ``signoff/height_engine.toml``
     - R11
     - R12
   * - 1.1
     - ae2c2db
     - ``signoff/height_engine_1_1.toml``
     - R13
     - R14
   * - 1.2
     - a006b81
     - ``signoff/height_engine_1_2.toml``
     - R16
     - R17
   * - 2.0, the 1 GHz grade
     - 47a5b42
     - ``signoff/height_engine_1ghz.toml``
     - R19
     - R20
   * - 2.1
     - b6d988d
     - ``signoff/height_engine_2_1.toml``
     - R22
     - R23
   * - 3.0, the four-candidate derivative
     - f27148d
     - ``signoff/height_engine_k4.toml``
     - R27
     - R28

Every level's final DEF comes from the RTL with the crossing mend, whose handshake the specification gives
(Configuration): ``make signoff`` lays out releases 1.0, 2.0 and 3.0 from it and makes releases 1.1, 1.2 and
2.1 by their ECO scripts on those layouts. The commits in the table hold each release as it was first signed
off, on layouts from the RTL before the mend, and the figures below are theirs unless a row says otherwise.
Clean run R32 signed off the layouts of today's tree at every level.

Runs are named as in the runs table, beside which each run's record lies. Each clean run is a clean checkout
of the release commit, on which ``make signoff SIGNOFF_FLAGS=--release`` rebuilt that release and every
earlier one from an empty build folder.

Targets and results
-------------------

The table holds the figures of every release against the specification.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.0
     - release 1.1
     - release 1.2
     - 1 GHz grade (R19)
     - release 2.1 (R22)
     - release 3.0, K = 4 (R27)
     - source
   * - throughput
     - 65,536 cycles per profile
     - 65,536
     - 65,536
     - 65,536
     - 65,536 (15,259 profiles/s at 1 GHz)
     - 65,536
     - 65,536
     - bench ``workload`` (``FIGURE profile_cycles``), R11, R13; R16; R19; R22; R27
   * - latency, last beat after last pixel
     - at most 3,300 cycles
     - 2,370
     - 2,370
     - 2,370
     - 2,370
     - 2,370
     - 2,367
     - bench ``workload`` (``FIGURE latency_cycles``), R11, R13; R16; R19; R22; R27
   * - pixel clock setup, func
     - 1.25 ns at SS, 40 ps uncertainty, 5% OCV
     - +94.3 ps SS, +260.2 TT, +326.8 FF
     - +94.3 ps SS, +248.9 TT, +317.7 FF
     - +17.9 ps SS, +202.1 TT, +295.7 FF (goal: at least +10 ps at each)
     - 1.0 ns at SS: +40.8 ps SS, +124.0 TT, +168.3 FF (goal: at least +10 ps at SS)
     - 1.0 ns at SS: +41.0 ps SS, +123.5 TT, +168.3 FF (goal: at least +10 ps at SS)
     - +102.9 ps SS, +245.9 TT, +327.1 FF (goal: at least +10 ps at SS)
     - sign-off R11, R13; R16; R19; R22; R27
   * - hold, func and shift
     - 10 ps uncertainty, met at SS and FF
     - +20.3 ps SS, +3.3 ps FF (estimate: the worst path ends at a memory pin)
     - the same
     - +8.7 ps SS, +3.65 ps FF at a flip-flop; memory inputs +23.1 ps at FF against a 20 ps margin (estimate)
     - +27.6 ps SS, +8.4 ps FF (goal: at least +6 ps at FF); memory inputs 24.51 ps at FF against a 20 ps margin (estimate)
     - +27.6 ps SS, +8.4 ps FF in both modes (goal: at least +6 ps at FF); memory inputs 24.51 ps at FF against a 20 ps margin (estimate)
     - +22.7 ps SS, +9.2 ps FF in both modes (goal: at least +6 ps at FF); memory inputs 24.80 ps at FF against a 20 ps margin (estimate)
     - sign-off R11, R13; R16; R19; R22; R27
   * - ring clock and shift mode
     - 20 ns; 10 ns in shift
     - shift setup +1,058.3 ps at SS; all 36 slack items pass
     - the same
     - shift setup +1,015.6 ps at SS; all 36 slack items pass
     - shift setup +792.3 ps at SS; all 36 slack items pass
     - shift setup +792.3 ps at SS; all 36 slack items pass
     - shift setup +1,004.2 ps at SS; all 36 slack items pass
     - sign-off R11, R13; R16; R19; R22; R27
   * - pixel clock tree at SS
     - insertion at most 350 ps, skew at most 80 ps
     - 199.3 ps, 20.9 ps over 9,760 sinks with the memories
     - 199.3 ps, 20.9 ps over 9,764 sinks
     - 270.1 ps, 46.2 ps over 9,764 sinks (clock network RVT, leaf buffers BUFx10)
     - 195.6 ps, 27.4 ps over 9,826 sinks
     - 195.6 ps, 27.4 ps over 9,826 sinks: release 2.0's tree, every clock figure equal
     - 279.8 ps, 53.9 ps over 9,363 sinks (built LVT, made RVT in place, BUFx10 leaves)
     - ``make clock_figures``, R11; ``make eco_layout_checks``, R13; R16; R19; R22; R27
   * - standard cells
     - about 50,000
     - 35,164 synthesized, 38,961 placed, 40,031 routed (296 clock-tree buffers, 1,152 hold cells); taps excluded
     - 40,146 routed (116 added, 1 removed)
     - 40,231 routed (85 hold cells added, 19,864 swapped to RVT, none moved)
     - 36,114 synthesized, 42,460 routed, of which 372 spare cells; taps excluded
     - 42,460 placed, as release 2.0; 15 spare gates and 4 spare flip-flops used; no cell added, removed, moved or resized (goal)
     - 33,372 synthesized, 36,017 placed, 38,519 routed (347 clock-tree buffers, 2,170 hold cells, 360 spare cells); taps excluded
     - R05, R09, R13; R16; R19; R22; R27
   * - outline
     - height 1.2 x width, 53% utilization at the freeze; die area at most 51,986 um2
     - core 203.202 x 243.810 um, die 208.602 x 249.210 um = 51,985.7 um2; 53.00% on the synthesized netlist
     - unchanged (frozen check)
     - unchanged (frozen check)
     - unchanged (frozen check against release 1.2); 53.25% on the synthesized netlist, band 53.3 +- 1
     - unchanged (frozen check against release 2.0)
     - its own: core 188.406 x 226.260 um, die 193.806 x 231.660 um = 44,897.1 um2 (at most 45,700); 52.96% on the synthesized netlist
     - sign-off goal and ``make utilization``, R11; R13; R16; R19; R22; R27
   * - halos, pin edges, macro orientation
     - 2 um; pix west, m_axis east, rest north
     - met
     - unchanged (frozen check)
     - unchanged (frozen check)
     - release 1.2's pins and pin order (frozen check); the same macro places
     - release 2.0's pins, pin order and cell places (frozen check, base layers)
     - met, pins placed anew; seven macros unrotated, line buffers at three M8 crossings of each supply
     - ``scripts/check_floorplan.py`` in CI; R13; R16; R19; R22; R27
   * - layers
     - signals M1 to M7, power M8 and M9
     - met; no signal wire on M8 or M9
     - the same
     - the same
     - the same
     - the same; the change on M2 to M7, V7, M8, V8 and M9 unchanged (frozen check)
     - met; no signal wire on M8 or M9
     - sign-off R11, R13 (routing); R16; R19; R22; R27
   * - global routing
     - no overflow when detailed routing starts
     - 0 tracks after 3 congestion rounds
     - incremental route of 235 nets
     - incremental route of 300 nets, and the repair's
     - 0 tracks after 5 congestion rounds
     - the 37 changed nets alone, every other net held as routed
     - 0 tracks after 1 congestion round
     - ``make route_global``, R10; R13; R16; R19; R22; R27
   * - SLVT share
     - at most 28% of instances
     - 2.77%
     - 2.77%
     - 1.54%
     - 2.85% (own limit 10%)
     - 2.85% (own limit 10%)
     - 2.75%
     - ``make vt-mix`` on the routed DEF, R11, R13; R16; R19; R22; R27
   * - trunk wire outside M5 to M7
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - ``make rule_figures``, R11; ``make eco_layout_checks``, R13; R16; R19; R22; R27
   * - padding violations
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - the same; R19; R22; R27
   * - shapes on reserved M6/M7 tracks
     - 0
     - 0; the LEF abstract blocks 0 of 1,789 reserved tracks
     - 0; 0 of 1,789 blocked
     - 0; the abstract equals release 1.1's
     - 0
     - 0; the abstract holds release 2.0's pins and obstructions
     - 0
     - the same, and ``make lef``; R19; R22; R27
   * - static IR drop
     - at most 2.5% per rail
     - 1.39% VDD, 1.55% VSS (estimate: stated memory powers)
     - the same
     - 1.39% VDD, 1.55% VSS (estimate)
     - 1.19% VDD, 1.35% VSS (goal: at most 1.55%; estimate)
     - 1.19% VDD, 1.35% VSS (goal: at most 1.55%; estimate)
     - 1.02% VDD, 1.08% VSS (goal: at most 1.55%; estimate)
     - sign-off R11, R13; R16; R19; R22; R27
   * - scan
     - 16 chains, chain 15 ring domain only
     - 15 chains of 650 and one of 244, all shift 512 bits
     - chain 14 of 654, all shift 512 bits
     - as release 1.1, all shift 512 bits
     - 15 chains of 654 or 655 with the spare flip-flops, one of 244; all shift 512 bits
     - release 2.0's chains and order; all shift 512 bits
     - 15 chains of 623 or 624 with the spare flip-flops, one of 244; all shift 512 bits
     - ``make scan-shift``, R11; ``make eco_layout_checks``, R13; R16; R19; R22; R27
   * - control outputs after reset
     - never unknown
     - none unknown, RTL and routed netlist
     - the same
     - the same
     - the same
     - the same
     - none unknown, RTL and routed netlist
     - ``make four-state``, R11; R13; R16; R19; R22; R27
   * - standard-cell power at TT
     - at least 5% below release 1.1 (at most 16.76 mW against the 17.645 mW of R14; at most 16.727 mW against
       the 17.607 mW of release 1.1 with the mend)
     - 17.64 mW
     - 17.645 mW
     - 16.646 mW, 5.66% below
     - 22.490 mW at 1 GHz, no target (release 1.2 scaled to 1 GHz: 20.803 mW)
     - 22.490 mW at 1 GHz, no target
     - 16.449 mW at 800 MHz (goal: at most 16.646 mW, release 1.2's)
     - sign-off R14, R16; R19; R22; R27
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 on the patched design
     - 29 of 30, 19 of 20 on release 1.1's design
     - 29 of 30, 19 of 20 on release 1.1's design
     - 29 of 30, 19 of 20 on release 2.1's design; 8 planted faults on the flag, each fails the bench
     - 28 of 30, 18 of 20 on the derivative's design; 5 planted faults on the K-dependent logic, each fails the bench
     - R03, R11, R13; R16; R19; R22; R27
   * - coverage
     - 90% of lines and branches
     - 99.9% and 99.2%
     - 99.9% and 99.2%
     - 99.9% and 99.2%
     - 99.9% and 99.2%
     - 99.9% and 99.2%
     - 99.9% and 99.2%
     - R11, R13; R16; R19; R22; R27

Figures come from the runs recorded in the runs folder, and each record names its commit. Figures that
involve the memories rest on their typical-only timing views and stated powers, so they are estimates.

Release 1.0
-----------

Release 1.0 is commit f3b33b9. It holds the RTL, the testbench and model, the constraints of both modes, the
flow from synthesis to the ECO stage and GDS, the sign-off configuration and the hand-off views. The RTL is
frozen at commit 81e3369 and the outline at core 203.202 x 243.810 um. Its layout is byte-for-byte that of
run R11, which renewed ``runs/signoff.csv``.

A clean checkout of f3b33b9 ran ``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder in 38
minutes and gave ``SIGNOFF PASS`` with nothing open (R12). The 30 checks that passed cover the ``func`` and
``shift`` modes at SS, TT and FF, and include the record check against ``runs/signoff.csv`` and the rebuilt
check of the committed views. Every own check passed. The three rule figures are zero, the clock tree is
within its limits, all 16 scan chains shift, and no control output is unknown after reset.

The LEF abstract and the Liberty models at SS, TT and FF are committed in ``views/`` and proven equal to a
fresh build by every whole sign-off. ``make views`` builds all the hand-off views from the routed database
into ``build/views/``. These are the LEF abstract, the Liberty models, the netlists, the SPEF at each corner
and the SDC of each mode. ``make gds`` builds the merged GDS, in which the memories are empty cells, and
``make release_views`` copies the abstract and the timing models into ``views/``. The integration notes are
written for the chip team and cover pins, clocks at each corner, budgets, resets, the supply grid and drop,
the reserved tracks and the use of the timing models.

.. figure:: layout_routed.png

   The routed layout. The six 2048x39 memories lie along the south edge, the logic in the L above and west
   of them, and the two line buffers in a step above the west end of the memory row. The M9 power straps
   are also shown.

.. figure:: layout_placed.png

   The placed cells of run R02.

Open items
~~~~~~~~~~

- One mutant of the draw survives: bit 19 of the fourth sorted strength held at 0, which no input reaches by
  the reason worked in R03 (not proved). The inverted COMMIT comparison in the register ring's refusal term
  fails the ``crossing`` run, whose timed write and COMMIT complete in the first ring cycle of a reload
  (R31).
- The memories have no layout in the kit and typical-only timing views. Their paths, power and the drop are
  estimates, the GDS holds them as empty cells, and LVS took them as black boxes.
- The flow needs the router hook in ``tools/`` to keep the clock trunks on M5 to M7. Without it the trunk
  figure fails.
- Releases 1.0 and 1.1 meet hold at FF by 3.3 ps, at a memory pin (R11). The ECO stage's 5 ps margin on the
  flow's extraction left that much at sign-off. Release 1.2 holds the memory inputs to 20 ps at FF, and its
  worst hold at FF, 3.65 ps, is at a flip-flop.
- Global routing still needs three congestion rounds over the western line buffer before it reaches no
  overflow (R10).

Release 1.1
-----------

Release 1.1 is commit ae2c2db. It adds the fusion-conflict flag on ``m_axis_tdata[55]``, which marks the
points where both wavelengths gave a height and the two disagree by more than the fusion tolerance. Every
other bit and the timing of every beat are those of release 1.0. Release 1.0's RTL, memory models, testbench,
model, constraints and layout flow are unchanged, and ``make signoff`` still rebuilds its layout. The change
is made in two parts, a patch that make applies to a copy of the tree and an ECO on release 1.0's routed
database:

- ``eco/release_1_1.patch`` holds the RTL, model, case generator, model tests and bench run list of release
  1.1. ``make eco_tree`` applies it to a copy in ``build/release_1_1/tree/`` and writes the copy's cases with
  its own generator and the copy's design description for sign-off. ``make eco_test`` runs the copy's model
  tests and holds its cases to release 1.0's but for bit 55 (``scripts/compare_cases.py``).
- ``make eco_synth`` synthesizes the copy, and ``make eco_cone`` finds the changed registers and their cones
  (``eco/cone.py``). ``make eco_layout`` copies the cones into release 1.0's routed database, legalizes the
  new cells with every existing cell held, clocks and stitches the new flip-flops and routes the changed nets
  (``eco/layout.tcl``). ``make eco_finish`` times the extracted wires, repairs what misses and runs the final
  checks (``eco/finish.tcl``). ``make eco_gds``, ``make eco_views``, ``make eco_layout_checks``, ``make
  eco_equiv`` and ``make eco_signoff`` follow, and ``make eco_release_views`` copies the abstract and timing
  models into ``views/release_1_1/``.

The ECO added 116 cells, removed 1 and moved none, and routed 248 nets again. Its own sign-off configuration,
``signoff/height_engine_1_1.toml``, gave ``SIGNOFF PASS`` with 30 checks passed, the frozen check against
release 1.0's final DEF among them (R13). The clean run of ae2c2db is R14.

In CI, ``make eco_check`` runs the patched copy's model tests and case comparison with ``signoff run
signoff/height_engine_1_1.toml --only lock,design,bench,coverage``. The whole sign-off builds release 1.1 on
release 1.0's database and runs its sign-off and its own checks. These are scan shift through the ECO netlist,
four-state on the patched RTL and the ECO netlist, Vt mix, rule and clock figures, and the equivalence proof
of the ECO netlist against the patched RTL.

The integration notes list what changes for the chip team. The release's files are in ``eco/`` (the patch,
the cone finder, the ECO layout and finish scripts and their make include).

.. figure:: layout_release_1_1_eco.png

   The ECO's cells (green) and new flip-flops (yellow) among the cells of release 1.0.

Open items
~~~~~~~~~~

- No mutant draw put a mutant on the new logic, so four planted faults on the flag stand in, and each fails
  the bench. Two review draws on the patched design left six survivors in release 1.0's logic that no input
  can expose, by reasons worked from the RTL and not proved (R13).
- The ECO's repair step was not exercised, since the routed ECO database missed nothing.
- The gate-level four-state run prints its pixel signature as ``xxxxxxxx`` on both releases' netlists,
  because ``scan_out[15]`` is unknown until the third ring clock edge with reset held and the bench folds
  ``scan_out`` into that signature. No output is unknown after reset (R13).

Release 1.2
-----------

Release 1.2 is commit a006b81. It recovers standard-cell power on release 1.1's routed database, with its
function, outline, pins and cell places. The standard cells draw 16.646 mW against release 1.1's 17.645 mW at
TT on the workload, 5.66% less (R16). 19,864 cells changed to RVT in place, the clock tree's 192 leaf buffers
shrank from BUFx12f to BUFx10, and 85 hold cells were added. 49 of them give the memory inputs 20 ps of hold
at FF over their typical-only views. Swaps alone reached 4.45%, and the smaller leaf buffers gave the rest.

``make power_analysis`` times release 1.1 cell by cell and end by end on the flow's extraction, and ``make
power_report`` (``eco/power_analysis.py``) joins that with release 1.1's sign-off power and timing (R15). The
ECO (``eco/power_layout.tcl``, ``make power_layout``) swaps every LVT and SLVT cell to its RVT twin in place,
the clock network's included. It gives swaps back along the paths that would fall under the 10 ps setup guard
at any corner, break a slew or capacitance limit, or lose hold. It downsizes the clock tree's 192 leaf buffers
in place from BUFx12f to BUFx10, puts hold cells at the memory inputs whose hold at FF is under 26 ps in the
flow, for a margin of 20 ps at sign-off over their typical-only views, and routes the changed nets. ``make
power_finish`` (``eco/power_finish.tcl``) times the extracted wires and repairs what misses. ``make
power_gds``, ``make power_views``, ``make power_layout_checks``, ``make power_equiv``, ``make power_signoff``,
``make power_memory_hold`` and ``make power_compare`` follow, and ``make power_release_views`` copies the
abstract and timing models into ``views/release_1_2/``. Its sign-off configuration is
``signoff/height_engine_1_2.toml``.

The whole sign-off builds release 1.2 on release 1.1's database, with release 1.1's checks, the memory-input
hold check and the power comparison. The clean run of a006b81 is R17. The release's files are in ``eco/``
(the power analysis, the swap and hold-cell ECO, its finish and its make include). The integration notes
list what changes for the chip team, chiefly the later clock.

.. figure:: layout_release_1_2_hold_cells.png

   The hold cells (green) at the memories' pins.

Open items
~~~~~~~~~~

- The 20 ps memory-input margin rests on the kit flip-flop's hold spread between TT and FF, not on a
  characterized memory (R15).
- The later clock (insertion 270.1 ps and skew 46.2 ps at SS) needs the top's tree balanced again to the new
  timing models.
- Two of its estimates were not signed off, the clock network swap alone and the BUFx6f leaf buffers (R16).

Release 2.0, the 1 GHz grade
----------------------------

Release 2.0 is commit 47a5b42, a faster grade of the same block for a sensor of 8 Gpixel/s. ``clk`` runs at
1.0 ns at SS (15,259 profiles per second per camera), with release 1.1's function and every other target of
the specification unchanged in absolute terms. Its locked limits are ``signoff/height_engine_1ghz.limits.toml``
and its sign-off configuration ``signoff/height_engine_1ghz.toml``.

Release 1.0's layout timed at 1.0 ns misses at 657 ends, by up to 155.7 ps, in the group tracker, the
path-cost unit, the ready cone of the output, the derivative filter and the dividers (R18, ``make
grade_analysis``). Synthesis at 1.0 ns and the flow's repair meet all of them, so the grade keeps release
1.1's RTL unchanged. No cycle at a port moves and the latency stays 2,370 cycles. A plan to cut the ready
cone in the RTL was reviewed and not carried out, and the design review lists its findings.

The grade is built by the same flow scripts in a patched copy (``grade/grade.mk``). ``make grade_tree``
applies ``eco/release_1_1.patch`` and ``grade/grade_1ghz.patch`` (the constraints, where
``constraints/period.sdc`` sets the period, and the design description). The copy's own make flow builds
the layout into ``build/grade_1ghz/build/`` with ``grade/settings_1ghz.tcl`` as its settings file, RVT added
to synthesis, and the pins of release 1.0's placed DEF (``PIN_SOURCE_DEF``), which release 1.2 keeps. The
settings add the grade's hold margins (6 ps at FF at every end and 20 ps at the memory inputs at sign-off),
the spare groups (``flow/spares.tcl``) and denser M5 straps over the line buffers, where the drop peaks.
``make grade_gds``, ``make grade_views``, ``make grade_layout_checks``, ``make grade_equiv``, ``make
grade_signoff``, ``make grade_memory_hold``, ``make grade_timing`` and ``make grade_analysis`` follow, and
``make grade_release_views`` copies the abstract and timing models into ``views/grade_1ghz/``. The grade's
files are in ``grade/`` (its patch, settings file, make include and picture script).

The grade's sign-off gave ``SIGNOFF PASS height_engine_1ghz: 30 passed`` (R19), and 31 passed with the release
bars, its goals and its record check in the clean run R20. Setup is +40.8 ps at SS, the worst end on the path
from ``m_axis_tready``, and hold +8.4 ps at FF and 24.51 ps at the memory inputs. The drop is 1.19% of VDD and
1.35% of VSS, and the pins, pin order and outline are release 1.2's, frozen (R19). The grade carries 31 spare
groups, 372 cells, for metal-only changes. Its standard cells draw 22.490 mW at TT on the workload, 8.1% more
than release 1.2's scaled to 1 GHz, because its flip-flops and clock network stay LVT.

In CI, ``make grade_check`` runs the copy's model tests and case comparison with ``signoff run
signoff/height_engine_1ghz.toml --only lock,design,bench``. Coverage is release 1.1's, whose RTL the grade
keeps, and is left to the whole sign-off. ``make grade_early`` checks its placement with ``signoff run
--early``. The whole sign-off builds the grade's layout beside release 1.0's, with its sign-off, its own
checks and the timing by unit at 1.0 ns of release 1.0 and of the grade. The own checks are release 1.0's,
the memory-input hold check, the spare report and the equivalence of its netlist with its RTL. The
integration notes list what differs for the chip team.

.. figure:: layout_grade_1ghz_spares.png

   The grade's spare groups.

Open items
~~~~~~~~~~

- The spare groups are not listed in the sign-off configuration's allow list, as the plan asked, because
  sign-off's structure check reads the synthesized netlist, which holds no spares, and fails an entry that
  matches nothing (R19, attempt 2). ``scripts/spare_report.py`` holds every group to its mix and ties instead.
- No spare group stands in the channels between the memories, where 7,550 logic cells lie up to 167 um from
  the nearest group.
- Its standard cells draw 8.1% more than release 1.2 scaled to 1 GHz, because its flip-flops and clock
  network are LVT, and no power pass like release 1.2's was made on it. Its memory-input hold margin rests on
  the same kit flip-flop analogy as release 1.2's, and its hold at FF (+8.4 ps) leaves 2.4 to 4.4 ps after
  the 4 to 6 ps that flat chip timing takes.
- The drop's gain from the denser line-buffer straps is shown against release 1.0 at 800 MHz, not against a
  layout of the grade with the stock straps (R19).
- A plan to cut the ``m_axis_tready`` cone in the RTL was reviewed and not carried out, since the unchanged
  RTL met timing. One finding of that review, a backtrack start in the cycle in which the offered beat is
  accepted (G1.1), describes released behaviour that no bench run exercises. Release 2.1 leaves that logic as
  it is, so G1.1 stays open.

Release 2.1
-----------

Release 2.1 is commit b6d988d. It adds the no-temporal-reference flag on ``m_axis_tdata[53]`` to release 2.0.
The flag is 1 on every beat of a profile whose path was chosen with the temporal cost off, because the frame
before last was missing. These are the profiles of the first two complete frames after a pixel reset, and
the point processor can weight them, since their paths follow secondary reflections more easily. Every other
bit, ``m_axis_tlast``, ``m_axis_tuser``, the cycle of every beat, the latency and the status counters are
those of release 2.0. The change is made in metal only, on release 2.0's routed database and spare cells, so
release 2.0's cells, places, clock tree, pins, outline and constraints stay. It is made in two parts:

- ``eco/release_2_1.patch`` holds the RTL, model, case generator (whose ``crossing`` run gains the frames
  that show the flag) and model tests of release 2.1. ``make r21_tree`` applies it to a copy of the grade's tree in
  ``build/release_2_1/tree/`` and writes the copy's cases with its own generator and the copy's design
  description. ``make r21_test`` runs the copy's model tests and holds its cases to release 2.0's
  (``scripts/compare_cases.py --no-temporal-bit 53 --extended crossing``). Bit 53 alone may differ, only in
  the profiles of the first two complete frames after each pixel reset, and is 1 on every beat of them. The
  frames that ``crossing`` gains follow its release 2.0 script, and their beats are checked as a new run's.
- The ECO runs on release 2.0's routed database (``eco/release_2_1.mk``). ``make r21_synth`` synthesizes the
  copy, and ``make r21_cone`` finds the changed registers, cuts their cones at nets that release 2.0 already
  has and maps them onto spare gates and flip-flops (``eco/spare_cone.py``). ``make r21_layout`` makes the
  edits, routes only the changed nets and splices their wires into release 2.0's (``eco/spare_layout.tcl``,
  ``eco/splice_def.py``, ``eco/spare_import.tcl``). The changed nets keep three tracks clear of every clock
  wire on its own layer and, from M4 up, one track clear of its footprint on the layers just above and below,
  so that the clock nets keep release 2.0's extraction and release 2.0's clock figures hold. It then times the extracted wires and writes spare hold
  cells for the ends under the ECO stage's hold target (``eco/spare_finish.tcl``). A second round makes the
  plan and those repairs again from the start and must leave no repair. ``make r21_gds``, ``make r21_views``,
  ``make r21_layout_checks``, ``make r21_equiv``, ``make r21_signoff``, ``make r21_memory_hold`` and ``make
  r21_timing`` follow, and ``make r21_release_views`` copies the abstract and timing models into
  ``views/release_2_1/``. Its sign-off configuration is ``signoff/height_engine_2_1.toml``.

The ECO uses 4 spare flip-flops and 15 spare gates of release 2.0's 372 spare cells, in four groups next to
the output unit, and no spare hold cell. It routes 37 nets again (R21), and sign-off counts 38 nets rerouted,
with the one removed. Its sign-off gave ``SIGNOFF PASS height_engine_2_1: 31 passed`` (R22). Setup is +41.0 ps
at SS, and hold +8.4 ps at FF in both modes and 24.51 ps at the memory inputs. No cell was added, removed,
moved or resized, every base layer and the power grid above M7 are unchanged, and 12 metal masks must be made
again (M2 to M7, V1 to V6).

In CI, ``make r21_check`` runs the copy's model tests and case comparison with ``signoff run
signoff/height_engine_2_1.toml --only lock,design,bench``. The whole sign-off builds release 2.1 on the
grade's database, with its sign-off, its own checks, the equivalence of its netlist with its RTL, the
memory-input hold check and the timing by unit. The clean run of b6d988d is R23. The release's files are in
``eco/`` (the patch, the spare-cell planner, the ECO layout, splice, import and finish scripts and their make
include). The integration notes list what differs for the chip team.

.. figure:: layout_release_2_1_change.png

   The changed nets (highlighted) over release 2.0's cells, from R32.

Open items
~~~~~~~~~~

- The clock figures equal release 2.0's at the 0.1 ps that ``make r21_layout_checks`` prints, but not the
  extraction beneath them: 47 clock nets still differ from release 2.0's, by up to 0.37 fF in one coupling,
  and the total of one net (``clknet_leaf_2__10362_``) falls by 0.21 fF. The differences come from crossings
  on M2 and M3, which stay open for pin access, and from wires two or more layers away (R32).
- Each tapped net of release 2.0 (the largest has 44 pins) and each spare group's tie net is routed again as
  a whole, not only by a branch to its new pin. The extracted timing of every path through them was read
  (R21, R22).
- The equivalence job of ``make r21_equiv`` pairs the spare flip-flops with the new registers by the plan's
  rename list. Without it the equivalence checker ended with no answer (R22). Sign-off's own equivalence check
  needed no list.
- The spare groups 13 and 14, next to the output unit, have no NAND2, NOR2, AOI21, OAI21, XOR2 or flip-flop
  left, and group 12 no two-input gate. A later change there must reach farther groups.
- The bench holds an abandoned flagged profile's beats to their value, not to being held while a profile with
  the other flag is selected, since the bench's commands cannot set that up cycle by cycle. The bench now has
  twelve runs, the sign-off command's maximum. The case comparison assumes that every whole frame of a script
  completes and that a cut profile is the last before its reset.
- The failing inputs of the mask comparison and of the spare report after the change (a GDS with one moved
  cell, doctored DEF copies of about 100 MB) were made outside the repository and are not kept in
  ``tests/cases/``. The runs folder's record "CI checks on broken inputs" gives the commands' results.
- The top was not timed with release 2.1's views. Its clock figures equal release 2.0's, and the arcs that
  changed are listed in the integration notes.

Release 3.0, the four-candidate derivative
------------------------------------------

Release 3.0 is commit f27148d, the block at K = 4, the planned value. It has seven macros (four 2048x39
candidate slots, the 2048x39 height history and the two line buffers), release 2.1's function, the same ports
and protocol, 800 MHz and every requirement unchanged. Its outline is its own, core 188.406 x 226.26 um and
die 193.806 x 231.660 um = 44,897.1 um2, from the 53% rule on its first synthesis (R24). It is a new base
layout with spare groups, signed off as the level ``height_engine_k4``.

- ``k4/k4_function.patch`` sets K = 4 and a 2-bit backpointer in the package, and the slot word, the peak
  unit's and the divider's indices and the model follow it. ``k4/k4_flow.patch`` adds to the copy's flow what
  the derivative's settings ask for (the memory row's place, line buffers at three M8 crossings, spare groups
  split over two rows in the channels, the clock network made RVT in place, RVT by slack behind the tree, and
  the ECO stage reading the constraints on extracted wires) and the floorplan check's outline and crossing
  targets. ``make k4_tree`` applies release 1.1's, release 2.1's and these patches to a copy in
  ``build/k4/tree/`` and writes its cases with its own generator at K = 4.
- ``make k4_test`` runs the copy's model tests and holds its cases to release 2.1's
  (``scripts/compare_k4_cases.py``). Every window-row's four candidates are the first four of release 2.1's
  five, and beats differ only in profiles on a temporal chain with a window-row of four or more groups.
- ``make k4_gds`` lays the copy out with ``k4/settings_k4.tcl``, and ``make k4_views`` writes its views.
  ``make k4_layout_checks``, ``make k4_equiv``, ``make k4_signoff``, ``make k4_memory_hold`` and ``make
  k4_timing`` check it, and ``make k4_release_views`` copies the abstract and timing models into
  ``views/k4/``.

The memory row stands on the south edge against the east edge, with the line buffers in the west column,
chosen over a split of the free width at placement (R25). The layout took five attempts, decided by the
standard-cell power goal (R26). Its sign-off passed with 30 checks (R27). Setup is +102.9 ps at SS and hold
+9.2 ps at FF, and the standard cells draw 16.449 mW at TT on the workload.

A clean checkout of f27148d ran ``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder in 96
minutes (R28). The final DEFs of releases 1.0 to 2.1 are byte-identical to R23's, and the derivative's DEF
equals R27's. The verdicts were these::

  SIGNOFF PASS height_engine: 30 passed
  SIGNOFF PASS height_engine_1_1: 32 passed
  SIGNOFF PASS height_engine_1_2: 31 passed
  SIGNOFF PASS height_engine_1ghz: 31 passed
  SIGNOFF PASS height_engine_2_1: 32 passed
  SIGNOFF PASS height_engine_k4: 31 passed
  make signoff: every step passed

In CI, ``make k4_check`` runs the copy's model tests and case comparison with ``signoff run
signoff/height_engine_k4.toml --only lock,design,bench``, ``make k4_early`` checks its placement with
``signoff run --early``, and ``make k4_floorplan_check`` runs its floorplan check. These steps run beside the
main flow's in CI. The whole sign-off builds its layout beside release 1.0's and the grade's, with its sign-off, its own checks (release
1.0's, the floorplan check, the spare report, the memory-input hold check), the equivalence of its netlist with
its synthesis, the timing by unit and its port arcs. The release's files are in ``k4/`` (its function and
flow patches, settings files, make include, placement picture script and the case comparison's tests), and
``signoff/`` holds the derivative's locked limits beside those of both clock grades.

.. figure:: layout_k4_spares.png

   The routed derivative with its 30 spare groups.

Open items
~~~~~~~~~~

- Four mutants survive on the derivative's design, two of 30 (the candidate sorter's ``sorted_count[8]``
  inverted and ``sorted_strength[79]`` held at 0) and two of 20 in control (the ring's commit test inverted in
  ``ring.refused``, and the pixel reset held off ``path_cost.stage4_valid``). No better test was written,
  because the bench holds the sign-off command's maximum of 12 runs, and a changed case generator would change
  the frames that the case comparison holds equal to release 2.1's (R27). A reading of the RTL, with nothing
  simulated, finds two of them reachable from the ports. The inverted bit is bit 0 of the second entry's
  count, which divides the position of a second group kept in the same beat, and the inverted commit test
  refuses a register write in the ring cycle after a pixel reset, before the shadow load starts. Bit 19 of a
  strength can be set (the derivative reaches 559,581), but only four groups of that strength in one beat
  would put it in the fourth entry, and the lost reset on ``stage4_valid`` shows only after a reset of a single
  cycle. Unit benches for the first two are still to be written.
- The planted fault ``tests/cases/fault_k4_topk_last_tie.patch`` (a tie at the fourth place of the top-four
  list lost to the new group) passes the bench, because no tied candidate of the cases lies on a chosen path.
  It stays as a listed miss, outside the configuration's faults.
- Its clock is later than the other releases' (insertion 279.8 ps and skew 53.9 ps at SS), so its output arcs
  are about 160 ps longer at SS than release 2.1's (461.5 ps to ``m_axis_tvalid``), within the port budgets
  that sign-off checks. The top must balance its tree to the derivative's own models.
- The memory-input margin (24.80 ps at FF against 20 ps) rests on the kit flip-flop analogy, as for releases
  1.2 to 2.1, and its hold at FF of 9.2 ps leaves 3.2 to 5.2 ps after the 4 to 6 ps that flat chip timing
  takes.

Release 3.1, the list-full flag
-------------------------------

Release 3.1 adds the list-full flag on ``m_axis_tdata[54]`` to release 3.0, made in metal only on release
3.0's spare cells, and the tests that release 3.0 left open. It is the level ``height_engine_3_1``, and it is
not signed off yet: its sign-off (R30) fails one goal, 74 rerouted nets against at most 73, and its own clock
check finds 7 of 18 clock figure lines 0.1 to 0.2 ps off release 3.0's. No clean release run has been made.
Its plan (R29) and change (R30) were made on release 3.0's layout before the crossing mend, and ``make
r31_release`` runs as it stands at commit d62ed5d. On today's release 3.0 layout the change must be planned
again.

- ``eco/release_3_1.patch`` holds the RTL, model, case generator and model tests. ``make r31_tree`` applies it
  to a copy of release 3.0's tree in ``build/release_3_1/tree/`` and writes the cases again.
- ``make r31_test`` runs the copy's model tests and holds its cases to release 3.0's
  (``scripts/compare_3_1_cases.py``). The runs ``reset_pixel_odd`` and ``ranking`` are changed for the open tests
  and are held to the model and the bit-54 rule alone.
- ``make r31_cone`` plans the change (R29), ``make r31_layout`` makes it on release 3.0's routed database in two
  rounds, and ``make r31_views``, ``make r31_layout_checks``, ``make r31_equiv``, ``make r31_signoff``, ``make
  r31_memory_hold`` and ``make r31_timing`` build and check the rest. The views are in ``views/release_3_1/``.

The copy's bench passes all 12 runs, 29 of 30 mutants and 20 of 20 in control are killed, and all 15 planted
faults fail the bench. The one survivor, ``sorted_strength[79]`` held at 0, can't be reached from the ports,
and the specification gives the bound. The change uses 9 spare flip-flops and 34 spare gates in 10 groups,
leaves every base layer as it was and remakes 12 metal masks. Setup is +68.4 ps at SS, hold +9.2 ps at FF, and
the standard cells draw 16.450 mW at TT.

.. figure:: layout_release_3_1_change.png

   The changed nets of release 3.1 (yellow) over the memory channels and the output unit.

Open items
~~~~~~~~~~

- The sign-off goal on rerouted nets fails (74 against 73). The goal came from an earlier plan, and the RTL
  changed after it (R29, attempt 5). The plan must tap fewer nets.
- Seven clock figure lines differ from release 3.0's by up to 0.2 ps, from coupling of the new wires to 82 clock
  nets, so ``make r31_layout_checks`` fails. The change keeps three tracks clear beside the clock wires but
  not, as release 2.1's now does, their footprints on the neighbouring layers from M4 up.
- Bit 54's hold logic taps the net into the port's buffer, and the clock-to-output arc of bit 54 grows from
  400.6 to 463.7 ps at SS.
- The one-cycle pixel reset in ``reset_pixel_odd`` catches the lost reset of ``path_cost.stage4_valid`` only at
  one cycle of the frame, so a later timing change could hide it. The faults check would then report it.
- No clean release run of the seven levels has been made.
