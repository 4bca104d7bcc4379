RTL freeze, outlines and second sign-off
========================================

These runs took every level from the routed layouts of commit f3a0fae to the frozen RTL, the
outlines derived at freeze, and a whole sign-off run at each level. The flow ran on the
committed settings, eight threads for the quadrant and four for the other levels. The files
that made each run are those of the commits named below.

RTL changes at freeze
---------------------

One RTL change was made, for a failing test. The address/tag partition's gate-level runs
(sign-off at commit e8e8d6d) failed all 24 runs, from the random starts ``seed2`` and ``seed3``,
at the first clock edge::

   [1.000 ns] %Error: tl1_bank.sv:266: Assertion failed in tl1_tb.dut.u_quadrant0.g_bank[1].u_bank

The partition's netlist starts from random state, its request valid was high, and the bank's
queue was full, all before any reset had reached the bank. The assertions of ``tl1_bank``,
``tl1_core_control`` and ``tl1_fill_port`` now start at the first reset (commit ca70e2c).
Synthesis ignores them, and the three synthesized netlists are byte for byte those of before.
The RTL is frozen from this commit on.

Outlines
--------

The outline of each partition was derived from its placed area on the first-cut outline at
its utilization target, by ``scripts/derive_outline.py`` (specification, section Outlines at
RTL freeze). Both partitions keep their height, since the top's stack fixes it.

.. list-table::
   :header-rows: 1

   * - level
     - placed area (um2)
     - first-cut core
     - utilization then
     - derived die
     - die_area_um2
   * - ``tl1_quadrant``
     - 8,703.0
     - 230.04 x 73.44 um
     - 51.5%
     - 225.774 x 75.6 um
     - 17,068.5
   * - ``tl1_addr_tag``
     - 4,903.9
     - 32.4 x 288.63 um
     - 52.4%
     - 34.884 x 290.88 um
     - 10,147.1
   * - ``tl1_top``
     - partitions, channels and strips
     - 318.06 x 342.63 um
     -
     - 313.83 x 345.024 um (aspect 1.10)
     - 108,278.5

The quadrant run on the new outline left three M4 spacing markers between neighbouring SRAM
pairs, whose back edges stood 20 nm apart (bank 0's east SRAM ends at 50.956 um and bank 1's
west SRAM starts at 50.976 um). The wide-metal rule asks 72 nm. The pair gap went from 16.416
to 16.362 um, which puts the back edges 74 nm apart, and the next run ended with no marker.

Quadrant
--------

