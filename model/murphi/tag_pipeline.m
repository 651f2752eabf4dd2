const
  NUM_TAGS: 2;
  NUM_QUEUES: 2;
  RING: 2;
  NUM_DIES: 2;
  ITEMS: 4;
  COMMANDS: 3;
  ABORTS: 1;
  LOSSES: 1;

  CHECK_LIVENESS: true;

  -- planted bugs, all false in the checked model
  BUG_POST_QUEUED_ABORT: false;
  BUG_GRANT_IGNORES_SLOT: false;
  BUG_APPEND_WHILE_LOST: false;
  BUG_HOST_REUSE_BEFORE_POST_DONE: false;
  BUG_FRAMES_DURING_WALK: false;
  BUG_NO_TAG_STALL: false;
  BUG_DATA_WHILE_LOST: false;

type
  Tag: 0..NUM_TAGS-1;
  Qid: 0..NUM_QUEUES-1;
  Die: scalarset(NUM_DIES);
  Slot: 0..RING-1;
  Ptr: 0..2*RING-1;
  CmdId: 0..COMMANDS-1;
  Count: 0..COMMANDS;
  Op: enum {READ, PROGRAM};
  Status: enum {ST_SUCCESS, ST_ABORTED};
  Answer: enum {TM_COMPLETE, TM_ALREADY, TM_NOT_FOUND};

  -- selector priority order, highest first
  Kind: enum {EV_POST_DONE, EV_DIE_DONE, EV_EGRESS_DONE, EV_ISSUE, EV_DATA, EV_GRANT,
              EV_PURGE, EV_SUBMIT, EV_ABORT};

  CtxState: enum {CS_FREE, CS_SUBMITTED, CS_WAIT_DATA, CS_QUEUED, CS_ACTIVE, CS_EGRESS, CS_POSTING};

  -- cmd names the command a context or event belongs to; it is a checker field
  Context: record
    st: CtxState;
    aborted: boolean;
    answer_pending: boolean;
    ended: boolean;
    granted: boolean;
    q: Qid;
    slot: Slot;
    op: Op;
    die: Die;
    status: Status;
    cmd: CmdId;
  end;

  Event: record
    t: Tag;
    q: Qid;
    slot: Slot;
    op: Op;
    die: Die;
    cmd: CmdId;
    set: boolean;
  end;

  Source: record
    valid: boolean;
    busy: boolean;
    e: Event;
  end;

  -- the context word read in S1 travels with the event, since there is no bypass
  Stage: record
    valid: boolean;
    kind: Kind;
    t: Tag;
    ctx: Context;
  end;

  -- the write stage holds the result computed in S3
  WriteStage: record
    valid: boolean;
    kind: Kind;
    t: Tag;
    ctx: Context;
    out: boolean;
    out_post: boolean;
    out_data_in: boolean;
    append: boolean;
    append_lost: boolean;
    issued: boolean;
    start: boolean;
    free_die: boolean;
    die: Die;
    expect_set: boolean;
    expect_clear: boolean;
    answer: boolean;
    defer: boolean;
    release: boolean;
    code: Answer;
    open: boolean;
    count_grant: boolean;
    uncount: boolean;
  end;

  ItemKind: enum {TO_RTT, TO_DATA_IN, TO_POST};
  Item: record
    kind: ItemKind;
    t: Tag;
    q: Qid;
    status: Status;
    cmd: CmdId;
    data: CmdId;
  end;

  SqEntry: record
    written: boolean;
    void: boolean;
    t: Tag;
    cmd: CmdId;
  end;

  HostState: enum {H_FREE, H_BUSY};
  HostTag: record
    st: HostState;
    cmd: CmdId;
    q: Qid;
    op: Op;
    die: Die;
    got_rtt: boolean;
    got_data: boolean;
    won: boolean;
    abort_sent: boolean;
    lossy: boolean;
  end;

