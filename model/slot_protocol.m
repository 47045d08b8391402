const
  FIFO_DEPTH : 1;
  LOST_DEPTH : 1;                       -- lost-header queue entries
  MAX_FAULTS : 1;                       -- faults between two idle points

  -- Plan rules. Each is changed only to replay the case it prevents.
  TIMEOUT_ENABLED : true;
  SAME_CYCLE_CHECK : true;              -- lookup sees allocations still being written
  STICKY_REJECT : true;                 -- a reader drops its contribution once its slot shows closed
  CORE_RESET_CLEARS_OPEN : true;        -- core reset handshake clears the receiver's open bit
  UNDERSTATED_COUNTS : false;           -- a header may declare fewer contributors than its tile has
  LOST_HEADER_RECORDS : true;           -- a header lost at a full FIFO still reaches the scheduler

type
  lane_t : scalarset(2);
  slot_t : scalarset(2);
  tile_t : scalarset(2);
  count_t : 0..3;                       -- declared count, 0 is malformed
  fill_t : 0..FIFO_DEPTH;

  kind_t : enum { HEADER, LAST, CLOSE, CLOSE_HEADER };

  -- Ghost fields (g_*) carry what the camera meant. The design never reads them.
  word_t : record
    kind : kind_t;
    tag : tile_t;                       -- header: its tile, close: the tile it closes
    next_tile : tile_t;                 -- header half of a combined word
    count : count_t;
    g_tile : tile_t;
  end;

  lost_t : record
    tile : tile_t;
    count : count_t;
  end;

  sender_t : record
    active : boolean;
    tile : tile_t;
    framed : boolean;                   -- no lost last pending, so a header may be lost
  end;

  receiver_t : record
    open : boolean;
    owed : boolean;                     -- close word waiting for FIFO room
    tag : tile_t;
    in_reset : boolean;                 -- lane reset until the core has flushed
    core_flush : boolean;               -- core reset handshake pending
  end;

  reader_state_t : enum { IDLE, ACTIVE, REJECTED };

  reader_t : record
    state : reader_state_t;
    tag : tile_t;
    slot : slot_t;
  end;

  slot_state_t : enum { DIRTY, CLEARING, CLEAN, OPEN, COMPLETE, DRAINING };

  slot_rec_t : record
    state : slot_state_t;
    tile : tile_t;
    written : boolean;                  -- allocation visible in the slot table
    expected : count_t;
    arrived : count_t;
    flagged : boolean;
    mismatch : boolean;
    open_seen : boolean;                -- registered slot open, as the readers see it
    g_stray : boolean;                  -- a pixel landed after the slot left the open state
  end;

  exposure_t : record
    count : 0..2;                       -- real number of contributions
    started : 0..2;
    left : boolean;
  end;

var
  sender : array [lane_t] of sender_t;
  receiver : array [lane_t] of receiver_t;
  fifo : array [lane_t] of array [0..FIFO_DEPTH - 1] of word_t;
  fill : array [lane_t] of fill_t;
  lost : array [lane_t] of array [0..LOST_DEPTH - 1] of lost_t;
  lost_fill : array [lane_t] of 0..LOST_DEPTH;
  reader : array [lane_t] of reader_t;
  slot : array [slot_t] of slot_rec_t;
  queue : array [0..1] of slot_t;
  queue_fill : 0..2;
  drain_busy : boolean;
  drain_slot : slot_t;
  late : array [tile_t] of boolean;
  late_due : array [tile_t] of count_t; -- late headers that release the ID, 0 for the late window only
  exposure : array [tile_t] of exposure_t;
  faults : 0..MAX_FAULTS;
  stopped : boolean;                    -- cameras start no new contribution
  untimed : boolean;                    -- no faults, and no timer unless a header was lost unnamed
  g_unnamed : array [tile_t] of boolean; -- a header of the tile met a full lost-header queue

-- FUNCTIONS

function busy(s : slot_t) : boolean;
begin
  return slot[s].state = OPEN | slot[s].state = COMPLETE | slot[s].state = DRAINING;
end;

