// Four-state reset check of frg_slice: no control output unknown after reset
`timescale 1ns/1ps

module frg_slice_reset_x_tb;
  localparam real CLK_PERIOD = 0.943;
  localparam int RESET_CYCLES = 64;
  localparam int CHECK_CYCLES = 512;

  // Clock, reset and idle inputs
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  logic          l2_req_valid = 1'b0;
  logic [63:0]   l2_req_header = '0;
  logic [127:0]  l2_req_data = '0;
  logic [15:0]   l2_req_mask = '0;
  logic          l2_rsp_ready = 1'b1;
  logic          tx_credit = 1'b0;
  logic [3:0]    rx_valid = '0;
  logic [511:0]  rx_flit = '0;
  logic [3:0]    link_enable = 4'hf;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [7:0]    scan_in = '0;

  wire         l2_req_ready;
  wire         l2_rsp_valid;
  wire [31:0]  l2_rsp_header;
  wire [255:0] l2_rsp_data;
  wire         tx_valid;
  wire [127:0] tx_flit;
  wire [3:0]   tx_links;
  wire         tx_last;
  wire [3:0]   rx_credit;
  wire         stat_drop;
  wire [3:0]   stat_link_busy;
  wire [7:0]   scan_out;

  frg_slice dut (.*);

  // Control outputs
  localparam int OUTPUTS = 8;
  string names [OUTPUTS] = '{"l2_req_ready", "l2_rsp_valid", "tx_valid", "tx_links",
                             "tx_last", "rx_credit", "stat_drop", "stat_link_busy"};
  logic [3:0] values [OUTPUTS];
  int unknown [OUTPUTS];
  int first [OUTPUTS];

  always_comb begin
    values[0] = {3'd0, l2_req_ready};
    values[1] = {3'd0, l2_rsp_valid};
    values[2] = {3'd0, tx_valid};
    values[3] = tx_links;
    values[4] = {3'd0, tx_last};
    values[5] = rx_credit;
    values[6] = {3'd0, stat_drop};
    values[7] = stat_link_busy;
  end

  int failed = 0;

  initial begin
    foreach (unknown[i]) begin
      unknown[i] = 0;
      first[i] = -1;
    end

    // Reset from time zero for its minimum pulse
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;

    // Outputs read in the middle of each cycle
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
      $display("RESET X PASS frg_slice, %0d outputs for %0d cycles after reset", OUTPUTS, CHECK_CYCLES);
    else
      $error("RESET X FAIL frg_slice, %0d of %0d outputs unknown", failed, OUTPUTS);
    $finish;
  end
endmodule
