module inverse_transform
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
  output logic signed [TRANSFORM_WIDTH-1:0] out_im
);

  localparam int W = TRANSFORM_WIDTH;
  localparam int LATENCY = 43;

  logic             valid_line [1:LATENCY];
  logic             first_line [1:LATENCY];
  logic             i1_position;
  logic [2:0]       i2_position;
  logic [2:0]       i3_position;
  logic [4:0]       u1_position;
  logic [4:0]       i4_position;
  logic [4:0]       i5_position;

  logic signed [W-1:0] input_re;
  logic signed [W-1:0] input_im;
  logic signed [W-1:0] i1_re;
  logic signed [W-1:0] i1_im;
  logic signed [W-1:0] u2_re;
  logic signed [W-1:0] u2_im;
  logic signed [W-1:0] i2_re;
  logic signed [W-1:0] i2_im;
  logic signed [W-1:0] i3_re;
  logic signed [W-1:0] i3_im;
  logic signed [W-1:0] u1_re;
  logic signed [W-1:0] u1_im;
  logic signed [W-1:0] i4_re;
  logic signed [W-1:0] i4_im;
  logic signed [15:0]  rom_re;
  logic signed [15:0]  rom_im;
  logic signed [15:0]  twiddle_re;
  logic signed [16:0]  twiddle_sum;
  logic signed [16:0]  twiddle_difference;
  logic [2:0]          u2_position;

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

  // positions at the taps
  frame_counter #(.WIDTH(1)) u_i1_position (.clk(clk), .rst_n(rst_n), .next_first(in_valid && in_first), .position(i1_position));
  frame_counter #(.WIDTH(3)) u_u2_position (.clk(clk), .rst_n(rst_n), .next_first(first_line[2]), .position(u2_position));
  frame_counter #(.WIDTH(3)) u_i2_position (.clk(clk), .rst_n(rst_n), .next_first(first_line[4]), .position(i2_position));
  frame_counter #(.WIDTH(3)) u_i3_position (.clk(clk), .rst_n(rst_n), .next_first(first_line[7]), .position(i3_position));
  frame_counter u_u1_position (.clk(clk), .rst_n(rst_n), .next_first(first_line[11]), .position(u1_position));
  frame_counter u_i4_position (.clk(clk), .rst_n(rst_n), .next_first(first_line[16]), .position(i4_position));
  frame_counter u_i5_position (.clk(clk), .rst_n(rst_n), .next_first(first_line[25]), .position(i5_position));
  frame_counter u_out_position (.clk(clk), .rst_n(rst_n), .next_first(first_line[LATENCY-1]), .position(out_position));

  // pass and tag of each frame
  frame_store #(.WIDTH(6)) u_out_frame (
    .clk(clk),
    .rst_n(rst_n),
    .write_first(in_valid && in_first),
    .write_data({in_pass, in_tag}),
    .next_read_first(first_line[LATENCY-1]),
    .read_data({out_pass, out_tag})
  );

  always_ff @(posedge clk) begin
    input_re <= in_re;
    input_im <= in_im;
  end

  // i1
  delay_feedback_stage #(.SPAN(1), .ROTATE_DIFFERENCE(1'b1)) u_i1 (
    .clk(clk),
    .second_half(i1_position),
    .scale(1'b1),
    .rotate(1'b0),
    .in_re(input_re),
    .in_im(input_im),
    .out_re(i1_re),
    .out_im(i1_im)
  );

  // u2
  eighth_rotator #(.CONJUGATE(1'b1)) u_u2 (
    .clk(clk),
    .select(u2_position[0] ? {u2_position[1], u2_position[2]} : 2'd0),
    .in_re(i1_re),
    .in_im(i1_im),
    .out_re(u2_re),
    .out_im(u2_im)
  );

  // i2
  delay_feedback_stage #(.SPAN(2), .ROTATE_DIFFERENCE(1'b1)) u_i2 (
    .clk(clk),
    .second_half(i2_position[1]),
    .scale(1'b1),
    .rotate(i2_position[2]),
    .in_re(u2_re),
    .in_im(u2_im),
    .out_re(i2_re),
    .out_im(i2_im)
  );

  // i3
  delay_feedback_stage #(.SPAN(4), .ROTATE_DIFFERENCE(1'b1)) u_i3 (
    .clk(clk),
    .second_half(i3_position[2]),
    .scale(1'b0),
    .rotate(1'b0),
    .in_re(i2_re),
    .in_im(i2_im),
    .out_re(i3_re),
    .out_im(i3_im)
  );

  // u1, conjugate twiddles
  twiddle_rom u_twiddle (
    .position(u1_position),
    .twiddle_re(rom_re),
    .twiddle_im(rom_im)
  );

  // twiddles a cycle ahead of the data, because the multiplier registers their booth digits
  always_ff @(posedge clk) begin
    twiddle_re <= rom_re;
    twiddle_sum <= rom_re - rom_im;
    twiddle_difference <= -rom_im - rom_re;
  end

  complex_multiplier u_u1 (
    .clk(clk),
    .in_re(i3_re),
    .in_im(i3_im),
    .factor_re(twiddle_re),
    .factor_sum(twiddle_sum),
    .factor_difference(twiddle_difference),
    .out_re(u1_re),
    .out_im(u1_im)
  );

  // i4
  delay_feedback_stage #(.SPAN(8), .ROTATE_DIFFERENCE(1'b1)) u_i4 (
    .clk(clk),
    .second_half(i4_position[3]),
    .scale(1'b0),
    .rotate(i4_position[4]),
    .in_re(u1_re),
    .in_im(u1_im),
    .out_re(i4_re),
    .out_im(i4_im)
  );

  // i5
  delay_feedback_stage #(.SPAN(16), .ROTATE_DIFFERENCE(1'b1)) u_i5 (
    .clk(clk),
    .second_half(i5_position[4]),
    .scale(1'b0),
    .rotate(1'b0),
    .in_re(i4_re),
    .in_im(i4_im),
    .out_re(out_re),
    .out_im(out_im)
  );

  assign out_valid = valid_line[LATENCY];

endmodule
