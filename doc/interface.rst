Springwood-BRC interface
========================

Springwood-BRC caches BIER replication results for one switch pipe. A lookup
presents a 272-bit key {SD, SI, BitString} and a packet handle. The cache returns
the neighbor mask of the key on a hit, or flags the packet for recirculation on a
miss. Misses are resolved against the downstream forwarding table over the link on
the east edge and installed into the table without stopping lookups.

This note gives what is seen at the ports and registers. All times are in cycles of
the clock named, and an edge is a rising edge. A signal is sampled at an edge when
the value it holds just before that edge is taken, so the lookup sampled at edge T
is the one presented with `lkup_valid` high in the cycle before T. Where the first
flop of a synchroniser can resolve either way, the note says which edge can move.

Clocks and resets
-----------------

=========  =======  ====================================================================
port       dir      description
=========  =======  ====================================================================
clk        in       core clock, 952 ps (1.05 GHz) in mode func, 832 ps (1.2 GHz) in the faster grade
rst_n      in       core reset, active low, asynchronous to clk at the pin
pclk       in       APB clock, 10 ns, asynchronous to clk. It may stop between APB
                    transfers, but not during a core reset.
presetn    in       APB reset, active low, asynchronous to pclk at the pin
=========  =======  ====================================================================

Both resets are sampled by synchronisers, so both edges of each internal reset are
synchronous to its own clock. Minimum lengths:

- `rst_n` must be low for at least 64 `clk` cycles. That covers the four-flop reset
  synchroniser, the ten-stage lookup pipeline, and three `pclk` cycles for the APB
  side to see the core in reset.
- `presetn` must be low for at least 4 `pclk` cycles, which covers the APB slave's two
  synchronisers and its state machine.

Let L1 be the first `clk` edge at which `rst_n` is sampled low, and E1 the first at
which it is sampled high again. The core reset takes hold at L5 and is released
after E4. Let PL1 be the first `pclk` edge at which `presetn` is sampled low, and PE1
the first at which it is sampled high again. The APB slave's reset takes hold at PL3
and is released after PE2. The ports see the resets at these edges:

===============================================  ====================  ====================
event                                            mode func             test mode
===============================================  ====================  ====================
last lookup accepted                             L4                    L1 - 1
last lookup that gets its result                 L1 - 6                L1 - 10
last link transfer, either direction             L4                    L1
core registers, counters, table and queue reset  L5                    L1
`ft_req_valid` and `ft_rsp_ready` forced low     after L4 to after E4  after L1 to after E1
first lookup accepted                            E5                    E1
first link response accepted                     E5                    E2
first link request accepted, at the earliest     E134                  E130
STATUS[6] reads 1 in reads made at               E6 to E133            E2 to E129
last APB transfer completed on the bus           PL3                   PL1
first APB transfer taken by the slave            PE6                   PE4
===============================================  ====================  ====================

Lookups sampled from L1 - 5 to L4 are accepted but get no result, and lookups sampled
from L5 to E4 are ignored. A link transfer at L4 completes at the port, and the core
then loses it in the reset. A request that waits for the hold-off is presented after
E133 (E129 in test mode). `apb_pready` is low from PL3 until the slave completes a
transfer taken at PE6 or later.

The APB side sees the core reset three `pclk` edges late. A transfer that the slave
takes at `pclk` edge S is refused when edge S - 3 falls after L5 and not after E5.
Each end of that window can move by one `pclk` edge with the synchroniser.

In test mode (`test_mode` = 1) every synchroniser, those of the APB handshake
included, passes its input straight through, and the partitions take `rst_n` without
their own reset register. Each reset then acts at the first edge of its own clock
that samples it, which gives the test-mode column above, and the APB side sees the
core reset one `pclk` edge late. The core makes an APB access at the first `clk` edge
after S, and the transfer completes at S + 2. The minimum lengths hold in both modes.

Lookup (west)
-------------

==================  ====  ====================================================
port                dir   description
==================  ====  ====================================================
lkup_valid          in    a lookup is presented in this cycle
lkup_bitstring      in    BitString[255:0]
lkup_si             in    set identifier [7:0]
lkup_sd             in    sub-domain [7:0]
lkup_handle         in    packet handle [15:0], returned with the result
==================  ====  ====================================================

