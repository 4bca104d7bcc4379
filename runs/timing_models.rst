Timing models of the top
========================

The chip times ``tl1_top`` from its Liberty models, so each model must read no kinder than the
layout at any port. We compared the slow and fast models of both revisions with flat timing of
the whole hierarchy, port by port, in functional mode. The first models read up to 29 ps kinder
at an output and 19 ps kinder at an input. The top's views are now written by
``flow/scripts/write_top_views.tcl``, and with it every interface reads within 1.4 ps of flat
timing or harsher, except the scan inputs into the partitions' chains and the two resets, which
the integration notes list. The comparison was last made on the views and layouts of the
release 1.1 run of commit dc421d8 (section Release 1.1 below), where the bound is 1.2 ps.
``make check-timing-models`` now repeats it for one revision, and ``make release`` runs it for
both (section Make target).

Method
------

Flat timing is loaded as ``checks/flat_timing.tcl`` loads it: the final netlists and
parasitics of ``build/signoff/tl1_top`` (base) or ``build/signoff/tl1_top_eco.timing`` (ECO),
with those of ``build/signoff/tl1_addr_tag`` and ``build/signoff/tl1_quadrant``, and
``constraints/tl1_top.func.sdc`` or ``constraints/tl1_top_eco.func.sdc``. Each port's worst
setup and hold slack is read from its slack property, one session per revision and corner.

The model is the only cell of a wrapper with the same ports. The wrapper keeps the functional
constraints: periods, uncertainty, ``scan_en`` held low, a ``BUFx4`` on every input, 10 fF on
every output, the 5% derate, the reset and crossing exceptions, and the budgets of each
revision. The derate is taken off the model's own arcs, which must carry it themselves. Flat
timing counts the budgets from the register nearest the mean clock arrival of the whole
hierarchy, so the wrapper adds that register's arrival to every port delay: the late one to
input maxima and output minima, the early one to input minima and output maxima.

.. list-table:: Reference arrivals in flat timing, after the ``clk`` or ``pclk`` edge (ps)
   :header-rows: 1

   * - revision, corner
     - ``clk`` early / late
     - ``pclk`` early / late
   * - base, SS
     - 424.3 / 503.8
     - 85.0 / 104.0
   * - base, FF
     - 247.4 / 294.2
     - 44.7 / 53.8
   * - ECO, SS
     - 421.5 / 506.7
     - 85.0 / 104.0
   * - ECO, FF
     - 247.5 / 294.1
     - 44.7 / 53.8

The ECO figures in the table above are those of the ECO layout of commit a619188. Commit
72e3de0 then lengthened 120 hold buffers on quad-in inputs (run record *ECO revision of the
top*), and the comparison was repeated on that final layout (section Final ECO layout below).

Cause
-----

The model writer derates the port checks, but it writes the clock tree and clock-to-output arcs
at nominal delay. In the base top's slow session, ``quad_in_ready`` leaves 687.4 ps after the
``clk`` edge with no load, and the model's late arc gives 655.6 ps, 4.6% less. With a late
derate of 1.2 set before writing, the setup check of ``quad_in_valid`` moved from 55.5 to
120.7 ps and the delay tables of ``quad_in_ready`` did not change. The clock tree arcs are
nominal too. Every output therefore came out kinder than flat timing, by 18.4 ps at
``quad_in_ready`` and 29.3 ps at ``scan_out[0]`` in setup at SS, although flat timing takes a
reconvergence credit there that the model cannot (see below).

The models were also timed on the flow's own extraction, while flat timing reads sign-off's.
The input checks came out up to 13.3 ps kinder in hold at FF (``fill_data[935]``) and 19.0 ps
at SS. The derate step leaves the checks as they are, so the sign-off parasitics alone bring
every input but ``scan_in[5]`` and the resets within 1.2 ps of flat timing.

Fix
---

