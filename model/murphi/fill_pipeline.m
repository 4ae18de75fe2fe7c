-- one firing of "cycle" is one core_clk cycle. It computes every next value
-- from the registers at the start of the cycle, so no unit sees another's
-- update of the same cycle.

const
  BLOCKS: 2;
  SETS: 2;
  -- make model also runs a copy with one way, which makes the victim stall
  -- reachable
  WAYS: 2;
  TAGS: 2;
  SLOTS: 2;
  BEATS: 3;
  SKID: 2;

type
  block_t: 0..BLOCKS-1;
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  tag_t: scalarset(TAGS);
  slot_t: 0..SLOTS-1;
  beat_t: 0..BEATS-1;
  pin_t: 0..BLOCKS;
  cursor_t: 0..SETS;
  queue_count_t: 0..SLOTS;
  skid_count_t: 0..SKID;
  offer_t: 0..SLOTS;

  line_t: record
    valid: boolean;
    ready: boolean;
    tag: tag_t;
    pin: pin_t;
  end;

  block_state_t: enum { block_free, block_admitting, block_waiting, block_reading, block_retiring };

  block_entry_t: record
    state: block_state_t;
    footprint: array [set_t] of tag_t;
    way: array [set_t] of way_t;
    cursor: cursor_t;
  end;

  slot_state_t: enum { slot_idle, slot_filling };

  slot_entry_t: record
    state: slot_state_t;
    set: set_t;
    way: way_t;
    tag: tag_t;
    written: array [beat_t] of boolean;
    ar_pending: boolean;
    decoder_done: boolean;
  end;

  burst_t: record
    busy: boolean;
    next: beat_t;
  end;

  request_t: record
    valid: boolean;
    id: slot_t;
  end;

  beat_entry_t: record
    valid: boolean;
    id: slot_t;
    beat: beat_t;
  end;

  decoder_state_t: enum { decoder_idle, decoder_loading, decoder_decoding };

  decoder_t: record
    state: decoder_state_t;
    slot: slot_t;
    way: way_t;
    tag: tag_t;
    word: beat_t;
    last_word: beat_t;
    next_loaded: boolean;
    read_pending: boolean;
  end;

  write_entry_t: record
    valid: boolean;
    way: way_t;
    tag: tag_t;
  end;

var
  tags: array [set_t] of array [way_t] of line_t;
  lru: array [set_t] of way_t;
  fresh: array [set_t] of array [way_t] of boolean;

  blocks: array [block_t] of block_entry_t;
  head: block_t;
  tail: block_t;

  slots: array [slot_t] of slot_entry_t;
  stored: array [slot_t] of array [beat_t] of boolean;
  ar: request_t;
  bursts: array [slot_t] of burst_t;

  rready: boolean;
  port: beat_entry_t;
  skid: array [0..SKID-1] of beat_entry_t;
  skid_count: skid_count_t;

  hand_off: array [set_t] of array [slot_t] of slot_t;
  hand_off_count: array [set_t] of queue_count_t;
  decoders: array [set_t] of decoder_t;
  last_grant: set_t;
  write_queue: array [set_t] of write_entry_t;

function next_block(b: block_t): block_t;
begin
  if b = BLOCKS-1 then
    return 0;
  end;
  return b + 1;
end;

function other_way(w: way_t): way_t;
begin
  return WAYS-1 - w;
end;

function eligible(s: set_t; w: way_t): boolean;
begin
  return !tags[s][w].valid | (tags[s][w].ready & tags[s][w].pin = 0);
end;

function lookup_hits(b: block_t): boolean;
begin
  return exists w: way_t do
    tags[blocks[b].cursor][w].valid
    & tags[blocks[b].cursor][w].tag = blocks[b].footprint[blocks[b].cursor]
  endexists;
end;

function any_slot_free(): boolean;
begin
  return exists i: slot_t do slots[i].state = slot_idle endexists;
end;

function expected_pins(s: set_t; w: way_t): pin_t;
var
  count: pin_t;
begin
  count := 0;
  for b: block_t do
    if blocks[b].state = block_admitting & s < blocks[b].cursor
       | blocks[b].state = block_waiting
       | blocks[b].state = block_reading
       | blocks[b].state = block_retiring & s >= blocks[b].cursor then
      if blocks[b].way[s] = w then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function wants_port(d: set_t): boolean;
