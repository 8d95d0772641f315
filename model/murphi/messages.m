-- fundao-qm cell ownership at message level

-- One UE with one queue, one engine, two HARQ processes of one table, eight
-- cells and one egress. Cells are counted by place, so a cell lost or freed
-- twice shows as a broken total. Every rule is one message or one step of a
-- unit, in any order the units allow.

const
  CELLS        : 8;
  FLOOR        : 2;   -- one largest block for the one engine
  BLOCK_MAX    : 2;
  PROCS        : 2;
  NEW_GRANTS   : 2;
  EGRESS_QUEUE : 2;
  FREE_QUEUE   : 2;
  TO_ENGINE    : 3;
  QUEUE_LIMIT  : 4;   -- cells; a PDU that does not fit is dropped

  -- Design choices. Each one but RELEASE_WAITS_UE set the other way gives a
  -- counterexample under the scheduler rules below (see the models chapter).
  RETX_PASSES_NEW  : true;   -- retransmissions never wait behind new grants
  FREE_WAITS_HOLD  : true;   -- a chain free waits while egress holds the process
  RELEASE_FIRST    : true;   -- a new grant frees its process's old chain first
  RELEASE_WAITS_UE : true;   -- and sends that release only once no engine serves its UE
  RELEASE_AT_HEAD  : false;  -- only the FIFO head may send its release
  FLUSH_AFTER_BIST : true;   -- owned bits, free queue and enqueue's PDU cleared

type
  Count : 0..CELLS;
  Pid   : 0..PROCS-1;
  Turn  : 0..2;


  Grant : record
    pid      : Pid;
    retx     : boolean;
    size     : 1..BLOCK_MAX;
    released : boolean;
    turn     : Turn;
  end;

  MsgKind : enum { BCAST, OPEN_RESP, CLOSE_RESP };
  Msg : record
    kind : MsgKind;
    pdus : Count;    -- open: PDUs in the queue
    ok   : boolean;  -- close: claim granted
  end;

  Chain : enum { NONE, HELD, FREEING };

  Phase : enum { E_IDLE, E_OPEN, E_WAIT_OPEN, E_WALK, E_WAIT_CLOSE, E_POST };

  Request : record
    pid     : Pid;
    version : boolean;
    turn    : Turn;
  end;

var
  -- cell places
  free_cells  : Count;
  enq_cells   : Count;
  queue       : array [0..QUEUE_LIMIT-1] of 1..2;   -- cells of each PDU, head first
  queue_n     : Count;
  run_cells   : Count;   -- consumed by the engine, not yet spliced
  block_cells : Count;   -- allocated by the engine for its block
  chain       : array [Pid] of Chain;
  chain_cells : array [Pid] of Count;

  -- enqueue
  enq_size : 0..2;

  -- grant unit
  fifo     : array [0..NEW_GRANTS-1] of Grant;
  fifo_n   : 0..NEW_GRANTS;
  promised : Count;

  -- engine
  phase      : Phase;
  eng_pid    : Pid;
  eng_size   : 1..BLOCK_MAX;
  eng_turn   : Turn;
  known      : Count;
  taken      : Count;
  claim      : boolean;
  hw_done    : boolean;
  ef_done    : boolean;
  to_engine  : array [0..TO_ENGINE-1] of Msg;
  to_engine_n : 0..TO_ENGINE;

  -- HARQ unit
  owned      : array [Pid] of boolean;
  version    : array [Pid] of boolean;
  free_queue : array [0..FREE_QUEUE-1] of Pid;
  free_n     : 0..FREE_QUEUE;

  -- egress
  egress   : array [0..EGRESS_QUEUE-1] of Request;
  egress_n : 0..EGRESS_QUEUE;

  -- scheduler's view
  turn    : array [Pid] of Turn;     -- counts the new grants of the process
  waiting : array [Pid] of boolean;  -- granted, feedback not in yet
  fb_due  : array [Pid] of boolean;  -- sent, feedback can come
  nacked  : array [Pid] of boolean;

-- Helpers

function Holds(p : Pid) : boolean;
begin
  return exists i : 0..EGRESS_QUEUE-1 do i < egress_n & egress[i].pid = p endexists;
end;

function ChainTotal() : Count;
var total : 0..PROCS*CELLS;
begin
  total := 0;
  for p : Pid do
    if chain[p] != NONE then total := total + chain_cells[p]; endif;
  endfor;
  return total;
end;

function QueueCells() : Count;
var total : 0..2*CELLS;
begin
  total := 0;
  for i : 0..QUEUE_LIMIT-1 do
    if i < queue_n then total := total + queue[i]; endif;
  endfor;
  return total;
