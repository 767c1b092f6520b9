module transform_path
  import kinoite_pkg::TRANSFORM_WIDTH;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              pix_valid,
  input  logic [7:0]                        pix_data,
  input  logic                              pix_first,
  input  logic [4:0]                        pix_row,
  input  logic                              col_start,
  input  logic [11:0]                       tile_dx,
  input  logic [11:0]                       tile_dy,
  input  logic                              row_start,
  input  logic                              gain_load,
  input  logic [255:0]                      gain_shadow,
  output logic                              gain_busy,
  output logic                              out_valid,
  output logic [TRANSFORM_WIDTH-1:0]        out_data,
  output logic [4:0]                        out_row,
  output logic [4:0]                        out_col
);

  localparam int W = TRANSFORM_WIDTH;

  logic                column_valid;
  logic                column_pass;
  logic                column_first;
  logic [4:0]          column_tag;
  logic signed [W-1:0] column_re;
  logic signed [W-1:0] column_im;

  logic                forward_in_valid;
  logic                forward_in_pass;
  logic                forward_in_first;
  logic [4:0]          forward_in_tag;
  logic signed [W-1:0] forward_in_re;
  logic signed [W-1:0] forward_in_im;

  logic                forward_valid;
  logic                forward_pass;
  logic [4:0]          forward_tag;
  logic [4:0]          forward_position;
  logic signed [W-1:0] forward_re;
  logic signed [W-1:0] forward_im;
  logic                early_valid;
  logic                early_pass;
  logic [4:0]          early_tag;
  logic [4:0]          early_position;

  logic                ramp_valid;
  logic                ramp_first;
  logic [4:0]          ramp_tag;
  logic signed [W-1:0] ramp_re;
  logic signed [W-1:0] ramp_im;

  logic                row_valid;
  logic                row_pass;
  logic                row_first;
  logic [4:0]          row_tag;
  logic signed [W-1:0] row_re;
  logic signed [W-1:0] row_im;

  logic                inverse_in_valid;
  logic                inverse_in_pass;
  logic                inverse_in_first;
  logic [4:0]          inverse_in_tag;
  logic signed [W-1:0] inverse_in_re;
  logic signed [W-1:0] inverse_in_im;

  logic                inverse_valid;
  logic                inverse_pass;
  logic [4:0]          inverse_tag;
  logic [4:0]          inverse_position;
  logic signed [W-1:0] inverse_re;
  logic signed [W-1:0] inverse_im;

  // forward input
  always_comb begin
    forward_in_valid = pix_valid || column_valid;
    if (pix_valid) begin
      forward_in_pass = 1'b0;
      forward_in_first = pix_first;
      forward_in_tag = pix_row;
      forward_in_re = W'($signed(pix_data)) <<< (W - 14);
      forward_in_im = '0;
    end else begin
      forward_in_pass = column_pass;
      forward_in_first = column_first;
      forward_in_tag = column_tag;
      forward_in_re = column_re;
      forward_in_im = column_im;
    end
  end

  forward_transform u_forward (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(forward_in_valid),
    .in_pass(forward_in_pass),
    .in_first(forward_in_first),
    .in_tag(forward_in_tag),
    .in_re(forward_in_re),
    .in_im(forward_in_im),
    .out_valid(forward_valid),
    .out_pass(forward_pass),
    .out_tag(forward_tag),
    .out_position(forward_position),
    .out_re(forward_re),
    .out_im(forward_im),
    .early_valid(early_valid),
    .early_pass(early_pass),
    .early_tag(early_tag),
    .early_position(early_position)
  );

  // bank 1, row bins in and columns out
  transpose_bank #(.BANK(1)) u_bank1 (
    .clk(clk),
    .rst_n(rst_n),
    .write_valid(forward_valid && !forward_pass),
    .write_tag(forward_tag),
    .write_position(forward_position),
    .write_re(forward_re),
    .write_im(forward_im),
    .start(col_start),
    .stream_valid(column_valid),
    .stream_pass(column_pass),
    .stream_first(column_first),
    .stream_tag(column_tag),
    .stream_re(column_re),
    .stream_im(column_im)
  );

  phase_ramp u_ramp (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .col_start(col_start),
    .tile_dx(tile_dx),
    .tile_dy(tile_dy),
    .gain_load(gain_load),
    .gain_shadow(gain_shadow),
    .gain_busy(gain_busy),
    .early_valid(early_valid),
    .early_pass(early_pass),
    .early_tag(early_tag),
    .early_position(early_position),
    .in_valid(forward_valid && forward_pass),
    .in_first(forward_position == 5'd0),
    .in_tag(forward_tag),
    .in_re(forward_re),
    .in_im(forward_im),
    .out_valid(ramp_valid),
    .out_first(ramp_first),
    .out_tag(ramp_tag),
    .out_re(ramp_re),
    .out_im(ramp_im)
  );

  // inverse input
  always_comb begin
    inverse_in_valid = ramp_valid || row_valid;
    if (ramp_valid) begin
      inverse_in_pass = 1'b1;
      inverse_in_first = ramp_first;
      inverse_in_tag = ramp_tag;
      inverse_in_re = ramp_re;
      inverse_in_im = ramp_im;
    end else begin
      inverse_in_pass = row_pass;
      inverse_in_first = row_first;
      inverse_in_tag = row_tag;
      inverse_in_re = row_re;
      inverse_in_im = row_im;
    end
  end

  inverse_transform u_inverse (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(inverse_in_valid),
    .in_pass(inverse_in_pass),
    .in_first(inverse_in_first),
    .in_tag(inverse_in_tag),
    .in_re(inverse_in_re),
    .in_im(inverse_in_im),
    .out_valid(inverse_valid),
    .out_pass(inverse_pass),
    .out_tag(inverse_tag),
    .out_position(inverse_position),
    .out_re(inverse_re),
    .out_im(inverse_im)
  );

  // bank 2, inverse columns in and rows out
  transpose_bank #(.BANK(2)) u_bank2 (
    .clk(clk),
    .rst_n(rst_n),
    .write_valid(inverse_valid && inverse_pass),
    .write_tag(inverse_tag),
    .write_position(inverse_position),
    .write_re(inverse_re),
    .write_im(inverse_im),
    .start(row_start),
    .stream_valid(row_valid),
    .stream_pass(row_pass),
    .stream_first(row_first),
    .stream_tag(row_tag),
    .stream_re(row_re),
    .stream_im(row_im)
  );

  // inverse row output
  assign out_valid = inverse_valid && !inverse_pass;
  assign out_data = inverse_re;
  assign out_row = inverse_tag;
  assign out_col = inverse_position;

  // stream collisions
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pix_valid && column_valid))
        else $error("row pixels and column stream collide at the forward engine");
      assert (!(ramp_valid && row_valid))
        else $error("column and row streams collide at the inverse engine");
    end
  end

endmodule
