-- Flow control, cycle model

const
  -- variants
  RTLORDER     : 0;   -- decide on the counts as of the start of every cycle
  GRANT_FIRST  : 0;   -- a grant made in a replacing cycle joins the replaced frame
  DROP_EARLY   : 0;   -- drop a generation one cycle early
  NEWEST_FIRST : 0;   -- take arrivals off the newest count first
  NORESET      : 0;   -- no standing grant after reset
  DROP_FIRST   : 0;   -- drop a generation before the take-off of its cycle
  DEBIT_WINS   : 0;   -- a same-cycle debit overwrites the refresh
  SINCEGRANT   : 0;   -- an arrival stays pending until a grant clears it
  ARR_BYPASS   : 0;   -- a decision takes off the block written in its own cycle
  CLAIM        : 0;   -- claim the invariants in a variant (1 all, 2 committed, 3 lag)
  LIVE         : 1;
  CALDUP       : 0;   -- both slots name channel 0
  PERSLOT      : 0;   -- every slot is evaluated

  -- sizes
  NCH          : 2;
  NSLOT        : 2;
  REGION       : 4;
  MB1          : 2;
  MB2          : 1;
  MAXBURST     : 4;
  ERRBUDGET    : 1;   -- corrupted status frames
  RESETS       : 1;   -- resets of A
  NGEN         : 2;   -- generations of replaced grants

  -- bytes of a frame: framing with slot 0, slot 1, DIP-2 (the last byte)
  FLEN         : NSLOT + 1;
  POS_DIP      : NSLOT;
  PPIPE        : 1;   -- registers from A's pins to the fill count
  LOOPMAX      : 2;   -- last byte leaves A .. last block on a credit it replaced at A's pins
  -- The window adds the pipeline to the fill count and the cycle from the
  -- write to its take-off. The last byte leaves A in the cycle of the
  -- replacement, so no send path is left to cover.
  WINDOW       : LOOPMAX + PPIPE + 1;
  RETIRE       : WINDOW - DROP_EARLY;
  VARIANT      : GRANT_FIRST + DROP_FIRST + DROP_EARLY + NEWEST_FIRST + NORESET + DEBIT_WINS + SINCEGRANT + ARR_BYPASS;

  MAXLINK      : 8;
  MAXSEQ       : 8;

type
  ch_t     : 0..NCH-1;
  slot_t   : 0..NSLOT-1;
  pos_t    : 0..FLEN-1;
  gen_t    : 0..NGEN-1;          -- 0 is the oldest generation
  st_t     : enum { STARVING, HUNGRY, SATISFIED };
  seq_t    : 0..MAXSEQ-1;
  blk_t    : record
               ch   : ch_t;
               seq  : seq_t;          -- relative: 0 is the oldest live block of ch
               age  : 0..LOOPMAX;     -- cycles since the frame that replaced its credit left A, if one has
             end;
  pblk_t   : record
               ch   : ch_t;
               seq  : seq_t;
             end;

var
  -- A
  fill     : array [ch_t] of 0..REGION;
  newg     : array [ch_t] of 0..REGION;                    -- granted by the frame being formed
  stand    : array [ch_t] of 0..REGION;                    -- granted by the last complete frame
  gen      : array [ch_t] of array [gen_t] of 0..REGION;   -- replaced grants
  gage     : array [gen_t] of 0..WINDOW;     -- cycles since the replacement that made it
  ngen     : 0..NGEN;
  arr      : array [ch_t] of 0..MAXSEQ;      -- blocks written and not yet taken off
  fdone    : boolean;                        -- the last byte was handed over, the next replaces
  dec      : array [ch_t] of st_t;           -- status decided in this frame, kept until the channel's last slot
  fpos     : pos_t;                          -- byte of the status frame A forms this cycle
  sreg     : st_t;                           -- status byte register (undefined for DIP-2)
  pst      : array [0..PPIPE-1] of pblk_t;   -- pin->buffer pipeline registers (undefined = empty)
  -- B
  sbuf     : array [slot_t] of st_t;         -- slot statuses of the frame being received
  credit   : array [ch_t] of 0..MB1;
  cage     : array [ch_t] of 0..FLEN+1;      -- cycles since the refresh; undefined if credit = 0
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

function total(c: ch_t): 0..(NGEN+2)*REGION;
var n: 0..(NGEN+2)*REGION;
begin
  n := newg[c] + stand[c];
  for g: gen_t do n := n + gen[c][g]; endfor;
  return n;
end;

