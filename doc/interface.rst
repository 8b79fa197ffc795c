Interface
=========

The engine has one clock, one reset, an ingress stream from the front end, an egress stream to the block
coder and the scan ports. Everything that software or a neighbouring block can see passes through the two
streams as packets. This page defines the ports, the packets, the coefficient bank contents, the status
packet, the arithmetic, and what happens wherever two requests meet on one resource. It is written so that a
testbench can be built from it without the RTL.

Ports
-----

Every input is sampled on the rising edge of ``core_clk``. Every output comes from flip-flops, directly or
through the 2:1 multiplexer or AND gate noted below, and no output depends on an input in the same cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - The only clock, 1.1 GHz (0.909 ns) in the faster speed grade and 1.0 GHz in the slower one. It must
       run while ``core_rst_n`` is low.
   * - ``core_rst_n``
     - in
     - 1
     - Reset, active low. Synchronised inside in both directions (see `Reset`_).
   * - ``in_tdata``
     - in
     - 64
     - Ingress beat. Sample 0 in bits 15:0, sample 1 in 31:16, sample 2 in 47:32, sample 3 in 63:48.
   * - ``in_tvalid``
     - in
     - 1
     - Ingress beat valid.
   * - ``in_tlast``
     - in
     - 1
     - Last beat of an ingress packet.
   * - ``in_tready``
     - out
     - 1
     - Ingress ready. A register ANDed with the inverse of the internal reset.
   * - ``out_tdata``
     - out
     - 80
     - Egress beat. Value 0 in bits 19:0, value 1 in 39:20, value 2 in 59:40, value 3 in 79:60. A 2:1
       multiplexer of the egress buffer's two entries, selected by a register.
   * - ``out_tvalid``
     - out
     - 1
     - Egress beat valid. A register ANDed with the inverse of the internal reset.
   * - ``out_tlast``
     - out
     - 1
     - Last beat of an egress packet. The same multiplexer, ANDed with ``out_tvalid``.
   * - ``out_tready``
     - in
     - 1
     - Egress ready from the block coder.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Must be 0 in functional operation.
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs, one per chain.
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs. Tied to 0 in the RTL and driven by the chains after scan insertion.

Both streams follow AXI4-Stream. A beat transfers on a rising edge where ``tvalid`` and ``tready`` are both 1.
The engine never lowers ``out_tvalid`` or changes ``out_tdata`` or ``out_tlast`` while a beat waits for
``out_tready``. The engine expects the same of the front end on ingress. ``LANES`` is 8 in this block. The
behaviour on this page is the same cycle for cycle in both speed grades.

``in_tready`` comes from the ingress stream buffer, which holds two beats. When the decoder has to wait (a CONFIG
for a bound bank, a DATA header with no free group record, a full request queue, or a loader waiting for the
drain), the buffer still takes up to two beats before ``in_tready`` falls. Those beats are kept and acted on in
order once the wait ends.

Packets
-------

Every packet on either stream is a header beat followed by zero or more payload beats, and its last beat
carries ``tlast``. The type is in bits 3:0 of the header. Header bits not listed below are reserved, are
ignored on ingress and are 0 on egress.

Ingress packet types
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Type
     - Code
     - Header fields
     - Payload
   * - CONFIG
     - 1
     - none
     - Bank words 0, 1, 2 and on, in order, each as two beats: bits 63:0 of the word, then bits 127:64.
   * - COMMIT
     - 2
     - none
     - none. The header beat carries ``tlast``.
   * - DATA
     - 3
     - bits 11:8, pixel count P
     - P pixels of N samples each, band-interleaved by pixel, four samples a beat.
   * - STATUS
     - 4
     - bit 8, clear
     - none. The header beat carries ``tlast``.

Any other code is an unknown type.

A CONFIG packet always writes the idle bank from word 0 upward. It carries between 1 and 256 bank words, so
its payload has an even number of beats from 2 to 512.

