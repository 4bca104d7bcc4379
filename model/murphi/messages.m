const
  NR : 3;                       -- readers
  STALE_IN_FLIGHT : 0;          -- 1: a stale fill may wait in the channel while its
                                -- slot becomes pending again (forbidden by the interface)

type
  LineT : scalarset(3);
  RdT   : scalarset(NR);
  WayT  : 0..1;
  TState : enum { T_INV, T_VALID, T_PEND };
  RState : enum { R_IDLE, R_ASK, R_WAIT };

var
  -- cache
  ts    : array[WayT] of TState;
  tl    : array[WayT] of LineT;
  sram  : array[WayT] of LineT;
  lru   : WayT;
  waitr : array[RdT] of boolean;      -- reader parked on a pending slot
  waits : array[RdT] of WayT;
  stale : 0..1;                       -- STATUS.STALE_FILL
  -- readers
  rs    : array[RdT] of RState;
  rl    : array[RdT] of LineT;
  -- channels
  lk    : array[RdT] of boolean;      -- LOOKUP in flight (line in rl)
  dv    : array[RdT] of boolean;      -- DATA in flight
  dd    : array[RdT] of LineT;
  rq    : array[WayT] of boolean;     -- LINEREQ in flight to memory
  rqa   : array[WayT] of LineT;
  mo    : array[WayT] of boolean;     -- memory holds the request
  moa   : array[WayT] of LineT;
  fv    : array[WayT] of boolean;     -- FILL in flight (one per slot)
  fd    : array[WayT] of LineT;
  fst   : array[WayT] of boolean;     -- ghost: the fill is a stale one

procedure senddata(r: RdT; w: WayT);
begin
  assert !dv[r] "second DATA to one reader";
  dv[r] := true; dd[r] := sram[w];
end;

-- reader issues a lookup
ruleset r: RdT; l: LineT do
  rule "reader asks"
    rs[r] = R_IDLE
  ==>
  begin
    rs[r] := R_ASK; rl[r] := l; lk[r] := true;
  end;
end;

-- cache receives LOOKUP
ruleset r: RdT do
  rule "cache LOOKUP"
    lk[r] &
    ((exists w: WayT do ts[w] != T_INV & tl[w] = rl[r] end) |
     (exists w: WayT do ts[w] != T_PEND end))
  ==>
  var hit: boolean; w: WayT; n: 0..2;
  begin
    assert rs[r] = R_ASK "LOOKUP from a reader that did not ask";
    lk[r] := false;
    hit := false;
    for x: WayT do if ts[x] != T_INV & tl[x] = rl[r] then hit := true; w := x; end; end;
    if hit then
      lru := 1 - w;
      if ts[w] = T_VALID then
        senddata(r, w);                          -- hit (also hit under miss)
      else
        waitr[r] := true; waits[r] := w;         -- pending hit: no new request
      end;
    else
      n := 0;
      for x: WayT do if ts[x] != T_PEND then n := n + 1; w := x; end; end;
      if n = 2 then w := lru; end;
      -- miss: allocate the victim, issue one request for it
      assert !rq[w] & !mo[w] "LINEREQ for a slot with an outstanding request";
      ts[w] := T_PEND; tl[w] := rl[r]; lru := 1 - w;
      rq[w] := true; rqa[w] := rl[r];
      waitr[r] := true; waits[r] := w;
    end;
    rs[r] := R_WAIT;
  end;
end;

-- memory receives LINEREQ
ruleset w: WayT do
  rule "memory LINEREQ"
    rq[w]
  ==>
  begin
    assert !mo[w] "LINEREQ for a slot the memory side still holds";
    assert !fv[w] | fst[w] "LINEREQ for a slot whose fill is on its way";
    mo[w] := true; moa[w] := rqa[w];
    rq[w] := false; undefine rqa[w];
  end;
end;

-- memory answers, in any order
ruleset w: WayT do
  rule "memory FILL"
    mo[w] & !fv[w]
  ==>
  begin
    fv[w] := true; fd[w] := moa[w]; fst[w] := false;
    mo[w] := false; undefine moa[w];
  end;
