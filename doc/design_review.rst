Springwood-BRC design review
============================

The plan was reviewed before design work, from the requirements and the plan
alone. The review worked concrete cases through the plan step by step, recomputed
its area, pin, timing, clock and power budgets, and kept only faults with a
failing case. Every finding below was fixed in the plan before the RTL was
written, and the specification states the fixed design. A second review of the
fixed plan gave S1 to S4.

Bench runs are named by their `+test=` argument, model tests live in
model/test_*.py, Murphi models in model/murphi/, and flow runs are recorded in
runs/. The Murphi results are kept in the model-checking note. The latest
whole sign-off runs are those of release run 3 at 1a24113, release 1.1
(runs/brc_release_3.rst): brc_way_signoff_16 and brc_top_signoff_12, both
SIGNOFF PASS, and `signoff run --release` passes at both levels on the same
databases. Before it, clean run 4 at b7b5bb4 (runs/brc_clean_run_4.rst)
gave brc_way_signoff_15 and brc_top_signoff_11. Release 1.0's were
brc_way_signoff_9 and brc_top_signoff_8 (runs/brc_release_2.rst), on the
databases of clean run 1, with the clock trunk rule failed (421 and 1,366).
For the 832 ps grade the partition's trial builds give SIGNOFF PASS as
brc_way-832 and brc_way-952: brc_way_route_6 (brc_way_signoff_17 and 18) and
brc_way_route_7, the partition flow of main (brc_way_signoff_19 and 20). No top
has been signed off at 832 ps (runs/brc_832_census_1.rst, runs/brc_832_way_2.rst,
runs/brc_832_top_1.rst). The grade is deferred, and main builds 952 ps again.
Main at a53d051 is signed off at 952 ps by clean run 8, brc_way_signoff_23 and
brc_top_signoff_14, both SIGNOFF PASS (runs/brc_clean_run_8.rst).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A hash built from seed-controlled rotations of 9-bit chunks and an XOR fold
       keeps the key's bit weight. Every key with a single set bit then falls on
       one of nine indices in every way, and single-receiver flows can use under 2%
       of the table.
     - high
     - Each index bit is the parity of the key ANDed with its own 272-bit row of a
       GF(2) matrix, a fixed random matrix with the seed bits XORed into its
       entries.
     - model/test_hash.py (spread of one-, two- and nine-bit keys over all 512
       indices, and a weight-keeping hash that must fail), passes. Bench
       `+test=basic` with many single-bit keys that all hit after warm-up,
       passes at fb776ce.
   * - R2
     - The same hash ignores the seed for keys made of whole 9-bit chunks. The 31
       unions of the first five 9-bit blocks land on index 0 or 511 in every way.
       Only 16 entries of the table can hold them, so about half keep missing.
     - medium
     - As R1.
     - model/test_hash.py (block keys, and pairs that collide in one way collide in
       another at about 1/512), passes. Bench `+test=basic` cycling the 31 block
       keys, all hitting after warm-up, passes at fb776ce.
   * - R3
     - A flush that reaches the op mux in a slot that the installer also takes
       carries the WRITE with it. The table is cleared and then the stale entry is
       written valid, and it hits with the old mask. A WRITE held in a register on
       its way from the east end widens this to two slots.
     - high
     - A flush slot carries no installer op. Installer ops and resolved keys from
       before the flush are discarded where they meet it.
     - Bench `+test=flush`, which parks a resolved key, changes the responder's
       table and steps the flush over every cycle from the probe reply to the
       WRITE's return (the key must miss, then return the new mask), passes at
       fb776ce.
       Murphi message model (model/murphi/brc_messages.m) with flush and WRITE in
       one slot.
   * - R4
     - A flush abandons a link request that is presented but not accepted, and the
       next key's request replaces its payload under valid. A table that starts on
       valid answers the old bit's mask under the new tag.
     - medium
     - A presented request stays unchanged until accepted. A flush only marks its
       tag stale, and its response is dropped.
     - Bench responder checks valid and payload stability until ready. Bench
       `+test=link` holds `ft_req_ready` low across a flush and checks the next
       installed mask. Both pass at fb776ce.
   * - R5
     - The link tag restarts at a core reset. A response to a request accepted
       before the reset arrives after it under tag 0 and is taken as the answer to
       the first new request.
     - high
     - The link partner's longest response time is part of the interface (128
       cycles). After a core reset the resolver keeps `ft_rsp_ready` high and
       issues no request for 128 cycles, dropping and counting what arrives.
     - Bench `+test=core_reset`, which resets at minimum length while the
       responder holds a pre-reset response past the reset, then checks every
       installed mask and FT_UNEXP, passes at fb776ce. Murphi message model
       (model/murphi/brc_messages.m), hold-off mutation.
   * - R6
     - With both resets together, the APB side can read its view of the core reset
       as running after `presetn` ends while the core is still in reset. A write
       then ends with `apb_pslverr` but takes effect later, and its stray
       acknowledge can complete the next transfer with wrong data.
     - medium
     - The view resets to "in reset" and is checked only before a request is
       raised. A raised request is never withdrawn before its acknowledge. The
       interface states the outcome of a transfer raised just before a core reset.
     - Bench `+test=both_resets`, both resets at minimum length from random states,
       `presetn` release stepped over the `pclk` phases against `rst_n`, with a
       read and a write in each cycle of the handshake, passes at fb776ce.
   * - R7
     - The valid and age flops sit behind clock gates and take a synchronous reset.
       During reset every slot is a NOP, so no gate opens and the table survives
       the reset. In four-state simulation `res_hit` stays unknown.
     - low
     - Reset and flush open every clock gate of the valid and age groups.
     - Bench `+test=core_reset` looks up pre-reset keys right after a mid-traffic
       reset, and all must miss. The four-state Icarus run (`make fourstate`)
       checks `res_hit` and the other control outputs in every cycle after both
       resets. Both pass at 1807336.
   * - R8
     - A 40 um spine cannot carry its east-west buses. About 1,370 wires cross the
       centre against about 1,090 usable M4 and M6 tracks.
     - high
     - The spine is at least 60 um, sized from a per-bus track table at 75% usable
       M4 and M6. The delay line stays at the centre. The die becomes 720 by 360 um.
     - Top trial floorplan with the partition abstracts, global routed: run
       brc_top_grt_1, 0 overflow on M2 to M7 and at most 19.4% of the spine's M4
       and M6 tracks at any cut. The routed top is in the later top records.
   * - R9
     - Cycle 4 held the hash and then the 512-entry valid and age read, about 998
       ps against 878 ps available at LVT.
     - medium
     - The index is registered at the end of cycle 4 beside the SRAM address.
       Valid and age are read from it in cycle 5, where WRITE and flush also
       update them.
     - Trial synthesis and placement of `brc_way` at SS with LVT, with the paths to
       the valid and age read registers in the run record: run brc_way_place_1,
       +151 ps into the age read registers with ideal clocks.
   * - R10
     - Cycle 6 held correction, the 272-bit compare and the valid and age
       write-back, about 1,028 ps, some 150 ps too long at LVT.
     - medium
     - Hit and uncorrectable flags are registered at the end of cycle 6 and their
       updates applied in cycle 7. The write-wins compare covers one more stage.
     - The same placed timing, with the paths to the valid and age D pins and gate
       enables: run brc_way_place_1, +113 ps into the cycle-6 flags, +163 ps into
       the state D pins, +242 ps at the gate enables. Murphi pipeline model
       (model/murphi/brc_way_pipe.m)
       with the new stages and the write-wins mutations.
   * - R11
     - The three SRAM pairs do not fit a 160 um partition. 3 x (16.72 + 20 +
       16.72) is 160.3 um before the halos, about 168 um with them.
     - medium
     - The partition width is derived from the SRAM row with halos, about 170 um.
     - Macro placement by the floorplan script at the planned size and the CI
       floorplan check: six SRAMs in facing pairs with 20 um channels in a
       170.5 um partition, check passes on run brc_way_place_1.
   * - R12
     - With six ways in two rows of three, the eight-way partition shape gives a
       1.5:1 die.
     - low
     - With six ways the partition is about 200 by 123 um and the die about 640 by
       320 um. The way count is fixed at trial synthesis.
     - Trial synthesis record stating the way count and the floorplan derived from
       it: runs/trial_synthesis.rst. Eight ways are kept, so the finding does not
       arise.
   * - N1
     - Budget note, not a fault. The SRAMs' 50 ps hold at every corner would take
       about five buffers on each of the 828 SRAM inputs of a way.
     - note
     - The SRAMs are clocked ahead of the registers around them. The address path
       has the slack to give and the read path gains it.
     - First clock-tree run of `brc_way` (brc_way_route_1): SRAM inputs keep
       32 ps of hold at FF with no hold buffer, and the address path lost
       0.8 ps of setup to the advance.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A flush marks the abandoned request's tag stale, but the 4-bit tag can be
       issued again before the old, slow response has arrived. That response then
       matches the new request, and its bits go into the new key's mask.
     - high
     - A tag is never reissued while its earlier request is unanswered. It is held
       until its response arrives or 128 cycles, the longest response time, have
       passed.
     - Bench `+test=link`, passes at fb776ce. Murphi message model
       (model/murphi/brc_messages.m), with a mutation that frees held tags at a
       flush.
   * - S2
     - With the port registers on a fully balanced clock tree, the tree's insertion
       delay eats into every port budget, and nothing is left for the `lkup_`,
       `res_` and `ft_` paths.
     - medium
     - The budgets count from the mean clock arrival at the block's registers, as
       sign-off measures them, and the integration notes state that reference and
       the block's insertion delay so that the chip matches it. Inputs have a
       minimum delay of 0 from the same reference. That was expected to leave
       the ~560 inputs without hold buffers, but the 5% early and late derates on
       about 680 ps of latency ask 60 to 100 ps of input hold at SS, which the
       flow repairs with hold buffers (brc_top_route_2).
     - Whole sign-off runs brc_way_signoff_4 (port budgets and skew pass) and
       brc_top_signoff_4: the top's port budgets pass, and port-register skew
       is 48.3 ps at SS against 47.6 ps (open, row F2).
   * - S3
     - `rst_n` asserted asynchronously reaches synchronous reset inputs and live
       outputs (`ft_req_valid`, `res_valid`) at a random point in the cycle.
     - medium
     - Two further plain `clk` flops follow the two-flop synchroniser, so both
       edges of the internal reset are synchronous.
     - Bench `+test=core_reset` and `+test=both_resets` pass at d639fc1. The
       sign-off crossing check passes at both levels (brc_way_signoff_4,
       brc_top_signoff_4).
   * - S4
     - The top's IR-drop check had no stated power for the partitions, so the top's
       share of the drop could not be judged.
     - medium
     - Sign-off charges each hardened partition with its own whole run's power by
       default. The integration notes state the partition's power once measured.
     - The partition's run gives 42.2 mW (brc_way_signoff_4). The top's IR check
       charges each partition with it and passes at 1.30% for VDD
       (brc_top_signoff_4, row F3).

