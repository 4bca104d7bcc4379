Top, channels and strips
========================

The top was placed on a netlist synthesized with both partitions as black boxes (16,482 cells,
6,069 flops) and on abstracts of the placed partitions: LEF from ``write_abstract_lef`` and
slow and fast timing views, each written in a session of its own from constraints without the
driving cell. All figures here are estimates, since the partitions have no clock tree yet.

The first floorplan was 311.04 x 337.92 um: the address/tag column on the west, the four
quadrants stacked east of it (all R0, one abstract) with 8.1 um channels, a 34 um east strip
and a 7.7 um strip under quadrant 0 for the fill registers. The partitions' origins lie on a
0.576 um grid in x and a 0.192 um grid in y, so that their tracks continue the top's.

What the runs decided
---------------------

- The placer filled the channels between the partitions with logic: the collector and the
  fill registers of quadrants 1 to 3 sat in them, 100 to 200 um from the pins they serve, and
  the worst path (-494 ps) ran from the collector to the texel output registers through 500 ps
  of repeaters. Channels under 12 um now get soft blockages, which keep global placement out
  and still let repair put buffers there.
- Rows above quadrant 3 drew the collector and the quad tags into a 1.2 um strip on the north
  edge. The core now ends under the halo above quadrant 3, so the north stays empty.
- The east strip was widened from 34 to 43 um (die 320.26 x 336.38 um), for the 4,160 gather
  wires and the output registers.
- Fencing the top's modules into the three strips failed: most combinational cells carry no
  module name in the flat netlist, so they stayed outside the fences and overfilled the rest of
  the core. The flops alone would need fences of their own.

With these changes the TNS fell from -310,570 to -190,744 ps and the worst path grew to
-895 ps. Congestion at global placement is 1.25 of the target vertically in the busiest 5%,
in the east strip. The top is far from the period and needs both RTL and floorplan work.

Paths for the RTL
-----------------

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
     - note
   * - ``u_collector.lane_valid_q``
     - ``u_quad_in.ready_q``, ``u_quad_in.inflight_q[*]``
     - -895
     - the east strip to the north-west corner in one cycle, about 300 um
   * - ``u_fill_port.data_q[*]``
     - ``u_quadrant2/fill_data[*]``
     - -746
     - fill registers far from quadrant 2's south face
   * - ``u_quadrant0/gather_data[*]``
     - ``u_texel_out.g_out_slot[*].data_q[*]``
     - -746
     - a tap's four sources span the stack, up to 250 um
   * - ``fill_data[*]``
     - ``u_fill_port.data_q[*]``
     - -614
     - fill port input to registers that drifted north
   * - ``fill_valid``
     - ``u_fill_port.ready_q``
     - -830 (earlier run)
     - the port input meets the quadrants' ``fill_idle`` in the same cycle

A register stage between the collector and the quad-in queue, and between ``fill_valid`` and
the ready logic, would take the longest crossings out of single cycles.

Constraints
-----------

Placement stops on three unconstrained endpoints, the D pins of the first stage of each reset
synchronizer (``u_core_reset_sync``, ``u_apb_reset_sync`` and the core reset synchronizer in
``u_apb``). Their data input is ``rst_n`` or ``presetn``, which carry a ``set_max_delay`` but no
input delay, so the timer finds no arrival on them and leaves the bound unchecked. An input
delay on both ports would close this before the top can pass its placement checks.
