Mutants
=======

The sign-off command draws 30 mutants over all modules of a level and 20 more in its control
logic, and counts one as caught when a run of the bench fails or hangs with it. The bars are 26
of 30 and 14 of 20. The partitions have no bench of their own and are tested through the top
bench, at ``dut.u_quadrant0`` to ``dut.u_quadrant3`` and at ``dut.u_addr_tag``. Each level ran
with::

   signoff run signoff/LEVEL.toml -j 4 --only lock,design,bench,mutants --out build/signoff/h1_mut...

on the working tree of commit f5bd3f3.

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
     - 270
     - 764
     - 12 min 48 s
   * - ``tl1_quadrant``
     - 27 of 30
     - 18 of 20
     - 1 and 2 set aside (RAM pins)
     - 252
     - 364
     - 6 min 8 s
   * - ``tl1_addr_tag``
     - 27 of 30
     - 18 of 20
     - 3 and 1 equal
     - 267
     - 453
     - 7 min 37 s

Mutants proved equal or set aside are replaced in the draw, so every level has 30 and 20 that
count. The bench check builds the bench with Verilator in about two and a half minutes, and the
twelve runs take 9 s of simulation.

Before the tests below, the same draws gave 28 of 30 at the top, 24 of 30 in the quadrant and
25 of 30 in the address/tag partition, with 18 of 20 in control logic at each level. The quadrant
and the address/tag partition missed the bar.

Time for CI
-----------

The three levels take 26.6 minutes one after the other on this machine, which other jobs shared
at the time. That is over the 20 minutes aimed for. The levels are independent, so with 12
threads free they run side by side in about 13 minutes, the time of the top. Most of each run is
the mutants check, which builds the mutated netlist with the bench and repeats the runs for
every mutant.

Tests added
-----------

Each test below was seen to catch its mutants on the mutated netlist of the level before it was
kept.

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

Survivors
---------

None of the survivors below is proved equal to the design. The reasons are our reading of the
RTL and of the runs, not a proof.

.. list-table::
   :header-rows: 1

   * - level, number
     - change
     - why no run fails
   * - top, 28
     - reset value of ``granted_q`` bit 4 in one bank
     - it only writes read data into entry 4 during reset, and an entry's data is always
       written again by its own grant before it is collected
   * - top, 93; quadrant, 94 and 109
     - the fill buffer's slot and word register loads on the wrong cycles; ``fill_idle`` stuck
       high; ``fill_held_q`` cleared after one cycle
     - each differs only when a bank holds a fill word beyond the cycle after its accept, which
       no run reaches (see the run record *Coverage*)
   * - quadrant, 10
     - the arrival compare with the held fill word stuck at 0
     - the same: it needs a request for a slot whose fill word is held
   * - top, 109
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
     - age order of entries 0 and 7 set the wrong way when entry 0 is refilled
     - it swaps the order of service of two ready entries. It stalls the queue only with a third
       ready entry younger than 7 and older than the new 0, which the runs do not build.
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
