`timescale 1ns / 100fs

module xcheck_tb;

  parameter RESET_CYCLES = 6;
  parameter CHECK_CYCLES = 60;

  reg clk = 1'b0;
  reg ctrl_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ctrl_rst_n = 1'b0;

  wire ref_ready;
  wire off_ready;
  wire [47:0] aln_data;
  wire aln_sol;
  wire aln_eol;
  wire aln_sos;
  wire aln_eos;
  wire aln_valid;
  wire s_axi_awready;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  wire [23:0] scan_out;

  // clocks
  // Both clocks toggle in one process, so that a ctrl_clk rising edge falls in the same time step
  // and the same delta as its clk rising edge.
  reg running = 1'b0;
  always #4.1665 begin
    if (running) begin
      clk = ~clk;
      if (clk) ctrl_clk = ~ctrl_clk;
    end
  end

  kinoite_rsmp dut (
    .clk(clk),
    .rst_n(rst_n),
    .ctrl_clk(ctrl_clk),
    .ctrl_rst_n(ctrl_rst_n),
    .ref_data(64'd0),
    .ref_sol(1'b0),
    .ref_eol(1'b0),
    .ref_sos(1'b0),
    .ref_eos(1'b0),
    .ref_stripe(2'd0),
    .ref_valid(1'b0),
    .ref_ready(ref_ready),
    .off_dx(12'd0),
    .off_dy(12'd0),
    .off_sos(1'b0),
    .off_stripe(2'd0),
    .off_valid(1'b0),
    .off_ready(off_ready),
    .aln_data(aln_data),
    .aln_sol(aln_sol),
    .aln_eol(aln_eol),
    .aln_sos(aln_sos),
    .aln_eos(aln_eos),
    .aln_valid(aln_valid),
    .aln_ready(1'b1),
    .s_axi_awaddr(12'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_araddr(12'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(24'd0),
    .scan_out(scan_out)
  );

  reg [15:0] reported = 16'd0;
  reg checking = 1'b0;

  task check(input integer index, input [8*16-1:0] name, input [47:0] value);
    if (checking && ^value === 1'bx && !reported[index]) begin
      $display("xcheck: %0s is unknown at %0.3f ns (%0h)", name, $realtime, value);
      reported[index] = 1'b1;
    end
  endtask

  task check_outputs;
  begin
    check(0, "ref_ready", ref_ready);
    check(1, "off_ready", off_ready);
    check(2, "aln_valid", aln_valid);
    check(3, "aln_sol", aln_sol);
    check(4, "aln_eol", aln_eol);
    check(5, "aln_sos", aln_sos);
    check(6, "aln_eos", aln_eos);
    check(7, "aln_data", aln_data);
    check(8, "s_axi_awready", s_axi_awready);
    check(9, "s_axi_wready", s_axi_wready);
    check(10, "s_axi_bvalid", s_axi_bvalid);
    check(11, "s_axi_bresp", s_axi_bresp);
    check(12, "s_axi_arready", s_axi_arready);
    check(13, "s_axi_rvalid", s_axi_rvalid);
    check(14, "s_axi_rdata", s_axi_rdata);
    check(15, "s_axi_rresp", s_axi_rresp);
  end
  endtask

  // outputs are sampled mid-cycle, where both clock domains are settled
  always @(negedge clk) check_outputs;

  // reset and check
  reg [8*256-1:0] sdf_file;
  initial begin
    if ($value$plusargs("sdf=%s", sdf_file)) $sdf_annotate(sdf_file, dut);

    // The resets are asserted before any clock edge, so every output must already be known
    // from the asynchronous reset alone.
    #2;
    checking = 1'b1;
    check_outputs;
    running = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    repeat (CHECK_CYCLES) @(negedge clk);
    if (reported == 16'd0) begin
      $display("xcheck passed");
    end else begin
      $display("xcheck failed");
    end
    $finish;
  end

endmodule
