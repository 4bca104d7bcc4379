Recovery of the partitions
==========================

Release 1.1 took most of the top's buffers out at their causes, but the partitions were still
those of release 1.0.1. The quadrant routed 2,419 hold buffers and the address/tag partition
1,086, and the chip carries four quadrants in each of its 128 copies. This record follows the
partitions' hold buffers to their causes and shows what each change took out. The RTL
(ca70e2c), the outlines, the pins and both abstracts' footprints are unchanged.

Hold buffers by cause
---------------------

``scripts/hold_causes.py`` (``make hold-causes``) follows each chain of hold buffers forward to
the pins that it feeds and back to the pin that drives it. A chain into scan inputs is a scan
step, a chain from a partition input into register D pins is a partition input, a chain into
SRAM pins is an SRAM input, and the rest is other. The script's total must equal the hold
buffers that ``make cell-kinds`` counts, and it fails on a truncated DEF.

.. list-table:: Routed hold buffers by cause, release 1.1 (dc421d8)
   :header-rows: 1

   * - level
     - scan steps
     - partition inputs to flop D
     - SRAM inputs
     - other
     - total
   * - ``tl1_quadrant``
     - 900
     - 737
     - 517
     - 265
     - 2,419
   * - ``tl1_addr_tag``
     - 603
     - 34
     - 37
     - 412
     - 1,086

Of the quadrant's chains that start at a port, 653 buffers start at ``fill_data``, 57 at
``req_mask`` and 43 at ``fill_slot``. In the address/tag partition 308 of the other class run
from the quad inputs' port buffers to stage 1 registers. The script's rules count two quadrant
chains that start at a repair buffer on a flop output as scan steps (4 buffers), and four
single buffers into an SRAM's ``ce_in`` as SRAM inputs.

The flow logs show three causes:

- The chains are stitched by place after global placement (``flow/scripts/scan_stitch.tcl``),
  before the tree exists, so a scan step can run between two gated leaves whose arrivals
  differ by up to 50 ps.
- The hold repair pads ends that already meet its margin. In the quadrant the repair after
  the tree put in 919 buffers, the stock repair at global route 879 for 345 ends whose worst
  missed the 10 ps margin by 4.8 ps, and the routed repair 621 for 20 ends. In the
  address/tag partition the three put in 531, 506 and 49.
- Every partition input has a minimum delay of 0 ps, so each partition pads its inputs for
  the whole hold check.

Fixes
-----

- The top's step that puts each chain in order by clock leaf after the tree moved into
  ``flow/scripts/scan_reorder.tcl``, which the partitions' step after the tree also runs ahead
  of their repair. The chains keep their ports, their first and last registers and their
  lengths.
- Every hold repair of every level now mends only the ends that miss its margin (tool settings
  in ``tools/``), and the stock repair at global route is skipped at every level, as it was at
  the top. The routed repair still repairs setup, hold and the electrical limits on extracted
  parasitics.
- Partition input minimum delays stay at 0 ps. The specification's rule allows a positive
  minimum only up to the launching register's clock-to-output delay at FF less the skew that
  the hierarchy skew check allows, which is 27 to 60 ps less 100 ps (specification, section
  Budgets between levels). In flat timing of release 1.1 at FF the quadrants' ``fill_data``
  inputs keep 65.5 ps of hold, so their padding is margin.

Before and after
----------------

.. list-table:: Cells by kind, routed
   :header-rows: 1

   * - kind
     - quadrant 1.1
     - quadrant now
     - address/tag 1.1
     - address/tag now
   * - logic
     - 9,084
     - 9,045
     - 19,921
     - 19,860
   * - flops
     - 4,695
     - 4,695
     - 4,710
     - 4,710
   * - clock gates and tree
     - 645
     - 645
     - 592
     - 567
   * - port buffers
     - 44
     - 44
     - 179
     - 179
   * - hold buffers
     - 2,419
     - 755
     - 1,086
     - 269
   * - repair buffers
     - 1,646
     - 1,589
     - 3,153
     - 2,820
   * - total
     - 18,533
     - 16,773
     - 29,641
     - 28,405

.. list-table:: Hold buffers by cause, routed, now
   :header-rows: 1

   * - level
     - scan steps
     - partition inputs to flop D
     - SRAM inputs
     - other
     - total
   * - ``tl1_quadrant``
     - 29
     - 414
     - 229
     - 83
     - 755
   * - ``tl1_addr_tag``
     - 38
     - 23
     - 6
     - 202
     - 269