There is no backpressure. A lookup can be presented in every cycle, and every
accepted lookup gets exactly one result, except those that a core reset catches in
flight (see Clocks and resets). Lookups presented while the core is in reset are
ignored and get no result.

Result (east)
-------------

==================  ====  ====================================================
port                dir   description
==================  ====  ====================================================
res_valid           out   a result is presented in this cycle
res_hit             out   1: hit, `res_nbr_mask` is valid; 0: miss, recirculate
res_nbr_mask        out   neighbor mask [63:0] of the key, 0 on a miss
res_handle          out   the lookup's handle [15:0]
==================  ====  ====================================================

Results come in lookup order with a fixed latency of 10 cycles. A lookup sampled at
edge T has its result sampled by the receiver at edge T+10 (`res_valid` is high in the
cycle after edge T+9). Throughput is one lookup per cycle. `res_valid` is low in
cycles that carry no lookup result, and `res_hit`, `res_nbr_mask` and `res_handle` are
0 then.

A lookup hits when some way holds a valid, correctable entry whose key equals the
lookup's key. The returned mask is the mask that was installed for the key. An
uncorrectable entry never hits, so a lookup can hit in one way while another way's
candidate is uncorrectable. If several ways hit, the lowest way's mask is returned
and every hitting entry's age is cleared. Several ways hold one key only when an
entry is corrupted into a copy of another key beyond what SEC-DED detects, which
error injection cannot produce.

Forwarding-table link (east)
----------------------------

==================  ====  ====================================================
port                dir   description
==================  ====  ====================================================
ft_req_valid        out   a request is presented
ft_req_ready        in    the table accepts the request
ft_req_sd           out   sub-domain [7:0]
ft_req_si           out   set identifier [7:0]
ft_req_bit          out   bit position k [7:0] in the BitString
ft_req_tag          out   request tag [3:0]
ft_rsp_valid        in    a response is presented
ft_rsp_ready        out   the cache accepts the response
ft_rsp_fbm          in    forwarding bit mask [255:0] of bit k
ft_rsp_nbr          in    neighbor index [5:0] of bit k
ft_rsp_nbr_valid    in    1: `ft_rsp_nbr` is valid; 0: bit k has no neighbor
ft_rsp_tag          in    tag [3:0] of the request answered
==================  ====  ====================================================

Both directions are valid/ready links. A transfer happens at an edge where valid and
ready are both high. Once `ft_req_valid` is high, it and the request fields stay
unchanged until the request is accepted, whatever else happens, flushes included.
A core reset is the only exception, and it drops a presented request at the edge
given in Clocks and resets. The table holds a presented response, its fields
unchanged, until it is accepted. `ft_rsp_ready` is high except where a core reset
forces it low, at the edges given in Clocks and resets.

A request accepted at edge X must be answered by a response accepted at an edge from
X + 1 to X + 128. Responses may come in any order. This bound is the link partner's
longest response time and is part of the integration contract.

Tags are issued in turn, 0 to 15 and round again. A tag is held from X + 1 until the
edge after its response is accepted, or until X + 129 when no response came. The
resolver tests tags at every edge from the first at which its next request could be
presented (Z + 3, R + 3 or X + 130, see Resolution) up to the edge at which it
presents that request or resolves the key. At each of these edges it tests the next
tag as its hold stood after the edge before. A held tag is passed over, and the next
tag is tested at the next edge, so the resolver waits while all 16 are held. A free
tag is taken for the request presented after that edge. Where no request is presented
then, because the key is resolved or the request still waits (see Resolution), the
free tag is tested again at the next such edge.

A response is used only when it answers the live request, the one that the resolver
waits for, within its bound. Any other response is accepted, dropped, counted in
FT_UNEXP, and ends the hold of its tag. That covers a tag that is not held, a request
abandoned by a flush or a reset, and an answer after X + 128.

If the live request has no answer by X + 128, the same bit is presented again under
the next free tag, after edge X + 130 at the earliest, so that it can be accepted at
X + 131. A response later than X + 128 is dropped and counted, unless its tag has
been issued again in the meantime and is live. It is then taken as the answer to the
new request, so the table must keep the bound.

After a core reset no request is accepted before the edge given in Clocks and
resets (E134), so that a response to a request from before the reset finds no tag
held. The table must deliver such a response at least two edges before that edge,
even when its own 128 cycles end during the reset, because the cache accepts no
response while `ft_rsp_ready` is low. Such responses are accepted, dropped and
counted. The first request after a reset carries tag 0.

