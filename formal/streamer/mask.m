-- Mask page handover between the control domain, the update domain and bus B
--
-- The host loads, selects and reloads pages, the antenna state carries the
-- setting to the rows, the normalizer reads the mask row of each row, and
-- bus B may be lost or the update domain reset at any point. Memory words
-- hold the load that wrote them, a ghost number that the design does not have.

const
  NAZ: 2;
  LOADS: 3;              -- load opens in one trace
  FAULTS: 1;             -- losses and update resets in one trace
  INVALID_ROWS: true;    -- rows may close invalid

  -- Fixes that the planted variants turn off one at a time
  HOLD_OLD_PAGE: true;       -- the old page is kept until the update domain reports
  ONE_SWITCH: true;          -- a switch waits until the last one is reported
  REPORT_SLOT_ONLY: true;    -- only rows that leave the slot report, never dropped ones
  MARK_ON_LOSS: true;        -- a new loss count marks every row in flight
  DROP_LATE_WORDS: true;     -- words owed to a given-up read are dropped
  SELECT_LOADED_ONLY: true;  -- a select of a page that is not loaded is refused
  OPEN_FREE_ONLY: true;      -- a load never opens on a page in use, waiting or held
  LOSS_EMPTIES: true;        -- a loss empties both pages and sets the mask to none
  OWED_UNTIL_CLOSE: true;    -- owed load writes are forgotten only when the crossing closes
  LOSS_BEFORE_REOPEN: true;  -- the new loss count reaches the rows before bus B reopens
  OPEN_AFTER_LOSS_SEEN: true; -- a load opens only once the update domain reports the loss count

type
  page_t: 0..1;
  choice_t: 0..2;            -- a page, or NONE
  row_t: 0..NAZ-1;
  load_t: 0..LOADS;          -- 0 is junk
  loss_t: 0..3;
  owed_t: 0..3;
  page_state_t: enum { EMPTY, LOADING, LOADED };
  slot_phase_t: enum { QUEUED, READING };
  bus_t: enum { RUNNING, IN_RESET };

  setting_t: record
    page: choice_t;
    load: load_t;            -- ghost: the load that the page held when selected
    number: boolean;
  end;

  antenna_t: record
    azimuth: row_t;
    setting: setting_t;
    loss: loss_t;
  end;

  row_record_t: record
    azimuth: row_t;
    setting: setting_t;
    good: boolean;
    marked: boolean;
  end;

const
  NONE: 2;

var
  -- Control domain
  page_state: array [page_t] of page_state_t;
  page_load: array [page_t] of load_t;
  in_use: setting_t;
  waiting: boolean;
  waiting_page: choice_t;
  held: choice_t;
  load_open: choice_t;
  rows_written: 0..NAZ;
  writes_owed: 0..NAZ;
  loads_made: load_t;
  losses: loss_t;
  azimuth: row_t;
  since_loss: boolean;       -- ghost: lost and no load closed since

  -- Antenna state handshake, one transfer in flight
  sent: antenna_t;
  resend: boolean;
  channel_full: boolean;
  channel: antenna_t;

  -- Update domain
  update_reset: boolean;
  have_state: boolean;
  seen: antenna_t;
  open_valid: boolean;
  open_row: row_record_t;
  slot_valid: boolean;
  slot_row: row_record_t;
  slot_phase: slot_phase_t;
  owed: owed_t;
  report: boolean;
  report_loss: loss_t;

  -- Bus B, mask read client on the update crossing
  bus_b: bus_t;
  read_command_full: boolean;
  read_command_page: page_t;
  read_command_row: row_t;
  read_context: boolean;
  read_context_page: page_t;
  read_context_row: row_t;
  read_context_orphan: boolean;
  read_word_full: boolean;
  read_word: load_t;
  read_word_row: row_t;      -- ghost: the row it was read from
  read_word_safe: boolean;   -- ghost: read from a protected, loaded page

  -- Bus B, load write client on the control crossing
  write_command_full: boolean;
  write_command_page: page_t;
  write_command_row: row_t;
  write_command_load: load_t;
  write_done: boolean;

  memory: array [page_t] of array [row_t] of load_t;
  decay: boolean;            -- contents lost by a refresh pause, not yet junk
  decay_upto: load_t;        -- loads made before the pause
  faults_left: 0..FAULTS;

