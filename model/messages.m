-- ===========================================================================
-- messages.m
-- Messages between host, engine, DMA engine, back end and firmware
-- ===========================================================================

const
  WAYS:           2;
  BLOCKS:         2;
  EPOCHS:         4;
  TABLE_DEPTH:    2;
  RSP_DEPTH:      2;
  CMD_DEPTH:      1;
  BACKEND_DEPTH:  2;
  CPL_DEPTH:      2;

  HOST_WRITES:    3;
  HOST_READS:     1;
  FENCE_WRITES:   2;
  CORE_RESETS:    1;
  DUPLICATES:     1;
  LOOKUPS:        HOST_WRITES + HOST_READS;

  -- Ordering rules
  SCAN_OLDEST_ONLY:        true;
  DESTAGE_ENABLE_STEP:     true;
  COUNT_AT_MERGE:          true;
  DMA_ORDER_COPY_SOURCE:   true;
  DMA_ORDER_AFTER_READ:    true;
  FENCE_REFUSED_PENDING:   true;
  COMPLETION_CHECKED:      true;
  DMA_HOLD_AFTER_RESET:    true;

type
  Way:        0..WAYS-1;
  Block:      0..BLOCKS-1;
  Epoch:      0..EPOCHS-1;
  Version:    0..HOST_WRITES;
  Sequence:   0..LOOKUPS-1;
  Count:      0..LOOKUPS;
  TableIndex: 0..TABLE_DEPTH-1;

  EntryState: enum { Free, Clean, Dirty };
  Status:     enum { Hit, Miss, Allocated, Copied, SetFull };
  Channel:    enum { WriteChannel, ReadChannel };
  EpochState: enum { Closed, Current, Frozen };

  Entry: record
    state: EntryState;
    tag:   Block;
    epoch: Epoch;
  end;

  SlotData: record
    block:   Block;
    version: Version;
  end;

  -- Response as the DMA engine sees it, with the expected data for checking
  Response: record
    channel: Channel;
    status:  Status;
    slot:    Way;
    source:  Way;
    block:   Block;
    version: Version;
    base:    Version;
    checked: boolean;
    done:    boolean;
  end;

  Command: record
    slot:     Way;
    epoch:    Epoch;
    block:    Block;
    previous: boolean;
  end;

  Completion: record
    slot:     Way;
    epoch:    Epoch;
    previous: boolean;
  end;

  TableEntry: record
    valid: boolean;
    slot:  Way;
    epoch: Epoch;
    tag:   Block;
  end;

var
  -- Engine
  directory:         array [Way] of Entry;
  bitmap:            array [Epoch] of array [Way] of boolean;
  epoch_state:       array [Epoch] of EpochState;
  sealed:            array [Epoch] of boolean;
  fence_responses:   array [Epoch] of Count;
  current:           Epoch;
  fence_pending:     boolean;
  destage_enabled:   boolean;
  response_count:    Count;
  order_table:       array [TableIndex] of TableEntry;
  rsp_queue:         array [0..RSP_DEPTH-1] of Response;
  rsp_used:          0..RSP_DEPTH;
  cmd_queue:         array [0..CMD_DEPTH-1] of Command;
  cmd_used:          0..CMD_DEPTH;
  cpl_skid:          Completion;
  cpl_skid_valid:    boolean;
  cpl_skid_disabled: boolean;

  -- DMA engine
  transfers:         array [Sequence] of Response;
  received:          Count;
  reset_base:        Count;
  slot_data:         array [Way] of SlotData;

  -- Back end
  backend_cmds:      array [0..BACKEND_DEPTH-1] of Command;
  backend_used:      0..BACKEND_DEPTH;
  cpl_channel:       array [0..CPL_DEPTH-1] of Completion;
  cpl_used:          0..CPL_DEPTH;
  backend_data:      array [Block] of Version;

  -- Host and firmware
  newest:            array [Block] of Version;
  known:             array [Block] of boolean;
  fences_okay:       0..FENCE_WRITES;
  fences_merged:     0..FENCE_WRITES;
  writes_left:       0..HOST_WRITES;
  reads_left:        0..HOST_READS;
  fence_writes_left: 0..FENCE_WRITES;
  resets_left:       0..CORE_RESETS;
  duplicates_left:   0..DUPLICATES;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function age(e: Epoch): Epoch;
