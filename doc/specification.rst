Height engine specification
===========================

The height engine turns the pixel stream of one camera into one height profile
per frame. Every readout row carries two windows of 256 pixels, one for each
laser wavelength. Each window-row is smoothed across rows, differentiated along
the row and searched for peaks. The strongest K peaks of each window-row are
kept as candidates, a dynamic program chooses one candidate per row for each
wavelength, and after the last row a backtrack recovers the chosen path. The
profile leaves as 1,024 AXI4-Stream beats, row 1023 first.

The block is one flat level, ``height_engine``, in ASAP7 at 800 MHz. K is 5
(``K`` in ``height_engine_pkg``), and the RTL is correct for K = 3, 4 and 5
with one slot memory per candidate. K was planned at 4 and set to 5 after the
first synthesis, because 5 comes nearest the planned 50,000 standard cells.
Release 3.0 is a derivative at K = 4 with seven macros (see Releases). Ports, registers and the ring packet are
specified in the interface reference. The bit-exact
reference model is model/height_model.py.

Throughput and latency
----------------------

The input carries eight pixels per cycle and never stalls, so a frame of
1,024 rows of two window-rows of 32 beats takes 65,536 cycles at full rate, or
12,207 profiles per second. Every unit keeps that rate with any number of idle
cycles in the stream.

The last output beat of a frame must leave at most 3,300 cycles after the
frame's last pixel. The budget below holds for back-to-back frames with
``m_axis_tready`` high.

.. list-table:: Latency after the last pixel of a frame
   :header-rows: 1

   * - step
     - cycles
   * - point 1023 from the line buffers after the last row
     - 64
   * - derivative filter and peak unit, end of window-row to final list
     - about 25
   * - last dynamic-program step and slot write
     - about 10
   * - backtrack, 2,048 slot reads with write stalls
     - 2,120 to 2,430
   * - history read, fusion and output register behind the backtrack
     - 25 to 60
   * - total
     - 2,250 to 2,600

The backtrack reads one address per cycle and loses one cycle to every slot
write of the next frame, which is one write per memory per window-row, so at
most 64 cycles over 2,048 reads. The upper figure adds history-port waits at
K = 5, and the last row adds the output's lag behind the backtrack (see Height
history). The margin against 3,300 is at least 700 cycles, and it is the reason
why only one backtrack pass is made and no profile is buffered.

Clocking and resets
-------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - pixel clock
     - ``clk``
     - 1.25 ns
     - every unit but the register ring
   * - ring clock
     - ``ring_clk``
     - 20 ns
     - register ring, asynchronous to ``clk``

In the ``func`` mode both clocks run at their own periods with ``scan_en`` low.
In the ``shift`` mode both run at 10 ns with ``scan_en`` high. ``scan_en``
drives the test enable of every clock gate, so the gated registers shift.

Each domain has its own active-low reset, ``rst_n`` and ``ring_rst_n``. Each is
passed through ``reset_sync`` in its own domain (two flip-flops for both
assertion and release) and used as a synchronous reset, because the ASAP7 scan
flip-flops have no asynchronous reset. A reset therefore takes effect two
cycles after the port falls and ends two cycles after it rises. Pipeline
registers that carry only data are not reset, and their valid bits are.

At power-up the pixel domain leaves reset only after the ring domain has been
reset (the interface reference gives the order), because until then the load
request that the ring domain sends is undefined.

Clock gates (``clock_gate``) sit on register groups that idle for long
stretches: the backtrack and output, the path-cost unit, the line-buffer side
of the smoother and the ring registers. Every crossing bit goes through its
own ``sync_cell``.

Floorplan
---------

The outline was derived once, at the RTL freeze, as a rectangle of height 1.2
times its width at 53% utilization, counted as standard-cell and macro area over
core area on the synthesized netlist, and is fixed from then on. The eight
macros and the synthesized cell area gave the size.

.. list-table:: Outline at K = 5
   :header-rows: 1

   * - item
     - size
     - area (um2)
   * - ``fakeram7_2048x39``, six
     - 20.33 x 166.6 um
     - 20,322
   * - ``fakeregfile_64x64``, two
     - 8.36 x 28.0 um
     - 468
   * - standard cells, synthesized
     -
     - 5,466
   * - core at 53%
     -
     - 49,540
   * - core, W x 1.2 W
     - 203.2 x 243.8 um
     - 49,543

With W x 1.2 W = 49,540 um2, W is 203.2 um. Rounded to the 0.054 um site and
the 0.27 um row, the core is 203.202 by 243.810 um (3,763 sites by 903 rows).
The die adds a 2.7 um margin on each side for the pins: 208.602 by 249.210 um,
51,985.7 um2, which is the die-area goal. At the planned K = 4 the same rule
gives a core of about 190 by 230 um.

These figures are the block's outline for the chip. The flow takes them from
its settings (``core_width``, ``core_height`` and ``core_margin`` in
``flow/settings.tcl``) and no longer from the netlist, so neither a
re-synthesis nor an ECO moves the outline. The floorplan check in CI holds
the placed design and the settings to this outline and fails on any other.

Size as built
~~~~~~~~~~~~~

The requirements estimate about 50,000 standard cells. At K = 5, the top of the
accepted range of three to five candidates, the block is smaller: synthesis
gives 35,164 cells (run R05), placement 38,961 with the port buffers and the
repair of slew and setup (taps excluded, run R09), and the routed block 40,031.
The routed count adds 296 clock-tree buffers and 1,152 hold cells (1,122 at the
tree, 2 at global routing, 28 from the ECO stage) and drops 378 cells that the
setup repair at the tree took out. Before the hold repair was set at its cause
(run R09), the routed block held 49,147 cells, 9,904 of them hold buffers. No
logic was added and no function cut to move the count.

The six 2048x39 memories stand in one row along the south edge, unrotated,
west to east slot 0 to slot 4 and then the height history, the history flush
with the east edge of the core. Their pins face west and their clock,
address and control pins lie at the top, next to the logic. Each macro has a
2 um halo and a channel of about 10.8 um at its pin edge for hold buffers and
the read-data registers. The logic lies in an L around the row:

