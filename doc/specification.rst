Springwood-BRC specification
============================

Springwood-BRC is the BIER bitstring-to-replication-group cache of one switch
pipe. It maps a 272-bit key {SD, SI, BitString} to the 64-bit neighbor mask that
the native replicator needs. The table is 8-way skewed-associative with 512
entries per way. A lookup can arrive in every cycle at 1.05 GHz (952 ps) and its
result leaves 10 cycles later. A miss marks the packet for recirculation and
queues its key. The resolver then builds the key's mask from the downstream
forwarding table, and the installer writes it into the table in cycles that carry
no lookup.

We close the block on ASAP7 in two levels:

- `brc_way`, one hardened way partition, placed eight times (`u_way0` to
  `u_way7`). Each copy hashes the key with its own seed, reads a 384-bit entry
  from six `fakeram_256x128` SRAMs, corrects it and compares the full key.
- `brc_top`, which holds the west-edge ingress, the spine registers, the way
  merge, the miss queue, resolver and installer, and the APB register file.

The block is built for two speed grades of the same design. Main builds the
mission grade, `clk` at 952 ps (1.05 GHz), the period of the limit files. The
faster grade, 832 ps (1.2 GHz), is built from the same files with the period
set to 832. Its partition closes and its top does not yet, and that grade is
deferred. Only `clk` moves between them: `pclk` and the scan shift clock stay at 100 MHz, and every
cycle count at the ports is the same. The period is one make variable
(`BRC_CLK_PERIOD_PS` in flow/period.mk), from which the SDCs, the flow's clock,
the design files and the partition's port budgets follow. It is an even number
of picoseconds, because the bench drives `clk` with a half period rounded to
1 ps.

`NUM_WAYS` in the top's package sets the way count. We plan 8 ways (4,096
entries) and accept 6 (3,072 entries) if trial synthesis runs large. The port and
register behaviour is given in the interface note (doc/interface.rst). This note
says how the design delivers it.

Lookup pipeline
---------------

A lookup sampled at the `lkup_` pins at edge T is returned on `res_` and sampled
by the receiver at edge T+10. We call the edge that loads the registers of cycle
n Tn, so T1 is T and T10 is T+9.

=====  =====  ==================  ===========================================================
cycle  edge   where               work
=====  =====  ==================  ===========================================================
1      T1     top, west edge      input registers on `lkup_`
2      T2     top, spine centre   op mux (lookup, probe, write, flush bit), distribution
                                  register, key and handle enter the delay line
3      T3     way                 input registers next to the partition pins
4      T4     way                 seeded hash into the SRAM address and the index register,
                                  SRAM write
5      T5     way                 SRAM read, bank mux, syndromes registered with the raw data,
                                  valid and age read through the index register, WRITE and
                                  flush update valid and age
6      T6     way                 correction, full-key compare, hit, corrected and
                                  uncorrectable flags registered
7      T7     way                 age and valid updates from the cycle-6 flags, output
                                  registers next to the partition pins
8      T8     top, spine centre   collect registers, one result per way, with the lowest
                                  hitting way taken from the responses
9      T9     top, spine centre   way merge, probe replies to the installer, misses to the
                                  queue
10     T10    top, east edge      output registers driving `res_`
=====  =====  ==================  ===========================================================

A way op sampled at the partition pins at T3 therefore has its `rsp_` outputs
loaded at T7, and the top's collect registers take them at T8.

The latency is 10 cycles against a limit of 12. The two spare cycles are held for
fixes found at placement, and each would add one register stage to the spine.

The key and handle wait in a delay line at the spine centre from cycle 2 to cycle
9. The merge takes the handle from it for the result, and on a miss the key leaves
the delay line's east end for the miss queue. The key is not carried along the
spine a second time.

Way partition
-------------

Every input of `brc_way` is registered next to its pin and every output comes from
a register, so the top owns almost the whole cycle on each crossing.

The six SRAMs form two banks of three. Index bit 8 selects the bank and bits 7:0
the row. A read enables the three SRAMs of one bank and a write writes all three
SRAMs of one bank at the same edge, so no lookup can see part of an entry. The
bank mux after the read chooses the enabled bank's data. The write data are
encoded in cycle 4 from the registered key and mask, with the armed error
injection (`req_inj_*`) applied only in the target way.

