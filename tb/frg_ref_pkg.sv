// Reference model of frg_top as seen at its ports
`timescale 1ns/1ps

package frg_ref_pkg;

  localparam int SLICES = 8;
  localparam int LINKS = 4;
  localparam int TAGS = 256;
  localparam int ACCEPT_LIMIT = TAGS + 2;
  localparam int QUEUE_ENTRIES = 7;
  localparam int DOMAINS = 48;
  localparam int RX_BUFFER = 8;
  localparam int TX_CREDIT_LIMIT = 32;
  localparam int RESET_CYCLES = 64;
  localparam int DOWN_CYCLES = 4;
  localparam int PRESET_CYCLES = 4;
  localparam int LATENCY_BOUND = 8;
  localparam int LATENCY_ALONE = 5;
  localparam int BUCKET_DEPTH = 4;
  localparam int AGE_LIMIT = 32;
  localparam bit [31:0] ID_VALUE = 32'h4652_4701;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_LINK_ENABLE = 12'h004;
  localparam bit [11:0] REG_LINK_STATUS = 12'h008;
  localparam bit [11:0] REG_DROP_COUNT = 12'h010;
  localparam bit [11:0] REG_TX_CREDIT = 12'h030;

  localparam int OP_LOAD = 0;
  localparam int OP_STORE = 1;
  localparam int OP_ATOMIC = 2;
  localparam int OP_ATOMIC_NR = 3;

  // Error reporting
  longint now = 0;
  int errors = 0;
  int error_print_limit = 25;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_print_limit)
      $display("BENCH FAIL cycle %0d: %s", now, message);
    if (errors == error_print_limit)
      $display("further failures are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", now, message);
  endfunction

  // Hash and random numbers
  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  class frg_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = mix64(seed ^ 64'h5EED_0000_0000_0001);
    endfunction

    function longint unsigned next();
      state = state + 64'h9E37_79B9_7F4A_7C15;
      return mix64(state);
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return int'(next() % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction

    function bit [127:0] word128();
      return {next(), next()};
    endfunction
  endclass

  // Header fields
  function automatic bit [2:0] sent_size(bit [1:0] opcode, bit [2:0] size);
    if (opcode == OP_LOAD)
      return (size > 3'd5) ? 3'd5 : size;
    return (size > 3'd4) ? 3'd4 : size;
  endfunction

  function automatic int request_len(bit [1:0] opcode);
    return (opcode == OP_LOAD) ? 1 : 2;
  endfunction

  function automatic int completion_len(bit [1:0] opcode, bit [2:0] size);
    case (opcode)
      OP_LOAD: return (size == 3'd5) ? 3 : 2;
      OP_ATOMIC: return 2;
      default: return 1;
    endcase
  endfunction

  function automatic bit [63:0] make_header(bit [35:0] addr, bit [9:0] reqid, bit [9:0] domain,
                                            bit strict, bit [2:0] size, bit [1:0] opcode,
                                            bit [1:0] reserved);
    return {reserved, opcode, size, strict, domain, reqid, addr};
  endfunction

  function automatic string kind_name(bit [1:0] opcode);
    case (opcode)
      OP_LOAD: return "load";
      OP_STORE: return "store";
      OP_ATOMIC: return "atomic";
      default: return "atomic-nr";
    endcase
  endfunction

  // Completion contents, a function of slice, tag and address
  function automatic bit [127:0] completion_word(longint unsigned salt, int slice, int tag,
                                                 bit [35:0] addr, int index);
    longint unsigned key;
    key = salt ^ (longint'(slice) << 56) ^ (longint'(tag) << 44) ^ (longint'(index) << 40) ^ longint'(addr);
    return {mix64(key), mix64(key ^ 64'hA5A5_0000_FFFF_1234)};
  endfunction

  class frg_request;
    int serial;
    int slice;
    bit [63:0] header;
    bit [127:0] data;
    bit [15:0] mask;
    bit [35:0] addr;
    bit [9:0] reqid;
    bit [9:0] domain;
    bit strict;
    bit [2:0] size;
    bit [1:0] opcode;
    longint accept_cycle;

    bit sent = 0;
    int link = -1;
    int tag = -1;
    longint header_cycle = -1;
    bit data_seen = 0;

    bit completed = 0;
    longint arrival_cycle = -1;
    int cpl_len = 0;
    bit [127:0] cpl_data0 = '0;
    bit [127:0] cpl_data1 = '0;
    bit [3:0] status = '0;

    bit responded = 0;
    longint response_cycle = -1;
    int latency = -1;

    // Completion-bound bookkeeping
    bit resolved = 0;
    bit direct = 0;
    longint previous_arrival = -1;
    bit in_envelope = 0;
    bit clear_port = 0;
    int arrival_link = -1;
    bit head_at_arrival = 0;
    bit next_at_arrival = 0;
    bit data_gap = 0;
    bit behind_gap = 0;
    bit measured = 0;

    function new(int serial, int slice, bit [63:0] header, bit [127:0] data, bit [15:0] mask,
                 longint cycle);
      this.serial = serial;
      this.slice = slice;
      this.header = header;
      this.data = data;
      this.mask = mask;
      addr = header[35:0];
      reqid = header[45:36];
      domain = header[55:46];
      strict = header[56];
      opcode = header[61:60];
      size = sent_size(opcode, header[59:57]);
      accept_cycle = cycle;
    endfunction

    function bit [127:0] link_header(int with_tag);
      bit [127:0] flit;
      flit = '0;
      flit[1:0] = 2'(request_len(opcode));
      flit[3:2] = opcode;
      flit[6:4] = size;
      flit[7] = strict;
      flit[15:8] = 8'(with_tag);
      flit[18:16] = 3'(slice);
      flit[55:20] = addr;
      flit[71:56] = (opcode == OP_STORE) ? mask : 16'h0;
      return flit;
    endfunction

    function bit [31:0] response_header();
      bit [31:0] value;
      value = '0;
      value[9:0] = reqid;
      value[11:10] = opcode;
      value[14:12] = size;
      value[19:16] = status;
      value[29:20] = domain;
      return value;
    endfunction

    function bit [255:0] response_data();
      bit [255:0] value;
      value = '0;
      if (cpl_len >= 2)
        value[127:0] = cpl_data0;
      if (cpl_len >= 3)
        value[255:128] = cpl_data1;
      return value;
    endfunction

    function string state();
      if (!sent)
        return "not sent";
      if (!completed)
        return $sformatf("sent on link %0d in cycle %0d, no completion yet", link, header_cycle);
      return $sformatf("sent on link %0d in cycle %0d, completion in cycle %0d, no response yet", link, header_cycle,
                       arrival_cycle);
    endfunction

    function string describe();
      return $sformatf("slice %0d tag %0d domain %0d %s %s size %0d reqid %0d (request %0d)", slice, tag,
                       domain, strict ? "strict" : "relaxed", kind_name(opcode), size, reqid, serial);
    endfunction
  endclass

  // A flit of a completion that waits behind an older one of its domain
  class frg_reorder_flit;
    longint cycle;
    int link;
    bit parity;

    function new(longint cycle, int link, bit parity);
      this.cycle = cycle;
      this.link = link;
      this.parity = parity;
    endfunction
  endclass

  // Requests of one domain of one slice that have no response yet, oldest first. The entry is held
  // from the first send until the last completion arrives, the earliest point at which the block may end it.
  class frg_domain;
    frg_request open[$];
    int in_flight = 0;
  endclass

  class frg_slice_model;
    int index;
    frg_request unsent[$];
    frg_request by_tag[TAGS];
    frg_domain domains[int];
    int open_count = 0;
    int arrived_open = 0;
    int active_domains = 0;
    int drop_count = 0;
    longint last_ready_low = -1;
    // Token bucket of completions that become next in their domain
    int tokens = BUCKET_DEPTH;
    bit out_of_envelope = 0;
    int resolved_open = 0;
    int released_open = 0;
    frg_reorder_flit reorder_headers[$];
    frg_reorder_flit reorder_data[$];
    frg_reorder_flit behind_headers[$];
    frg_reorder_flit behind_data[$];
    int events_now = 0;
    frg_request arrivals_now[$];
    // Completions holding a response-queue slot whose data flits came with a gap, still waiting
    int paused_open = 0;

    function new(int index);
      this.index = index;
    endfunction

    function frg_domain domain_of(bit [9:0] domain);
      if (!domains.exists(int'(domain)))
        domains[int'(domain)] = new();
      return domains[int'(domain)];
    endfunction
  endclass

  class frg_ref_model;
    frg_slice_model slices[SLICES];
    int serial_next = 0;
    frg_request history[$];

    // Register file
    bit [3:0] link_enable = 4'hF;
    // A link is disabled for requests accepted after forbidden_since, and idle from quiet_since
    longint forbidden_since[LINKS];
    longint quiet_since[LINKS];
    int enable_margin = 8;

    // Totals
    int accepted_total = 0;
    int sent_total = 0;
    int completed_total = 0;
    int responded_total = 0;
    int ended_total = 0;
    int dropped_total = 0;

    int trace_slice = -1;

    // Completion bound
    int latency_max = -1;
    int latency_count = 0;
    longint latency_sum = 0;
    int latency_histogram[33];
    int outside_max = -1;
    int outside_count = 0;
    int head_latency_max = -1;
    int backlog_latency_max = -1;
    int head_backlog_max = -1;
    int backlog_count = 0;
    int backlog_window = 8;
    int paused_max = -1;
    int paused_count = 0;

    // Bound figures of the directed case that is running
    int case_max = -1;
    int case_count = 0;
    bit case_check = 1;

    function new();
      for (int s = 0; s < SLICES; s++)
        slices[s] = new(s);
      for (int l = 0; l < LINKS; l++) begin
        forbidden_since[l] = -1;
        quiet_since[l] = -1;
      end
      foreach (latency_histogram[i])
        latency_histogram[i] = 0;
    endfunction

    function int open_total();
      int total = 0;
      for (int s = 0; s < SLICES; s++)
        total += slices[s].open_count;
      return total;
    endfunction

    function int unsent_total();
      int total = 0;
      for (int s = 0; s < SLICES; s++)
        total += slices[s].unsent.size();
      return total;
    endfunction

    // Core reset: the fall of l2_up ends every request without a response
    function void core_reset();
      int ended = open_total();
      if (ended > 0)
        note($sformatf("core reset ends %0d outstanding requests", ended));
      ended_total += ended;
      for (int s = 0; s < SLICES; s++)
        slices[s] = new(s);
      link_enable = 4'hF;
      for (int l = 0; l < LINKS; l++) begin
        forbidden_since[l] = -1;
        quiet_since[l] = -1;
      end
    endfunction

    // Cycle bookkeeping
    function void start_cycle(longint cycle);
      now = cycle;
      for (int s = 0; s < SLICES; s++) begin
        frg_slice_model slice = slices[s];
        if (slice.tokens < BUCKET_DEPTH)
          slice.tokens++;
        if (slice.out_of_envelope && slice.tokens == BUCKET_DEPTH && slice.resolved_open == 0)
          slice.out_of_envelope = 0;
        while (slice.reorder_headers.size() > 0 && slice.reorder_headers[0].cycle < now - 64)
          void'(slice.reorder_headers.pop_front());
        while (slice.reorder_data.size() > 0 && slice.reorder_data[0].cycle < now - 64)
          void'(slice.reorder_data.pop_front());
        while (slice.behind_headers.size() > 0 && slice.behind_headers[0].cycle < now - 64)
          void'(slice.behind_headers.pop_front());
        while (slice.behind_data.size() > 0 && slice.behind_data[0].cycle < now - 64)
          void'(slice.behind_data.pop_front());
      end
    endfunction

    function void end_cycle();
      for (int s = 0; s < SLICES; s++) begin
        frg_slice_model slice = slices[s];
        slice.tokens -= slice.events_now;
        if (slice.tokens < 0)
          slice.out_of_envelope = 1;
        foreach (slice.arrivals_now[i])
          slice.arrivals_now[i].in_envelope = !slice.out_of_envelope;
        slice.arrivals_now.delete();
        slice.events_now = 0;
      end
    endfunction

    // A slice whose response port is held leaves the envelope until its backlog has gone
    function void ready_low(int s);
      slices[s].last_ready_low = now;
      slices[s].out_of_envelope = 1;
    endfunction

    // L2 request accepted in this cycle
    function frg_request accept(int s, bit [63:0] header, bit [127:0] data, bit [15:0] mask);
      frg_slice_model slice = slices[s];
      frg_request request;
      frg_domain domain;
      // A tag is freed once its completion enters the response queue, so up to four completions that
      // arrived may have given their tags back before their responses leave
      if (slice.open_count >= ACCEPT_LIMIT + (slice.arrived_open < QUEUE_ENTRIES ? slice.arrived_open : QUEUE_ENTRIES))
        fail($sformatf("slice %0d accepted a request while all %0d of its tags and both buffer entries are taken",
                       s, TAGS));
      request = new(serial_next++, s, header, data, mask, now);
      history.push_back(request);
      slice.unsent.push_back(request);
      domain = slice.domain_of(request.domain);
      domain.open.push_back(request);
      slice.open_count++;
      accepted_total++;
      return request;
    endfunction

    // Header flit on link_tx
    function frg_request header_sent(int link, bit [127:0] flit);
      int s = int'(flit[18:16]);
      int tag = int'(flit[15:8]);
      frg_slice_model slice = slices[s];
      frg_request request;
      frg_domain domain;
      int found = -1;

      if (slice.unsent.size() == 0) begin
        fail($sformatf("link %0d header for slice %0d tag %0d, which has no request waiting to be sent (flit %h)",
                       link, s, tag, flit));
        return null;
      end
      foreach (slice.unsent[i])
        if (found < 0 && slice.unsent[i].link_header(tag) == flit)
          found = i;
      if (found < 0) begin
        request = slice.unsent.pop_front();
        fail($sformatf("link %0d header of slice %0d tag %0d does not match its oldest waiting request %0d: got %h, expected %h",
                       link, s, tag, request.serial, flit, request.link_header(tag)));
      end else begin
        request = slice.unsent[found];
        if (found > 0)
          fail($sformatf("slice %0d sent request %0d on link %0d ahead of request %0d, out of acceptance order",
                         s, request.serial, link, slice.unsent[0].serial));
        slice.unsent.delete(found);
      end

      // A tag may be freed once its completion has arrived, so only a tag still awaiting one is in use
      if (slice.by_tag[tag] != null && !slice.by_tag[tag].completed)
        fail($sformatf("slice %0d sent tag %0d for request %0d while the tag is outstanding for request %0d (%s)",
                       s, tag, request.serial, slice.by_tag[tag].serial, slice.by_tag[tag].state()));
      request.sent = 1;
      request.link = link;
      request.tag = tag;
      request.header_cycle = now;
      slice.by_tag[tag] = request;
      sent_total++;
      if (s == trace_slice)
        note($sformatf("header of %s on link %0d, accepted in cycle %0d", request.describe(), link,
                       request.accept_cycle));

      // Ordering domain rules, against the requests of the domain still awaiting their completion
      domain = slice.domain_of(request.domain);
      foreach (domain.open[i]) begin
        frg_request earlier = domain.open[i];
        if (earlier == request)
          break;
        if (!earlier.sent || earlier.completed)
          continue;
        if (earlier.strict != request.strict)
          fail($sformatf("%s left on link %0d while request %0d of the other ordering kind is outstanding in its domain (%s)",
                         request.describe(), link, earlier.serial, earlier.state()));
        else if (request.strict && earlier.link != link)
          fail($sformatf("%s left on link %0d while its domain is pinned to link %0d by outstanding request %0d (%s)",
                         request.describe(), link, earlier.link, earlier.serial, earlier.state()));
      end
      if (domain.in_flight == 0) begin
        if (slice.active_domains >= DOMAINS)
          fail($sformatf("%s opened a domain entry while %0d other domains have requests outstanding",
                         request.describe(), slice.active_domains));
        slice.active_domains++;
      end
      domain.in_flight++;

      if (forbidden_since[link] >= 0 && request.accept_cycle > forbidden_since[link])
        fail($sformatf("%s accepted in cycle %0d left on link %0d, disabled since cycle %0d",
                       request.describe(), request.accept_cycle, link, forbidden_since[link]));
      return request;
    endfunction

    function void data_sent(int link, frg_request request, bit [127:0] flit);
      if (flit !== request.data)
        fail($sformatf("link %0d data flit of %s is %h, expected %h", link, request.describe(), flit, request.data));
      request.data_seen = 1;
    endfunction

    // Completion header on link_rx; returns 1 when the block must accept it
    function bit completion_arrives(int s, int tag, int link, int len, bit [127:0] data0, bit [127:0] data1,
                                    bit [3:0] status);
      frg_slice_model slice = slices[s];
      frg_request request = slice.by_tag[tag];
      if (request == null || request.completed) begin
        slice.drop_count++;
        dropped_total++;
        return 0;
      end
      request.completed = 1;
      slice.arrived_open++;
      request.arrival_cycle = now;
      request.arrival_link = link;
      begin
        frg_domain domain = slice.domain_of(request.domain);
        domain.in_flight--;
        if (domain.in_flight == 0)
          slice.active_domains--;
      end
      request.cpl_len = len;
      request.cpl_data0 = data0;
      request.cpl_data1 = data1;
      request.status = status;
      completed_total++;
      slice.arrivals_now.push_back(request);
      request.clear_port = slice.released_open == 0;
      request.behind_gap = slice.paused_open > 0;
      request.head_at_arrival = slice.domain_of(request.domain).open[0] == request;
      request.next_at_arrival = 1;
      begin
        frg_domain domain = slice.domain_of(request.domain);
        foreach (domain.open[i]) begin
          if (domain.open[i] == request)
            break;
          if (!domain.open[i].completed || domain.open[i].arrival_cycle >= now)
            request.next_at_arrival = 0;
        end
      end
      resolve(slice, slice.domain_of(request.domain));
      if (!request.direct) begin
        frg_reorder_flit header = new(now, link, request.tag[0]);
        slice.reorder_headers.push_back(header);
      end
      if (!request.head_at_arrival) begin
        frg_reorder_flit header = new(now, link, request.tag[0]);
        slice.behind_headers.push_back(header);
      end
      if (s == trace_slice)
        note($sformatf("completion of %s on link %0d, %0d flits, %s, tokens %0d%s", request.describe(), link, len,
                       request.head_at_arrival ? "alone in its domain" :
                       request.direct ? "next in its domain" : "behind older ones", slice.tokens,
                       slice.out_of_envelope ? ", outside the envelope" : ""));
      return 1;
    endfunction

    // Data flit of a taken completion
    function void data_arrives(int s, int tag, int link);
      frg_request request = slices[s].by_tag[tag];
      if (request != null && request.completed && request.arrival_cycle < now) begin
        frg_reorder_flit flit = new(now, link, request.tag[0]);
        if (!request.direct)
          slices[s].reorder_data.push_back(flit);
        if (!request.head_at_arrival)
          slices[s].behind_data.push_back(flit);
      end
    endfunction

    // The peer paused between the data flits of a taken completion. One that holds a response-queue slot
    // holds back every completion of the slice that arrived with or after it, since the queue empties in
    // the order of reservation.
    function void data_paused(frg_request request);
      frg_slice_model slice = slices[request.slice];
      if (request.data_gap)
        return;
      request.data_gap = 1;
      if (!request.direct)
        return;
      slice.paused_open++;
      foreach (slice.domains[d])
        foreach (slice.domains[d].open[i]) begin
          frg_request other = slice.domains[d].open[i];
          if (other != request && other.completed && !other.data_gap && !other.behind_gap &&
              other.arrival_cycle >= request.arrival_cycle) begin
            other.behind_gap = 1;
          end
        end
    endfunction

    // Reorder-buffer writes of one tag parity on three or more links at once back up the lanes. A completion
    // behind one of them on its link is reported apart from the bound.
    function bit behind_reorder_backlog(frg_reorder_flit headers[$], frg_reorder_flit data[$], frg_request request);
      longint first = request.arrival_cycle - backlog_window;
      bit ahead = 0;
      foreach (headers[i])
        if (headers[i].link == request.arrival_link && headers[i].cycle >= first &&
            headers[i].cycle < request.arrival_cycle)
          ahead = 1;
      if (!ahead)
        return 0;
      for (longint cycle = first; cycle <= request.arrival_cycle; cycle++) begin
        int even = 0;
        int odd = 0;
        foreach (data[i])
          if (data[i].cycle == cycle) begin
            if (data[i].parity)
              odd++;
            else
              even++;
          end
        if (even >= 3 || odd >= 3)
          return 1;
      end
      return 0;
    endfunction

    // A completion becomes next in its domain when every older one of the domain has arrived
    function void resolve(frg_slice_model slice, frg_domain domain);
      frg_request previous = null;
      foreach (domain.open[i]) begin
        frg_request request = domain.open[i];
        if (!request.completed)
          break;
        if (!request.resolved) begin
          request.resolved = 1;
          request.direct = request.arrival_cycle == now &&
                           (previous == null || (previous.direct && previous.arrival_cycle < now));
          if (previous != null)
            request.previous_arrival = previous.arrival_cycle;
          slice.resolved_open++;
          if (!request.direct)
            slice.released_open++;
          slice.events_now++;
        end
        previous = request;
      end
    endfunction

    // A next-in-domain completion inside the envelope counts for the bound
    function void count_in_bound(frg_request request);
      if (request.behind_gap) begin
        paused_count++;
        if (request.latency > paused_max)
          paused_max = request.latency;
        return;
      end
      request.measured = 1;
      latency_count++;
      latency_sum += request.latency;
      latency_histogram[request.latency > 32 ? 32 : request.latency]++;
      if (request.latency > latency_max)
        latency_max = request.latency;
      case_count++;
      if (request.latency > case_max)
        case_max = request.latency;
      if (case_check && request.latency > LATENCY_BOUND)
        fail($sformatf("%s next in its domain left %0d cycles after its completion header on link %0d in cycle %0d, inside the arrival envelope (%s)",
                       request.describe(), request.latency, request.arrival_link, request.arrival_cycle,
                       request.previous_arrival < 0 ? "no older request open in its domain"
                         : $sformatf("the older request's completion arrived in cycle %0d", request.previous_arrival)));
    endfunction

    // A completion that a directed case places next in its domain behind a release, which the measure
    // above leaves out because its predecessor is not direct or still waits for the port
    function void count_picked(frg_request request);
      frg_slice_model slice = slices[request.slice];
      if (!request.responded || request.measured)
        return;
      if (!request.next_at_arrival) begin
        fail($sformatf("bench error: %s was picked for the bound but is not next in its domain", request.describe()));
        return;
      end
      if (request.in_envelope && !request.data_gap && slice.last_ready_low < request.arrival_cycle)
        count_in_bound(request);
    endfunction

    function void start_case();
      case_max = -1;
      case_count = 0;
    endfunction

    // Which earlier request a stray response belongs to, for the failure message
    function string whose(int s, bit [31:0] header);
      bit [31:0] fields = 32'hFFF0_FFFF;
      for (int i = history.size() - 1; i >= 0; i--)
        if ((history[i].response_header() & fields) == (header & fields))
          return $sformatf("; its fields are those of %s accepted in cycle %0d, %s", history[i].describe(),
                           history[i].accept_cycle,
                           history[i].responded ? $sformatf("answered in cycle %0d", history[i].response_cycle)
                                                : history[i].state());
      return "; no request had these fields";
    endfunction

    // Response handshake on the L2 port
    function frg_request response(int s, bit [31:0] header, bit [255:0] data);
      frg_slice_model slice = slices[s];
      int domain_id = int'(header[29:20]);
      frg_domain domain;
      frg_request request;
      int found = -1;

      if (!slice.domains.exists(domain_id) || slice.domains[domain_id].open.size() == 0) begin
        fail($sformatf("slice %0d response %h names domain %0d, which has no request outstanding",
                       s, header, domain_id));
        return null;
      end
      domain = slice.domains[domain_id];
      foreach (domain.open[i])
        if (found < 0 && domain.open[i].completed && domain.open[i].response_header() == header &&
            domain.open[i].response_data() == data)
          found = i;
      if (found < 0) begin
        int same_header = -1;
        foreach (domain.open[i])
          if (same_header < 0 && domain.open[i].completed && domain.open[i].response_header() == header)
            same_header = i;
        if (same_header >= 0) begin
          request = domain.open[same_header];
          fail($sformatf("slice %0d response data of %s is %h, expected %h%s", s, request.describe(), data,
                         request.response_data(), same_header > 0 ? ", and it left ahead of older requests" : ""));
          found = same_header;
        end else begin
          request = domain.open[0];
          if (!request.completed)
            fail($sformatf("slice %0d response %h for domain %0d matches no completed request; the oldest, %s, is %s%s",
                           s, header, domain_id, request.describe(), request.state(), whose(s, header)));
          else
            fail($sformatf("slice %0d response header %h matches no completed request of domain %0d; the oldest, %s, expects %h%s",
                           s, header, domain_id, request.describe(), request.response_header(), whose(s, header)));
          return null;
        end
      end else begin
        request = domain.open[found];
        if (found > 0)
          fail($sformatf("slice %0d response of %s left ahead of older request %0d of its domain (%s)",
                         s, request.describe(), domain.open[0].serial, domain.open[0].state()));
      end
      domain.open.delete(found);

      request.responded = 1;
      request.response_cycle = now;
      if (slice.by_tag[request.tag] == request)
        slice.by_tag[request.tag] = null;
      if (request.resolved)
        slice.resolved_open--;
      if (request.resolved && !request.direct)
        slice.released_open--;
      if (request.data_gap && request.direct)
        slice.paused_open--;
      slice.open_count--;
      slice.arrived_open--;
      responded_total++;
      if (s == trace_slice)
        note($sformatf("response of %s, %0d cycles after its completion", request.describe(),
                       int'(now - request.arrival_cycle)));

      begin
        request.latency = int'(now - request.arrival_cycle);
        if (request.direct && slice.last_ready_low < request.arrival_cycle) begin
          if (request.in_envelope && request.clear_port && !request.data_gap) begin
            if (behind_reorder_backlog(slice.reorder_headers, slice.reorder_data, request)) begin
              backlog_count++;
              if (request.latency > backlog_latency_max)
                backlog_latency_max = request.latency;
            end
            count_in_bound(request);
          end else begin
            outside_count++;
            if (request.latency > outside_max)
              outside_max = request.latency;
          end
          // The same bound where next in its domain means that no older request of the domain is open
          if (request.head_at_arrival && request.in_envelope) begin
            if (behind_reorder_backlog(slice.behind_headers, slice.behind_data, request)) begin
              if (request.latency > head_backlog_max)
                head_backlog_max = request.latency;
            end else if (request.clear_port && request.latency > head_latency_max) begin
              head_latency_max = request.latency;
            end
          end
        end
      end
      // Resolution may move on to the next one of the domain
      resolve(slice, domain);
      return request;
    endfunction

    // Link enable bookkeeping for the enabled-link rules
    function void enable_write_started(bit [3:0] value);
      for (int l = 0; l < LINKS; l++)
        if (value[l]) begin
          forbidden_since[l] = -1;
          quiet_since[l] = -1;
        end
    endfunction

    function void enable_known(bit [3:0] value);
      link_enable = value;
      for (int l = 0; l < LINKS; l++)
        if (value[l]) begin
          forbidden_since[l] = -1;
          quiet_since[l] = -1;
        end else if (forbidden_since[l] < 0) begin
          forbidden_since[l] = now + enable_margin;
        end
    endfunction

    function void status_read(bit [4:0] value, longint started);
      for (int l = 0; l < LINKS; l++)
        if (value[l] && forbidden_since[l] >= 0 && forbidden_since[l] < started && quiet_since[l] < 0)
          quiet_since[l] = now;
    endfunction

    function void report_open(int limit);
      int shown = 0;
      for (int s = 0; s < SLICES; s++) begin
        foreach (slices[s].unsent[i])
          if (shown < limit) begin
            note($sformatf("  never sent: %s accepted in cycle %0d", slices[s].unsent[i].describe(),
                           slices[s].unsent[i].accept_cycle));
            shown++;
          end
        foreach (slices[s].domains[d])
          foreach (slices[s].domains[d].open[i])
            if (shown < limit && slices[s].domains[d].open[i].sent) begin
              frg_request request = slices[s].domains[d].open[i];
              note($sformatf("  no response: %s on link %0d in cycle %0d, completion %s", request.describe(),
                             request.link, request.header_cycle,
                             request.completed ? $sformatf("arrived in cycle %0d", request.arrival_cycle) : "not sent"));
              shown++;
            end
      end
    endfunction
  endclass

endpackage
