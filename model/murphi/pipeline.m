-- Cassino-ARE receive and send pipeline of one rank, cycle by cycle

const
  P: 8;
  LOG_P: 3;
  N: 8;
  LOG_N: 3;
  RANK: 2;
  ROUNDS: 6;                 -- 2 * LOG_P codes, seq 0..ROUNDS-1
  FULL: 255;                 -- 2^P - 1
  BANKS: 2;                  -- 1 or 2; two banks fold the address to its parity
  DEPTH: 3;                  -- E2 (operand read) to E9 (result), scaled from 8
  QUEUE: 8;
  QUEUE_STALL: 6;
  EARLY: 3;
  EARLY_LOW: 2;
  SEND_FIFO: 2;
  DUPLICATES: 1;             -- duplicate beats the transport may inject
  FREE_ORDER: true;          -- false: each peer sends a round in ascending index order
  TX_STALLS: true;           -- tx_tready may be low
  WEAK_RELEASE: false;       -- true: release a later send round by scoreboard bits alone

type
  addr_t: 0..N-1;
  index_t: 0..N/2-1;
  seq_t: 0..ROUNDS;
  code_t: 0..ROUNDS-1;
  set_t: 0..FULL;
  bank_t: 0..BANKS-1;
  peer_t: 0..LOG_P-1;        -- peer RANK ^ 2^d
  count_t: 0..N/2;
  taken_t: array[bank_t] of boolean;

  beat_t: record
    code: code_t;
    index: index_t;
    data: set_t;
  end;

  stage_t: record
    full: boolean;
    beat: beat_t;
    addr: addr_t;
    operand: set_t;
  end;

  write_t: record
    addr: addr_t;
    value: set_t;
  end;

  link_t: record
    round: seq_t;            -- code of the round this peer is sending, ROUNDS when done
    sent: array[index_t] of boolean;
  end;

var
  resting: boolean;

  -- receive side
  port: stage_t;                                -- E0
  decode: stage_t;                              -- E1
  pipe: array[0..DEPTH-1] of stage_t;           -- E2 .. E9
  queue_count: 0..QUEUE;
  queue: array[0..QUEUE-1] of write_t;
  early_count: 0..EARLY;
  early: array[0..EARLY-1] of beat_t;
  limit_code: code_t;
  rx: seq_t;
  written: count_t;
  board: array[addr_t] of boolean;
  buffer: array[addr_t] of set_t;

  -- send side
  tx: seq_t;
  issued: array[addr_t] of boolean;
  returning: stage_t;                           -- read data on its way to the send FIFO
  fifo_count: 0..SEND_FIFO;
  fifo: array[0..SEND_FIFO-1] of beat_t;
  last_sent: code_t;

  -- peers
  links: array[peer_t] of link_t;
  duplicates_left: 0..DUPLICATES;

-- sets and geometry

function bit(x: set_t; i: 0..P): 0..1;
begin
  return (x >> i) % 2;
end;

function disjoint(x: set_t; y: set_t): boolean;
begin
  for i: 0..P-1 do
    if bit(x, i) = 1 & bit(y, i) = 1 then return false; endif;
  endfor;
  return true;
end;

function merge(x: set_t; y: set_t): set_t;
var s: set_t;
begin
  s := 0;
  for i: 0..P-1 do
    if bit(x, i) = 1 | bit(y, i) = 1 then s := s + (1 << i); endif;
  endfor;
  return s;
end;

function cube(r: 0..P-1; width: 0..LOG_P): set_t;
var s: set_t;
begin
  s := 0;
  for y: 0..P-1 do
    if (y ^ r) < (1 << width) then s := s + (1 << y); endif;
  endfor;
  return s;
end;

function split(s: code_t): peer_t;
begin
  if s < LOG_P then return s; else return ROUNDS - 1 - s; endif;
end;

function half(s: code_t): count_t;
begin
  return N >> (split(s) + 1);
end;

function rank_bit(j: peer_t): 0..1;
begin
  return (RANK >> j) % 2;
end;

