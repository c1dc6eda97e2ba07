-- -----------------------------------------------------------------------------
-- ring.m : response classes around the ring, cycle by cycle
-- -----------------------------------------------------------------------------

-- -----------------------------------------------------------------------------
-- Sizes and variant
-- -----------------------------------------------------------------------------

-- VARIANT 0 is the response flow control as specified. 1 removes the
-- dateline, so that every response travels in class 2, and keeps the
-- one-credit injection.

-- Node IDs rise along the ring from stop 0, and the link from the last stop
-- to stop 0 is the dateline. IDS 0 numbers the stops 0, 1, 2 and so on, and
-- IDS 1 numbers them 1, 3, 5 and so on, so that destinations below the lowest
-- ID and between two IDs reach stops that must drop them. The requester of a
-- node takes the responses for it from the head of the node's class-2
-- buffer. SLOW names the one stop whose requester does so at any pace, and
-- the requesters of the others take theirs on arrival. With SLOW at STOPS or
-- above, every requester takes its responses at any pace. REQUESTS 1 offers
-- a transit request at every stop in any cycle. ARBITRATION bounds the
-- cycles in which a local response loses the merge while a credit of its
-- class is held.

-- A flit reaches the next stop in the cycle it is sent and a freed entry's
-- credit can be spent in the next cycle, a loop of two cycles against about
-- six in the RTL. No property here depends on that length.

const
  STOPS       : 3;
  DEPTH       : 1;
  QUEUE       : 1;
  IDS         : 0;
  SLOW        : 3;
  REQUESTS    : 0;
  ARBITRATION : 3;
  VARIANT     : 0;

-- output sources, in round-robin order
const
  TRANSIT      : 0;
  FORWARD      : 1;
  FORWARD_WRAP : 2;
  LOCAL        : 3;
  NONE         : 4;

const
  TOP_ID   : IDS = 0 ? STOPS - 1 : 2 * STOPS - 1;
  TAKES    : STOPS = 1 ? 2 : (STOPS = 2 ? 4 : (STOPS = 3 ? 8 : 16));
  TRANSITS : REQUESTS = 1 ? TAKES : 1;

type
  StopId    : 0..STOPS-1;
  NodeId    : 0..TOP_ID;
  Class     : 2..3;
  SendClass : 0..3;
  Source    : 0..NONE;
  Mask      : 0..TAKES-1;

  Fifo : record
    dest  : array [0..DEPTH-1] of NodeId;
    count : 0..DEPTH;
  end;

  Queue : record
    dest  : array [0..QUEUE-1] of NodeId;
    count : 0..QUEUE;
  end;

  Stop : record
    buffer         : array [Class] of Fifo;
    credit         : array [Class] of 0..DEPTH;
    queue          : Queue;
    pointer        : 0..LOCAL;
    prefer_local   : array [Class] of boolean;
    head_passed    : 0..2;
    head_late      : 0..ARBITRATION+1;
  end;

var
  stop : array [StopId] of Stop;

-- -----------------------------------------------------------------------------
-- Ring
-- -----------------------------------------------------------------------------

function next_stop(s : StopId) : StopId;
begin
  return (s + 1) % STOPS;
end;

function previous_stop(s : StopId) : StopId;
begin
  return (s + STOPS - 1) % STOPS;
end;

function node_id(s : StopId) : NodeId;
begin
  return IDS = 0 ? s : 2 * s + 1;
end;

function bit(mask : Mask; s : StopId) : boolean;
begin
  switch s
  case 0: return mask % 2 = 1;
  case 1: return mask / 2 % 2 = 1;
  case 2: return mask / 4 % 2 = 1;
  else    return mask / 8 % 2 = 1;
  end;
end;

function slow(s : StopId) : boolean;
begin
  return SLOW >= STOPS | SLOW = s;
end;

-- class in which stop s sends a response for t, 0 when no node can hold t
function route(s : StopId; t : NodeId) : SendClass;
var j : NodeId;
var k : NodeId;
begin
  j := node_id(s);
  k := node_id(next_stop(s));
  if VARIANT = 1 then
    return exists n : StopId do node_id(n) = t endexists ? 2 : 0;
  end;
  if k > j then
    if t <= j then
      return 3;
    elsif t >= k then
      return 2;
    end;
    return 0;
  end;
  return k <= t & t <= j ? 2 : 0;
end;

-- buffer of stop r that takes a response for t
function arrival_class(r : StopId; t : NodeId) : Class;
begin
  return VARIANT = 0 & t < node_id(r) ? 3 : 2;
end;

-- -----------------------------------------------------------------------------
-- East merge
-- -----------------------------------------------------------------------------