``flow/handoff.mk`` now writes the top's views with ``flow/scripts/write_top_views.tcl``, one
corner a session as before.

- Each session reads the parasitics of its corner from the level's sign-off output
  (``parasitics/SS.spef``, ``TT.spef`` or ``FF.spef``), and these files become inputs of the
  views.
- After writing the model, the script scales the ``cell_rise`` and ``cell_fall`` tables of the
  clock tree and clock-to-output arcs by the derate of the views' constraints: 1.05 in the late
  groups, and 0.95 in the early ones (those with an ``sdf_cond``, and
  ``min_clock_tree_path``). The constraints derate cells and wires alike, so one factor per
  arc is exact. The script stops if the constraints carry a derate that it cannot fold in.

The partitions' views are still written by ``flow/scripts/write_views.tcl`` and carry the same
nominal delay arcs. The top was built and signed off on them. Flat timing of the hierarchy is
what covers those paths (base: setup +8.8 ps, hold +9.9 ps).

The views in ``build/tl1_top/handoff_views`` and ``build/tl1_top_eco/views`` were written by the
earlier rule. The figures after the fix come from the new script run by hand on the same
databases into a scratch folder, with the base sign-off's parasitics and, for the ECO, those of
``build/signoff/tl1_top_eco.timing``, since the ECO's whole sign-off output does not exist yet.

Results
-------

Worst slack of each interface in ps, flat timing against the model before and after the fix.
Setup is at SS and hold at FF. The last column is the most that one port of the interface
reads kinder in the model after the fix, over both checks (negative: harsher at every port).

.. list-table:: Base revision
   :header-rows: 1

   * - interface
     - setup flat
     - model before
     - after
     - hold flat
     - model before
     - after
     - kinder at a port
   * - quad in, inputs
     - 21.0
     - 13.2
     - 21.1
     - 20.8
     - 23.9
     - 20.6
     - 0.2
   * - ``quad_in_ready``
     - 273.9
     - 292.3
     - 260.2
     - 27.7
     - 36.9
     - 20.5
     - -7.2
   * - ``texel_out_ready``
     - 10.9
     - 0.4
     - 11.0
     - 21.2
     - 27.3
     - 21.1
     - 0.2
   * - texels out, outputs
     - 176.2
     - 173.7
     - 139.0
     - 17.8
     - 10.3
     - -0.2
     - -17.8
   * - ``line_req_ready``
     - 156.4
     - 149.3
     - 156.6
     - 42.4
     - 48.2
     - 42.2
     - 0.2
   * - line request, outputs
     - 178.6
     - 193.7
     - 154.9
     - 33.4
     - 32.5
     - 19.6
     - -13.8
   * - fill, inputs
     - 105.9
     - 94.4
     - 106.1
     - 23.6
     - 32.5
     - 23.5
     - 0.2
   * - ``fill_ready``
     - 164.8
     - 174.4
     - 141.5
     - 75.4
     - 80.5
     - 61.6
     - -13.9
   * - APB, inputs
     - 4,840.9
     - 4,834.0
     - 4,840.7
     - 20.5
     - 18.7
     - 19.3
     - 1.0
   * - APB, outputs
     - 5,302.6
     - 5,297.1
     - 5,288.3
     - 28.7
     - 32.9
     - 27.4
     - 0.9
   * - scan, ``clk`` inputs
     - 93.0
     - 89.4
     - 88.5
     - 29.0
     - 33.4
     - 28.8
     - 5.6 (``scan_in[5]``)
   * - scan, ``clk`` outputs
     - 8.8
     - 36.4
     - -11.8
     - 17.2
     - 24.3
     - 10.1
     - -7.2
   * - ``scan_in[13]``, ``scan_out[13]``
     - 9,432.9
     - 9,421.4
     - 9,413.2
     - 16.8
     - 15.3
     - 15.9
     - 0.8

