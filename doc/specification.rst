Specification
=============

The engine applies a reversible multi-component transform of JPEG 2000 Part 2 to groups of pixel vectors. A
group holds up to ``LANES`` pixels of up to 32 components each, and ``LANES`` is 8 in this block. Each lane keeps
one pixel vector in a vector store, and all lanes run the same list of ladder steps in lockstep, one tap a cycle.
The block sits between the front end on the west and the block coder on the east, runs on the single clock
``core_clk``, and is hardened flat on ASAP7. One layout serves two speed grades, 1.1 GHz and 1.0 GHz (see
`Speed grades`_).

The ports, packets, bank fields, status packet and arithmetic are defined on the :doc:`interface` page. This
page describes how the engine meets that contract and how the block is built.

Normal operation
----------------

The front end first sends a CONFIG packet, which writes a transform into the idle coefficient bank, and then a
COMMIT, which makes that bank current. From then on, each DATA packet carries one group of 1 to 8 pixels. The
ingress unit applies the DC level shift to each sample and loads pixel ``p`` into the vector store of lane
``p``, in that lane's half of each word. When a group is loaded, the sequencer walks through the steps of the
current transform and issues one store read a cycle to every lane at once. Each lane multiplies the value it
reads by the coefficient that all lanes share, accumulates the products of a step, and writes the rounded sum
back into its target component. When the last step is done, the egress unit drains the stores and sends one
RESULT packet, with the values in the order of the DATA packet.

Each lane pair has two vector stores. While one group computes in one store of every pair, the previous group
drains from the other store and the next group is loaded behind it. A sustained stream of DATA packets therefore
keeps the lanes busy, and loading and draining add no time to a group.

A transform is a list of up to 96 ladder steps with up to 1,386 taps in all. This covers the reversible KLT
written as triangular factors, and the spectral 5/3 lifting of the reference document "Design of Intellectual
Property Core for High-Performance Image Lossless Compression", section 2.3, equations 3 to 6, with its floor
rounding and with the symmetric extension folded into the taps. A full 32-component KLT on one group takes at
most 1,150 cycles, which is 0.22 samples a cycle at eight lanes and scales with the lane count.

A new CONFIG can be sent while groups run, because it only writes the idle bank. STATUS requests may be mixed
into the stream at any point, and their packets leave in request order among the RESULT packets.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit (module)
     - Job
   * - ``mct_ingress``
     - Ingress stream buffer, packet decoder, DC level shift (subtract 2^(B-1)), assembly of bank words from
       beat pairs, and the loader with its store address, lane mask and copies of the group counts.
   * - ``mct_coef_bank`` x 2
     - Wrapper of one ``fakeram_256x128`` with its port multiplexer, which selects the configuration write or the
       tap fetch.
   * - ``mct_tap_fetch``
     - Reads the descriptor, the step headers and the tap words of the group's bank into a prefetch FIFO, and
       unpacks six taps from each word.
   * - ``mct_sequencer``
     - Issues one slot a cycle, keeps the read-after-write scoreboard of 32 pending bits, and turns over groups
       and banks.
   * - ``mct_broadcast``
     - Registered copies of the issued slot (component index, coefficient, first and last flags, step fields),
       one copy for each lane pair.
   * - ``mct_lane`` x ``LANES``
     - Operand register, 20 x 16 signed multiplier in two stages (``mct_multiplier``), 42-bit accumulator built
       on ``mct_prefix_adder``, and write-back with the wrap flag.
   * - ``mct_vector_store`` x 2 for each lane pair
     - Wrapper of one ``fakeregfile_32x46`` with the multiplexers that give it its working, drain or load role.
   * - ``mct_egress``
     - Drain addresses, RESULT and STATUS packets, egress stream buffer.
   * - ``mct_skid_buffer``
     - Stream buffer of two entries, used on both streams (see `Stream buffers`_).
   * - ``mct_clock_gate``, ``mct_reset_sync``
     - Wrappers of the ICG cell and of the reset synchroniser.

Slot pipeline
-------------

The sequencer turns each step into slots. A slot is one read of the working store in every lane. A step issues
one slot for each of its taps and then one slot for its target. The sequencer issues at most one slot a cycle and
is the only unit that waits. The lanes have no stall input, and every stage after the issue carries a valid bit.

The edges in the table count from the edge on which the slot is issued.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Stage
     - Edge
     - Action
   * - I
     - 0
     - The sequencer registers the slot: component index, coefficient, first and last flags, target flag, store
       select and step fields.
   * - B
     - 1
     - Each lane pair tile registers its broadcast copy of the slot.
   * - R
     - 2
     - The slot's store samples the read address from the tile's copy.
   * - O
     - 3
     - The store data (218 ps clock to output) is registered as the lane operand.
   * - M1
     - 4
     - Radix-4 Booth partial products, compressed to carry-save form and registered.
   * - M2
     - 5
     - Carry-propagate add. The product is registered.
   * - A
     - 6
     - ``acc <= (first ? offset : acc) + product``, a one-cycle loop.
   * - W
     - 7
     - On the target slot, ``x_t +/- acc[41:14]`` is wrapped to 20 bits and registered with the wrap flag.
   * - S
     - 8
     - The result is written into the slot's store. Both lanes of a pair are written in one write.

The target slot reads the target value ``x_t`` and carries it through registers at M1, M2 and A (60 flip-flops
in each lane) until it meets the finished sum at W. Each step's target therefore travels with its own slot, and
consecutive steps never share a held value. Because the target slot is the last slot of its step, a tap on the
step's own target reads the value from before the step, as the transform requires, and never waits. A step with
no taps issues only its target slot and adds ``floor(offset / 2^14)``.

Every slot also carries the store select of its group to stages R and S. The last write-backs of a group
therefore land in that group's store, even when the next group has already started reading the other store.

Write-back latency
~~~~~~~~~~~~~~~~~~

The specification's limit is 6 cycles from a step's last product to the cycle in which the next step can read
the result. The latency follows from the stage table, counting edges from the issue of the step's target slot:

#. The last tap of the step issues one cycle earlier, at edge -1.
#. Its product is registered at M2, five edges after its issue, at edge 4. This is the step's last product.
#. The accumulator adds it at edge 5. The target slot passes A at edge 6 and registers the result at W, edge 7.
#. The target slot writes the result into the store at S, edge 8.
#. The scoreboard marks the target component pending when the target slot issues, and releases it so that a
   slot that reads the component issues 7 cycles after the target slot, at edge 7. That slot's store samples
   the read address at its stage R, edge 9, which is the edge after the write, and returns the new value.

The result is readable 9 - 4 = 5 cycles after the last product, against the limit of 6. A read and a write of
one store address never fall on the same edge, because the macro leaves the result of that case undefined. A
dependent slot waits at most 6 cycles, which is the stall charged in the throughput budget.

Accumulator width
~~~~~~~~~~~~~~~~~

A value is 20 bits and a coefficient 16 bits, both signed, so each product fits in 36 bits. A step adds at most
32 products and the offset, 33 terms in all, and a sum of 33 terms needs ceil(log2 33) = 6 bits more than its
widest term. The accumulator is therefore 42 bits wide and cannot overflow. The write-back takes bits 41:14, which
is ``floor(sum / 2^14)`` exactly, so the rounding costs no logic. A CONFIG that lists a step with more than 32
taps leaves its bank invalid, which keeps this bound true.

The accumulate loop is a 42-bit parallel-prefix add of the registered product, with the clear multiplexer ahead
of it. It closes in one cycle without a multicycle or false-path exception.

Coefficient banks
-----------------

The two banks are ping-pong copies of one ``fakeram_256x128`` each. One is current and serves the tap fetch, and
the other is idle and takes CONFIG writes. Each bank holds one transform. The :doc:`interface` page gives every
field, and the layout is summarised here.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Words
     - Contents
   * - 0
     - Descriptor (N, B, step count).
   * - 1 to 24
     - Step headers of 32 bits, four a word, so 96 steps at most.
   * - 25 to 255
     - Taps of 21 bits (component 5 bits, coefficient 16 bits), six a word, packed without gaps across steps.

