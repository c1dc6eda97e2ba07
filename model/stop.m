-- -----------------------------------------------------------------------------
-- stop.m : east merge of one stop against any neighbours
-- -----------------------------------------------------------------------------

-- -----------------------------------------------------------------------------
-- Sizes and variant
-- -----------------------------------------------------------------------------

-- VARIANT selects the merge as in ring.m. 0 is the east merge as specified,
-- 3 restarts the short hold after every forwarded grant of a turn, 4
-- searches transit ahead of the forwarded response while the local response
-- has the turn, and 5 searches the forwarded response ahead of transit
-- whenever the pointer stands on the local responses, waiting or not.

-- The holds and the buffer depth are those of the RTL, because here the
-- downstream sets the pace and there is no credit loop to scale. PACE is the
-- most cycles between two entries that the downstream frees while it holds
-- any. A waiting local response must leave by the RETURNS-th credit that
-- returns, counted afresh when it gets the turn. SKIPPED bounds the cycles in
-- which a forwarded response that may send is passed over, and DELAYED the
-- cycles in a row in which a transit request loses the merge.

const
  DEPTH   : 6;
  HOLD    : 16;
  LONG    : 255;
  PACE    : 255;
  RETURNS : 3;
  SKIPPED : 2;
  DELAYED : 2;
  VARIANT : 0;

type
  Count     : 0..DEPTH;
  HoldCount : 0..LONG;
  Source    : enum { NONE, TRANSIT, FORWARD, RESPONSE };

var
  forward  : Count;
  credit   : Count;
  returned : 0..1;
  since    : 0..PACE-1;
  own      : boolean;
  emptied  : boolean;
  pointer  : Source;
  hold     : HoldCount;
  long     : boolean;
  returns  : 0..RETURNS-1;
  skipped  : 0..SKIPPED;
  delayed  : 0..DELAYED;

-- -----------------------------------------------------------------------------
-- East merge
-- -----------------------------------------------------------------------------

-- credits that can be spent this cycle: the count and the pulse now arriving
function credits() : 0..DEPTH+1;
begin
  return credit + returned;
end;

-- entries of the downstream buffer that it has not yet freed
function held() : Count;
begin
  return DEPTH - credits();
end;

function response_turn() : boolean;
begin
  return own & pointer = RESPONSE;
end;

function hold_limit() : HoldCount;
begin
  return long ? LONG : HOLD;
end;

function forward_held() : boolean;
begin
  if VARIANT = 1 | !response_turn() | credits() >= 2 then
    return false;
  end;
  if VARIANT = 2 then
    return true;
  end;
  return credits() = 1 & hold < hold_limit();
end;

function request_forward() : boolean;
begin
  return forward > 0 & credits() >= 1 & !forward_held();
end;

function request_response() : boolean;
begin
  return own & credits() >= 2;
end;

-- round-robin from the pointer, passing over a source that does not request
function grant(transit : boolean) : Source;
begin
  switch pointer
  case TRANSIT:
    if transit then return TRANSIT; end;
    if request_forward() then return FORWARD; end;
    if request_response() then return RESPONSE; end;
  case FORWARD:
    if request_forward() then return FORWARD; end;
    if request_response() then return RESPONSE; end;
    if transit then return TRANSIT; end;
  else
    if request_response() then return RESPONSE; end;
    if (response_turn() | VARIANT = 5) & VARIANT != 4 then
      if request_forward() then return FORWARD; end;
      if transit then return TRANSIT; end;
    else
      if transit then return TRANSIT; end;
      if request_forward() then return FORWARD; end;
    end;
  end;
  return NONE;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  forward := 0;
  credit := DEPTH;
  returned := 0;
  since := 0;
  own := false;
  emptied := false;
  pointer := TRANSIT;
  hold := 0;
  long := false;
  returns := 0;
  skipped := 0;
  delayed := 0;
end;

-- -----------------------------------------------------------------------------
-- Cycle
-- -----------------------------------------------------------------------------

-- In any cycle the upstream may send a forwarded response while it holds a
-- credit of this stop, a bank may offer a local response while its entry is
-- free, and a transit request may be present with a credit of its own class.
-- The downstream may free an entry in any cycle, and must free one within
-- PACE cycles of the last while it holds any. A flit sent or a response
-- offered is seen from the next cycle on, and a freed entry returns its
-- credit in the next cycle.
ruleset send : boolean; offer : boolean; transit : boolean; free : boolean do
  rule "cycle"
    (!send | forward < DEPTH) &
    (!offer | (!own & !emptied)) &
    (!free | held() > 0) &
    (free | held() = 0 | since < PACE - 1)
  ==>
  var granted : Source;
  var turn    : boolean;
  var ready   : boolean;
  var one     : boolean;
  var sent    : boolean;
  var before  : Count;
  begin
    before := held();
    granted := grant(transit);
    turn := response_turn();
    ready := request_forward();
    one := credits() = 1;
    sent := granted = FORWARD | granted = RESPONSE;

    -- credits returned while the local response waits
    if own & returned = 1 & granted != RESPONSE then
      if returns = RETURNS - 1 then
        error "local response waits without bound";
      end;
      returns := returns + 1;
    end;

    -- requests passed over
    if granted = FORWARD then
      skipped := 0;
    elsif ready then
      if skipped = SKIPPED then
        error "forwarded response passed over with a credit";
      end;
      skipped := skipped + 1;
    end;

    if !transit | granted = TRANSIT then
      delayed := 0;
    else
      if delayed = DELAYED then
        error "transit request waits without bound";
      end;
      delayed := delayed + 1;
    end;

    -- hold counter
    if VARIANT = 1 | VARIANT = 2 | granted = RESPONSE | !turn then
      hold := 0;
      long := false;
    elsif granted = FORWARD then
      if VARIANT != 3 & hold = hold_limit() then
        long := true;
      end;
      hold := 0;
    elsif one & hold < hold_limit() then
      hold := hold + 1;
    end;

    -- pointer, and the count of returned credits restarts with the turn
    if granted = TRANSIT & !turn then
      pointer := FORWARD;
    elsif granted = FORWARD then
      pointer := RESPONSE;
      if own & !turn then
        returns := 0;
      end;
    elsif granted = RESPONSE then
      pointer := TRANSIT;
    end;

    -- credits and buffers
    credit := credits() - (sent ? 1 : 0);
    returned := free ? 1 : 0;
    if free | before = 0 then
      since := 0;
    else
      since := since + 1;
    end;
    if granted = FORWARD then
      forward := forward - 1;
    end;
    if send then
      forward := forward + 1;
    end;

    -- the local response entry
    emptied := granted = RESPONSE;
    if granted = RESPONSE then
      own := false;
      returns := 0;
    end;
    if offer then
      own := true;
      returns := 0;
    end;
  end;
end;
