.. Written by scripts/census_table.py from brc_way_6_final.tsv (make census-way or census-top).

=======================================  =========  ================================  ====================================  =====  ========  ========  ==============
cycle                                    slack, ps  startpoint                        endpoint                              cells  cell, ps  wire, ps  Vt            
=======================================  =========  ================================  ====================================  =====  ========  ========  ==============
3 pin to input register                  40.7       req_valid                         u_icg_write.u_cell/ENA                2      70.0      6.8       SLVT 1, LVT 1 
3 pin to input register                  51.6       req_valid                         u_icg_key.u_cell/ENA                  1      27.1      3.7       SLVT 1        
3 pin to input register                  100.9      way_seed[2]                       c3_seed[2]$_DFF_P_/D                  6      144.5     1.7       LVT 6         
3 pin to input register                  101.0      req_key[261]                      c3_key[261]$_DFF_P_/D                 6      145.4     1.8       LVT 6         
3 pin to input register                  101.0      req_key[201]                      c3_key[201]$_DFF_P_/D                 5      134.8     3.4       LVT 5         
4 hash and encode to SRAM enables, data  44.1       c3_seed[24]$_DFF_P_/QN            u_bank0_pos2.u_ram/ce_in              13     506.2     86.5      LVT 9, SLVT 4 
4 hash and encode to SRAM enables, data  50.9       c3_seed[24]$_DFF_P_/QN            u_bank1_pos0.u_ram/ce_in              13     492.9     92.9      LVT 7, SLVT 6 
4 hash and encode to SRAM enables, data  52.6       c3_seed[24]$_DFF_P_/QN            u_bank0_pos0.u_ram/ce_in              13     483.5     101.0     LVT 9, SLVT 4 
4 hash and encode to SRAM enables, data  58.4       c3_seed[24]$_DFF_P_/QN            u_bank1_pos2.u_ram/ce_in              13     487.6     90.5      LVT 8, SLVT 5 
4 hash and encode to SRAM enables, data  61.3       c3_inj_bit[0]$_DFF_P_/QN          u_bank1_pos1.u_ram/wd_in[60]          9      529.7     37.8      LVT 9         
4 hash to SRAM address                   11.4       c3_key[140]$_DFF_P_/QN            u_bank1_pos2.u_ram/addr_in[5]         12     551.0     51.2      LVT 10, SLVT 2
4 hash to SRAM address                   13.5       c3_key[140]$_DFF_P_/QN            u_bank0_pos0.u_ram/addr_in[5]         12     550.7     50.1      LVT 10, SLVT 2
4 hash to SRAM address                   13.5       c3_key[140]$_DFF_P_/QN            u_bank0_pos2.u_ram/addr_in[5]         12     551.0     49.4      LVT 10, SLVT 2
4 hash to SRAM address                   14.9       c3_key[140]$_DFF_P_/QN            u_bank1_pos0.u_ram/addr_in[5]         12     550.7     48.3      LVT 10, SLVT 2
4 hash to SRAM address                   15.1       c3_seed[10]$_DFF_P_/QN            u_bank1_pos1.u_ram/addr_in[4]         12     523.8     93.1      LVT 7, SLVT 5 
4 hash to index register                 92.4       c3_seed[24]$_DFF_P_/QN            c4_index[7]$_DFF_P_/D                 13     497.6     69.0      LVT 12, SLVT 1
4 hash to index register                 93.4       c3_seed[24]$_DFF_P_/QN            c4_index[5]$_DFF_P_/D                 13     504.1     66.4      LVT 11, SLVT 2
4 hash to index register                 96.3       c3_seed[23]$_DFF_P_/QN            c4_index[4]$_DFF_P_/D                 11     494.1     71.1      SLVT 3, LVT 8 
4 hash to index register                 103.0      c3_seed[20]$_DFF_P_/QN            c4_index[1]$_DFF_P_/D                 12     518.0     47.7      LVT 10, SLVT 2
4 hash to index register                 107.0      c3_seed[14]$_DFF_P_/QN            c4_index[3]$_DFF_P_/D                 13     503.1     62.4      LVT 11, SLVT 2
4 other                                  358.6      c3_op[1]$_DFF_P_/QN               u_icg_c4_key.u_cell/ENA               2      105.6     9.9       LVT 2         
4 other                                  487.9      c3_key[50]$_DFF_P_/QN             c4_key[50]$_DFF_P_/D                  2      158.7     19.4      LVT 2         
4 other                                  492.2      c3_key[140]$_DFF_P_/QN            c4_key[140]$_DFF_P_/D                 2      141.3     9.5       LVT 2         
4 other                                  495.3      c3_key[118]$_DFF_P_/QN            c4_key[118]$_DFF_P_/D                 2      122.6     10.8      LVT 2         
4 other                                  504.2      c3_key[18]$_DFF_P_/QN             c4_key[18]$_DFF_P_/D                  2      98.5      14.6      LVT 2         
5 SRAM read, from the SRAMs              221.8      u_bank0_pos2.u_ram/rd_out[39]     c5_syndrome[4][3]$_DFF_P_/D           7      288.5     3.3       LVT 7         
5 SRAM read, from the SRAMs              226.7      u_bank0_pos1.u_ram/rd_out[36]     c5_syndrome[2][2]$_DFF_P_/D           7      286.7     3.4       LVT 7         
5 SRAM read, from the SRAMs              227.1      u_bank0_pos2.u_ram/rd_out[48]     c5_syndrome[4][5]$_DFF_P_/D           7      278.4     2.6       LVT 7         
5 SRAM read, from the SRAMs              227.9      u_bank0_pos1.u_ram/rd_out[36]     c5_syndrome[2][0]$_DFF_P_/D           7      285.2     3.3       LVT 7         
5 SRAM read, from the SRAMs              230.4      u_bank0_pos1.u_ram/rd_out[26]     c5_syndrome[2][6]$_DFF_P_/D           7      284.0     2.2       LVT 7         
5 bank select to raw data                239.7      c4_index[8]$_DFF_P_/QN            c5_group[2][36]$_DFF_P_/D             5      292.2     92.8      LVT 5         
5 bank select to raw data                243.1      c4_index[8]$_DFF_P_/QN            c5_group[2][26]$_DFF_P_/D             5      291.9     91.5      LVT 5         
5 bank select to raw data                245.2      c4_index[8]$_DFF_P_/QN            c5_group[2][49]$_DFF_P_/D             5      289.7     97.0      LVT 5         
5 bank select to raw data                245.7      c4_index[8]$_DFF_P_/QN            c5_group[2][47]$_DFF_P_/D             5      289.9     96.6      LVT 5         
5 bank select to raw data                245.8      c4_index[8]$_DFF_P_/QN            c5_group[2][48]$_DFF_P_/D             5      282.2     98.4      LVT 5         
5 bank select to syndromes               42.9       c4_index[8]$_DFF_P_/QN            c5_syndrome[2][2]$_DFF_P_/D           10     507.7     92.2      LVT 10        
5 bank select to syndromes               44.2       c4_index[8]$_DFF_P_/QN            c5_syndrome[2][0]$_DFF_P_/D           10     506.2     92.1      LVT 10        
5 bank select to syndromes               50.1       c4_index[8]$_DFF_P_/QN            c5_syndrome[2][6]$_DFF_P_/D           10     504.1     88.5      LVT 10        
5 bank select to syndromes               51.3       c4_index[8]$_DFF_P_/QN            c5_syndrome[2][4]$_DFF_P_/D           10     497.8     98.2      LVT 10        
5 bank select to syndromes               51.8       c4_index[8]$_DFF_P_/QN            c5_syndrome[2][3]$_DFF_P_/D           10     491.5     99.1      LVT 10        
5 other                                  397.9      c4_read$_SDFF_PN0_/QN             u_icg_c5_data.u_cell/ENA              1      62.7      9.2       LVT 1         
5 state read                             33.7       c4_index[2]$_DFF_P_/QN            c5_age[0]$_SDFF_PN0_/D                10     575.8     103.4     LVT 10        
5 state read                             56.6       c4_index[1]$_DFF_P_/QN            c5_entry_valid$_SDFF_PN0_/D           12     583.3     82.0      LVT 12        
5 state read                             67.7       c4_index[1]$_DFF_P_/QN            c5_age[1]$_SDFF_PN0_/D                12     556.3     98.8      LVT 12        
5 state read                             338.5      c4_index[8]$_DFF_P_/QN            c5_index[8]$_DFF_P_/D                 4      252.9     71.7      LVT 4         
5 state read                             431.4      c4_index[2]$_DFF_P_/QN            c5_index[2]$_DFF_P_/D                 4      207.4     50.3      LVT 4         
5 state write                            33.2       c4_index[8]$_DFF_P_/QN            u_state.g_group[15].u_icg.u_cell/ENA  7      449.3     69.8      LVT 7         
5 state write                            37.7       c4_index[0]$_DFF_P_/QN            u_state.age[697]$_SDFFE_PN0P_/D       11     482.7     110.5     SLVT 2, LVT 9 
5 state write                            39.0       c4_index[8]$_DFF_P_/QN            u_state.g_group[19].u_icg.u_cell/ENA  8      444.8     65.8      LVT 5, SLVT 3 
5 state write                            39.8       c4_index[8]$_DFF_P_/QN            u_state.g_group[8].u_icg.u_cell/ENA   7      444.0     71.1      LVT 7         
5 state write                            40.6       c4_index[8]$_DFF_P_/QN            u_state.g_group[0].u_icg.u_cell/ENA   7      428.5     65.2      LVT 6, SLVT 1 
6 correction and compare to hit          14.9       c5_syndrome[4][0]$_DFF_P_/QN      c6_hit$_SDFF_PN0_/D                   10     591.4     42.2      LVT 9, SLVT 1 
6 correction to flags                    73.1       c5_syndrome[0][7]$_DFF_P_/QN      c6_uncorrectable$_SDFF_PN0_/D         14     571.6     21.3      LVT 14        
6 correction to flags                    73.7       c5_syndrome[0][7]$_DFF_P_/QN      c6_corrected$_SDFF_PN0_/D             14     583.1     19.8      LVT 14        
6 other                                  349.4      c5_syndrome[4][0]$_DFF_P_/QN      c6_mask[5]$_DFF_P_/D                  5      264.6     5.8       LVT 5         
6 other                                  352.2      c5_syndrome[5][4]$_DFF_P_/QN      c6_mask[14]$_DFF_P_/D                 4      223.1     10.0      LVT 4         
6 other                                  353.5      c5_syndrome[5][4]$_DFF_P_/QN      c6_mask[16]$_DFF_P_/D                 4      221.8     10.0      LVT 4         
6 other                                  354.8      c5_syndrome[5][4]$_DFF_P_/QN      c6_mask[15]$_DFF_P_/D                 4      229.2     6.6       LVT 4         
6 other                                  355.4      c5_syndrome[5][4]$_DFF_P_/QN      c6_mask[13]$_DFF_P_/D                 4      223.0     9.9       LVT 4         
7 output registers                       326.5      c6_hit$_SDFF_PN0_/QN              rsp_mask[44]$_SDFF_PN0_/D             5      243.1     73.7      LVT 5         
7 output registers                       326.5      c6_hit$_SDFF_PN0_/QN              rsp_mask[45]$_SDFF_PN0_/D             5      246.6     73.3      LVT 5         
7 output registers                       328.1      c6_hit$_SDFF_PN0_/QN              rsp_mask[55]$_SDFF_PN0_/D             5      242.9     73.7      LVT 5         
7 output registers                       329.3      c6_hit$_SDFF_PN0_/QN              rsp_mask[54]$_SDFF_PN0_/D             5      243.4     73.8      LVT 5         
7 output registers                       329.8      c6_hit$_SDFF_PN0_/QN              rsp_mask[49]$_SDFF_PN0_/D             5      244.9     72.0      LVT 5         
7 state update                           73.5       c6_index[3]$_DFF_P_/QN            u_state.g_group[21].u_icg.u_cell/ENA  9      441.7     17.1      LVT 9         
7 state update                           80.7       c6_index[3]$_DFF_P_/QN            u_state.g_group[16].u_icg.u_cell/ENA  8      450.3     5.1       LVT 8         
7 state update                           88.1       c6_index[3]$_DFF_P_/QN            u_state.g_group[4].u_icg.u_cell/ENA   8      435.2     15.4      LVT 8         
7 state update                           95.5       c6_index[3]$_DFF_P_/QN            u_state.g_group[5].u_icg.u_cell/ENA   8      442.9     18.4      LVT 8         
7 state update                           98.7       c6_index[3]$_DFF_P_/QN            u_state.g_group[22].u_icg.u_cell/ENA  8      444.0     14.7      LVT 8         
8 output register to pin                 127.7      rsp_mask[62]$_SDFF_PN0_/QN        rsp_mask[62]                          2      99.5      6.4       LVT 2         
8 output register to pin                 130.5      rsp_mask[45]$_SDFF_PN0_/QN        rsp_mask[45]                          2      85.2      5.1       LVT 2         
8 output register to pin                 135.1      rsp_mask[50]$_SDFF_PN0_/QN        rsp_mask[50]                          2      79.1      3.1       LVT 2         
8 output register to pin                 135.9      rsp_mask[52]$_SDFF_PN0_/QN        rsp_mask[52]                          2      80.0      2.7       LVT 2         
8 output register to pin                 136.3      rsp_mask[46]$_SDFF_PN0_/QN        rsp_mask[46]                          2      79.5      3.8       LVT 2         
reset register to the flops              284.8      c3_rst_n$_DFF_P_/QN               c4_write$_SDFF_PN0_/D                 6      321.6     87.0      LVT 6         
reset register to the flops              287.0      c3_rst_n$_DFF_P_/QN               rsp_corrected$_SDFF_PN0_/D            5      299.9     106.3     LVT 5         
reset register to the flops              307.4      c3_rst_n$_DFF_P_/QN               rsp_uncorrectable$_SDFF_PN0_/D        5      296.1     87.2      LVT 5         
reset register to the flops              415.9      c3_rst_n$_DFF_P_/QN               rsp_hit$_SDFF_PN0_/D                  4      259.4     12.8      LVT 4         
reset register to the flops              437.2      c3_rst_n$_DFF_P_/QN               c4_read$_SDFF_PN0_/D                  5      259.7     8.8       LVT 5         
scan data into SI pins                   105.6      scan_in[3]                        rsp_age[0]$_SDFF_PN0_/SI              7      150.7     0.5       LVT 7         
scan data into SI pins                   111.1      scan_in[2]                        u_state.age[509]$_SDFFE_PN0P_/SI      7      154.7     0.7       LVT 7         
scan data into SI pins                   111.7      scan_in[0]                        c3_key[25]$_DFF_P_/SI                 4      126.5     5.7       LVT 4         
scan data into SI pins                   116.6      scan_in[5]                        u_state.age[543]$_SDFFE_PN0P_/SI      5      117.3     1.1       LVT 5         
scan data into SI pins                   118.3      scan_in[1]                        u_state.age[645]$_SDFFE_PN0P_/SI      6      142.7     1.5       LVT 6         
scan_out in func                         104.9      c3_mask[52]$_DFF_P_/QN            scan_out[7]                           1      83.5      1.2       LVT 1         
scan_out in func                         142.4      u_state.age[452]$_SDFFE_PN0P_/QN  scan_out[1]                           1      55.2      0.2       LVT 1         
scan_out in func                         142.5      u_state.age[340]$_SDFFE_PN0P_/QN  scan_out[0]                           1      60.0      0.2       LVT 1         
scan_out in func                         152.6      u_state.age[446]$_SDFFE_PN0P_/QN  scan_out[6]                           1      63.4      0.4       LVT 1         
scan_out in func                         157.6      rsp_hit$_SDFF_PN0_/QN             scan_out[4]                           1      55.2      0.8       LVT 1         
=======================================  =========  ================================  ====================================  =====  ========  ========  ==============