* the west column (about 27 um wide) and the strip above the row at its west
  end hold the pixel input, both line buffers, the smoother and the derivative
  filter, next to the pixel pins on the upper west edge. The column is too
  narrow for rows on both sides of a line buffer, so the two buffers stand
  above the west end of the row in a step, the second east of the first and
  above its top. The write data, address and control nets that they share
  then pass over the first buffer's top through rows of cells; side by side
  they had to cross it where no horizontal track below M6 is free.
* the strip above the row (203 by about 75 um) holds the peak unit in the
  west, then the path-cost unit, the backtrack and the history control above
  the memories, and the output at the east end beside the output pins
* the register ring sits at the north edge next to its ports and the clock
  pin, which is at the middle of the north edge

Signals route on M1 to M7 and power on M8 and M9. Clock trunks use M5 to M7
only, and every fourth track of M6 and M7 is left empty.

Timing margins in the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off times both modes at SS and FF with 40 ps of setup and 10 ps of hold
uncertainty, 5% derates and 10% on the memories. The flow repairs setup
with 10 ps to spare at the clock tree and 5 ps at global routing. Hold is
repaired before routing to the 10 ps uncertainty alone, with no margin, so
that only ends that miss get hold cells. After detailed routing the ECO
stage extracts the wires and repairs every end under 5 ps of hold slack and
every slew or capacitance miss. The 5 ps cover the difference between the
flow's extraction and the sign-off's, which was between 0.5 and 3.0 ps on the
layouts measured (run R09). Hold paths between ``clk`` and ``ring_clk`` are
not timed, since every crossing passes a synchronizer or a handshake.

Memory read path
~~~~~~~~~~~~~~~~

The 2048x39 macro gives read data 218 ps after the clock at the slow corner,
and wants 50 ps of setup on its inputs. With 10% for the wire to a register
in the pin channel and 40 ps of uncertainty, about 0.95 ns of the 1.25 ns
cycle is left, which is not enough for the path-cost adders. Read data is
therefore registered in the cycle in which it is valid, with at most one
multiplexer in front of the register, and used from that register. The kit
model drives unknown data on ``rd_out`` in every other cycle, so no unit uses
read data outside that cycle.

Pixel input and frame rules
---------------------------

A window-row is 32 valid beats with equal ``pix_frame``, ``pix_row`` and
``pix_window``. A frame is rows 0 to 1023, window 0 then window 1 of each row.
Pixel 0, the leftmost, is ``pix_data[7:0]``. Beat b of window w is word
32 w + b of a line buffer.

The checker in ``pixel_input`` is IDLE or in a frame with tags (F, r, w) and n
beats accepted of the current window-row. On each valid beat:

1. In a frame, a beat with the same tags and n < 32 is accepted.
2. In a frame with n = 32, a beat tagged with the successor is accepted as
   beat 0 of the next window-row. The successor of (F, r, 0) is (F, r, 1),
   and of (F, r, 1) is (F, r + 1, 0) for r < 1023.
3. A beat of row 0, window 0 is a frame start when its tags differ from those
   of the previous valid beat, or when it is the first valid beat after the
   pixel reset. A frame that is running is aborted first. The new frame
   starts only when the configuration reload after a pixel reset has
   completed, and otherwise the beat is dropped and the checker stays IDLE.
4. Any other beat in a frame aborts it and is dropped: a window-row that ends
   before 32 beats, a 33rd beat, a skipped or repeated row, a window out of
   order, or a frame tag that changes other than at row 0, window 0.
5. In IDLE, every beat that is not a frame start is dropped without error.
6. Beat 32 of row 1023, window 1 completes the frame and starts the flush of
   point 1023.

An aborted frame writes no further beats to the line buffers or filters,
forms no point 1023 and gives no profile. Each abort increments ERRORS (8
bits, saturating). The frame tag only labels the output and is not checked
across frames, so tags 4 then 6 are two normal frames. The frame parity, which
selects the slot addressing and the history half, counts complete frames since
the pixel reset, starting at 0, and never depends on the tag.

A short window-row aborts the frame at once, so none of the frame's later
beats reach the line buffers or the filters. The previous profile's point
1023, which may still be flushing from the line buffers, is not disturbed.

Row smoother
------------

Point r of window w at pixel x is

.. math::

   s = x[r-1] + 2 x[r] + x[r+1]

(10 bits, unsigned) with x[-1] = x[0] and x[1024] = x[1023], so that no row of
another frame enters a profile. Point r is formed while row r + 1 arrives
(r = 0 to 1022). Point 1023 is formed in the 64 cycles after the frame's last
beat by reading words 0 to 63 from the line buffers, one per cycle, whether or
not input follows.

Row r is kept in line buffer r mod 2. While row r + 1 arrives, word a is read
from both buffers and row r + 1's word a is written into buffer (r + 1) mod 2
at least one cycle after that read, so a read and a write never meet on one
word in one cycle. Each buffer is a ``fakeregfile_64x64`` behind
``sram_64x64_2p``.

Derivative filter
-----------------

For each window-row the filter takes the 256 smoothed samples s[0..255] and
gives

.. math::

   d[n] = \sum_{k=-4}^{4} c_k \, s[\mathrm{clamp}(n+k, 0, 255)]

with c(-4..4) = 86, -142, -193, -126, 0, 126, 193, 142, -86. These are the
integer coefficients of the nine-point, degree-four first-derivative filter
over 1188, and the divisor is left as a scale: a ramp of slope 1 per sample
gives d = 1188. d is 21-bit signed, with abs(d) at most 557,940, and a rising
edge gives positive d. Eight phases work in parallel. Beat b is given out when
beat b + 1 of the same window-row has arrived, and beat 31 in the cycle after
beat 31 arrived, with edge copies, never waiting for more input.

Peak unit
---------

The peak method is the single-threshold zero-crossing algorithm of the
reference thesis on approximate computing for laser line extraction (section
3.3, Zero-crossing algorithm) in exact arithmetic. PT and NT are the frame's
20-bit unsigned thresholds of the window's wavelength.

Group state ``open`` is 0 at sample 0. For n = 0 to 255:

* If not open and d[n] > PT, the group opens with start s = n, strength d[n],
  crossing sum 0 and count 0.
