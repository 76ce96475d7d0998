-- Plane streamer messages between the update and SDRAM domains
--
-- The constants below give the largest size. The Makefile checks bus A and
-- bus B in separate, smaller runs and plants one variant per fix. The tag
-- table is updated in one step here. Its cycle-level behaviour is in
-- sequencer.m.

const
  NAZ: 4;
  ROTS: 6;
  VISITS: 24;
  WORDS: 2;
  SLOTS: 3;
  PEND: 2;
  GARBAGE: VISITS;
  RESETS: 3;             -- faults of any kind in one trace

  -- Fixes that the planted variants turn off one at a time
  QUERY_BEFORE_READ: true;
  QUERY_AFTER_READ: true;
  INVALIDATE_AT_ISSUE: true;
  STALL_SAME_ROW: true;
  CLEAR_DROPPED_ROW: true;
  ENTRY_AT_ACCEPT: true;
  LOST_WITH_CLOSE: true;

  -- The two buses are checked in separate runs to keep each under five minutes
  WITH_A: true;
  WITH_B: true;
  INVALID_ROWS: true;      -- rows may close invalid

type
  row_t: 0..NAZ-1;
  rot_t: 0..ROTS-1;
  visit_t: 0..VISITS-1;
  plane_t: 0..1;
  slot_t: 0..SLOTS-1;
  word_t: 0..WORDS-1;
  data_t: 0..VISITS;
  count_t: 0..WORDS;
  pend_t: 0..PEND;

  tag_t: record
    valid: boolean;
    rot: rot_t;
  end;

  entry_t: record
    row: row_t;
    where: slot_t;          -- plane on bus A, slot on bus B
    rot: rot_t;
    live: boolean;
  end;

  command_t: record
    full: boolean;
    row: row_t;
    where: slot_t;
    expect: data_t;         -- model only: the version a read expects
  end;

  context_t: record
    active: boolean;
    row: row_t;
    where: slot_t;
    expect: data_t;
    left: count_t;
    orphan: boolean;
  end;

  done_t: record
    row: row_t;
    where: slot_t;
  end;

  bus_state_t: enum { RUNNING, IN_RESET };
  seq_phase_t: enum { SEQ_IDLE, SEQ_RUN };
  ext_phase_t: enum { EXT_IDLE, EXT_WAIT, EXT_CHECK };

var
  -- Tag table, kept through an update reset
  plane_select: array [row_t] of plane_t;
  plane_tag: array [row_t] of array [plane_t] of tag_t;
  slot_tag: array [row_t] of array [slot_t] of tag_t;

  -- SDRAM contents, the visit whose data each word holds
  plane_memory: array [row_t] of array [plane_t] of array [word_t] of data_t;
  slot_memory: array [row_t] of array [slot_t] of data_t;

  -- Sequencer and lanes
  seq_phase: seq_phase_t;
  visit: visit_t;
  row_good: boolean;
  load_plane: plane_t;
  load_valid: boolean;
  load_got: count_t;
  write_plane: plane_t;
  write_slot: slot_t;
  need_prefetch, need_score, need_pointer: boolean;
  score_pushed: count_t;
  pointer_pushed: 0..1;
  pending_a: array [0..PEND-1] of entry_t;
  pending_a_count: pend_t;
  pending_b: array [0..PEND-1] of entry_t;
  pending_b_count: pend_t;

  -- Extractor backtrack read
  ext_phase: ext_phase_t;
  ext_visit: visit_t;
  ext_data: data_t;
  ext_matched: boolean;
  ext_age: 0..NAZ;            -- rows ended while the read waits

  -- Bus A crossing and controller, client 0 prefetch, client 1 scores
  bus_a: bus_state_t;
  a_command: array [0..1] of command_t;
  a_write_full: boolean;
  a_write_data: data_t;
  a_read: array [0..1] of boolean;    -- word holds the expected version
  a_read_count: 0..2;
  a_done: array [0..PEND-1] of done_t;
  a_done_count: pend_t;
  a_context: array [0..1] of context_t;
  a_orphan_write: count_t;

  -- Bus B crossing and controller, client 0 pointers, client 3 backtrack
  bus_b: bus_state_t;
  b_command: array [0..1] of command_t;
  b_write_full: boolean;
  b_write_data: data_t;
  b_read_full: boolean;
  b_read_data: data_t;
  b_done: array [0..PEND-1] of done_t;
  b_done_count: pend_t;
  b_context: array [0..1] of context_t;
  b_orphan_write: 0..1;

  faults_on: boolean;
  resets_left: 0..RESETS;