begin
  if decoders[d].state = decoder_idle then
    return hand_off_count[d] > 0;
  end;
  if decoders[d].state = decoder_decoding then
    return decoders[d].word < decoders[d].last_word
      & !decoders[d].next_loaded & !decoders[d].read_pending
      & slots[decoders[d].slot].written[decoders[d].word + 1];
  end;
  return false;
end;

procedure clear_block(var entry: block_entry_t);
begin
  entry.state := block_free;
  for s: set_t do
    undefine entry.footprint[s];
    undefine entry.way[s];
  end;
  undefine entry.cursor;
end;

procedure clear_slot(var entry: slot_entry_t);
begin
  entry.state := slot_idle;
  undefine entry.set;
  undefine entry.way;
  undefine entry.tag;
  for k: beat_t do
    entry.written[k] := false;
  end;
  entry.ar_pending := false;
  entry.decoder_done := false;
end;

procedure clear_decoder(var entry: decoder_t);
begin
  entry.state := decoder_idle;
  undefine entry.slot;
  undefine entry.way;
  undefine entry.tag;
  undefine entry.word;
  undefine entry.last_word;
  entry.next_loaded := false;
  entry.read_pending := false;
end;

procedure clear_beat(var entry: beat_entry_t);
begin
  entry.valid := false;
  undefine entry.id;
  undefine entry.beat;
end;

startstate
begin
  for s: set_t do
    for w: way_t do
      tags[s][w].valid := false;
      tags[s][w].ready := false;
      undefine tags[s][w].tag;
      tags[s][w].pin := 0;
      fresh[s][w] := false;
    end;
    lru[s] := 0;
    for i: slot_t do
      undefine hand_off[s][i];
    end;
    hand_off_count[s] := 0;
    clear_decoder(decoders[s]);
    write_queue[s].valid := false;
    undefine write_queue[s].way;
    undefine write_queue[s].tag;
  end;
  last_grant := 1;

  for b: block_t do
    clear_block(blocks[b]);
  end;
  head := 0;
  tail := 0;

  for i: slot_t do
    clear_slot(slots[i]);
    for k: beat_t do
      stored[i][k] := false;
    end;
    bursts[i].busy := false;
    undefine bursts[i].next;
  end;
  ar.valid := false;
  undefine ar.id;

  rready := true;
  clear_beat(port);
  for e: 0..SKID-1 do
    clear_beat(skid[e]);
  end;
  skid_count := 0;
end;

-- a vector arrives between two cycles
ruleset t0: tag_t; t1: tag_t do
  rule "admit block"
    blocks[tail].state = block_free
    & !exists b: block_t do blocks[b].state = block_admitting endexists
  ==>
  begin
    blocks[tail].state := block_admitting;
    blocks[tail].footprint[0] := t0;
    blocks[tail].footprint[1] := t1;
    blocks[tail].cursor := 0;
    tail := next_block(tail);
  end;
end;

-- inputs of one cycle: an ID offering its next beat, arready, whether each
-- decoder finishes its word, the length of a tile that starts, and whether
-- the window read ends
ruleset
  offer: offer_t; arready: boolean;
  advance0: boolean; advance1: boolean; length: beat_t;
  read_ends: boolean