* Else, if open:

  * if d[n-1] >= 0 and d[n] < 0, a crossing lies at
    64 (n - 1) + floor(64 A / (A - B)) with A = d[n-1] and B = d[n], and is
    added to the sum, and the count is incremented
  * strength = max(strength, d[n])
  * if d[n] < -NT, the group closes at c = n with width c - s + 1

Unlike the pseudo-code of the reference thesis (section 3.3, Zero-crossing
algorithm), a sample of exactly 0 counts as the left end of a crossing. In
exact arithmetic, a peak centred on a sample gives d = 0 there and would
otherwise have no crossing.

A sample that opens a group cannot close it, so every closed group has at
least one crossing. A group still open after sample 255 is discarded. The
position of a group is floor(sum / count), 14 bits in units of 1/64 pixel,
with 0 at the left edge of pixel 0. For example A = 3 and B = -1 give a
crossing 48/64 pixel after sample n - 1.

Groups are ranked by strength, larger first, and on equal strength the group
that closed first ranks higher. Candidate j of the window-row is the j-th
ranked group, or empty if there are fewer than j + 1 groups. When the
window's bit in CONTROL is 0 every candidate is empty.

Each cycle's closed groups (at most four per beat) are sorted in pipeline
stages and merged with the running list in one cycle. The list keeps each
group's crossing sum and count, and the K positions are divided once at the
end of the window-row by a single divider. The crossing offsets use four
pipelined restoring dividers, one for each pair of phases (2p, 2p + 1). Two
adjacent samples can never both hold a crossing, because a crossing at n needs
d[n] < 0 and one at n + 1 needs d[n] >= 0, so one divider for each pair gives
the same results as one for each phase at about half the area. The candidate bundle to the
path-cost unit is present (1 bit), position (14), strength (20, exact) and
width (9, 2 to 256).

Path-cost unit
--------------

Costs are unsigned and saturate at 65535 (sat16). For each wavelength w,
point r and candidate j, with position p, strength s and present bit v:

* own(j) = v(j) ? W_STRENGTH x ((2^20 - 1 - s(j)) >> 12) : W_GAP x 256
* temp(j) = (temporal_on and v(j) and hv) ?
  W_TEMPORAL x min(abs(p(j) - hp) >> 4, 255) : 0
* spat(i, j) = (v(i) of row r-1 and v(j)) ?
  W_SPATIAL x min(abs(p(j) - p(i)) >> 4, 255) : 0

(hp, hv) is the history entry of row r and wavelength w of the complete frame
two complete frames before, read from the half with the current frame's
parity, and hv is its confidence > 0. temporal_on is set when at least two
complete frames have finished since the pixel reset before this frame
started.

* Row 0: total(j) = sat16(own(j) + temp(j)) and bp(j) = 0.
* Row r > 0: m(j) = min over i of sat16(C(i) + spat(i, j)), bp(j) is the
  lowest i that reaches m(j), and total(j) = sat16(m(j) + own(j) + temp(j)).
  Each partial sum saturates, and sat16(sat16(m + own) + temp) equals sat16
  of the full sum.
* Renormalization: C(j) = total(j) - min over j of total(j), so C never
  overflows.
* After row 1023 the final pointer is the lowest j with C(j) = 0.

The unit has 32 cycles per window-row. It evaluates one candidate per cycle
with the K predecessors in parallel and keeps the exact strengths of the
current rows in its own registers. Weights are the frame's 8-bit registers.

Slot memories
-------------

Slot memory k holds candidate k of both wavelengths.

.. list-table:: Slot word
   :header-rows: 1

   * - bits
     - field
     - value
   * - 13:0
     - position
     - 0 if empty
   * - 25:14
     - strength code
     - min(strength >> 6, 4095), 0 if empty
   * - 33:26
     - width
     - min(width, 255), 0 if empty
   * - 34
     - present
     -
   * - 37:35
     - backpointer
     - bp, zero-extended
   * - 38
     - 0
     -

Entry (r, w) is at address 2r + w for parity 0 and 2047 - (2r + w) for
parity 1. A write has priority over a backtrack read, which then waits one
cycle. An assertion in ``candidate_store`` fires when a write hits an entry
that the running backtrack has not read yet.

The mirrored addressing gives this margin for back-to-back frames. Counted
from the last pixel of frame N, its backtrack reads (r, w) about
115 + 2 (1023 - r) + w cycles later. Frame N+1 writes (1023 - r, 1 - w), the
entry with the same address, when point 1023 - r is final, about
145 + 64 (1023 - r) cycles after the same moment. The first conflict,
(1023, 1) against (0, 0), has about 30 cycles of margin, and the margin grows
by 62 cycles per row, so write stalls of the backtrack (at most 64)
never use it up. A later or aborted next frame only adds margin, because an
aborted frame does not change the parity.

Backtrack
---------

After row 1023 of a complete frame is written, each wavelength's pointer
starts at its final pointer. For r = 1023 down to 0, all K slot memories are
read at (r, 0) and then at (r, 1), the chosen word is slot ptr(w), and
ptr(w) takes the chosen backpointer. The height entry is

* position = present ? slot position : 0
* confidence = present ? max(1, code >> 7) : 0 (5 bits)

The pointer loop spans two cycles for each wavelength because the two
wavelengths alternate. Read data is registered, selected by the pointer in a
K:1 multiplexer of the 3-bit backpointers, and written back to the pointer
register in the next cycle, which is about 0.3 ns of logic after the read-data
register.

Height history
--------------

The history memory holds the chosen heights of the last two complete frames,
one half each, at address 1024 x parity + r.

.. list-table:: History word
   :header-rows: 1

   * - bits
     - field
   * - 13:0
     - position, wavelength 0
   * - 18:14
     - confidence, wavelength 0
   * - 32:19
     - position, wavelength 1
   * - 37:33
     - confidence, wavelength 1
   * - 38
     - 0

The single port serves three requesters in this priority: the path-cost read
of the temporal entry, the backtrack write, the output read. The path-cost
unit reads one word per row of the running frame, one access every 64 cycles.
During a backtrack the writes take one cycle in two and the output reads take
nearly all the rest, so the port is about fully used. The output then trails
the backtrack by at most about 32 rows, which it makes up at one row per cycle
when the backtrack ends. Backpressure on ``m_axis_tready`` never stalls the
backtrack.

