-- SIZES

const
  SEQ_COUNT: 16;
  WINDOW: 4;
  QUEUE_DEPTH: 4;
  ANNOUNCE_STAGES: 3;
  ARRIVAL_GAP: 4;                               -- cycles between flits of one port, at least
  EGRESS_CREDITS: 2;

type
  port_t: 0..1;
  seq_t: 0..SEQ_COUNT-1;
  slot_t: 0..WINDOW-1;

  command_kind_t: enum { WRITE, DROP };

  write_command_t: record
    kind: command_kind_t;
    seq: seq_t;
    live: boolean;                              -- false once a row clear has abandoned it
  end;

  read_command_t: record
    port: port_t;
    seq: seq_t;
  end;

  software_t: enum { NONE, SKIP, TOGGLE_ENABLE, LOAD_NEXT_EXPECTED };

  port_state_t: record
    enabled: boolean;
    idle_cycles: 0..ARRIVAL_GAP-1;

    -- partition side
    queue: array [0..QUEUE_DEPTH-1] of seq_t;
    queue_count: 0..QUEUE_DEPTH;
    pop_registered: boolean;                    -- wr_pop_q
    announce: array [1..ANNOUNCE_STAGES] of seq_t;

    -- scheduler
    pending: array [0..QUEUE_DEPTH-1] of seq_t;
    pending_count: 0..QUEUE_DEPTH;
    deferred: boolean;
    next_expected: seq_t;
    resident: array [slot_t] of boolean;

    -- command stages at edges 1 and 2, bank request register at edge 3
    write_stage: array [1..3] of write_command_t;

    -- bank and order check
    bank: array [slot_t] of seq_t;              -- defined only while the flit is owed a read
    order_next: seq_t;                          -- a ghost
  end;

var
  ports: array [port_t] of port_state_t;
  read_stage: array [1..3] of read_command_t;
  read_data: array [4..7] of boolean;           -- SRAM out, two gather stages, merge
  egress_count: 0..EGRESS_CREDITS;
  egress_credits: 0..EGRESS_CREDITS;
  credit_return: boolean;                       -- registered at the egress
  last_grant: port_t;

-- ARITHMETIC

function seq_add(a: seq_t; b: 0..SEQ_COUNT): seq_t;
begin
  return (a + b) % SEQ_COUNT;
end;

function seq_diff(a: seq_t; b: seq_t): seq_t;
begin
  return (a - b + SEQ_COUNT) % SEQ_COUNT;
end;

function slot_of(s: seq_t): slot_t;
begin
  return s % WINDOW;
end;

function in_window(s: seq_t; base: seq_t): boolean;
begin
  return seq_diff(s, base) < WINDOW;
end;

procedure move(var target: seq_t; var source: seq_t);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  end;
end;

-- Sequences of a port are kept relative to its order pointer, so one
-- state stands for all sixteen rotations.
procedure normalize(p: port_t);
var a: seq_t;
var resident: array [slot_t] of boolean;
var bank: array [slot_t] of seq_t;
begin
  a := ports[p].order_next;
  if a = 0 then
    return;
  end;
  for i := 0 to QUEUE_DEPTH-1 do
    if !isundefined(ports[p].queue[i]) then
      ports[p].queue[i] := seq_diff(ports[p].queue[i], a);
    end;
    if !isundefined(ports[p].pending[i]) then
      ports[p].pending[i] := seq_diff(ports[p].pending[i], a);
    end;
  end;
  for i := 1 to ANNOUNCE_STAGES do
    if !isundefined(ports[p].announce[i]) then
      ports[p].announce[i] := seq_diff(ports[p].announce[i], a);
    end;
  end;
  for i := 1 to 3 do
    if !isundefined(ports[p].write_stage[i].seq) then
      ports[p].write_stage[i].seq := seq_diff(ports[p].write_stage[i].seq, a);
    end;
    if !isundefined(read_stage[i].port) then
      if read_stage[i].port = p then
        read_stage[i].seq := seq_diff(read_stage[i].seq, a);
      end;
    end;
  end;
  ports[p].next_expected := seq_diff(ports[p].next_expected, a);
  for k: slot_t do
    resident[k] := ports[p].resident[(k + a) % WINDOW];
    move(bank[k], ports[p].bank[(k + a) % WINDOW]);
    if !isundefined(bank[k]) then
      bank[k] := seq_diff(bank[k], a);
    end;
  end;
  ports[p].resident := resident;
  ports[p].bank := bank;
  ports[p].order_next := 0;
