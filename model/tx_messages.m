const
  QUEUE_1X : 4;
  QUEUE_2X : 2;
  SUBPORTS : 2;
  MTU : 4;
  REGION : 2;
  READ_DEPTH : 2;
  UNIT_PLACES : 2;
  RESETS : 1;

  CREDIT_GROUPS : 3;
  CONTROL_DEPTH : 5;
  RESPONSE_DEPTH : 3;

  -- rules as changed by the model; false gives the rule as first settled
  LINK_UP_BEFORE_ADVERTISE : true;
  WITHDRAW_AT_LINK_DOWN : true;
  READ_WRITTEN_ONLY : true;
  EXTRA_CREDIT_AFTER_SPILL_WRITE : true;
  END_BEHIND_BEAT : true;
  PREFETCH_ROOM_COUNTS_READS : true;
  CLEAR_EMPTIES_UNIT : true;

type
  sub_t : 0..SUBPORTS-1;
  depth_t : 0..QUEUE_1X;
  index_t : 1..MTU;
  share_t : 1..MTU;
  entry_t : 0..REGION;
  credit_t : 0..QUEUE_1X+REGION;
  breakout_t : enum { X1, X2 };
  mode_t : enum { UP, DRAIN };

  beat_t : record
    idx : index_t;
    last : boolean;
  end;

  slot_t : record
    full : boolean;
    beat : beat_t;
  end;

  queue_t : record
    count : depth_t;
    slot : array [0..QUEUE_1X-1] of slot_t;
  end;

  -- fabric to port
  fabric_msg_t : record
    beat : beat_t;
    share : share_t;
  end;

  -- port to fabric, credits between two link_up changes arrive in any order
  link_event_t : enum { NO_CHANGE, LINK_UP, LINK_DOWN };
  credit_group_t : record
    count : array [sub_t] of credit_t;
    event : link_event_t;
  end;

  -- partition to pool allocator
  control_kind_t : enum { RESERVE, WITHDRAW, READ, RELEASE, POOL_CLEAR };
  control_msg_t : record
    kind : control_kind_t;
    size : entry_t;
    sub : sub_t;
  end;

  -- pool allocator to partition
  response_kind_t : enum { GRANT, DATA };
  response_msg_t : record
    kind : response_kind_t;
    sub : sub_t;
    beat : beat_t;
  end;

  packet_t : record
    active : boolean;
    share : share_t;
    arrived : 0..MTU;
    held : depth_t;
    released : boolean;
  end;

  segment_state_t : enum { NONE, REQUESTED, GRANTED };
  segment_t : record
    state : segment_state_t;
    sub : sub_t;
    size : entry_t;
    ended : boolean;
    end_sent : boolean;
    extra : entry_t;
    spilled : entry_t;
    written : entry_t;
    assigned : entry_t;
    reads : entry_t;
  end;

  refill_entry_t : record
    sub : sub_t;
    beat : beat_t;
  end;

var
  -- fabric
  fabric_link : boolean;
  fabric_credit : array [sub_t] of credit_t;
  fabric_left : array [sub_t] of 0..MTU-1;
  fabric_idx : array [sub_t] of index_t;

  -- channels
  credits : record
    count : 1..CREDIT_GROUPS;
    group : array [0..CREDIT_GROUPS-1] of credit_group_t;
  end;
  control : record
    count : 0..CONTROL_DEPTH;
    msg : array [0..CONTROL_DEPTH-1] of control_msg_t;
  end;
  response : record
    count : 0..RESPONSE_DEPTH;
    msg : array [0..RESPONSE_DEPTH-1] of response_msg_t;
  end;

  -- transmit buffer manager
  mode : mode_t;
  breakout : breakout_t;
  next_breakout : breakout_t;
  queue : array [sub_t] of queue_t;
  packet : array [sub_t] of packet_t;
  want : array [sub_t] of entry_t;
  segment : segment_t;
  spill : record full : boolean; beat : beat_t; end;
  refill : record
    count : 0..READ_DEPTH;
    entry : array [0..READ_DEPTH-1] of refill_entry_t;
  end;
  inflight : 0..READ_DEPTH;

  -- interface unit between the partition and the pool
  unit : record
    spill : record full : boolean; beat : beat_t; end;
    end_held : boolean;
    end_size : entry_t;
    stored : entry_t;
    inflight : 0..UNIT_PLACES;
    queue : record
      count : 0..UNIT_PLACES;
      entry : array [0..UNIT_PLACES-1] of refill_entry_t;
    end;
    owed : 0..READ_DEPTH;
  end;

  -- pool allocator, the region this partition may use
  pool : array [0..REGION-1] of record full : boolean; beat : beat_t; end;
  pool_segment : record live : boolean; size : entry_t; wr : entry_t; rd : entry_t; end;
  pool_waiting : entry_t;

  -- egress checker
  egress_idx : array [sub_t] of index_t;
  resets : 0..RESETS;