function holds(s : slot_t; t : tile_t) : boolean;
begin
  return busy(s) & slot[s].tile = t & (slot[s].written | SAME_CYCLE_CHECK);
end;

function held(t : tile_t) : boolean;
begin
  return exists s : slot_t do holds(s, t) end;
end;

-- A header of the tile waits in a lane FIFO or a lost-header queue.
function header_queued(t : tile_t) : boolean;
begin
  return exists k : lane_t do
      (exists i : 0..LOST_DEPTH - 1 do i < lost_fill[k] & lost[k][i].tile = t end)
    | (exists i : 0..FIFO_DEPTH - 1 do
         i < fill[k]
         & (fifo[k][i].kind = HEADER & fifo[k][i].tag = t
            | fifo[k][i].kind = CLOSE_HEADER & fifo[k][i].next_tile = t)
       end)
  end;
end;

-- No header of the tile is still on its way, and no reader adds to it.
function tile_quiet(t : tile_t) : boolean;
begin
  return !header_queued(t)
    & forall k : lane_t do
        !(sender[k].active & sender[k].tile = t)
      & !(reader[k].state = ACTIVE & reader[k].tag = t)
    end;
end;

-- The head of the lane FIFO is a header that no slot can take yet.
function header_waits(k : lane_t) : boolean;
begin
  return fill[k] > 0 & fifo[k][0].kind = HEADER
    & !late[fifo[k][0].tag] & fifo[k][0].count != 0 & !held(fifo[k][0].tag)
    & forall s : slot_t do slot[s].state != CLEAN end;
end;

function fault_allowed() : boolean;
begin
  return !stopped & !untimed & faults < MAX_FAULTS;
end;

function expected_word(k : lane_t) : boolean;
begin
  if fifo[k][0].kind = HEADER then
    return reader[k].state = IDLE;
  else
    return reader[k].state != IDLE & fifo[k][0].tag = reader[k].tag;
  end;
end;

-- A lane whose last pixel was lost stays open until its next header.
function idle() : boolean;
begin
  return !drain_busy & queue_fill = 0
    & forall s : slot_t do slot[s].state = CLEAN end
    & forall k : lane_t do
        !sender[k].active & !receiver[k].owed & !receiver[k].in_reset
        & !receiver[k].core_flush & fill[k] = 0 & lost_fill[k] = 0
        & (reader[k].state = IDLE & !receiver[k].open
           | reader[k].state = REJECTED & receiver[k].open)
      end;
end;

procedure push(k : lane_t; w : word_t);
begin
  assert fill[k] < FIFO_DEPTH "write to a full FIFO";
  fifo[k][fill[k]] := w;
  fill[k] := fill[k] + 1;
end;

procedure pop(k : lane_t);
begin
  for i : 0..FIFO_DEPTH - 1 do
    if i + 1 < fill[k] then
      fifo[k][i] := fifo[k][i + 1];
    else
      undefine fifo[k][i];
    end;
  end;
  fill[k] := fill[k] - 1;
end;

procedure pop_lost(k : lane_t);
begin
  for i : 0..LOST_DEPTH - 1 do
    if i + 1 < lost_fill[k] then
      lost[k][i] := lost[k][i + 1];
    else
      undefine lost[k][i];
    end;
  end;
  lost_fill[k] := lost_fill[k] - 1;
end;

-- The lost-header queue crosses beside the FIFO and is emptied with it.
procedure flush_lane(k : lane_t);
begin
  undefine fifo[k];
  fill[k] := 0;
  undefine lost[k];
  lost_fill[k] := 0;
end;

procedure clear_receiver(k : lane_t);
begin
  receiver[k].open := false;
  receiver[k].owed := false;
  undefine receiver[k].tag;
  sender[k].framed := true;
end;

procedure idle_reader(k : lane_t);
begin
  undefine reader[k];
  reader[k].state := IDLE;
end;

-- LANE RECEIVER

procedure lose_header(k : lane_t; w : word_t);
begin
  if !LOST_HEADER_RECORDS then
    return;
  end;
  if lost_fill[k] < LOST_DEPTH then
    lost[k][lost_fill[k]].tile := w.tag;
    lost[k][lost_fill[k]].count := w.count;
    lost_fill[k] := lost_fill[k] + 1;
  else
    cover "lost header dropped at a full queue" true;
    if untimed then
      g_unnamed[w.tag] := true;
    end;
  end;