end;

procedure ToEngine(kind : MsgKind; pdus : Count; ok : boolean);
begin
  if to_engine_n = TO_ENGINE then error "engine channel overflows"; endif;
  undefine to_engine[to_engine_n];
  to_engine[to_engine_n].kind := kind;
  if kind = OPEN_RESP then to_engine[to_engine_n].pdus := pdus; endif;
  if kind = CLOSE_RESP then to_engine[to_engine_n].ok := ok; endif;
  to_engine_n := to_engine_n + 1;
end;

procedure PopEngine();
begin
  for i : 0..TO_ENGINE-2 do
    if i + 1 < to_engine_n then
      to_engine[i] := to_engine[i + 1];
    endif;
  endfor;
  undefine to_engine[to_engine_n - 1];
  to_engine_n := to_engine_n - 1;
end;

procedure PopFifo();
begin
  for i : 0..NEW_GRANTS-2 do
    if i + 1 < fifo_n then
      fifo[i] := fifo[i + 1];
    endif;
  endfor;
  undefine fifo[fifo_n - 1];
  fifo_n := fifo_n - 1;
end;

procedure QueueFree(p : Pid);
begin
  if free_n = FREE_QUEUE then error "HARQ free queue overflows"; endif;
  owned[p] := false;
  chain[p] := FREEING;
  free_queue[free_n] := p;
  free_n := free_n + 1;
end;

-- retransmission: the stored block goes to egress
procedure Retransmit(p : Pid);
begin
  nacked[p] := false;
  if owned[p] then
    egress[egress_n].pid     := p;
    egress[egress_n].version := version[p];
    egress[egress_n].turn    := turn[p];
    egress_n := egress_n + 1;
  endif;
end;

-- Start state

startstate "initialized"
begin
  free_cells  := CELLS;
  enq_cells   := 0;
  undefine queue;
  queue_n     := 0;
  run_cells   := 0;
  block_cells := 0;
  enq_size    := 0;
  undefine fifo;
  fifo_n      := 0;
  promised    := 0;
  phase       := E_IDLE;
  undefine eng_pid;
  undefine eng_size;
  undefine eng_turn;
  undefine known;
  undefine taken;
  undefine claim;
  undefine hw_done;
  undefine ef_done;
  undefine to_engine;
  to_engine_n := 0;
  for p : Pid do
    chain[p]  := NONE;
    undefine chain_cells[p];
    owned[p]  := false;
    version[p] := false;
    turn[p]    := 0;
    waiting[p] := false;
    fb_due[p]  := false;
    nacked[p]  := false;
  endfor;
  undefine free_queue;
  free_n := 0;
  undefine egress;
  egress_n := 0;
end;

-- Ingress and enqueue

ruleset cells : 1..2 do
rule "PDU starts"
  enq_size = 0
==>
begin
  enq_size := cells;
end;
endruleset;

rule "enqueue takes a cell"
  enq_size > 0 & enq_cells < enq_size & free_cells > FLOOR
==>
begin
  free_cells := free_cells - 1;
  enq_cells  := enq_cells + 1;
end;

-- Appends are serialized with the engine's opens and closes in the
-- descriptor pipeline, so each one is a single step here.
rule "append"
  enq_size > 0 & enq_cells = enq_size & to_engine_n < TO_ENGINE
==>
begin
  if QueueCells() + enq_cells > QUEUE_LIMIT then
    free_cells := free_cells + enq_cells;
  else
    queue[queue_n] := enq_cells;
    queue_n := queue_n + 1;
    if phase = E_WAIT_OPEN | phase = E_WALK | phase = E_WAIT_CLOSE then
      ToEngine(BCAST, 0, true);
    endif;
  endif;
  enq_cells := 0;
  enq_size  := 0;
end;

-- Scheduler

function Granted(p : Pid) : boolean;
begin
  return (exists i : 0..NEW_GRANTS-1 do i < fifo_n & fifo[i].pid = p endexists) |
         (phase != E_IDLE & eng_pid = p);
end;

-- Feedback refers to the latest transmission of its process, so a new grant
-- for a process waits until its feedback is in or taken as lost, and until
-- its last new grant has been built.
ruleset p : Pid; size : 1..BLOCK_MAX do
rule "new grant"
  fifo_n < NEW_GRANTS & !waiting[p] & !Granted(p)
==>
begin
  waiting[p] := true;
  nacked[p]  := false;
  turn[p]    := (turn[p] + 1) % 3;
  fifo[fifo_n].turn     := turn[p];
  fifo[fifo_n].pid      := p;
  fifo[fifo_n].retx     := false;
  fifo[fifo_n].size     := size;
  fifo[fifo_n].released := false;
  fifo_n := fifo_n + 1;
