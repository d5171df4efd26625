-- Slot and scheduler messages of the memory bridge, two slots on two words.

const
  SLOTS: 2;
  LANES: 2;
  CMDS: 3;            -- commands per slot in one run
  SKID: 2;            -- skid FIFO depth per request channel
  PIPE: 2;            -- reads between issue and return
  RBUF: 2;            -- read buffer words per slot
  DROPS: 1;           -- link drops per slot
  SCRUBS: 1;
  FLIPS: 1;           -- double flips injected into the SRAM
  PLANTED_BUG: 0;     -- 1 write passes an overlapping read, 2 early flush ack, 3 read ignores hazard

type
  Slot: 0..SLOTS-1;
  Addr: scalarset(2);
  Lane: 0..LANES-1;
  Seq: 0..CMDS-1;
  Count: 0..CMDS;
  Writer: 0..SLOTS*CMDS;        -- 0 is the power-up contents
  Mask: array[Lane] of boolean;
  Word: array[Lane] of Writer;

  CmdState: enum { Unsent, Sent, Granted, Done, Dropped };

  Cmd: record
    write: boolean;
    addr: Addr;
    mask: Mask;
    state: CmdState;
  end;

  LinkState: enum { Up, Abort, Acked };

  Queue: record
    link: LinkState;
    accepted: Count;
    retired: Count;
    drops: 0..DROPS;
    wcredit: 0..SKID;
    rcredit: 0..SKID;
    cmd: array[Seq] of Cmd;
  end;

  Skid: record
    count: 0..SKID;
    item: array[0..SKID-1] of Seq;
  end;

  Merge: record
    has: boolean;
    seq: Seq;
  end;

  Entry: record
    valid: boolean;
    mask: Mask;
    data: Word;
    merged: array[Slot] of Merge;
  end;

  Read: record
    slot: Slot;
    seq: Seq;
    err: boolean;
  end;

var
  queue: array[Slot] of Queue;
  wskid: array[Slot] of Skid;
  rskid: array[Slot] of Skid;
  rf_ack: array[Slot] of boolean;
  entry: array[Addr] of Entry;    -- hazard table, at most one entry per word
  pipe: record count: 0..PIPE; item: array[0..PIPE-1] of Read; end;
  mem: array[Addr] of Word;
  bad: array[Addr] of boolean;
  ghost: array[Addr] of Word;     -- last write of every byte in the global order
  scrubs: 0..SCRUBS;
  flips: 0..FLIPS;

-- HELPERS

function writer(s: Slot; q: Seq): Writer;
begin
  return s * CMDS + q + 1;
end;

function full(m: Mask): boolean;
begin
  for l: Lane do
    if !m[l] then return false; end;
  end;
  return true;
end;

function active(s: Slot; q: Seq): boolean;
begin
  return q >= queue[s].retired & q < queue[s].accepted;
end;

-- true once a command is in the global order or can no longer enter it
function resolved(s: Slot; q: Seq): boolean;
begin
  if !active(s, q) then return true; end;
  return queue[s].cmd[q].state != Unsent & queue[s].cmd[q].state != Sent;
end;

procedure open_entry(a: Addr);
begin
  entry[a].valid := true;
  for l: Lane do
    entry[a].mask[l] := false;
    entry[a].data[l] := 0;
  end;
  for t: Slot do
    entry[a].merged[t].has := false;
    undefine entry[a].merged[t].seq;
  end;
end;

function reads_held(s: Slot): 0..CMDS;
var n: 0..CMDS;
begin
  n := 0;
  for q: Seq do
    if active(s, q) & !queue[s].cmd[q].write &
       (queue[s].cmd[q].state = Sent | queue[s].cmd[q].state = Granted |
        queue[s].cmd[q].state = Done) then
      n := n + 1;
    end;
  end;
  return n;
end;

function reads_in_pipe(s: Slot): boolean;
begin
  for i: 0..PIPE-1 do
    if i < pipe.count & pipe.item[i].slot = s then return true; end;
  end;
  return false;
end;

-- oldest active command of one kind in one state, CMDS when none
function oldest(s: Slot; write: boolean; st: CmdState): Count;
begin
  for q: Seq do
    if active(s, q) & queue[s].cmd[q].write = write & queue[s].cmd[q].state = st then
      return q;
    end;
  end;
  return CMDS;
