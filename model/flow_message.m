-- Flow control, message model

const
  -- variants
  BEYOND      : 0;      -- blocks may arrive up to one frame period after the loop bound
  CALDUP      : 0;      -- both slots name channel 0
  PERSLOT     : 0;      -- every slot is evaluated
  IDLEBUSY    : 0;      -- an arrival does not end an idle spell
  CUTDROP     : 0;      -- framing only that cuts a frame drops the standing grant too

  -- sizes
  NCH         : 2;
  NSLOT       : 2;
  REGION      : 4;
  MB1         : 2;
  MB2         : 1;
  MAXBURST    : 4;
  NGEN        : 2;      -- generations of replaced grants

  FP          : 2;      -- status frame period, ticks
  SDMAX       : 1;      -- A->B status latency, 0..SDMAX ticks
  LOOPMAX     : 3;      -- last byte leaves A .. last block on a credit it replaced at A, ticks
  WINDOW      : LOOPMAX;                   -- P = 0: no pipelines in this model
  LOOPLIM     : LOOPMAX + BEYOND * FP;     -- the loop allowed to the environment

  LOSECOUNT   : 2;
  REGAINCOUNT : 2;
  ERRBUDGET   : 2;      -- status frames corrupted or lost, in total
  LOCKBUDGET  : 1;      -- losses of A's deskew lock

  MAXLINK     : 8;
  MAXSEQ      : 8;

  -- ticks an idle channel may wait for STARVING; the next lower value must fail
  IDLEBOUND   : 9;

type
  ch_t     : 0..NCH-1;
  slot_t   : 0..NSLOT-1;
  gen_t    : 0..NGEN-1;                          -- 0 is the oldest generation
  st_t     : enum { STARVING, HUNGRY, SATISFIED };
  fkind_t  : enum { GOOD, BAD, FRAMING };
  seq_t    : 0..MAXSEQ-1;
  stat_t   : array [slot_t] of st_t;
  frame_t  : record
               kind : fkind_t;
               st   : stat_t;                    -- undefined unless GOOD
               age  : 0..SDMAX;                  -- ticks since the frame left A
             end;
  blk_t    : record
               seq  : seq_t;                     -- relative: 0 is the oldest live block of the channel
               age  : 0..LOOPLIM;                -- ticks since the frame that replaced its credit left A, if one has
             end;

var
  -- A
  fill     : array [ch_t] of 0..REGION;
  newg     : array [ch_t] of 0..REGION;                    -- granted by the frame being formed
  stand    : array [ch_t] of 0..REGION;                    -- granted by the last complete frame
  gen      : array [ch_t] of array [gen_t] of 0..REGION;   -- replaced grants
  gage     : array [gen_t] of 0..WINDOW;                   -- ticks since the replacement that made it
  ngen     : 0..NGEN;
  alock    : boolean;
  fdue     : boolean;
  ftimer   : 0..FP-1;

  -- links
  sfr      : frame_t;                           -- A->B status message in flight
  link     : array [ch_t] of array [0..MAXLINK-1] of blk_t;   -- B->A blocks in flight, in order per channel
  nlink    : array [ch_t] of 0..MAXLINK;

  -- B
  credit   : array [ch_t] of 0..MB1;
  cage     : array [ch_t] of 0..LOOPLIM;        -- ticks since the replacing frame left A
  synced   : boolean;
  badrun   : 0..LOSECOUNT;
  goodrun  : 0..REGAINCOUNT;
  btrain   : boolean;

  -- budgets and monitors
  errs     : 0..ERRBUDGET;
  locks    : 0..LOCKBUDGET;
  quiet    : array [ch_t] of 0..IDLEBOUND+1;    -- ticks idle without a STARVING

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
begin
  return nlink[c];
end;

function drained(c: ch_t): boolean;
begin
  return fill[c] = 0 & inflight(c) = 0;
end;

-- Grant that the frame in flight will give channel c (its last slot)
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

function total(c: ch_t): 0..(NGEN+2)*REGION;
var n: 0..(NGEN+2)*REGION;
begin
  n := newg[c] + stand[c];
  for g: gen_t do n := n + gen[c][g]; endfor;
  return n;
end;

-- Take an arrival off the oldest count of c that is not 0
procedure take_block(c: ch_t);
var done: boolean;
begin
  done := false;
  for g: gen_t do
    if !done & gen[c][g] > 0 then gen[c][g] := gen[c][g] - 1; done := true; endif;
  endfor;
  if !done & stand[c] > 0 then stand[c] := stand[c] - 1; done := true; endif;
  if !done & newg[c] > 0 then newg[c] := newg[c] - 1; endif;
end;

-- Drop the oldest generation once it has its age, and age the others
procedure age_generations();
begin
  if ngen > 0 then
    if gage[0] = WINDOW then
      for c: ch_t do
        for g: gen_t do
          if g < NGEN - 1 then gen[c][g] := gen[c][g+1]; endif;
        endfor;
        gen[c][NGEN-1] := 0;
      endfor;
      for g: gen_t do
        if g + 1 < ngen then gage[g] := gage[g+1]; else undefine gage[g]; endif;
      endfor;
      ngen := ngen - 1;
    endif;
  endif;
  for g: gen_t do
    if g < ngen then gage[g] := gage[g] + 1; endif;
  endfor;
