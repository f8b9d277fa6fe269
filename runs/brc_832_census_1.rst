832 ps census 1
===============

The first runs of the 1.2 GHz grade. Both levels were synthesised and placed
at 832 ps with scan flops, clock gates, 5% OCV and the 30/8 ps uncertainty in,
first with release 1.1's RTL and flow unchanged apart from the period
(5fb46d2: brc_way_place_2, brc_top_place_3), then with the fixes that the
census pointed to (4f9155b: brc_way_place_3, brc_top_place_4), and the
partition of the second set was taken through the tree, routing and the eco
(brc_way_route_6). Each top was placed on the placed views of the partition
beside it. The partition ran at 8 threads (3 for brc_way_place_3), the tops at
12 and 6. No RTL changed.

The tables come from `make census-way` and `make census-top`
(flow/common/census.tcl): func setup at SS, ideal clocks on the placed
databases and propagated clocks with extracted parasitics on the routed one,
one row per cycle of the specification's budget table, the worst path of the
cycle. The full tables, five paths a cycle, are in runs/census/, written by
scripts/census_table.py. Rows named "other" or by scan are not pipeline
cycles. SRAM figures rest on the typical-only SRAM view and are estimates.

Release 1.1's flow at 832 ps
----------------------------

brc_way_place_2 (22,561 cells, all LVT), worst func path -21.3 ps, TNS -82.1
ps; brc_top_place_3 (34,094 cells), worst -46.1 ps::

  brc_way: func setup at slow: wns -21.3 ps, tns -82.1 ps
  brc_top: miss queue, resolver and installer -46.1 ps

Partition, brc_way_place_2:

   =======================================  =========  =============================  ========================================  =====  ========  ========  ======
   cycle                                    slack, ps  startpoint                     endpoint                                  cells  cell, ps  wire, ps  Vt    
   =======================================  =========  =============================  ========================================  =====  ========  ========  ======
   3 pin to input register                  200.6      req_key[3]                     c3_key[3]$_DFF_P_/D                       1      47.8      12.8      LVT 1 
   4 hash and encode to SRAM enables, data  6.0        c3_key[245]$_DFF_P_/QN         u_bank1_pos0.u_ram/ce_in                  14     570.2     48.7      LVT 14
   4 hash to SRAM address                   -21.3      c3_key[245]$_DFF_P_/QN         u_bank0_pos0.u_ram/addr_in[4]             12     580.1     66.1      LVT 12
   4 hash to index register                 99.7       c3_key[245]$_DFF_P_/QN         c4_index[4]$_DFF_P_/D                     11     525.0     17.7      LVT 11
   4 other                                  517.5      c3_key[63]$_DFF_P_/QN          c4_key[63]$_DFF_P_/D                      2      175.7     16.8      LVT 2 
   5 SRAM read, from the SRAMs              246.5      u_bank0_pos2.u_ram/rd_out[39]  c5_syndrome[4][3]$_DFF_P_/D               7      285.8     1.9       LVT 7 
   5 bank select to raw data                329.0      c4_index[8]$_DFF_P_/QN         c5_group[2][24]$_DFF_P_/D                 5      308.6     53.6      LVT 5 
   5 bank select to syndromes               136.7      c4_index[8]$_DFF_P_/QN         c5_syndrome[2][4]$_DFF_P_/D               10     511.8     58.9      LVT 10
   5 other                                  639.2      c4_read$_SDFF_PN0_/QN          u_icg_c5_data.u_cell/ENA                  1      44.0      2.7       LVT 1 
   5 state read                             33.0       c4_index[1]$_DFF_P_/QN         c5_age[1]$_SDFF_PN0_/D                    11     558.7     68.0      LVT 11
   5 state write                            88.5       c4_index[8]$_DFF_P_/QN         u_state.age[1023]$_SDFFE_PN0P_/D          11     556.1     54.0      LVT 11
   6 correction and compare to hit          67.4       c5_syndrome[4][3]$_DFF_P_/QN   c6_hit$_SDFF_PN0_/D                       12     558.1     44.0      LVT 12
   6 correction to flags                    123.0      c5_syndrome[0][7]$_DFF_P_/QN   c6_corrected$_SDFF_PN0_/D                 12     568.1     22.1      LVT 12
   6 other                                  400.7      c5_syndrome[4][5]$_DFF_P_/QN   c6_mask[0]$_DFF_P_/D                      5      284.8     8.0       LVT 5 
   7 output registers                       408.1      c6_hit$_SDFF_PN0_/QN           rsp_mask[57]$_SDFF_PN0_/D                 3      208.9     41.4      LVT 3 
   7 state update                           189.0      c6_index[3]$_DFF_P_/QN         u_state.g_group[4].valid_q[14]$_DFF_P_/D  11     483.8     12.2      LVT 11
   8 output register to pin                 123.1      rsp_mask[55]$_SDFF_PN0_/QN     rsp_mask[55]                              2      102.3     5.6       LVT 2 
   reset register to the flops              339.8      c3_rst_n$_DFF_P_/QN            c4_write$_SDFF_PN0_/D                     6      337.6     27.3      LVT 6 
   scan data into SI pins                   234.9      scan_in[0]                     c3_key[25]$_DFF_P_/SI                     1      34.5      0.0       LVT 1 
   scan_out in func                         107.4      c3_mask[52]$_DFF_P_/QN         scan_out[7]                               1      77.4      0.2       LVT 1 
   =======================================  =========  =============================  ========================================  =====  ========  ========  ======

