module bf_pixel_out (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             readout_start,
  output logic             readout_done,
  output logic             tile_end,

  output logic             read_request,
  output logic [10:0]      read_pixel,
  input  logic [3:0][63:0] sram_rdata,

  output logic             pix_valid,
  input  logic             pix_ready,
  output logic [63:0]      pix_data,
  output logic             pix_last
);

  // a read reaches the buffer four edges after its request, so five
  // entries keep one pixel a cycle while pix_ready stays high
  localparam int SLOTS = 5;
  localparam logic [2:0] SLOT_LAST = 3'(SLOTS - 1);

  // read requests

  logic       reading;
  logic [2:0] allocated;
  logic       take;

  assign read_request = reading && allocated < 3'(SLOTS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_pixel <= '0;
    end else begin
      if (readout_start) begin
        reading <= 1'b1;
        read_pixel <= '0;
      end else if (read_request) begin
        read_pixel <= read_pixel + 11'd1;
        if (read_pixel == 11'd2047) begin
          reading <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocated <= '0;
    end else begin
      allocated <= allocated + 3'(read_request) - 3'(take);
    end
  end

  // pin register, sram edge, read-data register

  logic [2:0]      stage_valid;
  logic [2:0]      stage_last;
  logic [2:0][1:0] stage_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_last <= '0;
      stage_bank <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], read_request};
      stage_last <= {stage_last[1:0], read_pixel == 11'd2047};
      stage_bank <= {stage_bank[1:0], read_pixel[1:0]};
    end
  end

  // buffer

  logic [SLOTS-1:0][63:0] slot_data;
  logic [SLOTS-1:0]       slot_last;
  logic [2:0]             slot_write;
  logic [2:0]             slot_read;
  logic [2:0]             slot_count;

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      slot_data[slot_write] <= sram_rdata[stage_bank[2]];
      slot_last[slot_write] <= stage_last[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_write <= '0;
      slot_read <= '0;
      slot_count <= '0;
    end else begin
      if (stage_valid[2]) begin
        slot_write <= slot_write == SLOT_LAST ? 3'd0 : slot_write + 3'd1;
      end
      if (take) begin
        slot_read <= slot_read == SLOT_LAST ? 3'd0 : slot_read + 3'd1;
      end
      slot_count <= slot_count + 3'(stage_valid[2]) - 3'(take);
    end
  end

  // output register

  assign take = slot_count != 3'd0 && (!pix_valid || pix_ready);
  assign tile_end = pix_valid && pix_ready && pix_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_last <= 1'b0;
      readout_done <= 1'b0;
    end else begin
      readout_done <= tile_end;
      if (take) begin
        pix_valid <= 1'b1;
        pix_last <= slot_last[slot_read];
      end else if (pix_ready) begin
        pix_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      pix_data <= slot_data[slot_read];
    end
  end

endmodule
