R11: whole sign-off of the closure layout, recorded
===================================================

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran on commit fd3bd54, on the layout of
R09 and R10 (frozen outline, line buffers in a step, hold repair at its cause, ECO stage). The layout
had been built in the same folder from the same files. It wrote the views, measured the rule and clock
figures, ran the whole sign-off in both modes at SS, TT and FF, and then the project's own checks. It
took 34 minutes 32 seconds.

The verdict::

  SIGNOFF PASS height_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record
  make signoff: every step passed

The closure moved recorded figures by more than 2%, so this run renewed ``runs/signoff.csv``, and the
next whole run compares with it:

.. list-table:: Recorded figures that moved
   :header-rows: 1

   * - figure
     - R08
     - R11
     - why
   * - cell area
     - 7,253.6 um2
     - 6,555.1 um2 (-9.6%)
     - 8,752 fewer hold buffers (R09)
   * - wire length
     - 270,337 um
     - 253,047 um (-6.4%)
     - the same buffers' wires, and the shared line-buffer nets no longer cross a buffer (R10)
   * - hold slack, FF
     - +10.6 ps
     - +3.3 ps (0.6% of the period)
     - no repair margin beyond the 10 ps uncertainty before routing, 5 ps by the ECO on routed wires
   * - power on the workload, TT
     - 65.1 mW
     - 64.3 mW (-1.3%)
     - within 2%; fewer cells

Setup slack (+94.3 ps against +95.1), the die area, the synthesized cells and the bench figures did not
move.

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, func, SS / TT / FF
     - +94.3 / +260.2 / +326.8 ps
     - not negative
   * - setup slack, shift, SS
     - +1,058.3 ps
     - not negative
   * - hold slack, func and shift, SS / TT / FF
     - +20.3 / +11.3 / +3.3 ps
     - not negative
   * - clock latency (mean arrival) and skew, SS
     - 179.9 ps, 16.5 ps
     -
   * - clock slew, port skew
     - 32.3 ps, 7.8 ps
     - 60 ps, 30 ps
   * - static drop, VDD / VSS
     - 1.39% (9.71 mV) / 1.55% (10.9 mV), both at the western line buffer
     - 2.5%
   * - power on the workload, TT
     - 64.3 mW, 46.6 mW of it the memories' stated powers
     -
   * - placed cells, cell area
     - 40,031, 6,555.1 um2
     -
   * - die area
     - 51,985.7 um2 (208.602 x 249.210 um)
     - goal: at most 51,986
   * - DRC violations, router violations
     - 0, 0
     - 0
   * - committed views against the rebuilt ones
     - LEF equal; 0 Liberty entries differ at SS, TT and FF
     - 1%
   * - coverage, lines / branches
     - 99.9% / 99.2%
     - 90%
   * - mutants, all / control
     - 96.7% / 95.0%
     - 85% / 70%

The project's own checks in the same run::

  FIGURE trunk wire outside M5..M7: 0 (0.000 um)
  FIGURE padding violations: 0
  FIGURE shapes on reserved M6/M7 tracks: 0
  FIGURE clock insertion delay: 199.3 ps (limit 350)
  FIGURE clock skew: 20.9 ps (limit 80)
  scan_shift: PASS, 16 chains, 512 bits each
  four_state: PASS, no control output unknown after reset
  four_state: PASS, the same outputs from an unknown start and from random start seeds 1 2 3 4
  four_state: PASS, no control output unknown after reset      (routed netlist)
  FIGURE slvt_share_pct 2.77 limit 28.00 PASS
  utilization_pct                    53.00 (target 53 +- 1.0)

Worst paths
-----------

Worst setup path at SS, ``func`` (+94.3 ps), shortened::

  Startpoint: peaks.u_group_tracker.stage_layout[4][37]$_DFF_P_
  Endpoint: peaks.u_group_tracker.local_record_sum[62]$_DFF_P_
    0.1928 ^ peaks.u_group_tracker.stage_layout[4][37]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.3153 ^ .../QN (SDFHx1_ASAP7_75t_L)            fanout 17, slew 135 ps
    0.3855 v _46024_/Y (INVx1_ASAP7_75t_L)          fanout 16
    0.5195 v _54943_/CON (FAx1_ASAP7_75t_L)
    ...     15 more FAx1 carry stages
    1.2505 v _63372_/SN (FAx1_ASAP7_75t_L)
    1.2632 ^ peaks.u_group_tracker.local_record_sum[62]$_DFF_P_/D
    1.4122   capture clock at the register, 30.6 ps earlier in its cycle than the launch clock
   -0.0400   clock uncertainty
    1.3576   data required time
    0.0943   slack (MET)

The ripple carry of the group tracker's running sum limits it: 17 full-adder stages take 0.73 ns, behind
a flip-flop that drives 17 loads. If the margin were needed, the next steps would be useful skew on the
capture leaf (the 31 ps it arrives early), a larger launching flip-flop and inverter, and in the RTL a
faster adder for the sum; the RTL is frozen, so only the first two are open.

Worst hold path at FF, ``func`` and ``shift`` alike (+3.3 ps)::

  Startpoint: path_cost.slot_write_data[62]$_DFFE_PP_
  Endpoint: slots.slot[1].memory.memory
    0.0975 ^ path_cost.slot_write_data[62]$_DFFE_PP_/CLK   behind the clock gate path_cost.cost_gate
    0.1395 ^ .../QN (SDFHx1_ASAP7_75t_L)
    0.1764 v rebuffer1960/Y (INVx1_ASAP7_75t_R)
    0.1775 v slots.slot[1].memory.memory/wd_in[23]
    0.1175 ^ slots.slot[1].memory.memory/clk               through memory_clock4190
    0.0100   clock uncertainty
    0.0500   library hold time
    0.1742   data required time
    0.0033   slack (MET)

The memory's 50 ps hold time limits it, against a launch clock 20 ps earlier than the memory's own (the
path-cost registers sit behind a clock gate near the root, the memory's clock buffer one level above a
leaf). The ECO stage repaired every pin to 5 ps in the flow's extraction, which reads this path 1.9 ps
better than the sign-off's. If margin were needed, the ECO's hold margin would be raised, or the memory's
clock buffer hung one level nearer the root. The path rests on the memory's typical-only view, so its
slack is an estimate.

What was not run
----------------

Not applicable, as the report gives: antenna ("the kit has no antenna rules"), frozen (the
configuration freezes nothing), levels (no hardened block inside) and faults (none listed). The record
check wrote its 15 figures to ``runs/signoff.csv`` and compared none; the next whole run compares.
