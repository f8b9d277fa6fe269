brc_top sign-off run 3
======================

Whole ``signoff run signoff/brc_top.toml --record -j 12`` on the eco variant of
brc_top_route_2 (commit 4853a26 for the flow that built it, 8c27ef1 for the
bench), about 55 minutes. Verdict: SIGNOFF FAIL, 19 checks passed.

=====================  ==============================================  ==========================================
check                  result                                          cause
=====================  ==============================================  ==========================================
structure              u_issue/_1978_.B undriven                       tie cell removed by the edge-strip step
equiv registers        85 registers differ from the synthesised        the same two tie cells
                       netlist
rtl registers, macros  376 registers and 8 partition inputs            the same, not traced further
                       (u_way*/req_op[1]) differ from the RTL
power, ir              the workload fails on the final netlist         the same; IR drop was not judged
                       (key 29 missed but must hit, cycle 606)
slack hold FF / TT     -19.5 ps (31) / -8.7 ps (3) in func,            u_miss/return_key leaf clocked 83 ps after
                       -19.5 ps (40) at FF in shift                    the delay stage at FF
clocks slew TT         70.5 ps on 6 pins against 60 ps                 u_issue/req_inj_word leaf
mutants control        12 of 20 against 14 (all: 26 of 30, passes)     entries the table run does not reach
electrical             nothing fails under its pending row             the row was removed afterwards
levels                 the partition's run hashed rtl/brc_top.sv       the lockup latches changed that file
=====================  ==============================================  ==========================================

What now passes that failed in run 2:

======================================  ======================  ==========================
item                                    run 2                   run 3
======================================  ======================  ==========================
port-register skew at SS / TT / FF      118 / 107 / 100 ps      38.8 / 34.9 / 33.1 ps
slew at SS                              11 pins, 388 ps         0 pins, worst 300 ps
port buffers                            scan_in[8] unbuffered   pass
equiv macros (partition scan inputs)    64 differ               pass
hold at SS, func                        -11.2 ps (7)            +4.3 ps
hold at FF, shift                       -10.3 ps (24 SI pins)   -19.5 ps (40, one leaf)
setup at SS                             +9.1 ps                 +13.9 ps
DRC, LVS                                pass                    pass
======================================  ======================  ==========================

The sign-off's lines for the clock items:

::

  port_skew/func/SS/clk pass 0.038848 ns (at most 0.0476), u_egress/res_hit$_SDFF_PP0_/CLK at 0.691, mean 0.6522; 0 of 672 port registers over
  slew/func/TT fail 70.483 ps (at most 60), u_issue/req_inj_word[0]$_DFF_P_/CLK; 6 of 6823 pins over

The structure, equivalence, power and IR items all go back to the two tie
cells that the edge-strip step of the floorplan removed (record
brc_top_route_2). That step is fixed in b5a6dc1, and the top is rebuilt from
its floorplan. The partition's whole run must be repeated for the levels
item, because it recorded the top's RTL among its inputs; the partition's
layout and views are unchanged. Figures: cell area 6,061.1 um2, wire length
984,946 um, 26,380 timed endpoints, 20 exceptions, synthesised cells 27,663.