end;
endruleset;

-- The scheduler sends a retransmission only after a NACK.
ruleset p : Pid do
rule "retransmission grant"
  nacked[p] & (RETX_PASSES_NEW -> egress_n < EGRESS_QUEUE) & (!RETX_PASSES_NEW -> fifo_n < NEW_GRANTS)
==>
begin
  waiting[p] := true;
  if RETX_PASSES_NEW then
    Retransmit(p);
  else
    fifo[fifo_n].pid      := p;
    fifo[fifo_n].retx     := true;
    fifo[fifo_n].turn     := turn[p];
    fifo[fifo_n].size     := 1;
    fifo[fifo_n].released := true;
    fifo_n := fifo_n + 1;
    nacked[p] := false;
  endif;
end;

rule "ACK"
  fb_due[p] & free_n < FREE_QUEUE
==>
begin
  fb_due[p]  := false;
  waiting[p] := false;
  if owned[p] then
    QueueFree(p);
  endif;
end;

rule "NACK"
  fb_due[p]
==>
begin
  fb_due[p]  := false;
  waiting[p] := false;
  if owned[p] then
    nacked[p] := true;
  endif;
end;

-- The scheduler may give up on a process at any time, even while its
-- block still waits in egress.
rule "feedback lost"
  waiting[p]
==>
begin
  fb_due[p]  := false;
  waiting[p] := false;
end;
endruleset;

-- Grant unit

-- A new grant anywhere in the FIFO frees its process's old chain, because
-- the grant at the head may be waiting for exactly those cells.
ruleset i : 0..NEW_GRANTS-1 do
rule "release before a new grant"
  i < fifo_n & (RELEASE_AT_HEAD -> i = 0) & !fifo[i].retx & !fifo[i].released & RELEASE_FIRST &
  (RELEASE_WAITS_UE -> phase = E_IDLE) & (owned[fifo[i].pid] -> free_n < FREE_QUEUE)
==>
begin
  if owned[fifo[i].pid] then
    QueueFree(fifo[i].pid);
  endif;
  fifo[i].released := true;
end;
endruleset;

rule "retransmission leaves the grant FIFO"
  fifo_n > 0 & fifo[0].retx & egress_n < EGRESS_QUEUE
==>
begin
  Retransmit(fifo[0].pid);
  PopFifo();
end;

rule "dispatch"
  fifo_n > 0 & !fifo[0].retx & (fifo[0].released | !RELEASE_FIRST) &
  phase = E_IDLE & free_n = 0 & free_cells >= promised + fifo[0].size
==>
begin
  phase    := E_OPEN;
  eng_pid  := fifo[0].pid;
  eng_size := fifo[0].size;
  eng_turn := fifo[0].turn;
  promised := promised + fifo[0].size;
  hw_done  := false;
  ef_done  := false;
  PopFifo();
end;

-- Engine

rule "engine allocates a block cell"
  phase != E_IDLE & !hw_done & block_cells < eng_size & free_cells > 0
==>
begin
  if promised = 0 then error "allocation beyond the promise"; endif;
  free_cells  := free_cells - 1;
  block_cells := block_cells + 1;
  promised    := promised - 1;
end;

rule "open"
  phase = E_OPEN & to_engine_n < TO_ENGINE
==>
begin
  ToEngine(OPEN_RESP, queue_n, true);
  phase := E_WAIT_OPEN;
end;

rule "engine receives"
  to_engine_n > 0
==>
var m : Msg;
begin
  m := to_engine[0];
  PopEngine();
  switch m.kind
  case BCAST:
    -- broadcasts are for every engine, and one not watching ignores them
    if phase = E_WALK | phase = E_WAIT_CLOSE then
      known := known + 1;
    endif;
  case OPEN_RESP:
    if phase != E_WAIT_OPEN then error "open response the engine does not expect"; endif;
    known := m.pdus;
    taken := 0;
    phase := E_WALK;
  case CLOSE_RESP:
    if phase != E_WAIT_CLOSE then error "close response the engine does not expect"; endif;
    if m.ok then
      -- the run goes back after the response
      free_cells := free_cells + run_cells;
      run_cells  := 0;
      undefine known;
      undefine taken;
      undefine claim;
      phase := E_POST;
    else
      if known <= taken then error "empty claim failed before its broadcast arrived"; endif;
      claim := false;
      phase := E_WALK;
    endif;
  endswitch;
end;