-- Visit arithmetic
function row_of(v: visit_t): row_t; begin return v % NAZ; end;
function rot_of(v: visit_t): rot_t; begin return v / NAZ; end;
function visit_at(r: rot_t; a: row_t): visit_t; begin return r * NAZ + a; end;
function back(v: visit_t; k: 0..VISITS): visit_t; begin return (v + VISITS - k) % VISITS; end;
function slot_of(v: visit_t): slot_t; begin return rot_of(v) % SLOTS; end;

function row_pending(a: row_t): boolean;
begin
  for i: 0..PEND-1 do
    if i < pending_a_count & pending_a[i].row = a then return true; end;
    if i < pending_b_count & pending_b[i].row = a then return true; end;
  end;
  return false;
end;

procedure push_a(e: entry_t);
begin
  assert pending_a_count < PEND "pending queue A overflow";
  pending_a[pending_a_count] := e;
  pending_a_count := pending_a_count + 1;
end;

procedure push_b(e: entry_t);
begin
  assert pending_b_count < PEND "pending queue B overflow";
  pending_b[pending_b_count] := e;
  pending_b_count := pending_b_count + 1;
end;

procedure score_entry();
var e: entry_t;
begin
  e.row := row_of(visit); e.where := write_plane; e.rot := rot_of(visit); e.live := row_good;
  push_a(e);
end;

procedure pointer_entry();
var e: entry_t;
begin
  e.row := row_of(visit); e.where := write_slot; e.rot := rot_of(visit); e.live := row_good;
  push_b(e);
end;

procedure clear_pending_a();
begin
  for i: 0..PEND-1 do undefine pending_a[i]; end;
  pending_a_count := 0;
end;

procedure clear_pending_b();
begin
  for i: 0..PEND-1 do undefine pending_b[i]; end;
  pending_b_count := 0;
end;

procedure clear_fifos_a();
begin
  for c: 0..1 do
    a_command[c].full := false; undefine a_command[c].row; undefine a_command[c].where;
    undefine a_command[c].expect;
    undefine a_read[c];
  end;
  a_write_full := false; undefine a_write_data;
  a_read_count := 0;
  for i: 0..PEND-1 do undefine a_done[i]; end;
  a_done_count := 0;
end;

procedure clear_fifos_b();
begin
  for c: 0..1 do
    b_command[c].full := false; undefine b_command[c].row; undefine b_command[c].where;
    undefine b_command[c].expect;
  end;
  b_write_full := false; undefine b_write_data;
  b_read_full := false; undefine b_read_data;
  for i: 0..PEND-1 do undefine b_done[i]; end;
  b_done_count := 0;
end;

procedure idle_context(var c: context_t);
begin
  c.active := false; c.orphan := false;
  undefine c.row; undefine c.where; undefine c.left; undefine c.expect;
end;

procedure idle_extractor();
begin
  ext_phase := EXT_IDLE;
  undefine ext_visit; undefine ext_data; undefine ext_matched; undefine ext_age;
end;

