Quadrant, second routed layout with port buffers
=================================================

The quadrant was taken again from its netlist to a GDS and a whole sign-off, this time through
make rules that carry it past placement, and its hand-off views for the top were written from
the routed database. The netlist is that of ``make synth`` (14,353 cells), unchanged byte for
byte from the first routed layout. The flow ran on eight threads, which the flow rules now fix
for this level.

The run used the files of commit 01e89cb with the changes below. The working copy of the clock
tree hook held an unfinished change when the first run was made (a net that clocks only clock
gates no longer counted as a leaf for the SRAM clock buffers), so the later runs were given the
hook of 01e89cb through ``POST_CTS_TCL``. Run 1 below shows what that change does to the
quadrant.

What changed
------------

- Port buffers. Sign-off asks for a buffer or an inverter as the only cell on the net of every
  port. A hook after global placement (``PRE_RESIZE_TCL``) finds the inputs whose loads
  include logic other than registers, buffers and inverters, and the outputs whose net holds
  anything but buffers and inverters. Each gets a ``BUFx4_ASAP7_75t_R`` beside its pin, marked
  dont_touch, since the later repairs resize or remove cells put in by hand. On this netlist
  that is 40 inputs (19 bits of ``req_seq``, 18 of ``req_slot``, 3 of ``req_valid``) and both
  ``scan_out`` bits.
- ``make final-LEVEL`` builds the final layout from committed files. Placement, the routing
  stages (clock tree, global and detailed routing, fill cells, final report) and the final
  DEF and GDS are each redone when the content of what they read changes, through content
  stamps like those of synthesis. A restored build folder or a touched file with new dates
  redoes nothing.
- ``make views-LEVEL`` writes ``build/LEVEL/views``, the abstract LEF of the routed layout,
  its GDS and a timing model for each of the slow, typical and fast corners. Each model is
  written in a session with that corner's libraries alone, from the final constraints without
  ``set_driving_cell``, on the SPEF of the flow's final extraction. ASAP7 has one set of RC
  rules, so that SPEF serves every corner. The typical session reads the platform's TT
  libraries and the SRAM's one view. The placed abstract of ``make abstract-LEVEL`` stays for
  early top placement.

Runs
----

All three runs start from the same netlist and constraints. Setup is at the slow corner and
hold at the fast corner, as the flow's clock reports give them.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route setup / hold (ps)
     - final setup / hold (ps)
     - final SRAM clocks after the mean, slow (ps)
     - final largest clock pin slew (ps)
   * - 1
     - input buffers, working copy of the clock tree hook
     - 35.0 / 10.0
     - 49.6 / -3.7
     - 65.4 to 114.2
     - 104.6
   * - 2
     - input buffers, hook of 01e89cb
     - 29.0 / 10.9
     - 40.7 / 4.6
     - 25.3 to 44.5
     - 52.8
   * - 3
     - run 2 with the scan outputs buffered
     - 27.1 / 11.7
     - 43.0 / 8.2
     - 35.2 to 45.4
     - 53.0

In run 1 the SRAM clock buffers were fed from leaf buffers 47 to 86 um away, against 23 to
47 um in run 2. Both SRAMs of bank 3 hung on one leaf, a flop of bank 3 saw 124 ps of clock
slew after the tree, and hold was missed by 3.7 ps after routing. The change is not taken here.

A whole sign-off of run 2 was stopped once the electrical check had reported. The 40 inputs
passed, but both ``scan_out`` bits failed: each chain ends on a flop whose QN also drives its
functional loads, and the port shared that net. In the first routed layout a setup repair
buffer stood there by chance. Run 3 adds the output rule above.

A second pass of the routing stages on run 3's placement gave the same final database, byte
for byte.

Run 3 in detail
---------------

Placement ended at +72.3 ps with 52% utilization, and the hook reported 40 inputs and 2
outputs. The clock tree has 103 buffers, and the hold repair put 859 cells in at the tree and
1,771 by the end of global routing. Global routing ended without overflow, after 960 tracks
over at the first routes and 9 after the main passes. The fullest area, at (222.3, 59.3) um in
the gather strip, reaches 83% of what detailed routing can fill. Detailed routing took eight
rounds to no routing violation, and left the three M4 spacing markers between neighbouring
SRAM pairs (x = 50.96, 100.85 and 150.75 um) that the first routed layout had.

On eight threads the flow took 2 min 0 s from the netlist to the GDS and the views, with a
peak of 0.80 GB. The clock tree step took 15.8 s, global routing 6.5 s and detailed routing
4.2 s.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - ``tl1_quadrant.lef``
     - 232.2 x 75.6 um, 1,454 signal pins, VDD and VSS, occupied layers blocked
   * - ``tl1_quadrant.gds``
     - the final GDS, equal to ``build/tl1_quadrant/final/tl1_quadrant.gds``
   * - ``tl1_quadrant_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - one cell each, with the clock tree's latency from ``clk``

