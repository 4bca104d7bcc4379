Address/tag partition, clock tree and global route
==================================================

The address/tag partition was taken from its placed database through the clock tree and global
routing, with the hooks that the quadrant uses at these steps. All runs started from one
placement, made from a synthesis of the files of 16158ed, whose RTL and constraints are those
of f3c43be (25,289 cells). It places at -46.4 ps WNS and -2,590 ps TNS with 27,887 cells, as
at f3c43be, and the detailed placer counts 53.4% utilization. The clock tree step takes about
70 s on four threads, and global routing 85 s.

Clock structure
---------------

The tree is built from ``clk`` with the eight SRAM clock pins taken off the net. In run 0 its
253 buffers, 214 of them leaves, stand in seven or eight levels over 4,710 sinks. The tree
builder reports 14.3 ps of skew, a latency of 303 to 317 ps and 9,902 um of clock wire. Each
SRAM then gets a ``BUFx6f`` beside its clock pin on the west face of the stack, fed from the
nearest tree net that the hook takes for an ungated leaf.

In this partition every net that the hook picks drives clock gates and no flop, and three of
them drive other tree buffers as well. The SRAMs are therefore clocked at the level of the
gates they stand beside, which differs across the tree. At the clock tree four SRAMs are
clocked 28 to 33 ps after the mean at the slow corner and four 14 to 21 ps before it, and at
global route 24 to 32 ps after and 18 to 28 ps before.

Runs
----

Setup is at the slow corner with the constraints read again on the built tree, hold at the fast
corner after repair, with a hold margin of 10 ps. Hold cells count all cells that the hold
repair put in, with those of the clock tree step in parentheses. Port registers give the
farthest register with a port path from the mean clock arrival at the slow corner.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold cells
     - port registers (ps)
     - utilization
   * - 0
     - the quadrant's hooks and settings
     - clock tree
     - 3.7
     - 0
     - 10.0
     - 730
     - 8.2
     - 55.8%
   * - 0
     - same
     - global route
     - -47.6
     - -4,712
     - 10.1
     - 1,224 (730)
     - 13.4
     - 56.3%
   * - 1
     - setup margin of 40 ps at the tree
     - global route
     - -66.6
     - -14,665
     - 8.5
     - 1,334 (831)
     - 12.6
     - 56.0%
   * - 2
     - run 1 with the same margin at global route
     - global route
     - -59.2
     - -9,215
     - 8.4
     - 1,327 (831)
     - 12.5
     - 56.0%
   * - 3
     - leaf clusters of 16 sinks and 20 um
     - global route
     - -33.7
     - -4,344
     - 9.0
     - 1,093 (595)
     - 30.2
     - 56.1%
   * - 4
     - run 0 with a layer adjustment of 0.10 at global route
     - global route
     - -56.1
     - -9,286
     - 10.3
     - 1,223 (730)
     - 13.1
     - 56.2%
   * - 5
     - leaf clusters of 32 sinks and 30 um
     - global route
     - -75.7
     - -10,536
     - 7.9
     - 1,246 (782)
     - 15.4
     - 56.1%
   * - 6
     - leaf clusters of 16 sinks
     - clock tree
     - 1.1
     - 0
     - 10.1
     - 674
     - 9.1
     - 55.2%
   * - 6
     - same
     - global route
     - -12.9
     - -368
     - 10.4
     - 1,147 (674)
     - 15.4
     - 56.6%
   * - 7
     - run 6 with leaves aimed at a slew of 30 ps
     - global route
     - -58.6
     - -8,218
     - 7.4
     - 1,038 (608)
     - 19.0
     - 56.0%

The margins of runs 1 and 2, the adjustment of run 4 and the tree settings of runs 3, 5, 6 and
7 were given on the command line for the trial and are in no settings file. Functional mode
(``scan_en`` low) gives the same setup WNS in every run. Utilization is the detailed placer's,
which counts cells, taps and macros over the core.

Run 0 in detail
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree, slow
     - clock tree, fast
     - global route, slow
     - global route, fast
   * - mean clock arrival at the registers (ps)
     - 300.8
     - 169.5
     - 328.7
     - 187.5
   * - flops (ps)
     - 292.6 to 309.4
     - 161.6 to 178.1
     - 314.8 to 361.1
     - 174.8 to 202.0
   * - farthest port register from the mean (ps)
     - 8.2
     - 8.5
     - 13.4
     - 10.2

The largest clock pin slew is 53.8 ps, at an SRAM clock pin, under the 60 ps limit. The design
holds 30,467 cells besides the taps and 5,237 um2 with the SRAMs after global route. The hold
cells are 345 ``HB1xp67``, 105 ``HB2xp67``, 235 ``HB3xp67`` and 27 ``HB4xp67`` from the clock
tree step, and 512 buffers, 494 of them added at global route. The worst hold endpoints after
that repair are scan inputs (``SI`` pins).