-- Loss of a bus at the sequencer. Read words owed by the lost bus never
-- come, so the load and the backtrack read give up.
procedure lose_a();
begin
  for a: row_t do for p: plane_t do plane_tag[a][p].valid := false; end; end;
  clear_pending_a();
  if seq_phase = SEQ_RUN then
    load_valid := false;
    if !need_prefetch then load_got := WORDS; end;
    row_good := false;
  end;
end;

procedure lose_b();
begin
  for a: row_t do for s: slot_t do slot_tag[a][s].valid := false; end; end;
  clear_pending_b();
  if seq_phase = SEQ_RUN then row_good := false; end;
  if ext_phase = EXT_WAIT then idle_extractor(); end;
end;

procedure idle_sequencer();
begin
  seq_phase := SEQ_IDLE;
  undefine row_good; undefine load_plane; undefine load_valid; undefine load_got;
  undefine write_plane; undefine write_slot;
  need_prefetch := false; need_score := false; need_pointer := false;
  undefine score_pushed; undefine pointer_pushed;
end;



function tag_matches(t: tag_t; r: rot_t): boolean;
begin
  if t.valid then return t.rot = r; end;
  return false;
end;

-- Contents behind an invalid tag are never used, so they are reset to one
-- value unless a write is filling them. This keeps the state count down.
procedure tidy();
begin
  for a: row_t do
    for p: plane_t do
      if !plane_tag[a][p].valid then
        plane_tag[a][p].rot := 0;
        if !(a_context[1].active & a_context[1].row = a & a_context[1].where = p)
           & !(exists i: 0..PEND-1 do i < pending_a_count & pending_a[i].row = a & pending_a[i].where = p end) then
          for w: word_t do plane_memory[a][p][w] := GARBAGE; end;
        end;
      end;
    end;
    for s: slot_t do
      if !slot_tag[a][s].valid then
        slot_tag[a][s].rot := 0;
        if !(b_context[0].active & b_context[0].row = a & b_context[0].where = s)
           & !(exists i: 0..PEND-1 do i < pending_b_count & pending_b[i].row = a & pending_b[i].where = s end) then
          slot_memory[a][s] := GARBAGE;
        end;
      end;
    end;
  end;
end;

startstate
begin
  for a: row_t do
    plane_select[a] := 0;
    for p: plane_t do
      plane_tag[a][p].valid := false; plane_tag[a][p].rot := 0;
      for w: word_t do plane_memory[a][p][w] := GARBAGE; end;
    end;
    for s: slot_t do
      slot_tag[a][s].valid := false; slot_tag[a][s].rot := 0;
      slot_memory[a][s] := GARBAGE;
    end;
  end;
  idle_sequencer();
  visit := 0;
  clear_pending_a(); clear_pending_b();
  idle_extractor();
  bus_a := RUNNING; bus_b := RUNNING;
  clear_fifos_a(); clear_fifos_b();
  for c: 0..1 do idle_context(a_context[c]); idle_context(b_context[c]); end;
  a_orphan_write := 0; b_orphan_write := 0;
  faults_on := true;
  resets_left := RESETS;
end;

------------------------------------------------------------------------------
-- Sequencer

ruleset good: boolean do
  rule "row start"
    (good | INVALID_ROWS) & seq_phase = SEQ_IDLE & pending_a_count < PEND & pending_b_count < PEND
    & (!STALL_SAME_ROW | !row_pending(row_of(visit)))
  ==>
  var a, load_row: row_t;
  begin
    a := row_of(visit);
    load_row := row_of((visit + 2) % VISITS);

    -- Window row a+2 holds visit t - NAZ + 2
    load_plane := plane_select[load_row];
    load_valid := tag_matches(plane_tag[load_row][load_plane], rot_of(back(visit, NAZ - 2)));
    load_got := 0;

    write_plane := 1 - plane_select[a];
    write_slot := slot_of(visit);
    if INVALIDATE_AT_ISSUE then
      if WITH_A then plane_tag[a][write_plane].valid := false; end;
      if WITH_B then slot_tag[a][write_slot].valid := false; end;
    end;

    row_good := good;
    need_prefetch := WITH_A; need_score := WITH_A; need_pointer := WITH_B;
    score_pushed := 0; pointer_pushed := 0;
    if !WITH_A then score_pushed := WORDS; load_got := WORDS; end;
    if !WITH_B then pointer_pushed := 1; end;
    if !ENTRY_AT_ACCEPT then
      if WITH_A then score_entry(); end;
      if WITH_B then pointer_entry(); end;
    end;
    seq_phase := SEQ_RUN;
    tidy();
  end;
