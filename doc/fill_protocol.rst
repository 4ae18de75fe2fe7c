Tile fill protocol
==================

The scheduler admits a block by looking up each tile of its footprint in the
tags. A hit pins the way. A miss chooses a victim way, retags it as pending,
pins it and allocates a staging slot, and fetch issues one four-beat burst with
ARID equal to the slot. Beats are written into the staging buffer as they
arrive, in any order across IDs. Beat 0 of a slot hands the tile to decoder
tile_x[0], straight from the port register or once it is written, and the
decoder reads the later words when their written bits are set. The decoder
writes the tile into the window cache, and the way becomes ready after the last
of those writes. The window reads the oldest block once every tile of its
footprint is ready, and the block then retires and unpins its ways. The rules
below are the ones the RTL of tnr_tags, tnr_fetch and tnr_decoder implements,
and both Murphi models follow them within the limits listed under Models.

Tag table
---------

Each of the 32 sets holds four ways and one pseudo-LRU tree.

============ ====== =====================================================
field        bits   meaning
============ ====== =====================================================
valid        1      way holds a tile or a fill for it
half         2      one for each bank of the set's pair, set after the
                    bank's last write of the tile
tag          \-     tile_y and tile_x bits above the set index
pin          3      blocks in flight that use the way, 0 to 4
lru          3      per set, tree bits, pointing toward the older half
============ ====== =====================================================

The set index is {tile_y[1:0], tile_x[2:0]}. A way is ready when both of its
half bits are set, and it is in one of three states.

============= ===== ===== ===========================================
state         valid ready may be chosen as victim
============= ===== ===== ===========================================
invalid       0     0     yes
pending       1     0     no
ready         1     1     only with pin = 0
============= ===== ===== ===========================================

A pending way is always pinned, because only a lookup makes a way pending and
that lookup pins it, and a block unpins only after reading ready tiles.

Admission and victim choice
---------------------------

The tags take one lookup a cycle. A lookup reads its set and decides in that
cycle, and the set is written from the reply registers in the next cycle, when
the scheduler also records the way. A lookup is one of:

* hit (a valid way holds the tile, pending or ready): pin + 1, and the LRU
  bits on the path point away from the way;
* miss with an eligible way and a free slot: the victim is retagged with
  valid 1 and both half bits 0, its pin goes up by 1 from 0, the LRU bits are
  updated as for a hit, and the lowest-numbered free slot is allocated in the
  lookup cycle;
* stall (a lookup of the set that the previous lookup is writing, or a miss
  without an eligible way or without a free slot): nothing is written. The
  tags drop the lookup in the next cycle, and the scheduler sends the stalled
  tile again in the cycle after.

Unpin has a port of its own (see Window read and retirement). A pin count that
a set write raises and an unpin lowers in the same cycle keeps its value. A
lookup sees the pins and ready bits at the start of its cycle, so an unpin in
that cycle can make it stall but never lets it choose a pinned way.

An eligible way is invalid, or ready with pin 0. The victim is the first
invalid way in index order. Without one, the tree is walked from the root and
at each node the side the bit points to is taken, unless that side holds no
eligible way, in which case the other side is taken. The scheduler records the
way of every footprint tile in the block entry (16 x 2 bits a block), so that
the window and the unpin address the way without a tag compare.

Blocks are admitted, read and retired in order. A block starts its lookups only
after the last way of the previous block has been recorded. The 16 tiles of a
footprint lie in 16 different sets, so two lookups in consecutive cycles are
never of the same set, and the stall on a set being written is never taken. It
stays in the RTL as a guard.

Staging slots and the read port
-------------------------------

================ ====== ===================================================
slot field       bits   meaning
================ ====== ===================================================
set, way         7      tag table entry that the fill belongs to
written          4      one per beat, set in the cycle of the staging write
released         1      the decoder is done with the tile
burst open       1      AR accepted and the last beat not yet written
================ ====== ===================================================

