Trnava-TL1 miss handling: protocol and model check
==================================================

The miss handling of Trnava-TL1, as the interface specification and the partition boundary
document describe it, was model-checked in Murphi before its RTL was written.

Both models pass.

Run it with ``model/murphi/run.sh``, which is the script that ``make model`` calls
(``model/murphi/run.sh quick`` runs only the two models as documented). The script needs the
Debian package ``rumur`` and gcc. It writes the generated C, the binaries, the logs and
``summary.txt`` to ``build/murphi/``. Every run is compiled with ``gcc -O2 -mcx16`` and is cut
off after 300 s. The script exits with status 1 when a run does not give its expected result:
each model as documented must pass, and each mutation must find its counterexample.
``model/murphi/trace.py LOG`` prints a rumur error trace of the pipeline model one line per
clock edge.

The protocol
------------

- A lookup that finds its line valid is a hit. A lookup that finds its line pending is a
  pending hit: its requests wait for the fill and no new request is issued. A lookup that
  misses takes a victim way, writes the tag as pending, enters the miss table and issues one
  line request that names the slot. The victim is the LRU way among the ways whose line is
  not pending and whose slot is not the slot of a fill that has not yet reached
  ``fill_drained``. With no such way, the lookup waits.
- Credits for all of a quad's requests are reserved in stage 3, before the tag read, so every
  looked-up request reaches its bank queue a fixed two edges after the read. A request's wait
  flag is the miss-table state in the cycle the request leaves the address/tag partition.
  Lookups never run ahead of dispatch. A quad with more lines in one set than there are ways
  is looked up in two passes.
- The memory side answers in any order. The top sends a fill to the address/tag partition
  only when every fill buffer is empty. If the slot is pending, the miss entry and the pending
  bit are cleared at that edge, and ``fill_accept`` writes the words into all buffers in the
  next cycle. Otherwise the fill is stale and is dropped (``fill_drop``).
- A bank holds its fill word until no valid, ready and unserved entry reads the slot. It then
  writes the word in place of a pick and, at the end of that cycle, wakes the entries that
  wait on the slot. A request that arrives while the word for its slot is held waits. The
  conflict pick grants only entries that are valid, not waiting, not served and on the picked
  slot.
- The collector takes quads in order, lane by lane. It takes a quad once its done marker has
  reached the banks and every bank shows no unserved entry of that quad. Credits return when
  the quad is collected.

The models
----------

``model/murphi/messages.m``: the message model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Agents: three readers, one cache with one set of two ways (slot = way, LRU bit, tag states
  invalid, valid and pending, SRAM word per slot), and the memory side. Three line addresses
  form a scalarset.
- Messages: LOOKUP, DATA, LINEREQ and FILL. Each receiver lists the states in which it
  expects each message, and any other arrival fails an assertion: DATA to a reader that is
  not waiting, DATA of another line, LINEREQ for a slot with an outstanding request, FILL for
  a slot that is not pending and not stale, and FILL of another line.
- Covered: line request, fill, pending hit (several readers parked on one slot), hit under
  miss (cover hit 1,524 times), two misses outstanding with fills in either order, stale fill
  dropped and flagged, and core reset (tags cleared, requests cancelled, fills of cancelled
  requests not sent).
- Invariants: one slot holds one line; a slot is pending exactly when one request for it is
  outstanding (in the channel, at the memory or as a fill on its way); a parked reader waits
  on a pending slot of its own line.
- Left out: timing, banks, queues and credits, all of which are in the pipeline model.

