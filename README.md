# Chaoyang-HTE height engine

`height_engine` is the laser-line height engine of a 3D solder-paste-inspection sensor SoC. It takes eight
8-bit pixels per cycle from the sensor receiver, two 256-pixel windows per readout row (one per laser
wavelength), and turns each frame of 1,024 rows into one height profile. Each window-row is smoothed across
rows, differentiated along the row with a 9-tap Savitzky-Golay filter, and searched for zero crossings to
1/64 pixel. The five strongest candidates of each window-row are kept (K = 5), a dynamic program chooses
one per row along the line, with spatial and temporal costs, and a backtrack after the frame sends the
profile as 1,024 AXI4-Stream beats. A byte-wide register ring on its own clock sets windows, thresholds and
cost weights. The block is flat, in ASAP7 at 800 MHz, with eight SRAM macros: five candidate-slot memories
and one height history (2048x39), and two line buffers (64x64). Release 2.0 is a 1 GHz grade of the same block, a
layout of its own with the same outline, pins and function. Release 2.1 adds a no-temporal-reference flag to release
2.0 in metal only, on its spare cells. Release 3.0 is a derivative at K = 4, the planned value, with seven macros
and release 2.1's function at 800 MHz, in an outline of its own.

![Routed layout](doc/layout_routed.png)

The picture is the routed layout of release 1.0: the six 2048x39 memories along the south edge, the
logic in the L above and west of them, the two line buffers in a step above the west end of the memory
row, and the M9 power straps. `doc/layout_placed.png` shows the placed cells of run R02.

**Status: signed off. Release 1.0 is commit f3b33b9; release 1.1, which adds the fusion-conflict flag
as an ECO on release 1.0's routed database, is commit ae2c2db; release 1.2, which recovers standard-cell
power on release 1.1's routed database, is commit a006b81; release 2.0, the 1 GHz grade, a new layout of
release 1.1's function with the same outline and pins, is commit 47a5b42; release 2.1, which adds the
no-temporal-reference flag to release 2.0 in metal only, on its spare cells, is commit b6d988d; and release
3.0, the four-candidate derivative in an outline of its own, is commit f27148d.** A clean checkout of f27148d
ran `make signoff SIGNOFF_FLAGS=--release` from an empty build folder in 96 minutes: `SIGNOFF PASS
height_engine: 30 passed`, `SIGNOFF PASS height_engine_1_1: 32 passed`, `SIGNOFF PASS height_engine_1_2: 31
passed`, `SIGNOFF PASS height_engine_1ghz: 31 passed` and `SIGNOFF PASS height_engine_2_1: 32 passed`, whose
final DEFs are byte-identical to R23's, `SIGNOFF PASS height_engine_k4: 31 passed` for release 3.0, whose DEF
equals R27's, and "make signoff: every step passed" (`runs/r28_k4_clean_run.rst`). Release 2.1's clean run
was R23 (`runs/r23_release_2_1_clean_run.rst`), the grade's R20 and release 1.2's R17.

Release 1.0: a clean checkout of f3b33b9 ran `make signoff SIGNOFF_FLAGS=--release` from an empty build
folder in 38 minutes and gave `SIGNOFF PASS` (30 checks passed in the `func` and `shift` modes at SS, TT
and FF, the record check against `runs/signoff.csv` and the rebuilt check of the committed views among
them, nothing open), and every own check passed: the three rule figures are zero, the clock tree is
within its limits, all 16 scan chains shift, and no control output is unknown after reset
(`runs/r12_release.rst`). Its layout is byte-for-byte that of run R11 (`runs/r11_signoff_record.rst`),
which renewed `runs/signoff.csv`. The RTL is frozen at commit 81e3369 and the outline at core 203.202 x
243.810 um.

Release 1.1: `m_axis_tdata[55]` marks the points where both wavelengths gave a height and the two
disagree by more than the fusion tolerance. The change is the patch `eco/release_1_1.patch`, applied by
make to a copy of the tree, and the ECO copies the changed registers' cones into release 1.0's routed
database: 116 cells added, 1 removed, none moved, 248 nets routed again. Its own sign-off configuration,
`signoff/height_engine_1_1.toml`, gave `SIGNOFF PASS` with 30 checks passed, the frozen check against
release 1.0's final DEF among them (`runs/r13_release_1_1_eco.rst`).

Release 1.2: the standard cells draw 16.646 mW at TT on the workload, 5.66% below release 1.1, with the
same function, outline, pins and cell places. 19,864 cells changed to RVT in place, the clock tree's
192 leaf buffers shrank from BUFx12f to BUFx10, and 85 hold cells were added, 49 of them to give the
memory inputs 20 ps of hold at FF over their typical-only views (`runs/r16_release_1_2_power.rst`).

Figures that involve the memories rest on their typical-only timing views and stated powers, so they are
estimates.

