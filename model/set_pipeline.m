-- ===========================================================================
-- set_pipeline.m
-- Set pipeline, cycle by cycle, with its tables
-- ===========================================================================

const
  WAYS:           2;
  BLOCKS:         2;
  EPOCHS:         4;
  TABLE_DEPTH:    1;
  RSP_DEPTH:      1;
  CMD_DEPTH:      1;
  BACKEND_DEPTH:  1;
  SOURCES:        5;

  HOST_WRITES:    3;
  HOST_READS:     1;
  FENCES:         4;
  DUPLICATES:     1;

  -- Stalls, bypasses and credits
  WRITEBACK_SLOT:       true;
  FORWARD_AT_READ:      true;
  BYPASS_AT_MERGE:      true;
  RSP_CREDIT_AT_ISSUE:  true;
  CMD_CREDIT_AT_ISSUE:  true;
  TABLE_CREDIT_AT_ISSUE: true;
  FENCE_CREDIT_AT_ISSUE: true;
  FENCE_REFUSED_PENDING: true;

  -- Intake sources in round-robin order
  SOURCE_WRITE:    0;
  SOURCE_READ:     1;
  SOURCE_CPL:      2;
  SOURCE_FENCE:    3;
  SOURCE_DESTAGE:  4;

type
  Way:        0..WAYS-1;
  Block:      0..BLOCKS-1;
  Epoch:      0..EPOCHS-1;
  Source:     0..SOURCES-1;
  TableIndex: 0..TABLE_DEPTH-1;
  Stage:      2..5;

  EntryState: enum { Free, Clean, Dirty };
  Kind:       enum { HostWrite, HostRead, Complete, Fence, Destage };

  Entry: record
    state: EntryState;
    tag:   Block;
    epoch: Epoch;
  end;

  Row: array [Way] of Entry;

  -- One lookup as it moves from read to write
  Lookup: record
    valid:     boolean;
    kind:      Kind;
    block:     Block;
    slot:      Way;
    epoch:     Epoch;
    matched:   boolean;
    index:     TableIndex;
    tag:       Block;
    row:       Row;
    writeback: boolean;
    dirtied:   boolean;
  end;

  TableEntry: record
    valid: boolean;
    slot:  Way;
    epoch: Epoch;
    tag:   Block;
  end;

  Command: record
    slot:  Way;
    epoch: Epoch;
  end;

var
  -- Directory macros and pipeline registers
  macro:          Row;
  stage:          array [Stage] of Lookup;
  reference:      Row;

  -- Intake
  hw_valid:       boolean;
  hw_block:       Block;
  hr_valid:       boolean;
  hr_block:       Block;
  cpl_valid:      boolean;
  cpl_slot:       Way;
  cpl_epoch:      Epoch;
  fence_request:  boolean;
  priority:       Source;

  -- Credits, counted from issue
  rsp_credits:    0..RSP_DEPTH;
  cmd_credits:    0..CMD_DEPTH;
  table_credits:  0..TABLE_DEPTH;
  fence_in_flight: boolean;

  -- Queues and ordering table
  rsp_used:       0..RSP_DEPTH;
  cmd_queue:      array [0..CMD_DEPTH-1] of Command;
  cmd_used:       0..CMD_DEPTH;
  order_table:    array [TableIndex] of TableEntry;

  -- Epochs, bitmaps and scanner
  current:        Epoch;
  frozen:         array [Epoch] of boolean;
  sealed:         array [Epoch] of boolean;
  fence_written:  array [Epoch] of boolean;
  bitmap:         array [Epoch] of array [Way] of boolean;
  scan_active:    boolean;
  scan_epoch:     Epoch;
  scan_word:      array [Way] of boolean;

  -- Back end
  backend_cmds:   array [0..BACKEND_DEPTH-1] of Command;
  backend_used:   0..BACKEND_DEPTH;
  last_cpl:       Command;

  -- Budgets
  writes_left:    0..HOST_WRITES;
  reads_left:     0..HOST_READS;
  fences_left:    0..FENCES;
  duplicates_left: 0..DUPLICATES;
  idle_phase:     boolean;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function age(e: Epoch): Epoch;
begin
  return (current + EPOCHS - e) % EPOCHS;
end;

function open_epochs(): 1..EPOCHS+1;
var n: 1..EPOCHS+1;
begin
  n := 1;
  for e: Epoch do
    if frozen[e] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function any_frozen(): boolean;