``model/murphi/pipeline.m``: the pipeline model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One firing of rule ``clk`` is one clock edge. It computes every register from the state of
the cycle that ends at that edge. The rules ``line``/``go`` (a quad enters stage 3),
``mem`` (the memory side loads the top's fill port register) and ``stale`` are the
environment. Contents:

- One tag bank with one set and two ways. Slot = way. LRU bit. Tag entry with valid, line and
  pending bits. Miss table with one entry per slot. Victim bar until ``fill_drained``. Tag
  write port with its read stalls.
- Stage 3 read and stage 4 compare with the write bypass. A miss that has no victim holds in
  stage 4. Credits are reserved before the read. Two passes for a quad with three lines.
  ``req_*`` registers (slot, lane, quad, wait) and ``done_valid``.
- Two data banks. Each has a queue of depth two (entries: slot, lane, quad, wait, served, data,
  age order), a fill buffer of one word, an SRAM word per slot, the conflict pick, the fill
  write and wake-up, and the arrival compare.
- The top: fill port register, ``fill_valid``, ``fill_accept``/``fill_drop``, registered
  ``fill_idle``, and ``fill_drained``. The collector: advance register, lane-by-lane gather,
  ``collected``, and the credit return.
- Quads: one to three distinct lines each. Each line has its word in bank 0, bank 1 or both,
  with at most two words in a bank. At most ``NQ`` quads are in flight, from the stage 3
  reservation to collection.
- Checks:

  - Ownership invariants: one slot holds one line; a slot is pending exactly when its
    miss-table entry is valid; a pending slot has exactly one outstanding request (at the
    memory or in the fill port); a slot that is not pending has none.
  - Data: at the gather, every entry is served, and its data is the line that the entry
    reads. The data value is the line identity that the fill brought, so the data of the
    previous or the next line of the slot fails this check.
  - Order: quads are collected oldest first. At the last lane, no request or entry of the
    quad remains on its way, in a queue or in the address/tag partition.
  - Deadlock: described under the decisions below.

- Covers: a fill word held by a ready reader; a request that arrives while its slot's word is
  held; a miss that waits with both ways pending or barred; a second pass; ``NQ`` quads in
  flight.

Left out of the pipeline model, and why:

- Four tag banks and 64 sets: one set with two ways holds every hazard of victim choice.
  Miss-table full cannot occur with two ways, so that stall is not exercised.
- Sixteen banks and four quadrants: two banks give "every bank" and "all buffers" their
  meaning. ``clear_now`` and ``clear_next`` are modelled as the predicate that they register
  (no valid, unserved entry of the quad after the previous edge), not as two signals.
- Queue depth 8: the model uses depth two. Foreign picks (see below) stand for the extra
  entries.
- Data-bank conflicts within one line cannot occur (a line has one word in each bank). Lanes
  arise from several lines of one quad in a bank. Dispatch sends one line per cycle because
  there is one tag bank.
- The quad-in queue, stages 1 and 2, output stalls (``texel_out_ready``; these only delay
  collection and credits), ``line_req_ready`` backpressure (folded into the memory delay),
  32-bit texels, reset and tag initialization (the message model has reset), invalidate,
  counters, APB and clock gating.

Sizes, states and run times
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The runs used a 15-thread machine. The times are wall times of the verifier.

.. list-table::
   :header-rows: 1

   * - run
     - size
     - states
     - time
     - result
   * - ``messages``
     - 3 readers, 2 ways, 3 lines
     - 8,920
     - < 1 s
     - pass
   * - ``pipeline_nq2``
     - 2 quads, depth 2, 1 set x 2 ways, 2 banks, 3 lines
     - 952,039
     - 3 s
     - pass
   * - ``pipeline_nq3``
     - 3 quads, otherwise as above
     - 2,556,903
     - 8 to 13 s
     - pass
   * - ``pipeline_nobub``
     - 3 quads, no foreign picks
     - 867,113
     - 2 s
     - pass. The hold covers are not hit.
   * - ``pipeline_wakein``
     - 3 quads, wake also clears the arriving entry
     - 2,556,903
     - 10 s
     - pass

No run was cut down. The largest run, with three quads, takes under 15 s, and
``run.sh`` takes about 90 s for all 17 runs. The mutation runs stop at their first error
after 56 to 530,000 states, in under 3 s each.

Decisions the documents leave open
----------------------------------

Each decision below is the smallest one that is consistent with the documents. The RTL should
make the same choices, or the model must be changed to match it.

1. **Data.** The data of a line is its identity. The memory image does not change, since the
   cache is not coherent and invalidate is left out. A line that is refilled later carries
   the same data.
2. **Tag bypass and port.** The stage 4 compare sees every earlier tag write, both allocations
   and pending clears (the documented bypass). Every tag write takes one port cycle, and a
   stage 3 read stalls in that cycle. An allocation writes in the cycle after its compare. A
   fill's pending clear writes in its ``fill_valid`` cycle, because ``fill_valid`` has no
   ready. An allocation write that collides with it waits one cycle.
3. **Miss without victim.** The line holds in stage 4 and compares again in every cycle. The
   read behind it stalls.
4. **Dispatch.** One line is read per cycle (one tag bank). A line's requests to all its banks
   leave at its stage 4 edge. The lane is the line's order among the quad's lines that have a
   word in that bank. A new quad or a second pass is read only after the previous line's
   requests have left, that is, with stage 4 empty.
5. **Credit wait.** A quad whose credits are not free is not offered. This is equivalent to
   waiting in stage 3, because nothing behind it can be looked up.
6. **The allocating request** carries ``req_wait`` set, because its line is pending from that
   edge.
7. **Fill send.** The documents say "after ``fill_accept`` or ``fill_drop``" and "once every
   quadrant shows ``fill_idle``". ``fill_idle`` is an out register, so in the cycle after an
   accept it still shows the buffers as they were before the words went in. The model
   therefore sends the next ``fill_valid`` no earlier than the cycle after the previous
   fill's ``fill_drained``, with ``fill_idle`` high. This keeps "only when every buffer is
   empty", and it means that only one slot is barred at a time. The RTL must not send a fill
   on the ``fill_idle`` of the cycle right after an accept.
8. **Timing of ``fill_idle``, ``fill_drained`` and the bar.** ``fill_idle`` in cycle c says
   that the buffers were empty in cycle c-1. ``fill_drained`` pulses in the first cycle from
   accept+2 with ``fill_idle`` high. The bar is set at the edge that clears the pending bit,
   so the slot is never a victim in between. The bar is lifted at the edge where
   ``fill_drained`` is registered.
9. **Memory latency.** The memory may offer a fill from the second edge after the
   allocation. This is shorter than the real path, so it is conservative.
10. **Wake-up scope.** The wake at a fill write clears the entries that are in the queue in
    that cycle. An entry that is written at the same edge keeps its flag. With the bar in
    place, the other choice also passes (run ``pipeline_wakein``).
11. **Read data** are written into the granted entries at the grant edge, one edge early.
    This makes no difference, because the gather comes at least two edges later.
12. **Collection.** The advance register loads at an edge when ``done_valid`` was loaded at
    least three edges earlier and the clear predicate holds in that cycle (matching the hit
    pipeline: done at n+4, advance at n+7, gather at n+8). It collects one lane per cycle,
    back to back across quads. Credits can be used from the cycle after the gather edge of
    the last lane.
13. **Foreign picks.** In any cycle a bank may spend its pick on a slot outside the model.
    This stands for the up to ``QUEUE_DEPTH``-1 older ready entries of other slots that a
    real bank can hold. A fill write is never delayed by a foreign pick. Without foreign
    picks, with two slots and depth two, a ready reader is served within two cycles, and
    the hold rule is never used (the covers are not hit in ``pipeline_nobub``). In the real
    design a backlog of ready entries builds up at one arrival per cycle because every fill
    write takes a pick cycle, so the delay is real. The models as documented pass with foreign
    picks.
14. **Stale fills.** The pipeline model offers a stale fill only when ``fill_valid`` is sent
    at the next edge, so its slot cannot become pending while it waits. The message model
    shows why the interface requires this (see below).
15. **Deadlock check.** Rumur's ``liveness`` property did not finish its proof within five
    minutes at two quads, so the model uses a drain mode instead. From any state, rule
    ``drain`` stops new quads, stale fills and foreign picks. The memory side still answers
    every request, in any order and after any delay. In drain mode, inputs are finite and
    every counter saturates, so every maximal run ends at a fixed point. A fixed point with a
    quad still in flight is a state whose only successor is itself, and rumur reports it as a
    deadlock (the default stuttering detection). On reaching ``nq`` = 0, drain mode ends. This
    shows that from every reachable state every quad in flight can be collected, whatever
    order the memory side answers in.

Hazards and counterexamples
---------------------------

Each hazard was checked by removing or changing the rule that is meant to prevent it (the
``MUT_*`` constants in ``pipeline.m``) and confirming that the model then fails. The search
is multi-threaded, so a new run can print a different, equally valid trace. The traces below
come from one run each. With every
rule as documented, the model passes. So the documented design prevents all five hazards,
and each rule is needed. Traces are given one edge a line: lines L0, L1 and L2, slots s0 and
s1, banks B0 and B1, and W = waiting. "x" marks a bank's foreign pick.

a) Conflict pick granting waiting entries (``mut_a``, fails at two quads)
   Quad Q0 = {L0 in B0, L2 in B1, L1 in B1}. It has three lines in one set, so it takes two
   passes.

   - L0 misses into s0 and L2 into s1. L2's fill is accepted, and its word is written at
     edge 9. Q0's L2 entry in B1 wakes but stays unserved (foreign picks at edges 10 to 13).
   - Pass 2: L1 waits for the bar on s1. At edge 12 it is allocated into s1, evicting L2, and
     its entry enters B1 waiting.
   - At edge 15 the pick for Q0's L2 entry also grants the waiting L1 entry, which gets L2's
     word.

   The rule that removes it: grants only entries that are not waiting. The new line's word is
   held in the buffer until the old reader is served, and only then written, before the
   waiter is woken.