------------------------------------------------------------------------------

function antenna_now(): antenna_t;
var a: antenna_t;
begin
  a.azimuth := azimuth; a.setting := in_use; a.loss := losses;
  return a;
end;

function same(a: antenna_t; b: antenna_t): boolean;
begin
  return a.azimuth = b.azimuth & a.loss = b.loss & a.setting.page = b.setting.page
         & a.setting.load = b.setting.load & a.setting.number = b.setting.number;
end;

function protected(p: page_t): boolean;
begin
  return in_use.page = p | held = p | (waiting & waiting_page = p);
end;

procedure clear_read_command();
begin
  read_command_full := false; undefine read_command_page; undefine read_command_row;
end;

procedure clear_read_word();
begin
  read_word_full := false; undefine read_word; undefine read_word_row; undefine read_word_safe;
end;

procedure idle_read_context();
begin
  read_context := false; read_context_orphan := false;
  undefine read_context_page; undefine read_context_row;
end;

procedure clear_write_command();
begin
  write_command_full := false;
  undefine write_command_page; undefine write_command_row; undefine write_command_load;
end;

procedure clear_slot();
begin
  slot_valid := false; undefine slot_row; undefine slot_phase;
end;

-- The row leaves the slot, and with it every earlier row is done with the mask
procedure leave_slot();
begin
  report := slot_row.setting.number;
  clear_slot();
end;

procedure close_open_row();
begin
  if open_valid then
    if !slot_valid then
      slot_valid := true; slot_row := open_row; slot_phase := QUEUED;
    elsif !REPORT_SLOT_ONLY then
      report := open_row.setting.number;
    end;
  end;
  open_valid := false; undefine open_row;
end;

procedure open_new_row(good: boolean);
begin
  open_valid := true;
  open_row.azimuth := seen.azimuth;
  open_row.setting := seen.setting;
  open_row.good := good;
  open_row.marked := false;
end;

procedure lose_control();
begin
  if LOSS_EMPTIES then
    for p: page_t do page_state[p] := EMPTY; end;
    in_use.page := NONE; in_use.load := 0;
    waiting := false; undefine waiting_page;
    held := NONE;
  end;
  load_open := NONE; rows_written := 0;
  losses := (losses + 1) % 4;
  since_loss := true;
end;

startstate
begin
  for p: page_t do
    page_state[p] := EMPTY; page_load[p] := 0;
    for a: row_t do memory[p][a] := 0; end;
  end;
  in_use.page := NONE; in_use.load := 0; in_use.number := false;
  waiting := false; undefine waiting_page;
  held := NONE;
  load_open := NONE; rows_written := 0; writes_owed := 0;
  loads_made := 0; losses := 0; azimuth := 0;
  since_loss := false;

  sent := antenna_now(); resend := true;
  channel_full := false; undefine channel;

  update_reset := false; have_state := false; undefine seen;
  open_valid := false; undefine open_row;
  clear_slot();
  owed := 0;
  report := false; report_loss := 0;

  bus_b := RUNNING;
  clear_read_command(); idle_read_context(); clear_read_word();
  clear_write_command(); write_done := false;
  decay := false; decay_upto := 0;
  faults_left := FAULTS;
end;

------------------------------------------------------------------------------
-- Host commands through the register bus

ruleset p: page_t do
  rule "open load"
    loads_made < LOADS & (!OPEN_FREE_ONLY | !protected(p))
    & (!OPEN_AFTER_LOSS_SEEN | report_loss = losses)
  ==>
  begin
    if load_open != NONE & load_open != p then page_state[load_open] := EMPTY; end;
    loads_made := loads_made + 1;
    page_load[p] := loads_made;
    page_state[p] := LOADING;
    load_open := p; rows_written := 0;
  end;
end;

rule "row written from the buffer"
  load_open != NONE & rows_written < NAZ & !write_command_full
