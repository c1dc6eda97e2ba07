-- -----------------------------------------------------------------------------
-- message.m : ring, bank and DRAM message protocol
-- -----------------------------------------------------------------------------

-- -----------------------------------------------------------------------------
-- Sizes and variant
-- -----------------------------------------------------------------------------

-- VARIANT 0 is the protocol as specified. The others each break one rule and
-- must give a counterexample: 1 issues the fill read before the eviction has
-- reached the PHY, 2 lets a miss take a token that is still outstanding, and
-- 3 injects a response with one downstream credit.

const
  STOPS         : 1;
  BANKS         : 1;
  LINES         : 3;
  TOKENS        : 2;
  RING_DEPTH    : 2;
  INGRESS_DEPTH : 1;
  MISS_CREDITS  : 1;
  WRITE_DEPTH   : 1;
  VALUES        : 2;
  ACCUMULATES   : 1;
  VARIANT       : 0;

type
  StopId  : 0..STOPS-1;
  BankId  : scalarset(BANKS);
  LineId  : scalarset(LINES);
  TokenId : scalarset(TOKENS);
  WayId   : 0..1;
  Value   : 0..VALUES-1;
  Addend  : 0..VALUES;
  Opcode  : enum { ACCUMULATE, READ_CLEAR };
  Class   : enum { LOCAL, TRANSIT };
  Phase   : enum { WRITE, READ };

  RingCount    : 0..RING_DEPTH;
  IngressCount : 0..INGRESS_DEPTH;
  MissCount    : 0..MISS_CREDITS;
  WriteCount   : 0..WRITE_DEPTH;

  -- requester is defined for a read-and-clear only
  Request : record
    opcode    : Opcode;
    dest      : StopId;
    bank      : BankId;
    line      : LineId;
    requester : StopId;
  end;

  RequestQueue : record
    entry : array [0..RING_DEPTH-1] of Request;
    count : RingCount;
  end;

  ResponseQueue : record
    dest  : array [0..RING_DEPTH-1] of StopId;
    count : RingCount;
  end;

  OwnResponse : record
    dest  : StopId;
    bank  : BankId;
  end;

  Stop : record
    queue    : array [Class] of RequestQueue;
    response : ResponseQueue;
    own      : array [0..BANKS-1] of OwnResponse;
    own_count: 0..BANKS;
  end;

  Way : record
    valid   : boolean;
    pending : boolean;
    line    : LineId;
    value   : Value;
  end;

  Bank : record
    way          : array [WayId] of Way;
    token_busy   : array [TokenId] of boolean;
    token_way    : array [TokenId] of WayId;
    ingress      : array [0..INGRESS_DEPTH-1] of Request;
    ingress_count: IngressCount;
    resp_credit  : boolean;
    miss_credit  : MissCount;
  end;

  -- victim and value are defined for a dirty victim only
  MissRecord : record
    dirty  : boolean;
    token  : TokenId;
    line   : LineId;
    victim : LineId;
    value  : Value;
  end;

  WriteData : record
    bank  : BankId;
    line  : LineId;
    value : Value;
  end;

  Fill : record
    full  : boolean;
    line  : LineId;
    value : Value;
  end;

  Dram : record
    slot       : array [BankId] of array [0..MISS_CREDITS-1] of MissRecord;
    slot_count : array [BankId] of MissCount;
    active     : boolean;
    bank       : BankId;
    current    : MissRecord;
    phase      : Phase;
    write      : array [0..WRITE_DEPTH-1] of WriteData;
    write_count: WriteCount;
    fill       : array [BankId] of array [TokenId] of Fill;
    memory     : array [BankId] of array [LineId] of Value;
  end;

var
  stop  : array [StopId] of Stop;
  bank  : array [StopId] of array [BankId] of Bank;
  dram  : array [StopId] of Dram;
  ghost : array [StopId] of array [BankId] of array [LineId] of Value;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function next_stop(s : StopId) : StopId;
begin
  return (s + 1) % STOPS;
end;