Six taps take 126 of a word's 128 bits. The 231 tap words from 25 to 255 hold 231 x 6 = 1,386 taps, which is
the tap capacity of a transform. When word 0 is written, the descriptor fields are also captured in registers,
so the loader never reads a bank.

The bank port is read once a cycle and each tap word gives six taps, while the sequencer uses at most one tap a
cycle. The fetch unit therefore has spare read cycles for header words and keeps the prefetch FIFO ahead of the
sequencer.

A group is bound to the bank that was current when its DATA header was accepted. A CONFIG waits at its header in
the ingress buffer, and ``in_tready`` falls, until every group bound to the idle bank has fetched its last tap word. The bank valid
bit and the checks that CONFIG must pass are given on the :doc:`interface` page.

Throughput
----------

The specification's limit is 1,150 cycles for a full 32-component KLT on one group. The KLT is factored as
P x L x U x S. L and U are unit triangular with 31 off-diagonal rows each, holding 1 + 2 + ... + 31 = 496 taps
each, and S is a single step with 31 taps. That gives 31 + 31 + 1 = 63 steps and 496 + 496 + 31 = 1,023 taps.
The permutation P is a relabelling, not a ladder step. The results leave in store order, and the
:doc:`interface` page defines the output order of a KLT accordingly.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Cycles
   * - Tap slots, one for each tap
     - 1,023
   * - Target slots, one for each step
     - 63
   * - Pipeline fill and drain, stages I to S
     - 9
   * - Descriptor fetch
     - 3
   * - Read-after-write stall at each of the two factor boundaries, at most 6 each
     - 12
   * - Total
     - 1,110

The group takes about 1,110 cycles against the limit of 1,150, a margin of 40 cycles (3.5%). One bubble in
every step would cost 63 cycles and miss the limit. The budget holds only if steps follow each other without a
bubble, the fetch unit prefetches header and tap words, and the transform is written in the order below.

Loading and draining each move one sample a cycle, which is 8 x 32 = 256 cycles a group at eight lanes. Both
run on the other store of each pair while the group computes, so they stay well inside the 1,110 cycles.

Performance note on step order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For full rate, order the steps of each factor so that no step reads a component written earlier in the same
factor. Run L from the bottom row up and U from the top row down. Among a step's taps, list the component written
most recently last, so that its read issues as late as possible. Stalls then occur only at the two factor
boundaries. The reference model writes its transforms in this order. Any other order gives the same results,
because the scoreboard holds every dependent read until the write-back, but it runs slower.

Vector stores
-------------

Each lane pair owns two ``fakeregfile_32x46`` stores. Word ``c`` of a store holds component ``c`` of both lanes,
the even lane in bits 19:0 and the odd lane in bits 39:20. Bits 45:40 are unused and masked on write.

At any time one store of a pair is working for the group that computes, and the other store drains the previous
group and is loaded with the next. Groups alternate between the two stores of every pair. A store passes from
working to drain and load only after it has sampled the last write of its group.

Loading and draining share a store, and they are interlocked by lane pair rather than by sample count. The loader
writes a pixel of pair ``q`` only after the drain has read both pixels of pair ``q``, or when the previous group
left pair ``q`` empty. Groups of different N therefore never overwrite results that wait to drain, and a read and
a write never meet on one word in one cycle.

The loader sits at the west edge and takes this decision, and the decision whether a group record is free, from
counts that other units keep. The sequencer counts the groups whose last write has reached their store, and the
egress unit at the east edge counts the groups drained, the lane pairs drained of the group that is draining,
and the groups retired. The loader keeps a copy of each of these four counts. A copy loads the count's next
value on each edge and holds the same value as the count in all cycles, and the decisions read only registers of
the ingress unit. Only the next-value logic of the counts crosses the die, and it ends at the copy flip-flops.

In release 1.0 the loader read the counts themselves, and one path ran from the egress drain count across the
die, through the turnover decision, into the load enables of the ingress buffer. That path does not fit the
0.909 ns period (row G6 of the :doc:`design_review`). Taking the decision a cycle later from registered counts
would also shorten it, but ``in_tready`` would then rise a cycle late whenever the loader waits on the drain.

Lanes at or above the group's P compute on whatever their stores hold, but they never set the wrap flag and are
not drained. If ``out_tready`` stays low, the drain stops while the computing group finishes. The next group is
loaded until the loader reaches a lane pair whose results have not been read, and ``in_tready`` then stays low.

Group records
-------------

When a DATA header is accepted, a group record is latched with N, B, P, the bank and the store select. The
loader, the sequencer and the egress unit read only this record, never the descriptor registers of a bank. A
CONFIG or COMMIT that follows cannot change a group that is loading, computing or draining.

Each group carries its own wrap bit, which is merged into the sticky flag when its RESULT packet leaves. A STATUS
request joins the same queue as the groups. Its counters are taken when the request is accepted, and its packet
leaves after the RESULT of every earlier DATA packet.

Stream buffers
--------------

Each stream passes through a buffer of two entries (``mct_skid_buffer``), on ingress between the pins and the
decoder and on egress between the packer and the pins. A push writes the entry under the write pointer, a pop
frees the entry under the read pointer, and each entry has a valid bit. The data registers of an entry load only
on a push while the write pointer selects that entry, and the stream's clock gate clocks them only in cycles with
a push. The oldest entry leaves through a 2:1 multiplexer selected by the read pointer. ``in_tready`` is a
register that is 1 while an entry is free, and ``out_tvalid`` a register that is 1 while an entry holds a beat.
Both are ANDed with the inverse of the internal reset.

The side that pops (``out_tready`` on egress, the decoder and loader on ingress) therefore reaches only the read
pointer, the valid bits and the two flow-control registers, and no data enable. This removes two paths that do
not fit the 0.909 ns period. On egress, ``out_tready`` enters with 500 ps of its cycle used outside, and in the
skid buffer of release 1.0 it steered the enables of the 81 registers behind ``out_tdata`` and ``out_tlast``. On
ingress, the pop decision drove the load enables of the data registers at the end of the turnover path (see
`Vector stores`_). Rows G1, G5 and G6 of the :doc:`design_review` give the cases.

When its output stalls, the buffer takes up to two beats, holds them in order, and lowers its ready output only
when both entries hold a beat, as the skid buffer of release 1.0 did. The ports therefore behave the same cycle
for cycle.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 22 16 40

   * - Macro
     - Count
     - Size (um)
     - Use
   * - ``fakeram_256x128``
     - 2
     - 16.72 x 84.0
     - Coefficient banks, one current and one idle.
   * - ``fakeregfile_32x46``
     - 2 x ceil(``LANES`` / 2), which is 8 at seven or eight lanes and 6 at six
     - 6.08 x 16.8
     - Vector stores, two for each lane pair.

The macros have their pins on one edge, on M4, and block M1 to M4. Their views are abstracts with typical timing
only, so they are timed with a 10% derate, and their power figures are estimates.

Clocking
--------

``core_clk`` enters at the southwest corner, where the chip clock spine ends. A buffered trunk on M6 and M7
carries it to the centre of the core, and a balanced tree starts there. The port registers on the west and east
edges are then at the same distance from the root and stay near the mean arrival. Every clock net that reaches
no register clock pin (the trunk, the upper tree levels and the memory clock nets) is routed on M6 and M7 with
double spacing (0.064 um), and the leaf nets use M2 to M7. The wires keep the minimum width of 0.032 um, because
the width table of M6 and M7 allows nothing between that and 0.16 um, which would take five tracks.

