module front_scheduler_tb;

  import kinoite_pkg::*;

  localparam int COLUMN_TIME = FORMER_LATENCY + COLUMN_START_DELAY;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4166ps clk = !clk;

  logic        enable = 1'b0;
  logic [2:0]  clear_request = '0;
  logic [2:0]  status_flags;
  logic        stripe_valid = 1'b0;
  logic [5:0]  stripe_base = 6'd17;
  logic [15:0] stripe_lines = '0;
  logic        stripe_ended = 1'b0;
  logic        release_valid;
  logic [15:0] release_line;
  logic        stripe_done;
  logic        line_length_error = 1'b0;
  logic        marker_error = 1'b0;
  logic        head_valid = 1'b0;
  logic [11:0] head_dx = 12'h123;
  logic [11:0] head_dy = 12'hF00;
  logic        head_saturated = 1'b0;
  logic        head_sos = 1'b0;
  logic        pop;
  logic        tile_start;
  logic [5:0]  tile_base;
  logic [11:0] tile_band;
  logic [3:0]  tile_column;
  logic [15:0] tile_last_line;
  logic        former_busy = 1'b0;
  logic        col_start;
  logic [11:0] tile_dx;
  logic [11:0] tile_dy;
  logic        row_start;
  logic [1:0]  buffer_free = 2'b11;
  logic        claim_valid;
  logic        claim_buffer;
  logic [4:0]  claim_lines;
  logic        claim_first;
  logic        claim_last;
  logic        stitch_load;
  logic        stitch_buffer;
  logic [3:0]  stitch_column;
  logic        commit_request = 1'b0;
  logic        commit_done;
  logic        gain_load;
  logic        gain_busy = 1'b0;

  tile_scheduler u_tile_scheduler (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .enable(enable),
    .clear_request(clear_request),
    .status_flags(status_flags),
    .stripe_valid(stripe_valid),
    .stripe_base(stripe_base),
    .stripe_lines(stripe_lines),
    .stripe_ended(stripe_ended),
    .release_valid(release_valid),
    .release_line(release_line),
    .stripe_done(stripe_done),
    .line_length_error(line_length_error),
    .marker_error(marker_error),
    .head_valid(head_valid),
    .head_dx(head_dx),
    .head_dy(head_dy),
    .head_saturated(head_saturated),
    .head_sos(head_sos),
    .pop(pop),
    .tile_start(tile_start),
    .tile_base(tile_base),
    .tile_band(tile_band),
    .tile_column(tile_column),
    .tile_last_line(tile_last_line),
    .former_busy(former_busy),
    .col_start(col_start),
    .tile_dx(tile_dx),
    .tile_dy(tile_dy),
    .row_start(row_start),
    .buffer_free(buffer_free),
    .claim_valid(claim_valid),
    .claim_buffer(claim_buffer),
    .claim_lines(claim_lines),
    .claim_first(claim_first),
    .claim_last(claim_last),
    .stitch_load(stitch_load),
    .stitch_buffer(stitch_buffer),
    .stitch_column(stitch_column),
    .commit_request(commit_request),
    .commit_done(commit_done),
    .gain_load(gain_load),
    .gain_busy(gain_busy)
  );

  int errors = 0;
  longint cycle = 0;
  longint last_start = -100000;
  int starts = 0;
  int gain_loads = 0;
  int releases = 0;
  int done_count = 0;
  logic [15:0] last_release;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (tile_start) begin
      last_start <= cycle;
      starts <= starts + 1;
    end
    if (gain_load) begin
      gain_loads <= gain_loads + 1;
    end
    if (release_valid) begin
      releases <= releases + 1;
      last_release <= release_line;
    end
    if (stripe_done) begin
      done_count <= done_count + 1;
    end
  end

  // tile former busy for its reads, column pass busy on the gain lookup
  longint former_until = 0;
  longint gain_until = 0;

  always @(posedge clk) begin
    if (tile_start) begin
      former_until <= cycle + 997;
    end
    if (col_start) begin
      gain_until <= cycle + 600;
    end
  end

  always @(negedge clk) begin
    former_busy <= cycle < former_until;
    gain_busy <= revision_pkg::BLUR_MATCHING && cycle < gain_until;
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("FAIL %s (cycle %0d)", message, cycle);
      errors++;
    end
  endtask

  // admitted tile as seen at its tile_start
  logic [11:0] seen_band;
  logic [3:0]  seen_column;
  logic [15:0] seen_last_line;
  logic [5:0]  seen_base;
  longint      seen_cycle;

  // waits for the next tile_start and returns the cycles waited, or -1
  task automatic wait_start(input int limit, output int waited);
    waited = -1;
    for (int i = 0; i < limit; i++) begin
      @(posedge clk);
      if (tile_start) begin
        waited = i;
        seen_band = tile_band;
        seen_column = tile_column;
        seen_last_line = tile_last_line;
        seen_base = tile_base;
        seen_cycle = cycle;
        @(negedge clk);
        return;
      end
    end
    @(negedge clk);
  endtask

  task automatic hold_off(input string condition, input int cycles);
    int waited;
    wait_start(cycles, waited);
    check(waited < 0, {"admission without ", condition});
  endtask

  task automatic run_band(input int band, input int height, input bit ended);
    int waited;
    for (int column = 0; column < 9; column++) begin
      head_sos = band == 0 && column == 0;
      wait_start(TILE_PERIOD + 10, waited);
      check(waited >= 0, $sformatf("band %0d tile %0d not admitted", band, column));
      check(seen_band == 12'(band) && seen_column == 4'(column), "tile order");
      check(seen_base == stripe_base, "tile base");
      check(seen_last_line == (ended ? 16'(height - 1) : 16'(24 * band + 27)), "tile_last_line");
    end
    head_sos = 1'b0;
  endtask

  int waited;
  longint start_time;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // each admission condition alone holds the first tile
    stripe_valid = 1'b1;
    stripe_lines = 16'd27;
    head_valid = 1'b1;
    head_sos = 1'b1;
    hold_off("ENABLE", 50);
    enable = 1'b1;
    hold_off("28 lines", 50);
    stripe_lines = 16'd28;
    head_valid = 1'b0;
    hold_off("an offset", 50);
    head_valid = 1'b1;
    buffer_free = 2'b10;
    hold_off("a free buffer", 50);
    buffer_free = 2'b01;
    wait_start(3, waited);
    check(waited == 1, $sformatf("first tile in the cycle after its conditions, waited %0d", waited));
    check(claim_valid == 1'b0, "claim outside the admission cycle");
    start_time = seen_cycle;

    // tile period, and no new claim within a band
    buffer_free = 2'b00;
    head_sos = 1'b0;
    wait_start(TILE_PERIOD + 10, waited);
    check(waited >= 0 && seen_cycle - start_time == TILE_PERIOD, $sformatf("second tile after %0d cycles", seen_cycle - start_time));
    repeat (7) begin
      wait_start(TILE_PERIOD + 10, waited);
    end
    check(seen_column == 4'd8 && starts == 9, "nine tiles of band 0");
    check(releases == 0, "release before the former finished the band");

    // band 1 needs 24 + 28 lines and buffer B
    stripe_lines = 16'd51;
    buffer_free = 2'b01;
    hold_off("52 lines", 2 * TILE_PERIOD);
    check(releases == 1 && last_release == 16'd20, $sformatf("release of lines below 20, got %0d", last_release));
    stripe_lines = 16'd52;
    hold_off("buffer B", 100);
    buffer_free = 2'b10;
    wait_start(10, waited);
    check(waited >= 0 && seen_band == 12'd1 && seen_last_line == 16'd51, "band 1 admitted");

    // offsets with a stray sos and a saturated head
    head_sos = 1'b1;
    head_saturated = 1'b1;
    wait_start(TILE_PERIOD + 10, waited);
    head_sos = 1'b0;
    head_saturated = 1'b0;
    @(negedge clk);
    check(status_flags == 3'b101, $sformatf("status %b after stray sos and saturation", status_flags));

    // set wins over clear
    clear_request = 3'b111;
    line_length_error = 1'b1;
    @(negedge clk);
    line_length_error = 1'b0;
    clear_request = 3'b000;
    check(status_flags == 3'b010, $sformatf("status %b with clear and set together", status_flags));
    clear_request = 3'b010;
    marker_error = 1'b1;
    @(negedge clk);
    clear_request = 3'b000;
    marker_error = 1'b0;
    check(status_flags == 3'b100, $sformatf("status %b after clear", status_flags));

    // the stripe ends at 53 lines: band 2 is its last, with 5 lines
    repeat (7) begin
      wait_start(TILE_PERIOD + 10, waited);
    end
    stripe_ended = 1'b1;
    stripe_lines = 16'd53;
    buffer_free = 2'b01;
    wait_start(TILE_PERIOD + 10, waited);
    check(waited >= 0 && seen_band == 12'd2 && seen_last_line == 16'd52, "last band admitted");
    repeat (8) begin
      wait_start(TILE_PERIOD + 10, waited);
    end
    check(starts == 27, $sformatf("%0d tiles for a stripe of 53 lines", starts));
    hold_off("another stripe", 2 * TILE_PERIOD);
    check(done_count == 1 && releases == 2, $sformatf("stripe_done %0d releases %0d", done_count, releases));

    // a short stripe next: one band of 5 lines, last line 4
    stripe_base = 6'd6;
    stripe_lines = 16'd5;
    buffer_free = 2'b10;
    run_band(0, 5, 1'b1);

    if (revision_pkg::BLUR_MATCHING) begin
      // commit with no tile in flight is copied at once
      repeat (2 * TILE_PERIOD) @(negedge clk);
      enable = 1'b0;
      commit_request = 1'b1;
      repeat (3) @(negedge clk);
      check(gain_loads == 1 && commit_done, "commit with no tile in flight");
      repeat (5) @(negedge clk);
      check(gain_loads == 1 && commit_done, "commit_done held while the request is high");
      commit_request = 1'b0;
      repeat (2) @(negedge clk);
      check(!commit_done, "commit_done falls after the request");

      // a commit while a tile waits for its column pass waits for the next admission
      stripe_lines = 16'd100;
      stripe_ended = 1'b0;
      buffer_free = 2'b11;
      enable = 1'b1;
      wait_start(TILE_PERIOD + 10, waited);
      enable = 1'b0;
      repeat (10) @(negedge clk);
      commit_request = 1'b1;
      repeat (COLUMN_TIME + 20) @(negedge clk);
      check(gain_loads == 1, "commit copied during the column pass of an older tile");
      enable = 1'b1;
      wait_start(TILE_PERIOD + 10, waited);
      enable = 1'b0;
      check(gain_busy && gain_loads == 1, "older column pass still on the gains at the admission");
      while (gain_busy) begin
        @(negedge clk);
      end
      repeat (3) @(negedge clk);
      check(gain_loads == 2 && commit_done, "commit seen at an admission copied once gain_busy is low");
      commit_request = 1'b0;
      repeat (3) @(negedge clk);

      // a commit seen at an admission while the previous column pass still uses the gains
      enable = 1'b1;
      wait_start(TILE_PERIOD + 10, waited);
      repeat (COLUMN_TIME + 10) @(negedge clk);
      check(gain_busy, "gain_busy during the column pass");
      commit_request = 1'b1;
      wait_start(TILE_PERIOD + 10, waited);
      enable = 1'b0;
      check(gain_loads == 2, "copy while the previous column pass uses the gains");
      while (gain_busy) begin
        @(negedge clk);
        check(gain_loads == 2, "copy before gain_busy fell");
      end
      repeat (3) @(negedge clk);
      check(gain_loads == 3, "armed commit copied after gain_busy fell");
      commit_request = 1'b0;
    end else begin
      commit_request = 1'b1;
      repeat (10) @(negedge clk);
      check(!commit_done && gain_loads == 0, "base revision has no commit");
      commit_request = 1'b0;
    end

    $display("FIGURE tiles %0d, gain loads %0d, cycles %0d", starts, gain_loads, cycle);
    if (errors == 0) begin
      $display("PASS front_scheduler_tb");
    end
    $finish;
  end

endmodule
