-- run.sh rewrites these constants for its runs
const
  NQ      : 3;   -- quads in flight (stage 3 reservation to collection)
  DEPTH   : 2;   -- bank queue depth
  BUBBLE  : 1;   -- a bank pick may serve an entry of a slot outside the model
  STALE   : 1;   -- the memory side may offer a fill for a slot that is not pending
  -- mutations: 0 = the design as documented
  MUT_A   : 0;   -- conflict pick also grants waiting entries
  MUT_B   : 0;   -- no victim bar until fill_drained
  MUT_C1  : 0;   -- top sends the next fill before every fill buffer is empty
  MUT_C2  : 0;   -- arriving request does not compare its slot with the held fill word
  MUT_C3  : 0;   -- fill words reach the buffers one cycle after fill_accept
  MUT_D   : 0;   -- credits taken when the request leaves, wait flag taken at the tag compare
  MUT_E1  : 0;   -- collector ignores the done marker
  MUT_E2  : 0;   -- collector takes done_valid but not its two edges to reach the banks
  WAKE_IN : 0;   -- a fill write also wakes the entry written at the same edge

type
  LineT : scalarset(3);
  WayT  : 0..1;
  BankT : 0..1;
  QIdx  : 0..NQ-1;
  QCnt  : 0..NQ;
  EIdx  : 0..DEPTH-1;
  LaneT : 0..DEPTH-1;
  CntT  : 0..DEPTH;
  LIdx  : 0..2;
  FState : enum { F_IDLE, F_RES, F_D1, F_D2 };
  BubT  : array[BankT] of boolean;

  Req : record            -- req_* register slice of one bank
    valid : boolean;
    slot  : WayT;
    line  : LineT;        -- ghost: the line the request reads
    q     : QIdx;         -- quad, relative to the oldest in flight
    lane  : LaneT;
    wait  : boolean;
  end;

  Entry : record          -- bank queue entry
    valid  : boolean;
    slot   : WayT;
    line   : LineT;       -- ghost
    q      : QIdx;
    lane   : LaneT;
    wait   : boolean;
    served : boolean;
    data   : LineT;       -- read data (the line whose word it is)
  end;

  FBuf : record
    valid : boolean;
    slot  : WayT;
    data  : LineT;
  end;

  Bank : record
    rq    : Req;
    e     : array[EIdx] of Entry;
    fb    : FBuf;
    fbq   : FBuf;                   -- MUT_C1 only: word waiting for the buffer
    sram  : array[WayT] of LineT;
  end;

  Tag : record
    valid   : boolean;
    line    : LineT;
    pending : boolean;
  end;

var
  bk     : array[BankT] of Bank;
  tag    : array[WayT] of Tag;
  lru    : WayT;                    -- least recently used way
  mt     : array[WayT] of boolean;  -- miss table entry for the slot
  memo   : array[WayT] of 0..2;     -- request held by the memory side (1: just sent)
  bar    : array[WayT] of boolean;  -- slot of a fill not yet drained
  tagw   : 0..2;                    -- allocation writes waiting for the tag port

  -- quad in the address/tag partition
  at_v    : boolean;
  at_build: boolean;                -- quad being offered (between two edges)
  drain   : boolean;                -- deadlock check: no more quads, stale fills or bubbles
  at_n    : 1..3;
  at_next : 0..3;
  at_l    : array[LIdx] of LineT;
  at_m    : array[LIdx] of array[BankT] of boolean;
  at_sent : array[BankT] of CntT;
  s4v     : boolean;                -- stage 4 holds a line
  s4i     : LIdx;
  s4done  : boolean;                -- MUT_D: compared, waiting for credits
  s4slot  : WayT;
  s4wait  : boolean;

  nq     : QCnt;
  cnt    : array[QIdx] of array[BankT] of CntT;  -- requests of each quad per bank
  dage   : array[QIdx] of 0..2;     -- edges since done_valid was loaded; undefined before
  adv    : boolean;                 -- top advance register
  cl     : LaneT;                   -- collection lane

  freg   : FBuf;                    -- top fill port register
  fstale : boolean;                 -- ghost: freg holds a stale fill
  facc   : FBuf;                    -- fill being accepted (valid = slot was pending)
  fst    : FState;
  fidle  : boolean;                 -- fill_idle out registers, all quadrants

