Integration notes
=================

The height engine is delivered as a hardened block of 208.602 by 249.210 um: a GDS, a LEF abstract,
Liberty timing models for both clocks at SS, TT and FF, netlists, parasitics at each corner and the
constraints of each mode. The SoC carries two engines, one for each camera. Both are the same block,
placed twice; each has its own clock, reset and register-ring ports, and the two can sit on one register
ring. The figures below come from the routed block of release 1.0 (commit f3b33b9), as measured in run
R11 and again in the release run R12 on the same layout, unless another run is named. Release 1.1 is
the same block with one more output bit; its differences are listed under Release 1.1.

Pins
----

Signal pins are 0.024 by 0.084 um on M5 along the north edge and 0.084 by 0.024 um on M4 along the
west and east edges, on the routing tracks of their layer. Locations are pin centres from the block's
lower-left corner.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - location (um)
   * - ``pix_*`` (80)
     - west
     - M4
     - y 182.460 to 211.068
   * - ``m_axis_*`` (81)
     - east
     - M4
     - y 173.436 to 189.948
   * - ``clk``
     - north
     - M5
     - x 104.316
   * - ``rst_n``
     - north
     - M5
     - x 86.652
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_*`` (9), ``ring_out_*`` (9), ``scan_en``
     - north
     - M5
     - x 129.852 to 134.460
   * - ``scan_in[*]`` (16)
     - north
     - M5
     - x 5.052 to 203.388
   * - ``scan_out[*]`` (16)
     - north
     - M5
     - x 56.700 to 66.492
   * - ``VDD``, ``VSS``
     - every M9 strap, full height
     - M9
     - see Power

The LEF abstract gives every pin's exact shape. The pixel pins face the abutting sensor receiver and
the stream pins the 3D point processor.

Clocks
------

``clk`` is the 800 MHz pixel clock, shared with the sensor receiver and the 3D point processor.
``ring_clk`` is the 50 MHz register-ring clock and is asynchronous to ``clk``. Both trees are built
inside the block and run from the clock pin to every register and memory clock pin. The top balances
its receiver and point processor against the insertion delays below, which are each corner's own
delays without derates, over every sink (10 of the ``clk`` sinks are memory clock pins).

.. list-table:: Clock insertion delay and skew (``make clock_corners`` on the layout of R11)
   :header-rows: 1

   * - clock
     - corner
     - insertion min / mean / max (ps)
     - skew (ps)
   * - ``clk``
     - SS
     - 178.4 / 184.0 / 199.3
     - 20.9
   * - ``clk``
     - TT
     - 131.9 / 137.8 / 150.0
     - 18.0
   * - ``clk``
     - FF
     - 105.8 / 112.6 / 123.2
     - 17.5
   * - ``ring_clk``
     - SS
     - 114.8 / 116.1 / 116.8
     - 2.0
   * - ``ring_clk``
     - TT
     - 84.5 / 86.5 / 87.7
     - 3.2
   * - ``ring_clk``
     - FF
     - 67.2 / 69.8 / 71.5
     - 4.3

The specification's limits, 350 ps of insertion and 80 ps of skew for ``clk`` at SS, are checked by
``make clock_figures``: 199.3 ps of insertion and 20.9 ps of skew over 9,760 sinks (run R11).

Ports and budgets
-----------------

The block's constraints count each port delay from the mean clock arrival at its registers (180 ps
after the clock pin at SS). The Liberty models give every arc from the clock pin, so their figures
include the block's clock tree.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget inside the block
   * - ``pix_*``
     - ``clk``
     - 750 ps after a 500 ps input delay from the receiver; 0 ps minimum input delay
   * - ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tuser``
     - ``clk``
     - 625 ps to the output, 5 fF load
   * - ``m_axis_tready``
     - ``clk``
     - 625 ps after a 625 ps input delay
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 9 ns in and out
   * - ``rst_n``, ``scan_en``, ``scan_in[0..14]``, ``scan_out[0..14]``
     - ``clk``
     - 30% of the period in each mode
   * - ``ring_rst_n``, ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - 30% of the period in each mode

Every switching port has a buffer between it and the logic, and the top drives each input with at least
a BUFx4 (BUFx8 on the clocks), as the constraints assume.