Output
------

Each row gives one beat, rows 1023 down to 0, from the frame's own
configuration.

* h(w) = conf(w) > 0 ? pos(w) - REF(w) : 0, 16-bit two's complement
* with both confidences > 0: fused = floor((h0 + h1) / 2) when
  abs(h0 - h1) <= 16 x FUSE_TOL, else h1 when conf1 > conf0, else h0
* with one confidence > 0, fused is that height, and with none it is 0
* the fusion-conflict flag, ``m_axis_tdata[55]``, is 1 exactly when both
  confidences are > 0 and abs(h0 - h1) > 16 x FUSE_TOL, with the h0, h1 and
  FUSE_TOL of the fused height, so it marks the points whose fused height is
  the more confident height instead of the mean
* the no-temporal-reference flag, ``m_axis_tdata[53]``, is 1 on every beat of
  a profile whose path was chosen with the temporal cost off (temporal_on = 0
  in the path-cost unit), because the frame before last is missing. These are
  the profiles of the first two complete frames after a pixel reset.
* the list-full flag, ``m_axis_tdata[54]``, is 1 when the window-row of
  wavelength 0 or of wavelength 1 at the beat's row kept K candidates, that
  is when its slot K - 1 is present

The fusion-conflict flag is part of release 1.1. In release 1.0 bit 55 is 0,
and every other bit of the beat is the same in both releases. The flag travels
with its beat through the beat queue, so it is held with the rest of an
offered beat and sent with the prefetched beat of an abandoned profile.

The no-temporal-reference flag is part of release 2.1. In releases 1.0 to 2.0
bit 53 is 0. Every other bit, ``m_axis_tlast``, ``m_axis_tuser``, the cycle of
every beat, the latency and the status counters are those of release 2.0. A
path chosen without the temporal cost follows a secondary reflection more
easily, and the flag lets the point processor weight such profiles. The flag
travels with the profile like its configuration copy: the backtrack copies
temporal_on at backtrack start, the output keeps one copy for the profile
waiting in each history half and one for the profile being sent, and each
beat is loaded with it. It is therefore held with an offered beat until that
beat is accepted, and sent with the prefetched beat of an abandoned profile.

The list-full flag is part of release 3.1, at K = 4. In releases 1.0 to 3.0
bit 54 is 0. Every other bit, ``m_axis_tlast``, ``m_axis_tuser``, the cycle of
every beat, the latency and the status counters are those of release 3.0. A
full list means that a weaker group of the window-row, if it had one, was
dropped, which happens more often at K = 4 than at K = 5, and the point
processor can lower the weight of such points. Candidates fill the slots in
rank order, so the flag of a window-row is the present bit of its last slot.
The backtrack holds wavelength 0's bit from its read of row r to wavelength
1's read and writes the OR of both into bit 38 of the history word, which the
path-cost unit's temporal read ignores. The output carries bit 38 through its
stages and the beat queue with the row, so the flag is held with an offered
beat until that beat is accepted, and sent with the prefetched beat of an
abandoned profile.

``m_axis_tuser`` is {row, frame tag} and ``m_axis_tlast`` is 1 on row 0. A beat
once offered keeps every bit of ``m_axis_tdata``, ``m_axis_tuser`` and
``m_axis_tlast`` until it is accepted. The output keeps the next row's beat
prefetched.

The backtrack of a frame starts at most 113 ``clk`` cycles after the frame's
last pixel. When it starts before the output has read every row of the
profile held in the same history half, that profile is abandoned. The output
reads at most four rows ahead of the offered beat. The offered beat stays
unchanged, and after it is accepted the prefetched beat is sent with
``m_axis_tlast`` = 1 and the profile ends. ABANDONED counts it (8 bits,
saturating). A ``m_axis_tlast`` on a row other than 0 marks such a short
profile, for example on row 1022 when the first beat had not been accepted.

A profile of which no beat has been offered when the backtrack of a frame into
its history half starts is dropped whole and counted in ABANDONED.

Configuration
-------------

The ring registers hold the window enables, reference positions, thresholds,
weights and fusion tolerance. A write to COMMIT requests a load, and the pixel
domain loads its shadow copy from the ring registers at the first beat of the
next accepted frame, which uses the new copy. The copy travels with the frame:
the peak unit takes it at the frame's point 0, the path-cost unit with point
0's candidates, and the backtrack and output at backtrack start from the
path-cost copy. Every profile is thus computed with one configuration, even
though the tail of frame N is still in the pipeline while frame N+1 starts.

The load is a four-phase handshake on level signals, each bit through
``sync_cell``:

* ring to pixel: ``load_request``, and ``ring_resetting`` (the ring's
  synchronized reset stretched to at least four ring cycles after release,
  with ``load_request`` low throughout)
* pixel to ring: ``load_acknowledge``, and ``reload_wanted``, set by the pixel
  reset and cleared by a completed load

The ring is busy while ``load_request``, the synchronized acknowledge or
``ring_resetting`` is high. COMMIT sets ``load_request`` when the ring is not
busy and ``reload_wanted`` is low. When the ring is not busy and
``reload_wanted`` is high, it sets ``load_request`` by itself.
``load_request`` falls when the acknowledge arrives. Ring registers never
change while busy, so writes are refused then, and COMMIT is also refused
while the pixel domain awaits its reload.

The pixel domain loads when the synchronized request is high, its acknowledge
is low and the ring is not resetting, at once if ``reload_wanted`` is set and
otherwise at a frame start. It then raises the acknowledge and clears
``reload_wanted``. The acknowledge falls only when the synchronized request is
low. A pixel reset keeps an acknowledge whose synchronized request is still
seen, so that no request is served twice. Frames are accepted only with
``reload_wanted`` low. The shadow copy resets to the register reset values.

The status counters (FRAMES, ERRORS, ABANDONED) cross the other way. The ring
raises ``status_request`` repeatedly, the pixel domain copies its counters
into a held register when it sees the request with its own acknowledge low
and then raises ``status_acknowledge``, and the ring copies the held register
when the acknowledge arrives and lowers the request. The same level rules
apply, and a pixel reset keeps the status acknowledge as it keeps the load
acknowledge. The held register is not reset and changes only at a capture,
which is never made during a pixel reset, so it holds through the reset and
is stable from the acknowledge's rise until the ring has copied it.

