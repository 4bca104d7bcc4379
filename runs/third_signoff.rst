SRAM clocks, the top's power grid and third sign-off
====================================================

These runs closed the two misses of the second sign-off: the skew across the hierarchy
(108.1 ps) and the top's static IR drop (4.10% on VDD and 6.72% on VSS). The RTL is unchanged
since freeze. The flow ran with eight threads for the quadrant and four for the other levels.

SRAM clocks
-----------

Each SRAM's clock pin is taken off the tree for the build and then hung on a buffer of its
own. The buffer was fed from the nearest ungated leaf net. The final clock reports of the
second sign-off showed what that gave::

   tl1_quadrant  slow: mean 237.0 ps, flops 225.5 to 254.6 ps
   g_bank[3].u_bank.u_sram.u_sram_low/clk slow +47.4 fast +25.1

Every quadrant SRAM stood 32 to 47 ps after the mean of its flops, since the nearest leaf net
lay 22 to 47 um away and the buffer came one cell after it. In the address/tag partition one
tag SRAM was clocked 8 ps before its earliest register. Together these set the spread across
the hierarchy.

The repair hook now tries the buffer on the four nearest ungated leaf nets and on the nets that
feed their buffers, estimates the SRAM's arrival for each, and keeps the one nearest the mean
arrival of the level's flops (commit 0c8ea5d). Most quadrant SRAMs moved to a net one level up
the tree.

.. list-table::
   :header-rows: 1

   * - level
     - SRAMs against the flops' mean, before
     - after
     - flow setup / hold, after
   * - ``tl1_quadrant``
     - +31.7 to +47.4 ps
     - -25.9 to 0.0 ps (flops 227.0 to 260.5 ps)
     - +38.2 / +15.3 ps
   * - ``tl1_addr_tag``
     - one SRAM before every register
     - -18.7 to +31.9 ps (flops 273.8 to 321.1 ps)
     - +23.6 / +10.1 ps

Both partitions were signed off again on these layouts (whole runs with ``--record``, files of
commit 0c8ea5d):

.. list-table::
   :header-rows: 1

   * - figure
     - ``tl1_quadrant``
     - ``tl1_addr_tag``
   * - verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 27 checks
   * - setup / hold slack
     - +42.0 / +14.8 ps
     - +18.1 / +9.9 ps
   * - static IR drop
     - 0.33%
     - 0.65%
   * - power
     - 50.4 mW (42.6 mW of it in SRAMs)
     - 40.0 mW (29.0 mW in SRAMs)
   * - port registers from the mean, clock skew
     - 19.7 ps, 33.0 ps
     - 19.8 ps, 46.4 ps
   * - utilization as routed
     - 54.0%
     - 54.4%
   * - mutants, coverage
     - 27 of 30 and 18 of 20, 100% and 100%
     - 27 of 30 and 18 of 20, 100% and 100%

The address/tag partition's global routing ended with 4,767 tracks of overflow (5,013 before),
and detailed routing left no marker. Its setup slack at sign-off rose from +2.0 to +18.1 ps.

On the flat timing of the three sign-off outputs (``make check-hierarchy-skew``) the spread is
now 67.4 ps at SS and 59.0 ps at FF, against 100 ps::

   func SS: 29536 sinks, mean 505.5 ps, spread 67.4 ps
     earliest 465.9 ps at u_addr_tag/g_bank[3].u_tag_bank.g_way[1].u_way.u_sram/clk
     latest 533.3 ps at u_quadrant3/g_bank[1].u_bank.entry_data[0][37]$_DFFE_PP_/CLK
   hierarchy skew: spread 67.4 ps at SS, 59.0 ps at FF, worst 67.4 ps, limit 100 ps: PASS

The flat timing passes with setup +8.8 ps (func SS) and hold +9.9 ps (func FF), TNS 0 in all
four views.

The top's supply mesh
---------------------

The old mesh alternated the rails every 6.25 um on M8 and M9 with 1.6 um straps, which put one
VSS strap and two VDD straps under each 16 um pad, and M7 pairs every 10.752 um. Sign-off read
4.10% on VDD and 6.72% on VSS, worst at the middles of ``u_quadrant3`` and ``u_quadrant1``.

The currents that the analysis writes show how a partition's power enters the top. In the
first trial, 96% of ``u_quadrant3``'s current passed its M6 to M7 vias within 40 um of the
partition's middle::

   distance from the middle (um)  0-10  10-20  20-30  30-40  40-50  beyond
   current through V6 (mA)        20.1   20.2   14.0   15.2    1.2    1.5

So the drop is set by how well the top's grid spreads a partition's whole current from its
middle to the bumps. The quadrants' middles lie at x = 157.8 um, 2.2 um from a VDD bump column
and 22.8 um from the nearest VSS columns of the old bump map. M8 is the only top layer that
carries current east and west, and M7 and M9 carry it north and south.

