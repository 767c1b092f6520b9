module stream_checker #(
  parameter int WIDTH = 1,
  parameter string NAME = "stream"
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] payload,
  output int               errors
);

  logic             pending = 1'b0;
  logic [WIDTH-1:0] held;

  initial errors = 0;

  always @(posedge clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
    end else begin
      if ($isunknown(valid) || $isunknown(ready)) begin
        errors <= errors + 1;
        $display("BENCH FAIL %s: unknown valid or ready at %0t", NAME, $time);
      end

      // a source holds its word until it transfers
      if (pending && (!valid || payload != held)) begin
        errors <= errors + 1;
        $display("BENCH FAIL %s: word withdrawn or changed before transfer at %0t (held %h, now valid %b %h)",
                 NAME, $time, held, valid, payload);
      end

      pending <= valid && !ready;
      held <= payload;
    end
  end

endmodule
