Release 1.0
===========

Release 1.0 is the first run in which all four sign-off configurations end in SIGNOFF PASS with
the release bars, from a fresh clone with an empty build folder, and the project's own layout
checks pass on both revisions of the top. It was made on 2026-12-24 on this machine (15 cores,
47 GB), in the CI environment (empty ``HOME``, only ``FLOW_HOME`` given).

Run
---

The base revision ran as ``make release`` on a fresh clone of commit 72e3de0. Every level was
built to GDS, the two partitions were signed off side by side (7 jobs each), and then the base
top. The ECO revision's run in the same ``make release`` stopped at once:

::

    signoff run signoff/tl1_top_eco.toml -j 7 --release --record --out build/signoff/tl1_top_eco
    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release compares every figure with ``runs/signoff.csv``, which had no row for the ECO
revision, and it refuses to write them. The rows were written by a run of their own on the same
layout (``--only bench,size,placement,routing,power,timing --record``) and committed as a54f11a,
which differs from 72e3de0 in ``runs/signoff.csv`` alone. The ECO revision's sign-off then ran in
the same clone, checked out at a54f11a, with the command of ``make signoff-tl1_top_eco``, side by
side with the base top's. Its own layout checks and ``make handoff`` followed there.

Every layout built in the clone has the same DEF, byte for byte, as the one built in the working
copy (sha256 ``0ee1da03`` quadrant, ``cfa58e12`` address/tag, ``1d58f8fa`` top, the same as the
base sign-off of 473a2d1, and ``3f01b68a`` ECO revision).

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - start (UTC)
     - wall time
   * - ``make release``: build, partitions, base top, base own checks
     - 72e3de0
     - 17:38:50
     - 2 h 24 min (8,644 s, ended with the ECO error above)
   * - ECO revision's sign-off with the release bars
     - a54f11a
     - 18:59:48
     - 1 h 24 min (5,031 s)
   * - ECO own layout checks and ``make handoff``, side by side
     - a54f11a
     - 20:26:08
     - 15 min (878 s)
   * - whole release, first start to last end
     -
     -
     - 3 h 2 min

Verdicts
--------

::

    SIGNOFF PASS tl1_quadrant: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tl1_addr_tag: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tl1_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    SIGNOFF PASS tl1_top-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock check is not applicable in a clone without the lock folder. The working copy's lock
check passed on the same limits.

Lines of the reports
--------------------

::

    tl1_top       slack    setup/func/SS 0.00574 ns, texel_out_ready to u_texel_out.g_skid[1].g_slot[3].u_gate.u_icg/ENA
    tl1_top       faults   10 of 10 caught by the bench (996 s), e.g.
                           r2_done_marker: test=workload: texel_out_valid high with no quad in flight
    tl1_top       mutants  29 of 30 caught, 18 of 20 in control
    tl1_top       coverage lines 803 of 803, branches 346 of 346
    tl1_top       ir       drop/VDD 2.1033 % (at most 2.2), drop/VSS 2.0584 %
    tl1_top       drc      3 of 3 items passed, 5019 s
    tl1_top-eco   slack    setup/func/SS 0.005063 ns, texel_out_ready to u_texel_out.g_out_slot[3].u_gate.u_icg/ENA
                           hold/func/SS 0.011994 ns, quad_in_v[9] to u_quad_in.g_entry[1].fields_q[73]
    tl1_top-eco   frozen   logic, clock_tree, outline, pins: 0 changes (187 quad-in pins excepted)
    tl1_top-eco   record   22 of 22 items passed
    tl1_quadrant  slack    setup 0.042026 ns, hold 0.014825 ns; ir 0.335 %
    tl1_addr_tag  slack    setup 0.018087 ns, hold 0.00993 ns; ir 0.649 %

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - ``tl1_quadrant``
     - ``tl1_addr_tag``
     - ``tl1_top``
     - ``tl1_top-eco``
   * - setup / hold (ps)
     - +42.0 / +14.8
     - +18.1 / +9.9
     - +5.7 / +12.7
     - +5.1 / +7.7
   * - port skew (ps)
     - 19.7
     - 19.8
     - 23.5
     - 23.4
   * - static IR drop (worse rail)
     - 0.335%
     - 0.649%
     - 2.103%
     - 2.103%
   * - power (mW)
     - 50.4
     - 40.0
     - 256.0
     - 256.1
   * - cells as routed
     - 18,533
     - 29,641
     - 41,395
     - 41,832
   * - mutants caught (all, control)
     - 27, 18
     - 27, 18
     - 29, 18
     - 29, 18
   * - faults caught
     -
     -
     - 10 of 10
     -

