R19: the 1 GHz grade's layout, with spare groups, and its sign-off
===================================================================

The grade is a new layout of release 1.1's RTL, unchanged, under the grade's constraints (``clk`` at
1,000 ps), built by the project's own flow scripts in the grade's copy with ``grade/settings_1ghz.tcl``
as ``FLOW_SETTINGS`` (``make grade_gds``). Synthesis adds RVT to the logic's libraries
(``SYNTH_FLAVOURS``); the flip-flops and the clock tree stay LVT as in release 1.0. Three layouts were
run, each from the stage that its change touched. Every figure at paths that touch the memories rests
on their typical-only views and is an estimate.

What each attempt changed
-------------------------

Attempt 1 set the grade's hold margins (8 ps before routing, 9 ps in the ECO stage, 26 ps at the memory
inputs through their clock pins' hold uncertainty) and placed spare groups with a keep-out of 6 um around
every macro. It met timing at sign-off (``--only slack,electrical``: setup +60.7 ps at SS, hold +8.56 ps
at FF, memory inputs 26.27 ps at FF), but the spare report failed: the 6 um keep-out had taken a grid
point beside the western line buffer, so a logic cell at the west edge lay 28.0 um from the nearest group
against the 25 um limit.

Attempt 2 kept the spares out of the 2 um halos and the channels between macros only (gaps up to 12 um),
which gave 31 groups instead of 28, the largest distance 22.8 um. It also gave the two line buffers M5
straps at half the pitch (1.28 um), because release 1.0's drop peaks at their centres (10.9 mV on VSS,
9.7 mV on VDD in the rebuild of release 1.0 on this machine, against 5.0 mV at the worst standard cell).
Its whole sign-off failed two checks:

- ``frozen``: the floorplan placed the pins anew for the grade's netlist, so 195 pins stood elsewhere
  than in release 1.2 and 188 changed their order;
- ``structure``: the configuration listed the spare cells under ``[[allow]]``, but that check reads the
  synthesized netlist, which has no spares, and fails an entry that matches nothing.

Attempt 3 copies the signal pins of release 1.0's placed DEF, which release 1.2 keeps, into the grade's
floorplan (``PIN_SOURCE_DEF``), and the configuration drops the allow entry. The placed DEF's 216 signal
pins then equal release 1.0's exactly.

.. list-table:: The three layouts, flow timing at SS and FF on the flow's extraction
   :header-rows: 1

   * - figure
     - attempt 1
     - attempt 2
     - attempt 3
   * - spare groups, cells
     - 28, 336
     - 31, 372
     - 31, 372
   * - global routing: first overflow, rounds to 0
     - 1,195 tracks, 5
     - 1,128 tracks, 2
     - 1,481 tracks, 5
   * - setup after global routing
     - +50.1 ps
     - +32.3 ps
     - +28.1 ps
   * - routed: setup SS, hold FF before the ECO stage
     - +56.5 ps, +4.2 ps
     - +40.5 ps, +6.8 ps
     - +37.6 ps, +4.1 ps
   * - ECO stage: hold cells added, resized, nets rerouted
     - 124, 47, 265
     - 14, 10, 31
     - 222, 53, 443
   * - hold FF after the ECO stage
     - +9.05 ps
     - +9.12 ps
     - +9.06 ps
   * - router markers
     - 0
     - 0
     - 0

Sign-off of attempt 3
---------------------

``make grade_signoff SIGNOFF_FLAGS=--record`` on attempt 3, whose inputs are those of commit dda54bd, gave ``SIGNOFF PASS height_engine_1ghz: 30 passed; not applicable: antenna, levels,
faults, record``, and wrote the grade's 15 rows of ``runs/signoff.csv``. The frozen check against release
1.2's final DEF passed for pins, pin order and outline. The goals of the configuration were added after
this run, from its figures, and are judged by the release run.

.. list-table:: Sign-off figures of the grade (R19)
   :header-rows: 1

   * - figure
     - value
   * - setup, func, SS / TT / FF
     - +40.8 / +124.0 / +168.3 ps
   * - hold, func, SS / TT / FF
     - +27.6 / +15.8 / +8.4 ps
   * - setup and hold, shift, SS / FF
     - +792.3 ps, +8.4 ps
   * - memory inputs, hold at FF (``make grade_memory_hold``)
     - 24.51 ps worst of 468 pins (128 of them tied), margin 20 ps
   * - static drop, VDD / VSS
     - 1.19% (8.34 mV) / 1.35% (9.47 mV), at the line buffers
   * - power at TT on the workload, all / memories / standard cells
     - 80.496 / 58.006 / 22.490 mW
   * - placed cells (spares included), cell area, utilization
     - 42,460, 6,817.7 um2, 56.3%
   * - DRC violations, router markers
     - 0, 0
   * - bench: profile cycles, latency
     - 65,536, 2,370 cycles
   * - coverage, mutants (all / control)
     - 99.9% lines, 99.2% branches; 96.7% / 95.0%

