`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = 24;
  localparam int MaxLength = 1024;
  localparam int ExtraShifts = 64;
  localparam time ShiftPeriod = 40ns;

  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ctrl_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;

  // both clocks shift at the tester's rate with aligned rising edges
  always #(ShiftPeriod / 2) clk = ~clk;
  always #(ShiftPeriod / 2) ctrl_clk = ~ctrl_clk;

  kinoite_rsmp dut (
    .clk(clk),
    .ctrl_clk(ctrl_clk),
    .rst_n(rst_n),
    .ctrl_rst_n(ctrl_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [Chains];
  logic [Chains-1:0] pattern [MaxLength + ExtraShifts];
  int mismatches [Chains];
  int first_mismatch [Chains];

  // chain lengths from the stitching order
  initial begin
    string chain_file;
    string name;
    int file;
    int chain;
    int position;
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "scan_shift: give +chains=FILE");
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: cannot read %s", chain_file);
    end
    foreach (length[index]) length[index] = 0;
    while ($fscanf(file, "%d %d %s\n", chain, position, name) == 3) begin
      if (chain < 0 || chain >= Chains || position >= MaxLength) begin
        $fatal(1, "scan_shift: bad line %0d %0d %s", chain, position, name);
      end
      if (position + 1 > length[chain]) length[chain] = position + 1;
    end
    $fclose(file);
  end

  int longest;
  int shifts;
  int seed;
  int broken;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #1;
    longest = 0;
    foreach (length[index]) if (length[index] > longest) longest = length[index];
    shifts = longest + ExtraShifts;
    foreach (mismatches[index]) begin
      mismatches[index] = 0;
      first_mismatch[index] = -1;
    end

    // shift
    // Inputs change on the falling edge. After shift k, chain i must show the bit that entered at
    // shift k - length, so its output is compared just before the next rising edge.
    for (int shift = 0; shift < shifts; shift++) begin
      @(negedge clk);
      for (int index = 0; index < Chains; index++) begin
        if (shift >= length[index] && length[index] > 0 &&
            scan_out[index] !== pattern[shift - length[index]][index]) begin
          if (mismatches[index] == 0) first_mismatch[index] = shift;
          mismatches[index]++;
        end
      end
      pattern[shift] = Chains'($urandom);
      scan_in = pattern[shift];
    end

    // verdict
    broken = 0;
    for (int index = 0; index < Chains; index++) begin
      if (length[index] == 0) begin
        $display("scan_chain %0d length 0 broken, not in the chain file", index);
        broken++;
      end else if (mismatches[index] == 0) begin
        $display("scan_chain %0d length %0d ok", index, length[index]);
      end else begin
        $display("scan_chain %0d length %0d broken, %0d of %0d bits wrong from shift %0d", index, length[index],
                 mismatches[index], shifts - length[index], first_mismatch[index]);
        broken++;
      end
    end
    if (broken > 0) begin
      $fatal(1, "scan_shift: %0d of %0d chains broken", broken, Chains);
    end
    $display("scan_shift: %0d chains ok after %0d shifts", Chains, shifts);
    $finish;
  end

endmodule