function credits(s : StopId; c : Class) : 0..DEPTH;
begin
  return stop[s].credit[c];
end;

-- the requester of stop s may take the head of its class-2 buffer
function takes(s : StopId) : boolean;
begin
  return stop[s].buffer[2].count > 0 & stop[s].buffer[2].dest[0] = node_id(s);
end;

-- class in which a source sends its head, 0 with nothing to send
function send_class(s : StopId; source : Source) : SendClass;
begin
  switch source
  case FORWARD:
    if stop[s].buffer[2].count = 0 | takes(s) then
      return 0;
    end;
    return route(s, stop[s].buffer[2].dest[0]);
  case FORWARD_WRAP:
    if stop[s].buffer[3].count = 0 then
      return 0;
    end;
    return route(s, stop[s].buffer[3].dest[0]);
  case LOCAL:
    if stop[s].queue.count = 0 then
      return 0;
    end;
    return route(s, stop[s].queue.dest[0]);
  else
    return 0;
  end;
end;

function forward_waiting(s : StopId; c : Class) : boolean;
begin
  return send_class(s, FORWARD) = c | send_class(s, FORWARD_WRAP) = c;
end;

function allowed(s : StopId; source : Source; c : Class) : boolean;
begin
  if source = LOCAL then
    return !forward_waiting(s, c) | stop[s].prefer_local[c];
  end;
  return send_class(s, LOCAL) != c | !stop[s].prefer_local[c];
end;

function request(s : StopId; source : Source; transit : boolean) : boolean;
var c : SendClass;
begin
  if source = TRANSIT then
    return transit;
  end;
  c := send_class(s, source);
  return c != 0 & credits(s, c) >= 1 & allowed(s, source, c);
end;

-- round-robin from the pointer, passing over a source that does not request
function grant(s : StopId; transit : boolean) : Source;
var source : Source;
begin
  for offset := 0 to LOCAL do
    source := (stop[s].pointer + offset) % (LOCAL + 1);
    if request(s, source, transit) then
      return source;
    end;
  end;
  return NONE;
end;

function drops_local(s : StopId) : boolean;
begin
  return stop[s].queue.count > 0 & send_class(s, LOCAL) = 0;
end;

procedure pop(var fifo : Fifo);
begin
  for i := 0 to DEPTH-1 do
    if i + 1 < fifo.count then
      fifo.dest[i] := fifo.dest[i+1];
    end;
  end;
  fifo.count := fifo.count - 1;
  undefine fifo.dest[fifo.count];
end;

function pending() : boolean;
begin
  return exists s : StopId do
    stop[s].queue.count > 0 | stop[s].buffer[2].count > 0 | stop[s].buffer[3].count > 0
  endexists;
end;

function movable() : boolean;
begin
  return exists s : StopId do
    grant(s, false) != NONE | takes(s) | drops_local(s)
  endexists;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

-- Every receiver has returned its full count, as after rst_n.
startstate "reset"
begin
  undefine stop;
  for s : StopId do
    for c : Class do
      stop[s].buffer[c].count := 0;
      stop[s].credit[c] := DEPTH;
      stop[s].prefer_local[c] := false;
    end;
    stop[s].queue.count := 0;
    stop[s].pointer := REQUESTS = 0 ? FORWARD : TRANSIT;
    stop[s].head_passed := 0;
    stop[s].head_late := 0;
  end;
end;

-- -----------------------------------------------------------------------------
-- Local responses
-- -----------------------------------------------------------------------------

-- A bank's response joins the stop's local responses for any destination,
-- this node included, and the merge sees it from the next cycle on.
ruleset s : StopId; t : NodeId do
  rule "local response"
    stop[s].queue.count < QUEUE
  ==>
  begin
    stop[s].queue.dest[stop[s].queue.count] := t;
    stop[s].queue.count := stop[s].queue.count + 1;
  end;
end;

-- -----------------------------------------------------------------------------
-- Cycle
-- -----------------------------------------------------------------------------

