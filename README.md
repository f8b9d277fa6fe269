# Springwood-BRC

Springwood-BRC is the BIER bitstring-to-replication-group cache of one pipe of a
12.8 Tb/s switch. Each cycle it takes a lookup of a 272-bit key {SD, SI, BitString}
and, ten cycles later, returns the 64-bit neighbor mask on a hit or flags the
packet for recirculation on a miss. Misses are resolved bit by bit against the
downstream forwarding table and installed into an 8-way skewed-associative table
of 4,096 entries without stopping lookups. It is built on ASAP7 at 1.05 GHz as
eight hardened way partitions (`brc_way`, six SRAMs each) and a top (`brc_top`).

![Routed top with the eight way partitions (run brc_top_route_4 of release 1.0, which clean run 2 rebuilt byte for byte as brc_top_route_6)](runs/brc_top_route.png)

**The design is not signed off.** `make signoff` of main at 67bb8db from an
empty build folder (clean run 2, runs/brc_clean_run_2.rst) builds both levels
to GDS on the planned floorplan (eight ways, 48 SRAMs, die 720 x 360 um) and
gives SIGNOFF PASS at both levels (brc_way_signoff_10 and brc_top_signoff_9).
Scan shift, the four-state run, the targets and flat timing pass. The
specification's clock trunk layer rule is not met (421 segments in the
partition and 1,366 at the top, against 0), so the project's rule check fails
and one target stays open. The run's final databases are those of release 1.0
(tag `v1.0`, b9ce6d7, runs/brc_release_2.rst) byte for byte, so the release
is now also reproduced from an empty folder by main's flow.

Since clean run 2 the partition's route stage routes its clock trunks itself
and hands them to the detailed router as fixed wiring (a66e4d9 to
49e8d34). In trial 2, run from clean run 2's placed partition, the
partition's trunk rule count fell from 421 to 0, and in trial 3 at 49e8d34
it stayed 0 (runs/brc_way_clock_rule_4.rst). The partition's sign-off of
trial 3 fails on routing alone, with 6 spacing markers on trunk wires that
signoff/pending lists, so a clean run of main's flow would now give the
partition SIGNOFF OPEN rather than PASS. The top keeps the router's own
trunks, because its trunks alone still leave two router violations. Main's
flow has not had a clean run since this change, and the figures below are
clean run 2's.

## Targets and results

Figures are those of clean run 2 at 67bb8db, whose databases equal release
1.0's. Slack is at SS for setup and FF for hold unless stated, in the
sign-off SDCs, on extracted parasitics. The databases are brc_way_eco_5 and
brc_top_route_6.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | 1 lookup per cycle | 1.000 | bench `test=workload`, brc_top_signoff_9, 67bb8db |
| latency | at most 12 cycles | 10 | bench `test=workload`, brc_top_signoff_9, 67bb8db |
| way setup, placed (ideal clocks) | within 5% of 952 ps | +43.5 ps | brc_way_place_1, c9092f1 |
| top setup, placed (ideal clocks) | within 5% of 952 ps | +30.8 ps on registers | brc_top_place_2, 1170122 |
| way setup / hold, routed | 0 / 0 | +11.3 ps / +9.9 ps, func and shift | brc_way_signoff_10, 67bb8db |
| top setup / hold, routed | 0 / 0 | +15.4 ps / +5.0 ps, func and shift | brc_top_signoff_9, 67bb8db |
| top port-register skew | 47.6 ps | 22.5 ps | brc_top_signoff_9 |
| top clock slew | 60 ps at TT | 55.3 ps | brc_top_signoff_9 |
| placed cells, all levels | about 187,000 | 8 x 22,335 + 33,478 = 212,158 | brc_way_place_1, brc_top_route_1 |
| routed cells, all levels | | 8 x 26,655 + 44,759 = 257,999 | brc_way_eco_5, brc_top_route_6 |
| die area | brc_way 21,917 um2, brc_top 259,200 um2 | 21,917 and 259,200 um2 | brc_way_signoff_10, brc_top_signoff_9 (goals) |
| SLVT share | at most 35% | 0.44% way, 0.48% top | `make check-targets-way` and `-top`, clean run 2 |
| partition utilisation | 53% at start | 52.9% synthesised, 56.1% routed (with taps) | brc_way_place_1, clean run 2 |
| router violations, antenna | 0 | 0, 0 at both levels | brc_way_eco_5, brc_top_route_6 |
| DRC and LVS (sign-off) | pass | pass at both levels | brc_way_signoff_10, brc_top_signoff_9 |
| clock trunk, padding, M7 rule counts | 0, 0, 0 | 421, 0, 0 (way); 1,366, 0, 0 (top); trunk missed. Way 0, 0, 0 in trials 2 and 3 of the new route stage (293618e, 49e8d34) | `make rules-count`, clean run 2; runs/brc_way_clock_rule_4.rst |
| static IR drop, way | 1% | 0.45% VDD, 0.50% VSS | brc_way_signoff_10 |
| static IR drop, top | 2% | 1.30% VDD, 1.32% VSS | brc_top_signoff_9 |
| static IR drop, both levels | 3% | VDD 1.75%, VSS 1.82% | `make check-targets-top`, clean run 2 |
| mutants, way | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | brc_way_signoff_10 |
| mutants, top | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | brc_top_signoff_9 |
| coverage, lines / branches | 90% / 90% | way 100 / 92.3%, top 99.1 / 96.9% | brc_way_signoff_10, brc_top_signoff_9 |
| scan shift, every chain | pass | way 8 of 8 (3,029 stages), top 9 of 9 (30,979 stages), with the multicycle windows held | `make scan-shift-way`, `scan-shift-top`, clean run 2 |
| four-state run after reset | no unknown control output | pass | `make fourstate`, clean run 2 |
| whole sign-off, both levels | SIGNOFF PASS | PASS, PASS | brc_way_signoff_10, brc_top_signoff_9 |
| flat timing | 0 | pass: setup +11.3 ps at SS, hold +3.1 ps at FF (func and shift) | `make flat-timing`, clean run 2 |
| CI time, clean clone, empty HOME | 20 min | 484 s at v1.0, 498 s at 2d8ff35 (idle machine); 888 s (26e6510) and 819 s (6fdad01) on 7 cores beside a flow or sign-off run | runs/ci_clean_clone_1.rst |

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

