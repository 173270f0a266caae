// Four-state reset check of frg_top: no control output unknown after reset
`timescale 1ns/1ps

module frg_top_reset_x_tb;
  localparam real CLK_PERIOD = 0.943;
  localparam real PCLK_PERIOD = 10.0;
  localparam int RESET_CYCLES = 64;
  localparam int PRESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 512;

  // Clocks, resets and idle inputs
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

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

  // Control outputs
  localparam int OUTPUTS = 9;
  string names [OUTPUTS] = '{"l2_req_ready", "l2_rsp_valid", "l2_up", "link_tx_valid",
                             "link_rx_credit", "link_up", "xq_out_valid", "apb_pready", "apb_pslverr"};
  logic [7:0] values [OUTPUTS];
  int unknown [OUTPUTS];
  int first [OUTPUTS];

  always_comb begin
    values[0] = l2_req_ready;
    values[1] = l2_rsp_valid;
    values[2] = {7'd0, l2_up};
    values[3] = {4'd0, link_tx_valid};
    values[4] = {4'd0, link_rx_credit};
    values[5] = {7'd0, link_up};
    values[6] = {7'd0, xq_out_valid};
    values[7] = {7'd0, apb_pready};
    values[8] = {7'd0, apb_pslverr};
  end

  int failed = 0;

  initial begin
    foreach (unknown[i]) begin
      unknown[i] = 0;
      first[i] = -1;
    end

    // Both resets from time zero, each for its minimum pulse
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

    // Outputs read in the middle of each clk cycle
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < OUTPUTS; i++)
        if ($isunknown(values[i])) begin
          if (first[i] < 0)
            first[i] = cycle;
          unknown[i]++;
        end
    end

    for (int i = 0; i < OUTPUTS; i++)
      if (unknown[i] != 0) begin
        $display("RESET X FAIL %s unknown in %0d of %0d cycles, first %0d cycles after release",
                 names[i], unknown[i], CHECK_CYCLES, first[i]);
        failed++;
      end else
        $display("known %s in %0d cycles", names[i], CHECK_CYCLES);
    if (failed == 0)
      $display("RESET X PASS frg_top, %0d outputs for %0d cycles after reset", OUTPUTS, CHECK_CYCLES);
    else
      $error("RESET X FAIL frg_top, %0d of %0d outputs unknown", failed, OUTPUTS);
    $finish;
  end
endmodule