A fill reaches fetch with the set write, and its address takes one more cycle
(tile row times stride). It then joins a request queue of 16 entries in the
order of allocation, and the AR register loads the queue head whenever it is
empty or its request is accepted in that cycle. An ARID is issued again only
after the slot is freed, which is after rlast of its previous burst, so at
most one burst is open on each ID. The rule holds across passes: a pass ends
only after every burst has ended, and only the start of the next pass frees
every slot at once.

R beats go through the port register and, if the staging port is taken, into
the two-entry skid buffer. In each cycle the staging port does one access, in
this order of priority:

#. a write of the oldest beat in the skid buffer, in the cycle after a decoder
   read took the port;
#. a decoder read (round robin between the two decoders when both ask);
#. a write of the oldest beat in the skid buffer;
#. a write of the beat in the port register.

The first rule keeps decoders that ask in every cycle from holding the skid
buffer back, so its oldest beat never loses the port two cycles in a row.

A beat in the port register that is not written in its cycle moves into the
skid buffer. The written bit of a beat is set in the cycle the beat is written
into the staging buffer, so it is seen by the decoders one cycle later, when
the SRAM already holds the beat.

``axi_rready`` comes from a flop and falls a cycle ahead. Its next value is set
when the skid buffer will hold no beat in the next cycle, or one beat while
``axi_rready`` is low now:

=========================== ============== ==================
skid beats in next cycle    rready now     rready next cycle
=========================== ============== ==================
0                           any            1
1                           0              1
1                           1              0
2                           any            0
=========================== ============== ==================

The count of beats in the next cycle includes the port register beat that moves
into the skid buffer. The current ``axi_rready`` stands in for a beat that may
be accepted in this cycle, because ``axi_rvalid`` may not reach the logic in
front of the flop.

With this port order and this ``axi_rready`` rule the skid buffer never holds
two beats, so its second entry is never used. A second beat would move in only
in a cycle in which a decoder read takes the port while the skid buffer holds a
beat and the port register holds another. No read took the port in the cycle
before, so the port then wrote the skid buffer's beat, or the port register's
beat when the skid buffer was empty. The skid buffer can hold a beat now only
if it held one then and took the port register's beat in that cycle. The beat
in the port register now was accepted in that cycle too, so ``axi_rready`` was
high while the skid buffer held a beat, which the rule allows only after a
cycle with ``axi_rready`` low, and the port register was then empty. A cover of
a full skid buffer, tried on the pipeline model, was not hit in its 3,507,169
states.

A decoder is done with a tile when its last group advances. It raises its
release in the next cycle, and fetch records the release a cycle later. A slot
is freed in fetch in a cycle in which it is released and all four written bits
are set. Its written bits are cleared in the next cycle, and the tags can
allocate it from the cycle after that, two cycles after it was freed.

Decoder hand-off
----------------

Decoder d takes the tiles with tile_x[0] = d. It holds one tile in its pointer
loop and one waiting behind it, and takes a tile from fetch whenever its
waiting register is empty. Fetch keeps a hand-off queue for each decoder (16
entries, so it never fills), in the order in which beat 0 arrives, and offers a
tile in one of two ways.

* Bypass. Beat 0 is in the port register and the decoder's queue is empty.
  Fetch offers the slot together with the beat, whether or not the beat is
  written in that cycle.
* Queue. Otherwise fetch offers the slot at the queue head once its beat 0 is
  written. A beat 0 in the port register that the decoder does not take is
  pushed onto the queue.

A tile taken while the loop is free (idle, or advancing its last group in that
cycle) starts at once, and a bypassed tile then loads its word 0 from the beat.
Otherwise the tile goes into the waiting register and starts when the loop is
free, reading word 0 from the staging buffer once it is written.

