R26: the derivative's layout and its standard-cell power
========================================================

The derivative's layout is built by the project's flow in the derivative's copy, with ``k4/settings_k4.tcl`` as
``FLOW_SETTINGS`` (``make k4_gds THREADS=4``), in the row arrangement of R25. It starts from the grade's repair
settings (hold margins of 8, 8 and 9 ps, 26 ps at the memory inputs; design review D1) and places spare groups
also in the channels between the memories, where a group is split over two rows. Five layouts were run. Each
met the setup and hold goals on the flow's extraction, and the sign-off groups ``slack``, ``electrical`` and
``power`` were run on each (``signoff run ... --only slack,electrical,power``). The standard-cell power goal,
release 1.2's 16.646 mW at TT on the workload, decided between them. Figures at the memories rest on their
typical-only views and are estimates.

What each attempt changed
-------------------------

Attempt 1 built the clock tree from RVT buffers (BUFx4 to BUFx16f) and placed spare groups on a 25 um grid:
65 groups, 780 cells, 1.93% of the logic cells. Sign-off timing passed (setup +87.0 ps at SS, hold +7.7 ps at
FF), but the standard cells drew 16.743 mW.

Attempt 2 put the spare groups on a 36 um grid (30 groups, 360 cells, 0.94%, as release 2.0's 0.9%) and swapped
every LVT and SLVT cell off the clock network with 40 ps of setup slack behind the tree to RVT, giving back swaps
on paths under 25 ps (9,924 kept). The power fell only to 16.681 mW. The tree of RVT buffers drew 3.35 mW in
246 BUFx10, 36 BUFx16f, 60 BUFx12f and 89 BUFx6f. Sign-off failed ``electrical``: 17
scan-enable pins reached 340.7 ps of slew against 320 ps, behind buffers that had become RVT. Hold at FF was
+2.3 ps at sign-off, where the flow had read +9.05 ps, on the path from ``scan_in[12]`` through an input buffer
and a hold cell to a scan input. The port budgets count from the mean clock arrival through a reference
register that the constraints choose when they are read. The ECO stage read them before extraction, chose a
register whose arrival differs from the one that sign-off chooses, and so timed that path 7 ps too easy.

Attempt 3 dropped the swaps, limited the tree to buffers up to BUFx10 below the root, and made the ECO stage
read the constraints after extraction (``flow/eco.tcl`` in ``k4/k4_flow.patch``). Hold at FF at sign-off came
to +8.8 ps, but the power rose to 16.883 mW: the tree took 340 BUFx8 leaves and drew 3.52 mW. Without the
swap, the hold repair behind the tree had made 8,853 of the flip-flops RVT, whose longer delay helps hold.

Attempt 4 built the tree from the block's LVT buffers, as release 1.1 did, then swapped its 362 buffers to RVT
in place and shrank the BUFx12f buffers to BUFx10, as release 1.2 did. It also barred the RVT and SLVT scan
flip-flops, so that the flip-flops stayed LVT. The tree drew 3.12 mW, but the LVT flip-flops drew 0.49 mW more
than the RVT ones of attempt 3 (10.89 against 10.40 mW of sequential power), for 17.016 mW.

Attempt 5 keeps attempt 4's tree and the swap of attempt 2, now for flip-flops and gates only: buffers and
inverters keep their threshold. 10,087 cells swapped and 9,912 were kept; 21 setup ends stayed under the 25 ps
margin on the placement estimate, which the repair then took up. The standard cells draw 16.449 mW, 1.2% under
the goal, with setup +102.9 ps at SS and hold +9.2 ps at FF at sign-off.

.. list-table:: The five layouts: sign-off at SS and FF, standard-cell power at TT on the workload
   :header-rows: 1

   * - figure
     - 1
     - 2
     - 3
     - 4
     - 5
   * - setup at SS (ps)
     - +87.0
     - +62.2
     - +93.5
     - +101.6
     - +102.9
   * - hold at FF (ps)
     - +7.7
     - +2.3
     - +8.8
     - +6.6
     - +9.2
   * - electrical
     - pass
     - 17 slew misses
     - pass
     - pass
     - pass
   * - clock network power (mW)
     - 3.354
     - 3.350
     - 3.520
     - 3.122
     - 3.067
   * - sequential power (mW)
     - 10.523
     - 10.400
     - 10.400
     - 10.890
     - 10.433
   * - standard-cell power (mW)
     - 16.743
     - 16.681
     - 16.883
     - 17.016
     - 16.449

The final layout
----------------

.. list-table:: Attempt 5, the flow's figures
   :header-rows: 1

   * - stage
     - figures
   * - placement
     - 36,017 standard cells (taps excluded), 360 of them spare cells in 30 groups, 15 of the groups over two rows
   * - clock tree
     - 347 buffers swapped to RVT, 9,912 cells RVT by slack, 860 hold cells
   * - global routing
     - 1,943 tracks of first overflow, 0 after one round of congestion repair
   * - routed, before the ECO stage
     - setup +97.3 ps at SS, hold +19.9 ps at SS and +8.1 ps at FF
   * - ECO stage
     - 72 hold cells added, 65 cells resized, 155 nets routed again; hold +9.3 ps at FF, no slew or capacitance miss
   * - finish
     - 0 router markers; 38,519 standard cells, 2,170 of them hold cells and 347 clock buffers

``make k4_layout_checks`` passed every check: the three rule figures 0; insertion 279.8 ps and skew 53.9 ps at
SS; 16 chains shift 512 bits, chain 15 the ring domain's; no control output unknown after reset on the RTL and
the routed netlist; SLVT 2.75% of the instances; utilization 52.96% of the fixed core; the floorplan check,
with three M8 crossings of each supply at each line buffer; and the spare report, whose largest distance from
a logic cell to a group is 36.8 um against 50 um. ``make k4_equiv`` proved the routed netlist equal to the
synthesized one (EQUIVALENT).

.. figure:: ../doc/layout_k4_spares.png

   The routed derivative, with the spare groups marked, also in the channels between the memories.
