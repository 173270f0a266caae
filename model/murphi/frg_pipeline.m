-- Trinidad-FRG slice tracker and completion pipeline, cycle by cycle

const
  TAGS: 4;
  DOMAINS: 2;
  LANES: 2;
  PAIRS: 4;
  ROWS: (TAGS + 1) / 2;
  QUEUE_DEPTH: 2;
  AGE_LIMIT: 2;
  WAIT_BOUND: 3;

  STORES: 0;
  DUPLICATES: 1;

  ZERO: 2 * TAGS;
  STALE: 2 * TAGS + 1;
  INPUTS: 1 + TAGS;

-- One rule firing is one clk cycle. A lane register in this model is cycle 2
-- of the completion latency table, so response valid is due three cycles
-- after the header is in it. AGE_LIMIT stands for the specification's 32
-- cycles and QUEUE_DEPTH for its four entries, scaled down so that four tags
-- can fill the queue and starve a release. WAIT_BOUND is the most responses
-- the L2 takes while a release waits for the queue; 3 is the least that holds.
-- STORES 0 leaves out one-flit completions, which the full run cannot afford.
-- DUPLICATES 1 lets lane 1 repeat an outstanding completion. Each pair has
-- one slot a row and a row holds the flits of two tags, so the slots number
-- exactly the data flits that can be parked.

type
  tag_t: 0..TAGS-1;
  domain_t: scalarset(DOMAINS);
  lane_t: 0..LANES-1;
  bank_t: 0..1;
  pair_t: 0..PAIRS-1;
  row_t: 0..ROWS-1;
  flit_t: 1..2;
  count_t: 0..TAGS;
  length_t: 1..3;
  data_t: 0..2 * TAGS + 1;
  input_t: 0..INPUTS-1;
  mode_t: enum { HEADER, DROP, TO_QUEUE, TO_ROB };

  lane_s: record
    busy: boolean;
    holds: boolean;
    tag: tag_t;
    length: length_t;
    sent: length_t;
    mode: mode_t;
  end;

  -- response queue entry, queue[0] is the response register; lone and
  -- cycle follow a completion for the latency check
  slot_s: record
    tag: tag_t;
    domain: domain_t;
    low: data_t;
    high: data_t;
    missing: 0..2;
    wait: 0..2;
    lone: boolean;
    cycle: 3..6;
  end;

  -- head is the oldest request whose completion has not entered the queue
  entry_s: record
    count: count_t;
    has_head: boolean;
    head: tag_t;
    tail: tag_t;
  end;

  -- per tag: free vector, outstanding vector, done bits, data-flit count and
  -- the pair of each parked flit in flip-flops, domain in the tag state,
  -- next-tag link
  tag_s: record
    used: boolean;
    outstanding: boolean;
    done: boolean;
    flits: 0..2;
    pair: array[flit_t] of pair_t;
    domain: domain_t;
    next: tag_t;
  end;

  -- pair write register, loaded at the choice and written the cycle after
  write_s: record
    valid: boolean;
    tag: tag_t;
    flit: flit_t;
    last: boolean;
  end;

  slice_s: record
    tag: array[tag_t] of tag_s;
    busy: array[row_t] of array[pair_t] of boolean;
    rob: array[row_t] of array[pair_t] of data_t;
    write: array[pair_t] of write_s;
    entry: array[domain_t] of entry_s;
    lane: array[lane_t] of lane_s;
    queue: array[0..QUEUE_DEPTH-1] of slot_s;
    queue_count: 0..QUEUE_DEPTH;
    age: array[domain_t] of 0..AGE_LIMIT;
    last_release: domain_t;
    ingress_valid: boolean;
    ingress_tag: tag_t;
    ingress_domain: domain_t;
  end;

var
  s: slice_s;

  -- L2 and fabric, with what the checks need
  l2_order: array[domain_t] of array[0..TAGS-1] of tag_t;
  l2_depth: array[domain_t] of count_t;
  started: array[tag_t] of boolean;
  reply_length: array[tag_t] of length_t;
  waited: array[domain_t] of 0..WAIT_BOUND+1;
  held: array[domain_t] of 0..2;


function waiting_release(d: domain_t): boolean;
begin
  if s.entry[d].count > 0 & s.entry[d].has_head then
    return s.tag[s.entry[d].head].done;
  endif;
  return false;
