Trnava-TL1 specification
========================

Trnava-TL1 is the texture L1 cache of one shader multiprocessor. It accepts one quad per cycle,
which is four bilinear footprints and therefore sixteen taps, looks the taps' lines up in four
tag banks, reads the texels from sixteen data banks of 4 KB each (64 KB in all) and returns the
sixteen texels in the order the quads were accepted. Missing 128-byte lines are requested from
the memory side and written back by fills that may return in any order. The chip carries 128
copies, one per multiprocessor.

The block is built in ASAP7 at 1,000 ps at the SS corner (0.63 V, 100 C). That period is set
by the 4 Gpixel/s bilinear rate that each multiprocessor must sustain. We harden three levels.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (estimate)
     - SRAMs
   * - top
     - ``tl1_top``
     - one
     - 11,000 of its own
     - none
   * - address/tag partition
     - ``tl1_addr_tag``
     - ``u_addr_tag``
     - 24,000
     - 8 x ``fakeram7_64x28``
   * - bank quadrant partition
     - ``tl1_quadrant``
     - ``u_quadrant0`` to ``u_quadrant3``, one abstract
     - 19,000 each
     - 8 x ``fakeram_256x64`` each

That is about 111,000 cells and 40 SRAMs as placed, of which 54,000 cells are unique. The cell
counts are estimates until the first synthesis. The top's ports, registers and visible
behaviour are given in the interface specification (*Trnava-TL1 interface*), and the partition
ports and their cycle contract in *Trnava-TL1 partitions and their boundaries*. This document
does not repeat them.

The RTL is frozen (section RTL freeze), and the outlines below were fixed then.

Hit pipeline
------------

A quad that hits in an empty pipeline returns its texels ten cycles after it is accepted,
against a limit of 12. The edge-by-edge contract is in *Trnava-TL1 partitions and their
boundaries*, section Hit pipeline. In short:

.. list-table::
   :header-rows: 1

   * - edges after acceptance
     - level
     - work
   * - n+1 to n+4
     - address/tag
     - tap addresses, line merge, tag read and compare, requests registered
   * - n+5 to n+8
     - quadrant
     - queue write, conflict pick and SRAM read, data into the entries, gather register
   * - n+7, n+9
     - top
     - collector advance, final gather and texel output register
   * - n+10
     - top
     - first edge at which the filter can take the texels

The two spare cycles are kept for repeater registers on top-level wires, should placement show
a need for them. The testbench asserts the latency of ten cycles exactly.

Units
-----

Tap address unit
~~~~~~~~~~~~~~~~

The unit takes the quad from the head register of the top's quad-in queue, which is not
registered again at the partition boundary, so stage 1 has most of its cycle for logic. It
forms the four taps of each pixel (modulo 2^16), the line and group coordinates and the first
half of ``gy * pitch`` in stage 1, and the line address, word and half of each tap in stage 2.

- The tag bank is line address bits 1 to 0 (``{ly[0], lx[0]}``). This Morton hash puts any
  2x2 neighbourhood of lines into four different tag banks.
- The set is line address bits 7 to 2 XOR bits 13 to 8, and the tag is bits 32 to 8 (25 bits),
  so the hash loses no address bit.
- The word of a tap is its data bank. It is ``{y[1:0], x[1:0]}`` for 64-bit texels and
  ``{x[2], y[1:0], x[1]}`` for 32-bit texels, whose half is ``x[0]``. A 2x2 footprint never
  needs two different words of one data bank.

Line merge
~~~~~~~~~~

Taps on the same line share one lookup. The distinct lines of a quad are grouped by tag bank.
A tag bank with two or more lines of one quad takes one cycle for each, and the stall is
absorbed by the top's four-entry quad-in queue, from whose free count ``quad_in_ready`` is
driven.

Tag banks and LRU
~~~~~~~~~~~~~~~~~

Each of the four tag banks has two ways, each a ``fakeram7_64x28`` of 64 sets. A tag
entry is 28 bits: the tag, valid, pending, and one bit that is written 0 and never read. Both
ways are read in stage 3 and compared in stage 4. Each set keeps one LRU bit in flops, which
every lookup of the set updates.

Every tag write (allocation, pending clear, initialization and invalidate) takes one port cycle
of its tag bank, and that bank's lookup stalls for it. A lookup compares its set with writes
that are not yet in the SRAM, so that it never reads a stale entry and allocates a line twice.

Allocation and the victim rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a miss the victim is the LRU way among those whose line is neither pending nor still being
written. A slot stays barred from victim choice from its allocation until the top reports
``fill_drained``, which is when all sixteen banks have written its fill into their SRAMs. If
no way qualifies, the lookup waits for a fill of that tag bank. The allocation writes the new
tag with pending set and opens a miss-table entry.

Earlier quads that still read the victim's old line are protected in the data banks, not by
the victim choice (see the fill word buffer).

Miss table and line requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The miss table holds four outstanding lines for each tag bank, 16 in all. Each entry holds the
slot and feeds the line-request queue, whose head drives the top's line-request port register.
A miss stalls when its tag bank's table is full. A lookup of a pending line waits for its fill
and issues no new request.

