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

Hold margin on quad in
----------------------

Flat timing of the whole hierarchy on the outputs of the run above failed hold by 4.1 ps at SS,
in both modes, on ``quad_in_v[47]`` to ``u_quad_in.g_entry[0].fields_q[111]``, which sign-off
passed with +2.4 ps at SS and +1.1 ps at FF (run record *Own checks*, section Both revisions of
the top). The data path and the capture clock agree within 0.1 ps. The difference is the port
reference: the flat session counts the budgets from the mean clock arrival of all registers of
the hierarchy (a quadrant register at 421.5 ps), sign-off from the top's own port registers
(428.0 ps), so the input data leaves 6.5 ps earlier there. The repair had been told to leave no
hold margin, to save cells, and 107 quad-in inputs were under 10 ps at FF in the router's
extraction.

The script now gives every quad-in input 10 ps of hold at both corners (``ECO_QUAD_IN_HOLD_MARGIN``
in ``eco/eco.mk``). On each path under the margin the hold buffer that the revision added takes
the next longer delay cell of its family, or, where the path has none, the base layout's hold
buffer does and is free to move. Only the nets of the swapped and legalized cells are routed
again. Three rounds lengthened 109, 9 and 2 hold buffers and added no cell.

::

    ECO: quad-in hold round 1, 109 hold buffers lengthened
    ECO: quad-in hold round 2, 9 hold buffers lengthened
    ECO: quad-in hold round 3, 2 hold buffers lengthened
    ECO: 47602 cells at the start, 1054 added, 132 moved

    signoff run signoff/tl1_top_eco.toml --only timing,frozen,equiv (commit 72e3de0)
    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    figures: period_ns=1 setup_slack_ns=0.005063 hold_slack_ns=0.007674

    make check-flat-timing REVISION=eco (on that run's outputs)
    func SS: setup WNS 6.5 ps, TNS 0.0 ps; hold WNS 5.9 ps, TNS 0.0 ps
      hold      5.9 ps  quad_in_v[9] -> u_quad_in.g_entry[1].fields_q[73]$_DFF_P_/D
    func FF: setup WNS 173.5 ps, TNS 0.0 ps; hold WNS 7.2 ps, TNS 0.0 ps
    flat timing: setup WNS 6.5 ps (func SS), hold WNS 5.9 ps (func SS), TNS 0.0 / 0.0 ps over 4 views: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - a619188
     - 72e3de0
   * - sign-off setup, func SS
     - +5.2 ps
     - +5.1 ps
   * - sign-off hold
     - +1.1 ps (FF)
     - +7.7 ps
   * - flat timing setup, func SS
     - +6.1 ps
     - +6.5 ps
   * - flat timing hold, func SS
     - -4.1 ps
     - +5.9 ps
   * - quad-in inputs under 10 ps of hold (router's extraction)
     - 107
     - 0
   * - cells added and moved
     - 1,054 and 130
     - 1,054 and 132 (1,186, 2.9% of 41,395)

The base top's layout was built again from its committed files for this run and gave the same
DEF, byte for byte, as the one that was signed off at 473a2d1. The ECO database built twice from
one commit was the same both times.

Release
-------

The revision's whole sign-off ran with the release bars on a fresh clone of commit a54f11a,
which is 72e3de0 with the revision's rows in ``runs/signoff.csv`` (run record *Release 1.0*)::

    PASS  frozen       5 of 5 items passed
    PASS  drc          3 of 3 items passed, 5018 s
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS tl1_top-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

Its own layout checks passed there too: flat timing +6.5 / +5.9 ps, skew across the hierarchy
67.4 ps, channels 8.316 um, idle power 3.0%, every scan chain, and the ECO port budgets.

What was not run
----------------

- The runs of a619188 above were partial. That layout was not taken through DRC, LVS, power or
  gate-level simulation with its own configuration, since the hold margin changed it first.
- The comparison of the revision's timing models with flat timing (run record *Timing models of
  the top*) was made on the layout of a619188 and has not been repeated on this one.
