-- -----------------------------------------------------------------------------
-- credit_messages.m : link credits, output-VC ownership and drops as messages
-- -----------------------------------------------------------------------------

const
  IN_N      : 2;
  OUT_N     : 1;
  VC_N      : 1;
  DEPTH     : 2;     -- input VC buffer, in flits
  OUT_DEPTH : 2;     -- downstream partner's buffer, in flits
  MAX_LEN   : 2;     -- flits per packet
  SEQ_N     : 2;     -- packet numbers per input, output and VC

type
  InPort   : 0..IN_N-1;
  OutPort  : 0..OUT_N-1;
  Vc       : 0..VC_N-1;
  Seq      : 0..SEQ_N-1;
  Length   : 1..MAX_LEN;
  Count    : 0..DEPTH;
  OutCount : 0..OUT_DEPTH;
  Owner    : 0..IN_N;          -- IN_N means free

  Flit : record
    head   : boolean;
    tail   : boolean;
    source : InPort;
    dest   : OutPort;
    seq    : Seq;
    miss   : boolean;          -- invalid route entry, dropped at ingress
    expire : boolean;          -- hop count zero, dropped at egress
  end;

  Queue : record
    slot  : array [0..DEPTH-1] of Flit;
    count : Count;
  end;

  XbSlot : record
    valid : boolean;
    flit  : Flit;
    vc    : Vc;
  end;

  Sender : record
    credit : Count;
    left   : 0..MAX_LEN;       -- flits still to send of the open packet
    dest   : OutPort;
    miss   : boolean;
    expire : boolean;
    seq    : array [OutPort] of Seq;
  end;

var
  sender      : array [InPort] of array [Vc] of Sender;
  buffer      : array [InPort] of array [Vc] of Queue;
  credit_back : array [InPort] of array [Vc] of Count;
  ingress_drop: array [InPort] of array [Vc] of boolean;

  owner       : array [OutPort] of array [Vc] of Owner;
  level       : array [OutPort] of array [Vc] of OutCount;
  crossbar    : array [OutPort] of XbSlot;
  egress_drop : array [OutPort] of array [Vc] of boolean;
  refund      : array [OutPort] of array [Vc] of OutCount;

  partner     : array [OutPort] of array [Vc] of OutCount;
  credit_ret  : array [OutPort] of array [Vc] of OutCount;
  open_source : array [OutPort] of array [Vc] of Owner;
  expect_seq  : array [InPort] of array [OutPort] of array [Vc] of Seq;

-- ---------------------------------------------------------------------------
-- Queue helpers
-- ---------------------------------------------------------------------------
procedure push(var q: Queue; f: Flit);
begin
  assert q.count < DEPTH "input buffer overflow";
  q.slot[q.count] := f;
  q.count := q.count + 1;
end;

procedure pop(var q: Queue);
begin
  for k: 0..DEPTH-2 do
    if k + 1 < q.count then q.slot[k] := q.slot[k+1]; endif;
  endfor;
  undefine q.slot[q.count-1];
  q.count := q.count - 1;
end;

function next_seq(s: Seq): Seq;
begin
  if s = SEQ_N-1 then return 0; else return s + 1; endif;
end;

-- ---------------------------------------------------------------------------
-- Link sender
-- ---------------------------------------------------------------------------
ruleset i: InPort; v: Vc; o: OutPort; len: Length; miss: boolean; expire: boolean do
  rule "sender starts a packet"
    sender[i][v].left = 0 & sender[i][v].credit > 0 & !(miss & expire)
  ==>
  var f: Flit;
  begin
    f.head := true;
    f.tail := (len = 1);
    f.source := i;
    f.dest := o;
    f.seq := sender[i][v].seq[o];
    f.miss := miss;
    f.expire := expire;
    push(buffer[i][v], f);
    sender[i][v].credit := sender[i][v].credit - 1;
    if len = 1 then
      if !miss & !expire then
        sender[i][v].seq[o] := next_seq(sender[i][v].seq[o]);
      endif;
      undefine sender[i][v].dest;
      undefine sender[i][v].miss;
      undefine sender[i][v].expire;
    else
      sender[i][v].left := len - 1;
      sender[i][v].dest := o;
      sender[i][v].miss := miss;
      sender[i][v].expire := expire;
    endif;
  endrule;