end;

rule "issue prefetch"
  seq_phase = SEQ_RUN & need_prefetch & bus_a = RUNNING & !a_command[0].full
==>
begin
  a_command[0].full := true;
  a_command[0].row := row_of((visit + 2) % VISITS);
  a_command[0].where := load_plane;
  a_command[0].expect := back(visit, NAZ - 2);
  need_prefetch := false;
  tidy();
end;

rule "issue score write"
  seq_phase = SEQ_RUN & need_score & bus_a = RUNNING & !a_command[1].full
  & (!ENTRY_AT_ACCEPT | pending_a_count < PEND)
==>
begin
  a_command[1].full := true;
  a_command[1].row := row_of(visit);
  a_command[1].where := write_plane;
  a_command[1].expect := visit;
  need_score := false;
  if ENTRY_AT_ACCEPT then score_entry(); end;
  tidy();
end;

rule "issue pointer write"
  seq_phase = SEQ_RUN & need_pointer & bus_b = RUNNING & !b_command[0].full
  & (!ENTRY_AT_ACCEPT | pending_b_count < PEND)
==>
begin
  b_command[0].full := true;
  b_command[0].row := row_of(visit);
  b_command[0].where := write_slot;
  need_pointer := false;
  if ENTRY_AT_ACCEPT then pointer_entry(); end;
  tidy();
end;

-- The lanes push their words while the FIFO takes them. After a close the
-- crossing takes and drops the words still owed for a command it had accepted.
rule "push score word"
  seq_phase = SEQ_RUN & !need_score & score_pushed < WORDS
  & (a_orphan_write > 0 | (bus_a = RUNNING & !a_write_full))
==>
begin
  if a_orphan_write > 0 then
    a_orphan_write := a_orphan_write - 1;
  else
    a_write_full := true;
    a_write_data := visit;
  end;
  score_pushed := score_pushed + 1;
  tidy();
end;

rule "push pointer word"
  seq_phase = SEQ_RUN & !need_pointer & pointer_pushed = 0
  & (b_orphan_write > 0 | (bus_b = RUNNING & !b_write_full))
==>
begin
  if b_orphan_write > 0 then
    b_orphan_write := 0;
  else
    b_write_full := true;
    b_write_data := visit;
  end;
  pointer_pushed := 1;
  tidy();
end;

rule "take load word"
  seq_phase = SEQ_RUN & !need_prefetch & load_got < WORDS & a_read_count > 0
==>
var d: boolean;
begin
  d := a_read[0];
  if a_read_count = 2 then a_read[0] := a_read[1]; else undefine a_read[0]; end;
  undefine a_read[1];
  a_read_count := a_read_count - 1;
  if load_valid then
    assert d "window load returned a version its visit does not expect";
  end;
  load_got := load_got + 1;
  tidy();
end;

-- A backtrack read is answered within NAZ rows. The controller serves its
-- clients round-robin, so a one-word read waits for one command at most.
rule "row end"
  seq_phase = SEQ_RUN & !need_prefetch & !need_score & !need_pointer
  & score_pushed = WORDS & pointer_pushed = 1 & load_got = WORDS
  & (ext_phase = EXT_IDLE | ext_age < NAZ)
==>
begin
  if ext_phase != EXT_IDLE then ext_age := ext_age + 1; end;
  idle_sequencer();
  visit := (visit + 1) % VISITS;
  tidy();
