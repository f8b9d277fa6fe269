Hand-off read-back 2
====================

`make handoff` on release 1.0 (b9ce6d7), on the databases of clean run 1
(brc_way_eco_3, brc_top_route_4) that release run 2 signed off. The method is
that of runs/handoff_readback_1.rst: the standalone SDCs are generated from
the sign-off SDCs with each budget's clock reference written as a number, each
level, mode and corner is timed with both SDCs on the same database and SPEF,
and every endpoint's worst slack must agree within 0.5 ps. The top's hand-off
netlist and SPEF are then read in fresh sta sessions with the partition's
hand-off Liberty and the standalone SDC, and held to the endpoint slacks of
brc_top_signoff_8, whose report hashes the same top database. The hand-off now
also carries the rule counters with counts taken again on each final
database.

We ran the view, SDC, GDS and rule targets with `make -j 3 handoff-sdc
handoff-gds handoff-rules` and the comparisons with `make -k -j 3
handoff-check` while brc_top_signoff_8 was still running, so the four
read-back comparisons against it waited, and then `make handoff` once more
after the run.

Results
-------

=======  =====  ======  ====================  ====================  ===============  ===================
level    mode   corner  setup WNS (ps)        hold WNS (ps)         largest diff.    read-back against
                        sign-off / hand-off   sign-off / hand-off   (ps)             sign-off run (ps)
=======  =====  ======  ====================  ====================  ===============  ===================
brc_way  func   slow    11.28 / 11.28         30.75 / 30.75         0.0002
brc_way  func   fast    187.40 / 187.40       9.94 / 9.94           0.0001
brc_way  shift  slow    3220.31 / 3220.31     30.75 / 30.75         0.0009
brc_way  shift  fast    3537.52 / 3537.52     9.94 / 9.94           0.0001
brc_top  func   slow    15.36 / 15.36         28.11 / 28.11         0.0005           0.0009
brc_top  func   fast    226.69 / 226.69       4.95 / 4.95           0.0009           0.0009
brc_top  shift  slow    4130.84 / 4130.84     28.11 / 28.11         0.0009           0.0014
brc_top  shift  fast    4457.41 / 4457.41     4.95 / 4.95           0.0009           0.0013
=======  =====  ======  ====================  ====================  ===============  ===================

Setup and hold TNS are 0 everywhere. The partition compares 14,794 endpoint
slacks in func and 17,980 in shift, the top 20,679 and 34,411, and the
read-back 19,511 and 33,231. The last `make handoff` kept every stage by its
stamps and ended with "hand-off checks passed".

Views read back
---------------

::

  LEF brc_way.lef: brc_way 170.532 x 128.520 um, 477 pins (475 signal, 2 supply), 12 obstruction shapes
  LEF brc_top.lef: brc_top 720.000 x 360.000 um, 777 pins (775 signal, 2 supply), 15 obstruction shapes
  Liberty brc_way_slow.lib: library brc_way_slow, cell brc_way, 477 pins, 869 timing arc sets
  Liberty brc_top_slow.lib: library brc_top_slow, cell brc_top, 777 pins, 1356 timing arc sets
  Verilog brc_way.v: brc_way linked, 475 ports, 27602 nets, 26661 cell instances (6 fakeram_256x128)
  Verilog brc_top.v: brc_top linked, 775 ports, 45593 nets, 45024 cell instances (8 brc_way)
  GDS brc_way.gds: top brc_way, 170.532 x 128.520 um, 105 cells, 406959 placements in the top cell, 477 labels
  GDS brc_way.gds: 6 placements of fakeram_256x128, a reference with no layout of its own
  GDS brc_top.gds: top brc_top, 720.000 x 360.000 um, 148 cells, 1056409 placements in the top cell, 777 labels
  GDS brc_top.gds: 48 placements of fakeram_256x128, a reference with no layout of its own

The typical and fast Liberty files give the same counts as the slow ones.

Rule counters
-------------

Taken again on each final database by the hand-off (the rules folder of each level's hand-off)::

  brc_way: clock_trunk_layers 421, cell_padding 0, m7_track_reserve 0
  brc_top: clock_trunk_layers 1366, cell_padding 0, m7_track_reserve 0

Not checked
-----------

- The typical corner's timing. The standalone SDC carries slow and fast
  references only, as the hand-off SPEF does.
- Pulse width, slew, capacitance and fanout, which the comparison leaves out,
  and any timer other than OpenSTA.
- The partition's hand-off SDC at the top, where the partition is timed by its
  Liberty view.