begin
  return exists e: Epoch do frozen[e] endexists;
end;

function oldest_frozen(): Epoch;
var oldest: Epoch;
begin
  oldest := current;
  for e: Epoch do
    if frozen[e] & (oldest = current | age(e) > age(oldest)) then
      oldest := e;
    endif;
  endfor;
  return oldest;
end;

function entry_equal(a: Entry; b: Entry): boolean;
begin
  if a.state != b.state then
    return false;
  endif;
  if a.state = Free then
    return true;
  endif;
  if a.tag != b.tag then
    return false;
  endif;
  return a.state = Clean | a.epoch = b.epoch;
end;

function row_equal(a: Row; b: Row): boolean;
begin
  return forall w: Way do entry_equal(a[w], b[w]) endforall;
end;

function has_newest(r: Row; b: Block): boolean;
begin
  return exists w: Way do r[w].state != Free & r[w].tag = b endexists;
end;

function newest_way(r: Row; b: Block): Way;
var best: Way;
var found: boolean;
begin
  found := false;
  for w: Way do
    if r[w].state = Clean & r[w].tag = b then
      return w;
    endif;
    if r[w].state = Dirty & r[w].tag = b then
      if !found | age(r[w].epoch) < age(r[best].epoch) then
        best := w;
        found := true;
      endif;
    endif;
  endfor;
  return best;
end;

function has_new_way(r: Row): boolean;
begin
  return exists w: Way do r[w].state != Dirty endexists;
end;

function new_way(r: Row): Way;
begin
  for w: Way do
    if r[w].state = Free then
      return w;
    endif;
  endfor;
  for w: Way do
    if r[w].state = Clean then
      return w;
    endif;
  endfor;
  error "no new way";
end;

function scan_pending(): boolean;
begin
  return exists w: Way do scan_word[w] endexists;
end;

function scan_next(): Way;
begin
  for w: Way do
    if scan_word[w] then
      return w;
    endif;
  endfor;
  error "scanner has no bit";
end;

