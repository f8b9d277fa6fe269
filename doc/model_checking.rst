Springwood-BRC model checking
=============================

The miss path and the way pipeline were checked with two small Murphi models
before their RTL was written. The message model covers the miss queue, the
resolver with its link tags, the installer and the flush, as messages between the
top, the way pipeline and the forwarding table. The pipeline model covers cycles 4
to 7 of a way, cycle by cycle, with its SRAM entries and valid flops. Both are in
model/murphi/ and `make model` runs them with Rumur (Debian package `rumur`).

Each model also carries a few mutations, constants that put back one hazard of the
plan at a time. `model/murphi/run.sh` checks each model as written, which must pass,
and then each mutation, which must fail with a named assertion. A model that does
not build, does not finish within 300 s, or fails for another reason makes the
script exit non-zero.

Message model
-------------

We model the smallest case in which requests collide:

- two queue entries, which still show merging and a drop on a full queue;
- two link tags;
- three keys with two-bit BitStrings (one SD and SI for all), so a key needs one or
  two requests;
- a forwarding table with two contents that resolve every key differently, and
  whose contents change at every flush slot;
- a way pipeline with two ops in flight, returning in order. The table of the
  cache is a map from key to mask, and an op acts on it when the op mux issues it,
  which is exact because every op reaches the table in slot order.

The forwarding table accepts a presented request at any time, answers accepted
requests in any order and keeps pending answers across a core reset. The cache
side follows brc_miss: a registered request that stays until accepted, a stale
mark on a presented request at a flush, per-tag holds, one live tag, the
hold-off after reset, a one-bit generation, and an installer that probes, then
writes, and has at most one op in flight.

A message that the receiving state does not expect is an assertion. Ghost fields
record whether a pending response or an op in flight predates a flush or a core
reset, so the model can tell a correct drop from a lost message.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - property
     - check
   * - ownership
     - A WRITE never installs a key already in the table, nor one abandoned by a
       flush. A tag is never presented or accepted while the table still holds an
       unanswered request on it. A live tag is always held.
   * - data
     - Every valid table entry holds the resolution of its key against the current
       table contents, through any number of flushes. A response is applied only
       if it belongs to the request the resolver waits for and predates no flush.
   * - order
     - A request that the table has seen presented stays unchanged until accepted.
       A key is never queued again while its install is under way. Probe and
       write replies from before a flush are never taken, and current ones are
       never lost.
   * - deadlock
     - From every state in which lookups, flushes and resets stop, the queue,
       resolver and installer drain (Rumur `liveness`, checked from every state).

Cover points must be reached, or the run fails: merges while the key resolves,
is probed and is written, a drop on a full queue, a completed install, a WRITE
returning after a flush, a stale request accepted after a flush, and dropped
responses of abandoned and pre-reset requests.

Left out:

- Core reset is one atomic step. The 128-cycle bound is modelled as the hold-off
  ending only once every pre-reset response has been answered.
- Tag timeouts never fire, because a table that keeps its bound always answers
  first. The bench covers the RTL's timeout and reissue path instead (case C14
  of the collision table in the design review).
- Victim choice, ages, ECC and eviction are left out. CTRL.FILL is always set.
- The return register inside brc_miss is folded into the return step.

Pipeline model
--------------

The model holds the four pipeline registers of cycles 4 to 7 and, for two ways of
two entries, the SRAM entry (key, mask, uncorrectable flag) and the valid flop. Two
keys have their own entries in way 0 and share entry 0 of way 1. One rule is one
clock edge, and every update reads the values from before the edge:

- cycle 4: the SRAM is accessed at the end of the cycle, a WRITE writes the target
  way and a lookup captures its entry in every way;
- cycle 5: valid is read from the flops, masked by the slot's own flush, then
  WRITE sets valid in the target way and a flush clears every valid bit;
- cycle 6: the hit and uncorrectable flags are formed from the cycle-5 valid and
  the cycle-4 data;
- cycle 7: an uncorrectable entry is invalidated, unless a WRITE to the same index
  of that way is in cycle 5 or cycle 6.

At every edge a new op enters cycle 4: NOP, LOOKUP or WRITE of either key to either
way, with either mask or an injected double error, and with or without the flush
bit (never on a WRITE, as at the op mux). A reference table applies every op in
slot order when it enters, and each lookup's hit and mask at cycle 6 must match it.
This one comparison covers the four checks:

- a lookup behind a WRITE's slot hits with the new mask;
- no lookup sees valid and data of two different writes, since it would return a
  mask other than the last write's;
- an uncorrectable invalidate that clears a newer write makes a later lookup miss
  an entry that slot order has present;
- a lookup behind a flush that hits an older entry differs from the reference.

When a WRITE sets a valid bit at the edge where an older lookup's invalidate clears
it, the model applies the invalidate last, so only the write-wins compare protects
the WRITE.

Left out:

- The ages. No check reads them. The interface note states the outcome of a
  hit's age update against a write's ageing on one entry (row C6 of the collision
  table), and the bench's collision run checks it. They share the valid bit's update points, cycle 5 for WRITE and cycle 7
  for hits.
- PROBE, which takes the lookup's path through the pipeline and differs only in
  its age update.
- Single-bit errors, which correct to the stored entry.
- With three keys over all four entries the model ran past 300 s, so it was cut to
  two keys, and way 1's second entry is never indexed.

Results
-------