.. list-table:: ECO revision
   :header-rows: 1

   * - interface
     - setup flat
     - model before
     - after
     - hold flat
     - model before
     - after
     - kinder at a port
   * - quad in, inputs
     - 36.3
     - 28.7
     - 36.4
     - 0.2
     - 4.5
     - 1.0
     - 1.2
   * - ``quad_in_ready``
     - 122.8
     - 143.6
     - 109.0
     - 48.1
     - 58.0
     - 40.7
     - -7.3
   * - ``texel_out_ready``
     - 8.2
     - 1.2
     - 8.3
     - 13.9
     - 20.1
     - 13.8
     - 0.1
   * - texels out, outputs
     - 41.5
     - 49.3
     - 11.0
     - 24.8
     - 10.4
     - -0.1
     - -22.1
   * - ``line_req_ready``
     - 153.5
     - 146.4
     - 153.7
     - 42.5
     - 48.3
     - 42.4
     - 0.2
   * - line request, outputs
     - 175.8
     - 190.8
     - 152.0
     - 33.5
     - 32.6
     - 19.6
     - -13.8
   * - fill, inputs
     - 103.0
     - 91.5
     - 103.2
     - 23.7
     - 32.6
     - 23.6
     - 0.2
   * - ``fill_ready``
     - 162.0
     - 171.6
     - 138.7
     - 75.5
     - 80.6
     - 61.7
     - -13.9
   * - APB, inputs
     - 4,840.9
     - 4,834.1
     - 4,840.7
     - 20.4
     - 18.6
     - 19.3
     - 1.0
   * - APB, outputs
     - 5,302.8
     - 5,296.9
     - 5,288.1
     - 28.7
     - 33.0
     - 27.6
     - 0.9
   * - scan, ``clk`` inputs
     - 90.1
     - 86.6
     - 85.6
     - 29.1
     - 33.4
     - 28.9
     - 5.6 (``scan_in[5]``)
   * - scan, ``clk`` outputs
     - 6.1
     - 33.5
     - -14.5
     - 17.1
     - 24.1
     - 10.0
     - -7.2
   * - ``scan_in[13]``, ``scan_out[13]``
     - 9,433.0
     - 9,421.5
     - 9,413.4
     - 17.0
     - 15.6
     - 16.1
     - 0.8

Setup at FF and hold at SS were read in the same sessions and agree: after the fix the model is
at most 1.2 ps kinder at any port but ``scan_in[5]`` (6.7 ps in hold at SS) and the two
resets.

Final ECO layout
----------------

The comparison was made again on the outputs of the release 1.0.1 run of commit b4d40ae: flat
timing on its sign-off netlists and parasitics, and the models that its ``make handoff`` wrote
(``build/handoff/base/tl1_top`` and ``build/handoff/eco/tl1_top``). The base figures equal the
*after* columns of the base table above at every interface and in all four checks. The ECO
revision's reference arrivals are 421.7 / 506.4 ps (``clk``, SS) and 247.5 / 294.1 ps (FF).

.. list-table:: ECO revision, final layout (ps)
   :header-rows: 1

   * - interface
     - setup flat
     - model
     - hold flat
     - model
     - kinder at a port
   * - quad in, inputs
     - 17.2
     - 17.2
     - 7.2
     - 7.6
     - 1.4 (``quad_in_base[13]``, hold at FF)
   * - ``quad_in_ready``
     - 123.2
     - 109.5
     - 48.0
     - 40.7
     - -7.3
   * - ``texel_out_ready``
     - 8.5
     - 8.6
     - 13.9
     - 13.8
     - 0.1
   * - texels out, outputs
     - 34.9
     - 11.3
     - 24.8
     - -0.1
     - -22.1
   * - ``line_req_ready``
     - 153.8
     - 154.0
     - 42.5
     - 42.4
     - 0.2
   * - line request, outputs
     - 176.0
     - 152.3
     - 33.5
     - 19.6
     - -13.8
   * - fill, inputs
     - 103.3
     - 103.5
     - 23.7
     - 23.6
     - 0.2
   * - ``fill_ready``
     - 162.3
     - 138.9
     - 75.5
     - 61.7
     - -13.9
   * - APB, inputs
     - 4,840.9
     - 4,840.7
     - 20.4
     - 19.3
     - 1.0
   * - APB, outputs
     - 5,302.5
     - 5,288.3
     - 28.6
     - 27.6
     - 0.9
   * - scan, ``clk`` inputs
     - 90.4
     - 85.8
     - 29.0
     - 28.8
     - 5.6 (``scan_in[5]``)
   * - scan, ``clk`` outputs
     - 6.5
     - -14.2
     - 17.1
     - 9.9
     - -7.2
   * - ``scan_in[13]``, ``scan_out[13]``
     - 9,433.1
     - 9,413.4
     - 17.0
     - 16.1
     - 0.8

