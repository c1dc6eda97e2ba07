-- -----------------------------------------------------------------------------
-- stop.m : east merge of one stop against any neighbours
-- -----------------------------------------------------------------------------

-- -----------------------------------------------------------------------------
-- Sizes and variant
-- -----------------------------------------------------------------------------

-- VARIANT 0 is the east merge as specified. 1 is the earlier merge, with one
-- response class, two-credit injection, a turn for the local responses and
-- holds of HOLD and LONG cycles (BANKS 1). The others each break one rule:
-- 2 lets forwarded responses ignore the preference flags, 3 lets the local
-- responses ignore them, 4 grants transit only when no response can send,
-- 5 keeps one flag for both response classes, and 6 picks among the local
-- responses afresh every cycle instead of holding the pick until it leaves.

-- The merge sees a credit count only as zero or not and a forwarded buffer
-- only as empty or not. Two entries still give every sequence of those that
-- a downstream of any pace and an upstream that sends whenever it may can
-- make, so DEPTH and INPUT of two stand for the RTL's six. DATELINE 1 makes
-- this stop's output link the dateline. FIRST 0 counts the wait of a local
-- response from the cycle it last reached the head of the local responses,
-- and 1 from the first. ARBITRATION bounds the cycles that a source may lose
-- the merge. PACE, RETURNS, HOLD and LONG serve variant 1, where PACE is the
-- most cycles between two entries that the downstream frees while it holds
-- any. PACE 0 lets the downstream hold its entries for any time.

const
  DEPTH       : 2;
  INPUT       : 2;
  BANKS       : 2;
  DATELINE    : 0;
  FIRST       : 0;
  ARBITRATION : 3;
  PACE        : 0;
  RETURNS     : 3;
  HOLD        : 16;
  LONG        : 255;
  VARIANT     : 0;

-- output sources, in round-robin order
const
  TRANSIT      : 0;
  FORWARD      : 1;
  FORWARD_WRAP : 2;
  LOCAL        : 3;
  NONE         : 4;

type
  Count      : 0..DEPTH;
  InputCount : 0..INPUT;
  BankId     : 0..BANKS-1;
  BankPick   : 0..BANKS;
  Class      : 2..3;
  SendClass  : 0..3;
  Source     : 0..NONE;
  Entry      : enum { EMPTY, RESPONSE, WRAP, UNHELD };
  HoldCount  : 0..LONG;
  Late       : 0..ARBITRATION+1;

var
  buffer          : array [Class] of InputCount;
  credit          : array [Class] of Count;
  returned        : array [Class] of 0..1;
  entry           : array [BankId] of Entry;
  bank_pointer    : BankId;
  pointer         : 0..LOCAL;
  prefer_local    : array [Class] of boolean;
  transit         : boolean;
  tracked         : BankPick;
  head_passed     : 0..2;
  head_late       : Late;
  forward_passed  : array [Class] of 0..2;
  transit_delayed : Late;
  hold            : HoldCount;
  long            : boolean;
  returns         : 0..RETURNS;
  since           : 0..PACE;

-- -----------------------------------------------------------------------------
-- Local responses
-- -----------------------------------------------------------------------------

-- round-robin among banks from the bank pointer
function local_pick() : BankPick;
var bank : BankId;
begin
  for offset := 0 to BANKS-1 do
    bank := (bank_pointer + offset) % BANKS;
    if entry[bank] != EMPTY then
      return bank;
    end;
  end;
  return BANKS;
end;

function entry_class(e : Entry) : SendClass;
begin
  switch e
  case RESPONSE: return 2;
  case WRAP:     return 3;
  else           return 0;
  end;
end;

-- -----------------------------------------------------------------------------
-- East merge
-- -----------------------------------------------------------------------------

-- credits that can be spent this cycle: the count and the pulse now arriving
function credits(c : Class) : 0..DEPTH+1;
begin
  return credit[c] + returned[c];
end;

-- downstream entries not yet freed
function held(c : Class) : Count;
begin
  return DEPTH - credits(c);
end;

-- class in which a source sends its head, 0 with nothing to send
function send_class(source : Source) : SendClass;
var pick : BankPick;
begin
  switch source
  case FORWARD:
    return buffer[2] > 0 ? 2 : 0;
  case FORWARD_WRAP:
    if buffer[3] = 0 then
      return 0;
    end;
    return DATELINE = 1 ? 2 : 3;
  case LOCAL:
    pick := local_pick();
    if pick = BANKS then
      return 0;
    end;
    return entry_class(entry[pick]);
  else
    return 0;
  end;
end;

-- Variant 5 has one flag, which it keeps in the class-2 slot.
function flag_class(c : Class) : Class;
begin
  return VARIANT = 5 ? 2 : c;
