.. Written by scripts/census_table.py from brc_way_3_place.tsv (make census-way or census-top).

=======================================  =========  ================================  ========================================  =====  ========  ========  ==============
cycle                                    slack, ps  startpoint                        endpoint                                  cells  cell, ps  wire, ps  Vt            
=======================================  =========  ================================  ========================================  =====  ========  ========  ==============
3 pin to input register                  200.5      req_valid                         u_icg_write.u_cell/ENA                    2      59.4      0.4       LVT 2         
3 pin to input register                  201.4      req_key[3]                        c3_key[3]$_DFF_P_/D                       1      47.7      12.3      LVT 1         
3 pin to input register                  204.6      req_key[1]                        c3_key[1]$_DFF_P_/D                       1      46.4      11.1      LVT 1         
3 pin to input register                  205.0      req_key[0]                        c3_key[0]$_DFF_P_/D                       1      46.5      10.8      LVT 1         
3 pin to input register                  210.3      req_key[254]                      c3_key[254]$_DFF_P_/D                     1      52.7      3.0       LVT 1         
4 hash and encode to SRAM enables, data  34.0       c3_seed[25]$_DFF_P_/QN            u_bank1_pos2.u_ram/ce_in                  13     583.9     62.6      LVT 13        
4 hash and encode to SRAM enables, data  34.1       c3_seed[25]$_DFF_P_/QN            u_bank0_pos0.u_ram/ce_in                  13     587.0     59.4      LVT 13        
4 hash and encode to SRAM enables, data  43.2       c3_seed[25]$_DFF_P_/QN            u_bank1_pos0.u_ram/ce_in                  13     583.9     53.4      LVT 13        
4 hash and encode to SRAM enables, data  43.7       c3_seed[25]$_DFF_P_/QN            u_bank0_pos2.u_ram/ce_in                  13     587.0     49.8      LVT 13        
4 hash and encode to SRAM enables, data  49.3       c3_seed[25]$_DFF_P_/QN            u_bank0_pos1.u_ram/ce_in                  13     587.0     44.2      LVT 13        
4 hash to SRAM address                   31.7       c3_seed[20]$_DFF_P_/QN            u_bank0_pos0.u_ram/addr_in[5]             12     572.1     65.6      LVT 11, SLVT 1
4 hash to SRAM address                   32.7       c3_key[1]$_DFF_P_/QN              u_bank1_pos2.u_ram/addr_in[3]             11     586.9     63.9      LVT 11        
4 hash to SRAM address                   33.1       c3_key[1]$_DFF_P_/QN              u_bank0_pos0.u_ram/addr_in[1]             11     582.9     67.6      LVT 10, SLVT 1
4 hash to SRAM address                   33.4       c3_key[241]$_DFF_P_/QN            u_bank0_pos0.u_ram/addr_in[7]             12     550.2     60.2      LVT 12        
4 hash to SRAM address                   33.8       c3_seed[12]$_DFF_P_/QN            u_bank1_pos2.u_ram/addr_in[5]             11     550.9     94.8      LVT 11        
4 hash to index register                 124.4      c3_seed[12]$_DFF_P_/QN            c4_index[5]$_DFF_P_/D                     11     540.2     35.8      LVT 11        
4 hash to index register                 143.4      c3_key[7]$_DFF_P_/QN              c4_index[7]$_DFF_P_/D                     11     538.7     16.0      SLVT 1, LVT 10
4 hash to index register                 152.3      c3_key[7]$_DFF_P_/QN              c4_index[2]$_DFF_P_/D                     11     534.8     15.1      SLVT 1, LVT 10
4 hash to index register                 153.1      c3_key[1]$_DFF_P_/QN              c4_index[1]$_DFF_P_/D                     10     520.0     12.5      LVT 10        
4 hash to index register                 156.3      c3_seed[25]$_DFF_P_/QN            c4_index[8]$_DFF_P_/D                     11     503.5     24.7      LVT 11        
4 other                                  534.2      c3_key[90]$_DFF_P_/QN             c4_key[90]$_DFF_P_/D                      1      89.0      7.6       LVT 1         
4 other                                  536.7      c3_key[1]$_DFF_P_/QN              c4_key[1]$_DFF_P_/D                       2      161.4     3.1       LVT 2         
4 other                                  538.3      c3_key[66]$_DFF_P_/QN             c4_key[66]$_DFF_P_/D                      2      151.0     12.2      LVT 2         
4 other                                  543.0      c3_key[46]$_DFF_P_/QN             c4_key[46]$_DFF_P_/D                      3      121.9     13.2      LVT 3         
4 other                                  545.9      c3_key[58]$_DFF_P_/QN             c4_key[58]$_DFF_P_/D                      2      94.7      15.6      LVT 2         
5 SRAM data to syndromes and raw data    462.1      u_bank0_pos1.u_ram/rd_out[64]     c5_group[3][0]$_DFF_P_/D                  2      61.5      0.7       LVT 2         
5 SRAM read, from the SRAMs              249.7      u_bank0_pos2.u_ram/rd_out[39]     c5_syndrome[4][3]$_DFF_P_/D               7      282.6     1.7       LVT 7         
5 SRAM read, from the SRAMs              251.9      u_bank0_pos1.u_ram/rd_out[22]     c5_syndrome[2][2]$_DFF_P_/D               7      279.7     1.9       LVT 7         
5 SRAM read, from the SRAMs              253.9      u_bank0_pos1.u_ram/rd_out[24]     c5_syndrome[2][6]$_DFF_P_/D               7      277.4     2.5       LVT 7         
5 SRAM read, from the SRAMs              254.7      u_bank0_pos1.u_ram/rd_out[36]     c5_syndrome[2][0]$_DFF_P_/D               7      276.2     2.4       LVT 7         
5 SRAM read, from the SRAMs              254.8      u_bank0_pos1.u_ram/rd_out[24]     c5_syndrome[2][3]$_DFF_P_/D               7      282.5     1.7       LVT 7         
5 bank select to raw data                363.8      c4_index[8]$_DFF_P_/QN            c5_group[1][43]$_DFF_P_/D                 4      292.5     36.2      LVT 4         
5 bank select to raw data                369.6      c4_index[8]$_DFF_P_/QN            c5_group[1][52]$_DFF_P_/D                 4      287.0     37.4      LVT 4         
5 bank select to raw data                371.1      c4_index[8]$_DFF_P_/QN            c5_group[1][40]$_DFF_P_/D                 4      286.9     35.9      LVT 4         
5 bank select to raw data                371.3      c4_index[8]$_DFF_P_/QN            c5_group[1][46]$_DFF_P_/D                 4      286.1     36.7      LVT 4         
5 bank select to raw data                372.0      c4_index[8]$_DFF_P_/QN            c5_group[1][53]$_DFF_P_/D                 4      285.1     37.1      LVT 4         
5 bank select to syndromes               176.5      c4_index[8]$_DFF_P_/QN            c5_syndrome[1][1]$_DFF_P_/D               9      488.8     37.2      LVT 9         
5 bank select to syndromes               176.7      c4_index[8]$_DFF_P_/QN            c5_syndrome[1][4]$_DFF_P_/D               9      495.5     36.4      LVT 9         
5 bank select to syndromes               177.0      c4_index[8]$_DFF_P_/QN            c5_syndrome[1][5]$_DFF_P_/D               9      494.1     37.3      LVT 9         
5 bank select to syndromes               178.2      c4_index[8]$_DFF_P_/QN            c5_syndrome[1][0]$_DFF_P_/D               9      494.4     36.0      LVT 9         
5 bank select to syndromes               178.7      c4_index[8]$_DFF_P_/QN            c5_syndrome[1][3]$_DFF_P_/D               9      493.3     36.2      LVT 9         
5 other                                  640.3      c4_read$_SDFF_PN0_/QN             u_icg_c5_data.u_cell/ENA                  1      42.2      2.2       LVT 1         
5 state read                             53.3       c4_index[1]$_DFF_P_/QN            c5_age[1]$_SDFF_PN0_/D                    11     558.8     51.6      LVT 11        
5 state read                             62.1       c4_index[1]$_DFF_P_/QN            c5_age[0]$_SDFF_PN0_/D                    9      552.2     49.5      LVT 9         
5 state read                             72.2       c4_index[1]$_DFF_P_/QN            c5_entry_valid$_SDFF_PN0_/D               10     554.2     38.6      LVT 10        
5 state read                             357.3      c4_index[8]$_DFF_P_/QN            c5_index[8]$_DFF_P_/D                     4      291.4     37.9      LVT 4         
5 state read                             401.1      c4_index[3]$_DFF_P_/QN            c5_index[3]$_DFF_P_/D                     4      242.9     44.9      LVT 4         
5 state write                            60.0       c4_index[1]$_DFF_P_/QN            u_state.age[765]$_SDFFE_PN0P_/D           10     537.4     74.6      LVT 10        
5 state write                            60.0       c4_index[1]$_DFF_P_/QN            u_state.age[389]$_SDFFE_PN0P_/D           10     535.3     77.1      LVT 10        
5 state write                            60.5       c4_index[1]$_DFF_P_/QN            u_state.age[493]$_SDFFE_PN0P_/D           10     535.3     76.1      LVT 10        
5 state write                            60.5       c4_index[1]$_DFF_P_/QN            u_state.age[485]$_SDFFE_PN0P_/D           10     534.3     76.9      LVT 10        
5 state write                            60.6       c4_index[1]$_DFF_P_/QN            u_state.age[405]$_SDFFE_PN0P_/D           10     534.8     77.1      LVT 10        
6 correction and compare to hit          64.0       c5_syndrome[4][3]$_DFF_P_/QN      c6_hit$_SDFF_PN0_/D                       11     573.5     32.7      LVT 10, SLVT 1
6 correction to flags                    108.5      c5_syndrome[4][5]$_DFF_P_/QN      c6_uncorrectable$_SDFF_PN0_/D             12     537.1     21.7      LVT 12        
6 correction to flags                    115.1      c5_syndrome[4][5]$_DFF_P_/QN      c6_corrected$_SDFF_PN0_/D                 12     533.6     18.5      LVT 12        
6 other                                  348.5      c5_syndrome[4][5]$_DFF_P_/QN      c6_mask[0]$_DFF_P_/D                      6      326.7     5.1       LVT 6         
6 other                                  422.7      c5_syndrome[4][3]$_DFF_P_/QN      c6_mask[4]$_DFF_P_/D                      5      250.8     7.4       LVT 5         
6 other                                  425.5      c5_syndrome[4][0]$_DFF_P_/QN      c6_mask[5]$_DFF_P_/D                      5      253.6     6.4       LVT 5         
6 other                                  429.5      c5_syndrome[5][5]$_DFF_P_/QN      c6_mask[56]$_DFF_P_/D                     5      203.5     6.2       LVT 5         
6 other                                  430.6      c5_syndrome[5][5]$_DFF_P_/QN      c6_mask[54]$_DFF_P_/D                     5      203.9     5.8       LVT 5         
7 output registers                       415.7      c6_hit$_SDFF_PN0_/QN              rsp_mask[60]$_SDFF_PN0_/D                 3      207.0     40.9      LVT 3         
7 output registers                       421.0      c6_hit$_SDFF_PN0_/QN              rsp_mask[63]$_SDFF_PN0_/D                 3      202.6     40.8      LVT 3         
7 output registers                       421.7      c6_hit$_SDFF_PN0_/QN              rsp_mask[56]$_SDFF_PN0_/D                 3      202.6     40.0      LVT 3         
7 output registers                       422.5      c6_hit$_SDFF_PN0_/QN              rsp_mask[54]$_SDFF_PN0_/D                 3      201.0     40.8      LVT 3         
7 output registers                       422.7      c6_hit$_SDFF_PN0_/QN              rsp_mask[61]$_SDFF_PN0_/D                 3      200.9     40.7      LVT 3         
7 state update                           201.3      c6_index[6]$_DFF_P_/QN            u_state.g_group[2].valid_q[11]$_DFF_P_/D  9      434.3     9.7       LVT 9         
7 state update                           201.8      c6_index[6]$_DFF_P_/QN            u_state.g_group[2].valid_q[13]$_DFF_P_/D  9      434.1     9.6       LVT 9         
7 state update                           201.9      c6_index[6]$_DFF_P_/QN            u_state.g_group[2].valid_q[5]$_DFF_P_/D   9      434.0     9.6       LVT 9         
7 state update                           202.3      c6_index[6]$_DFF_P_/QN            u_state.g_group[2].valid_q[8]$_DFF_P_/D   9      433.5     9.7       LVT 9         
7 state update                           202.3      c6_index[6]$_DFF_P_/QN            u_state.g_group[2].valid_q[0]$_DFF_P_/D   9      433.9     9.0       LVT 9         
8 output register to pin                 120.6      rsp_mask[58]$_SDFF_PN0_/QN        rsp_mask[58]                              2      105.1     6.0       LVT 2         
8 output register to pin                 121.7      rsp_mask[57]$_SDFF_PN0_/QN        rsp_mask[57]                              2      101.3     5.5       LVT 2         
8 output register to pin                 124.0      rsp_mask[56]$_SDFF_PN0_/QN        rsp_mask[56]                              2      99.5      4.6       LVT 2         
8 output register to pin                 127.1      rsp_mask[50]$_SDFF_PN0_/QN        rsp_mask[50]                              2      101.6     5.4       LVT 2         
8 output register to pin                 127.6      rsp_mask[46]$_SDFF_PN0_/QN        rsp_mask[46]                              2      97.9      4.6       LVT 2         
reset register to the flops              445.1      c3_rst_n$_DFF_P_/QN               rsp_hit$_SDFF_PN0_/D                      4      236.6     25.1      LVT 4         
reset register to the flops              474.8      c3_rst_n$_DFF_P_/QN               rsp_corrected$_SDFF_PN0_/D                4      223.2     12.3      LVT 4         
reset register to the flops              480.9      c3_rst_n$_DFF_P_/QN               rsp_age[1]$_SDFF_PN0_/D                   4      219.0     11.9      LVT 4         
reset register to the flops              481.0      c3_rst_n$_DFF_P_/QN               rsp_age[0]$_SDFF_PN0_/D                   4      219.2     11.6      LVT 4         
reset register to the flops              481.8      c3_rst_n$_DFF_P_/QN               c6_age[1]$_SDFF_PN0_/D                    4      218.1     11.8      LVT 4         
scan data into SI pins                   234.3      scan_in[0]                        c3_key[0]$_DFF_P_/SI                      1      34.9      0.0       LVT 1         
scan data into SI pins                   248.3      scan_in[7]                        u_state.age[205]$_SDFFE_PN0P_/SI          1      24.1      0.0       LVT 1         
scan data into SI pins                   254.1      scan_in[6]                        u_state.age[445]$_SDFFE_PN0P_/SI          1      19.5      0.0       LVT 1         
scan data into SI pins                   260.5      scan_in[1]                        u_state.age[644]$_SDFFE_PN0P_/SI          1      13.4      0.0       LVT 1         
scan data into SI pins                   265.7      scan_in[5]                        u_state.age[543]$_SDFFE_PN0P_/SI          1      8.3       0.0       LVT 1         
scan_out in func                         112.4      c3_mask[54]$_DFF_P_/QN            scan_out[7]                               1      76.4      0.2       LVT 1         
scan_out in func                         177.0      u_state.age[447]$_SDFFE_PN0P_/QN  scan_out[6]                               1      56.4      0.1       LVT 1         
scan_out in func                         184.2      u_state.age[342]$_SDFFE_PN0P_/QN  scan_out[0]                               1      50.9      0.1       LVT 1         
scan_out in func                         187.1      u_state.age[250]$_SDFFE_PN0P_/QN  scan_out[5]                               1      47.2      0.1       LVT 1         
scan_out in func                         187.9      u_state.age[453]$_SDFFE_PN0P_/QN  scan_out[1]                               1      42.7      0.1       LVT 1         
=======================================  =========  ================================  ========================================  =====  ========  ========  ==============
