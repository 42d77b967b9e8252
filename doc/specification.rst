Lombok-STE specification
========================

Lombok-STE estimates axial tissue displacement in an ultrasound elastography
SoC by speckle tracking. RF lines from the beamformer are compared, kernel by
kernel, with the same lines of a stored reference frame. Each kernel yields a
displacement in 1/64 sample and a peak normalized correlation. Four tracking
engines form the lag sums, and a shared unit at the top normalizes them, finds
and refines the peak, and keeps the previous estimate of every kernel as the
center of the next search.

The block is built in IHP SG13G2 for 115 MHz at the slow corner. Each engine
(``ste_engine``) is hardened once and placed four times in the top
(``lombok_ste``). The reference store uses the 512x32 single-port SRAM, since the
memory release in use no longer offers the 512x64.

The ports, registers, result word and reset behaviour are given in the
interface chapter. This chapter gives the function, the arithmetic to the bit,
the structure, the clocking and the floorplan.

Frames, kernels and lags
------------------------

A frame has 32 lines of 512 signed 16-bit samples. An ensemble is one reference
frame followed by tracking frames. Line ``L`` belongs to engine ``L mod 4``,
which numbers it ``L div 4`` among its own eight lines.

A line has 32 kernels. Kernel ``k`` covers samples ``16k`` to ``16k + 31``. A
sample index outside 0 to 511 reads as zero, in tracking and reference data
alike, so kernel 31 sees 16 real samples and 16 zeros.

Kernel ``k`` is searched over the 12 lags ``d = c - 6 + j`` for window positions
``j`` = 0 to 11, where ``c`` is the kernel's center. In the first tracking frame
of an ensemble ``c`` is 0 and the prior table is not read. In later frames ``c``
is the value that the previous tracking frame wrote for the same line and
kernel. With tracking samples ``t`` and reference samples ``r``:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - sum
     - definition
     - width
   * - cross product ``C(d)``
     - sum over i = 0..31 of ``t[16k+i] * r[16k+i+d]``
     - 37 bits, signed
   * - reference energy ``Er(d)``
     - sum over i = 0..31 of ``r[16k+i+d]^2``
     - 36 bits, unsigned
   * - tracking energy ``Et``
     - sum over i = 0..31 of ``t[16k+i]^2``
     - 36 bits, unsigned

The widths hold the extreme case of 32 products of -32768 by -32768.

Estimate arithmetic
-------------------

All quantities below are integers. ``>>`` is an arithmetic shift right (floor
division by a power of two) and ``<<`` a shift left. ``round(v)`` is
``floor(v + 1/2)``. The reference model in ``model/ste_model.py`` implements
exactly these steps, and the RTL must give the same bits.

Energy normalization
~~~~~~~~~~~~~~~~~~~~

For an energy ``E`` > 0 of 36 bits, let ``z`` be its number of leading zeros in
36 bits and ``s = z >> 1``. Then ``M = E << 2s`` lies in [2^34, 2^36), and
``m = M >> 20`` lies in [2^14, 2^16). ``m / 2^16`` is a mantissa ``x`` in
[0.25, 1) with ``E = x * 2^36 / 4^s``.

The reciprocal square root of ``x`` is seeded from a 48-entry table and refined
by one Newton-Raphson step:

.. code-block:: text

   i = m >> 10                                   (16 to 63)
   T = round(2^16 * sqrt(64 / (i + 0.5)))        table entry, 17 bits
   q = (T * T) >> 16
   p = (m * q) >> 16
   u = 3 * 2^16 - p
   y = (T * u) >> 17                             about 2^16 / sqrt(x)

The result of the normalization is the pair ``(s, y)``.

Normalized correlation
~~~~~~~~~~~~~~~~~~~~~~

For each window position with ``Et`` > 0 and ``Er(d)`` > 0, with ``(st, yt)`` and
``(sr, yr)`` the normalizations of ``Et`` and ``Er(d)``:

.. code-block:: text

   P   = (yt * yr) >> 16
   Cs  = C(d) << (st + sr)          exact in 37 bits
   Ch  = Cs >> 20                   17 bits, signed
   rho = (Ch * P) >> 18             18 bits, signed, 2^14 stands for 1.0

