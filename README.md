# Trnava-TL1

Trnava-TL1 is the texture L1 cache of one GPU shader multiprocessor. It takes one quad of four
bilinear footprints (sixteen taps) per cycle, looks their 128-byte lines up in four tag banks,
reads the texels from sixteen data banks of 4 KB, fetches missing lines from the memory side in
any order, and returns sixteen 64-bit texel slots per quad in the order the quads came in. It is
built in ASAP7 at 1.0 GHz (1,000 ps at SS, 0.63 V, 100 C) as three hardened levels: `tl1_top`,
one `tl1_addr_tag` and four `tl1_quadrant` from one abstract, with 40 SRAMs in all.

![Placed top level with the address/tag column and the four quadrants](runs/tl1_top_place.png)

The picture is the top level of main placed on the views of the routed partitions (commit
4f3cbca).

## Status

Release 1.1 (commit dc421d8) is the released design. One `make release` on a fresh clone signed
off every level and both revisions of the top with the release bars (section Release 1.1).
Release 1.1 has a fault in `STATUS.STALE_FILL`: a stale fill taken up to about 14 `clk` cycles
after a write that clears the bit can be lost from it, although `STALE_FILLS` counts it.

Main carries the repair of that fault, with the RTL freeze moved to commit 41041ed, and the
recovery of the partitions (section Main since release 1.1). Whole sign-off runs of the working
build gave SIGNOFF PASS at every level and in both revisions, the partitions at commit 41041ed
and the top and the ECO revision at commit 4f3cbca, and the project's own layout checks passed
on both revisions. They ran without the release bars, and no release was made: release 1.2
waits on the address/tag partition's global-route overflow, which stands in `signoff/pending`
after three attempts.

Setup and hold below are sign-off's, at SS and FF in both modes. The partitions' figures rest on
SRAM models with a typical view only (0.7 V, 25 C), derated by 10% each way, wherever a path
touches an SRAM, and the top's rest on the partitions' timing views, so all are estimates
(specification, section Budgets between levels). The worst SRAM path is given separately.

| level | die (um) | setup / hold, estimates | worst SRAM path, SS setup / hold, FF setup / hold | sign-off on main | state |
|---|---|---|---|---|---|
| `tl1_quadrant` | 225.774 x 75.6 | +48.6 / +7.1 ps | +89.1 / +73.6, +511.8 / +7.5 ps | SIGNOFF PASS, 29 checks | closed |
| `tl1_addr_tag` | 34.884 x 290.88 | +24.9 / +9.7 ps | +84.2 / +75.9, +343.6 / +16.8 ps | SIGNOFF PASS, 29 checks | global-route overflow open |
| `tl1_top`, base revision | 313.83 x 345.024 | +23.0 / +12.5 ps | no SRAM at this level | SIGNOFF PASS, 30 checks | closed |
| `tl1_top`, ECO revision | 313.83 x 345.024 | +13.5 / +10.6 ps | no SRAM at this level | SIGNOFF PASS, 30 checks | closed, awaits the multiprocessor owner's approval |

The SRAM figures are the worst endpoint slacks in the sign-off timing reports (`sta.tsv` of each
mode and corner) whose endpoint is an SRAM pin or whose worst path starts at one. Release 1.1's
figures are in its section below, and they rest on the same models.

## Release 1.1

- Run: `make release` on a fresh clone of dc421d8 in the CI environment, beside the lock
  folder, 2026-12-25 04:16 to 07:13 UTC, 2 h 57 min 6 s. The partitions were signed off side by
  side, then the base top and the ECO revision side by side, then the own layout checks of both
  revisions and `make handoff`. The partitions' DEFs equal release 1.0.1's byte for byte.
- Verdicts: `SIGNOFF PASS tl1_quadrant: 29 passed`, `SIGNOFF PASS tl1_addr_tag: 29 passed`,
  `SIGNOFF PASS tl1_top: 31 passed`, `SIGNOFF PASS tl1_top-eco: 31 passed`.
- `make release` now ends with `make check-timing-models` for both revisions, which came after
  release 1.1. Run on that release's outputs, it passes for both (run record *Timing models of
  the top*, section Make target).