Rules settled for resets and errors
-----------------------------------

* After a pixel reset the reload is a synchronized handshake. Ring writes are
  refused from the moment the request is raised until the acknowledge has
  returned and fallen.
* The reload request of the pixel domain is a level held until the load has
  completed, so a pixel reset of a few cycles cannot be missed by the slower
  ring clock.
* Abandoning a profile never changes a beat that is offered. The prefetched
  next beat carries ``m_axis_tlast``.
* A short window-row aborts the frame at once, and none of its later beats
  reach the line buffers or filters, so the previous profile's point 1023
  stays correct.
* A pixel reset kills the temporal history and the parity: the next two
  complete frames have the temporal cost off, and the first uses parity 0. A
  profile cut by the reset has no ``m_axis_tlast``.
* A ring reset returns the ring registers to their reset values and leaves
  the configuration in use unchanged until the next commit. A commit that was
  pending when the ring reset came is lost, and after the reset the ring waits
  for the acknowledge to fall before it raises a new request.

Departures from the plan
------------------------

* Any window-row of other than 32 beats aborts the frame. The plan discarded
  the candidates of the errored window-row and the two after it and went on;
  aborting is stronger and needs no discard window in the peak unit.
* The frame tag is not checked across frames. A skipped tag is a normal
  frame, and the parity counts complete frames only.
* The configuration and status crossings are four-phase level handshakes
  instead of toggles, so that a reset of either domain realigns them without a
  transfer.

Verification
------------

model/height_model.py is the bit-exact reference of every rule above at frame
level. model/gen_cases.py writes the testbench cases in tests/cases: the
window-row patterns, the frames of each run, the script that drives the ports
and the expected beats. It interprets each script at frame level (which frames
complete, which configuration each uses, which profile is cut by a pixel reset
or abandoned) and refuses a script whose outcome would depend on cycle timing
inside its margins. tests/test_model.py checks the arithmetic against values
worked by hand.

.. list-table:: Testbench runs
   :header-rows: 1

   * - run
     - frames fed
     - covers
   * - workload
     - 5
     - back-to-back frames, two lines, false peaks, noise, random ready on the
       last two profiles
   * - reset_pixel_odd
     - 4.01
     - pixel reset in mid-frame and mid-output after one commit, beat and ring
       write in the first cycle after it, temporal cost off for two frames
   * - reset_pixel_even
     - 4
     - reset of three cycles during a profile's output after two commits
   * - reset_ring
     - 4
     - ring reset inside a write packet while frames run, after one and two
       commits
   * - crossing
     - 1.01
     - pixel resets of 1 to 3 cycles rising 30 to 70 cycles after the first
       beat of a frame that loads a commit, and 20 to 120 cycles after the end
       of an 80-cycle reset, in one-cycle steps, each followed after 3,600
       cycles by STATUS 0 and an accepted write; a write refused while a
       commit waits for its frame start; pixel resets at 16 delays after a
       ring reset, so in every phase of the status handshake, with the frame
       or error count non-zero; ring resets of one and two cycles after a
       register write; a register write and a COMMIT completing in the first
       ring cycle of a reload, the write accepted and shown by a frame, the
       COMMIT refused
   * - malformed
     - 6.32
     - short and long window-rows, a short window-row at row 0 straight after
       a complete frame, a short frame, a skipped tag, a frame cut at row 4
       followed by one of the same tag, a frame starting on window 1
   * - backpressure
     - 6
     - ready low for two frames, abandoned profile ending on row 1022; ready
       held low after row 2 once all history reads are done (no abandon)
   * - commits
     - 4
     - commits between back-to-back frames, a frame with idle gaps, idle after
       the last frame
   * - corners
     - 5
     - saturated edges, wide plateaus, empty rows, a step at row 500,
       equal-strength peaks, a disabled window, thresholds equal to sample
       values, the largest derivative, groups of up to 59 crossings, a comb of
       seven groups per row, a spatial-weight ladder, a drifting line against
       the fusion tolerance, gap-cost ties
   * - ring
     - 0
     - forwarding, replies, dropped packets, ID and STATUS, refused writes,
       walking patterns written and read back in every register, bursts that
       start at the end of a ring reset
   * - conflict (release 1.1)
     - 5
     - the fusion-conflict flag at abs(h0 - h1) = 16 x FUSE_TOL (0) and one more
       (1) for both signs, one or both confidences 0, FUSE_TOL 0, 0x33, 0x5A,
       0xA5 and 255 changed by a commit before each frame, a beat with the
       flag held by ready low for 2,000 cycles, an abandoned profile whose
       last two beats carry flags 1 and 0
   * - ranking (release 1.1)
     - 4
     - a group carried across a beat boundary against an equal copy later in
       the row, a fourth list entry whose crossing sum reaches bit 14, ties
       of equal strength between a four-group comb closing in one beat and a
       later line, faint lines behind that comb, a reference register written
       without a commit

Releases
--------

Release 1.0 is the frozen design. Its RTL, memory models, testbench, model and
constraints stay as released, and the flow rebuilds its routed database to the
same final DEF.

Release 1.1 adds the fusion-conflict flag of the Output section. It is made as
a functional ECO on release 1.0's routed database, so that the layout of
release 1.0 is kept. The RTL, model, case generator, model tests and bench run
list of release 1.1 are the patch eco/release_1_1.patch, which make applies to
a copy of the tree. The copy's cases are written again by its own generator;
every frame and script file of release 1.0 comes out the same, and expected
beats differ only in bit 55 (scripts/compare_cases.py holds them to that). The
patched RTL adds one register bit beside each of the four beat-queue entries,
``queue_conflict``, written with the beat and loaded into bit 55 of the output
register with it.

