module frame_counter #(
  parameter int WIDTH = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             first,
  output logic [WIDTH-1:0] position
);

  logic [WIDTH-1:0] count;

  // keeps counting between frames, so that a delay line drains in the order of a following frame
  assign position = first ? '0 : count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= position + 1'b1;
    end
  end

endmodule
