package bpu_rev_pkg;

  localparam int Revision = 1;
  localparam bit Forwarding = 1'b0;

endpackage