Own layout checks
-----------------

Base revision (``make own-checks-layout``, in ``make release``)::

    flat timing: setup WNS 8.8 ps (func SS), hold WNS 9.9 ps (func FF), TNS 0.0 / 0.0 ps over 4 views: PASS
    hierarchy skew: spread 67.4 ps at SS, 59.0 ps at FF, worst 67.4 ps, limit 100 ps: PASS
    channels: widest plain channel 8.316 um (u_addr_tag to u_quadrant0), limit 12 um: PASS
    utilization: tl1_quadrant 54.0% (53%), tl1_addr_tag 54.4% (52%), band 3 points: PASS
    idle power: standard cells 1.647 mW idle against 54.403 mW at full load, 3.0%, limit 15%: PASS
    SCAN SHIFT PASS (address/tag partition, and all 14 chains of the hierarchy)

ECO revision (``make own-checks-layout REVISION=eco``)::

    flat timing: setup WNS 6.5 ps (func SS), hold WNS 5.9 ps (func SS), TNS 0.0 / 0.0 ps over 4 views: PASS
    hierarchy skew: spread 67.4 ps at SS, 59.0 ps at FF, worst 67.4 ps, limit 100 ps: PASS
    channels: widest plain channel 8.316 um (u_addr_tag to u_quadrant0), limit 12 um: PASS
    utilization: tl1_quadrant 54.0% (53%), tl1_addr_tag 54.4% (52%), band 3 points: PASS
    idle power: standard cells 1.654 mW idle against 54.517 mW at full load, 3.0%, limit 15%: PASS
    SCAN SHIFT PASS (address/tag partition, and all 14 chains of the hierarchy)
    ECO budgets: quad_in_* 500 ps, texel_out_* 550 ps: PASS

Hand-off views
--------------

``make handoff`` (76 s) wrote the four folders under ``build/handoff`` in the clone. Each
manifest holds the sha256 of its twelve files and checks that the GDS is the one its run
judged::

    build/handoff/base/tl1_quadrant/MANIFEST: 12 files, signoff 1.6d tl1_quadrant: SIGNOFF PASS (release)
    build/handoff/base/tl1_addr_tag/MANIFEST: 12 files, signoff 1.6d tl1_addr_tag: SIGNOFF PASS (release)
    build/handoff/base/tl1_top/MANIFEST: 12 files, signoff 1.6d tl1_top: SIGNOFF PASS (release)
    build/handoff/eco/tl1_top/MANIFEST: 12 files, signoff 1.6d tl1_top-eco: SIGNOFF PASS (release)

The top's models were derated as run record *Timing models of the top* describes (for example
``derated 22740 table rows of .../tl1_top_eco/views/tl1_top_slow.lib by 0.9500 early and 1.0500
late``). The pin edges read from the two abstracts by ``scripts/lef_pin_edges.py``::

    base: quad in     west       187     320.076   343.980  M4 M6
    eco:  quad in     north      187       5.100    39.900  M5 M7
    both: texels out  east      1038      16.476   342.928  M4 M6
          fill        south     1035      47.100   244.496  M5 M7
          line request south      44       3.084    35.244  M5
          APB, scan, clocks, resets on the west edge, 304.4 to 320.0 um

Every other line of the two abstracts is the same.

What was not run or is not met
------------------------------

- The four configurations did not pass in one ``make`` at one commit. The base revision's
  runs are of 72e3de0 and the ECO revision's of a54f11a, which adds its rows to
  ``runs/signoff.csv``. The next ``make release`` from a clone of a54f11a or later runs all four
  in one go.
- The comparison of the top's timing models with flat timing (run record *Timing models of the
  top*) was made on the ECO layout of a619188 and has not been repeated on this one.
- The bench reaches no state in which a data bank holds a fill word, so the S2 and S3 rules and
  four mutants rest on the model runs (run record *Mutants*, section Held fill words).