begin
  return (current + EPOCHS - e) % EPOCHS;
end;

function open_epochs(): 0..EPOCHS;
var n: 0..EPOCHS;
begin
  n := 0;
  for e: Epoch do
    if epoch_state[e] != Closed then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function any_frozen(): boolean;
begin
  return exists e: Epoch do epoch_state[e] = Frozen endexists;
end;

-- Caller checks any_frozen first
function oldest_frozen(): Epoch;
var oldest: Epoch;
begin
  oldest := current;
  for e: Epoch do
    if epoch_state[e] = Frozen & (oldest = current | age(e) > age(oldest)) then
      oldest := e;
    endif;
  endfor;
  return oldest;
end;

function has_newest(b: Block): boolean;
begin
  return exists w: Way do
    directory[w].state != Free & directory[w].tag = b
  endexists;
end;

-- Caller checks has_newest first
function newest_way(b: Block): Way;
var best: Way;
var found: boolean;
begin
  found := false;
  for w: Way do
    if directory[w].state = Clean & directory[w].tag = b then
      return w;
    endif;
    if directory[w].state = Dirty & directory[w].tag = b then
      if !found | age(directory[w].epoch) < age(directory[best].epoch) then
        best := w;
        found := true;
      endif;
    endif;
  endfor;
  return best;
end;

function has_new_way(): boolean;
begin
  return exists w: Way do directory[w].state != Dirty endexists;
end;

-- Lowest free way, else lowest clean way
function new_way(): Way;
begin
  for w: Way do
    if directory[w].state = Free then
      return w;
    endif;
  endfor;
  for w: Way do
    if directory[w].state = Clean then
      return w;
    endif;
  endfor;
  error "no new way";
end;

function dma_progress(): Count;
var n: Count;
begin
  n := 0;
  for i: Sequence do
    if i = n & i < received & transfers[i].done then
      n := n + 1;
    endif;
  endfor;
  return n - reset_base;
end;

function slot_holds(w: Way; b: Block; v: Version): boolean;
begin
  return !isundefined(slot_data[w].block)
       & slot_data[w].block = b
       & slot_data[w].version = v;
end;

-- Accesses to one slot keep response order, and a copy reads its source
function ordered(slot_a: Way; host_read_a: boolean; slot_b: Way; read_b: boolean): boolean;
begin
  return slot_a = slot_b & (DMA_ORDER_AFTER_READ | !host_read_a | read_b);
end;

function conflicts(earlier: Response; later: Response): boolean;
var read_earlier: boolean;
var read_later: boolean;
begin
  if earlier.done | later.status = Miss | later.status = SetFull then
    return false;
  endif;
  read_earlier := earlier.channel = ReadChannel;
  read_later := later.channel = ReadChannel;

  if ordered(earlier.slot, read_earlier, later.slot, read_later) then
    return true;
  endif;
  if DMA_ORDER_COPY_SOURCE & later.status = Copied
     & ordered(earlier.slot, read_earlier, later.source, true) then
    return true;
  endif;
  if DMA_ORDER_COPY_SOURCE & earlier.status = Copied
     & (ordered(earlier.source, false, later.slot, read_later)
        | (later.status = Copied & earlier.source = later.source)) then
    return true;
  endif;
  return false;
end;

function previous_commands(): boolean;
begin
  return exists i: 0..BACKEND_DEPTH-1 do
    i < backend_used & backend_cmds[i].previous
  endexists;
end;

