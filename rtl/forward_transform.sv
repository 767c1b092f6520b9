module forward_transform
  import kinoite_pkg::TRANSFORM_WIDTH;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              in_valid,
  input  logic                              in_pass,
  input  logic                              in_first,
  input  logic [4:0]                        in_tag,
  input  logic signed [TRANSFORM_WIDTH-1:0] in_re,
  input  logic signed [TRANSFORM_WIDTH-1:0] in_im,
  output logic                              out_valid,
  output logic                              out_pass,
  output logic [4:0]                        out_tag,
  output logic [4:0]                        out_position,
  output logic signed [TRANSFORM_WIDTH-1:0] out_re,
  output logic signed [TRANSFORM_WIDTH-1:0] out_im,
  output logic                              early_valid,
  output logic                              early_pass,
  output logic [4:0]                        early_tag,
  output logic [4:0]                        early_position
);

  localparam int W = TRANSFORM_WIDTH;
  localparam int LATENCY = 43;

  // the phase ramp builds its factor from this tap, nine cycles ahead of the sample
  localparam int EARLY = LATENCY - 9;

  logic             valid_line [1:LATENCY];
  logic             first_line [1:LATENCY];
  logic             pass_line [1:LATENCY];
  logic [4:0]       f1_position;
  logic [4:0]       f2_position;
  logic [4:0]       t1_position;
  logic [2:0]       f3_position;
  logic [2:0]       f4_position;
  logic             f5_position;

  logic signed [W-1:0] input_re;
  logic signed [W-1:0] input_im;
  logic signed [W-1:0] f1_re;
  logic signed [W-1:0] f1_im;
  logic signed [W-1:0] f2_re;
  logic signed [W-1:0] f2_im;
  logic signed [W-1:0] t1_re;
  logic signed [W-1:0] t1_im;
  logic signed [W-1:0] f3_re;
  logic signed [W-1:0] f3_im;
  logic signed [W-1:0] f4_re;
  logic signed [W-1:0] f4_im;
  logic signed [W-1:0] t2_re;
  logic signed [W-1:0] t2_im;
  logic signed [15:0]  rom_re;
  logic signed [15:0]  rom_im;
  logic signed [15:0]  twiddle_re;
  logic signed [16:0]  twiddle_sum;
  logic signed [16:0]  twiddle_difference;
  logic [2:0]          t2_position;

  // sample control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 1; index <= LATENCY; index++) begin
        valid_line[index] <= 1'b0;
        first_line[index] <= 1'b0;
      end
    end else begin
      valid_line[1] <= in_valid;
      first_line[1] <= in_valid && in_first;
      for (int index = 2; index <= LATENCY; index++) begin
        valid_line[index] <= valid_line[index-1];
        first_line[index] <= first_line[index-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pass_line[1] <= in_pass;
    for (int index = 2; index <= LATENCY; index++) begin
      pass_line[index] <= pass_line[index-1];
    end
  end

  // positions at the taps
  frame_counter u_f1_position (.clk(clk), .rst_n(rst_n), .next_first(in_valid && in_first), .position(f1_position));
  frame_counter u_f2_position (.clk(clk), .rst_n(rst_n), .next_first(first_line[17]), .position(f2_position));
  frame_counter u_t1_position (.clk(clk), .rst_n(rst_n), .next_first(first_line[25]), .position(t1_position));
  frame_counter #(.WIDTH(3)) u_f3_position (.clk(clk), .rst_n(rst_n), .next_first(first_line[30]), .position(f3_position));
  frame_counter #(.WIDTH(3)) u_f4_position (.clk(clk), .rst_n(rst_n), .next_first(first_line[35]), .position(f4_position));
  frame_counter u_early_position (.clk(clk), .rst_n(rst_n), .next_first(first_line[EARLY-1]), .position(early_position));
  frame_counter #(.WIDTH(3)) u_t2_position (.clk(clk), .rst_n(rst_n), .next_first(first_line[38]), .position(t2_position));
  frame_counter #(.WIDTH(1)) u_f5_position (.clk(clk), .rst_n(rst_n), .next_first(first_line[40]), .position(f5_position));
  frame_counter u_out_position (.clk(clk), .rst_n(rst_n), .next_first(first_line[LATENCY-1]), .position(out_position));

  // frame tags
  frame_store #(.WIDTH(5)) u_early_tag (
    .clk(clk),
    .rst_n(rst_n),
    .write_first(in_valid && in_first),
    .write_data(in_tag),
    .next_read_first(first_line[EARLY-1]),
    .read_data(early_tag)
  );

  frame_store #(.WIDTH(5)) u_out_tag (
    .clk(clk),
    .rst_n(rst_n),
    .write_first(in_valid && in_first),
    .write_data(in_tag),
    .next_read_first(first_line[LATENCY-1]),
    .read_data(out_tag)
  );

  always_ff @(posedge clk) begin
    input_re <= in_re;
    input_im <= in_im;
  end

  // f1
  delay_feedback_stage #(.SPAN(16)) u_f1 (
    .clk(clk),
    .second_half(f1_position[4]),
    .scale(pass_line[1]),
    .rotate(1'b0),
    .in_re(input_re),
    .in_im(input_im),
    .out_re(f1_re),
    .out_im(f1_im)
  );

  // f2
  delay_feedback_stage #(.SPAN(8)) u_f2 (
    .clk(clk),
    .second_half(f2_position[3]),
    .scale(pass_line[18]),
    .rotate(f2_position[4]),
    .in_re(f1_re),
    .in_im(f1_im),
    .out_re(f2_re),
    .out_im(f2_im)
  );

  // t1
  twiddle_rom u_twiddle (
    .position(t1_position),
    .twiddle_re(rom_re),
    .twiddle_im(rom_im)
  );

  // twiddles a cycle ahead of the data, because the multiplier registers their booth digits
  always_ff @(posedge clk) begin
    twiddle_re <= rom_re;
    twiddle_sum <= rom_re + rom_im;
    twiddle_difference <= rom_im - rom_re;
  end

  complex_multiplier u_t1 (
    .clk(clk),
    .in_re(f2_re),
    .in_im(f2_im),
    .factor_re(twiddle_re),
    .factor_sum(twiddle_sum),
    .factor_difference(twiddle_difference),
    .out_re(t1_re),
    .out_im(t1_im)
  );

  // f3
  delay_feedback_stage #(.SPAN(4)) u_f3 (
    .clk(clk),
    .second_half(f3_position[2]),
    .scale(pass_line[31]),
    .rotate(1'b0),
    .in_re(t1_re),
    .in_im(t1_im),
    .out_re(f3_re),
    .out_im(f3_im)
  );

  // f4
  delay_feedback_stage #(.SPAN(2)) u_f4 (
    .clk(clk),
    .second_half(f4_position[1]),
    .scale(pass_line[36]),
    .rotate(f4_position[2]),
    .in_re(f3_re),
    .in_im(f3_im),
    .out_re(f4_re),
    .out_im(f4_im)
  );

  // t2
  eighth_rotator #(.CONJUGATE(1'b0)) u_t2 (
    .clk(clk),
    .select(t2_position[0] ? {t2_position[1], t2_position[2]} : 2'd0),
    .in_re(f4_re),
    .in_im(f4_im),
    .out_re(t2_re),
    .out_im(t2_im)
  );

  // f5
  delay_feedback_stage #(.SPAN(1)) u_f5 (
    .clk(clk),
    .second_half(f5_position),
    .scale(1'b0),
    .rotate(1'b0),
    .in_re(t2_re),
    .in_im(t2_im),
    .out_re(out_re),
    .out_im(out_im)
  );

  assign out_valid = valid_line[LATENCY];
  assign out_pass = pass_line[LATENCY];

  assign early_valid = valid_line[EARLY];
  assign early_pass = pass_line[EARLY];

endmodule
