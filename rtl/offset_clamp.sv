module offset_clamp (
  input  logic signed [12:0] sum,
  output logic        [11:0] offset,
  output logic               saturated
);

  logic above;
  logic below;

  assign above = sum > 13'sd1024;
  assign below = sum < -13'sd1024;
  assign saturated = above | below;

  always_comb begin
    if (above) begin
      offset = 12'h400;
    end else if (below) begin
      offset = 12'hC00;
    end else begin
      offset = sum[11:0];
    end
  end

endmodule
