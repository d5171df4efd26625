-- Cycle model of the swb_sched pipeline: ARB, POP, SEL, ISS, read return,
-- merge, write-back calendar and retirement, with the hazard table.
--
-- Left out of the model (each is argued or tested elsewhere):
--   * slots 2-7, the mailbox requester and the power-up initialisation
--     writes, which follow the rules of a slot write stream or a full write
--   * the read flush, quiesce, and the register stages between queue and
--     scheduler (credits return in the cycle of the pop)
--   * the valid/ready handshake of scrubber and fix queue, reduced to a
--     request that the grant takes away
--   * check bits, syndromes and the encoder, reduced here to a clean,
--     corrected or uncorrectable flag per word
--   * more than one injected error, and more than one scrub request
--   * the ordering queue's 64-byte overlap granule, reduced to one word
--   * round-robin fairness beyond deadlock freedom, and the alternation of
--     the fix queue with the mailbox in their shared round position
--   * the remap policy, reduced to copy requests of any word at any time,
--     a waiting queue of one copy, table loads, the core reset, and fixes
--     that arrive while the fix port presents a copy, which are dropped
-- Sizes: two slots, two words of two lanes, latency 4, two skid entries and
-- two spares, run with three requests and no flip, with two and a flip, and
-- with copies.

const
  BUG:      0;          -- planted fault for the negative runs, 0 is none
  SLOTS:    2;
  WORDS:    2;
  LANES:    2;
  OPS:      3;          -- slot requests over one run, all slots together
  FLIPS:    1;          -- injected errors over one run, 0 or 1
  COPIES:   0;          -- copy requests over one run
  RESERVE:  0;          -- slot requests to spare 0 by its own address, 0 or 1
  SPARES:   2;
  PHYS:     WORDS + SPARES;     -- spare j is physical word WORDS + j
  DEPTH:    2;          -- skid FIFO depth
  LAT:      4;          -- acc_valid to rd_valid
  K:        LAT + 3;    -- read to write-back distance (MRG, ENC, acc register)
  RET:      1;          -- entry is held this many cycles after its last access
  WVIS:     3;          -- a write is seen by reads issued this many cycles later
  NENT:     3;
  WMAX:     OPS;
  NREQ:     2 * SLOTS + 2;
  SCRUB:    2 * SLOTS;
  FIX:      2 * SLOTS + 1;

type
  slot_t:   0..SLOTS-1;
  word_t:   0..WORDS-1;
  addr_t:   0..PHYS-1;          -- logical word, the reserve from WORDS up
  phys_t:   0..PHYS-1;
  spare_t:  0..SPARES-1;
  lane_t:   0..LANES-1;
  wid_t:    0..WMAX;            -- byte value: id of the write that made it, 0 initial
  ent_t:    0..NENT-1;
  req_t:    0..NREQ-1;
  age_t:    0..K+RET+1;         -- 0 in SEL, n+1 at access stage n
  cal_t:    0..K;
  fill_t:   0..DEPTH;
  pos_t:    0..DEPTH-1;
  rage_t:   0..LAT+1;
  vis_t:    0..WVIS-1;
  mask_t:   array [lane_t] of boolean;
  bytes_t:  array [lane_t] of wid_t;
  status_t: enum { CLEAN, CORRECTED, UNCORRECTABLE };
  kind_t:   enum { RMW, FULL };
  sel_t:    enum { SEL_NONE, SEL_MERGE, SEL_ALLOC, SEL_READ };
  state_t:  enum { FREE, IN_USE, RETIRED };

  remap_t: record
    state: state_t;
    addr:  word_t;
  end;

  -- the grant of the previous cycle, popped at the end of POP
  pop_t: record
    valid:   boolean;
    req:     req_t;
    merging: boolean;                  -- merge decided in JUDGE or ARB
    ent:     ent_t;
  end;

  -- what the grant in SEL allocates if POP neither killed nor merged it
  nominal_t: record
    alloc: boolean;
    rmw:   boolean;
    addr:  addr_t;
  end;

  wreq_t: record
    addr: addr_t;
    mask: mask_t;
    wid:  wid_t;
  end;

  rreq_t: record
    addr: addr_t;
  end;

  entry_t: record
    valid:  boolean;
    kind:   kind_t;
    owner:  req_t;
    addr:   addr_t;
    age:    age_t;
    mask:   mask_t;
    data:   bytes_t;
    member: array [slot_t] of boolean;   -- slots with a word merged in
    rdata:  bytes_t;                     -- word as read at ISS
    status: status_t;
    wdata:  bytes_t;                     -- merged word, frozen at DEC
    wb:     boolean;
    refused: boolean;                    -- reserve address, set in SEL
    phys:   phys_t;                      -- lookup in SEL
    copy:   boolean;
    spare:  spare_t;                     -- copy target, taken in SEL
    rvalid: boolean;                     -- copy retires the old spare
    retire: spare_t;
    mark:   boolean;                     -- write-back marked uncorrectable
  end;

  -- the grant of the previous cycle, whose bytes land at the end of SEL
  selrec_t: record
    kind:  sel_t;
    ent:   ent_t;
    slot:  slot_t;
    mask:  mask_t;
    data:  bytes_t;
  end;

  rpipe_t: record
    valid:     boolean;
    addr:      addr_t;
    refused:   boolean;
    phys:      phys_t;
    corrected: boolean;
    expect:    bytes_t;
    experr:    boolean;
  end;

  pend_t: record
    valid: boolean;
    addr:  phys_t;
    data:  bytes_t;
    ue:    boolean;
  end;

