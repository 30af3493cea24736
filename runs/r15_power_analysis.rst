R15: where release 1.1's power goes, and what swaps can recover
===============================================================

Release 1.1 (commit ae2c2db) was analysed before any edit. ``make power_analysis`` timed its final
database on the flow's own extraction at SS, TT and FF, cell by cell and end by end, and ``make
power_report`` (``eco/power_analysis.py``) joined that timing with release 1.1's sign-off reports in the
build: power per instance at TT on the workload (64.252 mW in all, as in R14) and slack per end at each
corner. The memories' figures rest on their typical-only views and are estimates.

Power by class
--------------

Of the 64.25 mW, 46.61 mW is the memories' (22.61 mW from their Liberty, 24.00 mW stated per macro).
The standard cells draw 17.645 mW.

.. list-table:: Standard-cell power at TT, release 1.1
   :header-rows: 1

   * - class
     - cells (R / L / SL)
     - internal mW
     - switching mW
     - total mW
   * - scan flip-flops
     - 951 / 9,021 / 26
     - 9.889
     - 1.195
     - 11.109
   * - clock network (tree buffers, memory clock buffers, clock gates)
     - 0 / 298 / 3
     - 0.992
     - 2.377
     - 3.370
   * - buffers and inverters
     - 12,033 / 427 / 608
     - 0.174
     - 1.082
     - 1.264
   * - other logic
     - 3,353 / 11,820 / 424
     - 1.025
     - 0.773
     - 1.815
   * - hold cells
     - 1,130 / 0 / 52
     - 0.020
     - 0.067
     - 0.088

Leakage is 0.050 mW of the standard cells' total, so it is worth nothing at the power corner. The
flip-flops of the peak unit (6.43 mW) and the derivative filter (3.06 mW) carry most of the sequential
power. The combinational cells have flat names, so the unit table puts 29,908 of them, 6.52 mW with the
clock network, under the top level.

Slack
-----

The flow's worst setup slack at SS was 85.98 ps, and 37,552 of the 40,146 cells have at least 200 ps on
every pin at every corner. Only 53 cells lie under 100 ps. Slack is not what limits a swap here.

Liberty estimate before the edit
--------------------------------

For every LVT and SLVT master of the design the TT tables of its RVT twin were compared. Averaged over
every entry of every internal-power table, the twin draws 0.851 of the scan flip-flop's internal energy
and 0.78 to 0.82 of the logic's. On that basis a swap of every flip-flop and gate off the clock network
would save 1.41 and 0.24 mW, and the clock network another 0.22 mW (section D of the report). The
flip-flop's twin has 26 ps more setup time at SS (85.98 against 59.78 ps, largest table entry) and more
hold time, up to 24.2 ps against 15.3 ps at FF.

That estimate proved twice too high. Sign-off's power of the first ECO (R16) fell by 0.69 mW, not 1.65:
a flip-flop draws 1.067 uW as RVT against 1.150 uW as LVT on the workload, 7% less and not 15%, because
a table mean weighs every slew, load and condition alike, and the workload does not. The
later estimates used a power script of the flow's own on the sign-off run's activity file, which read
16.948 mW where sign-off read 16.957 mW for the same database.

.. list-table:: Estimates on sign-off's activity, from the first ECO's database
   :header-rows: 1

   * - change
     - standard-cell power (mW)
   * - first ECO as signed off (R16)
     - 16.957 (sign-off), 16.948 (estimate)
   * - and the clock network's 301 cells swapped to RVT
     - 16.852
   * - and every remaining LVT and SLVT cell swapped, timing ignored
     - 16.757
   * - instead, 1,860 cells off the clock network downsized to their family's smallest drive, timing
       ignored
     - 16.932
   * - instead, the tree's 262 BUFx12f, BUFx8 and BUFx6f buffers all as BUFx10, BUFx8, BUFx6f or
       BUFx4f, timing ignored
     - 16.672, 16.499, 16.418, 16.295

Downsizing off the clock network was not done. It bounds at 0.016 mW for 1,860 cells, each of which
would change footprint and send two or more nets back to the router, because nearly every data cell is
already the smallest of its family (SDFHx1, FAx1, AO32x1, INVx1). A Vt swap of every cell, timing
ignored, reaches 16.757 mW, so swaps alone cannot pass the 16.76 mW goal once setup keeps its guard.

The large buffers are the clock tree's: 192 leaf buffers of BUFx12f, which the tree builder chose for
the LVT tree, draw 0.80 mW of internal power. Shrunk in place, each keeps its place and its sinks, and
only its own input and output nets are routed again. Downsizing them is the lever that remains, and
R16 sized them.

Margins
-------

Setup guard. Over the 929 ends whose sign-off setup slack at SS is under 300 ps, the flow read at most
0.4 ps more than sign-off (``stream.queue[62]``), and at most 34 ps less. At TT the largest optimism was
0.1 ps. The guard is 10 ps at every corner, 25 times the largest optimism seen. It is a goal on the
sign-off figures of setup at SS, TT and FF.

Memory-input hold. The memories' Liberty gives one hold constraint of 50 ps at every input, for every
corner. The kit's scan flip-flop shows how far such a constraint moves between TT and FF: by 19% of its
TT value as LVT (18.7 to 15.3 ps) and by 40% as RVT (40.0 to 24.2 ps). A memory whose hold requirement
moved by 40% of 50 ps would need 20 ps more than its view says, so the margin is 20 ps at FF on
sign-off's extraction, checked by ``make
power_memory_hold``. At the memory inputs the flow read FF hold up to 5.7 ps above sign-off
(``smoother.even_buffer.memory/wdata_in[29]``), so the ECO repairs to 26 ps in the flow.

Other hold ends keep the flow's 5 ps margin of the release's ECO stage. The flow read them up to 4.7 ps
above sign-off at FF, which is release 1.1's standing and is unchanged here.

Not run
-------

No sign-off power was run on a layout with every cell swapped, or on a downsized one: those two rows are
estimates with timing ignored, and bound what the levers can give.
