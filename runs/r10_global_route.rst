R10: global routing without overflow
====================================

R04 left 2 tracks of overflow on 2 gcell edges after the repair at global routing (213 before), and
detailed routing was started with them. This run finds where the overflow lies, fixes its cause in the
floorplan, and makes the stage refuse detailed routing with any overflow left.

What the stage measured before
------------------------------

The repair at global routing ends with an incremental update of the routes, which prints no overflow
figure, so the record of R04 rested on a message of an earlier flow. The stage now routes the repaired
placement anew, reads the overflow of the first routes and the final congestion report from the
router's messages (the stage fails if either is missing), and stops with an error if the final report
shows any overflow. Each congestion round writes its crowded gcell edges to
``build/route_global/congestion-N.rpt``.

Where the overflow lay
----------------------

With the hold settings of R09 and the line buffers side by side above the west end of the memory row,
the first routes overflowed by 1,255 tracks on 889 gcell edges, and 4 congestion rounds cleared them
(after the repair: 1,228 on 874, 5 rounds). Every gcell edge still crowded in the rounds lay in
x 10 to 30 um, y 170 to 200 um, over and beside the western line buffer (its box is x 18.90 to 27.26,
y 174.96 to 202.96). An excerpt of the first round's map::

  violation type: Horizontal congestion
      srcs: net:net5197 net:net5202
      comment: capacity:0 usage:2 congestion:2
      bbox = (19.3800, 185.8200) - (19.9500, 186.3900) on Layer -
  violation type: Horizontal congestion
      srcs: net:net5197 net:net5202
      comment: capacity:0 usage:2 congestion:2
      bbox = (24.5100, 185.8200) - (25.0800, 186.3900) on Layer -

  round 1: 25 edges, round 2: 20, round 3: 9, round 4: 5, all in x 10..30, y 170..200 um

``net5197`` and ``net5202`` each join a hold cell to ``wdata_in[41]`` and ``wdata_in[40]`` of both line
buffers. The two buffers share their write data, address and control nets, and both face west, so
each shared net ran from the western buffer's pin face across that buffer to the pin face of the
eastern one. Over a line buffer M2 and M4 are obstructed, and the horizontal capacity left there is on
M6, of which a quarter of the tracks are reserved for the chip: edges of capacity 0 and 1 carried
the crossing nets.

Fix and figures
---------------

The line buffers now stand in a step: the second east of the first as before, and above the first's
top, so the shared nets pass over the first buffer's top through rows of cells.

.. list-table:: Global routing of the final flow, before and after the step
   :header-rows: 1

   * - floorplan
     - first routes
     - rounds to 0
     - after repair: first routes
     - rounds to 0
   * - line buffers side by side
     - 1,255 tracks on 889 edges
     - 4
     - 1,228 tracks on 874 edges
     - 5
   * - line buffers in a step (final)
     - 869 tracks on 628 edges
     - 4
     - 873 tracks on 632 edges
     - 3
   * - R08's repair settings, side by side
     - 1,200 tracks on 877 edges
     - 4
     - 1,187 tracks on 865 edges
     - 4
   * - trial with R08's repair settings: side by side, 10.8 um higher
     - 1,303 tracks on 896 edges
     - 4
     - 1,274 tracks on 869 edges
     - 4
   * - trial: one above the other
     - 4,173 tracks on 930 edges
     - 4
     - 4,247 tracks on 992 edges
     - 4

Raising the pair to leave a corridor above the memory row changed nothing, and stacking them one above
the other walled off the west column and moved the overflow over the upper buffer. In the final flow
the rounds leave 12, 5, 2 and 5 crowded edges, all within x 10 to 30 um, y 180 to 200 um, and the final
congestion report of the routes after repair shows 0 tracks of overflow; detailed routing starts from
those routes and ends with 0 router markers. The tightest area left is 121% of what detailed routing
can fill at (19.4, 188.1) um, over the western buffer, on 0.0% of the die.