var
  -- queue side
  wfifo:    array [slot_t] of array [pos_t] of wreq_t;
  wfill:    array [slot_t] of fill_t;
  rfifo:    array [slot_t] of array [pos_t] of rreq_t;
  rfill:    array [slot_t] of fill_t;
  used:     0..OPS;
  next_wid: wid_t;
  open:     0..WMAX;                    -- writes pushed and not yet completed

  scrub_valid: boolean;
  scrub_addr:  word_t;
  scrubs:      0..1;
  fix_valid:   boolean;
  fix_addr:    addr_t;
  fix_copy:    boolean;               -- the fix port presents a copy
  copy_wait:   boolean;               -- a copy waits behind the fix port
  copy_addr:   word_t;
  copy_active: boolean;               -- copy popped and not yet committed
  copies:      0..COPIES;
  reserved:    0..1;

  -- remap table
  rtab:     array [spare_t] of remap_t;

  -- scheduler registers
  cmp_q:    array [req_t] of array [ent_t] of boolean;  -- head against table, last cycle
  cmp_v:    array [req_t] of boolean;   -- head present last cycle
  elig_q:   array [req_t] of boolean;   -- eligibility worked out a cycle ahead
  gnt_q:    array [req_t] of boolean;   -- grant of the previous cycle, killed or not
  gnt_qq:   array [req_t] of boolean;   -- grant of two cycles back
  pop:      pop_t;
  nominal:  nominal_t;
  seen_q:   array [req_t] of boolean;   -- head present in the previous cycle
  held:     0..2;                       -- cycles a settled head waited on nothing
  mrg_q:    array [req_t] of boolean;
  mrg_ent:  array [req_t] of ent_t;
  sel_alloc: boolean;                   -- entry allocated by the previous grant
  sel_ent:  ent_t;
  sel:      selrec_t;
  table:    array [ent_t] of entry_t;
  cal:      array [cal_t] of boolean;   -- cal[i]: write-back in ISS i+1 cycles ahead
  iss_wb:   boolean;                    -- write-back slot in ISS this cycle
  iss_write: boolean;                   -- ISS carried a write in the previous cycle
  rpipe:    array [rage_t] of rpipe_t;  -- 0 in SEL, 1 in ISS, LAT+1 returning
  last:     req_t;
  skip:     0..2;                       -- passes the fix queue still sits out
  wrap_q:   boolean;                    -- last cycle's grant began a pass

  -- memory and reference
  sram:     array [phys_t] of bytes_t;
  sram_ce:  array [phys_t] of boolean;
  sram_ue:  array [phys_t] of boolean;
  pend:     array [vis_t] of pend_t;
  injects:  0..1;
  ref:      array [word_t] of bytes_t;
  ref_ue:   array [word_t] of boolean;
  home:     array [word_t] of phys_t;   -- word of the last write issued for each word

-- HELPERS

function full_mask(m: mask_t): boolean;
begin
  for l: lane_t do
    if !m[l] then return false; endif;
  endfor;
  return true;
end;

function any_mask(m: mask_t): boolean;
begin
  for l: lane_t do
    if m[l] then return true; endif;
  endfor;
  return false;
end;

function head_valid(r: req_t): boolean;
begin
  if r < SLOTS then return wfill[r] > 0;
  elsif r < 2 * SLOTS then return rfill[r - SLOTS] > 0;
  elsif r = SCRUB then return scrub_valid;
  else return fix_valid;
  endif;
end;

function head_addr(r: req_t): addr_t;
begin
  if r < SLOTS then return wfifo[r][0].addr;
  elsif r < 2 * SLOTS then return rfifo[r - SLOTS][0].addr;
  elsif r = SCRUB then return scrub_addr;
  else return fix_addr;
  endif;
end;

function is_write(r: req_t): boolean;
begin
  return r < SLOTS;
end;

function free_entry(): ent_t;
begin
  for e: ent_t do
    if !table[e].valid then return e; endif;
  endfor;
  error "hazard table full";
  return 0;
end;

procedure sram_write(a: phys_t; d: bytes_t; ue: boolean);
begin
  -- lands WVIS cycles after the access, pend[WVIS-1] is the newest
  if pend[WVIS-1].valid then error "two SRAM writes in one cycle"; endif;
  pend[WVIS-1].valid := true;
  pend[WVIS-1].addr := a;
  pend[WVIS-1].data := d;
  pend[WVIS-1].ue := ue;
