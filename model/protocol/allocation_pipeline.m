-- -----------------------------------------------------------------------------
-- allocation_pipeline.m : tile VC state and allocator, cycle by cycle
-- -----------------------------------------------------------------------------

const
  TILE_N    : 2;
  VC_N      : 1;
  DEPTH     : 2;     -- VC buffer, in flits
  OUT_DEPTH : 2;     -- downstream partner's buffer, in flits
  MAX_LEN   : 2;
  SEQ_N     : 2;
  SEND_N    : 4;     -- (VC_N + 1) ^ TILE_N choices of the link partners

type
  Tile     : 0..TILE_N-1;
  Vc       : 0..VC_N-1;
  Seq      : 0..SEQ_N-1;
  Count    : 0..DEPTH;
  OutCount : 0..OUT_DEPTH;
  Owner    : 0..TILE_N;        -- TILE_N means free
  Route    : enum { ROUTE_IDLE, ROUTE_PENDING, ROUTE_READY };

  Flit : record
    head : boolean;
    tail : boolean;
    seq  : Seq;
  end;

  -- One choice of the link partner for a cycle: VC_N means no flit
  Send : 0..VC_N;

  VcState : record
    slot  : array [0..DEPTH-1] of Flit;
    count : Count;
    route : Route;
  end;

  TileState : record
    rx_valid  : boolean;       -- rx input register
    rx_vc     : Vc;
    rx_flit   : Flit;
    vc        : array [Vc] of VcState;
    rx_credit : array [Vc] of boolean;
    gnt_valid : boolean;       -- grant register, in the spine
    gnt_vc    : Vc;
    gnt_flit  : Flit;          -- the flit that the allocator meant to grant
  end;

  Sender : record
    credit : Count;
    left   : 0..MAX_LEN;
    seq    : Seq;
  end;

  -- The allocator's view of one request, after the back-to-back rule
  Request : record
    valid : boolean;
    head  : boolean;
    tail  : boolean;
    flit  : Flit;
  end;

var
  tile        : array [Tile] of TileState;
  sender      : array [Tile] of array [Vc] of Sender;
  owner       : array [Vc] of Owner;
  level       : array [Vc] of OutCount;
  partner     : array [Vc] of OutCount;
  credit_ret  : array [Vc] of boolean;
  open_source : array [Vc] of Owner;
  expect_seq  : array [Tile] of array [Vc] of Seq;

function next_seq(s: Seq): Seq;
begin
  if s = SEQ_N-1 then return 0; else return s + 1; endif;
end;

-- ---------------------------------------------------------------------------
-- Tile request outputs
-- ---------------------------------------------------------------------------
-- The ungranted queue of a VC is its buffer followed by the rx input
-- register when that holds a flit of the VC.
function queue_length(t: Tile; v: Vc): 0..DEPTH+1;
begin
  if tile[t].rx_valid & tile[t].rx_vc = v then
    return tile[t].vc[v].count + 1;
  else
    return tile[t].vc[v].count;
  endif;
end;

function queue_flit(t: Tile; v: Vc; k: 0..1): Flit;
begin
  if k < tile[t].vc[v].count then
    return tile[t].vc[v].slot[k];
  else
    return tile[t].rx_flit;
  endif;
end;

-- sa_req_* as the tile drives them, then read by the allocator: a VC granted
-- at the previous edge stands for its second flit.
function request(t: Tile; v: Vc): Request;
var r: Request;
var front: Flit;
var second: Flit;
var length: 0..DEPTH+1;
begin
  r.valid := false;
  r.head := false;
  r.tail := false;
  undefine r.flit;
  length := queue_length(t, v);
  if tile[t].vc[v].route != ROUTE_READY | length = 0 then
    return r;
  endif;
  front := queue_flit(t, v, 0);
  if tile[t].gnt_valid & tile[t].gnt_vc = v then
    -- sa_req_more and sa_req_tail2
    if length >= 2 & !front.tail then
      second := queue_flit(t, v, 1);
      r.valid := true;
      r.head := false;
      r.tail := second.tail;
      r.flit := second;
    endif;
  else
    r.valid := true;
    r.head := front.head;
    r.tail := front.tail;
    r.flit := front;
  endif;
  return r;
