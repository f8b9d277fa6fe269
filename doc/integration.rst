Springwood-BRC integration notes
================================

Springwood-BRC is delivered to the chip as one hard block, `brc_top`, of 720 by
360 um, long west to east. It contains eight hardened `brc_way` partitions with
48 `fakeram_256x128` SRAMs in all. Signals use M1 to M7, and M8 and M9 carry
power only. The chip places one copy per pipe, 16 in all. The behaviour at every
port and register is given in the interface note (doc/interface.rst).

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
registers, not from the `clk` pin. The block's insertion delay, from its `clk` pin
to that mean arrival, is 629 ps at SS and 379 ps at FF in run brc_top_route_3,
with the partitions' `clk` pins at 263 to 307 ps plus about 302 ps inside each
partition at SS. The chip should clock the registers that face these ports at
the same mean arrival, or charge the difference to its own side of the budget.
The block's port registers must stay within sign-off's port-skew window of the
mean; in brc_top_signoff_4 the ingress registers lead it by 48.3 ps at SS,
0.7 ps over the window.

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
- The block keeps one request outstanding and never reuses a tag that is still
  held. A tag is held until its response is accepted or 128 cycles have passed.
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

The chip's own bump map replaces this model. Static IR drop is held to 2.0% of
the supply at the top and 1.0% in each partition, 3% together. At the typical
corner's 0.7 V these are 14 mV and 7 mV.

=========================  ===================  ==============================
item                       figure               state
=========================  ===================  ==============================
SRAM power                 3 mW each, 144 mW    assumed for IR analysis
partition power            one partition's own  42.2 mW, brc_way_signoff_4
                           sign-off run         (estimate: SRAM at 3 mW)
block power                workload run         359.2 mW at TT, brc_top_signoff_4
IR drop, partition         7 mV limit           0.50% on VSS, brc_way_signoff_4
IR drop, top               14 mV limit          1.30% on VDD (9.1 mV),
                                                brc_top_signoff_4
=========================  ===================  ==============================

At the top, sign-off charges each partition with the power of its own whole run,
42.2 mW.

M7 reservation
--------------

One M7 track in four, over the whole outline, is kept empty for the chip's routing
across the pipe. On the kit's 0.064 um M7 pitch that is one free track every
0.256 um, about 2,800 tracks across the 720 um width. No block wire, via landing,
pin or power strap uses them, and the LEF's M7 obstruction leaves them open. The
block's own M7 use is the clock trunk in the centre channel and its north-south
routing between the reserved tracks.

Hand-off views
--------------

`make handoff` rebuilds both levels and writes their views to
build/brc_way/handoff/ and build/brc_top/handoff/. It then reads each view back
in fresh sessions and compares the top's timing with its sign-off run
(runs/handoff_readback_1.rst).

==========  ===================================================================
view        contents
==========  ===================================================================
GDS         final layout of each level. The kit has no SRAM layout, so each
            SRAM is a placed reference to an empty cell (6 in a partition, 48
            at the top), and the top's GDS holds the partitions merged
LEF         abstract with pins, obstructions and the open M7 tracks
Liberty     timing model at SS, TT and FF, each corner written in a session
            of its own
netlist     final Verilog netlist of each level
SPEF        extracted parasitics of each level, slow and fast corners
SDC         standalone constraints for modes `func` and `shift`. The port
            budgets are numbers added to the clock reference of each corner
            (the register that sign-off takes as the mean arrival), so the
            variable `corner` must be set to `slow` or `fast` before the file
            is read. flow/handoff/write_sdc.tcl generates them
==========  ===================================================================

The kit's clock gates carry a condition on their clock arc that makes OpenSTA
treat the gated clock as a constant while `scan_en` is held at 1. Shift-mode
timing of these views must therefore read the sequential Liberty with that
condition removed, as sign-off does. `make handoff` writes such copies to
build/handoff_check/liberty/.

None of these files is kept in the repository. They are built from the checkout
and the installed tools.