A fill is looked up by its slot. If the slot is pending, its miss entry is cleared and the
tag entry's pending bit is written off, and ``fill_accept`` follows one cycle later. If it is
not pending, the fill is stale and ``fill_drop`` is raised instead.

Dispatch
~~~~~~~~

For each data bank, the taps of one quad on the same word form one request. The request
carries the slot, a 16-bit tap mask, the quad's 5-bit sequence number, a wait flag and a lane
(0 to 3), which is its order among the quad's words in that bank. One request is sent to each
bank in each cycle, so a quad with a data-bank conflict takes one extra dispatch cycle for each
extra word in its busiest bank.

Credits for all of a quad's requests are reserved in stage 3, before the tag read. A looked-up
request therefore reaches its queue a fixed two cycles later and never waits for space. Credits
are returned when the collector reports the quad collected. An entry lives about seven cycles
from reservation to the credit's return, so a queue depth of 8 sustains one conflict-free quad
per cycle, and a depth below 7 cannot. ``QUEUE_DEPTH`` accepts 4 to 12.

Bank queue and conflict pick
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank holds two ``fakeram_256x64`` (512 words of 64 bits, each a 64-bit texel or a pair of
32-bit texels) behind a wrapper, and a request queue of ``QUEUE_DEPTH`` entries. An entry holds
the slot, tap mask, lane, sequence number, wait flag, served flag and 64 bits of read data.

The conflict pick works in one cycle and cannot be pipelined. It takes the oldest entry that is
valid, not waiting and not served, reads its slot, and grants every entry that is valid, not
waiting, not served and on the same slot, whatever its quad. The read data is written into
every granted entry at the next edge. The other entries are deferred. The grant rule excludes
waiting entries because one of them may be waiting for a new line in the slot that the pick is
reading for an older quad.

Fill word buffer
~~~~~~~~~~~~~~~~

Each bank has a buffer of one word and its slot. The top writes a fill's sixteen words into all
sixteen buffers in the cycle of ``fill_accept``. It sends the next fill for lookup only when
every buffer is empty and the previous fill has been reported drained, because ``fill_idle`` is
registered and still shows the buffers empty in the cycle after an accept.

A bank writes the held word into its SRAM in the first cycle in which no valid entry that is
neither waiting nor served reads that slot. Those entries are the old line's readers. They need
no fill to drain, so the buffer cannot deadlock. The write takes the SRAM in place of a pick, a
fill write having priority over a read. At the end of that cycle every entry waiting on the
slot is woken.

A request that arrives while a word for its slot is held sets its wait flag, even when
``req_wait`` is low, because the line is no longer pending in the miss table but its word is
not yet in the SRAM.

Gather
~~~~~~

The collection order is fixed, so each quadrant keeps its own copy of the collection position
(quad and lane) and registers its entry selects one cycle ahead. In each collection cycle every
bank presents its entry of the collected quad and lane. The gather stage ORs the four banks'
words into 16 slots of 64 bits by tap mask and registers them with a 16-bit mask of the taps it
delivered. A conflict-free quad is collected in one cycle, and a quad with L words in its
busiest bank in L cycles. Entries are freed when their lane is collected.

Collector
~~~~~~~~~

Quads are collected strictly in order, lane by lane. A quad is complete when the address/tag
partition has marked its last requests (``done_valid``), that marker has had two edges to reach
the banks, and every quadrant reports no unserved entry of the quad. The collector then raises
one ``advance`` per lane, with ``advance_last`` on the quad's last lane, and loads
``collected`` with it so that the quad's credits return. The advance only enables the gather
output registers, since the selects were prepared a cycle earlier.

Return staging
~~~~~~~~~~~~~~

The top ORs the four quadrants' gather words into the 16 texel slots, selects the 32-bit half
of each 32-bit texel, and writes a staging register slot by slot over the quad's collection
cycles. The complete quad moves to the ``texel_out_*`` output register, behind which a skid
buffer absorbs ``texel_out_ready``. A metadata queue carries each quad's tag, format, half bits
and lane count from acceptance to return.

APB and counters
~~~~~~~~~~~~~~~~

The APB slave runs in the ``pclk`` domain. ``CTRL``, ``STATUS`` and ``ID`` answer at once. The
event counters are 32 bits in the core domain and are read by a request and acknowledge
handshake that takes up to 12 ``pclk`` cycles. An invalidate crosses by a second handshake,
and ``CTRL.GATE_EN`` by a synchronizer. ``STATUS.STALE_FILL`` is held in the APB domain, so a
write of 1 clears only the stale fills reported before it. The core reports stale fills by a
toggle that the APB side returns as its acknowledge, and a fill dropped while a report is
crossing waits for the next one.
The registers are listed in the interface specification, section APB.

Idle detector and root clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

There is one root clock gate for each partition and one for the top's own gated logic. With
``CTRL.GATE_EN`` set, the idle detector closes them when no quad is waiting or in flight, no
miss is outstanding, no line request or fill is waiting and every fill buffer is empty. The
wake-ups are listed under scan and clock gating.