b) A fill waking the waiters of the next line of its slot (``mut_b``, fails at two quads and
   at three)
   Quads Q0 = {L0 in B0, L2 in B1, L1 in B0} and Q1 = {L2 in B1}.

   - L0 misses into s0 and L2 into s1. L2's fill is accepted and written at edge 8.
   - Pass 2: at edge 9, L1 is allocated into s1.
   - L1's fill is accepted at edge 11. At edge 12 its word is held in B1 by Q0's ready,
     unserved L2 entry (foreign picks).
   - Q1 looks up L2, which misses. Without the bar, L2 is allocated into s1 again at edge 13,
     and Q1's L2 entry enters B1 waiting.
   - Q0's L2 entry is served at edge 14. L1's word is written at edge 15 and wakes Q1's L2
     waiter, which reads L1 at edge 16.

   The plan's second reading expected this hazard to need three quads. The model finds it
   with two, because pass 2 of Q0 acts as the middle quad. It passes without foreign picks (``mut_b_nobub``).
   The rule that removes it: a slot is not a victim until its fill has drained in every bank.

c) A request reading the SRAM before the fill word is in its bank. Three rules guard this,
   and each was removed in turn.

   - Without the arrival compare (``mut_c2``, fails at two quads):

     - L2 is allocated into s0, evicting L1, and its fill is accepted at edge 23. The word is
       held in B1 by an older, ready entry of Q0 for L1 (foreign picks).
     - Q1 = {L2 in B1} hits L2 after the miss entry was cleared, so its entry arrives with
       ``req_wait`` low at edge 25.
     - The pick at edge 27 grants Q1's L2 entry together with the L1 reader, and Q1 gets L1.

     The rule that removes it: an arriving request waits if the buffer holds a word for its
     slot that is not written in that cycle.
   - With the next fill sent before every buffer is empty (``mut_c1``, fails at two quads;
     this trace is from a three-quad run):

     - L0's word for s0 is held in B0 by an older, ready reader of s0 (L2, foreign picks).
     - L1's fill is accepted at edge 14, and its word for s1 queues behind in B0.
     - Q1 = {L1 in B0} hits L1 after L1's clear and arrives with ``req_wait`` low. B0's
       buffer holds s0, not s1, so the compare misses.
     - At edge 17 Q1's entry reads s1 in B0's SRAM, which still holds nothing (or the
       previous line).

     The rule that removes it: fills are sent only when every buffer is empty.
   - With the words reaching the buffers one cycle after ``fill_accept`` (``mut_c3``, fails
     at two quads): ``fill_drained``, which is counted from the accept, comes while B1 still
     holds L2's word for s1. L0 is then allocated into s1 at edge 15, and L2's late write
     wakes Q1's L0 waiter, which reads L2. The rule that removes it: the words are written at
     ``fill_accept``, which is also the point that the drained count and the arrival compare
     rely on.