A decoder asks for the staging port for the word at its pointer or the word
after it, when that word's registered written bit is set and the word is
neither in its window nor already being read, so it can read both in
consecutive cycles. The word after is not asked for once the remaining groups
cannot reach it (group 15 that does not span, group 14 at or below nibble 32 of
its word). While group 14 or 15 advances and the loop reads nothing, the decoder
reads word 0 of its waiting tile. The read is kept if the waiting tile starts in
the cycle of the read or in the next one, and dropped otherwise. A slot stays
allocated after its decoder is done until its last beat is written, because a
tile that ends early, or whose beat 0 was bypassed, can leave beats of its
burst still to be written.

Window cache writes and ready
-----------------------------

A decoder stalls its pointer loop when its write queue is full. Each write queue
entry carries the set, the way and a flag on the last word of the tile for that
bank. Every decoder keeps a two-entry list of tiles whose writes are queued.
The way of the oldest tile in the list is set ready in the cycle after both of
its banks have written their flagged last word, and the entry leaves the list. A
decoder does not queue the first write of a tile while the list is full. Window
reads have priority over writes in each bank.

Window read and retirement
--------------------------

The window reads the oldest block in flight, and only when the registered ready
bits of every way in its footprint are set. After the last reference row of the
block has been read, the block retires, and in the next cycle the scheduler
unpins every recorded way of its footprint at once, on the tags' unpin port.
The block entry is freed at retirement, and a block admitted into it sends its
first lookup three cycles after the unpin at the earliest, so a way never holds
pins of more than four blocks.

Messages
--------

The message model treats each transfer below as a message. A message that
arrives in any state other than the one listed is an error of the model.

=============== ========================= ====================================
message         from, to                  accepted when
=============== ========================= ====================================
lookup          scheduler, tags           block admitting, next footprint tile
set write       tags, tags and scheduler  after a lookup that did not stall,
                                          before the next lookup
fill and AR     tags, fetch, read port    slot free, no burst open on its ID
R beat          read port, fetch          slot busy, beat not yet written
hand-off        fetch, decoder            beat 0 in the port register, or
                                          written; waiting register empty
word read       decoder, staging buffer   written bit of the word set
decoder done    decoder, fetch            slot busy
release         fetch, tags               slot not free in the tags' view
bank write      decoder, window cache     way pending and holding the same tile
ready           window cache, tags        way valid, pending and pinned
window read     window, tags              oldest block, every way ready
unpin           scheduler, tags           every way valid, ready and pinned
=============== ========================= ====================================

Decisions
---------

The plan leaves the following points open. They are decided as stated.

== ============================================================================
#  decision
== ============================================================================
1  A lookup reads and decides in one cycle, and its set is written in the
   next. A lookup of the set being written stalls, so no lookup sees a set
   without the tag or pin that the lookup before it chose, there is no second
   fill of one tile and no shared victim.
2  A lookup that hits a pending way pins it. The block waits for ready like any
   other tile and no second fill is made.
3  Victim: first invalid way, otherwise the tree walk that skips a side without
   an eligible way. Pending ways are excluded as well as pinned ones, although
   every pending way is also pinned.
4  A stalled lookup writes nothing and retries. Blocks are admitted in order
   and a block looks up its tiles in footprint order.
5  Slots are allocated lowest-numbered first, in the lookup cycle. AR requests
   leave in the order of allocation.
6  A slot is freed only when the decoder is done, after its last group, and
   all four beats are written (counterexample 1). The tags allocate it again
   two cycles later.
7  Staging port order: a skid-buffer beat in the cycle after a decoder read,
   decoder reads, skid buffer, port register. The written bit is set with the
   write, not on arrival at the port.
8  ``axi_rready`` next = skid beats next + ``axi_rready`` now at most 1
   (counterexample 2).
9  Beat 0 is offered to its decoder from the port register when the decoder's
   queue is empty, and taken when its waiting register is empty. An idle
   decoder loads the beat at once, and a busy one reads it back from the
   staging buffer.