Ops and their order in the way
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

`req_op` is NOP, LOOKUP, PROBE or WRITE, and `req_flush` can ride any slot.

- LOOKUP and PROBE are identical in the way. They read the candidate entry and
  return hit, mask, valid, age and the ECC flags. The top treats them differently.
- WRITE writes the entry in the target way (`req_target`) and sets its valid bit
  and age 0. In every other way it adds one to the candidate entry's age,
  saturating at 3, and leaves valid and the SRAM unchanged.
- A flush clears every valid bit ahead of its slot's op. The op in the flush slot
  reads its entry as invalid, and the top never puts a WRITE in a flush slot.
- A hit sets the entry's age to 0 in cycle 7.
- An uncorrectable valid entry is a miss, and cycle 7 clears its valid bit. The
  invalidate is suppressed when a WRITE to the same index with this way as target
  is in cycle 5 or 6 behind it. That WRITE rewrites the entry, so it must win.
- Where a cycle-5 WRITE update and a cycle-7 hit or invalidate update fall on one
  entry at the same edge, the WRITE update wins.

Because the valid and age flops are read in cycle 5 and written in cycles 5 and 7,
an op always sees the updates of every WRITE and flush issued ahead of it. It can
miss only the cycle-7 updates of the two ops directly ahead of it. A missed age
update only steers victim choice, and a missed invalidate leaves an entry that the
op then finds uncorrectable itself.

Valid and age state
~~~~~~~~~~~~~~~~~~~

Each entry has a valid bit and a two-bit age in flops, 1,536 flops per way. They
are read in cycle 5 through the index register, beside the SRAM read, so the hash
and the 512-entry read are in different cycles.

The flops are grouped by 16 entries (48 flops), each group behind its own clock
gate, 32 gates per way. A gate opens for a cycle-5 WRITE or a cycle-7 update whose
index falls in its group. Reset and flush open every gate, because the flops take
a synchronous reset and a closed gate would keep the table through a reset.
`scan_en` opens every gate during shift.

Entry format
------------

An entry holds 336 data bits. Bit positions count from the BitString's bit 0.

========  ===========  =============================
bits      field        note
========  ===========  =============================
255:0     BitString    key
263:256   SI           key
271:264   SD           key
335:272   mask         neighbor mask, bit n is neighbor n
========  ===========  =============================

The entry is split into six 56-bit groups, group g being bits 56g+55 to 56g.
Each group is coded as one (64,56) SEC-DED word: bits 55:0 are the group and
bits 63:56 are its eight check bits. SRAM position k (0 to 2) of a bank holds
word 2k in read-data bits 63:0 and word 2k+1 in bits 127:64.

SEC-DED code
------------

We use an odd-weight-column (Hsiao) code. List the 8-bit values that have exactly
three bits set in ascending numerical order (0x07, 0x0B, 0x0D, 0x0E, 0x13, and so
on). There are exactly 56 of them, and data bit j is given column C(j), the j-th
value of that list.

- Encoding: check bit i is the XOR of every data bit j for which bit i of C(j) is set.
- Decoding: the syndrome S is the check bits recomputed from the read data, XOR the
  read check bits.

  - S = 0: no error.
  - S equals C(j) for some j: data bit j is flipped back. The word is corrected.
  - S has exactly one bit set: a check bit is wrong and the data is used as read.
    The word is corrected.
  - Anything else: the word is uncorrectable.

An entry is corrected when any word is corrected and none is uncorrectable, and
uncorrectable when any word is.

Index hash
----------

The 9-bit index of a key in a way is a linear function over GF(2) of the 272-bit
key and the way's 32-bit seed. Two fixed matrices H and R, each of 9 rows of 272
bits, come from the splitmix64 generator:

- state starts at 0x243F6A8885A308D3
- each output: state = state + 0x9E3779B97F4A7C15; z = state;
  z = (z xor (z >> 30)) * 0xBF58476D1CE4E5B9; z = (z xor (z >> 27)) * 0x94D049BB133111EB;
  output z xor (z >> 31), all modulo 2^64
- H row 0 takes outputs 0 to 4, row 1 outputs 5 to 9, and so on to row 8; R row 0 then
  takes outputs 45 to 49, and so on. Within a row, key bit j is bit (j mod 64) of the
  row's output (j div 64); bits past 271 are unused.

