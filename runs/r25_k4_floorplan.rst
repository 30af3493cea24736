R25: the derivative's floorplan, two memory arrangements compared at placement
==============================================================================

Two arrangements of the derivative were placed from the same synthesized netlist and settings, and taken on
to global routing, each in a build folder of its own. Both keep the memories unrotated in one row on the south
edge, the history at the east end with its pins facing west, as the data flow asks: the slot memories feed the
path-cost unit and the backtrack in the logic above and west of them, and the history feeds the path-cost unit
and the output unit by the east edge.

- Row (``k4/settings_k4.tcl``): the row stands against the east edge, which leaves a west column of 43.42 um.
  The column is wide enough for the two line buffers to stand one above the other beside the upper half of the
  west edge, where the pixel pins are, with rows of cells on both sides.
- Split (``k4/settings_k4_split.tcl``): the row stands 21.8 um from the east edge, which splits the free width
  into a west column of 21.6 um and an east column. The west column is then too narrow for the buffers, so they
  stand side by side above the west end of the row, since a step as in release 1.0 would leave the core.

In both the floorplan script placed each line buffer where each supply crosses it and its halo with three M8
straps (design review D2), and the floorplan check confirmed it. The runs used the first settings of the
layout (spare groups on a 25 um grid, a tree of RVT buffers), which do not bear on the comparison.

.. list-table:: Placement and global routing, flow figures at SS
   :header-rows: 1

   * - figure
     - row
     - split
   * - west column
     - 43.42 um
     - 21.60 um
   * - wire length after detailed placement (HPWL)
     - 201,116 um
     - 211,831 um (+5.3%)
   * - worst setup slack after placement, ideal clocks
     - +36.2 ps
     - +32.3 ps
   * - global routing: first overflow, rounds to 0
     - 1,831 tracks on 757 edges, 1
     - 3,393 tracks on 1,682 edges, 4
   * - global routing: wire length
     - 310,068 um
     - 321,749 um
   * - worst setup slack at global routing
     - +65.6 ps
     - +51.2 ps

.. figure:: ../doc/layout_k4_placement_row.png

   Row: placed cells with the estimated congestion (RUDY) over them.

.. figure:: ../doc/layout_k4_placement_split.png

   Split: the same.

The row is chosen. Its logic forms one L over the west column and the strip above the memories, so the
pixel input, the line buffers, the filters and the peak unit sit together by the west edge and the path-cost,
backtrack and output units along the strip, where the split arrangement stretches the logic across the east
column and crowds the strip's west end around the side-by-side buffers (the hot spot in its picture). The row
is shorter in wire by 5.3%, needs one round of congestion repair instead of four and keeps 14 ps more setup
slack at global routing.