Setup is at SS and hold at FF, and the last column is the most that one port reads kinder in the
model over both. In setup at FF and hold at SS the quad-in inputs read at most 1.3 ps kinder
(``quad_in_v[33]``), ``scan_in[5]`` 6.7 ps and the resets as in the base. The worst quad-in hold
is 5.9 ps at SS in flat timing and 5.6 ps in the model.

Release 1.1
-----------

Release 1.1 took most of the top's buffers out and laid the top out again, so the comparison
was repeated on the outputs of its release run (commit dc421d8, run record *Release 1.1*): flat
timing on the sign-off netlists and parasitics of all three levels, and the slow and fast
models that its ``make handoff`` wrote for each revision. The method, the wrapper and the
sessions are those of the sections above. Flat timing reads the same worst setup as the
project's own flat timing check of that run, +19.9 ps in the base (``quad_in_valid`` into the
quad-in queue) and +5.4 ps in the ECO revision (``texel_out_ready``).

.. list-table:: Reference arrivals in flat timing, release 1.1 (ps)
   :header-rows: 1

   * - revision, corner
     - ``clk`` early / late
     - ``pclk`` early / late
   * - base, SS
     - 424.7 / 493.5
     - 74.9 / 93.9
   * - base, FF
     - 243.9 / 286.1
     - 39.2 / 48.6
   * - ECO, SS
     - 420.4 / 497.9
     - 74.8 / 93.8
   * - ECO, FF
     - 243.8 / 286.3
     - 39.2 / 48.6

.. list-table:: Base revision, release 1.1 (ps)
   :header-rows: 1

   * - interface
     - setup flat
     - model
     - hold flat
     - model
     - kinder at a port
   * - quad in, inputs
     - 19.9
     - 20.0
     - 21.1
     - 20.9
     - 0.2 (``quad_in_u[31]``, setup at SS)
   * - ``quad_in_ready``
     - 252.1
     - 240.4
     - 42.8
     - 36.5
     - -6.3
   * - ``texel_out_ready``
     - 30.1
     - 29.6
     - 28.3
     - 28.7
     - 0.3
   * - texels out, outputs
     - 188.2
     - 169.5
     - 17.2
     - 6.3
     - -10.6
   * - ``line_req_ready``
     - 242.3
     - 242.5
     - 17.9
     - 17.8
     - 0.2
   * - line request, outputs
     - 213.5
     - 189.1
     - 38.2
     - 27.6
     - -10.6
   * - fill, inputs
     - 160.7
     - 160.9
     - 12.1
     - 11.9
     - 0.2
   * - ``fill_ready``
     - 197.4
     - 173.0
     - 83.6
     - 73.0
     - -10.6
   * - APB, inputs
     - 4,798.8
     - 4,799.6
     - 20.2
     - 18.9
     - 0.9
   * - APB, outputs
     - 5,288.2
     - 5,286.7
     - 35.9
     - 29.2
     - 0.9
   * - scan, ``clk`` inputs
     - 133.0
     - 127.2
     - 26.4
     - 26.2
     - 7.4 (``scan_in[3]``)
   * - scan, ``clk`` outputs
     - 86.9
     - 64.0
     - 30.6
     - 22.2
     - -6.3
   * - ``scan_in[13]``, ``scan_out[13]``
     - 9,436.8
     - 9,417.1
     - 16.7
     - 15.4
     - 0.9