procedure push_response(r: Response);
begin
  if rsp_used = RSP_DEPTH then
    error "response queue overflow";
  endif;
  rsp_queue[rsp_used] := r;
  rsp_used := rsp_used + 1;
  response_count := response_count + 1;
end;

procedure free_or_clean(w: Way; tag: Block);
begin
  if exists v: Way do
       v != w & directory[v].state != Free & directory[v].tag = tag
     endexists then
    directory[w].state := Free;
    undefine directory[w].tag;
  else
    directory[w].state := Clean;
  endif;
  undefine directory[w].epoch;
end;

procedure make_dirty(w: Way; b: Block);
begin
  directory[w].state := Dirty;
  directory[w].tag := b;
  directory[w].epoch := current;
  bitmap[current][w] := true;
end;

-- ===========================================================================
-- Reset state
-- ===========================================================================

procedure clear_engine();
begin
  for w: Way do
    directory[w].state := Free;
    undefine directory[w].tag;
    undefine directory[w].epoch;
  endfor;
  for e: Epoch do
    for w: Way do
      bitmap[e][w] := false;
    endfor;
    epoch_state[e] := Closed;
    sealed[e] := false;
    undefine fence_responses[e];
  endfor;
  current := 0;
  epoch_state[0] := Current;
  fence_pending := false;
  response_count := 0;
  for i: TableIndex do
    order_table[i].valid := false;
    undefine order_table[i].slot;
    undefine order_table[i].epoch;
    undefine order_table[i].tag;
  endfor;
  undefine rsp_queue;
  rsp_used := 0;
  undefine cmd_queue;
  cmd_used := 0;
  undefine cpl_skid;
  cpl_skid_valid := false;
  cpl_skid_disabled := false;
  fences_okay := 0;
  fences_merged := 0;
end;

startstate
begin
  clear_engine();
  destage_enabled := true;
  undefine transfers;
  received := 0;
  reset_base := 0;
  undefine slot_data;
  undefine backend_cmds;
  backend_used := 0;
  undefine cpl_channel;
  cpl_used := 0;
  for b: Block do
    backend_data[b] := 0;
    newest[b] := 0;
    known[b] := true;
  endfor;
  writes_left := HOST_WRITES;
  reads_left := HOST_READS;
  fence_writes_left := FENCE_WRITES;
  resets_left := CORE_RESETS;
  duplicates_left := DUPLICATES;
endstartstate;

-- ===========================================================================
-- Host lookups
-- ===========================================================================

ruleset b: Block do
  rule "host write"
    writes_left > 0 & rsp_used < RSP_DEPTH
  ==>
  var r: Response;
  var w: Way;
  var n: Way;
  begin
    writes_left := writes_left - 1;
    r.channel := WriteChannel;
    r.block := b;
    r.done := false;
    r.checked := known[b];
    r.base := newest[b];
    r.status := SetFull;

    if has_newest(b) then
      n := newest_way(b);
      if directory[n].state = Clean then
        r.status := Hit;
        r.slot := n;
        make_dirty(n, b);
      elsif directory[n].epoch = current then
        r.status := Hit;
        r.slot := n;
      elsif has_new_way() then
        w := new_way();
        r.status := Copied;
        r.slot := w;
        r.source := n;
        make_dirty(w, b);
      endif;
    elsif has_new_way() then
      w := new_way();
      r.status := Allocated;
      r.slot := w;
      make_dirty(w, b);
    endif;

    if r.status != SetFull then
      newest[b] := newest[b] + 1;
      r.version := newest[b];
      known[b] := true;
    else
      undefine r.base;
      r.checked := false;
    endif;
    push_response(r);
  endrule;

  rule "host read"
    reads_left > 0 & rsp_used < RSP_DEPTH
  ==>
  var r: Response;
  begin
    reads_left := reads_left - 1;
    r.channel := ReadChannel;
    r.block := b;
    r.done := false;
    r.checked := known[b];
    if has_newest(b) then
      r.status := Hit;
      r.slot := newest_way(b);
      r.version := newest[b];
    else
      r.status := Miss;
      r.checked := false;
    endif;
    push_response(r);
  endrule;
