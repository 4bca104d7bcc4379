# Trnava-TL1

Trnava-TL1 is the texture L1 cache of one GPU shader multiprocessor. It takes one quad of four
bilinear footprints (sixteen taps) per cycle, looks their 128-byte lines up in four tag banks,
reads the texels from sixteen data banks of 4 KB, fetches missing lines from the memory side in
any order, and returns sixteen 64-bit texel slots per quad in the order the quads came in. It is
built in ASAP7 at 1.0 GHz (1,000 ps at SS, 0.63 V, 100 C) as three hardened levels: `tl1_top`,
one `tl1_addr_tag` and four `tl1_quadrant` from one abstract, with 40 SRAMs in all.

![Placed top level with the address/tag column and the four quadrants](runs/tl1_top_place.png)

The picture is the top level placed on the views of the routed partitions (commit 593f8e3).

## Status

Not signed off. The RTL is frozen (commit ca70e2c), and the outline of every level was derived
at freeze from its placed area (specification, section Outlines at RTL freeze). Every level is
routed to GDS from `make`. At commit 593f8e3 the whole `signoff run` of `tl1_quadrant` and of
`tl1_addr_tag` ends in SIGNOFF PASS, and that of `tl1_top` ends in SIGNOFF FAIL on the IR drop alone, 28 checks passed (run record
RTL freeze, outlines and second sign-off). The project's own layout checks are in the table
below, with those that have not run marked so.

| level | die (um) | setup / hold (sign-off) | whole sign-off | state |
|---|---|---|---|---|
| `tl1_quadrant` | 225.774 x 75.6 | +37.4 / +14.9 ps | SIGNOFF PASS, 27 checks | closed |
| `tl1_addr_tag` | 34.884 x 290.88 | +2.0 / +10.2 ps | SIGNOFF PASS, 27 checks | closed |
| `tl1_top` | 313.83 x 345.024 | +27.4 / +11.9 ps | SIGNOFF FAIL on the IR drop alone, 28 checks passed | open (IR drop) |

| target | limit | measured | source | state |
|---|---|---|---|---|
| core clock after routing, every level | setup and hold slack not negative at SS and FF, both modes | quadrant +37.4 / +14.9 ps, address/tag +2.0 / +10.2 ps, top +27.4 / +11.9 ps | sign-off slack check, commit 593f8e3 | met |
| skew at the port registers | within 50 ps of the mean | quadrant 18.2 ps, address/tag 18.2 ps, top 26.7 ps | sign-off clocks check | met |
| skew across the hierarchy | at most 100 ps | 108.1 ps at SS, 74.2 ps at FF (flat timing of the three sign-off outputs) | `make check-hierarchy-skew` | open, in `signoff/pending` |
| static IR drop | 0.8% in each partition, 2.2% at the top | quadrant 0.36%, address/tag 0.65%, top 4.10% on VDD and 6.72% on VSS | sign-off ir check | partitions met, top open |
| DRC and LVS | no marker, no open or short | quadrant and address/tag clean, top clean | sign-off drc and lvs checks | met |
| throughput, conflict-free all-hit stream | at least 1.0 quad per cycle | 1.000 | bench run `test=workload`, every sign-off run | met |
| hit latency | at most 12 cycles | 10 (asserted by the bench) | bench run `test=workload` | met |
| data-bank conflict cost | as the interface specification states | every case of `test=layout` exact | run record Conflict throughput | met |
| coverage | 90% of lines and branches | 100% and 100% at every level | sign-off coverage check | met |
| mutants | 26 of 30, 14 of 20 in control | quadrant 27 and 18, address/tag 27 and 18, top 29 and 18 | sign-off mutants check | met |
| request queue depth | 4 to 12, one quad per cycle | 8 | run record Queue depth | chosen |
| cells as placed | about 111,000 | 120,979 placed (4 x 16,154 + 27,712 + 28,651), 144,450 routed (4 x 18,500 + 29,236 + 41,214) | `checks/slvt_share.py` on the placed and routed DEFs, commit 593f8e3 | 9% over at placement, 1,249 of the top's cells are port buffers |
| SLVT share | at most 32% of cells | 4.7% of all cells as routed (address/tag 23.0%, other levels 0%) | `make check-slvt` and `checks/slvt_share.py` on the final DEFs | met |
| utilization | quadrant 53%, address/tag 52% | placed 52.9% and 52.1%, routed 54.0% and 54.2% | `make check-utilization` and `checks/utilization.py` on the placed DEFs | met |
| plain top channels | at most 12 um | 8.316 um (column to quadrant 0) | `make check-channels` | met |
| idle standard-cell power | at most 15% of full load | 3.1% (1.662 mW idle against 54.232 mW) | `make check-idle-power` | met |
| flat timing of the hierarchy | setup and hold at SS and FF, both modes | setup +38.9 ps (func SS), hold +10.2 ps (func FF), TNS 0 in all four views | `make check-flat-timing` | met |
| miss handling model check | both models pass | pass, 2.6 million states | `make model` | met |
| constraints against the locked limits | `signoff run --early` passes | passes at every level | `make early` in `make test` | met |
| ECO revision (quad in to the north edge) | signs off with the frozen clock tree | not started | | open |

## What is open

- Static IR drop at the top: 4.10% on VDD and 6.72% on VSS against 2.2%. The M8 and M9
  mesh feeds VSS at half as many points as VDD, and the sign-off command adds each SRAM's
  2.5 mW to its Liberty power (42.6 mW of a quadrant's 50.3 mW, where the specification gives
  20 mW). It stands in `signoff/pending`.
- Skew across the hierarchy: 108.1 ps at SS against 100 ps, set by one tag SRAM clocked early
  and the quadrant SRAMs one buffer after their leaves (99.8 ps without that SRAM). It stands
  in `signoff/pending`.
- The address/tag partition's global routing ends with 5,013 tracks of overflow on M3 and M5,
  which detailed routing clears. Its setup slack at sign-off is +2.0 ps.
- The scan shift simulation of the address/tag partition and of all 14 chains of the whole
  hierarchy (`make check-scan-addr-tag`, `make check-scan-hierarchy`) has passed on netlists
  written from the routed databases, not yet on the sign-off outputs of all three levels.
- The CI test takes about 18 minutes, most of it in the top's mutants.
- The ECO revision has not been started.

## Building and testing

The CI test command is `make test`. It runs, for every level, `signoff run --only
lock,design,bench,coverage,mutants` (the testbench on RTL, coverage and the drawn mutants),
synthesis of every level, the quadrant through placement with its placed netlist proved equal
to the RTL, the project's own checks, and `signoff run --early` at every level. It takes about
18 minutes on 15 cores.

Other targets:

- `make model`: the Murphi models of the miss handling (needs the rumur package).
- `make synth`, `make place-LEVEL`, `make equiv`, `make early`.
- `make signoff`: every level through sign-off, partitions first.
- `make own-checks-layout`: flat timing, skew across the hierarchy, channels, utilization,
  idle power, and the scan shift of the address/tag partition and of the whole hierarchy, on
  the outputs of the three sign-off runs.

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
| `runs/` | run table, run records and layout pictures |
| `tools/` | tool settings, synthesis script and versions |
