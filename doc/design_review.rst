Design review
=============

The plan was reviewed against the requirements before design work began. Each finding was worked as a concrete
case, and the plan was changed as the fix column says. Findings S1 to S4 come from a second reading of the plan and
were settled in the specification before the RTL was written. The last column names the bench run, assertion or
flow run that covers the case. Bench runs are selected with ``+test=NAME`` on the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - After one commit both handshake toggles are 1. A ring reset clears the request, so the pixel side loads the
       ring's reset values at the next frame and the ring refuses writes until a frame arrives. A pixel reset keeps
       or loses the configuration depending on the number of earlier commits. The status handshake fails alike.
     - serious
     - The toggles were replaced by four-phase level handshakes. A ring reset drops the request. A pixel reset
       keeps an acknowledge while its request is still seen, so a request is never served twice, and the other
       side waits for each half to fall before a new transfer. The status copy holds through a pixel reset, so it
       changes only at a capture. The shadow copy is always reloaded once after a pixel reset, and a commit is
       refused while that reload is pending.
     - ``reset_pixel_odd``, ``reset_pixel_even``, ``reset_ring``, ``crossing`` (pixel resets swept across a load's
       acknowledge, and across a status handshake with the status copy's assertion in ``config_sync``)
   * - R2
     - A commit loaded at the first beat of frame N+1 applies to the tail of frame N, whose point 1023, last
       dynamic-program step, backtrack and output are still running.
     - serious
     - The configuration travels with the data. The peak unit takes its copy at the frame's point 0, the path-cost
       unit at its point 0 candidates, and the backtrack and output at backtrack start.
     - ``commits``
   * - R3
     - A 31-beat window-row leaves a word of an older row in the line buffer, and a 33-beat row wraps onto the
       other window's word 0.
     - serious
     - At most 32 beats of a window-row are written. Any window-row of other than 32 beats aborts the frame, which
       discards every later candidate of that frame and gives no profile.
     - ``malformed``
   * - R4
     - A frame cut short, or a skipped frame tag, gives two frames the same slot addressing parity, so the next
       frame overwrites entries that the earlier backtrack has not read.
     - serious
     - The parity counts complete frames and is never taken from the tag. An incomplete frame writes no further
       candidates and gives no profile.
     - ``malformed``, with the overwrite assertion in the candidate store
   * - R5
     - An abandoned profile, or a pixel reset in mid-output, breaks AXI4-Stream framing.
     - serious
     - An offered beat is held until accepted. On abandon the prefetched next beat is sent with ``m_axis_tlast``,
       which then marks a short profile. A profile cut by a pixel reset has no ``m_axis_tlast`` and is discarded
       by the receiver.
     - ``backpressure``, ``reset_pixel_even``, with the bench's AXI4-Stream assertions
   * - R6
     - A ring node whose reset ends inside a packet takes a mid-packet byte as a header and writes a register
       chosen by data.
     - serious
     - Packets are exactly three consecutive valid bytes. A node drops a packet of any other length, and after
       its reset ignores input until it has seen ``ring_in_valid`` low.
     - ``reset_ring``, ``ring``
   * - R7
     - The 39-bit slot word cannot hold position, exact strength, width and backpointer.
     - serious
     - The slot word holds a saturated 12-bit strength code and a saturated 8-bit width. The path-cost unit keeps
       exact strengths in its own registers, and confidence is defined on the stored code.
     - ``corners``
   * - R8
     - Point r was labelled on the sum centred on row r-1, so every point was one row late.
     - serious
     - Point r is x[r-1] + 2 x[r] + x[r+1], with copies of rows 0 and 1023 at the frame's edges.
     - ``corners`` (line step at row 500)
   * - R9
     - The derivative waited for the next beat, so a frame followed by idle input never completed.
     - serious
     - The filter completes a window's last beat with edge copies, and point 1023 is formed whether or not input
       follows.
     - ``commits`` (last frame followed by idle input)
   * - R10
     - Power via stacks meet the reserved M6 tracks, because the rails and the reserved-track period do not share
       a pitch.
     - serious
     - Stacks on rails under a reserved track jog to a free track, and each memory is placed so that its supply
       stripes clear the reserved tracks.
     - ``make rule_figures`` (0 shapes on reserved tracks), ``make lef`` (0 reserved tracks blocked) and the
       sign-off's grid and drop checks, run R08
   * - R11
     - ``scan_out`` was left an unconstrained endpoint in functional mode.
     - serious
     - Scan ports are constrained in both modes at 30% of the period against the mean clock arrival.
     - CI: ``signoff run --early`` on the placed layout, both modes
   * - S1
     - The reload after a pixel reset had no commit behind it, so the pixel clock could sample a ring register
       in the same instant as a ring write changed it, and keep a mixed value until the next commit.
     - serious
     - The reload is requested through the same handshake as a commit. Ring writes are refused from the request
       until the acknowledge, and frames are dropped until the load is done.
     - assertion in ``config_sync``: the ring registers hold at every ring edge next to a raised load request
       (seen to fire with the planted fault ``fault_bank_write_busy``, and not after ring resets of one and two
       cycles in ``crossing``); ``reset_pixel_odd``
   * - S2
     - Abandoning a profile set ``m_axis_tlast`` on a beat that was already offered, so the payload changed while
       ``m_axis_tvalid`` was high.
     - serious
     - The offered beat is left unchanged. The next row's beat is kept prefetched and, after the handshake, is
       sent as the final beat with ``m_axis_tlast`` set.
     - ``backpressure``, with the bench's payload-stability assertion
   * - S3
     - A short window-row at the start of a frame let window 1 overwrite line-buffer words that the flush of the
       previous frame's point 1023 had not read, so a good profile left with a wrong row 1023.
     - serious
     - A short window-row aborts the frame at the tag change, and none of its later beats reach the line buffers
       or filters.
     - ``malformed``: a complete frame, then at once a 10-beat row 0 window 0 while point 1023 is read from
       the line buffers; the complete frame's profile must match the model
   * - S4
     - A pixel reset shorter than a ring clock period could fall between two ring clock edges, so the ring never
       saw it and the handshakes did not realign.
     - serious
     - The pixel domain's reload request is a level that stays high until the load completes, so the ring sees
       it whatever the reset's length.
     - ``reset_pixel_even`` (reset of a few pixel clock cycles)
   * - A1
     - Changes after the first synthesis were reviewed in the same way. The plan gave one crossing divider to
       each of the eight phases. Two adjacent samples can never both hold a crossing (a crossing at n needs
       d[n] < 0, one at n + 1 needs d[n] >= 0), so a divider shared by each pair of phases never meets two
       requests in one beat.
     - none
     - Four dividers, one for each pair of phases, give the same results at about half the area.
     - every bench run, compared beat by beat with the model
   * - A2
     - K rose from 4 to 5 after the first synthesis (33,117 cells at K = 4, 35,164 at K = 5). A sixth 2048x39
       memory has to fit the south row, and the backtrack loses more cycles to slot writes.
     - minor
     - The outline is sized again from 53% utilization (core 203.2 by 243.8 um), which leaves a 27 um west
       column beside the row, so the line buffers move above the row's west end. The latency was measured
       again at K = 5.
     - ``workload`` (latency 2,370 cycles against 3,300); flow run R02
   * - A3
     - At power-up the bench released ``rst_n`` 20 ns after start, before the ring reset had reached the ring
       domain (third ring clock edge). A four-state simulation of the placed netlist then showed the pixel
       domain taking an unknown load request and its reload flag going unknown. In silicon that is a load of
       unreset ring registers with the reload flag cleared.
     - serious
     - The power-up order is specified: ``rst_n`` stays low until ``ring_rst_n`` has been low for three ring
       clock cycles. The testbench and the four-state bench follow it.
     - own check: four-state simulation of the placed netlist; every bench run
   * - A4
     - After the RTL freeze (81e3369) no RTL, port or memory changed; the rows from here on are changes to
       the floorplan. The floorplan sized the core from each netlist's area, so a re-synthesis or an ECO
       would have moved the outline that the chip top plans around.
     - serious
     - The outline derived at the freeze (core 203.202 by 243.810 um, die 208.602 by 249.210 um) is fixed in
       the flow's settings, and the floorplan check holds the placed design and the settings to it.
     - own check: floorplan check in CI, seen to fail on a die 5.4 um wider and on settings with another
       width (``runs/ci_checks.rst``)
   * - A5
     - The two line buffers stood side by side above the west end of the memory row, both facing west.
       Their shared write data, address and control nets crossed the western buffer, where only M6 runs
       horizontally, and every gcell edge that global routing still had to clear in its congestion rounds
       lay there.
     - minor
     - The buffers stand in a step: the second east of the first and above its top. The first routes
       overflow on 628 gcell edges instead of 889, and the stage refuses detailed routing with any
       overflow left.
     - flow run R10; every bench run is unaffected (no RTL change)

1 GHz grade
-----------

The plan of the 1 GHz grade (release 1.1's function, the same outline and pins, spare cells for later
metal-only changes) was reviewed against the requirements, the specification and interface as built, the
800 MHz sign-off timing and the grade's limits, before its layout began (G1 to G4). A plan to cut the
``m_axis_tready`` cone in the output unit's RTL was then reviewed on its own, by a reading of the
specification, the interface reference and the plan alone (G1.1 to G1.13). The plan was not carried out:
synthesis at 1.0 ns and the layout's repair met the ready paths, and every other group, with release 1.1's
RTL unchanged (``runs/r18_grade_analysis.rst``, ``runs/r19_grade_layout.rst``). The findings of that review
that concern the plan alone lapse with it, and those that concern the released logic are settled below.
``+test=NAME`` selects a run of the unchanged testbench, which the grade's copy passes with its cases.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - ``m_axis_tready`` has 1,000 - 625 - 40 = 335 ps at 1.0 ns and reached about 370 flip-flops of the
       output unit through ``profile_end``. A register slice on it would change which beats an abandoned
       profile sends (1023, 1022, 1021, 1020 with ``m_axis_tlast`` where the specification gives 1023, then
       1022 with it).
     - serious
     - No slice and no cycle moved. On release 1.0's layout at 1.0 ns the ready path misses by 129.1 ps;
       in the grade's layout, synthesized at 1.0 ns and repaired after the tree, it meets with +38.5 ps at
       SS, the worst setup end of the block. The RTL restructuring that the plan held in reserve was not
       needed.
     - ``backpressure`` and ``conflict`` on the grade's copy; R19 (the path from ``m_axis_tready``)
   * - G2
     - Spare flip-flops with tied clock pins are unclocked register pins, which stop placement and fail the
       sign-off ``constrained`` check, and spare scan flip-flops on no chain fail the unchained-flop count.
     - serious
     - The spare flip-flops take the ungated pixel clock, so the tree gives them their nearest leaf, and
       the stitch puts them on the nearest chain with D tied. Gates and hold cells have their inputs tied
       and outputs open and stand in the sign-off configuration's allow list with the reason.
     - R19: sign-off ``constrained`` and ``structure``; ``make grade_layout_checks`` (scan shift through
       all 16 chains, spare report)
   * - G3
     - Precomputing the path-cost products at commit, or a multicycle path from ``path_config``, does not
       close path-cost stage 3.
     - serious
     - Neither was used. Stage 3 misses by 130.1 ps on release 1.0's layout at 1.0 ns and meets with +52.0
       ps in the grade, with no RTL change, no added latency and no exception.
     - R18, R19 (the path-cost unit's worst end); ``workload`` against the model
   * - G4
     - Static drop rises with the clock: 1.55% on VSS and 1.39% on VDD at 800 MHz become at least 1.94% and
       1.74% at 1 GHz, which leaves the chip less of the 2.5% budget.
     - moderate
     - The limit stays 2.5%. The grade's drop and what remains for the chip are stated per rail in the
       integration notes.
     - R19: sign-off ``ir``; the integration notes' supply section
   * - G1.1
     - A backtrack start in the cycle in which the offered beat k is accepted and k-1 is loaded: k-1 leaves
       without ``m_axis_tlast`` and k-2 carries it, where a literal reading of the Output section gives it
       to k-1.
     - moderate
     - The grade keeps the released output logic, in which a start takes effect from the cycle after
       ``profile_start``. The specification's Releases section now states that rule for every release.
     - not covered: the case generator refuses scripts whose outcome depends on cycle timing, and no bench
       run sets up this coincidence
   * - G1.2
     - The plan gave no rule for a profile start in the cycle of ``profile_end``.
     - moderate
     - Lapses with the plan; the released logic is unchanged.
     - n/a
   * - G1.3
     - A start while nothing of the profile has been loaded drops the profile with ready low and sends two
       beats with ready high. The specification does not describe the drop.
     - minor
     - The released behaviour stands; the grade changes no logic.
     - ``backpressure`` (ready low for two frames)
   * - G1.4
     - The plan's reason for removing ``profile_end`` from the queue's write enables was wrong in part: the
       stale entry is not always overwritten by the next profile's first write, though it is never read.
     - minor
     - Lapses with the plan.
     - n/a
   * - G1.5 to G1.7
     - A pixel reset in mid-profile, the queue full or empty, row 0, and ready toggling every cycle.
     - no fault
     - None needed.
     - ``reset_pixel_odd``, ``reset_pixel_even``, ``backpressure``
   * - G1.8
     - The plan did not say whether the history read request depends on ready.
     - moderate
     - Lapses with the plan. In the released logic the request has no term of ready.
     - n/a
   * - G1.9, G1.10
     - The reset and the output clock gate's enable could fall on the ready path, and the plan's 80 output
       bits left a thin margin by estimate.
     - minor, moderate
     - Lapse with the plan. The measured ready path of the grade has +38.5 ps at SS.
     - R19
   * - G1.11
     - The planned checks could not show that no cycle moves.
     - moderate
     - Lapses with the plan: the grade's RTL is release 1.1's, so every cycle at every port is release 1.1's.
     - n/a
   * - G1.12
     - A register slice on ready.
     - no fault
     - Excluded, as G1 says.
     - n/a
   * - G1.13
     - The specification described only the 800 MHz block.
     - minor
     - The specification's Releases section describes the grade: the clock, the profile rate, the base
       release and its sign-off configuration.
     - n/a

Release 2.1
-----------

Release 2.1 adds the no-temporal-reference flag on ``m_axis_tdata[53]`` to release 2.0, as a metal-only change on
its spare cells. In the review of the function, the chain of copies from the path-cost unit's temporal_on through
the backtrack's copy, the output's copy for each history half and the current profile's copy to bit 53 of the
output register was worked through for the third frame after a pixel reset, an abandoned profile, an aborted frame,
a reset in mid-profile, a ring reload and scan shift. The review also found that the frozen keep list of the
sign-off configuration fits a change on spare flip-flops that are already clock sinks, and checked bit 53's
clock-to-output budget against release 2.0's bit 55, which has 270.7 ps at SS against 335 ps. The review of the
change's plan gave the findings below. G1.1 stays listed as not covered, since release 2.1 leaves
release 2.0's output logic unchanged and only adds the flag's path to it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - Cones traced back to registers and ports, as in release 1.1, would rebuild the output's whole load decode.
       Release 1.1's cone was 112 gates, and the bit-53 register alone would need about 50 in two-input spare
       types, while the grade holds 31 NAND2 and 31 NOR2 in all.
     - serious
     - Each cone stops at the first nets of release 2.0 with the same function, and equivalence proves these taps.
       The ECO's report gives the gates of each register before mapping, about three spares each.
     - the ECO plan's report of gates per register (R21); sign-off equivalence of the routed 2.1 netlist with
       the 2.1 synthesis (R22)
   * - E2
     - The bit-53 register loads with the beat, so a new path starts at ``m_axis_tready``, the block's worst end
       (+38.5 ps at SS against 335 ps). At 1.0 ns release 1.1's cone from that port missed by about 79 ps and
       cost the existing ready paths 9 to 11 ps.
     - serious
     - The cone takes the existing load-select net, and the hold multiplexer is placed in the spare group nearest
       the output register bank. The mapped netlist is timed before routing against the 10 ps guard, and a miss
       that three attempts do not clear is listed as open.
     - the ECO's estimate before routing (R21); sign-off setup slack at SS against the 10 ps goal (R22)
   * - E3
     - A directed bench run for G1.1 cannot be made: the case generator refuses scripts whose outcome depends on
       cycle timing, and the reference model works at frame level.
     - serious
     - Dropped from release 2.1, which leaves release 2.0's output logic unchanged. G1.1 stays listed as not
       covered.
     - none; G1.1 stays open
   * - E4
     - A hold miss repaired on the flow's extraction can leave ends under the 6 ps sign-off goal at FF, because
       the flow reads hold up to 3 ps above sign-off, and the grade holds only 31 spare hold cells.
     - minor
     - Hold is repaired to the grade's ECO-stage target, 9 ps at FF on the flow's extraction.
     - sign-off hold goal of 6 ps at FF in both modes (R22)
   * - E5
     - If only the patched copy's documents changed, the interface reference would still give
       ``m_axis_tdata[54:53]`` = 0 for every release.
     - minor
     - The specification (Output, Releases), the interface reference's output beat table, the integration notes
       and the README describe bit 53 as release 2.1's.
     - a reading of the output beat table
   * - E6
     - The RTL and test change of an ECO belongs in a patch under ``eco/``, so that release 2.0's files stay as
       released.
     - minor
     - The RTL, model, case generator, model tests and run list of release 2.1 are one patch under ``eco/``,
       which make applies to a copy of the grade's tree.
     - the repository layout
   * - E7
     - The plan's own checks left out the memory-input hold check that release 2.0 runs (24.5 ps at FF against
       20 ps).
     - minor
     - The check runs on release 2.1's routed database.
     - ``make signoff``, its release 2.1 step ``r21_memory_hold`` (R22)

Release 3.0
-----------

Release 3.0 is the four-candidate derivative: the block at K = 4 with seven macros, release 2.1's function, 800
MHz and every requirement unchanged, in an outline of its own from the 53% rule, with spare groups also in the
channels between the memories. The review read, against the requirements, the outline derivation, the floorplan
and its margins, the sizing run, the package, the floorplan script and check, the grade's build as a patched copy
and release 2.1's patch. The outline arithmetic (core 188.406 x 226.26 um, die 44,897 um2 at 5,163 um2 of standard
cells, and the die-area ceiling of 45,700 um2, which holds up to about 5,586 um2) and the K = 4 RTL, model and
cases on a normal frame were worked and held.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Release 1.0's repair settings signed off at +3.3 ps of hold at FF, the worst end at a memory pin, against
       the derivative's goals of 6 ps at FF and 20 ps at the memory inputs. Only the grade's settings (hold
       margins of 8, 8 and 9 ps, a memory hold target of 26 ps) gave +8.4 and 24.5 ps.
     - serious
     - The derivative's settings start from the grade's repair settings.
     - sign-off hold goals at FF in both modes; ``make k4_memory_hold`` (R27)
   * - D2
     - The 1.55% drop goal has no margin. The K = 5 block peaked at 1.55% VSS at a line buffer fed through three
       M8 crossings per supply at a 10.752 um pitch, and about 40% of other places give a 28.0 um buffer only two,
       for about 1.8% by estimate.
     - moderate
     - The grade's M5 straps at half the pitch over the line buffers, and places for the buffers that give each
       supply three M8 crossings, found by the floorplan script and held by the floorplan check.
     - sign-off ``ir`` with the 1.55% goal; ``make k4_floorplan_check`` (R26, R27)
   * - D3
     - Five memories in a south row with 10.8 um channels (edge to edge, halos included) take 144.9 um and leave a
       west column of 43.6 um, wider than K = 5's 27 um, so the row must not be dropped on a wrong figure. The
       floorplan script and check held release 1.0's outline and row, so any K = 4 outline or other arrangement
       failed them.
     - moderate
     - The south row is compared with one other arrangement at placement. The derivative's outline and macro
       rules come from its own settings and check targets, so release 1.0's script and check results stay as
       they are.
     - ``make k4_floorplan_check``; the placement comparison (R25)
   * - D4
     - "Beats may differ only where a row has five or more groups" rejects correct outputs. At K = 5 a four-group
       row still has an empty fifth slot that the path can take, which K = 4 lacks, and a change in frame N
       reaches frame N + 2 through the temporal cost, and frame N + 4 through N + 2.
     - moderate
     - Each window-row's K = 4 candidate list must equal the first four of the K = 5 list, and beats may differ
       only in a profile whose frame, or an earlier frame on its temporal chain since the last pixel reset, has
       a window-row with four or more groups. The comparison is seen to fail on a planted difference elsewhere.
     - ``scripts/compare_k4_cases.py`` in ``make k4_test``, with ``tests/cases/k4_compare_planted.patch``
   * - D5
     - Continuous integration took 17 to 19 minutes, and the grade's copy added 5 min 12 s, so the derivative's
       placement, early check and case generation in series would give about 22 to 24 minutes, and about 28 with
       its mutants.
     - moderate
     - The derivative's steps run beside the main flow's, two make jobs of four threads each, and its mutants run
       in ``make signoff``. A clean-clone run is timed before the release.
     - the CI record (``runs/ci_checks.rst``)