The ECO synthesizes the patched copy and finds the changed registers as those
whose fan-in reaches a register that release 1.0 lacks: the four
``queue_conflict`` flip-flops and ``m_axis_tdata[55]``. Their fan-in cones, back
to existing registers and ports, are copied into the routed database as new
cells, since gate and net names of the two netlists do not match. The new
cells are legalized into free sites with every cell of release 1.0 held in
place, the new flip-flops are scan flip-flops on the nearest leaf of their own
clock gate's tree and join the nearest scan chain, the gate left without a
load is removed, and only the changed nets are routed again. The ECO has its
own sign-off configuration, signoff/height_engine_1_1.toml, with the same
limits, a frozen table that starts from release 1.0's final DEF, and goals set
from the planned cone (116 cells, no cell moved, at most 260 nets routed again).

Release 1.2 has release 1.1's function and recovers standard-cell power on
release 1.1's routed database. Cells change threshold voltage in place, LVT and
SLVT to RVT, where setup keeps a guard of 10 ps at SS, TT and FF on the flow's
extraction, no slew or capacitance limit is broken and hold keeps its margin.
The clock network's cells change with them, so the tree keeps its cells, places
and wires and its insertion stays within 350 ps and its skew within 80 ps at
SS. The memory inputs get hold cells until their hold at FF is at least 20 ps
at sign-off, which covers their typical-only timing views, and every other end
keeps the flow's 5 ps margin. The standard-cell power goal is at most 16.72 mW
at TT on the workload, 5% below release 1.1's 17.607 mW (16.727 mW) rounded
down. The ECO's sign-off configuration,
signoff/height_engine_1_2.toml, proves the netlist against release 1.1's
synthesis and holds a frozen table from release 1.1's final DEF.

Release 2.0 is a speed grade of release 1.1's function with the pixel clock at
1.0 ns at SS, for a sensor of 8 Gpixel/s. A frame still takes 65,536 cycles,
so one camera gives 15,259 profiles per second. Every other target keeps its
absolute value: the port delays in ps (500 ps on the pixel bus, 625 ps on the
output stream and ``m_axis_tready``, 9 ns on the ring), the uncertainties, the
ring clock, scan shift, the latency of at most 3,300 cycles, the 2.5% drop and
the outline. The crossings between the clocks are bounded to one pixel clock
period, 1,000 ps. The grade's RTL is release 1.1's, unchanged, since synthesis
at 1.0 ns and the layout's repair meet every path that misses when release
1.0's layout is timed at 1.0 ns (runs/r18_grade_analysis.rst), so no cycle at a
port moves and the latency stays 2,370 cycles. Its patch,
grade/grade_1ghz.patch, holds the grade's constraints, in which
constraints/period.sdc sets the period once, and its design description. The
grade is a new layout from synthesis with the pins, pin order and outline of
release 1.2, and 31 spare groups for later metal-only changes (see the
integration notes). Its sign-off configuration is signoff/height_engine_1ghz.toml.

The macros keep release 1.0's places, because the data flow at 1 GHz gives no
reason to move them: the worst ends at the memories keep 190 ps (history) and
200 ps (slots) of setup slack at SS (runs/r19_grade_layout.rst). The grade's
threshold voltages follow one plan. LVT is the base, for the flip-flops, the
clock gates and the clock tree; synthesis maps the logic to RVT wherever slack
allows; SLVT goes only where synthesis or the repair needs it, bounded by the
grade's own limit of 10% of the instances, well below the specification's 28%.
The utilization band of the grade is derived from its own synthesis at 1.0 ns:
cells and macros of 26,381.7 um2 fill 53.25% of the fixed core, 0.25 points
above release 1.0's 53.00% (the faster logic is 0.5% larger), so the floorplan
check holds the grade's netlist to 53.3% within the release's band of one
point.

Release 2.1 adds the no-temporal-reference flag of the Output section to
release 2.0. It is made as a metal-only functional ECO on release 2.0's routed
database, on the spare cells that release 2.0 carries, so that release 2.0's
layout, clock tree and constraints are kept. No cell is added, removed, moved
or resized, and only the connections of the spare cells used and the wires of
the changed nets change, on M1 to M7. The RTL, model, case generator and model
tests of release 2.1 are the patch eco/release_2_1.patch, which make applies
to a copy of release 2.0's patched tree. The copy's cases are written again by
its own generator, and scripts/compare_cases.py holds them to release 2.0's:
expected beats differ only in bit 53, and only in the profiles of the first
two complete frames after each pixel reset, where bit 53 is 1 on every beat.
The bench run ``crossing`` gains eight frames after its own trials, which are
compared as those of a new run. They hold the last beat of a flagged profile
with ready low while the next, unflagged profile is selected, cut a profile
with a pixel reset and abandon a flagged profile. The bench keeps twelve runs,
the sign-off command's maximum, since these frames need no run of their own.

The patched RTL adds four flip-flops for the flag:
``backtrack.profile_temporal_on``, loaded from the path-cost unit's
temporal_on at backtrack start, ``stream.job_no_temporal[1:0]``, one for each
history half, loaded at profile start, and ``stream.current_temporal_on``,
loaded when the output selects the profile. Bit 53 of the output register
loads the flag with the beat. A spare flip-flop has only an inverted output
(QN), so the copies alternate in polarity and each feeds the next in true
polarity. The four new flip-flops are clocked by the ungated clock, like the
spare flip-flops that hold them, and each keeps its value by its own load
condition.

The ECO synthesizes the patched copy and finds the changed registers by
simulating both netlists on the same random patterns: those that release 2.0
lacks or whose next state differs from release 2.0's, which are the four new
flip-flops and ``m_axis_tdata[53]``. Each cone is traced back only to the
first nets whose function, or its complement, release 2.0 already has, and not
to registers and ports as in release 1.1, because release 2.0's spare gates
could not rebuild the output's load decode. The gates between these taps and
the register are mapped onto spare gates of the nearest groups, and the new
registers onto spare flip-flops, which are already clock sinks and scan links.
The edits are made on release 2.0's routed database and only the changed nets
are routed again. A first round times the extracted wires and gives spare hold
cells to the ends under the ECO stage's hold target, and a second round makes
the plan and those repairs again from the start and must leave no repair. The
equivalence proof of the routed netlist against release 2.1's RTL and
synthesis proves the taps. The ECO's sign-off configuration,
signoff/height_engine_2_1.toml, holds a frozen table from release 2.0's final
DEF, which keeps the base layers, the clock tree, the pins, the pin order and
the outline, and goals set from the plan before the change was laid out: no
cell added, removed, moved or resized, at most 41 nets routed again (the 38
that the plan names, with 10%), hold of at least 6 ps at FF in both modes, the
10 ps setup guard at SS and a static drop of at most 1.55%. The plan uses 15
spare gates and 4 spare flip-flops in four groups and routes 37 nets again;
the gate that held bit 53 at 0 in release 2.0 is left in place without a load,
its inputs tied and its output open.

