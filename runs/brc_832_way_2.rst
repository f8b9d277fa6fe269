832 ps partition 2
==================

The second 832 ps build of `brc_way` (brc_way_place_4, brc_way_route_7), at
8 threads in a trial folder, with main's flow of 4ec27f2. It differs from the
first (brc_way_route_6, runs/brc_832_census_1.rst) in one setting: the stages
before the tree give the SRAM clock pins no lateness, since the first run's
tree built about 0 ps at SS against the 20 ps that its placement had
modeled. The Vt plan therefore works on the placed timing that the census
reads.

Placement
---------

::

  [INFO FLW-0962] Vt plan: setup at slow -21.3 to 51.5 ps, 88 of 22561 cells SLVT (0.4%)

Worst path per cycle, func at SS, ideal clocks, no SRAM lateness (full
table runs/census/brc_way_place_4.rst):

   =======================================  =========  =============================  ========================================  =====  ========  ========  ==============
   cycle                                    slack, ps  startpoint                     endpoint                                  cells  cell, ps  wire, ps  Vt            
   =======================================  =========  =============================  ========================================  =====  ========  ========  ==============
   3 pin to input register                  200.6      req_key[3]                     c3_key[3]$_DFF_P_/D                       1      47.8      12.8      LVT 1         
   4 hash and encode to SRAM enables, data  57.6       c3_key[245]$_DFF_P_/QN         u_bank1_pos0.u_ram/ce_in                  14     541.0     48.6      SLVT 2, LVT 12
   4 hash to SRAM address                   51.5       c3_seed[19]$_DFF_P_/QN         u_bank1_pos2.u_ram/addr_in[5]             13     550.8     79.7      LVT 12, SLVT 1
   4 hash to index register                 155.9      c3_key[111]$_DFF_P_/QN         c4_index[3]$_DFF_P_/D                     11     500.3     10.9      LVT 10, SLVT 1
   4 other                                  537.0      c3_key[90]$_DFF_P_/QN          c4_key[90]$_DFF_P_/D                      2      105.3     8.2       LVT 2         
   5 SRAM read, from the SRAMs              246.5      u_bank0_pos2.u_ram/rd_out[39]  c5_syndrome[4][3]$_DFF_P_/D               7      285.8     1.9       LVT 7         
   5 bank select to raw data                329.0      c4_index[8]$_DFF_P_/QN         c5_group[2][24]$_DFF_P_/D                 5      308.6     53.6      LVT 5         
   5 bank select to syndromes               136.7      c4_index[8]$_DFF_P_/QN         c5_syndrome[2][4]$_DFF_P_/D               10     511.8     58.9      LVT 10        
   5 other                                  639.2      c4_read$_SDFF_PN0_/QN          u_icg_c5_data.u_cell/ENA                  1      44.0      2.7       LVT 1         
   5 state read                             59.4       c4_index[1]$_DFF_P_/QN         c5_age[1]$_SDFF_PN0_/D                    11     553.2     68.0      LVT 11        
   5 state write                            88.5       c4_index[8]$_DFF_P_/QN         u_state.age[1023]$_SDFFE_PN0P_/D          11     556.1     54.0      LVT 11        
   6 correction and compare to hit          67.4       c5_syndrome[4][3]$_DFF_P_/QN   c6_hit$_SDFF_PN0_/D                       12     558.1     44.0      LVT 12        
   6 correction to flags                    123.0      c5_syndrome[0][7]$_DFF_P_/QN   c6_corrected$_SDFF_PN0_/D                 12     568.1     22.1      LVT 12        
   6 other                                  400.7      c5_syndrome[4][5]$_DFF_P_/QN   c6_mask[0]$_DFF_P_/D                      5      284.8     8.0       LVT 5         
   7 output registers                       408.1      c6_hit$_SDFF_PN0_/QN           rsp_mask[57]$_SDFF_PN0_/D                 3      208.9     41.4      LVT 3         
   7 state update                           189.0      c6_index[3]$_DFF_P_/QN         u_state.g_group[4].valid_q[14]$_DFF_P_/D  11     483.8     12.2      LVT 11        
   8 output register to pin                 123.1      rsp_mask[55]$_SDFF_PN0_/QN     rsp_mask[55]                              2      102.3     5.6       LVT 2         
   reset register to the flops              339.8      c3_rst_n$_DFF_P_/QN            c4_write$_SDFF_PN0_/D                     6      337.6     27.3      LVT 6         
   scan data into SI pins                   234.9      scan_in[0]                     c3_key[25]$_DFF_P_/SI                     1      34.5      0.0       LVT 1         
   scan_out in func                         107.4      c3_mask[52]$_DFF_P_/QN         scan_out[7]                               1      77.4      0.2       LVT 1         
   =======================================  =========  =============================  ========================================  =====  ========  ========  ==============

