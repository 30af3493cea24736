R18: release 1.0's layout at 1.0 ns, and what synthesis and repair give at that period
======================================================================================

The 1 GHz grade starts from the question of which paths of the 800 MHz block miss at 1.0 ns and why.
``make grade_analysis`` (``scripts/period_analysis.tcl``) timed release 1.0's final database at SS on the
parasitics of release 1.0's own sign-off, under the grade's constraints (``constraints/func.sdc`` of the
grade's copy: ``clk`` at 1,000 ps, the crossings bounded to 1,000 ps, every port delay and uncertainty as
before). The run used the rebuild of commit 3cbd730 on this machine, whose release 1.0 DEF is
byte-identical to R17's (167b521b...). Figures at paths that touch the memories rest on their typical-only
views and are estimates.

Release 1.0 at 1.0 ns
---------------------

657 of the 2,823 setup ends that lie under 250 ps miss, the worst by 155.7 ps. By unit:

.. list-table:: Setup ends of release 1.0's layout at 1.0 ns, SS
   :header-rows: 1

   * - unit
     - ends under 250 ps
     - missing
     - worst (ps)
     - worst path
   * - group tracker
     - 534
     - 48
     - -155.7
     - ``local_record_sum`` from a crossing divider's quotient, a 17-stage carry chain
   * - path-cost unit
     - 422
     - 54
     - -130.1
     - stage 3 products from ``path_config`` and ``stage2_temporal_distance``
   * - output stream
     - 412
     - 363
     - -129.1
     - ``m_axis_tready`` into the output register and the beat queue's enables
   * - derivative filter
     - 323
     - 21
     - -105.2
     - the filter sums
   * - row smoother
     - 41
     - 2
     - -82.4
     -
   * - crossing dividers 0 to 3
     - 477
     - 90
     - -64.2
     - the divider steps
   * - top-K list
     - 294
     - 79
     - -59.4
     - the merge loop, ``list_strength`` to ``list_sum``
   * - position divider, peak unit, sorter, ports, input stage, backtrack, memories
     - 320
     - 0
     - +10.1 and more
     -

This agrees with release 1.0's sign-off slack at 1.25 ns less 250 ps, path by path. The ready path
starts 625 ps after the mean clock arrival and reaches 363 flip-flops of the output unit through
``profile_end``: the queue's write enables, the pointers and count, and the output register.

Synthesis at 1.0 ns
-------------------

Release 1.1's RTL, unchanged, synthesized with the grade's constraints (``make grade_synth``, 12 s):
36,122 cells against 35,164 at 1.25 ns, and area 26,173 um2 against 26,047 (+0.5%). The synthesis
estimate misses the clock by 22 ps, on the output register's clock-to-output path and on the ready cone;
at 1.25 ns the same estimate met the clock with 1 ps to spare, and release 1.0 then signed off with
+94.3 ps at SS, so the estimate is pessimistic by about 90 ps at this block's size. With RVT added to the
synthesis libraries, 62.3% of the cells are RVT, 1.2% SLVT and the rest LVT, and the estimate is the same.

A trial layout of the unchanged RTL, from a scratch copy with the grade's constraints but release 1.0's
settings and synthesis flavours (LVT and SLVT), reached +28.3 ps of setup after the clock tree and +27.1
ps after global routing on the flow's own timing, with 0 tracks of overflow after 3 congestion rounds.
That trial is not reproducible by a make target, so it only guided the decision below.

Decision
--------

The trial showed that synthesis at 1.0 ns and the flow's repair after the tree meet every group that
misses on release 1.0's layout, so the first layout of the grade was run with release 1.1's RTL unchanged,
and every group met at its sign-off (R19: the worst setup end +38.5 ps at SS in the final layout):

- the group tracker's carry chain and the dividers, with no RTL change;
- path-cost stage 3, without the two-stage split and without a multicycle path;
- the ready cone, with no register slice, so no cycle at a port moves;
- the top-K merge, which stays a one-cycle loop.

The grade therefore keeps release 1.1's RTL, and its patch holds only the constraints and the design
description. The layout and its sign-off are R19. A plan to cut the ready cone in the RTL was written and
reviewed before this decision; its findings are in the design review, and the plan was not carried out.
