# Trnava-TL1

Trnava-TL1 is the texture L1 cache of one GPU shader multiprocessor. It takes one quad of four
bilinear footprints (sixteen taps) per cycle, looks their 128-byte lines up in four tag banks,
reads the texels from sixteen data banks of 4 KB, fetches missing lines from the memory side in
any order, and returns sixteen 64-bit texel slots per quad in the order the quads came in. It is
built in ASAP7 at 1.0 GHz (1,000 ps at SS, 0.63 V, 100 C) as three hardened levels: `tl1_top`,
one `tl1_addr_tag` and four `tl1_quadrant` from one abstract, with 40 SRAMs in all.

![Placed top level with the address/tag column and the four quadrants](runs/tl1_top_place.png)

The picture is the top level placed on abstracts of the placed partitions (commit f3c43be, run table).

## Status

Not signed off. Every level is routed to GDS from `make` (commit 9725bcd). Whole `signoff run`s
of the quadrant (layout identical to that of commit 9725bcd) and of the address/tag partition
(commit e8e8d6d) end SIGNOFF FAIL only on items listed in `signoff/pending`, and a partial run
of the top (timing, clocks, routing, grid, parasitics, electrical, structure, crossings) passes
setup and hold at every corner. Every bench run passes on RTL, with the conflict costs now
stated by the interface specification (run record Conflict throughput). Flat timing, skew
across the hierarchy and idle power (own checks in `checks/`) have not yet run on the routed
top. RTL freeze has not been declared. The table below keeps the placement figures of the
earlier commits; the routed figures are:

| level | setup / hold after routing | sign-off | open items |
|---|---|---|---|
| quadrant | +42.2 / +14.9 ps | 23 checks pass, coverage 100% lines and branches, mutants 24 of 30 (bar 85%) | mutants |
| address/tag | +33.9 / +12.2 ps (flow), slack check passes | DRC, LVS, equivalence, timing pass | IR drop 1.66% (0.8%), gate-level runs, port buffers, mutants |
| top | functional +7.5 / +11.5 ps (flow), slack check passes | partial run only | unread APB inputs, a shift-mode crossing entry, port buffers; DRC, LVS, IR, power not yet run |

SLVT is 23.2% of the address/tag partition's cells and 4.7% of all 143,940 cells as routed
(`checks/slvt_share.py` on the final DEFs).

| target | limit | measured | source | state |
|---|---|---|---|---|
| core clock, placed WNS, quadrant | 1,000 ps, WNS within -50 ps | +71.5 ps, TNS 0 | `make test` (run table, Runs), commit f3c43be | met at placement |
| core clock, placed WNS, address/tag | 1,000 ps, WNS within -50 ps | -46.4 ps, TNS -2,590 | run record Address/tag partition, placed timing, third round, commit a030f57 | met at placement |
| core clock, placed WNS, top (estimate) | 1,000 ps, WNS within -50 ps | +71.1 ps, TNS 0 | run table (Runs), commit f3c43be | met at placement, estimate |
| whole sign-off, quadrant | SIGNOFF PASS | SIGNOFF OPEN (22 pass; bench, coverage, mutants, gatesim, electrical pending) | `signoff run` with `--record`, commit c7052fa (run record Quadrant, routed layout and first sign-off) | open |
| quadrant after routing, SS / FF | setup and hold slack not negative | setup +54.0 ps, hold +4.4 ps | same run | met |
| quadrant clock | skew within 100 ps, port registers within 30 ps of the mean, clock pin slew 60 ps | skew 18.6 ps, port skew 10.8 ps, slew 29.0 ps | same run | met |
| quadrant DRC, LVS, IR drop | no marker, no open or short, 0.8% | 0 markers, 0 opens and shorts, 0.36% | same run | met |
| address/tag at global route (trial) | setup not negative | -47.6 ps, hold +10.1 ps | run record Address/tag partition, clock tree and global route | open |
| throughput, conflict-free all-hit stream | at least 1.0 quad per cycle | 1.000 | bench run `test=workload`, sign-off bench check at commit b3e570b | met on RTL |
| hit latency | at most 12 cycles | 10 (asserted) | bench run `test=workload`, commit b3e570b | met on RTL |
| data-bank conflict cost | one cycle per extra word (interface specification) | 88 and 252 cycles against 79 and 157 | bench run `test=layout` | open, listed in signoff/pending |
| request queue depth | 4 to 12, one quad per cycle | 8 (7 would be nearer the planned size but halves conflict throughput) | run record Queue depth | chosen |
| cells as placed | about 111,000 | 100,077 synthesized (4 x 14,353 + 25,289 + 17,376); 123,298 placed (4 x 16,214 + 27,887 + 30,555) | `make synth` and `make check-slvt` at commit f3c43be | estimate, placement only |
| SLVT share | at most 32% of cells | 0.0% at every level | `make check-slvt`, commit f3c43be | met at placement |
| utilization | quadrant 53%, address/tag 52% | 51.5%, 53.1% | `make check-floorplan-LEVEL` | near target |
| miss handling model check | both models pass | pass, 2.6 million states | `make model`, Trnava-TL1 miss handling: protocol and model check | closed |
| constraints against the locked limits | `signoff run --early` passes | passes at every level | `make early` in `make test` | closed |
| skew across the hierarchy | at most 100 ps | not measured | no flat timing yet | open |
| idle standard-cell power | at most 15% of full load | not measured | needs the routed top | open |
| static IR drop, top and address/tag | 2.2% at the top, 0.8% in each partition | not measured | not routed yet | open |
| DRC, LVS, top and address/tag | none | not run | no GDS yet | open |
| ECO revision (quad in to the north edge) | signs off with the frozen clock tree | not started | | open |

## What is open

- Routing, GDS and whole `signoff run` of the address/tag partition and the top, partition
  views for each corner from routed layouts, flat timing across the hierarchy, and the figures
  that need the routed top (skew across the hierarchy, idle power).
- Setup of the address/tag partition at global route (-47.6 ps): the router's wires cost the
  tap address unit's clock-gate enables about 30 ps.
- The quadrant's 40 request inputs that drive logic with no port buffer.
- The data-bank conflict throughput of the interface specification: at a queue depth of 8, a
  bank's entries are held for about eleven cycles, so four words in one bank cost about 5.5
  cycles a quad. It stands in `signoff/pending`.
- Mutants and coverage: the sign-off command draws mutants and measures coverage only when
  every bench run passes, so both wait on the layout run's throughput miss.
- The ECO revision.

## Building and testing

The CI test command is `make test`. It runs, for every level, `signoff run --only
lock,design,bench` (the testbench on RTL), synthesis of every level, the quadrant through
placement with its placed netlist proved equal to the RTL, the project's own checks, and
`signoff run --early` at every level. It takes about ten minutes on 15 cores.

Other targets:

- `make model`: the Murphi models of the miss handling (needs the rumur package).
- `make synth`, `make place-LEVEL`, `make equiv`, `make early`.
- `make signoff`: every level through sign-off, partitions first (not yet complete).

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