Resolution
----------

For a key {SD, SI, B} the cache builds the neighbor mask M as follows, and installs
{key, M}:

1. M = 0.
2. While B is not 0: let k be the lowest set bit of B. Request (SD, SI, k). When its
   response arrives, clear every bit of B that is set in `ft_rsp_fbm`, clear bit k of B,
   and if `ft_rsp_nbr_valid` is 1 set bit `ft_rsp_nbr` of M.

A key with an all-zero BitString is installed with M = 0 and no request. Because bit k
is always cleared, a key needs at most 256 requests. One request is live at a time.
Requests from before a flush can still be unanswered beside it, at most one per tag.

The resolver serves queued keys oldest first. Let Z be the later of the edge at which
a key is queued and the edge at which the key ahead of it is resolved. The key's
first request is presented after Z + 3, and after a response accepted at R the next
one is presented after R + 3. Both wait for the hold-off after a reset and for a free
tag, and after a flush also for the acceptance of a request still presented from
before it. If that request is accepted at X, the next is presented after X + 1 at the
earliest. A key is resolved at R + 3 after its last response, or at Z + 3 when its
BitString is all zero. That edge is called D below.

Install, miss queue and ordering
--------------------------------

The top sends the table one op per cycle, each in its own slot. The lookup sampled at
edge T takes the slot of T. The slot of an edge that samples no lookup can carry the
installer's PROBE or WRITE, except the flush slot, which carries neither.

The miss of a lookup sampled at T meets the four-entry miss queue at T + 10, as the
queue stands before that edge:

- If CTRL.FILL is 0 after edge T + 9, the miss is neither queued nor counted in
  MERGES or DROPS.
- Otherwise, if its key equals a queued key, it is merged and counted in MERGES, also
  when the queue is full.
- Otherwise, if the queue holds four keys, it is dropped and counted in DROPS. A key
  that leaves at T + 10 does not make room.
- Otherwise the key is queued at T + 10.

A key stays in the queue while it waits, resolves, and is probed and written. FILL
steers only new misses, so keys already queued are resolved and installed whatever
its value.

The installer takes resolved keys in queue order, with one op in the table at a
time. The PROBE takes the slot of the first edge P that samples no lookup, at or
after D + 1 and at least 11 edges after the slot of the installer's previous op, an
op abandoned by a flush included. If any way already holds the key, the install is
skipped and counted in SKIPPED, and the key leaves the queue at P + 10. Otherwise
the WRITE takes the slot of the first edge Q at or after P + 10 that samples no
lookup, and the key leaves the queue at Q + 10. With a lookup in every cycle no
install proceeds and the queue fills. With no lookups at all, a key whose last
response is accepted at R is written in the slot of R + 14.

A key is queued only by a lookup that read the table without it, and the installer
is the table's only writer, so in operation the PROBE does not find its key present
and SKIPPED stays 0.

The PROBE reads the key's candidate entry in every way. The victim is the first way
whose candidate is invalid, else the way whose candidate has the largest age, the
lowest way on a tie. A candidate that the PROBE finds uncorrectable is invalidated by
it and counts as invalid in this choice. The WRITE stores
{key, M} in the victim with age 0 and adds one to the candidate's age in every other
way, saturating at 3, whether that candidate is valid or not. The age that it adds
one to is the age as it stands after Q + 3.

A lookup sampled at T reads the table before the WRITE when T < Q and after it when
T > Q, so the lookup sampled at Q + 1 is the first that is sure to hit. A lookup of
the key sampled before Q misses and, with FILL set, merges, because its miss meets
the queue by Q + 9, before the key leaves.

The table is read and updated at fixed edges after the edge T of each slot:

=================================================  ========================
step                                               edge
=================================================  ========================
SRAM read, or SRAM write of a WRITE                T + 3
valid and age read by a lookup or PROBE            as they stand after T + 3
valid and age update of a WRITE                    T + 4
every valid bit cleared by a flush                 T + 4
age cleared by a hit, or entry invalidated         T + 6
=================================================  ========================