.. list-table:: ECO revision, release 1.1 (ps)
   :header-rows: 1

   * - interface
     - setup flat
     - model
     - hold flat
     - model
     - kinder at a port
   * - quad in, inputs
     - 23.6
     - 23.6
     - 20.6
     - 20.4
     - 1.2 (``quad_in_v[63]``, hold at FF)
   * - ``quad_in_ready``
     - 126.8
     - 109.2
     - 53.1
     - 46.6
     - -6.6
   * - ``texel_out_ready``
     - 5.4
     - 5.2
     - 10.8
     - 11.0
     - 0.2
   * - texels out, outputs
     - 76.7
     - 64.7
     - 25.2
     - 6.1
     - -10.6
   * - ``line_req_ready``
     - 237.9
     - 238.0
     - 17.8
     - 17.6
     - 0.2
   * - line request, outputs
     - 196.5
     - 184.8
     - 38.0
     - 27.4
     - -10.6
   * - fill, inputs
     - 156.3
     - 156.5
     - 11.9
     - 11.7
     - 0.2
   * - ``fill_ready``
     - 180.4
     - 168.6
     - 83.4
     - 72.8
     - -10.6
   * - APB, inputs
     - 4,798.1
     - 4,798.9
     - 20.2
     - 18.9
     - 0.9
   * - APB, outputs
     - 5,290.5
     - 5,289.0
     - 35.9
     - 29.2
     - 0.9
   * - scan, ``clk`` inputs
     - 128.6
     - 122.8
     - 25.7
     - 25.6
     - 7.4 (``scan_in[3]``)
   * - scan, ``clk`` outputs
     - 69.9
     - 59.6
     - 30.4
     - 22.0
     - -6.3
   * - ``scan_in[13]``, ``scan_out[13]``
     - 9,437.1
     - 9,417.1
     - 16.5
     - 15.3
     - 0.9

Setup is at SS and hold at FF, and the last column is the most that one port reads kinder in the
model over both. Setup at FF and hold at SS give no larger figure, except at ``scan_in[3]`` and
the resets below. The quad-in inputs read at most 1.1 ps kinder there (``quad_in_v[54]``, ECO
revision, hold at SS), and the worst quad-in hold at SS is 29.3 ps flat and 29.0 ps in the
model in the base, 17.0 and 16.7 ps in the ECO revision.

Every interface reads within 1.2 ps of flat timing or harsher, with two exceptions, which are
the same in both revisions:

- The ten scan inputs that enter a partition's chain (``scan_in[0]`` to ``scan_in[9]``) read
  2.4 to 8.3 ps kinder in hold, at most at ``scan_in[3]`` (7.4 ps at FF, 8.3 ps at SS). Their
  hold slack in flat timing is at least 39.1 ps at FF and 98.0 ps at SS. In release 1.0.1 the
  same ten inputs read 2.4 to 6.7 ps kinder, and the records named only the largest
  (``scan_in[5]``). The four scan inputs into the top's own flops agree within 1.3 ps.
- ``rst_n`` and ``presetn`` read up to 62.4 ps kinder under their maximum delay (``rst_n`` at
  SS), for the reason given below. Flat timing gives them 925.3 ps at SS.

