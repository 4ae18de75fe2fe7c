Tile fill protocol
==================

The scheduler admits a block by looking up each tile of its footprint in the
tags. A hit pins the way. A miss chooses a victim way, retags it as pending,
pins it and allocates a staging slot, and fetch issues one four-beat burst with
ARID equal to the slot. Beats are written into the staging buffer as they
arrive, in any order across IDs. Once beat 0 of a slot is written, the tile is
handed to decoder tile_x[0], which reads the later words when their written
bits are set. The decoder writes the tile into the window cache, and the way
becomes ready after the last of those writes. The window reads the oldest block
once every tile of its footprint is ready, and the block then retires and
unpins its ways. The rules below are the ones the RTL of tnr_tags, tnr_fetch
and tnr_decoder implements. They were checked with two Murphi models before
that RTL was written.

Tag table
---------

Each of the 32 sets holds four ways and one pseudo-LRU tree.

============ ====== =====================================================
field        bits   meaning
============ ====== =====================================================
valid        1      way holds a tile or a fill for it
ready        1      every window cache word of the tile is written
tag          \-     tile_y and tile_x bits above the set index
pin          3      blocks in flight that use the way, 0 to 4
lru          3      per set, tree bits, pointing toward the older half
============ ====== =====================================================

The set index is {tile_y[1:0], tile_x[2:0]}. A way is in one of three states.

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

The tag port does one operation a cycle and reads, decides and writes a set in
that cycle. Unpin has priority over lookup. A lookup is one of:

* hit (a valid way holds the tile, pending or ready): pin + 1, and the LRU
  bits on the path point away from the way;
* miss with an eligible way and a free slot: the victim is retagged with
  valid 1, ready 0 and pin 1, the LRU bits are updated as for a hit, and the
  lowest-numbered free slot is allocated in the same cycle;
* stall (a miss without an eligible way or without a free slot): nothing is
  written and the same tile is looked up again in the next free cycle.

An eligible way is invalid, or ready with pin 0. The victim is the first
invalid way in index order. Without one, the tree is walked from the root and
at each node the side the bit points to is taken, unless that side holds no
eligible way, in which case the other side is taken. The scheduler records the
way of every footprint tile in the block entry (16 x 2 bits a block), so that
the window and the unpin walk address the way without a tag compare.

Blocks are admitted, read and retired in order. A block starts its lookups only
after the previous block has finished all of its lookups.

Staging slots and the read port
-------------------------------

================ ====== ===================================================
slot field       bits   meaning
================ ====== ===================================================
busy             1      allocated to a fill
set, way         7      tag table entry that the fill belongs to
address          \-     tile address for AR
ar_pending       1      AR not yet loaded into the AR register
written          4      one per beat, set in the cycle of the staging write
decoder_done     1      the decoder has read every word it will use
================ ====== ===================================================

The AR register loads the lowest-numbered slot with ar_pending set whenever it
is empty or its request is accepted in that cycle. An ARID is issued again only
after the slot is released, which is after rlast of its previous burst, so at
most one burst is open on each ID.

R beats go through the port register and, if the staging port is taken, into
the two-entry skid buffer. In each cycle the staging port does one access, in
this order of priority:

#. a decoder read (round robin between the two decoders when both ask);
#. a write of the oldest beat in the skid buffer;
#. a write of the beat in the port register.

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

A slot is released when decoder_done is set and all four written bits are set.
The slot is free from the next cycle, and its written bits are cleared on
release.

Decoder hand-off
----------------

Decoder d takes the tiles with tile_x[0] = d. A slot is handed over in one of
two ways when beat 0 is written.

* Bypass. Beat 0 is written from the port register (the skid buffer is empty
  and no decoder reads in that cycle), the decoder is idle and its hand-off
  queue is empty. The beat loads the decoder window in the same cycle, and the
  tile is not queued.
* Queue. Otherwise the slot number is pushed onto the decoder's hand-off queue
  (16 entries, so it never fills). An idle decoder reads word 0 of the slot at
  the queue head.

