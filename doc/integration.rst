Trnava-TL1 integration notes
============================

Trnava-TL1 is delivered as one hardened macro, ``tl1_top``, which holds the address/tag
partition and the four bank quadrants already merged. The chip places 128 copies, one in each
shader multiprocessor. These notes give what the chip team receives and what it must provide.
The ports and their behaviour are specified in *Trnava-TL1 interface*, and the design in
*Trnava-TL1 specification*.

Revisions
---------

The macro comes in two revisions, and both are signed off by one release run of commit dc421d8,
release 1.1, which built every level and both revisions from a fresh clone (run record *Release
1.1*). The views below come from that run. The base revision is the one to integrate. The ECO
revision follows the multiprocessor's floorplan revision and is used only once the
multiprocessor owner approves that revision.

The ECO revision changes three things:

- Quad in moves from the west edge, at its north end, to the north edge, at its west end.
- The outside budget of quad in grows from 400 to 500 ps.
- The outside budget of texels out grows from 450 to 550 ps.

The logic, the clock tree, the SRAM placement, both partitions and every other pin are the
same in both revisions, and both netlists are equivalent to the same frozen RTL. The ECO
revision changes only cells of the top (*Trnava-TL1 specification*, section ECO revision).

Hand-off views
--------------

``make handoff`` copies each level's views from the sign-off run that passed it into
``build/handoff/REVISION/LEVEL/``: ``base/tl1_top``, ``eco/tl1_top``, ``base/tl1_quadrant`` and
``base/tl1_addr_tag``. The partitions are the same in both revisions, so they are handed over
once, under ``base``, and serve both. The chip needs the top's views alone. The partitions'
views are for flat timing and for tracing a fault to its level.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - layout, for the top with the partitions and SRAMs merged
   * - ``LEVEL.lef``
     - abstract: pins, and obstructions over the outline, M1 to M9 for the top and M1 to M6
       for a partition
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models, one corner each (see Timing models)
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - final netlist, without and with supply pins. The top's holds the partitions as
       instances.
   * - ``LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics as sign-off extracted them
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode as sign-off read them
   * - ``MANIFEST``
     - sha256 of every file, the commit, and the verdict line of the sign-off run

The manifest step fails when the run did not pass, or when the GDS is not the one that the run
judged. The SRAMs have no views of their own. They are inside the GDS, and their timing is
inside each level's models.

.. list-table::
   :header-rows: 1

   * - corner
     - process
     - supply
     - temperature
     - use
   * - slow
     - SS
     - 0.63 V
     - 100 C
     - setup, 1,000 ps
   * - fast
     - FF
     - 0.77 V
     - 0 C
     - hold
   * - typical
     - TT
     - 0.70 V
     - 25 C
     - power and IR drop

Pins
----

The die is 313.83 x 345.024 um. Every signal pin sits on an edge, 0.2 um deep, and the figures
below are pin centres read from each revision's LEF by ``scripts/lef_pin_edges.py --order``.
The two abstracts differ in quad in alone.

.. list-table::
   :header-rows: 1

   * - interface
     - edge, base
     - edge, ECO
     - layers
     - order
   * - quad in (187 pins)
     - west, y 320.076 to 343.980 um
     - north, x 5.100 to 39.900 um
     - base M4 and M6, ECO M5 and M7
     - ``quad_in_valid``, ``quad_in_ready``, ``quad_in_format``, ``quad_in_tag``,
       ``quad_in_u``, ``quad_in_v``, ``quad_in_base``, ``quad_in_pitch``, each bus from bit 0,
       from the south (base) or the west (ECO)
   * - texels out (1,038)
     - east, y 16.476 to 342.928 um
     - same
     - M4 and M6
     - from the south: ``texel_out_data[0:511]``, ``texel_out_valid``, ``texel_out_ready``,
       ``texel_out_tag[0:11]``, ``texel_out_data[512:1023]``
   * - line request (44)
     - south, x 3.084 to 35.244 um
     - same
     - M5
     - from the west: ``line_req_valid``, ``line_req_ready``, ``line_req_addr[0:32]``,
       ``line_req_slot[0:8]``
   * - fill (1,035)
     - south, x 47.100 to 244.496 um
     - same
     - M5 and M7
     - from the west: ``fill_data`` bits i, i + 256, i + 512 and i + 768 side by side for i
       from 0 to 127, then ``fill_valid``, ``fill_ready``, ``fill_slot[0:8]``, then i from
       128 to 255
   * - clocks, resets, scan (33)
     - west, y 304.428 to 308.844 um
     - same
     - M4 and M6
     - from the south: ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``scan_en``,
       ``scan_in[0:13]``, ``scan_out[0:13]``
   * - APB (81)
     - west, y 308.944 to 319.952 um
     - same
     - M4 and M6
     - from the south: ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``