end;

-- ROW CLEAR

-- A resident flit is either still in the write stages or already in the
-- bank. Reads issued before the clear keep their flits.
procedure abandon(p: port_t; k: slot_t);
var found: boolean;
begin
  found := false;
  for i := 1 to 3 do
    if !isundefined(ports[p].write_stage[i].kind) then
      if ports[p].write_stage[i].kind = WRITE
         & ports[p].write_stage[i].live
         & slot_of(ports[p].write_stage[i].seq) = k then
        ports[p].write_stage[i].live := false;
        found := true;
      end;
    end;
  end;
  if !found then
    undefine ports[p].bank[k];
  end;
end;

procedure load_next_expected(p: port_t; value: seq_t);
begin
  for k: slot_t do
    if ports[p].resident[k] then
      abandon(p, k);
    end;
    ports[p].resident[k] := false;
  end;
  ports[p].next_expected := value;
end;

-- ARBITER

function eligible(p: port_t; other_ready: boolean): boolean;
begin
  if p = 1 then
    return other_ready & egress_credits > 0;
  end;
  return ports[p].enabled
       & ports[p].resident[slot_of(ports[p].next_expected)]
       & egress_credits > 0
       & !(ports[p].pending_count > 0 & ports[p].deferred);
end;

-- ONE CORE CYCLE

-- Inputs: a flit arriving at port 0 (as an offset from next expected, or
-- none), whether port 1 has its next flit resident, the egress consumer,
-- and one software action on port 0. Port 1 only competes for the egress.
ruleset arrive0: -2..WINDOW; other_ready: boolean; take: boolean;
        action: software_t do
rule "cycle"
  (arrive0 = -2 | (ports[0].enabled & ports[0].idle_cycles = ARRIVAL_GAP-1))
  & arrive0 != 3
  & (take -> egress_count > 0)
  & (action = LOAD_NEXT_EXPECTED -> !ports[0].enabled)
  & (action = SKIP -> ports[0].enabled)