Resets and modes
----------------

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and each is synchronized inside its own
domain. At power-up both must be low, and ``rst_n`` must stay low until ``ring_rst_n`` has been low for at
least three ``ring_clk`` cycles, with both clocks running. After power-up either reset may be applied
alone. The interface reference gives what each port does during and after a reset of each domain.

In the ``func`` mode ``scan_en`` is low. In the ``shift`` mode both clocks run at 10 ns and ``scan_en``
is high. The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``; chain 15 holds the ring domain's
flip-flops only. Every scan flip-flop has an inverting output, so a chain of odd length inverts the
shifted data.

Power
-----

The block has one supply pair, ``VDD`` (0.7 V nominal, 0.63 V at SS) and ``VSS``. Its grid runs from the M1 and M2
rails through M5 straps and via stacks to M8 and M9 straps, each 1.6 um wide.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - ``VDD`` at (um)
     - ``VSS`` at (um)
   * - M9
     - vertical, full height
     - x = 18.3 + 21.6 k, k = 0 to 8
     - x = 13.5 + 21.6 k, k = 0 to 8
   * - M8
     - horizontal, full width
     - y = 19.344 + 10.752 k, k = 0 to 21
     - y = 14.480 + 10.752 k, k = 0 to 21

Every M9 strap is a supply pin of the block over its whole length. The top's grid meets the block on
M9: its own M9 straps run on through the block's outline at the same x positions, or its bumps and
straps above land on the block's M9 straps. The top routes no signal on M8 or M9 over the block.

The static drop of the block, fed at its M9 straps, at the workload's power is 1.39% (9.71 mV) of VDD and
1.55% (10.9 mV) of VSS (run R11), both worst at the western line buffer. The requirements allow 2.5% on each rail for the whole path from the bumps,
and the drops of the levels add, so the chip's grid from the bumps to the block's M9 pins has
0.95% of the supply left on the worse rail. The memories' powers are the stated 3.5 mW for each
2048x39 macro and 1.5 mW for each 64x64 macro, so these figures are estimates.

Routing over the block
----------------------

Inside the block signals route on M1 to M7, and the supply on M1, M2, M5, M8 and M9 with via stacks
through M6 and M7. Every fourth track of M6
and M7, at 0.016 um plus a multiple of 0.256 um from the block's origin (974 tracks on M6, 815 on M7),
stays empty across the whole block, and the chip may route its own sensor-to-processor wires on them
over the block. The abstract leaves a corridor of 0.096 um open over each such track and obstructs the
rest of M1 to M7; the top routes nothing else over the block below M8.

The three rule figures of the final routed database, from ``make rule_figures`` in run R11:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - trunk wire outside M5 to M7
     - 0 (0.000 um)
   * - padding violations
     - 0
   * - shapes on reserved M6/M7 tracks
     - 0

``scripts/check_lef_tracks.py`` counts the reserved tracks that the abstract blocks, and ``make lef``
fails unless the count is zero. On the views of release 1.0 it found 0 of 1,789 blocked.

Timing models
-------------

``views/height_engine_ss.lib``, ``_tt.lib`` and ``_ff.lib`` give setup and hold of every input and
clock-to-output of every output against ``clk`` or ``ring_clk``, and ``scan_en`` against both. They
include the block's clock trees and its port buffers. They carry no clock uncertainty, no derate and no
input driver, because the top applies its own uncertainty and derates to the block like any other
cell and its own drivers to the pins. Each model was written in a session with only its corner loaded.
The platform's extraction rules hold one model, so the three SPEF files carry the same parasitics and
only the cell delays differ between the corners.

The memories have typical-only timing views, used at every corner with a 10% derate on each side in
the block's own sign-off. Every arc that passes a memory, the memory read paths and the hold at the
memory pins are therefore estimates, as are the power and the static drop.

Release 1.1
-----------

Release 1.1 (commit ae2c2db) sets ``m_axis_tdata[55]`` as the fusion-conflict flag (see the interface
reference). It was made as an ECO on the routed database of release 1.0, and its sign-off (runs R13
and R14) found the outline, the
pins and their order, the ports and the place of every cell of release 1.0 unchanged. The block is
therefore a drop-in replacement: the top's floorplan, grid, pin access and routing over the block stay
as they are. Its views are committed in ``views/release_1_1/`` beside those of release 1.0, and ``make
eco_views`` builds all of them into ``build/release_1_1/views/``.