end;

function waits_for(source : Source; c : Class) : boolean;
begin
  if VARIANT = 5 then
    return send_class(source) != 0;
  end;
  return send_class(source) = c;
end;

function forward_waiting(c : Class) : boolean;
begin
  return waits_for(FORWARD, c) | waits_for(FORWARD_WRAP, c);
end;

function allowed(source : Source; c : Class) : boolean;
begin
  if source = LOCAL then
    return VARIANT = 3 | !forward_waiting(c) | prefer_local[flag_class(c)];
  end;
  return VARIANT = 2 | !waits_for(LOCAL, c) | !prefer_local[flag_class(c)];
end;

-- earlier merge
function response_turn() : boolean;
begin
  return local_pick() != BANKS & pointer = LOCAL;
end;

function hold_limit() : HoldCount;
begin
  return long ? LONG : HOLD;
end;

function forward_held() : boolean;
begin
  return response_turn() & credits(2) = 1 & hold < hold_limit();
end;

function request(source : Source) : boolean;
var c : SendClass;
begin
  if source = TRANSIT then
    return transit;
  end;
  c := send_class(source);
  if c = 0 then
    return false;
  end;
  if VARIANT = 1 then
    if source = LOCAL then
      return credits(c) >= 2;
    end;
    return credits(c) >= 1 & !forward_held();
  end;
  return credits(c) >= 1 & allowed(source, c);
end;

-- round-robin from the pointer, passing over a source that does not request
function grant() : Source;
var source : Source;
begin
  if VARIANT = 1 then
    switch pointer
    case TRANSIT:
      if request(TRANSIT) then return TRANSIT; end;
      if request(FORWARD) then return FORWARD; end;
      if request(LOCAL) then return LOCAL; end;
    case FORWARD:
      if request(FORWARD) then return FORWARD; end;
      if request(LOCAL) then return LOCAL; end;
      if request(TRANSIT) then return TRANSIT; end;
    else
      if request(LOCAL) then return LOCAL; end;
      if response_turn() then
        if request(FORWARD) then return FORWARD; end;
        if request(TRANSIT) then return TRANSIT; end;
      else
        if request(TRANSIT) then return TRANSIT; end;
        if request(FORWARD) then return FORWARD; end;
      end;
    end;
    return NONE;
  end;

  for offset := 0 to LOCAL do
    source := (pointer + offset) % (LOCAL + 1);
    if request(source) & (VARIANT != 4 | source != TRANSIT) then
      return source;
    end;
  end;
  if VARIANT = 4 & request(TRANSIT) then
    return TRANSIT;
  end;
  return NONE;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

-- Every credit has returned, as after rst_n and the configuration copy.
startstate "reset"
begin
  for c : Class do
    buffer[c] := 0;
    credit[c] := DEPTH;
    returned[c] := 0;
    prefer_local[c] := false;
    forward_passed[c] := 0;
  end;
  for b : BankId do
    entry[b] := EMPTY;
  end;
  bank_pointer := 0;
  pointer := TRANSIT;
  transit := false;
  tracked := BANKS;
  head_passed := 0;
  head_late := 0;
  transit_delayed := 0;
  hold := 0;
  long := false;
  returns := 0;
  since := 0;
end;

-- -----------------------------------------------------------------------------
-- Arrivals
-- -----------------------------------------------------------------------------

-- A bank fills its entry with a response for any destination once the entry
-- is free, and a transit request waits at the head of its buffer until it is
-- granted, always with a credit of its own class. Both are seen by the merge
-- from the next cycle on.
ruleset b : BankId; e : Entry do
  rule "local response"
    entry[b] = EMPTY & e != EMPTY &
    (e != WRAP | (DATELINE = 0 & VARIANT != 1)) &
    (e != UNHELD | VARIANT != 1)
  ==>
  begin
    entry[b] := e;
  end;
end;

rule "transit request"
  !transit
==>
begin
  transit := true;
end;

-- -----------------------------------------------------------------------------
-- Cycle
-- -----------------------------------------------------------------------------