Top, brc_top_place_3:

   =====================================  =========  ============================================  ============================================  =====  ========  ========  ======
   cycle                                  slack, ps  startpoint                                    endpoint                                      cells  cell, ps  wire, ps  Vt    
   =====================================  =========  ============================================  ============================================  =====  ========  ========  ======
   1 lookup pins to input registers       302.8      lkup_valid                                    u_ingress/u_icg_data/u_cell/ENA               1      50.7      15.4      LVT 1 
   2 input registers to distribution      70.1       u_ingress/c1_valid$_SDFF_PP0_/QN              u_issue/req_key[74]$_DFF_P_/D                 7      428.7     182.7     LVT 7 
   2 installer ops to distribution        400.1      ...ss/u_installer/ins_way[2]$_SDFFE_PP0P_/QN  u_issue/req_target[0]$_DFF_P_/D               5      236.3     44.3      LVT 5 
   2 op mux and delay line                341.8      u_issue/req_key[6]$_DFF_P_/QN                 u_delay/g_stage[0].key_q[6]$_DFF_P_/D         4      242.9     54.0      LVT 4 
   3 distribution to partition pins       29.1       u_issue/req_mask[23]$_DFF_P_/QN               u_way7/req_mask[23]                           5      286.4     296.0     LVT 5 
   8 partition pins to collect registers  340.8      u_way3/rsp_mask[61]                           u_merge/g_collect[3].mask_q[61]$_DFF_P_/D     4      153.3     64.6      LVT 4 
   9 delay line to merge and queue        474.9      u_delay/c9_key[94]$_DFF_P_/QN                 u_miss/return_key[94]$_DFF_P_/D               2      175.0     48.5      LVT 2 
   9 way merge                            102.7      u_merge/g_collect[1].hit_q$_DFF_P_/QN         u_merge/c9_mask[43]$_DFF_P_/D                 8      425.8     165.3     LVT 8 
   10 merge register to output registers  461.4      u_merge/c9_age[9]$_DFF_P_/QN                  u_miss/return_age[9]$_DFF_P_/D                2      174.4     37.9      LVT 2 
   inputs to other registers              638.1      rst_n                                         u_core_reset_sync/u_sync/meta$_DFF_P_/D       2      113.1     50.9      LVT 2 
   link inputs                            231.0      ft_rsp_nbr[3]                                 u_miss/u_resolver/response_nbr[3]$_DFF_P_/D   1      65.6      0.7       LVT 1 
   link outputs                           -6.5       u_miss/u_resolver/link_rst$_DFF_P_/QN         ft_req_valid                                  3      177.3     79.9      LVT 3 
   miss queue, resolver and installer     -46.1      u_miss/return_key[128]$_DFF_P_/QN             u_miss/u_queue/entry_valid[1]$_SDFF_PP0_/D    14     673.2     90.6      LVT 14
   other                                  47.1       u_core_reset_sync/stage_rst_n[2]$_DFF_P_/QN   ...ss/u_resolver/ft_req_sd[7]$_SDFFE_PP0P_/D  8      503.0     176.1     LVT 8 
   out output registers to result pins    193.0      u_egress/res_valid$_SDFF_PP0_/QN              res_valid                                     2      59.4      8.6       LVT 2 
   register file and APB                  220.3      u_apb/req_index[0]$_DFFE_PP_/QN               u_regfile/ack_rdata[21]$_SDFFCE_PP0P_/D       8      457.3     60.4      LVT 8 
   scan_out in func                       28.7       u_way7/scan_out[7]                            scan_out[7]                                   6      212.6     143.2     LVT 6 
   =====================================  =========  ============================================  ============================================  =====  ========  ========  ======