The setup slack by unit (``make grade_timing``, the same script as R18 on the grade's sign-off
parasitics) shows where the 657 misses of release 1.0's layout went:

.. list-table:: Worst setup end by unit at 1.0 ns, SS
   :header-rows: 1

   * - unit
     - release 1.0's layout (R18)
     - the grade
   * - output stream (from ``m_axis_tready``)
     - -129.1 ps
     - +38.5 ps
   * - group tracker
     - -155.7 ps
     - +43.8 ps
   * - path-cost unit
     - -130.1 ps
     - +52.0 ps
   * - derivative filter
     - -105.2 ps
     - +58.3 ps
   * - row smoother
     - -82.4 ps
     - +63.1 ps
   * - top-K list
     - -59.4 ps
     - +82.2 ps
   * - crossing dividers 0 to 3
     - -64.2 ps
     - +111.4 ps

The project's own checks of attempt 3 (``make grade_layout_checks``, ``make grade_equiv``) all passed:

- rule figures 0 (trunk wire outside M5 to M7, padding, shapes on reserved M6 and M7 tracks);
- ``clk`` insertion 195.6 ps and skew 27.4 ps at SS over 9,826 sinks (limits 350 and 80);
- scan shift through all 16 chains, 512 bits each: 15 chains of 654 or 655 flip-flops, one of 244;
- four-state on the grade's RTL and on the routed netlist, no control output unknown after reset;
- Vt mix of the routed DEF: 27,277 RVT (64.2%), 13,974 LVT (32.9%), 1,209 SLVT (2.85%, own limit 10%);
- utilization of the synthesized netlist 53.25%, against the grade's band of 53.3 +- 1 point;
- spare report: 31 groups, 372 cells, 0.88% of 42,088 logic cells; the largest distance from a logic
  cell's origin outside the channels to a group 22.8 um (limit 25); 7,550 cells in the channels between
  the memories, up to 167.1 um from a group;
- the routed netlist is EQUIVALENT to the grade's RTL (registers free, ``scan_en`` held at 0).

Power by class
--------------

``scripts/power_classes.py`` sets the grade's standard-cell power against release 1.2's at TT on the
workload, release 1.2's internal and switching power scaled by 1000/800 and its leakage as it is
(release 1.2's instance power from ``signoff run signoff/height_engine_1_2.toml --only power`` on this
machine, 16.646 mW in all, as in R16):

.. list-table:: Standard-cell power at TT, cells R / L / SL
   :header-rows: 1

   * - class
     - release 1.2 at 1 GHz (scaled)
     - the grade
   * - clock network
     - 3.785 mW (301 / 0 / 0)
     - 4.490 mW (0 / 485 / 3)
   * - scan flip-flops
     - 13.277 mW (9,409 / 570 / 19)
     - 13.954 mW (0 / 9,996 / 2)
   * - hold cells
     - 0.112 mW (1,215 / 0 / 52)
     - 0.209 mW (2,826 / 0 / 53)
   * - buffers and inverters
     - 1.528 mW (12,778 / 89 / 201)
     - 1.484 mW (10,648 / 473 / 725)
   * - other logic
     - 2.101 mW (13,712 / 1,539 / 346)
     - 2.275 mW (13,772 / 2,679 / 426)
   * - spare cells
     - none
     - 0.078 mW (31 / 341 / 0)
   * - standard cells
     - 20.803 mW
     - 22.490 mW

The grade draws 8.1% more than release 1.2 would at 1 GHz, chiefly in the flip-flops and the clock
network, which stay LVT as in release 1.0: release 1.2's swap of them to RVT was an ECO that kept a
10 ps guard at 1.25 ns, and the grade's base layout makes no such pass. RVT where slack allows came
from synthesis (62.3% of the synthesized cells) and the repair kept it in the logic.

Not run
-------

- No layout of the grade was made with the standard line-buffer straps and the final keep-outs, so the
  drop's gain from the denser straps is shown against release 1.0 at 800 MHz (1.39% and 1.55%), not
  against the grade with the stock straps.
- Attempt 1 had no whole sign-off; attempt 2's whole sign-off failed the two checks named above and is
  not a result.
