brc_top routing run 2
=====================

Run 2 rebuilds the top from synthesis with the lockup latches in the RTL
(review row F4), the supply fixes for the VDD drop (F3) and a balance step for
the clock tree (F1, F2). Command: ``make -f flow/top.mk top-views NUM_CORES=8``
at commit 0908fb8 and its successors, which changed only the tree stage's and
the global-route stage's scripts (noted below). The partition is unchanged
(brc_way_eco_1 views and GDS).

Clock tree
----------

The tree builder leaves the gated branches where it happens to put them. In
brc_top_signoff_2 the ingress data registers behind their gate arrived 57 ps
before the registers' mean at SS and the lone `u_ingress/c1_valid` 118 ps
after it, against a port-register window of 47.6 ps. The new step
(flow/brc_top/cts_balance.tcl) measures every register's latency at SS with
the placement's parasitics, as sign-off measures the mean, then

- puts BUFx4 cells ahead of a clock gate whose registers arrive early, a
  second round using the delay that each buffer was seen to give,
- aims the gates of input registers 30 ps before the mean, because input hold
  grows with their latency,
- moves a late register that shares its net with few other late ones onto the
  nearest free leaf, or onto a gate's clock net behind a buffer chain, and
- feeds a leaf whose clock pins are all late (the lockup latches at the
  partitions' edges, up to 274 ps late) from a nearer net of the free tree
  behind a buffer chain.

Trials on the tree stage, in the order run:

=============================================  ===================================================
trial                                          result
=============================================  ===================================================
moves onto any leaf, no cap                    62 registers moved, 60 of them from one regfile
                                               leaf onto another; max arrival 907 ps. Stopped.
cap of 4 pins a net, lone registers only       gates within 20 ps; hold repair stopped at
                                               RSZ-0060 (9,343 BUFx2) with WNS -21.9 ps
latches moved and late leaves fed anew         arrivals 651 to 780 ps; the same RSZ-0060
input gates 30 ps early, hold buffers freed,   setup +15.2 ps, hold +14.4 ps at fast and
setup and hold repaired in separate calls      +15.8 ps at slow, 4,258 hold buffers
=============================================  ===================================================

The buffer limit came from input hold. With 5% early and late derates on
about 680 ps of latency, every port bit into a register clocked at the mean
needs 60 to 100 ps of hold at SS (``lkup_bitstring[148]`` into
``u_ingress/c1_key[148]``: -102.4 ps; ``ft_rsp_fbm[133]`` into the resolver:
-75.9 ps), and the balanced tree had moved the ingress registers 40 ps later.
The stock setup call (``repair_timing`` without ``-setup``) also repairs hold,
and it stopped at the default buffer limit before the hold call ran. The
platform bars every ``*xp*`` cell, the hold buffers HB1xp67 to HB4xp67 with
them. A trial on the balanced tree's database repaired hold with 4,604
buffers in 82 s once they were freed.

The tree stage's balance report (4_cts_top.rpt):

::

  gate u_ingress/u_icg_data/u_cell: 288 registers, -36.1 ps from the mean 672.2 ps
  gate u_ingress/u_icg_data/u_cell after balance: 2 buffers ahead, -19.9 ps from the mean 675.8 ps
  balance: 4 buffers ahead of gates, 15 registers moved, 8 leaves fed anew, 9 idle buffers removed;
    slow register arrivals 622.7 to 779.7 ps, mean 676.5 ps
  after repair: func setup at slow wns 15.2 tns 0.0 ps, hold wns at fast 14.4, at slow 15.8 ps

The global-route stage runs the gates' part of the step again with the global
routes' parasitics. Its first attempt moved clock pins too and stopped at
EST-0104 (the moved pins' global routes were stale), so moves are left to the
tree stage.

Routing and final timing
------------------------

Global route ended with no overflow (13.75% of the resources used, 1,054,091
um of wire) after the global-route balance added 4 buffers ahead of gates and
hold repair to 20 ps placed 2,135 more hold cells. Detailed routing took 94
minutes and ended with 0 violations; antenna checks found 0 nets and 0 pins.

The first GDS merge stopped in klayout's DEF reader ("Not a floating-point
value: M8"): the edge-rail step had opened a special wire on VSS that received
no shape, and the DEF writer printed it as a bare ``+ ROUTED``. The final
report now removes empty supply wires (commit 4853a26, a hook in
final_report_pre.tcl; one was removed), and only the final stage was run again.

The flow's own final timing (sign-off SDCs, extracted, base variant):

=====================================  ==============  =============================
figure                                 run 1           run 2
=====================================  ==============  =============================
func setup WNS at SS                   +9.1 ps         +0.1 ps
func setup WNS at FF                   +124.1 ps       +250.0 ps
func hold WNS at SS                    -11.2 ps (7)    +4.3 ps
func hold WNS at FF                    -5.7 ps (4)     -19.5 ps (31)
shift hold WNS at SS / FF              see run 1       +31.4 ps / +5.2 ps
register arrival at SS                 562 to 829 ps   571 to 764 ps, mean 652 ps
register arrival at FF                 336 to 495 ps   317 to 435 ps, mean 392 ps
partition clk pins at SS               272 to 337 ps   278 to 316 ps
cells (no fill, decap or tap)          45,241          42,575
cell area                              5,970.8 um2     6,049.9 um2
SLVT share                             0.5%            0.8%
=====================================  ==============  =============================

The remaining hold misses at FF are the miss path's `u_miss/return_key`
registers, whose clock arrives 83 ps after the delay stage's `c9_key`
registers that feed them (441.6 against 358.7 ps at FF):

::

  Startpoint: u_delay/c9_key[201]$_DFF_P_
  Endpoint: u_miss/return_key[201]$_DFF_P_
                        358.73  358.73   clock network delay (propagated)
                        441.59  441.59   clock network delay (propagated)
                                -19.48   slack (VIOLATED)

Global route read +12.1 ps of hold at FF on the same database, so this leaf
lost about 30 ps to extraction. It is one of the leaves the balance step fed
anew or loaded with moved registers, whose delay was judged on placement
parasitics. Not repaired in this run.

Defect found at sign-off
------------------------

Sign-off's equivalence and its workload run on the final netlist failed
(brc_top_signoff_3): 85 registers' next states differ from the synthesised
netlist, and `u_issue/_1978_.B` is undriven. The net behind it, net257, was
driven by the tie cell ``u_miss/u_installer/_6328__258`` (TIEHIx1) in the
floorplan's first step, and had no driver from the tap stage on. The new
tapcell_post.tcl removed every cell inside the removed edge-strip rows, and
the floorplan's two tie cells (``_23__1``, TIELOx1, and the TIEHIx1 above)
still stood at the core's corner (1080, 1080) until global placement, inside
the west strip's lowest row. The step now removes only tap and end-cap cells
(commit b5a6dc1), which a trial on the same database confirms (3,896 cells
removed, both tie cells kept). The routed database of this run is therefore
wrong in function, and the top has to be rebuilt from the floorplan.
