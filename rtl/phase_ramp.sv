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
  localparam int DATA_LATENCY = 4;
  localparam int N = 34;

  logic               offset_clk;
  logic signed [11:0] offset_x;
  logic signed [11:0] offset_y;
  logic [11:0]        setup;
  logic [4:0]         frequency_v;
  logic               nyquist_u;
  logic               nyquist_v;
  logic signed [5:0]  step_u;
  logic signed [5:0]  step_v;
  logic signed [5:0]  bin_step_u;
  logic signed [5:0]  bin_step_v;
  logic               bin_nyquist_u;
  logic               bin_nyquist_v;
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
  logic [2*N:0]       deficit_re;
  logic [2*N:0]       deficit_im;
  logic [2*N:0]       product_ii;
  logic [2*N:0]       product_ri;
  logic [N-1:0]       deficit_re_sum;
  logic [N-1:0]       deficit_re_carry;
  logic               deficit_re_correction;
  logic [N-1:0]       deficit_im_sum;
  logic [N-1:0]       deficit_im_carry;
  logic               deficit_im_correction;
  logic [N-1:0]       product_ii_sum;
  logic [N-1:0]       product_ii_carry;
  logic               product_ii_correction;
  logic [N-1:0]       product_ri_sum;
  logic [N-1:0]       product_ri_carry;
  logic               product_ri_correction;
  logic [1:0]         stage3_quadrant;

  logic [N-1:0]       base_re;
  logic [N-1:0]       base_im;
  logic [N-1:0]       correction_re;
  logic [N-1:0]       correction_im;
  logic [2*N-1:0]     partial_re [4];
  logic [2*N-1:0]     partial_im [4];
  logic [N-1:0]       phasor_sum_re;
  logic [N-1:0]       phasor_carry_re;
  logic [N-1:0]       phasor_sum_im;
  logic [N-1:0]       phasor_carry_im;
  logic [1:0]         combined_quadrant;

  logic [N-1:0]       round_re;
  logic [N-1:0]       round_im;
  logic signed [15:0] phasor_re;
  logic signed [15:0] phasor_im;
  logic [1:0]         stage4_quadrant;

  logic signed [15:0] rotated_re;
  logic signed [15:0] rotated_im;
  logic signed [15:0] scale_next;
  logic signed [15:0] delayed_scale;
  logic signed [15:0] unit_re;
  logic signed [15:0] unit_im;
  logic signed [15:0] stage5_scale;

  logic               cosine_clk;
  logic signed [15:0] cosine_x;
  logic signed [15:0] cosine_y;
  logic               product_clk;
  logic signed [15:0] cosine_xy;

  logic [2*N:0]       scaled_re;
  logic [2*N:0]       scaled_im;
  logic [N-1:0]       scaled_re_sum;
  logic [N-1:0]       scaled_re_carry;
  logic               scaled_re_correction;
  logic [N-1:0]       scaled_im_sum;
  logic [N-1:0]       scaled_im_carry;
  logic               scaled_im_correction;
  logic [2*N-1:0]     factor_partial_re;
  logic [2*N-1:0]     factor_partial_im;
  logic [N-1:0]       factor_round_re;
  logic [N-1:0]       factor_round_im;
  logic signed [15:0] factor_re;
  logic signed [15:0] factor_im;
  logic signed [16:0] factor_sum;
  logic signed [16:0] factor_difference;

  logic               valid_line [1:DATA_LATENCY];
  logic [4:0]         tag_line [1:DATA_LATENCY];
  logic               first_line [1:DATA_LATENCY];

  // full adders on three vectors, giving sum and carry
  function automatic logic [2*N-1:0] compress(logic [N-1:0] first, logic [N-1:0] second, logic [N-1:0] third);
    logic [N-1:0] carry;
    carry = (first & second) | (first & third) | (second & third);
    return {carry << 1, first ^ second ^ third};
  endfunction

  // Radix-4 Booth rows of multiplicand times multiplier (negated when asked), reduced to sum and carry
  // modulo 2^N. The +1 of a negative row goes into a free low bit of the next row, and that of the top
  // digit is returned in the top bit, to be added at bit 16 by the caller.
  function automatic logic [2*N:0] booth_product(logic signed [16:0] multiplicand, logic signed [16:0] multiplier,
                                                 logic negate);
    logic [18:0]    bits;
    logic [2:0]     triple;
    logic           one;
    logic           two;
    logic [8:0]     negative;
    logic [N-1:0]   extended;
    logic [N-1:0]   magnitude;
    logic [N-1:0]   rows [9];
    logic [2*N-1:0] level [7];

    bits = {multiplier[16], multiplier, 1'b0};
    extended = N'(multiplicand);
    for (int digit = 0; digit < 9; digit++) begin
      triple = bits[2*digit +: 3];
      one = triple[0] ^ triple[1];
      two = triple == 3'b011 || triple == 3'b100;
      negative[digit] = (triple[2] ^ negate) && (one || two);
      magnitude = one ? extended : (two ? extended << 1 : '0);
      rows[digit] = (negative[digit] ? ~magnitude : magnitude) << (2 * digit);
      if (digit > 0) begin
        rows[digit][2*digit-2] = negative[digit-1];
      end
    end

    level[0] = compress(rows[0], rows[1], rows[2]);
    level[1] = compress(rows[3], rows[4], rows[5]);
    level[2] = compress(rows[6], rows[7], rows[8]);
    level[3] = compress(level[0][N-1:0], level[0][2*N-1:N], level[1][N-1:0]);
    level[4] = compress(level[1][2*N-1:N], level[2][N-1:0], level[2][2*N-1:N]);
    level[5] = compress(level[3][N-1:0], level[3][2*N-1:N], level[4][N-1:0]);
    level[6] = compress(level[5][N-1:0], level[5][2*N-1:N], level[4][2*N-1:N]);
    return {negative[8], level[6]};
  endfunction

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
      setup <= {setup[10:0], col_start};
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
  end

  always_ff @(posedge clk) begin
    bin_step_u <= step_u;
    bin_step_v <= step_v;
    bin_nyquist_u <= nyquist_u;
    bin_nyquist_v <= nyquist_v;
  end

  always_comb begin
    bin_phase = bin_step_u * offset_x + bin_step_v * offset_y;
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
    stage1_nyquist_u <= bin_nyquist_u;
    stage1_nyquist_v <= bin_nyquist_v;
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

  // phasor products in carry-save form; table b is held as 16384 minus its real part
  always_comb begin
    deficit_re = booth_product(17'(stage2_coarse_re), 17'($signed({1'b0, stage2_fine_deficit})), 1'b1);
    deficit_im = booth_product(17'(stage2_coarse_im), 17'($signed({1'b0, stage2_fine_deficit})), 1'b1);
    product_ii = booth_product(17'(stage2_coarse_im), 17'(stage2_fine_im), 1'b1);
    product_ri = booth_product(17'(stage2_coarse_re), 17'(stage2_fine_im), 1'b0);
  end

  always_ff @(posedge clk) begin
    stage3_coarse_re <= stage2_coarse_re;
    stage3_coarse_im <= stage2_coarse_im;
    {deficit_re_correction, deficit_re_carry, deficit_re_sum} <= deficit_re;
    {deficit_im_correction, deficit_im_carry, deficit_im_sum} <= deficit_im;
    {product_ii_correction, product_ii_carry, product_ii_sum} <= product_ii;
    {product_ri_correction, product_ri_carry, product_ri_sum} <= product_ri;
    stage3_quadrant <= stage2_quadrant;
  end

  // coarse value, rounding constant and products down to sum and carry
  always_comb begin
    base_re = (N'(stage3_coarse_re) << 14) | N'(8192);
    base_im = (N'(stage3_coarse_im) << 14) | N'(8192);
    correction_re = N'({deficit_re_correction && product_ii_correction, deficit_re_correction ^ product_ii_correction}) << 16;
    correction_im = N'({deficit_im_correction && product_ri_correction, deficit_im_correction ^ product_ri_correction}) << 16;
    partial_re[0] = compress(base_re, deficit_re_sum, deficit_re_carry);
    partial_re[1] = compress(product_ii_sum, product_ii_carry, correction_re);
    partial_re[2] = compress(partial_re[0][N-1:0], partial_re[0][2*N-1:N], partial_re[1][N-1:0]);
    partial_re[3] = compress(partial_re[2][N-1:0], partial_re[2][2*N-1:N], partial_re[1][2*N-1:N]);
    partial_im[0] = compress(base_im, deficit_im_sum, deficit_im_carry);
    partial_im[1] = compress(product_ri_sum, product_ri_carry, correction_im);
    partial_im[2] = compress(partial_im[0][N-1:0], partial_im[0][2*N-1:N], partial_im[1][N-1:0]);
    partial_im[3] = compress(partial_im[2][N-1:0], partial_im[2][2*N-1:N], partial_im[1][2*N-1:N]);
  end

  always_ff @(posedge clk) begin
    phasor_sum_re <= partial_re[3][N-1:0];
    phasor_carry_re <= partial_re[3][2*N-1:N];
    phasor_sum_im <= partial_im[3][N-1:0];
    phasor_carry_im <= partial_im[3][2*N-1:N];
    combined_quadrant <= stage3_quadrant;
  end

  // round
  always_comb begin
    round_re = phasor_sum_re + phasor_carry_re;
    round_im = phasor_sum_im + phasor_carry_im;
  end

  always_ff @(posedge clk) begin
    phasor_re <= round_re[29:14];
    phasor_im <= round_im[29:14];
    stage4_quadrant <= combined_quadrant;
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
    delayed_scale <= scale_next;
  end

  always_ff @(posedge clk) begin
    unit_im <= rotated_im;
    if (setup[8]) begin
      unit_re <= cosine_x;
      stage5_scale <= cosine_y;
    end else begin
      unit_re <= rotated_re;
      stage5_scale <= delayed_scale;
    end
  end

  // nyquist cosines
  clock_gate u_cosine_gate (
    .clk(clk),
    .enable(setup[6] || setup[7]),
    .test_enable(scan_en),
    .gated_clk(cosine_clk)
  );

  always_ff @(posedge cosine_clk) begin
    cosine_y <= unit_re;
    cosine_x <= cosine_y;
  end

  clock_gate u_product_gate (
    .clk(clk),
    .enable(setup[11]),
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
    logic [9:0]         bin_radius_square;
    logic [3:0]         radius_next;
    logic [3:0]         radius;
    logic               bin_last;
    logic               stage1_last;
    logic [15:0]        stage2_gain;
    logic [2*N:0]       gain_product;
    logic [N-1:0]       gain_sum;
    logic [N-1:0]       gain_carry;
    logic               gain_correction;
    logic [2*N-1:0]     gain_partial;
    logic [N-1:0]       gain_round;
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
    end

    always_ff @(posedge clk) begin
      bin_radius_square <= radius_square;
    end

    always_comb begin
      radius_next = 4'd0;
      for (int step = 1; step < 16; step++) begin
        if (bin_radius_square >= 10'(step * step)) begin
          radius_next = 4'(step);
        end
      end
    end

    always_ff @(posedge clk) begin
      radius <= radius_next;
      stage2_gain <= gain_table[radius];
    end

    // gain product in carry-save form
    always_comb begin
      gain_product = booth_product(17'(stage2_scale), $signed({1'b0, stage2_gain}), 1'b0);
    end

    always_ff @(posedge clk) begin
      {gain_correction, gain_carry, gain_sum} <= gain_product;
    end

    always_comb begin
      gain_partial = compress(gain_sum, gain_carry, N'(16384) | (N'(gain_correction) << 16));
      gain_round = gain_partial[N-1:0] + gain_partial[2*N-1:N];
    end

    always_ff @(posedge clk) begin
      stage4_scale <= gain_round[30:15];
    end

    assign scale_next = stage4_scale;

    // busy until the last bin of the column pass has read the table
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bin_last <= 1'b0;
        stage1_last <= 1'b0;
        gain_busy <= 1'b0;
      end else begin
        bin_last <= early_valid && early_pass && early_tag == 5'd16 && early_position == 5'd31;
        stage1_last <= bin_last;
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

  // factor, scaled in carry-save form
  always_comb begin
    scaled_re = booth_product(17'(unit_re), 17'(stage5_scale), 1'b0);
    scaled_im = booth_product(17'(unit_im), 17'(stage5_scale), 1'b0);
  end

  always_ff @(posedge clk) begin
    {scaled_re_correction, scaled_re_carry, scaled_re_sum} <= scaled_re;
    {scaled_im_correction, scaled_im_carry, scaled_im_sum} <= scaled_im;
  end

  always_comb begin
    factor_partial_re = compress(scaled_re_sum, scaled_re_carry, N'(8192) | (N'(scaled_re_correction) << 16));
    factor_partial_im = compress(scaled_im_sum, scaled_im_carry, N'(8192) | (N'(scaled_im_correction) << 16));
    factor_round_re = factor_partial_re[N-1:0] + factor_partial_re[2*N-1:N];
    factor_round_im = factor_partial_im[N-1:0] + factor_partial_im[2*N-1:N];
  end

  always_ff @(posedge clk) begin
    factor_re <= factor_round_re[29:14];
    factor_im <= factor_round_im[29:14];
  end

  always_comb begin
    factor_sum = factor_re + factor_im;
    factor_difference = factor_im - factor_re;
  end

  // data multiply
  complex_multiplier u_multiplier (
    .clk(clk),
    .in_re(in_re),
    .in_im(in_im),
    .factor_re(factor_re),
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
