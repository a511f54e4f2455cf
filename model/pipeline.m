-- ============================================================================
-- pipeline.m : response pipeline S0 to S5, cycle by cycle
-- ============================================================================

-- Two ways of two slots, one stash entry and two keys. A key takes its slot
-- index in each way when it is inserted, so the keys, the ways and the
-- indexes are symmetric and every collision pattern is reached. A message has
-- three segments and a two-segment window that slides in steps of two, so
-- the last group is partial, as for a length that is not a multiple of 8.
-- Two keys cannot fill both candidates of a third, so make model also runs
-- this file with three keys, one slot per way and two-segment messages that
-- slide one segment at a time. There the stash is used and the base-write
-- buffer is not. With two keys the inserts alone never leave more than one
-- base write waiting, so a third run sets OTHERS and lets messages outside
-- the model take a way in any phase B. The buffer then holds at most two
-- entries, one per key. A fourth run also sets OTHER_HEADERS, so that those
-- messages send headers that slide slots of their own, and fills the buffer
-- to its depth with one key.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  WAYS          : 2;
  INDEXES       : 2;
  KEYS          : 2;
  LENGTH        : 3;
  WINDOW        : 2;
  STEP          : 2;
  DEPTH         : 4;
  OTHERS        : 0;
  OTHER_HEADERS : 0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  way_id    : scalarset(WAYS);
  index_id  : scalarset(INDEXES);
  key_id    : scalarset(KEYS);
  offset    : 0..LENGTH-1;
  base_step : 0..LENGTH;
  bit_id    : 0..WINDOW-1;
  bitmap    : array[bit_id] of boolean;
  entry_id  : 0..DEPTH-1;

  -- a way slot, or the stash when stash is set
  place : record
    stash : boolean;
    way   : way_id;
    index : index_id;
  end;

  reason_code : enum { PLACE, DUPLICATE, OLD_DUPLICATE, OUT_OF_WINDOW, UNMATCHED };

  key_state : enum { FREE, LIVE, DEAD };

  -- header in S1 to S4; each stage fills its own fields
  header : record
    full      : boolean;
    key       : key_id;
    seg       : offset;
    way_hit   : boolean;
    hit_way   : way_id;
    read      : base_step;
    stash_hit : boolean;
    snap      : boolean;
    snap_base : base_step;
    hit       : boolean;
    loc       : place;
    base      : base_step;
    bits      : bitmap;
    killed    : boolean;
  end;

  -- header in S5, kept one more cycle as the last update
  update : record
    full   : boolean;
    key    : key_id;
    hit    : boolean;
    placed : boolean;
    done   : boolean;
    slide  : boolean;
    loc    : place;
    base   : base_step;
    bits   : bitmap;
  end;

  -- an outside entry is the slot of a message outside the model
  base_write : record
    valid   : boolean;
    outside : boolean;
    way     : way_id;
    index   : index_id;
    base    : base_step;
  end;

  stage_id : 1..5;

  -- header of a message outside the model, by stage
  other_header : record
    full : boolean;
    way  : way_id;
  end;

  -- reference for each key: its hash, state and placed segments
  message : record
    state  : key_state;
    index  : array[way_id] of index_id;
    placed : array[offset] of boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  phase_b   : boolean;

  -- valid flip-flops, way entries and window rows
  valid     : array[way_id] of array[index_id] of boolean;
  way_key   : array[way_id] of array[index_id] of key_id;
  way_base  : array[way_id] of array[index_id] of base_step;
  window    : array[way_id] of array[index_id] of bitmap;

  stash     : record valid: boolean; key: key_id; base: base_step; bits: bitmap; end;
  start_way : way_id;

  -- pipeline registers
  s1        : header;
  s2        : header;
  s3        : header;
  s4        : header;
  last      : update;
  previous  : record valid: boolean; loc: place; base: base_step; done: boolean; end;

  buffer    : array[entry_id] of base_write;
  others    : array[stage_id] of other_header;
  evicted   : record valid: boolean; way: way_id; index: index_id; end;

  -- aging scan: an expired message read in phase B, chosen in phase A
  scan      : record held: boolean; chosen: boolean; loc: place; key: key_id;
                     base: base_step; alive: boolean; end;

  messages  : array[key_id] of message;

  -- inputs of the cycle being fired, undefined between cycles
  input     : record issue: boolean; key: key_id; seg: offset;
                     insert: boolean; new_key: key_id;
                     other: boolean; other_way: way_id;
                     read: boolean; at: place; end;

