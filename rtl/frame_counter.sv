module frame_counter #(
  parameter int WIDTH = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             next_first,
  output logic [WIDTH-1:0] position
);

  // keeps counting between frames, so that a delay line drains in the order of a following frame
  // The position is registered from the tap one cycle ahead, to keep the tap's fanout off the butterflies.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (next_first) begin
      position <= '0;
    end else begin
      position <= position + 1'b1;
    end
  end

endmodule
