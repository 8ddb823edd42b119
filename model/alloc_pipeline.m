const
  PARTITIONS : 2;
  POOL : 4;
  MAX_SEGMENT : 3;
  READ_LATENCY : 2;
  DRAIN_CYCLES : 2;
  MAX_WAIT : 4;

  -- rules as changed by the model; false gives the rule as first settled
  ROOM_COUNTS_READS : true;
  READ_WRITTEN_ONLY : true;
  RELEASE_AFTER_MERGE : true;

type
  part_t : 0..PARTITIONS-1;
  entry_t : 0..POOL-1;
  count_t : 0..MAX_SEGMENT;
  stage_t : 1..READ_LATENCY;
  phase_t : enum { IDLE, RESERVE, HOLD, DRAIN };
  -- a partition's input in one cycle: its fabric, its egress freeing a bank
  -- slot, and a fabric beat holding its bank write port (stall)
  event_t : enum {
    NOTHING, RESERVE_1, RESERVE_2, RESERVE_3, FILL, END_IN_BANK, BEAT, LAST_BEAT, RESET,
    FREE, STALL, FREE_STALL
  };

  -- transmit buffer manager's pool client
  client_t : record
    phase : phase_t;
    size : count_t;
    filled : boolean;
    ended : boolean;
    credit : boolean;
    extras : count_t;
    spilled : count_t;
    taken : count_t;
    claims : count_t;
    requests : count_t;
    refilled : count_t;
    end_sent : boolean;
    spill_full : boolean;
    spill_tag : count_t;
    outstanding : 0..MAX_SEGMENT;
    refill_count : 0..READ_LATENCY;
    refill_tag : array [0..READ_LATENCY-1] of count_t;
    drain : 0..DRAIN_CYCLES;
    spill_wait : 0..MAX_WAIT;
  end;

  -- segment table of the allocator
  segment_t : record
    active : boolean;
    rsv_left : count_t;
    tail_valid : boolean;
    tail : entry_t;
    head : entry_t;
    head_known : boolean;
    unread : count_t;
    pending : count_t;
    end_req : boolean;
    clear_req : boolean;
    draining : boolean;
    read_wait : 0..PARTITIONS;
  end;

  entry_state_t : record
    free : boolean;
    owner : part_t;
    written : boolean;
    tag : count_t;
    link : entry_t;
  end;

  carrier_t : record
    valid : boolean;
    part : part_t;
    tag : count_t;
    deliver : boolean;
  end;

var
  client : array [part_t] of client_t;
  segment : array [part_t] of segment_t;
  pool : array [entry_t] of entry_state_t;
  avail : 0..POOL;

  -- port registers between the clients and the allocator
  request_q : array [part_t] of boolean;
  length_q : array [part_t] of count_t;
  grant_q : array [part_t] of boolean;

  -- merged spill register, read pipeline and round-robin pointers
  merge : carrier_t;
  merge_wait : 0..MAX_WAIT;
  pipe : array [stage_t] of carrier_t;
  read_next : part_t;
  merge_next : part_t;
  grant_next : part_t;

  -- inputs each partition can take next cycle, kept to make the guard
  -- cheap; a function of the rest of the state, so they add no states
  allowed : array [part_t] of array [event_t] of boolean;

-- utility functions

procedure clear_client(p : part_t);
begin
  undefine client[p];
  client[p].phase := IDLE;
  client[p].spill_full := false;
  client[p].outstanding := 0;
  client[p].refill_count := 0;
  client[p].spill_wait := 0;
end;

procedure clear_segment(p : part_t);
begin
  undefine segment[p];
  segment[p].active := false;
  segment[p].read_wait := 0;
end;

procedure clear_carrier(var c : carrier_t);
begin
  undefine c;
  c.valid := false;
end;

procedure free_entry(e : entry_t);
begin
  undefine pool[e];
  pool[e].free := true;
end;

function reserve_size(ev : event_t) : count_t;
begin
  switch ev
  case RESERVE_1: return 1;
  case RESERVE_2: return 2;
  else return 3;
  end;