What changes for the chip team:

.. list-table:: Release 1.1 against release 1.0 (views and runs R12 and R13)
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
   * - ``m_axis_tdata[55]``
     - 0 in every beat
     - the fusion-conflict flag, from the same output register
   * - clock to ``m_axis_tdata[55]``, smallest load and slew, SS / FF
     - 258.4 / 154.8 ps
     - 288.0 / 169.5 ps
   * - ``m_axis_tready`` setup and hold, smallest slew, SS
     - 254.7 ps, 67.7 ps
     - 272.8 ps, 53.2 ps
   * - scan chain 14 (``scan_in[14]`` to ``scan_out[14]``)
     - 650 flip-flops
     - 654 flip-flops
   * - ``clk`` sinks, insertion and skew at SS
     - 9,760, 199.3 ps, 20.9 ps
     - 9,764, 199.3 ps, 20.9 ps
   * - static drop, VDD / VSS
     - 1.39% / 1.55%
     - 1.39% / 1.55%

The register behind ``m_axis_tdata[55]`` now also feeds the flag's hold logic, so its clock-to-output
delay grew by about 30 ps, and ``m_axis_tready`` drives one more gate behind its port cell. Both stay
well inside the 625 ps port budgets. The four new flip-flops of chain 14 lie ahead of
``stream.queue[188]``, ``stream.queue[256]``, ``stream.queue[263]`` and ``stream.queue_write_pointer[1]``;
a test program for the chain must shift 654 bits to pass through it. The other chains, the clock trees'
insertion at every corner (``make eco_layout_checks``, within 0.1 ps of the table in Clocks) and the
power figures are those of release 1.0.

Release 1.2
-----------

Release 1.2 recovers standard-cell power on the routed database of release 1.1, with the same function,
outline, pins, ports and cell places. Of release 1.1's cells, 19,864 changed threshold voltage in place
(LVT and SLVT to RVT), 301 of them in the clock network, whose 192 leaf buffers were also downsized from
BUFx12f to BUFx10 in place. 85 hold cells were added: 49 at the memory inputs and 36 at ends whose hold
the later clock had reduced. Its views are committed in ``views/release_1_2/``, and ``make power_views``
builds all of them into ``build/release_1_2/views/``. The abstract is identical to release 1.1's, so the
top's floorplan, grid, pin access and routing over the block stay as they are. The timing models change,
and the top must be timed again with them.

.. list-table:: Release 1.2 against release 1.1 (views, sign-off runs R14 and R16, ``make power_layout_checks``)
   :header-rows: 1

   * - item
     - release 1.1
     - release 1.2
   * - ``clk`` insertion and skew at SS
     - 199.3 ps, 20.9 ps
     - 270.1 ps, 46.2 ps
   * - ``clk`` insertion at TT and FF (largest)
     - 150.0 ps, 123.3 ps
     - 190.9 ps, 147.6 ps
   * - ``ring_clk`` insertion at SS (largest)
     - 116.8 ps
     - 168.1 ps
   * - clock to ``m_axis_tdata[55]``, smallest load and slew, larger edge, SS / FF
     - 308.1 / 179.5 ps
     - 427.4 / 220.1 ps
   * - ``m_axis_tready`` setup and hold, SS
     - 272.8 ps, 53.2 ps
     - 283.5 ps, 120.5 ps
   * - ``pix_valid`` hold, SS / FF
     - 75.7 / 67.0 ps
     - 134.1 / 88.1 ps
   * - standard-cell power at TT on the workload
     - 17.645 mW
     - 16.646 mW

The clock network is RVT now, with smaller leaf buffers, so the clock reaches the registers up to 71 ps
later at SS and 24 ps later at FF. With the slower output registers, the clock-to-output arcs grew by 75
to 170 ps at SS (the most on ``scan_out``, which shift mode times at 10 ns), and the hold requirements at
the inputs by 39 to 69 ps at SS and 14 to 25 ps at FF. Every port still meets its budget in sign-off. A
top whose clock tree was balanced to release 1.1's insertion must be balanced again to the new timing
models. The scan chains, the reset and the memories' connections are those of release 1.1.

1 GHz grade
-----------

