-- Trinidad-FRG request and completion ordering, one slice, message level

const
  TAGS: 4;
  DOMAINS: 2;
  ENTRIES: 2;
  LINKS: 2;
  LINK_CREDITS: 3;
  INGRESS_DEPTH: 1;
  STAGING_DEPTH: 1;
  QUEUE_DEPTH: 2;

type
  tag_t: 0..TAGS-1;
  reqid_t: 0..TAGS-1;
  data_t: 0..TAGS;
  domain_t: scalarset(DOMAINS);
  link_t: scalarset(LINKS);
  count_t: 0..TAGS;
  slot_t: 0..TAGS-1;
  credit_t: 0..LINK_CREDITS;
  length_t: 1..2;
  mask_t: array[link_t] of boolean;

  request_t: record
    reqid: reqid_t;
    domain: domain_t;
    strict: boolean;
    length: length_t;
  end;

  packet_t: record
    tag: tag_t;
    addr: reqid_t;
    strict: boolean;
    length: length_t;
    links: mask_t;
  end;

  -- order holds the requests whose completions have not yet entered the
  -- response queue, oldest first, so order[0] is the domain head
  entry_t: record
    count: count_t;
    strict: boolean;
    pin: link_t;
    waiting: count_t;
    order: array[slot_t] of tag_t;
  end;

  slice_t: record
    used: array[tag_t] of boolean;
    state: array[tag_t] of request_t;
    arrived: array[tag_t] of boolean;
    done: array[tag_t] of boolean;
    rob: array[tag_t] of data_t;
    ingress: array[0..INGRESS_DEPTH-1] of tag_t;
    ingress_count: 0..INGRESS_DEPTH;
    entry: array[domain_t] of entry_t;
    staging: array[0..STAGING_DEPTH-1] of packet_t;
    staging_count: 0..STAGING_DEPTH;
    queue: array[0..QUEUE_DEPTH-1] of tag_t;
    queue_data: array[0..QUEUE_DEPTH-1] of data_t;
    queue_count: 0..QUEUE_DEPTH;
  end;

var
  -- L2, with what the checks need
  l2_busy: array[reqid_t] of boolean;
  l2_domain: array[reqid_t] of domain_t;
  l2_strict: array[reqid_t] of boolean;
  l2_tag: array[reqid_t] of tag_t;
  l2_order: array[domain_t] of array[slot_t] of reqid_t;
  l2_depth: array[domain_t] of count_t;
  at_peer: array[reqid_t] of boolean;
  peer_link: array[reqid_t] of link_t;

  slice: slice_t;

  -- links and peer
  enable: mask_t;
  credit: array[link_t] of credit_t;
  fabric: array[link_t] of array[0..LINK_CREDITS-1] of packet_t;
  fabric_count: array[link_t] of 0..LINK_CREDITS;
  pending: array[tag_t] of boolean;
  pending_data: array[tag_t] of data_t;


-- FIFO pops

procedure pop_ingress();
var i: 0..INGRESS_DEPTH;
begin
  i := 1;
  while i < slice.ingress_count do
    slice.ingress[i-1] := slice.ingress[i];
    i := i + 1;
  end;
  slice.ingress_count := slice.ingress_count - 1;
  undefine slice.ingress[slice.ingress_count];
end;

procedure pop_staging();
var i: 0..STAGING_DEPTH;
begin
  i := 1;
  while i < slice.staging_count do
    slice.staging[i-1] := slice.staging[i];
    i := i + 1;
  end;
  slice.staging_count := slice.staging_count - 1;
  undefine slice.staging[slice.staging_count];
end;

procedure pop_queue();
var i: 0..QUEUE_DEPTH;
begin
  i := 1;
  while i < slice.queue_count do
    slice.queue[i-1] := slice.queue[i];
    slice.queue_data[i-1] := slice.queue_data[i];
    i := i + 1;
  end;
  slice.queue_count := slice.queue_count - 1;
  undefine slice.queue[slice.queue_count];
  undefine slice.queue_data[slice.queue_count];