function subports(b : breakout_t) : 1..SUBPORTS;
begin
  if b = X1 then return 1; else return 2; end;
end;

function queue_size(b : breakout_t) : depth_t;
begin
  if b = X1 then return QUEUE_1X; else return QUEUE_2X; end;
end;

-- channels

procedure send_credit(s : sub_t);
begin
  if credits.count = 1 then
    -- the fabric holds no credit while link_up is low
    if fabric_link then
      if fabric_credit[s] = QUEUE_1X+REGION then error "fabric credit overflow"; end;
      fabric_credit[s] := fabric_credit[s] + 1;
    end;
  else
    if credits.group[credits.count-1].count[s] = QUEUE_1X+REGION then error "credit channel overflow"; end;
    credits.group[credits.count-1].count[s] := credits.group[credits.count-1].count[s] + 1;
  end;
end;

procedure send_link(k : link_event_t);
begin
  if credits.count = CREDIT_GROUPS then error "credit channel overflow"; end;
  credits.group[credits.count-1].event := k;
  for s : sub_t do credits.group[credits.count].count[s] := 0; end;
  credits.group[credits.count].event := NO_CHANGE;
  credits.count := credits.count + 1;
end;

procedure pop_credit_group();
begin
  for i := 0 to CREDIT_GROUPS-2 do credits.group[i] := credits.group[i+1]; end;
  undefine credits.group[CREDIT_GROUPS-1];
  credits.count := credits.count - 1;
end;

procedure send_control(k : control_kind_t; n : entry_t; s : sub_t);
begin
  if control.count = CONTROL_DEPTH then error "control channel overflow"; end;
  control.msg[control.count].kind := k;
  if k = RESERVE | k = RELEASE then control.msg[control.count].size := n; end;
  if k = READ then control.msg[control.count].sub := s; end;
  control.count := control.count + 1;
end;

procedure pop_control();
begin
  for i := 0 to CONTROL_DEPTH-2 do control.msg[i] := control.msg[i+1]; end;
  undefine control.msg[CONTROL_DEPTH-1];
  control.count := control.count - 1;
end;

procedure send_response(k : response_kind_t; s : sub_t; b : beat_t);
begin
  if response.count = RESPONSE_DEPTH then error "response channel overflow"; end;
  response.msg[response.count].kind := k;
  if k = DATA then
    response.msg[response.count].sub := s;
    response.msg[response.count].beat := b;
  end;
  response.count := response.count + 1;
end;

procedure pop_response();
begin
  for i := 0 to RESPONSE_DEPTH-2 do response.msg[i] := response.msg[i+1]; end;
  undefine response.msg[RESPONSE_DEPTH-1];
  response.count := response.count - 1;
end;

-- bank queues

procedure append_slot(s : sub_t; full : boolean; b : beat_t);
begin
  if queue[s].count >= queue_size(breakout) then error "bank slot written while occupied"; end;
  queue[s].slot[queue[s].count].full := full;
  if full then queue[s].slot[queue[s].count].beat := b; end;
  queue[s].count := queue[s].count + 1;
end;

procedure pop_slot(s : sub_t);
begin
  for i := 0 to QUEUE_1X-2 do queue[s].slot[i] := queue[s].slot[i+1]; end;
  undefine queue[s].slot[QUEUE_1X-1];
  queue[s].count := queue[s].count - 1;
