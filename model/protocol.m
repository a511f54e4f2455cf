-- ============================================================================
-- protocol.m : read tracker message protocol model
-- ============================================================================

-- One tick stands for EPOCH_LENGTH cycles. Intake takes at most one read a
-- tick, so a message ID comes back after ID_COUNT ticks, as 2^20 IDs do after
-- 2.6 ms at the full rate.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  ID_COUNT     : 3;
  SEG_COUNT    : 2;
  READ_COUNT   : 2;
  TABLE_SIZE   : 2;
  REQUEST_POOL : 3;
  TIMEOUT      : 1;
  LIFETIME     : 1;
  QUIET        : TIMEOUT + 1;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  message_id  : 0..ID_COUNT-1;
  segment     : 0..SEG_COUNT-1;
  buffer      : scalarset(READ_COUNT);
  slot        : scalarset(TABLE_SIZE);
  request     : scalarset(REQUEST_POOL);
  plane       : scalarset(2);
  seed_value  : scalarset(2);
  epochs      : 0..TIMEOUT;
  ticks       : 0..LIFETIME;
  segment_set : array[segment] of boolean;

  -- scheduler view of one buffer; placed is what the DMA engine wrote
  read_state : record
    open   : boolean;
    id     : message_id;
    placed : segment_set;
  end;

  entry : record
    live   : boolean;
    id     : message_id;
    buf    : buffer;
    seed   : seed_value;
    age    : epochs;
    req    : request;
    window : segment_set;
  end;

  -- one request header and the responses the fabric still holds for it
  flight : record
    used : boolean;
    id   : message_id;
    buf  : buffer;
    age  : ticks;
    copy : segment_set;
  end;

  -- accepted response header with its payload, which names its request
  header : record
    full : boolean;
    seg  : segment;
    req  : request;
  end;

  scheduler_record : record
    full : boolean;
    buf  : buffer;
    id   : message_id;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  reads    : array[buffer] of read_state;
  next_id  : message_id;
  credit   : boolean;
  quiet    : 0..QUIET;
  held     : boolean;
  intake   : record full: boolean; buf: buffer; id: message_id; seed: seed_value; end;
  table    : array[slot] of entry;
  fabric   : array[request] of flight;
  planes   : array[plane] of header;
  rtx      : scheduler_record;
  seed     : seed_value;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_entry(s: slot);
begin
  undefine table[s];
  table[s].live := false;
end;

procedure clear_header(p: plane);
begin
  undefine planes[p];
  planes[p].full := false;
end;

procedure close_read(b: buffer);
begin
  undefine reads[b];
  reads[b].open := false;
end;

function all_set(v: segment_set): boolean;
begin
  return forall g: segment do v[g] end;
end;

function in_fabric(r: request): boolean;
begin
  return exists g: segment do fabric[r].copy[g] end;
end;

-- responses of r in the fabric or a plane input
function awaiting_lookup(r: request): boolean;
begin
  return in_fabric(r) | exists p: plane do planes[p].full & planes[p].req = r end;
end;

function expired_waiting(): boolean;
begin
  return exists s: slot do table[s].live & table[s].age = TIMEOUT end;
end;

-- Free a request once no entry, plane or fabric copy refers to it.
procedure tidy();
begin
  if !expired_waiting() then
    held := false;
  end;
  for r: request do
    if fabric[r].used then
      if !awaiting_lookup(r) then
        undefine fabric[r].age;
      end;
      if !awaiting_lookup(r)
         & !(exists s: slot do table[s].live & table[s].req = r end) then
        undefine fabric[r];
        fabric[r].used := false;
      end;
    end;
  end;
end;

-- The scheduler takes a completion record at once.
procedure complete(b: buffer; id: message_id);
begin
  if !reads[b].open | reads[b].id != id then
    error "completion for a read that is not open";
  end;
  assert all_set(reads[b].placed) "completion before every segment was placed";
  cover "completion" true;
  close_read(b);
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for b: buffer do close_read(b); end;
  next_id := 0;
  credit := true;
  quiet := 0;
  held := false;
  undefine intake;
  intake.full := false;
  for s: slot do clear_entry(s); end;
  for r: request do
    undefine fabric[r];
    fabric[r].used := false;
  end;
  for p: plane do clear_header(p); end;
  undefine rtx;
  rtx.full := false;
  for v: seed_value do seed := v; end;
