R21: release 2.1, the plan and the metal-only change on release 2.0's spare cells
================================================================================

Release 2.1 sets ``m_axis_tdata[53]`` on every beat of a profile chosen with the temporal cost off. The
change was planned and made by ``make r21_layout THREADS=8`` on commit ed5afba, on release 2.0's routed
database (the final database of R19 and R20, whose DEF has sha256 6df6b202...). The plan, the edits,
the routing of the changed nets and the timing take about seven minutes, four of them the search for
the spare-cell trees. The release run R23 repeated it with four threads from a clean checkout.

The changed registers and their cones
-------------------------------------

``make r21_synth`` synthesizes the patched copy with the grade's synthesis (36,217 cells, 10,002 of
them registers). ``eco/spare_cone.py`` simulates release 2.0's routed netlist and the patched netlist on
the same 4,096 random patterns, with every register's stored value, every input port and every memory
output as a free variable. 9,997 registers have release 2.0's next state; five differ: the four new
flip-flops and ``stream.m_axis_tdata[53]``, whose release 2.0 register holds 0 from reset on. Each cone
is traced back through the patched netlist and stops at the first net whose function, or its
complement, release 2.0 already has.

.. list-table:: Gates per changed register, before mapping (``build/release_2_1/cone/cone.txt``)
   :header-rows: 1

   * - register
     - gates of the patched netlist between taps and D
     - taps (release 2.0 nets of equal function)
     - spare gates in the smallest tree
   * - ``backtrack.profile_temporal_on`` (new)
     - 1
     - temporal_on, the backtrack's start condition (both polarities)
     - 2
   * - ``stream.job_no_temporal[0]`` (new)
     - 2
     - the job register select of half 0 (both polarities)
     - 2
   * - ``stream.job_no_temporal[1]`` (new)
     - 2
     - the job register select of half 1 (both polarities)
     - 2
   * - ``stream.current_temporal_on`` (new)
     - 4
     - the select of the current profile and of its half (both polarities)
     - 4
   * - ``stream.m_axis_tdata[53]`` (changed)
     - 1
     - the output register's hold and load-select nets, the reset, bit 53's own output
     - 2

Ten gates in all, against 112 for release 1.1's cone traced back to registers. The smallest trees are
found by an exhaustive search over the spare kinds (INV, NAND2, NOR2, AOI21, OAI21, XOR2), on truth
tables over the combinations of tap values that the patterns reach.

Mapping onto the spares
-----------------------

A group holds one gate of each kind, so a tree of two AOI21 can't stand in one group. The mapping takes
the registers from the output back, places each tree's gates in the groups nearest the cell each gate
drives, and chooses among the smallest trees and those one gate larger the one of least estimated wire,
at ten microns a gate. A tap is the net of equal function whose driver is nearest the gate, never a
port's net or a net into an output port's driver: a first plan tapped bit 53's own output net, and
bit 53's clock-to-output arc at SS grew from 266.6 to 303.3 ps; the plan that stands taps the flip-flop's
inverted output and the arc is 263.0 ps.

.. list-table:: The plan (15 spare gates and 4 spare flip-flops, in four groups)
   :header-rows: 1

   * - register
     - spare flip-flop
     - gates (group)
     - estimated wire
   * - ``m_axis_tdata[53]``, its own cell
     - none
     - NAND2, OAI21, NOR2 (14)
     - 134 um
   * - ``current_temporal_on``
     - ``spare_14_5``
     - NAND2, OAI21, AOI21 (13), AOI21 (14)
     - 147 um
   * - ``job_no_temporal[0]``
     - ``spare_14_8``
     - XOR2, NOR2 (13), XOR2 (14)
     - 71 um
   * - ``job_no_temporal[1]``
     - ``spare_13_5``
     - XOR2 (11), NOR2, XOR2 (12)
     - 126 um
   * - ``profile_temporal_on``
     - ``spare_13_8``
     - NAND2, OAI21 (12)
     - 218 um