The quadrant's hold buffers that remain sit mostly on ``fill_data`` (372), which the quadrant
still pads for its whole 0 ps minimum, and on the SRAM inputs, whose pins ask about 50 ps of
hold at every corner. The repair after the tree found 887 ends under its margin and put in 675
buffers, and the routed repair found 188 and put in 79, then one more for the last end. In the
address/tag partition the repair after the tree found 240 ends and put in 235 buffers, and the
routed repair found 34 and put in 34. Of its 202 other buffers, 166 run from the quad inputs'
port buffers to stage 1 registers, and 9 of the quad input chains start at ``quad_base``.

Sign-off after the changes, from whole runs of the working build at commit fea1619. The
quadrant passed every check. The address/tag partition passed every check but the record of
its changed figures, which were then recorded (8710039), and passed whole again:

.. list-table::
   :header-rows: 1

   * - level
     - release 1.1 setup / hold (ps)
     - now setup / hold (ps)
     - cell area 1.1 / now (um2)
   * - ``tl1_quadrant``
     - +42.0 / +14.8
     - +48.6 / +7.1
     - 3,191.66 / 3,071.06
   * - ``tl1_addr_tag``
     - +18.1 / +9.9
     - +24.9 / +9.7
     - 4,365.28 / 4,243.06

The quadrant's worst hold end is now ``fill_data[60]`` into its fill word register (7.1 ps at
FF), and its worst setup path ``fill_valid`` into a clock gate's enable (+48.6 ps at SS). The
address/tag partition's worst setup path runs from ``quad_pitch[3]`` into a stage 1 product
register (+24.9 ps), and its worst hold end is a scan step into a miss table register (+9.7 ps).
Static IR drop is 0.36% in the quadrant and 0.63% in the address/tag partition, and ``power_mw``
is 50.35 and 39.65 mW, against 50.35 and 39.97 mW in release 1.1.

The top and the ECO revision on the new partitions
--------------------------------------------------

An earlier layout of the ECO revision on a first new base started 27 ps late on
``texel_out_ready``'s way to the return stage's clock gates, where one ``AND2x4`` drove 17
enables along the east strip, and ended at -15.9 ps in sign-off, since its repair may only
resize cells. The base is now laid out against the revision's 550 ps on that input
(``constraints/tl1_top.flow.sdc``), and its sign-off still holds it to 450 ps.

On the final partitions the base top routed 28,064 cells, 1,065 more than in release 1.1. Its
hold buffers stayed at 2,614, and its repair buffers rose from 5,784 to 6,920, most of them on
the gather bits to the east slots (1,924 to 2,723) and inside the top (1,143 to 1,337)
(``make buffer-classes``). We have not separated how much of this comes from the budget on
``texel_out_ready`` and how much from the new partition views.

The whole sign-off of that base gave +15.0 ps of setup but only +4.0 ps of hold, from the
address/tag partition's ``line_slot[0]`` into the line port register at FF, and the ECO
revision's slack check read +0.6 ps on ``texel_out_ready`` into the skid register. The routed
repairs had read 10.3 and 10.2 ps on their own extraction, and they mend only ends under their
margin of 10 ps. Both repairs now keep 15 ps (``tools/top_route_repair.tcl``,
``tools/eco_repair.tcl``, d815209), and the ECO script lengthens quad-in hold buffers to 15 ps
(1627859). The routed repair of the base then put in 66 hold buffers for 64 ends, and the base
routed 28,039 cells. Whole sign-off runs of commit 1627859 then read:

.. code-block:: text

   SIGNOFF PASS tl1_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   setup/func/SS 0.019437 ns (at least 0), quad_in_valid to u_quad_in.head_q[150]$_DFF_P_/D
   hold/func/FF 0.004897 ns (at least 0), fill_data[696] to u_fill_port.data_q[696]$_DFF_P_/D
   SIGNOFF PASS tl1_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   setup/func/SS 0.023143 ns (at least 0), texel_out_ready to u_texel_out.g_out_slot[0].u_gate.u_icg/ENA
   hold/func/FF 0.002963 ns (at least 0), texel_out_ready to u_texel_out.skid_head_q$_DFFE_PP_/D