The census reads +51.5 ps, so the partition passes the +35 ps routing gate
on the figure that the gate names.

Tree and global route
---------------------

::

  before repair: slow register mean 315.3 ps, SRAM clock advance -25.4 to -17.5 ps
  before repair: fast register mean 182.6 ps, SRAM clock advance -23.6 to -16.1 ps
  before repair: SRAM input hold at fast -18.7 ps, at slow 36.2 ps
  after repair: address setup at slow 26.6 ps, SRAM read setup at slow 196.5 ps
  after repair: func setup at slow wns 21.7 tns 0.0 ps, hold wns at fast 15.0, at slow 29.9 ps
  global route: func setup at slow wns 10.7 tns 0.0 ps, hold wns at fast 14.0, at slow 32.0 ps

This time the tap choice reached the target of -18 ps at FF: the SRAMs were
clocked 16 to 24 ps late at FF and 17 to 25 ps late at SS. That is the price
of the lever at FF: the SRAM inputs had -18.7 ps of hold before repair, and
the tree's hold repair put a hold buffer on 11 of the 828 SRAM inputs
(brc_way_route_6, with the SRAMs aligned: 4; release 1.1, with the SRAMs
21 to 29 ps early at FF: none), among 3,701 hold buffers in the partition
(3,487 and 3,593). Setup after the tree on the global routes is +10.7 ps.

Routed, extracted
-----------------

::

  func setup at slow: wns -17.4 ps, tns -17.4 ps, 1 failing endpoints      (final)
  func SRAM paths: address setup at slow 8.3 ps, read setup at slow 221.8 ps, input hold at fast 23.5 ps
  after repair: func setup at slow wns 11.4 tns 0.0 ps, 0 failing endpoints   (eco, 3 Vt swaps)
  func hold at fast: wns 10.1 ps

The one failing endpoint before the eco was cycle 6's compare into
`c6_hit`, through x1 cells driving 14 to 16 fF of routed wire. Routing again
moved the SRAM clock earlier than the tree's estimate: 4.5 to 8.2 ps early at
SS and -2.2 to +1.5 ps at FF, about 25 ps from where the tree left it, as in
brc_way_route_6 (-4 to +4 ps on the tree, 14 to 17 ps early routed). The tree
stage's estimate of the SRAM branch is the next thing to correct: a target
that allowed for the routed branch would keep the address path's gain.

Worst path per cycle after the eco, extracted (full table
runs/census/brc_way_route_7.rst):

   =======================================  =========  =============================  ====================================  =====  ========  ========  ==============
   cycle                                    slack, ps  startpoint                     endpoint                              cells  cell, ps  wire, ps  Vt            
   =======================================  =========  =============================  ====================================  =====  ========  ========  ==============
   3 pin to input register                  40.7       req_valid                      u_icg_write.u_cell/ENA                2      70.0      6.8       SLVT 1, LVT 1 
   4 hash and encode to SRAM enables, data  44.1       c3_seed[24]$_DFF_P_/QN         u_bank0_pos2.u_ram/ce_in              13     506.2     86.5      LVT 9, SLVT 4 
   4 hash to SRAM address                   11.4       c3_key[140]$_DFF_P_/QN         u_bank1_pos2.u_ram/addr_in[5]         12     551.0     51.2      LVT 10, SLVT 2
   4 hash to index register                 92.4       c3_seed[24]$_DFF_P_/QN         c4_index[7]$_DFF_P_/D                 13     497.6     69.0      LVT 12, SLVT 1
   4 other                                  358.6      c3_op[1]$_DFF_P_/QN            u_icg_c4_key.u_cell/ENA               2      105.6     9.9       LVT 2         
   5 SRAM read, from the SRAMs              221.8      u_bank0_pos2.u_ram/rd_out[39]  c5_syndrome[4][3]$_DFF_P_/D           7      288.5     3.3       LVT 7         
   5 bank select to raw data                239.7      c4_index[8]$_DFF_P_/QN         c5_group[2][36]$_DFF_P_/D             5      292.2     92.8      LVT 5         
   5 bank select to syndromes               42.9       c4_index[8]$_DFF_P_/QN         c5_syndrome[2][2]$_DFF_P_/D           10     507.7     92.2      LVT 10        
   5 other                                  397.9      c4_read$_SDFF_PN0_/QN          u_icg_c5_data.u_cell/ENA              1      62.7      9.2       LVT 1         
   5 state read                             33.7       c4_index[2]$_DFF_P_/QN         c5_age[0]$_SDFF_PN0_/D                10     575.8     103.4     LVT 10        
   5 state write                            33.2       c4_index[8]$_DFF_P_/QN         u_state.g_group[15].u_icg.u_cell/ENA  7      449.3     69.8      LVT 7         
   6 correction and compare to hit          14.9       c5_syndrome[4][0]$_DFF_P_/QN   c6_hit$_SDFF_PN0_/D                   10     591.4     42.2      LVT 9, SLVT 1 
   6 correction to flags                    73.1       c5_syndrome[0][7]$_DFF_P_/QN   c6_uncorrectable$_SDFF_PN0_/D         14     571.6     21.3      LVT 14        
   6 other                                  349.4      c5_syndrome[4][0]$_DFF_P_/QN   c6_mask[5]$_DFF_P_/D                  5      264.6     5.8       LVT 5         
   7 output registers                       326.5      c6_hit$_SDFF_PN0_/QN           rsp_mask[44]$_SDFF_PN0_/D             5      243.1     73.7      LVT 5         
   7 state update                           73.5       c6_index[3]$_DFF_P_/QN         u_state.g_group[21].u_icg.u_cell/ENA  9      441.7     17.1      LVT 9         
   8 output register to pin                 127.7      rsp_mask[62]$_SDFF_PN0_/QN     rsp_mask[62]                          2      99.5      6.4       LVT 2         
   reset register to the flops              284.8      c3_rst_n$_DFF_P_/QN            c4_write$_SDFF_PN0_/D                 6      321.6     87.0      LVT 6         
   scan data into SI pins                   105.6      scan_in[3]                     rsp_age[0]$_SDFF_PN0_/SI              7      150.7     0.5       LVT 7         
   scan_out in func                         104.9      c3_mask[52]$_DFF_P_/QN         scan_out[7]                           1      83.5      1.2       LVT 1         
   =======================================  =========  =============================  ====================================  =====  ========  ========  ==============

