-- kotka-spi4 flow control, cycle-level pipeline model (Murphi, checked with rumur).
--
-- One rule, "clock", is one clock cycle of both blocks; its ruleset
-- parameters are the inputs of that cycle (client reads, the link delivering
-- a block, B's scheduler choice, a corrupted frame).  All state is held in
-- the tables of the design: B's credit table, A's five period counts and
-- pending arrivals per channel, the period counter, A's decisions of the frame,
-- A's fill table, the status byte register, B's status slot buffer, the
-- B->A data path (B's transmit queue and the link, one block per cycle) and
-- A's pin->buffer pipeline registers.  A second rule resets A.  See the guide
-- Flow-control models.
--
-- Cycle x, in this order, all reading the registers as of the start of x:
--   B's status receiver takes the byte A formed in cycle x-1; on the DIP byte
--     it refreshes the credit of every slot in slot order (good frame) or
--     zeroes all credits (bad frame);
--   A forms the status byte of cycle x; at a channel's first slot in the
--     frame it decides on the fill and the counts as of the start of x
--     (blocks in the pipeline are not counted, and a block written in x-1 is
--     counted both in the fill and in the counts); a later slot of the
--     channel repeats that status;
--   every channel with an arrival not yet taken off takes one block off its
--     oldest count that is not 0 (an arrival that finds every count at 0 is
--     dropped), so a block written in x-1 comes off in x;
--   if x is the last cycle of a period, every channel then drops its oldest
--     count and starts a new one; the grant of a decision in x goes to the
--     new count; without RTLORDER the decision of that cycle comes after the
--     take-off and the drop and sees the four remaining counts;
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
--   RTLORDER   1: in the last cycle of a period the decision sees all five
--                 counts as of the start of the cycle, and its grant goes to
--                 the new count (the RTL).
--   GRANT_FIRST 1: in the last cycle of a period the grant goes to the old
--                 newest count, which then shifts with it.           must fail
--   DROP_EARLY 1: four counts, so the oldest is dropped one period early.
--                                                                  must fail
--   NEWEST_FIRST 1: arrivals are taken off the newest count first.  must fail
--   NORESET    1: all counts are 0 after reset.                     must fail
--   DROP_FIRST 1: at a period end the oldest count is dropped before the
--                 cycle's take-off.                                 must fail
--   DEBIT_WINS 1: a same-cycle debit overwrites the refresh.         must fail
--   CLAIM      1: claim committed, accounting and reservation in a variant
--                 too; 2: claim committed alone; 3: claim the lag alone.
--   LIVE       0: leave out the liveness properties (safety alone).
--   CALDUP     1: both slots name channel 0.
--   PERSLOT    1: every slot is evaluated (no per-frame decision).
--   LASTSLOT   1: the loop bound is measured from the channel's last slot
--                 in the frame, not from the slot that decided it.
--   SINCEGRANT 1: an arrival stays pending after its take-off and is
--                 cleared only by a grant, so it comes off every cycle.
--   ARR_BYPASS 1: the evaluation also takes off a block written in the same
--                 cycle, while free is as of the start of the cycle.
--   HOLD       N: the status pacing may hold a formed byte in the status
--                 byte register for up to N cycles of each frame; B then
--                 takes nothing and A forms nothing in that cycle.
--   HOLD_UNCOUNTED 1: the window leaves the hold out.            must fail

const
  RTLORDER    : 0;
  GRANT_FIRST : 0;
  DROP_EARLY  : 0;
  NEWEST_FIRST : 0;
  NORESET     : 0;
  DROP_FIRST  : 0;
  DEBIT_WINS  : 0;
  CLAIM       : 0;
  LIVE        : 1;
  CALDUP      : 0;
  PERSLOT     : 0;
  LASTSLOT    : 0;
  SINCEGRANT  : 0;
  ARR_BYPASS  : 0;
  HOLD        : 0;
  HOLD_UNCOUNTED : 0;

  NCH         : 2;
  NSLOT       : 2;
  REGION      : 4;
  MB1         : 2;
  MB2         : 1;
  MAXBURST    : 4;
  ERRBUDGET   : 1;      -- corrupted status frames, in total
  RESETS      : 1;      -- resets of A, in total

  FLEN        : NSLOT + 2;  -- bytes per status frame: framing, slots, DIP-2
  POS_DIP     : NSLOT + 1;  -- position of the DIP-2 byte (framing is 0, slot s is s+1)
  PWAIT       : 1;      -- evaluation .. slot leaving A (status byte register)
  PPIPE       : 1;      -- pipeline registers between A's pins and the fill count
  LOOPMAX     : 6;      -- slot leaves A .. last block it grants at A's pins, cycles
  P           : PWAIT + HOLD * (1 - HOLD_UNCOUNTED) + PPIPE;
  WINDOW      : LOOPMAX + P;
  PERIOD      : (WINDOW + 3) / 4;   -- four periods cover the window, as ceil((LOOPMAX + 96) / 16) qtr cycles do
  NCOUNT      : 5 - DROP_EARLY;
  VARIANT     : GRANT_FIRST + DROP_FIRST + DROP_EARLY + NEWEST_FIRST + NORESET + DEBIT_WINS + LASTSLOT + SINCEGRANT + ARR_BYPASS
                + HOLD_UNCOUNTED;
  CREDLIFE    : NSLOT + FLEN + 2 * HOLD;   -- oldest grant a credit may hold (slot 0, until the next DIP)

  MAXLINK     : 8;
  MAXSEQ      : 8;

type
  ch_t     : 0..NCH-1;
  slot_t   : 0..NSLOT-1;
  pos_t    : 0..FLEN-1;
  st_t     : enum { STARVING, HUNGRY, SATISFIED };
  seq_t    : 0..MAXSEQ-1;
  cnt_t    : 0..NCOUNT-1;        -- 0 is the oldest period, NCOUNT-1 the newest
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
  count    : array [ch_t] of array [cnt_t] of 0..REGION;   -- blocks granted in each of the last periods
  arr      : array [ch_t] of 0..MAXSEQ;      -- blocks written and not yet taken off the counts
  left     : 0..PERIOD-1;                    -- cycles left in the period after this one
  dec      : array [ch_t] of st_t;           -- status decided in this frame, kept until the channel's last slot
  fpos     : pos_t;                          -- byte of the status frame A forms this cycle
  sreg     : st_t;                           -- status byte register (slot bytes; else undefined)
  fheld    : 0..HOLD;                        -- cycles held since A formed the frame's framing byte
  pst      : array [0..PPIPE-1] of pblk_t;   -- pin->buffer pipeline registers (undefined = empty)
  -- B
  sbuf     : array [slot_t] of st_t;         -- slot statuses of the frame being received
  sage     : array [slot_t] of 0..NSLOT+HOLD;  -- cycles since B took the slot's byte, until the DIP
  credit   : array [ch_t] of 0..MB1;
  cage     : array [ch_t] of 0..CREDLIFE+1;  -- cycles since the granting slot left A; undefined if credit = 0
  -- B's transmit queue and the link, FIFO
  link     : array [0..MAXLINK-1] of blk_t;
  nlink    : 0..MAXLINK;
  -- environment
  errs     : 0..ERRBUDGET;
  resets   : 0..RESETS;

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

function total(c: ch_t): 0..NCOUNT*REGION;
var n: 0..NCOUNT*REGION;
begin
  n := 0;
  for i: cnt_t do n := n + count[c][i]; endfor;
  return n;
end;

-- Drop the oldest count of c and start a new one
procedure shift(c: ch_t);
begin
  for i: cnt_t do
    if i < NCOUNT - 1 then count[c][i] := count[c][i+1]; endif;
  endfor;
  count[c][NCOUNT-1] := 0;
end;

-- Take one block off the oldest count of c that is not 0
procedure take_block(c: ch_t);
var done: boolean; i: cnt_t;
begin
  done := false;
  for k: cnt_t do
    if NEWEST_FIRST = 1 then i := NCOUNT - 1 - k; else i := k; endif;
    if !done & count[c][i] > 0 then
      count[c][i] := count[c][i] - 1; done := true;
    endif;
  endfor;
end;

-- Take the oldest pending arrival of c off, after the drop with DROP_FIRST
procedure update(c: ch_t; ends: boolean);
begin
  if ends & DROP_FIRST = 1 then shift(c); endif;
  if arr[c] > 0 then
    take_block(c);
    if SINCEGRANT = 0 then arr[c] := arr[c] - 1; endif;
  endif;
end;

-- A's status rule (one channel) on the counts as they stand; returns the
-- status, and the grant through g for the caller to add.
function evaluate(c: ch_t; var g: 0..MB1): st_t;
var free: 0..REGION; outst: 0..NCOUNT*REGION;
begin
  outst := total(c);
  free := REGION - fill[c];
  if free >= outst + MB1 then
    g := MB1;
    if SINCEGRANT = 1 then arr[c] := 0; endif;
    return STARVING;
  elsif free >= outst + MB2 then
    g := MB2;
    if SINCEGRANT = 1 then arr[c] := 0; endif;
    return HUNGRY;
  else
    g := 0;
    return SATISFIED;
  endif;
end;

-- grant that B will take for channel c from the frame in progress (its last slot)
function pending(c: ch_t): 0..MB1;
var prev: pos_t;
begin
  prev := (fpos + FLEN - 1) % FLEN;
  for s: slot_t do
    if cal(s) = c & last(s) then
      if !isundefined(sbuf[s]) then return grant(sbuf[s]); endif;
      if prev = s + 1 then return grant(sreg); endif;
      if !isundefined(dec[c]) then return grant(dec[c]); endif;
    endif;
  endfor;
  return 0;
end;

procedure reset_counts();
begin
  for c: ch_t do
    for i: cnt_t do count[c][i] := 0; endfor;
    if NORESET = 0 then count[c][NCOUNT-1] := REGION; endif;
    arr[c] := 0;
  endfor;
  left := PERIOD - 1;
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

-- The frame length and the period are unrelated in the design, so the first
-- period may end at any phase of the frame.
ruleset phase: 0..PERIOD-1 do
startstate "reset"
begin
  for c: ch_t do
    fill[c] := 0; credit[c] := 0; undefine cage[c];
  endfor;
  reset_counts();
  left := phase;
  undefine dec;
  fpos := 1;                    -- so that B takes a framing byte first
  undefine sreg; undefine pst; undefine sbuf; undefine sage;
  fheld := 0;
  undefine link; nlink := 0;
  errs := ERRBUDGET;
  resets := RESETS;
end;
endruleset;

-- A is reset at a frame boundary while B keeps its credit and the link its
-- blocks.  The stored blocks and those in A's pipeline are lost, and the
-- blocks on the link are renumbered to follow on from an empty region.
rule "A resets"
  resets > 0 & fpos = 1
==>
var lost: array [ch_t] of 0..REGION+PPIPE;
begin
  for c: ch_t do lost[c] := fill[c]; fill[c] := 0; endfor;
  for k: 0..PPIPE-1 do
    if !isundefined(pst[k].ch) then lost[pst[k].ch] := lost[pst[k].ch] + 1; endif;
  endfor;
  undefine pst;
  for i: 0..MAXLINK-1 do
    if i < nlink then link[i].seq := link[i].seq - lost[link[i].ch]; endif;
  endfor;
  reset_counts();
  resets := resets - 1;
end;

ruleset rd0: boolean; rd1: boolean; dlv: boolean; pk: 0..NCH; n: 1..MAXBURST; bad: boolean; hold: boolean do
rule "clock"
  (!rd0 | fill[0] > 0) & (!rd1 | fill[1] > 0)
  & (!hold | (fheld < HOLD & !bad))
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
  ends     : boolean;
  updated  : array [ch_t] of boolean;
  gnt      : array [ch_t] of 0..MB1;
  g        : 0..MB1;
begin
  undefine rage;
  for c: ch_t do refr[c] := false; rcred[c] := 0; updated[c] := false; gnt[c] := 0; endfor;
  zero := false;
  bypass := 0;
  ends := left = 0;
  rd[0] := rd0; rd[1] := rd1;

  -- B's status receiver: the byte A formed in the previous cycle, unless it is held
  prev := (fpos + FLEN - 1) % FLEN;
  if hold then
    fheld := fheld + 1;
  elsif prev >= 1 & prev <= NSLOT then
    sbuf[prev - 1] := sreg;
    sage[prev - 1] := 0;
  elsif prev = POS_DIP then
    if bad then
      zero := true; errs := errs - 1;          -- DIP-2 error: hold every credit at zero
    else
      for s: slot_t do                          -- slot order; a later slot replaces
        refr[cal(s)] := true;
        rcred[cal(s)] := grant(sbuf[s]);
        if PERSLOT = 1 | LASTSLOT = 1 | first(s) then
          rage[cal(s)] := sage[s];              -- cycles since the deciding slot left A
        endif;
      endfor;
    endif;
    undefine sbuf; undefine sage;
  endif;

  -- A forms the status byte of this cycle, unless the last one is held
  if !hold then
    if fpos >= 1 & fpos <= NSLOT then
      slot := fpos - 1; channel := cal(slot);
      if PERSLOT = 1 | first(slot) then
        if ARR_BYPASS = 1 & !isundefined(pst[PPIPE-1].ch) then
          if pst[PPIPE-1].ch = channel then bypass := 1; take_block(channel); endif;
        endif;
        if ends & RTLORDER = 0 & GRANT_FIRST = 0 & !updated[channel] then
          update(channel, ends);
          if DROP_FIRST = 0 then shift(channel); endif;
          updated[channel] := true;
        endif;
        sreg := evaluate(channel, g);
        if ends & GRANT_FIRST = 1 then
          count[channel][NCOUNT-1] := count[channel][NCOUNT-1] + g;
        else
          gnt[channel] := gnt[channel] + g;
        endif;
      else
        sreg := dec[channel];
      endif;
      if last(slot) then undefine dec[channel]; else dec[channel] := sreg; endif;
    else
      undefine sreg;
    endif;
    fpos := (fpos + 1) % FLEN;
    if fpos = 1 then fheld := 0; endif;
  endif;

  -- take one arrival as of the start of the cycle off, end the period, add the grants
  for c: ch_t do
    if !updated[c] then
      update(c, ends);
      if ends & GRANT_FIRST = 1 then
        count[c][NCOUNT-1] := count[c][NCOUNT-1] + gnt[c]; gnt[c] := 0;
      endif;
      if ends & DROP_FIRST = 0 then shift(c); endif;
    endif;
    count[c][NCOUNT-1] := count[c][NCOUNT-1] + gnt[c];
  endfor;
  if ends then left := PERIOD - 1; else left := left - 1; endif;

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
  endfor;
  for s: slot_t do
    if !isundefined(sage[s]) then sage[s] := sage[s] + 1; endif;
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

-- Claimed only where the rule is kept as specified, unless CLAIM is set.
invariant "committed blocks (stored + in flight) never exceed the region"
  VARIANT > 0 & (CLAIM = 0 | CLAIM = 3) | forall c: ch_t do fill[c] + inflight(c) <= REGION endforall;

invariant "accounting: the counts cover arrived, in-flight and grantable blocks"
  VARIANT > 0 & CLAIM != 1
  | forall c: ch_t do inflight(c) + credit[c] + pending(c) + arr[c] <= total(c) endforall;

invariant "reservation: stored + counts - arrived never exceeds the region"
  VARIANT > 0 & CLAIM != 1
  | forall c: ch_t do fill[c] + total(c) <= REGION + arr[c] endforall;

invariant "lag: an arrival is taken off in the cycle after its write"
  SINCEGRANT = 1 & CLAIM != 3 | forall c: ch_t do arr[c] <= 1 endforall;

invariant "credit lifetime: a credit never outlives one frame after its slot"
  forall c: ch_t do credit[c] = 0 | cage[c] <= CREDLIFE endforall;

liveness "channel 0 can always be granted STARVING again"
  LIVE = 0 | credit[0] = MB1;

liveness "channel 1 can always be granted STARVING again"
  LIVE = 0 | CALDUP = 1 | credit[1] = MB1;