end;

-- A row that closes while another waits is dropped
rule "row dropped"
  faults_on & resets_left > 0 & seq_phase = SEQ_IDLE & (ext_phase = EXT_IDLE | ext_age < NAZ)
==>
var a: row_t;
begin
  if ext_phase != EXT_IDLE then ext_age := ext_age + 1; end;
  resets_left := resets_left - 1;
  a := row_of(visit);
  if CLEAR_DROPPED_ROW then
    plane_tag[a][0].valid := false;
    plane_tag[a][1].valid := false;
    if WITH_B then slot_tag[a][slot_of(visit)].valid := false; end;
  end;
  visit := (visit + 1) % VISITS;
  tidy();
end;

rule "score completion"
  a_done_count > 0
==>
var e: entry_t;
begin
  assert pending_a_count > 0 "score completion with no write pending";
  e := pending_a[0];
  assert a_done[0].row = e.row & a_done[0].where = e.where "score completion out of order";
  if e.live then
    plane_tag[e.row][e.where].valid := true;
    plane_tag[e.row][e.where].rot := e.rot;
    plane_select[e.row] := e.where;
  end;
  if pending_a_count = 2 then pending_a[0] := pending_a[1]; else undefine pending_a[0]; end; undefine pending_a[1];
  pending_a_count := pending_a_count - 1;
  if a_done_count = 2 then a_done[0] := a_done[1]; else undefine a_done[0]; end; undefine a_done[1];
  a_done_count := a_done_count - 1;
  tidy();
end;

rule "pointer completion"
  b_done_count > 0
==>
var e: entry_t;
begin
  assert pending_b_count > 0 "pointer completion with no write pending";
  e := pending_b[0];
  assert b_done[0].row = e.row & b_done[0].where = e.where "pointer completion out of order";
  if e.live then
    slot_tag[e.row][e.where].valid := true;
    slot_tag[e.row][e.where].rot := e.rot;
  end;
  if pending_b_count = 2 then pending_b[0] := pending_b[1]; else undefine pending_b[0]; end; undefine pending_b[1];
  pending_b_count := pending_b_count - 1;
  if b_done_count = 2 then b_done[0] := b_done[1]; else undefine b_done[0]; end; undefine b_done[1];
  b_done_count := b_done_count - 1;
  tidy();
end;

------------------------------------------------------------------------------
-- Extractor: one backtrack read of a version two to three scans back

ruleset k: 2*NAZ..3*NAZ-1 do
  rule "backtrack query and read"
    (k = 2*NAZ | k = 3*NAZ-1) & WITH_B & ext_phase = EXT_IDLE & bus_b = RUNNING & !b_command[1].full
  ==>
  var v: visit_t;
  begin
    v := back(visit, k);
    ext_visit := v;
    ext_matched := true;
    if QUERY_BEFORE_READ then
      ext_matched := tag_matches(slot_tag[row_of(v)][slot_of(v)], rot_of(v));
    end;
    b_command[1].full := true;
    b_command[1].row := row_of(v);
    b_command[1].where := slot_of(v);
    ext_age := 0;
    ext_phase := EXT_WAIT;
    tidy();
  end;
end;

rule "backtrack data"
  ext_phase = EXT_WAIT & b_read_full
==>
begin
  ext_data := b_read_data;
  b_read_full := false; undefine b_read_data;
  ext_phase := EXT_CHECK;
  tidy();
end;

rule "backtrack check"
  ext_phase = EXT_CHECK
==>
begin
  if QUERY_AFTER_READ then
    ext_matched := ext_matched & tag_matches(slot_tag[row_of(ext_visit)][slot_of(ext_visit)], rot_of(ext_visit));
  end;
  if ext_matched then
    assert ext_data = ext_visit "backtrack used a backpointer of another version";
  end;
  idle_extractor();
  tidy();
