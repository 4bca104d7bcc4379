Trnava-TL1 verification plan
============================

The top-level testbench ``tl1_tb`` checks ``tl1_top`` at its ports alone. It was written from
the interface specification (*Trnava-TL1 interface*) and the reference model, without the RTL.
It takes the hit latency and the bank and set mapping from *Trnava-TL1 partitions and their
boundaries* (Conventions, Hit pipeline), and the directed miss cases from *Trnava-TL1 miss
handling: protocol and model check* (Bench cases).

Bench
-----

The design is instantiated once as ``dut`` with its default ``QUEUE_DEPTH``. The bench uses no
DPI, writes no file and refers to nothing inside ``dut``. It reads one vector file,
``tests/cases/layout_quads.hex``, from the project root.

.. list-table::
   :header-rows: 1

   * - module
     - role
   * - ``tl1_tb_pkg``
     - texture layout, memory image, register map, verdict and random numbers
   * - ``tl1_tb_memory``
     - memory side: takes line requests, checks them and returns fills after random delays, out
       of order, or in the cycle after the request
   * - ``tl1_tb_scoreboard``
     - expected texels of every accepted quad, checked in acceptance order at the output
   * - ``tl1_tb``
     - clocks, resets, quad feeder, output ready, APB master and the runs

``clk`` has the period that ``+period_ns`` gives (1 ns by default). ``pclk`` runs at 10 ns and
starts 3.7 ns plus 0.29 ns times (seed mod 7) after time zero, so that its edges do not line
up with ``clk``. All inputs of the ``clk`` domain, ``rst_n`` included, change at the falling
edge of ``clk``. APB inputs and ``presetn`` change at the falling edge of ``pclk``.

Random numbers come from a xorshift generator of the bench, seeded by ``+seed``, so that a run
repeats in every simulator.

Memory image
~~~~~~~~~~~~

Every byte of the memory side is a hash of its 40-bit byte address ``a`` and an image version
``v``, in 32-bit arithmetic::

    h = a[31:0] ^ (a[39:32] * 0x27D4EB2F) ^ (v * 0x9E3779B9)
    h = h ^ (h >> 15);  h = h * 0x2C1B3C6D
    h = h ^ (h >> 12);  h = h * 0x297A2D39
    h = h ^ (h >> 15);  byte = h[7:0]

The scoreboard computes a quad's sixteen texels when the quad is accepted, with the version of
that moment. The memory side builds a fill from the version of the moment the fill is offered.
The version changes only where no fill can bring the old image into a quad's texels:

- when ``rst_n`` falls, since every request is then cancelled,
- in the ``invalidate`` and ``gating`` runs, inside the tag clear, when no miss is outstanding.

A fill for a cancelled request is never sent. Stale fills carry data of another version, so a
stale fill that is written shows up as a texel mismatch.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - every texel, the tag and the quad order
     - each output transfer equals the oldest accepted quad still in flight, tap by tap
   * - output hold
     - while ``texel_out_valid`` is high and ``texel_out_ready`` low, valid stays high and
       ``texel_out_data`` and ``texel_out_tag`` hold
   * - no spurious output
     - ``texel_out_valid`` is high only with a quad in flight
   * - latency floor
     - a quad accepted at edge n is taken no earlier than edge n + 10
   * - request hold
     - a line request that is not taken keeps ``line_req_valid``, the address and the slot
   * - request need
     - every requested line is read by a quad in flight
   * - outstanding requests
     - no line is requested while its request is outstanding, slots of outstanding requests
       differ, at most 16 are outstanding and at most four in each tag bank (slot bits 8:7)
   * - fill rate
     - two fills are taken at least four edges apart
   * - reset
     - ``quad_in_ready``, ``texel_out_valid``, ``line_req_valid`` and ``fill_ready`` are low
       from the ninth ``clk`` edge of a core reset on, ``fill_ready`` stays low for 64 edges
       after ``rst_n`` rises, and ``quad_in_ready`` is high by the 80th edge
   * - APB reset
     - ``apb_pready`` is low from the fifth ``pclk`` edge of an APB reset on
   * - read data
     - ``apb_prdata`` is zero outside the last cycle of a read
   * - wait states
     - ``CTRL``, ``STATUS`` and ``ID`` answer in two ``pclk`` cycles, and every transfer ends
       within 12, setup cycle included
   * - unmapped addresses
     - reads end with ``apb_pslverr`` and zero data, writes with ``apb_pslverr``
   * - unknown values
     - no handshake output is unknown after the first reset has acted, and neither is the
       data that a handshake carries
   * - exact counters
     - with the block idle, ``QUADS``, ``LINE_MISSES``, ``FILLS``, ``STALE_FILLS`` and
       ``OUTPUT_STALL_CYCLES`` equal the bench's own counts since the last core reset
   * - progress
     - a quad returns at least every 20,000 cycles while quads wait, and a run ends within
       3 ms

