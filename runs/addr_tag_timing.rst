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
