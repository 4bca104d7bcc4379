Runs
====

Each row is a run of the physical flow at 1,000 ps, read from the placed database
(``3_place``) unless the stage says otherwise. Setup figures are at the slow corner, hold at
the fast corner with ideal clocks, before any hold repair. Functional figures hold ``scan_en``
low. The flow constraints leave it free, and their figure is given where it is worse.
Overflow is the placer's final overflow, and congestion the share of the routing target that
the busiest 5% of the die reaches at global placement (horizontal / vertical). Utilization
counts cells, taps and macros over the core, by ``scripts/check_floorplan.py``.

Figures for ``tl1_top`` rest on abstracts of the placed partitions and are estimates. The commit
column names the commit whose files made the run; ``uncommitted`` marks trial runs on files that
changed before they were committed.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - congestion
     - utilization
     - area (um2)
   * - :doc:`quadrant_first`
     - uncommitted
     - ``tl1_quadrant``, trial netlist
     - placed
     - -64.2 (flow -81.4)
     - -3,119
     - 0.2
     - 0.099
     - 0.60 / 0.63
     - 53%
     - 8,930
   * - :doc:`quadrant_first`
     - uncommitted
     - ``tl1_quadrant``, 12,418 cells
     - placed
     - -70.4 (flow -74.6)
     - -2,685
     - 4.1
     - 0.099
     - 0.60 / 0.77
     - 50.6%
     - 8,550
   * - :doc:`quadrant_first`
     - uncommitted
     - same, chains ending at the ports
     - placed
     - -61.2 (flow -74.7)
     - -2,624
     - -2.7
     - 0.099
     - 0.60 / 0.77
     - 50.6%
     - 8,550
   * - :doc:`quadrant_first`
     - uncommitted
     - ``tl1_quadrant``, 13,734 cells
     - placed
     - -59.1 (flow -66.1)
     - -3,175
     - -6.6
     - 0.100
     - 0.63 / 0.75
     - 51.5%
     - 8,707
   * - :doc:`quadrant_first`
     - uncommitted
     - same
     - clock tree, with repair
     - flow -43.6
     - flow -56,008
     - -42.3
     -
     -
     -
     -
   * - :doc:`addr_tag_density`
     - uncommitted
     - ``tl1_addr_tag``, 23,572 cells, density 0.60
     - placed
     - -238.5
     - -105,828
     - -9.5
     - 0.099
     - 0.62 / 1.04
     - 49.5%
     - 4,628
   * - :doc:`addr_tag_density`
     - uncommitted
     - same, density 0.70
     - placed
     - -215.4
     - -87,076
     - -10.3
     - 0.099
     - 0.68 / 1.07
     - 49.2%
     - 4,598
   * - :doc:`top_channels`
     - uncommitted
     - ``tl1_top``, 16,482 cells, die 311 x 338
     - placed
     - -494.2
     - -310,570
     - -9.5
     - 0.100
     - 1.22 / 1.18
     -
     - 85,259
   * - :doc:`top_channels`
     - uncommitted
     - same, soft channels, die 320 x 336
     - placed
     - -895.1
     - -190,744
     - -9.8
     - 0.099
     - 1.04 / 1.25
     -
     - 85,249
   * - :doc:`top_timing`
     - uncommitted
     - ``tl1_top``, late count of finished quads, paired gather
     - placed
     - -714.0 (flow -766.1)
     - -67,470
     - -9.7
     - 0.117
     - 1.02 / 1.21
     -
     - 85,139
   * - :doc:`top_timing`
     - uncommitted
     - same, fences, two-cycle fill word, repair after placement, gather pairs kept
     - placed
     - 29.7
     - 0
     - -9.8
     - 0.076
     - 1.14 / 1.25
     -
     - 84,813
   * - :doc:`top_timing`
     - 802c090
     - ``tl1_top``, 17,376 cells, on abstracts of the current partitions
     - placed
     - 69.6
     - 0
     - -9.7
     - 0.099
     - 1.27 / 1.37
     -
     - 84,813
   * - :doc:`quadrant_first`
     - 5177d3a
     - ``tl1_quadrant``, 14,353 cells, request inputs at 350 ps
     - placed
     - 54.5
     - 0
     - -4.4
     -
     -
     - 51.6%
     - 8,725
   * - :doc:`addr_tag_timing`
     - 60c6ce1
     - ``tl1_addr_tag``, 24,881 cells, stages 2 to 4 shortened
     - placed
     - -90.6 (functional -93.2)
     - -34,007
     -
     -
     -
     - 52%
     -
   * - :doc:`addr_tag_timing`
     - b3e570b
     - ``tl1_addr_tag``, 25,574 cells, room and head choice per line
     - placed
     - -64.6
     - -6,751
     -
     -
     -
     - 53%
     -
   * - :doc:`addr_tag_timing`
     - a030f57
     - ``tl1_addr_tag``, 25,289 cells, low-bit line compares, split word merge fan-out
     - placed
     - -46.4
     - -2,590
     -
     -
     -
     - 53%
     -
   * - :doc:`top_timing`
     - f3c43be
     - ``tl1_top``, 17,376 cells, on abstracts of the partitions at this commit
     - placed
     - 71.1
     - 0
     - -9.8
     - 0.077
     -
     -
     - 84,831
   * - :doc:`quadrant_first`
     - f3c43be
     - ``tl1_quadrant``, 14,353 cells, in ``make test``
     - placed
     - 71.5
     - 0
     - -5.4
     -
     -
     - 51.5%
     -
   * - :doc:`quadrant_cts`
     - 3ab262a
     - ``tl1_quadrant``, 14,353 cells, SRAM clock pins on the nearest ungated leaf net
     - clock tree
     - 41.0
     - 0
     - -4.4 after 3,669 hold cells, at the limit
     -
     -
     - 53.6%
     -
   * - :doc:`quadrant_cts`
     - uncommitted
     - ``tl1_quadrant``, 14,353 cells, a buffer at each SRAM clock pin
     - global route
     - 16.6
     - 0
     - 11.6 after 2,290 hold cells
     - 0
     -
     - 52.9%
     -
   * - :doc:`quadrant_cts`
     - uncommitted
     - ``tl1_quadrant``, 14,353 cells, HB delay cells for hold at the tree
     - global route
     - 33.5
     - 0
     - 11.0 after 1,584 hold cells
     - 0
     -
     - 52.3%
     - 8,818
   * - :doc:`quadrant_signoff`
     - uncommitted
     - ``tl1_quadrant``, 14,353 cells, routed, whole sign-off
     - final
     - 54.0
     - 0
     - 4.4 at FF, sign-off
     -
     -
     - 52.2%
     - 8,818
   * - :doc:`addr_tag_cts`
     - uncommitted
     - ``tl1_addr_tag``, 27,887 cells, the quadrant's clock tree hooks
     - clock tree
     - 3.7
     - 0
     - 10.0 after 730 hold cells
     -
     -
     - 55.8%
     -
   * - :doc:`addr_tag_cts`
     - uncommitted
     - same
     - global route
     - -47.6
     - -4,712
     - 10.1 after 1,224 hold cells
     - 1,419 tracks
     -
     - 56.3%
     - 5,237
   * - :doc:`addr_tag_cts`
     - uncommitted
     - same, leaf clusters of 16 sinks and 20 um, a port register 30.2 ps from the mean
     - global route
     - -33.7
     - -4,344
     - 9.0 after 1,093 hold cells
     - 1,525 tracks
     -
     - 56.1%
     - 5,221
   * - :doc:`addr_tag_cts`
     - uncommitted
     - same, leaf clusters of 16 sinks, a clock pin slew of 60.1 ps
     - global route
     - -12.9
     - -368
     - 10.4 after 1,147 hold cells
     - 1,612 tracks
     -
     - 56.6%
     - 5,266