The quadrant routed in 2 min 16 s with +37.5 ps of setup and +15.5 ps of hold in the flow and
no router marker. Its whole sign-off run (working tree of commit e368d87, with ``--record``)
ends in SIGNOFF PASS, 27 checks passed and none open::

   PASS  ir           2 of 2 items passed, 1309 s
   PASS  drc          3 of 3 items passed, 1687 s
   PASS  gatesim      24 of 24 items passed, 1690 s
   PASS  mutants      2 of 2 items passed, 1792 s
   SIGNOFF PASS tl1_quadrant: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - commit f3a0fae (232.2 um wide)
     - commit e368d87 (225.774 um wide)
   * - setup / hold slack
     - +42.2 / +14.9 ps
     - +37.4 / +14.9 ps
   * - skew, port registers from the mean, clock slew
     - 18.7, 11.2, 25.4 ps
     - 28.7, 18.2, 28.1 ps
   * - static drop
     - 0.36%
     - 0.36%
   * - power (workload)
     - 50.6 mW
     - 50.3 mW
   * - utilization as routed (sign-off's count)
     - 52.8%
     - 54.0%
   * - DRC, LVS
     - clean (3 uncounted M4 markers in the router)
     - clean, no marker
   * - coverage, mutants
     - 100% lines and branches, 24 of 30
     - 100% lines and branches, 27 of 30 and 18 of 20

The first run of this series failed only its ``record`` check, since the die and core areas
had changed from those recorded. The second run recorded the new figures.

Address/tag partition
---------------------

The sign-off run of commit e8e8d6d had three misses besides the gate-level runs above: 172
inputs with no port buffer, and a static drop of 1.66% on VDD and VSS against 0.8%, at the tag
SRAM stack. The partition now takes the quadrant's port buffer hook after global placement
(177 inputs and 2 outputs buffered), which passes the electrical check.

The drop map of that run put the eight SRAMs at 10.6 to 11.6 mV and the cells beside the stack
at 3 to 5 mV, with less than 3 mV anywhere else. Sign-off adds each SRAM's 0.8 mW to its
Liberty power, which gives 3.6 mW a SRAM, 29 of the partition's 39.9 mW. The drop lies in the
M5 straps between the SRAMs' M4 bars and the M6 pins. We compared grids with the grid
analysis of the layout tool on the routed database of that run, the supply grid built again
and each instance given sign-off's power. That estimate read 1.77% where sign-off read 1.66%.

.. list-table::
   :header-rows: 1

   * - grid
     - estimate
     - sign-off
     - routing
   * - M5 and M6 every 5.4 um (before)
     - 1.77%
     - 1.66%
     - routed
   * - M5 straps of its own over each SRAM
     - not run
     - not run
     - the grid generator cut them short of the M6 straps, and two SRAMs were left
       unconnected (PSM-0069), so placement stopped
   * - M5 every 2.7 um
     - 0.71% (on that layout)
     - 0.87%
     - routed, +31.0 ps, 3,506 tracks over after global routing, detailed routing clean
   * - M5 0.216 um wide every 2.7 um
     - 0.38%
     - not run
     - global routing stopped with 7,805 tracks over on M3 and M5
   * - M5 and M6 every 2.7 um (committed)
     - 0.39%
     - 0.65%
     - routed, 5,013 tracks over after global routing, detailed routing clean

Global routing ends with overflow on M3 and M5 in this partition (5,013 tracks, against 1,867
before the denser grid), and detailed routing then clears every marker. The flow goes on to
detailed routing with that overflow, which our own rule does not allow. It is listed as open.

The whole run on the committed grid (commit aca6abe, with the flow settings of e13490e's
parent) passed 26 checks and failed one::

   FAIL  slack        35 of 36 items passed, 1078 s
         fail setup/func/SS: -0.003887 ns (at least 0), fill_slot[8] to fill_slot_q[8]$_DFF_P_/D;
         3 of 10115 endpoints miss, by 0.01013 ns in all
   PASS  ir           2 of 2 items passed, 1136 s
   PASS  gatesim      24 of 24 items passed, 1680 s

The path takes the port's 650 ps, five hold cells (248 ps at SS) and a capture register on a
leaf 43 ps before the mean arrival. The flow saw it 9 ps clear. Its budgets count from a
register that stood at the mean arrival when the tree was built, and the hold repair and
routing move the arrivals after that. The last repair now reads the constraints again (commit
e13490e), which moved the flow's figure by 2.5 ps only, and keeps 15 ps of setup margin
(commit d5df984), which took it to +13.7 ps with hold at +10.2 ps.

Top
---

The top was built again on the views of the partitions above. The partial sign-off of commit
9725bcd had three misses, all in the configuration or the port buffers.

- 31 APB inputs are read by no register: ``apb_paddr[1:0]``, since registers are word
  aligned, and ``apb_pwdata[31:3]``, since ``CTRL`` and ``STATUS`` take bits 0 to 2 alone. They
  are listed under ``[[allow]]``, and the interface specification now says that write data bits
  outside the fields are ignored.
- The shift-mode crossing entry for ``rst_n`` and ``presetn`` matched nothing. In shift mode
  every flop loads from its chain, so neither reset reaches a flop. The entry is gone.
- 107 inputs met logic with no buffer. The port buffer hook buffered 204 inputs and 51 outputs
  at first, then sign-off still found ``rst_n``, ``presetn`` and ``scan_in[6]`` to
  ``scan_in[9]`` bare: the hold repair had left the resets on a synchronizer's first register,
  and the four scan inputs run straight into the partitions. The top now buffers every input
  (1,249 inputs and 51 outputs), and the electrical check passes.

The flow's constraints timed ``scan_en`` into the ``pclk`` domain over one core period, which
made those paths the worst of the layout (-27.4 ps) and kept the routed repair from the
functional ones, such as ``texel_out_ready`` into the skid buffer's clock gates (-8.2 ps).
Functional mode holds ``scan_en`` low and shift mode times it at 10 ns, so layout now gives
those paths 5 ns.

.. list-table::
   :header-rows: 1

   * - run
     - port buffers
     - global route overflow
     - routed setup / hold (flow)
     - pins at limits
   * - before these changes (commit 9725bcd)
     - none
     - 
     - +7.5 / +11.5 ps
     -
   * - hook on logic inputs, scan_en over one core period
     - 204 in, 51 out
     - 41 tracks
     - +5.9 / +11.3 ps (scan_en -27.4 ps left out)
     - 137
   * - every input but the partitions' scan inputs, scan_en over 5 ns into pclk
     - 1,245 in, 51 out
     - 47 tracks
     - +9.3 / +11.8 ps
     - 36
   * - every input (commit 593f8e3)
     - 1,249 in, 51 out
     - 47 tracks
     - +33.7 / +12.0 ps
     - 36

Own checks on the signed-off levels
-----------------------------------

``make own-checks-layout`` ran on the outputs of the three sign-off runs of commit 593f8e3.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - flat timing, func and shift at SS and FF
     - pass
     - setup +38.9 ps (func SS), hold +10.2 ps (func FF), TNS 0 in all four views
   * - skew across the hierarchy
     - fail
     - 108.1 ps at SS and 74.2 ps at FF over 29,536 clk sinks, against 100 ps
   * - plain top channels
     - pass
     - widest 8.316 um (column to quadrant 0), against 12 um
   * - utilization
     - pass
     - quadrant 52.9% placed and 54.0% routed, address/tag 52.1% and 54.2%
   * - idle standard-cell power
     - pass
     - 1.662 mW idle against 54.232 mW at full load, 3.1%, against 15%
   * - SLVT share
     - pass
     - 6,732 of 144,450 cells as routed (4.7%), all in the address/tag partition (23.0%)

The flat timing first read the kit's RVT and LVT libraries only, so the address/tag partition's
6,732 SLVT cells linked as empty boxes and their paths went untimed, with no error. Both the
flat timing and the power sessions now fail when a cell links to no library, as they did on
those libraries::

   FLAT TIMING ERROR: 6732 cells link to no library, such as AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL ...
   WINDOW POWER ERROR: 6732 cells link to no library, such as AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL ...

and the libraries now include SLVT. The utilization check likewise read no SLVT LEF and
failed on every SLVT cell until the cell LEFs included it.

The skew across the hierarchy misses by 8.1 ps::

   func SS: 29536 sinks, mean 466.4 ps, spread 108.1 ps
     earliest 419.0 ps at u_addr_tag/g_bank[0].u_tag_bank.g_way[0].u_way.u_sram/clk
     latest 527.1 ps at u_quadrant0/g_bank[3].u_bank.u_sram.u_sram_low/clk

One tag SRAM is clocked 8 ps before the partition's earliest register, and the quadrant SRAMs,
whose clock buffers hang one cell after a leaf, stand 20 to 40 ps after their registers.
Without that SRAM the spread is 99.8 ps. It stands in ``signoff/pending``.

Top sign-off
------------

The whole run of the top (commit 593f8e3, with ``--record``) took 2 h 11 min on a loaded
machine, most of it in the mutants (5,254 s). It passed 28 checks and failed the static drop::

   FAIL  ir           0 of 2 items passed, 1744 s
         fail drop/VDD: 4.1021 % (at most 2.2), 28.7 mV at u_quadrant3 (157.815, 304.533)
         fail drop/VSS: 6.7216 % (at most 2.2), 47.1 mV at u_quadrant1 (157.815, 136.725)
   PASS  drc          3 of 3 items passed, 7847 s
   SIGNOFF FAIL tl1_top (not signed off): 28 passed; failed: ir

Setup is +27.4 ps and hold +11.9 ps, the port registers stand within 26.7 ps of the mean, and
the power is 255.8 mW. VSS is fed at 336 points and VDD at 672, since the mesh puts one VSS
strap under each VSS bump and two VDD straps under each VDD bump. The drop is now listed in
``signoff/pending``. No fix has been tried yet.