function address(s: code_t; i: index_t; sending: boolean): addr_t;
var a: 0..N-1;
var b: 0..1;
var k: 0..LOG_N-1;
begin
  k := LOG_N - 1 - split(s);
  b := rank_bit(split(s));
  if s >= LOG_P then b := 1 - b; endif;
  if sending then b := 1 - b; endif;
  a := i % (1 << k) + b * (1 << k);
  for j: peer_t do
    if j < split(s) then a := a + rank_bit(j) * (1 << (LOG_N - 1 - j)); endif;
  endfor;
  return a;
end;

function in_region(s: code_t; a: addr_t; sending: boolean): boolean;
begin
  return address(s, a % (1 << (LOG_N - 1 - split(s))), sending) = a;
end;

function bank(a: addr_t): bank_t;
var b: 0..1;
begin
  if BANKS = 1 then return 0; endif;
  b := 0;
  for i: 0..LOG_N-1 do b := b ^ ((a >> i) % 2); endfor;
  return b;
end;

function expected(s: code_t): set_t;
begin
  if s < LOG_P then return cube(RANK, s); else return FULL; endif;
end;

-- send release: the decisions note's rule, or the weaker rule under test
function released(s: code_t; a: addr_t): boolean;
begin
  if rx = ROUNDS | s <= rx then return true; endif;
  if WEAK_RELEASE then return board[a]; endif;
  if s = rx + 1 then return !in_region(rx, a, false) | board[a]; endif;
  return false;
end;

-- address in E2..E9 or in the write queue
function in_flight(a: addr_t): boolean;
begin
  for i: 0..DEPTH-1 do
    if pipe[i].full then
      if pipe[i].addr = a then return true; endif;
    endif;
  endfor;
  for q: 0..QUEUE-1 do
    if q < queue_count then
      if queue[q].addr = a then return true; endif;
    endif;
  endfor;
  return false;
end;

-- the next index a peer may send (ascending order when FREE_ORDER is off)
function peer_ready(d: peer_t; i: index_t): boolean;
var s: seq_t;
begin
  s := links[d].round;
  if s = ROUNDS then return false; endif;
  if i >= half(s) | links[d].sent[i] then return false; endif;
  if s > limit_code then return false; endif;
  if !FREE_ORDER then
    for j: index_t do
      if j < i & !links[d].sent[j] then return false; endif;
    endfor;
  endif;
  -- an all-gather value needs this rank's contribution, sent in reduce-scatter round d
  if s >= LOG_P then
    if tx < d then return false; endif;
    if tx = d & !issued[address(d, i, true)] then return false; endif;
  endif;
  return true;
end;

function peer_beat(d: peer_t; i: index_t): beat_t;
var b: beat_t;
begin
  b.code := links[d].round;
  b.index := i;
  if b.code < LOG_P then b.data := cube(RANK ^ (1 << d), d); else b.data := FULL; endif;
  return b;
end;

procedure peer_sent(d: peer_t; i: index_t);
var done: boolean;
begin
  alias l: links[d] do
    l.sent[i] := true;
    done := true;
    for j: index_t do
      if j < half(l.round) & !l.sent[j] then done := false; endif;
    endfor;
    if done then
      for j: index_t do l.sent[j] := false; endfor;
      if l.round < LOG_P then l.round := ROUNDS - 1 - d; else l.round := ROUNDS; endif;
    endif;
  endalias;
end;

procedure retire(a: addr_t; value: set_t);
begin
  buffer[a] := value;
  board[a] := true;
  written := written + 1;
end;

procedure push(a: addr_t; value: set_t);
begin
  if queue_count = QUEUE then error "write queue overflow"; endif;
  queue[queue_count].addr := a;
  queue[queue_count].value := value;
  queue_count := queue_count + 1;
end;

procedure unqueue(q: 0..QUEUE-1);
begin
  for i: 0..QUEUE-2 do
    if i >= q then queue[i] := queue[i + 1]; endif;
  endfor;
  undefine queue[QUEUE - 1];
  queue_count := queue_count - 1;
end;

