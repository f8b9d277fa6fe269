Springwood-BRC integration notes
================================

Springwood-BRC is delivered to the chip as one hard block, `brc_top`, of 720 by
360 um, long west to east. It contains eight hardened `brc_way` partitions with
48 `fakeram_256x128` SRAMs in all. Signals use M1 to M7, and M8 and M9 carry
power only. The chip places one copy per pipe, 16 in all. The behaviour at every
port and register is given in the interface note (doc/interface.rst).

Main builds the 1.05 GHz grade (`clk` at 952 ps). Its RTL differs from release
1.1's in the way merge and the link resolver, with the same outline, pins and
port budgets. Every figure in these notes is release 1.1's (release run 3 at
1a24113) unless a figure names a later run.

Edges and pins
--------------

The lookup enters on the west edge, the result and the forwarding-table link
leave on the east edge, and APB, clocks, resets and test sit on the south edge at
the centre channel. West and east pins lie within the height of the spine that
runs between the two rows of partitions. Exact positions are in the LEF.

==============  ==========  ========================================  ====  ====  ===========
interface       edge        ports                                     in    out   budget
==============  ==========  ========================================  ====  ====  ===========
lookup          west        `lkup_valid`, `lkup_bitstring[255:0]`,    289         380 ps in
                            `lkup_si[7:0]`, `lkup_sd[7:0]`,
                            `lkup_handle[15:0]`
result          east        `res_valid`, `res_hit`,                         82    430 ps out
                            `res_nbr_mask[63:0]`, `res_handle[15:0]`
table request   east        `ft_req_valid`, `ft_req_sd[7:0]`,         1     29    475 ps
                            `ft_req_si[7:0]`, `ft_req_bit[7:0]`,
                            `ft_req_tag[3:0]` out, `ft_req_ready` in
table response  east        `ft_rsp_valid`, `ft_rsp_fbm[255:0]`,      268   1     475 ps
                            `ft_rsp_nbr[5:0]`, `ft_rsp_nbr_valid`,
                            `ft_rsp_tag[3:0]` in, `ft_rsp_ready` out
APB             south       `apb_psel`, `apb_penable`, `apb_pwrite`,  47    34    4 ns
                            `apb_paddr[11:0]`, `apb_pwdata[31:0]`
                            in, `apb_prdata[31:0]`, `apb_pready`,
                            `apb_pslverr` out
clocks, resets  south       `clk`, `rst_n`, `pclk`, `presetn`         4
test            south       `scan_en`, `test_mode`, `scan_in[8:0]`,   11    9     shift mode
                            `scan_out[8:0]`
==============  ==========  ========================================  ====  ====  ===========

Every `lkup_`, `res_` and `ft_` port is registered next to its pin inside the
block, so the chip owns the rest of the cycle on each of them.

The pins stand as follows in release 1.1 (brc_top_route_11 of release run 3,
read from its hand-off LEF). West
and east pins are 0.084 um deep, south pins 0.038 um (M3) or 0.084 um (M5).
Spans are from the block's south-west corner.

================  =====  ======  =====================  ==============================
interface         edge   layer   span, um               order along the edge
================  =====  ======  =====================  ==============================
lookup            west   M4      y 134.688 to 225.336   `lkup_valid`, `lkup_bitstring`,
                                                        `lkup_si`, `lkup_sd`,
                                                        `lkup_handle`, south to north
table response    east   M4      y 134.640 to 198.648   `ft_rsp_valid`, `ft_rsp_ready`,
                                                        `ft_rsp_fbm`, `ft_rsp_nbr`,
                                                        `ft_rsp_nbr_valid`, `ft_rsp_tag`
table request     east   M4      y 198.864 to 205.800   `ft_req_valid`, `ft_req_ready`,
                                                        `ft_req_sd`, `ft_req_si`,
                                                        `ft_req_bit`, `ft_req_tag`
result            east   M4      y 206.016 to 225.384   `res_valid`, `res_hit`,
                                                        `res_nbr_mask`, `res_handle`
APB in            south  M3, M5  x 356.040 to 359.694   `apb_paddr`, `apb_psel`,
                                                        `apb_penable`, `apb_pwrite`,
                                                        `apb_pwdata`
clocks, resets    south  M3, M5  x 359.760 to 360.126   `presetn`, `pclk`, `clk`
                                                        (x 360.000), `rst_n`