end;

-- a fill for a slot with no outstanding request.  The memory side must not send
-- one for a cancelled request because the slot can be pending again by the time
-- it arrives; with STALE_IN_FLIGHT = 0 it arrives while the slot is not pending.
ruleset w: WayT; l: LineT do
  rule "stale FILL"
    !fv[w] & !mo[w] & !rq[w] & ts[w] != T_PEND
  ==>
  begin
    if STALE_IN_FLIGHT = 1 then
      fv[w] := true; fd[w] := l; fst[w] := true;
    else
      stale := 1;                                -- cache FILL: not pending, dropped
    end;
  end;
end;

-- cache receives FILL
ruleset w: WayT do
  rule "cache FILL"
    fv[w]
  ==>
  begin
    if ts[w] = T_PEND then
      assert !fst[w] "stale FILL taken for a pending slot";
      assert fd[w] = tl[w] "FILL carries another line than the one requested";
      ts[w] := T_VALID; sram[w] := fd[w];
      for r: RdT do
        if waitr[r] & waits[r] = w then
          waitr[r] := false; undefine waits[r];
          senddata(r, w);
        end;
      end;
    else
      assert fst[w] "FILL for a slot that is not pending";
      stale := 1;                                -- dropped and flagged
    end;
    fv[w] := false; undefine fd[w]; fst[w] := false;
  end;
end;

-- reader receives DATA
ruleset r: RdT do
  rule "reader DATA"
    dv[r]
  ==>
  begin
    assert rs[r] = R_WAIT "DATA to a reader that is not waiting";
    assert dd[r] = rl[r] "reader got the data of another line";
    dv[r] := false; undefine dd[r];
    rs[r] := R_IDLE; undefine rl[r];
  end;
end;

-- core reset: tags cleared, requests cancelled, lookups and data discarded
rule "core reset"
  true
==>
begin
  for w: WayT do
    ts[w] := T_INV; undefine tl[w];
    rq[w] := false; undefine rqa[w];
    mo[w] := false; undefine moa[w];
    if fv[w] & !fst[w] then fv[w] := false; undefine fd[w]; end;   -- not sent
  end;
  for r: RdT do
    rs[r] := R_IDLE; undefine rl[r]; lk[r] := false;
    dv[r] := false; undefine dd[r];
    waitr[r] := false; undefine waits[r];
  end;
  stale := 0;
end;

startstate
begin
  undefine sram;
  for w: WayT do
    ts[w] := T_INV; undefine tl[w];
    rq[w] := false; undefine rqa[w]; mo[w] := false; undefine moa[w];
    fv[w] := false; undefine fd[w]; fst[w] := false;
  end;
  lru := 0; stale := 0;
  for r: RdT do
    rs[r] := R_IDLE; undefine rl[r]; lk[r] := false;
    dv[r] := false; undefine dd[r];
    waitr[r] := false; undefine waits[r];
  end;
end;

invariant "one slot holds one line"
  !(ts[0] != T_INV & ts[1] != T_INV & tl[0] = tl[1]);

invariant "a pending slot has exactly one outstanding request"
  forall w: WayT do
    (ts[w] = T_PEND) = ((rq[w] ? 1 : 0) + (mo[w] ? 1 : 0) + ((fv[w] & !fst[w]) ? 1 : 0) = 1)
  end;

invariant "a parked reader waits on a pending slot of its line"
  forall r: RdT do waitr[r] -> (ts[waits[r]] = T_PEND & tl[waits[r]] = rl[r]) end;

cover "hit under miss"
  exists r: RdT do dv[r] end & exists w: WayT do ts[w] = T_PEND end;
cover "two misses outstanding" ts[0] = T_PEND & ts[1] = T_PEND;
cover "pending hit" exists r: RdT do exists s: RdT do
  r != s & waitr[r] & waitr[s] & waits[r] = waits[s] end end;
cover "stale fill dropped" stale = 1;
