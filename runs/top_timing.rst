Top, placed timing
==================

These runs bring ``tl1_top`` from -895 ps to a met clock at placement, on its designed
floorplan: the address/tag column on the west, the four quadrants stacked east of it with plain
channels, and the east strip for the final gather. The partitions stand as abstracts of their
placed netlists.

- Runs 1 to 6 use the abstracts that existed: the quadrant's last placement, and the address/tag
  partition's last placement before the current restructuring of its RTL.
- Run 7 takes a new quadrant abstract, from the current RTL (14,353 cells from synthesis).
- Runs 8 to 10 also take a new address/tag abstract, from the current RTL (24,881 cells from
  synthesis). Its own placement misses by 90.6 ps.

All figures are read from ``3_place``, setup at the slow corner, hold at the fast corner with
ideal clocks and before any hold repair. From run 2 on the functional figures equal the flow
figures, since ``scan_en`` is no longer the worst path. We placed the trials in a scratch area
through ``FLOW_WORK_tl1_top`` and ``FLOW_NETLIST_tl1_top``, and run 10 once more in the top's
own build area by ``make place-tl1_top``, with the same figures.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - congestion
     - area (um2)
   * - before
     - the last run of :doc:`top_channels`
     - -895.1
     - -190,744
     - -9.8
     - 0.099
     - 1.04 / 1.25
     - 85,249
   * - 1
     - RTL: late count of finished quads, texel select on registered state, paired gather
     - -714.0 (flow -766.1)
     - -67,470
     - -9.7
     - 0.117
     - 1.02 / 1.21
     - 85,139
   * - 2
     - fence for the fill port, ``scan_en`` over the shift period, timing repair after
       placement, address/tag column on the site grid
     - -656.9
     - -8,397
     - -9.8
     - 0.090
     - 1.19 / 1.50
     - 84,892
   * - 3
     - fill word as a two-cycle path, fence for the line request
     - -526.1
     - -19,353
     - -9.8
     - 0.092
     - 1.15 / 1.48
     - 84,891
   * - 4
     - constraints read again after the scan swap, fences dropped after global placement
     - -193.0
     - -3,311
     - -9.6
     - 0.094
     - 1.17 / 1.49
     - 84,987
   * - 5
     - logic private to fenced registers joins their fence
     - -8.3
     - -8.3
     - -9.6
     - 0.102
     - 1.20 / 1.52
     - 84,843
   * - 6
     - the two pairs of the final gather kept through synthesis
     - 29.7
     - 0
     - -9.8
     - 0.076
     - 1.14 / 1.25
     - 84,813
   * - 7
     - new quadrant abstract
     - -95.2
     - -119
     - -9.3
     - 0.075
     - 1.18 / 1.30
     - 85,034
   * - 8
     - new address/tag abstract, chains of quadrants 0 and 1 on the south edge (a trial)
     - -35.5
     - -40
     - -9.4
     - 0.102
     - 1.19 / 1.29
     - 84,803
   * - 9
     - all chains back on the west edge
     - -64.9
     - -109
     - -9.6
     - 0.076
     - 1.17 / 1.26
     - 84,835
   * - 10
     - RTL: ``STATUS.IDLE`` gathered over two edges
     - 69.6
     - 0
     - -9.7
     - 0.099
     - 1.27 / 1.37
     - 84,813

Congestion is the share of the routing target that the busiest 5% of the die reaches at
global placement (horizontal / vertical). Between runs of one netlist it moves by about 0.1.
Run 10 is the netlist of the current RTL, 17,376 cells from synthesis, of which 6,067 are
flops, and 36,210 instances after placement, taps included.

The placer's estimate of routing demand of run 10 is in ``top_timing_congestion.png``, made by
``make congestion-image-tl1_top``. Its placement picture was replaced by that of release 1.1.

What the paths showed
---------------------

Count of quads in flight
  ``u_collector.lane_valid_q`` reached ``u_quad_in.ready_q`` through 1.4 ns of slew buffers, from
  the east strip to the north-west corner. The quad-in queue now takes the count of finished
  quads two edges late (``finished_q``). The count then stands high for two more cycles, which
  only delays a quad at the limit of 32, and the workload test still gives one quad a cycle.

Texel output select
  ``texel_out_ready`` chose between the skid entries and the gather for all 1,024 output
  multiplexers. A lane enters the output register only while the skid entries are empty, and a
  quad leaves them only while they hold one, so the select now follows ``skid_empty`` alone. The
  ready input then drives only the clock gate enables and the state registers.

Final gather
  Synthesis folded the four gather words of a bit into one gate at the output, so that 2,048
  wires crossed the middle of the east strip. The pairs of quadrants 0 and 1, and 2 and 3, are
  now kept as nets of their own. Vertical congestion fell from 1.52 to 1.25, and the worst
  gather path, from quadrant 0's tap 15 to the top of the strip, arrives at 571 ps.

Fill port
  Without a fence the placer drew the fill registers of quadrants 2 and 3 into the east strip,
  up to 500 um from the fill pins (-695 ps on the port input). A fence now holds them in the
  strip under quadrant 0. From there the wires to the south faces of quadrants 2 and 3 run over
  the partitions, with repeaters only in the channels, and took up to 1.3 ns. The register loads
  a line at least two edges before the address/tag partition takes its slot and four before the
  quadrants take its words, since the lookup enters that partition through a register and
  ``fill_accept`` leaves it from one. These paths are now timed over two periods, in the
  functional and flow constraints. Two assertions in ``tl1_fill_port`` check the spacing in every
  test, and fail when the lookup is issued in the cycle of the load.