Rules that the design keeps
---------------------------

- Quads leave in the order in which they were accepted. At most 16 quads are between dispatch
  and collection, with 5-bit sequence numbers, so no number is reused while in flight.
- The wait flag of a request is taken when the request leaves the address/tag partition, from
  the miss table in that cycle. A fill clears its miss entry first, and its words reach the
  buffers at ``fill_accept``, one edge later. A request sent before the clear is in its queue
  with the wait flag set before the wake-up can come, and one sent after the clear finds the
  word in the buffer and waits for it, or finds it in the SRAM.
- Old readers are protected in the banks. A held fill word is written only when no ready
  entry still reads the slot's old line.
- Lookups never run ahead of dispatch. A quad is looked up only after the quad before it has
  sent all its requests. A quad with more lines in one set than the set has ways is looked up
  in two passes, the second after the first pass's requests are queued, so no line of a quad
  is evicted before its requests are queued.
- A slot cannot be a victim until all sixteen banks have written its last fill
  (``fill_drained``), so a fill never wakes entries that wait for the next line in the slot.
- Every tag write takes a port cycle of its tag bank, and lookups compare their set with the
  writes not yet in the SRAM.
- Fills may return in any order, and as early as the cycle after their request. The shortest
  path from an allocation to its fill reaching a bank (line request register, memory side,
  fill register, lookup, ``fill_accept``) is longer than the two-cycle dispatch latency, and
  the testbench runs a memory side that answers in one cycle.
- A fill for a slot that is not pending is dropped, counted in ``STALE_FILLS`` and flagged in
  ``STATUS.STALE_FILL``.
- A core reset cancels every outstanding line request, and the memory side must not return
  their fills, because the same slot can be pending again for another line.
- After a core reset, and again for invalidate-all, each tag bank clears its 64 sets in 64
  cycles.
- No port accepts a transfer while the logic behind it is in reset or initializing.
  ``quad_in_ready`` and ``fill_ready`` stay low until the tag clear ends.
- Invalidate-all holds ``quad_in_ready`` low from the cycle in which the core receives the
  command. Quads accepted earlier finish with the old contents, and the clear starts once no
  quad is in flight and no miss is outstanding.

The miss handling (pending lines, wait flags and wake-up, fill word buffers, victim choice,
out-of-order and stale fills, credits and in-order collection) was model-checked before its
RTL was written. What the models cover, what they leave out and what their writer had to
decide are described in *Trnava-TL1 miss handling: protocol and model check*.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - domain
     - clock
     - reset
     - synchronizer and pipeline
     - minimum reset
   * - core
     - ``clk``, 1,000 ps
     - ``rst_n``
     - two flops in ``clk``, then three registers to the logic
     - 40 ns
   * - APB
     - ``pclk``, 10 ns, asynchronous to ``clk``
     - ``presetn``
     - two flops in ``pclk``
     - 3 ``pclk`` cycles

Inside each domain every flop resets synchronously, because ASAP7's scan flops have no
asynchronous reset. The core reset is synchronized once in the top and reaches the logic
through a top register, a register for each partition, and the partition's own register. The
root clock gates are held open from the synchronizer's output on.

The minimum length of ``rst_n`` is the longer of two needs, which run side by side from the
fall of ``rst_n``.

- The core needs one clean ``clk`` edge inside the pulse, which any pulse of two periods
  contains. The two synchronizer flops and three pipeline registers then carry it to every
  flop, so the logic is in reset five edges after that sample, and leaves it five edges after
  ``rst_n`` rises. Each synchronous reset needs one edge. That is 2 ns at 1 GHz.
- ``rst_n`` is also synchronized into the ``pclk`` domain by two flops, so that a waiting
  counter read ends with ``apb_pslverr``, new counter reads are refused and pending commands
  are dropped. A pulse of four ``pclk`` periods contains at least four ``pclk`` edges. The
  first and the last can fall into the flops' sampling window and resolve either way, which
  leaves two clean samples, so the APB side sees the core reset for at least two ``pclk``
  cycles whatever the phase and ratio of the two clocks. That is 40 ns.

The minimum is therefore 40 ns, with ``clk`` running. ``presetn`` needs one clean ``pclk``
sample. A pulse of three ``pclk`` periods holds at least three edges, of which at least one is
clean, and every APB register resets in one edge. The first APB transfer may start in the third
``pclk`` cycle after ``presetn`` rises, once the synchronizer has released it.

A reset of one domain alone is defined. A core reset alone leaves ``CTRL`` as it is and clears
the counters and the state of a waiting counter read. An APB reset alone leaves traffic
running, with ``CTRL.GATE_EN`` back at 0, so the clocks stay on.

Scan and clock gating
---------------------