Release 2.0 is a faster grade of the same block for a faster sensor: ``clk`` at 1.0 ns (1 GHz at SS),
with release 1.1's function, every port, pin shape, pin order and the outline of release 1.2, so that
either grade fits the same place in the chip. Every port budget stays in ps (500 ps on the pixel bus,
625 ps on the stream and ``m_axis_tready``, 9 ns on the ring) and the crossings between the clocks are
bounded to one pixel period, 1,000 ps. The grade is a layout of its own, so its cells, clock tree, wires
and timing models differ from release 1.2's; its views are committed in ``views/grade_1ghz/``, and ``make
grade_views`` builds all of them into ``build/grade_1ghz/build/views/``. The LEF abstract has the same
pins, and a top that reserves tracks over the block must take its obstructions again from the grade's
abstract. Its sign-off configuration is ``signoff/height_engine_1ghz.toml``.

.. list-table:: The grade against release 1.2 (views; sign-off R16 and R19; ``make clock_corners``)
   :header-rows: 1

   * - item
     - release 1.2 (800 MHz)
     - 1 GHz grade
   * - ``clk`` insertion and skew at SS
     - 270.1 ps, 46.2 ps
     - 195.6 ps, 27.4 ps
   * - ``clk`` insertion at TT and FF (largest)
     - 190.9 ps, 147.6 ps
     - 146.7 ps, 119.8 ps
   * - ``ring_clk`` insertion at SS (largest)
     - 168.1 ps
     - 85.2 ps
   * - clock to ``m_axis_tdata[55]``, smallest load and slew, larger edge, SS / FF
     - 427.4 / 220.1 ps
     - 270.7 / 158.8 ps
   * - clock to ``scan_out[0]``, SS / FF
     - 565.9 / 281.9 ps
     - 381.6 / 212.9 ps
   * - ``m_axis_tready`` setup and hold, SS
     - 283.5 ps, 120.5 ps
     - 98.3 ps, 57.3 ps
   * - ``pix_valid`` setup and hold, SS
     - -88.4 ps, 134.1 ps
     - 41.7 ps, 12.1 ps
   * - static drop, VDD / VSS, at the workload's power
     - 1.39% / 1.55% (800 MHz, R11)
     - 1.19% / 1.35% (8.34 / 9.47 mV)

The grade's clock network is LVT, as in releases 1.0 and 1.1, so its clock is earlier than release 1.2's
and its clock-to-output arcs shorter. A top that balanced its tree to release 1.2's models must balance
it again to the grade's. ``pix_valid`` needs 41.7 ps of setup at SS where release 1.2 needed none
(-88.4 ps), and the other pixel inputs follow it, so at 1 GHz the receiver's launch must leave the pixel
bus settled 42 ps before the edge at the block's pin within the 500 ps budget. Every port meets its
budget in the grade's sign-off.

Supply
~~~~~~

The grid is release 1.2's: the same M5, M8 and M9 straps at the same positions, and the M9 straps are
the supply pins as before. Only the two line buffers' own M5 straps run at half the pitch (1.28 um),
which doubles the cuts between their M4 supply pins and M8. Their centres are where release 1.0's drop
peaks, and at 1 GHz, with the memories' stated powers scaled by 1000/800, the grade's drop stays under
that of the 800 MHz block: 1.19% (8.34 mV) of VDD and 1.35% (9.47 mV) of VSS at the workload's power,
fed at the M9 straps (run R19), both worst at the western line buffer as before. The requirements allow
2.5% on each rail for the whole path from the bumps, so the chip's grid from the bumps to the grade's M9
pins has 1.15% of the supply left on the worse rail, against 0.95% with the 800 MHz block. The
memories' powers are the stated 4.375 mW for each 2048x39 macro and 1.875 mW for each 64x64 macro, so
these figures are estimates.

Spare cells
~~~~~~~~~~~

