Quadrant, routed layout and first sign-off
==========================================

The quadrant was taken from its netlist through detailed routing, fill and the final report to
a GDS in one run of the physical flow, and the whole sign-off was then run once on that layout.
The run used the files of commit 734ce12, with the route and finish settings below added to
them before they were committed. The netlist is the one of the clock tree runs (14,353 cells
from ``make synth``), and the run repeats run 4 of the clock tree record up to global route.

On eight threads the flow took 1 min 54 s from the netlist to the GDS, of which detailed
routing took 6 s. Sign-off took 15 min 47 s with ``-j 8``.

Flow
----

The stock steps run after global route: detailed routing with the stock antenna repair, fill
cells in every row, density fill off, the final report and the GDS. The settings added to the
quadrant's configuration are these:

- The platform has no layout for ``fakeram_256x64``. ``GDS_ALLOW_EMPTY`` lets the merge keep
  its cells empty, and sign-off takes them as black boxes at their LEF pins.
- Before the final report, M8 and M9 get the resistance of the extraction rules, since the drop
  analysis stops on a layer without one. The quadrant has no shapes there, so this changes
  nothing in its figures, but the top needs it.
- After the final report, each corner reads the SPEF again, and the clock report of the global
  route step is written once more as ``6_final_clock.rpt``. The stock report reads the SPEF once
  for both corners.

``make final-LEVEL`` writes the DEF again from ``6_final.odb`` into ``build/LEVEL/final``,
streams the GDS there with the platform's layer map, and names both after the level, which is
where sign-off reads them. It takes the results of a scratch run when ``FLOW_WORK_LEVEL`` names
one. The DEF equals the flow's ``6_final.def`` apart from its header, and the GDS has the size of
the flow's own.

