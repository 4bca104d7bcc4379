ECO revision of the top
=======================

The floorplan revision moves quad in from the west edge to the north edge and tightens the top's
budgets to 500 ps for quad in and 550 ps for texels out. We made it as a script on the routed
base top (``eco/tl1_top_eco.tcl``, run by ``make final-tl1_top_eco``), with the partitions,
the clock tree and every other pin left as they are. The run here is the one of commit a619188.

Cause
-----

Timed with the new budgets, the unchanged base layout misses setup by 94.3 ps in the sign-off
timer (115 ps in the router's extraction), on 252 endpoints. Two inputs make nearly all of it.

- ``texel_out_ready`` reaches the 48 clock gates of the output slots and the skid entries
  through ``out_free``, ``lane_to_out`` and the gate enables. The gates sit along the east strip,
  up to 140 um from the pin, their clocks arrive about 150 ps before the registers' mean, and
  their setup is 88 to 116 ps.
- ``quad_in_valid`` selects the quad-in head register (181 bits) through a chain of four
  buffers, and every quad-in data bit carried four to six hold buffers (up to 420 ps at SS),
  which the base layout's hold padding had put in front of and behind the port buffer. At the
  fast corner the head register needs about 45 ps of data delay.

::

    base layout, ECO budgets, sign-off timer at SS
    texel_out_ready -> u_texel_out.g_skid[1].g_slot[3].u_gate.u_icg/ENA   -94.3 ps
    quad_in_valid   -> u_quad_in.head_q[157]$_DFF_P_/D                    -84.2 ps

Changes
-------

- Quad-in pins on M5 and M7 along the north edge from 5 um to 40 um, above the quad-in queue,
  in the base order. A span that began at 2 um left five routing markers at the corner.
- The port buffers of quad in follow their pins, and those of ``quad_in_valid`` and
  ``texel_out_ready`` become BUFx12f in SLVT.
- The 684 hold buffers on the quad-in inputs are taken off, and the hold repair puts back only
  what the fast corner needs.
- The logic behind ``quad_in_valid`` (646 cells) and ``texel_out_ready`` (146 cells) is freed
  and moved to SLVT. Every other cell stays locked, and every cell and net of the clock tree is
  untouchable.
- Setup is repaired on placement wires, then the routed repair mends setup, hold and slew on
  extracted wires, and the cells of paths within 10 ps of failing move to SLVT on their own
  footprint.

The first tries show why each step is there.

.. list-table::
   :header-rows: 1

   * - try
     - setup / hold (router's extraction)
   * - base layout, ECO budgets
     - -114.8 / +12.9 ps
   * - routed repair with every base cell locked
     - -114.4 ps, no round kept
   * - cones freed, repair on placement wires
     - -50.9 ps
   * - hold padding taken off the quad-in inputs
     - -29.1 ps
   * - freed logic in SLVT, clock gates kept at their base sizes
     - -16.2 / +2.7 ps
   * - SLVT on the last late paths (this run)
     - -10.9 / +2.7 ps

In one try the clock gates were resized by the repair, because a name with brackets matched
nothing when it was marked untouchable. The script now marks the database objects themselves,
and the sign-off frozen check confirms that no clock tree cell changed.

Sign-off
--------

Two partial runs of ``signoff run signoff/tl1_top_eco.toml``: ``--only
slack,electrical,frozen,clocks,sdc`` and ``--only
equiv,structure,crossings,placement,grid,constrained,exceptions,corners,parasitics,antenna,levels``.

::

    PASS  frozen       5 of 5 items passed
            note: pins: frozen.except allows 187 changes
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    figures: period_ns=1 setup_slack_ns=0.00518 hold_slack_ns=0.001082

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  levels       2 of 2 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - base (473a2d1)
     - ECO (a619188)
   * - setup, func SS
     - +5.7 ps
     - +5.2 ps, ``texel_out_ready`` to ``g_out_slot[3]`` clock gate
   * - hold, FF
     - +12.7 ps
     - +1.1 ps, ``quad_in_v[47]`` to a quad-in queue entry
   * - port skew, clock skew
     - 23.5 ps, 39.1 ps
     - 23.4 ps, 39.2 ps
   * - cells added, removed, resized, moved
     -
     - 1,054, 617, 761, 130
   * - nets routed again
     -
     - 3,952

The frozen check finds no change of logic, clock tree, outline or pins other than the 187
quad-in pins. Added and moved cells are 1,184, 2.9% of the base top's 41,395 routed cells,
under the 3% that the specification allows. The partitions are not touched, so their sign-off
runs stand for both revisions.

What was not run
----------------

- The whole sign-off of the revision was not run, so it is not signed off. Bench, gate-level
  simulation, coverage, mutants, power, IR drop, DRC and LVS of the ECO layout are still to
  come.
- The project's layout checks were run on the output of the first partial run (run record *Own
  checks*, section Both revisions of the top). Flat timing of the hierarchy fails hold by 4.1 ps
  at SS, in both modes, on the path from ``quad_in_v[47]`` to
  ``u_quad_in.g_entry[0].fields_q[111]``, which sign-off passes with +2.4 ps at SS and +1.1 ps at
  FF. The flat session counts the port budgets from a quadrant register whose clock arrives
  6.5 ps earlier than the top register that sign-off uses. At FF that path keeps +0.2 ps. Every
  other check passes, the ECO port budgets included. The layout has not been repaired for this.