What the tables say:

- In the partition only cycle 4 misses, on the hash into the SRAM address
  (-21.3 ps) and nearly on the chip enables (+6.0 ps), which take the bank
  from the hash. The same hash reaches the index register with +99.7 ps: the
  difference is the buffering of the address to six SRAMs and the SRAMs'
  setup. Cycle 5's valid and age read follows at +33.0 ps and cycle 6's
  compare at +67.4 ps.
- The SRAM read itself keeps +246 ps (from the SRAMs to the syndrome
  registers), so the SRAM clock lever runs the other way from release 1.1's
  advance: a later SRAM clock gives the address path time and takes it from
  the read path.
- Every cell on those paths is LVT. Synthesis maps to LVT alone and placement
  repairs no timing, so nothing had yet used SLVT.
- At the top the two misses are the miss queue's key compare into the queue
  state (-46.1 ps, 14 cells) and the link's `ft_req_valid` output (-6.5 ps,
  327 ps of budget at 832 ps). The distribution to the far partitions keeps
  +29.1 ps with 296 ps of wire. The spine cycles 2, 9 and 10 keep +70 ps or
  more.

Attempt 1: Vt plan and a late SRAM clock
----------------------------------------

Two changes went into 4f9155b, both without an RTL change:

- A Vt plan after detailed placement (flow/common/vt_plan.tcl): a
  `repair_timing -sequence vt_swap` in the func state, to +50 ps in the
  partition and +30 ps at the top, with a 20% SLVT cap. Only the Vt moves.
- The SRAMs clocked late: a target advance of -18 ps at FF (release 1.1: +15),
  with the stages before the tree giving the SRAM clock pins 20 ps of
  lateness at SS in the flow SDC, so that placement and the Vt plan time the
  address path as the tree was expected to leave it.

=================================  ==================  ==================
figure                             brc_way_place_2     brc_way_place_3
=================================  ==================  ==================
flow report, func, with the model  -21.3 ps            +51.7 ps
census, func, no SRAM lateness     -21.3 ps            +31.7 ps
SLVT cells                         0                   47 (0.2%)
cells                              22,561              22,515
=================================  ==================  ==================

=================================  ==================  ==================
figure                             brc_top_place_3     brc_top_place_4
=================================  ==================  ==================
census, func, worst                -46.1 ps            +31.2 ps
SLVT cells                         0                   33 (0.1%)
=================================  ==================  ==================

