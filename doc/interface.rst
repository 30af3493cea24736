Height engine interface
=======================

The height engine has a pixel input without flow control, an AXI4-Stream
output, a byte-wide register ring on its own clock, and scan ports. Every
output is driven from a flip-flop. The function behind the ports is given in
the block specification.

Release 3.0, the four-candidate derivative, has exactly these ports, registers,
ring packet and output beat, with release 2.1's bits 55 and 53, and the same
protocol at every port. Nothing differs at the ports. The heights can differ,
because a window-row keeps four candidates instead of five, and the last beat
of a frame leaves 2,367 cycles after the frame's last pixel in the bench's
workload, 3 cycles earlier than at K = 5 and within the same 3,300-cycle bound.

Ports
-----

.. list-table::
   :header-rows: 1

   * - name
     - direction
     - width
     - clock
     - reset value
     - meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - pixel clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     -
     - pixel domain reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - ring clock, 20 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     -
     - ring domain reset, active low
   * - ``pix_valid``
     - in
     - 1
     - ``clk``
     -
     - beat valid, no ready
   * - ``pix_data``
     - in
     - 64
     - ``clk``
     -
     - eight pixels, pixel 0 (leftmost) in bits 7:0
   * - ``pix_window``
     - in
     - 1
     - ``clk``
     -
     - window, which is also the wavelength
   * - ``pix_row``
     - in
     - 10
     - ``clk``
     -
     - readout row, 0 to 1023
   * - ``pix_frame``
     - in
     - 4
     - ``clk``
     -
     - frame tag, copied to the output
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - 0
     - output beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     -
     - output beat accepted when high with ``m_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - none
     - heights, fused height and confidences
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - 0
     - last beat of a profile
   * - ``m_axis_tuser``
     - out
     - 14
     - ``clk``
     - none
     - {row[9:0], frame tag[3:0]}
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     -
     - ring byte valid
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     -
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - 0
     - ring byte valid to the next node
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - none
     - ring byte to the next node
   * - ``scan_en``
     - in
     - 1
     - both
     -
     - scan shift enable and clock-gate test enable, 0 in function
   * - ``scan_in``
     - in
     - 16
     - both
     -
     - scan chain inputs, chain 15 in the ring domain
   * - ``scan_out``
     - out
     - 16
     - both
     - 0
     - scan chain outputs, tied to 0 in RTL and driven by the chains after
       stitching

Outputs shown with reset value "none" are data and are only meaningful while
their valid is high.

Pixel input
-----------

A valid beat is taken in every cycle in which ``pix_valid`` is high. A
window-row is 32 beats with equal tags, and a frame is rows 0 to 1023 with
window 0 before window 1 in each row. Idle cycles are allowed anywhere. The
frame rules, including which beats start, abort and complete a frame, are
those of the block specification (Pixel input and frame rules). In short, a
beat of row 0, window 0 starts a frame when its tags differ from those of the
previous valid beat or when it is the first valid beat after the pixel reset,
any departure from the order aborts the frame and counts an error, and the
frame tag is not checked across frames.

Output stream
-------------

One beat is sent per profile point, rows 1023 down to 0.

.. list-table:: Output beat
   :header-rows: 1

   * - bits
     - field
   * - ``m_axis_tdata[15:0]``
     - h0, height of wavelength 0 in 1/64 pixel, two's complement
   * - ``m_axis_tdata[31:16]``
     - h1, height of wavelength 1
   * - ``m_axis_tdata[47:32]``
     - fused height
   * - ``m_axis_tdata[52:48]``
     - conf0, confidence of wavelength 0 (0 = no height)
   * - ``m_axis_tdata[53]``
     - no temporal reference (release 2.1): 1 on every beat of a profile whose
       path was chosen without the temporal cost, as the frame before last is
       missing (the first two complete frames after a pixel reset); 0 in
       releases 1.0 to 2.0
   * - ``m_axis_tdata[54]``
     - list full (release 3.1): at this row the window-row of wavelength 0 or
       of wavelength 1 kept K candidates, so a weaker group of it may have
       been dropped; 0 in releases 1.0 to 3.0
   * - ``m_axis_tdata[55]``
     - fusion conflict (release 1.1): both confidences > 0 and
       abs(h0 - h1) > 16 x FUSE_TOL, so the fused height is the more
       confident height and not the mean; 0 in release 1.0
   * - ``m_axis_tdata[60:56]``
     - conf1
   * - ``m_axis_tdata[63:61]``
     - 0
   * - ``m_axis_tuser[3:0]``
     - frame tag of the frame
   * - ``m_axis_tuser[13:4]``
     - row
   * - ``m_axis_tlast``
     - 1 on row 0, or on the last beat of an abandoned profile

