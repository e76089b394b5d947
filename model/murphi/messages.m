-- Cassino-ARE round protocol between four ranks, at beat level

const
  P: 4;
  LOG_P: 2;
  N: 8;
  LOG_N: 3;
  ROUNDS: 4;                 -- 2 * LOG_P codes, seq 0..ROUNDS-1
  FULL: 15;                  -- 2^P - 1
  EARLY: 2;                  -- early buffer entries
  EARLY_LOW: 1;              -- limit falls at this many free entries or fewer
  LINK: 6;                   -- beats a link may hold
  TAG_MOD: 4;
  FIRST_TAG: 3;
  COLLECTIVES: 2;
  ANY_ORDER: true;           -- false: a rank sends each round in ascending address order

type
  rank_t: 0..P-1;
  addr_t: 0..N-1;
  index_t: 0..N/2-1;
  seq_t: 0..ROUNDS;          -- ROUNDS means finished
  code_t: 0..ROUNDS-1;
  set_t: 0..FULL;
  tag_t: 0..TAG_MOD-1;
  count_t: 0..N/2;
  early_n: 0..EARLY;
  link_n: 0..LINK;
  stage_t: enum { IDLE, LOAD, RUN, DONE };

  beat_t: record
    tag: tag_t;
    code: code_t;
    index: index_t;
    data: set_t;
  end;

  slot_t: record
    full: boolean;
    beat: beat_t;
  end;

  link_t: record
    count: link_n;
    beats: array[0..LINK-1] of beat_t;
  end;

  rank_state_t: record
    stage: stage_t;
    started: 0..COLLECTIVES;
    tag: tag_t;
    rx: seq_t;
    written: count_t;
    board: array[addr_t] of boolean;
    buffer: array[addr_t] of set_t;
    tx: seq_t;
    issued: array[addr_t] of boolean;
    early_count: early_n;
    early: array[0..EARLY-1] of beat_t;
    limit_tag: tag_t;
    limit_code: code_t;
    port: slot_t;
  end;

var
  resting: boolean;
  ranks: array[rank_t] of rank_state_t;
  links: array[rank_t] of array[0..LOG_P-1] of link_t;     -- links[to][d] carry beats from rank to ^ 2^d

-- sets and geometry

function bit(x: set_t; i: 0..P): 0..1;
begin
  return (x >> i) % 2;
end;

function disjoint(x: set_t; y: set_t): boolean;
begin
  for i: rank_t do
    if bit(x, i) = 1 & bit(y, i) = 1 then return false; endif;
  endfor;
  return true;
end;

function merge(x: set_t; y: set_t): set_t;
var s: set_t;
begin
  s := 0;
  for i: rank_t do
    if bit(x, i) = 1 | bit(y, i) = 1 then s := s + (1 << i); endif;
  endfor;
  return s;
end;

-- ranks that differ from r only below bit 'width'
function cube(r: rank_t; width: 0..LOG_P): set_t;
var s: set_t;
begin
  s := 0;
  for y: rank_t do
    if (y ^ r) < (1 << width) then s := s + (1 << y); endif;
  endfor;
  return s;
end;

function split(s: code_t): 0..LOG_P-1;
begin
  if s < LOG_P then return s; else return ROUNDS - 1 - s; endif;
end;

function half(s: code_t): count_t;
begin
  return N >> (split(s) + 1);
end;

function peer(r: rank_t; s: code_t): rank_t;
begin
  return r ^ (1 << split(s));
end;

function rank_bit(r: rank_t; j: 0..LOG_P-1): 0..1;
begin
  return (r >> j) % 2;
end;