The grade carries 31 spare groups for metal-only changes, 372 cells (0.88% of the standard cells),
one on each point of a 25 um grid over the core that has free sites within reach, outside the 2 um halos
and the channels between the memories. Each group stands in one row and holds, left to right, a TIELO,
INVx2, BUFx2, NAND2x1, NOR2x1, an SDFHx1, AOI21x1, OAI21x1, a second SDFHx1, XOR2x1, an RVT HB1xp67 hold
cell and a TIEHI, all LVT but the hold cell. Their instances are named ``spare_G_N`` (group G, position
N) and are fixed in place. The gates and the hold cell have their inputs on the group's TIELO
(net ``spare_G_low``) and their outputs open; the TIEHI's output is open. The two flip-flops take the
ungated ``clk`` from the tree, ``scan_en`` and D from the TIELO, and are links of the nearest scan chain:
the 15 chains of the pixel domain hold 654 or 655 bits, against 650 (654 for chain 14) in release 1.2,
and chain 15 is unchanged at 244. No logic cell outside the channels lies
more than 22.8 um from a group (``make grade_spares``); the cells in the channels between the memories are
up to 167 um from one. ``doc/layout_grade_1ghz_spares.png`` shows the groups.

Release 2.1
-----------

Release 2.1 sets ``m_axis_tdata[53]`` as the no-temporal-reference flag (see the interface reference). The
point processor receives a 1 on every beat of a profile whose path was chosen without the temporal cost. These
are the profiles of the first two complete frames after a pixel reset, power-up included, and their paths follow
a secondary reflection more easily, so the point processor can weight them. Every other bit, ``m_axis_tlast``,
``m_axis_tuser``, the cycle of every beat, the latency and the status counters are those of release 2.0.

The change is made in metal only on the routed database of release 2.0, on its spare cells. The cells and
their places, the clock tree, the pins, the pin order and the outline are release 2.0's, and only connections
and wires on M1 to M7 change. The top's floorplan, grid, pin access and routing over the block therefore stay
as they are for the grade. Its views are committed in ``views/release_2_1/``, and ``make r21_views`` builds
all of them into ``build/release_2_1/views/``. The timing models change, and the top must be timed again
with them. Its sign-off configuration is ``signoff/height_engine_2_1.toml``.

.. list-table:: Release 2.1 against release 2.0 (views; sign-off R19 and R22; ``make r21_layout_checks``)
   :header-rows: 1

   * - item
     - release 2.0
     - release 2.1
   * - ``m_axis_tdata[53]``
     - 0 in every beat
     - the no-temporal-reference flag, from the same output register, loaded with the beat
   * - clock to ``m_axis_tdata[53]``, smallest load and slew, larger edge, SS / TT / FF
     - 266.6 / 195.6 / 157.5 ps (a register that holds 0)
     - 263.0 / 193.4 / 155.7 ps
   * - ``m_axis_tready`` setup and hold, SS
     - 98.3 ps, 57.3 ps
     - 98.2 ps, 57.3 ps
   * - LEF abstract
     - the grade's
     - the same pins, shapes and obstructions; only the order of the pins in the file differs
   * - spare cells used, of 372
     - none
     - 4 flip-flops, 15 gates, no hold cell
   * - spare cells left
     - 31 groups of two flip-flops, seven gates, a hold cell and two ties
     - 58 flip-flops, 31 INV, 31 BUF, 28 NAND2, 28 NOR2, 29 AOI21, 28 OAI21, 27 XOR2, 31 hold cells
   * - ``clk`` sinks, insertion and skew at SS
     - 9,826, 195.6 ps, 27.4 ps
     - the same
   * - ``clk`` insertion at TT and FF (largest)
     - 146.7 ps, 119.8 ps
     - the same
   * - ``ring_clk`` insertion at SS (largest)
     - 85.2 ps
     - the same
   * - scan chains
     - 15 of 654 or 655, one of 244
     - the same, in the same order
   * - static drop, VDD / VSS, at the workload's power
     - 1.19% / 1.35%
     - the same (sign-off R22)

In release 2.0 the output register behind ``m_axis_tdata[53]`` always holds 0. In release 2.1 it loads the flag
with every beat and keeps it while the beat is offered. Its hold logic reads the register's inverted output
and release 2.0's hold and load-select nets of the output register bank, and never the net into the port's
buffer, so the clock-to-output arc of bit 53 stays within 4 ps of release 2.0's (and 3.6 ps faster at SS, as
the gate that held it at 0 no longer loads that net). The new path from ``m_axis_tready`` to bit 53 has 71.4 ps
of setup slack at SS on the flow's extraction; the block's worst path from that input keeps release 2.0's.

