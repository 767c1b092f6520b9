module sync_cell (
  input  logic clk,
  input  logic reset_n,
  input  logic d,
  output logic q
);

  logic stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage <= 1'b0;
      q <= 1'b0;
    end else begin
      stage <= d;
      q <= stage;
    end
  end

endmodule
