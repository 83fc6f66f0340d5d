-- SIZES

const
  SEQ_COUNT: 16;
  WINDOW: 4;
  LINK_DEPTH: 1;
  QUEUE_DEPTH: 2;
  COMMAND_DEPTH: 2;
  EGRESS_CREDITS: 2;
  RESEND_REACH: 5;

type
  seq_t: 0..SEQ_COUNT-1;
  offset_t: -8..7;
  slot_t: 0..WINDOW-1;
  gen_t: 0..1;                                  -- link restarts seen, a ghost

  flit_t: record
    seq: seq_t;
    gen: gen_t;
  end;

  command_kind_t: enum { WRITE, DROP, READ, SKIP, REBASE };

  -- SKIP and REBASE never reach a bank. They ride in order with the reads
  -- so that the order check at the bank knows where a gap or a new base is.
  command_t: record
    kind: command_kind_t;
    seq: seq_t;
    gen: gen_t;
    live: boolean;                              -- false once a row clear has abandoned it
  end;

  restart_t: enum { RUNNING, STOPPING, LOADING, STARTING };

  link_t: record
    -- peer framer
    tx_enabled: boolean;
    tx_next: seq_t;
    tx_gen: gen_t;
    tx_sent: 0..RESEND_REACH;                   -- new flits since the last load, saturating
    peer_window: seq_t;                         -- undefined while not valid
    resend: flit_t;                             -- undefined while the slot is free

    -- wire, both directions
    wire: array [0..LINK_DEPTH-1] of flit_t;
    wire_count: 0..LINK_DEPTH;
    marker: seq_t;                              -- undefined when none in flight
    marker_gen: gen_t;

    -- receiving port and its write queue
    rx_enabled: boolean;
    rx_gen: gen_t;
    queue: array [0..QUEUE_DEPTH-1] of flit_t;
    queue_count: 0..QUEUE_DEPTH;
    queue_issued: 0..QUEUE_DEPTH;

    -- scheduler row
    next_expected: seq_t;
    resident: array [slot_t] of boolean;

    -- command path and bank
    command: array [0..COMMAND_DEPTH-1] of command_t;
    command_count: 0..COMMAND_DEPTH;
    bank: array [slot_t] of flit_t;             -- defined only while the flit is owed a read
    delivered_next: seq_t;                      -- order check, a ghost

    -- software
    restart: restart_t;
    restarts_left: 0..1;
    rx_loaded: boolean;
    tx_loaded: boolean;
    load_value: seq_t;                          -- written to both ends
  end;

var
  link: link_t;
  other_reads: 0..EGRESS_CREDITS;               -- reads of the other port on their way
  egress_credits: 0..EGRESS_CREDITS;
  egress_count: 0..EGRESS_CREDITS;

-- ARITHMETIC

function seq_add(a: seq_t; b: 0..SEQ_COUNT): seq_t;
begin
  return (a + b) % SEQ_COUNT;
end;

function seq_diff(a: seq_t; b: seq_t): seq_t;
begin
  return (a - b + SEQ_COUNT) % SEQ_COUNT;
end;

function seq_signed(a: seq_t; b: seq_t): offset_t;
var d: seq_t;
begin
  d := seq_diff(a, b);
  if d >= SEQ_COUNT / 2 then
    return d - SEQ_COUNT;
  end;
  return d;
end;

function slot_of(s: seq_t): slot_t;
begin
  return s % WINDOW;
end;

function in_window(s: seq_t; base: seq_t): boolean;
begin
  return seq_diff(s, base) < WINDOW;
end;

-- FIFO HELPERS

procedure push_wire(s: seq_t; g: gen_t);
begin
  link.wire[link.wire_count].seq := s;
  link.wire[link.wire_count].gen := g;
  link.wire_count := link.wire_count + 1;
end;

procedure pop_wire();
begin
  for i := 0 to LINK_DEPTH-1 do
    if i + 1 < LINK_DEPTH then
      link.wire[i] := link.wire[i+1];
    end;
  end;
  undefine link.wire[LINK_DEPTH-1];
  link.wire_count := link.wire_count - 1;
end;

procedure pop_queue();
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i + 1 < QUEUE_DEPTH then
      link.queue[i] := link.queue[i+1];
    end;
  end;
  undefine link.queue[QUEUE_DEPTH-1];
  link.queue_count := link.queue_count - 1;
  link.queue_issued := link.queue_issued - 1;
end;

procedure push_command(k: command_kind_t; s: seq_t);
begin
  link.command[link.command_count].kind := k;
  link.command[link.command_count].seq := s;
  link.command[link.command_count].gen := link.rx_gen;
  link.command[link.command_count].live := true;
  link.command_count := link.command_count + 1;
end;