var
  ctx: array [Tag] of Context;
  expect_data: array [Tag] of boolean;
  buffer: array [Tag] of CmdId;

  src: array [Kind] of Source;
  s1: Stage;
  s2: Stage;
  s3: Stage;
  s4: WriteStage;

  -- die queues
  head: array [Die] of Tag;
  tail: array [Die] of Tag;
  linked: array [Die] of boolean;
  next_tag: array [Tag] of Tag;
  busy: array [Die] of boolean;
  running: array [Die] of Tag;
  running_cmd: array [Die] of CmdId;
  die_finished: array [Die] of boolean;
  offered: boolean;

  -- posts waiting for post_done, and the front's post_done count
  posts: array [0..NUM_TAGS-1] of Tag;
  posts_n: 0..NUM_TAGS;
  post_done_count: 0..NUM_TAGS;
  inflight: 0..NUM_TAGS;

  -- link loss and ABORT TASK SET walks
  link_lost: boolean;
  link_down_now: boolean;
  link_is_up: boolean;
  walk_active: boolean;
  walk_issuing: boolean;
  walk_link: boolean;
  walk_qid: Qid;
  walk_index: Tag;
  link_walk_pending: boolean;

  -- task management
  tm_busy: boolean;
  tm_set: boolean;
  tm_walk: boolean;
  tm_answer_wait: boolean;
  answer_waits: 0..NUM_TAGS;
  answer_code: Answer;
  tm_cmd: CmdId;
  tm_tag: Tag;

  -- front and host; a DATA OUT read to its end waits in the front for its event
  data_pending: boolean;
  data_event: Event;
  items: array [0..ITEMS-1] of Item;
  items_n: 0..ITEMS;
  sq: array [Qid] of array [Slot] of SqEntry;
  sq_write: array [Qid] of Ptr;
  sq_head: array [Qid] of Ptr;
  host: array [Tag] of HostTag;
  posted: array [CmdId] of boolean;
  commands: Count;
  aborts: 0..ABORTS;
  losses: 0..LOSSES;

function lost(): boolean;
begin
  return link_lost | link_down_now | !link_is_up;
end;

function inc_ptr(p: Ptr): Ptr;
begin
  return (p + 1) % (2 * RING);
end;

function is_open(s: CtxState): boolean;
begin
  return s != CS_FREE;
end;

procedure push_item(k: ItemKind; t: Tag; status: Status);
begin
  assert items_n < ITEMS "tag_out overflow";
  undefine items[items_n];
  items[items_n].kind := k;
  items[items_n].t := t;
  items[items_n].q := ctx[t].q;
  items[items_n].cmd := ctx[t].cmd;
  if k = TO_POST then
    items[items_n].status := status;
  endif;
  if k = TO_DATA_IN then
    items[items_n].data := buffer[t];
  endif;
  items_n := items_n + 1;
end;

procedure clear_stage(var s: Stage);
begin
  s.valid := false;
  undefine s.kind;
  undefine s.t;
  undefine s.ctx;
end;

procedure clear_write_stage();
begin
  undefine s4;
  s4.valid := false;
end;

procedure raise(k: Kind; t: Tag);
begin
  undefine src[k].e;
  src[k].valid := true;
  src[k].busy := false;
  src[k].e.t := t;
end;

-- S3: the rules, on the context word and the inputs as they stand in this cycle
procedure post(var w: WriteStage; status: Status);
begin
  w.ctx.st := CS_POSTING;
  w.ctx.status := status;
  w.out := true;
  w.out_post := true;
end;

procedure post_aborted(var w: WriteStage; now: Context);
begin
  post(w, ST_ABORTED);
  w.ctx.aborted := true;
  if now.st = CS_WAIT_DATA then w.expect_clear := true; endif;
end;

procedure apply_abort(var w: WriteStage; now: Context);
begin
  switch now.st
  case CS_SUBMITTED, CS_WAIT_DATA:
    post_aborted(w, now);
  case CS_QUEUED:
    if BUG_POST_QUEUED_ABORT then
      post_aborted(w, now);
    else
      w.ctx.aborted := true;
    endif;
  case CS_ACTIVE:
    w.ctx.aborted := true;
  else
    w.ctx.answer_pending := true;
    w.defer := true;
  endswitch;