Every leaf group has the same number of stages below the trunk taps. A branch without a clock gate gets a
matched buffer in its place, so gated and ungated registers of one tile arrive together, and every gated net is
listed for the tree builder. The macro clock pins are on the register tree, not on a tree of their own. Each
memory takes a buffer one level above the register leaf buffers, a copy of the nearest parent buffer, so the
memories are clocked about one buffer stage ahead of the registers around them. Every memory input has a hold
time of 50 ps in the memories' views, which the constraints judge as 55 ps (see `Timing plan`_), and the
earlier clock meets most of it without delay cells, while the read data, which leaves the memory 218 ps after
its clock, still has ample setup margin.

Insertion delay is at most 350 ps and skew at most 80 ps, over every register and macro clock pin at every
corner, in both speed grades. The flip-flops and the clock buffers are LVT. On the layout of release 1.2 (run
r19) the insertion delay is 279.7 ps at SS, 209.7 ps at TT and 171.2 ps at FF, with 42.8, 35.3 and 31.4 ps of
skew.

The clock gates are instances of ``mct_clock_gate``, an ICG cell with its test enable on ``scan_en``. There is
one for the pipeline of each lane pair, one for the configuration and descriptor registers, and one for the
data registers of each stream buffer. The pointers and valid bits of the stream buffers are on the ungated
clock.

Reset
-----

``core_rst_n`` passes through two plain flip-flops clocked by ``core_clk`` in ``mct_reset_sync``. The internal
reset therefore asserts and releases on clock edges only, two edges after ``core_rst_n`` changes. Registers
behind the synchroniser use the internal reset synchronously, because no ASAP7 scan flip-flop has an asynchronous
clear.

``in_tready`` and ``out_tvalid`` are each a register ANDed with the inverse of the internal reset. Both are 0
while the internal reset is asserted, and both change only after an edge of ``core_clk``. The internal reset is
also ORed into the enable of the lane pair and configuration clock gates, so that registers behind a closed gate
are reset too. The stream buffers' gates take no reset term, because they clock only data registers, which have
no reset and are read only under a valid bit. The clock must run while ``core_rst_n`` is low, for at least four
cycles.

The synchroniser does not assert asynchronously. An asynchronous assertion would drop ``in_tready`` and
``out_tvalid`` between clock edges while the front end and the block coder still run on the clock, so a beat
could be withdrawn in the middle of a cycle.

A reset abandons every packet in flight on both streams, including beats that transfer on the two edges before
the internal reset asserts. The front end and the block coder share ``core_rst_n`` and restart their packet
framing, so the first beat on each stream after reset is a header. Reset clears the bank valid bits, the
counters, the sticky flag, the group queue and both streams, and leaves the contents of the banks and the vector
stores as they are.

Scan
----

Full scan uses eight chains balanced within 10%, shifted at 100 MHz with ``scan_en`` at 1. After floorplan, the
project's own Tcl swaps the flip-flops to ``SDFHx1``, and after global placement it stitches the chains by
location. ``SDFHx1`` has only an inverting output (QN), so a chain passes data inverted or not according to its
count of inverting stages. The shift test takes that count from the chain order that the flow writes.

Once the clock tree is built, each chain keeps its flip-flops but is put in a new order. Its flip-flops are cut
into bands of 4 ps of clock arrival at the fast corner (``SCAN_ARRIVAL_BAND``), the bands follow one another from
the latest arrival to the earliest, and each band is walked from the flip-flop nearest the last one placed. A
link inside a band runs to a clock at most 4 ps later, which a direct link absorbs, because direct links between
flip-flops of one leaf net keep 15 to 18 ps of hold slack at FF (run r17). A link between bands runs to an
earlier clock. Shift therefore needs no hold buffers on the links, and the 10 ns shift period covers the longer
links between bands.

In release 1.1 the chains were walked one leaf net after another in order of arrival, so consecutive leaf nets
could lie anywhere in the chain's strip and links crossed the die. Walking a band as a whole keeps each link
beside its flip-flops.

The two flip-flops of the reset synchroniser are the only registers left off the chains, so ``core_rst_n``
reaches the internal reset through the same two stages in every mode. The macros are not on the chains. Because
every clock gate has its test enable on ``scan_en``, every gated register shifts.

Floorplan
---------

The core is a rectangle of 1.6:1, wider east-west, at a starting utilization of 54%. The outline follows from the
first area estimate:

#. About 40,000 synthesised cells of 0.12 um2 on average take 4,800 um2.
#. The macros take 2 x 16.72 x 84.0 + 8 x 6.08 x 16.8 = 2,809 + 817 = 3,626 um2.
#. At 54%, the 8,426 um2 need a core of 8,426 / 0.54 = 15,600 um2.
#. At 1.6:1 the height is sqrt(15,600 / 1.6) = 99 um and the width 158 um, so the core is near 160 x 100 um.

The outline is fixed from the first full synthesis at RTL freeze. Because its height follows from the area, it
can fall to about 94 um at six lanes. The floor is set by the banks, which are 84.0 um tall and stand flush with
the north edge with a 2 um halo below them, so the core must be at least 86 um high. The clock trunk and the
loader bus cross the banks on M5 to M7, which the macros leave free, so no channel is needed under the banks.

RTL freeze
~~~~~~~~~~

The RTL is frozen at ``LANES`` = 8, which is the count that came nearest the first estimate of 48,000 placed
cells. After the first full synthesis the planned size was corrected to about 38,000 placed cells.

After the freeze, an RTL change needs a reason from a report, a review or a failing test. The outline below
comes from the synthesis of run r02 and the floorplan stage that follows it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesised standard cells
     - 33,122 cells, 4,462.3 um2
   * - Macros
     - 2 x ``fakeram_256x128`` and 8 x ``fakeregfile_32x46``, 3,626.1 um2
   * - Starting utilization
     - 54.1%
   * - Core
     - 154.656 x 96.660 um, 14,949.0 um2, aspect 1.600
   * - Die
     - 156.816 x 98.820 um, 15,496.6 um2

The core is 96.66 um high, above the floor of 86 um, and the cell count is below the estimate because the
synthesised cells are fewer than the 40,000 assumed.

From the freeze on, the core and die above and the macro columns (see below) are inputs of the floorplan
stage, and a later netlist keeps the outline, the pins and the macro sites that the chip floorplan was drawn
around. The stage reports the utilization that the current netlist starts at and stops when it exceeds 60%.
The bound follows from the placement density of 0.62 over the 11,323 um2 left free by the macros: scan, the
clock tree and repair grew the cell area by 17% in run r04, and a netlist that starts at 60% (5,343 um2 of
cells) still fits after 24% growth (6,625 um2, 58.5% of the free area).

Scan, the clock tree, repair and about 5,000 hold buffers brought the placed count to 37,871 in run r07. With
the scan chains ordered by clock leaf and the memories clocked one level up, run r11 needed 2,294 hold buffers
and placed 35,197 cells. The 1.1 GHz layout of run r17 placed 37,756 cells, of which 4,790 were hold buffers,
and that of release 1.2 (run r19) places 33,846, of which 888 are hold buffers (see `Hold repair`_).

::

    north
    +--------+--------+--------+--------+-------------------+-------------------+--------+
    |        | bank 0 | tap    | bank 1 | VS |              | VS |              |        |
    |ingress | FN     | fetch  | N      | VS | pair 3 lanes | VS | pair 2 lanes |        |
    |decoder | pins   | seq.   | pins   +----+--------------+----+--------------+ egress |
    |level   | east   | bank   | west   | VS |              | VS |              | drain  |
    |shift   |        | muxes  |        | VS | pair 1 lanes | VS | pair 0 lanes | packer |
    |loader  +--------+        +--------+    |              |    |              |        |
    |        | clock trunk and loader bus over the banks on M5 to M7            |        |
    +--------+------------------------------------------------------------------+--------+
    core_clk at the southwest corner, in_* on the west edge, out_* on the east edge

