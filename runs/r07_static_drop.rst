R07: static drop in the power grid
==================================

The first whole sign-off (R04) failed the static drop::

  fail drop/VDD: 7.1756 % (at most 2.5), 50.2 mV at smoother.even_buffer.memory (23.08, 188.88)
  fail drop/VSS: 7.519 % (at most 2.5), 52.6 mV at smoother.even_buffer.memory (23.08, 188.88)

The sign-off's own drop script, rerun on its final database, gave the same
7.18%. Its voltage and current files put almost all of the drop in the stacks
from M5 to M8, which the grid drew with one cut per layer so that every pad
stays on the middle free M6 track beside the reserved ones. The even line
buffer draws 8.5 mA (4.44 mW from Liberty and the stated 1.5 mW) and caught
only three VDD M5 straps times two M8 crossings: six stacks of 28.2 ohm in
series (VIA56 11.8, VIA67 8.2, VIA78 8.2 ohm), each carrying 1.3 to 1.5 mA,
about 43 mV of the 50 mV. Standard cells in the busy north-west band also
dropped 17 to 25 mV, through stacks carrying about 0.35 mA each.

The fix (commit "Power grid: seven cuts per stack and a denser M8") adds stack
rows one reserved period (0.256 um) above and below each stack wherever the M5
and M8 pads fit inside the straps, all on the middle free M6 track, joined by an
M7 strip on the stack's own free M7 track: seven cuts per layer at every
crossing. The M8 pitch halves from 21.504 to 10.752 um, which doubles the
crossings (567 to 1,154 per net) and gives each line buffer three crossings per
net. Both changes were tried first with the sign-off's drop script on the old
database: the extra rows alone gave 2.17% on VDD, and with the denser M8 1.40%.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - drop, VDD
     - 7.18%, 50.2 mV
     - 1.40%, 9.78 mV
   * - drop, VSS
     - 7.52%, 52.6 mV
     - 1.56%, 10.9 mV
   * - sign-off slack, setup / hold
     - +96.5 / +8.6 ps
     - +95.1 / +10.6 ps
   * - reserved tracks blocked in the LEF abstract
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - clock insertion / skew
     - 204.8 / 26.4 ps
     - 208.0 / 27.9 ps

The after figures come from ``signoff run --only power,ir,grid`` and ``--only
routing,slack`` on a rebuilt layout. The drop rests on typical-only memory
models and the stated macro powers, so it is an estimate.