A beat that is offered keeps every bit of ``m_axis_tdata``, ``m_axis_tuser``
and ``m_axis_tlast`` until it is accepted.

The backtrack of a frame starts at most 113 ``clk`` cycles after the frame's
last pixel, and the output reads at most four rows ahead of the offered beat.
When the backtrack of a frame starts before the output has read every row of
the profile held in the same history half, that profile is abandoned. If a
beat of it has been offered, it ends with ``m_axis_tlast`` on a row other than
0 and is counted in ABANDONED. A profile of which no beat has been offered
when the backtrack of a frame into its history half starts is dropped whole
and counted in ABANDONED. A profile that stops without ``m_axis_tlast`` was cut
by a pixel reset and must be discarded by the receiver.

Register ring
-------------

Each node receives a whole packet and the idle cycle after it, and then
forwards, starting in the cycle after that idle cycle. The bytes of one packet
leave in consecutive cycles and ``ring_out_valid`` is low between packets.

.. list-table:: Ring packet
   :header-rows: 1

   * - byte
     - request
     - reply
   * - 0
     - {0, hop[6:0]}
     - {1, 6'b0, refused}
   * - 1
     - {write, address[6:0]}
     - as in the request
   * - 2
     - write data, or any value for a read
     - read data, or the request's data for a write

A packet is exactly three consecutive valid bytes and is separated from the
next by at least one idle cycle. A node forwards a reply unchanged, forwards a
request with hop not 0 with hop - 1, and executes a request with hop 0 and
sends its reply. A packet of other than three bytes is dropped: nothing is
executed or forwarded.

.. list-table:: Ring registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x48
     -
   * - 0x01
     - CONTROL
     - RW
     - 0x03
     - [0] window 0 enable, [1] window 1 enable
   * - 0x02, 0x03
     - REF0
     - RW
     - 0x00, 0x20
     - reference position of wavelength 0, 14 bits in 1/64 pixel, 0x03 holds
       bits 13:8 in [5:0]
   * - 0x04, 0x05
     - REF1
     - RW
     - 0x00, 0x20
     - as REF0, wavelength 1
   * - 0x06 to 0x08
     - PT0
     - RW
     - 0x00, 0x40, 0x00
     - positive threshold of wavelength 0, 20 bits little endian, 0x08 holds
       bits 19:16 in [3:0]
   * - 0x09 to 0x0B
     - NT0
     - RW
     - 0x00, 0x40, 0x00
     - negative threshold of wavelength 0, as PT0
   * - 0x0C to 0x0E
     - PT1
     - RW
     - 0x00, 0x40, 0x00
     - as PT0, wavelength 1
   * - 0x0F to 0x11
     - NT1
     - RW
     - 0x00, 0x40, 0x00
     - as NT0, wavelength 1
   * - 0x12
     - W_STRENGTH
     - RW
     - 16
     - weight of the strength cost
   * - 0x13
     - W_SPATIAL
     - RW
     - 8
     - weight of the row-to-row cost
   * - 0x14
     - W_TEMPORAL
     - RW
     - 4
     - weight of the frame-to-frame cost
   * - 0x15
     - W_GAP
     - RW
     - 64
     - weight of an empty candidate
   * - 0x16
     - FUSE_TOL
     - RW
     - 8
     - fusion tolerance in 1/4 pixel
   * - 0x17
     - COMMIT
     - WO
     -
     - any write requests a load of the configuration, reads 0
   * - 0x18
     - STATUS
     - RO
     -
     - [0] load busy, [1] pixel domain awaiting its reload
   * - 0x19
     - FRAMES
     - RO
     - 0
     - complete frames, modulo 256
   * - 0x1A
     - ERRORS
     - RO
     - 0
     - aborted frames, saturating at 255
   * - 0x1B
     - ABANDONED
     - RO
     - 0
     - abandoned profiles, saturating at 255

Unused bits read 0. Unmapped addresses read 0 and ignore writes. A write to a
read-only register is ignored and not refused. Every write, to any address,
is refused while a load is busy (STATUS[0]), and a write to COMMIT is also
refused while the pixel domain awaits its reload (STATUS[1]).

The register values take effect in the pixel domain only at a commit or at
the reload after a pixel reset. A COMMIT is executed at the ``ring_clk`` edge
that samples the idle cycle after its packet. When it is not refused, a frame
whose first beat comes at least 2 ``clk`` cycles after that edge runs with the
new configuration (or a later one), and a frame that starts before that edge
runs with the old one. A ring reset in between loses the commit. The load is
at the first beat of the frame that takes a commit, or at the reload, and
STATUS[0] falls at most 6 ``ring_clk`` cycles after the load unless a ring
reset comes between.

FRAMES, ERRORS and ABANDONED are copies of the pixel domain's counters, taken
continually through the status handshake. They read a value that the counter
held at most 9 ``ring_clk`` cycles before the read is executed. During a pixel
reset they keep the last value copied before it, and after a ring reset they
read 0 until the first copy.

Resets
------

Each reset acts on its own domain, through a two-stage synchronizer for both
assertion and release. The other domain keeps running.

At power-up both resets must be low, and ``rst_n`` must stay low until
``ring_rst_n`` has been low for at least three ``ring_clk`` cycles. Before the
ring domain has been reset, the handshake signals it sends to the pixel
domain are undefined, and a pixel domain leaving reset earlier could take an
undefined load request as real and load unreset ring registers. After
power-up either reset may be applied alone at any time. A reset that is low at
one rising edge of its clock resets its domain in full. There is no minimum
length.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - port
     - pixel reset (``rst_n`` low)
     - ring reset (``ring_rst_n`` low)
   * - ``pix_*``
     - ignored in reset, then beats are dropped until the configuration reload
       has completed, and a frame that starts before it is dropped whole
     - unaffected, frames keep the configuration in use
   * - ``m_axis_*``
     - ``m_axis_tvalid`` low, the profile being sent is cut without
       ``m_axis_tlast``, profiles not yet begun are lost, and the next two
       complete frames have the temporal cost off
     - unaffected
   * - ``ring_in_*``, ``ring_out_*``
     - packets are answered, a load that the pixel domain has acknowledged
       finishes its handshake and is not repeated, writes are refused from the
       reload request until its acknowledge has fallen, and a commit is
       refused while the reload is awaited
     - nothing is accepted or forwarded, ``ring_out_valid`` is low, the
       registers return to their reset values, and a pending commit is lost
   * - registers and counters
     - FRAMES, ERRORS and ABANDONED keep their last copy through the reset and
       then restart from 0, and STATUS[1] is set until the reload completes
     - the configuration in use stays until the next commit

The first cycles after each reset:

* Pixel domain: beats in the first two cycles after ``rst_n`` rises are
  dropped, because the synchronized reset is still asserted, and beats are
  dropped until the reload completes. A beat in the cycle in which the reload
  completes can start a frame. That is the third cycle after ``rst_n`` rises
  when the load request is already synchronized. A frame that starts before
  the reload completes is dropped whole, and the next frame start after it is
  accepted. The reload completes at most 8 ``ring_clk`` cycles after
  ``rst_n`` falls or 4 ``clk`` cycles after it rises, whichever is later. If a
  ring reset comes between, it completes at most 10 ``ring_clk`` cycles after
  ``ring_rst_n`` rises, or 4 ``clk`` cycles after ``rst_n`` rises if that is
  later.
* Ring domain: a packet that starts in one of the first three cycles after
  ``ring_rst_n`` rises is ignored, because the node joins the ring only at an
  idle cycle seen after its synchronized reset has ended. The next packet
  after an idle cycle is answered. The ring stays busy through the seventh
  ``ring_clk`` cycle after ``ring_rst_n`` rises, so in a packet that starts in
  the fourth cycle a write is refused and STATUS[0] reads 1.

Contended resources
-------------------

Where two requests can meet on one resource the outcome is fixed as follows.

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - slot memory
     - candidate write of the running frame and backtrack read of the
       previous frame in the same cycle
     - the write goes first, the read waits one cycle
   * - history memory
     - path-cost read, backtrack write and output read in the same cycle
     - path-cost read first, then the backtrack write, then the output read
   * - line buffer
     - read of the row before and write of the arriving row
     - never the same word in one cycle, because the write trails the read
       by at least one cycle
   * - ring registers
     - ring write while a commit or reload is pending
     - refused, reply byte 0 bit 0 set, register unchanged
   * - COMMIT
     - commit while the pixel domain awaits its reload
     - refused, the reload takes the register values instead
   * - shadow configuration
     - commit request and a frame start in the same cycle
     - the frame start takes the new copy only when the synchronized request
       was already high, otherwise the next frame takes it
   * - output register
     - abandon and an offered beat
     - the offered beat is unchanged, the prefetched beat follows with
       ``m_axis_tlast``
   * - pixel input
     - beat in the first cycles after the pixel reset
     - dropped until the reload completes
   * - ring input
     - packet starting in the first three cycles after the ring reset
     - ignored

The order of a ring packet and a pixel-domain event (a commit against a frame
start, a status read against a counter change) is free: either order is
correct, and the outcome follows from the rules above for the order that
occurs.
