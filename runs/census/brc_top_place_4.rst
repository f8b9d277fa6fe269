.. Written by scripts/census_table.py from brc_top_3_place.tsv (make census-way or census-top).

=====================================  =========  ============================================  ============================================  =====  ========  ========  ==============
cycle                                  slack, ps  startpoint                                    endpoint                                      cells  cell, ps  wire, ps  Vt            
=====================================  =========  ============================================  ============================================  =====  ========  ========  ==============
1 lookup pins to input registers       303.0      lkup_valid                                    u_ingress/u_icg_data/u_cell/ENA               1      50.6      15.3      LVT 1         
1 lookup pins to input registers       338.6      lkup_bitstring[238]                           u_ingress/c1_key[238]$_DFF_P_/D               1      40.2      5.8       LVT 1         
1 lookup pins to input registers       338.7      lkup_bitstring[243]                           u_ingress/c1_key[243]$_DFF_P_/D               1      40.3      5.7       LVT 1         
1 lookup pins to input registers       338.9      lkup_sd[5]                                    u_ingress/c1_key[269]$_DFF_P_/D               1      40.0      5.8       LVT 1         
1 lookup pins to input registers       338.9      lkup_bitstring[224]                           u_ingress/c1_key[224]$_DFF_P_/D               1      40.0      5.7       LVT 1         
2 input registers to distribution      124.6      u_ingress/c1_valid$_SDFF_PP0_/QN              u_issue/req_key[38]$_DFF_P_/D                 7      441.6     118.3     LVT 7         
2 input registers to distribution      124.7      u_ingress/c1_valid$_SDFF_PP0_/QN              u_issue/req_key[262]$_DFF_P_/D                7      422.5     137.6     LVT 7         
2 input registers to distribution      125.5      u_ingress/c1_valid$_SDFF_PP0_/QN              u_issue/req_key[93]$_DFF_P_/D                 7      443.4     116.3     LVT 7         
2 input registers to distribution      125.6      u_ingress/c1_valid$_SDFF_PP0_/QN              u_issue/req_key[265]$_DFF_P_/D                7      421.9     137.1     LVT 7         
2 input registers to distribution      125.6      u_ingress/c1_valid$_SDFF_PP0_/QN              u_issue/req_key[260]$_DFF_P_/D                7      422.5     136.5     LVT 7         
2 installer ops to distribution        406.4      u_miss/u_installer/ins_mask[59]$_DFFE_PP_/QN  u_issue/req_mask[59]$_DFF_P_/D                2      193.5     28.7      LVT 2         
2 installer ops to distribution        407.9      u_miss/u_installer/ins_mask[54]$_DFFE_PP_/QN  u_issue/req_mask[54]$_DFF_P_/D                2      193.3     26.3      LVT 2         
2 installer ops to distribution        412.2      ...ss/u_installer/ins_way[2]$_SDFFE_PP0P_/QN  u_issue/req_target[0]$_DFF_P_/D               5      226.2     44.8      LVT 5         
2 installer ops to distribution        414.0      ...ss/u_installer/ins_way[2]$_SDFFE_PP0P_/QN  u_issue/req_target[3]$_DFF_P_/D               4      214.3     45.0      LVT 4         
2 installer ops to distribution        415.5      ...ss/u_installer/ins_way[2]$_SDFFE_PP0P_/QN  u_issue/req_target[2]$_DFF_P_/D               4      213.4     44.6      LVT 4         
2 op mux and delay line                322.0      u_issue/req_key[19]$_DFF_P_/QN                u_delay/g_stage[0].key_q[19]$_DFF_P_/D        4      251.6     71.4      LVT 4         
2 op mux and delay line                345.2      u_issue/req_valid$_SDFF_PP0_/QN               u_delay/g_stage[0].u_icg/u_cell/ENA           4      252.9     58.7      LVT 4         
2 op mux and delay line                356.4      u_issue/req_key[11]$_DFF_P_/QN                u_delay/g_stage[0].key_q[11]$_DFF_P_/D        4      238.5     55.9      LVT 4         
2 op mux and delay line                366.7      u_issue/req_key[66]$_DFF_P_/QN                u_delay/g_stage[0].key_q[66]$_DFF_P_/D        5      229.6     86.2      LVT 5         
2 op mux and delay line                378.6      u_issue/req_key[3]$_DFF_P_/QN                 u_delay/g_stage[0].key_q[3]$_DFF_P_/D         4      200.7     72.8      LVT 4         
3 distribution to partition pins       52.6       u_issue/req_key[263]$_DFF_P_/QN               u_way7/req_key[263]                           5      268.5     343.0     LVT 5         
3 distribution to partition pins       53.3       u_issue/req_key[247]$_DFF_P_/QN               u_way7/req_key[247]                           5      284.7     335.2     LVT 5         
3 distribution to partition pins       58.3       u_issue/req_key[254]$_DFF_P_/QN               u_way7/req_key[254]                           5      268.8     331.5     LVT 5         
3 distribution to partition pins       69.1       u_issue/req_key[248]$_DFF_P_/QN               u_way7/req_key[248]                           5      313.5     301.3     LVT 5         
3 distribution to partition pins       80.2       u_issue/req_key[247]$_DFF_P_/QN               u_way3/req_key[247]                           5      284.7     308.3     LVT 5         
8 partition pins to collect registers  344.3      u_way7/rsp_mask[61]                           u_merge/g_collect[7].mask_q[61]$_DFF_P_/D     4      149.3     63.5      LVT 4         
8 partition pins to collect registers  344.7      u_way3/rsp_mask[61]                           u_merge/g_collect[3].mask_q[61]$_DFF_P_/D     5      193.3     62.4      LVT 5         
8 partition pins to collect registers  345.6      u_way7/rsp_mask[58]                           u_merge/g_collect[7].mask_q[58]$_DFF_P_/D     4      150.1     60.6      LVT 4         
8 partition pins to collect registers  348.8      u_way7/rsp_mask[22]                           u_merge/g_collect[7].mask_q[22]$_DFF_P_/D     2      96.9      100.7     LVT 2         
8 partition pins to collect registers  350.7      u_way3/rsp_mask[22]                           u_merge/g_collect[3].mask_q[22]$_DFF_P_/D     2      100.9     97.4      LVT 2         
9 delay line to merge and queue        62.9       u_delay/c9_op[0]$_DFF_P_/QN                   u_egress/res_handle[2]$_SDFF_PP0_/D           8      499.5     112.2     LVT 8         
9 delay line to merge and queue        62.9       u_delay/c9_op[0]$_DFF_P_/QN                   u_egress/res_handle[4]$_SDFF_PP0_/D           8      499.4     112.4     LVT 8         
9 delay line to merge and queue        62.9       u_delay/c9_op[0]$_DFF_P_/QN                   u_egress/res_handle[9]$_SDFF_PP0_/D           8      499.7     112.5     LVT 8         
9 delay line to merge and queue        63.6       u_delay/c9_op[0]$_DFF_P_/QN                   u_egress/res_handle[14]$_SDFF_PP0_/D          8      499.4     112.5     LVT 8         
9 delay line to merge and queue        63.7       u_delay/c9_op[0]$_DFF_P_/QN                   u_egress/res_handle[10]$_SDFF_PP0_/D          8      499.3     112.2     LVT 8         
9 way merge                            104.5      u_merge/g_collect[1].hit_q$_DFF_P_/QN         u_merge/c9_mask[61]$_DFF_P_/D                 8      485.6     109.6     LVT 8         
9 way merge                            108.7      u_merge/g_collect[1].hit_q$_DFF_P_/QN         u_merge/c9_mask[49]$_DFF_P_/D                 7      435.8     154.5     LVT 7         
9 way merge                            109.3      u_merge/g_collect[1].hit_q$_DFF_P_/QN         u_merge/c9_mask[60]$_DFF_P_/D                 8      477.8     112.5     LVT 8         
9 way merge                            109.5      u_merge/g_collect[1].hit_q$_DFF_P_/QN         u_merge/c9_mask[53]$_DFF_P_/D                 7      431.6     157.5     LVT 7         
9 way merge                            110.2      u_merge/g_collect[1].hit_q$_DFF_P_/QN         u_merge/c9_mask[63]$_DFF_P_/D                 8      481.3     107.8     LVT 8         
10 merge register to output registers  431.2      u_merge/c9_age[10]$_DFF_P_/QN                 u_miss/return_age[10]$_DFF_P_/D               2      192.4     51.9      LVT 2         
10 merge register to output registers  472.6      u_merge/c9_hit$_DFF_P_/QN                     u_miss/return_hit$_DFF_P_/D                   3      155.7     56.6      LVT 3         
10 merge register to output registers  494.1      u_merge/c9_age[9]$_DFF_P_/QN                  u_miss/return_age[9]$_DFF_P_/D                2      166.4     42.6      LVT 2         
10 merge register to output registers  494.7      u_merge/c9_age[14]$_DFF_P_/QN                 u_miss/return_age[14]$_DFF_P_/D               2      99.2      28.1      LVT 2         
10 merge register to output registers  497.5      u_merge/c9_entry_valid[7]$_DFF_P_/QN          u_miss/return_entry_valid[7]$_DFF_P_/D        2      98.1      27.7      LVT 2         
inputs to other registers              636.5      rst_n                                         u_core_reset_sync/u_sync/meta$_DFF_P_/D       2      111.7     53.2      LVT 2         
inputs to other registers              641.6      rst_n                                         u_core_reset_sync/_08_/A                      3      138.5     52.0      LVT 3         
inputs to other registers              667.0      rst_n                                         u_core_reset_sync/u_sync/_4_/A1               2      111.7     53.3      LVT 2         
inputs to other registers              5572.6     apb_paddr[4]                                  u_apb/req_wdata[7]$_DFFE_PP_/D                5      355.0     18.8      LVT 5         
inputs to other registers              5572.8     apb_paddr[4]                                  u_apb/req_wdata[1]$_DFFE_PP_/D                5      354.9     18.9      LVT 5         
link inputs                            241.4      ft_rsp_nbr[3]                                 u_miss/u_resolver/response_nbr[3]$_DFF_P_/D   1      56.2      0.4       LVT 1         
link inputs                            242.8      ft_rsp_nbr[2]                                 u_miss/u_resolver/response_nbr[2]$_DFF_P_/D   1      56.0      0.1       LVT 1         
link inputs                            243.4      ft_rsp_nbr[5]                                 u_miss/u_resolver/response_nbr[5]$_DFF_P_/D   1      54.3      0.4       LVT 1         
link inputs                            246.0      ft_rsp_fbm[2]                                 u_miss/u_resolver/response_fbm[2]$_DFF_P_/D   1      48.0      1.4       LVT 1         
link inputs                            246.1      ft_rsp_fbm[0]                                 u_miss/u_resolver/response_fbm[0]$_DFF_P_/D   1      48.5      1.2       LVT 1         
link outputs                           34.7       u_miss/u_resolver/link_rst$_DFF_P_/QN         ft_req_valid                                  3      160.2     70.7      LVT 2, SLVT 1 
link outputs                           83.0       u_miss/u_resolver/link_rst$_DFF_P_/QN         ft_rsp_ready                                  2      126.4     55.6      LVT 2         
link outputs                           112.6      .../u_resolver/ft_req_tag[3]$_SDFFE_PP0P_/QN  ft_req_tag[3]                                 2      125.4     9.1       LVT 2         
link outputs                           127.1      .../u_resolver/ft_req_tag[1]$_SDFFE_PP0P_/QN  ft_req_tag[1]                                 2      119.2     8.6       LVT 2         
link outputs                           133.7      .../u_resolver/ft_req_tag[2]$_SDFFE_PP0P_/QN  ft_req_tag[2]                                 2      115.6     8.1       LVT 2         
miss queue, resolver and installer     31.2       u_miss/u_queue/head[0]$_SDFFE_PP0P_/QN        u_miss/u_installer/ins_key[155]$_DFFE_PP_/D   10     521.0     138.4     SLVT 4, LVT 6 
miss queue, resolver and installer     31.6       u_miss/return_key[128]$_DFF_P_/QN             u_miss/u_queue/occupancy[1]$_SDFF_PP0_/D      13     610.5     70.6      LVT 12, SLVT 1
miss queue, resolver and installer     32.7       u_miss/u_queue/head[0]$_SDFFE_PP0P_/QN        u_miss/u_installer/ins_key[134]$_DFFE_PP_/D   10     510.9     146.6     SLVT 6, LVT 4 
miss queue, resolver and installer     35.7       u_miss/u_queue/head[0]$_SDFFE_PP0P_/QN        u_miss/u_installer/ins_key[118]$_DFFE_PP_/D   10     518.5     136.6     SLVT 4, LVT 6 
miss queue, resolver and installer     39.5       u_miss/u_queue/head[0]$_SDFFE_PP0P_/QN        u_miss/u_installer/ins_key[146]$_DFFE_PP_/D   10     517.1     134.0     SLVT 4, LVT 6 
other                                  57.5       u_core_reset_sync/stage_rst_n[2]$_DFF_P_/QN   ...ss/u_resolver/ft_req_si[5]$_SDFFE_PP0P_/D  9      484.9     183.5     LVT 9         
other                                  57.5       u_core_reset_sync/stage_rst_n[2]$_DFF_P_/QN   ...ss/u_resolver/ft_req_sd[5]$_SDFFE_PP0P_/D  9      484.8     183.5     LVT 9         
other                                  57.5       u_core_reset_sync/stage_rst_n[2]$_DFF_P_/QN   ...ss/u_resolver/ft_req_sd[0]$_SDFFE_PP0P_/D  9      484.8     183.5     LVT 9         
other                                  57.5       u_core_reset_sync/stage_rst_n[2]$_DFF_P_/QN   ...ss/u_resolver/ft_req_sd[2]$_SDFFE_PP0P_/D  9      484.8     183.5     LVT 9         
other                                  57.7       u_core_reset_sync/stage_rst_n[2]$_DFF_P_/QN   ...ss/u_resolver/ft_req_si[3]$_SDFFE_PP0P_/D  9      485.1     183.1     LVT 9         
out output registers to result pins    150.7      u_egress/res_hit$_SDFF_PP0_/QN                res_hit                                       2      148.4     0.9       LVT 2         
out output registers to result pins    154.0      u_egress/res_nbr_mask[33]$_SDFF_PP0_/QN       res_nbr_mask[33]                              2      137.3     1.2       LVT 2         
out output registers to result pins    212.3      u_egress/res_valid$_SDFF_PP0_/QN              res_valid                                     2      56.5      5.0       LVT 2         
out output registers to result pins    222.3      u_egress/res_nbr_mask[1]$_SDFF_PP0_/QN        res_nbr_mask[1]                               2      78.9      0.5       LVT 2         
out output registers to result pins    223.4      u_egress/res_nbr_mask[2]$_SDFF_PP0_/QN        res_nbr_mask[2]                               2      86.7      0.5       LVT 2         
register file and APB                  239.2      u_apb/req_index[1]$_DFFE_PP_/QN               u_regfile/ack_rdata[14]$_SDFFCE_PP0P_/D       7      445.3     50.3      LVT 7         
register file and APB                  239.7      u_apb/req_index[1]$_DFFE_PP_/QN               u_regfile/ack_rdata[21]$_SDFFCE_PP0P_/D       7      446.3     48.7      LVT 7         
register file and APB                  241.1      u_apb/req_index[1]$_DFFE_PP_/QN               u_regfile/ack_rdata[24]$_SDFFCE_PP0P_/D       7      446.6     47.1      LVT 7         
register file and APB                  241.7      u_apb/req_index[1]$_DFFE_PP_/QN               u_regfile/ack_rdata[25]$_SDFFCE_PP0P_/D       7      446.3     46.8      LVT 7         
register file and APB                  252.2      u_apb/req_index[1]$_DFFE_PP_/QN               u_regfile/ack_rdata[6]$_DFFE_PP_/D            8      426.1     55.7      LVT 8         
scan_out in func                       34.8       u_way7/scan_out[7]                            scan_out[7]                                   6      212.1     142.6     LVT 6         
scan_out in func                       95.9       u_way7/scan_out[6]                            scan_out[6]                                   6      233.2     141.3     LVT 6         
scan_out in func                       100.4      u_way7/scan_out[0]                            scan_out[0]                                   6      228.3     146.0     LVT 6         
scan_out in func                       100.6      u_way7/scan_out[1]                            scan_out[1]                                   6      232.4     147.1     LVT 6         
scan_out in func                       104.7      u_way7/scan_out[5]                            scan_out[5]                                   6      231.9     142.9     LVT 6         
=====================================  =========  ============================================  ============================================  =====  ========  ========  ==============