-- Bit s of take lets the requester of stop s take the head of its class-2
-- buffer in this cycle, and bit s of transit offers a transit request there,
-- which always holds a credit of its own class.
ruleset take : Mask; transit : 0..TRANSITS-1 do
  rule "cycle"
    forall s : StopId do
      (!bit(take, s) | (slow(s) & takes(s))) & (!bit(transit, s) | REQUESTS = 1)
    endforall
  ==>
  var granted  : array [StopId] of Source;
  var sent     : array [StopId] of SendClass;
  var dropped  : array [StopId] of boolean;
  var dest     : array [StopId] of NodeId;
  var freed    : array [StopId] of array [Class] of 0..2;
  var c        : SendClass;
  var head     : SendClass;
  var receiver : StopId;
  var t        : NodeId;
  begin
    undefine dest;

    -- every stop decides from the state at the clock edge
    for s : StopId do
      granted[s] := grant(s, bit(transit, s));
      sent[s] := granted[s] = TRANSIT | granted[s] = NONE ? 0 : send_class(s, granted[s]);
      dropped[s] := drops_local(s);
      for k : Class do
        freed[s][k] := 0;
      end;
    end;

    -- wait bound of each stop's first local response
    for s : StopId do
      head := send_class(s, LOCAL);
      if head != 0 then
        if granted[s] = LOCAL then
          stop[s].head_passed := 0;
          stop[s].head_late := 0;
        elsif (granted[s] = FORWARD | granted[s] = FORWARD_WRAP) & sent[s] = head then
          stop[s].head_passed := stop[s].head_passed + 1;
          stop[s].head_late := 0;
        elsif credits(s, head) >= 1 then
          stop[s].head_late := stop[s].head_late + 1;
        end;
      end;
    end;

    -- pointer and preference flags
    for s : StopId do
      if granted[s] != NONE then
        stop[s].pointer := (granted[s] + 1) % (LOCAL + 1);
      end;

      -- With no transit requests a pointer on transit searches in the same
      -- order as one on the class-2 buffer, so it is moved there to avoid
      -- twin states.
      if REQUESTS = 0 & stop[s].pointer = TRANSIT then
        stop[s].pointer := FORWARD;
      end;

      if granted[s] = LOCAL then
        stop[s].prefer_local[sent[s]] := false;
      elsif granted[s] = FORWARD | granted[s] = FORWARD_WRAP then
        stop[s].prefer_local[sent[s]] := true;
      end;
    end;

    -- the flits leave, the credits are spent and the requesters take
    for s : StopId do
      if sent[s] != 0 then
        stop[s].credit[sent[s]] := stop[s].credit[sent[s]] - 1;
      end;

      if granted[s] = FORWARD then
        dest[s] := stop[s].buffer[2].dest[0];
        pop(stop[s].buffer[2]);
        freed[s][2] := freed[s][2] + 1;
      elsif granted[s] = FORWARD_WRAP then
        dest[s] := stop[s].buffer[3].dest[0];
        pop(stop[s].buffer[3]);
        freed[s][3] := freed[s][3] + 1;
      elsif granted[s] = LOCAL then
        dest[s] := stop[s].queue.dest[0];
      end;

      if bit(take, s) then
        pop(stop[s].buffer[2]);
        freed[s][2] := freed[s][2] + 1;
      end;

      if granted[s] = LOCAL | dropped[s] then
        for i := 0 to QUEUE-1 do
          if i + 1 < stop[s].queue.count then
            stop[s].queue.dest[i] := stop[s].queue.dest[i+1];
          end;
        end;
        stop[s].queue.count := stop[s].queue.count - 1;
        undefine stop[s].queue.dest[stop[s].queue.count];
        stop[s].head_passed := 0;
        stop[s].head_late := 0;
      end;
    end;

    -- A flit is taken on arrival by a requester that keeps pace, dropped when
    -- no node can hold its destination, or buffered in its class.
    for s : StopId do
      if sent[s] != 0 then
        receiver := next_stop(s);
        t := dest[s];
        c := arrival_class(receiver, t);
        assert c = sent[s] "class mismatch between sender's credit and receiver's buffer";
        if (t = node_id(receiver) & !slow(receiver)) |
           (t != node_id(receiver) & route(receiver, t) = 0) then
          freed[receiver][c] := freed[receiver][c] + 1;
        else
          assert stop[receiver].buffer[c].count < DEPTH "response sent without a credit";
          stop[receiver].buffer[c].dest[stop[receiver].buffer[c].count] := t;
          stop[receiver].buffer[c].count := stop[receiver].buffer[c].count + 1;
        end;
      end;
    end;

    -- freed entries return their credits for the next cycle
    for s : StopId do
      for k : Class do
        if freed[s][k] != 0 then
          stop[previous_stop(s)].credit[k] := stop[previous_stop(s)].credit[k] + freed[s][k];
        end;
      end;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "credits and buffered flits make up the receiver's entries"
  forall s : StopId do
    forall c : Class do
      stop[s].credit[c] + stop[next_stop(s)].buffer[c].count = DEPTH
    endforall
  endforall;

invariant "deadlock"
  !pending() | movable();

invariant "local response waits without bound"
  forall s : StopId do
    stop[s].head_passed <= 1 & stop[s].head_late <= ARBITRATION
  endforall;

liveness "every response can leave the ring"
  !pending();