Long wires at placement
  Repair after global placement buffers for slew alone, and left 60 um stages of small buffers
  at about 1.2 ps/um on every long wire. The top now runs a setup repair after it, as the clock
  tree step would. This took the worst path of run 2 from -1,463 to -401 ps before legalization.

Scan enable
  At the functional period the flow's worst path was ``scan_en`` to the SE pins of the fill
  registers (-766 ps), through a chain of 30 buffers. ``scan_en`` changes only between shift and
  capture, with a 10 ns shift cycle to settle, so the flow constraints time it over ten periods.
  The sign-off modes hold it constant.

Fences
  The fences first held only registers. Their output inverters and input logic were pushed out
  of the fenced strips by the placer, and repair buffers on their nets by legalization, up to
  300 um away (-526 ps on ``line_req_addr``). A fence now also takes the cells whose every load is
  in it and the drivers of output ports that it feeds, and the fences are dropped after global
  placement, so that repair and legalization treat the strips like the rest of the core.

Constraints dropped by the scan swap
  The swap replaces each flop by a new instance of the same name, and the exceptions that named
  the old instance went with it. The flow now reads the constraints again after the swap.

Placement checks
  The address/tag column stood at x = 2.304 um, off the site grid, and the top now places it at
  1.728 um, on both the site and the track grid, with 8.64 um to the quadrants. The first stage of
  each reset synchronizer had no arrival, so ``rst_n`` and ``presetn`` now have an input delay at
  the edge of their domain, under the existing bound of one core period.

New abstracts
  With the new quadrant abstract and the old address/tag one, ``u_addr_tag/req_seq[76]`` to
  ``u_quadrant3/req_seq[16]`` missed by 95 ps. The old abstract gives 490 ps from the clock to
  that pin, and the quadrant now takes 445 ps inside, since the request's valid, slot and
  sequence bits feed logic. The top adds only the 8.6 um channel. The new address/tag abstract
  meets this path.

Scan chains of quadrants 0 and 1
  ``scan_out[2]`` missed by 23 ps in run 7. Its wire runs from quadrant 1's west face, 121 um up,
  to the scan pins in the north-west corner. Run 8 put the chains of quadrants 0 and 1 on the
  south edge under the channel, which the designed pin plan does not allow, and run 9 took them
  back. With the new address/tag abstract the chains meet in run 9 and run 10.

Status IDLE
  ``u_core_control.idle_q`` gathered the busy signals of the whole die in one cycle, from
  ``fill_idle`` under quadrant 0 to the north-west corner (-65 ps in run 9). It is now gathered
  over two edges (``busy_q``). ``STATUS.IDLE`` lags the core by one more cycle, within the four
  ``pclk`` cycles allowed for it.

Clock gate test enables
-----------------------

Synthesis ties the SE pin of every clock gate it inserts low, so the gated flops would hold in
shift. The scan swap now joins each clock gate's SE to ``scan_en`` and removes the tie cells left
without a load. The placement checks trace every SE pin back through buffers and inverter pairs,
and stop the flow unless each reaches ``scan_en``.

.. list-table::
   :header-rows: 1

   * - level
     - clock gates
     - joined by the swap
     - SE on ``scan_en`` at placement
   * - ``tl1_quadrant``
     - 551
     - 551
     - 551
   * - ``tl1_addr_tag``
     - 413
     - 413
     - 413
   * - ``tl1_top``
     - 108
     - 17
     - 108

The check was seen to fail on a placed quadrant with one gate's SE moved to a tie cell
(``Clock gates with SE on scan_en: 550 of 551``). Its first version stopped at the clock
inverters that repair puts into the ``scan_en`` tree and reported 16 gates, which showed that
the trace must also pass ``CKINV`` cells.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - testbench in Verilator with assertions on, on the RTL of run 10: ``workload``,
       ``misses``, ``stalls``, ``invalidate``, ``gating`` and ``random`` with seed 2, 1 ns clock
     - all pass, 1.000 quads a cycle in ``workload``
   * - the same, and ``apb`` and ``resets``, in the project's simulator
     - all pass, no assertion fails
   * - the simulator's ``misses`` run with the lookup issued in the cycle of the load
     - the first ``tl1_fill_port`` assertion fails, exit 1
   * - equivalence of the synthesized netlist of run 10 with the RTL
     - equivalent
   * - equivalence of the placed netlist of run 10 with the RTL, after timing repair at
       placement
     - equivalent
   * - registers reset to known values (``make check-reset-x``) on the RTL of run 10
     - pass
   * - scan shift of the placed quadrant (``make check-scan``), with its clock gates' SE on
       ``scan_en``
     - pass, 4,695 flops on two chains, 551 clock gates
   * - early sign-off of the constraints on the synthesized netlist
     - lock, sdc, constrained and exceptions pass
   * - floorplan check of run 10
     - pass, chains of 2,001, 2,002, 2,002 and 62 flops

Open points
-----------

- The worst path of run 10 runs between the partitions, from ``u_addr_tag/req_seq[75]`` to
  ``u_quadrant3/req_seq[15]``, with 69.6 ps to spare. The top's own logic follows with the event
  counters (82 ps).
- The reset pipeline reaches the line request register under the address/tag column through
  ``reset_hold`` in one cycle, from wherever the placer puts the reset registers. It missed by
  35 ps in run 8 and met by 348 ps in run 10.
- The hot spot of the congestion map lies along the quadrants' east faces, from the middle of
  quadrant 1 to the middle of quadrant 3, where the gather pins enter. Routing will show whether
  it holds.
- Hold before repair is -9.7 ps at the fast corner with ideal clocks, as in every level.