The north edge carries no pin in the base revision, and the west edge above APB carries none in
the ECO revision.

Port budgets
------------

A budget is the part of the cycle that lies outside the macro. An input budget is the latest
arrival after the clock edge, and an output budget the time left to the receiving register.
Every port has a minimum of 0 on the same edge. The macro was timed with a ``BUFx4`` driving
each input and 10 fF on each output.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - functional, base
     - functional, ECO
     - shift
   * - quad in, inputs and ``quad_in_ready``
     - ``clk``
     - 400 ps
     - 500 ps
     - 400 ps
   * - texels out, outputs and ``texel_out_ready``
     - ``clk``
     - 450 ps
     - 550 ps
     - 450 ps
   * - line request, fill
     - ``clk``
     - 450 ps
     - 450 ps
     - 450 ps
   * - APB
     - ``pclk``
     - 4,500 ps
     - 4,500 ps
     - 4,500 ps
   * - ``scan_en``, ``scan_in[0:12]``, ``scan_out[0:12]``
     - ``clk``
     - 400 ps
     - 400 ps
     - 400 ps
   * - ``scan_in[13]``, ``scan_out[13]``
     - ``pclk``
     - 400 ps
     - 400 ps
     - 400 ps

In shift mode ``clk`` and ``pclk`` both run at 10 ns and every port keeps its base budget, in
the ECO revision too. Functional mode holds ``scan_en`` low. ``rst_n`` and ``presetn`` arrive at
the edge of their own clock and are bounded to 1,000 ps with no hold check, since they are
synchronized inside.

The budgets count from the mean clock arrival at the macro's port registers, not from the clock
pin. Flat timing of the hierarchy, with a ``BUFx4`` on the clock pins, puts the register
nearest that mean at these arrivals after the clock edge, and the chip balances its own
registers on these interfaces to them:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``, early / late
     - ``pclk``, early / late
   * - SS
     - 425 / 494 ps
     - 75 / 94 ps
   * - FF
     - 244 / 286 ps
     - 39 / 49 ps

These are the arrivals of release 1.1. The ECO revision's differ from them by 4.4 ps at most
(run record *Timing models of the top*, section Release 1.1).

Timing models
-------------

Each of the top's models is written from the routed top, one corner a session, on the
parasitics that sign-off extracted, and from constraints without the driving cell, which the
chip adds. Its clock tree and clock-to-output arcs carry the 5% on-chip variation of the
sign-off constraints, so the chip should take its own derate off the macro's cell to avoid
counting it twice.

We compared the slow and fast models of both revisions with flat timing of the whole hierarchy
at every port, setup and hold at both corners, on the views and layouts of the release 1.1 run
(run record *Timing models of the top*, section Release 1.1), and ``make check-timing-models``
repeats the comparison for one revision, failing where a port reads more than 1.6 ps kinder in
a model than in flat timing. Every port reads within 1.2 ps of flat timing or harsher in both
revisions (``quad_in_v[63]`` in hold at FF, ECO revision), except these, which the check shows
and does not judge:

- ``scan_in[0]`` to ``scan_in[9]`` read 2.4 to 8.3 ps kinder in hold (``scan_in[3]`` at SS).
  They enter the partitions' chains, and the model holds each partition's own model, whose
  arcs are nominal, where flat timing holds its netlist with the derate. Their hold slack in
  flat timing is at least 39 ps.
- ``rst_n`` and ``presetn`` under ``set_max_delay -ignore_clock_latency`` read up to 62 ps
  kinder, because the model folds the clock latency into their checks. Flat timing leaves them
  925 ps.

Outputs other than APB's read 3 to 50 ps harsher than flat timing, which credits the clock tree
that the macro's reference register shares with the launching register. The chip's registers
share no tree inside the macro, so the model's figure is the one to use.

The model writer leaves out path exceptions given with ``-through`` or ``-to`` and warns about
it. In the top's constraints these are the crossings between ``clk`` and ``pclk``, which stay
inside the macro, and a layout bound on ``scan_en``. The multicycle on ``scan_en`` is left out
as well, so its setup check (1,446 ps at SS) is met only at the 10 ns of shift mode. The chip
must hold ``scan_en`` low by case analysis in functional mode.

The typical models and the shift mode were not compared with flat timing.

Clocks and resets
-----------------

Clocks, resets and their rules are specified in *Trnava-TL1 interface*, section Clocks and
resets. The chip must provide:

.. list-table::
   :header-rows: 1

   * - signal
     - requirement
   * - ``clk``
     - 1,000 ps in functional mode, 10 ns in shift
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - low for at least 40 ns, with ``clk`` running
   * - ``presetn``
     - low for at least 3 ``pclk`` cycles, with ``pclk`` running
   * - ``scan_en``
     - low in functional mode

Both resets are synchronized inside, so they may come from any domain at any time. The macro's
clock tree is built and balanced inside it.

Memory side
-----------

The macro keeps at most 16 line requests outstanding, all with different slots, so the memory
side needs room for 16. Fills may come back in any order, from the cycle after their request
was taken. No fill may be returned for a request made before a core reset: it is dropped and
counted in ``STALE_FILLS``, but its slot may already be pending again. The chip's software
should treat ``STATUS.STALE_FILL`` as a fault of the memory side. In release 1.1 the bit can
miss a stale fill taken up to about 14 ``clk`` cycles after a write that clears it, or later
when the write waits behind an invalidate, although ``STALE_FILLS`` counts it. Main holds the
bit in the APB domain and loses none, but is not yet released, so software on release 1.1
should also compare ``STALE_FILLS`` with its last reading.

Scan
----

The 14 chains and their ports are given in *Trnava-TL1 interface*, section Scan. Chains 0 to 12
are clocked by ``clk`` and chain 13 by ``pclk``. In shift mode both clocks run at 100 MHz,
``scan_en`` is high and every clock gate is open. The quadrants' chains are the longest, at
2,347 and 2,348 flops in the placed quadrant (run record *Own checks*).

Supplies and power
------------------

The macro has one supply, ``VDD``, and one ground, ``VSS``. Its grid ends in a mesh of 1.96 um
straps: M8 runs horizontally with ``VDD`` and ``VSS`` in turn every 4.2 um, and M9 runs
vertically and carries the supply pins, 37 ``VDD`` and 36 ``VSS`` straps over the full height.
The mesh is fed from the chip's power bumps straight above it.

The M9 straps follow the bump map of *Trnava-TL1 specification*, section Bump map: 16 um pads,
``VDD`` bumps at (18.75 + 50i, 10 + 50j) um and ``VSS`` bumps at (43.75 + 50i, 35 + 50j) um in
the macro's frame, with three straps of the pad's rail under every pad. Every copy must stand at
this offset to the chip's bump grid. A chip whose bump map differs must move the M9 straps
(``flow/tl1_top/pdn.tcl``), build the top again and generate the feed points again with
``scripts/bump_sources.py`` before the top's IR drop is signed off.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - static IR drop inside the macro
     - at most 3%: 2.2% in the top and 0.8% in each partition
   * - power of one copy at full load
     - about 170 mW (estimate), of which 86 mW in SRAMs
   * - idle standard-cell power
     - at most 15% of full load, with ``CTRL.GATE_EN`` set

The drop of the package and bumps is outside the macro's 3%. The IR-drop figures are taken with
2.5 mW for each ``fakeram_256x64`` and 0.8 mW for each ``fakeram7_64x28`` added to the SRAMs'
own Liberty power, so they rest on more SRAM current than the specification's figures, and the
real drop can only be lower.

Routing layers and keep-outs
----------------------------

The partitions route M1 to M6 and the top routes signals up to M7. M8 and M9 hold only the
supply mesh. The abstract obstructs M1 to M9 over the whole outline, so the chip routes no
signal over the macro and meets every pin at the edge, on the pin's own layer.

128 copies
----------

Every copy is the same macro in R0. Together they take about 13.8 mm2 and about 22 W at full
load (estimate). Software sets ``CTRL.GATE_EN`` after reset so that an idle copy stops its
partitions' clocks, and writes ``CTRL.INVALIDATE`` after rewriting a texture, since the cache is
not coherent with the memory side.

Open items
----------

- The ECO revision waits for the multiprocessor owner's approval. Until then the chip takes the
  base revision.
- The ECO revision has the thinnest flat timing margin of the hierarchy, setup +5.4 ps at SS
  from ``texel_out_ready`` (release 1.1).
- The partitions' timing models carry nominal clock tree and clock-to-output arcs. The top was
  signed off on them, and flat timing of the hierarchy covers those paths.
- The timing models differ from flat timing at the scan inputs into the partitions' chains and
  at the resets, as given above,
  and the typical models and shift mode are not compared.
- The power figures of a copy and of 128 copies are estimates.
- No level has a crosstalk analysis, because the sign-off timing has none. Since release 1.1
  the top's repair no longer buffers the nets that run into and over the partitions against
  crosstalk (run record *Area recovery of the top*), and nothing in the hand-off judges the
  coupling on those nets. The chip's own signal integrity analysis must cover the macro.