-- ----------------------------------------------------------------------------
-- Places
-- ----------------------------------------------------------------------------

function hash(k: key_id; w: way_id): index_id;
begin
  return messages[k].index[w];
end;

function same(a: place; b: place): boolean;
begin
  if a.stash | b.stash then
    return a.stash & b.stash;
  else
    return a.way = b.way & a.index = b.index;
  endif;
end;

function at_slot(p: place; w: way_id; i: index_id): boolean;
begin
  return !p.stash & p.way = w & p.index = i;
end;

function holds(p: place; k: key_id): boolean;
begin
  if p.stash then
    return stash.valid & stash.key = k;
  else
    return valid[p.way][p.index] & way_key[p.way][p.index] = k;
  endif;
end;

function completing(p: place): boolean;
begin
  return last.full & last.placed & last.done & same(last.loc, p);
end;

function other_way(w: way_id): way_id;
var o: way_id;
begin
  for v: way_id do
    if v != w then o := v; endif;
  end;
  return o;
end;

-- ----------------------------------------------------------------------------
-- Reference window
-- ----------------------------------------------------------------------------

-- The base counts leading groups of STEP placed segments. A group that runs
-- past the last segment is never full.
function group_placed(k: key_id; g: base_step): boolean;
begin
  return forall j: 0..STEP-1 do
           g * STEP + j < LENGTH & messages[k].placed[g * STEP + j]
         end;
end;

function reference_base(k: key_id): base_step;
var b: base_step;
begin
  b := 0;
  while b * STEP < LENGTH & group_placed(k, b) do
    b := b + 1;
  end;
  return b;
end;

function reference_bit(k: key_id; j: bit_id): boolean;
var first: 0..LENGTH*2;
begin
  first := reference_base(k) * STEP;
  if first + j < LENGTH then
    return messages[k].placed[first + j];
  else
    return false;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_header(var h: header);
begin
  undefine h;
  h.full := false;
end;

procedure clear_bits(var v: bitmap);
begin
  for j: bit_id do v[j] := false; end;
end;

procedure clear_other(var h: other_header);
begin
  undefine h;
  h.full := false;
end;

procedure clear_scan();
begin
  undefine scan;
  scan.held := false;
  scan.chosen := false;
end;

function buffer_count(): 0..DEPTH;
var n: 0..DEPTH;
begin
  n := 0;
  for e: entry_id do
    if buffer[e].valid then n := n + 1; endif;
  end;
  return n;
end;

function in_flight(k: key_id): boolean;
begin
  return (s1.full & s1.key = k) | (s2.full & s2.key = k) | (s3.full & s3.key = k)
       | (s4.full & s4.key = k) | (last.full & last.key = k);
end;

-- ----------------------------------------------------------------------------
-- Phase A: S0, S2, S4 and the eviction choice
-- ----------------------------------------------------------------------------

procedure cycle_a();
var n0: header; n2: header; u: update;
    start: 0..LENGTH*2; reason: reason_code; matched: boolean;
    set: bitmap; groups: 0..WINDOW; full: boolean; done: boolean; k: key_id;
