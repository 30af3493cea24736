# Chaoyang-HTE height engine

`height_engine` is the laser-line height engine of a 3D solder-paste-inspection sensor SoC. It takes eight
8-bit pixels per cycle from the sensor receiver, two 256-pixel windows per readout row (one per laser
wavelength), and turns each frame of 1,024 rows into one height profile. Each window-row is smoothed across
rows, differentiated along the row with a 9-tap Savitzky-Golay filter, and searched for zero crossings to
1/64 pixel. The five strongest candidates of each window-row are kept (K = 5), a dynamic program chooses
one per row along the line, with spatial and temporal costs, and a backtrack after the frame sends the
profile as 1,024 AXI4-Stream beats. A byte-wide register ring on its own clock sets windows, thresholds and
cost weights. The block is flat, in ASAP7 at 800 MHz, with eight SRAM macros: five candidate-slot memories
and one height history (2048x39), and two line buffers (64x64).

![Routed layout of release 1.0](doc/layout_routed.png)

The picture is the routed layout of release 1.0. The six 2048x39 memories lie along the south edge, the
logic in the L above and west of them, and the two line buffers in a step above the west end of the memory
row. The picture also shows the M9 power straps.

## Status

Releases 1.0 to 3.0 are signed off with the crossing mend by clean run R32, and release 3.1 is not yet. The
table gives each release's commit, the run that measured its figures and the clean-checkout run of `make
signoff SIGNOFF_FLAGS=--release` that signed it off. The details of each release are in
[Releases](doc/releases.rst).

Every level's final DEF comes from the RTL with the crossing mend, whose handshake the specification gives
(Configuration). `make signoff` lays out releases 1.0, 2.0 and 3.0 from it and makes releases 1.1, 1.2 and 2.1
by their ECO scripts on those layouts. The commits in the table hold each release as it was first signed off,
on layouts from the RTL before the mend; the last column gives the clean run that signed off the layouts of
today's tree.

| release | commit | content | figures | clean run | signed off with the mend |
| --- | --- | --- | --- | --- | --- |
| 1.0 | f3b33b9 | the base block | R11 | R12 | R32 |
| 1.1 | ae2c2db | the fusion-conflict flag on `m_axis_tdata[55]`, an ECO on release 1.0's routed database | R13 | R14 | R32 |
| 1.2 | a006b81 | standard-cell power recovered on release 1.1's routed database | R16 | R17 | R32 |
| 2.0 | 47a5b42 | the 1 GHz grade, a new layout of release 1.1's function with the same outline and pins | R19 | R20 | R32 |
| 2.1 | b6d988d | the no-temporal-reference flag on `m_axis_tdata[53]`, added to release 2.0 in metal only, on its spare cells | R22 | R23 | R32 |
| 3.0 | f27148d | the four-candidate derivative (K = 4, seven macros, release 2.1's function at 800 MHz) in an outline of its own | R27 | R28 | R32 |
| 3.1 | not released | the list-full flag on `m_axis_tdata[54]`, added to release 3.0 in metal only, on its spare cells | R30 (sign-off fails one goal) | not run | not run |

R32 rebuilt every level from a clean checkout of 2480b0c and an empty build folder in 102 minutes. It gave
`SIGNOFF PASS` for all six levels, and every own step passed. The figures below are those of release 1.0 from
R32.

## Targets and results

| target | specification | release 1.0 | source |
| --- | --- | --- | --- |
| throughput | 65,536 cycles per profile | 65,536 | bench `workload` (`FIGURE profile_cycles`), R32 |
| latency, last beat after last pixel | at most 3,300 cycles | 2,370 | bench `workload` (`FIGURE latency_cycles`), R32 |
| pixel clock setup, func | 1.25 ns at SS, 40 ps uncertainty, 5% OCV | +57.3 ps SS, +248.5 TT, +319.4 FF | sign-off R32 |
| hold, func and shift | 10 ps uncertainty, met at SS and FF | +20.4 ps SS, +3.7 ps FF (an estimate, because the worst path ends at a memory pin) | sign-off R32 |
| ring clock and shift mode | 20 ns, and 10 ns in shift | shift setup +1,054.2 ps at SS, all 36 slack items pass | sign-off R32 |
| pixel clock tree at SS | insertion at most 350 ps, skew at most 80 ps | 198.3 ps, 20.4 ps over 9,760 sinks with the memories | `make clock_figures`, R32 |
| standard cells | about 50,000 | 35,152 synthesized, 39,869 routed, taps and fill excluded | sign-off and `make vt-mix`, R32 |
| outline | height 1.2 x width, 53% utilization at the freeze, die area at most 51,986 um2 | core 203.202 x 243.810 um, die 208.602 x 249.210 um = 51,985.7 um2, 53.00% on the synthesized netlist | sign-off goal and `make utilization`, R32 |
| halos, pin edges, macro orientation | 2 um, pix west, m_axis east, rest north | met | `scripts/check_floorplan.py` in CI |
| layers | signals M1 to M7, power M8 and M9 | met, no signal wire on M8 or M9 | sign-off R32 |
| global routing | no overflow when detailed routing starts | 0 tracks after 3 congestion rounds | `make route_global`, R32 |
| SLVT share | at most 28% of instances | 2.00% | `make vt-mix` on the routed DEF, R32 |
| trunk wire outside M5 to M7 | 0 | 0 | `make rule_figures`, R32 |
| padding violations | 0 | 0 | `make rule_figures`, R32 |
| shapes on reserved M6/M7 tracks | 0 | 0, and the LEF abstract blocks 0 of 1,789 reserved tracks | `make rule_figures` and `make lef`, R32 |
| static IR drop | at most 2.5% per rail | 1.55% on the worse rail (an estimate on the stated memory powers) | sign-off R32 |
| scan | 16 chains, chain 15 ring domain only | 15 chains of 650 and one of 244, all shift 512 bits | `make scan-shift`, R32 |
| control outputs after reset | never unknown | none unknown, RTL and routed netlist | `make four-state`, R32 |
| standard-cell power at TT | at least 5% below release 1.1 (at most 16.727 mW) | 17.61 mW | sign-off R32 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | R03, R32 |
| coverage | 90% of lines and branches | 99.9% and 99.2% | R32 |

Figures come from the runs recorded in `runs/`, and each record names its commit. Figures that involve the
memories rest on their typical-only timing views and stated powers, so they are estimates. The requirements
planned about 50,000 standard cells. At K = 5, the top of the accepted range, the block has 39,869. No logic was added to
reach a size. The later releases' figures stand beside these in [Releases](doc/releases.rst).

## Building and testing

The test command for CI is `bash .ci/run`, which runs `make ci`. It runs the model tests, `signoff run
signoff/height_engine.toml --only lock,design,bench,coverage,mutants`, the flow through detailed placement,
the equivalence proof of the placed netlist against the RTL, `signoff run --early` on the placed DEF and the
floorplan check, and then the checks of the patched copies of releases 1.1, 2.0, 2.1, 3.0 and 3.1. `make ci` runs
its steps two make jobs at a time, each with `THREADS`, so that the derivative's run beside the main flow's.

The project needs the installed tools named in `tools/README.rst`, which gives their versions and the step
each one runs. It also needs OpenROAD, KLayout, Verilator, Python 3 with NumPy and pytest, the ASAP7
platform in `$FLOW_HOME/platforms/asap7`, and the machine's `signoff` command. That command is the project's
sign-off, and only its `SIGNOFF PASS` signs the block off.

| target | result |
| --- | --- |
| `make place` | the flow through detailed placement, into `build/` |
| `make back_end` | the routed GDS (`build/finish/height_engine.gds`) with the rule and clock-tree figures |
| `make eco` | after detailed routing, timing on the extracted wires and a repair of what misses, or the database passed on unchanged |
| `make views` | the hand-off views in `build/views/` (LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC) |
| `make gds` | the merged GDS, in which the memories are empty cells |
| `make release_views` | the abstract and timing models copied into `views/` |
| `make signoff` | every release built and signed off, with the project's own checks |

Each stage reruns only when the content of its inputs changes. `make signoff` builds release 1.0 in the
build folder and runs its whole sign-off and own checks (scan shift, four-state, Vt mix, utilization, rule
and clock figures, clock figures at each corner, the LEF track check). It then builds and checks each later
release, and fails if any step fails. Of release 3.1 it runs only the copy's tests, because the change is not
released: `make r31_release` makes and signs off that change, and runs as it stands at commit d62ed5d, whose
release 3.0 layout its plan was made on. `SIGNOFF_FLAGS=--release` runs the release bars, and `SIGNOFF_JOBS`
sets the sign-off command's jobs apart from the layout's pinned `THREADS`.

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, with K set in `height_engine_pkg.sv` |
| `macros/` | behavioural models of the two memory macros |
| `tb/` | the self-checking top-level testbench and a clock-gate cell model |
| `model/` | the bit-exact Python reference model and the case generator |
| `tests/` | model tests, generated bench cases (`tests/cases/`), scan-shift and four-state benches |
| `constraints/` | SDC for the `func` and `shift` modes, and for the timing views |
| `flow/` | one layout script per stage, settings by stage, view scripts |
| `scripts/` | the project's own checks (floorplan, Vt mix, rule figures, clock figures, LEF tracks, memory-input hold, spare groups), the hold-cell counts, the timing by unit at another period, port arcs of the timing models and power by class |
| `views/` | the LEF abstract and Liberty models of each release |
| `signoff/` | the sign-off configuration of each release and the locked limits |
| `eco/`, `grade/`, `k4/` | the patches, scripts and make includes of the later releases |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, interface, integration notes, design review and releases, in reStructuredText |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

Each item is stated in full, with its runs, under its release in [Releases](doc/releases.rst).

- Release 2.1's clock figures equal release 2.0's at the 0.1 ps that its own check prints, since the changed
  nets keep clear of the clock wires on their own layer and, from M4 up, on the layers above and below. The
  extraction still differs from release 2.0's on 47 clock nets, by up to 0.37 fF in one coupling, and the total
  of one net (`clknet_leaf_2__10362_`) falls by 0.21 fF. These come from crossings on M2 and M3, which stay
  open for pin access, and from wires two or more layers away, so the equality rests on changes below the
  check's precision (R32).
- Release 3.1 is not signed off. Its plan (R29) and change (R30) were made on release 3.0's layout before the
  mend, and `make r31_release` runs as it stands at commit d62ed5d. On today's release 3.0 layout the change
  must be planned again. At d62ed5d its sign-off failed the goal of at most 73 rerouted nets (74), 7 of 18
  clock figure lines differed from release 3.0's by up to 0.2 ps, from coupling of its new wires to clock nets
  (release 2.1's change now also closes the neighbouring layers to such wires), and bit 54's output arc grew
  by 63 ps at SS. The copy's bench passes with
  the mend.
- The memories have no layout in the kit and typical-only timing views, so their paths, power and drop are
  estimates, and LVS took them as black boxes.
- Hold at FF is met by 3.7 ps at a memory pin in release 1.0 (R32). The memory-input margins of releases
  1.2 to 3.0 rest on the kit flip-flop analogy.
- One mutant of the draw survives in the base design: bit 19 of the fourth sorted strength held at 0, which no
  input reaches by the reason worked in R03 (not proved). Four survive in release 3.0, and two of them still
  want unit benches.
- The flow needs the router hook in `tools/` to keep the clock trunks on M5 to M7, and global routing needs
  three congestion rounds over the western line buffer.
- The later clocks of releases 1.2 and 3.0 need the top's tree balanced to their own timing models.
- Release 1.1's ECO repair step was not exercised, and no mutant draw reached its new logic.
- The 1 GHz grade has no spare group in the channels between the memories, draws 8.1% more than release 1.2
  scaled to 1 GHz, and leaves review finding G1.1 open.
- Release 2.1 leaves spare groups 13 and 14 with no NAND2, NOR2, AOI21, OAI21, XOR2 or flip-flop, and the top
  was not timed with its views.
- Release 3.0's planted fault on a tie at the fourth place passes the bench and stays as a listed miss.