end;

procedure compute(kind: Kind; t: Tag; now: Context; var w: WriteStage);
var e: Event; code: Answer; here: boolean;
begin
  undefine w;
  w.valid := true;
  w.kind := kind;
  w.t := t;
  w.ctx := now;
  w.out := false;
  w.out_post := false;
  w.out_data_in := false;
  w.append := false;
  w.append_lost := false;
  w.issued := false;
  w.start := false;
  w.free_die := false;
  w.expect_set := false;
  w.expect_clear := false;
  w.answer := false;
  w.defer := false;
  w.release := false;
  w.open := false;
  w.count_grant := false;
  w.uncount := false;
  if kind != EV_POST_DONE & kind != EV_PURGE then
    e := src[kind].e;
  endif;

  switch kind
  case EV_POST_DONE:
    assert now.st = CS_POSTING "post_done for a tag that has not posted";
    w.release := now.answer_pending;
    w.uncount := now.granted;
    if now.aborted then w.code := TM_COMPLETE; else w.code := TM_ALREADY; endif;
    undefine w.ctx;
    w.ctx.st := CS_FREE;
    w.ctx.ended := true;
    w.ctx.q := now.q;

  case EV_DIE_DONE:
    assert now.st = CS_ACTIVE & now.cmd = e.cmd "die done reaches a tag that is not running that command";
    w.free_die := true;
    w.die := e.die;
    if now.aborted | lost() then
      post_aborted(w, now);
    elsif now.op = READ then
      w.ctx.st := CS_EGRESS;
      w.ctx.status := ST_SUCCESS;
      w.out := true;
      w.out_data_in := true;
    else
      post(w, ST_SUCCESS);
    endif;

  case EV_EGRESS_DONE:
    if now.st = CS_EGRESS then
      if now.aborted | lost() then
        post_aborted(w, now);
      else
        post(w, ST_SUCCESS);
      endif;
    endif;

  case EV_ISSUE:
    w.issued := true;
    w.die := e.die;
    assert now.st = CS_QUEUED & now.die = e.die "die queue offers a tag that is not queued for it";
    if !now.aborted & !lost() then
      w.ctx.st := CS_ACTIVE;
      w.start := true;
    else
      post_aborted(w, now);
    endif;

  case EV_DATA:
    if now.st = CS_WAIT_DATA & now.q = e.q & (!lost() | BUG_DATA_WHILE_LOST) then
      assert now.cmd = e.cmd "a page reaches another command of the tag";
      w.ctx.st := CS_QUEUED;
      w.expect_clear := true;
      w.append := true;
      w.append_lost := lost();
    endif;

  case EV_GRANT:
    here := now.st = CS_SUBMITTED;
    if here & !BUG_GRANT_IGNORES_SLOT then
      here := now.q = e.q & now.slot = e.slot;
    endif;
    if here & !lost() then
      assert now.cmd = e.cmd "GRANT from another command's SQ slot accepted";
      w.ctx.granted := true;
      w.count_grant := true;
      if now.op = PROGRAM then
        w.ctx.st := CS_WAIT_DATA;
        w.out := true;
        w.expect_set := true;
      else
        w.ctx.st := CS_QUEUED;
        w.append := true;
      endif;
    endif;

  case EV_PURGE:
    if walk_link then
      switch now.st
      case CS_SUBMITTED, CS_WAIT_DATA, CS_QUEUED:
        post_aborted(w, now);
      case CS_ACTIVE, CS_EGRESS:
        w.ctx.aborted := true;
      else
      endswitch;
    elsif now.st != CS_FREE then
      if now.q = walk_qid & !now.aborted then
        apply_abort(w, now);
      endif;
    endif;

  case EV_SUBMIT:
    if now.st = CS_FREE then
      w.open := true;
      undefine w.ctx;
      w.ctx.st := CS_SUBMITTED;
      w.ctx.aborted := false;
      w.ctx.answer_pending := false;
      w.ctx.ended := false;
      w.ctx.granted := false;
      w.ctx.q := e.q;
      w.ctx.slot := e.slot;
      w.ctx.op := e.op;
      w.ctx.die := e.die;
      w.ctx.cmd := e.cmd;
      if lost() then
        post(w, ST_ABORTED);
        w.ctx.aborted := true;
      endif;
    endif;

  case EV_ABORT:
    code := TM_NOT_FOUND;
    here := false;
    if now.st = CS_FREE then
      if now.ended then
        if now.q = e.q then code := TM_ALREADY; endif;
      endif;
    elsif now.q = e.q then
      code := TM_COMPLETE;
      if !now.aborted then
        here := true;
        if now.st = CS_EGRESS | now.st = CS_POSTING then code := TM_ALREADY; endif;
      endif;
    endif;
    w.code := code;
    w.answer := !here | !(now.st = CS_EGRESS | now.st = CS_POSTING);
    if here then apply_abort(w, now); endif;

  endswitch;