## Targets and results

| target | specification | release 1.0 | release 1.1 | release 1.2 | 1 GHz grade (R19) | release 2.1 (R22) | release 3.0, K = 4 (R27) | source |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| throughput | 65,536 cycles per profile | 65,536 | 65,536 | 65,536 | 65,536 (15,259 profiles/s at 1 GHz) | 65,536 | 65,536 | bench `workload` (`FIGURE profile_cycles`), R11, R13; R16; R19; R22; R27 |
| latency, last beat after last pixel | at most 3,300 cycles | 2,370 | 2,370 | 2,370 | 2,370 | 2,370 | 2,367 | bench `workload` (`FIGURE latency_cycles`), R11, R13; R16; R19; R22; R27 |
| pixel clock setup, func | 1.25 ns at SS, 40 ps uncertainty, 5% OCV | +94.3 ps SS, +260.2 TT, +326.8 FF | +94.3 ps SS, +248.9 TT, +317.7 FF | +17.9 ps SS, +202.1 TT, +295.7 FF (goal: at least +10 ps at each) | 1.0 ns at SS: +40.8 ps SS, +124.0 TT, +168.3 FF (goal: at least +10 ps at SS) | 1.0 ns at SS: +41.0 ps SS, +123.5 TT, +168.3 FF (goal: at least +10 ps at SS) | +102.9 ps SS, +245.9 TT, +327.1 FF (goal: at least +10 ps at SS) | sign-off R11, R13; R16; R19; R22; R27 |
| hold, func and shift | 10 ps uncertainty, met at SS and FF | +20.3 ps SS, +3.3 ps FF (estimate: the worst path ends at a memory pin) | the same | +8.7 ps SS, +3.65 ps FF at a flip-flop; memory inputs +23.1 ps at FF against a 20 ps margin (estimate) | +27.6 ps SS, +8.4 ps FF (goal: at least +6 ps at FF); memory inputs 24.51 ps at FF against a 20 ps margin (estimate) | +27.6 ps SS, +8.4 ps FF in both modes (goal: at least +6 ps at FF); memory inputs 24.51 ps at FF against a 20 ps margin (estimate) | +22.7 ps SS, +9.2 ps FF in both modes (goal: at least +6 ps at FF); memory inputs 24.80 ps at FF against a 20 ps margin (estimate) | sign-off R11, R13; R16; R19; R22; R27 |
| ring clock and shift mode | 20 ns; 10 ns in shift | shift setup +1,058.3 ps at SS; all 36 slack items pass | the same | shift setup +1,015.6 ps at SS; all 36 slack items pass | shift setup +792.3 ps at SS; all 36 slack items pass | shift setup +792.3 ps at SS; all 36 slack items pass | shift setup +1,004.2 ps at SS; all 36 slack items pass | sign-off R11, R13; R16; R19; R22; R27 |
| pixel clock tree at SS | insertion at most 350 ps, skew at most 80 ps | 199.3 ps, 20.9 ps over 9,760 sinks with the memories | 199.3 ps, 20.9 ps over 9,764 sinks | 270.1 ps, 46.2 ps over 9,764 sinks (clock network RVT, leaf buffers BUFx10) | 195.6 ps, 27.4 ps over 9,826 sinks | 195.6 ps, 27.4 ps over 9,826 sinks: release 2.0's tree, every clock figure equal | 279.8 ps, 53.9 ps over 9,363 sinks (built LVT, made RVT in place, BUFx10 leaves) | `make clock_figures`, R11; `make eco_layout_checks`, R13; R16; R19; R22; R27 |
| standard cells | about 50,000 | 35,164 synthesized, 38,961 placed, 40,031 routed (296 clock-tree buffers, 1,152 hold cells); taps excluded | 40,146 routed (116 added, 1 removed) | 40,231 routed (85 hold cells added, 19,864 swapped to RVT, none moved) | 36,114 synthesized, 42,460 routed, of which 372 spare cells; taps excluded | 42,460 placed, as release 2.0; 15 spare gates and 4 spare flip-flops used; no cell added, removed, moved or resized (goal) | 33,372 synthesized, 36,017 placed, 38,519 routed (347 clock-tree buffers, 2,170 hold cells, 360 spare cells); taps excluded | R05, R09, R13; R16; R19; R22; R27 |
| outline | height 1.2 x width, 53% utilization at the freeze; die area at most 51,986 um2 | core 203.202 x 243.810 um, die 208.602 x 249.210 um = 51,985.7 um2; 53.00% on the synthesized netlist | unchanged (frozen check) | unchanged (frozen check) | unchanged (frozen check against release 1.2); 53.25% on the synthesized netlist, band 53.3 +- 1 | unchanged (frozen check against release 2.0) | its own: core 188.406 x 226.260 um, die 193.806 x 231.660 um = 44,897.1 um2 (at most 45,700); 52.96% on the synthesized netlist | sign-off goal and `make utilization`, R11; R13; R16; R19; R22; R27 |
| halos, pin edges, macro orientation | 2 um; pix west, m_axis east, rest north | met | unchanged (frozen check) | unchanged (frozen check) | release 1.2's pins and pin order (frozen check); the same macro places | release 2.0's pins, pin order and cell places (frozen check, base layers) | met, pins placed anew; seven macros unrotated, line buffers at three M8 crossings of each supply | `scripts/check_floorplan.py` in CI; R13; R16; R19; R22; R27 |
| layers | signals M1 to M7, power M8 and M9 | met; no signal wire on M8 or M9 | the same | the same | the same | the same; the change on M2 to M7, V7, M8, V8 and M9 unchanged (frozen check) | met; no signal wire on M8 or M9 | sign-off R11, R13 (routing); R16; R19; R22; R27 |
| global routing | no overflow when detailed routing starts | 0 tracks after 3 congestion rounds | incremental route of 235 nets | incremental route of 300 nets, and the repair's | 0 tracks after 5 congestion rounds | the 37 changed nets alone, every other net held as routed | 0 tracks after 1 congestion round | `make route_global`, R10; R13; R16; R19; R22; R27 |
| SLVT share | at most 28% of instances | 2.77% | 2.77% | 1.54% | 2.85% (own limit 10%) | 2.85% (own limit 10%) | 2.75% | `make vt-mix` on the routed DEF, R11, R13; R16; R19; R22; R27 |
| trunk wire outside M5 to M7 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | `make rule_figures`, R11; `make eco_layout_checks`, R13; R16; R19; R22; R27 |
| padding violations | 0 | 0 | 0 | 0 | 0 | 0 | 0 | the same; R19; R22; R27 |
| shapes on reserved M6/M7 tracks | 0 | 0; the LEF abstract blocks 0 of 1,789 reserved tracks | 0; 0 of 1,789 blocked | 0; the abstract equals release 1.1's | 0 | 0; the abstract holds release 2.0's pins and obstructions | 0 | the same, and `make lef`; R19; R22; R27 |
| static IR drop | at most 2.5% per rail | 1.39% VDD, 1.55% VSS (estimate: stated memory powers) | the same | 1.39% VDD, 1.55% VSS (estimate) | 1.19% VDD, 1.35% VSS (goal: at most 1.55%; estimate) | 1.19% VDD, 1.35% VSS (goal: at most 1.55%; estimate) | 1.02% VDD, 1.08% VSS (goal: at most 1.55%; estimate) | sign-off R11, R13; R16; R19; R22; R27 |
| scan | 16 chains, chain 15 ring domain only | 15 chains of 650 and one of 244, all shift 512 bits | chain 14 of 654, all shift 512 bits | as release 1.1, all shift 512 bits | 15 chains of 654 or 655 with the spare flip-flops, one of 244; all shift 512 bits | release 2.0's chains and order; all shift 512 bits | 15 chains of 623 or 624 with the spare flip-flops, one of 244; all shift 512 bits | `make scan-shift`, R11; `make eco_layout_checks`, R13; R16; R19; R22; R27 |
| control outputs after reset | never unknown | none unknown, RTL and routed netlist | the same | the same | the same | the same | none unknown, RTL and routed netlist | `make four-state`, R11; R13; R16; R19; R22; R27 |
| standard-cell power at TT | at least 5% below release 1.1 (at most 16.76 mW) | 17.64 mW | 17.645 mW | 16.646 mW, 5.66% below | 22.490 mW at 1 GHz, no target (release 1.2 scaled to 1 GHz: 20.803 mW) | 22.490 mW at 1 GHz, no target | 16.449 mW at 800 MHz (goal: at most 16.646 mW, release 1.2's) | sign-off R14, R16; R19; R22; R27 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 on the patched design | 29 of 30, 19 of 20 on release 1.1's design | 29 of 30, 19 of 20 on release 1.1's design | 29 of 30, 19 of 20 on release 2.1's design; 8 planted faults on the flag, each fails the bench | 28 of 30, 18 of 20 on the derivative's design; 5 planted faults on the K-dependent logic, each fails the bench | R03, R11, R13; R16; R19; R22; R27 |
| coverage | 90% of lines and branches | 99.9% and 99.2% | 99.9% and 99.2% | 99.9% and 99.2% | 99.9% and 99.2% | 99.9% and 99.2% | 99.9% and 99.2% | R11, R13; R16; R19; R22; R27 |

Figures come from the runs recorded in `runs/`; each record names its commit. The requirements planned
about 50,000 standard cells; at K = 5, the top of the accepted range, the block has 40,031, of which
1,152 are hold cells since the hold repair was set at its cause (R09; 9,904 before). No logic was added
to reach a size.

## Release 1.0

Release 1.0 is commit f3b33b9, signed off by run R12. It holds the RTL, the testbench and model, the constraints of both modes, the flow from
synthesis to the ECO stage and GDS, the sign-off configuration and the hand-off views below. The LEF
abstract and the Liberty models at SS, TT and FF are committed in `views/` and proven equal to a fresh
build by every whole sign-off. `make views` builds all the hand-off views from the routed database into
`build/views/`: the LEF abstract, the Liberty models, the netlists, the SPEF at each corner and the SDC of
each mode; `make gds` builds the merged GDS, in which the memories are empty cells. `make release_views`
copies the abstract and the timing models into `views/`. `doc/integration.rst` is written for the chip
team: pins, clocks at each corner, budgets, resets, the supply grid and drop, the reserved tracks and the
use of the timing models.

## Release 1.1

Release 1.1 adds the fusion-conflict flag on `m_axis_tdata[55]`; every other bit and the timing of every
beat are those of release 1.0. Release 1.0's RTL, memory models, testbench, model, constraints and
layout flow are unchanged, and `make signoff` still rebuilds its layout. The change is made in two parts:

- `eco/release_1_1.patch` holds the RTL, model, case generator, model tests and bench run list of
  release 1.1. `make eco_tree` applies it to a copy in `build/release_1_1/tree/`, writes the copy's
  cases with its own generator and the copy's design description for sign-off; `make eco_test` runs the
  copy's model tests and holds its cases to release 1.0's but for bit 55 (`scripts/compare_cases.py`).
- The ECO runs on release 1.0's routed database: `make eco_synth` synthesizes the copy, `make eco_cone`
  finds the changed registers and their cones (`eco/cone.py`), `make eco_layout` copies the cones in,
  legalizes the new cells with every existing cell held, clocks and stitches the new flip-flops and
  routes the changed nets (`eco/layout.tcl`), and `make eco_finish` times the extracted wires, repairs
  what misses and runs the final checks (`eco/finish.tcl`). `make eco_gds`, `make eco_views`, `make
  eco_layout_checks`, `make eco_equiv` and `make eco_signoff` follow, and `make eco_release_views` copies
  the abstract and timing models into `views/release_1_1/`.

`doc/integration.rst` lists what changes for the chip team, and `doc/layout_release_1_1_eco.png` shows
the ECO's cells (green) and new flip-flops (yellow) among the cells of release 1.0.

## Release 1.2

Release 1.2 recovers standard-cell power on release 1.1's routed database, with its function, outline,
pins and cell places. `make power_analysis` times release 1.1 cell by cell and end by end on the flow's
extraction, and `make power_report` (`eco/power_analysis.py`) joins that with release 1.1's sign-off
power and timing (`runs/r15_power_analysis.rst`). The ECO (`eco/power_layout.tcl`, `make power_layout`)
swaps every LVT and SLVT cell to its RVT twin in place, the clock network's included, and gives swaps
back along the paths that would fall under the 10 ps setup guard at any corner, break a slew or
capacitance limit, or lose hold. It downsizes the clock tree's 192 leaf buffers in place from BUFx12f to
BUFx10, puts hold cells at the memory inputs whose hold at FF is under 26 ps in the flow, for a margin of
20 ps at sign-off over their typical-only views, and routes the changed nets. `make power_finish`
(`eco/power_finish.tcl`) times the extracted wires and repairs what misses. `make power_gds`, `make
power_views`, `make power_layout_checks`, `make power_equiv`, `make power_signoff`, `make
power_memory_hold` and `make power_compare` follow, and `make power_release_views` copies the abstract
and timing models into `views/release_1_2/`. Its sign-off configuration is
`signoff/height_engine_1_2.toml`.

The standard cells draw 16.646 mW against release 1.1's 17.645 mW at TT on the workload, 5.66% less
(`runs/r16_release_1_2_power.rst`). Swaps alone reached 4.45%; the smaller leaf buffers gave the rest.
`doc/integration.rst` lists what changes for the chip team, chiefly the later clock, and
`doc/layout_release_1_2_hold_cells.png` shows the hold cells (green) at the memories' pins.

## Release 2.0: the 1 GHz grade

Release 2.0 is a faster grade of the same block, for a sensor of 8 Gpixel/s: `clk` at 1.0 ns at SS
(15,259 profiles per second per camera), with release 1.1's function and every other target of the
specification unchanged in absolute terms. Its locked limits are `signoff/height_engine_1ghz.limits.toml`
and its sign-off configuration `signoff/height_engine_1ghz.toml`.

Release 1.0's layout timed at 1.0 ns misses at 657 ends, by up to 155.7 ps, in the group tracker, the
path-cost unit, the ready cone of the output, the derivative filter and the dividers
(`runs/r18_grade_analysis.rst`, `make grade_analysis`). Synthesis at 1.0 ns and the flow's repair meet
all of them, so the grade keeps release 1.1's RTL unchanged: no cycle at a port moves and the latency
stays 2,370 cycles. A plan to cut the ready cone in the RTL was reviewed and not carried out; the design
review lists its findings.

The grade is built by the same flow scripts in a patched copy (`grade/grade.mk`): `make grade_tree`
applies `eco/release_1_1.patch` and `grade/grade_1ghz.patch` (the constraints, where
`constraints/period.sdc` sets the period, and the design description), and the copy's own make flow
builds the layout into `build/grade_1ghz/build/` with `grade/settings_1ghz.tcl` as its settings file,
RVT added to synthesis, and the pins of release 1.0's placed DEF (`PIN_SOURCE_DEF`), which release 1.2
keeps. The settings add the grade's hold margins (6 ps at FF at every end and 20 ps at the memory inputs
at sign-off), the spare groups (`flow/spares.tcl`) and denser M5 straps over the line buffers, where the
drop peaks. `make grade_gds`, `make grade_views`, `make grade_layout_checks`, `make grade_equiv`, `make
grade_signoff`, `make grade_memory_hold`, `make grade_timing` and `make grade_analysis` follow, and
`make grade_release_views` copies the abstract and timing models into `views/grade_1ghz/`.
`doc/layout_grade_1ghz_spares.png` shows the spare groups, and `doc/integration.rst` what differs for
the chip team.