==>
var grant: port_t;
var granted: boolean;
var issue: array [port_t] of boolean;
var outcome: array [port_t] of command_kind_t;
var s: seq_t;
var k: slot_t;
var p_read: port_t;
var arrival: seq_t;
var granted_seq: seq_t;
var pop: boolean;
begin
  -- arriving flits, placed around next expected
  arrival := seq_add(ports[0].next_expected, (arrive0 + SEQ_COUNT) % SEQ_COUNT);

  -- read grant, round robin
  granted := false;
  if eligible(0, other_ready) & eligible(1, other_ready) then
    grant := last_grant = 0 ? 1 : 0;
    granted := true;
  elsif eligible(0, other_ready) then
    grant := 0;
    granted := true;
  elsif eligible(1, other_ready) then
    grant := 1;
    granted := true;
  end;

  -- write or drop issue, deferred once behind a read of its own port
  for p: port_t do
    issue[p] := false;
    if p = 0 & ports[p].pending_count > 0 then
      if granted & grant = p then
        if ports[p].deferred then
          error "write deferred twice";
        end;
        ports[p].deferred := true;
      else
        issue[p] := true;
        s := ports[p].pending[0];
        if ports[p].enabled
           & in_window(s, ports[p].next_expected)
           & !ports[p].resident[slot_of(s)] then
          outcome[p] := WRITE;
        else
          outcome[p] := DROP;
        end;
      end;
    end;
  end;

  -- skip, refused while the slot is resident or being written
  if action = SKIP then
    s := ports[0].next_expected;
    if !ports[0].resident[slot_of(s)]
       & !(issue[0] & outcome[0] = WRITE
           & ports[0].pending[0] = s) then
      if s != ports[0].order_next then
        error "skip out of order";
      end;
      ports[0].next_expected := seq_add(s, 1);
      ports[0].order_next := seq_add(s, 1);
    end;
  end;

  -- scheduler tables
  if granted & grant = 1 then
    granted_seq := 0;
    egress_credits := egress_credits - 1;
    last_grant := grant;
  elsif granted then
    s := ports[grant].next_expected;
    granted_seq := s;
    if issue[grant] then
      error "read and write issued for one port in one cycle";
    end;
    if s != ports[grant].order_next then
      error "flit granted out of order";
    end;
    ports[grant].resident[slot_of(s)] := false;
    ports[grant].next_expected := seq_add(s, 1);
    ports[grant].order_next := seq_add(s, 1);
    egress_credits := egress_credits - 1;
    last_grant := grant;
  end;

  -- The load value lands every slot on a sequence that aliases an old one.
  if action = LOAD_NEXT_EXPECTED then
    s := seq_add(ports[0].next_expected, WINDOW);
    load_next_expected(0, s);
    ports[0].order_next := s;
  end;

  if action = TOGGLE_ENABLE then
    ports[0].enabled := !ports[0].enabled;
  end;

  -- BANK EDGE
  for p: port_t do
    if !isundefined(ports[p].write_stage[3].kind) then
      if !ports[p].pop_registered then
        error "queue not popped for a command at the bank";
      end;
      if ports[p].queue_count = 0 then
        error "command without a write queue entry";
      end;
      if ports[p].queue[0] != ports[p].write_stage[3].seq then
        error "write data is not the flit of the command";
      end;
      if ports[p].write_stage[3].kind = WRITE & ports[p].write_stage[3].live then
        k := slot_of(ports[p].write_stage[3].seq);
        if !isundefined(ports[p].bank[k]) then
          error "resident slot overwritten";
        end;
        ports[p].bank[k] := ports[p].queue[0];
      end;
    elsif ports[p].pop_registered then
      error "write queue popped without a command";
    end;
  end;

  if !isundefined(read_stage[3].port) & read_stage[3].port = 0 then
    p_read := read_stage[3].port;
    if !isundefined(ports[p_read].write_stage[3].kind) then
      if ports[p_read].write_stage[3].kind = WRITE then
        error "bank sees a read and a write in one cycle";
      end;
    end;
    k := slot_of(read_stage[3].seq);
    if isundefined(ports[p_read].bank[k]) then
      error "read of a slot that holds no flit";
    end;
    if ports[p_read].bank[k] != read_stage[3].seq then
      error "wrong flit delivered";
    end;
    undefine ports[p_read].bank[k];
  end;

  -- READ PATH AND EGRESS EDGE
  if read_data[7] then
    if egress_count = EGRESS_CREDITS then
      error "egress buffer overflow";
    end;
    egress_count := egress_count + 1;
  end;
  for i := 7 to 5 by -1 do
    read_data[i] := read_data[i-1];
  end;
  read_data[4] := !isundefined(read_stage[3].port);
  read_stage[3] := read_stage[2];
  read_stage[2] := read_stage[1];
  undefine read_stage[1];
  if granted then
    read_stage[1].port := grant;
    read_stage[1].seq := granted_seq;
  end;
  if credit_return then
    egress_credits := egress_credits + 1;
  end;
  credit_return := take;
  if take then
    egress_count := egress_count - 1;
  end;

  -- WRITE PATH AND QUEUE EDGE
  for p: port_t do
    pop := ports[p].pop_registered;
    ports[p].pop_registered := !isundefined(ports[p].write_stage[2].kind);
    ports[p].write_stage[3] := ports[p].write_stage[2];
    ports[p].write_stage[2] := ports[p].write_stage[1];
    undefine ports[p].write_stage[1];
    if issue[p] then
      ports[p].write_stage[1].kind := outcome[p];
      ports[p].write_stage[1].seq := ports[p].pending[0];
      ports[p].write_stage[1].live := true;
      if outcome[p] = WRITE then
        ports[p].resident[slot_of(ports[p].pending[0])] := true;
      end;
      for i := 0 to QUEUE_DEPTH-2 do
        move(ports[p].pending[i], ports[p].pending[i+1]);
      end;
      undefine ports[p].pending[QUEUE_DEPTH-1];
      ports[p].pending_count := ports[p].pending_count - 1;
      ports[p].deferred := false;
    end;

    if pop then
      for i := 0 to QUEUE_DEPTH-2 do
        move(ports[p].queue[i], ports[p].queue[i+1]);
      end;
      undefine ports[p].queue[QUEUE_DEPTH-1];
      ports[p].queue_count := ports[p].queue_count - 1;
    end;

    if !isundefined(ports[p].announce[ANNOUNCE_STAGES]) then
      if ports[p].pending_count = QUEUE_DEPTH then
        error "announcement table overflow";
      end;
      ports[p].pending[ports[p].pending_count] := ports[p].announce[ANNOUNCE_STAGES];
      ports[p].pending_count := ports[p].pending_count + 1;
    end;
    for i := ANNOUNCE_STAGES to 2 by -1 do
      move(ports[p].announce[i], ports[p].announce[i-1]);
    end;
    undefine ports[p].announce[1];

    if p = 0 & arrive0 != -2 then
      if ports[p].queue_count = QUEUE_DEPTH then
        error "write queue overflow";
      end;
      s := arrival;
      ports[p].queue[ports[p].queue_count] := s;
      ports[p].queue_count := ports[p].queue_count + 1;
      ports[p].announce[1] := s;
      ports[p].idle_cycles := 0;
    elsif ports[p].idle_cycles < ARRIVAL_GAP-1 then
      ports[p].idle_cycles := ports[p].idle_cycles + 1;
    end;

  end;
  normalize(0);