In the output unit a backtrack start takes effect from the cycle after
``profile_start``. A beat that is loaded into the output register in the cycle
of the start, because the offered beat is accepted then, is an ordinary beat,
and the beat prefetched behind it carries ``m_axis_tlast``. This holds for
every release.

Release 3.0 is the four-candidate derivative, a product for sensor heads with
fewer secondary reflections: K = 4, the planned value, with seven macros,
release 2.1's function (the flags in ``m_axis_tdata[55]`` and ``[53]``, here
in the RTL), the same ports and protocol, 800 MHz and every requirement of
release 1.0, in an outline of its own. It is a new base layout with spare
cells, signed off as the level ``height_engine_k4``; the module is still
``height_engine``. Its tree is a copy of release 1.0's with release 1.1's and
release 2.1's patches and its own, ``k4/k4_function.patch`` and
``k4/k4_flow.patch``, and the copy's flow builds it with the settings file
``k4/settings_k4.tcl`` (``make k4_gds``). Its constraints are release 1.0's,
unchanged, and its sign-off configuration is signoff/height_engine_k4.toml.

Four-candidate derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The package sets K = 4 and a backpointer of two bits. The slot word keeps its
layout below the pointer (position in bits 13:0, strength code in 25:14, width
in 33:26, present in 34), the pointer stands in bits 36:35 and bits 38:37 are
zero. The peak unit's candidate indices and the position divider's follow the
pointer width. The model reads K and the pointer width from the package.

A window-row keeps the four strongest groups, on equal strength the one that
closed first, and a fifth group is evicted as it arrives. The candidate list of
every window-row is therefore the first four entries of release 2.1's list.
The chosen path can differ from release 2.1's only in a profile whose frame,
or an earlier frame on its temporal chain since the last pixel reset (frame N
is costed against frame N - 2), has a window-row with four or more groups,
because at K = 5 such a row still offers the path its fifth slot, present or
empty. ``scripts/compare_k4_cases.py`` holds the derivative's generated cases
to release 2.1's by these rules (``make k4_test``). Of the bench runs, ``corners``
and ``ranking`` have window-rows with five or more groups (1,084 and 2,048), and
their expected beats differ from release 2.1's in two and one profiles.

.. list-table:: Outline at K = 4
   :header-rows: 1

   * - item
     - size
     - area (um2)
   * - ``fakeram7_2048x39``, five
     - 20.33 x 166.6 um
     - 16,934.9
   * - ``fakeregfile_64x64``, two
     - 8.36 x 28.0 um
     - 468.2
   * - standard cells, first synthesis
     -
     - 5,162.6
   * - core at 53%
     -
     - 42,576.8
   * - core, W x 1.2 W, each side rounded up to the site and row
     - 188.406 x 226.26 um (3,489 sites, 838 rows)
     - 42,628.7
   * - die, 2.7 um margin
     - 193.806 x 231.660 um
     - 44,897.1

The die must not exceed 45,700 um2, which holds up to about 5,586 um2 of
standard cells. The outline is fixed in the derivative's settings, and its
floorplan check holds the placed design to it, to the utilization of its own
synthesized netlist (52.96%, within 53 +- 1) and to the die-area bound
(``make k4_floorplan_check``).

The five 2048x39 memories stand in one row on the south edge, unrotated, slots
0 to 3 from the west and the history at the east end, with 10.8 um channels
(halos included), and the row stands against the east edge. That leaves a west
column of 43.4 um, in which the two line buffers stand one above the other
beside the upper half of the west edge, where the pixel pins are. This was
compared at placement with a row 21.8 um from the east edge, which splits the
free width into a west and an east column and puts the line buffers side by
side above the west end of the row. The row against the east edge gave 5.3%
less wire, one round of congestion repair at global routing instead of four,
and 14 ps more setup slack there, because its logic forms one L from the
pixel input along the west column to the output by the east edge
(runs/r25_k4_floorplan.rst). Each line buffer stands where each supply
crosses it and its halo with three M8 straps, and M5 straps at half the pitch
run over the buffers, as in release 2.0. Pins keep their edges (pixel bus
west, output stream east, ring, clock, reset and scan north) and are placed
anew for the outline.

The layout starts from release 2.0's repair settings: hold margins of 8 ps
before routing and 9 ps in the ECO stage, and 26 ps at the memory inputs on
the flow's timing. The clock tree is built from the block's LVT buffers, then
every tree buffer takes its RVT twin in place and the BUFx12f buffers shrink
to BUFx10, as in release 1.2. Behind the tree, every LVT and SLVT flip-flop
and gate off the clock network with 40 ps of setup slack takes its RVT twin,
and a path left under 25 ps on the placement estimate gives its swaps back,
end flip-flop first; buffers and inverters keep their threshold. The ECO
stage reads the constraints after extraction, so that the port budgets count
from the reference register that sign-off chooses. Spare groups of release
2.0's mix stand on a 36 um grid, 30 groups of 12 cells (0.94% of the cells),
and where a grid point falls on a memory, the group stands in the channel
beside it, split over two rows. Every logic cell lies within 50 um of a group.

Goals set before the layout and kept: setup of at least 10 ps at SS, hold of
at least 6 ps at FF in both modes, a static drop of at most 1.55% and a
standard-cell power of at most 16.646 mW at TT on the workload, release 1.2's.

Size as built at K = 4
~~~~~~~~~~~~~~~~~~~~~~

The requirements estimate about 50,000 standard cells. The derivative
synthesizes to 33,372 cells, 9,538 of them registers (runs/r24_k4_sizing.rst),
and the routed layout holds 38,519 standard cells with taps excluded, of which
347 are clock-tree buffers, 2,170 hold cells and 360 spare cells
(runs/r26_k4_layout.rst). No logic was added to reach a size.

