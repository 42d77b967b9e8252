Lombok-STE interface
====================

This chapter gives what is seen at the pins of ``lombok_ste`` and of the tracking
engine ``ste_engine``, and the registers behind the AHB-Lite port. Timing budgets
are in the specification, section Budgets.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 8 54

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 115 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 50 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``bf_valid``
     - in
     - 1
     - ``clk``
     - beat offered by the beamformer
   * - ``bf_ready``
     - out
     - 1
     - ``clk``
     - beat accepted in a cycle with ``bf_valid`` and ``bf_ready`` high
   * - ``bf_data``
     - in
     - 32
     - ``clk``
     - two signed 16-bit samples, the earlier one in bits 15:0
   * - ``bf_line``
     - in
     - 5
     - ``clk``
     - line of the beat, 0 to 31
   * - ``bf_frame``
     - in
     - 8
     - ``clk``
     - frame tag, 0 for a reference frame, any other value for a tracking frame
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - result word offered
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - result word taken in a cycle with ``res_valid`` and ``res_ready`` high
   * - ``res_data``
     - out
     - 32
     - ``clk``
     - result word (see Result word)
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses the reset synchronizers for scan, and holds ``bf_ready`` low
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - 20
     - both
     - chains 4e to 4e+3 run through ``u_engine<e>``, chains 16 to 18 are the
       top's ``clk`` chains and chain 19 its ``hclk`` chain

Beamformer link
---------------

The link is a valid/ready stream. A beat is transferred in each cycle in which
``bf_valid`` and ``bf_ready`` are both high. The beamformer must hold the beat
unchanged while ``bf_valid`` is high and ``bf_ready`` low. ``bf_ready`` comes
straight from a flip-flop and does not depend on ``bf_valid`` in the same cycle.

A frame is 8,192 beats. Lines are sent four at a time, interleaved beat by
beat: beat ``n`` of a frame carries line ``4 * (n div 1024) + (n mod 4)`` and
samples ``2b`` and ``2b + 1`` of that line, where ``b = (n div 4) mod 256``.
Every beat of a frame carries the same ``bf_frame``. The link carries no sample
index, so the block counts beats and checks the tags (section Tag check).

An ensemble starts with a reference frame (tag 0) and continues with any number
of tracking frames (tags 1 to 255, in any order). A reference frame that follows
a complete frame starts a new ensemble at once. ``bf_ready`` can be low for many
cycles during tracking frames when the engines are slower than the link (at 3 or
4 lanes), and whenever the result stream is held off long enough to fill the
pipeline. A reference frame is taken at the link's rate, 8,192 cycles, once the
engines have finished the frame before it.

Result stream
-------------

``res_valid`` and ``res_data`` come from flip-flops. Once ``res_valid`` is high
it stays high, with ``res_data`` unchanged, until the word is taken. The only
exception is a core reset, which drops ``res_valid`` at once.

Result word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - content
   * - 31:16
     - displacement in 1/64 sample, signed
   * - 15:8
     - correlation, 255 times the peak normalized correlation, 0 for an invalid
       estimate
   * - 7:3
     - line, 0 to 31
   * - 2
     - first kernel of the line (kernel 0)
   * - 1
     - peak at the first or last lag of the search window
   * - 0
     - invalid estimate

Each tracking frame gives 32 result words for each of its 32 lines. The words
of one line leave in kernel order, frame after frame. Words of different lines
may leave in any order, because the estimates of all four engines meet in one
merge and one fit queue. A reference frame gives no result words.

Register port
-------------

The register port is an AHB-Lite slave on ``hclk`` with zero wait states.
``hresp`` is always 0 (OKAY). Every register is 32 bits wide at a word address.
Reads of addresses that hold no register return 0 and writes to them are
ignored. A write updates a register only in the byte lanes that ``hsize`` and
``haddr[1:0]`` select. Reads return the whole word whatever the size.

