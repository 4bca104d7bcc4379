Trnava-TL1 integration notes
============================

Trnava-TL1 is delivered as one hardened macro, ``tl1_top``, which holds the address/tag
partition and the four bank quadrants already merged. The chip places 128 copies, one in each
shader multiprocessor. These notes give what the chip team receives and what it must provide.
The ports and their behaviour are specified in the interface specification (*Trnava-TL1
interface*), and the design in *Trnava-TL1 specification*.

RTL freeze has not been declared yet, and no routed view has been released. Figures marked as
estimates stand until the first routed release.

Hand-off views
--------------

Each level is delivered with the same set of views. The chip needs the top's views. The
partitions' views are for flat timing and for tracing a fault to its level.

.. list-table::
   :header-rows: 1

   * - view
     - ``tl1_top``
     - ``tl1_addr_tag``, ``tl1_quadrant``
   * - GDS
     - with the partitions and SRAMs merged
     - the partition alone
   * - LEF abstract
     - pins, obstructions M1 to M9
     - pins, obstructions M1 to M6
   * - Liberty
     - slow, fast and typical corner
     - slow, fast and typical corner
   * - netlist (Verilog)
     - top cells, partitions as instances
     - flat
   * - SPEF
     - slow (RC max) and fast (RC min)
     - slow and fast
   * - SDC
     - ``func`` and ``shift`` modes
     - ``func`` and ``shift`` modes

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

The SRAMs have no views of their own in the hand-off. They are inside the GDS and their timing
is inside each level's Liberty.

Revisions
---------

Two revisions are delivered, and each has its own sign-off. The base revision is signed off. The
ECO revision is built and its timing, frozen, clock and equivalence checks pass, but its whole
sign-off has not been run yet (run record *ECO revision of the top*).

- The base revision has quad in on the west edge, at its north end.
- The ECO revision moves quad in to the north edge, at its west end, and tightens the budgets
  of quad in and texels out.

The logic, the clock tree, the SRAM placement and every other pin are the same in both, and
both netlists are equivalent to the same frozen RTL. The ECO revision is used once the
multiprocessor's floorplan revision is approved. Until then the chip takes the base revision.

Pins and edges
--------------

.. list-table::
   :header-rows: 1

   * - interface
     - base edge
     - ECO edge
     - outside budget, base
     - outside budget, ECO
   * - quad in
     - west, north end
     - north, west end
     - 400 ps
     - 500 ps
   * - texels out
     - east
     - east
     - 450 ps
     - 550 ps
   * - line request
     - south, x 2.3 to 36.9 um
     - south, x 2.3 to 36.9 um
     - 450 ps
     - 450 ps
   * - fill
     - south, x 44.9 to 277.1 um
     - south, x 44.9 to 277.1 um
     - 450 ps
     - 450 ps
   * - APB
     - west
     - west
     - 4.5 ns
     - 4.5 ns
   * - clocks, resets, scan
     - west
     - west
     -
     -

The budgets are the part of the cycle that lies outside the macro. An input budget is the
latest arrival after the ``clk`` edge (``pclk`` for APB), and an output budget is the time left
to the receiving register. The macro was timed with a ``BUFx4`` driving each input and 10 fF on
each output. The north edge carries no pin in the base revision. The die is 313.83 x 345.024 um.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - signal
     - the chip provides
   * - ``clk``
     - 1,000 ps in functional mode, 10 ns in scan shift
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - low for at least 40 ns, with ``clk`` running
   * - ``presetn``
     - low for at least 3 ``pclk`` cycles, with ``pclk`` running
   * - ``scan_en``
     - 0 in functional mode

Both resets are asynchronous at the pins and are synchronized inside, so they may be driven from
any domain and asserted at any time, alone or together. The 40 ns of ``rst_n`` lets the APB
domain see every core reset, whatever the ratio of the clocks. After ``rst_n`` rises,
``quad_in_ready`` rises within 80 ``clk`` cycles. After ``presetn`` rises, the first APB
transfer may start in the third ``pclk`` cycle.

The macro's clock tree is built and balanced inside it. The port budgets are measured from the
mean clock arrival at the macro's port registers, whose insertion delay at each corner is in
the Liberty views, and the chip balances its own registers on these interfaces against it.

Memory side
-----------

The memory side answers line requests with fills. The macro keeps at most 16 requests
outstanding, all with different slots, so the memory side needs room for 16. It must keep
these rules.

- A fill names the ``line_req_slot`` of its request and carries the whole 128-byte line.
- Fills may come back in any order, and as early as the cycle after the request was taken.
- No fill may be returned for a request made before a core reset. Such a fill is dropped as
  stale and counted, but its slot may already be pending for another line, so it must not be
  sent.

A stale fill is taken and dropped, counted in ``STALE_FILLS`` and flagged in
``STATUS.STALE_FILL``. The chip's software should treat that flag as a fault of the memory side.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - use
   * - ``scan_en``
     - 1
     - shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - 14
     - chain inputs
   * - ``scan_out``
     - 14
     - chain outputs

Chains 0 to 12 are clocked by ``clk`` and chain 13 by ``pclk``. The chains of each level are
listed in the interface specification, section Scan. In shift mode both clocks run at 100 MHz
and every clock gate is open. The quadrants' chains are the longest, at about 2,400 flops
(first synthesis).

Supplies and power
------------------

The macro has one supply, ``VDD``, and one ground, ``VSS``. Its grid ends in an M8 and M9 mesh
of 1.96 um straps, and it is fed from the chip's power bumps straight above it. Each rail's bumps
are on a 50 um pitch with 16 um pads, and the IR-drop analysis feeds the mesh at the points of
the M9 straps under each pad, as a bump does. The chip must not route signals on M8 or M9 over
the macro.

The M9 straps follow the bump map of the specification: VDD bumps at (18.75 + 50i, 10 + 50j) um
and VSS bumps at (43.75 + 50i, 35 + 50j) um in the macro's frame, with three straps of the pad's
rail under every pad. The offset along x puts the quadrants' middles between a VDD and a VSS
column, which the top's drop depends on. A chip whose bump map differs must move the M9 straps
(``flow/tl1_top/pdn.tcl``), build the top again and generate the feed points again with
``scripts/bump_sources.py`` before the top's IR drop is signed off.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - static IR drop inside the macro
     - at most 3% (0.8% in a partition, 2.2% in the top)
   * - power density
     - about 1.6 W/mm2 (estimate)
   * - power of one copy at full load
     - about 170 mW (estimate), of which 86 mW in SRAMs
   * - idle standard-cell power
     - at most 15% of full load, with ``CTRL.GATE_EN`` set

The drop of the package and bumps is outside the macro's 3%.

The IR-drop figures are taken with 2.5 mW for each ``fakeram_256x64`` and 0.8 mW for each
``fakeram7_64x28`` added to the SRAMs' own Liberty power, so they rest on more SRAM current than
the specification's figures, and the real drop can only be lower.

128 copies
----------

Every copy is the same macro in R0. Together they take about 13.8 mm2 and about 22 W at full
load (estimate). The feed points of the IR-drop analysis follow one offset between the macro and
the chip's bump map. A copy placed at another offset to the bump map needs its IR drop checked
again.

Software sets ``CTRL.GATE_EN`` after reset so that an idle copy stops its partitions' clocks.
After rewriting a texture it writes ``CTRL.INVALIDATE``, since the cache is not coherent with
the memory side.