The partition's tree and routing (brc_way_route_6), from the CTS stage's
report and the flow's final timing::

  before repair: SRAM clock advance -3.9 to 4.1 ps at slow, -8.2 to -0.7 ps at fast
  before repair: address setup at slow -13.6 ps, SRAM read setup at slow 216.9 ps
  before repair: SRAM input hold at fast 1.5 ps, at slow 62.9 ps
  after repair: func setup at slow wns 23.7 tns 0.0 ps, hold wns at fast 15.0
  global route: func setup at slow wns 6.6 tns 0.0 ps, hold wns at fast 12.2
  func setup at slow: wns 7.2 ps (final, extracted)
  after repair: func setup at slow wns 10.9 tns 0.0 ps (eco, 2 Vt swaps)
  func SRAM paths: address setup at slow 10.9 ps, read setup at slow 228.6 ps, input hold at fast 14.7 ps

===========================================  ===============  ===============
figure                                       brc_way_route_5  brc_way_route_6
                                             (952 ps)         (832 ps)
===========================================  ===============  ===============
SRAM advance at FF after the tree            21 to 29 ps      -8 to -1 ps
SRAM advance at SS after the tree            46 to 54 ps      -4 to +4 ps
SRAM advance at SS, routed                                    14.0 to 16.9 ps
SRAM input hold at FF, before repair         34.3 ps          1.5 ps
address setup at SS, extracted, after eco                     +10.9 ps
read setup at SS, extracted                                   +228.6 ps
func setup / hold, extracted, after eco                       +10.9 / +10.3 ps
SLVT cells after routing                                      413 (1.5%)
router violations                                             0
clock trunk, padding, M7 rule counts                          0, 0, 0
===========================================  ===============  ===============

The partition, routed, worst path per cycle (brc_way_route_6, eco database,
extracted):

   =======================================  =========  =============================  ====================================  =====  ========  ========  ==============
   cycle                                    slack, ps  startpoint                     endpoint                              cells  cell, ps  wire, ps  Vt            
   =======================================  =========  =============================  ====================================  =====  ========  ========  ==============
   3 pin to input register                  41.5       req_valid                      u_icg_write.u_cell/ENA                2      75.4      7.8       SLVT 2        
   4 hash and encode to SRAM enables, data  37.7       c3_inj_bit[1]$_DFF_P_/QN       u_bank0_pos0.u_ram/wd_in[56]          8      482.5     89.6      LVT 8         
   4 hash to SRAM address                   10.9       c3_seed[17]$_DFF_P_/QN         u_bank1_pos2.u_ram/addr_in[1]         13     517.3     102.2     LVT 11, SLVT 2
   4 hash to index register                 109.8      c3_seed[2]$_DFF_P_/QN          c4_index[6]$_DFF_P_/D                 13     479.8     65.9      SLVT 5, LVT 8 
   4 other                                  370.6      c3_op[0]$_DFF_P_/QN            u_icg_c4_key.u_cell/ENA               2      100.2     8.5       LVT 2         
   5 SRAM read, from the SRAMs              228.6      u_bank0_pos2.u_ram/rd_out[48]  c5_syndrome[4][5]$_DFF_P_/D           7      277.2     3.0       LVT 7         
   5 bank select to raw data                314.1      c4_index[8]$_DFF_P_/QN         c5_group[0][0]$_DFF_P_/D              4      240.1     88.2      LVT 4         
   5 bank select to syndromes               112.3      c4_index[8]$_DFF_P_/QN         c5_syndrome[0][5]$_DFF_P_/D           9      441.7     86.7      LVT 9         
   5 other                                  408.5      c4_read$_SDFF_PN0_/QN          u_icg_c5_data.u_cell/ENA              1      57.0      6.3       LVT 1         
   5 state read                             12.3       c4_index[0]$_DFF_P_/QN         c5_age[0]$_SDFF_PN0_/D                11     550.0     121.5     LVT 9, SLVT 2 
   5 state write                            43.4       c4_index[2]$_DFF_P_/QN         u_state.age[687]$_SDFFE_PN0P_/D       10     486.0     87.6      LVT 9, SLVT 1 
   6 correction and compare to hit          13.4       c5_syndrome[2][6]$_DFF_P_/QN   c6_hit$_SDFF_PN0_/D                   12     614.6     40.3      LVT 12        
   6 correction to flags                    50.3       c5_syndrome[0][7]$_DFF_P_/QN   c6_uncorrectable$_SDFF_PN0_/D         12     584.0     28.7      LVT 12        
   6 other                                  316.8      c5_syndrome[4][5]$_DFF_P_/QN   c6_mask[0]$_DFF_P_/D                  6      304.6     8.6       LVT 5, SLVT 1 
   7 output registers                       346.1      c6_hit$_SDFF_PN0_/QN           rsp_mask[61]$_SDFF_PN0_/D             5      241.4     67.7      LVT 5         
   7 state update                           38.6       c6_index[6]$_DFF_P_/QN         u_state.g_group[21].u_icg.u_cell/ENA  8      432.3     13.8      LVT 8         
   8 output register to pin                 127.2      rsp_mask[60]$_SDFF_PN0_/QN     rsp_mask[60]                          2      85.7      2.7       LVT 2         
   reset register to the flops              401.9      c3_rst_n$_DFF_P_/QN            rsp_hit$_SDFF_PN0_/D                  4      225.5     60.8      LVT 4         
   scan data into SI pins                   104.6      scan_in[3]                     rsp_age[1]$_SDFF_PN0_/SI              7      150.1     0.4       LVT 7         
   scan_out in func                         114.4      c3_mask[54]$_DFF_P_/QN         scan_out[7]                           1      80.2      0.5       LVT 1         
   =======================================  =========  =============================  ====================================  =====  ========  ========  ==============