The eight-edge allowance at the start of a core reset covers the reset synchronizer. The
counters are compared with the quads the bench saw accepted, the requests it took, the fills it
gave and the stall cycles it saw, so they are exact in random traffic too. ``LINE_HITS``,
``PENDING_HITS`` and the two conflict counters are exact only in directed cases.

Runs
----

Each run is selected by ``+test``, and the sign-off adds ``+period_ns=1``. A run prints short
progress lines, ``FIGURE`` lines and ``BENCH PASS`` or ``BENCH FAIL`` as its last line. The
first mismatch ends the run with ``$error``. A missed performance figure is printed as a
``miss:`` line and fails the run at its end, so that the rest of the run still checks.

.. list-table::
   :header-rows: 1
   :widths: 12 14 50 24

   * - run
     - plusargs
     - what it checks
     - rule or finding
   * - workload
     - ``+test=workload``
     - 64 one-line quads load the lines. A hit into an empty pipeline gives ``texel_out_valid``
       first at edge n + 10. A 2,200-quad all-hit stream of one-line quads (no tag-bank or
       data-bank conflict) returns 2,000 quads in 2,000 cycles. ``LINE_HITS`` rises by one per
       quad, and ``PENDING_HITS`` and both conflict counters stay at zero. Then 1,000 idle cycles
       with ``GATE_EN`` set, and 16 quads after them.
     - throughput and latency (R13), idle window
   * - layout
     - ``+test=layout``
     - 180 quads from the reference model: both formats across tile, line, group and 16-bit
       edges, 32-bit texel (4, 0), two to four lines in one tag bank, two and four words in
       one data bank, quads with four lines of one set, addresses that wrap. The
       bench's texels must equal the model's. The quads go three times: with misses and random
       fills, back to back with a one-cycle memory side, and with output stalls. Then eleven
       cases on present lines: four and two lines in one tag bank, two, three and four words
       in each data bank, three lines in separate tag banks that share data banks in pairs, a
       32-bit quad with both kinds of conflict, and four conflict-free quads whose pixels read
       lines in all four tag banks, each pixel once the first reader in each tag bank. Each
       quad goes once alone and must give ``texel_out_valid`` first at edge n + 8 + C + W
       (*Trnava-TL1 interface*, Conflict costs). It then goes 40 times back to back, and the
       last return may come at most 39 P cycles after the first. Both conflict counters must
       rise by exactly the quad's extra lookup cycles of their kind, 41 times.
     - R8, R2, R3, conflict costs
   * - misses
     - ``+test=misses``
     - 500 random quads with fills after 1 to 120 cycles in random order, 500 with fills in
       the cycle after the request, and a magnified stream whose misses take 250 to 400 cycles,
       which must hold ``quad_in_ready`` low for at least 50 cycles. Then 1,500 rounds of two to
       seven quads that each read all sixteen words of one line: two present lines whose slots
       differ only in bit 6, in random order, and one fresh line of another tag bank, fetched
       with a one-cycle memory side. The fill writes leave two ready entries in a queue now
       and then, which the conflict pick must not serve with one read. Then a miss followed by
       eight hits on other data banks, alternating between two lines whose slots differ in one
       bit (each of bits 0, 1, 6, 7 and 8), with fill delays of 0 to 12 cycles in each quarter
       of the data banks, so that the fill write meets every queue entry. Then held fills
       wake entries 7 and one other of a queue beside younger arrivals, over seven positions
       and 19 release times, so that ready entries stand out of their numbering's age order.
       Last, three readers of one missing line take entries 7, 1 and 0 of a queue in that order,
       each entry freed for it by a held or delayed fill, and the line's fill wakes them
       together, so that the pick must find one oldest among them.
     - R1, R9, S3
   * - stalls
     - ``+test=stalls``
     - random ``texel_out_ready`` (40%), then stalls of 30 to 120 cycles with misses pending.
       ``OUTPUT_STALL_CYCLES`` is exact.
     - output hold
   * - resets
     - ``+test=resets``
     - a core reset, an APB reset during a counter read, and both together, each in traffic
       with misses outstanding. Then both at their minimum lengths (``rst_n`` 40 ns,
       ``presetn`` 3 ``pclk`` cycles), alone and together. After a core reset the first quad
       goes in the first cycle with ``quad_in_ready`` high, ``CTRL`` is kept and the counters
       start from zero. After an APB reset the first transfer starts in the third ``pclk``
       cycle, ``CTRL`` is 0 and the core's traffic and counters go on.
     - R5, reset rules
   * - reset_apb
     - ``+test=reset_apb``
     - a core reset that falls 0 to 13 ``pclk`` cycles into a ``QUADS`` read, with ``pclk``
       stretched by 0.1 ns plus 0.43 ns per step so that its phase sweeps ``clk``. The sweep
       goes once with ``rst_n`` low for 50 ns and once for exactly its minimum of 40 ns, the
       phase still moving on. The read ends within 12 cycles. It may end without
       ``apb_pslverr`` only with the value before the reset, and only within four ``pclk``
       periods of ``rst_n`` falling. A later read gives the exact count. The read takes five
       ``pclk`` cycles, so the steps from five on fall after its end.
     - S5
   * - gating
     - ``+test=gating``
     - ``GATE_EN`` set on an idle block, then a counter read, an invalidate (after which a new
       image must be fetched) and a core reset, each with the clocks gated.
     - R4
   * - invalidate
     - ``+test=invalidate``
     - an invalidate in a continuous all-hit stream, twice (the second time written twice,
       to be merged), and once with misses outstanding. ``quad_in_ready`` must fall and rise
       again, ``STATUS.INV_BUSY`` must clear, quads before the command return the old image
       and quads after it the new one. Between them, an all-hit stream that never ends by
       itself keeps ``quad_in_valid`` high until ``quad_in_ready`` falls, which must happen
       within the bound of *Trnava-TL1 interface*, section Invalidate, counted from the
       ``pclk`` edge that ends the write. ``STATUS.INV_BUSY`` must read 1 while it is low, and
       it must stay low for at least the 64 cycles of the tag clear.
     - S4
   * - apb
     - ``+test=apb``
     - ``ID``, ``CTRL``, ``STATUS`` at reset, writes to ``CTRL`` and to read-only registers,
       ``paddr[1:0]`` ignored, six unmapped addresses, and back-to-back reads that keep
       ``apb_psel`` high between transfers. A directed case gives ``QUADS`` 4,
       ``LINE_HITS`` 1, ``LINE_MISSES`` 2, ``PENDING_HITS`` 1, ``FILLS`` 2, ``STALE_FILLS`` 0,
       both conflict counters 0 and ``OUTPUT_STALL_CYCLES`` 7. Two stale fills (one on a
       present line, which must keep its texels), ``STATUS.STALE_FILL`` and its W1C. After
       each of sixteen writes of 1 to ``STATUS.STALE_FILL``, a stale fill ordered 0 to 15
       ``clk`` cycles after the write's end must leave the bit set. Counter
       reads during a 500-cycle core reset end with ``apb_pslverr``, ``STATUS.CORE_RESET`` is
       set, ``CTRL`` can be written, and the reset clears ``STALE_FILL`` and the counters but
       not ``CTRL``.
     - R5, register map
   * - miss_cases
     - ``+test=miss_cases``
     - the bench cases TL1-MISS-a, -b (two and three quads), -c1, -c2, -c3 (the -b stimulus
       with the backlog in the other half of the banks), -d, -e (lines present and missing)
       and -stale, with a one-cycle memory side and fills held per line. TL1-MISS-a also goes
       with A present and B pending in the other way of the set, a reader of A and a miss on C
       back to back, and B's fill released 0 to 6 cycles later, so that B's fill write defers
       the pick of A's reader until C's waiting entry stands on the same slot. C must take A's
       way at least once. TL1-MISS-c2 goes once for each quarter of the data banks. In each tag
       bank, lines A, B and C of one set are read as A, B, A, B, A, C, A, B, and after the first
       two only C and the last B may request a line (LRU). Every quad is also held to the
       latency floor.
     - S1, S2, S3, R1, R2, R5
   * - random
     - ``+test=random +seed=1``, ``+test=random +seed=2``
     - twelve rounds of random quads over four textures (both formats, a wrapping base, a pitch
       that fills sets), with random gaps, output stalls and memory settings, each ended by an
       invalidate, a core reset, an APB reset or a status read.
     - R10, everything above in mixed order

