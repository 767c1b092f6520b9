module transpose_bank
  import kinoite_pkg::TRANSFORM_WIDTH;
#(
  parameter int BANK = 1
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              write_valid,
  input  logic [4:0]                        write_tag,
  input  logic [4:0]                        write_position,
  input  logic signed [TRANSFORM_WIDTH-1:0] write_re,
  input  logic signed [TRANSFORM_WIDTH-1:0] write_im,
  input  logic                              start,
  output logic                              stream_valid,
  output logic                              stream_pass,
  output logic [4:0]                        stream_tag,
  output logic                              stream_first,
  output logic signed [TRANSFORM_WIDTH-1:0] stream_re,
  output logic signed [TRANSFORM_WIDTH-1:0] stream_im
);

  localparam int W = TRANSFORM_WIDTH;
  localparam int LAST_COUNT = (BANK == 1) ? 543 : 1023;
  localparam int READ_DELAY = 3;

  logic [4:0]  write_column;
  logic [4:0]  write_row;
  logic        write_accept;
  logic        bus_write;
  logic [8:0]  bus_address;
  logic [31:0] bus_half;
  logic        bus_upper;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  logic        active;
  logic [9:0]  count;
  logic [4:0]  read_column;
  logic [4:0]  read_row;
  logic [4:0]  read_position;
  logic [4:0]  read_bin;
  logic        read_conjugate;
  logic        read_request;
  logic [8:0]  read_address;

  logic        sram_enable;
  logic [8:0]  sram_address;
  logic [63:0] read_data;

  logic        pending_valid [1:READ_DELAY];
  logic [4:0]  pending_tag [1:READ_DELAY];
  logic        pending_first [1:READ_DELAY];
  logic        pending_upper [1:READ_DELAY];
  logic        pending_conjugate [1:READ_DELAY];
  logic [15:0] half_re;
  logic [15:0] half_im;

  // write address
  always_comb begin
    if (BANK == 1) begin
      write_column = {write_position[0], write_position[1], write_position[2], write_position[3], write_position[4]};
      write_row = write_tag;
    end else begin
      write_column = write_tag;
      write_row = write_position;
    end
    write_accept = write_valid && write_column <= 5'd16;
  end

  // bus register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_write <= 1'b0;
    end else begin
      bus_write <= write_accept;
    end
  end

  always_ff @(posedge clk) begin
    bus_address <= {write_column, write_row[4:1]};
    bus_upper <= write_row[0];
    bus_half <= {16'(write_im), 16'(write_re)};
  end

  assign write_data = {bus_half, bus_half};
  assign write_mask = bus_upper ? {32'hFFFFFFFF, 32'h0} : {32'h0, 32'hFFFFFFFF};

  // read sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= 10'd0;
    end else if (start) begin
      active <= 1'b1;
      count <= 10'd0;
    end else if (active) begin
      active <= count != 10'(LAST_COUNT);
      count <= count + 10'd1;
    end
  end

  always_comb begin
    if (BANK == 1) begin
      read_row = count[4:0];
      read_position = count[4:0];
      read_bin = count[9:5];
      read_column = count[9:5];
      read_conjugate = 1'b0;
      read_request = active && !count[0];
    end else begin
      read_row = count[9:5];
      read_position = count[4:0];
      read_bin = {count[0], count[1], count[2], count[3], count[4]};
      read_conjugate = read_bin > 5'd16;
      read_column = read_conjugate ? 5'd0 - read_bin : read_bin;
      read_request = active;
    end
    read_address = {read_column, read_row[4:1]};
  end

  // memory
  assign sram_enable = bus_write || read_request;
  assign sram_address = bus_write ? bus_address : read_address;

  sram_512x64 u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(bus_write),
    .address(sram_address),
    .write_data(write_data),
    .write_mask(write_mask),
    .read_data(read_data)
  );

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(bus_write && active))
        else $error("transpose bank %0d written during its read pass", BANK);
      assert (!(start && active))
        else $error("transpose bank %0d read pass restarted while active", BANK);
    end
  end

  // read stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 1; index <= READ_DELAY; index++) begin
        pending_valid[index] <= 1'b0;
      end
    end else begin
      pending_valid[1] <= active;
      for (int index = 2; index <= READ_DELAY; index++) begin
        pending_valid[index] <= pending_valid[index-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pending_tag[1] <= BANK == 1 ? read_column : read_row;
    pending_first[1] <= read_position == 5'd0;
    pending_upper[1] <= read_row[0];
    pending_conjugate[1] <= read_conjugate;
    for (int index = 2; index <= READ_DELAY; index++) begin
      pending_tag[index] <= pending_tag[index-1];
      pending_first[index] <= pending_first[index-1];
      pending_upper[index] <= pending_upper[index-1];
      pending_conjugate[index] <= pending_conjugate[index-1];
    end
  end

  always_comb begin
    half_re = pending_upper[READ_DELAY] ? read_data[47:32] : read_data[15:0];
    half_im = pending_upper[READ_DELAY] ? read_data[63:48] : read_data[31:16];
    stream_re = half_re[W-1:0];
    if (pending_conjugate[READ_DELAY]) begin
      stream_im = -half_im[W-1:0];
    end else begin
      stream_im = half_im[W-1:0];
    end
  end

  assign stream_valid = pending_valid[READ_DELAY];
  assign stream_pass = BANK == 1;
  assign stream_tag = pending_tag[READ_DELAY];
  assign stream_first = pending_first[READ_DELAY];

endmodule