A DATA packet carries P x N samples. Sample ``s`` of the packet is component ``s mod N`` of pixel
``s div N``, and it sits in beat ``1 + s div 4`` at position ``s mod 4``. Its payload therefore has
``ceil(P x N / 4)`` beats. Sample positions in the last beat beyond P x N are ignored. N and the bit depth B
come from the current transform. Sample bits at and above B are ignored.

Egress packet types
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Type
     - Code
     - Header fields
     - Payload
   * - RESULT
     - 3
     - bits 11:8 P, bits 21:16 N, bit 24 wrap, bit 25 short, bit 26 bank
     - P x N values in the order of the DATA packet, four values a beat, ``ceil(P x N / 4)`` beats.
   * - STATUS
     - 4
     - see `Status packet`_
     - none. The header beat carries ``tlast``.

In a RESULT packet, value positions in the last beat beyond P x N are 0. The ``wrap`` bit is 1 if any
write-back of a lane below P wrapped during this group. The ``short`` bit is 1 if the DATA packet ended
early and its missing samples were taken as 0. The ``bank`` bit names the coefficient bank that the group used.

There is one RESULT packet for each DATA packet that was accepted with a group (see `Malformed packets`_), in
the same order. A STATUS packet leaves after the RESULT packets of every DATA packet that came before its
request on ingress, and before those of every DATA packet after it.

Coefficient banks
-----------------

There are two banks of 256 words of 128 bits. At any time one is current and the other is idle. CONFIG
writes the idle bank. COMMIT makes the idle bank current, and the old current bank becomes the idle one. After
reset, bank 0 is current, and neither bank is valid.

Bank word layout
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Words
     - Contents
   * - 0
     - Descriptor: N in bits 5:0, B in bits 12:8, step count S in bits 22:16. Other bits are ignored.
   * - 1 to 24
     - Step headers, four a word. Step ``h`` is in word ``1 + h div 4`` at bits ``32 x (h mod 4) + 31`` down
       to ``32 x (h mod 4)``.
   * - 25 to 255
     - Taps, six a word, 1,386 in all. Tap ``t`` is in word ``25 + t div 6`` at bits ``21 x (t mod 6) + 20``
       down to ``21 x (t mod 6)``. Bits 127:126 are unused.