No run makes a data bank hold a fill word past the cycle after its accept (run record
*Coverage*), and at the default ``QUEUE_DEPTH`` no input can (run record *Mutants*, Held fill
words). The recipes of TL1-MISS-b and -c1 to -c3 therefore pass with or without the rules of S2
and S3, which only the model runs show to be needed.

Figures
~~~~~~~

The ``workload`` run prints ``FIGURE quads_per_cycle`` (texel returns over 2,000 consecutive
cycles divided by 2,000), ``FIGURE load_start_ns`` and ``FIGURE load_end_ns`` around those
cycles, ``FIGURE idle_start_ns`` and ``FIGURE idle_end_ns`` around the idle window with
``GATE_EN`` set, and ``FIGURE cycles``, the run's length in ``clk`` cycles.

Results
-------

On the working tree of commit 1a4fe63, with the case of three woken entries added to
``misses``, all twelve runs pass in the sign-off command's bench check at each level
(``signoff run --only lock,design,bench,coverage,mutants``, Verilator) and in the project's
simulator. On a machine shared with other jobs the runs took 13.6 s of simulation together in
the bench check, ``misses`` the longest at 5.1 s, against 9.1 s and 3.4 s at commit f5bd3f3 on a
quieter one. The ``workload`` run reaches 1.000 quads per cycle.