endruleset;

ruleset i: InPort; v: Vc do
  rule "sender continues a packet"
    sender[i][v].left > 0 & sender[i][v].credit > 0
  ==>
  var f: Flit;
  begin
    f.head := false;
    f.tail := (sender[i][v].left = 1);
    f.source := i;
    f.dest := sender[i][v].dest;
    f.seq := sender[i][v].seq[sender[i][v].dest];
    f.miss := sender[i][v].miss;
    f.expire := sender[i][v].expire;
    push(buffer[i][v], f);
    sender[i][v].credit := sender[i][v].credit - 1;
    sender[i][v].left := sender[i][v].left - 1;
    if sender[i][v].left = 0 then
      if !f.miss & !f.expire then
        sender[i][v].seq[f.dest] := next_seq(sender[i][v].seq[f.dest]);
      endif;
      undefine sender[i][v].dest;
      undefine sender[i][v].miss;
      undefine sender[i][v].expire;
    endif;
  endrule;

  rule "sender takes a credit"
    credit_back[i][v] > 0
  ==>
  begin
    assert sender[i][v].credit < DEPTH "sender credit above buffer depth";
    credit_back[i][v] := credit_back[i][v] - 1;
    sender[i][v].credit := sender[i][v].credit + 1;
  endrule;

-- ---------------------------------------------------------------------------
-- Ingress
-- ---------------------------------------------------------------------------
  -- A packet whose entry is invalid is discarded flit by flit, and each
  -- discarded flit frees its slot like a read.
  rule "ingress drops a route-miss flit"
    buffer[i][v].count > 0 & buffer[i][v].slot[0].miss
  ==>
  var f: Flit;
  begin
    f := buffer[i][v].slot[0];
    assert f.head | ingress_drop[i][v] "route-miss body without its head";
    pop(buffer[i][v]);
    credit_back[i][v] := credit_back[i][v] + 1;
    ingress_drop[i][v] := !f.tail;
  endrule;
endruleset;

-- ---------------------------------------------------------------------------
-- Allocator and crossbar
-- ---------------------------------------------------------------------------
ruleset i: InPort; v: Vc; o: OutPort do
  rule "allocator grants a flit"
    buffer[i][v].count > 0 &
    !buffer[i][v].slot[0].miss &
    buffer[i][v].slot[0].dest = o &
    level[o][v] > 0 &
    !crossbar[o].valid &
    ((buffer[i][v].slot[0].head & owner[o][v] = IN_N) |
     (!buffer[i][v].slot[0].head & owner[o][v] = i))
  ==>
  var f: Flit;
  begin
    f := buffer[i][v].slot[0];
    pop(buffer[i][v]);
    credit_back[i][v] := credit_back[i][v] + 1;
    level[o][v] := level[o][v] - 1;
    if f.tail then
      owner[o][v] := IN_N;
    else
      owner[o][v] := i;
    endif;
    crossbar[o].valid := true;
    crossbar[o].flit := f;
    crossbar[o].vc := v;
  endrule;
endruleset;

-- A body flit at the front whose output VC belongs to another input waits.
-- The head of a packet always wins the VC before its body reaches the front,
-- so a body never waits on a free VC.
invariant "body flit never faces a free output VC"
  forall i: InPort do forall v: Vc do
    buffer[i][v].count = 0 |
    buffer[i][v].slot[0].head |
    buffer[i][v].slot[0].miss |
    owner[buffer[i][v].slot[0].dest][v] = i
  endforall endforall;

