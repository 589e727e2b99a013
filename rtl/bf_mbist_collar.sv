module bf_mbist_collar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic        bist_cmp,
  input  logic        bist_data,
  input  logic [8:0]  bist_addr,
  input  logic        bist_clear,
  input  logic        req,
  input  logic [63:0] rdata,
  output logic        sram_req,
  output logic        sram_bist_en,
  output logic        sram_bist_men,
  output logic        sram_bist_wen,
  output logic        sram_bist_ren,
  output logic [8:0]  sram_bist_addr,
  output logic [63:0] sram_bist_din,
  output logic        fail
);

  logic       enable_stage;
  logic       request_stage;
  logic       write_stage;
  logic       compare_stage;
  logic       data_stage;
  logic [8:0] address_stage;
  logic       hold_next;
  logic       hold;
  logic       data_pin;
  logic [2:0] compare_delay;
  logic [2:0] expect_delay;

  // command stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_stage <= 1'b0;
      request_stage <= 1'b0;
      write_stage <= 1'b0;
      compare_stage <= 1'b0;
      data_stage <= 1'b0;
      address_stage <= '0;
    end else begin
      enable_stage <= bist_en;
      request_stage <= bist_req;
      write_stage <= bist_we;
      compare_stage <= bist_cmp;
      data_stage <= bist_data;
      address_stage <= bist_addr;
    end
  end

  // The macro allows no access in the cycle before and the cycle after A_BIST_EN changes.
  // The command stage shows the change one cycle ahead, so both cycles are held from registers.
  assign hold_next = (bist_en ^ enable_stage) | (enable_stage ^ sram_bist_en);

  // A core reset clears A_BIST_MEN at once but A_BIST_EN only at the next clock edge, so an aborted
  // run also leaves the macro idle in the cycle before the edge, and the edge comes from a clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_bist_en <= 1'b0;
    end else begin
      sram_bist_en <= enable_stage;
    end
  end

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_bist_men <= 1'b0;
      sram_bist_wen <= 1'b0;
      sram_bist_ren <= 1'b0;
      sram_bist_addr <= '0;
      data_pin <= 1'b0;
      hold <= 1'b0;
    end else begin
      sram_bist_men <= request_stage & ~hold_next;
      sram_bist_wen <= write_stage;
      sram_bist_ren <= ~write_stage;
      sram_bist_addr <= address_stage;
      data_pin <= data_stage;
      hold <= hold_next;
    end
  end

  assign sram_bist_din = {64{data_pin}};
  assign sram_req = req & ~hold;

  // compare flag and expected bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_delay <= '0;
      expect_delay <= '0;
    end else begin
      compare_delay <= {compare_delay[1:0], compare_stage & request_stage & ~write_stage & ~hold_next};
      expect_delay <= {expect_delay[1:0], data_stage};
    end
  end

  // sticky fail bit
  // The register file samples it on aclk, so the core reset clears it on a clock edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_clear) begin
      fail <= 1'b0;
    end else if (compare_delay[2] && rdata != {64{expect_delay[2]}}) begin
      fail <= 1'b1;
    end
  end

endmodule