end;

-- Two releases of equal rank with the round-robin pointer unset: the rule's
-- pick makes the first choice.
function tie(): boolean;
var aged: boolean;
begin
  if !isundefined(s.last_release) then
    return false;
  endif;
  if !forall x: domain_t do waiting_release(x) end then
    return false;
  endif;
  aged := false;
  for x: domain_t do
    if s.age[x] = AGE_LIMIT then
      aged := true;
    endif;
  end;
  return forall x: domain_t do (s.age[x] = AGE_LIMIT) = aged end;
end;

function queued(d: domain_t): count_t;
var n: count_t;
begin
  n := 0;
  for q: 0..QUEUE_DEPTH-1 do
    if q < s.queue_count then
      if s.queue[q].domain = d then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

function input_tag(x: input_t): tag_t;
begin
  return x - 1;
end;

function flit_data(t: tag_t; index: 1..2): data_t;
begin
  if index = 1 then
    return t;
  else
    return TAGS + t;
  endif;
end;

-- Lane inputs: 0 is none (or the next flit of the packet, which always
-- follows), 1 + t a header of tag t. Lane 1 also brings a duplicate, same
-- length and data, while the real completion is still outstanding.
function input_ok(l: lane_t; x: input_t): boolean;
var t: tag_t;
begin
  if x = 0 then
    return true;
  endif;
  if s.lane[l].busy & s.lane[l].sent < s.lane[l].length then
    return false;
  endif;
  t := input_tag(x);
  if s.tag[t].outstanding & !started[t] then
    return true;
  endif;
  return DUPLICATES = 1 & l = 1 & started[t] & s.tag[t].outstanding;
end;

-- L2 request input: 0 is none, then a store (one-flit completion) or a
-- 32-byte load (three flits), to the first or the second domain
function request_length(request: 0..4): length_t;
begin
  return ((request - 1) % 2) * 2 + 1;
end;

function request_ok(request: 0..4): boolean;
begin
  if request = 0 then
    return true;
  endif;
  if STORES = 0 & request_length(request) = 1 then
    return false;
  endif;
  return !s.ingress_valid & exists t: tag_t do !s.tag[t].used end;
end;


function parks(l: lane_t): boolean;
begin
  return s.lane[l].holds & s.lane[l].sent > 1 & s.lane[l].mode = TO_ROB;
end;

function row(t: tag_t): row_t;
begin
  return t / 2;
end;


ruleset request: 0..4; pick: boolean; ready: boolean; input0: input_t; input1: input_t;
        order: lane_t do
rule "cycle"
  (!ready | (s.queue_count > 0 & s.queue[0].missing = 0 & s.queue[0].wait = 0)) &
  input_ok(0, input0) & input_ok(1, input1) & request_ok(request) &
  (!pick | tie()) & (order = 0 | forall x: lane_t do parks(x) end)
==>
var now: slice_s;
    room: 0..QUEUE_DEPTH;
    state_bank: array[bank_t] of boolean;
    written: array[pair_t] of boolean;
    reserve: array[pair_t] of boolean;
    taken: array[pair_t] of boolean;
    blocked: boolean;
    eligible: boolean;
    found: boolean;
    best: pair_t;
    chosen: pair_t;
    free: 0..ROWS;
    best_free: 0..ROWS;
    chooser: lane_t;
    r: row_t;
    w: write_s;
    accepted: array[tag_t] of boolean;
    header: array[lane_t] of boolean;
    consumed: array[lane_t] of boolean;
    commit: array[domain_t] of boolean;
    append: array[domain_t] of boolean;
    appended: array[domain_t] of tag_t;
    pop: array[domain_t] of boolean;
    push: array[0..2] of slot_s;
    push_count: 0..3;
    first_push: slot_s;
    has_first_push: boolean;
    was_eligible: array[domain_t] of boolean;
    candidate: domain_t;
    has_candidate: boolean;
    aged: boolean;
    reserved: boolean;
    released: boolean;
    popped: boolean;
    t: tag_t;
    h: tag_t;
    d: domain_t;
    b: bank_t;
    k: 1..2;
    next: boolean;
    value: data_t;
    input: input_t;
    i: 0..QUEUE_DEPTH;
    n: 0..1;