The grade's sign-off passed (R19: `SIGNOFF PASS height_engine_1ghz: 30 passed`, and with the release bars,
its goals and its record check in the clean run R20, 31 passed): setup +40.8 ps at SS, the
worst end on the path from `m_axis_tready`, hold +8.4 ps at FF and 24.51 ps at the memory inputs, drop
1.19% of VDD and 1.35% of VSS, and the frozen pins, pin order and outline of release 1.2
(`runs/r19_grade_layout.rst`). It carries 31 spare groups, 372 cells, for metal-only changes. Its
standard cells draw 22.490 mW at TT on the workload, 8.1% more than release 1.2's scaled to 1 GHz, because
its flip-flops and clock network stay LVT.

## Release 2.1

Release 2.1 adds the no-temporal-reference flag on `m_axis_tdata[53]` to release 2.0. The flag is 1 on every beat
of a profile whose path was chosen with the temporal cost off, because the frame before last was missing. These
are the profiles of the first two complete frames after a pixel reset, and the point processor can weight them,
since their paths follow secondary reflections more easily. Every other bit, `m_axis_tlast`, `m_axis_tuser`, the
cycle of every beat, the latency and the status counters are those of release 2.0. The change is made in metal
only, on release 2.0's routed database and spare cells, so release 2.0's cells, places, clock tree, pins, outline
and constraints stay. It is made in two parts:

