-- Slot protocol: look-ahead, slot table, AXI read channel and read grants as messages.
--
-- Scaled down to 2 slots, 2 ports, 3 tile indices and bursts of 4 beats (the design
-- has 16, 4, 65535 and 64). Three tiles on two slots make every miss compete for a
-- slot that another tile holds or has just left, two ports give multicast jobs and
-- disjoint jobs in one step, and four beats keep a first, a middle and a last beat
-- apart, so an error beat, an early RLAST, a missing RLAST and the beats after it
-- all occur. Every action is atomic and any interleaving is allowed, which covers
-- every arbitration and latency. A job starts as soon as its ports are free, because
-- credits, banks and cycle timing are in scheduler.m.

const
  SLOTS: 2;
  PORTS: 2;
  TILES: 3;
  BEATS: 4;
  STEPS: 2;
  EXTRA: 2;
  QUEUE: STEPS + 1;

  -- 0 seeds a bug: a slot is free at use count zero even while its burst runs
  FREE_NEEDS_DONE: 1;

  -- 0 leaves out the liveness proof, which is slow at full size
  PROVE_LIVENESS: 1;

type
  slot_t: 0..SLOTS-1;
  slot_or_none_t: 0..SLOTS;
  port_t: 0..PORTS-1;
  tile_t: scalarset(TILES);
  beat_t: 0..BEATS-1;
  fill_t: 0..BEATS;
  use_t: 0..STEPS+1;
  sent_t: 0..BEATS+EXTRA;

  lane_t: record
    used: boolean;
    tile: tile_t;
  end;

  slot_state_t: enum { S_EMPTY, S_QUEUED, S_FILLING, S_DRAINING, S_DONE };

  slot_rec_t: record
    state: slot_state_t;
    tag: tile_t;
    marked: boolean;
    uses: use_t;
    fill: fill_t;
    data: array [beat_t] of tile_t;
    fault: boolean;
  end;

  job_state_t: enum { J_NONE, J_WAIT, J_RUN, J_DONE };

  job_t: record
    state: job_state_t;
    beat: beat_t;
    tile: tile_t;
  end;

  step_t: record
    slot: array [port_t] of slot_t;
    job: array [slot_t] of job_t;
  end;

  burst_t: record
    tile: tile_t;
    slot: slot_t;
  end;

  beat_msg_t: record
    valid: boolean;
    last: boolean;
    bad_resp: boolean;
    data: tile_t;
    slot: slot_t;
  end;

var
  -- step register
  build: record
    active: boolean;
    next: 0..PORTS;
    lane: array [port_t] of lane_t;
    slot: array [port_t] of slot_t;
  end;

  slot: array [slot_t] of slot_rec_t;
  last_alloc: slot_t;

  steps: record
    count: 0..STEPS;
    entry: array [0..STEPS-1] of step_t;
  end;

  ar_queue: record
    count: 0..SLOTS;
    slot: array [0..SLOTS-1] of slot_t;
  end;

  slot_fifo: record
    count: 0..SLOTS;
    slot: array [0..SLOTS-1] of slot_t;
  end;

  memory: record
    count: 0..SLOTS;
    burst: array [0..SLOTS-1] of burst_t;
    sent: sent_t;
  end;


  -- tiles each port still expects, in step order
  expect: array [port_t] of record
    count: 0..QUEUE;
    tile: array [0..QUEUE-1] of tile_t;
  end;

-- queues

procedure pop_slot(var queue: array [0..SLOTS-1] of slot_t);
begin
  for i := 0 to SLOTS - 2 do
    if isundefined(queue[i + 1]) then
      undefine queue[i];
    else
      queue[i] := queue[i + 1];
    endif;
  endfor;
  undefine queue[SLOTS - 1];
end;

-- slot table

function is_free(s: slot_t): boolean;
begin
  if FREE_NEEDS_DONE = 1 then
    return slot[s].uses = 0 & (slot[s].state = S_EMPTY | slot[s].state = S_DONE);
  else
    return slot[s].uses = 0 & slot[s].state != S_QUEUED;
  endif;
end;

