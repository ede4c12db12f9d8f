-- kotka-spi4 flow control, message-level model (Murphi, checked with rumur).
--
-- Data flows from B's transmitter into A's receive buffer; A grants credit
-- to B with status frames carried in-band on the A->B link.  Time is
-- abstract: every event happens at the current tick `now` (never stored;
-- only ages relative to it are), and the rule "tick" advances time by one.
-- The guide Flow-control models covers what is modelled, what is left out, and findings.
--
-- Switches (the make target generates variants by rewriting these lines):
--   BEYOND  0: every loop within LOOPMAX.  1: data may arrive up to one
--              frame period later than LOOPMAX (must show region overflow).
--   CALDUP  0: calendar slot s names channel s.  1: both slots name channel 0.
--   PERSLOT 0: a channel's status is decided at its first slot in a frame and
--              repeated at its later slots.  1: every slot is evaluated.
--   IDLEBUSY  1: a block arriving does not end an idle period, so a channel
--              kept busy between ticks counts as idle.
--   FPMIN    2: every frame takes FP ticks.  1: the status pacing may also
--              end a frame after one tick.
--   IDLECHECK 0: leave out the idle channel bound, which frames of one tick
--              break (Flow-control models, finding 31).
--   PACELATE 0: the status pacing ends every frame within FP ticks.  1: a
--              frame may take one tick more than LOOPMAX allows for (must
--              show a credit outliving the loop bound).