test              south  M3, M5  x 360.192 to 361.566   `scan_en`, `test_mode`,
                                                        `scan_in`, `scan_out`
APB out           south  M3, M5  x 361.584 to 363.978   `apb_pready`, `apb_pslverr`,
                                                        `apb_prdata`
supply            top    M9      whole die              VDD and VSS straps, 70 each
================  =====  ======  =====================  ==============================

Each partition's abstract (brc_way, 170.532 by 128.52 um) has every signal pin
on M5 along one edge, which faces the spine, and its supply pins as 24 VDD and
24 VSS M6 straps across its full width. The south row is mirrored, so that its
pin edge faces the spine too.

Clocks and the budgets' reference
---------------------------------

=======  ========  ==================================================
clock    period    notes
=======  ========  ==================================================
`clk`    952 ps    core, mode `func` (1.05 GHz)
`pclk`   10 ns     APB, asynchronous to `clk`
both     10 ns     mode `shift`, with `scan_en` and `test_mode` high
=======  ========  ==================================================

The port budgets above count from the mean clock arrival at the block's
registers, not from the `clk` pin. The chip should clock the registers that
face these ports at the same mean arrival, or charge the difference to its own
side of the budget. The figures of release 1.1 (release run 3: brc_top_route_11,
signed off as brc_top_signoff_12) are below. Insertion delay, port offset and
slew are sign-off's; the register and partition pin arrivals are the flow's
final timing report on the same database and extraction.

===========================================  ========  ========  ========
figure, from the `clk` pin                   SS        TT        FF
===========================================  ========  ========  ========
insertion delay (mean register arrival)      685.6 ps  516.3 ps  419.3 ps
register arrivals, earliest to latest        609.1 to            351.5 to
                                             782.5 ps            445.2 ps
register skew                                173.4 ps            93.7 ps
partitions' `clk` pins                       325.4 to            208.7 to
                                             364.1 ps            231.0 ps
port registers' largest offset from the      23.7 ps   23.5 ps   24.2 ps
mean (sign-off window 47.6 ps)
clock slew at the clock pins                           51.8 ps
===========================================  ========  ========  ========

Inside a partition the mean register arrival is 304.4 ps at SS, 223.9 ps at
TT and 177.8 ps at FF from its own `clk` pin (brc_way_signoff_16), with a
register skew of 56.8 ps and port registers within 37.2 ps of the mean at SS. The top's register skew comes
from the eight collect branches, which arrive late. It is not a port figure,
since the port registers stay inside the window.

Inputs carry a minimum delay of 0 from the same reference. The chip must
therefore hold each input until the block's mean clock arrival. A chip register
clocked at that reference does this through its own clock-to-output delay. The
block covers the 5% derates on its own latency with hold buffers behind its ~560
`clk` inputs, and its input registers are clocked about 30 ps ahead of the mean
to keep that chain short.

The Liberty view times each port from the `clk` pin and so includes the insertion
delay. The APB ports are timed on `pclk` and cross to the core inside the block.

Resets
------

`rst_n` (core) and `presetn` (APB) are active low and may be asserted
asynchronously, in either order. Both are synchronised inside the block.

- `rst_n` must be low for at least 64 `clk` cycles, with `pclk` running.
- `presetn` must be low for at least 4 `pclk` cycles.
- The first lookup accepted after `rst_n` rises is the one sampled at the fifth
  `clk` edge that sees `rst_n` high. Lookups before it get no result.
- After a core reset the block sends no link request for 128 cycles.
- After `presetn` rises, the APB slave takes its first transfer at the sixth
  `pclk` edge that samples `presetn` high (PE6 in the interface note).
- With `test_mode` high the synchronisers are bypassed and both resets act
  directly.

The outcome of a transfer caught by either reset is stated in the interface note.

Forwarding-table link partner
-----------------------------

The link partner's longest response time is 128 `clk` cycles, counted from the
edge that accepts a request to the edge that accepts its response. The partner
must answer every accepted request within that time, including requests made just
before a flush or a core reset. A request left unanswered after 128 cycles is
presented again under the next tag, and an answer later than that is dropped and
counted in FT_UNEXP (interface note, forwarding-table link).