------------------------------------------------------------------------------

function nlanes(q: QIdx): CntT;
begin
  if cnt[q][0] > cnt[q][1] then return cnt[q][0]; else return cnt[q][1]; end;
end;

function clearq(q: QIdx): boolean;   -- no valid unserved entry of quad q in any bank
begin
  return forall b: BankT do forall i: EIdx do
           !(bk[b].e[i].valid & !bk[b].e[i].served & bk[b].e[i].q = q) end end;
end;

function used(b: BankT): CntT;       -- MUT_D credits: entries after this edge's arrivals
var n: CntT;
begin
  n := 0;
  for i: EIdx do if bk[b].e[i].valid then n := n + 1; end; end;
  return n;
end;

function reserved(b: BankT): CntT;
var n: 0..NQ*DEPTH;
begin
  n := 0;
  for q: QIdx do if q < nq then n := n + cnt[q][b]; end; end;
  return n;
end;

function pass(i: LIdx): 1..2;
begin
  if at_n = 3 & i = 2 then return 2; else return 1; end;
end;

procedure clearentry(var x: Entry);
begin
  undefine x; x.valid := false;
end;

procedure clearbuf(var x: FBuf);
begin
  undefine x; x.valid := false;
end;

------------------------------------------------------------------------------
-- one clock edge

procedure step(bub: BubT);
var
  advn     : boolean;
  tq       : QIdx;
  tl       : LaneT;
  last     : boolean;
  collected: boolean;
  fv       : boolean;          -- fill_valid to the address/tag partition this cycle
  fslot    : WayT;
  fpend    : boolean;
  fwrote   : array[BankT] of boolean;
  wslot    : WayT;
  found    : boolean;
  ps       : WayT;
  w        : WayT;
  nw       : 0..2;
  resolve  : boolean;
  hit      : boolean;
  wt       : boolean;
  sendreq  : boolean;
  rd       : boolean;
  newrq    : array[BankT] of Req;
  nwait    : boolean;
  k        : 0..DEPTH;
  allidle  : boolean;
  drained  : boolean;
  alloc    : boolean;
  lastsent : boolean;
  qat      : QIdx;
  ld       : boolean;
