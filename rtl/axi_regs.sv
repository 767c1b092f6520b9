module axi_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  output logic         enable,
  output logic [11:0]  global_dx,
  output logic [11:0]  global_dy,
  input  logic [2:0]   status_flags,
  output logic [2:0]   clear_request,
  output logic [255:0] gain_shadow,
  output logic         commit_request,
  input  logic         commit_done
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [1:0] RESPONSE_DECERR = 2'b11;

  localparam logic [9:0] INDEX_ID = 10'd0;
  localparam logic [9:0] INDEX_CONTROL = 10'd1;
  localparam logic [9:0] INDEX_GLOBAL_OFFSET = 10'd2;
  localparam logic [9:0] INDEX_STATUS = 10'd3;

  logic [9:0] write_index;
  logic [9:0] read_index;
  logic       write_gain;
  logic       read_gain;
  logic       write_known;
  logic       read_known;
  logic       write_full;
  logic       write_accept;
  logic       write_commit;
  logic       read_accept;
  logic       read_done;
  logic       commit_pending;
  logic [15:0] gain_read;
  logic [31:0] read_value;

  // address decode
  assign write_index = s_axi_awaddr[11:2];
  assign read_index = s_axi_araddr[11:2];
  assign write_gain = revision_pkg::BLUR_MATCHING && (write_index[9:4] == 6'd1);
  assign read_gain = revision_pkg::BLUR_MATCHING && (read_index[9:4] == 6'd1);
  assign write_known = (write_index[9:2] == 8'd0) || write_gain;
  assign read_known = (read_index[9:2] == 8'd0) || read_gain;
  assign write_full = &s_axi_wstrb;

  // write channel
  assign write_accept = s_axi_awready;
  assign write_commit = write_accept && write_known && write_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_awready <= 1'b0;
    end else begin
      s_axi_awready <= s_axi_awvalid && s_axi_wvalid && !s_axi_bvalid && !s_axi_awready && !(write_gain && commit_pending);
    end
  end

  assign s_axi_wready = s_axi_awready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESPONSE_OKAY;
    end else if (write_accept) begin
      s_axi_bvalid <= 1'b1;
      if (!write_known) begin
        s_axi_bresp <= RESPONSE_DECERR;
      end else if (!write_full) begin
        s_axi_bresp <= RESPONSE_SLVERR;
      end else begin
        s_axi_bresp <= RESPONSE_OKAY;
      end
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // control and status
  // Register values clear on a control edge, unlike the handshake flops, so the core never samples a torn value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (write_commit && (write_index == INDEX_CONTROL)) begin
      enable <= s_axi_wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_request <= 3'd0;
    end else if (write_commit && (write_index == INDEX_STATUS)) begin
      clear_request <= s_axi_wdata[2:0];
    end else begin
      clear_request <= 3'd0;
    end
  end

  // global offset
  logic offset_load;
  logic offset_clk;

  assign offset_load = !rst_n || (write_commit && (write_index == INDEX_GLOBAL_OFFSET));

  clock_gate u_offset_gate (
    .clk(clk),
    .enable(offset_load),
    .test_enable(scan_en),
    .gated_clk(offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    if (!rst_n) begin
      global_dx <= 12'd0;
      global_dy <= 12'd0;
    end else begin
      global_dx <= s_axi_wdata[11:0];
      global_dy <= s_axi_wdata[27:16];
    end
  end

  // gains and commit
  generate
    if (revision_pkg::BLUR_MATCHING) begin : gen_gain
      logic commit_bit;

      for (genvar index = 0; index < 16; index++) begin : gen_entry
        logic        entry_load;
        logic        entry_clk;
        logic [15:0] entry;

        assign entry_load = !rst_n || (write_commit && write_gain && (write_index[3:0] == index));

        clock_gate u_gate (
          .clk(clk),
          .enable(entry_load),
          .test_enable(scan_en),
          .gated_clk(entry_clk)
        );

        // values above 1.0 saturate to 1.0
        always_ff @(posedge entry_clk) begin
          if (!rst_n) begin
            entry <= 16'h8000;
          end else if (s_axi_wdata[15:0] > 16'h8000) begin
            entry <= 16'h8000;
          end else begin
            entry <= s_axi_wdata[15:0];
          end
        end

        assign gain_shadow[16*index +: 16] = entry;
      end

      // COMMIT reads commit_bit. The request is raised only after commit_done has fallen, to keep the four-phase handshake whole.
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          commit_bit <= 1'b1;
        end else if (write_commit && (write_index == INDEX_CONTROL) && s_axi_wdata[1]) begin
          commit_bit <= 1'b1;
        end else if (commit_request && commit_done) begin
          commit_bit <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          commit_request <= 1'b0;
        end else begin
          commit_request <= commit_bit && !commit_done;
        end
      end

      assign commit_pending = commit_bit;
      assign gain_read = gain_shadow[16*read_index[3:0] +: 16];
    end else begin : gen_no_gain
      assign gain_shadow = '0;
      assign commit_request = 1'b0;
      assign commit_pending = 1'b0;
      assign gain_read = 16'd0;
    end
  endgenerate

  // read value
  always_comb begin
    read_value = 32'd0;
    if (read_gain) begin
      read_value = {16'd0, gain_read};
    end else begin
      case (read_index)
        INDEX_ID: read_value = revision_pkg::REVISION_ID;
        INDEX_CONTROL: read_value = {30'd0, commit_pending, enable};
        INDEX_GLOBAL_OFFSET: read_value = {4'd0, global_dy, 4'd0, global_dx};
        INDEX_STATUS: read_value = {29'd0, status_flags};
        default: read_value = 32'd0;
      endcase
    end
  end

  // read channel
  assign read_accept = s_axi_arready && s_axi_arvalid;
  assign read_done = s_axi_rvalid && s_axi_rready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESPONSE_OKAY;
    end else if (read_accept) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= read_known ? RESPONSE_OKAY : RESPONSE_DECERR;
    end else if (read_done || !s_axi_rvalid) begin
      s_axi_arready <= 1'b1;
      s_axi_rvalid <= 1'b0;
    end
  end

  logic read_load;
  logic read_clk;

  assign read_load = read_accept || read_done;

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_load),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  // rdata is 0 outside a response
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rdata <= 32'd0;
    end else if (read_accept) begin
      s_axi_rdata <= read_value;
    end else begin
      s_axi_rdata <= 32'd0;
    end
  end

  // assumptions
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && s_axi_awready) begin
      assert (s_axi_awvalid && s_axi_wvalid)
        else $error("write address or data withdrawn before acceptance");
    end
  end
`endif

endmodule