- Both directions are valid/ready. A transfer happens at an edge where valid and
  ready are both high.
- Once `ft_req_valid` is high, it and the request fields stay unchanged until
  accepted. A core reset is the only exception and drops `ft_req_valid` within
  four cycles.
- One request is live at a time, and the block waits for its response. Requests
  from before a flush can still be unanswered beside it, at most one per tag. The
  block never reuses a tag that is still held, and a tag is held until its response
  is accepted or 128 cycles have passed.
- `ft_rsp_ready` is high whenever the core is out of reset. Responses whose tag
  the block does not wait for are accepted, dropped and counted.

Power
-----

The block has one supply pair, VDD and VSS, on an M8 and M9 mesh over the whole
die. Sign-off feeds the mesh from a model of the chip's bump map:

- bumps on a 50 um grid, VDD and VSS alternating in a checkerboard, so that
  neighbouring VDD and VSS bumps are 50 um apart,
- 16 by 16 um pads on M9, about 49 VDD and 49 VSS bumps over the die,
- the M9 straps pass under every pad.

The mesh and its joins to the layers below are:

=====  ==========  ========  ========  ========  ========================================
layer  direction   width     spacing   pitch     notes
=====  ==========  ========  ========  ========  ========================================
M9     vertical    1.6 um    3.52 um   10.24 um  offset 2.0 um; the block's supply pins
M8     horizontal  0.288 um  0.096 um  5.4 um    over every M6 strap of the spine and of
                                                 the partitions; M8 to M9 via arrays at
                                                 a cut pitch of 0.114 um
M7     none                                      single-cut VIA67 and VIA78 stacks from
                                                 each M6 strap to the M8 strap above it,
                                                 on every sixteenth M7 track, two tracks
                                                 from a reserved one
=====  ==========  ========  ========  ========  ========================================

The chip's own bump map replaces this model. Static IR drop is held to 2.0% of
the supply at the top and 1.0% in each partition, 3% together. At the typical
corner's 0.7 V these are 14 mV and 7 mV.

=========================  ===================  ==============================
item                       figure               state
=========================  ===================  ==============================
SRAM power                 3 mW each, 144 mW    assumed for IR analysis
                                                (estimate: typical-only model)
partition power            42.2 mW at TT        brc_way_signoff_16, the
                                                partition's own workload run
                                                (estimate: SRAM at 3 mW)
block power                359.5 mW at TT       brc_top_signoff_12, the
                                                sustained workload, with each
                                                partition charged 42.2 mW
top's own power            22.3 mW at TT        the same run, of which the
                                                clock tree 9.5 mW
IR drop, partition         7 mV limit           0.45% VDD, 0.49% VSS (3.4 mV),
                                                brc_way_signoff_16
IR drop, top               14 mV limit          1.30% VDD, 1.32% VSS (9.2 mV),
                                                brc_top_signoff_12
IR drop, both levels       3% limit             1.75% VDD, 1.81% VSS, release
                                                run 3's targets check
=========================  ===================  ==============================

Scan
----

Scan shifts with `clk` and `pclk` both at 10 ns and `scan_en` and `test_mode`
held high. `test_mode` also bypasses the reset synchronisers, so `rst_n` and
`presetn` act directly. Scan inputs are launched by the tester and outputs
strobed within windows that the scan shift simulation asserts: inputs and
`scan_en` change at least 9,520 ps before a `clk` edge and 50 ps after it, and
outputs are strobed 9,520 ps after the launching edge (6,000 ps on the `pclk`
chain). The scan flops have only an inverting output, so chains 0 to 4 invert
from input to output and chains 5 to 8 do not.

=======  ======================  ============  ================================
chain    ports                   stages        contents
=======  ======================  ============  ================================
0 to 4   `scan_in[k]`,           3,869 each    the top's segment k, then chain
         `scan_out[k]`                         k of `u_way0` to `u_way7`, with a
                                               DLLx1 lockup latch ahead of each
                                               partition (64 in all)
5 to 7   `scan_in[k]`,           3,860 each    the same
         `scan_out[k]`
8        `scan_in[8]`,           54            the `pclk` domain
         `scan_out[8]`
=======  ======================  ============  ================================

The figures are from the scan shift simulation of release run 3's netlists (9
chains, 30,979 stages; 8 chains and 3,029 stages in the partition). Synchroniser flops stay out of the chains. In function
the lockup latches hold 0, so the partitions' scan inputs never toggle.

