.. Written by scripts/census_table.py from brc_top_4_cts.tsv (make census-way or census-top).

=====================================  =========  ============================================  ============================================  =====  ========  ========  ==============
cycle                                  slack, ps  startpoint                                    endpoint                                      cells  cell, ps  wire, ps  Vt            
=====================================  =========  ============================================  ============================================  =====  ========  ========  ==============
1 lookup pins to input registers       -0.2       lkup_si[1]                                    u_ingress/c1_key[257]$_DFF_P_/D               4      342.5     3.2       LVT 4         
1 lookup pins to input registers       1.1        lkup_bitstring[245]                           u_ingress/c1_key[245]$_DFF_P_/D               4      341.7     3.1       LVT 4         
1 lookup pins to input registers       1.9        lkup_si[0]                                    u_ingress/c1_key[256]$_DFF_P_/D               4      340.6     3.1       LVT 4         
1 lookup pins to input registers       3.9        lkup_si[3]                                    u_ingress/c1_key[259]$_DFF_P_/D               4      342.5     3.2       LVT 4         
1 lookup pins to input registers       5.3        lkup_sd[4]                                    u_ingress/c1_key[268]$_DFF_P_/D               4      340.6     2.9       LVT 4         
2 input registers to distribution      11.0       u_ingress/c1_valid$_SDFF_PP0_/QN              u_issue/u_icg_write/u_cell/ENA                6      270.0     113.7     SLVT 6        
2 input registers to distribution      46.8       u_ingress/c1_valid$_SDFF_PP0_/QN              u_issue/u_icg_key/u_cell/ENA                  6      253.5     126.1     SLVT 6        
2 input registers to distribution      72.5       u_ingress/c1_valid$_SDFF_PP0_/QN              u_issue/req_key[17]$_DFF_P_/D                 7      371.1     126.2     SLVT 4, LVT 3 
2 input registers to distribution      72.6       u_ingress/c1_valid$_SDFF_PP0_/QN              u_issue/req_key[6]$_DFF_P_/D                  7      371.2     126.2     SLVT 4, LVT 3 
2 input registers to distribution      72.7       u_ingress/c1_valid$_SDFF_PP0_/QN              u_issue/req_key[7]$_DFF_P_/D                  7      371.0     126.2     SLVT 4, LVT 3 
2 installer ops to distribution        331.7      ...ss/u_installer/ins_way[2]$_SDFFE_PP0P_/QN  u_issue/req_target[3]$_DFF_P_/D               4      191.2     37.9      LVT 4         
2 installer ops to distribution        335.6      ...ss/u_installer/ins_way[2]$_SDFFE_PP0P_/QN  u_issue/req_target[2]$_DFF_P_/D               4      182.6     36.1      LVT 4         
2 installer ops to distribution        338.2      ...ss/u_installer/ins_way[2]$_SDFFE_PP0P_/QN  u_issue/req_target[1]$_DFF_P_/D               4      181.1     35.9      LVT 4         
2 installer ops to distribution        344.6      ...ss/u_installer/ins_way[2]$_SDFFE_PP0P_/QN  u_issue/req_target[0]$_DFF_P_/D               5      190.8     36.6      LVT 5         
2 installer ops to distribution        347.5      ...ss/u_installer/ins_way[2]$_SDFFE_PP0P_/QN  u_issue/req_target[6]$_DFF_P_/D               3      175.2     38.6      LVT 3         
2 op mux and delay line                143.3      u_issue/req_op[1]$_SDFF_PP0_/QN               u_delay/g_stage[0].u_icg/u_cell/ENA           5      248.2     66.4      SLVT 1, LVT 4 
2 op mux and delay line                302.9      u_issue/req_key[130]$_DFF_P_/QN               u_delay/g_stage[0].key_q[130]$_DFF_P_/D       4      236.3     79.1      LVT 4         
2 op mux and delay line                306.2      u_issue/req_key[248]$_DFF_P_/QN               u_delay/g_stage[0].key_q[248]$_DFF_P_/D       3      204.5     91.2      LVT 3         
2 op mux and delay line                307.5      u_issue/req_key[252]$_DFF_P_/QN               u_delay/g_stage[0].key_q[252]$_DFF_P_/D       3      201.8     90.8      LVT 3         
2 op mux and delay line                317.6      u_issue/req_key[254]$_DFF_P_/QN               u_delay/g_stage[0].key_q[254]$_DFF_P_/D       3      198.4     84.5      LVT 3         
3 distribution to partition pins       73.7       u_issue/req_inj_en$_DFF_P_/QN                 u_way0/req_inj_en                             3      204.6     175.7     LVT 3         
3 distribution to partition pins       80.7       u_issue/req_op[1]$_SDFF_PP0_/QN               u_way0/req_op[1]                              3      172.5     172.6     SLVT 1, LVT 2 
3 distribution to partition pins       88.3       u_issue/req_valid$_SDFF_PP0_/QN               u_way0/req_valid                              3      172.3     169.2     LVT 3         
3 distribution to partition pins       91.3       u_issue/req_key[266]$_DFF_P_/QN               u_way7/req_key[266]                           5      303.5     188.3     LVT 5         
3 distribution to partition pins       91.7       u_issue/req_target[4]$_DFF_P_/QN              u_way4/req_target                             4      276.5     151.1     LVT 4         
8 partition pins to collect registers  291.1      u_way7/rsp_mask[60]                           u_merge/g_collect[7].mask_q[60]$_DFF_P_/D     4      148.1     62.2      LVT 4         
8 partition pins to collect registers  296.6      u_way7/rsp_mask[61]                           u_merge/g_collect[7].mask_q[61]$_DFF_P_/D     4      151.6     59.6      LVT 4         
8 partition pins to collect registers  298.5      u_way7/rsp_mask[63]                           u_merge/g_collect[7].mask_q[63]$_DFF_P_/D     4      150.9     61.2      LVT 4         
8 partition pins to collect registers  298.9      u_way7/rsp_valid                              u_merge/g_collect[7].u_icg/u_cell/ENA         1      57.0      69.8      LVT 1         
8 partition pins to collect registers  300.8      u_way7/rsp_mask[51]                           u_merge/g_collect[7].mask_q[51]$_DFF_P_/D     4      148.8     56.7      LVT 4         
9 delay line to merge and queue        130.5      u_delay/c9_op[1]$_DFF_P_/QN                   u_egress/res_nbr_mask[15]$_SDFF_PP0_/D        9      474.6     92.0      LVT 9         
9 delay line to merge and queue        131.3      u_delay/c9_op[1]$_DFF_P_/QN                   u_egress/res_nbr_mask[20]$_SDFF_PP0_/D        9      473.4     91.8      LVT 9         
9 delay line to merge and queue        131.5      u_delay/c9_op[1]$_DFF_P_/QN                   u_egress/res_nbr_mask[17]$_SDFF_PP0_/D        9      473.5     91.9      LVT 9         
9 delay line to merge and queue        131.9      u_delay/c9_op[1]$_DFF_P_/QN                   u_egress/res_nbr_mask[18]$_SDFF_PP0_/D        9      473.1     91.6      LVT 9         
9 delay line to merge and queue        131.9      u_delay/c9_op[1]$_DFF_P_/QN                   u_egress/res_nbr_mask[12]$_SDFF_PP0_/D        9      473.1     91.6      LVT 9         
9 way merge                            -32.8      u_merge/g_collect[1].hit_q$_DFF_P_/QN         u_merge/c9_mask[59]$_DFF_P_/D                 9      463.9     142.4     LVT 8, SLVT 1 
9 way merge                            -27.9      u_merge/g_collect[1].hit_q$_DFF_P_/QN         u_merge/c9_mask[56]$_DFF_P_/D                 9      464.4     138.6     LVT 8, SLVT 1 
9 way merge                            -27.6      u_merge/g_collect[1].hit_q$_DFF_P_/QN         u_merge/c9_mask[55]$_DFF_P_/D                 9      450.3     151.4     LVT 8, SLVT 1 
9 way merge                            -23.6      u_merge/g_collect[0].hit_q$_DFF_P_/QN         u_merge/c9_mask[29]$_DFF_P_/D                 8      458.9     72.5      LVT 8         
9 way merge                            -20.9      u_merge/g_collect[1].hit_q$_DFF_P_/QN         u_merge/c9_mask[31]$_DFF_P_/D                 9      461.5     132.8     LVT 8, SLVT 1 
10 merge register to output registers  348.8      u_merge/c9_age[9]$_DFF_P_/QN                  u_miss/return_age[9]$_DFF_P_/D                2      196.1     54.7      LVT 2         
10 merge register to output registers  395.9      u_merge/c9_age[8]$_DFF_P_/QN                  u_miss/return_age[8]$_DFF_P_/D                3      153.1     46.6      LVT 3         
10 merge register to output registers  402.9      u_merge/c9_entry_valid[5]$_DFF_P_/QN          u_miss/return_entry_valid[5]$_DFF_P_/D        3      167.7     74.7      LVT 3         
10 merge register to output registers  414.0      u_merge/c9_entry_valid[4]$_DFF_P_/QN          u_miss/return_entry_valid[4]$_DFF_P_/D        3      161.8     57.4      LVT 3         
10 merge register to output registers  417.8      u_merge/c9_hit$_DFF_P_/QN                     u_miss/return_hit$_DFF_P_/D                   3      187.9     55.9      LVT 3         
inputs to other registers              -173.5     rst_n                                         u_core_reset_sync/_08_/A                      4      123.2     23.9      SLVT 2, LVT 2 
inputs to other registers              -160.7     rst_n                                         u_core_reset_sync/u_sync/_4_/A1               3      110.6     23.8      SLVT 2, LVT 1 
inputs to other registers              -135.4     rst_n                                         u_core_reset_sync/u_sync/meta$_DFF_P_/D       2      69.3      23.9      SLVT 2        
inputs to other registers              5550.2     apb_paddr[4]                                  u_apb/req_wdata[8]$_DFFE_PP_/D                5      358.2     20.2      LVT 5         
inputs to other registers              5550.5     apb_paddr[4]                                  u_apb/req_index[2]$_DFFE_PP_/D                5      358.2     20.0      LVT 5         
link inputs                            -39.3      ft_rsp_tag[2]                                 u_miss/u_resolver/response_tag[2]$_DFF_P_/D   3      230.8     4.5       LVT 3         
link inputs                            -36.9      ft_rsp_tag[3]                                 u_miss/u_resolver/response_tag[3]$_DFF_P_/D   3      228.3     4.5       LVT 3         
link inputs                            -36.5      ft_rsp_tag[1]                                 u_miss/u_resolver/response_tag[1]$_DFF_P_/D   3      228.9     4.0       LVT 3         
link inputs                            -35.7      ft_rsp_tag[0]                                 u_miss/u_resolver/response_tag[0]$_DFF_P_/D   3      228.9     3.7       LVT 3         
link inputs                            -33.7      ft_rsp_nbr_valid                              ...s/u_resolver/response_nbr_valid$_DFF_P_/D  3      230.7     4.7       LVT 3         
link outputs                           105.2      u_miss/u_resolver/link_rst$_DFF_P_/QN         ft_req_valid                                  3      143.9     27.4      LVT 3         
link outputs                           113.9      .../u_resolver/ft_req_tag[1]$_SDFFE_PP0P_/QN  ft_req_tag[1]                                 2      124.3     10.2      LVT 2         
link outputs                           122.5      .../u_resolver/ft_req_tag[2]$_SDFFE_PP0P_/QN  ft_req_tag[2]                                 2      116.7     6.5       LVT 2         
link outputs                           129.5      ...s/u_resolver/ft_req_sd[6]$_SDFFE_PP0P_/QN  ft_req_sd[6]                                  2      68.8      5.0       LVT 2         
link outputs                           133.1      ...s/u_resolver/ft_req_sd[7]$_SDFFE_PP0P_/QN  ft_req_sd[7]                                  2      63.5      5.5       LVT 2         
miss queue, resolver and installer     -23.0      u_miss/return_key[213]$_DFF_P_/QN             u_miss/u_queue/occupancy[2]$_SDFF_PP0_/D      13     590.1     42.7      LVT 11, SLVT 2
miss queue, resolver and installer     -22.4      u_miss/return_key[213]$_DFF_P_/QN             u_miss/u_queue/entry_valid[0]$_SDFF_PP0_/D    14     584.4     43.6      LVT 8, SLVT 6 
miss queue, resolver and installer     -21.3      u_miss/return_key[213]$_DFF_P_/QN             u_miss/u_queue/entry_valid[1]$_SDFF_PP0_/D    14     583.8     43.9      LVT 8, SLVT 6 
miss queue, resolver and installer     -19.2      u_miss/return_key[213]$_DFF_P_/QN             u_miss/u_queue/entry_valid[2]$_SDFF_PP0_/D    14     583.0     44.0      LVT 8, SLVT 6 
miss queue, resolver and installer     -18.4      u_miss/return_key[213]$_DFF_P_/QN             ...ss/u_queue/entry_resolved[1]$_SDFF_PP0_/D  13     578.1     43.8      LVT 8, SLVT 5 
other                                  75.0       u_core_reset_sync/stage_rst_n[2]$_DFF_P_/QN   ...u_resolver/resolve_slot[1]$_SDFFE_PP0P_/D  9      484.5     113.1     LVT 9         
other                                  81.0       u_core_reset_sync/stage_rst_n[2]$_DFF_P_/QN   u_miss/flush$_DFF_P_/D                        10     492.4     128.4     LVT 10        
other                                  85.2       u_core_reset_sync/stage_rst_n[2]$_DFF_P_/QN   u_way0/rst_n                                  4      211.4     251.0     LVT 2, SLVT 2 
other                                  94.2       u_core_reset_sync/stage_rst_n[2]$_DFF_P_/QN   ...u_resolver/resolve_slot[0]$_SDFFE_PP0P_/D  9      463.0     110.3     LVT 9         
other                                  95.0       u_core_reset_sync/stage_rst_n[2]$_DFF_P_/QN   u_egress/res_nbr_mask[32]$_SDFF_PP0_/D        9      417.1     155.6     LVT 9         
out output registers to result pins    181.6      u_egress/res_nbr_mask[33]$_SDFF_PP0_/QN       res_nbr_mask[33]                              2      105.9     1.6       LVT 2         
out output registers to result pins    185.7      u_egress/res_handle[15]$_SDFF_PP0_/QN         res_handle[15]                                2      76.7      0.4       LVT 2         
out output registers to result pins    185.7      u_egress/res_valid$_SDFF_PP0_/QN              res_valid                                     2      58.9      6.8       LVT 2         
out output registers to result pins    203.4      u_egress/res_hit$_SDFF_PP0_/QN                res_hit                                       2      106.2     0.8       LVT 2         
out output registers to result pins    210.9      u_egress/res_nbr_mask[63]$_SDFF_PP0_/QN       res_nbr_mask[63]                              2      87.3      1.0       LVT 2         
register file and APB                  234.0      u_apb/req_index[2]$_DFFE_PP_/QN               u_regfile/ack_rdata[25]$_SDFFCE_PP0P_/D       8      496.1     16.8      LVT 8         
register file and APB                  235.5      u_apb/req_index[3]$_DFFE_PP_/QN               u_regfile/ack_rdata[16]$_SDFFCE_PP0P_/D       8      494.1     13.3      LVT 8         
register file and APB                  235.8      u_apb/req_index[3]$_DFFE_PP_/QN               u_regfile/ack_rdata[17]$_SDFFCE_PP0P_/D       8      493.6     13.2      LVT 8         
register file and APB                  235.9      u_apb/req_index[3]$_DFFE_PP_/QN               u_regfile/ack_rdata[12]$_SDFFCE_PP0P_/D       8      493.8     13.3      LVT 8         
register file and APB                  236.1      u_apb/req_index[3]$_DFFE_PP_/QN               u_regfile/ack_rdata[18]$_SDFFCE_PP0P_/D       8      493.8     13.1      LVT 8         
scan_out in func                       2.0        u_way7/scan_out[7]                            scan_out[7]                                   6      238.1     144.6     LVT 6         
scan_out in func                       16.1       u_way7/scan_out[0]                            scan_out[0]                                   6      237.9     155.3     LVT 6         
scan_out in func                       19.0       u_way7/scan_out[1]                            scan_out[1]                                   6      235.3     152.8     LVT 6         
scan_out in func                       56.0       u_way7/scan_out[3]                            scan_out[3]                                   6      232.9     147.3     LVT 6         
scan_out in func                       59.7       u_way7/scan_out[6]                            scan_out[6]                                   6      237.7     141.5     LVT 6         
=====================================  =========  ============================================  ============================================  =====  ========  ========  ==============
