-- -----------------------------------------------------------------------------
-- pipeline.m : bank slot pipeline, cycle by cycle
-- -----------------------------------------------------------------------------

-- -----------------------------------------------------------------------------
-- Sizes and variant
-- -----------------------------------------------------------------------------

-- VARIANT 0 is the pipeline as specified. 1 forwards the value read by a
-- read-and-clear instead of the zero that it writes, and 2 takes a victim
-- from the data SRAM without forwarding the sum register.

const
  SETS    : 1;
  TAGS    : 3;
  TOKENS  : 2;
  VALUES  : 2;
  VARIANT : 0;

type
  SetId   : 0..SETS-1;
  TagId   : scalarset(TAGS);
  TokenId : scalarset(TOKENS);
  WayId   : 0..1;
  Value   : 0..VALUES-1;
  Kind    : enum { ACCUMULATE, READ_CLEAR, FILL };
  Edge    : enum { SLOT_EDGE, MID_EDGE };

  TagEntry : record
    valid   : boolean;
    pending : boolean;
    tag     : TagId;
  end;

  Request : record
    valid : boolean;
    kind  : Kind;
    set   : SetId;
    tag   : TagId;
  end;

  FillBeat : record
    valid : boolean;
    token : TokenId;
    set   : SetId;
    tag   : TagId;
    value : Value;
  end;

  -- way is set at the tag write, victim fields for a miss with a valid victim
  Operation : record
    valid        : boolean;
    kind         : Kind;
    set          : SetId;
    tag          : TagId;
    way          : WayId;
    miss         : boolean;
    token        : TokenId;
    fill_value   : Value;
    victim_valid : boolean;
    victim_tag   : TagId;
  end;

  WriteSlot : record
    valid : boolean;
    set   : SetId;
    way   : WayId;
    zero  : boolean;
  end;

var
  edge        : Edge;
  tags        : array [SetId] of array [WayId] of TagEntry;
  data        : array [SetId] of array [WayId] of Value;
  token_busy  : array [TokenId] of boolean;
  token_set   : array [TokenId] of SetId;
  token_way   : array [TokenId] of WayId;
  head        : Request;
  fill_port   : FillBeat;
  fill_flight : array [TokenId] of FillBeat;
  issued      : Operation;
  decided     : Operation;
  read_data   : Value;
  pending_write : WriteSlot;
  sum         : Value;
  resp_credit : boolean;
  miss_credit : boolean;
  memory      : array [SetId] of array [TagId] of Value;
  ghost       : array [SetId] of array [TagId] of Value;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function add(a : Value; b : Value) : Value;
begin
  return (a + b) % VALUES;
end;

function hit(set : SetId; tag : TagId) : boolean;
begin
  return exists w : WayId do tags[set][w].valid & tags[set][w].tag = tag endexists;
end;

function hit_way(set : SetId; tag : TagId) : WayId;
begin
  for w : WayId do
    if tags[set][w].valid & tags[set][w].tag = tag then
      return w;
    end;
  end;
  error "hit_way called on a miss";
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  undefine tags;
  undefine data;
  undefine token_set;
  undefine token_way;
  undefine head;
  undefine fill_port;
  undefine fill_flight;
  undefine issued;
  undefine decided;
  undefine read_data;
  undefine pending_write;
  undefine sum;

  edge := SLOT_EDGE;
  for s : SetId do
    for w : WayId do
      tags[s][w].valid := false;
      tags[s][w].pending := false;
    end;
    for w : WayId do
      data[s][w] := 0;
    end;
    for t : TagId do
      memory[s][t] := 0;
      ghost[s][t] := 0;
    end;
  end;
  for t : TokenId do
    token_busy[t] := false;
    fill_flight[t].valid := false;
  end;
  head.valid := false;
  fill_port.valid := false;
  issued.valid := false;
  decided.valid := false;
  pending_write.valid := false;
  resp_credit := true;
  miss_credit := true;
end;

-- -----------------------------------------------------------------------------
-- Environment
-- -----------------------------------------------------------------------------

ruleset k : Kind; s : SetId; t : TagId do
  rule "request reaches the ingress head"
    !head.valid & k != FILL
  ==>
  begin
    head.valid := true;
    head.kind := k;
    head.set := s;
    head.tag := t;
  end;
end;

ruleset t : TokenId do
  rule "fill returns"
    fill_flight[t].valid & !fill_port.valid
  ==>
  begin
    fill_port := fill_flight[t];
    undefine fill_flight[t];
    fill_flight[t].valid := false;
  end;
end;

rule "response credit returns"
  !resp_credit
==>
begin
  resp_credit := true;
end;

rule "miss credit returns"
  !miss_credit
==>
begin
  miss_credit := true;
end;

-- -----------------------------------------------------------------------------
-- Slot edge: data write, sum register, issue
-- -----------------------------------------------------------------------------

-- This edge is e+2 for the operation in decided and e+4 for the one whose
-- sum is in the sum register.

rule "slot edge"
  edge = SLOT_EDGE