end;

procedure receive(k : lane_t; w : word_t);
var
  room : boolean;
  combined : word_t;
  tagged : word_t;
begin
  if receiver[k].in_reset then
    return;
  end;
  room := fill[k] < FIFO_DEPTH;

  switch w.kind
  case HEADER:
    if receiver[k].open | receiver[k].owed then
      if room then
        undefine combined;
        combined.kind := CLOSE_HEADER;
        combined.tag := receiver[k].tag;
        combined.next_tile := w.tag;
        combined.count := w.count;
        cover "close owed and a header together" receiver[k].owed;
        push(k, combined);
        receiver[k].open := true;
        receiver[k].owed := false;
        receiver[k].tag := w.tag;
      else
        receiver[k].open := false;
        receiver[k].owed := true;
        lose_header(k, w);
      end;
    elsif room then
      push(k, w);
      receiver[k].open := true;
      receiver[k].tag := w.tag;
    else
      lose_header(k, w);
    end;

  case LAST:
    if receiver[k].open then
      if room then
        tagged := w;
        tagged.tag := receiver[k].tag;
        push(k, tagged);
        receiver[k].open := false;
        undefine receiver[k].tag;
      else
        receiver[k].open := false;
        receiver[k].owed := true;
      end;
    end;
  end;
end;

-- TILE-SLOT SCHEDULER

procedure close_slot(s : slot_t);
begin
  slot[s].state := COMPLETE;
  queue[queue_fill] := s;
  queue_fill := queue_fill + 1;
end;

procedure fail(t : tile_t; due : count_t);
begin
  late[t] := true;
  late_due[t] := due;
end;

procedure release(t : tile_t);
begin
  late[t] := false;
  late_due[t] := 0;
end;

procedure late_header(t : tile_t);
begin
  cover "late header dropped" true;
  if late_due[t] > 0 then
    late_due[t] := late_due[t] - 1;
    if late_due[t] = 0 then
      cover "failed ID released by its last late header" true;
      assert exposure[t].started = exposure[t].count & !header_queued(t)
        "failed ID released while a header of its tile is on its way";
      release(t);
    end;
  end;
end;

procedure arrival(s : slot_t; flag : boolean);
begin
  assert slot[s].state = OPEN | slot[s].state = COMPLETE "arrival for a slot without a tile";
  if slot[s].state = OPEN then
    slot[s].arrived := slot[s].arrived + 1;
    if flag then
      slot[s].flagged := true;
    end;
    if slot[s].arrived = slot[s].expected then
      close_slot(s);
      if slot[s].mismatch then
        fail(slot[s].tile, 0);
      end;
    end;
  end;
end;

procedure dispatch(k : lane_t; w : word_t);
var s : slot_t;
begin
  s := reader[k].slot;
  assert (slot[s].state = OPEN | slot[s].state = COMPLETE) & slot[s].open_seen
    "pixel dispatched to a slot that takes no words";
  assert slot[s].tile = w.g_tile "pixel added to a tile it does not belong to";
  if slot[s].state != OPEN then
    slot[s].g_stray := true;
  end;
end;

procedure make_dirty(s : slot_t);
begin
  undefine slot[s];
  slot[s].state := DIRTY;
  slot[s].written := false;
  slot[s].open_seen := false;
end;

-- START

ruleset untimed_mode : boolean do
  startstate
    for k : lane_t do
      undefine sender[k];
      sender[k].active := false;
      sender[k].framed := true;
      undefine receiver[k];
      receiver[k].open := false;
      receiver[k].owed := false;
      receiver[k].in_reset := false;
      receiver[k].core_flush := false;
      flush_lane(k);
      idle_reader(k);
    end;
    for s : slot_t do
      make_dirty(s);
    end;
    undefine queue;
    queue_fill := 0;
    drain_busy := false;
    undefine drain_slot;
    faults := 0;
    stopped := false;
    untimed := untimed_mode;
    for t : tile_t do
      release(t);
      exposure[t].count := 0;
      exposure[t].started := 0;
      exposure[t].left := false;
      g_unnamed[t] := false;
    end;
  end;
