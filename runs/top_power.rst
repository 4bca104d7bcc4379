Top power grid
==============

These runs set the top's M7, M8 and M9 straps from the bump map in the specification (section
Power grid and IR drop) and estimate the top's static IR drop. All drops here are estimates on
the placed top, with the partitions as abstracts. The check that counts is sign-off's ``ir`` on
the routed top.

Method
------

The runs use the floorplan with the 15 um strip under quadrant 0 (die 320.256 x 345.024 um). We
copied a placed top of that floorplan to a scratch area and ran the grid step of the floorplan
again through ``FLOW_WORK_tl1_top``. For the drop, a session read the placed database
(``3_place``), removed its grid (``pdngen -ripup``), built the new one from the top's grid script
and ran ``check_power_grid`` and ``analyze_power_grid`` on each net, fed at the points of the
bump map as voltage sources of 1.6 um. The supply is 0.7 V.

- Resistances are the platform's for M1 to M7 and the vias. M8 and M9 have none in the
  platform, so they were given 0.01 kohm/um at their minimum width of 0.04 um, which is 0.4 ohm
  a square and the value that sign-off takes. The extraction rules' 8.4e-3 and 8.9e-3 kohm/um
  (0.34 and 0.36 ohm a square) were also run.
- Each instance was given its power directly, without a simulated activity. The SRAMs take the
  specification's 2.5 mW and 0.8 mW each, and 83.6 mW of standard-cell power is shared by cell
  area. The areas are the quadrant's at its sign-off (3,130 um2), the address/tag partition's
  after global route (4,535 um2, run record Address/tag, clock tree) and the top's own placed
  cells (27,346 cells, 4,138 um2).
- A second case gives each quadrant the 50.4 mW that its own sign-off measured, 242 mW in all.

.. list-table::
   :header-rows: 1

   * - instance
     - power (mW)
   * - each quadrant
     - 32.4 (20.0 in SRAMs), or 50.4
   * - address/tag partition
     - 24.3 (6.4 in SRAMs)
   * - the top's own cells
     - 16.3
   * - die
     - 170.0, or 242.2

Choice of straps
----------------

M7 blocking is the share of the die's 5,003 M7 tracks whose wire would come closer to a strap
than the wide-metal spacing of 0.072 um. Drops are VDD / VSS.

.. list-table::
   :header-rows: 1

   * - grid
     - M7 tracks blocked
     - drop at 170 mW
     - drop at 242 mW
   * - before: M7 0.544 um pairs 0.48 um apart at 10.8 um off the tracks, M8 and M9 pairs
       at 21.6 um
     - 13.2%
     - 1.35% / 1.34%
     - 2.05% / 1.77%
   * - M8 and M9 pairs at 25 um, one pair centred on each bump column and row
     - 10.2%
     - 1.27% / 1.38%
     -
   * - M8 and M9 at 12.5 um a rail, the two straps a pad on VSS
     - 10.2%
     - 0.86% / 0.67%
     - 1.33% / 0.68%
   * - M8 and M9 as chosen, M7 as before
     - 13.2%
     - 0.55% / 1.21%
     - 0.75% / 1.26%
   * - M8 and M9 as chosen, M7 0.544 um pairs on the tracks at 10.752 um
     - 12.6%
     - 0.57% / 0.96%
     - 0.74% / 1.00%
   * - chosen: M7 0.416 um pairs on the tracks at 10.752 um
     - 10.2%
     - 0.62% / 1.00%
     - 0.80% / 1.05%
   * - M7 0.288 um pairs at 10.752 um
     - 7.8%
     - 0.68% / 1.35%
     - 0.87% / 1.40%
   * - M7 0.544 um pairs at 21.504 um
     - 6.3%
     - 0.77% / 1.36%
     - 1.18% / 1.58%

The grid before had M9 straps of a rail 21.6 um apart, so 35 of the 91 pads cover no strap of
their rail wholly. For its row, each pad fed every strap of its rail that lies even partly under
it, which is more than a pad can do.

