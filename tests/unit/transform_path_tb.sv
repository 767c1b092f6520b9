module transform_path_tb;
  import kinoite_pkg::*;

  localparam int W = TRANSFORM_WIDTH;
  localparam int TILES = 2;
  localparam int START = 20;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                pix_valid = 1'b0;
  logic [7:0]          pix_data = '0;
  logic                pix_first = 1'b0;
  logic [4:0]          pix_row = '0;
  logic                col_start = 1'b0;
  logic [11:0]         tile_dx = '0;
  logic [11:0]         tile_dy = '0;
  logic                row_start = 1'b0;
  logic                gain_load = 1'b0;
  logic [255:0]        gain_shadow = '0;
  logic                gain_busy;
  logic                out_valid;
  logic [W-1:0]        out_data;
  logic [4:0]          out_row;
  logic [4:0]          out_col;

  logic [7:0]          pixels [TILES*1024];
  logic [11:0]         offsets [TILES*2];
  logic [15:0]         gains [TILES*16];
  logic [15:0]         expected [TILES*1024];
  string               folder;

  int                  cycle = 0;
  int                  received = 0;
  int                  errors = 0;
  int                  row_start_cycle [TILES];
  int                  first_output [TILES];
  int                  read_cycle = -1;
  int                  sample_tile;
  int                  sample_index;
  int                  write_cycle = -1;

  always #4 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  transform_path dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_first(pix_first),
    .pix_row(pix_row),
    .col_start(col_start),
    .tile_dx(tile_dx),
    .tile_dy(tile_dy),
    .row_start(row_start),
    .gain_load(gain_load),
    .gain_shadow(gain_shadow),
    .gain_busy(gain_busy),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_row(out_row),
    .out_col(out_col)
  );

  // stimulus of one tile, relative to its tile_start
  task automatic run_tile(int tile);
    int base;
    base = START + tile * TILE_PERIOD;
    fork
      begin
        wait (cycle == base + FORMER_LATENCY);
        for (int index = 0; index < 1024; index++) begin
          @(negedge clk);
          pix_valid = 1'b1;
          pix_data = pixels[tile*1024 + index];
          pix_first = index % 32 == 0;
          pix_row = 5'(index / 32);
        end
        @(negedge clk);
        pix_valid = 1'b0;
        pix_first = 1'b0;
        pix_data = 'x;
      end
      begin
        wait (cycle == base + FORMER_LATENCY + COLUMN_START_DELAY);
        @(negedge clk);
        if (gain_busy) begin
          $display("error: gain_busy high before col_start of tile %0d", tile);
          errors++;
        end
        col_start = 1'b1;
        tile_dx = offsets[2*tile];
        tile_dy = offsets[2*tile + 1];
        @(negedge clk);
        col_start = 1'b0;
        tile_dx = 'x;
        tile_dy = 'x;
        wait (cycle == base + FORMER_LATENCY + COLUMN_START_DELAY + ROW_START_DELAY);
        @(negedge clk);
        row_start = 1'b1;
        row_start_cycle[tile] = cycle;
        @(negedge clk);
        row_start = 1'b0;
      end
    join
  endtask

  // gain table of a tile, loaded while no column pass reads it
  task automatic load_gains(int tile);
    wait (!gain_busy);
    @(negedge clk);
    gain_load = 1'b1;
    for (int index = 0; index < 16; index++) begin
      gain_shadow[16*index +: 16] = gains[tile*16 + index];
    end
    @(negedge clk);
    gain_load = 1'b0;
    gain_shadow = 'x;
  endtask

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case folder given");
    end
    $readmemh({folder, "/pixels.hex"}, pixels);
    $readmemh({folder, "/offsets.hex"}, offsets);
    $readmemh({folder, "/gains.hex"}, gains);
    $readmemh({folder, "/expected.hex"}, expected);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    fork
      begin
        load_gains(0);
        wait (cycle == START + FORMER_LATENCY + COLUMN_START_DELAY + 5);
        load_gains(1);
      end
      run_tile(0);
      begin
        wait (cycle == START + TILE_PERIOD);
        run_tile(1);
      end
    join
    wait (received == TILES * 1024 || cycle > START + (TILES + 2) * TILE_PERIOD);
    repeat (50) @(negedge clk);
    if (received != TILES * 1024) begin
      $display("error: %0d of %0d samples received", received, TILES * 1024);
      errors++;
    end
    for (int tile = 0; tile < TILES; tile++) begin
      if (first_output[tile] - row_start_cycle[tile] != PATH_LATENCY) begin
        $display("error: tile %0d first row output %0d cycles after row_start, PATH_LATENCY is %0d",
                 tile, first_output[tile] - row_start_cycle[tile], PATH_LATENCY);
        errors++;
      end
    end
    if (read_cycle < 0 || write_cycle < 0) begin
      $display("column_chain_cycles unmeasured");
      errors++;
    end else begin
      $display("column_chain_cycles %0d", write_cycle - read_cycle);
    end
    $display("samples %0d compared, %0d errors", received, errors);
    if (errors != 0) begin
      $fatal(1, "transform_path unit test failed");
    end
    $display("transform_path unit test passed");
    $finish;
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > START + (TILES + 3) * TILE_PERIOD) begin
      $fatal(1, "transform_path unit test timed out with %0d samples", received);
    end
  end

  // output check
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      sample_tile = received / 1024;
      sample_index = received % 1024;
      if (sample_index == 0 && sample_tile < TILES) begin
        first_output[sample_tile] = cycle;
      end
      if (sample_tile >= TILES) begin
        $display("error: extra output sample");
        errors++;
      end else if (out_row != 5'(sample_index / 32) || out_col != 5'(sample_index % 32)) begin
        $display("error: tile %0d sample %0d at row %0d column %0d", sample_tile, sample_index, out_row, out_col);
        errors++;
      end else if (out_data != expected[received][W-1:0]) begin
        if (errors < 20) begin
          $display("error: tile %0d row %0d column %0d got %0d expected %0d", sample_tile, out_row, out_col,
                   $signed(out_data), $signed(expected[received][W-1:0]));
        end
        errors++;
      end
      received <= received + 1;
    end
  end

  // column chain of the first tile, column 0, counted from the cycle of the read request
  always @(posedge clk) begin
    if (read_cycle < 0 && dut.u_bank1.read_request && dut.u_bank1.read_address == 9'd0) begin
      read_cycle <= cycle;
    end
    if (write_cycle < 0 && dut.u_bank2.u_sram.u_macro.A_MEN && dut.u_bank2.u_sram.u_macro.A_WEN
        && dut.u_bank2.u_sram.u_macro.A_ADDR == 9'd0 && dut.u_bank2.u_sram.u_macro.A_BM[0]) begin
      write_cycle <= cycle + 1;
    end
  end

endmodule