const
  BEYOND      : 0;
  CALDUP      : 0;
  PERSLOT     : 0;
  IDLEBUSY    : 0;
  PACELATE    : 0;
  IDLECHECK   : 1;

  NCH         : 2;      -- channels
  NSLOT       : 2;      -- calendar slots per status frame
  REGION      : 4;      -- blocks per channel region of A's receive buffer
  MB1         : 2;      -- MaxBurst1 (STARVING grant), blocks
  MB2         : 1;      -- MaxBurst2 (HUNGRY grant), blocks
  MAXBURST    : 4;      -- blocks per burst on the link

  FP          : 2;      -- longest status frame period that the pacing allows, ticks
  FPMIN       : 2;      -- shortest, when far-end markers release bytes early (1 in message_pace)
  FPMAX       : FP + PACELATE;   -- the longest period actually allowed to A
  SDMAX       : 1;      -- A->B status latency, 0..SDMAX ticks
  LOOPMAX     : 3;      -- configured loop bound, ticks (slot leaves A .. last block at A's pins)
  PWAIT       : 0;      -- evaluation .. slot leaving A, ticks (frame formed and sent at once)
  PPIPE       : 0;      -- A's pins .. fill count: not modelled here (flow_pipeline.m), stored at arrival
  WINDOW      : LOOPMAX + PWAIT + PPIPE;   -- Window = LoopMax + P
  NCOUNT      : 5;      -- counts of the last five periods; a period is one tick, so four cover WINDOW
  LOOPLIM     : LOOPMAX + BEYOND * FP;     -- the loop actually allowed to the environment

  LOSECOUNT   : 2;      -- consecutive bad frames to lose status sync
  REGAINCOUNT : 2;      -- consecutive good frames to regain it
  ERRBUDGET   : 2;      -- status frames that may be corrupted or lost, in total
  LOCKBUDGET  : 1;      -- times A's receiver may lose deskew lock

  MAXLINK     : 8;      -- capacity of the B->A data link model (asserted, never reached)
  MAXSEQ      : 8;      -- live blocks per channel (relative sequence numbers)

  -- bounded response: ticks an idle, error-free channel may wait for a STARVING grant
  -- (literal so that the make target can rewrite it)
  IDLEBOUND   : 9;      -- tight: the variant with 8 fails (Flow-control models, finding 21)

type
  ch_t     : 0..NCH-1;
  slot_t   : 0..NSLOT-1;
  st_t     : enum { STARVING, HUNGRY, SATISFIED };
  fkind_t  : enum { GOOD, BAD, FRAMING };
  seq_t    : 0..MAXSEQ-1;
  cnt_t    : 0..NCOUNT-1;                        -- 0 is the oldest period, NCOUNT-1 the newest
  frame_t  : record
               kind : fkind_t;
               st   : array [slot_t] of st_t;   -- undefined unless GOOD
               age  : 0..SDMAX;                  -- ticks since the frame left A
             end;
  blk_t    : record
               ch   : ch_t;
               seq  : seq_t;                     -- relative: 0 is the oldest live block of ch
               age  : 0..LOOPLIM;                -- ticks since the granting slot left A
             end;

var
  -- A: receiver side
  fill     : array [ch_t] of 0..REGION;         -- blocks stored in the region
  count    : array [ch_t] of array [cnt_t] of 0..REGION;   -- blocks granted in each of the last periods
  arr      : array [ch_t] of 0..MAXSEQ;         -- blocks arrived since the counts were last updated
  alock    : boolean;                           -- A's receiver has deskew lock
  fdue     : boolean;                           -- a status frame is due now
  ftimer   : 0..FPMAX-1;

  -- links
  sfr      : frame_t;                           -- A->B status frame in flight (undefined if none)
  link     : array [0..MAXLINK-1] of blk_t;     -- B->A data blocks in flight, FIFO
  nlink    : 0..MAXLINK;

  -- B: transmitter side
  credit   : array [ch_t] of 0..MB1;
  cage     : array [ch_t] of 0..LOOPLIM;        -- age of the grant behind credit; undefined if credit = 0
  synced   : boolean;
  badrun   : 0..LOSECOUNT;
  goodrun  : 0..REGAINCOUNT;
  btrain   : boolean;                           -- B saw framing only, sends training

  -- environment budgets and monitors
  errs     : 0..ERRBUDGET;
  locks    : 0..LOCKBUDGET;
  quiet    : array [ch_t] of 0..IDLEBOUND+1;    -- ticks idle without error and without a STARVING grant

-------------------------------------------------------------------------------

function cal(s: slot_t): ch_t;
begin
  if CALDUP = 1 then return 0; else return s; endif;
end;

function first(s: slot_t): boolean;
begin
  return !exists t: slot_t do t < s & cal(t) = cal(s) endexists;
end;

function incal(c: ch_t): boolean;
begin
  return exists s: slot_t do cal(s) = c endexists;
end;

function grant(st: st_t): 0..MB1;
begin
  switch st
    case STARVING: return MB1;
    case HUNGRY:   return MB2;
    else           return 0;
  endswitch;
end;

function inflight(c: ch_t): 0..MAXLINK;
var n: 0..MAXLINK;
begin
  n := 0;
  for i: 0..MAXLINK-1 do
    if i < nlink then if link[i].ch = c then n := n + 1; endif; endif;
  endfor;
  return n;
end;

function drained(c: ch_t): boolean;
begin
  return fill[c] = 0 & inflight(c) = 0;
end;

-- grant that the frame in flight will give channel c (its last slot)
function pending(c: ch_t): 0..MB1;
var g: 0..MB1;
begin
  g := 0;
  if !isundefined(sfr.kind) then
    if sfr.kind = GOOD then
      for s: slot_t do if cal(s) = c then g := grant(sfr.st[s]); endif; endfor;
    endif;
  endif;
  return g;
end;

procedure zero_credits();
begin
  for c: ch_t do credit[c] := 0; undefine cage[c]; endfor;
end;

function total(c: ch_t): 0..NCOUNT*REGION;
var n: 0..NCOUNT*REGION;
begin
  n := 0;
  for i: cnt_t do n := n + count[c][i]; endfor;
  return n;
end;

-- Take the arrivals of c off its counts, oldest first, each stopping at 0
procedure take_off(c: ch_t);
var rest: 0..MAXSEQ;
begin
  rest := arr[c];
  for i: cnt_t do
    if rest >= count[c][i] then
      rest := rest - count[c][i]; count[c][i] := 0;
    else
      count[c][i] := count[c][i] - rest; rest := 0;
    endif;
  endfor;
  arr[c] := 0;
end;

-- Drop the oldest count of c and start a new one
procedure shift(c: ch_t);
begin
  for i: cnt_t do
    if i < NCOUNT - 1 then count[c][i] := count[c][i+1]; endif;
  endfor;
  count[c][NCOUNT-1] := 0;
end;

-- A's status rule for one channel, evaluated when its first slot is formed.
function evaluate(c: ch_t): st_t;
var free: 0..REGION; outst: 0..NCOUNT*REGION;
begin
  take_off(c);
  outst := total(c);
  free := REGION - fill[c];
  if free >= outst + MB1 then
    count[c][NCOUNT-1] := count[c][NCOUNT-1] + MB1; return STARVING;
  elsif free >= outst + MB2 then
    count[c][NCOUNT-1] := count[c][NCOUNT-1] + MB2; return HUNGRY;
  else
    return SATISFIED;
  endif;
end;

procedure apply_frame(f: frame_t);
begin
  for s: slot_t do
    credit[cal(s)] := grant(f.st[s]);
    if credit[cal(s)] > 0 then cage[cal(s)] := f.age; else undefine cage[cal(s)]; endif;
    if f.st[s] = STARVING then quiet[cal(s)] := 0; endif;
  endfor;
end;

procedure error_event();
begin
  for c: ch_t do quiet[c] := 0; endfor;
end;

-------------------------------------------------------------------------------

startstate "reset"
begin
  for c: ch_t do
    fill[c] := 0; arr[c] := 0;
    for i: cnt_t do count[c][i] := 0; endfor;
    count[c][NCOUNT-1] := REGION;          -- a whole region after reset
    credit[c] := 0; undefine cage[c]; quiet[c] := 0;
  endfor;
  alock := true; fdue := true; ftimer := 0;
  undefine sfr;
  undefine link; nlink := 0;
  synced := false; badrun := 0; goodrun := 0; btrain := false;
  errs := ERRBUDGET; locks := LOCKBUDGET;
end;

-- A forms and sends a status frame (PWAIT = 0: evaluation and leaving coincide).
rule "A sends status frame"
  fdue
==>
var f: frame_t;
begin
  assert isundefined(sfr.kind) "status link overrun: frame sent while the previous one is in flight";
  undefine f;
  if alock then
    f.kind := GOOD;
    for s: slot_t do
      if PERSLOT = 1 | first(s) then
        f.st[s] := evaluate(cal(s));
      else
        for t: slot_t do
          if t < s then if cal(t) = cal(s) then f.st[s] := f.st[t]; endif; endif;
        endfor;
      endif;
    endfor;
  else
    f.kind := FRAMING;                -- no deskew lock: framing only, no evaluation
  endif;
  f.age := 0;
  sfr := f;
  fdue := false;
end;

-- A status frame is corrupted or loses a byte: B sees a DIP-2 error / malformed frame.
rule "status frame corrupted"
  !isundefined(sfr.kind) & errs > 0 & sfr.kind != BAD
==>
begin
  sfr.kind := BAD; undefine sfr.st;
  errs := errs - 1;
  error_event();
end;

-- B receives the status frame.
rule "B receives status frame"
  !isundefined(sfr.kind)
==>
var f: frame_t;
begin
  f := sfr; undefine sfr;
  switch f.kind
    case FRAMING:
      zero_credits(); goodrun := 0; btrain := true;     -- not echoed; B sends training
    case BAD:
      zero_credits(); goodrun := 0;
      if synced then
        badrun := badrun + 1;
        if badrun = LOSECOUNT then synced := false; badrun := 0; endif;
      endif;
    case GOOD:
      btrain := false; badrun := 0;
      if synced then
        apply_frame(f);
      else
        goodrun := goodrun + 1;
        if goodrun = REGAINCOUNT then
          synced := true; goodrun := 0;
          apply_frame(f);                               -- the frame completing regain is applied
        else
          zero_credits();
        endif;
      endif;
  else
    error "unexpected status message";
  endswitch;
end;

-- B's scheduler: a burst of n blocks of channel c, debited at once.
ruleset c: ch_t; n: 1..MAXBURST do
  rule "B sends burst"
    credit[c] >= n
  ==>
  var m: 0..MAXSEQ;
  begin
    m := fill[c] + inflight(c);
    for k: 1..MAXBURST do
      if k <= n then
        assert nlink < MAXLINK "data link model full";
        assert m < MAXSEQ "sequence space exhausted";
        link[nlink].ch := c; link[nlink].seq := m; link[nlink].age := cage[c];
        nlink := nlink + 1; m := m + 1;
      endif;
    endfor;
    credit[c] := credit[c] - n;
    if credit[c] = 0 then undefine cage[c]; endif;
  endrule;
endruleset;

-- The head block of the link reaches A's pins and is written to the region.
rule "block arrives at A"
  nlink > 0
==>
var b: blk_t;
begin
  b := link[0];
  for i: 0..MAXLINK-2 do link[i] := link[i+1]; endfor;
  undefine link[MAXLINK-1];
  nlink := nlink - 1;
  assert fill[b.ch] < REGION "region overflow: block arrives to a full region";
  assert b.seq = fill[b.ch] "data order: block arrives out of send order";
  fill[b.ch] := fill[b.ch] + 1;
  arr[b.ch] := arr[b.ch] + 1;
  if IDLEBUSY = 0 then quiet[b.ch] := 0; endif;
end;

-- A's client reads the oldest block of channel c (may stall arbitrarily).
ruleset c: ch_t do
  rule "client reads block"
    fill[c] > 0
  ==>
  begin
    fill[c] := fill[c] - 1;
    for i: 0..MAXLINK-1 do
      if i < nlink then if link[i].ch = c then link[i].seq := link[i].seq - 1; endif; endif;
    endfor;
  endrule;
endruleset;

-- A's receiver loses deskew lock (bounded); regains it once B sends training.
rule "A loses deskew lock"
  alock & locks > 0
==>
begin
  alock := false; locks := locks - 1;
  error_event();
end;

rule "A regains deskew lock"
  !alock & btrain
==>
begin
  alock := true;
end;

-- Time passes.  Disabled while something must happen at the current tick:
-- a due frame, a frame at its latest delivery, a block at the loop bound.
-- The status pacing may end a frame early, from FPMIN ticks on, once the
-- previous frame has reached B, because the far end's markers release its
-- bytes at the rule B limit; it ends one at FPMAX ticks at the latest.
ruleset early: boolean do
rule "tick"
  !fdue
  & (isundefined(sfr.kind) | sfr.age < SDMAX)
  & (forall i: 0..MAXLINK-1 do i >= nlink | link[i].age < LOOPLIM endforall)
  & (!early | (ftimer + 1 >= FPMIN & ftimer < FPMAX - 1 & isundefined(sfr.kind)))
==>
begin
  if !isundefined(sfr.kind) then sfr.age := sfr.age + 1; endif;
  for i: 0..MAXLINK-1 do if i < nlink then link[i].age := link[i].age + 1; endif; endfor;
  for c: ch_t do
    if credit[c] > 0 then
      assert cage[c] < LOOPLIM "credit at B outlives the loop bound";
      cage[c] := cage[c] + 1;
    endif;
    -- end of the period
    take_off(c); shift(c);
    -- bounded-response monitor
    if incal(c) & alock & drained(c) then
      if quiet[c] <= IDLEBOUND then quiet[c] := quiet[c] + 1; endif;
    else
      quiet[c] := 0;
    endif;
  endfor;
  if early | ftimer = FPMAX - 1 then ftimer := 0; fdue := true; else ftimer := ftimer + 1; endif;
end;
endruleset;

-------------------------------------------------------------------------------

-- Ownership: every live block of a channel has exactly one owner.  Stored
-- blocks are 0..fill-1 (relative numbering, 0 = oldest); each block on the
-- link has a number >= fill (not also stored) and no number is held twice.
-- Data order: the link holds the blocks of a channel in send order with no
-- gap.  (Written as loops: rumur evaluates nested quantifiers slowly.)
function ownership_ok(): boolean;
var cnt: array [ch_t] of array [seq_t] of 0..MAXLINK;
begin
  for c: ch_t do for s: seq_t do cnt[c][s] := 0; endfor; endfor;
  for i: 0..MAXLINK-1 do
    if i < nlink then
      if link[i].seq < fill[link[i].ch] then return false; endif;       -- stored and in flight
      if cnt[link[i].ch][link[i].seq] > 0 then return false; endif;     -- in flight twice
      cnt[link[i].ch][link[i].seq] := 1;
    endif;
  endfor;
  return true;
end;

function order_ok(): boolean;
var nxt: array [ch_t] of 0..MAXSEQ;
begin
  for c: ch_t do nxt[c] := fill[c]; endfor;
  for i: 0..MAXLINK-1 do
    if i < nlink then
      if link[i].seq != nxt[link[i].ch] then return false; endif;
      nxt[link[i].ch] := nxt[link[i].ch] + 1;
    endif;
  endfor;
  return true;
end;

invariant "ownership: each block free, in flight or stored, never two owners"
  ownership_ok();

invariant "data order: blocks of a channel in flight are in send order"
  order_ok();

-- Stronger than "no overflow", and the reason it holds: A never commits more
-- blocks than the region holds.  Only claimed when every loop is in bound
-- and the arrived count is kept by the rule.
invariant "committed blocks (stored + in flight) never exceed the region"
  BEYOND > 0 | forall c: ch_t do fill[c] + inflight(c) <= REGION endforall;

-- Why it holds: A's counts cover what B can still send (its
-- credit, then the frame in flight), what is on the link and the arrivals
-- not yet taken off, and the region holds the stored blocks and the rest.
invariant "accounting: the counts cover arrived, in-flight and grantable blocks"
  BEYOND > 0
  | forall c: ch_t do inflight(c) + credit[c] + pending(c) + arr[c] <= total(c) endforall;

invariant "reservation: stored + counts - arrived never exceeds the region"
  BEYOND > 0
  | forall c: ch_t do fill[c] + total(c) <= REGION + arr[c] endforall;

invariant "idle channel: an idle, error-free channel gets STARVING within IDLEBOUND ticks"
  IDLECHECK = 0 | forall c: ch_t do quiet[c] <= IDLEBOUND endforall;

liveness "channel 0 can always be granted STARVING again"
  credit[0] = MB1;

liveness "channel 1 can always be granted STARVING again"
  CALDUP = 1 | credit[1] = MB1;