end;

-- Move the standing grants into a generation and the new grants up
procedure replace();
var join: boolean;
begin
  join := ngen = NGEN;
  for c: ch_t do
    if incal(c) then
      if join then
        gen[c][NGEN-1] := gen[c][NGEN-1] + stand[c];
      else
        gen[c][ngen] := stand[c];
      endif;
      stand[c] := newg[c];
      newg[c] := 0;
    endif;
  endfor;
  if join then
    gage[NGEN-1] := 0;
  else
    gage[ngen] := 0;
    ngen := ngen + 1;
  endif;
end;

-- A's status rule for one channel, at its first slot in the frame
function evaluate(c: ch_t): st_t;
var free: 0..REGION; outst: 0..(NGEN+2)*REGION;
begin
  outst := total(c);
  free := REGION - fill[c];
  if free >= outst + MB1 then
    newg[c] := newg[c] + MB1; return STARVING;
  elsif free >= outst + MB2 then
    newg[c] := newg[c] + MB2; return HUNGRY;
  else
    return SATISFIED;
  endif;
end;

procedure apply_frame(f: frame_t);
begin
  for s: slot_t do
    credit[cal(s)] := grant(f.st[s]);
    undefine cage[cal(s)];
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
    fill[c] := 0;
    newg[c] := 0; stand[c] := REGION;
    for g: gen_t do gen[c][g] := 0; endfor;
    credit[c] := 0; undefine cage[c]; quiet[c] := 0;
  endfor;
  undefine gage; ngen := 0;
  alock := true; fdue := true; ftimer := 0;
  undefine sfr;
  undefine link;
  for c: ch_t do nlink[c] := 0; endfor;
  synced := false; badrun := 0; goodrun := 0; btrain := false;
  errs := ERRBUDGET; locks := LOCKBUDGET;
end;

-- Decide the slots of a frame
procedure decide(var f: stat_t);
begin
  for s: slot_t do
    if PERSLOT = 1 | first(s) then
      f[s] := evaluate(cal(s));
    else
      for t: slot_t do
        if t < s then if cal(t) = cal(s) then f[s] := f[t]; endif; endif;
      endfor;
    endif;
  endfor;
end;

-- A forms a frame, sends its last byte and replaces the grants of its channels
rule "A sends status frame"
  fdue & alock
==>
var fst: stat_t;
begin
  assert isundefined(sfr.kind) "status link overrun: frame sent while the previous one is in flight";
  decide(fst);
  replace();
  sfr.kind := GOOD; sfr.st := fst; sfr.age := 0;
  fdue := false;

  -- Start the loop of blocks sent on the credits that the frame replaces
  for c: ch_t do
    for i: 0..MAXLINK-1 do
      if i < nlink[c] then
        if isundefined(link[c][i].age) then link[c][i].age := 0; endif;
      endif;
    endfor;
    if credit[c] > 0 then
      assert isundefined(cage[c]) "credit replaced twice";
      cage[c] := 0;
    endif;
  endfor;
end;

-- A loses deskew lock while it forms a frame, and framing only cuts the
-- frame before its last byte
rule "A's frame cut by framing only"
  fdue & alock & locks > 0
==>
var fst: stat_t;
begin
  assert isundefined(sfr.kind) "status link overrun: framing sent while a frame is in flight";
  alock := false; locks := locks - 1;
  error_event();
  decide(fst);
  for c: ch_t do
    newg[c] := 0;
    if CUTDROP = 1 then stand[c] := 0; endif;
  endfor;
  sfr.kind := FRAMING; undefine sfr.st; sfr.age := 0;
  fdue := false;
end;

-- A has no deskew lock and sends framing only
rule "A sends framing only"
  fdue & !alock
==>
begin
  assert isundefined(sfr.kind) "status link overrun: frame sent while the previous one is in flight";
  sfr.kind := FRAMING; undefine sfr.st; sfr.age := 0;
  fdue := false;
end;

-- A frame is corrupted or loses a byte, and B sees it as bad
rule "status frame corrupted"
  !isundefined(sfr.kind) & errs > 0 & sfr.kind != BAD
==>
begin
  sfr.kind := BAD; undefine sfr.st;
  errs := errs - 1;
  error_event();
end;

rule "B receives status frame"
  !isundefined(sfr.kind)
==>
var f: frame_t;
begin
  f := sfr; undefine sfr;
  switch f.kind
    case FRAMING:
      zero_credits(); goodrun := 0; btrain := true;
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
          apply_frame(f);
        else
          zero_credits();
        endif;
      endif;
  else
    error "unexpected status message";
  endswitch;
end;

