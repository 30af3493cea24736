CI checks on broken inputs
==========================

``make ci`` runs the model tests, ``signoff run --only lock,design,bench,mutants``,
the flow through placement, the equivalence check of the placed netlist, ``signoff
run --early`` on the placed DEF and ``scripts/check_floorplan.py``. The flow itself
stops on four faults that the timer or the placer would otherwise let pass:

.. list-table::
   :header-rows: 1

   * - fault
     - where it is caught
   * - a query in the func or shift constraints that matches nothing
     - ``flow/floorplan.tcl`` (both modes) and ``flow/place_timing.tcl`` (func)
   * - a gap in the func constraints after placement (unconstrained endpoint,
       port without a delay, unclocked register, loop)
     - ``flow/place_timing.tcl``, by ``check_setup``; the list goes to
       ``place_timing/check_setup.rpt``
   * - a macro that is unplaced, outside the core, off the manufacturing or site
       grid, or inside another macro or its 2 um halo
     - start of ``flow/place.tcl``
   * - a supply pin off VDD or VSS after ``global_connect``, or a grid in parts
     - end of ``flow/place.tcl``, then ``check_power_grid`` on both nets

Each fault was put in once on a copy of a clean build (48,102 components, K = 5)
and ``make BUILD=DEMO place THREADS=4`` was run on it. A broken checkpoint was
written back in place of ``scan_stitch/height_engine.odb``, so only placement ran
again. The broken constraints sat outside the repository beside a copy of
``common.sdc`` and were given as ``FUNC_SDC=...``, which is part of every layout
stage's input hash. Every run ended with exit code 2 from make (1 from the
stage).

.. list-table::
   :header-rows: 1

   * - what was broken
     - exit
     - lines that flagged it
   * - func constraints with ``set_input_delay ... [get_ports pix_strobe]``, a port
       that does not exist
     - 2
     - ``[WARNING STA-0366] port 'pix_strobe' not found.`` then ``Error:
       floorplan.tcl, 12 floorplan: .../func_unmatched.sdc matches nothing in: ...``
   * - func constraints without the output delays of the stream, so 80 register
       outputs reach their ports unconstrained
     - 2
     - ``Warning: There are 80 unconstrained endpoints.`` then ``Error:
       place_timing.tcl, 21 place_timing: the func constraints leave gaps, see
       .../check_setup.rpt``
   * - line buffer ``smoother.even_buffer.memory`` moved onto slot memory 2
     - 2
     - ``smoother.even_buffer.memory overlaps slots.slot\[2\].memory.memory or its
       halo`` then ``place: 3 macro placement faults``
   * - line buffer ``smoother.odd_buffer.memory`` moved to 1.026 um beside the other
     - 2
     - ``smoother.odd_buffer.memory overlaps smoother.even_buffer.memory or its
       halo`` then ``place: 3 macro placement faults``
   * - history memory moved 1.08 um east, past the core edge but inside the die
     - 2
     - ``history.memory.memory lies outside the core`` then ``place: 1 macro
       placement faults``
   * - history memory moved 1 nm east
     - 2
     - ``history.memory.memory is off the site grid``
   * - VDD pin of flop ``backtrack.backtrack_busy`` put on a net ``VDD_open``
     - 2
     - ``backtrack.backtrack_busy$_SDFFE_PP0P_/VDD is on VDD_open, not VDD`` then
       ``place: 1 supply pins off VDD and VSS``
   * - the eleven M8 VDD straps removed
     - 2
     - ``[WARNING PSM-9098] Cut off from the main part of net VDD: 16 part(s)``
       then ``[ERROR PSM-0069] Check connectivity failed on VDD.``

Note that the manufacturing grid of the kit is 1 nm, the database unit, so no
location can leave it and the site grid (0.054 um by 0.27 um from the core
origin) is the test that fails. Before the macro test was moved to the start of
``place.tcl``, the overlap, halo and outside cases were first stopped by
``check_placement`` after detailed placement (``DPL-9520``, ``DPL-0011`` and
``DPL-9521``), and a macro outside the core but inside the die was not stopped at
all.

Floorplan check
---------------

``scripts/check_floorplan.py`` was run on edited copies of the clean placed DEF
and of the flow settings. Each run exited with 1.

