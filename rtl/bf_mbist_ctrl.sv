module bf_mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bist_mode,
  input  logic        start,
  input  logic [19:0] fail_bits,

  output logic        settled,
  output logic        busy,
  output logic        bist_done,
  output logic        bist_fail,
  output logic        run_end,

  output logic        bist_en,
  output logic        bist_req,
  output logic        bist_we,
  output logic        bist_cmp,
  output logic        bist_data,
  output logic [8:0]  bist_addr,
  output logic        bist_clear
);

  typedef enum logic [2:0] {
    IDLE,
    ENTRY,
    ACCESS,
    EXIT,
    FLUSH
  } phase_t;

  // bist_mode is static, so one port register is enough to take it at
  // core reset release
  logic bist_mode_seen;
  logic boot;
  logic begin_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mode_seen <= 1'b0;
      boot <= 1'b0;
      settled <= 1'b0;
    end else begin
      bist_mode_seen <= bist_mode;
      boot <= 1'b1;
      settled <= boot;
    end
  end

  assign begin_run = start || (boot && !settled && bist_mode_seen);

  // march c-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)

  phase_t     phase;
  logic [2:0] count;
  logic [2:0] element;
  logic [8:0] address;
  logic       second;

  logic       two_ops;
  logic       access_read;
  logic       access_value;
  logic       descending;
  logic       final_access;
  logic       access_go;

  assign two_ops = element >= 3'd1 && element <= 3'd4;
  assign access_read = element == 3'd5 || (two_ops && !second);
  assign descending = element == 3'd3 || element == 3'd4;
  assign final_access = element == 3'd5 && address == 9'd511;
  assign access_go = (phase == ENTRY && count == 3'd1) || phase == ACCESS;

  always_comb begin
    case (element)
      3'd1: access_value = second;
      3'd2: access_value = !second;
      3'd3: access_value = second;
      3'd4: access_value = !second;
      default: access_value = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      count <= '0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      bist_en <= 1'b0;
      bist_req <= 1'b0;
      bist_we <= 1'b0;
      bist_cmp <= 1'b0;
      bist_data <= 1'b0;
      bist_addr <= '0;
      bist_clear <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      bist_req <= 1'b0;
      bist_we <= 1'b0;
      bist_cmp <= 1'b0;
      count <= count + 3'd1;

      if (access_go) begin
        bist_req <= 1'b1;
        bist_we <= !access_read;
        bist_cmp <= access_read;
        bist_data <= access_value;
        bist_addr <= descending ? ~address : address;
        if (two_ops && !second) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          address <= address + 9'd1;
          if (address == 9'd511) begin
            element <= element + 3'd1;
          end
        end
      end

      case (phase)
        IDLE: begin
          if (begin_run) begin
            phase <= ENTRY;
            count <= '0;
            element <= '0;
            address <= '0;
            second <= 1'b0;
            bist_en <= 1'b1;
            bist_clear <= 1'b1;
          end
        end

        ENTRY: begin
          if (count == 3'd1) begin
            phase <= ACCESS;
          end
        end

        ACCESS: begin
          if (final_access) begin
            phase <= EXIT;
            count <= '0;
          end
        end

        EXIT: begin
          if (count == 3'd2) begin
            phase <= FLUSH;
            count <= '0;
            bist_en <= 1'b0;
          end
        end

        FLUSH: begin
          if (count == 3'd3) begin
            phase <= IDLE;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // status
  // The register file samples these on aclk, so the core reset clears them on a clock edge.

  assign run_end = phase == FLUSH && count == 3'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      if (phase == IDLE && begin_run) begin
        busy <= 1'b1;
        bist_done <= 1'b0;
      end else if (run_end) begin
        busy <= 1'b0;
        bist_done <= 1'b1;
      end
      bist_fail <= |fail_bits;
    end
  end

endmodule