Both domains have full scan. Chains are kept per domain and per level, two in each quadrant,
two in the address/tag partition, three for the top's ``clk`` flops and one for its ``pclk``
flops, as the interface specification lists them in section Scan. The partitions' scan ports
are declared in their RTL with ``scan_out`` tied low, and the chains are stitched in layout by
location after the first global placement. In the top, each chain is put in order again once
the clock tree is built, with the flops of each clock leaf together, so that few shift steps
cross between leaves whose arrivals differ. A chain never ends on the first flop of a
synchronizer. In shift mode both clocks run at 100 MHz and ``scan_en`` is high. Every clock gate
is an ``ICGx1`` with its test enable on ``scan_en``, so all gates are open in shift, and
``scan_en`` gets a buffer tree of its own.

A quadrant holds 32 queue entries of 99 bits, four fill buffers of 74 bits and 1,040 gather
output flops. The first synthesis counted 4,807 flops in all, so its two chains are about 2,400
flops long each.

Port registers for fill, line request and texels out are each behind a flop-level clock gate.
The quad-in queue's gates are hung on the tree about 20 to 30 ps ahead of the mean clock arrival
at the slow corner, which leaves their inputs less hold to make up, and every clock gate of the
top is an LVT cell, whose gating check asks less setup of the enables.
Root gating stops each partition's whole clock branch when the block is idle. The root gates
open for:

- any stage of a core reset, and the tag initialization after it
- an invalidate, from the command until the clear ends
- ``CTRL.GATE_EN`` at 0, its reset value
- a quad in the quad-in head register, a fill in the fill port register, or a line request in
  the line-request register
- any quad in flight, outstanding miss, pending fill lookup or non-empty fill buffer

The gate's enable is latched, so a quad or fill that reaches its port register opens the gates
in time for the edge that takes it onwards. The port registers, the collector state, the idle
detector, the counters and the core side of the APB handshakes stay on the ungated branch. The
tree is balanced through the root gates so that the port registers of every level sit within
the skew target of the mean.

Floorplan
---------

The first-cut outlines below were set from the estimated cell counts. The outlines fixed at
RTL freeze follow them (section Outlines at RTL freeze).

Partition outlines
~~~~~~~~~~~~~~~~~~

Utilization is counted as standard-cell and SRAM area over the partition's core. The quadrant's
mix is about 4,550 scan flops (``SDFHx1``, 0.3645 um2) and 14,450 other cells at a mean of
about 0.10 um2. The address/tag partition's adders, multipliers and comparators give a larger
mean, which we take as 0.17 um2 a cell. The ``fakeram`` pins need about 50 ps of hold at every
corner, so we count five hold buffers (``HB1xp67``, 0.058 um2) for each SRAM input: 74 inputs
for a ``fakeram_256x64`` and 36 for a ``fakeram7_64x28``.

.. list-table::
   :header-rows: 1

   * - item
     - quadrant
     - address/tag
   * - cells
     - 19,000
     - 24,000
   * - standard-cell area
     - 1,658 + 1,445 = 3,103 um2
     - 24,000 x 0.17 = 4,080 um2
   * - hold buffers
     - 8 x 74 x 5 = 2,960, 173 um2
     - 8 x 36 x 5 = 1,440, 84 um2
   * - SRAM area
     - 8 x 16.72 x 42 = 5,618 um2
     - 8 x 14.63 x 6 = 702 um2
   * - total
     - 8,894 um2
     - 4,866 um2
   * - utilization target
     - 53%
     - 52%
   * - core area needed
     - 16,781 um2
     - 9,358 um2
   * - core
     - 230.04 x 73.44 um (16,894 um2)
     - 32.4 x 288.63 um (9,352 um2)
   * - utilization at that core
     - 52.6%
     - 52.0%
   * - outline, with 1.08 um around the core
     - 232.2 x 75.6 um
     - 34.56 x 290.88 um

The first synthesis, before any layout, gave 2,444 um2 of cells for the quadrant and 3,256 um2
for the address/tag partition (run record First synthesis). With the hold buffers and SRAMs
that is 49% and 43% of the cores above, before the growth that placement, the clock tree and
repair add. Placed with scan flops and taps, the quadrant stands at 51.5% (run record Quadrant,
first placements) and the address/tag partition at 49.2% (run record Address/tag, placement
density). The outlines were kept until RTL freeze and set again from the count made then.

Outlines at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

At RTL freeze each partition's outline is set from its placed area, that is cells, taps and
SRAMs as placed on the first-cut outline, at its utilization target. The height of both
partitions is fixed by the top's stack (four quadrant slabs beside one column), so the width
takes the change. ``scripts/derive_outline.py`` reads a placed DEF and gives the width in whole
sites (0.054 um), and the die adds 1.08 um around the core.

.. list-table::
   :header-rows: 1

   * - item
     - quadrant
     - address/tag
   * - placed area (cells, taps and SRAMs)
     - 8,703.0 um2
     - 4,903.9 um2
   * - utilization on the first-cut core
     - 51.5%
     - 52.4%
   * - target
     - 53%
     - 52%
   * - core at the target
     - 223.614 x 73.44 um (4,141 sites)
     - 32.724 x 288.63 um (606 sites)
   * - die
     - 225.774 x 75.6 um (17,068 um2)
     - 34.884 x 290.88 um (10,147 um2)