function next_free(): slot_or_none_t;
var s: slot_t;
begin
  s := last_alloc;
  for i := 1 to SLOTS do
    s := (last_alloc + i) % SLOTS;
    if is_free(s) then
      return s;
    endif;
  endfor;
  return SLOTS;
end;

function tag_match(t: tile_t): slot_or_none_t;
begin
  for s: slot_t do
    if slot[s].state != S_EMPTY & !slot[s].marked & slot[s].tag = t then
      return s;
    endif;
  endfor;
  return SLOTS;
end;

-- A free marked slot can only be allocated again, so its tag and data are idle.
-- The design keeps the tag, masked from the compare.
procedure forget_marked(s: slot_t);
begin
  if slot[s].marked & slot[s].uses = 0 & slot[s].state = S_DONE then
    undefine slot[s].tag;
    undefine slot[s].data;
    undefine slot[s].fill;
  endif;
end;

procedure allocate(s: slot_t; t: tile_t);
begin
  if slot[s].uses != 0 then
    error "slot allocated while it has uses";
  endif;
  if slot[s].state != S_EMPTY & slot[s].state != S_DONE then
    error "slot allocated while its burst is not done";
  endif;
  if ar_queue.count = SLOTS then
    error "AR queue overflow";
  endif;

  slot[s].state := S_QUEUED;
  slot[s].tag := t;
  slot[s].marked := false;
  slot[s].uses := 1;
  slot[s].fill := 0;
  undefine slot[s].data;
  slot[s].fault := false;
  last_alloc := s;

  ar_queue.slot[ar_queue.count] := s;
  ar_queue.count := ar_queue.count + 1;
end;

procedure release(s: slot_t);
begin
  if slot[s].uses = 0 then
    error "last grant on a slot without uses";
  endif;
  slot[s].uses := slot[s].uses - 1;
  forget_marked(s);
end;

-- ports and steps

function port_ready(p: port_t; k: 0..STEPS-1): boolean;
begin
  for j := 0 to STEPS - 1 do
    if j < k then
      if !isundefined(steps.entry[j].slot[p]) then
        if steps.entry[j].job[steps.entry[j].slot[p]].state != J_DONE then
          return false;
        endif;
      endif;
    endif;
  endfor;
  return true;
end;

function in_mask(k: 0..STEPS-1; s: slot_t; p: port_t): boolean;
begin
  return !isundefined(steps.entry[k].slot[p]) & steps.entry[k].slot[p] = s;
end;

startstate
begin
  build.active := false;
  undefine build.next;
  undefine build.lane;
  undefine build.slot;

  -- a slot out of reset is empty and counts as done
  for s: slot_t do
    slot[s].state := S_EMPTY;
    undefine slot[s].tag;
    slot[s].marked := false;
    slot[s].uses := 0;
    undefine slot[s].fill;
    undefine slot[s].data;
    slot[s].fault := false;
  endfor;
  last_alloc := SLOTS - 1;

  steps.count := 0;
  undefine steps.entry;

  ar_queue.count := 0;
  undefine ar_queue.slot;
  slot_fifo.count := 0;
  undefine slot_fifo.slot;
  memory.count := 0;
  undefine memory.burst;
  memory.sent := 0;


  for p: port_t do
    expect[p].count := 0;
    undefine expect[p].tile;
  endfor;
end;

-- sequencer

procedure load_lane(p: port_t; used: boolean; t: tile_t);
begin
  build.lane[p].used := used;
  if used then
    build.lane[p].tile := t;
    if expect[p].count = QUEUE then
      error "expected-tile queue overflow";
    endif;
    expect[p].tile[expect[p].count] := t;
    expect[p].count := expect[p].count + 1;
  else
    undefine build.lane[p].tile;
  endif;
end;

procedure load_step(used0: boolean; tile0: tile_t; used1: boolean; tile1: tile_t);
begin
  build.active := true;
  build.next := 0;
  undefine build.slot;
  load_lane(0, used0, tile0);
  load_lane(1, used1, tile1);
end;

