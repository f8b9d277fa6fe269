# Springwood-BRC

Springwood-BRC is the BIER bitstring-to-replication-group cache of one pipe of a
12.8 Tb/s switch. Each cycle it takes a lookup of a 272-bit key {SD, SI, BitString}
and, ten cycles later, returns the 64-bit neighbor mask on a hit or flags the
packet for recirculation on a miss. Misses are resolved bit by bit against the
downstream forwarding table and installed into an 8-way skewed-associative table
of 4,096 entries without stopping lookups. It is built on ASAP7 as eight
hardened way partitions (`brc_way`, six SRAMs each) and a top (`brc_top`), in
two speed grades of one design: 1.05 GHz (952 ps), which main builds, and
1.2 GHz (832 ps), which is deferred.

![Routed top of main at 952 ps: the eight way partitions as blocks, the top's cells in the central channel, supply wiring left out (brc_top_route_23, clean run 8 at a53d051)](runs/brc_top_route.png)

![Routed way partition at 952 ps, with its six SRAMs along the far edge (brc_way_route_8, clean run 5; clean run 7 repeated it exactly)](runs/brc_way_route.png)

**Release 1.1 (952 ps) is signed off** at 1a24113 (section Release 1.1).
**Main at 952 ps** carries two RTL changes since release 1.1: the way merge
registers the lowest hitting way in cycle 8 (4885671), and the link resolver
neither takes nor passes over a tag at a flush's edge and counts a link
response only where `ft_rsp_ready` was high (a768fd0). Main's default period
is 952 ps again (flow/period.mk), so `make signoff` builds the mission grade.
**Main is signed off at 952 ps at both levels**: clean run 8, one `make
signoff` of a53d051 from an empty build folder, gave SIGNOFF PASS as
brc_way-952 and brc_top-952, the clock trunk, padding and M7 rule counts at
0, 0, 0 at both levels, and 14 of 14 steps passed (section "Main at 952
ps"). No release is cut from it yet.
**The 1.2 GHz grade is deferred.** Its partition closes, its top does not
yet, and release 1.2 is not cut (section "The 1.2 GHz grade").
signoff/pending lists the 832 ps top's open sign-off items, and Open items
the rest.

## Main at 952 ps

Clean run 8 is `make signoff` of main at
**a53d051420406d22b37f8d3d571cc408516b7e09** (a53d051 on main), at the pinned thread counts (partition 8,
top 12), on a fresh clone with build/ linked to an empty folder. It ran
once, in 3 h 4 min, and ended with `14 passed, 0 failed`. The RTL it builds
is that of a768fd0, which is main's RTL. runs/brc_clean_run_8.rst is its
record. The ECOs are stages of that build: the eco stage's Vt swaps for
slew and hold on the routed database of each level. No ECO or metal-change
script outside the flow exists, so none is kept apart.

| target | limit | measured, clean run 8 |
|---|---|---|
| throughput, latency | 1 lookup per cycle, at most 12 cycles | 1.000, 10 (bench at both levels) |
| way setup / hold, routed | 0 / 0 | +15.0 ps / +9.9 ps, func and shift (brc_way_signoff_23) |
| top setup / hold, routed | 0 / 0 | +33.0 ps / +9.4 ps, func and shift (brc_top_signoff_14) |
| way port-register skew | 47.6 ps in func | 16.2 ps at SS |
| top port-register skew | 47.6 ps in func | 20.0 ps at SS |
| way clock slew | 60 ps at TT | 34.8 ps |
| top clock slew | 60 ps at TT | 47.1 ps, 0 of 6,831 clock pins over |
| data slew, top | 320 ps | 270 ps at SS, 0 pins over |
| static IR drop | way 1%, top 2% | way 0.38%; top 1.30% VDD, 1.28% VSS |
| static IR drop, both levels | 3% | VDD 1.68%, VSS 1.65% |
| power at TT | none | way 42.15 mW; top 359.5 mW with each way at 42.15 mW |
| router violations, antenna | 0 | 0, 0 at both levels |
| DRC and LVS (sign-off) | pass | pass at both levels |
| clock trunk, padding, M7 rule counts | 0, 0, 0 | 0, 0, 0 at both levels |
| whole sign-off | SIGNOFF PASS | PASS at both levels (27 passed in the partition, 28 at the top) |
| scan shift, every chain | pass | way 8 of 8; top 9 of 9 (30,987 stages), timing held |
| scan exceptions, four-state run | pass | pass |
| flat timing | 0 | setup +15.0 ps at SS, hold +9.4 ps at FF, func and shift |
| SLVT share | at most 35% | way 0.34%, top 0.64% |
| CI time, clean clone, empty HOME | 20 min | 476 s at e369ea5 on the idle machine, 11 of 11 steps |

The sign-off figures are brc_way_signoff_23 and brc_top_signoff_14
(runs/signoff.csv). The rule counts, scan shift, targets, scan exception
check, flat timing and four-state run are the project's own checks in the
same run.

Clean run 7's top had failed sign-off on clock and data slew, and its
clock trunk rule count was 6 (runs/brc_clean_run_7.rst). Each cause was
tried on its databases (runs/brc_top_closure_trials_2.rst) and mended in
the flow:

- The chains from u_way7's `scan_out` pins to the `scan_out` ports passed
  u_way6 along the south edge, where the core has no rows, so about 196 um
  of wire had no repeater (503.7 ps). They now turn at a fixed buffer above
  the centre channel (flow/brc_top/scan_turns.tcl) and run along the spine
  and down the channel.
- The eco stage swaps the driver of a pin over its slew limit to its SLVT
  flavour. A lock-up latch's output had read 324 ps after extraction and
  230 ps on the global routes. In clean run 8 the eco found no pin over.
- Latch clock pins get the register leaves' 60 ps slew limit in the tree's
  slew step (ededb3a).
- The trunk stacks of the root nets keep their non-default spacing, and the
  room step searches up to 36 sites and 6 rows for a tree cell beside the
  straps (bded159). Clean run 8's trunk route alone ended with 0 violations,
  and every trunk pin got a stack.

The top's route stage repairs hold on the global routes' parasitics, read
back from SPEF (flow/brc_top/grt_hold.tcl). Its whole route stage took
4,146 s in clean run 8.

## The 1.2 GHz grade

The grade builds with `BRC_CLK_PERIOD_PS=832` and signs off as the variants
`-D period=832`. Release 1.2 is deferred. It would be one clean `make
signoff` of a named commit at 832 ps with SIGNOFF PASS as brc_way-832 and
brc_top-832, then `signoff run --release` at both levels and `make handoff`
with its read-back, in two sessions, since a release run takes about six
hours and no two top sign-offs run together (review rows G6 and G7). What
stands in its way is the top at 832 ps (Open items).

Figures below are from the trial build of the partition's flow at 832 ps
(brc_way_place_4, brc_way_route_7), its sign-off runs brc_way_signoff_19
(brc_way-832) and brc_way_signoff_20 (brc_way-952), and the top's 832 ps
runs on that partition's views (brc_top_place_6, brc_top_route_13), all on
the RTL before a768fd0; none is from a clean `make signoff`. Slack is at SS
for setup and FF for hold, on extracted parasitics unless stated. Records:
runs/brc_832_census_1.rst, runs/brc_832_way_2.rst and runs/brc_832_top_1.rst.

| target | limit | measured | run |
|---|---|---|---|
| throughput, latency | 1 lookup per cycle, at most 12 cycles | 1.000, 10 | bench at 832 ps, brc_way_signoff_19 |
| way setup, placed (ideal clocks) | +35 ps to route | +51.5 ps | census, brc_way_place_4 |
| top setup, placed (ideal clocks) | +15 ps to route | +34.8 ps | census, brc_top_place_6 |
| way setup after the tree, global routes | 0 | +10.7 ps | brc_way_route_7 |
| top setup after the tree | 0 | -28.5 ps in the func census (link inputs, miss queue, scan_out, lookup inputs); in the flow's SDC +6.1 ps on the global routes before repair, +20.0 ps after | census and route stage, brc_top_route_13 |
| top hold on the global routes | 0 | -10.3 ps on a link input register; repair does not converge | brc_top_route_13 (stopped) |
| way setup / hold, routed | 0 / 0 | +11.4 ps / +10.1 ps, func and shift | brc_way_signoff_19 |
| top setup / hold, routed | 0 / 0 | not routed yet | |
| way port-register skew | 41.6 ps | 24.6 ps | brc_way_signoff_19 |
| way clock slew | 60 ps at TT | 33.8 ps | brc_way_signoff_19 |
| way SLVT share | at most 35% | 1.3% (343 cells) | brc_way_route_7 |
| static IR drop, way | 1% | 0.38% | brc_way_signoff_19 |
| way rule counts (trunk, padding, M7) | 0, 0, 0 | 0, 0, 0 | `make rules-count`, brc_way_route_7 |
| way scan shift, scan exceptions | pass | 8 of 8 chains, 3,029 stages; pass | brc_way_route_7 |
| way power at TT | none | 45.5 mW at 832 ps, 42.3 mW at 952 ps on the same database (release 1.1: 42.2 mW); leakage 0.82 mW | brc_way_signoff_19, 20 |
| way whole sign-off, both periods | SIGNOFF PASS | PASS, 27 passed, as brc_way-832 and brc_way-952 | brc_way_signoff_19, 20 |
| top whole sign-off, release bars, flat timing, total power | SIGNOFF PASS, 0 | not run at 832 ps | |
| CI time, clean clone, empty HOME | 20 min | 534 s at 8af5e6a beside trial runs | runs/ci_clean_clone_1.rst |

The partition's power rises with the clock alone: on one database it reads
42.3 mW at 952 ps and 45.5 mW at 832 ps, and its leakage (0.82 mW) equals
release 1.1's within 1%, since SLVT stays at 1.3% of its cells. The limit
files keep the 952 ps period, which is the longest allowed; the port
budgets are absolute, so a sign-off at 832 ps with the same budgets is also
one under them. Figures that rest on the SRAM's typical-only timing view or
on the partitions' Liberty views are estimates.

## Release 1.1 targets and results (952 ps)

Every routed figure is from release run 3 at 1a24113 (brc_way_eco_11 and
brc_way_signoff_16, brc_top_route_11 and brc_top_signoff_12), the run of
release 1.1. Slack is at SS for setup and FF for hold unless stated, in the
sign-off SDCs, on extracted parasitics.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | 1 lookup per cycle | 1.000 | bench `test=workload`, brc_top_signoff_12, 1a24113 |
| latency | at most 12 cycles | 10 | bench `test=workload`, brc_top_signoff_12, 1a24113 |
| way setup, placed (ideal clocks) | within 5% of 952 ps | +43.5 ps | brc_way_place_1, c9092f1 (an earlier run; not measured by release run 3) |
| top setup, placed (ideal clocks) | within 5% of 952 ps | +30.8 ps on registers | brc_top_place_2, 1170122 (an earlier run; not measured by release run 3) |
| way setup / hold, routed | 0 / 0 | +10.3 ps / +9.8 ps, func and shift | brc_way_signoff_16, 1a24113 |
| top setup / hold, routed | 0 / 0 | +16.4 ps / +10.1 ps func, +9.1 ps shift | brc_top_signoff_12, 1a24113 |
| way port-register skew | 47.6 ps | 37.2 ps | brc_way_signoff_16, 1a24113 |
| top port-register skew | 47.6 ps | 24.2 ps | brc_top_signoff_12, 1a24113 |
| clock slew | 60 ps at TT | way 35.4 ps, top 51.8 ps | brc_way_signoff_16, brc_top_signoff_12, 1a24113 |
| placed cells, all levels | about 187,000 | 8 x 22,335 + 33,478 = 212,158 | brc_way_place_1, brc_top_route_1 (earlier runs) |
| routed cells, all levels | | 8 x 26,655 + 47,588 = 260,828 | brc_way_signoff_16, brc_top_signoff_12, 1a24113 |
| die area | brc_way 21,917 um2, brc_top 259,200 um2 | 21,917 and 259,200 um2 | brc_way_signoff_16, brc_top_signoff_12 (goals), 1a24113 |
| SLVT share | at most 35% | 0.36% way, 0.46% top | `make check-targets-way` and `-top`, release run 3, 1a24113 |
| partition utilisation | 53% at start | 52.9% synthesised, 56.1% routed (with taps) | brc_way_place_1 (earlier run), brc_way_signoff_16 |
| router violations, antenna | 0 | 0, 0 at both levels | brc_way_eco_11, brc_top_route_11, 1a24113 |
| DRC and LVS (sign-off) | pass | pass at both levels | brc_way_signoff_16, brc_top_signoff_12, 1a24113 |
| clock trunk, padding, M7 rule counts | 0, 0, 0 | 0, 0, 0 at both levels | `make rules-count`, release run 3, 1a24113 |
| static IR drop, way | 1% | 0.45% VDD, 0.49% VSS | brc_way_signoff_16, 1a24113 |
| static IR drop, top | 2% | 1.30% VDD, 1.32% VSS | brc_top_signoff_12, 1a24113 |
| static IR drop, both levels | 3% | VDD 1.75%, VSS 1.81% | `make check-targets-top`, release run 3, 1a24113 |
| mutants, way | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | brc_way_signoff_16, 1a24113 |
| mutants, top | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | brc_top_signoff_12, 1a24113 |
| coverage, lines / branches | 90% / 90% | way 100 / 92.3%, top 99.1 / 96.9% | brc_way_signoff_16, brc_top_signoff_12, 1a24113 |
| scan shift, every chain | pass | way 8 of 8 (3,029 stages), top 9 of 9 (30,979 stages), with the multicycle windows held | `make scan-shift-way`, `scan-shift-top`, release run 3, 1a24113 |
| four-state run after reset | no unknown control output | pass | `make fourstate`, release run 3, 1a24113 |
| whole sign-off, both levels | SIGNOFF PASS | PASS at both levels | brc_way_signoff_16, brc_top_signoff_12, 1a24113 |
| release bars, both levels | SIGNOFF PASS | PASS at both levels (28 passed in the partition, 29 at the top) | `signoff run --release`, release run 3's databases, 1a24113 |
| flat timing | 0 | setup +10.3 ps at SS, hold +10.1 ps (func) and +9.1 ps (shift) at FF | `make flat-timing`, release run 3, 1a24113 |
| CI time, clean clone, empty HOME | 20 min | 994 s at 1a24113 on 7 cores beside the release run's partition build; 559 s at d3d1697 and 582 s at 5f5e280 on the idle machine | runs/ci_clean_clone_1.rst |

Figures that rest on the SRAM's typical-only timing view or on the
partitions' Liberty views are estimates.

## Release 1.1

Release 1.1 is built from commit
**1a2411323c0cdf71e5a1342a48c52ba16f297f08** (1a24113 on main) by release
run 3 (runs/brc_release_3.rst): one `make signoff` on a fresh clone of that
commit with build/ linked to an empty folder, at the pinned thread counts.
Its second invocation on the same folder, which rebuilt nothing, ended with
`14 passed, 0 failed` and SIGNOFF PASS at both levels (brc_way_signoff_16,
brc_top_signoff_12); the first lost its top sign-off step to the
out-of-memory killer (Open items). `signoff run --release` on that
run's databases gives SIGNOFF PASS at both levels (28 passed in the
partition, 29 at the top), with the clock trunk, padding and M7 rule
counts at 0, 0, 0 at both levels. Release 1.1 is signed off. The annotated
tag `v1.1` marks the commit in the working repository; a clone of main may
not carry tags, so the commit is named here in full.

To rebuild it:

    git checkout 1a2411323c0cdf71e5a1342a48c52ba16f297f08
    mkdir -p /var/cache/brc-build && ln -sfn /var/cache/brc-build build   # any empty folder
    make signoff     # 5 to 6 hours on 15 cores: both levels to GDS, sign-off and the project's checks
    make handoff     # the hand-off views of both levels, read back

The hand-off lands in build/brc_way/handoff and build/brc_top/handoff. For
each level it holds the GDS (each SRAM is a placed reference to an empty
cell, since the kit has no SRAM layout), the LEF abstract, Liberty at SS, TT
and FF (each corner written in a session of its own), the Verilog netlist,
SPEF at the slow and fast corners, a standalone SDC for `func` and `shift`
(generated by flow/handoff/write_sdc.tcl, with the port budgets as numbers
and their clock reference), and the rules folder with the three rule
counters, their generator and rule files and the counts taken on the final
database. doc/integration.rst lists them and gives what chip integration
needs, with figures from release run 3. The read-back is recorded in
runs/handoff_readback_3.rst: read back at the top with the partition's
views, the timing matches the top's sign-off within 0.0012 ps at every
endpoint.

Main has moved on since, so release 1.1's databases come from its own commit
only. The bench is unchanged, but main's RTL differs
from release 1.1's in three places. The way merge registers the lowest hitting
way in cycle 8, ahead of the collect registers, which the ports do not see. The
link resolver neither takes nor passes over a tag at the edge at which a flush
abandons its key, and it counts a link response only where `ft_rsp_ready` was
high at its edge, so a tag after a flush and FT_UNEXP after a reset in test mode
can differ from release 1.1's.

## Release 1.0

Release 1.0 **failed the clock trunk rule** (421 segments in the partition
and 1,366 at the top, against 0), so it was not signed off under the
specification's rules, although `signoff` gave SIGNOFF PASS at both levels
(brc_way_signoff_9, brc_top_signoff_8; runs/brc_release_2.rst). It was cut
at commit b9ce6d7 (annotated tag `v1.0`, branch `release-1.0`) from clean run
1's databases. That commit, its branch and its tag are not in this
repository's history on main, so a clone of main cannot check them out, and
its full hash was not written down. Clean run 2 at
67bb8dbef5b19ce49d43c8f736184c7b0ad20055, which is on main, rebuilt release
1.0's final databases at both levels byte for byte
(runs/brc_clean_run_2.rst): `git checkout 67bb8dbef5b19ce49d43c8f736184c7b0ad20055`,
then `make signoff` and `make handoff`, should give them again, as it did in
clean run 2 (not repeated since). Its hand-off
read-back is in runs/handoff_readback_2.rst, and the figures of its
integration notes were replaced by release 1.1's.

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
Verilog, Python 3, Xvfb and ImageMagick's `convert` for the layout pictures and, for `make model` only,
rumur (Debian package `rumur`).

## Commands

The core period is one make variable, `BRC_CLK_PERIOD_PS` (flow/period.mk,
952 on main, the period of the limit files). The SDCs read it from the
environment, the stage stamps include it, and `make ... BRC_CLK_PERIOD_PS=832`
builds the 1.2 GHz grade. Each sign-off configuration is a variant of its
period, named `brc_way-952` and `brc_top-952` by default, with
`-D period=832` for the faster grade, so each variant has its own folder
under build/signoff and its own rows in runs/signoff.csv, and the top reads
the partition run of its own period. `make signoff-variant
SIGNOFF_PERIOD=832` signs off the built databases at another period, the two
levels in turn. The design file of each period is
designs/NAME-PERIOD.json: NAME-952.json links to the hand-kept NAME.json,
and NAME-832.json is written by `scripts/design_period.py NAME 832`.
`make census-way` and `make census-top` write the worst setup paths per
pipeline cycle of a database to build/census (`CENSUS_STAGE`,
`CENSUS_PROPAGATED`, `CENSUS_GLOBAL_ROUTE` and `CENSUS_SPEF` choose the
database and its parasitics).

The test command is `make test` (what CI runs through `.ci/run`). It runs, side
by side, the model tests with the rule and floorplan check tests and the link
tests (`make test-link`: directed top-level cases of a flush's tag and of a
response held through a test-mode reset, each also run on a copy of the RTL
with its mend undone, where it must fail), `signoff run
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

- **No release is cut from clean run 8.** `signoff run --release` and
  `make handoff` with its read-back were not run on its databases, so
  release 1.1 (1a24113) remains the latest release, and its RTL differs
  from main's (section Release 1.1).
- Hold at FF is lost between the route stage's global routes and
  extraction: +20.2 ps to +7.0 ps in clean run 8 (+33.8 to +1.9 ps in clean
  run 7), mended by the eco's slower-Vt swaps (1 cell in clean run 8, 4 in
  clean run 7). The route stage's hold repair reads the global routes'
  parasitics back from SPEF, and the nets that it changes are timed on the
  placement estimate until their one-pass routing.
- The global routes' slew estimate can read well under extraction on long
  nets from weak drivers: a lock-up latch's output read 230 ps there and
  324 ps extracted in clean run 7, beyond the repair's 35% margin. The eco
  swaps such a driver to SLVT, which does not help a wire that is simply
  too long.
- The trunk mends of bded159 were tried on clean run 7's placement and ran
  in clean run 8; on those two placements every trunk pin got a stack and
  the trunks alone routed clean. On another placement a pin without a stack,
  or a trunk-route violation, still goes to the detailed router and counts
  against the clock trunk rule.
- **The 1.2 GHz grade is deferred and not closed.** The partition closes at 832 ps in a
  trial build of the flow (brc_way_route_7, SIGNOFF PASS as brc_way-832
  and brc_way-952). The top at 832 ps, built on that partition's views with
  the merge moved into cycle 8 (brc_top_route_13), misses after its tree on
  four paths: the link inputs (-28.5 ps) and the lookup inputs (-4.0 ps),
  which carry hold buffers because their capture registers arrive after the
  budgets' reference; the miss queue's 272-bit key compare (-24.8 ps); and
  the core chains' `scan_out` in func (-18.2 ps), which the flow SDC did not
  time as func does until e90008e. The register arrivals spread over 145 ps
  at SS. On the global routes the flow's setup repair reaches +20.0 ps, but
  hold repair stays at -10.3 ps on a link input register, whose path needs
  delay for hold and has no setup to give, so the run was stopped before
  detailed routing. No top has been routed at 832 ps (runs/brc_832_top_1.rst). No clean
  `make signoff` has run at 832 ps, and release 1.2 is not cut. The fix
  that the top needs is in its clock tree: the port registers must arrive
  at or before the mean, which the balance step (flow/brc_top/cts_balance.tcl)
  cannot do as it stands.
- The bench fails at odd picosecond periods: it drives `clk` with a half
  period rounded to 1 ps and predicts the core edge of an APB access from the
  nominal period, so at 833 ps `+test=registers,collisions` fails C13 on
  release 1.1's RTL. The grade therefore runs at 832 ps. The bench is locked
  and cannot be mended here (review row G1).
- The first partition build at 832 ps (brc_way_route_6) was routed on a
  placed report (+51.7 ps) that rested on a modeled 20 ps of SRAM lateness at
  SS which the tree did not build; the census without it read +31.7 ps, under
  the +35 ps gate. Main's flow now models no lateness, and brc_way_route_7
  passed the gate on the census (+51.5 ps) before routing.
- Routing moves the partition's SRAM clock about 25 ps earlier than the
  tree's estimate (brc_way_route_7: 16 to 24 ps late at FF on the tree, 4.5 to
  8.2 ps early at SS routed), so most of the lever's gain on the address path
  is lost in routing (runs/brc_832_way_2.rst).
- Top hold at FF passes with +9.1 ps (shift; +10.1 ps in func) (brc_top_signoff_12), but only
  after the eco's 7 Vt swaps: release run 3 lost 33.4 ps from the end of the
  global route stage (+27.2 ps, after the second hold round of 19197c1) to
  extraction (-6.2 ps on 1 endpoint). Hold repair on the global routes to
  35 ps took 5,410 s of the top's 13,964 s build. The second hold round
  raised hold on the global routes by 13 ps, but the extracted hold before
  the eco stayed where it was in clean run 4 (-6.2 against -6.1 ps); what it
  gained was fewer endpoints under 0 (1 against 4) and fewer eco swaps (7
  against 31). The margin is unchanged at 35 ps (runs/brc_release_3.rst).
- The trunk planner does not keep a non-default rule's spacing (0.064 um on
  M6 and M7 for the top's root nets). On clean run 2's top database this gave
  2 trunk-route violations; in clean runs 3 and 4 the trunks routed alone
  with 0. A planner that keeps it left 9 pins without a stack
  (runs/brc_way_clock_rule_5.rst).
- The top's route stage rewrites 5_1_grt.odb in place, so repeating its
  trunk step needs the global route stage again (about 80 minutes at the
  top) or a copy of its database with the trunk wires taken out.
- The top's global route on the views of a partition with trunk routing
  overflowed once (brc_top_route_5): its one leftover routing cell lay inside
  a south partition's obstruction next to a corner pin. On the views of
  clean run 3's partition, whose trunks the partition routes on its own
  layers, the top's first global route has no overflow (1,054,398 um in clean
  run 3, 1,054,451 um in clean run 4), as on clean run 2's.
- The top's register arrivals spread over 219 ps at SS (601 to 820 ps) in
  clean run 2, over 172 ps (607 to 779 ps) in brc_top_route_8 and over 177 ps
  (611 to 789 ps) in clean run 4 and 173 ps (609 to 783 ps) in release run 3
(brc_top_route_11's final report), from the
  gated collect branches that the balance step leaves late. It costs hold
  buffers at the top (7,390 HB cells in clean run 1) and is recorded in
  runs/brc_clean_run_1.rst.
- The bench took 43.5 s at the partition in release run 3, beside the top's
  build, and 48.0 s at the top (clean run 4: 47.9 and 51.2 s; 43.9 and
  38.8 s alone in release run 2).
  Sign-off notes gatesim and mutants as slow above 40 s.
- Two RTL observations from the collision review stand unchanged: the
  installer's skip path cannot be reached from the ports, so SKIPPED stays 0,
  and STATUS[7] (flush pending) always reads 0. The interface note states
  both. Collision C31 (several ways hit) cannot arise at the ports and has no
  test.
- The partition's equivalence check rests on 20,000 random cycles for 87 of
  its 9,992 compare points (SRAM address inputs), so it is not a full proof
  there. It ran again on the 832 ps netlists (brc_way_signoff_17 and 19) and passes
  with the same report and notes as in release run 3; its coverage is taken
  to stand as stated, since the report gives no other figure.
- Sign-off lists the top's two func false paths into scan data as needing
  the project's own proof. That proof is now `make check-scan-exceptions-way`
  and `-top` (doc/specification.rst, timing budgets), which pass on clean
  run 2's netlists. Sign-off itself still prints the note.
- `signoff run --release` passes at both levels on release run 3's databases
  (28 passed in the partition, 29 at the top). Its bars do not cover
  the project's own rule counts, which `make signoff` checks. The lock item
  reads N/A in a clone that has no locked limits folder beside it; `signoff lock`
  in the working repository gave LOCK PASS (0 of 2 locked files missing or
  changed) on 2026-12-26.
- Release run 3's first `make signoff` lost its top sign-off step to the
  out-of-memory killer, after the top's `--release` run had been started
  beside it (runs/brc_release_3.rst). `make signoff` was run again on
  the same build folder. No stage was rebuilt, so the run's databases are
  those of the single build from an empty folder, but the 14 steps that
  passed together come from the second invocation.