end;

-- ordering queue tracker: may command q go to the scheduler now
function tracker_allows(s: Slot; q: Seq): boolean;
begin
  for p: Seq do
    if p < q & active(s, p) & queue[s].cmd[p].addr = queue[s].cmd[q].addr &
       queue[s].cmd[p].write != queue[s].cmd[q].write & !resolved(s, p) then
      if !(PLANTED_BUG = 1 & queue[s].cmd[q].write) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- per-slot order rules, checked when the scheduler puts q in the global order
procedure check_order(s: Slot; q: Seq);
begin
  for p: Seq do
    if p < q & active(s, p) & !resolved(s, p) then
      if queue[s].cmd[p].write = queue[s].cmd[q].write then
        error "order: a command passed an earlier command of its own channel";
      end;
      if queue[s].cmd[p].addr = queue[s].cmd[q].addr then
        if queue[s].cmd[q].write then
          error "order: a write passed an earlier overlapping read of its slot";
        else
          error "order: a read passed an earlier overlapping write of its slot";
        end;
      end;
    end;
  end;
end;

procedure push(var k: Skid; q: Seq);
begin
  k.item[k.count] := q;
  k.count := k.count + 1;
end;

procedure pop(var k: Skid);
begin
  for i: 0..SKID-2 do
    if i + 1 < k.count then
      k.item[i] := k.item[i + 1];
    else
      undefine k.item[i];
    end;
  end;
  undefine k.item[SKID-1];
  k.count := k.count - 1;
end;

-- MESSAGES INTO THE QUEUE

procedure write_credit(s: Slot);
begin
  if queue[s].wcredit = SKID then error "unexpected write credit"; end;
  queue[s].wcredit := queue[s].wcredit + 1;
end;

procedure read_credit(s: Slot);
begin
  if queue[s].rcredit = SKID then error "unexpected read credit"; end;
  queue[s].rcredit := queue[s].rcredit + 1;
end;

procedure write_done(s: Slot; q: Seq; err: boolean);
begin
  if !active(s, q) | !queue[s].cmd[q].write | queue[s].cmd[q].state != Granted then
    error "unexpected write completion";
  end;
  queue[s].cmd[q].state := Done;
end;

procedure read_return(r: Read);
var s: Slot;
begin
  s := r.slot;
  if queue[s].link = Acked then error "read data after the flush acknowledge"; end;
  if !active(s, r.seq) | queue[s].cmd[r.seq].write | queue[s].cmd[r.seq].state != Granted then
    error "unexpected read data";
  end;
  if oldest(s, false, Granted) != r.seq then error "read data out of issue order"; end;

  if queue[s].link = Abort then
    queue[s].cmd[r.seq].state := Dropped;
  else
    queue[s].cmd[r.seq].state := Done;
  end;
end;

-- START

startstate
begin
  for s: Slot do
    queue[s].link := Up;
    queue[s].accepted := 0;
    queue[s].retired := 0;
    queue[s].drops := 0;
    queue[s].wcredit := SKID;
    queue[s].rcredit := SKID;
    undefine queue[s].cmd;
    wskid[s].count := 0;
    undefine wskid[s].item;
    rskid[s].count := 0;
    undefine rskid[s].item;
    rf_ack[s] := false;
  end;
  for a: Addr do
    undefine entry[a];
    entry[a].valid := false;
  end;
  pipe.count := 0;
  undefine pipe.item;
  for a: Addr do
    for l: Lane do
      mem[a][l] := 0;
      ghost[a][l] := 0;
    end;
    bad[a] := false;
  end;
  scrubs := 0;
  flips := 0;
end;

-- PORT AND ORDERING QUEUE