Routed runs
-----------

Each row is a run through detailed routing. Setup is at the slow corner and hold at the fast
corner, as the flow's last repair reports them, and the sign-off figures follow where a whole
sign-off run read the layout. Overflow is the global router's at its end, and markers are the
detailed router's. Area is the die.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - setup / hold (ps)
     - TNS (ps)
     - overflow (tracks)
     - markers
     - area (um2)
   * - :doc:`quadrant_signoff`
     - c7052fa
     - ``tl1_quadrant``, 232.2 um wide
     - +54.0 / +4.4 (sign-off)
     - 0
     - 0
     - 0 (3 uncounted)
     - 17,554
   * - :doc:`quadrant_route2`
     - 9725bcd
     - ``tl1_quadrant``
     - +42.2 / +14.9 (sign-off)
     - 0
     - 0
     - 0 (3 uncounted)
     - 17,554
   * - :doc:`addr_tag_route`
     - e8e8d6d
     - ``tl1_addr_tag``, 34.56 um wide
     - +33.9 / +12.2
     - 0
     - 1,867
     - 0
     - 10,053
   * - :doc:`top_route`
     - 9725bcd
     - ``tl1_top``, 320.256 um wide
     - +7.5 / +11.5
     - 0
     - 43
     - 0
     - 110,496
   * - :doc:`freeze_signoff`
     - uncommitted
     - ``tl1_quadrant``, 225.774 um wide, pair gap 16.416 um
     - +37.5 / +15.5
     - 0
     - 6
     - 3 M4 spacing
     - 17,069
   * - :doc:`freeze_signoff`
     - aca6abe
     - ``tl1_quadrant``, pair gap 16.362 um
     - +37.5 / +15.5, sign-off +37.4 / +14.9, SIGNOFF PASS
     - 0
     - 6
     - 0
     - 17,069
   * - :doc:`freeze_signoff`
     - uncommitted
     - ``tl1_addr_tag``, 34.884 um wide, M5 straps every 2.7 um
     - +31.0 / +10.0, sign-off IR drop 0.87%
     - 0
     - 3,506
     - 0
     - 10,147
   * - :doc:`freeze_signoff`
     - uncommitted
     - same, M5 straps 0.216 um wide
     - stopped at global routing
     -
     - 7,805
     -
     - 10,147
   * - :doc:`freeze_signoff`
     - aca6abe
     - ``tl1_addr_tag``, M5 and M6 straps every 2.7 um
     - +9.2 / +10.2, sign-off -3.9 / +10.2
     - sign-off -10.1
     - 5,013
     - 0
     - 10,147
   * - :doc:`freeze_signoff`
     - e13490e
     - same, constraints read again before the last repair
     - +6.7 / +10.2
     - 0
     - 5,013
     - 0
     - 10,147
   * - :doc:`freeze_signoff`
     - d5df984
     - same, 15 ps of setup margin in the last repair
     - +13.7 / +10.2, sign-off +2.0 / +10.2, SIGNOFF PASS
     - 0
     - 5,013
     - 0
     - 10,147
   * - :doc:`freeze_signoff`
     - 4532fa0
     - ``tl1_top``, 313.83 um wide, buffers on inputs that meet logic
     - +5.9 / +11.3 (scan_en into pclk -27.4)
     - 0
     - 41
     - 0
     - 108,279
   * - :doc:`freeze_signoff`
     - e13490e
     - same, buffers on inputs that meet registers
     - +5.9 / +7.7
     - 0
     - 42
     - 0
     - 108,279
   * - :doc:`freeze_signoff`
     - d5df984
     - same, on the address/tag views of that commit
     - +9.3 / +11.8
     - 0
     - 47
     - 0
     - 108,279
   * - :doc:`freeze_signoff`
     - 593f8e3
     - same, a buffer on every input
     - +33.7 / +12.0, sign-off +27.4 / +11.9, SIGNOFF FAIL on IR drop
     - 0
     - 47
     - 0
     - 108,279

   * - :doc:`third_signoff`
     - 0c8ea5d
     - ``tl1_quadrant``, SRAM clock buffers on the net nearest the flops' mean
     - +38.2 / +15.3, sign-off +42.0 / +14.8, SIGNOFF PASS
     - 0
     - 6
     - 0
     - 17,069
   * - :doc:`third_signoff`
     - 0c8ea5d
     - ``tl1_addr_tag``, the same
     - +23.6 / +10.1, sign-off +18.1 / +9.9, SIGNOFF PASS
     - 0
     - 4,767
     - 0
     - 10,147
   * - :doc:`third_signoff`
     - uncommitted
     - ``tl1_top``, grid A: three straps a pad on M8 and M9, M7 every 10.752 um
     - +8.2 / +6.1, IR drop 3.83% / 4.83% (quadrants only)
     - 0
     - 57
     - not kept
     - 108,278
   * - :doc:`third_signoff`
     - uncommitted
     - ``tl1_top``, grid C: M8 alternating, M7 every 2.688 um
     - +32.2 / +12.3, IR drop 1.55% / 2.85%
     - 0
     - 70
     - 10
     - 108,278
   * - :doc:`third_signoff`
     - uncommitted
     - ``tl1_top``, grid D: M8 two VSS straps to one VDD
     - +6.6 / +10.1, IR drop 1.94% / 2.41%
     - 0
     - 49
     - 5
     - 108,278
   * - :doc:`third_signoff`
     - uncommitted
     - ``tl1_top``, grid F: C with the bump map 10 um east
     - +24.7 / +12.3, IR drop 2.34% / 2.41%
     - 0
     - 70
     - 0
     - 108,278
   * - :doc:`third_signoff`
     - uncommitted
     - ``tl1_top``, grid E: F with a second M7 pair over the partitions
     - +6.7 / +12.8, IR drop 2.23% / 1.97%
     - 0
     - 6
     - 0
     - 108,278
   * - :doc:`third_signoff`
     - 473a2d1
     - ``tl1_top``, E with the bump map 1.25 um west
     - +6.8 / +12.8, sign-off +5.7 / +12.7, IR drop 2.10% / 2.06%, SIGNOFF PASS
     - 0
     - 6
     - 0
     - 108,278
   * - :doc:`eco_revision`
     - a619188
     - ``tl1_top`` ECO revision, quad in on the north edge, budgets 500 and 550 ps
     - -10.9 / +2.7, sign-off +5.2 / +1.1, partial sign-off
     - 0
     - not rerun
     - 0
     - 108,278
   * - :doc:`eco_revision`
     - 72e3de0
     - ``tl1_top`` ECO revision, 10 ps of hold on every quad-in input
     - -10.9 / +10.0, sign-off +5.1 / +7.7, flat timing +6.5 / +5.9
     - 0
     - not rerun
     - 0
     - 108,278
   * - :doc:`release_1_0`
     - 72e3de0
     - every level, base revision, fresh clone, ``make release``
     - quadrant +42.0 / +14.8, address/tag +18.1 / +9.9, top +5.7 / +12.7, SIGNOFF PASS at each
     - 0
     - 0
     - 0
     - 17,069, 10,147, 108,279
   * - :doc:`release_1_0`
     - a54f11a
     - ``tl1_top`` ECO revision, same clone, release bars
     - +5.1 / +7.7, flat timing +6.5 / +5.9, SIGNOFF PASS
     - 0
     - 0
     - 0
     - 108,279
   * - :doc:`release_1_0_1`
     - b4d40ae
     - every level and both revisions, fresh clone, one ``make release`` (2 h 47 min)
     - quadrant +42.0 / +14.8, address/tag +18.1 / +9.9, top +5.7 / +12.7, ECO revision +5.1 /
       +7.7, flat timing +8.8 / +9.9 and +6.5 / +5.9, SIGNOFF PASS at each
     - 0
     - 0
     - 0
     - 17,069, 10,147, 108,279
   * - :doc:`area_recovery`
     - uncommitted
     - ``tl1_top``, try A: no crosstalk buffers, no hold padding, quad-in gates early
     - +13.5 / +10.1, sign-off +14.7 / +8.6 (partial run)
     - 0
     - not read
     - 0
     - 108,279
   * - :doc:`area_recovery`
     - uncommitted
     - ``tl1_top``, try D: and scan chains in order by clock leaf
     - +5.6 / +10.2
     - 0
     - not read
     - 0
     - 108,279
   * - :doc:`area_recovery`
     - d30d9e7
     - ``tl1_top``, 12 ps routed setup margin, clock gates in LVT; 26,999 cells, 4,150.3 um2
     - +12.5 / +10.1, sign-off +22.3 / +8.5 (partial run)
     - 0
     - not read
     - 0
     - 108,279
   * - :doc:`area_recovery`
     - 3acb763
     - ``tl1_top`` ECO revision on that base, 152 cells added and 134 moved
     - +12.9 / +10.2, sign-off +13.3 / +8.5 (partial run)
     - 0
     - not read
     - 0
     - 108,279
   * - :doc:`release_1_1`
     - dc421d8
     - every level and both revisions, fresh clone beside the lock, one ``make release`` (2 h 57 min)
     - quadrant +42.0 / +14.8, address/tag +18.1 / +9.9, top +22.3 / +8.5, ECO revision +13.3 /
       +8.5, flat timing +19.9 / +8.5 and +5.4 / +8.5, SIGNOFF PASS at each
     - 0
     - 0
     - 0
     - 17,069, 10,147, 108,279
   * - :doc:`partition_recovery`
     - fea1619
     - ``tl1_quadrant``, scan chains in order by clock leaf after the tree, hold repaired only
       where it misses; 16,773 cells, 755 hold buffers
     - +48.6 / +7.1, SIGNOFF PASS (29 checks)
     - 0
     - 0
     - 0
     - 17,069
   * - :doc:`partition_recovery`
     - fea1619
     - ``tl1_addr_tag``, the same and a new supply grid, density 0.60; 28,405 cells, 269 hold
       buffers
     - +24.9 / +9.7, every check passed but the record of its changed figures
     - 0
     - 1,162
     - 0
     - 10,147
   * - :doc:`partition_recovery`
     - uncommitted
     - ``tl1_addr_tag`` to global route, soft blockage at 25% over y 118 to 131 um, and over
       y 118 to 141 um
     - not read
     - not read
     - 810 and 1,713
     - not routed
     - 10,147
   * - :doc:`partition_recovery`
     - uncommitted
     - ``tl1_addr_tag`` to global route on fea1619's flow with release 1.1's grid and density
       0.70, for the picture
     - not read
     - not read
     - 4,736
     - not routed
     - 10,147
   * - :doc:`partition_recovery`
     - 8710039
     - ``tl1_top`` on the new partition views, 28,064 cells
     - +15.0 / +4.0, every check passed but levels and record (the address/tag run had not
       passed yet)
     - 0
     - 2
     - 0
     - 108,279
   * - :doc:`partition_recovery`
     - 8710039
     - ``tl1_top`` ECO revision on that base, 160 cells added and 151 moved
     - hold +0.6 (slack check of a run stopped before its end)
     - 0
     - not read
     - not read
     - 108,279
   * - :doc:`partition_recovery`
     - 1627859
     - ``tl1_top``, routed repair keeps 15 ps of hold; 28,039 cells
     - +19.4 / +4.9, SIGNOFF PASS (30 checks); flat timing +17.4 / +7.0
     - 0
     - 2
     - 0
     - 108,279
   * - :doc:`partition_recovery`
     - 1627859
     - ``tl1_top`` ECO revision on that base, 185 cells added and 157 moved
     - +23.1 / +3.0, SIGNOFF PASS (30 checks); flat timing +21.4 / +5.7
     - 0
     - not read
     - 0
     - 108,279
   * - :doc:`stale_fill`
     - 41041ed
     - ``tl1_quadrant``, rebuilt unchanged on the new RTL commit
     - +48.6 / +7.1, SIGNOFF PASS (29 checks)
     - 0
     - 0
     - 0
     - 17,069
   * - :doc:`stale_fill`
     - 41041ed
     - ``tl1_addr_tag``, rebuilt unchanged
     - +24.9 / +9.7, SIGNOFF PASS (29 checks)
     - 0
     - 1,162
     - 0
     - 10,147
   * - :doc:`stale_fill`
     - 41041ed
     - ``tl1_top`` with ``STATUS.STALE_FILL`` in the APB domain; 26,836 cells
     - -46.8 (flow, ``texel_out_ready`` at 550 ps); sign-off slack check failed at -18.9 / +9.6
     - not read
     - not read
     - 0
     - 108,279
   * - :doc:`stale_fill`
     - 7d4e09d
     - ``tl1_top``, second routed repair at 450 ps on ``texel_out_ready``; 26,836 cells
     - +15.3 / +9.6, SIGNOFF PASS (30 checks); flat timing -3.0 / +7.6, failed
     - 0
     - not read
     - 0
     - 108,279
   * - :doc:`stale_fill`
     - 7d4e09d
     - ``tl1_top`` ECO revision on that base
     - +14.1 / +7.3, SIGNOFF PASS (30 checks); flat timing not run
     - 0
     - not read
     - 0
     - 108,279
   * - :doc:`stale_fill`
     - ef246a3
     - ``tl1_top``, 420 ps on quad in for layout
     - +25.5 / +10.7, clocks check failed (port skew 51.7 ps at SS); flat timing +25.9 / +4.0
     - 0
     - 3
     - 0
     - 108,279
   * - :doc:`stale_fill`
     - ef246a3
     - ``tl1_top`` ECO revision on that base
     - +18.8 / +7.4, clocks check failed (the same registers); flat timing +25.8 / +2.4
     - 0
     - not read
     - 0
     - 108,279
   * - :doc:`stale_fill`
     - 4f3cbca
     - ``tl1_top``, port register gates kept within 40 ps of the mean; 27,400 cells, 3,094 hold
       buffers
     - +23.0 / +12.5, SIGNOFF PASS (30 checks); flat timing +23.0 / +7.2
     - 0
     - 3
     - 0
     - 108,279
   * - :doc:`stale_fill`
     - 4f3cbca
     - ``tl1_top`` ECO revision on that base, 221 cells added and 148 moved
     - +13.5 / +10.6, SIGNOFF PASS (30 checks); flat timing +4.0 / +6.4
     - 0
     - not read
     - 0
     - 108,279

Pictures: ``tl1_quadrant_place.png`` and ``tl1_addr_tag_place.png`` (the placed partitions, pictures
committed with d8a42b4), ``tl1_top_place.png`` (the placed top of main, commit 4f3cbca) and ``tl1_top_eco.png`` (the routed ECO revision of release 1.1, commit dc421d8), with
the placer's estimate of routing demand at the top in ``top_timing_congestion.png`` (802c090), and
the global router's demand in the quadrant in ``quadrant_cts_congestion.png`` (an uncommitted trial
of the clock tree record), and the address/tag partition's global-route overflow before and after
its new grid in ``tl1_addr_tag_overflow.png`` (``make overflow-image``, two runs of the record
*Recovery of the partitions* joined side by side).