function table_used(): 0..TABLE_DEPTH;
var n: 0..TABLE_DEPTH;
begin
  n := 0;
  for i: TableIndex do
    if order_table[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function destage_in_pipeline(e: Epoch): boolean;
begin
  return exists k: Stage do
    stage[k].valid & stage[k].kind = Destage & stage[k].epoch = e
  endexists;
end;

function pipeline_empty(): boolean;
begin
  return forall k: Stage do !stage[k].valid endforall;
end;

procedure clear_lookup(var l: Lookup);
begin
  undefine l;
  l.valid := false;
end;

-- ===========================================================================
-- Intake
-- ===========================================================================

function source_ready(s: Source): boolean;
var host_room: boolean;
begin
  if RSP_CREDIT_AT_ISSUE then
    host_room := rsp_credits < RSP_DEPTH;
  else
    host_room := rsp_used < RSP_DEPTH;
  endif;

  switch s
  case SOURCE_WRITE:
    return hw_valid & host_room;
  case SOURCE_READ:
    return hr_valid & host_room;
  case SOURCE_CPL:
    return cpl_valid;
  case SOURCE_FENCE:
    if FENCE_CREDIT_AT_ISSUE then
      return fence_request & !fence_in_flight & open_epochs() < EPOCHS;
    else
      return fence_request & open_epochs() < EPOCHS;
    endif;
  else
    return scan_active & scan_pending()
         & (CMD_CREDIT_AT_ISSUE ? cmd_credits < CMD_DEPTH : cmd_used < CMD_DEPTH)
         & (TABLE_CREDIT_AT_ISSUE ? table_credits < TABLE_DEPTH : table_used() < TABLE_DEPTH);
  endswitch;
end;

-- ===========================================================================
-- Merge stage
-- ===========================================================================

procedure make_dirty(var r: Row; w: Way; b: Block);
begin
  r[w].state := Dirty;
  r[w].tag := b;
  r[w].epoch := current;
end;

procedure merge(var l: Lookup; input: Row);
var r: Row;
var n: Way;
var w: Way;
var placed: boolean;
begin
  r := input;
  l.dirtied := false;

  switch l.kind
  case HostWrite:
    if has_newest(r, l.block) then
      n := newest_way(r, l.block);
      if r[n].state = Clean then
        make_dirty(r, n, l.block);
        l.slot := n;
        l.dirtied := true;
      elsif r[n].epoch != current & has_new_way(r) then
        w := new_way(r);
        make_dirty(r, w, l.block);
        l.slot := w;
        l.dirtied := true;
      endif;
    elsif has_new_way(r) then
      w := new_way(r);
      make_dirty(r, w, l.block);
      l.slot := w;
      l.dirtied := true;
    endif;
    if l.dirtied then
      l.epoch := current;
    endif;

  case HostRead:

  case Fence:
    if open_epochs() >= EPOCHS then
      error "fence opened a fifth epoch";
    endif;
    l.epoch := current;
    frozen[current] := true;
    sealed[current] := false;
    fence_written[current] := false;
    current := (current + 1) % EPOCHS;
    if frozen[current] | exists v: Way do bitmap[current][v] endexists then
      error "fence reopened an epoch still in use";
    endif;
    fence_in_flight := false;

  case Destage:
    if !(r[l.slot].state = Dirty & r[l.slot].epoch = l.epoch) then
      error "destage of an entry not dirty in its epoch";
    endif;
    placed := false;
    for i: TableIndex do
      if !placed & !order_table[i].valid then
        order_table[i].valid := true;
        order_table[i].slot := l.slot;
        order_table[i].epoch := l.epoch;
        order_table[i].tag := r[l.slot].tag;
        placed := true;
      endif;
    endfor;
    if !placed then
      error "ordering table overflow";
    endif;
    if !TABLE_CREDIT_AT_ISSUE then
      table_credits := table_credits + 1;
    endif;

  case Complete:
    if l.matched & r[l.slot].state = Dirty & r[l.slot].epoch = l.epoch then
      if exists v: Way do v != l.slot & r[v].state != Free & r[v].tag = l.tag endexists then
        r[l.slot].state := Free;
        undefine r[l.slot].tag;
      else
        r[l.slot].state := Clean;
      endif;
      undefine r[l.slot].epoch;
      order_table[l.index].valid := false;
      undefine order_table[l.index].slot;
      undefine order_table[l.index].epoch;
      undefine order_table[l.index].tag;
      table_credits := table_credits - 1;
    endif;
  endswitch;

  l.writeback := !row_equal(r, input);
  if l.writeback then
    l.row := r;
  else
    undefine l.row;
  endif;
  if l.kind != Fence then
    reference := r;
  endif;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

startstate
begin
  for w: Way do
    macro[w].state := Free;
    undefine macro[w].tag;
    undefine macro[w].epoch;
  endfor;
  reference := macro;
  for k: Stage do
    clear_lookup(stage[k]);
  endfor;

  hw_valid := false;
  undefine hw_block;
  hr_valid := false;
  undefine hr_block;
  cpl_valid := false;
  undefine cpl_slot;
  undefine cpl_epoch;
  fence_request := false;
  priority := SOURCE_WRITE;

  rsp_credits := 0;
  cmd_credits := 0;
  table_credits := 0;
  fence_in_flight := false;
  rsp_used := 0;
  undefine cmd_queue;
  cmd_used := 0;
  for i: TableIndex do
    order_table[i].valid := false;
    undefine order_table[i].slot;
    undefine order_table[i].epoch;
    undefine order_table[i].tag;
  endfor;

  current := 0;
  for e: Epoch do
    frozen[e] := false;
    sealed[e] := false;
    fence_written[e] := false;
    for w: Way do
      bitmap[e][w] := false;
    endfor;
  endfor;
  scan_active := false;
  undefine scan_epoch;
  for w: Way do
    scan_word[w] := false;
  endfor;

  undefine backend_cmds;
  backend_used := 0;
  undefine last_cpl;

  writes_left := HOST_WRITES;
  reads_left := HOST_READS;
  fences_left := FENCES;
  duplicates_left := DUPLICATES;
  idle_phase := false;
endstartstate;

-- ===========================================================================
-- Clock
-- ===========================================================================

rule "clock"
  true
==>
var s2: Lookup;
var s3: Lookup;
var s4: Lookup;
var s5: Lookup;
var issued: Lookup;
var input: Row;
var grant: Source;
var granted: boolean;
var e: Epoch;
begin
  s2 := stage[2];
  s3 := stage[3];
  s4 := stage[4];
  s5 := stage[5];

  -- Retirement of the scanned epoch
  if scan_active & !scan_pending() & !destage_in_pipeline(scan_epoch)
     & !(exists i: TableIndex do
           order_table[i].valid & order_table[i].epoch = scan_epoch
         endexists) then
    e := scan_epoch;
    if exists w: Way do bitmap[e][w] endexists then
      error "epoch retired with bits set";
    endif;
    if exists w: Way do reference[w].state = Dirty & reference[w].epoch = e endexists then
      error "epoch retired with a dirty entry";
    endif;
    frozen[e] := false;
    sealed[e] := false;
    fence_written[e] := false;
    scan_active := false;
    undefine scan_epoch;
  endif;

  -- Scanner start
  if !scan_active & any_frozen() then
    e := oldest_frozen();
    if sealed[e] then
      scan_active := true;
      scan_epoch := e;
      scan_word := bitmap[e];
    endif;
  endif;

  -- Write stage
  if s5.valid & s5.kind = Fence then
    fence_written[s5.epoch] := true;
  endif;

  -- Format stage
  if s4.valid then
    if s4.kind = HostWrite | s4.kind = HostRead then
      if rsp_used = RSP_DEPTH then
        error "response queue overflow";
      endif;
      rsp_used := rsp_used + 1;
      if !RSP_CREDIT_AT_ISSUE then
        rsp_credits := rsp_credits + 1;
      endif;
    endif;
    if s4.kind = HostWrite & s4.dirtied then
      bitmap[s4.epoch][s4.slot] := true;
    endif;
    if s4.kind = Destage then
      if cmd_used = CMD_DEPTH then
        error "command queue overflow";
      endif;
      cmd_queue[cmd_used].slot := s4.slot;
      cmd_queue[cmd_used].epoch := s4.epoch;
      cmd_used := cmd_used + 1;
      if !CMD_CREDIT_AT_ISSUE then
        cmd_credits := cmd_credits + 1;
      endif;
      bitmap[s4.epoch][s4.slot] := false;
    endif;
  endif;

  -- Merge stage, newest write-back first
  if s3.valid then
    input := s3.row;
    if BYPASS_AT_MERGE & s5.valid & s5.writeback then
      input := s5.row;
    endif;
    if BYPASS_AT_MERGE & s4.valid & s4.writeback then
      input := s4.row;
    endif;
    -- A fence reads the row but never uses it
    if s3.kind != Fence & !row_equal(input, reference) then
      error "lookup saw a directory row other than the sequential one";
    endif;
    merge(s3, input);
  endif;

  -- Read stage, oldest write-back forwarded from the write register
  if s2.valid & FORWARD_AT_READ & s5.valid & s5.writeback then
    s2.row := s5.row;
  endif;

  -- Issue
  clear_lookup(issued);
  granted := false;
  if !(WRITEBACK_SLOT & s5.valid & s5.writeback) then
    for k: Source do
      if !granted & source_ready((priority + k) % SOURCES) then
        grant := (priority + k) % SOURCES;
        granted := true;
      endif;
    endfor;
  endif;

  if granted then
    priority := (grant + 1) % SOURCES;
    issued.valid := true;
    issued.writeback := false;
    issued.dirtied := false;
    issued.row := macro;
    switch grant
    case SOURCE_WRITE:
      issued.kind := HostWrite;
      issued.block := hw_block;
      hw_valid := false;
      undefine hw_block;
      if RSP_CREDIT_AT_ISSUE then
        rsp_credits := rsp_credits + 1;
      endif;
    case SOURCE_READ:
      issued.kind := HostRead;
      issued.block := hr_block;
      hr_valid := false;
      undefine hr_block;
      if RSP_CREDIT_AT_ISSUE then
        rsp_credits := rsp_credits + 1;
      endif;
    case SOURCE_CPL:
      issued.kind := Complete;
      issued.slot := cpl_slot;
      issued.epoch := cpl_epoch;
      issued.matched := false;
      for i: TableIndex do
        if order_table[i].valid & order_table[i].slot = cpl_slot
           & order_table[i].epoch = cpl_epoch then
          issued.matched := true;
          issued.index := i;
          issued.tag := order_table[i].tag;
        endif;
      endfor;
      cpl_valid := false;
      undefine cpl_slot;
      undefine cpl_epoch;
    case SOURCE_FENCE:
      issued.kind := Fence;
      fence_request := false;
      fence_in_flight := true;
    case SOURCE_DESTAGE:
      issued.kind := Destage;
      issued.slot := scan_next();
      issued.epoch := scan_epoch;
      scan_word[issued.slot] := false;
      if CMD_CREDIT_AT_ISSUE then
        cmd_credits := cmd_credits + 1;
      endif;
      if TABLE_CREDIT_AT_ISSUE then
        table_credits := table_credits + 1;
      endif;
    endswitch;
  endif;

  -- Macro write
  if s5.valid & s5.writeback then
    if issued.valid then
      error "macro read and write in one cycle";
    endif;
    macro := s5.row;
  endif;

  -- Shift
  stage[5] := s4;
  stage[4] := s3;
  stage[3] := s2;
  stage[2] := issued;
endrule;

-- ===========================================================================
-- Sources and sinks
-- ===========================================================================

ruleset b: Block do
  rule "hw request"
    writes_left > 0 & !hw_valid
  ==>
  begin
    writes_left := writes_left - 1;
    hw_valid := true;
    hw_block := b;
  endrule;

  rule "hr request"
    reads_left > 0 & !hr_valid
  ==>
  begin
    reads_left := reads_left - 1;
    hr_valid := true;
    hr_block := b;
  endrule;
endruleset;

-- The FENCE register refuses a write until the pending fence passes merge
rule "fence write"
  fences_left > 0 & !fence_request & (!FENCE_REFUSED_PENDING | !fence_in_flight)
==>
begin
  fences_left := fences_left - 1;
  fence_request := true;
endrule;

ruleset e: Epoch do
  rule "seal"
    frozen[e] & fence_written[e] & !sealed[e]
  ==>
  begin
    sealed[e] := true;
  endrule;
endruleset;

rule "rsp handshake"
  rsp_used > 0
==>
begin
  rsp_used := rsp_used - 1;
  rsp_credits := rsp_credits - 1;
endrule;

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
  cmd_credits := cmd_credits - 1;
endrule;

ruleset i: 0..BACKEND_DEPTH-1 do
  rule "cpl handshake"
    i < backend_used & !cpl_valid
  ==>
  begin
    cpl_valid := true;
    cpl_slot := backend_cmds[i].slot;
    cpl_epoch := backend_cmds[i].epoch;
    if duplicates_left > 0 then
      last_cpl := backend_cmds[i];
    endif;
    for j: 0..BACKEND_DEPTH-1 do
      if j >= i & j < BACKEND_DEPTH - 1 then
        backend_cmds[j] := backend_cmds[j + 1];
      endif;
    endfor;
    undefine backend_cmds[BACKEND_DEPTH - 1];
    backend_used := backend_used - 1;
  endrule;
endruleset;

rule "duplicate cpl"
  duplicates_left > 0 & !isundefined(last_cpl.slot) & !cpl_valid
==>
begin
  duplicates_left := duplicates_left - 1;
  cpl_valid := true;
  cpl_slot := last_cpl.slot;
  cpl_epoch := last_cpl.epoch;
  undefine last_cpl;
endrule;

-- A drained engine alternates this flag, so only a stuck state stutters
rule "drained"
  pipeline_empty() & !hw_valid & !hr_valid & !cpl_valid & !fence_request
  & !fence_in_flight & rsp_used = 0 & cmd_used = 0 & backend_used = 0
  & !any_frozen() & !scan_active
==>
begin
  idle_phase := !idle_phase;
endrule;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "credits cover the queues"
  rsp_used <= rsp_credits & cmd_used <= cmd_credits & table_used() <= table_credits;

invariant "macros match the reference when the pipeline is empty"
  pipeline_empty() -> row_equal(macro, reference);

invariant "clean entry is the only entry of its block"
  forall w: Way do
    forall v: Way do
      (w != v & reference[w].state = Clean & reference[v].state != Free)
      -> reference[v].tag != reference[w].tag
    endforall
  endforall;

invariant "one dirty entry per block and epoch"
  forall w: Way do
    forall v: Way do
      (w != v & reference[w].state = Dirty & reference[v].state = Dirty
       & reference[w].tag = reference[v].tag)
      -> reference[w].epoch != reference[v].epoch
    endforall
  endforall;

invariant "dirty entries belong to open epochs"
  forall w: Way do
    reference[w].state = Dirty
    -> (reference[w].epoch = current | frozen[reference[w].epoch])
  endforall;

invariant "dirty entries of frozen epochs are tracked"
  forall w: Way do
    (reference[w].state = Dirty & reference[w].epoch != current)
    -> (bitmap[reference[w].epoch][w]
        | (scan_active & scan_epoch = reference[w].epoch)
        | exists i: TableIndex do
            order_table[i].valid & order_table[i].slot = w
            & order_table[i].epoch = reference[w].epoch
          endexists)
  endforall;