begin
  -- S0: way reads with the valid bits, stash search
  clear_header(n0);
  if input.issue then
    k := input.key;
    n0.full := true;
    n0.key := k;
    n0.seg := input.seg;
    n0.way_hit := false;
    for w: way_id do
      if valid[w][hash(k, w)] & way_key[w][hash(k, w)] = k then
        assert !n0.way_hit "two ways hold one key";
        n0.way_hit := true;
        n0.hit_way := w;
        n0.read := way_base[w][hash(k, w)];
      endif;
    end;
    n0.stash_hit := stash.valid & stash.key = k;
  endif;

  -- S2: valid bit again, merge with the stash, window read
  n2 := s2;
  if s2.full then
    n2.hit := false;
    if s2.way_hit then
      if valid[s2.hit_way][hash(s2.key, s2.hit_way)] then
        n2.hit := true;
        n2.loc.stash := false;
        n2.loc.way := s2.hit_way;
        n2.loc.index := hash(s2.key, s2.hit_way);
        n2.bits := window[s2.hit_way][hash(s2.key, s2.hit_way)];
      endif;
    endif;
    if s2.stash_hit & stash.valid then
      assert !n2.hit "a way and the stash hit one header";
      n2.hit := true;
      undefine n2.loc;
      n2.loc.stash := true;
      n2.read := s2.base;
      n2.bits := s2.bits;
    endif;
    if !n2.hit then
      undefine n2.read;
      undefine n2.snap;
      undefine n2.snap_base;
      undefine n2.loc;
      undefine n2.bits;
    endif;
    undefine n2.base;
    undefine n2.way_hit;
    undefine n2.hit_way;
    undefine n2.stash_hit;
  endif;

  -- S4: range checks, set, slide, completion
  undefine u;
  u.full := false;
  if s4.full then
    k := s4.key;
    u.full := true;
    u.key := k;
    matched := s4.hit & !s4.killed;
    u.hit := matched;
    u.placed := false;
    u.done := false;
    u.slide := false;
    if matched then
      u.loc := s4.loc;
      assert messages[k].state = LIVE "header matched a message that is not live";
      assert holds(s4.loc, k) "header matched a slot that another message holds";
      assert s4.base = reference_base(k) "window base stale";
      for j: bit_id do
        assert s4.bits[j] = reference_bit(k, j) "window bit from another update or occupant";
      end;
      start := s4.base * STEP;
      if s4.seg < start then
        reason := OLD_DUPLICATE;
      elsif s4.seg - start >= WINDOW then
        reason := OUT_OF_WINDOW;
      elsif s4.bits[s4.seg - start] then
        reason := DUPLICATE;
      else
        reason := PLACE;
      endif;
    else
      assert messages[k].state != LIVE "header of a live message left unmatched";
      reason := UNMATCHED;
    endif;

    if reason = DUPLICATE | reason = OLD_DUPLICATE then
      assert messages[k].placed[s4.seg] "discarded a segment never placed";
    endif;

    if reason = PLACE then
      assert !messages[k].placed[s4.seg] "segment placed twice";
      messages[k].placed[s4.seg] := true;
      set := s4.bits;
      set[s4.seg - start] := true;
      groups := 0;
      full := true;
      while full & (groups + 1) * STEP <= WINDOW do
        for j: 0..STEP-1 do
          if !set[groups * STEP + j] then full := false; endif;
        end;
        if full then groups := groups + 1; endif;
      end;
      for j: bit_id do
        if j + groups * STEP < WINDOW then
          u.bits[j] := set[j + groups * STEP];
        else
          u.bits[j] := false;
        endif;
      end;
      done := start + WINDOW >= LENGTH;
      for j: bit_id do
        if start + j < LENGTH & !set[j] then done := false; endif;
      end;
      u.placed := true;
      u.done := done;
      u.slide := groups > 0 & !done;
      if done then
        for g: offset do
          assert messages[k].placed[g] "completion with a segment missing";
        end;
        messages[k].state := DEAD;
        undefine messages[k].placed;
        u.base := LENGTH;
      else
        u.base := s4.base + groups;
      endif;
      if s4.loc.stash then
        stash.base := u.base;
        stash.bits := u.bits;
      endif;
    endif;
  endif;

  -- Eviction choice, registered for the next phase B
  if scan.held then
    if scan.alive then
      scan.chosen := true;
    else
      clear_scan();
    endif;
  endif;

  -- Registers
  if last.full & last.placed then
    previous.valid := true;
    previous.loc := last.loc;
    previous.base := last.base;
    previous.done := last.done;
  else
    undefine previous;
    previous.valid := false;
  endif;
  last := u;
  s1 := n0;
  s3 := n2;
  clear_header(s2);
  clear_header(s4);
  others[5] := others[4];
  others[3] := others[2];
  clear_other(others[4]);
  clear_other(others[2]);
  if input.other then
    others[1].full := true;
    others[1].way := input.other_way;
  endif;
  phase_b := true;