procedure pop_command();
begin
  for i := 0 to COMMAND_DEPTH-1 do
    if i + 1 < COMMAND_DEPTH then
      link.command[i] := link.command[i+1];
    end;
  end;
  undefine link.command[COMMAND_DEPTH-1];
  link.command_count := link.command_count - 1;
end;

-- Sequences of a port are kept relative to its delivery pointer, so one
-- state stands for all sixteen rotations. The arithmetic still wraps.
procedure normalize();
var a: seq_t;
var resident: array [slot_t] of boolean;
var bank: array [slot_t] of flit_t;
begin
  a := link.delivered_next;
  if a = 0 then
    return;
  end;
  link.tx_next := seq_diff(link.tx_next, a);
  if !isundefined(link.peer_window) then
    link.peer_window := seq_diff(link.peer_window, a);
  end;
  if !isundefined(link.resend.seq) then
    link.resend.seq := seq_diff(link.resend.seq, a);
  end;
  if !isundefined(link.marker) then
    link.marker := seq_diff(link.marker, a);
  end;
  if !isundefined(link.load_value) then
    link.load_value := seq_diff(link.load_value, a);
  end;
  for i := 0 to LINK_DEPTH-1 do
    if i < link.wire_count then
      link.wire[i].seq := seq_diff(link.wire[i].seq, a);
    end;
  end;
  for i := 0 to QUEUE_DEPTH-1 do
    if i < link.queue_count then
      link.queue[i].seq := seq_diff(link.queue[i].seq, a);
    end;
  end;
  for i := 0 to COMMAND_DEPTH-1 do
    if i < link.command_count then
      link.command[i].seq := seq_diff(link.command[i].seq, a);
    end;
  end;
  link.next_expected := seq_diff(link.next_expected, a);
  for k: slot_t do
    resident[k] := link.resident[(k + a) % WINDOW];
    bank[k] := link.bank[(k + a) % WINDOW];
    if !isundefined(bank[k].seq) then
      bank[k].seq := seq_diff(bank[k].seq, a);
    end;
  end;
  link.resident := resident;
  link.bank := bank;
  link.delivered_next := 0;
end;

-- A resident flit is either still on its way to the bank or already in it.
-- Reads issued before the row clear keep their flits.
procedure abandon(k: slot_t);
var found: boolean;
begin
  found := false;
  for i := 0 to COMMAND_DEPTH-1 do
    if i < link.command_count & link.command[i].kind = WRITE & link.command[i].live
       & slot_of(link.command[i].seq) = k then
      link.command[i].live := false;
      found := true;
    end;
  end;
  if !found then
    undefine link.bank[k];
  end;
end;

-- The peer has filled its window and nothing is on its way, which software
-- sees as a gap or a stalled transmit sequence after its timeout. The
-- timeout is far longer than the write queue and command latency, and an
-- announcement left waiting longer could outlive a wrap of this small
-- sequence space.
function stuck(): boolean;
begin
  return link.tx_enabled
       & !isundefined(link.peer_window)
       & link.wire_count = 0
       & link.queue_count = 0
       & link.command_count = 0
       & seq_diff(link.tx_next, link.peer_window) = WINDOW;
end;

function old_flit_on_wire(): boolean;
begin
  for i := 0 to LINK_DEPTH-1 do
    if i < link.wire_count & link.wire[i].gen != link.tx_gen then
      return true;
    end;
  end;
  return false;
end;

procedure finish_restart();
begin
  link.restart := RUNNING;
  link.rx_loaded := false;
  link.tx_loaded := false;
  undefine link.load_value;
end;

-- PEER FRAMER

rule "framer sends new flit"
  link.tx_enabled
  & !isundefined(link.peer_window)
  & in_window(link.tx_next, link.peer_window)
  & link.wire_count < LINK_DEPTH
  & (isundefined(link.resend.seq)
     | seq_signed(link.resend.seq, link.peer_window) >= WINDOW)
==>
begin
  push_wire(link.tx_next, link.tx_gen);
  link.tx_next := seq_add(link.tx_next, 1);
  if link.tx_sent < RESEND_REACH then
    link.tx_sent := link.tx_sent + 1;
  end;
end;

rule "framer sends resend"
  link.tx_enabled
  & !isundefined(link.peer_window)
  & !isundefined(link.resend.seq)
  & seq_signed(link.resend.seq, link.peer_window) >= 0
  & seq_signed(link.resend.seq, link.peer_window) < WINDOW
  & link.wire_count < LINK_DEPTH
==>
begin
  push_wire(link.resend.seq, link.resend.gen);
  undefine link.resend;
end;

rule "framer discards stale resend"
  link.tx_enabled
  & !isundefined(link.peer_window)
  & !isundefined(link.resend.seq)
  & seq_signed(link.resend.seq, link.peer_window) < 0
==>
begin
  undefine link.resend;
end;