A decoder asks for the staging port for word k + 1 when its pointer is in word
k, the registered written bit of word k + 1 is set, and the word is neither in
its window nor already being read. decoder_done is set when the decoder has read
word 3, or has decoded its 16th group, whichever comes first. The slot stays
allocated after that until its last beat is written, because a tile that ends
early leaves beats of its burst still to arrive.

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
block has been read, the scheduler walks the footprint one tile a cycle,
decrementing the pin of the recorded way. The block entry is freed after the
last unpin, so a new block never counts pins of a block that has already left
the window.

Messages
--------

The message model treats each transfer below as a message. A message that
arrives in any state other than the one listed is an error of the model.

=============== ========================= ====================================
message         from, to                  accepted when
=============== ========================= ====================================
lookup          scheduler, tags           block admitting, next footprint tile
fill and AR     tags, fetch, read port    slot free, no burst open on its ID
R beat          read port, fetch          slot busy, beat not yet written
hand-off        fetch, decoder            beat 0 of the slot written
word read       decoder, staging buffer   written bit of the word set
decoder done    decoder, fetch            slot busy
release         fetch, tags               slot not free in the tags' view
bank write      decoder, window cache     way pending and holding the same tile
ready           window cache, tags        way valid, pending and pinned
window read     window, tags              oldest block, every way ready
unpin           scheduler, tags           way valid, ready and pinned
=============== ========================= ====================================

Decisions
---------

The plan leaves the following points open. They are decided as stated.

== ============================================================================
#  decision
== ============================================================================
1  A set is read, decided and written by a lookup in one cycle, one operation a
   cycle, unpin before lookup. A lookup of the same set in the next cycle sees
   the new tag, so there is no second fill of one tile and no shared victim.
2  A lookup that hits a pending way pins it. The block waits for ready like any
   other tile and no second fill is made.
3  Victim: first invalid way, otherwise the tree walk that skips a side without
   an eligible way. Pending ways are excluded as well as pinned ones, although
   every pending way is also pinned.
4  A stalled lookup writes nothing and retries. Blocks are admitted in order
   and a block looks up its tiles in footprint order.
5  Slots are allocated lowest-numbered first, in the lookup cycle. AR requests
   leave in the same order of slot number.
6  A slot is released only when the decoder is done and all four beats are
   written (counterexample 1).
7  Staging port order: decoder reads, skid buffer, port register. The written
   bit is set with the write, not on arrival at the port.
8  ``axi_rready`` next = skid beats next + ``axi_rready`` now at most 1
   (counterexample 2).
9  Beat 0 bypasses into the decoder only when it is written from the port
   register in that cycle and the decoder is idle with an empty queue.
10 A way becomes ready only after the last write of the tile in both of its
   banks (counterexample 3).
11 The way of each footprint tile is recorded at admission. Unpin is one tile a
   cycle after the window has read the block, and the block entry is freed
   after its last unpin.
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
set are at least the blocks in flight. The message model checks it directly as
the invariant that an admitted block always finds an eligible way. The one-way
configuration of the pipeline model breaks the ratio on purpose, so that the
stall on no eligible way is taken and is shown not to deadlock either.

Both models look for deadlocked states (no rule can fire in the message model,
every cycle leaves the state unchanged in the pipeline model). Apart from
admitting and retiring blocks, every step of either model moves a bounded count
forward (beats, words, writes, lookups), so a run that never deadlocks keeps
retiring blocks.

Models
------

``make model`` generates each verifier with rumur, compiles it with
``cc -O2 -mcx16`` and runs it on four threads. It prints each model's state
count and fails on an error, a missing result or a run longer than five
minutes. The pipeline model runs twice, with two ways and with one way a set.

The message model has two blocks in flight, two sets of two ways, three tiles
competing for each set, a footprint of one tile in each set, two staging slots,
one decoder a set and two beats a burst. Responses return in any order across
IDs and in order within one. Every unit acts on its own, so all interleavings of
messages are explored.

The pipeline model fires one rule a cycle, which computes every register from
the values at the start of the cycle. It holds the tag table, the slot table
with written bits, the AR register, the port register, the skid buffer and
``axi_rready``, the hand-off queues, the decoder windows with pending reads and
the write queues. Its inputs in each cycle are an ID offering a beat,
``axi_arready``, whether each decoder finishes the word it is on, the length of
a starting tile and the end of a window read. It has two blocks, two sets, two
tiles a set, two slots and three beats a burst.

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
* in the pipeline model also: no beat is lost when ``axi_rready`` falls.

