module bf_top
  import bf_pkg::*;
(
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         aresetn,

  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic         smp_first,
  input  logic [255:0] smp_data,

  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [63:0]  pix_data,
  output logic         pix_last,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  output logic         irq,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  input  logic         bist_mode,
  output logic         bist_done,
  output logic         bist_fail
);

  // resets

  logic core_rst_n;
  logic axi_rst_n;

  bf_reset_sync u_core_reset (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  bf_reset_sync u_axi_reset (
    .clk        (aclk),
    .rst_pin_n  (aresetn),
    .test_mode  (test_mode),
    .rst_sync_n (axi_rst_n)
  );

  // register file on aclk

  logic [4:0]        angle_count;
  logic [4:0]        tile_count;
  logic [4:0]        row_pitch;
  logic [15:0]       col_pitch;
  logic [11:0]       elem_pitch;
  logic [15:0]       x_origin;
  logic              apod_mode;
  logic [7:0]        apod_slope;
  logic [11:0]       phase_step;
  logic [15:0][15:0] tx_base;
  logic [15:0][15:0] tx_col_step;
  logic [15:0][7:0]  tx_row_step;
  logic              ctrl_request;
  logic              ctrl_bist;
  logic              ctrl_ack;
  logic              ctrl_ok;
  logic              sequencer_busy;
  logic              bist_busy;
  logic              win_ovf;
  logic              smp_resync;
  logic [19:0]       bist_fail_bits;
  logic [2:0]        event_toggle;
  logic              core_reset;

  bf_axil_regs u_regs (
    .aclk           (aclk),
    .rst_n          (axi_rst_n),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .irq            (irq),
    .angle_count    (angle_count),
    .tile_count     (tile_count),
    .row_pitch      (row_pitch),
    .col_pitch      (col_pitch),
    .elem_pitch     (elem_pitch),
    .x_origin       (x_origin),
    .apod_mode      (apod_mode),
    .apod_slope     (apod_slope),
    .phase_step     (phase_step),
    .tx_base        (tx_base),
    .tx_col_step    (tx_col_step),
    .tx_row_step    (tx_row_step),
    .ctrl_request   (ctrl_request),
    .ctrl_bist      (ctrl_bist),
    .ctrl_ack       (ctrl_ack),
    .ctrl_ok        (ctrl_ok),
    .core_reset     (core_reset),
    .core_busy      (sequencer_busy),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .win_ovf        (win_ovf),
    .smp_resync     (smp_resync),
    .bist_fail_bits (bist_fail_bits),
    .event_toggle   (event_toggle)
  );

  // core control

  logic                  frame_start;
  logic                  bist_start;
  logic                  bist_settled;
  logic [4:0]            frame_angles;
  logic [4:0]            frame_tiles;
  logic                  cfg_write;
  logic [3:0]            cfg_index;
  logic [3:0]            cfg_angle;
  logic                  cfg_we;
  logic [3:0]            cfg_addr;
  logic [15:0]           cfg_data;
  logic [3:0]            win_ovf_pulse;
  logic                  smp_resync_pulse;
  logic                  tile_done;
  logic                  frame_done;
  logic                  bist_end;

  bf_ctrl u_ctrl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .event_rst_n      (axi_rst_n),
    .ctrl_request     (ctrl_request),
    .ctrl_bist        (ctrl_bist),
    .ctrl_ack         (ctrl_ack),
    .ctrl_ok          (ctrl_ok),
    .angle_count      (angle_count),
    .tile_count       (tile_count),
    .row_pitch        (row_pitch),
    .col_pitch        (col_pitch),
    .elem_pitch       (elem_pitch),
    .x_origin         (x_origin),
    .apod_mode        (apod_mode),
    .apod_slope       (apod_slope),
    .phase_step       (phase_step),
    .tx_base          (tx_base),
    .tx_col_step      (tx_col_step),
    .tx_row_step      (tx_row_step),
    .sequencer_busy   (sequencer_busy),
    .smp_ready        (smp_ready),
    .pix_valid        (pix_valid),
    .bist_settled     (bist_settled),
    .bist_busy        (bist_busy),
    .bist_end         (bist_end),
    .frame_start      (frame_start),
    .bist_start       (bist_start),
    .frame_angles     (frame_angles),
    .frame_tiles      (frame_tiles),
    .cfg_write        (cfg_write),
    .cfg_index        (cfg_index),
    .cfg_angle        (cfg_angle),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .win_ovf_pulse    (win_ovf_pulse),
    .smp_resync_pulse (smp_resync_pulse),
    .tile_done        (tile_done),
    .frame_done       (frame_done),
    .win_ovf          (win_ovf),
    .smp_resync       (smp_resync),
    .event_toggle     (event_toggle),
    .core_reset       (core_reset)
  );

  // sample stream

  logic         load_start;
  logic         load_done;
  logic [3:0]   ld_valid;
  logic [2:0]   ld_chan;
  logic [5:0]   ld_addr;
  logic [255:0] ld_data;

  bf_sample_in u_sample_in (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_first  (smp_first),
    .smp_data   (smp_data),
    .load_start (load_start),
    .load_done  (load_done),
    .resync     (smp_resync_pulse),
    .ld_valid   (ld_valid),
    .ld_chan    (ld_chan),
    .ld_addr    (ld_addr),
    .ld_data    (ld_data)
  );

  // sequencer

  logic                  cmd_start;
  logic [3:0]            cmd_tile;
  logic                  cmd_valid;
  logic                  pixel_first;
  logic [LANES-1:0]      pixel_active;
  logic [LANES-1:0][1:0] pixel_bank;
  logic [LANES-1:0][8:0] pixel_address;
  logic                  readout_start;
  logic                  readout_done;
  logic                  tile_end;

  bf_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .frame_start   (frame_start),
    .frame_angles  (frame_angles),
    .frame_tiles   (frame_tiles),
    .busy          (sequencer_busy),
    .cfg_write     (cfg_write),
    .cfg_index     (cfg_index),
    .cfg_angle     (cfg_angle),
    .load_start    (load_start),
    .load_done     (load_done),
    .cmd_start     (cmd_start),
    .cmd_tile      (cmd_tile),
    .cmd_valid     (cmd_valid),
    .pixel_first   (pixel_first),
    .pixel_active  (pixel_active),
    .pixel_bank    (pixel_bank),
    .pixel_address (pixel_address),
    .readout_start (readout_start),
    .readout_done  (readout_done),
    .tile_end      (tile_end),
    .tile_done     (tile_done),
    .frame_done    (frame_done)
  );

  // memory bist

  logic        bist_en;
  logic        bist_req;
  logic        bist_we;
  logic        bist_cmp;
  logic        bist_data;
  logic [8:0]  bist_addr;
  logic        bist_clear;

  bf_mbist_ctrl u_mbist (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .bist_mode  (bist_mode),
    .start      (bist_start),
    .fail_bits  (bist_fail_bits),
    .settled    (bist_settled),
    .busy       (bist_busy),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .run_end    (bist_end),
    .bist_en    (bist_en),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_cmp   (bist_cmp),
    .bist_data  (bist_data),
    .bist_addr  (bist_addr),
    .bist_clear (bist_clear)
  );

  // partitions, south row west and east, then north row

  logic [3:0]                 ps_valid;
  logic [3:0][LANES*2*W-1:0]  ps_data;
  logic [3:0][3:0]            part_bist_fail;

  bf_part u_part0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .part_id    (2'd0),
    .ld_valid   (ld_valid[0]),
    .ld_chan    (ld_chan),
    .ld_addr    (ld_addr),
    .ld_data    (ld_data),
    .cmd_start  (cmd_start),
    .cmd_tile   (cmd_tile),
    .cmd_valid  (cmd_valid),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .ps_valid   (ps_valid[0]),
    .ps_data    (ps_data[0]),
    .win_ovf    (win_ovf_pulse[0]),
    .bist_en    (bist_en),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_cmp   (bist_cmp),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_addr  (bist_addr),
    .bist_fail  (part_bist_fail[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  bf_part u_part1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .part_id    (2'd1),
    .ld_valid   (ld_valid[1]),
    .ld_chan    (ld_chan),
    .ld_addr    (ld_addr),
    .ld_data    (ld_data),
    .cmd_start  (cmd_start),
    .cmd_tile   (cmd_tile),
    .cmd_valid  (cmd_valid),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .ps_valid   (ps_valid[1]),
    .ps_data    (ps_data[1]),
    .win_ovf    (win_ovf_pulse[1]),
    .bist_en    (bist_en),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_cmp   (bist_cmp),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_addr  (bist_addr),
    .bist_fail  (part_bist_fail[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  bf_part u_part2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .part_id    (2'd2),
    .ld_valid   (ld_valid[2]),
    .ld_chan    (ld_chan),
    .ld_addr    (ld_addr),
    .ld_data    (ld_data),
    .cmd_start  (cmd_start),
    .cmd_tile   (cmd_tile),
    .cmd_valid  (cmd_valid),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .ps_valid   (ps_valid[2]),
    .ps_data    (ps_data[2]),
    .win_ovf    (win_ovf_pulse[2]),
    .bist_en    (bist_en),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_cmp   (bist_cmp),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_addr  (bist_addr),
    .bist_fail  (part_bist_fail[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  bf_part u_part3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .part_id    (2'd3),
    .ld_valid   (ld_valid[3]),
    .ld_chan    (ld_chan),
    .ld_addr    (ld_addr),
    .ld_data    (ld_data),
    .cmd_start  (cmd_start),
    .cmd_tile   (cmd_tile),
    .cmd_valid  (cmd_valid),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .ps_valid   (ps_valid[3]),
    .ps_data    (ps_data[3]),
    .win_ovf    (win_ovf_pulse[3]),
    .bist_en    (bist_en),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_cmp   (bist_cmp),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_addr  (bist_addr),
    .bist_fail  (part_bist_fail[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // partial sums

  logic                    sum_valid;
  logic [LANES-1:0][W+1:0] sum_i;
  logic [LANES-1:0][W+1:0] sum_q;

  bf_sum_tree u_sum_tree (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .ps_valid  (ps_valid),
    .ps_data   (ps_data),
    .sum_valid (sum_valid),
    .sum_i     (sum_i),
    .sum_q     (sum_q)
  );

  // compound and readout share the pixel sram pins

  logic             read_request;
  logic [10:0]      read_pixel;
  logic [3:0]       sram_request;
  logic [3:0]       sram_write;
  logic [3:0][8:0]  sram_address;
  logic [3:0][63:0] sram_wdata;
  logic [3:0][63:0] sram_rdata;
  logic [3:0]       pixel_bist_fail;

  bf_compound u_compound (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .command_valid   (cmd_valid),
    .command_first   (pixel_first),
    .command_active  (pixel_active),
    .command_bank    (pixel_bank),
    .command_address (pixel_address),
    .sum_valid       (sum_valid),
    .sum_i           (sum_i),
    .sum_q           (sum_q),
    .readout_request (read_request),
    .readout_pixel   (read_pixel),
    .sram_request    (sram_request),
    .sram_write      (sram_write),
    .sram_address    (sram_address),
    .sram_wdata      (sram_wdata),
    .sram_rdata      (sram_rdata)
  );

  bf_pixel_out u_pixel_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .readout_start (readout_start),
    .readout_done  (readout_done),
    .tile_end      (tile_end),
    .read_request  (read_request),
    .read_pixel    (read_pixel),
    .sram_rdata    (sram_rdata),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_last      (pix_last)
  );

  // pixel srams

  for (genvar bank = 0; bank < 4; bank++) begin : pixel_sram
    logic        sram_req;
    logic        sram_bist_en;
    logic        sram_bist_men;
    logic        sram_bist_wen;
    logic        sram_bist_ren;
    logic [8:0]  sram_bist_addr;
    logic [63:0] sram_bist_din;

    bf_mbist_collar u_collar (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .bist_en        (bist_en),
      .bist_req       (bist_req),
      .bist_we        (bist_we),
      .bist_cmp       (bist_cmp),
      .bist_data      (bist_data),
      .bist_addr      (bist_addr),
      .bist_clear     (bist_clear),
      .req            (sram_request[bank]),
      .rdata          (sram_rdata[bank]),
      .sram_req       (sram_req),
      .sram_bist_en   (sram_bist_en),
      .sram_bist_men  (sram_bist_men),
      .sram_bist_wen  (sram_bist_wen),
      .sram_bist_ren  (sram_bist_ren),
      .sram_bist_addr (sram_bist_addr),
      .sram_bist_din  (sram_bist_din),
      .fail           (pixel_bist_fail[bank])
    );

    bf_sram_512x64 u_sram (
      .clk       (clk),
      .req       (sram_req),
      .we        (sram_write[bank]),
      .addr      (sram_address[bank]),
      .wdata     (sram_wdata[bank]),
      .rdata     (sram_rdata[bank]),
      .bist_en   (sram_bist_en),
      .bist_men  (sram_bist_men),
      .bist_wen  (sram_bist_wen),
      .bist_ren  (sram_bist_ren),
      .bist_addr (sram_bist_addr),
      .bist_din  (sram_bist_din)
    );
  end

  assign bist_fail_bits = {pixel_bist_fail, part_bist_fail[3], part_bist_fail[2], part_bist_fail[1], part_bist_fail[0]};

  // the top's own chains are stitched by the scan insertion
  assign scan_out[19:16] = '0;

  logic unused_inputs;

  assign unused_inputs = ^{s_axi_awprot, s_axi_arprot, s_axi_wstrb, scan_in[19:16]};

endmodule
