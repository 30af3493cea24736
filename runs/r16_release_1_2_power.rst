R16: release 1.2, power recovered by threshold swaps on release 1.1
===================================================================

Release 1.2 swaps cells of release 1.1's routed database to higher-threshold twins of the same
footprint and adds hold cells at the memory inputs. The ECO runs from release 1.1's final database
(``build/release_1_1/finish/height_engine.odb``) by ``make power_finish``, and ``make power_signoff
SIGNOFF_FLAGS=--record`` judged it on commit 096d185 with release 1.1's build in place. The verdict::

  SIGNOFF FAIL height_engine_1_2 (not signed off): 29 passed; failed: goals; not applicable: antenna, levels, faults, record

The one failed item is the power goal: the standard cells draw 16.860 mW against the goal of 16.76 mW.
It stands on ``signoff/pending`` with that figure and its cause. Every other check passed, among them
frozen (7 of 7, with the clock network's 301 swaps excepted), equiv and rtl, gatesim (22 of 22), slack
(36 of 36), drc and routing (0 markers), ir, power, the bench on release 1.1's design, coverage and
mutants. The run took 34 minutes with 8 sign-off jobs. The ECO itself takes about one minute.

Swaps
-----

Every LVT and SLVT cell off the clock network whose worst setup slack was at least the 10 ps guard
(22,378 cells) was swapped to its RVT twin with ``swapMaster``, which keeps the footprint, the pins and
the wires. The flow then timed all three corners on release 1.1's extraction and gave swaps back until
no end lay under the guard, no slew or capacitance limit was broken and no hold end had lost its 5 ps:

.. code-block:: text

   power: swaps round 1: 966 setup and 0 hold ends under their margins, 52 slew and 0 capacitance misses, 1672 swaps given back
   power: swaps round 2: 381 setup and 0 hold ends under their margins, 0 slew and 0 capacitance misses, 1088 swaps given back
   power: swaps round 3: 13 setup and 0 hold ends under their margins, 0 slew and 0 capacitance misses, 20 swaps given back
   power: swaps: settled after 5 rounds, 0 hold ends left to the repair
   power: 301 clock network cells swapped to RVT
   power: clock network round 1: 2 setup and 5 hold ends under their margins, 0 slew and 0 capacitance misses, 7 swaps given back

A path under the guard gives back its end flip-flop's swap first, then its start flip-flop's, and only
then its gates', because the RVT flip-flop has 26 ps more setup time at SS. The 52 slew misses of the
first round were RVT cells driving long nets, and each gave back its driver. After the clock network's
swap, hold ends under their margin give back only their end flip-flop's swap, since slower gates only
help hold. One end that no swap reached (``input_stage.input_frame[3]``, whose input hold the later
clock shortened) was left to the repair. 19,875 swaps were kept: 19,574 off the clock network and all 301
of it (288 tree buffers, 8 memory clock buffers, 5 clock gates).

.. list-table:: Swaps kept, by class
   :header-rows: 1

   * - class
     - LVT and SLVT before
     - swapped
     - left LVT or SLVT
   * - scan flip-flops
     - 9,047
     - 8,469
     - 578
   * - clock network
     - 301
     - 301
     - 0
   * - other logic, buffers and inverters
     - 13,279
     - 11,105
     - 2,174
   * - hold cells
     - 52
     - 0
     - 52

Hold cells at the memory inputs
-------------------------------

After the swaps the flow read 83 memory inputs under the 26 ps target at FF. Each got an RVT hold cell
in front of its pin (82 HB1xp67, 1 HB2xp67, the smallest that reached the target), legalized into free
sites with every other cell held; the farthest landed 5.0 um from the pin. 226 fillers gave way and
59 gap fillers were laid. 163 nets were routed again with the trunk hook, padding and reserved tracks.

On the extracted wires the memory inputs read 23.49 ps and one other end 3.46 ps at FF, so the repair
ran, for the first time in an ECO of this block. The memories' clock pins took 13 ps of extra hold
uncertainty for the repair, so that one repair to the 5 ps margin brought the memory inputs to 26 ps.
It added 6 hold cells, and every figure was then met:

.. code-block:: text

   power: after repair: slow setup 11.26 ps hold 10.97 ps, typical setup 195.14 ps hold 9.79 ps, fast setup 289.95 ps hold 5.28 ps
   power: after repair: memory inputs' hold at FF 26.16 ps (history.memory.memory/wd_in[13]), other ends 5.28 ps; 0 slew and 0 capacitance misses
   power: 0 router markers

.. list-table:: Sign-off's frozen figures against the goals
   :header-rows: 1

   * - figure
     - goal
     - result
   * - cells resized (swapped)
     - at most 19,875
     - 19,875
   * - cells added
     - at most 95
     - 89
   * - cells moved, removed
     - 0 moved
     - 0, 0
   * - nets routed again
     - at most 200
     - 170

Timing
------

.. list-table:: Release 1.1 (R14) and release 1.2 (this run), ps
   :header-rows: 1

   * - figure
     - release 1.1, flow / sign-off
     - release 1.2, flow / sign-off
   * - setup SS, func
     - 85.98 / 94.3
     - 11.26 / 17.9
   * - setup TT, FF, func
     - 241.6, 312.0 / 248.9, 317.7
     - 195.1, 290.0 / 202.3, 296.3
   * - setup SS, shift
     - n/a / 1,058.3
     - n/a / 1,015.6
   * - hold SS
     - 19.61 / 20.3
     - 10.97 / 11.3
   * - hold FF, worst end
     - 5.21 / 3.3 (a memory input)
     - 5.28 / 4.7 (``stream.job_reference[29]`` scan input)
   * - hold FF, memory inputs
     - 5.56 / 3.26 (``slots.slot[1].memory.memory/wd_in[23]``)
     - 26.16 / 22.34 (``slots.slot[2].memory.memory/wd_in[35]``)

The worst setup path at SS runs from ``path_cost.stage2_temporal_distance[4]`` to
``path_cost.stage3_temporal[15]`` (release 1.1: within the group tracker, 85.98 ps). The worst hold path
at FF ends at ``stream.job_reference[29]``'s scan input. The memory-input figures rest on the memories'
typical-only views and are estimates.

``make power_memory_hold`` timed all 468 memory inputs that have a hold check at FF on sign-off's own
parasitics of the final database (128 write-mask pins are tied and have none):
``slots.slot[2].memory.memory/wd_in[35]`` 22.41 ps, every pin at or above the 20 ps margin. On release
1.1's database and parasitics the same check failed, 118 pins under the margin and 3.28 ps at
``slots.slot[1].memory.memory/wd_in[23]``, and it failed on a missing parasitics file.

Clock
-----

The RVT clock network is later at every corner (``make power_layout_checks``):

.. list-table:: ``clk`` at each corner, largest insertion and skew, ps
   :header-rows: 1

   * - corner
     - release 1.1
     - release 1.2
   * - SS
     - 199.3, 20.9
     - 254.0, 27.0
   * - TT
     - 150.0, 18.1
     - 181.9, 21.1
   * - FF
     - 123.3, 17.5
     - 142.4, 18.1

Both stay inside the limits of 350 and 80 ps at SS. ``ring_clk`` grew from 116.8 to 155.8 ps at SS.

Power
-----

.. list-table:: Standard-cell power at TT on the workload, sign-off (R14 for release 1.1), mW
   :header-rows: 1

   * - class
     - release 1.1
     - release 1.2
     - change
   * - scan flip-flops
     - 11.109
     - 10.628
     - -0.481
   * - clock network
     - 3.370
     - 3.237
     - -0.133
   * - buffers and inverters
     - 1.264
     - 1.221
     - -0.043
   * - other logic
     - 1.815
     - 1.682
     - -0.133
   * - hold cells
     - 0.088
     - 0.093
     - +0.005
   * - standard cells
     - 17.645
     - 16.860
     - -0.785 (-4.45%)

By unit, the peak unit's flip-flops fell by 0.268 mW, the derivative filter's by 0.147 mW and the flat
logic and clock network by 0.302 mW. The memories' 46.61 mW (estimate) is unchanged, and so is the
static drop (1.39% VDD, 1.55% VSS). ``make power_compare`` prints the whole comparison.

Three attempts on the 5% goal
-----------------------------

.. list-table::
   :header-rows: 1

   * - attempt
     - what changed
     - standard-cell power (mW)
   * - 1 (commit aacdf2e)
     - LVT and SLVT cells off the clock network swapped, a failing path giving back all its swaps; 19,236
       kept, 8 hold cells at the memory inputs for an 18 ps target
     - 16.957, sign-off
   * - 2
     - attempt 1's database with the clock network's 301 cells swapped as well
     - 16.852, estimate on sign-off's activity
   * - 3 (this run)
     - swaps given back flip-flop first, 345 more kept; the clock network swapped; 89 hold cells
     - 16.860, sign-off

The goal is out of reach of swaps. Every cell swapped to RVT, with timing ignored, reads 16.757 mW
(R15), and the 2,804 cells that the guard keeps LVT or SLVT hold at most 0.09 mW of that. Two things
limit it. A flip-flop draws 7% less as RVT on the workload, where the Liberty tables' mean promised 15%,
and the flip-flops are 63% of the standard-cell power. The clock network's switching, about 2.4 mW, is set by
its wires and its 10,008 sinks, which no swap changes. Downsizing bounds at 0.016 mW (R15), and the
release-1.0 hold cells draw 0.09 mW in all.

Not run
-------

Attempt 2 was not signed off on its own; its figure is the flow's estimate. The memory-input margin
rests on the kit flip-flop's corner spread, not on a characterized memory. The first sign-off of
attempt 1 ran while a make of the project's checks rebuilt the layout in the build folder, so only its
power figure is quoted, which sign-off computed on the copy of the layout that it exports at its start.