-- In any cycle the upstream may send one forwarded response into a class
-- while it holds a credit of that class here, and the downstream may free an
-- entry of each class that it holds. A flit sent is seen from the next cycle
-- on, and a freed entry returns its credit in the next cycle. At the dateline
-- every response of class 2 that arrives is addressed to this node or to no
-- node and is dropped, so only class 3 is buffered.
ruleset send : 0..3; free_response : boolean; free_wrap : boolean do
  rule "cycle"
    (send = 0 | (send = 2 & DATELINE = 0) | (send = 3 & VARIANT != 1)) &
    (send < 2 | buffer[send] < INPUT) &
    (!free_response | held(2) > 0) &
    (!free_wrap | held(3) > 0) &
    (PACE = 0 | free_response | held(2) = 0 | since < PACE - 1)
  ==>
  var pick    : BankPick;
  var granted : Source;
  var sent    : SendClass;
  var c       : SendClass;
  var turn    : boolean;
  var one     : boolean;
  var before  : Count;
  begin
    pick := local_pick();
    granted := grant();
    sent := granted = TRANSIT | granted = NONE ? 0 : send_class(granted);
    turn := response_turn();
    one := credits(2) = 1;
    before := held(2);

    -- the tracked local response
    if FIRST = 0 & tracked != pick then
      tracked := BANKS;
    end;
    if tracked = BANKS & pick != BANKS & entry_class(entry[pick]) != 0 then
      tracked := pick;
      head_passed := 0;
      head_late := 0;
    end;

    -- transit requests
    if !transit | granted = TRANSIT then
      transit_delayed := 0;
    else
      transit_delayed := transit_delayed + 1;
    end;

    -- wait bound of the tracked local response
    if tracked != BANKS & VARIANT != 1 then
      c := entry_class(entry[tracked]);
      if granted = LOCAL & pick = tracked then
        tracked := BANKS;
        head_passed := 0;
        head_late := 0;
      elsif (granted = FORWARD | granted = FORWARD_WRAP) & sent = c then
        head_passed := head_passed + 1;
        head_late := 0;
      elsif credits(c) >= 1 then
        head_late := head_late + 1;
      end;
    end;

    -- wait bound of each forwarded response at its buffer's head
    for b : Class do
      if VARIANT = 1 | buffer[b] = 0 |
         (b = 2 & granted = FORWARD) | (b = 3 & granted = FORWARD_WRAP) then
        forward_passed[b] := 0;
      elsif granted = LOCAL & sent = send_class(b = 2 ? FORWARD : FORWARD_WRAP) then
        forward_passed[b] := forward_passed[b] + 1;
      end;
    end;

    -- earlier merge: credits returned while the local response waits
    if VARIANT = 1 then
      if pick != BANKS & returned[2] = 1 & granted != LOCAL then
        returns := returns + 1;
      end;
      if granted = LOCAL | !turn then
        hold := 0;
        long := false;
      elsif granted = FORWARD then
        if hold = hold_limit() then
          long := true;
        end;
        hold := 0;
      elsif one & hold < hold_limit() then
        hold := hold + 1;
      end;
      if granted = FORWARD & pick != BANKS & !turn then
        returns := 0;
      end;
      if granted = LOCAL then
        returns := 0;
      end;
    end;

    -- pointer and preference flags
    if VARIANT = 1 then
      if granted = TRANSIT & !turn then
        pointer := FORWARD;
      elsif granted = FORWARD then
        pointer := LOCAL;
      elsif granted = LOCAL then
        pointer := TRANSIT;
      end;
    elsif granted != NONE then
      pointer := (granted + 1) % (LOCAL + 1);
      if granted = LOCAL then
        prefer_local[flag_class(sent)] := false;
      elsif granted != TRANSIT then
        prefer_local[flag_class(sent)] := true;
      end;
    end;

    -- credits and buffers
    for k : Class do
      credit[k] := credits(k) - (sent = k ? 1 : 0);
    end;
    returned[2] := free_response ? 1 : 0;
    returned[3] := free_wrap ? 1 : 0;
    if PACE != 0 then
      if free_response | before = 0 then
        since := 0;
      else
        since := since + 1;
      end;
    end;
    if granted = FORWARD then
      buffer[2] := buffer[2] - 1;
    elsif granted = FORWARD_WRAP then
      buffer[3] := buffer[3] - 1;
    elsif granted = TRANSIT then
      transit := false;
    end;
    if send >= 2 then
      buffer[send] := buffer[send] + 1;
    end;

    -- the local response leaves, or is dropped at the head
    if pick != BANKS & (granted = LOCAL | entry[pick] = UNHELD) then
      entry[pick] := EMPTY;
      bank_pointer := (pick + 1) % BANKS;
    elsif VARIANT != 1 & VARIANT != 6 & pick != BANKS then
      bank_pointer := pick;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "no more credits than entries"
  forall c : Class do
    credit[c] + returned[c] <= DEPTH
  endforall;

invariant "no class 3 at the dateline"
  DATELINE = 0 | (buffer[2] = 0 & credit[3] + returned[3] = DEPTH);

invariant "local response waits without bound"
  head_passed <= 1 & head_late <= ARBITRATION & returns < RETURNS;

invariant "forwarded response waits without bound"
  forall c : Class do
    forward_passed[c] <= 1
  endforall;

invariant "transit request waits without bound"
  transit_delayed <= ARBITRATION;