Macros are placed in N or FN orientation only, because their pins lie on one edge, by a script that finds them
by master name. The banks stand flush with the north edge and face the fetch column between them. Each lane
pair tile has its two vector stores stacked on its west side with their pins facing east into the pair's lanes,
so the store-to-operand and write-back paths stay inside the tile. The loader bus (sample, address, lane mask)
runs east over the banks to a register stage at the array, and the drain data runs east to the egress column.

The script places the macros by columns across the core: the ingress column west of bank 0, the fetch column
between the banks, the lane array of four tiles in two rows, and the egress column on the east edge. In release
1.0 it sized the columns from the logic areas of the netlist that it placed. Any change to the RTL or to
synthesis would then have moved the macros and the tile fences, and with them the abstract. The columns are now
frozen with the outline. They were measured on the freeze synthesis, with the logic at 47% of the free area, and
``flow/config.mk`` gives them.

.. list-table::
   :header-rows: 1

   * - Column
     - Setting
     - Value (um)
   * - West edge of the lane array, from the die origin
     - ``MACRO_ARRAY_WEST``
     - 59.700
   * - Width of the lane array
     - ``MACRO_ARRAY_WIDTH``
     - 87.515
   * - Ingress column, west of bank 0
     - ``MACRO_INGRESS_COLUMN``
     - 10.449
   * - Egress column, the core east of the lane array
     -
     - 8.521

The fetch column takes the width left between the banks. The script still prints the columns that the current
netlist would ask for, which shows you how far a netlist has moved from the frozen ones.

Every macro has a routing halo of about 2 um. The tap cell script must leave a tap cell within 30 um of every
cell, including rows cut short beside a macro.

The pins follow the data flow. The ingress ports are on the west edge and ``core_rst_n`` at its south end, the
egress ports are on the east edge, ``scan_en`` and ``scan_in`` are on the west half of the south edge, and
``scan_out`` is on its east half.

Power
-----

The standard-cell rails are on M1 and M2. Straps on M5, M6 and M7 are added only where they are needed to stack
vias up to a mesh on M8 and M9, and the block's supply pins are on M9. Signals are routed on M2 to M7.

The static drop must be at most 3% on each rail. The analysis takes 4 mW for each bank and 1.5 mW for each
vector store at 1 GHz, 20 mW for the ten macros, and the cell power of the workload run of the testbench. At
1.1 GHz the macro figures scale with the clock to 4.4 mW for each bank and 1.65 mW for each store, 22 mW for
the ten macros. The grid is the same in both grades, and its static drop in run r19 is 1.39% at 1.0 GHz and
1.52% at 1.1 GHz.
These macro figures are estimates, because the SRAM views are abstracts with typical data only, and every power
and drop figure that rests on them is marked as an estimate.

Timing plan
-----------

The block is timed in the functional mode at SS, 0.63 V, 100 C, for setup and hold, with 5% OCV on cells and nets,
and for hold also at FF. The functional period is 0.909 ns in the 1.1 GHz grade and 1.000 ns in the 1.0 GHz
grade. The macros take a 10% derate, because their views are typical only. It applies to their delays and to
their setup and hold checks, each toward the harder side, so the 50 ps hold time of a memory input is judged as
55 ps and its setup time grows by 10% too. Setup uncertainty is 30 ps and hold uncertainty 8 ps. Scan shift is
timed at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Path
     - Plan
   * - Accumulate loop
     - 42-bit parallel-prefix adder with the clear multiplexer ahead of it, inside one lane. Each lane's loop is
       its own path group, with no exception.
   * - Multiplier
     - Radix-4 Booth in two stages of about 600 ps each at SS.
   * - Store read to operand
     - Macro clock to output of 218 ps, 240 ps with the 10% derate, then one role multiplexer and a short wire
       inside the tile.
   * - Broadcast
     - One register stage from the sequencer to each tile. Synthesis keeps the copies apart.
   * - Issue
     - The scoreboard lookup of the next slot's component is done ahead of the issue register.
   * - Ports
     - Registered inside, with stream buffers of two entries. ``out_tready`` and the loader's pop reach only
       pointer and valid flip-flops (see `Stream buffers`_).

The port budgets are absolute. The ingress interface has 400 ps outside the block and the egress interface
500 ps, in both directions and in both grades, counted from the mean clock arrival at the block's registers. The
time left inside the block after the 30 ps of setup uncertainty therefore falls with the period.

.. list-table::
   :header-rows: 1
   :widths: 16 36 12 18 18

   * - Interface
     - Ports
     - Outside (ps)
     - Inside at 1.000 ns (ps)
     - Inside at 0.909 ns (ps)
   * - Ingress, west edge
     - ``in_tdata``, ``in_tvalid``, ``in_tlast`` in, ``in_tready`` out
     - 400
     - 1,000 - 400 - 30 = 570
     - 909 - 400 - 30 = 479
   * - Egress, east edge
     - ``out_tdata``, ``out_tvalid``, ``out_tlast`` out, ``out_tready`` in
     - 500
     - 1,000 - 500 - 30 = 470
     - 909 - 500 - 30 = 379

The budget follows the interface, not the direction. ``out_tready`` is an input and has the egress budget, and
``in_tready`` is an output and has the ingress budget.

At 0.909 ns each path has 91 ps less. The clock to output and setup time of a macro do not scale with the
clock, so a path from or to a macro loses the full 91 ps from the logic and wire around the macro. The
accumulate loop had the largest margin at 1.0 GHz, and at 0.909 ns its worst lane keeps 378.6 ps of setup slack
at SS in run r19.

No multicycle or false path is set inside ``core_clk``. Synthesis does not use the stock adder map for the
accumulator and product adders. SLVT cells make up at most 28% of the cells, and LVT is not restricted.

Hold repair
-----------

Hold is repaired three times, each time on a better estimate of the wires: by the tree stage on placement
estimates, by the global-route stage on global-route estimates, and by the ECO stage on the extracted routed
database. Each stage repairs every endpoint to a target beyond the sign-off check, which already holds the 8 ps
hold uncertainty, 5% OCV and the memories' 55 ps. The target covers only what moves between the stage's view and
the sign-off extraction, so it follows from that movement.

The movement was measured per endpoint at FF on the databases of run r17 (``make hold-stages``,
``runs/r17_hold_stages.txt``), on endpoints whose worst path gained no cell after the stage. The figures below
count the endpoints below 25 ps at the earlier view, on which a target acts. Endpoints far above the target move
further but need no repair.

.. list-table:: Loss of hold slack at FF per endpoint in r17, worst and 99th percentile (ps)
   :header-rows: 1

   * - From
     - To
     - Functional
     - Scan link
     - Memory input
   * - Tree stage
     - Global route
     - 5.5, 2.9
     - 4.9, 1.5
     - 3.0, 1.4
   * - Global route
     - Detailed route, extracted
     - 4.7, 3.4
     - 8.7, 2.8
     - 6.2, 5.1
   * - Detailed route
     - Final stage
     - 0.0
     - 0.0
     - 0.0
   * - Final stage
     - ECO stage, every signal net routed again
     - 4.1, 3.8
     - 6.8, 1.6
     - 7.4, 4.3

Input ports are not in the table, because none of their endpoints was below 25 ps at any stage. The flow's
extraction equals the sign-off's (11.65 ps at FF on both in r17), so the final stage's slack is the sign-off
slack of a database that the ECO stage leaves alone.

.. list-table:: Hold targets beyond the sign-off check
   :header-rows: 1

   * - Stage
     - Setting in ``flow/config.mk``
     - Target
     - Reason
   * - Tree
     - ``HOLD_MARGIN_TREE``
     - 9 ps
     - The global-route stage repairs again on better estimates, so the tree stage takes its target
   * - Global route
     - ``HOLD_MARGIN_ROUTE``
     - 9 ps
     - The worst loss to extraction is 8.7 ps, on a scan link, and the rest is the allowance
   * - ECO
     - ``HOLD_MARGIN_ECO``
     - 8 ps
     - The worst loss of a full reroute is 7.4 ps, on a memory input. The stage now routes again only the nets
       that changed or run over a new cell, so an endpoint that it leaves alone keeps its extracted slack

