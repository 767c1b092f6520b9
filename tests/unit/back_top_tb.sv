module back_top_tb;

  logic        clk = 1'b0;
  logic        ctrl_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ctrl_rst_n = 1'b0;
  logic [63:0] ref_data = '0;
  logic        ref_sol = 1'b0;
  logic        ref_eol = 1'b0;
  logic        ref_sos = 1'b0;
  logic        ref_eos = 1'b0;
  logic [1:0]  ref_stripe = '0;
  logic        ref_valid = 1'b0;
  logic        ref_ready;
  logic [11:0] off_dx = '0;
  logic [11:0] off_dy = '0;
  logic        off_sos = 1'b0;
  logic [1:0]  off_stripe = '0;
  logic        off_valid = 1'b0;
  logic        off_ready;
  logic [47:0] aln_data;
  logic        aln_sol;
  logic        aln_eol;
  logic        aln_sos;
  logic        aln_eos;
  logic        aln_valid;
  logic        aln_ready = 1'b1;
  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [23:0] scan_out;

  int errors = 0;
  int inject = 0;

  // control edges fall on every other core edge
  initial begin
    forever begin
      #4166ps;
      clk = 1'b1;
      ctrl_clk = !ctrl_clk;
      #4166ps;
      clk = 1'b0;
    end
  end

  kinoite_rsmp dut (
    .clk(clk),
    .rst_n(rst_n),
    .ctrl_clk(ctrl_clk),
    .ctrl_rst_n(ctrl_rst_n),
    .ref_data(ref_data),
    .ref_sol(ref_sol),
    .ref_eol(ref_eol),
    .ref_sos(ref_sos),
    .ref_eos(ref_eos),
    .ref_stripe(ref_stripe),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .off_dx(off_dx),
    .off_dy(off_dy),
    .off_sos(off_sos),
    .off_stripe(off_stripe),
    .off_valid(off_valid),
    .off_ready(off_ready),
    .aln_data(aln_data),
    .aln_sol(aln_sol),
    .aln_eol(aln_eol),
    .aln_sos(aln_sos),
    .aln_eos(aln_eos),
    .aln_valid(aln_valid),
    .aln_ready(aln_ready),
    .s_axi_awaddr(awaddr),
    .s_axi_awvalid(awvalid),
    .s_axi_awready(awready),
    .s_axi_wdata(wdata),
    .s_axi_wstrb(wstrb),
    .s_axi_wvalid(wvalid),
    .s_axi_wready(wready),
    .s_axi_bresp(bresp),
    .s_axi_bvalid(bvalid),
    .s_axi_bready(bready),
    .s_axi_araddr(araddr),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready),
    .s_axi_rdata(rdata),
    .s_axi_rresp(rresp),
    .s_axi_rvalid(rvalid),
    .s_axi_rready(rready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(24'd0),
    .scan_out(scan_out)
  );

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("FAIL %s: got %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge ctrl_clk);
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b1;
    do @(posedge ctrl_clk); while (!arready);
    @(negedge ctrl_clk);
    arvalid = 1'b0;
    while (!rvalid) @(negedge ctrl_clk);
    data = rdata;
    response = rresp;
    @(negedge ctrl_clk);
    rready = 1'b0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    @(negedge ctrl_clk);
    awaddr = address;
    wdata = data;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    bready = 1'b1;
    do @(posedge ctrl_clk); while (!awready);
    @(negedge ctrl_clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    while (!bvalid) @(negedge ctrl_clk);
    response = bresp;
    @(negedge ctrl_clk);
    bready = 1'b0;
  endtask

  // ports closed while in reset, sampled away from the clock edges
  always begin
    @(posedge clk);
    #2ns;
    if (!rst_n && (ref_ready || off_ready || aln_valid)) begin
      $display("FAIL core port open during core reset at %t: ref_ready %b off_ready %b aln_valid %b", $time, ref_ready, off_ready, aln_valid);
      errors++;
    end
    if (!ctrl_rst_n && (awready || wready || bvalid || arready || rvalid)) begin
      $display("FAIL AXI output high during control reset at %t: %b%b%b%b%b", $time, awready, wready, bvalid, arready, rvalid);
      errors++;
    end
    if (scan_out !== 24'd0) begin
      $display("FAIL scan_out not tied off");
      errors++;
    end
  end

  logic [31:0] data;
  logic [1:0]  response;
  int          words_received = 0;
  int          max_error = 0;

  function automatic int pattern(input int x, input int y);
    return 64 + x / 4 + y;
  endfunction

  task automatic send_stripe(input int lines);
    for (int y = 0; y < lines; y++) begin
      for (int word = 0; word < 25; word++) begin
        @(negedge clk);
        for (int lane = 0; lane < 8; lane++) begin
          ref_data[8*lane +: 8] = 8'(pattern(8 * word + lane, y));
        end
        ref_sol = (word == 0);
        ref_eol = (word == 24);
        ref_sos = (y == 0 && word == 0);
        ref_eos = (y == lines - 1 && word == 24);
        ref_stripe = 2'd0;
        ref_valid = 1'b1;
        do @(posedge clk); while (!ref_ready);
      end
    end
    @(negedge clk);
    ref_valid = 1'b0;
  endtask

  task automatic send_offsets(input int tiles);
    for (int tile = 0; tile < tiles; tile++) begin
      @(negedge clk);
      off_dx = 12'd0;
      off_dy = 12'd0;
      off_sos = (tile == 0);
      off_stripe = 2'd0;
      off_valid = 1'b1;
      do @(posedge clk); while (!off_ready);
    end
    @(negedge clk);
    off_valid = 1'b0;
  endtask

  task automatic receive_stripe(input int lines);
    int timeout = 0;
    while (words_received < 50 * lines && timeout < 80000) begin
      @(posedge clk);
      timeout++;
      if (aln_valid && aln_ready) begin
        int line = words_received / 50;
        int word = words_received % 50;
        if (aln_sol !== (word == 0) || aln_eol !== (word == 49)
            || aln_sos !== (words_received == 0) || aln_eos !== (words_received == 50 * lines - 1)) begin
          $display("FAIL markers at line %0d word %0d", line, word);
          errors++;
        end
        for (int lane = 0; lane < 4; lane++) begin
          int expected = 16 * pattern(4 * word + lane, line);
          int seen = int'(aln_data[12*lane +: 12]);
          int difference = seen > expected ? seen - expected : expected - seen;
          if (difference > max_error) max_error = difference;
        end
        words_received++;
      end
    end
  endtask

  initial begin
    if ($test$plusargs("inject")) begin
      inject = 1;
    end

    repeat (4) @(posedge clk);
    #1ns;
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;

    read(12'h000, data, response);
    check("ID", data, inject ? 32'h0 : revision_pkg::REVISION_ID);
    check("ID response", 32'(response), 32'h0);
    write(12'h008, 32'h0010_0FF0, response);
    check("GLOBAL_OFFSET response", 32'(response), 32'h0);
    read(12'h008, data, response);
    check("GLOBAL_OFFSET", data, 32'h0010_0FF0);
    check("global offset at the offset queue", 32'({dut.global_dy, dut.global_dx}), 32'h010_FF0);
    write(12'h004, 32'h1, response);
    repeat (2) @(posedge ctrl_clk);
    check("enable at the scheduler", 32'(dut.enable), 32'h1);
    read(12'h00C, data, response);
    check("STATUS after reset", data, 32'h0);

    // core reset alone keeps the registers
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    read(12'h008, data, response);
    check("GLOBAL_OFFSET kept over core reset", data, 32'h0010_0FF0);

    // control reset alone clears them
    @(negedge ctrl_clk);
    ctrl_rst_n = 1'b0;
    repeat (3) @(negedge ctrl_clk);
    ctrl_rst_n = 1'b1;
    read(12'h008, data, response);
    check("GLOBAL_OFFSET after control reset", data, 32'h0);
    check("enable after control reset", 32'(dut.enable), 32'h0);

    // two band stripe at zero offset, the second band short
    write(12'h004, 32'h1, response);
    fork
      send_stripe(30);
      send_offsets(18);
      receive_stripe(30);
    join
    $display("FIGURE smoke_words %0d max_error %0d", words_received, max_error);
    check("aligned words", 32'(words_received), 32'd1500);
    if (max_error > 16) begin
      $display("FAIL aligned pixel off by more than one input step");
      errors++;
    end

    repeat (20) @(posedge clk);
    if (errors == 0) begin
      $display("PASS back_top_tb revision %h", revision_pkg::REVISION_ID);
    end else begin
      $fatal(1, "FAIL back_top_tb %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL back_top_tb timeout");
  end

endmodule