Global routing ends over the adjusted capacity by 1,419 tracks on 1,223 gcell edges, all of
which still have free tracks. The first routes were 19,898 tracks over, and 1,962 remained
after 13 extra rounds. Nearly all of the overflow (1,393 tracks) is on the vertical layers, and
1,327 tracks of it lie in a band from 116 to 132 um that crosses the whole column at the lower
end of the SRAM stack (the stack stands from 121 to 169 um). The fullest area, at
(27.4, 124.3) um over the lowest SRAM, reaches 138% of what detailed routing can fill, and 10%
of the die is above 100%. Demand is 58% of the tracks on M3 and 61% on M5.

Limiting paths
--------------

At the clock tree the worst endpoints are the output ``ev_misses[2]`` and stage 1 registers of
``u_tap_address`` (``s1_product_low``, ``s1_product_high``). At global route they are the
enables of the clock gates of ``u_tap_address``, which clock its stage 1 registers
(``s1_product_*``, ``s1_row_low``, ``s1_column_low``) and ``line_set``. The paths below were
timed again in a session of their own, which reads 1 to 2 ps below the step's report.

The worst path of run 0 runs from ``u_tap_address.line_late[12]`` through 24 cells into
``clockgate$_403/ENA`` (-48.7 ps). The gate is clocked 121 ps before the launching flop at the
slow corner and its enable needs 117 ps of setup, so the path has 754 ps from the launching
clock edge. ``s1_product_low[56]`` follows at -28.4 ps, and in run 3 the output
``ev_misses[0]`` comes first.

What the runs decided
---------------------

- The tree and the repair close at the clock tree step. Setup ends at +3.7 ps with a TNS of 0,
  hold at the margin with 730 cells, and the port registers sit within 9 ps of the mean.
- The partition loses about 50 ps of setup between the tree and global route. Timed on the
  global route database with placement estimates, run 0 gives -17.3 ps, and with the global
  router's parasitics -48.7 ps. The logic of the worst path grows by 42 ps and the launching
  flop's clock by 25 ps. The repair at global route starts at -91 ps by its own count, keeps
  only resized cells and reaches -31.9 ps. After the hold repair and a last setup pass it
  stands at -26.5 ps, and the final rerouting of the changed nets loses 21 ps more.
- The overflow is not what costs the time. With the layer adjustment lowered to 0.10 (run 4)
  only 21 tracks stay over, and setup is 8.5 ps worse.
- A setup margin at the clock tree makes things worse. With 40 ps the repair gives up at
  -26.7 ps after one round (run 1), and the result is 19 ps worse at global route. That run
  also gave a flop a clock slew of 64.1 ps, over the limit.
- Smaller leaf clusters (run 3) gain 14 ps of WNS and 131 hold cells at global route, but the
  flops' clocks spread over 67 ps at the slow corner and a port register stands 30.2 ps from
  the mean, over the 30 ps that sign-off allows. Larger clusters (run 5) left 141 clock
  buffers, missed setup by 10.9 ps already at the tree and spread the SRAM clocks from 37 ps
  before the mean to 75 ps after it.
- Leaf clusters of 16 sinks with no limit on their span (run 6) give the best setup at global
  route, -12.9 ps with a TNS of -368 ps, with hold met by 1,147 cells and the port registers
  within 15.4 ps. Its largest clock pin slew is 60.1 ps, at a flop of ``line_set``, which
  stands at the limit. Runs 3 and 6 differ only in the clusters' span and end 21 ps apart.
- Aiming the leaves of run 6 at 30 ps (run 7) brought the slew down to 54.5 ps, but the repair
  at the tree stopped at -12.0 ps and global route ended at -58.6 ps. Between trees of nearly
  the same structure the result at global route moves by 40 ps or more, so no tree setting is
  kept yet. Run 0 remains the best run that keeps the clock inside every sign-off limit.

Next run
--------

- Hang the SRAM buffers on nets that drive flops. The hook's test for a leaf also takes a net
  whose clock pins are those of clock gates. Picking among the nets that clock flops would put
  all eight SRAMs one cell after a leaf, as in the quadrant.
- Give the placement and the tree a signal wire estimate closer to what global routing gives in
  this column, so that the repair at the tree sees the 40 to 50 ps that routing adds. The
  vertical layers carry most of the wire, and the estimate leaves out the vias. Runs 0, 3, 6
  and 7 closed or nearly closed at the tree and then lost 14 to 51 ps at global route, and that
  loss sets the result more than any tree setting.
- Shorten the enable logic of the ``u_tap_address`` clock gates. Its 24 cells must meet a gate
  clocked 120 ps early with 117 ps of setup. An enable computed a cycle earlier and held in a
  register would leave the gate only a short path to meet.
- Spread the logic that crosses the lower end of the SRAM stack, where the column is 18 um
  wide west of the macros. A lower placement density in that band would ease the overflow
  before detailed routing.