.. list-table::
   :header-rows: 1

   * - what was broken
     - exit
     - lines that flagged it
   * - one inverter moved to 1.38 um west of the history memory
     - 1
     - ``cells_in_macro_halos 1 MISS``
   * - history memory turned to FN
     - 1
     - ``macros_not_r0 ['history.memory.memory'] MISS``
   * - ``scan_out[3]`` taken off its net
     - 1
     - ``scan_chains_complete 15 of 16 MISS``
   * - chains 0 and 15 swapped at both their ports
     - 1
     - ``scan_flops_in_wrong_chain 0:ring.ring_out_valid$_SDFF_PP0_, ... MISS``,
       ``ring_flops_outside_chain_15 244 MISS``
   * - the full-width rows lengthened from 3,763 to 4,300 sites
     - 1
     - ``core_aspect 1.050 (target 1.2) MISS``, ``utilization_pct 46.38 (target 53
       +- 1.0) MISS``
   * - ``core_utilization`` set to 0.62 in a copy of the settings
     - 1
     - ``settings_utilization_pct 62.0 MISS`` (a line of the check before the outline was frozen)

The script had expected seven macros and a row of five memories, the figures
for K = 4, so it failed on the clean K = 5 layout. It now takes the macro count
from the netlist, requires every one of them in the DEF, four to six memories in
the south row and two line buffers.

A whole CI run (``.ci/run`` with an empty home folder, in a fresh clone with
its build folder inside) passed in 580 s of wall time, of which mutants took
345 s and the early sign-off run 165 s.

Not shown on a broken input: a failing ``signoff run --early`` (its exit code
is passed on by make unchanged) and an unplaced macro, which global placement
would place itself.

Memory row after the pin-track alignment
----------------------------------------

Once the floorplan lifted the memory row by six cell rows (from 2.70 to
4.32 um) to put the memories' M4 pins on M4 tracks, the clean-clone CI run
failed the floorplan check with ``memory_row_south ... MISS``, because the check
still wanted every memory within 0.3 um of the core's south edge. The check
now wants all memories at one height, at most 16 cell rows (4.32 um) above the
core edge. On the placed DEF it passes; on a copy with the history memory
lifted 10 um it fails with ``check_floorplan: FAIL (cells_in_macro_halos,
memory_row_south)``.

Frozen outline
--------------

Since the outline is fixed, the check compares the placed DEF's die, core and core origin and the
settings' ``core_width``, ``core_height`` and ``core_margin`` with the frozen outline (core 203.202 by
243.810 um, die 208.602 by 249.210 um); ``settings_utilization_pct`` is gone with ``core_utilization``.
On the clean placed DEF it passes. Two broken inputs, each exit 1:

.. list-table::
   :header-rows: 1

   * - what was broken
     - exit
     - lines that flagged it
   * - the DEF's die 5.4 um wider (``DIEAREA ( 0 0 ) ( 214002 249210 )``)
     - 1
     - ``die_um 214.002 x 249.210 (frozen 208.602 x 249.210) MISS``, and the east pins and the clock
       pin then off their places
   * - ``core_width`` set to 208.602 in a copy of the settings
     - 1
     - ``settings_outline_um core 208.602 x 243.810, die 214.002 x 249.210 MISS``

A whole CI run on a fresh clone of the release documents (commit f493e5d, empty home folder) passed in
10 minutes 19 seconds of wall time.

With release 1.1, CI also builds the patched copy, runs its model tests and the case comparison, and
runs sign-off's lock, design, bench and coverage checks on it (``make eco_check``). A whole CI run on a
fresh clone of commit 714110d, with an empty home folder, passed in 12 minutes 21 seconds of wall time.
The case comparison, ``scripts/compare_cases.py``, was seen to fail on doctored copies of the cases:
exit 1 for a flipped bit 54 in a ``commits`` expect line (``DIFFERENCE commits.expect.hex:101: bits
[54] changed outside the allowed tdata bits``), for a changed script, a missing file, an edited rather
than appended ``rows.hex`` and a changed tuser bit, and exit 2 for an unparsable line, a missing folder
and ``--bits 64``.

1 GHz grade
-----------