end;

------------------------------------------------------------------------------
-- Bus A controller

ruleset c: 0..1 do
  rule "A takes command"
    bus_a = RUNNING & !a_context[c].active & a_command[c].full
  ==>
  begin
    a_context[c].active := true;
    a_context[c].row := a_command[c].row;
    a_context[c].where := a_command[c].where;
    a_context[c].expect := a_command[c].expect;
    a_context[c].left := WORDS;
    a_context[c].orphan := false;
    a_command[c].full := false; undefine a_command[c].row; undefine a_command[c].where;
    undefine a_command[c].expect;
    tidy();
  end;
end;

rule "A reads word"
  bus_a = RUNNING & a_context[0].active & (a_context[0].orphan | a_read_count < 2)
==>
var w: word_t;
begin
  w := WORDS - a_context[0].left;
  if !a_context[0].orphan then
    a_read[a_read_count] := plane_memory[a_context[0].row][a_context[0].where][w] = a_context[0].expect;
    a_read_count := a_read_count + 1;
  end;
  a_context[0].left := a_context[0].left - 1;
  if a_context[0].left = 0 then idle_context(a_context[0]); end;
  tidy();
end;

rule "A writes word"
  bus_a = RUNNING & a_context[1].active & (a_context[1].orphan | a_write_full)
==>
var w: word_t;
begin
  w := WORDS - a_context[1].left;
  if a_context[1].orphan then
    plane_memory[a_context[1].row][a_context[1].where][w] := GARBAGE;
  else
    assert a_write_data = a_context[1].expect "score word of another row in the write FIFO";
    plane_memory[a_context[1].row][a_context[1].where][w] := a_write_data;
    a_write_full := false; undefine a_write_data;
  end;
  a_context[1].left := a_context[1].left - 1;
  if a_context[1].left = 0 then
    if !a_context[1].orphan then
      assert a_done_count < PEND "score completion FIFO overflow";
      a_done[a_done_count].row := a_context[1].row;
      a_done[a_done_count].where := a_context[1].where;
      a_done_count := a_done_count + 1;
    end;
    idle_context(a_context[1]);
  end;
  tidy();
end;

------------------------------------------------------------------------------
-- Bus B controller

ruleset c: 0..1 do
  rule "B takes command"
    bus_b = RUNNING & !b_context[c].active & b_command[c].full
  ==>
  begin
    b_context[c].active := true;
    b_context[c].row := b_command[c].row;
    b_context[c].where := b_command[c].where;
    b_context[c].left := 1;
    b_context[c].orphan := false;
    b_command[c].full := false; undefine b_command[c].row; undefine b_command[c].where;
    tidy();
  end;
end;

rule "B writes word"
  bus_b = RUNNING & b_context[0].active & (b_context[0].orphan | b_write_full)
==>
begin
  if b_context[0].orphan then
    slot_memory[b_context[0].row][b_context[0].where] := GARBAGE;
  else
    slot_memory[b_context[0].row][b_context[0].where] := b_write_data;
    b_write_full := false; undefine b_write_data;
    assert b_done_count < PEND "pointer completion FIFO overflow";
    b_done[b_done_count].row := b_context[0].row;
    b_done[b_done_count].where := b_context[0].where;
    b_done_count := b_done_count + 1;
  end;
  idle_context(b_context[0]);
  tidy();
end;

rule "B reads word"
  bus_b = RUNNING & b_context[1].active & (b_context[1].orphan | !b_read_full)
==>
begin
  if !b_context[1].orphan then
    b_read_full := true;
    b_read_data := slot_memory[b_context[1].row][b_context[1].where];
  end;
  idle_context(b_context[1]);
  tidy();
end;

------------------------------------------------------------------------------
-- Faults

