R09: hold repair at its cause, and the ECO stage
================================================

The routed block of R08 held 10,213 more standard cells than the placed one, and the records gave no
breakdown. This run counts them, classes the hold buffers by the paths they serve and by corner, sets
each setting that caused them with a reason, and adds the ECO stage on the routed database. The RTL is
unchanged (frozen at 81e3369).

How the counts were made
------------------------

``scripts/hold_buffers.py`` reads a stage's DEF and counts its standard cells (taps and fillers
excluded), the clock-tree buffers and the hold buffers, and classes each hold buffer by the pins that
it ends on, followed through further hold buffers: the scan input of a flip-flop, a memory pin, a
synchronizer's first stage, a register that a primary input drives (directly or through its port
buffer), or any other register. With ``--before`` it splits them by stage. It exits 2 on a DEF that it
cannot read or that holds no component (seen once on a missing and once on an empty file).
``scripts/hold_endpoints.tcl`` extracts a routed database, reads it into SS and FF, and counts the hold
endpoints under a slack threshold by pin class and by corner (SS only, FF only, both), in either mode.

The R08 layout was built again from commit 0744ed3 in a folder of its own: its final DEF has the same
sha256 as R08's (ce7f57ae...), so the counts below are those of the signed-off R08 block.

Where the cells came from in R08
--------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - standard cells
     - added there
   * - placed
     - 38,934
     -
   * - clock tree and its repair
     - 45,078
     - 511 clock-tree buffers (76.2 um2), 5,835 hold buffers, 202 cells fewer from setup repair
   * - global routing and its repair
     - 49,147
     - 4,069 hold buffers
   * - routed and filled
     - 49,147
     -

.. list-table:: R08's 9,904 hold buffers (761.3 um2) by the paths they serve
   :header-rows: 1

   * - class
     - buffers
     - area (um2)
     - at the tree
     - at global routing
   * - scan-in
     - 6,783
     - 504.3
     - 3,903
     - 2,880
   * - memory pins
     - 267
     - 21.8
     - 200
     - 67
   * - crossings
     - 0
     - 0
     - 0
     - 0
   * - input ports
     - 192
     - 17.4
     - 192
     - 0
   * - other registers
     - 2,366
     - 194.7
     - 1,335
     - 1,031
   * - more than one class
     - 296
     - 23.2
     - 205
     - 91

Misses by corner, and their causes
----------------------------------

To see which paths need hold repair at all, the final flow was run with no hold repair before routing
(``TRIAL_HOLD_MARGIN_CTS=none TRIAL_HOLD_MARGIN_ROUTE=none make gds``), and its routed database was
timed by ``scripts/hold_endpoints.tcl``. The ``func`` and ``shift`` modes gave the same counts.

.. list-table:: Hold endpoints of the routed block without hold repair (func; shift the same)
   :header-rows: 1

   * - pin class
     - under 0 ps: SS only / FF only / both
     - under 5 ps: SS only / FF only / both
   * - scan-in
     - 0 / 125 / 9
     - 0 / 365 / 13
   * - memory pins
     - 0 / 285 / 23
     - 0 / 293 / 44
   * - register D pins
     - 0 / 8 / 82
     - 0 / 9 / 87
   * - output ports
     - 0 / 0 / 0
     - 0 / 0 / 0

The worst misses were -38.1 ps at SS and -39.5 ps at FF. No endpoint misses at SS alone. Of the 90
register endpoints under 0 ps, 82 are behind input ports (the ``pix_*`` input registers and the first
stages of the two reset synchronizers); 8 are paths between registers.

* **Scan-in.** Each scan input is wired straight from the neighbouring flip-flop's output. At FF the
  clock-to-output and a short wire come close to the scan input's hold time plus the 10 ps uncertainty
  and the skew between neighbours, so 134 miss and 378 lie within 5 ps. Only shift uses these paths,
  but hold does not depend on the period and the clock tree is the same in both modes: the need is the
  same in ``shift``, so they are repaired. The 6,783 scan-in buffers of R08 did not come from misses
  but from its repair margins, 15 ps at the tree and 20 ps at global routing over the 10 ps
  uncertainty, which caught several thousand scan-in paths that meet hold when routed.
* **Memory pins.** The memories ask 50 ps of hold in their typical-only model, derated by 0.90 on the
  early side, against registers clocked about as early as the memory. 308 miss, nearly all at FF only.
  R08 also gave the memories' clock pins 30 ps of hold uncertainty before routing (a pin value, which
  replaced the 10 ps there).
* **Input ports.** The ``pix_*`` inputs and the resets have a minimum input delay of 0 from the mean
  clock arrival, and the registers that capture them are clocked later than the mean, so they miss at
  both corners. R08 gave them 192 buffers.