end;

-- segment bookkeeping in the partition

procedure clear_segment();
begin
  undefine segment;
  segment.state := NONE;
end;

procedure settle_segment();
begin
  if segment.state = GRANTED
   & (segment.ended | segment.spilled = segment.size)
   & segment.reads = segment.spilled & inflight = 0
   & segment.end_sent then
    assert segment.extra = segment.spilled "extra credit left over at segment end";
    assert segment.assigned = segment.spilled "refill slot left over at segment end";
    clear_segment();
  end;
end;

procedure end_packet(s : sub_t);
begin
  undefine packet[s];
  packet[s].active := false;
  want[s] := 0;
  if segment.state != NONE & segment.sub = s & !segment.ended then
    segment.ended := true;
  end;
  settle_segment();
end;

-- interface unit

procedure clear_unit();
begin
  undefine unit;
  unit.spill.full := false;
  unit.end_held := false;
  unit.stored := 0;
  unit.inflight := 0;
  unit.queue.count := 0;
  unit.owed := 0;
end;

function unit_idle() : boolean;
begin
  return !unit.spill.full & !unit.end_held & unit.stored = 0 & unit.inflight = 0
         & unit.queue.count = 0 & unit.owed = 0;
end;

function releasable(s : sub_t) : boolean;
begin
  return !packet[s].active | packet[s].released | queue[s].count > packet[s].held;
end;

function sub_idle(s : sub_t) : boolean;
begin
  if packet[s].active | queue[s].count > 0 | fabric_left[s] > 0 then return false; end;
  if segment.state != NONE & segment.sub = s then return false; end;
  for i := 0 to READ_DEPTH-1 do
    if i < refill.count then
      if refill.entry[i].sub = s then return false; end;
    end;
  end;
  return true;
end;

-- a fabric beat reaches the port as it is sent; a beat in flight at link_up
-- low is the same as one the fabric sends before it sees the change

procedure port_takes_beat(s : sub_t; m : fabric_msg_t);
begin
  if mode = UP then
    if s >= subports(breakout) then error "beat for a sub-port outside the breakout"; end;

    -- share and reservation at the first beat
    if m.beat.idx = 1 then
      if packet[s].active then error "first beat inside a packet"; end;
      packet[s].active := true;
      packet[s].share := m.share;
      packet[s].arrived := 0;
      packet[s].held := 0;
      packet[s].released := false;
      if m.share > queue_size(breakout) then
        if m.share - queue_size(breakout) > REGION then error "segment larger than the pool region"; end;
        want[s] := m.share - queue_size(breakout);
      end;
    elsif !packet[s].active then
      error "beat outside a packet";
    end;

    -- bank or spill register
    if queue[s].count < queue_size(breakout) then
      append_slot(s, true, m.beat);
      if !packet[s].released then packet[s].held := packet[s].held + 1; end;
    elsif segment.state = GRANTED & segment.sub = s & segment.extra > segment.spilled then
      if spill.full then error "spill register overwritten"; end;
      spill.full := true;
      spill.beat := m.beat;
      segment.spilled := segment.spilled + 1;
    else
      error "bank slot written while occupied";
    end;

    if m.beat.last then
      end_packet(s);
    elsif !packet[s].released then
      packet[s].arrived := packet[s].arrived + 1;
      if packet[s].arrived >= packet[s].share then
        packet[s].released := true;
        undefine packet[s].share;
        undefine packet[s].arrived;
        undefine packet[s].held;
      end;
    end;
  end;
end;

-- bring-up after power-on or a drain

procedure clear_port();
begin
  undefine queue;
  undefine packet;
  for s : sub_t do
    queue[s].count := 0;
    packet[s].active := false;
    want[s] := 0;
    egress_idx[s] := 1;
  end;
  clear_segment();
  undefine spill;
  spill.full := false;
  undefine refill;
  refill.count := 0;
  inflight := 0;
end;

procedure advertise();
begin
  for s : sub_t do
    if s < subports(breakout) then
      for i := 1 to queue_size(breakout) do send_credit(s); end;
    end;
  end;