``Cs`` cannot overflow, because ``C(d)^2 <= Et * Er(d)`` for integer sums over
the same samples, so ``|Cs| <= sqrt(Mt * Mr) < 2^36``. When ``Et`` or ``Er(d)`` is
0, ``rho(d)`` is 0.

Peak, validity and refinement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The peak ``j*`` is the window position with the largest ``rho``. Ties go to the
position nearest the center (smallest ``|j - 6|``), then to the lower position.

The estimate is invalid when ``Et`` is 0, when ``Er(d)`` is 0 for all 12 lags, or
when ``rho(j*)`` is not positive. An invalid estimate reports a displacement of
``64c``, a correlation of 0, flag 0 set and flag 1 clear, and its new center is
``c``. Flag 2 and the line field are set as for a valid estimate.

For a valid estimate with ``j*`` equal to 0 or 11, the refinement ``q`` is 0 and
flag 1 (peak at the window edge) is set. Otherwise, with ``a = rho(j*-1)``,
``b = rho(j*)`` and ``e = rho(j*+1)``, the parabola through the three points has
its vertex at ``delta = (a - e) / (2 (a - 2b + e))``, and ``q = round(64 delta)``
is computed with a table-seeded Newton-Raphson divide:

.. code-block:: text

   D  = 2 * (2b - a - e)            0 <= D <= 2^20; q = 0 if D = 0
   N  = a - e
   s  = 20 - msb(D)                 msb(D) = floor(log2(D))
   Dn = D << s                      in [2^20, 2^21)
   i  = (Dn >> 14) & 63
   R0 = round(2^24 / (129 + 2i))    table entry, 17 bits
   f  = (Dn * R0) >> 21
   g  = 2^17 - f
   R1 = (R0 * g) >> 16              about 2^37 / Dn
   q  = (-N * R1 + 2^(30-s)) >> (31-s)
   q  = min(32, max(-32, q))

Since ``b`` is the largest of the three, ``|delta|`` is at most 1/2, and the
clamp only absorbs the error of the divide.

Outputs of an estimate
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - output
     - value for a valid estimate
   * - displacement
     - ``64 (c + j* - 6) + q``, 16 bits signed
   * - correlation
     - ``min(255, (255 * rho(j*) + 2^13) >> 14)``
   * - new center
     - ``min(127, max(-128, (displacement + 32) >> 6))``
   * - flags
     - bit 2 for kernel 0, bit 1 for a peak at position 0 or 11, bit 0 clear

Intermediate values stay in these ranges, which the model checks: ``y`` from
65,535 to 131,026 (17 bits), ``P`` up to 261,960 (18 bits), ``R1`` from 65,535
to 131,064 (17 bits), and ``f`` between 65,028 and 66,044.

A center can move by at most 6 samples from one tracking frame to the next,
because the search covers lags ``c - 6`` to ``c + 5``.

Prior table
~~~~~~~~~~~

The prior table is one RM_IHPSG13_1P_256x32_c2_bm_bist. The center of kernel
``k`` of line ``L`` is byte ``k mod 4`` (bits ``8(k mod 4) + 7`` to
``8(k mod 4)``) of word ``8L + (k div 4)``, written alone by bit mask. Every
estimate writes its new center, invalid ones included. An invalid estimate
therefore writes the center that its own search used, which is 0 in the first
tracking frame, and no stale value from an earlier ensemble survives into the
second tracking frame.

The table is never cleared and is not reset. The first tracking frame of an
ensemble does not read it, so its contents after power-up or after an earlier
ensemble never reach a result. A later frame reads a center 256 kernels of its
engine after that center was written. The pipeline between an engine's request
and the table write holds at most a dozen estimates of one engine, and an
engine stalls when the pipeline is full, so the write always comes first.

Engine
------