Release 3.1
-----------

Release 3.1 adds the list-full flag on ``m_axis_tdata[54]`` to release 3.0, as a metal-only change on its spare
cells, and writes the tests that release 3.0 left open. The review read, against the requirements, the
specification's slot memory, backtrack, history and output sections, the backtrack, candidate store and output
RTL, release 2.1's spare-cell scripts and records, release 3.0's layout and sign-off records, and the
derivative's bench. The flag's path from the slot reads through the history word to the beat was worked and
held.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The cone search tries every tree of spare gates up to four gates. The full(0) register with an AND of
       the four present bits needs about 5, the history bit about 6, and the output bit a 4:1 selection with
       its load hold at least 8 over about a dozen inputs, and deeper searches don't finish. The fallback would
       then send the release to a base-layer change.
     - serious
     - Candidates fill in rank order, so a list is full when slot 3 is present. The output cone is cut at
       named wires that synthesis keeps (the queue's load selects, each entry's read term and the head), and
       the spares are counted again after the cut.
     - the plan run's cone and spare report (R29)
   * - L2
     - The derivative's bench already has 12 runs, the maximum. New stimulus merged into runs changes their
       frames, temporal chains and parities, so those runs can't equal release 3.0's cases but for bit 54.
     - serious
     - Unchanged runs are held to release 3.0's cases but for bit 54. The changed runs (``reset_pixel_odd`` and
       ``ranking``) are listed by name and held to the model and the bit-54 rule. Every run stays within the
       bench's time.
     - ``scripts/compare_3_1_cases.py`` in ``make r31_test``, with ``tests/cases/r31_compare_planted.patch``;
       the bench
   * - L3
     - Some planted faults can never fail the bench. Bit 54's reset is never seen, since ``m_axis_tvalid`` is 0
       after reset until a beat load, and a stage register that loads every cycle gives the same beats. The
       sign-off fault check would then fail the level.
     - moderate
     - Faults are planted only where the ports can show them. The second and third stages load every cycle,
       no register of the flag has a reset, and the specification says why.
     - sign-off ``faults`` (15 of 15 fail the bench)
   * - L4
     - The metal-only finish repaired hold only under 9 ps, without the derivative's 26 ps target at memory
       inputs, so the new register in front of the history's ``wdata[38]`` could miss the 20 ps margin.
     - moderate
     - Both repair rounds give memory-input ends the 26 ps target, and the hold cells in front of that pin are
       kept.
     - ``make r31_memory_hold`` (R30)
   * - L5
     - New registers written in the units' gated always blocks are clocked behind the unit clock gates in
       synthesis, while the layout holds them in spare flip-flops on the ungated clock, so equivalence fails.
     - moderate
     - The RTL patch writes the new registers on the ungated clock with explicit load conditions, in the
       polarity that the spare flip-flop's inverted output gives.
     - sign-off ``equiv``; ``make r31_equiv`` (R30)
