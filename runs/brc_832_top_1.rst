832 ps top 1
============

The first build of `brc_top` at 832 ps on a routed partition: brc_way_route_6's
hand-off views (signed off as brc_way-832 in brc_way_signoff_17), with the
top's flow of 4f9155b, at 12 threads in a trial folder. The top was
synthesised and placed with the Vt plan (brc_top_place_5), its tree built
and repaired, and its route stage started (brc_top_route_12). The trial
folder's top SDCs are those of 4f9155b, before the reset bound was counted
from the pin (70e7504).

Placed and after the tree
-------------------------

The placed top is in runs/brc_top_place.png (brc_top_place_5): the spine's
west input registers, the distribution and collect registers at the centre,
and the miss path and output registers at the east end.

Placement with the Vt plan (96 cells to SLVT, func setup -129.8 to +29.3 ps)
passes the +15 ps gate. Worst path per cycle, func at SS, ideal clocks
(brc_top_place_5):

   =====================================  =========  ============================================  ============================================  =====  ========  ========  =======
   cycle                                  slack, ps  startpoint                                    endpoint                                      cells  cell, ps  wire, ps  Vt     
   =====================================  =========  ============================================  ============================================  =====  ========  ========  =======
   1 lookup pins to input registers       303.3      lkup_valid                                    u_ingress/u_icg_data/u_cell/ENA               1      50.3      15.3      LVT 1  
   2 input registers to distribution      111.5      u_ingress/c1_valid$_SDFF_PP0_/QN              u_issue/req_key[225]$_DFF_P_/D                7      392.5     176.2     LVT 7  
   2 installer ops to distribution        455.4      ...ss/u_installer/ins_way[2]$_SDFFE_PP0P_/QN  u_issue/req_target[3]$_DFF_P_/D               4      189.8     37.4      LVT 4  
   2 op mux and delay line                333.5      u_issue/req_op[1]$_SDFF_PP0_/QN               u_delay/g_stage[0].u_icg/u_cell/ENA           5      254.8     66.1      LVT 5  
   3 distribution to partition pins       126.7      u_issue/req_mask[25]$_DFF_P_/QN               u_way3/req_mask[25]                           3      217.8     206.5     LVT 3  
   8 partition pins to collect registers  360.6      u_way3/rsp_mask[51]                           u_merge/g_collect[3].mask_q[51]$_DFF_P_/D     4      152.0     64.6      LVT 4  
   9 delay line to merge and queue        139.5      u_delay/c9_op[1]$_DFF_P_/QN                   u_egress/res_nbr_mask[15]$_SDFF_PP0_/D        9      474.6     92.0      LVT 9  
   9 way merge                            53.3       u_merge/g_collect[1].hit_q$_DFF_P_/QN         u_merge/c9_mask[8]$_DFF_P_/D                  8      470.6     161.4     LVT 8  
   10 merge register to output registers  393.2      u_merge/c9_age[9]$_DFF_P_/QN                  u_miss/return_age[9]$_DFF_P_/D                2      196.1     54.7      LVT 2  
   inputs to other registers              667.6      rst_n                                         u_core_reset_sync/u_sync/meta$_DFF_P_/D       2      109.1     30.2      LVT 2  
   link inputs                            189.7      ft_req_ready                                  ...s/u_resolver/request_valid$_SDFFE_PP0P_/D  3      99.1      9.9       LVT 3  
   link outputs                           65.0       u_miss/u_resolver/link_rst$_DFF_P_/QN         ft_req_valid                                  3      143.8     27.4      LVT 3  
   miss queue, resolver and installer     29.3       u_miss/return_key[229]$_DFF_P_/QN             u_miss/u_queue/entry_valid[0]$_SDFF_PP0_/D    16     562.7     77.0      SLVT 16
   other                                  108.0      u_core_reset_sync/stage_rst_n[2]$_DFF_P_/QN   u_miss/flush$_DFF_P_/D                        10     487.4     128.0     LVT 10 
   out output registers to result pins    165.2      u_egress/res_nbr_mask[33]$_SDFF_PP0_/QN       res_nbr_mask[33]                              2      105.9     1.6       LVT 2  
   register file and APB                  230.3      u_apb/req_index[2]$_DFFE_PP_/QN               u_regfile/ack_rdata[25]$_SDFFCE_PP0P_/D       8      498.3     17.3      LVT 8  
   scan_out in func                       59.0       u_way7/scan_out[7]                            scan_out[7]                                   6      237.4     143.5     LVT 6  
   =====================================  =========  ============================================  ============================================  =====  ========  ========  =======

