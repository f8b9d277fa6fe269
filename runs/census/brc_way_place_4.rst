.. Written by scripts/census_table.py from brc_way_3_place.tsv (make census-way or census-top).

=======================================  =========  ================================  =========================================  =====  ========  ========  ==============
cycle                                    slack, ps  startpoint                        endpoint                                   cells  cell, ps  wire, ps  Vt            
=======================================  =========  ================================  =========================================  =====  ========  ========  ==============
3 pin to input register                  200.6      req_key[3]                        c3_key[3]$_DFF_P_/D                        1      47.8      12.8      LVT 1         
3 pin to input register                  202.4      req_key[1]                        c3_key[1]$_DFF_P_/D                        1      47.3      11.9      LVT 1         
3 pin to input register                  203.0      req_valid                         u_icg_write.u_cell/ENA                     2      57.0      0.4       LVT 2         
3 pin to input register                  204.5      req_key[0]                        c3_key[0]$_DFF_P_/D                        1      46.5      11.1      LVT 1         
3 pin to input register                  210.1      req_mask[53]                      c3_mask[53]$_DFF_P_/D                      1      44.0      9.3       LVT 1         
4 hash and encode to SRAM enables, data  57.6       c3_key[245]$_DFF_P_/QN            u_bank1_pos0.u_ram/ce_in                   14     541.0     48.6      SLVT 2, LVT 12
4 hash and encode to SRAM enables, data  58.2       c3_key[245]$_DFF_P_/QN            u_bank0_pos2.u_ram/ce_in                   14     544.1     44.8      SLVT 1, LVT 13
4 hash and encode to SRAM enables, data  59.2       c3_key[228]$_DFF_P_/QN            u_bank0_pos0.u_ram/ce_in                   13     497.7     61.1      LVT 13        
4 hash and encode to SRAM enables, data  61.1       c3_key[245]$_DFF_P_/QN            u_bank1_pos2.u_ram/ce_in                   14     533.7     52.4      SLVT 1, LVT 13
4 hash and encode to SRAM enables, data  74.9       c3_key[228]$_DFF_P_/QN            u_bank0_pos1.u_ram/ce_in                   13     497.7     45.4      LVT 13        
4 hash to SRAM address                   51.5       c3_seed[19]$_DFF_P_/QN            u_bank1_pos2.u_ram/addr_in[5]              13     550.8     79.7      LVT 12, SLVT 1
4 hash to SRAM address                   51.6       c3_key[10]$_DFF_P_/QN             u_bank0_pos0.u_ram/addr_in[6]              12     567.3     65.1      SLVT 3, LVT 9 
4 hash to SRAM address                   54.0       c3_key[140]$_DFF_P_/QN            u_bank1_pos2.u_ram/addr_in[3]              12     549.1     56.9      LVT 11, SLVT 1
4 hash to SRAM address                   54.9       c3_seed[19]$_DFF_P_/QN            u_bank0_pos0.u_ram/addr_in[5]              13     550.2     76.9      LVT 12, SLVT 1
4 hash to SRAM address                   55.1       c3_key[245]$_DFF_P_/QN            u_bank1_pos1.u_ram/addr_in[0]              13     530.7     70.5      SLVT 4, LVT 9 
4 hash to index register                 155.9      c3_key[111]$_DFF_P_/QN            c4_index[3]$_DFF_P_/D                      11     500.3     10.9      LVT 10, SLVT 1
4 hash to index register                 157.5      c3_key[259]$_DFF_P_/QN            c4_index[1]$_DFF_P_/D                      13     529.8     22.9      LVT 11, SLVT 2
4 hash to index register                 157.6      c3_seed[19]$_DFF_P_/QN            c4_index[5]$_DFF_P_/D                      12     514.4     27.3      LVT 11, SLVT 1
4 hash to index register                 161.9      c3_seed[31]$_DFF_P_/QN            c4_index[7]$_DFF_P_/D                      14     515.3     14.4      LVT 14        
4 hash to index register                 165.4      c3_key[265]$_DFF_P_/QN            c4_index[4]$_DFF_P_/D                      11     479.1     15.4      LVT 10, SLVT 1
4 other                                  537.0      c3_key[90]$_DFF_P_/QN             c4_key[90]$_DFF_P_/D                       2      105.3     8.2       LVT 2         
4 other                                  538.9      c3_key[118]$_DFF_P_/QN            c4_key[118]$_DFF_P_/D                      2      113.9     9.3       LVT 2         
4 other                                  540.2      c3_key[63]$_DFF_P_/QN             c4_key[63]$_DFF_P_/D                       2      153.2     16.8      SLVT 1, LVT 1 
4 other                                  542.4      c3_key[50]$_DFF_P_/QN             c4_key[50]$_DFF_P_/D                       2      144.9     13.1      LVT 2         
4 other                                  544.0      c3_key[10]$_DFF_P_/QN             c4_key[10]$_DFF_P_/D                       2      145.2     16.5      SLVT 1, LVT 1 
5 SRAM read, from the SRAMs              246.5      u_bank0_pos2.u_ram/rd_out[39]     c5_syndrome[4][3]$_DFF_P_/D                7      285.8     1.9       LVT 7         
5 SRAM read, from the SRAMs              249.5      u_bank0_pos1.u_ram/rd_out[26]     c5_syndrome[2][6]$_DFF_P_/D                7      282.4     1.7       LVT 7         
5 SRAM read, from the SRAMs              250.9      u_bank0_pos1.u_ram/rd_out[36]     c5_syndrome[2][2]$_DFF_P_/D                7      280.3     2.3       LVT 7         
5 SRAM read, from the SRAMs              252.2      u_bank0_pos1.u_ram/rd_out[36]     c5_syndrome[2][0]$_DFF_P_/D                7      279.2     2.2       LVT 7         
5 SRAM read, from the SRAMs              253.5      u_bank0_pos2.u_ram/rd_out[101]    c5_syndrome[5][2]$_DFF_P_/D                7      277.8     2.9       LVT 7         
5 bank select to raw data                329.0      c4_index[8]$_DFF_P_/QN            c5_group[2][24]$_DFF_P_/D                  5      308.6     53.6      LVT 5         
5 bank select to raw data                330.9      c4_index[8]$_DFF_P_/QN            c5_group[2][49]$_DFF_P_/D                  5      303.8     58.0      LVT 5         
5 bank select to raw data                331.2      c4_index[8]$_DFF_P_/QN            c5_group[2][34]$_DFF_P_/D                  5      305.6     56.2      LVT 5         
5 bank select to raw data                331.3      c4_index[8]$_DFF_P_/QN            c5_group[2][26]$_DFF_P_/D                  5      306.2     54.4      LVT 5         
5 bank select to raw data                332.7      c4_index[8]$_DFF_P_/QN            c5_group[3][4]$_DFF_P_/D                   5      300.3     58.8      LVT 5         
5 bank select to syndromes               136.7      c4_index[8]$_DFF_P_/QN            c5_syndrome[2][4]$_DFF_P_/D                10     511.8     58.9      LVT 10        
5 bank select to syndromes               137.6      c4_index[8]$_DFF_P_/QN            c5_syndrome[2][2]$_DFF_P_/D                10     509.0     56.1      LVT 10        
5 bank select to syndromes               137.8      c4_index[8]$_DFF_P_/QN            c5_syndrome[2][3]$_DFF_P_/D                10     516.0     53.5      LVT 10        
5 bank select to syndromes               138.5      c4_index[8]$_DFF_P_/QN            c5_syndrome[2][6]$_DFF_P_/D                10     510.7     53.6      LVT 10        
5 bank select to syndromes               138.8      c4_index[8]$_DFF_P_/QN            c5_syndrome[2][0]$_DFF_P_/D                10     508.0     56.1      LVT 10        
5 other                                  639.2      c4_read$_SDFF_PN0_/QN             u_icg_c5_data.u_cell/ENA                   1      44.0      2.7       LVT 1         
5 state read                             59.4       c4_index[1]$_DFF_P_/QN            c5_age[1]$_SDFF_PN0_/D                     11     553.2     68.0      LVT 11        
5 state read                             61.9       c4_index[1]$_DFF_P_/QN            c5_entry_valid$_SDFF_PN0_/D                11     575.9     44.4      LVT 11        
5 state read                             63.5       c4_index[1]$_DFF_P_/QN            c5_age[0]$_SDFF_PN0_/D                     10     549.9     67.5      LVT 10        
5 state read                             377.5      c4_index[8]$_DFF_P_/QN            c5_index[8]$_DFF_P_/D                      4      259.4     50.9      LVT 4         
5 state read                             450.8      c4_index[0]$_DFF_P_/QN            c5_index[0]$_DFF_P_/D                      5      214.0     33.6      LVT 5         
5 state write                            88.5       c4_index[8]$_DFF_P_/QN            u_state.age[1023]$_SDFFE_PN0P_/D           11     556.1     54.0      LVT 11        
5 state write                            91.7       c4_index[8]$_DFF_P_/QN            u_state.age[1015]$_SDFFE_PN0P_/D           11     552.7     54.0      LVT 11        
5 state write                            91.9       c4_index[8]$_DFF_P_/QN            u_state.age[1007]$_SDFFE_PN0P_/D           11     552.4     53.6      LVT 11        
5 state write                            93.7       c4_index[8]$_DFF_P_/QN            u_state.age[999]$_SDFFE_PN0P_/D            11     551.3     53.5      LVT 11        
5 state write                            93.9       c4_index[8]$_DFF_P_/QN            u_state.age[993]$_SDFFE_PN0P_/D            11     550.8     53.8      LVT 11        
6 correction and compare to hit          67.4       c5_syndrome[4][3]$_DFF_P_/QN      c6_hit$_SDFF_PN0_/D                        12     558.1     44.0      LVT 12        
6 correction to flags                    123.0      c5_syndrome[0][7]$_DFF_P_/QN      c6_corrected$_SDFF_PN0_/D                  12     568.1     22.1      LVT 12        
6 correction to flags                    125.2      c5_syndrome[0][7]$_DFF_P_/QN      c6_uncorrectable$_SDFF_PN0_/D              12     554.9     23.9      LVT 12        
6 other                                  400.7      c5_syndrome[4][5]$_DFF_P_/QN      c6_mask[0]$_DFF_P_/D                       5      284.8     8.0       LVT 5         
6 other                                  422.0      c5_syndrome[4][3]$_DFF_P_/QN      c6_mask[5]$_DFF_P_/D                       5      256.6     4.1       LVT 5         
6 other                                  432.1      c5_syndrome[5][4]$_DFF_P_/QN      c6_mask[15]$_DFF_P_/D                      4      222.4     2.9       LVT 4         
6 other                                  432.4      c5_syndrome[5][5]$_DFF_P_/QN      c6_mask[56]$_DFF_P_/D                      5      202.7     5.3       LVT 5         
6 other                                  432.9      c5_syndrome[5][5]$_DFF_P_/QN      c6_mask[53]$_DFF_P_/D                      5      202.5     5.1       LVT 5         
7 output registers                       408.1      c6_hit$_SDFF_PN0_/QN              rsp_mask[57]$_SDFF_PN0_/D                  3      208.9     41.4      LVT 3         
7 output registers                       410.1      c6_hit$_SDFF_PN0_/QN              rsp_mask[60]$_SDFF_PN0_/D                  3      207.4     41.2      LVT 3         
7 output registers                       410.8      c6_hit$_SDFF_PN0_/QN              rsp_mask[36]$_SDFF_PN0_/D                  3      206.2     42.0      LVT 3         
7 output registers                       412.7      c6_hit$_SDFF_PN0_/QN              rsp_mask[35]$_SDFF_PN0_/D                  3      204.9     41.6      LVT 3         
7 output registers                       412.7      c6_hit$_SDFF_PN0_/QN              rsp_mask[58]$_SDFF_PN0_/D                  3      204.0     42.7      LVT 3         
7 state update                           189.0      c6_index[3]$_DFF_P_/QN            u_state.g_group[4].valid_q[14]$_DFF_P_/D   11     483.8     12.2      LVT 11        
7 state update                           189.4      c6_index[3]$_DFF_P_/QN            u_state.g_group[4].valid_q[15]$_DFF_P_/D   11     483.4     12.1      LVT 11        
7 state update                           189.9      c6_index[3]$_DFF_P_/QN            u_state.g_group[4].valid_q[10]$_DFF_P_/D   11     482.9     12.1      LVT 11        
7 state update                           213.8      c6_index[3]$_DFF_P_/QN            u_state.g_group[22].valid_q[1]$_DFF_P_/D   10     458.0     12.4      LVT 10        
7 state update                           214.5      c6_index[3]$_DFF_P_/QN            u_state.g_group[22].valid_q[11]$_DFF_P_/D  10     457.3     12.6      LVT 10        
8 output register to pin                 123.1      rsp_mask[55]$_SDFF_PN0_/QN        rsp_mask[55]                               2      102.3     5.6       LVT 2         
8 output register to pin                 126.2      rsp_mask[46]$_SDFF_PN0_/QN        rsp_mask[46]                               2      99.6      4.6       LVT 2         
8 output register to pin                 126.5      rsp_mask[50]$_SDFF_PN0_/QN        rsp_mask[50]                               2      101.7     5.3       LVT 2         
8 output register to pin                 127.9      rsp_mask[48]$_SDFF_PN0_/QN        rsp_mask[48]                               2      99.4      4.8       LVT 2         
8 output register to pin                 128.2      rsp_mask[47]$_SDFF_PN0_/QN        rsp_mask[47]                               2      100.2     5.2       LVT 2         
reset register to the flops              339.8      c3_rst_n$_DFF_P_/QN               c4_write$_SDFF_PN0_/D                      6      337.6     27.3      LVT 6         
reset register to the flops              357.1      c3_rst_n$_DFF_P_/QN               rsp_corrected$_SDFF_PN0_/D                 5      322.6     30.1      LVT 5         
reset register to the flops              362.7      c3_rst_n$_DFF_P_/QN               rsp_uncorrectable$_SDFF_PN0_/D             5      319.8     27.5      LVT 5         
reset register to the flops              435.5      c3_rst_n$_DFF_P_/QN               rsp_hit$_SDFF_PN0_/D                       4      264.2     5.2       LVT 4         
reset register to the flops              439.7      c3_rst_n$_DFF_P_/QN               c4_read$_SDFF_PN0_/D                       5      265.2     4.6       LVT 5         
scan data into SI pins                   234.9      scan_in[0]                        c3_key[25]$_DFF_P_/SI                      1      34.5      0.0       LVT 1         
scan data into SI pins                   246.7      scan_in[7]                        c3_mask[21]$_DFF_P_/SI                     1      25.3      0.0       LVT 1         
scan data into SI pins                   256.3      scan_in[6]                        u_state.age[140]$_SDFFE_PN0P_/SI           1      17.4      0.0       LVT 1         
scan data into SI pins                   260.6      scan_in[1]                        u_state.age[645]$_SDFFE_PN0P_/SI           1      13.3      0.0       LVT 1         
scan data into SI pins                   265.2      scan_in[5]                        u_state.age[543]$_SDFFE_PN0P_/SI           1      8.8       0.0       LVT 1         
scan_out in func                         107.4      c3_mask[52]$_DFF_P_/QN            scan_out[7]                                1      77.4      0.2       LVT 1         
scan_out in func                         174.0      u_state.age[340]$_SDFFE_PN0P_/QN  scan_out[0]                                1      53.2      0.1       LVT 1         
scan_out in func                         177.8      rsp_hit$_SDFF_PN0_/QN             scan_out[4]                                1      44.0      0.3       LVT 1         
scan_out in func                         179.2      u_state.age[446]$_SDFFE_PN0P_/QN  scan_out[6]                                1      54.8      0.1       LVT 1         
scan_out in func                         183.2      u_state.age[452]$_SDFFE_PN0P_/QN  scan_out[1]                                1      43.9      0.1       LVT 1         
=======================================  =========  ================================  =========================================  =====  ========  ========  ==============
