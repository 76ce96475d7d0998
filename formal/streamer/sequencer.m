-- Tag port and lane stage of row_sequencer, one rule firing per clock cycle
--
-- The plane tags, plane select bits and clutter bits of 3 azimuth rows sit
-- behind the registered single port of the RTL: one op a cycle, the op in
-- service not granted twice, nothing granted into the first cycle of a sweep,
-- read data seen two cycles after the op. A row that closes while another
-- waits goes into the queue of dropped rows and passes the lane stage as an
-- invalid row in visit order. The lane stage reads the tags of row a+3 and
-- row a, clears the tags it will overwrite, and issues its score write. The
-- SDRAM side is reduced to writes that finish in order some cycles after they
-- are accepted. Rotations are kept modulo 2, the stand-in for the 8-bit tag,
-- and the queue holds QUEUE rows, the stand-in for 16.

const
  NAZ: 3;
  ROTS: 2;
  VISITS: 6;
  GARBAGE: VISITS;
  FAULTS: 2;
  DROPS: 3;
  QUEUE: 2;
  WAIT_LIMIT: 12;
  WITH_CLUTTER: true;
  BUS_B_EVENTS: 3;
  ONE_STEP_RUN: false;

  -- Fixes that the planted variants turn off one at a time
  RESTART_ON_CLEAR: true;
  EXCLUDE_IN_SERVICE: true;
  HOLD_GRANT_AT_CLEAR: true;
  STALL_SAME_ROW: true;
  PENDING_AFTER_CHANGE: true;
  QUEUE_DROPS: true;
  RECORDS_AHEAD: true;
  CLEAR_BOTH_INVALID: true;
  DRAIN_READ_ONLY: true;

type
  row_t: 0..NAZ-1;
  rot_t: 0..ROTS-1;
  visit_t: 0..VISITS-1;
  data_t: 0..VISITS;
  plane_t: 0..1;
  record_t: 0..QUEUE-1;

  tag_t: record valid: boolean; rot: rot_t; end;

  op_t: enum { OP_NONE, OP_DONE, OP_DONE_C, OP_STAGE, OP_NORMALIZE, OP_DROP };
  stage_t: enum { S_IDLE, S_READ_LOAD, S_WAIT_LOAD, S_LATCH_LOAD, S_READ_ROW, S_WAIT_ROW,
                  S_LATCH_ROW, S_CLEAR, S_ISSUE, S_RUN };
  normalize_t: enum { N_IDLE, N_READ, N_WAIT, N_LATCH, N_CLEAR, N_RUN, N_DRAIN };

  entry_t: record row: row_t; plane: plane_t; rot: rot_t; live: boolean; end;

  -- A clutter entry remembers, for the checks only, whether a dropped row
  -- made it
  clutter_entry_t: record row: row_t; dropped: boolean; end;

  read_t: record select: plane_t; tag: array [plane_t] of tag_t; end;

  regs_t: record
    -- Tag memory, kept through resets
    select: array [row_t] of plane_t;
    tag: array [row_t] of array [plane_t] of tag_t;
    clutter: array [row_t] of boolean;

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

    -- Pending clutter writes and counted completions
    pending_c: array [0..1] of clutter_entry_t;
    pending_c_count: 0..2;
    done_c_count: 0..2;

    -- Waiting row
    waiting_valid: boolean;
    waiting_good: boolean;
    waiting_visit: visit_t;
    waiting_normalized: boolean;
    waiting_normalizing: boolean;
    last_visit: visit_t;

    -- Dropped rows, oldest first, and the full-queue drop
    records: array [record_t] of visit_t;
    record_count: 0..QUEUE;
    records_ahead: 0..QUEUE;
    record_first: boolean;
    drop_pending: boolean;
    drop_row: row_t;

    -- Pending check of the next row, two cycles behind
    next_row: row_t;
    next_changed_last: boolean;
    next_row_pending: boolean;

    -- Normalize stage and the drain of a dropped good row
    normalize: normalize_t;
    normalize_restart: boolean;
    normalize_row: row_t;
    normalize_drain: boolean;
    drain_pending: boolean;
    drain_row: row_t;

    -- Normalizer unit, reduced to its clutter write
    unit_busy: boolean;
    unit_update: boolean;
    unit_issued: boolean;
    issued_seen: boolean;

    -- Lane stage
    stage: stage_t;
    stage_taken: boolean;
    stage_dropped: boolean;
    stage_restart: boolean;
    good: boolean;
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

  -- What became of each closed visit, for the order check
  fate_t: enum { F_NONE, F_WAITING, F_QUEUED, F_LOST };
  clutter_data_t: enum { C_OLD, C_ROW, C_DROPPED };