-- Take one block off the oldest count of c that is not 0
procedure take_block(c: ch_t);
var done: boolean; i: gen_t;
begin
  done := false;
  if NEWEST_FIRST = 1 then
    if newg[c] > 0 then newg[c] := newg[c] - 1; done := true; endif;
    if !done & stand[c] > 0 then stand[c] := stand[c] - 1; done := true; endif;
  endif;
  for k: gen_t do
    if NEWEST_FIRST = 1 then i := NGEN - 1 - k; else i := k; endif;
    if !done & gen[c][i] > 0 then gen[c][i] := gen[c][i] - 1; done := true; endif;
  endfor;
  if NEWEST_FIRST = 0 then
    if !done & stand[c] > 0 then stand[c] := stand[c] - 1; done := true; endif;
    if !done & newg[c] > 0 then newg[c] := newg[c] - 1; done := true; endif;
  endif;
end;

-- Drop the oldest generation once it has its age
procedure drop();
begin
  if ngen > 0 then
    if gage[0] = RETIRE then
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
end;

-- Take one pending arrival of every channel off, and drop
procedure take_off_and_drop();
begin
  if DROP_FIRST = 1 then drop(); endif;
  for c: ch_t do
    if arr[c] > 0 then
      take_block(c);
      if SINCEGRANT = 0 then arr[c] := arr[c] - 1; endif;
    endif;
  endfor;
  if DROP_FIRST = 0 then drop(); endif;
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

-- A's status rule for one channel; the grant goes back through g
function evaluate(c: ch_t; var g: 0..MB1): st_t;
var free: 0..REGION; outst: 0..(NGEN+2)*REGION;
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

-- Grant that B will take for channel c from the frame in progress (its last slot)
function pending(c: ch_t): 0..MB1;
var prev: pos_t;
begin
  prev := (fpos + FLEN - 1) % FLEN;
  for s: slot_t do
    if cal(s) = c & last(s) then
      if !isundefined(sbuf[s]) then return grant(sbuf[s]); endif;
      if prev = s then return grant(sreg); endif;
      if !isundefined(dec[c]) then return grant(dec[c]); endif;
    endif;
  endfor;
  return 0;
end;

procedure reset_counts();
begin
  for c: ch_t do
    newg[c] := 0;
    if NORESET = 0 then stand[c] := REGION; else stand[c] := 0; endif;
    for g: gen_t do gen[c][g] := 0; endfor;
    arr[c] := 0;
  endfor;
  undefine gage;
  ngen := 0;
  fdone := false;
end;

-- The loop bound is the environment's promise. A block whose credit is not
-- yet replaced has its loop start at B's next take of a last byte, d
-- cycles ahead, so a choice is allowed only if every queued block, one
-- delivered a cycle, can still meet its own bound.
function feasible(dlv: boolean; pk: 0..NCH; n: 1..MAXBURST): boolean;
var j: 0..MAXLINK+MAXBURST; d: 0..FLEN-1;
begin
  d := (FLEN - fpos) % FLEN;
  j := 0;
  for i: 0..MAXLINK-1 do
    if i < nlink & !(dlv & i = 0) then
      if isundefined(link[i].age) then
        if 1 + j > LOOPMAX + d then return false; endif;
      else
        if link[i].age + 1 + j > LOOPMAX then return false; endif;
      endif;
      j := j + 1;
    endif;
  endfor;
  if pk < NCH then
    if j + n > MAXLINK then return false; endif;
    for k: 1..MAXBURST do
      if k <= n then
        if 1 + j > LOOPMAX + d then return false; endif;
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
    fill[c] := 0; credit[c] := 0; undefine cage[c];
  endfor;
  reset_counts();
  undefine dec;
  fpos := 0;
  undefine sreg; undefine pst; undefine sbuf;
  undefine link; nlink := 0;
  errs := ERRBUDGET;
  resets := RESETS;
end;

-- A is reset after forming a last byte. B keeps its credit and will still
-- take that byte, and the link keeps its blocks. The stored blocks and
-- those in A's pipeline are lost, and the blocks on the link are renumbered
-- to follow on from an empty region.
rule "A resets"
  resets > 0 & fpos = 0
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

ruleset rd0: boolean; rd1: boolean; dlv: boolean; pk: 0..NCH; n: 1..MAXBURST; bad: boolean do
rule "clock"
  (!rd0 | fill[0] > 0) & (!rd1 | fill[1] > 0)
  & (!dlv | nlink > 0)
  & (pk = NCH -> n = 1)
  & (pk < NCH -> credit[pk] >= n)
  & (!bad | (errs > 0 & fpos = 0 & !isundefined(sbuf[0])))
  & feasible(dlv, pk, n)
==>
var
  prev     : pos_t;
  frame    : boolean;
  refr     : array [ch_t] of boolean;
  rcred    : array [ch_t] of 0..MB1;
  zero     : boolean;
  b        : pblk_t;
  wr       : boolean;
  m        : 0..MAXSEQ;
  rd       : array [ch_t] of boolean;
  slot     : slot_t;
  channel  : ch_t;
  bypass   : 0..1;
  early    : boolean;
  gnt      : array [ch_t] of 0..2*MB1;
  g        : 0..MB1;