end;

-- answers to the host
procedure tm_answer(code: Answer);
begin
  assert tm_busy "answer without a request";
  if !tm_set then
    if code = TM_COMPLETE then
      if host[tm_tag].st = H_BUSY & host[tm_tag].cmd = tm_cmd then host[tm_tag].won := true; endif;
    elsif code = TM_ALREADY then
      assert posted[tm_cmd] "ALREADY COMPLETE before the completion was posted";
    else
      error "NOT FOUND for an open command";
    endif;
  endif;
  tm_busy := false;
  undefine tm_set;
  undefine tm_cmd;
  undefine tm_tag;
  tm_answer_wait := false;
  undefine answer_code;
end;

-- S4: write back and act on the tables
procedure append(t: Tag; d: Die);
begin
  for other: Die do
    if linked[other] then
      assert head[other] != t & tail[other] != t "tag linked twice";
    endif;
  endfor;
  if linked[d] then
    next_tag[tail[d]] := t;
  else
    head[d] := t;
  endif;
  tail[d] := t;
  linked[d] := true;
end;

procedure pop(t: Tag; d: Die);
begin
  if linked[d] then
    assert head[d] = t "pop of a tag that is not the head";
    if tail[d] = t then
      linked[d] := false;
      undefine head[d];
      undefine tail[d];
    else
      head[d] := next_tag[t];
    endif;
    undefine next_tag[t];
  endif;
end;

procedure write_back();
var t: Tag;
begin
  t := s4.t;
  ctx[t] := s4.ctx;

  if s4.out then
    if s4.out_post then
      push_item(TO_POST, t, s4.ctx.status);
      posts[posts_n] := t;
      posts_n := posts_n + 1;
    elsif s4.out_data_in then
      push_item(TO_DATA_IN, t, ST_SUCCESS);
    else
      push_item(TO_RTT, t, ST_SUCCESS);
    endif;
  endif;

  if s4.append & (!lost() | BUG_APPEND_WHILE_LOST | s4.append_lost) then
    append(t, s4.ctx.die);
  endif;
  if s4.issued then
    pop(t, s4.die);
    offered := false;
    if s4.start then
      assert !busy[s4.die] "die started while busy";
      for d: Die do
        assert !(busy[d] & running[d] = t) "two dies run one tag";
      endfor;
      if s4.ctx.op = PROGRAM then
        assert buffer[t] = s4.ctx.cmd "program takes another command's page";
      endif;
      busy[s4.die] := true;
      running[s4.die] := t;
      running_cmd[s4.die] := s4.ctx.cmd;
      die_finished[s4.die] := false;
    endif;
  endif;
  if s4.free_die then
    busy[s4.die] := false;
    undefine running[s4.die];
    undefine running_cmd[s4.die];
    undefine die_finished[s4.die];
  endif;

  if s4.expect_set then expect_data[t] := true; endif;
  if s4.expect_clear then expect_data[t] := false; endif;

  -- port answers and task management
  if s4.kind = EV_ABORT then
    if s4.answer then
      tm_answer(s4.code);
    else
      tm_answer_wait := true;
      answer_code := s4.code;
    endif;
  endif;
  if s4.defer then answer_waits := answer_waits + 1; endif;
  if s4.release then
    answer_waits := answer_waits - 1;
    if tm_answer_wait & answer_code != TM_COMPLETE then answer_code := s4.code; endif;
  endif;
  if s4.count_grant then inflight := inflight + 1; endif;
  if s4.uncount then inflight := inflight - 1; endif;
  if s4.kind = EV_SUBMIT then
    assert s4.open "a host command was refused";
  endif;
  if s4.kind != EV_PURGE & s4.kind != EV_POST_DONE then
    src[s4.kind].busy := false;
    src[s4.kind].valid := false;
    undefine src[s4.kind].e;
  endif;
