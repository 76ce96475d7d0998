-- Register commands over two Ethernet ports into one control-domain queue

const
  SEQ_MOD: 8;           -- sequence arithmetic, 65536 in the product
  HALF: 4;              -- new when (seq - L) mod SEQ_MOD is 1 .. HALF-1
  BASE: 5;              -- first sequence number, so the host wraps
  COMMANDS: 6;
  WINDOW: 2;            -- commands in flight from the host
  RX_DEPTH: 2;          -- wire plus command FIFO of one port
  TX_DEPTH: 1;          -- reply FIFO, transmit buffer and wire
  RETRIES: 1;
  RESETS: 1;

  -- Variants that reproduce the recorded counterexamples (0 is the design)
  VARIANT: 0;
  DUPLICATE_RESYNC: 1;  -- host copies a resync command on both ports
  NO_LIFETIME: 2;       -- host ignores the frame lifetime rule
  NO_REPLY_CHECK: 3;    -- transmitter forwards a cut reply
  NO_GAP_TIMEOUT: 4;    -- register bus never abandons a cut command

type
  port_t: 0..1;
  id_t: 0..COMMANDS-1;
  seq_t: 0..SEQ_MOD-1;
  kind_t: enum {COMMAND, REPLY, FRAGMENT};

  message_t: record
    kind: kind_t;
    id: id_t;
    status: 0..3;
  end;

  rx_queue_t: record
    count: 0..RX_DEPTH;
    slot: array [0..RX_DEPTH-1] of message_t;
  end;

  tx_queue_t: record
    count: 0..TX_DEPTH;
    slot: array [0..TX_DEPTH-1] of message_t;
  end;

  phase_t: enum {IDLE, RECEIVING, REPLY_WAIT, REPLY_HALF};

var
  -- host
  next_id: 0..COMMANDS;
  issued: array [id_t] of boolean;
  done: array [id_t] of boolean;
  resync: array [id_t] of boolean;
  synced: boolean;
  retries_left: 0..RETRIES;
  resets_left: 0..RESETS;

  -- ports
  rx: array [port_t] of rx_queue_t;
  tx: array [port_t] of tx_queue_t;

  -- register bus
  phase: phase_t;
  bus_port: port_t;
  bus_id: id_t;
  bus_status: 0..3;
  bus_broken: boolean;     -- its port was reset while the command was read
  bus_cut: boolean;        -- its port was reset while the reply was written
  last_set: boolean;
  last_seq: seq_t;

  -- ghost state for the checks
  executed: array [id_t] of boolean;
  register_value: -1..COMMANDS-1;
  pending: array [port_t] of array [id_t] of 0..3;

function seq_of(id: id_t): seq_t;
begin
  return (BASE + id) % SEQ_MOD;
end;

function is_new(id: id_t): boolean;
var difference: 0..SEQ_MOD-1;
begin
  if !last_set | resync[id] then return true; endif;
  difference := (seq_of(id) + SEQ_MOD - last_seq) % SEQ_MOD;
  return difference >= 1 & difference <= HALF - 1;
end;

function copies_in_flight(id: id_t): 0..8;
var n: 0..8;
begin
  n := 0;
  for p: port_t do
    for i := 0 to RX_DEPTH-1 do
      if i < rx[p].count & rx[p].slot[i].id = id then n := n + 1; endif;
    endfor;
  endfor;
  if phase = RECEIVING & bus_id = id then n := n + 1; endif;
  return n;
end;

function replies_owed(id: id_t): boolean;
begin
  for p: port_t do
    if pending[p][id] > 0 then return true; endif;
  endfor;
  return false;
end;

function anything_in_flight(): boolean;
begin
  for p: port_t do
    if rx[p].count > 0 then return true; endif;
  endfor;
  return phase = RECEIVING;
end;

function outstanding(): 0..COMMANDS;
var n: 0..COMMANDS;
begin
  n := 0;
  for k: id_t do
    if issued[k] & !done[k] then n := n + 1; endif;
  endfor;
  return n;
end;

procedure rx_push(p: port_t; id: id_t);
begin
  rx[p].slot[rx[p].count].kind := COMMAND;
  rx[p].slot[rx[p].count].id := id;
  undefine rx[p].slot[rx[p].count].status;
  rx[p].count := rx[p].count + 1;
end;

procedure rx_remove(p: port_t; index: 0..RX_DEPTH-1);
begin
  for i := 0 to RX_DEPTH-1 do
    if i >= index & i < RX_DEPTH-1 then rx[p].slot[i] := rx[p].slot[i+1]; endif;
  endfor;
  undefine rx[p].slot[RX_DEPTH-1];
  rx[p].count := rx[p].count - 1;