begin
  for c: ch_t do refr[c] := false; rcred[c] := 0; gnt[c] := 0; endfor;
  zero := false;
  bypass := 0;
  rd[0] := rd0; rd[1] := rd1;

  -- B takes the byte formed in the previous cycle
  prev := (fpos + FLEN - 1) % FLEN;
  frame := prev = POS_DIP & !isundefined(sbuf[0]);
  if prev < NSLOT then
    sbuf[prev] := sreg;
  elsif frame then
    if bad then
      zero := true; errs := errs - 1;
    else
      for s: slot_t do
        refr[cal(s)] := true;
        rcred[cal(s)] := grant(sbuf[s]);
      endfor;
    endif;
    undefine sbuf;
  endif;

  -- Start the loop of blocks sent on the credits that the frame replaces
  if frame then
    for i: 0..MAXLINK-1 do
      if i < nlink then
        if isundefined(link[i].age) then link[i].age := 0; endif;
      endif;
    endfor;
  endif;

  -- Take off and drop ahead of the decision in a cycle that drops
  early := false;
  if ngen > 0 & RTLORDER = 0 then early := gage[0] = RETIRE; endif;
  if early then take_off_and_drop(); endif;

  -- Form the byte of this cycle
  if fpos < NSLOT then
    slot := fpos; channel := cal(slot);
    if PERSLOT = 1 | first(slot) then
      if ARR_BYPASS = 1 & !isundefined(pst[PPIPE-1].ch) then
        if pst[PPIPE-1].ch = channel then bypass := 1; take_block(channel); endif;
      endif;
      sreg := evaluate(channel, g);
      gnt[channel] := gnt[channel] + g;
    else
      sreg := dec[channel];
    endif;
    if last(slot) then undefine dec[channel]; else dec[channel] := sreg; endif;
  else
    undefine sreg;
  endif;

  if !early then take_off_and_drop(); endif;

  -- Replace at the byte after a last byte, then add this cycle's grants to the new grant
  if GRANT_FIRST = 1 then
    for c: ch_t do newg[c] := newg[c] + gnt[c]; gnt[c] := 0; endfor;
  endif;
  if fpos = 0 & fdone then replace(); fdone := false; endif;
  for c: ch_t do newg[c] := newg[c] + gnt[c]; endfor;
  if fpos = POS_DIP then fdone := true; endif;
  fpos := (fpos + 1) % FLEN;

  -- B's scheduler: burst from the credit as of the start of the cycle
  if pk < NCH then
    m := fill[pk] + inflight(pk);
    for k: 1..MAXBURST do
      if k <= n then
        assert m < MAXSEQ "sequence space exhausted";
        link[nlink].ch := pk; link[nlink].seq := m;
        if frame then link[nlink].age := 0; else undefine link[nlink].age; endif;
        nlink := nlink + 1; m := m + 1;
      endif;
    endfor;
  endif;

  -- Write the credit table with zero before refresh before debit
  for c: ch_t do
    if zero then
      credit[c] := 0; undefine cage[c];
    elsif refr[c] & !(DEBIT_WINS = 1 & pk = c) then
      credit[c] := rcred[c];
      if rcred[c] > 0 then cage[c] := 0; else undefine cage[c]; endif;
    elsif pk = c then
      credit[c] := credit[c] - n;
      if credit[c] = 0 then undefine cage[c]; endif;
    endif;
  endfor;

  -- Write the last stage to the region, shift, deliver into stage 0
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
    if bypass = 0 then arr[b.ch] := arr[b.ch] + 1; endif;
  endif;

  -- Read for the client and renumber that channel's live blocks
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

  -- Age everything for the next cycle
  for i: 0..MAXLINK-1 do
    if i < nlink then
      if !isundefined(link[i].age) then
        assert link[i].age < LOOPMAX "loop bound violated (model error)";
        link[i].age := link[i].age + 1;
      endif;
    endif;
  endfor;
  for c: ch_t do
    if credit[c] > 0 then cage[c] := cage[c] + 1; endif;
  endfor;
  for k: gen_t do
    if k < ngen then gage[k] := gage[k] + 1; endif;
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

-- Check the order oldest first: last stage .. first stage, link head .. tail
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

-- Claimed only where the rule is kept, unless CLAIM is set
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

invariant "credit lifetime: B drops a credit at the next frame's last byte"
  forall c: ch_t do credit[c] = 0 | cage[c] <= FLEN endforall;

liveness "channel 0 can always be granted STARVING again"
  LIVE = 0 | credit[0] = MB1;

liveness "channel 1 can always be granted STARVING again"
  LIVE = 0 | !incal(1) | credit[1] = MB1;