d) Fill wake-up deadlock on a request held for credits (``mut_d``: credits taken when the
   request leaves, wait flag taken at the tag compare; fails at two quads)

   - Q0 = {L1 in B0 and B1} misses L1 into s0.
   - Q1 = {L1 in B0, L2 in B0}. L1 hits, and B0 is then full. L2 misses into s1, and its
     request waits in stage 4 for a credit, with its wait flag already set at edge 6.
   - L2's fill is accepted at edge 9 and written at edge 11. Q0 is collected at edge 9 and
     frees a credit.
   - Q1's L2 request enters B0 at edge 11, carrying the old wait flag, in the same cycle
     that the word is written. No fill for s1 will come again, the entry waits forever, and
     the drain run stops at a fixed point.

   Other runs of the same mutation end differently. The stale-flagged L1 entry waits on s0,
   L2 is later allocated into s0, and L2's fill wakes the L1 entry, which then reads L2's
   word. ``run.sh`` accepts either failure. The rule that removes it: credits are reserved
   before the tag read, and the wait flag is taken when the request leaves.

e) Early collection (``mut_e1``: the collector ignores the done marker; ``mut_e2``: it takes
   ``done_valid`` but not the two edges that the marker needs to reach the banks; both fail
   at one quad)

   - ``mut_e1``: Q0 = {L1 in B1}. The clear predicate holds while Q0's only request is still
     in ``req_*``, and the quad is gathered at edge 3 with no entry.
   - ``mut_e2``: Q0 = {L1 in B0}. The request is written at edge 3, and the quad is gathered
     at edge 4 while its entry is still waiting.

   The rule that removes it: ``advance`` only after ``done_valid`` was seen two edges earlier
   and every bank shows clear.