end;

-- ----------------------------------------------------------------------------
-- Phase B: S1, S3, S5, base writes, insert, eviction and scan read
-- ----------------------------------------------------------------------------

procedure cycle_b();
var n1: header; n3: header;
    writeback: boolean; free_done: boolean; new_write: boolean; other_write: boolean;
    wb_way: way_id; wb_index: index_id;
    evict: boolean; holding: boolean; record_base: base_step;
    ins_found: boolean; ins_stash: boolean; ins_way: way_id; ins_index: index_id;
    w: way_id; k: key_id; merged: boolean; drained: boolean; direct: boolean;
    drain_way: way_id;
    live: array[entry_id] of boolean;
    fresh: array[entry_id] of boolean;
    kept: array[0..DEPTH] of base_write;
    kept_count: 0..DEPTH+1;
    way_busy: array[way_id] of boolean;
begin
  -- S1: buffer snapshot and stash entry
  n1 := s1;
  if s1.full then
    n1.snap := false;
    if s1.way_hit then
      for e: entry_id do
        if buffer[e].valid & !buffer[e].outside & buffer[e].way = s1.hit_way
           & buffer[e].index = hash(s1.key, s1.hit_way) then
          n1.snap := true;
          n1.snap_base := buffer[e].base;
        endif;
      end;
    endif;
    if s1.stash_hit then
      n1.base := stash.base;
      n1.bits := stash.bits;
    endif;
    if !n1.snap then undefine n1.snap_base; endif;
  endif;

  -- S3: newest base from the last update, the one before, the buffer
  n3 := s3;
  if s3.full & s3.hit then
    n3.killed := false;
    if last.full & last.placed & same(last.loc, s3.loc) then
      n3.base := last.base;
      n3.bits := last.bits;
      n3.killed := last.done;
    elsif previous.valid & same(previous.loc, s3.loc) then
      n3.base := previous.base;
      n3.killed := previous.done;
    elsif s3.snap & !s3.loc.stash then
      n3.base := s3.snap_base;
    else
      n3.base := s3.read;
    endif;
    if n3.killed then
      undefine n3.base;
      undefine n3.bits;
    endif;
  endif;
  if s3.full then
    undefine n3.read;
    undefine n3.snap;
    undefine n3.snap_base;
  endif;

  -- S5: write-back, completion and base write
  writeback := false;
  free_done := false;
  new_write := false;
  if last.full & last.placed then
    if !last.loc.stash then
      writeback := true;
      wb_way := last.loc.way;
      wb_index := last.loc.index;
      new_write := last.slide;
    endif;
    free_done := last.done;
  endif;

  -- A header outside the model slides a slot that has no buffer entry
  other_write := others[5].full;
  if other_write then
    new_write := true;
    wb_way := others[5].way;
  endif;

  -- Eviction: window free and no header holding the message
  evict := false;
  if scan.chosen & scan.alive then
    if scan.loc.stash then
      holding := s1.full & s1.stash_hit;
    else
      holding := s1.full & hash(s1.key, scan.loc.way) = scan.loc.index;
      if writeback & wb_way = scan.loc.way then holding := true; endif;
      if other_write & wb_way = scan.loc.way then holding := true; endif;
    endif;
    if s3.full & s3.hit & same(s3.loc, scan.loc) then holding := true; endif;
    if last.full & last.hit & same(last.loc, scan.loc) then holding := true; endif;
    evict := !holding;
  endif;

  if evict then
    k := scan.key;
    assert messages[k].state = LIVE "eviction of a message that is not live";
    assert holds(scan.loc, k) "eviction of a slot that another message holds";
    assert !in_flight(k) "eviction overtook a header of its message";
    if scan.loc.stash then
      record_base := stash.base;
    else
      record_base := scan.base;
      for e: entry_id do
        if buffer[e].valid & !buffer[e].outside
           & at_slot(scan.loc, buffer[e].way, buffer[e].index) then
          record_base := buffer[e].base;
        endif;
      end;
    endif;
    assert record_base = reference_base(k) "retransmit record with a stale base";
    messages[k].state := DEAD;
    undefine messages[k].placed;
  endif;

  -- Insert: first free candidate from the start way, else the stash
  ins_found := false;
  ins_stash := false;
  if input.insert & input.other then
    ins_found := true;
    ins_way := input.other_way;
  elsif input.insert then
    k := input.new_key;
    w := start_way;
    if !valid[w][hash(k, w)] then
      ins_found := true;
      ins_way := w;
      ins_index := hash(k, w);
    else
      w := other_way(start_way);
      if !valid[w][hash(k, w)] then
        ins_found := true;
        ins_way := w;
        ins_index := hash(k, w);
      elsif !stash.valid then
        ins_found := true;
        ins_stash := true;
      endif;
    endif;
  endif;

  -- Base-write buffer: drops and merge
  merged := false;
  for e: entry_id do
    live[e] := buffer[e].valid;
    fresh[e] := false;
    if live[e] & free_done & !buffer[e].outside
       & at_slot(last.loc, buffer[e].way, buffer[e].index) then
      live[e] := false;
    endif;
    if live[e] & evicted.valid & !buffer[e].outside & evicted.way = buffer[e].way
       & evicted.index = buffer[e].index then
      live[e] := false;
    endif;
    if live[e] & new_write & !other_write & !buffer[e].outside
       & buffer[e].way = wb_way & buffer[e].index = wb_index then
      buffer[e].base := last.base;
      fresh[e] := true;
      merged := true;
    endif;
  end;

  -- The oldest entry whose way the insert leaves free is written
  drained := false;
  for e: entry_id do
    if live[e] & !fresh[e] & !drained
       & !(ins_found & !ins_stash & ins_way = buffer[e].way) then
      drained := true;
      drain_way := buffer[e].way;
      live[e] := false;
      if !buffer[e].outside then
        way_base[buffer[e].way][buffer[e].index] := buffer[e].base;
        if scan.held & at_slot(scan.loc, buffer[e].way, buffer[e].index) then
          scan.base := buffer[e].base;
        endif;
      endif;
    endif;
  end;

  -- A new write goes straight only to a free way with nothing waiting
  if new_write & !merged then
    direct := !(ins_found & !ins_stash & ins_way = wb_way);
    for e: entry_id do
      if buffer[e].valid & buffer[e].way = wb_way then direct := false; endif;
    end;
    if direct & !other_write then
      way_base[wb_way][wb_index] := last.base;
      if scan.held & at_slot(scan.loc, wb_way, wb_index) then
        scan.base := last.base;
      endif;
    elsif !direct then
      assert buffer_count() < DEPTH "base-write buffer overflow";
    endif;
  else
    direct := false;
  endif;

  undefine kept;
  kept_count := 0;
  for e: entry_id do
    if live[e] then
      kept[kept_count] := buffer[e];
      kept_count := kept_count + 1;
    endif;
  end;
  if new_write & !merged & !direct then
    kept[kept_count].valid := true;
    kept[kept_count].outside := other_write;
    kept[kept_count].way := wb_way;
    if !other_write then
      kept[kept_count].index := wb_index;
      kept[kept_count].base := last.base;
    endif;
    kept_count := kept_count + 1;
  endif;
  for e: entry_id do
    if e < kept_count then
      buffer[e] := kept[e];
    else
      undefine buffer[e];
      buffer[e].valid := false;
    endif;
  end;

  for v: way_id do
    way_busy[v] := ins_found & !ins_stash & ins_way = v;
  end;
  if drained then
    way_busy[drain_way] := true;
  endif;
  if direct then
    way_busy[wb_way] := true;
  endif;

  -- Scan read in a way left free, or of the stash
  if input.read then
    if input.at.stash then
      if stash.valid & !(free_done & last.loc.stash) then
        scan.held := true;
        scan.loc := input.at;
        scan.alive := true;
        scan.key := stash.key;
      endif;
    elsif !way_busy[input.at.way] & valid[input.at.way][input.at.index]
          & !(free_done & same(last.loc, input.at)) then
      scan.held := true;
      scan.loc := input.at;
      scan.alive := true;
      scan.key := way_key[input.at.way][input.at.index];
      scan.base := way_base[input.at.way][input.at.index];
    endif;
  endif;

  -- Window write-back, valid clear on completion
  if writeback then
    if free_done then
      clear_bits(window[wb_way][wb_index]);
      valid[wb_way][wb_index] := false;
    else
      window[wb_way][wb_index] := last.bits;
    endif;
  endif;
  if free_done & last.loc.stash then
    stash.valid := false;
  endif;
  if free_done & scan.held then
    if same(scan.loc, last.loc) then
      scan.alive := false;
    endif;
  endif;

  -- Eviction clears valid, window row and, one frame later, the buffer
  undefine evicted;
  evicted.valid := false;
  if evict then
    if scan.loc.stash then
      stash.valid := false;
    else
      valid[scan.loc.way][scan.loc.index] := false;
      clear_bits(window[scan.loc.way][scan.loc.index]);
      evicted.valid := true;
      evicted.way := scan.loc.way;
      evicted.index := scan.loc.index;
    endif;
    clear_scan();
  endif;

  if ins_found & input.other then
    start_way := other_way(start_way);
  elsif ins_found then
    k := input.new_key;
    if ins_stash then
      stash.valid := true;
      stash.key := k;
      stash.base := 0;
      clear_bits(stash.bits);
    else
      valid[ins_way][ins_index] := true;
      way_key[ins_way][ins_index] := k;
      way_base[ins_way][ins_index] := 0;
    endif;
    start_way := other_way(start_way);
    messages[k].state := LIVE;
    for g: offset do messages[k].placed[g] := false; end;
  endif;

  -- Idle fields
  if !stash.valid then
    undefine stash;
    stash.valid := false;
  endif;
  for v: way_id do
    for x: index_id do
      if !valid[v][x] then
        undefine way_key[v][x];
        undefine way_base[v][x];
      endif;
    end;
  end;
  if scan.held & !scan.alive then
    undefine scan.key;
    undefine scan.base;
  endif;

  -- Registers; the last update stays for the next phase A to forward
  s2 := n1;
  s4 := n3;
  clear_header(s1);
  clear_header(s3);
  others[2] := others[1];
  others[4] := others[3];
  clear_other(others[1]);
  clear_other(others[3]);
  clear_other(others[5]);
  phase_b := false;