The metal-only change leaves every base layer of release 2.0 as it was, so only the metal and via masks that
changed are made again. The by-layer comparison of the two GDS files (``make r21_masks``) finds every base layer
and V7, M8, V8 and M9 identical, and 12 metal masks to make again: M2 to M7 and V1 to V6; M1 is unchanged (the masks that
differ are listed in the run record R22).

The spare flip-flops that hold the new registers were already clock sinks and links of their scan chains, so
the clock trees and the chains are release 2.0's. All 19 clock figure lines of ``make r21_layout_checks``
(insertion and skew of both clocks at SS, TT and FF, and the memory clock pins) equal release 2.0's, and all
16 chains shift 512 bits.

Release 3.1
-----------

Release 3.1 sets ``m_axis_tdata[54]`` as the list-full flag (see the interface reference). It is 1 on a beat
whose row kept four candidates in the window-row of either wavelength, so a weaker group may have been
dropped and the point processor can lower the point's weight. Every other bit, ``m_axis_tlast``,
``m_axis_tuser``, the cycle of every beat, the latency and the status counters are those of release 3.0.
Release 3.1 is not signed off yet (see the releases document).

The change is made in metal only on the routed database of release 3.0, on its spare cells. Cells, places,
clock tree, pins, pin order and outline are release 3.0's, and only connections and wires on M1 to M7 change.
Its views are committed in ``views/release_3_1/``, and its sign-off configuration is
``signoff/height_engine_3_1.toml``.

.. list-table:: Release 3.1 against release 3.0 (views; sign-off R27 and R30; ``make r31_layout_checks``)
   :header-rows: 1

   * - item
     - release 3.0
     - release 3.1
   * - ``m_axis_tdata[54]``
     - 0 in every beat
     - the list-full flag, from the same output register, loaded with the beat
   * - clock to ``m_axis_tdata[54]``, SS / TT / FF
     - 400.6 / 278.0 / 208.6 ps
     - 463.7 / 316.4 / 233.5 ps
   * - ``m_axis_tready`` setup, SS / TT / FF
     - 194.2 / 131.3 / 96.7 ps
     - 228.8 / 150.4 / 110.9 ps
   * - ``m_axis_tready`` hold, SS
     - 143.5 ps
     - the same
   * - LEF abstract
     - release 3.0's
     - identical
   * - metal masks to make again
     - none
     - 12 (M2 to M7, V1 to V6); every base layer and V7, M8, V8, M9 identical
   * - spare cells used
     - none
     - 9 flip-flops and 34 gates in groups 14, 17, 18, 19, 22, 23, 24, 27, 28 and 29, no hold cell
   * - spare cells left
     - 30 groups
     - 51 flip-flops, 25 INV, 30 BUF, 25 NAND2, 20 NOR2, 22 AOI21, 27 OAI21, 27 XOR2, 30 hold cells; groups 0 to
       13, 15, 16, 20, 21, 25 and 26 untouched
   * - ``clk`` insertion and skew at SS
     - 279.8 ps, 53.9 ps
     - 280.0 ps, 54.0 ps (same tree, coupling of the new wires)
   * - scan chains
     - 16 chains
     - the same, in the same order, all shift 512 bits

The top must time the block again with release 3.1's models, because the arc of bit 54 and the ready setup
arc grow. Bit 54 is read only while ``m_axis_tvalid`` is 1, like every data bit.

Release 3.0: the four-candidate derivative
------------------------------------------

Release 3.0 is the block at K = 4 with seven macros, for sensor heads with fewer secondary reflections. Its
ports, their names, directions and protocol, the ring's registers and the output beat (the flags in
``m_axis_tdata[55]`` and ``[53]`` included) are release 2.1's, and its clocks and constraints are release 1.0's
(``clk`` at 800 MHz). A window-row keeps four candidates, so its heights can differ from release 2.1's where a
window-row has four or more laser-line groups (see the specification). It is a layout of its own, and a chip
takes it into a place planned for it: the outline, pins, grid and timing models differ from every other
release. Its views are committed in ``views/k4/``, ``make k4_views`` builds all of them into
``build/k4/build/views/``, and its sign-off configuration is ``signoff/height_engine_k4.toml``.

