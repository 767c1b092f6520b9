module back_axi_regs_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [11:0]  awaddr = '0;
  logic         awvalid = 1'b0;
  logic         awready;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = '0;
  logic         wvalid = 1'b0;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready = 1'b0;
  logic [11:0]  araddr = '0;
  logic         arvalid = 1'b0;
  logic         arready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         rvalid;
  logic         rready = 1'b0;
  logic         enable;
  logic [11:0]  global_dx;
  logic [11:0]  global_dy;
  logic [2:0]   status_flags = '0;
  logic [2:0]   clear_request;
  logic [255:0] gain_shadow;
  logic         commit_request;
  logic         commit_done = 1'b0;

  localparam bit BLUR = revision_pkg::BLUR_MATCHING;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  int errors = 0;
  int inject = 0;
  int clear_cycles = 0;
  logic [2:0] clear_seen = '0;
  bit commit_answer = 1'b1;

  always #8333ps clk = !clk;

  axi_regs dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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
    .enable(enable),
    .global_dx(global_dx),
    .global_dy(global_dy),
    .status_flags(status_flags),
    .clear_request(clear_request),
    .gain_shadow(gain_shadow),
    .commit_request(commit_request),
    .commit_done(commit_done)
  );

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("FAIL %s: got %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  // core side of the commit handshake
  always @(posedge clk) begin
    if (commit_answer && commit_request) begin
      repeat (3) @(posedge clk);
      commit_done <= 1'b1;
      wait (!commit_request);
      @(posedge clk);
      commit_done <= 1'b0;
    end
  end

  // port rules checked every cycle
  always @(posedge clk) begin
    if (!rvalid && rdata !== 32'd0) begin
      $display("FAIL rdata %h while rvalid is low", rdata);
      errors++;
    end
    if (!rst_n && (awready || wready || bvalid || arready || rvalid)) begin
      $display("FAIL handshake output high during control reset");
      errors++;
    end
    if (awready !== wready) begin
      $display("FAIL awready and wready differ");
      errors++;
    end
    if (clear_request != 3'd0) begin
      clear_cycles++;
      clear_seen = clear_request;
    end
  end

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response);
    @(negedge clk);
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = 1'b1;
    wvalid = 1'b1;
    bready = 1'b1;
    do @(posedge clk); while (!awready);
    @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    awaddr = '0;
    wdata = '0;
    while (!bvalid) @(negedge clk);
    response = bresp;
    @(negedge clk);
    bready = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge clk);
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b1;
    do @(posedge clk); while (!arready);
    @(negedge clk);
    arvalid = 1'b0;
    araddr = '0;
    while (!rvalid) @(negedge clk);
    data = rdata;
    response = rresp;
    @(negedge clk);
    rready = 1'b0;
  endtask

  task automatic expect_read(input string what, input logic [11:0] address, input logic [31:0] value, input logic [1:0] response);
    logic [31:0] data;
    logic [1:0]  seen;
    read(address, data, seen);
    check({what, " data"}, data, value);
    check({what, " response"}, 32'(seen), 32'(response));
  endtask

  task automatic expect_write(input string what, input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe, input logic [1:0] response);
    logic [1:0] seen;
    write(address, value, strobe, seen);
    check({what, " response"}, 32'(seen), 32'(response));
  endtask

  logic [31:0] data;
  logic [1:0]  response;
  logic [31:0] control_reset;
  int          held;

  initial begin
    if ($test$plusargs("inject")) begin
      inject = 1;
    end
    control_reset = BLUR ? 32'h2 : 32'h0;

    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // access in the first cycle after reset
    expect_read("ID", 12'h000, inject ? 32'h0 : revision_pkg::REVISION_ID, OKAY);
    expect_read("ID with low address bits", 12'h003, revision_pkg::REVISION_ID, OKAY);
    if (BLUR) begin
      wait (!commit_done && !commit_request);
      @(negedge clk);
    end
    expect_read("CONTROL after reset", 12'h004, 32'h0, OKAY);
    expect_read("GLOBAL_OFFSET after reset", 12'h008, 32'h0, OKAY);

    // control
    expect_write("CONTROL set", 12'h004, 32'hFFFF_FFFD, 4'hF, OKAY);
    check("enable", 32'(enable), 32'h1);
    expect_read("CONTROL", 12'h004, 32'h1, OKAY);
    expect_write("CONTROL partial strobes", 12'h004, 32'h0, 4'h7, SLVERR);
    check("enable after partial write", 32'(enable), 32'h1);
    expect_write("CONTROL clear", 12'h004, 32'h0, 4'hF, OKAY);
    check("enable cleared", 32'(enable), 32'h0);

    // global offset
    expect_write("GLOBAL_OFFSET", 12'h008, 32'hF800_0400, 4'hF, OKAY);
    expect_read("GLOBAL_OFFSET", 12'h008, 32'h0800_0400, OKAY);
    check("global_dx", 32'(global_dx), 32'h400);
    check("global_dy", 32'(global_dy), 32'h800);
    expect_write("GLOBAL_OFFSET strobe 1000", 12'h008, 32'h0, 4'h8, SLVERR);
    expect_write("GLOBAL_OFFSET strobe 0001", 12'h008, 32'h0, 4'h1, SLVERR);
    expect_read("GLOBAL_OFFSET unchanged", 12'h008, 32'h0800_0400, OKAY);

    // identification is read only
    expect_write("ID write", 12'h000, 32'h0, 4'hF, OKAY);
    expect_read("ID after write", 12'h000, revision_pkg::REVISION_ID, OKAY);

    // status
    status_flags = 3'b101;
    expect_read("STATUS", 12'h00C, 32'h5, OKAY);
    clear_cycles = 0;
    expect_write("STATUS partial", 12'h00C, 32'h7, 4'hE, SLVERR);
    check("no clear on partial write", 32'(clear_cycles), 32'd0);
    expect_write("STATUS clear", 12'h00C, 32'h4, 4'hF, OKAY);
    check("clear request cycles", 32'(clear_cycles), 32'd1);
    check("clear request bits", 32'(clear_seen), 32'h4);
    status_flags = 3'b000;

    // unmapped addresses
    expect_read("unmapped 0x010", 12'h010, 32'h0, DECERR);
    expect_read("unmapped 0xFFC", 12'hFFC, 32'h0, DECERR);
    expect_read("unmapped 0x080", 12'h080, 32'h0, DECERR);
    expect_write("unmapped write at 0x010", 12'h010, 32'h1, 4'hF, DECERR);
    expect_write("unmapped write at 0x03C", 12'h03C, 32'h1, 4'hF, DECERR);
    expect_write("unmapped write at 0x080", 12'h080, 32'h1, 4'hF, DECERR);
    expect_write("unmapped partial write", 12'h100, 32'h1, 4'h1, DECERR);
    expect_write("unmapped write at 0x404", 12'h404, 32'h1, 4'hF, DECERR);
    check("enable after unmapped write", 32'(enable), 32'h0);
    if (BLUR) begin
      expect_read("GAIN0 after reset", 12'h040, 32'h8000, OKAY);
      expect_read("GAIN15 after reset", 12'h07C, 32'h8000, OKAY);
    end else begin
      expect_read("GAIN0 in base revision", 12'h040, 32'h0, DECERR);
      expect_write("GAIN0 write in base revision", 12'h040, 32'h1, 4'hF, DECERR);
    end

    // read and write accepted in one cycle on one address
    expect_write("GLOBAL_OFFSET before overlap", 12'h008, 32'h0000_0011, 4'hF, OKAY);
    @(negedge clk);
    awaddr = 12'h008;
    wdata = 32'h0000_0022;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    bready = 1'b1;
    @(posedge clk);
    @(negedge clk);
    check("write accepted in the second cycle", 32'(awready), 32'h1);
    araddr = 12'h008;
    arvalid = 1'b1;
    rready = 1'b1;
    check("read accepted in the same cycle", 32'(arready), 32'h1);
    @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    check("read data from before the write", rdata, 32'h0000_0011);
    check("write response", 32'(bvalid), 32'h1);
    @(negedge clk);
    bready = 1'b0;
    rready = 1'b0;
    expect_read("GLOBAL_OFFSET after overlap", 12'h008, 32'h0000_0022, OKAY);

    // response held under back pressure
    @(negedge clk);
    araddr = 12'h000;
    arvalid = 1'b1;
    rready = 1'b0;
    @(negedge clk);
    arvalid = 1'b0;
    repeat (3) begin
      check("arready low while a response waits", 32'(arready), 32'h0);
      check("rdata held", rdata, revision_pkg::REVISION_ID);
      @(negedge clk);
    end
    rready = 1'b1;
    @(negedge clk);
    rready = 1'b0;
    check("rvalid after rready", 32'(rvalid), 32'h0);

    if (BLUR) begin
      // gains
      expect_write("GAIN3", 12'h04C, 32'hFFFF_1234, 4'hF, OKAY);
      expect_read("GAIN3", 12'h04C, 32'h1234, OKAY);
      expect_write("GAIN4 above 1.0", 12'h050, 32'h0000_8001, 4'hF, OKAY);
      expect_read("GAIN4 saturated", 12'h050, 32'h8000, OKAY);
      expect_write("GAIN5 zero", 12'h054, 32'h0, 4'hF, OKAY);
      expect_write("GAIN6 partial", 12'h058, 32'h0, 4'h3, SLVERR);
      expect_read("GAIN6 unchanged", 12'h058, 32'h8000, OKAY);
      check("shadow gain 3", 32'(gain_shadow[48 +: 16]), 32'h1234);
      check("shadow gain 5", 32'(gain_shadow[80 +: 16]), 32'h0);

      // commit holds gain writes
      commit_answer = 1'b0;
      expect_write("COMMIT", 12'h004, 32'h2, 4'hF, OKAY);
      expect_read("COMMIT pending", 12'h004, 32'h2, OKAY);
      repeat (2) @(posedge clk);
      check("commit request", 32'(commit_request), 32'h1);
      fork
        expect_write("GAIN7 while committing", 12'h05C, 32'h0000_4000, 4'hF, OKAY);
        begin
          held = 0;
          repeat (10) begin
            @(posedge clk);
            if (!awready) held++;
          end
          check("gain write held", 32'(held), 32'd10);
          commit_answer = 1'b1;
        end
      join
      expect_read("COMMIT done", 12'h004, 32'h0, OKAY);
      expect_read("GAIN7 after commit", 12'h05C, 32'h4000, OKAY);
      // COMMIT written in the cycle where the copy is seen as done
      commit_answer = 1'b0;
      expect_write("first COMMIT", 12'h004, 32'h2, 4'hF, OKAY);
      wait (commit_request);
      @(negedge clk);
      awaddr = 12'h004;
      wdata = 32'h2;
      wstrb = 4'hF;
      awvalid = 1'b1;
      wvalid = 1'b1;
      bready = 1'b1;
      @(negedge clk);
      check("second COMMIT accepted next edge", 32'(awready), 32'h1);
      commit_done = 1'b1;
      @(negedge clk);
      awvalid = 1'b0;
      wvalid = 1'b0;
      while (commit_request) @(negedge clk);
      @(negedge clk);
      commit_done = 1'b0;
      bready = 1'b0;
      held = 0;
      repeat (4) begin
        @(negedge clk);
        if (commit_request) held++;
      end
      check("second COMMIT requested after done fell", 32'(held > 0), 32'h1);
      commit_answer = 1'b1;
      wait (commit_done);
      wait (!commit_done);
      expect_read("COMMIT after second copy", 12'h004, 32'h0, OKAY);
      expect_write("COMMIT write 0", 12'h004, 32'h0, 4'hF, OKAY);
      expect_read("COMMIT after write 0", 12'h004, 32'h0, OKAY);
    end

    // control reset in the middle of a write
    expect_write("CONTROL set before reset", 12'h004, 32'h1, 4'hF, OKAY);
    @(negedge clk);
    awaddr = 12'h008;
    wdata = 32'h0123_0456;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    rst_n = 1'b0;
    #1ns;
    check("awready cleared at once", 32'(awready), 32'h0);
    @(negedge clk);
    @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    check("enable cleared by control reset", 32'(enable), 32'h0);
    check("global offset cleared by control reset", 32'({global_dy, global_dx}), 32'h0);
    if (BLUR) begin
      check("shadow gain 3 after reset", 32'(gain_shadow[48 +: 16]), 32'h8000);
    end
    rst_n = 1'b1;
    expect_read("CONTROL after control reset", 12'h004, control_reset, OKAY);
    expect_read("GLOBAL_OFFSET after control reset", 12'h008, 32'h0, OKAY);
    if (BLUR) begin
      wait (!commit_done && !commit_request);
      expect_read("COMMIT ran after control reset", 12'h004, 32'h0, OKAY);
    end

    // control reset in the middle of a read
    @(negedge clk);
    araddr = 12'h000;
    arvalid = 1'b1;
    rready = 1'b0;
    @(negedge clk);
    arvalid = 1'b0;
    check("read response waiting", 32'(rvalid), 32'h1);
    rst_n = 1'b0;
    #1ns;
    check("rvalid cleared at once", 32'(rvalid), 32'h0);
    check("rdata cleared at once", rdata, 32'h0);
    @(negedge clk);
    rst_n = 1'b1;
    expect_read("ID after reset in a read", 12'h000, revision_pkg::REVISION_ID, OKAY);

    if (errors == 0) begin
      $display("PASS back_axi_regs_tb revision %h", revision_pkg::REVISION_ID);
    end else begin
      $fatal(1, "FAIL back_axi_regs_tb %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL back_axi_regs_tb timeout");
    $finish;
  end

endmodule
