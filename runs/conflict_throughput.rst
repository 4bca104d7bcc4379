Conflict throughput
===================

The ``layout`` bench run sends streams of 40 copies of one quad on present lines and checks how
fast they return. With data-bank conflicts the streams were slower than the interface
specification promised, while every texel and both conflict counters were right. We found the
cause in the queue credits, corrected the specification and changed the bench's check with it.
The design is unchanged.

Before
------

The interface specification (Texels out, latency and throughput) said:

    A tag-bank conflict (two or more distinct lines of one quad in one tag bank) costs one
    cycle for each extra line in the busiest tag bank. A data-bank conflict (two or more
    distinct words of one quad in one data bank) costs one cycle for each extra word in the
    busiest bank.

The bench read this as a stream rate and required the last of 40 quads to return exactly
39 (1 + T + B) cycles after the first, with T and B the quad's tag-bank and data-bank conflict
cycles. At commit b3e570b (``QUEUE_DEPTH`` = 8) the sign-off bench check gave:

.. list-table::
   :header-rows: 1

   * - stream of 40 quads
     - expected, cycles
     - measured, cycles
   * - four lines in one tag bank
     - 157
     - 157
   * - two lines in one tag bank
     - 79
     - 79
   * - two words in each data bank
     - 79
     - 88
   * - four words in each data bank
     - 157
     - 252

Cycles are counted from the first return to the last, both included. ``BANK_CONFLICT_CYCLES``
rose by exactly 40 and 120.

Cause
-----

The terms below are those of the corrected specification. C is the number of cycles in which a
quad's lines are looked up, W the number of words in its busiest data bank.

A quad reserves one queue entry (credit) in each data bank for each of its words there, at the
edge at which its lookup starts (edge n + 3 for a quad alone). The entries come back only after
the collector reports the quad collected:

- the lookup takes C cycles, and each request reaches its queue two edges after its lookup,
- the last request is served in the cycle after it arrives, and collection starts once the
  quad has no unserved entry,
- the W words of the busiest bank are collected one a cycle, and ``collected`` is loaded with
  the advance of the last one, at edge n + 5 + C + W,
- the address/tag partition registers ``collected`` and updates its credit counters one edge
  later, so a lookup can take the entries at edge n + 8 + C + W.

An entry is therefore held for H = C + W + 5 cycles from its reservation. For a conflict-free
quad H is 7, which is why the specification puts the lowest depth for one quad per cycle at 7.
The last texels leave three edges after the last advance, so a quad alone returns at edge
n + 8 + C + W, which is n + 10 without a conflict.

In a stream, only K = ``QUEUE_DEPTH`` / W (rounded down) quads fit in the busiest bank's queue.
A quad's lookup starts no later than C cycles after the one before it, and no later than H
cycles after the one K places before it, since by then that quad's entries are free and the
K - 1 quads in between hold at most (K - 1) W entries. By induction the m-th quad starts no
later than m P cycles after the first, with P = max(C, H / K). Each quad returns a fixed
8 + C + W - 3 cycles after its lookup starts, so the last of N quads returns at most (N - 1) P
cycles after the first.

With four words in each bank, C = W = 4, H = 13 and K = 2: two quads start 4 cycles apart, the
third waits for the first one's entries, and the stream runs at 6.5 cycles a quad. Quad 39
starts 19 x 13 + 4 = 251 cycles after quad 0, which is the measured 252 cycles. With two words,
H = 9 and K = 4, quad 39 starts 9 x 9 + 3 x 2 = 87 cycles after quad 0 (88 measured).

No depth in the accepted range meets the old statement. One quad every W cycles with
C = W needs K W >= 2 W + 5, so K >= 4 for four words and a depth of at least 16, against a
largest accepted depth of 12. At depth 12 four-word quads run at 13 / 3 = 4.3 cycles a quad.

The old statement does not hold for a quad alone either. A quad reads a data bank in one
lookup cycle at most once, so C is at least W, but it can be more. In the quad with pixels at
(6, 8), (4, 9), (0, 3) and (3, 4) (64-bit texels, pitch 64), three lines in separate tag banks
share data banks in pairs. No two of them can be looked up in one cycle, so C = 3 with W = 2,
and ``BANK_CONFLICT_CYCLES`` rises by 2.

After
-----

The interface specification now gives the conflict costs as rules in a section of their own
(Texels out, Conflict costs): the lookup order that sets C, the counter that each extra lookup
cycle raises, the latency alone of n + 8 + C + W, the entry hold of C + W + 5 cycles and the
stream rate of one quad every P cycles. The earlier statement was corrected in the
specification because no queue depth in the accepted range meets it, and the bench's check
changed with it:

- each conflict quad is first sent alone and must give ``texel_out_valid`` first at exactly
  edge n + 8 + C + W,
- the stream's last return may come at most 39 P cycles after its first, where it had to come
  exactly 39 (1 + T + B) cycles after it,
- both conflict counters must still rise exactly, now over 41 quads,
- cases were added for three words in each data bank, the three lines of the example above, a
  32-bit quad with one tag-bank and one data-bank conflict cycle, and four conflict-free quads
  whose pixels read lines in all four tag banks (C = W = 1).

We checked the rules before writing them down with a scratch version of the bench that sent
1,400 random quads on present lines alone and then 40 times back to back, 400 of them with
32-bit texels. The latency alone, the split between the two counters and the stream length
agreed with the rules in every quad, and the stream length agreed exactly with a schedule of
C cycles a lookup and H cycles an entry.

Sign-off bench check on the working tree of commit f5bd3f3 (``signoff run
signoff/tl1_top.toml -j 4 --only lock,design,bench``), run ``layout``:

.. list-table::
   :header-rows: 1

   * - case
     - C
     - W
     - alone, edges
     - stream, cycles
     - allowed, cycles
   * - four lines in one tag bank
     - 4
     - 1
     - 13
     - 157
     - 157
   * - two lines in one tag bank
     - 2
     - 1
     - 11
     - 79
     - 79
   * - two words in each data bank
     - 2
     - 2
     - 12
     - 88
     - 88
   * - three words in each data bank
     - 3
     - 3
     - 14
     - 213
     - 215
   * - four words in each data bank
     - 4
     - 4
     - 16
     - 252
     - 254
   * - three lines sharing data banks in pairs
     - 3
     - 2
     - 13
     - 118
     - 118
   * - 32-bit texels, both conflicts
     - 3
     - 2
     - 13
     - 118
     - 118
   * - four tag banks, each of four turns
     - 1
     - 1
     - 10
     - 40
     - 40

All twelve runs pass. The checks were seen to fail. With the depth set to 7 in a scratch copy
of the RTL, four streams exceed their bound (two words 118 cycles against 88, four words 508
against 254). With the expected latency alone lowered by W - 1 in a scratch copy of the bench,
the two-word case fails at edge n + 11.
