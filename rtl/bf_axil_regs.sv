module bf_axil_regs (
  input  logic              aclk,
  input  logic              rst_n,

  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,
  input  logic [11:0]       s_axi_awaddr,
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,
  input  logic [31:0]       s_axi_wdata,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,
  output logic [1:0]        s_axi_bresp,
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,
  input  logic [11:0]       s_axi_araddr,
  output logic              s_axi_rvalid,
  input  logic              s_axi_rready,
  output logic [31:0]       s_axi_rdata,
  output logic [1:0]        s_axi_rresp,
  output logic              irq,

  output logic [4:0]        angle_count,
  output logic [4:0]        tile_count,
  output logic [4:0]        row_pitch,
  output logic [15:0]       col_pitch,
  output logic [11:0]       elem_pitch,
  output logic [15:0]       x_origin,
  output logic              apod_mode,
  output logic [7:0]        apod_slope,
  output logic [11:0]       phase_step,
  output logic [15:0][15:0] tx_base,
  output logic [15:0][15:0] tx_col_step,
  output logic [15:0][7:0]  tx_row_step,

  output logic              ctrl_request,
  output logic              ctrl_bist,
  input  logic              ctrl_ack,
  input  logic              ctrl_ok,

  input  logic              core_reset,
  input  logic              core_busy,
  input  logic              bist_busy,
  input  logic              bist_done,
  input  logic              bist_fail,
  input  logic              win_ovf,
  input  logic              smp_resync,
  input  logic [19:0]       bist_fail_bits,
  input  logic [2:0]        event_toggle
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h014;
  localparam logic [11:0] ADDR_FRAME = 12'h020;
  localparam logic [11:0] ADDR_ROW_PITCH = 12'h024;
  localparam logic [11:0] ADDR_COL_PITCH = 12'h028;
  localparam logic [11:0] ADDR_ELEM_PITCH = 12'h02C;
  localparam logic [11:0] ADDR_X_ORIGIN = 12'h030;
  localparam logic [11:0] ADDR_APOD = 12'h034;
  localparam logic [11:0] ADDR_PHASE_STEP = 12'h038;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h140;

  localparam logic [31:0] ID_VALUE = 32'h4246_0001;

  // core state seen on aclk

  logic        core_reset_seen;
  logic        core_busy_seen;
  logic        bist_busy_seen;
  logic        bist_done_seen;
  logic        bist_fail_seen;
  logic        win_ovf_seen;
  logic        smp_resync_seen;
  logic [19:0] bist_fail_bits_seen;
  logic        ctrl_ack_seen;
  logic        ctrl_ok_seen;
  logic [2:0]  event_seen;
  logic [2:0]  event_last;

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_seen <= 1'b0;
      core_busy_seen <= 1'b0;
      bist_busy_seen <= 1'b0;
      bist_done_seen <= 1'b0;
      bist_fail_seen <= 1'b0;
      win_ovf_seen <= 1'b0;
      smp_resync_seen <= 1'b0;
      bist_fail_bits_seen <= '0;
      ctrl_ack_seen <= 1'b0;
      ctrl_ok_seen <= 1'b0;
      event_seen <= '0;
      event_last <= '0;
    end else begin
      core_reset_seen <= core_reset;
      core_busy_seen <= core_busy;
      bist_busy_seen <= bist_busy;
      bist_done_seen <= bist_done;
      bist_fail_seen <= bist_fail;
      win_ovf_seen <= win_ovf;
      smp_resync_seen <= smp_resync;
      bist_fail_bits_seen <= bist_fail_bits;
      ctrl_ack_seen <= ctrl_ack;
      ctrl_ok_seen <= ctrl_ok;
      event_seen <= event_toggle;
      event_last <= event_seen;
    end
  end

  // handshakes stay low in the first cycle after reset
  logic live;

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 1'b0;
    end else begin
      live <= 1'b1;
    end
  end

  // The event toggles share this reset, so both copies agree when it ends.
  logic [2:0] event_pulse;

  assign event_pulse = event_seen ^ event_last;

  // write address and data capture

  logic        write_address_held;
  logic        write_data_held;
  logic [11:0] write_address;
  logic [15:0] write_data;
  logic        write_finish;
  logic        aw_accept;
  logic        w_accept;

  // no register field reaches above bit 15
  logic unused_write_data;

  assign unused_write_data = ^s_axi_wdata[31:16];

  assign aw_accept = s_axi_awvalid && s_axi_awready;
  assign w_accept = s_axi_wvalid && s_axi_wready;

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
    end else begin
      if (write_finish) begin
        write_address_held <= 1'b0;
      end else if (aw_accept) begin
        write_address_held <= 1'b1;
      end

      if (write_finish) begin
        write_data_held <= 1'b0;
      end else if (w_accept) begin
        write_data_held <= 1'b1;
      end

      s_axi_awready <= live && !write_address_held && !aw_accept && !s_axi_bvalid;
      s_axi_wready <= live && !write_data_held && !w_accept && !s_axi_bvalid;
    end
  end

  always_ff @(posedge aclk) begin
    if (aw_accept) begin
      write_address <= s_axi_awaddr;
    end
    if (w_accept) begin
      write_data <= s_axi_wdata[15:0];
    end
  end

  // write decode

  logic       write_pending;
  logic       write_is_ctrl;
  logic       write_is_tx;
  logic [3:0] write_angle;
  logic       write_legal;
  logic       frame_legal;
  logic       row_pitch_legal;

  assign write_pending = write_address_held && write_data_held && !s_axi_bvalid;
  assign write_is_ctrl = write_address == ADDR_CTRL;
  assign write_is_tx = write_address >= 12'h040 && write_address < 12'h140 && write_address[1:0] == 2'b00 && write_address[3:2] != 2'b11;
  assign write_angle = write_address[7:4] - 4'd4;

  assign frame_legal = write_data[4:0] >= 5'd1 && write_data[4:0] <= 5'd16 && write_data[12:8] >= 5'd1 && write_data[12:8] <= 5'd16;
  assign row_pitch_legal = write_data[4:0] >= 5'd1 && write_data[4:0] <= 5'd16;

  always_comb begin
    case (write_address)
      ADDR_IRQ_ENABLE: write_legal = 1'b1;
      ADDR_IRQ_STATUS: write_legal = 1'b1;
      ADDR_FRAME: write_legal = frame_legal;
      ADDR_ROW_PITCH: write_legal = row_pitch_legal;
      ADDR_COL_PITCH: write_legal = 1'b1;
      ADDR_ELEM_PITCH: write_legal = 1'b1;
      ADDR_X_ORIGIN: write_legal = 1'b1;
      ADDR_APOD: write_legal = 1'b1;
      ADDR_PHASE_STEP: write_legal = 1'b1;
      default: write_legal = write_is_tx;
    endcase
  end

  // ctrl writes wait for the core

  logic       ctrl_needs_core;
  logic       ctrl_refused;
  logic       ctrl_start;
  logic       write_plain;
  logic       write_commit;
  logic [1:0] write_response;

  assign ctrl_needs_core = write_data[1:0] == 2'b01 || write_data[1:0] == 2'b10;
  assign ctrl_refused = write_data[1:0] == 2'b11 || (ctrl_needs_core && core_reset_seen);
  assign ctrl_start = write_pending && write_is_ctrl && ctrl_needs_core && !ctrl_refused && !ctrl_request && !ctrl_ack_seen;
  assign write_plain = write_pending && !(write_is_ctrl && ctrl_needs_core && !ctrl_refused);
  assign write_commit = write_plain && write_legal && !write_is_ctrl;

  always_comb begin
    write_finish = 1'b0;
    write_response = OKAY;
    if (write_plain) begin
      write_finish = 1'b1;
      if (!write_legal && !write_is_ctrl) begin
        write_response = SLVERR;
      end
      if (write_is_ctrl && ctrl_refused) begin
        write_response = SLVERR;
      end
    end else if (ctrl_request && ctrl_ack_seen) begin
      write_finish = 1'b1;
      write_response = ctrl_ok_seen ? OKAY : SLVERR;
    end
  end

  // The core samples the request and every register below on clk, so each changes only on a clock
  // edge, a reset's included.
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      ctrl_request <= 1'b0;
      ctrl_bist <= 1'b0;
    end else if (ctrl_start) begin
      ctrl_request <= 1'b1;
      ctrl_bist <= write_data[1];
    end else if (write_finish) begin
      ctrl_request <= 1'b0;
    end
  end

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
    end else begin
      if (write_finish) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= write_response;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // register file

  logic [2:0] irq_enable;
  logic [2:0] irq_status;
  logic [2:0] irq_clear;

  assign irq_clear = (write_commit && write_address == ADDR_IRQ_STATUS) ? write_data[2:0] : 3'b000;

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | event_pulse;
      irq <= |(irq_status & irq_enable);
      if (write_commit && write_address == ADDR_IRQ_ENABLE) begin
        irq_enable <= write_data[2:0];
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      angle_count <= 5'd1;
      tile_count <= 5'd1;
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
    end else if (write_commit) begin
      case (write_address)
        ADDR_FRAME: begin
          angle_count <= write_data[4:0];
          tile_count <= write_data[12:8];
        end
        ADDR_ROW_PITCH: row_pitch <= write_data[4:0];
        ADDR_COL_PITCH: col_pitch <= write_data[15:0];
        ADDR_ELEM_PITCH: elem_pitch <= write_data[11:0];
        ADDR_X_ORIGIN: x_origin <= write_data[15:0];
        ADDR_APOD: begin
          apod_mode <= write_data[0];
          apod_slope <= write_data[15:8];
        end
        ADDR_PHASE_STEP: phase_step <= write_data[11:0];
        default: begin
          if (write_is_tx) begin
            case (write_address[3:2])
              2'd0: tx_base[write_angle] <= write_data[15:0];
              2'd1: tx_col_step[write_angle] <= write_data[15:0];
              default: tx_row_step[write_angle] <= write_data[7:0];
            endcase
          end
        end
      endcase
    end
  end

  // read channel

  logic        read_address_held;
  logic [11:0] read_address;
  logic        ar_accept;
  logic        read_is_tx;
  logic [3:0]  read_angle;
  logic [31:0] read_value;
  logic        read_mapped;

  assign ar_accept = s_axi_arvalid && s_axi_arready;
  assign read_is_tx = read_address >= 12'h040 && read_address < 12'h140 && read_address[1:0] == 2'b00 && read_address[3:2] != 2'b11;
  assign read_angle = read_address[7:4] - 4'd4;

  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    case (read_address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = '0;
      ADDR_STATUS: read_value = {25'd0, core_reset_seen, smp_resync_seen, win_ovf_seen, bist_fail_seen, bist_done_seen, bist_busy_seen, core_busy_seen};
      ADDR_IRQ_ENABLE: read_value = {29'd0, irq_enable};
      ADDR_IRQ_STATUS: read_value = {29'd0, irq_status};
      ADDR_FRAME: read_value = {19'd0, tile_count, 3'd0, angle_count};
      ADDR_ROW_PITCH: read_value = {27'd0, row_pitch};
      ADDR_COL_PITCH: read_value = {16'd0, col_pitch};
      ADDR_ELEM_PITCH: read_value = {20'd0, elem_pitch};
      ADDR_X_ORIGIN: read_value = {16'd0, x_origin};
      ADDR_APOD: read_value = {16'd0, apod_slope, 7'd0, apod_mode};
      ADDR_PHASE_STEP: read_value = {20'd0, phase_step};
      ADDR_BIST_FAIL: read_value = {12'd0, bist_fail_bits_seen};
      default: begin
        if (read_is_tx) begin
          case (read_address[3:2])
            2'd0: read_value = {16'd0, tx_base[read_angle]};
            2'd1: read_value = {16'd0, tx_col_step[read_angle]};
            default: read_value = {24'd0, tx_row_step[read_angle]};
          endcase
        end else begin
          read_mapped = 1'b0;
        end
      end
    endcase
  end

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      read_address_held <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= '0;
      s_axi_rresp <= OKAY;
    end else begin
      if (read_address_held) begin
        read_address_held <= 1'b0;
      end else if (ar_accept) begin
        read_address_held <= 1'b1;
      end

      if (read_address_held) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rdata <= read_value;
        s_axi_rresp <= read_mapped ? OKAY : SLVERR;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end

      s_axi_arready <= live && !read_address_held && !ar_accept && !s_axi_rvalid;
    end
  end

  always_ff @(posedge aclk) begin
    if (ar_accept) begin
      read_address <= s_axi_araddr;
    end
  end

endmodule
