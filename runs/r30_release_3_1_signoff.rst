R30: release 3.1, the metal-only change routed and its sign-off
===============================================================

``make r31_views THREADS=4`` made the plan of R29 on release 3.0's routed database in two rounds, and ``make
r31_signoff SIGNOFF_FLAGS=--record``, ``make r31_layout_checks``, ``make r31_equiv``, ``make r31_memory_hold`` and
``make r31_timing`` checked it, all on the tree of commit d62ed5d. The sign-off failed on one goal: 74 nets were
rerouted against at most 73. Release 3.1 is therefore not signed off.

The layout
----------

``eco/spare_layout.tcl`` makes the edits, holds every other net's wires as they are and routes the changed nets
alone on M2 to M7, with three tracks kept free beside every clock wire. ``eco/splice_def.py`` puts their wiring
into release 3.0's DEF::

  eco: 73 nets to route, 34 of them new; 1 nets removed
  eco: cells added 0, removed 0, moved 0, resized 0 (566390 cells)
  splice_def: against the release, 73 nets differ (all of them changed nets), 1 removed (_11428_); components, pins, special nets and rows identical

Both rounds timed SS, TT and FF on the extracted wires and wrote no repair::

  eco: setup SS 60.08 ps, FF 307.25 ps; hold SS 19.90 ps, FF 8.13 ps; 0 slew and 0 capacitance misses
  eco: new paths setup_slow worst slack 107.66 ps
  eco: new paths hold_fast worst slack 15.31 ps
  eco: memory input hold at FF 52.37 ps at history.memory.memory/wd_in[38] (its own spare hold cell kept)
  eco: hold 8.13 ps at ring.data_byte[5]$_DFFE_PP_/D, 8.13 ps in the release: left as it was signed off
  eco: 0 hold repairs written to build/release_3_1/round_b/repair.tcl

The sign-off
------------

``signoff run signoff/height_engine_3_1.toml --record`` gave::

  SIGNOFF FAIL height_engine_3_1 (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, record
  FAIL  goals        12 of 13 items passed
          fail nets_rerouted: 74 (at most 73)

.. list-table:: Release 3.1 against release 3.0 (sign-off R27 and R30)
   :header-rows: 1

   * - figure
     - release 3.0
     - release 3.1
     - goal
   * - setup at SS, ``func``
     - +102.87 ps
     - +68.44 ps
     - at least 10 ps
   * - hold at FF, ``func`` and ``shift``
     - +9.21 ps
     - +9.21 ps
     - at least 6 ps
   * - static drop
     - 1.08%
     - 1.08%
     - at most 1.55%
   * - standard-cell power at TT
     - 16.449 mW
     - 16.450 mW
     - at most 16.646 mW
   * - cells added, removed, moved, resized
     - n/a
     - 0, 0, 0, 0
     - 0 each
   * - nets rerouted
     - n/a
     - 74
     - at most 73
   * - mutants, all / control
     - 28 of 30 / 18 of 20
     - 29 of 30 / 20 of 20
     - at least 85% / 70%
   * - planted faults
     - 5 of 5
     - 15 of 15
     - each must fail the bench

The worst setup path at SS runs from ``m_axis_tready`` to a data register of the beat queue. The goal of 73
nets was written from a plan of 67 nets with 10% before that plan was routed. The RTL then changed (R29, attempt
5), the plan that stands names 74 nets, and the goal was not renewed before its routing. It has not been widened
afterwards, so the goal fails.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - masks (``make r31_masks``)
     - every base layer and V7, M8, V8 and M9 identical; 12 masks to make again (M2 to M7, V1 to V6)
   * - spares (``make r31_spares``)
     - every unused spare tied as in release 3.0, no cell changed master or place
   * - rule figures
     - trunk wire outside M5 to M7 0, padding violations 0, shapes on reserved tracks 0
   * - scan shift
     - 16 chains shift 512 bits with no mismatch
   * - four-state, RTL and routed netlist
     - passed
   * - clock figures against release 3.0's (``scripts/compare_clocks.py``)
     - failed: 7 of 18 lines differ by 0.1 to 0.2 ps (``clk`` at SS 280.0 against 279.8 ps, skew 54.0 against
       53.9 ps)
   * - equivalence of the routed netlist with the copy's synthesis (``make r31_equiv``)
     - EQUIVALENT
   * - memory-input hold at FF (``make r31_memory_hold``)
     - 24.80 ps worst (``smoother.odd_buffer``), the history's ``wd_in[38]`` 51.89 ps; margin 20 ps (an
       estimate on the typical-only memory views)
   * - timing by unit at SS (``make r31_timing``)
     - worst end in ``stream`` at 65.41 ps under a 250 ps window

The clock tree, its sinks and gates are release 3.0's (sign-off ``frozen``: 0 changes), but 82 of 342 clock nets
gain up to 0.08 fF of coupling to the new wires on the sign-off extraction, which moves the figures by up to
0.2 ps. One track of halo gave 9 differing lines and three tracks 7; the rest comes from wires that cross the
clock wires on the layers above and below, and from pin access beside the clocked cells.

Port arcs
---------

.. list-table:: Arcs of the timing models at SS (``scripts/port_arcs.py``, views of release 3.0 and 3.1)
   :header-rows: 1

   * - arc
     - release 3.0
     - release 3.1
   * - clock to ``m_axis_tdata[54]``
     - 400.6 ps
     - 463.7 ps
   * - ``m_axis_tready`` setup
     - 194.2 ps
     - 228.8 ps
   * - ``m_axis_tready`` hold
     - 143.5 ps
     - 143.5 ps

Bit 54's hold logic reads the output register's inverted output net, which also drives the port's buffer, so
its clock-to-output arc grows by 63.1 ps at SS, and the new path from ``m_axis_tready`` through the load select
to bit 54 lengthens the ready setup arc by 34.6 ps. Both stay within the port budgets that sign-off's
``constrained`` and ``slack`` checks hold.

Not done
--------

The clean release run of all seven levels was not made. The goal on rerouted nets, the clock figure lines and
the arc of bit 54 want a plan that taps fewer nets and not the output register's port net.
