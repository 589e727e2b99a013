`timescale 1ns / 1ps

// SCAN_TOP selects bf_top, else bf_part
module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam real PERIOD_NS = 40.0;
  localparam int MARGIN = 32;
  localparam int MAX_CYCLES = 8192;

  logic              clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2) clk = ~clk;

`ifdef SCAN_TOP
  // both clocks carry the same test clock, in phase
  bf_top dut (
    .clk           (clk),
    .aclk          (clk),
    .rst_n         (1'b1),
    .aresetn       (1'b1),
    .smp_valid     (1'b0),
    .smp_ready     (),
    .smp_first     (1'b0),
    .smp_data      (256'b0),
    .pix_valid     (),
    .pix_ready     (1'b0),
    .pix_data      (),
    .pix_last      (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (12'b0),
    .s_axi_awprot  (3'b0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'b0),
    .s_axi_wstrb   (4'b0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (12'b0),
    .s_axi_arprot  (3'b0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .irq           (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_mode     (1'b0),
    .bist_done     (),
    .bist_fail     ()
  );
`else
  bf_part dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .part_id    (2'b0),
    .ld_valid   (1'b0),
    .ld_chan    (3'b0),
    .ld_addr    (6'b0),
    .ld_data    (256'b0),
    .cmd_start  (1'b0),
    .cmd_tile   (4'b0),
    .cmd_valid  (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (4'b0),
    .cfg_data   (16'b0),
    .ps_valid   (),
    .ps_data    (),
    .win_ovf    (),
    .bist_en    (1'b0),
    .bist_req   (1'b0),
    .bist_we    (1'b0),
    .bist_cmp   (1'b0),
    .bist_data  (1'b0),
    .bist_clear (1'b0),
    .bist_addr  (9'b0),
    .bist_fail  (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  int   chain_length [CHAINS];
  bit   history [CHAINS][MAX_CYCLES];
  int   checks [CHAINS];
  int   mismatches [CHAINS];
  int   first_cycle [CHAINS];
  logic first_value [CHAINS];
  bit   first_expected [CHAINS];

  // 0101... with the phase of the chain's index, then a single one that enters chain k in the
  // k-th cycle of the second part, so that two chains of equal length cannot stand in for each other
  function automatic bit pattern(int chain, int cycle, int alternating_cycles);
    if (cycle < alternating_cycles)
      return bit'((cycle + chain) % 2);
    return cycle - alternating_cycles == chain + 1;
  endfunction

  initial begin
    int longest;
    int length;
    int alternating_cycles;
    int total_cycles;
    int failed;
    int checked;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length))
        length = 0;
      chain_length[chain] = length;
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
      checks[chain] = 0;
      mismatches[chain] = 0;
    end
    alternating_cycles = longest + MARGIN;
    total_cycles = 2 * alternating_cycles + CHAINS;
    if (longest == 0 || total_cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: no +lengthK=N given, or %0d cycles for the longest chain of %0d exceed %0d",
               total_cycles, longest, MAX_CYCLES);
      $finish;
    end

    // inputs change at the falling edge, scan_out is sampled 1 ns before the rising edge
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        history[chain][cycle] = pattern(chain, cycle, alternating_cycles);
        scan_in[chain] = history[chain][cycle];
      end
      #(PERIOD_NS / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_length[chain] == 0 || cycle < chain_length[chain])
          continue;
        checks[chain]++;
        if (scan_out[chain] !== history[chain][cycle - chain_length[chain]]) begin
          if (mismatches[chain] == 0) begin
            first_cycle[chain] = cycle;
            first_value[chain] = scan_out[chain];
            first_expected[chain] = history[chain][cycle - chain_length[chain]];
          end
          mismatches[chain]++;
        end
      end
    end

    failed = 0;
    checked = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] == 0) begin
        $display("chain %0d: not checked", chain);
        continue;
      end
      checked++;
      if (mismatches[chain] == 0) begin
        $display("chain %0d: length %0d, %0d cycles compared, pass", chain, chain_length[chain], checks[chain]);
      end else begin
        failed++;
        $display("chain %0d: length %0d, %0d of %0d cycles differ, first in cycle %0d: scan_out %b, expected %b",
                 chain, chain_length[chain], mismatches[chain], checks[chain], first_cycle[chain],
                 first_value[chain], first_expected[chain]);
      end
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", checked, total_cycles);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, checked);
    $finish;
  end

endmodule
