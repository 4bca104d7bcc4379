STALE_FILL in the APB domain, and the SLVT share on the layouts
===============================================================

Two faults led to one RTL change and one layout of the top. A stale fill taken just after a
write of 1 to ``STATUS.STALE_FILL`` could be lost from the bit, and the SLVT target had no
check that could fail on the layouts that use SLVT.

The lost stale fill
-------------------

The write did not clear the bit where it was made. ``tl1_apb`` kept it as ``clear_pending_q``
and sent it to the core as a command, and ``tl1_core_control`` cleared its ``stale_q`` only
when the command arrived, up to about 14 ``clk`` cycles after the write, or later behind another
command. A ``fill_drop`` in between set ``stale_q`` and the arriving clear wiped it, while
``STATUS`` masked the bit until the command was through, so nothing showed the loss.
``STALE_FILLS`` still counted the fill.

The locked testbench orders a stale fill 0 to 15 ``clk`` cycles after each of sixteen clearing
writes in its ``apb`` run. On the RTL of commit 882c838 the run fails at the first spacing:

.. code-block:: text

   2918.990 ns  apb: stale fills just after the write that clears STATUS.STALE_FILL
   3048.990 ns  STATUS.STALE_FILL after a stale fill ordered 0 clk cycles after its clearing write reads 0x00000008, expected 0x00000004 under mask 0x00000004
   BENCH FAIL

The fix (commit 41041ed) keeps the flag in the APB domain, where the write clears it. The core
reports each stale fill by a toggle, ``stale_event_q``, and the APB side's copy of the toggle,
``stale_seen``, goes back as the acknowledge. A fill dropped while a report is crossing waits as
a pending bit and goes with the next toggle, so every report reaches the APB domain after its
fill was dropped, and a write can only clear reports that arrived before it. A core reset
clears the flag, as the interface says, and absorbs the toggle's reset while the APB side sees
the core reset, which lasts at least two ``pclk`` cycles. An APB reset keeps the flag, as
before. The command channel now carries the invalidate alone, so its clear-stale bit and the
invalidate qualifier went with it.

- All twelve bench runs pass in the simulator (4.6 s together), and the ``apb`` run passes
  every spacing.
- The S5 reset-synchronizer fault patch was written again for the new lines around it. Each of
  the ten listed faults still fails at least one run (R1 11 runs, R2 12 and 12, R4 4 and 3, R5
  2, S1, S4 and the two S5 faults 1, 1 and 10).
- Synthesis of the top is proved equal to the new RTL, and ``make check-reset-x`` passes (962
  ``clk`` and 94 ``pclk`` samples without X).
- Sign-off's crossings check names the toggle and its acknowledge as synchronized signals. It
  passed on both revisions of the top.

The interface now bounds the bit: set within five ``pclk`` cycles of a stale fill, or ten when
another was taken in the five cycles before, since that one's report must be acknowledged
first. The bound adds a drop about five ``clk`` cycles after the fill is taken, a toggle, two
synchronizer flops with a first sample that may resolve one edge late, and the flag, which is
4.5 ``pclk`` periods at most, and one round trip of the acknowledge (four ``pclk`` edges and
four ``clk`` edges) for the second case. It was reasoned from the RTL, not measured by a
directed run.

The SLVT check
--------------

``check-slvt`` read the placed DEFs, printed "not placed" and went on for a level that had
none, and ran in CI, where only the quadrant is placed, which uses RVT and LVT alone. It
measured 0.0% every time and could not fail. It now reads the final DEF of every level, with
the top of the revision that ``REVISION`` names, adds the hierarchy, fails on a missing layout,
and runs in the own layout checks of both revisions (run record *Own checks*, section SLVT
share).

Layout of the top
-----------------

The RTL change touches the top alone, so the partitions were rebuilt unchanged (the address/tag
partition's global route ended with the same 1,162 tracks of overflow) and the top and the ECO
revision were laid out again.

The first layout of the top failed sign-off's slack check by 18.9 ps, from the collector's
``advance_q`` into ``u_quadrant0/advance`` at func SS. The base is laid out against the ECO
revision's 550 ps on ``texel_out_ready``, and the routed repair had stopped on the return stage's
clock gates under that budget (-46.8 ps, three rounds undone), which sign-off of the base does
not fail, while the advance path stayed at -28 ps in the flow's own timing:

.. code-block:: text

   fail setup/func/SS: -0.018884 ns (at least 0), u_collector.advance_q$_DFF_P_/QN to u_quadrant0/advance; 7 of 14055 endpoints miss, by 0.03643 ns in all
   [INFO RCX-0912] Round 4 undone: what it won weighs less than what it lost in total slack, hold or limits: setup slack -46.787, total -784.389, ...

The routed repair now ends with a second repair at sign-off's 450 ps on the input (commit
7d4e09d, ``tools/top_route_repair.tcl``). It went from -32.7 to +11.8 ps in one round. The ECO
revision, made on the new base, needed nothing else.