end;

procedure tx_remove(p: port_t; index: 0..TX_DEPTH-1);
begin
  for i := 0 to TX_DEPTH-1 do
    if i >= index & i < TX_DEPTH-1 then tx[p].slot[i] := tx[p].slot[i+1]; endif;
  endfor;
  undefine tx[p].slot[TX_DEPTH-1];
  tx[p].count := tx[p].count - 1;
end;

-- A reply that will never be sent releases its command from the check
procedure excuse(p: port_t; id: id_t);
begin
  assert pending[p][id] > 0 "excused reply was not owed";
  pending[p][id] := pending[p][id] - 1;
end;

procedure execute(id: id_t);
begin
  if is_new(id) then
    if executed[id] then error "command executed twice"; endif;
    if id <= register_value then error "older command executed after a newer one"; endif;
    executed[id] := true;
    register_value := id;
    last_set := true;
    last_seq := seq_of(id);
    bus_status := 0;
  else
    bus_status := 1;
  endif;
end;

procedure bus_idle();
begin
  phase := IDLE;
  undefine bus_port;
  undefine bus_id;
  undefine bus_status;
  bus_broken := false;
  bus_cut := false;
end;

procedure start(host_synced: boolean; bus_synced: boolean);
begin
  next_id := 0;
  for k: id_t do
    issued[k] := false; done[k] := false; resync[k] := false; executed[k] := false;
    for p: port_t do pending[p][k] := 0; endfor;
  endfor;
  synced := host_synced;
  retries_left := RETRIES;
  resets_left := RESETS;
  for p: port_t do
    rx[p].count := 0; undefine rx[p].slot;
    tx[p].count := 0; undefine tx[p].slot;
  endfor;
  bus_idle();
  last_set := bus_synced;
  if bus_synced then last_seq := BASE; else undefine last_seq; endif;
  register_value := -1;
end;

-- L is unset after a control reset, so the host needs no resync
startstate "image reset"
begin
  start(true, false);
end;

-- L is left over and equals the sequence number the host starts from
startstate "host restarted"
begin
  start(false, true);
end;

-- Host

-- Until it has an answer the host sends resync commands, each alone on one
-- port and only when nothing earlier can still be in flight.
ruleset p: port_t do
rule "host sends resync"
  next_id < COMMANDS & !synced & outstanding() = 0 & !anything_in_flight()
  & rx[p].count < RX_DEPTH & (VARIANT != DUPLICATE_RESYNC | rx[1-p].count < RX_DEPTH)
==>
begin
  issued[next_id] := true;
  resync[next_id] := true;
  rx_push(p, next_id);
  if VARIANT = DUPLICATE_RESYNC then rx_push(1-p, next_id); endif;
  next_id := next_id + 1;
end;
endruleset;

-- Ports 0 and 1 alone, or 2 for a copy on each
ruleset route: 0..2 do
rule "host sends command"
  next_id < COMMANDS & synced & outstanding() < WINDOW
  & (route = 2 -> (rx[0].count < RX_DEPTH & rx[1].count < RX_DEPTH))
  & (route != 2 -> rx[route].count < RX_DEPTH)
  & (VARIANT = NO_LIFETIME | next_id < HALF | copies_in_flight(next_id - HALF) = 0)
==>
begin
  issued[next_id] := true;
  if route = 2 then
    rx_push(0, next_id);
    rx_push(1, next_id);
  else
    rx_push(route, next_id);
  endif;
  next_id := next_id + 1;
end;
endruleset;

ruleset k: id_t; p: port_t do
rule "host retransmits"
  issued[k] & !done[k] & !resync[k] & retries_left > 0 & rx[p].count < RX_DEPTH
  & (VARIANT = NO_LIFETIME | next_id <= k + HALF)
==>
begin
  retries_left := retries_left - 1;
  rx_push(p, k);
end;
endruleset;

-- The host stops waiting once no copy or reply of the command is left
ruleset k: id_t do
rule "host gives up"
  issued[k] & !done[k] & copies_in_flight(k) = 0 & !replies_owed(k)
  & (resync[k] | retries_left = 0 | next_id > k + HALF)
==>
begin
  done[k] := true;
end;
endruleset;

ruleset p: port_t do
rule "host receives reply"
  tx[p].count > 0
