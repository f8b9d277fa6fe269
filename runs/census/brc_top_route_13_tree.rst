.. Written by scripts/census_table.py from brc_top_4_cts.tsv (make census-way or census-top).

=====================================  =========  ============================================  ============================================  =====  ========  ========  ==============
cycle                                  slack, ps  startpoint                                    endpoint                                      cells  cell, ps  wire, ps  Vt            
=====================================  =========  ============================================  ============================================  =====  ========  ========  ==============
1 lookup pins to input registers       -4.0       lkup_valid                                    u_ingress/u_icg_data/u_cell/ENA               2      194.7     13.6      LVT 2         
1 lookup pins to input registers       1.5        lkup_bitstring[250]                           u_ingress/c1_key[250]$_DFF_P_/D               4      340.5     2.9       LVT 4         
1 lookup pins to input registers       2.1        lkup_si[3]                                    u_ingress/c1_key[259]$_DFF_P_/D               4      340.0     2.9       LVT 4         
1 lookup pins to input registers       2.4        lkup_bitstring[248]                           u_ingress/c1_key[248]$_DFF_P_/D               4      339.7     3.0       LVT 4         
1 lookup pins to input registers       3.1        lkup_bitstring[233]                           u_ingress/c1_key[233]$_DFF_P_/D               4      337.4     2.8       LVT 4         
2 input registers to distribution      11.6       u_ingress/c1_valid$_SDFF_PP0_/QN              u_issue/u_icg_key/u_cell/ENA                  6      269.8     126.9     SLVT 6        
2 input registers to distribution      19.4       u_ingress/c1_valid$_SDFF_PP0_/QN              u_issue/u_icg_write/u_cell/ENA                6      245.0     133.1     SLVT 6        
2 input registers to distribution      32.2       u_ingress/c1_valid$_SDFF_PP0_/QN              u_issue/req_key[54]$_DFF_P_/D                 8      406.5     123.1     SLVT 4, LVT 4 
2 input registers to distribution      32.4       u_ingress/c1_valid$_SDFF_PP0_/QN              u_issue/req_key[55]$_DFF_P_/D                 8      412.8     120.4     SLVT 4, LVT 4 
2 input registers to distribution      32.6       u_ingress/c1_valid$_SDFF_PP0_/QN              u_issue/req_key[85]$_DFF_P_/D                 8      405.3     123.2     SLVT 4, LVT 4 
2 installer ops to distribution        309.0      ...ss/u_installer/ins_way[0]$_SDFFE_PP0P_/QN  u_issue/req_target[0]$_DFF_P_/D               4      259.3     55.6      LVT 4         
2 installer ops to distribution        324.0      ...ss/u_installer/ins_way[0]$_SDFFE_PP0P_/QN  u_issue/req_target[4]$_DFF_P_/D               4      229.6     51.6      LVT 4         
2 installer ops to distribution        345.5      ...ss/u_installer/ins_way[1]$_SDFFE_PP0P_/QN  u_issue/req_target[1]$_DFF_P_/D               5      217.1     64.5      LVT 5         
2 installer ops to distribution        371.1      ...ss/u_installer/ins_way[1]$_SDFFE_PP0P_/QN  u_issue/req_target[5]$_DFF_P_/D               4      199.4     34.5      LVT 4         
2 installer ops to distribution        380.3      u_miss/u_installer/ins_mask[56]$_DFFE_PP_/QN  u_issue/req_mask[56]$_DFF_P_/D                2      96.1      31.5      LVT 2         
2 op mux and delay line                148.9      u_issue/req_op[0]$_SDFF_PP1_/QN               u_delay/g_stage[0].u_icg/u_cell/ENA           5      296.7     33.4      LVT 4, SLVT 1 
2 op mux and delay line                365.8      u_issue/req_key[127]$_DFF_P_/QN               u_delay/g_stage[0].key_q[127]$_DFF_P_/D       4      234.5     19.2      LVT 4         
2 op mux and delay line                370.2      u_issue/req_key[125]$_DFF_P_/QN               u_delay/g_stage[0].key_q[125]$_DFF_P_/D       4      231.1     26.4      LVT 4         
2 op mux and delay line                371.2      u_issue/req_key[239]$_DFF_P_/QN               u_delay/g_stage[0].key_q[239]$_DFF_P_/D       3      209.5     82.6      LVT 3         
2 op mux and delay line                377.8      u_issue/req_key[73]$_DFF_P_/QN                u_delay/g_stage[0].key_q[73]$_DFF_P_/D        4      206.9     51.6      LVT 4         
3 distribution to partition pins       102.1      u_issue/req_key[34]$_DFF_P_/QN                u_way0/req_key[34]                            3      203.0     187.9     LVT 3         
3 distribution to partition pins       104.5      u_issue/req_key[250]$_DFF_P_/QN               u_way0/req_key[250]                           4      243.4     164.2     LVT 4         
3 distribution to partition pins       111.2      u_issue/req_key[9]$_DFF_P_/QN                 u_way0/req_key[9]                             3      189.5     182.2     LVT 3         
3 distribution to partition pins       111.4      u_issue/req_key[249]$_DFF_P_/QN               u_way4/req_key[249]                           4      240.5     172.0     LVT 4         
3 distribution to partition pins       113.6      u_issue/req_key[44]$_DFF_P_/QN                u_way0/req_key[44]                            3      203.2     177.5     LVT 3         
8 partition pins to collect registers  118.9      u_way3/rsp_hit                                u_merge/g_collect[5].first_q$_DFF_P_/D        5      251.6     111.0     LVT 5         
8 partition pins to collect registers  150.0      u_way3/rsp_hit                                u_merge/g_collect[4].first_q$_DFF_P_/D        5      246.4     111.0     LVT 5         
8 partition pins to collect registers  168.9      u_way0/rsp_hit                                u_merge/g_collect[6].first_q$_DFF_P_/D        6      324.3     135.1     LVT 6         
8 partition pins to collect registers  171.7      u_way0/rsp_hit                                u_merge/g_collect[7].first_q$_DFF_P_/D        6      321.9     135.1     LVT 6         
8 partition pins to collect registers  185.7      u_way0/rsp_hit                                u_merge/g_collect[2].first_q$_DFF_P_/D        6      303.5     99.0      LVT 6         
9 delay line to merge and queue        71.2       u_delay/valid[6]$_SDFF_PP0_/QN                u_egress/res_handle[0]$_SDFF_PP0_/D           8      496.2     96.9      LVT 8         
9 delay line to merge and queue        79.9       u_delay/valid[6]$_SDFF_PP0_/QN                u_egress/res_nbr_mask[45]$_SDFF_PP0_/D        8      497.3     90.2      LVT 8         
9 delay line to merge and queue        84.8       u_delay/valid[6]$_SDFF_PP0_/QN                u_egress/res_nbr_mask[31]$_SDFF_PP0_/D        8      494.0     90.0      LVT 8         
9 delay line to merge and queue        85.5       u_delay/valid[6]$_SDFF_PP0_/QN                u_egress/res_nbr_mask[30]$_SDFF_PP0_/D        8      493.5     89.9      LVT 8         
9 delay line to merge and queue        86.3       u_delay/valid[6]$_SDFF_PP0_/QN                u_egress/res_nbr_mask[33]$_SDFF_PP0_/D        8      493.1     89.7      LVT 8         
9 way merge                            102.1      u_merge/g_collect[4].first_q$_DFF_P_/QN       u_merge/c9_mask[40]$_DFF_P_/D                 5      326.5     73.3      LVT 5         
9 way merge                            104.0      u_merge/g_collect[4].first_q$_DFF_P_/QN       u_merge/c9_mask[20]$_DFF_P_/D                 5      276.8     126.8     LVT 5         
9 way merge                            105.9      u_merge/g_collect[4].first_q$_DFF_P_/QN       u_merge/c9_mask[30]$_DFF_P_/D                 5      297.2     98.8      LVT 5         
9 way merge                            106.8      u_merge/g_collect[4].first_q$_DFF_P_/QN       u_merge/c9_mask[10]$_DFF_P_/D                 5      269.8     130.1     LVT 5         
9 way merge                            108.0      u_merge/g_collect[4].first_q$_DFF_P_/QN       u_merge/c9_mask[31]$_DFF_P_/D                 5      276.1     122.1     LVT 5         
10 merge register to output registers  422.7      u_merge/c9_hit$_DFF_P_/QN                     u_miss/return_hit$_DFF_P_/D                   3      189.7     41.9      LVT 3         
10 merge register to output registers  429.4      u_merge/c9_age[8]$_DFF_P_/QN                  u_miss/return_age[8]$_DFF_P_/D                2      122.3     68.7      LVT 2         
10 merge register to output registers  435.1      u_merge/c9_age[13]$_DFF_P_/QN                 u_miss/return_age[13]$_DFF_P_/D               2      153.5     37.4      LVT 2         
10 merge register to output registers  451.3      u_merge/c9_age[14]$_DFF_P_/QN                 u_miss/return_age[14]$_DFF_P_/D               2      94.4      29.6      LVT 2         
10 merge register to output registers  453.2      u_merge/c9_age[15]$_DFF_P_/QN                 u_miss/return_age[15]$_DFF_P_/D               2      92.3      28.8      LVT 2         
inputs to other registers              634.5      rst_n                                         u_core_reset_sync/_08_/A                      3      139.8     57.7      LVT 3         
inputs to other registers              638.0      rst_n                                         u_core_reset_sync/u_sync/meta$_DFF_P_/D       2      113.3     59.1      LVT 2         
inputs to other registers              659.5      rst_n                                         u_core_reset_sync/u_sync/_4_/A1               2      113.3     59.2      LVT 2         
inputs to other registers              5548.3     apb_paddr[4]                                  u_apb/req_wdata[4]$_DFFE_PP_/D                5      361.4     18.5      LVT 5         
inputs to other registers              5548.4     apb_paddr[4]                                  u_apb/req_wdata[9]$_DFFE_PP_/D                5      361.4     18.5      LVT 5         
link inputs                            -28.5      ft_rsp_fbm[197]                               ...ss/u_resolver/response_fbm[197]$_DFF_P_/D  3      201.7     3.4       LVT 3         
link inputs                            -28.3      ft_rsp_fbm[150]                               ...ss/u_resolver/response_fbm[150]$_DFF_P_/D  3      211.7     0.9       LVT 3         
link inputs                            -27.8      ft_rsp_fbm[201]                               ...ss/u_resolver/response_fbm[201]$_DFF_P_/D  3      202.3     3.4       LVT 3         
link inputs                            -27.6      ft_rsp_fbm[215]                               ...ss/u_resolver/response_fbm[215]$_DFF_P_/D  3      201.6     3.8       LVT 3         
link inputs                            -27.2      ft_rsp_fbm[212]                               ...ss/u_resolver/response_fbm[212]$_DFF_P_/D  3      201.4     3.7       LVT 3         
link outputs                           87.1       u_miss/u_resolver/link_rst$_DFF_P_/QN         ft_req_valid                                  2      114.7     23.2      LVT 2         
link outputs                           101.5      u_miss/u_resolver/link_rst$_DFF_P_/QN         ft_rsp_ready                                  2      107.7     15.7      LVT 2         
link outputs                           150.4      .../u_resolver/ft_req_bit[1]$_SDFFE_PP0P_/QN  ft_req_bit[1]                                 2      88.3      3.6       LVT 2         
link outputs                           151.0      .../u_resolver/ft_req_tag[0]$_SDFFE_PP0P_/QN  ft_req_tag[0]                                 2      122.5     8.9       LVT 2         
link outputs                           157.9      .../u_resolver/ft_req_tag[3]$_SDFFE_PP0P_/QN  ft_req_tag[3]                                 2      118.4     8.1       LVT 2         
miss queue, resolver and installer     -24.8      u_miss/return_key[241]$_DFF_P_/QN             ...ss/u_queue/entry_resolved[3]$_SDFF_PP0_/D  13     584.8     29.4      LVT 11, SLVT 2
miss queue, resolver and installer     -24.5      u_miss/return_key[241]$_DFF_P_/QN             u_miss/u_queue/entry_valid[3]$_SDFF_PP0_/D    13     597.7     29.5      LVT 11, SLVT 2
miss queue, resolver and installer     -22.2      u_miss/return_key[241]$_DFF_P_/QN             ...ss/u_queue/entry_resolved[2]$_SDFF_PP0_/D  13     583.8     29.3      LVT 11, SLVT 2
miss queue, resolver and installer     -21.5      u_miss/return_key[241]$_DFF_P_/QN             u_miss/u_queue/occupancy[2]$_SDFF_PP0_/D      14     591.6     29.7      LVT 11, SLVT 3
miss queue, resolver and installer     -21.5      u_miss/return_key[241]$_DFF_P_/QN             ...ss/u_queue/entry_resolved[0]$_SDFF_PP0_/D  13     583.9     29.3      LVT 11, SLVT 2
other                                  3.3        u_core_reset_sync/stage_rst_n[2]$_DFF_P_/QN   u_egress/res_valid$_SDFF_PP0_/D               11     468.1     161.1     LVT 11        
other                                  17.3       u_core_reset_sync/stage_rst_n[2]$_DFF_P_/QN   u_miss/flush$_DFF_P_/D                        12     556.1     78.8      LVT 12        
other                                  20.3       u_core_reset_sync/stage_rst_n[2]$_DFF_P_/QN   ...s/u_resolver/ft_req_bit[0]$_SDFFE_PP0P_/D  8      475.3     155.4     LVT 8         
other                                  20.7       u_core_reset_sync/stage_rst_n[2]$_DFF_P_/QN   u_miss/u_resolver/state[1]$_SDFFE_PP0P_/D     9      511.5     124.4     LVT 9         
other                                  20.7       u_core_reset_sync/stage_rst_n[2]$_DFF_P_/QN   ...s/u_resolver/ft_req_bit[2]$_SDFFE_PP0P_/D  8      475.5     155.4     LVT 8         
out output registers to result pins    194.9      u_egress/res_hit$_SDFF_PP0_/QN                res_hit                                       2      123.5     0.6       LVT 2         
out output registers to result pins    195.1      u_egress/res_nbr_mask[11]$_SDFF_PP0_/QN       res_nbr_mask[11]                              2      120.0     0.6       LVT 2         
out output registers to result pins    196.4      u_egress/res_nbr_mask[8]$_SDFF_PP0_/QN        res_nbr_mask[8]                               2      112.4     0.4       LVT 2         
out output registers to result pins    198.5      u_egress/res_nbr_mask[16]$_SDFF_PP0_/QN       res_nbr_mask[16]                              2      111.6     0.9       LVT 2         
out output registers to result pins    198.7      u_egress/res_nbr_mask[2]$_SDFF_PP0_/QN        res_nbr_mask[2]                               2      108.8     0.5       LVT 2         
register file and APB                  239.2      u_apb/req_index[0]$_DFFE_PP_/QN               u_regfile/ack_rdata[7]$_DFFE_PP_/D            8      470.1     24.3      LVT 8         
register file and APB                  245.4      u_apb/req_index[2]$_DFFE_PP_/QN               u_regfile/ack_rdata[27]$_SDFFCE_PP0P_/D       8      485.4     9.6       LVT 8         
register file and APB                  247.0      u_apb/req_index[2]$_DFFE_PP_/QN               u_regfile/ack_rdata[23]$_SDFFCE_PP0P_/D       8      484.8     8.9       LVT 8         
register file and APB                  249.3      u_apb/req_index[2]$_DFFE_PP_/QN               u_regfile/ack_rdata[13]$_SDFFCE_PP0P_/D       8      483.2     8.0       LVT 8         
register file and APB                  249.4      u_apb/req_index[0]$_DFFE_PP_/QN               u_regfile/ack_rdata[6]$_DFFE_PP_/D            8      464.7     24.3      LVT 8         
scan_out in func                       -18.2      u_way7/scan_out[7]                            scan_out[7]                                   6      217.4     143.9     LVT 6         
scan_out in func                       11.4       u_way7/scan_out[1]                            scan_out[1]                                   6      233.9     147.4     LVT 6         
scan_out in func                       12.4       u_way7/scan_out[0]                            scan_out[0]                                   6      231.4     147.8     LVT 6         
scan_out in func                       24.8       u_way7/scan_out[6]                            scan_out[6]                                   6      237.6     142.3     LVT 6         
scan_out in func                       30.6       u_way7/scan_out[4]                            scan_out[4]                                   6      235.0     143.2     LVT 6         
=====================================  =========  ============================================  ============================================  =====  ========  ========  ==============