end;

procedure start_walk(link: boolean);
begin
  walk_active := true;
  walk_issuing := true;
  walk_link := link;
  walk_index := 0;
  src[EV_PURGE].valid := true;
  src[EV_PURGE].busy := false;
  undefine src[EV_PURGE].e;
  src[EV_PURGE].e.t := 0;
end;

-- one clock of the selector and pipeline
procedure clock();
var pick: Kind; found: boolean; t: Tag;
begin
  if s4.valid then write_back(); endif;
  if s3.valid then
    compute(s3.kind, s3.t, s3.ctx, s4);
  else
    clear_write_stage();
  endif;
  s3 := s2;
  s2 := s1;

  -- fixed priority among sources whose tag is not in S1 to S4
  found := false;
  for k: Kind do
    if !found & src[k].valid & !src[k].busy then
      t := src[k].e.t;
      if BUG_NO_TAG_STALL | !((s2.valid & s2.t = t) | (s3.valid & s3.t = t) | (s4.valid & s4.t = t)) then
        found := true;
        pick := k;
      endif;
    endif;
  endfor;
  if found then
    s1.valid := true;
    s1.kind := pick;
    s1.t := src[pick].e.t;
    s1.ctx := ctx[s1.t];
    if pick = EV_PURGE then
      -- the walk moves on at once
      if walk_index = NUM_TAGS - 1 then
        walk_issuing := false;
        src[EV_PURGE].valid := false;
        undefine src[EV_PURGE].e;
      else
        walk_index := walk_index + 1;
        src[EV_PURGE].e.t := walk_index;
      endif;
    elsif pick = EV_POST_DONE then
      for i := 0 to NUM_TAGS - 2 do
        if i + 1 < posts_n then posts[i] := posts[i + 1]; endif;
      endfor;
      posts_n := posts_n - 1;
      undefine posts[posts_n];
      post_done_count := post_done_count - 1;
      src[EV_POST_DONE].valid := false;
      undefine src[EV_POST_DONE].e;
    else
      src[pick].busy := true;
    endif;
  else
    clear_stage(s1);
  endif;

  -- the walks end when their last step has written back
  if walk_active & !walk_issuing
     & !(s1.valid & s1.kind = EV_PURGE) & !(s2.valid & s2.kind = EV_PURGE)
     & !(s3.valid & s3.kind = EV_PURGE) & !(s4.valid & s4.kind = EV_PURGE) then
    walk_active := false;
    if tm_walk & !walk_link then
      tm_walk := false;
      tm_answer_wait := true;
      answer_code := TM_COMPLETE;
    endif;
    undefine walk_qid;
    undefine walk_index;
    walk_link := false;
  endif;
  if link_walk_pending & !walk_active then
    start_walk(true);
    link_walk_pending := false;
  endif;
  if link_lost & link_is_up & !walk_active & !link_walk_pending then
    link_lost := false;
  endif;
  link_down_now := false;

  -- sources fed from the tables
  if !src[EV_POST_DONE].valid & post_done_count > 0 & posts_n > 0 then
    src[EV_POST_DONE].valid := true;
    src[EV_POST_DONE].busy := false;
    undefine src[EV_POST_DONE].e;
    src[EV_POST_DONE].e.t := posts[0];
  endif;
  if tm_answer_wait & answer_waits = 0 then
    tm_answer(answer_code);
  endif;
