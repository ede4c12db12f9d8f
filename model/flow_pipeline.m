-- kotka-spi4 flow control, cycle-level pipeline model (Murphi, checked with rumur).
--
-- One rule, "clock", is one clock cycle of both blocks; its ruleset
-- parameters are the inputs of that cycle (client reads, the link delivering
-- a block, B's scheduler choice, a corrupted frame).  All state is held in
-- the tables of the design: B's credit table, A's outstanding, stamp and
-- arrived tables, A's decisions of the frame, A's fill table, the status
-- byte register, B's status slot buffer, the
-- B->A data path (B's transmit queue and the link, one block per cycle) and
-- A's pin->buffer pipeline registers.  See the guide Flow-control models.
--
-- Cycle x, in this order, all reading the registers as of the start of x:
--   B's status receiver takes the byte A formed in cycle x-1; on the DIP byte
--     it refreshes the credit of every slot in slot order (good frame) or
--     zeroes all credits (bad frame);
--   A forms the status byte of cycle x; at a channel's first slot in the
--     frame it evaluates the channel with the fill and arrived counts as of
--     the start of x (blocks in the pipeline are not counted), and a later
--     slot of the channel repeats that status;
--   B's scheduler reads the credit as of the start of x, sends a burst of n
--     blocks and debits n; a refresh of the same channel in x wins;
--   the link delivers at most one block to A's pins; A's pipeline shifts;
--     the block leaving its last stage is written to the region (fill + 1,
--     arrived + 1);
--   the client may read one block per channel (fill - 1, seen from x+1).
--
-- Ages are "cycles since": at cycle x a stored age is x - event cycle.
--
-- Switches (the make target generates variants by rewriting these lines):
--   PZERO      1: Window = LoopMax (P taken as 0).                must fail
--   EXPIRE_GE  1: a grant expires when age >= Window (not >).      must fail
--   DEBIT_WINS 1: a same-cycle debit overwrites the refresh.       must fail
--   CALDUP     1: both slots name channel 0.
--   PERSLOT    1: every slot is evaluated (no per-frame decision).
--   LASTSLOT   1: the loop bound is measured from the channel's last slot
--                 in the frame, not from the slot that decided it.
--   SINCEGRANT 1: the arrived count is cleared only by a grant.
--   ARR_BYPASS 1: the evaluation also takes off a block written in the same
--                 cycle, while free is as of the start of the cycle.

const
  PZERO       : 0;
  EXPIRE_GE   : 0;
  DEBIT_WINS  : 0;
  CALDUP      : 0;
  PERSLOT     : 0;
  LASTSLOT    : 0;
  SINCEGRANT  : 0;
  ARR_BYPASS  : 0;

  NCH         : 2;
  NSLOT       : 2;
  REGION      : 4;
  MB1         : 2;
  MB2         : 1;
  MAXBURST    : 4;
  ERRBUDGET   : 1;      -- corrupted status frames, in total

  FLEN        : NSLOT + 2;  -- bytes per status frame: framing, slots, DIP-2
  POS_DIP     : NSLOT + 1;  -- position of the DIP-2 byte (framing is 0, slot s is s+1)
  PWAIT       : 1;      -- evaluation .. slot leaving A (status byte register)
  PPIPE       : 1;      -- pipeline registers between A's pins and the fill count
  LOOPMAX     : 6;      -- slot leaves A .. last block it grants at A's pins, cycles
  P           : (1 - PZERO) * (PWAIT + PPIPE);
  WINDOW      : LOOPMAX + P;
  CREDLIFE    : NSLOT + FLEN;   -- oldest grant a credit may hold (slot 0, until the next DIP)

  MAXLINK     : 8;
  MAXSEQ      : 8;

type
  ch_t     : 0..NCH-1;
  slot_t   : 0..NSLOT-1;
  pos_t    : 0..FLEN-1;
  st_t     : enum { STARVING, HUNGRY, SATISFIED };
  seq_t    : 0..MAXSEQ-1;
  blk_t    : record
               ch   : ch_t;
               seq  : seq_t;          -- relative: 0 is the oldest live block of ch
               age  : 0..LOOPMAX;     -- cycles since the granting slot left A
             end;
  pblk_t   : record
               ch   : ch_t;
               seq  : seq_t;
             end;

var
  -- A
  fill     : array [ch_t] of 0..REGION;
  outst    : array [ch_t] of 0..REGION;
  sage     : array [ch_t] of 0..WINDOW+1;    -- cycles since stamp, saturating; undefined if outst = 0
  arr      : array [ch_t] of 0..MAXSEQ;      -- blocks written since outst was last updated
  dec      : array [ch_t] of st_t;           -- status decided in this frame, kept until the channel's last slot
  fpos     : pos_t;                          -- byte of the status frame A forms this cycle
  sreg     : st_t;                           -- status byte register (slot bytes; else undefined)
  pst      : array [0..PPIPE-1] of pblk_t;   -- pin->buffer pipeline registers (undefined = empty)
  -- B
  sbuf     : array [slot_t] of st_t;         -- slot statuses of the frame being received
  credit   : array [ch_t] of 0..MB1;
  cage     : array [ch_t] of 0..CREDLIFE+1;  -- cycles since the granting slot left A; undefined if credit = 0
  -- B's transmit queue and the link, FIFO
  link     : array [0..MAXLINK-1] of blk_t;
  nlink    : 0..MAXLINK;
  -- environment
  errs     : 0..ERRBUDGET;

-------------------------------------------------------------------------------

function cal(s: slot_t): ch_t;
begin
  if CALDUP = 1 then return 0; else return s; endif;
end;

function first(s: slot_t): boolean;
begin
  return !exists t: slot_t do t < s & cal(t) = cal(s) endexists;
end;

function last(s: slot_t): boolean;
begin
  return !exists t: slot_t do t > s & cal(t) = cal(s) endexists;
end;

function grant(st: st_t): 0..MB1;
begin
  switch st
    case STARVING: return MB1;
    case HUNGRY:   return MB2;
    else           return 0;
  endswitch;
end;

function inflight(c: ch_t): 0..MAXLINK+PPIPE;
var n: 0..MAXLINK+PPIPE;
begin
  n := 0;
  for i: 0..MAXLINK-1 do
    if i < nlink then if link[i].ch = c then n := n + 1; endif; endif;
  endfor;
  for k: 0..PPIPE-1 do
    if !isundefined(pst[k].ch) then if pst[k].ch = c then n := n + 1; endif; endif;
  endfor;
  return n;
end;

function expired(c: ch_t): boolean;
begin
  if EXPIRE_GE = 1 then return sage[c] >= WINDOW; else return sage[c] > WINDOW; endif;
end;

-- A's status rule (one channel); sees the fill and arrived counts as of the
-- start of the cycle.  bypass is the block written in this cycle (ARR_BYPASS).
function evaluate(c: ch_t; bypass: 0..1): st_t;
var free: 0..REGION; gone: boolean;
begin
  gone := false;
  if outst[c] > 0 then gone := expired(c); endif;
  if gone then
    outst[c] := 0; undefine sage[c]; arr[c] := 0;
  else
    if arr[c] + bypass >= outst[c] then
      outst[c] := 0; undefine sage[c];
    else
      outst[c] := outst[c] - arr[c] - bypass;
    endif;
    if SINCEGRANT = 0 then arr[c] := 0; endif;
  endif;
  free := REGION - fill[c];
  if free >= outst[c] + MB1 then
    outst[c] := outst[c] + MB1; sage[c] := 0;
    if SINCEGRANT = 1 then arr[c] := 0; endif;
    return STARVING;
  elsif free >= outst[c] + MB2 then
    outst[c] := outst[c] + MB2; sage[c] := 0;
    if SINCEGRANT = 1 then arr[c] := 0; endif;
    return HUNGRY;
  else
    return SATISFIED;
  endif;
end;

-- The loop bound is a promise of the environment: a choice is allowed only
-- if every block in the queue (one delivered per cycle) can still reach A's
-- pins within LOOPMAX of its granting slot leaving A.
function feasible(dlv: boolean; pk: 0..NCH; n: 1..MAXBURST): boolean;
var m: 0..MAXLINK; j: 0..MAXLINK+MAXBURST;
begin
  j := 0;
  for i: 0..MAXLINK-1 do
    if i < nlink & !(dlv & i = 0) then
      if link[i].age + 1 + j > LOOPMAX then return false; endif;
      j := j + 1;
    endif;
  endfor;
  if pk < NCH then
    if j + n > MAXLINK then return false; endif;
    for k: 1..MAXBURST do
      if k <= n then
        if cage[pk] + 1 + j > LOOPMAX then return false; endif;
        j := j + 1;
      endif;
    endfor;
  endif;
  return true;
end;

-------------------------------------------------------------------------------

startstate "reset"
begin
  for c: ch_t do
    fill[c] := 0; outst[c] := 0; undefine sage[c]; arr[c] := 0;
    credit[c] := 0; undefine cage[c];
  endfor;
  undefine dec;
  fpos := 1;                    -- so that B takes a framing byte first
  undefine sreg; undefine pst; undefine sbuf;
  undefine link; nlink := 0;
  errs := ERRBUDGET;
end;

ruleset rd0: boolean; rd1: boolean; dlv: boolean; pk: 0..NCH; n: 1..MAXBURST; bad: boolean do
rule "clock"
  (!rd0 | fill[0] > 0) & (!rd1 | fill[1] > 0)
  & (!dlv | nlink > 0)
  & (pk = NCH -> n = 1)
  & (pk < NCH -> credit[pk] >= n)
  & (!bad | (errs > 0 & fpos = (POS_DIP + 1) % FLEN))
  & feasible(dlv, pk, n)
==>
var
  prev     : pos_t;
  refr     : array [ch_t] of boolean;
  rcred    : array [ch_t] of 0..MB1;
  rage     : array [ch_t] of 0..CREDLIFE+1;
  zero     : boolean;
  b        : pblk_t;
  wr       : boolean;
  m        : 0..MAXSEQ;
  rd       : array [ch_t] of boolean;
  slot     : slot_t;
  channel  : ch_t;
  bypass   : 0..1;
begin
  undefine rage;
  for c: ch_t do refr[c] := false; rcred[c] := 0; endfor;
  zero := false;
  bypass := 0;
  rd[0] := rd0; rd[1] := rd1;

  -- B's status receiver: the byte A formed in the previous cycle
  prev := (fpos + FLEN - 1) % FLEN;
  if prev >= 1 & prev <= NSLOT then
    sbuf[prev - 1] := sreg;
  elsif prev = POS_DIP then
    if bad then
      zero := true; errs := errs - 1;          -- DIP-2 error: hold every credit at zero
    else
      for s: slot_t do                          -- slot order; a later slot replaces
        refr[cal(s)] := true;
        rcred[cal(s)] := grant(sbuf[s]);
        if PERSLOT = 1 | LASTSLOT = 1 | first(s) then
          rage[cal(s)] := NSLOT - s;            -- the deciding slot left A NSLOT - s cycles ago
        endif;
      endfor;
    endif;
    undefine sbuf;
  endif;

  -- A forms the status byte of this cycle
  if fpos >= 1 & fpos <= NSLOT then
    slot := fpos - 1; channel := cal(slot);
    if PERSLOT = 1 | first(slot) then
      if ARR_BYPASS = 1 & !isundefined(pst[PPIPE-1].ch) then
        if pst[PPIPE-1].ch = channel then bypass := 1; endif;
      endif;
      sreg := evaluate(channel, bypass);
    else
      sreg := dec[channel];
    endif;
    if last(slot) then undefine dec[channel]; else dec[channel] := sreg; endif;
  else
    undefine sreg;
  endif;
  fpos := (fpos + 1) % FLEN;

  -- B's scheduler: burst from the credit as of the start of the cycle
  if pk < NCH then
    m := fill[pk] + inflight(pk);
    for k: 1..MAXBURST do
      if k <= n then
        assert m < MAXSEQ "sequence space exhausted";
        link[nlink].ch := pk; link[nlink].seq := m; link[nlink].age := cage[pk];
        nlink := nlink + 1; m := m + 1;
      endif;
    endfor;
  endif;

  -- credit table write: zero (bad frame) > refresh > debit, unless DEBIT_WINS
  for c: ch_t do
    if zero then
      credit[c] := 0; undefine cage[c];
    elsif refr[c] & !(DEBIT_WINS = 1 & pk = c) then
      credit[c] := rcred[c];
      if rcred[c] > 0 then cage[c] := rage[c]; else undefine cage[c]; endif;
    elsif pk = c then
      credit[c] := credit[c] - n;
      if credit[c] = 0 then undefine cage[c]; endif;
    endif;
  endfor;

  -- A's pipeline: last stage to the region, shift, the delivered block into stage 0
  wr := !isundefined(pst[PPIPE-1].ch);
  if wr then
    b := pst[PPIPE-1];
    assert fill[b.ch] < REGION "region overflow: block arrives to a full region";
    assert b.seq = fill[b.ch] "data order: block written out of send order";
  endif;
  for k: 0..PPIPE-1 do
    if k < PPIPE-1 then pst[PPIPE-1-k] := pst[PPIPE-2-k]; endif;
  endfor;
  undefine pst[0];
  if dlv then
    pst[0].ch := link[0].ch; pst[0].seq := link[0].seq;
    for i: 0..MAXLINK-2 do link[i] := link[i+1]; endfor;
    undefine link[MAXLINK-1];
    nlink := nlink - 1;
  endif;
  if wr then
    fill[b.ch] := fill[b.ch] + 1;
    if bypass = 0 then arr[b.ch] := arr[b.ch] + 1; endif;    -- a bypassed block is already taken off
  endif;

  -- client reads; renumber the live blocks of that channel
  for c: ch_t do
    if rd[c] then
      fill[c] := fill[c] - 1;
      for i: 0..MAXLINK-1 do
        if i < nlink then if link[i].ch = c then link[i].seq := link[i].seq - 1; endif; endif;
      endfor;
      for k: 0..PPIPE-1 do
        if !isundefined(pst[k].ch) then if pst[k].ch = c then pst[k].seq := pst[k].seq - 1; endif; endif;
      endfor;
    endif;
  endfor;

  -- ages for the next cycle
  for i: 0..MAXLINK-1 do
    if i < nlink then
      assert link[i].age < LOOPMAX "loop bound violated (model error)";
      link[i].age := link[i].age + 1;
    endif;
  endfor;
  for c: ch_t do
    if credit[c] > 0 then cage[c] := cage[c] + 1; endif;
    if outst[c] > 0 then if sage[c] <= WINDOW then sage[c] := sage[c] + 1; endif; endif;
  endfor;
end;
endruleset;

-------------------------------------------------------------------------------

function ownership_ok(): boolean;
var cnt: array [ch_t] of array [seq_t] of boolean;
begin
  for c: ch_t do for s: seq_t do cnt[c][s] := false; endfor; endfor;
  for k: 0..PPIPE-1 do
    if !isundefined(pst[k].ch) then
      if pst[k].seq < fill[pst[k].ch] then return false; endif;
      if cnt[pst[k].ch][pst[k].seq] then return false; endif;
      cnt[pst[k].ch][pst[k].seq] := true;
    endif;
  endfor;
  for i: 0..MAXLINK-1 do
    if i < nlink then
      if link[i].seq < fill[link[i].ch] then return false; endif;
      if cnt[link[i].ch][link[i].seq] then return false; endif;
      cnt[link[i].ch][link[i].seq] := true;
    endif;
  endfor;
  return true;
end;

-- order: oldest first = last pipeline stage, ..., first stage, link head, ..., link tail
function order_ok(): boolean;
var nxt: array [ch_t] of 0..MAXSEQ;
begin
  for c: ch_t do nxt[c] := fill[c]; endfor;
  for k: 0..PPIPE-1 do
    if !isundefined(pst[PPIPE-1-k].ch) then
      if pst[PPIPE-1-k].seq != nxt[pst[PPIPE-1-k].ch] then return false; endif;
      nxt[pst[PPIPE-1-k].ch] := nxt[pst[PPIPE-1-k].ch] + 1;
    endif;
  endfor;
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

invariant "credit lifetime: a credit never outlives one frame after its slot"
  forall c: ch_t do credit[c] = 0 | cage[c] <= CREDLIFE endforall;

liveness "channel 0 can always be granted STARVING again"
  credit[0] = MB1;

liveness "channel 1 can always be granted STARVING again"
  CALDUP = 1 | credit[1] = MB1;
