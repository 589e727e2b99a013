module bf_sequencer
  import bf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  frame_start,
  input  logic [4:0]            frame_angles,
  input  logic [4:0]            frame_tiles,
  output logic                  busy,

  output logic                  cfg_write,
  output logic [3:0]            cfg_index,
  output logic [3:0]            cfg_angle,

  output logic                  load_start,
  input  logic                  load_done,

  output logic                  cmd_start,
  output logic [3:0]            cmd_tile,
  output logic                  cmd_valid,

  output logic                  pixel_first,
  output logic [LANES-1:0]      pixel_active,
  output logic [LANES-1:0][1:0] pixel_bank,
  output logic [LANES-1:0][8:0] pixel_address,

  output logic                  readout_start,
  input  logic                  readout_done,
  input  logic                  tile_end,
  output logic                  tile_done,
  output logic                  frame_done
);

  // 19 drain cycles and six prepare cycles put the next angle's first beat
  // 26 cycles after the compute phase, which gives 18,458 cycles an angle
  localparam logic [4:0] DRAIN_LAST = 5'd18;

  // prepare runs three cycles past the last configuration request, so that
  // the partitions take cfg address 8 one cycle before cmd_start
  localparam logic [3:0] PREPARE_LAST = 4'd11;

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    LOAD,
    COMPUTE,
    DRAIN,
    READOUT
  } state_t;

  state_t     state;
  logic [3:0] step;
  logic [4:0] drain_count;
  logic [3:0] tile;
  logic [3:0] angle;
  logic [2:0] slot;
  logic [2:0] column;
  logic [8:0] row_base;
  logic       commands_done;

  logic       more_angles;
  logic       more_tiles;
  logic       last_group;
  logic       send_command;
  logic       drain_end;

  assign more_angles = {1'b0, angle} + 5'd1 < frame_angles;
  assign more_tiles = {1'b0, tile} + 5'd1 < frame_tiles;
  assign last_group = row_base + 9'(LANES) >= 9'd256;
  assign send_command = (state == LOAD && load_done) || (state == COMPUTE && slot == 3'd7 && !commands_done);
  assign drain_end = state == DRAIN && drain_count == DRAIN_LAST;

  assign cfg_write = state == PREPARE && step <= 4'd8;
  assign cfg_index = step;
  assign cfg_angle = angle;
  assign load_start = state == PREPARE && step == PREPARE_LAST;
  assign readout_start = drain_end && !more_angles;

  // interrupt events, at the edge that takes the tile's last pixel
  assign tile_done = state == READOUT && tile_end;
  assign frame_done = tile_done && !more_tiles;

  // phase control

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      drain_count <= '0;
      tile <= '0;
      angle <= '0;
      cmd_start <= 1'b0;
      cmd_tile <= '0;
    end else begin
      cmd_start <= 1'b0;

      case (state)
        IDLE: begin
          if (frame_start) begin
            state <= PREPARE;
            step <= 4'd0;
            tile <= '0;
            angle <= '0;
          end
        end

        PREPARE: begin
          step <= step + 4'd1;
          if (load_start) begin
            state <= LOAD;
            cmd_start <= 1'b1;
            cmd_tile <= tile;
          end
        end

        LOAD: begin
          if (load_done) begin
            state <= COMPUTE;
          end
        end

        COMPUTE: begin
          if (commands_done && slot == 3'd7) begin
            state <= DRAIN;
            drain_count <= '0;
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 5'd1;
          if (drain_end) begin
            if (more_angles) begin
              state <= PREPARE;
              step <= 4'd6;
              angle <= angle + 4'd1;
            end else begin
              state <= READOUT;
            end
          end
        end

        READOUT: begin
          if (readout_done) begin
            if (more_tiles) begin
              state <= PREPARE;
              step <= 4'd6;
              tile <= tile + 4'd1;
              angle <= '0;
            end else begin
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // busy
  // The register file samples it on aclk, so the core reset clears it on a clock edge.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (state == IDLE && frame_start) begin
      busy <= 1'b1;
    end else if (state == READOUT && readout_done && !more_tiles) begin
      busy <= 1'b0;
    end else if (state > READOUT) begin
      busy <= 1'b0;
    end
  end

  // command walk, columns 0 to 7 and groups within a column

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      column <= '0;
      row_base <= '0;
      commands_done <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= send_command;
      slot <= slot + 3'd1;

      if (state == LOAD) begin
        column <= '0;
        row_base <= '0;
        commands_done <= 1'b0;
      end

      if (send_command) begin
        slot <= 3'd0;
        if (last_group) begin
          row_base <= '0;
          column <= column + 3'd1;
          if (column == 3'd7) begin
            commands_done <= 1'b1;
          end
        end else begin
          row_base <= row_base + 9'(LANES);
        end
      end
    end
  end

  // pixel command of each lane

  always_ff @(posedge clk) begin
    if (send_command) begin
      pixel_first <= angle == 4'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        pixel_active[lane] <= row_base + 9'(lane) < 9'd256;
        pixel_bank[lane] <= 2'(row_base + 9'(lane));
        pixel_address[lane] <= {column, 6'((row_base + 9'(lane)) >> 2)};
      end
    end
  end

endmodule