In release 1.1 every stage repaired to 15 ps and the ECO stage to 18 ps, because release 1.1 kept release 1.0's
12.8 ps of hold at FF. That floor was a figure of release 1.0, not a requirement. Direct scan links stood at 15 to
18 ps at FF, so the ECO stage buffered 2,895 of them.

The ECO stage routes again the nets whose pins, cells or places the repair changed, and every net with a wire or
via on M1 to M3 over the outline of a new or changed cell, widened by one M2 pitch. Every other net keeps its
routed wire, and so the delays that the repair saw. Any net that the router names in a violation, or whose pin
it finds without an access point, is routed again from scratch, and the stage fails on any violation left. In
release 1.1 the stage routed every signal net again, which took r17's hold at FF from the repaired 18 ps to
11.7 ps and its setup at SS from +38.8 to +24.6 ps.

The same measurement on run r18 (``runs/r18_hold_stages.txt``) confirms the ECO stage's change. Near the target,
the endpoints that it left alone lost at most 0.8 ps from the final stage to the sign-off extraction (0.1 ps at
the 99th percentile), against 7.4 ps in r17. From global route to extraction the worst near loss was 6.4 ps on a
scan link and 5.9 ps on a functional path, within the 9 ps target, but two memory inputs lost 19.9 and 22.0 ps,
``wdata_in[0]`` of both stores of lane pair 3, and the next memory input 5.7 ps at the 99th percentile. The ECO
stage repairs what the target leaves, so it carries the case of those two.

In r18 the ECO stage found 8 endpoints below its target, inserted 6 hold buffers and routed 67 nets again, and
34,341 nets kept their wires. Its setup at SS stayed at +46.4 ps. One endpoint stayed below the target: the
memory input ``pair[3].u_store_a/u_macro/wdata_in[0]`` at 2.1 ps at FF. A hold buffer on the scan link that
leaves the same flip-flop (``lane[6].u_lane/result[0]``) split that flip-flop's output net, and the repair
estimates a changed net from its placement, which read 10 ps more delay on it than its routed wire has. The
repair therefore saw the memory input at 16.4 ps and left it alone. A second repair on the extraction read
again sees it at 2.2 ps but estimates the same net again, so it does not help. The sign-off judges the
endpoint at +2.1 ps, which is positive, and the specification's hold margin is its uncertainty.

Hold repair may use the kit's delay cells ``HB1xp67`` to ``HB4xp67`` (``HOLD_DELAY_CELLS``), which the stock
list of cells not to use bars. The stages free them for hold repair alone, and the repair takes the cell with the
most delay for its area, ``HB4xp67`` (0.102 um2). Every hold buffer of run r18 is an ``HB4xp67``, and detailed
routing reached no violation and no pin without an access point, so the cells' pin access is clean.

Hold buffers
~~~~~~~~~~~~

A hold buffer is a cell that hold repair inserts, named ``hold`` and a number. ``make hold-report`` counts them
by the class of path that they lie on. The bars are at most 5% of the scan links buffered, and at most 2,286
hold buffers in all, release 1.0's count. The first routed run at the targets above, r18, placed 888, so the
total is lowered to 1,000, which leaves the release build room for a few more ECO repairs than r18 needed. The
release build r19 repeats r18 cell for cell, with the same 888.

.. list-table:: Hold buffers by class
   :header-rows: 1

   * - Class
     - r11 (release 1.0)
     - r17 (release 1.1)
     - r18
     - Cause of those left in r18
   * - Scan link
     - 546
     - 2,895
     - 132
     - Links between flip-flops of different leaf nets within one arrival band, whose capture clock is up to
       5.3 ps later than the launch (86 links) or not later (51 links) and whose slack at the global-route
       estimate fell below the 9 ps target
   * - Memory input
     - 1,434
     - 1,539
     - 676
     - The memories' 55 ps hold time, which the memory clock's lead of one buffer stage covers only in part
   * - Input port
     - 235
     - 287
     - 75
     - The minimum input delay of 0 from the mean clock arrival, see below
   * - Functional
     - 71
     - 69
     - 5
     - Register to register paths whose slack at the global-route estimate fell below the 9 ps target; they
       were not analysed one by one
   * - Total
     - 2,286
     - 4,790
     - 888
     -

Every hold buffer of r18 is an ``HB4xp67``. r17's were ``BUFx2``, which the repair took because the stock list
barred the delay cells.

Scan links
~~~~~~~~~~

With the arrival bands (see `Scan`_) no link between two flip-flops of one leaf net carries a hold buffer in
r18, against 2,746 in r17. 137 of the 5,063 links (2.7%) carry one, all between leaf nets. The scan wire is
10,604 um long in r18 (Manhattan, pin to pin), against 17,555 um in r17, and the longest link is 89.6 um,
against 116.6 um. 4,928 links stay within one unit or tile and 83 run to a neighbouring one
(``make scan-links``, ``runs/r18_scan_links.txt``).

Memory inputs
~~~~~~~~~~~~~

The memories have 1,108 input pins, 276 on the banks and 832 on the stores. 96 store pins (write data and mask
bits 40 to 45) are tied and have no timed path. r18 has 677 hold buffers in the cones of the 1,012 timed pins,
0.67 a pin, against 1,573 ``BUFx2`` (1.55 a pin) in r17 (``make memory-inputs``). Three candidates were weighed.

* A memory clock one more buffer stage ahead of the registers was not tried. The memories are already the
  earliest sinks of the tree (234.6 to 252.7 ps at SS in r17, against 281.8 ps for the latest register), a stage
  takes about 40 ps at SS, and the skew of 47.2 ps at SS would reach about 87 ps against the limit of 80 ps.
* The delay cell ``HB4xp67`` gives about three times the delay of a ``BUFx2`` (35 against 12 ps at FF into
  1.44 fF with a 10 ps input slew) for 1.4 times its area. It was taken
  through detailed routing in r18 with no violation and no pin without an access point, and adopted. Its delay
  also costs setup on the paths into the memories, shown below.
* Moving the launching registers away from the memories was not tried, because at 0.67 buffers a pin there is
  little left for it to save, and it would lengthen the write-back and store read paths inside the tiles.

.. list-table:: Setup slack at SS at 909 ps into the memories, worst of each group (ps)
   :header-rows: 1

   * - Pins
     - Launching unit
     - r17
     - r18
   * - Store write data
     - Broadcast copies
     - 288.9
     - 178.5
   * - Store write mask
     - Broadcast copies
     - 274.9
     - 242.4
   * - Store write address
     - Broadcast copies
     - 306.3
     - 194.1
   * - Store write data
     - Lanes (write-back)
     - 504.2
     - 378.6
   * - Store read address
     - Broadcast copies
     - 464.0
     - 302.9
   * - Bank address
     - Ingress
     - 436.1
     - 388.7
   * - Bank write data
     - Ingress
     - 500.8
     - 402.9

The r17 column is timed with the constraints of r17's sign-off plus the checks' derate, 5 ps less than r17 was
signed off at. Every path into a memory keeps more than 170 ps of setup slack.

Input ports
~~~~~~~~~~~

Every ingress input and ``out_tready`` has a minimum input delay of 0 from the mean clock arrival at the
registers. At FF the input changes 11.6 ps before the mean, at the early arrival of the reference register that
the constraints take for the mean, while the register behind the port checks hold at its own late arrival, up to
14.9 ps after the mean behind ``in_tvalid``. The path from the port must cover that difference, the register's
hold time and the 8 ps of hold uncertainty, 28.6 ps on average, which the input buffer and wire alone do not
give. In r18 each of the 67 ports has one ``HB4xp67``, and the other eight buffers of the class lie behind the
eight ``scan_in`` pins, against 269 ``BUFx2`` in the cones of the same 67 ports in r17. No report shows a cheaper
fix: clocking the port registers earlier would move them away from the mean arrival, which the port budgets
count from.