begin
  for x: WayT do if memo[x] = 1 then memo[x] := 2; end; end;
  ---------------------------------------------------------------- collector
  -- advance register for the next edge, from this cycle's state
  advn := false;
  if adv then
    if cl + 1 < nlanes(0) then
      advn := true; tq := 0; tl := cl + 1;     -- next lane of the same quad
    elsif nq >= 2 then
      tq := 1; tl := 0;
      advn := !isundefined(dage[1]) & clearq(1);
      if MUT_E1 = 0 & MUT_E2 = 0 then advn := advn & dage[1] = 2; end;
      if MUT_E1 = 1 then advn := clearq(1) & !(at_v & nq - 1 = 1 & at_next = 0); end;
    end;
  elsif nq >= 1 then
    tq := 0; tl := 0;
    advn := !isundefined(dage[0]) & clearq(0);
    if MUT_E1 = 0 & MUT_E2 = 0 then advn := advn & dage[0] = 2; end;
    if MUT_E1 = 1 then advn := clearq(0) & !(at_v & nq - 1 = 0 & at_next = 0); end;
  end;

  -- gather at this edge
  collected := false;
  if adv then
    for b: BankT do
      found := false;
      for i: EIdx do
        if bk[b].e[i].valid & bk[b].e[i].q = 0 & bk[b].e[i].lane = cl then
          assert bk[b].e[i].served "gathered entry not served";
          assert !isundefined(bk[b].e[i].data) & bk[b].e[i].data = bk[b].e[i].line
            "tap got the data of another line";
          found := true;
          clearentry(bk[b].e[i]);
        end;
      end;
      if cl < cnt[0][b] then
        assert found "quad collected before all its requests reached the banks";
      end;
    end;
    if cl + 1 >= nlanes(0) then
      collected := true;
      for b: BankT do
        assert !(bk[b].rq.valid & bk[b].rq.q = 0) "request of a collected quad still on its way";
        for i: EIdx do
          assert !(bk[b].e[i].valid & bk[b].e[i].q = 0) "entry of a collected quad left behind";
        end;
      end;
      assert !(at_v & nq = 1) "quad collected while still being looked up";
    end;
  end;
  if advn then cl := tl; else cl := 0; end;
  adv := advn;

  ---------------------------------------------------------------- top fill side
  fv := false;
  if freg.valid then
    if MUT_C1 = 1 then
      fv := fst != F_RES;
    else
      fv := fst = F_IDLE & fidle;
    end;
  end;
  if fv then fslot := freg.slot; fpend := mt[freg.slot]; end;

  ---------------------------------------------------------------- banks
  allidle := true;
  for b: BankT do
    fwrote[b] := false;
    -- fill write or conflict pick
    if bk[b].fb.valid &
       !(exists i: EIdx do bk[b].e[i].valid & !bk[b].e[i].wait & !bk[b].e[i].served
                          & bk[b].e[i].slot = bk[b].fb.slot end) then
      fwrote[b] := true;
      wslot := bk[b].fb.slot;
      bk[b].sram[wslot] := bk[b].fb.data;
      for i: EIdx do
        if bk[b].e[i].valid & bk[b].e[i].wait & bk[b].e[i].slot = wslot then
          bk[b].e[i].wait := false;
        end;
      end;
    elsif !bub[b] then
      found := false;
      for i: EIdx do
        if !found & bk[b].e[i].valid & !bk[b].e[i].wait & !bk[b].e[i].served then
          found := true; ps := bk[b].e[i].slot;
        end;
      end;
      if found then
        for i: EIdx do
          if bk[b].e[i].valid & !bk[b].e[i].served & bk[b].e[i].slot = ps
             & (!bk[b].e[i].wait | MUT_A = 1) then
            bk[b].e[i].served := true;
            -- an SRAM word never written reads as undefined; the gather check fails on it
            if isundefined(bk[b].sram[ps]) then undefine bk[b].e[i].data;
            else bk[b].e[i].data := bk[b].sram[ps]; end;
          end;
        end;
      end;
    end;
    -- request arriving in this cycle is written at this edge
    if bk[b].rq.valid then
      nwait := bk[b].rq.wait;
      if MUT_C2 = 0 & bk[b].fb.valid & bk[b].fb.slot = bk[b].rq.slot & !fwrote[b] then
        nwait := true;
      end;
      if WAKE_IN = 1 & fwrote[b] & bk[b].rq.slot = wslot then
        nwait := false;
      end;
      k := 0;
      for i: EIdx do if bk[b].e[i].valid then k := k + 1; end; end;
      assert k < DEPTH "bank queue overflow";
      -- compact first (collected entries leave holes)
      for i: EIdx do
        if !bk[b].e[i].valid then
          for j: EIdx do
            if j > i & bk[b].e[j].valid & !bk[b].e[i].valid then
              bk[b].e[i] := bk[b].e[j]; clearentry(bk[b].e[j]);
            end;
          end;
        end;
      end;
      bk[b].e[k].valid  := true;
      bk[b].e[k].slot   := bk[b].rq.slot;
      bk[b].e[k].line   := bk[b].rq.line;
      bk[b].e[k].q      := bk[b].rq.q;
      bk[b].e[k].lane   := bk[b].rq.lane;
      bk[b].e[k].wait   := nwait;
      bk[b].e[k].served := false;
      undefine bk[b].e[k].data;
    end;
    -- compact
    for i: EIdx do
      if !bk[b].e[i].valid then
        for j: EIdx do
          if j > i & bk[b].e[j].valid & !bk[b].e[i].valid then
            bk[b].e[i] := bk[b].e[j]; clearentry(bk[b].e[j]);
          end;
        end;
      end;
    end;
    -- buffer status of this cycle, registered as fill_idle
    if bk[b].fb.valid | bk[b].fbq.valid then allidle := false; end;
    if fwrote[b] then
      clearbuf(bk[b].fb);
      if bk[b].fbq.valid then bk[b].fb := bk[b].fbq; clearbuf(bk[b].fbq); end;
    end;
    -- fill_accept in this cycle: words into the buffers at this edge
    ld := (fst = F_RES & facc.valid & MUT_C3 = 0) | (fst = F_D1 & !isundefined(facc.slot) & MUT_C3 = 1);
    if ld then
      if !bk[b].fb.valid then
        bk[b].fb := facc;
      else
        assert MUT_C1 = 1 "fill word written into a full buffer";
        assert !bk[b].fbq.valid "second fill word into a full buffer";
        bk[b].fbq := facc;
      end;
    end;
  end;

  ---------------------------------------------------------------- address/tag
  for b: BankT do undefine newrq[b]; newrq[b].valid := false; end;
  alloc := false;
  lastsent := false;
  resolve := false;
  if s4v then
    qat := nq - 1;
    -- tag compare with the bypass: tag[] already holds every earlier write
    if MUT_D = 1 & s4done then
      resolve := true; w := s4slot; wt := s4wait;
    else
      hit := false;
      for x: WayT do
        if tag[x].valid & tag[x].line = at_l[s4i] then hit := true; w := x; end;
      end;
      if hit then
        resolve := true;
        wt := mt[w];
        lru := 1 - w;
      else
        nw := 0;
        for x: WayT do
          if !tag[x].pending & (MUT_B = 1 | !bar[x]) then nw := nw + 1; w := x; end;
        end;
        if nw = 2 then w := lru; end;
        if nw > 0 then
          resolve := true;
          alloc := true;
          assert !mt[w] & memo[w] = 0 "victim slot has an outstanding request";
          tag[w].valid := true; tag[w].line := at_l[s4i]; tag[w].pending := true;
          mt[w] := true; memo[w] := 1;
          wt := true;
          lru := 1 - w;
        end;
      end;
    end;
    if resolve & MUT_D = 1 then
      -- credits are taken now; the request holds in stage 4 without them
      s4done := true; s4slot := w; s4wait := wt;
      for b: BankT do
        if at_m[s4i][b] & used(b) + 1 > DEPTH then resolve := false; end;
      end;
      -- bank occupancy counted before this edge's collection frees entries
    end;
    if resolve then
      for b: BankT do
        if at_m[s4i][b] then
          newrq[b].valid := true; newrq[b].slot := w; newrq[b].line := at_l[s4i];
          newrq[b].q := qat; newrq[b].lane := at_sent[b]; newrq[b].wait := wt;
          at_sent[b] := at_sent[b] + 1;
        end;
      end;
      undefine at_l[s4i]; undefine at_m[s4i];
      if s4i + 1 = at_n then lastsent := true; end;
    end;
  end;
  -- tag read (stage 3) for the next line
  rd := false;
  if at_v & at_next < at_n & !fv & tagw = 0 then
    if !s4v then
      rd := true;
    elsif resolve & pass(s4i) = pass(at_next) then
      rd := true;
    end;
  end;
  if resolve then
    s4v := false; undefine s4i; s4done := false; undefine s4slot; undefine s4wait;
  end;
  if rd then
    s4v := true; s4i := at_next; at_next := at_next + 1;
  end;
  -- tag port: a fill lookup writes the pending clear; allocations queue behind it
  if fv then
    if alloc then tagw := tagw + 1; end;
  else
    if tagw > 0 then tagw := tagw - 1; end;
    if alloc then tagw := tagw + 1; end;
  end;
  for b: BankT do bk[b].rq := newrq[b]; end;

  -- fill lookup: miss entry and pending bit cleared at this edge
  drained := false;
  if fst = F_RES then
    if facc.valid then fst := F_D1; else fst := F_IDLE; end;
    if MUT_C3 = 0 then clearbuf(facc); end;
  elsif fst = F_D1 then
    fst := F_D2;
    if MUT_C3 = 1 then clearbuf(facc); end;
  elsif fst = F_D2 then
    if fidle then drained := true; fst := F_IDLE; end;
  end;
  if drained then
    for x: WayT do bar[x] := false; end;
  end;
  if fv then
    if fpend then
      mt[fslot] := false; tag[fslot].pending := false;
      bar[fslot] := true;
      facc := freg;
    else
      assert fstale "fill for a slot that is not pending was not stale";
      clearbuf(facc);
    end;
    clearbuf(freg); fstale := false;
    fst := F_RES;
  end;
  fidle := allidle;

  ---------------------------------------------------------------- done marker
  for q: QIdx do
    if !isundefined(dage[q]) & dage[q] < 2 then dage[q] := dage[q] + 1; end;
  end;
  if lastsent then
    dage[qat] := 0;
    at_v := false; undefine at_n; undefine at_next; undefine at_l; undefine at_m;
    undefine at_sent;
  end;

  ---------------------------------------------------------------- collection
  if collected then
    for b: BankT do
      if bk[b].rq.valid then bk[b].rq.q := bk[b].rq.q - 1; end;
      for i: EIdx do
        if bk[b].e[i].valid then bk[b].e[i].q := bk[b].e[i].q - 1; end;
      end;
    end;
    for q: QIdx do
      if q + 1 < nq then
        cnt[q] := cnt[q+1];
        if isundefined(dage[q+1]) then undefine dage[q]; else dage[q] := dage[q+1]; end;
      end;
    end;
    undefine cnt[nq-1]; undefine dage[nq-1];
    nq := nq - 1;
  end;
  if drain & nq = 0 then drain := false; end;