The flow on main differs from the release's in two steps: the top's clock
slew step estimates the parasitics again before it adds repeaters (c72bef6),
and the flow's own shift reports read the clock gates' Liberty without their
arc condition (15b6125). Clean run 2 built main's flow from an empty folder,
and its final databases at both levels are the release's byte for byte.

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
every chain, the four-state run, SLVT share, utilisation, the IR-drop sum,
the scan exception check and flat timing. Clean run 2 ran at 67bb8db, before
the scan exception check joined it, so that check ran on its databases
afterwards. It takes hours and runs outside CI. The partition's flow runs at 8 threads and
the top's at 12, the counts at which their runs were recorded, since a run repeats exactly
only at a fixed thread count. `make handoff` builds the
hand-off views of both levels (LEF, Liberty per corner, netlist, SPEF, SDC,
GDS, rule counters and reports) in `build/brc_way/handoff` and
`build/brc_top/handoff` and reads them back. `make trunk-segments LEVEL=...`
sorts the clock trunk rule's segments by kind. Other targets:
`make model` (Murphi, outside CI), `make way-place`, `make way-eco`,
`make top-place`, `make top-eco`, `make fourstate`, `make scan-shift-way`,
`make flat-timing`, `make test-scan` (the scan simulation's own bad-input
tests, outside CI), `make check-scan-exceptions-way` and `-top` (the proof
for the top's two func false paths into scan data, on the routed netlists)
and `make test-scan-exceptions` (that check's bad-input tests, outside CI),
and `make test-clock-trunks` (the trunk ordering step on the partition's
global route database and on two bad copies of it, outside CI).

## Open items

- The clock trunk layer rule: 1,366 segments at the top in clean run 2
  (89 pin links, 1,178 pin access jogs, 99 runs), against 0. The partition's
  421 are gone in trial 2 of the new route stage, which builds straight via
  stacks at the trunk pins, routes the trunks alone from the stack tops and
  fixes them before the detailed route (runs/brc_way_clock_rule_4.rst). On
  the top's database the same step planned all 1,497 stacks, but the trunks
  alone kept 2 router violations where three landings share an M6 track
  between reserved M7 tracks, so the top's route stage is unchanged. Five
  earlier attempts at the partition are in runs/brc_way_clock_rule_1.rst to
  _3.rst. Trials 2 and 3 are not clean runs: they started from clean run
  2's placed and clock-tree partition. Trial 3 ran main's partition flow at
  49e8d34. The partition's new views also change the top's inputs, so the
  top rebuilds from synthesis in the next clean run.
- The partition's sign-off with the new route stage (trial 3) fails on
  routing alone: 3 corner-spacing markers with 2 nm corner gaps on trunk
  wires of neighbouring M6 tracks, whose cause is not found, and 3
  end-of-line keep-out markers on M4 between two stacks of one net. Both are
  in signoff/pending. Every other check passes, with setup +11.6 ps at SS
  and hold +10.0 ps at FF in sign-off.
- The top's global route on the views of a partition with trunk routing
  overflowed (brc_top_route_5). Its one leftover routing cell lies inside a
  south partition's obstruction next to a corner pin, and we did not find why
  it arose in that run only. On the views of main's flow the same global
  route has no overflow (clean run 2). Moving the corner pins needs a new
  floorplan of both levels.
- The top's register arrivals spread over 219 ps at SS (601 to 820 ps), from
  the gated collect branches that the balance step leaves late. It costs
  hold buffers at the top (7,390 HB cells) and is recorded in
  runs/brc_clean_run_1.rst.
- The bench took 47.4 s at the partition and 58.3 s at the top in clean run
  2, beside the top's build, and 43.9 and 38.8 s alone in release run 2.
  Sign-off notes gatesim and mutants as slow above 40 s.
- Two RTL observations from the collision review stand unchanged: the
  installer's skip path cannot be reached from the ports, so SKIPPED stays 0,
  and STATUS[7] (flush pending) always reads 0. The interface note states
  both. Collision C31 (several ways hit) cannot arise at the ports and has no
  test.
- The partition's equivalence check rests on 20,000 random cycles for 87 of
  its 9,992 compare points (SRAM address inputs), so it is not a full proof
  there.
- Sign-off lists the top's two func false paths into scan data as needing
  the project's own proof. That proof is now `make check-scan-exceptions-way`
  and `-top` (doc/specification.rst, timing budgets), which pass on clean
  run 2's netlists. Sign-off itself still prints the note.
- `signoff run --release` passes on clean run 2's databases at both levels
  (29 passed in the partition, 30 at the top). Its bars do not cover the
  project's own rule counts, which stay open.
