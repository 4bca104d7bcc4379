Quadrant, first placements
==========================

The quadrant was floorplanned first on a trial netlist of the bank RTL (17,860 cells), then on
the netlists of ``make synth`` (12,418 cells, then 13,734 cells with 551 clock gates). The
floorplan did not change between them: 232.2 x 75.6 um, the eight SRAMs in one row on the
north edge, each bank's pair mirrored so that both pin edges face a 16.4 um gap, requests on
the west face, gather outputs on the east face and fill words on the south face under their
banks. ``make place-tl1_quadrant`` takes 47 s on four threads.

What the runs decided
---------------------

- The outline stands. Placed utilization is 51.5% with scan flops, which leaves about 1.5
  points for the hold buffers of the SRAM inputs (some 3,000 buffers of 0.07 um2) under the
  53% target. Congestion at global placement peaks at 0.75 of the target, vertical.
- Scan chains must end near the scan ports. With the flops cut into chains along one sweep of
  the core, chain 1 ended in the gather register on the east edge and ``scan_out[1]`` missed by
  70 ps across the block. Each chain now runs out and back along its own strip, and both start
  and end on the west face.
- The early sign-off run on the placed DEF passes its taps, constraints and exceptions, with
  23,604 timed endpoints.
- The SRAMs' clock pins, taken off the tree and hung on the nearest ungated leaf net after it
  (the clock tree hooks), ran through the clock tree step once. Hold repair then stopped at its
  limit of 3,688 buffers with 42 ps still missing. That step is not tuned yet.

Paths for the RTL
-----------------

The worst functional paths start at the request inputs and end in a bank's same-slot flags,
after six to eight gates, where the partition contract requires a flop right behind every
input but ``advance`` and ``advance_last``. The inputs have 650 ps outside the partition, so the
logic and the wire from the west face to banks 2 and 3 (up to 200 um) must fit in 320 ps.

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
   * - ``req_slot[19]``
     - ``g_bank[2].u_bank.same_slot_q[14]``
     - -59.1
   * - ``req_slot[26]``
     - ``g_bank[2].u_bank.same_slot_q[*]``
     - -58.2
   * - ``req_slot[29]``, ``req_slot[31]``
     - ``g_bank[3].u_bank.same_slot_q[*]``
     - -57.3

Registering the requests before the comparison, as the contract says, removes these paths.
About 60 endpoints miss, for a TNS of -3,175 ps.

In the flow constraints ``scan_en`` is an input with 650 ps outside at 1,000 ps, and the
buffer tree to its 4,807 scan flops misses by 66 ps. Shift runs at 10 ns, so the constraints
should give ``scan_en`` a budget that fits the shift clock.