For seed s the effective matrix is M[i][j] = H[i][j] xor (R[i][j] and s[(j + 7i) mod 32]),
and index bit i is the XOR over j of key[j] and M[i][j]. Index bit 8 selects the bank
and bits 7:0 the row.

The seed enters the matrix itself, so two ways agree on a pair of keys only where
both matrices map the pair's difference to zero. An XOR of the seed onto the key
or the index would leave every way with the same colliding pairs.

Way seeds are the constants WAY_SEED[0] to WAY_SEED[7] of the package, tied to the
`way_seed` pins at the top.

Top
---

Ingress and op mux
~~~~~~~~~~~~~~~~~~

Lookups are registered at the west edge in cycle 1. At the spine centre the op mux
builds one slot per cycle for the distribution register. A lookup always takes its
slot. The installer's PROBE or WRITE takes a slot that has no lookup. The flush
bit can ride any slot, and a slot that carries it carries no installer op. The
installer's op is registered once on its way from the east end.

Merge
~~~~~

A way hits when its entry is valid, correctable and equal to the key. The
lowest hitting way is found from the eight responses ahead of the collect
registers and registered with them in cycle 8, since every way answers in the
same cycle. In cycle 9 the result takes that way's mask. A lookup goes to `res_` in
cycle 10 and, on a miss, to the miss queue. A PROBE's reply gives each way's hit,
valid and age to the installer. A WRITE's return tells the queue that its key is
installed. LOOKUP results and PROBE replies that saw a corrected or uncorrectable
entry in some way are counted.

Miss queue
~~~~~~~~~~

The queue at the east end holds four keys in arrival order. A lookup miss with
CTRL.FILL set is handled as follows:

- If its key equals a queued key, including one queued in the cycle before, it
  is merged and counted in MERGES.
- Otherwise, if the queue is full, it is dropped and counted in DROPS.
- Otherwise it is queued.

An entry leaves the queue when its WRITE returns at cycle 9, or when its PROBE
finds the key already in some way. A lookup of the key that entered the pipeline
ahead of the WRITE therefore still finds the entry and is merged, and a lookup
behind the WRITE hits.

Resolver and link tags
~~~~~~~~~~~~~~~~~~~~~~

The resolver serves the oldest unresolved key. It starts with B equal to the
BitString and M equal to 0. While B is not zero it requests the lowest set bit k,
and on the response clears the returned bit mask and bit k from B and sets the
neighbor's bit in M. Clearing bit k bounds a key at 256 requests. One request is
live at a time, and the resolver waits for its response. Requests from before a flush
can still be unanswered beside it, at most one per tag.

Each request carries one of 16 tags. A tag is held from the edge that accepts its
request until its response is accepted or 128 cycles have passed, the link
partner's longest response time. The resolver issues only a tag that is not held,
and waits if none is free. A response is used only when its tag belongs to the
request that the resolver waits for. Any other response is accepted, dropped and
counted in FT_UNEXP, and frees its tag if held. A presented request stays
unchanged until it is accepted, flushes included.

After a core reset the resolver issues no request for 128 cycles. A response to a
request from before the reset then arrives while no tag is held and is dropped.
`ft_rsp_ready` is high while the link's copy of the core reset (see Resets) is low,
and the resolver takes a response only at an edge where `ft_rsp_ready` was high.

Installer
~~~~~~~~~

The installer takes resolved keys in queue order. It first sends a PROBE. If any
way hits, the install is skipped and counted in SKIPPED. Otherwise the victim is
the first way whose candidate is invalid, else the way with the largest age, the
lowest way on a tie. It then sends the WRITE with the victim as target and counts
it in INSTALLS when it returns. Both ops wait for slots with no lookup. With a
lookup in every cycle no install proceeds and the queue fills, which is the
specified behaviour. The installer has at most one op in the pipeline. It starts
the next key only when its previous op has returned at cycle 9, including an op
abandoned by a flush.

Flush
~~~~~