end;

function eligible(t: Tile; v: Vc): boolean;
var r: Request;
begin
  r := request(t, v);
  if !r.valid | level[v] = 0 then
    return false;
  endif;
  if r.head then
    return owner[v] = TILE_N;
  else
    return owner[v] = t;
  endif;
end;

-- ---------------------------------------------------------------------------
-- Partner checks
-- ---------------------------------------------------------------------------
procedure deliver(t: Tile; v: Vc; f: Flit);
begin
  assert partner[v] < OUT_DEPTH "partner buffer overflow";
  partner[v] := partner[v] + 1;
  if f.head then
    assert open_source[v] = TILE_N "head inside another packet";
    assert f.seq = expect_seq[t][v] "packet out of order";
    if !f.tail then
      open_source[v] := t;
    endif;
  else
    assert open_source[v] = t "packets interleaved on an output VC";
  endif;
  if f.tail then
    open_source[v] := TILE_N;
    expect_seq[t][v] := next_seq(expect_seq[t][v]);
  endif;
end;

-- ---------------------------------------------------------------------------
-- Link partner choices
-- ---------------------------------------------------------------------------
function decode_sends(send: 0..SEND_N-1): array [Tile] of Send;
var sends: array [Tile] of Send;
var rest: 0..SEND_N-1;
begin
  rest := send;
  for t: Tile do
    sends[t] := rest % (VC_N + 1);
    rest := rest / (VC_N + 1);
  endfor;
  return sends;
end;

function senders_ready(send: 0..SEND_N-1): boolean;
var sends: array [Tile] of Send;
begin
  sends := decode_sends(send);
  for t: Tile do
    if sends[t] != VC_N then
      if sender[t][sends[t]].credit = 0 then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- ---------------------------------------------------------------------------
