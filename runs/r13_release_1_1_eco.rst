R13: release 1.1, the fusion-conflict flag as an ECO on release 1.0
===================================================================

Release 1.1 sets ``m_axis_tdata[55]`` when both heights are present and differ by more than
16 x FUSE_TOL. The change was made on release 1.0's routed database (the final database of R12, whose
DEF has sha256 167b521b...) by ``make eco_finish``, and judged by ``make eco_signoff
SIGNOFF_FLAGS=--record`` on commit 6380ff5 with the build of release 1.0 from R12 in place. The
verdict::

  SIGNOFF PASS height_engine_1_1: 30 passed; not applicable: antenna, levels, faults, record

That run wrote the rows of ``height_engine_1_1`` into ``runs/signoff.csv``. It took 38.5 minutes with
8 sign-off jobs; the ECO itself, from the patched copy to the routed and checked database, takes under
two minutes. Run R14 repeated both sign-offs from a clean checkout.

The cone
--------

The patched RTL synthesizes to 35,149 cells against release 1.0's 35,156, because synthesis
restructures the whole netlist, so nothing but the cones is taken from it. ``eco/cone.py`` found four
new registers, ``stream.queue_conflict[0..3]``, and five register pins whose fan-in reaches them: the D
pins of those four and of ``stream.m_axis_tdata[55]``, which release 1.0 loads with a constant 0. Their
cones, back to the outputs of 109 registers of release 1.0, the four new ones and the port
``m_axis_tready``, hold 112 gates. The cone
repeats the output's load and queue-write decode, because gates of the two netlists can't be paired by
name.

