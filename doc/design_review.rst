Trnava-TL1 design review
========================

The plan was reviewed before any design work, against the requirements and the plan alone.
Each finding below was shown with a concrete failing case, and the plan was fixed before the
RTL was written. Findings R1 to R13 come from that review. S1 to S5 come from a second reading
of the fixed plan, made in the same way, and have a table of their own at the end. Every fix is
now part of *Trnava-TL1 specification*, the interface specification (*Trnava-TL1 interface*) and
*Trnava-TL1 partitions and their boundaries*.

The model runs are those of *Trnava-TL1 miss handling: protocol and model check*. Both models
pass as documented, and every run with a rule removed (``mut_*``, ``messages_r5``) finds its
counterexample. The bench runs and the cases TL1-MISS-a to TL1-MISS-stale are those of
*Trnava-TL1 verification plan*. All twelve bench runs pass in the sign-off command's bench check
on the RTL and on the final netlists, in the whole sign-off runs of run record *SRAM clocks, the
top's power grid and third sign-off* (partitions at commit 0c8ea5d, top at commit 473a2d1).
Layout figures come from the run records named in the table.

A fault named in the table is a patch that takes the fix out of the RTL in the plainest way.
Each one is listed in the top's sign-off configuration, and the sign-off command's faults check
requires the bench to fail on it.