ruleset back: 1..RESEND_REACH do
  rule "software resends a sent flit"
    stuck()
    & isundefined(link.resend.seq)
    & back <= link.tx_sent
    & link.restart = RUNNING
  ==>
  begin
    link.resend.seq := seq_diff(link.tx_next, back);
    link.resend.gen := link.tx_gen;
  end;
end;

-- WIRE

rule "wire loses flit"
  link.wire_count > 0
==>
begin
  pop_wire();
end;

rule "checker passes flit"
  link.wire_count > 0
  & (!link.rx_enabled | link.queue_count < QUEUE_DEPTH)
==>
begin
  if link.rx_enabled then
    link.queue[link.queue_count] := link.wire[0];
    link.queue_count := link.queue_count + 1;
  end;
  pop_wire();
end;

rule "port sends marker"
  isundefined(link.marker)
  & (isundefined(link.peer_window)
     | link.peer_window != link.next_expected)
==>
begin
  link.marker := link.next_expected;
  link.marker_gen := link.rx_gen;
end;

rule "peer takes marker"
  !isundefined(link.marker)
==>
begin
  if link.tx_enabled then
    link.peer_window := link.marker;
  end;
  undefine link.marker;
  undefine link.marker_gen;
end;

-- SCHEDULER

rule "scheduler issues write or drop"
  link.queue_issued < link.queue_count
  & link.command_count < COMMAND_DEPTH
==>
var s: seq_t;
begin
  s := link.queue[link.queue_issued].seq;
  if link.rx_enabled
     & in_window(s, link.next_expected)
     & !link.resident[slot_of(s)] then
    push_command(WRITE, s);
    link.resident[slot_of(s)] := true;
  else
    push_command(DROP, s);
  end;
  link.queue_issued := link.queue_issued + 1;
end;

rule "scheduler grants read"
  link.rx_enabled
  & link.resident[slot_of(link.next_expected)]
  & egress_credits > 0
  & link.command_count < COMMAND_DEPTH
==>
begin
  push_command(READ, link.next_expected);
  link.resident[slot_of(link.next_expected)] := false;
  link.next_expected := seq_add(link.next_expected, 1);
  egress_credits := egress_credits - 1;
end;

rule "software skip accepted"
  stuck()
  & link.rx_enabled
  & link.restart = RUNNING
  & !link.resident[slot_of(link.next_expected)]
  & seq_diff(link.tx_next, link.next_expected) >= 1
  & seq_diff(link.tx_next, link.next_expected) <= WINDOW
  & link.command_count < COMMAND_DEPTH
==>
begin
  push_command(SKIP, link.next_expected);
  link.next_expected := seq_add(link.next_expected, 1);
end;

-- BANK

rule "bank takes command"
  link.command_count > 0
==>
var c: command_t;
var k: slot_t;
begin
  c := link.command[0];
  k := slot_of(c.seq);
  switch c.kind
  case WRITE, DROP:
    if link.queue_issued = 0 | link.queue[0].seq != c.seq then
      error "command does not match the write queue head";
    end;
    if c.kind = WRITE & c.live then
      if !isundefined(link.bank[k].seq) then
        error "resident slot overwritten";
      end;
      link.bank[k] := link.queue[0];
    end;
    pop_queue();
  case READ:
    if isundefined(link.bank[k].seq) then
      error "read of a slot that holds no flit";
    end;
    if link.bank[k].seq != c.seq | link.bank[k].gen != c.gen then
      error "wrong flit delivered";
    end;
    if c.seq != link.delivered_next then
      error "flit delivered out of order";
    end;
    if egress_count = EGRESS_CREDITS then
      error "egress buffer overflow";
    end;
    undefine link.bank[k];
    link.delivered_next := seq_add(c.seq, 1);
    egress_count := egress_count + 1;
  case SKIP:
    if c.seq != link.delivered_next then
      error "skip out of order";
    end;
    link.delivered_next := seq_add(c.seq, 1);
  case REBASE:
    link.delivered_next := c.seq;
  end;
  pop_command();
  normalize();
end;

-- LINK RESTART

rule "software disables receiving port"
  link.rx_enabled
  & ((link.restart = RUNNING & link.restarts_left > 0)
     | link.restart = STOPPING)
==>
begin
  if link.restart = RUNNING then
    link.restarts_left := link.restarts_left - 1;
  end;
  link.rx_enabled := false;
  link.restart := link.tx_enabled ? STOPPING : LOADING;
end;

rule "software disables peer framer"
  link.tx_enabled
  & ((link.restart = RUNNING & link.restarts_left > 0)
     | link.restart = STOPPING)
==>
begin
  if link.restart = RUNNING then
    link.restarts_left := link.restarts_left - 1;
  end;
  link.tx_enabled := false;
  undefine link.peer_window;
  undefine link.resend;
  link.restart := link.rx_enabled ? STOPPING : LOADING;