With the case of stale fills after the clearing write in ``apb``, all twelve runs pass at commit
41041ed in the project's simulator (4.6 s together) and in the bench check of every level's
whole sign-off run (partitions at 41041ed, top and ECO revision at 4f3cbca). The case fails on
the RTL before that commit (run record *STALE_FILL in the APB domain, and the SLVT share on the
layouts*).

The conflict cases of ``layout``, and the figures that failed before the interface
specification was corrected, are in the run record *Conflict throughput*. Coverage and the
drawn mutants at each level are in the run records *Coverage* and *Mutants*.

Reference model
---------------

``model/tl1_ref.py`` gives the texel function in plain Python: the taps of a quad, the line
address, the byte offset, the word and half, the memory image and the output packing. Its test,
``model/test_tl1_ref.py``, compares the layout with a walk of memory built from the layout's
description, checks texel (4, 0) of a 32-bit texture (bytes 64 to 67 of its line, word 8) and
checks that the vector file is current. It fails when the 32-bit tile offset is 16 instead of
64, and when the Morton order of a group is swapped.

``python3 model/tl1_ref.py --write-vectors`` regenerates ``tests/cases/layout_quads.hex``. Each
line holds one quad and its expected ``texel_out_data`` over image version 7. The ``layout`` run
compares its own texels with the file's before the quads are sent, which cross-checks the
bench's layout code against the model's.

Interpretations
---------------

Where the interface specification leaves a number open, the bench takes the reading below.

- The first APB transfer after an APB reset has its setup cycle sampled at the third rising
  ``pclk`` edge after ``presetn`` rises.
- A counter read's 12 ``pclk`` cycles include the setup cycle.
- A counter read that is waiting when ``rst_n`` falls may still end without an error if the
  core answered before the reset reached it, but then with the count before the reset and
  within four ``pclk`` periods.
- The core receives an invalidate at the start of the stretch of at least 40 cycles in which
  ``quad_in_ready`` stays low. No quad is accepted inside that stretch, so the image changes
  there.
- ``STATUS.STALE_FILL`` is read after 20 quiet ``clk`` cycles and five ``pclk`` cycles more,
  which covers the five ``pclk`` cycles that the interface gives a stale fill with no other
  just before it. The bench reads the bit after two close stale fills only when the first has
  set it.
- Two fills are taken at least four edges apart, which is the weaker reading of "at least four
  cycles for each fill".
- In TL1-MISS-d the quads Q0 to Q8 take all eight credits of data bank 0 and one more, so B
  can only be looked up after A's fill. The bench holds A for 300 cycles and then answers it,
  with B answered at once whenever it is requested.
