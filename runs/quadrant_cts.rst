Quadrant, clock tree and global route
=====================================

The quadrant was taken from its placed database through the clock tree and global routing, to
judge the floorplan and the clock structure before detailed routing starts. All runs started
from the same placement, made from the files of commit 3ab262a (the netlist of ``make synth``,
14,353 cells), which places at +71.5 ps WNS. The +54.5 ps of the first placements was
measured at 5177d3a on the same netlist, before the flow changes of 802c090. The clock tree
step takes about 20 s on four threads, and global routing 10 s.

Clock structure
---------------

The tree is built from ``clk`` with the SRAMs' clock pins taken off the net. Its 113 buffers in
five or six levels drive 551 clock gates and 307 ungated flops, and 4,388 flops sit behind the
gates. After the tree each SRAM gets a ``BUFx6f`` beside its clock pin, fed from the nearest
ungated leaf buffer. The constraints are then read again with the tree built, and setup and hold
are repaired. The hold repair may use the HB delay cells, which the platform's list of barred
cells otherwise excludes.

Runs
----

Figures are at global route unless the stage says otherwise. Setup is at the slow corner, hold
at the fast corner after repair, with a hold margin of 10 ps.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - hold cells
     - utilization
   * - 0
     - hooks of 3ab262a, SRAM clock pins wired onto the leaf net of the nearest ungated flop
     - clock tree
     - 41.0
     - -4.4
     - 3,669, at the repair's limit
     - 53.6%
   * - 1
     - a buffer beside each SRAM clock pin, fed from the nearest ungated leaf buffer
     - global route
     - 16.6
     - 11.6
     - 2,290 (1,591 at the tree)
     - 52.9%
   * - 2
     - run 1 with ``-max_skew 25`` on the tree
     - global route
     - 43.5
     - 11.1
     - 2,374 (1,666)
     - 53.2%
   * - 3
     - run 1 with hold repaired at global route only
     - global route
     - 35.7
     - 10.9
     - 2,601 (175)
     - 53.2%
   * - 4
     - run 1 with the HB delay cells free for the hold repair at the tree
     - global route
     - 33.5
     - 11.0
     - 1,584 (813)
     - 52.3%

Every run ends with a TNS of 0 at both stages, and functional mode (``scan_en`` low) gives the
same setup figures. Run 4 was repeated with the final hook files and gave the same
database. Utilization is the detailed placer's, which counts cells, taps and macros over the
core.

What the runs decided
---------------------

- The SRAM clock pins need a driver of their own. Each pin sits at the top edge of its macro,
  far from the ungated flops. Wired straight onto their leaf net, the pin saw a slew of 291 ps
  and its clock came about 150 ps after the flops' at the fast corner. The leaf nets that took
  the SRAMs broke their slew limit (up to 366 ps against 320), and hold missed by up to 134 ps,
  at an SRAM input, with 1,351 endpoints failing before repair. With a buffer beside each pin,
  hold is met with 2,290 cells.
- The tree itself is good. The tree builder reports 16.7 ps of skew at its sinks, and the
  flops are clocked within 20 ps of one another at the slow corner. A skew limit (run 2) left
  that spread as it was, added 54 clock buffers and 35 ps of latency, and took more hold
  cells, so it was dropped.
- Hold repaired on placement estimates at the tree comes out up to 14 ps worse at global route,
  and that stage adds some 700 cells to restore the margin. Leaving all hold repair to global
  route (run 3) took more cells in total, not fewer.
- Hold into the SRAMs needs 50 ps on each of their 592 data, address and control inputs, and
  1,803 of the 2,290 hold cells of run 1 lie in the fan-in of these inputs. The HB delay cells
  (run 4) take one cell where buffers took several: hold cells fall to 1,584 and their area
  from 200.6 to 118.8 um2. They stay barred elsewhere. Freeing them for the repair at global
  route as well took 941 cells there instead of 771, and was dropped.
- The floorplan routes. Global routing ends without overflow on every layer. Its first routes
  were 1,037 tracks over, 8 remained after the main passes and one extra round removed them.
  The fullest area, at (223.4, 58.1) um in the gather strip on the east edge, reaches 84% of
  what detailed routing can fill. Demand is highest on M4, at 32% of its tracks.

Run 4 in detail
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - mean clock arrival at the registers (ps)
     - 261.5
     - 151.8
   * - flops (ps)
     - 252.2 to 272.1
     - 140.8 to 164.0
   * - farthest port register from the mean (ps)
     - 10.6
     - 12.2
   * - SRAM clocks after the mean (ps)
     - 31.3 to 39.2
     - 13.6 to 23.3

The clock tree and global route steps write these figures, with slack and the count of hold
cells, to ``4_cts_clock.rpt`` and ``5_1_grt_clock.rpt`` among their reports. The largest clock
pin slew is 53.4 ps, at an SRAM clock pin, and 34.2 ps at typical on placement estimates. The
port registers stay well inside the 30 ps that sign-off allows, and the slew well under its
60 ps. The design holds 19,966 instances and 8,818 um2 after global route.
Its hold cells are 474 ``HB1xp67``, 69 ``HB2xp67``, 147 ``HB3xp67``, 112 ``HB4xp67`` and 782
buffers.

The worst setup endpoints at global route are ``clear_now`` and ``clear_next``. In run 1 the
path ran from ``g_bank[3].u_bank.entry_slot[5][6]`` through 16 cells of the collection compare.
It starts behind a clock gate and ends on an ungated flop, which costs it about 35 ps of skew
at the slow corner. The SRAMs' ``ce_in`` paths followed at 33 to 42 ps.

``quadrant_cts_congestion.png`` shows the global router's demand over its tracks, gcell by
gcell, drawn from the route guides of run 4 by ``flow/scripts/guide_congestion.py`` (with a DEF
written from ``5_1_grt.odb``, then halved by ImageMagick). Grey boxes are the SRAMs. Demand
gathers in the band under the SRAM row and in the gather strip on the east edge. The guides
cover whole gcells, so the picture overstates demand, and red there is no overflow.

What limits it
--------------

- Hold cells. In run 1 four fifths of them lay in the fan-in of the SRAM inputs. The SRAMs are
  clocked 14 to 23 ps after the mean at the fast corner, a cell and a longer wire behind their
  leaf. Each of their inputs needs 68 ps from the edge with the margin and uncertainty, against
  about 50 ps of clock-to-output in the flops that drive them.
- Global route re-adds about 770 buffers for endpoints that slipped a few picoseconds below
  the margin (worst -4.2 ps before its repair). That stage bars the HB cells again before its
  repair.
- The input ports have a hold budget of 0 ps at the mean arrival. With the timing derates, the
  fill-word registers behind their clock gates missed by 35 ps before repair, so each bit of
  ``fill_data`` takes a chain of cells.

Next run
--------

- Clock the SRAMs at the mean. Hang each SRAM buffer on the net above its leaf, with a second
  cell if needed, so that it arrives with the flops at the fast corner. That saves about a
  cell on each of the 592 SRAM inputs, and costs the ``ce_in`` paths up to 39 ps at the slow
  corner, so their logic should gain 10 to 20 ps first.
- Run detailed routing on run 4 and check the pin access of the HB cells, which the platform
  bars with the other weak cells.
- Compare the 0 ps input hold budget with what the address/tag partition's registers give at
  the top. A budget of their real clock-to-output would spare several hundred cells on the
  fill and request inputs.
