Address/tag, placement density
==============================

The address/tag partition was placed on a netlist synthesized at normal effort from the RTL of
the time (23,572 cells, 4,232 flops, 366 clock gates, 36 ps short by the synthesis estimate),
since ``make synth`` had no netlist of it yet. The floorplan is a column of 34.56 x 290.88 um,
its eight tag SRAMs abutted in one stack against the east edge between the request pins of
quadrants 1 and 2, pins to the west. Bank b's requests leave the east face at the heights of
quadrant b >> 2's request pins, quad inputs enter on the north face.

What the runs decided
---------------------

- A placement density of 0.70 in place of 0.60 shortened the worst path by 23 ps (-238.5 to
  -215.4 ps) and the TNS by a sixth, with the same congestion (1.07 of the target vertically in
  the busiest 5%). The column keeps 0.70.
- Placed utilization is 49.2%, three points under the 52% target. With this netlist the column
  could be about 1.5 um narrower. The outline stays until ``make synth`` gives the netlist at
  high effort, whose cell area is 3,256 um2 against 3,315 here.

Paths for the RTL
-----------------

Stage 3 is the limit. Every failing path starts at a stage 2 register of the tap address unit
and ends in a stage 3 register of dispatch or in the enable of the clock gate in front of those
registers, through some 30 gates. The same cone reaches all sixteen banks' requests, so its
fan-out spans the height of the column, and 7 of the 30 cells on the worst path are repair
buffers. Synthesis already counted it 36 ps short without wires.

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
   * - ``u_tap_address.line_address[158]``
     - ``u_dispatch.stage_mask[183]``
     - -215.4
   * - ``u_tap_address.line_address[*]``
     - ``clockgate$_280`` to ``clockgate$_290``, pin ``ENA``
     - -201.7
   * - ``u_tap_address.line_equal[19]``
     - ``u_dispatch.stage_mask[*]`` and the same clock gates
     - -230 (at density 0.60)

The clock gate enables add the gate's setup of 88 ps at the slow corner, and after the clock
tree the gate is clocked earlier than the registers it feeds. Splitting stage 3 (line merge and
tag-bank grouping in one cycle, word merge, lanes and credits in the next) or computing the
gate enables from stage 2 registers would meet the period.
