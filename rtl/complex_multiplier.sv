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
  localparam int PRODUCT = W + 17;

  logic signed [W-1:0]       data_re;
  logic signed [W-1:0]       data_im;
  logic signed [W:0]         data_sum;
  logic signed [PRODUCT-1:0] product_common;
  logic signed [PRODUCT-1:0] product_re;
  logic signed [PRODUCT-1:0] product_im;
  logic signed [PRODUCT:0]   round_re;
  logic signed [PRODUCT:0]   round_im;

  // three products, factor sum and difference come precomputed
  always_ff @(posedge clk) begin
    data_re <= in_re;
    data_im <= in_im;
    data_sum <= in_re + in_im;
  end

  always_ff @(posedge clk) begin
    product_common <= data_sum * factor_re;
    product_re <= data_im * factor_sum;
    product_im <= data_re * factor_difference;
  end

  // add and round
  always_comb begin
    round_re = product_common - product_re + 8192;
    round_im = product_common + product_im + 8192;
  end

  always_ff @(posedge clk) begin
    out_re <= round_re[W+13:14];
    out_im <= round_im[W+13:14];
  end

endmodule
