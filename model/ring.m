-- -----------------------------------------------------------------------------
-- ring.m : response class around the ring, cycle by cycle
-- -----------------------------------------------------------------------------

-- -----------------------------------------------------------------------------
-- Sizes and variant
-- -----------------------------------------------------------------------------

-- VARIANT 0 is the east merge as specified. 1 lets a forwarded response take
-- any credit, so a local response loses its turn whenever it holds one
-- credit, and 2 holds forwarded responses for as long as a local response
-- with the turn holds one credit. 3 restarts the short hold after every
-- forwarded grant of a turn, and 4 searches transit ahead of the forwarded
-- response while the local response has the turn.

-- The model's credits return in the cycle after an entry is freed and its
-- flits reach the next stop in the cycle they are sent, a loop of two cycles
-- against about six in the RTL. Its holds are scaled to match (HOLD and LONG
-- for the RTL's 16 and 255). PASSED bounds the forwarded responses that may
-- pass a waiting local response, SKIPPED the cycles in which a forwarded
-- response that may send is passed over, and STALL the cycles in which no
-- response moves while one is pending. STALL must stay above LONG, so that a
-- single hold never reads as a deadlock. REQUESTS 1 offers a transit request
-- at every stop.

const
  STOPS    : 3;
  DEPTH    : 3;
  HOLD     : 6;
  LONG     : 85;
  PASSED   : 8;
  SKIPPED  : 2;
  STALL    : 87;
  REQUESTS : 0;
  VARIANT  : 0;

type
  StopId    : 0..STOPS-1;
  Count     : 0..DEPTH;
  Returned  : 0..2;
  HoldCount : 0..LONG;
  Source    : enum { NONE, TRANSIT, FORWARD, RESPONSE };

  Fifo : record
    dest  : array [0..DEPTH-1] of StopId;
    count : Count;
  end;

  Stop : record
    fifo     : Fifo;
    credit   : Count;
    returned : Returned;
    own      : boolean;
    own_dest : StopId;
    emptied  : boolean;
    pointer  : Source;
    hold     : HoldCount;
    long     : boolean;
    passed   : 0..PASSED;
    skipped  : 0..SKIPPED;
  end;

var
  stop  : array [StopId] of Stop;
  stall : 0..STALL;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function next_stop(s : StopId) : StopId;
begin
  return (s + 1) % STOPS;
end;

function previous_stop(s : StopId) : StopId;
begin
  return (s + STOPS - 1) % STOPS;
end;

-- credits that can be spent this cycle: the count and the pulse now arriving
function credits(s : StopId) : 0..DEPTH+2;
begin
  return stop[s].credit + stop[s].returned;
end;

function response_turn(s : StopId) : boolean;
begin
  return stop[s].own & stop[s].pointer = RESPONSE;
end;

function hold_limit(s : StopId) : HoldCount;
begin
  return stop[s].long ? LONG : HOLD;
end;

function forward_held(s : StopId) : boolean;
begin
  if VARIANT = 1 | !response_turn(s) | credits(s) >= 2 then
    return false;
  end;
  if VARIANT = 2 then
    return true;
  end;
  return credits(s) = 1 & stop[s].hold < hold_limit(s);
end;

function request_forward(s : StopId) : boolean;
begin
  return stop[s].fifo.count > 0 & credits(s) >= 1 & !forward_held(s);
end;

function request_response(s : StopId) : boolean;
begin
  return stop[s].own & credits(s) >= 2;
end;

-- round-robin from the pointer, passing over a source that does not request
function grant(s : StopId; transit : boolean) : Source;
begin
  switch stop[s].pointer
  case TRANSIT:
    if transit then return TRANSIT; end;
    if request_forward(s) then return FORWARD; end;
    if request_response(s) then return RESPONSE; end;
  case FORWARD:
    if request_forward(s) then return FORWARD; end;
    if request_response(s) then return RESPONSE; end;
    if transit then return TRANSIT; end;
  else
    if request_response(s) then return RESPONSE; end;
    if response_turn(s) & VARIANT != 4 then
      if request_forward(s) then return FORWARD; end;
      if transit then return TRANSIT; end;
    else
      if transit then return TRANSIT; end;
      if request_forward(s) then return FORWARD; end;
    end;
  end;
  return NONE;
end;

-- A transit grant matters when it takes the east output from a response, or
-- when it moves the pointer off the local responses, which would otherwise
-- get the turn as soon as one is offered.
function transit_matters(s : StopId) : boolean;
begin
  return REQUESTS = 1 & grant(s, true) = TRANSIT &
         (grant(s, false) != NONE |
          (stop[s].pointer = RESPONSE & !stop[s].own));
end;

function pending() : boolean;
begin
  return exists s : StopId do stop[s].own | stop[s].fifo.count > 0 endexists;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

-- Every receiver has returned its full count, as after rst_n.
startstate "reset"
begin
  undefine stop;
  for s : StopId do
    stop[s].fifo.count := 0;
    stop[s].credit := DEPTH;
    stop[s].returned := 0;
    stop[s].own := false;
    stop[s].emptied := false;
    stop[s].pointer := TRANSIT;
    stop[s].hold := 0;
    stop[s].long := false;
    stop[s].passed := 0;
    stop[s].skipped := 0;
  end;
  stall := 0;
end;

-- -----------------------------------------------------------------------------
-- Cycle
-- -----------------------------------------------------------------------------

-- transit[s] is a transit request at stop s, which always holds a credit of
-- its own class. It is offered only where its grant matters. A grant with the
-- pointer on transit and nothing else to send moves the pointer on to the
-- forwarded responses, and that state can do nothing that the one before it
-- could not, so leaving it out loses no trace.
ruleset t0 : boolean; t1 : boolean; t2 : boolean do
  rule "cycle"
    (!t0 | transit_matters(0)) & (!t1 | transit_matters(1)) &
    (!t2 | transit_matters(2))
  ==>
  var granted  : array [StopId] of Source;
  var turn     : array [StopId] of boolean;
  var ready    : array [StopId] of boolean;
  var one      : array [StopId] of boolean;
  var sent     : array [StopId] of boolean;
  var dest     : array [StopId] of StopId;
  var freed    : array [StopId] of Returned;
  var transit  : array [StopId] of boolean;
  var receiver : StopId;
  begin
    undefine dest;
    transit[0] := t0;
    transit[1] := t1;
    transit[2] := t2;

    -- every stop decides from the state at the clock edge
    for s : StopId do
      granted[s] := grant(s, transit[s]);
      turn[s] := response_turn(s);
      ready[s] := request_forward(s);
      one[s] := credits(s) = 1;
      sent[s] := granted[s] = FORWARD | granted[s] = RESPONSE;
      freed[s] := 0;
    end;

    -- hold counter and the pointer
    for s : StopId do
      if VARIANT = 1 | VARIANT = 2 | granted[s] = RESPONSE | !turn[s] then
        stop[s].hold := 0;
        stop[s].long := false;
      elsif granted[s] = FORWARD then
        if VARIANT != 3 & stop[s].hold = hold_limit(s) then
          stop[s].long := true;
        end;
        stop[s].hold := 0;
      elsif one[s] & stop[s].hold < hold_limit(s) then
        stop[s].hold := stop[s].hold + 1;
      end;

      if granted[s] = FORWARD & stop[s].own then
        if stop[s].passed = PASSED then
          error "local response waits without bound";
        end;
        stop[s].passed := stop[s].passed + 1;
      end;

      if granted[s] = FORWARD then
        stop[s].skipped := 0;
      elsif ready[s] then
        if stop[s].skipped = SKIPPED then
          error "forwarded response passed over with a credit";
        end;
        stop[s].skipped := stop[s].skipped + 1;
      end;

      if granted[s] = TRANSIT & !turn[s] then
        stop[s].pointer := FORWARD;
      elsif granted[s] = FORWARD then
        stop[s].pointer := RESPONSE;
      elsif granted[s] = RESPONSE then
        stop[s].pointer := TRANSIT;
      end;
    end;

    -- the flits leave and the credits are spent
    for s : StopId do
      stop[s].credit := credits(s) - (sent[s] ? 1 : 0);
      stop[s].returned := 0;
      stop[s].emptied := granted[s] = RESPONSE;
      if granted[s] = FORWARD then
        dest[s] := stop[s].fifo.dest[0];
        for i := 0 to DEPTH-2 do
          if i + 1 < stop[s].fifo.count then
            stop[s].fifo.dest[i] := stop[s].fifo.dest[i+1];
          end;
        end;
        stop[s].fifo.count := stop[s].fifo.count - 1;
        undefine stop[s].fifo.dest[stop[s].fifo.count];
        freed[s] := freed[s] + 1;
      elsif granted[s] = RESPONSE then
        dest[s] := stop[s].own_dest;
        stop[s].own := false;
        undefine stop[s].own_dest;
        stop[s].passed := 0;
      end;
    end;

    -- a flit for the receiver is dropped at its west edge, any other is
    -- buffered there
    for s : StopId do
      if sent[s] then
        receiver := next_stop(s);
        if dest[s] = receiver then
          freed[receiver] := freed[receiver] + 1;
        else
          assert stop[receiver].fifo.count < DEPTH "response sent without a credit";
          stop[receiver].fifo.dest[stop[receiver].fifo.count] := dest[s];
          stop[receiver].fifo.count := stop[receiver].fifo.count + 1;
        end;
      end;
    end;

    -- freed entries return their credits in the next cycle
    for s : StopId do
      stop[previous_stop(s)].returned := freed[s];
    end;

    -- a cycle in which no response is sent while one is pending
    if exists s : StopId do sent[s] endexists | !pending() then
      stall := 0;
    else
      if stall = STALL then
        error "deadlock";
      end;
      stall := stall + 1;
    end;
  end;
end;

-- A bank offers a local response for any destination while its entry is
-- free, from the cycle after the grant of the last one. The merge sees it
-- from the next cycle on.
ruleset s : StopId; d : StopId do
  rule "local response"
    !stop[s].own & !stop[s].emptied
  ==>
  begin
    stop[s].own := true;
    stop[s].own_dest := d;
    stop[s].passed := 0;
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "credits and buffered flits make up the receiver's entries"
  forall s : StopId do
    stop[s].credit + stop[s].returned + stop[next_stop(s)].fifo.count = DEPTH
  endforall;
