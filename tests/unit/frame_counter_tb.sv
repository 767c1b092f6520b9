module frame_counter_tb;

  localparam int CYCLES = 3000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic next_first = 1'b0;
  logic [4:0] position_five;
  logic [2:0] position_three;
  logic       position_one;

  always #4166ps clk = !clk;

  frame_counter #(.WIDTH(5)) u_five (.clk(clk), .rst_n(rst_n), .next_first(next_first), .position(position_five));
  frame_counter #(.WIDTH(3)) u_three (.clk(clk), .rst_n(rst_n), .next_first(next_first), .position(position_three));
  frame_counter #(.WIDTH(1)) u_one (.clk(clk), .rst_n(rst_n), .next_first(next_first), .position(position_one));

  // edges since the last first flag or reset
  int since = 0;
  int errors = 0;
  int cycle = 0;
  int resets = 0;
  int checked = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since <= 0;
    end else begin
      since <= next_first ? 0 : since + 1;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic compare(string when);
    if (position_five != 5'(since) || position_three != 3'(since) || position_one != 1'(since)) begin
      if (errors < 20) begin
        $display("FAIL %s at cycle %0d: positions %0d %0d %0d, expected %0d", when, cycle, position_five,
                 position_three, position_one, since);
      end
      errors++;
    end
    checked++;
  endtask

  // positions in the middle of every cycle
  always @(negedge clk) begin
    compare("count");
  end

  // random first flags, and resets in mid-frame at points within a cycle
  initial begin
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    while (cycle < CYCLES) begin
      @(negedge clk);
      next_first <= ($urandom % 32) == 0 || ($urandom % 100) == 0;
      if (cycle > 100 && ($urandom % 150) == 0) begin
        #(1ns + ($urandom % 3000) * 1ps);
        rst_n <= 1'b0;
        #1ps;
        compare("reset");
        resets++;
        repeat (1 + $urandom % 3) @(negedge clk);
        rst_n <= 1'b1;
      end
    end
    if (resets < 5 || checked < CYCLES) begin
      $display("FAIL %0d resets and %0d comparisons", resets, checked);
      errors++;
    end
    $display("FIGURE cycles %0d, resets %0d, comparisons %0d", cycle, resets, checked);
    if (errors == 0) begin
      $display("PASS frame_counter_tb");
    end else begin
      $display("FAIL frame_counter_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
