R05: RTL freeze
===============

The RTL is frozen at commit 81e3369 ("Directed cases for the second review's
findings"). From here on an RTL change needs a reason from a report, a review
finding or a failing test, and coverage runs in CI with the bench and mutants.

The runs that could call for RTL changes were the first routed layout (R04),
the four-state simulation of the placed netlist, the crossings check and the
mutation check. None did: the routed layout meets setup and hold at both
corners with margin, the four-state finding was settled by the power-up reset
order in the specification, the crossings check passes with the listed
schemes, and the mutation survivors were answered with tests. The last RTL
change before the freeze added an assertion that the ring registers hold while
a configuration load is busy.

Frozen figures, from ``make synth`` at that commit (slow corner, 1,250 ps):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells
     - 35,164 (9,994 registers)
   * - standard-cell area
     - 5,465.7 um2
   * - macro area (LEF outlines, six 2048x39 and two 64x64)
     - 20,790.0 um2
   * - core at 53% and height 1.2 times width
     - 203.202 x 243.810 um
   * - die
     - 208.602 x 249.210 um

Coverage at the freeze (``signoff run --only coverage``) passes the 90% bar
for lines and branches.
