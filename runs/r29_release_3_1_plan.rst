R29: release 3.1, the plan of the metal-only change on release 3.0's spare cells
================================================================================

Release 3.1 sets ``m_axis_tdata[54]`` on a beat whose row kept four candidates in the window-row of either
wavelength. The change is planned on release 3.0's routed layout (the final DEF of R27 and R28, sha256
a2766431...), which ``make k4_gds THREADS=4`` builds again. The plan that stands was made by ``make r31_cone
THREADS=4`` on the tree of commit d62ed5d, synthesis of the copy included, in about a minute.

The changed registers and their cones
-------------------------------------

``make r31_synth`` synthesizes the copy with the derivative's settings (LVT, SLVT and RVT, 33,192 standard
cells, 9,547 registers). ``eco/spare_cone.py`` simulates release 3.0's routed netlist and the copy's netlist
on the same random patterns, with every register, input port and memory output as a free variable::

  registers with the release's next state: 9537
  changed registers: 10
  gates of the patched netlist between the taps and the changed registers: 25
  memory input pins with the release's function: 552 of 553

The nine new registers and bit 54 have changed, and so has the history memory's ``wd_in[38]``, which release
3.0 wrote from ``backtrack.history_write_data[38]`` through three hold cells (``hold5000``, ``hold4063``,
``hold5433``). The copy keeps that register unread through a kept wire, so that its cell, which the change
can't remove, pairs with a register of the copy in equivalence.