A write of CTRL.FLUSH makes the next slot at the op mux a flush slot. At that edge
the queue is cleared and the resolver and installer are abandoned. Ops and
resolved keys from before the flush carry the old flush generation and are
discarded where they meet it, at the op mux or on their return at cycle 9. A
request already presented on the link stays until accepted and is marked stale,
so that its response is dropped. Keys that miss after the flush are
resolved afresh. The flush slot enters the pipeline one `clk` cycle after the
register write, well before the APB side sees the acknowledge, so every lookup
presented after the APB write completes sees the flushed table.

APB register file and crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB slave runs on `pclk` and the register file on `clk` at the spine centre.
The register map is in the interface note. Each access crosses by a four-phase
handshake.

#. The APB side starts a transfer only when its synchronised acknowledge is low.
   It then checks its view of the core reset. If the core is in reset, or the
   address is outside the map, the transfer completes with `apb_pslverr` and no
   request is raised.
#. Otherwise it registers the write flag, word index and write data and raises the
   request. These stay unchanged until the request falls.
#. The core side synchronises the request. Out of reset, it makes the access in
   one cycle, holds the read data and raises the acknowledge.
#. The APB side sees the synchronised acknowledge, completes the transfer and
   drops the request. The core drops the acknowledge when it sees the request low.

The acknowledge rises only out of reset and after the access. A core reset does
not clear a raised acknowledge, so a transfer that the core took just before a
reset completes once and is not made again on the reset register file. A raised
request is never withdrawn before its acknowledge, except by an APB reset.

The APB side's view of the core reset comes from a flop that is low while the core
is in reset, through a two-flop synchroniser on `pclk`. The view resets to "in
reset" and is checked only before a request is raised. After its own reset ends, the
slave holds `apb_pready` low for three `pclk` edges, until the synchroniser has
been refilled and the view is valid.

The request and acknowledge bundles are constrained by `set_max_delay` of one
destination period with hold false paths, so their data are settled before the
synchronised control that qualifies them.

Resets
------

`rst_n` is sampled by a two-flop synchroniser and then passes two more plain `clk`
flops. Both edges of the internal core reset are therefore synchronous, and no
synchronous reset input or live output sees the pin's asynchronous assertion. The
last flop drives the top's reset, and each partition registers it once more. Every
functional flop takes that synchronous reset, or none for data.

The miss path at the east end keeps its own copy of that last flop, loaded from the
stage before it, for the gating of `ft_req_valid` and `ft_rsp_ready`. The copy
equals the top's reset in every cycle of the functional mode, and keeps the 430 um
from the centre off the ports' output paths. For the same reason the miss path
keeps its own copy of the register file's flush request. In test mode the top's
reset follows the pin without a register, and the copy is one edge behind it.

Let E1 be the first `clk` edge at which `rst_n` is sampled high. The internal reset
is released after E4 and the first lookup accepted is the one sampled at E5. The
link's request side stays idle for a further 128 cycles.

A core reset empties the table (every valid-and-age gate is open), the queue, the
resolver and the pipeline, and returns the core registers to their reset values.
`ft_req_valid` drops within four cycles. `presetn` passes two `pclk` flops and
resets only the APB slave and its synchronisers. The outcome of a transfer caught
by either reset is stated in the interface note.

The minimum lengths are 64 `clk` cycles for `rst_n`, with `pclk` running, and 4
`pclk` cycles for `presetn`. For `rst_n` the worst case adds up as follows:

- 4 edges through the synchroniser and the two plain flops, 1 at the partition's
  reset register,
- 10 cycles for the lookup pipeline, counted in full although its stage-valid
  flops clear at the first reset edge,
- 3 `pclk` cycles (30 ns, 37 `clk` cycles at 832 ps and 32 at 952 ps) so that the
  core-reset flop is low for at least one whole `pclk` period and passes the APB
  side's synchroniser.

The sum is largest at the shorter period, 52 cycles at 832 ps, which leaves 12
cycles of margin within 64. For `presetn`, two edges pass the synchroniser and one
more resets the slave's state, 3 of the 4 cycles.

In test mode the reset synchronisers and the partitions' reset registers are
bypassed, and `rst_n` and `presetn` act directly, so that scan controls both
resets.

Floorplan
---------

The die is a 2:1 rectangle of 720 by 360 um. The partitions stand in two rows of
four, `u_way0` to `u_way3` in the north row and `u_way4` to `u_way7` in the south
row, west to east. North-row partitions are placed R0 and south-row ones MX, so
that every partition's signal pins face the spine between the rows. Channels
between partitions are 10 um.