ruleset tile0: tile_t; tile1: tile_t do
  rule "step with both lanes"
    !build.active
  ==>
  begin
    load_step(true, tile0, true, tile1);
  end;

  rule "step for port 0 only"
    !build.active
  ==>
  begin
    load_step(true, tile0, false, tile1);
  end;

  rule "step for port 1 only"
    !build.active
  ==>
  begin
    load_step(false, tile0, true, tile1);
  end;

  rule "step with no lane"
    !build.active
  ==>
  begin
    load_step(false, tile0, false, tile1);
  end;
endruleset;

-- look-ahead

function lane_waits(): boolean;
begin
  alias lane: build.lane[build.next] do
    if !lane.used then
      return false;
    endif;
    for q: port_t do
      if q < build.next & build.lane[q].used then
        if build.lane[q].tile = lane.tile then
          return false;
        endif;
      endif;
    endfor;
    return tag_match(lane.tile) = SLOTS & next_free() = SLOTS;
  end;
end;

function step_has_job(): boolean;
begin
  return exists p: port_t do build.lane[p].used end;
end;

procedure clear_build();
begin
  build.active := false;
  undefine build.next;
  undefine build.lane;
  undefine build.slot;
end;

procedure push_step();
begin
  alias e: steps.entry[steps.count] do
    e.slot := build.slot;
    for s: slot_t do
      e.job[s].state := J_NONE;
      undefine e.job[s].beat;
      undefine e.job[s].tile;
    endfor;
    for p: port_t do
      if build.lane[p].used then
        e.job[build.slot[p]].state := J_WAIT;
        e.job[build.slot[p]].tile := build.lane[p].tile;
      endif;
    endfor;
  end;
  steps.count := steps.count + 1;
  clear_build();
end;

rule "look-ahead resolves a lane"
  build.active & build.next < PORTS & !lane_waits()
==>
var
  s: slot_or_none_t;
  joined: boolean;
begin
  alias p: build.next do
  alias lane: build.lane[p] do
    if lane.used then
      joined := false;
      for q: port_t do
        if !joined & q < p & build.lane[q].used then
          if build.lane[q].tile = lane.tile then
            build.slot[p] := build.slot[q];
            joined := true;
          endif;
        endif;
      endfor;

      if !joined then
        s := tag_match(lane.tile);
        if s != SLOTS then
          cover "free slot with a valid tag revived by a hit" slot[s].uses = 0;
          if slot[s].uses = STEPS + 1 then
            error "use count overflow";
          endif;
          slot[s].uses := slot[s].uses + 1;
          build.slot[p] := s;
        else
          s := next_free();
          allocate(s, lane.tile);
          build.slot[p] := s;
        endif;
      endif;
    endif;
  end;
  end;
  build.next := build.next + 1;

  -- an empty step is dropped, a complete one moves on when the FIFO has room
  if build.next = PORTS then
    if !step_has_job() then
      clear_build();
    elsif steps.count < STEPS then
      push_step();
    endif;
  endif;
end;

rule "waiting step enters the step FIFO"
  build.active & build.next = PORTS & steps.count < STEPS
==>
begin
  push_step();
end;

-- AR channel

rule "AR handshake"
  ar_queue.count > 0
==>
var
  s: slot_t;
begin
  s := ar_queue.slot[0];
  if slot[s].state != S_QUEUED then
    error "AR for a slot that is not waiting for one";
  endif;
  if slot_fifo.count = SLOTS | memory.count = SLOTS then
    error "more reads outstanding than slots";
  endif;

  pop_slot(ar_queue.slot);
  ar_queue.count := ar_queue.count - 1;

  slot[s].state := S_FILLING;
  slot_fifo.slot[slot_fifo.count] := s;
  slot_fifo.count := slot_fifo.count + 1;

  memory.burst[memory.count].tile := slot[s].tag;
  memory.burst[memory.count].slot := s;
  memory.count := memory.count + 1;
end;

-- R tracking

procedure accept(beat: beat_msg_t);
var
  s: slot_t;
  k: fill_t;