-- SDRAM reset: the update side of every crossing FIFO of the bus closes and
-- the sequencer sees the loss in the same step. Write words owed for commands
-- that the update side had accepted are then taken and dropped locally.
rule "SDRAM A reset"
  WITH_A & faults_on & resets_left > 0 & bus_a = RUNNING
==>
begin
  resets_left := resets_left - 1;
  a_orphan_write := 0;
  if seq_phase = SEQ_RUN & !need_score then a_orphan_write := WORDS - score_pushed; end;
  clear_fifos_a();
  for c: 0..1 do idle_context(a_context[c]); end;
  for a: row_t do for p: plane_t do for w: word_t do plane_memory[a][p][w] := GARBAGE; end; end; end;
  if LOST_WITH_CLOSE then lose_a(); end;
  bus_a := IN_RESET;
  tidy();
end;

rule "SDRAM A loss seen late"
  !LOST_WITH_CLOSE & bus_a = IN_RESET
==>
begin
  lose_a();
  tidy();
end;

rule "SDRAM A reset ends"
  bus_a = IN_RESET
==>
begin
  bus_a := RUNNING;
  tidy();
end;

rule "SDRAM B reset"
  WITH_B & faults_on & resets_left > 0 & bus_b = RUNNING
==>
begin
  resets_left := resets_left - 1;
  b_orphan_write := 0;
  if seq_phase = SEQ_RUN & !need_pointer & pointer_pushed = 0 then b_orphan_write := 1; end;
  clear_fifos_b();
  for c: 0..1 do idle_context(b_context[c]); end;
  for a: row_t do for s: slot_t do slot_memory[a][s] := GARBAGE; end; end;
  lose_b();
  bus_b := IN_RESET;
  tidy();
end;

rule "SDRAM B reset ends"
  bus_b = IN_RESET
==>
begin
  bus_b := RUNNING;
  tidy();
end;

-- Update reset: the SDRAM side of every crossing closes, so commands that a
-- controller already holds finish as orphans. The tag table is kept and rows
-- closed during the reset are lost.
ruleset skip: 1..2 do
  rule "update reset"
    faults_on & resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    clear_fifos_a(); clear_fifos_b();
    for c: 0..1 do
      if a_context[c].active then a_context[c].orphan := true; end;
      if b_context[c].active then b_context[c].orphan := true; end;
    end;
    a_orphan_write := 0; b_orphan_write := 0;
    clear_pending_a(); clear_pending_b();
    idle_sequencer();
    idle_extractor();
    visit := (visit + skip) % VISITS;
    tidy();
  end;
end;

rule "azimuth unlock"
  faults_on & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for a: row_t do
    if WITH_A then for p: plane_t do plane_tag[a][p].valid := false; end; end;
    if WITH_B then for s: slot_t do slot_tag[a][s].valid := false; end; end;
  end;
  for i: 0..PEND-1 do
    if i < pending_a_count then pending_a[i].live := false; end;
    if i < pending_b_count then pending_b[i].live := false; end;
  end;
  if seq_phase = SEQ_RUN then row_good := false; load_valid := false; end;
  tidy();
end;

rule "faults end"
  faults_on
==>
begin
  faults_on := false;
  tidy();
end;

------------------------------------------------------------------------------
-- Properties

invariant "a valid plane tag names the data in its plane"
  forall a: row_t do forall p: plane_t do
    plane_tag[a][p].valid ->
      forall w: word_t do plane_memory[a][p][w] = visit_at(plane_tag[a][p].rot, a) end
  end end;

invariant "a valid slot tag names the data in its slot"
  forall a: row_t do forall s: slot_t do
    slot_tag[a][s].valid -> slot_memory[a][s] = visit_at(slot_tag[a][s].rot, a)
  end end;

liveness "rows keep completing once faults stop"
  faults_on | (seq_phase = SEQ_IDLE & pending_a_count = 0 & pending_b_count = 0
               & ext_phase = EXT_IDLE & bus_a = RUNNING & bus_b = RUNNING);
