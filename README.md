# Springwood-BRC

Springwood-BRC is the BIER bitstring-to-replication-group cache of one pipe of a
12.8 Tb/s switch. Each cycle it takes a lookup of a 272-bit key {SD, SI, BitString}
and, ten cycles later, returns the 64-bit neighbor mask on a hit or flags the
packet for recirculation on a miss. Misses are resolved bit by bit against the
downstream forwarding table and installed into an 8-way skewed-associative table
of 4,096 entries without stopping lookups. It is built on ASAP7 at 1.05 GHz as
eight hardened way partitions (`brc_way`, six SRAMs each) and a top (`brc_top`).

![Routed top with the eight way partitions (run brc_top_route_4, release 1.0)](runs/brc_top_route.png)

**Release 1.0 is not signed off as a whole design.** It is the annotated tag
`v1.0` on commit b9ce6d7 (branch `release-1.0`), built on the planned floorplan
(eight ways, 48 SRAMs, die 720 x 360 um). `make signoff` at that commit
(release run 2, runs/brc_release_2.rst) gives SIGNOFF PASS at both levels
(brc_way_signoff_9 and brc_top_signoff_8), and scan shift, the four-state run,
the targets and flat timing pass. The specification's clock trunk layer rule
is not met (421 segments in the partition and 1,366 at the top, against 0),
so one target stays open and the design is not signed off. Release run 2 used
the build folder of clean run 1, whose stages its stamps kept, so it is not a
build from an empty folder. The run from an empty folder on main (release run
1, c72bef6, runs/brc_release_1.rst) signed off its partition but stopped in
the top's global route. It differed from the release in one partition step,
the trunk routing, which has been withdrawn from the flow since.

## Targets and results

Figures are those of release 1.0. Slack is at SS for setup and FF for hold
unless stated, in the sign-off SDCs, on extracted parasitics. The databases
are brc_way_eco_3 and brc_top_route_4 of clean run 1 (branch `run1`, 1e287c1
with the eco fixes 5db9035 and 305c0a0), whose flow files b9ce6d7 carries
unchanged. The sign-off runs are those of release run 2 at b9ce6d7.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | 1 lookup per cycle | 1.000 | bench `test=workload`, brc_top_signoff_8, b9ce6d7 |
| latency | at most 12 cycles | 10 | bench `test=workload`, brc_top_signoff_8, b9ce6d7 |
| way setup, placed (ideal clocks) | within 5% of 952 ps | +43.5 ps | brc_way_place_1, c9092f1 |
| top setup, placed (ideal clocks) | within 5% of 952 ps | +30.8 ps on registers | brc_top_place_2, 1170122 |
| way setup / hold, routed | 0 / 0 | +11.3 ps / +9.9 ps, func and shift | brc_way_signoff_9, b9ce6d7 |
| top setup / hold, routed | 0 / 0 | +15.4 ps / +5.0 ps, func and shift | brc_top_signoff_8, b9ce6d7 |
| top port-register skew | 47.6 ps | 22.5 ps | brc_top_signoff_8 |
| top clock slew | 60 ps at TT | 55.3 ps | brc_top_signoff_8 |
| placed cells, all levels | about 187,000 | 8 x 22,335 + 33,478 = 212,158 | brc_way_place_1, brc_top_route_1 |
| routed cells, all levels | | 8 x 26,655 + 44,759 = 257,999 | brc_way_eco_3, brc_top_route_4 |
| die area | brc_way 21,917 um2, brc_top 259,200 um2 | 21,917 and 259,200 um2 | brc_way_signoff_9, brc_top_signoff_8 (goals) |
| SLVT share | at most 35% | 0.44% way, 0.48% top | `make check-targets-way` and `-top`, release run 2 |
| partition utilisation | 53% at start | 52.9% synthesised, 56.1% routed (with taps) | brc_way_place_1, brc_way_signoff_9 |
| router violations, antenna | 0 | 0, 0 at both levels | brc_way_eco_3, brc_top_route_4 |
| DRC and LVS (sign-off) | pass | pass at both levels | brc_way_signoff_9, brc_top_signoff_8 |
| clock trunk, padding, M7 rule counts | 0, 0, 0 | 421, 0, 0 (way); 1,366, 0, 0 (top); trunk missed | `make rules-count`, release run 2 |
| static IR drop, way | 1% | 0.45% VDD, 0.50% VSS | brc_way_signoff_9 |
| static IR drop, top | 2% | 1.30% VDD, 1.32% VSS | brc_top_signoff_8 |
| static IR drop, both levels | 3% | VDD 1.75%, VSS 1.82% | `make check-targets-top`, release run 2 |
| mutants, way | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | brc_way_signoff_9 |
| mutants, top | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | brc_top_signoff_8 |
| coverage, lines / branches | 90% / 90% | way 100 / 92.3%, top 99.1 / 96.9% | brc_way_signoff_9, brc_top_signoff_8 |
| scan shift, every chain | pass | way 8 of 8 (3,029 stages), top 9 of 9 (30,979 stages), with the multicycle windows held | `make scan-shift-way`, `scan-shift-top`, release run 2 |
| four-state run after reset | no unknown control output | pass | `make fourstate`, release run 2 |
| whole sign-off, both levels | SIGNOFF PASS | PASS, PASS | brc_way_signoff_9, brc_top_signoff_8 |
| flat timing | 0 | pass: setup +11.3 ps at SS, hold +3.1 ps at FF (func and shift); across the boundary setup +71.1 ps at SS, hold +3.1 ps at FF | `make flat-timing`, release run 2 |
| CI time, clean clone, empty HOME | 20 min | 484 s at v1.0, 498 s at 2d8ff35 (idle machine); 888 s on 7 cores beside a flow run (26e6510) | runs/ci_clean_clone_1.rst |