end;
end;

-- RESET

startstate "after enable"
begin
  undefine ports;
  undefine read_stage;
  for p: port_t do
    ports[p].enabled := true;
    ports[p].idle_cycles := ARRIVAL_GAP-1;
    ports[p].queue_count := 0;
    ports[p].pop_registered := false;
    ports[p].pending_count := 0;
    ports[p].deferred := false;
    ports[p].next_expected := 0;
    for k: slot_t do
      ports[p].resident[k] := false;
    end;
    ports[p].order_next := 0;
  end;
  for i := 4 to 7 do
    read_data[i] := false;
  end;
  egress_count := 0;
  egress_credits := EGRESS_CREDITS;
  credit_return := false;
  last_grant := 1;
end;

-- PROPERTIES

function reads_in_flight(): 0..7;
var n: 0..7;
begin
  n := 0;
  for i := 1 to 3 do
    if !isundefined(read_stage[i].port) then
      n := n + 1;
    end;
  end;
  for i := 4 to 7 do
    if read_data[i] then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "egress credits conserved"
  egress_credits + egress_count + reads_in_flight() + (credit_return ? 1 : 0) = EGRESS_CREDITS;

invariant "deferred only with a waiting announcement"
  forall p: port_t do
    ports[p].deferred -> ports[p].pending_count > 0
  end;

liveness "pipeline can drain"
  egress_count = 0
  & reads_in_flight() = 0
  & forall p: port_t do
      ports[p].queue_count = 0
      & forall k: slot_t do !ports[p].resident[k] end
    end;