do
  rule "cycle"
    (offer = SLOTS | bursts[offer].busy)
    & (arready -> ar.valid)
    & (advance0 -> decoders[0].state = decoder_decoding)
    & (advance1 -> decoders[1].state = decoder_decoding)
    & (length = 0 | exists e: set_t do decoders[e].state = decoder_idle endexists)
    & (read_ends -> blocks[head].state = block_reading)
  ==>
  var
    next_tags: array [set_t] of array [way_t] of line_t;
    next_lru: array [set_t] of way_t;
    next_fresh: array [set_t] of array [way_t] of boolean;
    next_blocks: array [block_t] of block_entry_t;
    next_head: block_t;
    next_slots: array [slot_t] of slot_entry_t;
    next_stored: array [slot_t] of array [beat_t] of boolean;
    next_ar: request_t;
    next_bursts: array [slot_t] of burst_t;
    next_port: beat_entry_t;
    next_skid: array [0..SKID-1] of beat_entry_t;
    next_skid_count: skid_count_t;
    next_rready: boolean;
    next_hand_off: array [set_t] of array [slot_t] of slot_t;
    next_hand_off_count: array [set_t] of queue_count_t;
    next_decoders: array [set_t] of decoder_t;
    next_last_grant: set_t;
    next_write_queue: array [set_t] of write_entry_t;

    grant: array [set_t] of boolean;
    any_grant: boolean;
    write: beat_entry_t;
    from_skid: boolean;
    bypass: boolean;
    d: set_t;
    tag_port_busy: boolean;
    window_reads: boolean;
    s: set_t;
    way: way_t;
    slot: slot_t;
    found: boolean;
    advance: boolean;
  begin
    next_tags := tags;
    next_lru := lru;
    next_fresh := fresh;
    next_blocks := blocks;
    next_head := head;
    next_slots := slots;
    next_stored := stored;
    next_ar := ar;
    next_bursts := bursts;
    next_hand_off := hand_off;
    next_hand_off_count := hand_off_count;
    next_decoders := decoders;
    next_last_grant := last_grant;
    next_write_queue := write_queue;
    next_skid := skid;
    next_skid_count := skid_count;

    -- staging port: decoder reads win, round robin between decoders
    for e: set_t do
      grant[e] := false;
    end;
    if wants_port(0) & wants_port(1) then
      d := 1 - last_grant;
      grant[d] := true;
      next_last_grant := d;
    elsif wants_port(0) then
      grant[0] := true;
      next_last_grant := 0;
    elsif wants_port(1) then
      grant[1] := true;
      next_last_grant := 1;
    end;
    any_grant := grant[0] | grant[1];

    -- decoder reads
    for e: set_t do
      if grant[e] then
        if decoders[e].state = decoder_idle then
          slot := hand_off[e][0];
          assert stored[slot][0] "decoder: read of an unwritten beat";
          next_decoders[e].state := decoder_loading;
          next_decoders[e].slot := slot;
          next_decoders[e].way := slots[slot].way;
          next_decoders[e].tag := slots[slot].tag;
          next_decoders[e].word := 0;
          next_decoders[e].last_word := length;
          if length = 0 then
            next_slots[slot].decoder_done := true;
            undefine next_decoders[e].slot;
          end;
          for k: 0..SLOTS-2 do
            if k + 1 < hand_off_count[e] then
              next_hand_off[e][k] := hand_off[e][k+1];
            else
              undefine next_hand_off[e][k];
            end;
          end;
          undefine next_hand_off[e][SLOTS-1];
          next_hand_off_count[e] := hand_off_count[e] - 1;
        else
          slot := decoders[e].slot;
          assert stored[slot][decoders[e].word + 1]
            "decoder: read of an unwritten beat";
          next_decoders[e].read_pending := true;
          if decoders[e].word + 1 = decoders[e].last_word then
            next_slots[slot].decoder_done := true;
            undefine next_decoders[e].slot;
          end;
        end;
      end;
    end;

    -- pointer loop
    for e: set_t do
      advance := (e = 0 ? advance0 : advance1);
      alias decoder: decoders[e] do
        if decoder.state = decoder_loading then
          next_decoders[e].state := decoder_decoding;
        elsif decoder.state = decoder_decoding then
          if decoder.read_pending then
            next_decoders[e].read_pending := false;
            next_decoders[e].next_loaded := true;
          end;
          if advance then
            if decoder.word = decoder.last_word then
              if !write_queue[e].valid then
                next_write_queue[e].valid := true;
                next_write_queue[e].way := decoder.way;
                next_write_queue[e].tag := decoder.tag;
                clear_decoder(next_decoders[e]);
              end;
            elsif decoder.next_loaded then
              next_decoders[e].word := decoder.word + 1;
              next_decoders[e].next_loaded := false;
            end;
          end;
        end;
      end;
    end;

    -- staging write from the skid buffer or the port register
    from_skid := skid_count > 0;
    if from_skid then
      write := skid[0];
    else
      write := port;
    end;
    bypass := false;
    if !any_grant & write.valid then
      alias entry: slots[write.id] do
        if entry.state != slot_filling | entry.written[write.beat] then
          error "fetch: beat for a slot that does not expect it";
        end;
        next_slots[write.id].written[write.beat] := true;
        next_stored[write.id][write.beat] := true;
        if write.beat = 0 then
          d := entry.set;
          if !from_skid & decoders[d].state = decoder_idle
             & hand_off_count[d] = 0 then
            bypass := true;
            next_decoders[d].state := decoder_decoding;
            next_decoders[d].slot := write.id;
            next_decoders[d].way := entry.way;
            next_decoders[d].tag := entry.tag;
            next_decoders[d].word := 0;
            next_decoders[d].last_word := length;
            next_decoders[d].next_loaded := false;
            next_decoders[d].read_pending := false;
            if length = 0 then
              next_slots[write.id].decoder_done := true;
              undefine next_decoders[d].slot;
            end;
          else
            next_hand_off[d][next_hand_off_count[d]] := write.id;
            next_hand_off_count[d] := next_hand_off_count[d] + 1;
          end;
        end;
      end;
      if from_skid then
        for e: 0..SKID-2 do
          next_skid[e] := skid[e+1];
        end;
        clear_beat(next_skid[SKID-1]);
        next_skid_count := skid_count - 1;
      end;
    end;

    -- port register into the skid buffer unless written directly
    if port.valid & (from_skid | any_grant) then
      if next_skid_count = SKID then
        error "fetch: staging write lost when rready fell";
      end;
      next_skid[next_skid_count] := port;
      next_skid_count := next_skid_count + 1;
    end;

    -- read port
    clear_beat(next_port);
    if offer != SLOTS & rready then
      next_port.valid := true;
      next_port.id := offer;
      next_port.beat := bursts[offer].next;
      if bursts[offer].next = BEATS-1 then
        next_bursts[offer].busy := false;
        undefine next_bursts[offer].next;
      else
        next_bursts[offer].next := bursts[offer].next + 1;
      end;
    end;
    -- rready falls a cycle ahead: a beat may already be in flight to the port
    -- register while a full staging port pushes the held beat into the skid
    next_rready := next_skid_count + (rready ? 1 : 0) <= 1;

    if ar.valid & arready then
      if bursts[ar.id].busy then
        error "fetch: ARID reused before its burst completed";
      end;
      next_bursts[ar.id].busy := true;
      next_bursts[ar.id].next := 0;
      next_ar.valid := false;
      undefine next_ar.id;
    end;
    if !ar.valid | arready then
      found := false;
      for i: slot_t do
        if !found & slots[i].ar_pending then
          found := true;
          next_ar.valid := true;
          next_ar.id := i;
          next_slots[i].ar_pending := false;
        end;
      end;
    end;

    -- slot release once the decoder is done and every beat is written
    for i: slot_t do
      if slots[i].state = slot_filling & slots[i].decoder_done
         & forall k: beat_t do slots[i].written[k] endforall then
        clear_slot(next_slots[i]);
        for k: beat_t do
          next_stored[i][k] := false;
        end;
      end;
    end;

    -- window read, with priority over bank writes
    window_reads := false;
    if blocks[head].state = block_waiting
       & forall e: set_t do tags[e][blocks[head].way[e]].ready endforall then
      next_blocks[head].state := block_reading;
      window_reads := true;
    elsif blocks[head].state = block_reading then
      window_reads := true;
      if read_ends then
        next_blocks[head].state := block_retiring;
        next_blocks[head].cursor := 0;
      end;
    end;
    if window_reads then
      for e: set_t do
        alias line: tags[e][blocks[head].way[e]] do
          assert line.valid & line.ready & line.tag = blocks[head].footprint[e]
            "window: way holds another tile";
          assert line.pin > 0 "window: way not pinned";
          assert fresh[e][blocks[head].way[e]]
            "window: bank word not yet written for this tile";
        end;
      end;
    end;

    -- bank writes; ready follows the last write of the tile
    for e: set_t do
      if write_queue[e].valid & !window_reads then
        alias line: tags[e][write_queue[e].way] do
          if !line.valid | line.ready | line.pin = 0
             | line.tag != write_queue[e].tag then
            error "tags: ready for a way that is not pending";
          end;
        end;
        next_fresh[e][write_queue[e].way] := true;
        next_tags[e][write_queue[e].way].ready := true;
        next_write_queue[e].valid := false;
        undefine next_write_queue[e].way;
        undefine next_write_queue[e].tag;
      end;
    end;

    -- tag port: unpin first, then one admission lookup
    tag_port_busy := false;
    if blocks[head].state = block_retiring then
      tag_port_busy := true;
      s := blocks[head].cursor;
      alias line: next_tags[s][blocks[head].way[s]] do
        if !line.valid | !line.ready | line.pin = 0 then
          error "tags: unpin of a way that is not pinned and ready";
        end;
        line.pin := line.pin - 1;
      end;
      if s = SETS-1 then
        clear_block(next_blocks[head]);
        next_head := next_block(head);
      else
        next_blocks[head].cursor := s + 1;
      end;
    end;

    for b: block_t do
      if !tag_port_busy & blocks[b].state = block_admitting then
        s := blocks[b].cursor;
        if lookup_hits(b) then
          for w: way_t do
            if tags[s][w].valid & tags[s][w].tag = blocks[b].footprint[s] then
              way := w;
            end;
          end;
          next_tags[s][way].pin := next_tags[s][way].pin + 1;
          next_lru[s] := other_way(way);
          next_blocks[b].way[s] := way;
          next_blocks[b].cursor := s + 1;
        elsif any_slot_free() & exists w: way_t do eligible(s, w) endexists then
          found := false;
          for w: way_t do
            if !found & !tags[s][w].valid then
              found := true;
              way := w;
            end;
          end;
          if !found then
            if eligible(s, lru[s]) then
              way := lru[s];
            else
              way := other_way(lru[s]);
            end;
          end;
          next_tags[s][way].valid := true;
          next_tags[s][way].ready := false;
          next_tags[s][way].tag := blocks[b].footprint[s];
          next_tags[s][way].pin := 1;
          next_fresh[s][way] := false;
          next_lru[s] := other_way(way);

          found := false;
          for i: slot_t do
            if !found & slots[i].state = slot_idle then
              found := true;
              slot := i;
            end;
          end;
          next_slots[slot].state := slot_filling;
          next_slots[slot].set := s;
          next_slots[slot].way := way;
          next_slots[slot].tag := blocks[b].footprint[s];
          next_slots[slot].ar_pending := true;

          next_blocks[b].way[s] := way;
          next_blocks[b].cursor := s + 1;
        end;
        if next_blocks[b].cursor = SETS then
          next_blocks[b].state := block_waiting;
          undefine next_blocks[b].cursor;
        end;
      end;
    end;

    tags := next_tags;
    lru := next_lru;
    fresh := next_fresh;
    blocks := next_blocks;
    head := next_head;
    slots := next_slots;
    stored := next_stored;
    ar := next_ar;
    bursts := next_bursts;
    port := next_port;
    rready := next_rready;
    skid := next_skid;
    skid_count := next_skid_count;
    hand_off := next_hand_off;
    hand_off_count := next_hand_off_count;
    decoders := next_decoders;
    last_grant := next_last_grant;
    write_queue := next_write_queue;
  end;