end;

procedure bring_up();
begin
  if LINK_UP_BEFORE_ADVERTISE then
    send_link(LINK_UP);
    advertise();
  else
    advertise();
    send_link(LINK_UP);
  end;
  mode := UP;
end;

-- a run after the reset covers every run from power-on
startstate "power-on"
  undefine credits;
  undefine control;
  undefine response;
  credits.count := 1;
  for s : sub_t do credits.group[0].count[s] := 0; end;
  credits.group[0].event := NO_CHANGE;
  control.count := 0;
  response.count := 0;

  fabric_link := false;
  for s : sub_t do
    fabric_credit[s] := 0;
    fabric_left[s] := 0;
    undefine fabric_idx[s];
  end;

  undefine pool;
  for e : 0..REGION-1 do pool[e].full := false; end;
  undefine pool_segment;
  pool_segment.live := false;
  pool_waiting := 0;

  breakout := X2;
  undefine next_breakout;
  clear_port();
  clear_unit();
  resets := RESETS;
  bring_up();
end;

-- fabric

procedure send_beat(s : sub_t; idx : index_t; last : boolean; share : share_t);
var m : fabric_msg_t;
begin
  m.beat.idx := idx;
  m.beat.last := last;
  if idx = 1 then m.share := share; else undefine m.share; end;
  port_takes_beat(s, m);
end;

ruleset s : sub_t; share : share_t; len : index_t do
  rule "fabric starts a packet"
    fabric_link & fabric_credit[s] > 0 & fabric_left[s] = 0
  ==>
  begin
    fabric_credit[s] := fabric_credit[s] - 1;
    send_beat(s, 1, len = 1, share);
    fabric_left[s] := len - 1;
    if len > 1 then fabric_idx[s] := 2; end;
  end;
end;

ruleset s : sub_t do
  rule "fabric sends a beat"
    fabric_link & fabric_credit[s] > 0 & fabric_left[s] > 0
  ==>
  begin
    fabric_credit[s] := fabric_credit[s] - 1;
    send_beat(s, fabric_idx[s], fabric_left[s] = 1, 1);
    fabric_left[s] := fabric_left[s] - 1;
    if fabric_left[s] > 0 then
      fabric_idx[s] := fabric_idx[s] + 1;
    else
      undefine fabric_idx[s];
    end;
  end;

  rule "fabric takes a credit"
    credits.group[0].count[s] > 0
  ==>
  begin
    credits.group[0].count[s] := credits.group[0].count[s] - 1;
    if fabric_link then
      if fabric_credit[s] = QUEUE_1X+REGION then error "fabric credit overflow"; end;
      fabric_credit[s] := fabric_credit[s] + 1;
    end;
  end;
end;

rule "fabric sees link_up change"
  credits.count > 1 & forall s : sub_t do credits.group[0].count[s] = 0 end
==>
begin
  switch credits.group[0].event
  case LINK_UP:
    if fabric_link then error "link_up rose twice"; end;
    fabric_link := true;
  case LINK_DOWN:
    if !fabric_link then error "link_up fell twice"; end;
    fabric_link := false;
    for s : sub_t do
      fabric_credit[s] := 0;
      fabric_left[s] := 0;
      undefine fabric_idx[s];
    end;
  end;
  pop_credit_group();
end;

-- transmit buffer manager