function class_at(receiver : StopId; dest : StopId) : Class;
begin
  if dest = receiver then
    return LOCAL;
  end;
  return TRANSIT;
end;

function increment(v : Value; addend : Addend) : Value;
begin
  return (v + addend) % VALUES;
end;

procedure push_request(var q : RequestQueue; r : Request);
begin
  assert q.count < RING_DEPTH "request sent without a credit";
  q.entry[q.count] := r;
  q.count := q.count + 1;
end;

procedure pop_request(var q : RequestQueue);
begin
  for i := 0 to RING_DEPTH-1 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i+1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure push_response(var q : ResponseQueue; dest : StopId);
begin
  assert q.count < RING_DEPTH "response sent without a credit";
  q.dest[q.count] := dest;
  q.count := q.count + 1;
end;

procedure pop_response(var q : ResponseQueue);
begin
  for i := 0 to RING_DEPTH-1 do
    if i + 1 < q.count then
      q.dest[i] := q.dest[i+1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.dest[q.count];
end;

procedure pop_ingress(var k : Bank);
begin
  for i := 0 to INGRESS_DEPTH-1 do
    if i + 1 < k.ingress_count then
      k.ingress[i] := k.ingress[i+1];
    end;
  end;
  k.ingress_count := k.ingress_count - 1;
  undefine k.ingress[k.ingress_count];
end;

function hit_way(var k : Bank; l : LineId) : WayId;
begin
  for w : WayId do
    if k.way[w].valid & k.way[w].line = l then
      return w;
    end;
  end;
  error "hit_way called on a miss";
end;

function cached(var k : Bank; l : LineId) : boolean;
begin
  return exists w : WayId do k.way[w].valid & k.way[w].line = l endexists;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  undefine stop;
  undefine bank;
  undefine dram;
  for s : StopId do
    for c : Class do
      stop[s].queue[c].count := 0;
    end;
    stop[s].response.count := 0;
    stop[s].own_count := 0;

    for b : BankId do
      for w : WayId do
        bank[s][b].way[w].valid := false;
        bank[s][b].way[w].pending := false;
      end;
      for t : TokenId do
        bank[s][b].token_busy[t] := false;
        dram[s].fill[b][t].full := false;
      end;
      bank[s][b].ingress_count := 0;
      bank[s][b].resp_credit := true;
      bank[s][b].miss_credit := MISS_CREDITS;

      dram[s].slot_count[b] := 0;
      for l : LineId do
        dram[s].memory[b][l] := 0;
        ghost[s][b][l] := 0;
      end;
    end;
    dram[s].active := false;
    dram[s].write_count := 0;
  end;
end;

-- -----------------------------------------------------------------------------
-- Requesters
-- -----------------------------------------------------------------------------

-- Each stop carries a requester that injects requests under the two-credit
-- rule and consumes the responses addressed to its stop. A requester sends
-- only to its own stop, because on a ring of two that request and its
-- response take the longest path and pass through the other stop.

ruleset s : StopId; b : BankId; l : LineId; o : Opcode do
  rule "inject request"
    (o = READ_CLEAR | ACCUMULATES = 1) &
    stop[next_stop(s)].queue[class_at(next_stop(s), s)].count <= RING_DEPTH - 2
  ==>
  var r : Request;
  begin
    undefine r;
    r.opcode := o;
    r.dest := s;
    r.bank := b;
    r.line := l;
    if o = READ_CLEAR then
      r.requester := s;
    end;
    push_request(stop[next_stop(s)].queue[class_at(next_stop(s), s)], r);
  end;
end;

ruleset s : StopId do
  rule "consume response"
    stop[s].response.count > 0 & stop[s].response.dest[0] = s
  ==>
  begin
    pop_response(stop[s].response);
  end;
end;

-- -----------------------------------------------------------------------------
-- Ring stop
-- -----------------------------------------------------------------------------

ruleset s : StopId do
  rule "forward transit request"
    stop[s].queue[TRANSIT].count > 0 &
    stop[next_stop(s)].queue[class_at(next_stop(s), stop[s].queue[TRANSIT].entry[0].dest)].count < RING_DEPTH
  ==>
  var r : Request;
  begin
    r := stop[s].queue[TRANSIT].entry[0];
    pop_request(stop[s].queue[TRANSIT]);
    push_request(stop[next_stop(s)].queue[class_at(next_stop(s), r.dest)], r);
  end;

  rule "forward response"
    stop[s].response.count > 0 & stop[s].response.dest[0] != s &
    stop[next_stop(s)].response.count < RING_DEPTH
  ==>
  var dest : StopId;
  begin
    dest := stop[s].response.dest[0];
    pop_response(stop[s].response);
    push_response(stop[next_stop(s)].response, dest);
  end;

  -- A local response is a new flit on the ring, so it needs two credits.
  rule "send local response"
    stop[s].own_count > 0 &
    stop[next_stop(s)].response.count <= RING_DEPTH - (VARIANT = 3 ? 1 : 2)
  ==>
  var o : OwnResponse;
  begin
    o := stop[s].own[0];
    for i := 0 to BANKS-1 do
      if i + 1 < stop[s].own_count then
        stop[s].own[i] := stop[s].own[i+1];
      end;
    end;
    stop[s].own_count := stop[s].own_count - 1;
    undefine stop[s].own[stop[s].own_count];

    push_response(stop[next_stop(s)].response, o.dest);
    bank[s][o.bank].resp_credit := true;
  end;

  -- The eject buffer is folded into the ingress queue.
  rule "eject to bank"
    stop[s].queue[LOCAL].count > 0 &
    bank[s][stop[s].queue[LOCAL].entry[0].bank].ingress_count < INGRESS_DEPTH
  ==>
  var r : Request;
  begin
    r := stop[s].queue[LOCAL].entry[0];
    pop_request(stop[s].queue[LOCAL]);
    bank[s][r.bank].ingress[bank[s][r.bank].ingress_count] := r;
    bank[s][r.bank].ingress_count := bank[s][r.bank].ingress_count + 1;
  end;
end;

-- -----------------------------------------------------------------------------
-- Bank operations
-- -----------------------------------------------------------------------------

ruleset s : StopId; b : BankId do
  alias k : bank[s][b] do

  rule "accumulate hit"
    k.ingress_count > 0 & k.ingress[0].opcode = ACCUMULATE &
    cached(k, k.ingress[0].line)
  ==>
  var w : WayId;
  var l : LineId;
  begin
    l := k.ingress[0].line;
    w := hit_way(k, l);
    k.way[w].value := increment(k.way[w].value, 1);
    ghost[s][b][l] := increment(ghost[s][b][l], 1);
    pop_ingress(k);
  end;

  rule "read-and-clear hit"
    k.ingress_count > 0 & k.ingress[0].opcode = READ_CLEAR &
    cached(k, k.ingress[0].line) &
    !k.way[hit_way(k, k.ingress[0].line)].pending &
    k.resp_credit
  ==>
  var w : WayId;
  var l : LineId;
  begin
    l := k.ingress[0].line;
    w := hit_way(k, l);
    assert k.way[w].value = ghost[s][b][l] "response does not hold exactly the accumulates ahead of it";

    k.resp_credit := false;
    stop[s].own[stop[s].own_count].dest := k.ingress[0].requester;
    stop[s].own[stop[s].own_count].bank := b;
    stop[s].own_count := stop[s].own_count + 1;

    k.way[w].value := 0;
    ghost[s][b][l] := 0;
    pop_ingress(k);
  end;

  -- A read-and-clear miss allocates like an empty accumulate and stays at
  -- the head until its fill has been added.
  ruleset t : TokenId; v : WayId do
    rule "miss"
      k.ingress_count > 0 &
      !cached(k, k.ingress[0].line) &
      (VARIANT = 2 | !k.token_busy[t]) &
      !k.way[v].pending &
      k.miss_credit > 0
    ==>
    var r : MissRecord;
    var l : LineId;
    var addend : Addend;
    begin
      l := k.ingress[0].line;
      addend := (k.ingress[0].opcode = ACCUMULATE ? 1 : 0);

      undefine r;
      r.dirty := k.way[v].valid;
      r.token := t;
      r.line := l;
      if r.dirty then
        r.victim := k.way[v].line;
        r.value := k.way[v].value;
      end;
      dram[s].slot[b][dram[s].slot_count[b]] := r;
      dram[s].slot_count[b] := dram[s].slot_count[b] + 1;
      k.miss_credit := k.miss_credit - 1;

      k.way[v].valid := true;
      k.way[v].pending := true;
      k.way[v].line := l;
      k.way[v].value := increment(0, addend);
      ghost[s][b][l] := increment(ghost[s][b][l], addend);

      k.token_busy[t] := true;
      k.token_way[t] := v;

      if k.ingress[0].opcode = ACCUMULATE then
        pop_ingress(k);
      end;
    end;
  end;

  -- A fill is accepted in any cycle and takes the next slot.
  ruleset t : TokenId do
    rule "fill"
      dram[s].fill[b][t].full
    ==>
    var w : WayId;
    begin
      assert k.token_busy[t] "fill for a token that is not outstanding";
      w := k.token_way[t];
      assert k.way[w].valid & k.way[w].pending & k.way[w].line = dram[s].fill[b][t].line
        "fill for a line that is not fill-pending";

      k.way[w].value := increment(k.way[w].value, dram[s].fill[b][t].value);
      k.way[w].pending := false;
      k.token_busy[t] := false;
      undefine k.token_way[t];
      dram[s].fill[b][t].full := false;
      undefine dram[s].fill[b][t].line;
      undefine dram[s].fill[b][t].value;
    end;
  end;

  endalias;
end;

-- -----------------------------------------------------------------------------
-- DRAM partition
-- -----------------------------------------------------------------------------

ruleset s : StopId do
  alias p : dram[s] do

  -- Round-robin between banks is one of the orders explored here.
  ruleset b : BankId do
    rule "accept miss record"
      !p.active & p.slot_count[b] > 0
    ==>
    begin
      p.active := true;
      p.bank := b;
      p.current := p.slot[b][0];
      p.phase := (p.current.dirty ? WRITE : READ);
      for i := 0 to MISS_CREDITS-1 do
        if i + 1 < p.slot_count[b] then
          p.slot[b][i] := p.slot[b][i+1];
        end;
      end;
      p.slot_count[b] := p.slot_count[b] - 1;
      undefine p.slot[b][p.slot_count[b]];
      bank[s][b].miss_credit := bank[s][b].miss_credit + 1;
    end;
  end;

  rule "write command"
    p.active & p.phase = WRITE & p.write_count < WRITE_DEPTH
  ==>
  begin
    p.write[p.write_count].bank := p.bank;
    p.write[p.write_count].line := p.current.victim;
    p.write[p.write_count].value := p.current.value;
    p.write_count := p.write_count + 1;
    p.phase := READ;
  end;

  rule "write data beats"
    p.write_count > 0
  ==>
  begin
    p.memory[p.write[0].bank][p.write[0].line] := p.write[0].value;
    for i := 0 to WRITE_DEPTH-1 do
      if i + 1 < p.write_count then
        p.write[i] := p.write[i+1];
      end;
    end;
    p.write_count := p.write_count - 1;
    undefine p.write[p.write_count];
  end;

  -- The write queue is in order, so no entry of this bank left means that
  -- this record and every earlier one from the bank have reached the PHY.
  rule "read command"
    p.active & p.phase = READ &
    (VARIANT = 1 |
     !exists i : 0..WRITE_DEPTH-1 do i < p.write_count & p.write[i].bank = p.bank endexists)
  ==>
  begin
    assert !exists i : 0..WRITE_DEPTH-1 do
             i < p.write_count & p.write[i].bank = p.bank & p.write[i].line = p.current.line
           endexists
      "fill issued before the eviction of its line reached the PHY";
    assert !p.fill[p.bank][p.current.token].full "fill buffer entry already in use";

    p.fill[p.bank][p.current.token].full := true;
    p.fill[p.bank][p.current.token].line := p.current.line;
    p.fill[p.bank][p.current.token].value := p.memory[p.bank][p.current.line];

    p.active := false;
    undefine p.bank;
    undefine p.current;
    undefine p.phase;
  end;

  endalias;
end;

-- -----------------------------------------------------------------------------
-- Ownership and data
-- -----------------------------------------------------------------------------

-- The owner of a line's value is a resident line that is not fill-pending,
-- an eviction not yet written to DRAM, or a fill read from DRAM and not yet
-- added. With none of them, DRAM holds it. A fill-pending line holds only the
-- addends that arrived after its miss.

function owner_count(s : StopId; b : BankId; l : LineId) : 0..8;
var n : 0..8;
begin
  n := 0;
  for w : WayId do
    if bank[s][b].way[w].valid & !bank[s][b].way[w].pending & bank[s][b].way[w].line = l then
      n := n + 1;
    end;
  end;
  for i := 0 to MISS_CREDITS-1 do
    if i < dram[s].slot_count[b] then
      if dram[s].slot[b][i].dirty & dram[s].slot[b][i].victim = l then
        n := n + 1;
      end;
    end;
  end;
  if dram[s].active & dram[s].phase = WRITE then
    if dram[s].bank = b & dram[s].current.victim = l then
      n := n + 1;
    end;
  end;
  for i := 0 to WRITE_DEPTH-1 do
    if i < dram[s].write_count then
      if dram[s].write[i].bank = b & dram[s].write[i].line = l then
        n := n + 1;
      end;
    end;
  end;
  for t : TokenId do
    if dram[s].fill[b][t].full & dram[s].fill[b][t].line = l then
      n := n + 1;
    end;
  end;
  return n;
end;

function line_total(s : StopId; b : BankId; l : LineId) : Value;
var total : Value;
var owned : boolean;
begin
  total := 0;
  owned := false;
  for w : WayId do
    if bank[s][b].way[w].valid & bank[s][b].way[w].line = l then
      total := increment(total, bank[s][b].way[w].value);
      owned := !bank[s][b].way[w].pending;
    end;
  end;
  if owned then
    return total;
  end;

  for i := 0 to MISS_CREDITS-1 do
    if i < dram[s].slot_count[b] then
      if dram[s].slot[b][i].dirty & dram[s].slot[b][i].victim = l then
        return increment(total, dram[s].slot[b][i].value);
      end;
    end;
  end;
  if dram[s].active & dram[s].phase = WRITE then
    if dram[s].bank = b & dram[s].current.victim = l then
      return increment(total, dram[s].current.value);
    end;
  end;
  for i := 0 to WRITE_DEPTH-1 do
    if i < dram[s].write_count then
      if dram[s].write[i].bank = b & dram[s].write[i].line = l then
        return increment(total, dram[s].write[i].value);
      end;
    end;
  end;
  for t : TokenId do
    if dram[s].fill[b][t].full & dram[s].fill[b][t].line = l then
      return increment(total, dram[s].fill[b][t].value);
    end;
  end;
  return increment(total, dram[s].memory[b][l]);
end;

invariant "ownership: a line value has one owner"
  forall s : StopId do forall b : BankId do forall l : LineId do
    owner_count(s, b, l) <= 1
  endforall endforall endforall;

invariant "data: no addend lost or counted twice"
  forall s : StopId do forall b : BankId do forall l : LineId do
    line_total(s, b, l) = ghost[s][b][l]
  endforall endforall endforall;

invariant "a line is resident in one way at most"
  forall s : StopId do forall b : BankId do
    !(bank[s][b].way[0].valid & bank[s][b].way[1].valid &
      bank[s][b].way[0].line = bank[s][b].way[1].line)
  endforall endforall;