===========================================  ===============  ===============
figure                                       brc_way_route_6  brc_way_route_7
===========================================  ===============  ===============
placed census, func                          +31.7 ps         +51.5 ps
SLVT cells after the Vt plan                 47               88
SRAM advance at FF after the tree            -8 to -1 ps      -24 to -16 ps
SRAM input hold at FF before repair          +1.5 ps          -18.7 ps
setup on the global routes                   +6.6 ps          +10.7 ps
setup extracted, before / after the eco      +7.2 / +10.9 ps  -17.4 / +11.4 ps
hold at FF after the eco                     +10.3 ps         +10.1 ps
SRAM advance at SS, routed                   14.0 to 16.9 ps  4.5 to 8.2 ps
cells, SLVT cells                            26,839, 413      27,093, 343
clock trunk, padding, M7 rule counts         0, 0, 0          0, 0, 0
scan shift, scan exceptions                  pass             pass
===========================================  ===============  ===============

Sign-off
--------

Both variants of the sign-off configuration ran on these databases, 3 jobs
each, side by side::

  SIGNOFF PASS brc_way-832: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS brc_way-952: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=======================================  ==================  ==================
figure                                   brc_way_signoff_19  brc_way_signoff_20
                                         (832 ps)            (952 ps)
=======================================  ==================  ==================
setup at SS / hold at FF                 +11.4 / +10.1 ps    +88.7 / +10.1 ps
port-register skew                       24.6 ps (41.6)      24.6 ps (47.6)
clock slew at TT                         33.8 ps             33.8 ps
static IR drop                           0.38%               0.33%
power at TT, leakage                     45.5 mW, 0.82 mW    42.3 mW, 0.82 mW
mutants, coverage                        29/30, 19/20;       29/30, 19/20;
                                         100 / 92.3%         100 / 92.3%
bench time                               44.3 s              42.5 s
=======================================  ==================  ==================

On one database the power differs with the clock alone (release 1.1's
partition read 42.2 mW at 952 ps). Leakage equals release 1.1's (0.81 mW)
within 1%, because SLVT stays at 1.3% of the cells. The equivalence check
passes with the report and notes of release run 3. `lock` reads N/A because
the trial folder has no lock folder beside it. `record` wrote the figures of
each variant; they stand in runs/signoff.csv in place of brc_way_signoff_17
and 18's.

Not done or not checked
-----------------------

- brc_way_route_7 is a trial build of main's partition flow, not a clean
  `make signoff`; a clean run must repeat it.
- The top's second 832 ps build uses this partition's views
  (brc_top_route_13, runs/brc_832_top_1.rst); it is not routed.
