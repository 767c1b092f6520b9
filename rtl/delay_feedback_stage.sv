module delay_feedback_stage
  import kinoite_pkg::TRANSFORM_WIDTH;
#(
  parameter int SPAN = 16,
  parameter bit ROTATE_DIFFERENCE = 1'b0
) (
  input  logic                              clk,
  input  logic                              second_half,
  input  logic                              scale,
  input  logic                              rotate,
  input  logic signed [TRANSFORM_WIDTH-1:0] in_re,
  input  logic signed [TRANSFORM_WIDTH-1:0] in_im,
  output logic signed [TRANSFORM_WIDTH-1:0] out_re,
  output logic signed [TRANSFORM_WIDTH-1:0] out_im
);

  localparam int W = TRANSFORM_WIDTH;

  logic signed [W-1:0] delay_re [SPAN];
  logic signed [W-1:0] delay_im [SPAN];
  logic signed [W-1:0] tail_re;
  logic signed [W-1:0] tail_im;
  logic                swap;
  logic signed [W:0]   negated_re;
  logic signed [W:0]   negated_im;
  logic signed [W:0]   operand_re;
  logic signed [W:0]   operand_sum_im;
  logic signed [W:0]   operand_difference_im;
  logic signed [W+1:0] sum_re;
  logic signed [W+1:0] sum_im;
  logic signed [W+1:0] difference_re;
  logic signed [W+1:0] difference_im;
  logic signed [W+1:0] turned_re;
  logic signed [W+1:0] turned_im;
  logic signed [W+1:0] rounded_sum_re;
  logic signed [W+1:0] rounded_sum_im;
  logic signed [W+1:0] rounded_difference_re;
  logic signed [W+1:0] rounded_difference_im;
  logic signed [W+1:0] rounded_turned_re;
  logic signed [W+1:0] rounded_turned_im;
  logic signed [W+1:0] result_sum_re;
  logic signed [W+1:0] result_sum_im;
  logic signed [W+1:0] result_difference_re;
  logic signed [W+1:0] result_difference_im;
  logic signed [W-1:0] feed_re;
  logic signed [W-1:0] feed_im;

  assign tail_re = delay_re[SPAN-1];
  assign tail_im = delay_im[SPAN-1];

  // butterfly, with -j on the second input folded into the operand select
  // The rotate select drives three operand muxes ahead of the adders, and every sum is also formed with
  // a carry in of 1 in parallel, so that the wide scale select comes after the carry chains.
  always_comb begin
    swap = !ROTATE_DIFFERENCE && rotate;
    negated_re = -(W+1)'(in_re);
    negated_im = -(W+1)'(in_im);
    operand_re = swap ? (W+1)'(in_im) : (W+1)'(in_re);
    operand_sum_im = swap ? negated_re : (W+1)'(in_im);
    operand_difference_im = swap ? (W+1)'(in_re) : negated_im;
    sum_re = tail_re + operand_re;
    sum_im = tail_im + operand_sum_im;
    difference_re = tail_re - operand_re;
    difference_im = tail_im + operand_difference_im;
    rounded_sum_re = tail_re + operand_re + 1;
    rounded_sum_im = tail_im + operand_sum_im + 1;
    rounded_difference_re = tail_re - operand_re + 1;
    rounded_difference_im = tail_im + operand_difference_im + 1;
  end

  // +j on the difference, with its negation folded into a subtraction
  always_comb begin
    if (ROTATE_DIFFERENCE && rotate) begin
      turned_re = in_im - tail_im;
      turned_im = difference_re;
      rounded_turned_re = in_im - tail_im + 1;
      rounded_turned_im = rounded_difference_re;
    end else begin
      turned_re = difference_re;
      turned_im = difference_im;
      rounded_turned_re = rounded_difference_re;
      rounded_turned_im = rounded_difference_im;
    end
  end

  // scaling by one half
  always_comb begin
    if (scale) begin
      result_sum_re = rounded_sum_re >>> 1;
      result_sum_im = rounded_sum_im >>> 1;
      result_difference_re = rounded_turned_re >>> 1;
      result_difference_im = rounded_turned_im >>> 1;
    end else begin
      result_sum_re = sum_re;
      result_sum_im = sum_im;
      result_difference_re = turned_re;
      result_difference_im = turned_im;
    end
  end

  // feedback select
  always_comb begin
    if (second_half) begin
      feed_re = result_difference_re[W-1:0];
      feed_im = result_difference_im[W-1:0];
    end else begin
      feed_re = in_re;
      feed_im = in_im;
    end
  end

  always_ff @(posedge clk) begin
    delay_re[0] <= feed_re;
    delay_im[0] <= feed_im;
    for (int index = 1; index < SPAN; index++) begin
      delay_re[index] <= delay_re[index-1];
      delay_im[index] <= delay_im[index-1];
    end
  end

  always_ff @(posedge clk) begin
    if (second_half) begin
      out_re <= result_sum_re[W-1:0];
      out_im <= result_sum_im[W-1:0];
    end else begin
      out_re <= tail_re;
      out_im <= tail_im;
    end
  end

endmodule
