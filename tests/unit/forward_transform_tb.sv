module forward_transform_tb;

  import kinoite_pkg::*;

  localparam int W = TRANSFORM_WIDTH;
  localparam int MAX_FRAMES = 64;
  localparam int LATENCY = 43;
  localparam int EARLY = LATENCY - 9;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                in_valid = 1'b0;
  logic                in_pass = 1'b0;
  logic                in_first = 1'b0;
  logic [4:0]          in_tag = '0;
  logic signed [W-1:0] in_re = '0;
  logic signed [W-1:0] in_im = '0;
  logic                out_valid;
  logic                out_pass;
  logic [4:0]          out_tag;
  logic [4:0]          out_position;
  logic signed [W-1:0] out_re;
  logic signed [W-1:0] out_im;
  logic                early_valid;
  logic                early_pass;
  logic [4:0]          early_tag;
  logic [4:0]          early_position;

  always #4166ps clk = !clk;

  forward_transform u_forward (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_pass(in_pass),
    .in_first(in_first),
    .in_tag(in_tag),
    .in_re(in_re),
    .in_im(in_im),
    .out_valid(out_valid),
    .out_pass(out_pass),
    .out_tag(out_tag),
    .out_position(out_position),
    .out_re(out_re),
    .out_im(out_im),
    .early_valid(early_valid),
    .early_pass(early_pass),
    .early_tag(early_tag),
    .early_position(early_position)
  );

  // cases
  logic [27:0] headers [MAX_FRAMES];
  logic [31:0] samples [MAX_FRAMES * 32];
  logic [31:0] expected [MAX_FRAMES * 32];
  int frame_count = 0;
  int errors = 0;
  int cycle = 0;

  initial begin
    string path;
    int handle;
    void'($value$plusargs("cases=%s", path));
    void'($value$plusargs("frames=%d", frame_count));
    handle = $fopen({path, "/expected.hex"}, "r");
    if (handle == 0 || frame_count == 0 || frame_count > MAX_FRAMES) begin
      $display("FAIL no cases loaded from '%s' (%0d frames)", path, frame_count);
      $finish;
    end else begin
      $fclose(handle);
      $readmemh({path, "/frames.hex"}, headers);
      $readmemh({path, "/samples.hex"}, samples);
      $readmemh({path, "/expected.hex"}, expected);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // due cycle of every sample at the output and at the early tap
  int due_out [$];
  int due_early [$];
  int frame_out [$];
  int frame_early [$];

  // frames after their gaps, with random values on every input outside a frame
  initial begin
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (6) @(negedge clk);
    for (int frame = 0; frame < frame_count; frame++) begin
      for (int gap = 0; gap < int'(headers[frame][27:12]); gap++) begin
        in_valid <= 1'b0;
        {in_pass, in_first, in_tag, in_re, in_im} <= 35'({$urandom, $urandom});
        @(negedge clk);
      end
      for (int position = 0; position < 32; position++) begin
        in_valid <= 1'b1;
        in_pass <= headers[frame][8];
        in_first <= position == 0;
        in_tag <= headers[frame][4:0];
        in_re <= W'(samples[frame * 32 + position][31:16]);
        in_im <= W'(samples[frame * 32 + position][15:0]);
        due_out.push_back(cycle + LATENCY);
        due_early.push_back(cycle + EARLY);
        frame_out.push_back(frame * 32 + position);
        frame_early.push_back(frame * 32 + position);
        @(negedge clk);
      end
    end
    repeat (LATENCY + 40) begin
      in_valid <= 1'b0;
      {in_pass, in_first, in_tag, in_re, in_im} <= 35'({$urandom, $urandom});
      @(negedge clk);
    end
    if (due_out.size() != 0 || due_early.size() != 0) begin
      $display("FAIL %0d output and %0d early samples missing", due_out.size(), due_early.size());
      errors++;
    end
    $display("FIGURE frames %0d, samples compared %0d, cycles %0d", frame_count, frame_count * 32, cycle);
    if (errors == 0) begin
      $display("PASS forward_transform_tb");
    end else begin
      $display("FAIL forward_transform_tb: %0d errors", errors);
    end
    $finish;
  end

  // output, bin bitrev5(p) at position p
  always @(posedge clk) begin
    if (due_out.size() != 0 && due_out[0] == cycle) begin
      automatic int sample = frame_out.pop_front();
      automatic int frame = sample / 32;
      void'(due_out.pop_front());
      if (!out_valid || out_position != 5'(sample % 32) || out_tag != headers[frame][4:0]
          || out_pass != headers[frame][8] || out_re != W'(expected[sample][31:16])
          || out_im != W'(expected[sample][15:0])) begin
        if (errors < 20) begin
          $display("FAIL frame %0d position %0d: valid %0d position %0d tag %0d pass %0d value %0d %0d, expected %0d %0d",
                   frame, sample % 32, out_valid, out_position, out_tag, out_pass, out_re, out_im,
                   $signed(W'(expected[sample][31:16])), $signed(W'(expected[sample][15:0])));
        end
        errors++;
      end
    end else if (rst_n && out_valid) begin
      $display("FAIL output valid outside a frame at cycle %0d", cycle);
      errors++;
    end
  end

  // early tap
  always @(posedge clk) begin
    if (due_early.size() != 0 && due_early[0] == cycle) begin
      automatic int sample = frame_early.pop_front();
      automatic int frame = sample / 32;
      void'(due_early.pop_front());
      if (!early_valid || early_position != 5'(sample % 32) || early_tag != headers[frame][4:0]
          || early_pass != headers[frame][8]) begin
        if (errors < 20) begin
          $display("FAIL early tap, frame %0d position %0d: valid %0d position %0d tag %0d pass %0d", frame,
                   sample % 32, early_valid, early_position, early_tag, early_pass);
        end
        errors++;
      end
    end else if (rst_n && early_valid) begin
      $display("FAIL early tap valid outside a frame at cycle %0d", cycle);
      errors++;
    end
  end

endmodule