* **Other registers.** 8 short register-to-register paths miss. R08's 2,366 buffers here again came
  from the margins.
* **Crossings.** None: hold between ``clk`` and ``ring_clk`` is cut in the constraints, since the two
  clocks are asynchronous and every crossing passes a synchronizer or a handshake.

Settings decided
----------------

1. **Repair margin.** Before routing, hold is now repaired to the constraints' own 10 ps uncertainty
   with a margin just under zero, which repairs the ends that miss and pads none that meet. The ECO
   stage then repairs the routed, extracted wires to 5 ps. The 5 ps cover the difference between the
   flow's extraction and the sign-off's, seen between 0.5 and 3.0 ps: R08 +13.54 ps in the flow
   against +10.56 at sign-off, a trial +6.60 against +6.12, the final layout +5.21 against +3.27
   (``signoff run --only slack,electrical``). The margin that the routed result needs is kept, on the
   wires that it is measured on.
2. **Hold cells.** The dont-use pattern ``*xp*_ASAP7*`` also barred the kit's hold cells HB1xp67 to
   HB4xp67. They are now freed for hold repair alone (not for placement, the tree or setup repair).
   HB1xp67 takes 0.058 um2 against 0.073 for BUFx2 and gives more delay. A trial that freed them with
   R08's margins gave 9,065 hold buffers in 553.7 um2, against 9,904 in 761.3.
3. **Memory pins.** The 30 ps pin uncertainty before routing is removed; the memory pins are repaired
   to the constraints' 10 ps like every other pin, and the ECO stage measures them on routed wires.
4. **Shift-only paths.** Kept, as above: shift needs the same hold on them.

.. list-table:: Hold buffers and their cost, before and after
   :header-rows: 1

   * - build
     - hold buffers
     - hold-buffer area (um2)
     - routed cells
     - cell area (um2)
     - power (mW)
     - hold at FF, sign-off
   * - R08 (margins 15 and 20 ps, buffers only)
     - 9,904
     - 761.3
     - 49,147
     - 7,253.6
     - 65.1
     - +10.6 ps
   * - trial: hold cells freed, R08 margins
     - 9,065
     - 553.7
     - 48,103
     - not measured
     - not measured
     - +14.73 ps (flow)
   * - trial: no hold repair before routing, ECO only
     - 819
     - 55.8
     - 39,698
     - not measured
     - not measured
     - +5.08 ps (flow)
   * - final (R11)
     - 1,152
     - 76.5
     - 40,031
     - 6,555.1
     - 64.3
     - +3.3 ps

The final flow's hold buffers: scan-in 649, memory pins 370, input ports 42, other registers 82, more
than one class 9; 1,122 placed at the tree, 2 at global routing and 28 by the ECO stage. The ECO-only
trial needs fewer, but it leaves the whole repair to an incremental route of some 1,600 nets after
detailed routing; the final flow repairs what misses before routing and leaves the ECO the last few.

The ECO stage
-------------

``flow/eco.tcl`` runs between detailed routing and finish. It extracts the routed database, reads the
parasitics into SS and FF with the constraints of the ``func`` mode (40 ps setup and 10 ps hold
uncertainty, 5% derates, 10% on the memories), and compares setup at SS with 0 ps and hold at SS and FF
with 5 ps, and counts slew and capacitance misses. If nothing misses, it copies the database on
unchanged. Otherwise it calls the repair in ``tools/eco_repair.tcl``, which repairs setup, hold and
limits on the extracted wires, legalizes, routes the touched nets incrementally and extracts again,
and prints the cells added, resized and removed and the nets rerouted.

.. list-table:: The ECO stage on three routed databases
   :header-rows: 1

   * - database
     - before: setup SS / hold SS / hold FF, limit misses
     - changed
     - after
   * - final flow (``make gds``)
     - +85.98 / +8.66 / -5.48 ps, 52 slew misses
     - 28 HB1xp67 added, 52 cells resized, 79 nets rerouted
     - +85.98 / +19.61 / +5.21 ps, no miss, 0 router markers
   * - no hold repair before routing (trial above)
     - +76.84 / -38.11 / -39.45 ps
     - 771 cells added (509 HB1xp67, 101 HB2xp67, 43 HB3xp67, 72 HB4xp67, 46 BUFx2), 92 resized,
       1,600 nets rerouted
     - +76.84 / +16.26 / +5.08 ps, no miss, 0 router markers
   * - the ECO stage's own output, fed back as its input
     - +85.98 / +19.61 / +5.21 ps, no miss
     - "nothing to repair": the output file is byte-for-byte its input
     -

The 52 slew misses were at hold cells before the line buffers' and memories' pins, whose delay cells
drive a slow edge; the ECO resized them and added hold cells where the resizing took hold slack.