ruleset s: Slot do

  -- Masks are lane 0 alone or the full word. Lane 1 alone behaves like lane 0.
  ruleset write: boolean; a: Addr; m: 1..3 do
    rule "packet accepted"
      queue[s].link = Up & queue[s].accepted < CMDS & m != 2 & (write | m = 3)
    ==>
    var q: Seq;
    begin
      q := queue[s].accepted;
      queue[s].cmd[q].write := write;
      queue[s].cmd[q].addr := a;
      for l: Lane do
        queue[s].cmd[q].mask[l] := ((m >> l) & 1) = 1;
      end;
      queue[s].cmd[q].state := Unsent;
      queue[s].accepted := q + 1;
    end;
  end;

  -- A packet not yet accepted is lost with the link. Unsent reads are dropped
  -- and accepted writes stay.
  rule "link drops"
    queue[s].link = Up & queue[s].drops < DROPS
  ==>
  begin
    for q: Seq do
      if active(s, q) & !queue[s].cmd[q].write & queue[s].cmd[q].state = Unsent then
        queue[s].cmd[q].state := Dropped;
      end;
    end;
    queue[s].drops := queue[s].drops + 1;
    queue[s].link := Abort;
  end;

  rule "write request"
    oldest(s, true, Unsent) < CMDS & queue[s].wcredit > 0 &
    tracker_allows(s, oldest(s, true, Unsent))
  ==>
  var q: Seq;
  begin
    q := oldest(s, true, Unsent);
    queue[s].cmd[q].state := Sent;
    queue[s].wcredit := queue[s].wcredit - 1;
    push(wskid[s], q);
  end;

  rule "read request"
    queue[s].link = Up & oldest(s, false, Unsent) < CMDS & queue[s].rcredit > 0 &
    reads_held(s) < RBUF & tracker_allows(s, oldest(s, false, Unsent))
  ==>
  var q: Seq;
  begin
    q := oldest(s, false, Unsent);
    queue[s].cmd[q].state := Sent;
    queue[s].rcredit := queue[s].rcredit - 1;
    push(rskid[s], q);
  end;

  rule "flush acknowledged"
    queue[s].link = Abort & rf_ack[s]
  ==>
  begin
    if queue[s].rcredit != SKID then error "flush ended with read credits missing"; end;
    for q: Seq do
      if active(s, q) & !queue[s].cmd[q].write &
         (queue[s].cmd[q].state = Sent | queue[s].cmd[q].state = Granted) then
        error "flush ended with a read still outstanding";
      end;
    end;
    queue[s].link := Acked;
  end;

  rule "link restarts"
    queue[s].link = Acked & !rf_ack[s]
  ==>
  begin
    queue[s].link := Up;
  end;

  -- Replies leave in command order. A lost link loses its replies, not its writes.
  rule "reply"
    queue[s].retired < queue[s].accepted &
    (queue[s].cmd[queue[s].retired].state = Done | queue[s].cmd[queue[s].retired].state = Dropped)
  ==>
  begin
    undefine queue[s].cmd[queue[s].retired];
    queue[s].retired := queue[s].retired + 1;
  end;

end;

-- SCHEDULER

ruleset s: Slot do

  rule "write granted"
    wskid[s].count > 0 &
    !(entry[queue[s].cmd[wskid[s].item[0]].addr].valid &
      entry[queue[s].cmd[wskid[s].item[0]].addr].merged[s].has)
  ==>
  var q: Seq; a: Addr;
  begin
    q := wskid[s].item[0];
    a := queue[s].cmd[q].addr;
    check_order(s, q);

    if !entry[a].valid then open_entry(a); end;
    for l: Lane do
      if queue[s].cmd[q].mask[l] then
        entry[a].mask[l] := true;
        entry[a].data[l] := writer(s, q);
        ghost[a][l] := writer(s, q);
      end;
    end;
    entry[a].merged[s].has := true;
    entry[a].merged[s].seq := q;

    queue[s].cmd[q].state := Granted;
    pop(wskid[s]);
    write_credit(s);
  end;

  rule "read granted"
    rskid[s].count > 0 & queue[s].link != Abort & pipe.count < PIPE &
    (PLANTED_BUG = 3 | !entry[queue[s].cmd[rskid[s].item[0]].addr].valid)
  ==>
  var q: Seq; a: Addr;
  begin
    q := rskid[s].item[0];
    a := queue[s].cmd[q].addr;
    check_order(s, q);

    if !bad[a] & mem[a] != ghost[a] then
      error "data: a read does not see the last write in the global order";
    end;
    pipe.item[pipe.count].slot := s;
    pipe.item[pipe.count].seq := q;
    pipe.item[pipe.count].err := bad[a];
    pipe.count := pipe.count + 1;

    queue[s].cmd[q].state := Granted;
    pop(rskid[s]);
    read_credit(s);
  end;

  rule "flush drops a read"
    queue[s].link = Abort & rskid[s].count > 0
  ==>
  begin
    queue[s].cmd[rskid[s].item[0]].state := Dropped;
    pop(rskid[s]);
    read_credit(s);
  end;

  rule "flush done"
    queue[s].link = Abort & !rf_ack[s] & rskid[s].count = 0 &
    (PLANTED_BUG = 2 | !reads_in_pipe(s))
  ==>
  begin
    rf_ack[s] := true;
  end;

  rule "flush released"
    queue[s].link = Acked & rf_ack[s]
  ==>
  begin
    rf_ack[s] := false;
  end;

