Trnava-TL1 partitions and their boundaries
==========================================

The block is built as three hardened levels. ``tl1_top`` holds one ``tl1_addr_tag``
(``u_addr_tag``) and four ``tl1_quadrant`` (``u_quadrant0`` to ``u_quadrant3``) from one
abstract. This document fixes every partition port and the cycle in which each signal is
valid. The ports of ``tl1_top`` are in the interface specification.

Conventions
-----------

- One clock, ``clk``, in every partition. Each partition's ``clk`` is a branch of the core
  clock behind its root clock gate in the top.
- ``rst`` is a synchronous, active-high reset driven from a top register. Each partition
  registers it once more before use.
- "out reg" means that the port is driven straight from a flip-flop. Every partition input is
  taken into a flip-flop before any logic, except those marked "logic" below: the quad
  inputs of ``tl1_addr_tag`` (stage 1 logic, 350 ps outside), ``advance`` and
  ``advance_last`` of ``tl1_quadrant`` (output register enable and clear flags, 350 ps
  outside), and ``req_valid``, ``req_slot`` and ``req_seq`` of ``tl1_quadrant`` (the compare
  with the held fill word and the clear flags count a request in the cycle it arrives, 350
  ps outside). Other ports have 650 ps outside the partition.
- Bus fields for data bank b (0 to 15) sit at the bank's index, for example ``req_slot`` bits
  ``9b+8:9b``. Data bank b lives in quadrant ``b >> 2`` as its local bank ``b & 3``.
- Quad sequence numbers are 5 bits. ``tl1_addr_tag`` numbers quads from 0 after reset in the
  order it accepts them. The quadrants' collection position starts at quad 0, lane 0 after
  reset. At most 16 quads are between dispatch and collection.
- The tag bank of a line is line address bits 1:0, its set is bits 7:2 XOR bits 13:8, and
  its tag is bits 32:8.
- A slot is ``{tag bank[1:0], set[5:0], way}``. In every data bank, slot bit 8 selects the
  SRAM and bits 7 to 0 are its address.
- ``QUEUE_DEPTH`` (default 8, 4 to 12) is a parameter of ``tl1_top``, ``tl1_addr_tag`` and
  ``tl1_quadrant`` with the same default in each. The top instantiates the partitions with no
  parameter override, because each partition is hardened at its default and its netlist and
  abstract carry no parameter.

Hit pipeline
------------

Edge n accepts the quad into the top's quad-in queue. The quad is in the queue's head register
in cycle 1, the cycle between edges n and n+1.

.. list-table::
   :header-rows: 1

   * - edge
     - level
     - loads
   * - n
     - top
     - quad-in queue head register
   * - n+1
     - address/tag
     - stage 1: tap coordinates, line and group coordinates, first half of gy * pitch
   * - n+2
     - address/tag
     - stage 2: line addresses, words, line merge, per-bank word merge flags
   * - n+3
     - address/tag
     - stage 3: tag-bank groups, lanes and tap masks, credits reserved, tag SRAM read
   * - n+4
     - address/tag
     - stage 4: tag compare, slot, wait flag; ``req_*`` and ``done_*`` output registers
   * - n+5
     - quadrant
     - request written into its bank queue
   * - n+6
     - quadrant
     - conflict pick: served flags, SRAM read; ``clear_now`` and ``clear_next``
   * - n+7
     - quadrant, top
     - read data into the granted entries; top ``advance`` register
   * - n+8
     - quadrant
     - gather output register (``gather_data``, ``gather_mask``)
   * - n+9
     - top
     - final gather, half select, ``texel_out_*`` output register
   * - n+10
     - top
     - first edge at which the filter can take the texels