end;

procedure clear_input();
begin
  undefine input;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  phase_b := false;
  for w: way_id do
    for i: index_id do
      valid[w][i] := false;
      undefine way_key[w][i];
      undefine way_base[w][i];
      clear_bits(window[w][i]);
    end;
  end;
  undefine stash;
  stash.valid := false;
  for w: way_id do start_way := w; end;
  clear_header(s1);
  clear_header(s2);
  clear_header(s3);
  clear_header(s4);
  undefine last;
  last.full := false;
  undefine previous;
  previous.valid := false;
  for e: entry_id do
    undefine buffer[e];
    buffer[e].valid := false;
  end;
  for h: stage_id do
    clear_other(others[h]);
  end;
  undefine evicted;
  evicted.valid := false;
  clear_scan();
  for k: key_id do
    undefine messages[k];
    messages[k].state := FREE;
  end;
  clear_input();
end;

-- ----------------------------------------------------------------------------
-- Cycles
-- ----------------------------------------------------------------------------

rule "phase A"
  !phase_b
==>
begin
  input.issue := false;
  input.other := false;
  cycle_a();
  clear_input();
end;

-- Issue holds while the base-write buffer has fewer free entries than the
-- headers in S2 and S4 plus one.
function buffer_room(): boolean;
var n: 0..3;
begin
  n := 1;
  if s2.full | others[2].full then n := n + 1; endif;
  if s4.full | others[4].full then n := n + 1; endif;
  return DEPTH - buffer_count() >= n;