The line outputs now keep 16.8 ps at SS and over 6.8 ps at FF, but the base's fill inputs
(4.9 ps) and the ECO revision's ``texel_out_ready`` (3.0 ps) stay under the 5 ps bar, against
+8.5 ps at both in release 1.1. The ECO revision added 185 cells and moved 157 (1.2% of the
base's 28,039).

Sign-off's ``power_mw`` of the top counts each partition with its own run's power. The
quadrants are unchanged at 50.35 mW and the address/tag partition fell from 39.97 to 39.65 mW,
but the top's own cells rose from 13.11 to 13.59 mW with the repair buffers above, so the top
reads 254.64 mW and the ECO revision 254.67 mW, against 254.48 and 254.50 mW in release 1.1. The
full-load standard-cell power of the hierarchy (``make check-idle-power``) reads 53.204 mW
against 53.481 mW.

The fill inputs did not move. For ``fill_data[696]`` the layout's final report reads 15.8 ps of
hold at the fast corner, and sign-off 4.9 ps. Sign-off clocks the fill port register 14.1 ps
later (306.7 against 292.6 ps), on its gated branch, while the port's data arrives only 3.2 ps
later, from a reference register 4.9 ps later. Stage by stage, the two agree below the fill
port's clock gate, and sign-off is 13.9 ps later at the gate's output, most of it on two long
trunk nets of the tree (``clkbuf_leaf_1_clk`` 51.3 against 45.5 ps, ``clkbuf_5_1_0_clk`` 46.1
against 41.6 ps). The tree's trunk nets have a non-default rule of double spacing. Sign-off's
routing check notes that it holds such nets to the LEF's spacing. Whether its extraction also
ignores the wider spacing, which would explain the slower trunk, was not checked. A margin above 15 ps would pad every fill bit again, which the release 1.1
recovery took out, so the 5 ps bar on these inputs stays open.

Address/tag grid
----------------

The address/tag partition's global routing ended with 4,767 tracks of overflow in release 1.1,
all of it on the vertical layers (M3 2,758, M5 1,968, M6 27, the rest 14), and only at the height
of the SRAM stack, y 110 to 175 um, most of it at y 120 to 140 beside the lowest three SRAMs.
3,969 tracks of it lie in the logic column west of the stack, 255 over the SRAMs, 207 in the
keep-out ring and 295 east of the SRAMs. Over the stack the SRAMs block M1 to M4, so every
vertical route at that height has only M3 and M5 in the 17 um column west of the stack and M5
over the SRAMs. The router's capacity is 75% of the real tracks (the platform's layer
adjustment), and every overflowing edge still had free real tracks, so detailed routing
cleared it.

On one horizontal line at y 120 to 130 um the routes needed 924 tracks of M3 and M5, 108% of
what the router counts. The M5 straps every 2.7 um and their via stacks from M2 took about 172
real tracks on that line (13%): 55 M3 tracks under the vias, 68 M5 tracks in the west column
and about 50 M5 tracks over the SRAMs. Without any M5 strap the same line would stand at 93 to
95% of the router's capacity.

Sign-off feeds each tag SRAM's current (5.18 mA at 0.8 mW added to its Liberty power) into its
M4 supply bars at the macro's middle. With straps every 2.7 um the drop at the SRAMs split into
about 1.3 mV along the M4 bar, 1.6 mV in the two-cut M4 to M5 vias and 1.5 mV in the 0.12 um M5
strap and its via to M6. One 0.312 um pair straddling the SRAMs' middle, with five-cut vias,
estimates at 0.7 + 1.5 + 0.9 = 3.1 mV (0.44%), and sign-off's solver gave 0.42% on that grid
before the layout ran. The logic's own current is small, but the M1 and M2 rails (about 28
ohm/um) end at the keep-out beside the SRAM pins, where the clock buffers draw most. One pair
west of the stack gave 1.9%, so the logic gets two 0.12 um pairs, one 1 um from where the rails
end at the keep-out (x 17.0 um) and one at x 6.4 um, so that the open end at the west edge is
half the middle span. One strap of each net stays at the east core edge: without the VDD strap
there the edge cells dropped 0.93%, and the released VSS pins end at the outer edge of the VSS
strap that the 2.7 um grid put there. The M6 straps, which are the partition's supply pins,
are unchanged, and the final DEF's pin shapes and M6 wires equal release 1.1's.