- `eco/release_2_1.patch` holds the RTL, model, case generator (with the new directed run `temporal`), model tests
  and bench run list of release 2.1. `make r21_tree` applies it to a copy of the grade's tree in
  `build/release_2_1/tree/`, writes the copy's cases with its own generator and the copy's design description;
  `make r21_test` runs the copy's model tests and holds its cases to release 2.0's
  (`scripts/compare_cases.py --no-temporal-bit 53`): bit 53 alone may differ, only in the profiles of the first
  two complete frames after each pixel reset, and is 1 on every beat of them.
- The ECO runs on release 2.0's routed database (`eco/release_2_1.mk`): `make r21_synth` synthesizes the copy,
  `make r21_cone` finds the changed registers, cuts their cones at nets that release 2.0 already has and maps
  them onto spare gates and flip-flops (`eco/spare_cone.py`), and `make r21_layout` makes the edits, routes only
  the changed nets and splices their wires into release 2.0's (`eco/spare_layout.tcl`, `eco/splice_def.py`,
  `eco/spare_import.tcl`), then times the extracted wires and writes spare hold cells for the ends under the
  ECO stage's hold target (`eco/spare_finish.tcl`). A second round makes the plan and those repairs again from
  the start and must leave no repair. `make r21_gds`, `make r21_views`, `make r21_layout_checks`, `make
  r21_equiv`, `make r21_signoff`, `make r21_memory_hold` and `make r21_timing` follow, and `make
  r21_release_views` copies the abstract and timing models into `views/release_2_1/`. Its sign-off
  configuration is `signoff/height_engine_2_1.toml`.