ruleset s : sub_t do
  rule "egress reads the bank"
    mode = UP & queue[s].count > 0 & queue[s].slot[0].full & releasable(s)
  ==>
  var b : beat_t;
  begin
    b := queue[s].slot[0].beat;
    pop_slot(s);
    if b.idx != egress_idx[s] then error "beat out of order, lost or repeated"; end;
    if b.last then egress_idx[s] := 1; else egress_idx[s] := egress_idx[s] + 1; end;

    -- freed slot takes the next refill beat, its credit withheld
    if segment.state = GRANTED & segment.sub = s & segment.spilled > segment.assigned then
      append_slot(s, false, b);
      segment.assigned := segment.assigned + 1;
    else
      send_credit(s);
    end;
  end;

  rule "port returns an extra credit"
    mode = UP & segment.state = GRANTED & segment.sub = s & !segment.ended
    & segment.extra < segment.size & packet[s].active & !packet[s].released
    & (segment.extra = 0 -> queue[s].count = queue_size(breakout) & packet[s].held = queue_size(breakout))
    & (segment.extra > 0 -> segment.spilled = segment.extra)
    & (EXTRA_CREDIT_AFTER_SPILL_WRITE -> !spill.full)
  ==>
  begin
    segment.extra := segment.extra + 1;
    send_credit(s);
  end;

  rule "partition requests a reservation"
    mode = UP & segment.state = NONE & want[s] > 0
  ==>
  begin
    segment.state := REQUESTED;
    segment.sub := s;
    segment.size := want[s];
    segment.ended := false;
    want[s] := 0;
    send_control(RESERVE, segment.size, 0);
  end;
end;

rule "partition requests a refill read"
  mode = UP & segment.state = GRANTED & segment.assigned > segment.reads
  & inflight + refill.count < READ_DEPTH
  & segment.reads < segment.written
==>
begin
  segment.reads := segment.reads + 1;
  inflight := inflight + 1;
  if unit.owed = READ_DEPTH then error "refill request beyond the partition's room"; end;
  unit.owed := unit.owed + 1;
  settle_segment();
end;

-- the spill end leaves the partition once its spill register is empty
rule "partition sends the spill end"
  mode = UP & segment.state = GRANTED & (segment.ended | segment.spilled = segment.size)
  & !segment.end_sent & !spill.full
==>
begin
  segment.end_sent := true;
  if segment.spilled < segment.size then
    if unit.end_held then error "second spill end held"; end;
    unit.end_held := true;
    unit.end_size := segment.size - segment.spilled;
  end;
  settle_segment();
end;

rule "partition takes a pool response"
  response.count > 0
==>
var m : response_msg_t;
begin
  m := response.msg[0];
  pop_response();
  if mode = UP then
    switch m.kind
    case GRANT:
      if segment.state != REQUESTED then error "grant without a request"; end;
      segment.state := GRANTED;
      segment.end_sent := false;
      segment.extra := 0;
      segment.spilled := 0;
      segment.written := 0;
      segment.assigned := 0;
      segment.reads := 0;
      -- packet already ended, so the whole segment is unused
      if segment.ended then
        send_control(RELEASE, segment.size, 0);
        clear_segment();
      end;
    end;
  end;
  if m.kind = DATA then
    if unit.inflight = 0 then error "refill data without a read"; end;
    if unit.queue.count = UNIT_PLACES then error "prefetch queue overflow"; end;
    unit.inflight := unit.inflight - 1;
    unit.queue.entry[unit.queue.count].sub := m.sub;
    unit.queue.entry[unit.queue.count].beat := m.beat;
    unit.queue.count := unit.queue.count + 1;
  end;
end;

rule "unit takes the spill beat"
  spill.full & !unit.spill.full
==>
begin
  unit.spill.full := true;
  unit.spill.beat := spill.beat;
  undefine spill;
  spill.full := false;
  if !READ_WRITTEN_ONLY then unit.stored := unit.stored + 1; end;
  if segment.state = GRANTED then
    segment.written := segment.written + 1;
    settle_segment();
  end;
end;

rule "unit forwards the spill end"
  unit.end_held & (END_BEHIND_BEAT -> !unit.spill.full)
==>
begin
  send_control(RELEASE, unit.end_size, 0);
  unit.end_held := false;
  undefine unit.end_size;
end;

rule "unit requests a refill read"
  unit.stored > 0
  & (PREFETCH_ROOM_COUNTS_READS -> unit.queue.count + unit.inflight < UNIT_PLACES)
  & (!PREFETCH_ROOM_COUNTS_READS -> unit.queue.count < UNIT_PLACES & unit.inflight < UNIT_PLACES)
==>
begin
  unit.stored := unit.stored - 1;
  unit.inflight := unit.inflight + 1;
  send_control(READ, 0, 0);
end;

-- answers only while fab_link_up is high
rule "unit answers a refill request"
  mode = UP & unit.owed > 0 & unit.queue.count > 0
