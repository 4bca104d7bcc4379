Own checks
==========

We keep two checks of our own in CI beside sign-off, for properties that it does not measure:
the top's control outputs are known after reset, and every scan chain of the placed quadrant
shifts. Each is a make target in ``checks/checks.mk``, runs in seconds and exits non-zero on a
fault or when its input is missing. ``make -k own-checks`` runs both. The SLVT share is
measured on the routed layouts, with the checks on layouts below. The simulator and its options are named in
``tools/checks_tools.mk`` (see the Tools note).

.. list-table::
   :header-rows: 1

   * - check
     - command
     - result
     - figure
   * - reset to known outputs
     - ``make check-reset-x``
     - pass
     - 962 ``clk`` and 94 ``pclk`` samples without X, 13 APB reads, ``quad_in_ready`` high 71
       cycles after ``rst_n`` rises
   * - scan shift, placed quadrant
     - ``make check-scan``
     - pass
     - chains of 2,347 and 2,348 flops, 4,695 of 4,695 flops on a chain, 551 of 551 clock
       gates with ``SE`` on ``scan_en``

The figures are from the placed quadrant with 16,214 standard cells and 4,695 flops.

Reset to known outputs
----------------------

``checks/reset_harness.sv`` simulates ``tl1_top`` in four states from the RTL, the SRAM models
and the kit's sequential cell models, with timing checks off. Every flop starts unknown. Both
resets are low from time 0 for their minimum lengths (``rst_n`` 40 ns, ``presetn`` three
``pclk`` periods), with ``clk`` at 1 ns and ``pclk`` at 10 ns. The quad, fill and APB inputs
are idle, and both ready inputs are high. After tag initialization the harness reads every
APB register once (counters included) and one unmapped address.

In the middle of every cycle it checks these outputs for X or Z:

- ``quad_in_ready``, ``fill_ready``, ``texel_out_valid`` and ``line_req_valid`` in every
  ``clk`` cycle,
- ``texel_out_data`` and ``texel_out_tag`` while ``texel_out_valid`` is high, and
  ``line_req_addr`` and ``line_req_slot`` while ``line_req_valid`` is high,
- ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` in every ``pclk`` cycle.

It also fails when ``quad_in_ready`` is not high within 80 cycles of ``rst_n`` rising, when a
read gets no ``apb_pready`` within 20 cycles, or when any read but the unmapped one ends with
``apb_pslverr``. With idle inputs both valids stay low, so the data outputs are never sampled.

Checking starts at the third rising edge of each clock. At the second edge, where the
interface specification (section Clocks and resets) has the outputs low, all seven control
outputs were still unknown in the first run:

.. code-block:: text

   UNKNOWN quad_in_ready at 2.0 ns
   UNKNOWN fill_ready at 2.0 ns
   UNKNOWN texel_out_valid at 2.0 ns
   UNKNOWN line_req_valid at 2.0 ns
   UNKNOWN apb_pready at 20.0 ns
   UNKNOWN apb_pslverr at 20.0 ns
   UNKNOWN apb_prdata at 20.0 ns

The two synchronizer flops take the first two edges, and the output registers reset at the
third. From the third edge on every sample was known.

To see it fail, the RTL was copied to ``build/own_checks/bad/rtl`` and the reset of
``valid_q`` in ``tl1_line_port`` was deleted:

.. code-block:: text

   $ make check-reset-x RESET_X_RTL=build/own_checks/bad/rtl
   UNKNOWN line_req_valid at 3.0 ns
   UNKNOWN line_req_valid at 4.0 ns
   ...
   core samples 962, APB samples 94, APB reads 13, quad_in_ready after 71 cycles
   RESET X FAIL: 43 faults

The run exits with 1.

Scan shift in the placed quadrant
---------------------------------

``checks/scan_chains.py`` reads the placed netlist of ``tl1_quadrant``, which the Makefile
writes from the placed database, and traces each chain from ``scan_in`` through every ``SI`` to
the flop's ``QN``, across buffers and inverters, up to ``scan_out``. It counts each chain's
flops and inversions, checks that every flop is a scan flop on exactly one chain, that each
chain runs on the clock that ``SCAN_PLAN`` gives it, and that the ``SE`` pin of every scan flop
and every clock gate is ``scan_en`` through buffers and an even number of inverters. It writes
the lengths and inversions for the simulation, and a copy of the netlist with its LVT and SLVT
cells named by their RVT twins, since the kit models RVT alone and the flavours share their
function.

``checks/scan_harness.sv`` then simulates the copy in four states with the kit's cell models
and the SRAM model, timing checks off. ``scan_en`` is high, ``clk`` runs at 10 ns and ``rst``
is held low. The other inputs take new random values in every cycle, so that a flop or clock
gate that still heeds them in shift mode fails. A pseudo-random pattern, 200 bits longer than
the longest chain, enters each ``scan_in``. Since every flop starts unknown, a chain of n flops
must show X at ``scan_out`` for exactly n cycles, and then the bit sent n cycles before,
inverted where the trace says so.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - inverting
     - first known bit
   * - 0
     - 2,347
     - yes
     - cycle 2,347
   * - 1
     - 2,348
     - no
     - cycle 2,348

Both chains delivered every checked bit, at least 200 each.

An earlier placement of the quadrant, made before the scan swap joined the clock gates'
``SE`` to ``scan_en``, fails as it should. Its chains of 2,403 and 2,404 flops trace
correctly, but all 551 clock gates have ``SE`` tied low, and both chains stay unknown at
``scan_out`` for every checked bit (201 and 200 faults).

Two copies of the placed netlist show it failing. In the first, one ``SI`` in chain 1 was tied
to ``1'b0``. The trace stops at the flop ahead of the cut, and the simulation does not run:

.. code-block:: text

   $ make check-scan SCAN_NETLIST=build/own_checks/bad/quadrant_cut.v
   chain 0: 2347 flops, inverting
   flops 4695, on chains 4579, SE on scan_en 4695
   clock gates 551, SE on scan_en 551
   FAULT chain 1 after 2232 flops reaches no flop and no scan_out
   FAULT 116 of 4695 flops on no chain, first \g_bank[0].u_bank.entry_data[0][48]$_DFFE_PP_, ...

In the second, the ``SE`` of clock gate ``clockgate$_10`` was tied to ``1'b0``. The trace
reports the gate, and in the simulation the gated flops never load, so chain 0 stays unknown:

.. code-block:: text

   $ make check-scan SCAN_NETLIST=build/own_checks/bad/quadrant_se_low.v
   FAULT 1 of 551 clock gates have SE off scan_en, first \clockgate$_10
   chain 0 cycle 2347: scan_out x, sent 1
   ...
   chain 0: 2347 flops, inverting, first known at cycle -1, 201 faults
   chain 1: 2348 flops, not inverting, first known at cycle 2348, 0 faults
   SCAN SHIFT FAIL

Both exit with 2 from make.

SLVT share
----------

``checks/slvt_share.py`` reads the ``COMPONENTS`` section of each level's final DEF and counts
the standard cells by the Vt suffix of their master (``_R``, ``_L``, ``_SL``). Tap, fill and
decap cells are left out, since they carry no function and come in one flavour. Macros and
partitions are not standard cells. ``make check-slvt`` measures the quadrant, the address/tag
partition and the top of the revision that ``REVISION`` names, and the hierarchy with four
quadrants. A level or the hierarchy fails when its SLVT share is over the limit of 32%
(``SLVT_LIMIT``), and the check fails when a DEF is missing or cannot be read. It runs with the
other checks on layouts, in ``make signoff`` and ``make release`` for both revisions.

Earlier the check read the placed DEFs, passed over a level that had none, and ran
in CI, which places the quadrant alone. It measured the quadrant's 0.0% every time and could not
fail, and no target measured the routed layouts, where the address/tag partition and the ECO
revision use SLVT. On the layouts of commit 41041ed:

.. code-block:: text

   $ make check-slvt
   tl1_quadrant: 16773 standard cells (RVT 14445, LVT 2328, SLVT 0), SLVT share 0.0%, limit 32%: pass
   tl1_addr_tag: 28405 standard cells (RVT 14459, LVT 7523, SLVT 6423), SLVT share 22.6%, limit 32%: pass
   tl1_top: 26836 standard cells (RVT 24682, LVT 2154, SLVT 0), SLVT share 0.0%, limit 32%: pass
   hierarchy: 122333 standard cells, SLVT share 5.3%, limit 32%: pass
   $ make check-slvt REVISION=eco
   ...
   tl1_top: 26776 standard cells (RVT 24020, LVT 2133, SLVT 623), SLVT share 2.3%, limit 32%: pass
   hierarchy: 122273 standard cells, SLVT share 5.8%, limit 32%: pass

It fails with a layout missing, as it did before the address/tag partition and the top were
routed, and with the limit set below the address/tag partition's share:

.. code-block:: text

   tl1_addr_tag: FAULT /work/main/build/tl1_addr_tag/final/tl1_addr_tag.def is missing
   tl1_top: FAULT /work/main/build/tl1_top/final/tl1_top.def is missing
   $ make check-slvt SLVT_LIMIT=20
   tl1_addr_tag: 28405 standard cells (RVT 14459, LVT 7523, SLVT 6423), SLVT share 22.6%, limit 20%: FAULT

The earlier figures below are from the placed layouts of the first floorplans.

.. list-table::
   :header-rows: 1

   * - level
     - standard cells
     - RVT
     - LVT
     - SLVT
     - share
   * - ``tl1_quadrant``
     - 16,214
     - 15,429
     - 785
     - 0
     - 0.0%
   * - ``tl1_addr_tag``, trial placement
     - 27,035
     - 17,373
     - 9,662
     - 0
     - 0.0%
   * - ``tl1_top``, trial placement
     - 32,982
     - 30,885
     - 2,097
     - 0
     - 0.0%

The trial placements of the address/tag partition and the top were measured in a scratch
folder with ``SLVT_LAYOUTS="LEVEL=DEF ..."``. At that time no level used SLVT.

Two copies of the quadrant's placed DEF show it failing. In the first, every RVT logic cell
was renamed to its SLVT twin. The second lost eleven component lines:

.. code-block:: text

   $ make check-slvt SLVT_LAYOUTS=tl1_quadrant=build/own_checks/bad/quadrant_slvt.def
   tl1_quadrant: 16214 standard cells (RVT 0, LVT 785, SLVT 15429), SLVT share 95.2%, limit 32%: FAULT
   $ make check-slvt SLVT_LAYOUTS=tl1_quadrant=build/own_checks/bad/quadrant_cut.def
   tl1_quadrant: FAULT build/own_checks/bad/quadrant_cut.def: 18629 components where the header gives 18640

A first copy with the renaming done wrongly, with the master joined to the instance name, was
counted without complaint. The reader now refuses a component whose master is not a name.

Checks on layouts
-----------------

Eight more checks read the layouts, so CI, which runs before any level is routed, leaves them
out. ``make -j2 own-checks-layout`` runs them all on the base revision of the top. Each leaves its
log in ``build/own_checks/CHECK``, and exits non-zero on a fault or when an input is missing or
cannot be read. The ECO revision is checked as well (see Both revisions of the top below).

.. list-table::
   :header-rows: 1

   * - check
     - command
     - limit
     - result
     - figure
   * - flat timing
     - ``make check-flat-timing``
     - no negative slack
     - pass
     - setup +8.8 ps (func SS), hold +9.9 ps (func FF), TNS 0 in all four views
   * - skew across the hierarchy
     - ``make check-hierarchy-skew``
     - 100 ps
     - pass
     - 67.4 ps at SS, 59.0 ps at FF
   * - plain channels
     - ``make check-channels``
     - 12 um
     - pass
     - 8.316 um (column to quadrant 0)
   * - utilization
     - ``make check-utilization``
     - target ±3 points
     - pass
     - ``tl1_quadrant`` 54.0%, ``tl1_addr_tag`` 54.4% as routed
   * - SLVT share
     - ``make check-slvt``
     - 32%
     - pass
     - on the layouts of commit 41041ed: ``tl1_addr_tag`` 22.6%, ECO revision of the top 2.3%,
       other levels 0.0%, hierarchy 5.3% (base) and 5.8% (ECO revision)
   * - idle power
     - ``make check-idle-power``
     - 15%
     - pass
     - 3.0% (1.647 mW idle against 54.403 mW)
   * - scan shift, address/tag partition
     - ``make check-scan-addr-tag``
     - every chain shifts
     - pass
     - chains of 2,355 and 2,355 flops
   * - scan shift, whole hierarchy
     - ``make check-scan-hierarchy``
     - every chain shifts, in the planned order
     - pass
     - 14 chains, 29,558 flops

The results are those of the sign-off outputs of the partitions at commit 0c8ea5d and of the
top at commit 473a2d1 (run record *SRAM clocks, the top's power grid and third sign-off*).

The flat timing, the skew and the idle power read the final netlist and parasitics of every
level from its sign-off output, ``build/signoff/LEVEL/layout/final.v`` and
``build/signoff/LEVEL/parasitics/CORNER.spef``. The make variables ``SIGNOFF_TOP_OUT``,
``SIGNOFF_ADDR_TAG_OUT`` and ``SIGNOFF_QUADRANT_OUT`` name other folders of the same form. The
two scan checks read the final netlists alone. A missing file stops the check with its name:

.. code-block:: text

   $ make check-flat-timing
   FAULT build/signoff/tl1_top/layout/final.v is missing: sign off its level, or name another output folder

Before the other levels were signed off, these three were developed on stand-ins in
``build/own_checks/dev``. The top's stand-in is its placed database (``3_place``), which has
no clock tree, and the address/tag partition's is the global-route step of its clock tree
trial. The quadrant's is its own sign-off output. The layout tool wrote each netlist and a SPEF estimated from placement, the
same file for every corner. Figures from the stand-ins are estimates, and timing without the
top's clock tree says nothing about the design.

Flat timing
~~~~~~~~~~~

``checks/flat_timing.tcl`` runs in the layout tool, once for each mode (``func``, ``shift``)
and corner (SS, FF), since one session with several corners mixes their delays. It reads the
kit's RVT and LVT Liberty of the corner and the SRAM views, the three final netlists, and links
``tl1_top``. Each partition instance must then hold cells, since one whose netlist is missing
would link as an empty box and be left untimed. The top's SPEF is read for the top, and each
partition's with ``read_spef -path`` for ``u_addr_tag`` and ``u_quadrant0`` to ``u_quadrant3``.

The constraints are read as sign-off reads them. ``constraints/tl1_top.MODE.sdc`` is read after
the parasitics with the tree marked as built, so that its port budgets count from the mean
clock arrival of sign-off's helper. Every clock is then propagated, the analysis is on-chip
variation, and recovery, removal and clock gating checks are on. The SPEFs are read a second
time, because a port load set by the SDC reaches the timer only then. The partitions derate
their SRAMs by 10% each way in their own constraints, and the top's hold no SRAM, so the session
sets that derate on ``fakeram_256x64`` and ``fakeram7_64x28`` again (``FLAT_TYPICAL_ONLY``).

Each session writes the setup and hold WNS and TNS, the worst paths in full
(``MODE_CORNER.rpt``, five a path group) and as JSON, and the clock arrival at every register.
A driver without parasitics is a fault when something loads its net, unless a tie cell drives
it. ``checks/flat_timing.py`` then reads the four sessions and fails on negative slack, on a
loaded net without parasitics, and on a file that is missing, cut short or holds a line it
cannot read.

The session was checked against sign-off on the quadrant alone, with the quadrant's own
constraints and no block SPEF, on the output of its second sign-off run. The worst paths are
the same, and the slacks agree within 0.5 ps:

.. list-table::
   :header-rows: 1

   * - figure
     - flat session (ps)
     - sign-off (ps)
   * - setup, ``func``, SS
     - 43.6
     - 44.1
   * - hold, ``func``, SS
     - 18.7
     - 19.1
   * - setup, ``func``, FF
     - 175.1
     - 175.2
   * - hold, ``func``, FF
     - 9.6
     - 9.7

On the stand-ins the whole hierarchy (29,535 ``clk`` registers and SRAMs) took 51 s for the
four sessions with ``make -j2``, each under 1 GB. All four fail, as they must without the top's
tree. The clock reaches the top's registers unbuffered, up to 7.6 ns late at SS, and the worst
setup path runs from ``u_fill_port.data_q[830]`` to ``u_quadrant3``'s fill word (-6,321 ps).

.. code-block:: text

   flat timing: setup WNS -6321.4 ps (func SS), hold WNS -6893.3 ps (shift SS), TNS -16228157.7 / -62717753.2 ps over 4 views: FAIL

To see it fail on parasitics, the quadrant's SPEF was cut after half its nets
(``build/own_checks/bad/quadrant_half_spef``). Each of the four instances lost 7,721 nets:

.. code-block:: text

   $ make check-flat-timing SIGNOFF_QUADRANT_OUT=build/own_checks/bad/quadrant_half_spef ...
   FAULT func_SS: 30884 loaded nets without parasitics

A session file with one unreadable figure, and one without its last line, fail as well
(``unreadable line``, ``ends early, the session did not finish``).

Skew across the hierarchy
~~~~~~~~~~~~~~~~~~~~~~~~~

``checks/hierarchy_skew.py`` reads the functional sessions of the flat timing. For every
register and SRAM clock pin of ``clk`` in all levels, the session records the late arrival of
the clock's rising edge (the setup view), counted from the clock port. The spread is the latest
arrival less the earliest, at each corner, and fails above 100 ps (``SKEW_LIMIT``). The report
also gives the mean, the pins at both ends, and the range of each level's registers and SRAMs.

The quadrant alone spreads 58.5 ps at SS and 34.9 ps at FF. Its registers lie within 21.3 ps
(264.1 to 285.4 ps at SS), and its SRAM clock pins arrive about 40 ps after the registers' mean
(311.2 to 322.6 ps), so the top's tree has about 40 ps left to spread across the partitions. On the stand-ins the check fails
with 7,063 ps at SS, nearly all of it in the top's unbuffered clock net.

The specification sets the target at the port registers, while this check holds every register
and SRAM of the block to it, which is the stricter reading.

Plain channels
~~~~~~~~~~~~~~

A plain channel is the gap between two partition outlines that face each other, over the length
they share and with no partition between them, or the gap between an outline and the core edge
that its whole face looks onto. It carries wires and repeaters. A gap where the top keeps its
own logic is a logic strip and is not held to the limit. Repair may put buffers into a channel,
but registers stand only in a strip, so a gap counts as a strip when the top's flops, latches
and clock gates cover 1% or more of it (``CHANNEL_STRIP``). On the placed top the channels hold
0.10% or less, and the strips 5.8% or more.

``checks/channels.py`` reads the top's DEF (``build/tl1_top/final/tl1_top.def``, or the placed
DEF until the top is routed) with the floorplan check's reader, and the partitions' sizes from
their LEF. It fails when a plain channel is wider than 12 um (``CHANNEL_LIMIT``), when fewer
than five partitions are placed, or when no plain channel is found. On the placed top:

.. list-table::
   :header-rows: 1

   * - gap
     - width (um)
     - registers
     - kind
   * - ``u_addr_tag`` to each quadrant
     - 8.640
     - 0.06% or less
     - plain channel
   * - quadrant to quadrant
     - 8.112
     - 0.10% or less
     - plain channel
   * - ``u_addr_tag`` to the south core edge
     - 2.760
     - 0%
     - plain channel
   * - ``u_addr_tag`` to the west core edge
     - 0.648
     - 0%
     - plain channel
   * - ``u_quadrant3`` to the north core edge
     - 0.654
     - 0%
     - plain channel
   * - ``u_quadrant0`` to the south core edge (fill registers)
     - 6.600
     - 25.3%
     - logic strip
   * - each quadrant to the east core edge (east strip)
     - 42.012
     - 5.8% to 14.9%
     - logic strip
   * - ``u_addr_tag`` to the north core edge (north-west block)
     - 40.350
     - 28.4%
     - logic strip

The widest plain channel is 8.640 um, between the address/tag column and the quadrants. The
specification (section Floorplan, Top) gives 8.06 um there, but the top's flow settings place
the column at x 1.728 um instead of 2.304 um, on the rows' site grid.

In a copy of the placed DEF with ``u_quadrant1`` moved 4.512 um north
(``build/own_checks/bad/top_quadrant1_moved.def``) the check fails:

.. code-block:: text

   FAULT plain channel from u_quadrant0 to u_quadrant1 is 12.624 um, over 12 um
   channels: widest plain channel 12.624 um (u_quadrant0 to u_quadrant1), limit 12 um: FAIL

Utilization
~~~~~~~~~~~

``checks/utilization.py`` computes each partition's utilization with the floorplan check
(``scripts/check_floorplan.py``), whose targets and band it imports: cells, taps and macros over
the core, fill and decap cells left out. It reads the routed DEF in ``build/LEVEL/final``, or
the placed DEF until the level is routed. The specification gives a target, not a limit, so the
check reports the distance and fails only when it is more than 3 points.

On the DEF of the quadrant's first sign-off run (run record *Quadrant, routed layout and first
sign-off*) the calculation gives 52.2%, as sign-off's own ``utilisation_pct`` did (52.197%), from
the same 19,966 cells, taps and SRAMs. The table below is from the later layouts.

.. list-table::
   :header-rows: 1

   * - level
     - layout
     - utilization
     - target
     - result
   * - ``tl1_quadrant``
     - routed
     - 52.6%
     - 53%
     - pass, -0.4 points
   * - ``tl1_addr_tag``
     - placed
     - 53.1%
     - 52%
     - pass, +1.1 points
   * - ``tl1_addr_tag``
     - routed
     - 55.4%
     - 52%
     - fail, +3.4 points

The address/tag partition grew by 2.3 points from placement to its routed layout, most of it in
1,753 more buffers and hold buffers (239 um2 against 97 um2 placed). The check therefore fails
now:

.. code-block:: text

   tl1_addr_tag: 55.4% of the core against a target of 52%, +3.4 points, 32858 cells, taps and macros, build/tl1_addr_tag/final/tl1_addr_tag.def
   FAULT tl1_addr_tag: 55.4% against a target of 52.0% (band 3.0 points)

A copy of the quadrant's DEF without its eight SRAMs reads 19.3% and fails as well.

Idle power
~~~~~~~~~~

The workload run of the bench (``+test=workload``) has a full-load window, 2,000 cycles of an
all-hit stream at one quad a cycle, and an idle window of 1,000 cycles with ``CTRL.GATE_EN`` set
and no quads or fills. The check compares the standard-cell power of the two on the final
netlists:

#. The bench runs once on the RTL, and its ``FIGURE`` lines give the windows
   (``load_start_ns`` to ``load_end_ns``, ``idle_start_ns`` to ``idle_end_ns``).
#. ``checks/idle_power.py netlist`` joins the three final netlists into one, with LVT and SLVT
   cells named by their RVT twins, since the kit models RVT alone.
#. The bench runs twice on that netlist with the SRAM models and the kit's cell models, timing
   checks off, side by side with two threads each. Each run records the activity of every net
   from its window's start and ends where the window closes (``checks/power_window.sv``). It
   must reach the same window start as the RTL run.
#. The simulator writes the activity by net, and the layout tool's SAIF reader matches cell
   pins alone, so ``checks/idle_power.py pins`` writes each net's figures for every cell pin on
   it. The simulator keeps no net of its own for some buffer and inverter outputs, and these
   take the activity of the cell's input, with high and low swapped where it inverts. The step
   fails when more than 5% of the pins are left without activity.
#. ``checks/window_power.tcl`` prices each window in a layout tool session at the typical
   corner, as sign-off prices power, with the functional constraints and the typical SPEFs.
#. ``checks/idle_power.py judge`` takes standard-cell power as the total less the SRAMs (the
   only macros) and pads, and fails when the idle window draws more than 15% of the full load
   (``POWER_LIMIT``). It also fails when activity was read for less than 95% of the pins, or
   when a SAIF file does not span its window.

The bench sets no timescale, and its half period of 0.5 ns needs the 1 ps precision that the
design description gives, so the runs pass ``--timescale 1ns/1ps`` to the simulator. Without it
the clock runs at 2 ns.

On the stand-ins, from the RTL run's windows of 1,358 to 3,358 ns and 4,138 to 5,138 ns:

.. list-table::
   :header-rows: 1

   * - window
     - standard cells (mW)
     - sequential
     - combinational
     - clock
     - SRAMs (mW)
   * - full load
     - 55.580
     - 21.108
     - 20.276
     - 14.196
     - 112.950
   * - idle
     - 2.697
     - 2.402
     - 0.033
     - 0.262
     - 5.156

Idle draws 4.9% of the full load (estimate). Activity was read for 99.6% of 540,727 pins. The two
netlist runs took about five minutes side by side, and each power session about 20 s. The top's
stand-in has no clock tree, so its clock power is low in both windows.

In a copy of the top's stand-in whose six root clock gates have their enable tied high
(``build/own_checks/bad/top_gates_open``), the partitions' clocks run through the idle window
and the check fails:

.. code-block:: text

   idle window, 4138 to 5138 ns: standard cells 16.549 mW (sequential 6.117, combinational 0.033, clock 10.399), SRAMs 112.702 mW, activity read for 99.6% of 540727 pins
   FAULT idle draws 29.8% of the full load, over 15%
   idle power: standard cells 16.549 mW idle against 55.583 mW at full load, 29.8%, limit 15%: FAIL

Scan shift across the hierarchy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-scan-addr-tag`` runs the scan shift check on the address/tag partition's final
netlist, as ``make check-scan`` does on the placed quadrant. ``make check-scan-hierarchy`` links
the three final netlists, with one ``tl1_quadrant`` module for all four instances, and shifts
all 14 chains from the top's own ``scan_in`` to its ``scan_out`` ports. Neither input exists
in CI, which places the quadrant alone.

The trace works level by level, partitions first. Where a chain reaches a partition's
``scan_in[k]``, it is counted with the length and inversion of that partition's chain k and
followed on from the partition's ``scan_out[k]``. At every level the trace checks that:

- every flop is a scan flop on exactly one chain, and every partition chain is on exactly one
  top chain,
- the ``SE`` pin of every scan flop and clock gate, and the ``scan_en`` pin of every partition,
  is ``scan_en`` through buffers and an even number of inverters,
- all flops of a chain are clocked from one input port with one polarity, followed back
  through buffers, inverters and clock gates. No chain changes clock, so the design needs no
  lockup latch, and the trace would stop at one,
- the top's chains follow the plan (``SCAN_TOP_PLAN``) taken from *Trnava-TL1 interface*,
  section Scan. Chains 0 to 9 each pass exactly one partition chain, in the order of its table,
  and no top flop. Chains 10 to 12 hold top flops on ``clk`` and chain 13 top flops on
  ``pclk``.

The trace also writes the harness's wrapper of the netlist (``scan_dut.sv``). Every clock root
follows the harness clock, so ``clk`` and ``pclk`` run together at 10 ns. The resets are held
inactive (``rst_n`` and ``presetn`` high at the top, ``rst`` low in a partition), and the other
functional inputs are random in every cycle, as for the quadrant.

Sign-off had not yet written the address/tag partition's output or a full top output, so the
runs below read netlists that the layout tool wrote from each level's routed database
(``6_final.odb``), named with ``SCAN_ADDR_TAG_NETLIST`` and ``SCAN_TOP_NETLISTS``. The top's
netlist from its IR drop run and the quadrant's sign-off netlist give the same figures.

.. list-table::
   :header-rows: 1

   * - top chains
     - level
     - flops
     - inverting
     - clock
   * - 0, 2, 4, 6
     - ``u_quadrant0`` to ``u_quadrant3``, chain 0
     - 2,347
     - yes
     - ``clk``
   * - 1, 3, 5, 7
     - ``u_quadrant0`` to ``u_quadrant3``, chain 1
     - 2,348
     - no
     - ``clk``
   * - 8, 9
     - ``u_addr_tag``, chains 0 and 1
     - 2,355
     - yes
     - ``clk``
   * - 10, 11, 12
     - ``tl1_top``
     - 2,002
     - no
     - ``clk``
   * - 13
     - ``tl1_top``
     - 62
     - no
     - ``pclk``

Every chain showed X at ``scan_out`` for exactly its length and then delivered every checked
bit. All 29,558 flops (6,068 in the top, 4,710 in the address/tag partition and 4,695 in each
quadrant) are on a chain, and all 108, 435 and 551 clock gates and the five partitions' scan
enables are on ``scan_en``. The linked design holds 140,899 standard cells and 40 SRAMs.

.. list-table::
   :header-rows: 1

   * - check
     - trace (s)
     - simulation (s)
     - whole target (s)
   * - ``make check-scan-addr-tag``
     - 1.8 to 2.7
     - 1.2
     - 3 to 6
   * - ``make check-scan-hierarchy``
     - 6 to 8
     - 3.6 to 4.5
     - 9.5 to 17

The spread comes from other jobs on the machine. The hierarchy's trace peaks at 0.2 GB and its
simulation at 0.6 GB. A simulation that runs longer than ``SCAN_TIME_LIMIT`` (600 s) is stopped
and fails.

Copies of the routed netlists in a scratch folder (``$SCRATCH``) show the check failing. In the
first, the quadrant module skips one flop of chain 1. The flop's ``SI`` is tied to ``1'b0``, and
the next flop's ``SI`` takes the net before it. Each quadrant's chain 1 is one flop shorter,
and the skipped flop is on no chain. The simulation agrees with the shorter trace, and the
check fails on the trace:

.. code-block:: text

   $ make check-scan-hierarchy SCAN_TOP_NETLISTS="$SCRATCH/tl1_top.v $SCRATCH/tl1_addr_tag.v $SCRATCH/quadrant_short.v"
   tl1_quadrant:
     chain 0: 2347 flops, inverting, clk
     chain 1: 2347 flops, inverting, clk
     flops 4695, on chains 4694, SE on scan_en 4695
   FAULT tl1_quadrant: 1 of 4695 flops on no chain, first \u_gather.gather_data[394]$_DFFE_PP_
   ...
   SCAN SHIFT PASS
   make: *** [tools/checks_tools.mk:37: check-scan-hierarchy] Error 1

In the second, one ``SI`` of top chain 12 (``u_texel_out.g_skid[1].g_slot[8].data_q[50]``) is
tied to ``1'b0``. The chain breaks, so nothing is simulated:

.. code-block:: text

   FAULT tl1_top: chain 12 after 501 flops reaches no flop and no scan_out
   FAULT tl1_top: 1501 of 6068 flops on no chain, first \u_collector.lanes_q[12][0]$_DFFE_PP_, ...

In the third, ``u_quadrant0`` and ``u_quadrant1`` trade their ``scan_in`` and ``scan_out``
nets. Every chain still shifts, and only the plan finds the change:

.. code-block:: text

   FAULT tl1_top: chain 0 runs through u_quadrant1 chain 0, planned through u_quadrant0 chain 0
   FAULT tl1_top: chain 1 runs through u_quadrant1 chain 1, planned through u_quadrant0 chain 1
   FAULT tl1_top: chain 2 runs through u_quadrant0 chain 0, planned through u_quadrant1 chain 0
   FAULT tl1_top: chain 3 runs through u_quadrant0 chain 1, planned through u_quadrant1 chain 1
   SCAN SHIFT PASS

The check also fails without the address/tag netlist, which is then named, without the
sign-off outputs, and with ``SCAN_TIME_LIMIT=1``:

.. code-block:: text

   FAULT tl1_top: u_addr_tag is a tl1_addr_tag, which no netlist defines
   FAULT build/signoff/tl1_top/layout/final.v is missing: sign off its level, or name another output folder
   FAULT the simulation ran over 1 s and was stopped

Each of these exits with 2 from make.

Some faults are not seen. The order of the flops within a chain is compared with nothing, so
a chain reordered inside itself passes, since it still shifts. The simulation has no delays,
so it shows connections, clocks and enables, and the flat timing's shift mode covers the
shift's timing. The rule of *Trnava-TL1 specification* (section Scan and clock gating) that a
chain never ends on the first flop of a synchronizer is not checked. None of the 14 chains ends
on one.

Running on the signed-off levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once sign-off has run on all three levels, ``make -j2 own-checks-layout`` runs the seven checks
on its outputs, and ``make check-channels`` and ``make check-utilization`` take the routed DEFs
as soon as they are in ``build/LEVEL/final``. A run on other outputs names their folders, as
for the stand-ins here:

.. code-block:: text

   make -j2 check-flat-timing check-hierarchy-skew check-idle-power \
       SIGNOFF_TOP_OUT=build/own_checks/dev/tl1_top SIGNOFF_ADDR_TAG_OUT=build/own_checks/dev/tl1_addr_tag

The flat sessions and the simulations are redone only when their inputs change.

Both revisions of the top
~~~~~~~~~~~~~~~~~~~~~~~~~

The make variable ``REVISION`` selects the top that the layout checks read. ``base`` is the
default and behaves as above. ``REVISION=eco`` reads the ECO revision:

- the top's sign-off output ``build/signoff/tl1_top_eco`` (final netlist and parasitics),
- the functional constraints ``constraints/tl1_top_eco.func.sdc``, which source the base ones and
  then set the revision's budgets from ``constraints/tl1_top_eco.budgets.sdc``,
- the base shift constraints, unchanged,
- the routed DEF ``build/tl1_top_eco/final/tl1_top.def`` for the channels, with no placed DEF to
  fall back on, since the revision is made on the routed base,
- the same partitions as the base revision.

Its logs go to ``build/own_checks/eco/CHECK``, so the two revisions' results stand side by side.
It also runs one more check, the ECO port budgets below. ``make own-checks-layout-base`` and
``make own-checks-layout-eco`` run each revision in a make of its own, and ``make -j2
own-checks-layout-base own-checks-layout-eco`` runs both.

At that time the revision had no whole sign-off run, so the figures below read the output of its
partial run ``--only slack,electrical,frozen,clocks,sdc``, which holds the final netlist and the
parasitics of all three corners:

.. code-block:: text

   make -k -j2 own-checks-layout REVISION=eco SIGNOFF_TOP_OUT=build/signoff/tl1_top_eco.timing

The four flat sessions took 87 s with two side by side. The idle power took 11 minutes, run alone
with ``-j1`` because each of its two netlist simulations takes two threads.

.. list-table::
   :header-rows: 1

   * - check
     - base (473a2d1)
     - ECO (a619188)
   * - flat timing, setup
     - +8.8 ps (func SS)
     - +6.1 ps (func SS), ``u_quadrant0`` chain 1 to ``scan_out[1]``
   * - flat timing, hold
     - +9.9 ps (func FF)
     - **-4.1 ps** (func SS and shift SS), ``quad_in_v[47]`` to ``u_quad_in.g_entry[0]``, fail
   * - skew across the hierarchy
     - 67.4 ps at SS, 59.0 ps at FF
     - 67.4 ps at SS, 59.0 ps at FF
   * - plain channels
     - 8.316 um
     - 8.316 um (column to quadrant 0)
   * - utilization
     - 54.0% and 54.4%
     - 54.0% and 54.4% (the same partitions)
   * - idle power
     - 3.0%
     - 3.0% (1.654 mW idle against 54.516 mW)
   * - scan shift, address/tag partition
     - chains of 2,355 and 2,355 flops
     - chains of 2,355 and 2,355 flops
   * - scan shift, whole hierarchy
     - 14 chains, 29,558 flops
     - 14 chains, 29,558 flops, the same lengths and order
   * - ECO port budgets
     -
     - 1,225 ports at SS and FF, pass

The flat sessions give, for each view:

.. list-table::
   :header-rows: 1

   * - view
     - setup WNS (ps)
     - worst setup endpoint
     - hold WNS (ps)
     - worst hold endpoint
   * - func SS
     - +6.1
     - ``scan_out[1]``, then ``texel_out_ready`` to the ``g_out_slot[3]`` clock gate (+8.2)
     - -4.1
     - ``u_quad_in.g_entry[0].fields_q[111]`` from ``quad_in_v[47]``
   * - func FF
     - +173.5
     - ``texel_out_ready`` to the ``g_out_slot[0]`` clock gate
     - +0.2
     - the same quad-in path
   * - shift SS
     - +459.1
     - ``u_counters.data_q[29]`` from ``u_apb.read_select[0]``
     - -4.1
     - the same quad-in path
   * - shift FF
     - +733.5
     - ``u_counters.data_q[29]`` from ``u_apb.read_select[0]``
     - +0.2
     - the same quad-in path

The one failing endpoint is the one that sign-off passes with its least hold slack (+2.4 ps at SS,
+1.1 ps at FF). Both sessions time the same cells:

.. code-block:: text

   Startpoint: quad_in_v[47] (input port clocked by clk)
   Endpoint: u_quad_in.g_entry[0].fields_q[111]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   func SS, min                                                  flat     sign-off
     reference pin of the input delay (clock arrival)           421.5    428.0
       flat:     u_quadrant2/g_bank[1].u_bank.entry_mask[4][14]$_DFFE_PP_/CLK
       sign-off: u_texel_out.g_skid[1].g_slot[5].data_q[13]$_DFF_P_/CLK
     quad_in_v[47] (in)                                           9.5     11.8
     hold35595/Y (HB1xp67_ASAP7_75t_R)                           40.5     38.1
     port_buf_quad_in_v_47_13580/Y (BUFx4_ASAP7_75t_R)           46.5     46.5
     u_quad_in.g_entry[0].fields_q[111]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     data arrival                                                519.2    525.8
     capture clock at CLK, through u_quad_in.g_entry[0].u_gate.u_icg
       and clkbuf_leaf_3__10853_                                 507.6    507.5
     uncertainty 8.0, library hold 7.8, required                 523.4    523.4
     slack                                                        -4.1     +2.4

The port budgets count from the mean clock arrival that sign-off's helper finds when the
constraints are read. Sign-off times the top with the partitions as views, and the helper picks
a top register. In the flat session it averages over every register of the hierarchy and picks a
quadrant register whose early arrival is 6.5 ps sooner, so the input data leaves 6.5 ps earlier.
The data path and the capture clock agree within 2.4 ps per cell and 0.1 ps in all. With its
hold padding taken off the quad-in inputs, the revision keeps only what the fast corner needs at
sign-off's reference, and the slow corner's smaller margin is used up by the earlier reference.
In the base revision the quad-in inputs keep their hold buffers, and the worst hold path, at
+9.9 ps, lies in the address/tag partition. The layout was not changed here.

ECO port budgets
~~~~~~~~~~~~~~~~

The revision's sign-off configuration gives quad in 500 ps and texels out 550 ps, but the locked
limits of the base top, included first, give 400 and 450 ps. Sign-off's constraint check binds the
first port entry that matches each port, so it may hold the revision to the base budgets and pass
constraints that fell back to them. Its verbose output does not tell which entry binds (``pass
input_delay/func: holds at 3 corners`` in a run with ``--only sdc -v``). ``make check-eco-budgets``
(``checks/eco_budgets.py``) therefore reads the constraints as the sign-off timer read them and
holds every quad-in port (the inputs and ``quad_in_ready``) to a ``-max`` delay of at least 500 ps,
and every texels-out port (``texel_out_ready`` and the outputs) to at least 550 ps. The ports are
taken from the top module of the final netlist, 1,225 in all. A port without a ``-max`` delay, a
lower one, a missing or unreadable file, or a file with no port delays fails.

Sign-off writes its record of the constraints as read (``timing/func/SS/audit.tsv``) at SS only.
For FF the check reads the constraints that the timer wrote out at that corner
(``timing/func/FF/effective.sdc``, in ns). Each file's time unit is taken from its period of
``clk``. The check reads ``build/signoff/tl1_top_eco``, or with ``REVISION=eco`` the folder
that ``SIGNOFF_TOP_OUT`` names, and ``ECO_BUDGETS_OUT`` names any other.

.. code-block:: text

   $ make check-eco-budgets REVISION=eco SIGNOFF_TOP_OUT=build/signoff/tl1_top_eco.timing
   build/signoff/tl1_top_eco.timing/timing/func/SS/audit.tsv: 1225 ports held to a budget
   build/signoff/tl1_top_eco.timing/timing/func/FF/effective.sdc: 1225 ports held to a budget
   ECO budgets: quad_in_* 500 ps, texel_out_* 550 ps: PASS

On the base top's sign-off output every port fails, at both corners:

.. code-block:: text

   $ make check-eco-budgets ECO_BUDGETS_OUT=build/signoff/tl1_top
   FAULT build/signoff/tl1_top/timing/func/SS/audit.tsv: quad_in_base[*] (31 ports) set_input_delay -max 400 ps, under 500 ps
   ...
   FAULT build/signoff/tl1_top/timing/func/SS/audit.tsv: texel_out_data[*] (1024 ports) set_output_delay -max 450 ps, under 550 ps
   ...
   ECO budgets: quad_in_* 500 ps, texel_out_* 550 ps: FAIL

It also passes on the output of the ``--only sdc -v`` run (``build/signoff/tl1_top_eco.sdc_v``).
It fails without the revision's whole sign-off output, on a file
without a clock or without port delays, on a copy of the audit without the quad-in lines (every
quad-in port without a ``-max`` delay), and on a copy of the FF constraints with
``quad_in_u[5]`` at 450 ps.

The flat timing hold miss of the ECO revision was repaired by the hold margin on quad in (run
record *ECO revision of the top*). In release 1.0 every own layout check passes on both
revisions (run record *Release 1.0*).

Timing models of the top
~~~~~~~~~~~~~~~~~~~~~~~~

``make check-timing-models`` times each of the revision's hand-off models of the top in a
wrapper under the top's own functional constraints, at SS and FF, and compares every port with
the functional sessions of the flat timing. It fails where a model reads a port more than
1.6 ps kinder than flat timing, where a port is timed in one of the two only, or where a session
is missing or did not finish. It reads the hand-off views, so it runs after ``make handoff``, and
``make release`` runs it for both revisions. Its method, the ports that it shows without judging
and its figures on release 1.1 are in the run record *Timing models of the top*, section Make
target.

.. code-block:: text

   $ make check-timing-models REVISION=eco
   ...
   timing models against flat timing, tolerance 1.6 ps, func_SS func_FF: PASS

Given the slow model in place of the fast one, it fails at 2,379 ports:

.. code-block:: text

   $ make check-timing-models MODEL_CORNERS=FF MODEL_DIR=build/own_checks/timing_models_bad \
       model_lib=build/handoff/base/tl1_top/tl1_top_slow.lib
   FAULT func_FF: the model reads hold at quad_in_ready 302.0 ps kinder than flat timing (344.9 against 42.8 ps)
   ...
   timing models against flat timing, tolerance 1.6 ps, func_FF: FAIL
