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
