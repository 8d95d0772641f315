-- fundao-qm descriptor pipeline and free list, cycle by cycle

-- One descriptor table row (one queue), one enqueue, one engine, one free list
-- and four cells. Each firing of "cycle" or "drain cycle" is one clock cycle,
-- and the parameters of "cycle" are what the rest of the block decides in that
-- cycle (arbitration, PDU sizes, when the engine moves).

const
  CELLS    : 4;
  PREFETCH : 2;

  -- Design choices. Each one set the other way gives a counterexample (see
  -- the models chapter).
  BYPASS_RESULTS   : 3;      -- write stage and the results written at the last two edges
  LAST_POP_READS   : false;  -- the pop of a list's last cell reads its link entry
  JOINT_POP_SPLICE : true;   -- pop and splice of one list decided in one stage
  EMPTY_OPEN_STALE : false;  -- after an empty open the engine keeps the stale tail

type
  Cell  : 0..CELLS-1;
  Ptr   : 0..CELLS;          -- CELLS is all ones (no cell)
  Count : 0..CELLS;
  Owner : enum { FREE, ENQUEUE, QUEUED, ENGINE };
  Kind  : enum { APPEND, OPEN, CLOSE };

  Link : record
    next : Ptr;
    eop  : boolean;
  end;

  Desc : record
    head     : Ptr;
    tail     : Ptr;
    nonempty : boolean;
  end;

  -- Append: head, tail, cells, flag = drop.
  -- Close: head = new head, tail = claimed last cell, flag = empty claim.
  Op : record
    valid : boolean;
    kind  : Kind;
    head  : Ptr;
    tail  : Ptr;
    cells : Count;
    flag  : boolean;
  end;

  Stage : record
    op       : Op;
    desc     : Desc;
    held     : boolean;
    write    : boolean;
    bcast    : boolean;
    old_tail : Ptr;
  end;

  Pdu : record
    head  : Ptr;
    tail  : Ptr;
    cells : Count;
  end;

  Phase : enum { E_IDLE, E_OPEN, E_WAIT_OPEN, E_WALK, E_CLOSE, E_WAIT_CLOSE, E_SPLICE };

  Engine : record
    phase      : Phase;
    known_tail : Ptr;
    next       : Ptr;
    first      : Ptr;
    last       : Ptr;
    cells      : Count;
    taken      : Count;
    claim      : boolean;
  end;

  Enqueue : record
    size  : 0..2;
    got   : 0..2;
    first : Ptr;
    last  : Ptr;
    drop  : boolean;
    app   : Op;
  end;

  FreeList : record
    head      : Ptr;
    tail      : Ptr;
    count     : Count;
    pend      : boolean;
    pend_link : Link;
    fifo      : array [0..PREFETCH-1] of Ptr;
    fill      : 0..PREFETCH;
  end;

  Sys : record
    link    : array [Cell] of Link;
    owner   : array [Cell] of Owner;
    mem     : Desc;
    d       : Stage;
    c       : Stage;
    w       : Stage;
    h1      : Stage;
    h2      : Stage;
    fl      : FreeList;
    enq     : Enqueue;
    eng     : Engine;
    ghost   : array [0..CELLS-1] of Pdu;
    ghost_n : Count;
    drain   : boolean;
  end;

var
  s : Sys;

-- Helpers

procedure ClearStage(var st : Stage);
begin
  undefine st;
  st.op.valid := false;
end;

procedure ClearOp(var op : Op);
begin
  undefine op;
  op.valid := false;
end;

function IsCell(p : Ptr) : boolean;
begin
  return !isundefined(p) & p != CELLS;
end;