10 A way becomes ready only after the last write of the tile in both of its
   banks (counterexample 3).
11 The way of each footprint tile is recorded at admission. Every way of a
   block is unpinned in one cycle after the window has read it, on a port of
   its own.
12 The stall on "no eligible way" stays in the RTL. With four ways and at most
   four blocks in flight it is never taken (see below), so its coverage point
   must show no hits.
== ============================================================================

Deadlock freedom
----------------

Four blocks in flight pin at most one way of a set each, because the 16 tiles of
a footprint lie in 16 different sets. A block being admitted therefore meets at
most three ways pinned by the others, and a pending way is always pinned, so one
of the four ways is eligible. A lookup can then stall only for a slot. Slots are
released by beats and decoders alone, and neither waits for admission. Decoders
wait only for written bits and for the write queue, which drains whenever the
window is not reading, and a window read of a block is bounded. Because blocks
are admitted in order, an older block holds all its slots before a younger one
asks for any.

The models keep the ratio that matters: two blocks in flight against two ways,
each block using one way of a set. The argument needs only that the ways of a
set are at least the blocks in flight. The message model and the two-way
pipeline model check it directly as the invariant that a lookup that misses
always finds an eligible way. The one-way configuration of the pipeline model
breaks the ratio on purpose, so that the stall on no eligible way is taken (a
cover requires it) and is shown not to deadlock either.