==>
begin
  if inflight = 0 then error "refill data without a request"; end;
  if refill.count = READ_DEPTH then error "refill register overflow"; end;
  if segment.state != GRANTED then error "refill data without a segment"; end;
  inflight := inflight - 1;
  refill.entry[refill.count].sub := segment.sub;
  refill.entry[refill.count].beat := unit.queue.entry[0].beat;
  refill.count := refill.count + 1;
  settle_segment();
  for i := 0 to UNIT_PLACES-2 do unit.queue.entry[i] := unit.queue.entry[i+1]; end;
  undefine unit.queue.entry[UNIT_PLACES-1];
  unit.queue.count := unit.queue.count - 1;
  unit.owed := unit.owed - 1;
end;

rule "refill register writes the bank"
  mode = UP & refill.count > 0
==>
var e : refill_entry_t; k : depth_t;
begin
  e := refill.entry[0];
  for i := 0 to READ_DEPTH-2 do refill.entry[i] := refill.entry[i+1]; end;
  undefine refill.entry[READ_DEPTH-1];
  refill.count := refill.count - 1;

  k := QUEUE_1X;
  for i := QUEUE_1X-1 to 0 by -1 do
    if i < queue[e.sub].count then
      if !queue[e.sub].slot[i].full then k := i; end;
    end;
  end;
  if k = QUEUE_1X then error "refill beat without a reserved slot"; end;
  queue[e.sub].slot[k].full := true;
  queue[e.sub].slot[k].beat := e.beat;
end;

-- pool allocator

procedure free_if_done();
begin
  if pool_segment.live & pool_segment.rd = pool_segment.size then
    undefine pool_segment;
    pool_segment.live := false;
  end;
end;

rule "allocator takes the unit's beat"
  unit.spill.full
==>
begin
  if !pool_segment.live | pool_segment.wr >= pool_segment.size then error "spill write outside the segment"; end;
  if pool[pool_segment.wr].full then error "pool entry owned twice"; end;
  pool[pool_segment.wr].full := true;
  pool[pool_segment.wr].beat := unit.spill.beat;
  pool_segment.wr := pool_segment.wr + 1;
  undefine unit.spill;
  unit.spill.full := false;
  if READ_WRITTEN_ONLY then unit.stored := unit.stored + 1; end;
end;

rule "allocator takes a control message"
  control.count > 0
==>
var m : control_msg_t; b : beat_t;
begin
  m := control.msg[0];
  pop_control();
  switch m.kind
  case RESERVE:
    if pool_waiting > 0 then error "second reservation while one waits"; end;
    pool_waiting := m.size;
  case READ:
    if !pool_segment.live | pool_segment.rd >= pool_segment.wr then error "refill read of an entry not written"; end;
    b := pool[pool_segment.rd].beat;
    undefine pool[pool_segment.rd];
    pool[pool_segment.rd].full := false;
    pool_segment.rd := pool_segment.rd + 1;
    send_response(DATA, m.sub, b);
    free_if_done();
  case RELEASE:
    if !pool_segment.live then error "release without a segment"; end;
    if pool_segment.size - m.size < pool_segment.wr then error "released entries already written"; end;
    pool_segment.size := pool_segment.wr;
    free_if_done();
  case WITHDRAW:
    pool_waiting := 0;
  case POOL_CLEAR:
    undefine pool;
    for e : 0..REGION-1 do pool[e].full := false; end;
    undefine pool_segment;
    pool_segment.live := false;
    pool_waiting := 0;
  end;
end;

rule "allocator grants a reservation"
  pool_waiting > 0 & !pool_segment.live
==>
var b : beat_t;
begin
  pool_segment.live := true;
  pool_segment.size := pool_waiting;
  pool_segment.wr := 0;
  pool_segment.rd := 0;
  pool_waiting := 0;
  undefine b;
  send_response(GRANT, 0, b);
end;

-- port reset or breakout change