begin
  now := s;
  room := QUEUE_DEPTH - now.queue_count;
  for x: bank_t do
    state_bank[x] := false;
  end;
  for x: tag_t do
    accepted[x] := false;
  end;
  for p: pair_t do
    written[p] := false;
    reserve[p] := false;
    taken[p] := false;
  end;
  for x: domain_t do
    commit[x] := false;
    append[x] := false;
    pop[x] := false;
  end;
  for l: lane_t do
    header[l] := now.lane[l].holds & now.lane[l].sent = 1;
    consumed[l] := false;
  end;
  push_count := 0;
  has_first_push := false;
  released := false;
  popped := false;

  -- release candidate
  for x: domain_t do
    was_eligible[x] := now.entry[x].count > 0 & now.entry[x].has_head;
    if was_eligible[x] then
      was_eligible[x] := now.tag[now.entry[x].head].done;
    endif;
  end;
  -- An aged release ranks first. Between equals the arbiter is round robin
  -- from the domain released last; the pointer is cleared while no release
  -- waits.
  has_candidate := false;
  aged := false;
  for x: domain_t do
    if was_eligible[x] & now.age[x] = AGE_LIMIT then
      aged := true;
    endif;
  end;
  for x: domain_t do
    if was_eligible[x] & (!aged | now.age[x] = AGE_LIMIT) then
      if !has_candidate then
        candidate := x;
      elsif isundefined(now.last_release) then
        if pick then
          candidate := x;
        endif;
      elsif x != now.last_release then
        candidate := x;
      endif;
      has_candidate := true;
    endif;
  end;
  reserved := false;
  if aged & room > 0 then
    room := room - 1;
    reserved := true;
  endif;

  -- pair write registers, loaded by last cycle's choices
  for p: pair_t do
    w := now.write[p];
    if w.valid then
      written[p] := true;
      r := row(w.tag);
      assert now.rob[r][p] = STALE "flit written over a parked flit";
      s.rob[r][p] := flit_data(w.tag, w.flit);
      if w.last then
        s.tag[w.tag].done := true;
        s.tag[w.tag].flits := w.flit;
      endif;
      s.write[p].valid := false;
      undefine s.write[p].tag;
      undefine s.write[p].flit;
      undefine s.write[p].last;
    endif;
  end;

  -- The candidate keeps this cycle's choices out of its pairs, because a
  -- write register loaded now would hold its read next cycle.
  if has_candidate then
    h := now.entry[candidate].head;
    for f: flit_t do
      if f <= now.tag[h].flits then
        reserve[now.tag[h].pair[f]] := true;
      endif;
    end;
  endif;

  -- Headers: outstanding check, head match and queue room. Only a header
  -- bound for the queue reads the tag state now; the others read it at release.
  for l: lane_t do
    if header[l] then
      t := now.lane[l].tag;
      if !now.tag[t].outstanding | accepted[t] then
        consumed[l] := true;
        if now.lane[l].length > 1 then
          s.lane[l].mode := DROP;
        endif;
      else
        next := false;
        for x: domain_t do
          if now.entry[x].count > 0 & now.entry[x].has_head then
            if now.entry[x].head = t then
              next := true;
              d := x;
            endif;
          endif;
        end;
        if next & room > 0 & state_bank[t % 2] then
          -- lost the tag-state bank to the lower lane, retry next cycle
          assert now.queue_count > 0 | exists x: lane_t do x != l & header[x] end
            "lone completion held at its header";
        elsif next & room > 0 then
          state_bank[t % 2] := true;
          room := room - 1;
          accepted[t] := true;
          consumed[l] := true;
          s.tag[t].outstanding := false;
          commit[d] := true;
          push[push_count].tag := t;
          push[push_count].domain := now.tag[t].domain;
          push[push_count].low := ZERO;
          push[push_count].high := ZERO;
          push[push_count].missing := now.lane[l].length - 1;
          push[push_count].wait := 2;
          push[push_count].lone := now.queue_count = 0 &
            !exists x: lane_t do x != l & header[x] end;
          undefine push[push_count].cycle;
          push_count := push_count + 1;
          s.lane[l].mode := TO_QUEUE;
        else
          accepted[t] := true;
          consumed[l] := true;
          s.tag[t].outstanding := false;
          if now.lane[l].length = 1 then
            s.tag[t].done := true;
            s.tag[t].flits := 0;
          endif;
          s.lane[l].mode := TO_ROB;
        endif;
      endif;
    endif;
  end;

  -- release: tag state after the headers, pairs after the write registers
  if has_candidate then
    h := now.entry[candidate].head;
    b := h % 2;
    r := row(h);
    blocked := false;
    for f: flit_t do
      if f <= now.tag[h].flits then
        if written[now.tag[h].pair[f]] then
          blocked := true;
        endif;
      endif;
    end;
    if (reserved | room > 0) & !state_bank[b] & blocked then
      held[candidate] := held[candidate] + 1;
    elsif (reserved | room > 0) & !state_bank[b] then
      state_bank[b] := true;
      held[candidate] := 0;
      if !reserved then
        room := room - 1;
      endif;
      released := true;
      s.last_release := candidate;
      commit[candidate] := true;
      s.tag[h].done := false;
      first_push.tag := h;
      first_push.domain := now.tag[h].domain;
      first_push.low := ZERO;
      first_push.high := ZERO;
      for f: flit_t do
        if f <= now.tag[h].flits then
          chosen := now.tag[h].pair[f];
          assert now.busy[r][chosen] "release reads a free slot";
          assert now.rob[r][chosen] = flit_data(h, f) "release reads back other data";
          if f = 1 then
            first_push.low := now.rob[r][chosen];
          else
            first_push.high := now.rob[r][chosen];
          endif;
          -- a free slot's contents are of no interest, so they are cleared
          s.busy[r][chosen] := false;
          s.rob[r][chosen] := STALE;
        endif;
      end;
      undefine s.tag[h].pair;
      undefine s.tag[h].flits;
      first_push.missing := 0;
      first_push.wait := 1;
      first_push.lone := false;
      undefine first_push.cycle;
      if aged then
        has_first_push := true;
      else
        push[push_count] := first_push;
        push_count := push_count + 1;
      endif;
    endif;
  endif;

  -- data flits, the lanes choosing pairs in turn from lane order
  for j: lane_t do
    chooser := (order + j) % LANES;
    alias l: chooser do
      if now.lane[l].holds & now.lane[l].sent > 1 then
        t := now.lane[l].tag;
        k := now.lane[l].sent - 1;
        value := flit_data(t, k);
        switch now.lane[l].mode
        case DROP:
          consumed[l] := true;
        case TO_QUEUE:
          consumed[l] := true;
          for q: 0..QUEUE_DEPTH-1 do
            if q < now.queue_count then
              if now.queue[q].tag = t then
                if k = 1 then
                  s.queue[q].low := value;
                else
                  s.queue[q].high := value;
                endif;
                s.queue[q].missing := s.queue[q].missing - 1;
              endif;
            endif;
          end;
        case TO_ROB:
          r := row(t);
          found := false;
          for p: pair_t do
            eligible := !taken[p] & !reserve[p];
            eligible := eligible & !now.busy[r][p];
            if k = 2 then eligible := eligible & s.tag[t].pair[1] != p; endif;
            free := 0;
            for x: row_t do
              if !now.busy[x][p] then
                free := free + 1;
              endif;
            end;
            if eligible & (!found | free > best_free) then
              found := true;
              best := p;
              best_free := free;
            endif;
          end;
          if found then
            taken[best] := true;
            consumed[l] := true;
            s.busy[r][best] := true;
            s.tag[t].pair[k] := best;
            s.write[best].valid := true;
            s.write[best].tag := t;
            s.write[best].flit := k;
            s.write[best].last := now.lane[l].sent = now.lane[l].length;
          endif;
        else
          error "data flit without a mode";
        endswitch;
      endif;
    end;
  end;

  -- ingress tag-state write last, then the tracker appends
  if now.ingress_valid then
    t := now.ingress_tag;
    if !state_bank[t % 2] then
      state_bank[t % 2] := true;
      d := now.ingress_domain;
      s.tag[t].domain := d;
      s.tag[t].outstanding := true;
      append[d] := true;
      appended[d] := t;
      s.ingress_valid := false;
      undefine s.ingress_tag;
      undefine s.ingress_domain;
    endif;
  endif;

  -- L2 request port, ready while the ingress register is empty
  if request > 0 then
    assert !now.ingress_valid;
    t := 0;
    while now.tag[t].used do
      t := t + 1;
    end;
    s.tag[t].used := true;
    s.ingress_valid := true;
    s.ingress_tag := t;
    -- first or second domain in loop order; both are offered, which keeps
    -- the choice symmetric
    n := 0;
    for x: domain_t do
      if n = (request - 1) / 2 then
        d := x;
      endif;
      n := 1;
    end;
    s.ingress_domain := d;
    reply_length[t] := request_length(request);
    l2_order[d][l2_depth[d]] := t;
    l2_depth[d] := l2_depth[d] + 1;
  endif;

  -- response port
  if now.queue_count > 0 & now.queue[0].missing = 0 & now.queue[0].wait = 0 & ready then
    t := now.queue[0].tag;
    d := now.queue[0].domain;
    assert l2_depth[d] > 0 & l2_order[d][0] = t "response of a domain out of acceptance order";
    if reply_length[t] >= 2 then
      assert s.queue[0].low = t "response carries wrong low data";
    else
      assert s.queue[0].low = ZERO "response low half not zero";
    endif;
    if reply_length[t] = 3 then
      assert s.queue[0].high = TAGS + t "response carries wrong high data";
    else
      assert s.queue[0].high = ZERO "response high half not zero";
    endif;
    popped := true;
    pop[d] := true;

    for j: 0..TAGS-2 do
      if j + 1 < l2_depth[d] then
        l2_order[d][j] := l2_order[d][j+1];
      endif;
    end;
    l2_depth[d] := l2_depth[d] - 1;
    undefine l2_order[d][l2_depth[d]];

    s.tag[t].used := false;
    s.tag[t].outstanding := false;
    s.tag[t].done := false;
    undefine s.tag[t].flits;
    undefine s.tag[t].pair;
    undefine s.tag[t].domain;
    undefine s.tag[t].next;
    started[t] := false;
    undefine reply_length[t];

    i := 1;
    while i < s.queue_count do
      s.queue[i-1] := s.queue[i];
      i := i + 1;
    end;
    s.queue_count := s.queue_count - 1;
    undefine s.queue[s.queue_count];
  endif;

  -- domain entries: head at commit, tail at append, count at response
  for x: domain_t do
    alias e: s.entry[x] do
      if append[x] & now.entry[x].count > 0 then
        if !(pop[x] & now.entry[x].count = 1) then
          s.tag[now.entry[x].tail].next := appended[x];
        endif;
      endif;
      e.count := now.entry[x].count + (append[x] ? 1 : 0) - (pop[x] ? 1 : 0);
      if commit[x] then
        if now.entry[x].head = now.entry[x].tail then
          if append[x] then
            e.head := appended[x];
          else
            e.has_head := false;
            undefine e.head;
          endif;
        else
          e.head := now.tag[now.entry[x].head].next;
        endif;
      elsif append[x] & !now.entry[x].has_head then
        e.has_head := true;
        e.head := appended[x];
      endif;
      if append[x] then
        e.tail := appended[x];
      endif;
      if e.count = 0 then
        assert !e.has_head "entry freed with a request not yet answered";
        undefine e.head;
        undefine e.tail;
      endif;
    end;
  end;

  -- queue timers, then this cycle's entries in order
  for q: 0..QUEUE_DEPTH-1 do
    if q < s.queue_count then
      if s.queue[q].wait > 0 then
        s.queue[q].wait := s.queue[q].wait - 1;
      endif;
      if s.queue[q].lone & s.queue[q].cycle < 6 then
        s.queue[q].cycle := s.queue[q].cycle + 1;
      endif;
    endif;
  end;
  if has_first_push then
    assert s.queue_count < QUEUE_DEPTH "response queue overflow";
    s.queue[s.queue_count] := first_push;
    s.queue_count := s.queue_count + 1;
  endif;
  for j: 0..2 do
    if j < push_count then
      assert s.queue_count < QUEUE_DEPTH "response queue overflow";
      s.queue[s.queue_count] := push[j];
      if push[j].lone & !released then
        s.queue[s.queue_count].cycle := 3;
      else
        s.queue[s.queue_count].lone := false;
      endif;
      s.queue_count := s.queue_count + 1;
    endif;
  end;

  -- lanes: finished packets, new flits from the band
  for l: lane_t do
    if consumed[l] then
      s.lane[l].holds := false;
      if now.lane[l].sent = now.lane[l].length then
        s.lane[l].busy := false;
        undefine s.lane[l].tag;
        undefine s.lane[l].length;
        undefine s.lane[l].sent;
        undefine s.lane[l].mode;
      endif;
    endif;
    input := (l = 0 ? input0 : input1);
    if !s.lane[l].holds then
      if s.lane[l].busy then
        s.lane[l].holds := true;
        s.lane[l].sent := s.lane[l].sent + 1;
      elsif input >= 1 then
        t := input_tag(input);
        s.lane[l].busy := true;
        s.lane[l].holds := true;
        s.lane[l].tag := t;
        s.lane[l].sent := 1;
        s.lane[l].mode := HEADER;
        s.lane[l].length := reply_length[t];
        started[t] := true;
      endif;
    endif;
  end;

  -- completion bound
  if s.queue_count > 0 then
    if s.queue[0].missing = 0 & s.queue[0].wait = 0 & s.queue[0].lone then
      assert s.queue[0].cycle = 5 "lone completion not valid in cycle 5";
      s.queue[0].lone := false;
      undefine s.queue[0].cycle;
    endif;
  endif;

  -- release ages and the starvation count
  if !exists x: domain_t do waiting_release(x) end then
    undefine s.last_release;
  endif;
  for x: domain_t do
    if was_eligible[x] & !(released & candidate = x) & now.age[x] < AGE_LIMIT then
      s.age[x] := now.age[x] + 1;
    elsif !was_eligible[x] | (released & candidate = x) then
      s.age[x] := 0;
    endif;
    if (released & candidate = x) | !waiting_release(x) then
      waited[x] := 0;
    elsif was_eligible[x] & popped & waited[x] <= WAIT_BOUND then
      waited[x] := waited[x] + 1;
    endif;
  end;