procedure deliver(o: OutPort; v: Vc; f: Flit);
begin
  assert partner[o][v] < OUT_DEPTH "partner buffer overflow";
  partner[o][v] := partner[o][v] + 1;
  if f.head then
    assert open_source[o][v] = IN_N "head inside another packet";
    assert f.seq = expect_seq[f.source][o][v] "packet out of order";
    if !f.tail then
      open_source[o][v] := f.source;
    endif;
  else
    assert open_source[o][v] = f.source "packets interleaved on an output VC";
  endif;
  if f.tail then
    open_source[o][v] := IN_N;
    expect_seq[f.source][o][v] := next_seq(expect_seq[f.source][o][v]);
  endif;
end;

-- ---------------------------------------------------------------------------
-- Egress
-- ---------------------------------------------------------------------------
ruleset o: OutPort do
  rule "egress forwards or drops a flit"
    crossbar[o].valid
  ==>
  var f: Flit;
  var v: Vc;
  begin
    f := crossbar[o].flit;
    v := crossbar[o].vc;
    crossbar[o].valid := false;
    undefine crossbar[o].flit;
    undefine crossbar[o].vc;
    if f.expire then
      assert f.head | egress_drop[o][v] "expired body without its head";
      refund[o][v] := refund[o][v] + 1;
      egress_drop[o][v] := !f.tail;
    else
      deliver(o, v, f);
    endif;
  endrule;
endruleset;

-- ---------------------------------------------------------------------------
-- Downstream partner
-- ---------------------------------------------------------------------------
ruleset o: OutPort; v: Vc do
  rule "partner frees a slot"
    partner[o][v] > 0
  ==>
  begin
    partner[o][v] := partner[o][v] - 1;
    credit_ret[o][v] := credit_ret[o][v] + 1;
  endrule;

  rule "allocator takes a returned credit"
    credit_ret[o][v] > 0
  ==>
  begin
    assert level[o][v] < OUT_DEPTH "credit count above partner depth";
    credit_ret[o][v] := credit_ret[o][v] - 1;
    level[o][v] := level[o][v] + 1;
  endrule;

  rule "allocator takes a refund"
    refund[o][v] > 0
  ==>
  begin
    assert level[o][v] < OUT_DEPTH "credit count above partner depth";
    refund[o][v] := refund[o][v] - 1;
    level[o][v] := level[o][v] + 1;
  endrule;
endruleset;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------
startstate
begin
  for i: InPort do for v: Vc do
    sender[i][v].credit := DEPTH;
    sender[i][v].left := 0;
    undefine sender[i][v].dest;
    undefine sender[i][v].miss;
    undefine sender[i][v].expire;
    for o: OutPort do sender[i][v].seq[o] := 0; endfor;
    buffer[i][v].count := 0;
    undefine buffer[i][v].slot;
    credit_back[i][v] := 0;
    ingress_drop[i][v] := false;
  endfor endfor;
  for o: OutPort do
    crossbar[o].valid := false;
    undefine crossbar[o].flit;
    undefine crossbar[o].vc;
    for v: Vc do
      owner[o][v] := IN_N;
      level[o][v] := OUT_DEPTH;
      egress_drop[o][v] := false;
      refund[o][v] := 0;
      partner[o][v] := 0;
      credit_ret[o][v] := 0;
      open_source[o][v] := IN_N;
      for i: InPort do expect_seq[i][o][v] := 0; endfor;
    endfor;
  endfor;
end;

-- ---------------------------------------------------------------------------
-- Credit conservation
-- ---------------------------------------------------------------------------
invariant "input credits conserved"
  forall i: InPort do forall v: Vc do
    sender[i][v].credit + buffer[i][v].count + credit_back[i][v] = DEPTH
  endforall endforall;

invariant "output credits conserved"
  forall o: OutPort do forall v: Vc do
    level[o][v] + partner[o][v] + credit_ret[o][v] + refund[o][v]
      + (crossbar[o].valid & crossbar[o].vc = v ? 1 : 0) = OUT_DEPTH
  endforall endforall;