Partition
~~~~~~~~~

Inside a partition the six SRAMs stand along the far edge in three pairs. Bank 0
(MY) and bank 1 (R0) of one position face each other across a 20 um channel that
holds that position's bank mux and syndrome logic. The SRAMs' pins are on one
long edge, with the read data at the end nearest the logic region. Between the
SRAM row and the pin edge lie the input registers, hash, valid and age flops,
correction, compare and output registers.

The width follows from the SRAM row (`fakeram_256x128` is 16.72 by 84.0 um):

- one pair is 16.72 + 20 + 16.72 = 53.44 um, three pairs 160.32 um,
- pairs stand 4 um apart (two 2 um halos), 160.32 + 2 x 4 = 168.32 um of core,
- with the core inset by 1.08 um (four rows) on each side, the partition is about
  170.5 um wide.

The height follows from 53% utilisation (cells and SRAMs over core area). The six
SRAMs are 6 x 16.72 x 84.0 = 8,427 um². Until the first synthesis of `brc_way`
gives its cell area, we take 21,000 instances at an average of 0.15 um² (about
3,000 scan flops at 0.36 um², the rest mostly XOR, AO and NAND cells of 0.06 to
0.13 um²), 3,150 um². This is an estimate and is replaced by the synthesis
figure. The core height is then (8,427 + 3,150) / (0.53 x 168.3) = 130 um, and
the partition about 132 um (estimate).

Die
~~~

Four partitions and three channels are 4 x 170.5 + 3 x 10 = 712 um. With 4 um at
the west and east die edges for the top's boundary cells, the die is 720 um wide,
and 2:1 makes it 360 um high. The die outline is therefore fixed by the SRAM row.
The spine between the rows takes what the partitions leave, 360 - 4 - 2H for a
partition height H and 2 um at the north and south edges.

- At the estimate, H = 132 um and the spine is 92 um.
- The spine must be at least 60 um (see below), so H may grow to 148 um. That
  holds a cell area of up to 0.53 x 168.3 x 145.8 - 8,427 = 4,590 um² (0.22 um²
  per instance), 46% above the estimate.

Six ways
~~~~~~~~

With six ways the partitions stand in two rows of three. To keep the die at 2:1
the partition becomes wider and lower at about the same area, about 200 by 123 um
(24,600 um²). The die is then 3 x 200 + 2 x 10 + 8 = 628 um wide, which we take as
640 by 320 um, and the spine 320 - 4 - 246 = 70 um. The way count is fixed at
trial synthesis, before the partition is hardened.

Spine
~~~~~

The top's logic lies in the horizontal spine. Its west end holds the input
registers, its centre the op mux, distribution and collect registers, delay line,
merge, APB register file and reset synchronisers, and its east end the output
registers, miss queue, resolver and installer. The buses run east and west on M4
and M6 only, because M2 serves the cells' pins and M7 runs north and south.

From the ASAP7 technology LEF, M4 has a pitch of 0.048 um and M6 of 0.064 um, so
one um of spine height gives 20.8 + 15.6 = 36.5 tracks. We count 75% of them as
usable, 27.3 tracks per um, and leave the rest to the power straps, the clock
trunk and blockage.

==============================  =====  ====================  ==========
bus                             wires  extent                height, um
==============================  =====  ====================  ==========
distribution (cycle 2 to ways)  345    centre to both ends   12.6
collect (ways to cycle 8)       284    both ends to centre   10.4
key delay line (cycles 2 to 9)  289    centre only           10.6
installer ops                   341    east end to centre    12.5
results (cycle 9 to 10)         95     centre to east end    3.5
status and control              20     centre to east end    0.7
total at the centre             1,374                        50.3
miss key (cycle 9 to queue)     272    delay line to east    9.9
==============================  =====  ====================  ==========

The miss key starts at the east end of the delay line, so no cut carries both.
Just east of the delay line the spine carries 1,357 wires (49.6 um), and west of
the centre 918 (33.6 um). The worst cut needs 50.3 um, so the spine is at least
60 um, which gives 1,640 usable tracks and 16% spare. Global routing of the top's
trial floorplan checks this figure.