The ECO uses 4 spare flip-flops and 15 spare gates of release 2.0's 372 spare cells, in four groups next to the
output unit, and no spare hold cell, and routes 37 nets again (R21; sign-off counts 38 nets rerouted, with the
one removed). Its sign-off gave `SIGNOFF PASS height_engine_2_1: 31 passed` (R22): setup +41.0 ps at SS, hold
+8.4 ps at FF in both modes and 24.51 ps at the memory inputs, with no cell added, removed, moved or resized, every
base layer and the power grid above M7 unchanged, and 12 metal masks to make again (M2 to M7, V1 to V6).
`doc/layout_release_2_1_change.png` shows the changed nets (highlighted) over release 2.0's cells. `doc/integration.rst`
lists what differs for the chip team.

## Release 3.0: the four-candidate derivative

Release 3.0 is the block at K = 4, the planned value, with seven macros (four 2048x39 candidate slots, the
2048x39 height history and the two line buffers), release 2.1's function, the same ports and protocol, 800 MHz
and every requirement unchanged, in an outline of its own: core 188.406 x 226.26 um, die 193.806 x 231.660 um
= 44,897.1 um2, from the 53% rule on its first synthesis (`runs/r24_k4_sizing.rst`). It is a new base layout
with spare groups, signed off as the level `height_engine_k4`.