endruleset;

-- ===========================================================================
-- DMA engine
-- ===========================================================================

rule "rsp handshake"
  rsp_used > 0 & received < LOOKUPS
==>
begin
  transfers[received] := rsp_queue[0];
  if rsp_queue[0].status = Miss | rsp_queue[0].status = SetFull then
    transfers[received].done := true;
  endif;
  received := received + 1;
  for i := 0 to RSP_DEPTH - 2 do
    rsp_queue[i] := rsp_queue[i + 1];
  endfor;
  undefine rsp_queue[RSP_DEPTH - 1];
  rsp_used := rsp_used - 1;
endrule;

ruleset i: Sequence do
  rule "dma transfer"
    i < received & !transfers[i].done
    & !(DMA_HOLD_AFTER_RESET & previous_commands())
    & !(exists j: Sequence do j < i & conflicts(transfers[j], transfers[i]) endexists)
  ==>
  var t: Response;
  begin
    t := transfers[i];
    if t.channel = ReadChannel then
      if t.checked & (isundefined(slot_data[t.slot].block)
                      | slot_data[t.slot].block != t.block) then
        error "read returned another block";
      endif;
      if t.checked & slot_data[t.slot].version != t.version then
        error "read returned a version other than the newest before it";
      endif;
    else
      if t.status = Copied then
        if t.checked & !slot_holds(t.source, t.block, t.base) then
          error "copy from a source that does not hold the newest data";
        endif;
      elsif t.status = Allocated then
        if t.checked & backend_data[t.block] != t.base then
          error "allocation filled from stale back-end data";
        endif;
      else
        if t.checked & !slot_holds(t.slot, t.block, t.base) then
          error "write to a slot that does not hold the newest data";
        endif;
      endif;
      slot_data[t.slot].block := t.block;
      slot_data[t.slot].version := t.version;
    endif;
    transfers[i].done := true;
  endrule;
endruleset;

-- ===========================================================================
-- Firmware
-- ===========================================================================

rule "firmware fence write"
  fence_writes_left > 0
==>
begin
  fence_writes_left := fence_writes_left - 1;
  if !fence_pending then
    fence_pending := true;
    fences_okay := fences_okay + 1;
  elsif !FENCE_REFUSED_PENDING then
    fences_okay := fences_okay + 1;
  endif;
endrule;

ruleset e: Epoch do
  rule "firmware seal"
    epoch_state[e] = Frozen & !sealed[e] & dma_progress() >= fence_responses[e]
  ==>
  begin
    sealed[e] := true;
  endrule;
endruleset;

rule "firmware destage enable"
  !destage_enabled
  & !previous_commands()
  & !(exists i: 0..CPL_DEPTH-1 do i < cpl_used & cpl_channel[i].previous endexists)
==>
begin
  destage_enabled := true;
endrule;

-- ===========================================================================
-- Engine epochs, scanner and completions
-- ===========================================================================

rule "fence merge"
  fence_pending & open_epochs() < EPOCHS
==>
var next: Epoch;
begin
  next := (current + 1) % EPOCHS;
  if epoch_state[next] != Closed then
    error "fence opened an epoch that is still open";
  endif;
  if exists w: Way do bitmap[next][w] endexists then
    error "new epoch has a stale bitmap";
  endif;
  epoch_state[current] := Frozen;
  sealed[current] := false;
  if COUNT_AT_MERGE then
    fence_responses[current] := response_count;
  else
    fence_responses[current] := received - reset_base;
  endif;
  current := next;
  epoch_state[current] := Current;
  fence_pending := false;
  fences_merged := fences_merged + 1;
endrule;