==>
begin
  write_command_full := true;
  write_command_page := load_open; write_command_row := rows_written;
  write_command_load := page_load[load_open];
  rows_written := rows_written + 1;
  writes_owed := writes_owed + 1;
end;

rule "close load"
  load_open != NONE & rows_written = NAZ & writes_owed = 0
==>
begin
  page_state[load_open] := LOADED;
  load_open := NONE; rows_written := 0;
  since_loss := false;
end;

ruleset c: choice_t do
  rule "select"
    c = NONE | !SELECT_LOADED_ONLY | page_state[c] = LOADED
  ==>
  begin
    if c = in_use.page then
      waiting := false; undefine waiting_page;
    else
      waiting := true; waiting_page := c;
    end;
  end;
end;

------------------------------------------------------------------------------
-- Antenna. An ACP edge waits for the state before it to reach the update
-- domain, since edges are at least 100 us apart and a transfer takes well
-- under 1 us. While the update domain is in reset the edges go on.

rule "ACP edge"
  update_reset | (!channel_full & !resend & have_state & same(sent, antenna_now()))
==>
var old: choice_t;
begin
  azimuth := (azimuth + 1) % NAZ;
  if azimuth = 0 & waiting & held = NONE & (!ONE_SWITCH | report = in_use.number) then
    old := in_use.page;
    in_use.page := waiting_page;
    if waiting_page = NONE then in_use.load := 0; else in_use.load := page_load[waiting_page]; end;
    in_use.number := !in_use.number;
    waiting := false; undefine waiting_page;
    if HOLD_OLD_PAGE & old != NONE & old != in_use.page then held := old; end;
  end;
end;

rule "send antenna state"
  !channel_full & !update_reset & (resend | !same(sent, antenna_now()))
==>
begin
  channel_full := true; channel := antenna_now();
  sent := antenna_now(); resend := false;
end;

-- The first state after an update reset opens an invalid row, as the binner does
rule "antenna state arrives"
  channel_full
==>
begin
  if !have_state then
    have_state := true;
    seen := channel;
    open_new_row(false);
  else
    if MARK_ON_LOSS & channel.loss != seen.loss then
      if open_valid then open_row.marked := true; end;
      if slot_valid then slot_row.marked := true; end;
    end;
    if channel.azimuth != seen.azimuth then
      seen := channel;
      close_open_row();
      open_new_row(true);
    else
      seen := channel;
    end;
  end;
  report_loss := seen.loss;
  channel_full := false; undefine channel;
end;

rule "release old page"
  held != NONE & report = in_use.number
==>
begin
  held := NONE;
end;

------------------------------------------------------------------------------
-- Update domain

rule "row turns invalid"
  INVALID_ROWS & open_valid & open_row.good
==>
begin
  open_row.good := false;
end;

rule "normalizer takes row"
  slot_valid & slot_phase = QUEUED
==>
begin
  if !slot_row.good | slot_row.setting.page = NONE | slot_row.marked then
    leave_slot();
  elsif !read_command_full & bus_b = RUNNING & owed < 3 then
    read_command_full := true;
    read_command_page := slot_row.setting.page; read_command_row := slot_row.azimuth;
    owed := owed + 1;
    slot_phase := READING;
  end;
end;

rule "mask word arrives"
  read_word_full
==>
begin
  if slot_valid & slot_phase = READING & (owed = 1 | !DROP_LATE_WORDS) then
    if !slot_row.marked then
      assert read_word = slot_row.setting.load "row used mask words that its page did not hold when selected";
      assert read_word_row = slot_row.azimuth "row used the mask words of another row";
      assert read_word_safe "row used words read from a page that was not loaded, or not protected";
    end;
    leave_slot();
  end;
  if owed > 0 then owed := owed - 1; end;
  clear_read_word();
end;

-- A marked row stops waiting at once. The time-out needs 2^17 update cycles
-- without progress on bus B, which the model leaves open.
rule "mask read given up"
  slot_valid & slot_phase = READING
==>
begin
  leave_slot();
end;

------------------------------------------------------------------------------
-- Bus B controller

rule "controller takes mask read"
  bus_b = RUNNING & read_command_full & !read_context