ruleset b : breakout_t do
  rule "port reset or breakout change"
    resets > 0 & mode = UP
  ==>
  begin
    resets := resets - 1;
    send_link(LINK_DOWN);
    mode := DRAIN;
    next_breakout := b;
    if WITHDRAW_AT_LINK_DOWN then
      clear_segment();
      undefine spill;
      spill.full := false;
      undefine refill;
      refill.count := 0;
      inflight := 0;
      unit.owed := 0;
      for s : sub_t do want[s] := 0; end;
      send_control(WITHDRAW, 0, 0);
    end;
  end;
end;

-- the interface bounds credit-to-beat latency, so after the wait the fabric
-- has seen link_up low and every beat it sent has arrived
rule "port ends the drain"
  mode = DRAIN & !fabric_link & response.count = 0 & unit.inflight = 0
  & forall i : 0..CREDIT_GROUPS-1 do i < credits.count -> credits.group[i].event != LINK_DOWN end
  & forall i : 0..CONTROL_DEPTH-1 do
      i < control.count -> control.msg[i].kind != READ & control.msg[i].kind != WITHDRAW
    end
==>
begin
  breakout := next_breakout;
  undefine next_breakout;
  clear_port();
  if CLEAR_EMPTIES_UNIT then clear_unit(); end;
  send_control(POOL_CLEAR, 0, 0);
  bring_up();
end;

-- checks

function in_flight(s : sub_t) : 0..CREDIT_GROUPS*(QUEUE_1X+REGION);
var n : 0..CREDIT_GROUPS*(QUEUE_1X+REGION);
begin
  n := 0;
  for i := 0 to CREDIT_GROUPS-1 do
    if i < credits.count then n := n + credits.group[i].count[s]; end;
  end;
  return n;
end;

function spilled_unassigned(s : sub_t) : entry_t;
begin
  if segment.state = GRANTED & segment.sub = s then return segment.spilled - segment.assigned; end;
  return 0;
end;

function extra_outstanding(s : sub_t) : entry_t;
begin
  if segment.state = GRANTED & segment.sub = s then return segment.extra - segment.assigned; end;
  return 0;
end;

-- fabric credits, credits and beats in flight and occupancy against the queue
-- and the extra credits not yet paid back; equality also rules out a leak
invariant "credit conservation"
  mode = UP ->
  forall s : sub_t do
    s < subports(breakout) ->
      fabric_credit[s] + in_flight(s) + queue[s].count + spilled_unassigned(s)
      = queue_size(breakout) + extra_outstanding(s)
  end;

invariant "refill register within its depth"
  inflight + refill.count <= READ_DEPTH;

liveness "every packet leaves and the pool empties"
  forall s : sub_t do sub_idle(s) end & unit_idle() & !pool_segment.live & pool_waiting = 0;

-- cases the run must reach
cover "segment used whole"
  segment.state = GRANTED & segment.spilled = REGION;

cover "packet ends inside its segment"
  segment.state = GRANTED & segment.ended & segment.spilled > 0 & segment.spilled < segment.size;

cover "packet ends before its grant"
  segment.state = REQUESTED & segment.ended;

cover "refill slot reserved while the spill register holds a beat"
  spill.full & exists s : sub_t do exists i : 0..QUEUE_1X-1 do i < queue[s].count & !queue[s].slot[i].full end end;

cover "second sub-port waits for the segment"
  segment.state = GRANTED & want[1 - segment.sub] > 0;

cover "refill register full"
  refill.count = READ_DEPTH;

cover "prefetch queue full"
  unit.queue.count = UNIT_PLACES;

cover "end held behind the unit's beat"
  unit.end_held & unit.spill.full;

cover "prefetched beat waits for its request"
  unit.queue.count > 0 & unit.owed = 0 & mode = UP;

cover "reset with a live segment"
  mode = DRAIN & pool_segment.live;

cover "reset with credits in flight"
  mode = DRAIN & credits.group[0].event = LINK_DOWN
  & exists s : sub_t do credits.group[0].count[s] > 0 end;

cover "beat dropped in the drain"
  mode = DRAIN & exists s : sub_t do fabric_left[s] > 0 end;

cover "breakout changed to 1x400G"
  mode = UP & breakout = X1 & resets = 0 & packet[0].active;