``hreadyout`` is low from the assertion of ``hresetn`` until the register file
leaves reset, two ``hclk`` edges after ``hresetn`` is released, and high at all
other times. The interconnect must route ``hreadyout`` to ``hready`` while the
block's reset is active and for these two edges, so that an address phase issued
in the first cycle after reset is extended until the register file can take it.
This differs from the usual AHB practice of a high ``HREADYOUT`` during reset,
and is the reason that no transfer is lost or completed against a register file
in reset. A transfer whose data phase is under way when ``hresetn`` is asserted
is abandoned: a write has no effect and a read returns 0, although
``hreadyout`` extends the data phase past the reset.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 68

   * - address
     - register
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 31:8 0x535445 ("STE"), 7:4 version 1, 3:0 lanes per engine
   * - 0x004
     - ``CTRL``
     - RW
     - 0 ``ENABLE``, reset 0. Bit 1 ``START_PENDING`` (read only) is 1 from a
       write that changes ``ENABLE`` from 0 to 1 until the core has taken that
       start. Other bits read 0.
   * - 0x008
     - ``STATUS``
     - RO
     - 1:0 ingress state (0 idle, and from a core reset until the first
       control set, 1 armed, 2 seeking, 3 running), 2 ``CORE_READY`` (the core
       holds a control set), 15:8 tag errors since the last start or core
       reset, saturating at 255, 31:16 frames whose last beat has passed the
       tag check since the last start or core reset, reference frames
       included, saturating at 65,535
   * - 0x00C
     - ``ESTIMATES``
     - RO
     - 31:0 result words delivered since the last start or core reset,
       wrapping

``STATUS`` and ``ESTIMATES`` are copies of core counters that cross to the fabric
clock by handshake, so they lag the core by up to 11 ``hclk`` and 7 ``clk``
cycles, and read all zeros while the core is in reset. After ``hresetn`` is
released they read 0 until the first copy arrives, which can date from as early
as 4 ``hclk`` cycles before ``hresetn`` was asserted; the next copy follows
within 14 ``hclk`` and 7 ``clk`` cycles of the release. All fields of one read
come from the same core cycle.

Ensemble control
~~~~~~~~~~~~~~~~

Software sets ``ENABLE`` while the link is idle and before the beamformer sends
the reference frame. The write that changes ``ENABLE`` from 0 to 1 requests a
start. The start reaches the core with the next control set, the core arms its
ingress and the first beat that follows starts an ensemble. That beat must be
beat 0 of a reference frame. If it is not, the ingress seeks as after a core
reset.

Clearing ``ENABLE`` stops the ensemble at once. The ingress keeps ``bf_ready``
high and discards every beat, and the engines and the top's core logic are
cleared, so that the next start finds them empty. Result words already in the
result FIFO are still delivered. Writing 1 to ``ENABLE`` while it is already 1
requests nothing. A start that is still pending when ``ENABLE`` is cleared is
dropped, unless its control set is already on its way: the core then arms and
resets the counts, and the next set makes it idle. ``START_PENDING`` falls once
the core has taken the start or the set that dropped it.

A clear takes 13 cycles in the top. A beat that starts an ensemble during a
clear waits for it to end, so ``bf_ready`` can fall for up to 14 cycles at that
point.

Tag check
~~~~~~~~~

While running, the ingress compares every beat with the beat count. A beat whose
``bf_line`` is not the expected line, or whose ``bf_frame`` differs from the tag
of the frame's beat 0, is a tag error. The ingress then discards that beat,
clears the engines and the top's core logic, adds one to the tag error count and
seeks. As after a disable, result words already in the result FIFO are still
delivered. An armed ingress whose first beat is not beat 0 of a reference frame
seeks without counting a tag error.

The ingress checks each beat as it leaves its skid buffer for the engines,
after the beats taken before it, and ``bf_ready`` is low from the second cycle
after a beat is taken until that beat has been checked. A tag error, with its
clear and its count, comes after the words of kernels that the engines finish
meanwhile. Frame ends and starts act at the same point.

Seeking, the ingress keeps ``bf_ready`` high and discards beats until a beat with
tag 0 and line 0 follows a beat with a nonzero tag. That beat starts a new
ensemble. The earlier beat is any beat taken since the last core reset, the one
that caused the seek included, so the first beat after a core reset never
starts an ensemble. Beats of an interrupted ensemble are never used.

Resets
------

Both resets are asserted asynchronously and released through a two-flip-flop
synchronizer in their own clock domain, which ``test_mode`` bypasses. Both clocks
must run while a reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 16 ``clk`` cycles and 120 ns
     - clears the engines, the link ingress, the result path and the core side
       of both handshakes. ``bf_ready`` and ``res_valid`` are low from
       assertion until the core has received a control set after release.
       Results in flight are lost and the interrupted ensemble is discarded.
       The prior table keeps its contents.
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - returns every register to its reset value and clears the fabric side of
       both handshakes. ``ENABLE`` falls to 0, and this reaches the core as a
       disable.

The minimum lengths exceed the other domain's synchronizer, capture and
acknowledge time (4 ``hclk`` cycles for status, 4 ``clk`` cycles for control),
so a transfer that was in flight when one side entered reset is complete, or has
not been captured, before that side can load a new value.

