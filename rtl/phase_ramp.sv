module phase_ramp
  import kinoite_pkg::TRANSFORM_WIDTH;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              col_start,
  input  logic [11:0]                       tile_dx,
  input  logic [11:0]                       tile_dy,
  input  logic                              gain_load,
  input  logic [255:0]                      gain_shadow,
  output logic                              gain_busy,
  input  logic                              early_valid,
  input  logic                              early_pass,
  input  logic [4:0]                        early_tag,
  input  logic [4:0]                        early_position,
  input  logic                              in_valid,
  input  logic                              in_first,
  input  logic [4:0]                        in_tag,
  input  logic signed [TRANSFORM_WIDTH-1:0] in_re,
  input  logic signed [TRANSFORM_WIDTH-1:0] in_im,
  output logic                              out_valid,
  output logic                              out_first,
  output logic [4:0]                        out_tag,
  output logic signed [TRANSFORM_WIDTH-1:0] out_re,
  output logic signed [TRANSFORM_WIDTH-1:0] out_im
);

  localparam logic signed [15:0] UNITY = 16'sd16384;
  localparam int DATA_LATENCY = 3;

  logic               offset_clk;
  logic signed [11:0] offset_x;
  logic signed [11:0] offset_y;
  logic [10:0]        setup;
  logic [4:0]         frequency_v;
  logic               nyquist_u;
  logic               nyquist_v;
  logic signed [5:0]  step_u;
  logic signed [5:0]  step_v;
  logic signed [18:0] bin_phase;
  logic [12:0]        phase_next;

  logic [12:0]        phase;
  logic               stage1_nyquist_u;
  logic               stage1_nyquist_v;

  logic signed [15:0] coarse_re;
  logic signed [15:0] coarse_im;
  logic [2:0]         fine_deficit;
  logic signed [9:0]  fine_im;
  logic signed [15:0] stage2_coarse_re;
  logic signed [15:0] stage2_coarse_im;
  logic [2:0]         stage2_fine_deficit;
  logic signed [9:0]  stage2_fine_im;
  logic [1:0]         stage2_quadrant;
  logic signed [15:0] stage2_scale;

  logic signed [15:0] stage3_coarse_re;
  logic signed [15:0] stage3_coarse_im;
  logic signed [18:0] deficit_re;
  logic signed [18:0] deficit_im;
  logic signed [25:0] product_ii;
  logic signed [25:0] product_ri;
  logic [1:0]         stage3_quadrant;

  logic signed [30:0] round_re;
  logic signed [30:0] round_im;
  logic signed [15:0] phasor_re;
  logic signed [15:0] phasor_im;
  logic [1:0]         stage4_quadrant;

  logic signed [15:0] rotated_re;
  logic signed [15:0] rotated_im;
  logic signed [15:0] scale_next;
  logic signed [15:0] unit_re;
  logic signed [15:0] unit_im;
  logic signed [15:0] stage5_scale;

  logic               cosine_clk;
  logic signed [15:0] cosine_x;
  logic signed [15:0] cosine_y;
  logic               product_clk;
  logic signed [15:0] cosine_xy;

  logic signed [23:0] scaled_low_re;
  logic signed [23:0] scaled_low_im;
  logic signed [23:0] scaled_high_re;
  logic signed [23:0] scaled_high_im;
  logic signed [32:0] factor_round_re;
  logic signed [32:0] factor_round_im;
  logic signed [15:0] factor_re;
  logic signed [15:0] factor_im;
  logic signed [15:0] factor_hold_re;
  logic signed [16:0] factor_sum;
  logic signed [16:0] factor_difference;

  logic               valid_line [1:DATA_LATENCY];
  logic [4:0]         tag_line [1:DATA_LATENCY];
  logic               first_line [1:DATA_LATENCY];

  // tile offsets
  clock_gate u_offset_gate (
    .clk(clk),
    .enable(col_start),
    .test_enable(scan_en),
    .gated_clk(offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    offset_x <= tile_dx;
    offset_y <= tile_dy;
  end

  // tile setup: the nyquist cosines and their product go through the factor pipeline ahead of the first bin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup <= '0;
    end else begin
      setup <= {setup[9:0], col_start};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(setup != '0 && early_valid && early_pass))
        else $error("column bin reached the phase ramp during its tile setup");
    end
  end

  // bin phase
  always_comb begin
    frequency_v = {early_position[0], early_position[1], early_position[2], early_position[3], early_position[4]};
    nyquist_u = early_tag == 5'd16;
    nyquist_v = frequency_v == 5'd16;
    step_u = nyquist_u ? 6'sd0 : $signed({1'b0, early_tag});
    step_v = nyquist_v ? 6'sd0 : $signed({frequency_v[4], frequency_v});
    bin_phase = step_u * offset_x + step_v * offset_y;
    if (setup[0]) begin
      phase_next = {offset_x[8:0], 4'd0};
    end else if (setup[1]) begin
      phase_next = {offset_y[8:0], 4'd0};
    end else begin
      phase_next = bin_phase[12:0];
    end
  end

  always_ff @(posedge clk) begin
    phase <= phase_next;
    stage1_nyquist_u <= nyquist_u;
    stage1_nyquist_v <= nyquist_v;
  end

  // table lookup and scale select
  phasor_tables u_tables (
    .coarse_index(phase[10:5]),
    .fine_index(phase[4:0]),
    .coarse_re(coarse_re),
    .coarse_im(coarse_im),
    .fine_deficit(fine_deficit),
    .fine_im(fine_im)
  );

  always_ff @(posedge clk) begin
    stage2_coarse_re <= coarse_re;
    stage2_coarse_im <= coarse_im;
    stage2_fine_deficit <= fine_deficit;
    stage2_fine_im <= fine_im;
    stage2_quadrant <= phase[12:11];
    case ({stage1_nyquist_u, stage1_nyquist_v})
      2'b00: stage2_scale <= UNITY;
      2'b10: stage2_scale <= cosine_x;
      2'b01: stage2_scale <= cosine_y;
      default: stage2_scale <= cosine_xy;
    endcase
  end

  // phasor products; table b is held as 16384 minus its real part
  always_ff @(posedge clk) begin
    stage3_coarse_re <= stage2_coarse_re;
    stage3_coarse_im <= stage2_coarse_im;
    deficit_re <= stage2_coarse_re * $signed({1'b0, stage2_fine_deficit});
    deficit_im <= stage2_coarse_im * $signed({1'b0, stage2_fine_deficit});
    product_ii <= stage2_coarse_im * stage2_fine_im;
    product_ri <= stage2_coarse_re * stage2_fine_im;
    stage3_quadrant <= stage2_quadrant;
  end

  always_comb begin
    round_re = (31'(stage3_coarse_re) <<< 14) - deficit_re - product_ii + 8192;
    round_im = product_ri + (31'(stage3_coarse_im) <<< 14) - deficit_im + 8192;
  end

  always_ff @(posedge clk) begin
    phasor_re <= round_re[29:14];
    phasor_im <= round_im[29:14];
    stage4_quadrant <= stage3_quadrant;
  end

  // rotate by the quadrant
  always_comb begin
    case (stage4_quadrant)
      2'd0: begin
        rotated_re = phasor_re;
        rotated_im = phasor_im;
      end
      2'd1: begin
        rotated_re = phasor_im;
        rotated_im = -phasor_re;
      end
      2'd2: begin
        rotated_re = -phasor_re;
        rotated_im = -phasor_im;
      end
      default: begin
        rotated_re = -phasor_im;
        rotated_im = phasor_re;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    unit_im <= rotated_im;
    if (setup[7]) begin
      unit_re <= cosine_x;
      stage5_scale <= cosine_y;
    end else begin
      unit_re <= rotated_re;
      stage5_scale <= scale_next;
    end
  end

  // nyquist cosines
  clock_gate u_cosine_gate (
    .clk(clk),
    .enable(setup[5] || setup[6]),
    .test_enable(scan_en),
    .gated_clk(cosine_clk)
  );

  always_ff @(posedge cosine_clk) begin
    cosine_y <= unit_re;
    cosine_x <= cosine_y;
  end

  clock_gate u_product_gate (
    .clk(clk),
    .enable(setup[10]),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    cosine_xy <= factor_re;
  end

  // scale, with the blur gain in the final revision
  if (revision_pkg::BLUR_MATCHING) begin : gen_gain
    logic               table_clk;
    logic [15:0]        gain_table [16];
    logic [4:0]         magnitude_v;
    logic [9:0]         radius_square;
    logic [3:0]         radius_next;
    logic [3:0]         radius;
    logic               stage1_last;
    logic [15:0]        stage2_gain;
    logic signed [24:0] gain_low;
    logic signed [24:0] gain_high;
    logic signed [33:0] gain_round;
    logic signed [15:0] stage4_scale;

    // working gain table, kept through a core reset
    clock_gate u_table_gate (
      .clk(clk),
      .enable(gain_load),
      .test_enable(scan_en),
      .gated_clk(table_clk)
    );

    always_ff @(posedge table_clk) begin
      for (int index = 0; index < 16; index++) begin
        gain_table[index] <= gain_shadow[16*index +: 16];
      end
    end

    // radial index
    always_comb begin
      magnitude_v = frequency_v[4] ? 5'd0 - frequency_v : frequency_v;
      radius_square = early_tag * early_tag + magnitude_v * magnitude_v;
      radius_next = 4'd0;
      for (int step = 1; step < 16; step++) begin
        if (radius_square >= 10'(step * step)) begin
          radius_next = 4'(step);
        end
      end
    end

    always_ff @(posedge clk) begin
      radius <= radius_next;
      stage2_gain <= gain_table[radius];
    end

    // gain product in two byte halves
    always_ff @(posedge clk) begin
      gain_low <= stage2_scale * $signed({1'b0, stage2_gain[7:0]});
      gain_high <= stage2_scale * $signed({1'b0, stage2_gain[15:8]});
    end

    always_comb begin
      gain_round = (34'(gain_high) <<< 8) + gain_low + 16384;
    end

    always_ff @(posedge clk) begin
      stage4_scale <= gain_round[30:15];
    end

    assign scale_next = stage4_scale;

    // busy until the last bin of the column pass has read the table
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1_last <= 1'b0;
        gain_busy <= 1'b0;
      end else begin
        stage1_last <= early_valid && early_pass && early_tag == 5'd16 && early_position == 5'd31;
        if (col_start) begin
          gain_busy <= 1'b1;
        end else if (stage1_last) begin
          gain_busy <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(gain_load && gain_busy))
          else $error("gain table loaded during a column pass");
      end
    end
  end else begin : gen_unity
    logic signed [15:0] stage3_scale;
    logic signed [15:0] stage4_scale;

    always_ff @(posedge clk) begin
      stage3_scale <= stage2_scale;
      stage4_scale <= stage3_scale;
    end

    assign scale_next = stage4_scale;
    assign gain_busy = 1'b0;
  end

  // factor, with the scale split into byte halves
  always_ff @(posedge clk) begin
    scaled_low_re <= unit_re * $signed({1'b0, stage5_scale[7:0]});
    scaled_low_im <= unit_im * $signed({1'b0, stage5_scale[7:0]});
    scaled_high_re <= unit_re * $signed(stage5_scale[15:8]);
    scaled_high_im <= unit_im * $signed(stage5_scale[15:8]);
  end

  always_comb begin
    factor_round_re = (33'(scaled_high_re) <<< 8) + scaled_low_re + 8192;
    factor_round_im = (33'(scaled_high_im) <<< 8) + scaled_low_im + 8192;
  end

  always_ff @(posedge clk) begin
    factor_re <= factor_round_re[29:14];
    factor_im <= factor_round_im[29:14];
  end

  always_ff @(posedge clk) begin
    factor_hold_re <= factor_re;
    factor_sum <= factor_re + factor_im;
    factor_difference <= factor_im - factor_re;
  end

  // data multiply
  complex_multiplier u_multiplier (
    .clk(clk),
    .in_re(in_re),
    .in_im(in_im),
    .factor_re(factor_hold_re),
    .factor_sum(factor_sum),
    .factor_difference(factor_difference),
    .out_re(out_re),
    .out_im(out_im)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 1; index <= DATA_LATENCY; index++) begin
        valid_line[index] <= 1'b0;
      end
    end else begin
      valid_line[1] <= in_valid;
      for (int index = 2; index <= DATA_LATENCY; index++) begin
        valid_line[index] <= valid_line[index-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_line[1] <= in_tag;
    first_line[1] <= in_first;
    for (int index = 2; index <= DATA_LATENCY; index++) begin
      tag_line[index] <= tag_line[index-1];
      first_line[index] <= first_line[index-1];
    end
  end

  assign out_valid = valid_line[DATA_LATENCY];
  assign out_tag = tag_line[DATA_LATENCY];
  assign out_first = first_line[DATA_LATENCY];

endmodule