==>
var base : Value;
var forward : boolean;
var next_write : WriteSlot;
var next_sum : Value;
begin
  undefine next_write;
  undefine next_sum;
  next_write.valid := false;

  -- sum register
  if decided.valid then
    forward := pending_write.valid &
               pending_write.set = decided.set & pending_write.way = decided.way;
    if VARIANT = 2 & decided.miss then
      forward := false;
    end;
    base := (forward ? sum : read_data);

    if decided.miss then
      if decided.victim_valid then
        assert base = ghost[decided.set][decided.victim_tag] "victim data is not the line's value";
        memory[decided.set][decided.victim_tag] := base;
      end;
      fill_flight[decided.token].valid := true;
      fill_flight[decided.token].token := decided.token;
      fill_flight[decided.token].set := decided.set;
      fill_flight[decided.token].tag := decided.tag;
      fill_flight[decided.token].value := memory[decided.set][decided.tag];
      base := 0;
    end;

    next_write.valid := true;
    next_write.set := decided.set;
    next_write.way := decided.way;
    next_write.zero := false;

    switch decided.kind
    case ACCUMULATE:
      next_sum := add(base, 1);
      ghost[decided.set][decided.tag] := add(ghost[decided.set][decided.tag], 1);
    case READ_CLEAR:
      if decided.miss then
        next_sum := 0;
      else
        assert base = ghost[decided.set][decided.tag] "response does not hold exactly the accumulates ahead of it";
        ghost[decided.set][decided.tag] := 0;
        if VARIANT = 1 then
          next_sum := base;
          next_write.zero := true;
        else
          next_sum := 0;
        end;
      end;
    case FILL:
      next_sum := add(base, decided.fill_value);
      token_busy[decided.token] := false;
      undefine token_set[decided.token];
      undefine token_way[decided.token];
    end;
  end;

  -- data write
  if pending_write.valid then
    data[pending_write.set][pending_write.way] := (pending_write.zero ? 0 : sum);
  end;

  pending_write := next_write;
  if next_write.valid then
    sum := next_sum;
  else
    undefine sum;
  end;
  undefine decided;
  decided.valid := false;
  undefine read_data;

  -- issue, a waiting fill first
  if fill_port.valid then
    undefine issued;
    issued.valid := true;
    issued.kind := FILL;
    issued.set := fill_port.set;
    issued.tag := fill_port.tag;
    issued.token := fill_port.token;
    issued.fill_value := fill_port.value;
    undefine fill_port;
    fill_port.valid := false;
  elsif head.valid then
    undefine issued;
    issued.valid := true;
    issued.kind := head.kind;
    issued.set := head.set;
    issued.tag := head.tag;
  end;

  edge := MID_EDGE;
end;

-- -----------------------------------------------------------------------------
-- Mid edge: tag compare and write, data read
-- -----------------------------------------------------------------------------

-- A miss may take any free token and any way that is not fill-pending, which
-- covers the LRU choice of the design.

ruleset t : TokenId; v : WayId do
  rule "mid edge"
    edge = MID_EDGE
  ==>
  var op : Operation;
  var stall : boolean;
  begin
    op := issued;
    stall := false;

    if op.valid then
      if op.kind = FILL then
        assert token_busy[op.token] "fill for a token that is not outstanding";
        op.way := token_way[op.token];
        assert tags[op.set][op.way].valid & tags[op.set][op.way].pending &
               tags[op.set][op.way].tag = op.tag
          "fill for a line that is not fill-pending";
        op.miss := false;
        op.victim_valid := false;
        tags[op.set][op.way].pending := false;

      elsif hit(op.set, op.tag) then
        op.way := hit_way(op.set, op.tag);
        op.miss := false;
        op.victim_valid := false;
        if op.kind = READ_CLEAR then
          if tags[op.set][op.way].pending | !resp_credit then
            stall := true;
          else
            resp_credit := false;
          end;
        end;
        if !stall then
          head.valid := false;
          undefine head.kind;
          undefine head.set;
          undefine head.tag;
        end;

      elsif token_busy[t] | tags[op.set][v].pending | !miss_credit then
        stall := true;

      else
        op.way := v;
        op.miss := true;
        op.token := t;
        op.victim_valid := tags[op.set][v].valid;
        if op.victim_valid then
          op.victim_tag := tags[op.set][v].tag;
        end;
        tags[op.set][v].valid := true;
        tags[op.set][v].pending := true;
        tags[op.set][v].tag := op.tag;
        token_busy[t] := true;
        token_set[t] := op.set;
        token_way[t] := v;
        miss_credit := false;

        -- a read-and-clear miss stays at the head until its fill is added
        if op.kind = ACCUMULATE then
          head.valid := false;
          undefine head.kind;
          undefine head.set;
          undefine head.tag;
        end;
      end;
    end;

    if op.valid & !stall then
      read_data := data[op.set][op.way];
      decided := op;
    end;

    undefine issued;
    issued.valid := false;
    edge := SLOT_EDGE;
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "a line is resident in one way at most"
  forall s : SetId do
    !(tags[s][0].valid & tags[s][1].valid & tags[s][0].tag = tags[s][1].tag)
  endforall;

invariant "a busy token points at a fill-pending way or its fill"
  forall t : TokenId do
    token_busy[t] ->
      (tags[token_set[t]][token_way[t]].pending |
       (decided.valid & decided.kind = FILL & decided.token = t))
  endforall;