Speed grades
------------

The block is closed for a 1.1 GHz grade, and the 1.0 GHz grade is a bin of the same silicon. There is one RTL
and one layout. The flow closes the functional mode at 0.909 ns (``CORE_CLK_PERIOD_PS`` in ``flow/config.mk``),
and you sign off that one database under both configurations. Each sets the period of its own modes, and scan
shift runs at 10 ns in both.

.. list-table::
   :header-rows: 1

   * - Grade
     - Configuration
     - Functional period
     - Macro power for the drop analysis
   * - 1.1 GHz
     - ``signoff/mct_1100.toml``
     - 0.909 ns
     - 4.4 mW a bank, 1.65 mW a store
   * - 1.0 GHz
     - ``signoff/mct.toml``
     - 1.000 ns
     - 4.0 mW a bank, 1.5 mW a store

Everything else is the same in both grades:

* the outline (die 156.816 x 98.820 um), the pin positions, the macro positions and orientation, and the power
  grid,
* the port budgets of 400 ps on ingress and 500 ps on egress outside the block, counted from the mean clock
  arrival (see `Timing plan`_ for what they leave inside),
* uncertainty of 30 ps for setup and 8 ps for hold, and OCV of 5%, with 10% on the macros,
* clock insertion delay of at most 350 ps and skew of at most 80 ps over the registers and memories, at every
  corner,
* eight scan chains balanced within 10%, SLVT at most 28% of the cells, and signals on M2 to M7,
* the cycle budgets, at most 1,150 cycles for a 32-component KLT group and at most 6 cycles of write-back
  latency.

Insertion delay, skew, scan balance and the SLVT share are not in the limits of either configuration. The
project's own scripts measure them (see `Verification plan`_), insertion and skew over the registers and the
memories, because the sign-off command's clock figures count the registers of one level only.

The behaviour at the ports is the same cycle for cycle in both grades, and so is the testbench. Its twelve runs
pass unchanged on the RTL of the 1.1 GHz work (``signoff run signoff/mct.toml --only lock,design,bench``), with
``klt_group_cycles`` at 1,087 and ``writeback_cycles`` at 5, as in release 1.0.

The RTL changes for the shorter period, among them the stream buffers and the loader's copies of the group
counts, keep the port cycles of release 1.0. The macro columns were frozen before them, so that these changes
keep the macro positions (see `Floorplan`_). Change the RTL for this grade only for a path that a
timing report names, and prefer lookahead or retiming that keep the port cycles. A cycle at the ports or in the
step loop may move only where the :doc:`interface` page leaves that latency free, the testbench passes
unchanged, and the cycle budgets hold. One bubble a step would miss the KLT limit (see `Throughput`_), and one
more write-back cycle would leave no margin.

Every change to the RTL, the constraints or the flow must keep ``signoff/mct.toml`` at SIGNOFF PASS on its
rebuilt database, with no pending row of its own. A miss of the 1.1 GHz grade is listed in ``signoff/pending``
under ``mct_1100`` alone.

Functional ECO (release 1.3)
----------------------------

Release 1.3 adds ``wraps`` to the status beat (see the :doc:`interface` page, "Status beat of release 1.3") by
an ECO on release 1.2's routed database (run r19), as a late change reaches a block whose views chip integration
already holds. Every placed cell, the clock tree and the wiring of every net that the change does not touch stay as
released, so only the change itself has to be closed.

Frozen design
~~~~~~~~~~~~~

The RTL, testbench, model, cases, constraints and flow of release 1.2 stay as they are, so ``make`` still rebuilds
r19's database (``build/flow/eco.odb``), and ``signoff/mct.toml`` and ``signoff/mct_1100.toml`` still judge it.
The change lives in ``eco/wraps/``:

* ``rtl.patch``, ``model.patch`` and ``tb.patch``, with the regenerated case files in ``cases/``, which ``make``
  applies to a copy of the sources in ``build/wraps/src`` whenever their content changes;
* ``cone_diff.py``, which finds the gates that differ;
* ``edit.tcl``, ``repair.tcl`` and ``route.tcl``, the two stages on the routed database;
* ``design.json``, the design description that points the sign-off at the patched copy.

``make wraps`` builds the ECO's database ``build/flow/wraps.odb`` and its GDS from r19's, and
``signoff/mct_wraps.toml`` and ``signoff/mct_1100_wraps.toml`` judge it with the same locked limits as
``mct`` and ``mct_1100``.

Method
~~~~~~

#. Netlist. The patched RTL is synthesised with the release's synthesis script and settings. That netlist is the
   ECO's ``files.synth``, against which the equivalence check proves the ECO's database. ``cone_diff.py``
   simulates the patched netlist and r19's routed netlist on 4,096 random values of their shared registers and
   inputs, and finds the registers whose next state differs (the eight count flip-flops, new, and bits 55:48 of
   the two egress buffer entries, changed). It copies only the gates of their fan-in cones whose function r19
   lacks, and joins every other input to an existing net that carries the same function, when every pin of that
   net lies inside the region below. Otherwise the gate is copied further back, and a net that reaches outside
   the region is joined only where a register or an input port drives it, since a register's cone is not copied.
#. Edit (``eco/wraps/edit.tcl``). The copied gates and count flip-flops are created, each joined input goes to
   the nearest driver of its signal, the changed registers take their new inputs, and gates that no longer drive
   anything are swept back from the changed registers. Every start cell is LOCKED around the legalisation of the
   new cells, and keeps its master, so only new cells move. Fill cells inside the region are lifted first and put
   back under their own names wherever no new cell sits; new fill closes the remaining gaps.
#. Clock and scan. The count flip-flops take the clock net and scan enable of ``sticky_wrap``, a leaf of the
   ungated ``core_clk`` branch, so the count takes its reset while the stream buffers' clocks are gated, and the
   tree gains no buffer and no level. They are stitched into the scan link that passes nearest, in the order
   that adds the least wire.
#. Routing. Only the nets whose pins changed, and the nets with a wire or via on M1 to M3 over a new cell, are
   routed again (the rule of the ECO stage, see `Hold repair`_). The stage fails on any routing violation left.
#. Repair (``eco/wraps/repair.tcl``). On the extracted edited database, setup and hold are repaired only at the
   endpoints of the new and changed cones and at the scan links stitched again, to the ECO stage's hold target
   (``HOLD_MARGIN_ECO``, 8 ps), by hold buffers at those load pins. No start cell is resized and no other
   endpoint is repaired, so r19's figures outside the change stand as released, its worst hold of 2.1 ps at FF
   at a store's write-data input among them. The nets that the repair changed are routed again under the same
   rule, and the stage fails on any violation left.

Region
~~~~~~

The change may touch the egress column from the macro array's east edge to the core's, x 147.215 to
155.736 um, and from y 8 to 60 um: the
stream buffer's entries for bits 48 to 55 (y 10 to 21 um), the sticky flag (148.0, 48.6 um) and the job queue
(y 57.5 um), with 2 um to spare at each end (``WRAPS_REGION_SOUTH`` and ``WRAPS_REGION_NORTH`` in
``eco/wraps/wraps.mk``).

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