rule "engine takes a PDU"
  phase = E_WALK & taken < known
==>
begin
  if taken >= queue_n then error "engine takes a PDU beyond the queue"; endif;
  taken := taken + 1;
end;

rule "engine closes"
  phase = E_WALK & to_engine_n < TO_ENGINE
==>
var ok : boolean;
begin
  if taken = 0 then
    -- nothing taken: the descriptor is left alone
    undefine known;
    undefine taken;
    phase := E_POST;
  else
    claim := taken = known;
    ok := !claim | queue_n = taken;
    if ok then
      run_cells := 0;
      for i : 0..QUEUE_LIMIT-1 do
        if i < taken then run_cells := run_cells + queue[i]; endif;
      endfor;
      for i : 0..QUEUE_LIMIT-1 do
        if i + taken < queue_n then
          queue[i] := queue[i + taken];
        elsif i < queue_n then
          undefine queue[i];
        endif;
      endfor;
      queue_n := queue_n - taken;
    endif;
    ToEngine(CLOSE_RESP, 0, ok);
    phase := E_WAIT_CLOSE;
  endif;
end;

rule "engine posts the HARQ entry"
  phase = E_POST & block_cells = eng_size & !hw_done
==>
begin
  if owned[eng_pid] then error "entry written over an owned process"; endif;
  if chain[eng_pid] != NONE then error "entry written before the old chain was freed"; endif;
  owned[eng_pid]       := true;
  chain[eng_pid]       := HELD;
  chain_cells[eng_pid] := block_cells;
  version[eng_pid]     := !version[eng_pid];
  block_cells := 0;
  hw_done := true;
end;

rule "engine hands the block to egress"
  phase = E_POST & hw_done & !ef_done & egress_n < EGRESS_QUEUE
==>
begin
  egress[egress_n].pid     := eng_pid;
  egress[egress_n].version := version[eng_pid];
  egress[egress_n].turn    := eng_turn;
  egress_n := egress_n + 1;
  ef_done  := true;
end;

rule "engine goes idle"
  phase = E_POST & hw_done & ef_done
==>
begin
  phase := E_IDLE;
  undefine eng_pid;
  undefine eng_size;
  undefine eng_turn;
  undefine hw_done;
  undefine ef_done;
end;

-- HARQ chain free

rule "chain free"
  free_n > 0 & (FREE_WAITS_HOLD -> !Holds(free_queue[0]))
==>
var p : Pid;
begin
  p := free_queue[0];
  if chain[p] != FREEING then error "chain freed twice"; endif;
  free_cells := free_cells + chain_cells[p];
  chain[p] := NONE;
  undefine chain_cells[p];
  for i : 0..FREE_QUEUE-2 do
    if i + 1 < free_n then free_queue[i] := free_queue[i + 1]; endif;
  endfor;
  undefine free_queue[free_n - 1];
  free_n := free_n - 1;
end;

-- Egress reads the whole chain, then lets the process go

rule "egress sends a block"
  egress_n > 0
==>
var r : Request;
begin
  r := egress[0];
  if chain[r.pid] = NONE | version[r.pid] != r.version then
    error "egress reads a chain that was freed";
  endif;
  for i : 0..EGRESS_QUEUE-2 do
    if i + 1 < egress_n then egress[i] := egress[i + 1]; endif;
  endfor;
  undefine egress[egress_n - 1];
  egress_n := egress_n - 1;
  if waiting[r.pid] & r.turn = turn[r.pid] then
    fb_due[r.pid] := true;
  endif;
end;

-- BIST: starts once the grant unit, the engine and egress are idle

-- A PDU cut off by the start leaves enqueue waiting for beats, which still
-- counts as idle.
rule "BIST"
  fifo_n = 0 & phase = E_IDLE & egress_n = 0 & (enq_size = 0 | enq_cells < enq_size)
==>
begin
  if FLUSH_AFTER_BIST then
    for p : Pid do
      owned[p] := false;
      chain[p] := NONE;
      undefine chain_cells[p];
    endfor;
    undefine free_queue;
    free_n := 0;
    enq_size := 0;
    enq_cells := 0;
  endif;

  -- initialization: every cell free, the queue empty
  free_cells := CELLS;
  undefine queue;
  queue_n := 0;
end;

-- Every cell in exactly one place

invariant "cells are conserved"
  free_cells + enq_cells + QueueCells() + run_cells + block_cells + ChainTotal() = CELLS;

invariant "the promise is covered"
  free_cells >= promised;

invariant "an owned process holds its chain"
  forall p : Pid do owned[p] -> chain[p] = HELD endforall;
