module bf_ctrl (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              event_rst_n,

  input  logic              ctrl_request,
  input  logic              ctrl_bist,
  output logic              ctrl_ack,
  output logic              ctrl_ok,

  input  logic [4:0]        angle_count,
  input  logic [4:0]        tile_count,
  input  logic [4:0]        row_pitch,
  input  logic [15:0]       col_pitch,
  input  logic [11:0]       elem_pitch,
  input  logic [15:0]       x_origin,
  input  logic              apod_mode,
  input  logic [7:0]        apod_slope,
  input  logic [11:0]       phase_step,
  input  logic [15:0][15:0] tx_base,
  input  logic [15:0][15:0] tx_col_step,
  input  logic [15:0][7:0]  tx_row_step,

  input  logic              sequencer_busy,
  input  logic              smp_ready,
  input  logic              pix_valid,
  input  logic              bist_settled,
  input  logic              bist_busy,
  input  logic              bist_end,
  output logic              frame_start,
  output logic              bist_start,
  output logic [4:0]        frame_angles,
  output logic [4:0]        frame_tiles,

  input  logic              cfg_write,
  input  logic [3:0]        cfg_index,
  input  logic [3:0]        cfg_angle,
  output logic              cfg_we,
  output logic [3:0]        cfg_addr,
  output logic [15:0]       cfg_data,

  input  logic [3:0]        win_ovf_pulse,
  input  logic              smp_resync_pulse,
  input  logic              tile_done,
  input  logic              frame_done,
  output logic              win_ovf,
  output logic              smp_resync,
  output logic [2:0]        event_toggle,
  output logic              core_reset
);

  // request from aclk, four-phase handshake

  logic request_seen;
  logic request_open;
  logic start_allowed;
  logic bist_allowed;

  // the live request is checked too, so that a request withdrawn by an
  // aclk reset in this cycle is never taken with a half-reset register file
  assign request_open = request_seen && ctrl_request && !ctrl_ack && bist_settled;
  assign start_allowed = !sequencer_busy && !bist_busy;
  assign bist_allowed = !sequencer_busy && !bist_busy && !smp_ready && !pix_valid;
  assign frame_start = request_open && !ctrl_bist && start_allowed;
  assign bist_start = request_open && ctrl_bist && bist_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= ctrl_request;
    end
  end

  // The register file samples the answer on aclk, so the core reset clears it on a clock edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_ack <= 1'b0;
      ctrl_ok <= 1'b0;
    end else begin
      if (request_open) begin
        ctrl_ack <= 1'b1;
        ctrl_ok <= frame_start || bist_start;
      end else if (!request_seen) begin
        ctrl_ack <= 1'b0;
      end
    end
  end

  // configuration shadow

  logic [4:0]        shadow_row_pitch;
  logic [15:0]       shadow_col_pitch;
  logic [11:0]       shadow_elem_pitch;
  logic [15:0]       shadow_x_origin;
  logic              shadow_apod_mode;
  logic [7:0]        shadow_apod_slope;
  logic [11:0]       shadow_phase_step;
  logic [15:0][15:0] shadow_tx_base;
  logic [15:0][15:0] shadow_tx_col_step;
  logic [15:0][7:0]  shadow_tx_row_step;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      frame_angles <= angle_count;
      frame_tiles <= tile_count;
      shadow_row_pitch <= row_pitch;
      shadow_col_pitch <= col_pitch;
      shadow_elem_pitch <= elem_pitch;
      shadow_x_origin <= x_origin;
      shadow_apod_mode <= apod_mode;
      shadow_apod_slope <= apod_slope;
      shadow_phase_step <= phase_step;
      shadow_tx_base <= tx_base;
      shadow_tx_col_step <= tx_col_step;
      shadow_tx_row_step <= tx_row_step;
    end
  end

  // partition configuration bus
  // The angle changes in the cycle that requests its transmit values, so the request waits one
  // cycle here while the angle's values are selected into registers.

  logic        write_request;
  logic [3:0]  write_index;
  logic [15:0] angle_tx_base;
  logic [15:0] angle_tx_col_step;
  logic [7:0]  angle_tx_row_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_request <= 1'b0;
      write_index <= '0;
    end else begin
      write_request <= cfg_write;
      write_index <= cfg_index;
    end
  end

  always_ff @(posedge clk) begin
    angle_tx_base <= shadow_tx_base[cfg_angle];
    angle_tx_col_step <= shadow_tx_col_step[cfg_angle];
    angle_tx_row_step <= shadow_tx_row_step[cfg_angle];
  end

  logic [15:0] cfg_value;

  always_comb begin
    case (write_index)
      4'd0: cfg_value = {11'd0, shadow_row_pitch};
      4'd1: cfg_value = shadow_col_pitch;
      4'd2: cfg_value = {4'd0, shadow_elem_pitch};
      4'd3: cfg_value = shadow_x_origin;
      4'd4: cfg_value = {shadow_apod_slope, 7'd0, shadow_apod_mode};
      4'd5: cfg_value = {4'd0, shadow_phase_step};
      4'd6: cfg_value = angle_tx_base;
      4'd7: cfg_value = angle_tx_col_step;
      default: cfg_value = {8'd0, angle_tx_row_step};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_we <= 1'b0;
      cfg_addr <= '0;
    end else begin
      cfg_we <= write_request;
      cfg_addr <= write_index;
    end
  end

  always_ff @(posedge clk) begin
    cfg_data <= cfg_value;
  end

  // status for the register file
  // aclk samples every bit below, so each changes only on a clock edge, a reset's included

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_ovf <= 1'b0;
      smp_resync <= 1'b0;
    end else if (frame_start) begin
      win_ovf <= 1'b0;
      smp_resync <= 1'b0;
    end else begin
      if (|win_ovf_pulse) begin
        win_ovf <= 1'b1;
      end
      if (smp_resync_pulse) begin
        smp_resync <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    core_reset <= !rst_n;
  end

  // interrupt events, one toggle each for aclk
  // The events are taken at the edge of their cause at the ports, and the toggles belong to the
  // register file's reset, so a core reset just after an event cannot lose it.

  always_ff @(posedge clk) begin
    if (!event_rst_n) begin
      event_toggle <= '0;
    end else begin
      if (tile_done) begin
        event_toggle[0] <= !event_toggle[0];
      end
      if (frame_done) begin
        event_toggle[1] <= !event_toggle[1];
      end
      if (bist_end) begin
        event_toggle[2] <= !event_toggle[2];
      end
    end
  end

endmodule
