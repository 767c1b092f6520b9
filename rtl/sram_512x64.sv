module sram_512x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  // pin registers
  logic        pin_enable;
  logic        pin_write;
  logic [8:0]  pin_address;
  logic [63:0] pin_data;
  logic [63:0] pin_mask;
  logic [63:0] macro_data;

  always_ff @(posedge clk) begin
    pin_enable <= enable;
    pin_write <= write;
    pin_address <= address;
    pin_data <= write_data;
    pin_mask <= write_mask;
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(pin_enable),
    .A_WEN(pin_write),
    .A_REN(~pin_write),
    .A_ADDR(pin_address),
    .A_DIN(pin_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_data),
    .A_BM(pin_mask),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

  // capture at the pins with no logic ahead of it; the macro holds its output between reads
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