.. list-table::
   :header-rows: 1

   * - figure
     - first layout
     - with the second repair
   * - sign-off setup / hold, base
     - -18.9 / +9.6 ps
     - +15.3 / +9.6 ps
   * - sign-off setup / hold, ECO revision
     - +26.2 / +7.1 ps
     - +14.1 / +7.3 ps

That layout signed off at every level (top and ECO revision SIGNOFF PASS with 30 checks, power
253.81 and 253.83 mW), but flat timing of the hierarchy failed at -3.0 ps (func SS) from
``quad_in_valid`` into the quad-in head register, which the top's sign-off reads at +15.3 ps.
Flat timing counts the port budget from the mean clock arrival over every level's registers, a
register of the address/tag partition at 501 ps, about 18 ps after the top's own mean, and the
head registers are clocked ahead of the mean for hold. Layout now takes 420 ps outside on quad
in, where sign-off keeps 400 (commit ef246a3, ``constraints/tl1_top.flow.sdc``). Flat timing
then read +25.9 ps of setup.

On that layout both revisions failed sign-off's clock check instead: the registers of quad-in
entry 0 were clocked 51.7 ps ahead of the mean at SS, against 50 ps. The tree script had hung
their clock gate on a net 43.4 ps ahead of the mean by its placement estimate, the nearest to its
30 ps aim, and routing added 8 ps:

.. code-block:: text

   Input registers of u_quad_in.g_entry\[0\].u_gate.u_icg: 185 on clknet_8_0__f_clk, +1.6 ps from the mean before, -43.4 ps now
   fail port_skew/func/SS/clk: 0.051677 ns (at most 0.05), u_quad_in.g_entry[0].fields_q[31]$_DFF_P_/CLK at 0.4212, mean 0.4729; 95 of 2894 port registers over

A candidate net must now keep the registers within 40 ps of the mean (``flow/tl1_top/cts.tcl``).

Result
------

Whole sign-off runs of the working build, the partitions at commit 41041ed and the top and the
ECO revision at commit 4f3cbca, each with ``--record``:

.. code-block:: text

   SIGNOFF PASS tl1_quadrant: 29 passed
   SIGNOFF PASS tl1_addr_tag: 29 passed
   SIGNOFF PASS tl1_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS tl1_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  faults       10 of 10 items passed, 350 s

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO revision
   * - sign-off setup / hold (estimates on the partitions' views)
     - +23.0 / +12.5 ps
     - +13.5 / +10.6 ps
   * - flat timing setup / hold
     - +23.0 / +7.2 ps
     - +4.0 / +6.4 ps
   * - port skew at SS, top
     - 35.8 ps
     - 35.8 ps
   * - skew across the hierarchy
     - 73.5 ps
     - 73.5 ps
   * - ``power_mw``
     - 253.99 mW
     - 254.02 mW
   * - cell area (sign-off)
     - 4,110.8 um2
     - 4,109.3 um2
   * - the top's routed cells, hold buffers
     - 27,400, 3,094
     - 27,410, 3,104
   * - SLVT share, top and hierarchy
     - 0.0%, 5.2%
     - 2.8%, 5.9%
   * - ECO cells added and moved
     -
     - 221 and 148

The own layout checks passed on both revisions. The worst setup path of the ECO revision's flat
timing is a quadrant's scan chain output into ``scan_out[1]`` in functional mode, 1.0 ps under
the 5 ps that the layouts aim to keep, and was left as it is.

``make handoff`` built the views of both revisions from these runs, each manifest ending in
SIGNOFF PASS. ``make check-timing-models`` then failed in both revisions on one port, in setup
at func SS:

.. code-block:: text

   scan inputs             15     131.2     117.3     2.3  scan_in[8]  (1 untimed in both)
   FAULT func_SS: the model reads setup at scan_in[8] 2.3 ps kinder than flat timing (237.6 against 235.3 ps)
   timing models against flat timing, tolerance 1.6 ps, func_SS func_FF: FAIL

The ECO revision reads 242.0 against 239.7 ps. ``scan_in[8]`` runs into the address/tag
partition's chain, and the partitions' own models keep nominal delay arcs, which is why hold at
these inputs is shown and not judged. On release 1.1 setup there stayed inside the tolerance.
The check was not changed, and the miss stays open. ``make release`` was not run, since release
1.2 waits on the address/tag partition's overflow.