ruleset e: Epoch do
  ruleset w: Way do
    rule "destage lookup"
      destage_enabled & epoch_state[e] = Frozen & sealed[e] & bitmap[e][w]
      & (!SCAN_OLDEST_ONLY | e = oldest_frozen())
      & !(exists v: Way do v < w & bitmap[e][v] endexists)
      & cmd_used < CMD_DEPTH
      & (exists i: TableIndex do !order_table[i].valid endexists)
    ==>
    var placed: boolean;
    begin
      if !(directory[w].state = Dirty & directory[w].epoch = e) then
        error "destage of an entry not dirty in its epoch";
      endif;
      cmd_queue[cmd_used].slot := w;
      cmd_queue[cmd_used].epoch := e;
      cmd_queue[cmd_used].block := directory[w].tag;
      cmd_queue[cmd_used].previous := false;
      cmd_used := cmd_used + 1;
      placed := false;
      for i: TableIndex do
        if !placed & !order_table[i].valid then
          order_table[i].valid := true;
          order_table[i].slot := w;
          order_table[i].epoch := e;
          order_table[i].tag := directory[w].tag;
          placed := true;
        endif;
      endfor;
      bitmap[e][w] := false;
    endrule;
  endruleset;
endruleset;

rule "retire"
  destage_enabled & any_frozen()
  & sealed[oldest_frozen()]
  & !(exists w: Way do bitmap[oldest_frozen()][w] endexists)
  & !(exists i: TableIndex do
        order_table[i].valid & order_table[i].epoch = oldest_frozen()
      endexists)
==>
var e: Epoch;
begin
  e := oldest_frozen();
  if exists w: Way do directory[w].state = Dirty & directory[w].epoch = e endexists then
    error "epoch retired with a dirty entry";
  endif;
  epoch_state[e] := Closed;
  sealed[e] := false;
  undefine fence_responses[e];
endrule;

ruleset i: 0..CPL_DEPTH-1 do
  rule "cpl handshake"
    i < cpl_used & !cpl_skid_valid
  ==>
  begin
    cpl_skid := cpl_channel[i];
    cpl_skid_valid := true;
    cpl_skid_disabled := !destage_enabled;
    for j := 0 to CPL_DEPTH - 2 do
      if j >= i then
        cpl_channel[j] := cpl_channel[j + 1];
      endif;
    endfor;
    undefine cpl_channel[CPL_DEPTH - 1];
    cpl_used := cpl_used - 1;
  endrule;
endruleset;

rule "completion lookup"
  cpl_skid_valid
==>
var w: Way;
var matched: boolean;
var hit: TableIndex;
begin
  w := cpl_skid.slot;
  matched := false;
  for i: TableIndex do
    if order_table[i].valid & order_table[i].slot = w & order_table[i].epoch = cpl_skid.epoch then
      matched := true;
      hit := i;
    endif;
  endfor;

  if COMPLETION_CHECKED then
    if !cpl_skid_disabled & matched
       & directory[w].state = Dirty & directory[w].epoch = cpl_skid.epoch then
      free_or_clean(w, order_table[hit].tag);
      order_table[hit].valid := false;
      undefine order_table[hit].slot;
      undefine order_table[hit].epoch;
      undefine order_table[hit].tag;
    endif;
  else
    if directory[w].state = Dirty then
      free_or_clean(w, directory[w].tag);
    endif;
    if matched then
      order_table[hit].valid := false;
      undefine order_table[hit].slot;
      undefine order_table[hit].epoch;
      undefine order_table[hit].tag;
    endif;
  endif;

  undefine cpl_skid;
  cpl_skid_valid := false;
  cpl_skid_disabled := false;
endrule;

-- ===========================================================================
-- Back end
-- ===========================================================================

rule "dst handshake"
  cmd_used > 0 & backend_used < BACKEND_DEPTH
