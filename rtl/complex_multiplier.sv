module complex_multiplier
  import kinoite_pkg::TRANSFORM_WIDTH;
(
  input  logic                              clk,
  input  logic signed [TRANSFORM_WIDTH-1:0] in_re,
  input  logic signed [TRANSFORM_WIDTH-1:0] in_im,
  input  logic signed [15:0]                factor_re,
  input  logic signed [16:0]                factor_sum,
  input  logic signed [16:0]                factor_difference,
  output logic signed [TRANSFORM_WIDTH-1:0] out_re,
  output logic signed [TRANSFORM_WIDTH-1:0] out_im
);

  localparam int W = TRANSFORM_WIDTH;
  localparam int N = W + 18;

  logic signed [W-1:0] data_re;
  logic signed [W-1:0] data_im;
  logic signed [W:0]   data_sum;
  logic [26:0]         common_digits;
  logic [26:0]         re_digits;
  logic [26:0]         im_digits;
  logic [2*N:0]        common_product;
  logic [2*N:0]        re_product;
  logic [2*N:0]        im_product;
  logic [N-1:0]        common_sum;
  logic [N-1:0]        common_carry;
  logic                common_correction;
  logic [N-1:0]        re_sum;
  logic [N-1:0]        re_carry;
  logic                re_correction;
  logic [N-1:0]        im_sum;
  logic [N-1:0]        im_carry;
  logic                im_correction;
  logic [N-1:0]        re_constant;
  logic [N-1:0]        im_constant;
  logic [2*N-1:0]      re_total;
  logic [2*N-1:0]      im_total;
  logic [14:0]         low_re;
  logic [14:0]         low_im;
  logic [W-1:0]        high_re_sum;
  logic [W-1:0]        high_re_carry;
  logic                high_re_carry_in;
  logic [W-1:0]        high_im_sum;
  logic [W-1:0]        high_im_carry;
  logic                high_im_carry_in;

  // full adders on three vectors, giving sum and carry
  function automatic logic [2*N-1:0] compress(logic [N-1:0] first, logic [N-1:0] second, logic [N-1:0] third);
    logic [N-1:0] carry;
    carry = (first & second) | (first & third) | (second & third);
    return {carry << 1, first ^ second ^ third};
  endfunction

  // radix-4 booth digits as negative, two and one, negated when asked
  function automatic logic [26:0] booth_digits(logic signed [16:0] multiplier, logic negate);
    logic [18:0] bits;
    logic [2:0]  triple;
    logic [8:0]  one;
    logic [8:0]  two;
    logic [8:0]  negative;

    bits = {multiplier[16], multiplier, 1'b0};
    for (int digit = 0; digit < 9; digit++) begin
      triple = bits[2*digit +: 3];
      one[digit] = triple[0] ^ triple[1];
      two[digit] = triple == 3'b011 || triple == 3'b100;
      negative[digit] = (triple[2] ^ negate) && (one[digit] || two[digit]);
    end
    return {negative, two, one};
  endfunction

  // Booth rows reduced to sum and carry modulo 2^N. The +1 of a negative row goes into a free low bit of
  // the next row, and that of the top digit is returned in the top bit, to be added by the caller.
  function automatic logic [2*N:0] booth_product(logic signed [W:0] multiplicand, logic [26:0] digits);
    logic [8:0]     one;
    logic [8:0]     two;
    logic [8:0]     negative;
    logic [N-1:0]   extended;
    logic [N-1:0]   magnitude;
    logic [N-1:0]   rows [9];
    logic [2*N-1:0] level [7];

    {negative, two, one} = digits;
    extended = N'(multiplicand);
    for (int digit = 0; digit < 9; digit++) begin
      magnitude = one[digit] ? extended : (two[digit] ? extended << 1 : '0);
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

  // three products, factor sum and difference come precomputed and are registered as booth digits
  always_ff @(posedge clk) begin
    data_re <= in_re;
    data_im <= in_im;
    data_sum <= in_re + in_im;
    common_digits <= booth_digits(17'(factor_re), 1'b0);
    re_digits <= booth_digits(factor_sum, 1'b1);
    im_digits <= booth_digits(factor_difference, 1'b0);
  end

  // booth rows and carry-save trees, the product for the real part negated
  always_comb begin
    common_product = booth_product(data_sum, common_digits);
    re_product = booth_product((W+1)'(data_im), re_digits);
    im_product = booth_product((W+1)'(data_re), im_digits);
  end

  always_ff @(posedge clk) begin
    {common_correction, common_carry, common_sum} <= common_product;
    {re_correction, re_carry, re_sum} <= re_product;
    {im_correction, im_carry, im_sum} <= im_product;
  end

  // both parts with the rounding constant and the top digit corrections
  always_comb begin
    re_constant = N'(8192) | (N'({common_correction && re_correction, common_correction ^ re_correction}) << 16);
    im_constant = N'(8192) | (N'({common_correction && im_correction, common_correction ^ im_correction}) << 16);
    re_total = compress(common_sum, common_carry, re_sum);
    re_total = compress(re_total[N-1:0], re_total[2*N-1:N], re_carry);
    re_total = compress(re_total[N-1:0], re_total[2*N-1:N], re_constant);
    im_total = compress(common_sum, common_carry, im_sum);
    im_total = compress(im_total[N-1:0], im_total[2*N-1:N], im_carry);
    im_total = compress(im_total[N-1:0], im_total[2*N-1:N], im_constant);
  end

  // the fraction bits are added here for their carry only
  always_comb begin
    low_re = 15'(re_total[13:0]) + 15'(re_total[N+13:N]);
    low_im = 15'(im_total[13:0]) + 15'(im_total[N+13:N]);
  end

  always_ff @(posedge clk) begin
    high_re_sum <= re_total[W+13:14];
    high_re_carry <= re_total[N+W+13:N+14];
    high_re_carry_in <= low_re[14];
    high_im_sum <= im_total[W+13:14];
    high_im_carry <= im_total[N+W+13:N+14];
    high_im_carry_in <= low_im[14];
  end

  // carry-propagate add of the kept bits
  always_ff @(posedge clk) begin
    out_re <= high_re_sum + high_re_carry + W'(high_re_carry_in);
    out_im <= high_im_sum + high_im_carry + W'(high_im_carry_in);
  end

endmodule