Findings
--------

- The SRAM clock lever: each picosecond that the SRAMs move later at SS gives
  the address path one and takes one from the read path, which has over
  200 ps. Its price is SRAM input hold at FF: moving the SRAMs from 21 to 29
  ps early (release 1.1) to about aligned left 1.5 ps of input hold before
  repair, against 34.3 ps, and the tree's hold repair brought it to 15.2 ps.
  No buffer chains on the 828 inputs were needed at this setting.
- The target of -18 ps was not reached. The latest trunk tap of the register
  tree with the three-buffer branch gave -8 to -1 ps at FF. A trial with one
  more branch buffer in series (WAY_SRAM_CLOCK_EXTRA = 1) chose an earlier
  tap and gave -10 to -2 ps; it was stopped after the tree and is not kept.
  The tap choice measures the branch delay once, from the first tap.
- Routing made the SRAMs 14 to 17 ps early at SS again, against -4 to +4 ps on
  the tree's estimate. The address path still met (+10.9 ps after the eco).
- The routing gate (review finding G5): the flow's placed report read +51.7
  ps, but it rested on the modeled 20 ps of SRAM lateness that the tree did
  not build. Without the model the census reads +31.7 ps, 3.3 ps under the
  +35 ps gate. brc_way_route_6 went on to routing on the +51.7 ps reading and
  met timing there (+7.2 ps extracted, +10.9 ps after the eco), with setup
  after the tree on the global routes at +6.6 ps. The next partition run
  must model the lateness that the tree builds, or build the lateness that
  it models.
- The partition loses 21 ps from the placed census (+31.7 ps) to the final
  extracted timing before the eco (+7.2 ps at the address), against 33 ps at
  952 ps.

Not done or not checked
-----------------------

- The top was not built past placement in this record; its tree is in
  runs/brc_832_top_1.rst, and the second partition build, with no modeled
  SRAM lateness, in runs/brc_832_way_2.rst.
- No RTL change was needed for the partition at this point, so the model,
  the Murphi models and the equivalence check's coverage are as in release
  1.1. The partition's netlist did change (Vt plan, repairs); its sign-off run
  repeats the equivalence check.
- The power at TT and its causes are not measured here.