-- Hand a chain back: every cell must belong to the splicer, exactly count cells
-- from head to tail.
procedure FreeChain(var n : Sys; head : Ptr; tail : Ptr; count : Count; source : Owner);
var p : Ptr;
begin
  p := head;
  for i : 1..CELLS do
    if i <= count then
      if !IsCell(p) then error "splice walks off its chain"; endif;
      if n.owner[p] = FREE then error "cell freed twice"; endif;
      if n.owner[p] != source then error "splice of a cell the splicer does not own"; endif;
      n.owner[p] := FREE;
      undefine n.link[p].eop;
      if i = count then
        if p != tail then error "splice count does not end at its tail"; endif;
        undefine n.link[p].next;
      else
        p := n.link[p].next;
      endif;
    endif;
  endfor;
end;

procedure SetOwner(var n : Sys; pdu : Pdu; source : Owner; target : Owner);
begin
  if n.owner[pdu.head] != source then error "PDU head changes hands from the wrong owner"; endif;
  n.owner[pdu.head] := target;
  if pdu.cells = 2 then
    if n.owner[pdu.tail] != source then error "PDU tail changes hands from the wrong owner"; endif;
    n.owner[pdu.tail] := target;
  endif;
end;

-- Start state

startstate "initialized"
begin
  undefine s;

  -- free list as built by initialization
  for c : Cell do
    s.owner[c] := FREE;
    if c < CELLS - 1 then
      s.link[c].next := c + 1;
    endif;
  endfor;
  s.fl.head  := 0;
  s.fl.tail  := CELLS - 1;
  s.fl.count := CELLS;
  s.fl.pend  := false;
  s.fl.fill  := 0;

  -- descriptor row cleared to zero
  undefine s.mem.head;
  s.mem.tail     := 0;
  s.mem.nonempty := false;

  ClearStage(s.d);
  ClearStage(s.c);
  ClearStage(s.w);
  ClearStage(s.h1);
  ClearStage(s.h2);

  s.enq.size := 0;
  s.enq.got  := 0;
  ClearOp(s.enq.app);

  s.eng.phase := E_IDLE;
  s.ghost_n   := 0;
  s.drain     := false;
end;

-- One clock cycle

-- pdu_in: 0 none, 1 or 2 cells, 3 or 4 for 1 or 2 cells dropped
-- step: 0 the engine waits, 1 it moves on, 2 it stops taking PDUs
-- sp_pick: 0 the splice port is busy, 1 or 2 it prefers the descriptor unit
-- or the engine
procedure Cycle(pdu_in : 0..4; step : 0..2; lw_ready : boolean; sp_pick : 0..2);
var
  n           : Sys;
  cur         : Desc;
  res         : Desc;
  need_link   : boolean;
  need_splice : boolean;
  link_done   : boolean;
  splice_src  : 0..2;
  stall       : boolean;
  pop_now     : boolean;
  pop_read    : boolean;
  sp_head     : Ptr;
  sp_tail     : Ptr;
  sp_count    : Count;
  ok          : boolean;
  pdu         : Pdu;
  acc         : Op;
  took        : Ptr;
  p           : Ptr;
  move        : boolean;
  stop        : boolean;
