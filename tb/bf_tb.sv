`timescale 1ns / 1ps

// What bf_tb expects of each partition's compute clock gate at the next clk edge, and the errors that
// bf_compute_gate_check (at the end of this file) finds there. The flags change at the falling edge
// of clk. closed_reason says why the gate must be closed: 1 after the drain, 2 while pixels stream,
// 3 with no frame started since a core reset.
package bf_compute_gate_state;
  bit      open = 0;
  bit      closed = 0;
  int      closed_reason = 0;
  int      errors = 0;
  string   first_error;
  realtime first_error_time;
endpackage

module bf_tb;

  localparam int PIXELS = 2048;
  localparam int BEATS = 2048;
  localparam int BIST_CYCLES = 10 * 512 + 8;

  // LANES as the specification sets it. An angle takes 2,048 load cycles, 8 x 8 x ceil(256 / L)
  // compute cycles and 26 cycles of drain; every case's meta.txt must name the same L and period.
  localparam int LANES = 1;
  localparam int ANGLE_CYCLES = BEATS + 8 * 8 * ((256 + LANES - 1) / LANES) + 26;

  // one tile of one angle and its readout without stalls
  localparam int FRAME_CYCLES = ANGLE_CYCLES + PIXELS;

  localparam logic [11:0] ADDRESS_ID          = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL        = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS      = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] ADDRESS_IRQ_STATUS  = 12'h014;
  localparam logic [11:0] ADDRESS_FRAME       = 12'h020;
  localparam logic [11:0] ADDRESS_ROW_PITCH   = 12'h024;
  localparam logic [11:0] ADDRESS_COL_PITCH   = 12'h028;
  localparam logic [11:0] ADDRESS_ELEM_PITCH  = 12'h02c;
  localparam logic [11:0] ADDRESS_X_ORIGIN    = 12'h030;
  localparam logic [11:0] ADDRESS_APOD        = 12'h034;
  localparam logic [11:0] ADDRESS_PHASE_STEP  = 12'h038;
  localparam logic [11:0] ADDRESS_TX_BASE     = 12'h040;
  localparam logic [11:0] ADDRESS_BIST_FAIL   = 12'h140;

  localparam logic [31:0] ID_VALUE = 32'h4246_0001;
  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] BIST_START = 32'h2;

  localparam int BUSY = 0;
  localparam int BIST_BUSY = 1;
  localparam int WIN_OVF = 4;
  localparam int CORE_RESET = 6;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int UNMAPPED = 0;
  localparam int READ_WRITE = 1;
  localparam int READ_ONLY = 2;
  localparam int WRITE_ONLY = 3;
  localparam int WRITE_ONE_CLEAR = 4;

  // clocks and strobes
  real         period_ns = 8.333;
  logic        clk = 0;
  logic        aclk = 0;
  logic        clk_sample = 0;
  logic        clk_drive = 0;
  logic        aclk_sample = 0;
  logic        aclk_drive = 0;
  longint      cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns);
    forever begin
      clk = 1;
      cycle++;
      #(1.0) clk_drive = 1;
      #(period_ns / 2 - 1.0) clk = 0;
      clk_drive = 0;
      #(period_ns / 2 - 0.1) clk_sample = 1;
      #(0.1) clk_sample = 0;
    end
  end

  // aclk is clk divided by two, behind clk by the divider's clock-to-output
  initial begin
    forever begin
      @(posedge clk);
      #(0.2) aclk_sample = 1;
      #(0.1) aclk = 1;
      aclk_sample = 0;
      #(1.0) aclk_drive = 1;
      #(0.5) aclk_drive = 0;
      @(posedge clk);
      #(0.3) aclk = 0;
    end
  end

  // design
  logic         rst_n = 0;
  logic         aresetn = 0;
  logic         smp_valid;
  logic         smp_ready;
  logic         smp_first;
  logic [255:0] smp_data;
  logic         pix_valid;
  logic         pix_ready;
  logic [63:0]  pix_data;
  logic         pix_last;
  logic [11:0]  s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         irq;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [19:0]  scan_in = 0;
  logic [19:0]  scan_out;
  logic         bist_mode = 0;
  logic         bist_done;
  logic         bist_fail;

  bf_top dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_first     (smp_first),
    .smp_data      (smp_data),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_last      (pix_last),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_mode     (bist_mode),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  bf_axi_bfm axi (
    .aclk_sample (aclk_sample),
    .aclk_drive  (aclk_drive),
    .aresetn     (aresetn),
    .awaddr      (s_axi_awaddr),
    .awprot      (s_axi_awprot),
    .awvalid     (s_axi_awvalid),
    .awready     (s_axi_awready),
    .wdata       (s_axi_wdata),
    .wstrb       (s_axi_wstrb),
    .wvalid      (s_axi_wvalid),
    .wready      (s_axi_wready),
    .bresp       (s_axi_bresp),
    .bvalid      (s_axi_bvalid),
    .bready      (s_axi_bready),
    .araddr      (s_axi_araddr),
    .arprot      (s_axi_arprot),
    .arvalid     (s_axi_arvalid),
    .arready     (s_axi_arready),
    .rdata       (s_axi_rdata),
    .rresp       (s_axi_rresp),
    .rvalid      (s_axi_rvalid),
    .rready      (s_axi_rready)
  );

  bf_sample_source source (
    .clk_sample (clk_sample),
    .clk_drive  (clk_drive),
    .cycle      (cycle),
    .smp_valid  (smp_valid),
    .smp_first  (smp_first),
    .smp_data   (smp_data),
    .smp_ready  (smp_ready)
  );

  bf_pixel_sink sink (
    .clk_sample (clk_sample),
    .clk_drive  (clk_drive),
    .cycle      (cycle),
    .rst_n      (rst_n),
    .pix_valid  (pix_valid),
    .pix_data   (pix_data),
    .pix_last   (pix_last),
    .pix_ready  (pix_ready)
  );

  // offsets of rst_n against an event in reset_events: from the cycle FIRST_OFFSET before the event's
  // cycle to LAST_OFFSET after it, and a shorter sweep for the first tile of a two-tile frame
  localparam int FIRST_OFFSET = -4;
  localparam int LAST_OFFSET = 3;
  localparam int RESET_EVENT_OFFSETS = LAST_OFFSET - FIRST_OFFSET + 1;
  localparam int FIRST_OFFSET_TILE0 = -2;
  localparam int LAST_OFFSET_TILE0 = 1;
  localparam int RESET_EVENT_OFFSETS_TILE0 = LAST_OFFSET_TILE0 - FIRST_OFFSET_TILE0 + 1;

  // errors
  int      errors = 0;
  string   first_error;
  realtime first_error_time;
  string test_name = "workload";
  string tests[$];
  int unsigned seed = 1;
  int unsigned random_state;
  longint watchdog_cycles = 400_000;

  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
      first_error_time = $realtime;
    end
    if (errors <= 40)
      $display("ERROR %0t: %s", $realtime, message);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  task automatic finish();
    int      total;
    string   first;
    realtime first_time;

    total = errors + axi.errors + source.errors + sink.errors + sink.mismatches + bf_sram_model_state::errors
            + bf_compute_gate_state::errors;
    first = first_error;
    first_time = (errors > 0) ? first_error_time : 1.0e18;
    if (axi.errors > 0 && axi.first_error_time < first_time) begin
      first = axi.first_error;
      first_time = axi.first_error_time;
    end
    if (source.errors > 0 && source.first_error_time < first_time) begin
      first = source.first_error;
      first_time = source.first_error_time;
    end
    if (sink.errors > 0 && sink.first_error_time < first_time) begin
      first = sink.first_error;
      first_time = sink.first_error_time;
    end
    if (bf_sram_model_state::errors > 0 && bf_sram_model_state::first_error_time < first_time) begin
      first = bf_sram_model_state::first_error;
      first_time = bf_sram_model_state::first_error_time;
    end
    if (bf_compute_gate_state::errors > 0 && bf_compute_gate_state::first_error_time < first_time) begin
      first = bf_compute_gate_state::first_error;
      first_time = bf_compute_gate_state::first_error_time;
    end
    if (sink.mismatches > 0)
      $display("pixel mismatches: %0d, first at %s", sink.mismatches, sink.first_mismatch);

    if (total == 0)
      $display("BENCH PASS");
    else if (sink.mismatches > 0)
      $display("BENCH FAIL %s: %0d errors, first pixel mismatch at %s", test_name, total, sink.first_mismatch);
    else
      $display("BENCH FAIL %s: %0d errors, first at %0t: %s", test_name, total, first_time, first);
    $finish;
  endtask

  task automatic fatal(string message);
    fail(message);
    finish();
    @(posedge clk_sample);
  endtask

  // a run's cycles without stalls, from the frames that it runs, with a quarter more and 10,000
  // cycles for its register traffic, resets and BIST
  // +test may list several tests, separated by commas, which run one after the other
  function automatic void split_tests(string list, ref string tests[$]);
    int start = 0;
    tests.delete();
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        tests.push_back(list.substr(start, index - 1));
        start = index + 1;
      end
    end
  endfunction

  function automatic longint watchdog_for(string test);
    longint cycles;

    case (test)
      "workload":        cycles = 2 * ANGLE_CYCLES + PIXELS;
      "angles16":        cycles = 16 * ANGLE_CYCLES + PIXELS;
      "backpressure":    cycles = 3 * FRAME_CYCLES;
      "axi":             cycles = 2 * FRAME_CYCLES;
      "bist_mode":       cycles = BIST_CYCLES + FRAME_CYCLES;
      "bist_reg":        cycles = BIST_CYCLES + FRAME_CYCLES;
      "bist_fault":      cycles = BIST_CYCLES;
      "reset_core":      cycles = 3 * FRAME_CYCLES;
      "reset_axi":       cycles = 2 * FRAME_CYCLES;
      "reset_min":       cycles = 5 * FRAME_CYCLES;
      "window_overflow": cycles = 2 * FRAME_CYCLES;
      "tiles2":          cycles = 2 * (2 * ANGLE_CYCLES + PIXELS);
      "reset_bist":      cycles = 11 * BIST_CYCLES;
      "reset_events":    cycles = (RESET_EVENT_OFFSETS + RESET_EVENT_OFFSETS_TILE0 + 1) * FRAME_CYCLES
                                  + (RESET_EVENT_OFFSETS + 1) * BIST_CYCLES;
      default:           cycles = -1;
    endcase
    return (cycles < 0) ? -1 : cycles + cycles / 4 + 10_000;
  endfunction

  always @(posedge clk_sample) begin
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL %s: watchdog after %0d cycles", test_name, cycle);
      $finish;
    end
  end

  // stream ports during core reset
  // the check starts at the third sample after rst_n falls, once bf_reset_sync has asserted,
  // and covers the two samples after rst_n rises. while idle_expected is set, no frame runs.
  int core_reset_samples = 0;
  int core_release_samples = 0;
  bit idle_expected = 0;
  bit bist_done_sticky = 0;
  // set while a BIST_START write is outstanding, which may let bist_done fall
  bit bist_start_pending = 0;

  always @(posedge clk_sample) begin
    if (!rst_n) begin
      core_reset_samples++;
      core_release_samples = 0;
    end else if (core_reset_samples > 0) begin
      core_release_samples++;
      if (core_release_samples > 2)
        core_reset_samples = 0;
    end

    if (core_reset_samples >= 3 && (smp_ready || pix_valid))
      fail($sformatf("smp_ready %0d pix_valid %0d during core reset", smp_ready, pix_valid));
    else if (idle_expected && (smp_ready || pix_valid))
      fail($sformatf("smp_ready %0d pix_valid %0d with no frame started", smp_ready, pix_valid));

    if (bist_start_pending)
      bist_done_sticky = 0;
    if (bist_done_sticky && !bist_done)
      fail("bist_done fell without a BIST start or core reset");
    if (bist_done && rst_n && !bist_start_pending)
      bist_done_sticky = 1;
  end

  // the causes of the interrupt events and the CTRL requests as the ports show them, whatever rst_n
  // does: the clk cycle whose closing edge transfers a tile's last pixel (pix_valid, pix_ready and
  // pix_last sampled high), the first cycle in which bist_done is high after a low (it rose at the edge
  // that opened the cycle), and the clk cycle of the last AW and W handshakes (an aclk edge follows
  // the clk edge that opens the cycle by 0.3 ns)
  longint last_pixel_cycle = -1;
  longint bist_done_rise_cycle = -1;
  logic   bist_done_before = 0;
  longint aw_handshake_cycle = -1;
  longint w_handshake_cycle = -1;

  always @(posedge clk_sample) begin
    if (pix_valid === 1'b1 && pix_ready === 1'b1 && pix_last === 1'b1)
      last_pixel_cycle = cycle;
    if (bist_done === 1'b1 && bist_done_before !== 1'b1)
      bist_done_rise_cycle = cycle;
    bist_done_before = bist_done;
  end

  always @(posedge aclk_sample) begin
    if (aresetn && s_axi_awvalid && s_axi_awready)
      aw_handshake_cycle = cycle;
    if (aresetn && s_axi_wvalid && s_axi_wready)
      w_handshake_cycle = cycle;
  end

  function automatic void forget_request();
    aw_handshake_cycle = -1;
    w_handshake_cycle = -1;
  endfunction

  // the cycle of a write's request: its later handshake
  function automatic longint request_cycle();
    return (aw_handshake_cycle > w_handshake_cycle) ? aw_handshake_cycle : w_handshake_cycle;
  endfunction

  // core reset as the macros see it
  // bf_reset_sync asserts the core reset after the second clk edge that samples rst_n low, and
  // releases it after the second that samples it high, so a register is held clear through the
  // cycle before edge j when rst_n was low at edge j - 2. The SRAM models flag any access at such
  // an edge. The flag changes at the falling edge, away from the edges that the models sample.
  bit rst_n_edge1 = 1;
  bit rst_n_edge2 = 1;

  always @(posedge clk) begin
    rst_n_edge2 = rst_n_edge1;
    rst_n_edge1 = rst_n;
  end

  always @(negedge clk)
    bf_sram_model_state::core_reset = !rst_n_edge2;

  // compute clock gates
  // The specification (sections Operation, Pipeline and latency, Clock gates) and the partition's
  // commands in the interface specification give, from the top's ports: the sequencer sends an
  // angle's first command in the cycle after its last beat is accepted at edge B, so that command
  // register loads at B + 1 and the partitions take the command at B + 2; the angle's COMMANDS
  // commands follow 8 cycles apart, the last loaded at B + 1 + 8 (COMMANDS - 1); its partial sums
  // leave the partition at edge 18 of that command; the drain lasts 26 cycles, and the next load
  // starts 34 cycles after the last command. A command is thus in flight in every partition from
  // B + 2 to the last command's edge 18, and the gate must run there. From edge 26 to edge 33 of
  // the last command no command has come for the drain's length and the next angle has not
  // started, so the gate must be stopped; so too while pix_valid is high, since the tile streams
  // only after its last angle's drain and the next tile starts after its last pixel, and with no
  // frame started since a core reset. A core reset ends the expectation of a running gate.
  localparam int COMMANDS = 8 * ((256 + LANES - 1) / LANES);
  localparam int LAST_COMMAND_EDGE = 1 + 8 * (COMMANDS - 1);
  localparam int PARTIAL_SUM_EDGE = 18;
  localparam int DRAIN_CYCLES = 26;
  localparam int NEXT_LOAD_CYCLES = 34;

  longint last_beat_edge = -1;

  always @(negedge clk) begin
    longint next_edge;
    longint last_command_edge;
    bit     drained;

    // the sample before edge B holds cycle B - 1, and cycle holds B from edge B on
    if (source.events_done > 0 && source.last_cycle[source.events_done - 1] == cycle - 1)
      last_beat_edge = cycle;
    next_edge = cycle + 1;
    last_command_edge = last_beat_edge + LAST_COMMAND_EDGE;
    drained = last_beat_edge >= 0 && next_edge >= last_command_edge + DRAIN_CYCLES
              && next_edge < last_command_edge + NEXT_LOAD_CYCLES;
    if (!rst_n)
      last_beat_edge = -1;

    bf_compute_gate_state::open = last_beat_edge >= 0 && next_edge >= last_beat_edge + 2
                                  && next_edge <= last_command_edge + PARTIAL_SUM_EDGE;
    bf_compute_gate_state::closed = drained || pix_valid === 1'b1 || idle_expected;
    bf_compute_gate_state::closed_reason = drained ? 1 : (pix_valid === 1'b1) ? 2 : 3;
  end

  // register map
  function automatic int register_kind(logic [11:0] address);
    if (address == ADDRESS_ID || address == ADDRESS_STATUS || address == ADDRESS_BIST_FAIL)
      return READ_ONLY;
    if (address == ADDRESS_CTRL)
      return WRITE_ONLY;
    if (address == ADDRESS_IRQ_STATUS)
      return WRITE_ONE_CLEAR;
    if (address == ADDRESS_IRQ_ENABLE || (address >= ADDRESS_FRAME && address <= ADDRESS_PHASE_STEP))
      return READ_WRITE;
    if (address >= ADDRESS_TX_BASE && address < ADDRESS_BIST_FAIL && address[3:0] != 4'hc)
      return READ_WRITE;
    return UNMAPPED;
  endfunction

  function automatic logic [31:0] register_mask(logic [11:0] address);
    case (address)
      ADDRESS_ID:         return 32'hffff_ffff;
      ADDRESS_STATUS:     return 32'h0000_007f;
      ADDRESS_IRQ_ENABLE: return 32'h0000_0007;
      ADDRESS_IRQ_STATUS: return 32'h0000_0007;
      ADDRESS_FRAME:      return 32'h0000_1f1f;
      ADDRESS_ROW_PITCH:  return 32'h0000_001f;
      ADDRESS_COL_PITCH:  return 32'h0000_ffff;
      ADDRESS_ELEM_PITCH: return 32'h0000_0fff;
      ADDRESS_X_ORIGIN:   return 32'h0000_ffff;
      ADDRESS_APOD:       return 32'h0000_ff01;
      ADDRESS_PHASE_STEP: return 32'h0000_0fff;
      ADDRESS_BIST_FAIL:  return 32'h000f_ffff;
      default: begin
        if (register_kind(address) != READ_WRITE)
          return 0;
        return (address[3:0] == 4'h8) ? 32'h0000_00ff : 32'h0000_ffff;
      end
    endcase
  endfunction

  function automatic logic [31:0] reset_value(logic [11:0] address);
    case (address)
      ADDRESS_ID:        return ID_VALUE;
      ADDRESS_FRAME:     return 32'h0000_0101;
      ADDRESS_ROW_PITCH: return 32'd16;
      default:           return 0;
    endcase
  endfunction

  function automatic bit value_allowed(logic [11:0] address, logic [31:0] data);
    if (address == ADDRESS_FRAME)
      return data[4:0] >= 1 && data[4:0] <= 16 && data[12:8] >= 1 && data[12:8] <= 16;
    if (address == ADDRESS_ROW_PITCH)
      return data[4:0] >= 1 && data[4:0] <= 16;
    return 1;
  endfunction

  // register file as software sees it
  logic [11:0] config_address [$];
  logic [31:0] model [logic [11:0]];

  function automatic void model_reset();
    foreach (config_address[index])
      model[config_address[index]] = reset_value(config_address[index]);
  endfunction

  initial begin
    config_address.push_back(ADDRESS_IRQ_ENABLE);
    for (logic [11:0] address = ADDRESS_FRAME; address <= ADDRESS_PHASE_STEP; address += 4)
      config_address.push_back(address);
    for (int angle = 0; angle < 16; angle++)
      for (int field = 0; field < 3; field++)
        config_address.push_back(ADDRESS_TX_BASE + 12'(16 * angle + 4 * field));
    model_reset();
  end

  // register accesses, served by one process
  // the calls only post a request, so that the many call sites do not each get a copy of
  // the checks when Verilator inlines them.
  localparam int WRITE = 0;
  localparam int READ = 1;

  bit          access_request = 0;
  int          access_kind = 0;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic [1:0]  access_expected;
  string       access_what;

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [1:0] expected, string what);
    wait (!access_request);
    access_kind = WRITE;
    access_address = address;
    access_data = data;
    access_expected = expected;
    access_what = what;
    access_request = 1;
    wait (!access_request);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data, input string what);
    wait (!access_request);
    access_kind = READ;
    access_address = address;
    access_what = what;
    access_request = 1;
    wait (!access_request);
    data = access_data;
  endtask

  task automatic serve_access();
    logic [1:0] response;
    bit         completed;

    if (access_kind == WRITE) begin
      axi.write(access_address, access_data, response, completed);
      if (!completed)
        fail($sformatf("%s: write 0x%03h = 0x%08h got no response", access_what, access_address, access_data));
      else if (response !== access_expected)
        fail($sformatf("%s: write 0x%03h = 0x%08h got response %0d, expected %0d",
                       access_what, access_address, access_data, response, access_expected));
      if (completed && response === OKAY && register_kind(access_address) == READ_WRITE)
        model[access_address] = access_data & register_mask(access_address);
    end else begin
      axi.read(access_address, access_data, response, completed);
      if (!completed)
        fail($sformatf("%s: read 0x%03h got no response", access_what, access_address));
      else if (response !== OKAY)
        fail($sformatf("%s: read 0x%03h got response %0d", access_what, access_address, response));
    end
  endtask

  initial
    forever begin
      wait (access_request);
      serve_access();
      access_request = 0;
    end

  task automatic check_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;

    read_register(address, data, what);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, data, expected, mask));
  endtask

  // an event that crosses from clk to aclk is seen a few reads later
  task automatic wait_register(logic [11:0] address, logic [31:0] expected, int reads, string what);
    logic [31:0] data;

    for (int attempt = 0; attempt < reads; attempt++) begin
      read_register(address, data, what);
      if (data === expected)
        return;
    end
    fail($sformatf("%s: register 0x%03h reads 0x%08h after %0d reads, expected 0x%08h", what, address, data, reads, expected));
  endtask

  task automatic check_registers(string what);
    foreach (config_address[index])
      check_register(config_address[index], model[config_address[index]], 32'hffff_ffff, what);
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(ADDRESS_STATUS, status, "STATUS");
  endtask

  task automatic check_status_bit(int bit_index, logic value, string what);
    logic [31:0] status;

    read_status(status);
    if (status[bit_index] !== value)
      fail($sformatf("%s: STATUS 0x%02h, bit %0d should be %0d", what, status, bit_index, value));
  endtask

  task automatic wait_status_bit(int bit_index, logic value, int reads, string what);
    logic [31:0] status;

    for (int attempt = 0; attempt < reads; attempt++) begin
      read_status(status);
      if (status[bit_index] === value)
        return;
    end
    fail($sformatf("%s: STATUS bit %0d not %0d after %0d reads (0x%02h)", what, bit_index, value, reads, status));
  endtask

  task automatic wait_core_ready();
    wait_status_bit(CORE_RESET, 0, 40, "core reset release");
  endtask

  task automatic check_irq(logic expected, string what);
    repeat (3) @(posedge aclk_sample);
    if (irq !== expected)
      fail($sformatf("%s: irq %0d, expected %0d", what, irq, expected));
  endtask

  task automatic clock_cycles(int count);
    repeat (count) @(posedge clk_sample);
  endtask

  // wait until a condition holds, checked once a cycle
  `define WAIT_FOR(condition, limit, what) \
    begin \
      longint waited = 0; \
      while (!(condition) && waited < (limit)) begin \
        @(posedge clk_sample); \
        waited++; \
      end \
      if (!(condition)) \
        fail($sformatf("%s: timed out after %0d cycles", what, waited)); \
    end

  // resets
  task automatic core_reset(int length);
    @(posedge clk_drive);
    rst_n = 0;
    bist_done_sticky = 0;
    source.aligned = 0;
    repeat (length) @(posedge clk_drive);
    rst_n = 1;
    sink.stop();
    idle_expected = 1;
  endtask

  // rst_n low from the middle of clk cycle target (half a period and 0.2 ns after the edge that opens
  // it) for length cycles, so that the pin is first sampled low at the edge that closes the cycle.
  // With mode_in_reset 0 or 1, bist_mode takes that value while the pin is low.
  longint core_release_cycle = -1;

  task automatic core_reset_in_cycle(longint target, int length, int mode_in_reset = -1);
    if (cycle >= target)
      fail($sformatf("bench: rst_n asked for cycle %0d in cycle %0d", target, cycle));
    while (cycle < target)
      @(posedge clk_drive);
    @(negedge clk);
    #(0.2);
    rst_n = 0;
    bist_done_sticky = 0;
    source.aligned = 0;
    repeat (length / 2) @(negedge clk);
    if (mode_in_reset >= 0)
      bist_mode = mode_in_reset[0];
    repeat (length - length / 2) @(negedge clk);
    #(0.2);
    rst_n = 1;
    core_release_cycle = cycle;
    sink.stop();
    idle_expected = 1;
  endtask

  task automatic axi_reset(int length);
    @(posedge aclk_drive);
    aresetn = 0;
    model_reset();
    repeat (length) @(posedge aclk_drive);
    aresetn = 1;
  endtask

  // aresetn with a read of FRAME in the first cycle after it ends
  task automatic axi_reset_then_access(int length);
    fork
      axi_reset(length);
      begin
        repeat (length) @(posedge aclk_drive);
        check_register(ADDRESS_FRAME, reset_value(ADDRESS_FRAME), 32'hffff_ffff, "first access after aresetn");
      end
    join
  endtask

  // rst_n with a read and a write in the first AXI cycle after it ends
  // the source keeps its beat on the port, so a stream beat is offered in that cycle too.
  task automatic core_reset_then_access(int length);
    logic [31:0] status;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    bit          read_completed;
    bit          write_completed;

    core_reset(length);
    fork
      axi.read(ADDRESS_STATUS, status, read_response, read_completed);
      axi.write(ADDRESS_ROW_PITCH, model[ADDRESS_ROW_PITCH], write_response, write_completed);
    join
    if (!read_completed || read_response !== OKAY || status[BUSY] !== 0)
      fail($sformatf("first read after rst_n: completed %0d response %0d STATUS 0x%02h",
                     read_completed, read_response, status));
    if (!write_completed || write_response !== OKAY)
      fail($sformatf("first write after rst_n: completed %0d response %0d", write_completed, write_response));
  endtask

  // test case
  string       case_root = "tests/cases";
  string       case_name;
  logic [63:0] stimulus [256];
  int          stimulus_count = 0;
  int unsigned case_seed;
  int          case_tiles = 0;
  int          case_angles = 0;
  int          case_win_ovf = -1;

  // the value after key on a line of meta.txt, as in "expected WIN_OVF 0"
  function automatic bit meta_value(string line, string key, output int value);
    int count;

    value = -1;
    if (line.len() <= key.len() || line.substr(0, key.len() - 1) != key)
      return 0;
    count = $sscanf(line.substr(key.len(), line.len() - 1), "%d", value);
    return count == 1;
  endfunction

  // L, the angle period and the expected WIN_OVF of a case, which its meta.txt states
  task automatic read_meta(string folder);
    int    file;
    string line;
    int    value;
    int    lanes;
    int    cycles;

    lanes = -1;
    cycles = -1;
    case_win_ovf = -1;
    file = $fopen({folder, "meta.txt"}, "r");
    if (file == 0)
      fatal($sformatf("%smeta.txt cannot be read", folder));
    while ($fgets(line, file) > 0) begin
      if (meta_value(line, "lanes ", value))
        lanes = value;
      else if (meta_value(line, "expected WIN_OVF ", value))
        case_win_ovf = value;
      else if (meta_value(line, "angle cycles ", value))
        cycles = value;
    end
    $fclose(file);
    if (lanes != LANES || cycles != ANGLE_CYCLES || !(case_win_ovf inside {0, 1}))
      fatal($sformatf("%smeta.txt gives L = %0d, %0d cycles an angle and WIN_OVF %0d; the bench has L = %0d and %0d cycles",
                      folder, lanes, cycles, case_win_ovf, LANES, ANGLE_CYCLES));
  endtask

  task automatic load_case(string name, bit with_expected = 1);
    string       folder;
    logic [31:0] seed_word [1];
    logic [63:0] entry;

    case_name = name;
    folder = {case_root, "/", name, "/"};
    foreach (stimulus[index])
      stimulus[index] = 0;
    $readmemh({folder, "stim.hex"}, stimulus);
    stimulus_count = -1;
    foreach (stimulus[index]) begin
      if (stimulus[index] === 64'hffff_ffff_ffff_ffff) begin
        stimulus_count = index;
        break;
      end
    end
    if (stimulus_count < 1)
      fatal($sformatf("%sstim.hex cannot be read or has no terminating word", folder));
    entry = stimulus[stimulus_count - 1];
    if (entry[43:32] != ADDRESS_CTRL || entry[31:0] != START)
      fatal($sformatf("%sstim.hex does not end with the START write", folder));

    seed_word[0] = 0;
    $readmemh({folder, "seed.hex"}, seed_word);
    case_seed = seed_word[0];
    if (case_seed == 0)
      fatal($sformatf("%sseed.hex cannot be read", folder));

    case_tiles = 1;
    case_angles = 1;
    for (int index = 0; index < stimulus_count; index++) begin
      entry = stimulus[index];
      if (entry[43:32] == ADDRESS_FRAME) begin
        case_angles = entry[4:0];
        case_tiles = entry[12:8];
      end
    end
    if (with_expected && !sink.load({folder, "expect.hex"}, case_tiles))
      fatal($sformatf("%sexpect.hex cannot be read", folder));
    read_meta(folder);
    $display("case %s: %0d tiles, %0d angles, seed %08h, expected WIN_OVF %0d", name, case_tiles, case_angles, case_seed,
             case_win_ovf);
  endtask

  // configuration of the case, and the reset value of every register that it leaves out
  task automatic program_case();
    bit          written [logic [11:0]];
    logic [63:0] entry;

    for (int index = 0; index < stimulus_count - 1; index++) begin
      entry = stimulus[index];
      write_register(entry[43:32], entry[31:0], OKAY, {case_name, " configuration"});
      written[entry[43:32]] = 1;
    end
    foreach (config_address[index]) begin
      logic [11:0] address;

      address = config_address[index];
      if (address != ADDRESS_IRQ_ENABLE && !written.exists(address) && model[address] != reset_value(address))
        write_register(address, reset_value(address), OKAY, {case_name, " configuration"});
    end
  endtask

  longint frame_start_cycle = 0;
  string  frame_case;

  function automatic longint frame_cycles(int stall_factor);
    return longint'(case_tiles) * (case_angles * (ANGLE_CYCLES + 200) + 2 * PIXELS) * stall_factor + 3 * BEATS + 2000;
  endfunction

  task automatic start_frame(int partial = 0);
    source.restart(case_seed, case_tiles * case_angles, partial);
    sink.expect_frame(case_tiles);
    idle_expected = 0;
    frame_start_cycle = cycle;
    frame_case = case_name;
    write_register(ADDRESS_CTRL, START, OKAY, {case_name, " START"});
  endtask

  task automatic wait_frame(int stall_factor = 1);
    string what;

    what = {frame_case, " frame"};
    `WAIT_FOR(sink.frame_done(), frame_cycles(stall_factor), what)
    wait_status_bit(BUSY, 0, 20, {frame_case, " end of frame"});
    $display("case %s: %0d pixels compared, frame took %0d cycles", frame_case, sink.pixel, cycle - frame_start_cycle);
  endtask

  task automatic run_case(string name, int stall_factor = 1);
    load_case(name);
    program_case();
    start_frame();
    wait_frame(stall_factor);
  endtask

  // load, compute and readout points of the running frame
  task automatic wait_beats(int count, string what);
    `WAIT_FOR(!source.restart_request && source.event_index == 0 && source.beat >= count, 4 * BEATS, what)
  endtask

  task automatic wait_compute(int cycles_into_compute, string what);
    `WAIT_FOR(!source.restart_request && source.events_done >= 1, 4 * BEATS, what)
    clock_cycles(cycles_into_compute);
  endtask

  task automatic wait_pixels(int count, string what);
    `WAIT_FOR(sink.pixel >= count, 3 * ANGLE_CYCLES, what)
  endtask

  // angle period without stalls, from each angle's first accepted beat to the next angle's
  task automatic check_angle_cycles(output longint longest);
    longest = 0;
    for (int tile = 0; tile < case_tiles; tile++) begin
      for (int angle = 0; angle + 1 < case_angles; angle++) begin
        longint cycles;
        int     first;

        first = tile * case_angles + angle;
        cycles = source.first_cycle[first + 1] - source.first_cycle[first];
        if (cycles > longest)
          longest = cycles;
        if (cycles != ANGLE_CYCLES)
          fail($sformatf("tile %0d angle %0d took %0d cycles, %0d without stalls", tile, angle, cycles, ANGLE_CYCLES));
      end
    end
  endtask

  // tests
  task automatic test_workload();
    longint  longest;
    realtime start_ns;
    realtime end_ns;

    run_case("workload");
    check_register(ADDRESS_STATUS, case_win_ovf << WIN_OVF, 32'h7f, "workload status");
    if (case_angles < 2 || source.events_done < 2)
      fatal("workload: two angles are needed for the angle figures");

    check_angle_cycles(longest);
    $display("FIGURE angle_cycles %0d", longest);

    // compute phase of angle 0, from the cycle after its last beat to the first beat of angle 1
    start_ns = source.last_time[0] + period_ns;
    end_ns = source.first_time[1];
    $display("FIGURE beamform_start_ns %0.3f", start_ns);
    $display("FIGURE beamform_end_ns %0.3f", end_ns);
  endtask

  task automatic test_angles16();
    longint longest;

    run_case("angles16");
    check_register(ADDRESS_STATUS, case_win_ovf << WIN_OVF, 32'h7f, "angles16 status");
    check_angle_cycles(longest);
  endtask

  task automatic test_backpressure();
    source.stall_percent = 30;
    sink.stall_percent = 40;
    run_case("short", 3);
    check_register(ADDRESS_STATUS, case_win_ovf << WIN_OVF, 32'h7f, "backpressure status");
  endtask

  task automatic test_axi();
    logic [11:0] unmapped [$];
    logic [11:0] read_only [$];
    logic [31:0] out_of_range [$];
    logic [31:0] data;
    logic [31:0] value;

    out_of_range = '{32'h0000_0000, 32'h0000_0100, 32'h0000_0001, 32'h0000_0111, 32'h0000_1101,
                     32'h0000_1f01, 32'h0000_011f, 32'h0000_1110, 32'h0000_1011};

    // reset values
    foreach (config_address[index])
      check_register(config_address[index], reset_value(config_address[index]), 32'hffff_ffff, "reset value");
    check_register(ADDRESS_ID, ID_VALUE, 32'hffff_ffff, "reset value");
    check_register(ADDRESS_CTRL, 0, 32'hffff_ffff, "reset value");
    check_register(ADDRESS_STATUS, 0, 32'hffff_ffff, "reset value");
    check_register(ADDRESS_IRQ_STATUS, 0, 32'hffff_ffff, "reset value");
    check_register(ADDRESS_BIST_FAIL, 0, 32'hffff_ffff, "reset value");

    // read-back of each field bit at 0 and 1, with random bits outside the fields
    foreach (config_address[index]) begin
      logic [11:0] address;

      address = config_address[index];
      value = next_random();
      if (address == ADDRESS_FRAME)
        value = {value[31:13], 5'(random_range(1, 16)), value[7:5], 5'(random_range(1, 16))};
      if (address == ADDRESS_ROW_PITCH)
        value = {value[31:5], 5'(random_range(1, 16))};
      write_register(address, value, OKAY, "read-back");
      check_register(address, model[address], 32'hffff_ffff, "read-back");
      write_register(address, ~value, value_allowed(address, ~value) ? OKAY : SLVERR, "read-back");
    end
    check_registers("read-back");

    // unmapped and read-only
    unmapped = '{12'h00c, 12'h018, 12'h01c, 12'h03c, 12'h04c, 12'h0bc, 12'h13c, 12'h144, 12'h800, 12'hffc};
    foreach (unmapped[index]) begin
      logic [1:0] response;
      bit         completed;

      axi.read(unmapped[index], data, response, completed);
      if (!completed || response !== SLVERR || data !== 0)
        fail($sformatf("unmapped read 0x%03h: completed %0d response %0d data 0x%08h", unmapped[index], completed, response, data));
      write_register(unmapped[index], 32'hffff_ffff, SLVERR, "unmapped write");
    end
    read_only = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_BIST_FAIL};
    foreach (read_only[index])
      write_register(read_only[index], 32'h5555_aaaa, SLVERR, "read-only write");
    check_register(ADDRESS_ID, ID_VALUE, 32'hffff_ffff, "after read-only write");
    check_register(ADDRESS_STATUS, 0, 32'hffff_ffff, "after read-only write");
    check_register(ADDRESS_BIST_FAIL, 0, 32'hffff_ffff, "after read-only write");
    check_registers("after unmapped writes");

    // range of the frame and row pitch fields
    write_register(ADDRESS_FRAME, 32'h0000_1010, OKAY, "FRAME 16 tiles 16 angles");
    foreach (out_of_range[index])
      write_register(ADDRESS_FRAME, out_of_range[index], SLVERR, "FRAME out of range");
    check_register(ADDRESS_FRAME, 32'h0000_1010, 32'hffff_ffff, "FRAME after range errors");
    write_register(ADDRESS_FRAME, 32'h0000_0101, OKAY, "FRAME 1 tile 1 angle");
    write_register(ADDRESS_ROW_PITCH, 32'd1, OKAY, "ROW_PITCH 1");
    write_register(ADDRESS_ROW_PITCH, 32'd0, SLVERR, "ROW_PITCH 0");
    write_register(ADDRESS_ROW_PITCH, 32'd17, SLVERR, "ROW_PITCH 17");
    write_register(ADDRESS_ROW_PITCH, 32'd31, SLVERR, "ROW_PITCH 31");
    check_register(ADDRESS_ROW_PITCH, 32'd1, 32'hffff_ffff, "ROW_PITCH after range errors");
    write_register(ADDRESS_ROW_PITCH, 32'd16, OKAY, "ROW_PITCH 16");
    check_registers("after range errors");

    write_register(ADDRESS_CTRL, 0, OKAY, "CTRL without a request");
    check_register(ADDRESS_STATUS, 0, 32'hffff_ffff, "after CTRL without a request");

    // interrupt registers
    write_register(ADDRESS_IRQ_ENABLE, 32'h7, OKAY, "IRQ_ENABLE");
    write_register(ADDRESS_IRQ_STATUS, 32'h7, OKAY, "IRQ_STATUS clear while clear");
    check_register(ADDRESS_IRQ_STATUS, 0, 32'hffff_ffff, "IRQ_STATUS cannot be set");
    check_irq(0, "no event");

    // first frame, with the next configuration written while busy
    load_case("short");
    program_case();
    write_register(ADDRESS_IRQ_ENABLE, 32'h2, OKAY, "IRQ_ENABLE frame done");
    start_frame();
    check_status_bit(BUSY, 1, "first frame");
    write_register(ADDRESS_CTRL, START, SLVERR, "START while busy");
    load_case("window_overflow", 0);
    program_case();
    check_registers("configuration written while busy");
    wait_frame();

    wait_register(ADDRESS_IRQ_STATUS, 32'h3, 8, "tile and frame done");
    check_irq(1, "frame done enabled");
    write_register(ADDRESS_IRQ_STATUS, 32'h1, OKAY, "clear tile done");
    check_register(ADDRESS_IRQ_STATUS, 32'h2, 32'hffff_ffff, "frame done left");
    check_irq(1, "frame done left");
    write_register(ADDRESS_IRQ_STATUS, 32'h0, OKAY, "write of zero");
    check_register(ADDRESS_IRQ_STATUS, 32'h2, 32'hffff_ffff, "write of zero");
    write_register(ADDRESS_IRQ_ENABLE, 32'h5, OKAY, "IRQ_ENABLE without frame done");
    check_irq(0, "frame done masked");
    write_register(ADDRESS_IRQ_ENABLE, 32'h2, OKAY, "IRQ_ENABLE frame done");
    check_irq(1, "frame done unmasked");
    write_register(ADDRESS_IRQ_STATUS, 32'h2, OKAY, "clear frame done");
    check_register(ADDRESS_IRQ_STATUS, 32'h0, 32'hffff_ffff, "all clear");
    check_irq(0, "all clear");

    // second frame runs the configuration written during the first
    load_case("window_overflow");
    start_frame();
    wait_frame();
    wait_register(ADDRESS_IRQ_STATUS, 32'h3, 8, "second frame done");
  endtask

  // each of the 20 macros took exactly one March run's accesses since the last check
  // Macros are found by the parts of their instance path that every form of the design keeps, since
  // a flattened netlist renames the levels between.
  function automatic bit path_has(string path, string part);
    for (int start = 0; start + part.len() <= path.len(); start++)
      if (path.substr(start, start + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  task automatic check_bist_accesses(string what);
    string partition;
    string bank;
    int    found;
    int    count;

    for (int index = 0; index < 20; index++) begin
      partition = (index < 16) ? $sformatf("u_part%0d", index / 4) : "dut";
      bank = (index < 16) ? $sformatf("sample_bank[%0d]", index % 4) : $sformatf("pixel_sram[%0d]", index - 16);
      found = 0;
      count = 0;
      foreach (bf_sram_model_state::bist_accesses[path]) begin
        if (path_has(path, partition) && path_has(path, bank)) begin
          found++;
          count = bf_sram_model_state::bist_accesses[path];
        end
      end
      if (found != 1 || count != 10 * 512)
        fail($sformatf("%s: %s %s took %0d BIST accesses (%0d macros found), a March run makes %0d",
                       what, partition, bank, count, found, 10 * 512));
    end
    if (bf_sram_model_state::bist_accesses.size() != 20)
      fail($sformatf("%s: %0d macros counted BIST accesses, expected 20", what, bf_sram_model_state::bist_accesses.size()));
    bf_sram_model_state::bist_accesses.delete();
  endtask

  task automatic test_bist_mode();
    longint release_cycle;
    longint done_cycle;

    release_cycle = cycle;
    wait_status_bit(BIST_BUSY, 1, 20, "bist_mode");
    write_register(ADDRESS_CTRL, START, SLVERR, "START during BIST");
    if (bist_done !== 0)
      fail("bist_mode: START was refused only after bist_done");
    `WAIT_FOR(bist_done === 1, 2 * BIST_CYCLES, "bist_mode")
    done_cycle = cycle;
    $display("bist_mode: bist_done %0d cycles after rst_n rose", done_cycle - release_cycle);
    if (done_cycle - release_cycle < BIST_CYCLES || done_cycle - release_cycle > BIST_CYCLES + 32)
      fail($sformatf("bist_mode: BIST took %0d cycles, the March test needs %0d", done_cycle - release_cycle, BIST_CYCLES));
    if (bist_fail !== 0)
      fail("bist_mode: bist_fail is high");
    check_register(ADDRESS_STATUS, 32'h4, 32'h7f, "bist_mode status");
    check_register(ADDRESS_BIST_FAIL, 0, 32'hffff_ffff, "bist_mode BIST_FAIL");
    wait_register(ADDRESS_IRQ_STATUS, 32'h4, 8, "bist_mode BIST done event");
    check_bist_accesses("bist_mode");

    run_case("short");
    if (bist_done !== 1)
      fail("bist_mode: bist_done fell during the frame");
  endtask

  task automatic test_bist_reg();
    bist_done_sticky = 0;
    bf_sram_model_state::bist_accesses.delete();
    write_register(ADDRESS_CTRL, BIST_START, OKAY, "BIST_START while idle");
    check_status_bit(BIST_BUSY, 1, "BIST running");
    write_register(ADDRESS_CTRL, START, SLVERR, "START during BIST");
    write_register(ADDRESS_CTRL, BIST_START, SLVERR, "BIST_START during BIST");
    `WAIT_FOR(bist_done === 1, 2 * BIST_CYCLES, "register BIST")
    if (bist_fail !== 0)
      fail("bist_reg: bist_fail is high");
    check_register(ADDRESS_STATUS, 32'h4, 32'h7f, "bist_reg status");
    check_register(ADDRESS_BIST_FAIL, 0, 32'hffff_ffff, "bist_reg BIST_FAIL");
    wait_register(ADDRESS_IRQ_STATUS, 32'h4, 8, "bist_reg BIST done event");
    check_bist_accesses("bist_reg");

    write_register(ADDRESS_CTRL, START | BIST_START, SLVERR, "START and BIST_START");
    check_register(ADDRESS_STATUS, 32'h4, 32'h7f, "after START and BIST_START");

    load_case("short");
    program_case();
    start_frame();
    wait_beats(1000, "mid-load");
    write_register(ADDRESS_CTRL, BIST_START, SLVERR, "BIST_START in mid-load");
    wait_compute(2000, "mid-compute");
    write_register(ADDRESS_CTRL, BIST_START, SLVERR, "BIST_START in mid-compute");
    wait_pixels(1000, "mid-readout");
    write_register(ADDRESS_CTRL, BIST_START, SLVERR, "BIST_START in mid-readout");
    check_register(ADDRESS_STATUS, 32'h5, 32'h7f, "BIST refused while busy");
    wait_frame();
    check_register(ADDRESS_STATUS, 32'h4, 32'h7f, "after the frame");
  endtask

  // stuck bits in the sample banks of one or two partitions
  task automatic test_bist_fault();
    string       scope;
    int          partition;
    logic [31:0] expected;

    if (!$value$plusargs("sram_fault=%s", scope) || scope.len() != 7 || scope.substr(0, 5) != "u_part")
      fatal("bist_fault needs +sram_fault=u_partN");
    partition = scope.substr(6, 6).atoi();
    expected = 32'hf << (4 * partition);
    if ($value$plusargs("sram_fault_low=%s", scope)) begin
      if (scope.len() != 7 || scope.substr(0, 5) != "u_part")
        fatal("bist_fault needs +sram_fault_low=u_partN");
      partition = scope.substr(6, 6).atoi();
      expected |= 32'hf << (4 * partition);
    end

    bist_done_sticky = 0;
    write_register(ADDRESS_CTRL, BIST_START, OKAY, "BIST_START with a stuck bit");
    `WAIT_FOR(bist_done === 1, 2 * BIST_CYCLES, "BIST with a stuck bit")
    if (bist_fail !== 1)
      fail("bist_fault: bist_fail is low");
    check_register(ADDRESS_STATUS, 32'hc, 32'h7f, "bist_fault status");
    check_register(ADDRESS_BIST_FAIL, expected, 32'hffff_ffff, $sformatf("bist_fault in %s", scope));
    wait_register(ADDRESS_IRQ_STATUS, 32'h4, 8, "bist_fault BIST done event");
  endtask

  task automatic test_reset_core();
    load_case("short");
    program_case();
    check_registers("before core reset");

    // mid-load
    start_frame();
    wait_beats(1000, "mid-load");
    core_reset_then_access(8);
    wait_core_ready();
    check_registers("after core reset in mid-load");

    // mid-compute, with a START while the core is in reset
    start_frame();
    wait_compute(3000, "mid-compute");
    @(posedge clk_drive);
    rst_n = 0;
    bist_done_sticky = 0;
    source.aligned = 0;
    wait_status_bit(CORE_RESET, 1, 20, "core reset seen");
    write_register(ADDRESS_CTRL, START, SLVERR, "START during core reset");
    write_register(ADDRESS_CTRL, 0, OKAY, "CTRL without a request during core reset");
    @(posedge clk_drive);
    rst_n = 1;
    sink.stop();
    idle_expected = 1;
    wait_core_ready();
    check_status_bit(BUSY, 0, "after core reset in mid-compute");

    // mid-readout
    start_frame();
    wait_pixels(1000, "mid-readout");
    core_reset_then_access(8);
    wait_core_ready();

    // the next start runs what a read returns, after a stray partial event
    check_registers("after core resets");
    start_frame(600);
    wait_frame();
    check_register(ADDRESS_STATUS, 32'h20, 32'h7f, "SMP_RESYNC");
  endtask

  task automatic test_reset_axi();
    logic [1:0] response;
    bit         completed;

    load_case("short");
    program_case();
    write_register(ADDRESS_IRQ_ENABLE, 32'h3, OKAY, "IRQ_ENABLE");
    start_frame();
    wait_beats(800, "mid-load");

    // write in flight when aresetn falls
    fork
      axi.write(ADDRESS_X_ORIGIN, 32'h1234, response, completed);
      begin
        @(posedge aclk_drive);
        axi_reset_then_access(4);
      end
    join
    if (completed)
      fail("write in flight during aresetn was answered");
    check_status_bit(BUSY, 1, "frame after aresetn");
    foreach (config_address[index])
      check_register(config_address[index], reset_value(config_address[index]), 32'hffff_ffff, "after aresetn");
    check_register(ADDRESS_IRQ_STATUS, 0, 32'hffff_ffff, "after aresetn");
    check_register(ADDRESS_ID, ID_VALUE, 32'hffff_ffff, "after aresetn");
    check_irq(0, "after aresetn");
    wait_frame();
    wait_register(ADDRESS_IRQ_STATUS, 32'h3, 8, "events after aresetn");
    check_irq(0, "IRQ_ENABLE back at reset");

    // the next start runs what a read returns
    program_case();
    check_registers("reprogrammed");
    start_frame();
    wait_frame();
  endtask

  localparam int RESET_CORE = 0;
  localparam int RESET_AXI = 1;
  localparam int RESET_BOTH = 2;

  // one reset in a CTRL START transfer, offset cycles after the write's valids
  task automatic reset_in_start(int which, int offset);
    logic [1:0]  response;
    bit          completed;
    logic [31:0] status;

    idle_expected = 0;
    fork
      axi.write(ADDRESS_CTRL, START, response, completed);
      begin
        @(posedge aclk_drive);
        repeat (offset) @(posedge clk_drive);
        case (which)
          RESET_CORE: core_reset(8);
          RESET_AXI:  axi_reset(4);
          default:
            fork
              core_reset(8);
              axi_reset(4);
            join
        endcase
      end
    join
    wait_core_ready();
    read_status(status);

    case (which)
      RESET_CORE: begin
        if (!completed)
          fail($sformatf("START with rst_n at %0d cycles: no response", offset));
        if (status[BUSY])
          fail($sformatf("START with rst_n at %0d cycles: busy after the reset", offset));
      end
      RESET_AXI: begin
        if (completed && response !== OKAY)
          fail($sformatf("START with aresetn at %0d cycles: response %0d", offset, response));
        if (completed && !status[BUSY])
          fail($sformatf("START with aresetn at %0d cycles: answered but not busy", offset));
        if (status[BUSY])
          core_reset(8);
        wait_core_ready();
      end
      default: begin
        if (status[BUSY])
          fail($sformatf("START with both resets at %0d cycles: busy after the reset", offset));
      end
    endcase

    clock_cycles(20);
    check_status_bit(BUSY, 0, $sformatf("idle after reset %0d at %0d cycles", which, offset));
    if (which != RESET_CORE)
      program_case();
  endtask

  task automatic test_reset_min();
    int transfer_cycles;
    int offset;

    load_case("short");
    program_case();

    // aresetn alone from a random point of the frame, which finishes
    start_frame();
    clock_cycles(random_range(100, ANGLE_CYCLES + PIXELS));
    axi_reset_then_access(4);
    wait_frame();
    program_case();

    // rst_n alone from a random point
    start_frame();
    clock_cycles(random_range(100, ANGLE_CYCLES + PIXELS));
    core_reset_then_access(8);
    wait_core_ready();
    check_registers("after minimum rst_n");

    // both from a random point, with a random skew
    start_frame();
    clock_cycles(random_range(100, ANGLE_CYCLES + PIXELS));
    offset = random_range(0, 3);
    fork
      begin
        repeat (offset) @(posedge clk_drive);
        core_reset(8);
      end
      axi_reset(4);
    join
    wait_core_ready();
    check_status_bit(BUSY, 0, "after both resets");
    program_case();

    // length of a CTRL transfer, taken from a START that a core reset then drops
    source.stop();
    idle_expected = 0;
    write_register(ADDRESS_CTRL, START, OKAY, "START for timing");
    transfer_cycles = 2 * int'(axi.last_write_cycles);
    core_reset(8);
    wait_core_ready();
    $display("reset_min: a START write takes %0d clk cycles from its valids to its response", transfer_cycles);

    for (int which = RESET_CORE; which <= RESET_BOTH; which++)
      for (offset = 0; offset <= transfer_cycles + 2; offset++)
        reset_in_start(which, offset);

    // a frame after all of it
    check_registers("before the last frame");
    start_frame();
    wait_frame();
  endtask

  // STATUS.WIN_OVF read every 256 cycles while a frame runs: it is sticky, so once set it stays set,
  // and it is never set in a frame whose case expects it clear
  task automatic frame_with_win_ovf(string what);
    bit          waiting;
    bit          seen;
    int          reads;
    logic [31:0] status;

    waiting = 1;
    seen = 0;
    reads = 0;
    // the frame's end is read after the polling has stopped, since both use the one access server
    fork
      begin
        `WAIT_FOR(sink.frame_done(), frame_cycles(1), {frame_case, " frame"})
        waiting = 0;
      end
      while (waiting) begin
        read_status(status);
        reads++;
        if (status[WIN_OVF] && case_win_ovf == 0)
          fail($sformatf("%s: STATUS 0x%02h has WIN_OVF set in read %0d of the frame, the case expects it clear",
                         what, status, reads));
        if (seen && !status[WIN_OVF])
          fail($sformatf("%s: STATUS 0x%02h, WIN_OVF fell in read %0d of the frame", what, status, reads));
        seen |= status[WIN_OVF];
        clock_cycles(256);
      end
    join
    wait_status_bit(BUSY, 0, 20, {frame_case, " end of frame"});
    $display("case %s: %0d pixels compared, frame took %0d cycles, STATUS read %0d times in the frame",
             frame_case, sink.pixel, cycle - frame_start_cycle, reads);
    check_register(ADDRESS_STATUS, case_win_ovf << WIN_OVF, 32'h7f, what);
  endtask

  // With one lane no window can overflow, so the window_overflow configuration leaves WIN_OVF
  // clear, as its meta.txt says. The edges case follows, with delays at both ends of the sample
  // memory and clamped lateral distances, every pixel compared.
  task automatic test_window_overflow();
    load_case("window_overflow");
    program_case();
    start_frame();
    frame_with_win_ovf("window overflow");

    load_case("edges");
    program_case();
    start_frame();
    check_register(ADDRESS_STATUS, 32'h01, 32'h7f, "WIN_OVF clear after START");
    frame_with_win_ovf("edges");
  endtask

  task automatic test_tiles2();
    longint longest;

    load_case("tiles2");
    program_case();
    write_register(ADDRESS_IRQ_ENABLE, 32'h3, OKAY, "IRQ_ENABLE");
    start_frame();

    `WAIT_FOR(sink.tiles_done >= 1, frame_cycles(1), "first tile")
    wait_register(ADDRESS_IRQ_STATUS, 32'h1, 8, "tile done");
    check_irq(1, "tile done");
    write_register(ADDRESS_IRQ_STATUS, 32'h1, OKAY, "clear tile done");
    check_irq(0, "tile done cleared");
    write_register(ADDRESS_IRQ_ENABLE, 32'h2, OKAY, "IRQ_ENABLE frame done");
    check_status_bit(BUSY, 1, "between tiles");

    wait_frame();
    wait_register(ADDRESS_IRQ_STATUS, 32'h3, 8, "frame done");
    check_irq(1, "frame done");
    write_register(ADDRESS_IRQ_STATUS, 32'h2, OKAY, "clear frame done");
    check_irq(0, "tile done masked");
    write_register(ADDRESS_IRQ_STATUS, 32'h1, OKAY, "clear tile done");
    check_register(ADDRESS_IRQ_STATUS, 32'h0, 32'hffff_ffff, "all clear");

    check_angle_cycles(longest);
    if (source.first_cycle[case_angles] <= sink.tile_end_cycle[0])
      fail($sformatf("tile 1 load began in cycle %0d, before the last pixel of tile 0 in cycle %0d",
                     source.first_cycle[case_angles], sink.tile_end_cycle[0]));
  endtask

  // core reset during memory BIST
  // The macro allows no access in the cycle before or after an A_BIST_EN edge, and rst_n may come at
  // any time, with BIST going idle, so a run that a core reset ends must keep the rule as a run's end
  // does; the SRAM models judge it. After each aborted run BIST is idle (STATUS, BIST_FAIL, bist_done,
  // no BIST done event), and a whole run afterwards passes in the same number of cycles.
  int sram_errors_seen = 0;

  task automatic check_bist_idle(string what);
    wait_core_ready();
    $display("reset_bist: %s: %0d errors from the SRAM models", what, bf_sram_model_state::errors - sram_errors_seen);
    sram_errors_seen = bf_sram_model_state::errors;
    clock_cycles(16);
    check_register(ADDRESS_STATUS, 32'h0, 32'h7f, what);
    check_register(ADDRESS_BIST_FAIL, 32'h0, 32'hffff_ffff, what);
    check_register(ADDRESS_IRQ_STATUS, 32'h0, 32'hffff_ffff, what);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail($sformatf("%s: bist_done %0d bist_fail %0d after the core reset", what, bist_done, bist_fail));
  endtask

  // a BIST_START write after an earlier run, whose bist_done may fall before the response
  task automatic write_bist_start(string what);
    bist_start_pending = 1;
    write_register(ADDRESS_CTRL, BIST_START, OKAY, what);
    bist_start_pending = 0;
  endtask

  // bist_done high; bist_done_rise_cycle is read after the sample that saw it
  task automatic wait_bist_done(string what);
    `WAIT_FOR(bist_done === 1'b1, 2 * BIST_CYCLES, what)
    #(1.0);
  endtask

  // a whole run's end: no fail, BIST done in STATUS and IRQ_STATUS, which is then cleared
  task automatic check_bist_passed(string what);
    if (bist_fail !== 1'b0)
      fail($sformatf("%s: bist_fail is high", what));
    check_register(ADDRESS_STATUS, 32'h4, 32'h7f, what);
    check_register(ADDRESS_BIST_FAIL, 32'h0, 32'hffff_ffff, what);
    wait_register(ADDRESS_IRQ_STATUS, 32'h4, 8, {what, " BIST done event"});
    write_register(ADDRESS_IRQ_STATUS, 32'h7, OKAY, {what, " clear BIST done"});
  endtask

  // a whole run from CTRL.BIST_START, its length counted from the request
  task automatic bist_start_whole(string what, output longint delta);
    longint request;

    bist_done_rise_cycle = -1;
    forget_request();
    write_bist_start(what);
    request = request_cycle();
    wait_bist_done(what);
    delta = bist_done_rise_cycle - request;
    $display("reset_bist: %s: bist_done rose %0d cycles after the BIST_START request", what, delta);
    check_bist_passed(what);
  endtask

  // a run from bist_mode at the release of a core reset, its length counted from the cycle in which
  // rst_n rose; the run has been started by the caller
  task automatic bist_mode_whole(string what, output longint delta);
    wait_bist_done(what);
    delta = bist_done_rise_cycle - core_release_cycle;
    $display("reset_bist: %s: bist_done rose %0d cycles after rst_n rose", what, delta);
    check_bist_passed(what);
  endtask

  // a BIST_START write and rst_n from the middle of the cycle point cycles after its request, which
  // may come before the core has taken the write (SLVERR then) or after (OKAY)
  task automatic bist_start_reset(int point, string what);
    logic [1:0] response;
    bit         completed;
    longint     request;

    bist_done_rise_cycle = -1;
    forget_request();
    bist_start_pending = 1;
    fork
      begin
        axi.write(ADDRESS_CTRL, BIST_START, response, completed);
        bist_start_pending = 0;
      end
      begin
        wait (aw_handshake_cycle >= 0 && w_handshake_cycle >= 0);
        request = request_cycle();
        core_reset_in_cycle(request + point, 8);
      end
    join
    $display("reset_bist: %s: rst_n fell in cycle %0d after the BIST_START request, response %0d", what, point, response);
    if (!completed || !(response inside {OKAY, SLVERR}))
      fail($sformatf("%s: BIST_START completed %0d with response %0d", what, completed, response));
    if (bist_done_rise_cycle >= 0)
      fatal($sformatf("bench: %s: bist_done rose before the core reset", what));
  endtask

  task automatic test_reset_bist();
    longint delta;
    longint after;
    longint mode_delta;
    int     points [4];

    // a run listed after another starts from a clear IRQ_STATUS
    write_register(ADDRESS_IRQ_STATUS, 32'h7, OKAY, "IRQ_STATUS clear before reset_bist");

    // a whole run gives the run's length from the request
    bist_start_whole("first BIST_START run", delta);

    // runs from CTRL.BIST_START: at the run's start, two random points and near its end
    points[0] = random_range(1, 12);
    points[1] = random_range(13, int'(delta) - 30);
    points[2] = random_range(13, int'(delta) - 30);
    points[3] = random_range(int'(delta) - 24, int'(delta) - 3);
    foreach (points[index]) begin
      string what;

      what = $sformatf("BIST_START run %0d", index);
      bist_start_reset(points[index], what);
      check_bist_idle({what, " after rst_n"});
    end
    bist_start_whole("BIST_START run after the aborted ones", after);
    if (after != delta)
      fail($sformatf("BIST_START run after the aborted ones took %0d cycles, the first %0d", after, delta));

    // runs from bist_mode at the release of rst_n
    core_reset_in_cycle(cycle + 2, 8, 1);
    wait_status_bit(BIST_BUSY, 1, 20, "bist_mode run");
    bist_mode_whole("first bist_mode run", mode_delta);

    points[0] = random_range(1, 12);
    points[1] = random_range(13, int'(mode_delta) - 30);
    points[2] = random_range(int'(mode_delta) - 24, int'(mode_delta) - 3);
    for (int index = 0; index < 3; index++) begin
      string what;

      what = $sformatf("bist_mode run %0d", index);
      core_reset_in_cycle(cycle + 2, 8, 1);
      bist_done_rise_cycle = -1;
      // the last run's reset keeps bist_mode high, so its release starts the next run at once
      core_reset_in_cycle(core_release_cycle + points[index], 8, (index == 2) ? 1 : 0);
      $display("reset_bist: %s: rst_n fell in cycle %0d after the run's release", what, points[index]);
      if (bist_done_rise_cycle >= 0)
        fatal($sformatf("bench: %s: bist_done rose before the core reset", what));
      if (index < 2) begin
        check_bist_idle({what, " after rst_n"});
      end else begin
        wait_core_ready();
        $display("reset_bist: %s after rst_n: %0d errors from the SRAM models", what, bf_sram_model_state::errors - sram_errors_seen);
        sram_errors_seen = bf_sram_model_state::errors;
        check_register(ADDRESS_STATUS, 32'h2, 32'h7f, {what, " after rst_n, with the next run"});
      end
    end
    bist_mode_whole("bist_mode run after the aborted ones", after);
    if (after != mode_delta)
      fail($sformatf("bist_mode run after the aborted ones took %0d cycles, the first %0d", after, mode_delta));

    core_reset_in_cycle(cycle + 2, 8, 0);
    check_bist_idle("after bist_mode");
  endtask

  // interrupt events against a core reset just after them
  // rst_n acts at the second clk edge after the pin falls, and the register file keeps IRQ_STATUS, so an
  // event whose cause the ports show at an edge up to that second edge sets its bit. With the pin low
  // from the middle of cycle P, the edges after it are P + 1 and P + 2.
  logic [31:0] events_enable = 0;

  task automatic check_event_bits(string what, logic [31:0] expected);
    logic [31:0] data;

    clock_cycles(20);
    // a set bit crosses to aclk in a few cycles
    for (int attempt = 0; attempt < 8; attempt++) begin
      read_register(ADDRESS_IRQ_STATUS, data, what);
      if (data === expected)
        break;
    end
    $display("reset_events: %s: IRQ_STATUS expected 0x%0h, read 0x%0h (cycle %0d)", what, expected, data, cycle);
    if (data !== expected)
      fail($sformatf("%s: IRQ_STATUS reads 0x%0h, expected 0x%0h", what, data, expected));
    check_irq(|(data & events_enable), what);
    write_register(ADDRESS_IRQ_STATUS, 32'h7, OKAY, {what, ": clear IRQ_STATUS"});
    check_register(ADDRESS_IRQ_STATUS, 32'h0, 32'hffff_ffff, {what, ": cleared"});
    check_irq(0, {what, ": cleared"});
  endtask

  // a frame whose first tile's last pixel is held until cycle R, whose closing edge transfers it, with
  // rst_n low from the middle of cycle R + offset; tile done is expected, and frame done too for the
  // frame's last tile, when the ports showed the transfer
  task automatic pixel_against_reset(int offset, bit last_tile);
    longint      ready_cycle;
    logic [31:0] expected;
    string       what;
    string       tile;

    tile = "tile 0 of FRAME 0x0201";
    if (last_tile)
      tile = "last tile of FRAME 0x0101";
    what = $sformatf("%s, rst_n low in cycle R%0s%0d", tile, (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
    sink.hold_last = 1;
    last_pixel_cycle = -1;
    start_frame();
    `WAIT_FOR(pix_valid === 1'b1 && pix_last === 1'b1 && pix_ready === 1'b0, frame_cycles(1), {what, ": last pixel held"})
    ready_cycle = cycle + 1 - FIRST_OFFSET;
    fork
      begin
        while (cycle < ready_cycle - 1)
          @(posedge clk_drive);
        @(negedge clk);
        sink.hold_last = 0;
      end
      core_reset_in_cycle(ready_cycle + offset, 8);
    join
    wait_core_ready();
    if (last_pixel_cycle >= 0 && last_pixel_cycle != ready_cycle)
      fatal($sformatf("bench: %s: the last pixel went in cycle %0d, R is %0d", what, last_pixel_cycle, ready_cycle));
    expected = (last_pixel_cycle < 0) ? 32'h0 : last_tile ? 32'h3 : 32'h1;
    check_event_bits(what, expected);
    check_status_bit(BUSY, 0, what);
  endtask

  // a BIST run with rst_n low from the middle of cycle D + offset, where bist_done rises at edge D, delta
  // cycles after the BIST_START request as a whole run measured it: BIST done is expected when D is at
  // or before the second edge after the pin falls, D + offset + 2
  task automatic bist_against_reset(int offset, longint delta);
    longint      rise;
    logic [31:0] expected;
    string       what;

    what = $sformatf("BIST, rst_n low in cycle D%0s%0d", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
    bist_done_rise_cycle = -1;
    forget_request();
    write_bist_start(what);
    rise = request_cycle() + delta;
    core_reset_in_cycle(rise + offset, 8);
    wait_core_ready();
    // the port shows bist_done from edge D until the reset clears it just after edge D + offset + 2
    if (bist_done_rise_cycle >= 0 && bist_done_rise_cycle != rise)
      fail($sformatf("%s: bist_done rose at edge %0d, %0d after the request; a whole run took %0d",
                     what, bist_done_rise_cycle, bist_done_rise_cycle - request_cycle(), delta));
    if (bist_done_rise_cycle < 0 && offset >= -1)
      fail($sformatf("%s: bist_done never rose, due at edge %0d", what, rise));
    expected = (rise <= rise + offset + 2) ? 32'h4 : 32'h0;
    check_event_bits(what, expected);
  endtask

  task automatic test_reset_events();
    longint delta;

    load_case("short");
    program_case();
    events_enable = 32'h3;
    write_register(ADDRESS_IRQ_ENABLE, events_enable, OKAY, "IRQ_ENABLE");
    write_register(ADDRESS_IRQ_STATUS, 32'h7, OKAY, "IRQ_STATUS clear before reset_events");

    // the last pixel of a one-tile frame: tile done and frame done
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
      pixel_against_reset(offset, 1);

    // the last pixel of the first tile of two: tile done alone
    write_register(ADDRESS_FRAME, 32'h0201, OKAY, "FRAME two tiles");
    case_tiles = 2;
    for (int offset = FIRST_OFFSET_TILE0; offset <= LAST_OFFSET_TILE0; offset++)
      pixel_against_reset(offset, 0);
    write_register(ADDRESS_FRAME, 32'h0101, OKAY, "FRAME one tile");
    case_tiles = 1;

    // the rise of bist_done, after a whole run has given its edge
    events_enable = 32'h7;
    write_register(ADDRESS_IRQ_ENABLE, events_enable, OKAY, "IRQ_ENABLE");
    bist_done_rise_cycle = -1;
    forget_request();
    write_bist_start("BIST_START, whole run");
    wait_bist_done("BIST, whole run");
    delta = bist_done_rise_cycle - request_cycle();
    $display("reset_events: bist_done rose %0d cycles after the BIST_START request", delta);
    check_event_bits("BIST, whole run", 32'h4);
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
      bist_against_reset(offset, delta);

    // a frame after all of it
    sink.hold_last = 0;
    start_frame();
    wait_frame();
  endtask

  // sequence
  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    random_state = (seed == 0) ? 32'h2545_f491 : seed * 32'h9e37_79b9 + 1;
    axi.seed(next_random());
    source.seed(next_random());
    sink.seed(next_random());

    split_tests(test_name, tests);
    watchdog_cycles = 0;
    foreach (tests[index]) begin
      if (watchdog_for(tests[index]) < 0)
        fatal($sformatf("unknown test %s", tests[index]));
      watchdog_cycles += watchdog_for(tests[index]);
    end
    $display("test %s, seed %0d, clk period %0.3f ns, L = %0d, %0d cycles an angle, watchdog after %0d cycles",
             test_name, seed, period_ns, LANES, ANGLE_CYCLES, watchdog_cycles);

    // power-up reset
    bist_mode = (test_name == "bist_mode");
    repeat (20) @(posedge clk_drive);
    fork
      begin
        @(posedge aclk_drive);
        aresetn = 1;
      end
      begin
        @(posedge aclk_drive);
        rst_n = 1;
      end
    join
    idle_expected = 1;
    if (test_name != "bist_mode")
      wait_core_ready();

    foreach (tests[index]) case (tests[index])
      "workload":        test_workload();
      "angles16":        test_angles16();
      "backpressure":    test_backpressure();
      "axi":             test_axi();
      "bist_mode":       test_bist_mode();
      "bist_reg":        test_bist_reg();
      "bist_fault":      test_bist_fault();
      "reset_core":      test_reset_core();
      "reset_axi":       test_reset_axi();
      "reset_min":       test_reset_min();
      "window_overflow": test_window_overflow();
      "tiles2":          test_tiles2();
      "reset_bist":      test_reset_bist();
      "reset_events":    test_reset_events();
      default: ;
    endcase

    clock_cycles(20);
    finish();
  end

endmodule