end;

procedure pop_fabric(l: link_t);
var i: 0..LINK_CREDITS;
begin
  i := 1;
  while i < fabric_count[l] do
    fabric[l][i-1] := fabric[l][i];
    i := i + 1;
  end;
  fabric_count[l] := fabric_count[l] - 1;
  undefine fabric[l][fabric_count[l]];
end;

procedure pop_l2_order(d: domain_t);
begin
  for i := 0 to TAGS-2 do
    if i + 1 < l2_depth[d] then
      l2_order[d][i] := l2_order[d][i+1];
    endif;
  end;
  l2_depth[d] := l2_depth[d] - 1;
  undefine l2_order[d][l2_depth[d]];
end;

procedure pop_head(d: domain_t);
begin
  alias e: slice.entry[d] do
    for i := 0 to TAGS-2 do
      if i + 1 < e.waiting then
        e.order[i] := e.order[i+1];
      endif;
    end;
    e.waiting := e.waiting - 1;
    undefine e.order[e.waiting];
  end;
end;


-- Counts

function flits_on(l: link_t): 0..LINK_CREDITS * 2;
var n: 0..LINK_CREDITS * 2;
begin
  n := 0;
  for i := 0 to LINK_CREDITS-1 do
    if i < fabric_count[l] then
      n := n + fabric[l][i].length;
    endif;
  end;
  return n;
end;

function queued(d: domain_t): count_t;
var n: count_t;
begin
  n := 0;
  for i := 0 to QUEUE_DEPTH-1 do
    if i < slice.queue_count then
      if slice.state[slice.queue[i]].domain = d then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

function entries_in_use(): 0..DOMAINS;
var n: 0..DOMAINS;
begin
  n := 0;
  for d: domain_t do
    if slice.entry[d].count > 0 then
      n := n + 1;
    endif;
  end;
  return n;
end;

function any_enabled(): boolean;
begin
  return exists l: link_t do enable[l] end;
end;


-- Response queue entry, which moves the domain head on

procedure enqueue(t: tag_t; data: data_t);
var d: domain_t;
begin
  d := slice.state[t].domain;
  assert slice.entry[d].order[0] = t "queued completion is not the head of its domain";
  slice.queue[slice.queue_count] := t;
  slice.queue_data[slice.queue_count] := data;
  slice.queue_count := slice.queue_count + 1;
  pop_head(d);
end;


-- Completion unit, returns true for a dropped completion

function receive(t: tag_t; data: data_t): boolean;
var d: domain_t;
begin
  if !slice.used[t] | slice.arrived[t] then
    return true;
  endif;
  slice.arrived[t] := true;
  d := slice.state[t].domain;
  if slice.entry[d].waiting > 0 & slice.entry[d].order[0] = t &
     slice.queue_count < QUEUE_DEPTH then
    enqueue(t, data);
  else
    slice.done[t] := true;
    slice.rob[t] := data;
  endif;
  return false;
end;


-- Response port: checked at the L2, then the tag is freed

procedure respond(t: tag_t; data: data_t);
var r: reqid_t;
    d: domain_t;
begin
  r := slice.state[t].reqid;
  d := slice.state[t].domain;
  assert l2_busy[r] "response for a request the L2 does not have";
  assert l2_tag[r] = t "response names another request's tag";
  assert data = r "response carries another request's data";
  assert l2_domain[r] = d "response in the wrong domain";
  assert l2_order[d][0] = r "response of a domain out of acceptance order";

  pop_l2_order(d);
  l2_busy[r] := false;
  undefine l2_domain[r];
  undefine l2_strict[r];
  undefine l2_tag[r];
  undefine at_peer[r];
  undefine peer_link[r];

  alias e: slice.entry[d] do
    e.count := e.count - 1;
    if e.count = 0 then
      assert e.waiting = 0 "entry freed with a completion still to come";
      undefine e.strict;
      undefine e.pin;
    endif;
  end;

  slice.used[t] := false;
  undefine slice.state[t];
  slice.arrived[t] := false;
  slice.done[t] := false;
  undefine slice.rob[t];
