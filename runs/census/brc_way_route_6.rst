.. Written by scripts/census_table.py from brc_way_6_final.tsv (make census-way or census-top).

=======================================  =========  ================================  ====================================  =====  ========  ========  ==============
cycle                                    slack, ps  startpoint                        endpoint                              cells  cell, ps  wire, ps  Vt            
=======================================  =========  ================================  ====================================  =====  ========  ========  ==============
3 pin to input register                  41.5       req_valid                         u_icg_write.u_cell/ENA                2      75.4      7.8       SLVT 2        
3 pin to input register                  43.9       req_valid                         u_icg_key.u_cell/ENA                  1      35.6      5.4       SLVT 1        
3 pin to input register                  97.5       req_inj_word[2]                   c3_inj_word[2]$_DFF_P_/D              6      145.2     2.4       LVT 6         
3 pin to input register                  98.9       req_inj_bit[1]                    c3_inj_bit[1]$_DFF_P_/D               6      143.7     2.0       LVT 6         
3 pin to input register                  100.8      req_inj_word[0]                   c3_inj_word[0]$_DFF_P_/D              6      142.8     1.7       LVT 6         
4 hash and encode to SRAM enables, data  37.7       c3_inj_bit[1]$_DFF_P_/QN          u_bank0_pos0.u_ram/wd_in[56]          8      482.5     89.6      LVT 8         
4 hash and encode to SRAM enables, data  39.0       c3_inj_bit[1]$_DFF_P_/QN          u_bank1_pos0.u_ram/wd_in[56]          8      482.5     87.9      LVT 8         
4 hash and encode to SRAM enables, data  40.7       c3_key[50]$_DFF_P_/QN             u_bank0_pos0.u_ram/ce_in              12     529.8     54.9      LVT 9, SLVT 3 
4 hash and encode to SRAM enables, data  43.5       c3_inj_bit[1]$_DFF_P_/QN          u_bank0_pos0.u_ram/wd_in[57]          8      471.2     95.0      LVT 8         
4 hash and encode to SRAM enables, data  45.1       c3_inj_bit[1]$_DFF_P_/QN          u_bank1_pos0.u_ram/wd_in[57]          8      471.2     93.0      LVT 8         
4 hash to SRAM address                   10.9       c3_seed[17]$_DFF_P_/QN            u_bank1_pos2.u_ram/addr_in[1]         13     517.3     102.2     LVT 11, SLVT 2
4 hash to SRAM address                   12.0       c3_seed[24]$_DFF_P_/QN            u_bank0_pos0.u_ram/addr_in[2]         13     515.9     98.2      LVT 10, SLVT 3
4 hash to SRAM address                   13.1       c3_seed[2]$_DFF_P_/QN             u_bank0_pos2.u_ram/addr_in[6]         14     517.7     89.0      SLVT 8, LVT 6 
4 hash to SRAM address                   13.4       c3_seed[24]$_DFF_P_/QN            u_bank1_pos0.u_ram/addr_in[2]         13     515.9     96.5      LVT 10, SLVT 3
4 hash to SRAM address                   13.6       c3_seed[17]$_DFF_P_/QN            u_bank0_pos2.u_ram/addr_in[1]         13     517.3     99.9      LVT 11, SLVT 2
4 hash to index register                 109.8      c3_seed[2]$_DFF_P_/QN             c4_index[6]$_DFF_P_/D                 13     479.8     65.9      SLVT 5, LVT 8 
4 hash to index register                 111.4      c3_seed[7]$_DFF_P_/QN             c4_index[2]$_DFF_P_/D                 11     501.9     50.2      LVT 9, SLVT 2 
4 hash to index register                 125.8      c3_seed[26]$_DFF_P_/QN            c4_index[5]$_DFF_P_/D                 12     485.2     59.8      LVT 8, SLVT 4 
4 hash to index register                 136.3      c3_seed[15]$_DFF_P_/QN            c4_index[4]$_DFF_P_/D                 11     494.8     56.3      LVT 11        
4 hash to index register                 148.4      c3_seed[2]$_DFF_P_/QN             c4_index[3]$_DFF_P_/D                 12     443.7     66.5      SLVT 7, LVT 5 
4 other                                  370.6      c3_op[0]$_DFF_P_/QN               u_icg_c4_key.u_cell/ENA               2      100.2     8.5       LVT 2         
4 other                                  473.6      c3_key[66]$_DFF_P_/QN             c4_key[66]$_DFF_P_/D                  2      174.9     17.0      LVT 2         
4 other                                  492.9      c3_key[58]$_DFF_P_/QN             c4_key[58]$_DFF_P_/D                  2      101.4     21.5      LVT 2         
4 other                                  499.1      c3_key[227]$_DFF_P_/QN            c4_key[227]$_DFF_P_/D                 5      160.4     18.3      LVT 5         
4 other                                  501.2      c3_key[50]$_DFF_P_/QN             c4_key[50]$_DFF_P_/D                  2      147.9     16.4      LVT 2         
5 SRAM read, from the SRAMs              228.6      u_bank0_pos2.u_ram/rd_out[48]     c5_syndrome[4][5]$_DFF_P_/D           7      277.2     3.0       LVT 7         
5 SRAM read, from the SRAMs              231.9      u_bank0_pos2.u_ram/rd_out[0]      c5_syndrome[4][1]$_DFF_P_/D           7      275.6     2.7       LVT 7         
5 SRAM read, from the SRAMs              232.8      u_bank0_pos1.u_ram/rd_out[22]     c5_syndrome[2][2]$_DFF_P_/D           7      281.9     3.0       LVT 7         
5 SRAM read, from the SRAMs              233.1      u_bank0_pos1.u_ram/rd_out[24]     c5_syndrome[2][6]$_DFF_P_/D           7      280.1     3.9       LVT 7         
5 SRAM read, from the SRAMs              234.9      u_bank0_pos2.u_ram/rd_out[0]      c5_syndrome[4][2]$_DFF_P_/D           7      273.1     2.6       LVT 7         
5 bank select to raw data                314.1      c4_index[8]$_DFF_P_/QN            c5_group[0][0]$_DFF_P_/D              4      240.1     88.2      LVT 4         
5 bank select to raw data                314.7      c4_index[8]$_DFF_P_/QN            c5_group[0][10]$_DFF_P_/D             4      240.9     87.9      LVT 4         
5 bank select to raw data                315.3      c4_index[8]$_DFF_P_/QN            c5_group[0][4]$_DFF_P_/D              4      239.4     88.1      LVT 4         
5 bank select to raw data                315.4      c4_index[8]$_DFF_P_/QN            c5_group[0][20]$_DFF_P_/D             4      240.8     86.3      LVT 4         
5 bank select to raw data                316.0      c4_index[8]$_DFF_P_/QN            c5_group[0][16]$_DFF_P_/D             4      240.3     87.6      LVT 4         
5 bank select to syndromes               112.3      c4_index[8]$_DFF_P_/QN            c5_syndrome[0][5]$_DFF_P_/D           9      441.7     86.7      LVT 9         
5 bank select to syndromes               112.6      c4_index[8]$_DFF_P_/QN            c5_syndrome[0][0]$_DFF_P_/D           9      440.0     89.3      LVT 9         
5 bank select to syndromes               113.3      c4_index[8]$_DFF_P_/QN            c5_syndrome[0][3]$_DFF_P_/D           9      439.2     89.2      LVT 9         
5 bank select to syndromes               117.2      c4_index[8]$_DFF_P_/QN            c5_syndrome[0][1]$_DFF_P_/D           9      435.4     89.1      LVT 9         
5 bank select to syndromes               118.4      c4_index[8]$_DFF_P_/QN            c5_syndrome[0][4]$_DFF_P_/D           9      433.5     88.3      LVT 9         
5 other                                  408.5      c4_read$_SDFF_PN0_/QN             u_icg_c5_data.u_cell/ENA              1      57.0      6.3       LVT 1         
5 state read                             12.3       c4_index[0]$_DFF_P_/QN            c5_age[0]$_SDFF_PN0_/D                11     550.0     121.5     LVT 9, SLVT 2 
5 state read                             32.9       c4_index[0]$_DFF_P_/QN            c5_age[1]$_SDFF_PN0_/D                11     533.2     121.8     LVT 9, SLVT 2 
5 state read                             46.2       c4_index[0]$_DFF_P_/QN            c5_entry_valid$_SDFF_PN0_/D           12     535.4     101.1     LVT 11, SLVT 1
5 state read                             320.9      c4_index[8]$_DFF_P_/QN            c5_index[8]$_DFF_P_/D                 4      282.9     56.5      LVT 4         
5 state read                             349.5      c4_index[3]$_DFF_P_/QN            c5_index[3]$_DFF_P_/D                 4      244.4     75.9      LVT 4         
5 state write                            43.4       c4_index[2]$_DFF_P_/QN            u_state.age[687]$_SDFFE_PN0P_/D       10     486.0     87.6      LVT 9, SLVT 1 
5 state write                            45.1       c4_index[2]$_DFF_P_/QN            u_state.age[685]$_SDFFE_PN0P_/D       10     484.5     86.9      LVT 9, SLVT 1 
5 state write                            45.2       c4_index[4]$_DFF_P_/QN            u_state.g_group[19].u_icg.u_cell/ENA  7      431.7     16.6      LVT 7         
5 state write                            46.1       c4_index[2]$_DFF_P_/QN            u_state.age[683]$_SDFFE_PN0P_/D       10     484.8     86.2      LVT 9, SLVT 1 
5 state write                            46.8       c4_index[2]$_DFF_P_/QN            u_state.age[681]$_SDFFE_PN0P_/D       10     483.6     84.5      LVT 9, SLVT 1 
6 correction and compare to hit          13.4       c5_syndrome[2][6]$_DFF_P_/QN      c6_hit$_SDFF_PN0_/D                   12     614.6     40.3      LVT 12        
6 correction to flags                    50.3       c5_syndrome[0][7]$_DFF_P_/QN      c6_uncorrectable$_SDFF_PN0_/D         12     584.0     28.7      LVT 12        
6 correction to flags                    52.1       c5_syndrome[0][7]$_DFF_P_/QN      c6_corrected$_SDFF_PN0_/D             12     602.6     25.6      LVT 12        
6 other                                  316.8      c5_syndrome[4][5]$_DFF_P_/QN      c6_mask[0]$_DFF_P_/D                  6      304.6     8.6       LVT 5, SLVT 1 
6 other                                  348.1      c5_syndrome[5][5]$_DFF_P_/QN      c6_mask[26]$_DFF_P_/D                 5      203.7     12.5      LVT 5         
6 other                                  351.5      c5_syndrome[5][5]$_DFF_P_/QN      c6_mask[53]$_DFF_P_/D                 5      222.0     10.4      LVT 5         
6 other                                  352.2      c5_syndrome[5][5]$_DFF_P_/QN      c6_mask[56]$_DFF_P_/D                 5      202.9     11.1      LVT 5         
6 other                                  353.0      c5_syndrome[5][5]$_DFF_P_/QN      c6_mask[54]$_DFF_P_/D                 5      202.7     10.6      LVT 5         
7 output registers                       346.1      c6_hit$_SDFF_PN0_/QN              rsp_mask[61]$_SDFF_PN0_/D             5      241.4     67.7      LVT 5         
7 output registers                       349.9      c6_hit$_SDFF_PN0_/QN              rsp_mask[51]$_SDFF_PN0_/D             5      240.7     61.2      LVT 5         
7 output registers                       356.4      c6_hit$_SDFF_PN0_/QN              rsp_mask[53]$_SDFF_PN0_/D             4      223.9     68.2      LVT 4         
7 output registers                       358.4      c6_hit$_SDFF_PN0_/QN              rsp_mask[60]$_SDFF_PN0_/D             4      227.9     68.4      LVT 4         
7 output registers                       358.6      c6_hit$_SDFF_PN0_/QN              rsp_mask[27]$_SDFF_PN0_/D             5      237.8     54.5      LVT 5         
7 state update                           38.6       c6_index[6]$_DFF_P_/QN            u_state.g_group[21].u_icg.u_cell/ENA  8      432.3     13.8      LVT 8         
7 state update                           51.1       c6_index[6]$_DFF_P_/QN            u_state.g_group[2].u_icg.u_cell/ENA   7      432.4     7.7       LVT 7         
7 state update                           55.4       c6_index[6]$_DFF_P_/QN            u_state.g_group[5].u_icg.u_cell/ENA   7      423.1     13.7      LVT 7         
7 state update                           58.2       c6_index[6]$_DFF_P_/QN            u_state.g_group[17].u_icg.u_cell/ENA  7      434.2     10.6      LVT 7         
7 state update                           59.1       c6_index[6]$_DFF_P_/QN            u_state.g_group[13].u_icg.u_cell/ENA  7      419.4     15.1      LVT 7         
8 output register to pin                 127.2      rsp_mask[60]$_SDFF_PN0_/QN        rsp_mask[60]                          2      85.7      2.7       LVT 2         
8 output register to pin                 128.2      rsp_mask[20]$_SDFF_PN0_/QN        rsp_mask[20]                          2      93.5      6.1       LVT 2         
8 output register to pin                 131.0      rsp_mask[9]$_SDFF_PN0_/QN         rsp_mask[9]                           2      93.3      5.5       LVT 2         
8 output register to pin                 131.3      rsp_mask[51]$_SDFF_PN0_/QN        rsp_mask[51]                          2      90.1      4.3       LVT 2         
8 output register to pin                 134.4      rsp_corrected$_SDFF_PN0_/QN       rsp_corrected                         2      79.0      2.9       LVT 2         
reset register to the flops              401.9      c3_rst_n$_DFF_P_/QN               rsp_hit$_SDFF_PN0_/D                  4      225.5     60.8      LVT 4         
reset register to the flops              441.0      c3_rst_n$_DFF_P_/QN               rsp_corrected$_SDFF_PN0_/D            4      216.1     47.6      LVT 4         
reset register to the flops              472.3      c3_rst_n$_DFF_P_/QN               rsp_age[1]$_SDFF_PN0_/D               4      209.0     13.7      LVT 4         
reset register to the flops              473.3      c3_rst_n$_DFF_P_/QN               c6_active$_SDFF_PN0_/D                4      207.1     14.5      LVT 4         
reset register to the flops              473.6      c3_rst_n$_DFF_P_/QN               c6_age[1]$_SDFF_PN0_/D                4      207.9     13.5      LVT 4         
scan data into SI pins                   104.6      scan_in[3]                        rsp_age[1]$_SDFF_PN0_/SI              7      150.1     0.4       LVT 7         
scan data into SI pins                   114.1      scan_in[0]                        c3_key[0]$_DFF_P_/SI                  4      125.4     5.8       LVT 4         
scan data into SI pins                   117.1      scan_in[5]                        u_state.age[543]$_SDFFE_PN0P_/SI      5      116.5     1.0       LVT 5         
scan data into SI pins                   122.8      scan_in[6]                        u_state.age[445]$_SDFFE_PN0P_/SI      4      107.3     2.6       LVT 4         
scan data into SI pins                   124.3      scan_in[1]                        u_state.age[644]$_SDFFE_PN0P_/SI      6      141.9     1.6       LVT 6         
scan_out in func                         114.4      c3_mask[54]$_DFF_P_/QN            scan_out[7]                           1      80.2      0.5       LVT 1         
scan_out in func                         142.9      u_state.age[453]$_SDFFE_PN0P_/QN  scan_out[1]                           1      53.4      0.1       LVT 1         
scan_out in func                         144.6      u_state.age[342]$_SDFFE_PN0P_/QN  scan_out[0]                           1      57.3      0.1       LVT 1         
scan_out in func                         173.0      u_state.age[447]$_SDFFE_PN0P_/QN  scan_out[6]                           1      65.4      0.3       LVT 1         
scan_out in func                         174.6      c3_rst_n$_DFF_P_/QN               scan_out[3]                           1      43.8      0.3       LVT 1         
=======================================  =========  ================================  ====================================  =====  ========  ========  ==============
