Floorplan and constraint checks
===============================

``scripts/check_floorplan.py`` holds a placed DEF to its level's floorplan: the outline that the
top reserves for it, utilization within three points of the target (53% for the quadrant, 52%
for the address/tag partition), macros inside the core, clear of each other and of their
1.08 um keep-out, their orientation (pin edges of each quadrant pair facing, tag SRAMs facing
west, partitions R0 at the top), the side of every port by interface, pin and supply layers
against ``MAX_ROUTING_LAYER`` (M6 for partitions, M7 for the top), and every scan chain traced
from ``scan_in`` to ``scan_out`` through the scan flops, with every scan flop on a chain. The
settings come from ``flow/common.mk``, ``flow/geometry.mk`` and the level's ``config.mk``.

On the placed quadrant, address/tag partition and top it passes. To see it fail, the quadrant's
placed DEF was copied with ``gather_data[0]`` moved from the east edge to the north edge
(``+ FIXED ( 120000 75500 ) N``):

.. code-block:: text

   $ python3 scripts/check_floorplan.py tl1_quadrant pin_north.def CELL_LEFS fakeram_256x64.lef
   utilization 51.5% (target 53.0%)
   macros 8, pins 1456, scan chains 2403 2404
   FAIL pins: gather_data[0] is on the north edge, not the east
   floorplan tl1_quadrant: FAIL, 1 faults

It exits with 1. Its scan trace first failed on the real quadrant too, where a flop's output
also drives an inverter ahead of the next flop's SI. It now takes the SI first and follows
buffers and inverters only when no SI is on the net.

The flow's own constraint check reads the committed constraints once more with every object
query made strict. A copy of the quadrant's constraints with one more line,
``set_input_delay -clock clk -max 650 [get_ports req_valve*]``, stopped the floorplan:

.. code-block:: text

   Error: tl1_quadrant.flow.sdc, 8 constraint names nothing: get_ports req_valve*

The placement check (unconstrained endpoints, macros, supplies) stops the top today, on the
reset synchronizers named in :doc:`top_channels`.