- The two straps a pad went to VDD. On VSS they gave the lower drop at 170 mW, but VDD then read
  1.33% at 242 mW, at quadrant 3, whose north edge is 33 um beyond the last VDD bump row.
- We chose 0.416 um M7 straps. Against 0.544 um on the tracks they free 120 more M7 tracks for
  0.04% more VSS drop, and against the grid before 150. The 0.288 um straps, or 0.544 um at twice
  the pitch, would free 120 to 195 more tracks for 0.35 to 0.36% more VSS drop. Sparser M7 straps would
  also feed each partition's M6 pins at fewer points, and the drop along those pins between
  feeds is seen at neither level.
- The first trials ran on the earlier floorplan (die 336.384 um tall, bump rows from y = 18 um)
  and put the M7 choices in the same order.

Results
-------

.. list-table::
   :header-rows: 1

   * - case
     - VDD drop
     - VSS drop
   * - 170 mW, M8 and M9 at 0.4 ohm a square
     - 0.62% (4.34 mV)
     - 1.00% (6.99 mV)
   * - 170 mW, M8 and M9 at the extraction rules' values
     - 0.59% (4.12 mV)
     - 0.90% (6.31 mV)
   * - 170 mW, one point a bump
     - 1.30% (9.12 mV)
     - 1.21% (8.49 mV)
   * - 242 mW, quadrants at 50.4 mW
     - 0.80% (5.63 mV)
     - 1.05% (7.34 mV)

- The grid is connected on both nets (``check_power_grid``), on the floorplan database that
  the grid step wrote and on the placed database with the new grid.
- The worst VSS drop is at the address/tag partition (6.99 mV), which has one column of VSS
  bumps over its east edge. Among the top's own cells the worst is 6.25 mV, in the north-west
  corner above the column. The worst VDD drop is at the address/tag partition at 170 mW and at
  quadrant 3 at 242 mW.
- The quadrant's own sign-off measures 50.4 mW, 42.6 mW of it in its SRAMs by their Liberty
  (5.3 mW each against the 2.5 mW assumed). Sign-off's ``ir`` at the top takes each partition's
  power from its own run, so the last row is the nearer estimate.
- The grid's metal and cuts from M6 to M9 were written to GDS and checked with the kit's KLayout
  deck. Only the stock rules V6.M7.AUX.2 and V7.M8.AUX.2 have markers, as in the grid before.
  The cut pitches (0.08 um from M6 to M7, the default from M7 to M8, 0.114 um from M8 to M9)
  keep V6 and V7 at 48 and 46 nm and V8 at 74 nm.
- A routed trial of the top on an interim version of this grid, with the same M7 straps and
  the same M8 and M9 widths and pitches at other offsets, ended with no router violations.
- 50 of the top's 512 M7 ports, all on the south edge, lie on tracks that an M7 strap blocks,
  against 69 before. The straps start 1.45 um from that edge, so these ports must leave M7
  there.
- Each solve took under 2 s a net, and the grid step under a second.

Feed points
-----------

The generator takes the bump map from its command line and the M9 straps from the top's grid
script, and writes 784 VDD and 336 VSS points (8 a strap under each pad). Given a DEF, it also
checks that each point lies on an M9 wire of its net.

- On the grid before (M9 at 21.6 um), it stopped with 35 of 91 bumps feeding nothing, listing
  each bump, and wrote no file.
- Against the DEF of a placed top built on the interim grid, with the M9 rails in the other
  order, it stopped with all 1,120 points off their nets' straps.
- Against the DEF with the new grid, every point lies on a strap of its net, and the points
  equal those of the committed fragment.
- The sign-off configuration reads the fragment when ``include`` lists it beside the limits
  file, and its ``[power]`` keys join those of the configuration. A fragment that set a key
  again or an unknown key was refused.
