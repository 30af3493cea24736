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

![Placed layout](doc/layout_placed.png)

The picture is the placed layout of run R02: the six 2048x39 memories along the south edge, the logic in
the L above and west of them, and the M9 power straps.

**Status: not signed off.** The RTL, testbench, model, constraints and the flow through detailed placement
are in place and pass CI. Clock trees, routing, the GDS and the whole sign-off run are open (see "Open
items").

## Targets and results

| target | specification | measured | source |
| --- | --- | --- | --- |
| throughput | 65,536 cycles per profile | 65,536 | bench `workload`, `FIGURE profile_cycles` |
| latency, last beat after last pixel | at most 3,300 cycles | 2,370 | bench `workload`, `FIGURE latency_cycles` |
| pixel clock, setup at SS | 1.25 ns, 40 ps uncertainty, 5% OCV | +87.9 ps at placement, ideal clocks | run R02 |
| hold at SS and FF | 10 ps uncertainty | not yet measured (no clock tree) | open |
| ring clock | 20 ns, asynchronous | constrained; met at placement | run R02 |
| standard cells | about 50,000 | 35,164 synthesized; 38,558 placed plus 9,536 taps | runs R01, R02 |
| outline | height 1.2 x width, 53% utilization | core 203.2 x 243.8 um, 53.00% | run R02, `scripts/check_floorplan.py` |
| macro halos, pin edges, macro orientation | 2 um; pix west, m_axis east, rest north | met | `scripts/check_floorplan.py` in CI |
| SLVT share | at most 28% of instances | 1.39% placed | `make vt-mix` |
| scan | 16 chains, chain 15 ring domain only | 16 chains, 650 flops each and 244 in chain 15, all shift | `make scan-shift` |
| clock tree insertion and skew at SS | at most 350 ps and 80 ps | not yet built | open |
| IR drop | at most 2.5% per rail | not yet run | open |
| rule figures (trunk layers, padding, reserved tracks) | zero each | not yet routed | open |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | run R03 |
| coverage | 90% of lines and branches | passes | `signoff --only coverage` |

Figures come from the commits that added their run records in `runs/`.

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
signoff/height_engine.toml --only lock,design,bench,mutants`, the flow through detailed placement, the
equivalence proof of the placed netlist against the RTL, `signoff run --early` on the placed DEF and the
floorplan check.

The project needs the installed tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3
with NumPy and pytest, the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which
is the project's sign-off: only its `SIGNOFF PASS` signs the block off.

`make place` builds through detailed placement into `build/`; each stage reruns only when the content of
its inputs changes. `make scan-shift`, `make four-state` and `make vt-mix` run the project's own checks.

## Open items

- Clock trees, routing, the GDS, the hand-off views from the routed database and a whole sign-off run in
  both modes.
- Hold, the clock-tree figures, IR drop and the three rule figures, which need the routed layout.
- The power via pads next to 16 reserved M6 tracks on the placed database (found by the LEF track check).
- `scan_out` is unknown for about 800 cycles after reset at gate level, because the chain-end flip-flops
  have no reset.
