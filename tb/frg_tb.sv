// Self-checking testbench of frg_top
`timescale 1ns/1ps

module frg_tb;
  import frg_ref_pkg::*;
  import frg_tb_pkg::*;

  // Run options
  string test_name = "workload";
  longint unsigned seed = 1;
  real period_ns = 0.943;
  real pclk_period_ns = 10.0;
  longint watchdog_cycles = 60000;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic test_mode = 1'b0;
  longint cycle = 0;
  int rise_count = 0;
  int fall_count = 0;
  realtime rst_fall_time = 0.0;
  realtime link_rise_time = -1.0;
  bit core_judged = 0;

  // Port signals
  logic [7:0] l2_req_valid = '0;
  wire [7:0] l2_req_ready;
  logic [511:0] l2_req_header = '0;
  logic [1023:0] l2_req_data = '0;
  logic [127:0] l2_req_mask = '0;
  wire [7:0] l2_rsp_valid;
  logic [7:0] l2_rsp_ready = '0;
  wire [255:0] l2_rsp_header;
  wire [2047:0] l2_rsp_data;
  wire l2_up;
  wire [3:0] link_tx_valid;
  wire [511:0] link_tx_flit;
  logic [3:0] link_tx_credit = '0;
  logic [3:0] link_rx_valid = '0;
  logic [511:0] link_rx_flit = '0;
  wire [3:0] link_rx_credit;
  wire link_up;
  logic xq_in_valid = 1'b0;
  logic [511:0] xq_in_data = '0;
  wire xq_out_valid;
  wire [511:0] xq_out_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [8:0] scan_out;

  frg_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(9'h0),
    .scan_out(scan_out),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_header(l2_req_header),
    .l2_req_data(l2_req_data),
    .l2_req_mask(l2_req_mask),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_ready(l2_rsp_ready),
    .l2_rsp_header(l2_rsp_header),
    .l2_rsp_data(l2_rsp_data),
    .l2_up(l2_up),
    .link_tx_valid(link_tx_valid),
    .link_tx_flit(link_tx_flit),
    .link_tx_credit(link_tx_credit),
    .link_rx_valid(link_rx_valid),
    .link_rx_flit(link_rx_flit),
    .link_rx_credit(link_rx_credit),
    .link_up(link_up),
    .xq_in_valid(xq_in_valid),
    .xq_in_data(xq_in_data),
    .xq_out_valid(xq_out_valid),
    .xq_out_data(xq_out_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // Models
  frg_ref_model model;
  frg_fabric fabric;
  frg_l2_driver driver[SLICES];
  frg_random random;

  // Response port policy
  int ready_percent[SLICES];
  bit ready_forced_low[SLICES];
  bit response_waiting[SLICES];
  bit [31:0] held_header[SLICES];
  bit [255:0] held_data[SLICES];
  bit core_up = 0;
  int outstanding_at_reset = 0;

  // APB state
  int preset_low_edges = 0;
  bit enable_uncertain = 0;
  bit [3:0] enable_alternative = 4'hF;
  int apb_accesses = 0;
  int apb_errors_seen = 0;

  // Pass-through stimulus and history
  int xq_mode = 0;
  int xq_percent = 50;
  bit xq_history_valid[2];
  bit xq_have_beat = 0;
  bit [511:0] xq_last_beat = '0;
  longint xq_beat_cycle[$];
  bit [511:0] xq_beat_data[$];
  int xq_beats = 0;
  int xq_latency_min = 1000;
  int xq_latency_max = -1;
  int xq_single_beats = 0;

  // Clocks
  task automatic run_clk();
    int total = int'(period_ns * 1000.0 + 0.5);
    int high = total / 2;
    int low = total - high;
    forever begin
      #(real'(low) / 1000.0);
      clk = 1'b1;
      #(real'(high) / 1000.0);
      clk = 1'b0;
    end
  endtask

  task automatic run_pclk(real offset);
    #(offset);
    forever begin
      pclk = 1'b1;
      #(pclk_period_ns / 2.0);
      pclk = 1'b0;
      #(pclk_period_ns / 2.0);
    end
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n)
      rise_count = rise_count + 1;
    else
      fall_count = fall_count + 1;
  end

  always @(negedge rst_n) begin
    fall_count = 0;
    rst_fall_time = $realtime;
  end

  always @(posedge rst_n)
    rise_count = 0;

  // Reset and link state rules
  task automatic check_core_state();
    bit down_outputs_low;
    if (!rst_n && fall_count >= DOWN_CYCLES)
      core_judged = 1;
    if (!core_judged)
      return;
    if ($isunknown({l2_up, link_up}))
      fail($sformatf("l2_up %b or link_up %b unknown", l2_up, link_up));
    if (l2_up !== link_up)
      fail($sformatf("link_up %b differs from l2_up %b", link_up, l2_up));
    if (!rst_n && fall_count >= DOWN_CYCLES && l2_up !== 1'b0)
      fail($sformatf("l2_up still high %0d cycles after rst_n fell", fall_count));
    if (rst_n && rise_count < 8 && l2_up !== 1'b0)
      fail($sformatf("l2_up high %0d cycles after rst_n rose, earlier than 8", rise_count));
    if (rst_n && rise_count > 16 && l2_up !== 1'b1)
      fail($sformatf("l2_up still low %0d cycles after rst_n rose", rise_count));
    if (l2_up === 1'b1 && !core_up && rst_n && (rise_count < 8 || rise_count > 16))
      fail($sformatf("l2_up rose %0d cycles after rst_n, outside 8 to 16", rise_count));
    // The synchronizer, the release delay and the reset tree give exactly 11, or 12 when the
    // synchronizer misses the first edge. The count reads one low when rst_n rises together with
    // a clock edge, because the edge is then counted before the rise.
    else if (l2_up === 1'b1 && !core_up && rst_n && (rise_count < 10 || rise_count > 12))
      fail($sformatf("l2_up rose %0d cycles after rst_n, expected 11 or 12", rise_count));

    down_outputs_low = l2_req_ready === 8'h0 && l2_rsp_valid === 8'h0 && link_tx_valid === 4'h0 &&
                       link_rx_credit === 4'h0;
    if (l2_up !== 1'b1 && !down_outputs_low)
      fail($sformatf("with l2_up low: l2_req_ready %b l2_rsp_valid %b link_tx_valid %b link_rx_credit %b",
                     l2_req_ready, l2_rsp_valid, link_tx_valid, link_rx_credit));
    if (l2_up === 1'b1 && $isunknown({l2_req_ready, l2_rsp_valid, link_tx_valid, link_rx_credit}))
      fail($sformatf("control output unknown: l2_req_ready %b l2_rsp_valid %b link_tx_valid %b link_rx_credit %b",
                     l2_req_ready, l2_rsp_valid, link_tx_valid, link_rx_credit));

    if (core_up && l2_up !== 1'b1) begin
      outstanding_at_reset += model.open_total();
      model.core_reset();
      enable_uncertain = 0;
      fabric.link_down();
      for (int s = 0; s < SLICES; s++)
        response_waiting[s] = 0;
    end
    if (!core_up && l2_up === 1'b1) begin
      fabric.link_rise();
      link_rise_time = $realtime;
    end
    core_up = l2_up === 1'b1;
  endtask

  // Pass-through: every beat two cycles later, and the last beat held
  task automatic step_pass_through();
    bit valid;
    bit [511:0] data;
    int age;
    if (cycle >= 3) begin
      if ($isunknown(xq_out_valid))
        fail("xq_out_valid unknown");
      else if (xq_out_valid !== xq_history_valid[1])
        fail($sformatf("xq_out_valid %b, but xq_in_valid was %b two cycles before", xq_out_valid,
                       xq_history_valid[1]));
      if (xq_out_valid === 1'b1) begin
        if (xq_beat_cycle.size() == 0) begin
          fail("xq_out_valid high with no beat sent");
        end else begin
          age = int'(cycle - xq_beat_cycle.pop_front());
          data = xq_beat_data.pop_front();
          if (age < xq_latency_min)
            xq_latency_min = age;
          if (age > xq_latency_max)
            xq_latency_max = age;
          if (xq_out_data !== data)
            fail($sformatf("xq_out_data %h, expected beat %h from %0d cycles before", xq_out_data, data, age));
          xq_last_beat = data;
          xq_have_beat = 1;
        end
      end else if (xq_have_beat && xq_out_data !== xq_last_beat) begin
        fail("xq_out_data changed while xq_out_valid is low");
      end
      if (xq_beat_cycle.size() > 0 && cycle - xq_beat_cycle[0] > 4) begin
        fail($sformatf("pass-through beat from cycle %0d lost", xq_beat_cycle[0]));
        void'(xq_beat_cycle.pop_front());
        void'(xq_beat_data.pop_front());
      end
    end

    case (xq_mode)
      0: valid = 0;
      1: valid = 1;
      2: valid = random.percent(xq_percent);
      default: valid = (cycle % 7) == 0;
    endcase
    if (valid && xq_mode == 3)
      xq_single_beats++;
    data = {random.word128(), random.word128(), random.word128(), random.word128()};
    xq_in_valid = valid;
    if (valid) begin
      xq_in_data = data;
      xq_beat_cycle.push_back(cycle);
      xq_beat_data.push_back(data);
      xq_beats++;
    end else begin
      xq_in_data = {random.word128(), random.word128(), random.word128(), random.word128()};
    end
    xq_history_valid[1] = xq_history_valid[0];
    xq_history_valid[0] = valid;
  endtask

  // L2 response ports
  task automatic step_responses();
    bit [7:0] ready = '0;
    for (int s = 0; s < SLICES; s++) begin
      bit valid = l2_rsp_valid[s] === 1'b1;
      bit [31:0] header = l2_rsp_header[32 * s +: 32];
      bit [255:0] data = l2_rsp_data[256 * s +: 256];
      ready[s] = !ready_forced_low[s] && random.percent(ready_percent[s]);
      if (!ready[s])
        model.ready_low(s);
      if (!core_up)
        continue;
      if (response_waiting[s]) begin
        if (!valid)
          fail($sformatf("slice %0d withdrew response %h before it was taken", s, held_header[s]));
        else if (header !== held_header[s] || data !== held_data[s])
          fail($sformatf("slice %0d changed response %h to %h before it was taken", s, held_header[s], header));
      end
      if (valid && $isunknown({l2_rsp_header[32 * s +: 32], l2_rsp_data[256 * s +: 256]}))
        fail($sformatf("slice %0d response header or data unknown: %h", s, l2_rsp_header[32 * s +: 32]));
      if (valid && ready[s])
        void'(model.response(s, header, data));
      response_waiting[s] = valid && !ready[s];
      held_header[s] = header;
      held_data[s] = data;
    end
    l2_rsp_ready = ready;
  endtask

  // L2 request ports
  task automatic step_requests();
    for (int s = 0; s < SLICES; s++) begin
      frg_l2_driver port = driver[s];
      port.prepare(model.slices[s].open_count);
      l2_req_valid[s] = port.valid;
      l2_req_header[64 * s +: 64] = port.valid ? port.header : random.next();
      l2_req_data[128 * s +: 128] = port.valid ? port.data : random.word128();
      l2_req_mask[16 * s +: 16] = port.valid ? port.mask : 16'(random.next());
      if (port.valid && l2_req_ready[s] === 1'b1 && core_judged) begin
        void'(model.accept(s, port.header, port.data, port.mask));
        port.taken();
      end
    end
  endtask

  // Links, both directions
  task automatic step_links();
    bit [3:0] valid;
    bit [511:0] flits;
    if (core_up) begin
      for (int l = 0; l < LINKS; l++)
        if (link_tx_valid[l] === 1'b1) begin
          if ($isunknown(link_tx_flit[128 * l +: 128]))
            fail($sformatf("link %0d flit unknown: %h", l, link_tx_flit[128 * l +: 128]));
          fabric.receive(l, link_tx_flit[128 * l +: 128]);
        end
    end
    fabric.send(valid, flits);
    if (core_up)
      fabric.credit_in($isunknown(link_rx_credit) ? 4'h0 : link_rx_credit);
    link_rx_valid = valid;
    link_rx_flit = valid == 4'h0 ? {random.word128(), random.word128(), random.word128(), random.word128()} : flits;
    for (int l = 0; l < LINKS; l++)
      if (!valid[l])
        link_rx_flit[128 * l +: 128] = random.word128();
    link_tx_credit = fabric.credit_out();
  endtask

  // One step a cycle, at the falling edge: outputs of this cycle are settled, inputs are set for the next edge
  always @(negedge clk) begin
    model.start_cycle(cycle);
    check_core_state();
    step_pass_through();
    step_links();
    step_responses();
    step_requests();
    model.end_cycle();
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  // APB master, driven at the falling edge of pclk and sampled 1 ns before the rising edge

  always @(posedge pclk)
    if (!presetn)
      preset_low_edges = preset_low_edges + 1;

  always @(negedge presetn) begin
    preset_low_edges = 0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end

  always @(negedge pclk)
    if (!presetn && preset_low_edges >= 1 && apb_pready !== 1'b0)
      fail($sformatf("apb_pready %b while presetn is low", apb_pready));

  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error, output bit aborted);
    int waits = 0;
    rdata = '0;
    error = 0;
    aborted = 0;
    @(negedge pclk);
    while (!presetn)
      @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    if (!presetn) begin
      aborted = 1;
      return;
    end
    apb_penable = 1'b1;
    forever begin
      #(pclk_period_ns / 2.0 - 1.0);
      if (!presetn) begin
        aborted = 1;
        return;
      end
      if (apb_pready === 1'b1) begin
        if ($isunknown(apb_pslverr))
          fail($sformatf("apb_pslverr unknown at the end of an access to %h", address));
        error = apb_pslverr === 1'b1;
        rdata = apb_prdata;
        if (!write && !error && $isunknown(apb_prdata))
          fail($sformatf("APB read of %h returned unknown bits %h", address, apb_prdata));
        break;
      end
      if ($isunknown(apb_pready))
        fail($sformatf("apb_pready unknown during an access to %h", address));
      waits++;
      if (waits > 40) begin
        fail($sformatf("APB access to %h not answered after %0d pclk cycles", address, waits));
        break;
      end
      @(negedge pclk);
      if (!presetn) begin
        aborted = 1;
        return;
      end
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_accesses++;
  endtask

  // Register access with the error window of a core reset and the expected values
  task automatic reg_access(input bit write, input bit [11:0] address, input bit [31:0] wdata, input bit quiet,
                            output bit [31:0] rdata, output bit done);
    realtime start_time;
    realtime end_time;
    longint start_cycle;
    bit error;
    bit aborted;
    bit must_error;
    bit must_succeed;
    bit [3:0] enable_before = model.link_enable;

    start_time = $realtime;
    start_cycle = cycle;
    if (write && address == REG_LINK_ENABLE)
      model.enable_write_started(wdata[3:0]);
    apb_transfer(write, address, wdata, rdata, error, aborted);
    end_time = $realtime;
    done = 0;
    if (aborted) begin
      if (write && address == REG_LINK_ENABLE) begin
        enable_uncertain = 1;
        enable_alternative = wdata[3:0];
      end
      return;
    end

    must_error = rst_fall_time < start_time && !(link_rise_time > rst_fall_time && link_rise_time <= end_time);
    must_succeed = link_rise_time > rst_fall_time && start_time > link_rise_time + 5.0 * pclk_period_ns;
    if (error)
      apb_errors_seen++;
    if (error && must_succeed)
      fail($sformatf("APB %s of %h ended with apb_pslverr while the core is up", write ? "write" : "read", address));
    if (!error && must_error)
      fail($sformatf("APB %s of %h during a core reset ended without apb_pslverr", write ? "write" : "read", address));
    if (error)
      return;
    done = 1;

    if (write) begin
      if (address == REG_LINK_ENABLE) begin
        if (enable_before != wdata[3:0])
          note($sformatf("LINK_ENABLE %h -> %h", enable_before, wdata[3:0]));
        model.enable_known(wdata[3:0]);
        enable_uncertain = 0;
      end
      return;
    end

    case (address)
      REG_ID:
        if (rdata !== ID_VALUE)
          fail($sformatf("ID reads %h, expected %h", rdata, ID_VALUE));
      REG_LINK_ENABLE: begin
        if (rdata[3:0] !== model.link_enable && !(enable_uncertain && rdata[3:0] === enable_alternative))
          fail($sformatf("LINK_ENABLE reads %h, expected %h%s", rdata, model.link_enable,
                         enable_uncertain ? $sformatf(" or %h", enable_alternative) : ""));
        model.enable_known(rdata[3:0]);
        enable_uncertain = 0;
      end
      REG_LINK_STATUS: begin
        if (rdata[4] !== 1'b1)
          fail($sformatf("LINK_STATUS reads %h with link_up high", rdata));
        if (quiet && rdata[4:0] !== 5'h1F)
          fail($sformatf("LINK_STATUS reads %h with nothing queued, expected 1f", rdata));
        model.status_read(rdata[4:0], start_cycle);
      end
      default:
        if (address >= REG_DROP_COUNT && address < REG_DROP_COUNT + 4 * SLICES && address[1:0] == 0) begin
          int s = (address - REG_DROP_COUNT) / 4;
          int expected = model.slices[s].drop_count > 16'hFFFF ? 16'hFFFF : model.slices[s].drop_count;
          if (quiet ? rdata[15:0] !== 16'(expected) : rdata[15:0] > 16'(expected))
            fail($sformatf("DROP_COUNT[%0d] reads %0d, expected %s%0d", s, rdata[15:0], quiet ? "" : "at most ",
                           expected));
        end else if (address >= REG_TX_CREDIT && address < REG_TX_CREDIT + 4 * LINKS && address[1:0] == 0) begin
          int l = (address - REG_TX_CREDIT) / 4;
          if (quiet && fabric.credits_settled() ? rdata[5:0] !== 6'(fabric.tx_block_credits[l])
                                                : rdata[5:0] > 6'(TX_CREDIT_LIMIT))
            fail($sformatf("TX_CREDIT[%0d] reads %0d, the fabric counts %0d", l, rdata[5:0],
                           fabric.tx_block_credits[l]));
        end else if (rdata !== 32'h0) begin
          fail($sformatf("unlisted address %h reads %h, expected 0", address, rdata));
        end
    endcase
  endtask

  task automatic reg_read(input bit [11:0] address, input bit quiet);
    bit [31:0] value;
    bit done;
    reg_access(0, address, 32'h0, quiet, value, done);
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] value);
    bit [31:0] unused;
    bit done;
    reg_access(1, address, value, 0, unused, done);
  endtask

  task automatic read_value(input bit [11:0] address, output bit [31:0] value, output bit done);
    reg_access(0, address, 32'h0, 0, value, done);
  endtask

  // Test helpers
  frg_completion gathered[$];

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_core_up();
    int waited = 0;
    while (!core_up && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (!core_up)
      fail("link_up did not rise after the core reset");
  endtask

  function automatic void profile(int s, int offer, int load, int store, int atomic, int domains, int strict,
                                  int flip, int odd, int max_open);
    driver[s].enabled = 1;
    driver[s].offer_percent = offer;
    driver[s].load_percent = load;
    driver[s].store_percent = store;
    driver[s].atomic_percent = atomic;
    driver[s].domain_count = domains;
    driver[s].strict_percent = strict;
    driver[s].flip_percent = flip;
    driver[s].odd_size_percent = odd;
    driver[s].max_open = max_open;
  endfunction

  function automatic void profile_all(int offer, int load, int store, int atomic, int domains, int strict,
                                      int flip, int odd, int max_open);
    for (int s = 0; s < SLICES; s++)
      profile(s, offer, load, store, atomic, domains, strict, flip, odd, max_open);
  endfunction

  function automatic void traffic_off();
    for (int s = 0; s < SLICES; s++)
      driver[s].enabled = 0;
  endfunction

  function automatic bit ports_idle();
    for (int s = 0; s < SLICES; s++)
      if (driver[s].valid || driver[s].script_header.size() > 0)
        return 0;
    return 1;
  endfunction

  // Stop new requests and wait until every accepted one has its response
  task automatic drain(int limit);
    int waited = 0;
    traffic_off();
    fabric.hold = 0;
    for (int s = 0; s < SLICES; s++)
      ready_forced_low[s] = 0;
    while (waited < limit && !(ports_idle() && model.open_total() == 0 && fabric.idle())) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%0d requests still without a response %0d cycles after traffic stopped (%0d never sent)",
                     model.open_total(), limit, model.unsent_total()));
      model.report_open(12);
    end
    waited = 0;
    while (!fabric.credits_settled() && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(8);
  endtask

  // Requests pushed to one slice come back as held completions, in acceptance order
  function automatic bit wanted(frg_completion item, int s, int count, int domain_base);
    return item.slice == s && item.kind == KIND_REAL && item.request.domain >= domain_base &&
           item.request.domain < domain_base + count;
  endfunction

  task automatic gather(int s, int count, int domain_base);
    int waited = 0;
    int found = 0;
    gathered.delete();
    while (waited < 3000) begin
      found = 0;
      foreach (fabric.pool[i])
        if (wanted(fabric.pool[i], s, count, domain_base))
          found++;
      if (found >= count)
        break;
      @(posedge clk);
      waited++;
    end
    // A case cannot run without its requests, and the later cases would index missing ones
    if (found < count) begin
      fail($sformatf("only %0d of %0d requests of slice %0d reached the fabric", found, count, s));
      finish_run();
    end
    for (int i = 0; i < fabric.pool.size(); i++)
      if (wanted(fabric.pool[i], s, count, domain_base) && gathered.size() < count) begin
        gathered.push_back(fabric.pool[i]);
        fabric.pool.delete(i);
        i--;
      end
  endtask

  task automatic wait_responded(int limit);
    int waited = 0;
    bit all;
    do begin
      @(posedge clk);
      waited++;
      all = 1;
      foreach (gathered[i])
        if (!gathered[i].request.responded)
          all = 0;
    end while (!all && waited < limit);
    if (!all)
      fail($sformatf("directed completions without a response after %0d cycles", limit));
  endtask

  function automatic frg_request open_request(int s, int domain, int index);
    if (!model.slices[s].domains.exists(domain) || model.slices[s].domains[domain].open.size() <= index)
      return null;
    return model.slices[s].domains[domain].open[index];
  endfunction

  task automatic push_request(int s, int domain, bit strict, int opcode, int size);
    driver[s].push(driver[s].random_header(domain, strict, opcode, size), random.word128(), 16'(random.next()));
  endtask

  // Asynchronous assertion at a point inside the cycle, held for the given number of periods
  task automatic core_reset_pulse(int cycles_low, real offset);
    @(posedge clk);
    #(offset);
    rst_n = 1'b0;
    #(real'(cycles_low) * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic preset_pulse(int cycles_low, real offset);
    #(offset);
    presetn = 1'b0;
    #(real'(cycles_low) * pclk_period_ns);
    presetn = 1'b1;
  endtask

  task automatic disable_links(bit [3:0] value);
    bit [31:0] status;
    bit done;
    bit idle = 0;
    reg_write(REG_LINK_ENABLE, {28'h0, value});
    for (int poll = 0; poll < 40 && !idle; poll++) begin
      read_value(REG_LINK_STATUS, status, done);
      idle = done && (status[3:0] & ~value) == ~value;
    end
    if (!idle)
      fail($sformatf("LINK_STATUS never showed the disabled links of %b idle", value));
  endtask

  task automatic final_registers(bit every_slice);
    reg_read(REG_LINK_STATUS, 1);
    reg_read(REG_LINK_ENABLE, 1);
    reg_read(REG_TX_CREDIT + 12'(4 * random.below(LINKS)), 1);
    if (every_slice) begin
      for (int s = 0; s < SLICES; s++)
        reg_read(REG_DROP_COUNT + 12'(4 * s), 1);
      for (int l = 0; l < LINKS; l++)
        reg_read(REG_TX_CREDIT + 12'(4 * l), 1);
    end else begin
      reg_read(REG_DROP_COUNT + 12'(4 * random.below(SLICES)), 1);
    end
  endtask

  task automatic finish_run();
    $display("summary: test %s seed %0d, %0d cycles, %0d requests accepted, %0d answered, %0d ended by a core reset",
             test_name, seed, cycle, model.accepted_total, model.responded_total, outstanding_at_reset);
    $display("summary: %0d completions dropped, %0d duplicates and %0d strays sent, %0d pass-through beats, %0d APB accesses, %0d with apb_pslverr",
             model.dropped_total, fabric.duplicates_sent, fabric.strays_sent, xq_beats, apb_accesses, apb_errors_seen);
    if (model.latency_count > 0) begin
      string line = "";
      foreach (model.latency_histogram[i])
        if (model.latency_histogram[i] > 0)
          line = {line, $sformatf(" %0d:%0d", i, model.latency_histogram[i])};
      $display("summary: %0d next-in-domain completions inside the envelope, latency mean %0.2f max %0d; %0d outside, max %0d",
               model.latency_count, real'(model.latency_sum) / real'(model.latency_count), model.latency_max,
               model.outside_count, model.outside_max);
      $display("summary: latency in cycles, and completions:%s", line);
      if (model.backlog_count > 0)
        $display("summary: %0d completions behind a reorder-buffer backlog on their link, latency max %0d",
                 model.backlog_count, model.backlog_latency_max);
    end
    if (model.paused_count > 0)
      $display("summary: %0d completions queued behind one whose data flits came with a gap, left out of the bound, latency max %0d",
               model.paused_count, model.paused_max);
    for (int l = 0; l < LINKS; l++)
      $display("summary: link %0d carried %0d flits out and %0d in", l, fabric.tx_flits[l], fabric.rx_flits[l]);
    if (model.latency_count > 0)
      $display("FIGURE completion_latency_max %0d", model.latency_max);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed", errors);
    $finish;
  endtask

  // Sustained traffic over both link directions, the run that gives the figures and the activity for power
  task automatic test_workload();
    profile_all(100, 36, 58, 3, 24, 25, 0, 5, 100000);
    for (int s = 0; s < SLICES; s++)
      driver[s].big_load_percent = 90;
    fabric.latency_min = 10;
    fabric.latency_max = 20;
    fabric.order = ORDER_OLDEST;
    xq_mode = 2;
    fabric.hold = 1;
    wait_cycles(150);
    fabric.hold = 0;
    wait_cycles(150);
    $display("FIGURE workload_window_start_ns %0d", longint'($realtime));
    fabric.open_window();
    wait_cycles(2000);
    fabric.close_window();
    $display("FIGURE workload_window_end_ns %0d", longint'($realtime));
    drain(3000);

    // The bank-conflict patterns, outside the rate window
    reorder_cases(0, 0);
    envelope_cases();
    final_registers(0);
    $display("FIGURE link_tx_rate %0.4f", fabric.lowest_rate(0));
    $display("FIGURE link_rx_rate %0.4f", fabric.lowest_rate(1));
    for (int l = 0; l < LINKS; l++)
      $display("link %0d: %0d flits out, %0d flits in over %0d cycles", l, fabric.tx_window[l], fabric.rx_window[l],
               fabric.window_cycles);
    if (model.latency_count == 0)
      fail("no completion was measured for the completion bound");
    $display("FIGURE completion_latency_max_head %0d", model.head_latency_max);
    $display("FIGURE completion_latency_max_backlog %0d", model.backlog_latency_max);
    $display("FIGURE completion_latency_max_head_backlog %0d", model.head_backlog_max);
    $display("FIGURE pass_latency_min %0d", xq_latency_min);
    $display("FIGURE pass_latency_max %0d", xq_latency_max);
  endtask

  // Reorder-buffer cases. Each starts on an idle slice, so its tags are taken lowest first from 0, and
  // ends with a drain. The completions that the case names for the bound must all be measured.
  localparam int REORDER_DOMAIN = 960;

  frg_completion case_items[$];

  task automatic reorder_push(int s, int domain, int count);
    for (int k = 0; k < count; k++)
      push_request(s, REORDER_DOMAIN + domain, 0, OP_LOAD, 5);
  endtask

  // Held completions of the case, in acceptance order, each at the tag the allocator must have given it
  task automatic reorder_gather(int s, int count);
    int waited = 0;
    int found = 0;
    case_items.delete();
    while (waited < 3000) begin
      found = 0;
      foreach (fabric.pool[i])
        if (fabric.pool[i].slice == s && fabric.pool[i].kind == KIND_REAL &&
            fabric.pool[i].request.domain >= REORDER_DOMAIN)
          found++;
      if (found >= count)
        break;
      @(posedge clk);
      waited++;
    end
    // A case cannot run without its requests, and the later cases would index missing ones
    if (found < count) begin
      fail($sformatf("only %0d of %0d requests of slice %0d reached the fabric", found, count, s));
      finish_run();
    end
    for (int i = 0; i < fabric.pool.size(); i++)
      if (fabric.pool[i].slice == s && fabric.pool[i].kind == KIND_REAL &&
          fabric.pool[i].request.domain >= REORDER_DOMAIN) begin
        case_items.push_back(fabric.pool[i]);
        fabric.pool.delete(i);
        i--;
      end
    case_items.sort(item) with (item.request.serial);
    foreach (case_items[k])
      if (case_items[k].tag != k) begin
        fail($sformatf("%s took tag %0d on an idle slice, expected %0d (lowest free)",
                       case_items[k].request.describe(), case_items[k].tag, k));
        break;
      end
  endtask

  task automatic reorder_wait(int limit);
    int waited = 0;
    bit all;
    do begin
      @(posedge clk);
      waited++;
      all = 1;
      foreach (case_items[i])
        if (!case_items[i].request.responded)
          all = 0;
    end while (!all && waited < limit);
    if (!all)
      fail($sformatf("reorder case: completions without a response after %0d cycles", limit));
  endtask

  // Four groups of four parked completions on all links, three cycles apart, and behind them on each
  // link a completion of another domain that is next in it
  task automatic park_groups(int parked[$], int probes[$], longint start);
    longint behind = start + 3 * ((parked.size() + LINKS - 1) / LINKS);
    foreach (parked[k])
      fabric.schedule(case_items[parked[k]], k % LINKS, start + 3 * (k / LINKS));
    foreach (probes[k])
      fabric.schedule(case_items[probes[k]], k % LINKS, k < LINKS ? behind : behind + k - 1);
  endtask

  // Finish a case: its slow head, then every completion left, then the figures
  task automatic reorder_finish(int s, string name, int head, int expected, frg_request picked[$]);
    while (!fabric.scripts_empty())
      @(posedge clk);
    wait_cycles(16);
    if (!case_items[head].started)
      fabric.schedule(case_items[head], 0, now + 2);
    foreach (case_items[k])
      if (!case_items[k].started && k != head)
        fabric.schedule(case_items[k], k % LINKS, now + 4 + k);
    reorder_wait(2000);
    foreach (picked[k])
      model.count_picked(picked[k]);
    if (model.case_count < expected)
      fail($sformatf("reorder case %s: %0d completions counted for the bound, expected at least %0d",
                     name, model.case_count, expected));
    if (name != "")
      $display("FIGURE reorder_%s_latency_max %0d", name, model.case_max);
    begin
      string line = "";
      foreach (case_items[k])
        if (case_items[k].request.measured)
          line = {line, $sformatf(" %0d:%0d", case_items[k].tag, case_items[k].request.latency)};
      note($sformatf("reorder case %s on slice %0d, tag:latency of the measured ones:%s", name, s, line));
    end
    fabric.hold = 0;
    drain(3000);
  endtask

  // A lone out-of-order 32-byte read, released after its predecessor
  task automatic reorder_lone(int s);
    frg_request picked[$];
    int release_cycles;
    model.start_case();
    fabric.hold = 1;
    reorder_push(s, 0, 2);
    reorder_gather(s, 2);
    fabric.schedule(case_items[1], 2, now + 2);
    wait_cycles(12);
    fabric.schedule(case_items[0], 1, now + 2);
    reorder_wait(200);
    release_cycles = int'(case_items[1].request.response_cycle - case_items[0].request.arrival_cycle);
    $display("FIGURE reorder_lone_release %0d", release_cycles);
    reorder_finish(s, "lone", 0, 1, picked);
  endtask

  // A chain candidate whose data flits are written after its grant. Domain A's second read A1 parks
  // after its header, its peer stalling, and its head A0 arrives behind it, so A1 becomes the
  // candidate at A0's grant and takes its slot before its flits. On the otherwise empty buffer they go
  // into pairs 0 and 1, and the slot must fill in both from the write registers.
  localparam int LATE_FLITS_AT = 16;

  task automatic reorder_late_flits(int s);
    frg_request picked[$];
    longint start;
    model.start_case();
    fabric.hold = 1;
    reorder_push(s, 0, 2);
    reorder_gather(s, 2);
    start = now + 2;
    fabric.schedule(case_items[1], 1, start);
    case_items[1].data_cycle = start + LATE_FLITS_AT;
    fabric.schedule(case_items[0], 0, start + 4);
    reorder_wait(200);
    reorder_finish(s, "", 0, 0, picked);
    reorder_late_pair0(s);
  endtask

  // The same with A1's second flit in pair 0. B1, a 32-byte read, parks in pairs 0 and 1 and B2, a
  // 16-byte read, in pair 2, behind their domain's head B0, which comes only after A1's flits. Pair 3
  // then has the most free slots and takes A1's first flit, and its second goes to pair 0, the lowest
  // of the three pairs left.
  task automatic reorder_late_pair0(int s);
    frg_request picked[$];
    longint start;
    model.start_case();
    fabric.hold = 1;
    reorder_push(s, 0, 2);
    reorder_push(s, 1, 2);
    push_request(s, REORDER_DOMAIN + 1, 0, OP_LOAD, 4);
    reorder_gather(s, 5);

    start = now + 2;
    fabric.schedule(case_items[1], 1, start);
    case_items[1].data_cycle = start + LATE_FLITS_AT;
    fabric.schedule(case_items[3], 2, start);
    fabric.schedule(case_items[4], 3, start + 4);
    fabric.schedule(case_items[0], 0, start + 4);
    fabric.schedule(case_items[2], 2, start + 4 + LATE_FLITS_AT);
    reorder_wait(200);
    reorder_finish(s, "", 0, 0, picked);
  endtask

  // Every tag in use, 254 completions parked one at a time behind a slow head, and another domain's
  // completion behind the last of them
  task automatic reorder_full(int s, bit groups);
    frg_request picked[$];
    longint start;
    model.start_case();
    fabric.hold = 1;
    reorder_push(s, 0, TAGS - 1);
    reorder_push(s, 1, 1);
    reorder_gather(s, TAGS);
    start = now + 4;
    for (int k = 1; k < TAGS - 1; k++)
      fabric.schedule(case_items[k], k % LINKS, start + 3 * k);
    fabric.schedule(case_items[TAGS - 1], (TAGS - 2) % LINKS, start + 3 * (TAGS - 2));
    reorder_finish(s, "full", 0, 1, picked);

    // Every tag in use again, and tags 241 to 248 of a second domain park four at once on all links,
    // in the checked run only.
    // Four flits a cycle take all four pairs, so the lane that leads the write order in a second-flit
    // cycle puts that flit in pair 0. The links turn by one each pass, so each of these tags is on
    // the leading lane in some pass.
    for (int pass = 0; pass < (groups ? LINKS : 0); pass++) begin
      model.start_case();
      fabric.hold = 1;
      reorder_push(s, 0, TAGS - 16);
      reorder_push(s, 1, 16);
      reorder_gather(s, TAGS);
      start = now + 4;
      for (int k = 0; k < 8; k++)
        fabric.schedule(case_items[TAGS - 15 + k], (k + pass) % LINKS, start + 3 * (k / LINKS));
      reorder_finish(s, "", TAGS - 16, 0, picked);
    end
  endtask

  // Requests alternate between domain A and four others, so A holds every even tag. A's head is slow
  // and its later reads return first on all links, with each other domain's first completion behind
  // them and the rest of those domains one a cycle after.
  task automatic reorder_parity(int s);
    frg_request picked[$];
    int parked[$];
    int probes[$];
    model.start_case();
    fabric.hold = 1;
    for (int k = 0; k < 17; k++) begin
      reorder_push(s, 0, 1);
      reorder_push(s, 1 + k % 4, 1);
    end
    reorder_gather(s, 34);
    for (int k = 1; k < 17; k++)
      parked.push_back(2 * k);
    for (int k = 0; k < 16; k++)
      probes.push_back(2 * k + 1);
    park_groups(parked, probes, now + 4);
    reorder_finish(s, "parity", 0, 16, picked);
  endtask

  // Row siblings 2r and 2r + 1 of domain A return together, two rows a cycle
  task automatic reorder_siblings(int s);
    frg_request picked[$];
    int parked[$];
    int probes[$];
    model.start_case();
    fabric.hold = 1;
    reorder_push(s, 0, 1);
    reorder_push(s, 1, 1);
    reorder_push(s, 0, 16);
    for (int k = 0; k < 15; k++)
      reorder_push(s, 1 + (k + 1) % 4, 1);
    reorder_gather(s, 33);
    for (int k = 2; k < 18; k++)
      parked.push_back(k);
    probes.push_back(1);
    for (int k = 18; k < 33; k++)
      probes.push_back(k);
    park_groups(parked, probes, now + 4);
    reorder_finish(s, "siblings", 0, 16, picked);
  endtask

  // One tag of each row parks first, one at a time, then the siblings return on all links
  task automatic reorder_parking(int s);
    frg_request picked[$];
    int parked[$];
    int probes[$];
    longint start;
    model.start_case();
    model.case_check = 0;
    fabric.hold = 1;
    reorder_push(s, 0, 1);
    reorder_push(s, 1, 1);
    reorder_push(s, 0, 32);
    for (int k = 0; k < 15; k++)
      reorder_push(s, 1 + (k + 1) % 4, 1);
    reorder_gather(s, 49);
    start = now + 4;
    for (int k = 0; k < 16; k++)
      fabric.schedule(case_items[3 + 2 * k], k % LINKS, start + 3 * k);
    for (int k = 0; k < 16; k++)
      parked.push_back(2 + 2 * k);
    probes.push_back(1);
    for (int k = 34; k < 49; k++)
      probes.push_back(k);
    park_groups(parked, probes, start + 3 * 16 + 8);
    reorder_finish(s, "parking", 0, 16, picked);
    model.case_check = 1;
  endtask

  // Release reads under continuous lane writes: a slow domain's reads fill links 1 to 3 while A's
  // second completion waits for release, and A's third, next in its domain, arrives behind it
  task automatic reorder_reads(int s);
    frg_request picked[$];
    longint start;
    int stream = 0;
    model.start_case();
    fabric.hold = 1;
    reorder_push(s, 0, 3);
    reorder_push(s, 1, 88);
    reorder_gather(s, 91);
    start = now + 4;
    fabric.schedule(case_items[1], 0, start);
    for (int tag = 5; tag < 91; tag += 2) begin
      fabric.schedule(case_items[tag], 1 + stream % 3, start + 4 + 3 * (stream / 3));
      stream++;
    end
    fabric.schedule(case_items[0], 0, start + 10);
    fabric.schedule(case_items[2], 0, start + 14);
    picked.push_back(case_items[2].request);
    reorder_finish(s, "reads", 3, 2, picked);
  endtask

  // All links into one slice at rate one: parked completions, then on each link a completion of another
  // domain, four at once and then one a cycle
  task automatic reorder_edge(int s);
    frg_request picked[$];
    int parked[$];
    int probes[$];
    model.start_case();
    fabric.hold = 1;
    reorder_push(s, 0, 17);
    for (int k = 0; k < 8; k++)
      reorder_push(s, 1 + k, 1);
    reorder_gather(s, 25);
    for (int k = 1; k < 17; k++)
      parked.push_back(k);
    for (int k = 17; k < 25; k++)
      probes.push_back(k);
    park_groups(parked, probes, now + 4);
    reorder_finish(s, "edge", 0, 8, picked);
  endtask

  // Row fill order. One tag of each of 16 * stride rows parks, one at a time, so the balanced choice puts
  // every second one in pairs 0 and 1 and the rest in pairs 2 and 3. The siblings of every stride-th
  // parked tag then return on all links with other domains' completions behind them. With stride 2 each
  // sibling has only pairs 2 and 3 left, the specification's listed miss, so that case is reported only.
  // With stride 3 the siblings alternate between the two halves and the bound holds.
  // The first base tags go to held requests of a domain of their own, which moves the case up the tags.
  localparam int FILLER_DOMAIN = 40;

  task automatic reorder_rows(int s, string name, int base, int stride);
    frg_request picked[$];
    int parked[$];
    int probes[$];
    int rows = 16 * stride;
    int first = base + 2;
    longint start;
    model.start_case();
    model.case_check = stride != 2;
    fabric.hold = 1;
    reorder_push(s, FILLER_DOMAIN, base);
    reorder_push(s, 0, 1);
    reorder_push(s, 1, 1);
    reorder_push(s, 0, 2 * rows);
    for (int k = 0; k < 15; k++)
      reorder_push(s, 1 + (k + 1) % 4, 1);
    reorder_gather(s, first + 2 * rows + 15);
    start = now + 4;
    for (int k = 0; k < rows; k++)
      fabric.schedule(case_items[first + 1 + 2 * k], k % LINKS, start + 3 * k);
    for (int k = 0; k < rows; k += stride)
      parked.push_back(first + 2 * k);
    probes.push_back(base + 1);
    for (int k = first + 2 * rows; k < first + 2 * rows + 15; k++)
      probes.push_back(k);
    park_groups(parked, probes, start + 3 * rows + 8);
    reorder_finish(s, name, base, 16, picked);
    model.case_check = 1;
  endtask

  // Two releases pending together, the first in the empty response register. Domain A's third read
  // Rb waits done in the reorder buffer. Its second read Ra reaches its lane head one cycle before
  // the first, R0, so Ra goes to the reorder buffer, and R0 takes the empty response register. Ra is
  // done after its data flits, once R0 has left, so its release takes the empty register, and Rb,
  // done, becomes the candidate at Ra's grant and takes a queue slot in the next cycle. Four reads of
  // domain C, whose head stays out, reach the lane heads meanwhile, and their first data flits,
  // chosen in Ra's reservation cycle, take every pair, which holds Ra's read for a cycle while Rb's
  // release waits as well. Each must still read its own row.
  localparam int RELEASES_C_AT = 5;

  task automatic reorder_releases(int s);
    frg_request picked[$];
    longint start;
    int c_at = RELEASES_C_AT;
    void'($value$plusargs("releases_c_at=%d", c_at));
    model.start_case();
    fabric.hold = 1;
    reorder_push(s, 0, 3);
    reorder_push(s, 2, 5);
    reorder_gather(s, 8);
    start = now + 4 + 12;
    fabric.schedule(case_items[2], 3, start - 12);
    fabric.schedule(case_items[1], 1, start);
    fabric.schedule(case_items[0], 0, start + 1);
    for (int l = 0; l < LINKS; l++)
      fabric.schedule(case_items[4 + l], l, start + c_at);
    reorder_finish(s, s == 0 ? "releases" : "", 3, 1, picked);
    reorder_register_release(s);
  endtask

  // A domain head's release in the empty response register, held there while its successor's release
  // takes a queue slot. A chain candidate always finds an entry busy, so only a domain head that became
  // done while the queue was empty reaches the register. Domain A's second read A1 waits done in the
  // reorder buffer. Seven one-flit completions of seven domains, each next in its own, arrive four and
  // then four with A's head A0 on link 3, so A0 finds the register and the six slots taken and goes to
  // the reorder buffer. Its peer stalls after the header, and its data flits come once the queue has
  // emptied, so A0 becomes the candidate with every entry free and takes the register. A1, done,
  // becomes the candidate at A0's grant and takes a queue slot in the next cycle. Four reads of domain
  // C, whose head stays out, reach their lane heads one cycle before A0's grant, and their first data
  // flits, chosen in that cycle, take every pair, so A0's read waits a cycle beside A1's release.
  localparam int REGISTER_FILL_AT = 8;
  localparam int REGISTER_DATA_AT = 18;

  task automatic reorder_register_release(int s);
    frg_request picked[$];
    longint start;
    model.start_case();
    fabric.hold = 1;
    reorder_push(s, 0, 2);
    reorder_push(s, 2, 5);
    for (int d = 3; d < 10; d++)
      push_request(s, REORDER_DOMAIN + d, 0, OP_STORE, 3);
    reorder_gather(s, 14);
    start = now + 4;
    fabric.schedule(case_items[1], 0, start);
    for (int k = 0; k < 7; k++)
      fabric.schedule(case_items[7 + k], k % LINKS, start + REGISTER_FILL_AT + k / LINKS);
    fabric.schedule(case_items[0], 3, start + REGISTER_FILL_AT + 1);
    case_items[0].data_cycle = start + REGISTER_DATA_AT;
    for (int l = 0; l < LINKS; l++)
      fabric.schedule(case_items[3 + l], l, start + REGISTER_DATA_AT + 3);
    reorder_finish(s, "", 2, 0, picked);
  endtask

  // B takes a queue slot beside A's completion in the response register, and B's successor C arrives
  // two cycles behind it on another link, when only B's slot names C. All are 32-byte reads, so a C
  // that is not named goes to the reorder buffer and is done only after its data flits. The queue
  // head moves by two each round, B and C, and by three in round 2, where E of a third domain takes a
  // slot behind B, so over six rounds B takes each of the six queue slots.
  localparam int SLOTS_ROUNDS = 6;

  task automatic reorder_slots(int s);
    frg_request picked[$];
    longint start;
    int k = 0;
    model.start_case();
    fabric.hold = 1;
    for (int round = 0; round < SLOTS_ROUNDS; round++) begin
      reorder_push(s, 0, 1);
      reorder_push(s, 1, 2);
      if (round == 2)
        reorder_push(s, 2, 1);
    end
    reorder_gather(s, 3 * SLOTS_ROUNDS + 1);
    start = now + 4;
    for (int round = 0; round < SLOTS_ROUNDS; round++) begin
      fabric.schedule(case_items[k], 0, start + 12 * round);
      fabric.schedule(case_items[k + 1], 1, start + 12 * round);
      fabric.schedule(case_items[k + 2], 2, start + 12 * round + 2);
      k += 3;
      if (round == 2) begin
        fabric.schedule(case_items[k], 3, start + 12 * round);
        k++;
      end
    end
    reorder_finish(s, s == 0 ? "slots" : "", 0, 3 * SLOTS_ROUNDS + 1, picked);
  endtask

  // Late duplicates of every tag. Domain A's 256 reads, tags 0 to 255, complete in order, one every
  // three cycles, so each is next in its domain, and a one-flit duplicate of each follows three cycles
  // after it on another link. That is later than the cycle after its original, which the lane heads
  // compare directly, and it reaches its lane head in the last cycle before the tag is freed, while
  // the tag is still its domain's head. Only the arrived bit can drop it.
  task automatic reorder_late_duplicates(int s);
    frg_request picked[$];
    longint start;
    model.start_case();
    fabric.hold = 1;
    reorder_push(s, 0, TAGS);
    reorder_gather(s, TAGS);
    start = now + 4;
    foreach (case_items[k]) begin
      frg_completion duplicate = fabric.duplicate_of(case_items[k]);
      fabric.fill(duplicate, 1, 4'(k), fabric.salt ^ 64'hD0D0_0000);
      fabric.schedule(case_items[k], k % LINKS, start + 3 * k);
      fabric.schedule(duplicate, (k + 2) % LINKS, start + 3 * k + 3);
    end
    reorder_finish(s, "", 0, 0, picked);
  endtask

  // A domain head released through the lowest-ready pick. Domain A holds tags 0 to 227, its head held
  // back, and eight other domains' heads get tags 228 to 235. With the L2 port held, the heads of tags
  // 229 to 235 fill the response register and the six queue slots, and tag 228's, the last, finds no
  // slot and goes to the reorder buffer. It is done and the head of its domain, and no entry names it,
  // so once the port is free again the candidate takes it from the pick of the lowest done head, which
  // must give tag 228 with tags 229 to 231 of the same group of four no longer waiting.
  task automatic reorder_ready(int s);
    frg_request picked[$];
    longint start;
    model.start_case();
    fabric.hold = 1;
    reorder_push(s, 0, 228);
    for (int d = 1; d <= 8; d++)
      reorder_push(s, d, 1);
    reorder_gather(s, 236);
    foreach (case_items[k])
      if (case_items[k].tag != k)
        fail($sformatf("bench error: reorder case ready on slice %0d: item %0d has tag %0d", s, k, case_items[k].tag));
    ready_forced_low[s] = 1;
    start = now + 4;
    for (int k = 0; k < 7; k++)
      fabric.schedule(case_items[229 + k], k % LINKS, start + k / LINKS);
    fabric.schedule(case_items[228], 3, start + 4);
    wait_cycles(20);
    ready_forced_low[s] = 0;
    reorder_finish(s, "", 0, 0, picked);
  endtask

  // Successor holds over every tag. Domain A's head, at tag 0, waits while A's next completion, at tag
  // t, parks in the reorder buffer. The head's completion then retires and makes t the head of A, and
  // the tracker names t's successor, at tag 255, for the hold at the lane heads. That successor arrives
  // four cycles behind the head on the same link and must leave within the bound. Tag 255 has every
  // bit set, so each step reads one tag's successor term with all its bits high.
  // Four slices sweep a quarter of the tags each, side by side, each on a link of its own, so t runs
  // from 1 to 254 over the four. A low filler domain holds the tags below the first t and a high one
  // those above. Each step completes the oldest high filler, which frees the tag above t, and pushes
  // A's head, a low filler, A's next and A's successor, which take tags 0, t, t + 1 and 255, the
  // lowest free in turn.
  localparam int HOLD_SUCCESSOR = TAGS - 1;
  localparam int HOLD_SWEEPS = 4;

  frg_request hold_picked[$];
  int hold_steps[HOLD_SWEEPS];

  task automatic holds_gather(int s, int count, output frg_completion items[$]);
    int waited = 0;
    int found;
    items.delete();
    do begin
      @(posedge clk);
      waited++;
      found = 0;
      foreach (fabric.pool[i])
        if (fabric.pool[i].slice == s && fabric.pool[i].kind == KIND_REAL &&
            fabric.pool[i].request.domain >= REORDER_DOMAIN)
          found++;
    end while (found < count && waited < 1000);
    if (found < count)
      fail($sformatf("holds: only %0d of %0d requests of slice %0d reached the fabric", found, count, s));
    for (int i = 0; i < fabric.pool.size(); i++)
      if (fabric.pool[i].slice == s && fabric.pool[i].kind == KIND_REAL &&
          fabric.pool[i].request.domain >= REORDER_DOMAIN) begin
        items.push_back(fabric.pool[i]);
        fabric.pool.delete(i);
        i--;
      end
    items.sort(item) with (item.request.serial);
  endtask

  task automatic holds_wait(frg_completion items[$], int limit);
    int waited = 0;
    bit all;
    do begin
      @(posedge clk);
      waited++;
      all = 1;
      foreach (items[i])
        if (!items[i].request.responded)
          all = 0;
    end while (!all && waited < limit);
    if (!all)
      fail($sformatf("holds: completions without a response after %0d cycles", limit));
  endtask

  // One slice's sweep over t = first to last, on one link; domains A, low and high are base to base + 2
  task automatic holds_sweep(int s, int link, int first, int last, int base, int sweep);
    frg_completion low[$];
    frg_completion high[$];
    frg_completion items[$];
    frg_completion head, parked, successor;
    longint start;
    reorder_push(s, base, 1);
    reorder_push(s, base + 1, first - 1);
    reorder_push(s, base, 1);
    reorder_push(s, base + 2, HOLD_SUCCESSOR - 1 - first);
    reorder_push(s, base, 1);
    holds_gather(s, TAGS, items);
    foreach (items[k])
      if (items[k].tag != k) begin
        fail($sformatf("holds: %s took tag %0d on an idle slice, expected %0d (lowest free)",
                       items[k].request.describe(), items[k].tag, k));
        return;
      end
    head = items[0];
    parked = items[first];
    successor = items[HOLD_SUCCESSOR];
    for (int k = 1; k < first; k++)
      low.push_back(items[k]);
    for (int k = first + 1; k < HOLD_SUCCESSOR; k++)
      high.push_back(items[k]);
    for (int t = first; t <= last; t++) begin
      frg_completion step[$];
      if (head.tag != 0 || parked.tag != t || successor.tag != HOLD_SUCCESSOR) begin
        fail($sformatf("holds: step %0d on slice %0d has tags %0d, %0d and %0d, expected 0, %0d and %0d", t, s,
                       head.tag, parked.tag, successor.tag, t, HOLD_SUCCESSOR));
        return;
      end
      start = now + 2;
      step = {head, parked, successor};
      if (t < last) begin
        step.push_back(high[0]);
        fabric.schedule(high.pop_front(), link, start);
        start += 4;
      end
      fabric.schedule(parked, link, start);
      fabric.schedule(head, link, start + 10);
      fabric.schedule(successor, link, start + 14);
      hold_picked.push_back(successor.request);
      holds_wait(step, 300);
      hold_steps[sweep]++;
      if (t == last)
        break;
      reorder_push(s, base, 1);
      reorder_push(s, base + 1, 1);
      reorder_push(s, base, 2);
      holds_gather(s, 4, items);
      head = items[0];
      low.push_back(items[1]);
      parked = items[2];
      successor = items[3];
      if (items[1].tag != t) begin
        fail($sformatf("holds: the low filler after step %0d on slice %0d took tag %0d, expected %0d", t, s,
                       items[1].tag, t));
        return;
      end
    end
    foreach (low[k])
      fabric.schedule(low[k], link, now + 4);
    foreach (high[k])
      fabric.schedule(high[k], link, now + 4);
    holds_wait(low, 3000);
    holds_wait(high, 3000);
  endtask

  task automatic reorder_holds();
    int total = 0;
    model.start_case();
    hold_picked.delete();
    foreach (hold_steps[k])
      hold_steps[k] = 0;
    fabric.hold = 1;
    // The outer fork keeps the wait to the sweeps, away from the clocks that run beside the test
    fork
      begin
        for (int k = 0; k < HOLD_SWEEPS; k++) begin
          automatic int j = k;
          fork
            holds_sweep(4 + j, j, 1 + j * 64, j == HOLD_SWEEPS - 1 ? HOLD_SUCCESSOR - 1 : j * 64 + 64, 3 * j, j);
          join_none
        end
        wait fork;
      end
    join
    foreach (hold_picked[k])
      model.count_picked(hold_picked[k]);
    foreach (hold_steps[k])
      total += hold_steps[k];
    if (total != HOLD_SUCCESSOR - 1)
      fail($sformatf("reorder case holds: %0d steps, expected %0d", total, HOLD_SUCCESSOR - 1));
    if (model.case_count < HOLD_SUCCESSOR - 1)
      fail($sformatf("reorder case holds: %0d completions counted for the bound, expected %0d",
                     model.case_count, HOLD_SUCCESSOR - 1));
    $display("FIGURE reorder_holds_latency_max %0d", model.case_max);
    note($sformatf("reorder case holds on slices 4 to 7: %0d steps, tags 1 to %0d parked in turn", total,
                   HOLD_SUCCESSOR - 1));
    fabric.hold = 0;
    drain(3000);
  endtask

  // Each ordered pair of pairs as the two best of a choice. Domain A's reads park one at a time on one
  // link, so the free counts follow a fixed sequence on any slice. In each step string a lower-case
  // letter is the younger read of a row, the upper-case one the older read of that row, and a dash a
  // one-flit read whose row mate stays out. The older read comes last, so a choice that takes two
  // pairs leaves it no slot, and as the younger cannot release before it, the lane waits for good.
  // The string runs four times, each one cycle later, so every step meets every start of the rotation.
  localparam string ORDER_STEPS = "ab-cdB-eEAfC-DF-";
  localparam int ORDER_PASSES = 4;
  localparam int ORDER_BLOCK = ORDER_PASSES * (3 * ORDER_STEPS.len() + 1);

  // Slots of one half. Slices 1 to 4 take slots 0 and 1 of the first half and slots 2 and 3 of the
  // second, slices 5 to 7 the others, and slice s runs on link s + slot, so each slice meets every
  // link once and no link carries two slices at a time.
  function automatic bit order_active(int s, int half, int slot);
    return ((s >= 5) ^ (half == 1)) == (slot >= 2);
  endfunction

  task automatic order_push(int s, int rows, int fillers);
    reorder_push(s, 0, 2);
    for (int pass = 0; pass < 2 * ORDER_PASSES; pass++) begin
      reorder_push(s, 0, 2 * rows);
      for (int k = 0; k < fillers; k++) begin
        reorder_push(s, 0, 1);
        push_request(s, REORDER_DOMAIN, 0, OP_LOAD, 4);
      end
    end
  endtask

  task automatic reorder_pair_order(int half);
    frg_completion items[SLICES][$];
    frg_completion rest[$];
    int rows = 0;
    int fillers = 0;
    int row_of[byte];
    int count;
    longint begin_at;
    longint end_at = 0;
    foreach (ORDER_STEPS[k])
      if (ORDER_STEPS[k] == "-")
        fillers++;
      else if (ORDER_STEPS[k] >= "a")
        rows++;
    count = 2 + 2 * ORDER_PASSES * 2 * (rows + fillers);
    model.start_case();
    fabric.hold = 1;

    // Requests of the first slots, the others once those run
    for (int s = 1; s < SLICES; s++)
      if (order_active(s, half, 0))
        order_push(s, rows, fillers);

    for (int slot = 0; slot < LINKS; slot++) begin
      for (int s = 1; s < SLICES; s++)
        if (order_active(s, half, slot) && items[s].size() == 0) begin
          reorder_gather(s, count);
          items[s] = case_items;
        end
      begin_at = now + 4 > end_at ? now + 4 : end_at;
      end_at = begin_at + ORDER_BLOCK;

      for (int s = 1; s < SLICES; s++) begin
        int link = (s + slot) % LINKS;
        int block = slot % 2;
        if (!order_active(s, half, slot))
          continue;
        for (int pass = 0; pass < ORDER_PASSES; pass++) begin
          int first = 2 + (block * ORDER_PASSES + pass) * 2 * (rows + fillers);
          int letter = 0;
          int filler = 0;
          row_of.delete();
          foreach (ORDER_STEPS[k]) begin
            byte step = ORDER_STEPS[k];
            int tag;
            if (step == "-") begin
              tag = first + 2 * (rows + filler) + 1;
              filler++;
            end else if (step >= "a") begin
              row_of[step] = letter++;
              tag = first + 2 * row_of[step] + 1;
            end else
              tag = first + 2 * row_of[step + 8'd32];
            fabric.schedule(items[s][tag], link, begin_at + pass * (3 * ORDER_STEPS.len() + 1) + 3 * k);
          end
        end
      end

      if (slot == 0)
        for (int s = 1; s < SLICES; s++)
          if (!order_active(s, half, 0))
            order_push(s, rows, fillers);
    end

    // A lane that waits for good keeps the rest of its link's flits
    while (!fabric.scripts_empty() && now < end_at + 200)
      @(posedge clk);
    if (!fabric.scripts_empty()) begin
      for (int l = 0; l < LINKS; l++)
        if (fabric.current[l] != null)
          fail($sformatf("reorder case pair order: link %0d still holds parked reads of slice %0d", l,
                         fabric.current[l].slice));
        else if (fabric.script[l].items.size() > 0)
          fail($sformatf("reorder case pair order: link %0d still holds parked reads of slice %0d", l,
                         fabric.script[l].items[0].slice));
      finish_run();
    end

    // Heads first, then the row mates that stayed out
    wait_cycles(16);
    case_items.delete();
    for (int s = 1; s < SLICES; s++) begin
      case_items.push_back(items[s][0]);
      rest.push_back(items[s][0]);
    end
    for (int k = 1; k < count; k++)
      for (int s = 1; s < SLICES; s++) begin
        case_items.push_back(items[s][k]);
        if (!items[s][k].started)
          rest.push_back(items[s][k]);
      end
    foreach (rest[i])
      fabric.schedule(rest[i], i % LINKS, now + 2);
    reorder_wait(2000);
    note($sformatf("reorder case pair order, half %0d: %0d reads on each of slices 1 to 7", half, count));
    fabric.hold = 0;
    drain(3000);
  endtask

  // The row cases on slices 1, 3 and 5, placed for faults that only a port can show there:
  //   slice 5, base 64: the sibling on link 3 in row 39 must take pair 2 last;
  //   slice 3, base 64: the other domains' headers on link 3 carry tags 132 to 140 and pop from
  //   behind backed-up lanes;
  //   slice 3, base 140: tag 205 parks with its second flit outside pair 0;
  //   slice 1, base 0: a choice that favours pair 3 would leave the stride-3 siblings two pairs.
  task automatic reorder_other_slices();
    reorder_rows(5, "pairs_slice5", 64, 2);
    reorder_rows(3, "pairs_slice3", 64, 2);
    reorder_rows(3, "spread_slice3", 140, 3);
    reorder_rows(1, "spread_slice1", 0, 3);
  endtask

  task automatic reorder_cases(int s, bit check);
    reorder_lone(s);
    reorder_late_flits(s);
    reorder_full(s, check);
    reorder_parity(s);
    reorder_siblings(s);
    reorder_parking(s);
    reorder_reads(s);
    reorder_edge(s);
    reorder_rows(s, "pairs", 0, 2);
    reorder_releases(s);
    reorder_slots(s);
    if (check) begin
      reorder_ready(s);
      reorder_late_duplicates(s);
    end
  endtask

  // The response-queue cases on the other seven slices. Each slice has its own queue, so a fault in one
  // slice's queue shows only in a case on that slice. Only slice 0's cases print figures.
  task automatic reorder_queue_slices();
    for (int s = 1; s < SLICES; s++) begin
      reorder_late_flits(s);
      reorder_releases(s);
      reorder_slots(s);
      reorder_ready(s);
    end
  endtask

  task automatic test_reorder();
    xq_mode = 2;
    reorder_cases(0, 1);
    reorder_other_slices();
    reorder_holds();
    reorder_queue_slices();
    reorder_pair_order(0);
    reorder_pair_order(1);
    envelope_queued_slices();
    final_registers(0);
  endtask

  // Arrival envelope cases. Cycle 0 of a case is the cycle of its first header on link_rx.
  localparam int ENVELOPE_DOMAIN = 100;
  localparam int UNPLANNED = -1000;

  // Request by completion length
  task automatic envelope_push(int s, int domain, int flits);
    case (flits)
      1: push_request(s, domain, 0, OP_STORE, 3);
      2: push_request(s, domain, 0, OP_LOAD, 4);
      default: push_request(s, domain, 0, OP_LOAD, 5);
    endcase
  endtask

  task automatic envelope_take(int s, int count, int domain_base, output frg_completion items[$]);
    gather(s, count, domain_base);
    gathered.sort(item) with (item.request.serial);
    items = gathered;
  endtask

  // Case end: arrivals, bound and figures
  task automatic envelope_finish(string name, longint start, frg_completion items[$], int planned[$],
                                 frg_completion named[$], bit figure = 1);
    int waited = 0;
    int latency_max = -1;
    int late_count = 0;
    int late_max = 0;
    string late_first;
    bit all;
    string line = "";
    do begin
      @(posedge clk);
      waited++;
      all = 1;
      foreach (items[k])
        if (!items[k].request.responded)
          all = 0;
    end while (!all && waited < 1000);
    if (!all)
      fail($sformatf("envelope case %s: completions without a response after %0d cycles", name, waited));

    // A header can only be late for want of a receive credit, since no case plans two packets on a
    // link at once
    foreach (items[k]) begin
      longint delay = items[k].request.arrival_cycle - start - planned[k];
      if (planned[k] == UNPLANNED || delay == 0)
        continue;
      if (delay < 0) begin
        fail($sformatf("bench error: envelope case %s: %s arrived in cycle %0d of the case, planned for %0d", name,
                       items[k].request.describe(), items[k].request.arrival_cycle - start, planned[k]));
        continue;
      end
      if (late_count == 0)
        late_first = $sformatf("%s on link %0d in cycle %0d, planned for %0d", items[k].request.describe(),
                               items[k].request.arrival_link, items[k].request.arrival_cycle - start, planned[k]);
      late_count++;
      if (delay > late_max)
        late_max = int'(delay);
    end
    if (late_count > 0)
      fail($sformatf("envelope case %s: %0d headers held back by receive credits, up to %0d cycles, the first %s",
                     name, late_count, late_max, late_first));

    foreach (named[k]) begin
      frg_request request = named[k].request;
      model.count_picked(request);
      if (!request.measured)
        fail($sformatf("bench error: envelope case %s: %s was not counted for the bound", name,
                       request.describe()));
      if (request.latency > latency_max)
        latency_max = request.latency;
      line = {line, $sformatf(" %0d:%0d", request.tag, request.latency)};
    end
    note($sformatf("envelope case %s, tag:latency of the named completions:%s", name, line));
    line = "";
    foreach (items[k])
      line = {line, $sformatf(" %0d:%0d-%0d", items[k].tag, items[k].request.arrival_cycle - start,
                              items[k].request.response_cycle - start)};
    note($sformatf("envelope case %s, tag:header-response cycles:%s", name, line));
    if (figure)
      $display("FIGURE envelope_%s_latency_max %0d", name, latency_max);
    fabric.hold = 0;
    drain(3000);
  endtask

  // Case a, edge of the envelope
  task automatic envelope_edge(int s);
    int at[14] = '{0, 0, 0, 0, 3, 3, 3, 4, 6, 6, 7, 8, 9, 10};
    int on[14] = '{3, 0, 1, 2, 3, 0, 1, 0, 3, 1, 3, 3, 0, 3};
    int flits[14] = '{1, 2, 1, 2, 2, 1, 1, 3, 1, 2, 1, 2, 3, 2};
    frg_completion items[$];
    int planned[$];
    longint start;
    model.start_case();
    fabric.hold = 1;
    foreach (at[k])
      envelope_push(s, ENVELOPE_DOMAIN + k, flits[k]);
    envelope_take(s, 14, ENVELOPE_DOMAIN, items);
    start = now + 4;
    foreach (items[k]) begin
      fabric.schedule(items[k], on[k], start + at[k]);
      planned.push_back(at[k]);
    end
    envelope_finish("a", start, items, planned, items);
  endtask

  // Case b, full rate on link 0. Only 48 domains may have requests out, so the requests after the
  // first ENVELOPE_FIRST are scheduled as they reach the fabric.
  localparam int ENVELOPE_GROUPS = 12;
  localparam int ENVELOPE_FIRST = 40;

  task automatic envelope_stream(int s);
    int on[$];
    int at[$];
    int flits[$];
    frg_completion items[$];
    frg_completion next[$];
    int planned[$];
    longint start;
    for (int group = 0; group < ENVELOPE_GROUPS; group++)
      for (int read = 0; read < 4; read++) begin
        on.push_back(0);
        at.push_back(12 * group + 3 * read);
        flits.push_back(3);
        for (int l = 1; l < LINKS && read == 0; l++) begin
          on.push_back(l);
          at.push_back(12 * group);
          flits.push_back(1);
        end
      end
    model.start_case();
    fabric.hold = 1;
    foreach (at[k])
      envelope_push(s, ENVELOPE_DOMAIN + k, flits[k]);
    envelope_take(s, ENVELOPE_FIRST, ENVELOPE_DOMAIN, items);
    start = now + 4;
    foreach (items[k])
      fabric.schedule(items[k], on[k], start + at[k]);
    for (int k = ENVELOPE_FIRST; k < at.size(); k++) begin
      envelope_take(s, 1, ENVELOPE_DOMAIN + k, next);
      if (now >= start + at[k])
        fail($sformatf("bench error: envelope case b: %s reached the fabric in cycle %0d of the case, after its slot %0d",
                       next[0].request.describe(), now - start, at[k]));
      fabric.schedule(next[0], on[k], start + at[k]);
      items.push_back(next[0]);
    end
    foreach (at[k])
      planned.push_back(at[k]);
    envelope_finish("b", start, items, planned, items);
  endtask

  // Case c, slice b beyond its envelope beside slice a
  task automatic envelope_other_slice(int a, int b);
    int rounds = 8;
    frg_completion reads[$];
    frg_completion probes[$];
    frg_completion items[$];
    int planned[$];
    longint start;
    model.start_case();
    fabric.hold = 1;
    for (int k = 0; k < LINKS * rounds; k++)
      envelope_push(b, ENVELOPE_DOMAIN + k, 3);
    for (int k = 0; k < rounds / 2; k++)
      envelope_push(a, ENVELOPE_DOMAIN + 40 + k, 1);
    envelope_take(b, LINKS * rounds, ENVELOPE_DOMAIN, reads);
    envelope_take(a, rounds / 2, ENVELOPE_DOMAIN + 40, probes);
    start = now + 4;
    for (int round = 0; round < rounds; round++) begin
      for (int l = 0; l < LINKS; l++) begin
        fabric.schedule(reads[LINKS * round + l], l, start + 3 * round);
        items.push_back(reads[LINKS * round + l]);
        planned.push_back(UNPLANNED);
      end
      if (round % 2 == 0) begin
        fabric.schedule(probes[round / 2], 0, start + 3 * round + 3);
        items.push_back(probes[round / 2]);
        planned.push_back(UNPLANNED);
      end
    end
    envelope_finish("c", start, items, planned, probes);
  endtask

  // Case d, successor behind one release
  task automatic envelope_release(int s, string name, int third_at);
    frg_completion items[$];
    frg_completion named[$];
    int planned[$];
    longint start;
    model.start_case();
    fabric.hold = 1;
    for (int k = 0; k < 3; k++)
      envelope_push(s, ENVELOPE_DOMAIN, 3);
    envelope_take(s, 3, ENVELOPE_DOMAIN, items);
    start = now + 4 + 13;
    fabric.schedule(items[1], 2, start - 13);
    fabric.schedule(items[0], 0, start);
    fabric.schedule(items[2], 1, start + third_at);
    planned = {0, -13, third_at};
    named = {items[0], items[2]};
    envelope_finish(name, start, items, planned, named);
    $display("FIGURE envelope_%s_release %0d", name, items[1].request.response_cycle - start);
  endtask

  // Case e, successor behind two releases
  task automatic envelope_chain(int s, string name, int last_link, int last_at);
    frg_completion items[$];
    frg_completion named[$];
    int planned[$];
    longint start;
    model.start_case();
    fabric.hold = 1;
    for (int k = 0; k < 4; k++)
      envelope_push(s, ENVELOPE_DOMAIN, 3);
    envelope_take(s, 4, ENVELOPE_DOMAIN, items);
    start = now + 4 + 13;
    fabric.schedule(items[1], 2, start - 13);
    fabric.schedule(items[2], 3, start - 10);
    fabric.schedule(items[0], 0, start);
    fabric.schedule(items[3], last_link, start + last_at);
    planned = {0, -13, -10, last_at};
    named = {items[0], items[3]};
    envelope_finish(name, start, items, planned, named);
  endtask

  // Case e_parked, e_early with two parked reads of a second domain B. The tags go A0, B0, A1, B1, A2,
  // A3 and B2. A1 and A2 wait done (link 2 in cycle -21, link 1 in cycle -17), A0 comes on link 3 in
  // cycle 0 and A3 on link 0 in cycle 1. B1 and B2 park on links 1 and 2 in cycles 2 and 3, since B0
  // comes after the case. Their flits go into the pairs that A3 reads while A3 waits to read them, so
  // A3 is next in its domain at its header with the write registers in its way.
  localparam int PARKED_B0_AT = 12;

  task automatic envelope_parked(int s);
    int domain[7] = '{0, 1, 0, 1, 0, 0, 1};
    int at[7] = '{0, PARKED_B0_AT, -21, 2, -17, 1, 3};
    int on[7] = '{3, 3, 2, 1, 1, 0, 2};
    int order[7] = '{2, 4, 0, 5, 3, 6, 1};
    frg_completion items[$];
    frg_completion named[$];
    int planned[$];
    longint start;
    model.start_case();
    fabric.hold = 1;
    foreach (domain[k])
      envelope_push(s, ENVELOPE_DOMAIN + domain[k], 3);
    envelope_take(s, 7, ENVELOPE_DOMAIN, items);
    envelope_tags("e_parked", items);
    start = now + 4 + 21;

    // A link sends in the order of scheduling
    foreach (order[i])
      fabric.schedule(items[order[i]], on[order[i]], start + at[order[i]]);
    foreach (at[k])
      planned.push_back(at[k]);
    named = {items[0], items[5]};
    envelope_finish("e_parked", start, items, planned, named);
  endtask

  // Case e_forced, a release held by the flits of its own row. The tags go A0, A1, B0, A2, B1, A3:
  // A1 and A2 wait done (link 1 in cycle -18, link 3 in cycle -16), A0 comes on link 1 in cycle 0 and
  // A3 on link 0 in cycle 1, while B1 parks on link 2 in cycle 0 (B0 comes after the case). B1 and A3
  // share a row, so their flits have only the pairs left that A2 reads as it becomes the candidate.
  task automatic envelope_forced(int s);
    int domain[6] = '{0, 0, 1, 0, 1, 0};
    int at[6] = '{0, -18, 15, -16, 0, 1};
    int on[6] = '{1, 1, 1, 3, 2, 0};
    int order[6] = '{1, 3, 0, 4, 5, 2};
    frg_completion items[$];
    frg_completion named[$];
    int planned[$];
    longint start;
    model.start_case();
    fabric.hold = 1;
    foreach (domain[k])
      envelope_push(s, ENVELOPE_DOMAIN + domain[k], 3);
    envelope_take(s, 6, ENVELOPE_DOMAIN, items);
    envelope_tags("e_forced", items);
    start = now + 4 + 18;
    foreach (order[i])
      fabric.schedule(items[order[i]], on[order[i]], start + at[order[i]]);
    foreach (at[k])
      planned.push_back(at[k]);
    named = {items[0], items[5]};
    envelope_finish("e_forced", start, items, planned, named);
    // A2 becomes next in its domain with A0's header in cycle 0 and reads third, after A0 and A1
    if (items[3].request.response_cycle - start > 8)
      fail($sformatf("envelope case e_forced: %s, next in its domain from cycle 0, responds in cycle %0d",
                     items[3].request.describe(), items[3].request.response_cycle - start));
    $display("FIGURE envelope_e_forced_release %0d", items[3].request.response_cycle - start);
  endtask

  // A case of listed arrivals in which every completion that becomes next in its domain inside the
  // case is checked against the bound from the cycle given in due (UNPLANNED leaves one out). The
  // requests are accepted in the listed order, so that item k takes tag k of the idle slice, and a
  // link sends in the order of its cycles.
  task automatic envelope_listed(int s, string name, int domain[$], int on[$], int at[$], int flits[$],
                                 int due[$]);
    frg_completion items[$];
    frg_completion named[$];
    int planned[$];
    int order[$];
    int earliest = 0;
    int due_max = -1000;
    longint start;
    model.start_case();
    fabric.hold = 1;
    foreach (domain[k])
      envelope_push(s, ENVELOPE_DOMAIN + domain[k], flits[k]);
    envelope_take(s, domain.size(), ENVELOPE_DOMAIN, items);
    envelope_tags(name, items);
    foreach (at[k])
      if (at[k] < earliest)
        earliest = at[k];
    start = now + 4 - earliest;
    foreach (at[k])
      order.push_back(k);
    order.sort(k) with (at[k] * 64 + k);
    foreach (order[i])
      fabric.schedule(items[order[i]], on[order[i]], start + at[order[i]]);
    foreach (at[k])
      planned.push_back(at[k]);
    named = {items[0]};
    envelope_finish(name, start, items, planned, named);
    foreach (due[k])
      if (due[k] != UNPLANNED) begin
        envelope_due(name, items[k], start, due[k]);
        if (items[k].request.response_cycle - start - due[k] > due_max)
          due_max = int'(items[k].request.response_cycle - start - due[k]);
      end
    // The most cycles from becoming next in its domain to the response, over the checked completions
    $display("FIGURE envelope_%s_due_max %0d", name, due_max);
  endtask

  // Case e_successor: R1 and R2 of domain X come together on links 0 and 1 in cycle 0, so R2 is next
  // in its domain from cycle 1. Y1 and Y2 of domain Y go to the reorder buffer (Y0 comes after the
  // case), and S0 to S9, stores of domains of their own, come inside the token bucket.
  // The links are renamed by link_map, so that R1 comes on link_map[0] and R2 on link_map[1].
  task automatic envelope_successor(int s, string name, int link_map[4]);
    int domain[$];
    int on[$];
    int at[$];
    int flits[$];
    int due[$];
    domain = {0, 0, 1, 1, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11};
    on = {0, 1, 0, 2, 3, 3, 0, 2, 1, 2, 3, 2, 3, 0, 1};
    at = {0, 0, 20, 0, 1, 0, 3, 3, 4, 4, 4, 5, 6, 7, 8};
    flits = {3, 3, 3, 3, 3, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1};
    due = {0, 1, 20, UNPLANNED, UNPLANNED, 0, 3, 3, 4, 4, 4, 5, 6, 7, 8};
    foreach (on[k])
      on[k] = link_map[on[k]];
    envelope_listed(s, name, domain, on, at, flits, due);
  endtask

  // Case e_successor on every ordered pair of links for R1 and R2, the other two links in rising
  // order, since each lane head compares its tag with every other lane's successor apart. The pair
  // of links 0 and 1 is e_successor itself.
  task automatic envelope_successor_pairs(int s);
    for (int first = 0; first < LINKS; first++)
      for (int second = 0; second < LINKS; second++) begin
        int link_map[4];
        int next = 2;
        if (first == second || (first == 0 && second == 1))
          continue;
        link_map[0] = first;
        link_map[1] = second;
        for (int l = 0; l < LINKS; l++)
          if (l != first && l != second) begin
            link_map[next] = l;
            next++;
          end
        envelope_successor(s, $sformatf("e_successor_%0d%0d", first, second), link_map);
      end
  endtask

  // Case e_chain_headers: R2, R3 and R4 of domain X wait done, R1 comes on link 0 in cycle 0 and R5
  // on link 1 in cycle 1, so R2 to R5 are next in their domain from cycle 1. C0 to C11, stores of
  // domains of their own, come one a cycle from cycle 2 on links 2 and 3 in turn: the edge of the
  // token bucket.
  task automatic envelope_chain_headers(int s);
    int domain[$];
    int on[$];
    int at[$];
    int flits[$];
    int due[$];
    domain = {0, 0, 0, 0, 0};
    on = {0, 2, 3, 0, 1};
    at = {0, -13, -10, -7, 1};
    flits = {3, 3, 3, 3, 3};
    due = {0, 1, 1, 1, 1};
    for (int k = 0; k < 12; k++) begin
      domain.push_back(1 + k);
      on.push_back(2 + k % 2);
      at.push_back(2 + k);
      flits.push_back(1);
      due.push_back(2 + k);
    end
    envelope_listed(s, "e_chain_headers", domain, on, at, flits, due);
  endtask

  // Case e_waiting, a written release waiting behind an unwritten one while a lane writes. The tags go
  // A0, A1, A2, B0, A3, A4, C0 and C1, then B1 with high. A1 and A3 park with their data flits held by
  // the peer until cycles 2 and 4, and A2 parks done between them, in pairs 0 and 1, or in pairs 2 and
  // 3 behind B1 with high. A0 comes on link 0 in cycle 0, so A1, A2 and A3 take queue slots one a cycle
  // from its grant and A2 waits written behind A1. A3's second flit is chosen as A1 reads. Should it
  // take one of A2's pairs, its write register keeps it while A2 reads and A3 reads a cycle late. A4
  // follows on link 0 in cycle 4 and leaves right behind A3, 8 cycles after its header. B0 comes after
  // the case. C0 and C1 in cycle -24 send one completion more through a queue slot, so the head moves
  // back by one slot each low run and A2 waits in each of the six slots once.
  localparam int WAITING_TURNS = 5;

  task automatic envelope_waiting(int s, string name, bit high, bit figure);
    int domain[9] = '{0, 0, 0, 1, 0, 0, 2, 3, 1};
    int flits[9] = '{3, 3, 3, 1, 3, 1, 1, 1, 3};
    int at[9] = '{0, -20, -15, 20, -10, 4, -24, -24, -22};
    int on[9] = '{0, 1, 2, 2, 3, 0, 0, 2, 3};
    int order[9] = '{6, 7, 8, 1, 2, 4, 0, 5, 3};
    int count = high ? 9 : 8;
    frg_completion items[$];
    frg_completion named[$];
    int planned[$];
    longint start;
    model.start_case();
    fabric.hold = 1;
    for (int k = 0; k < count; k++)
      envelope_push(s, ENVELOPE_DOMAIN + domain[k], flits[k]);
    envelope_take(s, count, ENVELOPE_DOMAIN, items);
    envelope_tags(name, items);
    start = now + 4 + 24;
    items[1].data_cycle = start + 2;
    items[4].data_cycle = start + 4;
    foreach (order[i])
      if (order[i] < count)
        fabric.schedule(items[order[i]], on[order[i]], start + at[order[i]]);
    for (int k = 0; k < count; k++)
      planned.push_back(at[k]);
    named = {items[0], items[5]};
    envelope_finish(name, start, items, planned, named, figure);
  endtask

  task automatic envelope_waiting_runs(int s, bit figure);
    envelope_waiting(s, "e_waiting", 0, figure);
    envelope_waiting(s, "e_waiting_high", 1, figure);
    for (int k = 1; k <= WAITING_TURNS; k++)
      envelope_waiting(s, $sformatf("e_waiting_turn%0d", k), 0, 0);
  endtask

  // Case f, three releases behind their head: the four become next in their domain at once, at the
  // edge of the envelope, and leave one a cycle
  task automatic envelope_drain(int s, string name);
    int at[4] = '{0, -13, -10, -7};
    int on[4] = '{0, 2, 3, 1};
    frg_completion items[$];
    int planned[$];
    longint start;
    model.start_case();
    fabric.hold = 1;
    for (int k = 0; k < 4; k++)
      envelope_push(s, ENVELOPE_DOMAIN, 3);
    envelope_take(s, 4, ENVELOPE_DOMAIN, items);
    start = now + 4 + 13;
    foreach (items[k]) begin
      fabric.schedule(items[k], on[k], start + at[k]);
      planned.push_back(at[k]);
    end
    envelope_finish(name, start, items, planned, items[0:0]);
    // The three releases become next in their domain with the header of cycle 0, so they too have
    // until cycle 8
    for (int k = 1; k < 4; k++)
      if (items[k].request.response_cycle - start > 8)
        fail($sformatf("envelope case %s: %s, next in its domain from cycle 0, responds in cycle %0d",
                       name, items[k].request.describe(), items[k].request.response_cycle - start));
    $display("FIGURE envelope_%s_last_response %0d", name, items[3].request.response_cycle - start);
  endtask

  // Cases run alone with +envelope_case=NAME; a group name runs the whole grid
  string envelope_only = "";
  int envelope_run = 0;

  function automatic bit envelope_wanted(string name, string group = "");
    if (envelope_only != "" && envelope_only != name && envelope_only != group)
      return 0;
    envelope_run++;
    return 1;
  endfunction

  // Tags of an idle slice, lowest first in acceptance order
  function automatic void envelope_tags(string name, frg_completion items[$]);
    foreach (items[k])
      if (items[k].tag != k) begin
        fail($sformatf("bench error: envelope case %s: %s took tag %0d on an idle slice, expected %0d (lowest free)",
                       name, items[k].request.describe(), items[k].tag, k));
        return;
      end
  endfunction

  // A release that became next in its domain in cycle from_cycle has until 8 cycles later
  function automatic void envelope_due(string name, frg_completion item, longint start, int from_cycle);
    if (!item.request.responded || item.request.response_cycle - start > from_cycle + LATENCY_BOUND)
      fail($sformatf("envelope case %s: %s, next in its domain from cycle %0d, responds in cycle %0d",
                     name, item.request.describe(), from_cycle,
                     item.request.responded ? item.request.response_cycle - start : -1));
  endfunction

  // Case f_early, four next in their domain at once and a fifth, the last release's successor, a
  // cycle later
  task automatic envelope_drain_early(int s);
    int at[5] = '{0, -13, -10, -7, 1};
    int on[5] = '{0, 2, 3, 1, 1};
    frg_completion items[$];
    frg_completion named[$];
    int planned[$];
    longint start;
    model.start_case();
    fabric.hold = 1;
    for (int k = 0; k < 5; k++)
      envelope_push(s, ENVELOPE_DOMAIN, 3);
    envelope_take(s, 5, ENVELOPE_DOMAIN, items);
    envelope_tags("f_early", items);
    start = now + 4 + 13;
    for (int k = 1; k < 4; k++)
      fabric.schedule(items[k], on[k], start + at[k]);
    fabric.schedule(items[0], on[0], start + at[0]);
    fabric.schedule(items[4], on[4], start + at[4]);
    foreach (at[k])
      planned.push_back(at[k]);
    named = {items[0], items[4]};
    envelope_finish("f_early", start, items, planned, named);
    for (int k = 1; k < 4; k++)
      envelope_due("f_early", items[k], start, 0);
    $display("FIGURE envelope_f_early_last_response %0d", items[4].request.response_cycle - start);
  endtask

  // Case single, one release between R1 and R3: R2 on link 2 in cycle -ahead, R1 on link 0 in cycle 0
  // and R3 on link 1 in cycle third_at. R2 waits done and becomes next in its domain with R1.
  task automatic envelope_single(int s, int ahead, int third_at, output int third_latency,
                                 output int release_cycle);
    string name = $sformatf("single_d%0d_k%0d", ahead, third_at);
    frg_completion items[$];
    frg_completion named[$];
    int planned[$];
    longint start;
    model.start_case();
    fabric.hold = 1;
    for (int k = 0; k < 3; k++)
      envelope_push(s, ENVELOPE_DOMAIN, 3);
    envelope_take(s, 3, ENVELOPE_DOMAIN, items);
    envelope_tags(name, items);
    start = now + 4 + ahead;
    fabric.schedule(items[1], 2, start - ahead);
    fabric.schedule(items[0], 0, start);
    fabric.schedule(items[2], 1, start + third_at);
    planned = {0, -ahead, third_at};
    named = {items[0], items[2]};
    envelope_finish(name, start, items, planned, named);
    envelope_due(name, items[1], start, 0);
    third_latency = items[2].request.latency;
    release_cycle = int'(items[1].request.response_cycle - start);
    $display("FIGURE envelope_%s_release %0d", name, release_cycle);
  endtask

  // Case single over d and k, and its table
  task automatic envelope_single_grid(int s);
    int latency[4][4];
    int release_cycle[4][4];
    string line;
    bit any = 0;
    for (int d = 1; d <= 4; d++)
      for (int k = 1; k <= 4; k++) begin
        latency[d - 1][k - 1] = -1;
        release_cycle[d - 1][k - 1] = -1;
        if (envelope_wanted($sformatf("single_d%0d_k%0d", d, k), "single")) begin
          envelope_single(s, d, k, latency[d - 1][k - 1], release_cycle[d - 1][k - 1]);
          any = 1;
        end
      end
    if (!any)
      return;
    for (int d = 1; d <= 4; d++) begin
      line = "";
      for (int k = 1; k <= 4; k++)
        line = {line, $sformatf(" k%0d %0d/%0d", k, latency[d - 1][k - 1], release_cycle[d - 1][k - 1])};
      note($sformatf("envelope case single, R3 latency/R2 response cycle, d%0d:%s", d, line));
    end
  endtask

  // Case bank, twelve one-flit completions of R2's tag-state bank, four at once and then one a cycle,
  // while R2 waits done in the reorder buffer and becomes next in its domain with R1. The stores of the
  // other bank follow after the case. With parity 0 the case sends the other bank's stores instead.
  localparam int BANK_STORES = 24;

  task automatic envelope_bank(int s, string name, int parity);
    frg_completion items[$];
    frg_completion named[$];
    int probes[$];
    int later[$];
    int planned[$];
    longint start;
    model.start_case();
    fabric.hold = 1;
    envelope_push(s, ENVELOPE_DOMAIN, 3);
    envelope_push(s, ENVELOPE_DOMAIN, 3);
    for (int k = 0; k < BANK_STORES; k++)
      envelope_push(s, ENVELOPE_DOMAIN + 1 + k, 1);
    envelope_take(s, 2 + BANK_STORES, ENVELOPE_DOMAIN, items);
    envelope_tags(name, items);
    foreach (items[k])
      planned.push_back(UNPLANNED);
    for (int k = 2; k < 2 + BANK_STORES; k++)
      if (k % 2 == parity)
        probes.push_back(k);
      else
        later.push_back(k);
    start = now + 4 + 16;

    // R2 parks, then R1, C0 and C1 at once
    fabric.schedule(items[1], 2, start - 16);
    planned[1] = -16;
    fabric.schedule(items[0], 0, start);
    planned[0] = 0;
    fabric.schedule(items[probes[0]], 1, start);
    planned[probes[0]] = 0;
    fabric.schedule(items[probes[1]], 3, start);
    planned[probes[1]] = 0;
    named = {items[0], items[probes[0]], items[probes[1]]};

    // One a cycle, rotating over links 1 to 3
    for (int i = 2; i < probes.size(); i++) begin
      fabric.schedule(items[probes[i]], 1 + i % 3, start + i - 1);
      planned[probes[i]] = i - 1;
      named.push_back(items[probes[i]]);
    end

    // The other bank well after the case
    foreach (later[k])
      fabric.schedule(items[later[k]], k % LINKS, start + 32 + 3 * k);

    envelope_finish(name, start, items, planned, named);
    envelope_due(name, items[1], start, 0);
    $display("FIGURE envelope_%s_release %0d", name, items[1].request.response_cycle - start);
  endtask

  // Case rate. Link 0 carries A0 to A15 back to back from cycle 0, and each Ai makes Ai and Bi next
  // in their domain. Links 1 to 3 carry a packet every three cycles from cycle -24: the Bi, the Nk, and
  // in every other slot the next of F's reads, which park because F's head H comes after the case.
  localparam int RATE_PAIRS = 16;
  localparam int RATE_PARKED = 60;
  localparam int RATE_SINGLES = 6;
  localparam int RATE_FIRST = -24;
  localparam int RATE_PARKED_DOMAIN = ENVELOPE_DOMAIN + RATE_PAIRS;
  localparam int RATE_SINGLE_DOMAIN = RATE_PARKED_DOMAIN + 1;

  task automatic envelope_rate(int s);
    int single_at[RATE_SINGLES];
    int single_on[RATE_SINGLES];
    int remaining = RATE_PAIRS + RATE_PARKED + RATE_SINGLES;
    int parked_next = 0;
    bit placed;
    frg_completion items[$];
    frg_completion first[RATE_PAIRS];
    frg_completion second[RATE_PAIRS];
    frg_completion parked[$];
    frg_completion singles[$];
    frg_completion head;
    frg_completion named[$];
    int planned[$];
    string line[LINKS];
    longint start;
    model.start_case();
    fabric.hold = 1;
    for (int i = 0; i < RATE_PAIRS; i++) begin
      envelope_push(s, ENVELOPE_DOMAIN + i, 3);
      envelope_push(s, ENVELOPE_DOMAIN + i, 3);
    end
    for (int k = 0; k < 1 + RATE_PARKED; k++)
      envelope_push(s, RATE_PARKED_DOMAIN, 3);
    for (int k = 0; k < RATE_SINGLES; k++)
      envelope_push(s, RATE_SINGLE_DOMAIN + k, 3);
    envelope_take(s, 2 * RATE_PAIRS + 1 + RATE_PARKED + RATE_SINGLES, ENVELOPE_DOMAIN, items);
    envelope_tags("rate", items);

    // Roles by domain, oldest first within each
    foreach (items[k]) begin
      int domain = items[k].request.domain;
      if (domain < RATE_PARKED_DOMAIN) begin
        if (first[domain - ENVELOPE_DOMAIN] == null)
          first[domain - ENVELOPE_DOMAIN] = items[k];
        else
          second[domain - ENVELOPE_DOMAIN] = items[k];
      end else if (domain == RATE_PARKED_DOMAIN) begin
        if (head == null)
          head = items[k];
        else
          parked.push_back(items[k]);
      end else begin
        singles.push_back(items[k]);
      end
    end

    // Nk's slot, moved on along its link past a Bi or an earlier Nk
    for (int k = 0; k < RATE_SINGLES; k++) begin
      single_on[k] = 1 + k % 3;
      single_at[k] = 9 * k - 6;
      do begin
        placed = 1;
        for (int i = 0; i < RATE_PAIRS; i++)
          if (1 + i % 3 == single_on[k] && 3 * i - 12 == single_at[k])
            placed = 0;
        for (int j = 0; j < k; j++)
          if (single_on[j] == single_on[k] && single_at[j] == single_at[k])
            placed = 0;
        if (!placed)
          single_at[k] += 3;
      end while (!placed);
    end

    start = now + 4 - RATE_FIRST;
    for (int i = 0; i < RATE_PAIRS; i++) begin
      fabric.schedule(first[i], 0, start + 3 * i);
      named.push_back(first[i]);
    end
    for (int at = RATE_FIRST; remaining > 0 && at < 300; at += 3)
      for (int l = 1; l < LINKS; l++) begin
        frg_completion chosen = null;
        string label;
        for (int i = 0; i < RATE_PAIRS; i++)
          if (1 + i % 3 == l && 3 * i - 12 == at) begin
            chosen = second[i];
            label = $sformatf("B%0d", i);
          end
        for (int k = 0; k < RATE_SINGLES; k++)
          if (single_on[k] == l && single_at[k] == at) begin
            chosen = singles[k];
            label = $sformatf("N%0d", k);
          end
        if (chosen == null && parked_next < RATE_PARKED) begin
          label = $sformatf("F%0d", parked_next);
          chosen = parked[parked_next++];
        end
        if (chosen == null)
          continue;
        fabric.schedule(chosen, l, start + at);
        remaining--;
        line[l] = {line[l], $sformatf(" %s:%0d", label, at)};
      end
    foreach (singles[k])
      named.push_back(singles[k]);
    for (int l = 1; l < LINKS; l++)
      note($sformatf("envelope case rate, link %0d packets and cycles:%s", l, line[l]));

    // H after the case releases F's reads
    foreach (items[k])
      planned.push_back(items[k] == head ? UNPLANNED : int'(items[k].ready_cycle - start));
    fabric.schedule(head, 0, start + 3 * RATE_PAIRS + 24);

    envelope_finish("rate", start, items, planned, named);
    for (int i = 0; i < RATE_PAIRS; i++)
      envelope_due("rate", second[i], start, int'(first[i].request.arrival_cycle - start));
    line[0] = "";
    foreach (singles[k])
      line[0] = {line[0], $sformatf(" N%0d:%0d", k, singles[k].request.latency)};
    note($sformatf("envelope case rate, latency of the singles:%s", line[0]));
    line[0] = "";
    for (int i = 0; i < RATE_PAIRS; i++)
      line[0] = {line[0], $sformatf(" B%0d:%0d", i, second[i].request.response_cycle - first[i].request.arrival_cycle)};
    note($sformatf("envelope case rate, response of each Bi after its Ai:%s", line[0]));
  endtask

  // Case queued, two releases of A in queue slots while B's reads park. A0 to A3 take tags 1, 2, 4 and
  // 6, B0 to B3 tags 0, 3, 5 and 7. A1 and A2 wait done, the first to park on link 1 in cycle -24 and
  // the other on link 3 in cycle -17. A0 arrives on link 3 in cycle 0 and A3 on link 0 in cycle 2, B2
  // on link 1 in cycle 0 and B3 on link 2 in cycle 3. B0 and B1 come after the case.
  // With turn, two stores C0 and C1 (tags 8 and 9) arrive together on links 0 and 2 in cycle -24.
  // One goes to the response register and the other through the queue slot at the head, which moves
  // the head on by one slot, and with it the slot of A2's release. B0 and B1 then come in cycle 16.
  task automatic envelope_queued(int s, string name, bit low, bit figure = 1, bit turn = 0);
    int domain[10] = '{1, 0, 0, 1, 0, 1, 0, 1, 2, 3};
    int count = turn ? 10 : 8;
    frg_completion items[$];
    frg_completion named[$];
    int planned[$];
    longint start;
    model.start_case();
    fabric.hold = 1;
    for (int k = 0; k < count; k++)
      envelope_push(s, ENVELOPE_DOMAIN + domain[k], k < 8 ? 3 : 1);
    envelope_take(s, count, ENVELOPE_DOMAIN, items);
    envelope_tags(name, items);
    start = now + 4 + 24;

    if (turn) begin
      fabric.schedule(items[8], 0, start - 24);
      fabric.schedule(items[9], 2, start - 24);
    end

    // With low, A2 parks first and takes the empty buffer's pairs 0 and 1
    fabric.schedule(items[low ? 4 : 2], 1, start - 24);
    fabric.schedule(items[low ? 2 : 4], 3, start - 17);
    fabric.schedule(items[1], 3, start);
    fabric.schedule(items[5], 1, start);
    fabric.schedule(items[6], 0, start + 2);
    fabric.schedule(items[7], 2, start + 3);
    fabric.schedule(items[0], 2, start + (turn ? 16 : 40));
    fabric.schedule(items[3], 3, start + (turn ? 16 : 40));
    planned = {turn ? 16 : 40, 0, low ? -17 : -24, turn ? 16 : 40, low ? -24 : -17, 0, 2, 3};
    if (turn)
      planned = {planned, -24, -24};
    named = {items[1], items[6]};
    envelope_finish(name, start, items, planned, named, figure);
  endtask

  // Case queued_low five times more, each with the queue's head one slot further on. A part of queued
  // passes six completions through the queue slots and leaves the head where it found it, so across
  // queued_low and the turns A2's release waits in each of the six slots once.
  localparam int QUEUE_SLOTS = 6;

  task automatic envelope_queued_turns(int s);
    for (int k = 1; k < QUEUE_SLOTS; k++)
      envelope_queued(s, $sformatf("queued_turn%0d", k), 1, 0, 1);
  endtask

  // Cases queued and e_waiting on every slice, for a fault in one slice's queue
  task automatic envelope_queued_slices();
    for (int s = 0; s < SLICES; s++) begin
      envelope_queued(s, "queued_high", 0, 0);
      envelope_queued(s, "queued_low", 1, 0);
      envelope_queued_turns(s);
      envelope_waiting_runs(s, 0);
    end
  endtask

  task automatic envelope_cases();
    if (envelope_wanted("a"))
      envelope_edge(0);
    if (envelope_wanted("b"))
      envelope_stream(1);
    if (envelope_wanted("c"))
      envelope_other_slice(3, 2);
    if (envelope_wanted("d"))
      envelope_release(4, "d", 1);
    if (envelope_wanted("d_late"))
      envelope_release(4, "d_late", 2);
    if (envelope_wanted("e"))
      envelope_chain(5, "e", 0, 6);
    if (envelope_wanted("e_early"))
      envelope_chain(5, "e_early", 1, 1);
    if (envelope_wanted("e_parked"))
      envelope_parked(5);
    if (envelope_wanted("e_forced"))
      envelope_forced(5);
    if (envelope_wanted("e_waiting"))
      envelope_waiting_runs(6, 1);
    if (envelope_wanted("e_successor"))
      envelope_successor(4, "e_successor", '{0, 1, 2, 3});
    if (envelope_wanted("e_successor_pairs"))
      envelope_successor_pairs(4);
    // A listed miss of the bound, run only when named (make envelope-listed), so that the bench runs
    // stay a verdict on the rest
    if (envelope_only == "e_chain_headers" && envelope_wanted("e_chain_headers"))
      envelope_chain_headers(5);
    if (envelope_wanted("f"))
      envelope_drain(6, "f");
    if (envelope_wanted("f_early"))
      envelope_drain_early(6);
    envelope_single_grid(4);
    if (envelope_wanted("bank"))
      envelope_bank(7, "bank", 1);
    if (envelope_wanted("bank_even"))
      envelope_bank(7, "bank_even", 0);
    if (envelope_wanted("rate"))
      envelope_rate(2);
    if (envelope_wanted("queued_high", "queued"))
      envelope_queued(3, "queued_high", 0);
    if (envelope_wanted("queued_low", "queued"))
      envelope_queued(3, "queued_low", 1);
    if (envelope_wanted("queued_turns", "queued"))
      envelope_queued_turns(3);
    if (envelope_run == 0)
      fail($sformatf("no envelope case is named %s", envelope_only));
  endtask

  // Envelope search: arrival patterns from a file, one a line, each run as a case and reported with
  // the largest latency of its next-in-domain completions inside the envelope. A line is
  //   NAME SLICE COUNT then COUNT groups of DOMAIN LINK CYCLE FLITS,
  // in the order of acceptance, so that the first takes tag 0 of the idle slice. CYCLE counts from
  // cycle 0 of the case; a link sends in the order of CYCLE. The bound is reported, not failed: the
  // run is judged by make envelope-search.
  task automatic envelope_search_case(string name, int s, int domain[$], int on[$], int at[$], int flits[$]);
    frg_completion items[$];
    int planned[$];
    int order[$];
    int earliest = 0;
    int waited = 0;
    bit all;
    string line = "";
    longint start;
    model.start_case();
    model.case_check = 0;
    fabric.hold = 1;
    foreach (domain[k])
      envelope_push(s, ENVELOPE_DOMAIN + domain[k], flits[k]);
    envelope_take(s, domain.size(), ENVELOPE_DOMAIN, items);
    envelope_tags(name, items);
    foreach (at[k])
      if (at[k] < earliest)
        earliest = at[k];
    start = now + 4 - earliest;
    foreach (at[k])
      order.push_back(k);
    order.sort(k) with (at[k] * 64 + k);
    foreach (order[i])
      fabric.schedule(items[order[i]], on[order[i]], start + at[order[i]]);
    do begin
      @(posedge clk);
      waited++;
      all = 1;
      foreach (items[k])
        if (!items[k].request.responded)
          all = 0;
    end while (!all && waited < 1000);
    if (!all)
      fail($sformatf("envelope search %s: completions without a response after %0d cycles", name, waited));
    foreach (items[k]) begin
      if (items[k].request.arrival_cycle - start != at[k])
        line = {line, $sformatf(" late:%0d", items[k].tag)};
      if (items[k].request.next_at_arrival)
        model.count_picked(items[k].request);
      line = {line, $sformatf(" %0d:%0d-%0d%s", items[k].tag, items[k].request.arrival_cycle - start,
                              items[k].request.response_cycle - start, items[k].request.measured ? "m" : "")};
    end
    $display("SEARCH %s max %0d:%s", name, model.case_max, line);
    model.case_check = 1;
    fabric.hold = 0;
    drain(3000);
  endtask

  task automatic test_envelope_search();
    string path;
    int file;
    string name;
    int s;
    int count;
    int cases = 0;
    xq_mode = 2;
    if (!$value$plusargs("envelope_patterns=%s", path)) begin
      fail("test envelope_search needs +envelope_patterns=FILE");
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("envelope search: cannot open %s", path));
      return;
    end
    while ($fscanf(file, "%s %d %d", name, s, count) == 3) begin
      int domain[$];
      int on[$];
      int at[$];
      int flits[$];
      for (int k = 0; k < count; k++) begin
        int d, l, a, f;
        if ($fscanf(file, "%d %d %d %d", d, l, a, f) != 4) begin
          fail($sformatf("envelope search: pattern %s is cut short", name));
          $fclose(file);
          return;
        end
        domain.push_back(d);
        on.push_back(l);
        at.push_back(a);
        flits.push_back(f);
      end
      envelope_search_case(name, s, domain, on, at, flits);
      cases++;
    end
    $fclose(file);
    $display("SEARCH END %0d patterns", cases);
    if (cases == 0)
      fail($sformatf("envelope search: no pattern in %s", path));
  endtask

  task automatic test_envelope();
    xq_mode = 2;
    envelope_cases();
    final_registers(0);
  endtask

  // Directed completion bursts at the edge of the arrival envelope and beyond it
  task automatic burst(int s, int opcode, int size, int count, int spacing, bit at_edge);
    longint start;
    int len = completion_len(2'(opcode), 3'(size));
    for (int k = 0; k < count; k++)
      push_request(s, 200 + k, k % 2, opcode, size);
    gather(s, count, 200);
    start = now + 4;
    foreach (gathered[k]) begin
      if (k < 4)
        fabric.schedule(gathered[k], k, start);
      else if (at_edge)
        fabric.schedule(gathered[k], (k - 4) % 4, start + len + (k - 4));
      else
        fabric.schedule(gathered[k], k % 4, start + spacing * (k / 4));
    end
    wait_responded(1000);
    begin
      string line = "";
      foreach (gathered[k])
        line = {line, $sformatf(" %0d%s", gathered[k].request.latency, gathered[k].request.measured ? "" : "*")};
      note($sformatf("burst of %0d %s completions on slice %0d, latencies:%s", count, kind_name(2'(opcode)), s, line));
    end
  endtask

  task automatic test_latency();
    int edge_max = -1;
    int edge_measured = 0;
    int beyond_max = -1;
    fabric.hold = 1;
    xq_mode = 2;

    // Lone completions of every length
    for (int s = 0; s < SLICES; s++) begin
      int opcode = s % 4;
      push_request(s, 40 + s, s % 2, opcode, s < 4 ? 5 : 2);
    end
    for (int s = 0; s < SLICES; s++) begin
      gather(s, 1, 40 + s);
      fabric.schedule(gathered[0], s % 4, now + 2);
      wait_responded(100);
      if (gathered[0].request.latency != LATENCY_ALONE)
        fail($sformatf("lone completion of %s left %0d cycles after its header, expected %0d",
                       gathered[0].request.describe(), gathered[0].request.latency, LATENCY_ALONE));
      wait_cycles(12);
    end

    // Edge of the envelope: four at once, then one a cycle
    for (int round = 0; round < 3; round++) begin
      int opcode = round == 0 ? OP_STORE : OP_LOAD;
      int size = round == 1 ? 3 : 5;
      burst(1, opcode, size, 16, 0, 1);
      foreach (gathered[k]) begin
        if (gathered[k].request.measured) begin
          edge_measured++;
          if (gathered[k].request.latency > edge_max)
            edge_max = gathered[k].request.latency;
        end
      end
      wait_cycles(20);
    end

    // The same slice takes requests at full rate while the completions arrive
    profile(2, 100, 30, 70, 0, 8, 0, 0, 0, 400);
    driver[2].domain_base = 600;
    burst(2, OP_STORE, 2, 16, 0, 1);
    foreach (gathered[k])
      if (gathered[k].request.measured && gathered[k].request.latency > edge_max)
        edge_max = gathered[k].request.latency;
    burst(2, OP_LOAD, 5, 16, 0, 1);
    foreach (gathered[k])
      if (gathered[k].request.measured && gathered[k].request.latency > edge_max)
        edge_max = gathered[k].request.latency;
    driver[2].enabled = 0;
    wait_cycles(20);

    // Beyond the envelope the latency grows, and order and data still hold
    burst(3, OP_LOAD, 5, 8, 3, 0);
    foreach (gathered[k])
      if (gathered[k].request.latency > beyond_max)
        beyond_max = gathered[k].request.latency;
    wait_cycles(20);
    burst(4, OP_LOAD, 5, 16, 3, 0);
    foreach (gathered[k])
      if (gathered[k].request.latency > beyond_max)
        beyond_max = gathered[k].request.latency;

    drain(3000);
    final_registers(0);
    if (edge_measured < 40)
      fail($sformatf("only %0d completions of the edge bursts were measured inside the envelope", edge_measured));
    $display("FIGURE latency_edge_max %0d", edge_max);
    $display("FIGURE latency_beyond_max %0d", beyond_max);
  endtask

  // Loads alone, at the full request rate of every slice
  task automatic test_loads();
    profile_all(100, 100, 0, 0, 16, 30, 0, 0, 100000);
    for (int s = 0; s < SLICES; s++)
      driver[s].big_load_percent = 50;
    fabric.latency_min = 8;
    fabric.latency_max = 16;
    xq_mode = 2;
    wait_cycles(100);
    fabric.open_window();
    wait_cycles(500);
    fabric.close_window();
    drain(4000);
    final_registers(0);
    $display("FIGURE loads_tx_rate %0.4f", fabric.lowest_rate(0));
  endtask

  // One slice holds its response port while the others are measured
  task automatic test_backpressure();
    int held = 2;
    profile_all(25, 40, 55, 3, 16, 25, 0, 5, 100000);
    fabric.order = ORDER_OLDEST;
    fabric.latency_min = 6;
    fabric.latency_max = 14;
    xq_mode = 2;
    wait_cycles(100);
    fabric.open_window();
    for (int round = 0; round < 3; round++) begin
      note($sformatf("slice %0d response port held", held));
      ready_forced_low[held] = 1;
      wait_cycles(300);
      note($sformatf("slice %0d response port released", held));
      ready_forced_low[held] = 0;
      wait_cycles(100);
    end
    fabric.close_window();
    drain(3000);
    final_registers(0);
    if (model.latency_count < 200)
      fail($sformatf("only %0d completions were measured inside the envelope", model.latency_count));
    $display("FIGURE backpressure_latency_max %0d", model.latency_max);
    $display("FIGURE backpressure_latency_max_head %0d", model.head_latency_max);
    $display("FIGURE backpressure_rx_rate %0.4f", fabric.lowest_rate(1));
  endtask

  // A duplicate on another link one cycle behind its original, or in the same cycle on a higher link,
  // with every lane idle, for each pair of links on each slice
  task automatic cross_link_duplicates();
    int first[18] = '{0, 0, 0, 1, 1, 1, 2, 2, 2, 3, 3, 3, 0, 0, 0, 1, 1, 2};
    int second[18] = '{1, 2, 3, 0, 2, 3, 0, 1, 3, 0, 1, 2, 1, 2, 3, 2, 3, 3};
    fabric.hold = 1;
    for (int s = 0; s < SLICES; s++)
      for (int q = 0; q < 18; q++)
        push_request(s, 900 + q, q % 2, OP_STORE, q % 5);
    for (int s = 0; s < SLICES; s++)
      for (int q = 0; q < 18; q++) begin
        gather(s, 1, 900 + q);
        fabric.schedule(gathered[0], first[q], now + 2);
        fabric.schedule(fabric.duplicate_of(gathered[0]), second[q], q < 12 ? now + 3 : now + 2);
        wait_responded(100);
      end
    fabric.hold = 0;
  endtask

  // Stray and duplicate completions are dropped and counted
  task automatic test_stray();
    int waited = 0;
    profile_all(50, 40, 50, 5, 12, 30, 0, 5, 40);
    fabric.order = ORDER_RANDOM;
    fabric.latency_min = 6;
    fabric.latency_max = 30;
    fabric.gap_percent = 10;
    xq_mode = 2;
    for (int k = 0; k < 40; k++) begin
      wait_cycles(15);
      fabric.add_stray(int'(random.below(SLICES)), 200 + int'(random.below(56)), k % 5 == 4 ? -1 : k % 4);
    end
    reg_read(REG_DROP_COUNT + 12'(4 * random.below(SLICES)), 0);

    // Duplicates follow their original on its link. The slices that get them take no new request
    // meanwhile, so a freed tag cannot be allocated again before its duplicate arrives.
    fabric.hold = 1;
    for (int s = 0; s < 4; s++)
      ready_forced_low[s] = 1;
    wait_cycles(150);
    for (int s = 0; s < 4; s++)
      driver[s].enabled = 0;
    while (waited < 1000 && !(model.slices[0].unsent.size() + model.slices[1].unsent.size() +
                              model.slices[2].unsent.size() + model.slices[3].unsent.size() == 0 &&
                              !driver[0].valid && !driver[1].valid && !driver[2].valid && !driver[3].valid)) begin
      @(posedge clk);
      waited++;
    end
    fabric.duplicate_slices = 8'h0F;
    fabric.duplicate_percent = 60;
    fabric.hold = 0;
    waited = 0;
    while (waited < 2000 && (fabric.duplicates_pending() || fabric.pool.size() > 0)) begin
      @(posedge clk);
      waited++;
    end
    fabric.duplicate_percent = 0;
    wait_cycles(20);
    for (int s = 0; s < 4; s++) begin
      ready_forced_low[s] = 0;
      driver[s].enabled = 1;
    end
    for (int k = 0; k < 10; k++) begin
      wait_cycles(20);
      fabric.add_stray(int'(random.below(SLICES)), 200 + int'(random.below(56)), -1);
    end
    drain(3000);
    cross_link_duplicates();
    drain(1000);
    final_registers(1);
    if (fabric.duplicates_sent < 20 || fabric.strays_sent < 40)
      fail($sformatf("only %0d duplicates and %0d strays were sent", fabric.duplicates_sent, fabric.strays_sent));
  endtask

  // Two completions of one domain one cycle apart on two links, where the first one's link holds a
  // standing one-flit backlog, so both headers reach their lane heads in the same cycle. The backlog
  // comes from one cycle in which the lanes hold a stray's header while 16 drop pulses are owed. One-flit
  // strays on the leader's link and on a third link raise the debt by one a cycle (two drops, one
  // pulse). After a gap of one cycle on both, one more stray on the leader's link reaches its lane head
  // as the debt reaches 16, and with no drop of the gap cycle to come, it is held for exactly one cycle.
  // Both are 32-byte reads, so a follower sent to the reorder buffer is done only after its data
  // flits. The leader follows that stray, so it leaves after 6 cycles, one more than alone, and the follower
  // arrives in the next cycle. The bench fails when the leader does not take 6 cycles.
  localparam int FOLLOW_STRAYS = 15;

  task automatic same_cycle_followers();
    int first[12] = '{0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3};
    int second[12] = '{1, 0, 3, 2, 2, 3, 0, 1, 3, 2, 1, 0};
    int follower_max = -1;
    int measured = 0;
    int strays = FOLLOW_STRAYS;
    void'($value$plusargs("follow_strays=%d", strays));
    fabric.hold = 1;
    for (int q = 0; q < 12; q++) begin
      int s = q % SLICES;
      int domain_base = 700 + 8 * q;
      int third = 0;
      longint start;
      frg_request leader;
      frg_request follower;

      while (third == first[q] || third == second[q])
        third++;
      push_request(s, domain_base, 0, OP_LOAD, 5);
      push_request(s, domain_base, 0, OP_LOAD, 5);
      gather(s, 2, domain_base);
      gathered.sort(item) with (item.request.serial);
      leader = gathered[0].request;
      follower = gathered[1].request;

      start = now + 4;
      for (int k = 0; k <= strays; k++)
        for (int i = 0; i < 2; i++)
          if (k < strays || i == 0) begin
            frg_completion stray = new(s, 200 + k, KIND_STRAY, null);
            fabric.fill(stray, 1, 4'(k), fabric.salt ^ 64'h5757_0000);
            fabric.schedule(stray, i == 0 ? first[q] : third, k < strays ? start : start + strays + 1);
          end
      fabric.schedule(gathered[0], first[q], start + strays + 1);
      fabric.schedule(gathered[1], second[q], start + strays + 3);
      wait_responded(200);

      if (leader.arrival_cycle != start + strays + 2 || follower.arrival_cycle != start + strays + 3)
        fail($sformatf("bench error: the pair on links %0d and %0d of slice %0d arrived in cycles %0d and %0d, expected %0d and %0d",
                       first[q], second[q], s, leader.arrival_cycle, follower.arrival_cycle, start + strays + 2,
                       start + strays + 3));
      if (leader.latency != 6)
        fail($sformatf("bench error: the leader on link %0d of slice %0d left after %0d cycles, not 6, so its link held no backlog",
                       first[q], s, leader.latency));
      if (!follower.measured)
        fail($sformatf("bench error: %s was not counted for the bound", follower.describe()));
      else
        measured++;
      if (follower.latency > follower_max)
        follower_max = follower.latency;
      note($sformatf("same-cycle follower on slice %0d, links %0d then %0d: leader %0d cycles, follower %0d cycles",
                     s, first[q], second[q], leader.latency, follower.latency));
      wait_cycles(40);
    end
    fabric.hold = 0;
    $display("FIGURE links_follower_latency_max %0d", follower_max);
    if (measured < 12)
      fail($sformatf("only %0d of 12 same-cycle followers were counted for the bound", measured));
  endtask

  // Links disabled and enabled again in mid-traffic
  task automatic test_links();
    int answered;
    int headers;
    profile_all(40, 40, 50, 5, 8, 50, 0, 5, 100000);
    fabric.order = ORDER_RANDOM;
    fabric.latency_min = 20;
    fabric.latency_max = 40;
    xq_mode = 2;

    // Unlisted and unaligned addresses read 0 and ignore writes
    reg_read(12'h00C, 0);
    reg_read(12'h040, 0);
    reg_read(12'hFFC, 0);
    reg_read(12'h001, 0);
    reg_read(12'h006, 0);
    reg_write(12'h0FC, 32'hFFFF_FFFF);
    reg_write(12'h005, 32'h0);
    reg_write(12'h006, 32'h0);
    reg_read(REG_LINK_ENABLE, 0);
    reg_read(REG_ID, 0);
    wait_cycles(100);

    answered = model.responded_total;
    disable_links(4'hB);
    wait_cycles(400);
    if (model.responded_total - answered < 100)
      fail($sformatf("only %0d responses while link 2 was disabled", model.responded_total - answered));
    headers = fabric.tx_headers[2];
    reg_write(REG_LINK_ENABLE, 32'hF);
    wait_cycles(300);
    if (fabric.tx_headers[2] == headers)
      fail("link 2 carried nothing after it was enabled again");

    disable_links(4'h5);
    wait_cycles(300);
    reg_write(REG_LINK_ENABLE, 32'hF);
    wait_cycles(200);

    // Every link off: requests wait unsent until the links come back
    disable_links(4'h0);
    answered = model.sent_total;
    wait_cycles(300);
    if (model.sent_total != answered)
      fail("requests were sent while every link was disabled");
    if (model.unsent_total() == 0 && ports_idle())
      fail("no request was waiting while every link was disabled");
    else
      note($sformatf("%0d requests accepted and waiting with every link disabled", model.unsent_total()));
    reg_write(REG_LINK_ENABLE, 32'hF);
    wait_cycles(300);
    drain(3000);
    same_cycle_followers();
    drain(1000);
    final_registers(0);
  endtask

  // Pass-through beats alone, streaming through a core reset, and random
  task automatic test_pass_through();
    profile_all(10, 40, 50, 5, 8, 25, 0, 5, 100000);
    xq_mode = 3;
    wait_cycles(300);
    xq_mode = 1;
    wait_cycles(100);
    core_reset_pulse(RESET_CYCLES, 0.3);
    wait_core_up();
    wait_cycles(100);
    xq_mode = 2;
    xq_percent = 50;
    wait_cycles(300);
    xq_mode = 0;
    wait_cycles(30);
    drain(3000);
    final_registers(0);
    if (xq_single_beats < 30)
      fail($sformatf("only %0d isolated pass-through beats", xq_single_beats));
    $display("FIGURE passthrough_latency_min %0d", xq_latency_min);
    $display("FIGURE passthrough_latency_max %0d", xq_latency_max);
  endtask

  // Each reset alone and both together, at their minimum lengths, in mid-traffic
  task automatic test_resets();
    bit [31:0] value;
    bit done;
    profile_all(60, 40, 50, 5, 12, 30, 0, 5, 100000);
    fabric.order = ORDER_RANDOM;
    fabric.latency_min = 4;
    fabric.latency_max = 20;
    fabric.gap_percent = 5;
    fabric.rise_stray_slice = 3;
    xq_mode = 1;
    wait_cycles(250);

    // rst_n alone; the first cycle after it meets a request, a credit, a stray flit and an APB read
    for (int s = 0; s < SLICES; s++)
      driver[s].offer_percent = 100;
    wait_cycles(4);
    core_reset_pulse(RESET_CYCLES, 0.1 + 0.7 * real'(random.below(100)) / 100.0);
    for (int s = 0; s < SLICES; s++)
      driver[s].offer_percent = 60;
    wait_core_up();
    reg_read(REG_LINK_ENABLE, 0);
    reg_read(REG_DROP_COUNT + 12'(4 * 3), 0);
    wait_cycles(300);

    // presetn alone in every cycle of a transfer, with an access in the first cycle after it
    for (int k = 0; k <= 8; k++) begin
      bit write = (k % 3) != 2;
      bit [31:0] wdata = (k % 2) ? 32'h7 : 32'hF;
      bit [31:0] rdata;
      fork
        reg_access(write, write ? REG_LINK_ENABLE : REG_ID, wdata, 0, rdata, done);
        begin
          @(negedge pclk);
          repeat (k) @(negedge pclk);
          preset_pulse(PRESET_CYCLES, 1.0 + 0.8 * real'(k));
        end
      join
      reg_read(REG_LINK_ENABLE, 0);
      reg_read(REG_ID, 0);
      wait_cycles(20);
    end
    reg_write(REG_LINK_ENABLE, 32'hF);
    reg_read(REG_LINK_ENABLE, 0);

    // Both together, in the middle of an APB transfer
    fork
      reg_access(1, REG_LINK_ENABLE, 32'hE, 0, value, done);
      begin
        @(negedge pclk);
        @(negedge pclk);
        #(2.2);
        fork
          begin
            rst_n = 1'b0;
            #(real'(RESET_CYCLES) * period_ns);
            rst_n = 1'b1;
          end
          preset_pulse(PRESET_CYCLES, 0.0);
        join
      end
    join
    reg_read(REG_LINK_ENABLE, 0);
    wait_core_up();
    reg_read(REG_LINK_ENABLE, 0);
    wait_cycles(200);

    // A core reset that falls during an APB transfer, and accesses wholly inside a long core reset
    fork
      reg_access(0, REG_ID, 32'h0, 0, value, done);
      begin
        @(negedge pclk);
        #(13.0);
        rst_n = 1'b0;
      end
    join
    reg_write(REG_LINK_ENABLE, 32'h3);
    reg_read(REG_ID, 0);
    reg_read(REG_LINK_ENABLE, 0);

    // test_mode bypasses the reset synchronizers; raised while rst_n is low it must change nothing
    wait_cycles(40);
    test_mode = 1'b1;
    wait_cycles(20);
    test_mode = 1'b0;
    wait_cycles(40);
    rst_n = 1'b1;
    wait_core_up();
    reg_read(REG_LINK_ENABLE, 0);
    wait_cycles(100);
    reg_read(REG_LINK_ENABLE, 0);
    wait_cycles(100);

    // presetn alone again in mid-traffic, then rst_n alone while it is low
    fork
      preset_pulse(PRESET_CYCLES, 3.1);
      begin
        #(15.0);
        rst_n = 1'b0;
        #(real'(RESET_CYCLES) * period_ns);
        rst_n = 1'b1;
      end
    join
    wait_core_up();
    reg_read(REG_LINK_STATUS, 0);
    wait_cycles(300);
    fabric.rise_stray_slice = -1;
    drain(3000);
    reg_read(REG_DROP_COUNT + 12'(4 * 3), 1);
    final_registers(0);
    if (model.ended_total == 0 && outstanding_at_reset == 0)
      fail("no request was outstanding when the core reset fell");
  endtask

  // Tag sweeps: every tag of every slice in use, then completed pass by pass while the next pass's
  // requests take the freed tags. A pass is 32 domains of 8 requests on each slice.
  localparam int SWEEP_CHAIN = 0;
  localparam int SWEEP_REVERSE = 1;
  localparam int SWEEP_BURST = 2;
  localparam int SWEEP_SINGLE = 3;
  localparam int SWEEP_DOMAINS = 32;

  frg_completion sweep_items[SLICES][$];

  function automatic int sweep_domain(int pass, int index);
    return 700 + 40 * pass + index / 8;
  endfunction

  // Chain passes complete with one flit and reverse passes with two or three
  task automatic sweep_push(int pass, int mode);
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < TAGS; i++) begin
        int opcode;
        int size;
        if (mode == SWEEP_REVERSE) begin
          opcode = OP_LOAD;
          size = (i % 3 == 0) ? 5 : 3;
        end else begin
          opcode = (i % 5 == 4) ? OP_ATOMIC_NR : OP_STORE;
          size = i % 6;
        end
        push_request(s, sweep_domain(pass, i), (i / 8) % 4 == 3, opcode, size);
      end
  endtask

  // Take a pass's held completions out of the pool, in acceptance order
  task automatic sweep_gather(int pass);
    int waited = 0;
    int found;
    int low = sweep_domain(pass, 0);
    do begin
      found = 0;
      foreach (fabric.pool[i])
        if (fabric.pool[i].kind == KIND_REAL && fabric.pool[i].request.domain >= low &&
            fabric.pool[i].request.domain < low + SWEEP_DOMAINS)
          found++;
      if (found < SLICES * TAGS) begin
        @(posedge clk);
        waited++;
      end
    end while (found < SLICES * TAGS && waited < 4000);
    if (found < SLICES * TAGS)
      fail($sformatf("tag sweep %0d: only %0d of %0d requests reached the fabric", pass, found, SLICES * TAGS));
    for (int s = 0; s < SLICES; s++)
      sweep_items[s].delete();
    for (int i = 0; i < fabric.pool.size(); i++)
      if (fabric.pool[i].kind == KIND_REAL && fabric.pool[i].request.domain >= low &&
          fabric.pool[i].request.domain < low + SWEEP_DOMAINS) begin
        sweep_items[fabric.pool[i].slice].push_back(fabric.pool[i]);
        fabric.pool.delete(i);
        i--;
      end
    for (int s = 0; s < SLICES; s++)
      sweep_items[s].sort(item) with (item.request.serial);
  endtask

  task automatic sweep_wait(int pass, int limit);
    int waited = 0;
    bit all;
    do begin
      @(posedge clk);
      waited++;
      all = 1;
      for (int s = 0; s < SLICES; s++)
        foreach (sweep_items[s][i])
          if (!sweep_items[s][i].request.responded)
            all = 0;
    end while (!all && waited < limit);
    if (!all)
      fail($sformatf("tag sweep %0d: completions without a response after %0d cycles", pass, limit));
  endtask

  // Chain: each slice in turn gets four completions of its domains on links 3 to 0, one every spacing
  // cycles, then none for four times that, which keeps it inside the arrival envelope. Each completion
  // arrives one or two cycles behind its predecessor in the domain, so the bound is checked on
  // completions that follow a committed one. The offset moves every completion to another link.
  task automatic sweep_chain(int pass, int offset, int spacing);
    int next[SLICES];
    int slots[SLICES];
    int remaining = 0;
    longint start = now + 4;
    for (int s = 0; s < SLICES; s++) begin
      next[s] = 0;
      slots[s] = 0;
      remaining += sweep_items[s].size();
    end
    for (int k = 0; remaining > 0; k++)
      for (int l = LINKS - 1; l >= 0; l--) begin
        int s = (k + l) % SLICES;
        slots[s]++;
        if (slots[s] > offset && next[s] < sweep_items[s].size()) begin
          fabric.schedule(sweep_items[s][next[s]], l, start + spacing * k);
          next[s]++;
          remaining--;
        end
      end
    sweep_wait(pass, 3000);
  endtask

  // Burst: each slice in turn gets 16 completions of its domains in order, four a cycle on all links, so
  // that the response queue fills, headers park and the lanes back up. The response ports take a
  // response in 70% of the cycles, so parked headers also go to the reorder buffer.
  task automatic sweep_burst(int pass, int offset);
    int rounds = TAGS / 16;
    longint start = now + 4;
    for (int s = 0; s < SLICES; s++)
      ready_percent[s] = 70;
    for (int b = 0; b < rounds * SLICES; b++) begin
      int s = b % SLICES;
      for (int k = 0; k < 16; k++) begin
        int index = 16 * (b / SLICES) + k;
        fabric.schedule(sweep_items[s][index], (index + offset) % LINKS, start + 4 * b + k / 4);
      end
    end
    sweep_wait(pass, 4000);
    for (int s = 0; s < SLICES; s++)
      ready_percent[s] = 100;
  endtask

  // Single: one completion of each slice every four cycles, so that every tag is freed alone while
  // every other tag is in use and a request waits for it
  task automatic sweep_single(int pass, int offset);
    longint start = now + 4;
    for (int i = 0; i < TAGS; i++)
      for (int s = 0; s < SLICES; s++)
        fabric.schedule(sweep_items[s][i], (s + i + offset) % LINKS, start + 4 * i + s / 2);
    sweep_wait(pass, 3000);
  endtask

  // Reverse: the seven younger requests of every domain complete first, youngest first, on all four
  // links at once, and every third one is repeated right behind it on its link. The slices' response
  // ports take a response in 70% of the cycles. The oldest requests complete last, and the reorder
  // buffer then releases the rest.
  task automatic sweep_reverse(int pass, int offset);
    int j;
    for (int s = 0; s < SLICES; s++)
      ready_percent[s] = 70;
    for (int s = 0; s < SLICES; s++) begin
      j = offset;
      for (int d = 0; d < SWEEP_DOMAINS; d++)
        for (int i = 7; i >= 1; i--) begin
          frg_completion item = sweep_items[s][8 * d + i];
          fabric.schedule(item, j % LINKS, now + 2);
          if (j % 3 == 0)
            fabric.schedule(fabric.duplicate_of(item), j % LINKS, now + 2);
          j++;
        end
    end
    while (!fabric.scripts_empty())
      @(posedge clk);
    wait_cycles(10);
    for (int s = 0; s < SLICES; s++)
      for (int d = 0; d < SWEEP_DOMAINS; d++)
        fabric.schedule(sweep_items[s][8 * d], (d + offset) % LINKS, now + 2);
    sweep_wait(pass, 4000);
    for (int s = 0; s < SLICES; s++)
      ready_percent[s] = 100;
  endtask

  task automatic tag_sweep();
    int modes[6] = '{SWEEP_REVERSE, SWEEP_CHAIN, SWEEP_BURST, SWEEP_SINGLE, SWEEP_CHAIN, SWEEP_REVERSE};
    int offsets[6] = '{0, 0, 1, 2, 3, 2};
    int freed_order[SLICES][$];
    fabric.hold = 1;
    sweep_push(0, modes[0]);
    for (int pass = 0; pass < 6; pass++) begin
      if (pass + 1 < 6)
        sweep_push(pass + 1, modes[pass + 1]);
      sweep_gather(pass);

      // After a single pass the only free tag was the one just freed, so the requests that waited
      // took the tags in the order they were freed
      if (pass > 0 && modes[pass - 1] == SWEEP_SINGLE)
        for (int s = 0; s < SLICES; s++)
          foreach (sweep_items[s][i])
            if (sweep_items[s][i].tag != freed_order[s][i]) begin
              fail($sformatf("tag sweep %0d: %s took tag %0d while tag %0d was the only free one", pass,
                             sweep_items[s][i].request.describe(), sweep_items[s][i].tag, freed_order[s][i]));
              break;
            end
      for (int s = 0; s < SLICES; s++) begin
        freed_order[s].delete();
        foreach (sweep_items[s][i])
          freed_order[s].push_back(sweep_items[s][i].tag);
      end
      case (modes[pass])
        SWEEP_CHAIN: sweep_chain(pass, offsets[pass], pass < 3 ? 1 : 2);
        SWEEP_BURST: sweep_burst(pass, offsets[pass]);
        SWEEP_SINGLE: sweep_single(pass, offsets[pass]);
        default: sweep_reverse(pass, offsets[pass]);
      endcase
      note($sformatf("tag sweep %0d done", pass));
    end
    fabric.hold = 0;
    drain(3000);
  endtask

  // Pairs of requests in distinct domains; the younger of each completes first, then the older ones,
  // right behind on the same links or one every two cycles
  task automatic reorder_storm(int s, int pairs, bit paced);
    frg_completion head_items[$];
    frg_completion behind_items[$];
    longint start;
    fabric.hold = 1;
    for (int k = 0; k < pairs; k++) begin
      push_request(s, 500 + k, 0, OP_LOAD, 4);
      push_request(s, 500 + k, 0, OP_LOAD, 4);
    end
    for (int k = 0; k < pairs; k++) begin
      gather(s, 2, 500 + k);
      behind_items.push_back(gathered[1]);
      head_items.push_back(gathered[0]);
    end
    start = now + 4;
    foreach (behind_items[k])
      fabric.schedule(behind_items[k], k % 4, start);
    foreach (head_items[k])
      fabric.schedule(head_items[k], k % 4, paced ? start + 12 + 2 * k : start);
    gathered.delete();
    foreach (behind_items[k])
      gathered.push_back(behind_items[k]);
    foreach (head_items[k])
      gathered.push_back(head_items[k]);
    wait_responded(2000);
    if (paced) begin
      string line = "";
      foreach (head_items[k])
        line = {line, $sformatf(" %0d", head_items[k].request.latency)};
      note($sformatf("next-in-domain completions behind reorder-buffer writes, latencies:%s", line));
    end
    fabric.hold = 0;
    drain(2000);
  endtask

  // Ordering corner cases
  task automatic test_ordering();
    frg_request first;
    frg_request store;
    frg_completion held;
    frg_completion waiting[$];
    frg_completion heads[$];
    int link;
    int sent;
    int waited;
    xq_mode = 2;

    // A request of the other ordering kind waits until its domain has nothing outstanding
    fabric.hold = 1;
    for (int k = 0; k < 3; k++)
      push_request(0, 5, 0, OP_LOAD, 5);
    push_request(0, 5, 1, OP_STORE, 3);
    push_request(0, 6, 0, OP_LOAD, 2);
    for (int k = 0; k < 3; k++)
      push_request(1, 7, 1, OP_STORE, 4);
    push_request(1, 7, 0, OP_LOAD, 5);
    push_request(1, 8, 1, OP_LOAD, 1);
    wait_cycles(120);
    for (int s = 0; s < 2; s++)
      if (model.slices[s].unsent.size() + (driver[s].valid ? 1 : 0) + driver[s].script_header.size() != 2)
        fail($sformatf("slice %0d: %0d requests sent while a domain changed its ordering kind, expected 3",
                       s, 5 - model.slices[s].unsent.size() - (driver[s].valid ? 1 : 0) -
                       driver[s].script_header.size()));
    fabric.hold = 0;
    drain(2000);

    // DOMAINS domains at once on every slice; the next one waits, and holds its slice
    fabric.hold = 1;
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < DOMAINS + 8; k++)
        push_request(s, 300 + k, (k + s) % 2, OP_LOAD, 3);
    wait_cycles(300);
    for (int s = 0; s < SLICES; s++) begin
      sent = 0;
      foreach (fabric.pool[i])
        if (fabric.pool[i].slice == s)
          sent++;
      if (sent != DOMAINS)
        fail($sformatf("slice %0d sent %0d requests of distinct domains with no completion back, expected %0d",
                       s, sent, DOMAINS));
    end

    // The last eight domains finish, so the eight waiting ones take the entries they leave
    for (int s = 0; s < SLICES; s++) begin
      gather(s, 8, 300 + DOMAINS - 8);
      foreach (gathered[k])
        fabric.schedule(gathered[k], (k + s) % 4, now + 2);
    end
    wait_cycles(300);
    for (int s = 0; s < SLICES; s++) begin
      sent = 0;
      foreach (fabric.pool[i])
        if (fabric.pool[i].slice == s)
          sent++;
      if (sent != DOMAINS)
        fail($sformatf("slice %0d holds %0d domains after eight finished and eight more waited, expected %0d",
                       s, sent, DOMAINS));
    end
    fabric.hold = 0;
    drain(3000);

    // Every tag in use: with completions held each slice takes 256 requests and two more into its buffer
    fabric.hold = 1;
    profile_all(100, 40, 50, 5, 40, 20, 0, 5, 100000);
    waited = 0;
    while (waited < 2000 && model.open_total() < SLICES * ACCEPT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(100);
    traffic_off();
    for (int s = 0; s < SLICES; s++)
      if (model.slices[s].open_count != ACCEPT_LIMIT)
        fail($sformatf("slice %0d has %0d requests open with every completion held, expected %0d",
                       s, model.slices[s].open_count, ACCEPT_LIMIT));
    fabric.order = ORDER_RANDOM;
    fabric.hold = 0;
    drain(4000);
    fabric.order = ORDER_OLDEST;

    tag_sweep();

    // Completions behind older ones of their domain, all with tags of one parity, on every link at once.
    // The lanes and link buffers back up; order and data must hold, and the latency is reported.
    reorder_storm(5, 24, 1);
    $display("FIGURE latency_backlog_max %0d", model.backlog_latency_max);
    for (int s = 0; s < SLICES; s++)
      reorder_storm(s, 40, 0);

    // A congested link that returns credits one at a time, with a pinned two-flit strict store
    fabric.hold = 1;
    push_request(0, 9, 1, OP_LOAD, 5);
    gather(0, 1, 9);
    held = gathered[0];
    first = held.request;
    link = first.link;
    fabric.hold = 0;
    fabric.tx_pulse_gap[link] = 6;
    for (int s = 1; s < SLICES; s++)
      profile(s, 100, 100, 0, 0, 16, 0, 0, 0, 100000);
    wait_cycles(150);
    push_request(0, 9, 1, OP_STORE, 4);
    waited = 0;
    store = null;
    while (waited < 1500 && (store == null || !store.sent)) begin
      @(posedge clk);
      waited++;
      store = open_request(0, 9, 1);
    end
    if (store == null || !store.sent)
      fail($sformatf("strict store pinned to congested link %0d not sent after %0d cycles", link, waited));
    else
      note($sformatf("strict store left on congested link %0d after %0d cycles", store.link, waited));
    traffic_off();
    fabric.tx_pulse_gap[link] = 1;
    fabric.schedule(held, 0, now + 1);
    drain(3000);

    // Reorder-buffer releases are not starved by a busy response queue
    fabric.hold = 1;
    for (int k = 0; k < 3; k++) begin
      push_request(4, 20 + k, 0, OP_LOAD, 5);
      push_request(4, 20 + k, 0, OP_LOAD, 5);
    end
    for (int k = 0; k < 3; k++) begin
      gather(4, 2, 20 + k);
      heads.push_back(gathered[0]);
      waiting.push_back(gathered[1]);
    end
    for (int round = 0; round < 3; round++)
      for (int k = 0; k < 40; k++)
        push_request(4, 400 + k, 0, OP_STORE, 3);
    gather(4, 120, 400);
    foreach (waiting[k])
      fabric.schedule(waiting[k], 0, now + 4);
    foreach (heads[k])
      fabric.schedule(heads[k], 1, now + 14);
    foreach (gathered[k])
      fabric.schedule(gathered[k], k % 3 == 0 ? 2 : (k % 3 == 1 ? 3 : 0), now + 14 + k);
    waited = 0;
    while (waited < 400 && !(waiting[0].request.responded && waiting[1].request.responded &&
                             waiting[2].request.responded)) begin
      @(posedge clk);
      waited++;
    end
    foreach (waiting[k]) begin
      int delay = int'(waiting[k].request.response_cycle - heads[k].request.response_cycle);
      if (!waiting[k].request.responded)
        fail($sformatf("reorder-buffer completion %s never left while the response queue was busy",
                       waiting[k].request.describe()));
      else if (delay > AGE_LIMIT + LATENCY_BOUND + 2 * k)
        fail($sformatf("reorder-buffer completion %s left %0d cycles after its predecessor, above the age limit",
                       waiting[k].request.describe(), delay));
      else
        note($sformatf("reorder-buffer completion %0d left %0d cycles after its predecessor", k, delay));
    end
    fabric.hold = 0;
    drain(2000);

    // Strict domains pinned under load
    profile_all(60, 40, 50, 5, 6, 60, 2, 5, 100000);
    fabric.order = ORDER_RANDOM;
    wait_cycles(600);
    drain(3000);
    final_registers(0);
  endtask

  // Random mixes; the seed picks a link enable change or a core reset in the middle phase
  task automatic add_safe_stray();
    int s = int'(random.below(SLICES));
    int tag = 200 + int'(random.below(56));
    if (model.slices[s].open_count <= 120 && model.slices[s].by_tag[tag] == null)
      fabric.add_stray(s, tag, int'(random.below(LINKS)));
  endtask

  task automatic test_random();
    for (int phase = 0; phase < 3; phase++) begin
      int load = random.range(15, 60);
      int store = random.range(20, 100 - load);
      int atomic = random.range(0, 100 - load - store);
      int max_open = random.percent(50) ? random.range(8, 60) : 100000;
      profile_all(random.range(20, 100), load, store, atomic, random.range(2, 40), random.range(0, 70),
                  random.range(0, 4), random.range(0, 20), max_open);
      for (int s = 0; s < SLICES; s++) begin
        ready_percent[s] = random.percent(30) ? random.range(30, 90) : 100;
        driver[s].big_load_percent = random.range(0, 100);
      end
      fabric.order = int'((seed + longint'(phase)) % 3);
      fabric.latency_min = random.range(2, 20);
      fabric.latency_max = fabric.latency_min + random.range(0, 40);
      fabric.gap_percent = random.percent(50) ? random.range(1, 30) : 0;
      fabric.wrong_len_percent = random.percent(30) ? random.range(1, 10) : 0;
      for (int l = 0; l < LINKS; l++)
        fabric.tx_pulse_gap[l] = random.percent(20) ? random.range(2, 4) : 1;
      xq_mode = 2;
      xq_percent = random.range(0, 100);
      note($sformatf("phase %0d: loads %0d%% stores %0d%% atomics %0d%%, at most %0d open, order %0d, latency %0d to %0d",
                     phase, load, store, atomic, max_open, fabric.order, fabric.latency_min, fabric.latency_max));
      for (int step = 0; step < 14; step++) begin
        wait_cycles(50);
        add_safe_stray();
        if (phase == 1 && step == 3 && seed % 3 == 1)
          reg_write(REG_LINK_ENABLE, 32'(1 + random.below(14)));
        if (phase == 1 && step == 8 && seed % 3 == 1)
          reg_write(REG_LINK_ENABLE, 32'hF);
        if (phase == 1 && step == 5 && seed % 3 == 2) begin
          core_reset_pulse(RESET_CYCLES + int'(random.below(20)), 0.2);
          wait_core_up();
        end
      end
    end
    drain(4000);
    final_registers(1);
  endtask

  // Power-up: both resets fall just after time zero, so that a four-state run sees the edge, and are
  // held for their minimum lengths
  task automatic power_up();
    #(0.1);
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        #(real'(RESET_CYCLES) * period_ns + 0.25);
        rst_n = 1'b1;
      end
      begin
        #(real'(PRESET_CYCLES) * pclk_period_ns + 1.7);
        presetn = 1'b1;
      end
    join
    wait_core_up();
    wait_cycles(60);
    reg_read(REG_ID, 1);
    reg_read(REG_LINK_STATUS, 1);
    reg_read(REG_TX_CREDIT + 12'(4 * (seed % LINKS)), 1);
  endtask

  initial begin
    string text;
    int value;
    if ($value$plusargs("test=%s", text))
      test_name = text;
    if ($value$plusargs("seed=%d", value))
      seed = longint'(value);
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();

    model = new();
    if ($value$plusargs("trace=%d", value))
      model.trace_slice = value;
    if ($value$plusargs("max_errors=%d", value))
      error_print_limit = value;
    if ($value$plusargs("envelope_case=%s", text))
      envelope_only = text;
    fabric = new(model, seed);
    random = new(seed ^ 64'h7B7B_0000);
    for (int s = 0; s < SLICES; s++) begin
      driver[s] = new(s, seed);
      ready_percent[s] = 100;
      ready_forced_low[s] = 0;
      response_waiting[s] = 0;
      held_header[s] = '0;
      held_data[s] = '0;
    end
    foreach (xq_history_valid[i])
      xq_history_valid[i] = 0;
    $display("test %s seed %0d clk %0.3f ns", test_name, seed, period_ns);

    fork
      run_clk();
      run_pclk(3.3 + 0.9 * real'(seed % 7));
    join_none
    power_up();

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "loads": test_loads();
      "backpressure": test_backpressure();
      "stray": test_stray();
      "links": test_links();
      "passthrough": test_pass_through();
      "resets": test_resets();
      "ordering": test_ordering();
      "reorder": test_reorder();
      "envelope": test_envelope();
      "envelope_search": test_envelope_search();
      "random": begin
        test_random();
        // A second seed in the same run, from the drained state
        if ($value$plusargs("next_seed=%d", value)) begin
          seed = longint'(value);
          random = new(seed ^ 64'h7B7B_0000);
          fabric.random = new(seed ^ 64'hFAB0_0000);
          fabric.salt = mix64(seed ^ 64'hC0FF_EE00);
          for (int s = 0; s < SLICES; s++)
            driver[s] = new(s, seed);
          note($sformatf("second part, seed %0d", seed));
          test_random();
        end
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