Detailed routing ended after six rounds with no violation that it counts. It left three
markers that it does not count, all M4 spacing between the SRAMs of neighbouring banks, at x =
50.96, 100.85 and 150.75 um. The back edges of neighbouring pairs stand 20 nm apart (bank 0's
low SRAM ends at 50.956 um and bank 1's high SRAM starts at 50.976 um), so the M4 obstructions
of their LEFs break the spacing rule. Neither sign-off's router check nor its DRC sees them, since
the SRAMs have no layout, but a real SRAM with metal at its edge would. Abutting the pairs, or
leaving the rule's spacing between them, clears it. The antenna checks found nothing, as ASAP7
has no antenna rules.

Sign-off verdicts
-----------------

The verdict is ``SIGNOFF FAIL`` (22 passed, 5 failed, 1 open, 6 not applicable).

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - items
     - note
   * - lock
     - pass
     - 2 of 2
     -
   * - rebuilt, frozen, levels, goals, faults
     - N/A
     -
     - nothing listed for them
   * - antenna
     - N/A
     -
     - the kit has no antenna rules
   * - placement
     - pass
     - 4 of 4
     - farthest cell 12.42 um from a tap (at most 30)
   * - grid
     - pass
     - 7 of 7
     -
   * - size
     - pass
     - 2 of 2
     - 14,342 of the 38,000 cells planned
   * - structure
     - pass
     - 6 of 6
     -
   * - design
     - pass
     - 14 of 14
     -
   * - parasitics
     - pass
     - 3 of 3
     -
   * - electrical
     - fail
     - 12 of 13
     - ``port_buffers``, see below
   * - slack
     - pass
     - 36 of 36
     - SRAM paths on typical views only
   * - crossings
     - pass
     - 2 of 2
     -
   * - corners
     - pass
     - 11 of 11
     - one set of RC rules for every corner
   * - macros
     - pass
     - 7 of 7
     -
   * - equiv
     - pass
     - 6 of 6
     - with ``scan_en`` at 0, scan outputs not compared
   * - lvs
     - pass
     - 7 of 7
     - SRAMs as black boxes
   * - routing
     - pass
     - 6 of 6
     -
   * - rtl
     - pass
     - 6 of 6
     - with ``scan_en`` at 0
   * - exceptions
     - pass
     - 3 of 3
     -
   * - clocks
     - pass
     - 10 of 10
     -
   * - constrained
     - pass
     - 19 of 19
     -
   * - sdc
     - pass
     - 20 of 20
     -
   * - coverage
     - error
     - 1 of 2
     - run ``test=layout`` fails
   * - bench
     - open
     - 14 of 15
     - run ``test=layout`` fails, on the pending list
   * - power
     - pass
     - 3 of 3
     - 100% of 79,496 pins annotated
   * - mutants
     - error
     - 0 of 1
     - run ``test=layout`` fails with no mutant on
   * - ir
     - pass
     - 2 of 2
     -
   * - drc
     - pass
     - 3 of 3
     - on 39 of the die's 192 windows
   * - gatesim
     - fail
     - 22 of 24
     - ``test=layout`` on both netlists
   * - record
     - error
     - 0 of 1
     - no row in ``runs/signoff.csv``

Figures
-------

Slack is in picoseconds. The shift mode runs the clock at 10 ns, which gives its setup slack,
and its hold slack equals that of the functional mode at every corner.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
     - output setup
     - output hold
   * - func
     - SS
     - 54.0
     - 11.7
     - 108.0
     - 115.7
   * - func
     - TT
     - 143.7
     - 9.1
     - 180.8
     - 75.3
   * - func
     - FF
     - 186.8
     - 4.4
     - 217.5
     - 51.8
   * - shift
     - SS
     - 9,054.0
     - 11.7
     - 9,108.0
     - 115.7
   * - shift
     - TT
     - 9,143.7
     - 9.1
     - 9,180.8
     - 75.3
   * - shift
     - FF
     - 9,186.8
     - 4.4
     - 9,217.5
     - 51.8

The worst setup path at SS runs from ``req_mask[19]`` to
``g_bank[1].u_bank.entry_mask[6][3]``, and the worst hold path at FF from ``req_mask[17]`` to
``g_bank[1].u_bank.entry_mask[7][1]``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - mean clock arrival at the registers, SS / TT / FF (ps)
     - 245.3 / 179.6 / 142.3
     -
   * - clock skew (ps)
     - 18.6
     -
   * - port skew, SS / TT / FF (ps)
     - 10.8 / 8.4 / 9.8
     - 50 (func), 500 (shift)
   * - clock pin slew at TT (ps)
     - 29.0
     - 60
   * - DRC markers judged
     - 0
     - 0
   * - DRC markers in rules that stock blocks break
     - 14,558
     - not judged
   * - LVS opens, shorts, unlabelled ports, untapped wells
     - 0, 0, 0 of 1,456, 0
     - 0
   * - IR drop, VDD / VSS
     - 0.36% (2.53 mV) / 0.36% (2.49 mV)
     - 0.8%
   * - power at TT on ``test=workload`` (mW)
     - 50.41
     -
   * - utilization (cells, taps and macros over the core)
     - 52.2%
     -
   * - placed cells, cell area
     - 17,540, 3,129.8 um2
     -
   * - router violations
     - 0
     - 0
   * - wire length, vias
     - 193,875 um, 209,086
     -

Of the power, the SRAMs take 42.63 mW by their Liberty. Internal power is 25.65 mW, switching
3.72, leakage 1.04, the clock 2.36, sequential cells 2.77 and combinational cells 2.65. The
drop is worst at the SRAM clock buffers under the north edge. Wire runs on M2 to M6, most on
M4 (53,193 um). The stock DRC markers lie in V4.M5.AUX.2 (4,555), V5.M6.AUX.2 (3,105),
V2.M3.AUX.2 (2,193), LIG.S.4-5 (1,861), M1.S.2 (1,855), M4.S.5 (653), V0.S.1 (210), M5.S.5
(112), M4.S.3 (9) and M4.S.4 (5).

The flow's final report, with the SPEF read for each corner, gave 53.8 ps of setup and 3.4 ps
of hold, against sign-off's 54.0 and 4.4. Its clock report gives a slow-corner mean of 238.2 ps,
flops from 230.4 to 248.1 ps, and the SRAM clocks 28.6 to 38.0 ps after the mean at the slow
corner and 12.2 to 22.6 ps at the fast one. The largest clock pin slew is 52.8 ps, at an SRAM.

Excerpts of the summary:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 110 s
           fail port_buffers: 40 ports meet logic with no buffer or pad between: req_seq[0], req_seq[10], req_seq[11], req_seq[12], req_seq[13] and 35 more
   PASS  slack        36 of 36 items passed, 116 s
   PASS  routing      6 of 6 items passed, 212 s
   PASS  drc          3 of 3 items passed, 905 s
           note: 14558 markers lie in 10 rules that stock blocks break too, and are not judged
   FAIL  gatesim      22 of 24 items passed, 941 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tl1_quadrant: run once with --record, and commit it
   SIGNOFF FAIL tl1_quadrant (not signed off): 22 passed; failed: coverage, mutants, gatesim, electrical, record; open: bench; not applicable: frozen, antenna, rebuilt, levels, goals, faults

What failed
-----------

- ``electrical``, item ``port_buffers``. Forty inputs drive logic gates without a buffer in
  between: 19 bits of ``req_seq``, 18 of ``req_slot`` and 3 of ``req_valid``. By the partition
  contract these inputs feed the compare with the held fill word and the clear flags in the
  cycle they arrive, so their first cells are XOR, XNOR, AO32, AO33 and AND2 gates beside the
  repair's buffers. The flow sets ``DONT_BUFFER_PORTS``, and sign-off takes only a buffer, an
  inverter or a delay cell as a port's first cell. A buffer on these 40 inputs at placement
  clears it, at one cell delay on request paths that now have 54 ps of setup.
- ``bench`` (open), ``coverage`` and ``mutants``. The run ``test=layout`` misses its throughput
  bound, the known miss on the pending list (with two words in each data bank, 40 quads take 88
  cycles against 79). The pending row covers the bench alone. Coverage and mutation testing need every
  run to pass on the RTL, so both stop with an error.
- ``gatesim``. The same run fails on the synthesized and on the final netlist, from all four
  start states, with the same figures as on the RTL. The other eleven runs pass on both
  netlists.
- ``record``. ``runs/signoff.csv`` has no row for the quadrant. Such a row is written by a run
  with ``--record``, which this run did not use.

What limits it
--------------

- Hold. Routing took 6.6 ps from the hold slack of global route (11.0 to 4.4 ps at FF), so the
  10 ps margin that the flow keeps for flat timing at the top is spent. The worst paths start
  at the ``req_mask`` inputs, whose hold budget is 0 ps at the mean arrival. A block loses 4 to
  6 ps more in flat timing, so the top may see these paths at about 0 ps.
- The SRAM spacing of 20 nm between neighbouring pairs, above.
- Setup gained 20.5 ps from global route (33.5 to 54.0 ps at SS), in line with what extracted
  wires give on ASAP7.