`make model` on Rumur 2025.02.02 with three threads takes about four minutes. A
flaw can show more than one symptom, and with three threads the first one reported
can vary, so run.sh accepts any of the symptoms listed for it. The table gives one
run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - run
     - result
     - states, time
   * - brc_messages
     - pass
     - 2,308,752 states, 44 s (liveness included)
   * - brc_way_pipe
     - pass
     - 2,071,506 states, 90 s
   * - messages, WRITE in the flush slot
     - fails as expected
     - "install after the flush that abandoned it"
   * - messages, flush withdraws the request
     - fails as expected
     - "presented request changed before it was accepted"
   * - messages, no hold-off after reset
     - fails as expected
     - "request presented on an unanswered tag"
   * - messages, flush frees held tags
     - fails as expected
     - "response with no request"
   * - messages, key leaves at WRITE issue
     - fails as expected
     - "key queued again while its install is under way"
   * - messages, no wait for the op in flight
     - fails as expected
     - "probe reply from before a flush taken"
   * - pipeline, no write-wins
     - fails as expected
     - "lookup missed an entry that op order has present"
   * - pipeline, write-wins in cycle 6 only
     - fails as expected
     - "lookup missed an entry that op order has present"
   * - pipeline, valid read in cycle 4
     - fails as expected
     - "lookup hit an entry that op order has flushed, invalidated or replaced"
   * - pipeline, flush behind the slot's op
     - fails as expected
     - "lookup hit an entry that op order has flushed, invalidated or replaced"

What the models found
---------------------

The first message model let the installer start a new key while one of its ops
from before a flush was still in the pipeline. The generation is one bit, so two
flushes within one return latency make it match again. The counterexample:

#. Lookups of keys A and B are issued. A misses, is queued, resolved, and its
   PROBE is issued.
#. Two flushes follow before that PROBE returns.
#. The lookup of B returns after both flushes with a generation that matches
   again, so B is queued, resolved, and its PROBE is issued.
#. The PROBE of A returns first, matches the generation and the slot, and is taken
   as B's reply.

The installer now starts a key only when its previous op has returned, including an
op abandoned by a flush. A stale reply then always finds the installer idle. The
miss of B is queued and resolved after the flush, which is harmless because its
resolution starts after the flush. The remaining runs found no fault in the design
as written. The mutations show what each rule of the specification protects.

The model also shows that a PROBE never finds its key installed: a key that misses
while queued, resolving or being installed is merged, and a lookup behind the WRITE
hits. The skip path of the installer therefore guards only table states that the
model leaves out, such as ECC errors and eviction.

Decisions
---------

These points were not settled by the specification and were decided while writing the
models and brc_miss:

- The installer has at most one op in the pipeline, across flushes (see above).
- Returns are registered inside brc_miss, and the queue compares and allocates in
  the next cycle, so an entry allocated at one edge is compared at the next and
  back-to-back duplicates merge without a bypass. Every missing key is written
  into the free tail entry ahead of the merge decision, which becomes valid only
  on allocate. This keeps the 272-bit compare off the load enables.
- A miss is queued only when its return carries the current generation. The op
  mux tags the flush slot with the generation before the flush, so misses of
  lookups issued before or in the flush slot are not queued and are not counted
  in DROPS. The packet recirculates and misses again.
- A response handled in the cycle of a flush is dropped and counted in FT_UNEXP,
  even if it belongs to the live tag.
- Tags are used in turn, and a held tag is passed over.
- A hold runs from the registered accept to the registered response, so the 128
  cycles are counted exactly. If the live tag's 128 cycles pass without an answer,
  the same bit is requested again under a new tag, and a late answer is dropped
  and counted.
- The hold-off counts 128 cycles from the first cycle out of reset. The first
  request can be presented in cycle 129.
- `ft_req_valid` and `ft_rsp_ready` are gated by the reset directly, so neither
  port takes a transfer while brc_miss is in reset.
- The pipeline's write-wins compare matches any WRITE to the same index of the way
  in cycle 5 or 6, target or not. Skipping an invalidate for a WRITE to another
  way only leaves the uncorrectable entry valid until the next lookup of it.
- In the message model the forwarding table's contents change at the flush slot.
  Resolutions that mix contents from before and after a table update but complete
  before the flush are flushed with it.

Cases for the testbench
-----------------------

Each counterexample is a bench case. The first six run at the top, the last is a
unit case because APB writes are too far apart to flush twice within one return
latency.

.. list-table::
   :header-rows: 1
   :widths: 5 55 40

   * - case
     - sequence
     - expected
   * - M1
     - Resolve a key, let its PROBE return a miss, then write CTRL.FLUSH while the
       WRITE waits for a slot behind lookups. Change the responder's table before
       the flush.
     - The WRITE never rides the flush slot. The key misses after the flush and,
       once refilled, returns the new mask (R3).
   * - M2
     - Hold `ft_req_ready` low with a request presented, flush, then raise it.
     - The request stays unchanged until accepted, its response is dropped and
       counted, and the next install uses the new table (R4).
   * - M3
     - Accept a request, reset the core at minimum length before the response,
       answer after the reset, and miss a new key right after it.
     - No request for 128 cycles after the reset, the old response is dropped and
       counted, every installed mask is correct (R5).
   * - M4
     - Accept a request, flush, and answer it late (near 128 cycles) while a new
       key resolves.
     - The new key never uses the held tag, the late response is dropped and
       counted.
   * - M5
     - Look up a key in the last free slot before its WRITE, so that the lookup
       returns after the WRITE was issued.
     - The lookup misses and is merged (MERGES), not queued again. A lookup one
       slot after the WRITE hits.
   * - M6
     - Install a key with an injected double error, look it up, and let the
       reinstall's WRITE take a slot one, then two, behind a second lookup of it.
     - The uncorrectable invalidate never clears the new entry, and a lookup after
       the WRITE hits.
   * - M7
     - Look up a key in a flush slot and in the slot after it.
     - Both miss.
   * - U1
     - brc_miss alone: a PROBE in flight, two flush pulses within its return
       latency, then a new miss.
     - The stale PROBE reply is not taken, and the new key is probed only after it
       returns.