var
  r: regs_t;
  zero_read: read_t;

  -- SDRAM contents of each plane row and clutter row and the writes finished
  -- but not yet reported, for the checks only
  content: array [row_t] of array [plane_t] of data_t;
  writing: array [row_t] of array [plane_t] of boolean;
  finished: 0..2;
  clutter_data: array [row_t] of clutter_data_t;
  clutter_writing: array [row_t] of boolean;
  finished_c: 0..2;
  faults_left: 0..FAULTS;
  drops_left: 0..DROPS;
  waited: 0..WAIT_LIMIT;      -- cycles a tag port request has waited

  -- Order and clear checks
  fate: array [visit_t] of fate_t;
  queued: 0..QUEUE;
  expected: visit_t;
  cleared: array [row_t] of boolean;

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

function taking(var s: regs_t): boolean;
begin
  return s.stage = S_READ_LOAD & s.op = OP_STAGE & !s.stage_taken;
end;

function next_visit(var s: regs_t): visit_t;
begin
  if s.record_first then return s.records[0]; end;
  return s.waiting_visit;
end;

function ready_to_take(var s: regs_t): boolean;
begin
  return s.stage = S_IDLE & !s.sweep_active & !s.next_row_pending
         & (s.record_first
            | (s.waiting_valid & (!s.waiting_good | !WITH_CLUTTER | s.waiting_normalized)));
end;

-- Bus B finishes a clutter write within one rotation unless it is lost, so
-- a row never closes again while its last clutter write is pending, and
-- within two rows, so it never takes a third. The clutter queue has no
-- stall of its own for either.
function clutter_pending(var s: regs_t; a: row_t): boolean;
begin
  if s.issued_seen & s.normalize_row = a then return true; end;
  for i: 0..1 do
    if i < s.pending_c_count & s.pending_c[i].row = a then return true; end;
  end;
  return false;
end;

startstate
begin
  for a: row_t do
    r.select[a] := 0;
    r.clutter[a] := false;
    for p: plane_t do
      r.tag[a][p].valid := false; r.tag[a][p].rot := 0;
      content[a][p] := GARBAGE; writing[a][p] := false;
    end;
    clutter_data[a] := C_OLD; clutter_writing[a] := false;
    cleared[a] := false;
  end;
  r.op := OP_NONE; r.op_last := OP_NONE; r.address := 0;
  zero_read.select := 0;
  for p: plane_t do zero_read.tag[p].valid := false; zero_read.tag[p].rot := 0; end;
  r.memory_out := zero_read; r.read := zero_read;
  r.sweep_active := false; r.sweep_row := 0;
  for i: 0..1 do undefine r.pending[i]; undefine r.pending_c[i]; end;
  r.pending_count := 0; r.done_count := 0;
  r.pending_c_count := 0; r.done_c_count := 0;
  r.waiting_valid := false; r.waiting_good := false; r.waiting_visit := 0;
  r.waiting_normalized := false; r.waiting_normalizing := false;
  r.last_visit := VISITS - 1;
  for i: record_t do undefine r.records[i]; end;
  r.record_count := 0; r.records_ahead := 0; r.record_first := false;
  r.drop_pending := false; r.drop_row := 0;
  r.next_row := 0; r.next_changed_last := true; r.next_row_pending := true;
  r.normalize := N_IDLE; r.normalize_restart := false; r.normalize_row := 0; r.normalize_drain := false;
  r.drain_pending := false; r.drain_row := 0;
  r.unit_busy := false; r.unit_update := false; r.unit_issued := false; r.issued_seen := false;
  r.stage := S_IDLE; r.stage_taken := false; r.stage_dropped := false; r.stage_restart := false;
  r.good := false; r.visit := 0; r.load_row := 0; r.load_plane := 0; r.load_match := false;
  r.load_valid := false; r.load_done := false; r.write_plane := 0; r.live := false;
  r.need_score := false; r.lanes_done := false;
  finished := 0; finished_c := 0;
  faults_left := FAULTS;
  drops_left := DROPS;
  waited := 0;
  for v: visit_t do fate[v] := F_NONE; end;
  queued := 0;
  expected := 0;