end;
end;


startstate
begin
  undefine s;
  for t: tag_t do
    s.tag[t].used := false;
    s.tag[t].outstanding := false;
    s.tag[t].done := false;
    started[t] := false;
    undefine reply_length[t];
  end;
  for r: row_t do
    for p: pair_t do
      s.busy[r][p] := false;
      s.rob[r][p] := STALE;
    end;
  end;
  for p: pair_t do
    s.write[p].valid := false;
  end;
  for d: domain_t do
    held[d] := 0;
    s.entry[d].count := 0;
    s.entry[d].has_head := false;
    s.age[d] := 0;
    l2_depth[d] := 0;
    waited[d] := 0;
  end;
  undefine l2_order;
  for l: lane_t do
    s.lane[l].busy := false;
    s.lane[l].holds := false;
  end;
  s.queue_count := 0;
  s.ingress_valid := false;
end;


-- Properties

invariant "a tag is held exactly while the L2 waits for it"
  forall t: tag_t do
    s.tag[t].used =
      exists d: domain_t do
        exists j: 0..TAGS-1 do
          j < l2_depth[d] & l2_order[d][j] = t
        end
      end
  end;

invariant "an entry counts the requests of its domain past the tracker"
  forall d: domain_t do
    s.entry[d].count =
      l2_depth[d] - ((s.ingress_valid & s.ingress_domain = d) ? 1 : 0)
  end;

invariant "an entry has a head while a request of its domain is not yet queued"
  forall d: domain_t do
    s.entry[d].has_head = (s.entry[d].count > queued(d))
  end;

invariant "no release waits while the L2 takes responses"
  forall d: domain_t do
    waited[d] <= WAIT_BOUND
  end;

invariant "no release held by lane writes for more than one cycle"
  forall d: domain_t do
    held[d] <= 1
  end;

invariant "a tag's two flits are in two pairs"
  forall t: tag_t do
    (!isundefined(s.tag[t].pair[1]) & !isundefined(s.tag[t].pair[2])) ->
      s.tag[t].pair[1] != s.tag[t].pair[2]
  end;

invariant "a slot is busy exactly while a flit of its row is parked in it"
  forall r: row_t do
    forall p: pair_t do
      s.busy[r][p] =
        exists t: tag_t do
          row(t) = r &
          exists k: flit_t do
            !isundefined(s.tag[t].pair[k]) & s.tag[t].pair[k] = p
          end
        end
    end
  end;

ruleset t: tag_t do
  liveness "every request can complete" !s.tag[t].used;
end;