begin
  if slot_fifo.count = 0 then
    if !isundefined(beat.slot) then
      error "beat of an outstanding burst dropped as stray";
    endif;
    return;
  endif;

  s := slot_fifo.slot[0];
  if isundefined(beat.slot) then
    error "stray beat taken for a burst";
  endif;
  if beat.slot != s then
    error "beat written to the wrong slot";
  endif;

  alias e: slot[s] do
    switch e.state
    case S_FILLING:
      k := e.fill;
      e.data[k] := beat.data;
      e.fill := k + 1;
      if beat.bad_resp then
        e.marked := true;
      endif;
      if beat.last & k < BEATS - 1 then
        e.marked := true;
        e.fill := BEATS;
      endif;
      if !beat.last & k = BEATS - 1 then
        e.marked := true;
        e.state := S_DRAINING;
      endif;
    case S_DRAINING:
      if beat.bad_resp then
        e.marked := true;
      endif;
    else
      error "beat for a slot that is not filling";
    endswitch;

    if beat.last then
      e.state := S_DONE;
      forget_marked(s);
      pop_slot(slot_fifo.slot);
      slot_fifo.count := slot_fifo.count - 1;
    endif;
  end;
end;

-- memory

-- RREADY is always high, so every beat is accepted as it is sent
procedure send(last: boolean; bad_resp: boolean; fault: boolean);
var
  beat: beat_msg_t;
begin
  beat.valid := true;
  beat.last := last;
  beat.bad_resp := bad_resp;
  beat.data := memory.burst[0].tile;
  beat.slot := memory.burst[0].slot;
  if fault | bad_resp then
    slot[memory.burst[0].slot].fault := true;
  endif;

  if last then
    for i := 0 to SLOTS - 2 do
      memory.burst[i] := memory.burst[i + 1];
    endfor;
    undefine memory.burst[SLOTS - 1];
    memory.count := memory.count - 1;
    memory.sent := 0;
  else
    memory.sent := memory.sent + 1;
  endif;

  accept(beat);
end;

ruleset bad_resp: boolean do
  rule "memory sends a beat"
    memory.count > 0 & memory.sent < BEATS
  ==>
  begin
    send(memory.sent = BEATS - 1, bad_resp, false);
  end;

  rule "memory sends RLAST early"
    memory.count > 0 & memory.sent < BEATS - 1
  ==>
  begin
    send(true, bad_resp, true);
  end;

  rule "memory leaves out RLAST"
    memory.count > 0 & memory.sent = BEATS - 1
  ==>
  begin
    send(false, bad_resp, true);
  end;

  rule "memory sends RLAST after the burst"
    memory.count > 0 & memory.sent >= BEATS
  ==>
  begin
    send(true, bad_resp, true);
  end;

  rule "memory sends another beat after the burst"
    memory.count > 0 & memory.sent >= BEATS & memory.sent < BEATS + EXTRA - 1
  ==>
  begin
    send(false, bad_resp, true);
  end;
endruleset;

-- a stray beat only matters while a read is about to be accepted
ruleset last: boolean do
  rule "memory sends a stray beat"
    memory.count = 0 & ar_queue.count > 0
  ==>
  var
    beat: beat_msg_t;
  begin
    beat.valid := true;
    beat.last := last;
    beat.bad_resp := false;
    undefine beat.data;
    undefine beat.slot;
    cover "stray beat while an AR waits" true;
    accept(beat);
  end;
endruleset;

-- jobs

procedure retire_steps();
begin
  while steps.count > 0
    & forall s: slot_t do
        steps.entry[0].job[s].state = J_NONE | steps.entry[0].job[s].state = J_DONE
      end
  do
    for i := 0 to STEPS - 2 do
      steps.entry[i] := steps.entry[i + 1];
    endfor;
    undefine steps.entry[STEPS - 1];
    steps.count := steps.count - 1;
  endwhile;
end;