-- value of bit k of a region: receive keeps R[r'] in reduce-scatter, the send side is the other half
function region_bit(r: rank_t; s: code_t; sending: boolean): 0..1;
var b: 0..1;
begin
  b := rank_bit(r, split(s));
  if s >= LOG_P then b := 1 - b; endif;
  if sending then b := 1 - b; endif;
  return b;
end;

function address(r: rank_t; s: code_t; i: index_t; sending: boolean): addr_t;
var a: 0..N-1;
var k: 0..LOG_N-1;
begin
  k := LOG_N - 1 - split(s);
  a := i % (1 << k);
  a := a + region_bit(r, s, sending) * (1 << k);
  for j: 0..LOG_P-1 do
    if j < split(s) then
      a := a + rank_bit(r, j) * (1 << (LOG_N - 1 - j));
    endif;
  endfor;
  return a;
end;

function in_region(r: rank_t; s: code_t; a: addr_t; sending: boolean): boolean;
var k: 0..LOG_N-1;
begin
  k := LOG_N - 1 - split(s);
  return address(r, s, a % (1 << k), sending) = a;
end;

-- value a beat must carry when it is sent with code s
function expected(r: rank_t; s: code_t): set_t;
begin
  if s < LOG_P then return cube(r, s); else return FULL; endif;
end;

-- 1 <= (current - tag) mod TAG_MOD <= TAG_MOD/2 - 1
function older(tag: tag_t; current: tag_t): boolean;
var d: 0..TAG_MOD-1;
begin
  d := (current + TAG_MOD - tag) % TAG_MOD;
  return d >= 1 & d <= TAG_MOD / 2 - 1;
end;

-- send release of the decisions note
function released(r: rank_t; s: code_t; a: addr_t): boolean;
begin
  alias x: ranks[r] do
    if x.rx = ROUNDS | s <= x.rx then return true; endif;
    if s = x.rx + 1 then
      return !in_region(r, x.rx, a, false) | x.board[a];
    endif;
    return false;
  endalias;
end;

-- receive side

procedure clear_round(r: rank_t);
begin
  alias x: ranks[r] do
    for a: addr_t do x.board[a] := false; endfor;
    x.written := 0;
  endalias;
end;

procedure retire(r: rank_t; b: beat_t);
var a: addr_t;
begin
  alias x: ranks[r] do
    a := address(r, b.code, b.index, false);
    if x.board[a] then error "duplicate beat reached the buffer"; endif;
    if b.code < LOG_P then
      if !disjoint(x.buffer[a], b.data) then error "contribution counted twice"; endif;
      x.buffer[a] := merge(x.buffer[a], b.data);
    else
      if b.data != FULL then error "all-gather beat not complete"; endif;
      x.buffer[a] := b.data;
    endif;
    x.board[a] := true;
    x.written := x.written + 1;
    if x.written = half(b.code) then
      clear_round(r);
      x.rx := x.rx + 1;
      if x.rx = LOG_P then
        for c: addr_t do
          if in_region(r, LOG_P - 1, c, false) & x.buffer[c] != FULL then
            error "owned beat not reduced over every rank";
          endif;
        endfor;
      endif;
      if x.rx = ROUNDS then
        for c: addr_t do
          if x.buffer[c] != FULL then error "beat not reduced over every rank"; endif;
        endfor;
      endif;
    endif;
  endalias;
end;

procedure park(r: rank_t; b: beat_t);
begin
  alias x: ranks[r] do
    x.early[x.early_count] := b;
    x.early_count := x.early_count + 1;
  endalias;
end;

-- returns false when the beat must wait at the port
function classify(r: rank_t; b: beat_t): boolean;
begin
  alias x: ranks[r] do
    if b.tag != x.tag then
      if older(b.tag, x.tag) then error "stale beat"; else error "beat of a newer tag"; endif;
    endif;
    if x.rx = ROUNDS | b.code < x.rx then error "beat of a finished round"; endif;
    if b.code = x.rx then
      retire(r, b);
      return true;
    endif;
    if x.early_count = EARLY then return false; endif;
    park(r, b);
    return true;
  endalias;
end;

procedure replay(r: rank_t; e: 0..EARLY-1);
var b: beat_t;
begin
  alias x: ranks[r] do
    b := x.early[e];
    for i: 0..EARLY-1 do
      if i >= e & i + 1 < EARLY then x.early[i] := x.early[i + 1]; endif;
    endfor;
    undefine x.early[x.early_count - 1];
    x.early_count := x.early_count - 1;
    retire(r, b);
  endalias;
end;

function replayable(r: rank_t): 0..EARLY;
begin
  alias x: ranks[r] do
    for e: 0..EARLY-1 do
      if e < x.early_count & x.rx < ROUNDS then
        if x.early[e].code = x.rx then return e; endif;
      endif;
    endfor;
  endalias;
  return EARLY;
end;

function limit_code(r: rank_t): code_t;
begin
  alias x: ranks[r] do
    if x.stage != RUN | EARLY - x.early_count <= EARLY_LOW then
      if x.rx = ROUNDS then return ROUNDS - 1; else return x.rx; endif;
    endif;
    return ROUNDS - 1;
  endalias;
end;

-- the transport presents only beats within the limit it sampled, or stale ones
function eligible(r: rank_t; d: 0..LOG_P-1): boolean;
begin
  if links[r][d].count = 0 then return false; endif;
  alias x: ranks[r]; b: links[r][d].beats[0] do
    if b.tag = x.limit_tag then return b.code <= x.limit_code; endif;
    return older(b.tag, x.limit_tag);
  endalias;
end;

function can_pick(r: rank_t; pick: 0..LOG_P): boolean;
begin
  if pick = LOG_P then return true; endif;
  return eligible(r, pick);
end;

procedure pop(dest: rank_t; d: 0..LOG_P-1);
begin
  alias l: links[dest][d] do
    for i: 0..LINK-2 do
      l.beats[i] := l.beats[i + 1];
    endfor;
    undefine l.beats[LINK - 1];
    l.count := l.count - 1;
  endalias;
end;

procedure begin_collective(r: rank_t);
begin
  alias x: ranks[r] do
    if x.started = 0 then x.tag := FIRST_TAG; else x.tag := (x.tag + 1) % TAG_MOD; endif;
    x.started := x.started + 1;
    x.stage := LOAD;
    x.rx := 0;
    x.tx := 0;
    clear_round(r);
    for a: addr_t do
      x.buffer[a] := 1 << r;
      x.issued[a] := false;
    endfor;
    x.early_count := 0;
    undefine x.early;
  endalias;
end;

startstate
begin
  resting := false;
  undefine links;
  for dest: rank_t do
    for d: 0..LOG_P-1 do links[dest][d].count := 0; endfor;
  endfor;
  undefine ranks;
  for r: rank_t do
    alias x: ranks[r] do
      x.stage := IDLE;
      x.started := 0;
      x.tag := 0;
      x.rx := 0;
      x.tx := 0;
      x.written := 0;
      x.early_count := 0;
      x.limit_tag := 0;
      x.limit_code := 0;
      x.port.full := false;
      for a: addr_t do
        x.board[a] := false;
        x.issued[a] := false;
        x.buffer[a] := 1 << r;
      endfor;
    endalias;
  endfor;
end;

-- one core clock of rank r: replay or port, then the transport's next choice and the limit register
ruleset r: rank_t; pick: 0..LOG_P do
  rule "cycle"
    can_pick(r, pick)
  ==>
  var e: 0..EARLY;
  begin
    alias x: ranks[r] do
      if x.stage = RUN then
        e := replayable(r);
        if e < EARLY then
          replay(r, e);
        elsif x.port.full then
          if classify(r, x.port.beat) then
            x.port.full := false;
            undefine x.port.beat;
          endif;
        endif;
      endif;

      if pick < LOG_P & !x.port.full then
        x.port.full := true;
        x.port.beat := links[r][pick].beats[0];
        pop(r, pick);
      endif;

      x.limit_tag := x.tag;
      x.limit_code := limit_code(r);
    endalias;
  end;
endruleset;

function next_in_order(r: rank_t; a: addr_t): boolean;
begin
  if ANY_ORDER then return true; endif;
  for c: addr_t do
    if c < a & in_region(r, ranks[r].tx, c, true) & !ranks[r].issued[c] then return false; endif;
  endfor;
  return true;
end;

-- send issue of address a, in any order within the round
ruleset r: rank_t; a: addr_t do
  rule "send"
    ranks[r].stage = RUN & ranks[r].tx < ROUNDS &
    in_region(r, ranks[r].tx, a, true) & !ranks[r].issued[a] & released(r, ranks[r].tx, a) &
    next_in_order(r, a)
  ==>
  var b: beat_t;
  var dest: rank_t;
  var d: 0..LOG_P-1;
  var k: 0..LOG_N-1;
  var done: boolean;
  begin
    alias x: ranks[r] do
      dest := peer(r, x.tx);
      d := split(x.tx);
      k := LOG_N - 1 - split(x.tx);
      if x.buffer[a] != expected(r, x.tx) then error "beat sent without its complete partial sum"; endif;
      b.tag := x.tag;
      b.code := x.tx;
      b.index := a % (1 << k);
      b.data := x.buffer[a];
      alias l: links[dest][d] do
        if l.count = LINK then error "link overflow"; endif;
        if l.count > 0 then
          if l.beats[l.count - 1].tag = b.tag & l.beats[l.count - 1].code > b.code then
            error "rounds out of order on a link";
          endif;
        endif;
        l.beats[l.count] := b;
        l.count := l.count + 1;
      endalias;
      x.issued[a] := true;
      done := true;
      for c: addr_t do
        if in_region(r, x.tx, c, true) & !x.issued[c] then done := false; endif;
      endfor;
      if done then
        for c: addr_t do x.issued[c] := false; endfor;
        x.tx := x.tx + 1;
      endif;
    endalias;
  end;
endruleset;

-- phase machine around the rounds (store, idle and start are folded)
ruleset r: rank_t do
  rule "start"
    ranks[r].stage = IDLE
  ==>
  begin
    begin_collective(r);
  end;

  rule "load done"
    ranks[r].stage = LOAD
  ==>
  begin
    ranks[r].stage := RUN;
  end;

  rule "store"
    ranks[r].stage = RUN & ranks[r].rx = ROUNDS & ranks[r].tx = ROUNDS
  ==>
  begin
    if ranks[r].early_count != 0 then error "early buffer not empty at the end"; endif;
    if ranks[r].started = COLLECTIVES then
      ranks[r].stage := DONE;
    else
      begin_collective(r);
    endif;
  end;
endruleset;

-- Runs end only here, so the stuttering deadlock check flags any other end state.
rule "rest after the last collective"
  forall r: rank_t do ranks[r].stage = DONE endforall
==>
begin
  resting := !resting;
end;
