// L2 request driver and fabric model of the testbench
`timescale 1ns/1ps

package frg_tb_pkg;
  import frg_ref_pkg::*;

  // One slice's L2 request port
  class frg_l2_driver;
    int slice;
    frg_random random;
    longint unsigned salt;

    bit enabled = 0;
    int offer_percent = 100;
    int load_percent = 34;
    int store_percent = 56;
    int atomic_percent = 5;
    int big_load_percent = 80;
    int odd_size_percent = 10;
    int domain_base = 0;
    int domain_count = 16;
    int strict_percent = 25;
    int flip_percent = 0;
    int max_open = 100000;

    bit [63:0] script_header[$];
    bit [127:0] script_data[$];
    bit [15:0] script_mask[$];

    bit valid = 0;
    bit [63:0] header = '0;
    bit [127:0] data = '0;
    bit [15:0] mask = '0;
    int accepted_count = 0;

    function new(int slice, longint unsigned seed);
      this.slice = slice;
      random = new(seed ^ (longint'(slice + 1) << 32));
      salt = mix64(seed + 64'h1234);
    endfunction

    function bit domain_strict(int domain);
      return int'(mix64(salt ^ longint'(domain)) % 100) < strict_percent;
    endfunction

    function void push(bit [63:0] request_header, bit [127:0] request_data, bit [15:0] request_mask);
      script_header.push_back(request_header);
      script_data.push_back(request_data);
      script_mask.push_back(request_mask);
    endfunction

    function bit [63:0] random_header(int domain, bit strict, int opcode, int size);
      return make_header(36'(random.next()), 10'(random.below(1024)), 10'(domain), strict, 3'(size),
                         2'(opcode), 2'(random.below(4)));
    endfunction

    function int pick_opcode();
      int draw = random.below(100);
      if (draw < load_percent)
        return OP_LOAD;
      if (draw < load_percent + store_percent)
        return OP_STORE;
      if (draw < load_percent + store_percent + atomic_percent)
        return OP_ATOMIC;
      return OP_ATOMIC_NR;
    endfunction

    function int pick_size(int opcode);
      if (opcode == OP_LOAD) begin
        if (random.percent(odd_size_percent))
          return random.range(6, 7);
        return random.percent(big_load_percent) ? 5 : random.range(0, 4);
      end
      if (random.percent(odd_size_percent))
        return random.range(5, 7);
      return random.range(0, 4);
    endfunction

    // Decide the request offered in this cycle; an offered one is held until it is taken
    function void prepare(int open_count);
      int opcode;
      int domain;
      bit strict;
      if (valid)
        return;
      if (script_header.size() > 0) begin
        header = script_header.pop_front();
        data = script_data.pop_front();
        mask = script_mask.pop_front();
        valid = 1;
        return;
      end
      if (!enabled || open_count >= max_open || !random.percent(offer_percent))
        return;
      opcode = pick_opcode();
      domain = domain_base + int'(random.below(domain_count));
      strict = domain_strict(domain) ^ random.percent(flip_percent);
      header = random_header(domain, strict, opcode, pick_size(opcode));
      data = random.word128();
      mask = 16'(random.next());
      valid = 1;
    endfunction

    function void taken();
      valid = 0;
      accepted_count++;
    endfunction
  endclass

  // A completion packet that the fabric will send
  class frg_completion;
    int slice;
    int tag;
    int kind;
    frg_request request;
    int len;
    bit [127:0] flits[3];
    longint ready_cycle;
    // A peer that stalls after the header sends the data flits from this cycle on
    longint data_cycle = 0;
    bit duplicate_after = 0;
    bit taken = 0;
    bit started = 0;
    frg_completion original = null;

    function new(int slice, int tag, int kind, frg_request request);
      this.slice = slice;
      this.tag = tag;
      this.kind = kind;
      this.request = request;
    endfunction
  endclass

  localparam int KIND_REAL = 0;
  localparam int KIND_DUPLICATE = 1;
  localparam int KIND_STRAY = 2;

  localparam int ORDER_OLDEST = 0;
  localparam int ORDER_NEWEST = 1;
  localparam int ORDER_RANDOM = 2;

  class frg_link_queue;
    frg_completion items[$];
  endclass

  // The four links as the peer fabric sees them
  class frg_fabric;
    frg_ref_model model;
    frg_random random;
    longint unsigned salt;
    bit up = 0;
    longint up_cycle = -1;

    // Block to fabric: buffer entries, credits and packet framing per link
    int tx_depth[LINKS];
    int tx_to_give[LINKS];
    int tx_block_credits[LINKS];
    int tx_pulse_gap[LINKS];
    longint tx_last_pulse[LINKS];
    longint tx_free_at[LINKS][$];
    int tx_expect[LINKS];
    frg_request tx_packet[LINKS];
    int tx_free_min = 2;
    int tx_free_max = 6;
    int tx_flits[LINKS];
    int tx_headers[LINKS];

    // Completions
    int order = ORDER_OLDEST;
    int latency_min = 8;
    int latency_max = 16;
    bit hold = 0;
    int gap_percent = 0;
    int wrong_len_percent = 0;
    bit [3:0] send_links = 4'hF;
    bit [7:0] duplicate_slices = 8'h0;
    int duplicate_percent = 0;
    int rise_stray_slice = -1;
    int rise_stray_tag = 255;
    frg_completion pool[$];
    frg_link_queue script[LINKS];

    // Fabric to block
    int rx_credits[LINKS];
    int rx_received[LINKS];
    frg_completion current[LINKS];
    int current_index[LINKS];
    int rx_flits[LINKS];
    int rx_headers[LINKS];
    int duplicates_sent = 0;
    int strays_sent = 0;

    // Rate window
    bit window = 0;
    int tx_window[LINKS];
    int rx_window[LINKS];
    longint window_start = 0;
    longint window_cycles = 0;

    function new(frg_ref_model model, longint unsigned seed);
      this.model = model;
      random = new(seed ^ 64'hFAB0_0000);
      salt = mix64(seed ^ 64'hC0FF_EE00);
      for (int l = 0; l < LINKS; l++) begin
        tx_depth[l] = TX_CREDIT_LIMIT;
        tx_pulse_gap[l] = 1;
        tx_last_pulse[l] = -100;
        script[l] = new();
        tx_window[l] = 0;
        rx_window[l] = 0;
        tx_flits[l] = 0;
        rx_flits[l] = 0;
        tx_headers[l] = 0;
        rx_headers[l] = 0;
      end
      clear();
    endfunction

    // While link_up is low the fabric drops its credits and every transaction of the block
    function void clear();
      pool.delete();
      for (int l = 0; l < LINKS; l++) begin
        script[l].items.delete();
        tx_to_give[l] = 0;
        tx_block_credits[l] = 0;
        tx_free_at[l].delete();
        tx_expect[l] = 0;
        tx_packet[l] = null;
        rx_credits[l] = 0;
        rx_received[l] = 0;
        current[l] = null;
        current_index[l] = 0;
      end
    endfunction

    function void link_down();
      up = 0;
      clear();
    endfunction

    function void link_rise();
      up = 1;
      up_cycle = now;
      for (int l = 0; l < LINKS; l++)
        tx_to_give[l] = tx_depth[l];
      if (rise_stray_slice >= 0)
        add_stray(rise_stray_slice, rise_stray_tag, 0);
    endfunction

    function bit duplicates_pending();
      foreach (pool[i])
        if (pool[i].duplicate_after)
          return 1;
      for (int l = 0; l < LINKS; l++) begin
        if (current[l] != null && (current[l].duplicate_after || current[l].kind == KIND_DUPLICATE))
          return 1;
        foreach (script[l].items[i])
          if (script[l].items[i].duplicate_after || script[l].items[i].kind == KIND_DUPLICATE)
            return 1;
      end
      return 0;
    endfunction

    function bit idle();
      if (pool.size() > 0)
        return 0;
      for (int l = 0; l < LINKS; l++)
        if (script[l].items.size() > 0 || current[l] != null || tx_expect[l] != 0)
          return 0;
      return 1;
    endfunction

    function bit scripts_empty();
      for (int l = 0; l < LINKS; l++)
        if (script[l].items.size() > 0 || current[l] != null)
          return 0;
      return 1;
    endfunction

    function bit credits_settled();
      for (int l = 0; l < LINKS; l++)
        if (tx_to_give[l] != 0 || tx_free_at[l].size() != 0)
          return 0;
      return 1;
    endfunction

    function void open_window();
      window = 1;
      window_start = now;
      for (int l = 0; l < LINKS; l++) begin
        tx_window[l] = 0;
        rx_window[l] = 0;
      end
    endfunction

    function void close_window();
      window = 0;
      window_cycles = now - window_start;
    endfunction

    function real lowest_rate(bit receive);
      real lowest = 1.0e9;
      for (int l = 0; l < LINKS; l++) begin
        real rate = real'(receive ? rx_window[l] : tx_window[l]) / real'(window_cycles);
        if (rate < lowest)
          lowest = rate;
      end
      return lowest;
    endfunction

    // Flit from the block on link_tx
    function void receive(int l, bit [127:0] flit);
      tx_flits[l]++;
      if (window)
        tx_window[l]++;
      if (model.quiet_since[l] >= 0)
        fail($sformatf("link %0d flit %h after LINK_STATUS showed the disabled link idle in cycle %0d",
                       l, flit, model.quiet_since[l]));
      if (tx_block_credits[l] <= 0)
        fail($sformatf("link %0d flit %h sent without a credit", l, flit));
      else if (tx_expect[l] == 0 && tx_block_credits[l] < 2)
        fail($sformatf("link %0d packet started with %0d credit, fewer than two", l, tx_block_credits[l]));
      tx_block_credits[l]--;
      tx_free_at[l].push_back(now + random.range(tx_free_min, tx_free_max));

      if (tx_expect[l] == 0) begin
        frg_request request = model.header_sent(l, flit);
        tx_headers[l]++;
        if (request != null && request_len(request.opcode) == 2) begin
          tx_expect[l] = 1;
          tx_packet[l] = request;
        end else if (request == null && flit[1:0] == 2'd2) begin
          tx_expect[l] = 1;
          tx_packet[l] = null;
        end else begin
          complete(request);
        end
      end else begin
        if (tx_packet[l] != null)
          model.data_sent(l, tx_packet[l], flit);
        tx_expect[l] = 0;
        complete(tx_packet[l]);
        tx_packet[l] = null;
      end
    endfunction

    function void fill(frg_completion item, int len, bit [3:0] status, longint unsigned key);
      item.len = len;
      item.flits[0] = random.word128();
      item.flits[0][1:0] = 2'(len);
      item.flits[0][15:8] = 8'(item.tag);
      item.flits[0][18:16] = 3'(item.slice);
      item.flits[0][23:20] = status;
      for (int k = 1; k < 3; k++)
        item.flits[k] = (k < len) ? completion_word(key, item.slice, item.tag,
                                                    item.request != null ? item.request.addr : 36'h0, k) : '0;
    endfunction

    function void complete(frg_request request);
      frg_completion item;
      int len;
      if (request == null)
        return;
      item = new(request.slice, request.tag, KIND_REAL, request);
      len = completion_len(request.opcode, request.size);
      if (wrong_len_percent > 0 && random.percent(wrong_len_percent))
        len = 1 + (len + int'(random.below(2))) % 3;
      fill(item, len, completion_word(salt, request.slice, request.tag, request.addr, 0)[3:0], salt);
      item.ready_cycle = now + random.range(latency_min, latency_max);
      pool.push_back(item);
    endfunction

    function frg_completion duplicate_of(frg_completion original);
      frg_completion item = new(original.slice, original.tag, KIND_DUPLICATE, original.request);
      fill(item, random.range(1, 3), 4'(random.below(16)), salt ^ 64'hD0D0_D0D0);
      item.ready_cycle = now;
      item.original = original;
      return item;
    endfunction

    function void add_stray(int slice, int tag, int link);
      frg_completion item = new(slice, tag, KIND_STRAY, null);
      fill(item, random.range(1, 3), 4'(random.below(16)), salt ^ 64'h5757_0000 ^ longint'(now));
      item.ready_cycle = now;
      if (link >= 0)
        script[link].items.push_back(item);
      else
        pool.push_back(item);
    endfunction

    // Take a held completion out of the pool
    function frg_completion take(frg_request request);
      foreach (pool[i])
        if (pool[i].request == request) begin
          frg_completion item = pool[i];
          pool.delete(i);
          return item;
        end
      return null;
    endfunction

    function void schedule(frg_completion item, int link, longint cycle);
      item.ready_cycle = cycle;
      script[link].items.push_back(item);
    endfunction

    function frg_completion pick(int l);
      int chosen = -1;
      int ready[$];
      // A duplicate never leaves ahead of its original
      if (script[l].items.size() > 0) begin
        if (script[l].items[0].ready_cycle <= now &&
            (script[l].items[0].original == null || script[l].items[0].original.started))
          return script[l].items.pop_front();
        return null;
      end
      if (hold || !send_links[l])
        return null;
      foreach (pool[i])
        if (pool[i].ready_cycle <= now) begin
          if (order == ORDER_OLDEST) begin
            chosen = i;
            break;
          end
          ready.push_back(i);
        end
      if (order == ORDER_NEWEST && ready.size() > 0)
        chosen = ready[ready.size() - 1];
      else if (order == ORDER_RANDOM && ready.size() > 0)
        chosen = ready[random.below(ready.size())];
      if (chosen < 0)
        return null;
      begin
        frg_completion item = pool[chosen];
        pool.delete(chosen);
        return item;
      end
    endfunction

    // Flits to the block in this cycle, sent only against credits held before it
    function void send(output bit [3:0] valid, output bit [511:0] flits);
      valid = '0;
      flits = '0;
      if (!up)
        return;
      for (int l = 0; l < LINKS; l++) begin
        frg_completion item;
        if (current[l] == null) begin
          current[l] = pick(l);
          current_index[l] = 0;
          if (current[l] != null && current[l].kind == KIND_REAL && duplicate_slices[current[l].slice] &&
              random.percent(duplicate_percent))
            current[l].duplicate_after = 1;
        end
        item = current[l];
        if (item == null || rx_credits[l] == 0)
          continue;
        if (current_index[l] > 0 && (item.data_cycle > now || gap_percent > 0 && random.percent(gap_percent))) begin
          // The peer's own gap delays the completion, so it leaves the bound
          if (item.taken)
            model.data_paused(item.request);
          continue;
        end
        if (current_index[l] == 0) begin
          bit taken = model.completion_arrives(item.slice, item.tag, l, item.len, item.flits[1], item.flits[2],
                                               item.flits[0][23:20]);
          item.taken = taken;
          item.started = 1;
          rx_headers[l]++;
          if (item.kind == KIND_DUPLICATE)
            duplicates_sent++;
          if (item.kind == KIND_STRAY)
            strays_sent++;
          if (taken != (item.kind == KIND_REAL))
            fail($sformatf("bench error: %s completion for slice %0d tag %0d is %s by the model",
                           item.kind == KIND_REAL ? "real" : "extra", item.slice, item.tag,
                           taken ? "taken" : "dropped"));
        end
        if (current_index[l] > 0 && item.taken)
          model.data_arrives(item.slice, item.tag, l);
        valid[l] = 1;
        flits[128 * l +: 128] = item.flits[current_index[l]];
        rx_credits[l]--;
        rx_flits[l]++;
        if (window)
          rx_window[l]++;
        current_index[l]++;
        if (current_index[l] == item.len) begin
          current[l] = null;
          if (item.duplicate_after)
            script[l].items.push_front(duplicate_of(item));
        end
      end
    endfunction

    // Credit pulses from the block in this cycle; the whole input buffer must be offered soon after link_up rises
    function void credit_in(bit [3:0] pulses);
      for (int l = 0; l < LINKS; l++) begin
        if (up && now == up_cycle + 40 && rx_received[l] + (pulses[l] ? 1 : 0) < RX_BUFFER)
          fail($sformatf("link %0d returned %0d of its %0d receive credits in the 40 cycles after link_up rose",
                         l, rx_received[l], RX_BUFFER));
        if (pulses[l] && up) begin
          rx_credits[l]++;
          rx_received[l]++;
          if (rx_credits[l] > RX_BUFFER)
            fail($sformatf("link %0d receive credit overflow: the fabric holds %0d credits of an %0d-flit buffer",
                           l, rx_credits[l], RX_BUFFER));
        end
      end
    endfunction

    // Credit pulses to the block in this cycle
    function bit [3:0] credit_out();
      bit [3:0] pulses = '0;
      if (!up)
        return pulses;
      for (int l = 0; l < LINKS; l++) begin
        while (tx_free_at[l].size() > 0 && tx_free_at[l][0] <= now) begin
          void'(tx_free_at[l].pop_front());
          tx_to_give[l]++;
        end
        if (tx_to_give[l] > 0 && now - tx_last_pulse[l] >= tx_pulse_gap[l]) begin
          pulses[l] = 1;
          tx_to_give[l]--;
          tx_block_credits[l]++;
          tx_last_pulse[l] = now;
        end
      end
      return pulses;
    endfunction
  endclass

endpackage
