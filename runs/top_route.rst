Top, first routed layout
========================

These runs take ``tl1_top`` from placement on abstracts of the placed partitions to a routed
layout on the views of the routed partitions (abstract LEF, GDS and a timing model per corner,
each written in a session of its own). The first runs went through the clock tree and failed in
global routing. Each fix below came from the router's congestion report or the worst paths,
and all of them are in the committed flow. The runs were made in scratch areas through
``FLOW_WORK_tl1_top`` on four threads.

Global routing
--------------

Run v1 ended with 119,184 tracks over capacity, up to 790% near (234.8, 8.0) um, in the strip of
fill registers under quadrant 0 and at the foot of the east strip. Tracing the nets of the
fullest gcells showed two causes.

- The top's fill pins of one local bank stood word after word, while each quadrant takes its
  word spread over the whole bank. A bit then ran up to 35 um along the 7 um strip. The pins
  of the four quadrants' words are now interleaved bit by bit (run v2, no gain alone).
- Synthesis puts an inverter between each fill register's QN and the quadrant pin. The fence
  of the fill registers took only cells whose loads are all in the fence, so the inverters
  were placed in the east strip, and the repair then buffered each fill word east along the
  strip, north up the east strip and west along a channel. A cell between the fence and a
  partition pin now joins the fence. Run v3 had 170 tracks over capacity after global routing.
- The fill strip was 7.68 um tall. The partitions moved up by 8.64 um, which keeps the
  partitions' tracks on the top's grid and the rows whole. The die is now 320.256 by
  345.024 um (aspect 1.08). Run v4 then had 45 tracks over capacity after the first global
  route.

The repair at global route then inserted about 20,000 buffers in 18,637 nets, for nets that
run into or over the partitions and that the router's repair wants sharper, a limit that
sign-off does not set. The overflow rose to 16,964 tracks and global routing stopped
(GRT-0232). The top skips the repair at global route (run v6), and its timing is repaired
after detailed routing on extracted parasitics, as at the partitions.

Root clock gates
----------------

With the clock tree built on the views, the enables of the root clock gates missed the clock
by 96 ps at global route (run v4, ``u_gate_quadrant0.u_icg/ENA``). The gates stand at the root
of the tree, about 450 ps before the registers, and their enable gathered busy signals from
both partitions and the far ends of the top in one cycle. The RTL now registers the far busy
signals once, and only registers near the gates and the two port registers feed the enable
directly (commit e861ea7). An assertion in ``tl1_core_control`` holds that the gates are open
in every cycle where the earlier enable was, and every bench run passes with it. At the clock
tree the functional setup went from -88.8 ps (v4) to +8.8 ps (v5).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route overflow (tracks)
     - functional setup (ps)
     - hold (ps)
   * - v1
     - first run on the views
     - 119,184, stopped
     - -34.9 at the tree
     -
   * - v2
     - fill pins interleaved
     - 110,878, stopped
     -
     -
   * - v3
     - fill inverters fenced
     - 170, then stopped in repair
     -
     -
   * - v4
     - fill strip 15 um tall
     - 45, then 16,964 in repair
     - -88.8 at the tree
     - 10.0
   * - v5
     - root gate enable registered
     - 41, then stopped in repair
     - +8.8 at the tree
     - 10.0
   * - v6
     - no repair at global route
     - 43, detailed route clean
     - +7.3 final
     - 13.1 final

The committed flow, rebuilt by ``make final-tl1_top`` on the final views, is reported in the
README with its sign-off run.

What is still weak
------------------

- The top inserts 7,500 to 9,000 hold cells, most on the fill and quad inputs, whose registers
  sit about 460 ps behind the clock port while the inputs' earliest arrival is 0.
- At the fast corner a quad-in register stands 23 to 28 ps from the mean, close to the 30 ps
  that sign-off allows.
- The flow's own setup figure with scan paths at the functional period is -25.5 ps. Sign-off
  times scan shift at its own 10 ns period.