Along the spine, no cycle carries more than about 356 um of wire (west input
registers to the centre, merge to the east output registers). The crossings to the
outer columns' far pins add up to half the spine's height, about 400 um at the
estimate, inside the top's 500 ps share.

Pins
~~~~

The lookup pins are on the west edge and the result and link pins on the east
edge, both within the spine's height. The east edge has 381 signal pins. A 60 um
spine offers 1,250 M4 and 937 M6 tracks there, so one pin on every second track
still leaves room. APB, clock, reset and scan pins are on the south edge at the
centre channel. Each partition has about 475 signal pins along its 170 um spine
edge. The entry's pins lie under the SRAM pair that stores their bits, and the
clock, reset, scan and control pins in a window at the middle of the edge.

The core has no rows under the partitions, so a wire between the spine and the
south-edge pins must run in a channel, where its repeaters can stand. The
chains from `u_way7`'s `scan_out` pins would otherwise cross `u_way6` on the
straight line to their ports. Each of them turns at a fixed buffer in the
spine's first rows above the centre channel, put there after global placement.

Clocking and scan
-----------------

`clk` enters at the south centre, climbs the centre channel on M7 and runs along
the spine on M6, with a tap at each column. Each tap feeds the clock pins of the
column's two partitions and the spine's leaf clusters there. Above the last buffer
level clock nets use only M5 and M6 in partitions and M6 and M7 at the top. The
top's registers are balanced to the partitions' internal insertion delay, so that
the registers on both sides of every crossing share one mean arrival. `pclk`
serves only the APB slave at the spine centre.

In each way the SRAMs hang on a branch of their own from a trunk net of the
register tree, chosen for a wanted SRAM clock advance over the mean register
arrival at FF. At 952 ps the SRAMs were clocked 21 to 29 ps ahead at FF (46 to
54 ps at SS), which met their 50 ps input hold without buffer chains on the 828
SRAM inputs of a way (6 x 138) and took that time from the address path. At
832 ps they are clocked late: 16 to 24 ps after the mean arrival at FF on the
tree in brc_way_route_7, which leaves the SRAM inputs -18.7 ps of hold at FF
before repair and puts a hold buffer on 11 of them. Routing brings the SRAM
clock about 25 ps earlier than the tree's estimate, to 4.5 to 8.2 ps ahead at
SS.

Clock gates are ASAP7 ICG cells behind `brc_icg`, with their test enable on
`scan_en`. They cover the valid and age groups and the pipeline's wide registers
(key, mask and read data).

Scan runs with both clocks at 10 ns, `scan_en` and `test_mode` high.

- Each partition has 8 chains on `scan_in[7:0]` and `scan_out[7:0]`.
- The top has 8 core chains. Chain k runs through the top's own segment k and then
  chain k of every way, `u_way0` to `u_way7`, with a lockup latch at each join.
  The 64 latches stand in the RTL behind `brc_lockup` (an ASAP7 DLLx1, open while
  `clk` is low, behind an AND2 with `scan_en`). In function they hold 0, so the
  partitions' scan inputs never toggle.
- One more chain (`scan_in[8]`) covers the `pclk` domain.
- Synchroniser and reset-synchroniser flops stay out of the chains.

Timing budgets
--------------

