`timescale 1ns / 1ps

// With +bist_stop the run ends at the first read of BIST_FAIL, before the frame that bist_mode runs next.
module bist_fail_monitor (
  input logic        clk_sample,
  input logic        aclk_sample,
  input longint      cycle,
  input logic        arvalid,
  input logic        arready,
  input logic [11:0] araddr,
  input logic        rvalid,
  input logic        rready,
  input logic [31:0] rdata,
  input logic [1:0]  rresp,
  input logic        bist_done,
  input logic        bist_fail
);

  localparam logic [11:0] ADDRESS_BIST_FAIL = 12'h140;

  bit read_pending = 0;
  bit done_seen = 0;

  always @(posedge clk_sample) begin
    if (bist_done === 1'b1 && !done_seen)
      $display("MONITOR bist_done rose in cycle %0d, bist_fail %b", cycle, bist_fail);
    done_seen = (bist_done === 1'b1);
  end

  always @(posedge aclk_sample) begin
    if (read_pending && rvalid && rready) begin
      read_pending = 0;
      $display("MONITOR BIST_FAIL 0x%08h response %0d bist_done %b bist_fail %b cycle %0d",
               rdata, rresp, bist_done, bist_fail, cycle);
      if ($test$plusargs("bist_stop"))
        $finish;
    end
    if (arvalid && arready)
      read_pending = (araddr == ADDRESS_BIST_FAIL);
  end

endmodule

bind bf_tb bist_fail_monitor u_bist_fail_monitor (
  .clk_sample  (clk_sample),
  .aclk_sample (aclk_sample),
  .cycle       (cycle),
  .arvalid     (s_axi_arvalid),
  .arready     (s_axi_arready),
  .araddr      (s_axi_araddr),
  .rvalid      (s_axi_rvalid),
  .rready      (s_axi_rready),
  .rdata       (s_axi_rdata),
  .rresp       (s_axi_rresp),
  .bist_done   (bist_done),
  .bist_fail   (bist_fail)
);