Message model: a stale fill in flight (``messages_r5``, ``STALE_IN_FLIGHT`` = 1)
   A reader misses L1 into s0. A fill for s1 with no outstanding request is sent. A second
   reader misses L0 into s1. The stale fill then arrives, finds s1 pending, and is taken as
   L0's line. The cache cannot tell it apart from a real fill. The rule that removes it is
   the interface's supplier rule: after a core reset the memory side must not return fills
   for cancelled requests. The model as documented offers stale fills only for a slot that
   is not pending when they arrive, and it passes. This is review finding R5, found again.
   It adds no rule.

Bench cases
-----------

The tag bank is line address bits 1:0 and the set is bits 7:2 XOR bits 13:8 (partition
document, Conventions). The cases use the review's same-set recipe (R3): 64-bit texels
(``format`` = 1), ``base`` = 0, ``pitch`` = 64. Lines A, B and C have top-left texels (0,0),
(8,8) and (16,16) (line addresses 0, 260 and 520), and all three fall in set 0 of tag bank 0.

A pixel at a line's top-left texel (X, Y) reads words 0, 1, 4 and 5 of that line (data banks
0, 1, 4 and 5). This is "bank 0" below. A pixel at (X+2, Y+2) reads words 10, 11, 14 and 15.
This is "bank 1". A quad gives all four pixels; repeat a pixel to leave the quad with fewer
lines. For example, A/B0 means ``quad_in_u`` = ``quad_in_v`` = 0 in all four pixel fields, and
A/B1 means u = v = 2.

**Backlog preamble P(bank).** Foreign picks are older ready entries of other slots. To make
them, send one quad per cycle for about 40 cycles, each a single pixel at the top-left (for
bank 0) or at +2,+2 (for bank 1) of a different line that is already present and lies in
another set. Let the memory side answer some unrelated miss every four cycles; every fill
write takes a pick cycle, so the bank's queue fills up with ready, unserved entries. Start
the case's quads while the queue is full. Every case checks every texel against the memory
image. The RTL has a cover on "fill word held while a ready entry reads its slot", which
would show that a case reached the hold. No bench run hits it: a probe of every bank in the
runs ``miss_cases``, ``misses``, ``layout`` and ``random``, and in a run at queue depth 12,
found no fill word held past the cycle after its accept, since no ready entry waits long
enough behind the others. The recipes below therefore do not reach the hold, and the rules
of hazards (b) and (c) are shown by the model runs alone (*Trnava-TL1 design review*, second
reading).

