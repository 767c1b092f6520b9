module frame_store #(
  parameter int WIDTH = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write_first,
  input  logic [WIDTH-1:0] write_data,
  input  logic             next_read_first,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] slot [2];
  logic             write_pointer;
  logic             read_pointer;

  // two slots serve a reader up to 64 cycles behind, because frames start at least 32 cycles apart
  // The reader gives its tap one cycle ahead and gets registered data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (write_first) begin
        write_pointer <= !write_pointer;
      end
      if (next_read_first) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_first) begin
      slot[write_pointer] <= write_data;
    end
    if (next_read_first) begin
      read_data <= slot[read_pointer];
    end
  end

endmodule
