Area recovery of the top
========================

Release 1.0.1 placed 28,589 cells in the top and routed 41,395, against the specification's
estimate of 11,000 for its own logic. 23,988 of the routed cells were buffers, 36% of its
5,221.6 um2 of standard cells. This record follows the buffers to their causes and shows what
each change took out. The RTL (ca70e2c), the partitions and the constraints are unchanged.

Buffers by net class
--------------------

``scripts/buffer_classes.py`` (``make buffer-classes``) traces every hold, repair and port buffer
of the top back through other inserted buffers to the port, partition pin or cell that drives its
chain, and forward to the pins that the chain feeds. The first rule that matches names its class:
the port classes by port name, then gather bits (a quadrant's ``gather_*`` pins), tag results (the
address/tag partition to a quadrant), fill words (to a quadrant's ``fill_data``), the quadrant
head into the address/tag partition, other partition pins, and the top's own registers. Areas
are the kit LEF sizes.

.. list-table:: Release 1.0.1, base revision, routed
   :header-rows: 1

   * - class
     - hold
     - repair
     - port
     - area (um2)
   * - quad in
     - 684
     - 1
     - 186
     - 68.3
   * - fill in
     - 4,225
     - 5
     - 1,034
     - 423.9
   * - texels out
     - 0
     - 457
     - 1
     - 35.1
   * - scan ports
     - 6
     - 659
     - 15
     - 59.4
   * - gather to east slots
     - 0
     - 5,638
     - 0
     - 421.9
   * - tag results to banks
     - 0
     - 442
     - 0
     - 37.5
   * - fill words to banks
     - 0
     - 4,390
     - 0
     - 396.5
   * - top internal
     - 2,523
     - 3,102
     - 0
     - 405.5
   * - other (line request, APB, resets, partition pins)
     - 8
     - 208
     - 64
     - 26.9
   * - total
     - 7,446
     - 14,902
     - 1,300
     - 1,875.0

We read the worst ten paths of each class in the release's sign-off parasitics, setup at SS and
hold at FF, and the repair tables of the flow's logs.

- Fill in. Every fill bit passed a port buffer and four hold buffers (``HB3``, ``HB4`` and two
  ``HB1``), up to 90 ps at FF, and the ten worst still had 24.6 to 25.4 ps of hold. The input's
  minimum delay counts from a reference pin whose latency takes the early derate, while the
  register's takes the late one, and the timer gives no credit for the tree that they share. At
  FF this asks about 58 ps of the data path, and the repair put in more than that.
- Top internal. 2,109 of the 2,523 hold buffers sat between one scan flop's ``QN`` and the next
  one's ``SI``. The chains were stitched by place after global placement, before the tree
  existed, and each step between two gated branches met up to 50 ps of skew against a
  clock-to-output of 37 ps.
- Quad in. Each data bit carried four hold buffers, the worst 21.8 ps over its margin.
- The repair after detailed routing reported 50 ends under the 10 ps hold margin, worst +0.6 ps,
  and then put in 3,910 hold buffers (``RSZ-0046``, ``RSZ-0032``). The hold repair of the router
  pads ends that already meet the margin unless told not to.
- The same repair reported 4,483 nets into or over the partitions that "need sharper edges"
  (``RSZ-9972``) and put in 4,592 buffers. This buffering is against crosstalk, which no
  sign-off limit asks for. At placement it found 178 such nets, and its plan of all nets there
  put in 5,727 buffers.
- Gather bits are timing paths: their ten worst had 32 to 42 ps of setup at SS. Fill words are
  not: they have two cycles and their ten worst had 520 ps or more, so their buffers were for
  slew and for the sharper edges above.

Changes
-------

The changes are in ``flow/tl1_top/cts.tcl``, ``tools/top_repair.tcl`` and
``tools/top_route_repair.tcl``.

- No crosstalk buffering on nets into and over the partitions, and no hold padding of ends that
  meet the margin, in every repair of the top. The router's own settings for both are in
  ``tools/``.
- After the tree, each clock gate of the quad-in queue is hung on the ungated tree net within
  60 um, or upstream of its own, that clocks its registers nearest 30 ps ahead of the mean, with
  the gate's clock slew under 60 ps. The three gates moved from +5 to +9 ps to -17 to -28 ps at
  the slow corner. Sign-off allows port registers 50 ps from the mean.
- After the tree, each scan chain is put in order again with the flops of one clock leaf
  together, leaves in the order that their flops had along the chain, and its first and last
  flop in place. Chains 10 to 13 now cross 86, 162, 154 and 9 leaves.
- Every clock gate of the top is kept in LVT (see the ECO revision below).
- The routed repair of the top keeps 12 ps of setup in hand and the repair's own price of area,
  where the partitions keep 5 ps and pay 20% of area for 1% of period.

Trial runs
----------

Each trial ran the top from its netlist to the final report in a scratch folder on the released
partition views, four threads. Figures are the flow's own, sign-off's where a partial run read
the layout.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup / hold (ps)
     - hold buffers
     - repair buffers
     - cell area (um2)
   * - release 1.0.1
     -
     - +7.3 / +13.1, sign-off +5.7 / +12.7
     - 7,446
     - 14,902
     - 5,221.6
   * - A
     - no crosstalk buffers, no hold padding, quad-in gates early
     - +13.5 / +10.1, sign-off +14.7 / +8.6
     - 3,608
     - 5,825
     - 4,206.3
   * - B
     - and chains in order by clock leaf (chain 10 stopped at an inverter after 909 flops)
     - +9.2 / +10.1
     - 2,533
     - 5,832
     - 4,140.9
   * - C
     - and the fill gate moved upstream, 78 ps of slew at its clock pin
     - +8.7 / +10.1
     - 3,342
     - 5,770
     - 4,164.8
   * - D
     - B with whole chains, fill gate in place
     - +5.6 / +10.2
     - 2,568
     - 5,782
     - 4,141.7

In C the fill gate took its parent net, 130 um away. At the slow corner its registers moved
from +2 to -23 ps, but at FF the lead was smaller than the hold repair had counted on, and the
routed repair put 890 hold buffers on the fill inputs, 760 more than in B. The gate stays where
the tree puts it, and the candidates' slew limit is 60 ps. The fill inputs keep one delay cell a
bit, about 44 ps at FF.

With the routed repair's setup margin at 12 ps and every clock gate in LVT (below), the committed
flow (``make final-tl1_top``, commit d30d9e7) gave setup +12.5 ps and hold +10.1 ps in its own
report.

ECO revision
------------

The ECO revision is made again by its script on the new base. Its first run on it failed in three
ways, each of which the script or its repair now handles.

- Setup. The repair on placement estimates saw -121 ps at the output slots' data inputs where
  extraction read -17 ps, and put in 1,398 buffers. With estimates from the global routes it
  saw -105 ps and put in 2,427. The repair now works on extracted parasitics alone. There its
  buffering put in 1,147 buffers and gained 1 ps on the three ends left, the enables of output
  slot clock gates behind ``texel_out_ready``, so the setup repair now sizes and swaps cells and
  adds no buffer.
- That left -16.7 ps at sign-off (a partial run on the layout of try J), on
  ``texel_out_ready`` to ``u_texel_out.g_out_slot[0].u_gate.u_icg/ENA``. The gate was an RVT
  ``ICGx4DC``, whose gating setup at SS is about 118 ps at that slew against 85 ps for the LVT
  cell. The clock gates are frozen in the revision, so the base keeps every clock gate in LVT
  from its tree on (15 gates moved). The same path then read -6.1 ps before the repair and
  +12.9 ps after it.
- The texel_out_ready port buffer, swapped for a ``BUFx12f`` in place, overlapped a flop of the
  skid buffer, and the final placement check failed (``DPL-0033``). Both stronger port buffers
  are now legalized with the freed cells, and the nets of every cell that moves are routed again.
- With no hold margin in its repair, three quad-in paths whose hold cell was already an
  ``HB4xp67`` kept 3.7 ps at SS, which the quad-in hold rounds cannot lengthen. The repair now
  mends hold to 10 ps at the ends that miss it and pads none that meet it.

.. list-table:: ECO tries on the committed base
   :header-rows: 1

   * - try
     - repair
     - setup / hold (ps, flow)
     - cells added / moved
   * - first
     - as in release 1.0.1
     - -17.4 / +5.5
     - 1,562 / 165
   * - E
     - global-route estimates, ``-few_cells``
     - -12.5 / +2.7
     - 2,585 / 140
   * - F
     - global-route estimates
     - -16.6 / +2.8
     - 2,013 / 159
   * - G
     - extracted parasitics alone; sign-off -15.3 / +3.6
     - -14.2 / +2.7
     - 1,296 / 156
   * - J
     - G with no buffering in setup repair; sign-off -16.7 / +3.6
     - -15.4 / +2.7
     - 151 / 143
   * - committed
     - J, LVT clock gates in the base, hold to 10 ps
     - +12.9 / +10.2
     - 152 / 134

Tries E to J ran on the base before its clock gates were held in LVT. The revision adds 152 cells
and moves 134, 1.1% of the base's 26,999.

Result by kind
--------------

.. list-table:: The top's standard cells, routed (``make cell-kinds``, areas from the kit LEFs)
   :header-rows: 1

   * - kind
     - release 1.0.1
     - this flow
     - ECO revision
   * - logic
     - 11,231 (994.4 um2)
     - 10,710 (968.6 um2)
     - 10,710 (968.6 um2)
   * - flops
     - 6,068 (2,224.5 um2)
     - 6,068 (2,221.2 um2)
     - 6,068 (2,221.2 um2)
   * - clock gates
     - 108 (66.8 um2)
     - 108 (68.0 um2)
     - 108 (68.0 um2)
   * - clock tree
     - 340 (60.9 um2)
     - 387 (74.5 um2)
     - 387 (74.5 um2)
   * - port buffers
     - 1,300 (132.7 um2)
     - 1,305 (133.2 um2)
     - 1,305 (133.5 um2)
   * - hold buffers
     - 7,446 (524.9 um2)
     - 2,637 (235.0 um2)
     - 2,609 (232.3 um2)
   * - repair buffers
     - 14,902 (1,217.5 um2)
     - 5,784 (449.8 um2)
     - 5,784 (450.0 um2)
   * - total
     - 41,395 (5,221.6 um2)
     - 26,999 (4,150.3 um2)
     - 26,971 (4,148.1 um2)

.. list-table:: Buffers of the base revision by class, routed (``make buffer-classes``)
   :header-rows: 1

   * - class
     - hold, before / after
     - repair, before / after
     - area (um2), before / after
   * - quad in
     - 684 / 235
     - 1 / 1
     - 68.3 / 37.3
   * - fill in
     - 4,225 / 2,075
     - 5 / 6
     - 423.9 / 296.3
   * - texels out
     - 0 / 0
     - 457 / 20
     - 35.1 / 1.3
   * - scan ports
     - 6 / 2
     - 659 / 466
     - 59.4 / 42.3
   * - gather to east slots
     - 0 / 0
     - 5,638 / 1,924
     - 421.9 / 139.7
   * - tag results to banks
     - 0 / 0
     - 442 / 30
     - 37.5 / 2.2
   * - fill words to banks
     - 0 / 0
     - 4,390 / 2,085
     - 396.5 / 162.8
   * - top internal
     - 2,523 / 324
     - 3,102 / 1,143
     - 405.5 / 121.2
   * - other
     - 8 / 1
     - 208 / 109
     - 26.9 / 14.8
   * - total
     - 7,446 / 2,637
     - 14,902 / 5,784
     - 1,875.0 / 818.0

The hierarchy places 116,200 cells (4 x 16,154 + 27,712 + 23,872) against the specification's
about 111,000, and routes 130,772 (4 x 18,533 + 29,641 + 26,999). Release 1.0.1 placed 120,917
and routed 145,168. The partitions are those of release 1.0.1, rebuilt byte for byte.

What is left
------------

- The fill inputs keep one delay cell a bit (2,075 hold buffers, 296 um2). Their register's
  clock gate stays where the tree puts it (try C).
- 2,085 repair buffers on the fill words remain. Those paths have two cycles and over 500 ps of
  setup, so the buffers are for the slew limit on wires of up to 270 um over the quadrants. We
  did not try other buffer cells or layers for them.
- The gather bits keep 1,924 repair buffers. They are timing paths with 30 to 40 ps of setup.

Sign-off
--------

Partial runs of the committed layouts (commit 3acb763, working build):
``signoff run signoff/tl1_top.toml --only
placement,routing,power,slack,clocks,electrical,constrained,exceptions --record`` and the same
for ``signoff/tl1_top_eco.toml`` with ``frozen``. Every check they ran passed. They did not run
the bench, equivalence, DRC, LVS, IR drop or the goals, and the project's own checks (flat
timing, skew across the hierarchy, idle power, scan shift) did not run on these layouts. Those
run in the whole sign-off of the release.