end;

-- CAMERAS

ruleset t : tile_t; c : 1..2 do
  rule "new exposure"
    !stopped & exposure[t].started = exposure[t].count & !late[t] & tile_quiet(t)
    & forall s : slot_t do !(busy(s) & slot[s].tile = t) end
  ==>
  begin
    exposure[t].count := c;
    exposure[t].started := 0;
    exposure[t].left := false;
    g_unnamed[t] := false;
  end;
end;

ruleset k : lane_t; t : tile_t; c : count_t do
  rule "header"
    !stopped & !sender[k].active & exposure[t].started < exposure[t].count
    & (c = exposure[t].count
       | fault_allowed()
         & (c = 0 | c = exposure[t].count + 1 | UNDERSTATED_COUNTS & c > 0 & c < exposure[t].count))
  ==>
  var w : word_t;
  begin
    if c != exposure[t].count then
      faults := faults + 1;
    end;
    sender[k].active := true;
    sender[k].tile := t;
    sender[k].framed := true;
    exposure[t].started := exposure[t].started + 1;
    undefine w;
    w.kind := HEADER;
    w.tag := t;
    w.count := c;
    receive(k, w);
  end;
end;

ruleset k : lane_t; t : tile_t do
  rule "header lost"
    fault_allowed()
    & !sender[k].active & sender[k].framed & exposure[t].started < exposure[t].count
  ==>
  begin
    faults := faults + 1;
    sender[k].active := true;
    sender[k].tile := t;
    exposure[t].started := exposure[t].started + 1;
  end;
end;

ruleset k : lane_t do
  rule "last pixel"
    sender[k].active
  ==>
  var w : word_t;
  begin
    undefine w;
    w.kind := LAST;
    w.g_tile := sender[k].tile;
    sender[k].active := false;
    sender[k].framed := true;
    undefine sender[k].tile;
    receive(k, w);
  end;

  rule "last pixel lost"
    fault_allowed() & sender[k].active
  ==>
  begin
    faults := faults + 1;
    sender[k].active := false;
    sender[k].framed := false;
    undefine sender[k].tile;
  end;

-- LANE RECEIVER

  rule "owed close written"
    receiver[k].owed & fill[k] < FIFO_DEPTH & !receiver[k].in_reset
  ==>
  var w : word_t;
  begin
    undefine w;
    w.kind := CLOSE;
    w.tag := receiver[k].tag;
    push(k, w);
    receiver[k].owed := false;
    undefine receiver[k].tag;
  end;

