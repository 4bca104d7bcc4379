Mutants
=======

The sign-off command draws 30 mutants over all modules of a level and 20 more in its control
logic, and counts one as caught when a run of the bench fails or hangs with it. The bars are 26
of 30 and 14 of 20. The partitions have no bench of their own and are tested through the top
bench, at ``dut.u_quadrant0`` to ``dut.u_quadrant3`` and at ``dut.u_addr_tag``. Each level ran
with::

   signoff run signoff/LEVEL.toml -j 3 --only lock,design,bench,coverage,mutants --out build/signoff/hT_LEVEL

one level after the other, on the working tree of commit 1a4fe63 with the bench case of three
woken entries (Tests added) not yet committed. The machine was shared with other jobs, at a load
of about 15.

.. list-table::
   :header-rows: 1

   * - level
     - all, caught
     - control, caught
     - proved equal or set aside
     - bench check, s
     - mutants check, s
     - whole run
   * - ``tl1_top``
     - 29 of 30
     - 18 of 20
     - 1 and 3 equal
     - 685
     - 1,336
     - 22 min 20 s
   * - ``tl1_quadrant``
     - 27 of 30
     - 18 of 20
     - 1 and 2 set aside (RAM pins)
     - 685
     - 868
     - 14 min 33 s
   * - ``tl1_addr_tag``
     - 27 of 30
     - 18 of 20
     - 3 and 1 equal
     - 633
     - 924
     - 15 min 29 s

Mutants proved equal or set aside are replaced in the draw, so every level has 30 and 20 that
count. The draws and the verdicts are those of the run before, at commit f5bd3f3, at -j 4 on a
quieter machine (bench check 252 to 270 s, whole runs 6 to 13 minutes). The checks run side by
side within a level, so the mutants check sets the time of the whole run. The twelve runs take
13.6 s of simulation under this load, against 9 s before, and the new case adds about 2 us to
the 96 us that the ``misses`` run simulates.

Before the tests below, the same draws gave 28 of 30 at the top, 24 of 30 in the quadrant and
25 of 30 in the address/tag partition, with 18 of 20 in control logic at each level. The quadrant
and the address/tag partition missed the bar.

Time for CI
-----------

The three levels took 52.4 minutes one after the other at -j 3 and a load of about 15 (14.5,
15.5 and 22.3 minutes), and 26.6 minutes at -j 4 on a quieter machine before. Both are over the
20 minutes aimed for. The levels are independent, so with 12 threads free they run side by side
in about 13 minutes, the time of the top. Most of each run is the mutants check, which builds
the mutated netlist with the bench and repeats the runs for every mutant.

Tests added
-----------

Each test below was seen to fail with the change in its last column before it was kept, on the
mutated netlist of the level or, for the last row, on a copy of the RTL outside the project.

.. list-table::
   :header-rows: 1

   * - run
     - test
     - caught
   * - ``misses``
     - 1,500 rounds of quads that read all sixteen words of two lines whose slots differ only
       in bit 6, in random order, with fresh lines fetched between them
     - top: the slot compare of one entry pair in data bank 9 with bit 6 stuck at 1
   * - ``misses``
     - a miss and eight hits on two lines whose slots differ in one bit, with the fill delay
       swept so that the fill write meets every queue entry
     - quadrant: the slot compare of entries 7 and 6 with bit 7 inverted
   * - ``misses``
     - entries 0 to 6 refilled in order while entry 7 waits for a held fill, which is released
       at 19 times beside the new arrivals
     - quadrant: the slot compare reading entry 4 for entry 5, and the age order of entries 5
       and 7 stuck
   * - ``layout``
     - four conflict-free quads whose pixels read lines in all four tag banks, with their exact
       latency alone and stream rate
     - address/tag: a line of tag bank 3 stuck in the second lookup pass
   * - ``miss_cases``
     - lines A, B and C of one set in each tag bank, read so that C must replace B
     - address/tag: the LRU update stuck at 0
   * - ``misses``
     - three readers of one missing line queued in entries 7, 1 and 0 in that order, entry 1
       freed by a held fill and entry 0 by a delayed one, and woken together by the line's fill,
       in each quarter of the data banks
     - quadrant: entry 0 kept older than entry 7 once it is refilled, which leaves the pick
       with no oldest entry, and the run stops with three quads in flight. Quadrant 30 survives
       it (see below).

Survivors
---------

The whole sign-off runs of commits 41041ed (partitions) and 4f3cbca (top and ECO revision) drew
the same survivors at every level, with the top's ``read_idle`` mutant numbered 108, since the
change of ``tl1_apb`` at commit 41041ed moved the drawing's count. None of the survivors below is
proved equal to the design. The reasons are our reading of the RTL and of the runs, not a proof.