Faults found in the first full pass
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Registers behind the top's clock gates are clocked about 60 ps after the
       registers that feed them, so `u_issue/c2_handle` into delay stage 0 and
       the installer's mask into `u_issue/req_mask` miss hold by up to 11.2 ps.
     - high
     - The top's tree is balanced after it is built (flow/brc_top/cts_balance.tcl):
       buffers ahead of early clock gates, late lone registers and late leaves
       fed from a nearer net of the free tree, measured at SS. Hold is repaired
       to 20 ps on the global routes, with the hold buffers HB1xp67 to HB4xp67
       freed. A routed ECO placed 35 buffers in brc_top_route_1 but its detailed
       route did not converge.
     - brc_top_signoff_1 to 4, slack items (run 4: -0.8 ps func and -11.5 ps
       shift at FF). The shift misses came from clock drivers sized after hold
       repair and a 288 um clock wire that the global routes misjudged
       (runs/brc_top_closure_trials_1.rst). Clock slew is now repaired first,
       with repeaters, and the eco stage swaps data cells to RVT on the paths
       left under 8 ps. brc_top_signoff_5, 8 and 9 pass slack
       (hold +5.0 ps at FF in both modes).
   * - F2
     - The west input registers (`u_ingress`) are clocked 57 ps before the mean
       register arrival at SS behind their clock gate, and the lone
       `u_ingress/c1_valid` 118 ps after it, which breaks the port-register
       skew limit (47.6 ps).
     - medium
     - The balance step above puts the input registers' gate 30 ps before the
       mean (input hold needs the lead) and moves `c1_valid` onto the gate's
       clock net behind a chain of buffers.
     - brc_top_signoff_1 to 3, clocks item (38.8 ps in run 3).
       brc_top_signoff_4 read 48.3 ps at SS, since its extracted tree ran
       39 ps faster than the global routes that set the lead. The lead is now
       15 ps, and brc_top_signoff_5, 8 and 9 pass the clocks
       item (22.5 ps).
   * - F3
     - The top's VDD grid drops 60 mV (8.6%) at the spine's south edge
       (269, 133 um) with every partition charged at 42 mW, while VSS passes.
     - high
     - The drop sits on one rail, the VDD rail at the bottom of the spine's
       lowest row (y = 132.57 um), which pdngen left without any via to the M5
       straps, so the rail was fed only from its far ends. pdn_stacks.tcl now
       carries each M5 strap on to that rail with a copy of the strap's via
       stack. The sub-micron row strips at the die's west and east edges, fed by
       one M5 strap 130 um long (4% drop at the east edge), are removed after
       tap insertion.
     - brc_top_signoff_2, ir item (8.6%); brc_top_signoff_4 passes at 1.30%
       (VDD) and 1.28% (VSS).
   * - F4
     - The lockup latches that the flow adds in front of each partition's
       scan_in still pass data with scan_en at 0, so the partitions' scan inputs
       in the final netlist differ from the RTL and the synthesised netlist.
     - medium
     - The 64 latches stand in the RTL behind `brc_lockup` (DLLx1 behind an AND
       with `scan_en`), so equivalence pairs them, and in function they and the
       partitions' scan inputs hold 0. The scan stitch only places the top's
       segment in front of the way-0 latches.
     - brc_top_signoff_1 and 2, equiv and rtl items; brc_top_signoff_4
       passes both (6,823 and 6,888 registers).
   * - F5
     - The step that removes the sub-micron row strips at the die's edges also
       removed the two tie cells standing at the core's corner, which left
       `ins_op[1]` and one more tied net undriven in brc_top_route_2.
     - high
     - The step removes only tap and end-cap cells (b5a6dc1).
     - brc_top_signoff_3 (structure, equiv, rtl and power fail);
       brc_top_signoff_4 passes all four.
   * - F6
     - The top's clock slew limit (60 ps at TT) is not timed by the flow, which
       runs SS and FF only, and one leaf reached 70.5 ps.
     - medium
     - Clock drivers are sized up where clock pins see over 75 ps at SS
       (flow/brc_top/clock_slew.tcl), and after the tree a net that is still
       over the limit behind a BUFx16f gets repeaters halfway along its wire
       (6 in brc_top_route_4).
     - brc_top_signoff_3 (70.5 ps, 6 pins); brc_top_signoff_4 (74.8 ps, 8 pins
       on the issue write gate's leaf); brc_top_signoff_5 and
       brc_top_signoff_8 and 9 pass (55.3 ps). With the top's trunks routed
       by the flow (brc_top_signoff_10, de08a66) the same leaf fails again at
       71.7 ps on 7 pins. Cause: a register leaf's slew is its wire's, 75.2 ps
       at SS and 71.7 ps at TT on the same extracted wires, so the 75 ps SS
       limit did not stand for 60 ps at TT. Register leaves are held to 60 ps
       at SS since 3fa7ecc (runs/brc_clean_run_4.rst); in a scratch route of
       that commit the worst register clock pin read 53.0 ps at TT on the
       flow's extracted wires (brc_top_route_9).
   * - F7
     - The victim choice counted a candidate that the PROBE found
       uncorrectable as valid with its age, so a good entry was evicted and
       the invalidated one stayed empty (collision review, C33).
     - low
     - The merge clears the entry-valid bit of an uncorrectable candidate
       (77b2d4d), as the reference model has it.
     - Bench `+test=collisions`, case C33, which fails on the RTL before the
       fix.
   * - F8
     - The eco hold step wrote its session's database after extraction, which
       rewrote every wire's encoding, and the partition failed routing, DRC
       and LVS (brc_way_signoff_5).
     - high
     - The swaps are made on a fresh copy of the routed database (c644afb).
     - brc_way_signoff_6, 9 and 10 pass routing, DRC and LVS.
   * - F9
     - The flow's own shift timing read the kit's clock gate Liberty, whose
       arc condition leaves every register behind a held gate unclocked (121
       of 3,035 partition registers clocked in shift).
     - medium
     - The flow's final timing reads the sequential Liberty without that
       condition, as sign-off does (flow/common/clock_gate_liberty.tcl).
     - Partition shift hold at FF reads 10.0 ps with it, 14.7 ps without
       (runs/brc_clean_run_1.rst). In release run 1 (brc_way_eco_4) the flow's
       shift report clocked 3,029 of 3,035 registers. Release 1.0's partition
       was built before the change, which touches only that report.
   * - F10
     - The top's clock slew step sized a wire-bound net's driver and then
       added repeaters to the same net, and insert_buffer stopped the tree
       stage with EST-0104 (release run 1, first attempt).
     - high
     - The step estimates the parasitics again before it adds repeaters
       (c72bef6).
     - Release run 1, second attempt: the tree stage passed with 3 drivers
       sized and 1 repeater. Clean run 2 passed the stage from an empty
       folder and rebuilt release 1.0's databases.
   * - F11
     - With the partition's trunks routed globally alone, the top built on its
       views stopped in global route with 35 overflowing edges. The one
       routing cell left over lies inside the south partitions' obstruction
       at their pin edge, next to a corner pin (brc_top_route_5).
     - high
     - The trunk routing was withdrawn from the flow (8670079). Moving the
       partitions' corner pins, or the south row onto a routing cell edge,
       is not done.
     - brc_top_route_5 (GRT-0116). A trial with the routing grid's origin
       moved gave the same cells and overflow. Clean run 2, on the views of
       main's flow, has no overflow (brc_top_route_6). The partition's new
       trunk stage (293618e) keeps the trunks on the partition's own layers,
       and in trial 2 it moved only the north edge of the abstract's
       obstruction (127.994 to 127.667 um). Clean run 3 (211c9cd) built the
       top from synthesis on those views: its first global route has no
       overflow (1,054,398 um, runs/brc_clean_run_3.rst).
   * - F12
     - The trunk step took only access points where VIA12's whole M1
       enclosure lies on the pin (de08a66). A partition buffer's router access
       point on the edge of a 0.018 um pin strip was rejected, its stack went
       to the pin's other strip, and the detailed route stopped with DRT-1231
       on that pin (first start of clean run 4, 3fa7ecc).
     - high
     - An access point counts where the point lies on the pin, edges
       included (b7b5bb4). The stale points that de08a66 rejects lie 0.1 um
       off the pin and are still rejected.
     - Clean run 4 at b7b5bb4: the partition routes with 0 violations and its
       wire length equals clean run 3's (209,868 um).
   * - F13
     - Moving the top's clock slew step on the global routes ahead of timing
       repair: a replace_cell leaves the resized nets' parasitics marked
       invalid, the estimate from the global routes does not clear the mark,
       and repair_design stops with EST-0104 (seen in a session of its own on
       the tree database).
     - high
     - The stage estimates from placement, then from the global routes,
       before the repair (3fa7ecc).
     - The same session with that order runs repair_design; clean run 4's
       global route stage passed it (runs/brc_clean_run_4.rst).

Collisions at the ports
-----------------------

The interface note states the outcome wherever two requests meet on one entry,
register or link. The table lists those cases with the outcome as stated there, in
short, and the bench run that exercises each. Edges are named as in the interface
note: T for a lookup, P and Q for the slots of an install's PROBE and WRITE, R and X
for link transfers, S for the `pclk` edge at which the APB slave takes a transfer, A
for the core's APB access, L and E for the core reset and PL and PE for the APB
reset.

.. list-table::
   :header-rows: 1
   :widths: 5 28 37 30

   * - id
     - case
     - outcome
     - covered by
   * - C1
     - Lookup after an install's WRITE, same key.
     - Hits with the new mask from the lookup sampled at Q + 1. With no lookups the
       WRITE takes the slot of R + 14.
     - Bench `+test=basic`, with a parked key, one idle slot for the PROBE, 19
       lookups, one idle slot for the WRITE, then lookups that must hit.
   * - C2
     - Lookup of the key sampled before the WRITE, its miss handled later.
     - Misses and merges, since its miss meets the queue by Q + 9 and the key leaves
       at Q + 10. It is never queued again.
     - Bench `+test=basic`, the 19 lookups before the WRITE (must miss, MERGES
       checked).
   * - C3
     - Lookup and WRITE on one entry, different keys.
     - Old entry whole when T < Q, new entry whole when T > Q.
     - Bench `+test=collisions`, case C3 (the evicted key in every slot from P + 1
       to Q - 1 and at Q + 1, the new key at Q + 2, each mask exact).
   * - C4
     - Two misses of one key, also with the queue full.
     - The first is queued, later ones merge, and a merge goes ahead of a drop.
     - Bench `+test=queue` (consecutive misses of one new key, merges on a full
       queue).
   * - C5
     - CTRL.FILL against misses and queued keys.
     - FILL after edge T + 9 decides. A miss with FILL = 0 is neither queued nor
       counted in MERGES or DROPS. Queued keys still install. A CTRL write always
       loads FILL, 0x3 flushes and keeps filling.
     - Bench `+test=queue` (misses with FILL = 0 are not queued) and
       `+test=collisions`, case C5 (a key queued on a stalled link installs after FILL
       is cleared while new misses are neither queued nor counted, and a flush
       written as 0x2 reads back 0 and later misses make no request). A FILL change
       in flight is not covered yet.
   * - C6
     - Hit's age update and a WRITE's ageing on one entry.
     - Applied at T + 6 and Q + 4, and the WRITE's update wins at one edge, so a
       hit at Q - 2 leaves the old age plus one.
     - Bench `+test=collisions`, case C6 (the hit stepped over Q - 3, Q - 2 and
       Q - 1 of the WRITE, and the next install's victim checked in each).
   * - C7
     - Two installs to one set.
     - The next PROBE comes at least 11 slots after the previous WRITE and sees it.
     - Bench `+test=table`, eight alias keys of one set installed one after another,
       which must all hit.
   * - C8
     - Install against a flush.
     - A WRITE in slot Q ≤ A - 1 is made, hit from Q + 1 to A - 1 and then cleared.
       It counts in INSTALLS only if Q ≤ A - 10. No op of an abandoned key takes a
       slot from A on.
     - Bench `+test=flush` (R3, the flush stepped over the install) and
       `+test=collisions`, case C8 (the WRITE stepped across A - 10, hits from Q + 1
       to A - 1 and INSTALLS exact).
   * - C9
     - Lookups against the flush slot.
     - Up to A - 1 the old table, from A on the flushed one.
     - Bench `+test=flush` (M7, a present key in every slot across a flush).
   * - C10
     - Flush against the APB write that requests it.
     - A is the third, or fourth, `clk` edge after the slave takes the write. The
       write completes more than three `pclk` cycles after A.
     - Bench `+test=flush` (lookups after the write completes must miss). The edge A
       against the access phase is not covered yet.
   * - C11
     - Flush against misses in flight.
     - Misses of lookups sampled from A - 9 to A are discarded and not counted in
       MERGES or DROPS.
     - Bench `+test=collisions`, case C11 (a new key in every slot across the flush
       with the link stalled, MISSES, MERGES and DROPS exact).
   * - C12
     - Flush and a presented link request.
     - The request stays until accepted, and its response is dropped and counted.
     - Bench `+test=link` (R4).
   * - C13
     - Flush and the live request's response.
     - Dropped and counted when accepted at A or later, used when accepted up to
       A - 1.
     - Bench `+test=collisions`, case C13 (the response stepped from A - 3 to A + 3,
       FT_UNEXP exact, the key resolved afresh after the flush).
   * - C14
     - Tag timeout and a late response.
     - Retry after X + 130 at the earliest under the next free tag. A late answer is
       dropped and counted unless its tag is live again.
     - Bench `+test=collisions`, case C14 (retry accepted at X + 131 under the next
       tag, the late answer at X + 140 dropped while the retry is live, answers at
       X + 128 used and at X + 129 dropped).
   * - C15
     - Core reset and a presented link request.
     - Transfers up to L4, `ft_req_valid` low after L4, an accepted request's answer
       dropped after the reset.
     - Bench `+test=core_reset` (R5, and the bench's rule on `ft_req_valid` after
       L4), `+test=both_resets` (random ready).
   * - C16
     - Core reset and link responses.
     - `ft_rsp_ready` low after L4 to after E4. Responses from E5 on are dropped and
       counted. The table answers pre-reset requests by E132.
     - Bench `+test=core_reset` (R5, a held answer delivered during and after the
       reset).
   * - C17
     - Core reset and lookups in flight.
     - Results up to the lookup sampled at L1 - 6, none for L1 - 5 to L4, lookups
       from L5 to E4 ignored.
     - Bench `+test=core_reset` (results in flight may be lost) and
       `+test=collisions`, case C17 (a lookup in every slot across the reset, the
       result port checked in every cycle).
   * - C18
     - Reset release and the first lookup.
     - First lookup accepted at E5, at E1 in test mode.
     - Bench `+test=core_reset` (lookups at E4 and E5). Test mode is not covered
       yet.
   * - C19
     - APB transfer and core reset.
     - Refused when S - 3 falls after L5 and not after E5. Otherwise made once, at A
       ≤ L4 or at E5.
     - Bench `+test=core_reset` (a write raised before the reset, transfers started
       during it, INJECT writes stepped 6 to 34 cycles into it).
   * - C20
     - APB reset alone while the core runs.
     - A transfer taken up to PL2 is made once and completes only by PL3. None is
       taken from PL3 until PE6.
     - Bench `+test=apb_reset`.
   * - C21
     - APB reset release.
     - First transfer taken at PE6, `apb_pready` low until then.
     - Bench `+test=apb_reset` (the bench's rule on `apb_pready`, an unmapped read
       right after the release).
   * - C22
     - Both resets together.
     - A request dropped at PL3 before the core made it is never made. A request
       still raised at E3 is made at E5.
     - Bench `+test=both_resets`.
   * - C23
     - Uncorrectable entry and a later WRITE to it.
     - The read misses in that way and counts in UNCORR, the written entry stays
       valid.
     - Bench `+test=ecc` (M6, the WRITE one and two slots behind a lookup).
   * - C24
     - Uncorrectable entry read in back-to-back slots.
     - Invalidated at T + 6. The next two slots also read it as uncorrectable and
       count in UNCORR.
     - Bench `+test=collisions`, case C24 (four lookups in a row and one more six
       slots after the first, UNCORR exact).
   * - C25
     - Uncorrectable entry in one way while another way hits.
     - Hit from the other way, counted in UNCORR.
     - Bench `+test=collisions`, case C25.
   * - C26
     - Single-bit error and repeated lookups.
     - Corrected and counted on every read, never written back.
     - Bench `+test=ecc` (single errors, CORRECTED once per lookup).
   * - C27
     - INJECT write against an install WRITE, armed error against a flush.
     - The WRITE of slot Q takes INJECT as it stands after Q. ARM clears at Q + 1,
       also when a flush then clears the entry. An error not yet taken stays armed
       through a flush.
     - Bench `+test=ecc` and `+test=registers` (arming, ARM cleared by the WRITE),
       `+test=collisions`, case C27 (a flush four slots after the armed WRITE, and a
       flush ahead of the armed key's PROBE). An INJECT write that the core makes
       at Q or Q + 1 is not covered yet.
   * - C28
     - Counter and STATUS reads against updates.
     - A read at A includes counts up to A - 1, each counter at its fixed delay.
       STATUS[4:0] and [6] are one edge older. STATUS[7] reads 0.
     - Bench `+test=registers` and `+test=core_reset` (STATUS fields). The counting
       edges are not covered yet.
   * - C29
     - Link back-pressure against outstanding work.
     - The request stays until accepted, and the queue fills and drops.
     - Bench `+test=link`, `+test=queue`.
   * - C30
     - Lookups in every cycle against installs, and the flush slot.
     - No install while every slot carries a lookup. The flush slot never carries an
       installer op.
     - Bench `+test=basic` (19 lookups hold the WRITE off), `+test=flush` (R3).
   * - C31
     - Several ways hit.
     - Lowest way's mask, and every hitting entry's age is cleared. Not reachable
       from the ports.
     - No test. The bench works only at the ports, where the case cannot arise.
   * - C32
     - All-zero BitString.
     - Installed with mask 0 and no request.
     - Bench `+test=basic`.
   * - C33
     - PROBE reads an uncorrectable candidate.
     - The PROBE invalidates it, and the victim choice counts it as invalid. The
       RTL counted it as valid with its age, against the reference model, until
       this review found it.
     - Bench `+test=collisions`, case C33 (the clean keys of the other seven ways
       must survive the install).

Speed grade at 1.2 GHz
----------------------

The plan for the 832 ps grade was checked by reading and by runs of the locked
bench on release 1.1's RTL at 833 and 832 ps, before the flow changed. Rows G1
to G7 answer it. G8 was found in the first 832 ps top run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - At 833 ps the bench fails C13 on unchanged RTL ("the present key first
       missed at edge 16800, but the flush write was taken at the core at edge
       16820 or 16821"). The bench drives `clk` with a half period rounded to
       1 ps, so the clock runs at 834 ps while the bench predicts the core edge
       of an APB access from 833 ps.
     - high
     - The grade's period is 832 ps, an even number of picoseconds. The bench is
       locked, so the drift at odd periods stays a weakness of the bench and is
       listed in the README's open items.
     - `signoff run --only design,bench -D period=832` (brc_top-832): 16 of
       16 items pass, `FIGURE latency_cycles` 10, also on the RTL of a768fd0.
       CI runs the bench at main's period, 952 ps.
   * - G2
     - The bench checks every result at exactly T+10 and the reset and install
       edges at the ports, so a register added to the lookup path fails it,
       although the plan had held two spare latency cycles for such fixes.
     - high
     - The latency stays at 10 cycles and every port cycle count stays. Stages
       are fixed within the ten cycles, by the Vt plan, the SRAM clock and
       placement.
     - Locked bench at 832 ps; latency figure 10 in every sign-off run of the
       grade.
   * - G3
     - The cycle 4 address path is the partition's worst path at 952 ps (-20.5
       ps before the eco in brc_way_route_5) while the read path keeps about
       +376 ps. Clocking the SRAMs ahead of the registers, as the plan had it,
       takes that time from the address path.
     - medium
     - The SRAMs are clocked late at 832 ps, which gives the address path time
       and takes it from the read path, at the cost of the SRAMs' 50 ps input
       hold. The specification's cycle 4 and 5 rows follow the runs.
     - Census record runs/brc_832_census_1.rst: SRAM clock arrival and SRAM
       input hold at FF before and after the tree's repair.
   * - G4
     - A 952 ps sign-off of the same databases under the same name would share
       the out folder, the record rows and the pending rows with the 832 ps
       run, and the top's levels check would read an open partition run.
     - medium
     - Each sign-off configuration is a variant of its period (`name =
       "brc_way-$period"`, `-D period=952`), with its own design file, out
       folder and rows in runs/signoff.csv. The top names the partition run of
       its own period under `report`. Pending rows of the grade name
       brc_way-832 and brc_top-832 only.
     - `make signoff-variant SIGNOFF_PERIOD=952` and `make signoff` on one
       build.
   * - G5
     - A routing gate of 5% of the period allows -42 ps at placement, while the
       eco only swaps Vt (best gain 31.8 ps) and release 1.1 lost 33 ps in the
       partition and 14 ps at the top from placement to sign-off.
     - medium
     - Route only with placed setup at SS (ideal clocks) of at least +35 ps in
       the partition and +15 ps at the top, and setup after the tree on
       global-route parasitics still at or above 0.
     - Census and post-tree timing in each run record of the grade.
   * - G6
     - A complete release run took about 5.8 hours at 952 ps. With
       `--release`, the hand-off and a second top sign-off it exceeds a
       six-hour landing.
     - medium
     - `make signoff` runs first and the rest later, on the kept build
       folder. The 952 ps variant runs only while 832 ps is open.
     - Release run record of the grade, with its step times.
   * - G7
     - Two top sign-offs at once exhausted the machine's 48 GB in release run 3,
       and the kernel ended one of them.
     - medium
     - Top sign-off runs never overlap: `make signoff-variant` runs the levels
       in turn, and a top variant starts only after `make signoff` has ended.
     - Release run record of the grade.
   * - G8
     - At 832 ps the top's way merge misses once the tree is built (-32.8 ps
       on `g_collect[1].hit_q` to `c9_mask[59]`, brc_top_route_12): cycle 9
       holds the lowest-way select, an 8-bit increment on the collect
       registers, and the 64-bit AND-OR behind it, while cycle 8 into the
       collect registers keeps +291 ps.
     - medium
     - The lowest hitting way is taken from the responses ahead of the collect
       registers and registered in cycle 8, so cycle 9 holds the AND-OR alone.
       Every way answers in the same cycle, so the collect groups load
       together and the result is unchanged at the ports.
     - Locked bench at 832 ps (16 of 16), mutants and coverage of the top;
       the top's next census after its tree.
