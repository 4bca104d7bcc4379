Cell counts by kind
===================

Trnava-TL1 holds 120,917 standard cells as placed and 145,168 as routed, against about 111,000
planned. *Trnava-TL1 specification* estimates 19,000 cells for each quadrant, 24,000 for the
address/tag partition and 11,000 for the top's own logic. To see where the cells beyond these
estimates come from, we count every level's placed and routed DEF by kind.

``make cell-kinds`` runs ``scripts/cell_kinds.py`` on the placed DEF (``3_place.def`` in the
level's results folder) and the final DEF (``build/LEVEL/final/LEVEL.def``) of each level, and on
the final DEF of the ECO revision of the top. It takes a few seconds.

Classification
--------------

Cells that the flow inserts have names of their own, while the RTL's cells keep hierarchical
names or the synthesis names ``_N_``. The first rule that matches decides:

.. list-table::
   :header-rows: 1

   * - kind
     - rule
   * - excluded
     - ``TAPCELL``, ``FILLER`` and ``DECAP`` masters
   * - macros
     - masters that are not kit standard cells (SRAMs, partitions)
   * - clock tree
     - ``clkbuf*``, ``clkload*``, ``sram_clock_buffer*``
   * - hold buffers
     - ``hold*``
   * - port buffers
     - ``port_buf_*``
   * - repair buffers
     - ``rebuffer*``, ``load_slew*``, ``max_length*``, ``wire*``, ``split*``, ``clkgate_enable*``
   * - clock gates
     - ``ICG`` masters, which includes the clones of the clock tree builder
   * - flops
     - ``DFF``, ``SDF``, ``DHL`` and ``DLL`` masters
   * - logic
     - everything else, tie cells and the gates remapped by the repair (``remap*``) included

The totals agree with those of the SLVT check (16,154, 27,712 and 28,589 placed, 18,533, 29,641
and 41,395 routed).

Results
-------

.. list-table:: ``tl1_quadrant``
   :header-rows: 1

   * - kind
     - placed
     - routed
   * - logic
     - 9,046
     - 9,084
   * - flops
     - 4,695
     - 4,695
   * - clock gates
     - 551
     - 551
   * - clock tree
     - 0
     - 94
   * - port buffers
     - 44
     - 44
   * - hold buffers
     - 0
     - 2,419
   * - repair buffers
     - 1,818
     - 1,646
   * - total
     - 16,154
     - 18,533

.. list-table:: ``tl1_addr_tag``
   :header-rows: 1

   * - kind
     - placed
     - routed
   * - logic
     - 19,868
     - 19,921
   * - flops
     - 4,710
     - 4,710
   * - clock gates
     - 424
     - 435
   * - clock tree
     - 0
     - 157
   * - port buffers
     - 179
     - 179
   * - hold buffers
     - 0
     - 1,086
   * - repair buffers
     - 2,531
     - 3,153
   * - total
     - 27,712
     - 29,641

.. list-table:: ``tl1_top``, base and ECO revision
   :header-rows: 1

   * - kind
     - placed
     - routed
     - ECO, routed
   * - logic
     - 11,204
     - 11,231
     - 11,231
   * - flops
     - 6,068
     - 6,068
     - 6,068
   * - clock gates
     - 108
     - 108
     - 108
   * - clock tree
     - 0
     - 340
     - 340
   * - port buffers
     - 1,300
     - 1,300
     - 1,300
   * - hold buffers
     - 0
     - 7,446
     - 7,040
   * - repair buffers
     - 9,909
     - 14,902
     - 15,745
   * - total
     - 28,589
     - 41,395
     - 41,832

The top also holds its five partitions, and each partition its eight SRAMs. The ECO revision is
made on the routed base, so it has no placement of its own. It has 406 hold buffers fewer and 843
repair buffers more than the base, 437 cells in all, which matches its 1,054 added and 617
removed cells (run record *ECO revision of the top*).

The top's excess
----------------

The placed top is 17,589 cells over its estimate of 11,000. Three kinds make it up:

- The synthesized cells themselves (11,204 logic, 6,068 flops and 108 clock gates) come to
  17,380, which is 6,380 over the estimate before any buffer is placed. The flops alone are more
  than half the estimate. The texel output slots and skid buffer hold 3,118 of them, the fill
  port's line register 1,039, the quad-in queue 761 and the quad metadata 544.
- The repair puts in 9,909 buffers at placement: 6,089 to mend timing (``rebuffer``), and 3,090
  for slew and 730 for wire length in the design repair (``load_slew``, ``max_length``). The
  top's nets run between the partitions' pins and the die's edges, across 314 x 345 um.
- The flow buffers 1,300 ports, and 1,024 of these buffers are on ``fill_data``.

Routing adds 12,806 more: 7,446 hold buffers, 4,993 repair buffers, the 340 cells of the clock
tree and 27 logic cells. As routed, the top's buffers (port, hold, repair and clock tree) number
23,988, more than twice its estimate.

The partitions stay close to their estimates. The quadrant is 2,846 cells under its 19,000 as
placed, and the address/tag partition 3,712 over its 24,000, most of it in 2,531 repair buffers.

What was not checked
--------------------

- The rules rely on the names that the flow gives to the cells it inserts. A cell inserted under
  another name is counted as logic, and an RTL instance at the top of the hierarchy whose name
  starts with one of the prefixes is counted as a buffer. No such name occurs in these DEFs.
- A buffer or inverter that synthesis put in is counted as logic.
