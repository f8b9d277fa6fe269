Hand-off read-back 3 (release 1.1)
==================================

`make handoff` on release 1.1 (1a2411323c0cdf71e5a1342a48c52ba16f297f08),
on the databases of release run 3 (brc_way_eco_11, brc_top_route_11;
runs/brc_release_3.rst), in the release run's clone and build folder. The
method is that of runs/handoff_readback_1.rst: the standalone SDCs are
generated from the sign-off SDCs with each budget's clock reference written
as a number, each level, mode and corner is timed with both SDCs on the same
database and SPEF, and every endpoint's worst slack must agree within 0.5
ps. The top's hand-off netlist and SPEF are then read in fresh sta sessions
with the partition's hand-off Liberty and the standalone SDC, and held at
every endpoint to the slacks of the top's sign-off run, whose report must
hash the same top database (brc_top_signoff_12). The rule counters are run
again on each level's final database.

The view, SDC, GDS and rule targets ran with `make -j 2 handoff-sdc
handoff-gds handoff-rules` at 19:07 UTC, once the top's build had ended, and
the checks with `make -k -j 2 handoff-check` at 19:31 UTC. The four
read-back comparisons against the top's sign-off then failed, as they
must, because the top's sign-off report did not exist yet (the first
invocation's run had been killed, see the release record): "did not time
the current brc_top database". `make handoff` was run once more after the
second invocation's top sign-off (brc_top_signoff_12): it kept every stage by its stamps, ran the four comparisons and ended with "hand-off checks passed" (20:45 UTC).

Results
-------

=======  =====  ======  ====================  ====================  ===============  ===================
level    mode   corner  setup WNS (ps)        hold WNS (ps)         largest diff.    read-back against
                        sign-off / hand-off   sign-off / hand-off   (ps)             sign-off run (ps)
=======  =====  ======  ====================  ====================  ===============  ===================
brc_way  func   slow    10.32 / 10.32         29.28 / 29.28         0.0001
brc_way  func   fast    190.31 / 190.31       9.77 / 9.77           0.0002
brc_way  shift  slow    3231.64 / 3231.64     29.28 / 29.28         0.0002
brc_way  shift  fast    3549.13 / 3549.13     9.77 / 9.77           0.0001
brc_top  func   slow    16.35 / 16.35         29.54 / 29.54         0.0009           0.0011
brc_top  func   fast    224.75 / 224.75       10.10 / 10.10         0.0009           0.0011
brc_top  shift  slow    4175.78 / 4175.78     29.54 / 29.54         0.0009           0.0012
brc_top  shift  fast    4503.34 / 4503.34     9.08 / 9.08           0.0009           0.0012
=======  =====  ======  ====================  ====================  ===============  ===================

Setup and hold TNS are 0 everywhere. The partition compares 14,794 endpoint
slacks in func and 17,980 in shift, the top 20,679 and 34,411, and the
read-back 19,511 and 33,231.

Views read back
---------------

::

  LEF brc_way.lef: brc_way 170.532 x 128.520 um, 477 pins (475 signal, 2 supply), 12 obstruction shapes
  LEF brc_top.lef: brc_top 720.000 x 360.000 um, 777 pins (775 signal, 2 supply), 15 obstruction shapes
  Liberty brc_way_slow.lib: library brc_way_slow, cell brc_way, 477 pins, 869 timing arc sets
  Liberty brc_top_slow.lib: library brc_top_slow, cell brc_top, 777 pins, 1356 timing arc sets
  Verilog brc_way.v: brc_way linked, 475 ports, 27602 nets, 26661 cell instances (6 fakeram_256x128)
  Verilog brc_top.v: brc_top linked, 775 ports, 48132 nets, 47596 cell instances (8 brc_way)
  GDS brc_way.gds: top brc_way, 170.532 x 128.520 um, 99 cells, 398605 placements in the top cell, 477 labels
  GDS brc_way.gds: 6 placements of fakeram_256x128, a reference with no layout of its own
  GDS brc_top.gds: top brc_top, 720.000 x 360.000 um, 141 cells, 1067179 placements in the top cell, 777 labels
  GDS brc_top.gds: 48 placements of fakeram_256x128, a reference with no layout of its own

The typical and fast Liberty files give the same counts as the slow ones.
The top's pins, read from brc_top.lef, stand as doc/integration.rst lists
them: lookup on M4 at the west edge, y 134.688 to 225.336 um (289 pins);
table response, table request and result on M4 at the east edge, y 134.640
to 198.648, 198.864 to 205.800 and 206.016 to 225.384 um (269, 30 and 82
pins); APB, clocks, resets and test on M3 and M5 at the south edge, x
356.040 to 363.978 um; VDD and VSS as 70 M9 shapes each.

Rule counters
-------------

Taken again on each final database by the hand-off (the rules folder of each
level's hand-off)::

  brc_way: clock_trunk_layers 0, cell_padding 0, m7_track_reserve 0
  brc_top: clock_trunk_layers 0, cell_padding 0, m7_track_reserve 0
  brc_top: 207200 M7 shapes checked against 2813 of 11250 tracks, 8929 padded instances

Not checked
-----------

- The typical corner's timing. The standalone SDC carries slow and fast
  references only, as the hand-off SPEF does.
- Pulse width, slew, capacitance and fanout, which the comparison leaves out,
  and any timer other than OpenSTA.
- The partition's hand-off SDC at the top, where the partition is timed by its
  Liberty view.