The top keeps its height of 345.024 um, and its width follows from the column, the 8.32 um
channel, the quadrant stack and the 43.1 um strip of the final gather: 313.83 um, so the top is
313.83 x 345.024 um (108,279 um2) with an aspect of 1.10.

The quadrant's core is 4,141 sites by 272 rows. Its height is the SRAM row (42 um) plus about
31 um of rows under it for the four queues, and its width follows from the area. The column's
height is what the die leaves under the north-west corner block, and its width follows from the
area.

Quadrant
~~~~~~~~

The eight ``fakeram_256x64`` stand in one row along the north edge of the core. Its lower edge
sits at 32.4 um, where the SRAMs' M4 pins fall on M4 tracks. A ``fakeram`` has every pin on its
west edge (M4) in R0. Each bank's two SRAMs form a pair, the west one in MY and the east one in
R0, so that their pin edges face a shared gap of 16.36 um where the bank's SRAM wrapper and hold
buffers sit. The gap must be at least 14 um wide, because the tap inserter leaves shorter rows
beside a macro without taps. Pairs stand back to back, 74 nm apart, which is the M4 spacing
beside wide metal.

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
   * - four banks at a pitch of 49.9 (16.72 + 16.36 + 16.72 each)
     - 199.5
   * - gather zone at the east face
     - 24.1
   * - core width
     - 223.614

Each bank's queue and conflict pick sit in the rows under its pair. Requests enter on the west
face, fill words on the south face (256 bits), and the gather leaves on the east face (1,040
pins on M4 and M6).

The routing cut across the quadrant decides where the gather stands. A vertical cut between
banks 2 and 3 crosses the SRAM row, where the ``fakeram`` obstructs M1 to M4, and the logic
rows under it.

.. list-table::
   :header-rows: 1

   * - layer over the cut
     - length (um)
     - pitch (um)
     - tracks
   * - M6 over the SRAM row
     - 42
     - 0.064
     - 656
   * - M4 under the row
     - 31.3
     - 0.048
     - 652
   * - M6 under the row
     - 31.3
     - 0.064
     - 489
   * - total, M2 left to the cells
     -
     -
     - 1,797

About a third of these go to the M6 supply straps, pin access and local wiring, which leaves
about 1,200. If every entry's data crossed to a gather at the east, banks 0 to 2 would send
3 x 8 x (64 + 16) = 1,920 nets over this cut. Because the gather takes one lane a cycle, each
bank sends only the one entry being collected, as one 64-bit word and its 16-bit mask. That is
3 x 80 = 240 nets, and with bank 3's requests (34 nets) and the collection controls about 280,
a quarter of the usable tracks. Only the gather zone at the east face widens the four words to
1,024 bits.

Address/tag column
~~~~~~~~~~~~~~~~~~

The column's core is 600 sites by 1,069 rows. The eight ``fakeram7_64x28`` abut in one stack
of 48 um against the east edge of the core, in R0, so that their pins face west into the logic,
which is about 17.8 um wide beside the stack. The two ways of a tag bank are neighbours. The
stack stands in the middle of the column's height, between the request pins of quadrants 1 and
2, where the east face carries no request pins. The tag results fan out to all sixteen banks,
and from the middle of the column the wires to the farthest quadrant are half as long as from
one end. Stage 1 sits at the north end, next to the quad-in queue, the dispatch outputs leave
the east face at each quadrant's height, and line requests leave the south end.

Top
~~~

The die is 313.83 x 345.024 um (aspect 1.10). Data flows west to east. Each quadrant takes its
requests on its west face from the column and delivers its gather on its east face into the east
strip. The partitions route M1 to M6 and the top routes to M7, which is vertical, so no top
wire can cross a partition from west to east. Fill data enters at the south edge, is registered
in the south strip, and runs north over the quadrants on M7 to each quadrant's south face.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - contents
   * - ``u_addr_tag``
     - 1.73 to 36.61
     - 12.48 to 303.36
     - address/tag partition
   * - north-west block
     - 1.73 to 36.61
     - 311.4 to 343.7
     - quad-in queue, APB slave, synchronizers
   * - ``u_quadrant0`` to ``u_quadrant3``
     - 44.93 to 270.70
     - from 16.32, 100.03, 183.74 and 267.46, each 75.6 high
     - quadrants, all in R0
   * - south strip
     - 36.61 to 270.70
     - 1.1 to 16.32
     - fill port register, line-request register at its west end, counters
   * - east strip
     - 278.8 to 312.7
     - 1.1 to 343.7
     - final gather, return staging, texel output register and skid buffer, metadata queue,
       collector

Partition origins lie on a grid of 0.576 um in x and 0.192 um in y, the least common multiples
of the track pitches from M3 to M7, so that the partitions' tracks continue the top's. The widths
add up as 1.73 + 34.88 + 8.32 + 225.77 + 43.13 = 313.83 um, and the heights as
16.32 + 4 x 75.6 + 3 x 8.11 + 1.97 = 345.024 um. The partitions cover 78,420 um2, 72% of the die.
The south strip is 15 um tall for the fill registers, their inverters and buffers. At 7.68 um
its horizontal tracks overflowed in global routing (run record Top, first routed layout).