.. list-table:: Release 3.0 for the chip (sign-off R27; ``make k4_layout_checks``, ``make k4_timing``)
   :header-rows: 1

   * - item
     - release 3.0
   * - die, core
     - 193.806 x 231.660 um (44,897.1 um2), core 188.406 x 226.26 um at a 2.7 um margin
   * - pins
     - 216 signal pins on release 1.0's edges and layers (pixel bus west, output stream east, ring, clock, reset
       and scan north, ``clk`` within 2 um of the north edge's middle), placed anew for the outline; the LEF
       gives every shape
   * - supply pins
     - M9, vertical, full height: ``VDD`` at x = 18.3 + 21.6 k, ``VSS`` at x = 13.5 + 21.6 k, k = 0 to 8; M8
       horizontal: ``VDD`` at y = 19.344 + 10.752 k, ``VSS`` at y = 14.480 + 10.752 k, k = 0 to 19
   * - ``clk`` sinks, insertion and skew, SS / TT / FF
     - 9,363 (9 memory clock pins), 279.8 / 197.6 / 155.7 ps, 53.9 / 34.0 / 26.7 ps
   * - ``ring_clk`` sinks, insertion and skew, SS / TT / FF
     - 244, 151.3 / 107.7 / 83.3 ps, 13.4 / 11.1 / 10.2 ps
   * - clock to ``m_axis_tvalid``, smallest load and slew, larger edge, SS / TT / FF
     - 461.5 / 316.7 / 234.1 ps (release 2.1: 298.2 / 217.1 / 171.3 ps)
   * - clock to ``m_axis_tdata`` bits 0, 53 and 55 and ``m_axis_tlast``, SS
     - 416.9, 415.0, 410.0 and 412.2 ps
   * - ``m_axis_tready`` setup and hold, SS
     - 194.2 ps, 143.5 ps (release 2.1: 98.2 ps, 57.3 ps)
   * - static drop, VDD / VSS, at the workload's power
     - 1.02% (7.15 mV) / 1.08% (7.58 mV), both at the odd line buffer (estimate)
   * - power at TT on the workload
     - 57.26 mW: the memories 40.81 mW (estimate), the standard cells 16.45 mW
   * - scan chains
     - 15 of 623 or 624 flip-flops, one of 244 (ring domain), 512-bit shift checked on each
   * - spare cells
     - 30 groups of two flip-flops, seven gates (INV, BUF, NAND2, NOR2, AOI21, OAI21, XOR2), a hold cell and two
       ties, on a 36 um grid; 15 of them stand in the channels between the memories, split over two rows; every
       logic cell lies within 36.8 um of a group

The clock arcs of the output stream and the setup and hold of ``m_axis_tready`` are larger than release 2.1's,
because the tree is later (279.8 ps at SS against 195.6 ps) and the output unit stands in the strip above the
memory row. The top balances its tree to this block's insertion and times the point processor's side with
these models. The requirements allow 2.5% of drop on each rail for the whole path from the bumps, so the chip's
grid from the bumps to the derivative's M9 pins has 1.42% of the supply left on the worse rail. The memories'
powers are the stated 3.5 mW for each 2048x39 macro and 1.5 mW for each 64x64 macro.

Hand-off views
--------------

``make views`` writes the views of the routed and filled database to ``build/views/``, and ``make gds``
writes the merged GDS to ``build/finish/height_engine.gds``. ``make release_views`` copies the abstract
and the three timing models to ``views/``, where those of the release are committed; every whole
sign-off builds them again and requires them to equal the committed ones.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``height_engine.lef``
     - abstract with pins, obstructions on M1 to M7 and the corridors over the reserved tracks
   * - ``height_engine_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models for ``clk`` and ``ring_clk`` at SS, TT and FF
   * - ``height_engine.v``
     - netlist without supply pins and without physical-only cells
   * - ``height_engine_power.v``
     - netlist with supply pins and every cell
   * - ``height_engine_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of the routed block
   * - ``height_engine_func.sdc``, ``height_engine_shift.sdc``
     - the constraints of each mode as read
   * - ``height_engine.def``
     - the routed layout, written before extraction

The memories (``fakeram7_2048x39`` and ``fakeregfile_64x64``) have no layout in the kit. The merged GDS
holds them as empty cells of their names, to be replaced by the real memories' layout at the chip, and
the block's LVS took them as black boxes with their LEF pins.