end;


-- L2 request, lowest free tag

ruleset d: domain_t; strict: boolean; length: length_t do
  rule "request"
    slice.ingress_count < INGRESS_DEPTH &
    exists t: tag_t do !slice.used[t] end
  ==>
  var t: tag_t;
      r: reqid_t;
  begin
    t := 0;
    while slice.used[t] do
      t := t + 1;
    end;
    r := 0;
    while l2_busy[r] do
      r := r + 1;
    end;

    l2_busy[r] := true;
    l2_domain[r] := d;
    l2_strict[r] := strict;
    l2_tag[r] := t;
    at_peer[r] := false;
    l2_order[d][l2_depth[d]] := r;
    l2_depth[d] := l2_depth[d] + 1;

    slice.used[t] := true;
    slice.state[t].reqid := r;
    slice.state[t].domain := d;
    slice.state[t].strict := strict;
    slice.state[t].length := length;
    slice.ingress[slice.ingress_count] := t;
    slice.ingress_count := slice.ingress_count + 1;
  end;
end;


-- Tracker hold rules. A request that waits is uncounted and holds every
-- later request of the slice.

function tracker_waits(t: tag_t): boolean;
var d: domain_t;
begin
  d := slice.state[t].domain;
  if !any_enabled() then
    return true;
  endif;
  if slice.entry[d].count = 0 then
    return entries_in_use() >= ENTRIES;
  endif;
  if slice.entry[d].strict != slice.state[t].strict then
    return true;
  endif;
  return slice.entry[d].strict & !enable[slice.entry[d].pin];
end;

-- The rotating pointer is left free here, so a new pin may be any enabled link.

ruleset pin: link_t do
  rule "track"
    slice.ingress_count > 0 & slice.staging_count < STAGING_DEPTH & enable[pin] &
    !tracker_waits(slice.ingress[0])
  ==>
  var t: tag_t;
      d: domain_t;
      strict: boolean;
      p: packet_t;
  begin
    t := slice.ingress[0];
    d := slice.state[t].domain;
    strict := slice.state[t].strict;

    alias e: slice.entry[d] do
      if e.count = 0 then
        e.strict := strict;
        if strict then
          e.pin := pin;
        endif;
      endif;
      e.order[e.waiting] := t;
      e.waiting := e.waiting + 1;
      e.count := e.count + 1;

      p.tag := t;
      p.addr := slice.state[t].reqid;
      p.strict := strict;
      p.length := slice.state[t].length;
      for l: link_t do
        if strict then
          p.links[l] := (l = e.pin);
        else
          p.links[l] := enable[l];
        endif;
      end;
    end;

    slice.staging[slice.staging_count] := p;
    slice.staging_count := slice.staging_count + 1;
    pop_ingress();
    undefine slice.state[t].strict;
    undefine slice.state[t].length;
  end;
end;


-- Link allocator

ruleset l: link_t do
  rule "grant"
    slice.staging_count > 0 & slice.staging[0].links[l] & credit[l] >= 2
  ==>
  var p: packet_t;
  begin
    p := slice.staging[0];
    assert credit[l] >= p.length "flit sent without a credit";
    credit[l] := credit[l] - p.length;
    undefine p.links;
    fabric[l][fabric_count[l]] := p;
    fabric_count[l] := fabric_count[l] + 1;
    pop_staging();
  end;
end;


-- Peer serves each link in order and returns its credits

