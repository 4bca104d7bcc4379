Trnava-TL1 interface
====================

Trnava-TL1 is the texture L1 cache of one shader multiprocessor. It accepts one quad of four
bilinear footprints per cycle, fetches missing 128-byte lines from the memory side, and returns
sixteen texels per quad, in the order the quads were accepted. This document gives everything
that can be seen at the ports of ``tl1_top`` and in its APB registers. A testbench must be
writable from it alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 1,000 ps. Every port below except APB is sampled on its rising edge.
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous to everything. Synchronized inside.
   * - ``pclk``
     - in
     - APB clock, 10 ns, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous. Synchronized inside.

Reset rules:

- ``rst_n`` must be held low for at least 40 ns, which is 40 ``clk`` cycles and four ``pclk``
  periods. Four ``pclk`` periods are needed so that the APB domain always sees a core reset,
  also when ``clk`` is fast and ``pclk`` is slow. ``clk`` must run during the reset.
- ``presetn`` must be held low for at least 3 ``pclk`` cycles. ``pclk`` must run during the
  reset.
- Either reset can be asserted at any time, alone or together with the other, including in
  the middle of traffic and in the middle of an APB transfer.
- From the third rising edge of ``clk`` after ``rst_n`` falls, while the core is in reset, and
  until the tag initialization that follows it ends, ``quad_in_ready``, ``fill_ready``,
  ``line_req_valid`` and ``texel_out_valid`` are low. The first two edges are those of the
  reset synchronizer, and the output registers reset on the third, since every flop resets
  synchronously. Quads, fills and texels in flight
  when ``rst_n`` falls are discarded.
- A core reset cancels every line request that was issued before it. The memory side must not
  return a fill for such a request. Fills offered after the reset for cancelled requests are
  dropped as stale (see below), but the memory side is required not to send them, because the
  same slot can already be pending again for a different line.
- Tag initialization clears 64 sets in every tag bank and takes 64 cycles. ``quad_in_ready``
  rises no later than 80 ``clk`` cycles after ``rst_n`` rises. The first quad may be offered in
  the first cycle in which ``quad_in_ready`` is high.
- An ``INVALIDATE`` written while the core is in reset is dropped. One that the core receives
  during the tag initialization runs after it, and ``quad_in_ready`` rises when that clear ends.
- A core reset alone clears the event counters, ``STATUS.STALE_FILL`` and the state of every
  pending APB counter read, and leaves the APB registers (``CTRL``) as they are. An APB read of
  a counter that is waiting for the core when ``rst_n`` falls ends with ``apb_pslverr`` high,
  unless the core's answer was already crossing to the APB domain. In that case the read ends
  without an error, within four ``pclk`` periods, with the count from before the reset. APB
  counter reads issued while the core is in reset end with ``apb_pslverr`` high.
- An APB reset alone returns ``CTRL`` to its reset value and leaves quads, fills and counters
  in the core running. With ``CTRL.GATE_EN`` back at 0 the clocks simply stay on. An APB reset
  drops a command that has not reached the core, so software writes ``CTRL.INVALIDATE`` again
  after an APB reset that may have cut one.
- From the third rising edge of ``pclk`` after ``presetn`` falls and while it is low,
  ``apb_pready`` is low. The first APB transfer may start in the third ``pclk`` cycle after
  ``presetn`` rises.

Quad in
-------

A quad is accepted at a rising edge of ``clk`` where ``quad_in_valid`` and ``quad_in_ready``
are both high. While ``quad_in_valid`` is high and ``quad_in_ready`` is low the sender keeps
every ``quad_in_*`` signal stable.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``quad_in_valid``
     - 1
     - quad offered
   * - ``quad_in_ready``
     - 1
     - the cache can accept a quad in this cycle
   * - ``quad_in_u``
     - 64
     - pixel p (0 to 3) top-left texel column, bits ``16p+15:16p``, unsigned
   * - ``quad_in_v``
     - 64
     - pixel p top-left texel row, bits ``16p+15:16p``, unsigned
   * - ``quad_in_base``
     - 31
     - texture base, byte address bits 39 to 9 (texture aligned to 512 bytes)
   * - ``quad_in_pitch``
     - 13
     - groups of 2x2 lines in one row of the texture
   * - ``quad_in_format``
     - 1
     - 1: 64-bit texels, 0: 32-bit texels
   * - ``quad_in_tag``
     - 12
     - returned unchanged with the quad's texels

``quad_in_ready`` is low during reset and tag initialization, when the four-entry quad-in
queue is full, and from the cycle in which the core receives an invalidate command until the
clear that follows it ends.

Taps
~~~~

Pixel p with top-left texel (u, v) gives four taps, numbered ``i = 4p + t``:

.. list-table::
   :header-rows: 1

   * - t
     - x
     - y
   * - 0
     - u
     - v
   * - 1
     - u + 1
     - v
   * - 2
     - u
     - v + 1
   * - 3
     - u + 1
     - v + 1

Sums are modulo 2^16, since wrap and clamp are applied upstream.

Texture layout
~~~~~~~~~~~~~~

The texture is stored in 4x4 tiles, each tile row by row. A line is 128 bytes.

- 64-bit texels (``format`` = 1): a line is one tile. Line column ``lx = x >> 2``,
  texel byte offset in the line ``8 * (4 * y[1:0] + x[1:0])``.
- 32-bit texels (``format`` = 0): a line is two tiles side by side, 64 bytes each.
  Line column ``lx = x >> 3``, byte offset ``64 * x[2] + 4 * (4 * y[1:0] + x[1:0])``.
- Line row ``ly = y >> 2`` in both formats.
- Lines are stored in groups of 2x2 in Morton order, and groups row by row with ``pitch`` groups
  in a row. With ``gx = lx >> 1`` and ``gy = ly >> 1``, the line address (byte address bits 39
  to 7, 33 bits) is::

      line = ({base, 2'b00} + ((gy * pitch + gx) << 2) + {ly[0], lx[0]}) mod 2^33

- The texel is little-endian at byte address ``line * 128 + offset``.

Texels out
----------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``texel_out_valid``
     - 1
     - a quad's texels are offered
   * - ``texel_out_ready``
     - 1
     - the filter takes them in this cycle
   * - ``texel_out_data``
     - 1024
     - tap i in bits ``64i+63:64i``
   * - ``texel_out_tag``
     - 12
     - the quad's ``quad_in_tag``

Quads leave in the order in which they were accepted, one transfer per quad. ``texel_out_valid``
stays high until the quad is taken. While ``texel_out_valid`` is high and ``texel_out_ready`` is
low, ``texel_out_data`` and ``texel_out_tag`` hold. A 64-bit texel fills its 64 bits. A 32-bit
texel stands in bits 31:0 of its slot, and bits 63:32 are zero.

Every texel equals the memory image at its address as it was returned by the fill that
brought its line into the cache. The cache is not coherent with the memory side: software
issues an invalidate after it rewrites a texture.

Latency and throughput:

- A quad accepted at clock edge n into an empty pipeline, whose lines are all present, gives
  ``texel_out_valid`` high at edge n + 10, which is the first edge where the filter can take it.
- With every line present, no tag-bank or data-bank conflict and ``texel_out_ready`` high, the
  cache accepts and returns one quad every cycle.
- A quad with a tag-bank or data-bank conflict takes longer, by the rules below.
- A quad whose lines include more lines of one set than the set's two ways is looked up in
  two passes.

Conflict costs
~~~~~~~~~~~~~~

The tag bank of a line is bits 1:0 of its line address. The data bank of a texel is bits 6:3 of
its byte offset in the line, so that a data bank holds one 64-bit word of each line. A quad has
a tag-bank conflict when two or more of its lines are in one tag bank, and a data-bank conflict
when two or more distinct words of it are in one data bank. W is the number of words in the
quad's busiest data bank, and L the number of lines in its busiest tag bank.

The lines of a quad are looked up over C cycles. In each cycle every tag bank looks up at most
one line, taking its lines in the order of the lowest-numbered pixel that reads each of them.
Within a cycle the tag banks are taken in order 0 to 3, and a line is held to the next cycle
when one of its words is in a data bank that a line looked up earlier in the cycle reads.

In each cycle in which a quad is being looked up, ``TAG_CONFLICT_CYCLES`` adds one if a tag
bank has two or more of the quad's lines left at the start of the cycle. Otherwise
``BANK_CONFLICT_CYCLES`` adds one if a line that its tag bank could look up in that cycle is
held for a data bank. Cycles in which a tag bank stalls, for a tag write, a free way or a
miss-table entry, count the same way, so the two add up to C - 1 only for a quad whose lookup
does not stall.

C is at least the larger of L and W, and equals L when the quad has no data-bank conflict. It
can exceed W. Three lines in separate tag banks, of which each two share a data bank that the
third does not read, take three cycles with W = 2.

For quads on present lines, looked up in one pass, with ``texel_out_ready`` high:

- A quad accepted at edge n into an empty pipeline gives ``texel_out_valid`` high at edge
  n + 8 + C + W. The words of the busiest data bank are collected one a cycle, so every extra
  word costs a cycle on top of the extra lookup cycles.
- Each data bank has a request queue of ``QUEUE_DEPTH`` entries (8 by default). A quad takes
  one entry for each of its words in the bank at the edge at which its lookup starts (n + 3
  for a quad alone). A later quad can take the entries from C + W + 5 cycles after that edge.
- Quads with the same C and W, offered in every cycle from an empty pipeline, return at least
  one every P = max(C, (C + W + 5) / K) cycles, where K is ``QUEUE_DEPTH`` / W rounded down,
  the number of such quads whose entries fit in one queue. The last of N such quads returns at
  most (N - 1) P cycles after the first.

At the default depth:

.. list-table::
   :header-rows: 1

   * - quad
     - C
     - W
     - edges from acceptance to ``texel_out_valid``, alone
     - P, cycles per quad
   * - no conflict
     - 1
     - 1
     - 10
     - 1
   * - L lines in one tag bank, no data-bank conflict
     - L
     - 1
     - 9 + L
     - L
   * - two words in a data bank, C = W
     - 2
     - 2
     - 12
     - 2.25
   * - three words in a data bank, C = W
     - 3
     - 3
     - 14
     - 5.5
   * - four words in a data bank, C = W
     - 4
     - 4
     - 16
     - 6.5

Line request
------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``line_req_valid``
     - 1
     - a line is requested
   * - ``line_req_ready``
     - 1
     - the memory side takes it in this cycle
   * - ``line_req_addr``
     - 33
     - line address (byte address bits 39 to 7)
   * - ``line_req_slot``
     - 9
     - the slot that the fill must name

While ``line_req_valid`` is high and ``line_req_ready`` is low, the address and slot hold. A
request is issued once for each line that is allocated after a miss. At most 16 requests are
outstanding, four in each tag bank, and the slots of outstanding requests are all different.
Lookups of a line whose request is outstanding wait for its fill and issue no new request.
Requests leave in no fixed order.

Fill
----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``fill_valid``
     - 1
     - a line is returned
   * - ``fill_ready``
     - 1
     - the cache takes it in this cycle
   * - ``fill_slot``
     - 9
     - ``line_req_slot`` of the request answered
   * - ``fill_data``
     - 1024
     - the line, byte j in bits ``8j+7:8j``

Fills may come back in any order, and may be offered in the cycle after their request was
taken. A fill is taken at a rising edge of ``clk`` where ``fill_valid`` and ``fill_ready`` are
both high. An offered fill may change or be withdrawn while ``fill_ready`` is low.
``fill_ready`` is low during reset and tag initialization, and while an earlier fill is
still being written, which is at least four cycles for each fill.

A fill whose slot has no outstanding request (a stale fill) is taken and dropped. It is
counted in ``STALE_FILLS`` and sets ``STATUS.STALE_FILL``. No texel changes.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - taps of one quad on one word
     - one SRAM read serves them, every tap gets the word
   * - taps of different quads on one word
     - each tap gets the word, in quad order at the output
   * - lines of one quad in one set, more than two
     - the quad is looked up in two passes, every tap gets its line's texel
   * - a lookup of a line whose fill arrives in the same cycle
     - the lookup either hits the pending line and waits for the fill, or hits the filled line;
       the texel is the fill's in both cases
   * - a lookup of a line that is pending
     - the taps wait for that line's fill, no new request
   * - a miss while both ways of its set are pending
     - the lookup waits for one of the two fills
   * - a miss while the tag bank has four outstanding misses
     - the lookup waits for a fill of that tag bank
   * - a fill for a slot that is not pending
     - dropped and counted
   * - a victim line that earlier quads still read
     - those quads get the old line's texels, the quads after the miss get the new line's
   * - a core reset with requests outstanding
     - the requests are cancelled, their fills must not be sent
   * - invalidate with quads in flight
     - quads accepted before the command finish with the old contents

Replacement: each set keeps one LRU bit. The victim is the least recently used way among
those whose line is not pending and not still being written. A lookup updates the LRU bit of
its set.

APB
---

APB3 slave in the ``pclk`` domain. Addresses are byte addresses, registers are 32 bits and
word aligned. ``apb_paddr[1:0]`` is ignored, and so are write data bits that no field below names.
Bits that no field names read 0.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
   * - ``apb_paddr``
     - 12
     - in
   * - ``apb_pwdata``
     - 32
     - in
   * - ``apb_prdata``
     - 32
     - out
   * - ``apb_pready``
     - 1
     - out
   * - ``apb_pslverr``
     - 1
     - out

``CTRL``, ``STATUS`` and ``ID`` answer with no wait state. Counter reads cross to the core
domain and back and take up to 12 ``pclk`` cycles. An address that is not in the table ends
with ``apb_pslverr`` high and reads zero. Writes to read-only registers are ignored without an
error. ``apb_prdata`` is zero outside a read's last cycle.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``GATE_EN``: stop each partition's clock while it is idle. Bit 1 ``INVALIDATE``:
       writing 1 starts invalidate-all, reads 0.
   * - 0x004
     - ``STATUS``
     - RO, bit 2 W1C
     - 0x8 when idle after reset and tag initialization
     - bit 0 ``INIT_BUSY``: a tag clear is running, after a core reset or for an invalidate.
       Bit 1 ``INV_BUSY``: invalidate requested and not finished. Bit 2 ``STALE_FILL``: a stale
       fill was dropped (write 1 to clear).
       Bit 3 ``IDLE``: no quad, fill or line request in flight. Bit 4 ``CORE_RESET``: the core
       is in reset.
   * - 0x008
     - ``ID``
     - RO
     - 0x544C_3101
     - identification
   * - 0x010
     - ``QUADS``
     - RO
     - 0
     - quads accepted
   * - 0x014
     - ``LINE_HITS``
     - RO
     - 0
     - line lookups that found their line present and filled
   * - 0x018
     - ``LINE_MISSES``
     - RO
     - 0
     - line lookups that allocated a slot and issued a line request
   * - 0x01C
     - ``PENDING_HITS``
     - RO
     - 0
     - line lookups that found their line pending
   * - 0x020
     - ``FILLS``
     - RO
     - 0
     - fills written into the cache
   * - 0x024
     - ``STALE_FILLS``
     - RO
     - 0
     - fills dropped as stale
   * - 0x028
     - ``TAG_CONFLICT_CYCLES``
     - RO
     - 0
     - see Conflict costs
   * - 0x02C
     - ``BANK_CONFLICT_CYCLES``
     - RO
     - 0
     - see Conflict costs
   * - 0x030
     - ``OUTPUT_STALL_CYCLES``
     - RO
     - 0
     - cycles with ``texel_out_valid`` high and ``texel_out_ready`` low

Counters are 32 bits and wrap. During a core reset ``INIT_BUSY`` and ``CORE_RESET`` read 1.
``INV_BUSY`` reads 1 from the write of ``CTRL.INVALIDATE`` on. ``INIT_BUSY``, ``IDLE``,
``CORE_RESET`` and the fall of ``INV_BUSY`` are synchronized copies of core state and can lag
it by up to four ``pclk`` cycles.

``STALE_FILL`` is held in the APB domain, and the core reports each stale fill to it. The bit
is set no later than five ``pclk`` cycles after a stale fill is taken, and no later than ten if
another stale fill was taken in the five ``pclk`` cycles before. A stale fill taken during an
invalidate's tag clear is looked up after the clear, and these times count from its end. A
write of 1 clears the stale fills reported before it, so a stale fill taken after the write has
ended always sets the bit, and one taken just before the write can set it again after it. A
core reset clears the bit, and an APB reset alone leaves it as it is.

Invalidate
~~~~~~~~~~

Writing ``CTRL.INVALIDATE`` sets ``STATUS.INV_BUSY``. From the cycle in which the core receives
the command, ``quad_in_ready`` stays low. When no other command is crossing to the core, the
core receives it no later than 14 ``clk`` cycles after the rising ``pclk`` edge that ends the
access phase of the write, so ``quad_in_ready`` is low from the 14th rising ``clk`` edge after
that ``pclk`` edge on. A quad can still be accepted at that edge, and none after it. The bound
is one ``pclk`` cycle in which the command is launched, and four ``clk`` edges for the two
synchronizer flops, a first sample that can resolve one edge late and the ready register. Quads
already accepted finish normally with the old contents. The core then waits until no quad is in
flight and no line request is outstanding (fills are still taken), clears every tag bank in 64
cycles, and raises ``quad_in_ready`` again. ``STATUS.INV_BUSY`` falls after that. A command that
reaches the core before the clear of a running invalidate ends is merged into it. A later one
starts another invalidate. A core reset ends the invalidate.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``scan_en``
     - 1
     - shift enable, 0 in functional mode
   * - ``scan_in``
     - 14
     - chain inputs
   * - ``scan_out``
     - 14
     - chain outputs, undefined in functional mode

Chains by domain and level:

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - clock
   * - 0 to 1
     - ``u_quadrant0``
     - ``clk``
   * - 2 to 3
     - ``u_quadrant1``
     - ``clk``
   * - 4 to 5
     - ``u_quadrant2``
     - ``clk``
   * - 6 to 7
     - ``u_quadrant3``
     - ``clk``
   * - 8 to 9
     - ``u_addr_tag``
     - ``clk``
   * - 10 to 12
     - ``tl1_top``
     - ``clk``
   * - 13
     - ``tl1_top``
     - ``pclk``

In shift mode both clocks run at 100 MHz, ``scan_en`` is high and every clock gate is open.