end;

ruleset k: key_id; g: offset do
  rule "phase A, issue"
    !phase_b & messages[k].state != FREE & buffer_room()
  ==>
  begin
    input.issue := true;
    input.other := false;
    input.key := k;
    input.seg := g;
    cycle_a();
    clear_input();
  end;
end;

procedure offer_insert(k: key_id; ia: index_id; ib: index_id);
begin
  input.insert := true;
  input.other := false;
  input.new_key := k;
  messages[k].index[start_way] := ia;
  messages[k].index[other_way(start_way)] := ib;
end;

procedure offer_read(sw: boolean; w: way_id; i: index_id);
begin
  input.read := true;
  input.at.stash := sw;
  if !sw then
    input.at.way := w;
    input.at.index := i;
  endif;
end;

-- A key refused by a full table stays free and takes a new hash next time.
procedure fire_b();
var k: key_id;
begin
  cycle_b();
  if input.insert & !input.other then
    k := input.new_key;
    if messages[k].state = FREE then
      undefine messages[k].index;
    endif;
  endif;
  clear_input();
end;

rule "phase B"
  phase_b
==>
begin
  input.insert := false;
  input.read := false;
  fire_b();
end;

ruleset k: key_id; ia: index_id; ib: index_id do
  rule "phase B, insert"
    phase_b & messages[k].state = FREE
  ==>
  begin
    offer_insert(k, ia, ib);
    input.read := false;
    fire_b();
  end;