end;

-- REMAP TABLE

function hit(a: addr_t): boolean;
begin
  for j: spare_t do
    if rtab[j].state = IN_USE then
      if rtab[j].addr = a then return true; endif;
    endif;
  endfor;
  return false;
end;

function lookup(a: addr_t): phys_t;
var
  p: phys_t;
  found: boolean;
begin
  p := a;
  found := false;
  for j: spare_t do
    if rtab[j].state = IN_USE then
      if rtab[j].addr = a then
        if found then error "an access hits two entries"; endif;
        found := true;
        p := WORDS + j;
      endif;
    endif;
  endfor;
  return p;
end;

function free_spares(): 0..SPARES;
var
  n: 0..SPARES;
begin
  n := 0;
  for j: spare_t do
    if rtab[j].state = FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function lowest_free(): spare_t;
begin
  for j: spare_t do
    if rtab[j].state = FREE then return j; endif;
  endfor;
  error "copy with no free spare";
  return 0;
end;

-- the spare that a copy takes is free in the table until the commit, so the
-- copy in flight counts against the free spares like one that waits
function spares_left(): boolean;
var
  taken: 0..2;
begin
  taken := 0;
  if copy_active then taken := taken + 1; endif;
  if fix_valid & fix_copy then taken := taken + 1; endif;
  return free_spares() > taken;
end;

procedure take_spare(var e: entry_t);
begin
  e.spare := lowest_free();
  e.rvalid := hit(e.addr);
  if e.rvalid then
    e.retire := lookup(e.addr) - WORDS;
  else
    undefine e.retire;
  endif;
end;

procedure commit(var e: entry_t);
begin
  rtab[e.spare].state := IN_USE;
  rtab[e.spare].addr := e.addr;
  if e.rvalid & BUG != 17 & BUG != 20 then
    rtab[e.retire].state := RETIRED;
  endif;
end;

procedure complete(var e: entry_t);
begin
  for s: slot_t do
    if e.member[s] then
      if open = 0 then error "completion of a write never pushed"; endif;
      open := open - 1;
    endif;
  endfor;
  undefine e.member;
end;

-- ONE CLOCK CYCLE

procedure tick();
var
  eligible, merging, killed: array [req_t] of boolean;
  merge_into: array [req_t] of ent_t;
  sel_hit: boolean;
  grant: req_t;
  granted, kill, waiting: boolean;
  cand: req_t;
  q: req_t;
  s: slot_t;
  a: addr_t;
  p, target: phys_t;
  e: ent_t;
  accesses: 0..3;
  rd: rpipe_t;
  w: wreq_t;
  nsel: selrec_t;
  npop: pop_t;
  nnom: nominal_t;
  next_elig, next_mrg, next_cmp_v: array [req_t] of boolean;
  next_cmp: array [req_t] of array [ent_t] of boolean;
  next_ent: array [req_t] of ent_t;
  hit, mrg: boolean;
  take, pop_merge, pop_hit, stall: boolean;
  wrap, slots_waiting: boolean;
  next_skip: 0..2;
  reads, writes: 0..2;
  pop_ent: ent_t;
  fix_push: boolean;
  fix_push_addr: addr_t;
  copying: boolean;