end;

function released(p : part_t) : boolean;
begin
  return client[p].phase = HOLD & (client[p].ended | client[p].spilled = client[p].size);
end;

function in_pipe(p : part_t) : 0..READ_LATENCY;
var n : 0..READ_LATENCY;
begin
  n := 0;
  for k : stage_t do
    if pipe[k].valid then
      if pipe[k].part = p then n := n + 1; end;
    end;
  end;
  return n;
end;

function merge_holds(p : part_t) : boolean;
begin
  return merge.valid & merge.part = p;
end;

-- the free map gives the lowest free entry
function lowest_free() : entry_t;
var e : entry_t; found : boolean;
begin
  found := false;
  e := 0;
  for i : entry_t do
    if !found & pool[i].free then
      found := true;
      e := i;
    end;
  end;
  if !found then error "no free entry for a reserved beat"; end;
  return e;
end;

procedure allocate(p : part_t; e : entry_t);
begin
  if !pool[e].free then error "pool entry owned twice"; end;
  pool[e].free := false;
  pool[e].owner := p;
  pool[e].written := false;
end;

function event_allowed(p : part_t; ev : event_t) : boolean;
begin
  switch ev
  case NOTHING:
    return true;
  case RESERVE_1, RESERVE_2, RESERVE_3:
    return client[p].phase = IDLE & reserve_size(ev) <= MAX_SEGMENT;
  case FILL, END_IN_BANK:
    return (client[p].phase = RESERVE | client[p].phase = HOLD) & !client[p].filled & !client[p].ended;
  case BEAT, LAST_BEAT:
    return client[p].phase = HOLD & client[p].credit;
  case RESET:
    return client[p].phase = RESERVE | client[p].phase = HOLD;
  case FREE:
    return released(p) & client[p].claims < client[p].spilled;
  case STALL:
    return client[p].refill_count > 0
           | pipe[READ_LATENCY].valid & pipe[READ_LATENCY].part = p & pipe[READ_LATENCY].deliver;
  case FREE_STALL:
    return event_allowed(p, FREE) & event_allowed(p, STALL);
  end;
  return false;
end;

procedure refresh_inputs();
begin
  for p : part_t do
    for ev : event_t do allowed[p][ev] := event_allowed(p, ev); end;
  end;
end;

startstate "power-on"
  for p : part_t do
    clear_client(p);
    clear_segment(p);
    request_q[p] := false;
    undefine length_q[p];
    grant_q[p] := false;
  end;
  for e : entry_t do free_entry(e); end;
  avail := POOL;
  clear_carrier(merge);
  merge_wait := 0;
  for k : stage_t do clear_carrier(pipe[k]); end;
  read_next := 0;
  merge_next := 0;
  grant_next := 0;
  refresh_inputs();
end;