Figures that rest on the SRAM's typical-only timing view or on the
partitions' Liberty views are estimates.

## Release 1.0

`git checkout v1.0`, then `make signoff`, which takes hours from an empty build
folder, and `make handoff`. The hand-off views of both levels land in
build/brc_way/handoff and build/brc_top/handoff: GDS, LEF abstract, Liberty
at SS, TT and FF, Verilog netlist, SPEF at the slow and fast corners, a
standalone SDC per mode, and the rule counters with their reports.
doc/integration.rst lists them and gives what chip integration needs. The
release's hand-off read-back is in runs/handoff_readback_2.rst. Read back at
the top with the partition's views, the timing matches the top's sign-off
within 0.0014 ps at every endpoint.

The flow on main differs from the release's in two steps, neither of which has
reached a signed-off top: the top's clock slew step estimates the parasitics
again before it adds repeaters (c72bef6), and the flow's own shift reports at
both levels read the clock gates' Liberty without their arc condition
(15b6125). Release run 1 built both, the second only in its partition. On
the release's own tree the first changes nothing (runs/brc_release_1.rst).

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `brc_hash_pkg.sv` is generated by `model/brc_hash.py` |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | Python reference model and its tests; `model/murphi/` the two Murphi models |
| `constraints/` | SDC by level and mode (`func`, `shift`, and the flow's own) |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks per level |
| `scripts/` | manufacturability rules, floorplan check, CI entry |
| `signoff/` | sign-off configuration of each level and the locked limits |
| `doc/` | specification, interface, review table, model checking, integration notes |
| `runs/` | runs table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD with OpenROAD-flow-scripts (ASAP7 platform), Yosys, Verilator, Icarus
Verilog, Python 3, Xvfb for the layout pictures and, for `make model` only,
rumur (Debian package `rumur`).

## Commands

The test command is `make test` (what CI runs through `.ci/run`). It runs, side
by side, the model tests with the rule and floorplan check tests, `signoff run
--only lock,design,bench,mutants,coverage` at each level (`-j 4` for the
partition, `-j 6` for the top), and the partition's flow through placement with
its floorplan check and `signoff run --early`, followed by the top's synthesis
with `signoff run --early` on its netlist.

`make signoff` rebuilds both levels to GDS, runs `signoff` on each and then
the project's own checks: the three rule counts, the scan shift simulation of
every chain, the four-state run, SLVT share, utilisation, the IR-drop sum and
flat timing. It takes hours and runs outside CI. The partition's flow runs at 8 threads and
the top's at 12, the counts at which their runs were recorded, since a run repeats exactly
only at a fixed thread count. `make handoff` builds the
hand-off views of both levels (LEF, Liberty per corner, netlist, SPEF, SDC,
GDS, rule counters and reports) in `build/brc_way/handoff` and
`build/brc_top/handoff` and reads them back. `make trunk-segments LEVEL=...`
sorts the clock trunk rule's segments by kind. Other targets:
`make model` (Murphi, outside CI), `make way-place`, `make way-eco`,
`make top-place`, `make top-eco`, `make fourstate`, `make scan-shift-way`,
`make flat-timing`, `make test-scan` (the scan simulation's own bad-input
tests, outside CI).

## Open items

- The clock trunk layer rule: 421 segments in the partition (44 pin links,
  354 pin access jogs, 23 runs) and 1,366 at the top (89, 1,178 and 99),
  against 0, from `make trunk-segments` on the release databases. Four
  attempts at the partition missed it (runs/brc_way_clock_rule_1.rst and
  _2.rst): a reroute of the whole database with M2 to M4 blocked outside pin
  windows (stopped at 27 GB), the trunks alone rerouted inside such windows
  (78 left, 379 router violations), the trunks routed globally alone (382)
  and the trunks routed first with separated windows (82 router markers and a
  router crash). Only the third reached a sign-off run, and the top then
  stopped in global route with 35 overflowing edges at the south partitions'
  pin edge (runs/brc_release_1.rst), so it was withdrawn. No method has been
  carried to the top.
- The top's global route on the views of a partition with trunk routing
  overflowed (brc_top_route_5). Its one leftover routing cell lies inside a
  south partition's obstruction next to a corner pin, and we did not find why
  it arose in that run only. Moving the corner pins needs a new floorplan of
  both levels.
- Release 1.0 comes from a build folder whose stages were kept, not from an
  empty one. The run from an empty folder on main stopped at the top (see
  above). With the trunk routing withdrawn, main's flow rebuilt the top's
  synthesis, floorplan, placement and tree byte for byte as in clean run 1,
  and its first global route had no overflow, but that run was stopped there
  (runs/brc_release_1.rst).
- The top's register arrivals spread over 219 ps at SS (601 to 820 ps), from
  the gated collect branches that the balance step leaves late. It costs
  hold buffers at the top (7,390 HB cells) and is recorded in
  runs/brc_clean_run_1.rst.
- The bench takes 43.9 s at the partition and 38.8 s at the top in release
  run 2, against the 40 s above which sign-off notes gatesim and mutants as
  slow.
- Two RTL observations from the collision review stand unchanged: the
  installer's skip path cannot be reached from the ports, so SKIPPED stays 0,
  and STATUS[7] (flush pending) always reads 0. The interface note states
  both. Collision C31 (several ways hit) cannot arise at the ports and has no
  test.
- The partition's equivalence check rests on 20,000 random cycles for 87 of
  its 9,992 compare points (SRAM address inputs), so it is not a full proof
  there. Sign-off lists the top's two func false paths into scan data as
  needing the project's own proof; their written reasons cite the
  equivalence check with scan_en at 0.
- `signoff run --release` was not run.