Each cone stops at the first net whose function, or its complement, release 3.0 has, and at the cut points.
These are the named wires of the copy's output unit that synthesis keeps: the queue entries' load selects
``queue_list_full_load[e]`` (equal to release 3.0's queue write selects, so they are taps), their read terms
``queue_list_full_read[e]`` and the head ``queue_head_list_full``.

.. list-table:: Spare gates per changed register, pin or cut wire (``build/release_3_1/cone/cone.txt``)
   :header-rows: 1

   * - register, pin or wire
     - spare gates, smallest tree
   * - ``backtrack.list_full0`` (new)
     - 2
   * - ``backtrack.history_write_full`` (new)
     - 3
   * - history ``wd_in[38]`` (pin)
     - 1
   * - ``stream.stage1_list_full`` (new)
     - 2
   * - ``stream.stage2_list_full``, ``stage3_list_not_full`` (new)
     - 1, 0
   * - ``stream.queue_list_full[0..3]`` (new)
     - 2 each
   * - ``stream.queue_list_full_read[0..3]`` (cut)
     - 2, 2, 1, 1
   * - ``stream.queue_head_list_full`` (cut)
     - 3
   * - ``stream.m_axis_tdata[54]`` (changed)
     - 2

Mapping onto the spares
-----------------------

Each new flip-flop is taken from the group nearest the cells that read it, and each gate from the group
nearest the cell it drives that has one of its kind free. Among the smallest trees and those one gate
larger, the plan takes the one of least estimated wire, with 10 um for each gate and 10 um for each load of a
tapped net, since a tap reroutes its whole net. Only trees that give a known output wherever a new
register's unknown start value doesn't matter are kept. The history's ``wd_in[38]`` keeps release 3.0's
hold cells, and the new gate feeds the first of them.

.. list-table:: The plan: 34 spare gates and 9 spare flip-flops in 10 groups, 74 nets
   :header-rows: 1

   * - register, pin or wire
     - flip-flop (group)
     - gates (group)
     - estimated wire
   * - history ``wd_in[38]``
     - none
     - INV (19)
     - 28 um
   * - ``history_write_full``
     - ``spare_19_5`` (19)
     - NOR2, AOI21 (19), NAND2, INV (18)
     - 285 um
   * - ``list_full0``
     - ``spare_19_8`` (19)
     - NOR2, AOI21, INV (14)
     - 189 um
   * - ``stage1_list_full``
     - ``spare_27_5`` (27)
     - NOR2, AOI21 (27)
     - 557 um
   * - ``stage2_list_full``
     - ``spare_28_8`` (28)
     - INV (28)
     - 10 um
   * - ``stage3_list_not_full``
     - ``spare_28_5`` (28)
     - none (D on stage 2's inverted output)
     - 0 um
   * - ``queue_list_full[0]``, ``[1]``
     - ``spare_29_5``, ``spare_29_8`` (29)
     - NOR2, AOI21 (28); NAND2, OAI21 (28)
     - 207, 207 um
   * - ``queue_list_full[2]``
     - ``spare_23_5`` (23)
     - NAND2, XOR2 (23), NOR2 (18)
     - 209 um
   * - ``queue_list_full[3]``
     - ``spare_22_5`` (22)
     - NOR2 (17), AOI21 (22)
     - 262 um
   * - read terms 0 to 3
     - none
     - NOR2, NAND2, AOI21 (29); OAI21, INV, XOR2 (29); AOI21 (23); NOR2 (22)
     - 141, 181, 105, 168 um
   * - head selection
     - none
     - NOR2, NAND2 (24), NOR2 (23)
     - 62 um
   * - ``m_axis_tdata[54]``, its own cell
     - none
     - OAI21, AOI21, XOR2 (24)
     - 153 um

In the slot 3 and history channel the plan takes 2 flip-flops and 8 gates, at the output 7 flip-flops and 26
gates, against the review's estimate of 2 flip-flops and about 5 gates, and 7 or 8 flip-flops and 15 to 25
gates. The AND gate that held bit 54 at 0 (``_37903_``) is left without a load, its inputs on group 24's tie.

Estimate before routing
-----------------------

The layout stage times release 3.0 and the mapped netlist on wires estimated from placement, against the
10 ps guard::

  eco: estimate from placement, release: paths from m_axis_tready 85.73 ps at SS
  eco: estimate from placement, mapped netlist: paths from m_axis_tready 37.88 ps at SS
  eco: estimate from placement, mapped netlist: paths through the change 85.44 ps at SS to spare_23_5/D
  eco: estimate: the change costs the ready paths 47.85 ps; guard 10.0 ps

The estimate is pessimistic on the ready paths: on the extracted wires of both rounds they keep 60.08 ps at
SS (R30).

Goals
-----

The goals of the sign-off configuration were written from a plan before it was routed and have not been
widened since: no cell added, removed, moved or resized, setup of at least 10 ps at SS, hold of at least
6 ps at FF in ``func`` and ``shift``, a static drop of at most 1.55%, standard-cell power of at most 16.646 mW
at TT, and at most 73 nets rerouted. That count came from a plan of 67 nets with 10%. The plan that stands
routes 73 nets.

Attempts
--------

1. Without cut points the search could not map bit 54: the head of the beat queue is a 4:1 selection over
   13 literals, which needs about 7 spare gates, and the search to a depth of four did not end in 15
   minutes. Synthesis keeps no wire name unless the RTL marks the wire ``(* keep *)``, so the copy's output
   unit names each entry's read term and the head, and holds the third stage in the complement, so that its
   spare flip-flop's inverted output is the flag that the queue loads (3 gates fewer).
2. Swept, the three hold cells in front of ``wd_in[38]`` left the pin at -28.09 ps of hold at FF on the first
   round's extraction, against the 26 ps target, which one spare hold cell can't reach. Kept, the pin reads
   52.37 ps in the layout that stands.
3. A plan without the price per load tapped the queue's load selects on their 35-load buffers, whose whole
   wiring was routed again. Priced, the taps are nets of 4 to 6 loads, and setup at SS on the rounds'
   extraction rose from 57.54 to 64.46 ps.
4. A plan that allowed any tree built bit 54's hold with an XOR that passed the head's unknown start value
   on, and the four-state run of the routed netlist found all 1,024 beats unknown. Only trees that keep the
   output known are allowed now.
5. With the copy dropping the unread ``history_write_data[38]``, sign-off's ``equiv`` left the routed cell's
   next state undecided (1 of 9,577 registers). The copy now keeps it through a kept wire, and the plan
   leaves its cell and logic as release 3.0 has them.

Attempts 2 to 5 were plans of the RTL before the kept history register, made with the layout scripts of
commits 0b2ad1a to b113fa9.
