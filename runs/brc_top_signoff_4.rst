brc_top whole sign-off run 4
============================

``signoff run signoff/brc_top.toml --record -j 11`` on the eco database of
brc_top_route_3, at commit 72c1d97 (bench with the ecc run's exact counts),
after the partition's run brc_way_signoff_4 had passed. It took 2,509 s, most
of it in DRC (519 of 2,592 windows).

Verdict::

  SIGNOFF FAIL brc_top (not signed off): 20 passed; failed: equiv, rtl, structure, power, ir, electrical, levels; open: slack, clocks

Six of the seven failed items fail only on their pending rows, which run 3's
tie-cell defect had opened and which nothing fails under any more. Those rows
are removed. The real misses are electrical, slack and clocks.

==========================  ==========================================  ==========================================
item                        brc_top_signoff_3                           brc_top_signoff_4
==========================  ==========================================  ==========================================
structure                   u_issue/_1978_.B undriven (tie cell)        pass
equiv                       85 registers differ (tie cells)             pass, 6,823 registers and 3,184 macro
                                                                        inputs
rtl                         376 registers differ                        pass, 6,888 registers
power                       workload fails on the final netlist          359.2 mW at TT (each way 42.18 mW)
ir VDD / VSS                not judged                                  1.30% / 1.28% (limit 2%)
levels                      partition run hashed old RTL                pass (brc_way_signoff_4)
mutants, all / control      26 of 30 / 12 of 20                         30 of 30 / 20 of 20
coverage, lines/branches    98.4 / 95.9%                                98.4 / 95.9%
setup func SS               +13.9 ps                                    +27.6 ps
hold func FF                -19.5 ps, 31 endpoints                      -0.8 ps, 1 endpoint
hold func TT                -8.7 ps, 3 endpoints                        +6.4 ps
hold shift FF               -19.5 ps, 40 endpoints                      -11.5 ps, 14 endpoints
port-register skew SS       38.8 ps                                     48.3 ps (86 of 672 over 47.6)
port-register skew TT/FF    34.9 / 33.1 ps                              36.8 / 29.7 ps
clock slew TT               70.5 ps, 6 pins                             74.8 ps, 8 pins
data slew SS                pass                                        393 ps on u_issue/_1620_/A2 (2 pins)
DRC, LVS, gatesim, routing  pass                                        pass
==========================  ==========================================  ==========================================

Diagnosis of what is left
-------------------------

- Shift hold: the 14 misses run from issue registers into the SI pins of the
  register file's counters, which sit behind clock gates. With scan_en at 1
  those gates' SE is held open, and OpenSTA passes no edge through an ICG whose
  ENA or SE is held, so the flow never timed these paths in shift (its own
  shift report reads +12.1 ps at FF) while sign-off does.
- Port-register skew at SS: the extracted tree ran 39 ps faster than its
  global routes (register mean 629.4 against 668.0 ps), while the ingress gate
  stayed where the balance step put it, 30 ps ahead of the mean. The ingress
  registers now lead by 48.3 ps, 0.7 ps over the limit.
- Clock slew: the eight pins are the leaf behind the issue write gate, which
  read 105.2 ps at SS on the global routes with a BUFx16f already driving it
  (brc_top_route_3). It needs a split leaf or a repeater.
- Data slew: two pins in u_issue over 320 ps; the flow's repair left two slew
  violations at SS that it read on its global routes.
- Func hold at FF: one path, -0.8 ps (brc_top_route_3).

Each of these needs a buffer in the routed database, so they wait for the next
layout run, with the flow changes listed in the README's open items.

Flat timing
-----------

``make flat-timing`` on this run's and brc_way_signoff_4's netlists and
parasitics (partitions by their instance paths):

=============  =================  =================  ===========================
mode, corner   setup WNS          hold WNS           across the boundary
=============  =================  =================  ===========================
func, SS       +11.3 ps           +9.6 ps            setup +30.8, hold +9.6 ps
func, FF       +267.3 ps          -10.7 ps           setup +295.9, hold +9.9 ps
shift, SS      +4,265 ps          +24.1 ps           hold +98.1 ps
shift, FF      +4,534.5 ps        +6.8 ps            hold +26.8 ps
=============  =================  =================  ===========================

The worst boundary paths are the issue stage's mask into the ways' cycle 3
mask registers for setup, and the ways' response masks into
``u_merge/g_collect[6].mask_q`` for hold::

  Startpoint: u_way6/rsp_mask[29]$_SDFF_PN0_   338.60  clock network delay (propagated)
  Endpoint: u_merge/g_collect[6].mask_q[29]$_DFF_P_   408.19  clock network delay (propagated)
                                  9.87   slack (MET)

The func hold miss at FF is on the inputs ``ft_rsp_fbm`` into the resolver,
whose input reference reads 337.3 ps in the flat netlist, where the top's
sign-off reads a register mean of 379.4 ps and passes these paths. We take the
difference to come from the partitions' registers entering the mean in the
flat netlist; that has not been confirmed.

The own checks on this database: scan shift passes all 9 chains (30,979
stages), SLVT share 0.66%, rule counts clock trunk 1,263, padding 0 and M7
reserve 0 (the trunk rule fails). The IR-drop sum of the two levels could
not read this run, whose ir item carries the stale pending row, so the power
and ir items were run again alone (``signoff run signoff/brc_top.toml --only
lock,design,power,ir``, same database, pending rows corrected): VDD 1.30% and
VSS 1.28% again, and ``make check-targets-top`` on that run gives VDD 0.45% +
1.30% = 1.75% and VSS 0.50% + 1.28% = 1.78% against 3%.
