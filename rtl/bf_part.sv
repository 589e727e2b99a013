module bf_part
  import bf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [1:0]          part_id,
  input  logic                ld_valid,
  input  logic [2:0]          ld_chan,
  input  logic [5:0]          ld_addr,
  input  logic [255:0]        ld_data,
  input  logic                cmd_start,
  input  logic [3:0]          cmd_tile,
  input  logic                cmd_valid,
  input  logic                cfg_we,
  input  logic [3:0]          cfg_addr,
  input  logic [15:0]         cfg_data,
  output logic                ps_valid,
  output logic [PS_WIDTH-1:0] ps_data,
  output logic                win_ovf,
  input  logic                bist_en,
  input  logic                bist_req,
  input  logic                bist_we,
  input  logic                bist_cmp,
  input  logic                bist_data,
  input  logic                bist_clear,
  input  logic [8:0]          bist_addr,
  output logic [3:0]          bist_fail,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out
);

  if (LANES < 1 || LANES > 3) begin : lanes_check
    $error("bf_pkg::LANES must be 1 to 3");
  end

  // A command loads the drain count at edge 2, so the compute gate stays open through edge 20,
  // two edges after the partial sums are registered at edge 18.
  localparam int DRAIN_CYCLES = 18;

  // reset release
  // The release is registered at the pins, so that the clears are timed inside the partition and
  // not from the top's synchronizer. Test mode takes the pin, as the top's synchronizers do.

  logic release_q;
  logic part_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_q <= 1'b0;
    end else begin
      release_q <= 1'b1;
    end
  end

  assign part_rst_n = test_mode ? rst_n : release_q;

  logic load_clk;
  logic compute_clk;

  // partition input register

  logic         ld_valid_q;
  logic [2:0]   ld_chan_q;
  logic [5:0]   ld_addr_q;
  logic [255:0] ld_data_q;
  logic [1:0]   part_id_q;
  logic         cmd_start_q;
  logic [3:0]   cmd_tile_q;
  logic         cmd_valid_q;
  logic         cfg_we_q;
  logic [3:0]   cfg_addr_q;
  logic [15:0]  cfg_data_q;
  logic         bist_en_q;
  logic         bist_req_q;
  logic         bist_we_q;
  logic         bist_cmp_q;
  logic         bist_data_q;
  logic         bist_clear_q;
  logic [8:0]   bist_addr_q;

  always_ff @(posedge clk or negedge part_rst_n) begin
    if (!part_rst_n) begin
      ld_valid_q <= 1'b0;
      part_id_q <= '0;
      cmd_start_q <= 1'b0;
      cmd_tile_q <= '0;
      cmd_valid_q <= 1'b0;
      cfg_we_q <= 1'b0;
      cfg_addr_q <= '0;
      cfg_data_q <= '0;
      bist_en_q <= 1'b0;
      bist_req_q <= 1'b0;
      bist_we_q <= 1'b0;
      bist_cmp_q <= 1'b0;
      bist_data_q <= 1'b0;
      bist_clear_q <= 1'b0;
      bist_addr_q <= '0;
    end else begin
      ld_valid_q <= ld_valid;
      part_id_q <= part_id;
      cmd_start_q <= cmd_start;
      cmd_tile_q <= cmd_tile;
      cmd_valid_q <= cmd_valid;
      cfg_we_q <= cfg_we;
      cfg_addr_q <= cfg_addr;
      cfg_data_q <= cfg_data;
      bist_en_q <= bist_en;
      bist_req_q <= bist_req;
      bist_we_q <= bist_we;
      bist_cmp_q <= bist_cmp;
      bist_data_q <= bist_data;
      bist_clear_q <= bist_clear;
      bist_addr_q <= bist_addr;
    end
  end

  // The load gate opens on ld_valid at the pin, so the beat registers below take exactly
  // the accepted beats and hold the last one while it is written.
  bf_clock_gate u_load_gate (
    .clk       (clk),
    .enable    (ld_valid),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .gclk      (load_clk)
  );

  always_ff @(posedge load_clk) begin
    ld_chan_q <= ld_chan;
    ld_addr_q <= ld_addr;
    ld_data_q <= ld_data;
  end

  // configuration registers

  logic [4:0]  row_pitch;
  logic [15:0] col_pitch;
  logic [11:0] elem_pitch;
  logic [15:0] x_origin;
  logic        apod_mode;
  logic [7:0]  apod_slope;
  logic [11:0] phase_step;
  logic [15:0] tx_base;
  logic [15:0] tx_col_step;
  logic [7:0]  tx_row_step;

  always_ff @(posedge clk or negedge part_rst_n) begin
    if (!part_rst_n) begin
      row_pitch <= 5'd16;
      col_pitch <= '0;
      elem_pitch <= '0;
      x_origin <= '0;
      apod_mode <= 1'b0;
      apod_slope <= '0;
      phase_step <= '0;
      tx_base <= '0;
      tx_col_step <= '0;
      tx_row_step <= '0;
    end else if (cfg_we_q) begin
      case (cfg_addr_q)
        4'd0: row_pitch <= cfg_data_q[4:0];
        4'd1: col_pitch <= cfg_data_q;
        4'd2: elem_pitch <= cfg_data_q[11:0];
        4'd3: x_origin <= cfg_data_q;
        4'd4: begin
          apod_slope <= cfg_data_q[15:8];
          apod_mode <= cfg_data_q[0];
        end
        4'd5: phase_step <= cfg_data_q[11:0];
        4'd6: tx_base <= cfg_data_q;
        4'd7: tx_col_step <= cfg_data_q;
        4'd8: tx_row_step <= cfg_data_q[7:0];
        default: ;
      endcase
    end
  end

  // compute gate

  logic                     compute_active;
  logic [COMMAND_WIDTH-1:0] command_count;
  logic [4:0]               drain_count;
  logic                     compute_enable;

  always_ff @(posedge clk or negedge part_rst_n) begin
    if (!part_rst_n) begin
      compute_active <= 1'b0;
      command_count <= '0;
      drain_count <= '0;
    end else begin
      if (cmd_start_q) begin
        compute_active <= 1'b1;
        command_count <= '0;
      end else if (cmd_valid_q) begin
        command_count <= command_count + 1'b1;
        if (command_count == COMMAND_WIDTH'(COMMANDS - 1)) begin
          compute_active <= 1'b0;
        end
      end
      if (cmd_valid_q) begin
        drain_count <= 5'(DRAIN_CYCLES);
      end else if (drain_count != '0) begin
        drain_count <= drain_count - 1'b1;
      end
    end
  end

  assign compute_enable = cmd_start_q | compute_active | (drain_count != '0);

  bf_clock_gate u_compute_gate (
    .clk       (clk),
    .enable    (compute_enable),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .gclk      (compute_clk)
  );

  // delay unit

  logic                               rd_valid;
  logic [2:0]                         rd_chan;
  logic [7:0]                         rd_word;
  logic                               lane_first;
  logic                               lane_last;
  logic [LANES-1:0]                   lane_term;
  logic [LANES-1:0][2:0]              lane_index;
  logic [LANES-1:0][3:0]              lane_fraction;
  logic [LANES-1:0][WEIGHT_WIDTH-1:0] lane_weight;
  logic [LANES-1:0][7:0]              lane_phase;
  logic                               overflow;

  bf_delay u_delay (
    .clk           (compute_clk),
    .rst_n         (part_rst_n),
    .part_id       (part_id_q),
    .start         (cmd_start_q),
    .tile          (cmd_tile_q),
    .command       (cmd_valid_q),
    .row_pitch     (row_pitch),
    .col_pitch     (col_pitch),
    .elem_pitch    (elem_pitch),
    .x_origin      (x_origin),
    .apod_mode     (apod_mode),
    .apod_slope    (apod_slope),
    .phase_step    (phase_step),
    .tx_base       (tx_base),
    .tx_col_step   (tx_col_step),
    .tx_row_step   (tx_row_step),
    .rd_valid      (rd_valid),
    .rd_chan       (rd_chan),
    .rd_word       (rd_word),
    .lane_first    (lane_first),
    .lane_last     (lane_last),
    .lane_term     (lane_term),
    .lane_index    (lane_index),
    .lane_fraction (lane_fraction),
    .lane_weight   (lane_weight),
    .lane_phase    (lane_phase),
    .overflow      (overflow)
  );

  // sample banks

  logic [255:0] rd_data;

  bf_sample_mem u_sample_mem (
    .clk        (clk),
    .rst_n      (part_rst_n),
    .ld_valid   (ld_valid_q),
    .ld_chan    (ld_chan_q),
    .ld_addr    (ld_addr_q),
    .ld_data    (ld_data_q),
    .rd_valid   (rd_valid),
    .rd_chan    (rd_chan),
    .rd_word    (rd_word),
    .rd_data    (rd_data),
    .bist_en    (bist_en_q),
    .bist_req   (bist_req_q),
    .bist_we    (bist_we_q),
    .bist_cmp   (bist_cmp_q),
    .bist_data  (bist_data_q),
    .bist_addr  (bist_addr_q),
    .bist_clear (bist_clear_q),
    .bist_fail  (bist_fail)
  );

  // gather and lanes

  logic [LANES-1:0][31:0]  sample0;
  logic [LANES-1:0][31:0]  sample1;
  logic [LANES-1:0][W-1:0] sum_i;
  logic [LANES-1:0][W-1:0] sum_q;
  logic [LANES-1:0]        sum_valid;

  bf_gather u_gather (
    .window (rd_data),
    .index  (lane_index),
    .first  (sample0),
    .second (sample1)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_unit
    bf_lane u_lane (
      .clk       (compute_clk),
      .rst_n     (part_rst_n),
      .first     (lane_first),
      .last      (lane_last),
      .term      (lane_term[lane]),
      .fraction  (lane_fraction[lane]),
      .weight    (lane_weight[lane]),
      .sample0   (sample0[lane]),
      .sample1   (sample1[lane]),
      .phase     (lane_phase[lane]),
      .sum_i     (sum_i[lane]),
      .sum_q     (sum_q[lane]),
      .sum_valid (sum_valid[lane])
    );
  end

  // partition output register

  always_ff @(posedge compute_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (sum_valid[lane]) begin
        ps_data[2*W*lane +: W] <= sum_i[lane];
        ps_data[2*W*lane + W +: W] <= sum_q[lane];
      end
    end
  end

  always_ff @(posedge clk or negedge part_rst_n) begin
    if (!part_rst_n) begin
      ps_valid <= 1'b0;
      win_ovf <= 1'b0;
    end else begin
      ps_valid <= sum_valid[0];
      win_ovf <= overflow;
    end
  end

  // chains are stitched by scan insertion
  assign scan_out = '0;

endmodule
