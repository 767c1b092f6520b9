package revision_pkg;

  localparam bit BLUR_MATCHING = 1'b1;
  localparam logic [31:0] REVISION_ID = 32'h52534D02;

endpackage