end;

------------------------------------------------------------------------------

ruleset b0: boolean; b1: boolean do
  rule "clk"
    !at_build & ((BUBBLE = 1 & !drain) | (!b0 & !b1))
  ==>
  var bub: BubT;
  begin
    bub[0] := b0; bub[1] := b1;
    step(bub);
  end;
end;

function lineok(m: 1..3): boolean;
var q: QCnt; ok: boolean;
begin
  if !at_v then q := nq; else q := nq - 1; end;
  ok := true;
  for b: BankT do
    if (b = 0 & (m = 1 | m = 3)) | (b = 1 & (m = 2 | m = 3)) then
      if at_v then
        if cnt[q][b] + 1 > DEPTH then ok := false; end;
      end;
      -- credits for all of the quad's requests are reserved before the tag read;
      -- a quad whose credits are not free waits in stage 3 (here: is not offered)
      if MUT_D = 0 & reserved(b) + 1 > DEPTH then ok := false; end;
    end;
  end;
  return ok;
end;

-- a quad enters stage 3, built one line at a time between two edges: up to
-- three distinct lines in lookup order, each with its word in bank 0, 1 or both
ruleset l: LineT; m: 1..3 do
  rule "line"
    !drain &
    ((!at_v & nq < NQ) |
     (at_v & at_build & at_n < 3 &
      !(exists i: LIdx do i < at_n & at_l[i] = l end)))
    & lineok(m)
  ==>
  var q: QIdx; i: LIdx;
  begin
    if !at_v then q := nq; else q := nq - 1; end;
    if true then
      if !at_v then
        at_v := true; at_build := true; at_n := 1; at_next := 0; i := 0;
        for b: BankT do at_sent[b] := 0; cnt[q][b] := 0; end;
        undefine dage[q];
        nq := nq + 1;
      else
        i := at_n; at_n := at_n + 1;
      end;
      at_l[i] := l;
      at_m[i][0] := m = 1 | m = 3;
      at_m[i][1] := m = 2 | m = 3;
      for b: BankT do if at_m[i][b] then cnt[q][b] := cnt[q][b] + 1; end; end;
    end;
  end;