end;

-- ----------------------------------------------------------------------------
-- Intake
-- ----------------------------------------------------------------------------

-- Once a tick has passed an expired message that waits for retransmit room,
-- intake stays closed until that message is evicted. At full size only a few
-- descriptors could pass between the FIFO gaining room and the eviction, but
-- here one read stands for a tick's worth of them.
ruleset b: buffer do
  rule "read issue"
    !reads[b].open & !intake.full & credit & quiet = 0 & !held
    & !(rtx.full & expired_waiting())
  ==>
  begin
    reads[b].open := true;
    reads[b].id := next_id;
    for g: segment do reads[b].placed[g] := false; end;
    intake.full := true;
    intake.buf := b;
    intake.id := next_id;
    intake.seed := seed;
    next_id := (next_id + 1) % ID_COUNT;
    credit := false;
  end;
end;

-- The request header leaves with the table write.
ruleset s: slot; r: request do
  rule "insert"
    intake.full & !table[s].live & !fabric[r].used
  ==>
  begin
    table[s].live := true;
    table[s].id := intake.id;
    table[s].buf := intake.buf;
    table[s].seed := intake.seed;
    table[s].age := 0;
    table[s].req := r;
    for g: segment do table[s].window[g] := false; end;
    fabric[r].used := true;
    fabric[r].id := intake.id;
    fabric[r].buf := intake.buf;
    fabric[r].age := 0;
    for g: segment do fabric[r].copy[g] := true; end;
    undefine intake;
    intake.full := false;
  end;
end;

rule "request pool exhausted"
  intake.full
  & (exists s: slot do !table[s].live end)
  & (forall r: request do fabric[r].used end)
==>
begin
  error "model request pool too small";
end;

-- ----------------------------------------------------------------------------
-- Fabric
-- ----------------------------------------------------------------------------

-- A delivery that keeps the copy is a duplicate.
ruleset r: request; g: segment do
  rule "lose"
    fabric[r].used & fabric[r].copy[g]
  ==>
  begin
    fabric[r].copy[g] := false;
    tidy();
  end;
end;

ruleset r: request; g: segment; p: plane; keep: boolean do
  rule "deliver"
    fabric[r].used & fabric[r].copy[g] & !planes[p].full
  ==>
  begin
    fabric[r].copy[g] := keep;
    planes[p].full := true;
    planes[p].seg := g;
    planes[p].req := r;
    tidy();
  end;
end;

-- ----------------------------------------------------------------------------
-- Match, place and complete
-- ----------------------------------------------------------------------------

-- Every accepted header leaves as one descriptor here, in plane order. The
-- payload's request is the truth that ownership is checked against.
ruleset p: plane do
  rule "match"
    planes[p].full
  ==>
  var r: request; g: segment; b: buffer; found: boolean; hit: slot;
  begin
    r := planes[p].req;
    g := planes[p].seg;
    found := false;
    for s: slot do
      if table[s].live & table[s].id = fabric[r].id & table[s].seed = seed then
        if found then
          error "two live messages match one key";
        end;
        found := true;
        hit := s;
      end;
    end;

    if !found then
      assert !(exists s: slot do table[s].live & table[s].req = r end)
        "response of a live message left unmatched";
    else
      if table[hit].req != r then
        error "response matched a message other than its own";
      end;
      b := table[hit].buf;
      if !reads[b].open | reads[b].id != table[hit].id then
        error "placement into a buffer that is not open for this message";
      end;
      if table[hit].window[g] then
        assert reads[b].placed[g] "duplicate of a segment never placed";
      else
        if reads[b].placed[g] then
          error "segment placed twice";
        end;
        reads[b].placed[g] := true;
        table[hit].window[g] := true;
        if all_set(table[hit].window) then
          complete(b, table[hit].id);
          clear_entry(hit);
        end;
      end;
    end;

    clear_header(p);
    tidy();
  end;