-- B's scheduler sends a burst of n blocks of channel c, debited at once
ruleset c: ch_t; n: 1..MAXBURST do
  rule "B sends burst"
    credit[c] >= n
  ==>
  var m: 0..MAXSEQ;
  begin
    m := fill[c] + nlink[c];
    for k: 1..MAXBURST do
      if k <= n then
        assert nlink[c] < MAXLINK "data link model full";
        assert m < MAXSEQ "sequence space exhausted";
        link[c][nlink[c]].seq := m;
        if isundefined(cage[c]) then undefine link[c][nlink[c]].age; else link[c][nlink[c]].age := cage[c]; endif;
        nlink[c] := nlink[c] + 1; m := m + 1;
      endif;
    endfor;
    credit[c] := credit[c] - n;
    if credit[c] = 0 then undefine cage[c]; endif;
  endrule;
endruleset;

-- The oldest block of channel c on the link reaches A and is written to the region
ruleset c: ch_t do
  rule "block arrives at A"
    nlink[c] > 0
  ==>
  var b: blk_t;
  begin
    b := link[c][0];
    for i: 0..MAXLINK-2 do link[c][i] := link[c][i+1]; endfor;
    undefine link[c][MAXLINK-1];
    nlink[c] := nlink[c] - 1;
    assert fill[c] < REGION "region overflow: block arrives to a full region";
    assert b.seq = fill[c] "data order: block arrives out of send order";
    fill[c] := fill[c] + 1;
    take_block(c);
    if IDLEBUSY = 0 then quiet[c] := 0; endif;
  endrule;
endruleset;

-- A's client reads the oldest block of channel c
ruleset c: ch_t do
  rule "client reads block"
    fill[c] > 0
  ==>
  begin
    fill[c] := fill[c] - 1;
    for i: 0..MAXLINK-1 do
      if i < nlink[c] then link[c][i].seq := link[c][i].seq - 1; endif;
    endfor;
  endrule;
endruleset;

-- A loses deskew lock between frames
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

-- Time passes, unless a frame is due, a message is at its latest delivery
-- or a block is at its loop bound
rule "tick"
  !fdue
  & (isundefined(sfr.kind) | sfr.age < SDMAX)
  & (forall c: ch_t do forall i: 0..MAXLINK-1 do
       i >= nlink[c] | isundefined(link[c][i].age) | link[c][i].age < LOOPLIM endforall endforall)
==>
begin
  if !isundefined(sfr.kind) then sfr.age := sfr.age + 1; endif;
  for c: ch_t do
    for i: 0..MAXLINK-1 do
      if i < nlink[c] then
        if !isundefined(link[c][i].age) then link[c][i].age := link[c][i].age + 1; endif;
      endif;
    endfor;
    if !isundefined(cage[c]) then
      assert cage[c] < LOOPLIM "credit at B outlives the loop bound";
      cage[c] := cage[c] + 1;
    endif;
  endfor;
  age_generations();

  -- Count idle ticks
  for c: ch_t do
    if incal(c) & alock & drained(c) then
      if quiet[c] <= IDLEBOUND then quiet[c] := quiet[c] + 1; endif;
    else
      quiet[c] := 0;
    endif;
  endfor;
  if ftimer = FP - 1 then ftimer := 0; fdue := true; else ftimer := ftimer + 1; endif;
end;

-------------------------------------------------------------------------------

-- Stored blocks are 0..fill-1; each block on the link has a number >= fill
-- and no number is held twice. Written as loops, because rumur evaluates
-- nested quantifiers slowly.
function ownership_ok(): boolean;
var held: array [seq_t] of boolean;
begin
  for c: ch_t do
    for s: seq_t do held[s] := false; endfor;
    for i: 0..MAXLINK-1 do
      if i < nlink[c] then
        if link[c][i].seq < fill[c] then return false; endif;
        if held[link[c][i].seq] then return false; endif;
        held[link[c][i].seq] := true;
      endif;
    endfor;
  endfor;
  return true;
end;

function order_ok(): boolean;
var nxt: 0..MAXSEQ;
begin
  for c: ch_t do
    nxt := fill[c];
    for i: 0..MAXLINK-1 do
      if i < nlink[c] then
        if link[c][i].seq != nxt then return false; endif;
        nxt := nxt + 1;
      endif;
    endfor;
  endfor;
  return true;
end;

invariant "ownership: each block free, in flight or stored, never two owners"
  ownership_ok();

invariant "data order: blocks of a channel in flight are in send order"
  order_ok();

-- Claimed only where the rule is kept and every loop is in bound
invariant "committed blocks (stored + in flight) never exceed the region"
  BEYOND + CUTDROP > 0 | forall c: ch_t do fill[c] + inflight(c) <= REGION endforall;

invariant "accounting: the counts cover in-flight and grantable blocks"
  BEYOND + CUTDROP > 0
  | forall c: ch_t do inflight(c) + credit[c] + pending(c) <= total(c) endforall;

invariant "reservation: stored + counts never exceed the region"
  BEYOND + CUTDROP > 0
  | forall c: ch_t do fill[c] + total(c) <= REGION endforall;

invariant "idle channel: an idle, error-free channel gets STARVING within IDLEBOUND ticks"
  forall c: ch_t do quiet[c] <= IDLEBOUND endforall;

liveness "channel 0 can always be granted STARVING again"
  credit[0] = MB1;

liveness "channel 1 can always be granted STARVING again"
  CALDUP = 1 | credit[1] = MB1;