begin
  -- ARB: eligibility from last cycle, the compare against the entry in SEL
  -- only kills or merges
  for r: req_t do
    eligible[r] := elig_q[r] & (BUG = 5 | !gnt_q[r]) & head_valid(r);
    merging[r] := mrg_q[r];
    killed[r] := false;
    merge_into[r] := 0;
    if mrg_q[r] then merge_into[r] := mrg_ent[r]; endif;
    if head_valid(r) then
      a := head_addr(r);
      sel_hit := sel_alloc & table[sel_ent].addr = a;
      if BUG = 1 then sel_hit := false; endif;
      if sel_hit then
        if is_write(r) & table[sel_ent].kind = RMW then
          merging[r] := true;
          merge_into[r] := sel_ent;
        else
          killed[r] := true;
        endif;
      endif;
    endif;
  endfor;

  granted := false;
  grant := 0;
  if eligible[SCRUB] then
    granted := true;
    grant := SCRUB;
  else
    cand := last;
    for i: 1..NREQ do
      cand := (cand + 1) % NREQ;
      if !granted & eligible[cand] then
        granted := true;
        grant := cand;
      endif;
    endfor;
  endif;
  kill := granted & killed[grant];

  -- A full write in POP holds every grant back for one cycle, so its ISS
  -- cycle is followed by one without a read. The grant is not counted.
  stall := false;
  if pop.valid & BUG != 9 then
    if pop.req < SLOTS & !pop.merging then
      stall := full_mask(wfifo[pop.req][0].mask);
    endif;
  endif;
  if stall then
    granted := false;
    kill := false;
  endif;

  -- POP: the grant of the previous cycle against what the grant in SEL
  -- would allocate. A grant that merges already ignores this compare.
  take := false;
  pop_merge := false;
  undefine pop_ent;
  if pop.valid then
    q := pop.req;
    if !head_valid(q) then error "granted head gone before its pop"; endif;
    take := true;
    pop_merge := pop.merging;
    if pop.merging then pop_ent := pop.ent; endif;
    pop_hit := !pop.merging & nominal.alloc & nominal.addr = head_addr(q);
    if BUG = 7 then pop_hit := false; endif;
    if pop_hit then
      if is_write(q) & nominal.rmw then
        if !sel_alloc then error "merge into an entry that was never allocated"; endif;
        pop_merge := true;
        pop_ent := sel_ent;
      else
        take := false;
      endif;
    endif;
  endif;

  -- deadlock: three cycles in a row with a waiting head, an empty table, an
  -- empty calendar and no grant (a new head needs two cycles to be judged)
  waiting := false;
  if !granted & !pop.valid & !(exists x: ent_t do table[x].valid endexists) &
     !(exists i: cal_t do cal[i] endexists) then
    for r: req_t do
      if head_valid(r) & !gnt_q[r] & !gnt_qq[r] & seen_q[r] then waiting := true; endif;
    endfor;
  endif;
  if waiting then
    if held = 2 then error "request held with nothing to wait for"; endif;
    held := held + 1;
  else
    held := 0;
  endif;

  -- ISS: the one access on the SRAM port this cycle
  accesses := 0;
  reads := 0;
  writes := 0;
  for x: ent_t do
    if table[x].valid & table[x].age = 1 then
      -- a refused access keeps its place and makes no access
      if table[x].refused then
        for l: lane_t do table[x].rdata[l] := 0; endfor;
        table[x].status := CLEAN;
      else
        accesses := accesses + 1;
        p := table[x].phys;
        if table[x].kind = FULL then writes := 1; else reads := 1; endif;
        table[x].rdata := sram[p];
        if sram_ue[p] then table[x].status := UNCORRECTABLE;
        elsif sram_ce[p] then table[x].status := CORRECTED;
        else table[x].status := CLEAN;
        endif;
        if table[x].kind = FULL then
          sram_write(p, table[x].data, false);
          if table[x].addr < WORDS then home[table[x].addr] := p; endif;
        endif;
      endif;
      if table[x].kind = FULL then
        complete(table[x]);
        undefine table[x].mask;
        undefine table[x].data;
        undefine table[x].rdata;
        undefine table[x].status;
        undefine table[x].phys;
      endif;
    endif;
    if table[x].valid & table[x].kind = RMW & table[x].age = K + 1 then
      if !iss_wb then error "write-back without a calendar slot"; endif;
      if table[x].wb then
        if table[x].copy then
          target := WORDS + table[x].spare;
        elsif BUG = 12 then
          target := table[x].addr;
        else
          target := table[x].phys;
        endif;
        if BUG = 13 then target := lookup(table[x].addr); endif;
        accesses := accesses + 1;
        writes := 1;
        sram_write(target, table[x].wdata, table[x].mark);
        if table[x].addr < WORDS then home[table[x].addr] := target; endif;
      endif;

      -- the commit takes effect with the write-back's ISS cycle, so the
      -- lookup in SEL of this cycle already sees it
      if table[x].copy then
        if BUG != 14 & BUG != 15 then commit(table[x]); endif;
        if !copy_active then error "commit of a copy that is not active"; endif;
        copy_active := false;
      endif;
      undefine table[x].wdata;
      undefine table[x].status;
      undefine table[x].phys;
      undefine table[x].spare;
      undefine table[x].rvalid;
      undefine table[x].retire;
      undefine table[x].mark;
    endif;
  endfor;

  -- a plain read is checked when it samples the SRAM, since nothing
  -- changes its data on the way back
  if rpipe[1].valid then
    if rpipe[1].refused then
      rpipe[1].corrected := false;
    else
      accesses := accesses + 1;
      reads := 1;
      if rpipe[1].addr >= WORDS then error "a read of the reserve returned data"; endif;
      p := rpipe[1].phys;
      if rpipe[1].experr then
        if !sram_ue[p] then error "uncorrectable word returned as good"; endif;
      else
        if sram_ue[p] then error "good word returned as uncorrectable"; endif;
        for l: lane_t do
          if sram[p][l] != rpipe[1].expect[l] then error "read data is not the last write before it"; endif;
        endfor;
      endif;
      rpipe[1].corrected := sram_ce[p] & !sram_ue[p];
    endif;
    undefine rpipe[1].expect;
    undefine rpipe[1].experr;
    undefine rpipe[1].phys;
  endif;
  if accesses > 1 then error "two accesses in one ISS cycle"; endif;
  if reads > 0 & iss_write then error "read in the cycle after a write"; endif;
  iss_write := writes > 0;

  -- DEC and MRG of entries
  for x: ent_t do
    if table[x].valid & table[x].kind = RMW & table[x].age = LAT + 1 then
      a := table[x].addr;
      if !table[x].refused & a < WORDS then
        if (table[x].status = UNCORRECTABLE) != ref_ue[a] then
          error "entry read a word other than the reference";
        endif;
      endif;
      for l: lane_t do
        if table[x].mask[l] then
          table[x].wdata[l] := table[x].data[l];
        else
          table[x].wdata[l] := table[x].rdata[l];
        endif;
      endfor;
      table[x].mark := false;
      if table[x].refused then
        table[x].wb := false;
      elsif table[x].status = UNCORRECTABLE then
        table[x].wb := full_mask(table[x].mask);
        if BUG = 3 then table[x].wb := false; endif;
        if full_mask(table[x].mask) & a < WORDS then ref_ue[a] := false; endif;
      else
        table[x].wb := any_mask(table[x].mask) | table[x].status = CORRECTED;
        if BUG = 4 & table[x].owner >= SCRUB then table[x].wb := table[x].status = CORRECTED; endif;
      endif;

      -- A copy always writes its spare. An uncorrectable word is written as
      -- read with the mark unless every byte is new.
      if table[x].copy & BUG != 16 then
        table[x].wb := true;
        if BUG = 21 then table[x].wdata := table[x].rdata; endif;
        if table[x].status = UNCORRECTABLE & !full_mask(table[x].mask) then
          table[x].wdata := table[x].rdata;
          table[x].mark := true;
        endif;
      endif;
      if table[x].copy & BUG = 15 then commit(table[x]); endif;
      complete(table[x]);
      undefine table[x].owner;
      undefine table[x].mask;
      undefine table[x].data;
      undefine table[x].rdata;
    endif;
  endfor;

  -- read return, a corrected word goes to the fix queue
  fix_push := false;
  fix_push_addr := 0;
  if rpipe[LAT+1].valid & rpipe[LAT+1].corrected then
    fix_push := true;
    fix_push_addr := rpipe[LAT+1].addr;
  endif;

  -- JUDGE: eligibility for the next cycle, from last cycle's compare against
  -- the table and this cycle's compare against the entry in SEL. A head whose
  -- requester was granted in either of the last two cycles has changed since
  -- its compare.
  for r: req_t do
    next_elig[r] := false;
    next_mrg[r] := false;
    undefine next_ent[r];
    if head_valid(r) & cmp_v[r] & (BUG = 5 | !gnt_q[r]) & (BUG = 8 | !gnt_qq[r]) &
       (r != FIX | skip = 0) then
      a := head_addr(r);
      hit := false;
      mrg := false;
      for x: ent_t do
        if table[x].valid & (cmp_q[r][x] | (BUG != 6 & sel_alloc & x = sel_ent & table[x].addr = a)) &
           !(BUG = 19 & r >= SLOTS & r < 2 * SLOTS & table[x].copy) then
          hit := true;
          if is_write(r) & table[x].kind = RMW &
             (table[x].age + 2 <= LAT - 1 | (BUG = 2 & table[x].age + 2 = LAT)) then
            mrg := !table[x].member[r];
            if mrg then next_ent[r] := x; endif;
          endif;
        endif;
      endfor;
      next_mrg[r] := mrg;
      -- every head, merges and full writes too, keeps off a write-back and
      -- the cycle after it, so no grant passes over a head that reads
      next_elig[r] := (mrg | !hit) & !cal[3] & (BUG = 10 | !cal[2]);
    endif;
  endfor;

  -- CMP: every head against the table of this cycle
  for r: req_t do
    next_cmp_v[r] := head_valid(r);
    for x: ent_t do
      next_cmp[r][x] := head_valid(r) & table[x].valid & table[x].addr = head_addr(r);
    endfor;
  endfor;

  -- SEL: one lookup for the grant popped last cycle, kept with its entry
  -- or its read, and the reserve guard
  for x: ent_t do
    if table[x].valid & table[x].age = 0 then
      a := table[x].addr;
      if a >= WORDS & BUG != 18 then
        table[x].refused := true;
      else
        table[x].phys := lookup(a);
        if table[x].copy & BUG != 14 then take_spare(table[x]); endif;
      endif;
    endif;
  endfor;
  if rpipe[0].valid then
    if rpipe[0].addr >= WORDS & BUG != 18 then
      rpipe[0].refused := true;
    else
      rpipe[0].phys := lookup(rpipe[0].addr);
      if BUG = 22 then rpipe[0].phys := rpipe[0].addr; endif;
    endif;
  endif;

  -- SEL: bytes and members of the grant popped last cycle land
  if sel.kind = SEL_MERGE | sel.kind = SEL_ALLOC then
    e := sel.ent;
    for l: lane_t do
      if sel.mask[l] then
        table[e].mask[l] := true;
        table[e].data[l] := sel.data[l];
      endif;
    endfor;
    if sel.kind = SEL_MERGE then table[e].member[sel.slot] := true; endif;
  endif;

  -- end of POP: merge, new entry or plain read, and the skid FIFO pop
  undefine nsel;
  nsel.kind := SEL_NONE;
  undefine rd;
  rd.valid := false;
  undefine nnom;
  nnom.alloc := false;
  if pop.valid then
    q := pop.req;
    nnom.alloc := !pop.merging & (q < SLOTS | q >= 2 * SLOTS);
    if nnom.alloc then
      nnom.addr := head_addr(q);
      nnom.rmw := q >= 2 * SLOTS | !full_mask(wfifo[q][0].mask);
    endif;
  endif;
  sel_alloc := false;
  undefine sel_ent;
  if take then
    if q < SLOTS then
      s := q;
      w := wfifo[s][0];
      for j: 0..DEPTH-2 do wfifo[s][j] := wfifo[s][j+1]; endfor;
      undefine wfifo[s][DEPTH-1];
      wfill[s] := wfill[s] - 1;
      if w.addr < WORDS then
        for l: lane_t do
          if w.mask[l] then ref[w.addr][l] := w.wid; endif;
        endfor;
      endif;
      nsel.slot := s;
      nsel.mask := w.mask;
      for l: lane_t do
        if w.mask[l] then nsel.data[l] := w.wid; else nsel.data[l] := 0; endif;
      endfor;
      if pop_merge then
        e := pop_ent;
        if !table[e].valid | table[e].addr != w.addr then error "merge into a wrong entry"; endif;
        nsel.kind := SEL_MERGE;
        nsel.ent := e;
      else
        e := free_entry();
        undefine table[e];
        table[e].valid := true;
        table[e].owner := q;
        table[e].addr := w.addr;
        table[e].age := 0;
        for l: lane_t do table[e].mask[l] := false; table[e].data[l] := 0; endfor;
        for t: slot_t do table[e].member[t] := false; endfor;
        table[e].member[s] := true;
        table[e].wb := false;
        table[e].refused := false;
        table[e].copy := false;
        if full_mask(w.mask) then
          table[e].kind := FULL;
          if w.addr < WORDS then ref_ue[w.addr] := false; endif;
        else
          table[e].kind := RMW;
        endif;
        nsel.kind := SEL_ALLOC;
        nsel.ent := e;
        sel_alloc := true;
        sel_ent := e;
      endif;
    elsif q < 2 * SLOTS then
      s := q - SLOTS;
      a := rfifo[s][0].addr;
      for j: 0..DEPTH-2 do rfifo[s][j] := rfifo[s][j+1]; endfor;
      undefine rfifo[s][DEPTH-1];
      rfill[s] := rfill[s] - 1;
      rd.valid := true;
      rd.addr := a;
      rd.refused := false;
      if a < WORDS then
        rd.expect := ref[a];
        rd.experr := ref_ue[a];
      endif;
    else
      copying := false;
      if q = SCRUB then
        a := scrub_addr;
        scrub_valid := false;
      else
        a := fix_addr;
        fix_valid := false;
        copying := fix_copy;
        fix_copy := false;
      endif;
      e := free_entry();
      undefine table[e];
      table[e].valid := true;
      table[e].owner := q;
      table[e].kind := RMW;
      table[e].addr := a;
      table[e].age := 0;
      for l: lane_t do table[e].mask[l] := false; table[e].data[l] := 0; endfor;
      for t: slot_t do table[e].member[t] := false; endfor;
      table[e].wb := false;
      table[e].refused := false;
      table[e].copy := copying;
      if copying then
        if copy_active then error "copy granted while a copy is active"; endif;
        copy_active := true;
        if BUG = 14 then
          take_spare(table[e]);
          commit(table[e]);
        endif;
      endif;
      sel_alloc := true;
      sel_ent := e;
    endif;
  endif;
  sel := nsel;
  nominal := nnom;

  -- end of ARB: the grant goes to POP
  undefine npop;
  npop.valid := granted & !kill;
  if npop.valid then
    npop.req := grant;
    npop.merging := merging[grant];
    if merging[grant] then npop.ent := merge_into[grant]; endif;
  endif;
  pop := npop;

  -- The fix port offers a waiting copy ahead of its fixes, but only while
  -- it presents no head, since the compare of a presented head must hold.
  -- A fix that arrives meanwhile is dropped.
  if !fix_valid & copy_wait & !copy_active then
    fix_valid := true;
    fix_addr := copy_addr;
    fix_copy := true;
    copy_wait := false;
    undefine copy_addr;
  elsif fix_push & !fix_valid then
    fix_valid := true;
    fix_addr := fix_push_addr;
  endif;

  -- advance entries, retire after the last access
  for x: ent_t do
    if table[x].valid & !(sel_alloc & x = sel_ent) then
      if (table[x].kind = FULL & table[x].age = 1 + RET) |
         (table[x].kind = RMW & table[x].age = K + 1 + RET) then
        undefine table[x];
        table[x].valid := false;
      else
        table[x].age := table[x].age + 1;
      endif;
    endif;
  endfor;

  -- calendar: shift, and reserve the write-back of a new read-modify-write
  iss_wb := cal[0];
  for i: 0..K-1 do cal[i] := cal[i+1]; endfor;
  cal[K] := sel_alloc & table[sel_ent].kind = RMW;

  -- read return pipe
  for i: 0..LAT do rpipe[LAT+1-i] := rpipe[LAT-i]; endfor;
  rpipe[0] := rd;

  -- SRAM writes land
  if pend[0].valid then
    sram[pend[0].addr] := pend[0].data;
    sram_ce[pend[0].addr] := false;
    sram_ue[pend[0].addr] := pend[0].ue;
  endif;
  for i: 0..WVIS-2 do pend[i] := pend[i+1]; endfor;
  undefine pend[WVIS-1];
  pend[WVIS-1].valid := false;

  -- The fix queue sits out the pass after its grant. A pass begins with a
  -- grant at or below the last one, and the skip ends early when no slot
  -- head waits, since no pass may come then.
  wrap := granted & grant != SCRUB & grant <= last;
  slots_waiting := exists r: req_t do r < 2 * SLOTS & next_cmp_v[r] endexists;
  next_skip := skip;
  if gnt_q[FIX] then
    next_skip := 2;
  elsif !slots_waiting & BUG != 11 then
    next_skip := 0;
  elsif wrap_q & skip > 0 then
    next_skip := skip - 1;
  endif;
  skip := next_skip;
  wrap_q := wrap & next_skip > 0;

  -- registers for the next cycle
  for r: req_t do
    elig_q[r] := next_elig[r];
    cmp_v[r] := next_cmp_v[r];
    cmp_q[r] := next_cmp[r];
    mrg_q[r] := next_mrg[r];
    if next_mrg[r] then mrg_ent[r] := next_ent[r]; else undefine mrg_ent[r]; endif;
    gnt_qq[r] := gnt_q[r];
    gnt_q[r] := granted & grant = r;
    seen_q[r] := head_valid(r);
  endfor;
  if granted & grant != SCRUB then last := grant; endif;