The tree stage's own lines::

  balance: 4 buffers ahead of gates, 8 registers moved, 12 leaves fed anew, 4 idle buffers removed; slow register arrivals 652.7 to 857.5 ps, mean 700.3 ps
  before repair: func setup at slow wns -209.3 tns -2995.7 ps, hold wns at fast -75.9, at slow -138.1 ps
  after repair: func setup at slow wns -30.5 tns -329.8 ps, hold wns at fast -3.2, at slow 28.5 ps

Worst path per cycle after the tree and its repair, func at SS, propagated
clocks on the placement's parasitics (`make census-top CENSUS_STAGE=4_cts
CENSUS_PROPAGATED=1`; full table runs/census/brc_top_route_12_tree.rst):

   =====================================  =========  ============================================  ============================================  =====  ========  ========  ==============
   cycle                                  slack, ps  startpoint                                    endpoint                                      cells  cell, ps  wire, ps  Vt            
   =====================================  =========  ============================================  ============================================  =====  ========  ========  ==============
   1 lookup pins to input registers       -0.2       lkup_si[1]                                    u_ingress/c1_key[257]$_DFF_P_/D               4      342.5     3.2       LVT 4         
   2 input registers to distribution      11.0       u_ingress/c1_valid$_SDFF_PP0_/QN              u_issue/u_icg_write/u_cell/ENA                6      270.0     113.7     SLVT 6        
   2 installer ops to distribution        331.7      ...ss/u_installer/ins_way[2]$_SDFFE_PP0P_/QN  u_issue/req_target[3]$_DFF_P_/D               4      191.2     37.9      LVT 4         
   2 op mux and delay line                143.3      u_issue/req_op[1]$_SDFF_PP0_/QN               u_delay/g_stage[0].u_icg/u_cell/ENA           5      248.2     66.4      SLVT 1, LVT 4 
   3 distribution to partition pins       73.7       u_issue/req_inj_en$_DFF_P_/QN                 u_way0/req_inj_en                             3      204.6     175.7     LVT 3         
   8 partition pins to collect registers  291.1      u_way7/rsp_mask[60]                           u_merge/g_collect[7].mask_q[60]$_DFF_P_/D     4      148.1     62.2      LVT 4         
   9 delay line to merge and queue        130.5      u_delay/c9_op[1]$_DFF_P_/QN                   u_egress/res_nbr_mask[15]$_SDFF_PP0_/D        9      474.6     92.0      LVT 9         
   9 way merge                            -32.8      u_merge/g_collect[1].hit_q$_DFF_P_/QN         u_merge/c9_mask[59]$_DFF_P_/D                 9      463.9     142.4     LVT 8, SLVT 1 
   10 merge register to output registers  348.8      u_merge/c9_age[9]$_DFF_P_/QN                  u_miss/return_age[9]$_DFF_P_/D                2      196.1     54.7      LVT 2         
   inputs to other registers              -173.5     rst_n                                         u_core_reset_sync/_08_/A                      4      123.2     23.9      SLVT 2, LVT 2 
   link inputs                            -39.3      ft_rsp_tag[2]                                 u_miss/u_resolver/response_tag[2]$_DFF_P_/D   3      230.8     4.5       LVT 3         
   link outputs                           105.2      u_miss/u_resolver/link_rst$_DFF_P_/QN         ft_req_valid                                  3      143.9     27.4      LVT 3         
   miss queue, resolver and installer     -23.0      u_miss/return_key[213]$_DFF_P_/QN             u_miss/u_queue/occupancy[2]$_SDFF_PP0_/D      13     590.1     42.7      LVT 11, SLVT 2
   other                                  75.0       u_core_reset_sync/stage_rst_n[2]$_DFF_P_/QN   ...u_resolver/resolve_slot[1]$_SDFFE_PP0P_/D  9      484.5     113.1     LVT 9         
   out output registers to result pins    181.6      u_egress/res_nbr_mask[33]$_SDFF_PP0_/QN       res_nbr_mask[33]                              2      105.9     1.6       LVT 2         
   register file and APB                  234.0      u_apb/req_index[2]$_DFFE_PP_/QN               u_regfile/ack_rdata[25]$_SDFFCE_PP0P_/D       8      496.1     16.8      LVT 8         
   scan_out in func                       2.0        u_way7/scan_out[7]                            scan_out[7]                                   6      238.1     144.6     LVT 6         
   =====================================  =========  ============================================  ============================================  =====  ========  ========  ==============

What moved from placement to the tree:

- The lookup and link inputs lose 300 and 230 ps. Their paths now hold hold
  buffers (`ft_rsp_tag[2]` passes two HB4xp67, 194 ps). The input budgets
  count from the mean register arrival with a minimum delay of 0, and the
  capture registers in `u_ingress` and `u_miss` arrive after the reference,
  so the tree's hold repair delays the inputs and the setup side then misses
  (`lkup_si[1]` -0.2 ps, `ft_rsp_tag[2]` -39.3 ps).
- The way merge (+53.3 to -32.8 ps) and the miss queue's key compare (+29.3
  to -23.0 ps) lose the skew between their launch and capture registers. The
  register arrivals spread over 205 ps at SS (652.7 to 857.5 ps) after the
  balance step, against 173 ps in release run 3.
- The reset bound from `rst_n` reads -173.5 ps. Its input delay stood on the
  mean register arrival, so the 832 ps `set_max_delay -ignore_clock_latency`
  bound lost the tree's insertion delay, about 700 ps at SS. Release 1.1 read
  +108.6 ps there (brc_top_signoff_12) for the same reason with 120 ps more of
  period. 70e7504 counts both reset bounds from the pin.

The global route stage
----------------------

On the global routes the stage's repair left one setup endpoint::

  [INFO RSZ-0094] Found 322 endpoints with setup violations.
      final |      91 |     243 |        5 |      0 |     9 |    -0.0% |  -47.552 |   -87568.6 |      -47.6 |      1 | u_core_reset_sync/u_sync/meta$_DFF_P_/D
  [INFO RSZ-0046] Found 5500 endpoints with hold violations.

The one endpoint is the reset bound above (the flow SDC bounds it to the
synchroniser's first flop), which 70e7504 removes. The StTNS column counts the
flow SDC's `scan_en` paths, which the func mode holds. With that, setup after
the tree on the global routes meets the gate at every other endpoint. Hold
repair to the 35 ps margin then started on 5,500 endpoints, against 5,261 in
release run 3.

The run was stopped in the hold repair on the global routes, after about
730 of its iterations (570 hold buffers), because the worst hold endpoint
stayed at -6.5 ps on a link input register (`u_miss/u_resolver/response_fbm[84]`)
whose path already misses setup; detailed routing would have started with
hold and setup known to fail. The stage log is kept in the trial folder only.

Attempt 2: the merge in cycle 8, the resets from the pin
--------------------------------------------------------

The second top (brc_top_place_6, brc_top_route_13) was built at 12 threads
on brc_way_route_7's views (runs/brc_832_way_2.rst) with main's flow of
4885671: the lowest hitting way is registered in cycle 8 (review row G8) and
both reset bounds count from the pin. Placement, with the Vt plan (90 SLVT
cells, -63.7 to +34.8 ps)::

  [INFO FLW-0962] Vt plan: setup at slow -63.7 to 34.8 ps, 90 of 32565 cells SLVT (0.3%)

   =====================================  =========  ============================================  ===========================================  =====  ========  ========  =============
   cycle                                  slack, ps  startpoint                                    endpoint                                     cells  cell, ps  wire, ps  Vt           
   =====================================  =========  ============================================  ===========================================  =====  ========  ========  =============
   1 lookup pins to input registers       318.5      lkup_valid                                    u_ingress/u_icg_data/u_cell/ENA              1      60.2      0.1       LVT 1        
   2 input registers to distribution      85.9       u_ingress/c1_valid$_SDFF_PP0_/QN              u_issue/req_key[54]$_DFF_P_/D                8      471.0     124.5     LVT 8        
   2 installer ops to distribution        362.4      ...ss/u_installer/ins_way[0]$_SDFFE_PP0P_/QN  u_issue/req_target[0]$_DFF_P_/D              4      258.3     54.9      LVT 4        
   2 op mux and delay line                392.4      u_issue/req_valid$_SDFF_PP0_/QN               u_delay/g_stage[0].u_icg/u_cell/ENA          5      257.3     21.0      LVT 5        
   3 distribution to partition pins       99.2       u_issue/req_valid$_SDFF_PP0_/QN               u_way3/req_valid                             5      245.5     193.2     LVT 5        
   8 partition pins to collect registers  168.1      u_way0/rsp_hit                                u_merge/g_collect[6].first_q$_DFF_P_/D       6      324.3     135.1     LVT 6        
   9 delay line to merge and queue        98.9       u_delay/valid[6]$_SDFF_PP0_/QN                u_egress/res_nbr_mask[15]$_SDFF_PP0_/D       8      500.2     115.3     LVT 8        
   9 way merge                            229.4      u_merge/g_collect[4].first_q$_DFF_P_/QN       u_merge/c9_mask[20]$_DFF_P_/D                5      278.1     126.2     LVT 5        
   10 merge register to output registers  466.9      u_merge/c9_hit$_DFF_P_/QN                     u_miss/return_hit$_DFF_P_/D                  3      190.4     41.7      LVT 3        
   inputs to other registers              627.8      rst_n                                         u_core_reset_sync/u_sync/meta$_DFF_P_/D      2      113.3     59.1      LVT 2        
   link inputs                            238.4      ft_rsp_tag[1]                                 u_miss/u_resolver/response_tag[1]$_DFF_P_/D  1      43.2      7.6       LVT 1        
   link outputs                           72.6       u_miss/u_resolver/link_rst$_DFF_P_/QN         ft_req_valid                                 2      114.7     23.2      LVT 2        
   miss queue, resolver and installer     34.8       u_miss/u_queue/head[0]$_SDFFE_PP0P_/QN        u_miss/u_installer/ins_key[173]$_DFFE_PP_/D  9      502.3     162.0     SLVT 3, LVT 6
   other                                  86.9       u_core_reset_sync/stage_rst_n[2]$_DFF_P_/QN   u_egress/res_valid$_SDFF_PP0_/D              11     467.7     161.0     LVT 11       
   out output registers to result pins    172.1      u_egress/res_hit$_SDFF_PP0_/QN                res_hit                                      2      123.5     0.6       LVT 2        
   register file and APB                  240.6      u_apb/req_index[0]$_DFFE_PP_/QN               u_regfile/ack_rdata[7]$_DFFE_PP_/D           8      469.1     24.2      LVT 8        
   scan_out in func                       52.3       u_way7/scan_out[7]                            scan_out[7]                                  6      216.6     142.1     LVT 6        
   =====================================  =========  ============================================  ===========================================  =====  ========  ========  =============

After the tree and its repair::

  balance: 5 buffers ahead of gates, 12 registers moved, 11 leaves fed anew, 9 idle buffers removed; slow register arrivals 667.6 to 812.2 ps, mean 704.0 ps
  after repair: func setup at slow wns -0.3 tns -0.7 ps, hold wns at fast -12.6, at slow -7.0 ps

   =====================================  =========  ============================================  ============================================  =====  ========  ========  ==============
   cycle                                  slack, ps  startpoint                                    endpoint                                      cells  cell, ps  wire, ps  Vt            
   =====================================  =========  ============================================  ============================================  =====  ========  ========  ==============
   1 lookup pins to input registers       -4.0       lkup_valid                                    u_ingress/u_icg_data/u_cell/ENA               2      194.7     13.6      LVT 2         
   2 input registers to distribution      11.6       u_ingress/c1_valid$_SDFF_PP0_/QN              u_issue/u_icg_key/u_cell/ENA                  6      269.8     126.9     SLVT 6        
   2 installer ops to distribution        309.0      ...ss/u_installer/ins_way[0]$_SDFFE_PP0P_/QN  u_issue/req_target[0]$_DFF_P_/D               4      259.3     55.6      LVT 4         
   2 op mux and delay line                148.9      u_issue/req_op[0]$_SDFF_PP1_/QN               u_delay/g_stage[0].u_icg/u_cell/ENA           5      296.7     33.4      LVT 4, SLVT 1 
   3 distribution to partition pins       102.1      u_issue/req_key[34]$_DFF_P_/QN                u_way0/req_key[34]                            3      203.0     187.9     LVT 3         
   8 partition pins to collect registers  118.9      u_way3/rsp_hit                                u_merge/g_collect[5].first_q$_DFF_P_/D        5      251.6     111.0     LVT 5         
   9 delay line to merge and queue        71.2       u_delay/valid[6]$_SDFF_PP0_/QN                u_egress/res_handle[0]$_SDFF_PP0_/D           8      496.2     96.9      LVT 8         
   9 way merge                            102.1      u_merge/g_collect[4].first_q$_DFF_P_/QN       u_merge/c9_mask[40]$_DFF_P_/D                 5      326.5     73.3      LVT 5         
   10 merge register to output registers  422.7      u_merge/c9_hit$_DFF_P_/QN                     u_miss/return_hit$_DFF_P_/D                   3      189.7     41.9      LVT 3         
   inputs to other registers              634.5      rst_n                                         u_core_reset_sync/_08_/A                      3      139.8     57.7      LVT 3         
   link inputs                            -28.5      ft_rsp_fbm[197]                               ...ss/u_resolver/response_fbm[197]$_DFF_P_/D  3      201.7     3.4       LVT 3         
   link outputs                           87.1       u_miss/u_resolver/link_rst$_DFF_P_/QN         ft_req_valid                                  2      114.7     23.2      LVT 2         
   miss queue, resolver and installer     -24.8      u_miss/return_key[241]$_DFF_P_/QN             ...ss/u_queue/entry_resolved[3]$_SDFF_PP0_/D  13     584.8     29.4      LVT 11, SLVT 2
   other                                  3.3        u_core_reset_sync/stage_rst_n[2]$_DFF_P_/QN   u_egress/res_valid$_SDFF_PP0_/D               11     468.1     161.1     LVT 11        
   out output registers to result pins    194.9      u_egress/res_hit$_SDFF_PP0_/QN                res_hit                                       2      123.5     0.6       LVT 2         
   register file and APB                  239.2      u_apb/req_index[0]$_DFFE_PP_/QN               u_regfile/ack_rdata[7]$_DFFE_PP_/D            8      470.1     24.3      LVT 8         
   scan_out in func                       -18.2      u_way7/scan_out[7]                            scan_out[7]                                   6      217.4     143.9     LVT 6         
   =====================================  =========  ============================================  ============================================  =====  ========  ========  ==============

==========================================  ================  ================
figure, func at SS                          brc_top_route_12  brc_top_route_13
==========================================  ================  ================
way merge, placed / after the tree          +53.3 / -32.8 ps  +229.4 / +102.1 ps
collect registers, after the tree           +291.1 ps         +118.9 ps
reset bound from `rst_n`, after the tree    -173.5 ps         +634.5 ps
lookup inputs, after the tree               -0.2 ps           -4.0 ps
link inputs, after the tree                 -39.3 ps          -28.5 ps
miss queue's key compare, after the tree    -23.0 ps          -24.8 ps
`scan_out` in func, after the tree          +2.0 ps           -18.2 ps
register arrivals at SS                     652.7 to 857.5    667.6 to 812.2
flow's setup after the tree's repair        -30.5 ps          -0.3 ps
==========================================  ================  ================

The merge and the reset bound are fixed. Four misses are left after the tree:

- The lookup and link inputs carry hold buffers, as in the first top. Their
  capture registers (and the ingress data gate's enable) arrive after the
  budgets' reference, and the minimum input delay of 0 then asks for delay on
  the input paths. The fix belongs to the tree: those registers must sit at
  or before the mean.
- The miss queue's key compare (272 bits against four entries, 13 cells and
  585 ps) loses about 60 ps from placement to the tree.
- `scan_out` in func: the func SDC times it in one cycle with a fifth of the
  period outside, but the flow SDC gave it ten cycles and the tester's share,
  so the flow never repaired it. The flow SDC now takes the func budget for
  the core chains' `scan_out` (after 4885671, not in this run).

The route stage was then run on this tree to read the global routes (trial
folder, flow SDC of 4885671, so `scan_out` still had ten cycles there)::

  [INFO RSZ-0094] Found 164 endpoints with setup violations.
       387* |      68 |     144 |        8 |      1 |     5 |    -0.0% |    6.123 |   -87532.0 |        0.0 |    164 | u_egress/res_valid$_SDFF_PP0_/D
      final |      68 |     155 |        8 |      1 |     5 |    -0.0% |   20.028 |   -87532.0 |        0.0 |      0 | u_ingress/c1_key\[228\]$_DFF_P_/D
  [INFO RSZ-0046] Found 5220 endpoints with hold violations.
        360 |       0 |      88 |            0 |    +0.0% | -10.342 | -495.090 | u_miss/u_resolver/response_fbm[79]$_DFF_P_/D

Setup after the tree on the global routes reads +6.1 ps before the stage's
repair (the 164 endpoints are those under its 20 ps margin) and +20.0 ps
after it, so the top passes the routing gate's setup condition in the flow's
SDC. Hold does not converge: the repair stayed at -10.3 ps on the link input
register `u_miss/u_resolver/response_fbm[79]` for 300 iterations, the same
conflict as in brc_top_route_12, where a link input needs delay for hold and
has no setup to give. The run was stopped there, before detailed routing.
The link and lookup input registers' place on the tree is the next fix.

Not done or not checked
-----------------------

- The figures above are the flow's and the census's; no sign-off run of the
  832 ps top has been made, and neither top was routed.
- The top's power at 832 ps is not measured.
