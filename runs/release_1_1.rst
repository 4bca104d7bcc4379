Release 1.1
===========

Release 1.1 is the area recovery of the top signed off. One ``make release`` on a fresh clone of
commit dc421d8, with an empty build folder, built every level and both revisions of the top to
GDS, ended in SIGNOFF PASS for all four sign-off configurations with the release bars, ran the
project's own layout checks on both revisions and built the hand-off views. The RTL is that of
release 1.0.1 (frozen at ca70e2c). The partitions are rebuilt byte for byte as released, and the
top and its ECO revision come from the flow of the run record *Area recovery of the top*.

Run
---

The run was made on 2026-12-25 on this machine (15 cores, 47 GB), in the CI environment (empty
``HOME``, only ``FLOW_HOME`` given), in a clone beside the lock folder, so the lock check ran at
every level. Nothing in the clone changed during the run. The CI script ran on a separate clone
of the same commit while the partitions were signed off.

.. list-table::
   :header-rows: 1

   * - step
     - start (UTC)
     - end (UTC)
     - wall time
   * - ``make release`` started
     - 04:16:06
     -
     -
   * - ``tl1_quadrant`` and ``tl1_addr_tag`` layouts and sign-off, side by side
     - 04:16
     - 04:52 and 05:03
     -
   * - ``tl1_top-eco`` sign-off, beside the base top
     - 05:03
     - 06:48
     - about 1 h 45 min
   * - ``tl1_top`` sign-off
     - 05:03
     - 07:07
     - about 2 h 4 min
   * - own layout checks, ECO revision then base, and ``make handoff``
     - 06:48
     - 07:13:12
     -
   * - whole ``make release``
     - 04:16:06
     - 07:13:12
     - 2 h 57 min 6 s (10,626 s), exit status 0

DRC was the longest check at the top (6,290 s base, 6,253 s ECO), then mutants (4,243 s and
4,026 s).

The partitions' DEFs equal release 1.0.1's byte for byte (sha256 ``0ee1da03`` quadrant,
``cfa58e12`` address/tag). The top's (``323223d8``) and the ECO revision's (``51cad6f0``) equal
those of the working build that the partial runs of the area recovery read.

Verdicts
--------

::

    SIGNOFF PASS tl1_quadrant: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tl1_addr_tag: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tl1_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS tl1_top: 31 passed; not applicable: frozen, antenna, rebuilt

The lock check passed at every level, so each configuration has one more passed check than in
release 1.0.1. The goals check holds the top's cell area to 4,700 um2 and the ECO revision's to
4,730 um2. The record check compared 22 figures of each top configuration with
``runs/signoff.csv`` as committed in dc421d8.

Worst paths
-----------

::

    tl1_quadrant  setup/func/SS  +42.0 ps  fill_slot[4] to g_bank[0].u_bank.fill_slot_q[4]$_DFFE_PP_/D
    tl1_quadrant  hold/func/FF   +14.8 ps  g_bank[1].u_bank.entry_mask[1][9]$_DFFE_PP_/QN to
                                           g_bank[1].u_bank.entry_mask[0][9]$_DFFE_PP_/SI
    tl1_addr_tag  setup/func/SS  +18.1 ps  quad_pitch[2] to u_tap_address.s1_product_low[58]$_DFFE_PP_/D
    tl1_addr_tag  hold/func/FF   +9.9 ps   u_tap_address.line_set[63]$_DFFE_PP_/QN to
                                           u_tap_address.line_set[62]$_DFFE_PP_/SI
    tl1_top       setup/func/SS  +22.3 ps  quad_in_valid to u_quad_in.head_q[143]$_DFF_P_/D
    tl1_top       hold/func/FF   +8.5 ps   u_texel_out.g_out_slot[0].data_q[63]$_DFF_P_/QN to
                                           u_texel_out.g_skid[0].g_slot[0].data_q[51]$_DFF_P_/SI
    tl1_top-eco   setup/func/SS  +13.3 ps  texel_out_ready to u_texel_out.g_out_slot[0].u_gate.u_icg/ENA
    tl1_top-eco   hold/func/FF   +8.5 ps   the same scan step as the base

The top's worst hold is a scan step from an output slot into the skid buffer, which the flow
holds to its 10 ps margin at FF and sign-off reads 1.5 ps lower.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - base revision
     - ECO revision
   * - flat timing (setup / hold)
     - +19.9 / +8.5 ps (func SS and FF), TNS 0
     - +5.4 / +8.5 ps (func SS and FF), TNS 0
   * - skew across the hierarchy
     - 67.9 ps at FF
     - 67.9 ps at FF
   * - channels, utilization
     - 8.316 um; 54.0% and 54.4%
     - 8.316 um; 54.0% and 54.4%
   * - idle power
     - 1.744 mW against 53.481 mW, 3.3%
     - 1.753 mW against 53.501 mW, 3.3%
   * - scan shift (address/tag, then all 14 chains)
     - SCAN SHIFT PASS, both
     - SCAN SHIFT PASS, both
   * - ECO port budgets
     -
     - 500 and 550 ps: PASS

Targets
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - release 1.1
     - target
   * - ``tl1_top`` cell_area_um2
     - 5,221.64
     - 4,150.28
     - at most 4,700
   * - ``tl1_top-eco`` cell_area_um2
     - 5,253.07
     - 4,148.11
     - at most 4,730
   * - the top's hold buffers, routed
     - 7,446
     - 2,637
     - at most 3,700
   * - ``tl1_top`` power_mw
     - 256.01
     - 254.48
     - not higher
   * - full-load standard-cell power of the hierarchy
     - 54.403 mW
     - 53.481 mW (ECO revision 53.501 mW)
     - not higher
   * - sign-off setup / hold, top
     - +5.7 / +12.7 ps
     - +22.3 / +8.5 ps
     - at least +5.0
   * - sign-off setup / hold, ECO revision
     - +5.1 / +7.7 ps
     - +13.3 / +8.5 ps
     - at least +5.0
   * - flat timing setup / hold, base and ECO
     - +8.8 / +9.9 and +6.5 / +5.9 ps
     - +19.9 / +8.5 ps and +5.4 / +8.5 ps
     - at least +5.0
   * - ECO cells added and moved
     - 1,054 and 132 of 41,395
     - 152 and 134 of 26,999 (1.1%)
     - at most 3%
   * - IR drop of the top
     - 2.10%
     - 2.10%
     - at most 2.2%
   * - cells of the hierarchy, placed
     - 120,917
     - 116,200
     - about 111,000

Timing models
-------------

After the run, the top's slow and fast models of both revisions were compared with flat
timing of the hierarchy at every port, on this run's outputs (run record *Timing models of the
top*, section Release 1.1). Every interface reads within 1.2 ps of flat timing or harsher,
except the ten scan inputs into the partitions' chains (2.4 to 8.3 ps kinder in hold, with at
least 39 ps of hold slack) and the resets under their maximum delay (up to 62 ps kinder). Every
partition and top view carries its own corner's delays: the median clock-to-output delay of the
quadrant's views is 339.7 ps slow and 184.2 ps fast.

What was not checked
--------------------

- The hand-off views are built but not committed. Release 1.0.1 stays buildable from commit
  b4d40ae.
- The flat timing setup of the ECO revision, +5.4 ps, is the smallest margin over a target of
  this release.