end;

function quiet(): boolean;
begin
  for s: slot_t do
    if wfill[s] > 0 | rfill[s] > 0 then return false; endif;
  endfor;
  for x: ent_t do
    if table[x].valid then return false; endif;
  endfor;
  for i: rage_t do
    if rpipe[i].valid then return false; endif;
  endfor;
  if sel.kind != SEL_NONE | pop.valid then return false; endif;
  for i: vis_t do
    if pend[i].valid then return false; endif;
  endfor;
  return !scrub_valid & !fix_valid & !copy_wait & !copy_active;
end;

function read_blocked(s: slot_t; a: addr_t): boolean;
begin
  for j: pos_t do
    if j < wfill[s] then
      if wfifo[s][j].addr = a then return true; endif;
    endif;
  endfor;
  return false;
end;

function write_blocked(s: slot_t; a: addr_t): boolean;
begin
  for j: pos_t do
    if j < rfill[s] then
      if rfifo[s][j].addr = a then return true; endif;
    endif;
  endfor;
  return false;
end;

-- START STATE

startstate
begin
  for s: slot_t do
    undefine wfifo[s];
    undefine rfifo[s];
    wfill[s] := 0;
    rfill[s] := 0;
  endfor;
  used := 0;
  next_wid := 0;
  open := 0;
  scrub_valid := false;
  undefine scrub_addr;
  scrubs := 0;
  fix_valid := false;
  undefine fix_addr;
  fix_copy := false;
  copy_wait := false;
  undefine copy_addr;
  copy_active := false;
  copies := 0;
  reserved := 0;
  for j: spare_t do
    undefine rtab[j];
    rtab[j].state := FREE;
  endfor;
  for r: req_t do
    elig_q[r] := false;
    cmp_v[r] := false;
    for x: ent_t do cmp_q[r][x] := false; endfor;
    gnt_q[r] := false;
    gnt_qq[r] := false;
    seen_q[r] := false;
    mrg_q[r] := false;
    undefine mrg_ent[r];
  endfor;
  held := 0;
  undefine pop;
  pop.valid := false;
  undefine nominal;
  nominal.alloc := false;
  sel_alloc := false;
  undefine sel_ent;
  undefine sel;
  sel.kind := SEL_NONE;
  for x: ent_t do
    undefine table[x];
    table[x].valid := false;
  endfor;
  for i: cal_t do cal[i] := false; endfor;
  iss_wb := false;
  iss_write := false;
  for i: rage_t do
    undefine rpipe[i];
    rpipe[i].valid := false;
  endfor;
  last := NREQ - 1;
  skip := 0;
  wrap_q := false;
  for a: phys_t do
    for l: lane_t do sram[a][l] := 0; endfor;
    sram_ce[a] := false;
    sram_ue[a] := false;
  endfor;
  for a: word_t do
    for l: lane_t do ref[a][l] := 0; endfor;
    ref_ue[a] := false;
    home[a] := a;
  endfor;
  for i: vis_t do
    undefine pend[i];
    pend[i].valid := false;
  endfor;
  injects := 0;