end;

function idle(): boolean;
begin
  for k: Kind do
    if src[k].valid then return false; endif;
  endfor;
  for t: Tag do
    if host[t].st != H_FREE | is_open(ctx[t].st) then return false; endif;
  endfor;
  for d: Die do
    if busy[d] then return false; endif;
  endfor;
  return !s1.valid & !s2.valid & !s3.valid & !s4.valid & items_n = 0 & posts_n = 0
         & !walk_active & !lost() & !tm_busy & !data_pending;
end;

startstate
begin
  for t: Tag do
    undefine ctx[t];
    ctx[t].st := CS_FREE;
    ctx[t].ended := false;
    expect_data[t] := false;
    undefine buffer[t];
    undefine next_tag[t];
    undefine host[t];
    host[t].st := H_FREE;
  endfor;
  for k: Kind do
    undefine src[k];
    src[k].valid := false;
    src[k].busy := false;
  endfor;
  clear_stage(s1);
  clear_stage(s2);
  clear_stage(s3);
  clear_write_stage();
  for d: Die do
    undefine head[d];
    undefine tail[d];
    linked[d] := false;
    busy[d] := false;
    undefine running[d];
    undefine running_cmd[d];
    undefine die_finished[d];
  endfor;
  offered := false;
  undefine posts;
  posts_n := 0;
  post_done_count := 0;
  inflight := 0;
  link_lost := false;
  link_down_now := false;
  link_is_up := true;
  walk_active := false;
  walk_issuing := false;
  walk_link := false;
  undefine walk_qid;
  undefine walk_index;
  link_walk_pending := false;
  tm_busy := false;
  undefine tm_set;
  tm_walk := false;
  tm_answer_wait := false;
  answer_waits := 0;
  undefine answer_code;
  undefine tm_cmd;
  undefine tm_tag;
  data_pending := false;
  undefine data_event;
  undefine items;
  items_n := 0;
  for q: Qid do
    for s: Slot do
      undefine sq[q][s];
      sq[q][s].written := false;
    endfor;
    sq_write[q] := 0;
    sq_head[q] := 0;
  endfor;
  for c: CmdId do posted[c] := false; endfor;
  commands := 0;
  aborts := 0;
  losses := 0;
end;

rule "clock"
  s1.valid | s2.valid | s3.valid | s4.valid
  | exists k: Kind do src[k].valid & !src[k].busy endexists
  | (tm_answer_wait & answer_waits = 0) | link_walk_pending | (link_lost & link_is_up & !walk_active)
  | (!src[EV_POST_DONE].valid & post_done_count > 0 & posts_n > 0)
==>
begin
  clock();
end;

-- front: one frame at a time, each waiting for its event to be taken; after a
-- link loss QUEUE STATE, and so the host's first frame, waits for the link walk
function front_free(): boolean;
begin
  return !src[EV_SUBMIT].valid & !src[EV_DATA].valid & !data_pending & !tm_busy & link_is_up
         & (!link_lost | BUG_FRAMES_DURING_WALK);
end;

ruleset t: Tag; q: Qid; op: Op; d: Die do
  rule "host COMMAND and DOORBELL"
    front_free() & commands < COMMANDS & host[t].st = H_FREE
    & (sq_write[q] + 2 * RING - sq_head[q]) % (2 * RING) < RING
  ==>
  var s: Slot;
  begin
    s := sq_write[q] % RING;
    sq[q][s].written := true;
    sq[q][s].void := false;
    sq[q][s].t := t;
    sq[q][s].cmd := commands;
    sq_write[q] := inc_ptr(sq_write[q]);
    raise(EV_SUBMIT, t);
    src[EV_SUBMIT].e.q := q;
    src[EV_SUBMIT].e.slot := s;
    src[EV_SUBMIT].e.op := op;
    src[EV_SUBMIT].e.die := d;
    src[EV_SUBMIT].e.cmd := commands;
    undefine host[t];
    host[t].st := H_BUSY;
    host[t].cmd := commands;
    host[t].q := q;
    host[t].op := op;
    host[t].die := d;
    host[t].got_rtt := false;
    host[t].got_data := false;
    host[t].won := false;
    host[t].abort_sent := false;
    host[t].lossy := false;
    commands := commands + 1;
  end;