end;

-- deadlock check: from any state the environment stops offering quads, stale
-- fills and foreign picks; the memory side still answers in any order.  Every
-- such run must reach nq = 0; a run that cannot ends in a state whose only
-- successor is itself, which the verifier reports as a deadlock.
rule "drain"
  !drain & !at_build & nq > 0
==>
begin
  drain := true;
end;

rule "go"
  at_v & at_build
==>
begin
  at_build := false;
end;

-- the memory side returns any request it holds, in any order
ruleset x: WayT do
  rule "mem"
    !at_build & !freg.valid & memo[x] = 2
  ==>
  begin
    freg.valid := true; freg.slot := x; freg.data := tag[x].line; fstale := false;
    memo[x] := 0;
  end;
end;

-- a fill for a slot with no outstanding request
ruleset x: WayT do
  rule "stale"
    STALE = 1 & !drain & !at_build & !freg.valid & !mt[x] & fst = F_IDLE & fidle
  ==>
  begin
    freg.valid := true; freg.slot := x; undefine freg.data; fstale := true;
  end;
end;

startstate
begin
  for b: BankT do
    undefine bk[b];
    clearbuf(bk[b].fb); clearbuf(bk[b].fbq);
    undefine bk[b].rq; bk[b].rq.valid := false;
    for i: EIdx do clearentry(bk[b].e[i]); end;
  end;
  for x: WayT do
    undefine tag[x]; tag[x].valid := false; tag[x].pending := false;
    mt[x] := false; memo[x] := 0; bar[x] := false;
  end;
  lru := 0; tagw := 0;
  at_v := false; at_build := false; drain := false; undefine at_n; undefine at_next; undefine at_l; undefine at_m; undefine at_sent;
  s4v := false; undefine s4i; s4done := false; undefine s4slot; undefine s4wait;
  nq := 0; undefine cnt; undefine dage;
  adv := false; cl := 0;
  clearbuf(freg); fstale := false; clearbuf(facc);
  fst := F_IDLE; fidle := true;