1. **TL1-MISS-a (conflict pick and waiting entries).** P(bank 1). Q0 = pixels A/B0, C/B1,
   B/B1. The quad has three lines in one set, so it is looked up in two passes. Answer C's
   request at once, hold A's, and answer B's request as soon as it appears. Expect Q0's B
   taps to carry B's texels and its C taps C's texels.
2. **TL1-MISS-b (victim bar until fill_drained).** P(bank 1). Q0 = A/B0, C/B1, B/B1 (two
   passes). Q1 = C/B1, sent right after Q0 is accepted. Answer C, then B as soon as each
   request appears. Hold A's fill until Q1's request for C has been issued, then answer
   everything. Expect Q1's taps to be C's texels, not B's. Also run it with three quads:
   Q0 = A/B1, Q1 = B/B1 (miss, evicts A), Q2 = A/B1 (miss again), with Q0's entry delayed
   by P(bank 1).
3. **TL1-MISS-c2 (arrival compare).** Make A and B present, then P(bank 1). Q0 = A/B1 and
   Q0' = C/B0 (C misses and evicts A's way). Answer C at once. While C's word is held in
   banks 10, 11, 14 and 15 by Q0's A entry, send Q1 = C/B1, a hit after the clear. Expect
   Q1's taps to be C's texels.
4. **TL1-MISS-c1 (fills only into empty buffers).** P(bank 0). Make two misses outstanding
   on the two ways of the set: Q0 = A/B0, B/B0 with fills held. Answer one fill while an
   older reader of its slot is backlogged, then offer the second fill in the very next
   cycle. Then send Q1 = the second line /B0 as soon as ``fill_ready`` allows. Check that
   ``fill_ready`` stays low until every buffer is empty (at least four cycles per fill) and
   that Q1 gets its own line's texels.
5. **TL1-MISS-c3 (buffers written at fill_accept).** The same stimulus as TL1-MISS-b. In
   addition, check with an assertion in the RTL simulation that every bank's fill buffer is
   loaded in the ``fill_accept`` cycle and that ``fill_drained`` never comes before the
   last bank's SRAM write.
6. **TL1-MISS-d (credits before the tag read).** With ``QUEUE_DEPTH`` = 8 (the default),
   send Q0 = A at u = v = 0 (a miss) and hold its fill. Then send eight quads Q1 to Q8, each
   a hit on a different present line with its word in data bank 0. Then send Q9 = B/B0 (a
   miss) and Q10 = A/B0 (a pending hit). Answer B at once and A last, with a supplier that
   answers in one cycle. Expect all quads to come back in order with no hang. This is review
   R1's case, with the fill answered while requests hold for credits.
7. **TL1-MISS-e (done marker).** 64-bit texels, pixels at u = 1 and u = 5 with v = 0. Data
   banks 1 and 2 then get two words each (review R2). Run it once with both lines present
   and once with the second line missing and answered in one cycle. Expect every tap to be
   correct, and expect the quad to leave no earlier than n + 10.
8. **TL1-MISS-stale (stale fill dropped).** With no miss outstanding, offer a fill for slot
   0x002. Expect it to be taken, ``STALE_FILLS`` to count 1, ``STATUS.STALE_FILL`` to be
   set, and no texel to change. The memory side rule (no fills for cancelled requests) is the
   supplier's duty and cannot be checked at the ports.

What the model found beyond the five hazards
--------------------------------------------

- The hold rule (the bank keeps its fill word while a ready reader of the old line remains)
  only matters when a ready entry can be delayed by other ready entries. With two slots and
  depth two, that never happens without foreign picks. Decision 13 is what gives this rule,
  and the victim bar, their meaning in the model.
- The ``fill_idle`` out register lags by one cycle. Decision 7 (no ``fill_valid`` before the
  previous fill's ``fill_drained``) is now one of the top rules of the partition document.
- Hazard (b) needs only two quads when the first quad takes two passes.
