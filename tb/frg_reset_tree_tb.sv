// Reset tree bench of frg_top
`timescale 1ns/1ps

module frg_reset_tree_tb;
  localparam int PERIOD_PS = 943;
  localparam int LOW_PS = 472;
  localparam real PCLK_PERIOD = 10.0;
  localparam int RESET_CYCLES = 64;
  localparam int PRESET_CYCLES = 4;
  localparam int TRAFFIC_CYCLES = 120;
  localparam int HOLD_CYCLES = 30;
  localparam int TX_CREDITS = 32;
  localparam int EDGE_WINDOW_PS = 20;
  localparam int PULSES = 8;

  // How long before a rising edge of clk each pulse of rst_n falls, in ps
  int lead_ps [PULSES] = '{100, 100, 100, 30, 300, 470, 700, 850};

  // Clocks, resets and ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic [7:0]    l2_req_valid = '0;
  logic [511:0]  l2_req_header = '0;
  logic [1023:0] l2_req_data = '0;
  logic [127:0]  l2_req_mask = '0;
  logic [7:0]    l2_rsp_ready = '1;
  logic [3:0]    link_tx_credit = '0;
  logic [3:0]    link_rx_valid = '0;
  logic [511:0]  link_rx_flit = '0;
  logic          xq_in_valid = 1'b0;
  logic [511:0]  xq_in_data = '0;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [8:0]    scan_in = '0;

  wire [8:0]    scan_out;
  wire [7:0]    l2_req_ready;
  wire [7:0]    l2_rsp_valid;
  wire [255:0]  l2_rsp_header;
  wire [2047:0] l2_rsp_data;
  wire          l2_up;
  wire [3:0]    link_tx_valid;
  wire [511:0]  link_tx_flit;
  wire [3:0]    link_rx_credit;
  wire          link_up;
  wire          xq_out_valid;
  wire [511:0]  xq_out_data;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  frg_top dut (.*);

  initial forever begin
    #(LOW_PS / 1000.0);
    clk = 1'b1;
    #((PERIOD_PS - LOW_PS) / 1000.0);
    clk = 1'b0;
  end

  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // Results
  int failures = 0;
  bit judging = 0;
  int release_changes = 0;
  int release_late = 0;
  int release_falls = 0;
  int latest_phase_ps = 0;
  int down_cycles = 0;
  int down_busy = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("RESET TREE FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  // Time since the last rising edge of clk, counted on the grid of the first edge, so that a change
  // in the time step of an edge reads 0 whichever process runs first
  longint first_rise_ps = -1;

  function automatic longint time_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  always @(posedge clk)
    if (first_rise_ps < 0)
      first_rise_ps = time_ps();

  function automatic int phase_ps();
    return int'((time_ps() - first_rise_ps) % PERIOD_PS);
  endfunction

  // Release net timing
  always @(dut.release_n) begin
    int phase;
    phase = phase_ps();
    if (judging) begin
      release_changes++;
      if (dut.release_n === 1'b0)
        release_falls++;
      if (phase > latest_phase_ps)
        latest_phase_ps = phase;
      if (phase > EDGE_WINDOW_PS) begin
        release_late++;
        fail($sformatf("release_n went to %b %0d ps after a rising edge of clk, rst_n %b", dut.release_n, phase, rst_n));
      end
    end
  end

  // Peer fabric
  int tx_to_give [4];
  int rx_credits [4];
  bit [10:0] pending [4][$];
  bit was_up = 0;
  bit hold_odd = 0;
  logic [7:0] ready_before;
  logic [7:0] valid_before;

  always @(negedge clk) begin
    // Ports while l2_up is low
    if (judging && l2_up !== 1'b1) begin
      down_cycles++;
      if (l2_req_ready !== 8'h00 || l2_rsp_valid !== 8'h00) begin
        down_busy++;
        fail($sformatf("l2_up %b with l2_req_ready %b and l2_rsp_valid %b", l2_up, l2_req_ready, l2_rsp_valid));
      end
    end
    ready_before = l2_req_ready;
    valid_before = l2_rsp_valid;

    if (link_up !== 1'b1) begin
      for (int l = 0; l < 4; l++) begin
        tx_to_give[l] = 0;
        rx_credits[l] = 0;
        pending[l].delete();
      end
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (!was_up)
          tx_to_give[l] = TX_CREDITS;
        if (link_tx_valid[l] === 1'b1) begin
          pending[l].push_back({link_tx_flit[128 * l + 16 +: 3], link_tx_flit[128 * l + 8 +: 8]});
          tx_to_give[l]++;
        end
        if (link_rx_credit[l] === 1'b1)
          rx_credits[l]++;
      end
    end
    was_up = link_up === 1'b1;

    for (int l = 0; l < 4; l++) begin
      link_tx_credit[l] = tx_to_give[l] > 0;
      if (tx_to_give[l] > 0)
        tx_to_give[l]--;
      link_rx_valid[l] = pending[l].size() > 0 && rx_credits[l] > 0;
      link_rx_flit[128 * l +: 128] = {$urandom, $urandom, $urandom, $urandom};
      if (link_rx_valid[l]) begin
        bit [10:0] packet;
        packet = pending[l].pop_front();
        rx_credits[l]--;
        link_rx_flit[128 * l +: 24] = {4'h0, 1'b0, packet[10:8], packet[7:0], 6'h0, 2'd1};
      end
    end

    // Loads of any size in eight relaxed domains, on every slice in a quarter of the cycles, which is
    // half of what the links carry
    for (int s = 0; s < 8; s++) begin
      l2_req_valid[s] = $urandom_range(3) == 0;
      l2_req_header[64 * s +: 64] = {2'b00, 2'd0, 3'($urandom_range(5)), 1'b0, 10'($urandom_range(7)),
                                     10'($urandom), 4'($urandom), $urandom};
      l2_rsp_ready[s] = !(hold_odd && s % 2 == 1);
    end
  end

  // One rst_n pulse
  task automatic pulse(int index);
    int falls = release_falls;
    int down = down_cycles;
    @(posedge clk);
    #((PERIOD_PS - lead_ps[index]) / 1000.0);
    rst_n = 1'b0;
    $display("pulse %0d: rst_n falls %0d ps before an edge, l2_req_ready %b, l2_rsp_valid %b", index, lead_ps[index],
             ready_before, valid_before);
    if (ready_before === 8'h00 || valid_before === 8'h00)
      fail($sformatf("pulse %0d: l2_req_ready %b and l2_rsp_valid %b before the fall, so there was nothing to check",
                     index, ready_before, valid_before));
    #(RESET_CYCLES * PERIOD_PS / 1000.0);
    rst_n = 1'b1;
    hold_odd = 0;
    wait_up(index);
    if (release_falls == falls)
      fail($sformatf("pulse %0d: release_n never fell", index));
    if (down_cycles == down)
      fail($sformatf("pulse %0d: l2_up never went low", index));
  endtask

  task automatic wait_up(int index);
    int waited = 0;
    while (l2_up !== 1'b1 && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    if (l2_up !== 1'b1)
      fail($sformatf("pulse %0d: l2_up still low 40 cycles after rst_n rose", index));
  endtask

  initial begin
    // Both resets from time zero for their minimum pulses
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
      end
      begin
        repeat (PRESET_CYCLES) @(posedge pclk);
        @(negedge pclk) presetn = 1'b1;
      end
    join
    wait_up(-1);
    judging = 1;

    for (int p = 0; p < PULSES; p++) begin
      repeat (TRAFFIC_CYCLES - HOLD_CYCLES) @(negedge clk);
      // The odd slices hold their responses, so that l2_rsp_valid is high when rst_n falls
      hold_odd = 1;
      repeat (HOLD_CYCLES) @(negedge clk);
      pulse(p);
    end
    repeat (TRAFFIC_CYCLES) @(negedge clk);

    $display("RESET TREE release_n changed %0d times, %0d of them more than %0d ps after a rising edge (latest %0d ps)",
             release_changes, release_late, EDGE_WINDOW_PS, latest_phase_ps);
    $display("RESET TREE l2_up low in %0d cycles, the L2 ports busy in %0d of them", down_cycles, down_busy);
    if (failures == 0)
      $display("RESET TREE PASS frg_top, %0d pulses of rst_n", PULSES);
    else
      $error("RESET TREE FAIL frg_top, %0d checks failed", failures);
    $finish;
  end
endmodule