Results, with four threads (``make model`` took 4 min 27 s including the C
compiles):

========================= ========== ============= ======= ========
model                     states     rules fired   time    result
========================= ========== ============= ======= ========
message                   7,266,936  28,866,885    83 s    no error
pipeline, two ways        2,243,429  22,508,069    121 s   no error
pipeline, one way         848,761    8,715,603     37 s    no error
========================= ========== ============= ======= ========

The checks were seen to fail. ``make model`` stopped on a message model with the
release rule of counterexample 1 and on a run cut short by a 20 s limit. Both
deadlock checks reported a deadlock on copies in which decoder 1 never starts a
tile.

What the models leave out:

* sizes: two blocks, sets, ways and slots instead of four, 32, four and 16,
  with the two-way LRU bit in place of the four-way tree;
* the message model has two beats a burst and the pipeline model three, which
  keep beat 0, a middle beat and the last beat apart;
* one window cache write a tile, so the rule that ready waits for both banks
  of the tile is decided here but not checked;
* in the two-way pipeline configuration two tiles a set fit, so victims are
  retagged only in the one-way configuration and in the message model;
* the pointer loop inside a word, nibble positions and decoded values;
* an offered beat may be withdrawn, which AXI4 forbids, so the port sees more
  behaviour than a real subordinate gives it;
* error responses, which follow the path of a normal beat, resets and aborts.

Counterexamples
---------------

Each counterexample below came from checking an earlier form of one rule. The
rule above is the fixed form, and the scenario is the testbench test that
covers it.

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
   while the skid buffer will hold at most one beat, the pipeline model found a
   lost beat. Decoder 0 starts a queued tile and reads its word 0 while a beat
   sits in the port register, so the beat moves to the skid buffer and
   ``axi_rready`` stays high. The skid beat is written in the next cycle while
   the next beat moves in behind it. Decoder 1 then starts its own queued tile
   and decoder 0 reads word 1 in the two following cycles, so the beat in the
   port register meets a full skid buffer. It needs three beats a burst, so two beats a burst do not show it.
   Bench scenario: two misses for tiles of different decoders, answered with
   ``axi_rvalid`` high every cycle and IDs interleaved beat by beat (ID 0 beats
   0 and 1, ID 1 beat 0, ID 0 beat 2, ID 1 beats 1 to 3, ID 0 beat 3), so that
   both decoders read the staging buffer within three cycles. Check the beats
   written per ID against the beats accepted, the decoded tiles, and that
   ``axi_rready`` is low in the cycle after the skid buffer takes a beat while
   ``axi_rready`` is high.

3. Ready set when the decoder finishes. With ready set at the decoder's last
   word, the message model found the window reading a way whose window cache
   write was still queued. Bench scenario: a miss tile finishes decoding while
   the window reads the previous block from the same banks, so that the write
   waits behind the read. Use reference data that differs from the victim's
   old tile. Check that the block's output matches the reference model, which
   it does not if its lanes start on the old words.

Differences between the RTL and the models
------------------------------------------

The tag and fetch RTL was written alongside the models rather than after them, and it differs from the protocol
above in the points below. The models were not rerun on these rules, so the points are checked only by the unit
benches of the fill path and the top-level bench. They are listed here as an open weakness of the proof.

.. list-table::
   :header-rows: 1

   * - point
     - models
     - RTL
   * - tag update
     - a lookup reads, decides and writes its set in one cycle
     - the set is written one cycle after its lookup, and a lookup of the same set in that cycle stalls and is
       sent again; no tile takes two ways and no two misses share a victim, which the tag unit bench checks
       against a cycle-by-cycle reference
   * - unpin
     - one tile a cycle through the lookup port
     - every way of a retiring block at once, on a port of its own
   * - read request order
     - lowest-numbered pending slot first
     - allocation order
   * - staging port
     - decoder reads always win
     - decoder reads win, except over a beat that has already lost the port once, so a decoder that asks for the
       word of its waiting tile in every cycle cannot hold off a skid-buffer beat forever
   * - beat 0 bypass
     - only into an idle decoder with an empty queue
     - whenever beat 0 is in the port register and the decoder's waiting register is empty; the decoder reads the
       beat back from staging if it is still busy
   * - slot return
     - a released slot can be allocated in the next cycle
     - two cycles later