end;

-- ENVIRONMENT ACTIONS, EACH FOLLOWED BY ONE CYCLE

rule "idle cycle"
  true
==>
begin
  tick();
end;

-- k = 0 read, k = 1..3 write with mask k
ruleset s: slot_t; a: addr_t; k: 0..3 do
  rule "slot request"
    used < OPS & (a < WORDS | (a = WORDS & reserved < RESERVE)) &
    ((k = 0 & rfill[s] < DEPTH & !read_blocked(s, a)) |
     (k > 0 & wfill[s] < DEPTH & !write_blocked(s, a)))
  ==>
  begin
    if a >= WORDS then reserved := reserved + 1; endif;
    if k = 0 then
      rfifo[s][rfill[s]].addr := a;
      rfill[s] := rfill[s] + 1;
    else
      next_wid := next_wid + 1;
      wfifo[s][wfill[s]].addr := a;
      wfifo[s][wfill[s]].mask[0] := (k % 2) = 1;
      wfifo[s][wfill[s]].mask[1] := k >= 2;
      wfifo[s][wfill[s]].wid := next_wid;
      wfill[s] := wfill[s] + 1;
      open := open + 1;
    endif;
    used := used + 1;
    tick();
  end;
endruleset;

ruleset a: word_t do
  rule "scrub request"
    scrubs = 0 & !scrub_valid
  ==>
  begin
    scrub_valid := true;
    scrub_addr := a;
    scrubs := 1;
    tick();
  end;
