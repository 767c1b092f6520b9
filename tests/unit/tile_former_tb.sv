module tile_former_tb;

  import kinoite_pkg::*;

  localparam int TILES = 12;
  localparam int SPACING = 1100;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4166ps clk = !clk;

  logic        tile_start = 1'b0;
  logic [5:0]  tile_base = '0;
  logic [11:0] tile_band = '0;
  logic [3:0]  tile_column = '0;
  logic [15:0] tile_last_line = '0;
  logic        read_request;
  logic [5:0]  read_line;
  logic [4:0]  read_word;
  logic [63:0] read_data = '0;
  logic        pix_valid;
  logic [7:0]  pix_data;
  logic        pix_first;
  logic [4:0]  pix_row;
  logic        busy;

  tile_former u_tile_former (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .tile_start(tile_start),
    .tile_base(tile_base),
    .tile_band(tile_band),
    .tile_column(tile_column),
    .tile_last_line(tile_last_line),
    .read_request(read_request),
    .read_line(read_line),
    .read_word(read_word),
    .read_data(read_data),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_first(pix_first),
    .pix_row(pix_row),
    .busy(busy)
  );

  // tiles: ring base, band, column and last line
  // Tiles 5, 6, 7 and 9 start below their last line, which the scheduler never admits, so only this
  // harness reaches the former's branch for a negative row span.
  int tiles [TILES][4] = '{
    '{0, 0, 0, 95},
    '{17, 0, 8, 2},
    '{40, 2, 4, 75},
    '{63, 3, 1, 80},
    '{5, 1, 3, 20},
    '{9, 1, 7, 19},
    '{33, 5, 2, 100},
    '{60, 4095, 5, 0},
    '{2, 0, 6, 65535},
    '{48, 3000, 8, 65535},
    '{21, 2730, 0, 65535},
    '{11, 4, 6, 92}
  };

  // ring of the input band, with the three-cycle read latency of its macros
  logic [63:0] ring [64][LINE_WORDS];
  logic [63:0] fetched = '0;
  logic [63:0] fetched_late = '0;
  int errors = 0;
  longint cycle = 0;

  initial begin
    for (int line = 0; line < 64; line++) begin
      for (int word = 0; word < LINE_WORDS; word++) begin
        ring[line][word] = {$urandom, $urandom};
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (read_request) begin
      if (read_word >= 5'(LINE_WORDS)) begin
        $display("FAIL read of word %0d at cycle %0d", read_word, cycle);
        errors++;
      end else begin
        fetched <= ring[read_line][read_word];
      end
    end
    fetched_late <= fetched;
    read_data <= fetched_late;
  end

  // pixel of the specification's tile cut, centred
  function automatic logic [7:0] expected_pixel(int tile, int row, int position);
    longint line;
    int x;
    int ring_line;
    logic [63:0] word;
    line = 64'(BAND_LINES) * tiles[tile][1] - 4 + row;
    x = BAND_LINES * tiles[tile][2] - 4 + position;
    if (line < 0) line = 0;
    if (line > tiles[tile][3]) line = tiles[tile][3];
    if (x < 0) x = 0;
    if (x > STRIPE_WIDTH - 1) x = STRIPE_WIDTH - 1;
    ring_line = int'((tiles[tile][0] + line) % 64);
    word = ring[ring_line][x / 8];
    return word[8 * (x % 8) +: 8] ^ 8'h80;
  endfunction

  // tile starts
  longint start_cycle [TILES];
  int tiles_started = 0;

  initial begin
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (10) @(negedge clk);
    for (int tile = 0; tile < TILES; tile++) begin
      if (busy) begin
        $display("FAIL busy before tile %0d", tile);
        errors++;
      end
      tile_start <= 1'b1;
      tile_base <= 6'(tiles[tile][0]);
      tile_band <= 12'(tiles[tile][1]);
      tile_column <= 4'(tiles[tile][2]);
      tile_last_line <= 16'(tiles[tile][3]);
      @(negedge clk);
      tile_start <= 1'b0;
      {tile_base, tile_band, tile_column, tile_last_line} <= {$urandom, $urandom};
      @(negedge clk);
      if (!busy) begin
        $display("FAIL busy low after the start of tile %0d", tile);
        errors++;
      end
      repeat (SPACING - 2) @(negedge clk);
    end
  end

  // pixel stream, exactly FORMER_LATENCY after tile_start
  int pixel = -1;
  int pixel_tile = 0;
  int tiles_checked = 0;

  always @(posedge clk) begin
    if (tile_start) begin
      start_cycle[tiles_started] <= cycle;
      tiles_started <= tiles_started + 1;
    end

    if (pixel < 0 && pixel_tile < tiles_started && cycle == start_cycle[pixel_tile] + FORMER_LATENCY) begin
      pixel = 0;
    end
    if (pixel >= 0) begin
      automatic logic [7:0] expected = expected_pixel(pixel_tile, pixel / 32, pixel % 32);
      if (!pix_valid || pix_first != (pixel % 32 == 0) || pix_row != 5'(pixel / 32) || pix_data != expected) begin
        if (errors < 20) begin
          $display("FAIL tile %0d pixel %0d: valid %0d first %0d row %0d data %h, expected %h", pixel_tile,
                   pixel, pix_valid, pix_first, pix_row, pix_data, expected);
        end
        errors++;
      end
      pixel++;
      if (pixel == 1024) begin
        pixel = -1;
        pixel_tile++;
        tiles_checked <= tiles_checked + 1;
      end
    end else if (pix_valid) begin
      $display("FAIL pixel outside a tile stream at cycle %0d", cycle);
      errors++;
    end
  end

  // end of run
  initial begin
    wait (tiles_checked == TILES || cycle > 64'((TILES + 2) * SPACING));
    repeat (20) @(posedge clk);
    if (tiles_checked != TILES || busy || pix_valid) begin
      $display("FAIL %0d of %0d tiles checked, busy %0d", tiles_checked, TILES, busy);
      errors++;
    end
    $display("FIGURE tiles %0d, pixels compared %0d, cycles %0d", tiles_checked, tiles_checked * 1024, cycle);
    if (errors == 0) begin
      $display("PASS tile_former_tb");
    end else begin
      $display("FAIL tile_former_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
