brc_top routing run 3
=====================

Run 3 rebuilds the top from synthesis on a new machine, with the tie-cell fix
of the edge-strip step (b5a6dc1) and three changes for the misses of
brc_top_signoff_3. Command: ``make top-views NUM_CORES=12`` at commit 3f01b62
(flow) on the partition views of brc_way_eco_2. The thread count is pinned at
12 for this level from this run on; the partition stays at 8.

Changes
-------

- **Clock slew.** Sign-off limits clock pins to 60 ps at TT, which the flow
  does not time. From the INVBUF Liberty tables the output slew of BUFx4 to
  BUFx12 at SS is 1.5 times that at TT, so 60 ps at TT is about 90 ps at SS.
  A new step (flow/brc_top/clock_slew.tcl) sizes up the driver of every clock
  net whose loads see over 75 ps at SS, after hold repair at the tree stage
  and again on the global routes.
- **Hold on the changed leaves.** The only FF hold misses of brc_top_signoff_3
  were on a leaf that the balance step had fed anew, which read 31.6 ps less
  hold after extraction than on its global routes (+12.1 against -19.5 ps).
  The balance step now keeps the clock pins of the leaves it changes in the
  database (106 pins in this run), and hold repair on the global routes gives
  them 28 ps of hold uncertainty in place of the SDC's 8 ps.
- **Hold on the extracted wires.** The eco stage lists every hold endpoint
  under 8 ps at FF on the extracted wires (5_5_eco_hold.rpt). A routed hold
  repair was tried first, see below.

Results
-------

Figures from the flow's own reports on the final (eco) database with
extracted parasitics.

=====================================  ===============  ===============
figure                                 brc_top_route_2  brc_top_route_3
=====================================  ===============  ===============
func setup WNS at SS                   +13.9 ps         +27.6 ps
func hold WNS at FF                    -19.5 ps (31)    -0.8 ps (1)
func hold WNS at SS                    +4.3 ps          +12.4 ps
shift hold WNS at FF / SS              +5.2 / +31.4 ps  +12.1 / +24.1 ps
register clock arrival at SS           571 to 764 ps    570 to 802 ps
register mean at SS / FF               652 / 392 ps     629.4 / 379.4 ps
partition clk pins at SS               not recorded     262.5 to 306.8 ps
hold buffers, tree / global route      not recorded     2,205 / 2,258
global route overflow                  0                0
router violations after the last pass  0                0
antenna nets / pins                    0 / 0            0 / 0
cells (no fill, decap or tap)          42,575           43,524
cell area                              6,049.9 um2      6,153.3 um2
SLVT cells                             0.8%             0.7% (287)
Vt swaps in the eco stage              1                0
=====================================  ===============  ===============

The remaining FF hold miss is one path into the first delay stage, whose
registers sit behind their clock gate 80 ps later than the issue register
that feeds them::

  Startpoint: u_issue/req_key[258]$_DFF_P_ (clock network delay 335.10)
  Endpoint: u_delay/g_stage[0].key_q[258]$_DFF_P_ (clock network delay 415.60)
     2    3.02   23.86   35.37  370.47 ^ u_issue/req_key[258]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     2   11.74   17.89    8.39  378.87 v u_issue/_1114_/Y (INVx4_ASAP7_75t_L)
     4   23.47   27.42   37.23  416.10 v place14654/Y (BUFx5_ASAP7_75t_L)
                                 -0.79   slack (VIOLATED)

Every cell on it is LVT already, so no swap of flavour can slow it, and a
buffer needs a routed ECO.

The clock tree ran faster after extraction than the global routes estimated
(register mean 668.0 ps at SS on the global routes, 629.4 ps extracted).

Clock nets left over the slew target
------------------------------------

Sizing could not bring seven nets under 75 ps at SS on the global routes.
All are driven by BUFx16f already, so their slew comes from the wire:

========================================  ==========  ===================================
net                                       SS, GRT     what it is
========================================  ==========  ===================================
clknet_3_1__leaf_u_issue/write_clk        105.2 ps    leaf behind the issue write gate
clock_split_net_919279                    103.2 ps    clock rule split, 288 um to two ICGs
clknet_leaf_6_clk                         95.1 ps     free leaf that also feeds a leaf
                                                      fed anew 71.5 um away
clknet_5_25_0_clk_regs                    79.1 ps     12 BUFx8 over 58 x 35 um
clknet_3_2__leaf_u_merge/g_collect[5]...  78.8 ps     leaf behind a collect gate
clknet_1_1_1_clk                          77.0 ps     3 buffers over 78 x 92 um
net19212                                  75.9 ps     151 um spine wire, one BUFx8
========================================  ==========  ===================================

These need a repeater on the wire or a split of the leaf, which the step does
not do yet. Sign-off reads them at TT (brc_top_signoff_4).

Routed hold repair, tried on the partition
------------------------------------------

A routed hold ECO was written first (hold buffers placed by repair_timing on
the extracted wires, only new cells legalised, their nets' wires destroyed,
incremental global route, detailed route). It was tried on a copy of the
partition's routed database with a 15 ps target, which placed 65 hold
buffers. The detailed router then routed every net again on top of the old
wires::

  Completing 20% with 0 violations.
  Completing 30% with 403812 violations.

With the guides of every untouched net cleared (342 nets kept), the first pass
still read 403,831 violations at 30% and 652,324 at 60%, and the trial was
stopped. The same behaviour had kept the partition's ECO to Vt swaps. A full
detailed route from the kept guides would take about as long as the route
stage (78 minutes here), so the eco stage only reports hold.

Not checked in this run
-----------------------

The layout picture, the rule counts and the scan shift simulation are run on
the final database after this record's figures; their results are in
brc_top_signoff_4 and the README.