An op therefore sees every WRITE and flush of earlier slots, and the hit and
invalidate updates of slots up to T - 3, but not those of the two slots directly
ahead of it. The op in the flush slot reads every entry as invalid. Where a WRITE's
update and an earlier slot's hit or invalidate fall on one entry at one edge, the
WRITE's update wins, and the other is lost. A hit sampled at Q - 2 on an entry that
the WRITE ages therefore leaves it at its old age plus one, not at 0 or 1. An invalidate is also dropped when the WRITE of the next slot
has stored into the same entry, so an entry written after an uncorrectable read stays
valid. Ages only steer the victim.

Where requests meet on one entry or resource, the outcome is:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - lookup sampled after the WRITE's slot (T > Q)
     - hits and returns the new mask
   * - lookup of the key sampled before the WRITE (T < Q)
     - misses and merges, counted in MERGES, not queued again
   * - lookup and WRITE on one entry, different keys
     - the lookup sees the old entry whole when T < Q and the new one whole when T > Q
   * - further misses of a key that is queued, resolving, being probed or being
       written
     - merged and counted in MERGES until the key leaves at P + 10 or Q + 10
   * - two misses of one new key in consecutive cycles
     - the first is queued, the second merged
   * - a miss that matches a queued key while the queue is full
     - merged, not dropped
   * - next key's PROBE and the previous key's WRITE
     - the PROBE comes at least 11 slots later and sees the WRITE
   * - hit's age update and a WRITE's ageing on one entry
     - applied at T + 6 and Q + 4, and the WRITE's wins where both fall at one edge
   * - single-bit error in a valid entry
     - corrected, hit as normal, counted in CORRECTED on every read, never written
       back
   * - uncorrectable entry
     - no hit in that way, counted once in UNCORR and invalidated at T + 6. The next
       two slots read it as uncorrectable too and count again.
   * - uncorrectable read and a WRITE to that entry in a later slot
     - the read misses in that way and counts in UNCORR, and the written entry stays
       valid
   * - uncorrectable entry in one way, the key valid in another
     - hit from the other way, counted in UNCORR
   * - flush against a queued, resolving or installing key
     - abandoned at A + 1 (see Flush)
   * - flush and a presented link request
     - the request stays until accepted, and its response is dropped and counted
   * - flush and lookups in flight
     - lookups sampled up to A - 1 see the old table, from A on the flushed one
   * - CTRL write and misses in flight
     - the new FILL governs the misses of lookups sampled from A - 9 on
   * - INJECT write and an install WRITE
     - see Error injection
   * - all-zero BitString
     - installed with mask 0 and no request

Flush
-----

A flush is requested by writing CTRL with FLUSH set. A CTRL write always loads FILL
from bit 0 as well, so 0x3 flushes and keeps filling. Let A be the `clk` edge at which
the core makes the write (see APB). The slot of A is the flush slot:

- Lookups sampled up to A - 1 read the table as it was. The lookup sampled at A and
  every later one see every entry invalid until keys are installed again.
- Misses of lookups sampled up to A - 10 meet the queue before the flush and are
  counted there. Misses of lookups sampled from A - 9 to A are discarded, neither
  queued nor counted in MERGES or DROPS. Later misses are handled as usual.
- The queue is emptied and the resolver and installer are abandoned at A + 1. No op of
  an abandoned key takes a slot from A on.
- A WRITE in the slot of Q ≤ A - 1 still writes its entry. Lookups sampled from Q + 1
  to A - 1 hit it, and the flush clears it. It counts in INSTALLS only when
  Q ≤ A - 10.
- A PROBE in the slot of P ≤ A - 1 still counts in CORRECTED and UNCORR at P + 10.
- A link request that is presented after edge A, also one first presented there,
  stays unchanged until accepted. At A + 1 the resolver neither takes nor passes over
  a tag, and no request of an abandoned key is first presented after that edge or any
  later one. Every response accepted at A or later that answers a request accepted up
  to A, or the request presented after A, is dropped and counted, the live request's
  included. Responses accepted up to A - 1 are used before the resolution is
  abandoned. Held tags stay held.

From the ports, A is the third `clk` edge after the `pclk` edge at which the slave
takes the write, or the fourth where the request's synchroniser resolves late. The
write completes on the bus more than three `pclk` cycles after A, so every lookup
sampled after the write completes sees the flushed table.

Error injection
---------------

Writing INJECT with ARM set arms an error for the next install WRITE. The WRITE in the
slot of Q takes INJECT as it stands after edge Q, so an INJECT write made by the core
at edge A arms the first WRITE with Q ≥ A. A WRITE with Q = A - 1 carries the previous
setting, and the new one is kept.