Each trial was routed on the same partitions and read by ``signoff run --only ir``, with each
partition at the power of its own whole run. Trial A ran before the address/tag partition's
run had finished and is given for the quadrants alone, which the worst points belong to. C read
the same figures with and without the address/tag partition's power.

.. list-table::
   :header-rows: 1

   * - layout
     - M9 straps (1.96 um)
     - M8 straps (1.96 um)
     - M7 pairs
     - VDD bump columns
     - VDD
     - VSS
   * - second sign-off (commit 593f8e3, 1.6 um straps)
     - VDD and VSS in turn every 6.25 um
     - as M9
     - every 10.752 um
     - x = 10 + 50i
     - 4.10%
     - 6.72%
   * - A (quadrants only)
     - three under each pad of its rail, twelve a period
     - as M9
     - every 10.752 um
     - x = 10 + 50i
     - 3.83%
     - 4.83%
   * - C
     - as A
     - VDD and VSS in turn every 4.2 um
     - every 2.688 um
     - x = 10 + 50i
     - 1.55%
     - 2.85%
   * - D
     - as A
     - two VSS straps to one VDD strap
     - every 2.688 um
     - x = 10 + 50i
     - 1.94%
     - 2.41%
   * - F
     - as A
     - as C
     - every 2.688 um
     - x = 20 + 50i
     - 2.34%
     - 2.41%
   * - E
     - as A
     - as C
     - every 2.688 um, and every 1.344 um over the partitions
     - x = 20 + 50i
     - 2.23%
     - 1.97%
   * - final (commit 473a2d1)
     - as A
     - as C
     - as E
     - x = 18.75 + 50i
     - 2.10%
     - 2.06%

From A to C the denser M7 and the alternating M8 took VDD to 1.55%, but VSS stayed at 2.85%,
since its bumps lay 22.8 um from the quadrants' middles. Giving VSS two thirds of M8 (D)
traded 2.7 mV of VDD for 3.1 mV of VSS, so M8 alone cannot bring both under 2.2%. Moving the
bump map 10 um east (F) put both rails 12 to 13 um from the middles and read 2.34% and 2.41%.
A second M7 pair between the core grid's pairs over the partitions (E), where the top routes
about 28 mm of M7 wire in all, took them to 2.23% and 1.97%. The final map stands 1.25 um
further west, which brings the VDD column closer to the quadrants' middles, and the whole
sign-off run of the top reads 2.10% on VDD (14.7 mV) and 2.06% on VSS (14.4 mV) at 256 mW. The
margin is 0.10% of the supply, about 0.7 mV.

The trial layouts were built in scratch folders by the flow's own finish target on the same
settings, and only the final one by ``make``. Trials C and D ended detailed routing with 10
and 5 router markers, and were not taken further.

Global routing of the final top ended with 6 tracks of overflow (57 with the first trial's
grid), and the flow's last repair read setup +6.8 ps and hold +12.8 ps.

Sign-off without the partitions' power
--------------------------------------

The first trial was also read once while neither partition's whole run had written its output
folder. That run took no power for the partitions: its analysis reported a total of 14.5 mW,
the top's own cells, and the check passed at 0.70% and 0.72% with no note. The figures above
come only from runs made after both partitions' whole runs had finished, and a top sign-off is
made only after them.

Top sign-off
------------

The whole run of the top (commit 473a2d1, with ``--record``) started after both partitions'
runs had finished and took 2 h 26 min, most of it in DRC (224 windows) and the mutants. It ends
in SIGNOFF PASS::

   PASS  slack        36 of 36 items passed, 1660 s
   PASS  ir           2 of 2 items passed, 3197 s
   PASS  mutants      2 of 2 items passed, 6657 s
   PASS  drc          3 of 3 items passed, 8817 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PASS tl1_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - second sign-off (commit 593f8e3)
     - this run
   * - setup / hold, func
     - +27.4 / +11.9 ps
     - +5.7 ps (SS) / +12.7 ps (FF)
   * - static IR drop, VDD / VSS
     - 4.10% / 6.72%
     - 2.10% / 2.06%
   * - global route overflow
     - 47 tracks
     - 6 tracks
   * - port registers from the mean, clock skew
     - 26.7 ps, 49.8 ps
     - 23.5 ps, 39.1 ps
   * - power
     - 255.8 mW
     - 256.0 mW
   * - mutants
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

Setup is lower than at the second sign-off. The worst path runs from ``texel_out_ready``
through the skid buffer's select into the clock gates of the output slots (+5.7 ps).

DRC took 8,817 s against 7,847 s at the second sign-off. The new mesh has many more vias
between M6 and M9, which is the likely cause; it was not measured. The three surviving mutants
of the top (28, 93 and 109) are those listed in the run record *Mutants*.