end;

-- Only the difference to the old sequences matters, so every load value
-- is tried. Both ends take the same one.
ruleset value: seq_t do
  rule "software writes next expected"
    link.restart = LOADING
    & !link.rx_loaded
    & link.command_count < COMMAND_DEPTH
    & (!link.tx_loaded | value = 0)
  ==>
  begin
    if !link.tx_loaded then
      link.load_value := value;
    end;
    link.next_expected := link.load_value;
    for k: slot_t do
      if link.resident[k] then
        abandon(k);
      end;
      link.resident[k] := false;
    end;
    link.rx_gen := 1 - link.rx_gen;
    push_command(REBASE, link.load_value);
    link.rx_loaded := true;
    if link.tx_loaded then
      link.restart := STARTING;
    end;
  end;

  rule "software writes transmit sequence"
    link.restart = LOADING
    & !link.tx_loaded
    & (!link.rx_loaded | value = 0)
  ==>
  begin
    if !link.rx_loaded then
      link.load_value := value;
    end;
    link.tx_next := link.load_value;
    link.tx_sent := 0;
    link.tx_gen := 1 - link.tx_gen;
    link.tx_loaded := true;
    if link.rx_loaded then
      link.restart := STARTING;
    end;
  end;
end;

-- The procedure waits out the wire's flight time and the drain of the
-- write queue before this step, so no flit sent before the peer was
-- disabled can reach the new window.
rule "software enables receiving port"
  link.restart = STARTING
  & !link.rx_enabled
  & !old_flit_on_wire()
  & link.queue_issued = link.queue_count
==>
begin
  link.rx_enabled := true;
  if link.tx_enabled then
    finish_restart();
  end;
end;

rule "software enables peer framer"
  link.restart = STARTING
  & !link.tx_enabled
  & (isundefined(link.marker) | link.marker_gen = link.rx_gen)
==>
begin
  link.tx_enabled := true;
  if link.rx_enabled then
    finish_restart();
  end;
end;

-- OTHER PORT ON THE EGRESS

rule "arbiter grants other port"
  egress_credits > 0
==>
begin
  egress_credits := egress_credits - 1;
  other_reads := other_reads + 1;
end;

rule "other port read lands"
  other_reads > 0
==>
begin
  if egress_count = EGRESS_CREDITS then
    error "egress buffer overflow";
  end;
  other_reads := other_reads - 1;
  egress_count := egress_count + 1;
end;

-- EGRESS

rule "egress delivers flit"
  egress_count > 0
==>
begin
  egress_count := egress_count - 1;
  egress_credits := egress_credits + 1;
end;

-- RESET

startstate "after enable"
begin
  undefine link;
  link.tx_enabled := true;
  link.tx_next := 0;
  link.tx_gen := 0;
  link.tx_sent := 0;
  link.wire_count := 0;
  link.rx_enabled := true;
  link.rx_gen := 0;
  link.queue_count := 0;
  link.queue_issued := 0;
  link.next_expected := 0;
  for k: slot_t do
    link.resident[k] := false;
  end;
  link.command_count := 0;
  link.delivered_next := 0;
  link.restart := RUNNING;
  link.restarts_left := 1;
  link.rx_loaded := false;
  link.tx_loaded := false;
  other_reads := 0;
  egress_credits := EGRESS_CREDITS;
  egress_count := 0;
end;

-- PROPERTIES

function reads_in_flight(): 0..COMMAND_DEPTH;
var n: 0..COMMAND_DEPTH;
begin
  n := 0;
  for i := 0 to COMMAND_DEPTH-1 do
    if i < link.command_count & link.command[i].kind = READ then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Flits of slot k still owed a read: a landed one with no read on its way,
-- plus live writes on their way.
function owed_flits(k: slot_t): 0..COMMAND_DEPTH+1;
var n: 0..COMMAND_DEPTH+1;
var reading: boolean;
begin
  n := 0;
  reading := false;
  for i := 0 to COMMAND_DEPTH-1 do
    if i < link.command_count & slot_of(link.command[i].seq) = k then
      if link.command[i].kind = WRITE & link.command[i].live then
        n := n + 1;
      end;
      if link.command[i].kind = READ & n = 0 then
        reading := true;
      end;
    end;
  end;
  if !isundefined(link.bank[k].seq) & !reading then
    n := n + 1;
  end;
  return n;
end;

invariant "egress credits conserved"
  egress_credits + egress_count + other_reads + reads_in_flight()
  = EGRESS_CREDITS;

invariant "slot owed to at most one flit"
  forall k: slot_t do
    owed_flits(k) <= 1
  end;

liveness "link can drain"
  link.restart = RUNNING
  & link.wire_count = 0
  & link.queue_count = 0
  & link.command_count = 0
  & link.next_expected = link.tx_next;