==>
var m: message_t;
begin
  m := tx[p].slot[0];
  tx_remove(p, 0);
  if m.kind != REPLY then error "host received a cut reply"; endif;
  if m.status > 1 then error "host received an unexpected status"; endif;
  if pending[p][m.id] = 0 then error "reply without a command on this port"; endif;
  pending[p][m.id] := pending[p][m.id] - 1;
  done[m.id] := true;
  if resync[m.id] then synced := true; endif;
end;
endruleset;

-- Ports

ruleset p: port_t; i: 0..RX_DEPTH-1 do
rule "command frame lost"
  i < rx[p].count
==>
begin
  rx_remove(p, i);
end;
endruleset;

ruleset p: port_t; i: 0..TX_DEPTH-1 do
rule "reply frame lost"
  i < tx[p].count & tx[p].slot[i].kind = REPLY
==>
begin
  excuse(p, tx[p].slot[i].id);
  tx_remove(p, i);
end;
endruleset;

-- Both FIFO sides of the port close, so every frame in flight is lost
ruleset p: port_t do
rule "port reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  rx[p].count := 0;
  undefine rx[p].slot;
  for i := 0 to TX_DEPTH-1 do
    if i < tx[p].count & tx[p].slot[i].kind = REPLY then excuse(p, tx[p].slot[i].id); endif;
  endfor;
  tx[p].count := 0;
  undefine tx[p].slot;
  if phase = RECEIVING & bus_port = p then bus_broken := true; endif;
  if phase = REPLY_HALF & bus_port = p & !bus_cut then
    bus_cut := true;
    excuse(p, bus_id);
  endif;
end;
endruleset;

-- Register bus

ruleset p: port_t do
rule "bus starts command"
  phase = IDLE & rx[p].count > 0
==>
begin
  phase := RECEIVING;
  bus_port := p;
  bus_id := rx[p].slot[0].id;
  bus_broken := false;
  rx_remove(p, 0);
end;
endruleset;

rule "bus completes command"
  phase = RECEIVING & !bus_broken
==>
begin
  pending[bus_port][bus_id] := pending[bus_port][bus_id] + 1;
  execute(bus_id);
  phase := REPLY_WAIT;
end;

-- The byte gap timeout drops a command whose port was reset under it
rule "bus abandons cut command"
  phase = RECEIVING & bus_broken & VARIANT != NO_GAP_TIMEOUT
==>
begin
  bus_idle();
end;

-- Without the timeout the next frame on that port completes the command
rule "bus merges cut command"
  phase = RECEIVING & bus_broken & VARIANT = NO_GAP_TIMEOUT & rx[bus_port].count > 0
==>
begin
  pending[bus_port][rx[bus_port].slot[0].id] := pending[bus_port][rx[bus_port].slot[0].id] + 1;
  pending[bus_port][bus_id] := pending[bus_port][bus_id] + 1;
  rx_remove(bus_port, 0);
  bus_status := 2;
  phase := REPLY_WAIT;
end;

rule "bus starts reply"
  phase = REPLY_WAIT & tx[bus_port].count < TX_DEPTH
==>
begin
  phase := REPLY_HALF;
  bus_cut := false;
end;

-- The transmitter checks the magic, opcode and length of every reply before
-- it sends the frame, and drops the tail of a reply that a reset has cut.
rule "bus completes reply"
  phase = REPLY_HALF & tx[bus_port].count < TX_DEPTH
==>
begin
  if !bus_cut | VARIANT = NO_REPLY_CHECK then
    tx[bus_port].slot[tx[bus_port].count].kind := bus_cut ? FRAGMENT : REPLY;
    tx[bus_port].slot[tx[bus_port].count].id := bus_id;
    tx[bus_port].slot[tx[bus_port].count].status := bus_status;
    tx[bus_port].count := tx[bus_port].count + 1;
  endif;
  bus_idle();
end;

rule "finished"
  next_id = COMMANDS & outstanding() = 0 & phase = IDLE
  & rx[0].count = 0 & rx[1].count = 0 & tx[0].count = 0 & tx[1].count = 0
==>
begin
end;

-- Checks

invariant "every delivered command is answered once"
  (phase = IDLE & rx[0].count = 0 & rx[1].count = 0 & tx[0].count = 0 & tx[1].count = 0)
  -> forall p: port_t do forall k: id_t do pending[p][k] = 0 endforall endforall;

invariant "the host keeps within half the sequence range"
  VARIANT = NO_LIFETIME | forall k: id_t do
    (k + HALF < COMMANDS) -> (issued[k + HALF] -> copies_in_flight(k) = 0)
  endforall;
