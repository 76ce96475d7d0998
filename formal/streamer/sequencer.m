-- Tag port and lane stage of row_sequencer, one rule firing per clock cycle
--
-- The plane tags and plane select bits of 3 azimuth rows sit behind the
-- registered single port of the RTL: one op a cycle, the op in service not
-- granted twice, nothing granted into the first cycle of a sweep, read data
-- seen two cycles after the op. The lane stage reads the tags of row a+3 and
-- row a, clears the tag it will overwrite, and issues its score write. The
-- SDRAM side is reduced to writes that finish in order some cycles after they
-- are accepted. Rotations are kept modulo 2, the stand-in for the 8-bit tag.

const
  NAZ: 3;
  ROTS: 2;
  VISITS: 6;
  GARBAGE: VISITS;
  FAULTS: 2;
  WAIT_LIMIT: 12;

  -- Fixes that the planted variants turn off one at a time
  RESTART_ON_CLEAR: true;
  EXCLUDE_IN_SERVICE: true;
  HOLD_GRANT_AT_CLEAR: true;
  STALL_SAME_ROW: true;

type
  row_t: 0..NAZ-1;
  rot_t: 0..ROTS-1;
  visit_t: 0..VISITS-1;
  data_t: 0..VISITS;
  plane_t: 0..1;

  tag_t: record valid: boolean; rot: rot_t; end;

  op_t: enum { OP_NONE, OP_DONE, OP_STAGE, OP_DROP };
  stage_t: enum { S_IDLE, S_READ_LOAD, S_WAIT_LOAD, S_LATCH_LOAD, S_READ_ROW, S_WAIT_ROW,
                  S_LATCH_ROW, S_CLEAR, S_ISSUE, S_RUN };

  entry_t: record row: row_t; plane: plane_t; rot: rot_t; live: boolean; end;

  read_t: record select: plane_t; tag: array [plane_t] of tag_t; end;

  regs_t: record
    -- Tag memory, kept through resets
    select: array [row_t] of plane_t;
    tag: array [row_t] of array [plane_t] of tag_t;

    -- Port
    op: op_t;
    op_last: op_t;
    address: row_t;           -- address of the op in service
    memory_out: read_t;
    read: read_t;

    -- Sweep
    sweep_active: boolean;
    sweep_row: row_t;

    -- Pending score writes and counted completions
    pending: array [0..1] of entry_t;
    pending_count: 0..2;
    done_count: 0..2;

    -- Waiting row and drop clear
    waiting_valid: boolean;
    waiting_visit: visit_t;
    waiting_row_pending: boolean;
    drop_pending: boolean;
    drop_row: row_t;
    last_visit: visit_t;

    -- Lane stage
    stage: stage_t;
    stage_taken: boolean;
    stage_restart: boolean;
    visit: visit_t;
    load_row: row_t;
    load_plane: plane_t;
    load_match: boolean;
    load_valid: boolean;
    load_done: boolean;
    write_plane: plane_t;
    live: boolean;
    need_score: boolean;
    lanes_done: boolean;
  end;

var
  r: regs_t;

  -- SDRAM contents of each plane row and the writes finished but not yet
  -- reported, for the checks only
  content: array [row_t] of array [plane_t] of data_t;
  writing: array [row_t] of array [plane_t] of boolean;
  finished: 0..2;
  faults_left: 0..FAULTS;
  waited: 0..WAIT_LIMIT;      -- cycles a tag port request has waited

function row_of(v: visit_t): row_t; begin return v % NAZ; end;
function rot_of(v: visit_t): rot_t; begin return v / NAZ; end;
function back(v: visit_t; k: 0..VISITS): visit_t; begin return (v + VISITS - k) % VISITS; end;
function matches(t: tag_t; rot: rot_t): boolean;
begin
  if t.valid then return t.rot = rot; end;
  return false;
end;