Both models look for deadlocked states (no rule can fire in the message model,
every cycle leaves the state unchanged in the pipeline model). A cycle of
states that changes without progress is not looked for. Apart from admitting
and retiring blocks, every step of the message model moves a bounded count
forward (beats, words, writes, lookups). In the pipeline model the flags that
can change without such a step (``axi_rready``, the round robin, the read that
won the port, a dropped read of a waiting tile's word 0) change only in the
cycle of a beat, a read or an advance, or in the one after it, so a run that
never deadlocks keeps retiring blocks. This follows from the rules and is not
checked by the models.

In the RTL a stalled lookup is dropped in the next cycle and sent again in the
cycle after. The pipeline model lets the tags skip a lookup in any cycle
instead, which covers that timing, and a stall writes nothing, so a lookup that
stalls for ever leaves the state unchanged and is found by the deadlock check.

Models
------

``make model`` generates each verifier with rumur, compiles it with
``cc -O2 -mcx16`` and runs it on ``MODEL_THREADS`` threads, four unless told
otherwise. It prints each model's state count and the covers hit, and fails on
an error, a cover not hit, a missing result or a run longer than
``MODEL_TIME_LIMIT``, 1,800 s. The pipeline model runs twice, with two ways and
with one way a set. Rumur is not installed by the project's files, and CI does
not run the models.

The message model has two blocks in flight, two sets of two ways, three tiles
competing for each set, a footprint of one tile in each set, two staging slots,
one decoder a set and two beats a burst. Responses return in any order across
IDs and in order within one. Every unit acts on its own, so all interleavings of
messages are explored. A lookup and the write of its set are two steps, and
other units may act between them. A block is admitted once the block before it
has sent its last lookup. Beat 0 can reach its decoder from the port register
before it is written, and each decoder holds a tile and a waiting one. The fill
and its read request are one message, so the order of requests, the staging
port and the cycles of a slot's return are left to the pipeline model.

The pipeline model fires one rule a cycle, which computes every register from
the values at the start of the cycle. It holds the tag table with the reply
registers, the slot table with written bits, the decoder's release register and
fetch's copy of it, the two cycles in which a freed slot returns to the tags,
the request queue and the AR register, the port register, the skid buffer and
``axi_rready``, the flag of a read that won the port, the hand-off queues, the
decoders with the tile in the loop, the waiting tile and the reads in flight,
and the write queues. Its inputs in each cycle are an ID offering a beat,
``axi_arready``, whether each decoder's pointer advances, the last word of a
starting tile, the end of a window read and whether the tags skip a lookup. It
has two blocks, two sets, two tiles a set, two slots and three beats a burst.

A pointer in the pipeline model moves a word at a time. A tile ends in two
advances in its last word, which stand for groups 14 and 15, and an advance
that moves the pointer into the last word counts as the first of them. The
decoder reads word 0 of its waiting tile on either advance when the loop reads
nothing, and the read is kept or dropped as in the RTL.

Each model checks:

* ownership: a pinned or pending way is never retagged, the pin count of a way
  equals the blocks holding it, a tile is held by at most one way, a slot has
  one owner, a busy slot serves a pending way, and no two slots fill one way;
* data: the window reads only ways that hold the block's tile with every word
  written, no bank write lands in a way that holds another tile, and a decoder
  reads only words written for its own fill;
* order: an ARID is not reused while its burst is open, no beat arrives for a
  slot that does not expect it, a decoder reads a beat only after it is
  written, and blocks retire in order;
* in the message model also: an admitted block always finds an eligible way,
  and a waiting tile belongs to its decoder;
* in the pipeline model also: no beat is lost when ``axi_rready`` falls, and a
  free slot has no request, beat, decoder or queue entry.

Results of ``make model MODEL_THREADS=2`` on the models of commit 15c3ea3,
which took 21 min 48 s including the C compiles:

========================= ========== ============= ======= ======== ======
model                     states     rules fired   time    result   covers
========================= ========== ============= ======= ======== ======
message                   24,156,269 101,875,233   569 s   no error 5 of 5
pipeline, two ways        3,507,169  48,257,851    586 s   no error 10 of 10
pipeline, one way         961,003    15,094,477    134 s   no error 10 of 10
========================= ========== ============= ======= ======== ======

A cover names a state that the model must reach, such as beat 0 in an idle
decoder's window before it is written, a bypassed tile in the waiting register,
a skid buffer beat that takes the port from a decoder or a lookup without an
eligible way, so that a rule cut too tight fails the run. The covers of a
decoder's second tile and of a lookup without an eligible way are looked for
only in the configuration that can reach them.

``make model-bad`` runs the models on copies with a rule that was once wrong
or a behaviour taken away, and on a run cut short. It passes only when each case
fails for its reason.

================== ============================================ ===========================================
case               copy                                         failure
================== ============================================ ===========================================
messages_release   message model, a slot released when its      ``fetch: beat for a slot that does not
                   decoder is done (counterexample 1)           expect it`` after 108 states
pipeline_rready    pipeline model, ``axi_rready`` from the      ``fetch: staging write lost when rready
                   skid count alone and decoder reads that      fell`` after 45,140 states
                   always win (counterexample 2)
pipeline_stuck     pipeline model, decoder 1 never takes a      deadlock after 4,034 states
                   tile
pipeline_no_bypass one-way pipeline model without the bypass    cover of beat 0 in an idle decoder's
                                                                window not hit in 2,005,731 states
pipeline_cut       pipeline model with a 20 s limit             did not finish within 20 s
================== ============================================ ===========================================

These figures are from the run of ``make model-bad MODEL_THREADS=2`` on commit
3212a41, which took 5 min 22 s. The states explored before an error depend on
the timing of the threads and change from run to run.

What the models leave out:

* sizes: two blocks, sets, ways and slots instead of four, 32, four and 16,
  with the two-way LRU bit in place of the four-way tree;
* the message model has two beats a burst and the pipeline model three, which
  keep beat 0, a middle beat and the last beat apart;
* one window cache write a tile, so the rule that ready waits for both banks
  of the tile is decided here but not checked;
* in the two-way pipeline configuration two tiles a set fit, so victims are
  retagged only in the one-way configuration and in the message model;
* groups, nibble positions and decoded values. The RTL may also read the word
  after the last word that a tile uses while a group before 14, or group 14
  above nibble 32, is in that last word, and the word read is never used. In the model such a read
  appears only as a tile one word longer, which the decoder must read before it
  ends;
* in the message model a decoder starts its next tile only after the bank
  writes of the last one are queued, where the RTL starts it as the last group
  advances and holds it only while the write path is stalled;
* the address stage of fetch, so a request reaches the AR register a cycle
  earlier than in the RTL. ``axi_arready`` may stay low for any number of
  cycles, so every cycle in which the RTL can have a request accepted is still
  explored;
* the window's hand-shake with the scheduler. The pipeline model's window
  starts to read the oldest block in the first cycle in which its ways are
  ready, where the RTL can start later, so bank writes are never made while a
  ready block waits for the window;
* a block looks up its sets in one order and starts only after the block
  before it has sent its last lookup, so the stall on a set being written is
  never taken, as in the RTL;
* an offered beat may be withdrawn, which AXI4 forbids, so the port sees more
  behaviour than a real subordinate gives it;
* error responses, which follow the path of a normal beat, resets and aborts;
* pass boundaries: each model runs within one pass, so the rule that a pass
  ends only after every burst has ended is not checked by them. The bench's run
  ``slow`` tests it with its last pass, of the case ``churn``.

Counterexamples
---------------

Each counterexample below came from checking an earlier form of one rule. The
rule above is the fixed form, and the scenario is the testbench test that
covers it. The rules of the RTL gave no counterexample in either model, and
``make model-bad`` finds counterexamples 1 and 2 again on copies of the current
models.

1. Slot released when the decoder is done. The message model found: a block
   misses in both sets, beat 0 of ARID 1 arrives, decoder 1 decodes a tile that
   ends in word 0 and releases the slot, and beat 1 of the same burst then
   arrives for a free slot. With a new miss in between, the slot's ARID would
   be reissued while the old burst is open, and its late beats would be written
   into the new tile. Bench scenario: fill all 16 slots, one of them with a
   tile whose 16 widths are all zero. Return beat 0 of that burst and hold its
   beats 1 to 3 for 100 cycles while the next block misses. Check that no AR
   reuses that ARID before its rlast, that the new miss waits for a slot, and
   that every tile decodes as in the reference model.

2. ``axi_rready`` from the skid count alone. With the next ``axi_rready`` set
   while the skid buffer will hold at most one beat, and decoder reads that
   always win the staging port, the pipeline model found a lost beat. Decoder 0
   starts a queued tile and reads its word 0 while a beat sits in the port
   register, so the beat moves to the skid buffer and ``axi_rready`` stays high.
   The skid beat is written in the next cycle while the next beat moves in
   behind it. Decoder 1 then starts its own queued tile and decoder 0 reads word
   1 in the two following cycles, so the beat in the port register meets a full
   skid buffer. It needs three beats a burst, so two beats a burst do not show
   it.

   Bench scenario: two misses for tiles of different decoders, answered with
   ``axi_rvalid`` high every cycle and IDs interleaved beat by beat (ID A beats
   0 and 1, ID B beat 0, ID A beat 2, ID B beats 1 to 3, ID A beat 3), so that
   both decoders read the staging buffer while beats keep arriving. Check that
   every beat is taken and that the output matches the reference model.
   ``make check-pair-bad`` plays the pattern alone, with 8 idle cycles after
   every other burst, on a copy of the RTL with both rules of the model's
   counterexample, where it must hang on a lost beat while the same traffic
   without the pattern finishes, and on the RTL, where it must pass.

3. Ready set when the decoder finishes. With ready set at the decoder's last
   word, the message model found the window reading a way whose window cache
   write was still queued. Bench scenario: a miss tile finishes decoding while
   the window reads the previous block from the same banks, so that the write
   waits behind the read. Use reference data that differs from the victim's
   old tile. Check that the block's output matches the reference model, which
   it does not if its lanes start on the old words.