end;

rule "read returns"
  pipe.count > 0
==>
var r: Read;
begin
  r := pipe.item[0];
  for i: 0..PIPE-2 do
    if i + 1 < pipe.count then
      pipe.item[i] := pipe.item[i + 1];
    else
      undefine pipe.item[i];
    end;
  end;
  undefine pipe.item[PIPE-1];
  pipe.count := pipe.count - 1;
  read_return(r);
end;

ruleset a: Addr do
  rule "scrub issued"
    scrubs < SCRUBS & !entry[a].valid
  ==>
  begin
    open_entry(a);
    scrubs := scrubs + 1;
  end;

  rule "double flip"
    flips < FLIPS & !entry[a].valid & !bad[a]
  ==>
  begin
    bad[a] := true;
    flips := flips + 1;
  end;
end;

-- An entry closes to merges when its read word reaches RD. DEC, MRG, ENC and the
-- write-back follow in one step, since every access to the word stalls meanwhile.
ruleset a: Addr do
  rule "entry retires"
    entry[a].valid
  ==>
  var failed: boolean;
  begin
    failed := bad[a] & !full(entry[a].mask);
    for t: Slot do
      if entry[a].merged[t].has then
        write_done(t, entry[a].merged[t].seq, failed);
      end;
    end;

    if !failed then
      for l: Lane do
        if entry[a].mask[l] then mem[a][l] := entry[a].data[l]; end;
      end;
      if full(entry[a].mask) then bad[a] := false; end;
      if !bad[a] & mem[a] != ghost[a] then
        error "data: write-back differs from the global order";
      end;
    end;
    undefine entry[a];
    entry[a].valid := false;
  end;
end;

-- Every command retired, every table empty.
rule "run complete"
  forall s: Slot do
    queue[s].retired = CMDS & queue[s].link = Up & wskid[s].count = 0 & rskid[s].count = 0
  end &
  forall a: Addr do !entry[a].valid end &
  pipe.count = 0
==>
begin
end;

-- PROPERTIES

invariant "ownership: a merged write belongs to its entry's word"
  forall a: Addr do forall t: Slot do
    !entry[a].valid | !entry[a].merged[t].has |
    (active(t, entry[a].merged[t].seq) &
     queue[t].cmd[entry[a].merged[t].seq].write &
     queue[t].cmd[entry[a].merged[t].seq].addr = a &
     queue[t].cmd[entry[a].merged[t].seq].state = Granted)
  end end;

invariant "ownership: a granted write is held by its word's entry until it completes"
  forall s: Slot do forall q: Seq do
    !active(s, q) | !queue[s].cmd[q].write | queue[s].cmd[q].state != Granted |
    (entry[queue[s].cmd[q].addr].valid &
     entry[queue[s].cmd[q].addr].merged[s].has &
     entry[queue[s].cmd[q].addr].merged[s].seq = q)
  end end;

invariant "credits: every write credit is held or in the skid FIFO"
  forall s: Slot do queue[s].wcredit + wskid[s].count = SKID end;

invariant "credits: every read credit is held or in the skid FIFO"
  forall s: Slot do queue[s].rcredit + rskid[s].count = SKID end;

invariant "flush: acknowledge only against a request"
  forall s: Slot do !rf_ack[s] | queue[s].link != Up end;