The engine receives one line at a time, since the four lines in flight belong to
four engines. It stores a reference frame, and for each kernel of a tracking
frame it forms the 12 lag sums with ``N`` lanes, ``N`` being the package
parameter ``LANES`` (3, 4 or 6).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - function
   * - ``ste_ingress``
     - port flip-flops, input buffer of 8 beats, routing of beats to the store or
       the kernel buffer, registered ``in_ready``
   * - ``ste_ref_store``
     - four ``ste_sram_512x32`` banks forming 512 words of 128 bits, with output
       capture flip-flops at each macro
   * - ``ste_kernel_buffer``
     - 48 tracking samples (three hops of 16) in flip-flops, read two samples a
       cycle
   * - ``ste_sequencer``
     - kernel and pass schedule, center requests, store addresses
   * - ``ste_ref_window``
     - store words aligned to the pass start, zero fill outside the line, taps for
       every lane
   * - ``ste_lane``
     - two radix-4 Booth products a cycle in one reduction tree, cross-product
       accumulator
   * - ``ste_ref_energy``
     - ``Er`` of every lag from the overlap of neighbouring lags, ``Et`` of the
       kernel, five squarers
   * - ``ste_sum_output``
     - double buffer of the lag sums, sent two lags a beat

Reference store
~~~~~~~~~~~~~~~

The store word at address ``{line[2:0], w[5:0]}`` holds samples ``8w`` to
``8w + 7`` of one of the engine's lines, so ``w`` is ``sample[8:3]``. Bank ``m``
holds bits ``32m + 31`` to ``32m``, that is samples ``8w + 2m`` (bits 15:0) and
``8w + 2m + 1``. The width
split needs no multiplexer in the read path and keeps each macro 416.64 um wide.
A reference beat is written into bank ``b mod 4`` as it arrives, ``b`` being
its beat index, so each bank writes once per four beats and no gather register
is needed.

A word reaches the lanes three cycles after its address is issued. The address
flip-flops drive the macros in cycle 1, each macro's data is captured by the
``dout_q`` flip-flops beside its pins in cycle 2, and the captured word is loaded
into the window in cycle 3. The store is single-port: reads and writes never
meet, because an engine takes no reference beat while any kernel of an earlier
frame is still in progress.

Passes and cadence
~~~~~~~~~~~~~~~~~~