List-full flag
~~~~~~~~~~~~~~

Release 3.1 adds the list-full flag of the Output section to release 3.0 and
is signed off as the level ``height_engine_3_1``. It is made as a metal-only
functional ECO on release 3.0's routed database and spare cells, as release
2.1 was on release 2.0's. The RTL, model, case generator, model tests and
bench run list are the patch eco/release_3_1.patch, which make applies to a
copy of release 3.0's patched tree (``make r31_tree``).

The patched RTL adds the registers below. Each is clocked by the ungated
clock and keeps its value by its own load condition, as the spare flip-flop
that holds it does.

.. list-table:: Registers of the list-full flag
   :header-rows: 1

   * - register
     - loads
     - value
   * - ``backtrack.list_full0``
     - at the slot read of (r, 0)
     - slot 3's present bit
   * - ``backtrack.history_write_full``
     - at the slot read of (r, 1)
     - ``list_full0`` OR slot 3's present bit, written as history bit 38
   * - ``stream.stage1_list_full``
     - with the history read data
     - history bit 38
   * - ``stream.stage2_list_full``
     - every cycle
     - ``stage1_list_full``
   * - ``stream.stage3_list_not_full``
     - every cycle
     - the complement of ``stage2_list_full``
   * - ``stream.queue_list_full[3:0]``
     - with the queue entry of the row
     - the complement of ``stage3_list_not_full``
   * - ``m_axis_tdata[54]``
     - with the beat
     - the queue entry at the read pointer

The third stage holds the complement because a spare flip-flop has only an
inverted output, so the queue entries take the flag from it without a gate.
The queue's load selects (``queue_list_full_load``), each entry's read term
(``queue_list_full_read``, the entry AND a read pointer equal to its index)
and the head selection (``queue_head_list_full``) are kept as named wires
through synthesis, so that the ECO can cut the flag's cones at them into
trees of at most four spare gates.

The second and third stages have no load condition and no register of the
flag has a reset, because the ports can't show either. The stage valids move
one stage in every cycle, so at each stage valid a stage holds the flag of
that stage's row whether it loads in between or not, and a queue entry is
written from the third stage only in the cycle of its row. After a reset
``m_axis_tvalid`` stays 0 until a beat load, which loads bit 54 too, and a
receiver reads ``m_axis_tdata`` only while ``m_axis_tvalid`` is 1. For the same
reasons two load terms that the RTL keeps can't be seen at the ports: the
first stage's load with the read data, since the second stage takes the first
stage's value in the cycle after each load, and the profile-end term of a
queue entry's load, since every entry is written again before a new profile
reads it. No fault is planted on these.

The copy's cases are written again by its own generator.
``scripts/compare_3_1_cases.py`` (``make r31_test``) holds every run that
release 3.1 keeps to release 3.0's cases: the same frame and script files,
expected beats that differ only in bit 54, and bit 54 set exactly on the
beats whose row has four or more groups in an enabled window, counted as
release 3.0's comparison counts them. Of the kept runs only ``corners`` has
such rows (1,447 beats). The runs ``reset_pixel_odd`` and ``ranking`` are
changed for the tests that release 3.0 left open, and are held to the model
for their scripts and to the same bit-54 rule (2,941 flagged beats in
``ranking``). The comparison fails on its planted input,
tests/cases/r31_compare_planted.patch, which sets bit 54 on one beat of
``workload``.

The open tests of release 3.0 are written as follows.

* ``reset_pixel_odd`` writes REF1 in the first ring cycle in which the reload
  after a pixel reset is wanted and no load is busy. The write must be
  accepted, and the reload takes it. The bench's ring commands are timed
  from the end of a ``ring_wait`` that waits for a ring command, which falls
  at a fixed phase of the ring clock, and frames and idle cycles then count
  exactly. The generator takes a write queued there as landing in that ring
  cycle only when 37 to 52 idle cycles, less the cycles past a multiple of 16,
  follow it up to the reset, the window seen in simulation. The run uses 44.
* ``reset_pixel_odd`` also resets the pixel domain for one cycle, 102 cycles
  after the last beat of a frame, when the frame's last candidate stands in
  the third stage of the path-cost unit. The interface reference states no
  minimum reset length, so such a reset must be served. If the reset missed
  ``path_cost.stage4_valid``, that candidate would complete the frame after the
  reset and start a profile. Only that one cycle shows it.
* ``ranking`` adds a frame with the temporal and strength weights at 0, so
  that distances alone choose the path. In window 0 the path runs through a
  line that ties a later group for the fourth place of the list and closes
  first. In window 1 it runs through a line that closes in the beat of a
  stronger line, so it is the beat's second group and ``sorted_count[8]`` is
  bit 0 of its crossing count. The profile is held by ready for 2,000 cycles
  at a beat whose successor has the other list-full flag.

Fifteen planted faults fail the bench: three of release 3.0's four surviving
mutants (``sorted_count[8]`` inverted, the commit test of ``ring.refused``
inverted, the reset of ``path_cost.stage4_valid`` lost), release 3.0's missed
tie at the fourth place, and eleven on the flag: the full(0) hold loading in
every cycle or at the wrong read, slot 2 tapped for slot 3 at either read,
AND for OR, history bit 38 left as the slot word's, the first stage a cycle
late, every queue entry loading at each write, the entry after the head read,
bit 54 following the queue head while a beat is held, and bits 53 and 54
swapped.

The fourth mutant, ``sorted_strength[79]`` held at 0, is not planted, since no
input sets that bit, which is bit 19 of the strength of the weakest of four
groups closing in one beat. Each group after the first has its peak after the
previous group's closing sample and before its own, so the last three peaks of
four groups closing within eight samples lie within six samples and at least
two apart, and two of them are two or three samples apart. A sample reaches
2^19 = 524,288 only if its taps fall short of their most, 547 times the
largest smoothed pixel of 1,020, by at most 33 such pixels in all. Two peaks
two samples apart need the pixel between them both full (tap 126 of the
first) and empty (tap -126 of the second), and peaks three apart need the
pixel after the first both full (126) and empty (-193 of the second), so one
of the two falls short by at least 63. With fewer than four groups in the
beat the fourth entry is absent and its strength unused.