==>
begin
  read_context := true; read_context_orphan := false;
  read_context_page := read_command_page; read_context_row := read_command_row;
  clear_read_command();
end;

rule "controller reads mask row"
  bus_b = RUNNING & read_context & (read_context_orphan | !read_word_full)
==>
begin
  if !read_context_orphan then
    read_word_full := true;
    read_word := memory[read_context_page][read_context_row];
    read_word_row := read_context_row;
    -- A read between a refresh pause and the arrival of its loss count finds
    -- the words of the load within their retention, which the load check covers
    read_word_safe := (page_state[read_context_page] = LOADED & protected(read_context_page))
                      | (have_state & seen.loss != losses);
  end;
  idle_read_context();
end;

rule "controller writes load row"
  bus_b = RUNNING & write_command_full & !write_done
==>
begin
  assert !protected(write_command_page) "load wrote a page in use, waiting or held";
  memory[write_command_page][write_command_row] := write_command_load;
  clear_write_command();
  write_done := true;
end;

rule "load write completes"
  write_done
==>
begin
  if writes_owed > 0 then writes_owed := writes_owed - 1; end;
  write_done := false;
end;

------------------------------------------------------------------------------
-- Faults

-- Reset of SDRAM B: both crossings close before it, so commands and words in
-- them are dropped, and the normalizer forgets what it was owed
rule "SDRAM B reset"
  faults_left > 0 & bus_b = RUNNING
==>
begin
  faults_left := faults_left - 1;
  clear_read_command(); idle_read_context(); clear_read_word();
  owed := 0;
  clear_write_command(); write_done := false; writes_owed := 0;
  for p: page_t do for a: row_t do memory[p][a] := 0; end; end;
  lose_control();
  bus_b := IN_RESET;
end;

-- The crossings reopen at least 168 control cycles after the reset asserts,
-- long after the antenna state with the new loss count has arrived
rule "SDRAM B reset ends"
  bus_b = IN_RESET & (!LOSS_BEFORE_REOPEN | update_reset | (have_state & seen.loss = losses))
==>
begin
  bus_b := RUNNING;
end;

-- Refresh paused over 30 ms: the contents count as lost but are still within
-- their retention, and nothing closes. What was written before the pause
-- decays later, and words written after it are refreshed again.
rule "SDRAM B refresh pause"
  faults_left > 0 & bus_b = RUNNING
==>
begin
  faults_left := faults_left - 1;
  if !OWED_UNTIL_CLOSE then writes_owed := 0; end;
  lose_control();
  decay := true; decay_upto := loads_made;
end;

rule "SDRAM B contents decay"
  decay & (!LOSS_BEFORE_REOPEN | update_reset | (have_state & seen.loss = losses))
==>
begin
  for p: page_t do for a: row_t do
    if memory[p][a] <= decay_upto then memory[p][a] := 0; end;
  end; end;
  decay := false; decay_upto := 0;
end;

-- Update reset: the SDRAM side of the crossing closes first, so the
-- controller finishes its read with the word dropped. The control side of
-- the antenna handshake closes too and sends the state again afterwards.
rule "update reset"
  faults_left > 0 & !update_reset
==>
begin
  faults_left := faults_left - 1;
  update_reset := true;
  have_state := false; undefine seen;
  open_valid := false; undefine open_row;
  clear_slot();
  owed := 0;
  report := false; report_loss := 0;
  clear_read_command(); clear_read_word();
  if read_context then read_context_orphan := true; end;
  channel_full := false; undefine channel;
end;

rule "update reset ends"
  update_reset
==>
begin
  update_reset := false;
  resend := true;
end;

------------------------------------------------------------------------------
-- Properties

invariant "a page in use, waiting or held is loaded"
  forall p: page_t do protected(p) -> page_state[p] = LOADED end;

invariant "no load is open on a page in use, waiting or held"
  load_open = NONE | !protected(load_open);

invariant "after a loss the mask is none until a load closes and a page is selected"
  since_loss -> (in_use.page = NONE & held = NONE & (!waiting | waiting_page = NONE));

liveness "a held page is released once faults stop"
  faults_left > 0 | held = NONE;
