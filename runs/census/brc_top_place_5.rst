.. Written by scripts/census_table.py from brc_top_place_5.tsv (make census-way or census-top).

=====================================  =========  ============================================  ============================================  =====  ========  ========  ==============
cycle                                  slack, ps  startpoint                                    endpoint                                      cells  cell, ps  wire, ps  Vt            
=====================================  =========  ============================================  ============================================  =====  ========  ========  ==============
1 lookup pins to input registers       303.3      lkup_valid                                    u_ingress/u_icg_data/u_cell/ENA               1      50.3      15.3      LVT 1         
1 lookup pins to input registers       334.2      lkup_si[6]                                    u_ingress/c1_key[262]$_DFF_P_/D               1      42.4      7.6       LVT 1         
1 lookup pins to input registers       334.5      lkup_sd[7]                                    u_ingress/c1_key[271]$_DFF_P_/D               1      42.6      7.2       LVT 1         
1 lookup pins to input registers       334.7      lkup_sd[0]                                    u_ingress/c1_key[264]$_DFF_P_/D               1      42.2      7.4       LVT 1         
1 lookup pins to input registers       335.1      lkup_sd[1]                                    u_ingress/c1_key[265]$_DFF_P_/D               1      42.2      7.0       LVT 1         
2 input registers to distribution      111.5      u_ingress/c1_valid$_SDFF_PP0_/QN              u_issue/req_key[225]$_DFF_P_/D                7      392.5     176.2     LVT 7         
2 input registers to distribution      115.5      u_ingress/c1_valid$_SDFF_PP0_/QN              u_issue/req_key[224]$_DFF_P_/D                7      389.8     176.5     LVT 7         
2 input registers to distribution      115.8      u_ingress/c1_valid$_SDFF_PP0_/QN              u_issue/req_key[242]$_DFF_P_/D                7      389.4     176.3     LVT 7         
2 input registers to distribution      116.2      u_ingress/c1_valid$_SDFF_PP0_/QN              u_issue/req_key[226]$_DFF_P_/D                7      389.1     176.5     LVT 7         
2 input registers to distribution      116.4      u_ingress/c1_valid$_SDFF_PP0_/QN              u_issue/req_key[236]$_DFF_P_/D                7      389.1     176.1     LVT 7         
2 installer ops to distribution        455.4      ...ss/u_installer/ins_way[2]$_SDFFE_PP0P_/QN  u_issue/req_target[3]$_DFF_P_/D               4      189.8     37.4      LVT 4         
2 installer ops to distribution        468.8      ...ss/u_installer/ins_way[2]$_SDFFE_PP0P_/QN  u_issue/req_target[2]$_DFF_P_/D               4      181.1     35.5      LVT 4         
2 installer ops to distribution        469.6      ...ss/u_installer/ins_way[1]$_SDFFE_PP0P_/QN  u_issue/req_target[5]$_DFF_P_/D               4      185.5     35.0      LVT 4         
2 installer ops to distribution        470.4      ...ss/u_installer/ins_way[2]$_SDFFE_PP0P_/QN  u_issue/req_target[0]$_DFF_P_/D               5      188.5     35.8      LVT 5         
2 installer ops to distribution        471.8      ...ss/u_installer/ins_way[2]$_SDFFE_PP0P_/QN  u_issue/req_target[1]$_DFF_P_/D               4      178.9     35.2      LVT 4         
2 op mux and delay line                333.5      u_issue/req_op[1]$_SDFF_PP0_/QN               u_delay/g_stage[0].u_icg/u_cell/ENA           5      254.8     66.1      LVT 5         
2 op mux and delay line                373.3      u_issue/req_key[15]$_DFF_P_/QN                u_delay/g_stage[0].key_q[15]$_DFF_P_/D        4      218.7     71.7      LVT 4         
2 op mux and delay line                377.2      u_issue/req_key[130]$_DFF_P_/QN               u_delay/g_stage[0].key_q[130]$_DFF_P_/D       4      236.1     79.1      LVT 4         
2 op mux and delay line                377.2      u_issue/req_op[1]$_SDFF_PP0_/QN               u_delay/op[1]$_DFF_P_/D                       3      212.9     67.1      LVT 3         
2 op mux and delay line                378.8      u_issue/req_op[0]$_SDFF_PP1_/QN               u_delay/op[0]$_DFF_P_/D                       3      214.9     61.1      LVT 3         
3 distribution to partition pins       126.7      u_issue/req_mask[25]$_DFF_P_/QN               u_way3/req_mask[25]                           3      217.8     206.5     LVT 3         
3 distribution to partition pins       133.0      u_issue/req_mask[25]$_DFF_P_/QN               u_way7/req_mask[25]                           3      217.8     200.3     LVT 3         
3 distribution to partition pins       138.1      u_issue/req_mask[62]$_DFF_P_/QN               u_way0/req_mask[62]                           5      248.9     161.2     LVT 5         
3 distribution to partition pins       141.7      u_issue/req_mask[25]$_DFF_P_/QN               u_way0/req_mask[25]                           3      213.2     196.2     LVT 3         
3 distribution to partition pins       143.5      u_issue/req_mask[32]$_DFF_P_/QN               u_way3/req_mask[32]                           3      195.4     205.8     LVT 3         
8 partition pins to collect registers  360.6      u_way3/rsp_mask[51]                           u_merge/g_collect[3].mask_q[51]$_DFF_P_/D     4      152.0     64.6      LVT 4         
8 partition pins to collect registers  363.5      u_way3/rsp_mask[60]                           u_merge/g_collect[3].mask_q[60]$_DFF_P_/D     4      151.6     61.0      LVT 4         
8 partition pins to collect registers  367.8      u_way3/rsp_mask[63]                           u_merge/g_collect[3].mask_q[63]$_DFF_P_/D     4      160.2     58.6      LVT 4         
8 partition pins to collect registers  369.3      u_way3/rsp_mask[44]                           u_merge/g_collect[3].mask_q[44]$_DFF_P_/D     4      151.9     60.2      LVT 4         
8 partition pins to collect registers  369.8      u_way7/rsp_mask[60]                           u_merge/g_collect[7].mask_q[60]$_DFF_P_/D     4      146.9     61.1      LVT 4         
9 delay line to merge and queue        139.5      u_delay/c9_op[1]$_DFF_P_/QN                   u_egress/res_nbr_mask[15]$_SDFF_PP0_/D        9      474.6     92.0      LVT 9         
9 delay line to merge and queue        140.1      u_delay/c9_op[1]$_DFF_P_/QN                   u_egress/res_nbr_mask[20]$_SDFF_PP0_/D        9      473.4     91.8      LVT 9         
9 delay line to merge and queue        140.4      u_delay/c9_op[1]$_DFF_P_/QN                   u_egress/res_nbr_mask[17]$_SDFF_PP0_/D        9      473.4     91.9      LVT 9         
9 delay line to merge and queue        140.8      u_delay/c9_op[1]$_DFF_P_/QN                   u_egress/res_nbr_mask[18]$_SDFF_PP0_/D        9      473.1     91.6      LVT 9         
9 delay line to merge and queue        140.9      u_delay/c9_op[1]$_DFF_P_/QN                   u_egress/res_nbr_mask[13]$_SDFF_PP0_/D        9      473.4     91.1      LVT 9         
9 way merge                            53.3       u_merge/g_collect[1].hit_q$_DFF_P_/QN         u_merge/c9_mask[8]$_DFF_P_/D                  8      470.6     161.4     LVT 8         
9 way merge                            58.6       u_merge/g_collect[1].hit_q$_DFF_P_/QN         u_merge/c9_mask[2]$_DFF_P_/D                  8      480.7     142.7     LVT 8         
9 way merge                            61.3       u_merge/g_collect[1].hit_q$_DFF_P_/QN         u_merge/c9_mask[9]$_DFF_P_/D                  8      466.6     156.8     LVT 8         
9 way merge                            73.2       u_merge/g_collect[1].hit_q$_DFF_P_/QN         u_merge/c9_mask[1]$_DFF_P_/D                  8      473.3     135.7     LVT 8         
9 way merge                            79.1       u_merge/g_collect[1].hit_q$_DFF_P_/QN         u_merge/c9_mask[11]$_DFF_P_/D                 8      456.2     150.7     LVT 8         
10 merge register to output registers  393.2      u_merge/c9_age[9]$_DFF_P_/QN                  u_miss/return_age[9]$_DFF_P_/D                2      196.1     54.7      LVT 2         
10 merge register to output registers  438.8      u_merge/c9_hit$_DFF_P_/QN                     u_miss/return_hit$_DFF_P_/D                   3      188.5     56.0      LVT 3         
10 merge register to output registers  470.3      u_merge/c9_entry_valid[5]$_DFF_P_/QN          u_miss/return_entry_valid[5]$_DFF_P_/D        3      167.5     74.8      LVT 3         
10 merge register to output registers  470.4      u_merge/c9_age[8]$_DFF_P_/QN                  u_miss/return_age[8]$_DFF_P_/D                3      153.1     46.6      LVT 3         
10 merge register to output registers  473.9      u_merge/c9_age[10]$_DFF_P_/QN                 u_miss/return_age[10]$_DFF_P_/D               2      173.9     48.9      LVT 2         
inputs to other registers              667.6      rst_n                                         u_core_reset_sync/u_sync/meta$_DFF_P_/D       2      109.1     30.2      LVT 2         
inputs to other registers              673.3      rst_n                                         u_core_reset_sync/_08_/A                      3      129.0     29.6      LVT 3         
inputs to other registers              692.6      rst_n                                         u_core_reset_sync/u_sync/_4_/A1               2      109.1     30.3      LVT 2         
inputs to other registers              5569.9     apb_paddr[4]                                  u_apb/req_wdata[2]$_DFFE_PP_/D                5      356.5     20.1      LVT 5         
inputs to other registers              5570.2     apb_paddr[4]                                  u_apb/req_wdata[3]$_DFFE_PP_/D                5      356.2     20.1      LVT 5         
link inputs                            189.7      ft_req_ready                                  ...s/u_resolver/request_valid$_SDFFE_PP0P_/D  3      99.1      9.9       LVT 3         
link inputs                            238.4      ft_rsp_nbr[0]                                 u_miss/u_resolver/response_nbr[0]$_DFF_P_/D   1      42.9      7.9       LVT 1         
link inputs                            239.9      ft_rsp_nbr_valid                              ...s/u_resolver/response_nbr_valid$_DFF_P_/D  1      42.1      7.3       LVT 1         
link inputs                            240.1      ft_rsp_tag[2]                                 u_miss/u_resolver/response_tag[2]$_DFF_P_/D   1      42.1      7.1       LVT 1         
link inputs                            240.8      ft_rsp_tag[3]                                 u_miss/u_resolver/response_tag[3]$_DFF_P_/D   1      41.5      7.1       LVT 1         
link outputs                           65.0       u_miss/u_resolver/link_rst$_DFF_P_/QN         ft_req_valid                                  3      143.8     27.4      LVT 3         
link outputs                           98.4       u_miss/u_resolver/link_rst$_DFF_P_/QN         ft_rsp_ready                                  2      114.4     23.4      LVT 2         
link outputs                           121.0      .../u_resolver/ft_req_tag[1]$_SDFFE_PP0P_/QN  ft_req_tag[1]                                 2      124.1     10.2      LVT 2         
link outputs                           124.6      .../u_resolver/ft_req_tag[2]$_SDFFE_PP0P_/QN  ft_req_tag[2]                                 2      116.1     6.5       LVT 2         
link outputs                           135.7      .../u_resolver/ft_req_tag[0]$_SDFFE_PP0P_/QN  ft_req_tag[0]                                 2      113.4     6.8       LVT 2         
miss queue, resolver and installer     29.3       u_miss/return_key[229]$_DFF_P_/QN             u_miss/u_queue/entry_valid[0]$_SDFF_PP0_/D    16     562.7     77.0      SLVT 16       
miss queue, resolver and installer     30.0       u_miss/return_key[229]$_DFF_P_/QN             ...ss/u_queue/entry_resolved[2]$_SDFF_PP0_/D  15     557.7     77.3      SLVT 15       
miss queue, resolver and installer     30.2       u_miss/return_key[229]$_DFF_P_/QN             u_miss/u_queue/entry_valid[1]$_SDFF_PP0_/D    16     562.0     77.2      SLVT 16       
miss queue, resolver and installer     30.6       u_miss/u_queue/head[0]$_SDFFE_PP0P_/QN        u_miss/u_installer/ins_key[134]$_DFFE_PP_/D   10     462.4     206.8     SLVT 6, LVT 4 
miss queue, resolver and installer     31.1       u_miss/return_key[229]$_DFF_P_/QN             u_miss/u_queue/occupancy[1]$_SDFF_PP0_/D      15     563.6     75.9      SLVT 13, LVT 2
other                                  108.0      u_core_reset_sync/stage_rst_n[2]$_DFF_P_/QN   u_miss/flush$_DFF_P_/D                        10     487.4     128.0     LVT 10        
other                                  129.9      u_core_reset_sync/stage_rst_n[2]$_DFF_P_/QN   ...u_resolver/resolve_slot[1]$_SDFFE_PP0P_/D  9      483.2     113.4     LVT 9         
other                                  130.8      u_core_reset_sync/stage_rst_n[2]$_DFF_P_/QN   u_regfile/ack_rdata[16]$_SDFFCE_PP0P_/D       9      506.1     84.2      LVT 9         
other                                  131.0      u_core_reset_sync/stage_rst_n[2]$_DFF_P_/QN   u_regfile/ack_rdata[17]$_SDFFCE_PP0P_/D       9      505.8     84.1      LVT 9         
other                                  131.1      u_core_reset_sync/stage_rst_n[2]$_DFF_P_/QN   u_regfile/ack_rdata[21]$_SDFFCE_PP0P_/D       9      508.1     83.5      LVT 9         
out output registers to result pins    165.2      u_egress/res_nbr_mask[33]$_SDFF_PP0_/QN       res_nbr_mask[33]                              2      105.9     1.6       LVT 2         
out output registers to result pins    191.2      u_egress/res_hit$_SDFF_PP0_/QN                res_hit                                       2      106.4     0.8       LVT 2         
out output registers to result pins    197.7      u_egress/res_valid$_SDFF_PP0_/QN              res_valid                                     2      58.9      6.8       LVT 2         
out output registers to result pins    201.0      u_egress/res_handle[15]$_SDFF_PP0_/QN         res_handle[15]                                2      76.7      0.4       LVT 2         
out output registers to result pins    214.8      u_egress/res_nbr_mask[23]$_SDFF_PP0_/QN       res_nbr_mask[23]                              2      81.2      0.7       LVT 2         
register file and APB                  230.3      u_apb/req_index[2]$_DFFE_PP_/QN               u_regfile/ack_rdata[25]$_SDFFCE_PP0P_/D       8      498.3     17.3      LVT 8         
register file and APB                  234.0      u_apb/req_index[2]$_DFFE_PP_/QN               u_regfile/ack_rdata[23]$_SDFFCE_PP0P_/D       8      497.8     14.1      LVT 8         
register file and APB                  234.6      u_apb/req_index[1]$_DFFE_PP_/QN               u_miss/flush$_DFF_P_/D                        7      392.5     115.2     LVT 7         
register file and APB                  234.8      u_apb/req_index[2]$_DFFE_PP_/QN               u_regfile/ack_rdata[13]$_SDFFCE_PP0P_/D       8      500.1     11.0      LVT 8         
register file and APB                  234.8      u_apb/req_index[2]$_DFFE_PP_/QN               u_regfile/ack_rdata[27]$_SDFFCE_PP0P_/D       8      497.0     14.1      LVT 8         
scan_out in func                       59.0       u_way7/scan_out[7]                            scan_out[7]                                   6      237.4     143.5     LVT 6         
scan_out in func                       74.4       u_way7/scan_out[0]                            scan_out[0]                                   6      236.7     153.3     LVT 6         
scan_out in func                       77.0       u_way7/scan_out[1]                            scan_out[1]                                   6      234.3     151.0     LVT 6         
scan_out in func                       113.9      u_way7/scan_out[3]                            scan_out[3]                                   6      231.9     145.5     LVT 6         
scan_out in func                       116.9      u_way7/scan_out[6]                            scan_out[6]                                   6      237.1     140.1     LVT 6         
=====================================  =========  ============================================  ============================================  =====  ========  ========  ==============