| figure | release 1.0.1 | release 1.1 | target |
|---|---|---|---|
| `tl1_top` cell area (sign-off) | 5,221.64 um2 | 4,150.28 um2 | at most 4,700 |
| `tl1_top-eco` cell area (sign-off) | 5,253.07 um2 | 4,148.11 um2 | at most 4,730 |
| the top's hold buffers, routed (`make cell-kinds`) | 7,446 | 2,637 | at most 3,700 |
| the top's routed cells | 41,395 | 26,999 | |
| `tl1_top` power (sign-off) | 256.01 mW | 254.48 mW | not higher |
| full-load standard-cell power of the hierarchy (`make check-idle-power`) | 54.403 mW | 53.481 mW | not higher |
| setup / hold, top and ECO revision (sign-off, estimates on the partitions' views) | +5.7 / +12.7 and +5.1 / +7.7 ps | +22.3 / +8.5 and +13.3 / +8.5 ps | at least +5.0 |
| flat timing setup / hold, base and ECO revision (estimates where a path touches an SRAM) | +8.8 / +9.9 and +6.5 / +5.9 ps | +19.9 / +8.5 and +5.4 / +8.5 ps | at least +5.0 |
| ECO cells added and moved | 1,054 and 132 | 152 and 134 (1.1% of 26,999) | at most 3% |
| cells of the hierarchy, placed | 120,917 | 116,200 | about 111,000 |

Targets against release 1.1's run:

| target | limit | measured | source | state |
|---|---|---|---|---|
| core clock after routing, every level | setup and hold slack not negative at SS and FF, both modes | quadrant +42.0 / +14.8 ps, address/tag +18.1 / +9.9 ps, top +22.3 / +8.5 ps, ECO revision +13.3 / +8.5 ps, all estimates (SRAM models with a typical view only, the top on the partitions' views) | sign-off slack check | met |
| skew at the port registers | within 50 ps of the mean | quadrant 19.7 ps, address/tag 19.8 ps, top 26.2 ps, ECO revision 26.2 ps | sign-off clocks check | met |
| skew across the hierarchy | at most 100 ps | 66.6 ps at SS, 67.9 ps at FF, base; 66.7 and 67.9 ps, ECO revision | `make check-hierarchy-skew` | met |
| static IR drop | 0.8% in each partition, 2.2% at the top | quadrant 0.33%, address/tag 0.65%, top 2.10% in both revisions | sign-off ir check | met, at the larger SRAM power below |
| DRC and LVS | no marker, no open or short | clean at every level and in both revisions | sign-off drc and lvs checks | met |
| throughput, conflict-free all-hit stream | at least 1.0 quad per cycle | 1.000 | bench run `test=workload`, every sign-off run | met |
| hit latency | at most 12 cycles | 10 (asserted by the bench) | bench run `test=workload` | met |
| data-bank conflict cost | as the interface specification states | every case of `test=layout` exact | run record Conflict throughput | met |
| coverage | 90% of lines and branches | 100% and 100% at every level | sign-off coverage check | met |
| mutants | 26 of 30, 14 of 20 in control | quadrant 27 and 18, address/tag 27 and 18, top 29 and 18 | sign-off mutants check | met |
| review fixes taken out | the bench fails on each | 10 of 10 faults caught (R1, R2, R4, R5, S1, S4, S5); S2 and S3 not reachable by the bench | sign-off faults check of the top | met, S2 and S3 on the model runs |
| request queue depth | 4 to 12, one quad per cycle | 8 | run record Queue depth | chosen |
| cells as placed | about 111,000 | 116,200 placed (4 x 16,154 + 27,712 + 23,872), 130,772 routed (4 x 18,533 + 29,641 + 26,999); release 1.0.1 placed 120,917 | `make cell-kinds` on the placed and final DEFs | 5% over at placement, all of it in the top, which places 23,872 cells against 11,000; its synthesized cells alone are 17,380 (run records *Cell counts by kind*, *Area recovery of the top*) |
| SLVT share | at most 32% of cells | 5.5% of all cells as routed (address/tag 24.2%, ECO revision of the top 2.4%, other levels 0%) | `checks/slvt_share.py` on the final DEFs, by hand (no make target measured the routed layouts then) | met |
| utilization | quadrant 53%, address/tag 52% | routed 54.0% and 54.4% | `make check-utilization` on the final DEFs | met |
| plain top channels | at most 12 um | 8.316 um (column to quadrant 0) | `make check-channels` | met |
| idle standard-cell power | at most 15% of full load | 3.3% in both revisions (base 1.744 mW idle against 53.481 mW) | `make check-idle-power` | met |
| flat timing of the hierarchy | setup and hold at SS and FF, both modes | estimates where a path touches an SRAM: base setup +19.9 ps (func SS), hold +8.5 ps (func FF); ECO setup +5.4 ps (func SS), hold +8.5 ps (func FF); TNS 0 in all views | `make check-flat-timing` | met |
| scan shift through every chain | every chain shifts | all 14 chains of the hierarchy, 29,558 flops, on the sign-off netlists of both revisions; quadrant and address/tag chains alone too | `make check-scan`, `check-scan-addr-tag`, `check-scan-hierarchy` | met |
| miss handling model check | both models pass | pass, 2.6 million states | `make model` | met |
| constraints against the locked limits | `signoff run --early` passes | passes at every level | `make early` in `make test` | met |
| ECO revision (quad in to the north edge) | signs off with the frozen clock tree, budgets 500 and 550 ps, at most 3% of the top's cells added or moved | SIGNOFF PASS; frozen logic, clock tree, outline and other pins unchanged; 152 cells added and 134 moved (1.1%); every quad-in and texels-out port held to 500 and 550 ps | release sign-off, `make check-eco-budgets` | met |

## Release 1.0.1

- Run: `make release` on a fresh clone of b4d40ae in the CI environment, 2026-12-24 21:21 to
  2026-12-25 00:09 UTC, 2 h 47 min 36 s. The partitions were signed off side by side (28 and 32
  min), then the base top and the ECO revision side by side (1 h 53 min and 1 h 36 min), then
  the own layout checks of both revisions and `make handoff`. Every layout had the same DEF,
  byte for byte, as release 1.0.
- Verdicts: `SIGNOFF PASS tl1_quadrant: 28 passed`, `SIGNOFF PASS tl1_addr_tag: 28 passed`,
  `SIGNOFF PASS tl1_top: 30 passed`, `SIGNOFF PASS tl1_top-eco: 30 passed`. The lock check is not
  applicable in a clone without the lock folder.
- Views: `make handoff` builds them in `build/handoff/base/{tl1_quadrant,tl1_addr_tag,tl1_top}`
  and `build/handoff/eco/tl1_top`, each with a manifest of digests, commit and verdict
  (integration notes, section Hand-off views). They are not committed.
- Release 1.0 is commit a54f11a, which has the same design files, and its four runs were made at
  two commits (run record *Release 1.0*). Release 1.0.1 is commit b4d40ae. Earlier versions of
  this file named tags v1.0 and v1.0.1 for them, but the repository keeps no tags.

## Area recovery of the top

Release 1.0.1 routed 41,395 cells in the top, 23,988 of them buffers. Release 1.1 takes most of
them out at their causes (run record *Area recovery of the top*): the router's repair no longer
buffers nets into and over the partitions against crosstalk and pads no hold ends that meet its
margin, the quad-in queue is clocked ahead of the mean, the scan chains are put in order by
clock leaf after the tree, and every clock gate stays in LVT for the ECO revision, whose repair
now sizes cells rather than buffering. The RTL and the partitions are unchanged. Partial
sign-off runs of the working build at commit 3acb763 gave the same figures as the release, whose
top layouts are the same DEFs byte for byte.

## Main since release 1.1

Main differs from release 1.1 in three pieces of work, each with its run record.

- Recovery of the partitions (run record *Recovery of the partitions*). The quadrant and the
  address/tag partition put their scan chains in order by clock leaf after the tree and repair
  hold only where it misses the margin, the router's repair at global route is skipped at every
  level, and the address/tag partition has a new supply grid and a placement density of 0.60.
  The outlines, the pins and both abstracts' footprints are unchanged.
- `STATUS.STALE_FILL` (run record *STALE_FILL in the APB domain, and the SLVT share on the
  layouts*). The flag is held in the APB domain, where a write of 1 clears it, and the core
  reports each stale fill by a toggle that the APB side acknowledges, so no stale fill taken
  after the clearing write is lost. The command channel carries the invalidate alone. Only the
  top's RTL changed, and the RTL freeze moved to commit 41041ed.
- The top's layout. The base is laid out against the ECO revision's 550 ps on `texel_out_ready`
  and ends with a routed repair at sign-off's 450 ps, takes 20 ps more outside on quad in than
  sign-off for flat timing's port reference, and moves a port register group's clock gate only
  within 40 ps of the mean. The top's and the ECO revision's repairs keep 15 ps of hold.

The SLVT share is now measured on the final layout of every level and of both revisions, in the
own layout checks that `make signoff` and `make release` run.

Figures on main come from whole sign-off runs of the working build, the partitions at commit
41041ed and the top and the ECO revision at commit 4f3cbca, each with SIGNOFF PASS, and from the
own layout checks on their outputs. The layout files are those of the current commit.

| figure | release 1.1 | main | target | state |
|---|---|---|---|---|
| `tl1_quadrant` routed hold buffers (`make cell-kinds`) | 2,419 | 755 | at most 1,200 | met |
| `tl1_addr_tag` routed hold buffers | 1,086 | 269 | at most 600 | met |
| the top's routed hold buffers, base and ECO revision | 2,637 | 3,094 and 3,104 | at most 3,700 | met |
| `tl1_addr_tag` global-route overflow (flow log) | 4,767 tracks | 1,162 tracks | 0 | missed after three attempts, open |
| `tl1_quadrant` cell area (sign-off) | 3,191.66 um2 | 3,071.1 um2 | at most 3,150 | met |
| `tl1_addr_tag` cell area (sign-off) | 4,365.28 um2 | 4,243.1 um2 | at most 4,350 | met |
| top cell area (sign-off): base, ECO revision | 4,150.28, 4,148.11 um2 | 4,110.8, 4,109.3 um2 | at most 4,700 and 4,730 | met |
| full-load standard-cell power (`make check-idle-power`), base | 53.481 mW | 52.873 mW | not higher | met |
| `power_mw`: quadrant, address/tag, top, ECO revision | 50.35, 39.97, 254.48, 254.50 | 50.35, 39.65, 253.99, 254.02 | not higher | met |
| idle standard-cell power, base and ECO revision | 3.3% | 2.9% and 2.9% (1.525 and 1.535 mW) | at most 15% of full load | met |
| sign-off setup / hold (estimates): quadrant, address/tag | +42.0 / +14.8, +18.1 / +9.9 ps | +48.6 / +7.1, +24.9 / +9.7 ps | not negative; 5 ps kept | met |
| sign-off setup / hold (estimates): top, ECO revision | +22.3 / +8.5, +13.3 / +8.5 ps | +23.0 / +12.5, +13.5 / +10.6 ps | not negative; 5 ps kept | met |
| flat timing setup / hold (estimates), base and ECO revision | +19.9 / +8.5, +5.4 / +8.5 ps | +23.0 / +7.2, +4.0 / +6.4 ps | not negative; 5 ps kept | met; ECO revision's setup 1.0 ps under the 5 ps kept |
| skew across the hierarchy, base and ECO revision | 66.6 / 66.7 ps | 73.5 / 73.5 ps | at most 100 | met |
| static IR drop: quadrant, address/tag, top | 0.33%, 0.65%, 2.10% | 0.36%, 0.63%, 2.10% | 0.8%, 0.8%, 2.2% | met |
| utilization as routed: quadrant, address/tag | 54.0%, 54.4% | 53.3%, 53.2% | 53% and 52%, within 3 points | met |
| SLVT share of the cells as routed (`make check-slvt`) | 5.5% (hand run) | 5.2% base, 5.9% ECO revision (address/tag 22.6%, ECO revision's top 2.8%, others 0%) | at most 32% | met |
| ECO cells added and moved | 152 and 134 (1.1%) | 221 and 148 (1.3% of 27,410) | at most 3% | met |
| cells of the hierarchy, routed | 130,772 | 122,897 (4 x 16,773 + 28,405 + 27,400) | | |
| cells of the hierarchy, placed | 116,200 | 116,436 (4 x 16,154 + 27,890 + 23,930) | about 111,000 | 5% over, all of it in the top |

The throughput of the conflict-free all-hit stream is 1.000 quad per cycle and the hit latency
10 cycles in the bench's `workload` run of every sign-off run. Coverage is 100% of lines and
branches at every level (the top leaves 2 of 477 points out, which its configuration gives a
reason for). The drawn mutants leave the survivors of release 1.1: quadrant 27 of 30 and 18 of
20, address/tag 27 and 18, top 29 and 18 (run record *Mutants*). The scan shift checks
(`check-scan-addr-tag`, `check-scan-hierarchy`), the channel and the utilization checks pass on
both revisions. Flat timing's worst setup path is a quadrant's scan chain output into
`scan_out[1]` in the ECO revision (func SS, +4.0 ps), and its worst hold path a `fill_data`
input into the fill port register (func FF). Partition input minimum delays stay at 0 ps
(specification, section Budgets between levels).

## What is open

- Power basis: the sign-off command adds the limits' `macro_mw` (2.5 mW and 0.8 mW) to each
  SRAM's own Liberty power, so every level is judged at more SRAM current than the
  specification's figure, and the static drop only grows with current.
- No bench input can make a data bank hold a fill word at queue depth 8, so the victim bar and
  the fill buffer rules (review findings S2 and S3) pass the bench with or without them, and
  only the model runs show them to be needed. Their fault patches stay out of the sign-off
  configuration (run record *Mutants*, section Held fill words).
- On the views and layouts of release 1.1, the top's timing models read up to 1.2 ps kinder
  than flat timing at an interface port (ECO revision, `quad_in_v[63]` in hold), 2.4 to 8.3 ps
  kinder in hold at the ten scan inputs into the partitions' chains, whose own models keep
  nominal arcs, and up to 62 ps at the resets under their maximum delay (run record *Timing
  models of the top*, section Release 1.1). Every view was read back to carry its own corner's
  delays. `make check-timing-models` repeats the comparison and shows these ports without
  judging them.
- The top's IR drop meets its 2.2% share by 0.10% of the supply (0.7 mV) in release 1.1 and on
  main (2.10%). It depends on the
  offset between the macro and the chip's bump map, which the specification fixes.
- The address/tag partition's global routing ends with 4,767 tracks of overflow on M3 and M5 in
  release 1.1, caused by the M5 and M6 straps every 2.7 um, which detailed routing clears. On
  main the new grid and placement density bring it to 1,162 tracks (commit fea1619, rebuilt
  unchanged at commit 41041ed), beside the lowest three SRAMs, where only M3 and M5 in the 17 um
  channel west of the stack carry vertical routes. A soft placement blockage at the channel's
  mouth did not lower it. It stands in `signoff/pending` after three attempts, and release 1.2
  waits on it.
- Release 1.1 keeps the `STATUS.STALE_FILL` fault that main repairs, until a release is made
  from main (integration notes, section Memory side).
- On main's layouts `make release` was not run. `make handoff` built the views of both revisions
  from main's sign-off runs, but they are not a release. `make check-timing-models` fails on them
  in both revisions: the top's model reads setup at `scan_in[8]` 2.3 ps kinder than flat timing
  (237.6 against 235.3 ps in the base, func SS), where the tolerance is 1.6 ps. That input runs
  into the address/tag partition's chain, and the partitions' own models keep nominal delay
  arcs, the cause for which hold at these inputs is shown and not judged. The check stays as it
  is, and the miss is open.
- The interface bounds the time from a stale fill to `STATUS.STALE_FILL` at five `pclk` cycles,
  or ten behind another stale fill. The bound is reasoned from the RTL. The bench reads the bit
  later than five cycles, and no directed run measures the bound.
- Flat timing of the ECO revision keeps 4.0 ps of setup on a quadrant's scan chain output into
  `scan_out[1]` in functional mode, 1.0 ps under the 5 ps that the layouts aim to keep. The
  check's limit is no negative slack, which it meets. Sign-off of the ECO revision, on the
  partitions' views, reads +13.5 ps at its worst path.
- No level has a crosstalk analysis, since the sign-off timing has none, and since release 1.1
  the top's repair no longer buffers nets into and over the partitions against crosstalk
  (integration notes, section Open items).
- The top places 28,589 cells in release 1.0.1, 23,872 in release 1.1 and 23,930 on main
  against its estimate of 11,000. Its synthesized logic and flops alone come to 17,380 (run record *Cell counts by
  kind*). Of the buffers left, the fill inputs keep one delay cell a bit (2,075), the fill words
  keep 2,085 repair buffers for slew on their long wires, and the gather bits 1,924 (run record
  *Area recovery of the top*, section What is left).

## Building and testing

The CI test command is `make test`. It runs, for every level side by side, `signoff run --only
lock,design,bench,coverage,mutants` (the testbench on RTL, coverage and the drawn mutants), and
beside them synthesis of every level, the quadrant through placement with its placed netlist
proved equal to the RTL, the project's own checks, and `signoff run --early` at every level. On
a clean clone of commit 4f3cbca with an empty home folder it took 10 min 7 s on 15 cores, beside
two whole sign-off runs.

Other targets:

- `make model`: the Murphi models of the miss handling (needs the rumur package).
- `make synth`, `make place-LEVEL`, `make equiv`, `make early`.
- `make cell-kinds` and `make buffer-classes`: cells of every level by kind, and the top's buffers by net class with their area.
- `make signoff`: every level built to GDS and signed off, the two partitions side by side and
  then the base top and the ECO revision side by side (`SIGNOFF_JOBS` each, 7 by default), and
  the own layout checks of both revisions. `make release` does the same with the release bars
  and then builds the hand-off views.
- `make handoff`: GDS, abstract, timing models at three corners, netlists, SPEF and SDC of
  each level and revision, from its sign-off run, in `build/handoff/REVISION/LEVEL` with a
  manifest (integration notes, section Hand-off views).
- `make final-tl1_top_eco`: the ECO revision's layout, made by `eco/tl1_top_eco.tcl` on a copy of
  the routed base top, and `make signoff-tl1_top_eco` its sign-off.
- `make check-timing-models REVISION=base` or `REVISION=eco`: the top's hand-off timing models
  against flat timing of the hierarchy, port by port, in functional mode at SS and FF. `make
  release` runs it for both revisions after the hand-off views.
- `make own-checks-layout REVISION=base` or `REVISION=eco`: flat timing, skew across the
  hierarchy, channels, utilization, the SLVT share, idle power, the scan shift of the
  address/tag partition and of the whole hierarchy, and for the ECO revision its port budgets,
  on the final layouts and the outputs of the sign-off runs.

The project needs the installed sign-off command `signoff`, the OpenROAD flow scripts with the
ASAP7 platform (`FLOW_HOME`), Verilator and Python 3. Synthesis, layout, simulation and
equivalence tools, their versions, and which runs each step are listed in the Tools note in `tools/`;
the rest of the project names them only through the variables of `tools/tools.mk`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, partition boundaries, miss handling, verification plan, integration notes, design review |
| `rtl/` | RTL by level (`top`, `addr_tag`, `quadrant`) and the wrappers in `common` |
| `model/` | Python reference model, Murphi models, SRAM models |
| `tb/`, `tests/cases/` | top-level testbench and its generated vectors |
| `constraints/` | constraints by level and mode |
| `flow/`, `scripts/` | floorplan, pin, macro, supply grid and placement hooks, layout checks and pictures |
| `checks/` | the project's own checks |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the locked limits |
| `eco/` | the ECO revision's script and make rules |
| `runs/` | run table, run records and layout pictures |
| `tools/` | tool settings, synthesis script and versions |
