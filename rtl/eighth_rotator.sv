module eighth_rotator
  import kinoite_pkg::TRANSFORM_WIDTH;
#(
  parameter bit CONJUGATE = 1'b0
) (
  input  logic                              clk,
  input  logic [1:0]                        select,
  input  logic signed [TRANSFORM_WIDTH-1:0] in_re,
  input  logic signed [TRANSFORM_WIDTH-1:0] in_im,
  output logic signed [TRANSFORM_WIDTH-1:0] out_re,
  output logic signed [TRANSFORM_WIDTH-1:0] out_im
);

  localparam int W = TRANSFORM_WIDTH;

  logic [1:0]                select_hold;
  logic signed [W-1:0]       hold_re;
  logic signed [W-1:0]       hold_im;
  logic signed [W:0]         total;
  logic signed [W:0]         difference;
  logic signed [W+3:0]       total_five;
  logic signed [W+3:0]       difference_five;
  logic signed [W+15:0]      product_total;
  logic signed [W+15:0]      product_difference;
  logic signed [W+16:0]      round_total;
  logic signed [W+16:0]      round_negated;
  logic signed [W+16:0]      round_difference;
  logic signed [W-1:0]       scaled_total;
  logic signed [W-1:0]       scaled_negated;
  logic signed [W-1:0]       scaled_difference;

  // the conjugate twiddles use re minus im, the forward ones im minus re
  always_comb begin
    total = in_re + in_im;
    if (CONJUGATE) begin
      difference = in_re - in_im;
    end else begin
      difference = in_im - in_re;
    end
  end

  // products by 11585, written as 5 * 2^11 + 2^10 + 5 * 2^6 + 1
  always_comb begin
    total_five = (total <<< 2) + total;
    difference_five = (difference <<< 2) + difference;
  end

  always_ff @(posedge clk) begin
    select_hold <= select;
    hold_re <= in_re;
    hold_im <= in_im;
    product_total <= (total_five <<< 11) + (total <<< 10) + (total_five <<< 6) + total;
    product_difference <= (difference_five <<< 11) + (difference <<< 10) + (difference_five <<< 6) + difference;
  end

  // round and select
  always_comb begin
    round_total = product_total + 8192;
    round_negated = 8192 - product_total;
    round_difference = product_difference + 8192;
    scaled_total = round_total[W+13:14];
    scaled_negated = round_negated[W+13:14];
    scaled_difference = round_difference[W+13:14];
  end

  always_ff @(posedge clk) begin
    case (select_hold)
      2'd0: begin
        out_re <= hold_re;
        out_im <= hold_im;
      end
      2'd1: begin
        if (CONJUGATE) begin
          out_re <= scaled_difference;
          out_im <= scaled_total;
        end else begin
          out_re <= scaled_total;
          out_im <= scaled_difference;
        end
      end
      2'd2: begin
        if (CONJUGATE) begin
          out_re <= -hold_im;
          out_im <= hold_re;
        end else begin
          out_re <= hold_im;
          out_im <= -hold_re;
        end
      end
      default: begin
        if (CONJUGATE) begin
          out_re <= scaled_negated;
          out_im <= scaled_difference;
        end else begin
          out_re <= scaled_difference;
          out_im <= scaled_negated;
        end
      end
    endcase
  end

endmodule