tl1_addr_tag
------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - kind
     - description
   * - ``clk``, ``rst``
     - 1
     - in
     -
     - clock branch, synchronous reset
   * - ``scan_en``
     - 1
     - in
     -
     - shift enable
   * - ``scan_in``, ``scan_out``
     - 2
     - in, out
     -
     - two chains; ``scan_out`` is tied low in RTL and stitched in layout
   * - ``quad_valid``
     - 1
     - in
     - logic
     - the top's quad-in head register holds a quad
   * - ``quad_u``, ``quad_v``
     - 64 each
     - in
     - logic
     - as ``quad_in_u``, ``quad_in_v``
   * - ``quad_base``, ``quad_pitch``, ``quad_format``
     - 31, 13, 1
     - in
     - logic
     - as ``quad_in_base``, ``quad_in_pitch``, ``quad_in_format``
   * - ``quad_ready``
     - 1
     - out
     - out reg
     - the head is taken at the next edge if ``quad_valid`` is high. Every quad offered
       while it is high must be taken.
   * - ``req_valid``
     - 16
     - out
     - out reg
     - one request for each data bank
   * - ``req_slot``
     - 144
     - out
     - out reg
     - 9 bits a bank
   * - ``req_mask``
     - 256
     - out
     - out reg
     - 16 bits a bank, the taps that read this word
   * - ``req_lane``
     - 32
     - out
     - out reg
     - 2 bits a bank, the request's order among this quad's words in the bank
   * - ``req_seq``
     - 80
     - out
     - out reg
     - 5 bits a bank, quad sequence number
   * - ``req_wait``
     - 16
     - out
     - out reg
     - the line was pending in the miss table in the cycle the request left
   * - ``done_valid``
     - 1
     - out
     - out reg
     - the quad's last requests leave at the same edge
   * - ``done_lanes``
     - 2
     - out
     - out reg
     - lanes of the quad minus one (most words in one bank, minus one)
   * - ``collected``
     - 1
     - in
     -
     - the oldest quad in flight has been collected; its queue credits return
   * - ``line_valid``, ``line_addr``, ``line_slot``
     - 1, 33, 9
     - out
     - out reg
     - line request to the top's port register
   * - ``line_ready``
     - 1
     - in
     -
     - the top takes the line request at this edge if ``line_valid`` is high. The partition
       sees a take only a cycle later, so it shows a request for one cycle and shows it again
       later if it was not taken, and the top never raises ``line_ready`` in two cycles
       running. A line request can leave every second cycle.
   * - ``fill_valid``, ``fill_slot``
     - 1, 9
     - in
     -
     - one-cycle pulse: look up a fill. The top sends the next one only after
       ``fill_accept`` or ``fill_drop`` for this one.
   * - ``fill_accept``
     - 1
     - out
     - out reg
     - one-cycle pulse: the fill's miss entry was cleared at the previous edge and its tag
       entry is no longer pending. The top writes the fill words into the banks' buffers in
       this cycle.
   * - ``fill_drop``
     - 1
     - out
     - out reg
     - one-cycle pulse: the slot was not pending, the fill is stale
   * - ``fill_drained``
     - 1
     - in
     -
     - one-cycle pulse: all sixteen banks have written the last accepted fill into their
       SRAM. Until then its slot cannot be a victim.
   * - ``invalidate``
     - 1
     - in
     -
     - one-cycle pulse: clear every tag bank. The top sends it only with no quad in flight
       and no miss outstanding.
   * - ``init_busy``
     - 1
     - out
     - out reg
     - the tag clear after ``rst`` or ``invalidate`` is running
   * - ``busy``
     - 1
     - out
     - out reg
     - a quad is in stages 1 to 4 or still has requests to send
   * - ``miss_outstanding``
     - 1
     - out
     - out reg
     - a miss-table entry is valid or a line request is queued
   * - ``ev_hits``, ``ev_pending_hits``, ``ev_misses``
     - 3 each
     - out
     - out reg
     - lookups of each kind in this cycle
   * - ``ev_tag_conflict``, ``ev_bank_conflict``
     - 1 each
     - out
     - out reg
     - a tag-bank conflict cycle, an extra dispatch cycle

