package bpu_rev_pkg;

  localparam int Revision = 2;
  localparam bit Forwarding = 1'b1;

endpackage