The bit-53 register loads through the hold and load-select nets of the output register bank
(``rebuffer1676`` and ``rebuffer2155``, copies of the nets that release 2.0's other data bits read), in
group 14, the group nearest the bank. The AND gate that held bit 53 at 0 (``_41023_``) is left without
a load: its inputs go to group 14's tie and its output is open. The plan names 38 nets: the 15 new
nets, 22 nets of release 2.0 that gain or lose a pin, and the old D net of bit 53, which is removed.

Estimate before routing
-----------------------

Before any wire is drawn, the layout stage times the release and the edited netlist with wires estimated
from placement, and holds both the new paths and the paths from ``m_axis_tready`` to the 10 ps guard::

  eco: estimate from placement, release: paths from m_axis_tready 24.05 ps at SS
  eco: estimate from placement, mapped netlist: paths from m_axis_tready 24.05 ps at SS
  eco: estimate from placement, mapped netlist: paths through the change 56.08 ps at SS to stream.m_axis_tdata[53]$_SDFFE_PP0P_/D
  eco: estimate: the change costs the ready paths 0.00 ps; guard 10.0 ps

The estimate reads the paths from the ready input 16.9 ps worse than the extracted wires do (24.05 ps
against 40.99 ps) and the new path 15.3 ps worse (56.08 against 71.37 ps).

The layout
----------

``eco/spare_layout.tcl`` makes the edits on release 2.0's routed database and checks that the nets they
touched are the plan's and that no cell was added, removed, moved or resized. In a scratch copy every
other net's wires (44,930 nets, 761,461 shapes) become special wires, which the router holds as they are;
global and detailed routing then route the 37 changed nets alone, on M2 to M7 and on the tracks of
release 2.0's grid, which leaves the reserved M6 and M7 tracks empty. ``eco/splice_def.py`` puts their
wiring into the edited DEF and checks it against release 2.0's: every section but the nets identical,
and only the changed nets differ::

  splice_def: against the release, 37 nets differ (all of them changed nets), 1 removed (_12411_); components, pins, special nets and rows identical

The router drew 1,110 um (M2 94, M3 193, M4 391, M5 115, M6 256, M7 59 um) with 0 violations. The
first round timed the extracted wires and left nothing to repair::

  eco: setup SS 37.52 ps, FF 170.96 ps; hold SS 28.22 ps, FF 9.06 ps; 0 slew and 0 capacitance misses
  eco: new paths setup_slow worst slack 71.37 ps
  eco: new paths hold_fast worst slack 28.72 ps
  eco: paths from m_axis_tready worst setup slack at SS 40.99 ps
  eco: 0 hold repairs written to build/release_2_1/round_a/repair.tcl

Release 2.0, timed by the same stage on its own database, reads 37.52, 9.06 and 28.22 ps, and its ready paths 40.93 ps. The
second round repeats the first and found no repair either. The worst new path runs from
``m_axis_tready`` through the output register's hold net and two spare gates to bit 53 (71.37 ps at SS).

Attempts
--------

1. The first plan tapped bit 53's output net (``net2641``), which also feeds the port's buffer. The
   layout met timing, but the port's clock-to-output arc grew by 36.7 ps at SS; the plan now keeps taps
   off the nets into an output port's driver.
2. Its first round also moved one hold end under the 9 ps target of the ECO stage: the new wires
   coupled to the clock leaf net ``clkbuf_leaf_251_clk`` and ``peaks.u_position_divider.stage_quotient[72]``
   read 8.82 ps at FF. The first round wrote spare hold cell ``spare_11_10`` in front of that end and
   the second round met 9.06 ps. The plan that stands needed no repair.
3. A first make of the views ran the copy's own flow into the change's build folder and laid out a new
   block there, with its pins placed anew; the change's layout and views now stand outside that folder.
