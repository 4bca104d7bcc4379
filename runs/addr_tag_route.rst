Address/tag partition, routed layout
====================================

These runs take the address/tag partition from the trial of the run record Address/tag
partition, clock tree and global route, to a routed and extracted layout that meets setup and
hold. All start from the netlist of ``make synth`` (25,289 cells), which did not change. The
clock tree and routing ran on four threads. Setup is at the slow corner and hold at the fast
corner, as the flow's clock reports give them after the final extraction.

What limited the trial
----------------------

The worst endpoints were the enables of the clock gates of ``u_tap_address``. Each gate clocks
eight registers of one enable, and synthesis groups them without knowing where they will
stand. In the layout the eight registers of ``clockgate$_403`` spread over 84 um of the column,
so the tree builder put a subtree behind the gate, which was then clocked 122 ps before its
registers. With the gate's 113 ps of setup, the enable (the line merge's release, 28 cells from
``line_late``) had to arrive 265 ps before a register's data would. The stage 1 products, fed
by the quad inputs with 350 ps outside, came next.

Changes
-------

- The tree builder copies a clock gate next to each group of its registers (an option of the
  router's own tree builder, set in the tools' make include). This made ten copies. At the tree
  the worst slack went from -73.1 ps to -13.6 ps, and at global route from -78.5 ps to -57.8 ps.
- A repair after detailed routing, on parasitics extracted from the wires, with 5 ps of setup
  and 10 ps of hold margin. It took the same layout from -57.8 ps at global route to -13.7 ps.
- The SRAMs of the stack stand 0.288 um (six M4 tracks) apart. Abutting, the write enable pin
  0.22 um under each SRAM's top edge left seven M4 spacing markers after detailed routing.
- Layout may use SLVT cells. Setup and hold repair then closes: +26.7 ps at global route and
  +33.9 ps after routing, with 6,823 of 29,436 cells (23%) SLVT, under the 32% limit.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route setup (ps)
     - final setup (ps)
     - final hold (ps)
     - hold cells
   * - A0
     - trial settings, one SRAM a leaf
     - -36.2
     - -17.6
     - -1.2
     - 1,240
   * - base
     - SRAM gap, repair after routing
     - -78.5
     - -28.5
     - 10.5
     - 1,257
   * - D
     - base with gate copies
     - -57.8
     - -13.7
     - 13.1
     - 1,683
   * - D3
     - D with the repair's area price raised and every gain taken
     - -57.8
     - -13.7
     - 13.1
     - 1,683
   * - E
     - gate copies and SLVT
     - 26.7
     - 33.9
     - 12.2
     - 1,623

Run A0 is the trial's run 0 with the SRAM clock buffers spread one to a leaf. Run D3 changed
nothing, since the repair ended short of the clock on the same enable paths. Run E is the
committed flow, which ``make route-tl1_addr_tag`` repeats: the main build gave the same figures
to the tenth of a picosecond.

Run E in detail
---------------

.. code-block:: text

   setup WNS 33.9 ps, TNS 0.0 ps
   hold WNS 12.2 ps, TNS 0.0 ps
   clock buffers 116
   slow: mean 281.8 ps, flops 267.7 to 298.4 ps, port registers within 14.1 ps
   fast: mean 164.3 ps, flops 151.9 to 173.8 ps, port registers within 12.4 ps

The eight SRAMs are clocked 14.6 to 39.0 ps after the mean at the slow corner. Detailed routing
ends with no violation.

What failed on the way
----------------------

- Leaving the tap address unit's registers without clock gates (their enables as multiplexers)
  took placement to -196.8 ps: the release then fanned out to 1,549 multiplexer selects.
- Gates of at most 16 registers halved the gate count and did not move them closer to their
  registers.
- Hanging the SRAM clock buffers only on nets that clock registers put them 63 to 97 ps after
  the mean, and several buffers on one leaf broke its slew limit (86.2 ps). The committed hook
  keeps the trial's choice of nets.
- A flavour list set in the level's settings did not reach layout at first, since the cell LEFs
  are read once into the synthesis database. The placement rule now rebuilds that database.
- The utilization of the routed partition is 55.4% against the 52% target, from 1,753 buffers
  and hold cells added after placement. The outline is derived at RTL freeze, which has not
  been declared.