Fill timing. With ``fill_accept`` high in cycle a, the miss entry was cleared at edge a-1, so a
request loaded into ``req_*`` at edge a-1 or earlier carries ``req_wait`` for that line if its
line was pending, and a request loaded at edge a or later carries ``req_wait`` low. The fill
words are in every bank's buffer from edge a on, so a later request finds the word held there
and waits for it (see the quadrant's fill buffer).

tl1_quadrant
------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - kind
     - description
   * - ``clk``, ``rst``, ``scan_en``
     - 1
     - in
     -
     - as above
   * - ``scan_in``, ``scan_out``
     - 2
     - in, out
     -
     - two chains
   * - ``req_valid``, ``req_slot``, ``req_mask``, ``req_lane``, ``req_seq``, ``req_wait``
     - 4, 36, 64, 8, 20, 4
     - in
     - logic for valid, slot and seq
     - the four local banks' slices of the address/tag partition's ``req_*``
   * - ``fill_valid``
     - 1
     - in
     -
     - write ``fill_slot`` and the words into the four banks' fill buffers at this edge.
       The top sends one only when every buffer is empty.
   * - ``fill_slot``
     - 9
     - in
     -
     - slot of the fill
   * - ``fill_data``
     - 256
     - in
     -
     - local bank k's word in bits ``64k+63:64k``
   * - ``fill_idle``
     - 1
     - out
     - out reg
     - every fill buffer of the quadrant is empty
   * - ``advance``
     - 1
     - in
     - logic
     - collect the lane at the collection position: load ``gather_*`` at this edge, free
       the lane's entries, move the position
   * - ``advance_last``
     - 1
     - in
     - logic
     - with ``advance``: the lane is the quad's last, the position moves to lane 0 of the
       next quad; otherwise to the next lane
   * - ``clear_now``
     - 1
     - out
     - out reg
     - in cycle c: no bank holds a valid unserved entry of the position's quad, as the
       position stands in cycle c (after edge c-1), counting the grants of cycle c-1 and the
       requests written at edge c-1
   * - ``clear_next``
     - 1
     - out
     - out reg
     - the same for the quad after it
   * - ``gather_data``
     - 1024
     - out
     - out reg
     - tap i in bits ``64i+63:64i``: the word of the collected lane in the local bank whose
       entry's mask has tap i, zero where no local entry has it
   * - ``gather_mask``
     - 16
     - out
     - out reg
     - taps delivered by this quadrant in the collected lane

Bank rules:

- An entry holds word slot, tap mask, lane, sequence number, wait flag, served flag and 64 bits
  of data. Age order is the order of arrival.
- A request is written at the edge after it arrives. Its wait flag is ``req_wait``, or set if
  the bank's fill buffer holds a word for the same slot that is not written in this cycle.
- The conflict pick takes the oldest valid entry that is neither waiting nor served, reads its
  slot, and grants every valid entry that is neither waiting nor served and has the same slot.
  The read data is written into every granted entry at the next edge.
- A fill word in the buffer is written into the SRAM in the first cycle in which no valid
  entry that is not waiting and not served reads the same slot. The write takes the SRAM in
  place of a pick. At the end of that cycle every entry waiting on that slot is woken.
- Entries of the collected lane are freed at the ``advance`` edge.

tl1_top
-------

The top connects the partitions as above and adds these rules:

- ``advance`` for quad Q is loaded at an edge only if, in the cycle that the edge ends,
  ``done_valid`` for Q was seen at least two edges earlier and every quadrant's clear for Q is
  high. The clear for Q is ``clear_next`` in a cycle in which ``advance`` and
  ``advance_last`` are high, since the position moves to Q at the end of that cycle, and
  ``clear_now`` otherwise. This lets single-lane quads be collected in consecutive cycles.
- ``collected`` is a register loaded together with the ``advance`` of a quad's last lane.
- Fill sequence: the port register holds the fill, ``fill_valid`` goes to the address/tag
  partition for one cycle once every quadrant shows ``fill_idle`` and the previous accepted
  fill has had its ``fill_drained``, ``fill_accept`` drives the quadrants' ``fill_valid``
  directly, and ``fill_drained`` is pulsed in the first cycle from the second after the
  accept in which every quadrant shows ``fill_idle``. Because ``fill_idle`` is an out
  register, it still shows empty buffers in the cycle after an accept, so it must never
  release the next fill on its own.