-- one clock cycle
ruleset ev0 : event_t; ev1 : event_t do
  rule "cycle"
    allowed[0][ev0] & allowed[1][ev1]
  ==>
  var
    events : array [part_t] of event_t;
    grant : array [part_t] of boolean;
    eligible : array [part_t] of boolean;
    spill_was_full : array [part_t] of boolean;
    merge_was_full : boolean;
    merge_written : boolean;
    read_done : boolean;
    done : boolean;
    out : carrier_t;
    q : part_t;
    e : entry_t;
  begin
    events[0] := ev0;
    events[1] := ev1;
    merge_was_full := merge.valid;
    merge_written := false;
    for p : part_t do
      spill_was_full[p] := client[p].spill_full;
      grant[p] := false;
    end;

    -- read pipeline: data and link leave the macro
    out := pipe[READ_LATENCY];
    for k := READ_LATENCY to 2 by -1 do pipe[k] := pipe[k-1]; end;
    clear_carrier(pipe[1]);
    if out.valid then
      segment[out.part].head_known := true;
      if out.deliver then
        if client[out.part].phase = HOLD then
          if client[out.part].refill_count = READ_LATENCY then error "refill register overflow"; end;
          client[out.part].refill_tag[client[out.part].refill_count] := out.tag;
          client[out.part].refill_count := client[out.part].refill_count + 1;
          client[out.part].outstanding := client[out.part].outstanding - 1;
        elsif client[out.part].phase != DRAIN then
          error "refill data after the drain";
        end;
      end;
    end;

    -- one pool access: refill reads first, ports in turn
    for p : part_t do
      eligible[p] := segment[p].active & segment[p].head_known
                     & (segment[p].draining & segment[p].unread > 0
                        | segment[p].pending > 0 & (READ_WRITTEN_ONLY -> segment[p].unread > 0));
    end;
    read_done := false;
    for i := 0 to PARTITIONS-1 do
      q := (read_next + i) % PARTITIONS;
      if !read_done & eligible[q] then
        read_done := true;
        eligible[q] := false;
        if segment[q].unread = 0 then
          if !segment[q].tail_valid then error "refill read outside the segment"; end;
          e := segment[q].tail;
        else
          e := segment[q].head;
        end;
        if pool[e].free | pool[e].owner != q | !pool[e].written then error "refill read of an entry not written"; end;
        pipe[1].valid := true;
        pipe[1].part := q;
        pipe[1].tag := pool[e].tag;
        pipe[1].deliver := !segment[q].draining;
        if segment[q].unread > 1 then
          segment[q].head := pool[e].link;
        else
          undefine segment[q].head;
        end;
        segment[q].head_known := false;
        segment[q].unread := segment[q].unread - 1;
        if !segment[q].draining then segment[q].pending := segment[q].pending - 1; end;
        free_entry(e);
        avail := avail + 1;
        read_next := (q + 1) % PARTITIONS;
      end;
    end;

    -- otherwise a spill write from the merged register
    if !read_done & merge.valid then
      q := merge.part;
      if !segment[q].active | !segment[q].tail_valid then error "spill write outside the segment"; end;
      e := segment[q].tail;
      if pool[e].free | pool[e].owner != q | pool[e].written then error "spill write to an entry not owned"; end;
      pool[e].written := true;
      pool[e].tag := merge.tag;
      if segment[q].unread = 0 then
        segment[q].head := e;
        segment[q].head_known := in_pipe(q) = 0;
      end;
      segment[q].unread := segment[q].unread + 1;
      if segment[q].rsv_left > 0 then
        pool[e].link := lowest_free();
        allocate(q, pool[e].link);
        segment[q].tail := pool[e].link;
        segment[q].rsv_left := segment[q].rsv_left - 1;
      else
        segment[q].tail_valid := false;
        undefine segment[q].tail;
      end;
      clear_carrier(merge);
      merge_written := true;
    end;

    -- merged register takes a spill register when it was empty
    if !merge_was_full then
      done := false;
      for i := 0 to PARTITIONS-1 do
        q := (merge_next + i) % PARTITIONS;
        if !done & client[q].spill_full then
          done := true;
          merge.valid := true;
          merge.part := q;
          merge.tag := client[q].spill_tag;
          merge.deliver := true;
          client[q].spill_full := false;
          undefine client[q].spill_tag;
          client[q].taken := client[q].taken + 1;
          merge_next := (q + 1) % PARTITIONS;
        end;
      end;
    end;

    -- end or clear returns the entries not written, once the merged
    -- register holds no beat of the port
    for p : part_t do
      if segment[p].active & (segment[p].end_req | segment[p].clear_req)
       & (RELEASE_AFTER_MERGE -> !merge_holds(p)) then
        if segment[p].tail_valid then
          free_entry(segment[p].tail);
          avail := avail + 1;
        end;
        avail := avail + segment[p].rsv_left;
        segment[p].rsv_left := 0;
        segment[p].tail_valid := false;
        undefine segment[p].tail;
        segment[p].end_req := false;
        segment[p].clear_req := false;
      end;
      if segment[p].active & !segment[p].tail_valid & segment[p].rsv_left = 0 & segment[p].unread = 0
       & !segment[p].end_req & !segment[p].clear_req & in_pipe(p) = 0 then
        clear_segment(p);
      end;
    end;

    -- reservations, one a cycle, from the registered requests
    done := false;
    for i := 0 to PARTITIONS-1 do
      q := (grant_next + i) % PARTITIONS;
      if !done & request_q[q] & !segment[q].active & length_q[q] <= avail then
        done := true;
        grant[q] := true;
        grant_next := (q + 1) % PARTITIONS;
        avail := avail - length_q[q];
        segment[q].active := true;
        segment[q].rsv_left := length_q[q] - 1;
        segment[q].tail := lowest_free();
        allocate(q, segment[q].tail);
        segment[q].tail_valid := true;
        segment[q].head_known := true;
        segment[q].unread := 0;
        segment[q].pending := 0;
        segment[q].end_req := false;
        segment[q].clear_req := false;
        segment[q].draining := false;
      end;
    end;

    -- pool clients
    for p : part_t do
      if grant_q[p] then
        if client[p].phase = RESERVE then
          client[p].phase := HOLD;
          client[p].extras := 0;
          client[p].spilled := 0;
          client[p].taken := 0;
          client[p].claims := 0;
          client[p].requests := 0;
          client[p].refilled := 0;
          client[p].end_sent := false;
        elsif client[p].phase != DRAIN then
          error "grant without a request";
        end;
      end;

      -- refill register to the bank unless a fabric beat has the write port
      if client[p].phase = HOLD & client[p].refill_count > 0 & events[p] != STALL & events[p] != FREE_STALL then
        if client[p].refill_tag[0] != client[p].refilled then error "refill beat out of order"; end;
        client[p].refilled := client[p].refilled + 1;
        for k := 0 to READ_LATENCY-2 do
          if k + 1 < client[p].refill_count then
            client[p].refill_tag[k] := client[p].refill_tag[k+1];
          else
            undefine client[p].refill_tag[k];
          end;
        end;
        undefine client[p].refill_tag[READ_LATENCY-1];
        client[p].refill_count := client[p].refill_count - 1;
      end;

      switch events[p]
      case NOTHING, STALL:
      case FREE, FREE_STALL:
        client[p].claims := client[p].claims + 1;
      case RESERVE_1, RESERVE_2, RESERVE_3:
        client[p].phase := RESERVE;
        client[p].size := reserve_size(events[p]);
        client[p].filled := false;
        client[p].ended := false;
        client[p].credit := false;
      case FILL:
        client[p].filled := true;
      case END_IN_BANK:
        client[p].ended := true;
      case BEAT, LAST_BEAT:
        if client[p].spill_full then error "spill register overwritten"; end;
        client[p].spill_full := true;
        client[p].spill_tag := client[p].spilled;
        client[p].spilled := client[p].spilled + 1;
        client[p].credit := false;
        if events[p] = LAST_BEAT then client[p].ended := true; end;
      case RESET:
        -- the request is withdrawn and the client emptied at once; the top
        -- frees the segment on the clear at the end of the wait
        clear_client(p);
        client[p].phase := DRAIN;
        client[p].drain := DRAIN_CYCLES;
      end;

      if client[p].phase = HOLD then
        -- extra credit once the spill register is empty again
        if client[p].filled & !client[p].ended & !client[p].credit & !client[p].spill_full
         & client[p].extras = client[p].spilled & client[p].extras < client[p].size then
          client[p].credit := true;
          client[p].extras := client[p].extras + 1;
        end;

        -- spill end once the last spilled beat has left the spill register
        if released(p) & !client[p].end_sent & !client[p].spill_full then
          client[p].end_sent := true;
          if segment[p].active then segment[p].end_req := true; end;
        end;

        -- refill request, only for beats taken and with room for every read
        if client[p].claims > client[p].requests & client[p].requests < client[p].taken
         & (ROOM_COUNTS_READS -> client[p].outstanding + client[p].refill_count < READ_LATENCY)
         & (!ROOM_COUNTS_READS -> client[p].refill_count < READ_LATENCY) then
          if !segment[p].active then error "refill request without a segment"; end;
          client[p].requests := client[p].requests + 1;
          client[p].outstanding := client[p].outstanding + 1;
          segment[p].pending := segment[p].pending + 1;
        end;

        if client[p].end_sent & client[p].refilled = client[p].spilled
         & client[p].outstanding = 0 & client[p].refill_count = 0 then
          assert client[p].claims = client[p].spilled "slot reserved for no refill beat";
          clear_client(p);
        end;
      end;

      if client[p].phase = DRAIN & events[p] != RESET then
        client[p].drain := client[p].drain - 1;
        if client[p].drain = 0 then
          if segment[p].active then
            segment[p].clear_req := true;
            segment[p].draining := true;
            segment[p].pending := 0;
          end;
          for k : stage_t do
            if pipe[k].valid & pipe[k].part = p then pipe[k].deliver := false; end;
          end;
          clear_client(p);
        end;
      end;
    end;

    -- waits, bounded because reads need written entries
    for p : part_t do
      if eligible[p] & segment[p].active then
        if segment[p].read_wait = PARTITIONS - 1 then error "refill read waited a full round"; end;
        segment[p].read_wait := segment[p].read_wait + 1;
      elsif segment[p].active then
        segment[p].read_wait := 0;
      end;
      if client[p].spill_full & spill_was_full[p] then
        if client[p].spill_wait = MAX_WAIT then error "spill register starved"; end;
        client[p].spill_wait := client[p].spill_wait + 1;
      else
        client[p].spill_wait := 0;
      end;
    end;
    if merge.valid & merge_was_full & !merge_written then
      if merge_wait = MAX_WAIT then error "merged spill register starved"; end;
      merge_wait := merge_wait + 1;
    else
      merge_wait := 0;
    end;

    for p : part_t do
      grant_q[p] := grant[p];
      request_q[p] := client[p].phase = RESERVE;
      if request_q[p] then length_q[p] := client[p].size; else undefine length_q[p]; end;
    end;
    refresh_inputs();
  end;