function row_pending(p: array [0..1] of entry_t; count: 0..2; a: row_t): boolean;
begin
  for i: 0..1 do
    if i < count & p[i].row = a then return true; end;
  end;
  return false;
end;

startstate
begin
  for a: row_t do
    r.select[a] := 0;
    for p: plane_t do
      r.tag[a][p].valid := false; r.tag[a][p].rot := 0;
      content[a][p] := GARBAGE; writing[a][p] := false;
    end;
  end;
  r.op := OP_NONE; r.op_last := OP_NONE; r.address := 0;
  r.memory_out.select := 0; r.read.select := 0;
  for p: plane_t do
    r.memory_out.tag[p].valid := false; r.memory_out.tag[p].rot := 0;
    r.read.tag[p].valid := false; r.read.tag[p].rot := 0;
  end;
  r.sweep_active := false; r.sweep_row := 0;
  for i: 0..1 do undefine r.pending[i]; end;
  r.pending_count := 0; r.done_count := 0;
  r.waiting_valid := false; r.waiting_visit := 0; r.waiting_row_pending := true;
  r.drop_pending := false; r.drop_row := 0; r.last_visit := VISITS - 1;
  r.stage := S_IDLE; r.stage_taken := false; r.stage_restart := false;
  r.visit := 0; r.load_row := 0; r.load_plane := 0; r.load_match := false;
  r.load_valid := false; r.load_done := false; r.write_plane := 0; r.live := false;
  r.need_score := false; r.lanes_done := false;
  finished := 0;
  faults_left := FAULTS;
  waited := 0;
end;

-- Inputs of one cycle:
--   event    0 none, 1 sdram_a_lost, 2 azimuth_unlock
--   arrival  0 none, 1 next row closes, 2 next row is dropped and the one after closes
--   finish   the oldest write in flight reaches the array and its done pulse comes
--   accept   the score command is taken
--   lanes    the lanes finish the row
--   load     the prefetch word of the window row arrives
ruleset event: 0..2; arrival: 0..2; finish: boolean; accept: boolean; lanes: boolean; load: boolean do
rule "clock"
  ((event = 0 & arrival != 2) | faults_left >= 2
   | ((event = 0 | arrival != 2) & faults_left >= 1))
  & (!finish | finished < r.pending_count)
  & (arrival = 0 | !r.waiting_valid)
  & (!accept | (r.stage = S_RUN & r.need_score & r.pending_count < 2))
  & (!lanes | (r.stage = S_RUN & !r.lanes_done))
  & (!load | (r.stage = S_RUN & !r.load_done))
==>
var
  n: regs_t;
  cleared: boolean;
  grant: op_t;
  request_stage, done_pulse, accept_score: boolean;
  e: entry_t;