::

    tl1_top      setup/func/SS  +22.3 ps  quad_in_valid to u_quad_in.head_q[143]$_DFF_P_/D
    tl1_top      hold/func/FF   +8.5 ps   u_texel_out.g_out_slot[0].data_q[63]$_DFF_P_/QN to
                                          u_texel_out.g_skid[0].g_slot[0].data_q[51]$_DFF_P_/SI
    tl1_top      port_skew/func/FF/clk  26.2 ps (at most 50), u_quad_in.g_entry[0].fields_q[70]
    tl1_top-eco  setup/func/SS  +13.3 ps  texel_out_ready to u_texel_out.g_out_slot[0].u_gate.u_icg/ENA
    tl1_top-eco  hold/func/SS   +15.6 ps  quad_in_v[6] to u_quad_in.head_q[70]$_DFF_P_/D
    tl1_top-eco  frozen         logic, clock tree, outline and pins: 0 changes

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - base, commit 3acb763
     - ECO revision, commit 3acb763
   * - cell area (um2)
     - 5,221.6 and 5,253.1
     - 4,150.3
     - 4,148.1
   * - setup / hold (ps)
     - +5.7 / +12.7 and +5.1 / +7.7
     - +22.3 / +8.5
     - +13.3 / +8.5
   * - power (mW)
     - 256.01 and 256.14
     - 254.48
     - 254.50
   * - wire length (um)
     - 825,932
     - 805,666
     - 809,116
   * - port skew (ps)
     - 23.5 and 23.4
     - 26.2
     - 26.2