end;

-- Inputs of one cycle:
--   event    0 none, 1 sdram_a_lost, 2 azimuth_unlock
--   arrival  the next row closes
--   finish   the oldest write in flight reaches the array and its done pulse comes
--   accept   the score command is taken
--   lanes    the lanes finish the row
--   load     the prefetch word of the window row arrives
--   bus_b    0 none, 1 the normalizer's clutter write is taken, 2 normalize
--            done, 3 the oldest clutter write reaches the array and its done
--            pulse comes
ruleset event: 0..2; arrival: boolean; finish: boolean; accept: boolean; lanes: boolean; load: boolean;
        bus_b: 0..BUS_B_EVENTS do
rule "clock"
  (event = 0 | faults_left >= 1)
  & (!arrival | !r.waiting_valid | taking(r) | drops_left >= 1)
  & (!arrival | !clutter_pending(r, (r.last_visit + 1) % NAZ))
  & (!finish | finished < r.pending_count)
  & (!accept | (r.stage = S_RUN & r.need_score & r.pending_count < 2))
  & (!lanes | (r.stage = S_RUN & !r.lanes_done))
  & (!load | (r.stage = S_RUN & !r.load_done))
  & (!ONE_STEP_RUN | finish = (finished < r.pending_count))
  & (!ONE_STEP_RUN | r.stage != S_RUN
     | (accept = (r.need_score & r.pending_count < 2) & lanes = !r.lanes_done & load = !r.load_done))
  & (bus_b != 1 | (r.unit_busy & r.unit_update & !r.unit_issued & !r.issued_seen & r.pending_c_count < 2))
  & (bus_b != 2 | (r.unit_busy & !r.issued_seen))
  & (bus_b != 3 | finished_c < r.pending_c_count)
==>
var
  n: regs_t;
  cleared_now: boolean;
  grant: op_t;
  request_stage, request_normalize, done_pulse, accept_score, take, pop, start, normalize_done: boolean;
  changed: boolean;
  e: entry_t;
  c: clutter_entry_t;
  v: visit_t;
  keep_going: boolean;