==>
begin
  backend_cmds[backend_used] := cmd_queue[0];
  backend_used := backend_used + 1;
  for i: 0..CMD_DEPTH-1 do
    if i < CMD_DEPTH - 1 then
      cmd_queue[i] := cmd_queue[i + 1];
    endif;
  endfor;
  undefine cmd_queue[CMD_DEPTH - 1];
  cmd_used := cmd_used - 1;
endrule;

-- The back end reads the slot and writes the block in one step
ruleset i: 0..BACKEND_DEPTH-1 do
  ruleset copies: 1..2 do
    rule "backend destage"
      i < backend_used & cpl_used + copies <= CPL_DEPTH
      & (copies = 1 | duplicates_left > 0)
    ==>
    var c: Command;
    begin
      c := backend_cmds[i];
      if isundefined(slot_data[c.slot].block) | slot_data[c.slot].block != c.block then
        error "back end read a slot that holds another block";
      endif;
      if slot_data[c.slot].version < backend_data[c.block] then
        error "older data overwrote newer data in the back end";
      endif;
      backend_data[c.block] := slot_data[c.slot].version;

      for k := 1 to copies do
        cpl_channel[cpl_used].slot := c.slot;
        cpl_channel[cpl_used].epoch := c.epoch;
        cpl_channel[cpl_used].previous := c.previous;
        cpl_used := cpl_used + 1;
      endfor;
      if copies = 2 then
        duplicates_left := duplicates_left - 1;
      endif;

      for j := 0 to BACKEND_DEPTH - 2 do
        if j >= i then
          backend_cmds[j] := backend_cmds[j + 1];
        endif;
      endfor;
      undefine backend_cmds[BACKEND_DEPTH - 1];
      backend_used := backend_used - 1;
    endrule;
  endruleset;
endruleset;

-- ===========================================================================
-- Core reset
-- ===========================================================================

-- The DMA engine drops the transfers of responses from before the reset,
-- because their slots are no longer owned once the directory is cleared.
rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  clear_engine();
  destage_enabled := !DESTAGE_ENABLE_STEP;

  for i: Sequence do
    if i < received then
      transfers[i].done := true;
    endif;
  endfor;
  reset_base := received;

  for i: 0..BACKEND_DEPTH-1 do
    if i < backend_used then
      backend_cmds[i].previous := true;
    endif;
  endfor;
  for i: 0..CPL_DEPTH-1 do
    if i < cpl_used then
      cpl_channel[i].previous := true;
    endif;
  endfor;

  -- Undestaged data is lost by the reset, so data checks restart per block
  for b: Block do
    known[b] := false;
  endfor;
endrule;

-- ===========================================================================
-- End of run
-- ===========================================================================

rule "drained"
  rsp_used = 0 & cmd_used = 0 & backend_used = 0 & cpl_used = 0
  & !cpl_skid_valid & !fence_pending & !any_frozen()
  & !(exists i: Sequence do i < received & !transfers[i].done endexists)
==>
begin
endrule;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "newest write is destaged or dirty"
  forall b: Block do
    known[b] & newest[b] > 0
    -> backend_data[b] = newest[b]
       | exists w: Way do
           directory[w].state = Dirty & directory[w].tag = b
         endexists
  endforall;

invariant "clean entry is the only entry of its block"
  forall w: Way do
    forall v: Way do
      (w != v & directory[w].state = Clean & directory[v].state != Free)
      -> directory[v].tag != directory[w].tag
    endforall
  endforall;

invariant "one dirty entry per block and epoch"
  forall w: Way do
    forall v: Way do
      (w != v & directory[w].state = Dirty & directory[v].state = Dirty
       & directory[w].tag = directory[v].tag)
      -> directory[w].epoch != directory[v].epoch
    endforall
  endforall;

invariant "every accepted fence freezes one epoch"
  fences_okay = fences_merged + (fence_pending ? 1 : 0);

invariant "dirty entries belong to open epochs"
  forall w: Way do
    directory[w].state = Dirty -> epoch_state[directory[w].epoch] != Closed
  endforall;