Outputs read harsher in the model: 6.2 to 24.8 ps at the functional interfaces, up to 49.9 ps at
the scan outputs, and up to 20.5 ps at the APB outputs, where ``apb_pready`` and
``apb_pslverr`` read 0.9 ps kinder in hold. The reconvergence credit of the worst flat path at
SS in the base is 11.38 ps at ``quad_in_ready``, 18.08 ps at the texels out and 23.99 ps at line
request and ``fill_ready``, against a model that reads 11.7, 18.7 and 24.4 ps harsher there.

Corner of each view
-------------------

Each view must carry the delays of its own corner, since a fast view written with the slow
delays loaded would hide hold misses at the top. Every partition and top view is written in a
session with one corner loaded (``flow/flow.mk``, ``flow/handoff.mk``). We read this back from
the views of the release 1.1 run: the median clock-to-output delay at the smallest table entry,
over every rising-edge arc of a view, is the following.

.. list-table:: Median clock-to-output delay at the first table entry, release 1.1 (ps)
   :header-rows: 1

   * - view
     - arcs
     - slow
     - typical
     - fast
   * - ``tl1_quadrant``, flow and hand-off
     - 2,090
     - 339.7
     - 240.2
     - 184.2
   * - ``tl1_addr_tag``, flow and hand-off
     - 1,218
     - 392.9
     - 278.0
     - 214.5
   * - ``tl1_top``, base
     - 2,260
     - 576.4
     - 411.0
     - 315.4
   * - ``tl1_top``, ECO revision
     - 2,260
     - 576.7
     - 411.2
     - 315.4

The slow figure is 1.8 times the fast one in every view, so no fast view carries slow delays.
The flow's and the hand-off's partition views are the same files in content.

What remains
------------

The figures in this section are those of release 1.1 (section Release 1.1).

- Outputs read harsher in the model by the reconvergence credit that flat timing takes between
  its reference register and the launching register, which share the top's clock tree. The
  difference matches the credit of the worst flat path to within 0.7 ps. At SS the model reads
  18.7, 24.4 and 11.7 ps harsher than these base paths:

  ::

      Endpoint: texel_out_valid (output port clocked by clk)
        18.08 1412.82   clock reconvergence pessimism
      Endpoint: line_req_addr[15] (output port clocked by clk)
        23.99 1418.73   clock reconvergence pessimism
      Endpoint: quad_in_ready (output port clocked by clk)
        11.38 1406.12   clock reconvergence pessimism

  The chip's registers share no tree with the macro's inside, so the model is the fair
  reading here.
