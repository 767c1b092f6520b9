(* techmap_celltype = "sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16" *)
module buffer_unmap (input A, output X);
  assign X = A;
endmodule