endruleset;

-- The policy is left out. Any word may be copied at any time while a spare
-- is left for it, a word in the table included.
ruleset a: word_t do
  rule "copy request"
    copies < COPIES & !copy_wait & spares_left()
  ==>
  begin
    copy_wait := true;
    copy_addr := a;
    copies := copies + 1;
    tick();
  end;
endruleset;

-- error injection only into a word that nothing is reading or writing, at
-- the physical word that the table names
ruleset a: word_t; double: boolean do
  rule "bit flip"
    injects < FLIPS &
    !(exists x: ent_t do table[x].valid & table[x].addr = a endexists) &
    !(exists i: vis_t do pend[i].valid & pend[i].addr = lookup(a) endexists) &
    !(exists i: rage_t do rpipe[i].valid & rpipe[i].addr = a endexists)
  ==>
  begin
    if double then
      sram_ue[lookup(a)] := true;
      ref_ue[a] := true;
    else
      sram_ce[lookup(a)] := true;
    endif;
    injects := 1;
    tick();
  end;
endruleset;

-- PROPERTIES

invariant "one entry per word"
  forall x: ent_t do forall y: ent_t do
    (x != y & table[x].valid & table[y].valid) -> table[x].addr != table[y].addr
  endforall endforall;

invariant "calendar matches the entries"
  forall i: cal_t do
    cal[i] = (exists x: ent_t do
                table[x].valid & table[x].kind = RMW & table[x].age + i = K
              endexists)
  endforall;