.. list-table:: Address/tag grid trials, full layout runs on release 1.1's flow
   :header-rows: 1

   * - grid
     - overflow, total (M3 / M5)
     - IR drop, worst rail (sign-off)
     - DRC
   * - release 1.1, 0.12 um pairs every 2.7 um
     - 4,767 (2,758 / 1,968)
     - 0.649%
     - 0
   * - pairs at 4.7 and 17.0 um, SRAM pair
     - 1,486 (764 / 699)
     - 0.681%, but the VSS pins came out 36 nm short
     - 0
   * - and the VSS edge strap
     - 1,615 (851 / 734)
     - 0.749%
     - 0
   * - west pairs at 6.4 and 17.0 um
     - 1,940 (1,005 / 915)
     - 0.933%, over the 0.8% share
     - 0
   * - and the VDD edge strap (chosen)
     - 1,550 (814 / 717)
     - 0.604%
     - 0

Placement alone moves the overflow by about 300 tracks from run to run. The new grid takes out
about 85% of what the straps caused, but not the rest: the same placements routed with no M5
strap at all still overflowed by 974 to 1,451 tracks. That remainder is the routing demand of
the placement beside the lowest SRAMs, which no grid can give back.

Overflow left after the grid
----------------------------

Two more attempts followed the grid, each judged at global route.

- Placement density 0.60 in place of 0.70, so that the column's cells spread and leave more
  tracks between them. On the new grid the overflow fell from 1,690 to 1,162 tracks, and setup
  after routing came out 10 ps better, so 0.60 stays (``flow/tl1_addr_tag/config.mk``).
- A soft placement blockage over the mouth of the channel between the stack and the west
  edge, with a density cap of 25%, which is the usual cure where the placer fills a channel
  beside macros and global routing overflows at its mouth. Over the lowest two SRAMs (y 118 to
  131 um) it gave 810 tracks, and over the lowest three (y 118 to 141 um) 1,713. In a test
  session on the placed database the global placer kept the cap, and the detailed placer then
  left only 10% of the blockage's area in cells. With the larger blockage the overflow at y 120
  to 130 um rose from 865 to 1,211 tracks, so moving the cells out of the mouth did not take
  their wires out of it. The smaller one's gain lies within the 300 tracks that placement alone
  moves from run to run, so the blockage was not taken.

``make overflow-image OVERFLOW_WINDOW="90 200"`` draws the router's congestion report at y 90 to
200 um, with the SRAMs in grey. The picture below joins two of them side by side (``magick
+append``): on the left a scratch run of the flow at release 1.1's grid and density of 0.70
(4,736 tracks, against 4,767 in release 1.1), on the right the committed flow. Of its 1,162 tracks, 1,147 are vertical and
1,111 lie between y 120 and 140 um, beside the lowest three SRAMs: 916 in the channel west of the
keep-out and 144 in the keep-out next to the SRAM pins. Above y 140 um the same channel carries
every vertical route of the column past the stack without overflow, so the excess is not
through traffic. The nets named on the overflowed edges are local logic at the mouth, nets
from under the stack to the lowest SRAMs' pins and the write data, which runs along all eight
SRAMs' pin edges. The router reports that every overflowed edge still has free tracks,
and detailed routing ends with no violation.

.. image:: tl1_addr_tag_overflow.png

Lowering the router's layer adjustment on M3 and M5, from the platform's 25% to what the channel
really leaves, would make the report read less, but it changes the measure, not the routes,
so it was not done. The overflow stays open with 1,162 tracks as its best figure (the committed
flow at fea1619), in ``signoff/pending``.

Cells of the hierarchy
----------------------

The hierarchy now routes 123,536 cells (4 x 16,773 + 28,405 + 28,039), against 130,772 in
release 1.1, and places 116,462 (4 x 16,154 + 27,890 + 23,956), against 116,200 and the
specification's about 111,000. The placed excess is the top's, as in release 1.1.

What did not help
-----------------

- Keeping the stock repair at global route with the other two fixes: the quadrant then still
  routed 1,529 hold buffers, 852 of them from that repair.
- A soft placement blockage at the mouth of the address/tag channel (section Overflow left
  after the grid).
- A hold margin of 15 ps in the top's repairs for the fill inputs, whose sign-off hold stayed at
  4.9 ps (section The top and the ECO revision on the new partitions).

Not run
-------

No ``make release`` was made, since the address/tag overflow keeps release 1.2 waiting, and
``make check-timing-models`` and ``make handoff`` were not run on these layouts. The sign-off
runs above were made in the working build without the release bars. The verdicts were:

.. code-block:: text

   SIGNOFF PASS tl1_quadrant: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tl1_addr_tag: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tl1_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS tl1_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's and the ECO revision's runs recorded their figures (``--record``), so their record
check did not compare them.