procedure advance_round();
begin
  for a: addr_t do board[a] := false; endfor;
  written := 0;
  rx := rx + 1;
  if rx = LOG_P then
    for a: addr_t do
      if in_region(LOG_P - 1, a, false) & buffer[a] != FULL then
        error "owned beat not reduced over every rank";
      endif;
    endfor;
  endif;
  if rx = ROUNDS then
    for a: addr_t do
      if buffer[a] != FULL then error "beat not complete after all-gather"; endif;
    endfor;
  endif;
end;

-- lowest bank, not taken this cycle, whose send pointer holds a released beat
function send_pick(taken: taken_t): 0..N;
var a: addr_t;
var waiting: boolean;
begin
  if tx = ROUNDS then return N; endif;
  if fifo_count >= SEND_FIFO | (returning.full & fifo_count + 1 >= SEND_FIFO) then return N; endif;
  for b: bank_t do
    if !taken[b] then
      -- the pointer of bank b stops at its first unsent beat
      waiting := false;
      for i: index_t do
        if !waiting & i < half(tx) then
          a := address(tx, i, true);
          if bank(a) = b & !issued[a] then
            if released(tx, a) then return a; endif;
            waiting := true;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  return N;
end;

startstate
begin
  resting := false;
  undefine port;
  undefine decode;
  undefine pipe;
  undefine queue;
  undefine early;
  undefine returning;
  undefine fifo;
  port.full := false;
  decode.full := false;
  for i: 0..DEPTH-1 do pipe[i].full := false; endfor;
  returning.full := false;
  queue_count := 0;
  early_count := 0;
  fifo_count := 0;
  limit_code := 0;
  last_sent := 0;
  rx := 0;
  tx := 0;
  written := 0;
  for a: addr_t do
    board[a] := false;
    issued[a] := false;
    buffer[a] := 1 << RANK;
  endfor;
  for d: peer_t do
    links[d].round := d;
    for i: index_t do links[d].sent[i] := false; endfor;
  endfor;
  duplicates_left := DUPLICATES;
end;

