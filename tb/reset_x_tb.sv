`timescale 1ns / 1ps

// RESET_X_TOP selects bf_top, else bf_part
module reset_x_tb;

  localparam real PERIOD_NS = 8.333;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 400;

  logic clk = 0;
  logic aclk = 0;
  logic rst_n = 0;
  logic aresetn = 0;

  always #(PERIOD_NS / 2) clk = ~clk;

  // aclk rises on every second clk edge, 0.3 ns behind it
  always @(posedge clk) begin
    #0.3;
    aclk = ~aclk;
  end

  // names of the control bits, most significant first
  string bit_names [$];

  task automatic name_bits(string name, int width);
    for (int index = width - 1; index >= 0; index--) begin
      if (width == 1)
        bit_names.push_back(name);
      else
        bit_names.push_back($sformatf("%s[%0d]", name, index));
    end
  endtask

`ifdef RESET_X_TOP
  logic         smp_ready;
  logic         pix_valid;
  logic         pix_last;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic [19:0]  scan_out;
  logic         bist_done;
  logic         bist_fail;
  logic [63:0]  pix_data;
  logic [31:0]  s_axi_rdata;

  bf_top dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .smp_valid     (1'b0),
    .smp_ready     (smp_ready),
    .smp_first     (1'b0),
    .smp_data      (256'b0),
    .pix_valid     (pix_valid),
    .pix_ready     (1'b0),
    .pix_data      (pix_data),
    .pix_last      (pix_last),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'b0),
    .s_axi_awprot  (3'b0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'b0),
    .s_axi_wstrb   (4'b0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'b0),
    .s_axi_arprot  (3'b0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (20'b0),
    .scan_out      (scan_out),
    .bist_mode     (1'b0),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  localparam int WIDTH = 35;

  initial begin
    name_bits("smp_ready", 1);
    name_bits("pix_valid", 1);
    name_bits("pix_last", 1);
    name_bits("s_axi_awready", 1);
    name_bits("s_axi_wready", 1);
    name_bits("s_axi_bvalid", 1);
    name_bits("s_axi_bresp", 2);
    name_bits("s_axi_arready", 1);
    name_bits("s_axi_rvalid", 1);
    name_bits("s_axi_rresp", 2);
    name_bits("irq", 1);
    name_bits("bist_done", 1);
    name_bits("bist_fail", 1);
    name_bits("scan_out", 20);
  end

  wire [WIDTH-1:0] control = {smp_ready, pix_valid, pix_last, s_axi_awready, s_axi_wready, s_axi_bvalid,
                              s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, irq, bist_done, bist_fail,
                              scan_out};
`else
  logic        ps_valid;
  logic        win_ovf;
  logic [3:0]  bist_fail;
  logic [3:0]  scan_out;
  logic [83:0] ps_data;

  bf_part dut (
    .clk        (clk),
    .rst_n      (rst_n),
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
    .ps_valid   (ps_valid),
    .ps_data    (ps_data),
    .win_ovf    (win_ovf),
    .bist_en    (1'b0),
    .bist_req   (1'b0),
    .bist_we    (1'b0),
    .bist_cmp   (1'b0),
    .bist_data  (1'b0),
    .bist_clear (1'b0),
    .bist_addr  (9'b0),
    .bist_fail  (bist_fail),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'b0),
    .scan_out   (scan_out)
  );

  localparam int WIDTH = 10;

  initial begin
    name_bits("ps_valid", 1);
    name_bits("win_ovf", 1);
    name_bits("bist_fail", 4);
    name_bits("scan_out", 4);
  end

  wire [WIDTH-1:0] control = {ps_valid, win_ovf, bist_fail, scan_out};
`endif

  initial begin
    int first_cycle [WIDTH];
    int last_cycle [WIDTH];
    int count [WIDTH];
    int bad;

    // both resets held for their minimum, 8 clk and 4 aclk cycles, with the clocks running
    repeat (RESET_CYCLES) @(posedge clk);
    #1.0;
    rst_n = 1;
    aresetn = 1;
    $display("resets released at %0.1f ns", $realtime);

    // every control output must be 0 or 1 in every cycle after the release, sampled before the edge
    foreach (count[index])
      count[index] = 0;
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(posedge clk);
      #(PERIOD_NS - 0.1);
      for (int index = 0; index < WIDTH; index++) begin
        if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
          if (count[index] == 0)
            first_cycle[index] = cycle;
          last_cycle[index] = cycle;
          count[index]++;
        end
      end
    end

    if (bit_names.size() != WIDTH) begin
      $display("RESET X FAIL: %0d bit names for %0d control bits", bit_names.size(), WIDTH);
      $finish;
    end
    bad = 0;
    for (int index = WIDTH - 1; index >= 0; index--) begin
      if (count[index] > 0) begin
        bad++;
        $display("unknown %s: %0d of %0d cycles, cycles %0d to %0d after release, now %b",
                 bit_names[WIDTH - 1 - index], count[index], RUN_CYCLES, first_cycle[index], last_cycle[index], control[index]);
      end
    end
    if (bad == 0)
      $display("RESET X PASS: %0d control bits known in all %0d cycles after release", WIDTH, RUN_CYCLES);
    else
      $display("RESET X FAIL: %0d of %0d control bits unknown after release", bad, WIDTH);
    $finish;
  end

endmodule