- `k4/k4_function.patch` sets K = 4 and a 2-bit backpointer in the package, and the slot word, the peak
  unit's and the divider's indices and the model follow it; `k4/k4_flow.patch` adds to the copy's flow what
  the derivative's settings ask for (the memory row's place, line buffers at three M8 crossings, spare groups
  split over two rows in the channels, the clock network made RVT in place, RVT by slack behind the tree, and
  the ECO stage reading the constraints on extracted wires) and the floorplan check's outline and crossing
  targets. `make k4_tree` applies release 1.1's, release 2.1's and these patches to a copy in
  `build/k4/tree/` and writes its cases with its own generator at K = 4.
- `make k4_test` runs the copy's model tests and holds its cases to release 2.1's
  (`scripts/compare_k4_cases.py`): every window-row's four candidates are the first four of release 2.1's
  five, and beats differ only in profiles on a temporal chain with a window-row of four or more groups.
- `make k4_gds` lays the copy out with `k4/settings_k4.tcl`, `make k4_views` writes its views, `make
  k4_layout_checks`, `make k4_equiv`, `make k4_signoff`, `make k4_memory_hold` and `make k4_timing` check it,
  and `make k4_release_views` copies the abstract and timing models into `views/k4/`.

The memory row stands on the south edge against the east edge, the line buffers in the west column, chosen
over a split of the free width at placement (`runs/r25_k4_floorplan.rst`). The layout took five attempts,
decided by the standard-cell power goal (`runs/r26_k4_layout.rst`). `doc/layout_k4_spares.png` shows the routed
derivative with its 30 spare groups.