-- One core clock. The transport offers a beat of peer d (d = LOG_P: none), or with dup a copy
-- of a beat it already sent in the current round; tx_tready is ready.
ruleset d: 0..LOG_P; i: index_t; dup: boolean; ready: boolean do
  rule "cycle"
    (ready | TX_STALLS) &
    ((d = LOG_P & i = 0 & !dup) |
    (d < LOG_P & !dup & peer_ready(d, i)) |
    (d < LOG_P & dup & duplicates_left > 0 & links[d].round < ROUNDS & links[d].sent[i] &
     links[d].round <= limit_code))
  ==>
  var taken: taken_t;
  var write_bank: bank_t;
  var grant: boolean;
  var hold: boolean;
  var a: addr_t;
  var pick: 0..N;
  var q: 0..QUEUE;
  var e: 0..EARLY;
  var oldest: 0..QUEUE;
  var offered: beat_t;
  var queued: 0..QUEUE;
  begin
    queued := queue_count;

    -- bank grants: O, then W, then one queued write, then S
    for b: bank_t do taken[b] := false; endfor;
    alias o: pipe[0] do
      if o.full then
        if o.beat.code < LOG_P then
          taken[bank(o.addr)] := true;
          o.operand := buffer[o.addr];
        endif;
      endif;
    endalias;

    alias w: pipe[DEPTH - 1] do
      if w.full then
        if w.beat.code < LOG_P then
          if !disjoint(w.operand, w.beat.data) then error "contribution counted twice"; endif;
          w.operand := merge(w.operand, w.beat.data);
        else
          w.operand := w.beat.data;
        endif;
        write_bank := bank(w.addr);
        if taken[write_bank] then
          push(w.addr, w.operand);
        else
          taken[write_bank] := true;
          retire(w.addr, w.operand);
        endif;
      endif;
    endalias;

    oldest := QUEUE;
    for k: 0..QUEUE-1 do
      if oldest = QUEUE & k < queue_count then
        if !taken[bank(queue[k].addr)] then oldest := k; endif;
      endif;
    endfor;
    if oldest < QUEUE then
      taken[bank(queue[oldest].addr)] := true;
      retire(queue[oldest].addr, queue[oldest].value);
      unqueue(oldest);
    endif;

    -- send port, send FIFO and return register
    if ready & fifo_count > 0 then
      if fifo[0].code < last_sent then error "send rounds out of order"; endif;
      last_sent := fifo[0].code;
      for k: 0..SEND_FIFO-2 do fifo[k] := fifo[k + 1]; endfor;
      undefine fifo[SEND_FIFO - 1];
      fifo_count := fifo_count - 1;
    endif;
    if returning.full then
      fifo[fifo_count] := returning.beat;
      fifo_count := fifo_count + 1;
      returning.full := false;
      undefine returning.beat;
      undefine returning.addr;
    endif;
    pick := send_pick(taken);
    if pick < N then
      a := pick;
      if buffer[a] != expected(tx) then error "beat sent without its complete partial sum"; endif;
      returning.full := true;
      returning.addr := a;
      returning.beat.code := tx;
      returning.beat.index := a % (1 << (LOG_N - 1 - split(tx)));
      returning.beat.data := buffer[a];
      issued[a] := true;
      grant := true;
      for c: addr_t do
        if in_region(tx, c, true) & !issued[c] then grant := false; endif;
      endfor;
      if grant then
        for c: addr_t do issued[c] := false; endfor;
        tx := tx + 1;
      endif;
    endif;

    -- E2..E9 advance; E1 moves on unless it must hold
    for k: 0..DEPTH-2 do pipe[DEPTH - 1 - k] := pipe[DEPTH - 2 - k]; endfor;
    pipe[0].full := false;
    undefine pipe[0].beat;
    undefine pipe[0].addr;
    undefine pipe[0].operand;

    hold := false;
    if decode.full then
      alias b: decode.beat do
        if b.code = rx then
          a := address(b.code, b.index, false);
          if board[a] | in_flight(a) then
            -- duplicate drop
          elsif b.code < LOG_P & queued >= QUEUE_STALL then
            hold := true;
          else
            pipe[0].full := true;
            pipe[0].beat := b;
            pipe[0].addr := a;
          endif;
        elsif b.code > rx & rx < ROUNDS then
          if early_count = EARLY then
            hold := true;
          else
            early[early_count] := b;
            early_count := early_count + 1;
          endif;
        endif;
        -- earlier codes are duplicates and are dropped
      endalias;
      if !hold then
        decode.full := false;
        undefine decode.beat;
      endif;
    endif;

    -- round barrier on retired writes
    if rx < ROUNDS then
      if written = half(rx) then advance_round(); endif;
    endif;

    -- replay ahead of the port, else E0 into E1
    e := EARLY;
    for k: 0..EARLY-1 do
      if e = EARLY & k < early_count & rx < ROUNDS then
        if early[k].code = rx then e := k; endif;
      endif;
    endfor;
    if !decode.full & e < EARLY then
      decode.full := true;
      decode.beat := early[e];
      for k: 0..EARLY-1 do
        if k >= e & k + 1 < EARLY then early[k] := early[k + 1]; endif;
      endfor;
      undefine early[EARLY - 1];
      early_count := early_count - 1;
    elsif !decode.full & port.full then
      decode.full := true;
      decode.beat := port.beat;
      port.full := false;
      undefine port.beat;
    endif;

    -- the transport's beat enters E0 when it is free
    if d < LOG_P then
      if port.full then
        -- rx_tready low: the offer is not taken this cycle
      else
        offered := peer_beat(d, i);
        port.full := true;
        port.beat := offered;
        if dup then
          duplicates_left := duplicates_left - 1;
        else
          peer_sent(d, i);
        endif;
      endif;
    endif;

    -- limit register
    if EARLY - early_count <= EARLY_LOW then
      if rx = ROUNDS then limit_code := ROUNDS - 1; else limit_code := rx; endif;
    else
      limit_code := ROUNDS - 1;
    endif;
  end;
endruleset;

-- Runs end only here, so the stuttering deadlock check flags any other end state.
rule "rest after the collective"
  rx = ROUNDS & tx = ROUNDS & fifo_count = 0 & !returning.full & queue_count = 0
==>
begin
  resting := !resting;
end;

invariant "write queue within its stall margin"
  queue_count <= QUEUE;