end;

-- checks

function free_entries() : 0..POOL;
var n : 0..POOL;
begin
  n := 0;
  for e : entry_t do
    if pool[e].free then n := n + 1; end;
  end;
  return n;
end;

invariant "reservations match the free map"
  avail + (segment[0].active ? segment[0].rsv_left : 0) + (segment[1].active ? segment[1].rsv_left : 0)
  = free_entries();

invariant "allocated entries belong to a live segment"
  forall e : entry_t do !pool[e].free -> segment[pool[e].owner].active end;

invariant "idle client holds nothing but a segment being cleared"
  forall p : part_t do
    client[p].phase = IDLE -> !segment[p].active | segment[p].draining | segment[p].end_req
  end;

cover "both partitions hold a segment"
  segment[0].active & segment[1].active;

cover "reservation waits for space"
  exists p : part_t do request_q[p] & !segment[p].active & client[p].size > avail end;

cover "both ports request a read"
  forall p : part_t do segment[p].active & segment[p].pending > 0 & segment[p].unread > 0 end;

cover "read waits for the merged spill register"
  exists p : part_t do segment[p].active & segment[p].pending > 0 & segment[p].unread = 0 & merge_holds(p) end;

cover "refill register full"
  exists p : part_t do client[p].refill_count = READ_LATENCY end;

cover "spill waits behind the other port in the merge"
  merge.valid & client[1 - merge.part].spill_full;

cover "end waits for the merged spill register"
  exists p : part_t do segment[p].active & segment[p].end_req & merge_holds(p) end;

cover "clear drains a written entry"
  exists p : part_t do segment[p].active & segment[p].draining & segment[p].unread > 0 end;

cover "grant during the drain"
  exists p : part_t do client[p].phase = DRAIN & segment[p].active & !segment[p].draining end;

cover "entries of two segments interleaved"
  exists e : entry_t do exists f : entry_t do
    e < f & !pool[e].free & !pool[f].free & pool[e].owner != pool[f].owner
    & exists g : entry_t do f < g & !pool[g].free & pool[g].owner = pool[e].owner end
  end end;