begin
  n := r;
  cleared := event != 0;
  if event != 0 then faults_left := faults_left - 1; end;
  if arrival = 2 then faults_left := faults_left - 1; end;

  -- SDRAM side. A write finishes in order and then pulses done.
  done_pulse := false;
  if finish then
    e := r.pending[finished];
    content[e.row][e.plane] := e.rot * NAZ + e.row;
    writing[e.row][e.plane] := false;
    finished := finished + 1;
    done_pulse := true;
  end;

  -- Array: the op in service reads and writes at its address
  n.memory_out.select := r.select[r.address];
  for p: plane_t do n.memory_out.tag[p] := r.tag[r.address][p]; end;
  n.read := r.memory_out;

  if r.sweep_active then
    for p: plane_t do n.tag[r.sweep_row][p].valid := false; n.tag[r.sweep_row][p].rot := 0; end;
  else
    switch r.op
      case OP_DONE:
        e := r.pending[0];
        if e.live then
          n.tag[e.row][e.plane].valid := true;
          n.tag[e.row][e.plane].rot := e.rot;
          n.select[e.row] := e.plane;
        end;
      case OP_STAGE:
        if r.stage = S_CLEAR then
          n.tag[r.visit % NAZ][r.write_plane].valid := false;
          n.tag[r.visit % NAZ][r.write_plane].rot := 0;
        end;
      case OP_DROP:
        for p: plane_t do n.tag[r.drop_row][p].valid := false; n.tag[r.drop_row][p].rot := 0; end;
    else
    end;
  end;

  -- Pending queue
  if event = 1 then
    for i: 0..1 do undefine n.pending[i]; end;
    n.pending_count := 0;
    n.done_count := 0;
  else
    if r.op = OP_DONE then
      n.pending[0] := r.pending[1];
      undefine n.pending[1];
      n.pending_count := r.pending_count - 1;
      n.done_count := r.done_count - 1;
    end;
    if done_pulse then n.done_count := n.done_count + 1; end;
    if event = 2 then
      for i: 0..1 do if i < n.pending_count then n.pending[i].live := false; end; end;
    end;
  end;

  -- Sweep
  if cleared then
    n.sweep_active := true; n.sweep_row := 0;
  elsif r.sweep_active then
    if r.sweep_row = NAZ - 1 then n.sweep_active := false; n.sweep_row := 0;
    else n.sweep_row := r.sweep_row + 1; end;
  end;

  -- Arrivals
  if r.op = OP_DROP then n.drop_pending := false; end;
  if arrival = 1 then
    n.waiting_valid := true;
    n.waiting_visit := (r.last_visit + 1) % VISITS;
    n.last_visit := n.waiting_visit;
  elsif arrival = 2 then
    n.drop_pending := true;
    n.drop_row := row_of((r.last_visit + 1) % VISITS);
    n.waiting_valid := true;
    n.waiting_visit := (r.last_visit + 2) % VISITS;
    n.last_visit := n.waiting_visit;
  end;
  n.waiting_row_pending := row_pending(r.pending, r.pending_count, row_of(r.waiting_visit));
  if !STALL_SAME_ROW then n.waiting_row_pending := false; end;

  -- Arbitration for the next cycle
  request_stage := r.stage = S_READ_LOAD | r.stage = S_READ_ROW | r.stage = S_CLEAR;
  grant := OP_NONE;
  if r.sweep_active | (cleared & HOLD_GRANT_AT_CLEAR) then
    grant := OP_NONE;
  elsif r.done_count != 0 & (r.op != OP_DONE | !EXCLUDE_IN_SERVICE) then
    grant := OP_DONE;
  elsif request_stage & (r.op != OP_STAGE | !EXCLUDE_IN_SERVICE) then
    grant := OP_STAGE;
  elsif r.drop_pending & (r.op != OP_DROP | !EXCLUDE_IN_SERVICE) then
    grant := OP_DROP;
  end;
  n.op := grant;
  n.op_last := r.op;
  switch grant
    case OP_DONE: n.address := n.pending[0].row;
    case OP_STAGE: if r.stage = S_READ_LOAD then n.address := r.load_row; else n.address := r.visit % NAZ; end;
    case OP_DROP: n.address := r.drop_row;
  else
  end;

  -- A granted op that a sweep overrides would be lost
  if r.sweep_active & r.op != OP_NONE then
    error "an op was granted into a sweep and lost";
  end;

  -- Lane stage
  if cleared & (r.stage = S_READ_LOAD | r.stage = S_WAIT_LOAD | r.stage = S_LATCH_LOAD | r.stage = S_READ_ROW
              | r.stage = S_WAIT_ROW | r.stage = S_LATCH_ROW | r.stage = S_CLEAR) then
    n.stage_restart := true;
  end;
  if cleared then n.live := false; end;
  if event = 1 & (r.stage = S_RUN) & !r.load_done then n.load_done := true; n.load_valid := false; end;
  if cleared then n.load_valid := false; end;

  accept_score := false;
  switch r.stage
    case S_IDLE:
      if r.waiting_valid & !r.sweep_active & !r.waiting_row_pending then
        n.stage := S_READ_LOAD; n.stage_taken := false; n.stage_restart := false;
        n.visit := r.waiting_visit;
        n.load_row := row_of((r.waiting_visit + 3) % VISITS);
      end;
    case S_READ_LOAD:
      if r.op = OP_STAGE then
        n.stage := S_WAIT_LOAD;
        if !r.stage_taken then n.waiting_valid := false; end;
        n.stage_taken := true;
      end;
    case S_WAIT_LOAD:
      if r.op_last = OP_STAGE then n.stage := S_LATCH_LOAD; end;
    case S_LATCH_LOAD:
      n.load_plane := r.read.select;
      n.load_match := matches(r.read.tag[r.read.select], rot_of(back((r.visit + 3) % VISITS, NAZ)));
      n.stage := S_READ_ROW;
    case S_READ_ROW:
      if r.op = OP_STAGE then n.stage := S_WAIT_ROW; end;
    case S_WAIT_ROW:
      if r.op_last = OP_STAGE then n.stage := S_LATCH_ROW; end;
    case S_LATCH_ROW:
      n.write_plane := 1 - r.read.select;
      n.stage := S_CLEAR;
    case S_CLEAR:
      if r.stage_restart & RESTART_ON_CLEAR then
        n.stage := S_READ_LOAD; n.stage_restart := false;
      elsif r.op = OP_STAGE then
        n.stage := S_ISSUE;
      end;
    case S_ISSUE:
      n.load_valid := r.load_match & !r.stage_restart & !cleared;
      if !RESTART_ON_CLEAR then n.load_valid := r.load_match & !cleared; end;
      n.live := !r.stage_restart & !cleared;
      n.load_done := false;
      n.need_score := true;
      n.lanes_done := false;
      n.stage := S_RUN;
    case S_RUN:
      if r.need_score & accept & r.pending_count < 2 & !(event = 1) then
        accept_score := true;
        n.need_score := false;
      end;
      if lanes then n.lanes_done := true; end;
      if load & !r.load_done then
        if r.load_valid & !cleared then
          assert content[r.load_row][r.load_plane] = back((r.visit + 3) % VISITS, NAZ)
                 & !writing[r.load_row][r.load_plane]
            "window load of a version its visit does not expect";
        end;
        n.load_done := true;
      end;
      if !r.need_score & r.lanes_done & r.load_done then n.stage := S_IDLE; end;
  else
  end;

  -- The score write starts at the array once its command is taken
  if accept_score then
    e.row := r.visit % NAZ; e.plane := r.write_plane; e.rot := rot_of(r.visit);
    e.live := r.live & !cleared;
    n.pending[n.pending_count] := e;
    n.pending_count := n.pending_count + 1;
    writing[e.row][e.plane] := true;
    content[e.row][e.plane] := GARBAGE;
  end;

  -- A reset of bus A abandons every write in flight, and the contents are
  -- no longer trusted because refresh stopped
  if event = 1 then
    for a: row_t do for p: plane_t do
      writing[a][p] := false;
      content[a][p] := GARBAGE;
    end; end;
    finished := 0;
  elsif r.op = OP_DONE then
    finished := finished - 1;
  end;

  -- A request of the lane stage or a counted completion must be served
  -- within WAIT_LIMIT cycles, sweeps included
  if (request_stage | r.done_count != 0) & r.op = OP_NONE then
    if waited = WAIT_LIMIT then error "a tag port request starved"; end;
    waited := waited + 1;
  else
    waited := 0;
  end;

  r := n;
end;
end;

-- During a sweep a tag can still be valid for lost data, which is safe
-- because no op reads the table until the sweep has passed every row
invariant "a valid plane tag names completed data"
  r.sweep_active |
  forall a: row_t do forall p: plane_t do
    r.tag[a][p].valid -> (content[a][p] = r.tag[a][p].rot * NAZ + a & !writing[a][p])
  end end;

-- Liveness over every state takes longer than five minutes here, so progress
-- is checked as the bounded wait of every tag port request above
