Closure trials on the brc_top_route_3 and brc_way_eco_2 databases
=================================================================

Before the next full build we read the misses of brc_top_signoff_4 on the
databases that produced them, and tried each fix in a scratch session on a
copy. Nothing here changed a committed database. The trials decided the flow
changes of commits eb8a5d9, bdaf3f9 and 363271e.

Hold: global routes against extraction
--------------------------------------

We timed every hold endpoint under 40 ps at FF twice with the flow SDC
(scan_en and test_mode free): on ``5_1_grt.odb`` with the global routes'
parasitics, and on the final netlist with the extracted SPEF.

==========================================  ==========
figure                                      value
==========================================  ==========
endpoints under 40 ps on both               3,967
global route minus extracted, median        +0.9 ps
90th / 99th percentile                      +4.1 / +13.3 ps
largest                                     +42.9 ps
==========================================  ==========

The 20 ps hold margin on the global routes therefore covers 99% of the
endpoints. The outliers are the 14 shift misses, which read 26 to 39 ps on
the global routes and -11.5 to -0.5 ps extracted::

  -11.5  26.5  u_regfile/counter[1][31]$_SDFFCE_PN0P_/SI
   -6.1  28.7  u_regfile/counter[1][30]$_SDFFCE_PN0P_/SI
   -5.3  37.6  u_regfile/counter[9][29]$_SDFFCE_PN0P_/SI

Their launch clock runs through ``clock_split_net_919279``, 288 um from a
BUFx16f to the issue key gate and the ingress data gate, which read 103 ps of
slew at SS on the global routes. The estimate of that wire was too slow, so
the launch arrived earlier after extraction. The same route log shows the
order of steps at fault as well: hold repair ended at +20.0 ps, and three
clock drivers sized up after it left +3.5 ps at the end of the stage::

  final |       0 |    2258 |            0 |    +0.1% |  20.006 |   0.000 | u_delay/g_stage[1].key_q[77]$_DFF_P_/D
  [INFO FLW-0987] global route: 3 clock drivers sized up for 75 ps of slew at SS, 7 nets left over
  [INFO FLW-0981] global route: func setup at slow wns 14.2 tns 0.0 ps, hold wns at fast 3.5, at slow 3.1 ps

The flow did time these paths: with the flow SDC the extracted slack of the
worst one is -11.48 ps, as in sign-off. The earlier diagnosis, that the flow
never timed them in shift, was wrong for the repair steps. It held only for
the eco stage's hold listing, which read the func SDC, whose false path to
every scan input hid them.

Fixes: clock slew is now repaired before timing repair at both points, and
wire-bound clock nets get repeaters instead of only larger drivers. The eco
hold step reads the flow SDC.

Clock slew
----------

``::clock_slew::repair`` with repeaters on ``5_1_grt.odb`` (global routes,
SS, 75 ps limit)::

  [INFO FLW-0987] test: 0 clock drivers sized up and 10 repeaters added for 75 ps of slew at SS, 0 nets left over

Before, sizing alone left seven nets between 75.9 and 105.2 ps. The
repeaters' effect on arrivals was not measured here. The balance step and
hold repair run after them in the flow.

Data slew
---------

``u_issue/_1620_/A2`` (393 ps at SS, limit 320 ps) is the only load of
``u_issue/net16271``, driven by a BUFx3 from placement 192 um away. The
second pin, ``u_issue/_1673_/A2`` (323 ps), has the same shape. Repair after
global routing now buffers data wires at 120 um.

Hold by Vt swaps on the routed database
---------------------------------------

``flow/common/eco_hold.tcl`` on copies of the eco databases, after the fixes
of bdaf3f9 and 363271e:

=====================  ==================  ==================
figure                 brc_way_eco_2       brc_top_route_3
=====================  ==================  ==================
hold at FF, before     +3.8 ps             -11.5 ps
hold at FF, after      +10.0 ps            +7.1 ps
cells swapped          37                  32
rounds                 3                   3
func setup at SS       +11.3 ps, same      +27.6 ps, same
=====================  ==================  ==================

The first trial took a slack that the timer already gives in ps for seconds
and converted it again, so every endpoint looked met after one swap and every
setup check passed. The second stopped before writing, because a swapped
flop's name holds escaped brackets in the database. Both are fixed. The top's
last path under 8 ps has only the launching flop and one hold buffer, both
swapped. The Vt swaps need no new wires. LVS and DRC of a swapped database
were not run in these trials.

Flat timing reference
---------------------

The flat run's -10.7 ps on ``ft_rsp_fbm`` came from its port budgets counting
from the mean over all 31,043 registers, partitions included (360.2 ps at FF),
where the top's sign-off averages its own 6,763 (379.4 ps). With the
reference pin and figure taken from the top's sign-off record, func FF hold
reads -0.8 ps on the same single endpoint as sign-off, and the shift runs,
which had read the kit's flop Liberty and left 85% of the registers
unclocked behind held clock gates, show sign-off's 14 SI misses.