Setup is judged at SS 0.63 V 100 C with 5% OCV and 30 ps uncertainty, hold at SS
and FF with 8 ps. The budgets are worked at 832 ps, the shorter period, which
binds; at 952 ps every stage has 120 ps more. A register-to-register stage has
832 - 30 = 802 ps, or 802 /
1.05 = 764 ps of nominal delay, clock-to-output and setup included. An LVT scan
flop takes about 110 ps of that at SS (estimate), which leaves about 654 ps of
logic and wire. Buffered wire on M4 and M6 costs about 50 ps per 100 um at SS
(estimate from the kit's layer RC). The `fakeram_256x128` model has a typical
view only, so its 218 ps clock-to-output carries a 10% derate, 240 ps, and every
SRAM figure below is an estimate. The placed column is the worst func path of
the cycle at SS with ideal clocks, from the census of the 832 ps placements
with the Vt plan: the partition's rows from brc_way_place_4
(runs/brc_832_way_2.rst), the top's from brc_top_place_5 on a routed
partition's views (runs/brc_832_top_1.rst).
After the top's tree the way merge, the miss queue's compare and the lookup
and link inputs fall below 0 (same record).

======  ==============================================  ==========  ==========  ================================
cycle   path                                            budget, ps  placed, ps  note
======  ==============================================  ==========  ==========  ================================
1       `lkup_` pin to input register                   422         +303.3      input delay 380 ps
2       input register, 356 um of spine, op mux,        764         +111.5      buffered wire about 180 ps
        distribution register                                                   (estimate)
3       distribution register to partition pin          500         +126.7      top's 60% of the crossing
3       partition pin to input register                 302         +200.6      partition's own side
4       hash to SRAM address and chip enables           764         +51.5       SRAM setup included, SRAM clock
                                                                                taken as aligned
4       hash to index register                          764         +155.9
5       SRAM read, bank mux, syndromes                  764         +246.5      less 240 ps SRAM (estimate)
5       bank select to syndromes                        764         +136.7
5       valid and age read                              764         +59.4
6       correction, 272-bit compare, flags              764         +67.4
7       age and valid update, output register           764         +189.0
8       output register to partition pin                302         +123.1      partition's own side
8       partition pin to collect register               500         +360.6      top's 60% of the crossing
9       way merge                                       764         +53.3 
miss    queue, resolver and installer                   764         +29.3       queued key compare
10      merge register, 356 um of spine, output         764         +393.2      buffered wire about 180 ps
        register                                                                (estimate)
out     output register to `res_` pin                   372         +165.2      output delay 430 ps
======  ==============================================  ==========  ==========  ================================

In an earlier form of the pipeline, cycle 4 held the hash and the 512-entry valid
and age read (998 ps at 952 ps) and cycle 6 held correction, compare and the
valid and age write-back (1,028 ps). Both were well over the 878 ps of that
grade (review findings R9 and R10), so the index register and the cycle-7
update stage were added.

At 952 ps the SRAMs were clocked ahead of the registers, and the cycle 4
address path was the partition's worst path. At 832 ps that path is over its
budget in LVT while the read path keeps more than 200 ps, so the lever runs the
other way: the SRAMs are clocked at or after the mean register arrival, which
gives the address path time, takes it from the read path, and costs SRAM input
hold at FF (review finding G3). The Vt plan then puts the cells of the paths
under 50 ps of slack in SLVT after placement.

Port budgets count from the mean clock arrival at the block's registers, as
sign-off measures them. Inputs have a minimum delay of 0 from the same reference.

==============  =====  ============  ===========  =====================
ports           clock  outside, ps   block's, ps  nominal after OCV, ps
==============  =====  ============  ===========  =====================
`lkup_` in      clk    380           422          402
`res_` out      clk    430           372          354
`ft_` in, out   clk    475           327          311
`apb_` in, out  pclk   4,000         5,970        5,686
==============  =====  ============  ===========  =====================

A partition's own port budgets give the top 60% of the period on each crossing,
0.6 x 832 rounded up, 500 ps of input and output delay on `req_` and `rsp_`.
The partition keeps 832 - 500 - 30 = 302 ps for the register next to each pin.
The top's side covers a register, up to about 400 um of buffered wire (about
280 ps with the register, estimate) and the partition's pin. The mission grade
keeps the same absolute budgets at the ports of the top, and 572 ps on the
crossings.
Flat timing across both levels decides.

Vt use starts with LVT (flops and clock buffers) and adds SLVT only where timing
needs it, at most 35% of cells. The timing exceptions are the clock-domain
crossings (`set_max_delay` with hold false paths), the resets' hold false paths,
the test-mode case analysis and, in the top's functional mode, two false paths
into scan data: to every SI pin and to the partitions' `scan_in` pins. Both rest
on `scan_en` being 0 in function, which `make check-scan-exceptions-way` and
`make check-scan-exceptions-top` show on the routed netlists. Under the
functional case values OpenSTA's constant propagation finds every SE pin at 0,
the kit's SDFH function follows D whatever SI holds while SE is 0, and each
partition `scan_in` reaches only SI pins, through buffers. The top is read with
the partition's netlist, so the partitions' own SE pins are covered too. The
flow SDC's ten-cycle multicycles on the scan inputs, test controls and reset
are held by the scan shift simulation. The core chains' `scan_out` takes the
func budget in the flow SDC, a fifth of the period in one cycle.