- ``scan_in[0]`` to ``scan_in[9]`` run into the partitions' chains. The top's model holds each
  partition's own model, whose arcs are nominal, and flat timing the partition's netlist with
  the 5% derate, where hold reads up to 7.4 ps (FF) and 8.3 ps (SS) worse. The worst
  ``scan_in`` hold of the interface (``scan_in[10]``, into the top's quad-in queue) agrees
  within 0.3 ps.
- ``rst_n`` and ``presetn`` are bounded by ``set_max_delay 1000 -ignore_clock_latency``. The
  model folds the clock latency into their setup checks, so the same bound on the model reads
  up to 62.4 ps kinder (``rst_n`` at SS). Flat timing gives them 925.3 ps.
- The model writer warns that it leaves out exceptions given with ``-through`` or ``-to``. In
  the views' constraints these are the ``clk`` and ``pclk`` crossings, which stay inside the
  macro, and the flow's 5 ns bound from ``scan_en`` into ``pclk``, which sign-off does not use.
  The multicycle on ``scan_en`` is not in the model either. Its setup check read 1,446 ps at
  SS on the models of release 1.0.1, which only shift mode's 10 ns period meets, and it was
  not read again on release 1.1, since the functional comparison holds ``scan_en`` constant.

Pins by edge
------------

``scripts/lef_pin_edges.py --order`` reads each abstract. The two differ in quad in alone.

.. list-table::
   :header-rows: 1

   * - interface
     - base LEF
     - ECO LEF
   * - quad in (187 pins)
     - west, y 320.076 to 343.980 um, M4 and M6
     - north, x 5.100 to 39.900 um, M5 and M7
   * - texels out (1,038)
     - east, y 16.476 to 342.928 um, M4 and M6
     - same
   * - line request (44)
     - south, x 3.084 to 35.244 um, M5
     - same
   * - fill (1,035)
     - south, x 47.100 to 244.496 um, M5 and M7
     - same
   * - APB (81), scan (29), clocks and resets (4)
     - west, y 304.428 to 319.952 um, M4 and M6
     - same
   * - ``VDD`` and ``VSS``
     - 37 and 36 M9 straps, 1.96 um
     - same

Both abstracts obstruct M1 to M9 over the whole outline.

Make target
-----------

The comparison was first run by hand. ``make check-timing-models REVISION=base`` or
``REVISION=eco`` now repeats it on the revision's sign-off outputs and hand-off models.

- The functional sessions of ``checks/flat_timing.tcl`` also write each port's setup and hold
  slack and the register that the port budgets count from, with its early and late arrival
  (``func_SS.ports.tsv`` and ``func_FF.ports.tsv``).
- ``checks/timing_models.py wrapper`` writes a netlist from the model's Liberty file, with the
  model as its cell and one stand-in register on each clock.
- ``checks/timing_models.tcl`` times the wrapper, one corner a session, under the revision's own
  functional constraints. The stand-in registers become the reference of the port budgets, and
  each budget given from them is moved by the flat reference arrival, as in the method above.
  The registers are then taken out, and the derate is taken off the model's cell.
- ``checks/timing_models.py judge`` fails where a port reads more than 1.6 ps kinder in the model
  (a fifth of the hold uncertainty), or is timed in one of the two only. Hold at
  ``scan_in[0]`` to ``scan_in[9]`` and setup at the resets are shown and not judged, for the
  reasons in section Release 1.1.

We ran it, with the files of the commit that added it, on the outputs of the release 1.1 run of
dc421d8. Flat timing gave the same figures as that run's own flat timing, and both revisions
passed with the figures of section Release 1.1 to the tenth of a picosecond: the most that a
judged port reads kinder is 1.2 ps (``quad_in_v[63]``, hold at FF, ECO revision) and 0.9 ps in
the base (APB and ``scan_in[13]``).

::

    func FF hold (ps): interface, ports, worst flat, worst model, most kinder in the model at one port
      quad in inputs         186      20.6      20.4     1.2  quad_in_v[63]
      scan inputs             15      16.5      15.3     0.1  scan_in[12]  (not judged: 7.4 at scan_in[3])  (1 untimed in both)
      texels out outputs    1037      25.2       6.1   -18.7  texel_out_data[128]
    timing models against flat timing, tolerance 1.6 ps, func_SS func_FF: PASS

To see the check fail, we gave it the slow model of the base in place of the fast one, which is
what a fast view written with the slow corner loaded would look like. It failed with 2,379
faults, 1,147 of them in hold. The outputs read up to 302 ps kinder in hold, the misses that such
a view would hide at the chip:

::

    FAULT func_FF: the model reads hold at quad_in_ready 302.0 ps kinder than flat timing (344.9 against 42.8 ps)
    timing models against flat timing, tolerance 1.6 ps, func_FF: FAIL

Not checked
-----------

- The figures of the sections before Make target come from the same method run by hand. The
  make target reproduced those of section Release 1.1, and the earlier ones were not run again.
- The check compares the top's models alone. The partitions' models are judged only through
  the top's, and the typical models and shift mode are not compared.
- In the first sessions, on the ECO layout of commit a619188, flat timing of the ECO read
  hold -4.1 ps at SS from ``quad_in_v[47]`` into the quad-in queue, as the own flat timing
  check of the ECO did. This was a finding on that layout, not on the models. On release 1.1
  the worst quad-in hold of the ECO revision is +17.0 ps at SS and +20.6 ps at FF.
