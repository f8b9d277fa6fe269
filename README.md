# Springwood-BRC

Springwood-BRC is the BIER bitstring-to-replication-group cache of one pipe of a
12.8 Tb/s switch. Each cycle it takes a lookup of a 272-bit key {SD, SI, BitString}
and, ten cycles later, returns the 64-bit neighbor mask on a hit or flags the
packet for recirculation on a miss. Misses are resolved bit by bit against the
downstream forwarding table and installed into an 8-way skewed-associative table
of 4,096 entries without stopping lookups. It is built on ASAP7 at 1.05 GHz as
eight hardened way partitions (`brc_way`, six SRAMs each) and a top (`brc_top`).

![Routed top with the eight way partitions (run brc_top_route_4)](runs/brc_top_route.png)

**The design is not signed off.** Both levels were rebuilt to GDS from a clean
clone in the first whole `make signoff` of closure (runs/brc_clean_run_1.rst),
on the planned floorplan (eight ways, 48 SRAMs, die 720 x 360 um). The run
was restarted on flow faults that it found, and the partition's eco and views
stages ran a second time in it, so it does not yet count as the single clean
run. The partition gives SIGNOFF PASS (brc_way_signoff_6). The top
(brc_top_signoff_5) now meets setup, hold in both modes, port-register skew,
clock slew and data slew: its slack, clocks and electrical items failed only
on the pending rows that these misses had opened, which are removed. Its verdict is still SIGNOFF FAIL, on those three stale rows alone, and DRC, LVS, IR drop, equivalence and the rest pass.
The clock trunk layer rule is not met at either level (421 and 1,366
segments). Open items are listed below and in `signoff/pending`.

## Targets and results

Slack figures are at SS for setup and FF for hold unless stated, in the
sign-off SDCs, on extracted parasitics. The runs of the clean build were made
from branch `run1` of that record (1e287c1 with the eco fixes 5db9035 and
305c0a0).

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | 1 lookup per cycle | 1.000 | bench `test=workload`, d639fc1 |
| latency | at most 12 cycles | 10 | bench `test=workload`, d639fc1 |
| way setup, placed (ideal clocks) | within 5% of 952 ps | +43.5 ps | brc_way_place_1, c9092f1 |
| top setup, placed (ideal clocks) | within 5% of 952 ps | +30.8 ps on registers | brc_top_place_2, 1170122 |
| way setup / hold, routed | 0 / 0 | +11.3 ps / +9.9 ps (func and shift) | brc_way_signoff_6, 5db9035 |
| top setup / hold, routed | 0 / 0 | +15.4 ps at SS / +5.0 ps at FF, func and shift | brc_top_signoff_5, 305c0a0 |
| top port-register skew | 47.6 ps | 22.5 ps | brc_top_signoff_5 |
| top clock slew | 60 ps at TT | 55.3 ps | brc_top_signoff_5 |
| placed cells, all levels | about 187,000 | 8 x 22,335 + 33,478 = 212,158 | brc_way_place_1, brc_top_route_1 |
| routed cells, all levels | | 8 x 26,655 + 44,759 = 257,999 | brc_way_eco_3, brc_top_route_4 |
| die area | brc_way 21,917 um2, brc_top 259,200 um2 | 21,917 and 259,200 um2 | brc_way_signoff_6, brc_top_signoff_5 (goals) |
| SLVT share | at most 35% | 0.44% way, 0.5% top | `make check-targets-way`, brc_top_route_4 report |
| partition utilisation | 53% at start | 52.9% synthesised, 56.1% routed (with taps) | brc_way_place_1, brc_way_signoff_6 |
| router violations, antenna | 0 | 0, 0 at both levels | brc_way_eco_3, brc_top_route_4 |
| DRC and LVS (sign-off) | pass | way pass; top pass, LVS pass | brc_way_signoff_6, brc_top_signoff_5 |
| clock trunk, padding, M7 rule counts | 0, 0, 0 | 421, 0, 0 (way); 1,366, 0, 0 (top, missed) | `make rules-count` on brc_way_eco_3, brc_top_route_4 |
| static IR drop, way | 1% | 0.50% | brc_way_signoff_6 |
| static IR drop, top | 2% | 1.30% (VDD), 1.32% (VSS) | brc_top_signoff_5 |
| static IR drop, both levels | 3% | VDD 1.75%, VSS 1.82% | `make check-targets-top` on brc_top_signoff_5 |
| mutants, way | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | brc_way_signoff_6 |
| mutants, top | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | brc_top_signoff_5 |
| coverage, lines / branches | 90% / 90% | way 100 / 92.3%, top 98.4 / 95.9% | brc_way_signoff_6, brc_top_signoff_5 |
| scan shift, every chain | pass | way 8 of 8 (3,029 stages), top 9 of 9 (30,979 stages), with the multicycle windows held | `make scan-shift-way`, `scan-shift-top` on the clean run |
| four-state run after reset | no unknown control output | pass, 1,834 cycles | `make fourstate` on the clean run |
| whole sign-off, both levels | SIGNOFF PASS | PASS (way), FAIL on stale pending rows only (top) | brc_way_signoff_6, brc_top_signoff_5 |
| flat timing | 0 | pass: setup +11.3 ps at SS, hold +3.1 ps at FF (func and shift); across the boundary setup +71.1 ps at SS, hold +3.1 ps at FF | `make flat-timing` on brc_top_signoff_5 and brc_way_signoff_6 |

Figures that rest on the SRAM's typical-only timing view or on the
partitions' Liberty views are estimates. The bench that the clean run signed
off is that of 1e287c1; the collision cases of the registers run came after it.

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
GDS) in `build/brc_way/handoff` and `build/brc_top/handoff`. Other targets:
`make model` (Murphi, outside CI), `make way-place`, `make way-eco`,
`make top-place`, `make top-eco`, `make fourstate`, `make scan-shift-way`,
`make flat-timing`, `make test-scan` (the scan simulation's own bad-input
tests, outside CI).

## Open items

- The clock trunk layer rule: 421 segments in the partition and 1,366 at the
  top, against 0. The partition's flow now routes its trunk nets alone,
  which removes the M4 runs (382 in runs/brc_way_clock_rule_2.rst, after the
  clean run). The pin-to-pin links and pin-access jogs remain, and the method
  has not been carried to the top.
- The clean run is not yet the single clean `make signoff` that closure asks
  for. It needs to run once more from one commit, with the trunk change.
- The top's register arrivals spread over 219 ps at SS (601 to 820 ps), from
  the gated collect branches that the balance step leaves late. It costs
  hold buffers at the top (7,390 HB cells) and is recorded in
  runs/brc_clean_run_1.rst.
- CI time was measured only for the function checks (16.8 min side by side
  under load against 23.1 min in turn). A whole CI run on a clean clone with
  an empty HOME was not measured.
- The bench takes about 60 s against the 40 s that sign-off notes as slow.
- Two RTL observations from the collision review stand unchanged: the
  installer's skip path cannot be reached from the ports, so SKIPPED stays 0,
  and STATUS[7] (flush pending) always reads 0. The interface note states
  both.
- Release 1.0 is not made: it waits for a signed-off clean run.
