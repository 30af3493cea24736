R03: mutation check and the tests it called for
===============================================

The first mutation run of ``signoff run signoff/height_engine.toml --only
lock,design,bench,coverage,mutants`` (K = 4 RTL, bench as first written)
passed lock, design, bench and coverage and failed mutants::

  FAIL  mutants      1 of 2 items passed, 260 s
        fail all: 56.667 % (at least 85), 17 of 30 caught (2 others proved equivalent)

Thirteen mutants survived over all modules and four in control logic. Most
changed a configuration bit that no case set or read back (a threshold bit at an
exact sample value, bits of REF0, NT0 and W_SPATIAL, the fusion tolerance), or
arithmetic that the scenes never reached (strengths of 2^19 and more, groups of
more than 16 crossings, two groups closing in one beat inside the top K, the
fifth candidate slot, predecessor ties). Three were in the pixel input and ring
node: a frame cut at a row with bit 2 set followed by one of the same tag, a
frame starting on window 1, and input in the first cycles after a ring reset.

Each survivor got a case that shows it (the commit of 20 December, "Sharper
bench cases"), without any change to the RTL or the model's arithmetic. No new
case failed on the RTL. The run at K = 5 then gave::

  PASS  mutants   all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
                  control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, all
     - 17 of 30
     - 29 of 30
   * - mutants caught, control
     - 16 of 20
     - 19 of 20
   * - bench time, nine runs
     - 13 s
     - 17 s

Two survivors remain and are listed here as known weaknesses of the bench:

* ``candidate_sorter.sv:113``, bit 19 of the fourth sorted strength stuck at 0.
  Four groups would have to close in one beat with the weakest at 2^19 or more.
  Peaks that close in one beat lie two or three samples apart, and their best
  pixel patterns conflict by at least 87,720 against 67,304 of room below the
  largest derivative, so no input reaches it.
* ``register_ring.sv:97``, the COMMIT comparison in the refusal term inverted.
  It shows only for a write that completes in the one ring cycle in which the
  reload request rises while the ring is not busy. The bench cases never depend
  on cycle timing, so none reaches that cycle.

Only the default mutant draw was run.