After ``rst_n`` is released the core takes no beat until its first control set
has arrived, which takes at most about 12 ``clk`` cycles, or up to 5 ``hclk``
and 6 ``clk`` cycles after ``hresetn`` is released, where that comes later. If
``ENABLE`` is 1 and no start is pending, the ingress then seeks. A start that
software requested while ``rst_n`` was low is still pending, and arms the
ingress.

Engine ports
------------

Every ``in_``, ``ctr_``, ``sum_`` and ``ctl_`` port is driven by a flip-flop and
captured by a flip-flop at both ends. ``clk``, ``rst_n``, ``test_mode``,
``scan_en``, ``scan_in`` and ``scan_out`` pass through buffers only. The engine
releases ``rst_n`` through its own synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the engine's four scan chains
   * - ``in_valid``
     - in
     - 1
     - beat present
   * - ``in_ready``
     - out
     - 1
     - the engine can take beats (see Flow control)
   * - ``in_ref``
     - in
     - 1
     - the beat belongs to a reference frame
   * - ``in_first``
     - in
     - 1
     - the beat belongs to the first tracking frame of its ensemble
   * - ``in_line``
     - in
     - 3
     - engine line, ``bf_line[4:2]``
   * - ``in_beat``
     - in
     - 8
     - beat index within the line, 0 to 255
   * - ``in_data``
     - in
     - 32
     - two samples, the earlier in bits 15:0
   * - ``ctr_req_valid``
     - out
     - 1
     - center request, one cycle per request
   * - ``ctr_req_line``, ``ctr_req_kernel``
     - out
     - 3, 5
     - engine line and kernel of the request
   * - ``ctr_req_first``
     - out
     - 1
     - the kernel belongs to the first tracking frame, so the reply is 0
   * - ``ctr_rsp_valid``
     - in
     - 1
     - center reply, one cycle, in request order
   * - ``ctr_rsp_center``
     - in
     - 8
     - center in whole samples, signed
   * - ``sum_valid``
     - out
     - 1
     - lag-sum beat present
   * - ``sum_ready``
     - in
     - 1
     - the top can take lag-sum beats (see Flow control)
   * - ``sum_line``, ``sum_kernel``
     - out
     - 3, 5
     - engine line and kernel of the sums
   * - ``sum_pair``
     - out
     - 3
     - lag pair 0 to 5: the beat carries window positions ``2p`` and ``2p + 1``
   * - ``sum_center``
     - out
     - 8
     - center ``c`` that the search used
   * - ``sum_cross0``, ``sum_cross1``
     - out
     - 37
     - cross products ``C(d)`` of the two lags, signed
   * - ``sum_energy0``, ``sum_energy1``
     - out
     - 36
     - reference energies ``Er(d)`` of the two lags
   * - ``sum_track_energy``
     - out
     - 36
     - tracking energy ``Et`` of the kernel, on every beat of the kernel
   * - ``ctl_clear``
     - in
     - 1
     - clears the engine (see Clearing)

Window position ``j`` (0 to 11) is lag ``c - 6 + j``. An engine sends the six beats
of a kernel in pair order, and its kernels in the order of their estimates.

Flow control
~~~~~~~~~~~~

``in_`` and ``sum_`` are valid/ready streams with a registered ready. The sender
may drive a beat in a cycle only if the ready that it captured at the start of
that cycle is high, so a beat can follow a falling ready by two cycles, and
beats already in the port flip-flops arrive later still. A beat is taken when it
arrives with valid high. There is no other handshake.

The engine lowers ``in_ready`` while fewer than five entries of its input buffer
are free. The top keeps ``sum_ready`` high for the next cycle only if every beat
of that engine in its capture flip-flops and its buffer of four beats leaves in
the current cycle, because four more beats can follow (specification, section
Sum buffer depth). The top reads ``sum_line``, ``sum_kernel``, ``sum_center``
and ``sum_track_energy`` only on a beat with ``sum_pair`` 0.

The center reply follows its request within 24 cycles, and an engine has at most
two requests outstanding. The top serves center requests ahead of table writes.

Clearing
~~~~~~~~

The top raises ``ctl_clear`` for 8 cycles on a disable, a start or a tag error.
While the engine sees ``ctl_clear`` high it ends every kernel, empties its input
buffer and output buffers, drops outstanding center requests and sends nothing.
The top discards ``sum_`` beats and ignores ``ctr_`` requests from the first
cycle of ``ctl_clear`` until 4 cycles after its last. The reference store is not
cleared.