Plain channels are 8.32 um (column to quadrants) and 8.11 um (between quadrants), under the limit
of 12 um. The large buses cross the channels rather than run along them, so a channel's width
is set by pin access and the keep-out around each partition, and about 4 um are left for
repeaters if the first route needs them.

The east strip and the channel beside it (43.1 um) are sized for the final gather's vertical
wires, not for its cells. Each texel bit ORs one bit from each quadrant, whose east faces are
spread over the full height. With the texel pins spread evenly along the east edge, a bit's four
wires add about 400 um of vertical wire, about 1,200 nets across an average horizontal line. The
region has 2,770 tracks on M3, M5 and M7, about 1,850 at two thirds use.

.. list-table::
   :header-rows: 1

   * - final gather
     - nets across mid-height
     - share of 1,850 tracks
   * - one four-input OR beside each output register
     - 2,048
     - 111%
   * - quadrants ORed in pairs (0 with 1, 2 with 3) beside their faces
     - 1,024
     - 55%

We therefore OR the quadrants in pairs beside their east faces and run only the two pair results
to each output register. A single four-input OR at the pins would need the region to be about
48 um wide.

.. list-table::
   :header-rows: 1

   * - interface
     - base edge
     - ECO edge
   * - ``clk``, ``rst_n``, ``pclk``, ``presetn``, APB, scan
     - west, beside the north-west block
     - west
   * - quad in
     - west, north end
     - north, west end
   * - texels out
     - east
     - east
   * - line request
     - south, under the column
     - south
   * - fill
     - south, under the quadrants
     - south

The quad-in registers sit in the north-west corner, so the ECO's north pins are as close to them
as the base revision's west pins. The north edge is empty in the base revision.

Budgets between levels
----------------------

Every partition port is registered inside the partition, except the address/tag partition's
quad inputs, which feed stage 1, the quadrants' ``advance`` and ``advance_last``, which
enable the gather output registers, and the quadrants' ``req_valid``, ``req_slot`` and
``req_seq``, which the compare with the held fill word and the clear flags use in the cycle
they arrive. Setup uncertainty is 30 ps and hold uncertainty 8 ps in
every mode.

.. list-table::
   :header-rows: 1

   * - port
     - outside (ps)
     - inside (ps)
   * - registered partition port
     - 650
     - 320
   * - ``tl1_addr_tag`` quad inputs
     - 350
     - 620
   * - ``tl1_quadrant`` ``advance``, ``advance_last``
     - 350
     - 620
   * - ``tl1_quadrant`` ``req_valid``, ``req_slot``, ``req_seq``
     - 350
     - 620
   * - top quad in (ECO)
     - 400 (500)
     - 570 (470)
   * - top texels out (ECO)
     - 450 (550)
     - 520 (420)
   * - top fill, line request
     - 450
     - 520
   * - top APB
     - 45% of 10 ns
     - 5,470

A path between two registered partition ports leaves 330 ps for the top's wire when both ends
use their whole inside budget. A path from the address/tag partition's request registers into
a quadrant's ``req_*`` inputs leaves 1,000 - 30 - 320 - 620 = 30 ps, so flat timing of the
hierarchy closes these paths rather than the budgets. Every sum is checked by flat timing of
the whole hierarchy.
The top's ports assume a ``BUFx4`` driver and a 10 fF load. Every level is timed with 5% of
on-chip variation on cells and wires. The SRAMs have a typical timing view only, so their
delays are derated by 10% each way, and figures that rest on them are estimates.

Every partition input has a minimum outside delay of 0 ps, so each partition makes up the
whole hold check of its inputs itself. A minimum may be raised only by what the top's own
launching register guarantees, which is its least clock-to-output delay at FF with the early
derate, less the clock skew between the two levels that the hierarchy skew check allows:

- The check allows a spread of 100 ps over every clock sink of the hierarchy.
- The registers that drive partition inputs from the top (``u_fill_port``, ``u_quad_in`` head,
  ``u_collector``, ``u_line_port``, ``u_core_control`` and the reset pipelines) are ``SDFH``
  cells with 27 to 60 ps from clock to output at FF, derate included (release 1.1).
- The rule therefore gives no positive minimum, and no input was changed. The inputs that come
  from the other partition (``req_*``, ``fill_valid`` of the quadrants), from top ports
  (``scan_in``, ``scan_en``) or through logic (``fill_drained``) keep 0 ps in any case.

A bound as tight as the clock-to-output delay would have to hold the fill port registers
within about 27 ps of each quadrant's registers at every corner, where the quadrants' means
already differ by 16 ps at FF. Flat timing of release 1.1 at FF leaves the quadrants'
``fill_data`` inputs 65.5 ps of hold, so the padding on them is margin that we keep.

Power grid and IR drop
----------------------