-- One clock edge
-- ---------------------------------------------------------------------------
-- The choices of a cycle: the winning tile and VC of the output (TILE_N for
-- none), what each link partner sends, which one pending lookup answers,
-- which one VC of the downstream partner frees a slot, and the length of a
-- new packet. One reply and one freed slot a cycle are enough to reach every
-- order of events, only more slowly.
ruleset win_tile: 0..TILE_N; win_vc: Vc;
        send: 0..SEND_N-1;
        reply: 0..TILE_N*VC_N; drain: 0..VC_N; long: boolean do
  rule "clock edge"
    (win_tile = TILE_N | eligible(win_tile, win_vc)) &
    (win_tile != TILE_N | win_vc = 0) &
    senders_ready(send)
  ==>
  var r: Request;
  var won: Request;
  var f: Flit;
  var sends: array [Tile] of Send;
  var next_gnt_valid: array [Tile] of boolean;
  begin
    sends := decode_sends(send);

    -- Allocation: at most one grant for the output each cycle
    for t: Tile do
      next_gnt_valid[t] := false;
    endfor;
    undefine won;
    if win_tile != TILE_N then
      r := request(win_tile, win_vc);
      won := r;
      next_gnt_valid[win_tile] := true;
      level[win_vc] := level[win_vc] - 1;
      if r.tail then
        owner[win_vc] := TILE_N;
      elsif r.head then
        owner[win_vc] := win_tile;
      endif;
    endif;

    -- Credits returned by the partner raise the counters one edge later
    for v: Vc do
      if credit_ret[v] then
        assert level[v] < OUT_DEPTH "credit count above partner depth";
        level[v] := level[v] + 1;
      endif;
      credit_ret[v] := false;
      if drain = v + 1 & partner[v] > 0 then
        partner[v] := partner[v] - 1;
        credit_ret[v] := true;
      endif;
    endfor;

    for t: Tile do
      -- Sender takes the credits of the previous edge
      for v: Vc do
        if tile[t].rx_credit[v] then
          assert sender[t][v].credit < DEPTH "sender credit above buffer depth";
          sender[t][v].credit := sender[t][v].credit + 1;
        endif;
        tile[t].rx_credit[v] := false;
      endfor;

      -- Buffer read one edge after the grant, slot freed with rx_credit
      if tile[t].gnt_valid then
        alias q: tile[t].vc[tile[t].gnt_vc] do
          assert q.count > 0 "grant of an empty VC";
          f := q.slot[0];
          assert f.head = tile[t].gnt_flit.head & f.tail = tile[t].gnt_flit.tail &
                 f.seq = tile[t].gnt_flit.seq "tile sent another flit than the one granted";
          for k: 0..DEPTH-2 do
            if k + 1 < q.count then q.slot[k] := q.slot[k+1]; endif;
          endfor;
          undefine q.slot[q.count-1];
          q.count := q.count - 1;
          if f.tail then
            q.route := ROUTE_IDLE;
          endif;
        endalias;
        tile[t].rx_credit[tile[t].gnt_vc] := true;
        deliver(t, tile[t].gnt_vc, f);
      endif;

      -- Grant register
      if next_gnt_valid[t] then
        tile[t].gnt_valid := true;
        tile[t].gnt_vc := win_vc;
        tile[t].gnt_flit := won.flit;
      else
        tile[t].gnt_valid := false;
        undefine tile[t].gnt_vc;
        undefine tile[t].gnt_flit;
      endif;
    endfor;

    for t: Tile do
      -- Buffer write from the rx input register
      if tile[t].rx_valid then
        alias q: tile[t].vc[tile[t].rx_vc] do
          assert q.count < DEPTH "VC buffer overflow";
          q.slot[q.count] := tile[t].rx_flit;
          q.count := q.count + 1;
        endalias;
      endif;

      -- Route lookups: a head at the front asks, the reply comes later
      for v: Vc do
        alias q: tile[t].vc[v] do
          if q.route = ROUTE_PENDING & reply = t * VC_N + v + 1 then
            q.route := ROUTE_READY;
          endif;
          if q.route = ROUTE_IDLE & q.count > 0 then
            assert q.slot[0].head "body flit at the front of an idle VC";
            q.route := ROUTE_PENDING;
          endif;
        endalias;
      endfor;

      -- rx input register from the link partner
      if sends[t] = VC_N then
        tile[t].rx_valid := false;
        undefine tile[t].rx_vc;
        undefine tile[t].rx_flit;
      else
        alias s: sender[t][sends[t]] do
          f.head := (s.left = 0);
          if s.left = 0 then
            if long then s.left := 2; else s.left := 1; endif;
          endif;
          f.tail := (s.left = 1);
          f.seq := s.seq;
          s.left := s.left - 1;
          s.credit := s.credit - 1;
          if f.tail then
            s.seq := next_seq(s.seq);
          endif;
        endalias;
        tile[t].rx_valid := true;
        tile[t].rx_vc := sends[t];
        tile[t].rx_flit := f;
      endif;
    endfor;
  endrule;
endruleset;

-- A link partner sends only with a credit, and only one flit a cycle
invariant "sender credits never negative"
  forall t: Tile do forall v: Vc do sender[t][v].credit >= 0 endforall endforall;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------
startstate
begin
  for t: Tile do
    tile[t].rx_valid := false;
    undefine tile[t].rx_vc;
    undefine tile[t].rx_flit;
    tile[t].gnt_valid := false;
    undefine tile[t].gnt_vc;
    undefine tile[t].gnt_flit;
    for v: Vc do
      tile[t].vc[v].count := 0;
      undefine tile[t].vc[v].slot;
      tile[t].vc[v].route := ROUTE_IDLE;
      tile[t].rx_credit[v] := false;
      sender[t][v].credit := DEPTH;
      sender[t][v].left := 0;
      sender[t][v].seq := 0;
      expect_seq[t][v] := 0;
    endfor;
  endfor;
  for v: Vc do
    owner[v] := TILE_N;
    level[v] := OUT_DEPTH;
    partner[v] := 0;
    credit_ret[v] := false;
    open_source[v] := TILE_N;
  endfor;
end;