begin
  n := s;
  move := step = 1;
  stop := step = 2;

  -- Compute stage with bypass
  need_link   := false;
  need_splice := false;
  ok          := true;
  undefine cur;
  undefine res;
  if s.c.op.valid then
    if s.c.held then
      cur := s.c.desc;
    elsif s.w.op.valid then
      cur := s.w.desc;
    elsif BYPASS_RESULTS >= 2 & s.h1.op.valid then
      cur := s.h1.desc;
    elsif BYPASS_RESULTS >= 3 & s.h2.op.valid then
      cur := s.h2.desc;
    else
      cur := s.c.desc;
    endif;

    -- descriptor against the abstract queue
    if !s.c.held then
      if cur.nonempty != (s.ghost_n > 0) then error "descriptor nonempty differs from the queue"; endif;
      if cur.nonempty then
        if cur.head != s.ghost[0].head then error "descriptor head differs from the queue"; endif;
        if cur.tail != s.ghost[s.ghost_n - 1].tail then error "descriptor tail differs from the queue"; endif;
      endif;
    endif;

    res := cur;
    switch s.c.op.kind
    case APPEND:
      if s.c.op.flag then
        need_splice := true;
      else
        need_link := cur.nonempty;
        if !cur.nonempty then
          res.head := s.c.op.head;
        endif;
        res.tail     := s.c.op.tail;
        res.nonempty := true;
      endif;
    case CLOSE:
      if s.c.op.flag then
        ok := cur.tail = s.c.op.tail;
        if ok then
          res.nonempty := false;
        endif;
      else
        res.head := s.c.op.head;
      endif;
    case OPEN:
    endswitch;
    if !res.nonempty then
      undefine res.head;
    endif;
  endif;

  -- Link write and splice port
  link_done := need_link & lw_ready;
  splice_src := 0;
  if sp_pick = 1 then
    if need_splice then
      splice_src := 1;
    elsif s.eng.phase = E_SPLICE then
      splice_src := 2;
    endif;
  elsif sp_pick = 2 then
    if s.eng.phase = E_SPLICE then
      splice_src := 2;
    elsif need_splice then
      splice_src := 1;
    endif;
  endif;
  stall := (need_link & !link_done) | (need_splice & splice_src != 1);

  -- Free list: pop and splice in one stage
  pop_now := s.fl.count > 0 & !s.fl.pend & s.fl.fill < PREFETCH;
  pop_read := pop_now & (s.fl.count > 1 | LAST_POP_READS);

  took := CELLS;
  if s.enq.size > 0 & s.enq.got < s.enq.size & s.fl.fill > 0 then
    took := s.fl.fifo[0];
  endif;

  -- prefetch FIFO: take from the front, push the popped head
  if took != CELLS then
    for i : 0..PREFETCH-1 do
      if i + 1 < s.fl.fill then
        n.fl.fifo[i] := s.fl.fifo[i + 1];
      else
        undefine n.fl.fifo[i];
      endif;
    endfor;
    n.fl.fill := s.fl.fill - 1;
  endif;
  if pop_now then
    if !IsCell(s.fl.head) then error "pop from an undefined head"; endif;
    n.fl.fifo[n.fl.fill] := s.fl.head;
    n.fl.fill  := n.fl.fill + 1;
    n.fl.count := s.fl.count - 1;
    if pop_read then
      n.fl.pend      := true;
      n.fl.pend_link := s.link[s.fl.head];
    endif;
  endif;

  -- pop read returns
  if s.fl.pend then
    n.fl.pend := false;
    undefine n.fl.pend_link;
    if isundefined(s.fl.pend_link.next) then
      undefine n.fl.head;
    else
      n.fl.head := s.fl.pend_link.next;
    endif;
  endif;

  if splice_src != 0 then
    if splice_src = 1 then
      sp_head  := s.c.op.head;
      sp_tail  := s.c.op.tail;
      sp_count := s.c.op.cells;
      FreeChain(n, sp_head, sp_tail, sp_count, ENQUEUE);
    else
      sp_head  := s.eng.first;
      sp_tail  := s.eng.last;
      sp_count := s.eng.cells;
      FreeChain(n, sp_head, sp_tail, sp_count, ENGINE);
    endif;

    if s.fl.count = 0 | (JOINT_POP_SPLICE & pop_now & s.fl.count = 1) then
      n.fl.head  := sp_head;
      n.fl.tail  := sp_tail;
      n.fl.count := sp_count;
    else
      n.link[s.fl.tail].next := sp_head;
      n.fl.tail  := sp_tail;
      n.fl.count := n.fl.count + sp_count;
    endif;
  endif;

  -- Enqueue
  if took != CELLS then
    if s.owner[took] != FREE then error "allocated cell is not free"; endif;
    n.owner[took] := ENQUEUE;
    undefine n.link[took];
    n.enq.got := s.enq.got + 1;
    if s.enq.got = 0 then
      n.enq.first := took;
    else
      n.link[s.enq.last].next := took;
      n.link[s.enq.last].eop  := false;
    endif;
    n.enq.last := took;
    if n.enq.got = s.enq.size then
      undefine n.link[took].next;
      n.link[took].eop := true;
    endif;
  endif;

  -- post the append once its link writes have landed
  if s.enq.size > 0 & s.enq.got = s.enq.size & !s.enq.app.valid then
    n.enq.app.valid := true;
    n.enq.app.kind  := APPEND;
    n.enq.app.head  := s.enq.first;
    n.enq.app.tail  := s.enq.last;
    n.enq.app.cells := s.enq.size;
    n.enq.app.flag  := s.enq.drop;
    n.enq.size      := 0;
    n.enq.got       := 0;
    undefine n.enq.first;
    undefine n.enq.last;
    undefine n.enq.drop;
  elsif s.enq.size = 0 & pdu_in > 0 then
    n.enq.size := (pdu_in - 1) % 2 + 1;
    n.enq.got  := 0;
    n.enq.drop := pdu_in > 2;
  endif;

  -- Engine: broadcast first, then the response, then its own step
  if s.w.op.valid & s.w.bcast then
    if s.eng.phase = E_WALK | s.eng.phase = E_CLOSE | s.eng.phase = E_WAIT_CLOSE then
      if s.w.old_tail = s.eng.known_tail then
        if s.eng.next = CELLS & (s.eng.cells = 0 | s.eng.last = s.eng.known_tail) then
          n.eng.next := s.w.op.head;
        endif;
        n.eng.known_tail := s.w.op.tail;
      endif;
    endif;
  endif;

  if s.c.op.valid & !stall then
    switch s.c.op.kind
    case OPEN:
      if s.eng.phase != E_WAIT_OPEN then error "open response the engine does not expect"; endif;
      n.eng.phase := E_WALK;
      n.eng.cells := 0;
      n.eng.taken := 0;
      if cur.nonempty then
        n.eng.next       := cur.head;
        n.eng.known_tail := cur.tail;
      else
        n.eng.next := CELLS;
        if EMPTY_OPEN_STALE then
          n.eng.known_tail := cur.tail;
        else
          n.eng.known_tail := CELLS;
        endif;
      endif;
    case CLOSE:
      if s.eng.phase != E_WAIT_CLOSE then error "close response the engine does not expect"; endif;
      if ok then
        n.eng.phase := E_SPLICE;
      else
        -- the broadcast that moved the tail must already be in
        if n.eng.known_tail = s.eng.last | n.eng.next = CELLS then
          error "empty claim failed before its broadcast arrived";
        endif;
        n.eng.phase := E_CLOSE;
        n.eng.claim := false;
      endif;
    case APPEND:
    endswitch;
  endif;

  switch s.eng.phase
  case E_IDLE:
    if move then
      n.eng.phase := E_OPEN;
    endif;
  case E_WALK:
    if stop then
      if s.eng.cells = 0 then
        -- nothing taken: the descriptor is left alone
        undefine n.eng;
        n.eng.phase := E_IDLE;
      else
        n.eng.phase := E_CLOSE;
        n.eng.claim := s.eng.last = n.eng.known_tail;
      endif;
    elsif move & s.eng.next != CELLS then
      -- take the next PDU, checked against the abstract queue
      p := s.eng.next;
      pdu.head := p;
      if isundefined(s.link[p].eop) then error "engine reads an unwritten link entry"; endif;
      if s.link[p].eop then
        pdu.tail  := p;
        pdu.cells := 1;
      else
        pdu.tail  := s.link[p].next;
        pdu.cells := 2;
        if !s.link[pdu.tail].eop then error "PDU longer than two cells"; endif;
      endif;
      if s.eng.taken >= s.ghost_n then error "engine takes a PDU beyond the queue"; endif;
      if s.ghost[s.eng.taken].head != pdu.head | s.ghost[s.eng.taken].tail != pdu.tail then
        error "engine takes PDUs out of order";
      endif;
      if s.eng.cells = 0 then
        n.eng.first := pdu.head;
      endif;
      n.eng.last  := pdu.tail;
      n.eng.cells := s.eng.cells + pdu.cells;
      n.eng.taken := s.eng.taken + 1;
      if pdu.tail = n.eng.known_tail then
        n.eng.next := CELLS;
      else
        if !IsCell(s.link[pdu.tail].next) then error "engine follows an undefined link"; endif;
        n.eng.next := s.link[pdu.tail].next;
      endif;
    endif;
  else
  endswitch;

  -- Pipeline advance: source selection into read, then data, compute, write
  n.h2 := s.h1;
  ClearStage(n.h1);
  if s.w.op.valid then
    n.h1.op.valid := true;
    n.h1.desc     := s.w.desc;
  endif;
  if s.w.op.valid & s.w.write then
    n.mem := s.w.desc;
    if !s.w.desc.nonempty then
      undefine n.mem.head;
    endif;
  endif;

  if stall then
    ClearStage(n.w);
    n.c.desc := cur;
    n.c.held := true;
  else
    if s.c.op.valid then
      n.w.op       := s.c.op;
      n.w.desc     := res;
      n.w.held     := false;
      n.w.write    := (s.c.op.kind = APPEND & !s.c.op.flag) | (s.c.op.kind = CLOSE & ok);
      n.w.bcast    := s.c.op.kind = APPEND & !s.c.op.flag;
      n.w.old_tail := cur.nonempty ? cur.tail : CELLS;

      -- ownership follows the compute decision
      if s.c.op.kind = APPEND & !s.c.op.flag then
        pdu.head  := s.c.op.head;
        pdu.tail  := s.c.op.tail;
        pdu.cells := s.c.op.cells;
        SetOwner(n, pdu, ENQUEUE, QUEUED);
        n.ghost[s.ghost_n] := pdu;
        n.ghost_n := s.ghost_n + 1;
        if need_link then
          n.link[cur.tail].next := s.c.op.head;
          n.link[cur.tail].eop  := true;
        endif;
      elsif s.c.op.kind = CLOSE & ok then
        if s.c.op.flag then
          if s.eng.taken != s.ghost_n then error "empty claim granted with PDUs left"; endif;
        else
          if s.eng.taken >= s.ghost_n then error "new head beyond the queue"; endif;
          if s.ghost[s.eng.taken].head != s.c.op.head then error "new head is not the next PDU"; endif;
        endif;
        for i : 0..CELLS-1 do
          if i < s.eng.taken then
            SetOwner(n, s.ghost[i], QUEUED, ENGINE);
          endif;
        endfor;
        for i : 0..CELLS-1 do
          if i + s.eng.taken < s.ghost_n then
            n.ghost[i] := s.ghost[i + s.eng.taken];
          else
            undefine n.ghost[i];
          endif;
        endfor;
        n.ghost_n := s.ghost_n - s.eng.taken;
      endif;
    else
      ClearStage(n.w);
    endif;

    n.c := s.d;
    if s.d.op.valid then
      n.c.held := false;
    endif;

    -- read stage: appends, then closes, then opens
    ClearOp(acc);
    if s.enq.app.valid then
      acc := s.enq.app;
      ClearOp(n.enq.app);
    elsif s.eng.phase = E_CLOSE then
      acc.valid := true;
      acc.kind  := CLOSE;
      acc.flag  := s.eng.claim;
      if s.eng.claim then
        acc.tail := s.eng.last;
      else
        acc.head := s.eng.next;
      endif;
      n.eng.phase := E_WAIT_CLOSE;
    elsif s.eng.phase = E_OPEN then
      acc.valid := true;
      acc.kind  := OPEN;
      n.eng.phase := E_WAIT_OPEN;
    endif;

    ClearStage(n.d);
    if acc.valid then
      n.d.op   := acc;
      n.d.desc := s.mem;
    endif;
  endif;

  -- the engine's run is back on the free list
  if splice_src = 2 then
    undefine n.eng;
    n.eng.phase := E_IDLE;
  endif;

  s := n;