endruleset;

ruleset t: Tag do
  rule "host DATA OUT"
    front_free() & host[t].st = H_BUSY & host[t].got_rtt & expect_data[t]
  ==>
  begin
    buffer[t] := host[t].cmd;
    data_pending := true;
    undefine data_event;
    data_event.t := t;
    data_event.q := host[t].q;
    data_event.cmd := host[t].cmd;
    host[t].got_rtt := false;
  end;

  rule "host ABORT TASK"
    front_free() & aborts < ABORTS & host[t].st = H_BUSY
  ==>
  begin
    raise(EV_ABORT, t);
    src[EV_ABORT].e.q := host[t].q;
    tm_busy := true;
    tm_set := false;
    tm_cmd := host[t].cmd;
    tm_tag := t;
    host[t].abort_sent := true;
    aborts := aborts + 1;
  end;
endruleset;

ruleset q: Qid do
  rule "host ABORT TASK SET"
    front_free() & aborts < ABORTS & !walk_active & !link_walk_pending
  ==>
  begin
    for t: Tag do
      if host[t].st = H_BUSY then
        if host[t].q = q then host[t].abort_sent := true; endif;
      endif;
    endfor;
    tm_busy := true;
    tm_set := true;
    tm_walk := true;
    walk_qid := q;
    start_walk(false);
    aborts := aborts + 1;
  end;

  -- the arbiter fetches the head entry and steps over a void one; the DOORBELL
  -- that exposes an entry is read only after its COMMAND's submit has been answered
  rule "fetch and GRANT"
    sq_head[q] != sq_write[q] & !src[EV_GRANT].valid & !src[EV_SUBMIT].valid
  ==>
  var s: Slot;
  begin
    s := sq_head[q] % RING;
    if !sq[q][s].void then
      raise(EV_GRANT, sq[q][s].t);
      src[EV_GRANT].e.q := q;
      src[EV_GRANT].e.slot := s;
      src[EV_GRANT].e.cmd := sq[q][s].cmd;
    endif;
    undefine sq[q][s];
    sq[q][s].written := false;
    sq_head[q] := inc_ptr(sq_head[q]);
  end;
endruleset;

-- the front finishes a DATA OUT it has read to its end even when the link is
-- lost meanwhile, so its data received event can come after link_down
rule "front sends data received"
  data_pending & !src[EV_DATA].valid
==>
begin
  raise(EV_DATA, data_event.t);
  src[EV_DATA].e.q := data_event.q;
  src[EV_DATA].e.cmd := data_event.cmd;
  data_pending := false;
  undefine data_event;
end;

-- egress and completion writes
rule "front takes tag_out item"
  items_n > 0 & !(items[0].kind = TO_DATA_IN & src[EV_EGRESS_DONE].valid)
==>
var it: Item; t: Tag;
begin
  it := items[0];
  for i := 0 to ITEMS - 2 do
    if i + 1 < items_n then items[i] := items[i + 1]; endif;
  endfor;
  items_n := items_n - 1;
  undefine items[items_n];
  t := it.t;
  switch it.kind
  case TO_RTT:
    assert host[t].st = H_BUSY & host[t].cmd = it.cmd & host[t].op = PROGRAM "READY TO TRANSFER for another command";
    if link_is_up & !link_lost then host[t].got_rtt := true; endif;
  case TO_DATA_IN:
    assert host[t].st = H_BUSY & host[t].cmd = it.cmd & host[t].op = READ "DATA IN for another command";
    assert it.data = it.cmd "DATA IN carries another command's page";
    if link_is_up & !link_lost then host[t].got_data := true; endif;
    raise(EV_EGRESS_DONE, t);
  case TO_POST:
    assert !posted[it.cmd] "a command ends twice";
    posted[it.cmd] := true;
    assert host[t].st = H_BUSY & host[t].cmd = it.cmd "completion for another command";
    if it.status = ST_SUCCESS then
      assert !host[t].won "SUCCESS after FUNCTION COMPLETE";
      assert host[t].op = PROGRAM | host[t].got_data | host[t].lossy "READ SUCCESS without DATA IN";
    else
      assert host[t].abort_sent | host[t].lossy "ABORTED without an abort or a link loss";
    endif;
    post_done_count := post_done_count + 1;
  endswitch;