With the grade, CI also builds the grade's copy, runs its model tests and the case comparison, runs
sign-off's lock, design and bench checks on it (``make grade_check``), places it and runs ``signoff run
--early`` on the placed DEF (``make grade_early``). The grade's own scripts were each seen to fail on a bad
input:

.. list-table::
   :header-rows: 1

   * - script
     - bad input
     - exit
     - lines that flagged it
   * - ``scripts/spare_report.py``
     - release 1.2's final DEF, which has no spares
     - 1
     - ``spare_report: FAULT no spare cells in the layout``
   * - ``scripts/spare_report.py``
     - the grade's DEF with ``spare_3_5``'s D pin taken off its tie net
     - 1
     - ``spare_report: FAULT spare_3_5 D is not tied``
   * - ``scripts/spare_report.py``
     - the first layout of the grade (R19, attempt 1)
     - 1
     - ``spare_report: FAULT a logic cell lies 28.0 um from the nearest group``
   * - ``scripts/period_analysis.tcl``
     - a parasitics file that does not exist
     - 1
     - ``period_analysis: no parasitics /tmp/none.spef``
   * - ``scripts/port_arcs.py``
     - a port that the timing model lacks
     - 1
     - ``port_arcs: views/release_1_2/height_engine_ss.lib: no arc of nosuchport``
   * - ``scripts/check_floorplan.py``
     - the grade's placed DEF against a target of 53.0% within 0.1 point
     - 1
     - ``utilization_pct 53.25 (target 53.00 +- 0.1) MISS``
   * - ``flow/floorplan.tcl``, pins from ``PIN_SOURCE_DEF``
     - release 1.0's placed DEF, whose ``clk`` pin is FIXED, before the floorplan accepted that status
     - 1
     - ``floorplan: cannot read the pin clk of .../place/height_engine.def``

A whole CI run on a fresh clone of commit dda54bd, with an empty home folder, passed in 17 minutes 33
seconds of wall time, while a release run shared the machine.

Release 2.1
-----------

``make ci`` adds release 2.1's copy: its model tests and case comparison with ``signoff run
signoff/height_engine_2_1.toml --only lock,design,bench`` (``make r21_check``). Release 2.1's own scripts
and stages were each seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - script
     - bad input
     - exit
     - lines that flagged it
   * - ``scripts/compare_cases.py --no-temporal-bit 53``
     - the copy's cases with bit 53 set on a beat of a temporal-on profile (workload line 2,500)
     - 1
     - ``DIFFERENCE workload.expect.hex:2500: bits [53] changed outside the allowed tdata bits of a
       temporal-on frame's profile``
   * - ``scripts/compare_cases.py --no-temporal-bit 53``
     - bit 54 flipped (commits line 101); bit 53 cleared in a temporal-off profile; a tuser bit changed
     - 1
     - ``DIFFERENCE commits.expect.hex:101: bits [54] changed outside the allowed tdata bits``;
       ``bit 53 is 0 in the profile of a temporal-off frame``; ``bits [64] changed``
   * - ``eco/spare_cone.py``
     - release 2.0's routed netlist given as the patched netlist
     - 1
     - ``spare_cone: no register of the patched netlist differs from the release``
   * - ``eco/spare_layout.tcl``
     - the plan's edits with one ``eco_route`` line taken out
     - 1
     - ``eco: the edits touched 37 nets and the plan names 36: ...``
   * - ``eco/splice_def.py``
     - the changed-net list with a net that the DEFs lack
     - 1
     - ``splice_def: changed net no_such_net is not in the edited DEF``
   * - ``scripts/compare_clocks.py``
     - release 2.0's SS clock log with the skew of ``clk`` changed from 27.4 to 27.5 ps
     - 1
     - ``compare_clocks: FAIL, 1 of 2 clock figure lines differ from the release's``
   * - ``tools/rename_instances.py``
     - a rename list naming ``spare_99_5``, which the netlist lacks
     - 1
     - ``rename_instances: instance spare_99_5 found 0 times``
   * - ``scripts/mask_compare.py``
     - release 2.0's GDS made again from its DEF with one NAND2 (``_39495_``) moved by 54 nm
     - 1
     - ``FAIL, base or unmapped layers differ: Active BOUNDARY GCut Gate LIG LISD Nselect P_SUB Pselect SDT V0
       fin well``
   * - ``scripts/mask_compare.py --held V7 M8 V8 M9``
     - release 2.0's GDS with a 1 um box added on M9
     - 1
     - ``FAIL, held metal layers differ: M9``
   * - ``scripts/spare_report.py --release``
     - the ECO's edited DEF with ``spare_14_1``'s input taken off its tie
     - 1
     - ``FAULT spare_14_1 is unused and no longer tied as in the release: A on net3287 (was on spare_14_low)``
   * - ``scripts/spare_report.py --release``
     - release 2.0's DEF with ``spare_20_2`` moved one site and ``spare_20_3`` given an RVT master
     - 1
     - ``changed place from FIXED 137484 215190 FS to FIXED 137538 215190 FS``, ``changed master from
       NAND2x1_ASAP7_75t_L to NAND2x1_ASAP7_75t_R``