Each model reads in OpenSTA as one cell of 1,466 pins (1,454 bits and 12 buses). The fastest
clock-to-output arc is 312.7 ps slow, 223.2 ps typical and 172.5 ps fast, so the fast view
carries its own corner's delays. Sign-off's ``macros`` check of the top could not judge them
yet, since it stops on the missing address/tag views.

Sign-off
--------

The verdict is ``SIGNOFF FAIL`` (22 passed, electrical failed, bench, coverage, mutants and
gatesim open). The ``port_buffers`` item passes. Electrical fails only because the pending row
for that item no longer covers a failure, and sign-off asks for the row to be removed. The open
checks are the known ``test=layout`` throughput miss on the pending list. The run was made with
``--record`` and wrote the quadrant's figures to ``runs/signoff.csv``.

Sign-off took 28 min 47 s with ``-j 4`` beside other jobs, with 5.0 GB in its largest process
and at most 9.4 GB in use on the machine.

.. list-table::
   :header-rows: 1

   * - figure
     - first routed layout
     - this layout
     - limit
   * - setup, SS (ps)
     - 54.0
     - 44.1
     - 0
   * - hold, FF (ps)
     - 4.4
     - 9.7
     - 0
   * - hold, SS / TT (ps)
     - 11.7 / 9.1
     - 19.1 / 14.7
     - 0
   * - clock skew (ps)
     - 18.6
     - 18.7
     -
   * - port skew, SS / TT / FF (ps)
     - 10.8 / 8.4 / 9.8
     - 9.7 / 10.3 / 11.2
     - 50
   * - clock pin slew at TT (ps)
     - 29.0
     - 25.4
     - 60
   * - bare ports
     - 40
     - 0
     - 0
   * - DRC markers judged
     - 0
     - 0
     - 0
   * - DRC markers in rules that stock blocks break
     - 14,558
     - 14,670
     - not judged
   * - LVS opens, shorts, unlabelled ports, untapped wells
     - 0, 0, 0 of 1,456, 0
     - 0, 0, 0 of 1,456, 0
     - 0
   * - IR drop, VDD / VSS
     - 0.36% / 0.36%
     - 0.36% (2.53 mV) / 0.36% (2.49 mV)
     - 0.8%
   * - power at TT on ``test=workload`` (mW)
     - 50.41
     - 50.55
     -
   * - placed cells, cell area
     - 17,540, 3,129.8 um2
     - 17,793, 3,190.9 um2
     -
   * - utilization
     - 52.2%
     - 52.6%
     -
   * - wire length, vias
     - 193,875 um, 209,086
     - 193,727 um, 210,244
     -

The worst setup path at SS runs from ``req_wait[0]`` to
``g_bank[0].u_bank.entry_wait[0]``, and the worst hold path at FF from ``req_mask[54]`` to
``g_bank[3].u_bank.entry_mask[6][6]``. The flow's final report gave 43.0 ps of setup and 8.2 ps
of hold, within 1.5 ps of sign-off, whose extraction sets its own via resistances.

The buffered compare inputs are the next setup limit. In the flow's timing at the slow corner,
the worst of them runs from ``req_seq[14]`` to ``clear_next`` with 52.7 ps of slack. A hold
buffer of the repair stands between the pin and the port buffer (30.6 ps), and the port buffer
drives 12.6 fF of net and loads (57.0 ps), since it may not be resized.

Excerpts of the summary:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 597 s
           fail pending/port_buffers: nothing fails under the pending row tl1_quadrant:electrical:port_buffers: remove the row
   PASS  slack        36 of 36 items passed, 597 s
   PASS  clocks       10 of 10 items passed, 1374 s
   PASS  drc          3 of 3 items passed, 1721 s
   SIGNOFF FAIL tl1_quadrant (not signed off): 22 passed; failed: electrical; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

What is left
------------

- The pending row ``tl1_quadrant:electrical:port_buffers`` is to be removed. The verdict is
  then ``SIGNOFF OPEN``.
- Setup fell by 10 ps against the first routed layout. Placement and the tree differ between
  the two layouts, and the worst endpoint moved from the ``req_mask`` inputs to ``req_wait``.
  Should the compare inputs become tight, a stronger port buffer, or one placed by its loads,
  would win back most of the 57 ps that the buffer takes now.
- The clock tree hook is shared by both partitions. The change tried in run 1 moved the
  quadrant's SRAM clocks 35 to 70 ps later and broke hold here, so a change of leaf choice
  needs a run of the quadrant, or a setting for each level, before it is taken. The working
  copy has since taken another change (one SRAM buffer a leaf), which was not run here.
- The three M4 spacing markers between SRAM pairs stay until the pairs abut or stand the
  rule's spacing apart.
- The stamps list the hooks under ``flow/``. A hook kept elsewhere must be added to the lists
  of its stage, or a change to it will not redo that stage.
