Own checks
==========

We keep three checks of our own beside sign-off, for properties that it does not measure: the
top's control outputs are known after reset, every scan chain of the placed quadrant shifts,
and the share of SLVT cells stays within its budget. Each is a make target in
``checks/checks.mk``, runs in seconds and exits non-zero on a fault or when its input is
missing. ``make -k own-checks`` runs all three. The simulator and its options are named in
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
   * - SLVT share
     - ``make check-slvt``
     - pass
     - ``tl1_quadrant`` 0.0% of 16,214 cells, other levels not placed

The three took 4.4 s together. The figures are from the placed quadrant with 16,214 standard
cells and 4,695 flops.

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
writes from the placed database, and traces each chain from ``scan_in`` through every ``SI``
to the flop's ``QN``, across buffers and inverters, up to ``scan_out``. It counts each
chain's flops and inversions, checks that every flop is a scan flop on exactly one chain, and
that the ``SE`` pin of every scan flop and every clock gate is ``scan_en`` through buffers and
an even number of inverters. It writes the lengths and inversions for the simulation, and a
copy of the netlist with its LVT and SLVT cells named by their RVT twins, since the kit models
RVT alone and the flavours share their function.

``checks/scan_harness.sv`` then simulates the copy in four states with the kit's cell models
and the SRAM model, timing checks off. ``scan_en`` is high, ``clk`` runs at 10 ns and the
other inputs are low. A pseudo-random pattern, 200 bits longer than the longest chain, enters
each ``scan_in``. Since every flop starts unknown, a chain of n flops must show X at
``scan_out`` for exactly n cycles, and then the bit sent n cycles before, inverted where the
trace says so.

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

``checks/slvt_share.py`` reads the ``COMPONENTS`` section of each level's placed DEF and counts
the standard cells by the Vt suffix of their master (``_R``, ``_L``, ``_SL``). Tap, fill and
decap cells are left out, since they carry no function and come in one flavour. Macros and
partitions are not standard cells. A level fails when its SLVT share is over the limit of 32%
(``SLVT_LIMIT``), and the check fails when a DEF cannot be read or no level has been placed.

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
folder with ``SLVT_LAYOUTS="LEVEL=DEF ..."``. No level uses SLVT, since the flow reads RVT and
LVT alone.

Two copies of the quadrant's placed DEF show it failing. In the first, every RVT logic cell
was renamed to its SLVT twin. The second lost eleven component lines:

.. code-block:: text

   $ make check-slvt SLVT_LAYOUTS=tl1_quadrant=build/own_checks/bad/quadrant_slvt.def
   tl1_quadrant: 16214 standard cells (RVT 0, LVT 785, SLVT 15429), SLVT share 95.2%, limit 32%: FAULT
   $ make check-slvt SLVT_LAYOUTS=tl1_quadrant=build/own_checks/bad/quadrant_cut.def
   tl1_quadrant: FAULT build/own_checks/bad/quadrant_cut.def: 18629 components where the header gives 18640

A first copy with the renaming done wrongly, with the master joined to the instance name, was
counted without complaint. The reader now refuses a component whose master is not a name.