end;

-- ownership

invariant "pending way is pinned"
  forall s: set_t do forall w: way_t do
    tags[s][w].valid & !tags[s][w].ready -> tags[s][w].pin > 0
  endforall endforall;

invariant "pin count matches the blocks holding the way"
  forall s: set_t do forall w: way_t do
    tags[s][w].pin = expected_pins(s, w)
  endforall endforall;

invariant "a tile is held by one way"
  forall s: set_t do forall w: way_t do forall v: way_t do
    w != v & tags[s][w].valid & tags[s][v].valid -> tags[s][w].tag != tags[s][v].tag
  endforall endforall endforall;

invariant "a filling slot serves a pending way"
  forall i: slot_t do
    slots[i].state = slot_filling & !slots[i].decoder_done ->
      tags[slots[i].set][slots[i].way].valid
      & !tags[slots[i].set][slots[i].way].ready
      & tags[slots[i].set][slots[i].way].tag = slots[i].tag
  endforall;

invariant "two slots never fill one way"
  forall i: slot_t do forall j: slot_t do
    i != j & slots[i].state = slot_filling & slots[j].state = slot_filling
      & !slots[i].decoder_done & !slots[j].decoder_done ->
      slots[i].set != slots[j].set | slots[i].way != slots[j].way
  endforall endforall;

invariant "an idle slot has no request, beat or decoder"
  forall i: slot_t do
    slots[i].state = slot_idle ->
      !bursts[i].busy & !(ar.valid & ar.id = i)
      & !(port.valid & port.id = i)
      & !exists e: 0..SKID-1 do skid[e].valid & skid[e].id = i endexists
      & !exists d: set_t do
          decoders[d].state != decoder_idle & !isundefined(decoders[d].slot)
          & decoders[d].slot = i
        endexists
  endforall;
