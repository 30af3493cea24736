R24: the four-candidate derivative's synthesis and outline
==========================================================

The derivative's copy (release 1.0's tree with release 1.1's and release 2.1's patches and
``k4/k4_function.patch``) was synthesized at 1,250 ps at the slow corner with the grade's libraries (LVT,
SLVT and RVT for the logic, LVT flip-flops), ``make k4_synth``. The first synthesis, of the package change
alone, set the outline. The function patch then made the candidate indices of the peak unit and the position
divider follow the package's backpointer width, and the final netlist is a little larger::

  first:  Note: [FLOW-040] 33222 cells, 9546 of them registers, area 22390.6; the clock of 1250 ps is met
          with 5 ps to spare
  final:  Note: [FLOW-040] 33372 cells, 9538 of them registers, area 22399.9; the clock of 1250 ps is met
          with 0 ps to spare

The outline follows the block's rule, counted with the LEF sizes as the floorplan check counts them.

.. list-table::
   :header-rows: 1

   * - item
     - first synthesis
     - final synthesis
   * - five ``fakeram7_2048x39`` and two ``fakeregfile_64x64`` (um2)
     - 17,403.0
     - 17,403.0
   * - standard cells (um2)
     - 5,162.6
     - 5,172.0
   * - cells and macros (um2)
     - 22,565.7
     - 22,575.0
   * - core at 53%, W x 1.2 W
     - W = 188.363 um
     - (outline fixed)
   * - core, each side rounded up to the 0.054 um site and 0.27 um row
     - 188.406 x 226.26 um (3,489 sites, 838 rows)
     - 188.406 x 226.26 um
   * - die, 2.7 um margin
     - 193.806 x 231.660 um = 44,897.1 um2
     - the same; at most 45,700 um2 (goal)
   * - utilization of the synthesized netlist
     - 52.94%
     - 52.96%

The requirements estimate about 50,000 standard cells. The derivative synthesizes to 33,372 cells, and the
routed layout holds 38,519 (taps and fillers excluded): 347 clock-tree buffers, 2,170 hold cells and 360 spare
cells come on top of the synthesized logic (R26). No logic was added to reach a size.
