.. Written by scripts/census_table.py from brc_top_place_6.tsv (make census-way or census-top).

=====================================  =========  ============================================  ============================================  =====  ========  ========  =============
cycle                                  slack, ps  startpoint                                    endpoint                                      cells  cell, ps  wire, ps  Vt           
=====================================  =========  ============================================  ============================================  =====  ========  ========  =============
1 lookup pins to input registers       318.5      lkup_valid                                    u_ingress/u_icg_data/u_cell/ENA               1      60.2      0.1       LVT 1        
1 lookup pins to input registers       334.3      lkup_sd[6]                                    u_ingress/c1_key[270]$_DFF_P_/D               1      42.5      7.4       LVT 1        
1 lookup pins to input registers       334.3      lkup_sd[0]                                    u_ingress/c1_key[264]$_DFF_P_/D               1      42.6      7.4       LVT 1        
1 lookup pins to input registers       334.9      lkup_sd[5]                                    u_ingress/c1_key[269]$_DFF_P_/D               1      42.4      7.0       LVT 1        
1 lookup pins to input registers       335.2      lkup_sd[1]                                    u_ingress/c1_key[265]$_DFF_P_/D               1      42.1      7.0       LVT 1        
2 input registers to distribution      85.9       u_ingress/c1_valid$_SDFF_PP0_/QN              u_issue/req_key[54]$_DFF_P_/D                 8      471.0     124.5     LVT 8        
2 input registers to distribution      86.2       u_ingress/c1_valid$_SDFF_PP0_/QN              u_issue/req_key[85]$_DFF_P_/D                 8      470.5     124.6     LVT 8        
2 input registers to distribution      86.2       u_ingress/c1_valid$_SDFF_PP0_/QN              u_issue/req_key[58]$_DFF_P_/D                 8      470.0     124.7     LVT 8        
2 input registers to distribution      86.3       u_ingress/c1_valid$_SDFF_PP0_/QN              u_issue/req_key[77]$_DFF_P_/D                 8      470.5     124.4     LVT 8        
2 input registers to distribution      86.4       u_ingress/c1_valid$_SDFF_PP0_/QN              u_issue/req_key[69]$_DFF_P_/D                 8      470.0     124.9     LVT 8        
2 installer ops to distribution        362.4      ...ss/u_installer/ins_way[0]$_SDFFE_PP0P_/QN  u_issue/req_target[0]$_DFF_P_/D               4      258.3     54.9      LVT 4        
2 installer ops to distribution        396.0      ...ss/u_installer/ins_way[0]$_SDFFE_PP0P_/QN  u_issue/req_target[4]$_DFF_P_/D               4      229.0     51.1      LVT 4        
2 installer ops to distribution        399.7      ...ss/u_installer/ins_way[1]$_SDFFE_PP0P_/QN  u_issue/req_target[1]$_DFF_P_/D               5      216.5     63.6      LVT 5        
2 installer ops to distribution        452.7      ...ss/u_installer/ins_way[1]$_SDFFE_PP0P_/QN  u_issue/req_target[5]$_DFF_P_/D               4      198.4     33.8      LVT 4        
2 installer ops to distribution        483.3      ...ss/u_installer/ins_way[0]$_SDFFE_PP0P_/QN  u_issue/req_target[6]$_DFF_P_/D               4      178.8     29.4      LVT 4        
2 op mux and delay line                392.4      u_issue/req_valid$_SDFF_PP0_/QN               u_delay/g_stage[0].u_icg/u_cell/ENA           5      257.3     21.0      LVT 5        
2 op mux and delay line                392.7      u_issue/req_key[239]$_DFF_P_/QN               u_delay/g_stage[0].key_q[239]$_DFF_P_/D       3      208.4     82.3      LVT 3        
2 op mux and delay line                402.8      u_issue/req_key[0]$_DFF_P_/QN                 u_delay/g_stage[0].key_q[0]$_DFF_P_/D         4      200.4     62.2      LVT 4        
2 op mux and delay line                406.5      u_issue/req_valid$_SDFF_PP0_/QN               u_delay/valid[0]$_SDFF_PP0_/D                 5      257.2     20.9      LVT 5        
2 op mux and delay line                407.7      u_issue/req_key[270]$_DFF_P_/QN               u_delay/g_stage[0].key_q[270]$_DFF_P_/D       3      189.4     88.7      LVT 3        
3 distribution to partition pins       99.2       u_issue/req_valid$_SDFF_PP0_/QN               u_way3/req_valid                              5      245.5     193.2     LVT 5        
3 distribution to partition pins       116.6      u_issue/req_valid$_SDFF_PP0_/QN               u_way7/req_valid                              5      245.5     175.9     LVT 5        
3 distribution to partition pins       140.4      u_issue/req_mask[51]$_DFF_P_/QN               u_way0/req_mask[51]                           5      271.2     136.2     LVT 5        
3 distribution to partition pins       146.3      u_issue/req_op[1]$_SDFF_PP0_/QN               u_way3/req_op[1]                              5      237.7     174.8     LVT 5        
3 distribution to partition pins       150.4      u_issue/req_op[0]$_SDFF_PP1_/QN               u_way3/req_op[0]                              5      236.0     177.0     LVT 5        
8 partition pins to collect registers  168.1      u_way0/rsp_hit                                u_merge/g_collect[6].first_q$_DFF_P_/D        6      324.3     135.1     LVT 6        
8 partition pins to collect registers  170.7      u_way0/rsp_hit                                u_merge/g_collect[7].first_q$_DFF_P_/D        6      321.9     135.1     LVT 6        
8 partition pins to collect registers  207.3      u_way0/rsp_hit                                u_merge/g_collect[5].first_q$_DFF_P_/D        6      305.5     115.3     LVT 6        
8 partition pins to collect registers  209.1      u_way0/rsp_hit                                u_merge/g_collect[4].first_q$_DFF_P_/D        6      303.6     115.3     LVT 6        
8 partition pins to collect registers  213.9      u_way0/rsp_hit                                u_merge/g_collect[2].first_q$_DFF_P_/D        6      303.0     98.8      LVT 6        
9 delay line to merge and queue        98.9       u_delay/valid[6]$_SDFF_PP0_/QN                u_egress/res_nbr_mask[15]$_SDFF_PP0_/D        8      500.2     115.3     LVT 8        
9 delay line to merge and queue        99.0       u_delay/valid[6]$_SDFF_PP0_/QN                u_egress/res_nbr_mask[13]$_SDFF_PP0_/D        8      500.0     115.3     LVT 8        
9 delay line to merge and queue        99.3       u_delay/valid[6]$_SDFF_PP0_/QN                u_egress/res_nbr_mask[56]$_SDFF_PP0_/D        8      500.6     114.3     LVT 8        
9 delay line to merge and queue        99.5       u_delay/valid[6]$_SDFF_PP0_/QN                u_egress/res_nbr_mask[36]$_SDFF_PP0_/D        8      500.0     115.0     LVT 8        
9 delay line to merge and queue        99.6       u_delay/valid[6]$_SDFF_PP0_/QN                u_egress/res_nbr_mask[54]$_SDFF_PP0_/D        8      500.5     114.2     LVT 8        
9 way merge                            229.4      u_merge/g_collect[4].first_q$_DFF_P_/QN       u_merge/c9_mask[20]$_DFF_P_/D                 5      278.1     126.2     LVT 5        
9 way merge                            232.5      u_merge/g_collect[4].first_q$_DFF_P_/QN       u_merge/c9_mask[32]$_DFF_P_/D                 5      274.7     126.4     LVT 5        
9 way merge                            232.6      u_merge/g_collect[4].first_q$_DFF_P_/QN       u_merge/c9_mask[40]$_DFF_P_/D                 5      327.6     73.1      LVT 5        
9 way merge                            232.7      u_merge/g_collect[4].first_q$_DFF_P_/QN       u_merge/c9_mask[27]$_DFF_P_/D                 5      276.4     124.6     LVT 5        
9 way merge                            232.9      u_merge/g_collect[4].first_q$_DFF_P_/QN       u_merge/c9_mask[15]$_DFF_P_/D                 5      291.3     109.3     LVT 5        
10 merge register to output registers  466.9      u_merge/c9_hit$_DFF_P_/QN                     u_miss/return_hit$_DFF_P_/D                   3      190.4     41.7      LVT 3        
10 merge register to output registers  499.3      u_merge/c9_age[14]$_DFF_P_/QN                 u_miss/return_age[14]$_DFF_P_/D               2      94.2      29.6      LVT 2        
10 merge register to output registers  500.0      u_merge/c9_age[6]$_DFF_P_/QN                  u_miss/return_age[6]$_DFF_P_/D                2      84.3      38.4      LVT 2        
10 merge register to output registers  500.6      u_merge/c9_age[15]$_DFF_P_/QN                 u_miss/return_age[15]$_DFF_P_/D               2      92.6      28.8      LVT 2        
10 merge register to output registers  507.9      u_merge/c9_age[8]$_DFF_P_/QN                  u_miss/return_age[8]$_DFF_P_/D                2      122.3     68.7      LVT 2        
inputs to other registers              627.8      rst_n                                         u_core_reset_sync/u_sync/meta$_DFF_P_/D       2      113.3     59.1      LVT 2        
inputs to other registers              634.5      rst_n                                         u_core_reset_sync/_08_/A                      3      139.8     57.7      LVT 3        
inputs to other registers              659.5      rst_n                                         u_core_reset_sync/u_sync/_4_/A1               2      113.3     59.2      LVT 2        
inputs to other registers              5566.8     apb_paddr[4]                                  u_apb/req_wdata[0]$_DFFE_PP_/D                5      360.5     19.3      LVT 5        
inputs to other registers              5567.1     apb_paddr[4]                                  u_apb/req_wdata[1]$_DFFE_PP_/D                5      360.2     19.3      LVT 5        
link inputs                            238.4      ft_rsp_tag[1]                                 u_miss/u_resolver/response_tag[1]$_DFF_P_/D   1      43.2      7.6       LVT 1        
link inputs                            238.4      ft_rsp_tag[3]                                 u_miss/u_resolver/response_tag[3]$_DFF_P_/D   1      42.6      8.0       LVT 1        
link inputs                            239.2      ft_rsp_tag[2]                                 u_miss/u_resolver/response_tag[2]$_DFF_P_/D   1      42.5      7.5       LVT 1        
link inputs                            241.6      ft_rsp_nbr_valid                              ...s/u_resolver/response_nbr_valid$_DFF_P_/D  1      41.2      6.6       LVT 1        
link inputs                            246.8      ft_rsp_nbr[0]                                 u_miss/u_resolver/response_nbr[0]$_DFF_P_/D   1      38.4      4.8       LVT 1        
link outputs                           72.6       u_miss/u_resolver/link_rst$_DFF_P_/QN         ft_req_valid                                  2      114.7     23.2      LVT 2        
link outputs                           87.3       u_miss/u_resolver/link_rst$_DFF_P_/QN         ft_rsp_ready                                  2      107.6     15.6      LVT 2        
link outputs                           109.6      .../u_resolver/ft_req_tag[0]$_SDFFE_PP0P_/QN  ft_req_tag[0]                                 2      126.3     9.0       LVT 2        
link outputs                           126.8      .../u_resolver/ft_req_tag[3]$_SDFFE_PP0P_/QN  ft_req_tag[3]                                 2      118.6     8.2       LVT 2        
link outputs                           129.5      .../u_resolver/ft_req_bit[1]$_SDFFE_PP0P_/QN  ft_req_bit[1]                                 2      88.3      3.6       LVT 2        
miss queue, resolver and installer     34.8       u_miss/u_queue/head[0]$_SDFFE_PP0P_/QN        u_miss/u_installer/ins_key[173]$_DFFE_PP_/D   9      502.3     162.0     SLVT 3, LVT 6
miss queue, resolver and installer     34.9       u_miss/u_queue/head[0]$_SDFFE_PP0P_/QN        u_miss/u_installer/ins_key[98]$_DFFE_PP_/D    10     515.8     148.2     SLVT 2, LVT 8
miss queue, resolver and installer     35.2       u_miss/u_queue/head[0]$_SDFFE_PP0P_/QN        u_miss/u_installer/ins_key[196]$_DFFE_PP_/D   9      502.2     162.0     SLVT 3, LVT 6
miss queue, resolver and installer     35.9       u_miss/u_queue/head[0]$_SDFFE_PP0P_/QN        u_miss/u_installer/ins_key[188]$_DFFE_PP_/D   9      507.2     156.0     SLVT 2, LVT 7
miss queue, resolver and installer     36.1       u_miss/u_queue/head[0]$_SDFFE_PP0P_/QN        u_miss/u_installer/ins_key[161]$_DFFE_PP_/D   9      501.7     161.3     SLVT 3, LVT 6
other                                  86.9       u_core_reset_sync/stage_rst_n[2]$_DFF_P_/QN   u_egress/res_valid$_SDFF_PP0_/D               11     467.7     161.0     LVT 11       
other                                  88.2       u_core_reset_sync/stage_rst_n[2]$_DFF_P_/QN   ...u_resolver/resolve_slot[1]$_SDFFE_PP0P_/D  9      511.9     126.4     LVT 9        
other                                  89.4       u_core_reset_sync/stage_rst_n[2]$_DFF_P_/QN   u_miss/flush$_DFF_P_/D                        12     555.6     78.5      LVT 12       
other                                  91.8       u_core_reset_sync/stage_rst_n[2]$_DFF_P_/QN   u_miss/u_resolver/state[1]$_SDFFE_PP0P_/D     9      510.7     124.4     LVT 9        
other                                  96.4       u_core_reset_sync/stage_rst_n[2]$_DFF_P_/QN   ...s/u_resolver/ft_req_bit[0]$_SDFFE_PP0P_/D  8      474.4     155.4     LVT 8        
out output registers to result pins    172.1      u_egress/res_hit$_SDFF_PP0_/QN                res_hit                                       2      123.5     0.6       LVT 2        
out output registers to result pins    174.8      u_egress/res_nbr_mask[11]$_SDFF_PP0_/QN       res_nbr_mask[11]                              2      120.0     0.6       LVT 2        
out output registers to result pins    176.4      u_egress/res_nbr_mask[8]$_SDFF_PP0_/QN        res_nbr_mask[8]                               2      112.4     0.4       LVT 2        
out output registers to result pins    177.5      u_egress/res_nbr_mask[2]$_SDFF_PP0_/QN        res_nbr_mask[2]                               2      108.8     0.5       LVT 2        
out output registers to result pins    178.2      u_egress/res_nbr_mask[14]$_SDFF_PP0_/QN       res_nbr_mask[14]                              2      120.7     0.9       LVT 2        
register file and APB                  240.6      u_apb/req_index[0]$_DFFE_PP_/QN               u_regfile/ack_rdata[7]$_DFFE_PP_/D            8      469.1     24.2      LVT 8        
register file and APB                  247.1      u_apb/req_index[2]$_DFFE_PP_/QN               u_regfile/ack_rdata[27]$_SDFFCE_PP0P_/D       8      484.4     9.5       LVT 8        
register file and APB                  247.9      u_apb/req_index[2]$_DFFE_PP_/QN               u_regfile/ack_rdata[23]$_SDFFCE_PP0P_/D       8      484.4     8.8       LVT 8        
register file and APB                  248.8      u_apb/req_index[0]$_DFFE_PP_/QN               u_regfile/ack_rdata[4]$_DFFE_PP_/D            8      465.7     24.2      LVT 8        
register file and APB                  248.9      u_apb/req_index[0]$_DFFE_PP_/QN               u_regfile/ack_rdata[5]$_DFFE_PP_/D            8      465.5     24.2      LVT 8        
scan_out in func                       52.3       u_way7/scan_out[7]                            scan_out[7]                                   6      216.6     142.1     LVT 6        
scan_out in func                       81.9       u_way7/scan_out[1]                            scan_out[1]                                   6      232.9     145.6     LVT 6        
scan_out in func                       82.6       u_way7/scan_out[0]                            scan_out[0]                                   6      230.6     146.1     LVT 6        
scan_out in func                       95.3       u_way7/scan_out[6]                            scan_out[6]                                   6      236.5     140.7     LVT 6        
scan_out in func                       101.4      u_way7/scan_out[4]                            scan_out[4]                                   6      233.8     141.3     LVT 6        
=====================================  =========  ============================================  ============================================  =====  ========  ========  =============
