First synthesis
===============

The first complete RTL of all three levels was synthesized with ``make synth`` (``tools/synth.tcl``)
at the SS corner, with RVT and LVT cells, high effort and the functional constraints of each level.
The partitions were built from their own RTL, and ``tl1_top`` with both partitions as black boxes,
so its figures count the top's own logic only. The table was printed by ``make synth-summary``.
Cells exclude the SRAMs, and cell area is the standard-cell area in um2. The slack is the
synthesis estimate of the layout (wires, clock tree, port buffers) against 1,000 ps.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - clock gates
     - buffers
     - SRAMs
     - cell area (um2)
     - SRAM area (um2)
     - LVT cells
     - slack (ps)
   * - tl1_quadrant
     - 13,726
     - 4,807
     - 551
     - 8
     - 8
     - 2,444
     - 5,504
     - 6%
     - 2
   * - tl1_addr_tag
     - 22,852
     - 4,232
     - 366
     - 2
     - 8
     - 3,256
     - 602
     - 40%
     - 0
   * - tl1_top
     - 15,509
     - 6,069
     - 108
     - 4
     - 0
     - 2,635
     - 0
     - 2%
     - 2

The whole block then holds 15,509 + 22,852 + 4 x 13,726 = 93,265 cells before layout, against the
planned 111,000 as placed. *Trnava-TL1 specification* estimates 19,000 cells for the quadrant,
24,000 for the address/tag partition and 11,000 for the top. Both partitions are under their
estimates, and the top is 41% over its own. Every level is well inside the size check of sign-off.
The locked limits plan 38,000, 48,000 and 22,000 cells, and the check allows 1.5 times that (57,000,
72,000 and 33,000), buffers and ties aside.

Timing at synthesis
-------------------

.. list-table::
   :header-rows: 1

   * - level
     - estimate slack (ps)
     - ideal-clock WNS (ps)
     - ideal-clock TNS (ps)
     - latest path in the estimate
   * - tl1_quadrant
     - 2
     - -2.2
     - -3.6
     - ``req_slot`` to a bank's same-slot flags
   * - tl1_addr_tag
     - 0
     - -118.7
     - -10,173
     - ``quad_pitch`` to the stage 1 product
   * - tl1_top
     - 2
     - -32.3
     - -206
     - the event counter increment

The ideal-clock figures come from ``report_wns`` and ``report_tns`` in ``build/LEVEL/synth``. They
take wire loads by fan-out and leave out the buffers that layout adds, so they are worse than the
estimate wherever one net drives many pins. In the address/tag partition the worst of them run
from the tap words through the line merge to the credit counters (stage 3), where nets of 12 to 18
pins are not yet buffered. These are the paths to watch after placement.

- At medium effort the address/tag partition missed the clock by 36 ps on the stage 1 product,
  which has 350 ps outside the partition. High effort met it, and is now used at every level.
- SLVT was tried on the same partition at medium effort. It took 30% of the cells and still
  missed by 33 ps, so it was left out. Layout reads the same two flavours as synthesis.
- Enables of eight or more register bits get a clock gate. On an earlier quadrant RTL a minimum
  of four bits gave 719 gates for 4,149 gated bits, against 546 gates for 4,144 bits with eight,
  so the smaller sets are left to their multiplexers.

Equivalence and early sign-off
------------------------------

``make equiv`` proved the quadrant and address/tag netlists equal to their RTL. The top netlist
was refused by the equivalence checker and by OpenROAD, because the top RTL gives both partitions a parameter
override (``#(.QUEUE_DEPTH (QUEUE_DEPTH))``), which synthesis keeps on the black-box instances. A
copy of the top RTL without the overrides synthesized to a netlist that the equivalence checker proved equal to
it, and whose early sign-off run passed (lock, sdc, constrained, exceptions).

``signoff run --early`` on the synthesized netlists passed for both partitions.
The quadrant was also taken through placement in a scratch folder (``make place-tl1_quadrant``
with ``FLOW_WORK_tl1_quadrant`` set). Its placed netlist, with 4,807 scan flops in two stitched
chains of 2,403 and 2,404, was proved equal to the RTL in 10 s (``build/tl1_quadrant/equiv/placed.txt``),
and the early run on its placed DEF passed, taps included.

The RTL kept moving after this record. Within the next half hour the quadrant came to 14,211
cells (met with 3 ps to spare) and the address/tag partition to between 23,500 and 24,300 cells
(met with 1 to 4 ps).