-- LANE READER

  rule "unexpected word"
    fill[k] > 0 & !receiver[k].core_flush & !expected_word(k)
  ==>
  begin
    error "a word that the reader's state does not expect";
  end;

  rule "header served"
    fill[k] > 0 & lost_fill[k] = 0 & !receiver[k].core_flush & fifo[k][0].kind = HEADER & expected_word(k)
    & (late[fifo[k][0].tag] | fifo[k][0].count = 0 | held(fifo[k][0].tag))
  ==>
  var
    t : tile_t;
    c : count_t;
  begin
    t := fifo[k][0].tag;
    c := fifo[k][0].count;
    pop(k);
    reader[k].tag := t;
    reader[k].state := REJECTED;
    if late[t] then
      late_header(t);
    elsif c != 0 then
      for s : slot_t do
        if holds(s, t) & slot[s].state = OPEN then
          cover "header joins an allocation still being written" !slot[s].written;
          reader[k].state := ACTIVE;
          reader[k].slot := s;
          if c != slot[s].expected then
            slot[s].flagged := true;
            slot[s].mismatch := true;
          end;
        end;
      end;
    end;
  end;

  -- A lost header goes ahead of every FIFO word. It leaves the reader as it is, since no word of its contribution follows.
  rule "lost header served"
    lost_fill[k] > 0 & !receiver[k].core_flush
  ==>
  var
    t : tile_t;
    c : count_t;
    behind : boolean;
  begin
    t := lost[k][0].tile;
    c := lost[k][0].count;
    pop_lost(k);
    cover "lost header overtakes a header waiting for a slot" header_waits(k);
    behind := fill[k] > 0
      & (fifo[k][0].kind = HEADER & fifo[k][0].tag = t
         | fifo[k][0].kind = CLOSE_HEADER & fifo[k][0].next_tile = t);

    if late[t] then
      late_header(t);
    elsif c != 0 then
      if held(t) then
        for s : slot_t do
          if holds(s, t) & slot[s].state = OPEN then
            cover "lost header joins its tile" true;
            if c != slot[s].expected then
              slot[s].mismatch := true;
            end;
            arrival(s, true);
            cover "lost header completes its tile" slot[s].state = COMPLETE;
          end;
        end;
      elsif c = 1 then
        -- Nothing of the tile can follow, so its ID stays free.
        cover "lost header of a single contribution forgotten" true;
      else
        cover "lost header marks its tile failed" true;
        cover "lost header fails a tile whose header waits behind it" behind;
        fail(t, c - 1);
      end;
    end;
  end;

  rule "last pixel read"
    fill[k] > 0 & lost_fill[k] = 0 & !receiver[k].core_flush & fifo[k][0].kind = LAST & expected_word(k)
  ==>
  begin
    if reader[k].state = ACTIVE then
      if slot[reader[k].slot].open_seen then
        dispatch(k, fifo[k][0]);
        arrival(reader[k].slot, false);
      end;
    end;
    idle_reader(k);
    pop(k);
  end;

  rule "close read"
    fill[k] > 0 & lost_fill[k] = 0 & !receiver[k].core_flush & expected_word(k)
    & (fifo[k][0].kind = CLOSE | fifo[k][0].kind = CLOSE_HEADER)
  ==>
  begin
    if reader[k].state = ACTIVE then
      if slot[reader[k].slot].open_seen then
        arrival(reader[k].slot, true);
      end;
    end;
    idle_reader(k);
    if fifo[k][0].kind = CLOSE then
      pop(k);
    else
      cover "combined close-and-header word read" true;
      fifo[k][0].kind := HEADER;
      fifo[k][0].tag := fifo[k][0].next_tile;
      undefine fifo[k][0].next_tile;
    end;
  end;

-- RESETS

  rule "lane reset"
    fault_allowed() & !receiver[k].in_reset
  ==>
  begin
    faults := faults + 1;
    clear_receiver(k);
    receiver[k].in_reset := true;
  end;

  rule "lane flush"
    receiver[k].in_reset
  ==>
  begin
    if reader[k].state = ACTIVE then
      if slot[reader[k].slot].open_seen then
        arrival(reader[k].slot, true);
      end;
    end;
    idle_reader(k);
    flush_lane(k);
    receiver[k].in_reset := false;
  end;

  rule "core reset acknowledged"
    receiver[k].core_flush
  ==>
  begin
    cover "core reset cuts a contribution in the receiver" receiver[k].open & sender[k].active;
    if CORE_RESET_CLEARS_OPEN then
      clear_receiver(k);
    else
      receiver[k].owed := false;
    end;
    flush_lane(k);
    receiver[k].core_flush := false;
  end;
end;

ruleset k : lane_t; s : slot_t do
  rule "header allocates"
    fill[k] > 0 & lost_fill[k] = 0 & !receiver[k].core_flush & fifo[k][0].kind = HEADER & expected_word(k)
    & !late[fifo[k][0].tag] & fifo[k][0].count != 0 & !held(fifo[k][0].tag)
    & slot[s].state = CLEAN
  ==>
  begin
    undefine slot[s];
    slot[s].state := OPEN;
    slot[s].tile := fifo[k][0].tag;
    slot[s].written := false;
    slot[s].expected := fifo[k][0].count;
    slot[s].arrived := 0;
    slot[s].flagged := false;
    slot[s].mismatch := false;
    slot[s].open_seen := true;
    slot[s].g_stray := false;
    reader[k].state := ACTIVE;
    reader[k].tag := fifo[k][0].tag;
    reader[k].slot := s;
    pop(k);
  end;