A lane computes one lag at a time, two samples a cycle, so a lag takes 16 cycles.
The lanes take the 12 lags in ``12 / N`` passes, lane ``l`` of pass ``p`` working on
window position ``pN + l``. For a pass starting at lag ``d0 = c - 6 + pN``, the
lanes need reference samples ``16k + d0`` to ``16k + d0 + 31 + N``, which lie in
at most six store words. The sequencer reads the next pass's words while the
current pass runs, so passes, kernels and lines follow each other with no idle
cycle, and an engine gives one estimate every ``192 / N`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 20 25 25 20

   * - LANES
     - cycles per estimate
     - tracking frame
     - input need per engine
     - link offer per engine
   * - 3
     - 64
     - 16,384 cycles
     - 1 beat per 8 cycles
     - 1 beat per 4 cycles
   * - 4
     - 48
     - 12,288 cycles
     - 1 beat per 6 cycles
     - 1 beat per 4 cycles
   * - 6
     - 32
     - 8,192 cycles
     - 1 beat per 4 cycles
     - 1 beat per 4 cycles

The kernel buffer receives the next hop while the current kernel is searched.
At a line change it holds the last hop of the old line and the first two hops of
the new one. Kernel 31 needs only the first hop of its last 32 samples, and the
sequencer supplies zeros for the rest. The engine requests the center of its
next kernel one kernel ahead.

A lane registers its two reference and two tracking samples and its control
in its own flip-flops, so that the window and the kernel buffer drive each
sample only into one register per lane. The Booth encoding of both products
and their reduction to carry-save form in one tree take the next stage. The
pair is held in carry-save form at the accumulator's 37 bits. In the stage
after, one 3:2 row and one carry-propagate add join it to the accumulator.
The add runs in two halves: the carry out of the low 19 bits waits a cycle in
a flip-flop of its own and enters the high half with the next add, so that no
carry runs through all 37 bits in one cycle. The accumulator with its waiting
carry added is the pass's ``C`` in the cycle after its last add, which is pass
cycle 18. The sum output takes it
there, and the lane needs no result register. The window's tap select has one
copy per tap for the same reason. The sum output holds two passes of results,
and two positions more at 3 lanes, where a lag pair spans two passes.

Reference energy
~~~~~~~~~~~~~~~~

One unit per engine forms the reference energy of every lag and the tracking
energy of every kernel. Only the kernel's first lag is a full sum. Each later
lag follows from the one before it:

.. code-block:: text

   Er(d + 1) = Er(d) + r[16k + d + 32]^2 - r[16k + d]^2

The recurrence is exact in 36 bits, and the zero fill makes both squares 0
outside the line. The leaving sample ``r[16k + d]`` is the first sample of lag
``d``, which lies on tap ``j`` in cycle 0 of the pass where lag ``d`` is on lane
``j``. The entering sample ``r[16k + d + 32]`` is the second sample of lag
``d + 1``, on tap ``j + 1`` in cycle 15 of the pass where lag ``d + 1`` is on
lane ``j``. The unit registers its own copies of the taps, beside the window:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - registers
     - loaded
     - contents
   * - stream
     - every cycle of pass 0
     - taps 0 and 1, and the kernel buffer's two tracking samples
   * - leaving
     - pass cycle 0
     - taps 0 to ``N - 2``, behind the previous pass's tap ``N - 1``, which is
       kept apart for the next pass
   * - entering
     - pass cycle 15
     - taps 1 to ``N``

Two squarers form ``Er(c - 6)`` from the stream taps and two form ``Et`` from
the tracking samples, both as carry-save sums, one cycle after the samples
were registered. Both sums are complete at the end of pass cycle 16. ``Et``
is resolved into a register of its own, its low half in pass cycle 17 and its
high half with the low half's carry in cycle 18. A fifth
squarer and one 36-bit adder walk the other lags, in two stages. The first
squares into a carry-save delta register, and the second adds the delta to
the running value, so that the squarer and a carry-propagate add never share
a cycle. The running value is kept in halves like the lanes' accumulators. In pass cycles 8 to ``7 + N`` the first stage squares the leaving
samples, one a cycle, and the second puts each square into a queue of ``N``.
From pass cycle 17 the first stage takes one lag a cycle:

.. code-block:: text

   delta(j) = entering(j)^2 - leaving square(j)
   Er(lag j) = Er(lag j - 1) + delta(j)

where lag ``-1`` is the last lag of the previous pass. In pass 0, step 0 takes
the full sum of ``Er(c - 6)`` as its delta and no running value. Each lag's
``Er`` is written into the sum output in the cycle after its second stage,
and the sum output counts the pass once the last is written. The previous
pass's walk ends before cycle ``N + 2`` of the next pass, ahead of that pass's
leaving squares in cycle 8. The next pass's stream squarers are separate from the walk, so a
kernel's pass 0 may follow the previous kernel's last pass directly, across a
line change too. The count of squarers follows from the cycles where they
are needed together: four in pass 0, and one more for the previous pass's
walk, whose first stage runs in cycles 1 to ``N`` of the next pass. Squares are formed
from sample bits, each cross term once at double weight and the sign bit's
row inverted with a constant, with the terms of each column packed into the
fewest rows of one 3:2 tree.

With pass cycle 0 as the first cycle of the pass and ``T`` = 15 as its last,
a pass's results reach the sum output as follows. Step ``j`` is in its first
stage in cycle ``T + 2 + j`` and in its second in ``T + 3 + j``.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - cycle
     - 3 lanes
     - 4 lanes
     - 6 lanes
   * - ``T``
     - entering taps 1 to 3 registered; last stream samples
     - entering taps 1 to 4 registered
     - entering taps 1 to 6 registered
   * - ``T + 1``
     - last stream squares added; ``Er(c - 6)``, ``Et`` complete
     - the same
     - the same
   * - ``T + 2``
     - step 0 squared; lanes' last add; low half of ``Et``
     - the same
     - the same
   * - ``T + 3``
     - step 0 added, step 1 squared; lanes' ``C`` written; high half of ``Et``
     - the same
     - the same
   * - ``T + 4``
     - lag 0 written; step 1 added, step 2 squared
     - the same
     - the same
   * - ``T + 5``
     - lag 1 written; step 2 added
     - lag 1 written; step 2 added, step 3 squared
     - lag 1 written; step 2 added, step 3 squared
   * - ``T + 6``
     - lag 2 written; pass counted
     - lag 2 written; step 3 added
     - lag 2 written; step 3 added, step 4 squared
   * - ``T + 7``
     -
     - lag 3 written; pass counted
     - lag 3 written; step 4 added, step 5 squared
   * - ``T + 8``
     -
     -
     - lag 4 written; step 5 added
   * - ``T + 9``
     -
     -
     - lag 5 written; pass counted

The sum output sends a pass from cycle ``T + 4 + N``. At every lane count its
entries are free again before the next pass but one starts, so the walk of
the energies adds no stall to the cadence.

Shared unit
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - function
   * - ``ste_link_ingress``
     - port flip-flops at the west edge, registered ``bf_ready``, skid buffer,
       beat count and tag check, demultiplexer by ``line mod 4``, two register
       stages of distribution to the engines
   * - ``ste_column_merge``
     - capture flip-flops and a buffer of four beats for each of a column's two
       engines, beside their pins, and the column's merge stage
   * - ``ste_sum_merge``
     - two inputs served in turn into a two-entry stage with a registered
       ready, in each column merge and in front of the normalizer
   * - ``ste_normalizer``
     - one pipe at 3 lanes and two at 4 and 6 lanes, one window position each
       per cycle, with each engine's normalized ``Et``
   * - ``ste_peak_fit``
     - each engine's partial kernel, queue of four estimates, divide, result
       word and new center
   * - ``ste_center_server``
     - center requests and writes on the prior table
   * - ``ste_result_egress``
     - result FIFO and port flip-flops at the east edge
   * - ``ste_register_file``
     - AHB-Lite slave and registers, in the fabric domain
   * - ``ste_control_sync``, ``ste_status_sync``
     - handshake crossings of the control and status sets

The engines end their passes within a few cycles of each other, so lag sums,
and then whole estimates, arrive in bursts of four. The normalizer must take
12 positions of four engines every ``192 / N`` cycles, that is ``N / 4``
positions a cycle: 0.75 at 3 lanes, which one pipe meets, and 1.0 and 1.5 at
4 and 6 lanes, which take two. The divide takes a new estimate every 7 cycles
or less from a queue of four, so the four estimates of one kernel period (32
cycles at 6 lanes) are done before the next four arrive. The merges, the peak
unit and the fit are sized for 6 lanes whatever ``LANES`` is.

A stall propagates back from the result stream: a full result FIFO stops the
fit, a full fit queue stops the normalizer, the normalizer stops the merges,
a full buffer at the top lowers ``sum_ready``, a full sum buffer stops an
engine's lanes, and a full kernel buffer lowers ``in_ready`` and then
``bf_ready``.

Sum path
~~~~~~~~

An engine sends its lag sums as they leave its sum output, one pair of window
positions a beat and the six beats of a kernel in pair order. The top uses the
line, kernel, center and ``Et`` of a kernel from its first beat (pair 0) only.
It keeps no queue of whole kernels. The four streams are merged beat by beat in
two registered levels that follow the floorplan, and each merged beat carries
its engine number.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - instance
     - module
     - input 0, input 1
     - placement
   * - ``u_column_merge0``
     - ``ste_column_merge``
     - ``u_engine0``, ``u_engine2``
     - spine, between the pins of the west column's engines
   * - ``u_column_merge1``
     - ``ste_column_merge``
     - ``u_engine1``, ``u_engine3``
     - spine, between the pins of the east column's engines
   * - ``u_center_merge``
     - ``ste_sum_merge``
     - ``u_column_merge0``, ``u_column_merge1``
     - middle of the spine, in front of the normalizer

A column merge captures each engine's ``sum_`` ports in flip-flops beside the
pins and keeps up to four beats of each engine in its own buffer. The kernel's
line, kernel, center and ``Et`` are held in a header register per engine, loaded
from the pins with each first beat and read as that beat leaves the buffer.
The next first beat cannot overwrite it early, because five beats lie between
two first beats of an engine and the buffer holds four. The column's
``ste_sum_merge`` (``u_merge``) takes the two buffers into a two-entry stage,
and the center merge takes the two column stages into a third stage, whose
output feeds the normalizer. The engine number of a merged beat is
``2 * input of the column merge + input of the center merge``.

A two-entry stage holds a main entry, which drives its output, and a skid
entry. Its ready to the level before is the registered state of the skid entry,
so a beat already taken in a cycle in which the output stalls goes to the skid
entry. A stall from the normalizer therefore stops the center merge from taking
beats one cycle after it starts, each column merge one cycle later, and reaches
an engine's ``sum_ready`` only as that engine's buffer fills. No path runs in
one cycle from the normalizer's ready across the spine to a column.

Each merge serves its two inputs in turn. While both offer a beat it takes
them alternately, and a single offering input is taken at once. A waiting beat
is therefore passed over at most once at each level, within the rule that no
engine with a beat waiting is passed over more than three times.
``ste_sum_merge`` asserts that rule at each input. The assertion counts the
beats taken from the other input while a beat waits, and a fourth one fails the
testbench run. A merge that serves input 0 first trips it in the
``hold_results`` run (``scripts/fairness_failure.sh`` with the patch in
``tests/cases/merge_priority``).

Sum buffer depth
~~~~~~~~~~~~~~~~

``sum_`` has a registered ready at both ends. The loop that a ready decision
travels holds four flip-flops: ``sum_ready`` in the column merge, ``ready_q`` in
the engine's ``ste_sum_output``, the engine's ``sum_valid`` port flip-flop and
the column merge's ``capture_valid``. The engine decides to send in a cycle in
which ``ready_q`` is high and two sums are ready, and drives ``sum_valid`` in the
next cycle. The top keeps ``sum_ready`` high for the next cycle only if every
beat of that engine in its capture register and buffer leaves in the current
cycle.

The table follows an engine with sums waiting and a column merge that takes
nothing, from a cycle ``n`` in which the top holds no beat of the engine and a
beat (1) is on ``sum_valid``. The ``sum_ready`` column gives the flip-flop's
value and the value decided for the next cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - cycle
     - ``sum_ready``
     - ``ready_q``
     - send decided
     - ``sum_valid``
     - capture
     - buffer
   * - ``n``
     - high, stays high
     - high
     - 2
     - 1
     - empty
     - empty
   * - ``n+1``
     - high, falls
     - high
     - 3
     - 2
     - 1
     - empty
   * - ``n+2``
     - low
     - high
     - 4
     - 3
     - 2
     - 1
   * - ``n+3``
     - low
     - low
     - none
     - 4
     - 3
     - 1, 2
   * - ``n+4``
     - low
     - low
     - none
     -
     - 4
     - 1, 2, 3
   * - ``n+5``
     - low
     - low
     - none
     -
     -
     - 1, 2, 3, 4

Four beats can therefore follow the last cycle in which the top saw nothing
held, one for each flip-flop of the loop, and the buffer holds exactly four.
A smaller buffer would lose the fourth beat whenever the merge stalls, and a
larger one would not let the engine send more often, since the ready is only
raised again once the buffer is empty. One engine alone can still pass four
beats in every eight cycles, against a need of six beats per kernel period (32
cycles at 6 lanes).

Normalizer
~~~~~~~~~~

The normalizer has one pipe at 3 lanes and two at 4 and 6 lanes (``PIPES`` in
``lombok_ste``, from ``LANES``). A pipe forms ``rho`` for one window position a
cycle in nine stages, which advance together and stop together while the last
one is held. With one pipe a beat takes two cycles, position ``2p`` first, and
the normalizer takes the beat from the center merge with its second position.
With two pipes a beat takes one cycle.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - stage
     - registers
   * - 1
     - ``Ch``, formed from ``C(d)`` with ``st + sr`` on the way in, and the
       mantissa ``m`` of ``Er(d)``, and of ``Et`` for a first beat
   * - 2 to 4
     - table seed and ``m * q`` in carry-save form, then ``p``, then the
       Newton-Raphson product in carry-save form, for ``Er(d)`` and for the
       first beat's ``Et``
   * - 5
     - ``yr`` and ``yt``
   * - 6
     - ``yt * yr`` in carry-save form
   * - 7
     - ``P``
   * - 8
     - ``Ch * P`` in carry-save form
   * - 9
     - ``rho``

``Et`` is normalized once per kernel, from the kernel's first beat. The ``Et``
reciprocal square root has a multiplier for each of its two products and takes
a first beat in every cycle, because first beats of different engines can
follow each other two cycles apart with one pipe and one cycle apart with two.
Each engine's ``(st, yt)`` is held in the normalizer: ``st`` is loaded as the
first beat enters the pipe and ``yt`` as it enters stage 5, and every later
beat of the engine reads the engine's copy. The merges and the pipe keep each
engine's beats in order, so a beat always reads the copy that its own kernel's
first beat left. A zero ``Et`` (``st`` = 18) forces ``Ch`` to 0.

Peak and fit
~~~~~~~~~~~~

The peak unit keeps one partial kernel for each engine and updates the one of
the step's engine with every step from the normalizer.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - register
     - content
   * - ``best``, ``best_index``
     - running peak and its window position, under the tie rule
   * - ``left``
     - ``rho`` of the position before the peak
   * - ``right``, ``right_pending``
     - ``rho`` of the position after the peak, pending until it arrives
   * - ``last``
     - the engine's own last ``rho``, which becomes ``left`` when the next
       position is a new peak, also when another engine's steps came between
   * - ``all_energy_zero``, ``track_zero``
     - every ``Er(d)`` so far is 0, ``Et`` is 0
   * - ``line``, ``kernel``, ``center``
     - tags of the kernel

Position 0 starts a new partial kernel. An estimate is complete when its
engine's position 11 has been normalized. Its partial kernel is then copied to
the finished register, and in the next cycle the validity, the fit terms and the
correlation are formed and the estimate enters the queue of four ahead of the
divide. The peak unit's ready to the normalizer is registered and falls while
the queue could not take one more estimate. The divide takes the queue's head
every 7 cycles or less.

Each engine's positions arrive in order, and an engine's kernels complete in
order, so each line's results leave in kernel order. Results of different lines
may leave in any order.

A clear (disable, start or tag error) or a core reset empties the capture
registers, the buffers, the merge stages, the normalizer and the peak unit's
finished estimate, queue and divide, together with the engines. The partial
kernels and the held ``(st, yt)`` are not reset. An engine starts again with
pair 0 of a new kernel after a clear, which reloads them before any later beat
reads them, so no partial kernel of one ensemble is finished with positions of
the next.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 25 45

   * - clock
     - period
     - uncertainty (hold, setup)
     - domain
   * - ``clk``
     - 8.695 ns
     - 0.05, 0.26 ns
     - engines, link, shared unit, results
   * - ``hclk``
     - 20 ns
     - 0.05, 0.60 ns
     - register file, asynchronous to ``clk``

Both clocks run at 40 ns in mode ``shift``. Mode ``func`` holds ``scan_en`` and
``test_mode`` at 0. Each domain has its own scan chains, and no chain ends on a
synchronizer's first stage. Registers with an enable are clock gated by
sg13g2_slgcp_1 behind the wrapper ``ste_clock_gate``, with ``scan_en`` on its test
enable. Each reset is asserted asynchronously and released by ``ste_reset_sync``,
which ``test_mode`` bypasses. ``test_mode`` also holds ``bf_ready`` low, so
that the beamformer sees no handshake while the chains shift: during scan
shift the port flip-flops carry shift data, and an ungated ``bf_ready`` would
toggle at the beamformer.

Register handshakes
~~~~~~~~~~~~~~~~~~~

All registers live in the fabric domain, and every AHB transfer completes
without waiting for the core clock. The control set (``ENABLE`` and the start
request) crosses to the core by a four-phase request and acknowledge handshake,
and the status set (ingress state, tag error count, frame count, estimate count)
crosses back the same way. Both directions send continuously: as soon as one
transfer has been acknowledged and the acknowledge has fallen, the next one
starts. After either reset ends, both sides therefore exchange their values
within a few cycles without any special sequence.

Each direction sends from a holding copy that has no reset. The copy is loaded
only when the sender is out of reset, its request is low and its synchronized
acknowledge is low. The acknowledge synchronizer resets to 1, so after a reset
the sender waits until it has seen the receiver's real acknowledge low. Together
with the minimum reset lengths in the interface chapter, this keeps the copy
unchanged while the other side may still capture it.

The start request is set in the fabric by a write that changes ``ENABLE`` from
0 to 1, travels in every control set until a set that carried it is
acknowledged, and is then cleared. The core acts on each control set as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - control set received
     - core action
   * - ``ENABLE`` 0
     - clear the engines and the top's core logic if not idle, then idle
   * - ``ENABLE`` 1 with the start request
     - clear, reset the status counters, arm the ingress
   * - ``ENABLE`` 1, no start, ingress idle
     - seek (the first set after a core reset, or a start that was lost)
   * - ``ENABLE`` 1, no start, otherwise
     - no change

Ingress states
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - state
     - ``bf_ready``
     - beats
   * - reset
     - 0
     - none taken until the first control set after ``rst_n`` has arrived
   * - idle
     - 1
     - discarded
   * - armed
     - 1, except while a beat that starts an ensemble waits for a clear
     - the next beat starts an ensemble if it is line 0 of a frame with tag 0,
       else the ingress seeks and discards it
   * - seeking
     - 1, except while a beat that starts an ensemble waits for a clear
     - discarded until a beat of tag 0 and line 0 follows a beat of another tag,
       which starts an ensemble
   * - running
     - as the engines allow
     - counted, checked and sent to the engines

Floorplan
---------

Engine
~~~~~~

The engine is a rectangle of 1.4 to 1. Its four macros sit in its corners, the
northern two in R0 and the southern two in MX, so that all macro pins face the
central band of logic. The ``dout_q`` flip-flops sit at each macro's pins. The
signal pins are on the south edge, between the southern macros. The engine
routes on Metal1 to Metal5, with a Metal5 and TopMetal1 grid, Metal5 straps
across the macros' Metal4 supply pins, and supply pins on TopMetal1.

The window is fenced between the northern macros, against the north edge, and
the lanes are fenced as one block under it, so that the taps reach every lane
over about the same short distance. Both fences are sized for 60% density of
their own cells. The placer puts the reference-energy unit's tap registers
between the window and the lanes, the kernel buffer to the west, and the sum
output between the lanes and the pins.

Top
~~~

The engines stand in two rows, ``u_engine0`` and ``u_engine1`` in the north and
``u_engine2`` and ``u_engine3`` mirrored in the south, so that all engine pins
face a horizontal spine between the rows. The spine holds all top logic and the
prior table, ordered from west to east as the data flows: link ingress,
the merges, normalizer, peak and fit with the table in the middle, and result
egress. Each column merge sits between the pins of its column's two engines,
and the center merge in front of the normalizer. The register file sits in the middle of the spine and is reached from
the north edge through the channel between ``u_engine0`` and ``u_engine1``,
whose pins are placed on Metal2 and Metal4. The channels between the engines of
a row are plain routing channels of at most 40 um. The top routes up to
TopMetal1, with TopMetal1 straps over the spine, Metal5 straps across the
table's supply pins and a TopMetal2 grid over the whole block, joined to the
engines' TopMetal1 pins.

The ``clk`` pin is on the west edge beside the link. The link's port flip-flops
take a short, early branch of the clock tree and are clocked apart for pin
timing, because the link budget counts from the clock pin.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - item
     - budget
     - how it is met
   * - link input and output
     - 5.65 ns outside, so 3.05 ns inside from the ``clk`` pin
     - port flip-flops within 100 um of the pins on an early clock branch,
       ``bf_ready`` from a flip-flop through one gate, which holds it low in
       test mode
   * - result stream
     - 3.9 ns each way from the mean clock arrival
     - port flip-flops at the east edge
   * - register port
     - 8.0 ns each way of 20 ns
     - one register stage in the spine, about 1 mm of wire
   * - store read
     - 6.45 ns access, 6.77 ns with 5% OCV, 0.26 ns uncertainty
     - ``dout_q`` at the macro pins, about 1.2 ns left for wire and skew after
       the scan flip-flop's setup and clock OCV
   * - prior table read
     - 5.1 ns access, 5.4 ns with OCV
     - one cycle
   * - static IR drop
     - 3% per rail
     - 1.5% in each engine and 1.5% at the top
   * - cells at synthesis, buffers aside
     - 1.5 times the plan of 41,000 an engine and 34,000 at the top
     - at 4 lanes about 31,000 an engine and 42,600 at the top, the second
       normalizer pipe included

Memory map for memory test
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - instance
     - macro
     - contents
   * - ``u_engine<e>/u_store/u_bank<m>/u_macro`` (e = 0 to 3, m = 0 to 3)
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - reference samples ``8w + 2m`` and ``8w + 2m + 1`` of engine ``e``'s
       lines, address ``{line[2:0], w[5:0]}``, 0 to 511
   * - ``u_prior_table/u_macro``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - centers, address ``8L + k div 4``, 0 to 255, byte ``k mod 4``

Each macro's BIST port is tied off (``A_BIST_EN`` at 0) and ``A_DLY`` is tied
to 1 as the macro's datasheet asks.