end;

-- ----------------------------------------------------------------------------
-- Aging
-- ----------------------------------------------------------------------------

ruleset s: slot do
  rule "evict"
    table[s].live & table[s].age = TIMEOUT & !rtx.full
  ==>
  begin
    rtx.full := true;
    rtx.buf := table[s].buf;
    rtx.id := table[s].id;
    clear_entry(s);
    tidy();
  end;
end;

-- A response is looked up within LIFETIME ticks of its request, counting its
-- time in the fabric, the receive pipeline and the plane input. The scan
-- finishes a pass within a tick unless the retransmit FIFO is full, so a tick
-- never passes an expired message that could be evicted.
rule "tick"
  !(exists r: request do
      fabric[r].used & awaiting_lookup(r) & fabric[r].age = LIFETIME end)
  & !(expired_waiting() & !rtx.full)
==>
var advance: boolean;
begin
  advance := !expired_waiting();
  held := !advance;
  for r: request do
    if fabric[r].used & awaiting_lookup(r) then
      fabric[r].age := fabric[r].age + 1;
    end;
  end;
  if advance then
    for s: slot do
      if table[s].live then
        table[s].age := table[s].age + 1;
      end;
    end;
  end;
  if quiet > 0 then
    quiet := quiet - 1;
  end;
  credit := true;
end;

-- ----------------------------------------------------------------------------
-- Scheduler
-- ----------------------------------------------------------------------------

rule "retransmit taken"
  rtx.full
==>
var b: buffer;
begin
  b := rtx.buf;
  if !reads[b].open | reads[b].id != rtx.id then
    error "retransmit for a read that is not open";
  end;
  close_read(b);
  undefine rtx;
  rtx.full := false;
end;

-- ----------------------------------------------------------------------------
-- Configuration
-- ----------------------------------------------------------------------------

-- A seed apply closes intake, waits for the descriptor in flight, and takes
-- effect only with no message open. Otherwise it is refused.
rule "seed apply"
  !intake.full
==>
begin
  if !(exists s: slot do table[s].live end) then
    for v: seed_value do
      if v != seed then
        seed := v;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Core reset
-- ----------------------------------------------------------------------------

-- The scheduler reissues every read that was open, and the DMA payload
-- queues reset with the core, so queued headers and payloads go together.
rule "core reset"
  true
==>
begin
  for s: slot do clear_entry(s); end;
  undefine intake;
  intake.full := false;
  for p: plane do clear_header(p); end;
  undefine rtx;
  rtx.full := false;
  for b: buffer do close_read(b); end;
  next_id := 0;
  quiet := QUIET;
  held := false;
  tidy();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one live message per key"
  forall s1: slot do forall s2: slot do
    (s1 != s2 & table[s1].live & table[s2].live) -> table[s1].id != table[s2].id
  end end;

invariant "every live message hashed with the live seeds"
  (forall s: slot do table[s].live -> table[s].seed = seed end)
  & (intake.full -> intake.seed = seed);

invariant "live message owns an open read"
  forall s: slot do
    table[s].live ->
      (reads[table[s].buf].open & reads[table[s].buf].id = table[s].id
       & fabric[table[s].req].used & fabric[table[s].req].buf = table[s].buf)
  end;

invariant "window equals placed segments"
  forall s: slot do
    table[s].live -> table[s].window = reads[table[s].buf].placed
  end;

liveness "drains"
  !intake.full & !rtx.full
  & (forall s: slot do !table[s].live end)
  & (forall p: plane do !planes[p].full end)
  & (forall r: request do !fabric[r].used end);

cover "late response after completion or eviction"
  exists p: plane do
    planes[p].full
    & !(exists s: slot do table[s].live & table[s].req = planes[p].req end)
  end;

cover "late response for the next message ID"
  exists r: request do
    fabric[r].used & awaiting_lookup(r) & fabric[r].id = next_id
    & !(exists s: slot do table[s].live & table[s].req = r end)
  end;

cover "intake closed after reset"
  quiet > 0 & exists r: request do fabric[r].used & awaiting_lookup(r) end;