![Routed derivative with its spare groups](doc/layout_k4_spares.png)

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `height_engine_pkg.sv` sets K |
| `macros/` | behavioural models of the two memory macros |
| `tb/` | the self-checking top-level testbench and a clock-gate cell model |
| `model/` | the bit-exact Python reference model and the case generator |
| `tests/` | model tests, generated bench cases (`tests/cases/`), scan-shift and four-state benches |
| `constraints/` | SDC for the `func` and `shift` modes, and for the timing views |
| `flow/` | one layout script per stage, settings by stage, view scripts |
| `scripts/` | the project's own checks (floorplan, Vt mix, rule figures, clock figures, LEF tracks, memory-input hold, spare groups), the hold-cell counts, the timing by unit at another period, port arcs of the timing models and power by class |
| `views/` | the LEF abstract and Liberty models of release 1.0 (`make release_views`) and, in `views/release_1_1/`, `views/release_1_2/`, `views/grade_1ghz/`, `views/release_2_1/` and `views/k4/`, of releases 1.1, 1.2, the 1 GHz grade, release 2.1 and release 3.0 (`make eco_release_views`, `make power_release_views`, `make grade_release_views`, `make r21_release_views`, `make k4_release_views`) |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | the sign-off configurations of releases 1.0, 1.1, 1.2, the 1 GHz grade, release 2.1 and release 3.0, and the locked limits of both clock grades and of the derivative |
| `grade/` | the 1 GHz grade: its patch, settings file, make include and picture script |
| `k4/` | release 3.0, the four-candidate derivative: its function and flow patches, settings files, make include, placement picture script and the case comparison's tests |
| `eco/` | release 1.1: the patch, the cone finder, the ECO layout and finish scripts and their make include; release 1.2: the power analysis, the swap and hold-cell ECO, its finish and its make include; release 2.1: the patch, the spare-cell planner, the ECO layout, splice, import and finish scripts and their make include |
| `doc/` | specification, interface, integration notes and the design review, in reStructuredText |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the model tests, `signoff run
signoff/height_engine.toml --only lock,design,bench,coverage,mutants`, the flow through detailed placement, the
equivalence proof of the placed netlist against the RTL, `signoff run --early` on the placed DEF, the
floorplan check, for release 1.1 the patched copy's model tests and case comparison with `signoff run
signoff/height_engine_1_1.toml --only lock,design,bench,coverage` (`make eco_check`), and for the 1 GHz
grade its copy's model tests and case comparison with `signoff run signoff/height_engine_1ghz.toml --only
lock,design,bench` (`make grade_check`; coverage is release 1.1's, whose RTL the grade keeps, and is left
to the whole sign-off) and its placement with `signoff run --early` (`make grade_early`), and for release 2.1 its
copy's model tests and case comparison with `signoff run signoff/height_engine_2_1.toml --only lock,design,bench`
(`make r21_check`), and for release 3.0 its copy's model tests and case comparison with `signoff run
signoff/height_engine_k4.toml --only lock,design,bench` (`make k4_check`), its placement with `signoff run
--early` (`make k4_early`) and its floorplan check (`make k4_floorplan_check`). `make ci` runs these steps two
make jobs at a time, each with `THREADS`, so that the derivative's run beside the main flow's.

The project needs the installed tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3
with NumPy and pytest, the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which
is the project's sign-off: only its `SIGNOFF PASS` signs the block off.

`make place` builds through detailed placement into `build/`, and `make back_end` on to the routed GDS
(`build/finish/height_engine.gds`) with the rule and clock-tree figures. After detailed routing the ECO
stage (`make eco`) times the extracted wires and repairs what misses, or passes the database on
unchanged. Each stage reruns only when the content of its inputs changes. `make views` writes the hand-off views (LEF, Liberty at SS, TT and FF,
netlists, SPEF, SDC) described in `doc/integration.rst`. `make signoff` builds everything from the build
folder, runs the whole sign-off and the project's own checks (scan shift, four-state, Vt mix,
utilization, rule and clock figures, clock figures at each corner, the LEF track check), and fails if
any of them fails. It then builds release 1.1 on that database and runs its sign-off and its own checks
(scan shift through the ECO netlist, four-state on the patched RTL and the ECO netlist, Vt mix, rule and
clock figures, the equivalence proof of the ECO netlist against the patched RTL), and release 1.2 on
release 1.1's database with the same checks, the memory-input hold check and the power comparison, and
finally the 1 GHz grade, whose layout is built beside release 1.0's, with its sign-off, its own checks (the
same as release 1.0's, the memory-input hold check, the spare report and the equivalence of its netlist
with its RTL) and the timing by unit at 1.0 ns of release 1.0 and of the grade, and last release 2.1 on the
grade's database, with its sign-off, its own checks, the equivalence of its netlist with its RTL, the memory-input
hold check and the timing by unit, and release 3.0, whose layout is built beside release 1.0's and the
grade's, with its sign-off, its own checks (release 1.0's, the floorplan check, the spare report, the
memory-input hold check), the equivalence of its netlist with its synthesis, the timing by unit and its port
arcs. `SIGNOFF_FLAGS=--release`
runs the release bars, and `SIGNOFF_JOBS` sets the sign-off command's jobs apart from the layout's pinned
`THREADS`.

## Open items

- Release 3.0: four mutants survive on the derivative's design, two of 30 (the candidate sorter's
  `sorted_count[8]` inverted and `sorted_strength[79]` held at 0) and two of 20 in control (the ring's commit
  test inverted in `ring.refused`, and the pixel reset held off `path_cost.stage4_valid`). No better test was
  written: the bench holds the sign-off command's maximum of 12 runs, and a changed case generator would
  change the frames that the case comparison holds equal to release 2.1's (R27). A reading of the RTL, with
  nothing simulated, finds two of them reachable from the ports: the inverted bit is bit 0 of the second
  entry's count, which divides the position of a second group kept in the same beat, and the inverted commit
  test refuses a register write in the ring cycle after a pixel reset, before the shadow load starts. Bit 19
  of a strength can be set (the derivative reaches 559,581), but only four groups of that strength in one
  beat would put it in the fourth entry, and the lost reset on `stage4_valid` shows only after a reset of a
  single cycle. Unit benches for the first two are still to be written.
- Release 3.0: the planted fault `tests/cases/fault_k4_topk_last_tie.patch` (a tie at the fourth place of the
  top-four list lost to the new group) passes the bench, because no tied candidate of the cases lies on a
  chosen path. It stays as a listed miss, outside the configuration's faults.
- Release 3.0: its clock is later than the other releases' (insertion 279.8 ps and skew 53.9 ps at SS), so
  its output arcs are about 160 ps longer at SS than release 2.1's (461.5 ps to `m_axis_tvalid`), within
  the port budgets that sign-off checks. The top must balance its tree to the derivative's own models.
- Release 3.0: the memory-input margin (24.80 ps at FF against 20 ps) rests on the kit flip-flop analogy, as
  for releases 1.2 to 2.1, and its hold at FF of 9.2 ps leaves 3.2 to 5.2 ps after the 4 to 6 ps that flat
  chip timing takes.
- Two mutants survive (see `runs/r03_mutants.rst`); neither can be reached by a test, and the bars pass.
- The memories have no layout in the kit and typical-only timing views: their paths, power and the drop
  are estimates, the GDS holds them as empty cells, and LVS took them as black boxes.
- The flow needs the router hook in `tools/` to keep the clock trunks on M5 to M7; without it the trunk
  figure fails.
- Releases 1.0 and 1.1: hold at FF is met by 3.3 ps, at a memory pin (`runs/r11_signoff_record.rst`); the
  ECO stage's 5 ps margin on the flow's extraction left that much at sign-off. Release 1.2 holds the
  memory inputs to 20 ps at FF; its worst hold at FF, 3.65 ps, is at a flip-flop.
- Release 1.2: the 20 ps memory-input margin rests on the kit flip-flop's hold spread between TT and FF,
  not on a characterized memory (R15). The later clock (insertion 270.1 ps and skew 46.2 ps at SS) needs
  the top's tree balanced again to the new timing models. Two of its estimates were not signed off: the
  clock network swap alone and the BUFx6f leaf buffers (R16).
- Global routing still needs three congestion rounds over the western line buffer before it reaches no
  overflow (R10).
- Release 1.1: no mutant draw put a mutant on the new logic, so four planted faults on the flag stand in
  (each fails the bench). Two review draws on the patched design left six survivors in release 1.0's
  logic that no input can expose, by reasons worked from the RTL and not proved (R13).
- Release 1.1: the ECO's repair step was not exercised, since the routed ECO database missed nothing.
- 1 GHz grade: the spare groups are not listed in the sign-off configuration's allow list, as the plan
  asked, because sign-off's structure check reads the synthesized netlist, which holds no spares, and
  fails an entry that matches nothing (R19, attempt 2). `scripts/spare_report.py` holds every group to its
  mix and ties instead.
- 1 GHz grade: no spare group stands in the channels between the memories, where 7,550 logic cells lie up
  to 167 um from the nearest group.
- 1 GHz grade: its standard cells draw 8.1% more than release 1.2 scaled to 1 GHz, because its flip-flops
  and clock network are LVT; no power pass like release 1.2's was made on it. Its memory-input hold margin
  rests on the same kit flip-flop analogy as release 1.2's, and its hold at FF (+8.4 ps) leaves 2.4 to
  4.4 ps after the 4 to 6 ps that flat chip timing takes.
- 1 GHz grade: the drop's gain from the denser line-buffer straps is shown against release 1.0 at 800 MHz,
  not against a layout of the grade with the stock straps (R19).
- 1 GHz grade: a plan to cut the `m_axis_tready` cone in the RTL was reviewed and not carried out, since
  the unchanged RTL met timing. One finding of that review, a backtrack start in the cycle in which the
  offered beat is accepted (G1.1), describes released behaviour that no bench run exercises. Release 2.1 leaves
  that logic as it is, so G1.1 stays open.
- The gate-level four-state run prints its pixel signature as `xxxxxxxx` on both releases' netlists:
  `scan_out[15]` is unknown until the third ring clock edge with reset held, and the bench folds
  `scan_out` into that signature. No output is unknown after reset (R13).
- Release 2.1: each tapped net of release 2.0 (the largest has 44 pins) and each spare group's tie net is
  routed again as a whole, not only by a branch to its new pin; the extracted timing of every path through
  them was read (R21, R22).
- Release 2.1: the equivalence job of `make r21_equiv` pairs the spare flip-flops with the new registers by the
  plan's rename list; without it the equivalence checker ended with no answer (R22). Sign-off's own equivalence check needed
  no list.
- Release 2.1: the spare groups 13 and 14, next to the output unit, have no NAND2, NOR2, AOI21, OAI21, XOR2 or
  flip-flop left, and group 12 no two-input gate; a later change there must reach farther groups.
- Release 2.1: the bench holds an abandoned flagged profile's beats to their value, not to being held while a
  profile with the other flag is selected, since the bench's commands cannot set that up cycle by cycle; the
  bench now has twelve runs, the sign-off command's maximum. The case comparison assumes that every whole
  frame of a script completes and that a cut profile is the last before its reset.
- Release 2.1: the failing inputs of the mask comparison and of the spare report after the change (a GDS
  with one moved cell, doctored DEF copies of about 100 MB) were made outside the repository and are not
  kept in `tests/cases/` (`runs/ci_checks.rst` records the commands' results).
- Release 2.1: the top was not timed with release 2.1's views; its clock figures equal release 2.0's, and the
  arcs that changed are listed in `doc/integration.rst`.