Power grid and IR drop
----------------------

A partition has M1 and M2 rails, M5 and M6 straps, M5 straps over the SRAMs' M4
supply bars, and its supply pins on M6. The top has rails and M5 and M6 straps in
the spine and channels, an M8 and M9 mesh over the whole die, and via stacks from
M8 onto the partitions' M6 pins. There are no M7 straps, and via landings keep off
the reserved M7 tracks. The supplies come from a model of the chip's bump map,
given in the integration notes.

The static IR drop limit of 3% is shared out as 1.0% in a partition and 2.0% at
the top, because their drops add. At the typical corner's 0.7 V, where sign-off
analyses power, that is 7 mV and 14 mV. Each SRAM is taken as 3 mW, 18 mW per
partition and 144 mW for the die. At the top, sign-off charges each hardened
partition with its own run's power, since no other figure is given. The partitions'
logic power comes from the testbench's workload run and is not measured yet.

Manufacturability rules
-----------------------

A script generates three rules from the installed kit at build time, and a second
script counts violations on each routed database. Every count must be zero.

- Clock nets above the last buffer level use only M5 and M6 in partitions and M6
  and M7 at the top.
- Cells with five or more signal pins (scan flops, four-input complex gates) get
  one site of padding on each side.
- One M7 track in four, over the whole top outline, stays empty for the chip's
  routing across the pipe.

The detailed router joins a pin to its net with short M2 to M4 jogs wherever it
likes, and no setting limits one net's layers at its pins. So the flow of each
level routes the trunks itself between the global and the detailed route, and hands
them to the router as fixed wiring:

- The legalisation after the repair on the global routes moves each tree cell whose
  trunk pins lie under an M5 strap by whole sites until some part of each pin is
  0.1 um clear of it. It looks within 12 sites and 3 rows first, then within 36
  sites and 6 rows.
- Every trunk pin gets a straight via stack to the lowest trunk layer. It starts
  with VIA12 on an M1 access point, and on each layer it runs only to the nearest
  free track of the layer above, so that all of it stays within 0.192 um of the pin
  and every wire is on its track. Port and block pins start on their own layer.
  Stacks keep 0.048 um from other shapes on M4 to M7, the kit's end-of-line
  keep-out extension there. At the top the stacks of nets with the tree's
  non-default rule are planned first and keep its spacing (0.064 um on M6 and
  M7) where some stack allows it.
- The trunks alone are then routed on the trunk layers, with each stack top as a
  pin, and copied into the design as fixed wiring, the router's patches included.
  The signal nets are routed globally again with those wires as obstructions.
- After the detailed route the trunk wires are ordered from their pins for
  extraction, and the patches, which ordering drops, are written back.

At the top the landings run along M6 to a free M7 track beside the reserve. There
the trunks alone left two router violations at crowded landings on clean run 2's
database. The top's step therefore leaves to the detailed router each net that
its trunk route alone leaves in violation, and each net with a pin that gets no
legal stack, as signal nets; the step prints them, and the rule counts their
segments.

Verification
------------

The Python model (model/) holds the bit-exact hash, the SEC-DED code and the
lookup and install behaviour, and its tests run with `make test-model`. Two Murphi
models in model/murphi/ check the miss path as messages and the way pipeline
cycle by cycle, and `make model` runs them. Their results, and what their writer
had to decide, are in the model-checking note (doc/model_checking.rst).

- The message model covers the miss queue, resolver, link tags, installer and
  flush at two queue entries and two tags. Its mutations put back, one at a time,
  a WRITE riding a flush slot, a flush that drops a presented request, a missing
  hold-off after reset, a flush that frees held tags, a key that leaves the queue
  when its WRITE is issued rather than when it returns, and an installer that
  starts while one of its ops is in flight. Each must make the check fail.
- The pipeline model covers cycles 4 to 7 at two ways and two entries. Its
  mutations remove the write-wins rule, limit it to cycle 6, read valid and age in
  cycle 4, and apply the flush behind the slot's op.

The self-checking testbench drives `brc_top` with a forwarding-table responder that
holds a known table, and tests the partitions where they stand. The review table
(doc/design_review.rst) names the run that covers each case.