end;

------------------------------------------------------------------------------
-- ownership

invariant "one slot holds one line"
  !(tag[0].valid & tag[1].valid & tag[0].line = tag[1].line);

invariant "pending exactly when a miss entry is valid"
  forall x: WayT do (tag[x].valid & tag[x].pending) = mt[x] end;

invariant "a pending slot has exactly one outstanding request"
  forall x: WayT do
    mt[x] -> ((memo[x] != 0) != (freg.valid & !fstale & freg.slot = x))
  end;

invariant "a slot that is not pending has no outstanding request"
  forall x: WayT do
    !mt[x] -> (memo[x] = 0 & !(freg.valid & !fstale & freg.slot = x))
  end;


-- how often the hold rule and the stalls are exercised
cover "fill word held by a ready reader"
  exists b: BankT do bk[b].fb.valid &
    exists i: EIdx do bk[b].e[i].valid & !bk[b].e[i].wait & !bk[b].e[i].served
                      & bk[b].e[i].slot = bk[b].fb.slot end end;
cover "request arrives while its slot's fill word is held"
  exists b: BankT do bk[b].fb.valid & bk[b].rq.valid & bk[b].rq.slot = bk[b].fb.slot
                     & !bk[b].rq.wait end;
cover "miss waits with both ways pending or barred"
  s4v & !s4done & at_v & !(exists x: WayT do tag[x].valid & tag[x].line = at_l[s4i] end)
  & forall x: WayT do tag[x].pending | bar[x] end;
cover "second pass" at_v & at_n = 3 & at_next = 3;
cover "three quads in flight" nq = NQ;
