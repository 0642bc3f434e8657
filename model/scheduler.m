-- Scheduler pipeline of the tile gather unit, one rule firing per clock cycle.
--
-- Scaled down to 2 slots, 3 tile indices and bursts of 4 beats, one beat per bank
-- (the design has 16 slots, 65535 tiles and 64 beats, beat i in bank i mod 4). The
-- four ports, the four banks, the look-ahead width and the offsets of the fill and
-- AR paths are kept, so bank conflicts, steps that take several cycles to resolve
-- and the one-cycle slot recycle occur as in the design. Index words come from six
-- step shapes over two tiles, because two slots cannot hold a step of three (the
-- design's four lanes always fit in 16 slots). The window holds one word and is
-- refilled between clock edges at any time, so a cycle never resolves lanes of two
-- steps.

const
  LOOKAHEAD: 4;
  PORTS: 4;
  SLOTS: 2;
  TILES: 3;
  BEATS: 4;
  BANKS: 4;
  STEPS: 2;
  CREDIT_SETS: 2;
  EXTRA: 1;
  EXPECT: 5;
  WINDOW: PORTS;
  SHAPES: 6;

  -- 1 includes error responses, early and missing RLAST and stray beats
  FAULTS: 0;

  -- 1 lets the memory pause inside a burst, 0 only between bursts
  GAPS: 0;

  -- 1 lets ARREADY stay low, 0 accepts every AR in the cycle it is presented
  AR_STALLS: 0;

  -- 0 seeds finding R1 of the design review: a lane resolved in a later cycle
  -- than the rest of its step is compared with the tags only, so its (step, slot)
  -- pair counts again
  JOIN_ACROSS_CYCLES: 1;

  -- 0 leaves out the liveness proof, which is slow at full size
  PROVE_LIVENESS: 1;

type
  slot_t: 0..SLOTS-1;
  slot_or_none_t: 0..SLOTS;
  port_t: 0..PORTS-1;
  tile_t: scalarset(TILES);
  beat_t: 0..BEATS-1;
  bank_t: 0..BANKS-1;
  fill_t: 0..BEATS;
  use_t: 0..STEPS+1;
  entry_t: 0..STEPS-1;
  sent_t: 0..BEATS+EXTRA;

  lane_t: record
    used: boolean;
    tile: tile_t;
  end;

  slot_rec_t: record
    valid: boolean;
    tag: tile_t;
    marked: boolean;
    done: boolean;
    uses: use_t;
    fill: fill_t;
    data: array [beat_t] of tile_t;
    fault: boolean;
  end;

  -- a step being assembled: slot and tile of every resolved lane
  step_build_t: record
    used: array [port_t] of boolean;
    slot: array [port_t] of slot_t;
    tile: array [port_t] of tile_t;
  end;

  build_state_t: enum { B_EMPTY, B_PARTIAL, B_COMPLETE };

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

  fill_stage_t: record
    valid: boolean;
    slot: slot_t;
    beat: beat_t;
    data: tile_t;
  end;

  burst_t: record
    tile: tile_t;
    slot: slot_t;
  end;

  slot_queue_t: record
    count: 0..SLOTS;
    slot: array [0..SLOTS-1] of slot_t;
  end;

  r_kind_t: enum { R_NONE, R_BEAT, R_BAD_RESP, R_EARLY_LAST, R_NO_LAST,
                   R_LATE_LAST, R_LATE_BEAT, R_STRAY };

var
  window: record
    count: 0..WINDOW;
    lane: array [0..WINDOW-1] of lane_t;
  end;
  head_lane: port_t;

  build_state: build_state_t;
  build: step_build_t;

  slot: array [slot_t] of slot_rec_t;
  last_alloc: slot_t;

  -- allocation of the previous cycle, on its way to the AR register
  ar_stage: slot_or_none_t;
  ar_queue: slot_queue_t;
  slot_fifo: slot_queue_t;

  memory: record
    count: 0..SLOTS;
    burst: array [0..SLOTS-1] of burst_t;
    sent: sent_t;
  end;

  -- AXI input register (cycle a+1) and fill station (cycle a+2)
  fill_input: fill_stage_t;
  fill_station: fill_stage_t;

  steps: record
    count: 0..STEPS;
    entry: array [entry_t] of step_t;
  end;

  -- tiles each port still expects, in step order
  expect: array [port_t] of record
    count: 0..EXPECT;
    tile: array [0..EXPECT-1] of tile_t;
  end;

  -- allocations whose AR has not been accepted, oldest first
  alloc_order: slot_queue_t;

-- queues

procedure pop_queue(var q: slot_queue_t);
begin
  for i := 0 to SLOTS - 2 do
    if isundefined(q.slot[i + 1]) then
      undefine q.slot[i];
    else
      q.slot[i] := q.slot[i + 1];
    endif;
  endfor;
  undefine q.slot[SLOTS - 1];
  q.count := q.count - 1;
end;

procedure push_queue(var q: slot_queue_t; s: slot_t);
begin
  if q.count = SLOTS then
    error "slot queue overflow";
  endif;
  q.slot[q.count] := s;
  q.count := q.count + 1;
end;

procedure clear_stage(var f: fill_stage_t);
begin
  f.valid := false;
  undefine f.slot;
  undefine f.beat;
  undefine f.data;
end;

procedure clear_build(var b: step_build_t);
begin
  for p: port_t do
    b.used[p] := false;
    undefine b.slot[p];
    undefine b.tile[p];
  endfor;
end;

-- A free marked slot can only be allocated again, so its tag and data are idle.
-- The design keeps the tag, masked from the compare.
procedure forget_marked(var e: slot_rec_t);
begin
  if e.marked & e.uses = 0 & e.done then
    undefine e.tag;
    undefine e.data;
    undefine e.fill;
  endif;
end;

-- sequencer

-- Whole index words arrive between clock edges, from a set of step shapes over two
-- tiles x and y: every lane on one tile, two interleaved jobs (finding R1 of the
-- design review at LOOKAHEAD 4), one port at either end, two pairs, and no lane.
function shape_lane(shape: 0..SHAPES-1; p: port_t; x: tile_t; y: tile_t; var t: tile_t): boolean;
begin
  switch shape
  case 0:
    t := x;
    return true;
  case 1:
    if p % 2 = 0 then t := x; else t := y; endif;
    return true;
  case 2:
    t := x;
    return p = 0;
  case 3:
    t := x;
    return p = PORTS - 1;
  case 4:
    if p < 2 then t := x; else t := y; endif;
    return true;
  else
    return false;
  endswitch;
end;

ruleset shape: 0..SHAPES-1; x: tile_t; y: tile_t do
  rule "index word enters the window"
    window.count + PORTS <= WINDOW & ((shape = 1 | shape = 4) -> x != y)
  ==>
  var
    t: tile_t;
  begin
    for p: port_t do
      alias lane: window.lane[window.count + p] do
        if shape_lane(shape, p, x, y, t) then
          lane.used := true;
          lane.tile := t;
          if expect[p].count = EXPECT then
            error "expected-tile queue overflow";
          endif;
          expect[p].tile[expect[p].count] := t;
          expect[p].count := expect[p].count + 1;
        else
          lane.used := false;
          undefine lane.tile;
        endif;
      end;
    endfor;
    window.count := window.count + PORTS;
  end;
endruleset;

-- clock

procedure push_step(b: step_build_t);
begin
  alias e: steps.entry[steps.count] do
    for p: port_t do
      if b.used[p] then
        e.slot[p] := b.slot[p];
      else
        undefine e.slot[p];
      endif;
    endfor;
    for x: slot_t do
      e.job[x].state := J_NONE;
      undefine e.job[x].beat;
      undefine e.job[x].tile;
    endfor;
    for p: port_t do
      if b.used[p] then
        e.job[b.slot[p]].state := J_WAIT;
        e.job[b.slot[p]].tile := b.tile[p];
      endif;
    endfor;
  end;
  steps.count := steps.count + 1;
end;

function tag_match(t: tile_t): slot_or_none_t;
begin
  for s: slot_t do
    if slot[s].valid & !slot[s].marked then
      if slot[s].tag = t then
        return s;
      endif;
    endif;
  endfor;
  return SLOTS;
end;

-- the port's current job: first step in the FIFO that still names the port
function port_entry(p: port_t): 0..STEPS;
begin
  for k: entry_t do
    if k < steps.count then
      if !isundefined(steps.entry[k].slot[p]) then
        return k;
      endif;
    endif;
  endfor;
  return STEPS;
end;

function in_mask(k: entry_t; s: slot_t; p: port_t): boolean;
begin
  return !isundefined(steps.entry[k].slot[p]) & steps.entry[k].slot[p] = s;
end;

function lowest_port(k: entry_t; s: slot_t): port_t;
begin
  for p: port_t do
    if in_mask(k, s, p) then
      return p;
    endif;
  endfor;
  error "job without ports";
  return 0;
end;

-- Credits are an input: in a cycle every port holds one, or none does. This
-- allows more than a counter does, which is safe for every property checked.
function holds_credit(credits: 0..CREDIT_SETS-1; p: port_t): boolean;
begin
  return credits = 1;
end;

ruleset arready: boolean; r_kind: r_kind_t; credits: 0..CREDIT_SETS-1 do
  rule "clock"
    (arready -> ar_queue.count > 0)
    & (AR_STALLS = 0 -> arready = (ar_queue.count > 0))
    & (credits != 0 -> steps.count > 0)
    & ((r_kind = R_NONE & (memory.sent = 0 | GAPS = 1))
       | (r_kind = R_BEAT & memory.count > 0 & memory.sent < BEATS)
       | (FAULTS = 1 & r_kind = R_BAD_RESP & memory.count > 0 & memory.sent < BEATS)
       | (FAULTS = 1 & r_kind = R_EARLY_LAST & memory.count > 0 & memory.sent < BEATS - 1)
       | (FAULTS = 1 & r_kind = R_NO_LAST & memory.count > 0 & memory.sent = BEATS - 1)
       | (FAULTS = 1 & r_kind = R_LATE_LAST & memory.count > 0 & memory.sent >= BEATS)
       | (FAULTS = 1 & r_kind = R_LATE_BEAT & memory.count > 0 & memory.sent >= BEATS
          & memory.sent < BEATS + EXTRA - 1)
       | (FAULTS = 1 & r_kind = R_STRAY & memory.count = 0))
  ==>
  var
    -- look-ahead
    stopped: boolean;
    consumed: 0..LOOKAHEAD;
    position: port_t;
    cur: step_build_t;
    cur_lanes: 0..PORTS;
    done_step: step_build_t;
    completed: boolean;
    waiting: boolean;
    push_room: boolean;
    looked: array [slot_t] of boolean;
    hit_here: array [slot_t] of boolean;
    uses_add: array [slot_t] of use_t;
    alloc: slot_or_none_t;
    alloc_tile: tile_t;
    joined: boolean;
    s: slot_or_none_t;
    candidate: slot_t;

    -- grants
    starting: array [entry_t] of array [slot_t] of boolean;
    asking: array [entry_t] of array [slot_t] of boolean;
    ask_beat: array [entry_t] of array [slot_t] of beat_t;
    grant: array [bank_t] of boolean;
    grant_entry: array [bank_t] of entry_t;
    grant_slot: array [bank_t] of slot_t;
    finished: slot_or_none_t;
    b: bank_t;
    better: boolean;
    ready: boolean;

    -- R channel
    beat_valid: boolean;
    beat_last: boolean;
    beat_bad: boolean;
    beat_data: tile_t;
    beat_slot: slot_t;
    head: slot_t;
    k: fill_t;
    next_input: fill_stage_t;
    pop_fifo: boolean;

    new_slot: array [slot_t] of slot_rec_t;
  begin
    new_slot := slot;

    ------------------------------------------------------------------
    -- look-ahead and allocation

    waiting := build_state = B_COMPLETE;
    push_room := steps.count < STEPS;
    completed := false;
    clear_build(done_step);
    if build_state = B_PARTIAL then
      cur := build;
      cur_lanes := head_lane;
    else
      clear_build(cur);
      cur_lanes := 0;
    endif;

    for x: slot_t do
      looked[x] := false;
      hit_here[x] := false;
      uses_add[x] := 0;
    endfor;
    alloc := SLOTS;
    undefine alloc_tile;

    -- a slot matched by any index the look-ahead sees this cycle is not free
    for i := 0 to LOOKAHEAD - 1 do
      if i < window.count then
        if window.lane[i].used then
          s := tag_match(window.lane[i].tile);
          if s != SLOTS then
            looked[s] := true;
          endif;
        endif;
      endif;
    endfor;

    stopped := false;
    consumed := 0;
    for i := 0 to LOOKAHEAD - 1 do
      if !stopped & i < window.count then
        position := (head_lane + i) % PORTS;

        -- first lane of a new step needs the step register
        if position = 0 then
          if (waiting & !push_room) | (waiting & completed) | (completed & !push_room) then
            stopped := true;
          endif;
        endif;

        if !stopped then
          alias lane: window.lane[i] do
          if lane.used then
            joined := false;
            for q: port_t do
              if !joined & q < position & cur.used[q] then
                if cur.tile[q] = lane.tile
                   & (JOIN_ACROSS_CYCLES = 1 | q >= cur_lanes) then
                  cover "index joins its step across cycles" q < cur_lanes;
                  cur.slot[position] := cur.slot[q];
                  joined := true;
                endif;
              endif;
            endfor;

            if !joined then
              s := tag_match(lane.tile);
              if s != SLOTS then
                cover "free slot with a valid tag revived" slot[s].uses = 0 & uses_add[s] = 0;
                hit_here[s] := true;
                uses_add[s] := uses_add[s] + 1;
                cur.slot[position] := s;
              elsif alloc != SLOTS & alloc_tile = lane.tile then
                uses_add[alloc] := uses_add[alloc] + 1;
                cur.slot[position] := alloc;
              elsif alloc != SLOTS then
                -- second distinct miss of the cycle
                stopped := true;
              else
                s := SLOTS;
                for j := 1 to SLOTS do
                  candidate := (last_alloc + j) % SLOTS;
                  if s = SLOTS & slot[candidate].uses = 0 & slot[candidate].done
                     & !looked[candidate] & !hit_here[candidate] then
                    s := candidate;
                  endif;
                endfor;
                if s = SLOTS then
                  stopped := true;
                else
                  alloc := s;
                  alloc_tile := lane.tile;
                  uses_add[s] := uses_add[s] + 1;
                  cur.slot[position] := s;
                endif;
              endif;
            endif;

            if !stopped then
              cur.used[position] := true;
              cur.tile[position] := lane.tile;
            endif;
          endif;
          end;

          if !stopped then
            consumed := consumed + 1;
            if position = PORTS - 1 then
              -- an all-empty step is dropped here
              if exists p: port_t do cur.used[p] end then
                done_step := cur;
                completed := true;
              endif;
              clear_build(cur);
              cur_lanes := 0;
            endif;
          endif;
        endif;
      endif;
    endfor;

    ------------------------------------------------------------------
    -- job start and bank arbitration

    for k2: entry_t do
      for x: slot_t do
        starting[k2][x] := false;
        asking[k2][x] := false;
        undefine ask_beat[k2][x];
      endfor;
    endfor;

    for k2: entry_t do
      for x: slot_t do
        if k2 < steps.count then
          alias job: steps.entry[k2].job[x] do
            if job.state = J_WAIT then
              ready := true;
              for p: port_t do
                if in_mask(k2, x, p) then
                  if port_entry(p) != k2 | !holds_credit(credits, p) then
                    ready := false;
                  endif;
                endif;
              endfor;
              if ready then
                starting[k2][x] := true;
                ask_beat[k2][x] := 0;
              endif;
            elsif job.state = J_RUN then
              ask_beat[k2][x] := job.beat;
            endif;

            if job.state = J_RUN | starting[k2][x] then
              b := ask_beat[k2][x] % BANKS;
              if slot[x].fill > ask_beat[k2][x]
                 & !(fill_input.valid & fill_input.beat % BANKS = b) then
                asking[k2][x] := true;
              endif;
            endif;
          end;
        endif;
      endfor;
    endfor;

    for y: bank_t do
      grant[y] := false;
      undefine grant_entry[y];
      undefine grant_slot[y];
    endfor;
    for k2: entry_t do
      for x: slot_t do
        if asking[k2][x] then
          b := ask_beat[k2][x] % BANKS;
          better := !grant[b];
          if grant[b] then
            better := k2 < grant_entry[b]
                      | (k2 = grant_entry[b]
                         & lowest_port(k2, x) < lowest_port(grant_entry[b], grant_slot[b]));
          endif;
          if better then
            grant[b] := true;
            grant_entry[b] := k2;
            grant_slot[b] := x;
          endif;
        endif;
      endfor;
    endfor;

    ------------------------------------------------------------------
    -- R channel, looked up against the slot FIFO as it stands this cycle

    beat_valid := r_kind != R_NONE;
    beat_bad := r_kind = R_BAD_RESP;
    switch r_kind
    case R_BEAT, R_BAD_RESP:
      beat_last := memory.sent = BEATS - 1;
    case R_EARLY_LAST, R_LATE_LAST, R_STRAY:
      beat_last := true;
    else
      beat_last := false;
    endswitch;
    if beat_valid & r_kind != R_STRAY then
      beat_data := memory.burst[0].tile;
      beat_slot := memory.burst[0].slot;
      if r_kind != R_BEAT then
        new_slot[beat_slot].fault := true;
      endif;
    endif;

    pop_fifo := beat_valid & beat_last & slot_fifo.count > 0;
    clear_stage(next_input);
    if beat_valid then
      if slot_fifo.count = 0 then
        if r_kind != R_STRAY then
          error "beat of an outstanding burst dropped as stray";
        endif;
      else
        head := slot_fifo.slot[0];
        if r_kind = R_STRAY then
          error "stray beat taken for a burst";
        endif;
        if beat_slot != head then
          error "beat for another slot than the head of the slot FIFO";
        endif;
        if !slot[head].valid | slot[head].done then
          error "beat for a slot that is not being filled";
        endif;

        alias e: new_slot[head] do
          k := slot[head].fill;
          if k < BEATS then
            next_input.valid := true;
            next_input.slot := head;
            next_input.beat := k;
            next_input.data := beat_data;
            e.fill := k + 1;
            if beat_last & k < BEATS - 1 then
              e.marked := true;
              e.fill := BEATS;
            endif;
            if !beat_last & k = BEATS - 1 then
              e.marked := true;
            endif;
          endif;
          if beat_bad then
            e.marked := true;
          endif;
          if beat_last then
            e.done := true;
          endif;
        end;
      endif;
    endif;

    ------------------------------------------------------------------
    -- grants: data and order checks

    finished := SLOTS;
    for y: bank_t do
      if grant[y] then
        alias job: steps.entry[grant_entry[y]].job[grant_slot[y]] do
        alias x: grant_slot[y] do
        alias i: ask_beat[grant_entry[y]][grant_slot[y]] do
          if slot[x].uses = 0 then
            error "read from a slot without uses";
          endif;
          if !slot[x].valid then
            error "read from a slot without a tag";
          endif;
          if slot[x].tag != job.tile then
            error "job reads a slot holding another tile";
          endif;

          -- the SRAM read is at the end of the next cycle
          if fill_station.valid & fill_station.slot = x & fill_station.beat = i then
            if fill_station.data != job.tile then
              error "beat of another tile delivered";
            endif;
          elsif isundefined(slot[x].data[i]) then
            if !slot[x].marked then
              error "unwritten beat delivered without the tile marked";
            endif;
          elsif slot[x].data[i] != job.tile then
            error "beat of another tile delivered";
          endif;

          if i = BEATS - 1 then
            if finished != SLOTS then
              error "two jobs finish in one cycle";
            endif;
            finished := x;
            if slot[x].marked != slot[x].fault then
              error "error flag on the last beat disagrees with the burst";
            endif;
            for p: port_t do
              if in_mask(grant_entry[y], x, p) then
                if expect[p].count = 0 then
                  error "port received a job it did not ask for";
                endif;
                if expect[p].tile[0] != job.tile then
                  error "port received its jobs out of order";
                endif;
              endif;
            endfor;
          endif;
        end;
        end;
        end;
      endif;
    endfor;

    ------------------------------------------------------------------
    -- register updates at the end of the cycle

    -- jobs
    for k2: entry_t do
      for x: slot_t do
        if starting[k2][x] then
          steps.entry[k2].job[x].state := J_RUN;
          steps.entry[k2].job[x].beat := 0;
        endif;
      endfor;
    endfor;
    for y: bank_t do
      if grant[y] then
        alias job: steps.entry[grant_entry[y]].job[grant_slot[y]] do
          if job.beat = BEATS - 1 then
            for p: port_t do
              if in_mask(grant_entry[y], grant_slot[y], p) then
                for j := 0 to EXPECT - 2 do
                  if isundefined(expect[p].tile[j + 1]) then
                    undefine expect[p].tile[j];
                  else
                    expect[p].tile[j] := expect[p].tile[j + 1];
                  endif;
                endfor;
                undefine expect[p].tile[EXPECT - 1];
                expect[p].count := expect[p].count - 1;
                undefine steps.entry[grant_entry[y]].slot[p];
              endif;
            endfor;
            job.state := J_DONE;
            undefine job.beat;
            undefine job.tile;
          else
            job.beat := job.beat + 1;
          endif;
        end;
      endif;
    endfor;

    -- use counts
    for x: slot_t do
      if slot[x].uses + uses_add[x] > STEPS + 1 then
        error "use count overflow";
      endif;
      new_slot[x].uses := slot[x].uses + uses_add[x];
      if finished = x then
        if new_slot[x].uses = 0 then
          error "last grant on a slot without uses";
        endif;
        new_slot[x].uses := new_slot[x].uses - 1;
      endif;
    endfor;

    -- allocation
    if alloc != SLOTS then
      if slot[alloc].uses != 0 then
        error "slot allocated while it has uses";
      endif;
      if !slot[alloc].done then
        error "slot allocated while its burst is not done";
      endif;
      alias e: new_slot[alloc] do
        e.valid := true;
        e.tag := alloc_tile;
        e.marked := false;
        e.done := false;
        e.fill := 0;
        undefine e.data;
        e.fault := false;
      end;
      last_alloc := alloc;
      push_queue(alloc_order, alloc);
    endif;

    -- fill write from the station
    if fill_station.valid then
      new_slot[fill_station.slot].data[fill_station.beat] := fill_station.data;
    endif;
    fill_station := fill_input;
    fill_input := next_input;

    -- AR channel: handshake, then the previous allocation joins the queue
    if arready then
      if alloc_order.count = 0 | alloc_order.slot[0] != ar_queue.slot[0] then
        error "AR out of allocation order";
      endif;
      pop_queue(alloc_order);
      if slot[ar_queue.slot[0]].done | memory.count = SLOTS then
        error "AR for a slot that is not waiting for one";
      endif;
      memory.burst[memory.count].tile := new_slot[ar_queue.slot[0]].tag;
      memory.burst[memory.count].slot := ar_queue.slot[0];
      push_queue(slot_fifo, ar_queue.slot[0]);
      pop_queue(ar_queue);
      memory.count := memory.count + 1;
    endif;
    if ar_stage != SLOTS then
      push_queue(ar_queue, ar_stage);
    endif;
    ar_stage := alloc;

    -- memory and slot FIFO after the beat
    if beat_valid & r_kind != R_STRAY then
      if beat_last then
        for j := 0 to SLOTS - 2 do
          memory.burst[j] := memory.burst[j + 1];
        endfor;
        undefine memory.burst[SLOTS - 1];
        memory.count := memory.count - 1;
        memory.sent := 0;
      else
        memory.sent := memory.sent + 1;
      endif;
    endif;
    if pop_fifo then
      pop_queue(slot_fifo);
    endif;

    for x: slot_t do
      forget_marked(new_slot[x]);
    endfor;
    slot := new_slot;

    -- window and step register
    for i := 0 to WINDOW - 1 do
      if i + consumed < window.count then
        window.lane[i] := window.lane[i + consumed];
      else
        undefine window.lane[i];
      endif;
    endfor;
    window.count := window.count - consumed;
    head_lane := (head_lane + consumed) % PORTS;

    -- step FIFO: one step leaves at its last grant, one enters, no bypass
    if steps.count > 0 then
      if forall x: slot_t do
           steps.entry[0].job[x].state = J_NONE | steps.entry[0].job[x].state = J_DONE
         end then
        for j := 0 to STEPS - 2 do
          steps.entry[j] := steps.entry[j + 1];
        endfor;
        undefine steps.entry[STEPS - 1];
        steps.count := steps.count - 1;
      endif;
    endif;

    if waiting & push_room then
      push_step(build);
      waiting := false;
    elsif completed & push_room & !waiting then
      push_step(done_step);
      completed := false;
    endif;

    if waiting then
      build_state := B_COMPLETE;
    elsif completed then
      build := done_step;
      build_state := B_COMPLETE;
    elsif exists p: port_t do p < head_lane end then
      build := cur;
      build_state := B_PARTIAL;
    else
      clear_build(build);
      build_state := B_EMPTY;
    endif;
  end;
endruleset;

startstate
begin
  window.count := 0;
  undefine window.lane;
  head_lane := 0;
  build_state := B_EMPTY;
  clear_build(build);

  -- out of reset no tag is valid and every slot counts as done
  for x: slot_t do
    slot[x].valid := false;
    undefine slot[x].tag;
    slot[x].marked := false;
    slot[x].done := true;
    slot[x].uses := 0;
    undefine slot[x].fill;
    undefine slot[x].data;
    slot[x].fault := false;
  endfor;
  last_alloc := SLOTS - 1;

  ar_stage := SLOTS;
  ar_queue.count := 0;
  undefine ar_queue.slot;
  slot_fifo.count := 0;
  undefine slot_fifo.slot;
  alloc_order.count := 0;
  undefine alloc_order.slot;

  memory.count := 0;
  undefine memory.burst;
  memory.sent := 0;

  clear_stage(fill_input);
  clear_stage(fill_station);

  steps.count := 0;
  undefine steps.entry;

  for p: port_t do
    expect[p].count := 0;
    undefine expect[p].tile;
  endfor;
end;

-- properties

function pending_uses(x: slot_t): use_t;
var
  n: use_t;
begin
  n := 0;
  if build_state != B_EMPTY then
    if exists p: port_t do build.used[p] & build.slot[p] = x end then
      n := n + 1;
    endif;
  endif;
  for k: entry_t do
    if k < steps.count then
      if steps.entry[k].job[x].state = J_WAIT | steps.entry[k].job[x].state = J_RUN then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

invariant "use count equals the unfinished (step, slot) pairs"
  forall x: slot_t do slot[x].uses = pending_uses(x) end;

invariant "one live tag per tile"
  forall a: slot_t do forall c: slot_t do
    a = c | !slot[a].valid | !slot[c].valid
    | slot[a].marked | slot[c].marked | slot[a].tag != slot[c].tag
  end end;

invariant "a slot being filled is allocated and not done"
  forall i: 0..SLOTS-1 do
    i >= slot_fifo.count | (slot[slot_fifo.slot[i]].valid & !slot[slot_fifo.slot[i]].done)
  end;

invariant "every port holds at most one running job"
  forall p: port_t do
    forall k: entry_t do forall x: slot_t do
      !(k < steps.count) | !in_mask(k, x, p) | steps.entry[k].job[x].state != J_RUN
      | port_entry(p) = k
    end end
  end;

liveness "all jobs can finish"
  PROVE_LIVENESS = 0
  | window.count = 0 & build_state = B_EMPTY & steps.count = 0
  & ar_stage = SLOTS & ar_queue.count = 0 & slot_fifo.count = 0
  & !fill_input.valid & !fill_station.valid
  & forall x: slot_t do slot[x].uses = 0 end;

cover "both slots filled or read while a miss waits"
  window.count > 0 & forall x: slot_t do slot[x].uses > 0 end;

cover "step FIFO full with a complete step waiting"
  steps.count = STEPS & build_state = B_COMPLETE;

cover "multicast job on all four ports running"
  exists k: entry_t do exists x: slot_t do
    k < steps.count & steps.entry[k].job[x].state = J_RUN
    & forall p: port_t do in_mask(k, x, p) end
  end end;
