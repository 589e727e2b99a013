`timescale 1ns / 1ps

module bf_pixel_sink (
  input  logic        clk_sample,
  input  logic        clk_drive,
  input  longint      cycle,
  input  logic        rst_n,

  input  logic        pix_valid,
  input  logic [63:0] pix_data,
  input  logic        pix_last,
  output logic        pix_ready
);

  localparam int PIXELS = 2048;
  localparam int MAX_TILES = 16;
  localparam logic [63:0] EMPTY = 64'h5a5a_5a5a_5a5a_5a5a;

  logic [63:0] expected [PIXELS * MAX_TILES];
  int unsigned random_state = 32'h00c0_ffee;
  int          stall_percent = 0;
  int          errors = 0;
  int          mismatches = 0;
  string       first_mismatch;

  bit          active = 0;
  int          tiles = 0;
  int          pixel = 0;
  int          tiles_done = 0;
  longint      tile_end_cycle [MAX_TILES];
  longint      first_pixel_cycle = 0;

  bit          held = 0;
  logic [63:0] held_data;
  logic        held_last;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  string       first_error;
  realtime     first_error_time;

  function automatic void report(string message);
    errors++;
    if (errors == 1) begin
      first_error = {"sink: ", message};
      first_error_time = $realtime;
    end
    if (errors <= 20)
      $display("ERROR %0t sink: %s", $realtime, message);
  endfunction

  function automatic void seed(int unsigned value);
    random_state = (value == 0) ? 32'h00c0_ffee : value;
  endfunction

  // expected tiles
  // no valid pixel fits EMPTY, whose words are far beyond the 27 bits that 16 angles of
  // 23-bit sums can reach, so a short or missing file shows as EMPTY entries.
  function automatic bit load(string path, int tile_count);
    for (int word = 0; word < PIXELS * MAX_TILES; word++)
      expected[word] = EMPTY;
    $readmemh(path, expected);
    for (int word = 0; word < PIXELS * tile_count; word++) begin
      if (expected[word] === EMPTY) begin
        $display("ERROR sink: %s holds %0d pixels, %0d expected", path, word, PIXELS * tile_count);
        return 0;
      end
    end
    if (tile_count < MAX_TILES && expected[PIXELS * tile_count] !== EMPTY) begin
      $display("ERROR sink: %s holds more than %0d tiles", path, tile_count);
      return 0;
    end
    return 1;
  endfunction

  function automatic void expect_frame(int tile_count);
    tiles = tile_count;
    pixel = 0;
    tiles_done = 0;
    first_pixel_cycle = -1;
    active = 1;
  endfunction

  function automatic void stop();
    active = 0;
  endfunction

  function automatic bit frame_done();
    return pixel == tiles * PIXELS;
  endfunction

  function automatic string component(logic [31:0] value);
    return $sformatf("%0d", $signed(value));
  endfunction

  initial
    pix_ready = 0;

  // transfer and compare
  always @(posedge clk_sample) begin
    if (!rst_n) begin
      held = 0;
    end else begin
      if (held && !(pix_valid && pix_data === held_data && pix_last === held_last))
        report($sformatf("pixel changed while stalled: valid %0d data %016h last %0d, held %016h last %0d",
                         pix_valid, pix_data, pix_last, held_data, held_last));
      held = pix_valid && !pix_ready;
      held_data = pix_data;
      held_last = pix_last;
    end

    if (rst_n && pix_valid && pix_ready) begin
      if (!active || pixel >= tiles * PIXELS) begin
        report($sformatf("pixel %016h outside a frame", pix_data));
      end else begin
        int tile;
        int index;

        tile = pixel / PIXELS;
        index = pixel % PIXELS;
        if (first_pixel_cycle < 0)
          first_pixel_cycle = cycle;
        if (pix_data !== expected[pixel]) begin
          mismatches++;
          if (mismatches == 1)
            first_mismatch = $sformatf("tile %0d pixel %0d (col %0d row %0d): expected I %s Q %s (%016h), got I %s Q %s (%016h)",
                                       tile, index, index / 256, index % 256,
                                       component(expected[pixel][31:0]), component(expected[pixel][63:32]), expected[pixel],
                                       component(pix_data[31:0]), component(pix_data[63:32]), pix_data);
          if (mismatches <= 5)
            $display("ERROR %0t sink: mismatch at tile %0d pixel %0d: expected %016h, got %016h",
                     $realtime, tile, index, expected[pixel], pix_data);
        end
        if (pix_last !== (index == PIXELS - 1))
          report($sformatf("pix_last %0d at tile %0d pixel %0d", pix_last, tile, index));
        pixel++;
        if (index == PIXELS - 1) begin
          tile_end_cycle[tile] = cycle;
          tiles_done = tile + 1;
        end
      end
    end
  end

  // with hold_last set, pix_ready stays low while the next pixel to transfer is a tile's last one,
  // so that a bench can choose the cycle of that transfer by clearing the flag
  bit          hold_last = 0;

  always @(posedge clk_drive) begin
    bit ready;

    ready = (stall_percent == 0) || (next_random() % 100 >= stall_percent);
    pix_ready = ready && !(hold_last && active && pixel % PIXELS == PIXELS - 1);
  end

endmodule