ruleset k: 0..STEPS-1; s: slot_t do
  rule "job starts"
    k < steps.count
    & steps.entry[k].job[s].state = J_WAIT
    & forall p: port_t do
        !in_mask(k, s, p) | port_ready(p, k)
      end
  ==>
  begin
    steps.entry[k].job[s].state := J_RUN;
    steps.entry[k].job[s].beat := 0;
  end;

  rule "read grant"
    k < steps.count
    & steps.entry[k].job[s].state = J_RUN
    & slot[s].state != S_EMPTY
    & slot[s].state != S_QUEUED
    & slot[s].fill > steps.entry[k].job[s].beat
  ==>
  var
    finished: boolean;
  begin
    finished := false;
    alias job: steps.entry[k].job[s] do
    alias e: slot[s] do
      if e.uses = 0 then
        error "read from a slot without uses";
      endif;
      if e.tag != job.tile then
        error "job reads a slot holding another tile";
      endif;

      if isundefined(e.data[job.beat]) then
        if !e.marked then
          error "unwritten beat delivered without the tile marked";
        endif;
      elsif e.data[job.beat] != job.tile then
        error "beat of another tile delivered";
      endif;

      if job.beat = BEATS - 1 then
        if e.marked != e.fault then
          error "error flag on the last beat disagrees with the burst";
        endif;

        for p: port_t do
          if in_mask(k, s, p) then
            if expect[p].count = 0 then
              error "port received a job it did not ask for";
            endif;
            if expect[p].tile[0] != job.tile then
              error "port received its jobs out of order";
            endif;
            for i := 0 to QUEUE - 2 do
              if isundefined(expect[p].tile[i + 1]) then
                undefine expect[p].tile[i];
              else
                expect[p].tile[i] := expect[p].tile[i + 1];
              endif;
            endfor;
            undefine expect[p].tile[QUEUE - 1];
            expect[p].count := expect[p].count - 1;
          endif;
        endfor;

        release(s);
        job.state := J_DONE;
        undefine job.beat;
        undefine job.tile;
        for p: port_t do
          if in_mask(k, s, p) then
            undefine steps.entry[k].slot[p];
          endif;
        endfor;
        finished := true;
      else
        job.beat := job.beat + 1;
      endif;
    end;
    end;

    if finished then
      retire_steps();
    endif;
  end;
endruleset;

-- properties

function pending_uses(s: slot_t): use_t;
var n: use_t;
begin
  n := 0;
  if build.active then
    if exists p: port_t do
         !isundefined(build.slot[p]) & build.slot[p] = s
       end then
      n := n + 1;
    endif;
  endif;
  for k := 0 to STEPS - 1 do
    if k < steps.count then
      if steps.entry[k].job[s].state = J_WAIT | steps.entry[k].job[s].state = J_RUN then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

invariant "use count equals the unfinished (step, slot) pairs"
  forall s: slot_t do slot[s].uses = pending_uses(s) end;

invariant "one live tag per tile"
  forall a: slot_t do forall b: slot_t do
    a = b | slot[a].state = S_EMPTY | slot[b].state = S_EMPTY
    | slot[a].marked | slot[b].marked | slot[a].tag != slot[b].tag
  end end;

invariant "slot FIFO holds exactly the slots being filled"
  forall s: slot_t do
    (slot[s].state = S_FILLING | slot[s].state = S_DRAINING)
    = (exists i: 0..SLOTS-1 do i < slot_fifo.count & slot_fifo.slot[i] = s end)
  end;

invariant "a drained slot is counted filled and marked"
  forall s: slot_t do
    slot[s].state != S_DRAINING | (slot[s].fill = BEATS & slot[s].marked)
  end;

liveness "all jobs can finish"
  PROVE_LIVENESS = 0
  | !build.active & steps.count = 0 & ar_queue.count = 0 & slot_fifo.count = 0
  & forall s: slot_t do slot[s].uses = 0 end;

-- collisions the run must reach
cover "miss waits on a slot whose burst still drains"
  build.active & exists s: slot_t do slot[s].state = S_DRAINING & slot[s].uses = 0 end;

cover "marked tile still read while refetched into the other slot"
  exists a: slot_t do exists b: slot_t do
    slot[a].marked & slot[a].uses > 0 & slot[b].state != S_EMPTY & !slot[b].marked
    & slot[a].tag = slot[b].tag
  end end;

cover "multicast job running"
  exists k: 0..STEPS-1 do exists s: slot_t do
    k < steps.count & steps.entry[k].job[s].state = J_RUN
    & forall p: port_t do in_mask(k, s, p) end
  end end;