The armed WRITE stores the entry with bit BIT of SEC-DED word WORD (0 to 5) inverted,
and with DOUBLE set also bit (BIT+1) mod 64 of the same word. WORD values 6 and 7 arm a
WRITE that stores no error. Lookups of that key then see a corrected entry (single) or
an uncorrectable one (double). ARM clears at Q + 1, also when a flush then clears the
WRITE's entry. An error that no WRITE has taken stays armed through a flush. Words and
the entry format are given in the specification.

APB (south)
-----------

==================  ====  ====================================================
port                dir   description
==================  ====  ====================================================
apb_psel            in    select
apb_penable         in    access phase
apb_pwrite          in    1: write
apb_paddr           in    byte address [11:0], word aligned
apb_pwdata          in    write data [31:0]
apb_prdata          out   read data [31:0], valid while `apb_pready` is high
apb_pready          out   transfer completes
apb_pslverr         out   transfer error, valid while `apb_pready` is high
==================  ====  ====================================================

The slave follows APB with wait states. It takes a transfer at the first `pclk` edge
of the access phase, edge S, where a slave without wait states would complete it,
but not before PE6 after an APB reset. It refuses an address outside the map, an
address that is not word aligned included, and a transfer taken while it sees the
core in reset (see Clocks and resets). A refused transfer completes at S + 1 with
`apb_pslverr` = 1 and has no effect, and a read then returns 0.

Any other transfer crosses to the core by a four-phase handshake. The core makes the
access at edge A, the third `clk` edge after S or the fourth where the synchroniser
resolves late. A read returns the registers as they stand before A, and a write takes
effect at A. The transfer completes at S + 4 with `apb_pslverr` = 0, and a write
returns 0 on `apb_prdata`. Writes to read-only registers are ignored without an error.
Only one transfer is in flight, so transfers take effect in bus order.

=======  ==========  ====  =====  ===========================================================
offset   name        type  reset  fields
=======  ==========  ====  =====  ===========================================================
0x000    CTRL        RW    0x1    [0] FILL: queue misses for install; [1] FLUSH: write 1 to
                                  flush, reads 0
0x004    STATUS      RO    0x0    [2:0] queue occupancy; [3] resolver busy; [4] installer
                                  busy; [5] injection armed; [6] link hold-off after reset;
                                  [7] flush pending, reads 0
0x008    WAYS        RO    8      [3:0] number of ways
0x00C    INJECT      RW    0x0    [0] ARM; [1] DOUBLE; [4:2] WORD; [10:5] BIT
0x010    LOOKUPS     RO    0      lookups returned
0x014    HITS        RO    0      lookup hits
0x018    MISSES      RO    0      lookup misses
0x01C    DROPS       RO    0      misses dropped on a full queue
0x020    MERGES      RO    0      misses merged with a queued key
0x024    INSTALLS    RO    0      install writes that returned
0x028    SKIPPED     RO    0      installs skipped because the key was present
0x02C    CORRECTED   RO    0      lookups and probes that read a valid entry with a corrected
                                  error in some way, whatever its key
0x030    UNCORR      RO    0      lookups and probes that read a valid, uncorrectable entry in
                                  some way
0x034    FT_REQ      RO    0      link requests accepted
0x038    FT_UNEXP    RO    0      link responses dropped
=======  ==========  ====  =====  ===========================================================

Bits outside the listed fields read 0 and ignore writes. The counters are 32 bits,
wrap, and are cleared by a core reset. Registers live in the core domain, so a core
reset returns them to their reset values.

STATUS[3] is set at Z + 1 of the key being resolved and cleared at its D. STATUS[4] is
set at the later of D + 1 and O + 11, O being the slot of the installer's previous op,
and cleared when the key leaves. A flush clears both at A + 1. STATUS[6] is set again
by the hold-off that follows every core reset, at the edges given in Clocks and
resets. STATUS[7] never reads 1, because a flush has taken effect before its own write
completes.

Each counter counts at a fixed edge after its event, and a read made at A includes
every count made at edges up to A - 1:

=====================================  ===================================================
counter                                counted at
=====================================  ===================================================
LOOKUPS, HITS, MISSES                  T + 10, for the lookup sampled at T
CORRECTED, UNCORR                      T + 10 for a lookup, P + 10 for the PROBE of slot P
MERGES, DROPS                          T + 12
INSTALLS                               Q + 12
SKIPPED                                P + 12
FT_REQ                                 X + 3, for the request accepted at X
FT_UNEXP                               Y + 3, for the response accepted at Y
=====================================  ===================================================

STATUS[4:0] and STATUS[6] show the miss path as it stood after edge A - 2, and every
other field and register as it stood after A - 1.

Resets alone and together
-------------------------

A core reset alone (`rst_n`) empties the table, the miss queue, the resolver and the
lookup pipeline, and returns the core registers to their reset values, at the edges
given in Clocks and resets. The APB slave keeps running:

- A transfer that the slave takes while it sees the core in reset is refused.
- Any other transfer completes with `apb_pslverr` = 0 and takes effect exactly once.
  If the core makes the access at L4 or earlier, a write takes effect then and is
  undone by the reset, a read returns pre-reset values, and the transfer can complete
  while the reset lasts. Otherwise the access waits and is made at E5 (E1 in test
  mode) on the reset register file, and a read returns post-reset values. The
  transfer then completes at the fourth `pclk` edge after E5, or the fifth where the
  synchroniser resolves late (the second after E1 in test mode).

An APB reset alone (`presetn`) resets the APB slave and its synchronisers only. The
core, its registers and the lookup path keep running.

- A transfer that the slave took at PL2 or earlier is made by the core exactly once.
  It completes on the bus only if its completion edge is at or before PL3.
- The slave takes no transfer from PL3 until PE6. The APB master must end its transfer
  when `presetn` asserts. A transfer still presented at PE6 is taken then as a new
  one, so a write is made a second time.

Both resets together act as both of the above. A request that the APB reset drops at
PL3 before the core has made it is never made. The core makes a waiting request at E5
if the request is still raised at E3, and never if it was dropped before. Where PL3
and E3 nearly coincide, either outcome can occur.

Test ports (south)
------------------

==================  ====  ====================================================
port                dir   description
==================  ====  ====================================================
scan_en             in    scan shift enable; opens every clock gate
test_mode           in    1: test mode, reset synchronisers bypassed
scan_in[8:0]        in    chain inputs: [7:0] core chains, [8] APB chain
scan_out[8:0]       out   chain outputs
==================  ====  ====================================================

In mode shift both clocks run at 10 ns, with `scan_en` = 1 and `test_mode` = 1. Scan
flops are inverting, so a chain of N flops returns its input inverted N times after N
shift cycles.

Way partition ports
-------------------

Each way partition `brc_way` (instances `u_way0` to `u_way7`) has the ports below.
Every input is registered next to its pin and every output comes from a register.
An op sampled at the partition's pins at edge T gives its response after edge T+4. It
is the slot of edge T - 2 in the table of reads and updates above, and follows the
same order.

==================  ====  ====================================================
port                dir   description
==================  ====  ====================================================
clk                 in    core clock
rst_n               in    synchronous reset from the top, active low
req_valid           in    `req_op` is valid
req_op[1:0]         in    0 NOP, 1 LOOKUP, 2 PROBE, 3 WRITE
req_flush           in    clear every valid bit, so the slot's own op reads its
                          entry as invalid and its WRITE leaves it invalid
req_key[271:0]      in    {SD, SI, BitString}
req_mask[63:0]      in    mask to write
req_target          in    this way is the WRITE's victim
req_inj_en          in    inject an error into this WRITE (target way only)
req_inj_double      in    double error
req_inj_word[2:0]   in    SEC-DED word 0 to 5
req_inj_bit[5:0]    in    bit in the word
way_seed[31:0]      in    hash seed, a distinct constant per way
rsp_valid           out   response to an op with `req_valid`
rsp_hit             out   LOOKUP or PROBE hit in this way
rsp_mask[63:0]      out   mask on a hit, else 0
rsp_entry_valid     out   candidate entry was valid when read
rsp_age[1:0]        out   candidate entry's age when read
rsp_corrected       out   valid entry had a corrected error
rsp_uncorrectable   out   valid entry was uncorrectable
scan_en             in    scan shift enable
test_mode           in    test mode: reset register bypassed
scan_in[7:0]        in    chain inputs
scan_out[7:0]       out   chain outputs
==================  ====  ====================================================