The ECO's configurations add ``[frozen]`` with r19's database as start, and one ``[[retimed]]`` entry that release
1.2's configurations do not need. Release 1.2's synthesis cloned the tap fetch unit's ``header_read_ptr`` into an
unnamed flip-flop, ``u_tap_fetch._6001_``, which takes the same D input; the ECO keeps both cells and their
connections. On the ECO's database the sign-off's ``rtl`` check pairs neither with the RTL, and then leaves 57
registers of the tap fetch, sequencer, store and broadcast units behind them unpaired, while on r19's database it
pairs them and passes. With ``u_tap_fetch.header_read_ptr`` listed, the pointer's fan-out is compared over the
check's random runs, and 37 of its 16,403 compare points rest on them rather than on a proof (the stores'
``load_value_s`` bits 17 to 19, twelve ingress check registers and one broadcast tag register). ``equiv`` proves the
ECO's database equal to the netlist of the patched RTL with no such entry, and ``[frozen]`` shows every cell and
connection outside the change to be r19's. An own proof of the egress gates by induction (``make
wraps-rtl-check``) stood in for the ``rtl`` check while that check failed on the ECO's database; since the check
passes there (release build r21), the proof has left the project, which writes no copy of a check that the
sign-off command makes.

Own targets
~~~~~~~~~~~

These targets are set from the change's size and r19's database, and the ECO's run record reports each of them.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Reason
   * - Logic cells added
     - At most 110, all inside the region: 8 count flip-flops, the copied gates, and at most 10 repair buffers
     - The count, its increment, saturation and clear, and eight status terms need about 90 gates at the
       release's synthesis settings
   * - Fill cells added and removed
     - Only inside the region
     - Fill under a new cell is removed; new fill closes the gaps
   * - Logic cells removed
     - Only gates that drive nothing after the change, all inside the region, at most 40
     - The old status terms of bits 55:48 drove the constant 0
   * - Start cells resized
     - 0
     - Repair adds buffers only
   * - Start cells moved
     - 0
     - Every start cell is locked around legalisation
   * - Nets rerouted
     - At most 600, each with a changed pin or a wire over a new cell on M1 to M3
     - The region holds about 2,000 nets; a new cell covers the wires of about 4
   * - Nets outside the region that gain a pin
     - None but at a register output
     - The cones stop at registers, and joins go to the nearest driver
   * - New flip-flops
     - 8, on the clock leaf of ``sticky_wrap``, with no clock gate between them and ``core_clk``, in one chain
     - The count has no enable and must take its reset while the stream gates are shut
   * - Scan chains
     - Eight, within 10% of each other in length; the shift simulation passes through every chain
     - As in release 1.2
   * - Clock tree
     - No new clock buffer; insertion at most 350 ps and skew at most 80 ps at SS, TT and FF over registers and
       memories
     - As in release 1.2
   * - Timing
     - Setup and hold positive at SS and FF in both modes at both grades; the worst slack of each path group
       against r19's, with any change outside the egress column explained
     - The change must not move r19's figures outside the region
   * - Other
     - LEF equal to release 1.0's, SLVT at most 28% of the cells, IR drop and power (estimates) reported
       against r19
     - As in release 1.2

The ECO configurations carry a ``[frozen]`` table with r19's database as start. They keep ports, pins, pin order
and outline, keep placement but for the cells listed as exceptions, and list the clock-tree changes (the eight
new sinks) with their reason. They also keep every cell's connections, but for the new cells, the 16 changed
registers, the scan input of the flip-flop after the stitched link and the removed gates, so the sign-off shows
that the rest of the netlist is r19's. The sign-off reports the figures ``cells_added``, ``cells_removed``,
``cells_resized``, ``cells_moved`` and ``nets_rerouted``.

Hold margin ECO (release 1.4)
-----------------------------

The chip times this block flat with its neighbours, and on this kit a flat run has read hold inside a block 4 to 6
ps worse than the block's own sign-off. Release 1.3 signs off with +2.2 ps of hold at FF on one endpoint, the
write-data input ``pair[3].u_store_a/u_macro/wdata_in[0]``, launched by ``lane[6].u_lane/result[0]``; every other
endpoint has at least +8.0 ps (run r20). Release 1.4 gives every hold endpoint at least +7.0 ps at sign-off by a
timing ECO on release 1.3's routed database, ``build/flow/wraps.odb``. The function, ports, pins, outline,
macros, clock tree and LEF stay as released, and so do the RTL, bench, cases, flow and both earlier ECO stages,
so ``make`` rebuilds r19's and r20's databases unchanged before it.

Target
~~~~~~

The hold target is 7.0 ps at sign-off, at SS and FF, in func and shift, in both grades: the 6 ps of flat-timing
loss seen on this kit and 1 ps for run-to-run drift and round-off (the store input moved 0.1 ps between r19 and
r20 with no change near it). A 6 ps target would leave the chip 0 to 2 ps and nothing for drift. The stage stops
only when every endpoint reads at least the target plus the correlation's worst difference (below) on its own
timing. Setup stays positive everywhere, and the worst setup of each path group stays within 1 ps of r20's, except
on the repaired paths, whose setup is reported before and after.

Method
~~~~~~

The stages are in ``eco/margin/``; ``make margin`` runs them and writes ``build/flow/margin.odb`` beside
``wraps.odb``, with its DEF, netlist, extraction and GDS.

#. Reference. The sign-off command runs its slack check on r20's database under ``signoff/mct_wraps.toml`` and
   ``signoff/mct_1100_wraps.toml`` (``--only slack``, into ``build/margin/reference``), which gives its hold
   slack at every endpoint, mode and corner.
#. Correlation. Before any repair the stage extracts r20's wires with the kit's extraction rules and the
   platform's via resistances, as the sign-off extracts them, and times r20 in eight sessions, one a grade, mode
   and corner (func and shift, SS and FF, at 1,000 and 909 ps), each with one corner's libraries and the
   sign-off's own constraint files, with OCV and the memories' 10% check derate. It compares its hold slack
   with the sign-off's at every endpoint that signs off below 12 ps in any of those sessions, and stops unless
   they agree within 0.5 ps. The worst difference is added to the stop rule for every endpoint, repaired or
   not (``build/margin/correlation.tsv``).
#. Repair (``eco/margin/repair.tcl``). For each endpoint below the target plus that difference, a delay cell is
   inserted on the branch of the net that feeds only that endpoint: the smallest of the kit's HB cells that the
   flow's hold repair takes (``HOLD_DELAY_CELLS``) that reads the endpoint at the bound plus 1 ps with the split
   nets still unextracted, which reads hold low. It goes on the free site nearest the branch (the least added
   wire from driver to endpoint), never inside a macro's 2 um halo, which holds the memories' pin-access strip,
   and only where no other net, clock nets among them, has wire or a via on M1 to M3 within one M2 pitch of the
   cell. The fill cells under it are removed, and the rest of their span is filled again after routing. Every
   start cell keeps its master and place; no whole-design repair runs.
#. Routing. Only the split nets lose their wires and are routed again; every other wire stays as released. The
   router may route another net again only where it names it for a violation or a pin without access, and such a
   net is listed; a clock net never is, and the stage fails if one would be. ``eco/margin/net_diff.py`` compares
   the routing of every net in the DEF before and after, lists each net that differs, and fails on a clock net.
   The stage fails on any routing or antenna violation left.
#. Judgement. Each round is extracted afresh and timed in the eight sessions. The stage repeats from its last
   database while an endpoint is below the bound, for at most three rounds, and fails if one is still below after
   the third. Each round's tables, repairs, fill and nets are in ``build/margin/round<N>``.

Sign-off
~~~~~~~~

``signoff/mct_margin.toml`` (1.0 GHz) and ``signoff/mct_1100_margin.toml`` (1.1 GHz) include the same locked limits
as their grade and judge the margin database with release 1.3's design description, bench, synthesized netlist
and ``[[retimed]]`` entry. Their ``[frozen]`` table takes r20's database as start and keeps ports, pins, pin order,
outline, placement, clock tree and netlist, with the delay cells (``margin_hold_*``) and each cell whose input a
delay cell now drives (in run r22 the memory ``pair[3].u_store_a.u_macro``, with its master, place and other
connections unchanged) listed as exceptions with their reason. The nets that they split and the fill cells removed and added are counted by the stage and listed
in the run record. The views of the margin database are in ``views/margin/``; the LEF stays release 1.0's, and
``make margin-views-ports`` requires every port arc of its Liberty views to equal ``views/wraps/`` within 0.1 ps.