end;

function AllFree() : boolean;
begin
  return forall c : Cell do s.owner[c] = FREE endforall;
end;

function WorkPending() : boolean;
begin
  return s.ghost_n > 0 | s.enq.size > 0 | s.enq.app.valid |
         (s.d.op.valid & s.d.op.kind = APPEND) | (s.c.op.valid & s.c.op.kind = APPEND);
end;

ruleset pdu_in : 0..4; step : 0..2; lw_ready : boolean; sp_pick : 0..2 do
rule "cycle"
  !s.drain
==>
begin
  Cycle(pdu_in, step, lw_ready, sp_pick);
end;
endruleset;

-- Deadlock check: from any state, stop new PDUs, let every port accept and
-- move the engine whenever it can. The drain must end with every cell free,
-- and a drain that sticks shows up as a deadlock.
rule "start drain"
  !s.drain & !AllFree()
==>
begin
  s.drain := true;
end;

rule "drain cycle"
  s.drain
==>
var step : 0..2;
begin
  step := 0;
  if s.eng.phase = E_IDLE then
    step := WorkPending() ? 1 : 0;
  elsif s.eng.phase = E_WALK then
    step := s.eng.next != CELLS ? 1 : 2;
  endif;
  Cycle(0, step, true, 1);
  if AllFree() then
    s.drain := false;
  endif;
