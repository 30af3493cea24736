R02: first placement at K = 5
=============================

The whole flow ran from synthesis through scan stitching to detailed placement
(``make place``, four threads, 55 s in all) on the K = 5 netlist.

The floorplan script sized the core from 53% utilization of 26,256 um2 of cells
and macros at height 1.2 times width::

  floorplan: cell and macro area 26255.6 um2, core 203.202 x 243.810 um, utilization 53.00%

The six 2048x39 memories stand in one row on the south edge, slot 0 to 4 from
west to east and the history memory last, unrotated with their pins facing west
into a 10.8 um channel. The west column left by that row is too narrow for the
two line buffers, so the script placed them above the memory row at the west
end, beside the pixel pins.

Timing at the slow corner with ideal clocks, 5% OCV, 40 ps setup uncertainty
and parasitics estimated from placement::

  worst slack max 87.87
  tns max 0.00
  worst slack min -8.35

The worst path runs from a crossing-divider quotient register through a chain of
full adders into the group tracker's crossing sum (1,092 ps of arrival against a
required time of 1,180 ps). The hold misses are left to the clock-tree stage.

Placed cells: 48,102 instances, of them 8 macros, 9,536 tap cells, 9,994 scan
flip-flops, 749 repair buffers and 2,507 repair inverters, for 55% utilization
after placement. The layout picture is doc/layout_placed.png.

Not judged at this stage: clock tree, routing congestion, hold and the fast
corner.