Each partition has its own grid from M1 to M6 (M1 and M2 rails, M5 and M6 straps at 5.4 um),
and its M6 straps are its supply pins. The top adds M7 straps that meet these pins, and an M8
and M9 mesh that carries the power. Signals at the top stop at M7, so M8 and M9 hold only the
mesh.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - strap width (um)
     - straps
   * - M7
     - vertical
     - 0.416
     - a VSS and a VDD strap 0.512 um apart, the pair repeated every 2.688 um, and over the
       partitions a second pair halfway between, so a pair every 1.344 um there
   * - M8
     - horizontal
     - 1.96
     - VDD and VSS in turn every 4.2 um, 8.4 um between straps of a rail
   * - M9
     - vertical
     - 1.96
     - twelve straps every 4.167 um in each 50 um period of the bump map, the three under each
       pad of the pad's rail (see below), six of each rail in all

The M7 straps are centred on routing tracks, and the two straps of a pair leave the least space
that the rules allow. They block 38% of the top's M7 tracks outside the partitions and 69% over
them, where the top routes little on M7. M8 and M9 straps stand just under the deck's widest
(2 um), at the closest pitch that the grid generator accepts. The M9 straps are the macro's supply
pins.

The SRAMs' powers are taken as 2.5 mW for each ``fakeram_256x64`` and 0.8 mW for each
``fakeram7_64x28``, 86 mW in all. At about 1.6 W/mm2 the die draws about 170 mW (estimate), so
standard cells take about 85 mW. The sign-off limits name these powers as ``macro_mw``, which
the sign-off command adds to each SRAM's own Liberty power. Every level is therefore judged at
more SRAM current than this section gives (a quadrant's eight SRAMs at 42.6 mW, where this
section gives 20 mW), and since the static drop only grows with current, a level that meets its
limit at that power meets it with margin.

.. list-table::
   :header-rows: 1

   * - level
     - static IR drop limit
   * - each partition
     - 0.8%
   * - top
     - 2.2%
   * - in all
     - 3.0%

The levels' drops add, so the limit of 3% is shared out. A partition's own drop is expected at
about 0.2%, and most of the drop is in the top mesh.

Bump map
~~~~~~~~

The top is fed from the chip's power bumps, whose pads land on M9. VDD and VSS bumps are
interleaved: each rail's bumps stand on a square grid of 50 um, and the VSS grid is the VDD grid
moved by 25 um in both directions. Bumps of opposite rails are therefore 35.4 um apart on the
diagonals, and rows of VDD and VSS bumps alternate every 25 um. Positions are given in the
macro's frame. Every copy must stand at the same offset to the chip's bump grid, so that all
copies see this map.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - pad
     - 16 x 16 um
   * - VDD bump centres
     - (18.75 + 50i, 10 + 50j) um
   * - VSS bump centres
     - (43.75 + 50i, 35 + 50j) um
   * - bumps whose pad lies wholly on the die
     - 42 VDD (6 columns of 7), 42 VSS (6 columns of 7)

A bump serves 2,500 um2 of its rail, about 6 mW or 9 mA at the typical supply of 0.7 V and the
top's sign-off power. M9 has 0.4 ohm a square. If that current entered one strap at a single
point, the 8 um from the pad's centre to its edge would alone drop several millivolts. A real
pad touches every strap of its rail under its square, so the IR-drop analysis feeds the top at
points 2 um apart along each M9 strap of the pad's rail under each pad, 24 points a pad.

The M9 straps are placed from the map. Each 50 um period holds twelve slots 4.167 um apart,
with a bump centre on the third slot (VDD) and the ninth (VSS). The three slots around each
bump centre carry its rail, so every pad covers three straps of its own rail, with 2.85 um to
spare at its outer edges. Of the other six slots, three carry each rail. The feed points are
generated from the map and the layout's straps, and their generator fails if a pad covers no
strap of its rail.

