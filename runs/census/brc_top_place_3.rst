.. Written by scripts/census_table.py from brc_top_3_place.tsv (make census-way or census-top).

=====================================  =========  ============================================  ============================================  =====  ========  ========  ======
cycle                                  slack, ps  startpoint                                    endpoint                                      cells  cell, ps  wire, ps  Vt    
=====================================  =========  ============================================  ============================================  =====  ========  ========  ======
1 lookup pins to input registers       302.8      lkup_valid                                    u_ingress/u_icg_data/u_cell/ENA               1      50.7      15.4      LVT 1 
1 lookup pins to input registers       337.7      lkup_bitstring[238]                           u_ingress/c1_key[238]$_DFF_P_/D               1      40.6      6.3       LVT 1 
1 lookup pins to input registers       338.1      lkup_bitstring[239]                           u_ingress/c1_key[239]$_DFF_P_/D               1      40.4      6.1       LVT 1 
1 lookup pins to input registers       338.4      lkup_sd[1]                                    u_ingress/c1_key[265]$_DFF_P_/D               1      40.3      6.0       LVT 1 
1 lookup pins to input registers       338.6      lkup_si[3]                                    u_ingress/c1_key[259]$_DFF_P_/D               1      40.3      5.8       LVT 1 
2 input registers to distribution      70.1       u_ingress/c1_valid$_SDFF_PP0_/QN              u_issue/req_key[74]$_DFF_P_/D                 7      428.7     182.7     LVT 7 
2 input registers to distribution      70.8       u_ingress/c1_valid$_SDFF_PP0_/QN              u_issue/req_key[82]$_DFF_P_/D                 7      427.7     182.8     LVT 7 
2 input registers to distribution      71.3       u_ingress/c1_valid$_SDFF_PP0_/QN              u_issue/req_key[79]$_DFF_P_/D                 7      427.2     182.1     LVT 7 
2 input registers to distribution      71.6       u_ingress/c1_valid$_SDFF_PP0_/QN              u_issue/req_key[103]$_DFF_P_/D                7      427.5     182.3     LVT 7 
2 input registers to distribution      71.7       u_ingress/c1_valid$_SDFF_PP0_/QN              u_issue/req_key[75]$_DFF_P_/D                 7      427.5     182.2     LVT 7 
2 installer ops to distribution        400.1      ...ss/u_installer/ins_way[2]$_SDFFE_PP0P_/QN  u_issue/req_target[0]$_DFF_P_/D               5      236.3     44.3      LVT 5 
2 installer ops to distribution        415.9      ...ss/u_installer/ins_way[2]$_SDFFE_PP0P_/QN  u_issue/req_target[3]$_DFF_P_/D               4      213.4     45.4      LVT 4 
2 installer ops to distribution        422.0      ...ss/u_installer/ins_way[2]$_SDFFE_PP0P_/QN  u_issue/req_target[2]$_DFF_P_/D               4      209.9     43.8      LVT 4 
2 installer ops to distribution        427.5      ...ss/u_installer/ins_way[2]$_SDFFE_PP0P_/QN  u_issue/req_target[1]$_DFF_P_/D               5      207.5     46.2      LVT 5 
2 installer ops to distribution        431.5      ...ss/u_installer/ins_way[1]$_SDFFE_PP0P_/QN  u_issue/req_target[5]$_DFF_P_/D               5      196.2     51.0      LVT 5 
2 op mux and delay line                341.8      u_issue/req_key[6]$_DFF_P_/QN                 u_delay/g_stage[0].key_q[6]$_DFF_P_/D         4      242.9     54.0      LVT 4 
2 op mux and delay line                346.1      u_issue/req_key[29]$_DFF_P_/QN                u_delay/g_stage[0].key_q[29]$_DFF_P_/D        4      228.6     75.3      LVT 4 
2 op mux and delay line                349.6      u_issue/req_key[17]$_DFF_P_/QN                u_delay/g_stage[0].key_q[17]$_DFF_P_/D        4      244.7     51.6      LVT 4 
2 op mux and delay line                360.6      u_issue/req_key[21]$_DFF_P_/QN                u_delay/g_stage[0].key_q[21]$_DFF_P_/D        4      229.7     64.3      LVT 4 
2 op mux and delay line                364.6      u_issue/req_key[18]$_DFF_P_/QN                u_delay/g_stage[0].key_q[18]$_DFF_P_/D        5      236.1     78.3      LVT 5 
3 distribution to partition pins       29.1       u_issue/req_mask[23]$_DFF_P_/QN               u_way7/req_mask[23]                           5      286.4     296.0     LVT 5 
3 distribution to partition pins       56.6       u_issue/req_mask[23]$_DFF_P_/QN               u_way3/req_mask[23]                           5      286.4     268.5     LVT 5 
3 distribution to partition pins       63.2       u_issue/req_key[242]$_DFF_P_/QN               u_way7/req_key[242]                           5      291.6     322.0     LVT 5 
3 distribution to partition pins       76.8       u_issue/req_key[235]$_DFF_P_/QN               u_way7/req_key[235]                           5      278.4     322.3     LVT 5 
3 distribution to partition pins       77.2       u_issue/req_key[254]$_DFF_P_/QN               u_way7/req_key[254]                           5      243.6     337.7     LVT 5 
8 partition pins to collect registers  340.8      u_way3/rsp_mask[61]                           u_merge/g_collect[3].mask_q[61]$_DFF_P_/D     4      153.3     64.6      LVT 4 
8 partition pins to collect registers  343.0      u_way3/rsp_mask[55]                           u_merge/g_collect[3].mask_q[55]$_DFF_P_/D     4      148.7     64.8      LVT 4 
8 partition pins to collect registers  350.3      u_way7/rsp_mask[55]                           u_merge/g_collect[7].mask_q[55]$_DFF_P_/D     4      150.0     59.9      LVT 4 
8 partition pins to collect registers  351.6      u_way7/rsp_mask[56]                           u_merge/g_collect[7].mask_q[56]$_DFF_P_/D     4      148.6     63.9      LVT 4 
8 partition pins to collect registers  352.0      u_way7/rsp_mask[61]                           u_merge/g_collect[7].mask_q[61]$_DFF_P_/D     4      147.8     61.1      LVT 4 
9 delay line to merge and queue        474.9      u_delay/c9_key[94]$_DFF_P_/QN                 u_miss/return_key[94]$_DFF_P_/D               2      175.0     48.5      LVT 2 
9 delay line to merge and queue        483.0      u_delay/c9_key[96]$_DFF_P_/QN                 u_miss/return_key[96]$_DFF_P_/D               2      172.1     48.0      LVT 2 
9 delay line to merge and queue        483.7      u_delay/c9_key[105]$_DFF_P_/QN                u_miss/return_key[105]$_DFF_P_/D              2      169.8     47.2      LVT 2 
9 delay line to merge and queue        485.8      u_delay/c9_key[98]$_DFF_P_/QN                 u_miss/return_key[98]$_DFF_P_/D               2      171.5     47.2      LVT 2 
9 delay line to merge and queue        488.4      u_delay/c9_key[101]$_DFF_P_/QN                u_miss/return_key[101]$_DFF_P_/D              2      171.4     49.1      LVT 2 
9 way merge                            102.7      u_merge/g_collect[1].hit_q$_DFF_P_/QN         u_merge/c9_mask[43]$_DFF_P_/D                 8      425.8     165.3     LVT 8 
9 way merge                            105.0      u_merge/g_collect[1].hit_q$_DFF_P_/QN         u_merge/c9_mask[41]$_DFF_P_/D                 8      424.9     164.0     LVT 8 
9 way merge                            106.2      u_merge/g_collect[1].hit_q$_DFF_P_/QN         u_merge/c9_mask[51]$_DFF_P_/D                 8      424.7     162.9     LVT 8 
9 way merge                            110.8      u_merge/g_collect[1].hit_q$_DFF_P_/QN         u_merge/c9_mask[50]$_DFF_P_/D                 8      419.2     163.7     LVT 8 
9 way merge                            115.3      u_merge/g_collect[1].hit_q$_DFF_P_/QN         u_merge/c9_mask[45]$_DFF_P_/D                 8      438.6     140.8     LVT 8 
10 merge register to output registers  461.4      u_merge/c9_age[9]$_DFF_P_/QN                  u_miss/return_age[9]$_DFF_P_/D                2      174.4     37.9      LVT 2 
10 merge register to output registers  463.1      u_merge/c9_entry_valid[5]$_DFF_P_/QN          u_miss/return_entry_valid[5]$_DFF_P_/D        2      174.9     43.6      LVT 2 
10 merge register to output registers  495.2      u_merge/c9_age[14]$_DFF_P_/QN                 u_miss/return_age[14]$_DFF_P_/D               2      99.8      27.9      LVT 2 
10 merge register to output registers  498.3      u_merge/c9_entry_valid[4]$_DFF_P_/QN          u_miss/return_entry_valid[4]$_DFF_P_/D        2      99.5      36.3      LVT 2 
10 merge register to output registers  499.4      u_merge/c9_entry_valid[7]$_DFF_P_/QN          u_miss/return_entry_valid[7]$_DFF_P_/D        2      95.1      28.4      LVT 2 
inputs to other registers              638.1      rst_n                                         u_core_reset_sync/u_sync/meta$_DFF_P_/D       2      113.1     50.9      LVT 2 
inputs to other registers              644.7      rst_n                                         u_core_reset_sync/_08_/A                      3      137.5     49.8      LVT 3 
inputs to other registers              667.8      rst_n                                         u_core_reset_sync/u_sync/_4_/A1               2      113.1     51.0      LVT 2 
inputs to other registers              5566.5     apb_paddr[4]                                  u_apb/req_wdata[5]$_DFFE_PP_/D                5      360.8     19.1      LVT 5 
inputs to other registers              5566.7     apb_paddr[4]                                  u_apb/req_wdata[3]$_DFFE_PP_/D                5      360.5     19.4      LVT 5 
link inputs                            231.0      ft_rsp_nbr[3]                                 u_miss/u_resolver/response_nbr[3]$_DFF_P_/D   1      65.6      0.7       LVT 1 
link inputs                            231.0      ft_rsp_nbr[1]                                 u_miss/u_resolver/response_nbr[1]$_DFF_P_/D   1      67.2      0.2       LVT 1 
link inputs                            232.4      ft_rsp_nbr[2]                                 u_miss/u_resolver/response_nbr[2]$_DFF_P_/D   1      66.0      0.2       LVT 1 
link inputs                            235.5      ft_rsp_nbr[5]                                 u_miss/u_resolver/response_nbr[5]$_DFF_P_/D   1      62.0      0.4       LVT 1 
link inputs                            240.0      ft_rsp_nbr[0]                                 u_miss/u_resolver/response_nbr[0]$_DFF_P_/D   1      42.1      7.2       LVT 1 
link outputs                           -6.5       u_miss/u_resolver/link_rst$_DFF_P_/QN         ft_req_valid                                  3      177.3     79.9      LVT 3 
link outputs                           49.9       u_miss/u_resolver/link_rst$_DFF_P_/QN         ft_rsp_ready                                  2      133.0     66.4      LVT 2 
link outputs                           113.6      .../u_resolver/ft_req_tag[2]$_SDFFE_PP0P_/QN  ft_req_tag[2]                                 2      123.1     7.9       LVT 2 
link outputs                           129.9      .../u_resolver/ft_req_tag[0]$_SDFFE_PP0P_/QN  ft_req_tag[0]                                 2      119.6     9.2       LVT 2 
link outputs                           141.2      .../u_resolver/ft_req_tag[3]$_SDFFE_PP0P_/QN  ft_req_tag[3]                                 2      112.0     7.2       LVT 2 
miss queue, resolver and installer     -46.1      u_miss/return_key[128]$_DFF_P_/QN             u_miss/u_queue/entry_valid[1]$_SDFF_PP0_/D    14     673.2     90.6      LVT 14
miss queue, resolver and installer     -41.9      u_miss/return_key[128]$_DFF_P_/QN             ...ss/u_queue/entry_resolved[1]$_SDFF_PP0_/D  13     663.8     90.4      LVT 13
miss queue, resolver and installer     -41.1      u_miss/return_key[128]$_DFF_P_/QN             u_miss/u_queue/entry_valid[2]$_SDFF_PP0_/D    14     667.8     90.7      LVT 14
miss queue, resolver and installer     -40.5      u_miss/return_key[128]$_DFF_P_/QN             ...ss/u_queue/entry_resolved[2]$_SDFF_PP0_/D  13     662.3     90.5      LVT 13
miss queue, resolver and installer     -39.3      u_miss/return_key[128]$_DFF_P_/QN             u_miss/u_queue/occupancy[1]$_SDFF_PP0_/D      13     672.1     85.3      LVT 13
other                                  47.1       u_core_reset_sync/stage_rst_n[2]$_DFF_P_/QN   ...ss/u_resolver/ft_req_sd[7]$_SDFFE_PP0P_/D  8      503.0     176.1     LVT 8 
other                                  47.2       u_core_reset_sync/stage_rst_n[2]$_DFF_P_/QN   ...ss/u_resolver/ft_req_si[0]$_SDFFE_PP0P_/D  8      503.1     175.9     LVT 8 
other                                  47.6       u_core_reset_sync/stage_rst_n[2]$_DFF_P_/QN   ...ss/u_resolver/ft_req_si[4]$_SDFFE_PP0P_/D  8      502.9     175.6     LVT 8 
other                                  47.7       u_core_reset_sync/stage_rst_n[2]$_DFF_P_/QN   ...ss/u_resolver/ft_req_sd[5]$_SDFFE_PP0P_/D  8      502.8     175.6     LVT 8 
other                                  47.8       u_core_reset_sync/stage_rst_n[2]$_DFF_P_/QN   ...ss/u_resolver/ft_req_sd[3]$_SDFFE_PP0P_/D  8      502.8     175.6     LVT 8 
out output registers to result pins    193.0      u_egress/res_valid$_SDFF_PP0_/QN              res_valid                                     2      59.4      8.6       LVT 2 
out output registers to result pins    219.0      u_egress/res_nbr_mask[33]$_SDFF_PP0_/QN       res_nbr_mask[33]                              2      75.8      1.0       LVT 2 
out output registers to result pins    221.9      u_egress/res_handle[13]$_SDFF_PP0_/QN         res_handle[13]                                2      74.6      0.5       LVT 2 
out output registers to result pins    223.4      u_egress/res_nbr_mask[32]$_SDFF_PP0_/QN       res_nbr_mask[32]                              2      74.2      0.8       LVT 2 
out output registers to result pins    224.6      u_egress/res_nbr_mask[63]$_SDFF_PP0_/QN       res_nbr_mask[63]                              2      83.1      0.2       LVT 2 
register file and APB                  220.3      u_apb/req_index[0]$_DFFE_PP_/QN               u_regfile/ack_rdata[21]$_SDFFCE_PP0P_/D       8      457.3     60.4      LVT 8 
register file and APB                  222.4      u_apb/req_index[0]$_DFFE_PP_/QN               u_regfile/ack_rdata[14]$_SDFFCE_PP0P_/D       8      456.5     59.1      LVT 8 
register file and APB                  231.2      u_apb/req_index[0]$_DFFE_PP_/QN               u_regfile/ack_rdata[2]$_DFFE_PP_/D            8      440.8     66.5      LVT 8 
register file and APB                  231.5      u_apb/req_index[0]$_DFFE_PP_/QN               u_regfile/ack_rdata[1]$_DFFE_PP_/D            8      440.5     66.6      LVT 8 
register file and APB                  231.5      u_apb/req_index[0]$_DFFE_PP_/QN               u_regfile/ack_rdata[7]$_DFFE_PP_/D            8      436.3     66.1      LVT 8 
scan_out in func                       28.7       u_way7/scan_out[7]                            scan_out[7]                                   6      212.6     143.2     LVT 6 
scan_out in func                       85.8       u_way7/scan_out[0]                            scan_out[0]                                   6      232.7     147.7     LVT 6 
scan_out in func                       94.9       u_way7/scan_out[1]                            scan_out[1]                                   6      232.4     147.9     LVT 6 
scan_out in func                       96.5       u_way7/scan_out[4]                            scan_out[4]                                   6      233.3     144.0     LVT 6 
scan_out in func                       100.2      u_way7/scan_out[6]                            scan_out[6]                                   6      232.6     139.6     LVT 6 
=====================================  =========  ============================================  ============================================  =====  ========  ========  ======