invariant "every write completed when quiet"
  quiet() -> open = 0;

-- the queue holds a request back until every earlier overlapping request of
-- the other channel of its slot is granted, so no word waits in both
invariant "no word waits in both channels of a slot"
  forall s: slot_t do forall i: pos_t do forall j: pos_t do
    (i < wfill[s] & j < rfill[s]) -> wfifo[s][i].addr != rfifo[s][j].addr
  endforall endforall endforall;

invariant "memory image matches the reference when quiet"
  quiet() -> forall a: word_t do
    ref_ue[a] = sram_ue[lookup(a)] &
    (ref_ue[a] | forall l: lane_t do sram[lookup(a)][l] = ref[a][l] endforall)
  endforall;

-- Plant 20 leaves this invariant out, so that the two-hit stop of lookup
-- is the check that meets the second entry.
invariant "no word in the table twice"
  BUG = 20 | forall i: spare_t do forall j: spare_t do
    (i != j & rtab[i].state = IN_USE & rtab[j].state = IN_USE) -> rtab[i].addr != rtab[j].addr
  endforall endforall;

-- A core reset may come at any edge and drops every entry, but not the
-- table or the writes already issued, so the table must name the word that
-- took the last issued write of every word at every edge.
invariant "table names the word of the last issued write"
  forall a: word_t do home[a] = lookup(a) endforall;

-- A read granted before a copy is in ISS while the copy is in SEL at the
-- latest. Any later read of the word must stall until the copy retires.
invariant "no read passes a copy of its word"
  rpipe[1].valid -> !(exists x: ent_t do
    table[x].valid & table[x].copy & table[x].addr = rpipe[1].addr & table[x].age >= 1
  endexists);