.. list-table:: Step header (32 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - target
     - Component that the step changes.
   * - 5
     - subtract
     - 1 subtracts the sum from the target, 0 adds it.
   * - 11:6
     - taps
     - Tap count of the step, 0 to 32.
   * - 27:12
     - offset
     - Signed 16-bit offset, in units of 2^-14.
   * - 31:28
     - reserved
     - Ignored.

.. list-table:: Tap (21 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - component
     - Component that the tap reads.
   * - 20:5
     - coefficient
     - Signed Q2.14, from -2.0 to 2.0 - 2^-14.

The taps of step 0 come first, then those of step 1, and so on, with no gaps. Step ``h`` owns taps
``T(h)`` to ``T(h) + taps(h) - 1``, where ``T(h)`` is the sum of the tap counts of the steps before it. The
total tap count ``T`` is the sum over all S steps.

Bank valid bit and checks
~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has a valid bit. It is cleared when a CONFIG header for that bank is accepted, and it is set at the
CONFIG's last beat only if every one of these holds:

* the payload has an even number of beats and at most 512,
* N is from 1 to 32, B from 1 to 16 and S at most 96,
* every step below S has at most 32 taps and a target below N,
* T is at most 1,386 and every tap below T has a component below N,
* the packet contains every word that the transform uses: word 0, the header words up to step S - 1, and the
  tap words up to tap T - 1.

Headers of steps at and above S, and taps at and above T, are not checked. If any check fails, the bank stays
invalid and the configuration error counter is incremented. The bank's words are written as they arrive
either way.

Transform semantics
-------------------

Values are 20-bit two's complement. A DATA sample ``u`` of bit depth B becomes the value
``(u mod 2^B) - 2^(B-1)`` (the JPEG 2000 DC level shift). The engine then applies steps 0 to S - 1 in order to
every pixel. Step ``h`` with target ``k``, taps ``(c_i, a_i)``, offset ``o`` and subtract bit ``d`` computes

``sum = o + sum_i a_i x x[c_i]`` and ``delta = floor(sum / 2^14)``,

using the values of the pixel as they stand before the step (a tap on the step's own target reads the old
value), and then ``x[k] = x[k] - delta`` if ``d`` is 1, else ``x[k] = x[k] + delta``. The exact result is
reduced to 20 bits two's complement. If the exact result lies outside -2^19 to 2^19 - 1, the step wrapped. A
step with no taps adds or subtracts ``floor(o / 2^14)``. The sum always fits in 42 bits, so no other overflow
exists.

The RESULT values are the components 0 to N - 1 of each pixel after the last step, in store order. For a
transform built from P x L x U x S factors, the relabelling P is not performed by the engine, and the output
order is the order that the reference model writes.

A step ordering that keeps the engine at full rate is given in the specification as a performance note. Any
order of steps gives correct results.

Malformed packets
-----------------

Each malformed packet adds 1 to the counter in the last column, whatever its length.

.. list-table::
   :header-rows: 1

   * - Case
     - What the engine does
     - Recorded in
   * - Unknown type
     - Discards the packet up to and including its ``tlast`` beat.
     - packet errors
   * - COMMIT or STATUS without ``tlast`` on the header
     - Discards the packet up to ``tlast``, and does not act on it.
     - packet errors
   * - COMMIT while the idle bank is not valid
     - Refuses it. The current bank stays current.
     - refused commits
   * - CONFIG that fails a check, is short or long
     - Writes the words that arrive, leaves the bank invalid, and discards beats after word 255 up to
       ``tlast``.
     - configuration errors
   * - DATA with P of 0 or above ``LANES``
     - Discards the packet up to ``tlast``. No RESULT.
     - packet errors
   * - DATA while the current bank is not valid
     - Discards the packet up to ``tlast``. No RESULT.
     - packet errors
   * - DATA that ends before P x N samples
     - Takes the missing samples as 0 (after the level shift), runs the group, and sets ``short`` in its RESULT
       header.
     - packet errors
   * - DATA with beats after the last needed one
     - Discards the extra beats up to ``tlast``. The group runs normally.
     - packet errors

Status packet
-------------

A STATUS request takes a snapshot of every field but ``wrap`` when the decoder accepts its header, so it
includes the effect of every ingress packet before the request. Its status packet joins the same queue as the
groups and leaves after the RESULT of every earlier DATA packet. The sticky wrap flag is read when the status
packet leaves, after the wrap bits of all those groups have been merged into it, and before any later group's
bit is merged.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - type
     - 4
   * - 4
     - wrap
     - Sticky wrap flag. Set when a RESULT packet with its ``wrap`` bit leaves.
   * - 5
     - current
     - The current bank.
   * - 6
     - valid0
     - Bank 0 valid.
   * - 7
     - valid1
     - Bank 1 valid.
   * - 23:8
     - groups
     - DATA packets accepted with a group since reset, modulo 2^16.
   * - 31:24
     - packet errors
     - Saturating at 255.
   * - 39:32
     - configuration errors
     - Saturating at 255.
   * - 47:40
     - refused commits
     - Saturating at 255.
   * - 79:48
     - reserved
     - 0 in release 1.2. Release 1.3 uses bits 55:48, as below.

If the request's ``clear`` bit is 1, the three error counters are cleared right after the snapshot is taken,
and the sticky wrap flag is cleared right after it is read for this packet. ``groups`` is never cleared except
by reset.

Status beat of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 counts the groups that wrapped. Bits 47:0 are as in release 1.2; bits 79:48 become:

.. list-table::
   :header-rows: 1

   * - Bits
     - Release 1.2
     - Release 1.3
   * - 55:48
     - reserved, 0
     - ``wraps``: the number of RESULT packets that left with their ``wrap`` bit set since reset or the last
       clear, saturating at 255.
   * - 79:56
     - reserved, 0
     - reserved, 0

``wraps`` is read and cleared exactly as the sticky wrap flag is:

* Read point. ``wraps`` is read when the status packet leaves, after the RESULT of every earlier DATA packet
  has left and been counted, and before any later RESULT is counted. Back-to-back STATUS requests with no
  RESULT between them read the same value, unless the first one clears it.
* Clear. If the request's ``clear`` bit is 1, ``wraps`` is cleared right after it is read for this packet,
  together with the sticky wrap flag. A wrapped RESULT that leaves after a clearing status packet is counted
  from 0, so a STATUS after it reads 1.
* Saturation. The count stops at 255 and stays there, however many more groups wrap, until a clear or a
  reset.
* Reset. Reset sets ``wraps`` to 0, as it sets the sticky flag to 0, also while the stream buffers' clocks
  are gated.

The sticky wrap flag (bit 4) is 1 exactly when ``wraps`` is not 0. Release 1.3 changes no port, packet
length, header or other field.

Ordering and contention
-----------------------

Each case below is a place where two requests meet on one address or resource.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Tap read and write-back on one vector store address
     - Never on one edge. A read of a component that a step is writing issues so that the store samples the
       read address on the edge after the write. The read returns the new value.
   * - A step's tap on its own target
     - Reads the value from before the step, with no wait.
   * - Loader and drain on one vector store
     - The loader writes a pixel of lane pair q only after the drain has read both pixels of pair q of the
       previous group in that store, or when that group left pair q empty. Results never get overwritten.
   * - Last write-backs of a group and the load of the next group
     - Each group uses its own store of every pair. A store passes to drain and load only after it has sampled
       the last write of its group.
   * - CONFIG and groups that are bound to the idle bank
     - The CONFIG header waits in the ingress buffer, and ``in_tready`` falls, until those groups have fetched
       their last tap word. No word of a bound bank is changed.
   * - CONFIG or COMMIT and a group being loaded, run or drained
     - The group keeps N, B, P and the bank that were current when its DATA header was accepted.
   * - Config write and tap fetch on a bank port
     - Never on one bank: the config port writes only the idle, unbound bank.
   * - STATUS and RESULT packets
     - Leave in the order of their requests on ingress.
   * - COMMIT and a later DATA header
     - The DATA header after a COMMIT uses the new current bank.
   * - ``out_tready`` low during a RESULT
     - The engine holds the beat and the drain stops. The group that is computing goes on. A later DATA
       packet is loaded until the loader reaches a lane pair whose previous results in that store have not
       been read, and ``in_tready`` stays 0 from then until the drain reads them.

Reset
-----

``core_rst_n`` passes through two flip-flops clocked by ``core_clk``, without an asynchronous clear, so the
internal reset asserts and releases on clock edges only, two edges after ``core_rst_n`` changes. The clock must
run while ``core_rst_n`` is low, for at least four cycles. While the internal reset is asserted,
``in_tready`` and ``out_tvalid`` are 0, so no beat transfers on either stream. In the first cycle after the
internal reset ends, ``in_tready`` is 1 and a beat offered then is accepted.

A reset abandons every packet in flight on both streams. The front end and the block coder are reset by the
same ``core_rst_n`` and restart their packet framing, so the first beat on each stream after reset is a
header. Reset clears the bank valid bits, the counters, the sticky flag, the group queue and both streams. It
does not clear the bank or vector store contents.

Scan
----

In shift mode ``scan_en`` is 1 and ``core_clk`` runs at 100 MHz. Eight chains run from ``scan_in[k]`` to
``scan_out[k]``. Every register is on a chain except the two flip-flops of the reset synchroniser. The scan
flip-flops have an inverting output, so each chain passes data inverted or not according to its count of
inverting stages, which the chain order file of the layout gives. The macros are not on the chains. Shift
leaves every register undefined, so reset the block before functional operation.