end;

-- the host reuses a tag once its RESPONSE is in and the context has freed
ruleset t: Tag do
  rule "host takes RESPONSE"
    host[t].st = H_BUSY & posted[host[t].cmd]
    & (ctx[t].st = CS_FREE | BUG_HOST_REUSE_BEFORE_POST_DONE)
  ==>
  begin
    undefine host[t];
    host[t].st := H_FREE;
  end;
endruleset;

-- back end
ruleset d: Die do
  rule "die finishes"
    busy[d] & !die_finished[d]
  ==>
  begin
    die_finished[d] := true;
  end;

  rule "die done to tag engine"
    busy[d] & die_finished[d] & !src[EV_DIE_DONE].valid
  ==>
  var t: Tag;
  begin
    t := running[d];
    if ctx[t].op = READ then
      assert ctx[t].cmd = running_cmd[d] "buffer slot written by an earlier owner";
      buffer[t] := running_cmd[d];
    endif;
    raise(EV_DIE_DONE, t);
    src[EV_DIE_DONE].e.die := d;
    src[EV_DIE_DONE].e.cmd := running_cmd[d];
    die_finished[d] := false;
  end;

  -- the die queue offers an idle die's head as an issue event
  rule "die queue offers head"
    !offered & linked[d] & !busy[d] & !lost() & !src[EV_ISSUE].valid
  ==>
  begin
    offered := true;
    raise(EV_ISSUE, head[d]);
    src[EV_ISSUE].e.die := d;
  end;
endruleset;

-- link loss: the die queues clear and the walk ends every open tag
rule "link_down"
  losses < LOSSES & link_is_up
==>
begin
  losses := losses + 1;
  link_is_up := false;
  link_down_now := true;
  link_lost := true;
  for d: Die do
    linked[d] := false;
    undefine head[d];
    undefine tail[d];
  endfor;
  undefine next_tag;
  if src[EV_ISSUE].valid & !src[EV_ISSUE].busy then
    src[EV_ISSUE].valid := false;
    undefine src[EV_ISSUE].e;
    offered := false;
  endif;
  if walk_active & !walk_link then
    link_walk_pending := true;
  else
    start_walk(true);
  endif;
  for t: Tag do
    if host[t].st = H_BUSY then host[t].lossy := true; endif;
  endfor;
end;

rule "link up"
  !link_is_up
==>
begin
  link_is_up := true;
end;

rule "idle"
  idle()
==>
begin
end;

invariant "a die runs only an active tag of its own"
  forall d: Die do
    busy[d] -> (ctx[running[d]].st = CS_ACTIVE & ctx[running[d]].die = d)
  end;

-- a posting tag may already be free at the host, which has its RESPONSE
invariant "an open tag belongs to the host's command"
  forall t: Tag do
    (is_open(ctx[t].st) & ctx[t].st != CS_POSTING) -> (host[t].st = H_BUSY & host[t].cmd = ctx[t].cmd)
  end;

function granted_open(): 0..NUM_TAGS;
var n: 0..NUM_TAGS;
begin
  n := 0;
  for t: Tag do
    if is_open(ctx[t].st) then
      if ctx[t].granted then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

invariant "the in-flight count is the number of granted open tags"
  (s4.valid -> (s4.kind != EV_GRANT & s4.kind != EV_POST_DONE)) -> inflight = granted_open();

liveness "every command ends and the engine drains"
  !CHECK_LIVENESS | idle();