.. list-table::
   :header-rows: 1

   * - level, number
     - change
     - why no run fails
   * - top, 28
     - reset value of ``granted_q`` bit 4 in one bank
     - it only writes read data into entry 4 during reset, and an entry's data is always
       written again by its own grant before it is collected
   * - top, 93; quadrant, 109
     - the fill buffer's slot and word register loads on the wrong cycles; ``fill_held_q``
       cleared after one cycle
     - each differs only when a bank holds a fill word beyond the cycle after its accept, which
       no input can bring about (see Held fill words)
   * - quadrant, 94
     - ``fill_idle`` stuck high
     - the same for the buffers. Otherwise it reports a fill drained one cycle earlier, and
       fills offered back to back are then taken five cycles apart instead of six, still at
       least the four cycles a fill that the interface states
   * - quadrant, 10
     - the arrival compare with the held fill word stuck at 0
     - the same: it needs a request for a slot whose fill word is held
   * - top, 108 (109 until commit 41041ed)
     - ``read_idle`` stuck at 1 in the wait of a counter read
     - with ``clk`` at 1 ns and ``pclk`` at 10 ns, the previous read's acknowledge is low again
       by the second cycle of any counter read, so the wait that the back-to-back reads reach
       sees ``read_idle`` high anyway
   * - quadrant, 25
     - one term of ``unserved_after`` with entry 3 of the pick group inverted
     - in the runs it only holds the clear of the quad after next for a cycle during fill
       writes, which delays a collection and changes no texel. The conflict checks time quads on
       present lines, where no fill is written.
   * - quadrant, 30
     - the next value of the age order of entries 0 and 7 inverted
     - while both entries are valid the order bit turns over in every cycle, so the two swap
       their order of service in every other cycle. With a third ready entry between them in
       age, which the last ``misses`` case builds, the pick finds no oldest entry in one cycle of
       two and serves the three a cycle later. Neither changes a texel, and the interface gives
       no timing for quads behind a fill.
   * - address/tag, 6
     - ``miss_outstanding`` stuck at 0
     - every outstanding request has a quad in flight that waits for it, and that quad already
       keeps the block busy for ``STATUS.IDLE`` and for the invalidate
   * - address/tag, 8
     - the fill lookup's registers not reset
     - only the victim bar outlives a reset, until the next drained fill, and only if the reset
       falls between a fill's accept and its drain
   * - address/tag, 10
     - LRU bit of set 57 in tag bank 1 set after a tag clear
     - it changes only which way the first line of that set takes, which shows only in
       ``line_req_slot``, whose values the interface leaves free
   * - address/tag, 101
     - the second queued tag write of tag bank 1 loaded in every cycle
     - it matters only with two allocations queued in one tag bank and a further lookup before
       the second is written, which we have not built a case for
   * - address/tag, 103
     - a lookup of the line that the previous lookup has just allocated not counted as known
     - it can only hold such a lookup back for room in its set, a stall without a check on its
       length

Held fill words
---------------

A bank holds a fill word beyond the cycle after its accept only while a ready, unserved entry
reads the fill's slot. That entry reads the line that the fill replaces, so its lookup came
before the miss that chose the slot, and it is queued two cycles after its lookup. With quads
back to back and a memory side that answers in the cycle after the request, the reader is ready
for nine cycles up to and including the one in which the fill reaches the banks. We saw this in
a scratch build of the bench with a monitor on the bank, in TL1-MISS-a with the pick beside a
waiting entry. A woken reader of the slot's previous line waits longer, because the victim bar
keeps the slot until that line has drained.

To keep the word, the pick must pass the reader over in each of those nine cycles. It passes it
over only in a cycle in which a fill word is written or in which it grants an older entry of
the same queue on another slot, and it grants each entry once. A queue of eight entries holds
seven older entries at most. Fills are accepted at least six cycles apart, so one earlier fill
at most is written in the nine cycles. The reader is therefore granted in the ninth cycle at the
latest, and the word is written in the cycle after its accept.

This holds for the design as built at its default ``QUEUE_DEPTH``, and with top 93 and quadrant
10, 94 and 109.
With ``fill_idle`` stuck high fills can be accepted five cycles apart, which still lets one
earlier fill at most be written in the nine cycles. The count does not cover a design with the
victim bar or the fill port's wait taken out, which changes when slots are chosen and fills are
written. On such copies no bench run has failed either (review findings S2 and S3 in
*Trnava-TL1 design review*). At a ``QUEUE_DEPTH`` of 9 or more the count no longer rules out a
held word.
