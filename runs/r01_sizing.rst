R01: first synthesis and the choice of K
========================================

The RTL was synthesized at the slow corner with a 1,250 ps clock, first at the
planned K = 4 and then at K = 5, with the same script and settings.

.. list-table::
   :header-rows: 1

   * - K
     - cells
     - registers
     - standard-cell area (um2)
     - macros
     - macro area (um2)
   * - 4
     - 33,117
     - 9,554
     - 5,163
     - 7
     - 17,228
   * - 5
     - 35,164
     - 9,994
     - 5,466
     - 8
     - 20,582

The synthesis report for K = 5 reads::

  Note: [FLOW-040] 35164 cells, 9994 of them registers, area 26047.4; the clock of 1250 ps
  is met with 1 ps to spare, by an estimate of the layout

K = 5 comes nearest the planned 50,000 standard cells, so K is set to 5. The
range of three to five candidates with unchanged throughput allows it, and the
block then has six 2048x39 memories and eight macros in all. The placed design
of run R02 holds 38,558 standard cells and 9,536 tap cells. No logic was added
to reach a size. The K = 4 figures come from a build of the same RTL
before the change of the package constant, and the K = 5 figures from
``make synth`` at commit 2c20b23.

The bench cases did not change with K, because no window-row of the generated
scenes had more than four groups. Scenes with five and more groups were added
afterwards so that the fifth slot is exercised (see the mutation record).
