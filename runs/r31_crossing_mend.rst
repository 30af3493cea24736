R31: the crossing mend in every release, laid out and signed off again
======================================================================

Commit 4a9fba2 mends three faults of ``rtl/config_sync.sv``, which every release uses unchanged:

* A pixel reset in the acknowledge phase of a load cleared ``load_acknowledge`` while ``request_seen`` was
  still high. The same request was then served a second time as the reload, the ring raised a second request,
  and the pixel domain served that one only at the next frame start. STATUS read 0x01 and every write and
  COMMIT was refused until a frame came.
* The same reset cleared ``status_acknowledge`` while ``status_request_seen`` was high, so ``status_held``
  reloaded in every cycle of the reset, also after the ring had synchronized the acknowledge and was about to
  copy it without a synchronizer.
* The bank assertion failed one or two ring cycles after a ring reset of one or two cycles that followed a
  register write, because the bank resets a ring cycle after the request while the assertion's guard still
  held ``load_busy`` through ``ring_resetting``.

A pixel reset now keeps an acknowledge while its request is seen, ``status_held`` loads only outside the
reset, the bank assertion holds the bank at every ring edge next to a raised load request, and a new
assertion holds ``status_held`` from the rise of its acknowledge until the ring has taken it.

The bench
---------

The new run ``crossing`` (``model/gen_cases.py``, 10 runs in the base bench, 12 in every later release)
holds these trials. Each was cut into a script of its own and run on the bench as sign-off builds it, at
1.25 and 1.0 ns, on the old ``config_sync.sv`` (commit 7d7d54e) and on the mended one:

.. list-table::
   :header-rows: 1

   * - trial
     - old RTL, or under its planted fault
     - mended RTL
   * - pixel resets rising 30 to 70 cycles after the first beat of a frame that loads a commit
     - ``ring read of 18: ring packet data is 01, expected 00``
     - pass
   * - a second pixel reset 20 to 120 cycles after an 80-cycle one
     - the same message
     - pass
   * - ring resets of one and of two cycles after a register write
     - ``config_sync.sv:190: Assertion failed`` (the old bank assertion)
     - pass
   * - pixel resets at 16 delays after a ring reset, so in every phase of the status handshake
     - passes on the old file, which has no check on the status copy; fires the status assertion when that
       assertion is added to the old file
     - pass
   * - ``fault_ring_commit_reload`` (the COMMIT comparison of the refusal term inverted)
     - ``ring write 01 to 17: ring packet byte 0 is 80, expected 81``
     - n/a
   * - ``fault_bank_write_busy`` (a write reaches the bank during a load, its reply still refused)
     - ``config_sync.sv:198: Assertion failed`` (the new bank assertion)
     - n/a

Release 2.1's patch no longer adds a run of its own: its eight flagged frames follow the trials in
``crossing``, so that every level keeps the bench's limit of twelve runs, and ``scripts/compare_cases.py
--extended crossing`` compares them as a new run's beats. The 28 planted faults of releases 2.1, 3.0 and
3.1 were applied by hand to copies of the built trees, and each fails at least one run. The STATUS check comes
3,600 cycles after each reset, which catches the permanent busy state but would not catch a slow, finite one
(the mended RTL settles in about 130 cycles).

Layout
------

The mended RTL synthesizes to 35,152 cells (35,164 before). ``make signoff THREADS=4 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` rebuilt every layout. Four faults of the flow showed on the way and were mended
before the run recorded here:

* Sign-off's electrical check found an INVx1 on scan_en's tree driving nine inverters at 0.343 ns against
  0.32 ns at SS. scan_en is held constant in both modes, so the flow never timed that tree. The ECO stages now
  count slew and capacitance misses with scan_en free, and the ECO repair mends its tree first in a round that
  repairs limits alone (64 misses counted against 54, none left after the round).
* The DEF of each stage was written by the rule of its database, and a DEF rule without a recipe left make
  keeping a GDS older than its DEF, which sign-off's LVS caught (190 wires missing). The DEF rules now have an
  empty recipe.
* The four-state check's random start from seed 3 fired the bank assertion before the first ring reset edge
  on release 1.1's copy. A random start state need not be reachable, so those runs now drop the design's
  assertions. The outputs matched the unknown start's.
* Release 1.2's threshold swaps left ten slew misses on scan_en's tree, whose driver kept its threshold, and
  the swap step stopped. It now leaves such misses to the repair.

Release 1.1's cone on the new layout has 113 gates and 4 flip-flops (one gate more than before) and 235 nets,
so its goal of cells added is 117, set from that plan. The tie gate it sweeps is now ``_39899_``.

Sign-off
--------

The layouts, views, own checks and sign-off of each level ran in ``make signoff THREADS=4 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` on a clone of commit 23f1408, whose rows renewed ``runs/signoff.csv``. The
derivative's sign-off ran beside it with the same command line and ``-j 6``. In that run every check of every
level passed except ``rebuilt``, because the committed views were still those of the layouts before the mend.
The views were then copied from the build into ``views/``. A whole sign-off on the committed tree, with the
committed views and record rows, then gave::

  SIGNOFF PASS height_engine: 31 passed; not applicable: frozen, antenna, levels
  SIGNOFF PASS height_engine_1_1: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS height_engine_1_2: 31 passed; not applicable: antenna, levels, faults

Releases 2.0, 2.1 and 3.0 were signed off with the views already in place::

  SIGNOFF PASS height_engine_1ghz: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS height_engine_2_1: 31 passed; not applicable: antenna, levels, record
  SIGNOFF PASS height_engine_k4: 30 passed; not applicable: frozen, antenna, levels, record

Their record checks wrote the rows and so compared nothing.

Own checks: every layout check of releases 1.0, 1.1, 1.2, 2.0 and 3.0 passed, and every equivalence proof
ended EQUIVALENT. Release 2.1's clock check failed: 7 of 19 clock figure lines differ from release 2.0's by
0.1 ps, from coupling of the change's new wires to clock nets. Release 3.0's memory-input hold and timing by
unit, and release 3.1's copy checks, were not run in this chain, which was stopped at release 3.0's second
sign-off. No clean-checkout release run was made. A fresh-clone CI run of commit f02e632 took 11 min 24 s.

.. list-table:: Main figures with the mend (R31)
   :header-rows: 1

   * - level
     - setup SS / TT / FF (ps)
     - hold SS / FF (ps)
     - standard cells (mW, TT)
     - drop
     - final DEF (sha256)
   * - 1.0
     - +57.3 / +248.5 / +319.4
     - +20.4 / +3.7 (estimate, memory pin)
     - 17.606
     - 1.55%
     - 270c5b3b...
   * - 1.1
     - +57.3 / +241.2 / +312.9
     - +20.4 / +3.7
     - 17.607
     - 1.55%
     - c908b3e9...
   * - 1.2
     - +18.3 / +227.8 / +314.7
     - +17.1 / +4.4
     - 16.596 (5.74% below release 1.1)
     - 1.55%
     - f0dffd74...
   * - 2.0, the 1 GHz grade
     - +35.0 / +127.6 / +169.7
     - +27.7 / +9.0
     - 21.865
     - 1.35%
     - 3564613c...
   * - 2.1
     - as release 2.0's, on the changed paths within the goals
     - within the goals (6 ps at FF)
     - n/a
     - n/a
     - e926fe8b...
   * - 3.0, the four-candidate derivative
     - +58.8 / +224.5 / +312.0
     - +22.0 / +7.9
     - 16.345
     - 1.08%
     - 196e841e...