A later change to the architecture is reviewed in the same way and added here.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Queue depth 8. Quad 0 misses line L, and quads 1 to 8 each put one entry into bank 5, so
       bank 5 has no credit left. Quad 9 finds L pending and waits for a credit. If the
       wake-up waits for quad 9's request, it waits for quad 0's collection, which waits for
       the wake-up. If it does not wait, quad 9's entry waits forever.
     - high
     - Credits for all of a quad's requests are reserved in stage 3, before the tag read, so a
       request reaches its queue a fixed two cycles after the lookup. The wait flag is taken
       from the miss table as the request leaves, and the wake-up follows the miss-table clear
       by at least that latency.
     - Model run ``mut_d`` deadlocks without the rule, and ``pipeline_nq2`` and ``pipeline_nq3``
       pass with it. Bench runs ``misses`` (magnified stream) and ``miss_cases`` (TL1-MISS-d) pass.
       With fault ``r1_credits`` (no credits reserved) every run but ``reset_apb`` fails on the
       banks' full-queue assertion.
   * - R2
     - 64-bit texels with pixels at u = 1 and u = 5 put two words into banks 1 and 2. Line A's
       request reaches bank 1 a cycle before line B's. A is served, the status shows nothing
       unserved, and the quad is gathered before B's data arrives, so B's taps return nothing
       and B's entry stays in the queue.
     - high
     - The address/tag partition marks each quad's last requests. The collector takes a quad
       only when the marker has had two edges to reach the banks and no quadrant reports an
       unserved entry of the quad, and then collects it lane by lane.
     - Model runs ``mut_e1`` and ``mut_e2`` fail without the rule. Bench run ``miss_cases``
       (TL1-MISS-e) passes. Every bench run fails with fault ``r2_done_marker`` (no done
       marker) on an output with no quad in flight, and with fault ``r2_unserved`` (clear flags
       ignored) on the first texel. Bench run ``layout`` (two and four words in one data bank)
       returns every texel correctly at the conflict cost that the interface specification
       states (run record Conflict throughput).
   * - R3
     - A 64-bit texture of pitch 64 with pixels at (0, 0), (8, 8), (16, 16) and (24, 24) puts
       four lines into one set. The first two lines take both ways, busy-stamped with the
       quad's own number, and the third waits for that quad forever. Stamps also alias every
       32 quads and are all 0 after reset.
     - high
     - Stamps are removed. The victim is any way whose line is not pending. Old readers are
       protected by the banks' fill word buffers. Lookups never run ahead of dispatch, and a
       quad with more lines in a set than ways is looked up in two passes.
     - Model runs ``pipeline_nq2`` and ``pipeline_nq3``, whose quads include three lines in one
       set, pass. Bench run ``miss_cases`` (TL1-MISS-a and -b) passes, and
       bench run ``layout`` (four lines of one set) returns every texel correctly.
   * - R4
     - With root gating enabled on an idle block, a core reset never clocks the gated queues,
       the 64-cycle tag clear runs with nothing to wake the gates, and an APB counter read
       never gets ``apb_pready``.
     - high
     - The root gates are held open through every stage of a core reset, the tag
       initialization and an invalidate. The counters and the core side of the APB handshake
       are on the ungated branch.
     - Bench run ``gating`` (counter read, invalidate and core reset with the clocks gated)
       passes. It fails with fault ``r4_gate_hold`` (gates not held open), and so do ``resets``
       and ``apb``. With fault ``r4_counters_gated`` (counters on the gated branch) its counter
       read gets no ``apb_pready``.
   * - R5
     - A miss for line A takes slot 0x002, then ``rst_n`` pulses. After the tag clear, line B's
       miss takes slot 0x002 again. A's old fill arrives, finds the slot pending and is
       written, so B's taps return A's texels with no error.
     - high
     - A core reset cancels every outstanding line request, and the memory side must not
       return their fills. A fill for a slot that is not pending is dropped, counted and
       flagged.
     - Model run ``messages_r5`` shows the case when the rule is broken, and ``messages`` passes
       with it. Bench runs ``resets`` (core reset with misses outstanding), ``apb`` (stale fills)
       and ``miss_cases`` (TL1-MISS-stale) pass. With fault ``r5_stale_fill`` (stale fills
       written) ``apb`` fails on the ``STALE_FILLS`` count and ``miss_cases`` on
       ``STATUS.STALE_FILL``.
   * - R6
     - 32 queue entries of 96 bits and 1,024 output flops are 4,096 scan flops (1,493 um2), and
       a 32-source gather of 1,024 bits is about 15,360 cells (2,354 um2). With 5,617 um2 of
       SRAM the planned 17,020 um2 outline is at 56% before the pick logic, the clock tree and
       the hold buffers.
     - high
     - The gather collects one lane a cycle. Each bank presents one word, and the quadrant ORs
       four words into 16 slots by mask, about a fifth of the cells. The outline is set from
       the first synthesis count with hold buffers counted, and fixed at RTL freeze.
     - The first synthesis gave 13,726 cells and 2,444 um2 (run record First synthesis), and the
       quadrant places at 51.5% with scan flops, under the 53% target (run record Quadrant, first
       placements). With the clock tree and 1,584 hold cells it stands at 52.3% at global route
       (run record Quadrant, clock tree and global route).
   * - R7
     - With the queues under their banks and the gather at the east, the cut between banks 2
       and 3 carries 3 x 8 x 64 data nets and their selects, about 1,920 nets against about
       1,215 usable M4 and M6 tracks.
     - high
     - Each bank sends one 64-bit word and its mask east, 320 nets for four banks. Only the
       gather stage at the east face widens them to 1,024 bits.
     - Congestion at the quadrant's global placement peaks at 0.75 of the target (run record
       Quadrant, first placements). Global route of the quadrant has no overflow on any layer,
       with the fullest area at 84% in the east gather strip (run record Quadrant, clock tree and
       global route).
   * - R8
     - In a 32-bit texture a line holds two 64-byte tiles. Texel (4, 0) is at bytes 64 to 67,
       word 8, but the map read word 2, which holds texel (0, 1). 28 of the 32 texels in every
       line were wrong, and a testbench written from the same map would have agreed.
     - medium
     - The word is ``{x[2], y[1:0], x[1]}`` and the half is ``x[0]``. Line columns use
       ``x >> 3`` for 32-bit texels.
     - The reference model's unit tests pass, including texel (4, 0) of a 32-bit texture in word 8.
       Bench run ``layout`` returns every texel of the model's vectors correctly.
   * - R9
     - The ``fakeram7_64x28`` has one port, and every lookup reads both ways every cycle. An
       allocation, a pending clear or the initialization has no port cycle, and a deferred
       write lets a later lookup read the old entry, miss again and request the line twice.
     - medium
     - Every tag write takes one port cycle of its tag bank and stalls that bank's lookup. A
       lookup compares its set with the writes not yet in the SRAM.
     - Model runs ``pipeline_nq2`` and ``pipeline_nq3``, which hold the tag port and its bypass,
       pass. Bench run ``misses`` passes.
   * - R10
     - A tag-bank conflict found in cycle 3 reaches the top in cycle 4 and drops a registered
       ready in cycle 5. Quads accepted in between compete for one register, and two are
       overwritten.
     - medium
     - Quad in enters a four-entry queue in the top, and ``quad_in_ready`` comes from its free
       count.
     - Bench runs ``random`` (seeds 1 and 2, random gaps in ``quad_in_valid``) pass, and
       ``layout`` (conflict streams) returns every texel correctly.
   * - R11
     - The collect command leaves 1,000 - 350 - 30 = 620 ps inside the quadrant, against about
       645 ps at SS for the compares, the select fan-out and a 32-input AND-OR, before wires
       and OCV.
     - medium
     - Each quadrant keeps its own collection position and registers its selects a cycle
       ahead. The top's ``advance`` only enables the gather output register.
     - The placed quadrant's worst paths start at the request inputs, not at ``advance`` (run
       record Quadrant, first placements). After the clock tree the quadrant meets setup by
       33.5 ps at global route, with ``clear_now`` and ``clear_next`` the worst endpoints (run
       record Quadrant, clock tree and global route). Signed off with extracted parasitics at
       +42.0 ps of setup slack, and the flat timing of the hierarchy meets setup by 8.8 ps at SS
       (run record *SRAM clocks, the top's power grid and third sign-off*).
   * - R12
     - At about 1.6 W/mm2, with each rail's bumps 50 um apart and fed at single points, the top
       reads about 2.7% of drop, above its share of 2.0%, while a partition's own drop is about
       0.2%.
     - medium
     - The limit is shared as 2.2% at the top and 0.8% in each partition, 3% in all. The top is
       fed at points on the M9 straps under each 16 um pad.
     - ``signoff`` ir check at each level: quadrant 0.33%, address/tag 0.65%, top 2.10% on VDD
       and 2.06% on VSS, fed at points on the M9 straps under each pad (run record *SRAM clocks,
       the top's power grid and third sign-off*). The feed needs the M9 straps aligned with the
       bump map (specification, Power grid and IR drop).
   * - R13
     - A registered quad input with 650 ps outside leaves 320 ps for stage 1, against about
       440 ps for the fan-out, the v + 1 increment and the first products.
     - medium
     - The address/tag partition's quad inputs come from the head register of the top's
       quad-in queue and are not registered again (350 ps outside). The hit latency stays at
       10 cycles.
     - Synthesis met the stage 1 product at high effort (run record First synthesis), and the
       placed partition's limit is stage 3, not stage 1 (run record Address/tag, placement
       density). The partition signs off at +18.1 ps of setup slack, and the flat timing of the
       hierarchy meets setup by 8.8 ps at SS (run record *SRAM clocks, the top's power grid and
       third sign-off*). The latency assertion of bench run ``workload`` passes.

Second reading
--------------

The second reading went back to the miss handling, invalidate and the reset crossing. Each
bench check in the table below was also run on a copy of the RTL with its rule taken out (for
S5, with a 6 ns core reset on the unchanged RTL), and it was kept only once it failed there.

S2 and S3 could not be shown that way. Their rules act only while a bank holds a fill word, and
no bench run gets a bank to hold one, because the reader of the old line would have to stay
ready and unserved for eight cycles after it is queued. In the runs a ready entry waits three
cycles at most (run record *Coverage*). With the victim bar, the fill port's wait for empty
buffers or the arrival compare taken out, every bench run still passes, so these three rules
rest on the model runs alone. Their faults (``s2_victim_bar``, ``s3_fill_wait`` and
``s3_arrival``) are kept beside the others but are not listed in the sign-off configuration,
since the bench passes on them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Slot s holds line A and quad 1 hits it. A fill write takes the bank's pick in the cycle in
       which quad 1's entry is queued. Quad 2 misses line C into slot s on the same word, and its
       waiting entry is queued before the pick on slot s, which would hand it A's word.
     - high
     - The pick grants only entries that are valid, not waiting, not served and on the picked
       slot (*Trnava-TL1 partitions and their boundaries*, Bank rules).
     - Bench run ``miss_cases``, phase TL1-MISS-a with a pick beside a waiting entry. A is
       present and B pending in the other way, a reader of A and a miss on C go back to back,
       and B's fill is released 0 to 6 cycles later. With the grant blind to the wait flag
       (fault ``s1_grant_wait``) the run fails on a texel of C. The two-pass TL1-MISS-a never
       reaches this state. Model run ``mut_a`` fails without the rule, and ``pipeline_nq2``
       passes with it.
   * - S2
     - Line B's fill into slot s is accepted while one bank still holds B's word behind a
       reader of the old line. Slot s is chosen again for line C, and the held word of B wakes
       C's waiting entry when it is written.
     - high
     - A slot cannot be a victim until all sixteen banks have written its fill
       (``fill_drained``).
     - Model runs ``mut_b`` and ``mut_b_nq3`` fail without the rule, and ``pipeline_nq3`` passes
       with it. Bench run ``miss_cases`` (TL1-MISS-b, two and three quads) passes, but it also
       passes without the bar. The case needs a held fill word, and no bench case has made one
       with or without the bar (see S3).
   * - S3
     - A fill clears its miss entry, and a request sent after the clear carries no wait flag.
       If the bank still held the new word, or an earlier fill's word, the request would read
       the old line from the SRAM.
     - high
     - A fill is looked up only when every buffer is empty and the previous fill has drained.
       Its words reach all sixteen buffers at ``fill_accept``, and a request that arrives on a
       held slot waits.
     - Model runs ``mut_c1``, ``mut_c2`` and ``mut_c3`` each fail without their rule. Bench runs
       ``miss_cases`` (TL1-MISS-c1 to -c3) and ``misses`` pass, and they also pass with the fill
       port issuing before the buffers are empty or without the arrival compare. In the design
       as built no input holds a fill word at the default ``QUEUE_DEPTH`` of 8. The reader of
       the old line would have to be passed over by the pick for nine cycles, while the seven
       older entries of its queue and one fill write can defer it for eight at most (run record
       *Mutants*, Held fill words). No bench case has made a held word with either rule taken
       out.
   * - S4
     - Invalidate-all waits for an empty pipeline while quads are still accepted. Under a
       stream that never ends the clear never starts and ``STATUS.INV_BUSY`` stays set.
     - medium
     - ``quad_in_ready`` falls within a stated number of ``clk`` cycles of the write to
       ``CTRL.INVALIDATE`` and stays low until the clear ends (interface specification,
       Invalidate).
     - Bench run ``invalidate``, phase with an endless hit stream. ``quad_in_valid`` stays high
       until ``quad_in_ready`` falls, which must happen within the bound and last longer than
       the tag clear. Quads before the fall return the old image and quads after the clear the
       new one. It fails with the command taken out of the quad block (fault
       ``s4_quad_block``, already in the first round), and with a block that waits for the
       pipeline to empty, which passes the two rounds with a finite stream.
   * - S5
     - A core reset of a few ``clk`` cycles can fall between two ``pclk`` edges. The core's side
       of a counter read is cleared, the APB domain never sees the reset, and the read waits
       forever.
     - high
     - ``rst_n`` is held low for at least 40 ns, four ``pclk`` periods. It is synchronized into
       the ``pclk`` domain as well, and a counter read that waits for the core ends with
       ``apb_pslverr``.
     - Bench run ``reset_apb``, second sweep. A core reset of exactly 40 ns falls 0 to 13
       ``pclk`` cycles into a ``QUADS`` read, with the ``pclk`` phase moved at every step, after
       a first sweep with 50 ns. With a 6 ns reset the read gets no ``apb_pready``. The first
       sweep already fails with fault ``s5_reset_sync`` (``rst_n`` not synchronized into
       ``pclk``), which also fails ``apb``, and with fault ``s5_read_error`` (a waiting read not
       ended with ``apb_pslverr``).