Own targets
~~~~~~~~~~~

Set before the first ``margin`` run from r20's sign-off, and reported in the run record.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Reason
   * - Endpoints to repair
     - Every endpoint below 7.0 ps plus the correlation's difference; on r20 that is
       ``pair[3].u_store_a/u_macro/wdata_in[0]`` alone (+2.2 ps at FF in both modes and grades)
     - The next endpoints sign off at +8.06 ps and more
   * - Logic cells added
     - The delay cells only: one for that endpoint, at most one an endpoint a round
     - The endpoint needs about 5 ps; the smallest HB cell gives about 14 ps at FF
   * - Logic cells removed, resized and moved
     - 0, 0 and 0 (``cells_removed``, ``cells_resized``, ``cells_moved``)
     - Start cells are untouched
   * - Fill cells
     - Removed only under a delay cell, and their span filled again: a handful of each
     - A delay cell covers four to seven sites
   * - Nets rerouted
     - The split nets only: two (``nets_rerouted``), none of them a clock net
     - No other net has wire over the cell on M1 to M3
   * - Hold
     - At least +7.0 ps at SS and FF, func and shift, both grades; about +8.0 ps at FF (the next endpoint, a scan
       input) and +26.7 ps at SS, with the repaired input at about +15 ps
     - The target above
   * - Setup
     - Positive; each path group's worst within 1 ps of r20's (+139.5 ps and +48.5 ps at SS); the repaired input
       loses about 10 to 20 ps of its +387.6 ps at 909 ps
     - The delay cell adds delay to that input's paths only
   * - Clock tree
     - Unchanged: insertion 279.7, 209.7 and 171.2 ps and skew 42.8, 35.3 and 31.4 ps at SS, TT and FF
     - No clock net is touched
   * - Scan chains
     - Unchanged: 633 to 642 flip-flops, every chain shifts
     - No flip-flop or scan net is touched
   * - Other
     - LEF equal to release 1.0's; port arcs within 0.1 ps of ``views/wraps/``; SLVT at most 28% (22.4% in r20);
       IR drop and power (estimates) against r20
     - The change is inside the block

Verification plan
-----------------

This specification and a reference model in Python (``model/``) come before the RTL. The model builds the test
transforms and writes the cases into ``tests/cases/``. It builds a 32-component KLT from a synthetic covariance
by P x L x U x S factoring, and the spectral 5/3 lifting over up to five levels from the reference document
"Design of Intellectual Property Core for High-Performance Image Lossless Compression", section 2.3, equations 3
to 6.

The self-checking testbench is written from this specification and the :doc:`interface` page, independently of
the RTL, and checks every RESULT and STATUS packet against the model.

In every run the testbench also counts the accesses of each vector store, which the behavioural model of the
store macro reports, and compares them with the counts that follow from the groups. A group's store in every lane
pair, including pairs that hold none of its pixels, is read once for each tap and once for each step, and takes one
write-back for each step. The drain reads the store of pair ``q`` once for each result value of pixels 2q and
2q + 1. The case gives the testbench the tap and step count of each group ahead of its DATA packet. The counts are
compared in every cycle in which all groups have left the egress, so a store read or write-back in an idle cycle
fails the run. Reset starts the counts again.

The runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - Stimulus and check
     - Figure
   * - workload
     - Sustained 32-component KLT groups with neither stream stalled. Gives the activity for power.
     - ``klt_group_cycles``
   * - writeback
     - Chains of dependent one-tap steps. The write-back latency is measured at the vector stores, from the edge
       on which a step's last product is registered to the edge on which the next step's read of the target
       returns the new value. The product edge is taken as the last tap's store read plus the three stages O, M1
       and M2, and the write-back must follow it after the four stages A, W and S. The run fails unless the
       largest latency equals the one derived from the period of a dependent step at the ports, which is the
       period less 3 cycles.
     - ``writeback_cycles``
   * - lifting
     - Spectral 5/3 lifting over up to five levels, back-to-back steps.
     -
   * - random
     - Random transforms and groups with random backpressure on both streams.
     -
   * - wrap
     - Steps that wrap, partial groups after a wrapping group, and the sticky flag.
     -
   * - turnover
     - CONFIG and COMMIT of a different shape while groups load, run and drain, N changing down and up, groups
       ending in a one-tap step, ``out_tready`` stalls.
     -
   * - malformed
     - Every malformed case of the :doc:`interface` page, including short, long and out-of-range CONFIG, a
       target or tap component at or above N, and COMMIT of an invalid bank.
     -
   * - status
     - STATUS requests between groups with and without wraps, and the clear bit.
     -
   * - reset
     - Reset in mid-traffic while loading, computing, draining, configuring and with egress stalled, with
       ``core_rst_n`` dropped off the clock edge, and a transfer offered in the first cycle after reset.
     -
   * - selftarget
     - Steps with a tap on their own target, including N = 1.
     -
   * - groupwrap
     - 65,540 groups of one pixel with N = 1 and no step, which carry the 16-bit group count of STATUS across
       its wrap. Status requests come before the first group, after each group from 65,533 to 65,537 (one with
       the clear bit) and after the last one, with a packet error counted in the field above the group count.
     -

The full sign-off is ``signoff run signoff/mct_1100.toml`` and ``signoff run signoff/mct.toml`` on the one
database. Each runs the testbench on the RTL and on the netlists, coverage, mutants, equivalence, clock-domain
crossings, setup and hold in both modes at both corners with extracted parasitics, port budgets, electrical
rules, placement, routing, antennas, the power grid, static IR drop, DRC and LVS, and the goals on the two bench
figures.

The project's own scripts cover the targets that the sign-off command does not measure:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Check
   * - Scan shift
     - Shifts a pattern through every one of the eight chains on the final netlist and checks each chain's
       length, its inversion, and the balance within 10%.
   * - Four-state reset
     - A short Icarus simulation in which no control output is unknown after reset.
   * - Loop slack
     - Setup and hold slack of the accumulate loop, per lane, at SS and FF. Every lane must be positive.
   * - Insertion and skew
     - Clock insertion delay at most 350 ps and skew at most 80 ps over every register and macro clock pin, at
       every corner.
   * - SLVT share
     - SLVT cells at most 28% of all cells.
   * - Utilization and outline
     - Starting utilization 54%, aspect ratio 1.6:1, and the outline against the one fixed at RTL freeze.

The block is flat, so no timing across levels is needed.

Mutants that no test can catch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two mutants of the drawn fifty survive every bench run (CI run of ``signoff run --only mutants``, seed 0), and
the bars allow for them. Both keep the clock gate of one lane pair open in idle cycles:

* a lane pair's clock-gate enable stuck at 1,
* the test enable of a lane pair's clock gate inverted, which in functional mode has the same effect.

In an idle cycle the slot is a bubble with a zero coefficient, no store read and no write-back. The extra clock
edges only load pipeline registers of the pair that the next slot overwrites before they are used, so no port and
no macro pin changes, and the difference lies on the gated clock net alone. The testbench cannot observe that net,
because the sign-off keeps a bench outside the design, and in the flattened netlist on which the mutants run the
net has no name. The effect is on power alone. The sign-off tries to prove such mutants harmless and set them
aside, but on this design its proof does not finish in the time it allows.

A vector store's read enable stuck at 1 is also invisible at the ports, but the store access counts of the
testbench catch it in every run, in the first idle cycle after reset.

With the two-entry stream buffers, a third mutant survives: the egress buffer's ready output stuck at 1. The
egress never pushes into a full buffer, because it reserves a place for every beat before starting it, so that
ready output is not used and the buffer's push depends on it only in cycles where it is 1 anyway. The testbench
is the released one and was not extended for it.