Partition views at the top
--------------------------

The top is built and timed with each partition as a hard macro: the LEF
abstract for placement and routing, and the Liberty view of the corner for
timing. The views come from the partition's own routed and extracted
database, so its clock insertion (304.4 ps at SS to its registers) is inside
every arc from its `clk` pin. The top's tree balances the partitions' `clk`
pins against its own registers with that insertion in mind. The views time
the partition alone, without the top's derates and uncertainty, which the top
applies. Flat timing of both netlists with their SPEF checks the boundary
(`make flat-timing`). The partition keeps 10 ps of hold at FF on its own,
as a margin for flat timing, whose worst hold in release run 3 was +9.1 ps
at FF (shift; +10.1 ps in func), against the partition's +9.8 ps alone. Flat
setup at SS was +10.3 ps.

M7 reservation
--------------

One M7 track in four, over the whole outline, is kept empty for the chip's routing
across the pipe.

=================  ==================================================
item               figure
=================  ==================================================
direction          north-south (M7 is a vertical layer)
track grid         0.064 um pitch, first track at x = 0.016 um, 11,250
                   tracks
reserved tracks    track 0 and every fourth after it, at
                   x = 0.016 + 0.256 k um, 2,813 tracks
length             the full height of the die, 0 to 360 um
=================  ==================================================

No block wire, via landing, pin or power strap uses them, and the LEF's M7
obstruction leaves them open. In release run 3 the rule counter checked the
top's 207,200 M7 shapes against the 2,813 reserved tracks of 11,250 on
brc_top_route_11's final database and found 0 on them (m7_track_reserve 0,
with clock_trunk_layers 0 and cell_padding 0 at both levels). The block's own M7 use is the clock trunk in the centre channel and its north-south
routing between the reserved tracks.

Hand-off views
--------------

`make handoff` checks that both levels' stages are up to date (and builds any
that are not), writes their views and reads each view back in fresh sessions,
comparing the top's timing with its sign-off run (runs/handoff_readback_3.rst
for release 1.1). Every file below is generated into the build folder.

==========  ===============================================  ================================
view        path under build/                                contents
==========  ===============================================  ================================
GDS         brc_way/handoff/brc_way.gds,                     final layout. The kit has no
            brc_top/handoff/brc_top.gds                      SRAM layout, so each SRAM is a
                                                             placed reference to an empty
                                                             cell (6 in a partition, 48 at
                                                             the top), and the top's GDS
                                                             holds the partitions merged
LEF         brc_way/handoff/brc_way.lef,                     abstract with pins,
            brc_top/handoff/brc_top.lef                      obstructions and the open M7
                                                             tracks
Liberty     brc_way/handoff/brc_way_{slow,typical,fast}.lib  timing model per corner, each
            and the same for brc_top                         written in a session of its own
                                                             from brc_*_view.sdc, which has no
                                                             drivers, derates or uncertainty
netlist     brc_way/handoff/brc_way.v, brc_top/handoff/...   final Verilog netlist
SPEF        brc_way/handoff/brc_way_{slow,fast}.spef         extracted parasitics (one
            and the same for brc_top                         extraction rule set, so both
                                                             files hold the same extraction)
SDC         brc_way/handoff/brc_way.sdc, brc_way_shift.sdc   standalone constraints for
            and the same for brc_top                         `func` and `shift`, generated by
                                                             flow/handoff/write_sdc.tcl. The
                                                             port budgets are numbers added
                                                             to the clock reference of each
                                                             corner, so the Tcl variable
                                                             `corner` must be `slow` or
                                                             `fast` before the file is read
rules       brc_way/handoff/rules/, brc_top/handoff/rules/   the three rule counters, their
                                                             generator and rule files, and
                                                             counts.txt and violations.txt
                                                             taken on the final database
==========  ===============================================  ================================

The kit's clock gates carry a condition on their clock arc that makes OpenSTA
treat the gated clock as a constant while `scan_en` is held at 1. Shift-mode
timing of these views must therefore read the sequential Liberty with that
condition removed, as sign-off does. `make handoff` writes such copies to
build/handoff_check/liberty/.

None of these files is kept in the repository. They are built from the checkout
and the installed tools.