end;

-- The scan reads only messages that it will find expired. A read that finds
-- a message young changes nothing in the pipeline.
ruleset w: way_id; i: index_id do
  rule "phase B, scan read"
    phase_b & !scan.held
  ==>
  begin
    input.insert := false;
    offer_read(false, w, i);
    fire_b();
  end;
end;

rule "phase B, stash scan read"
  phase_b & !scan.held
==>
begin
  input.insert := false;
  input.read := true;
  input.at.stash := true;
  fire_b();
end;

ruleset k: key_id; ia: index_id; ib: index_id; w: way_id; i: index_id do
  rule "phase B, insert, scan read"
    phase_b & messages[k].state = FREE & !scan.held
  ==>
  begin
    offer_insert(k, ia, ib);
    offer_read(false, w, i);
    fire_b();
  end;
end;

ruleset k: key_id; ia: index_id; ib: index_id do
  rule "phase B, insert, stash scan read"
    phase_b & messages[k].state = FREE & !scan.held
  ==>
  begin
    offer_insert(k, ia, ib);
    input.read := true;
    input.at.stash := true;
    fire_b();
  end;
end;

-- With OTHERS set, messages that the model does not follow are inserted into
-- slots outside it, so a way can stay taken for many frames as at full size.
-- They never take the stash entry. With OTHER_HEADERS set their headers
-- also pass the pipeline, and each slides a slot of its own in the way
-- chosen at issue, so the buffer can fill to its depth.
ruleset w: way_id do
  rule "phase A, other issue"
    !phase_b & OTHER_HEADERS = 1 & buffer_room()
  ==>
  begin
    input.issue := false;
    input.other := true;
    input.other_way := w;
    cycle_a();
    clear_input();
  end;
end;

procedure offer_other(w: way_id);
begin
  input.insert := true;
  input.other := true;
  input.other_way := w;
end;

ruleset w: way_id do
  rule "phase B, other insert"
    phase_b & OTHERS = 1
  ==>
  begin
    offer_other(w);
    input.read := false;
    fire_b();
  end;
end;

ruleset w: way_id; v: way_id; i: index_id do
  rule "phase B, other insert, scan read"
    phase_b & OTHERS = 1 & !scan.held
  ==>
  begin
    offer_other(w);
    offer_read(false, v, i);
    fire_b();
  end;
end;