end;

-- TILE SLOTS

ruleset s : slot_t do
  rule "allocation written"
    busy(s) & !slot[s].written
  ==>
  begin
    slot[s].written := true;
  end;

  rule "time-out"
    TIMEOUT_ENABLED & slot[s].state = OPEN & slot[s].written & (!untimed | g_unnamed[slot[s].tile])
  ==>
  begin
    slot[s].flagged := true;
    close_slot(s);
    fail(slot[s].tile, 0);
  end;

  rule "readers see the slot closed"
    slot[s].state = COMPLETE & slot[s].open_seen
  ==>
  begin
    slot[s].open_seen := false;
    if STICKY_REJECT then
      for k : lane_t do
        if reader[k].state = ACTIVE & reader[k].slot = s then
          reader[k].state := REJECTED;
          undefine reader[k].slot;
        end;
      end;
    end;
  end;

  rule "drain starts"
    !drain_busy & queue_fill > 0 & queue[0] = s & !slot[s].open_seen & slot[s].written
  ==>
  var t : tile_t;
  begin
    t := slot[s].tile;
    assert !exposure[t].left "tile leaves twice";
    if !slot[s].flagged then
      assert slot[s].arrived = exposure[t].count "tile leaves without all its contributions and no flag";
      assert !slot[s].g_stray "tile leaves with an extra pixel and no flag";
    end;
    exposure[t].left := true;
    slot[s].state := DRAINING;
    drain_busy := true;
    drain_slot := s;
    if queue_fill = 2 then
      queue[0] := queue[1];
    else
      undefine queue[0];
    end;
    undefine queue[1];
    queue_fill := queue_fill - 1;
  end;

  rule "clearing starts"
    !drain_busy & slot[s].state = DIRTY
  ==>
  begin
    slot[s].state := CLEARING;
    drain_busy := true;
    drain_slot := s;
  end;
end;

rule "drain done"
  drain_busy
==>
begin
  undefine slot[drain_slot];
  slot[drain_slot].state := CLEAN;
  slot[drain_slot].written := false;
  slot[drain_slot].open_seen := false;
  drain_busy := false;
  undefine drain_slot;
end;

ruleset t : tile_t do
  rule "late window expires"
    late[t] & exposure[t].started = exposure[t].count & tile_quiet(t) & (!untimed | g_unnamed[t])
  ==>
  begin
    cover "failed ID released by the late window" true;
    release(t);
  end;
end;

rule "core reset"
  fault_allowed()
==>
begin
  faults := faults + 1;
  for s : slot_t do
    make_dirty(s);
  end;
  undefine queue;
  queue_fill := 0;
  drain_busy := false;
  undefine drain_slot;
  for k : lane_t do
    idle_reader(k);
    receiver[k].core_flush := true;
  end;
  for t : tile_t do
    release(t);
    exposure[t].left := false;
  end;
end;

-- IDLE POINTS AND SETTLING

rule "idle point"
  !stopped & faults > 0 & idle()
==>
begin
  faults := 0;
end;

-- The untimed mode stops only between exposures, because an abandoned exposure holds its slot until a time-out.
rule "cameras stop"
  !stopped & (!untimed | forall t : tile_t do exposure[t].started = exposure[t].count end)
==>
begin
  stopped := true;
  for t : tile_t do
    exposure[t].started := exposure[t].count;
  end;
end;

rule "settled"
  stopped & idle() & forall t : tile_t do !late[t] end
==>
begin
end;

-- PROPERTIES

invariant "no two slots hold one tile"
  forall a : slot_t do forall b : slot_t do
    a = b | !busy(a) | !busy(b) | slot[a].tile != slot[b].tile
  end end;

invariant "a contribution follows only its own slot"
  forall k : lane_t do
    reader[k].state != ACTIVE
    | (slot[reader[k].slot].state = OPEN | slot[reader[k].slot].state = COMPLETE)
      & slot[reader[k].slot].tile = reader[k].tag
  end;

invariant "completion queue holds complete slots"
  forall i : 0..1 do
    i >= queue_fill | slot[queue[i]].state = COMPLETE
  end;