``scripts/mask_compare.py`` passes release 2.0's GDS against itself (0 masks to make again, 161 s), and
``scripts/spare_report.py --release`` release 2.0's DEF against itself (0 spares used).

A whole CI run on a fresh clone of commit 22f8458, with an empty home folder, passed (exit 0) in 18 minutes
56 seconds of wall time while the release run R23 shared the machine; a run on commit ed5afba passed in 17
minutes 15 seconds.

With release 3.0, ``make ci`` also runs the derivative's ``k4_check`` (model tests, case comparison with
release 2.1 and its tests, ``lock``, ``design`` and ``bench``), ``k4_early`` and ``k4_floorplan_check``, and runs all
its steps two make jobs at a time, each with four threads (design review D5). A whole CI run on a fresh clone of
the release commit f27148d, with an empty home folder, passed (exit 0) in 15 minutes 17 seconds of wall time,
while the release run R28 shared the machine.

The derivative's scripts were seen to fail on these inputs (the derivative's copy and layout, R26):

.. list-table::
   :header-rows: 1

   * - script
     - bad input
     - exit
     - lines that flagged it
   * - ``scripts/compare_k4_cases.py``
     - the derivative's cases with ``tests/cases/k4_compare_planted.patch`` applied: one beat of workload's
       first profile, fused height bit 0 inverted (also run by ``k4/tests``)
     - 1
     - ``DIFFERENCE workload.expect.hex:500: profile 1 (tag 0, frame 0) changed in 1 beats, but no frame on its
       temporal chain has a window-row of 4 or more groups``
   * - ``scripts/compare_k4_cases.py``
     - the derivative's cases with the last digit of line 10 of ``commits.expect.hex`` cut off
     - 2
     - ``BAD INPUT: .../commits.expect.hex:10: not an 84-bit expect line: '03f7115bf037ffeb9037'``
   * - ``scripts/check_floorplan.py`` of the derivative's copy
     - the placed DEF with ``smoother.odd_buffer.memory`` moved up 6.48 um
     - 1
     - ``m8_crossings_smoother_odd_buffer_memory VDD 3, VSS 2 (at least 3) MISS`` and
       ``cells_in_macro_halos 161 MISS``
   * - ``scripts/check_floorplan.py`` of the derivative's copy
     - the placed DEF with ``--die-area-max 44000``; and without the derivative's ``--core``
     - 1
     - ``die_area_um2 44897.1 (at most 44000.0) MISS``; ``core_um 188.406 x 226.260 (frozen 203.202 x
       243.810) MISS``
   * - ``scripts/spare_report.py --channel 0 --limit 50``
     - the routed DEF without the 15 groups that stand in the channels, split over two rows
     - 1
     - ``FAULT a logic cell lies 128.7 um from the nearest group``

With release 3.1, ``make ci`` also runs ``r31_check``: the copy's model tests, the case comparison with
release 3.0's cases and its tests (``eco/tests``, which include the comparison's failure on its planted input,
``tests/cases/r31_compare_planted.patch``), and sign-off's ``lock``, ``design`` and ``bench``. A whole CI run on
a fresh clone of commit dac311b, with an empty home folder, passed (exit 0) in 6 minutes 15 seconds of wall
time.
