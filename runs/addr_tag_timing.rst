Address/tag partition, placed timing
====================================

The address/tag partition was placed at 1,000 ps with the flow constraints (30 ps setup
uncertainty, 5% late derate) and missed the clock by 112.9 ps. Three stages were short by
similar amounts, so no single path could be mended on its own. We restructured the RTL of all
three without moving any stage boundary. The hit latency, the throughput and every partition port
are unchanged, and the placed worst slack improved to -90.6 ps. That is still well short of the
-50 ps aimed at, and the remaining limit is named at the end.

Causes
------

- Stage 2 built each line address from two carry-propagate adds in series (base plus product,
  then the column group) and compared the addresses only after both. The worst placed path ran
  from ``s1_base`` through both adders and a 31-bit compare into ``line_equal``.
- Stage 3 started the line merge from the stage 2 registers. Same-line flags, same-word flags,
  first words, data banks per line and word counts all came before the lookup choice. The choice
  then fed ``release_quad``, which moves stages 1 and 2. The choice therefore reached the
  enables of the clock gates in front of about 900 stage 1 and stage 2 flops, and also
  ``quad_ready``.
- ``release_quad`` was taken after the chain of four lookups, one tag bank after another.
- In stage 4, each tag bank's ``compare_tag`` drove the way compare, the miss table's compares
  and the allocation data. Its load slowed the tag compare, and the wait flag behind it, on its
  way to the sixteen ``req_wait`` registers.

Changes
-------

- The base and the two half products of each row are added in carry-save form, and the row
  below adds ``pitch`` in a second carry-save step, or takes the base alone where ``v + 1``
  wraps. Each of the sixteen line addresses then needs one three-row add with its column group.
  The line compares stay on full addresses, because two different coordinates can give one line
  address where a column group lies beyond ``pitch``. The merge must then still join them.
- The line merge moved into stage 2, behind the compares. It now registers line first and
  second-pass flags, the owner pixel of each line, first words and same-word pixel pairs. These
  take the place of the line valid flags, the line compares and the word found flags.
- Stage 3 takes the word counts, lanes and tap masks from these registers. It finds a head
  line's data banks from the owners and first words, so the 256 data-bank bits of every line
  are gone.
- The quad is released when every tag bank with lines left is ready with its last line and no
  two heads share a data bank. This is the same condition as before, but it is now computed
  beside the lookup chain rather than after it.
- Each tag bank keeps a copy of the looked-up tag (``compare_key``) for the way compare alone.

Results
-------

Synthesis ran with the project script and the functional constraints. Placement ran with the
flow constraints, in a scratch work area, and the figures come from the placement timing report
(all modes, ideal clocks). The synthesis slack is the layout estimate, and the ideal-clock WNS
and TNS count wire loads by fan-out alone.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - cells
     - 23,523
     - 24,881
   * - flops
     - 4,395
     - 4,615
   * - clock gates
     - 386
     - 413
   * - synthesis estimate slack (ps)
     - -1
     - 1
   * - synthesis ideal-clock WNS (ps)
     - -479.9
     - -151.7
   * - synthesis ideal-clock TNS (ps)
     - -223,110
     - -32,294
   * - placed utilization
     - 50%
     - 52%
   * - placed WNS (ps)
     - -112.9
     - -90.6
   * - placed TNS (ps)
     - -30,693
     - -34,007
   * - placed WNS, functional mode (ps)
     - -112.9
     - -93.2

The flop count grew by 220. A quarter of that is the four tag copies, and the rest are the merge
registers, net of those they replace.

Worst placed endpoints before:

.. code-block:: text

   u_tap_address.line_equal[9]$_DFFE_PP_/D (SDFHx4_ASAP7_75t_L)  934.07 1046.98 -112.91 (VIOLATED)
   u_dispatch.req_wait[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  936.01 1043.20 -107.19 (VIOLATED)
   u_tap_address.ready$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  930.50 1035.35 -104.84 (VIOLATED)
   u_dispatch.line_done[0]$_DFF_P_/D (SDFHx4_ASAP7_75t_L)  933.46 1024.98  -91.53 (VIOLATED)
   clockgate$_333/ENA (ICGx1_ASAP7_75t_R)  912.97  992.26  -79.29 (VIOLATED)

Worst placed endpoints after:

.. code-block:: text

   u_tap_address.line_first[7]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_dispatch.admitted$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  -90.63
   u_tap_address.s1_base[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_tap_address.word_first[26]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  -82.98
   u_tap_address.line_first[7]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_R) u_dispatch.stage_valid[3]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  -80.37
   u_tap_address.line_first[7]$_DFFE_PP_/QN (ICGx1_ASAP7_75t_R) clockgate$_385/ENA (ICGx1_ASAP7_75t_R)  -72.42

``req_wait`` left the list of the 40 worst endpoints. Worst slack from each group of new stage 2
registers, timed on the placed netlist: ``line_late`` -98.5 ps, ``word_first`` -12.9 ps and
``word_same`` +573.9 ps. The credit counters gave -54.7 ps.

What limits it now
------------------

The worst stage 3 path starts at the line flags and runs through the choice of head line. It then
selects that line's tag and compares it with the four miss-table entries and the tag in the
compare. That result feeds ``room``, the bank's ``ready`` and the release, and from there
``admitted``, ``quad_ready`` and the clock gate enables of stages 1 and 2. The selected tag has a
long wire to the miss tables, about 160 ps of the path. The merge now ends stage 2 with about
as little room.

Further steps that we expect to pay:

- Compare each of a tag bank's four lines with its miss entries in stage 3, ahead of the head
  choice, and then select the result. This costs 64 compares of 31 bits, about 2,500 cells.
- Register each line's set in stage 2 (96 flops), which takes an XOR off the SRAM address and
  the miss-table set compares.
- Keep a registered copy of the release terms for the stage 1 and stage 2 clock gates, so that
  their fan-out is built once and away from the choice.

Checks
------

- The equivalence check (``tools/equiv.sh``) proved the new netlist equal to the new RTL.
- Against the previous RTL the same check ended without an answer (exit 2). The registers
  between stages 2 and 3 hold different values, so the two designs cannot be paired register
  by register. That check therefore proves nothing.
- In its place, the new and the previous partition RTL were simulated side by side on the same
  random inputs, and every output was compared in every cycle. Small coordinates, small
  pitches and bases at the top of the address space were chosen often, so that shared lines,
  shared words, sets and aliased addresses were common. Fills answered the line requests in
  random order. Six seeds of 200,000 cycles each gave no difference, with about 7,000 quads,
  96,000 requests, 38,000 misses and 1,000 bank conflict cycles per seed. The check was seen
  to fail when the release condition of the new RTL lost its data-bank term.
- The top-level testbench was built in Verilator on the whole RTL with the new partition and run
  at a 1 ns period. ``workload``, ``misses``, ``random`` (seed 2) and ``invalidate`` passed.
  ``layout`` failed only on its two data-bank conflict figures, which were already short
  before this change (88 cycles for 79 expected with two words in each data bank, 252 for 157
  with four). Since the side-by-side comparison found the two partitions equal cycle by
  cycle, these figures are unchanged.

Commands
--------

Synthesis used the command of the make rule for ``build/tl1_addr_tag/synth/tl1_addr_tag.v``
(see ``tools/``), with the output folder moved to a scratch folder. Placement and the
equivalence check were run as follows.

.. code-block:: sh

   make place-tl1_addr_tag FLOW_WORK_tl1_addr_tag=$PWD/build/addr_tag_timing/v1/flow \
       FLOW_NETLIST_tl1_addr_tag=$PWD/build/addr_tag_timing/v1/synth/tl1_addr_tag.v
   tools/equiv.sh tl1_addr_tag build/addr_tag_timing/v1/synth/tl1_addr_tag.v \
       build/addr_tag_timing/v1/synth/hints build/addr_tag_timing/v1/equiv clk "" rtl/addr_tag/*.sv

The placement stops after detailed placement at the flow's check of clock gate test enables,
which finds three clock gates replaced by clock inverters (one with the netlist from before).
The timing report of that step is written before the check, and the figures above come from it.

Second round
------------

A second round of RTL changes took the placed worst slack of the partition from -90.6 ps to
-64.6 ps and the total negative slack from -34,007 ps to -6,751 ps, for 693 more cells. Stage 3
no longer limits the partition, and the worst paths now end at the word merge of stage 2. No
stage boundary moved. The hit latency, the throughput and every partition port are unchanged.

Causes
~~~~~~

- The room of a head line was found only after the head had been chosen. Its set and tag were
  selected, carried to the miss table and compared there with the four entries, the compare and
  the barred fill. Room then fed the bank's ``ready`` and the release.
- The data banks of a head were gathered through the owner of each pixel after the choice, so
  the overlap of heads, and the release behind it, waited for the choice as well.
- The head was taken from the lines of the pass in force, which are known only once every
  tag bank's first-pass lines have been counted.

Changes
~~~~~~~

- Stage 2 registers the set of each line (``line_set``, 96 flops). The low six bits of the line
  address registers are no longer read, so the flop count is unchanged.
- Each miss table finds the set terms of room for all four lines of its tag bank from the stage 2
  registers. These are the entries that hold the line's set, the ways that are used or barred and
  whether the compare holds the same set. The head choice then selects these terms, and only the
  tag compares with the entries and with the compare still wait for the head's tag.
- The head of each tag bank is found for both passes at once, and the pass decision selects one
  of the two.
- The data banks of every line are found from the stage 2 registers, and the head choice selects
  them on its way to the overlap of heads.
- The wait of a second-pass line behind the last first-pass lookups is found for every line
  ahead of the choice.

We also compared every line with its miss-table entries before the choice, tags included, so
that room no longer waited for the head at all. That cost 3,400 cells and raised the utilization
from 52% to 57%. The line registers were drawn toward the four miss tables, and both stage 2
and stage 3 lost on the longer wires. The placed worst slack fell to -145.4 ps, so that version
was not kept.

Results
~~~~~~~

The figures were obtained as in the first round. The before column is the first-round RTL,
synthesized and placed again with the current flow, which gave the first round's figures.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - cells
     - 24,881
     - 25,574
   * - flops
     - 4,615
     - 4,615
   * - clock gates
     - 413
     - 413
   * - synthesis estimate slack (ps)
     - 1
     - -1
   * - synthesis ideal-clock WNS (ps)
     - -151.7
     - -178.8
   * - synthesis ideal-clock TNS (ps)
     - -32,294
     - -42,908
   * - placed utilization
     - 52%
     - 53%
   * - placed WNS (ps)
     - -90.6
     - -64.6
   * - placed TNS (ps)
     - -34,007
     - -6,751
   * - placed WNS, functional mode (ps)
     - -93.2
     - -64.6

The worst slack of each group of endpoints was timed on the resized placement, before detailed
placement, in functional mode. These figures run a few picoseconds worse than the report above.

.. list-table::
   :header-rows: 1

   * - endpoints
     - stage
     - before (ps)
     - after (ps)
   * - ``s1_product_low``, ``s1_product_high``
     - 1
     - -55.2
     - -21.6
   * - ``word_first``
     - 2
     - -91.4
     - -72.8
   * - ``word_same``
     - 2
     - -86.5
     - -68.8
   * - ``line_late``
     - 2
     - -82.1
     - -54.9
   * - ``line_first``
     - 2
     - -32.4
     - -27.3
   * - ``admitted``
     - 3
     - -98.5
     - 15.3
   * - ``ready`` (copy of ``quad_ready``)
     - 3
     - -83.9
     - 12.0
   * - ``line_done``
     - 3
     - -77.7
     - 2.3
   * - clock gate enables
     - 3
     - -81.0
     - -14.6
   * - ``stage_valid``
     - 3
     - -89.7
     - -24.0
   * - ``stage_mask``
     - 3
     - -86.5
     - -24.1
   * - ``req_wait``
     - 4
     - -20.4
     - -0.2

Worst placed endpoints after:

.. code-block:: text

   u_tap_address.s1_product_low[43]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L) u_tap_address.word_first[23]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  -64.64
   u_tap_address.s1_product_low[43]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_R) u_tap_address.word_same[45]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)  -63.15
   u_tap_address.s1_product_low[43]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_L) u_tap_address.line_late[6]$_DFFE_PP_/D (SDFHx4_ASAP7_75t_L)  -45.50

The placement ran to its end this time. The check of clock gate test enables found all 413
clock gates with their test enable on ``scan_en``.

What limits it now
~~~~~~~~~~~~~~~~~~

The worst path runs from the stage 1 products through the row add, the line address add and a
31-bit line compare, which ends about 815 ps into the cycle. Each line compare then fans out to
the word merge of all 16 data banks, whose registers are spread wide, and a buffer with 17
loads and its wires take most of the remaining 190 ps. Stage 3 still misses by about 25 ps, on
the lookup chain into ``stage_valid``, ``stage_mask`` and the clock gates.

We also tried adding the base and the pitch in stage 1, so that both rows of a pixel take a
single carry-save step in stage 2. That raised the worst slack at ``line_late`` to -14.5 ps and
at ``line_first`` to +24.2 ps, but the word merge was placed worse (-114.0 ps at ``word_same``,
timed as in the table above), and the placed worst slack fell to -105.6 ps for 843 more cells.
So the spread of the word merge, more than the depth of the add, limits stage 2 now.

Further steps that we expect to pay:

- Compare two line addresses in carry-save form, which takes the carry-propagate add off the
  compare and leaves that time to the wires of the word merge. We estimate about 4,000 cells for
  the 24 pairs of lines.
- Register the line compares and the early word terms in stage 2 and finish the word merge in
  stage 3. Stage 3 has no room for that yet.

Checks
~~~~~~

- The equivalence check proved the new netlist equal to the new RTL.
- The new and the first-round partition RTL were simulated side by side as in the first round.
  Six seeds of 200,000 cycles each gave no difference. The check was seen to fail when the new
  RTL lost the barred term of a line's free ways (175,957 differing cycles with seed 1).
- The top-level testbench was built in Verilator on the whole RTL with the new partition and run
  at a 1 ns period. ``workload``, ``misses``, ``random`` (seed 2), ``invalidate`` and
  ``miss_cases`` passed. ``layout`` failed only on its two data-bank conflict figures, which are
  the same as before (88 cycles for 79 expected, 252 for 157).

Commands
~~~~~~~~

Synthesis, placement and the equivalence check were run as in the first round, in the scratch
folder ``build/addr_tag_timing2/v6``.

.. code-block:: sh

   make place-tl1_addr_tag FLOW_WORK_tl1_addr_tag=$PWD/build/addr_tag_timing2/v6/flow \
       FLOW_NETLIST_tl1_addr_tag=$PWD/build/addr_tag_timing2/v6/synth/tl1_addr_tag.v
   tools/equiv.sh tl1_addr_tag build/addr_tag_timing2/v6/synth/tl1_addr_tag.v \
       build/addr_tag_timing2/v6/synth/hints build/addr_tag_timing2/v6/equiv clk "" rtl/addr_tag/*.sv

Third round
-----------

A third round of RTL changes took the placed worst slack of the partition from -64.6 ps to
-46.4 ps and the total negative slack from -6,751 ps to -2,590 ps, with 285 fewer cells. The
word merge of stage 2 no longer limits the partition. No stage boundary moved. The hit latency,
the throughput and every partition port are unchanged.

Causes
~~~~~~

- The worst paths ran from the stage 1 products through the row add, the line address add and
  a 31-bit line compare, which ended about 815 ps into the cycle. Each compare then drove the
  word merge of all 16 data banks through one buffer with 17 loads, whose wires took most of
  the remaining 190 ps.
- The lines of row ``v + 1`` took one more carry-save step than those of row ``v``, to add
  ``pitch``.
- The wait flag of a hit selected the pending bit by ``compare_way``, which for a miss is the
  victim. The flag therefore waited for the read of the LRU bits, although a hit names its way
  from the match alone. That path was close to the clock before, and it missed by 76 ps to
  100 ps in three of the placements of this round.

Changes
~~~~~~~

- Stage 1 adds the pitch step of row ``v + 1`` to both column groups of each pixel
  (``column_below``, 14 bits), or no step where the row does not cross a group row or wraps.
  Lines of either row then take a single carry-save step before their carry-propagate add.
  ``s1_pitch`` and ``s1_row_cross`` are gone, so the stage 1 registers grow by 95 flops.
- The line compares use the low 26 bits of the line addresses. Every line of a quad is the
  base plus an offset ``gy * pitch + gx``, which is below 2^26, so two lines whose addresses
  agree in those bits are the same line. This removed about 280 cells.
- Data banks 8 to 15 read a second copy of each line compare, so that each compare output
  carries half of the word merge. The copy compares 27 bits, which gives the same result but
  keeps synthesis from joining the two. The copies cost 66 cells.
- The miss table takes the hit way from the tag bank (``compare_hit_way``) and selects the
  pending bit of the wait flag by it. Under a hit this is the way that ``compare_way`` names,
  so the flag is unchanged.

Placement moved the worst paths by tens of picoseconds between versions that differ little,
so each step was placed on its own. Each row below adds to the second-round RTL.

.. list-table::
   :header-rows: 1

   * - version
     - placed WNS (ps)
     - worst endpoint
   * - pitch step in stage 1
     - -80.1
     - ``word_first``
   * - pitch step, 26-bit compares
     - -101.3
     - ``line_late``
   * - 26-bit compares alone
     - -123.1
     - ``stage_mask``
   * - pitch step, 26-bit compares, compare copies
     - -100.4
     - ``req_wait`` (``word_first`` at -46.9)
   * - pitch step, 26-bit compares, hit way for the wait flag
     - -154.2
     - ``word_first``
   * - all four changes
     - -46.4
     - ``stage_mask``

With the compare copies the worst ``word_first`` endpoint was at -46.9 ps and -24.8 ps in the
two placements. Without them it was at -77.4 ps to -154.2 ps in the three placements with the
pitch step. ``req_wait`` missed by 77 ps to 100 ps in three of the four placements without the
hit way, and was not among the 40 worst endpoints in either placement with it.

Results
~~~~~~~

The figures were obtained as in the first round. The before column is the second-round RTL,
synthesized and placed again with the current flow, which gave the second round's figures.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - cells
     - 25,574
     - 25,289
   * - flops
     - 4,615
     - 4,710
   * - clock gates
     - 413
     - 424
   * - synthesis estimate slack (ps)
     - -1
     - 2
   * - synthesis ideal-clock WNS (ps)
     - -178.8
     - -215.9
   * - synthesis ideal-clock TNS (ps)
     - -42,908
     - -48,730
   * - placed utilization
     - 53%
     - 53%
   * - placed WNS (ps)
     - -64.6
     - -46.4
   * - placed TNS (ps)
     - -6,751
     - -2,590
   * - placed WNS, functional mode (ps)
     - -64.6
     - -46.4

The ideal-clock worst slack of synthesis is at the enables of the clock gates behind the tag
clear in both versions. It counts wires by fan-out alone and has not followed the placed
figures in this round.

The worst slack of each group of endpoints was timed as in the second round.

.. list-table::
   :header-rows: 1

   * - endpoints
     - stage
     - before (ps)
     - after (ps)
   * - ``s1_product_low``, ``s1_product_high``
     - 1
     - -21.6
     - -17.1
   * - ``word_first``
     - 2
     - -72.8
     - -25.4
   * - ``word_same``
     - 2
     - -68.8
     - -15.6
   * - ``line_late``
     - 2
     - -54.9
     - -48.4
   * - ``line_first``
     - 2
     - -27.3
     - 50.7
   * - ``admitted``
     - 3
     - 15.3
     - 25.0
   * - ``ready`` (copy of ``quad_ready``)
     - 3
     - 12.0
     - -23.3
   * - ``line_done``
     - 3
     - 2.3
     - -16.8
   * - clock gate enables
     - 3
     - -14.6
     - -20.3
   * - ``stage_valid``
     - 3
     - -24.0
     - -30.7
   * - ``stage_mask``
     - 3
     - -24.1
     - -46.2
   * - ``req_wait``
     - 4
     - -0.2
     - -17.5

Worst placed endpoints after:

.. code-block:: text

   u_tap_address.line_late[7]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_R) u_dispatch.stage_mask[0]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  -46.38
   u_tap_address.s1_base[0]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_L) u_tap_address.line_late[7]$_DFFE_PP_/D (SDFHx4_ASAP7_75t_L)  -40.91
   u_tap_address.line_late[7]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R) u_dispatch.stage_valid[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  -38.51

The placement ran to its end. The check of clock gate test enables found all 424 clock gates
with their test enable on ``scan_en``.

What limits it now
~~~~~~~~~~~~~~~~~~

Stage 3 limits the partition again. The worst path starts at ``line_late`` and runs through
the pass decision and the head choice, the lookup chain and the selection of the tap masks into
``stage_mask``, and its last gate takes about 100 ps to drive a long wire. No stage 3 logic changed in this
round, and its paths moved from -24 ps to -46 ps with the placement. In stage 2, ``line_late``
is the last group that misses. Its path runs through the set of each line, taken from the low
12 bits of the line address adds, and the set compares, with two long wires of about 100 ps
each.

Further steps that we expect to pay:

- Keep a registered copy of the release terms for the stage 1 and stage 2 clock gates, as named
  in the second round.
- Find the set of each line from the carry-save row start and the column group in stage 2
  without the full line address add, or compare sets in carry-save form, which takes the
  carry-propagate add off ``line_late``.

Checks
~~~~~~

- The equivalence check proved the new netlist equal to the new RTL.
- The new and the second-round partition RTL were simulated side by side as in the first
  round. Six seeds of 200,000 cycles each gave no difference, with about 7,000 quads, 96,000
  requests and 38,000 misses per seed. The check was seen to fail when a wrapped row took the
  pitch step (199,226 differing cycles with seed 1). Hits on pending lines were rare in this
  comparison (up to four per seed), so the wait flag change rests on the substitution above
  and on the top-level tests.
- The top-level testbench was built in Verilator on the whole RTL with the new partition and run
  at a 1 ns period. ``workload``, ``misses``, ``random`` (seed 2), ``invalidate`` and
  ``miss_cases`` passed. ``layout`` failed only on its two data-bank conflict figures, which are
  the same as before (88 cycles for 79 expected, 252 for 157).

Commands
~~~~~~~~

Synthesis, placement and the equivalence check were run as in the first round, in the scratch
folder ``build/addr_tag_timing3/v5``.

.. code-block:: sh

   make place-tl1_addr_tag FLOW_WORK_tl1_addr_tag=$PWD/build/addr_tag_timing3/v5/flow \
       FLOW_NETLIST_tl1_addr_tag=$PWD/build/addr_tag_timing3/v5/synth/tl1_addr_tag.v
   tools/equiv.sh tl1_addr_tag build/addr_tag_timing3/v5/synth/tl1_addr_tag.v \
       build/addr_tag_timing3/v5/synth/hints build/addr_tag_timing3/v5/equiv clk "" rtl/addr_tag/*.sv