end;


-- Every cell in exactly one place

function FreeCells() : Count;
var total : Count;
begin
  total := 0;
  for c : Cell do
    if s.owner[c] = FREE then total := total + 1; endif;
  endfor;
  return total;
end;

invariant "free list and prefetch hold exactly the free cells"
  s.fl.fill + s.fl.count = FreeCells();

invariant "prefetched cells are free"
  forall i : 0..PREFETCH-1 do
    i < s.fl.fill -> s.owner[s.fl.fifo[i]] = FREE
  endforall;

function FreeListWalks() : boolean;
var
  p    : Ptr;
  seen : array [Cell] of boolean;
begin
  for c : Cell do
    seen[c] := false;
  endfor;
  for i : 0..PREFETCH-1 do
    if i < s.fl.fill then
      if seen[s.fl.fifo[i]] then return false; endif;
      seen[s.fl.fifo[i]] := true;
    endif;
  endfor;
  if s.fl.count = 0 then
    return true;
  endif;

  -- while a pop is in flight the list starts at the entry being read
  if s.fl.pend then
    if isundefined(s.fl.pend_link.next) then return false; endif;
    p := s.fl.pend_link.next;
  else
    if isundefined(s.fl.head) then return false; endif;
    p := s.fl.head;
  endif;

  for i : 1..CELLS do
    if i <= s.fl.count then
      if p = CELLS then return false; endif;
      if seen[p] | s.owner[p] != FREE then return false; endif;
      seen[p] := true;
      if i = s.fl.count then
        return p = s.fl.tail;
      endif;
      if isundefined(s.link[p].next) then return false; endif;
      p := s.link[p].next;
    endif;
  endfor;
  return false;
end;

invariant "free list runs from head to tail over free cells"
  FreeListWalks();

invariant "queued PDUs are linked in order"
  forall i : 0..CELLS-2 do
    i + 1 < s.ghost_n ->
      (IsCell(s.link[s.ghost[i].tail].next) & s.link[s.ghost[i].tail].next = s.ghost[i + 1].head &
       s.link[s.ghost[i].tail].eop)
  endforall;

invariant "queued cells are owned by the queue"
  forall i : 0..CELLS-1 do
    i < s.ghost_n -> (s.owner[s.ghost[i].head] = QUEUED & s.owner[s.ghost[i].tail] = QUEUED)
  endforall;
