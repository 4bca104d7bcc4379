Release 1.0.1
=============

Release 1.0.1 is release 1.0 signed off in one run at one commit. One ``make release`` on a
fresh clone of commit b4d40ae, with an empty build folder, built every level and both revisions
of the top to GDS, ended in SIGNOFF PASS for all four sign-off configurations with the release
bars, ran the project's own layout checks on both revisions and built the hand-off views. The
design files are those of release 1.0. Commit b4d40ae adds only run records to a54f11a, so this
run answers the one gap of release 1.0, whose runs were made at two commits (run record
*Release 1.0*).

Run
---

The run was made on 2026-12-24 on this machine (15 cores, 47 GB), in the CI environment (empty
``HOME``, only ``FLOW_HOME`` given). Nothing in the clone changed during the run. The two
partitions were signed off side by side, then the base top and the ECO revision, each with 7
jobs. The ECO revision's run compared its figures with its rows of ``runs/signoff.csv``, which
commit a54f11a added, and needed no run of its own this time.

.. list-table::
   :header-rows: 1

   * - step
     - start (UTC)
     - end (UTC)
     - wall time
   * - ``make release`` started
     - 21:21:35
     -
     -
   * - ``tl1_quadrant`` sign-off, after its layout (3 min)
     - 21:24:25
     - 21:52:57
     - 28 min 32 s
   * - ``tl1_addr_tag`` sign-off, after its layout
     - 21:35:07
     - 22:07:12
     - 32 min 5 s
   * - ``tl1_top-eco`` sign-off, beside the base top
     - 22:07:24
     - 23:43:10
     - 1 h 35 min 46 s
   * - ``tl1_top`` sign-off
     - 22:07:24
     - 00:00:27
     - 1 h 53 min 3 s
   * - own layout checks, ECO revision then base
     - 23:43:52
     - 00:07:58
     -
   * - ``make handoff``
     - 00:08:14
     - 00:09:08
     -
   * - whole ``make release``
     - 21:21:35
     - 00:09:11
     - 2 h 47 min 36 s (10,056 s), exit status 0

DRC was the longest check at the top (5,715 s base, 5,744 s ECO), then mutants (3,846 s and
4,208 s).

Every layout built in the clone has the same DEF, byte for byte, as release 1.0 and the working
copy (sha256 ``0ee1da03`` quadrant, ``cfa58e12`` address/tag, ``1d58f8fa`` top and
``3f01b68a`` ECO revision).

Verdicts
--------

::

    SIGNOFF PASS tl1_quadrant: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tl1_addr_tag: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tl1_top-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS tl1_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The lock check is not applicable in a clone without the lock folder. In the working copy at
b4d40ae, ``signoff run --only lock`` passed for each of the four configurations after the run. Every figure equals that of release 1.0. The record check
compared each configuration's main figures with ``runs/signoff.csv`` as committed in b4d40ae
(its rows last written by the partitions' and the base top's whole runs on the same layouts
and by the ECO revision's run of a54f11a), and every one of its figures
equals this run's to the csv's rounding (at most 4 parts in a million apart). The csv holds no
commit column, so this record names the commit for it.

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
   * - lines and branches covered
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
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
   * - record items passed
     - 20 of 20
     - 20 of 20
     - 22 of 22
     - 22 of 22

The ECO revision's frozen check passed its 5 items (logic, clock tree, outline and pins, with
the 187 quad-in pins excepted), with 1,054 cells added, 617 removed, 766 resized and 132 moved.

Own layout checks
-----------------

ECO revision (``make own-checks-layout REVISION=eco``)::

    flat timing: setup WNS 6.5 ps (func SS), hold WNS 5.9 ps (func SS), TNS 0.0 / 0.0 ps over 4 views: PASS
    idle power: standard cells 1.654 mW idle against 54.517 mW at full load, 3.0%, limit 15%: PASS
    ECO budgets: quad_in_* 500 ps, texel_out_* 550 ps: PASS

Base revision (``make own-checks-layout``)::

    flat timing: setup WNS 8.8 ps (func SS), hold WNS 9.9 ps (func FF), TNS 0.0 / 0.0 ps over 4 views: PASS
    hierarchy skew: spread 67.4 ps at SS, 59.0 ps at FF, worst 67.4 ps, limit 100 ps: PASS
    channels: widest plain channel 8.316 um (u_addr_tag to u_quadrant0), limit 12 um: PASS
    utilization: tl1_quadrant 54.0% (53%), tl1_addr_tag 54.4% (52%), band 3 points: PASS
    idle power: standard cells 1.647 mW idle against 54.403 mW at full load, 3.0%, limit 15%: PASS
    SCAN SHIFT PASS (address/tag partition, and all 14 chains of the hierarchy)

The ECO revision's hierarchy skew, channels, utilization and scan shift (the address/tag
partition and all 14 chains of the hierarchy, on the ECO netlist) passed with the same figures
as the base.

Hand-off views
--------------

::

    build/handoff/base/tl1_quadrant/MANIFEST: 12 files, signoff 1.6d tl1_quadrant: SIGNOFF PASS (release)
    build/handoff/base/tl1_addr_tag/MANIFEST: 12 files, signoff 1.6d tl1_addr_tag: SIGNOFF PASS (release)
    build/handoff/base/tl1_top/MANIFEST: 12 files, signoff 1.6d tl1_top: SIGNOFF PASS (release)
    build/handoff/eco/tl1_top/MANIFEST: 12 files, signoff 1.6d tl1_top-eco: SIGNOFF PASS (release)

Each manifest names commit b4d40ae. The top's models of both revisions from this run were
compared with flat timing of the same run (run record *Timing models of the top*).

What was not run or is not met
------------------------------

- The lock check did not run in the clone. It ran alone in the working copy, as above.
- The bench reaches no state in which a data bank holds a fill word, so the S2 and S3 rules and
  four mutants rest on the model runs (run record *Mutants*, section Held fill words).