The offset of the map along x is chosen with the partitions' middles in view. The sign-off
analysis takes each partition's current in near its middle, and the quadrants' middles stand
at x = 157.8 um, where the drop is worst. With the VDD columns at x = 168.75 um and the VSS
columns at 143.75 um, both rails reach a quadrant's middle from about 11 to 14 um away. With
the columns 10 um further west, the VSS column was 22.8 um away and VSS read 2.85% where VDD read
1.55% (run record *SRAM clocks, the top's power grid and third sign-off*). Every copy of the
macro must stand at this offset to the chip's bump grid.

With this map and grid the top's sign-off reads 2.10% on VDD and 2.06% on VSS at 256 mW, both
at the middles of the quadrants, against the top's share of 2.2%.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - clock period
     - 1,000 ps at SS, setup uncertainty 30 ps, hold 8 ps
   * - clock skew across the hierarchy, at port registers
     - at most 100 ps
   * - SLVT cells
     - at most 32% of cells
   * - idle standard-cell power, no quads and no fills
     - at most 15% of full load
   * - hit latency
     - 10 cycles, limit 12
   * - throughput, all hits, no conflicts
     - one quad per cycle
   * - utilization
     - 53% quadrant, 52% address/tag
   * - plain channel width
     - 8.1 um, at most 12 um
   * - static IR drop
     - 0.8% each partition, 2.2% top

Idle power needs root gating. With no quads and no fills the data stand still, but an ungated
tree still switches every clock buffer and every flop's clock pin on each cycle. Flop-level
gates only stop the leaves behind them, and the tree up to each gate keeps running. The block
has more than 25,000 flops, and we expect its clock network alone to be well over 15% of the
full-load power. Root gates stop each partition's whole branch, and what remains in idle is the
ungated branch and leakage. The multiprocessor idles texture through its compute phases, so
this figure matters at chip level.

RTL freeze
----------

The RTL was frozen at commit ca70e2c. From then on an RTL change needs a reason from a
sign-off report, a review finding or a failing test, and is recorded under ``runs/`` with that
reason. The freeze moved to commit 41041ed, which holds ``STATUS.STALE_FILL`` in the APB domain
(run record *STALE_FILL in the APB domain, and the SLVT share on the layouts*). Only the top's
RTL changed, so the partitions and every outline stay as they were. The partition outlines were set at freeze (section Outlines at RTL freeze), and
coverage and the drawn mutants run in the CI test from then on.

ECO revision
------------

After netlist freeze the multiprocessor's floorplan revision moves quad in from the west to the
north edge, at its west end, and tightens the top's budgets to 500 ps for quad in and 550 ps
for texels out. It waits for the multiprocessor owner's approval, so the base revision ships
without it and both revisions are delivered.

- The logic is unchanged and stays equivalent to the frozen RTL.
- The clock tree is frozen, and its cells are the same in both revisions.
- SRAM placement and the pins of the other interfaces are frozen.
- At most 3% of each partition's cells may be added or moved.
- A cloned flop joins an existing clock leaf and scan chain.

.. list-table::
   :header-rows: 1

   * - level
     - routed cells, frozen base
     - 3% limit
   * - top
     - 41,395
     - 1,241
   * - address/tag
     - 29,641
     - 889
   * - quadrant
     - 18,533
     - 555

The limits follow the routed counts of the frozen base layout, which the plan's estimates of
11,000, 24,000 and 19,000 cells preceded. The quad-in registers and the texel output
registers are in the top, so the ECO touches the top alone, and the partitions' layouts and
views serve both revisions. The ECO is a script on a copy of the routed base top
(``eco/tl1_top_eco.tcl``), with its own sign-off configuration, the same locked limits, its own
port targets and a frozen table that holds the logic, the clock tree, the outline and every pin
but quad in's to the base layout.

- Quad-in pins stand on M5 and M7 along the north edge from 5 um to 40 um, in the base order,
  above the quad-in queue. Their port buffers follow them.
- Only the logic between ``quad_in_valid`` or ``texel_out_ready`` and its first registers and
  clock gates may be resized, rebuffered or moved. Hold buffers on the quad-in inputs are
  replaced by as few as the fast corner needs, and late paths may use SLVT cells.
- The revision adds 152 cells and moves 134 (1.1% of the top's 26,999), and its partial
  sign-off meets setup by 13.3 ps and hold by 8.5 ps (run record *Area recovery of the top*).
  On the base of release 1.0.1 it added 1,054 and moved 130 (run record *ECO revision of the
  top*).

Verification
------------

The specification and a reference model of the texel function come before the RTL. The
reference model computes byte addresses from the texture layout definition and generates the
testbench's quad vectors. The self-checking top-level testbench is written from this
specification and the interface specification by someone other than the RTL's author. It
carries a memory model that answers line requests after random delays and out of order, and a
scoreboard that computes each texel from the same memory image.

- The workload run sends a conflict-free, all-hit stream with ``texel_out_ready`` high and
  prints ``FIGURE quads_per_cycle``, texel returns over 2,000 consecutive cycles divided by
  2,000 (goal at least 1.0). It asserts the hit latency and has an idle window for the idle
  power figure.
- Other runs cover tag-bank and data-bank conflicts, quads whose pixels fall in one set, 32-bit
  textures across tile and line edges, misses with out-of-order fills and a memory side that
  answers in one cycle, a magnified stream whose misses outlast the queue depth, output stalls,
  each reset alone and together in mid-traffic, root gating on an idle block, invalidate, APB
  counter reads during a core reset, and stale fills.

The runs and the rule or review finding that each covers are listed in *Trnava-TL1
verification plan*. The directed miss cases run as ``miss_cases``. The Murphi models of the miss
handling, their sizes and the counterexamples that became bench cases (TL1-MISS-a to
TL1-MISS-stale) are described in *Trnava-TL1 miss handling: protocol and model check*. Both
models pass, and each of their mutations finds its counterexample.

Project scripts cover what the sign-off command does not measure: a scan shift simulation
through every chain, a four-state simulation in which no control output is unknown after reset,
flat timing across the hierarchy, skew at port registers, the SLVT share, idle power,
utilization and channel widths.

Every review finding on this plan, with its failing case and the run that covers it, is kept
in *Trnava-TL1 design review*.
