Integration notes
=================

The height engine is delivered as a hardened block: a GDS, a LEF abstract, Liberty timing models for both
clocks at three corners, netlists, parasitics and the constraints as read. The SoC carries two engines,
one for each camera, as identical netlists on one register ring.

Clocks and resets
-----------------

``clk`` is the 800 MHz pixel clock, shared with the sensor receiver and the 3D point processor.
``ring_clk`` is the 50 MHz register-ring clock and is asynchronous to ``clk``. The pixel clock pin is at
the middle of the north edge. The tree inside the block has an insertion delay of at most 350 ps and a
skew of at most 80 ps at the slow corner, so the top can balance the block against the receiver and the
point processor.

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and each is synchronized inside its own
domain. At power-up both must be low, and ``rst_n`` must stay low until ``ring_rst_n`` has been low for at
least three ``ring_clk`` cycles. After power-up either reset may be applied alone. The interface reference
gives what each port does during and after a reset of each domain.

In the ``shift`` mode both clocks run at 10 ns and ``scan_en`` is high. The 16 chains run from
``scan_in[i]`` to ``scan_out[i]``; chain 15 holds the ring domain's flip-flops only. Every scan flip-flop
has an inverting output, so a chain of odd length inverts the shifted data.

Ports and pins
--------------

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - budget
   * - ``pix_*``
     - upper west
     - 500 ps input delay, from the abutting sensor receiver
   * - ``m_axis_*``
     - upper east
     - 625 ps output delay, and 625 ps input delay on ``m_axis_tready``
   * - ``ring_*``
     - north
     - 9 ns in and out
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_*``
     - north
     - 30% of the clock period in both modes

Every switching port has a buffer between it and the logic. The delays count from the mean clock arrival
at the block's registers, which the Liberty models carry.

Routing, power and the reserved tracks
--------------------------------------

The block routes its signals on M1 to M7 and its supply on M8 and M9, with the supply pins on M9. Every
fourth track of M6 and M7, at 0.016 um plus a multiple of 0.256 um from the block's origin, stays empty
across the whole block for the chip's own sensor-to-processor routes. The power via stacks are placed on
the middle free M6 track of each group of three, so none comes within spacing of a reserved track.

The static drop limit of 2.5% per rail applies to the block's own grid fed from its M9 pins. The chip's
grid adds its own drop above the block, so the two levels share the chip's budget.

Hand-off views
--------------

``make views`` writes the views of the routed block to ``build/views/``. ``make lef``, ``liberty``,
``netlist``, ``spef`` and ``sdc`` write one kind each, from the database named by ``STAGE_DB`` (by default
the routed and filled database, ``build/finish/height_engine.odb``). ``make gds`` writes the merged GDS to
``build/finish/height_engine.gds``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``height_engine.lef``
     - abstract with pins and cover obstructions on every layer in use
   * - ``height_engine_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model for ``clk`` and ``ring_clk`` at SS, TT and FF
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

The abstract leaves a corridor of 0.096 um open over each reserved track, and any shape of the block
inside a corridor stays an obstruction. ``scripts/check_lef_tracks.py`` counts the reserved tracks that
the abstract blocks, and ``make lef`` fails unless the count is zero.

Each timing model is written in a session with only its corner loaded, from constraints without port
drivers, clock uncertainty or derates, because the top applies its own to the block. The memories have
only a typical timing view, so every figure that depends on them is an estimate. The platform's
extraction rules hold a single model, so the three SPEF files carry the same values.

The memories (``fakeram7_2048x39`` and ``fakeregfile_64x64``) have no layout in the kit. The merged GDS
holds them as empty cells of their names, to be replaced by the real memories' layout at the chip.
