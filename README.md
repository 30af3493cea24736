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

![Routed layout](doc/layout_routed.png)

The picture is the routed layout: the six 2048x39 memories along the south edge, the logic in the L above
and west of them, the two line buffers above the west end of the memory row, and the M9 power straps.
`doc/layout_placed.png` shows the placed cells of run R02.

**Status: signed off.** `make signoff` on commit 0744ed3 gave `SIGNOFF PASS` (28 checks passed in the
`func` and `shift` modes at SS, TT and FF) and every own check passed: the three rule figures are zero,
the clock tree is within its limits, all 16 scan chains shift, and no control output is unknown after
reset (runs/r08_signoff_pass.rst). The RTL is frozen at commit 81e3369. Figures that involve the memories
rest on their typical-only timing views and stated powers, so they are estimates.

## Targets and results

| target | specification | measured | source |
| --- | --- | --- | --- |
| throughput | 65,536 cycles per profile | 65,536 | bench `workload` (`FIGURE profile_cycles`), R08 |
| latency, last beat after last pixel | at most 3,300 cycles | 2,370 | bench `workload` (`FIGURE latency_cycles`), R08 |
| pixel clock setup, func | 1.25 ns at SS, 40 ps uncertainty, 5% OCV | +95.1 ps SS, +277.6 TT, +346.4 FF | sign-off R08 |
| hold, func and shift | 10 ps uncertainty, met at SS and FF | +33.6 ps SS, +10.6 ps FF | sign-off R08 |
| ring clock and shift mode | 20 ns; 10 ns in shift | shift setup +1,061.6 ps at SS; all 36 slack items pass | sign-off R08 |
| pixel clock tree at SS | insertion at most 350 ps, skew at most 80 ps | 208.0 ps, 27.9 ps over 9,760 sinks with the memories | `make clock_figures`, R08 |
| standard cells | about 50,000 | 35,164 synthesized; 49,147 placed (hold buffers included) plus taps | R01, R08 |
| outline | height 1.2 x width, 53% utilization | core 203.2 x 243.8 um, 53.00% on the synthesized netlist | `make utilization`, R05 |
| halos, pin edges, macro orientation | 2 um; pix west, m_axis east, rest north | met | `scripts/check_floorplan.py` in CI |
| layers | signals M1 to M7, power M8 and M9 | met; no signal wire on M8 or M9 | sign-off R08 (routing) |
| SLVT share | at most 28% of instances | 1.52% | `make vt-mix` on the routed DEF, R08 |
| trunk wire outside M5 to M7 | 0 | 0 | `make rule_figures`, R08 |
| padding violations | 0 | 0 | `make rule_figures`, R08 |
| shapes on reserved M6/M7 tracks | 0 | 0; the LEF abstract blocks 0 reserved tracks | `make rule_figures`, `make lef`, R08 |
| static IR drop | at most 2.5% per rail | 1.40% VDD, 1.56% VSS (estimate: typical-only memory models) | sign-off R08 |
| scan | 16 chains, chain 15 ring domain only | 15 chains of 650 and one of 244, all shift 512 bits | `make scan-shift` on the routed netlist |
| control outputs after reset | never unknown | none unknown, RTL and routed netlist | `make four-state` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | R03, R08 |
| coverage | 90% of lines and branches | 99.9% and 99.2% | R08 |

Figures come from the runs recorded in `runs/`; each record names its commit.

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
| `scripts/` | the project's own checks (floorplan, Vt mix, rule figures, clock figures, LEF tracks) |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes and the design review, in reStructuredText |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the model tests, `signoff run
signoff/height_engine.toml --only lock,design,bench,coverage,mutants`, the flow through detailed placement, the
equivalence proof of the placed netlist against the RTL, `signoff run --early` on the placed DEF and the
floorplan check.

The project needs the installed tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3
with NumPy and pytest, the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which
is the project's sign-off: only its `SIGNOFF PASS` signs the block off.

`make place` builds through detailed placement into `build/`, and `make back_end` on to the routed GDS
(`build/finish/height_engine.gds`) with the rule and clock-tree figures; each stage reruns only when the
content of its inputs changes. `make views` writes the hand-off views (LEF, Liberty at SS, TT and FF,
netlists, SPEF, SDC) described in `doc/integration.rst`. `make signoff` builds everything from the build
folder, runs the whole sign-off and the project's own checks (scan shift, four-state, Vt mix,
utilization, rule and clock figures, the LEF track check), and fails if any of them fails.

## Open items

- Two mutants survive (see `runs/r03_mutants.rst`); neither can be reached by a test, and the bars pass.
- The memories have no layout in the kit and typical-only timing views: their paths, power and the drop
  are estimates, the GDS holds them as empty cells, and LVS took them as black boxes.
- The flow needs the router hook in `tools/` to keep the clock trunks on M5 to M7; without it the trunk
  figure fails.
- Global routing ends with two or three tracks of overflow after its repair, which detailed routing clears
  with no violation (R04); the rule is to start detailed routing with none.