begin
  n := r;
  cleared_now := event != 0;
  if event != 0 then faults_left := faults_left - 1; end;
  take := taking(r);
  start := ready_to_take(r);
  pop := start & r.record_first;
  normalize_done := bus_b = 2;

  -- SDRAM side. A write finishes in order and then pulses done.
  done_pulse := false;
  if finish then
    e := r.pending[finished];
    content[e.row][e.plane] := e.rot * NAZ + e.row;
    writing[e.row][e.plane] := false;
    finished := finished + 1;
    done_pulse := true;
  end;
  if bus_b = 3 then
    c := r.pending_c[finished_c];
    if c.dropped then clutter_data[c.row] := C_DROPPED; else clutter_data[c.row] := C_ROW; end;
    clutter_writing[c.row] := false;
    finished_c := finished_c + 1;
  end;

  -- Array: the op in service reads and writes at its address. Only the
  -- lane stage uses read data, so other reads are left at zero.
  if r.op = OP_STAGE then
    n.memory_out.select := r.select[r.address];
    for p: plane_t do n.memory_out.tag[p] := r.tag[r.address][p]; end;
  else
    n.memory_out := zero_read;
  end;
  if r.op_last = OP_STAGE then n.read := r.memory_out; else n.read := zero_read; end;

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
      case OP_DONE_C:
        n.clutter[r.pending_c[0].row] := true;
      case OP_STAGE:
        if r.stage = S_CLEAR then
          if r.good | !CLEAR_BOTH_INVALID then
            n.tag[r.visit % NAZ][r.write_plane].valid := false;
            n.tag[r.visit % NAZ][r.write_plane].rot := 0;
          else
            for p: plane_t do n.tag[r.visit % NAZ][p].valid := false; n.tag[r.visit % NAZ][p].rot := 0; end;
          end;
        end;
      case OP_NORMALIZE:
        if r.normalize = N_CLEAR then n.clutter[r.waiting_visit % NAZ] := false; end;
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

  -- Clutter queue. An entry is made when bus B takes the write, seen a
  -- cycle later, with the row of the last normalize start.
  if r.op = OP_DONE_C then
    n.pending_c[0] := r.pending_c[1];
    undefine n.pending_c[1];
    n.pending_c_count := r.pending_c_count - 1;
    n.done_c_count := r.done_c_count - 1;
    finished_c := finished_c - 1;
  end;
  if bus_b = 3 then n.done_c_count := n.done_c_count + 1; end;
  n.issued_seen := bus_b = 1;
  if r.issued_seen then
    if n.pending_c_count = 2 then error "a clutter write was taken with two pending"; end;
    c.row := r.normalize_row; c.dropped := r.normalize_drain;
    n.pending_c[n.pending_c_count] := c;
    n.pending_c_count := n.pending_c_count + 1;
    clutter_writing[c.row] := true;
    clutter_data[c.row] := C_OLD;
  end;

  -- Sweep
  if cleared_now then
    n.sweep_active := true; n.sweep_row := 0;
  elsif r.sweep_active then
    if r.sweep_row = NAZ - 1 then n.sweep_active := false; n.sweep_row := 0;
    else n.sweep_row := r.sweep_row + 1; end;
  end;

  -- Waiting slot and the queue of dropped rows
  if r.op = OP_DROP then n.drop_pending := false; end;
  if take then
    n.waiting_valid := false;
    n.waiting_normalized := false;
    n.waiting_normalizing := false;
  end;
  if event = 2 then n.waiting_good := false; end;
  if pop then
    for i: record_t do
      if i + 1 < r.record_count then n.records[i] := r.records[i + 1]; else undefine n.records[i]; end;
    end;
    n.record_count := r.record_count - 1;
  end;
  if take then
    n.records_ahead := r.record_count;
    n.record_first := r.record_count != 0;
  elsif pop then
    n.records_ahead := r.records_ahead - 1;
    n.record_first := r.records_ahead != 1;
  end;
  if !RECORDS_AHEAD then n.records_ahead := n.record_count; n.record_first := n.record_count != 0; end;

  -- The binner holds the x row of a dropped good row until it is drained,
  -- and closes every row as invalid meanwhile
  if arrival then
    v := (r.last_visit + 1) % VISITS;
    n.last_visit := v;
    assert fate[v] = F_NONE "visit numbers alias within the rows in flight";
    if !r.waiting_valid | take then
      n.waiting_valid := true;
      n.waiting_good := !(WITH_CLUTTER & r.drain_pending);
      n.waiting_visit := v;
      fate[v] := F_WAITING;
    else
      drops_left := drops_left - 1;
      if r.record_count < QUEUE & QUEUE_DROPS then
        n.records[n.record_count] := v;
        n.record_count := n.record_count + 1;
      else
        n.drop_pending := true;
        n.drop_row := row_of(v);
      end;
      if WITH_CLUTTER & !r.drain_pending then
        n.drain_pending := true;
        n.drain_row := row_of(v);
      end;
      if queued < QUEUE then fate[v] := F_QUEUED; queued := queued + 1; else fate[v] := F_LOST; end;
    end;
  end;

  changed := arrival | take | pop;
  n.next_row := row_of(next_visit(r));
  n.next_changed_last := changed;
  n.next_row_pending := row_pending(r.pending, r.pending_count, r.next_row);
  if !STALL_SAME_ROW then n.next_row_pending := false; end;
  if PENDING_AFTER_CHANGE then n.next_row_pending := n.next_row_pending | changed | r.next_changed_last; end;

  -- Normalize stage
  request_normalize := r.normalize = N_READ | r.normalize = N_CLEAR;
  if cleared_now & (r.normalize = N_READ | r.normalize = N_WAIT | r.normalize = N_LATCH | r.normalize = N_CLEAR) then
    n.normalize_restart := true;
  end;
  if normalize_done then n.unit_busy := false; end;
  switch r.normalize
    case N_IDLE:
      if r.waiting_valid & r.waiting_good & !r.waiting_normalizing & !take & !r.sweep_active
         & (r.stage = S_IDLE | r.stage = S_RUN) then
        n.normalize := N_READ;
        n.waiting_normalizing := true;
        n.normalize_restart := false;
      elsif r.drain_pending & (r.stage = S_IDLE | r.stage = S_RUN) & !(r.waiting_valid & r.waiting_normalizing) then
        n.normalize := N_DRAIN;
        n.normalize_row := r.drain_row;
        n.normalize_drain := true;
        n.unit_busy := true; n.unit_update := !DRAIN_READ_ONLY; n.unit_issued := false;
      end;
    case N_READ:
      if r.op = OP_NORMALIZE then n.normalize := N_WAIT; end;
    case N_WAIT:
      if r.op_last = OP_NORMALIZE then n.normalize := N_LATCH; end;
    case N_LATCH:
      n.normalize := N_CLEAR;
    case N_CLEAR:
      if r.normalize_restart | cleared_now then
        n.normalize := N_READ;
        n.normalize_restart := false;
      elsif r.op = OP_NORMALIZE then
        n.normalize := N_RUN;
        n.normalize_row := r.waiting_visit % NAZ;
        n.normalize_drain := false;
        n.unit_busy := true; n.unit_update := true; n.unit_issued := false;
      end;
    case N_RUN:
      if normalize_done then
        n.normalize := N_IDLE;
        if r.waiting_normalizing & !take then n.waiting_normalized := true; end;
      end;
    case N_DRAIN:
      if normalize_done then n.normalize := N_IDLE; n.drain_pending := false; end;
  end;
  if bus_b = 1 then n.unit_issued := true; end;

  -- Arbitration for the next cycle
  request_stage := r.stage = S_READ_LOAD | r.stage = S_READ_ROW | r.stage = S_CLEAR;
  grant := OP_NONE;
  if r.sweep_active | (cleared_now & HOLD_GRANT_AT_CLEAR) then
    grant := OP_NONE;
  elsif r.done_count != 0 & (r.op != OP_DONE | !EXCLUDE_IN_SERVICE) then
    grant := OP_DONE;
  elsif r.done_c_count != 0 & (r.op != OP_DONE_C | !EXCLUDE_IN_SERVICE) then
    grant := OP_DONE_C;
  elsif request_stage & (r.op != OP_STAGE | !EXCLUDE_IN_SERVICE) then
    grant := OP_STAGE;
  elsif request_normalize & (r.op != OP_NORMALIZE | !EXCLUDE_IN_SERVICE) then
    grant := OP_NORMALIZE;
  elsif r.drop_pending & (r.op != OP_DROP | !EXCLUDE_IN_SERVICE) then
    grant := OP_DROP;
  end;
  n.op := grant;
  n.op_last := r.op;
  n.address := 0;
  switch grant
    case OP_DONE: n.address := n.pending[0].row;
    case OP_DONE_C: n.address := n.pending_c[0].row;
    case OP_STAGE: if r.stage = S_READ_LOAD then n.address := r.load_row; else n.address := r.visit % NAZ; end;
    case OP_NORMALIZE: n.address := r.waiting_visit % NAZ;
    case OP_DROP: n.address := r.drop_row;
  else
  end;

  -- A granted op that a sweep overrides would be lost
  if r.sweep_active & r.op != OP_NONE then
    error "an op was granted into a sweep and lost";
  end;

  -- Lane stage
  if cleared_now & (r.stage = S_READ_LOAD | r.stage = S_WAIT_LOAD | r.stage = S_LATCH_LOAD | r.stage = S_READ_ROW
                  | r.stage = S_WAIT_ROW | r.stage = S_LATCH_ROW | r.stage = S_CLEAR) then
    n.stage_restart := true;
    if event = 2 then n.good := false; end;
  end;
  if cleared_now then n.live := false; end;
  if event = 1 & (r.stage = S_RUN) & !r.load_done then n.load_done := true; n.load_valid := false; end;
  if cleared_now then n.load_valid := false; end;

  accept_score := false;
  switch r.stage
    case S_IDLE:
      -- A row from the queue counts as taken, so it never takes the waiting
      -- row out of the slot
      if start then
        v := next_visit(r);
        assert !row_pending(r.pending, r.pending_count, row_of(v)) "a row starts with a write of it pending";

        -- Visits lost past a full queue are skipped, every other closed
        -- visit starts once and in order
        keep_going := true;
        for i: 0..VISITS-1 do
          if keep_going & fate[expected] = F_LOST then
            fate[expected] := F_NONE;
            expected := (expected + 1) % VISITS;
          else
            keep_going := false;
          end;
        end;
        assert v = expected "a row starts out of visit order";
        if r.record_first then
          assert fate[v] = F_QUEUED "a row starts from the queue that was not dropped into it";
          queued := queued - 1;
        else
          assert fate[v] = F_WAITING "the waiting row starts with a visit that did not close into the slot";
        end;
        fate[v] := F_NONE;
        expected := (v + 1) % VISITS;
        cleared[row_of(v)] := false;

        n.stage := S_READ_LOAD; n.stage_taken := r.record_first; n.stage_restart := false;
        n.stage_dropped := r.record_first;
        n.good := r.waiting_good & !r.record_first;
        n.visit := v;
        n.load_row := row_of((v + 3) % VISITS);
      end;
    case S_READ_LOAD:
      if r.op = OP_STAGE then
        n.stage := S_WAIT_LOAD;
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
      if r.stage_dropped then cleared[r.visit % NAZ] := true; end;
      n.load_valid := r.load_match & !r.stage_restart & !cleared_now;
      if !RESTART_ON_CLEAR then n.load_valid := r.load_match & !cleared_now; end;
      n.live := r.good & !r.stage_restart & !cleared_now;
      n.load_done := false;
      n.need_score := r.good;
      n.lanes_done := !r.good;
      n.stage := S_RUN;
    case S_RUN:
      if r.need_score & accept & r.pending_count < 2 & !(event = 1) then
        accept_score := true;
        n.need_score := false;
      end;
      if lanes then n.lanes_done := true; end;
      if load & !r.load_done then
        if r.load_valid & !cleared_now then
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
    e.live := r.live & !cleared_now;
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

  -- Idle fields
  if !n.unit_busy then n.unit_update := false; n.unit_issued := false; end;
  if n.normalize = N_IDLE then n.normalize_restart := false; end;
  if !n.drop_pending then n.drop_row := 0; end;
  if !n.drain_pending then n.drain_row := 0; end;
  if !n.unit_busy & !n.issued_seen then n.normalize_row := 0; n.normalize_drain := false; end;
  if !n.waiting_valid then n.waiting_good := false; n.waiting_visit := 0; end;
  if n.stage = S_IDLE then
    n.stage_taken := false; n.stage_dropped := false; n.stage_restart := false; n.good := false;
    n.visit := 0; n.load_row := 0; n.load_plane := 0; n.load_match := false; n.load_valid := false;
    n.load_done := false; n.write_plane := 0; n.live := false; n.need_score := false; n.lanes_done := false;
  end;

  -- A request of the lane stage or the normalize stage or a counted
  -- completion must be served within WAIT_LIMIT cycles, sweeps included
  if (request_stage | request_normalize | r.done_count != 0 | r.done_c_count != 0) & r.op = OP_NONE then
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

invariant "a dropped row leaves no plane tag of its row valid"
  forall a: row_t do
    cleared[a] -> forall p: plane_t do !r.tag[a][p].valid end
  end;

invariant "a valid clutter bit names a clutter row that a row of the slot wrote"
  forall a: row_t do
    r.clutter[a] -> (clutter_data[a] = C_ROW & !clutter_writing[a])
  end;

invariant "no dropped row writes a clutter row"
  forall a: row_t do clutter_data[a] != C_DROPPED end;

-- Liveness over every state takes longer than five minutes here, so progress
-- is checked as the bounded wait of every tag port request above