ruleset w: way_id do
  rule "phase B, other insert, stash scan read"
    phase_b & OTHERS = 1 & !scan.held
  ==>
  begin
    offer_other(w);
    input.read := true;
    input.at.stash := true;
    fire_b();
  end;
end;

-- ----------------------------------------------------------------------------
-- Late responses end
-- ----------------------------------------------------------------------------

ruleset k: key_id do
  rule "response lifetime over"
    messages[k].state = DEAD & !in_flight(k)
  ==>
  begin
    undefine messages[k];
    messages[k].state := FREE;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "free slot has a clear window row"
  forall w: way_id do forall i: index_id do
    !valid[w][i] -> forall j: bit_id do !window[w][i][j] end
  end end;

-- A message is dead from its completing S4 and leaves its slot in S5.
invariant "slots hold live messages, each once"
  (forall w: way_id do forall i: index_id do
     valid[w][i] ->
       ((messages[way_key[w][i]].state = LIVE
         | (last.full & last.placed & last.done & at_slot(last.loc, w, i)))
        & messages[way_key[w][i]].index[w] = i
        & !(stash.valid & stash.key = way_key[w][i])
        & forall v: way_id do forall x: index_id do
            (valid[v][x] & (v != w | x != i)) -> way_key[v][x] != way_key[w][i]
          end end)
   end end)
  & (stash.valid -> (messages[stash.key].state = LIVE
                     | (last.full & last.placed & last.done & last.loc.stash)));

invariant "live message is in its slot or the stash"
  forall k: key_id do
    messages[k].state = LIVE ->
      (stash.valid & stash.key = k)
      | exists w: way_id do
          valid[w][hash(k, w)] & way_key[w][hash(k, w)] = k
        end
  end;

liveness "pipeline and buffer drain"
  !s1.full & !s2.full & !s3.full & !s4.full & !last.full & buffer_count() = 0
  & forall h: stage_id do !others[h].full end;

cover "hit killed by the completing update ahead"
  s4.full & s4.hit & s4.killed;

cover "base forwarded from the update before"
  s3.full & s3.hit & previous.valid & same(previous.loc, s3.loc)
  & !(last.full & last.placed & same(last.loc, s3.loc));

cover "eviction waits for a header"
  scan.chosen & scan.alive & s3.full & s3.hit & same(s3.loc, scan.loc);

-- The buffer is used only with two slots in a way, the stash only with
-- three keys. Only inserts outside the model keep a way taken long enough
-- to fill the buffer to its hold, and only their headers fill it to its
-- depth.
cover "base write waits in the buffer"
  INDEXES < 2 | buffer_count() > 0;

cover "two base writes wait in the buffer"
  OTHERS = 0 | buffer_count() >= 2;

cover "issue held by the buffer count"
  OTHERS = 0
  | (!phase_b & buffer_count() > 0 & !buffer_room());

cover "buffer filled to its depth"
  OTHER_HEADERS = 0
  | (buffer_count() = DEPTH
     & exists e: entry_id do buffer[e].valid & !buffer[e].outside end);

cover "issue held with one entry free"
  OTHER_HEADERS = 0
  | (!phase_b & buffer_count() = DEPTH - 1 & !buffer_room());

cover "buffer entry dropped at completion"
  OTHERS = 0
  | (phase_b & last.full & last.placed & last.done & !last.loc.stash
     & exists e: entry_id do
         buffer[e].valid & !buffer[e].outside
         & at_slot(last.loc, buffer[e].way, buffer[e].index)
       end);

cover "buffer entry dropped after eviction"
  OTHERS = 0
  | (evicted.valid
     & exists e: entry_id do
         buffer[e].valid & !buffer[e].outside & buffer[e].way = evicted.way
         & buffer[e].index = evicted.index
       end);

cover "base forwarded from the buffer"
  INDEXES < 2
  | (s3.full & s3.hit & s3.snap & !s3.loc.stash
     & !(previous.valid & same(previous.loc, s3.loc))
     & !(last.full & last.placed & same(last.loc, s3.loc)));

cover "stash message placed"
  KEYS < 3 | (last.full & last.placed & last.loc.stash);