ruleset l: link_t do
  rule "peer"
    fabric_count[l] > 0
  ==>
  var p: packet_t;
      r: reqid_t;
      d: domain_t;
      older: boolean;
  begin
    p := fabric[l][0];
    pop_fabric(l);
    credit[l] := credit[l] + p.length;

    r := p.addr;
    d := l2_domain[r];
    assert l2_busy[r] & l2_tag[r] = p.tag "packet for no request";
    assert !at_peer[r] "request reached the peer twice";
    if p.strict then
      older := true;
      for i := 0 to TAGS-1 do
        if i < l2_depth[d] & older then
          if l2_order[d][i] = r then
            older := false;
          else
            assert at_peer[l2_order[d][i]] "strict request passed an older one of its domain";
          endif;
        endif;
      end;
      for q: reqid_t do
        if l2_busy[q] & q != r then
          if l2_domain[q] = d & at_peer[q] then
            assert l2_strict[q] & peer_link[q] = l "strict domain on two links";
          endif;
        endif;
      end;
    endif;
    at_peer[r] := true;
    if p.strict then
      peer_link[r] := l;
    endif;

    pending[p.tag] := true;
    pending_data[p.tag] := p.addr;
  end;
end;


-- Completions, on any link and in any order

ruleset t: tag_t do
  rule "complete"
    pending[t]
  ==>
  begin
    assert !receive(t, pending_data[t]) "completion of an outstanding tag dropped";
    pending[t] := false;
    undefine pending_data[t];
  end;
end;


-- Strays and duplicates. The slice drops them and pulses stat_drop, which
-- the register file counts. The check is that nothing else in the slice moves.

ruleset t: tag_t do
  rule "stray"
    !slice.used[t] | slice.arrived[t]
  ==>
  var before: slice_t;
  begin
    before := slice;
    assert receive(t, TAGS) "stray completion not dropped";
    assert slice = before "stray completion changed the slice";
  end;
end;


-- Response port and reorder-buffer release. A release enters the response
-- queue behind the completions already in it, never ahead of them.

rule "respond"
  slice.queue_count > 0
==>
var t: tag_t;
    data: data_t;
begin
  t := slice.queue[0];
  data := slice.queue_data[0];
  pop_queue();
  respond(t, data);
end;

ruleset d: domain_t do
  rule "release"
    slice.entry[d].waiting > 0 & slice.done[slice.entry[d].order[0]] &
    slice.queue_count < QUEUE_DEPTH
  ==>
  var t: tag_t;
  begin
    t := slice.entry[d].order[0];
    slice.done[t] := false;
    enqueue(t, slice.rob[t]);
    undefine slice.rob[t];
  end;
end;


-- LINK_ENABLE writes

ruleset l: link_t do
  rule "toggle enable"
    true
  ==>
  begin
    enable[l] := !enable[l];
  end;
end;


startstate
begin
  for r: reqid_t do
    l2_busy[r] := false;
    undefine l2_domain[r];
    undefine l2_strict[r];
    undefine l2_tag[r];
    undefine at_peer[r];
    undefine peer_link[r];
  end;
  undefine l2_order;
  for d: domain_t do
    l2_depth[d] := 0;
  end;

  undefine slice;
  for t: tag_t do
    slice.used[t] := false;
    slice.arrived[t] := false;
    slice.done[t] := false;
    pending[t] := false;
    undefine pending_data[t];
  end;
  slice.ingress_count := 0;
  for d: domain_t do
    slice.entry[d].count := 0;
    slice.entry[d].waiting := 0;
  end;
  slice.staging_count := 0;
  slice.queue_count := 0;

  undefine fabric;
  for l: link_t do
    enable[l] := true;
    credit[l] := LINK_CREDITS;
    fabric_count[l] := 0;
  end;
end;


-- Properties

invariant "a tag has at most one owner"
  forall r: reqid_t do
    forall q: reqid_t do
      (l2_busy[r] & l2_busy[q] & r != q) -> l2_tag[r] != l2_tag[q]
    end
  end;

invariant "a tag is held until its response"
  forall r: reqid_t do
    l2_busy[r] -> (slice.used[l2_tag[r]] & slice.state[l2_tag[r]].reqid = r)
  end;

invariant "credits and flits on the link add up"
  forall l: link_t do
    credit[l] + flits_on(l) = LINK_CREDITS
  end;

invariant "every counted request is waiting or queued"
  forall d: domain_t do
    slice.entry[d].count = slice.entry[d].waiting + queued(d)
  end;

ruleset t: tag_t do
  liveness "every request can complete" !slice.used[t];
end;