.. list-table:: What the ECO changed (sign-off's frozen figures, and the layout log)
   :header-rows: 1

   * - figure
     - planned from the cone
     - result
   * - cells added
     - 116 (112 gates, 4 scan flip-flops)
     - 116, goal at most 116
   * - cells removed
     - the gate that drove the old constant
     - 1 (``_39973_``, AND2x2), listed under ``except`` with its reason
   * - cells resized, cells moved
     - 0, 0
     - 0, 0 (goal 0 moved)
   * - nets routed again
     - 235 (the cone's nets and those that gain or lose a pin)
     - 248, goal at most 260
   * - fillers
     - not counted by sign-off
     - 488 gave way to new cells, 91 laid in the gaps left

The new cells were legalized into free sites with every other cell held FIRM; the farthest landed
5.11 um from its start place, the mean of what it connects to. Each new flip-flop hangs on the nearest
leaf net below ``stream.output_gate`` (``clknet_leaf_9__10358_`` and ``clknet_leaf_10__10358_``), and
joins scan chain 14 just ahead of its nearest flip-flop, so chain 14 grew from 650 to 654 flip-flops.
Cone inputs read the nearest net of a register's buffer tree, and ``m_axis_tready`` behind its port
cell. The first build read ``m_axis_tready`` at the pin, and sign-off's electrical check failed its
port-buffer item (1 port meets logic with no buffer); the ECO now reads a port only behind its own
buffer or hold cell, and the item passes. That first sign-off also failed its bench and mutants
checks for a reason of the working folder: a make started during the run rebuilt the patched copy
under it, and for a minute its cases were release 1.0's, without the flag. No make ran during the
run that passed.

The frozen check started from release 1.0's final DEF and found no change in ports, pins, pin order,
outline, placement or clock tree beyond the excepted ones (1 removed cell, 4 new clock sinks). The
three rule figures of the ECO database are zero (trunk wire outside M5 to M7, padding, shapes on
reserved M6/M7 tracks), and the router left 0 markers.

Timing before and after
-----------------------

The routed ECO database needed no repair: on the flow's extraction it read setup +85.98 ps at SS, hold
+19.61 ps at SS and +5.21 ps at FF, no slew or capacitance miss, so ``eco/finish.tcl`` passed it on.
Its repair branch, the release's ECO repair to the same margins, was therefore not exercised here.

.. list-table:: Sign-off, release 1.0 (R12) and release 1.1 (R13)
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup, func, SS / TT / FF (ps)
     - +94.3 / +260.2 / +326.8
     - +94.3 / +248.9 / +317.7
   * - setup, shift, SS (ps)
     - +1,058.3
     - +1,058.3
   * - hold, func and shift, SS / TT / FF (ps)
     - +20.3 / +11.3 / +3.3
     - +20.3 / +11.3 / +3.3
   * - static drop, VDD / VSS
     - 1.39% / 1.55%
     - 1.39% / 1.55%
   * - power on the workload, TT
     - 64.3 mW
     - 64.3 mW
   * - cell area, wire length
     - 6,555.1 um2, 253,047 um
     - 6,567.8 um2, 254,015 um
   * - ``clk`` tree at SS
     - 199.3 ps, 20.9 ps skew, 9,760 sinks
     - 199.3 ps, 20.9 ps skew, 9,764 sinks

The worst paths at SS and FF are those of release 1.0. At TT and FF the worst setup path now starts at
``m_axis_tready`` (to ``m_axis_tdata[2]`` and ``[10]``): the cone's NOR reads that input behind its
port hold cell (``input3730``, HB2xp67), whose added load costs the release's own ``m_axis_tready``
paths 9 to 11 ps there. The worst new path is the same input through the cone::

  m_axis_tready (in, 625 ps budget)   816.44
  input3730/Y (HB2xp67)                898.97
  eco_1_1_cell_9 .. eco_1_1_cell_1     1180.08
  stream.m_axis_tdata[55]$_SDFFE_PP0P_/D  1180.70   required 1351.49   slack +170.79 ps (flow, SS)

The new flip-flops' D pins have +198 to +220 ps. The tightest new hold ends are the scan links at the
chain-14 neighbours, +18.8 ps at FF, and the flag's D pins have +27.5 to +42.5 ps.

Hold at the memory pins. Sign-off's worst hold is still +3.3 ps at FF, at
``slots.slot[1].memory.memory/wd_in[23]``, a path of release 1.0 that no ECO cell touches. The ECO
repairs hold on the flow's extraction to the release's ECO margin of 5 ps at every end, memory pins
included, because that margin covered the 0.5 to 3.0 ps seen between the flow's extraction and
sign-off's (R09); this path reads +5.21 ps in the flow and +3.26 ps at sign-off. The margin was not
raised for the ECO, since a larger one would add hold cells on release 1.0's memory paths that the
flag does not need. The figure rests on the memories' typical-only views and is an estimate.

Function and equivalence
------------------------

The patched copy's model tests pass (13), and its cases match release 1.0's except in bit 55
(``scripts/compare_cases.py``: every frame and script file identical, rows only appended, 28,527 beats
with the flag set, 1,656 of them in the new ``conflict`` run). Sign-off's bench ran all 10 runs on the
patched RTL, and gatesim ran them on the patched synthesized netlist and on the ECO netlist (20 of 20).
The ``ranking`` run, described below, was added to the patch after this sign-off; it changes no RTL,
so the layout and the views stay as they are, and ``--only lock,design,bench,faults`` then passed with
all 11 runs.

Sign-off's equiv proved the ECO netlist equal to the patched synthesized netlist (all 9,998 registers, 89
outputs, 606 memory inputs), and its rtl check compared it with the patched RTL, with 183 of 30,689
points resting on random runs. ``make eco_equiv`` proved the ECO netlist equal to the
patched RTL with the equivalence checker (``EQUIVALENT``, with ``scan_en`` held at 0 and the scan outputs left out).

Mutants were drawn on the patched design: the default draw caught 29 of 30 and 19 of 20, with the two
survivors of release 1.0. None of its mutants, nor any of two further draws made for a review (seeds 2
and 3), fell on the new logic, so four faults on it are planted by the ECO's configuration, each of
which must fail the bench: the boundary at 16 x FUSE_TOL taken with >=, the conf1 term dropped, the
incoming configuration's FUSE_TOL in place of the profile's copy, and ``m_axis_tdata[55]`` reloaded while
a beat is offered. ``--only lock,design,bench,faults`` caught all four, in the workload, corners,
backpressure and workload runs.

The review draws first left 11 survivors, all in logic of release 1.0, and seed 2 caught only 25 of 30,
under the bar of 26. Five of them can change an output, and release 1.1's bench got a run for them,
``ranking``: a group carried across a beat boundary against an equal copy later in the row, a fourth
list entry whose crossing sum reaches bit 14, ties between a four-group comb and a later line, faint
lines behind the comb, and a reference register written without COMMIT. On the final patch seed 2
catches 28 of 30 and 20 of 20, seed 3 27 of 30 and 19 of 20, and the default draw is unchanged. The
other six cannot change an output:

.. list-table::
   :header-rows: 1

   * - survivor
     - why no output can show it
   * - ``sorted_width[30]`` stuck at 1, ``group_width`` bit 7 inverted
     - widths only reach slot-word bits 33:26, which the backtrack never reads
   * - ``!backtrack_busy`` stuck at 1 (``profile_rows_written``)
     - frame ends are at least 65,536 cycles apart and a backtrack lasts about 2,600, so the two never
       meet (the bench's ``frame_overlap`` assertion states the same)
   * - line-buffer ``read_enable`` stuck at 1
     - the extra reads only refill the read register, which the next real read overwrites before use
   * - ``carry_count`` reset stuck at 0
     - it is read only for a carried group, and the first beat after reset loads it before any carry
   * - ``flush_tag`` on ``frame_complete`` stuck at 1
     - it tags only point 1023, and the path-cost unit takes the frame tag from point 0

These reasons were worked from the RTL, not proved by a tool.

Scan and four-state
-------------------

All 16 chains shift 512 bits through the ECO netlist, chain 14 with 654 flip-flops
(``make eco_layout_checks``). Four-state passes on the patched RTL (signature pixel ``63f7a201``, ring
``287af83b``, the same from random starts) and on the ECO netlist.

On both routed netlists, release 1.0's and the ECO's, the gate-level four-state run prints the pixel
signature as ``xxxxxxxx``. A probe bench that tracked all 105 output bits at every clock found these
outputs unknown, all X and never Z, and only while both resets are still held:

.. list-table::
   :header-rows: 1

   * - outputs
     - unknown until
     - origin
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tvalid``, ``m_axis_tlast``, ``scan_out[14:1]``
     - the third pixel clock edge (3.1 ns)
     - synchronous-reset flip-flops, reset from the third edge through the two-stage ``reset_sync``
   * - ``ring_out_valid``, ``ring_out_data``, ``scan_out[15]``
     - the third ring clock edge (53.3 ns)
     - ``ring.ring_out_valid`` and ``ring.ring_out_data``; ``scan_out[15]`` is the inverse of
       ``ring_out_valid`` in functional mode, since chain 15 ends on that register

After that no output is unknown, and no data bit is unknown while its valid is high. The bench folds
``scan_out`` into the pixel signature from the third pixel edge, when ``scan_out[15]`` is still X, so
the running sum stays X. The X is not simulator pessimism: the flip-flops hold arbitrary values until
reset reaches them. The RTL drives ``scan_out`` to 0 (the chains exist only in the netlist) and resolves
an X reset optimistically, so its signature is known; with ``scan_out`` masked the gate signature equals
the RTL's (``9cf7a201`` for release 1.0, ``63f7a201`` for release 1.1). Once the X has cleared, the gate
signature still differs from the RTL's, because the netlist's ``scan_out`` carries live register state.

Not run or open
---------------

- The repair branch of ``eco/finish.tcl`` was not exercised: nothing missed.
- No draw put a mutant on the new logic; the four planted faults stand in for it.
- Six survivors of the review draws remain, unreachable by the reasons above, which no tool has proved.
- The four-state probe used seed 1 with ``scan_en`` 0 and ``m_axis_tready`` 1, zero-delay models and RVT
  models for LVT and SLVT cells; glitches between samples in the first 60 ns were not examined.
- The memories keep their typical-only views; hold at their pins and the drop are estimates.
